diff --git a/model/generate.py b/model/generate.py
index 2a02d08..a191c7d 100644
--- a/model/generate.py
+++ b/model/generate.py
@@ -14,7 +14,7 @@ import marapi_model as model
 from marapi_model import CONTROL, STEP, NBINS, TAP_CLEAR, TAP_INDEX, TAP_DATA, STATUS, SYMBOLS, ID
 from marapi_model import TAP_TIMEOUT, CORE_RESET
 from scenario import Scenario, GATE_RX, GATE_TX, KIND_READ, KIND_WRITE
-from scenario import FIGURE_WORKLOAD, FIGURE_STALL
+from scenario import FIGURE_WORKLOAD, FIGURE_STALL, FLAG_HOLD_READY
 
 COMMAND = "python3 model/generate.py"
 
@@ -318,6 +318,26 @@ def host_access():
     for number, release in enumerate(RELEASES):
         s.released_access(1200 + number, number % s.taps, 1500 + number, -1500 - number, release)
     s.read_taps(range(1200, 1200 + len(RELEASES)))
+
+    # Host tap writes and reads over frozen train symbols
+    s.pace(220, 230, READY_PULSES)
+    s.write(CONTROL, 3)
+    s.tap_write(50, 1, 1234, -4321)
+    s.tap_write(77, 2, -8192, 8191)
+    written = s.read_taps([50, 77])
+    s.tx_symbol(signals.transmit(nbins))
+    s.rx_symbol(signals.receive(nbins), train=1, inflight=[("write", 64, 0, -2500, 2600), ("read", 50, 1)])
+    s.tx_symbol(signals.transmit(nbins))
+    s.rx_symbol(signals.receive(nbins), train=1)
+    kept = s.read_taps([50, 77])
+    s.claim("same", written, kept)
+    landed = s.tap_read(64, 0)
+    s.read(CONTROL)
+    s.write(CONTROL, 1)
+    s.tx_symbol(signals.transmit(nbins))
+    s.rx_symbol(signals.receive(nbins), train=1)
+    s.claim("changed", kept + [landed], s.read_taps([50, 77]) + [s.tap_read(64, 0)])
+    check_status(s)
     return s
 
 
@@ -433,9 +453,70 @@ def control_changes():
     s.read_taps([0, 11, 12, 23])
     s.read(SYMBOLS)
     check_status(s)
+
+    freeze(s, signals)
     return s
 
 
+def freeze(s, signals):
+    """FREEZE over train symbols, written between and in the middle of symbols, against STEP, NBINS and a clear."""
+    nbins = 96
+    middle = 40
+    probe = [0, 39, 40, 41, 95]
+    s.write(NBINS, nbins)
+    s.write(STEP, 10)
+
+    def symbol(train=1, during=()):
+        s.tx_symbol(signals.transmit(nbins))
+        s.rx_symbol(signals.receive(nbins), train=train, during=during)
+
+    # Frozen train symbols keep the taps and still cancel
+    symbol()
+    symbol()
+    trained = s.read_taps(probe)
+    s.write(CONTROL, 3)
+    s.read(CONTROL)
+    symbol()
+    symbol(train=0)
+    symbol()
+    frozen = s.read_taps(probe)
+    s.claim("same", trained, frozen)
+
+    # STEP and NBINS writes carry the stored FREEZE
+    s.write(STEP, 9)
+    s.read(CONTROL)
+    s.write(NBINS, nbins)
+    s.read(CONTROL)
+    symbol()
+    kept = s.read_taps(probe)
+    s.claim("same", frozen, kept)
+
+    # Written in the middle of a symbol, FREEZE waits for the next start of symbol. The second
+    # write is made with out_tready held low, so the symbol stands still around it.
+    symbol(during=[(middle, 1, 0)])
+    unfrozen = s.read_taps(probe)
+    s.claim("same", kept, unfrozen)
+    symbol(during=[(middle, 3, FLAG_HOLD_READY)])
+    trained = s.read_taps(probe)
+    s.claim("changed", unfrozen[3:], trained[3:])
+    symbol()
+    frozen = s.read_taps(probe)
+    s.claim("same", trained, frozen)
+
+    # A clear still zeroes the taps, and frozen symbols leave them at zero
+    s.write(TAP_CLEAR, 1)
+    symbol()
+    symbol()
+    cleared = s.read_taps(probe)
+    s.claim("zero", cleared)
+    s.write(CONTROL, 1)
+    symbol()
+    trained = s.read_taps(probe)
+    s.claim("changed", cleared, trained)
+    s.read(CONTROL)
+    check_status(s)
+
+
 # ---------------------------------------------------------------- resets in traffic
 def reset_traffic():
     """Each reset alone in mid-traffic and both together, with an access right after each."""
@@ -512,6 +593,35 @@ def reset_traffic():
         setup(s, 10, nbins)
         traffic(1)
     s.read_taps([0, 47])
+
+    # Core reset while FREEZE is set: FREEZE goes with the taps, and training resumes without a write
+    probe = [10, 30]
+    traffic(2)
+    s.write(CONTROL, 3)
+    s.read(CONTROL)
+    traffic(1)
+    s.reset(True, False, gates={GATE_RX: len(s.rx) - 20}, core_ps=40000, core_delay=1100)
+    signals.sent.clear()
+    s.read(CONTROL)
+    s.read(STATUS)
+    s.write(STATUS, CORE_RESET)
+    cleared = s.read_taps(probe)
+    s.claim("zero", cleared)
+    traffic(3)
+    resumed = s.read_taps(probe)
+    s.claim("changed", cleared, resumed)
+
+    # Configuration reset while FREEZE is set
+    s.write(CONTROL, 3)
+    traffic(1)
+    s.reset(False, True, gates={GATE_RX: len(s.rx) - 25}, config_ps=45000, config_delay=2700)
+    s.read(CONTROL)
+    frozen = s.read_taps(probe)
+    s.claim("same", resumed, frozen)
+    setup(s, 10, nbins)
+    traffic(1)
+    s.claim("changed", frozen, s.read_taps(probe))
+    check_status(s)
     return s
 
 
diff --git a/model/marapi_model.py b/model/marapi_model.py
index d893e5b..bb51e47 100644
--- a/model/marapi_model.py
+++ b/model/marapi_model.py
@@ -25,8 +25,10 @@ CORE_RESET = 1 << 5
 CORE_STATUS = RX_UNFRAMED | RX_OVERLENGTH | TX_UNFRAMED | TX_OVERLENGTH | TAP_TIMEOUT
 
 RESET_ENABLE = 0
+RESET_FREEZE = 0
 RESET_STEP = 12
 RESET_NBINS = 1920
+VERSION = 0x02
 
 
 # ---------------------------------------------------------------- arithmetic
@@ -86,6 +88,7 @@ class EchoCanceller:
     # ------------------------------------------------------------ resets
     def reset_registers(self):
         self.enable = RESET_ENABLE
+        self.freeze = RESET_FREEZE
         self.step = RESET_STEP
         self.nbins = RESET_NBINS
         self.tap_index = 0
@@ -104,10 +107,14 @@ class EchoCanceller:
         self.pending_clear = False
         self.status = (self.status & ~CORE_STATUS) | CORE_RESET
 
+        # FREEZE is a register, but it goes with the taps that it held
+        self.freeze = 0
+
     # ------------------------------------------------------------ register port
     def write(self, address, data):
         if address == CONTROL:
             self.enable = data & 1
+            self.freeze = (data >> 1) & 1
         elif address == STEP:
             self.step = min(23, max(8, data & 0x1F))
         elif address == NBINS:
@@ -125,9 +132,9 @@ class EchoCanceller:
 
     def read(self, address):
         if address == ID:
-            return 0x45430100 | self.taps
+            return 0x45430000 | (VERSION << 8) | self.taps
         if address == CONTROL:
-            return self.enable
+            return self.enable | (self.freeze << 1)
         if address == STEP:
             return self.step
         if address == NBINS:
@@ -175,7 +182,8 @@ class EchoCanceller:
         if user & 1:
             self.rx_framed = True
             self.rx_bin = 0
-            self.rx_snapshot = (self.enable, self.step, self.nbins, (user >> 1) & 1)
+            train = (user >> 1) & 1 and not self.freeze
+            self.rx_snapshot = (self.enable, self.step, self.nbins, train)
             self.rx_symbol = None
             if self.tx_next > 0:
                 self.rx_symbol = self.rx_next
diff --git a/model/scenario.py b/model/scenario.py
index 0ea5562..2217106 100644
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -56,6 +56,7 @@ class Scenario:
         self.groups = 0
         self.hold_next = False
         self.labels = {}
+        self.claims = []
         self.cycles = 2000
         self.new_phase()
 
@@ -155,9 +156,14 @@ class Scenario:
         return self.read(TAP_DATA)
 
     def read_taps(self, bins):
-        for bin_index in bins:
-            for tap in range(self.taps):
-                self.tap_read(bin_index, tap)
+        return [self.tap_read(bin_index, tap) for bin_index in bins for tap in range(self.taps)]
+
+    def claim(self, relation, first, second=None):
+        """A relation that the model must give between reads, or the run would not test what it says.
+
+        relation is "same" (equal lists), "changed" (every read differs from its partner) or "zero".
+        """
+        self.claims.append((relation, list(first), list(second or first)))
 
     def wait(self, cycles, gates=None, flags=0):
         self.cycles += cycles
@@ -358,12 +364,13 @@ class Scenario:
         return first
 
     def rx_symbol(self, bins, train=False, other_train=0, gates=None, start=True, label=None, inflight=(),
-                  hold=True, meets=()):
+                  hold=True, meets=(), during=()):
         """One receive symbol; inflight lists host accesses, ("write", k, t, I, Q) or ("read", k, t), made during it.
 
         Without hold the next symbol follows at once, so an access must land within this symbol or
         before the next one reaches its word. meets lists (group, entry) pairs of accesses that act
-        either before the start bin or right after it.
+        either before the start bin or right after it. during lists CONTROL writes (position, data, flags),
+        each made once that many bins have been transferred, and acknowledged before the next bin.
         """
         first = len(self.rx)
         accesses = []
@@ -385,6 +392,14 @@ class Scenario:
         for group, entry in meets:
             self.program.append(("if", group, 0, entry))
 
+        # The start bin has entered S1 once three bins are in, because S0 holds two
+        controls = {}
+        for position, data, flags in during:
+            assert 3 <= position < len(bins) and start and not self.hold_next
+            index = self.action(KIND_WRITE, CONTROL, data, gates={GATE_RX: first + position}, flags=flags)
+            controls[position] = ("write", index, CONTROL, data)
+            self.cycles += 120
+
         numbered = self.first_tx_start is not None
         for position, word in enumerate(bins):
             sos = start and position == 0
@@ -396,6 +411,9 @@ class Scenario:
                 record["gates"].update(gates or {})
                 if sos and numbered and self.numbered_rx == 0:
                     self.merge(record["gates"], GATE_TX, self.first_tx_start + 1)
+            if position in controls:
+                record["gates"][GATE_ACT] = controls[position][1] + 1
+                self.program.append(controls[position])
             self.rx.append(record)
             self.program.append(("rx", len(self.rx) - 1, word, user))
 
@@ -478,6 +496,12 @@ class Scenario:
                     continue
                 record["data"] = base_reads[index]
                 record["group"], record["alt"] = alternatives.get(("act", index), (0, base_reads[index]))
+        for relation, first, second in self.claims:
+            pairs = [(base_reads[one], base_reads[other]) for one, other in zip(first, second)]
+            holds = {"same": all(one == other for one, other in pairs),
+                     "changed": all(one != other for one, other in pairs),
+                     "zero": all(one == 0 for one, _ in pairs)}[relation]
+            assert holds, f"{self.name}: reads {first} not {relation} against {second}: {pairs}"
 
     def gate_fields(self, gates):
         resolved = []
diff --git a/model/test_model.py b/model/test_model.py
index 07388ca..e78ad05 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,5 +1,5 @@
 # ============================================================================
-# test_model.py: arithmetic and framing cases of the reference model
+# test_model.py: arithmetic, framing and freeze cases of the reference model
 # ============================================================================
 
 import pathlib
@@ -112,5 +112,92 @@ class Framing(unittest.TestCase):
         self.assertEqual((block.read(STEP), block.read(NBINS)), (8, 1920))
 
 
+class Freeze(unittest.TestCase):
+
+    def block(self, control=3):
+        block = model.EchoCanceller(3)
+        block.write(NBINS, 24)
+        block.write(STEP, 10)
+        block.write(CONTROL, control)
+        return block
+
+    @staticmethod
+    def symbol(block, train=1, echo=900):
+        for k in range(24):
+            block.transmit(tx(100 + k, -50), k == 0)
+        return [block.receive(rx(echo + k, -echo), 1 | (train << 1) if k == 0 else 0) for k in range(24)]
+
+    @staticmethod
+    def taps(block, bins=(0, 11, 23)):
+        values = []
+        for bin_index in bins:
+            for tap in range(3):
+                block.write(TAP_INDEX, bin_index | (tap << 16))
+                values.append(block.read(TAP_DATA))
+        return values
+
+    def test_frozen_train_symbol_cancels_and_keeps_taps(self):
+        frozen, free = self.block(3), self.block(1)
+        for block in (frozen, free):
+            block.write(TAP_INDEX, 5)
+            block.write(TAP_DATA, model.pack(-700, 300, 14, 16))
+        before = self.taps(frozen, (5,))
+        self.assertEqual(self.symbol(frozen), self.symbol(free))
+        self.assertEqual(self.taps(frozen, (5,)), before)
+        self.assertNotEqual(self.taps(free, (5,)), before)
+
+    def test_control_reads_freeze(self):
+        block = self.block(3)
+        self.assertEqual(block.read(CONTROL), 3)
+        block.write(CONTROL, 0xFFFFFFFE)
+        self.assertEqual(block.read(CONTROL), 2)
+
+    def test_step_and_nbins_writes_keep_freeze(self):
+        block = self.block(3)
+        block.write(STEP, 9)
+        block.write(NBINS, 24)
+        self.assertEqual(block.read(CONTROL), 3)
+        self.symbol(block)
+        self.assertEqual(self.taps(block), [0] * 9)
+
+    def test_write_in_symbol_waits_for_next_start(self):
+        block = self.block(1)
+        for k in range(24):
+            block.transmit(tx(100, 0), k == 0)
+        block.receive(rx(900, 0), 3)
+        block.write(CONTROL, 3)
+        for k in range(1, 24):
+            block.receive(rx(900, 0), 0)
+        self.assertNotIn(0, self.taps(block)[::3])
+
+    def test_core_reset_clears_freeze(self):
+        block = self.block(3)
+        block.reset_core()
+        self.assertEqual(block.read(CONTROL), 1)
+        self.symbol(block)
+        self.assertNotEqual(self.taps(block)[::3], [0] * 3)
+
+    def test_configuration_reset_clears_freeze(self):
+        block = self.block(3)
+        block.reset_registers()
+        self.assertEqual(block.read(CONTROL), 0)
+
+    def test_clear_and_host_write_under_freeze(self):
+        block = self.block(3)
+        self.symbol(block)
+        block.write(TAP_INDEX, 11 | (1 << 16))
+        block.write(TAP_DATA, model.pack(1234, -4321, 14, 16))
+        block.write(TAP_CLEAR, 1)
+        self.symbol(block)
+        self.assertEqual(self.taps(block), [0] * 9)
+        block.write(TAP_INDEX, 11 | (1 << 16))
+        block.write(TAP_DATA, model.pack(1234, -4321, 14, 16))
+        self.symbol(block)
+        self.assertEqual(block.read(TAP_DATA), model.pack(1234, -4321, 16, 16))
+
+    def test_version(self):
+        self.assertEqual(model.EchoCanceller(3).read(model.ID), 0x45430203)
+
+
 if __name__ == "__main__":
     unittest.main()
