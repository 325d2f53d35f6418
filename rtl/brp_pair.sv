// Golay pair combiner
module brp_pair (
  input  logic        clk,
  input  logic        reset_n_sync,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [59:0] ga,
  input  logic [59:0] gb,
  output logic [63:0] taps
);

  logic reset;
  logic pair_clk;

  always_ff @(posedge clk)
    reset <= !reset_n_sync;

  // Advance in reset too, so that the regfile pointer clears
  brp_clock_gate u_gate (
    .clk       (clk),
    .enable    (sample_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  // Register both correlations at the regfile
  // Both are stored inverted, because the flop cell has only a QN output.
  // The regfile then loads true data straight from the flops.
  logic [59:0] ga_in_inverted;
  logic [59:0] gb_in_inverted;

  always_ff @(posedge pair_clk) begin
    ga_in_inverted <= ~ga;
    gb_in_inverted <= ~gb;
  end

  // Delay Ga by 64 valid cycles, written two words behind the read
  logic [5:0] read_address;
  logic [5:0] write_address;
  logic [63:0] line_read_data;

  always_ff @(posedge pair_clk) begin
    if (reset) begin
      read_address <= 6'd0;
      write_address <= 6'd62;
    end else begin
      read_address <= read_address + 6'd1;
      write_address <= write_address + 6'd1;
    end
  end

  brp_ram_64x64 u_line (
    .clk           (pair_clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (line_read_data),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    ({4'b0000, ~ga_in_inverted})
  );

  // Add Gb to the delayed Ga
  logic signed [14:0] ga_delayed [2][2];
  logic signed [14:0] gb_current [2][2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        ga_delayed[c][l] = line_read_data[30*l + 15*c +: 15];
        gb_current[c][l] = ~gb_in_inverted[30*l + 15*c +: 15];
      end
    end
  end

  always_ff @(posedge pair_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++)
        taps[32*l + 16*c +: 16] <= 16'(ga_delayed[c][l]) + 16'(gb_current[c][l]);
    end
  end

endmodule
