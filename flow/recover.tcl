# Leakage recovery
source flow/open.tcl
source flow/report.tcl
source flow/ports.tcl
set out_dir $::env(OUT)
set stage_start [clock seconds]

# setup margin at SS, the loop's floor and the RVT share to stop at
set setup_floor 10.0
set recover_margin [expr {[info exists ::env(RECOVER_MARGIN)] ? $::env(RECOVER_MARGIN) : $setup_floor}]
set rvt_target [expr {[info exists ::env(RECOVER_RVT_TARGET)] ? $::env(RECOVER_RVT_TARGET) : 60.0}]
set batch_size [expr {[info exists ::env(RECOVER_BATCH)] ? $::env(RECOVER_BATCH) : 6000}]
set batch_min 250
# Swap only cells with this much slack over the floor, since a path can hold several cells of one batch.
set slack_gap 20.0

# check inputs
# The parasitics come from a session of its own (flow/extract.tcl), because extract_parasitics
# drops the router's patches and this session writes the database.
set spef $out_dir/5_eco.spef
foreach file [list $out_dir/5_eco.odb $spef flow/constraints/brp_func.sdc] {
  if {![file exists $file]} {
    error "recover: no input $file"
  }
}

read_db $out_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc flow/constraints/brp_func.sdc
source flow/rc.tcl

# Read the SPEF once for each corner, since a single read leaves the fast corner without it.
read_spef -corner slow $spef
read_spef -corner fast $spef

# Count standard cells by flavour as the Vt mix check does, leaving out taps, fill and decap.
proc vt_counts {} {
  set counts [dict create L 0 SL 0 R 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name match flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  dict set counts total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R] + [dict get $counts other]}]
  return $counts
}

proc timing_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
    wns_ss [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    tns_ss [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_ss [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    hold_ff [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count]]
}

# Return total and standard cell leakage in watts, the macros taken out of the second.
proc leakage {corner} {
  set power [sta::design_power [sta::find_scene $corner]]
  return [list [lindex $power 2] [expr {[lindex $power 2] - [lindex $power 18]}]]
}

# Return the name of the instance that owns a pin, or nothing for a port.
proc owner {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  return [expr {$inst eq "" ? "" : [get_full_name $inst]}]
}

proc cell_slack {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the limits that the figures break against the floors.
proc broken_limits {figures} {
  global floor
  set broken {}
  if {[dict get $figures wns_ss] < [dict get $floor wns_ss]} {
    lappend broken setup
  }
  foreach key {hold_ss hold_ff} {
    if {[dict get $figures $key] < [dict get $floor $key]} {
      lappend broken $key
    }
  }
  foreach key {slew cap} {
    if {[dict get $figures $key] > [dict get $floor $key]} {
      lappend broken $key
    }
  }
  return $broken
}

proc rvt_share {} {
  global counts_before rvt_cells
  return [expr {100.0 * ([dict get $counts_before R] + $rvt_cells) / [dict get $counts_before total]}]
}

# figures before recovery
set counts_before [vt_counts]
if {[dict get $counts_before total] == 0 || [dict get $counts_before other] > 0} {
  error "recover: [dict get $counts_before total] cells counted, [dict get $counts_before other] of no known flavour"
}
set before [timing_figures]
set leakage_before [dict create slow [leakage slow] fast [leakage fast]]
puts [format "recover: before at %d s, WNS SS %.1f ps, TNS SS %.1f ps, hold WNS SS %.1f ps, hold WNS FF %.1f ps, %d slew and %d capacitance violations" \
  [expr {[clock seconds] - $stage_start}] [dict get $before wns_ss] [dict get $before tns_ss] [dict get $before hold_ss] [dict get $before hold_ff] [dict get $before slew] [dict get $before cap]]
set floor [dict create \
  wns_ss [expr {min($recover_margin, [dict get $before wns_ss])}] \
  hold_ss [dict get $before hold_ss] \
  hold_ff [dict get $before hold_ff] \
  slew [dict get $before slew] \
  cap [dict get $before cap]]

# Keep the cells on the leaf nets of the SDC's reference pins, because their load sets the clock arrival that every port delay is taken from.
set kept [dict create]
foreach arrival {clk_arrival pclk_arrival} {
  if {![info exists $arrival]} {
    continue
  }
  set options [set $arrival]
  set index [lsearch -exact $options -reference_pin]
  if {$index < 0} {
    continue
  }
  foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $options $index+1]]] {
    dict set kept [owner $pin] 1
  }
}

# Keep the cells on port paths, whose delays make the Liberty view's arcs (doc/spec.rst, Port paths).
set port_kept [dict create]
foreach name [port_path_cells] {
  dict set port_kept $name 1
}

# Collect LVT cells that have an RVT twin and no pin on the clock network other than a register's clock input.
set db [ord::get_db]
set candidates 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master match base] || [regexp {^(DECAP|FILLER|TAPCELL|ICG)} $master]} {
    continue
  }
  if {[regexp {^(clk|ICG)} $name] || [dict exists $kept $name]} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch] || [dict exists $port_kept [$db_inst getName]] || [[$db_inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![info exists twin($base)]} {
    set rvt [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_R] 0]
    if {$rvt eq "" || [$db findMaster ${base}_ASAP7_75t_R] eq "NULL"} {
      set twin($base) {}
    } else {
      set twin($base) [list [lindex [get_lib_cells */$master] 0] $rvt]
    }
  }
  if {$twin($base) eq {}} {
    continue
  }
  set sequential [[$db_inst getMaster] isSequential]
  set pins {}
  set on_clock 0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[sta::is_clock $pin] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
      set on_clock 1
      break
    }
    # Time a combinational cell at its outputs only, since every path through it passes one.
    if {$sequential || [get_property $pin direction] ne "input"} {
      lappend pins $pin
    }
  }
  if {$on_clock || $pins eq {}} {
    continue
  }
  set cell_inst($candidates) $inst
  set cell_base($candidates) $base
  set cell_pins($candidates) $pins
  lappend open $candidates
  incr candidates
}
set rvt_goal [expr {int(ceil($rvt_target / 100.0 * [dict get $counts_before total])) - [dict get $counts_before R]}]
puts "recover: $candidates LVT cells can take RVT, [dict size $kept] kept for the reference pins and [dict size $port_kept] on port paths, goal $rvt_goal swaps, at [expr {[clock seconds] - $stage_start}] s"

proc swap {indices flavour} {
  global cell_inst cell_base twin
  set column [expr {$flavour eq "R" ? 1 : 0}]
  foreach i $indices {
    replace_cell $cell_inst($i) [lindex $twin($cell_base($i)) $column]
  }
}

# Return the batch cells on or next to the nets named in the slew and capacitance violations.
proc limit_culprits {batch} {
  global cell_inst
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set names [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      error "recover: no pin for the limit report line '$line'"
    }
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      dict set names [owner $other] 1
    }
  }
  set culprits {}
  foreach i $batch {
    if {[dict exists $names [get_full_name $cell_inst($i)]]} {
      lappend culprits $i
    }
  }
  return $culprits
}

# Return the batch cells that can move a failing hold path: the cells on it, every other load of
# its nets, whose input capacitance sets the net's delay, and the registers on the leaf clock nets of
# its start and end, whose clock pins set those nets' delay. An RVT load can be lighter than its LVT
# twin, so a swapped side load speeds the path, while no cell on the path itself is swapped.
proc hold_culprits {batch corner limit} {
  global cell_inst
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$limit - 0.001}] -group_path_count 200 -endpoint_path_count 1] {
    set nets {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      dict set names [owner $pin] 1
      if {![catch {get_nets -quiet -of_objects $pin} net]} {
        lappend nets {*}$net
      }
    }
    foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[catch {get_cells -quiet -of_objects $end} register] || $register eq ""} {
        continue
      }
      foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin is_register_clock]} {
          lappend nets {*}[get_nets -quiet -of_objects $pin]
        }
      }
    }
    foreach net $nets {
      foreach other [get_pins -quiet -of_objects $net] {
        dict set names [owner $other] 1
      }
    }
  }
  set culprits {}
  foreach i $batch {
    if {[dict exists $names [get_full_name $cell_inst($i)]]} {
      lappend culprits $i
    }
  }
  return $culprits
}

# Swap in batches from the largest setup slack down, and put back the cells on whatever path a batch breaks.
set rvt_cells 0
set put_back_total 0
set round 0
set start [clock seconds]
while {$rvt_cells < $rvt_goal && [llength $open] > 0} {
  incr round
  set ready {}
  set waiting {}
  foreach i $open {
    set slack [cell_slack $cell_pins($i) slack_max]
    if {$slack >= [dict get $floor wns_ss] + $slack_gap} {
      lappend ready [list $i $slack]
    } else {
      lappend waiting $i
    }
  }
  if {$ready eq {}} {
    puts "recover: no cell left with [format %.0f $slack_gap] ps over the floor"
    break
  }
  set ready [lsort -real -decreasing -index 1 $ready]
  set count [expr {min($batch_size, $rvt_goal - $rvt_cells, [llength $ready])}]
  set batch {}
  foreach entry [lrange $ready 0 $count-1] {
    lappend batch [lindex $entry 0]
  }
  set lowest [lindex $ready $count-1 1]
  set open $waiting
  foreach entry [lrange $ready $count end] {
    lappend open [lindex $entry 0]
  }
  swap $batch R

  set figures [timing_figures]
  set put_back {}
  set pass 0
  while {[set broken [broken_limits $figures]] ne {}} {
    incr pass
    set culprits {}
    if {$pass <= 3} {
      foreach limit $broken {
        switch $limit {
          setup {
            foreach i $batch {
              if {[cell_slack $cell_pins($i) slack_max] < [dict get $floor wns_ss]} {
                lappend culprits $i
              }
            }
          }
          hold_ss {
            lappend culprits {*}[hold_culprits $batch slow [dict get $floor hold_ss]]
          }
          hold_ff {
            lappend culprits {*}[hold_culprits $batch fast [dict get $floor hold_ff]]
          }
          default {
            lappend culprits {*}[limit_culprits $batch]
          }
        }
      }
      set culprits [lsort -unique -integer $culprits]
    }
    # Put back the whole batch when the paths name no swapped cell or three passes did not mend it.
    if {$culprits eq {}} {
      if {$batch eq {}} {
        error "recover: [join $broken {, }] still broken with the batch put back"
      }
      set culprits $batch
    }
    swap $culprits L
    lappend put_back {*}$culprits
    set back [dict create]
    foreach i $culprits {
      dict set back $i 1
    }
    set keep {}
    foreach i $batch {
      if {![dict exists $back $i]} {
        lappend keep $i
      }
    }
    set batch $keep
    puts "recover: batch $round, [join $broken {, }] broken, [llength $culprits] cells put back"
    set figures [timing_figures]
  }
  incr rvt_cells [llength $batch]
  incr put_back_total [llength $put_back]

  puts [format "recover: batch %d, %d cells swapped down to %.0f ps of slack, %d put back, WNS SS %.1f ps, hold WNS SS %.1f ps, hold WNS FF %.1f ps, RVT %.1f %%, %d s" \
    $round [llength $batch] $lowest [llength $put_back] [dict get $figures wns_ss] [dict get $figures hold_ss] [dict get $figures hold_ff] [rvt_share] [expr {[clock seconds] - $start}]]

  # Halve the batch when many of its cells came back, since its paths then hold several of them.
  if {[llength $put_back] > 0.1 * $count && $batch_size > $batch_min} {
    set batch_size [expr {max($batch_min, $batch_size / 2)}]
  }
}

# figures after recovery
set counts_after [vt_counts]
set after [timing_figures]
set leakage_after [dict create slow [leakage slow] fast [leakage fast]]
puts [format "recover: after at %d s, WNS SS %.1f ps, TNS SS %.1f ps, hold WNS SS %.1f ps, hold WNS FF %.1f ps, %d slew and %d capacitance violations" \
  [expr {[clock seconds] - $stage_start}] [dict get $after wns_ss] [dict get $after tns_ss] [dict get $after hold_ss] [dict get $after hold_ff] [dict get $after slew] [dict get $after cap]]
foreach corner {slow fast} {
  lassign [dict get $leakage_before $corner] total_before cells_before
  lassign [dict get $leakage_after $corner] total_after cells_after
  puts [format "recover: leakage %s, total %.3f -> %.3f mW, standard cells %.3f -> %.3f mW (%.1f %% saved)" \
    $corner [expr {$total_before * 1e3}] [expr {$total_after * 1e3}] [expr {$cells_before * 1e3}] [expr {$cells_after * 1e3}] [expr {100.0 * (1.0 - $cells_after / $cells_before)}]]
}

# Stop short of the database when setup ends under the margin, or hold, slew or capacitance got worse.
set required [expr {min($setup_floor, [dict get $before wns_ss])}]
if {[dict get $after wns_ss] < $required} {
  error [format "recover: FAIL, WNS SS %.1f ps is under %.1f ps" [dict get $after wns_ss] $required]
}
foreach {key text} {hold_ss "hold WNS SS" hold_ff "hold WNS FF"} {
  if {[dict get $after $key] < [dict get $before $key]} {
    error [format "recover: FAIL, %s %.1f ps is worse than %.1f ps before" $text [dict get $after $key] [dict get $before $key]]
  }
}
foreach {key text} {slew "slew" cap "capacitance"} {
  if {[dict get $after $key] > [dict get $before $key]} {
    error "recover: FAIL, [dict get $after $key] max $text violations against [dict get $before $key] before"
  }
}

write_db $out_dir/5_recover.odb

# stage report, then the recovery's own figures
report_stage 5_recover
set lines {}
lappend lines [format "%-24s %10s %10s" "" before after]
foreach {flavour text} {SL "SLVT cells" L "LVT cells" R "RVT cells"} {
  set total [dict get $counts_before total]
  lappend lines [format "%-24s %10s %10s" $text \
    [format "%d (%.1f%%)" [dict get $counts_before $flavour] [expr {100.0 * [dict get $counts_before $flavour] / $total}]] \
    [format "%d (%.1f%%)" [dict get $counts_after $flavour] [expr {100.0 * [dict get $counts_after $flavour] / $total}]]]
}
foreach {key text} {wns_ss "setup WNS (SS), ps" tns_ss "setup TNS (SS), ps" hold_ss "hold WNS (SS), ps" hold_ff "hold WNS (FF), ps"} {
  lappend lines [format "%-24s %10.1f %10.1f" $text [dict get $before $key] [dict get $after $key]]
}
foreach {key text} {slew "max slew violations" cap "max cap violations"} {
  lappend lines [format "%-24s %10d %10d" $text [dict get $before $key] [dict get $after $key]]
}
foreach {corner tag} {slow SS fast FF} {
  lassign [dict get $leakage_before $corner] total_before cells_before
  lassign [dict get $leakage_after $corner] total_after cells_after
  lappend lines [format "%-24s %10.3f %10.3f" "leakage ($tag), mW" [expr {$total_before * 1e3}] [expr {$total_after * 1e3}]]
  lappend lines [format "%-24s %10.3f %10.3f" "cell leakage ($tag), mW" [expr {$cells_before * 1e3}] [expr {$cells_after * 1e3}]]
}
lappend lines "batches                  $round, $put_back_total cells put back"
set file [open $out_dir/5_recover.rpt a]
foreach line $lines {
  puts "5_recover: $line"
  puts $file $line
}
close $file
