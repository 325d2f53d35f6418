// Feedback report formatter
module brp_fb
  import brp_pkg::*;
#(
  parameter int NCH = NCH_BUILD
) (
  input  logic               clk,
  input  logic               reset_n_sync,
  input  config_t            core_config,
  input  logic               report_start,
  input  logic [1:0]         sweep_type,
  input  logic [6:0]         sweep_count,
  input  logic [5:0]         sweep_sls_base,
  input  logic [5:0]         sweep_rx_start,
  input  logic [5:0]         sweep_tx_start,
  input  logic [3:0]         valid_pairs,
  input  logic [7:0]         sequence_number,
  input  logic [5:0]         rx_centre,
  input  logic [5:0]         tx_centre,
  input  rank_entry_t        best [RANKS],
  output logic               store_read,
  output logic [7:0]         store_address,
  output logic               store_hold,
  input  logic [128*NCH-1:0] store_data,
  output logic               report_done,
  output logic [63:0]        fb_data,
  output logic               fb_valid,
  output logic               fb_last,
  input  logic               fb_ready
);

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_PAIR,
    PHASE_TAP
  } phase_e;

  typedef enum logic [1:0] {
    WORD_HEADER,
    WORD_PAIR,
    WORD_TAP,
    WORD_ZERO
  } word_kind_e;

  // Words in flight, without the tap store data
  typedef struct packed {
    logic       valid;
    word_kind_e kind;
    logic [2:0] rank;
    logic [1:0] chain;
    logic       half;
    logic       last;
  } tag_t;

  logic reset;

  always_ff @(posedge clk)
    reset <= ~reset_n_sync;

  // Registered ready from the skid buffer
  logic advance;
  logic advance_d;

  // Walk the report: header, pairs, then taps by rank, chain and word
  logic       walking;
  phase_e     phase;
  logic [2:0] rank;
  logic [1:0] chain;
  logic [2:0] tap_word;
  logic       walk_last;

  assign walk_last = (phase == PHASE_TAP) && (rank == 3'd7) && (chain == 2'(NCH - 1)) && (tap_word == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
    end else if (report_start) begin
      walking <= 1'b1;
      phase <= PHASE_HEADER;
      rank <= '0;
      chain <= '0;
      tap_word <= '0;
    end else if (walking && advance) begin
      case (phase)
        PHASE_HEADER: begin
          phase <= PHASE_PAIR;
        end
        PHASE_PAIR: begin
          rank <= rank + 3'd1;
          if (rank == 3'd7)
            phase <= PHASE_TAP;
        end
        default: begin
          tap_word <= tap_word + 3'd1;
          if (tap_word == 3'd7) begin
            if (chain == 2'(NCH - 1)) begin
              chain <= '0;
              rank <= rank + 3'd1;
            end else begin
              chain <= chain + 2'd1;
            end
          end
          if (walk_last)
            walking <= 1'b0;
        end
      endcase
    end
  end

  // Issue each word with its tap store read
  rank_entry_t walk_entry;

  assign walk_entry = best[rank];

  tag_t issue_tag;
  tag_t address_tag;
  tag_t input_tag;
  tag_t macro_tag;
  tag_t data_tag;

  always_comb begin
    issue_tag.valid = walking;
    issue_tag.rank = rank;
    issue_tag.chain = chain;
    issue_tag.half = tap_word[0];
    issue_tag.last = walk_last;
    if (phase == PHASE_HEADER)
      issue_tag.kind = WORD_HEADER;
    else if (phase == PHASE_PAIR)
      issue_tag.kind = WORD_PAIR;
    else if (walk_entry.valid)
      issue_tag.kind = WORD_TAP;
    else
      issue_tag.kind = WORD_ZERO;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_read <= 1'b0;
      address_tag.valid <= 1'b0;
    end else if (advance) begin
      store_read <= walking && (issue_tag.kind == WORD_TAP);
      address_tag <= issue_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      store_address <= {walk_entry.slot, tap_word[2:1]};
  end

  // Follow the words through the macro input and data registers.
  // The macro input registers hold with the issue stage, and the data
  // registers load one edge after each advance, where the word that left
  // the input registers is still on the macro outputs.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_tag.valid <= 1'b0;
      macro_tag.valid <= 1'b0;
      data_tag.valid <= 1'b0;
    end else begin
      if (advance) begin
        input_tag <= address_tag;
        macro_tag <= input_tag;
      end
      if (advance_d)
        data_tag <= macro_tag;
    end
  end

  // Form the word leaving the data stage
  logic [63:0] header_word;
  logic [63:0] pair_word;
  logic [63:0] incoming_word;
  logic        incoming;
  rank_entry_t entry;

  assign entry = best[data_tag.rank];

  always_comb begin
    header_word = '0;
    header_word[1:0] = sweep_type;
    header_word[14:8] = sweep_count;
    header_word[19:16] = valid_pairs;
    header_word[31:24] = sequence_number;
    header_word[37:32] = rx_centre;
    header_word[45:40] = tx_centre;
    header_word[53:48] = core_config.window_start;
    header_word[58:56] = core_config.shift;
    header_word[63:62] = 2'(NCH);
  end

  always_comb begin
    pair_word = '0;
    if (entry.valid) begin
      pair_word[23:0] = entry.metric;
      pair_word[27:24] = entry.peak;
      pair_word[37:32] = pair_rx_id(sweep_type, sweep_sls_base, sweep_rx_start, entry.slot);
      pair_word[45:40] = pair_tx_id(sweep_type, sweep_tx_start, entry.slot);
      pair_word[53:48] = entry.slot;
      pair_word[63] = 1'b1;
    end
  end

  always_comb begin
    case (data_tag.kind)
      WORD_HEADER: incoming_word = header_word;
      WORD_PAIR:   incoming_word = pair_word;
      WORD_TAP:    incoming_word = store_data[128*data_tag.chain + 64*data_tag.half +: 64];
      default:     incoming_word = '0;
    endcase
  end

  assign incoming = advance_d && data_tag.valid;

  // Skid buffer behind the output register.
  // Every arriving word is written at the write pointer, so fb_ready reaches
  // only the pointers and the output enables. A word that goes straight to
  // the output register leaves the write pointer where it was.
  logic [63:0] skid_data [2];
  logic        skid_last [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  skid_count;
  logic        skid_empty;
  logic        output_load;
  logic        taken;
  logic        pop;
  logic        push;

  assign skid_empty = skid_count == 2'd0;
  assign output_load = fb_ready || !fb_valid;
  assign taken = fb_valid && fb_ready;
  assign pop = output_load && !skid_empty;
  assign push = incoming && !(output_load && skid_empty);

  always_ff @(posedge clk) begin
    if (incoming) begin
      skid_data[write_pointer] <= incoming_word;
      skid_last[write_pointer] <= data_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      skid_count <= '0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      skid_count <= skid_count + 2'(push) - 2'(pop);
    end
  end

  // Load the output register on fb_ready directly
  always_ff @(posedge clk) begin
    if (reset) begin
      fb_valid <= 1'b0;
      fb_last <= 1'b0;
      fb_data <= '0;
    end else if (output_load) begin
      if (!skid_empty) begin
        fb_valid <= 1'b1;
        fb_last <= skid_last[read_pointer];
        fb_data <= skid_data[read_pointer];
      end else if (incoming) begin
        fb_valid <= 1'b1;
        fb_last <= data_tag.last;
        fb_data <= incoming_word;
      end else begin
        fb_valid <= 1'b0;
        fb_last <= 1'b0;
      end
    end
  end

  // Advance only while the output register and the skid buffer can take
  // every word already issued, two edges before it arrives
  logic [2:0] occupancy_next;

  assign occupancy_next = 3'(fb_valid) + 3'(skid_count) + 3'(incoming) - 3'(taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b1;
      advance_d <= 1'b1;
      store_hold <= 1'b0;
    end else begin
      advance <= (occupancy_next + 3'(advance)) <= 3'd2;
      advance_d <= advance;
      store_hold <= (occupancy_next + 3'(advance)) > 3'd2;
    end
  end

  // Finish when the last word is taken
  always_ff @(posedge clk) begin
    if (reset)
      report_done <= 1'b0;
    else
      report_done <= taken && fb_last;
  end

endmodule
