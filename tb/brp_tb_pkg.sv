// Testbench drivers and checks
`timescale 1ns/1ps

`define CHECK(condition, message) \
  begin \
    checks++; \
    if (!(condition)) \
      fail($sformatf message); \
  end

package brp_tb_pkg;

  import brp_pkg::*;

  localparam int NCH = NCH_BUILD;
  localparam int SAMPLE_BITS = 32 * NCH;
  localparam int REPORT_WORDS = 9 + 64 * NCH;
  localparam int RESULT_WORDS = 18;
  localparam int CASE_DEPTH = 1 << 16;
  localparam int SAMPLE_DEPTH = 1 << 17;
  localparam int MAX_RECORDS = 1024;
  localparam logic [63:0] CASE_SENTINEL = 64'hBAD0_CA5E_F11E_0000;

  // limits from the specification
  localparam longint AWV_START_LIMIT = 5;
  localparam longint AWV_BOUNDARY_LATENCY = 4;
  localparam longint FEEDBACK_LIMIT = 400;
  localparam longint FB_CUTOFF_LIMIT = 4;
  localparam longint APB_TRANSFER_LIMIT = 40;
  localparam int     COPY_AGE_LIMIT = 20;
  localparam real    RESET_MIN_NS = 50.0;

  // bench margins
  localparam int     IDLE_MARGIN = 16;
  localparam longint PROGRESS_LIMIT = 20000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // register map
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_WINDOW   = 12'h004;
  localparam logic [11:0] ADDR_SCHEDULE = 12'h008;
  localparam logic [11:0] ADDR_COMMIT   = 12'h00C;
  localparam logic [11:0] ADDR_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_COUNTS   = 12'h014;
  localparam logic [11:0] ADDR_CENTRES  = 12'h018;
  localparam logic [11:0] ADDR_RESULT   = 12'h020;
  localparam logic [11:0] ADDR_PAIR     = 12'h040;
  localparam logic [11:0] ADDR_METRIC   = 12'h044;
  localparam logic [11:0] ADDR_TABLE    = 12'h400;

  localparam logic [31:0] ID_VALUE       = {24'h4252_01, 8'(NCH)};
  localparam logic [31:0] WINDOW_RESET   = 32'h0000_0600;
  localparam logic [31:0] SCHEDULE_RESET = 32'h0000_0000;
  localparam logic [31:0] WINDOW_MASK    = 32'h0000_073F;
  localparam logic [31:0] SCHEDULE_MASK  = 32'h013F_3F3F;
  localparam logic [31:0] LOAD_CENTRES   = 32'h0100_0000;

  // STATUS fields
  localparam int STATUS_PENDING  = 0;
  localparam int STATUS_DEFAULTS = 1;
  localparam int STATUS_RESET    = 2;

  typedef enum int {
    AWV_START,
    AWV_BOUNDARY,
    AWV_REPORT,
    AWV_ABORT
  } awv_kind_e;

  typedef struct {
    awv_kind_e  kind;
    longint     earliest;
    longint     latest;
    longint     sample_edge;
    logic [5:0] value;
    bit         optional;
    int         sweep;
  } awv_event_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    realtime     setup_time;
    realtime     done_time;
    longint      setup_clk_edge;
    longint      done_clk_edge;
  } apb_op_t;

  function automatic logic [11:0] pair_addr(input int rank);
    return ADDR_PAIR + 12'(8 * rank);
  endfunction

  function automatic logic [11:0] metric_addr(input int rank);
    return ADDR_METRIC + 12'(8 * rank);
  endfunction

  function automatic logic [11:0] table_addr(input int slot);
    return ADDR_TABLE + 12'(4 * slot);
  endfunction

  // result word i in case file order
  function automatic logic [11:0] result_addr(input int i);
    if (i == 0)
      return ADDR_RESULT;
    if (i == RESULT_WORDS - 1)
      return ADDR_CENTRES;
    if (i % 2 == 1)
      return pair_addr((i - 1) / 2);
    return metric_addr((i - 2) / 2);
  endfunction

  // TRN message fields
  function automatic int message_count(input logic [15:0] message);
    return int'(message[7:2]) + 1;
  endfunction

  function automatic int message_offset(input logic [15:0] message);
    return int'(message[15:8]);
  endfunction

  function automatic logic [15:0] with_count(input logic [15:0] message, input int count);
    logic [15:0] result;
    result = message;
    result[7:2] = 6'(count - 1);
    return result;
  endfunction

  // line that carries the last sample of a slot
  function automatic int slot_last_line(input int offset, input int slot);
    return (offset + 640 * slot + 639) >> 1;
  endfunction

  // rx_id of a slot from the sweep type and rx_id(0)
  function automatic logic [5:0] slot_rx_id(input logic [1:0] sweep_type, input logic [5:0] first,
                                            input int slot);
    case (sweep_type)
      2'd0:    return first + 6'(slot);
      2'd1:    return first + neighbour_offset(6'(slot));
      default: return first;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Pins, clocks and run control

  logic                   rst_n = 1'b0;
  logic [SAMPLE_BITS-1:0] rx_data = '0;
  logic                   rx_valid = 1'b0;
  logic [15:0]            trn_data = '0;
  logic                   trn_valid = 1'b0;
  logic [5:0]             awv_idx;
  logic                   awv_valid;
  logic [63:0]            fb_data;
  logic                   fb_valid;
  logic                   fb_last;
  logic                   fb_ready = 1'b1;
  logic                   presetn = 1'b0;
  logic                   psel = 1'b0;
  logic                   penable = 1'b0;
  logic                   pwrite = 1'b0;
  logic [11:0]            paddr = '0;
  logic [31:0]            pwdata = '0;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;

  longint core_edges = 0;
  longint apb_edges = 0;
  logic   core_drive = 1'b0;
  logic   core_sample = 1'b0;
  logic   apb_drive = 1'b0;
  logic   apb_sample = 1'b0;
  real    clk_period_ns = 1.0;
  real    pclk_period_ns = 10.0;

  string  test_name = "workload";
  int     max_errors = 1;
  int     checks = 0;
  int     errors = 0;
  longint progress_edge = 0;
  bit     monitor_on = 1'b0;

  bit run_ended = 1'b0;

  function automatic void end_run();
    if (run_ended)
      return;
    run_ended = 1'b1;
    $display("checks %0d, errors %0d, clk edges %0d", checks, errors, core_edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string what);
    if (run_ended)
      return;
    errors++;
    $display("%0.1f ns, clk edge %0d: ERROR: %s", $realtime, core_edges, what);
    if (errors >= max_errors)
      end_run();
  endfunction

  function automatic void phase(input string what);
    if (!run_ended)
      $display("%0.1f ns: %s: %s", $realtime, test_name, what);
  endfunction

  // bench random numbers, from +seed only
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int per_mille);
    return int'(rand32() % 32'd1000) < per_mille;
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] random_samples();
    logic [SAMPLE_BITS-1:0] value;
    for (int i = 0; i < NCH; i++)
      value[32*i +: 32] = rand32();
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Case files

  logic [63:0]            case_mem [CASE_DEPTH];
  logic [SAMPLE_BITS-1:0] sample_mem [SAMPLE_DEPTH];
  int                     rec_pos [MAX_RECORDS];
  int                     rec_total = 0;
  string                  case_name = "";

  function automatic logic [63:0] rec_word(input int rec, input int offset);
    return case_mem[rec_pos[rec] + offset];
  endfunction

  function automatic bit rec_commit(input int rec);
    return rec_word(rec, 0)[0];
  endfunction

  function automatic bit rec_reported(input int rec);
    return rec_word(rec, 0)[1];
  endfunction

  function automatic int rec_cut(input int rec);
    return int'(rec_word(rec, 0)[15:8]);
  endfunction

  function automatic logic [31:0] rec_window(input int rec);
    return rec_word(rec, 1)[31:0];
  endfunction

  function automatic logic [31:0] rec_schedule(input int rec);
    return rec_word(rec, 2)[31:0];
  endfunction

  function automatic logic [15:0] rec_message(input int rec);
    return rec_word(rec, 3)[15:0];
  endfunction

  function automatic int rec_lines(input int rec);
    return int'(rec_word(rec, 4));
  endfunction

  function automatic int rec_first_line(input int rec);
    return int'(rec_word(rec, 5));
  endfunction

  function automatic int rec_awv_count(input int rec);
    return int'(rec_word(rec, 6));
  endfunction

  function automatic logic [5:0] rec_awv(input int rec, input int i);
    return rec_word(rec, 7 + i)[5:0];
  endfunction

  function automatic logic [63:0] rec_report(input int rec, input int i);
    return rec_word(rec, 7 + rec_awv_count(rec) + i);
  endfunction

  function automatic logic [31:0] rec_table(input int rec, input int slot);
    return rec_word(rec, 7 + rec_awv_count(rec) + REPORT_WORDS + slot)[31:0];
  endfunction

  function automatic logic [31:0] rec_result(input int rec, input int i);
    return rec_word(rec, 7 + rec_awv_count(rec) + REPORT_WORDS + 64 + i)[31:0];
  endfunction

  function automatic int rec_count(input int rec);
    return message_count(rec_message(rec));
  endfunction

  // rx_id of a slot, from the case file where it lists it
  function automatic logic [5:0] rec_rx_id(input int rec, input logic [15:0] message, input int slot);
    if (rec_reported(rec) && slot < rec_count(rec))
      return rec_awv(rec, slot);
    return slot_rx_id(message[1:0], rec_awv(rec, 0), slot);
  endfunction

  // Index a scenario's records and check that its files agree with the
  // format and with the AWV schedule.
  function automatic void load_case(input string name);
    string case_file;
    string sample_file;
    int    position;
    int    line_total;

    case_file = {"tests/cases/", name, ".hex"};
    sample_file = {"tests/cases/", name, "_samples.hex"};
    case_mem[0] = CASE_SENTINEL;
    $readmemh(case_file, case_mem);
    `CHECK(case_mem[0] !== CASE_SENTINEL, ("case file %s could not be read", case_file))
    rec_total = int'(case_mem[0]);
    `CHECK(rec_total >= 1 && rec_total <= MAX_RECORDS, ("%s holds %0d records", case_file, rec_total))
    if (errors != 0)
      return;

    // index the records
    position = 1;
    line_total = 0;
    for (int k = 0; k < rec_total; k++) begin
      int count;
      int lines;
      rec_pos[k] = position;
      count = rec_count(k);
      lines = rec_lines(k);
      if (rec_reported(k)) begin
        `CHECK(rec_awv_count(k) == count + 1, ("%s record %0d: %0d AWV values for %0d subfields",
                                               name, k, rec_awv_count(k), count))
        `CHECK(lines == slot_last_line(message_offset(rec_message(k)), count - 1) + 1,
               ("%s record %0d: %0d sample lines for %0d subfields", name, k, lines, count))
        position += 7 + rec_awv_count(k) + REPORT_WORDS + 64 + RESULT_WORDS;
      end else begin
        `CHECK(rec_awv_count(k) == 1, ("%s record %0d: discarded record with %0d AWV values", name, k,
                                       rec_awv_count(k)))
        position += 8;
      end
      `CHECK(position < CASE_DEPTH && lines > 1, ("%s record %0d runs past the case memory", name, k))
      if (errors != 0)
        return;
      if (rec_first_line(k) + lines > line_total)
        line_total = rec_first_line(k) + lines;
    end
    `CHECK(line_total <= SAMPLE_DEPTH, ("%s needs %0d sample lines", name, line_total))
    if (errors != 0)
      return;

    // the last line used carries a sentinel until the file is read
    sample_mem[line_total - 1] = CASE_SENTINEL[SAMPLE_BITS-1:0];
    $readmemh(sample_file, sample_mem);
    `CHECK(sample_mem[line_total - 1] !== CASE_SENTINEL[SAMPLE_BITS-1:0],
           ("sample file %s is missing or shorter than %0d lines", sample_file, line_total))

    // the model's AWV values follow the schedule
    for (int k = 0; k < rec_total; k++) begin
      if (rec_reported(k)) begin
        for (int j = 1; j < rec_count(k); j++)
          `CHECK(rec_awv(k, j) == slot_rx_id(rec_message(k)[1:0], rec_awv(k, 0), j),
                 ("%s record %0d: the model gives rx_id %0d for slot %0d, the schedule %0d", name, k,
                  rec_awv(k, j), j, slot_rx_id(rec_message(k)[1:0], rec_awv(k, 0), j)))
      end
    end
    case_name = name;
    phase($sformatf("loaded %s, %0d records, %0d sample lines", name, rec_total, line_total));
  endfunction

  // ---------------------------------------------------------------------------
  // Engine state as the bench follows it

  logic [5:0]  rx_centre_now = '0;
  logic [7:0]  count_completed = '0;
  logic [7:0]  count_discarded = '0;
  logic [7:0]  count_rejected = '0;
  logic [31:0] last_results [RESULT_WORDS];
  logic [31:0] table_expect [64];
  int          last_report_rec = -1;

  function automatic void forget_core_state();
    rx_centre_now = '0;
    count_completed = '0;
    count_discarded = '0;
    count_rejected = '0;
    last_report_rec = -1;
    for (int i = 0; i < RESULT_WORDS; i++)
      last_results[i] = '0;
    for (int j = 0; j < 64; j++)
      table_expect[j] = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core inputs

  longint drive_claim = -1;
  longint drive_edge = 0;
  int     noise_per_mille = 0;

  // line gaps
  int gap_per_mille = 120;
  int boundary_gap_per_mille = 0;
  int long_gap_per_mille = 0;
  int long_gap_min = 50;
  int long_gap_max = 400;
  bit clear_after_boundary = 1'b0;
  int hold_after_message = 0;
  int slot_end_idle = 0;

  function automatic int gap_length(input bit at_boundary);
    int length;
    length = 0;
    if (at_boundary && chance(boundary_gap_per_mille))
      length += rand_range(1, 3);
    while (chance(gap_per_mille) && length < 64)
      length++;
    if (at_boundary && chance(long_gap_per_mille))
      length += rand_range(long_gap_min, long_gap_max);
    return length;
  endfunction

  // Idle the core inputs in every cycle that no task drives, so a task that
  // waits never leaves a message or a sample on the pins.
  function automatic void idle_inputs();
    if (drive_claim != core_edges) begin
      rx_valid = chance(noise_per_mille);
      rx_data = random_samples();
      trn_valid = 1'b0;
      trn_data = 16'(rand32());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AWV expectations

  awv_event_t awv_queue [$];
  longint     valid_edges = 0;
  longint     boundary_valid_mark = -1;
  int         boundary_mark_sweep = -1;
  int         sweep_number = 0;
  int         figure_estimate = 0;
  int         figure_awv_latency = 0;
  int         figure_feedback = 0;
  logic [5:0] awv_last_value = '0;
  bit         awv_value_known = 1'b0;
  int         awv_aborts_seen = 0;
  int         awv_reports_seen = 0;

  // Capture instead of expect, for a sweep that may run on either of two
  // configurations. The run judges the events and words afterwards.
  bit          capture_on = 1'b0;
  bit          capture_done = 1'b0;
  longint      captured_header_edge = -1;
  longint      captured_awv_edge [$];
  logic [5:0]  captured_awv_value [$];
  logic [63:0] captured_words [$];
  bit          captured_last [$];

  function automatic void start_capture();
    captured_awv_edge.delete();
    captured_awv_value.delete();
    captured_words.delete();
    captured_last.delete();
    captured_header_edge = -1;
    capture_done = 1'b0;
    capture_on = 1'b1;
  endfunction

  function automatic void stop_capture();
    capture_on = 1'b0;
  endfunction

  // clk edges from a start message to its field's line 0, which then
  // carries no message (0: the message comes with line 0)
  int message_lead = 0;

  function automatic void set_message_lead(input int cycles);
    message_lead = cycles;
  endfunction

  // edge that samples the last line of each slot of the field being sent
  longint slot_last_edges [$];

  function automatic void expect_awv(input awv_kind_e kind, input longint earliest,
                                     input longint latest, input longint sample_edge,
                                     input logic [5:0] value);
    awv_event_t entry;
    if (capture_on)
      return;
    entry.kind = kind;
    entry.earliest = earliest;
    entry.latest = latest;
    entry.sample_edge = sample_edge;
    entry.value = value;
    entry.optional = 1'b0;
    entry.sweep = sweep_number;
    awv_queue.push_back(entry);
  endfunction

  // A message sampled at message_edge discards the running sweep, so its
  // events still due then may be dropped or merged by the engine.
  function automatic void discard_pending_awv(input longint message_edge);
    for (int i = 0; i < awv_queue.size(); i++) begin
      if (awv_queue[i].kind == AWV_REPORT || awv_queue[i].latest >= message_edge)
        awv_queue[i].optional = 1'b1;
    end
  endfunction

  function automatic string awv_text(input awv_event_t entry);
    string kind;
    case (entry.kind)
      AWV_START:    kind = "start";
      AWV_BOUNDARY: kind = "boundary";
      AWV_REPORT:   kind = "report";
      default:      kind = "abort";
    endcase
    if (entry.earliest < 0)
      return $sformatf("%s event, awv_idx %0d with the header word", kind, entry.value);
    return $sformatf("%s event, awv_idx %0d at edges %0d to %0d", kind, entry.value, entry.earliest,
                     entry.latest);
  endfunction

  // ---------------------------------------------------------------------------
  // Feedback expectations and fb_ready

  bit          report_armed = 1'b0;
  bit          report_cut = 1'b0;
  int          report_rec = -1;
  int          report_word = 0;
  bit          report_header_seen = 1'b0;
  realtime     report_header_time = 0;
  longint      report_last_sample_edge = -1;
  longint      report_done_edge = 0;
  int          reports_done = 0;
  logic [63:0] fb_previous_data = '0;
  logic        fb_previous_last = 1'b0;
  logic        fb_previous_valid = 1'b0;
  logic        fb_previous_ready = 1'b0;

  bit ready_hold = 1'b0;
  int ready_random_per_mille = 0;
  int ready_random_max = 8;
  int stall_left = 0;
  int stall_word [$];
  int stall_length [$];

  function automatic void plan_stall(input int word, input int length);
    stall_word.push_back(word);
    stall_length.push_back(length);
  endfunction

  function automatic void arm_report(input int rec);
    report_rec = rec;
    report_word = 0;
    report_header_seen = 1'b0;
    report_last_sample_edge = -1;
    report_cut = 1'b0;
    report_armed = 1'b1;
  endfunction

  // fb_ready for the next edge, from the word on the pins now
  function automatic void ready_step();
    if (ready_hold) begin
      fb_ready = 1'b0;
    end else if (stall_left > 0) begin
      fb_ready = 1'b0;
      stall_left--;
    end else if (fb_valid === 1'b1 && report_armed && stall_word.size() > 0 &&
                 stall_word[0] == report_word) begin
      fb_ready = 1'b0;
      stall_left = stall_length[0] - 1;
      void'(stall_word.pop_front());
      void'(stall_length.pop_front());
    end else if (ready_random_per_mille > 0 && chance(ready_random_per_mille)) begin
      fb_ready = 1'b0;
      stall_left = rand_range(0, ready_random_max - 1);
    end else begin
      fb_ready = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core monitor, run just before each rising clk edge

  bit     core_in_reset = 1'b0;
  longint core_reset_edge = 0;
  longint core_accept_edge = 0;

  function automatic void check_feedback();
    bit stalled;

    // a report cut off by rst_n may drop its word
    stalled = fb_previous_valid && !fb_previous_ready;
    if (core_in_reset) begin
      if (core_edges >= core_reset_edge + FB_CUTOFF_LIMIT) begin
        `CHECK(fb_valid === 1'b0, ("fb_valid still high %0d edges after rst_n fell",
                                    core_edges - core_reset_edge))
        if (report_armed) begin
          report_armed = 1'b0;
          report_cut = 1'b1;
        end
        stall_word.delete();
        stall_length.delete();
      end
      if (fb_valid === 1'b1 && fb_last === 1'b1)
        fail("fb_last while the report is cut off by rst_n");
      stalled = 1'b0;
    end

    // words hold while stalled
    if (stalled)
      `CHECK(fb_valid === 1'b1 && fb_data === fb_previous_data && fb_last === fb_previous_last,
             ("stalled word changed: valid %b data %h last %b, held %h last %b", fb_valid, fb_data,
              fb_last, fb_previous_data, fb_previous_last))
    if (fb_valid !== 1'b1 && (fb_valid !== 1'b0 || fb_last !== 1'b0))
      fail($sformatf("fb_valid %b with fb_last %b", fb_valid, fb_last));

    // report words in order, or captured for the run to judge
    if (capture_on && fb_valid === 1'b1 && !core_in_reset) begin
      if (captured_header_edge < 0) begin
        captured_header_edge = core_edges;
        report_header_time = $realtime;
      end
      if (fb_ready === 1'b1) begin
        captured_words.push_back(fb_data);
        captured_last.push_back(fb_last);
        progress_edge = core_edges;
        if (fb_last === 1'b1) begin
          capture_done = 1'b1;
          report_done_edge = core_edges + 1;
        end
      end
    end else if (fb_valid === 1'b1 && !(core_in_reset && !report_armed)) begin
      if (!report_armed) begin
        fail($sformatf("unexpected feedback word %h (fb_last %b)", fb_data, fb_last));
      end else begin
        if (!report_header_seen) begin
          report_header_seen = 1'b1;
          report_header_time = $realtime;
          progress_edge = core_edges;
          for (int i = 0; i < awv_queue.size(); i++) begin
            if (awv_queue[i].kind == AWV_REPORT && awv_queue[i].earliest < 0) begin
              awv_queue[i].earliest = core_edges;
              awv_queue[i].latest = core_edges;
              break;
            end
          end
          if (report_last_sample_edge < 0) begin
            fail($sformatf("feedback header %h before the last sample of %s record %0d", fb_data,
                           case_name, report_rec));
          end else begin
            if (int'(core_edges - report_last_sample_edge) > figure_feedback)
              figure_feedback = int'(core_edges - report_last_sample_edge);
            `CHECK(core_edges - report_last_sample_edge <= FEEDBACK_LIMIT,
                   ("feedback header %0d edges after the last sample",
                    core_edges - report_last_sample_edge))
          end
        end
        if (fb_ready === 1'b1) begin
          logic [63:0] expected;
          expected = rec_report(report_rec, report_word);
          `CHECK(fb_data === expected && fb_last === (report_word == REPORT_WORDS - 1),
                 ("%s record %0d report word %0d: expected %h last %b, seen %h last %b", case_name,
                  report_rec, report_word, expected, report_word == REPORT_WORDS - 1, fb_data, fb_last))
          report_word++;
          progress_edge = core_edges;
          if (report_word == REPORT_WORDS) begin
            report_armed = 1'b0;
            report_done_edge = core_edges + 1;
            reports_done++;
          end
        end
      end
    end

    // header deadline
    if (report_armed && !report_header_seen && report_last_sample_edge >= 0 && !core_in_reset &&
        core_edges > report_last_sample_edge + FEEDBACK_LIMIT) begin
      fail($sformatf("no feedback header %0d edges after the last sample of %s record %0d",
                     FEEDBACK_LIMIT, case_name, report_rec));
      report_last_sample_edge = core_edges;
    end

    fb_previous_valid = fb_valid;
    fb_previous_ready = fb_ready;
    fb_previous_data = fb_data;
    fb_previous_last = fb_last;
  endfunction

  function automatic void check_awv();
    awv_event_t head;
    bit matched;

    if (core_in_reset) begin
      if (core_edges > core_reset_edge + FB_CUTOFF_LIMIT) begin
        awv_queue.delete();
        `CHECK(awv_valid === 1'b0, ("awv_valid high while the core is in reset"))
      end
      awv_value_known = 1'b0;
      return;
    end

    if (awv_valid === 1'b1 && capture_on) begin
      captured_awv_edge.push_back(core_edges);
      captured_awv_value.push_back(awv_idx);
      progress_edge = core_edges;
      awv_last_value = awv_idx;
      awv_value_known = 1'b1;
    end else if (awv_valid === 1'b1) begin
      matched = 1'b0;
      while (awv_queue.size() > 0) begin
        head = awv_queue[0];
        if (head.earliest >= 0 && core_edges >= head.earliest && core_edges <= head.latest &&
            awv_idx === head.value) begin
          matched = 1'b1;
          break;
        end
        if (!head.optional)
          break;
        void'(awv_queue.pop_front());
      end
      checks++;
      if (!matched) begin
        if (awv_queue.size() > 0)
          fail($sformatf("awv_valid with awv_idx %0d, expected the %s", awv_idx, awv_text(awv_queue[0])));
        else
          fail($sformatf("unexpected awv_valid with awv_idx %0d", awv_idx));
      end else begin
        void'(awv_queue.pop_front());
        if (head.kind == AWV_ABORT)
          awv_aborts_seen++;
        if (head.kind == AWV_REPORT)
          awv_reports_seen++;
        if (head.kind == AWV_BOUNDARY) begin
          if (int'(core_edges - head.sample_edge) > figure_awv_latency)
            figure_awv_latency = int'(core_edges - head.sample_edge);
          if (boundary_mark_sweep == head.sweep && int'(valid_edges - boundary_valid_mark) > figure_estimate)
            figure_estimate = int'(valid_edges - boundary_valid_mark);
          boundary_valid_mark = valid_edges;
          boundary_mark_sweep = head.sweep;
        end
        progress_edge = core_edges;
      end
      awv_last_value = awv_idx;
      awv_value_known = 1'b1;
    end else begin
      if (awv_value_known)
        `CHECK(awv_idx === awv_last_value, ("awv_idx changed from %0d to %0d without awv_valid",
                                            awv_last_value, awv_idx))
      if (awv_valid !== 1'b0)
        fail($sformatf("awv_valid is %b", awv_valid));
    end

    // missed events
    while (awv_queue.size() > 0 && awv_queue[0].earliest >= 0 && core_edges >= awv_queue[0].latest) begin
      if (!awv_queue[0].optional)
        fail($sformatf("no awv_valid for the %s", awv_text(awv_queue[0])));
      void'(awv_queue.pop_front());
    end
  endfunction

  function automatic void monitor_core();
    if (monitor_on) begin
      check_feedback();
      check_awv();
      if (core_edges > progress_edge + PROGRESS_LIMIT) begin
        fail($sformatf("no progress for %0d clk edges", PROGRESS_LIMIT));
        progress_edge = core_edges;
      end
    end
    if (rx_valid === 1'b1)
      valid_edges++;
  endfunction

  // ---------------------------------------------------------------------------
  // APB and sweep state shared by the tasks

  apb_op_t apb_ops [$];
  longint  apb_accept_edge = 0;
  bit      apb_start_now = 1'b0;
  int      apb_setups = 0;
  semaphore apb_lock = new(1);

  longint field_message_edge = 0;
  longint field_last_edge = -1;
  int     field_slots_done = 0;
  bit     sweep_running = 1'b0;
  bit     sender_stop = 1'b0;
  bit     overlap_busy = 1'b0;
  int     table_mode = 1;
  bit     table_full = 1'b0;
  bit     result_checks = 1'b1;

  // ---------------------------------------------------------------------------
  // Timed tasks, kept in a class so that each compiles once

  class bench;

    static task wait_core(input int cycles);
      repeat (cycles) @(posedge core_sample);
    endtask

    static task wait_apb(input int cycles);
      repeat (cycles) @(posedge apb_sample);
    endtask

    // drive one cycle of the core inputs, sampled at drive_edge
    static task drive_cycle(input bit valid, input logic [SAMPLE_BITS-1:0] data,
                            input bit message_valid, input logic [15:0] message);
      @(posedge core_drive);
      drive_claim = core_edges;
      rx_valid = valid;
      rx_data = valid ? data : random_samples();
      trn_valid = message_valid;
      trn_data = message_valid ? message : 16'(rand32());
      drive_edge = core_edges + 1;
      progress_edge = core_edges;
    endtask

    static task drive_idle(input int cycles);
      repeat (cycles)
        drive_cycle(1'b0, '0, 1'b0, '0);
    endtask

    // -------------------------------------------------------------------------
    // APB master

    // Run the queued transfers back to back as APB3: a setup phase, then the
    // access phase until pready. The caller holds apb_lock.
    static task apb_run();
      for (int i = 0; i < apb_ops.size(); i++) begin
        longint setup_edge;
        longint deadline;
        bit     done;
        if (i == 0 && !apb_start_now)
          @(posedge apb_drive);
        apb_start_now = 1'b0;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = apb_ops[i].write;
        paddr = apb_ops[i].addr;
        pwdata = apb_ops[i].write ? apb_ops[i].wdata : rand32();
        apb_ops[i].setup_time = $realtime;
        apb_ops[i].setup_clk_edge = core_edges;
        apb_setups++;
        setup_edge = apb_edges + 1;
        deadline = (setup_edge > apb_accept_edge ? setup_edge : apb_accept_edge) + APB_TRANSFER_LIMIT - 1;
        @(posedge apb_drive);
        penable = 1'b1;
        done = 1'b0;
        while (!done) begin
          @(posedge apb_sample);
          done = pready === 1'b1 && presetn === 1'b1;
          if (!done && apb_edges + 1 > deadline) begin
            fail($sformatf("APB transfer (write %b) to 0x%03h not done within %0d pclk cycles",
                           apb_ops[i].write, apb_ops[i].addr, APB_TRANSFER_LIMIT));
            done = 1'b1;
          end
        end
        apb_ops[i].done_clk_edge = core_edges + 1;
        apb_ops[i].rdata = prdata;
        apb_ops[i].error = pslverr;
        apb_ops[i].cycles = int'(apb_edges + 2 - setup_edge);
        @(posedge apb_drive);
        apb_ops[i].done_time = $realtime;
        progress_edge = core_edges;
        if (apb_ops[i].error === 1'b1)
          `CHECK(apb_ops[i].rdata === '0, ("APB 0x%03h with pslverr gave prdata %h", apb_ops[i].addr,
                                            apb_ops[i].rdata))
        `CHECK(apb_ops[i].error !== 1'bx && apb_ops[i].rdata !== 'x,
               ("APB 0x%03h completed with unknown prdata %h or pslverr %b", apb_ops[i].addr,
                apb_ops[i].rdata, apb_ops[i].error))
      end
      psel = 1'b0;
      penable = 1'b0;
      pwrite = rand32() % 2 == 1;
      paddr = 12'(rand32());
      pwdata = rand32();
    endtask

    static function void apb_queue(input bit write, input logic [11:0] addr, input logic [31:0] data);
      apb_op_t op;
      op.write = write;
      op.addr = addr;
      op.wdata = data;
      op.rdata = '0;
      op.error = 1'b0;
      op.cycles = 0;
      op.setup_time = 0;
      op.done_time = 0;
      op.setup_clk_edge = 0;
      op.done_clk_edge = 0;
      apb_ops.push_back(op);
    endfunction

    static task apb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
      apb_lock.get(1);
      apb_ops.delete();
      apb_queue(1'b0, addr, '0);
      apb_run();
      data = apb_ops[0].rdata;
      error = apb_ops[0].error;
      apb_lock.put(1);
    endtask

    static task apb_write(input logic [11:0] addr, input logic [31:0] data, output bit error);
      apb_lock.get(1);
      apb_ops.delete();
      apb_queue(1'b1, addr, data);
      apb_run();
      error = apb_ops[0].error;
      apb_lock.put(1);
    endtask

    static task expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      bit error;
      apb_read(addr, data, error);
      `CHECK(error === 1'b0 && data === expected, ("%s: read 0x%03h expected %h, seen %h pslverr %b",
                                                   what, addr, expected, data, error))
    endtask

    static task expect_write(input logic [11:0] addr, input logic [31:0] data,
                             input bit expected_error, input string what);
      bit error;
      apb_write(addr, data, error);
      `CHECK(error === expected_error, ("%s: write 0x%03h pslverr expected %b, seen %b", what, addr,
                                        expected_error, error))
    endtask

    static task read_status(output logic [31:0] status);
      bit error;
      apb_read(ADDR_STATUS, status, error);
      `CHECK(error === 1'b0, ("STATUS read gave pslverr"))
    endtask

    // STATUS once the copies from the core have settled
    static task settled_status(output logic [31:0] status);
      wait_apb(COPY_AGE_LIMIT + 3);
      read_status(status);
    endtask

    // -------------------------------------------------------------------------
    // Resets

    static function void note_core_reset_fall();
      core_in_reset = 1'b1;
      core_reset_edge = core_edges;
      core_accept_edge = NEVER;
      sender_stop = 1'b1;
      for (int i = 0; i < awv_queue.size(); i++)
        awv_queue[i].optional = 1'b1;
      stall_left = 0;
    endfunction

    static function void note_core_reset_rise();
      core_in_reset = 1'b0;
      report_armed = 1'b0;
      report_header_seen = 1'b0;
      awv_queue.delete();
      awv_value_known = 1'b0;
      boundary_mark_sweep = -1;
      fb_previous_valid = 1'b0;
      sweep_running = 1'b0;
      forget_core_state();
    endfunction

    // rst_n low for low_ns from a core drive point
    static task pulse_rst_n(input real low_ns);
      int cycles;
      cycles = int'($ceil(low_ns / clk_period_ns));
      @(posedge core_drive);
      rst_n = 1'b0;
      note_core_reset_fall();
      repeat (cycles)
        @(posedge core_drive);
      rst_n = 1'b1;
      note_core_reset_rise();
    endtask

    static task pulse_presetn(input real low_ns);
      int cycles;
      cycles = int'($ceil(low_ns / pclk_period_ns));
      apb_lock.get(1);
      @(posedge apb_drive);
      presetn = 1'b0;
      apb_accept_edge = NEVER;
      repeat (cycles)
        @(posedge apb_drive);
      presetn = 1'b1;
      apb_lock.put(1);
    endtask

    // both resets fall and rise together, at an APB drive point
    static task pulse_both(input real low_ns);
      int cycles;
      cycles = int'($ceil(low_ns / pclk_period_ns));
      apb_lock.get(1);
      @(posedge apb_drive);
      rst_n = 1'b0;
      presetn = 1'b0;
      apb_accept_edge = NEVER;
      note_core_reset_fall();
      repeat (cycles)
        @(posedge apb_drive);
      rst_n = 1'b1;
      presetn = 1'b1;
      note_core_reset_rise();
      apb_lock.put(1);
    endtask

    static task wait_core_accept();
      @(posedge core_sample);
      while (core_edges < core_accept_edge)
        @(posedge core_sample);
    endtask

    static task wait_apb_accept();
      @(posedge apb_sample);
      while (apb_edges < apb_accept_edge)
        @(posedge apb_sample);
    endtask

    // rst_n at its minimum length, then wait until inputs are accepted
    static task fresh_core();
      pulse_rst_n(RESET_MIN_NS);
      wait_core_accept();
      wait_core(2);
    endtask

    // -------------------------------------------------------------------------
    // Sweeps

    // Clear the flag in a function of its own. The simulator folds a constant
    // written in a task into later reads in that task, even across calls
    // that change it.
    static function void release_sender();
      sender_stop = 1'b0;
    endfunction

    // a start sampled at drive_edge
    static function void note_start(input int rec);
      field_message_edge = drive_edge;
      discard_pending_awv(drive_edge);
      expect_awv(AWV_START, drive_edge + 1, drive_edge + AWV_START_LIMIT, drive_edge, rec_awv(rec, 0));
      sweep_running = 1'b1;
    endfunction

    // Send lines 0 to last_line of a record with message on line 0, and expect
    // the AWV events that the message's count gives. Stops at a reset.
    static task send_field(input int rec, input logic [15:0] message, input int last_line,
                           input bit arm);
      int offset;
      int count;
      int base;
      int slot;
      int slot_line;

      offset = message_offset(message);
      count = message_count(message);
      base = rec_first_line(rec);
      slot = 0;
      slot_line = slot_last_line(offset, 0);
      field_last_edge = -1;
      field_slots_done = 0;
      slot_last_edges.delete();
      release_sender();
      sweep_number++;
      if (arm)
        arm_report(rec);

      for (int line = 0; line <= last_line; line++) begin
        if (line > 0) begin
          int gap;
          bit near_boundary;
          near_boundary = line == slot_line || (slot > 0 && line == slot_last_line(offset, slot - 1) + 1);
          gap = gap_length(near_boundary);
          if (line == 1)
            gap += hold_after_message;
          if (clear_after_boundary && slot > 0 && line <= slot_last_line(offset, slot - 1) + 4)
            gap = 0;
          if (line == slot_line)
            gap += slot_end_idle;
          if (gap > 0)
            drive_idle(gap);
        end
        if (sender_stop)
          return;

        // a message with a lead goes out alone, in a cycle without samples
        if (line == 0 && message_lead > 0) begin
          drive_cycle(1'b0, '0, 1'b1, message);
          note_start(rec);
          drive_idle(message_lead - 1);
          if (sender_stop)
            return;
          drive_cycle(1'b1, sample_mem[base], 1'b0, message);
        end else begin
          drive_cycle(1'b1, sample_mem[base + line], line == 0, message);
          if (line == 0)
            note_start(rec);
        end
        while (slot < count && line == slot_line) begin
          if (slot < count - 1) begin
            expect_awv(AWV_BOUNDARY, drive_edge + AWV_BOUNDARY_LATENCY, drive_edge + AWV_BOUNDARY_LATENCY,
                       drive_edge, rec_rx_id(rec, message, slot + 1));
          end else begin
            field_last_edge = drive_edge;
            if (arm) begin
              report_last_sample_edge = drive_edge;
              expect_awv(AWV_REPORT, -1, -1, drive_edge, rec_awv(rec, count));
            end
          end
          slot_last_edges.push_back(drive_edge);
          slot++;
          field_slots_done = slot;
          slot_line = slot_last_line(offset, slot);
        end
      end
    endtask

    // abort message, which discards a running sweep with expect_event
    static task send_abort(input bit expect_event);
      drive_cycle(chance(500), random_samples(), 1'b1, {14'(rand32()), 2'd3});
      if (expect_event) begin
        discard_pending_awv(drive_edge);
        expect_awv(AWV_ABORT, drive_edge + 1, drive_edge + AWV_START_LIMIT, drive_edge, rx_centre_now);
        count_discarded++;
      end
      sweep_running = 1'b0;
    endtask

    static task wait_report();
      while (report_armed)
        @(posedge core_sample);
    endtask

    // wait until the report is taken and the engine is idle again
    static task wait_idle(input int margin);
      wait_report();
      while (core_edges < report_done_edge + longint'(margin))
        @(posedge core_sample);
    endtask

    static task wait_awv_done();
      int guard;
      guard = 0;
      while (awv_queue.size() > 0 && guard < 3000) begin
        @(posedge core_sample);
        guard++;
      end
    endtask

    static task wait_commit_applied();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[STATUS_PENDING] !== 1'b0 && polls < 60);
      `CHECK(status[STATUS_PENDING] === 1'b0, ("commit_pending still set after %0d STATUS reads", polls))
      polls = 0;
      while (status[STATUS_DEFAULTS] !== 1'b0 && polls < 12) begin
        read_status(status);
        polls++;
      end
      `CHECK(status[STATUS_DEFAULTS] === 1'b0, ("core_defaults still set after the commit was applied"))
    endtask

    // commit while the engine is idle and wait until it is applied
    static task commit_config(input logic [31:0] window, input logic [31:0] schedule);
      expect_write(ADDR_WINDOW, window, 1'b0, "commit, WINDOW");
      expect_write(ADDR_SCHEDULE, schedule, 1'b0, "commit, SCHEDULE");
      expect_write(ADDR_COMMIT, rand32(), 1'b0, "commit");
      wait_commit_applied();
      if (schedule[24])
        load_centres(schedule);
    endtask

    // a commit with load_centres moves the centres and CENTRES
    static function void load_centres(input logic [31:0] schedule);
      rx_centre_now = schedule[13:8];
      last_results[RESULT_WORDS - 1] = {18'd0, schedule[21:16], 2'd0, schedule[13:8]};
    endfunction

    // bookkeeping for a completed report
    static function void complete_report(input int rec);
      logic [63:0] header;
      header = rec_report(rec, 0);
      rx_centre_now = header[37:32];
      count_completed++;
      for (int i = 0; i < RESULT_WORDS; i++)
        last_results[i] = rec_result(rec, i);
      for (int j = 0; j < 64; j++)
        table_expect[j] = rec_table(rec, j);
      last_report_rec = rec;
      sweep_running = 1'b0;
    endfunction

    // Play a completed record and wait until its report is taken.
    static task play_reported(input int rec);
      send_field(rec, rec_message(rec), rec_lines(rec) - 1, 1'b1);
      wait_report();
      if (!report_cut && !core_in_reset && core_accept_edge != NEVER)
        complete_report(rec);
    endtask

    // Play a discarded record up to the last sample of slot slots-1.
    static task play_cut(input int rec, input int slots);
      int last_line;
      if (slots < 1)
        slots = 1;
      last_line = slot_last_line(message_offset(rec_message(rec)), slots - 1);
      if (last_line > rec_lines(rec) - 1)
        last_line = rec_lines(rec) - 1;
      send_field(rec, rec_message(rec), last_line, 1'b0);
    endtask

    // -------------------------------------------------------------------------
    // Register checks

    // Every TABLE_j, or with table_full clear the sweep's slots, the next one
    // and two above it, which must read 0.
    static task check_table_now(input string what);
      int slots [$];
      int count;
      count = last_report_rec < 0 ? 0 : int'(rec_report(last_report_rec, 0)[14:8]);
      for (int j = 0; j < 64; j++) begin
        if (table_full || j <= count)
          slots.push_back(j);
      end
      if (!table_full && count < 62) begin
        slots.push_back(rand_range(count + 1, 63));
        slots.push_back(63);
      end
      apb_lock.get(1);
      apb_ops.delete();
      foreach (slots[i])
        apb_queue(1'b0, table_addr(slots[i]), '0);
      apb_run();
      foreach (slots[i])
        `CHECK(apb_ops[i].error === 1'b0 && apb_ops[i].rdata === table_expect[slots[i]],
               ("%s: TABLE_%0d expected %h, seen %h pslverr %b", what, slots[i], table_expect[slots[i]],
                apb_ops[i].rdata, apb_ops[i].error))
      apb_lock.put(1);
    endtask

    // result registers and COUNTS, once the copies are fresh
    static task check_results_now(input string what);
      realtime settled;
      settled = report_header_time + (COPY_AGE_LIMIT + 2) * pclk_period_ns;
      while ($realtime < settled)
        @(posedge apb_sample);
      apb_lock.get(1);
      apb_ops.delete();
      for (int i = 0; i < RESULT_WORDS; i++)
        apb_queue(1'b0, result_addr(i), '0);
      apb_queue(1'b0, ADDR_COUNTS, '0);
      apb_run();
      for (int i = 0; i < RESULT_WORDS; i++)
        `CHECK(apb_ops[i].error === 1'b0 && apb_ops[i].rdata === last_results[i],
               ("%s: register 0x%03h expected %h, seen %h pslverr %b", what, result_addr(i),
                last_results[i], apb_ops[i].rdata, apb_ops[i].error))
      `CHECK(apb_ops[RESULT_WORDS].rdata === {8'h00, count_rejected, count_discarded, count_completed},
             ("%s: COUNTS expected %h, seen %h", what, {8'h00, count_rejected, count_discarded,
                                                        count_completed}, apb_ops[RESULT_WORDS].rdata))
      apb_lock.put(1);
    endtask

    static task check_after_report(input int rec);
      string what;
      what = $sformatf("%s record %0d", case_name, rec);
      if (result_checks)
        check_results_now(what);
      if (table_mode == 1)
        check_table_now(what);
    endtask

    // Read TABLE_j while a sweep runs: each entry reads 0 until its slot is
    // ranked, and the new entry from then on.
    static task table_reads_during(input int new_rec, input int passes, input int slots,
                                   input string what);
      bit seen_new [64];
      overlap_busy = 1'b1;
      for (int j = 0; j < 64; j++)
        seen_new[j] = 1'b0;

      // the written bits clear when the start is accepted
      while (!(sweep_running && core_edges >= field_message_edge + 12))
        @(posedge core_sample);

      for (int pass = 0; pass < passes; pass++) begin
        apb_lock.get(1);
        apb_ops.delete();
        for (int j = 0; j < slots; j++)
          apb_queue(1'b0, table_addr(j), '0);
        apb_run();
        for (int j = 0; j < slots; j++) begin
          logic [31:0] seen;
          logic [31:0] fresh;
          seen = apb_ops[j].rdata;
          fresh = rec_table(new_rec, j);
          `CHECK(apb_ops[j].error === 1'b0 && (seen === fresh || (seen === '0 && !seen_new[j])),
                 ("%s: TABLE_%0d during the sweep: seen %h, expected 0 or %h%s", what, j, seen, fresh,
                  seen_new[j] ? " (new entry read before)" : ""))
          if (seen === fresh && fresh[31])
            seen_new[j] = 1'b1;
        end
        apb_lock.put(1);
      end
      overlap_busy = 1'b0;
    endtask

  endclass

endpackage
