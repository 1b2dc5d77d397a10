diff --git a/model/gen_cases.py b/model/gen_cases.py
index c6e773a..956e185 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -34,6 +34,14 @@ STALL_SOURCE = 0x18
 REPEAT_SOURCE = 0x19
 REPEAT_BEATS = 0x1A
 TEST_PINS = 0x1B
+LIVE_CHECK = 0x1C
+STATUS_STREAM = 0x1D
+LIVE_WINDOW = 0x1E
+POLL_LIVE = 0x1F
+
+# operations that use the AHB-Lite bus from the schedule
+BUS_OPERATIONS = {WRITE, READ, READ_MASKED, WRITE_READ, SNAPSHOT, SNAPSHOT_REQUEST,
+                  POLL_SNAPSHOT, POLL_CONFIG, FABRIC_RESET, POLL_LIVE}
 
 # BENCH ARRAY SIZES
 SOURCE_DEPTH = 32768
@@ -64,9 +72,15 @@ class Case:
         self.waited_beats = 0
         self.config_pending = False
         self.repeat_beats = None
+        self.streaming = False
+        self.stream_edges = []
         self._segment(0)
+        # the bench releases rst_n just before the first operation
+        self._live_edge(True)
 
     def _op(self, code, arg=0, value=0):
+        if self.streaming and code in BUS_OPERATIONS:
+            raise ScheduleError(f"{self.name}: bus access during a STATUS stream")
         self.operations.append([code, arg, value & 0xFFFFFFFF])
 
     def _segment(self, start):
@@ -166,6 +180,9 @@ class Case:
 
     def idle(self, cycles):
         self._op(IDLE, 0, cycles)
+        self.live_wait = max(0, self.live_wait - cycles)
+        if self.live_wait == 0:
+            self.registers.core_live = self.live_target
 
     def throughput(self, minimum):
         self._op(THROUGHPUT, 0, round(100 * minimum))
@@ -264,10 +281,12 @@ class Case:
         self.engine.config = self.registers.config()
         self.reset_start = len(self.engine.beats)
         self._op(CORE_RESET_ASSERT)
+        self._live_edge(False)
 
     def core_reset_release(self):
         self.waited_beats = self.reset_start
         self._segment(self.reset_start)
+        self._live_edge(True)
 
     def snapshot_during_reset(self):
         # taken when the core leaves reset, so every count reads zero
@@ -285,7 +304,50 @@ class Case:
         self.config_pending = True
         self._op(FABRIC_RESET, 0, cycles)
 
+    # CORE LIVE FLAG
+    # Only idle stretches count towards the time that the flag and its STATUS
+    # bit take to settle, so the estimate errs on the long side.
+
+    def _live_edge(self, rising):
+        self.live_target = rising
+        self.live_wait = m.live_settle_cycles(rising)
+        self.registers.core_live = None
+        if self.streaming:
+            self.stream_edges.append(rising)
+
+    def live_checks(self):
+        self._op(LIVE_CHECK, 0, 1)
+
+    def status_stream(self, on):
+        if on == self.streaming:
+            raise ScheduleError(f"{self.name}: STATUS stream already {'on' if on else 'off'}")
+        self.streaming = on
+        self.stream_edges = []
+        self._op(STATUS_STREAM, 0, int(on))
+
+    def live_window(self, rising):
+        # the stream must have run from before the rst_n edge until the bit settled
+        if not self.stream_edges or self.stream_edges[-1] != rising:
+            raise ScheduleError(f"{self.name}: no streamed rst_n edge for the window")
+        if self.registers.core_live is None:
+            raise ScheduleError(f"{self.name}: window checked before CORE_LIVE settled")
+        self._op(LIVE_WINDOW, 0, int(rising))
+
+    def read_live(self):
+        if self.registers.core_live is None:
+            raise ScheduleError(f"{self.name}: CORE_LIVE read while the flag may be changing")
+        self.read_masked(m.STATUS_ADDRESS, self.registers.status(), m.STATUS_CORE_LIVE)
+
+    def poll_live(self):
+        if not self.live_target:
+            raise ScheduleError(f"{self.name}: CORE_LIVE polled during a core reset")
+        self._op(POLL_LIVE)
+        self.live_wait = 0
+        self.registers.core_live = True
+
     def end(self):
+        if self.streaming:
+            raise ScheduleError(f"{self.name}: STATUS stream still on at the end")
         self.wait_source()
         self._op(END)
 
@@ -746,6 +808,63 @@ def run_mixed(case):
     case.snapshot()
 
 
+def streamed_reset(case, rng):
+    # STATUS is read in every hclk cycle across both edges of rst_n, and the
+    # random waits move the flag's edges against hclk from one reset to the next
+    case.status_stream(True)
+    case.idle(rng.randint(2, 9))
+    case.core_reset_assert()
+    case.idle(m.live_settle_cycles(False) + rng.randint(0, 12))
+    case.live_window(False)
+    case.core_reset_release()
+    case.idle(m.live_settle_cycles(True) + rng.randint(0, 12))
+    case.live_window(True)
+    case.status_stream(False)
+
+
+def run_core_live(case):
+    # The run may follow another case in one simulation, so it takes the
+    # registers back to their reset values and clears the core before any
+    # count or beat is compared.
+    rng = case.rng
+    case.live_checks()
+    case.idle(200)
+    case.fabric_reset(6)
+    case.read_live()
+    case.program(WIDE)
+
+    # core reset in mid-traffic
+    first = frame_words([layered_tile(rng) for _ in range(2)], rng)
+    second = frame_words([layered_tile(rng)], rng)
+    case.send(first + second)
+    case.wait_source(m.TILE_PIXELS + rng.randint(100, 600))
+    streamed_reset(case, rng)
+    case.wait_source()
+    case.snapshot()
+
+    # firmware's order after a core reset: CORE_LIVE polled, then the configuration
+    case.idle(300)
+    case.core_reset_assert()
+    case.idle(m.live_settle_cycles(False) + 20)
+    case.read_live()
+    case.core_reset_release()
+    case.poll_live()
+    case.read_live()
+    case.program(ODD)
+    case.send(frame_words([layered_tile(rng)], rng))
+    case.wait_source()
+    case.snapshot()
+
+    # resets during idle, each at another phase of hclk
+    for _ in range(6):
+        case.idle(rng.randint(300, 400))
+        streamed_reset(case, rng)
+    case.poll_config()
+    case.send(frame_words([layered_tile(rng)], rng))
+    case.wait_source()
+    case.snapshot()
+
+
 RUNS = {
     "workload": (run_workload, 1),
     "stalls": (run_stalls, 2),
@@ -760,6 +879,7 @@ RUNS = {
     "counters": (run_counters, 11),
     "test_mode": (run_test_mode, 12),
     "scan_enable": (run_scan_enable, 13),
+    "core_live": (run_core_live, 14),
 }
 
 
diff --git a/model/rpe_model.py b/model/rpe_model.py
index 86cd6e4..a346039 100644
--- a/model/rpe_model.py
+++ b/model/rpe_model.py
@@ -1,3 +1,4 @@
+import math
 from fractions import Fraction
 
 COLUMNS = 256
@@ -21,6 +22,7 @@ SNAPSHOT_ADDRESS = 0x008
 ZERO_PLANE_ADDRESS = 0x010
 ID_VALUE = 0x52504531
 ZERO_PLANE_RESET = 0x800
+STATUS_CORE_LIVE = 1 << 3
 
 
 def scale_address(view):
@@ -76,6 +78,9 @@ class Config:
 
 class Registers:
     def __init__(self):
+        # the live flag as STATUS shows it, None while it may be changing;
+        # a fabric reset leaves it as it stands
+        self.core_live = False
         self.reset()
 
     def reset(self):
@@ -104,6 +109,55 @@ class Registers:
     def config(self):
         return Config(self.scales, self.zero_plane)
 
+    def status(self, config_pending=False, snapshot_pending=False, error=False):
+        if self.core_live is None:
+            raise ValueError("CORE_LIVE read while the live flag may be changing")
+        value = int(config_pending) | int(snapshot_pending) << 1 | int(error) << 2
+        return value | (STATUS_CORE_LIVE if self.core_live else 0)
+
+
+# CORE LIVE FLAG
+# The flag changes at a rising clk edge counted from the rst_n edge, and a
+# STATUS read shows the change by the hclk edge that ends its address phase,
+# counted from the flag's edge.
+LIVE_FALL_EDGE = 4
+LIVE_RISE_EDGE = 35
+LIVE_EARLIEST_EDGE = 3
+LIVE_LATEST_EDGE = 4
+CLK_PERIOD_NS = 0.8417
+HCLK_PERIOD_NS = 2.5
+
+
+def live_change_ns(reset_ns, rising, clk_edges_ns):
+    count = LIVE_RISE_EDGE if rising else LIVE_FALL_EDGE
+    later = [edge for edge in clk_edges_ns if edge > reset_ns]
+    return later[count - 1]
+
+
+def live_values(before, after, edge):
+    """Values that a read ending at the given hclk edge after the flag changed can show."""
+    if edge < LIVE_EARLIEST_EDGE:
+        return {before}
+    if edge < LIVE_LATEST_EDGE:
+        return {before, after}
+    return {after}
+
+
+def live_reads(change_ns, before, after, read_ends_ns, hclk_edges_ns):
+    """Values for reads whose address phases end at the given hclk edges. An
+    edge at the very time of the flag's edge comes before the change."""
+    result = []
+    for end in read_ends_ns:
+        edge = sum(1 for time in hclk_edges_ns if change_ns < time <= end)
+        result.append(live_values(before, after, edge))
+    return result
+
+
+def live_settle_cycles(rising):
+    """clk cycles from the rst_n edge after which every read shows the new flag."""
+    edges = LIVE_RISE_EDGE if rising else LIVE_FALL_EDGE
+    return edges + math.ceil((LIVE_LATEST_EDGE + 1) * HCLK_PERIOD_NS / CLK_PERIOD_NS)
+
 
 # DISPARITY
 
diff --git a/model/test_rpe_model.py b/model/test_rpe_model.py
index 2ca42ed..197a02e 100644
--- a/model/test_rpe_model.py
+++ b/model/test_rpe_model.py
@@ -207,5 +207,73 @@ class FetchWindowTest(unittest.TestCase):
         self.assertEqual(self.short_steps(4, flat), 0)
 
 
+class CoreLiveTest(unittest.TestCase):
+    # clock edges as the bench makes them
+    CLK_EDGES = [0.4208 + 0.8417 * k for k in range(200)]
+    HCLK_EDGES = [1.5633 + 2.5004 * k for k in range(70)]
+
+    def test_status_bit(self):
+        registers = m.Registers()
+        self.assertEqual(registers.status(), 0)
+        registers.core_live = True
+        self.assertEqual(registers.status(), 0x8)
+        self.assertEqual(registers.status(config_pending=True, error=True), 0xD)
+        self.assertEqual(registers.status(True, True, True) >> 4, 0)
+        registers.core_live = None
+        with self.assertRaises(ValueError):
+            registers.status()
+
+    def test_fabric_reset_keeps_flag(self):
+        registers = m.Registers()
+        registers.core_live = True
+        registers.write(m.ZERO_PLANE_ADDRESS, 0x123)
+        registers.reset()
+        self.assertEqual(registers.read(m.ZERO_PLANE_ADDRESS), m.ZERO_PLANE_RESET)
+        self.assertEqual(registers.status(), m.STATUS_CORE_LIVE)
+
+    def test_flag_edges(self):
+        clk = self.CLK_EDGES
+        self.assertEqual(m.live_change_ns(clk[10] + 0.29, False, clk), clk[14])
+        self.assertEqual(m.live_change_ns(clk[20] + 0.37, True, clk), clk[55])
+        # an edge at the time of rst_n's own edge is not counted
+        self.assertEqual(m.live_change_ns(clk[30], True, clk), clk[65])
+
+    def test_window(self):
+        for before, after in ((False, True), (True, False)):
+            self.assertEqual(m.live_values(before, after, 0), {before})
+            self.assertEqual(m.live_values(before, after, 2), {before})
+            self.assertEqual(m.live_values(before, after, 3), {before, after})
+            self.assertEqual(m.live_values(before, after, 4), {after})
+            self.assertEqual(m.live_values(before, after, 40), {after})
+
+    def test_reads_around_a_rise(self):
+        # a read ending at every hclk edge from rst_n rising to 30 edges later
+        clk, hclk = self.CLK_EDGES, self.HCLK_EDGES
+        release = clk[24] + 0.37
+        change = m.live_change_ns(release, True, clk)
+        ends = [edge for edge in hclk if edge > release][:30]
+        values = m.live_reads(change, False, True, ends, hclk)
+        first = next(index for index, allowed in enumerate(values) if True in allowed)
+        last = next(index for index, allowed in enumerate(values) if allowed == {True})
+        self.assertEqual(ends[first], [edge for edge in hclk if edge > change][2])
+        self.assertEqual(last, first + 1)
+        self.assertTrue(all(allowed == {False} for allowed in values[:first]))
+        self.assertTrue(all(allowed == {True} for allowed in values[last:]))
+        # the flag rises 35 clk cycles after rst_n, about 12 hclk cycles
+        self.assertIn(first, (13, 14))
+
+    def test_edge_on_the_flag_edge(self):
+        change = self.HCLK_EDGES[5]
+        values = m.live_reads(change, True, False, self.HCLK_EDGES[5:10], self.HCLK_EDGES)
+        self.assertEqual(values, [{True}, {True}, {True}, {True, False}, {False}])
+
+    def test_settle_cycles(self):
+        # the 4th hclk edge after the flag's edge comes within these cycles
+        for rising, edges in ((True, 35), (False, 4)):
+            cycles = m.live_settle_cycles(rising)
+            self.assertGreaterEqual((cycles - edges) * m.CLK_PERIOD_NS,
+                                    (m.LIVE_LATEST_EDGE + 1) * 2.5004)
+
+
 if __name__ == "__main__":
     unittest.main()
