# Layout picture, outlines for KLayout
set out_dir $::env(OUT)
read_db $out_dir/4_place.odb
set block [ord::get_db_block]

# one line per shape: kind and box in database units
set file [open $out_dir/4_place.boxes w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $file
puts "image: wrote $out_dir/4_place.boxes"
