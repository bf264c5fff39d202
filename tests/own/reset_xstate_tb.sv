`timescale 1ns/1ps

module reset_xstate_tb;

  `include "harness.vh"

  // OUTPUTS UNDER CHECK
  // Every output port, the data buses included, whether their valid is high
  // or not. In a stitched netlist scan_out is driven by the last register of
  // its chain, a data register that no reset clears and that test mode alone
  // reads, so it is left out there.
`ifdef NETLIST
  wire [7:0] scan_checked = 8'd0;
`else
  wire [7:0] scan_checked = scan_out;
`endif

  wire [93:0] outputs = {pusch_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                         s_axi_arready, s_axi_rvalid, s_axi_rresp, grant_valid, grant_event,
                         grant_candidate, cfg_phase, dfe_valid, dfe_first, dfe_symbol, scan_checked,
                         s_axi_rdata, dfe_q, dfe_i};

  task report_unknown;
    begin
      $display("FAIL: unknown output at %0.3f ns", $realtime);
      $display("  pusch_ready %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
               pusch_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
               s_axi_arready, s_axi_rvalid, s_axi_rresp);
      $display("  rdata %h", s_axi_rdata);
      $display("  grant_valid %b grant_event %b grant_candidate %b cfg_phase %b",
               grant_valid, grant_event, grant_candidate, cfg_phase);
      $display("  dfe_valid %b dfe_first %b dfe_symbol %b dfe_i %h dfe_q %h",
               dfe_valid, dfe_first, dfe_symbol, dfe_i, dfe_q);
      $display("  scan_out %b", scan_out);
    end
  endtask

  reg     checking;
  integer samples;

  // Every 100 ps, so that a short unknown pulse between edges is seen too.
  initial begin
    checking = 1'b0;
    samples  = 0;
    forever begin
      #0.1;
      if (checking) begin
        samples = samples + 1;
        if ((^outputs) === 1'bx) begin
          report_unknown;
          $finish;
        end
      end
    end
  end

  // WATCHDOG
  initial begin
    #20000;
    harness_fail("watchdog: the run did not finish within 20 us");
  end

  // RUN
  // All three resets are asserted from time zero with every clock running.
  // rst_n is released first, so that clk_core and clk_cfg run while the
  // register and DFE resets are still asserted, and their synchronizers see
  // the assertion as well as the release.
  reg        eco;
  reg [31:0] status;
  real       released;

  initial begin
    eco = $test$plusargs("eco");
    idle_inputs;
    mode_eco      = eco;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    dfe_rst_n     = 1'b0;
    #200;
    rst_n = 1'b1;
    repeat (64)
      @(posedge clk_pll);
    #100;
    s_axi_aresetn = 1'b1;
    dfe_rst_n     = 1'b1;
    released = $realtime;

    // each synchronizer releases within three edges of its clock
    #(10 * DFE_PERIOD);
    checking = 1'b1;
    $display("checking every output from %0.3f ns", $realtime);

    #500;
    axi_read(STATUS_ADDR, status);
    if (status[3] !== eco)
      harness_fail($sformatf("STATUS 0x%08h after reset, ECO_ACTIVE should be %b", status, eco));
    #1500;

    $display("%0d samples of every output, none unknown, over %0.0f ns after the resets", samples,
             $realtime - released);
    $display("DONE");
    $finish;
  end

endmodule
