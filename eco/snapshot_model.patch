diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-22 06:33:46.013720312 +0000
+++ b/model/gen_cases.py	2026-12-22 06:46:45.509567099 +0000
@@ -1,4 +1,5 @@
 import argparse
+import math
 import random
 import sys
 from pathlib import Path
@@ -40,6 +41,9 @@
 POLL_LIVE = 0x1F
 LIVE_LEAD = 0x20
 WRITE_STATUS = 0x21
+SNAPSHOT_CHECK = 0x22
+STREAM_ACTION = 0x23
+SNAPSHOT_LABEL = 0x24
 
 # operations that use the AHB-Lite bus from the schedule
 BUS_OPERATIONS = {WRITE, READ, READ_MASKED, WRITE_READ, SNAPSHOT, SNAPSHOT_REQUEST,
@@ -53,6 +57,16 @@
 # words that the core may take between the reset request and the reset itself
 RESET_MARGIN = 16
 
+# clk cycles after a core reset ends in which the core takes no source word
+CLEAR_CYCLES = 256
+
+# STREAM ACTIONS
+# fields of the argument of a STREAM_ACTION operation
+ACTION_WRITE = 1 << 19
+ACTION_CORE_RESET = 1 << 18
+ACTION_PENDING_AFTER = 1 << 17
+ACTION_FABRIC_RESET = 1 << 16
+
 CONFIG_REGISTERS = [m.ZERO_PLANE_ADDRESS] + [m.scale_address(v) for v in range(m.VIEWS)]
 
 
@@ -77,6 +91,9 @@
         self.streaming = False
         self.stream_edges = []
         self.test_mode = False
+        self.snapshots = m.Snapshots(self.engine)
+        self.release_cycles = CLEAR_CYCLES   # clk cycles since a core reset ended, at least
+        self.release_actions = 0            # bus actions since then
         self._segment(0)
         # the bench releases rst_n just before the first operation
         self._live_edge(True)
@@ -110,6 +127,10 @@
         count = self.limit if count is None else count
         if not self.pushed <= count <= self.limit:
             raise ScheduleError(f"{self.name}: wait for word {count} outside {self.pushed}..{self.limit}")
+        if count > self.pushed:
+            # a word is taken only after the bank clear, when the core is live
+            self._snapshots_live()
+            self.release_cycles = max(self.release_cycles, CLEAR_CYCLES)
         self._push_to(count)
         self._op(WAIT_SOURCE, 0, count)
 
@@ -183,9 +204,12 @@
 
     def idle(self, cycles):
         self._op(IDLE, 0, cycles)
+        self.release_cycles += cycles
         self.live_wait = max(0, self.live_wait - cycles)
         if self.live_wait == 0:
             self.registers.core_live = self.live_target
+            if self.live_target:
+                self._snapshots_live()
 
     def throughput(self, minimum):
         self._op(THROUGHPUT, 0, round(100 * minimum))
@@ -286,19 +310,24 @@
             self.wait_output()
         if self.engine.error != self.engine.error_at_close:
             raise ScheduleError(f"{self.name}: snapshot error bit depends on a tile still open")
-        holes, fills, error = self.engine.snapshot(clear)
+        self._snapshots_live()
+        self.snapshots.write(clear)
+        self.snapshots.complete()
         self._op(SNAPSHOT, 0, 1 | int(clear) << 1)
-        self._counter_reads(holes, fills, error)
+        self._counter_reads(*self.snapshots.registers)
 
     # RESETS
 
-    def core_reset_assert(self):
+    def _core_reset(self, maybe_copied=False):
         ahead = self.source[self.pushed:self.pushed + RESET_MARGIN]
         if any(m.flag(word, m.FRAME_START) for word in ahead):
             raise ScheduleError(f"{self.name}: frame start too close to the core reset")
-        self.engine.core_reset()
+        self.snapshots.core_reset(maybe_copied)
         self.engine.config = self.registers.config()
         self.reset_start = len(self.engine.beats)
+
+    def core_reset_assert(self, maybe_copied=False):
+        self._core_reset(maybe_copied)
         self._op(CORE_RESET_ASSERT)
         self._live_edge(False)
 
@@ -306,22 +335,41 @@
         self.waited_beats = self.reset_start
         self._segment(self.reset_start)
         self._live_edge(True)
+        self.snapshots.core_release()
+        self.release_cycles = 0
+        self.release_actions = 0
+
+    def _snapshots_live(self):
+        if self.snapshots.core == m.WAKING:
+            self.snapshots.live_seen()
 
     def snapshot_during_reset(self):
         # taken when the core leaves reset, so every count reads zero
+        self.snapshots.write()
         self._op(SNAPSHOT_REQUEST, 0, 1)
         self.read_masked(m.STATUS_ADDRESS, 0x2, 0x2)
 
     def poll_snapshot_after_reset(self):
-        holes, fills, error = self.engine.snapshot(False)
+        self._snapshots_live()
+        self.snapshots.complete()
         self._op(POLL_SNAPSHOT)
-        self._counter_reads(holes, fills, error)
+        self._counter_reads(*self.snapshots.registers)
 
-    def fabric_reset(self, cycles):
+    def _fabric_reset_model(self):
+        if self.snapshots.core == m.LIVE and self.release_cycles * m.CLK_PERIOD_NS \
+                < m.SNAPSHOT_FABRIC_GAP * m.HCLK_PERIOD_NS:
+            raise ScheduleError(f"{self.name}: fabric reset too soon after a core reset")
         self._check_config_change()
         self.registers.reset()
         self.config_pending = True
-        self._op(FABRIC_RESET, 0, cycles)
+        try:
+            return self.snapshots.fabric_reset()
+        except ValueError as error:
+            raise ScheduleError(f"{self.name}: {error}")
+
+    def fabric_reset(self, cycles):
+        pending = self._fabric_reset_model()
+        self._op(FABRIC_RESET, int(pending), cycles)
 
     # CORE LIVE FLAG
     # Only idle stretches count towards the time that the flag and its STATUS
@@ -368,6 +416,61 @@
         self._op(POLL_LIVE)
         self.live_wait = 0
         self.registers.core_live = True
+        self._snapshots_live()
+
+    # SNAPSHOT HANDSHAKE
+    # The bench judges STATUS bit 1 at every read once the checks are on. A
+    # STATUS stream can carry a write to SNAPSHOT, with rst_n falling in its
+    # data phase, and a fabric reset, in an order that the stream keeps to
+    # the hclk cycle.
+
+    def snapshot_checks(self):
+        self._op(SNAPSHOT_CHECK, 0, 1)
+
+    def stream_action(self, write=False, clear=False, core_reset=False, fabric_delay=None, fabric_edges=1):
+        if not self.streaming:
+            raise ScheduleError(f"{self.name}: stream action without a STATUS stream")
+        argument = 0
+        core = self.snapshots.core
+        if write:
+            argument |= ACTION_WRITE
+            if core == m.WAKING:
+                # the write's data phase must end before the live flag can rise
+                spent = self.release_cycles * m.CLK_PERIOD_NS \
+                    + 4 * (self.release_actions + 1) * m.HCLK_PERIOD_NS
+                if spent >= (m.LIVE_RISE_EDGE - 1) * m.CLK_PERIOD_NS:
+                    raise ScheduleError(f"{self.name}: snapshot written as the live flag may rise")
+            elif self.registers.core_live is None:
+                raise ScheduleError(f"{self.name}: snapshot written as the live flag may be changing")
+            # a fabric reset at the edge after the data phase takes the write before it is sent
+            self.snapshots.write(clear, send=fabric_delay != 0)
+        if core_reset:
+            # rst_n falls in the write's data phase, so the request sent at
+            # the end of it reaches a core already in reset
+            if not write or core != m.LIVE or fabric_delay is not None:
+                raise ScheduleError(f"{self.name}: core reset in a stream action needs a write to the live core alone")
+            argument |= ACTION_CORE_RESET
+            self._core_reset()
+            self._live_edge(False)
+        if fabric_delay is not None:
+            argument |= ACTION_FABRIC_RESET | fabric_delay | fabric_edges << 8
+            if core == m.LIVE and (not write or fabric_delay > 1):
+                # the acknowledge can return two hclk cycles after the request is sent
+                raise ScheduleError(f"{self.name}: fabric reset on the live core needs a write one cycle or less ahead")
+            if core == m.IN_RESET and (self.registers.core_live is not False
+                                       or fabric_edges < m.SNAPSHOT_FABRIC_OVERLAP):
+                raise ScheduleError(f"{self.name}: fabric reset without {m.SNAPSHOT_FABRIC_OVERLAP} hclk cycles inside a core reset")
+            if self._fabric_reset_model():
+                argument |= ACTION_PENDING_AFTER
+        self.release_actions += 1
+        self._op(STREAM_ACTION, argument, 1 | int(clear) << 1 if write else 0)
+
+    def snapshot_registers(self):
+        # the snapshot registers as the model holds them, once bit 1 reads 0
+        self._snapshots_live()
+        self.snapshots.complete()
+        self._op(POLL_SNAPSHOT)
+        self._counter_reads(*self.snapshots.registers)
 
     def end(self):
         if self.streaming:
@@ -880,6 +983,7 @@
     # count or beat is compared.
     rng = case.rng
     case.live_checks()
+    case.snapshot_checks()
     case.idle(200)
     case.fabric_reset(6)
     case.read_live()
@@ -938,6 +1042,171 @@
     case.snapshot()
 
 
+# SNAPSHOTS ACROSS RESETS
+# Every case of the specification's table, at both parities of the request
+# toggle and with and without the error clear. The snapshot registers read
+# zero after a core reset whether or not a copy of the cleared counters was
+# made, so the bench tells a copy from none by STATUS bit 1, read in every
+# hclk cycle across the reset, and by the registers read again once counted
+# traffic has changed the counters and set the error bit.
+
+# The bench prints a case's place in this list with the parity before it
+# and its error clear, so that a failure can be found in the schedule.
+SNAPSHOT_CASES = ["none pending", "written in reset", "written before live", "in flight",
+                  "both, written in reset", "both, in flight", "copied before the reset",
+                  "fabric, not sent", "fabric, sent", "both, none pending"]
+SNAPSHOT_CORE_CASES = SNAPSHOT_CASES[:6]
+
+
+def snapshot_label(case, kind, clear=False):
+    parity = case.snapshots.parity()
+    value = SNAPSHOT_CASES.index(kind) | int(clear) << 9
+    value |= 1 << 10 if parity is None else parity << 8
+    case._op(SNAPSHOT_LABEL, 0, value)
+
+
+def snapshot_bound_cycles():
+    # from the rst_n release until a read at the bound has been judged
+    edges = m.SNAPSHOT_BOUND_EDGES + 2
+    return m.live_settle_cycles(True) + math.ceil(edges * m.HCLK_PERIOD_NS / m.CLK_PERIOD_NS)
+
+
+def error_frame(case, rng):
+    # a frame that ends inside its tile sets the error bit
+    words = frame_words([layered_tile(rng)], rng)
+    case.send(truncate_frame(words, rng.randint(200, m.TILE_PIXELS - 200)))
+    case.wait_source()
+    case.wait_output()
+
+
+def clean_frame(case, rng):
+    case.send(frame_words([layered_tile(rng)], rng))
+    case.wait_source()
+    case.wait_output()
+
+
+def set_parity(case, parity):
+    if case.config_pending:
+        case.program(ODD)
+    if parity is None:
+        return
+    if case.snapshots.parity() is None:
+        raise ScheduleError(f"{case.name}: parity unknown")
+    if case.snapshots.parity() != parity:
+        case.snapshot()
+
+
+def reset_in_stream(case, rng, write_in_reset=None, write_after_release=None, fabric=False, merged=False):
+    # rst_n low and high again with STATUS read in every hclk cycle, with a
+    # snapshot written in the reset or after it, and the fabric reset inside
+    if case.snapshots.core == m.LIVE:
+        case.core_reset_assert()
+    case.idle(m.live_settle_cycles(False) + rng.randint(0, 12))
+    if write_in_reset is not None:
+        if merged:
+            case.stream_action(write=True)
+            case.idle(rng.randint(4, 20))
+        case.stream_action(write=True, clear=write_in_reset)
+        case.idle(rng.randint(4, 40))
+    if fabric:
+        case.stream_action(fabric_delay=0, fabric_edges=rng.randint(m.SNAPSHOT_FABRIC_OVERLAP + 2, 14))
+        case.idle(rng.randint(4, 40))
+    case.core_reset_release()
+    if write_after_release is not None:
+        case.idle(rng.randint(0, 12))
+        case.stream_action(write=True, clear=write_after_release)
+    case.idle(snapshot_bound_cycles() + rng.randint(0, 12))
+    case.status_stream(False)
+    if case.config_pending:
+        case.program(ODD)
+
+
+def snapshot_core_case(case, rng, kind, parity, clear):
+    set_parity(case, parity)
+    snapshot_label(case, kind, clear)
+    case.status_stream(True)
+    case.idle(rng.randint(2, 9))
+    if kind == "none pending":
+        reset_in_stream(case, rng)
+    elif kind == "written in reset":
+        # a second write merges with the first
+        reset_in_stream(case, rng, write_in_reset=clear, merged=True)
+    elif kind == "written before live":
+        reset_in_stream(case, rng, write_after_release=clear)
+    elif kind == "in flight":
+        case.stream_action(write=True, clear=clear, core_reset=True)
+        reset_in_stream(case, rng)
+    elif kind == "both, written in reset":
+        reset_in_stream(case, rng, write_in_reset=clear, fabric=True)
+    elif kind == "both, in flight":
+        case.stream_action(write=True, clear=clear, core_reset=True)
+        reset_in_stream(case, rng, fabric=True)
+    elif kind == "copied before the reset":
+        # rst_n falls while the core may be copying, so the fabric side may
+        # see the acknowledge before the live flag falls or not
+        case.stream_action(write=True, clear=clear)
+        case.idle(rng.randint(2, 10))
+        case.core_reset_assert(maybe_copied=True)
+        reset_in_stream(case, rng)
+    elif kind == "both, none pending":
+        reset_in_stream(case, rng, fabric=True)
+    else:
+        raise ScheduleError(f"{case.name}: no case {kind}")
+
+    # The registers as the model holds them. Without the error clear they
+    # are read again once counted traffic has set the error bit, so that a
+    # later copy shows, and the next case has an error bit to clear.
+    case.snapshot_registers()
+    if not clear and kind in SNAPSHOT_CORE_CASES:
+        error_frame(case, rng)
+        case.snapshot_registers()
+
+
+def snapshot_fabric_case(case, rng, sent, parity, clear):
+    # An older copy in the registers and counters changed since, so that a
+    # copy shows, and the error bit set, so that its clear shows
+    case.snapshot()
+    set_parity(case, parity)
+    error_frame(case, rng)
+    snapshot_label(case, "fabric, sent" if sent else "fabric, not sent", clear)
+    case.status_stream(True)
+    case.idle(rng.randint(2, 9))
+    case.stream_action(write=True, clear=clear, fabric_delay=int(sent), fabric_edges=rng.randint(1, 4))
+    case.idle(rng.randint(30, 40))
+    case.status_stream(False)
+    case.program(ODD)
+    case.snapshot_registers()
+    if sent:
+        clean_frame(case, rng)
+        case.snapshot_registers()
+    case.snapshot()
+
+
+def run_snapshot_reset(case):
+    rng = case.rng
+
+    # The run may follow another case in one simulation. Both resets
+    # together set both toggles to 0 whatever it left.
+    case.snapshots.request = None
+    case.live_checks()
+    case.snapshot_checks()
+    snapshot_core_case(case, rng, "both, none pending", None, False)
+
+    for parity in (0, 1):
+        for clear in (False, True):
+            for kind in SNAPSHOT_CORE_CASES:
+                if kind != "none pending" or not clear:
+                    snapshot_core_case(case, rng, kind, parity, clear)
+            # this leaves the parity open, and both resets then set it to 0
+            snapshot_core_case(case, rng, "copied before the reset", parity, clear)
+            snapshot_core_case(case, rng, "both, none pending", None, False)
+    for parity in (0, 1):
+        for clear in (False, True):
+            for sent in (False, True):
+                snapshot_fabric_case(case, rng, sent, parity, clear)
+    case.snapshot()
+
+
 RUNS = {
     "workload": (run_workload, 1),
     "stalls": (run_stalls, 2),
@@ -953,6 +1222,7 @@
     "test_mode": (run_test_mode, 12),
     "scan_enable": (run_scan_enable, 13),
     "core_live": (run_core_live, 14),
+    "snapshot_reset": (run_snapshot_reset, 15),
 }
 
 
diff -ruN a/model/rpe_model.py b/model/rpe_model.py
--- a/model/rpe_model.py	2026-12-22 06:33:46.013948709 +0000
+++ b/model/rpe_model.py	2026-12-22 06:39:21.854802194 +0000
@@ -447,3 +447,108 @@
             self.error = False
             self.error_at_close = False
         return result
+
+
+# SNAPSHOTS ACROSS RESETS
+# The handshake at the level of the bench's operations. The fabric side
+# keeps the request toggle, the written and sent flags and their error
+# clears, the core side the acknowledge toggle and the copy. A request is
+# sent as soon as the fabric side sees the live flag with no request in
+# flight.
+
+SNAPSHOT_BOUND_EDGES = 8      # hclk edges from the first read of CORE_LIVE at 1 to bit 1 at 0
+SNAPSHOT_FABRIC_OVERLAP = 8   # hclk cycles of both resets together
+SNAPSHOT_FABRIC_GAP = 16      # hclk cycles from the end of a core reset to a fabric reset
+
+LIVE = "live"
+IN_RESET = "reset"
+WAKING = "waking"
+
+
+class Snapshots:
+    def __init__(self, engine):
+        self.engine = engine
+        self.request = 0            # None where a reset leaves the parity open
+        self.waiting = False
+        self.clear_waiting = False
+        self.sent = False
+        self.clear_sent = False
+        self.core = LIVE            # as the fabric side sees the live flag
+        self.copies = 0
+        self.registers = ([0] * VIEWS, [0] * VIEWS, False)
+
+    def pending(self):
+        return self.waiting or self.sent
+
+    def parity(self):
+        return None if self.request is None else self.request & 1
+
+    def write(self, clear=False, send=True):
+        self.waiting = True
+        self.clear_waiting = self.clear_waiting or clear
+        if send:
+            self._send()
+
+    def _send(self):
+        if not self.waiting or self.sent or self.core != LIVE:
+            return
+        if self.request is not None:
+            self.request ^= 1
+        self.sent = True
+        self.clear_sent = self.clear_waiting
+        self.waiting = False
+        self.clear_waiting = False
+
+    def complete(self):
+        """The core copies every request sent to it, and the fabric side sees
+        each acknowledge, until none waits."""
+        if self.core != LIVE:
+            raise ValueError("snapshot completed without the live flag")
+        while self.sent:
+            self.registers = self.engine.snapshot(self.clear_sent)
+            self.copies += 1
+            self.sent = False
+            self.clear_sent = False
+            self._send()
+
+    def core_reset(self, maybe_copied=False):
+        """The live flag falls. A request in flight is lost and sent again,
+        without its error clear. With maybe_copied the core may have copied it
+        and the fabric side seen the acknowledge before the flag fell. The
+        registers read the same either way, and the parity is left open."""
+        if self.sent:
+            if maybe_copied:
+                self.request = None
+            self.sent = False
+            self.clear_sent = False
+            self.waiting = True
+        self.engine.core_reset()
+        self.registers = ([0] * VIEWS, [0] * VIEWS, False)
+        self.core = IN_RESET
+
+    def core_release(self):
+        if self.core != IN_RESET:
+            raise ValueError("core released outside a reset")
+        self.core = WAKING
+
+    def live_seen(self):
+        """The fabric side sees the live flag again. The acknowledge has taken
+        the request meanwhile, so only a snapshot written or lost is sent."""
+        if self.core != WAKING:
+            raise ValueError("live flag seen outside a core wake-up")
+        self.core = LIVE
+        self._send()
+
+    def fabric_reset(self):
+        """Returns whether a snapshot stays pending. A request sent to the live
+        core is kept and completes once; without the live flag the request
+        takes the cleared acknowledge."""
+        if self.core == WAKING:
+            raise ValueError("fabric reset while the acknowledge follows the request")
+        self.waiting = False
+        self.clear_waiting = False
+        if self.core == IN_RESET:
+            self.sent = False
+            self.clear_sent = False
+            self.request = 0
+        return self.pending()
diff -ruN a/model/test_rpe_model.py b/model/test_rpe_model.py
--- a/model/test_rpe_model.py	2026-12-22 06:33:46.014085706 +0000
+++ b/model/test_rpe_model.py	2026-12-22 06:39:56.529602831 +0000
@@ -299,5 +299,195 @@
                                     (m.LIVE_NEW_EDGE + 1) * 2.5004)
 
 
+class SnapshotTest(unittest.TestCase):
+    ZERO = ([0] * m.VIEWS, [0] * m.VIEWS, False)
+
+    def start(self, parity):
+        engine = m.Engine()
+        snapshots = m.Snapshots(engine)
+        snapshots.request = parity
+        self.count(engine, 5)
+        return snapshots
+
+    def count(self, engine, base):
+        # counters and the error bit as a tile with a wrong flag leaves them
+        engine.holes = [base + view for view in range(m.VIEWS)]
+        engine.fills = [3 * base + view for view in range(m.VIEWS)]
+        engine.error = True
+        engine.error_at_close = True
+
+    def counters(self, snapshots):
+        engine = snapshots.engine
+        return (list(engine.holes), list(engine.fills), engine.error)
+
+    def across_core_reset(self, snapshots, write_in_reset=None, write_after_release=None):
+        trace = [snapshots.pending()]
+        snapshots.core_reset()
+        trace.append(snapshots.pending())
+        if write_in_reset is not None:
+            snapshots.write(write_in_reset)
+        snapshots.core_release()
+        if write_after_release is not None:
+            snapshots.write(write_after_release)
+        trace.append(snapshots.pending())
+        snapshots.live_seen()
+        snapshots.complete()
+        trace.append(snapshots.pending())
+        return trace
+
+    def outcome(self, scenario):
+        # every scenario gives the same at both parities
+        results = []
+        for parity in (0, 1):
+            snapshots = self.start(parity)
+            trace = scenario(snapshots)
+            results.append((trace, snapshots.registers, snapshots.copies, snapshots.engine.error))
+        self.assertEqual(results[0], results[1])
+        return results[0]
+
+    def test_normal_operation(self):
+        snapshots = self.start(0)
+        snapshots.write()
+        self.assertTrue(snapshots.pending())
+        snapshots.complete()
+        self.assertEqual(snapshots.registers, self.counters(snapshots))
+        self.assertEqual((snapshots.request, snapshots.copies), (1, 1))
+        snapshots.write(clear=True)
+        snapshots.complete()
+        self.assertTrue(snapshots.registers[2])
+        self.assertFalse(snapshots.engine.error)
+        self.assertEqual((snapshots.request, snapshots.copies), (0, 2))
+
+    def test_core_reset_with_none_pending(self):
+        def scenario(snapshots):
+            snapshots.write()
+            snapshots.complete()
+            return self.across_core_reset(snapshots)
+        trace, registers, copies, error = self.outcome(scenario)
+        self.assertEqual(trace, [False] * 4)
+        self.assertEqual((registers, copies, error), (self.ZERO, 1, False))
+
+    def test_written_in_reset(self):
+        for clear in (False, True):
+            trace, registers, copies, error = self.outcome(
+                lambda snapshots: self.across_core_reset(snapshots, write_in_reset=clear))
+            self.assertEqual(trace, [False, False, True, False])
+            self.assertEqual((registers, copies, error), (self.ZERO, 1, False))
+
+    def test_written_before_live(self):
+        trace, registers, copies, _ = self.outcome(
+            lambda snapshots: self.across_core_reset(snapshots, write_after_release=True))
+        self.assertEqual(trace, [False, False, True, False])
+        self.assertEqual((registers, copies), (self.ZERO, 1))
+
+    def test_merged_in_reset(self):
+        def scenario(snapshots):
+            snapshots.core_reset()
+            snapshots.write()
+            snapshots.write(clear=True)
+            snapshots.core_release()
+            snapshots.live_seen()
+            snapshots.complete()
+            return []
+        _, registers, copies, _ = self.outcome(scenario)
+        self.assertEqual((registers, copies), (self.ZERO, 1))
+
+    def test_pending_when_core_reset_starts(self):
+        def scenario(snapshots):
+            snapshots.write(clear=True)
+            self.assertTrue(snapshots.sent)
+            return self.across_core_reset(snapshots)
+        for parity in (0, 1):
+            snapshots = self.start(parity)
+            scenario(snapshots)
+            # lost and sent again
+            self.assertEqual(snapshots.request, parity)
+        trace, registers, copies, error = self.outcome(scenario)
+        self.assertEqual(trace, [True, True, True, False])
+        self.assertEqual((registers, copies, error), (self.ZERO, 1, False))
+
+    def test_error_clear_not_sent_again(self):
+        snapshots = self.start(0)
+        snapshots.write(clear=True)
+        snapshots.core_reset()
+        snapshots.core_release()
+        snapshots.live_seen()
+        self.assertTrue(snapshots.sent)
+        self.assertFalse(snapshots.clear_sent)
+
+    def test_copy_made_before_the_reset(self):
+        snapshots = self.start(1)
+        snapshots.write()
+        snapshots.core_reset(maybe_copied=True)
+        self.assertIsNone(snapshots.parity())
+        snapshots.core_release()
+        snapshots.live_seen()
+        snapshots.complete()
+        self.assertEqual((snapshots.registers, snapshots.pending()), (self.ZERO, False))
+
+    def test_fabric_reset_before_sending(self):
+        def scenario(snapshots):
+            snapshots.write()
+            snapshots.complete()
+            self.count(snapshots.engine, 9)
+            snapshots.write(clear=True, send=False)
+            return [snapshots.fabric_reset()]
+        trace, registers, copies, error = self.outcome(scenario)
+        self.assertEqual(trace, [False])
+        # the older copy stays, and the error bit keeps its value
+        self.assertEqual(registers[0][0], 5)
+        self.assertEqual((copies, error), (1, True))
+
+    def test_fabric_reset_after_sending(self):
+        def scenario(snapshots):
+            snapshots.write()
+            snapshots.complete()
+            self.count(snapshots.engine, 9)
+            snapshots.write(clear=True)
+            trace = [snapshots.fabric_reset()]
+            snapshots.complete()
+            return trace
+        trace, registers, copies, error = self.outcome(scenario)
+        self.assertEqual(trace, [True])
+        self.assertEqual(registers[0][0], 9)
+        self.assertTrue(registers[2])
+        self.assertEqual((copies, error), (2, False))
+
+    def test_both_resets(self):
+        def in_reset(snapshots):
+            snapshots.core_reset()
+            snapshots.write(clear=True)
+            return [snapshots.fabric_reset()]
+
+        def in_flight(snapshots):
+            snapshots.write(clear=True)
+            snapshots.core_reset()
+            return [snapshots.fabric_reset()]
+
+        for scenario in (in_reset, in_flight):
+            trace, registers, copies, error = self.outcome(scenario)
+            self.assertEqual(trace, [False])
+            self.assertEqual((registers, copies, error), (self.ZERO, 0, False))
+        for parity in (0, 1):
+            snapshots = self.start(parity)
+            in_flight(snapshots)
+            self.assertEqual(snapshots.request, 0)
+            snapshots.core_release()
+            snapshots.live_seen()
+            snapshots.complete()
+            self.assertEqual(snapshots.copies, 0)
+
+    def test_refused_orders(self):
+        snapshots = self.start(0)
+        snapshots.core_reset()
+        with self.assertRaises(ValueError):
+            snapshots.complete()
+        snapshots.core_release()
+        with self.assertRaises(ValueError):
+            snapshots.fabric_reset()
+        with self.assertRaises(ValueError):
+            snapshots.core_release()
+
+
 if __name__ == "__main__":
     unittest.main()
