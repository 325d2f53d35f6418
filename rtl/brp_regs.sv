// APB registers
module brp_regs #(
  parameter int NCH = brp_pkg::NCH_BUILD
) (
  input  logic                                  pclk,
  input  logic                                  preset_n_sync,

  // APB3 slave
  input  logic                                  psel,
  input  logic                                  penable,
  input  logic                                  pwrite,
  input  logic [11:0]                           paddr,
  input  logic [31:0]                           pwdata,
  output logic [31:0]                           prdata,
  output logic                                  pready,
  output logic                                  pslverr,

  // to brp_cdc
  output logic                                  apb_reset,
  output brp_pkg::config_t                      commit_buffer,
  output logic                                  commit_request,
  output logic                                  status_request,
  output logic                                  result_ack,
  output logic                                  table_read_request,
  output logic [5:0]                            table_read_slot,

  // from brp_cdc
  input  logic                                  core_reset,
  input  logic                                  commit_ack,
  input  logic                                  status_ack,
  input  logic [2:0]                            status_state,
  input  logic                                  status_defaults,
  input  logic [5:0]                            status_rx_centre,
  input  logic [5:0]                            status_tx_centre,
  input  logic [7:0]                            status_completed,
  input  logic [7:0]                            status_discarded,
  input  logic [7:0]                            status_rejected,
  input  logic                                  result_request,
  input  logic [7:0]                            result_sequence,
  input  logic [1:0]                            result_type,
  input  logic [6:0]                            result_count,
  input  logic [3:0]                            result_valid_pairs,
  input  logic [5:0]                            result_sls_base,
  input  logic [5:0]                            result_rx_start,
  input  logic [5:0]                            result_tx_start,
  input  brp_pkg::rank_entry_t [brp_pkg::RANKS-1:0] result_best,
  input  logic                                  table_read_ack,
  input  logic [31:0]                           table_read_data
);

  import brp_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4252_0100 | 32'(NCH);

  // reset distribution
  logic reset;

  always_ff @(posedge pclk)
    reset <= !preset_n_sync;

  assign apb_reset = reset;

  // synchronizers from clk
  logic core_reset_sync;
  logic commit_ack_sync;
  logic status_ack_sync;
  logic result_request_sync;
  logic table_read_ack_sync;

  brp_sync u_sync_core_reset (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  brp_sync u_sync_commit_ack (
    .clk (pclk),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  brp_sync u_sync_status_ack (
    .clk (pclk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  brp_sync u_sync_result_request (
    .clk (pclk),
    .d   (result_request),
    .q   (result_request_sync)
  );

  brp_sync u_sync_table_read_ack (
    .clk (pclk),
    .d   (table_read_ack),
    .q   (table_read_ack_sync)
  );

  // input registers
  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [9:0]  word_q;
  logic [31:0] wdata_q;

  always_ff @(posedge pclk) begin
    select_q <= psel;
    enable_q <= penable;
    write_q <= pwrite;
    word_q <= paddr[11:2];
    wdata_q <= pwdata;
  end

  // status copies
  logic [2:0] state_copy;
  logic       defaults_copy;
  logic [5:0] rx_centre_copy;
  logic [5:0] tx_centre_copy;
  logic [7:0] completed_copy;
  logic [7:0] discarded_copy;
  logic [7:0] rejected_copy;
  logic       status_arrived;

  assign status_arrived = status_ack_sync == status_request;

  // Copy the snapshot and ask for the next one at once, so the copies are a few cycles old.
  always_ff @(posedge pclk) begin
    if (reset) begin
      status_request <= 1'b0;
      state_copy <= '0;
      defaults_copy <= 1'b0;
      rx_centre_copy <= '0;
      tx_centre_copy <= '0;
      completed_copy <= '0;
      discarded_copy <= '0;
      rejected_copy <= '0;
    end else if (status_arrived) begin
      status_request <= !status_request;
      state_copy <= status_state;
      defaults_copy <= status_defaults;
      rx_centre_copy <= status_rx_centre;
      tx_centre_copy <= status_tx_centre;
      completed_copy <= status_completed;
      discarded_copy <= status_discarded;
      rejected_copy <= status_rejected;
    end
  end

  // result copies
  logic [7:0]                   sequence_copy;
  logic [1:0]                   type_copy;
  logic [6:0]                   count_copy;
  logic [3:0]                   valid_pairs_copy;
  logic [5:0]                   sls_base_copy;
  logic [5:0]                   rx_start_copy;
  logic [5:0]                   tx_start_copy;
  rank_entry_t [RANKS-1:0]      best_copy;
  logic                         result_arrived;
  logic                         result_seen;

  assign result_arrived = result_request_sync != result_ack;

  always_ff @(posedge pclk) begin
    if (reset) begin
      result_ack <= 1'b0;
      result_seen <= 1'b0;
    end else if (result_arrived) begin
      result_ack <= !result_ack;
      result_seen <= 1'b1;
    end
  end

  // Clear the results while the core is in reset, because a core reset discards them.
  always_ff @(posedge pclk) begin
    if (reset || core_reset_sync) begin
      sequence_copy <= '0;
      type_copy <= '0;
      count_copy <= '0;
      valid_pairs_copy <= '0;
      sls_base_copy <= '0;
      rx_start_copy <= '0;
      tx_start_copy <= '0;
      best_copy <= '0;
    end else if (result_arrived) begin
      sequence_copy <= result_sequence;
      type_copy <= result_type;
      count_copy <= result_count;
      valid_pairs_copy <= result_valid_pairs;
      sls_base_copy <= result_sls_base;
      rx_start_copy <= result_rx_start;
      tx_start_copy <= result_tx_start;
      best_copy <= result_best;
    end
  end

  // commit handshake
  logic [1:0] status_since_ack;
  logic       commit_pending;

  // Hold commit_pending until two status copies have arrived after the acknowledge.
  // The second one was requested after the commit was applied, so core_defaults
  // never reads stale once commit_pending has cleared.
  always_ff @(posedge pclk) begin
    if (reset || commit_request != commit_ack_sync)
      status_since_ack <= '0;
    else if (status_arrived && status_since_ack != 2'd2)
      status_since_ack <= status_since_ack + 2'd1;
  end

  assign commit_pending = commit_request != commit_ack_sync || status_since_ack != 2'd2;

  // Stall every transfer after presetn until the status and the last result are back.
  logic refreshed;

  always_ff @(posedge pclk) begin
    if (reset)
      refreshed <= 1'b0;
    else if (status_since_ack == 2'd2 && result_seen)
      refreshed <= 1'b1;
  end

  // address decode
  logic access;
  logic hit_window;
  logic hit_schedule;
  logic hit_commit;
  logic hit_table;
  logic hit_pair;

  assign access = select_q && enable_q;
  assign hit_window = word_q == 10'h001;
  assign hit_schedule = word_q == 10'h002;
  assign hit_commit = word_q == 10'h003;
  assign hit_table = word_q[9:6] == 4'b0100;
  assign hit_pair = word_q[9:4] == 6'b000001;

  // read multiplexer
  config_t     staging;
  rank_entry_t pair_entry;
  logic [5:0]  pair_rx;
  logic [5:0]  pair_tx;
  logic [31:0] read_data;
  logic        read_error;

  assign pair_entry = best_copy[word_q[3:1]];
  assign pair_rx = pair_rx_id(type_copy, sls_base_copy, rx_start_copy, pair_entry.slot);
  assign pair_tx = pair_tx_id(type_copy, tx_start_copy, pair_entry.slot);

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (hit_pair) begin
      if (pair_entry.valid && !word_q[0])
        read_data = {1'b1, 1'b0, pair_entry.slot, 2'b0, pair_tx, 2'b0, pair_rx, 4'b0, pair_entry.peak};
      else if (pair_entry.valid)
        read_data = {8'b0, pair_entry.metric};
    end else begin
      case (word_q)
        10'h000: read_data = ID_VALUE;
        10'h001: read_data = {21'b0, staging.shift, 2'b0, staging.window_start};
        10'h002: read_data = {7'b0, staging.load_centres, 2'b0, staging.tx_centre, 2'b0, staging.rx_centre, 2'b0, staging.sls_base};
        10'h003: read_data = '0;
        10'h004: read_data = {25'b0, state_copy, 1'b0, core_reset_sync, defaults_copy, commit_pending};
        10'h005: read_data = {8'b0, rejected_copy, discarded_copy, completed_copy};
        10'h006: read_data = {18'b0, tx_centre_copy, 2'b0, rx_centre_copy};
        10'h008: read_data = {4'b0, valid_pairs_copy, 1'b0, count_copy, 6'b0, type_copy, sequence_copy};
        default: read_error = 1'b1;
      endcase
    end
  end

  // write decode
  logic write_error;

  assign write_error = !(hit_window || hit_schedule || hit_commit) || (hit_commit && (commit_pending || core_reset_sync));

  // bus state
  typedef enum logic [1:0] {
    BUS_IDLE  = 2'd0,
    BUS_TABLE = 2'd1,
    BUS_DONE  = 2'd2
  } bus_state_e;

  bus_state_e bus_state;
  logic       start;
  logic       table_start;
  logic       table_done;
  logic       write_strobe;

  assign start = !reset && bus_state == BUS_IDLE && access && refreshed;
  assign table_start = start && !write_q && hit_table && !core_reset_sync;
  assign table_done = !reset && bus_state == BUS_TABLE && table_read_ack_sync == table_read_request;
  assign write_strobe = start && write_q && !write_error;

  // A transfer is answered once its access phase is seen. The last two samples of
  // that access phase are still in the input registers when pready has been sent,
  // so BUS_DONE waits for a sample without penable before the next transfer.
  always_ff @(posedge pclk) begin
    if (reset)
      bus_state <= BUS_IDLE;
    else if (table_start)
      bus_state <= BUS_TABLE;
    else if (start || table_done)
      bus_state <= BUS_DONE;
    else if (bus_state == BUS_DONE && !access)
      bus_state <= BUS_IDLE;
  end

  // Drive the response registers.
  always_ff @(posedge pclk) begin
    pready <= 1'b0;
    pslverr <= 1'b0;
    prdata <= '0;
    if (table_done) begin
      pready <= 1'b1;
      pslverr <= core_reset_sync;
      prdata <= core_reset_sync ? '0 : table_read_data;
    end else if (start && !table_start) begin
      pready <= 1'b1;
      if (write_q) begin
        pslverr <= write_error;
      end else if (hit_table || read_error) begin
        pslverr <= 1'b1;
      end else begin
        prdata <= read_data;
      end
    end
  end

  // Pass the slot and flip the request in the same edge.
  always_ff @(posedge pclk) begin
    if (reset)
      table_read_request <= 1'b0;
    else if (table_start)
      table_read_request <= !table_read_request;
  end

  always_ff @(posedge pclk) begin
    if (table_start)
      table_read_slot <= word_q[5:0];
  end

  // staging registers and commit buffer
  always_ff @(posedge pclk) begin
    if (reset) begin
      staging <= CONFIG_DEFAULT;
      commit_buffer <= CONFIG_DEFAULT;
      commit_request <= 1'b0;
    end else if (write_strobe) begin
      if (hit_window) begin
        staging.window_start <= wdata_q[5:0];
        staging.shift <= wdata_q[10:8] > 3'd6 ? 3'd6 : wdata_q[10:8];
      end
      if (hit_schedule) begin
        staging.sls_base <= wdata_q[5:0];
        staging.rx_centre <= wdata_q[13:8];
        staging.tx_centre <= wdata_q[21:16];
        staging.load_centres <= wdata_q[24];
      end
      if (hit_commit) begin
        commit_buffer <= staging;
        commit_request <= !commit_request;
      end
    end
  end

endmodule
