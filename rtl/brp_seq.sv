// Sweep sequencer and AWV schedule
module brp_seq
  import brp_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n_sync,
  input  config_t      core_config,
  input  logic         config_applied,
  input  logic         message_start,
  input  logic [1:0]   message_type,
  input  logic [6:0]   message_count,
  input  logic         message_abort,
  input  logic         message_reject,
  input  logic         measuring,
  input  logic         boundary,
  input  logic [5:0]   boundary_slot,
  input  logic         boundary_last,
  input  logic         rank_update,
  input  logic [5:0]   rank_slot,
  input  rank_entry_t  best [RANKS],
  input  logic         report_done,
  output sweep_state_e state,
  output logic         report_busy,
  output logic         sweep_idle,
  output logic         report_start,
  output logic [1:0]   sweep_type,
  output logic [6:0]   sweep_count,
  output logic [5:0]   sweep_sls_base,
  output logic [5:0]   sweep_rx_start,
  output logic [5:0]   sweep_tx_start,
  output logic [3:0]   valid_pairs,
  output logic [7:0]   sequence_number,
  output logic [5:0]   rx_centre,
  output logic [5:0]   tx_centre,
  output logic [7:0]   count_completed,
  output logic [7:0]   count_discarded,
  output logic [7:0]   count_rejected,
  output logic [5:0]   awv_idx,
  output logic         awv_valid
);

  // Edges from report_start to the header word at the feedback pins
  localparam int HEADER_DELAY = 6;

  logic reset;

  always_ff @(posedge clk)
    reset <= ~reset_n_sync;

  // Classify this cycle's messages
  logic running;
  logic discard;
  logic retire;
  logic last_ranked;
  logic report_begin;

  assign running = (state == STATE_WAIT) || (state == STATE_MEASURE) || (state == STATE_SETTLE);
  assign discard = (message_start || message_abort) && running;
  assign retire = message_start || message_abort;
  assign report_begin = (state == STATE_SETTLE) && report_busy && !retire;

  // Step the sweep state
  sweep_state_e state_next;

  always_comb begin
    state_next = state;
    if (message_start) begin
      state_next = STATE_WAIT;
    end else if (discard) begin
      state_next = STATE_IDLE;
    end else begin
      case (state)
        STATE_WAIT:
          if (measuring)
            state_next = STATE_MEASURE;
        STATE_MEASURE:
          if (boundary && boundary_last)
            state_next = STATE_SETTLE;
        STATE_SETTLE:
          if (report_busy)
            state_next = STATE_REPORT;
        STATE_REPORT:
          if (report_done)
            state_next = STATE_IDLE;
        default:
          state_next = state;
      endcase
    end
  end

  // Raise report_busy one cycle ahead of the report state.
  // A start that the ingest accepted in the last settle cycle then still
  // discards the sweep before any report word exists.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      sweep_idle <= 1'b1;
      report_busy <= 1'b0;
    end else begin
      state <= state_next;
      sweep_idle <= state_next == STATE_IDLE;
      if (message_start || (state_next == STATE_IDLE))
        report_busy <= 1'b0;
      else if ((state == STATE_SETTLE) && last_ranked)
        report_busy <= 1'b1;
    end
  end

  // Note the rank update of the last slot
  always_ff @(posedge clk) begin
    if (reset || message_start)
      last_ranked <= 1'b0;
    else if (rank_update && (rank_slot == 6'(sweep_count - 7'd1)))
      last_ranked <= 1'b1;
  end

  // Capture the sweep at its start
  logic capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_type <= '0;
      sweep_count <= '0;
      valid_pairs <= '0;
      capture <= 1'b0;
    end else begin
      capture <= message_start;
      if (message_start) begin
        sweep_type <= message_type;
        sweep_count <= message_count;
        valid_pairs <= (message_count > 7'd8) ? 4'd8 : message_count[3:0];
      end
    end
  end

  // Take the configuration one cycle later, after a commit in the start cycle
  // Such a commit loads the centres only at the end of the capture cycle, so
  // take them from the configuration then.
  logic       centres_loading;
  logic [5:0] start_rx_centre;
  logic [5:0] start_tx_centre;

  assign centres_loading = config_applied && core_config.load_centres;
  assign start_rx_centre = centres_loading ? core_config.rx_centre : rx_centre;
  assign start_tx_centre = centres_loading ? core_config.tx_centre : tx_centre;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_sls_base <= '0;
      sweep_rx_start <= '0;
      sweep_tx_start <= '0;
    end else if (capture) begin
      sweep_sls_base <= core_config.sls_base;
      sweep_rx_start <= start_rx_centre;
      sweep_tx_start <= start_tx_centre;
    end
  end

  // Move the centres
  rank_entry_t leader;
  logic [5:0]  best_rx;
  logic [5:0]  best_tx;

  assign leader = best[0];
  assign best_rx = pair_rx_id(sweep_type, sweep_sls_base, sweep_rx_start, leader.slot);
  assign best_tx = pair_tx_id(sweep_type, sweep_tx_start, leader.slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_centre <= '0;
      tx_centre <= '0;
    end else if (centres_loading) begin
      rx_centre <= core_config.rx_centre;
      tx_centre <= core_config.tx_centre;
    end else if (report_begin) begin
      if (sweep_type == SWEEP_TX)
        tx_centre <= best_tx;
      else
        rx_centre <= best_rx;
    end
  end

  // Count sweeps and messages
  always_ff @(posedge clk) begin
    if (reset) begin
      report_start <= 1'b0;
      count_completed <= '0;
      count_discarded <= '0;
      count_rejected <= '0;
    end else begin
      report_start <= report_begin;
      if (report_begin)
        count_completed <= count_completed + 8'd1;
      if (discard)
        count_discarded <= count_discarded + 8'd1;
      if (message_reject)
        count_rejected <= count_rejected + 8'd1;
    end
  end

  assign sequence_number = count_completed;

  // Carry events toward the north-edge AWV register
  logic             start_event;
  logic [1:0]       boundary_pipe;
  logic [5:0]       boundary_pipe_slot [2];
  logic [HEADER_DELAY-2:0] header_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_event <= 1'b0;
      boundary_pipe <= '0;
      header_pipe <= '0;
    end else begin
      start_event <= capture && !retire;
      boundary_pipe[0] <= boundary && !boundary_last && !retire;
      boundary_pipe[1] <= boundary_pipe[0] && !retire;
      header_pipe <= {header_pipe[HEADER_DELAY-3:0], report_start};
    end
  end

  always_ff @(posedge clk) begin
    boundary_pipe_slot[0] <= boundary_slot;
    boundary_pipe_slot[1] <= boundary_pipe_slot[0];
  end

  // Precompute the next AWV one subfield ahead
  logic [5:0] next_slot;
  logic [5:0] next_awv;
  logic       abort_load;
  logic       start_load;
  logic       boundary_load;
  logic       header_load;

  assign abort_load = message_abort && running;
  assign start_load = start_event && !retire;
  assign boundary_load = boundary_pipe[1] && !retire;
  assign header_load = header_pipe[HEADER_DELAY-2];

  always_ff @(posedge clk) begin
    if (reset)
      next_slot <= '0;
    else if (message_start)
      next_slot <= '0;
    else if (start_load)
      next_slot <= 6'd1;
    else if (boundary_load)
      next_slot <= boundary_pipe_slot[1] + 6'd2;
  end

  always_ff @(posedge clk) begin
    if (reset)
      next_awv <= '0;
    else if (capture)
      next_awv <= (sweep_type == SWEEP_SLS) ? core_config.sls_base : start_rx_centre;
    else
      next_awv <= pair_rx_id(sweep_type, sweep_sls_base, sweep_rx_start, next_slot);
  end

  // Drive the AWV port register
  always_ff @(posedge clk) begin
    if (reset) begin
      awv_idx <= '0;
      awv_valid <= 1'b0;
    end else begin
      awv_valid <= abort_load || start_load || boundary_load || header_load;
      if (abort_load || header_load)
        awv_idx <= rx_centre;
      else if (start_load || boundary_load)
        awv_idx <= next_awv;
    end
  end

endmodule
