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
