diff --git a/tb/nrutx_tb_runs.svh b/tb/nrutx_tb_runs.svh
index 783efb5..6267f4c 100644
--- a/tb/nrutx_tb_runs.svh
+++ b/tb/nrutx_tb_runs.svh
@@ -29,12 +29,12 @@
 
   // FLAGS
   task automatic check_flag_cleared_by_w1c(input int flag);
-    reg_expect(FLAGS_ADDR, {28'h0, flags_expected}, 32'hF, $sformatf("FLAGS bit %0d once its event has happened", flag));
-    reg_write(FLAGS_ADDR, {28'h0, ~flags_expected});
-    reg_expect(FLAGS_ADDR, {28'h0, flags_expected}, 32'hF, "FLAGS after writing ones to clear bits");
+    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'h1F, $sformatf("FLAGS bit %0d once its event has happened", flag));
+    reg_write(FLAGS_ADDR, {27'h0, ~flags_expected});
+    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'h1F, "FLAGS after writing ones to clear bits");
     reg_write(FLAGS_ADDR, 32'(1 << flag));
     flags_expected[flag] = 1'b0;
-    reg_expect(FLAGS_ADDR, {28'h0, flags_expected}, 32'hF, $sformatf("FLAGS after clearing bit %0d", flag));
+    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'h1F, $sformatf("FLAGS after clearing bit %0d", flag));
   endtask
 
   task automatic check_setup_registers(input int g, input logic [31:0] amp, input string what);
@@ -72,6 +72,37 @@
                             what, r_done - reads_before, w_done - writes_before));
   endtask
 
+  // The FLAGS read and the DMRS_AMP write are offered in the first cycle
+  // after the release. A push with a strobe clear queues behind the write,
+  // so the read shows what the reset left and the push then sets
+  // PUSH_REFUSED again.
+  task automatic access_after_axi_reset(input logic [31:0] amp);
+    int flags_ticket;
+    int amp_ticket;
+    int push_ticket;
+    int reads_before;
+    int writes_before;
+    reads_before = r_done;
+    writes_before = w_done;
+    flags_ticket = post_read(FLAGS_ADDR);
+    amp_ticket = post_write(DMRS_AMP_ADDR, amp, 4'hF);
+    push_ticket = post_write(GRANT_PUSH_ADDR, 32'h1, 4'b0111);
+    wait_read(flags_ticket);
+    wait_write(push_ticket);
+    check_response(amp_ticket, OKAY);
+    check_response(push_ticket, SLVERR);
+    if (r_edge[flags_ticket % QUEUE] > w_edge[push_ticket % QUEUE])
+      bench_error("access after s_axi_aresetn: the FLAGS read was taken after the push");
+    else if (r_data[flags_ticket % QUEUE] != 32'h0)
+      bench_error($sformatf("access after s_axi_aresetn: FLAGS reads 0x%08h, expected 0", r_data[flags_ticket % QUEUE]));
+    wait_core_edges(32);
+    if (r_done != reads_before + 1 || w_done != writes_before + 2)
+      bench_error($sformatf("access after s_axi_aresetn: %0d reads and %0d writes completed, expected one and two",
+                            r_done - reads_before, w_done - writes_before));
+    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
+    check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
+  endtask
+
   // RESETS IN MID-TRAFFIC
   task automatic core_reset_in_traffic(input int g);
     logic [31:0] amp;
@@ -115,8 +146,19 @@
 
   task automatic axi_reset_in_traffic(input int g);
     logic [31:0] amp;
+    logic [31:0] status;
+
+    // a reserved slot sets PUSH_REFUSED for the reset to clear
+    reg_read(STATUS_ADDR, status);
+    reg_write(GRANT_CFG_ADDR, (g_cfg[g] & ~32'h001F_0000) | (32'd25 << 16));
+    reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR);
+    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
+    reg_expect(STATUS_ADDR, status, 32'h0000_0300, "STATUS.GRANT_COUNT after a push with slot 25 in mid-traffic");
+    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, "FLAGS after a push with slot 25 in mid-traffic");
+
     s_axi_aresetn = 1'b0;
     axi_reset_edge = cfg_edges;
+    flags_expected[FLAG_PUSH_REFUSED] = 1'b0;
     $display("%s: s_axi_aresetn asserted at %0.3f ns, %0d samples of grant %0d presented",
              test_name, $realtime, dfe_seen[g], g);
 
@@ -131,7 +173,7 @@
 
     amp = 32'h0000_1A5C;
     s_axi_aresetn = 1'b1;
-    access_after_reset(amp, "access after s_axi_aresetn");
+    access_after_axi_reset(amp);
     wait_grant_phase(g, G_DONE, "the ENDED event held through the register reset");
 
     reg_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL after s_axi_aresetn");
@@ -364,8 +406,11 @@
     reg_write(CTRL_ADDR, 32'h0000_0001, SLVERR, 4'b1110);
     reg_expect(DMRS_ID_ADDR, 32'h0000_6B1D, 32'hFFFF_FFFF, "DMRS_ID after writes with a strobe clear");
     reg_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL after a write with a strobe clear");
+    reg_expect(FLAGS_ADDR, 32'h0, 32'hFFFF_FFFF, "FLAGS after writes with a strobe clear");
     reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR, 4'b0111);
     reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0300, "STATUS.GRANT_COUNT after a push with a strobe clear");
+    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
+    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, "FLAGS after a push with a strobe clear");
 
     // unmapped addresses read zero and ignore writes
     reg_expect(12'h02C, 32'h0, 32'hFFFF_FFFF, "unmapped 0x02C");
@@ -380,7 +425,7 @@
     reg_write(12'hC04, 32'h7FFF_0000, OKAY);
     reg_write(12'hFFC, 32'hFFFF_FFFF, OKAY);
     reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0307, "STATUS after writes to unmapped addresses");
-    reg_expect(FLAGS_ADDR, 32'h0, 32'hFFFF_FFFF, "FLAGS after writes to unmapped addresses");
+    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, "FLAGS after writes to unmapped addresses");
     reg_expect(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL after writes to unmapped addresses");
     reg_expect(DMRS_ID_ADDR, 32'h0000_6B1D, 32'hFFFF_FFFF, "DMRS_ID after writes to unmapped addresses");
 
@@ -389,6 +434,11 @@
     reg_expect(TWIDDLE_ADDR + 12'h3FC, 32'h0, 32'hFFFF_FFFF, "TWIDDLE word 255 reads zero");
     reg_write(TWIDDLE_ADDR + 12'h010, 32'h8000_8000, SLVERR);
 
+    // PUSH_REFUSED stays through a W1C write with a strobe clear
+    reg_write(FLAGS_ADDR, 32'h0000_001F, SLVERR, 4'b1110);
+    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, "FLAGS after a W1C write with a strobe clear");
+    check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
+
     // W1C with no flag set
     reg_write(FLAGS_ADDR, 32'hFFFF_FFFF);
     reg_expect(FLAGS_ADDR, 32'h0, 32'hFFFF_FFFF, "FLAGS after writing ones");
@@ -482,6 +532,59 @@
     reg_expect(STATUS_ADDR, 32'h0000_0200, 32'h0000_0300, "STATUS.GRANT_COUNT with two grants held");
     reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR);
     reg_expect(STATUS_ADDR, 32'h0000_0200, 32'h0000_0300, "STATUS.GRANT_COUNT after a refused push");
+    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
+    check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
+  endtask
+
+  // RESERVED SET-UP
+  // Each reserved field alone, with the rest of grant g's set-up legal, is
+  // refused. The last refusal is left in FLAGS for the legal push that
+  // follows it.
+  task automatic reserved_pushes_refused(input int g);
+    logic [31:0] cfg [6];
+    logic [31:0] cand [6];
+    string       name [6];
+    logic [31:0] work_before;
+    int          beats_before;
+
+    for (int k = 0; k < 6; k++) begin
+      cfg[k] = g_cfg[g];
+      cand[k] = g_cand_sym[g];
+    end
+    cand[0] = (g_cand_sym[g] & ~32'h00F) | 32'h00E;
+    cand[1] = (g_cand_sym[g] & ~32'h0F0) | 32'h0E0;
+    cand[2] = (g_cand_sym[g] & ~32'hF00) | 32'hE00;
+    cand[3] = g_cand_sym[g] | 32'h0F0;
+    cfg[4] = (g_cfg[g] & ~32'h001F_0000) | (32'd20 << 16);
+    cfg[5] = (g_cfg[g] & ~32'h001F_0000) | (32'd31 << 16);
+    name[0] = "candidate 0 at symbol 14";
+    name[1] = "candidate 1 at symbol 14";
+    name[2] = "candidate 2 at symbol 14";
+    name[3] = "candidate 1 at symbol 15";
+    name[4] = "slot 20";
+    name[5] = "slot 31";
+
+    write_setup(g);
+    reg_read(WORK_CYCLES_ADDR, work_before);
+    beats_before = pusch_next;
+    for (int k = 0; k < 6; k++) begin
+      reg_write(GRANT_CFG_ADDR, cfg[k]);
+      reg_write(CAND_SYM_ADDR, cand[k]);
+      reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR);
+      flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
+      reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0304, {"STATUS.GRANT_COUNT after a push with ", name[k]});
+      reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, {"FLAGS after a push with ", name[k]});
+      if (k < 5)
+        check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
+    end
+
+    // An accepted push would have started mapping and taking beats by now.
+    wait_core_edges(2048);
+    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0304, "STATUS.GRANT_COUNT after the refused pushes");
+    reg_expect(WORK_CYCLES_ADDR, work_before, 32'hFFFF_FFFF, "WORK_CYCLES after the refused pushes");
+    if (pusch_next != beats_before)
+      bench_error($sformatf("%0d PUSCH beats taken after the refused pushes", pusch_next - beats_before));
+    $display("%s: six pushes with a reserved set-up refused", test_name);
   endtask
 
   // RUN DISPATCH
@@ -514,8 +617,16 @@
         realign_after_abort(g - 1);
       if (measure && g == 0)
         clear_work_cycles();
+      if (test_name == "axi" && g == 0)
+        reserved_pushes_refused(g);
       push_grant(g);
 
+      // the legal push right after a refused one leaves the flag set
+      if (test_name == "axi" && g == 0) begin
+        poll(STATUS_ADDR, 32'h0000_0300, 32'h0000_0100, 5000.0, "STATUS.GRANT_COUNT after the legal push");
+        check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
+      end
+
       if (overlap && g > 0 && grant_phase[g - 1] < G_DONE) begin
         two_grants_refuse_push();
         candidates_during_drain(g);
diff --git a/tb/nrutx_tb_tasks.svh b/tb/nrutx_tb_tasks.svh
index 98546bc..1f28a34 100644
--- a/tb/nrutx_tb_tasks.svh
+++ b/tb/nrutx_tb_tasks.svh
@@ -22,6 +22,7 @@
   localparam int FLAG_ABORT_CORE_RESET = 1;
   localparam int FLAG_ABORT_DFE_RESET = 2;
   localparam int FLAG_UNDERFLOW = 3;
+  localparam int FLAG_PUSH_REFUSED = 4;
 
   // SEQUENCE STATE
   string  waiting_for;
@@ -36,7 +37,7 @@
   int     ignored_expected;
   int     returns_expected;
   int     ends_expected;
-  logic [3:0] flags_expected;
+  logic [4:0] flags_expected;
 
   initial begin
     wait_deadline = 0.0;
@@ -225,7 +226,7 @@
     ignored_expected = 0;
     returns_expected = 0;
     ends_expected = 0;
-    flags_expected = 4'h0;
+    flags_expected = 5'h0;
     for (int g = 0; g < MAX_GRANTS; g++) begin
       grant_result[g] = -1;
       aborted[g] = 1'b0;
@@ -332,15 +333,19 @@
   endtask
 
   // GRANT FLOW
-  task automatic push_grant(input int g);
-    longint total;
-    lbt_mask_value = g_mask[g];
+  task automatic write_setup(input int g);
     reg_write(GRANT_CFG_ADDR, g_cfg[g]);
     reg_write(CAND_SYM_ADDR, g_cand_sym[g]);
     reg_write(DMRS_CFG_ADDR, g_dmrs_cfg[g]);
     reg_write(DMRS_ID_ADDR, g_dmrs_id[g]);
     reg_write(DMRS_AMP_ADDR, g_dmrs_amp[g]);
     reg_write(SCALE_ADDR, g_scale[g]);
+  endtask
+
+  task automatic push_grant(input int g);
+    longint total;
+    lbt_mask_value = g_mask[g];
+    write_setup(g);
     read_symbols(total);
     symbol_base[g] = total;
     reg_write(GRANT_PUSH_ADDR, 32'h1);
@@ -512,7 +517,7 @@
       bench_error($sformatf("%0d PUSCH beats were taken, pusch.hex has %0d", pusch_next, beat_total));
     check_decisions("DECISIONS at the end");
     reg_expect(OUTCOMES_ADDR, {16'(ends_expected), 16'(returns_expected)}, 32'hFFFF_FFFF, "OUTCOMES at the end");
-    reg_expect(FLAGS_ADDR, {28'h0, flags_expected}, 32'hF, "FLAGS at the end");
+    reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'h1F, "FLAGS at the end");
     reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0306, "STATUS at the end (TX_ACTIVE, GRANT_WAITING, GRANT_COUNT)");
     if (switches_done > 0)
       $display("%s: %0d clock switches, shortest clk_core low phase %0.3f ns", test_name, switches_done, min_low_phase);
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 1864201..429b2d2 100755
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -85,8 +85,9 @@ def run_modeswitch():
 
 def run_lbt():
     # an early decision names candidate 2 right after the push: the grant is returned while candidate 0
-    # is mapped, and candidates 1 and 2 are then mapped only to take their REs
-    early = full(interlaces=0b01101, symbols=2, slot=3, candidates=(5, 8, 11), dmrs_symbols=1 << 8, n_id=111,
+    # is mapped, and candidates 1 and 2 are then mapped only to take their REs. Candidate 0 starts at
+    # symbol 13, the last one that a push may name.
+    early = full(interlaces=0b01101, symbols=2, slot=3, candidates=(13, 8, 11), dmrs_symbols=1 << 8, n_id=111,
                  amp=12000)
     early_decisions = [Decision(2, 0b11, timer(FULL, 11, 0), early=True)]
 
diff --git a/tests/cases/lbt/grants.hex b/tests/cases/lbt/grants.hex
index 75d454c..11c8d10 100644
--- a/tests/cases/lbt/grants.hex
+++ b/tests/cases/lbt/grants.hex
@@ -1,6 +1,6 @@
 // generated by tests/cases/gen_cases.py from model/nrutx_model.py
 000320D0
-00000B85
+00000B8D
 00000100
 0000006F
 00002EE0
