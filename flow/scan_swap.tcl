# Scan flop swap
source flow/open.tcl
source flow/report.tcl
set out_dir $::env(OUT)

read_db $out_dir/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Replace every D flop by its scan twin under the same name, keeping D, CLK and the output net.
# SI and SE stay open until the chains are stitched after global placement.
# SDFH has only QN, so a flop with Q gets an inverter behind it.
set swapped 0
set inverters 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFF([HL])Q(N?)x\d+_ASAP7_75t_(\w+)$} $master_name -> edge inverted vt]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x1_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }
  if {[llength [$inst getITerms]] == 0} {
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  foreach pin {D CLK} {
    if {[dict exists $nets $pin]} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {$inverted eq "N"} {
    if {[dict exists $nets QN]} {
      [$scan findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$scan findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_$vt"] "${name}_q_inverter"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverters
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped to scan flops, $inverters output inverters added"

# supplies for the new cells
global_connect

write_db $out_dir/3_scan.odb
report_stage 3_scan
