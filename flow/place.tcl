# Placement repair and legalization
source flow/open.tcl
source flow/report.tcl
source flow/ports.tcl
set out_dir $::env(OUT)

read_db $out_dir/4_1_global.odb
set ::brp_scan_en_free 1
read_sdc flow/constraints/brp_func.sdc
source flow/rc.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_stage 4_2_stitched

# Buffer every port but the clocks, so that no port meets logic directly: without it, one input
# drove 66 loads, the resets entered their synchronizers and the scan outputs left their flops.
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]
# Put each port buffer at the core's edge beside its pin, its net to the pin don't-touch (doc/spec.rst, Port paths).
puts "place: [place_port_buffers] port buffers moved beside their pins"

# electrical repair
repair_design
estimate_parasitics -placement
report_stage 4_place.repair_design

# setup repair at the slow corner
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
report_stage 4_place.repair_timing

# legalize
detailed_placement
check_placement -verbose
check_port_buffers $port_buffer_distance
optimize_mirroring
estimate_parasitics -placement
report_stage 4_place

# worst paths at the slow corner
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary > $out_dir/4_place.paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} >> $out_dir/4_place.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/4_place.electrical

write_db $out_dir/4_place.odb
