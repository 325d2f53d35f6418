# Clock tree
source flow/open.tcl
source flow/report.tcl
source flow/ports.tcl
set out_dir $::env(OUT)

read_db $out_dir/4_place.odb
set ::brp_scan_en_free 1
read_sdc flow/constraints/brp_func.sdc
source flow/rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trunk and taps
# Build the whole tree in SLVT. In LVT the branch behind a gate at the far west arrives 430 ps after the pin at SS.
set cts_taps 14
set cts_gate_cluster 20.0
set cts_trunk_pitch 70.0
set cts_trunk_buffer BUFx24_ASAP7_75t_SL
set cts_tap_buffer BUFx12f_ASAP7_75t_SL
set cts_gate_master ICGx4_ASAP7_75t_SL
set cts_pad_buffer BUFx4f_ASAP7_75t_SL
set cts_pad_delay 12.0

# odb helpers for the trunk
proc location {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
    return [list $x $y]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master x y input_net} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Take the SRAM clock pins off their nets before the tree.
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops around them.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in $macro_clock_pins} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held back"

# sort the loads of clk into clock gates and free registers
set clk_net [$block findNet clk]
set gates {}
set free_pins {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq "NULL"} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free_pins $iterm
  }
}
puts "cts: [llength $gates] clock gates and [llength $free_pins] free registers on clk"

# Group clock gates that lie within the cluster distance of one another, one tap a group.
set groups {}
foreach gate $gates {
  set joined {}
  set rest {}
  foreach group $groups {
    set near 0
    foreach member $group {
      if {[manhattan [location $gate] [location $member]] < $cts_gate_cluster * $dbu} {
        set near 1
      }
    }
    if {$near} {
      lappend joined {*}$group
    } else {
      lappend rest $group
    }
  }
  set groups [linsert $rest end [linsert $joined end $gate]]
}
set gate_groups {}
foreach members $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [location $member] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend gate_groups [list [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] $members]
}

# Split the free registers into the remaining taps by k-means on their positions.
set free_taps [expr {$cts_taps - [llength $gate_groups]}]
set points {}
foreach iterm $free_pins {
  lappend points [location $iterm]
}
set sorted [lsort -integer -index 0 $points]
set centres {}
for {set k 0} {$k < $free_taps} {incr k} {
  lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $free_taps)}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  set sums [lrepeat $free_taps {0 0 0}]
  set assignment {}
  foreach point $points {
    set best 0
    set best_distance inf
    for {set k 0} {$k < $free_taps} {incr k} {
      set distance [manhattan $point [lindex $centres $k]]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    lappend assignment $best
    lassign [lindex $sums $best] sx sy count
    lset sums $best [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [expr {$count + 1}]]
  }
  for {set k 0} {$k < $free_taps} {incr k} {
    lassign [lindex $sums $k] sx sy count
    if {$count > 0} {
      lset centres $k [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
}

# taps: kind, position and loads
set taps {}
foreach group $gate_groups {
  lassign $group centre members
  set pins {}
  foreach gate $members {
    lappend pins [$gate findITerm CLK]
  }
  lappend taps [list gated $centre $pins $members]
}
for {set k 0} {$k < $free_taps} {incr k} {
  set pins {}
  foreach iterm $free_pins index $assignment {
    if {$index == $k} {
      lappend pins $iterm
    }
  }
  lappend taps [list free [lindex $centres $k] $pins {}]
}

# Run the trunk from the clock pin to the centre of the gated registers, one buffer every trunk pitch.
# The branches behind the gates are the deepest, so they hang closest to the trunk's end.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - 2 * $dbu}]]
set sum_x 0.0
set sum_y 0.0
set weight 0
foreach gate $gates {
  set registers [llength [[[$gate findITerm GCLK] getNet] getITerms]]
  lassign [location $gate] x y
  set sum_x [expr {$sum_x + $registers * $x}]
  set sum_y [expr {$sum_y + $registers * $y}]
  incr weight $registers
}
set end [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
set trunk_buffers [expr {int(ceil([manhattan $start $end] / ($cts_trunk_pitch * $dbu))) + 1}]
set trunk_nets {}
set trunk_points {}
set driver_net $clk_net
for {set i 0} {$i < $trunk_buffers} {incr i} {
  set fraction [expr {double($i) / ($trunk_buffers - 1)}]
  set x [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}]
  set y [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]
  set buffer [add_buffer clk_trunk_$i $cts_trunk_buffer $x $y $driver_net]
  set driver_net [[$buffer findITerm Y] getNet]
  lappend trunk_nets $driver_net
  lappend trunk_points [list $x $y]
}

# Give the free taps a buffer of their own beside each trunk buffer, on the same input.
# The trunk then drives only its next buffer and the gated taps, which set the insertion delay.
# With the free taps on the trunk itself, each trunk stage took 46 to 53 ps at SS.
set side_nets [dict create]

# Move every load of clk to its tap, and hang each tap on the nearest trunk buffer.
set tap_nets {}
set tap_index 0
foreach tap $taps {
  lassign $tap kind centre pins members
  set nearest 0
  set nearest 0
  for {set i 1} {$i < $trunk_buffers} {incr i} {
    if {[manhattan $centre [lindex $trunk_points $i]] < [manhattan $centre [lindex $trunk_points $nearest]]} {
      set nearest $i
    }
  }
  set trunk_net [lindex $trunk_nets $nearest]
  if {$kind eq "free"} {
    if {![dict exists $side_nets $nearest]} {
      set input [expr {$nearest == 0 ? $clk_net : [lindex $trunk_nets [expr {$nearest - 1}]]}]
      set side [add_buffer clk_trunk_free_$nearest $cts_trunk_buffer {*}[lindex $trunk_points $nearest] $input]
      dict set side_nets $nearest [[$side findITerm Y] getNet]
    }
    set trunk_net [dict get $side_nets $nearest]
  }
  set buffer [add_buffer clk_tap_$tap_index $cts_tap_buffer {*}$centre $trunk_net]
  set tap_net [[$buffer findITerm Y] getNet]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap_net
  }

  # Each clock gate sits at its tap, in a block of three columns around it.
  # No two gates may share a spot, because the tree builder drops a sink that lands on another.
  set slot 0
  foreach gate $members {
    set x [expr {int([lindex $centre 0] + (($slot % 3) - 1) * 1.5 * $dbu)}]
    set y [expr {int([lindex $centre 1] + ($slot / 3 - 1) * $row_height * $dbu)}]
    $gate setLocation $x $y
    incr slot
  }
  lappend tap_nets [list $tap_net $kind $members $buffer]
  puts [format "cts: tap %2d %-5s at %6.1f %6.1f um, %4d loads, trunk buffer %d" $tap_index $kind \
    [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] [llength $pins] $nearest]
  incr tap_index
}

# Give the trunk double spacing at the minimum width. Double width broke the deck's rule against
# widths that are even multiples of the minimum (M4.W.3 to M6.W.3) and the router's rectangle-only
# rule on M5.
set widths {}
set spacings {}
foreach layer {M4 M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend widths $layer [expr {[$tech_layer getWidth] / double($dbu)}]
  lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [concat $trunk_nets [dict values $side_nets]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Upsize the clock gates, since each drives the root of a branch of up to 944 registers.
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster $cts_gate_master]
}

# Build the tree below every free tap, behind every gate and on pclk.
# A gated tap drives its few gates directly.
set tree_nets {}
foreach entry $tap_nets {
  lassign $entry net kind members
  if {$kind eq "free"} {
    lappend tree_nets [$net getName]
  }
  foreach gate $members {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets pclk
# Cluster up to 30 sinks within 60 um under each leaf buffer. With the default clusters the
# insertion read 6 ps more at SS on placement parasitics, at the same skew and slew.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $cts_tap_buffer -buf_list $cts_tap_buffer \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -apply_ndr none -repair_clock_nets

# nets below a clock net that reach register clock pins, through the tree's buffers
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Give each macro clock pin a buffer of its own beside it, fed from the net above the nearest leaf
# of its own register tree, so that it arrives with the registers of that leaf.
# Hung on the leaf itself, a macro came last on a long wire (359 ps at SS, 90 ps of slew). One
# BUFx12f for both pins of a macro took 45 ps, and a BUFx24 for each pin 44 ps.
# A macro on clk itself takes the leaves of the free taps.
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm net
  set inst [$iterm getInst]
  set iterms {}
  if {[dict exists $macro_pins $inst]} {
    set iterms [lindex [dict get $macro_pins $inst] 1]
  }
  dict set macro_pins $inst [list $net [linsert $iterms end $iterm]]
}
set macro_index 0
dict for {inst entry} $macro_pins {
  lassign $entry net iterms
  set roots [list $net]
  if {$net eq $clk_net} {
    set roots {}
    foreach tap $tap_nets {
      if {[lindex $tap 1] eq "free"} {
        lappend roots [lindex $tap 0]
      }
    }
  }
  set here [location [lindex $iterms 0]]
  set best ""
  foreach root $roots {
    foreach leaf [leaf_nets $root] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set distance [manhattan [location $driver] $here]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_driver $driver
          set best_distance $distance
        }
      }
    }
  }
  set driver_inst [$best_driver getInst]
  foreach iterm $iterms {
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      set buffer [add_buffer clk_macro_$macro_index $cts_tap_buffer {*}[location $iterm] [[$driver_inst findITerm A] getNet]]
      $iterm connect [[$buffer findITerm Y] getNet]
      incr macro_index
    } else {
      $iterm connect $best
    }
  }
}
puts "cts: $macro_index macro clock buffers"

# time the built tree
set ::clock_tree_built 1
read_sdc flow/constraints/brp_func.sdc
estimate_parasitics -placement
write_db $out_dir/5_1_tree.odb

# register clock pins below a net, through buffers and inverters but not clock gates
proc register_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_latency {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    } else {
      puts "cts: no clock arrival at $pin"
    }
  }
  return [expr {$sum / max($count, 1)}]
}

# Pad each free tap and each clock gate up to the latest branch.
# A branch is balanced at its own input, so the trunk's spread and the gates' delay come out here.
set branches {}
foreach entry $tap_nets {
  lassign $entry net kind members buffer
  if {$kind eq "free"} {
    lappend branches [list [$buffer findITerm A] [register_clock_pins $net]]
  } else {
    foreach gate $members {
      lappend branches [list [$gate findITerm CLK] [register_clock_pins [[$gate findITerm GCLK] getNet]]]
    }
  }
}
set pad_index 0
set pad_delay $cts_pad_delay
set previous {}
for {set pass 0} {$pass < 4} {incr pass} {
  set latencies {}
  foreach branch $branches {
    lappend latencies [mean_latency [lindex $branch 1]]
  }

  # Take the delay of one pad from the branches padded in the pass before.
  if {[llength $previous] > 0} {
    set sum 0.0
    set count 0
    foreach branch $branches latency $latencies entry $previous {
      lassign $entry before pads
      if {$pads > 0} {
        set sum [expr {$sum + ($latency - $before) / $pads}]
        incr count
      }
    }
    if {$count > 0 && $sum > 0} {
      set pad_delay [expr {$sum / $count}]
    }
  }

  # Pad toward the latest branch of the first pass, so that overshoot in one pass does not raise the target of the next.
  if {$pass == 0} {
    set latest [tcl::mathfunc::max {*}$latencies]
  }
  set earliest [tcl::mathfunc::min {*}$latencies]
  set highest [tcl::mathfunc::max {*}$latencies]
  puts [format "cts: pass %d, branch means %.1f to %.1f ps, %.1f ps a pad" $pass $earliest $highest $pad_delay]
  if {$pass == 0} {
    foreach branch $branches latency $latencies {
      puts [format "cts: branch %-50s %5d registers, %.1f ps" [[lindex $branch 0] getName] [llength [lindex $branch 1]] $latency]
    }
  }

  # Fill three quarters of the gap in the first pass, since the pad delay is then a guess.
  set previous {}
  set added 0
  foreach branch $branches latency $latencies {
    set gap [expr {max($latest - $latency, 0.0)}]
    if {$pass == 0} {
      set gap [expr {0.75 * $gap}]
    }
    set pads [expr {int($gap / $pad_delay + 0.25)}]
    lappend previous [list $latency $pads]
    set input [lindex $branch 0]
    for {set i 0} {$i < $pads} {incr i} {
      set net [$input getNet]
      $input disconnect
      set buffer [add_buffer clk_pad_$pad_index $cts_pad_buffer {*}[location $input] $net]
      $input connect [[$buffer findITerm Y] getNet]
      incr pad_index
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $pad_index pad buffers"

# Legalize the new buffers and the moved gates.
detailed_placement
estimate_parasitics -placement
report_stage 5_cts.tree
report_clock_skew > $out_dir/5_cts.skew

# Repair after the tree: setup, then hold at both corners.
repair_timing -setup -setup_margin $setup_margin
repair_hold_with $hold_buffer $hold_margin
detailed_placement
check_placement -verbose
check_port_buffers $port_buffer_distance
optimize_mirroring
estimate_parasitics -placement
report_stage 5_cts
report_worst_slack -min > $out_dir/5_cts.hold
report_checks -path_delay min -group_path_count 10 -format end >> $out_dir/5_cts.hold
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary > $out_dir/5_cts.paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} >> $out_dir/5_cts.paths
report_clock_skew >> $out_dir/5_cts.skew

write_db $out_dir/5_cts.odb
