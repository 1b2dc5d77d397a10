import math
from fractions import Fraction

COLUMNS = 256
ROWS = 4
TILE_PIXELS = COLUMNS * ROWS
VIEWS = 8
DISPARITY_LIMIT = 1008
SOURCE_LIMIT = 16 * (COLUMNS - 1)
COUNTER_MAX = (1 << 32) - 1

# SOURCE WORD FLAGS
FRAME_START = 42
FRAME_END = 43
ROW_START = 44
ROW_END = 45

# REGISTER MAP
ID_ADDRESS = 0x000
STATUS_ADDRESS = 0x004
SNAPSHOT_ADDRESS = 0x008
ZERO_PLANE_ADDRESS = 0x010
ID_VALUE = 0x52504531
ZERO_PLANE_RESET = 0x800
STATUS_CORE_LIVE = 1 << 3


def scale_address(view):
    return 0x020 + 4 * view


def holes_address(view):
    return 0x100 + 8 * view


def fills_address(view):
    return 0x104 + 8 * view


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def source_word(depth, color, frame_start=False, frame_end=False,
                row_start=False, row_end=False):
    red, green, blue = color
    word = depth & 0xFFF
    word |= (red & 0x3FF) << 12
    word |= (green & 0x3FF) << 22
    word |= (blue & 0x3FF) << 32
    word |= int(frame_start) << FRAME_START
    word |= int(frame_end) << FRAME_END
    word |= int(row_start) << ROW_START
    word |= int(row_end) << ROW_END
    return word


def flag(word, bit):
    return bool((word >> bit) & 1)


class Config:
    def __init__(self, scales=None, zero_plane=ZERO_PLANE_RESET):
        self.scales = [signed(s, 16) for s in (scales or [0] * VIEWS)]
        self.zero_plane = zero_plane & 0xFFF

    def words(self):
        # configuration words as the scheduler sends them (index, payload)
        result = []
        for index in range(4):
            low = self.scales[2 * index] & 0xFFFF
            high = self.scales[2 * index + 1] & 0xFFFF
            result.append((index, low | high << 16))
        result.append((4, self.zero_plane))
        return result


class Registers:
    def __init__(self):
        # the live flag as STATUS shows it, None while it may be changing;
        # a fabric reset leaves it as it stands
        self.core_live = False
        self.reset()

    def reset(self):
        self.zero_plane = ZERO_PLANE_RESET
        self.scales = [0] * VIEWS

    def write(self, address, value):
        address &= 0xFFC
        if address == ZERO_PLANE_ADDRESS:
            self.zero_plane = value & 0xFFF
        for view in range(VIEWS):
            if address == scale_address(view):
                self.scales[view] = value & 0xFFFF

    def read(self, address):
        address &= 0xFFC
        if address == ID_ADDRESS:
            return ID_VALUE
        if address == ZERO_PLANE_ADDRESS:
            return self.zero_plane
        for view in range(VIEWS):
            if address == scale_address(view):
                return self.scales[view]
        return None

    def config(self):
        return Config(self.scales, self.zero_plane)

    def status(self, config_pending=False, snapshot_pending=False, error=False):
        if self.core_live is None:
            raise ValueError("CORE_LIVE read while the live flag may be changing")
        value = int(config_pending) | int(snapshot_pending) << 1 | int(error) << 2
        return value | (STATUS_CORE_LIVE if self.core_live else 0)


# CORE LIVE FLAG
# The flag changes at a rising clk edge counted from the rst_n edge, fewer
# in test mode, where rst_n bypasses its synchronizer. In simulation without
# delays the first STATUS read to show the change is the one whose address
# phase ends at the third hclk edge after the flag's edge.
LIVE_FALL_EDGE = 4
LIVE_RISE_EDGE = 35
LIVE_TEST_FALL_EDGE = 2
LIVE_TEST_RISE_EDGE = 33
LIVE_NEW_EDGE = 3
CLK_PERIOD_NS = 0.8417
HCLK_PERIOD_NS = 2.5


def live_edge_count(rising, test_mode=False):
    if test_mode:
        return LIVE_TEST_RISE_EDGE if rising else LIVE_TEST_FALL_EDGE
    return LIVE_RISE_EDGE if rising else LIVE_FALL_EDGE


def live_change_ns(reset_ns, rising, clk_edges_ns, test_mode=False):
    later = [edge for edge in clk_edges_ns if edge > reset_ns]
    return later[live_edge_count(rising, test_mode) - 1]


def live_values(before, after, edge):
    """Values that a read ending at the given hclk edge after the flag changed can show."""
    if edge < LIVE_NEW_EDGE:
        return {before}
    return {after}


def live_reads(change_ns, before, after, read_ends_ns, hclk_edges_ns):
    """Values for reads whose address phases end at the given hclk edges. An
    edge at the very time of the flag's edge comes before the change."""
    result = []
    for end in read_ends_ns:
        edge = sum(1 for time in hclk_edges_ns if change_ns < time <= end)
        result.append(live_values(before, after, edge))
    return result


def live_first_new_ns(change_ns, hclk_edges_ns):
    """End of the first read that shows a change of the flag, with a read at every hclk edge."""
    values = live_reads(change_ns, False, True, hclk_edges_ns, hclk_edges_ns)
    return next(end for end, allowed in zip(hclk_edges_ns, values) if allowed == {True})


def live_lead_moved(lead_ns, shift_ns, hclk_period_ns=HCLK_PERIOD_NS):
    """Whether a flag shifted by shift_ns (later if positive) shows its change
    at another hclk edge, where the flag's edge comes lead_ns before the next
    hclk edge."""
    edges = [lead_ns + hclk_period_ns * k for k in range(-4, 12)]
    return live_first_new_ns(0.0, edges) != live_first_new_ns(shift_ns, edges)


def live_settle_cycles(rising, test_mode=False):
    """clk cycles from the rst_n edge after which every read shows the new flag."""
    edges = live_edge_count(rising, test_mode)
    return edges + math.ceil((LIVE_NEW_EDGE + 1) * HCLK_PERIOD_NS / CLK_PERIOD_NS)


# DISPARITY

def disparity(depth, zero_plane, scale):
    difference = signed(depth - zero_plane, 13)
    product = signed(difference * scale, 29)
    value = product >> 8
    return max(-DISPARITY_LIMIT, min(DISPARITY_LIMIT, value))


def whole_shift(value):
    return (value + 8) >> 4


# FETCH WEIGHTS

def round_half_away(value):
    magnitude = abs(value)
    rounded = int(magnitude + Fraction(1, 2))
    return rounded if value >= 0 else -rounded


def tap_weights(taps, fraction):
    """Return (offset from i, weight in 64ths) for one source position."""
    if taps == 2:
        return [(0, 4 * (16 - fraction)), (1, 4 * fraction)]
    if taps == 3:
        step = 0 if fraction < 8 else 1
        t = Fraction(fraction - 16 * step, 16)
        half = Fraction(1, 2)
        left = round_half_away(32 * (half - t) ** 2)
        right = round_half_away(32 * (half + t) ** 2)
        return [(step - 1, left), (step, 64 - left - right), (step + 1, right)]
    if taps == 4:
        t = Fraction(fraction, 16)
        w0 = round_half_away(32 * (-t ** 3 + 2 * t ** 2 - t))
        w2 = round_half_away(32 * (-3 * t ** 3 + 4 * t ** 2 + t))
        w3 = round_half_away(32 * (t ** 3 - t ** 2))
        return [(-1, w0), (0, 64 - w0 - w2 - w3), (1, w2), (2, w3)]
    raise ValueError("TAPS must be 2, 3 or 4")


WEIGHT_TABLES = {taps: [tap_weights(taps, f) for f in range(16)] for taps in (2, 3, 4)}


# TILE RENDERING

class Tile:
    def __init__(self, config, frame_first):
        self.config = config
        self.frame_first = frame_first
        self.frame_last = False
        self.depths = [None] * TILE_PIXELS     # None for a pad
        self.colors = [(0, 0, 0)] * TILE_PIXELS


def scatter(tile, scale, zero_plane):
    warped = [[None] * COLUMNS for _ in range(ROWS)]
    for position, depth in enumerate(tile.depths):
        if depth is None:
            continue
        row, column = divmod(position, COLUMNS)
        target = column + whole_shift(disparity(depth, zero_plane, scale))
        if 0 <= target < COLUMNS:
            entry = warped[row][target]
            if entry is None or depth < entry:
                warped[row][target] = depth
    return warped


def median_filter(warped, row, column):
    """Return (filtered depth or None, filled, hole)."""
    centre = warped[row][column]
    if centre is not None:
        return centre, False, False
    window = []
    for r in (row - 1, row, row + 1):
        r = max(0, min(ROWS - 1, r))
        for c in (column - 1, column, column + 1):
            c = max(0, min(COLUMNS - 1, c))
            if warped[r][c] is not None:
                window.append(warped[r][c])
    if not window:
        return None, False, True
    window.sort()
    return window[(len(window) - 1) >> 1], True, False


def fetch(colors, row, column, value, taps):
    position = max(0, min(SOURCE_LIMIT, 16 * column - value))
    index = position >> 4
    fraction = position & 15
    channels = [0, 0, 0]
    for offset, weight in WEIGHT_TABLES[taps][fraction]:
        source = max(0, min(COLUMNS - 1, index + offset))
        pixel = colors[row * COLUMNS + source]
        for channel in range(3):
            channels[channel] += weight * pixel[channel]
    return [max(0, min(1023, (total + 32) >> 6)) for total in channels]


def render_view(tile, view, taps):
    """Return the 31-bit lanes of one view, the hole count and the fill count."""
    scale = tile.config.scales[view]
    zero_plane = tile.config.zero_plane
    warped = scatter(tile, scale, zero_plane)
    lanes = [0] * TILE_PIXELS
    holes = 0
    fills = 0
    for row in range(ROWS):
        last_value = 0
        for column in range(COLUMNS):
            depth, filled, hole = median_filter(warped, row, column)
            if hole:
                value = last_value
                holes += 1
            else:
                value = disparity(depth, zero_plane, scale)
                last_value = value
                fills += int(filled)
            red, green, blue = fetch(tile.colors, row, column, value, taps)
            lanes[row * COLUMNS + column] = red | green << 10 | blue << 20 | int(hole) << 30
    return lanes, holes, fills


def counted_positions(tile, view):
    """Positions of the tile that count a hole or a fill in the view."""
    warped = scatter(tile, tile.config.scales[view], tile.config.zero_plane)
    return [row * COLUMNS + column for row in range(ROWS) for column in range(COLUMNS)
            if median_filter(warped, row, column)[1:] != (False, False)]


def render_tile(tile, taps):
    """Return the output beats of a tile, and its hole and fill counts per view."""
    lanes = []
    holes = []
    fills = []
    for view in range(VIEWS):
        view_lanes, view_holes, view_fills = render_view(tile, view, taps)
        lanes.append(view_lanes)
        holes.append(view_holes)
        fills.append(view_fills)
    beats = []
    for position in range(TILE_PIXELS):
        marks = 0
        if tile.frame_first and position == 0:
            marks |= 1 << 125
        if position % COLUMNS == 0:
            marks |= 1 << 126
        if tile.frame_last and position == TILE_PIXELS - 1:
            marks |= 1 << 127
        for group in (0, 1):
            beat = marks | group << 124
            for lane in range(4):
                beat |= lanes[2 * lane + group][position] << (31 * lane)
            beats.append(beat)
    return beats, holes, fills


# ENGINE

class Engine:
    """Source words in, output beats, counters and the error bit out."""

    def __init__(self, taps=2):
        self.taps = taps
        self.render = True
        self.unplaced_starts = 0
        self.config = Config()
        self.beats = []
        self.core_reset()

    def framing_copy(self):
        # follows tile and frame boundaries only, for checks on the schedule
        other = Engine.__new__(Engine)
        other.__dict__.update(self.__dict__)
        other.render = False
        other.beats = []
        if self.tile is not None:
            other.tile = Tile(self.tile.config, self.tile.frame_first)
        return other

    def core_reset(self):
        self.discarding = True
        self.frame_open = False
        self.frame_config = None
        self.frame_number = 0
        self.frame_tiles = 0
        self.tile = None
        self.position = 0
        self.error = False
        self.error_at_close = False
        self.holes = [0] * VIEWS
        self.fills = [0] * VIEWS
        self.frame_first_beats = None

    def _start_frame(self):
        self.frame_open = True
        self.frame_config = self.config
        self.frame_number += 1
        self.frame_tiles = 0
        self.frame_first_beats = None
        self.tile = Tile(self.frame_config, True)
        self.position = 0

    def _close_tile(self, frame_end):
        # positions left open are closed by pad steps
        tile = self.tile
        tile.frame_last = frame_end
        if self.render:
            beats, holes, fills = render_tile(tile, self.taps)
            self.beats.extend(beats)
            for view in range(VIEWS):
                self.holes[view] = min(COUNTER_MAX, self.holes[view] + holes[view])
                self.fills[view] = min(COUNTER_MAX, self.fills[view] + fills[view])
        self.frame_tiles += 1
        if self.frame_tiles == 1:
            self.frame_first_beats = len(self.beats)
        self.error_at_close = self.error
        self.tile = None
        self.position = 0
        if frame_end:
            self.frame_open = False

    def push(self, word):
        frame_start = flag(word, FRAME_START)
        frame_end = flag(word, FRAME_END)
        row_start = flag(word, ROW_START)
        row_end = flag(word, ROW_END)

        # frame handling
        if self.discarding:
            if not frame_start:
                return
            self.discarding = False
            self._start_frame()
        elif not self.frame_open:
            if not frame_start:
                self.error = True
            self._start_frame()
        elif frame_start:
            self.error = True
            if self.position != 0:
                self._close_tile(True)
                self._start_frame()
            else:
                # the specification gives no outcome beyond the error bit
                self.unplaced_starts += 1

        if self.tile is None:
            self.tile = Tile(self.frame_config, False)

        # flag checks
        column = self.position % COLUMNS
        if row_start != (column == 0):
            self.error = True
        if row_end != (column == COLUMNS - 1):
            self.error = True

        # fill step
        self.tile.depths[self.position] = word & 0xFFF
        self.tile.colors[self.position] = ((word >> 12) & 0x3FF, (word >> 22) & 0x3FF,
                                           (word >> 32) & 0x3FF)
        self.position += 1
        if frame_end:
            if self.position != TILE_PIXELS:
                self.error = True
            self._close_tile(True)
        elif self.position == TILE_PIXELS:
            self._close_tile(False)

    def snapshot(self, clear_error=False):
        result = (list(self.holes), list(self.fills), self.error)
        if clear_error:
            self.error = False
            self.error_at_close = False
        return result


# CONFIGURATION TRANSFER
# The handshake that loads the core copy from the fabric registers, at the
# level of the bench's operations. Every transfer toggles the request, and
# the model keeps its parity where the schedule fixes it. The transfer that
# follows a core reset starts at the third hclk edge after the live flag's
# rise, where the fabric side first sees the flag, unless hresetn is low
# there. A fabric reset keeps the request, but for a fall to 0 while the
# fabric side does not see the flag and reads the acknowledge as 0, which
# happens only while a core reset has the acknowledge cleared.
TRANSFER_START_EDGE = LIVE_NEW_EDGE
RESET_RELEASE_EDGE = 2        # clk edges from the rise of rst_n to the end of the core reset
BOTH_RESETS_OVERLAP = 8       # hclk cycles of both resets together that set both toggles to 0

# Where a fabric reset stands against the transfer that follows a core reset
FABRIC_BEFORE = "before"      # over before the transfer would start
FABRIC_ACROSS = "across"      # hresetn low where the transfer would start
FABRIC_AFTER = "after"        # starts after the transfer was sent


def acknowledge_settled_ns():
    """Time from the rise of rst_n after which the fabric side reads the
    acknowledge equal to the request again. From the end of the reset the
    acknowledge takes the synchronized request in every cycle, and the fabric
    side reads it through two flops, counted here with an hclk period to
    spare for the phase."""
    return (RESET_RELEASE_EDGE + 1) * CLK_PERIOD_NS + (LIVE_NEW_EDGE) * HCLK_PERIOD_NS


class Transfers:
    def __init__(self, registers):
        self.registers = registers
        self.request = None         # parity of the request toggle, None where it is open
        self.copy = None            # configuration of the core copy, None while not valid

    def _toggle(self):
        if self.request is not None:
            self.request ^= 1

    def write(self, pending):
        """A configuration register written. A write starts one transfer, but
        one made while an earlier write's transfer may still wait to be sent
        can merge with it, so the count is then open."""
        if pending:
            self.request = None
        else:
            self._toggle()

    def completed(self):
        """STATUS bit 0 read as 0: every transfer has reached the core copy."""
        self.copy = self.registers.config()

    def fabric_reset(self, known=True):
        """A fabric reset alone, with the core live, keeps the request and
        transfers the reset values after it. known is False where a write's
        transfer may be under way as hresetn falls."""
        self.registers.reset()
        if known:
            self._toggle()
        else:
            self.request = None

    def core_reset(self, fabric=None, cleared=False, both=False):
        """A core reset, and a fabric reset around it where fabric names its
        place against the transfer that follows the core reset. cleared says
        that the fabric reset may read the acknowledge while the core reset
        has it cleared, and both that the two resets are low together for
        BOTH_RESETS_OVERLAP hclk cycles. Returns the configuration of the
        first frame after the resets."""
        if fabric not in (None, FABRIC_BEFORE, FABRIC_ACROSS, FABRIC_AFTER):
            raise ValueError(f"no place {fabric} of a fabric reset")
        if fabric is None and (cleared or both):
            raise ValueError("toggles changed without a fabric reset")
        if both:
            self.request = 0
        elif cleared and self.request == 1:
            self.request = None
        self.copy = None
        if fabric == FABRIC_BEFORE:
            self.registers.reset()
        # the transfer after the core reset, or after a fabric reset across it
        self._toggle()
        if fabric == FABRIC_ACROSS:
            self.registers.reset()
        first = self.registers.config()
        self.copy = first
        if fabric == FABRIC_AFTER:
            # the reset values follow once hresetn is high
            self.registers.reset()
            self._toggle()
        return first


# SNAPSHOTS ACROSS RESETS
# The handshake at the level of the bench's operations. The fabric side
# keeps the request toggle, the written and sent flags and their error
# clears, the core side the acknowledge toggle and the copy. A request is
# sent as soon as the fabric side sees the live flag with no request in
# flight.

SNAPSHOT_BOUND_EDGES = 8      # hclk edges from the first read of CORE_LIVE at 1 to bit 1 at 0
SNAPSHOT_FABRIC_OVERLAP = 8   # hclk cycles of both resets together
SNAPSHOT_FABRIC_GAP = 16      # hclk cycles from the end of a core reset to a fabric reset

LIVE = "live"
IN_RESET = "reset"
WAKING = "waking"


class Snapshots:
    def __init__(self, engine):
        self.engine = engine
        self.request = 0            # None where a reset leaves the parity open
        self.waiting = False
        self.clear_waiting = False
        self.sent = False
        self.clear_sent = False
        self.core = LIVE            # as the fabric side sees the live flag
        self.copies = 0
        self.registers = ([0] * VIEWS, [0] * VIEWS, False)

    def pending(self):
        return self.waiting or self.sent

    def parity(self):
        return None if self.request is None else self.request & 1

    def write(self, clear=False, send=True):
        # A write while a request is in flight merges with it. Only an error
        # clear that the request lacks is sent after it, as one more request,
        # which from the bus is one snapshot taken later with the clear.
        if self.sent and (not clear or self.clear_sent):
            return
        self.waiting = True
        self.clear_waiting = self.clear_waiting or clear
        if send:
            self._send()

    def _send(self):
        if not self.waiting or self.sent or self.core != LIVE:
            return
        if self.request is not None:
            self.request ^= 1
        self.sent = True
        self.clear_sent = self.clear_waiting
        self.waiting = False
        self.clear_waiting = False

    def complete(self):
        """The core copies every request sent to it, and the fabric side sees
        each acknowledge, until none waits."""
        if self.core != LIVE:
            raise ValueError("snapshot completed without the live flag")
        while self.sent:
            self.registers = self.engine.snapshot(self.clear_sent)
            self.copies += 1
            self.sent = False
            self.clear_sent = False
            self._send()

    def core_reset(self, maybe_copied=False):
        """The live flag falls. A request in flight is lost and sent again,
        without its error clear. With maybe_copied the core may have copied it
        and the fabric side seen the acknowledge before the flag fell. The
        registers read the same either way, and the parity is left open."""
        if self.sent:
            if maybe_copied:
                self.request = None
            self.sent = False
            self.clear_sent = False
            self.waiting = True
        self.engine.core_reset()
        self.registers = ([0] * VIEWS, [0] * VIEWS, False)
        self.core = IN_RESET

    def core_release(self):
        if self.core != IN_RESET:
            raise ValueError("core released outside a reset")
        self.core = WAKING

    def live_seen(self):
        """The fabric side sees the live flag again. The acknowledge has taken
        the request meanwhile, so only a snapshot written or lost is sent."""
        if self.core != WAKING:
            raise ValueError("live flag seen outside a core wake-up")
        self.core = LIVE
        self._send()

    def fabric_reset(self):
        """Returns whether a snapshot stays pending. A request sent to the live
        core is kept and completes once; without the live flag the request
        takes the cleared acknowledge."""
        if self.core == WAKING:
            raise ValueError("fabric reset while the acknowledge follows the request")
        self.waiting = False
        self.clear_waiting = False
        if self.core == IN_RESET:
            self.sent = False
            self.clear_sent = False
            self.request = 0
        return self.pending()
