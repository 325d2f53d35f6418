// Lambent-BRP engine
module brp #(
  parameter int NCH = brp_pkg::NCH_BUILD
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [32*NCH-1:0] rx_data,
  input  logic              rx_valid,
  input  logic [15:0]       trn_data,
  input  logic              trn_valid,
  output logic [5:0]        awv_idx,
  output logic              awv_valid,
  output logic [63:0]       fb_data,
  output logic              fb_valid,
  output logic              fb_last,
  input  logic              fb_ready,
  input  logic              pclk,
  input  logic              presetn,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  import brp_pkg::*;

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // Reset synchronizers
  logic reset_n_sync;
  logic preset_n_sync;

  brp_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n_sync)
  );

  brp_sync u_preset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (preset_n_sync)
  );

  // Core configuration
  config_t core_config;
  logic config_applied;

  // Ingest
  logic [32*NCH-1:0] sample_data;
  logic sample_valid;
  logic window_mark;
  logic window_lane;
  logic [5:0] window_slot;
  logic message_start;
  logic [1:0] message_type;
  logic [6:0] message_count;
  logic message_abort;
  logic message_reject;
  logic message_retire;
  logic measuring;
  logic boundary;
  logic [5:0] boundary_slot;
  logic boundary_last;
  logic report_busy;

  brp_ingest #(
    .NCH (NCH)
  ) u_ingest (
    .clk            (clk),
    .reset_n_sync   (reset_n_sync),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .trn_data       (trn_data),
    .trn_valid      (trn_valid),
    .window_start   (core_config.window_start),
    .report_busy    (report_busy),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .window_mark    (window_mark),
    .window_lane    (window_lane),
    .window_slot    (window_slot),
    .message_start  (message_start),
    .message_type   (message_type),
    .message_count  (message_count),
    .message_abort  (message_abort),
    .message_reject (message_reject),
    .message_retire (message_retire),
    .measuring      (measuring),
    .boundary       (boundary),
    .boundary_slot  (boundary_slot),
    .boundary_last  (boundary_last)
  );

  // Chain slices and tap stores
  logic [NCH-1:0] chain_tap_write;
  logic [7:0] chain_tap_address [NCH];
  logic tap_write;
  logic [7:0] tap_address;
  logic [128*NCH-1:0] tap_data;
  logic store_read;
  logic store_hold;
  logic [7:0] store_address;
  logic [128*NCH-1:0] store_data;
  logic store_enable;
  logic store_port_hold;
  logic [7:0] store_port_address;

  // Give the shared tap store port to tap_write when both ask
  assign store_enable = tap_write || store_read;
  assign store_port_hold = store_hold && !tap_write;
  assign store_port_address = tap_write ? tap_address : store_address;

  for (genvar c = 0; c < NCH; c++) begin : chain
    logic [59:0] ga;
    logic [59:0] gb;
    logic [63:0] taps;

    brp_golay u_golay (
      .clk          (clk),
      .reset_n_sync (reset_n_sync),
      .scan_en      (scan_en),
      .sample_valid (sample_valid),
      .sample_data  (sample_data[32*c +: 32]),
      .ga           (ga),
      .gb           (gb)
    );

    brp_pair u_pair (
      .clk          (clk),
      .reset_n_sync (reset_n_sync),
      .scan_en      (scan_en),
      .sample_valid (sample_valid),
      .ga           (ga),
      .gb           (gb),
      .taps         (taps)
    );

    brp_tapwr u_tapwr (
      .clk            (clk),
      .reset_n_sync   (reset_n_sync),
      .scan_en        (scan_en),
      .sample_valid   (sample_valid),
      .window_mark    (window_mark),
      .window_lane    (window_lane),
      .window_slot    (window_slot),
      .message_retire (message_retire),
      .taps           (taps),
      .tap_write      (chain_tap_write[c]),
      .tap_address    (chain_tap_address[c]),
      .tap_data       (tap_data[128*c +: 128])
    );

    brp_ram_256x128 u_tap_store (
      .clk        (clk),
      .enable     (store_enable),
      .write      (tap_write),
      .address    (store_port_address),
      .write_data (tap_data[128*c +: 128]),
      .hold       (store_port_hold),
      .read_data  (store_data[128*c +: 128])
    );
  end

  // The tap writers run in step, so chain 0 drives the shared part of the bus.
  assign tap_write = chain_tap_write[0];
  assign tap_address = chain_tap_address[0];

  // Metric
  logic metric_valid;
  logic [23:0] metric_value;
  logic [3:0] metric_peak;
  logic [5:0] metric_slot;

  brp_metric #(
    .NCH (NCH)
  ) u_metric (
    .clk            (clk),
    .reset_n_sync   (reset_n_sync),
    .core_config    (core_config),
    .message_retire (message_retire),
    .tap_write      (tap_write),
    .tap_address    (tap_address),
    .tap_data       (tap_data),
    .metric_valid   (metric_valid),
    .metric_value   (metric_value),
    .metric_peak    (metric_peak),
    .metric_slot    (metric_slot)
  );

  // Ranking
  rank_entry_t best [RANKS];
  rank_entry_t [RANKS-1:0] best_packed;
  logic rank_update;
  logic [5:0] rank_slot;
  logic table_request;
  logic [5:0] table_slot;
  logic table_ack;
  logic [31:0] table_entry;

  brp_rank u_rank (
    .clk            (clk),
    .reset_n_sync   (reset_n_sync),
    .message_start  (message_start),
    .message_retire (message_retire),
    .metric_valid   (metric_valid),
    .metric_value   (metric_value),
    .metric_peak    (metric_peak),
    .metric_slot    (metric_slot),
    .table_request  (table_request),
    .table_slot     (table_slot),
    .best           (best),
    .rank_update    (rank_update),
    .rank_slot      (rank_slot),
    .table_ack      (table_ack),
    .table_entry    (table_entry)
  );

  always_comb begin
    for (int r = 0; r < RANKS; r++)
      best_packed[r] = best[r];
  end

  // Sequencer
  sweep_state_e state;
  logic sweep_idle;
  logic report_start;
  logic report_done;
  logic [1:0] sweep_type;
  logic [6:0] sweep_count;
  logic [5:0] sweep_sls_base;
  logic [5:0] sweep_rx_start;
  logic [5:0] sweep_tx_start;
  logic [3:0] valid_pairs;
  logic [7:0] sequence_number;
  logic [5:0] rx_centre;
  logic [5:0] tx_centre;
  logic [7:0] count_completed;
  logic [7:0] count_discarded;
  logic [7:0] count_rejected;

  brp_seq u_seq (
    .clk             (clk),
    .reset_n_sync    (reset_n_sync),
    .core_config     (core_config),
    .config_applied  (config_applied),
    .message_start   (message_start),
    .message_type    (message_type),
    .message_count   (message_count),
    .message_abort   (message_abort),
    .message_reject  (message_reject),
    .measuring       (measuring),
    .boundary        (boundary),
    .boundary_slot   (boundary_slot),
    .boundary_last   (boundary_last),
    .rank_update     (rank_update),
    .rank_slot       (rank_slot),
    .best            (best),
    .report_done     (report_done),
    .state           (state),
    .report_busy     (report_busy),
    .sweep_idle      (sweep_idle),
    .report_start    (report_start),
    .sweep_type      (sweep_type),
    .sweep_count     (sweep_count),
    .sweep_sls_base  (sweep_sls_base),
    .sweep_rx_start  (sweep_rx_start),
    .sweep_tx_start  (sweep_tx_start),
    .valid_pairs     (valid_pairs),
    .sequence_number (sequence_number),
    .rx_centre       (rx_centre),
    .tx_centre       (tx_centre),
    .count_completed (count_completed),
    .count_discarded (count_discarded),
    .count_rejected  (count_rejected),
    .awv_idx         (awv_idx),
    .awv_valid       (awv_valid)
  );

  // Feedback
  brp_fb #(
    .NCH (NCH)
  ) u_fb (
    .clk             (clk),
    .reset_n_sync    (reset_n_sync),
    .core_config     (core_config),
    .report_start    (report_start),
    .sweep_type      (sweep_type),
    .sweep_count     (sweep_count),
    .sweep_sls_base  (sweep_sls_base),
    .sweep_rx_start  (sweep_rx_start),
    .sweep_tx_start  (sweep_tx_start),
    .valid_pairs     (valid_pairs),
    .sequence_number (sequence_number),
    .rx_centre       (rx_centre),
    .tx_centre       (tx_centre),
    .best            (best),
    .store_read      (store_read),
    .store_address   (store_address),
    .store_hold      (store_hold),
    .store_data      (store_data),
    .report_done     (report_done),
    .fb_data         (fb_data),
    .fb_valid        (fb_valid),
    .fb_last         (fb_last),
    .fb_ready        (fb_ready)
  );

  // Crossings
  logic apb_reset;
  config_t commit_buffer;
  logic commit_request;
  logic status_request;
  logic result_ack;
  logic table_read_request;
  logic [5:0] table_read_slot;
  logic core_reset;
  logic commit_ack;
  logic status_ack;
  logic [2:0] status_state;
  logic status_defaults;
  logic [5:0] status_rx_centre;
  logic [5:0] status_tx_centre;
  logic [7:0] status_completed;
  logic [7:0] status_discarded;
  logic [7:0] status_rejected;
  logic result_request;
  logic [7:0] result_sequence;
  logic [1:0] result_type;
  logic [6:0] result_count;
  logic [3:0] result_valid_pairs;
  logic [5:0] result_sls_base;
  logic [5:0] result_rx_start;
  logic [5:0] result_tx_start;
  rank_entry_t [RANKS-1:0] result_best;
  logic table_read_ack;
  logic [31:0] table_read_data;

  brp_cdc u_cdc (
    .clk                (clk),
    .reset_n_sync       (reset_n_sync),
    .apb_reset          (apb_reset),
    .commit_buffer      (commit_buffer),
    .commit_request     (commit_request),
    .status_request     (status_request),
    .result_ack         (result_ack),
    .table_read_request (table_read_request),
    .table_read_slot    (table_read_slot),
    .core_reset         (core_reset),
    .commit_ack         (commit_ack),
    .status_ack         (status_ack),
    .status_state       (status_state),
    .status_defaults    (status_defaults),
    .status_rx_centre   (status_rx_centre),
    .status_tx_centre   (status_tx_centre),
    .status_completed   (status_completed),
    .status_discarded   (status_discarded),
    .status_rejected    (status_rejected),
    .result_request     (result_request),
    .result_sequence    (result_sequence),
    .result_type        (result_type),
    .result_count       (result_count),
    .result_valid_pairs (result_valid_pairs),
    .result_sls_base    (result_sls_base),
    .result_rx_start    (result_rx_start),
    .result_tx_start    (result_tx_start),
    .result_best        (result_best),
    .table_read_ack     (table_read_ack),
    .table_read_data    (table_read_data),
    .core_config        (core_config),
    .config_applied     (config_applied),
    .sweep_idle         (sweep_idle),
    .state              (state),
    .rx_centre          (rx_centre),
    .tx_centre          (tx_centre),
    .count_completed    (count_completed),
    .count_discarded    (count_discarded),
    .count_rejected     (count_rejected),
    .report_start       (report_start),
    .sweep_type         (sweep_type),
    .sweep_count        (sweep_count),
    .sweep_sls_base     (sweep_sls_base),
    .sweep_rx_start     (sweep_rx_start),
    .sweep_tx_start     (sweep_tx_start),
    .valid_pairs        (valid_pairs),
    .sequence_number    (sequence_number),
    .best               (best_packed),
    .table_request      (table_request),
    .table_slot         (table_slot),
    .table_ack          (table_ack),
    .table_entry        (table_entry)
  );

  // APB registers
  brp_regs #(
    .NCH (NCH)
  ) u_regs (
    .pclk               (pclk),
    .preset_n_sync      (preset_n_sync),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .apb_reset          (apb_reset),
    .commit_buffer      (commit_buffer),
    .commit_request     (commit_request),
    .status_request     (status_request),
    .result_ack         (result_ack),
    .table_read_request (table_read_request),
    .table_read_slot    (table_read_slot),
    .core_reset         (core_reset),
    .commit_ack         (commit_ack),
    .status_ack         (status_ack),
    .status_state       (status_state),
    .status_defaults    (status_defaults),
    .status_rx_centre   (status_rx_centre),
    .status_tx_centre   (status_tx_centre),
    .status_completed   (status_completed),
    .status_discarded   (status_discarded),
    .status_rejected    (status_rejected),
    .result_request     (result_request),
    .result_sequence    (result_sequence),
    .result_type        (result_type),
    .result_count       (result_count),
    .result_valid_pairs (result_valid_pairs),
    .result_sls_base    (result_sls_base),
    .result_rx_start    (result_rx_start),
    .result_tx_start    (result_tx_start),
    .result_best        (result_best),
    .table_read_ack     (table_read_ack),
    .table_read_data    (table_read_data)
  );

endmodule
