--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -192,9 +192,10 @@
   assign write_push       = write_in_block & (write_index == ADDR_GRANT_PUSH);
   // A push is refused while two grants are held, and when the set-up that it
   // would push holds a reserved value: a candidate start symbol of 14 or 15,
-  // or a slot number of 20 to 31.
+  // a slot number of 20 to 31, or a symbol count of 0 or 15.
   assign push_reserved    = (&cand_sym_reg[3:1]) | (&cand_sym_reg[7:5]) | (&cand_sym_reg[11:9])
-                          | (grant_cfg_reg[20] & (grant_cfg_reg[19] | grant_cfg_reg[18]));
+                          | (grant_cfg_reg[20] & (grant_cfg_reg[19] | grant_cfg_reg[18]))
+                          | (grant_cfg_reg[15:12] == 4'd0) | (grant_cfg_reg[15:12] == 4'd15);
   assign write_error      = ~write_strobes_full | (write_in_twiddle & ~ifft_stopped)
                           | (write_push & (grants_full | push_reserved));
   assign write_enable     = commit_write & ~write_error;
