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


if __name__ == "__main__":
    unittest.main()
