# Detailed routing
source flow/open.tcl
source flow/report.tcl
set out_dir $::env(OUT)

read_db $out_dir/5_1_grt.odb
set ::brp_scan_en_free 1
set ::clock_tree_built 1
read_sdc flow/constraints/brp_func.sdc
source flow/rc.tcl
set_dont_use $dont_use_cells

# Held nets: every clock net, every net that only port paths use, and every other net that enters the band along
# the die's edges. The first two make the clock arrivals at the port registers and the port paths' delays, and
# so the Liberty view's arcs; the band's nets make the coupling of the pins' nets (doc/spec.rst, Port paths).
# They are routed first, in a pass of their own with the other nets' guides set aside, so that their
# wires do not follow the order in which the router meets the other nets.
source flow/ports.tcl
set block [ord::get_db_block]
set held [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
    dict set held [$net getName] 1
  }
}
set clock_nets [dict size $held]
foreach name [port_path_nets [port_path_cells]] {
  dict set held $name 1
}
set port_nets [expr {[dict size $held] - $clock_nets}]
# Every net with a guide in the band along the die's edges (held_band), or in the box from a port's pin to its
# buffer, widened by held_margin, where that box reaches past the band. The port buffers stand there, and these
# nets' wires make the coupling of the pins' nets, and so the pins' capacitance in the Liberty view.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {round($held_band * $dbu)}]
set margin [expr {round($held_margin * $dbu)}]
set inner_x0 [expr {[$die xMin] + $band}]
set inner_y0 [expr {[$die yMin] + $band}]
set inner_x1 [expr {[$die xMax] - $band}]
set inner_y1 [expr {[$die yMax] - $band}]
set boxes {}
set reach 0
foreach entry [check_port_buffers $port_buffer_distance] {
  lassign [lindex $entry 2] x0 y0 x1 y1
  set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  lassign $box x0 y0 x1 y1
  if {$x1 > $inner_x0 && $x0 < $inner_x1 && $y1 > $inner_y0 && $y0 < $inner_y1} {
    lappend boxes $box
    set reach [expr {max($reach, $x1 - [$die xMin], [$die xMax] - $x0, $y1 - [$die yMin], [$die yMax] - $y0)}]
  }
}
set near_x0 [expr {[$die xMin] + $reach}]
set near_y0 [expr {[$die yMin] + $reach}]
set near_x1 [expr {[$die xMax] - $reach}]
set near_y1 [expr {[$die yMax] - $reach}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $held [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    set gx0 [$guide_box xMin]
    set gy0 [$guide_box yMin]
    set gx1 [$guide_box xMax]
    set gy1 [$guide_box yMax]
    if {$gx0 < $inner_x0 || $gy0 < $inner_y0 || $gx1 > $inner_x1 || $gy1 > $inner_y1} {
      dict set held [$net getName] 1
      break
    }
    if {$gx0 >= $near_x0 && $gy0 >= $near_y0 && $gx1 <= $near_x1 && $gy1 <= $near_y1} {
      continue
    }
    set inside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$gx0 < $x1 && $gx1 > $x0 && $gy0 < $y1 && $gy1 > $y0} {
        set inside 1
        break
      }
    }
    if {$inside} {
      dict set held [$net getName] 1
      break
    }
  }
}
set band_nets [expr {[dict size $held] - $clock_nets - $port_nets}]
set held_names [dict keys $held]
set parked {}
set parked_guides 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $held [$net getName]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides] > 0} {
    lappend parked $net $guides
    incr parked_guides [llength $guides]
    $net clearGuides
  }
}
puts "route: held pass over [llength $held_names] nets ($clock_nets clock, $port_nets on port paths only, $band_nets others in the edge band and [llength $boxes] port boxes past it),\
  guides of [expr {[llength $parked] / 2}] other nets set aside ($parked_guides guides)"
set held_drc $out_dir/5_route.held.drc
file delete -force $held_drc
detailed_route -output_drc $held_drc -verbose 1
set held_violations [drt::detailed_route_num_drvs]
foreach {net guides} $parked {
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper to_term
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $to_term
  }
}
set restored 0
foreach {net guides} $parked {
  incr restored [llength [$net getGuides]]
}
if {$restored != $parked_guides} {
  error "route: $parked_guides guides set aside, $restored put back"
}
set held_report [list "held pass: $held_violations violations left by the router" "after the held pass: [held_fingerprint $held_names]"]
puts "route: [join $held_report {; }]"

# detailed route of every net, the held nets' wires in place
set drc_report $out_dir/5_route.drc
file delete -force $drc_report
# DROUTE_SEED, when set, reorders the router's work on this pass from that seed, so that the same netlist and
# constraints can be routed a second time and the views of both compared (doc/spec.rst, Port paths).
# The seed alone left every wire where it was; with -or_k 1 the routing differs.
set seed_args {}
if {[info exists ::env(DROUTE_SEED)] && $::env(DROUTE_SEED) ne ""} {
  set seed_args [list -or_seed $::env(DROUTE_SEED) -or_k 1]
  puts "route: router seed $::env(DROUTE_SEED)"
}
detailed_route -output_drc $drc_report -verbose 1 {*}$seed_args
lappend held_report "after every net: [held_fingerprint $held_names]"
puts "route: [lindex $held_report end]"
set stream [open $out_dir/5_route.held w]
puts $stream [join $held_report "\n"]
close $stream

# Read the violations left after the last iteration, from the router and from its report.
set violations [drt::detailed_route_num_drvs]
set markers 0
if {[file exists $drc_report]} {
  set text [read [open $drc_report]]
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "route: no violation found in the lines of $drc_report"
  }
}
puts "route: $violations violations left by the router, $markers markers in $drc_report"
if {$violations != 0 || $markers != 0} {
  puts "route: WARNING detailed route left violations, see $drc_report"
}
report_stage 5_route
write_db $out_dir/5_2_droute.odb

# Fill every gap in the rows with fillers of every flavour, since a gap takes the implant of its neighbours.
foreach flavour {SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Go on with any violations left, since sign-off's routing check judges the final layout.
write_db $out_dir/5_route.odb
