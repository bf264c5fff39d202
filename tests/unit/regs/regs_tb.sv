`timescale 1ns/1ps

module regs_tb;

  // CLOCKS AND RESETS
  reg  clk_pll = 1'b0;
  reg  clk_sr = 1'b0;
  reg  clk_scan = 1'b0;
  reg  clk_dfe = 1'b0;
  reg  rst_n = 1'b0;
  reg  s_axi_aresetn = 1'b0;
  reg  dfe_rst_n = 1'b0;
  reg  mode_eco = 1'b0;
  wire clk_core;
  wire clk_cfg;
  wire clk_dfe_int;
  wire core_rst;
  wire cfg_core_rst;
  wire cfg_rst;
  wire dfe_rst;
  wire core_rst_dfe;
  wire dfe_rst_core;
  wire cfg_phase;
  wire switch_hold;
  wire mode_abort;
  wire eco_active;

  initial begin
    #0.21;
    forever #0.5 clk_pll = ~clk_pll;
  end

  initial begin
    #0.66;
    forever #1.0172526 clk_sr = ~clk_sr;
  end

  always #5.0 clk_scan = ~clk_scan;
  always #4.0690104 clk_dfe = ~clk_dfe;

  clocks u_clocks (
    .clk_pll       (clk_pll),
    .clk_sr        (clk_sr),
    .clk_scan      (clk_scan),
    .clk_dfe       (clk_dfe),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .dfe_rst_n     (dfe_rst_n),
    .mode_eco      (mode_eco),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_dfe_int   (clk_dfe_int),
    .core_rst      (core_rst),
    .cfg_core_rst  (cfg_core_rst),
    .cfg_rst       (cfg_rst),
    .dfe_rst       (dfe_rst),
    .core_rst_dfe  (core_rst_dfe),
    .dfe_rst_core  (dfe_rst_core),
    .cfg_phase     (cfg_phase),
    .switch_hold   (switch_hold),
    .mode_abort    (mode_abort),
    .abort_done    (1'b1),
    .eco_active    (eco_active)
  );

  // AXI
  reg         awvalid = 1'b0;
  reg  [11:0] awaddr = 12'd0;
  reg         wvalid = 1'b0;
  reg  [31:0] wdata = 32'd0;
  reg  [3:0]  wstrb = 4'hF;
  reg         bready = 1'b0;
  reg         arvalid = 1'b0;
  reg  [11:0] araddr = 12'd0;
  reg         rready = 1'b0;
  wire        awready;
  wire        wready;
  wire        bvalid;
  wire [1:0]  bresp;
  wire        arready;
  wire        rvalid;
  wire [31:0] rdata;
  wire [1:0]  rresp;

  // CLK_CORE SIDE STAND-IN
  reg         grants_full = 1'b0;
  reg         event_valid = 1'b0;
  reg  [1:0]  event_code = 2'd0;
  reg  [1:0]  event_cand = 2'd0;
  reg         ifft_stopped = 1'b0;
  reg         tx_active = 1'b0;
  reg         grant_waiting = 1'b0;
  reg  [2:0]  slot_ready = 3'd0;
  reg  [1:0]  grant_count = 2'd0;
  reg  [15:0] cnt_decisions = 16'd0;
  reg  [15:0] cnt_ignored = 16'd0;
  reg  [15:0] cnt_returns = 16'd0;
  reg  [15:0] cnt_ends = 16'd0;
  reg  [31:0] work_cycles = 32'd0;
  reg  [7:0]  symbol_count = 8'd0;
  reg         abort_mode_toggle = 1'b0;
  reg         abort_dfe_toggle = 1'b0;
  reg         underflow_toggle = 1'b0;
  wire        grant_valid;
  wire [1:0]  grant_event;
  wire [1:0]  grant_candidate;
  wire [31:0] grant_cfg;
  wire [31:0] cand_sym;
  wire [31:0] dmrs_cfg;
  wire [31:0] dmrs_id;
  wire [31:0] dmrs_amp;
  wire [31:0] scale;
  wire        push_toggle;
  wire        event_ack_toggle;
  wire        ifft_hold;
  wire        tw_toggle;
  wire [7:0]  tw_addr;
  wire [31:0] tw_data;
  wire        work_clear_toggle;

  regs dut (
    .clk_cfg           (clk_cfg),
    .cfg_rst           (cfg_rst),
    .switch_hold       (switch_hold),
    .core_rst          (core_rst),
    .cfg_core_rst      (cfg_core_rst),
    .s_axi_awvalid     (awvalid),
    .s_axi_awready     (awready),
    .s_axi_awaddr      (awaddr),
    .s_axi_wvalid      (wvalid),
    .s_axi_wready      (wready),
    .s_axi_wdata       (wdata),
    .s_axi_wstrb       (wstrb),
    .s_axi_bvalid      (bvalid),
    .s_axi_bready      (bready),
    .s_axi_bresp       (bresp),
    .s_axi_arvalid     (arvalid),
    .s_axi_arready     (arready),
    .s_axi_araddr      (araddr),
    .s_axi_rvalid      (rvalid),
    .s_axi_rready      (rready),
    .s_axi_rdata       (rdata),
    .s_axi_rresp       (rresp),
    .grant_valid       (grant_valid),
    .grant_event       (grant_event),
    .grant_candidate   (grant_candidate),
    .grant_cfg         (grant_cfg),
    .cand_sym          (cand_sym),
    .dmrs_cfg          (dmrs_cfg),
    .dmrs_id           (dmrs_id),
    .dmrs_amp          (dmrs_amp),
    .scale             (scale),
    .push_toggle       (push_toggle),
    .grants_full       (grants_full),
    .event_valid       (event_valid),
    .event_code        (event_code),
    .event_cand        (event_cand),
    .event_ack_toggle  (event_ack_toggle),
    .ifft_hold         (ifft_hold),
    .ifft_stopped      (ifft_stopped),
    .tw_toggle         (tw_toggle),
    .tw_addr           (tw_addr),
    .tw_data           (tw_data),
    .tx_active         (tx_active),
    .grant_waiting     (grant_waiting),
    .slot_ready        (slot_ready),
    .grant_count       (grant_count),
    .eco_active        (eco_active),
    .cnt_decisions     (cnt_decisions),
    .cnt_ignored       (cnt_ignored),
    .cnt_returns       (cnt_returns),
    .cnt_ends          (cnt_ends),
    .work_cycles       (work_cycles),
    .symbol_count      (symbol_count),
    .work_clear_toggle (work_clear_toggle),
    .abort_mode_toggle (abort_mode_toggle),
    .abort_dfe_toggle  (abort_dfe_toggle),
    .underflow_toggle  (underflow_toggle)
  );

  integer errors = 0;
  integer checks = 0;

  task automatic expect_equal(input [31:0] seen, input [31:0] wanted, input string what);
    begin
      checks = checks + 1;
      if (seen !== wanted) begin
        errors = errors + 1;
        $display("FAIL %0t: %s: 0x%08h, expected 0x%08h", $time, what, seen, wanted);
      end
    end
  endtask

  // PROTOCOL MONITOR
  // Outputs are registered, so each rule is checked against the condition at
  // the previous clk_cfg edge.
  reg     hold_before = 1'b0;
  reg     reset_before = 1'b1;
  reg     awready_before = 1'b0;
  reg     bvalid_before = 1'b0;
  reg     bready_before = 1'b0;
  reg     rvalid_before = 1'b0;
  reg     rready_before = 1'b0;
  reg     arready_before = 1'b0;

  always @(posedge clk_cfg) begin
    if (rst_n) begin
      if (awready !== wready)
        expect_equal(awready, wready, "awready and wready differ");
      if (awready && awready_before)
        expect_equal(1, 0, "awready high for two cycles");
      if (arready && arready_before)
        expect_equal(1, 0, "arready high for two cycles");
      if ((hold_before || reset_before) && (awready || arready || bvalid || rvalid))
        expect_equal({awready, arready, bvalid, rvalid}, 0, "ready or valid during hold or reset");
      if (bvalid_before && !bready_before && !bvalid && !hold_before && !reset_before && !switch_hold)
        expect_equal(0, 1, "bvalid dropped without bready");
      if (rvalid_before && !rready_before && !rvalid && !hold_before && !reset_before && !switch_hold)
        expect_equal(0, 1, "rvalid dropped without rready");
      expect_equal(rresp, 0, "rresp");
    end
    hold_before    = switch_hold;
    reset_before   = cfg_rst;
    awready_before = awready;
    arready_before = arready;
    bvalid_before  = bvalid;
    bready_before  = bready;
    rvalid_before  = rvalid;
    rready_before  = rready;
  end

  // AXI MASTER
  // Inputs change shortly after a clk_cfg edge.
  task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobes, output [1:0] response);
    integer waited;
    begin
      @(posedge clk_cfg);
      #0.2;
      awvalid = 1'b1;
      wvalid  = 1'b1;
      awaddr  = address;
      wdata   = data;
      wstrb   = strobes;
      waited  = 0;
      @(posedge clk_cfg);
      while (!(awready && wready)) begin
        waited = waited + 1;
        @(posedge clk_cfg);
      end
      #0.2;
      awvalid = 1'b0;
      wvalid  = 1'b0;
      awaddr  = $urandom;
      wdata   = $urandom;
      bready  = 1'b1;
      @(posedge clk_cfg);
      if (!switch_hold && !hold_before)
        expect_equal(bvalid, 1, "bvalid in the cycle after the write");
      while (!bvalid)
        @(posedge clk_cfg);
      response = bresp;
      #0.2;
      bready = 1'b0;
    end
  endtask

  task automatic axi_read(input [11:0] address, output [31:0] data);
    begin
      @(posedge clk_cfg);
      #0.2;
      arvalid = 1'b1;
      araddr  = address;
      @(posedge clk_cfg);
      while (!arready)
        @(posedge clk_cfg);
      #0.2;
      arvalid = 1'b0;
      araddr  = $urandom;
      rready  = 1'b1;
      @(posedge clk_cfg);
      if (!switch_hold && !hold_before)
        expect_equal(rvalid, 1, "rvalid in the cycle after the read");
      while (!rvalid)
        @(posedge clk_cfg);
      data = rdata;
      #0.2;
      rready = 1'b0;
    end
  endtask

  task automatic write_ok(input [11:0] address, input [31:0] data);
    reg [1:0] response;
    begin
      axi_write(address, data, 4'hF, response);
      expect_equal(response, 2'b00, $sformatf("OKAY for write to 0x%03h", address));
    end
  endtask

  task automatic write_error(input [11:0] address, input [31:0] data, input [3:0] strobes);
    reg [1:0] response;
    begin
      axi_write(address, data, strobes, response);
      expect_equal(response, 2'b10, $sformatf("SLVERR for write to 0x%03h", address));
    end
  endtask

  task automatic read_expect(input [11:0] address, input [31:0] wanted);
    reg [31:0] data;
    begin
      axi_read(address, data);
      expect_equal(data, wanted, $sformatf("read of 0x%03h", address));
    end
  endtask

  // GRANT PUSH CHECKS
  task automatic push_accepted(input string what);
    reg toggle;
    begin
      toggle = push_toggle;
      write_ok(12'h028, 32'h0);
      expect_equal(push_toggle, !toggle, $sformatf("push_toggle after %s", what));
    end
  endtask

  // Expects every other FLAGS bit clear and leaves PUSH_REFUSED cleared.
  task automatic push_refused(input [3:0] strobes, input string what);
    reg        toggle;
    reg [31:0] flags;
    begin
      toggle = push_toggle;
      write_error(12'h028, 32'h0, strobes);
      expect_equal(push_toggle, toggle, $sformatf("push_toggle after %s", what));
      axi_read(12'h00C, flags);
      expect_equal(flags, 32'h10, $sformatf("FLAGS after %s", what));
      write_ok(12'h00C, 32'h10);
      axi_read(12'h00C, flags);
      expect_equal(flags, 32'h0, $sformatf("FLAGS cleared after %s", what));
    end
  endtask

  // GRANT EVENT SOURCE
  // Events wait in a queue on the clk_core side and are taken off when the
  // acknowledgement toggle changes, seen two registers late, the slowest
  // response that the grant status port allows for.
  reg  [3:0]  event_queue [0:31];
  integer     queue_head = 0;
  integer     queue_tail = 0;
  reg         ack_last = 1'b0;
  reg         ack_delayed = 1'b0;
  reg  [3:0]  presented [0:31];
  integer     presented_count = 0;

  always @(posedge clk_core) begin
    if (core_rst) begin
      ack_last    <= 1'b0;
      ack_delayed <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      ack_delayed <= event_ack_toggle;
      ack_last    <= ack_delayed;
      if (event_valid && ack_last != ack_delayed) begin
        queue_head = queue_head + 1;
        event_valid <= 1'b0;
      end else if (!event_valid && queue_head != queue_tail) begin
        event_valid <= 1'b1;
        event_code  <= event_queue[queue_head % 32][3:2];
        event_cand  <= event_queue[queue_head % 32][1:0];
      end
    end
  end

  // txctl clears its event toggles with core_rst
  always @(posedge clk_core) begin
    if (core_rst) begin
      abort_mode_toggle = 1'b0;
      abort_dfe_toggle  = 1'b0;
      underflow_toggle  = 1'b0;
    end
  end

  always @(posedge clk_cfg) begin
    if (grant_valid) begin
      presented[presented_count % 32] = {grant_event, grant_candidate};
      presented_count = presented_count + 1;
    end
  end

  task automatic push_event(input [1:0] code, input [1:0] candidate);
    begin
      event_queue[queue_tail % 32] = {code, candidate};
      queue_tail = queue_tail + 1;
    end
  endtask

  // TESTS
  reg [1:0]  response;
  reg [31:0] data;
  reg [31:0] read_data;
  reg        toggle_before;
  integer    index;
  integer    first_event;

  initial begin
    #30.0;
    rst_n = 1'b1;
    #20.0;
    s_axi_aresetn = 1'b1;
    dfe_rst_n = 1'b1;
    repeat (8) @(posedge clk_cfg);

    // RESET VALUES AND READ-ONLY REGISTERS
    read_expect(12'h000, 32'h4E555458);
    read_expect(12'h004, 0);
    read_expect(12'h00C, 0);
    for (index = 12'h010; index <= 12'h024; index = index + 4)
      read_expect(index[11:0], 0);
    read_expect(12'h028, 0);
    read_expect(12'h02C, 0);
    read_expect(12'h040, 0);
    read_expect(12'h3FC, 0);
    read_expect(12'h400, 0);
    read_expect(12'h7FC, 0);
    read_expect(12'h800, 0);
    read_expect(12'hFFC, 0);

    @(negedge clk_core);
    ifft_stopped  = 1'b1;
    tx_active     = 1'b1;
    grant_waiting = 1'b0;
    slot_ready    = 3'b101;
    grant_count   = 2'd2;
    cnt_decisions = 16'h1234;
    cnt_ignored   = 16'hABCD;
    cnt_returns   = 16'h0F0F;
    cnt_ends      = 16'h8001;
    work_cycles   = 32'hDEADBEEF;
    symbol_count  = 8'hA5;
    read_expect(12'h008, 32'h0000_0253);
    read_expect(12'h00B, 32'h0000_0253);
    read_expect(12'h030, 32'hABCD_1234);
    read_expect(12'h034, 32'h8001_0F0F);
    read_expect(12'h038, 32'hDEADBEEF);
    read_expect(12'h03C, 32'h0000_00A5);
    @(negedge clk_core);
    ifft_stopped  = 1'b0;
    tx_active     = 1'b0;
    grant_waiting = 1'b1;
    slot_ready    = 3'b010;
    grant_count   = 2'd1;
    read_expect(12'h008, 32'h0000_0124);

    // READ-WRITE REGISTERS AND FIELD MASKS
    write_ok(12'h004, 32'hFFFF_FFFF);
    read_expect(12'h004, 1);
    expect_equal(ifft_hold, 1, "ifft_hold");
    write_ok(12'h006, 32'h0000_0000);
    read_expect(12'h004, 0);
    expect_equal(ifft_hold, 0, "ifft_hold cleared");
    write_ok(12'h010, 32'hFFFF_FFFF);
    read_expect(12'h010, 32'h001F_F1F1);
    expect_equal(grant_cfg, 32'h001F_F1F1, "grant_cfg port");
    write_ok(12'h014, 32'hFFFF_FFFF);
    read_expect(12'h014, 32'h0000_0FFF);
    expect_equal(cand_sym, 32'h0000_0FFF, "cand_sym port");
    write_ok(12'h018, 32'hFFFF_FFFF);
    read_expect(12'h018, 32'h0001_3FFF);
    expect_equal(dmrs_cfg, 32'h0001_3FFF, "dmrs_cfg port");
    write_ok(12'h01C, 32'hFFFF_FFFF);
    read_expect(12'h01C, 32'h0000_FFFF);
    expect_equal(dmrs_id, 32'h0000_FFFF, "dmrs_id port");
    write_ok(12'h020, 32'hFFFF_FFFF);
    read_expect(12'h020, 32'h0000_7FFF);
    expect_equal(dmrs_amp, 32'h0000_7FFF, "dmrs_amp port");
    write_ok(12'h024, 32'hFFFF_FFFF);
    read_expect(12'h024, 32'h0000_3FFF);
    expect_equal(scale, 32'h0000_3FFF, "scale port");
    write_ok(12'h010, 32'h0012_3051);
    read_expect(12'h010, 32'h0012_3051);
    write_ok(12'h024, 32'h0000_2E4B);
    read_expect(12'h024, 32'h0000_2E4B);

    // writes to read-only and unmapped words change nothing
    write_ok(12'h000, 32'h0);
    read_expect(12'h000, 32'h4E555458);
    write_ok(12'h008, 32'hFFFF_FFFF);
    write_ok(12'h02C, 32'hFFFF_FFFF);
    write_ok(12'h050, 32'hFFFF_FFFF);
    write_ok(12'h810, 32'hFFFF_FFFF);
    read_expect(12'h010, 32'h0012_3051);
    read_expect(12'h014, 32'h0000_0FFF);

    // STROBE RULE
    for (index = 0; index < 15; index = index + 1) begin
      write_error(12'h014, 32'h0000_0123, index[3:0]);
    end
    read_expect(12'h014, 32'h0000_0FFF);
    write_error(12'h050, 32'h0, 4'h7);
    read_expect(12'h00C, 32'h0);

    // GRANT PUSH
    // CAND_SYM still holds 0xFFF from the mask check, and 15 is a reserved
    // start symbol, so a legal set-up is written before the pushes.
    write_ok(12'h014, 32'h0000_0D97);
    push_refused(4'hE, "a push with a strobe clear");
    push_accepted("GRANT_PUSH");
    @(negedge clk_core);
    grants_full = 1'b1;
    push_refused(4'hF, "a push with two grants held");

    // flag kept through a legal push
    toggle_before = push_toggle;
    write_error(12'h028, 32'h0, 4'hF);
    expect_equal(push_toggle, toggle_before, "push_toggle after a push with two grants held");
    @(negedge clk_core);
    grants_full = 1'b0;
    push_accepted("a legal push after a refused one");
    read_expect(12'h00C, 32'h10);
    write_ok(12'h00C, 32'hF);
    read_expect(12'h00C, 32'h10);
    write_ok(12'h00C, 32'h10);
    read_expect(12'h00C, 32'h0);

    // RESERVED SET-UPS
    // Each field is set alone, pushed straight after its write response and
    // put back to a legal value before the next case.
    for (index = 0; index < 3; index = index + 1) begin
      write_ok(12'h014, (32'h0000_0D97 & ~(32'hF << (4 * index))) | (32'hE << (4 * index)));
      push_refused(4'hF, $sformatf("candidate %0d start symbol 14", index));
      write_ok(12'h014, (32'h0000_0D97 & ~(32'hF << (4 * index))) | (32'hF << (4 * index)));
      push_refused(4'hF, $sformatf("candidate %0d start symbol 15", index));
      write_ok(12'h014, (32'h0000_0D97 & ~(32'hF << (4 * index))) | (32'hD << (4 * index)));
      push_accepted($sformatf("candidate %0d start symbol 13", index));
    end
    write_ok(12'h014, 32'h0000_0D97);

    write_ok(12'h010, 32'h0013_3051);
    push_accepted("SLOT 19");
    write_ok(12'h010, 32'h0014_3051);
    push_refused(4'hF, "SLOT 20");
    write_ok(12'h010, 32'h001F_3051);
    push_refused(4'hF, "SLOT 31");
    write_ok(12'h010, 32'h0000_3051);
    push_accepted("SLOT 0 after SLOT 31");

    // a reserved set-up with two grants held
    write_ok(12'h014, 32'h0000_0D9E);
    @(negedge clk_core);
    grants_full = 1'b1;
    push_refused(4'hF, "a reserved push with two grants held");
    @(negedge clk_core);
    grants_full = 1'b0;
    push_refused(4'hF, "a reserved push after two grants held");
    write_ok(12'h014, 32'h0000_0D97);
    push_accepted("a legal push after reserved ones");

    // TWIDDLE WINDOW
    toggle_before = tw_toggle;
    write_error(12'h404, 32'h1234_5678, 4'hF);
    expect_equal(tw_toggle, toggle_before, "tw_toggle after a refused twiddle write");
    @(negedge clk_core);
    ifft_stopped = 1'b1;
    write_ok(12'h7FC, 32'h1234_5678);
    expect_equal(tw_toggle, !toggle_before, "tw_toggle after a twiddle write");
    expect_equal(tw_addr, 8'hFF, "tw_addr");
    expect_equal(tw_data, 32'h1234_5678, "tw_data");
    write_ok(12'h408, 32'hCAFE_0001);
    expect_equal(tw_toggle, toggle_before, "tw_toggle after the second twiddle write");
    expect_equal(tw_addr, 8'h02, "tw_addr");
    expect_equal(tw_data, 32'hCAFE_0001, "tw_data");
    write_error(12'h40C, 32'h0, 4'hB);
    expect_equal(tw_addr, 8'h02, "tw_addr after a refused write");
    read_expect(12'h408, 0);

    // WORK_CYCLES CLEAR
    toggle_before = work_clear_toggle;
    write_ok(12'h038, 32'h0);
    expect_equal(work_clear_toggle, !toggle_before, "work_clear_toggle");
    write_ok(12'h03C, 32'h0);
    expect_equal(work_clear_toggle, !toggle_before, "work_clear_toggle after SYMBOL_COUNT write");

    // FLAGS
    @(negedge clk_core);
    abort_mode_toggle = ~abort_mode_toggle;
    repeat (3) @(negedge clk_core);
    abort_dfe_toggle = ~abort_dfe_toggle;
    repeat (3) @(negedge clk_core);
    underflow_toggle = ~underflow_toggle;
    write_error(12'h028, 32'h0, 4'h7);
    repeat (4) @(posedge clk_cfg);
    read_expect(12'h00C, 32'h1D);
    write_ok(12'h00C, 32'h0);
    read_expect(12'h00C, 32'h1D);
    write_ok(12'h00C, 32'h15);
    read_expect(12'h00C, 32'h8);
    write_ok(12'h00C, 32'hFFFF_FFFF);
    read_expect(12'h00C, 32'h0);

    // set wins over a clear in the same cycle
    @(negedge clk_core);
    abort_mode_toggle = ~abort_mode_toggle;
    repeat (4) @(posedge clk_cfg);
    read_expect(12'h00C, 32'h1);
    fork
      axi_write(12'h00C, 32'h1, 4'hF, response);
      begin
        wait (awready === 1'b1);
        @(negedge clk_core);
        abort_mode_toggle = ~abort_mode_toggle;
      end
    join
    read_expect(12'h00C, 32'h1);
    write_ok(12'h00C, 32'h1);
    read_expect(12'h00C, 32'h0);

    // READ AND WRITE OF ONE REGISTER IN ONE CYCLE
    write_ok(12'h014, 32'h0000_0321);
    @(posedge clk_cfg);
    #0.2;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    awaddr  = 12'h014;
    wdata   = 32'h0000_0567;
    wstrb   = 4'hF;
    arvalid = 1'b1;
    araddr  = 12'h014;
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    expect_equal({awready, arready}, 2'b11, "write and read taken together");
    #0.2;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b1;
    rready  = 1'b1;
    @(posedge clk_cfg);
    expect_equal({bvalid, rvalid}, 2'b11, "both responses in the next cycle");
    expect_equal(rdata, 32'h0000_0321, "read in the write's cycle returns the old value");
    expect_equal(bresp, 2'b00, "write response");
    #0.2;
    bready = 1'b0;
    rready = 1'b0;
    read_expect(12'h014, 32'h0000_0567);

    // RESPONSE HELD BY THE MASTER
    @(posedge clk_cfg);
    #0.2;
    arvalid = 1'b1;
    araddr  = 12'h000;
    @(posedge clk_cfg);
    while (!arready)
      @(posedge clk_cfg);
    #0.2;
    arvalid = 1'b0;
    araddr = 12'h004;
    arvalid = 1'b1;
    repeat (6) begin
      @(posedge clk_cfg);
      expect_equal({rvalid, arready}, 2'b10, "rvalid held and no new read while data waits");
    end
    #0.2;
    rready = 1'b1;
    @(posedge clk_cfg);
    #0.2;
    rready = 1'b0;
    @(posedge clk_cfg);
    while (!arready)
      @(posedge clk_cfg);
    #0.2;
    arvalid = 1'b0;
    rready = 1'b1;
    @(posedge clk_cfg);
    while (!rvalid)
      @(posedge clk_cfg);
    expect_equal(rdata, 0, "second read after the held one");
    #0.2;
    rready = 1'b0;

    // GRANT EVENTS
    push_event(2'd0, 2'd1);
    push_event(2'd2, 2'd1);
    push_event(2'd1, 2'd3);
    push_event(2'd3, 2'd2);
    repeat (40) @(posedge clk_cfg);
    expect_equal(presented_count, 4, "events presented");
    expect_equal(presented[0], 4'b0001, "STARTED 1");
    expect_equal(presented[1], 4'b1001, "ENDED 1");
    expect_equal(presented[2], 4'b0100, "RETURNED with candidate 0");
    expect_equal(presented[3], 4'b1110, "ABORTED 2");

    // events wait through s_axi_aresetn and come out in order
    write_error(12'h028, 32'h0, 4'hD);
    read_expect(12'h00C, 32'h10);
    first_event = presented_count;
    s_axi_aresetn = 1'b0;
    repeat (4) @(posedge clk_cfg);
    push_event(2'd0, 2'd2);
    push_event(2'd2, 2'd2);
    push_event(2'd0, 2'd0);
    repeat (30) @(posedge clk_cfg);
    expect_equal(presented_count, first_event, "no event during cfg_rst");
    s_axi_aresetn = 1'b1;
    repeat (40) @(posedge clk_cfg);
    expect_equal(presented_count, first_event + 3, "events after cfg_rst");
    expect_equal(presented[first_event], 4'b0010, "STARTED 2 after reset");
    expect_equal(presented[first_event + 1], 4'b1010, "ENDED 2 after reset");
    expect_equal(presented[first_event + 2], 4'b0000, "STARTED 0 after reset");
    read_expect(12'h014, 32'h0);
    read_expect(12'h010, 32'h0);
    read_expect(12'h00C, 32'h0);

    // an event that meets the start of cfg_rst is shown once or kept
    push_event(2'd0, 2'd1);
    push_event(2'd2, 2'd1);
    first_event = presented_count;
    wait (event_valid === 1'b1);
    @(posedge clk_cfg);
    s_axi_aresetn = 1'b0;
    repeat (10) @(posedge clk_cfg);
    s_axi_aresetn = 1'b1;
    repeat (40) @(posedge clk_cfg);
    expect_equal(presented_count, first_event + 2, "events across a reset edge");
    expect_equal(presented[first_event], 4'b0001, "STARTED across reset");
    expect_equal(presented[first_event + 1], 4'b1001, "ENDED across reset");
    expect_equal(queue_head, queue_tail, "queue drained");

    // access in the first cycle after s_axi_aresetn
    s_axi_aresetn = 1'b0;
    repeat (5) @(posedge clk_cfg);
    @(posedge clk_cfg);
    #0.2;
    s_axi_aresetn = 1'b1;
    write_ok(12'h01C, 32'h0000_BEEF);
    read_expect(12'h01C, 32'h0000_BEEF);

    // MODE SWITCH
    // Readys and valids stay low through the switch and a response waiting
    // at its start comes back afterwards.
    write_ok(12'h020, 32'h0000_1111);
    fork
      begin
        axi_write(12'h020, 32'h0000_2222, 4'hF, response);
        expect_equal(response, 2'b00, "write across the switch");
      end
      begin
        @(posedge clk_cfg);
        #0.3;
        mode_eco = 1'b1;
      end
    join
    wait (switch_hold === 1'b0);
    repeat (3) @(posedge clk_cfg);
    read_expect(12'h020, 32'h0000_2222);
    expect_equal(eco_active, 1, "ECO after the switch");
    read_expect(12'h008, 32'h0000_012D);

    // a write offered during the hold is taken after it
    mode_eco = 1'b0;
    wait (switch_hold === 1'b1);
    write_ok(12'h020, 32'h0000_3333);
    expect_equal(switch_hold, 0, "write finished after the hold");
    read_expect(12'h020, 32'h0000_3333);

    // RST_N ALONE
    // Registers keep their values and ABORT_CORE_RESET is set only when a
    // transmission was in progress.
    @(negedge clk_core);
    tx_active = 1'b1;
    repeat (4) @(posedge clk_cfg);
    #0.3;
    rst_n = 1'b0;
    #20.0;
    tx_active = 1'b0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    read_expect(12'h00C, 32'h2);
    read_expect(12'h020, 32'h0000_3333);
    read_expect(12'h01C, 32'h0000_BEEF);
    write_ok(12'h00C, 32'h2);
    #0.3;
    rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    read_expect(12'h00C, 32'h0);
    expect_equal({push_toggle, tw_toggle, work_clear_toggle, event_ack_toggle}, 0, "toggles after core_rst");

    if (errors == 0) begin
      $display("regs: %0d checks", checks);
      $display("regs: 1 passed, 0 failed");
      $display("PASS");
    end else begin
      $display("regs: 0 passed, 1 failed (%0d errors)", errors);
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #100000.0;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
