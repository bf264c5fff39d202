--- a/model/nrutx_model.py
+++ b/model/nrutx_model.py
@@ -426,8 +426,20 @@
 
     @property
     def length(self):
-        """Transmission length in symbols (SYMBOLS, 0 taken as 1 and 15 as 14)."""
-        return min(14, max(1, self.symbols))
+        """Transmission length in symbols (SYMBOLS, 1 to 14 in a set-up that a push accepts)."""
+        return self.symbols
+
+    @property
+    def reserved(self):
+        """Register fields of the set-up that hold a reserved value, as a list of names (empty if legal)."""
+        fields = []
+        if self.symbols in (0, 15):
+            fields.append("SYMBOLS")
+        if self.slot >= SLOTS_PER_FRAME:
+            fields.append("SLOT")
+        if any(l >= SYMBOLS_PER_SLOT for l in self.candidates):
+            fields.append("CAND_SYM")
+        return fields
 
     def registers(self):
         """Register values: dict of GRANT_CFG, CAND_SYM, DMRS_CFG, DMRS_ID, DMRS_AMP, SCALE."""
@@ -451,6 +463,11 @@
                    amp=dmrs_amp & 0x7FFF, pass_shift=pass_shifts(scale & 0xFFF, size), unload_shift=scale >> 12 & 3)
 
 
+def push_refused(grant, held=0, strobes_full=True):
+    """True if GRANT_PUSH refuses the set-up: two grants held, a strobe clear, or a reserved field."""
+    return held >= 2 or not strobes_full or bool(grant.reserved)
+
+
 @dataclass
 class Decision:
     """One LBT decision: named candidate (3 taken as 2), pass bits, slot timer t, and early (sent before the slot can be ready)."""
@@ -553,8 +570,11 @@
     starts) or 3 (returned). samples is the DFE output, a list of
     (I, Q, first, symbol, last) tuples in order, empty if returned. beats is
     the number of beats taken: the three candidates, then the live symbols if
-    it starts.
+    it starts. Raises ValueError for a set-up that a push refuses, because
+    nothing of it reaches the clk_core side.
     """
+    if grant.reserved:
+        raise ValueError("a push of this set-up is refused: reserved %s" % ", ".join(grant.reserved))
     res = beats_to_res(pusch)
     position = 0
     slots = []
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -259,5 +259,31 @@
             decide(grant, [model.Decision(0, 0b00, 0)], 0b11)
 
 
+class PushTest(unittest.TestCase):
+
+    def test_reserved_fields(self):
+        self.assertEqual(model.Grant(symbols=0).reserved, ["SYMBOLS"])
+        self.assertEqual(model.Grant(symbols=15).reserved, ["SYMBOLS"])
+        self.assertEqual(model.Grant(symbols=0, slot=25).reserved, ["SYMBOLS", "SLOT"])
+        self.assertEqual(model.Grant(symbols=14, candidates=(0, 14, 7)).reserved, ["CAND_SYM"])
+        for symbols in (1, 14):
+            grant = model.Grant(symbols=symbols, slot=19, candidates=(13, 0, 6))
+            self.assertEqual(grant.reserved, [])
+            self.assertEqual(grant.length, symbols)
+
+    def test_refusal_causes(self):
+        legal = model.Grant(symbols=3)
+        self.assertFalse(model.push_refused(legal))
+        self.assertTrue(model.push_refused(legal, held=2))
+        self.assertTrue(model.push_refused(legal, strobes_full=False))
+        self.assertTrue(model.push_refused(model.Grant(symbols=15)))
+        self.assertFalse(model.push_refused(model.Grant(symbols=14), held=1))
+
+    def test_refused_setup_has_no_transmission(self):
+        grant = model.Grant(symbols=0, pass_shift=SHIFTS[2048])
+        with self.assertRaises(ValueError):
+            model.transmission(grant, [model.Decision(0, 0b11, 0)], 0b11, [0] * 4000)
+
+
 if __name__ == "__main__":
     unittest.main()
