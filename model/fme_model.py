import math
from collections import Counter

from arithmetic import (
    COST_LIMIT, HALF_OFFSETS, QUARTER_STEPS, Interpolator, candidate_rate, satd, to_signed,
)
from fills import COLLOCATED_BEATS, SOURCE_BEATS, decode_collocated, decode_source, decode_window, window_beat_count
from motion import Collocated, MotionStore, NeighborView, predictor_list
from records import PuRecord, Result, WriteBack

ID_VALUE = 0x464D4501

ADDRESS_ID = 0x00
ADDRESS_STATUS = 0x01
ADDRESS_RESULT_COUNT = 0x02
ADDRESS_TURNAROUND_MAX = 0x03
ADDRESS_PU_CYCLES_MAX = 0x04
ADDRESS_LANES = 0x05
ADDRESS_BANK_SELECT = 0x10
BANK_BASES = (0x40, 0x60)

LAMBDA, QP, PICTURE_WIDTH, SLICE_START = 0, 1, 2, 3
DISTANCE_L0, DISTANCE_L1, COL_DISTANCE_L0, COL_DISTANCE_L1 = 4, 5, 6, 7
RATE_MVD, RATE_MVP = 8, 9
BANK_MASKS = (0xFFFF, 0x3F, 0x1FFF, 0x3F3F, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF)

# upper bounds in core cycles, used only to decide whether a PU is surely still in flight
CONTROL_ACCESS_CYCLES = 80
WRITEBACK_EXTRA_CYCLES = 16


# an outcome that depends on timing the sequence leaves open
class Ambiguous(Exception):
    pass


class Bank:
    def __init__(self, registers=None):
        self.registers = list(registers) if registers else [0] * len(BANK_MASKS)

    def copy(self):
        return Bank(self.registers)

    def byte(self, offset, index):
        return (self.registers[offset] >> (8 * index)) & 0xFF

    @property
    def lambda_(self):
        return self.registers[LAMBDA]

    @property
    def qp(self):
        return self.registers[QP]

    @property
    def picture_width(self):
        return self.registers[PICTURE_WIDTH]

    @property
    def slice_column(self):
        return self.registers[SLICE_START] & 0x3F

    @property
    def slice_row(self):
        return (self.registers[SLICE_START] >> 8) & 0x3F

    @property
    def distance(self):
        return [[to_signed(self.byte(DISTANCE_L0 + list_, r), 8) for r in range(4)] for list_ in range(2)]

    @property
    def col_distance(self):
        return [[to_signed(self.byte(COL_DISTANCE_L0 + list_, r), 8) for r in range(4)] for list_ in range(2)]

    @property
    def greater0(self):
        return (self.byte(RATE_MVD, 0), self.byte(RATE_MVD, 1))

    @property
    def greater1(self):
        return (self.byte(RATE_MVD, 2), self.byte(RATE_MVD, 3))

    @property
    def predictor_flag(self):
        return (self.byte(RATE_MVP, 0), self.byte(RATE_MVP, 1))


def refine(pu, bank, window, source_block, predictors, stats):
    interpolator = Interpolator(window, pu.width, pu.height)
    left, top = pu.x & 63, pu.y & 63
    source = [row[left:left + pu.width] for row in source_block[top:top + pu.height]]
    base_x, base_y = 4 * pu.mv_x, 4 * pu.mv_y

    def cost(offset):
        prediction = interpolator.predict(offset[0], offset[1])
        distortion = satd(source, prediction, pu.width, pu.height)
        rate, index = candidate_rate((base_x + offset[0], base_y + offset[1]), predictors, bank)
        return min(distortion + rate, COST_LIMIT), index

    best_offset = (0, 0)
    best_cost, best_index = cost(best_offset)
    winner = "integer"
    for lane, offset in enumerate(HALF_OFFSETS):
        value, index = cost(offset)
        if value < best_cost:
            best_offset, best_cost, best_index, winner = offset, value, index, f"half lane {lane}"
    half = best_offset
    for lane, step in enumerate(QUARTER_STEPS):
        offset = (half[0] + step[0], half[1] + step[1])
        value, index = cost(offset)
        if value < best_cost:
            best_offset, best_cost, best_index, winner = offset, value, index, f"quarter lane {lane}"
    stats[f"winner {winner}"] += 1
    stats[f"predictor index {best_index}"] += 1
    predictor = predictors[best_index]
    return Result(
        mv_x=base_x + best_offset[0], mv_y=base_y + best_offset[1],
        mvp_x=predictor[0], mvp_y=predictor[1], mvp_index=best_index,
        cost=best_cost, qp=bank.qp, tag=pu.tag, list_=pu.list_,
    )


class TekapoFme:
    def __init__(self, lanes=8, stall_free=True):
        self.lanes = lanes
        self.stall_free = stall_free
        self.stats = Counter()
        self.reset([], [], [])

    def reset(self, source, reference, collocated):
        self.source_stream = source
        self.reference_stream = reference
        self.collocated_stream = collocated
        self.reference_position = 0
        self.source_blocks = {}
        self.collocated_words = {}
        self.banks = [Bank(), Bank()]
        self.sticky = 0
        self.store = MotionStore()
        self.ctu_number = -1
        self.previous_ctu = None
        self.records = []
        self.results = []
        self.pending = None
        self.held = []
        self.waited = 0
        self.elapsed = 0

    # streams

    def source_block(self, number):
        if number not in self.source_blocks:
            beats = self.source_stream[SOURCE_BEATS * number:SOURCE_BEATS * (number + 1)]
            if len(beats) < SOURCE_BEATS:
                raise RuntimeError(f"source fill of CTU {number} missing")
            self.source_blocks[number] = decode_source(beats)
        return self.source_blocks[number]

    def collocated_block(self, number):
        if number not in self.collocated_words:
            beats = self.collocated_stream[COLLOCATED_BEATS * number:COLLOCATED_BEATS * (number + 1)]
            if len(beats) < COLLOCATED_BEATS:
                raise RuntimeError(f"collocated fill of CTU {number} missing")
            self.collocated_words[number] = decode_collocated(beats)
        return self.collocated_words[number]

    def next_window(self, pu):
        count = window_beat_count(pu.width, pu.height)
        beats = self.reference_stream[self.reference_position:self.reference_position + count]
        if len(beats) < count:
            raise RuntimeError(f"reference window of PU {len(self.records) - 1} missing")
        self.reference_position += count
        return decode_window(beats, pu.width, pu.height)

    # timing bounds

    def flight_state(self):
        if not self.records or self.waited >= len(self.records):
            return "done"
        if self.pending is not None:
            return "flight"
        last = self.records[-1]
        if self.elapsed < last.width * last.height // 2 + 20:
            return "flight"
        return "unknown"

    def spend(self, cycles):
        self.elapsed += cycles if self.stall_free else math.inf

    def bank_in_use(self, bank):
        state = self.flight_state()
        if state == "unknown" and self.records[-1].bank == bank:
            raise Ambiguous(f"bank {bank} may or may not still be in use")
        return state == "flight" and self.records[-1].bank == bank

    # sequence items

    def record(self, payload):
        if self.pending is not None:
            raise RuntimeError("record offered while the previous PU waits for a write-back")
        pu = PuRecord.unpack(payload)
        index = len(self.records)
        self.records.append(pu)
        self.results.append(None)
        window = self.next_window(pu)
        new_ctu = pu.ctu != self.previous_ctu or pu.pic == 1
        if new_ctu:
            self.ctu_number += 1
            self.previous_ctu = pu.ctu
        number = self.ctu_number
        own_buffer = self.store.buffers[number % 2]
        left_buffer = self.store.buffers[1 - number % 2]
        if not new_ctu and own_buffer.tag != pu.ctu:
            raise RuntimeError(f"PU {index} CTU {pu.ctu} has no buffer")
        job = {
            "index": index, "pu": pu, "bank": self.banks[pu.bank].copy(), "window": window,
            "own": {} if new_ctu else dict(own_buffer.words), "left": dict(left_buffer.words),
            "number": number, "new_ctu": new_ctu,
        }
        self.elapsed = 0
        if new_ctu and not self.store.switch_ready(number, pu.ctu):
            self.pending = job
            self.stats["CTU switch waits for ctu_last"] += 1
        else:
            self.start(job)
        return index

    def start(self, job):
        pu, number = job["pu"], job["number"]
        if job["new_ctu"]:
            self.store.complete_switch(number, pu.ctu)
            for writeback in self.held:
                self.store.write(writeback)
            self.held = []
        view = NeighborView(pu.ctu, job["own"], job["left"], self.store.line, job["bank"])
        collocated = Collocated(pu.ctu, self.collocated_block(number), lambda: self.collocated_block(number + 1))
        predictors = predictor_list(pu, job["bank"], view, collocated, self.stats)
        source = self.source_block(number)
        self.results[job["index"]] = refine(pu, job["bank"], job["window"], source, predictors, self.stats)

    def write_back(self, payload):
        writeback = WriteBack.unpack(payload)
        buffer = self.store.buffer_of(writeback.ctu)
        waiting = self.pending is not None and writeback.ctu == self.previous_ctu
        if waiting and (buffer is None or buffer.complete):
            # for the CTU whose switch is still waiting: written once the switch is done
            self.held.append(writeback)
        elif not self.store.write(writeback):
            self.sticky |= 4
            self.stats["write-back dropped"] += 1
        if self.pending is not None:
            job = self.pending
            if self.store.switch_ready(job["number"], job["pu"].ctu):
                self.pending = None
                self.start(job)
                self.elapsed = 0
        self.spend(2 * (writeback.width // 8) * (writeback.height // 8) + WRITEBACK_EXTRA_CYCLES)

    def wait_results(self, count):
        if count > len(self.results) or any(r is None for r in self.results[:count]):
            raise RuntimeError(f"waiting for {count} results that cannot all arrive")
        self.waited = max(self.waited, count)

    def idle(self, cycles):
        self.spend(cycles)

    def control_write(self, address, data):
        self.spend(CONTROL_ACCESS_CYCLES)
        if address == ADDRESS_STATUS:
            self.sticky &= ~(data & 7)
            return
        for bank, base in enumerate(BANK_BASES):
            offset = address - base
            if 0 <= offset < len(BANK_MASKS):
                if self.bank_in_use(bank):
                    self.sticky |= 1 << bank
                    self.stats["bank write dropped"] += 1
                else:
                    self.banks[bank].registers[offset] = data & BANK_MASKS[offset]

    def control_read(self, address):
        self.spend(CONTROL_ACCESS_CYCLES)
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_LANES:
            return self.lanes
        if address == ADDRESS_BANK_SELECT:
            return self.records[-1].bank if self.records else 0
        if address in (ADDRESS_STATUS, ADDRESS_RESULT_COUNT):
            state = self.flight_state()
            if state == "unknown":
                raise Ambiguous("a PU may or may not still be in flight")
            in_flight = state == "flight"
            if address == ADDRESS_RESULT_COUNT:
                return (len(self.records) - in_flight) & 0xFFFFFFFF
            value = self.sticky
            if in_flight:
                value |= (1 << (4 + self.records[-1].bank)) | 0x100
            return value
        if address in (ADDRESS_TURNAROUND_MAX, ADDRESS_PU_CYCLES_MAX):
            raise Ambiguous("performance registers depend on timing")
        for bank, base in enumerate(BANK_BASES):
            offset = address - base
            if 0 <= offset < len(BANK_MASKS):
                return self.banks[bank].registers[offset]
        return 0
