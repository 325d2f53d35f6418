# Shift-mode constraint check
source flow/open.tcl

proc say {message} {
  puts "check_shift: $message"
}

proc stop {message} {
  say "FAIL: $message"
  exit 1
}

# read the final netlist and the shift constraints
set out_dir $::env(OUT)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$out_dir/final.odb"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/brp_shift.sdc"}]
foreach file [list $db_file $sdc_file] {
  if {![file isfile $file]} {
    stop "no file at $file"
  }
}
read_db $db_file
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "read_sdc $sdc_file: $message"
}
say "$db_file with $sdc_file"

# list unclocked registers and unconstrained endpoints
# Every line that check_setup prints names a fault, so any output fails.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set findings [string trim [sta::redirect_string_end]]
set endpoints [sta::endpoint_count]
say "$endpoints timing endpoints"
if {$endpoints == 0} {
  stop "no timing endpoint"
}
if {$findings ne ""} {
  set lines [split $findings "\n"]
  foreach line [lrange $lines 0 19] {
    say "  $line"
  }
  if {[llength $lines] > 20} {
    say "  ... [expr {[llength $lines] - 20}] more lines"
  }
  stop "check_setup lists unclocked registers or unconstrained endpoints"
}

# count the scan flops whose SE the constraints hold at 1
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set held 0
foreach pin [get_pins -of_objects $scan_flops -filter "name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    incr held
  }
}
say "[llength $scan_flops] scan flops, $held with SE held at 1"
if {[llength $scan_flops] == 0 || $held != [llength $scan_flops]} {
  stop "not every scan flop shifts"
}
say "PASS: no unclocked register and no unconstrained endpoint"
