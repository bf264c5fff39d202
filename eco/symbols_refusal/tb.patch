--- a/tb/nrutx_tb_agents.svh
+++ b/tb/nrutx_tb_agents.svh
@@ -565,6 +565,7 @@
   int     dfe_late_strobes;       // strobes that found no sample, counted when the gap closes
   bit     dfe_complete [MAX_GRANTS];
   int     dfe_seen [MAX_GRANTS];
+  int     dfe_symbols [MAX_GRANTS];   // samples flagged first
   longint dfe_total_seen;
 
   function automatic void dfe_start(input int g);
@@ -631,6 +632,8 @@
                             $signed(expected[15:0]), $signed(expected[31:16]), expected[36], expected[35:32]));
     dfe_pos++;
     dfe_seen[dfe_grant]++;
+    if (dfe_first)
+      dfe_symbols[dfe_grant]++;
     dfe_total_seen++;
     dfe_idle = 0;
     if (dfe_pos == g_samples[dfe_grant]) begin
@@ -708,6 +711,7 @@
       done_edge[g] = 0;
       dfe_complete[g] = 1'b0;
       dfe_seen[g] = 0;
+      dfe_symbols[g] = 0;
     end
 
     dfe_judging = 1'b0;
--- a/tb/nrutx_tb_cases.svh
+++ b/tb/nrutx_tb_cases.svh
@@ -49,9 +49,17 @@
   endfunction
 
   function automatic int symbol_count_of(input int g);
-    int symbols;
-    symbols = g_cfg[g][15:12];
-    return (symbols == 0) ? 1 : symbols;
+    return g_cfg[g][15:12];
+  endfunction
+
+  // reserved SYMBOLS, SLOT or candidate start symbol
+  function automatic bit setup_reserved(input logic [31:0] cfg, input logic [31:0] cand);
+    if (cfg[15:12] == 4'd0 || cfg[15:12] == 4'd15 || cfg[20:16] >= 5'd20)
+      return 1'b1;
+    for (int c = 0; c < 3; c++)
+      if (((cand >> (4 * c)) & 15) >= 14)
+        return 1'b1;
+    return 1'b0;
   endfunction
 
   function automatic int start_symbol(input int g, input int candidate);
@@ -144,6 +152,9 @@
       g_mode[g] = grant_mem[word + 24];
       g_live[g] = grant_mem[word + 25];
       g_stall[g] = grant_mem[word + 26];
+      if (setup_reserved(g_cfg[g], g_cand_sym[g]))
+        bench_fatal($sformatf("grant %0d: GRANT_CFG 0x%08h, CAND_SYM 0x%08h in the case file is a set-up that a push refuses",
+                              g, g_cfg[g], g_cand_sym[g]));
       if (g_mode[g] > MODE_SHIFT || (g_mode[g] == MODE_SHIFT) != (g_mode[0] == MODE_SHIFT))
         bench_fatal($sformatf("grant %0d: clock mode %0d in the case file, test mode is static", g, g_mode[g]));
       g_beat_base[g] = beat_total;
--- a/tb/nrutx_tb_runs.svh
+++ b/tb/nrutx_tb_runs.svh
@@ -72,10 +72,10 @@
                             what, r_done - reads_before, w_done - writes_before));
   endtask
 
-  // The FLAGS read and the DMRS_AMP write are offered in the first cycle
-  // after the release. A push with a strobe clear queues behind the write,
-  // so the read shows what the reset left and the push then sets
-  // PUSH_REFUSED again.
+  // The FLAGS read and a GRANT_PUSH with every strobe set are offered in
+  // the first cycle after the release, and a DMRS_AMP write queues behind
+  // the push. GRANT_CFG is back at 0, so the push is refused for SYMBOLS 0
+  // alone, and the read, taken with it, shows what the reset left.
   task automatic access_after_axi_reset(input logic [31:0] amp);
     int flags_ticket;
     int amp_ticket;
@@ -85,12 +85,12 @@
     reads_before = r_done;
     writes_before = w_done;
     flags_ticket = post_read(FLAGS_ADDR);
+    push_ticket = post_write(GRANT_PUSH_ADDR, 32'h1, 4'hF);
     amp_ticket = post_write(DMRS_AMP_ADDR, amp, 4'hF);
-    push_ticket = post_write(GRANT_PUSH_ADDR, 32'h1, 4'b0111);
     wait_read(flags_ticket);
-    wait_write(push_ticket);
-    check_response(amp_ticket, OKAY);
+    wait_write(amp_ticket);
     check_response(push_ticket, SLVERR);
+    check_response(amp_ticket, OKAY);
     if (r_edge[flags_ticket % QUEUE] > w_edge[push_ticket % QUEUE])
       bench_error("access after s_axi_aresetn: the FLAGS read was taken after the push");
     else if (r_data[flags_ticket % QUEUE] != 32'h0)
@@ -99,6 +99,7 @@
     if (r_done != reads_before + 1 || w_done != writes_before + 2)
       bench_error($sformatf("access after s_axi_aresetn: %0d reads and %0d writes completed, expected one and two",
                             r_done - reads_before, w_done - writes_before));
+    reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0300, "STATUS.GRANT_COUNT after the push with SYMBOLS 0 from the register reset");
     flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
     check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
   endtask
@@ -538,16 +539,19 @@
 
   // RESERVED SET-UP
   // Each reserved field alone, with the rest of grant g's set-up legal, is
-  // refused. The last refusal is left in FLAGS for the legal push that
-  // follows it.
+  // refused, and so is SYMBOLS 0 with a reserved slot. The last refusal is
+  // left in FLAGS for the pushes that follow it.
+  localparam int RESERVED_SETUPS = 9;
+
   task automatic reserved_pushes_refused(input int g);
-    logic [31:0] cfg [6];
-    logic [31:0] cand [6];
-    string       name [6];
+    logic [31:0] cfg [RESERVED_SETUPS];
+    logic [31:0] cand [RESERVED_SETUPS];
+    string       name [RESERVED_SETUPS];
     logic [31:0] work_before;
+    logic [31:0] symbols_before;
     int          beats_before;
 
-    for (int k = 0; k < 6; k++) begin
+    for (int k = 0; k < RESERVED_SETUPS; k++) begin
       cfg[k] = g_cfg[g];
       cand[k] = g_cand_sym[g];
     end
@@ -557,24 +561,31 @@
     cand[3] = g_cand_sym[g] | 32'h0F0;
     cfg[4] = (g_cfg[g] & ~32'h001F_0000) | (32'd20 << 16);
     cfg[5] = (g_cfg[g] & ~32'h001F_0000) | (32'd31 << 16);
+    cfg[6] = g_cfg[g] & ~32'h0000_F000;
+    cfg[7] = g_cfg[g] | 32'h0000_F000;
+    cfg[8] = (g_cfg[g] & ~32'h001F_F000) | (32'd25 << 16);
     name[0] = "candidate 0 at symbol 14";
     name[1] = "candidate 1 at symbol 14";
     name[2] = "candidate 2 at symbol 14";
     name[3] = "candidate 1 at symbol 15";
     name[4] = "slot 20";
     name[5] = "slot 31";
+    name[6] = "SYMBOLS 0";
+    name[7] = "SYMBOLS 15";
+    name[8] = "SYMBOLS 0 and slot 25";
 
     write_setup(g);
     reg_read(WORK_CYCLES_ADDR, work_before);
+    reg_read(SYMBOL_COUNT_ADDR, symbols_before);
     beats_before = pusch_next;
-    for (int k = 0; k < 6; k++) begin
+    for (int k = 0; k < RESERVED_SETUPS; k++) begin
       reg_write(GRANT_CFG_ADDR, cfg[k]);
       reg_write(CAND_SYM_ADDR, cand[k]);
       reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR);
       flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
       reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0304, {"STATUS.GRANT_COUNT after a push with ", name[k]});
       reg_expect(FLAGS_ADDR, {27'h0, flags_expected}, 32'hFFFF_FFFF, {"FLAGS after a push with ", name[k]});
-      if (k < 5)
+      if (k < RESERVED_SETUPS - 1)
         check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
     end
 
@@ -582,9 +593,63 @@
     wait_core_edges(2048);
     reg_expect(STATUS_ADDR, 32'h0, 32'h0000_0304, "STATUS.GRANT_COUNT after the refused pushes");
     reg_expect(WORK_CYCLES_ADDR, work_before, 32'hFFFF_FFFF, "WORK_CYCLES after the refused pushes");
+    reg_expect(SYMBOL_COUNT_ADDR, symbols_before, 32'hFFFF_FFFF, "SYMBOL_COUNT after the refused pushes");
     if (pusch_next != beats_before)
       bench_error($sformatf("%0d PUSCH beats taken after the refused pushes", pusch_next - beats_before));
-    $display("%s: six pushes with a reserved set-up refused", test_name);
+    $display("%s: %0d pushes with a reserved set-up refused", test_name, RESERVED_SETUPS);
+  endtask
+
+  // SET-UP WRITE THEN PUSH
+  // Four writes are posted together with bready held high, so each is taken
+  // in the first cycle that the port allows after the response before it:
+  // GRANT_CFG with SYMBOLS 0, a push that is refused, GRANT_CFG with grant
+  // g's value and a push that is accepted.
+  localparam int WRITE_SPACING = 3;     // clk_cfg edges from one write taken to the next
+
+  task automatic refused_then_legal_push(input int g);
+    int     ticket [4];
+    longint total;
+    lbt_mask_value = g_mask[g];
+    write_setup(g);
+    read_symbols(total);
+    symbol_base[g] = total;
+
+    axi_random_ready = 1'b0;
+    ticket[0] = post_write(GRANT_CFG_ADDR, g_cfg[g] & ~32'h0000_F000, 4'hF);
+    ticket[1] = post_write(GRANT_PUSH_ADDR, 32'h1, 4'hF);
+    ticket[2] = post_write(GRANT_CFG_ADDR, g_cfg[g], 4'hF);
+    ticket[3] = post_write(GRANT_PUSH_ADDR, 32'h1, 4'hF);
+    wait_write(ticket[3]);
+    axi_random_ready = 1'b1;
+    grant_phase[g] = G_PUSHED;
+    $display("%s: grant %0d pushed at %0.3f ns, after a refused push with SYMBOLS 0", test_name, g, $realtime);
+
+    check_response(ticket[0], OKAY);
+    check_response(ticket[1], SLVERR);
+    check_response(ticket[2], OKAY);
+    check_response(ticket[3], OKAY);
+    for (int k = 1; k < 4; k++)
+      if (w_edge[ticket[k] % QUEUE] - w_edge[ticket[k - 1] % QUEUE] != WRITE_SPACING)
+        bench_error($sformatf("write %0d of the push sequence was taken %0d clk_cfg edges after the one before, expected %0d",
+                              k, w_edge[ticket[k] % QUEUE] - w_edge[ticket[k - 1] % QUEUE], WRITE_SPACING));
+
+    // the legal push leaves the flag set
+    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
+    poll(STATUS_ADDR, 32'h0000_0300, 32'h0000_0100, 5000.0, "STATUS.GRANT_COUNT after the legal push");
+    check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
+  endtask
+
+  // Grant g has just been pushed behind the one in transmission, so a push
+  // with SYMBOLS 0 has two causes of refusal. It gets one SLVERR and sets
+  // the one flag.
+  task automatic symbols_zero_with_two_grants(input int g);
+    reg_expect(STATUS_ADDR, 32'h0000_0200, 32'h0000_0300, "STATUS.GRANT_COUNT with two grants held");
+    reg_write(GRANT_CFG_ADDR, g_cfg[g] & ~32'h0000_F000);
+    reg_write(GRANT_PUSH_ADDR, 32'h1, SLVERR);
+    flags_expected[FLAG_PUSH_REFUSED] = 1'b1;
+    reg_expect(STATUS_ADDR, 32'h0000_0200, 32'h0000_0300, "STATUS.GRANT_COUNT after a push with SYMBOLS 0 and two grants held");
+    check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
+    reg_write(GRANT_CFG_ADDR, g_cfg[g]);
   endtask
 
   // RUN DISPATCH
@@ -611,21 +676,20 @@
     hit_grant = (test_name == "testmode") ? 1 : 0;
     dfe_hit = (test_name == "reset_dfe" || test_name == "testmode");
 
+    // the axi run pushes its second grant while the first is sent, to hold two
     for (int g = 0; g < grant_total; g++) begin
-      wait_before_push(g, overlap);
+      wait_before_push(g, overlap || test_name == "axi");
       if (g > 0 && aborted[g - 1] && dfe_hit)
         realign_after_abort(g - 1);
       if (measure && g == 0)
         clear_work_cycles();
-      if (test_name == "axi" && g == 0)
-        reserved_pushes_refused(g);
-      push_grant(g);
-
-      // the legal push right after a refused one leaves the flag set
       if (test_name == "axi" && g == 0) begin
-        poll(STATUS_ADDR, 32'h0000_0300, 32'h0000_0100, 5000.0, "STATUS.GRANT_COUNT after the legal push");
-        check_flag_cleared_by_w1c(FLAG_PUSH_REFUSED);
-      end
+        reserved_pushes_refused(g);
+        refused_then_legal_push(g);
+      end else
+        push_grant(g);
+      if (test_name == "axi" && g == 1)
+        symbols_zero_with_two_grants(g);
 
       if (overlap && g > 0 && grant_phase[g - 1] < G_DONE) begin
         two_grants_refuse_push();
@@ -673,8 +737,10 @@
         wait_grant_phase(g, G_DONE, "the end of its transmission");
     for (int g = 0; g < grant_total; g++)
       if (grant_result[g] <= 2) begin
-        $display("%s: grant %0d: candidate %0d, extension %0d, %0d of %0d samples", test_name, g,
-                 grant_result[g], g_extension[g], dfe_seen[g], g_samples[g]);
+        $display("%s: grant %0d: candidate %0d, extension %0d, %0d of %0d samples, %0d symbols", test_name, g,
+                 grant_result[g], g_extension[g], dfe_seen[g], g_samples[g], dfe_symbols[g]);
+        if (!aborted[g] && dfe_symbols[g] != symbol_count_of(g))
+          bench_error($sformatf("grant %0d: %0d symbols presented, SYMBOLS is %0d", g, dfe_symbols[g], symbol_count_of(g)));
 
         // a whole slot from symbol 0 carries 30,720 samples, or 15,360 at 1,024 points
         if (start_symbol(g, grant_result[g]) == 0 && symbol_count_of(g) == 14 && !aborted[g]
