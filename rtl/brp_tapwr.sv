// Tap writer
module brp_tapwr (
  input  logic         clk,
  input  logic         reset_n_sync,
  input  logic         scan_en,
  input  logic         sample_valid,
  input  logic         window_mark,
  input  logic         window_lane,
  input  logic [5:0]   window_slot,
  input  logic         message_retire,
  input  logic [63:0]  taps,
  output logic         tap_write,
  output logic [7:0]   tap_address,
  output logic [127:0] tap_data
);

  logic reset;
  logic active;
  logic [2:0] phase;
  logic control_clk;
  logic data_clk;

  always_ff @(posedge clk)
    reset <= !reset_n_sync;

  // Run the control clock in reset and on a retiring message as well, so that
  // a window that a valid gap holds open still closes.
  brp_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (sample_valid || reset || message_retire),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  brp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (sample_valid && (window_mark || active)),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // Count valid cycles through the window
  // The mark arrives with tap 0 at the pair output. Phase starts one back on
  // lane 1, so that a word completes on every odd phase and phase[2:1] is its
  // index for the cycle after.
  always_ff @(posedge control_clk) begin
    if (reset || message_retire)
      active <= 1'b0;
    else if (window_mark)
      active <= 1'b1;
    else if (phase == 3'd6)
      active <= 1'b0;
  end

  always_ff @(posedge control_clk) begin
    if (reset)
      phase <= 3'd0;
    else if (window_mark)
      phase <= window_lane ? 3'd7 : 3'd0;
    else
      phase <= phase + 3'd1;
  end

  // Pulse once per completed word
  always_ff @(posedge clk) begin
    if (reset)
      tap_write <= 1'b0;
    else
      tap_write <= sample_valid && active && !phase[0] && !message_retire;
  end

  // Shift two taps a valid cycle into the word
  // The upper half and the lane 1 tap are stored inverted, because the flop
  // cell has only a QN output. Each flop then loads from the one before it
  // without an inverter.
  logic [31:0] lane1_previous_inverted;
  logic [63:0] upper_inverted;
  logic [63:0] lower;

  always_ff @(posedge data_clk) begin
    lane1_previous_inverted <= ~taps[63:32];
    lower <= ~upper_inverted;
    if (window_lane)
      upper_inverted <= ~{taps[31:0], ~lane1_previous_inverted};
    else
      upper_inverted <= ~taps;
  end

  assign tap_data = {~upper_inverted, lower};

  // Slot holds in the ingest from one mark to the next
  assign tap_address = {window_slot, phase[2:1]};

endmodule
