import argparse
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

# BENCH ARRAY SIZES
SOURCE_DEPTH = 32768
OUTPUT_DEPTH = 65536
OPERATION_DEPTH = 4096

# words that the core may take between the reset request and the reset itself
RESET_MARGIN = 16

CONFIG_REGISTERS = [m.ZERO_PLANE_ADDRESS] + [m.scale_address(v) for v in range(m.VIEWS)]


class ScheduleError(Exception):
    pass


class Case:
    def __init__(self, name, taps, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = m.Engine(taps)
        self.registers = m.Registers()
        self.source = []
        self.limit = 0
        self.pushed = 0
        self.operations = []
        self.segments = []
        self.waited_beats = 0
        self.config_pending = False
        self.repeat_beats = None
        self._segment(0)

    def _op(self, code, arg=0, value=0):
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
        if self.config_pending:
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

    def repeat_frames(self, words, copies):
        # The block is written once and offered copies times. It must start
        # and end between frames, so that every copy renders the same beats.
        if self.pushed != self.limit or self.engine.frame_open or self.engine.tile is not None:
            raise ScheduleError(f"{self.name}: repeated block not between frames")
        source_start = len(self.source)
        beat_start = len(self.engine.beats)
        self.source.extend(words)
        self._op(REPEAT_SOURCE, len(words), source_start)
        beats_operation = len(self.operations)
        self._op(REPEAT_BEATS, 0, beat_start)
        for copy in range(copies):
            for word in words:
                self.engine.push(word)
            if self.engine.frame_open or self.engine.tile is not None:
                raise ScheduleError(f"{self.name}: repeated block ends inside a frame")
            if copy == 0:
                length = len(self.engine.beats) - beat_start
                self.operations[beats_operation][1] = length
            else:
                first = self.engine.beats[beat_start:beat_start + length]
                if self.engine.beats[beat_start + copy * length:] != first:
                    raise ScheduleError(f"{self.name}: copies of a repeated block differ")
            self.limit += len(words)
            self._op(SEND, 0, self.limit)
            self._op(WAIT_SOURCE, 0, self.limit)
        self.pushed = self.limit
        self.repeat_beats = beat_start + length

    def source_rate(self, percent):
        self._op(SOURCE_RATE, percent)

    def out_ready(self, percent):
        self._op(OUT_READY, percent)

    def out_stall(self, cycles):
        self._op(OUT_STALL, 0, cycles)

    def idle(self, cycles):
        self._op(IDLE, 0, cycles)

    def throughput(self, minimum):
        self._op(THROUGHPUT, 0, round(100 * minimum))

    def idle_window(self, cycles):
        self._op(IDLE_WINDOW, 0, cycles)

    def test_pins(self, test_mode=False, scan_en=False):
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

    def write_read(self, address, value):
        if address in CONFIG_REGISTERS:
            self._check_config_change()
            self.config_pending = True
        self.registers.write(address, value)
        self._op(WRITE_READ, address, value)
        self._op(EXPECT, 0, self.registers.read(address) or 0)

    def poll_config(self):
        self._check_config_change()
        self.engine.config = self.registers.config()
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
        holes, fills, error = self.engine.snapshot(clear)
        self._op(SNAPSHOT, 0, 1 | int(clear) << 1)
        self._counter_reads(holes, fills, error)

    # RESETS

    def core_reset_assert(self):
        ahead = self.source[self.pushed:self.pushed + RESET_MARGIN]
        if any(m.flag(word, m.FRAME_START) for word in ahead):
            raise ScheduleError(f"{self.name}: frame start too close to the core reset")
        self.engine.core_reset()
        self.engine.config = self.registers.config()
        self.reset_start = len(self.engine.beats)
        self._op(CORE_RESET_ASSERT)

    def core_reset_release(self):
        self.waited_beats = self.reset_start
        self._segment(self.reset_start)

    def snapshot_during_reset(self):
        # taken when the core leaves reset, so every count reads zero
        self._op(SNAPSHOT_REQUEST, 0, 1)
        self.read_masked(m.STATUS_ADDRESS, 0x2, 0x2)

    def poll_snapshot_after_reset(self):
        holes, fills, error = self.engine.snapshot(False)
        self._op(POLL_SNAPSHOT)
        self._counter_reads(holes, fills, error)

    def fabric_reset(self, cycles):
        self._check_config_change()
        self.registers.reset()
        self.config_pending = True
        self._op(FABRIC_RESET, 0, cycles)

    def end(self):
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


def crack_tile():
    # Rows 1 and 2 gather every three columns onto the middle one and rows
    # 0 and 3 onto a few columns, so that almost every position is filled.
    depths = []
    for row in range(m.ROWS):
        for column in range(m.COLUMNS):
            if row in (1, 2):
                target = column if column == m.COLUMNS - 1 else 3 * (column // 3) + 1
            else:
                target = 63 if column < 127 else 190
            shift = max(-63, min(63, target - column))
            depths.append(UNIT_ALL.zero_plane + 16 * shift)
    return depths


def run_counters(case):
    # Every hole and fill counter passes 2^16. A one-pixel frame is padded to
    # a tile of holes, and a crack tile is nearly all fills.
    case.program(UNIT_ALL)
    rng = case.rng
    block = []
    for frame in range(11):
        if frame % 2 == 0:
            block += frame_words([crack_tile()], rng)
        else:
            block += truncate_frame(frame_words([flat_tile(UNIT_ALL.zero_plane)], rng), 1)
    case.repeat_frames(block, 13)
    case.snapshot()
    holes, fills, _ = case.engine.snapshot()
    if min(holes + fills) < 1 << 16:
        raise ScheduleError(f"{case.name}: a counter stays below 2^16")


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
