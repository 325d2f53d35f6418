# Detailed routing
source flow/open.tcl
source flow/report.tcl
set out_dir $::env(OUT)

read_db $out_dir/5_1_grt.odb
set ::brp_scan_en_free 1
set ::clock_tree_built 1
read_sdc flow/constraints/brp_func.sdc
source flow/rc.tcl
set_dont_use $dont_use_cells

# detailed route
set drc_report $out_dir/5_route.drc
file delete -force $drc_report
# DROUTE_SEED, when set, reorders the router's work from that seed, so that the same netlist and
# constraints can be routed a second time and the views of both compared (doc/spec.rst, Port paths).
# The seed alone left every wire where it was; with -or_k 1 the routing differs.
set seed_args {}
if {[info exists ::env(DROUTE_SEED)] && $::env(DROUTE_SEED) ne ""} {
  set seed_args [list -or_seed $::env(DROUTE_SEED) -or_k 1]
  puts "route: router seed $::env(DROUTE_SEED)"
}
detailed_route -output_drc $drc_report -verbose 1 {*}$seed_args

# Read the violations left after the last iteration, from the router and from its report.
set violations [drt::detailed_route_num_drvs]
set markers 0
if {[file exists $drc_report]} {
  set text [read [open $drc_report]]
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "route: no violation found in the lines of $drc_report"
  }
}
puts "route: $violations violations left by the router, $markers markers in $drc_report"
if {$violations != 0 || $markers != 0} {
  puts "route: WARNING detailed route left violations, see $drc_report"
}
report_stage 5_route
write_db $out_dir/5_2_droute.odb

# Fill every gap in the rows with fillers of every flavour, since a gap takes the implant of its neighbours.
foreach flavour {SL R} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Go on with any violations left, since sign-off's routing check judges the final layout.
write_db $out_dir/5_route.odb
