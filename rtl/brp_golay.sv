// Golay correlator
module brp_golay (
  input  logic        clk,
  input  logic        reset_n_sync,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic [59:0] ga,
  output logic [59:0] gb
);

  // Arrays are indexed [component][lane], component 0 is I and 1 is Q.
  // Every delay line stores its value inverted at each step, because the flop
  // cell has only a QN output. A flop then drives the next one directly, with
  // no inverter between them, and the adders absorb the odd inversions.

  logic reset;
  logic advance;

  always_ff @(posedge clk)
    reset <= !reset_n_sync;

  // The correlator also advances in reset, so that the regfile pointer clears.
  assign advance = sample_valid || reset;

  // Clock gates, one per stage group
  logic front_clk;
  logic stage5_clk;
  logic stage6_clk;
  logic stage7_clk;

  brp_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  brp_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  brp_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  brp_clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  // Input samples
  logic signed [7:0] x [2][2];
  logic signed [7:0] x_previous [2];

  always_ff @(posedge front_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++)
        x[c][l] <= sample_data[16*l + 8*c +: 8];
      x_previous[c] <= ~x[c][1];
    end
  end

  // Stage 1, delay 1 across lanes, weight -1
  logic signed [8:0] a1 [2][2];
  logic signed [8:0] b1 [2][2];

  always_ff @(posedge front_clk) begin
    for (int c = 0; c < 2; c++) begin
      a1[c][0] <= 9'(x[c][0]) - 9'(~x_previous[c]);
      b1[c][0] <= 9'(x[c][0]) + 9'(~x_previous[c]);
      a1[c][1] <= 9'(x[c][1]) - 9'(x[c][0]);
      b1[c][1] <= 9'(x[c][1]) + 9'(x[c][0]);
    end
  end

  // Stage 2, delay 8, weight -1
  logic signed [8:0] b1_line [2][2][4];
  logic signed [9:0] a2 [2][2];
  logic signed [9:0] b2 [2][2];

  always_ff @(posedge front_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        b1_line[c][l][0] <= ~b1[c][l];
        for (int i = 1; i < 4; i++)
          b1_line[c][l][i] <= ~b1_line[c][l][i-1];
        a2[c][l] <= 10'(a1[c][l]) - 10'(b1_line[c][l][3]);
        b2[c][l] <= 10'(a1[c][l]) + 10'(b1_line[c][l][3]);
      end
    end
  end

  // Stage 3, delay 2, weight -1
  logic signed [9:0] b2_line [2][2];
  logic signed [10:0] a3 [2][2];
  logic signed [10:0] b3 [2][2];

  always_ff @(posedge front_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        b2_line[c][l] <= ~b2[c][l];
        a3[c][l] <= 11'(a2[c][l]) - 11'(~b2_line[c][l]);
        b3[c][l] <= 11'(a2[c][l]) + 11'(~b2_line[c][l]);
      end
    end
  end

  // Stage 4, delay 4, weight -1
  logic signed [10:0] b3_line [2][2][2];
  logic signed [11:0] a4 [2][2];
  logic signed [11:0] b4 [2][2];

  always_ff @(posedge front_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        b3_line[c][l][0] <= ~b3[c][l];
        b3_line[c][l][1] <= ~b3_line[c][l][0];
        a4[c][l] <= 12'(a3[c][l]) - 12'(b3_line[c][l][1]);
        b4[c][l] <= 12'(a3[c][l]) + 12'(b3_line[c][l][1]);
      end
    end
  end

  // Stage 5, delay 16, weight +1
  logic signed [11:0] b4_line [2][2][8];
  logic signed [12:0] a5 [2][2];
  logic signed [12:0] b5 [2][2];

  always_ff @(posedge stage5_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        b4_line[c][l][0] <= ~b4[c][l];
        for (int i = 1; i < 8; i++)
          b4_line[c][l][i] <= ~b4_line[c][l][i-1];
        a5[c][l] <= 13'(a4[c][l]) + 13'(b4_line[c][l][7]);
        b5[c][l] <= 13'(a4[c][l]) - 13'(b4_line[c][l][7]);
      end
    end
  end

  // Stage 6, delay 32, weight -1
  logic signed [12:0] b5_line [2][2][16];
  logic signed [13:0] a6 [2][2];
  logic signed [13:0] b6 [2][2];

  always_ff @(posedge stage6_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        b5_line[c][l][0] <= ~b5[c][l];
        for (int i = 1; i < 16; i++)
          b5_line[c][l][i] <= ~b5_line[c][l][i-1];
        a6[c][l] <= 14'(a5[c][l]) - 14'(b5_line[c][l][15]);
        b6[c][l] <= 14'(a5[c][l]) + 14'(b5_line[c][l][15]);
      end
    end
  end

  // Stage 7 line, bits [13:3] in the regfile and bits [2:0] in flops
  logic [4:0] read_address;
  logic [4:0] write_address;
  logic [45:0] line_write_data;
  logic [45:0] line_read_data;
  logic [2:0] b6_low_line [2][2][32];
  logic signed [13:0] b6_delayed [2][2];

  // Write two words behind the read, which matches the regfile and its pin
  // register to the 32-flop line in valid cycles.
  always_ff @(posedge stage7_clk) begin
    if (reset) begin
      read_address <= 5'd0;
      write_address <= 5'd30;
    end else begin
      read_address <= read_address + 5'd1;
      write_address <= write_address + 5'd1;
    end
  end

  always_ff @(posedge stage7_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        b6_low_line[c][l][0] <= ~b6[c][l][2:0];
        for (int i = 1; i < 32; i++)
          b6_low_line[c][l][i] <= ~b6_low_line[c][l][i-1];
      end
    end
  end

  always_comb begin
    line_write_data[45:44] = 2'b00;
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        line_write_data[11*(2*l + c) +: 11] = ~b6[c][l][13:3];
        b6_delayed[c][l] = {~line_read_data[11*(2*l + c) +: 11], b6_low_line[c][l][31]};
      end
    end
  end

  brp_ram_32x46 u_line (
    .clk           (stage7_clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (line_read_data),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (line_write_data)
  );

  // Stage 7, delay 64, weight -1
  logic signed [14:0] a7 [2][2];
  logic signed [14:0] b7 [2][2];

  always_ff @(posedge stage7_clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        a7[c][l] <= 15'(a6[c][l]) - 15'(b6_delayed[c][l]);
        b7[c][l] <= 15'(a6[c][l]) + 15'(b6_delayed[c][l]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        ga[30*l + 15*c +: 15] = a7[c][l];
        gb[30*l + 15*c +: 15] = b7[c][l];
      end
    end
  end

endmodule
