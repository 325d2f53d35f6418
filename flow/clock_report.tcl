# Clock insertion and skew
source flow/config.tcl
set start_time [clock seconds]
set failures {}

proc say {message} {
  puts "clock_report: $message"
}

proc stop {message} {
  say "FAIL: $message"
  exit 1
}

# set the specification's limits, judged on clk in func
set insertion_limit 350.0
set skew_limit 80.0

# pick the corner, mode and inputs
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/brp"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$out_dir/final.odb"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$out_dir/final.spef"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/brp_$mode.sdc"}]
set corner_suffixes {slow SS typical TT fast FF}
if {![dict exists $corner_suffixes $corner]} {
  stop "unknown corner '$corner', expected one of [dict keys $corner_suffixes]"
}
if {$mode ni {func shift}} {
  stop "unknown mode '$mode', expected func or shift"
}
set suffix [dict get $corner_suffixes $corner]
say "corner $corner ($suffix), mode $mode, database $db_file"

# check the inputs
if {![file isfile $db_file]} {
  stop "no database at $db_file"
}
if {$spef_file ne "none" && ![file isfile $spef_file]} {
  stop "no SPEF at $spef_file"
}
if {![file isfile $sdc_file]} {
  stop "no constraints at $sdc_file"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# read the physical views
read_lef $tech_lef
foreach tag $vt_lef_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

# Load a single corner. With two corners in one session, the clock arrivals of one leak into the other.
define_corners $corner
set liberty_files {}
foreach vt $vt_lib_tags {
  foreach family $cell_families {
    set name $lib_dir/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_[dict get $lib_dates $family].lib
    if {$family ne "SEQ"} {
      append name .gz
    }
    lappend liberty_files $name
  }
}
foreach master $macro_masters {
  lappend liberty_files $lib_dir/$master.lib
}
foreach name $liberty_files {
  if {![file isfile $name]} {
    stop "missing Liberty file $name"
  }
  if {[catch {read_liberty -corner $corner $name} message]} {
    stop "Liberty file $name does not load: $message"
  }
}
say "[llength $liberty_files] Liberty files read at $suffix"

# read the design and its constraints, with the tree built
read_db $db_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
say "constraints from $sdc_file"

# annotate the wires
set estimate 0
if {$spef_file eq "none"} {
  source flow/rc.tcl
  estimate_parasitics -placement
  set estimate 1
  say "no SPEF given: wire parasitics estimated from placement, so every figure below is an estimate"
} else {
  read_spef $spef_file
  say "parasitics from $spef_file"
}

# list drivers whose nets have no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated [dict create]
foreach line $annotation {
  if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    stop "cannot read the annotation report line '$line'"
  }
  dict set unannotated $name 1
}
say "[dict size $unannotated] drivers in the design without parasitics"

proc full_name {pin_name} {
  return [get_full_name [sta::find_pin $pin_name]]
}

proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || $cell eq ""} {
    stop "no Liberty view of $name at this corner"
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[get_property -object_type liberty_cell $cell is_buffer]} {
    return buffer
  }
  if {[get_property -object_type liberty_cell $cell is_inverter]} {
    return inverter
  }
  if {[$master isSequential]} {
    return register
  }
  return other
}

proc outputs_of {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Walk a clock from its port through buffers, inverters and clock gates.
# Every pin keeps the parity of the inverters above it, because the clock's rising edge
# arrives as a falling one below an odd count.
proc walk_tree {port} {
  global block macro_clock_pins
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no port or net for clock $port"
  }
  set tree [dict create flops {} macros {} gates {} nodes [list [list $port 0]] drivers [list $port] strays {}]
  set kinds [dict create]
  set pending [list [list [$bterm getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      if {![dict exists $kinds [$master getName]]} {
        dict set kinds [$master getName] [cell_kind $master]
      }
      set kind [dict get $kinds [$master getName]]
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} {
        stop "the timer has no pin $pin_name"
      }
      if {$kind eq "inverter"} {
        set next [expr {1 - $parity}]
      } else {
        set next $parity
      }
      switch $kind {
        macro {
          if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
            dict lappend tree macros [list $pin_name $parity]
          } else {
            dict lappend tree strays $pin_name
          }
        }
        gate -
        buffer -
        inverter {
          if {$kind eq "gate" && ![get_property -object_type liberty_port [$pin liberty_port] is_clock]} {
            dict lappend tree strays $pin_name
            continue
          }
          if {$kind eq "gate"} {
            dict lappend tree gates [list $pin_name $parity]
          } else {
            dict lappend tree nodes [list $pin_name $parity]
          }
          foreach output [outputs_of $inst] {
            set output_name [$inst getName]/[[$output getMTerm] getName]
            dict lappend tree nodes [list $output_name $next]
            dict lappend tree drivers $output_name
            lappend pending [list [$output getNet] $next]
          }
        }
        register {
          if {[get_property -object_type pin $pin is_register_clock]} {
            dict lappend tree flops [list $pin_name $parity]
          } else {
            dict lappend tree strays $pin_name
          }
        }
        default {
          dict lappend tree strays $pin_name
        }
      }
    }
  }
  return $tree
}

# Read the clock's rising edge at each pin, late at max and early at min, with the constraints' derates.
# Pins without an arrival go to the global list unclocked.
proc latencies {entries} {
  set result {}
  foreach entry $entries {
    lassign $entry pin_name parity
    set edge [expr {$parity ? "fall" : "rise"}]
    set pin [sta::find_pin $pin_name]
    set late [get_property -object_type pin $pin arrival_max_$edge]
    set early [get_property -object_type pin $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend ::unclocked [get_full_name $pin]
      continue
    }
    lappend result [list [get_full_name $pin] $late $early]
  }
  return $result
}

# count, late minimum and maximum, early minimum and maximum
proc extent {entries} {
  if {[llength $entries] == 0} {
    return {0 0 0 0 0}
  }
  set late [lsort -real -index 1 $entries]
  set early [lsort -real -index 2 $entries]
  return [list [llength $entries] \
            [lindex $late 0 1] [lindex $late end 1] \
            [lindex $early 0 2] [lindex $early end 2]]
}

# Skew is judged as the larger of the late and the early spread.
proc spread {entries} {
  lassign [extent $entries] count late_min late_max early_min early_max
  return [expr {max($late_max - $late_min, $early_max - $early_min)}]
}

proc extent_line {label entries} {
  lassign [extent $entries] count late_min late_max early_min early_max
  if {$count == 0} {
    return [format "  %-24s %6d" $label 0]
  }
  return [format "  %-24s %6d %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f" $label $count \
            $late_min $late_max [expr {$late_max - $late_min}] \
            $early_min $early_max [expr {$early_max - $early_min}]]
}

proc extremes {clock sinks index label} {
  set sorted [lsort -real -index $index $sinks]
  say "$clock: latest sinks, $label"
  foreach entry [lrange [lreverse $sorted] 0 4] {
    puts [format "  %9.1f  %s" [lindex $entry $index] [lindex $entry 0]]
  }
  say "$clock: earliest sinks, $label"
  foreach entry [lrange $sorted 0 4] {
    puts [format "  %9.1f  %s" [lindex $entry $index] [lindex $entry 0]]
  }
}

# Measure one clock. Returns insertion, skew, flop skew, macro spread (empty without macros),
# largest slew and its pin.
proc measure_clock {clock} {
  set tree [walk_tree $clock]
  say [format "%s: %d flops, %d macro clock pins, %d clock gates, %d buffer and gate pins" $clock \
         [llength [dict get $tree flops]] [llength [dict get $tree macros]] \
         [llength [dict get $tree gates]] [llength [dict get $tree nodes]]]

  # check the tree's pins and wires
  foreach pin_name [dict get $tree strays] {
    lappend ::failures "$clock reaches [full_name $pin_name], which is neither a buffer, a gate nor a register clock pin"
    say "$clock reaches unexpected pin [full_name $pin_name]"
  }
  foreach driver [dict get $tree drivers] {
    if {[dict exists $::unannotated $driver] || [dict exists $::unannotated [full_name $driver]]} {
      lappend ::failures "$clock net driven by [full_name $driver] has no parasitics"
    }
  }

  # read the latencies
  set ::unclocked {}
  set flops [latencies [dict get $tree flops]]
  set macros [latencies [dict get $tree macros]]
  set gates [latencies [dict get $tree gates]]
  set sinks [concat $flops $macros]
  if {[llength $::unclocked] > 0} {
    lappend ::failures "$clock reaches [llength $::unclocked] sink and gate pins without a clock arrival"
    say "$clock: no clock arrival at [llength $::unclocked] pins, the first ones being"
    foreach name [lrange $::unclocked 0 9] {
      puts "  $name"
    }
  }
  if {[llength $sinks] == 0} {
    lappend ::failures "$clock has no sinks"
    say "$clock: no sinks found"
    return {}
  }
  puts [format "  %-24s %6s %9s %9s %7s %9s %9s %7s" "$clock, ps" count "late min" "late max" spread \
          "early min" "early max" spread]
  puts [extent_line "sinks" $sinks]
  puts [extent_line "flops" $flops]
  puts [extent_line "macro clock pins" $macros]
  puts [extent_line "clock gates (not sinks)" $gates]
  lassign [extent $sinks] count late_min late_max early_min early_max
  say [format "%s: latest late arrival minus earliest early arrival %.1f ps, for information" $clock \
         [expr {$late_max - $early_min}]]
  extremes $clock $sinks 1 "late at max"
  extremes $clock $sinks 2 "early at min"

  # read the slew at every pin of the tree
  set slew_max 0.0
  set slew_pin ""
  foreach entry [concat [dict get $tree nodes] [dict get $tree gates] [dict get $tree flops] [dict get $tree macros]] {
    set pin [sta::find_pin [lindex $entry 0]]
    set slew [get_property -object_type pin $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e6} {
      lappend ::failures "no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $slew_max} {
      set slew_max $slew
      set slew_pin [get_full_name $pin]
    }
  }
  say [format "%s: largest slew %.1f ps at %s" $clock $slew_max $slew_pin]

  set macro_spread [expr {[llength $macros] > 0 ? [spread $macros] : ""}]
  return [list [lindex [extent $sinks] 2] [spread $sinks] [spread $flops] $macro_spread $slew_max $slew_pin]
}

# Find the slew limits that the constraints put on clock paths, from the timer's own copy of them.
# Returns pairs of clock and limit, with * for a limit on the whole design.
proc clock_slew_limits {} {
  close [file tempfile file_name clock_report.sdc]
  write_sdc -no_timestamp $file_name
  set channel [open $file_name]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $file_name
  set limits {}
  foreach line $lines {
    if {![string match "set_max_transition *" $line]} {
      continue
    }
    if {[regexp {^set_max_transition ([0-9.eE+-]+) \[current_design\]$} $line -> value]} {
      lappend limits * $value
    } elseif {[regexp {^set_max_transition (?:-clock_path )?(?:-rise |-fall )?([0-9.eE+-]+) \[get_clocks \{([^\}]+)\}\]$} \
                 $line -> value name]} {
      lappend limits $name $value
    } elseif {[regexp {^set_max_transition -data_path } $line]
              || [regexp {^set_max_transition (?:-rise |-fall )?[0-9.eE+-]+ \[get_(ports|pins) } $line]} {
      say "not a clock-path slew limit: $line"
    } else {
      stop "cannot read the slew limit '$line'"
    }
  }
  return $limits
}

# read the slew limits
set slew_limits [clock_slew_limits]
if {[llength $slew_limits] == 0} {
  say "the constraints set no slew limit on clock paths"
}
foreach {name limit} $slew_limits {
  say [format "slew limit %.1f ps on %s" $limit [expr {$name eq "*" ? "the design" : "clock $name"}]]
}

# measure both clocks
say "reading arrivals"
set summaries {}
foreach clock {clk pclk} {
  set figures [measure_clock $clock]
  if {[llength $figures] == 0} {
    continue
  }
  lassign $figures insertion skew flop_skew macro_spread slew_max slew_pin
  set verdict "information only"
  if {$mode eq "func" && $clock eq "clk"} {
    set verdict [format "limits %.0f and %.0f ps" $insertion_limit $skew_limit]
    if {$insertion > $insertion_limit} {
      lappend failures [format "clk insertion %.1f ps over %.0f ps" $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "clk skew %.1f ps over %.0f ps" $skew $skew_limit]
    }
  }
  foreach {name limit} $slew_limits {
    if {($name eq "*" || $name eq $clock) && $slew_max > $limit} {
      lappend failures [format "%s slew %.1f ps at %s over the limit of %.1f ps" $clock $slew_max $slew_pin $limit]
    }
  }
  if {$macro_spread eq ""} {
    set parts [format "flops %.1f, no macros" $flop_skew]
  } else {
    set parts [format "flops %.1f, macros %.1f" $flop_skew $macro_spread]
  }
  lappend summaries [format "%s %s %s insertion %.1f ps skew %.1f ps (%s) slew %.1f ps, %s%s" \
                       $mode $corner $clock $insertion $skew $parts $slew_max $verdict \
                       [expr {$estimate ? ", estimate" : ""}]]
}

# print the summary and the verdict
foreach line $summaries {
  say "summary: $line"
}
say "done in [expr {[clock seconds] - $start_time}] s"
if {[llength $failures] > 0} {
  foreach failure [lsort -unique $failures] {
    say "FAIL: $failure"
  }
  exit 1
}
say PASS
