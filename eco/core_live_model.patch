diff --git a/model/gen_cases.py b/model/gen_cases.py
index c6e773a..dee57b2 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -34,6 +34,16 @@ STALL_SOURCE = 0x18
 REPEAT_SOURCE = 0x19
 REPEAT_BEATS = 0x1A
 TEST_PINS = 0x1B
+LIVE_CHECK = 0x1C
+STATUS_STREAM = 0x1D
+LIVE_WINDOW = 0x1E
+POLL_LIVE = 0x1F
+LIVE_LEAD = 0x20
+WRITE_STATUS = 0x21
+
+# operations that use the AHB-Lite bus from the schedule
+BUS_OPERATIONS = {WRITE, READ, READ_MASKED, WRITE_READ, SNAPSHOT, SNAPSHOT_REQUEST,
+                  POLL_SNAPSHOT, POLL_CONFIG, FABRIC_RESET, POLL_LIVE, WRITE_STATUS}
 
 # BENCH ARRAY SIZES
 SOURCE_DEPTH = 32768
@@ -64,9 +74,16 @@ class Case:
         self.waited_beats = 0
         self.config_pending = False
         self.repeat_beats = None
+        self.streaming = False
+        self.stream_edges = []
+        self.test_mode = False
         self._segment(0)
+        # the bench releases rst_n just before the first operation
+        self._live_edge(True)
 
     def _op(self, code, arg=0, value=0):
+        if self.streaming and code in BUS_OPERATIONS:
+            raise ScheduleError(f"{self.name}: bus access during a STATUS stream")
         self.operations.append([code, arg, value & 0xFFFFFFFF])
 
     def _segment(self, start):
@@ -166,6 +183,9 @@ class Case:
 
     def idle(self, cycles):
         self._op(IDLE, 0, cycles)
+        self.live_wait = max(0, self.live_wait - cycles)
+        if self.live_wait == 0:
+            self.registers.core_live = self.live_target
 
     def throughput(self, minimum):
         self._op(THROUGHPUT, 0, round(100 * minimum))
@@ -174,6 +194,10 @@ class Case:
         self._op(IDLE_WINDOW, 0, cycles)
 
     def test_pins(self, test_mode=False, scan_en=False):
+        # the live flag's edges are counted from rst_n by the state of test_mode
+        if self.registers.core_live is None:
+            raise ScheduleError(f"{self.name}: test pins changed while the live flag may be changing")
+        self.test_mode = test_mode
         self._op(TEST_PINS, 0, int(test_mode) | int(scan_en) << 1)
 
     # REGISTERS
@@ -211,6 +235,18 @@ class Case:
         self._op(READ_MASKED, address, expected)
         self._op(MASK, 0, mask)
 
+    def write_status(self, address, value):
+        # STATUS read in the data phase of the write, compared in bits 31:3
+        if self.registers.core_live is None:
+            raise ScheduleError(f"{self.name}: CORE_LIVE read while the flag may be changing")
+        if address in CONFIG_REGISTERS:
+            self._check_config_change()
+            self.config_pending = True
+        self.registers.write(address, value)
+        self._op(WRITE_STATUS, address, value)
+        self._op(EXPECT, 0, self.registers.status())
+        self._op(MASK, 0, ~0x7)
+
     def write_read(self, address, value):
         if address in CONFIG_REGISTERS:
             self._check_config_change()
@@ -264,10 +300,12 @@ class Case:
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
@@ -285,7 +323,55 @@ class Case:
         self.config_pending = True
         self._op(FABRIC_RESET, 0, cycles)
 
+    # CORE LIVE FLAG
+    # Only idle stretches count towards the time that the flag and its STATUS
+    # bit take to settle, so the estimate errs on the long side.
+
+    def _live_edge(self, rising):
+        self.live_target = rising
+        self.live_wait = m.live_settle_cycles(rising, self.test_mode)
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
+    def live_lead(self, low_ns, high_ns):
+        # the next rst_n edge waits for a clk edge that puts the flag's edge
+        # more than low_ns and at most high_ns before the next hclk edge
+        self._op(LIVE_LEAD, round(1000 * low_ns), round(1000 * high_ns))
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
 
@@ -746,6 +832,112 @@ def run_mixed(case):
     case.snapshot()
 
 
+def streamed_reset(case, rng, leads=None):
+    # STATUS is read in every hclk cycle across both edges of rst_n. Given
+    # leads, the flag falls and rises that long before the next hclk edge,
+    # else random waits move the edges against hclk.
+    case.status_stream(True)
+    case.idle(rng.randint(2, 9))
+    if leads:
+        case.live_lead(*leads[0])
+    case.core_reset_assert()
+    case.idle(m.live_settle_cycles(False, case.test_mode) + rng.randint(0, 12))
+    case.live_window(False)
+    if leads:
+        case.live_lead(*leads[1])
+    case.core_reset_release()
+    case.idle(m.live_settle_cycles(True, case.test_mode) + rng.randint(0, 12))
+    case.live_window(True)
+    case.status_stream(False)
+
+
+# Leads of the flag's edge on the next hclk edge, in ns, that together show
+# a flag one or two clk cycles late or one cycle early at another hclk edge,
+# for falls and rises alike.
+LIVE_LEADS = [(0.05, 0.35), (0.45, 0.75), (0.95, 1.25), (1.30, 1.55), (1.80, 2.10), (2.15, 2.45)]
+LIVE_SHIFTS = [m.CLK_PERIOD_NS, 2 * m.CLK_PERIOD_NS, -m.CLK_PERIOD_NS]
+
+
+def check_live_leads(name, leads):
+    for shift in LIVE_SHIFTS:
+        if not any(m.live_lead_moved(low + 0.001, shift) and m.live_lead_moved(high, shift)
+                   for low, high in leads):
+            raise ScheduleError(f"{name}: no lead shows a flag {shift:+.4f} ns off at another hclk edge")
+
+
+def status_behind_writes(case, address):
+    # a write to a configuration register, to a read-only one and to an
+    # unlisted address, each with STATUS read in its data phase
+    case.write_status(address, case.registers.read(address))
+    case.write_status(m.STATUS_ADDRESS, 0xFFFFFFFF)
+    case.write_status(m.ID_ADDRESS, 0)
+    case.write_status(0x0FC, 0xFFFFFFFF)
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
+    # firmware's order after a core reset: CORE_LIVE polled, then the
+    # configuration, with STATUS read behind writes at both values of the flag
+    case.idle(300)
+    case.core_reset_assert()
+    case.idle(m.live_settle_cycles(False) + 20)
+    case.read_live()
+    status_behind_writes(case, m.scale_address(rng.randrange(m.VIEWS)))
+    case.core_reset_release()
+    case.poll_live()
+    case.read_live()
+    status_behind_writes(case, m.ZERO_PLANE_ADDRESS)
+    case.program(ODD)
+    case.send(frame_words([layered_tile(rng)], rng))
+    case.wait_source()
+    case.snapshot()
+
+    # resets during idle, each edge of the flag at its own lead on hclk
+    falls = rng.sample(LIVE_LEADS, len(LIVE_LEADS))
+    rises = rng.sample(LIVE_LEADS, len(LIVE_LEADS))
+    check_live_leads(case.name, falls)
+    check_live_leads(case.name, rises)
+    for leads in zip(falls, rises):
+        case.idle(rng.randint(300, 400))
+        streamed_reset(case, rng, leads)
+
+    # test mode, in which rst_n bypasses its synchronizer, with two resets
+    # whose leads still tell a flag a cycle late or early
+    falls = rng.sample([LIVE_LEADS[1], LIVE_LEADS[4]], 2)
+    rises = rng.sample([LIVE_LEADS[0], LIVE_LEADS[5]], 2)
+    check_live_leads(case.name, falls)
+    check_live_leads(case.name, rises)
+    case.idle(300)
+    case.test_pins(test_mode=True)
+    for leads in zip(falls, rises):
+        case.idle(rng.randint(300, 400))
+        streamed_reset(case, rng, leads)
+    case.test_pins()
+
+    case.poll_config()
+    case.send(frame_words([layered_tile(rng)], rng))
+    case.wait_source()
+    case.snapshot()
+
+
 RUNS = {
     "workload": (run_workload, 1),
     "stalls": (run_stalls, 2),
@@ -760,6 +952,7 @@ RUNS = {
     "counters": (run_counters, 11),
     "test_mode": (run_test_mode, 12),
     "scan_enable": (run_scan_enable, 13),
+    "core_live": (run_core_live, 14),
 }
 
 
diff --git a/model/rpe_model.py b/model/rpe_model.py
index 86cd6e4..598aea3 100644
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
@@ -104,6 +109,74 @@ class Registers:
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
+# The flag changes at a rising clk edge counted from the rst_n edge, fewer
+# in test mode, where rst_n bypasses its synchronizer. In simulation without
+# delays the first STATUS read to show the change is the one whose address
+# phase ends at the third hclk edge after the flag's edge.
+LIVE_FALL_EDGE = 4
+LIVE_RISE_EDGE = 35
+LIVE_TEST_FALL_EDGE = 2
+LIVE_TEST_RISE_EDGE = 33
+LIVE_NEW_EDGE = 3
+CLK_PERIOD_NS = 0.8417
+HCLK_PERIOD_NS = 2.5
+
+
+def live_edge_count(rising, test_mode=False):
+    if test_mode:
+        return LIVE_TEST_RISE_EDGE if rising else LIVE_TEST_FALL_EDGE
+    return LIVE_RISE_EDGE if rising else LIVE_FALL_EDGE
+
+
+def live_change_ns(reset_ns, rising, clk_edges_ns, test_mode=False):
+    later = [edge for edge in clk_edges_ns if edge > reset_ns]
+    return later[live_edge_count(rising, test_mode) - 1]
+
+
+def live_values(before, after, edge):
+    """Values that a read ending at the given hclk edge after the flag changed can show."""
+    if edge < LIVE_NEW_EDGE:
+        return {before}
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
+def live_first_new_ns(change_ns, hclk_edges_ns):
+    """End of the first read that shows a change of the flag, with a read at every hclk edge."""
+    values = live_reads(change_ns, False, True, hclk_edges_ns, hclk_edges_ns)
+    return next(end for end, allowed in zip(hclk_edges_ns, values) if allowed == {True})
+
+
+def live_lead_moved(lead_ns, shift_ns, hclk_period_ns=HCLK_PERIOD_NS):
+    """Whether a flag shifted by shift_ns (later if positive) shows its change
+    at another hclk edge, where the flag's edge comes lead_ns before the next
+    hclk edge."""
+    edges = [lead_ns + hclk_period_ns * k for k in range(-4, 12)]
+    return live_first_new_ns(0.0, edges) != live_first_new_ns(shift_ns, edges)
+
+
+def live_settle_cycles(rising, test_mode=False):
+    """clk cycles from the rst_n edge after which every read shows the new flag."""
+    edges = live_edge_count(rising, test_mode)
+    return edges + math.ceil((LIVE_NEW_EDGE + 1) * HCLK_PERIOD_NS / CLK_PERIOD_NS)
+
 
 # DISPARITY
 
diff --git a/model/test_rpe_model.py b/model/test_rpe_model.py
index 2ca42ed..3653c72 100644
--- a/model/test_rpe_model.py
+++ b/model/test_rpe_model.py
@@ -207,5 +207,97 @@ class FetchWindowTest(unittest.TestCase):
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
+    def test_flag_edges_in_test_mode(self):
+        clk = self.CLK_EDGES
+        self.assertEqual(m.live_change_ns(clk[10] + 0.29, False, clk, test_mode=True), clk[12])
+        self.assertEqual(m.live_change_ns(clk[20] + 0.37, True, clk, test_mode=True), clk[53])
+
+    def test_window(self):
+        for before, after in ((False, True), (True, False)):
+            self.assertEqual(m.live_values(before, after, 0), {before})
+            self.assertEqual(m.live_values(before, after, 2), {before})
+            self.assertEqual(m.live_values(before, after, 3), {after})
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
+        self.assertEqual(ends[first], [edge for edge in hclk if edge > change][2])
+        self.assertEqual(ends[first], m.live_first_new_ns(change, hclk))
+        self.assertTrue(all(allowed == {False} for allowed in values[:first]))
+        self.assertTrue(all(allowed == {True} for allowed in values[first:]))
+        # the flag rises 35 clk cycles after rst_n, about 12 hclk cycles
+        self.assertIn(first, (13, 14))
+
+    def test_edge_on_the_flag_edge(self):
+        change = self.HCLK_EDGES[5]
+        values = m.live_reads(change, True, False, self.HCLK_EDGES[5:10], self.HCLK_EDGES)
+        self.assertEqual(values, [{True}, {True}, {True}, {False}, {False}])
+
+    def test_late_and_early_flags(self):
+        # A flag one clk cycle late shows its change an hclk edge later when
+        # an hclk edge falls within that cycle after the flag's edge, and one
+        # cycle early an edge sooner when an hclk edge falls within the cycle
+        # before it.
+        period = m.CLK_PERIOD_NS
+        for lead in (0.1, 0.5, 0.8):
+            self.assertTrue(m.live_lead_moved(lead, period))
+            self.assertTrue(m.live_lead_moved(lead, 2 * period))
+            self.assertFalse(m.live_lead_moved(lead, -period))
+        for lead in (1.0, 1.5):
+            self.assertFalse(m.live_lead_moved(lead, period))
+            self.assertTrue(m.live_lead_moved(lead, 2 * period))
+        for lead in (1.9, 2.4):
+            self.assertFalse(m.live_lead_moved(lead, period))
+            self.assertFalse(m.live_lead_moved(lead, 2 * period))
+            self.assertTrue(m.live_lead_moved(lead, -period))
+        # an hclk edge at the time of the late flag's edge still samples the old value
+        self.assertTrue(m.live_lead_moved(period, period))
+
+    def test_settle_cycles(self):
+        # the read ending at the 3rd hclk edge after the flag's edge is checked within these cycles
+        for rising, test_mode, edges in ((True, False, 35), (False, False, 4), (True, True, 33), (False, True, 2)):
+            cycles = m.live_settle_cycles(rising, test_mode)
+            self.assertGreaterEqual((cycles - edges) * m.CLK_PERIOD_NS,
+                                    (m.LIVE_NEW_EDGE + 1) * 2.5004)
+
+
 if __name__ == "__main__":
     unittest.main()
