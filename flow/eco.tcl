# Hold ECO on the routed database
source flow/open.tcl
source flow/report.tcl
source flow/ports.tcl
set out_dir $::env(OUT)
set round $::env(ECO_ROUND)

read_db $::env(DB)
set ::brp_scan_en_free 1
set ::clock_tree_built 1
read_sdc flow/constraints/brp_func.sdc
source flow/rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Time on the extracted wires at both corners.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# Mend every hold path within the margin of the extracted timing.
# Sign-off read hold up to 4 ps below this extraction on the first full pass. The repair ends
# 3 to 9 ps short of its margin once the new wires are routed, so flow/eco.sh runs it again on a new extraction.
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8.0}]
proc worst_hold {} {
  set worst {}
  foreach corner {slow fast} {
    lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  }
  return $worst
}
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}
lassign [worst_hold] hold_slow hold_fast
set setup_before [worst_setup]
puts [format "eco: round %d, before, hold WNS %.1f ps at SS and %.1f ps at FF, setup WNS %.1f ps at SS" $round $hold_slow $hold_fast $setup_before]
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/5_eco.round$round.hold_before
set below 0
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max $eco_hold_margin] {
    incr below
  }
}
puts "eco: round $round, $below hold endpoint paths within $eco_hold_margin ps over both corners"

# The port paths were settled before detailed routing with a margin of their own (doc/spec.rst, Port
# paths). Stop when one is within this margin, since mending it here would make the Liberty view follow
# this routing, and keep the repair off their cells and nets.
set port_cells [port_path_cells]
set port_nets [port_path_nets $port_cells]
set port_hold_slow [port_hold_slack slow]
set port_hold_fast [port_hold_slack fast]
puts [format "eco: round %d, %d cells and %d nets on port paths, their hold WNS %.2f ps at SS and %.2f ps at FF" \
  $round [llength $port_cells] [llength $port_nets] $port_hold_slow $port_hold_fast]
if {min($port_hold_slow, $port_hold_fast) < $eco_hold_margin} {
  error [format "eco: round %d, a port path holds %.2f ps, within the margin of %.1f ps; raise grt_port_hold_margin" \
    $round [expr {min($port_hold_slow, $port_hold_fast)}] $eco_hold_margin]
}

# Write the round's figures for flow/eco.sh, one line.
proc write_summary {status added changed nets violations} {
  global out_dir round eco_hold_margin hold_slow hold_fast setup_before below
  set file [open $out_dir/5_eco.round$round.summary w]
  puts $file [format "%d %.1f %.2f %.2f %.2f %d %s %s %s %s %s" $round $eco_hold_margin $hold_slow $hold_fast $setup_before \
    $below $added $changed $nets $violations $status]
  close $file
}

# Stop on a margin that holds, or measure only once the round limit is reached.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {min($hold_slow, $hold_fast) >= $eco_hold_margin || !$repair} {
  if {min($hold_slow, $hold_fast) >= $eco_hold_margin} {
    puts "eco: round $round, no hold path within $eco_hold_margin ps, database unchanged"
    write_summary held - - - -
  } else {
    puts "eco: round $round, round limit reached with hold below $eco_hold_margin ps, database unchanged"
    write_summary short - - - -
  }
  report_stage 5_eco
  write_db $out_dir/5_eco.odb
  exit
}

# Mend hold first with the slower twin of a cell on a failing path: LVT to RVT, or SLVT to LVT. The twins have
# the same footprint and pins, so no net is routed again. A hold ECO that inserted buffers stopped in its router
# on pins of unchanged cells (DRT-1231) and left markers beside the new buffers that 64 passes did not clear
# (runs/retire-run.rst). A swap stands only if the worst setup slack at the cell's pins stays at the floor
# (or where it was, if lower) and the hold slack at its input pins stays at the margin (or where it was).
set swap_setup_floor 10.0
set swap_passes 4
proc pin_owner {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  return [expr {$inst eq "" ? "" : [get_full_name $inst]}]
}
# Cells kept as they are: those on the leaf nets of the SDC's reference pins, whose load sets the clock arrival
# that every port delay is taken from, and those on port paths, whose delays make the Liberty view's arcs.
set swap_kept [dict create]
foreach arrival {clk_arrival pclk_arrival} {
  if {![info exists $arrival]} {
    continue
  }
  set options [set $arrival]
  set index [lsearch -exact $options -reference_pin]
  if {$index >= 0} {
    foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $options $index+1]]] {
      dict set swap_kept [pin_owner $pin] 1
    }
  }
}
foreach name $port_cells {
  dict set swap_kept $name 1
}
proc slower_twin {master} {
  if {[regexp {^(.*)_ASAP7_75t_L$} $master match base]} {
    set name ${base}_ASAP7_75t_R
  } elseif {[regexp {^(.*)_ASAP7_75t_SL$} $master match base]} {
    set name ${base}_ASAP7_75t_L
  } else {
    return ""
  }
  if {[regexp {^(DECAP|FILLER|TAPCELL|ICG)} $master] || [[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$name] 0]
}
# Worst slack of a kind (slack_max or slack_min) over a cell's pins other than a register's clock input,
# inputs only when asked.
proc cell_pin_slack {inst kind {inputs_only 0}} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] || ($inputs_only && [get_property $pin direction] ne "input")} {
      continue
    }
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc swappable {inst} {
  global swap_kept
  set name [get_full_name $inst]
  if {$name eq "" || [dict exists $swap_kept $name] || [regexp {^(clk|ICG)} $name]} {
    return 0
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
    return 0
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[sta::is_clock $pin] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
      return 0
    }
  }
  return 1
}
# Endpoints within the margin at either corner, worst first, each with the cells of its worst path ahead of it.
proc failing_endpoints {} {
  global eco_hold_margin
  set worst [dict create]
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$eco_hold_margin - 0.001}]] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
        continue
      }
      set cells {}
      foreach point [get_property $path_end points] {
        set owner [pin_owner [get_property $point pin]]
        if {$owner ne "" && [lsearch -exact $cells $owner] < 0} {
          lappend cells $owner
        }
      }
      # The endpoint's own register comes last: its slower twin can need less hold time.
      dict set worst $endpoint [list $slack $cells]
    }
  }
  return [lsort -stride 2 -index {1 0} -real $worst]
}
set swapped [dict create]
set swap_tried [dict create]
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set failing [failing_endpoints]
  set swapped_here 0
  foreach {endpoint entry} $failing {
    lassign $entry slack cells
    foreach name $cells {
      if {[get_property [get_pins $endpoint] slack_min] >= $eco_hold_margin} {
        break
      }
      if {[dict exists $swap_tried $name]} {
        continue
      }
      dict set swap_tried $name 1
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set twin [slower_twin $master]
      if {$twin eq "" || ![swappable $inst]} {
        continue
      }
      set cell_setup_before [cell_pin_slack $inst slack_max]
      set cell_hold_before [cell_pin_slack $inst slack_min 1]
      set endpoint_before [get_property [get_pins $endpoint] slack_min]
      replace_cell $inst $twin
      set cell_setup_after [cell_pin_slack $inst slack_max]
      set cell_hold_after [cell_pin_slack $inst slack_min 1]
      set endpoint_after [get_property [get_pins $endpoint] slack_min]
      if {$cell_setup_after < min($swap_setup_floor, $cell_setup_before) || $cell_hold_after < min($eco_hold_margin, $cell_hold_before)
          || $endpoint_after <= $endpoint_before} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        continue
      }
      dict set swapped $name [list $master [get_name $twin]]
      incr swapped_here
    }
  }
  # Time the design again in full, since the incremental update after the swaps misread the worst slacks.
  sta::delays_invalid
  lassign [worst_hold] hold_swap_slow hold_swap_fast
  puts [format "eco: round %d, swap pass %d, %d endpoints within the margin before it, %d cells swapped, hold WNS %.2f ps at SS and %.2f ps at FF, setup WNS %.2f ps at SS" \
    $round $pass [expr {[llength $failing] / 2}] $swapped_here $hold_swap_slow $hold_swap_fast [worst_setup]]
  if {$swapped_here == 0 || min($hold_swap_slow, $hold_swap_fast) >= $eco_hold_margin} {
    break
  }
}
set swaps [dict size $swapped]
set stream [open $out_dir/5_eco.round$round.swaps w]
dict for {name masters} $swapped {
  puts $stream "$name [join $masters { -> }]"
}
close $stream

# With the margin reached by swaps alone, or every path above the buffer margin, the wires stay as they were.
# Hold buffers, whose router failed on this grid, go in only for a path below eco_buffer_margin: the largest
# amount by which sign-off has read hold below this extraction (runs/closure-run.rst).
set eco_buffer_margin [expr {[info exists ::env(ECO_BUFFER_MARGIN)] ? $::env(ECO_BUFFER_MARGIN) : 4.0}]
sta::delays_invalid
lassign [worst_hold] hold_swap_slow hold_swap_fast
set hold_swap [expr {min($hold_swap_slow, $hold_swap_fast)}]
if {$hold_swap >= $eco_buffer_margin && $swaps == 0} {
  puts [format "eco: round %d, no swap left to make and hold WNS %.2f ps is above the buffer margin of %.1f ps, database unchanged" \
    $round $hold_swap $eco_buffer_margin]
  write_summary short - - - -
  report_stage 5_eco
  write_db $out_dir/5_eco.odb
  exit
}
if {$hold_swap >= $eco_buffer_margin} {
  if {$hold_swap >= $eco_hold_margin} {
    puts "eco: round $round, margin reached by $swaps swaps, no cell added and no net rerouted"
  } else {
    puts [format "eco: round %d, %d swaps, hold WNS %.2f ps is above the buffer margin of %.1f ps, no cell added and no net rerouted" \
      $round $swaps $hold_swap $eco_buffer_margin]
  }
  write_summary repaired 0 $swaps 0 0
  set stream [open $out_dir/5_eco.round$round.fingerprint w]
  puts $stream "round $round: [db_fingerprint]"
  set held_names $port_nets
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      lappend held_names [$net getName]
    }
  }
  puts $stream "round $round: [held_fingerprint $held_names]"
  close $stream
  write_db $out_dir/5_eco.round$round.odb
  exit
}

# Note each cell's master and place, so that every net of a new, resized or moved cell can be rerouted.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take out the fill, and lock every placed cell, so that only new cells move in legalization.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Give the incremental global route the layers and capacities of the global route stage.
# A new session keeps only the layer range M1 to M7 from the database, and no adjustments.
set top_layer [lindex [split $signal_layers -] end]
set_routing_layers -signal $grt_min_layer-$top_layer -clock $clock_layers
foreach {layers adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -start_incremental
# The registers and macros at the ends of the port paths stay free. Their pins on the port paths meet the
# margin (checked above), so the repair never buffers ahead of them there, and their other pins, such as a
# scan input, end other paths that the repair must be able to mend. With them don't-touch the repair stopped
# (RSZ-3009) at the scan input of u_reset_sync.stage[0][0], the first register behind rst_n.
set port_logic {}
foreach name $port_cells {
  set master [[$block findInst $name] getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    lappend port_logic $name
  }
}
set_port_paths_dont_touch $port_logic $port_nets 1
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set_port_paths_dont_touch $port_logic $port_nets 0

# Keep a site free on each side of every new cell, so that it does not take the pin access of
# the locked cells beside it. Abutting hold buffers left pins without an access point (DRT-1231),
# and routing every net again then stopped at 361 shorts and spacing markers around them.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Reroute the nets of every changed cell and of the cells that abut it in its row, clock nets aside.
# A pin beside a new cell can lose its access point when its old wire is kept (DRT-1231).
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed $inst
}
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set dbu [$block getDbUnitsPerMicron]
set row_pitch [expr {int(round($row_height * $dbu))}]
proc neighbours {changed reach rows_beside} {
  global rows row_pitch
  set found [dict create]
  foreach inst $changed {
    dict set found [$inst getName] $inst
    set box [$inst getBBox]
    for {set step -$rows_beside} {$step <= $rows_beside} {incr step} {
      set y [expr {[$box yMin] + $step * $row_pitch}]
      if {![dict exists $rows $y]} {
        continue
      }
      foreach entry [dict get $rows $y] {
        lassign $entry left right neighbour
        if {$right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach} {
          dict set found [$neighbour getName] $neighbour
        }
      }
    }
  }
  return $found
}
set touched [neighbours $changed [expr {int(0.5 * $dbu)}] 0]
# With keep_held, the held nets of the route stage keep their wires: clock nets, since a clock net routed
# again moves the arrival at its registers, port registers among them, and the nets that only port paths
# use, whose delays make the Liberty view's arcs.
set port_net_names [dict create]
foreach name $port_nets {
  dict set port_net_names $name 1
}
proc destroy_wires {insts {keep_held 0}} {
  global port_net_names
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$keep_held && ([$net getSigType] eq "CLOCK" || [dict exists $port_net_names [$net getName]])} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
set rerouted [destroy_wires [dict values $touched] 1]
puts "eco: round $round, $added cells added, [llength $changed] new or changed, [dict size $touched] with their neighbours, $rerouted nets to reroute"
set congestion_report $out_dir/5_eco.round$round.congestion
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "eco: incremental global route left congestion, see $congestion_report"
}
# Give the detailed router the layers of the route stage (flow/rc.tcl). The global route's range starts at
# M2, and the router takes its bottom layer from it: with M1 and V1 out of its range it computed other access
# points for the pins on M1 than the route stage did (DRT-1231 on pins of unchanged cells).
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route of the changed nets
# A pin of an unchanged cell can be left without an access point (DRT-1231) once a ripup in a later
# iteration reaches its net. Reroute the nets of each cell named in such a stop, and run it again;
# after the stated number of stops, route every signal net again on the kept guides.
set drc_report $out_dir/5_eco.round$round.drc
set route_log $out_dir/5_eco.round$round.droute.log
set stop_limit [expr {[info exists ::env(ECO_STOP_LIMIT)] ? $::env(ECO_STOP_LIMIT) : 6}]
set attempt 0
set stopped_cells [dict create]
while 1 {
  file delete -force $drc_report
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  incr attempt
  set text [read [set channel [open $route_log]]]
  close $channel
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  set cells {}
  foreach {line pin} $pins {
    # The database keeps the escapes of the netlist's names, as the message prints them.
    set name [file dirname $pin]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: round $round, detailed route stopped ($message) on $pin, whose cell $name is not in the design"
    }
    dict set stopped_cells $name $inst
    lappend cells $name
  }
  if {$message ne "DRT-1231" || [llength $cells] == 0} {
    error "eco: round $round, detailed route stopped ($message) without a pin to reroute"
  }
  if {$attempt < $stop_limit} {
    set rerouted_here [destroy_wires [dict values $stopped_cells]]
    incr rerouted $rerouted_here
    puts "eco: round $round, detailed route stopped ($message) on the pins of [join $cells {, }];\
      rerouting the nets of [dict size $stopped_cells] such cells, $rerouted_here nets"
  } elseif {$attempt == $stop_limit} {
    set all 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr all
      }
    }
    set rerouted $all
    puts "eco: round $round, detailed route stopped ($message) for the ${attempt}th time, routing every signal net again, $all nets"
  } else {
    error "eco: round $round, detailed route stopped again ($message) after every signal net was rerouted"
  }
}
file delete -force $route_log
puts "eco: round $round, detailed route ended after $attempt stops on pins without access"

# Count the violations from the router and from its report, and keep the database for a look when any is left.
set violations [drt::detailed_route_num_drvs]
set markers 0
if {[file exists $drc_report]} {
  set text [read [open $drc_report]]
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "eco: no violation found in the lines of $drc_report"
  }
}
puts "eco: round $round, $violations violations left by the router, $markers markers in $drc_report"
write_summary repaired $added [expr {[llength $changed] + $swaps}] $rerouted [expr {max($violations, $markers)}]
if {$violations != 0 || $markers != 0} {
  write_db $out_dir/5_eco.round$round.odb
  error "eco: round $round, detailed route left violations, see $drc_report"
}

# Fill again as after routing.
foreach flavour {SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# fingerprint of the round's database, for the rounds table
set stream [open $out_dir/5_eco.round$round.fingerprint w]
puts $stream "round $round: [db_fingerprint]"
set held_names $port_nets
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
    lappend held_names [$net getName]
  }
}
puts $stream "round $round: [held_fingerprint $held_names]"
close $stream
write_db $out_dir/5_eco.round$round.odb
