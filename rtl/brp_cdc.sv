// Core side of the clock crossings
module brp_cdc (
  input  logic                                  clk,
  input  logic                                  reset_n_sync,

  // from brp_regs
  input  logic                                  apb_reset,
  input  brp_pkg::config_t                      commit_buffer,
  input  logic                                  commit_request,
  input  logic                                  status_request,
  input  logic                                  result_ack,
  input  logic                                  table_read_request,
  input  logic [5:0]                            table_read_slot,

  // to brp_regs
  output logic                                  core_reset,
  output logic                                  commit_ack,
  output logic                                  status_ack,
  output logic [2:0]                            status_state,
  output logic                                  status_defaults,
  output logic [5:0]                            status_rx_centre,
  output logic [5:0]                            status_tx_centre,
  output logic [7:0]                            status_completed,
  output logic [7:0]                            status_discarded,
  output logic [7:0]                            status_rejected,
  output logic                                  result_request,
  output logic [7:0]                            result_sequence,
  output logic [1:0]                            result_type,
  output logic [6:0]                            result_count,
  output logic [3:0]                            result_valid_pairs,
  output logic [5:0]                            result_sls_base,
  output logic [5:0]                            result_rx_start,
  output logic [5:0]                            result_tx_start,
  output brp_pkg::rank_entry_t [brp_pkg::RANKS-1:0] result_best,
  output logic                                  table_read_ack,
  output logic [31:0]                           table_read_data,

  // configuration
  output brp_pkg::config_t                      core_config,
  output logic                                  config_applied,

  // sequencer
  input  logic                                  sweep_idle,
  input  logic [2:0]                            state,
  input  logic [5:0]                            rx_centre,
  input  logic [5:0]                            tx_centre,
  input  logic [7:0]                            count_completed,
  input  logic [7:0]                            count_discarded,
  input  logic [7:0]                            count_rejected,
  input  logic                                  report_start,
  input  logic [1:0]                            sweep_type,
  input  logic [6:0]                            sweep_count,
  input  logic [5:0]                            sweep_sls_base,
  input  logic [5:0]                            sweep_rx_start,
  input  logic [5:0]                            sweep_tx_start,
  input  logic [3:0]                            valid_pairs,
  input  logic [7:0]                            sequence_number,

  // ranking
  input  brp_pkg::rank_entry_t [brp_pkg::RANKS-1:0] best,
  output logic                                  table_request,
  output logic [5:0]                            table_slot,
  input  logic                                  table_ack,
  input  logic [31:0]                           table_entry
);

  import brp_pkg::*;

  // reset distribution
  logic reset;

  always_ff @(posedge clk)
    reset <= !reset_n_sync;

  assign core_reset = reset;

  // synchronizers from pclk
  logic apb_hold;
  logic commit_request_sync;
  logic status_request_sync;
  logic result_ack_sync;
  logic table_read_request_sync;

  // The APB side's own reset register is synchronized here, not the presetn pin.
  // The hold then starts one pclk period before the commit buffer and the request
  // toggle are reset, and ends only after they have been reset.
  brp_sync u_sync_apb_reset (
    .clk (clk),
    .d   (apb_reset),
    .q   (apb_hold)
  );

  brp_sync u_sync_commit_request (
    .clk (clk),
    .d   (commit_request),
    .q   (commit_request_sync)
  );

  brp_sync u_sync_status_request (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  brp_sync u_sync_result_ack (
    .clk (clk),
    .d   (result_ack),
    .q   (result_ack_sync)
  );

  brp_sync u_sync_table_read_request (
    .clk (clk),
    .d   (table_read_request),
    .q   (table_read_request_sync)
  );

  // commit
  logic core_defaults;
  logic commit_take;

  assign commit_take = !reset && !apb_hold && commit_request_sync != commit_ack && sweep_idle;

  always_ff @(posedge clk) begin
    config_applied <= 1'b0;
    if (reset) begin
      core_config <= CONFIG_DEFAULT;
      core_defaults <= 1'b1;
    end else if (commit_take) begin
      core_config <= commit_buffer;
      core_defaults <= 1'b0;
      config_applied <= 1'b1;
    end
  end

  // Hold the acknowledge at 0 while the APB side is in reset, so the reset request
  // toggle never reads as a new commit. Follow the request in core reset, so a
  // pending commit is discarded.
  always_ff @(posedge clk) begin
    if (apb_hold)
      commit_ack <= 1'b0;
    else if (reset || commit_take)
      commit_ack <= commit_request_sync;
  end

  // Take a snapshot whenever the request moves. The acknowledge needs no reset
  // because it only ever follows the synchronized request.
  always_ff @(posedge clk) begin
    status_ack <= status_request_sync;
    if (status_request_sync != status_ack) begin
      status_state <= state;
      status_defaults <= core_defaults;
      status_rx_centre <= rx_centre;
      status_tx_centre <= tx_centre;
      status_completed <= count_completed;
      status_discarded <= count_discarded;
      status_rejected <= count_rejected;
    end
  end

  // result capture
  logic result_busy;
  logic result_free;
  logic result_due;
  logic result_valid;
  logic result_send;
  logic result_load;

  // The hold registers may change only while no copy is in flight, or while the
  // APB side is in reset and copies nothing.
  assign result_busy = result_request != result_ack_sync;
  assign result_free = apb_hold || !result_busy;
  assign result_load = !reset && (report_start || result_due) && result_free;

  // Defer a capture that meets a copy in flight. The sweep signals and best hold
  // until the next message_start, which is far later than one round trip.
  always_ff @(posedge clk) begin
    if (reset)
      result_due <= 1'b0;
    else
      result_due <= (report_start || result_due) && !result_free;
  end

  // Clear the hold after a core reset, since the results read 0 until the next report.
  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else if (result_load)
      result_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_sequence <= sequence_number;
      result_type <= sweep_type;
      result_count <= sweep_count;
      result_valid_pairs <= valid_pairs;
      result_sls_base <= sweep_sls_base;
      result_rx_start <= sweep_rx_start;
      result_tx_start <= sweep_tx_start;
      result_best <= best;
    end else if (result_free && !result_valid) begin
      result_sequence <= '0;
      result_type <= '0;
      result_count <= '0;
      result_valid_pairs <= '0;
      result_sls_base <= '0;
      result_rx_start <= '0;
      result_tx_start <= '0;
      result_best <= '0;
    end
  end

  // Send the held result again once the APB side leaves reset, since its copies
  // were cleared.
  always_ff @(posedge clk) begin
    if (apb_hold) begin
      result_request <= 1'b0;
      result_send <= 1'b1;
    end else if (!result_busy && (result_send || result_load)) begin
      result_request <= !result_request;
      result_send <= 1'b0;
    end
  end

  // table reads
  logic table_waiting;

  always_ff @(posedge clk) begin
    table_request <= 1'b0;
    if (apb_hold) begin
      table_read_ack <= 1'b0;
      table_waiting <= 1'b0;
    end else if (reset) begin
      table_waiting <= 1'b0;
      if (table_read_request_sync != table_read_ack) begin
        table_read_data <= '0;
        table_read_ack <= table_read_request_sync;
      end
    end else if (table_waiting) begin
      if (table_ack) begin
        table_read_data <= table_entry;
        table_read_ack <= !table_read_ack;
        table_waiting <= 1'b0;
      end
    end else if (table_read_request_sync != table_read_ack) begin
      table_request <= 1'b1;
      table_slot <= table_read_slot;
      table_waiting <= 1'b1;
    end
  end

endmodule
