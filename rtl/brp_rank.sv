// Best-pair ranking and metric table
module brp_rank
  import brp_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n_sync,
  input  logic        message_start,
  input  logic        message_retire,
  input  logic        metric_valid,
  input  logic [23:0] metric_value,
  input  logic [3:0]  metric_peak,
  input  logic [5:0]  metric_slot,
  input  logic        table_request,
  input  logic [5:0]  table_slot,
  output rank_entry_t best [RANKS],
  output logic        rank_update,
  output logic [5:0]  rank_slot,
  output logic        table_ack,
  output logic [31:0] table_entry
);

  logic reset;

  always_ff @(posedge clk)
    reset <= ~reset_n_sync;

  // Capture metrics of the current sweep
  // A retiring message drops the metric on its way in and the two stages here.
  logic        candidate_valid;
  logic [23:0] candidate_metric;
  logic [3:0]  candidate_peak;
  logic [5:0]  candidate_slot;

  always_ff @(posedge clk) begin
    if (reset || message_retire)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= metric_valid;
  end

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      candidate_metric <= metric_value;
      candidate_peak <= metric_peak;
      candidate_slot <= metric_slot;
    end
  end

  // Keep the list in a packed array and show it on the port
  rank_entry_t [RANKS-1:0] list;

  always_comb begin
    for (int k = 0; k < RANKS; k++)
      best[k] = list[k];
  end

  // Compare the candidate with every rank
  logic             compared_valid;
  logic [RANKS-1:0] stays_ahead;
  rank_entry_t      compared;

  always_ff @(posedge clk) begin
    if (reset || message_retire)
      compared_valid <= 1'b0;
    else
      compared_valid <= candidate_valid;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RANKS; k++) begin
      stays_ahead[k] <= list[k].valid
                     && ((list[k].metric > candidate_metric)
                     || ((list[k].metric == candidate_metric) && (list[k].slot < candidate_slot)));
    end
    compared.valid <= 1'b1;
    compared.slot <= candidate_slot;
    compared.peak <= candidate_peak;
    compared.metric <= candidate_metric;
  end

  // Insert unless a message retires the sweep in this cycle
  logic insert;

  assign insert = compared_valid && !message_retire;

  always_ff @(posedge clk) begin
    if (reset || message_start) begin
      list <= '0;
    end else if (insert) begin
      for (int k = 1; k < RANKS; k++) begin
        if (!stays_ahead[k])
          list[k] <= stays_ahead[k-1] ? compared : list[k-1];
      end
      if (!stays_ahead[0])
        list[0] <= compared;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rank_update <= 1'b0;
      rank_slot <= '0;
    end else begin
      rank_update <= insert;
      if (insert)
        rank_slot <= compared.slot;
    end
  end

  // Mark ranked slots
  logic [SLOTS-1:0] written;

  always_ff @(posedge clk) begin
    if (reset || message_start)
      written <= '0;
    else if (insert)
      written[compared.slot] <= 1'b1;
  end

  // Hold a table request that meets a write
  logic       request_pending;
  logic [5:0] pending_slot;
  logic       read_issue;
  logic [5:0] read_slot;

  assign read_issue = (table_request || request_pending) && !insert;
  assign read_slot = request_pending ? pending_slot : table_slot;

  always_ff @(posedge clk) begin
    if (reset)
      request_pending <= 1'b0;
    else
      request_pending <= (table_request || request_pending) && insert;
  end

  always_ff @(posedge clk) begin
    if (table_request)
      pending_slot <= table_slot;
  end

  // Access the metric table
  logic [27:0] table_data;

  brp_ram_64x28 u_table (
    .clk        (clk),
    .enable     (insert || read_issue),
    .write      (insert),
    .address    (insert ? compared.slot : read_slot),
    .write_data ({compared.metric, compared.peak}),
    .read_data  (table_data)
  );

  // Follow the read through the macro
  logic [2:0] read_stage;
  logic [2:0] read_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage <= '0;
      read_written <= '0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
      read_written <= {read_written[1:0], read_issue && written[read_slot]};
    end
  end

  // Return zero for a slot that was never ranked
  always_ff @(posedge clk) begin
    if (reset) begin
      table_ack <= 1'b0;
      table_entry <= '0;
    end else begin
      table_ack <= read_stage[2];
      if (read_stage[2])
        table_entry <= read_written[2] ? {1'b1, 3'b000, table_data[3:0], table_data[27:4]} : 32'd0;
    end
  end

endmodule
