# Lambent-BRP functional mode

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# scan enable
if {![info exists ::brp_scan_en_free]} {
  # Hold scan_en low as in use. The flow sets brp_scan_en_free to leave it switching, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

source flow/constraints/brp_common.sdc

# sample ingest and TRN timing
set_input_delay {*}$clk_arrival -max 400 [get_ports {rx_* trn_*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {rx_* trn_*}]

# MAC feedback
set_input_delay {*}$clk_arrival -max 500 [get_ports fb_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports fb_ready]
set_output_delay {*}$clk_arrival -max 500 [get_ports {fb_data* fb_valid fb_last}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {fb_data* fb_valid fb_last}]

# antenna controller
set_output_delay {*}$clk_arrival -max 550 [get_ports {awv_idx* awv_valid}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {awv_idx* awv_valid}]

# APB
set_input_delay {*}$pclk_arrival -max 4000 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$pclk_arrival -max 4000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {prdata* pready pslverr}]

# scan ports, chains 0 to 6 on clk and chain 7 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_arrival 0 $clk_scan_in
set_output_delay {*}$clk_arrival 0 $clk_scan_out
set_input_delay {*}$pclk_arrival 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_arrival 0 [get_ports {scan_out[7]}]
# Bound paths from the scan inputs to half a core period. SDFH times SI whatever scan_en holds, and the limits give these ports no budget in this mode.
set_max_delay 500 -from [get_ports {scan_in*}]
# Bound paths to the scan outputs the same way. Each scan port lies within 10 um of its end flop.
set_max_delay 500 -to [get_ports {scan_out*}]

# scan enable while the flow leaves it free
if {[info exists ::brp_scan_en_free]} {
  set_input_delay {*}$clk_arrival -max 500 [get_ports scan_en]
  set_input_delay {*}$clk_arrival -min 0 [get_ports scan_en]
  # Bound scan_en to one test period into both clocks, since it only switches while the tester runs them at 10 ns.
  set_max_delay 10000 -from [get_ports scan_en]
}
