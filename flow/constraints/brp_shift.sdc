# Lambent-BRP scan shift mode

# clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# scan enable
# Hold SE of every scan flop at 1 for the whole shift, and leave scan_en itself free.
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so a case value on the port would leave every gated register unclocked.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops] > 0} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

source flow/constraints/brp_common.sdc

# core ports against the test clock
set core_inputs [get_ports {rx_* trn_* fb_ready}]
set core_outputs [get_ports {fb_data* fb_valid fb_last awv_idx* awv_valid}]
set_input_delay {*}$clk_arrival -max 4000 $core_inputs
set_input_delay {*}$clk_arrival -min 0 $core_inputs
set_output_delay {*}$clk_arrival -max 4000 $core_outputs
set_output_delay {*}$clk_arrival -min 0 $core_outputs

# scan enable into the clock gates of both clocks
set_input_delay {*}$clk_arrival 0 [get_ports scan_en]
# Bound scan_en to one core period from its pin into the clock gates of both clocks, as the resets.
# Name the gates' SE pins, since a bound from the pin alone also ends at the buffers ahead of the flops' SE pins,
# which are held, and times the whole scan enable tree (2.3 ns at SS) against it.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins -of_objects $clock_gates -filter "name == SE"]

# APB ports
set_input_delay {*}$pclk_arrival -max 4000 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$pclk_arrival -max 4000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {prdata* pready pslverr}]

# scan chains, 0 to 6 on clk and 7 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_arrival -max 4000 $clk_scan_in
set_input_delay {*}$clk_arrival -min 0 $clk_scan_in
set_output_delay {*}$clk_arrival -max 4000 $clk_scan_out
set_output_delay {*}$clk_arrival -min 0 $clk_scan_out
set_input_delay {*}$pclk_arrival -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_arrival -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {scan_out[7]}]
