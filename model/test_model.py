import random
import sys
import unittest
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from arithmetic import (  # noqa: E402
    COEFFICIENTS, HADAMARD, Interpolator, block_satd, candidate_rate, clip_sample, component_bits,
    exp_golomb_length, satd, scale_component, scale_vector, split_offset,
)
from fme_model import Bank, TekapoFme, refine  # noqa: E402
from fills import decode_window, encode_source, encode_window  # noqa: E402
from motion import EMPTY, Collocated, MotionStore, NeighborView, predictor_list  # noqa: E402
from records import MotionWord, PuRecord, Result, WriteBack  # noqa: E402
from session import RECORD, RECORD_WITH_WRITEBACK, WRITEBACK, Frame, Session, bank_registers  # noqa: E402


def ramp_window(width, height, step_x, step_y, base=16):
    return [[base + step_x * x + step_y * y for x in range(width + 8)] for y in range(height + 8)]


def literal_sample(window, i, j, dx, dy):
    # one sample exactly as the interpolation rules are written
    ix, fx = split_offset(dx)
    iy, fy = split_offset(dy)
    u, t = 4 + i + ix, 4 + j + iy

    def h(row):
        return sum(c * window[row][u - 3 + k] for k, c in enumerate(COEFFICIENTS[fx]))

    if fx == 0 and fy == 0:
        return window[t][u]
    if fy == 0:
        return clip_sample((h(t) + 32) >> 6)
    if fx == 0:
        v = sum(c * window[t - 3 + k][u] for k, c in enumerate(COEFFICIENTS[fy]))
        return clip_sample((v + 32) >> 6)
    v = sum(c * h(t - 3 + k) for k, c in enumerate(COEFFICIENTS[fy])) >> 6
    return clip_sample((v + 32) >> 6)


def matrix_satd(difference):
    product = [[sum(HADAMARD[r][k] * difference[k][c] for k in range(4)) for c in range(4)] for r in range(4)]
    transform = [[sum(product[r][k] * HADAMARD[k][c] for k in range(4)) for c in range(4)] for r in range(4)]
    return (sum(abs(value) for row in transform for value in row) + 1) >> 1


class Interpolation(unittest.TestCase):
    def test_horizontal_ramp(self):
        window = ramp_window(8, 8, 8, 0)
        interpolator = Interpolator(window, 8, 8)
        # samples 8 apart: a quarter adds 2, a half 4, three quarters 6
        self.assertEqual(interpolator.predict(0, 0)[0][:3], [48, 56, 64])
        self.assertEqual(interpolator.predict(1, 0)[0][:3], [50, 58, 66])
        self.assertEqual(interpolator.predict(2, 0)[0][:3], [52, 60, 68])
        self.assertEqual(interpolator.predict(3, 0)[0][:3], [54, 62, 70])
        self.assertEqual(interpolator.predict(-2, 0)[0][:3], [44, 52, 60])
        self.assertEqual(interpolator.predict(-1, 0)[0][:3], [46, 54, 62])

    def test_vertical_ramp(self):
        window = ramp_window(8, 8, 0, 8)
        prediction = Interpolator(window, 8, 8).predict(0, 2)
        self.assertEqual([row[0] for row in prediction[:3]], [52, 60, 68])

    def test_two_dimensional_ramp(self):
        window = ramp_window(8, 8, 8, 4)
        prediction = Interpolator(window, 8, 8).predict(2, 2)
        # 8 x + 4 y + 22 for window position (4 + i, 4 + j) and half steps both ways
        self.assertEqual(prediction[0][0], 8 * 4 + 4 * 4 + 22)
        self.assertEqual(prediction[1][2], 8 * 6 + 4 * 5 + 22)

    def test_edge_is_clipped(self):
        row = [0] * 8 + [255] * 16
        window = [list(row) for _ in range(16)]
        prediction = Interpolator(window, 8, 8).predict(2, 0)
        # centres 6, 7 and 8 of an edge between 7 and 8: -2040, 8160 and 18360 before rounding
        self.assertEqual(prediction[0][2:5], [0, 128, 255])

    def test_against_literal_text(self):
        rng = random.Random(7)
        for width, height in ((8, 8), (16, 8), (8, 24)):
            window = [[rng.randint(0, 255) for _ in range(width + 8)] for _ in range(height + 8)]
            interpolator = Interpolator(window, width, height)
            for dx in range(-3, 4):
                for dy in range(-3, 4):
                    prediction = interpolator.predict(dx, dy)
                    for j in range(height):
                        for i in range(width):
                            self.assertEqual(prediction[j][i], literal_sample(window, i, j, dx, dy), (dx, dy, i, j))

    def test_window_fill_round_trip(self):
        window = [[(7 * x + 13 * y) & 0xFF for x in range(24)] for y in range(40)]
        beats = encode_window(window, 16, 32)
        self.assertEqual(len(beats), 1 + 3 * 20)
        self.assertEqual(beats[0], 1 | (3 << 3))
        self.assertEqual(beats[1] & 0xFF, window[0][0])
        self.assertEqual((beats[1] >> 64) & 0xFF, window[1][0])
        self.assertEqual(decode_window(beats, 16, 32), window)


class Hadamard(unittest.TestCase):
    def test_flat_block(self):
        self.assertEqual(block_satd([[1] * 4 for _ in range(4)]), 8)

    def test_two_corners(self):
        # 5 h0 h0' - 3 h3 h3': eight entries of 2 and eight of 8, so 80 halved
        block = [[5, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, -3]]
        self.assertEqual(block_satd(block), 40)

    def test_rounding_of_odd_sum(self):
        # a single 1 gives sixteen entries of 1, so (16 + 1) >> 1 = 8
        self.assertEqual(block_satd([[1, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0]]), 8)
        # three ones give entries 3 (four), 1 (eight) and -1 (four), so (24 + 1) >> 1 = 12
        self.assertEqual(block_satd([[1, 1, 0, 0], [1, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0]]), 12)

    def test_against_matrix_form(self):
        rng = random.Random(11)
        for _ in range(500):
            block = [[rng.randint(-255, 255) for _ in range(4)] for _ in range(4)]
            self.assertEqual(block_satd(block), matrix_satd(block))


class Rate(unittest.TestCase):
    def test_exp_golomb_lengths(self):
        for value, length in ((0, 2), (1, 2), (2, 4), (5, 4), (6, 6), (13, 6), (14, 8), (29, 8), (30, 10)):
            self.assertEqual(exp_golomb_length(value), length, value)

    def test_component_bits(self):
        greater0, greater1 = (10, 20), (30, 40)
        self.assertEqual(component_bits(0, greater0, greater1), 10)
        self.assertEqual(component_bits(-1, greater0, greater1), 20 + 30 + 16)
        self.assertEqual(component_bits(4, greater0, greater1), 20 + 40 + 16 + 16 * 4)
        self.assertEqual(component_bits(-9, greater0, greater1), 20 + 40 + 16 + 16 * 6)

    def test_candidate_rate(self):
        bank = Bank(bank_registers(64, lambda_=16, qp=0, rate_mvd=(10, 20, 30, 40), rate_mvp=(8, 24)))
        # against (0, 0): 140 + 10 + 8 = 158 -> 10; against (4, 0): 10 + 10 + 24 = 44 -> 3
        self.assertEqual(candidate_rate((4, 0), [(0, 0), (4, 0)], bank), (3, 1))
        self.assertEqual(candidate_rate((4, 0), [(4, 0), (4, 0)], bank), (2, 0))

    def test_rate_tie_takes_index_zero(self):
        bank = Bank(bank_registers(64, lambda_=1, qp=0, rate_mvd=(10, 20, 30, 40), rate_mvp=(8, 12)))
        self.assertEqual(candidate_rate((0, 0), [(0, 0), (0, 0)], bank), (0, 0))


class Scaling(unittest.TestCase):
    def test_halving(self):
        # tx = 8192, factor = 128
        self.assertEqual(scale_vector((64, -33), 1, 2), (32, -16))

    def test_negative_distance(self):
        # tx = -16384, factor = -1024
        self.assertEqual(scale_component(100, 4, -1), -400)

    def test_division_toward_zero(self):
        # tx = -2731 (not -2732), factor = (64 tx + 32) >> 6 = -2731
        self.assertEqual(scale_component(256, 64, -6), -2731)

    def test_limits(self):
        self.assertEqual(scale_component(8191, 127, 1), 8191)
        self.assertEqual(scale_component(-8192, 127, 1), -8192)

    def test_unchanged(self):
        self.assertEqual(scale_vector((-77, 5), 3, 3), (-77, 5))
        self.assertEqual(scale_vector((-77, 5), 3, 0), (-77, 5))


def pu_at(x, y, width, height, list_=0, ref=0):
    return PuRecord(x // 8, y // 8, width, height, list_, ref, 0, 0, 0, 0)


def view_of(pu, own, line=None, bank=None):
    bank = bank or Bank(bank_registers(256, 16, 30))
    return NeighborView(pu.ctu, own, {}, line or [{}, {}], bank), bank


def empty_collocated(pu):
    words = [EMPTY] * 32
    return Collocated(pu.ctu, words, lambda: words)


class Predictors(unittest.TestCase):
    # bank distances: list 0 refs 1, 2, 4, 3 and list 1 refs -1, -2, 2, -4

    def test_left_and_above(self):
        pu = pu_at(16, 16, 16, 16)
        own = {(0, 8 * 3 + 1): MotionWord(10, 2, 0, 1), (0, 8 * 1 + 3): MotionWord(-6, 4, 0, 1)}
        view, bank = view_of(pu, own)
        self.assertEqual(predictor_list(pu, bank, view, empty_collocated(pu)), [(10, 2), (-6, 4)])

    def test_equal_above_is_pruned(self):
        pu = pu_at(16, 16, 16, 16)
        own = {(0, 8 * 3 + 1): MotionWord(10, 2, 0, 1), (0, 8 * 1 + 3): MotionWord(10, 2, 0, 1)}
        view, bank = view_of(pu, own)
        self.assertEqual(predictor_list(pu, bank, view, empty_collocated(pu)), [(10, 2), (0, 0)])

    def test_other_list_same_picture(self):
        # list 1 ref 2 has distance 2, like list 0 ref 1
        pu = pu_at(16, 16, 16, 16, list_=0, ref=1)
        own = {(1, 8 * 3 + 1): MotionWord(7, 7, 2, 1)}
        view, bank = view_of(pu, own)
        self.assertEqual(predictor_list(pu, bank, view, empty_collocated(pu)), [(7, 7), (0, 0)])

    def test_above_moves_left_then_rescaled(self):
        # no A block: B0 (ref distance 1) becomes left, the scaled search finds B0 again and prunes it
        pu = pu_at(16, 16, 16, 16)
        own = {(0, 8 * 1 + 4): MotionWord(8, 4, 0, 1), (0, 8 * 1 + 3): MotionWord(64, -33, 1, 1)}
        view, bank = view_of(pu, own)
        self.assertEqual(predictor_list(pu, bank, view, empty_collocated(pu)), [(8, 4), (0, 0)])

    def test_scaled_above_and_temporal(self):
        # B1 at distance 2 scaled to distance 1, then C1 from list 1 at collocated distance -1
        pu = pu_at(16, 16, 16, 16)
        own = {(0, 8 * 1 + 3): MotionWord(64, -33, 1, 1)}
        view, bank = view_of(pu, own)
        words = [EMPTY] * 32
        words[16 + 4 * 1 + 1] = MotionWord(40, 8, 0, 1)
        collocated = Collocated(pu.ctu, words, lambda: words)
        self.assertEqual(predictor_list(pu, bank, view, collocated), [(32, -16), (-40, -8)])

    def test_slice_and_width_hide_neighbors(self):
        pu = pu_at(64, 64, 16, 16)
        line = [{c: MotionWord(5, 5, 0, 1) for c in range(32)}, {c: EMPTY for c in range(32)}]
        bank = Bank(bank_registers(256, 16, 30, slice_start=(1, 1)))
        view = NeighborView(pu.ctu, {}, {(0, 8 * 2 + 7): MotionWord(3, 3, 0, 1)}, line, bank)
        self.assertEqual(predictor_list(pu, bank, view, empty_collocated(pu)), [(0, 0), (0, 0)])
        narrow = Bank(bank_registers(80, 16, 30))
        view = NeighborView(pu.ctu, {}, {}, line, narrow)
        self.assertEqual(view.entry(80, 63, 0), None)
        self.assertEqual(view.entry(79, 63, 0), MotionWord(5, 5, 0, 1))


class Layouts(unittest.TestCase):
    def test_pu_record(self):
        record = PuRecord(3, 5, 16, 8, 1, 2, 1, -1, 2047, 0xA5)
        expected = 3 | 5 << 9 | 1 << 18 | 0 << 21 | 1 << 24 | 2 << 25 | 1 << 27 | 0xFFF << 28 | 0x7FF << 40 | 0xA5 << 52
        self.assertEqual(record.pack(), expected)
        self.assertEqual(PuRecord.unpack(expected), record)

    def test_picture_start(self):
        record = PuRecord(0, 0, 16, 16, 0, 0, 0, 0, 0, 0, pic=1)
        self.assertEqual(record.pack(), 1 << 18 | 1 << 21 | 1 << 60)
        self.assertEqual(PuRecord.unpack(record.pack()), record)
        self.assertEqual(PuRecord.unpack(1 << 60 | 1 << 61).pic, 1)

    def test_write_back(self):
        writeback = WriteBack(9, 17, 64, 8, 1, 3, 1, -8192, 8191, 1)
        expected = 9 | 17 << 9 | 7 << 18 | 1 << 24 | 3 << 25 | 1 << 27 | 0x2000 << 28 | 0x1FFF << 42 | 1 << 56
        self.assertEqual(writeback.pack(), expected)
        self.assertEqual(WriteBack.unpack(expected), writeback)

    def test_result(self):
        result = Result(-1, 2, -3, 4, 1, 5, 30, 0xAB, 1)
        expected = (0x3FFF | 2 << 14 | 0x3FFD << 28 | 4 << 42 | 1 << 56 | 5 << 57 | 30 << 81 | 0xAB << 87
                    | 1 << 95)
        self.assertEqual(result.pack(), expected)
        self.assertEqual(Result.unpack(expected), result)


class Compare(unittest.TestCase):
    def run_pu(self, window, source, lambda_=0):
        pu = PuRecord(0, 0, 8, 8, 0, 0, 0, 5, -3, 0x11)
        bank = Bank(bank_registers(64, lambda_=lambda_, qp=9))
        block = [[0] * 64 for _ in range(64)]
        for j in range(8):
            block[j][:8] = source[j]
        return refine(pu, bank, window, block, [(0, 0), (0, 0)], Counter())

    def test_all_equal_keeps_integer(self):
        window = [[100] * 16 for _ in range(16)]
        result = self.run_pu(window, [[100] * 8 for _ in range(8)])
        self.assertEqual((result.mv_x, result.mv_y, result.cost, result.qp, result.tag), (20, -12, 0, 9, 0x11))

    def test_lower_lane_then_half_winner_on_ties(self):
        # source is the half sample to the right of a horizontal ramp: every dx = 2 position is exact, so
        # lane 2 (2, -2) beats lanes 4 and 7, and the exact quarter positions (2, -3) and (2, -1) lose to it
        window = ramp_window(8, 8, 8, 0)
        source = [[window[4 + j][4 + i] + 4 for i in range(8)] for j in range(8)]
        result = self.run_pu(window, source)
        self.assertEqual((result.mv_x, result.mv_y, result.cost), (22, -14, 0))


class MatchedSource(unittest.TestCase):
    def test_matched_offset_scores_zero(self):
        frame = Frame(64, 64, random.Random(5))
        pu = PuRecord(1, 2, 16, 8, 0, 0, 0, 3, -2, 0)
        frame.match(pu, (1, -2))
        window = frame.reference.window(pu.x + pu.mv_x - 4, pu.y + pu.mv_y - 4, 24, 16)
        interpolator = Interpolator(window, 16, 8)
        source = [row[8:24] for row in frame.source.rows[16:24]]
        self.assertEqual(satd(source, interpolator.predict(1, -2), 16, 8), 0)
        self.assertGreater(satd(source, interpolator.predict(2, -2), 16, 8), 0)


class Banks(unittest.TestCase):
    def test_write_to_bank_in_use_is_dropped(self):
        model = TekapoFme()
        window = [[0] * 40 for _ in range(40)]
        model.reset([0] * 256, encode_window(window, 32, 32), [0] * 16)
        model.control_write(0x40, 0x12345)
        self.assertEqual(model.control_read(0x40), 0x2345)
        model.record(PuRecord(0, 0, 32, 32, 0, 0, 0, 0, 0, 0).pack())
        model.control_write(0x40, 7)
        model.control_write(0x60, 9)
        self.assertEqual(model.control_read(0x01), 0x111)
        self.assertEqual(model.control_read(0x40), 0x2345)
        self.assertEqual(model.control_read(0x60), 9)
        model.wait_results(1)
        model.control_write(0x01, 1)
        self.assertEqual(model.control_read(0x01), 0)
        self.assertEqual(model.control_read(0x02), 1)

    def test_write_back_for_unknown_ctu_is_dropped(self):
        model = TekapoFme()
        model.write_back(WriteBack(0, 0, 8, 8, 0, 0, 1, 4, 4, 1).pack())
        self.assertEqual(model.control_read(0x01), 4)


def ctu_last(ctu_x, ctu_y=0):
    return WriteBack(8 * ctu_x, 8 * ctu_y, 8, 8, 1, 0, 0, 0, 0, 1).pack()


class OneCtuPictures(unittest.TestCase):
    # Flat sources of value 1, 2, 3, ... against an all-zero window and lambda 0: a 16 x 16 PU costs 128 times the
    # value of the source block that it is scored against.
    def model_of(self, ctus, width=64):
        model = TekapoFme()
        source = []
        for number in range(ctus):
            source.extend(encode_source([[number + 1] * 64 for _ in range(64)]))
        window = [[0] * 24 for _ in range(24)]
        model.reset(source, encode_window(window, 16, 16) * ctus, [0] * 16 * ctus)
        model.control_write(0x42, width)
        return model

    def record(self, model, ctu_x=0, pic=1):
        return model.record(PuRecord(8 * ctu_x, 0, 16, 16, 0, 0, 0, 0, 0, 0, pic=pic).pack())

    def test_picture_start_counts_a_ctu(self):
        model = self.model_of(3)
        for _ in range(3):
            index = self.record(model)
            model.write_back(ctu_last(0))
            model.wait_results(index + 1)
        self.assertEqual([result.cost for result in model.results], [128, 256, 384])
        self.assertEqual(model.ctu_number, 2)
        self.assertEqual(model.control_read(0x01), 0)

    def test_without_picture_start_one_ctu(self):
        model = self.model_of(2)
        self.record(model)
        model.write_back(ctu_last(0))
        self.record(model, pic=0)
        self.assertEqual([result.cost for result in model.results], [128, 128])
        self.assertEqual(model.ctu_number, 0)

    def test_late_write_back_goes_to_the_older_ctu(self):
        # each switch is at a row start and waits for the previous picture's ctu_last, sent after the new record
        model = self.model_of(3)
        self.record(model)
        self.record(model)
        self.assertIsNone(model.results[1])
        model.write_back(ctu_last(0))
        self.assertEqual(model.results[1].cost, 256)
        self.record(model)
        self.assertIsNone(model.results[2])
        model.write_back(ctu_last(0))
        self.assertEqual(model.results[2].cost, 384)
        self.assertEqual(model.control_read(0x01), 0x110)
        model.write_back(ctu_last(0))
        model.wait_results(3)
        self.assertEqual(model.control_read(0x01), 0)
        self.assertTrue(all(buffer.complete for buffer in model.store.buffers))

    def test_record_for_waiting_ctu_is_held(self):
        # pictures two CTUs wide: CTU 2 at (0, 0) waits for CTU 1; its own record finds CTU 0 there, complete
        model = self.model_of(3, width=128)
        self.record(model, 0)
        model.write_back(ctu_last(0))
        self.record(model, 1, pic=0)
        self.record(model, 0)
        self.assertIsNotNone(model.pending)
        own = WriteBack(0, 0, 8, 8, 0, 1, 1, 12, -4, 0)
        model.write_back(own.pack())
        self.assertEqual(model.held, [own])
        model.write_back(ctu_last(1))
        self.assertIsNone(model.pending)
        self.assertEqual(model.held, [])
        buffer = model.store.buffer_of((0, 0))
        self.assertEqual(buffer.number, 2)
        self.assertEqual(buffer.words[(0, 0)], own.word)
        self.assertEqual(model.sticky, 0)


class BufferAge(unittest.TestCase):
    def test_older_until_its_ctu_last(self):
        store = MotionStore()
        store.buffers[1].recycle((0, 0), 4)
        store.buffers[0].recycle((0, 0), 5)
        self.assertIs(store.buffer_of((0, 0)), store.buffers[1])
        store.buffers[1].complete = True
        self.assertIs(store.buffer_of((0, 0)), store.buffers[0])
        self.assertIsNone(store.buffer_of((1, 0)))


class PictureRecords(unittest.TestCase):
    def test_first_record_of_each_picture(self):
        session = Session("records", 1, 4)
        for picture in range(2):
            session.start_picture(Frame(64, 64, session.rng))
            session.record(PuRecord(0, 0, 8, 8, 0, 0, 0, 0, 0, 0))
            if picture == 0:
                session.record(PuRecord(1, 0, 8, 8, 0, 0, 0, 0, 0, 0))
                session.write_back(WriteBack(0, 0, 8, 8, 0, 0, 0, 0, 0, 1))
        session.record(PuRecord(0, 1, 8, 8, 0, 0, 0, 0, 0, 0), writeback_same_edge=True)
        with self.assertRaises(RuntimeError):
            session.record(PuRecord(1, 1, 8, 8, 0, 0, 0, 0, 0, 0))
        session.write_back(WriteBack(0, 1, 8, 8, 0, 0, 0, 0, 0, 0))
        items = session.phase.items
        records = [(kind, PuRecord.unpack(payload).pic) for kind, payload, _ in items if kind != WRITEBACK]
        self.assertEqual(records, [(RECORD, 1), (RECORD, 0), (RECORD, 1), (RECORD_WITH_WRITEBACK, 0)])
        self.assertEqual(items[-1][0], WRITEBACK)


if __name__ == "__main__":
    unittest.main()
