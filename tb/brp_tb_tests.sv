// Testbench runs
`timescale 1ns/1ps

package brp_tb_tests;

  import brp_pkg::*;
  import brp_tb_pkg::*;

  int report_plan_index = 0;
  int discard_extra_min = 0;
  int discard_extra_max = 30;
  bit discard_by_next = 1'b1;
  int restart_offsets [$];

  // pclk phases, as fractions of a clk period after a clk edge, one in each
  // range that the seed can choose
  real race_phases [4] = '{0.07, 0.30, 0.58, 0.80};

  class tests;

    // -------------------------------------------------------------------------
    // Records in order

    // per-run plan before each report
    static function void prepare_report(input int rec);
      if (test_name == "stalls") begin
        int pair_word;
        pair_word = rand_range(1, 8);
        stall_word.delete();
        stall_length.delete();
        case (report_plan_index)
          0: begin
            plan_stall(0, 1);
            plan_stall(pair_word, 2);
            plan_stall(REPORT_WORDS - 1, 100);
          end
          1: begin
            plan_stall(0, 2);
            plan_stall(pair_word, 100);
            plan_stall(REPORT_WORDS - 1, 1);
          end
          2: begin
            plan_stall(0, 100);
            plan_stall(pair_word, 1);
            plan_stall(REPORT_WORDS - 1, 2);
          end
          default: ;
        endcase
        ready_random_per_mille = report_plan_index >= 3 ? 250 : 0;
        ready_random_max = report_plan_index % 2 == 1 ? 3 : 12;
        phase($sformatf("record %0d: %s", rec, report_plan_index < 3 ?
                        $sformatf("stalls at the header, pair word %0d and fb_last", pair_word) :
                        "random backpressure"));
      end
      report_plan_index++;
    endfunction

    // Run records first to last in order from the state that they assume.
    static task run_records(input int first, input int last);
      bit chained;
      chained = 1'b0;
      for (int k = first; k <= last; k++) begin
        if (!chained) begin
          bench::wait_idle(IDLE_MARGIN + rand_range(0, 8));
          while (overlap_busy)
            bench::wait_core(1);
        end
        if (rec_commit(k))
          bench::commit_config(rec_window(k), rec_schedule(k));
        chained = 1'b0;
        if (rec_reported(k)) begin
          prepare_report(k);
          if (table_mode == 2) begin
            fork
              bench::table_reads_during(k, 2, 64, $sformatf("%s record %0d", case_name, k));
            join_none
          end
          bench::play_reported(k);
          bench::check_after_report(k);
        end else begin
          bench::play_cut(k, rec_cut(k));
          bench::drive_idle(rand_range(discard_extra_min, discard_extra_max));
          if (k < last && !rec_commit(k + 1) && discard_by_next && chance(500)) begin
            phase($sformatf("record %0d discarded by the next start", k));
            count_discarded++;
            chained = 1'b1;
          end else begin
            phase($sformatf("record %0d discarded by an abort", k));
            bench::send_abort(1'b1);
            bench::wait_awv_done();
          end
        end
      end
      bench::wait_idle(IDLE_MARGIN);
      while (overlap_busy)
        bench::wait_core(1);
    endtask

    static task run_case_fresh(input string name);
      load_case(name);
      bench::fresh_core();
      phase($sformatf("%s from rst_n", name));
      run_records(0, rec_total - 1);
    endtask

    // -------------------------------------------------------------------------
    // workload

    static task test_workload();
      load_case("workload");
      gap_per_mille = 120;
      clear_after_boundary = 1'b1;
      table_mode = 2;
      phase("sustained sweeps at about 88% rx_valid, no backpressure");
      run_records(0, rec_total - 1);
      phase("metric table after the last sweep");
      table_full = 1'b1;
      bench::check_table_now("workload, last record");
      $display("FIGURE estimate_valid_cycles %0d", figure_estimate);
      $display("FIGURE awv_latency_cycles %0d", figure_awv_latency);
      $display("FIGURE feedback_latency_cycles %0d", figure_feedback);
      `CHECK(figure_estimate > 0, ("no pair of boundaries measured for the estimate rate"))
    endtask

    // -------------------------------------------------------------------------
    // stalls

    static task test_stalls();
      load_case("short");
      gap_per_mille = 120;
      table_mode = 0;
      for (int pass = 0; pass < 2; pass++) begin
        if (pass > 0) begin
          phase("replay after rst_n");
          bench::fresh_core();
        end
        run_records(0, rec_total - 1);
      end
      ready_random_per_mille = 0;
      `CHECK(report_plan_index >= 6, ("only %0d reports for the stall plan", report_plan_index))
    endtask

    // -------------------------------------------------------------------------
    // fields: a duplicate of record k plays a broken field before k itself

    // TABLE after an abort: slots below certain hold the record's entries,
    // slots below possible hold them or 0, the rest read 0.
    static task table_after_discard(input int rec, input int certain, input int possible,
                                    input string what);
      int slots;
      slots = rec_count(rec) + 1;
      if (slots > 64)
        slots = 64;
      apb_lock.get(1);
      apb_ops.delete();
      for (int j = 0; j < slots; j++)
        bench::apb_queue(1'b0, table_addr(j), '0);
      bench::apb_run();
      for (int j = 0; j < slots; j++) begin
        logic [31:0] seen;
        logic [31:0] entry;
        bit ok;
        seen = apb_ops[j].rdata;
        entry = rec_table(rec, j);
        if (j < certain)
          ok = seen === entry;
        else if (j < possible)
          ok = seen === entry || seen === '0;
        else
          ok = seen === '0;
        `CHECK(ok && apb_ops[j].error === 1'b0, ("%s: TABLE_%0d after the discard: seen %h, entry %h, %s",
                                                 what, j, seen, entry, j < certain ? "ranked" :
                                                 j < possible ? "perhaps ranked" : "not ranked"))
      end
      apb_lock.put(1);
    endtask

    static task duplicate_truncated(input int rec);
      int last_line;
      last_line = rand_range(1, rec_lines(rec) - 3);
      phase($sformatf("record %0d: truncated field, %0d of %0d lines, then its start", rec, last_line + 1,
                      rec_lines(rec)));
      bench::send_field(rec, rec_message(rec), last_line, 1'b0);
      bench::drive_idle(rand_range(10, 200));
      count_discarded++;
    endtask

    static task duplicate_overcounted(input int rec);
      int count;
      count = rec_count(rec) + rand_range(1, 6);
      if (count > 64)
        count = 64;
      phase($sformatf("record %0d: %0d subfields announced as %0d, then an abort", rec, rec_count(rec),
                      count));
      bench::send_field(rec, with_count(rec_message(rec), count), rec_lines(rec) - 1, 1'b0);
      bench::drive_idle(rand_range(60, 400));
      bench::send_abort(1'b1);
      bench::wait_awv_done();
      table_after_discard(rec, rec_count(rec), rec_count(rec), "overcounted field");
    endtask

    static task duplicate_abort_wait(input int rec);
      phase($sformatf("record %0d: abort in wait", rec));
      bench::drive_cycle(1'b0, random_samples(), 1'b1, rec_message(rec));
      sweep_number++;
      discard_pending_awv(drive_edge);
      expect_awv(AWV_START, drive_edge + 1, drive_edge + AWV_START_LIMIT, drive_edge, rec_awv(rec, 0));
      sweep_running = 1'b1;
      bench::drive_idle(rand_range(8, 60));
      bench::send_abort(1'b1);
      bench::wait_awv_done();
      table_after_discard(rec, 0, 0, "abort in wait");
    endtask

    static task duplicate_abort_measure(input int rec);
      int last_line;
      int done;
      last_line = rand_range(1, rec_lines(rec) - 3);
      phase($sformatf("record %0d: abort in measure after %0d of %0d lines", rec, last_line + 1,
                      rec_lines(rec)));
      bench::send_field(rec, rec_message(rec), last_line, 1'b0);
      done = field_slots_done;
      bench::drive_idle(rand_range(0, 4));
      bench::send_abort(1'b1);
      bench::wait_awv_done();
      table_after_discard(rec, done - 1, done + 1, "abort in measure");
    endtask

    // The last slot is ranked a few cycles after the last sample only at the
    // largest window starts, so an abort just after it may also find the
    // report begun. Then it is ignored and the report must be the record's own.
    static task duplicate_abort_settle(input int rec, output bit completed);
      longint abort_edge;
      int aborts_before;
      int reports_before;
      phase($sformatf("record %0d: abort in settle, window start %0d", rec, rec_window(rec) & 32'h3F));
      bench::send_field(rec, rec_message(rec), rec_lines(rec) - 1, 1'b1);
      bench::drive_cycle(1'b0, random_samples(), 1'b1, {14'(rand32()), 2'd3});
      abort_edge = drive_edge;
      aborts_before = awv_aborts_seen;
      reports_before = awv_reports_seen;
      discard_pending_awv(abort_edge);
      expect_awv(AWV_ABORT, abort_edge + 1, abort_edge + AWV_START_LIMIT, abort_edge, rx_centre_now);
      awv_queue[awv_queue.size() - 1].optional = 1'b1;
      while (!report_header_seen && core_edges < field_last_edge + FEEDBACK_LIMIT - 2)
        @(posedge core_sample);
      if (report_header_seen) begin
        phase("the report had begun, so the abort was ignored");
        bench::wait_report();
        bench::wait_awv_done();
        `CHECK(awv_reports_seen == reports_before + 1 && awv_aborts_seen == aborts_before,
               ("abort ignored in report: %0d report and %0d abort events on awv_valid",
                awv_reports_seen - reports_before, awv_aborts_seen - aborts_before))
        bench::complete_report(rec);
        completed = 1'b1;
      end else begin
        phase("the sweep was discarded in settle");
        report_armed = 1'b0;
        for (int i = awv_queue.size() - 1; i >= 0; i--) begin
          if (awv_queue[i].kind == AWV_REPORT)
            awv_queue.delete(i);
        end
        bench::wait_awv_done();
        `CHECK(awv_aborts_seen == aborts_before + 1 && awv_reports_seen == reports_before,
               ("abort in settle: %0d abort and %0d report events on awv_valid",
                awv_aborts_seen - aborts_before, awv_reports_seen - reports_before))
        count_discarded++;
        sweep_running = 1'b0;
        completed = 1'b0;
        table_after_discard(rec, rec_count(rec) - 1, rec_count(rec), "abort in settle");
      end
    endtask

    // the record's start goes out in the cycle of the duplicate's last sample
    static task duplicate_start_at_last(input int rec);
      phase($sformatf("record %0d: start in the cycle of the last sample", rec));
      bench::send_field(rec, rec_message(rec), rec_lines(rec) - 2, 1'b0);
      count_discarded++;
    endtask

    // record k with something during or after its report
    static task play_with(input int rec, input int kind);
      case (kind)
        1: begin
          phase($sformatf("record %0d: field longer than its count", rec));
          bench::send_field(rec, rec_message(rec), rec_lines(rec) - 1, 1'b1);
          repeat (rand_range(100, 700)) begin
            bench::drive_cycle(1'b1, random_samples(), 1'b0, '0);
            if (chance(120))
              bench::drive_idle(1);
          end
          bench::wait_report();
          bench::complete_report(rec);
        end
        2, 3: begin
          phase($sformatf("record %0d: %s during the report", rec, kind == 2 ? "abort" : "start"));
          plan_stall(REPORT_WORDS - 1, 100);
          bench::send_field(rec, rec_message(rec), rec_lines(rec) - 1, 1'b1);
          while (!report_header_seen)
            @(posedge core_sample);
          bench::wait_core(rand_range(4, 60));
          if (kind == 2) begin
            bench::send_abort(1'b0);
          end else begin
            bench::drive_cycle(chance(500), random_samples(), 1'b1, rec_message(rec));
            count_rejected++;
          end
          `CHECK(report_armed, ("the report ended before the message sent during it"))
          bench::wait_report();
          bench::complete_report(rec);
        end
        default: bench::play_reported(rec);
      endcase
      bench::check_after_report(rec);
      if (kind == 4) begin
        bench::wait_idle(IDLE_MARGIN + rand_range(0, 40));
        phase("abort in idle");
        bench::send_abort(1'b0);
        bench::wait_core(30);
      end
    endtask

    // broken: 1 truncated, 2 overcounted, 3 abort in wait, 4 abort in measure,
    // 5 abort in settle, 6 start at the last sample
    // during: 1 longer field, 2 abort in report, 3 start in report, 4 abort in idle
    static task run_fields(input string name, input int broken [4], input int during [4]);
      load_case(name);
      bench::fresh_core();
      phase($sformatf("%s from rst_n", name));
      for (int k = 0; k < rec_total; k++) begin
        bit completed;
        bench::wait_idle(IDLE_MARGIN + rand_range(0, 8));
        if (rec_commit(k))
          bench::commit_config(rec_window(k), rec_schedule(k));
        if (!rec_reported(k)) begin
          bench::play_cut(k, rec_cut(k));
          bench::drive_idle(rand_range(0, 20));
          phase($sformatf("record %0d discarded by an abort", k));
          bench::send_abort(1'b1);
          bench::wait_awv_done();
        end else begin
          completed = 1'b0;
          case (k < 4 ? broken[k] : 0)
            1: duplicate_truncated(k);
            2: duplicate_overcounted(k);
            3: duplicate_abort_wait(k);
            4: duplicate_abort_measure(k);
            5: duplicate_abort_settle(k, completed);
            6: duplicate_start_at_last(k);
            default: ;
          endcase
          if (completed)
            bench::check_after_report(k);
          else
            play_with(k, k < 4 ? during[k] : 0);
        end
      end
    endtask

    static task test_fields();
      gap_per_mille = 120;
      table_mode = 1;
      run_fields("short", '{6, 1, 2, 3}, '{1, 2, 3, 4});
      run_fields("discard", '{4, 0, 1, 2}, '{0, 0, 0, 0});
      run_fields("ends", '{0, 5, 6, 3}, '{0, 0, 0, 2});
    endtask

    // -------------------------------------------------------------------------
    // commit

    // A commit during a sweep: the sweep keeps its configuration, a second
    // commit is refused while the first is pending, and staging writes change
    // only the next commit.
    static task commit_during_sweep(input logic [31:0] window, input logic [31:0] schedule);
      logic [31:0] status;
      logic [31:0] junk_window;
      logic [31:0] junk_schedule;
      while (!(sweep_running && core_edges > field_message_edge + 20))
        @(posedge core_sample);
      phase("commit while the sweep runs");
      bench::expect_write(ADDR_WINDOW, window, 1'b0, "staging WINDOW");
      bench::expect_write(ADDR_SCHEDULE, schedule, 1'b0, "staging SCHEDULE");
      bench::expect_write(ADDR_COMMIT, rand32(), 1'b0, "commit during a sweep");
      bench::read_status(status);
      `CHECK(status[STATUS_PENDING] === 1'b1, ("commit_pending clear during the sweep: STATUS %h", status))

      // staging writes while pending
      junk_window = rand32() & WINDOW_MASK;
      junk_schedule = rand32() & SCHEDULE_MASK;
      bench::expect_write(ADDR_WINDOW, junk_window, 1'b0, "staging write while pending");
      bench::expect_write(ADDR_SCHEDULE, junk_schedule, 1'b0, "staging write while pending");
      if (junk_window[10:8] == 3'd7)
        junk_window[10:8] = 3'd6;
      bench::expect_read(ADDR_WINDOW, junk_window, "staging WINDOW read back");
      bench::expect_read(ADDR_SCHEDULE, junk_schedule, "staging SCHEDULE read back");
      phase("second commit in the same sweep");
      bench::expect_write(ADDR_COMMIT, rand32(), 1'b1, "commit while pending");
      bench::read_status(status);
      `CHECK(status[STATUS_PENDING] === 1'b1, ("commit_pending cleared by a refused commit: STATUS %h",
                                               status))
      `CHECK(sweep_running, ("the sweep ended before the commit sequence"))
    endtask

    // Hold fb_last, commit the next record's configuration, and let the
    // sweep end release_delay clk cycles after the commit's setup phase.
    static task commit_at_end(input int rec, input int release_delay);
      logic [31:0] window;
      logic [31:0] schedule;
      window = rec_window(rec + 1);
      schedule = rec_schedule(rec + 1);
      bench::send_field(rec, rec_message(rec), rec_lines(rec) - 1, 1'b1);
      while (!(report_armed && report_word >= REPORT_WORDS - 2))
        @(posedge core_sample);
      ready_hold = 1'b1;
      bench::expect_write(ADDR_WINDOW, window, 1'b0, "staging WINDOW");
      bench::expect_write(ADDR_SCHEDULE, schedule, 1'b0, "staging SCHEDULE");
      phase($sformatf("record %0d: commit, the sweep ends %0d clk cycles after its setup phase", rec,
                      release_delay));
      fork
        bench::expect_write(ADDR_COMMIT, rand32(), 1'b0, "commit at the end of a sweep");
        begin
          int setups;
          setups = apb_setups;
          while (apb_setups == setups)
            @(posedge core_drive);
          repeat (release_delay)
            @(posedge core_drive);
          ready_hold = 1'b0;
        end
      join
      bench::wait_report();
      bench::complete_report(rec);
      bench::wait_commit_applied();
      if (schedule[24])
        bench::load_centres(schedule);
      bench::check_after_report(rec);
    endtask

    static task test_commit();
      string names [4];
      int    firsts [4];
      int    offset;

      // a commit during a sweep, for the next record
      gap_per_mille = 120;
      table_mode = 1;
      load_case("ends");
      phase("ends: commit of record 1 during record 0");
      bench::commit_config(rec_window(0), rec_schedule(0));
      fork
        bench::play_reported(0);
        commit_during_sweep(rec_window(1), rec_schedule(1));
      join
      bench::wait_idle(0);
      phase("the pending commit is applied once the sweep ends");
      bench::wait_commit_applied();
      if (rec_schedule(1)[24])
        bench::load_centres(rec_schedule(1));
      bench::check_after_report(0);
      phase("record 1 runs with that commit");
      bench::wait_idle(IDLE_MARGIN);
      bench::play_reported(1);
      bench::check_after_report(1);
      run_records(2, rec_total - 1);

      // commits around the end of a sweep
      names = '{"fullscale", "impulse", "ends", "ends"};
      firsts = '{0, 0, 0, 2};
      offset = 8;
      for (int i = 0; i < 8; i++) begin
        int rec;
        rec = firsts[i % 4];
        load_case(names[i % 4]);
        bench::fresh_core();
        if (rec > 0)
          run_records(0, rec - 1);
        bench::wait_idle(IDLE_MARGIN);
        if (rec_commit(rec))
          bench::commit_config(rec_window(rec), rec_schedule(rec));
        `CHECK(rec_commit(rec + 1) && rec_reported(rec) && rec_reported(rec + 1),
               ("%s record %0d is no commit pair", names[i % 4], rec))
        commit_at_end(rec, offset);
        bench::wait_idle(IDLE_MARGIN);
        bench::play_reported(rec + 1);
        bench::check_after_report(rec + 1);
        offset += 3;
      end
    endtask

    // -------------------------------------------------------------------------
    // resets

    // The message one edge before the third edge after rst_n is ignored and
    // the one at the third edge starts the reset scenario's sweep.
    static task replay_first();
      while (core_edges < core_accept_edge - 3)
        @(posedge core_sample);
      `CHECK(core_edges == core_accept_edge - 3, ("late for the third edge after rst_n"))
      phase("start one edge early (ignored), then at the third edge after rst_n");
      bench::drive_cycle(1'b1, random_samples(), 1'b1, rec_message(0));
      `CHECK(drive_edge == core_accept_edge - 1, ("early message at edge %0d, the third edge is %0d",
                                                  drive_edge, core_accept_edge))
      bench::play_reported(0);
      `CHECK(field_message_edge == core_accept_edge, ("message at edge %0d, the third edge is %0d",
                                                      field_message_edge, core_accept_edge))
      bench::check_after_report(0);
    endtask

    // with a sweep started after the reset, the state is not checked
    static task check_reset_state(input string what, input bit idle);
      logic [31:0] status;
      bench::settled_status(status);
      `CHECK(status[STATUS_PENDING] === 1'b0 && status[STATUS_DEFAULTS] === 1'b1 &&
             status[STATUS_RESET] === 1'b0 && (!idle || status[6:4] === 3'd0),
             ("%s: STATUS expected pending 0, defaults 1, core_reset 0%s, seen %h", what,
              idle ? ", idle" : "", status))
      bench::expect_read(ADDR_COUNTS, '0, {what, ": COUNTS"});
      bench::expect_read(ADDR_CENTRES, '0, {what, ": CENTRES"});
      bench::expect_read(ADDR_RESULT, '0, {what, ": RESULT"});
      bench::expect_read(pair_addr(0), '0, {what, ": PAIR_0"});
      bench::expect_read(metric_addr(7), '0, {what, ": METRIC_7"});
    endtask

    // APB setup phase at the third pclk edge after presetn, or one edge early
    static task apb_after_presetn(input bit early);
      longint setup_edge;
      apb_lock.get(1);
      setup_edge = early ? apb_accept_edge - 1 : apb_accept_edge;
      while (apb_edges < setup_edge - 2) begin
        @(posedge apb_sample);
        setup_edge = early ? apb_accept_edge - 1 : apb_accept_edge;
      end
      @(posedge apb_drive);
      `CHECK(apb_edges + 1 == setup_edge, ("setup phase at pclk edge %0d, due at %0d", apb_edges + 1,
                                           setup_edge))
      apb_ops.delete();
      bench::apb_queue(1'b0, ADDR_ID, '0);
      apb_start_now = 1'b1;
      bench::apb_run();
      `CHECK(apb_ops[0].rdata === ID_VALUE && apb_ops[0].error === 1'b0,
             ("ID read with its setup phase %s after presetn: %h pslverr %b",
              early ? "at the second pclk edge" : "at the third pclk edge", apb_ops[0].rdata,
              apb_ops[0].error))
      if (early)
        `CHECK(apb_ops[0].cycles > 2, ("a setup phase before the third pclk edge completed without wait states"))
      apb_lock.put(1);
    endtask

    static function string reset_name(input int kind);
      case (kind)
        0: return "rst_n";
        1: return "presetn";
        default: return "both resets";
      endcase
    endfunction

    // reset kinds: 0 rst_n, 1 presetn, 2 both
    static task reset_pulse(input int kind);
      case (kind)
        0: bench::pulse_rst_n(RESET_MIN_NS);
        1: bench::pulse_presetn(RESET_MIN_NS);
        default: bench::pulse_both(RESET_MIN_NS);
      endcase
    endtask

    // A reset in every clk cycle of a commit's round trip. Afterwards the
    // handshake must be idle, a commit that presetn discarded must never be
    // applied later, and the next commit must go through.
    static task reset_in_round_trip(input int kind, input int delay);
      logic [31:0] status;
      logic [31:0] later;
      bit applied;
      if (kind != 0) begin
        bench::pulse_rst_n(RESET_MIN_NS);
        bench::wait_core_accept();
      end
      fork
        begin
          bit error;
          bench::apb_write(ADDR_COMMIT, rand32(), error);
        end
        begin
          int setups;
          setups = apb_setups;
          while (apb_setups == setups)
            @(posedge core_drive);
          repeat (delay)
            @(posedge core_drive);
          if (kind == 0) begin
            bench::pulse_rst_n(RESET_MIN_NS);
          end else begin
            int cycles;
            cycles = int'($ceil(RESET_MIN_NS / clk_period_ns));
            presetn = 1'b0;
            apb_accept_edge = NEVER;
            repeat (cycles)
              @(posedge core_drive);
            presetn = 1'b1;
          end
        end
      join
      bench::wait_apb_accept();
      bench::wait_core_accept();
      bench::settled_status(status);
      `CHECK(status[STATUS_PENDING] === 1'b0 && status[STATUS_RESET] === 1'b0,
             ("%s %0d cycles into a commit: STATUS %h", reset_name(kind), delay, status))
      applied = status[STATUS_DEFAULTS] === 1'b0;
      if (kind == 0)
        `CHECK(!applied, ("rst_n %0d cycles into a commit left core_defaults clear", delay))
      bench::wait_apb(8);
      bench::read_status(later);
      `CHECK(later[STATUS_DEFAULTS] === status[STATUS_DEFAULTS] && later[STATUS_PENDING] === 1'b0,
             ("%s %0d cycles into a commit: STATUS %h, later %h", reset_name(kind), delay, status,
              later))
      bench::expect_write(ADDR_WINDOW, 32'h0000_0203, 1'b0, "WINDOW after the reset");
      bench::expect_write(ADDR_COMMIT, rand32(), 1'b0, "commit after the reset");
      bench::wait_commit_applied();
    endtask

    static task test_resets();
      logic [31:0] status;

      gap_per_mille = 120;
      table_mode = 1;
      load_case("reset");
      `CHECK(rec_total == 1 && !rec_commit(0) && rec_reported(0), ("reset scenario is not one plain sweep"))
      phase("reset scenario once from the start");
      bench::play_reported(0);
      bench::check_after_report(0);

      // rst_n alone during a sweep and during a report
      phase("rst_n alone at its minimum length during a sweep");
      bench::send_field(0, rec_message(0), rec_lines(0) / 2, 1'b0);
      bench::pulse_rst_n(RESET_MIN_NS);
      fork
        replay_first();
        check_reset_state("after rst_n during a sweep", 1'b0);
      join
      phase("rst_n alone during a report");
      bench::fresh_core();
      ready_random_per_mille = 200;
      bench::send_field(0, rec_message(0), rec_lines(0) - 1, 1'b1);
      while (!(report_header_seen && report_word > 10))
        @(posedge core_sample);
      bench::wait_core(rand_range(0, 60));
      bench::pulse_rst_n(RESET_MIN_NS);
      ready_random_per_mille = 0;
      fork
        replay_first();
        check_reset_state("after rst_n during a report", 1'b0);
      join

      // no port takes a transfer while its logic is in reset
      phase("messages and samples while rst_n is low are ignored");
      fork
        bench::pulse_rst_n(RESET_MIN_NS);
        begin
          bench::wait_core(10);
          bench::drive_cycle(1'b1, random_samples(), 1'b1, rec_message(0));
          bench::drive_cycle(1'b1, random_samples(), 1'b0, '0);
          bench::wait_core(20);
          bench::drive_cycle(1'b1, random_samples(), 1'b1, rec_message(0));
        end
      join
      replay_first();

      // presetn alone: the core runs on
      phase("presetn alone at its minimum length during a sweep");
      bench::fresh_core();
      fork
        bench::play_reported(0);
        begin
          bench::wait_core(rand_range(100, 600));
          bench::pulse_presetn(RESET_MIN_NS);
          apb_after_presetn(1'b0);
        end
      join
      bench::check_after_report(0);
      phase("presetn alone during a report");
      bench::fresh_core();
      fork
        bench::play_reported(0);
        begin
          while (!report_header_seen)
            @(posedge core_sample);
          bench::pulse_presetn(RESET_MIN_NS);
          apb_after_presetn(1'b1);
        end
      join
      bench::check_after_report(0);
      bench::expect_read(ADDR_WINDOW, WINDOW_RESET, "WINDOW after presetn");
      bench::expect_read(ADDR_SCHEDULE, SCHEDULE_RESET, "SCHEDULE after presetn");
      phase("presetn while idle refreshes the copies with the last result");
      bench::pulse_presetn(RESET_MIN_NS);
      bench::check_after_report(0);

      phase("a transfer started while presetn is low completes after it");
      fork
        bench::pulse_presetn(RESET_MIN_NS + 30.0);
        begin
          bench::wait_apb(2);
          apb_ops.delete();
          bench::apb_queue(1'b0, ADDR_ID, '0);
          bench::apb_run();
          `CHECK(apb_ops[0].rdata === ID_VALUE && apb_ops[0].error === 1'b0,
                 ("ID read across presetn: %h pslverr %b", apb_ops[0].rdata, apb_ops[0].error))
          `CHECK(presetn === 1'b1 && apb_edges >= apb_accept_edge - 1,
                 ("a transfer completed while presetn was low"))
        end
      join

      // both together
      phase("both resets together at their minimum length during a sweep");
      bench::send_field(0, rec_message(0), rec_lines(0) - 3, 1'b0);
      bench::pulse_both(RESET_MIN_NS);
      fork
        replay_first();
        apb_after_presetn(1'b0);
      join

      // commits and the core reset
      phase("commit while the core is in reset");
      fork
        bench::pulse_rst_n(RESET_MIN_NS * 8);
        begin
          int polls;
          polls = 0;
          do begin
            bench::read_status(status);
            polls++;
          end while (status[STATUS_RESET] !== 1'b1 && polls < 10);
          `CHECK(status[STATUS_RESET] === 1'b1, ("core_reset not seen while rst_n is low: STATUS %h", status))
          bench::expect_write(ADDR_COMMIT, rand32(), 1'b1, "commit while core_reset");
          apb_lock.get(1);
          apb_ops.delete();
          bench::apb_queue(1'b0, table_addr(rand_range(0, 63)), '0);
          bench::apb_run();
          apb_lock.put(1);
        end
      join
      check_reset_state("after the refused commit", 1'b1);
      phase("commit written as rst_n falls");
      fork
        begin
          bit error;
          bench::apb_write(ADDR_COMMIT, rand32(), error);
        end
        begin
          bench::wait_core(rand_range(0, 25));
          bench::pulse_rst_n(RESET_MIN_NS);
        end
      join
      check_reset_state("after a commit as rst_n fell", 1'b1);

      // each reset alone after one and two commits
      for (int commits = 1; commits <= 2; commits++) begin
        load_case("parity");
        phase($sformatf("presetn alone after %0d commit(s)", commits));
        bench::fresh_core();
        for (int c = 0; c < commits; c++)
          bench::commit_config(rec_window(0), rec_schedule(0));
        bench::pulse_presetn(RESET_MIN_NS);
        bench::settled_status(status);
        `CHECK(status[STATUS_DEFAULTS] === 1'b0 && status[STATUS_PENDING] === 1'b0,
               ("presetn after %0d commit(s): STATUS %h", commits, status))
        bench::play_reported(0);
        bench::check_after_report(0);

        phase($sformatf("rst_n alone after %0d commit(s)", commits));
        bench::wait_idle(IDLE_MARGIN);
        for (int c = 0; c < commits; c++)
          bench::commit_config(rec_window(0), rec_schedule(0) & ~LOAD_CENTRES);
        bench::pulse_rst_n(RESET_MIN_NS);
        bench::settled_status(status);
        `CHECK(status[STATUS_DEFAULTS] === 1'b1 && status[STATUS_PENDING] === 1'b0,
               ("rst_n after %0d commit(s): STATUS %h", commits, status))
        load_case("reset");
        bench::play_reported(0);
        bench::check_after_report(0);
      end

      // presetn while a commit waits for the sweep to end
      phase("presetn during a pending commit");
      bench::fresh_core();
      fork
        bench::play_reported(0);
        begin
          while (field_slots_done < 1)
            @(posedge core_sample);
          bench::expect_write(ADDR_WINDOW, 32'h0000_0305, 1'b0, "staging WINDOW");
          bench::expect_write(ADDR_COMMIT, rand32(), 1'b0, "commit during the sweep");
          bench::read_status(status);
          `CHECK(status[STATUS_PENDING] === 1'b1, ("commit_pending clear during the sweep: STATUS %h", status))
          bench::pulse_presetn(RESET_MIN_NS);
          bench::wait_apb_accept();
          bench::read_status(status);
          `CHECK(status[STATUS_PENDING] === 1'b0, ("commit_pending survives presetn: STATUS %h", status))
        end
      join
      bench::check_after_report(0);
      bench::wait_idle(IDLE_MARGIN);
      bench::settled_status(status);
      `CHECK(status[STATUS_DEFAULTS] === 1'b1, ("a commit discarded by presetn was applied: STATUS %h",
                                                status))

      // resets in every cycle of a commit round trip
      phase("rst_n in each cycle of a commit round trip");
      for (int delay = 0; delay <= 60; delay++)
        reset_in_round_trip(0, delay);
      phase("presetn in each cycle of a commit round trip");
      for (int delay = 0; delay <= 60; delay++)
        reset_in_round_trip(1, delay);

      // from random states
      for (int i = 0; i < 4; i++) begin
        int kind;
        kind = i % 3;
        phase($sformatf("%s at a random point of the reset scenario", reset_name(kind)));
        bench::fresh_core();
        ready_random_per_mille = 150;
        gap_per_mille = rand_range(0, 300);
        fork
          bench::play_reported(0);
          begin
            bench::wait_core(rand_range(0, 1800));
            if (report_armed || sweep_running || kind == 1)
              reset_pulse(kind);
          end
        join
        ready_random_per_mille = 0;
        gap_per_mille = 120;
        bench::wait_apb_accept();
        if (kind != 1 && last_report_rec < 0) begin
          bench::wait_core_accept();
          phase("reset scenario again");
          bench::play_reported(0);
        end
        bench::check_after_report(0);
      end
    endtask

    // -------------------------------------------------------------------------
    // extremes and gaps

    static task test_extremes();
      gap_per_mille = 120;
      table_mode = 1;
      ready_random_per_mille = 20;
      run_case_fresh("fullscale");
      run_case_fresh("ends");
      run_case_fresh("parity");
      run_case_fresh("impulse");
      ready_random_per_mille = 0;
    endtask

    static task test_gaps();
      gap_per_mille = 150;
      boundary_gap_per_mille = 1000;
      long_gap_per_mille = 150;
      noise_per_mille = 300;
      table_mode = 1;
      run_case_fresh("impulse");
      run_case_fresh("short");
      run_case_fresh("slots");
      noise_per_mille = 0;
    endtask

    // -------------------------------------------------------------------------
    // restart

    // Discard the long sweep by the short sweep's start, sampled offset clk
    // edges after the last sample of the last slot sent (before it if negative).
    static task restart_at(input int offset);
      int cut_slot;
      int last;
      if (rec_commit(0))
        bench::commit_config(rec_window(0), rec_schedule(0));
      cut_slot = rec_cut(0) - 1;
      last = slot_last_line(message_offset(rec_message(0)), cut_slot);
      if (offset <= 0) begin
        bench::send_field(0, rec_message(0), last + offset - 1, 1'b0);
      end else begin
        bench::send_field(0, rec_message(0), last, 1'b0);
        bench::drive_idle(offset - 1);
      end
      count_discarded++;
      bench::play_reported(1);
      bench::check_after_report(1);
      bench::expect_read(table_addr(cut_slot), '0, $sformatf("TABLE_%0d after the restart", cut_slot));
      for (int i = 1; i <= 8; i++)
        `CHECK(rec_report(1, i)[53:48] != 6'(cut_slot), ("the case names slot %0d", cut_slot))
    endtask

    static task test_restart();
      load_case("restart");
      `CHECK(rec_total == 2 && !rec_reported(0) && rec_reported(1) && rec_cut(0) >= 1,
             ("restart scenario is not a discarded sweep and a short one"))
      table_mode = 1;
      gap_per_mille = 120;
      phase($sformatf("discard after slot %0d, 5 cycles after its last sample", rec_cut(0) - 1));
      restart_at(5);
      gap_per_mille = 0;
      foreach (restart_offsets[i]) begin
        phase($sformatf("restart at offset %0d from the last sample of slot %0d", restart_offsets[i],
                        rec_cut(0) - 1));
        bench::fresh_core();
        restart_at(restart_offsets[i]);
      end
    endtask

    // -------------------------------------------------------------------------
    // apb

    // every register at its reset value
    static task check_reset_values();
      apb_lock.get(1);
      apb_ops.delete();
      bench::apb_queue(1'b0, ADDR_ID, '0);
      bench::apb_queue(1'b0, ADDR_WINDOW, '0);
      bench::apb_queue(1'b0, ADDR_SCHEDULE, '0);
      bench::apb_queue(1'b0, ADDR_STATUS, '0);
      bench::apb_queue(1'b0, ADDR_COUNTS, '0);
      for (int i = 0; i < RESULT_WORDS; i++)
        bench::apb_queue(1'b0, result_addr(i), '0);
      for (int j = 0; j < 64; j++)
        bench::apb_queue(1'b0, table_addr(j), '0);
      bench::apb_run();
      for (int i = 0; i < apb_ops.size(); i++) begin
        logic [31:0] expected;
        case (i)
          0: expected = ID_VALUE;
          1: expected = WINDOW_RESET;
          2: expected = SCHEDULE_RESET;
          3: expected = 32'h0000_0002;
          default: expected = '0;
        endcase
        `CHECK(apb_ops[i].error === 1'b0 && apb_ops[i].rdata === expected,
               ("reset value of 0x%03h: expected %h, seen %h pslverr %b", apb_ops[i].addr, expected,
                apb_ops[i].rdata, apb_ops[i].error))
      end
      apb_lock.put(1);
    endtask

    // writes to read-only registers and any access to an unused address
    static task check_refused();
      logic [11:0] refused [$];
      refused = '{ADDR_ID, ADDR_STATUS, ADDR_COUNTS, ADDR_CENTRES, ADDR_RESULT, pair_addr(0),
                  metric_addr(7), table_addr(0), table_addr(63)};
      foreach (refused[i])
        bench::expect_write(refused[i] | 12'(rand_range(0, 3)), rand32(), 1'b1,
                            "write to a read-only register");
      refused = '{12'h01C, 12'h024, 12'h03C, 12'h080, 12'h0FC, 12'h200, 12'h3FC, 12'h500, 12'h7F8,
                  12'hFFC, 12'(rand_range(12'h090, 12'h3FF)), 12'(rand_range(12'h500, 12'hFFF))};
      foreach (refused[i]) begin
        logic [31:0] data;
        bit error;
        bench::expect_write(refused[i], rand32(), 1'b1, "write to an unused address");
        bench::apb_read(refused[i], data, error);
        `CHECK(error === 1'b1 && data === '0, ("read of unused 0x%03h: prdata %h pslverr %b", refused[i],
                                               data, error))
      end
    endtask

    // Read RESULT, one pair word, its metric and RESULT again, round after
    // round around the start of a report. With equal sequence numbers the
    // words belong to that sweep. The registers change within 20 pclk cycles
    // of the header word and never before it.
    static task results_while_updating(input int rec);
      logic [31:0] old_results [RESULT_WORDS];
      logic [7:0]  old_sequence;
      logic [7:0]  new_sequence;
      int          rounds;
      int          mixed;
      for (int i = 0; i < RESULT_WORDS; i++)
        old_results[i] = last_results[i];
      old_sequence = old_results[0][7:0];
      new_sequence = rec_result(rec, 0)[7:0];
      rounds = 0;
      mixed = 0;
      while (!report_header_seen || $realtime < report_header_time + 30 * pclk_period_ns) begin
        int word [2];
        logic [7:0] first;
        logic [7:0] second;
        word[0] = 1 + 2 * (rounds % 8);
        word[1] = word[0] + 1;
        apb_lock.get(1);
        apb_ops.delete();
        bench::apb_queue(1'b0, ADDR_RESULT, '0);
        bench::apb_queue(1'b0, result_addr(word[0]), '0);
        bench::apb_queue(1'b0, result_addr(word[1]), '0);
        bench::apb_queue(1'b0, ADDR_RESULT, '0);
        bench::apb_run();
        first = apb_ops[0].rdata[7:0];
        second = apb_ops[3].rdata[7:0];
        `CHECK(first == second || (first == old_sequence && second == new_sequence),
               ("RESULT sequence went from %0d to %0d, expected %0d or %0d", first, second, old_sequence,
                new_sequence))
        if (first == second) begin
          for (int i = 0; i < 3; i++) begin
            int index;
            logic [31:0] expected;
            index = i == 0 ? 0 : word[i - 1];
            expected = first == new_sequence ? rec_result(rec, index) : old_results[index];
            `CHECK(apb_ops[i].rdata === expected && (first == new_sequence || first == old_sequence),
                   ("register 0x%03h read with sequence %0d: expected %h, seen %h", result_addr(index),
                    first, expected, apb_ops[i].rdata))
          end
        end else begin
          mixed++;
        end
        for (int i = 0; i < 4; i += 3) begin
          if (!report_header_seen || apb_ops[i].done_time < report_header_time)
            `CHECK(apb_ops[i].rdata[7:0] == old_sequence, ("RESULT changed before the report began"))
          if (report_header_seen && apb_ops[i].setup_time > report_header_time + COPY_AGE_LIMIT * pclk_period_ns)
            `CHECK(apb_ops[i].rdata[7:0] == new_sequence,
                   ("RESULT still at sequence %0d %0.1f ns after the header word", apb_ops[i].rdata[7:0],
                    apb_ops[i].setup_time - report_header_time))
        end
        apb_lock.put(1);
        rounds++;
      end
      phase($sformatf("record %0d: %0d rounds of result reads around the report, %0d across the change",
                      rec, rounds, mixed));
    endtask

    // STATUS.state in the middle of a long stretch of one state
    static task expect_state(input logic [2:0] state, input string what);
      logic [31:0] status;
      bench::read_status(status);
      `CHECK(status[6:4] === state, ("STATUS.state %s: expected %0d, seen %0d", what, state, status[6:4]))
    endtask

    // Read TABLE_0 and TABLE_1 in turn, back to back, while the later slots
    // are ranked. The read loop keeps a fixed period, and the slots end
    // 320 + slot_end_idle clk cycles apart, a count with no factor in common
    // with it, so the ranking of each slot meets another cycle of the loop.
    static task table_reads_racing(input int rec, input string what);
      bit          seen_new [2];
      int          reads;
      int          total;
      real         period;
      logic [31:0] first [2];
      for (int j = 0; j < 2; j++) begin
        seen_new[j] = 1'b0;
        first[j] = rec_table(rec, j);
      end
      `CHECK(first[0] !== first[1], ("%s: TABLE_0 and TABLE_1 hold the same entry", what))
      while (!(sweep_running && field_slots_done >= 2))
        @(posedge core_sample);

      // measure the loop, then read until the last slot
      reads = 4;
      total = 0;
      period = 0.0;
      for (int batch = 0; batch < 2; batch++) begin
        apb_lock.get(1);
        apb_ops.delete();
        for (int i = 0; i < reads; i++)
          bench::apb_queue(1'b0, table_addr(i % 2), '0);
        bench::apb_run();
        for (int i = 0; i < reads; i++) begin
          logic [31:0] seen;
          int          slot;
          slot = i % 2;
          seen = apb_ops[i].rdata;
          `CHECK(apb_ops[i].error === 1'b0 && (seen === first[slot] || (seen === '0 && !seen_new[slot])),
                 ("%s: TABLE_%0d read back to back: seen %h, expected 0 or %h%s", what, slot, seen,
                  first[slot], seen_new[slot] ? " (entry read before)" : ""))
          if (seen === first[slot])
            seen_new[slot] = 1'b1;
        end
        if (batch == 0)
          period = (apb_ops[reads - 1].setup_time - apb_ops[0].setup_time) / real'(reads - 1);
        apb_lock.put(1);
        total += reads;
        if (batch == 0) begin
          int cycles;
          cycles = (rec_count(rec) - field_slots_done) * (320 + slot_end_idle);
          reads = 2 * (cycles / (2 * int'(period / clk_period_ns))) + 2;
        end
      end
      phase($sformatf("%s: %0d TABLE reads, one every %0.1f ns, slots %0d clk cycles apart", what, total,
                      period, 320 + slot_end_idle));
    endtask

    // Change the period in a function of its own, for the same reason as
    // release_sender. Call it at a drive point, so that no cycle gets shorter.
    static function void set_pclk_period(input real period);
      pclk_period_ns = period;
    endfunction

    // Read the copies back to back with pclk slightly slower than a tenth of
    // clk, so that the pclk edges move through every phase of clk. A pclk of
    // exactly ten clk periods keeps one phase and hides faults of the
    // handshakes that depend on it. The core is idle and no reset is pulsed,
    // since the minimum reset length is given in pclk periods.
    static task copies_with_drift(input real period, input int rounds);
      logic [31:0] counts;
      logic [31:0] status;
      @(posedge apb_drive);
      set_pclk_period(period);
      counts = {8'h00, count_rejected, count_discarded, count_completed};
      for (int round = 0; round < rounds; round++) begin
        apb_lock.get(1);
        apb_ops.delete();
        bench::apb_queue(1'b0, ADDR_COUNTS, '0);
        bench::apb_queue(1'b0, ADDR_STATUS, '0);
        bench::apb_queue(1'b0, ADDR_CENTRES, '0);
        bench::apb_queue(1'b0, ADDR_RESULT, '0);
        bench::apb_run();
        `CHECK(apb_ops[0].error === 1'b0 && apb_ops[0].rdata === counts,
               ("pclk at %0.2f ns, round %0d: COUNTS expected %h, seen %h", period, round, counts,
                apb_ops[0].rdata))
        `CHECK(apb_ops[1].error === 1'b0 && apb_ops[1].rdata === 32'h0000_0000,
               ("pclk at %0.2f ns, round %0d: STATUS expected idle with nothing pending, seen %h", period,
                round, apb_ops[1].rdata))
        `CHECK(apb_ops[2].error === 1'b0 && apb_ops[2].rdata === last_results[RESULT_WORDS - 1],
               ("pclk at %0.2f ns, round %0d: CENTRES expected %h, seen %h", period, round,
                last_results[RESULT_WORDS - 1], apb_ops[2].rdata))
        `CHECK(apb_ops[3].error === 1'b0 && apb_ops[3].rdata === last_results[0],
               ("pclk at %0.2f ns, round %0d: RESULT expected %h, seen %h", period, round, last_results[0],
                apb_ops[3].rdata))
        apb_lock.put(1);
      end
      bench::expect_write(ADDR_COMMIT, rand32(), 1'b0, "commit with pclk drifting");
      bench::wait_commit_applied();
      bench::read_status(status);
      `CHECK(status === 32'h0000_0000, ("STATUS after a commit with pclk drifting: %h", status))
      @(posedge apb_drive);
      set_pclk_period(10.0);
    endtask

    static task test_apb();
      logic [31:0] status;

      phase("reset values");
      check_reset_values();

      phase("staging registers, reserved bits and the ignored address bits");
      bench::expect_write(ADDR_WINDOW, 32'hFFFF_FFFF, 1'b0, "WINDOW");
      bench::expect_read(ADDR_WINDOW, 32'h0000_063F, "WINDOW with shift 7");
      bench::expect_write(ADDR_WINDOW | 12'h2, 32'h0000_0507, 1'b0, "WINDOW at 0x006");
      bench::expect_read(ADDR_WINDOW | 12'h3, 32'h0000_0507, "WINDOW at 0x007");
      bench::expect_write(ADDR_SCHEDULE | 12'h1, 32'hFFFF_FFFF, 1'b0, "SCHEDULE at 0x009");
      bench::expect_read(ADDR_SCHEDULE, SCHEDULE_MASK, "SCHEDULE");
      bench::expect_write(ADDR_SCHEDULE, 32'h0000_0000, 1'b0, "SCHEDULE");

      phase("refused transfers");
      check_refused();
      bench::expect_read(ADDR_ID, ID_VALUE, "ID after refused writes");
      bench::expect_read(ADDR_WINDOW, 32'h0000_0507, "WINDOW after refused writes");
      bench::read_status(status);
      `CHECK(status === 32'h0000_0002, ("STATUS after refused writes: %h", status))

      // sweeps with reads of every kind alongside
      load_case("slots");
      gap_per_mille = 120;
      table_mode = 1;
      table_full = 1'b1;
      for (int k = 0; k < rec_total; k++) begin
        bench::wait_idle(IDLE_MARGIN);
        `CHECK(rec_reported(k), ("slots record %0d is discarded", k))
        if (rec_commit(k))
          bench::commit_config(rec_window(k), rec_schedule(k));
        hold_after_message = k == 0 ? 400 : 0;
        phase($sformatf("slots record %0d with TABLE, RESULT and STATUS reads during the sweep", k));
        fork
          bench::play_reported(k);
          begin
            if (k == 0) begin
              while (!sweep_running)
                @(posedge core_sample);
              bench::wait_core(300);
              expect_state(3'd1, "while waiting for subfield 0");
            end
            while (!(field_slots_done >= 2 && core_edges > field_message_edge + 700))
              @(posedge core_sample);
            if (field_slots_done < rec_count(k) - 1)
              expect_state(3'd2, "while measuring");

            // a commit now waits for the end of the sweep
            bench::expect_write(ADDR_COMMIT, rand32(), 1'b0, "commit of the same configuration");
            bench::expect_write(ADDR_COMMIT, rand32(), 1'b1, "commit while pending");
            bench::table_reads_during(k, 1, rec_count(k) + 1, $sformatf("slots record %0d", k));
            while (field_slots_done < rec_count(k) - 1)
              @(posedge core_sample);
            if (k == 1)
              plan_stall(3, 600);
            results_while_updating(k);
            if (k == 1)
              expect_state(3'd4, "during a stalled report");
          end
        join
        hold_after_message = 0;
        bench::wait_commit_applied();
        bench::check_after_report(k);
        bench::wait_apb(COPY_AGE_LIMIT + 2);
        expect_state(3'd0, "when idle");
      end

      // TABLE reads that meet the ranking of a slot
      load_case("workload");
      bench::fresh_core();
      gap_per_mille = 0;
      for (int k = 0; k < 2; k++) begin
        bench::wait_idle(IDLE_MARGIN);
        slot_end_idle = k == 0 ? 3 : 1;
        if (rec_commit(k))
          bench::commit_config(rec_window(k), rec_schedule(k));
        phase($sformatf("workload record %0d with TABLE_0 and TABLE_1 read back to back", k));
        fork
          bench::play_reported(k);
          table_reads_racing(k, $sformatf("workload record %0d", k));
        join
        bench::check_after_report(k);
      end
      slot_end_idle = 0;
      gap_per_mille = 120;

      // copies while pclk drifts against clk
      bench::wait_idle(IDLE_MARGIN);
      phase("copies read back to back with pclk at 10.07 ns");
      copies_with_drift(10.07, 40);
    endtask

    // -------------------------------------------------------------------------
    // stale

    // Discard a full-scale field while its stale slot's window is still in the
    // pipeline, then send messages with rx_valid low and the weak sweep of the
    // next record. Edges count from window_edge, the edge that samples the
    // line with the stale slot's last window sample. The field is sent up to
    // tail lines after that line (before it if negative), the messages go out
    // at the edges given and the last start at start_edge, and the weak
    // field's line 0 is sampled at resume_edge.
    static task stale_placement(input int first, input int tail, input int edges [$],
                                input logic [15:0] messages [$], input int start_edge,
                                input int resume_edge, input string what);
      int          last;
      int          stale_slot;
      int          window_line;
      longint      window_edge;
      bit          running;
      logic [5:0]  sls_base;
      logic [63:0] header;

      last = first + 1;
      stale_slot = rec_cut(first) - 1;
      window_line = (message_offset(rec_message(first)) + 640 * stale_slot + 511 +
                     int'(rec_window(first)[5:0]) + 15) >> 1;
      sls_base = rec_schedule(last)[5:0];
      bench::wait_idle(IDLE_MARGIN);
      phase($sformatf("records %0d and %0d from rst_n: %s, slot %0d's window in the pipeline", first, last,
                      what, stale_slot));
      bench::fresh_core();
      if (rec_commit(first))
        bench::commit_config(rec_window(first), rec_schedule(first));

      // send the full-scale field without gaps, so that line n is sampled at n edges after the message
      gap_per_mille = 0;
      bench::send_field(first, rec_message(first), window_line + tail, 1'b0);
      window_edge = field_message_edge + longint'(window_line);
      running = 1'b1;

      // messages in cycles without samples
      foreach (messages[i]) begin
        logic [15:0] message;
        message = messages[i];
        if (message[1:0] == 2'd3)
          message[15:2] = 14'(rand32());
        bench::drive_idle(int'(window_edge + longint'(edges[i]) - drive_edge - 1));
        bench::drive_cycle(1'b0, '0, 1'b1, message);
        `CHECK(drive_edge == window_edge + longint'(edges[i]),
               ("%s: message %0d at edge %0d, due at %0d", what, i, drive_edge,
                window_edge + longint'(edges[i])))
        if (message[1:0] == 2'd3) begin
          if (running) begin
            discard_pending_awv(drive_edge);
            expect_awv(AWV_ABORT, drive_edge + 1, drive_edge + AWV_START_LIMIT, drive_edge, rx_centre_now);
            count_discarded++;
          end
          running = 1'b0;
        end else begin
          if (running)
            count_discarded++;
          discard_pending_awv(drive_edge);
          sweep_number++;
          expect_awv(AWV_START, drive_edge + 1, drive_edge + AWV_START_LIMIT, drive_edge,
                     message[1:0] == 2'd0 ? sls_base : rx_centre_now);
          running = 1'b1;
        end
      end

      // the weak sweep, its start alone and its field after the gap
      bench::drive_idle(int'(window_edge + longint'(start_edge) - drive_edge - 1));
      if (running)
        count_discarded++;
      set_message_lead(resume_edge - start_edge);
      gap_per_mille = 120;
      bench::play_reported(last);
      set_message_lead(0);
      `CHECK(field_message_edge == window_edge + longint'(start_edge),
             ("%s: last start at edge %0d, due at %0d", what, field_message_edge,
              window_edge + longint'(start_edge)))
      header = rec_report(last, 0);
      phase($sformatf("report of record %0d: %0d pairs, rank 0 slot %0d, metric %0d", last, header[19:16],
                      rec_report(last, 1)[53:48], rec_report(last, 1)[23:0]));
      bench::check_after_report(last);
    endtask

    static task test_stale();
      load_case("stale");
      `CHECK(rec_total == 14, ("stale scenario holds %0d records, 14 expected", rec_total))
      table_mode = 1;

      // long gap, four starts 40 cycles apart
      stale_placement(0, 2, '{4, 44, 84}, '{16'h0004, 16'h0004, 16'h0004}, 124, 205,
                      "long gap, four starts");
      stale_placement(2, 2, '{4, 44, 84}, '{16'h0003, 16'h0004, 16'h0003}, 124, 205,
                      "long gap, abort, start, abort, start");

      // short gap, four starts at the minimum spacing
      stale_placement(4, 3, '{5, 9, 13}, '{16'hBE09, 16'h0C08, 16'h9C04}, 17, 22,
                      "18-cycle gap, four starts 4 cycles apart");

      // messages from the cycle after the window, field right after the last start
      stale_placement(6, 0, '{1, 5, 9}, '{16'h0003, 16'h0004, 16'hC802}, 13, 14,
                      "abort in the next cycle, three starts 4 cycles apart");

      // eight messages, one of them an abort in idle
      stale_placement(8, 8, '{9, 13, 20, 31, 35, 60, 64}, '{16'h1111, 16'h0003, 16'h00FC, 16'h0003,
                      16'h0003, 16'hFE06, 16'h0100}, 70, 100, "eight messages after 8 more lines");

      // the stale slot beyond the count of the last sweep
      stale_placement(10, 3, '{5, 9, 13}, '{16'h0004, 16'h0003, 16'h0008}, 17, 22,
                      "stale slot 1, last sweep of one subfield");

      // the window still open when the samples stop
      stale_placement(12, -6, '{4, 14, 24}, '{16'h0004, 16'h0004, 16'h0003}, 34, 37,
                      "window open, 6 lines short");
    endtask

    // -------------------------------------------------------------------------
    // race

    // phase of the pclk edges against clk, read at an APB drive point
    static function real pclk_fraction();
      real edges;
      edges = ($realtime - 0.2 * pclk_period_ns - 1.0) / clk_period_ns;
      return edges - $floor(edges);
    endfunction

    // Move the pclk edges to fraction of a clk period by stretching one pclk
    // cycle while both sides are quiet.
    static task move_pclk_phase(input real fraction);
      real delta;
      apb_lock.get(1);
      @(posedge apb_drive);
      delta = fraction - pclk_fraction();
      if (delta < 0.0)
        delta = delta + 1.0;
      set_pclk_period(10.0 + delta * clk_period_ns);
      @(posedge apb_drive);
      set_pclk_period(10.0);
      @(posedge apb_drive);
      phase($sformatf("pclk edges now %0.2f of a clk period after clk edges", pclk_fraction()));
      apb_lock.put(1);
    endtask

    static function string awv_list(input int rec);
      string text;
      text = "";
      for (int i = 0; i <= rec_count(rec); i++) begin
        if (i > 0)
          text = {text, " "};
        text = {text, $sformatf("%0d", rec_awv(rec, i))};
      end
      return text;
    endfunction

    static function string captured_awv_list();
      string text;
      text = "";
      foreach (captured_awv_value[i]) begin
        if (i > 0)
          text = {text, " "};
        text = {text, $sformatf("%0d at %0d", captured_awv_value[i], captured_awv_edge[i])};
      end
      return text;
    endfunction

    // First difference between the captured sweep and record rec, or "".
    static function string race_difference(input int rec, input longint message_edge);
      int count;
      count = rec_count(rec);
      if (captured_awv_value.size() != count + 1)
        return $sformatf("%0d awv events, %0d due", captured_awv_value.size(), count + 1);
      for (int i = 0; i <= count; i++) begin
        longint earliest;
        longint latest;
        if (i == 0) begin
          earliest = message_edge + 1;
          latest = message_edge + AWV_START_LIMIT;
        end else if (i < count) begin
          earliest = slot_last_edges[i - 1] + AWV_BOUNDARY_LATENCY;
          latest = earliest;
        end else begin
          earliest = captured_header_edge;
          latest = earliest;
        end
        if (captured_awv_value[i] !== rec_awv(rec, i) || captured_awv_edge[i] < earliest ||
            captured_awv_edge[i] > latest)
          return $sformatf("awv event %0d: awv_idx %0d at edge %0d, due %0d at edges %0d to %0d", i,
                           captured_awv_value[i], captured_awv_edge[i], rec_awv(rec, i), earliest, latest);
      end
      if (captured_words.size() != REPORT_WORDS)
        return $sformatf("%0d report words, %0d due", captured_words.size(), REPORT_WORDS);
      for (int i = 0; i < REPORT_WORDS; i++) begin
        if (captured_words[i] !== rec_report(rec, i) || captured_last[i] !== (i == REPORT_WORDS - 1))
          return $sformatf("report word %0d: %h last %b, due %h", i, captured_words[i], captured_last[i],
                           rec_report(rec, i));
      end
      if (captured_header_edge - slot_last_edges[count - 1] > FEEDBACK_LIMIT)
        return $sformatf("header %0d edges after the last sample",
                         captured_header_edge - slot_last_edges[count - 1]);
      return "";
    endfunction

    // One sweep of record old_rec's field, with pready of the commit of new_rec's
    // configuration raised rel clk edges before the edge that samples the
    // start (after it if negative). The events, words and registers must all
    // come from one of the two records. Gives 0 for old, 1 for new and -1 for
    // neither.
    static task race_once(input int old_rec, input int new_rec, input int rel, input bit registers,
                          input string what, output int outcome, output longint seen_rel);
      bit          error;
      longint      latency;
      longint      base;
      longint      target;
      longint      cycle;
      int          lead;
      int          chosen;
      apb_op_t     commit_op;
      string       difference [2];

      // the configuration in force, and the commit's setup-to-completion time
      bench::fresh_core();
      bench::expect_write(ADDR_WINDOW, rec_window(old_rec), 1'b0, "race, old WINDOW");
      bench::expect_write(ADDR_SCHEDULE, rec_schedule(old_rec), 1'b0, "race, old SCHEDULE");
      bench::apb_write(ADDR_COMMIT, rand32(), error);
      latency = apb_ops[0].done_clk_edge - apb_ops[0].setup_clk_edge;
      `CHECK(error === 1'b0, ("%s: commit of the old configuration refused", what))
      bench::wait_commit_applied();
      bench::load_centres(rec_schedule(old_rec));
      bench::expect_write(ADDR_WINDOW, rec_window(new_rec), 1'b0, "race, new WINDOW");
      bench::expect_write(ADDR_SCHEDULE, rec_schedule(new_rec), 1'b0, "race, new SCHEDULE");

      // Start the commit lead pclk cycles from an APB drive point, and the
      // message rel edges after the pclk edge that raises pready, one pclk
      // cycle before the edge that completes the write.
      start_capture();
      apb_lock.get(1);
      @(posedge apb_drive);
      apb_lock.put(1);
      base = core_edges;
      cycle = longint'(pclk_period_ns / clk_period_ns);
      lead = 1;
      while (longint'(lead) * cycle + latency - cycle + longint'(rel) < 3)
        lead++;
      target = base + longint'(lead) * cycle + latency - cycle + longint'(rel);
      gap_per_mille = 0;
      fork
        begin
          repeat (lead - 1)
            @(posedge apb_drive);
          bench::apb_write(ADDR_COMMIT, rand32(), error);
          commit_op = apb_ops[0];
          `CHECK(error === 1'b0, ("%s: racing commit refused", what))
        end
        begin
          while (core_edges < target - 2)
            @(posedge core_drive);
          bench::send_field(old_rec, rec_message(old_rec), rec_lines(old_rec) - 1, 1'b0);
        end
      join
      // the interface does not fix the commit's wait states, so a change only moves the point
      seen_rel = field_message_edge - (commit_op.done_clk_edge - cycle);
      if (seen_rel != longint'(rel))
        phase($sformatf("%s: pready %0d edges before the start, %0d planned", what, seen_rel, rel));

      // the report, then the commit once the core is idle
      while (!capture_done && core_edges < field_last_edge + FEEDBACK_LIMIT + 2 * REPORT_WORDS)
        @(posedge core_sample);
      bench::wait_core(IDLE_MARGIN);
      bench::wait_commit_applied();
      bench::wait_core(IDLE_MARGIN);
      stop_capture();

      difference[0] = race_difference(old_rec, field_message_edge);
      difference[1] = race_difference(new_rec, field_message_edge);
      chosen = difference[1] == "" ? 1 : difference[0] == "" ? 0 : -1;
      checks++;
      if (chosen < 0) begin
        string text;
        text = $sformatf("%s: pready %0d edges before the start: the sweep matches neither configuration. ",
                         what, seen_rel);
        text = {text, $sformatf("awv_idx seen %s, old %s, new %s. ", captured_awv_list(), awv_list(old_rec),
                                awv_list(new_rec))};
        text = {text, $sformatf("Header seen %h, old %h, new %h. ", captured_words.size() > 0 ?
                                captured_words[0] : 64'hx, rec_report(old_rec, 0), rec_report(new_rec, 0))};
        text = {text, $sformatf("Against the old: %s. Against the new: %s", difference[0], difference[1])};
        fail(text);
        outcome = -1;
        return;
      end
      outcome = chosen;

      // the result registers and TABLE of the configuration that ran
      bench::complete_report(chosen == 1 ? new_rec : old_rec);
      if (chosen == 0 && rec_schedule(new_rec)[24])
        bench::load_centres(rec_schedule(new_rec));
      if (registers)
        bench::check_after_report(chosen == 1 ? new_rec : old_rec);
    endtask

    // Move pready from low edges before the start to high, in steps of one.
    // The tallies are kept in an array, because Verilator folds a constant
    // written to a scalar in this task into its later reads.
    static task race_sweep(input int old_rec, input int new_rec, input int low, input int high,
                           input string what);
      int     outcome;
      int     tally [5];
      longint seen_rel;
      string  pattern;

      // sweeps on the old and new configuration, changes, register checks, last outcome
      tally = '{0, 0, 0, 0, -1};
      pattern = "";
      phase($sformatf("%s: pready from %0d to %0d edges before the start", what, low, high));
      for (int rel = low; rel <= high; rel++) begin
        race_once(old_rec, new_rec, rel, rel == low || rel == high, what, outcome, seen_rel);
        if (rel == low || rel == high)
          tally[3]++;

        // check the registers again where the configuration changes
        if (outcome >= 0 && tally[4] >= 0 && outcome != tally[4]) begin
          tally[2]++;
          phase($sformatf("%s: the %s configuration from pready %0d edges before the start", what,
                          outcome == 1 ? "new" : "old", seen_rel));
          race_once(old_rec, new_rec, rel, 1'b1, what, outcome, seen_rel);
          tally[3]++;
        end
        if (outcome >= 0) begin
          tally[outcome]++;
          tally[4] = outcome;
          pattern = {pattern, outcome == 1 ? "n" : "o"};
        end else begin
          pattern = {pattern, "x"};
        end
      end
      phase($sformatf("%s: %0d sweeps on the old configuration, %0d on the new, %0d changes (%s)", what,
                      tally[0], tally[1], tally[2], pattern));
      phase($sformatf("%s: registers read after %0d sweeps", what, tally[3]));
      `CHECK(tally[0] + tally[1] > 0, ("%s: no sweep ran on either configuration", what))
    endtask

    static task test_race();
      load_case("race");
      `CHECK(rec_total == 8, ("race scenario holds %0d records, 8 expected", rec_total))
      table_mode = 1;

      // TX-BRP over 20 edges either side, then both types near the start at every phase
      move_pclk_phase(race_phases[0]);
      race_sweep(0, 1, -20, 20, $sformatf("TX-BRP, load_centres, phase %0.2f", race_phases[0]));
      foreach (race_phases[i]) begin
        if (i > 0) begin
          move_pclk_phase(race_phases[i]);
          race_sweep(0, 1, -4, 4, $sformatf("TX-BRP, load_centres, phase %0.2f", race_phases[i]));
        end
        race_sweep(3, 4, -4, 4, $sformatf("RX-BRP, load_centres, phase %0.2f", race_phases[i]));
      end

      // SLS, and the controls with the centres left alone
      race_sweep(6, 7, -4, 4, "SLS, load_centres");
      race_sweep(0, 2, -4, 4, "TX-BRP, load_centres clear");
      race_sweep(3, 5, -4, 4, "RX-BRP, load_centres clear");
    endtask

    // -------------------------------------------------------------------------

    static task run();
      case (test_name)
        "workload": test_workload();
        "stalls":   test_stalls();
        "fields":   test_fields();
        "commit":   test_commit();
        "resets":   test_resets();
        "extremes": test_extremes();
        "gaps":     test_gaps();
        "restart":  test_restart();
        "apb":      test_apb();
        "stale":    test_stale();
        "race":     test_race();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
