import unittest

import rpe_model as m


def flat_frame(depth, color=(100, 200, 300), tiles=1):
    words = []
    for tile in range(tiles):
        for position in range(m.TILE_PIXELS):
            column = position % m.COLUMNS
            words.append(m.source_word(
                depth, color,
                frame_start=(tile == 0 and position == 0),
                frame_end=(tile == tiles - 1 and position == m.TILE_PIXELS - 1),
                row_start=(column == 0), row_end=(column == m.COLUMNS - 1)))
    return words


def lane(beat, index):
    return (beat >> (31 * index)) & 0x7FFFFFFF


class DisparityTest(unittest.TestCase):
    def test_unit_scale(self):
        self.assertEqual(m.disparity(0x800 + 320, 0x800, 256), 320)
        self.assertEqual(m.whole_shift(320), 20)
        self.assertEqual(m.disparity(0x800 - 320, 0x800, 256), -320)
        self.assertEqual(m.whole_shift(-320), -20)

    def test_rounding(self):
        self.assertEqual(m.whole_shift(7), 0)
        self.assertEqual(m.whole_shift(8), 1)
        self.assertEqual(m.whole_shift(-8), 0)
        self.assertEqual(m.whole_shift(-9), -1)
        # arithmetic shift of the product rounds toward minus infinity
        self.assertEqual(m.disparity(0x801, 0x800, 1), 0)
        self.assertEqual(m.disparity(0x7FF, 0x800, 1), -1)

    def test_clamp(self):
        self.assertEqual(m.disparity(4095, 0, 32767), 1008)
        self.assertEqual(m.disparity(0, 4095, 32767), -1008)
        self.assertEqual(m.whole_shift(1008), 63)
        self.assertEqual(m.whole_shift(-1008), -63)


class WeightTest(unittest.TestCase):
    def test_sums(self):
        for taps in (2, 3, 4):
            for fraction in range(16):
                weights = m.tap_weights(taps, fraction)
                self.assertEqual(sum(w for _, w in weights), 64)
                self.assertEqual(len(weights), taps)

    def test_values(self):
        self.assertEqual(m.tap_weights(2, 5), [(0, 44), (1, 20)])
        self.assertEqual(m.tap_weights(3, 0), [(-1, 8), (0, 48), (1, 8)])
        self.assertEqual(m.tap_weights(3, 12), [(0, 18), (1, 44), (2, 2)])
        self.assertEqual(m.tap_weights(4, 0), [(-1, 0), (0, 64), (1, 0), (2, 0)])
        self.assertEqual(m.tap_weights(4, 8), [(-1, -4), (0, 36), (1, 36), (2, -4)])

    def test_catmull_rom_clamps(self):
        colors = [(0, 0, 0)] * m.TILE_PIXELS
        colors[100] = (1023, 1023, 1023)
        # a lone bright pixel rings below zero one tap away
        self.assertEqual(m.fetch(colors, 0, 98, -8, 4), [0, 0, 0])
        self.assertEqual(m.fetch(colors, 0, 100, 0, 4), [1023, 1023, 1023])


class MedianTest(unittest.TestCase):
    def test_lower_median(self):
        warped = [[None] * m.COLUMNS for _ in range(m.ROWS)]
        warped[0][4] = 5
        warped[1][4] = 3
        warped[1][6] = 9
        warped[2][6] = 1
        # counted with repeats: 3, 5, 9, 1 -> sorted 1, 3, 5, 9
        self.assertEqual(m.median_filter(warped, 1, 5), (3, True, False))
        self.assertEqual(m.median_filter(warped, 1, 4), (3, False, False))
        self.assertEqual(m.median_filter(warped, 3, 0), (None, False, True))

    def test_edge_replication(self):
        warped = [[None] * m.COLUMNS for _ in range(m.ROWS)]
        warped[0][0] = 7
        # row -1 and column -1 repeat row 0 and column 0
        self.assertEqual(m.median_filter(warped, 0, 1), (7, True, False))
        warped[1][1] = 2
        # window of (0, 0): 7 four times, 2 once
        self.assertEqual(m.median_filter(warped, 0, 0), (7, False, False))
        self.assertEqual(m.median_filter(warped, 1, 0), (7, True, False))


class EngineTest(unittest.TestCase):
    def test_flat_positive_shift(self):
        engine = m.Engine()
        engine.config = m.Config([256, -256] * 4, 0x800)
        for word in flat_frame(0x800 + 320):
            engine.push(word)
        self.assertEqual(len(engine.beats), 2 * m.TILE_PIXELS)
        holes, fills, error = engine.snapshot()
        # columns 0 to 18 and 237 to 255 stay holes, 19 and 236 are filled
        self.assertEqual(holes, [19 * 4] * 8)
        self.assertEqual(fills, [4] * 8)
        self.assertFalse(error)
        first = engine.beats[0]
        self.assertEqual(first >> 124, 0b0110)
        self.assertEqual(lane(first, 0) >> 30, 1)
        last = engine.beats[-1]
        self.assertEqual(last >> 124, 0b1001)

    def test_discard_until_frame_start(self):
        engine = m.Engine()
        words = flat_frame(0x800)
        for word in words[500:]:
            engine.push(word)
        self.assertEqual(engine.beats, [])
        for word in words:
            engine.push(word)
        self.assertEqual(len(engine.beats), 2 * m.TILE_PIXELS)
        self.assertFalse(engine.error)

    def test_frame_end_inside_tile(self):
        engine = m.Engine()
        words = flat_frame(0x800)[:301]
        words[300] |= 1 << m.FRAME_END
        for word in words:
            engine.push(word)
        self.assertTrue(engine.error)
        self.assertFalse(engine.frame_open)
        self.assertEqual(len(engine.beats), 2 * m.TILE_PIXELS)
        # padded positions have no depth and zero color
        self.assertEqual(lane(engine.beats[2 * 1000], 0), 1 << 30)
        self.assertEqual(engine.beats[-1] >> 127, 1)

    def test_frame_start_inside_tile(self):
        engine = m.Engine()
        first = flat_frame(0x800)[:300]
        for word in first + flat_frame(0x800):
            engine.push(word)
        self.assertTrue(engine.error)
        self.assertEqual(len(engine.beats), 4 * m.TILE_PIXELS)
        self.assertEqual(engine.beats[2 * m.TILE_PIXELS - 1] >> 127, 1)
        self.assertEqual((engine.beats[2 * m.TILE_PIXELS] >> 125) & 1, 1)

    def test_missing_frame_start(self):
        engine = m.Engine()
        second = flat_frame(0x800)
        second[0] &= ~(1 << m.FRAME_START)
        for word in flat_frame(0x800) + second:
            engine.push(word)
        self.assertTrue(engine.error)
        self.assertEqual(len(engine.beats), 4 * m.TILE_PIXELS)
        self.assertEqual((engine.beats[2 * m.TILE_PIXELS] >> 125) & 1, 1)


class FetchWindowTest(unittest.TestCase):
    """Colour words that each drained position needs, against the two reads that one
    fetch cycle of a view gives (one per bank, words alternating between the banks)."""

    def window_words(self, taps, column, value):
        position = max(0, min(m.SOURCE_LIMIT, 16 * column - value))
        index = position >> 4
        offsets = [offset for offset, weight in m.WEIGHT_TABLES[taps][position & 15]]
        return {max(0, min(m.COLUMNS - 1, index + offset)) >> 1 for offset in offsets}

    def short_steps(self, taps, depths):
        """Count the positions whose words two reads cannot bring in, even with the
        previous position's words held in a register."""
        tile = m.Tile(m.Config(), frame_first=True)
        tile.depths = depths
        zero_plane = tile.config.zero_plane
        warped = m.scatter(tile, 256, zero_plane)
        short = 0
        for row in range(m.ROWS):
            held = set()
            last_value = 0
            for column in range(m.COLUMNS):
                depth, filled, hole = m.median_filter(warped, row, column)
                value = last_value if hole else m.disparity(depth, zero_plane, 256)
                last_value = value
                words = self.window_words(taps, column, value)
                missing = words - held
                banks = [word & 1 for word in missing]
                if len(missing) > 2 or len(banks) != len(set(banks)):
                    short += 1
                held = words
        return short

    def test_two_and_three_taps_fit_one_read_per_bank(self):
        for taps in (2, 3):
            for column in range(m.COLUMNS):
                for value in range(-m.DISPARITY_LIMIT, m.DISPARITY_LIMIT + 1, 7):
                    words = self.window_words(taps, column, value)
                    self.assertLessEqual(len(words), 2)
                    self.assertEqual(len({word & 1 for word in words}), len(words))

    def test_four_taps_fall_short_on_depth_steps(self):
        # Depth that changes at every pixel moves the window by up to 63 columns a step,
        # so no register of the previous window covers the three words of the next one.
        depths = []
        state = 1
        for position in range(m.TILE_PIXELS):
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            depths.append(0x800 + ((state >> 16) % 2017) - 1008)
        self.assertEqual(self.short_steps(3, depths), 0)
        self.assertGreater(self.short_steps(4, depths), m.TILE_PIXELS // 8)
        flat = [0x800 + 160] * m.TILE_PIXELS
        self.assertEqual(self.short_steps(4, flat), 0)


class CoreLiveTest(unittest.TestCase):
    # clock edges as the bench makes them
    CLK_EDGES = [0.4208 + 0.8417 * k for k in range(200)]
    HCLK_EDGES = [1.5633 + 2.5004 * k for k in range(70)]

    def test_status_bit(self):
        registers = m.Registers()
        self.assertEqual(registers.status(), 0)
        registers.core_live = True
        self.assertEqual(registers.status(), 0x8)
        self.assertEqual(registers.status(config_pending=True, error=True), 0xD)
        self.assertEqual(registers.status(True, True, True) >> 4, 0)
        registers.core_live = None
        with self.assertRaises(ValueError):
            registers.status()

    def test_fabric_reset_keeps_flag(self):
        registers = m.Registers()
        registers.core_live = True
        registers.write(m.ZERO_PLANE_ADDRESS, 0x123)
        registers.reset()
        self.assertEqual(registers.read(m.ZERO_PLANE_ADDRESS), m.ZERO_PLANE_RESET)
        self.assertEqual(registers.status(), m.STATUS_CORE_LIVE)

    def test_flag_edges(self):
        clk = self.CLK_EDGES
        self.assertEqual(m.live_change_ns(clk[10] + 0.29, False, clk), clk[14])
        self.assertEqual(m.live_change_ns(clk[20] + 0.37, True, clk), clk[55])
        # an edge at the time of rst_n's own edge is not counted
        self.assertEqual(m.live_change_ns(clk[30], True, clk), clk[65])

    def test_flag_edges_in_test_mode(self):
        clk = self.CLK_EDGES
        self.assertEqual(m.live_change_ns(clk[10] + 0.29, False, clk, test_mode=True), clk[12])
        self.assertEqual(m.live_change_ns(clk[20] + 0.37, True, clk, test_mode=True), clk[53])

    def test_window(self):
        for before, after in ((False, True), (True, False)):
            self.assertEqual(m.live_values(before, after, 0), {before})
            self.assertEqual(m.live_values(before, after, 2), {before})
            self.assertEqual(m.live_values(before, after, 3), {after})
            self.assertEqual(m.live_values(before, after, 4), {after})
            self.assertEqual(m.live_values(before, after, 40), {after})

    def test_reads_around_a_rise(self):
        # a read ending at every hclk edge from rst_n rising to 30 edges later
        clk, hclk = self.CLK_EDGES, self.HCLK_EDGES
        release = clk[24] + 0.37
        change = m.live_change_ns(release, True, clk)
        ends = [edge for edge in hclk if edge > release][:30]
        values = m.live_reads(change, False, True, ends, hclk)
        first = next(index for index, allowed in enumerate(values) if True in allowed)
        self.assertEqual(ends[first], [edge for edge in hclk if edge > change][2])
        self.assertEqual(ends[first], m.live_first_new_ns(change, hclk))
        self.assertTrue(all(allowed == {False} for allowed in values[:first]))
        self.assertTrue(all(allowed == {True} for allowed in values[first:]))
        # the flag rises 35 clk cycles after rst_n, about 12 hclk cycles
        self.assertIn(first, (13, 14))

    def test_edge_on_the_flag_edge(self):
        change = self.HCLK_EDGES[5]
        values = m.live_reads(change, True, False, self.HCLK_EDGES[5:10], self.HCLK_EDGES)
        self.assertEqual(values, [{True}, {True}, {True}, {False}, {False}])

    def test_late_and_early_flags(self):
        # A flag one clk cycle late shows its change an hclk edge later when
        # an hclk edge falls within that cycle after the flag's edge, and one
        # cycle early an edge sooner when an hclk edge falls within the cycle
        # before it.
        period = m.CLK_PERIOD_NS
        for lead in (0.1, 0.5, 0.8):
            self.assertTrue(m.live_lead_moved(lead, period))
            self.assertTrue(m.live_lead_moved(lead, 2 * period))
            self.assertFalse(m.live_lead_moved(lead, -period))
        for lead in (1.0, 1.5):
            self.assertFalse(m.live_lead_moved(lead, period))
            self.assertTrue(m.live_lead_moved(lead, 2 * period))
        for lead in (1.9, 2.4):
            self.assertFalse(m.live_lead_moved(lead, period))
            self.assertFalse(m.live_lead_moved(lead, 2 * period))
            self.assertTrue(m.live_lead_moved(lead, -period))
        # an hclk edge at the time of the late flag's edge still samples the old value
        self.assertTrue(m.live_lead_moved(period, period))

    def test_settle_cycles(self):
        # the read ending at the 3rd hclk edge after the flag's edge is checked within these cycles
        for rising, test_mode, edges in ((True, False, 35), (False, False, 4), (True, True, 33), (False, True, 2)):
            cycles = m.live_settle_cycles(rising, test_mode)
            self.assertGreaterEqual((cycles - edges) * m.CLK_PERIOD_NS,
                                    (m.LIVE_NEW_EDGE + 1) * 2.5004)


class SnapshotTest(unittest.TestCase):
    ZERO = ([0] * m.VIEWS, [0] * m.VIEWS, False)

    def start(self, parity):
        engine = m.Engine()
        snapshots = m.Snapshots(engine)
        snapshots.request = parity
        self.count(engine, 5)
        return snapshots

    def count(self, engine, base):
        # counters and the error bit as a tile with a wrong flag leaves them
        engine.holes = [base + view for view in range(m.VIEWS)]
        engine.fills = [3 * base + view for view in range(m.VIEWS)]
        engine.error = True
        engine.error_at_close = True

    def counters(self, snapshots):
        engine = snapshots.engine
        return (list(engine.holes), list(engine.fills), engine.error)

    def across_core_reset(self, snapshots, write_in_reset=None, write_after_release=None):
        trace = [snapshots.pending()]
        snapshots.core_reset()
        trace.append(snapshots.pending())
        if write_in_reset is not None:
            snapshots.write(write_in_reset)
        snapshots.core_release()
        if write_after_release is not None:
            snapshots.write(write_after_release)
        trace.append(snapshots.pending())
        snapshots.live_seen()
        snapshots.complete()
        trace.append(snapshots.pending())
        return trace

    def outcome(self, scenario):
        # every scenario gives the same at both parities
        results = []
        for parity in (0, 1):
            snapshots = self.start(parity)
            trace = scenario(snapshots)
            results.append((trace, snapshots.registers, snapshots.copies, snapshots.engine.error))
        self.assertEqual(results[0], results[1])
        return results[0]

    def test_normal_operation(self):
        snapshots = self.start(0)
        snapshots.write()
        self.assertTrue(snapshots.pending())
        snapshots.complete()
        self.assertEqual(snapshots.registers, self.counters(snapshots))
        self.assertEqual((snapshots.request, snapshots.copies), (1, 1))
        snapshots.write(clear=True)
        snapshots.complete()
        self.assertTrue(snapshots.registers[2])
        self.assertFalse(snapshots.engine.error)
        self.assertEqual((snapshots.request, snapshots.copies), (0, 2))

    def test_merged_in_flight(self):
        # the second write finds the first request in flight
        for second_clear in (False, True):
            snapshots = self.start(0)
            snapshots.write(clear=True)
            snapshots.write(clear=second_clear)
            snapshots.complete()
            self.assertEqual(snapshots.copies, 1)
            self.assertTrue(snapshots.registers[2])
            self.assertFalse(snapshots.engine.error)

    def test_clear_after_flight(self):
        # a clear that the request in flight lacks follows it
        snapshots = self.start(0)
        snapshots.write()
        snapshots.write(clear=True)
        snapshots.complete()
        self.assertEqual(snapshots.copies, 2)
        self.assertTrue(snapshots.registers[2])
        self.assertFalse(snapshots.engine.error)

    def test_merged_with_resent(self):
        snapshots = self.start(0)
        snapshots.write()
        snapshots.core_reset()
        snapshots.core_release()
        snapshots.live_seen()
        self.assertTrue(snapshots.sent)
        snapshots.write()
        snapshots.complete()
        self.assertEqual((snapshots.registers, snapshots.copies), (self.ZERO, 1))

    def test_core_reset_with_none_pending(self):
        def scenario(snapshots):
            snapshots.write()
            snapshots.complete()
            return self.across_core_reset(snapshots)
        trace, registers, copies, error = self.outcome(scenario)
        self.assertEqual(trace, [False] * 4)
        self.assertEqual((registers, copies, error), (self.ZERO, 1, False))

    def test_written_in_reset(self):
        for clear in (False, True):
            trace, registers, copies, error = self.outcome(
                lambda snapshots: self.across_core_reset(snapshots, write_in_reset=clear))
            self.assertEqual(trace, [False, False, True, False])
            self.assertEqual((registers, copies, error), (self.ZERO, 1, False))

    def test_written_before_live(self):
        trace, registers, copies, _ = self.outcome(
            lambda snapshots: self.across_core_reset(snapshots, write_after_release=True))
        self.assertEqual(trace, [False, False, True, False])
        self.assertEqual((registers, copies), (self.ZERO, 1))

    def test_merged_in_reset(self):
        def scenario(snapshots):
            snapshots.core_reset()
            snapshots.write()
            snapshots.write(clear=True)
            snapshots.core_release()
            snapshots.live_seen()
            snapshots.complete()
            return []
        _, registers, copies, _ = self.outcome(scenario)
        self.assertEqual((registers, copies), (self.ZERO, 1))

    def test_pending_when_core_reset_starts(self):
        def scenario(snapshots):
            snapshots.write(clear=True)
            self.assertTrue(snapshots.sent)
            return self.across_core_reset(snapshots)
        for parity in (0, 1):
            snapshots = self.start(parity)
            scenario(snapshots)
            # lost and sent again
            self.assertEqual(snapshots.request, parity)
        trace, registers, copies, error = self.outcome(scenario)
        self.assertEqual(trace, [True, True, True, False])
        self.assertEqual((registers, copies, error), (self.ZERO, 1, False))

    def test_error_clear_not_sent_again(self):
        snapshots = self.start(0)
        snapshots.write(clear=True)
        snapshots.core_reset()
        snapshots.core_release()
        snapshots.live_seen()
        self.assertTrue(snapshots.sent)
        self.assertFalse(snapshots.clear_sent)

    def test_copy_made_before_the_reset(self):
        snapshots = self.start(1)
        snapshots.write()
        snapshots.core_reset(maybe_copied=True)
        self.assertIsNone(snapshots.parity())
        snapshots.core_release()
        snapshots.live_seen()
        snapshots.complete()
        self.assertEqual((snapshots.registers, snapshots.pending()), (self.ZERO, False))

    def test_fabric_reset_before_sending(self):
        def scenario(snapshots):
            snapshots.write()
            snapshots.complete()
            self.count(snapshots.engine, 9)
            snapshots.write(clear=True, send=False)
            return [snapshots.fabric_reset()]
        trace, registers, copies, error = self.outcome(scenario)
        self.assertEqual(trace, [False])
        # the older copy stays, and the error bit keeps its value
        self.assertEqual(registers[0][0], 5)
        self.assertEqual((copies, error), (1, True))

    def test_fabric_reset_after_sending(self):
        def scenario(snapshots):
            snapshots.write()
            snapshots.complete()
            self.count(snapshots.engine, 9)
            snapshots.write(clear=True)
            trace = [snapshots.fabric_reset()]
            snapshots.complete()
            return trace
        trace, registers, copies, error = self.outcome(scenario)
        self.assertEqual(trace, [True])
        self.assertEqual(registers[0][0], 9)
        self.assertTrue(registers[2])
        self.assertEqual((copies, error), (2, False))

    def test_both_resets(self):
        def in_reset(snapshots):
            snapshots.core_reset()
            snapshots.write(clear=True)
            return [snapshots.fabric_reset()]

        def in_flight(snapshots):
            snapshots.write(clear=True)
            snapshots.core_reset()
            return [snapshots.fabric_reset()]

        for scenario in (in_reset, in_flight):
            trace, registers, copies, error = self.outcome(scenario)
            self.assertEqual(trace, [False])
            self.assertEqual((registers, copies, error), (self.ZERO, 0, False))
        for parity in (0, 1):
            snapshots = self.start(parity)
            in_flight(snapshots)
            self.assertEqual(snapshots.request, 0)
            snapshots.core_release()
            snapshots.live_seen()
            snapshots.complete()
            self.assertEqual(snapshots.copies, 0)

    def test_refused_orders(self):
        snapshots = self.start(0)
        snapshots.core_reset()
        with self.assertRaises(ValueError):
            snapshots.complete()
        snapshots.core_release()
        with self.assertRaises(ValueError):
            snapshots.fabric_reset()
        with self.assertRaises(ValueError):
            snapshots.core_release()


class TransferTest(unittest.TestCase):
    PROGRAMMED = m.Config([120, -200, 64, -64, 300, -300, 90, -90], 0x6A0)

    def start(self, parity):
        # both resets together set the toggles to 0, the transfer after them
        # makes 1, and each polled write one more
        registers = m.Registers()
        transfers = m.Transfers(registers)
        transfers.core_reset(m.FABRIC_BEFORE, cleared=True, both=True)
        transfers.completed()
        self.assertEqual(transfers.request, 1)
        registers.write(m.ZERO_PLANE_ADDRESS, self.PROGRAMMED.zero_plane)
        transfers.write(pending=False)
        transfers.completed()
        for view in range(m.VIEWS):
            registers.write(m.scale_address(view), self.PROGRAMMED.scales[view])
            transfers.write(pending=False)
            transfers.completed()
        self.assertEqual(transfers.request, 0)
        if parity:
            transfers.write(pending=False)
            transfers.completed()
        return transfers

    def same(self, first, second):
        self.assertEqual((first.scales, first.zero_plane), (second.scales, second.zero_plane))

    def test_open_until_both_resets(self):
        transfers = m.Transfers(m.Registers())
        transfers.write(pending=False)
        transfers.core_reset()
        self.assertIsNone(transfers.request)
        first = transfers.core_reset(m.FABRIC_BEFORE, cleared=True, both=True)
        self.same(first, m.Config())
        self.assertEqual(transfers.request, 1)

    def test_write_merged_with_pending(self):
        transfers = self.start(1)
        transfers.write(pending=True)
        self.assertIsNone(transfers.request)

    def test_core_reset_alone(self):
        for parity in (0, 1):
            transfers = self.start(parity)
            self.same(transfers.core_reset(), self.PROGRAMMED)
            self.assertEqual(transfers.request, parity ^ 1)

    def test_fabric_reset_as_the_flag_rises(self):
        # hresetn low where the transfer after the core reset would start:
        # the request is kept, the frame renders with the reset values and
        # one transfer follows the fabric reset
        for parity in (0, 1):
            transfers = self.start(parity)
            first = transfers.core_reset(m.FABRIC_ACROSS)
            self.same(first, m.Config())
            self.same(transfers.copy, m.Config())
            self.assertEqual(transfers.request, parity ^ 1)

    def test_fabric_reset_after_the_transfer(self):
        for parity in (0, 1):
            transfers = self.start(parity)
            first = transfers.core_reset(m.FABRIC_AFTER)
            self.same(first, self.PROGRAMMED)
            self.same(transfers.copy, self.PROGRAMMED)
            self.assertEqual(transfers.request, parity)
            transfers.completed()
            self.same(transfers.copy, m.Config())

    def test_fabric_reset_over_a_short_core_reset(self):
        # the request falls only from 1, so parity 0 stays known
        transfers = self.start(0)
        self.same(transfers.core_reset(m.FABRIC_ACROSS, cleared=True), m.Config())
        self.assertEqual(transfers.request, 1)
        transfers = self.start(1)
        self.same(transfers.core_reset(m.FABRIC_ACROSS, cleared=True), m.Config())
        self.assertIsNone(transfers.request)

    def test_fabric_reset_alone(self):
        transfers = self.start(1)
        transfers.fabric_reset()
        self.assertEqual(transfers.request, 0)
        transfers.completed()
        self.same(transfers.copy, m.Config())
        transfers.fabric_reset(known=False)
        self.assertIsNone(transfers.request)

    def test_refused(self):
        transfers = self.start(0)
        with self.assertRaises(ValueError):
            transfers.core_reset(cleared=True)
        with self.assertRaises(ValueError):
            transfers.core_reset("during")

    def test_acknowledge_settles_before_the_flag(self):
        # a fabric reset from five hclk edges before the flag's rise on finds
        # the acknowledge equal to the request again
        flag_ns = m.LIVE_RISE_EDGE * m.CLK_PERIOD_NS
        self.assertLess(m.acknowledge_settled_ns(), flag_ns - 6 * m.HCLK_PERIOD_NS)


class CountedPositionsTest(unittest.TestCase):
    def tile(self, depths, config):
        tile = m.Tile(config, True)
        tile.depths = list(depths)
        return tile

    def test_zero_plane_counts_nothing(self):
        tile = self.tile([0x800] * m.TILE_PIXELS, m.Config([256] * m.VIEWS, 0x800))
        for view in range(m.VIEWS):
            self.assertEqual(m.counted_positions(tile, view), [])

    def test_agrees_with_rendering(self):
        depths = [0x800 + 16 * ((position * 7) % 40 - 20) for position in range(m.TILE_PIXELS)]
        tile = self.tile(depths, m.Config([256, -256, 64, -64, 512, -512, 128, -128], 0x800))
        for view in range(m.VIEWS):
            _, holes, fills = m.render_view(tile, view, 3)
            self.assertEqual(len(m.counted_positions(tile, view)), holes + fills)
        self.assertGreater(len(m.counted_positions(tile, 0)), 0)


if __name__ == "__main__":
    unittest.main()
