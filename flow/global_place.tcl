# Global placement and scan stitching
source flow/open.tcl
source flow/report.tcl
set out_dir $::env(OUT)

read_db $out_dir/3_scan.odb
set ::brp_scan_en_free 1
read_sdc flow/constraints/brp_func.sdc
source flow/rc.tcl
set_dont_use $dont_use_cells

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage 4_1_global

# Stitch in a session of its own, then write: the resizer state kept from timing-driven
# placement does not follow netlist edits made through odb, and repair_design crashed on it.
source flow/scan_stitch.tcl
write_db $out_dir/4_1_global.odb
