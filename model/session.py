import random
from dataclasses import dataclass, replace

from arithmetic import Interpolator, clip
from fme_model import (
    ADDRESS_STATUS, BANK_BASES, COL_DISTANCE_L0, DISTANCE_L0, LAMBDA, PICTURE_WIDTH, QP, RATE_MVD, RATE_MVP,
    SLICE_START, TekapoFme,
)
from motion import EMPTY
from pictures import collocated_field, collocated_fill, motion_field, moved, source_fill, texture, window_fill
from records import MotionWord, PuRecord, WriteBack

RECORD = 0x01
WRITEBACK = 0x02
WAIT = 0x03
CONTROL_WRITE = 0x04
CONTROL_READ = 0x05
IDLE = 0x06
WRITEBACK_BEFORE_RECORD = 0x07
RECORD_BEFORE_WRITEBACK = 0x08
CONTROL_RESET = 0x09
CORE_RESET = 0x0A
END_PHASE = 0x0B
FIGURE = 0x0C
TURNAROUND = 0x0D
RECORD_WITH_WRITEBACK = 0x0E

# figure item payload
FIGURE_PU16 = 1
FIGURE_TURNAROUND = 2


def pack_bytes(values):
    return sum((value & 0xFF) << (8 * index) for index, value in enumerate(values))


def bank_registers(width, lambda_, qp, slice_start=(0, 0), distances=((1, 2, 4, 3), (-1, -2, 2, -4)),
                   col_distances=((1, 3, -2, 4), (-1, 2, -3, 5)), rate_mvd=(12, 20, 16, 24), rate_mvp=(14, 18)):
    registers = [0] * 10
    registers[LAMBDA] = lambda_
    registers[QP] = qp
    registers[PICTURE_WIDTH] = width
    registers[SLICE_START] = slice_start[0] | (slice_start[1] << 8)
    for list_ in range(2):
        registers[DISTANCE_L0 + list_] = pack_bytes(distances[list_])
        registers[COL_DISTANCE_L0 + list_] = pack_bytes(col_distances[list_])
    registers[RATE_MVD] = pack_bytes(rate_mvd)
    registers[RATE_MVP] = pack_bytes(rate_mvp)
    return registers


class Phase:
    def __init__(self):
        self.items = []
        self.source = []
        self.reference = []
        self.collocated = []
        self.results = []
        self.records = []


class Session:
    def __init__(self, name, seed, lanes=8, stall_free=True, stalls=0):
        self.name = name
        self.rng = random.Random(seed)
        self.model = TekapoFme(lanes, stall_free)
        self.stalls = stalls
        self.phases = []
        self.expected_next = None
        self.picture_start = False
        self.new_phase()

    @property
    def phase(self):
        return self.phases[-1]

    def new_phase(self):
        phase = Phase()
        self.phases.append(phase)
        self.model.reset(phase.source, phase.reference, phase.collocated)
        phase.results = self.model.results
        phase.records = self.model.records

    def item(self, kind, payload, comment=""):
        if self.expected_next is not None and kind not in self.expected_next:
            raise RuntimeError(f"item {kind:#x} cannot follow the previous one")
        self.expected_next = None
        self.phase.items.append((kind, payload, comment))

    # control port

    def control_write(self, address, data, comment=""):
        self.item(CONTROL_WRITE, (address << 32) | (data & 0xFFFFFFFF), comment or f"write {address:#04x}")
        self.model.control_write(address, data)

    def control_read(self, address, comment=""):
        expected = self.model.control_read(address)
        self.item(CONTROL_READ, (address << 32) | expected, comment or f"read {address:#04x}")
        return expected

    def write_bank(self, bank, registers):
        for offset, value in enumerate(registers):
            self.control_write(BANK_BASES[bank] + offset, value, f"bank {bank} register {offset}")

    def clear_status(self, bits):
        self.control_write(ADDRESS_STATUS, bits, "clear status")

    def control_reset(self, cycles, abandoned_address, abandoned_write=None):
        # the abandoned access may or may not be carried out, so it must change nothing
        self.item(CONTROL_RESET, cycles, "control reset in the next access")
        self.model.idle(5 * cycles)
        if abandoned_write is None:
            self.item(CONTROL_READ, (abandoned_address << 32) | self.model.control_read(abandoned_address),
                      "abandoned read")
        else:
            bank = (abandoned_address >> 5) & 1
            if self.model.control_read(abandoned_address) != abandoned_write or self.model.bank_in_use(bank):
                raise RuntimeError("an abandoned write must leave the register and the status as they are")
            self.item(CONTROL_WRITE, (abandoned_address << 32) | abandoned_write, "abandoned write")
            self.model.control_write(abandoned_address, abandoned_write)

    # links

    # the following write-back at the next edge (writeback_next) or at the record's own edge (writeback_same_edge)
    def record(self, pu, writeback_next=False, writeback_same_edge=False):
        if self.picture_start:
            pu = replace(pu, pic=1)
            self.picture_start = False
        self.phase.reference.extend(window_fill(self.current_frame.reference, pu))
        kind = RECORD
        if writeback_next:
            kind = RECORD_BEFORE_WRITEBACK
        if writeback_same_edge:
            kind = RECORD_WITH_WRITEBACK
        index = len(self.model.records)
        self.item(kind, pu.pack(), f"pu {index} {pu.width}x{pu.height} at {pu.x},{pu.y} list {pu.list_} "
                                   f"ref {pu.ref} bank {pu.bank} mv {pu.mv_x},{pu.mv_y}"
                                   f"{', picture start' if pu.pic else ''}")
        self.model.record(pu.pack())
        if writeback_next or writeback_same_edge:
            self.expected_next = (WRITEBACK,)
        return index

    def write_back(self, writeback, record_next=False):
        kind = WRITEBACK_BEFORE_RECORD if record_next else WRITEBACK
        self.item(kind, writeback.pack(), f"write-back {writeback.width}x{writeback.height} at "
                                          f"{8 * writeback.x8},{8 * writeback.y8} list {writeback.list_} "
                                          f"inter {writeback.inter}{' ctu_last' if writeback.ctu_last else ''}")
        self.model.write_back(writeback.pack())
        if record_next:
            self.expected_next = (RECORD, RECORD_BEFORE_WRITEBACK)

    def wait(self, count):
        self.item(WAIT, count, f"wait for {count} results")
        self.model.wait_results(count)

    def wait_all(self):
        self.wait(len(self.model.records))

    def idle(self, cycles):
        self.item(IDLE, cycles, "idle")
        self.model.idle(cycles)

    def start_picture(self, frame):
        self.current_frame = frame
        self.picture_start = True
        for ctu in frame.ctus:
            self.phase.source.extend(source_fill(frame.source, ctu))
            self.phase.collocated.extend(collocated_fill(frame.collocated, ctu))

    def spare_window(self, pu):
        # fetched ahead for a record that is never issued
        self.phase.reference.extend(window_fill(self.current_frame.reference, pu))

    def core_reset(self, cycles, collocated_delay=0):
        # the collocated fill restarts collocated_delay falling edges after the release, the others at once
        if not (0 <= cycles < 1 << 16 and 0 <= collocated_delay < 1 << 16):
            raise ValueError("reset length and collocated delay are 16-bit fields")
        comment = "core reset" + (f", collocated fill {collocated_delay} cycles late" if collocated_delay else "")
        self.item(CORE_RESET, cycles | (collocated_delay << 16), comment)
        self.new_phase()

    def end_phase(self):
        if self.model.waited < len(self.model.records):
            self.wait_all()
        self.item(END_PHASE, 0, "end of phase")

    def figure(self, flags):
        names = [name for bit, name in ((FIGURE_PU16, "16x16 PU cycles"), (FIGURE_TURNAROUND, "turnaround by size"))
                 if flags & bit]
        self.item(FIGURE, flags, f"print {' and '.join(names)}")

    def turnaround(self, pu):
        # the register is cleared by each read, so this reads the turnaround of the one PU
        count = len(self.model.records)
        self.item(TURNAROUND, count | (pu.width << 16) | (pu.height << 24), f"turnaround of pu {count - 1}")
        self.model.wait_results(count)


class Frame:
    def __init__(self, width, height, rng, spread=6):
        self.width = width
        self.height = height
        self.reference = texture(width, height, rng)
        self.motion = motion_field(width, height, rng, spread)
        self.source = moved(self.reference, self.motion, rng)
        self.collocated = collocated_field(width, height, rng)
        self.ctus = [(cx, cy) for cy in range((height + 63) // 64) for cx in range((width + 63) // 64)]

    def true_motion(self, x, y):
        return self.motion[(x >> 4, y >> 4)]

    def match(self, pu, offset):
        # the PU's source becomes its prediction at one offset, whose SATD is then 0
        window = self.reference.window(pu.x + pu.mv_x - 4, pu.y + pu.mv_y - 4, pu.width + 8, pu.height + 8)
        prediction = Interpolator(window, pu.width, pu.height).predict(*offset)
        for row, samples in enumerate(prediction):
            self.source.rows[pu.y + row][pu.x:pu.x + pu.width] = samples


@dataclass
class PlannedPu:
    x: int
    y: int
    width: int
    height: int
    searched: bool = True
    last: bool = False

    @property
    def ctu(self):
        return (self.x >> 6, self.y >> 6)


@dataclass
class Entry:
    planned: PlannedPu
    frame: Frame
    index: object = None
    words: object = None


class Coder:
    def __init__(self, session, policy="late", intra=0.1, bi=0.15, other_ref=0.1, skipped_intra=0.35,
                 turnaround=False):
        self.session = session
        self.model = session.model
        self.rng = session.rng
        self.policy = policy
        self.intra = intra
        self.bi = bi
        self.other_ref = other_ref
        self.skipped_intra = skipped_intra
        self.turnaround = turnaround
        self.all_intra = set()
        self.marker_only = set()
        self.queue = []
        self.started = {}

    def make_record(self, planned, frame, bank, list_=None, ref=None, jitter=0.3):
        qx, qy = frame.true_motion(planned.x + planned.width // 2, planned.y + planned.height // 2)
        mv_x, mv_y = (qx + 2) >> 2, (qy + 2) >> 2
        if self.rng.random() < jitter:
            mv_x += self.rng.choice((-1, 1))
        if self.rng.random() < jitter:
            mv_y += self.rng.choice((-1, 1))
        return PuRecord(
            x8=planned.x // 8, y8=planned.y // 8, width=planned.width, height=planned.height,
            list_=self.rng.randint(0, 1) if list_ is None else list_,
            ref=self.rng.randint(0, 3) if ref is None else ref,
            bank=bank, mv_x=clip(-2047, 2047, mv_x), mv_y=clip(-2047, 2047, mv_y),
            tag=len(self.model.records) & 0xFF,
        )

    def search(self, planned, frame, bank, list_=None, ref=None, writeback_next=False, settle=True, record=None):
        # settle: write back before the record (prompt) or right after it (late)
        if record is None:
            record = self.make_record(planned, frame, bank, list_, ref)
        if settle and self.policy == "prompt" and self.model.records:
            self.session.wait(len(self.model.records))
            self.flush()
        index = self.session.record(record, writeback_next)
        self.started.setdefault((frame, planned.ctu), index)
        if settle and self.policy == "late" and not writeback_next:
            self.flush()
        self.queue.append(Entry(planned, frame, index))
        if self.turnaround and not writeback_next:
            self.session.turnaround(record)
        return index

    def skip(self, planned, frame):
        self.queue.append(Entry(planned, frame))

    def code_ctu(self, frame, plan, bank, hooks=None):
        plan[-1].last = True
        for position, planned in enumerate(plan):
            if hooks and position in hooks:
                hooks[position]()
            if planned.searched:
                self.search(planned, frame, bank(position) if callable(bank) else bank)
            else:
                self.skip(planned, frame)

    def ready(self, entry):
        # a CTU's write-backs wait until one of its PUs has sent its result, so its CTU switch is over
        first = self.started.get((entry.frame, entry.planned.ctu))
        if first is None or (first >= len(self.model.records) - 1 and first >= self.model.waited):
            return False
        return entry.index is None or self.model.results[entry.index] is not None

    def flush(self, limit=None):
        emitted = 0
        while self.queue and self.ready(self.queue[0]) and (limit is None or emitted < limit):
            entry = self.queue.pop(0)
            for writeback in self.decide(entry):
                self.session.write_back(writeback)
            emitted += 1

    def finish(self):
        self.flush()
        if self.queue:
            self.session.wait_all()
            self.flush()
        if self.queue:
            raise RuntimeError("write-backs left that can never be sent")

    def words_for(self, entry):
        rng = self.rng
        words = [EMPTY, EMPTY]
        if entry.planned.ctu in self.all_intra:
            return words
        if entry.index is not None:
            result = self.model.results[entry.index]
            record = self.model.records[entry.index]
            chosen = record.list_
            vector = (result.mv_x, result.mv_y)
            roll = rng.random()
            if roll < self.intra:
                return words
            if roll < self.intra + self.bi:
                mirror = (clip(-8000, 8000, -vector[0] + rng.randint(-8, 8)),
                          clip(-8000, 8000, -vector[1] + rng.randint(-8, 8)))
                words[1 - chosen] = MotionWord(mirror[0], mirror[1], rng.randint(0, 3), 1)
                ref = record.ref
            elif roll < self.intra + self.bi + self.other_ref:
                ref = (record.ref + rng.randint(1, 3)) % 4
            else:
                ref = record.ref
            words[chosen] = MotionWord(vector[0], vector[1], ref, 1)
            return words
        if rng.random() < self.skipped_intra:
            return words
        qx, qy = entry.frame.true_motion(entry.planned.x, entry.planned.y)
        uses = rng.choice(((1, 0), (0, 1), (1, 1)))
        for list_ in range(2):
            if uses[list_]:
                sign = 1 if list_ == 0 else rng.choice((1, -1))
                words[list_] = MotionWord(sign * qx + rng.randint(-3, 3), sign * qy + rng.randint(-3, 3),
                                          rng.randint(0, 3), 1)
        return words

    def decide(self, entry):
        planned = entry.planned
        if planned.ctu in self.marker_only:
            # an all-intra CTU sends only its last record, an 8 x 8 block without inter motion
            if not planned.last:
                return []
            ctu_x, ctu_y = planned.ctu
            return [WriteBack(x8=8 * ctu_x, y8=8 * ctu_y, width=8, height=8, list_=1, ref=0, inter=0, mv_x=0, mv_y=0,
                              ctu_last=1)]
        words = entry.words if entry.words is not None else self.words_for(entry)
        return [
            WriteBack(
                x8=planned.x // 8, y8=planned.y // 8, width=planned.width, height=planned.height,
                list_=list_, ref=words[list_].ref, inter=words[list_].inter,
                mv_x=words[list_].mv_x, mv_y=words[list_].mv_y,
                ctu_last=int(planned.last and list_ == 1),
            )
            for list_ in range(2)
        ]


def z_order_grid(ctu, size):
    count = 64 // size
    cells = []
    for index in range(count * count):
        bx = by = 0
        for bit in range(3):
            bx |= ((index >> (2 * bit)) & 1) << bit
            by |= ((index >> (2 * bit + 1)) & 1) << bit
        if bx < count and by < count:
            cells.append(PlannedPu(64 * ctu[0] + size * bx, 64 * ctu[1] + size * by, size, size))
    return cells


def quadtree(rng, ctu, width, height, split=(0.7, 0.55, 0.4), amp=0.25):
    pus = []

    def visit(x, y, size):
        if x >= width or y >= height:
            return
        inside = x + size <= width and y + size <= height
        depth = {64: 0, 32: 1, 16: 2}.get(size)
        if size > 8 and (not inside or rng.random() < split[depth]):
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    visit(x + dx, y + dy, half)
            return
        pus.extend(PlannedPu(*shape) for shape in partition(rng, x, y, size, amp))

    visit(64 * ctu[0], 64 * ctu[1], 64)
    return pus


def partition(rng, x, y, size, amp):
    if size == 8:
        return [(x, y, 8, 8)]
    half, quarter = size // 2, size // 4
    roll = rng.random()
    if size >= 32 and roll < amp:
        return rng.choice((
            [(x, y, size, quarter), (x, y + quarter, size, size - quarter)],
            [(x, y, size, size - quarter), (x, y + size - quarter, size, quarter)],
            [(x, y, quarter, size), (x + quarter, y, size - quarter, size)],
            [(x, y, size - quarter, size), (x + size - quarter, y, quarter, size)],
        ))
    if roll < 0.6:
        return [(x, y, size, size)]
    if roll < 0.8:
        return [(x, y, size, half), (x, y + half, size, half)]
    return [(x, y, half, size), (x + half, y, half, size)]


def choose_searched(rng, plan, fraction, largest_area=4096, first=False):
    # every CTU keeps at least one searched PU
    for planned in plan:
        planned.searched = planned.width * planned.height <= largest_area and rng.random() < fraction
    if first:
        plan[0].searched = True
    if not any(planned.searched for planned in plan):
        smallest = min(plan, key=lambda p: p.width * p.height)
        smallest.searched = True
    return plan
