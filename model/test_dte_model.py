"""Self-tests of the reference model against values worked out by hand from the specification."""

import unittest

import dte_model as model
import make_cases

FS = 32767


class ArithmeticTest(unittest.TestCase):
    def test_quarter_wave(self):
        table = model.QUARTER_WAVE
        self.assertEqual(len(table), 257)
        self.assertEqual(table[0], 0)
        self.assertEqual(table[1], 201)
        self.assertEqual(table[64], 12539)
        self.assertEqual(table[128], 23170)
        self.assertEqual(table[256], 32767)

    def test_quadrants(self):
        self.assertEqual(model.sine(256), 32767)
        self.assertEqual(model.sine(256 + 1), model.QUARTER_WAVE[255])
        self.assertEqual(model.sine(512 + 3), -model.QUARTER_WAVE[3])
        self.assertEqual(model.sine(768), -32767)
        self.assertEqual(model.sine(1023), -201)
        self.assertEqual(model.cosine(0), 32767)
        self.assertEqual(model.cosine(512), -32767)

    def test_farrow_ends(self):
        taps = [100, -200, 300, -400]
        for order in (1, 2, 3):
            self.assertEqual(model.interpolate(order, taps, 0), -200)
        # mu just below one lands next to t2
        self.assertEqual(model.interpolate(1, taps, 0xFFFF), 300)

    def test_quadratic_overshoot(self):
        # (-FS, +FS, +FS, -FS) at mu = 0.5 gives 1.5 full scale: 49150.5 rounds up
        self.assertEqual(model.interpolate(2, [-FS, FS, FS, -FS], 0x8000), 49151)
        self.assertEqual(model.interpolate(2, [-32768, 32767, 32767, -32768], 0x8000), 49151)
        self.assertEqual(model.interpolate(2, [32767, -32768, -32768, 32767], 0x8000), -49151)

    def test_horner_rounding(self):
        # linear: v1 = 2, v0 = 0; a = ((2 mu + 2^15) >> 16) + 0, y = (a + 1) >> 1
        self.assertEqual(model.interpolate(1, [0, 0, 1, 0], 0x3FFF), 0)
        self.assertEqual(model.interpolate(1, [0, 0, 1, 0], 0x4000), 1)
        self.assertEqual(model.interpolate(1, [0, 0, 1, 0], 0x8000), 1)
        self.assertEqual(model.interpolate(1, [0, 0, -1, 0], 0x8000), 0)
        self.assertEqual(model.interpolate(1, [0, 0, -1, 0], 0xC001), -1)

    def test_cubic_midpoint(self):
        # Catmull-Rom at mu = 0.5: (-t0 + 9 t1 + 9 t2 - t3) / 16
        self.assertEqual(model.interpolate(3, [0, 16, 16, 0], 0x8000), 18)
        self.assertEqual(model.interpolate(3, [-16, 16, 16, 0], 0x8000), 19)

    def test_rotator(self):
        self.assertEqual(model.scaled_carrier(0, 0x8000), (32767, 0))
        # 100 x 32767 / 2^15 is 99.997, which rounds to 100
        self.assertEqual(model.scaled_carrier(0, 100), (100, 0))
        self.assertEqual(model.rotate(1000, -500, 0, 0x8000), (1000, -500))
        self.assertEqual(model.rotate(1000, 0, 1 << 30, 0x8000), (0, 1000))
        # 45 degrees on full scale: 46,340 in Q
        self.assertEqual(model.rotate(FS, FS, 1 << 29, 0x8000), (0, 46339))
        self.assertEqual(model.rotate(1000, 0, 0, 0), (0, 0))

    def test_phase_rate(self):
        self.assertEqual(model.phase_rate(1, 256), 0xFFFFFFFF)
        self.assertEqual(model.phase_rate(1, 128), 0xFFFFFFFF)
        self.assertEqual(model.phase_rate(1, 127), 0)
        self.assertEqual(model.phase_rate(-1, 128), 0)
        self.assertEqual(model.phase_rate(-1, 256), 1)
        self.assertEqual(model.phase_rate(1 << 23, 448), 0xFF200000)


class PathTest(unittest.TestCase):
    def record(self, op, delay=0, rate=0, gain=0x800, ramp=0, ratio=0):
        return model.decode_record(model.encode_record(op, 0, 0, delay, rate, gain, ramp), ratio)

    def test_record_fields(self):
        record = self.record(model.OP_BIRTH, 2047, -5, 0xFFF, 0x7FF, 256)
        self.assertEqual(record["delay"], 2040)
        self.assertEqual(record["rate"], -5)
        self.assertEqual(record["phase_rate"], 5)
        self.assertEqual(record["ramp"], 0x7FF)
        path = model.Path()
        path.commit(record)
        self.assertEqual(path.target, 0x8000)
        self.assertEqual(model.decode_header(model.encode_header(5, 3, True)),
                         {"last": True, "count": 3, "duration": 16})

    def test_upper_limit(self):
        path = model.Path()
        path.commit(self.record(model.OP_BIRTH, 2040, (1 << 23) - 1))
        path.delay = (2040 << 32) + 0xFFFF0000
        path.phase = 7
        path.phase_rate = 3
        self.assertTrue(path.advance())
        self.assertEqual(path.delay, (2040 << 32) + 0xFFFF0000)
        self.assertEqual(path.phase, 7)
        path.delay -= 1 << 24
        self.assertFalse(path.advance())
        self.assertEqual(path.phase, 10)

    def test_lower_limit(self):
        path = model.Path()
        path.commit(self.record(model.OP_BIRTH, 0, -1))
        self.assertTrue(path.advance())
        self.assertEqual(path.delay, 0)

    def test_ramp_and_death(self):
        path = model.Path()
        path.commit(self.record(model.OP_BIRTH, 10, 0, 0x800, 2047))
        gains = []
        for _ in range(17):
            path.advance()
            gains.append(path.gain)
        self.assertEqual(gains[0], 2047)
        self.assertEqual(gains[15], 32752)
        self.assertEqual(gains[16], 32768)
        path.ramp = 16000
        path.commit(self.record(model.OP_DEATH))
        path.advance()
        self.assertEqual((path.gain, path.active), (16768, True))
        path.advance()
        self.assertEqual((path.gain, path.active), (768, True))
        path.advance()
        self.assertEqual((path.gain, path.active), (0, False))

    def test_change_keeps_inactive(self):
        path = model.Path()
        path.commit(self.record(model.OP_CHANGE, 5, 77, 0x400, 3))
        self.assertFalse(path.active)
        self.assertEqual((path.rate, path.target, path.ramp), (77, 0x4000, 3))
        path.commit(self.record(model.OP_DEATH))
        self.assertFalse(path.dying)


class EngineTest(unittest.TestCase):
    def test_marker_one_tick_after_release(self):
        engine = model.Engine()
        engine.lane_enable = 0xF
        engine.loader.banks[0][0] = model.encode_header(100, 1, True)
        engine.loader.banks[0][1] = model.encode_record(model.OP_BIRTH, 2, 0, 0, 0, 0x800, 0)
        engine.start(0, 2)
        outputs = []
        for tick in range(6):
            popped = [None, None, (1000 + tick, -tick), None] if tick >= 3 else [None] * 4
            outputs.append(engine.step(popped)[1][2])
        self.assertEqual(outputs[3], 0)
        self.assertEqual(outputs[4], (0xFFFD << 16) | 1003)

    def test_swap_and_wrap(self):
        loader = model.Loader()
        loader.banks[0][0] = model.encode_header(20, 0)
        loader.banks[0][1] = model.encode_header(30, 0, True)
        loader.banks[1][0] = model.encode_header(40, 0, True)
        loader.start(0, 100, 0)
        loader.commit(100, 0)
        self.assertEqual(loader.commit_tick, 120)
        loader.commit(120, 0)
        self.assertEqual((loader.commit_tick, loader.address), (150, 0))
        loader.swap_after.add(150)
        loader.commit(150, 0)
        self.assertEqual((loader.owned, loader.address, loader.commit_tick), (1, 0, 170))

    def test_combiner_saturates(self):
        engine = model.Engine()
        engine.lane_enable = 0xF
        engine.route = 0x000F
        bank = engine.loader.banks[0]
        bank[0] = model.encode_header(100, 4, True)
        for lane in range(4):
            bank[1 + lane] = model.encode_record(model.OP_BIRTH, lane, 0, 0, 0, 0x800, 0)
        engine.start(0, 0)
        masks = []
        for tick in range(3):
            _, streams, saturated = engine.step([(30000, -30000)] * 4)
            masks.append(saturated)
        self.assertEqual(streams[0], 0x80007FFF)
        self.assertEqual(masks, [0, 1, 1])
        self.assertEqual(engine.saturated, 1)

    def test_saturation_at_the_edges(self):
        # (32767 x + 2^14) >>> 15 at unity gain: 16384 stays, -16385 becomes -16384
        engine = model.Engine()
        engine.lane_enable = 0xF
        engine.route = 0x0003
        bank = engine.loader.banks[0]
        bank[0] = model.encode_header(100, 2, True)
        for lane in range(2):
            bank[1 + lane] = model.encode_record(model.OP_BIRTH, lane, 0, 0, 0, 0x800, 0)
        engine.start(0, 0)
        pairs = [((0, 0), (0, 0)), ((0, 0), (0, 0)), ((16384, -16385), (16383, -16385)),
                 ((16384, -16385), (16384, -16386)), ((0, 0), (0, 0))]
        results = []
        for first, second in pairs:
            _, streams, saturated = engine.step([first, second, None, None])
            results.append((streams[0], saturated))
        self.assertEqual(results[3], (0x80007FFF, 0))
        self.assertEqual(results[4], (0x80007FFF, 1))

    def test_clip_status_follows_strobes(self):
        # Stream 0 adds all four lanes and clips on 30,000, stream 1 takes lane 0 alone. The output
        # of a tick carries the sample popped one tick before.
        engine = model.Engine()
        engine.lane_enable = 0xF
        engine.route = 0x001F
        bank = engine.loader.banks[0]
        bank[0] = model.encode_header(100, 4, True)
        for lane in range(4):
            bank[1 + lane] = model.encode_record(model.OP_BIRTH, lane, 0, 0, 0, 0x800, 0)
        engine.start(0, 0)
        large = (30000, -30000)
        small = (100, -100)
        ticks = [(large, True), (small, False), (large, True), (small, True), (small, False), (small, True)]
        results = []
        for sample, strobed in ticks:
            _, _, saturated = engine.step([sample] * 4, strobed)
            results.append((saturated, engine.clip_status, engine.saturated))
        self.assertEqual(results, [(0, 0, 0), (1, 0, 0), (0, 0, 0), (1, 1, 1), (0, 1, 1), (0, 0, 1)])
        self.assertEqual(model.Engine().clip_status, 0)


class CombinerTest(unittest.TestCase):
    def test_edges_do_not_clip(self):
        sums = [(32767, -32768), (0, 0), (-32768, 32767), (0, 0)]
        streams, saturated = model.combine(0x0401, 0xF, sums)
        self.assertEqual((streams[0], streams[2], saturated), (0x80007FFF, 0x7FFF8000, 0))

    def test_one_past_the_edges(self):
        for sum_i, sum_q, word in ((32768, 0, 0x00007FFF), (-32769, 0, 0x00008000), (0, 32768, 0x7FFF0000),
                                   (0, -32769, 0x80000000)):
            streams, saturated = model.combine(0x0001, 0xF, [(sum_i, sum_q), (0, 0), (0, 0), (0, 0)])
            self.assertEqual((streams[0], saturated), (word, 1))

    def test_stream_bits(self):
        sums = [(16384, 0), (16384, 0), (0, 0), (0, 0)]
        self.assertEqual(model.combine(0x3000, 0xF, sums)[1], 0x8)
        self.assertEqual(model.combine(0x3300, 0xF, sums)[1], 0xC)
        # a disabled lane adds nothing, so the sum stays at 16384
        self.assertEqual(model.combine(0x3000, 0xD, sums)[1], 0)


DERIVATIVE = model.DERIVATIVE_DEPTH


def random_samples(count, seed=3):
    state = seed
    samples = []
    for _ in range(count):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        samples.append(((state >> 4 & 0xFFFF) - 32768, (state >> 12 & 0x7FFF) - 16384))
    return samples


class DerivativeRecordTest(unittest.TestCase):
    def test_field_positions(self):
        word = model.encode_record(model.OP_BIRTH, 2, 1, 0xABC, -2, 0x123, 0x456, DERIVATIVE)
        self.assertEqual(word >> 46 & 0xFFF, 0xABC)
        self.assertEqual(word >> 23 & 0x7FFFFF, 0x7FFFFE)
        self.assertEqual(word >> 62, 1)
        self.assertEqual(word >> 60 & 3, 2)
        self.assertEqual(word >> 58 & 3, 1)
        self.assertEqual(word & 0x7FF, 0x456)
        # the base puts the same delay bits one place higher, over the rate's top bit
        self.assertEqual(model.encode_record(model.OP_BIRTH, 0, 0, 0x7FF, 0, 0, 0) >> 47 & 0x7FF, 0x7FF)

    def test_start_delay_clamps_at_4088(self):
        for delay, expected in ((0, 0), (2048, 2048), (4088, 4088), (4089, 4088), (4095, 4088)):
            word = model.encode_record(model.OP_BIRTH, 0, 0, delay, 0, 0x800, 0, DERIVATIVE)
            self.assertEqual(model.decode_record(word, 0, DERIVATIVE)["delay"], expected)
        word = model.encode_record(model.OP_BIRTH, 0, 0, 2047, 0, 0x800, 0)
        self.assertEqual(model.decode_record(word, 0)["delay"], 2040)

    def test_rate_is_23_bits(self):
        for rate in (-(1 << 22), -1, 0, 1, (1 << 22) - 1):
            word = model.encode_record(model.OP_CHANGE, 0, 0, 0, rate, 0, 0, DERIVATIVE)
            self.assertEqual(model.decode_record(word, 256, DERIVATIVE)["rate"], rate)
        self.assertEqual(model.decode_record(model.encode_record(0, 0, 0, 0, -1, 0, 0, DERIVATIVE), 256,
                                             DERIVATIVE)["phase_rate"], 1)
        with self.assertRaises(ValueError):
            model.encode_record(model.OP_CHANGE, 0, 0, 0, 1 << 22, 0, 0, DERIVATIVE)

    def test_upper_limit_4088(self):
        path = model.Path(DERIVATIVE)
        path.commit(model.decode_record(model.encode_record(model.OP_BIRTH, 0, 0, 4088, (1 << 22) - 1, 0x800, 0,
                                                           DERIVATIVE), 0, DERIVATIVE))
        path.delay = (4088 << 32) + 0xFFC00000
        self.assertFalse(path.advance())
        self.assertEqual(path.delay, (4088 << 32) + 0xFFFFFFFF)
        self.assertTrue(path.advance())
        self.assertEqual(path.delay, (4088 << 32) + 0xFFFFFFFF)
        # the base's limit lies at 2,040
        base = model.Path()
        base.commit(model.decode_record(model.encode_record(model.OP_BIRTH, 0, 0, 2040, (1 << 23) - 1, 0x800, 0), 0))
        base.delay = (2040 << 32) + 0xFFFFFFFF
        self.assertTrue(base.advance())

    def test_crossing_2048(self):
        path = model.Path(DERIVATIVE)
        path.commit(model.decode_record(model.encode_record(model.OP_BIRTH, 0, 0, 2047, (1 << 22) - 1, 0x800, 0,
                                                           DERIVATIVE), 0, DERIVATIVE))
        wholes = set()
        for _ in range(1100):
            self.assertFalse(path.advance())
            wholes.add(path.delay >> 32)
        self.assertEqual(wholes, {2047, 2048})


class LocationTest(unittest.TestCase):
    def test_half_boundary_and_wrap(self):
        self.assertEqual(model.location(2047, DERIVATIVE), (3, 0, 511))
        self.assertEqual(model.location(2044, DERIVATIVE), (0, 0, 511))
        self.assertEqual(model.location(2048, DERIVATIVE), (0, 1, 0))
        self.assertEqual(model.location(2051, DERIVATIVE), (3, 1, 0))
        self.assertEqual(model.location(4095, DERIVATIVE), (3, 1, 511))
        self.assertEqual(model.location(4096, DERIVATIVE), (0, 0, 0))
        self.assertEqual(model.location(4096 + 2049, DERIVATIVE), (1, 1, 0))
        # the base wraps at word 511 of its one macro
        self.assertEqual(model.location(2047), (3, 0, 511))
        self.assertEqual(model.location(2048), (0, 0, 0))

    def test_move_of_2048_flips_every_half(self):
        for newest in range(8000, 8200):
            for delay in range(0, 2041, 17):
                old = [model.location(newest - delay - k, DERIVATIVE) for k in range(4)]
                new = [model.location(newest - delay - 2048 - k, DERIVATIVE) for k in range(4)]
                for before, after in zip(old, new):
                    self.assertEqual((before[0], before[2]), (after[0], after[2]))
                    self.assertNotEqual(before[1], after[1])


class FillTest(unittest.TestCase):
    def test_fill_saturates_at_4096(self):
        history = model.History(DERIVATIVE)
        samples = random_samples(5000)
        for index, sample in enumerate(samples):
            history.write(sample)
            self.assertEqual(history.fill, min(index + 1, 4096))
            if index == 4090:
                self.assertEqual(history.tap(4091), (0, 0))
            if index == 4091:
                self.assertEqual(history.tap(4091), samples[0])
        self.assertEqual(history.tap(4091), samples[-4092])
        history.write(None)
        self.assertEqual((history.fill, history.tap(0)), (0, (0, 0)))

    def test_path_at_4088_over_the_fill(self):
        engine = model.Engine(2, DERIVATIVE)
        engine.lane_enable = 0xF
        engine.route = 0x0001
        bank = engine.loader.banks[0]
        bank[0] = model.encode_header(1 << 20, 1, True)
        bank[1] = model.encode_record(model.OP_BIRTH, 0, 0, 4095, 0, 0x800, 0, DERIVATIVE)
        engine.start(0, 0)
        outputs = []
        for sample in random_samples(4200):
            _, streams, _ = engine.step([sample, None, None, None])
            outputs.append(streams[0])
        self.assertEqual(engine.paths[0][0].delay >> 32, 4088)
        # x(n - 1 - 4088) enters tap t1 once 4,090 samples are held
        self.assertTrue(all(word == 0 for word in outputs[:4089]))
        self.assertTrue(all(word != 0 for word in outputs[4095:]))


class BankedHistoryTest(unittest.TestCase):
    def run_fixed(self, depth, delays, ticks):
        plain = model.History(depth)
        banked = model.BankedHistory(depth)
        crossings = set()
        hits = 0
        last = {}
        for tick, sample in enumerate(random_samples(ticks)):
            plain.write(sample)
            banked.write(sample)
            for path, delay in enumerate(delays):
                taps, opened, hit = banked.read(path, delay)
                self.assertEqual(taps, [plain.tap(delay + k) for k in range(4)], f"tick {tick} path {path}")
                if hit:
                    hits += 1
                    self.assertLessEqual(len(opened), 1)
                    if opened:
                        bank, half = next(iter(opened))
                        address = model.location(banked.written - 1 - delay, depth)[2]
                        if (path, bank) in last:
                            crossings.add((last[(path, bank)], (half, address)))
                        last[(path, bank)] = (half, address)
                else:
                    last = {key: value for key, value in last.items() if key[0] != path}
        return crossings, hits

    def test_reuse_across_half_and_wrap(self):
        delays = [0, 5, 3000, 4088]
        crossings, hits = self.run_fixed(DERIVATIVE, delays, 4400)
        self.assertGreater(hits, 4 * 4000)
        self.assertIn(((0, 511), (1, 0)), crossings)
        self.assertIn(((1, 511), (0, 0)), crossings)
        for before, after in crossings:
            self.assertIn(after, {(before[0], before[1] + 1), (1 - before[0], 0)})

    def test_base_wraps_in_one_macro(self):
        crossings, _ = self.run_fixed(model.HISTORY_DEPTH, [0, 7, 2040], 2300)
        self.assertIn(((0, 511), (0, 0)), crossings)

    def test_full_read_opens_the_macros_of_live_taps(self):
        banked = model.BankedHistory(DERIVATIVE)
        for sample in random_samples(6000):
            banked.write(sample)
        _, opened, hit = banked.read(1, 2046)
        self.assertFalse(hit)
        self.assertEqual(opened, {model.location(banked.written - 1 - 2046 - k, DERIVATIVE)[:2] for k in range(4)})
        self.assertEqual(len(opened), 4)
        banked.write((1, 2))
        _, opened, hit = banked.read(1, 2046)
        self.assertTrue(hit)
        self.assertEqual(opened, {model.location(banked.written - 1 - 2046, DERIVATIVE)[:2]})

    def commit_move(self, commit_enables, before, after):
        plain = model.History(DERIVATIVE)
        banked = model.BankedHistory(DERIVATIVE, commit_enables)
        samples = random_samples(5000)
        wrong = []
        opened_at_commit = None
        for tick, sample in enumerate(samples):
            plain.write(sample)
            banked.write(sample)
            commit = tick == 4500
            delay = after if tick >= 4500 else before
            taps, opened, _ = banked.read(0, delay, born=commit, commit=commit, previous_delay=before)
            if commit:
                opened_at_commit = opened
            if taps != [plain.tap(delay + k) for k in range(4)]:
                wrong.append(tick - 4500)
        return wrong, opened_at_commit

    def test_commit_opens_every_macro(self):
        for before, after in ((952, 3000), (3000, 952), (100, 3000)):
            wrong, opened = self.commit_move("all", before, after)
            self.assertEqual(wrong, [])
            self.assertEqual(len(opened), 8)

    def test_old_enables_at_a_commit_read_stale_words(self):
        # A move by 2,048 flips the half of every tap: the commit's read and the three hits after it
        # take old words, and the fourth read has none left in its store.
        wrong, opened = self.commit_move("old", 952, 3000)
        self.assertEqual(wrong, [0, 1, 2, 3])
        self.assertEqual(len(opened), 4)



class LongCaseTest(unittest.TestCase):
    def test_long_table(self):
        engine = model.Engine(2, DERIVATIVE)
        engine.lane_enable = 0xF
        engine.loader.banks = make_cases.derivative_long_table()
        engine.start(0, 40)
        crossings = {2: [], 3: []}
        for tick, sample in enumerate(random_samples(4200)):
            before = [engine.paths[lane][1].delay >> 32 for lane in range(4)]
            engine.step([sample] * 4)
            for lane in (2, 3):
                if engine.paths[lane][1].delay >> 32 != before[lane]:
                    crossings[lane].append((before[lane], engine.paths[lane][1].delay >> 32,
                                            engine.histories[lane].fill))
            if tick == 40 + make_cases.LONG_FIRST:
                self.assertGreater(engine.histories[0].fill, 3003 + 3)
        self.assertEqual([engine.paths[lane][0].delay >> 32 for lane in range(4)], [3001, 3002, 3003, 3004])
        self.assertNotEqual(engine.paths[0][0].delay >> 16 & 0xFFFF, 0)
        self.assertEqual([engine.paths[lane][2].delay >> 32 for lane in range(4)], [4088] * 4)
        self.assertEqual(engine.histories[0].fill, 4096)
        self.assertIn(2048, [step[1] for step in crossings[2] if step[2] > 2051])
        self.assertIn(2047, [step[1] for step in crossings[3] if step[2] > 2050])


if __name__ == "__main__":
    unittest.main()
