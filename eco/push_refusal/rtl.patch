diff --git a/rtl/regs.v b/rtl/regs.v
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -105,7 +105,7 @@ module regs (
 
   // REGISTERS
   reg         ctrl_hold;
-  reg  [3:0]  flags;
+  reg  [4:0]  flags;
   reg  [31:0] grant_cfg_reg;
   reg  [31:0] cand_sym_reg;
   reg  [31:0] dmrs_cfg_reg;
@@ -143,10 +143,12 @@ module regs (
   wire        write_in_twiddle;
   wire [3:0]  write_index;
   wire        write_push;
+  wire        push_reserved;
+  wire        push_refused;
   wire        write_error;
   wire        write_enable;
-  wire [3:0]  flags_set;
-  wire [3:0]  flags_clear;
+  wire [4:0]  flags_set;
+  wire [4:0]  flags_clear;
   wire        read_in_block;
   wire [3:0]  read_index;
   reg  [31:0] read_value;
@@ -188,7 +190,13 @@ module regs (
   assign write_in_twiddle = write_word[9:8] == 2'b01;
   assign write_index      = write_word[3:0];
   assign write_push       = write_in_block & (write_index == ADDR_GRANT_PUSH);
-  assign write_error      = ~write_strobes_full | (write_in_twiddle & ~ifft_stopped) | (write_push & grants_full);
+  // A push is refused while two grants are held, and when the set-up that it
+  // would push holds a reserved value: a candidate start symbol of 14 or 15,
+  // or a slot number of 20 to 31.
+  assign push_reserved    = (&cand_sym_reg[3:1]) | (&cand_sym_reg[7:5]) | (&cand_sym_reg[11:9])
+                          | (grant_cfg_reg[20] & (grant_cfg_reg[19] | grant_cfg_reg[18]));
+  assign write_error      = ~write_strobes_full | (write_in_twiddle & ~ifft_stopped)
+                          | (write_push & (grants_full | push_reserved));
   assign write_enable     = commit_write & ~write_error;
 
   // SET-UP AND CONTROL REGISTERS
@@ -266,12 +274,15 @@ module regs (
   assign flags_set[1] = core_rst & tx_active_last;
   assign flags_set[2] = ~core_rst & (abort_dfe_toggle ^ abort_dfe_seen);
   assign flags_set[3] = ~core_rst & (underflow_toggle ^ underflow_seen);
+  // PUSH_REFUSED: every refused GRANT_PUSH, whatever its cause.
+  assign push_refused = commit_write & write_push & write_error;
+  assign flags_set[4] = push_refused;
 
-  assign flags_clear = (write_enable && write_in_block && write_index == ADDR_FLAGS) ? write_data[3:0] : 4'd0;
+  assign flags_clear = (write_enable && write_in_block && write_index == ADDR_FLAGS) ? write_data[4:0] : 5'd0;
 
   always @(posedge clk_cfg) begin
     if (cfg_rst)
-      flags <= 4'd0;
+      flags <= 5'd0;
     else
       flags <= (flags & ~flags_clear) | flags_set;
   end
@@ -290,7 +301,7 @@ module regs (
       ADDR_ID:           read_value = ID_VALUE;
       ADDR_CTRL:         read_value = {31'd0, ctrl_hold};
       ADDR_STATUS:       read_value = status_value;
-      ADDR_FLAGS:        read_value = {28'd0, flags};
+      ADDR_FLAGS:        read_value = {27'd0, flags};
       ADDR_GRANT_CFG:    read_value = grant_cfg_reg;
       ADDR_CAND_SYM:     read_value = cand_sym_reg;
       ADDR_DMRS_CFG:     read_value = dmrs_cfg_reg;
