# Port paths: the paths from an input port to its first registers and from the last registers to an
# output port. Their delays make the Liberty view's arcs, so the flow settles them before detailed
# routing, and the hold ECO and leakage recovery leave their cells alone (doc/spec.rst, Port paths).

# Return the written lines of every input's minimum delay, as
# {value options reference port} lists, leaving out the ports in port_margin_skip.
proc input_min_delays {} {
  global out_dir port_margin_skip
  set file [file join $out_dir ports.[pid].sdc]
  write_sdc -no_timestamp -digits 4 $file
  set stream [open $file]
  set text [string map [list "\\\n" ""] [read $stream]]
  close $stream
  file delete $file
  set delays {}
  foreach line [split $text "\n"] {
    if {![string match "set_input_delay *" $line]} {
      continue
    }
    if {![regexp {^set_input_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> value options reference port]} {
      error "ports: unparsed input delay line '$line'"
    }
    if {[string match "* -max*" $options] || [lsearch -exact $port_margin_skip $port] >= 0} {
      continue
    }
    # Without -add_delay a new value replaces the old one. With it, the smaller minimum would stand.
    regsub -all { -(min|add_delay)} $options "" options
    lappend delays [list $value $options $reference $port]
  }
  if {$delays eq {}} {
    error "ports: no input minimum delay found"
  }
  return $delays
}

# Lower each input's minimum delay by the given amount, or set it back with an amount of zero.
proc shift_input_min_delays {delays amount} {
  foreach delay $delays {
    lassign $delay value options reference port
    eval "set_input_delay [format %.4f [expr {$value - $amount}]] $options -min -reference_pin \[get_pins {$reference}\] \[get_ports {$port}\]"
  }
}

# Return the input ports that the port margin covers.
proc margin_inputs {} {
  global port_margin_skip
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $port_margin_skip [get_full_name $port]] < 0} {
      lappend ports $port
    }
  }
  return $ports
}

# Return the database names of the cells on port paths: the fan-out of the covered inputs up to and with their
# first registers or macros, and the fan-in of the outputs back to and with their last ones, walked
# on the database's connections. Clock nets are not walked.
proc port_path_cells {} {
  global port_margin_skip
  set block [ord::get_db_block]
  set names [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $port_margin_skip [$bterm getName]] < 0} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward $net
    }
  }
  foreach {direction nets} [list forward $forward backward $backward] {
    set visited [dict create]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $visited [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        set io [$iterm getIoType]
        if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        dict set names [$inst getName] 1
        if {[$master isSequential] || [$master isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other getIoType] eq $io} {
            continue
          }
          lappend nets $other_net
        }
      }
    }
  }
  return [dict keys $names]
}

# Return the nets that only port paths use: each a net of a port path cell whose every pin is on such
# a cell or a port. A net that also feeds other logic stays free, so that the other logic's hold can still be mended.
proc port_path_nets {cells} {
  set block [ord::get_db_block]
  set inside [dict create]
  foreach name $cells {
    dict set inside $name 1
  }
  set nets [dict create]
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [dict exists $nets [$net getName]]} {
        continue
      }
      set only 1
      foreach other [$net getITerms] {
        if {![dict exists $inside [[$other getInst] getName]]} {
          set only 0
          break
        }
      }
      if {$only} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Mark the cells and nets don't-touch for repair, or clear the mark.
proc set_port_paths_dont_touch {cells nets value} {
  set block [ord::get_db_block]
  foreach name $cells {
    [$block findInst $name] setDoNotTouch $value
  }
  foreach name $nets {
    [$block findNet $name] setDoNotTouch $value
  }
}

# Return the worst hold slack of the port paths at a corner, in ps.
proc port_hold_slack {corner} {
  set worst 1e30
  foreach {side ports} [list from [margin_inputs] to [all_outputs]] {
    foreach path [find_timing_paths -path_delay min -corner $corner -$side $ports -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Port buffers: each port but the clocks has one buffer (buffer_ports), which stands at the core's edge beside
# its pin. Its net to the pin is don't-touch, so that no repair puts a cell between them, and the pin's
# capacitance in the Liberty view stays the buffer's input and a short stub of wire (doc/spec.rst, Port paths).

# Return {port instance} pairs of database objects: each input but the clocks and each output with the one
# cell that its net reaches. An input that reaches no cell is left out. Any other count is an error.
proc port_buffers {} {
  set block [ord::get_db_block]
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend ports [get_full_name $port]
  }
  set pairs {}
  foreach name [lsort $ports] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 && [$bterm getIoType] eq "INPUT"} {
      continue
    }
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
      error "ports: port $name reaches [llength $iterms] cell pins and [llength [$net getBTerms]] ports, not one buffer"
    }
    lappend pairs $bterm [[lindex $iterms 0] getInst]
  }
  if {$pairs eq {}} {
    error "ports: no port buffer found"
  }
  return $pairs
}

# Place each port buffer on the free sites nearest its pin, lock it there, and mark it and its net to the pin
# don't-touch. The other cells are legalized around the port buffers afterwards, since a legalization of
# every cell at once left the buffers of 27 of 273 ports 3 to 6.6 um from their pins.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  # occupied stretches of each row, from the fixed cells (taps, macros) and the hard blockages
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] [llength $rows]]
  }
  set taken [dict create]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  foreach box $obstacles {
    foreach row $rows {
      lassign $row y0 y1 x0 x1 step orient index
      if {[$box yMin] < $y1 && [$box yMax] > $y0} {
        dict lappend taken $index [list [$box xMin] [$box xMax]]
      }
    }
  }
  set count 0
  foreach {bterm inst} [port_buffers] {
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set width [$master getWidth]
    set target_x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set target_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach row $rows {
      lassign $row y0 y1 x0 x1 step orient index
      set dy [expr {$target_y < $y0 ? $y0 - $target_y : ($target_y > $y1 ? $target_y - $y1 : 0)}]
      if {$best ne {} && $dy >= [lindex $best 0]} {
        continue
      }
      # the free site nearest the target in this row
      set column [expr {int(round(double(max($x0, min($target_x, $x1 - $width)) - $x0) / $step))}]
      set last [expr {($x1 - $x0 - $width) / $step}]
      for {set offset 0} {$offset <= $last} {incr offset} {
        set found {}
        foreach candidate [list [expr {$column - $offset}] [expr {$column + $offset}]] {
          if {$candidate < 0 || $candidate > $last} {
            continue
          }
          set x [expr {$x0 + $candidate * $step}]
          set free 1
          if {[dict exists $taken $index]} {
            foreach stretch [dict get $taken $index] {
              if {$x < [lindex $stretch 1] && $x + $width > [lindex $stretch 0]} {
                set free 0
                break
              }
            }
          }
          if {$free} {
            set found $x
            break
          }
        }
        if {$found ne {}} {
          break
        }
      }
      if {$found eq {}} {
        continue
      }
      set cost [expr {$dy + abs($found - $target_x)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $found $y0 $orient $index]
      }
    }
    if {$best eq {}} {
      error "ports: no free site for the buffer of [$bterm getName]"
    }
    lassign $best cost x y orient index
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend taken $index [list $x [expr {$x + $width}]]
    # Tie the supply pins now: global_connect leaves a don't-touch cell alone, and scan_en's buffer,
    # which no port path holds, stays don't-touch to the end (its VDD and VSS were left open).
    foreach {pin net} {VDD VDD VSS VSS} {
      set iterm [$inst findITerm $pin]
      set supply [$block findNet $net]
      if {$iterm eq "NULL" || $supply eq "NULL"} {
        error "ports: no $pin pin on [$inst getName] or no net $net"
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect $supply
      }
    }
    $inst setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    incr count
  }
  return $count
}

# Check that each port still reaches its own locked, don't-touch buffer within the given distance in um.
# Return the gaps between the pins and their buffers, in um, as a list of {port gap box} where box is the
# smallest box around pin and buffer in database units.
proc check_port_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gaps {}
  set faults {}
  foreach {bterm inst} [port_buffers] {
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    set dx [expr {max(0, max([$pin xMin] - [$cell xMax], [$cell xMin] - [$pin xMax]))}]
    set dy [expr {max(0, max([$pin yMin] - [$cell yMax], [$cell yMin] - [$pin yMax]))}]
    set gap [expr {double($dx + $dy) / $dbu}]
    set box [list [expr {min([$pin xMin], [$cell xMin])}] [expr {min([$pin yMin], [$cell yMin])}] \
      [expr {max([$pin xMax], [$cell xMax])}] [expr {max([$pin yMax], [$cell yMax])}]]
    lappend gaps [list [$bterm getName] $gap $box]
    if {![$inst isDoNotTouch] || ![[$bterm getNet] isDoNotTouch]} {
      lappend faults "[$bterm getName] reaches [$inst getName], not its don't-touch buffer"
    } elseif {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "[$bterm getName]: buffer [$inst getName] is [$inst getPlacementStatus], not LOCKED"
    } elseif {$gap > $limit} {
      lappend faults [format "%s: buffer %s %.2f um from the pin" [$bterm getName] [$inst getName] $gap]
    }
  }
  if {$faults ne {}} {
    error "ports: [llength $faults] of [llength $gaps] port buffers out of place: [join [lrange $faults 0 9] {; }]"
  }
  set worst {}
  set near 0
  foreach entry $gaps {
    if {$worst eq {} || [lindex $entry 1] > [lindex $worst 1]} {
      set worst $entry
    }
    if {[lindex $entry 1] <= 3.0} {
      incr near
    }
  }
  puts [format "ports: %d port buffers in place, %d within 3 um of the pin, the farthest %.2f um (%s)" \
    [llength $gaps] $near [lindex $worst 1] [lindex $worst 0]]
  return $gaps
}

# Repair hold with the one buffer master given: every other buffer is don't-use during the repair.
proc repair_hold_with {master margin} {
  global dont_use_cells
  set others {}
  foreach cell [get_lib_cells */BUF*] {
    if {[get_name $cell] ne $master} {
      lappend others $cell
    }
  }
  if {[llength $others] == [llength [get_lib_cells */BUF*]]} {
    error "ports: hold buffer $master not found"
  }
  set_dont_use $others
  repair_timing -hold -hold_margin $margin
  unset_dont_use $others
  set_dont_use $dont_use_cells
}
