// Sample and message ingest
module brp_ingest #(
  parameter int NCH = brp_pkg::NCH_BUILD
) (
  input  logic              clk,
  input  logic              reset_n_sync,
  input  logic [32*NCH-1:0] rx_data,
  input  logic              rx_valid,
  input  logic [15:0]       trn_data,
  input  logic              trn_valid,
  input  logic [5:0]        window_start,
  input  logic              report_busy,
  output logic [32*NCH-1:0] sample_data,
  output logic              sample_valid,
  output logic              window_mark,
  output logic              window_lane,
  output logic [5:0]        window_slot,
  output logic              message_start,
  output logic [1:0]        message_type,
  output logic [6:0]        message_count,
  output logic              message_abort,
  output logic              message_reject,
  output logic              message_retire,
  output logic              measuring,
  output logic              boundary,
  output logic [5:0]        boundary_slot,
  output logic              boundary_last
);

  import brp_pkg::*;

  logic reset;

  always_ff @(posedge clk)
    reset <= !reset_n_sync;

  // Pin registers
  logic [32*NCH-1:0] rx_data_pin;
  logic rx_valid_pin;
  logic [15:0] trn_data_pin;
  logic trn_valid_pin;

  always_ff @(posedge clk) begin
    rx_data_pin <= rx_data;
    rx_valid_pin <= rx_valid;
    trn_data_pin <= trn_data;
    trn_valid_pin <= trn_valid;
  end

  // Chain samples
  always_ff @(posedge clk) begin
    sample_data <= rx_data_pin;
    sample_valid <= rx_valid_pin && !reset;
  end

  // Decode the message
  logic [1:0] trn_type;
  logic [5:0] trn_count;
  logic [7:0] trn_offset;
  logic is_message;
  logic start_accepted;
  logic abort_received;

  assign trn_type = trn_data_pin[1:0];
  assign trn_count = trn_data_pin[7:2];
  assign trn_offset = trn_data_pin[15:8];
  assign is_message = trn_valid_pin && !reset;
  assign start_accepted = is_message && trn_type != SWEEP_ABORT && !report_busy;
  assign abort_received = is_message && trn_type == SWEEP_ABORT;

  always_ff @(posedge clk) begin
    if (reset) begin
      message_start <= 1'b0;
      message_abort <= 1'b0;
      message_reject <= 1'b0;
      message_type <= 2'd0;
      message_count <= 7'd0;
      message_retire <= 1'b0;
    end else begin
      message_start <= start_accepted;
      message_abort <= abort_received;
      message_reject <= is_message && trn_type != SWEEP_ABORT && report_busy;
      message_retire <= start_accepted || abort_received;
      if (start_accepted) begin
        message_type <= trn_type;
        message_count <= 7'(trn_count) + 7'd1;
      end
    end
  end

  // Field position
  // remaining counts valid cycles down to the one that holds the slot's last
  // sample. A subfield is 320 cycles, and the cycle that carries the first
  // sample of subfield 0 is at 319 for an even offset and 320 for an odd one.
  logic counting;
  logic odd_offset;
  logic [8:0] remaining;
  logic [8:0] first_remaining;
  logic [5:0] slot;
  logic [5:0] last_slot;
  logic [5:0] mark_remaining;
  logic field_cycle;
  logic at_boundary;
  logic at_first_sample;
  logic at_mark;

  assign first_remaining = 9'd319 + 9'((9'(trn_offset) + 9'd1) >> 1);
  assign field_cycle = counting && rx_valid_pin && !start_accepted && !abort_received;
  assign at_boundary = field_cycle && remaining == 9'd0;
  assign at_first_sample = field_cycle && remaining == (odd_offset ? 9'd320 : 9'd319);
  assign at_mark = field_cycle && remaining == 9'(mark_remaining);

  always_ff @(posedge clk) begin
    if (reset) begin
      counting <= 1'b0;
      measuring <= 1'b0;
    end else if (start_accepted) begin
      counting <= 1'b1;
      measuring <= rx_valid_pin && trn_offset[7:1] == 7'd0;
    end else if (abort_received) begin
      counting <= 1'b0;
      measuring <= 1'b0;
    end else if (at_boundary && slot == last_slot) begin
      counting <= 1'b0;
      measuring <= 1'b0;
    end else if (at_first_sample) begin
      measuring <= 1'b1;
    end
  end

  // Samples of the message cycle already belong to the new field
  always_ff @(posedge clk) begin
    if (reset) begin
      odd_offset <= 1'b0;
      last_slot <= 6'd0;
      slot <= 6'd0;
      remaining <= 9'd0;
    end else if (start_accepted) begin
      odd_offset <= trn_offset[0];
      last_slot <= trn_count;
      slot <= 6'd0;
      remaining <= first_remaining - 9'(rx_valid_pin);
    end else if (field_cycle) begin
      if (at_boundary) begin
        slot <= slot + 6'd1;
        remaining <= 9'd319;
      end else begin
        remaining <= remaining - 9'd1;
      end
    end
  end

  // Boundary strobe
  always_ff @(posedge clk) begin
    if (reset) begin
      boundary <= 1'b0;
      boundary_last <= 1'b0;
      boundary_slot <= 6'd0;
    end else begin
      boundary <= at_boundary;
      boundary_last <= at_boundary && slot == last_slot;
      if (at_boundary)
        boundary_slot <= slot;
    end
  end

  // Window mark
  // The mark is raised in the cycle that carries field sample p + 20, where p
  // is tap 0 of the slot. The pipeline to the tap writer is 10 valid cycles,
  // so the mark reaches the tap writer with tap 0. Tap 0 sits on lane 1 when
  // the window start and the offset have equal parity.
  always_ff @(posedge clk) begin
    if (reset)
      mark_remaining <= 6'd0;
    else
      mark_remaining <= 6'd54 - 6'((7'(window_start) + 7'(!odd_offset)) >> 1);
  end

  always_ff @(posedge clk) begin
    if (reset)
      window_mark <= 1'b0;
    else
      window_mark <= at_mark;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_lane <= 1'b0;
      window_slot <= 6'd0;
    end else if (at_mark) begin
      window_lane <= window_start[0] == odd_offset;
      window_slot <= slot;
    end
  end

endmodule
