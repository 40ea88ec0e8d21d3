"""Self-tests of the reference model against values worked out by hand from the specification."""

import unittest

import dte_model as model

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


if __name__ == "__main__":
    unittest.main()
