# Clock tree trial
source flow/open.tcl
source flow/report.tcl
set out_dir $::env(OUT)

read_db $out_dir/4_place.odb
set ::brp_scan_en_free 1
read_sdc flow/constraints/brp_func.sdc
source flow/rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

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
puts "cts trial: [llength $macro_clocks] macro clock pins held back"

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffer -sink_clustering_enable -repair_clock_nets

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

# hang each macro clock pin on the nearest leaf of its own clock's register tree
foreach entry $macro_clocks {
  lassign $entry iterm net
  set leaves [leaf_nets $net]
  if {[llength $leaves] == 0} {
    set leaves [list $net]
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best $net
  }
  $iterm connect $best
}

# time the built tree, with port budgets against its mean arrival
set ::clock_tree_built 1
read_sdc flow/constraints/brp_func.sdc
estimate_parasitics -placement
report_stage 5_cts_trial.tree
report_clock_skew > $out_dir/5_cts_trial.skew

# repair after the tree: setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 5_cts_trial
report_worst_slack -min > $out_dir/5_cts_trial.hold
report_checks -path_delay min -group_path_count 10 -format end >> $out_dir/5_cts_trial.hold
report_clock_skew >> $out_dir/5_cts_trial.skew

write_db $out_dir/5_cts_trial.odb
