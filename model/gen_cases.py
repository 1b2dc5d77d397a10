import argparse
import math
import random
import sys
from pathlib import Path

import rpe_model as m

# BENCH OPERATIONS
END = 0x00
SEND = 0x01
WAIT_SOURCE = 0x02
WAIT_OUTPUT = 0x03
WRITE = 0x04
READ = 0x05
READ_MASKED = 0x06
WRITE_READ = 0x07
SNAPSHOT = 0x08
SNAPSHOT_REQUEST = 0x09
POLL_SNAPSHOT = 0x0A
POLL_CONFIG = 0x0B
IDLE = 0x0C
CORE_RESET_ASSERT = 0x0D
CORE_RESET_RELEASE = 0x0E
FABRIC_RESET = 0x0F
MASK = 0x10
EXPECT = 0x11
OUT_READY = 0x12
OUT_STALL = 0x13
SOURCE_RATE = 0x14
THROUGHPUT = 0x15
IDLE_WINDOW = 0x16
SEGMENT = 0x17
STALL_SOURCE = 0x18
REPEAT_SOURCE = 0x19
REPEAT_BEATS = 0x1A
TEST_PINS = 0x1B
LIVE_CHECK = 0x1C
STATUS_STREAM = 0x1D
LIVE_WINDOW = 0x1E
POLL_LIVE = 0x1F
LIVE_LEAD = 0x20
WRITE_STATUS = 0x21
SNAPSHOT_CHECK = 0x22
STREAM_ACTION = 0x23
SNAPSHOT_LABEL = 0x24
CORE_PULSE = 0x25
SNAPSHOT_PAIR = 0x26
WRITE_FABRIC_RESET = 0x27
FABRIC_JOIN = 0x28
BANK_VALUE = 0x29
BANK_STREAM = 0x2A
SOURCE_BELOW = 0x2B
RESET_PAIR = 0x2C

# operations that use the AHB-Lite bus from the schedule
BUS_OPERATIONS = {WRITE, READ, READ_MASKED, WRITE_READ, SNAPSHOT, SNAPSHOT_REQUEST,
                  POLL_SNAPSHOT, POLL_CONFIG, FABRIC_RESET, POLL_LIVE, WRITE_STATUS,
                  SNAPSHOT_PAIR, WRITE_FABRIC_RESET}

# BENCH ARRAY SIZES
SOURCE_DEPTH = 32768
OUTPUT_DEPTH = 131072
OPERATION_DEPTH = 4096

# words that the core may take between the reset request and the reset itself
RESET_MARGIN = 16

# clk cycles after a core reset ends in which the core takes no source word
CLEAR_CYCLES = 256

# the bench drops rst_n this long after a clk edge, and raises it this long after one
RESET_FALL_NS = 0.29
RESET_RISE_NS = 0.37

# clk cycles of a fabric reset still to run when a frame is offered inside it,
# so that the frame's configuration words go out before the reset ends
FABRIC_SEND_MARGIN = 200

# STREAM ACTIONS
# fields of the argument of a STREAM_ACTION operation
ACTION_AFTER_LIVE = 1 << 20
ACTION_WRITE = 1 << 19
ACTION_CORE_RESET = 1 << 18
ACTION_PENDING_AFTER = 1 << 17
ACTION_FABRIC_RESET = 1 << 16

CONFIG_REGISTERS = [m.ZERO_PLANE_ADDRESS] + [m.scale_address(v) for v in range(m.VIEWS)]


class ScheduleError(Exception):
    pass


class Case:
    def __init__(self, name, taps, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = m.Engine(taps)
        self.registers = m.Registers()
        self.transfers = m.Transfers(self.registers)
        self.source = []
        self.limit = 0
        self.pushed = 0
        self.operations = []
        self.segments = []
        self.waited_beats = 0
        self.config_pending = False
        self.repeat_beats = None
        self.streaming = False
        self.stream_edges = []
        self.test_mode = False
        self.snapshots = m.Snapshots(self.engine)
        self.release_cycles = CLEAR_CYCLES   # clk cycles since a core reset ended, at least
        self.release_actions = 0            # bus actions since then
        self.fabric_running = False         # a fabric reset runs beside the schedule
        self.fabric_clk_left = 0            # clk cycles of it left, at least
        self.counter_reads = []             # hole and fill counts that the bench reads
        self._segment(0)
        # the bench releases rst_n just before the first operation
        self._live_edge(True)

    def _op(self, code, arg=0, value=0):
        if self.streaming and code in BUS_OPERATIONS:
            raise ScheduleError(f"{self.name}: bus access during a STATUS stream")
        if self.fabric_running and (code in BUS_OPERATIONS or code in (STATUS_STREAM, BANK_STREAM)):
            raise ScheduleError(f"{self.name}: bus access during a fabric reset of its own")
        self.operations.append([code, arg, value & 0xFFFFFFFF])

    def _segment(self, start):
        self.segments.append((len(self.operations), start))
        self._op(SEGMENT if not self.operations else CORE_RESET_RELEASE, 0, start)

    def _push_to(self, count):
        for word in self.source[self.pushed:count]:
            self.engine.push(word)
        self.pushed = count

    # SOURCE AND OUTPUT

    def send(self, words):
        if self.fabric_running and self.fabric_clk_left < FABRIC_SEND_MARGIN:
            raise ScheduleError(f"{self.name}: frame offered too late in the fabric reset")
        if self.config_pending and not self.fabric_running:
            raise ScheduleError(f"{self.name}: source resumed before the configuration poll")
        if self.repeat_beats is not None:
            raise ScheduleError(f"{self.name}: source sent after a repeated block")
        self.source.extend(words)
        self.limit = len(self.source)
        self._op(SEND, 0, self.limit)

    def wait_source(self, count=None):
        count = self.limit if count is None else count
        if not self.pushed <= count <= self.limit:
            raise ScheduleError(f"{self.name}: wait for word {count} outside {self.pushed}..{self.limit}")
        if count > self.pushed:
            # a word is taken only after the bank clear, when the core is live
            self._snapshots_live()
            self.release_cycles = max(self.release_cycles, CLEAR_CYCLES)
        self._push_to(count)
        self._op(WAIT_SOURCE, 0, count)

    def wait_output(self):
        self.waited_beats = len(self.engine.beats)
        self._op(WAIT_OUTPUT, 0, self.waited_beats)

    def stall_until_tiles(self, tiles):
        # out_ready is held low from an empty output until the source word
        # that completes the given number of whole tiles has been taken
        if self.waited_beats != len(self.engine.beats):
            raise ScheduleError(f"{self.name}: stall check with beats still due")
        framing = self.engine.framing_copy()
        closed = 0
        count = self.pushed
        for word in self.source[self.pushed:self.limit]:
            position = framing.position if framing.tile is not None else 0
            frames = framing.frame_number
            framing.push(word)
            count += 1
            if frames != framing.frame_number and position != 0:
                raise ScheduleError(f"{self.name}: tile padded inside the stall check")
            if framing.tile is None:
                if position != m.TILE_PIXELS - 1:
                    raise ScheduleError(f"{self.name}: tile padded inside the stall check")
                closed += 1
                if closed == tiles:
                    break
        if closed != tiles:
            raise ScheduleError(f"{self.name}: {tiles} whole tiles not sent for the stall check")
        self._push_to(count)
        self._op(STALL_SOURCE, 0, count)

    def repeat_frames(self, words, copies, stops=()):
        # The block is written once and offered copies times. It must start
        # and end between frames, so that every copy renders the same beats.
        # The source is held and a snapshot taken after each stop, a count
        # of words into the repeated source that falls between frames.
        if self.pushed != self.limit or self.engine.frame_open or self.engine.tile is not None:
            raise ScheduleError(f"{self.name}: repeated block not between frames")
        source_start = len(self.source)
        beat_start = len(self.engine.beats)
        stops = sorted(set(stops))
        if stops and not 0 < stops[0] <= stops[-1] < copies * len(words):
            raise ScheduleError(f"{self.name}: snapshot stop outside the repeated block")
        self.source.extend(words)
        self._op(REPEAT_SOURCE, len(words), source_start)
        beats_operation = len(self.operations)
        self._op(REPEAT_BEATS, 0, beat_start)
        for copy in range(copies):
            for index, word in enumerate(words):
                self.engine.push(word)
                count = copy * len(words) + index + 1
                if count in stops:
                    if self.engine.frame_open or self.engine.tile is not None:
                        raise ScheduleError(f"{self.name}: snapshot stop {count} inside a frame")
                    self.limit = source_start + count
                    self._op(SEND, 0, self.limit)
                    self._op(WAIT_SOURCE, 0, self.limit)
                    self.pushed = self.limit
                    self.snapshot()
            if self.engine.frame_open or self.engine.tile is not None:
                raise ScheduleError(f"{self.name}: repeated block ends inside a frame")
            if copy == 0:
                length = len(self.engine.beats) - beat_start
                self.operations[beats_operation][1] = length
            else:
                first = self.engine.beats[beat_start:beat_start + length]
                if self.engine.beats[beat_start + copy * length:] != first:
                    raise ScheduleError(f"{self.name}: copies of a repeated block differ")
            self.limit = source_start + (copy + 1) * len(words)
            self._op(SEND, 0, self.limit)
            self._op(WAIT_SOURCE, 0, self.limit)
            self.pushed = self.limit
        self.repeat_beats = beat_start + length

    def repeat_snapshots(self, words, copies, counted, idle_cycles):
        # A one-tile frame offered copies times, with a snapshot while each
        # copy streams out and the next streams in. Only the first counted
        # positions of the tile may count a hole or a fill. Once their beats
        # are out, the next copy is offered and SNAPSHOT written after a
        # random wait. The bench fails the run unless the snapshot completes
        # before the next copy's last word is taken, since that copy cannot
        # be drained before, so the snapshot holds exactly the counts of the
        # copies so far whatever the latencies.
        if self.pushed != self.limit or self.engine.frame_open or self.engine.tile is not None:
            raise ScheduleError(f"{self.name}: repeated block not between frames")
        if self.waited_beats != len(self.engine.beats):
            raise ScheduleError(f"{self.name}: repeated block with beats still due")
        if len(words) != m.TILE_PIXELS:
            raise ScheduleError(f"{self.name}: snapshots behind a block of other than one tile")
        tile = m.Tile(self.engine.config, True)
        for position, word in enumerate(words):
            tile.depths[position] = word & 0xFFF
        for view in range(m.VIEWS):
            if max(m.counted_positions(tile, view), default=0) >= counted:
                raise ScheduleError(f"{self.name}: view {view} counts a hole or a fill from position {counted} on")
        source_start = len(self.source)
        beat_start = len(self.engine.beats)
        self.source.extend(words)
        self._op(REPEAT_SOURCE, len(words), source_start)
        self._op(REPEAT_BEATS, 2 * m.TILE_PIXELS, beat_start)
        self.limit = source_start + len(words)
        self._op(SEND, 0, self.limit)
        before = self.snapshots.registers
        for copy in range(copies):
            copy_start = len(self.engine.beats)
            for word in words:
                self.engine.push(word)
            self.pushed = self.limit
            if self.engine.beats[copy_start:] != self.engine.beats[beat_start:beat_start + 2 * m.TILE_PIXELS]:
                raise ScheduleError(f"{self.name}: copies of a repeated block differ")
            self.waited_beats = copy_start + 2 * counted
            self._op(WAIT_OUTPUT, 0, self.waited_beats)
            last = copy + 1 == copies
            if not last:
                self.limit += len(words)
                self._op(SEND, 0, self.limit)
            self.idle(self.rng.randint(*idle_cycles))
            self._snapshots_live()
            self.snapshots.write()
            self.snapshots.complete()
            self._op(SNAPSHOT, 0, 1)
            if not last:
                self._op(SOURCE_BELOW, 0, self.limit)
            self._counter_reads(*self.snapshots.registers)
            if self.snapshots.registers == before:
                raise ScheduleError(f"{self.name}: a snapshot that leaves the registers as they were")
            before = self.snapshots.registers
        self.repeat_beats = beat_start + 2 * m.TILE_PIXELS

    def source_rate(self, percent):
        self._op(SOURCE_RATE, percent)

    def out_ready(self, percent):
        self._op(OUT_READY, percent)

    def out_stall(self, cycles):
        self._op(OUT_STALL, 0, cycles)

    def idle(self, cycles):
        self._op(IDLE, 0, cycles)
        self.fabric_clk_left -= cycles
        self.release_cycles += cycles
        self.live_wait = max(0, self.live_wait - cycles)
        if self.live_wait == 0:
            self.registers.core_live = self.live_target
            if self.live_target:
                self._snapshots_live()

    def throughput(self, minimum):
        self._op(THROUGHPUT, 0, round(100 * minimum))

    def idle_window(self, cycles):
        self._op(IDLE_WINDOW, 0, cycles)

    def test_pins(self, test_mode=False, scan_en=False):
        # the live flag's edges are counted from rst_n by the state of test_mode
        if self.registers.core_live is None:
            raise ScheduleError(f"{self.name}: test pins changed while the live flag may be changing")
        self.test_mode = test_mode
        self._op(TEST_PINS, 0, int(test_mode) | int(scan_en) << 1)

    # REGISTERS

    def _check_config_change(self):
        # A frame whose configuration words may go out while a transfer is
        # still pending would take either configuration, so the schedule
        # must hold the source where no frame can start.
        framing = self.engine.framing_copy()
        frames = framing.frame_number
        for word in self.source[self.pushed:self.limit]:
            framing.push(word)
        if framing.frame_number != frames:
            raise ScheduleError(f"{self.name}: a frame can start during a configuration transfer")
        # the last frame to start must have drained its first tile, so that
        # its configuration words are known to have gone out
        if self.engine.frame_number:
            first = self.engine.frame_first_beats
            if first is None or self.waited_beats < first:
                raise ScheduleError(f"{self.name}: configuration changed before the frame's first tile was out")

    def write(self, address, value):
        if address in CONFIG_REGISTERS:
            self._check_config_change()
            self.transfers.write(self.config_pending)
            self.config_pending = True
        self.registers.write(address, value)
        self._op(WRITE, address, value)

    def read(self, address, expected=None):
        if expected is None:
            expected = self.registers.read(address) or 0
        self._op(READ, address, expected)

    def read_masked(self, address, expected, mask):
        self._op(READ_MASKED, address, expected)
        self._op(MASK, 0, mask)

    def write_status(self, address, value):
        # STATUS read in the data phase of the write, compared in bits 31:3
        if self.registers.core_live is None:
            raise ScheduleError(f"{self.name}: CORE_LIVE read while the flag may be changing")
        if address in CONFIG_REGISTERS:
            self._check_config_change()
            self.transfers.write(self.config_pending)
            self.config_pending = True
        self.registers.write(address, value)
        self._op(WRITE_STATUS, address, value)
        self._op(EXPECT, 0, self.registers.status())
        self._op(MASK, 0, ~0x7)

    def write_read(self, address, value):
        if address in CONFIG_REGISTERS:
            self._check_config_change()
            self.transfers.write(self.config_pending)
            self.config_pending = True
        self.registers.write(address, value)
        self._op(WRITE_READ, address, value)
        self._op(EXPECT, 0, self.registers.read(address) or 0)

    def poll_config(self):
        self._check_config_change()
        self.engine.config = self.registers.config()
        self.transfers.completed()
        self.config_pending = False
        self._op(POLL_CONFIG)

    def program(self, config, upper_bits=False, pipelined=False):
        values = [(m.ZERO_PLANE_ADDRESS, config.zero_plane)]
        values += [(m.scale_address(v), config.scales[v] & 0xFFFF) for v in range(m.VIEWS)]
        for address, value in values:
            if upper_bits:
                value |= self.rng.getrandbits(16) << 16
            if pipelined:
                self.write_read(address, value)
            else:
                self.write(address, value)
        self.poll_config()

    def _counter_reads(self, holes, fills, error):
        self.counter_reads.append(list(holes) + list(fills))
        for view in range(m.VIEWS):
            self.read(m.holes_address(view), holes[view])
            self.read(m.fills_address(view), fills[view])
        self.read_masked(m.STATUS_ADDRESS, int(error) << 2, 0x4)

    def snapshot(self, clear=False):
        if self.pushed != self.limit:
            raise ScheduleError(f"{self.name}: snapshot while the source is still running")
        if self.waited_beats != len(self.engine.beats):
            self.wait_output()
        if self.engine.error != self.engine.error_at_close:
            raise ScheduleError(f"{self.name}: snapshot error bit depends on a tile still open")
        self._snapshots_live()
        self.snapshots.write(clear)
        self.snapshots.complete()
        self._op(SNAPSHOT, 0, 1 | int(clear) << 1)
        self._counter_reads(*self.snapshots.registers)

    def snapshot_pair(self, first_clear, second_clear, gap):
        # two writes whose data phases end gap hclk edges apart, the second
        # while the first is pending, then the registers once bit 1 reads 0
        if gap not in (1, 2):
            raise ScheduleError(f"{self.name}: second snapshot write {gap} edges after the first may find it done")
        if self.pushed != self.limit:
            raise ScheduleError(f"{self.name}: snapshot while the source is still running")
        if self.waited_beats != len(self.engine.beats):
            self.wait_output()
        if self.engine.error != self.engine.error_at_close:
            raise ScheduleError(f"{self.name}: snapshot error bit depends on a tile still open")
        self._snapshots_live()
        self.snapshots.write(first_clear)
        self.snapshots.write(second_clear)
        self.snapshots.complete()
        first = 1 | int(first_clear) << 1
        second = 1 | int(second_clear) << 1
        self._op(SNAPSHOT_PAIR, gap, first | second << 8)
        self._counter_reads(*self.snapshots.registers)

    # RESETS

    def _core_reset(self, maybe_copied=False):
        ahead = self.source[self.pushed:self.pushed + RESET_MARGIN]
        if any(m.flag(word, m.FRAME_START) for word in ahead):
            raise ScheduleError(f"{self.name}: frame start too close to the core reset")
        self.snapshots.core_reset(maybe_copied)
        self.engine.config = self.registers.config()
        self.reset_start = len(self.engine.beats)

    def _core_transfer(self):
        # the transfer after a core reset alone, which a write in the reset may join
        if self.config_pending:
            self.transfers.request = None
        self.transfers.core_reset()

    def core_reset_assert(self, maybe_copied=False):
        self._core_reset(maybe_copied)
        self._op(CORE_RESET_ASSERT)
        self._live_edge(False)

    def core_reset_release(self):
        self._core_transfer()
        self.waited_beats = self.reset_start
        self._segment(self.reset_start)
        self._live_edge(True)
        self.snapshots.core_release()
        self.release_cycles = 0
        self.release_actions = 0

    def core_pulse(self, words, narrow=False):
        # rst_n low across one clk edge, with the first word offered from
        # just after the fall and the rest from edge 3. The first must start
        # no frame: a word taken before the reset acts is lost, and one taken
        # after it is discarded.
        if self.pushed != self.limit or self.waited_beats != len(self.engine.beats):
            raise ScheduleError(f"{self.name}: core reset pulse with traffic in flight")
        if len(words) < 2 or m.flag(words[0], m.FRAME_START) or not m.flag(words[1], m.FRAME_START):
            raise ScheduleError(f"{self.name}: the pulse needs a word without frame start, then a frame start")
        if self.registers.core_live is not True:
            raise ScheduleError(f"{self.name}: core reset pulse while the live flag may be changing")
        self._core_reset()
        self._core_transfer()
        self._live_edge(False)
        self.snapshots.core_release()
        self.release_cycles = 0
        self.release_actions = 0
        self.source.extend(words)
        self.limit = len(self.source)
        self.waited_beats = self.reset_start
        self.segments.append((len(self.operations), self.reset_start))
        self._op(CORE_PULSE, 0, self.reset_start)
        self._op(EXPECT, int(narrow), self.limit)
        # the flag falls and rises again within the pulse's own count
        self.live_target = True
        self.live_wait = m.live_edge_count(False, self.test_mode) + m.live_settle_cycles(True, self.test_mode)

    def fabric_reset_after_write(self, address, value, cycles, delay=2):
        # The write's own transfer may or may not complete before hresetn
        # falls, so the value written must be the one programmed and already
        # transferred: either outcome then leaves the core copy as it stood.
        if self.config_pending or self.registers.read(address) != value:
            raise ScheduleError(f"{self.name}: write ahead of the fabric reset would leave the frame undecided")
        self.registers.write(address, value)
        if self._fabric_reset_model(known=False):
            raise ScheduleError(f"{self.name}: snapshot pending across the fabric reset")
        self._op(WRITE_FABRIC_RESET, address, value)
        self._op(EXPECT, delay, cycles)
        self.fabric_running = True
        self.fabric_clk_left = math.floor(cycles * m.HCLK_PERIOD_NS / m.CLK_PERIOD_NS)

    def program_each(self, config):
        # every write polled, so that each makes exactly one transfer
        values = [(m.ZERO_PLANE_ADDRESS, config.zero_plane)]
        values += [(m.scale_address(v), config.scales[v] & 0xFFFF) for v in range(m.VIEWS)]
        for address, value in values:
            self.write(address, value)
            self.poll_config()

    def config_parity(self, parity):
        # one more transfer of the value already written if the request toggle
        # stands at the other parity
        if self.transfers.request is None:
            raise ScheduleError(f"{self.name}: parity of the configuration request unknown")
        if self.transfers.request != parity:
            self.write(m.ZERO_PLANE_ADDRESS, self.registers.zero_plane)
            self.poll_config()

    def reset_pair(self, words, width, edge=0, from_rise=False, cycles=0):
        # rst_n low across width clk edges, with the frame in words offered
        # from clk edge 3 after its fall. With cycles, hresetn is sampled low
        # from the given hclk edge after the fall of rst_n or after the live
        # flag's rise, 0 and below before it, for cycles + 1 hclk edges.
        if self.pushed != self.limit or self.waited_beats != len(self.engine.beats):
            raise ScheduleError(f"{self.name}: resets with traffic in flight")
        if self.config_pending or self.registers.core_live is not True or self.streaming or self.fabric_running:
            raise ScheduleError(f"{self.name}: resets with a transfer pending or the live flag changing")
        if not 2 <= width <= 255 or not -128 <= edge <= 127 or not 0 <= cycles < 1 << 16:
            raise ScheduleError(f"{self.name}: resets outside the operation's fields")
        if words and not m.flag(words[0], m.FRAME_START):
            raise ScheduleError(f"{self.name}: frame behind the resets without a frame start")
        period = m.CLK_PERIOD_NS
        hclk = m.HCLK_PERIOD_NS

        # Times from the fall of rst_n. The hclk edge numbered j after an
        # instant lies more than j - 1 and at most j periods after it.
        flag_ns = (width + m.LIVE_RISE_EDGE) * period - RESET_FALL_NS
        rise_ns = width * period - RESET_FALL_NS + RESET_RISE_NS
        start_after = flag_ns + (m.TRANSFER_START_EDGE - 1) * hclk
        start_by = flag_ns + m.TRANSFER_START_EDGE * hclk
        fabric = None
        cleared = False
        both = False
        if cycles and from_rise:
            first_ns = flag_ns + (edge - 1) * hclk
            if first_ns - rise_ns < m.acknowledge_settled_ns():
                raise ScheduleError(f"{self.name}: fabric reset on the flag's count where it may read the cleared acknowledge")
            if edge + cycles < m.TRANSFER_START_EDGE:
                raise ScheduleError(f"{self.name}: fabric reset over before the transfer after the core reset")
            fabric = m.FABRIC_ACROSS if edge <= m.TRANSFER_START_EDGE else m.FABRIC_AFTER
        elif cycles:
            first_after = (edge - 1) * hclk
            last_after = (edge + cycles - 1) * hclk
            high_by = (edge + cycles + 1) * hclk
            if last_after >= start_by + hclk:
                fabric = m.FABRIC_ACROSS
            elif high_by <= start_after - hclk:
                fabric = m.FABRIC_BEFORE
            else:
                raise ScheduleError(f"{self.name}: hresetn rises about where the transfer after the core reset would start")
            # the core is in reset from the second clk edge after each edge of rst_n
            core_start = m.RESET_RELEASE_EDGE * period - RESET_FALL_NS
            core_end = (width + m.RESET_RELEASE_EDGE) * period - RESET_FALL_NS
            cleared = first_after < rise_ns + m.acknowledge_settled_ns()
            both = min(core_end, last_after) - max(core_start, first_after + hclk) >= m.BOTH_RESETS_OVERLAP * hclk
        if fabric == m.FABRIC_BEFORE and not both:
            raise ScheduleError(f"{self.name}: fabric reset before the transfer without {m.BOTH_RESETS_OVERLAP} hclk cycles of both resets")

        # the frame must tell the two configurations apart
        programmed = self.registers.config()
        if words:
            beats = []
            for config in (programmed, m.Config()):
                engine = m.Engine(self.engine.taps)
                engine.config = config
                for word in words:
                    engine.push(word)
                beats.append(engine.beats)
            if beats[0] == beats[1]:
                raise ScheduleError(f"{self.name}: the frame behind the resets renders the same with the reset values")

        self._core_reset()
        first = self.transfers.core_reset(fabric, cleared, both)
        self.engine.config = first
        self.snapshots.core_release()
        if fabric is not None:
            # It may catch the snapshot acknowledge while it follows the
            # request, so the core can copy the cleared counters unasked.
            self.snapshots.request = None
            self.config_pending = True
        self.snapshots.live_seen()
        self.registers.core_live = True
        self.live_target = True
        self.live_wait = 0
        self.release_cycles = CLEAR_CYCLES
        self.release_actions = 0

        self.source.extend(words)
        self.limit = len(self.source)
        self.waited_beats = self.reset_start
        self.segments.append((len(self.operations), self.reset_start))
        self._op(RESET_PAIR, 0, self.reset_start)
        fields = width | (edge & 0xFF) << 8 | int(from_rise) << 16
        fields |= int(fabric == m.FABRIC_ACROSS) << 17 | int(fabric == m.FABRIC_AFTER and bool(words)) << 18
        self._op(EXPECT, fields, self.limit)
        self._op(EXPECT, 0, cycles)
        return fabric

    def fabric_join(self):
        self.fabric_running = False
        self._op(FABRIC_JOIN)

    def bank_values(self):
        # the copy that the snapshot registers hold, for the reads across a core reset
        holes, fills, error = self.snapshots.registers
        self._op(BANK_VALUE, m.STATUS_ADDRESS, int(error) << 2)
        for view in range(m.VIEWS):
            self._op(BANK_VALUE, m.holes_address(view), holes[view])
            self._op(BANK_VALUE, m.fills_address(view), fills[view])

    def bank_stream(self, on):
        if on == self.streaming:
            raise ScheduleError(f"{self.name}: bank stream already {'on' if on else 'off'}")
        if on and self.snapshots.pending():
            raise ScheduleError(f"{self.name}: bank reads with a snapshot pending")
        self.streaming = on
        self.stream_edges = []
        self._op(BANK_STREAM, 0, int(on))

    def _snapshots_live(self):
        if self.snapshots.core == m.WAKING:
            self.snapshots.live_seen()

    def snapshot_during_reset(self):
        # taken when the core leaves reset, so every count reads zero
        self.snapshots.write()
        self._op(SNAPSHOT_REQUEST, 0, 1)
        self.read_masked(m.STATUS_ADDRESS, 0x2, 0x2)

    def poll_snapshot_after_reset(self):
        self._snapshots_live()
        self.snapshots.complete()
        self._op(POLL_SNAPSHOT)
        self._counter_reads(*self.snapshots.registers)

    def _fabric_reset_model(self, known=True):
        if self.snapshots.core == m.LIVE and self.release_cycles * m.CLK_PERIOD_NS \
                < m.SNAPSHOT_FABRIC_GAP * m.HCLK_PERIOD_NS:
            raise ScheduleError(f"{self.name}: fabric reset too soon after a core reset")
        self._check_config_change()
        # the toggles' parity is kept only by a fabric reset alone on the live core
        self.transfers.fabric_reset(known and self.snapshots.core == m.LIVE and not self.config_pending)
        self.config_pending = True
        try:
            return self.snapshots.fabric_reset()
        except ValueError as error:
            raise ScheduleError(f"{self.name}: {error}")

    def fabric_reset(self, cycles):
        pending = self._fabric_reset_model()
        self._op(FABRIC_RESET, int(pending), cycles)

    # CORE LIVE FLAG
    # Only idle stretches count towards the time that the flag and its STATUS
    # bit take to settle, so the estimate errs on the long side.

    def _live_edge(self, rising):
        self.live_target = rising
        self.live_wait = m.live_settle_cycles(rising, self.test_mode)
        self.registers.core_live = None
        if self.streaming:
            self.stream_edges.append(rising)

    def live_checks(self):
        self._op(LIVE_CHECK, 0, 1)

    def status_stream(self, on):
        if on == self.streaming:
            raise ScheduleError(f"{self.name}: STATUS stream already {'on' if on else 'off'}")
        self.streaming = on
        self.stream_edges = []
        self._op(STATUS_STREAM, 0, int(on))

    def live_lead(self, low_ns, high_ns):
        # the next rst_n edge waits for a clk edge that puts the flag's edge
        # more than low_ns and at most high_ns before the next hclk edge
        self._op(LIVE_LEAD, round(1000 * low_ns), round(1000 * high_ns))

    def live_window(self, rising):
        # the stream must have run from before the rst_n edge until the bit settled
        if not self.stream_edges or self.stream_edges[-1] != rising:
            raise ScheduleError(f"{self.name}: no streamed rst_n edge for the window")
        if self.registers.core_live is None:
            raise ScheduleError(f"{self.name}: window checked before CORE_LIVE settled")
        self._op(LIVE_WINDOW, 0, int(rising))

    def read_live(self):
        if self.registers.core_live is None:
            raise ScheduleError(f"{self.name}: CORE_LIVE read while the flag may be changing")
        self.read_masked(m.STATUS_ADDRESS, self.registers.status(), m.STATUS_CORE_LIVE)

    def poll_live(self):
        if not self.live_target:
            raise ScheduleError(f"{self.name}: CORE_LIVE polled during a core reset")
        self._op(POLL_LIVE)
        self.live_wait = 0
        self.registers.core_live = True
        self._snapshots_live()

    # SNAPSHOT HANDSHAKE
    # The bench judges STATUS bit 1 at every read once the checks are on. A
    # STATUS stream can carry a write to SNAPSHOT, with rst_n falling in its
    # data phase, and a fabric reset, in an order that the stream keeps to
    # the hclk cycle.

    def snapshot_checks(self):
        self._op(SNAPSHOT_CHECK, 0, 1)

    def stream_action(self, write=False, clear=False, core_reset=False, fabric_delay=None, fabric_edges=1,
                      after_live=False):
        if not self.streaming:
            raise ScheduleError(f"{self.name}: stream action without a STATUS stream")
        argument = 0
        core = self.snapshots.core
        if after_live:
            # the write waits for the first read of CORE_LIVE at 1, so it
            # follows a lost request that goes out again then
            if not write or core != m.WAKING or fabric_delay is not None \
                    or self.release_cycles >= m.LIVE_RISE_EDGE - 1:
                raise ScheduleError(f"{self.name}: write after CORE_LIVE needs the flag still low after a core reset")
            argument |= ACTION_AFTER_LIVE | ACTION_WRITE
            self._snapshots_live()
            self.snapshots.write(clear)
        elif write:
            argument |= ACTION_WRITE
            if core == m.WAKING:
                # the write's data phase must end before the live flag can rise
                spent = self.release_cycles * m.CLK_PERIOD_NS \
                    + 4 * (self.release_actions + 1) * m.HCLK_PERIOD_NS
                if spent >= (m.LIVE_RISE_EDGE - 1) * m.CLK_PERIOD_NS:
                    raise ScheduleError(f"{self.name}: snapshot written as the live flag may rise")
            elif self.registers.core_live is None:
                raise ScheduleError(f"{self.name}: snapshot written as the live flag may be changing")
            # a fabric reset at the edge after the data phase takes the write before it is sent
            self.snapshots.write(clear, send=fabric_delay != 0)
        if core_reset:
            # rst_n falls in the write's data phase, so the request sent at
            # the end of it reaches a core already in reset
            if not write or core != m.LIVE or fabric_delay is not None:
                raise ScheduleError(f"{self.name}: core reset in a stream action needs a write to the live core alone")
            argument |= ACTION_CORE_RESET
            self._core_reset()
            self._live_edge(False)
        if fabric_delay is not None:
            argument |= ACTION_FABRIC_RESET | fabric_delay | fabric_edges << 8
            if core == m.LIVE and (not write or fabric_delay > 1):
                # the acknowledge can return two hclk cycles after the request is sent
                raise ScheduleError(f"{self.name}: fabric reset on the live core needs a write one cycle or less ahead")
            if core == m.IN_RESET and (self.registers.core_live is not False
                                       or fabric_edges < m.SNAPSHOT_FABRIC_OVERLAP):
                raise ScheduleError(f"{self.name}: fabric reset without {m.SNAPSHOT_FABRIC_OVERLAP} hclk cycles inside a core reset")
            if self._fabric_reset_model():
                argument |= ACTION_PENDING_AFTER
        self.release_actions += 1
        self._op(STREAM_ACTION, argument, 1 | int(clear) << 1 if write else 0)

    def snapshot_registers(self):
        # the snapshot registers as the model holds them, once bit 1 reads 0
        self._snapshots_live()
        self.snapshots.complete()
        self._op(POLL_SNAPSHOT)
        self._counter_reads(*self.snapshots.registers)

    def end(self):
        if self.streaming:
            raise ScheduleError(f"{self.name}: STATUS stream still on at the end")
        self.wait_source()
        self._op(END)

    # FILES

    def finish(self):
        beats = self.engine.beats
        if self.engine.unplaced_starts:
            raise ScheduleError(f"{self.name}: frame start at position 0 inside a frame")
        for index, (operation, start) in enumerate(self.segments):
            stop = self.segments[index + 1][1] if index + 1 < len(self.segments) else len(beats)
            self.operations[operation][1] = stop
        if len(self.source) > SOURCE_DEPTH or len(self._file_beats()) > OUTPUT_DEPTH:
            raise ScheduleError(f"{self.name}: case larger than the bench arrays")
        if len(self.operations) > OPERATION_DEPTH:
            raise ScheduleError(f"{self.name}: too many operations")

    def _file_beats(self):
        # a repeated block's beats are written once
        if self.repeat_beats is None:
            return self.engine.beats
        return self.engine.beats[:self.repeat_beats]

    def write_files(self, folder, command):
        header = f"// generated by {command}, do not edit\n"
        files = [("src", 12, self.source),
                 ("out", 32, self._file_beats()),
                 ("ops", 16, [code << 56 | arg << 32 | value
                              for code, arg, value in self.operations])]
        for suffix, digits, words in files:
            text = header + "".join(f"{word:0{digits}x}\n" for word in words)
            (folder / f"{self.name}.{suffix}.hex").write_text(text)


# SCENES

def random_color(rng):
    return (rng.getrandbits(10), rng.getrandbits(10), rng.getrandbits(10))


def random_colors(rng):
    return [random_color(rng) for _ in range(m.TILE_PIXELS)]


def flat_tile(depth):
    return [depth] * m.TILE_PIXELS


def layered_tile(rng, objects=8):
    base = rng.randint(0x700, 0x900)
    slope = rng.uniform(-1.5, 1.5)
    depths = []
    for position in range(m.TILE_PIXELS):
        column = position % m.COLUMNS
        depths.append(int(base + slope * (column - 128)) + rng.randint(-3, 3))
    for _ in range(objects):
        depth = rng.randint(0x200, 0xE00)
        first = rng.randint(-20, 250)
        width = rng.randint(3, 90)
        top = rng.randint(0, 3)
        bottom = rng.randint(top, 3)
        for row in range(top, bottom + 1):
            for column in range(max(0, first), min(m.COLUMNS, first + width)):
                depths[row * m.COLUMNS + column] = depth + rng.randint(-2, 2)
    return [max(0, min(0xFFF, d)) for d in depths]


def frame_words(depth_tiles, rng, start=True, end=True):
    words = []
    for tile, depths in enumerate(depth_tiles):
        colors = random_colors(rng)
        for position in range(m.TILE_PIXELS):
            column = position % m.COLUMNS
            words.append(m.source_word(
                depths[position], colors[position],
                frame_start=start and tile == 0 and position == 0,
                frame_end=end and tile == len(depth_tiles) - 1 and position == m.TILE_PIXELS - 1,
                row_start=column == 0,
                row_end=column == m.COLUMNS - 1))
    return words


def set_flag(words, index, bit, value):
    if value:
        words[index] |= 1 << bit
    else:
        words[index] &= ~(1 << bit)


def truncate_frame(words, length):
    # the frame ends at word length - 1, inside its tile
    words = words[:length]
    set_flag(words, length - 1, m.FRAME_END, True)
    return words


# CONFIGURATIONS

WIDE = m.Config([-224, -160, -96, -32, 32, 96, 160, 224], 0x800)
ODD = m.Config([200, -120, 37, -301, 512, -17, 90, -250], 0x6A0)
UNIT = m.Config([256, -256] * 4, 0x800)
UNIT_ALL = m.Config([256] * m.VIEWS, 0x800)
EXTREME_LOW = m.Config([32767, -32768, 1, -1, 4095, -4096, 0x7F00, -0x7F00], 0x000)
EXTREME_HIGH = m.Config([-32768, 32767, 300, -300, 1000, -1000, 16, -16], 0xFFF)
AFTER_IDLE = m.Config([180, -300, 37, -301, 512, -17, 90, -250], 0x8C0)


# RUNS

def run_workload(case):
    case.program(WIDE)
    words = []
    for _ in range(3):
        words += frame_words([layered_tile(case.rng) for _ in range(2)], case.rng)
    case.send(words)
    case.wait_source()
    case.wait_output()
    case.throughput(3.96)
    case.idle_window(20000)
    case.snapshot()


def run_stalls(case):
    case.program(ODD)

    # out_ready held low before the first beat exists
    case.send(frame_words([layered_tile(case.rng) for _ in range(3)], case.rng))
    case.stall_until_tiles(2)
    case.wait_source()
    case.wait_output()
    start = case.limit

    case.out_ready(60)
    case.source_rate(70)
    words = frame_words([layered_tile(case.rng) for _ in range(2)], case.rng)
    words += frame_words([layered_tile(case.rng) for _ in range(2)], case.rng)
    case.send(words)
    case.wait_source(start + 1200)
    case.out_stall(3000)
    case.wait_source(start + 2500)
    case.out_ready(25)
    case.wait_source(start + 3600)
    case.out_stall(2500)
    case.out_ready(85)
    case.wait_source()
    case.snapshot()


def run_core_reset(case):
    case.program(ODD)
    first = frame_words([layered_tile(case.rng) for _ in range(3)], case.rng)
    second = frame_words([layered_tile(case.rng) for _ in range(2)], case.rng)
    case.send(first + second)
    case.wait_source(2 * m.TILE_PIXELS + 300)
    case.core_reset_assert()
    case.idle(8)
    case.core_reset_release()
    case.write_read(0x00C, 0xFFFFFFFF)
    case.read(m.ZERO_PLANE_ADDRESS)
    case.wait_source()
    case.snapshot()

    # core reset during idle
    case.idle(2000)
    case.core_reset_assert()
    case.snapshot_during_reset()
    case.write(m.scale_address(5), 0x0155)
    case.read(m.scale_address(5))
    case.idle(40)
    case.core_reset_release()
    case.poll_snapshot_after_reset()
    case.poll_config()
    case.send(frame_words([layered_tile(case.rng)], case.rng))
    case.wait_source()
    case.snapshot()


def run_fabric_reset(case):
    case.program(WIDE)
    first = frame_words([layered_tile(case.rng) for _ in range(3)], case.rng)
    second = frame_words([layered_tile(case.rng) for _ in range(2)], case.rng)
    stop = 2 * m.TILE_PIXELS + 600
    case.send(first[:stop])
    case.wait_source(m.TILE_PIXELS + 80)
    case.wait_output()
    case._op(SNAPSHOT_REQUEST, 0, 1)
    case.fabric_reset(6)
    case.write_read(m.scale_address(3), 0x12340150)
    case.read(m.ZERO_PLANE_ADDRESS)
    case.read(m.scale_address(0))
    case.read(m.ID_ADDRESS)
    case.read_masked(m.STATUS_ADDRESS, 0, 0x2)
    case.poll_config()
    case.send(first[stop:] + second)
    case.wait_source()
    case.snapshot()


def run_config(case):
    case.idle(20000)
    case.program(WIDE, upper_bits=True, pipelined=True)
    for address in CONFIG_REGISTERS + [m.ID_ADDRESS, 0x014, 0x0FC, 0x144, 0xFFC]:
        case.read(address)
    first = frame_words([layered_tile(case.rng) for _ in range(2)], case.rng)
    second = frame_words([layered_tile(case.rng) for _ in range(2)], case.rng)

    # change between frames, held inside the first frame
    case.send(first[:1500])
    case.wait_source()
    case.wait_output()
    case.program(ODD)
    case.send(first[1500:] + second)
    case.wait_source()
    case.wait_output()

    # snapshot and configuration write while idle
    case.idle(6000)
    case.snapshot()
    case.write(m.ZERO_PLANE_ADDRESS, AFTER_IDLE.zero_plane)
    case.write(m.scale_address(0), AFTER_IDLE.scales[0])
    case.write(m.scale_address(1), AFTER_IDLE.scales[1] & 0xFFFF)
    case.poll_config()
    case.idle(14000)

    # wake-up with a pixel, and a pause inside a tile
    case.send(frame_words([layered_tile(case.rng)], case.rng))
    case.wait_source()
    paused = frame_words([layered_tile(case.rng)], case.rng)
    case.send(paused[:700])
    case.wait_source()
    case.idle(3000)
    case.send(paused[700:])
    case.wait_source()
    case.snapshot(clear=True)
    case.snapshot()


def run_frames(case):
    case.program(WIDE)
    rng = case.rng

    # discarded ahead of the first frame start
    junk = frame_words([layered_tile(rng)], rng, start=False)[200:300]
    set_flag(junk, 10, m.FRAME_END, True)
    set_flag(junk, 20, m.ROW_START, True)
    case.send(junk)

    case.send(frame_words([layered_tile(rng)], rng))
    case.send(truncate_frame(frame_words([layered_tile(rng) for _ in range(2)], rng),
                             m.TILE_PIXELS + 301))
    case.wait_source()
    case.snapshot(clear=True)

    # frame start at position 500 of the second tile
    cut = frame_words([layered_tile(rng) for _ in range(2)], rng, end=False)[:m.TILE_PIXELS + 500]
    flags = frame_words([layered_tile(rng)], rng)
    set_flag(flags, 2 * m.COLUMNS, m.ROW_START, False)
    set_flag(flags, m.COLUMNS + 100, m.ROW_END, True)
    set_flag(flags, 3 * m.COLUMNS + 255, m.ROW_END, False)
    missing = frame_words([layered_tile(rng)], rng)
    set_flag(missing, 0, m.FRAME_START, False)
    case.send(cut + flags + missing)
    case.wait_source()
    case.snapshot(clear=True)

    # no frame end at 1023, then short frames
    longer = frame_words([layered_tile(rng) for _ in range(2)], rng)
    single = truncate_frame(frame_words([layered_tile(rng)], rng), 1)
    short = truncate_frame(frame_words([layered_tile(rng)], rng), m.TILE_PIXELS - 1)
    case.send(longer + single + short)
    case.wait_source()
    case.snapshot(clear=True)

    case.send(frame_words([layered_tile(rng)], rng))
    case.wait_source()
    case.snapshot()


def edge_tile(rng, zero_plane):
    # full disparity both ways near the tile end, and the last positions
    # fetched from odd source columns
    depths = layered_tile(rng)
    for row in range(m.ROWS):
        for column in range(192, m.COLUMNS):
            if column >= 248:
                depth = zero_plane + 24
            elif (column // 8) % 2:
                depth = 0xFFF
            else:
                depth = 0x000
            depths[row * m.COLUMNS + column] = depth
    return depths


def run_flat(case):
    case.program(UNIT)
    near = frame_words([flat_tile(UNIT.zero_plane + 320)] * 3, case.rng)
    far = frame_words([flat_tile(UNIT.zero_plane - 320)] * 3, case.rng)
    case.send(near + far)
    case.wait_source()
    case.snapshot()
    edges = frame_words([edge_tile(case.rng, UNIT.zero_plane) for _ in range(2)], case.rng)
    case.send(edges + frame_words([layered_tile(case.rng)], case.rng))
    case.wait_source()
    case.snapshot()


def step_tile(rng, zero_plane, ramps):
    depths = flat_tile(zero_plane)

    def put(row, column, depth):
        depths[row * m.COLUMNS + column] = max(0, min(0xFFF, depth))

    for row in range(m.ROWS):
        for column in range(100, 140):
            put(row, column, zero_plane + 160)
        for column in range(180, 200):
            put(row, column, zero_plane - 160)
    if ramps:
        # consecutive pixels aimed at one column, nearer then farther
        for column in range(20, 61):
            put(1, column, zero_plane + 16 * (60 - column))
        for column in range(60, 101):
            put(2, column, zero_plane + 16 * (column - 60))
        for column in range(200, 241):
            put(3, column, zero_plane + 8 * (240 - column))
    else:
        for _ in range(12):
            row = rng.randint(0, 3)
            first = rng.randint(0, 250)
            depth = zero_plane + rng.choice([-1, 1]) * rng.randint(16, 1000)
            for column in range(first, min(m.COLUMNS, first + rng.randint(2, 60))):
                put(row, column, depth)
    return depths


def run_depth(case):
    case.program(UNIT)
    case.send(frame_words([step_tile(case.rng, UNIT.zero_plane, True),
                           step_tile(case.rng, UNIT.zero_plane, False)], case.rng))
    case.wait_source()
    case.snapshot()
    for config in (EXTREME_LOW, EXTREME_HIGH):
        case.program(config)
        depths = [case.rng.getrandbits(12) for _ in range(m.TILE_PIXELS)]
        case.send(frame_words([depths], case.rng))
        case.wait_source()
        case.wait_output()
    case.snapshot()


def run_padded(case):
    case.program(ODD)
    rng = case.rng
    words = truncate_frame(frame_words([layered_tile(rng)], rng), 17)
    words += truncate_frame(frame_words([layered_tile(rng) for _ in range(2)], rng), m.TILE_PIXELS + 700)
    words += frame_words([layered_tile(rng) for _ in range(2)], rng, end=False)[:m.TILE_PIXELS + 1000]
    words += frame_words([layered_tile(rng)], rng)
    case.send(words)
    case.wait_source()
    case.snapshot()


def crack_tile(gap=None):
    # Rows 1 and 2 gather every three columns onto the middle one and rows
    # 0 and 3 onto a few columns, so that almost every position is filled.
    # Row 1 can gather the three columns of gap onto the group to their
    # left, which leaves them as holes in row 0.
    depths = []
    for row in range(m.ROWS):
        for column in range(m.COLUMNS):
            if row in (1, 2):
                target = column if column == m.COLUMNS - 1 else 3 * (column // 3) + 1
                if row == 1 and gap is not None and column // 3 == gap // 3:
                    target -= 3
            else:
                target = 63 if column < 127 else 190
            shift = max(-63, min(63, target - column))
            depths.append(UNIT_ALL.zero_plane + 16 * shift)
    return depths


# low bits of every counter that must read 1 in some snapshot of the counters run
COUNTER_BITS = 17


def run_counters(case):
    # Every hole and fill counter passes 2^16. A one-pixel frame is padded to
    # a tile of holes, and a crack tile is nearly all fills. The first crack
    # tile leaves three holes, because the other frames add holes in fours
    # and bits 0 and 1 of the hole counts would never be set.
    case.program(UNIT_ALL)
    rng = case.rng
    block = []
    frame_ends = []
    for frame in range(11):
        if frame % 2 == 0:
            block += frame_words([crack_tile(120 if frame == 0 else None)], rng)
        else:
            block += truncate_frame(frame_words([flat_tile(UNIT_ALL.zero_plane)], rng), 1)
        frame_ends.append(len(block))

    # snapshots after the third frame of the first copy and the eighth of the last
    copies = 13
    stops = [frame_ends[2], (copies - 1) * len(block) + frame_ends[7]]
    case.repeat_frames(block, copies, stops)
    case.snapshot()
    holes, fills, _ = case.engine.snapshot()
    if min(holes + fills) < 1 << 16:
        raise ScheduleError(f"{case.name}: a counter stays below 2^16")

    seen = [0] * (2 * m.VIEWS)
    for counts in case.counter_reads:
        seen = [bits | count for bits, count in zip(seen, counts)]
    for index, bits in enumerate(seen):
        missing = [bit for bit in range(COUNTER_BITS) if not bits >> bit & 1]
        if missing:
            kind = "hole" if index < m.VIEWS else "fill"
            raise ScheduleError(f"{case.name}: bit {missing[0]} of the {kind} counter of view "
                                f"{index % m.VIEWS} never reads 1")


def run_test_pins(case, test_mode, scan_en):
    # a tile before and after a stretch with the design idle and the pins
    # high, and a core reset inside the stretch
    case.program(ODD)
    case.send(frame_words([layered_tile(case.rng)], case.rng))
    case.wait_source()
    case.wait_output()
    case.idle(200)
    case.test_pins(test_mode, scan_en)
    case.idle(300)
    case.core_reset_assert()
    case.idle(8)
    case.core_reset_release()
    case.idle(400)
    case.test_pins()
    case.idle(200)
    case.send(frame_words([layered_tile(case.rng)], case.rng))
    case.wait_source()
    case.snapshot()


def run_test_mode(case):
    run_test_pins(case, test_mode=True, scan_en=False)


def run_scan_enable(case):
    run_test_pins(case, test_mode=False, scan_en=True)


def random_config(rng):
    return m.Config([rng.randint(-400, 400) for _ in range(m.VIEWS)], rng.randint(0x500, 0xB00))


def run_mixed(case):
    rng = case.rng
    case.program(random_config(rng))
    case.source_rate(80)
    case.out_ready(70)
    for frame in range(7):
        tiles = rng.randint(1, 2)
        words = frame_words([layered_tile(rng, rng.randint(2, 12)) for _ in range(tiles)], rng)
        ending = rng.choice(["whole", "whole", "truncated", "cut"])
        if ending == "truncated":
            words = truncate_frame(words, rng.randint(1, len(words) - 1))
        elif ending == "cut":
            # the next frame's start closes this one
            words = words[:rng.randint(m.TILE_PIXELS + 1, len(words) - 1)] if tiles == 2 else \
                words[:rng.randint(1, m.TILE_PIXELS - 1)]
            set_flag(words, len(words) - 1, m.FRAME_END, False)
        if rng.random() < 0.3:
            index = rng.randrange(len(words))
            set_flag(words, index, m.ROW_START, not m.flag(words[index], m.ROW_START))
        case.send(words)
        if ending != "cut" and frame in (2, 4):
            case.wait_source()
            case.wait_output()
            case.out_stall(rng.randint(500, 3000))
            case.program(random_config(rng))
    case.send(frame_words([layered_tile(rng)], rng))
    case.wait_source()
    case.snapshot(clear=True)
    case.snapshot()


def streamed_reset(case, rng, leads=None):
    # STATUS is read in every hclk cycle across both edges of rst_n. Given
    # leads, the flag falls and rises that long before the next hclk edge,
    # else random waits move the edges against hclk.
    case.status_stream(True)
    case.idle(rng.randint(2, 9))
    if leads:
        case.live_lead(*leads[0])
    case.core_reset_assert()
    case.idle(m.live_settle_cycles(False, case.test_mode) + rng.randint(0, 12))
    case.live_window(False)
    if leads:
        case.live_lead(*leads[1])
    case.core_reset_release()
    case.idle(m.live_settle_cycles(True, case.test_mode) + rng.randint(0, 12))
    case.live_window(True)
    case.status_stream(False)


# Leads of the flag's edge on the next hclk edge, in ns, that together show
# a flag one or two clk cycles late or one cycle early at another hclk edge,
# for falls and rises alike.
LIVE_LEADS = [(0.05, 0.35), (0.45, 0.75), (0.95, 1.25), (1.30, 1.55), (1.80, 2.10), (2.15, 2.45)]
LIVE_SHIFTS = [m.CLK_PERIOD_NS, 2 * m.CLK_PERIOD_NS, -m.CLK_PERIOD_NS]


def check_live_leads(name, leads):
    for shift in LIVE_SHIFTS:
        if not any(m.live_lead_moved(low + 0.001, shift) and m.live_lead_moved(high, shift)
                   for low, high in leads):
            raise ScheduleError(f"{name}: no lead shows a flag {shift:+.4f} ns off at another hclk edge")


def status_behind_writes(case, address):
    # a write to a configuration register, to a read-only one and to an
    # unlisted address, each with STATUS read in its data phase
    case.write_status(address, case.registers.read(address))
    case.write_status(m.STATUS_ADDRESS, 0xFFFFFFFF)
    case.write_status(m.ID_ADDRESS, 0)
    case.write_status(0x0FC, 0xFFFFFFFF)


def run_core_live(case):
    # The run may follow another case in one simulation, so it takes the
    # registers back to their reset values and clears the core before any
    # count or beat is compared.
    rng = case.rng
    case.live_checks()
    case.snapshot_checks()
    case.idle(200)
    case.fabric_reset(6)
    case.read_live()
    case.program(WIDE)

    # core reset in mid-traffic
    first = frame_words([layered_tile(rng) for _ in range(2)], rng)
    second = frame_words([layered_tile(rng)], rng)
    case.send(first + second)
    case.wait_source(m.TILE_PIXELS + rng.randint(100, 600))
    streamed_reset(case, rng)
    case.wait_source()
    case.snapshot()

    # firmware's order after a core reset: CORE_LIVE polled, then the
    # configuration, with STATUS read behind writes at both values of the flag
    case.idle(300)
    case.core_reset_assert()
    case.idle(m.live_settle_cycles(False) + 20)
    case.read_live()
    status_behind_writes(case, m.scale_address(rng.randrange(m.VIEWS)))
    case.core_reset_release()
    case.poll_live()
    case.read_live()
    status_behind_writes(case, m.ZERO_PLANE_ADDRESS)
    case.program(ODD)
    case.send(frame_words([layered_tile(rng)], rng))
    case.wait_source()
    case.snapshot()

    # resets during idle, each edge of the flag at its own lead on hclk
    falls = rng.sample(LIVE_LEADS, len(LIVE_LEADS))
    rises = rng.sample(LIVE_LEADS, len(LIVE_LEADS))
    check_live_leads(case.name, falls)
    check_live_leads(case.name, rises)
    for leads in zip(falls, rises):
        case.idle(rng.randint(300, 400))
        streamed_reset(case, rng, leads)

    # test mode, in which rst_n bypasses its synchronizer, with two resets
    # whose leads still tell a flag a cycle late or early
    falls = rng.sample([LIVE_LEADS[1], LIVE_LEADS[4]], 2)
    rises = rng.sample([LIVE_LEADS[0], LIVE_LEADS[5]], 2)
    check_live_leads(case.name, falls)
    check_live_leads(case.name, rises)
    case.idle(300)
    case.test_pins(test_mode=True)
    for leads in zip(falls, rises):
        case.idle(rng.randint(300, 400))
        streamed_reset(case, rng, leads)
    case.test_pins()

    case.poll_config()
    case.send(frame_words([layered_tile(rng)], rng))
    case.wait_source()
    case.snapshot()


# SNAPSHOTS ACROSS RESETS
# Every case of the specification's table, at both parities of the request
# toggle and with and without the error clear. The snapshot registers read
# zero after a core reset whether or not a copy of the cleared counters was
# made, so the bench tells a copy from none by STATUS bit 1, read in every
# hclk cycle across the reset, and by the registers read again once counted
# traffic has changed the counters and set the error bit.

# The bench prints a case's place in this list with the parity before it
# and its error clear, so that a failure can be found in the schedule.
SNAPSHOT_CASES = ["none pending", "written in reset", "written before live", "in flight",
                  "both, written in reset", "both, in flight", "copied before the reset",
                  "fabric, not sent", "fabric, sent", "both, none pending"]
SNAPSHOT_CORE_CASES = SNAPSHOT_CASES[:6]


def snapshot_label(case, kind, clear=False):
    parity = case.snapshots.parity()
    value = SNAPSHOT_CASES.index(kind) | int(clear) << 9
    value |= 1 << 10 if parity is None else parity << 8
    case._op(SNAPSHOT_LABEL, 0, value)


def snapshot_bound_cycles():
    # from the rst_n release until a read at the bound has been judged
    edges = m.SNAPSHOT_BOUND_EDGES + 2
    return m.live_settle_cycles(True) + math.ceil(edges * m.HCLK_PERIOD_NS / m.CLK_PERIOD_NS)


def error_frame(case, rng):
    # a frame that ends inside its tile sets the error bit
    words = frame_words([layered_tile(rng)], rng)
    case.send(truncate_frame(words, rng.randint(200, m.TILE_PIXELS - 200)))
    case.wait_source()
    case.wait_output()


def clean_frame(case, rng):
    case.send(frame_words([layered_tile(rng)], rng))
    case.wait_source()
    case.wait_output()


def set_parity(case, parity):
    if case.config_pending:
        case.program(ODD)
    if parity is None:
        return
    if case.snapshots.parity() is None:
        raise ScheduleError(f"{case.name}: parity unknown")
    if case.snapshots.parity() != parity:
        case.snapshot()


def reset_in_stream(case, rng, write_in_reset=None, write_after_release=None, fabric=False, merged=False):
    # rst_n low and high again with STATUS read in every hclk cycle, with a
    # snapshot written in the reset or after it, and the fabric reset inside
    if case.snapshots.core == m.LIVE:
        case.core_reset_assert()
    case.idle(m.live_settle_cycles(False) + rng.randint(0, 12))
    if write_in_reset is not None:
        if merged:
            case.stream_action(write=True)
            case.idle(rng.randint(4, 20))
        case.stream_action(write=True, clear=write_in_reset)
        case.idle(rng.randint(4, 40))
    if fabric:
        case.stream_action(fabric_delay=0, fabric_edges=rng.randint(m.SNAPSHOT_FABRIC_OVERLAP + 2, 14))
        case.idle(rng.randint(4, 40))
    case.core_reset_release()
    if write_after_release is not None:
        case.idle(rng.randint(0, 12))
        case.stream_action(write=True, clear=write_after_release)
    case.idle(snapshot_bound_cycles() + rng.randint(0, 12))
    case.status_stream(False)
    if case.config_pending:
        case.program(ODD)


def snapshot_core_case(case, rng, kind, parity, clear):
    set_parity(case, parity)
    snapshot_label(case, kind, clear)
    case.status_stream(True)
    case.idle(rng.randint(2, 9))
    if kind == "none pending":
        reset_in_stream(case, rng)
    elif kind == "written in reset":
        # a second write merges with the first
        reset_in_stream(case, rng, write_in_reset=clear, merged=True)
    elif kind == "written before live":
        reset_in_stream(case, rng, write_after_release=clear)
    elif kind == "in flight":
        case.stream_action(write=True, clear=clear, core_reset=True)
        reset_in_stream(case, rng)
    elif kind == "both, written in reset":
        reset_in_stream(case, rng, write_in_reset=clear, fabric=True)
    elif kind == "both, in flight":
        case.stream_action(write=True, clear=clear, core_reset=True)
        reset_in_stream(case, rng, fabric=True)
    elif kind == "copied before the reset":
        # rst_n falls while the core may be copying, so the fabric side may
        # see the acknowledge before the live flag falls or not
        case.stream_action(write=True, clear=clear)
        case.idle(rng.randint(2, 10))
        case.core_reset_assert(maybe_copied=True)
        reset_in_stream(case, rng)
    elif kind == "both, none pending":
        reset_in_stream(case, rng, fabric=True)
    else:
        raise ScheduleError(f"{case.name}: no case {kind}")

    # The registers as the model holds them. Without the error clear they
    # are read again once counted traffic has set the error bit, so that a
    # later copy shows, and the next case has an error bit to clear.
    case.snapshot_registers()
    if not clear and kind in SNAPSHOT_CORE_CASES:
        error_frame(case, rng)
        case.snapshot_registers()


def snapshot_fabric_case(case, rng, sent, parity, clear):
    # An older copy in the registers and counters changed since, so that a
    # copy shows, and the error bit set, so that its clear shows
    case.snapshot()
    set_parity(case, parity)
    error_frame(case, rng)
    snapshot_label(case, "fabric, sent" if sent else "fabric, not sent", clear)
    case.status_stream(True)
    case.idle(rng.randint(2, 9))
    case.stream_action(write=True, clear=clear, fabric_delay=int(sent), fabric_edges=rng.randint(1, 4))
    case.idle(rng.randint(30, 40))
    case.status_stream(False)
    case.program(ODD)
    case.snapshot_registers()
    if sent:
        clean_frame(case, rng)
        case.snapshot_registers()
    case.snapshot()


def run_snapshot_reset(case):
    rng = case.rng

    # The run may follow another case in one simulation. Both resets
    # together set both toggles to 0 whatever it left.
    case.snapshots.request = None
    case.live_checks()
    case.snapshot_checks()
    snapshot_core_case(case, rng, "both, none pending", None, False)

    for parity in (0, 1):
        for clear in (False, True):
            for kind in SNAPSHOT_CORE_CASES:
                if kind != "none pending" or not clear:
                    snapshot_core_case(case, rng, kind, parity, clear)
            # this leaves the parity open, and both resets then set it to 0
            snapshot_core_case(case, rng, "copied before the reset", parity, clear)
            snapshot_core_case(case, rng, "both, none pending", None, False)
    for parity in (0, 1):
        for clear in (False, True):
            for sent in (False, True):
                snapshot_fabric_case(case, rng, sent, parity, clear)
    case.snapshot()


# RESETS AND REQUESTS AT THE DOMAIN BOUNDARIES
# These cases follow another case in one simulation, so each starts with a
# core reset, which clears the counters and the error bit that it left.

def clear_core(case):
    case.core_reset_assert()
    case.idle(8)
    case.core_reset_release()
    case.idle(m.live_settle_cycles(True))


def row_start_frame(case, rng):
    # a frame whose first row claims to start at x = 5 sets the error bit
    words = frame_words([layered_tile(rng)], rng)
    set_flag(words, 0, m.ROW_START, False)
    set_flag(words, 5, m.ROW_START, True)
    case.send(words)
    case.wait_source()
    case.wait_output()


# (clear in the first write, clear in the second, hclk edges between their data phases)
SNAPSHOT_PAIRS = [(True, False, 1), (True, False, 2), (True, True, 1), (True, True, 2),
                  (False, True, 1), (False, True, 2), (False, False, 1), (False, False, 2)]


def run_snapshot_merge(case):
    # A second write to SNAPSHOT in the cycle in which the first request is
    # sent, or while it is in flight, merges with it: one copy holds the
    # error bit as the frame left it, and a clear in either write clears the
    # bit after that copy, which the next snapshot shows.
    rng = case.rng
    clear_core(case)
    case.snapshot_checks()
    case.program(ODD)
    for first, second, gap in SNAPSHOT_PAIRS:
        row_start_frame(case, rng)
        case.snapshot_pair(first, second, gap)
        if not case.snapshots.registers[2]:
            raise ScheduleError(f"{case.name}: the pair's copy lost the error bit")
        case.snapshot()
    case.snapshot(clear=True)

    # A write made while a request lost in a core reset goes out again. The
    # copy holds the cleared counters whether the write merges or not, so
    # this part adds cover, not a check that tells the two apart.
    for clear in (False, True):
        row_start_frame(case, rng)
        case.status_stream(True)
        case.idle(rng.randint(2, 9))
        case.stream_action(write=True, core_reset=True)
        case.idle(m.live_settle_cycles(False) + rng.randint(0, 12))
        case.core_reset_release()
        case.stream_action(write=True, clear=clear, after_live=True)
        case.idle(snapshot_bound_cycles() + rng.randint(0, 12))
        case.status_stream(False)
        case.poll_config()
        case.snapshot_registers()
    row_start_frame(case, rng)
    case.snapshot()


def run_core_pulse(case):
    # rst_n low across one clk edge, wide and narrow, and in test mode, where
    # rst_n skips its synchronizer. A word without flags is offered from the
    # fall, so that the edge before the reset acts can take it, and the frame
    # start behind it from edge 3 on, through the reset and the bank clear.
    # CORE_LIVE is judged at every read across each pulse.
    rng = case.rng
    case.idle(m.live_settle_cycles(True))
    case.live_checks()
    case.program(ODD)
    for narrow, test_mode in [(False, False), (True, False), (False, True), (True, True)]:
        clean_frame(case, rng)
        if test_mode:
            case.test_pins(test_mode=True)
        case.status_stream(True)
        case.idle(rng.randint(2, 9))
        stray = frame_words([layered_tile(rng)], rng, start=False)[rng.randint(1, 254)]
        case.core_pulse([stray] + frame_words([layered_tile(rng)], rng), narrow)
        case.idle(m.live_edge_count(False, test_mode) + m.live_settle_cycles(True, test_mode)
                  + rng.randint(0, 12))
        case.status_stream(False)
        if test_mode:
            case.test_pins()
        case.wait_source()
        case.wait_output()
    case.snapshot()


def run_fabric_write_reset(case):
    # A configuration register is written and hresetn falls two hclk edges
    # after the write's data phase, for 250 to 400 hclk cycles, while a frame
    # is offered and its configuration words go out. The frame renders with
    # the programmed configuration, and the reset values apply from the first
    # frame whose configuration is sent after their transfer. The value
    # written is the one already programmed, because the specification does
    # not say whether a transfer under way when hresetn falls completes, and
    # so both outcomes give the same frame.
    rng = case.rng
    clear_core(case)
    for address in (m.ZERO_PLANE_ADDRESS, m.scale_address(rng.randrange(m.VIEWS))):
        case.program(ODD)
        clean_frame(case, rng)
        case.idle(100)
        case.fabric_reset_after_write(address, case.registers.read(address), rng.randint(250, 400))
        case.idle(rng.randint(100, 160))
        case.send(frame_words([layered_tile(rng)], rng))
        case.wait_source()
        case.fabric_join()
        case.wait_output()
        case.read(m.ZERO_PLANE_ADDRESS)
        case.read(address)
        case.poll_config()
        clean_frame(case, rng)
    case.snapshot()


def run_bank_reads(case):
    # HOLES, FILLS and STATUS bit 2 hold a copy with every count and the
    # error bit nonzero, and are read back to back across a core reset,
    # until CORE_LIVE has read 0 and then 1 again, with no snapshot pending.
    rng = case.rng
    clear_core(case)
    case.live_checks()
    case.snapshot_checks()
    case.program(UNIT)
    for _ in range(3):
        row_start_frame(case, rng)
        case.snapshot()
        holes, fills, error = case.snapshots.registers
        if not error or min(holes + fills) == 0:
            raise ScheduleError(f"{case.name}: a copy with a zero count or no error bit")
        case.bank_values()
        case.bank_stream(True)
        case.idle(rng.randint(10, 40))
        case.core_reset_assert()
        case.idle(m.live_settle_cycles(False) + rng.randint(4, 20))
        case.core_reset_release()
        case.idle(m.live_settle_cycles(True) + rng.randint(4, 20))
        case.bank_stream(False)
        case.poll_config()
        case.snapshot()
    case.snapshot()


# SNAPSHOTS AT VARIED PHASES
SNAPSHOT_PHASES = 40

# positions of a phase tile that may count a hole or a fill, rows 0 and 1
PHASE_COUNTED = 2 * m.COLUMNS


def phase_tile(rng, zero_plane):
    # layered depth in rows 0 and 1 and the zero plane below them, so that
    # rows 2 and 3 count nothing
    depths = layered_tile(rng)
    for position in range(PHASE_COUNTED, m.TILE_PIXELS):
        depths[position] = zero_plane
    return depths


def run_snapshot_phase(case):
    # Forty snapshots with the source and the output both running, each
    # after the last has completed and at a random wait, which moves the
    # request against clk at either grade's period. Every copy of the tile
    # adds to the counts, so every snapshot changes the copy.
    rng = case.rng
    clear_core(case)
    case.idle(200)
    case.snapshot_checks()
    case.program(WIDE)
    block = frame_words([phase_tile(rng, WIDE.zero_plane)], rng)
    case.repeat_snapshots(block, SNAPSHOT_PHASES, PHASE_COUNTED, (0, 400))


# CONFIGURATION TRANSFER ACROSS BOTH RESETS
# A fabric reset that meets the transfer after a short core reset, at both
# parities of the request toggle. The first sweep starts hresetn on each
# hclk edge from five before the live flag's rise to six after it, so the
# transfer would start with hresetn low up to edge 3 and is sent before it
# from edge 4. The second starts hresetn around the fall of rst_n. Each
# point starts from both toggles at 0, so that a fault at one point cannot
# move the parity of the next.

TRANSFER_EDGES = range(-5, 7)
OVERLAP_EDGES = range(-3, 5)

# Edges around the flag's rise run with the flag's edge both just after an
# hclk edge and just before the next, since there the core may go live
# while a change of the request is still crossing to it.
PHASED_EDGES = (0, 1)


def programmed_config(rng):
    # every register away from its reset value
    zero_plane = rng.choice([rng.randint(0x500, 0x7C0), rng.randint(0x840, 0xB00)])
    scales = [rng.choice([-1, 1]) * rng.randint(60, 400) for _ in range(m.VIEWS)]
    return m.Config(scales, zero_plane)


def toggles_to_zero(case):
    # rst_n low for 40 clk edges inside a fabric reset, which ends before the
    # live flag rises, so the transfer after the core reset takes the reset values
    case.reset_pair([], 40, -2, False, 20)
    case.poll_config()


def transfer_point(case, rng, parity, edge, lead=None):
    toggles_to_zero(case)
    case.program_each(programmed_config(rng))
    case.config_parity(parity)
    from_rise = lead is not None
    if from_rise:
        case.live_lead(*lead)
    words = truncate_frame(frame_words([layered_tile(rng)], rng), m.COLUMNS)
    case.reset_pair(words, rng.randint(2, 12), edge, from_rise, rng.randint(250, 400))
    case.wait_source()
    case.wait_output()
    case.poll_config()
    case.read(m.ZERO_PLANE_ADDRESS)
    case.read(m.scale_address(0))


def run_transfer_reset(case):
    rng = case.rng
    case.idle(m.live_settle_cycles(True))
    case.reset_pair([], rng.randint(2, 12))
    for parity in (0, 1):
        leads = rng.sample(LIVE_LEADS * 2, len(TRANSFER_EDGES))
        for edge, lead in zip(TRANSFER_EDGES, leads):
            if edge in PHASED_EDGES:
                for lead in (LIVE_LEADS[0], LIVE_LEADS[-1]):
                    transfer_point(case, rng, parity, edge, lead)
            else:
                transfer_point(case, rng, parity, edge, lead)
    for parity in (0, 1):
        for edge in OVERLAP_EDGES:
            transfer_point(case, rng, parity, edge)


RUNS = {
    "workload": (run_workload, 1),
    "stalls": (run_stalls, 2),
    "core_reset": (run_core_reset, 3),
    "fabric_reset": (run_fabric_reset, 4),
    "config": (run_config, 5),
    "frames": (run_frames, 6),
    "flat": (run_flat, 7),
    "depth": (run_depth, 8),
    "padded": (run_padded, 9),
    "mixed": (run_mixed, 10),
    "counters": (run_counters, 11),
    "test_mode": (run_test_mode, 12),
    "scan_enable": (run_scan_enable, 13),
    "core_live": (run_core_live, 14),
    "snapshot_reset": (run_snapshot_reset, 15),
    "snapshot_merge": (run_snapshot_merge, 16),
    "core_pulse": (run_core_pulse, 17),
    "fabric_write_reset": (run_fabric_write_reset, 18),
    "bank_reads": (run_bank_reads, 19),
    "transfer_reset": (run_transfer_reset, 21),
    "snapshot_phase": (run_snapshot_phase, 20),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--taps", type=int, default=3, choices=(2, 3, 4))
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()

    command = "python3 model/gen_cases.py"
    if arguments.taps != 3:
        command += f" --taps {arguments.taps}"
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        function, seed = RUNS[name]
        case = Case(name, arguments.taps, seed)
        function(case)
        case.end()
        case.finish()
        case.write_files(folder, command)
        print(f"{name}: {len(case.source)} words, {len(case.engine.beats)} beats, "
              f"{len(case.operations)} operations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
