# Global routing and repair
source flow/open.tcl
source flow/report.tcl
source flow/ports.tcl
set out_dir $::env(OUT)

read_db $out_dir/5_cts.odb
set ::brp_scan_en_free 1
set ::clock_tree_built 1
read_sdc flow/constraints/brp_func.sdc
source flow/rc.tcl
set_dont_use $dont_use_cells

# routing layers and their capacity
set top_layer [lindex [split $signal_layers -] end]
set_routing_layers -signal $grt_min_layer-$top_layer -clock $clock_layers
foreach {layers adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# global route
# Without -allow_congestion the router stops with an error on any overflow left after its iterations.
set congestion_report $out_dir/5_1_grt.congestion
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "route: global route left congestion, see $congestion_report"
}
estimate_parasitics -global_routing
report_stage 5_1_grt.routed

# electrical repair, then legalize the new buffers
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_stage 5_1_grt.repair_design

# setup repair at the slow corner, then hold at both corners, with the margin that detailed routing takes
repair_timing -setup -setup_margin $setup_margin
# The input port paths take a larger margin (grt_port_hold_margin): each input's minimum delay is
# lowered by the difference for the repair, and set back after it (doc/spec.rst, Port paths).
set input_delays [input_min_delays]
shift_input_min_delays $input_delays [expr {$grt_port_hold_margin - $grt_hold_margin}]
repair_hold_with $hold_buffer $grt_hold_margin
shift_input_min_delays $input_delays 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "route: incremental global route left congestion, see $congestion_report"
}
check_placement -verbose
check_port_buffers $port_buffer_distance

# ASAP7's technology LEF has no antenna rules, so no antenna repair runs.

# global route results
estimate_parasitics -global_routing
report_stage 5_1_grt
report_worst_slack -min > $out_dir/5_1_grt.hold
set stream [open $out_dir/5_1_grt.hold a]
puts $stream [format "port paths: hold WNS %.2f ps at SS and %.2f ps at FF" [port_hold_slack slow] [port_hold_slack fast]]
close $stream
report_checks -path_delay min -group_path_count 10 -format end >> $out_dir/5_1_grt.hold
write_db $out_dir/5_1_grt.odb
