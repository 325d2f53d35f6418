// Lambent-BRP top-level testbench
`timescale 1ns/1ps

module brp_tb;

  import brp_pkg::*;
  import brp_tb_pkg::*;
  import brp_tb_tests::*;

  logic                   clk_pin = 1'b0;
  logic                   rst_n_pin = 1'b0;
  logic [SAMPLE_BITS-1:0] rx_data_pin = '0;
  logic                   rx_valid_pin = 1'b0;
  logic [15:0]            trn_data_pin = '0;
  logic                   trn_valid_pin = 1'b0;
  logic [5:0]             awv_idx_pin;
  logic                   awv_valid_pin;
  logic [63:0]            fb_data_pin;
  logic                   fb_valid_pin;
  logic                   fb_last_pin;
  logic                   fb_ready_pin = 1'b1;
  logic                   pclk_pin = 1'b0;
  logic                   presetn_pin = 1'b0;
  logic                   psel_pin = 1'b0;
  logic                   penable_pin = 1'b0;
  logic                   pwrite_pin = 1'b0;
  logic [11:0]            paddr_pin = '0;
  logic [31:0]            pwdata_pin = '0;
  logic [31:0]            prdata_pin;
  logic                   pready_pin;
  logic                   pslverr_pin;
  logic [7:0]             scan_out_pin;

  // The drivers and checks live in packages. Copy the pins at fixed points
  // of each period, because a continuous assignment into a package variable
  // is not scheduled for class code that reads it.
  function automatic void give_inputs();
    if (rst_n_pin !== brp_tb_pkg::rst_n) begin
      if (brp_tb_pkg::rst_n)
        core_accept_edge = core_edges + 3;
      else
        core_reset_edge = core_edges;
    end
    if (presetn_pin !== brp_tb_pkg::presetn && brp_tb_pkg::presetn)
      apb_accept_edge = apb_edges + 3;
    rst_n_pin = brp_tb_pkg::rst_n;
    rx_data_pin = brp_tb_pkg::rx_data;
    rx_valid_pin = brp_tb_pkg::rx_valid;
    trn_data_pin = brp_tb_pkg::trn_data;
    trn_valid_pin = brp_tb_pkg::trn_valid;
    fb_ready_pin = brp_tb_pkg::fb_ready;
    presetn_pin = brp_tb_pkg::presetn;
    psel_pin = brp_tb_pkg::psel;
    penable_pin = brp_tb_pkg::penable;
    pwrite_pin = brp_tb_pkg::pwrite;
    paddr_pin = brp_tb_pkg::paddr;
    pwdata_pin = brp_tb_pkg::pwdata;
  endfunction

  function automatic void take_outputs();
    brp_tb_pkg::awv_idx = awv_idx_pin;
    brp_tb_pkg::awv_valid = awv_valid_pin;
    brp_tb_pkg::fb_data = fb_data_pin;
    brp_tb_pkg::fb_valid = fb_valid_pin;
    brp_tb_pkg::fb_last = fb_last_pin;
    brp_tb_pkg::prdata = prdata_pin;
    brp_tb_pkg::pready = pready_pin;
    brp_tb_pkg::pslverr = pslverr_pin;
  endfunction

  brp dut (
    .clk       (clk_pin),
    .rst_n     (rst_n_pin),
    .rx_data   (rx_data_pin),
    .rx_valid  (rx_valid_pin),
    .trn_data  (trn_data_pin),
    .trn_valid (trn_valid_pin),
    .awv_idx   (awv_idx_pin),
    .awv_valid (awv_valid_pin),
    .fb_data   (fb_data_pin),
    .fb_valid  (fb_valid_pin),
    .fb_last   (fb_last_pin),
    .fb_ready  (fb_ready_pin),
    .pclk      (pclk_pin),
    .presetn   (presetn_pin),
    .psel      (psel_pin),
    .penable   (penable_pin),
    .pwrite    (pwrite_pin),
    .paddr     (paddr_pin),
    .pwdata    (pwdata_pin),
    .prdata    (prdata_pin),
    .pready    (pready_pin),
    .pslverr   (pslverr_pin),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out_pin)
  );

  bit  clocks_on = 1'b0;
  real pclk_phase_ns = 1.35;
  real watchdog_ns = 2.0e6;

  // Outputs are taken at 0.15 of a period after a rising edge, drivers act at
  // 0.2, inputs reach the pins at 0.25 and checks run at 0.9, so every edge
  // count in the checks is exact.
  /* verilator lint_off ZERODLY */
  initial begin : core_clock
    wait (clocks_on);
    #(1.0);
    forever begin
      clk_pin = 1'b1;
      core_edges++;
      #(0.15 * clk_period_ns) take_outputs();
      #(0.05 * clk_period_ns) core_drive = 1'b1;
      #(0.05 * clk_period_ns) begin
        idle_inputs();
        give_inputs();
      end
      #(0.25 * clk_period_ns) begin
        clk_pin = 1'b0;
        core_drive = 1'b0;
      end
      #(0.4 * clk_period_ns) core_sample = 1'b1;
      #(0.1 * clk_period_ns) core_sample = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (clocks_on);
    #(pclk_phase_ns);
    forever begin
      pclk_pin = 1'b1;
      apb_edges++;
      #(0.15 * pclk_period_ns) take_outputs();
      #(0.05 * pclk_period_ns) apb_drive = 1'b1;
      #(0.05 * pclk_period_ns) give_inputs();
      #(0.25 * pclk_period_ns) begin
        pclk_pin = 1'b0;
        apb_drive = 1'b0;
      end
      #(0.4 * pclk_period_ns) apb_sample = 1'b1;
      #(0.1 * pclk_period_ns) apb_sample = 1'b0;
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    end_run();
  end
  /* verilator lint_on ZERODLY */

  always @(posedge core_drive)
    ready_step();

  always @(posedge core_sample)
    monitor_core();

  initial begin : main
    int unsigned seed;
    real phase_fraction;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i])
        seed = seed * 31 + int'(test_name[i]);
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    rng_state = {seed, ~seed} ^ 64'h9E37_79B9_7F4A_7C15;
    repeat (8)
      void'(rand32());

    // keep the pclk events apart from every clk event
    phase_fraction = real'(rand32() % 200) / 1000.0;
    if (phase_fraction < 0.09)
      phase_fraction = 0.03 + phase_fraction;
    else if (phase_fraction < 0.14)
      phase_fraction = 0.19 + phase_fraction;
    else
      phase_fraction = 0.41 + phase_fraction;
    if (rand32() % 2 == 1)
      phase_fraction = phase_fraction + 0.5;
    pclk_phase_ns = 1.0 + (real'(rand_range(0, 9)) + phase_fraction) * clk_period_ns;
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns from %0.3f ns", test_name, seed,
             clk_period_ns, pclk_period_ns, pclk_phase_ns);
    restart_offsets = '{-50, -44, -38, -32, -27, -22, -16, -8, 0, 1, 3, 5, 10, 40};
    forget_core_state();
    clocks_on = 1'b1;

    // both resets to begin
    brp_tb_pkg::rst_n = 1'b0;
    brp_tb_pkg::presetn = 1'b0;
    apb_accept_edge = NEVER;
    core_accept_edge = NEVER;
    bench::wait_core(80);
    fork
      begin
        @(posedge core_drive);
        brp_tb_pkg::rst_n = 1'b1;
      end
      begin
        @(posedge apb_drive);
        brp_tb_pkg::presetn = 1'b1;
      end
    join
    bench::wait_core_accept();
    bench::wait_apb_accept();
    monitor_on = 1'b1;
    progress_edge = core_edges;
    phase("out of reset");
    bench::expect_read(ADDR_ID, ID_VALUE, "ID");

    tests::run();

    // quiet end
    bench::wait_idle(IDLE_MARGIN);
    bench::wait_awv_done();
    `CHECK(awv_queue.size() == 0, ("%0d AWV events still expected at the end", awv_queue.size()))
    `CHECK(fb_valid === 1'b0, ("fb_valid high at the end"))
    if (!run_ended)
      $display("FIGURE cycles %0d", core_edges);
    end_run();
  end

endmodule

`undef CHECK
