`timescale 1ns/1ps

module nrutx_tb;

  // PORTS
  logic        clk_pll;
  logic        clk_sr;
  logic        clk_scan;
  logic        clk_dfe;
  logic        rst_n;
  logic        mode_eco;
  logic        s_axi_aresetn;
  logic        dfe_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  logic        lbt_valid;
  logic [1:0]  lbt_candidate;
  logic [1:0]  lbt_pass;
  logic [1:0]  lbt_mask;
  logic [14:0] lbt_slot_sample;

  logic        pusch_valid;
  logic [63:0] pusch_data;
  wire         pusch_ready;

  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  wire         grant_valid;
  wire  [1:0]  grant_event;
  wire  [1:0]  grant_candidate;
  wire         cfg_phase;

  wire         dfe_valid;
  wire  [15:0] dfe_i;
  wire  [15:0] dfe_q;
  wire         dfe_first;
  wire  [3:0]  dfe_symbol;

  nrutx dut (
    .clk_pll         (clk_pll),
    .clk_sr          (clk_sr),
    .clk_scan        (clk_scan),
    .clk_dfe         (clk_dfe),
    .rst_n           (rst_n),
    .mode_eco        (mode_eco),
    .lbt_valid       (lbt_valid),
    .lbt_candidate   (lbt_candidate),
    .lbt_pass        (lbt_pass),
    .lbt_mask        (lbt_mask),
    .lbt_slot_sample (lbt_slot_sample),
    .pusch_valid     (pusch_valid),
    .pusch_data      (pusch_data),
    .pusch_ready     (pusch_ready),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .grant_valid     (grant_valid),
    .grant_event     (grant_event),
    .grant_candidate (grant_candidate),
    .cfg_phase       (cfg_phase),
    .dfe_rst_n       (dfe_rst_n),
    .dfe_valid       (dfe_valid),
    .dfe_i           (dfe_i),
    .dfe_q           (dfe_q),
    .dfe_first       (dfe_first),
    .dfe_symbol      (dfe_symbol),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // RUN SETTINGS
  string test_name;
  string case_dir;
  string cases_root;
  real   pll_period;
  real   sr_period;
  real   scan_period;
  real   dfe_period;
  int    error_count;
  int    error_limit;

  function automatic void bench_error(input string text);
    error_count++;
    $display("BENCH FAIL: %s: %s at %0.3f ns", test_name, text, $realtime);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void bench_fatal(input string text);
    error_count++;
    $display("BENCH FAIL: %s: %s at %0.3f ns", test_name, text, $realtime);
    $finish;
  endfunction

  `include "nrutx_tb_cases.svh"
  `include "nrutx_tb_agents.svh"
  `include "nrutx_tb_tasks.svh"
  `include "nrutx_tb_runs.svh"

  // SETTINGS AND INPUTS AT TIME ZERO
  real period_arg;
  real pll_next;
  real sr_next;
  real scan_next;
  real dfe_next;

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    cases_root = "tests/cases/";
    void'($value$plusargs("cases=%s", cases_root));
    case_dir = {cases_root, test_name};
    pll_period = 1.0;
    if ($value$plusargs("period_ns=%f", period_arg))
      pll_period = period_arg;
    sr_period = 2.0345052;
    scan_period = 10.0;
    dfe_period = 8.1380208;
    error_count = 0;
    error_limit = 10;
    void'($value$plusargs("error_limit=%d", error_limit));

    clk_pll = 1'b0;
    clk_sr = 1'b0;
    clk_scan = 1'b0;
    clk_dfe = 1'b0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    dfe_rst_n = 1'b0;
    mode_eco = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    agents_init();
  end

  // CLOCKS
  // Each clock keeps an absolute schedule, so rounding to the 1 ps step does
  // not accumulate over a long run.
  initial begin
    #0;
    pll_next = 0.0;
    forever begin
      pll_next = pll_next + pll_period / 2.0;
      #(pll_next - $realtime);
      rise_time[PLL] = $realtime;
      clk_pll = 1'b1;
      pll_next = pll_next + pll_period / 2.0;
      #(pll_next - $realtime);
      clk_pll = 1'b0;
      core_fall(PLL);
    end
  end

  initial begin
    #0;
    sr_next = 0.31;
    forever begin
      sr_next = sr_next + sr_period / 2.0;
      #(sr_next - $realtime);
      rise_time[SR] = $realtime;
      clk_sr = 1'b1;
      sr_next = sr_next + sr_period / 2.0;
      #(sr_next - $realtime);
      clk_sr = 1'b0;
      core_fall(SR);
    end
  end

  // In test mode clk_scan also stands in for the DFE clock, and clk_dfe is
  // held low to show that nothing uses it.
  initial begin
    #0;
    scan_next = 0.13;
    forever begin
      scan_next = scan_next + scan_period / 2.0;
      #(scan_next - $realtime);
      rise_time[SCAN] = $realtime;
      clk_scan = 1'b1;
      if (test_mode)
        dfe_rises++;
      scan_next = scan_next + scan_period / 2.0;
      #(scan_next - $realtime);
      clk_scan = 1'b0;
      core_fall(SCAN);
      if (test_mode)
        dfe_fall();
    end
  end

  initial begin
    #0;
    dfe_next = 0.57;
    forever begin
      dfe_next = dfe_next + dfe_period / 2.0;
      #(dfe_next - $realtime);
      if (!test_mode) begin
        clk_dfe = 1'b1;
        dfe_rises++;
      end
      dfe_next = dfe_next + dfe_period / 2.0;
      #(dfe_next - $realtime);
      clk_dfe = 1'b0;
      if (!test_mode)
        dfe_fall();
    end
  end

  // WATCHDOG
  initial begin
    #1;
    while (!(watchdog_ns > 0.0))
      @(clock_tick);
    #(watchdog_ns);
    bench_fatal($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
  end

  // MAIN SEQUENCE
  initial begin
    #0.001;
    load_cases();
    start_up();
    run_test();
    final_checks();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
