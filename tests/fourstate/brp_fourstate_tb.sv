// Four-state reset check
`timescale 1ns/1ps

module brp_fourstate_tb;

  import brp_pkg::*;

  localparam int NCH = NCH_BUILD;
  localparam int SAMPLE_BITS = 32 * NCH;
  localparam real CLK_PERIOD_NS = 1.0;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_PCLK_PERIODS = 5;
  localparam int CHECK_EDGE = 4;
  localparam int IDLE_INPUT_EDGE = 4;
  localparam int IDLE_EDGES = 600;
  localparam int SUBFIELD_CYCLES = 320;
  localparam int REPORT_WORDS = 9 + 64 * NCH;
  localparam int APB_LIMIT = 40;
  localparam int MESSAGE_LIMIT = 20;
  localparam logic [31:0] ID_VALUE = 32'h4252_0100 | 32'(NCH);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_COUNTS = 12'h014;
  localparam logic [11:0] ADDRESS_CENTRES = 12'h018;
  localparam logic [11:0] ADDRESS_RESULT = 12'h020;
  localparam logic [11:0] ADDRESS_PAIR_0 = 12'h040;
  localparam logic [11:0] ADDRESS_METRIC_0 = 12'h044;

  // Pins
  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic [SAMPLE_BITS-1:0] rx_data = 'x;
  logic                   rx_valid = 1'bx;
  logic [15:0]            trn_data = 'x;
  logic                   trn_valid = 1'bx;
  logic                   fb_ready = 1'bx;
  logic                   psel = 1'bx;
  logic                   penable = 1'bx;
  logic                   pwrite = 1'bx;
  logic [11:0]            paddr = 'x;
  logic [31:0]            pwdata = 'x;
  logic                   scan_en = 1'b0;
  logic [7:0]             scan_in = 'x;
  logic [5:0]             awv_idx;
  logic                   awv_valid;
  logic [63:0]            fb_data;
  logic                   fb_valid;
  logic                   fb_last;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic [7:0]             scan_out;

  brp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .trn_data  (trn_data),
    .trn_valid (trn_valid),
    .awv_idx   (awv_idx),
    .awv_valid (awv_valid),
    .fb_data   (fb_data),
    .fb_valid  (fb_valid),
    .fb_last   (fb_last),
    .fb_ready  (fb_ready),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  real pclk_phase_ns = 3.37;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0) clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    $display("fourstate: brp at NCH=%0d, clk %0.1f ns, pclk %0.1f ns from %0.3f ns", NCH,
             CLK_PERIOD_NS, PCLK_PERIOD_NS, pclk_phase_ns);
    $display("fourstate: checks from edge %0d of each clock after its reset is released",
             CHECK_EDGE);
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // An edge counts as in reset or after release by the reset pin that it samples
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int apb_reset_edges = 0;
  int apb_run_edges = 0;
  int core_checked = 0;
  int apb_checked = 0;
  int failures = 0;
  int reported = 0;
  bit apb_read_phase = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (failures <= MESSAGE_LIMIT)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    else if (failures == MESSAGE_LIMIT + 1)
      $display("further failures not printed");
  endtask

  // First known time of each output
  bit [7:0] seen_known = '0;

  task automatic note_known(input int index, input string name, input bit known,
                            input string clock_name, input int edges, input bit in_reset);
    if (known && !seen_known[index]) begin
      seen_known[index] = 1'b1;
      if (in_reset)
        $display("  %-9s known at %8.3f ns, %s edge %0d in reset", name, $realtime, clock_name,
                 edges);
      else
        $display("  %-9s known at %8.3f ns, %s edge %0d after release", name, $realtime,
                 clock_name, edges);
    end
  endtask

  // Check the core outputs as a flop at the edge sees them
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      core_run_edges++;
    end else begin
      core_run_edges = 0;
      core_reset_edges++;
    end

    note_known(0, "awv_valid", !$isunknown(awv_valid), "clk",
               core_run_edges ? core_run_edges : core_reset_edges, !core_run_edges);
    note_known(1, "awv_idx", !$isunknown(awv_idx), "clk",
               core_run_edges ? core_run_edges : core_reset_edges, !core_run_edges);
    note_known(2, "fb_valid", !$isunknown(fb_valid), "clk",
               core_run_edges ? core_run_edges : core_reset_edges, !core_run_edges);
    note_known(3, "fb_last", !$isunknown(fb_last), "clk",
               core_run_edges ? core_run_edges : core_reset_edges, !core_run_edges);

    if (core_run_edges >= CHECK_EDGE) begin
      core_checked++;
      if ($isunknown(awv_valid))
        fail($sformatf("awv_valid is %b", awv_valid));
      if ($isunknown(awv_idx))
        fail($sformatf("awv_idx is %b", awv_idx));
      if ($isunknown(fb_valid))
        fail($sformatf("fb_valid is %b", fb_valid));
      if ($isunknown(fb_last))
        fail($sformatf("fb_last is %b", fb_last));
      if (fb_valid === 1'b1 && $isunknown(fb_data))
        fail($sformatf("fb_data is %h with fb_valid high, word %0d", fb_data, reported));
      if (fb_valid === 1'b1 && fb_ready === 1'b1)
        reported++;
    end
  end

  // Check the APB outputs likewise
  always @(posedge pclk) begin
    if (presetn === 1'b1) begin
      apb_run_edges++;
    end else begin
      apb_run_edges = 0;
      apb_reset_edges++;
    end

    note_known(4, "pready", !$isunknown(pready), "pclk",
               apb_run_edges ? apb_run_edges : apb_reset_edges, !apb_run_edges);
    note_known(5, "pslverr", !$isunknown(pslverr), "pclk",
               apb_run_edges ? apb_run_edges : apb_reset_edges, !apb_run_edges);

    if (apb_run_edges >= CHECK_EDGE) begin
      apb_checked++;
      if ($isunknown(pready))
        fail($sformatf("pready is %b", pready));
      if ($isunknown(pslverr))
        fail($sformatf("pslverr is %b", pslverr));
      if (pready === 1'b1 && apb_read_phase && $isunknown(prdata))
        fail($sformatf("prdata is %h with pready high in a read", prdata));
    end
  end

  // Drive the control inputs idle from the fourth edge in reset, as a
  // neighbour block reset from the same pin would
  initial begin
    wait (core_reset_edges == IDLE_INPUT_EDGE);
    #0.1;
    rx_valid = 1'b0;
    trn_valid = 1'b0;
    fb_ready = 1'b1;
  end

  initial begin
    wait (apb_reset_edges == IDLE_INPUT_EDGE);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  end

  // APB read
  int apb_reads = 0;

  task automatic apb_read(input logic [11:0] address, input string name,
                          output logic [31:0] data);
    int waits;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    apb_read_phase = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < APB_LIMIT) begin
      waits++;
      @(posedge pclk);
    end
    data = prdata;
    if (pready !== 1'b1)
      fail($sformatf("read of %s not done after %0d pclk cycles", name, APB_LIMIT));
    else if (pslverr !== 1'b0)
      fail($sformatf("read of %s gives pslverr %b", name, pslverr));
    apb_reads++;
    $display("  read %-8s = %h after %0d wait states", name, data, waits);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
    apb_read_phase = 1'b0;
  endtask

  // Samples and message
  int seed = 17;

  task automatic send_subfield();
    int cycles;
    int gaps;
    cycles = 0;
    gaps = 0;

    // Carry the SLS start of one subfield with the first samples
    @(posedge clk);
    #0.1;
    trn_data = {8'd0, 6'd0, 2'(SWEEP_SLS)};
    trn_valid = 1'b1;

    // Leave about one cycle in eight without samples, with unknown data then
    while (cycles < SUBFIELD_CYCLES) begin
      if (($random(seed) & 7) == 0 && cycles > 0) begin
        rx_valid = 1'b0;
        rx_data = 'x;
        gaps++;
      end else begin
        rx_valid = 1'b1;
        for (int chain = 0; chain < NCH; chain++)
          rx_data[32*chain +: 32] = $random(seed);
        cycles++;
      end
      @(posedge clk);
      #0.1;
      trn_valid = 1'b0;
      trn_data = 'x;
    end

    rx_valid = 1'b0;
    rx_data = 'x;
    $display("  sent %0d sample cycles with %0d gaps", cycles, gaps);
  endtask

  // Main sequence
  logic [31:0] read_value;
  int report_wait;

  initial begin
    // Hold both resets for the minimum length
    #(RESET_PCLK_PERIODS * PCLK_PERIOD_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("fourstate: resets released at %0.3f ns after %0d clk and %0d pclk edges",
             $realtime, core_reset_edges, apb_reset_edges);

    // Read ID and STATUS from the first setup phase allowed, at the third pclk edge
    fork
      begin
        wait (core_run_edges == IDLE_EDGES);
      end
      begin
        wait (apb_run_edges == 2);
        #1.0;
        apb_read(ADDRESS_ID, "ID", read_value);
        if (read_value !== ID_VALUE)
          fail($sformatf("ID reads %h, %h expected", read_value, ID_VALUE));
        apb_read(ADDRESS_STATUS, "STATUS", read_value);
        apb_read(ADDRESS_COUNTS, "COUNTS", read_value);
        apb_read(ADDRESS_CENTRES, "CENTRES", read_value);
      end
    join
    $display("fourstate: idle for %0d clk edges, %0d clk and %0d pclk edges checked",
             IDLE_EDGES, core_checked, apb_checked);

    // Run one sweep so that fb_data is seen with fb_valid high
    send_subfield();
    report_wait = 0;
    while (!(fb_valid === 1'b1 && fb_last === 1'b1) && report_wait < 1000) begin
      @(posedge clk);
      report_wait++;
    end
    repeat (4) @(posedge clk);
    $display("fourstate: sweep done, %0d feedback words taken", reported);
    if (reported != REPORT_WORDS)
      fail($sformatf("%0d feedback words taken, %0d expected", reported, REPORT_WORDS));

    // Read the results of that sweep
    @(posedge pclk);
    #1.0;
    apb_read(ADDRESS_RESULT, "RESULT", read_value);
    apb_read(ADDRESS_PAIR_0, "PAIR_0", read_value);
    apb_read(ADDRESS_METRIC_0, "METRIC_0", read_value);
    apb_read(ADDRESS_STATUS, "STATUS", read_value);
    repeat (10) @(posedge clk);

    $display("fourstate: %0d clk edges and %0d pclk edges checked, %0d APB reads",
             core_checked, apb_checked, apb_reads);
    if (failures == 0) begin
      $display("fourstate: PASS");
      $finish;
    end else begin
      $display("fourstate: FAIL, %0d unknown or missing values", failures);
      $fatal(1, "fourstate: FAIL");
    end
  end

  // Watchdog
  initial begin
    #20000;
    $display("fourstate: FAIL, watchdog at %0.0f ns", $realtime);
    $fatal(1, "fourstate: FAIL");
  end

endmodule
