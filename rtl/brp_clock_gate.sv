// Clock gate
module brp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latched;

  // Latch the enable while the clock is low, as the ICG cell does.
  always_latch begin
    if (!clk)
      enable_latched = enable | scan_en;
  end

  assign gated_clk = clk & enable_latched;

endmodule
