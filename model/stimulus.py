from collections import Counter
from dataclasses import replace

from arithmetic import HALF_OFFSETS, QUARTER_STEPS, component_bits
from fills import decode_window
from fme_model import (
    ADDRESS_BANK_SELECT, ADDRESS_ID, ADDRESS_LANES, ADDRESS_RESULT_COUNT, ADDRESS_STATUS, BANK_BASES, LAMBDA, QP,
    Bank, refine,
)
from motion import EMPTY
from pictures import window_fill
from records import MotionWord, PuRecord, WriteBack
from session import (
    FIGURE_PU16, FIGURE_TURNAROUND, Coder, Frame, PlannedPu, Session, bank_registers, choose_searched, quadtree,
    z_order_grid,
)


def opening_checks(session):
    session.control_read(ADDRESS_ID)
    session.control_read(ADDRESS_LANES)
    session.control_read(ADDRESS_STATUS)
    session.control_read(ADDRESS_BANK_SELECT)


def closing_checks(session):
    session.wait_all()
    session.control_read(ADDRESS_RESULT_COUNT)
    session.control_read(ADDRESS_STATUS)


def random_plan(session, ctu, frame, fraction, largest_area, first=False, split=(0.6, 0.45, 0.3)):
    plan = quadtree(session.rng, ctu, frame.width, frame.height, split=split)
    return choose_searched(session.rng, plan, fraction, largest_area, first)


# sustained 16 x 16 PUs with write-backs one record late, then the figures
def workload(lanes):
    session = Session("workload", 101, lanes)
    opening_checks(session)
    frame = Frame(192, 64, session.rng)
    session.write_bank(0, bank_registers(192, lambda_=120, qp=30))
    session.start_picture(frame)
    coder = Coder(session, "late")
    for ctu in frame.ctus:
        coder.code_ctu(frame, z_order_grid(ctu, 16), 0)
    coder.finish()
    closing_checks(session)
    session.figure(FIGURE_PU16)
    session.end_phase()
    return session


# every width and every height from 8 to 64 at least once, the squares 8, 16 and 64, and 8 x 16 and 16 x 8
SIZE_PLANS = (
    ((0, 0, 64, 64),),
    ((0, 0, 64, 8), (0, 8, 8, 56), (8, 8, 16, 56), (24, 8, 40, 32)),
    ((0, 0, 56, 16), (56, 0, 8, 16), (0, 16, 24, 48), (24, 16, 32, 40), (56, 16, 8, 8), (24, 56, 32, 8)),
    ((0, 0, 48, 24), (48, 0, 16, 16), (48, 16, 16, 8)),
)


# every size, with the turnaround of each PU read on its own
def sizes(lanes):
    session = Session("sizes", 202, lanes)
    opening_checks(session)
    frame = Frame(128, 128, session.rng)
    session.write_bank(0, bank_registers(128, lambda_=203, qp=32, rate_mvd=(11, 27, 13, 31), rate_mvp=(12, 21)))
    session.start_picture(frame)
    coder = Coder(session, "late", turnaround=True)
    for ctu, shapes in zip(frame.ctus, SIZE_PLANS):
        plan = [PlannedPu(64 * ctu[0] + x, 64 * ctu[1] + y, w, h) for x, y, w, h in shapes]
        coder.code_ctu(frame, plan, 0)
    coder.finish()
    closing_checks(session)
    session.figure(FIGURE_TURNAROUND)
    session.end_phase()
    return session


# random quadtrees, run with random stalls on every port
def stalls(lanes):
    session = Session("stalls", 303, lanes, stall_free=False, stalls=7)
    opening_checks(session)
    frame = Frame(128, 128, session.rng)
    session.write_bank(0, bank_registers(128, lambda_=91, qp=28))
    session.start_picture(frame)
    coder = Coder(session, "late")
    for ctu in frame.ctus:
        coder.code_ctu(frame, random_plan(session, ctu, frame, 0.5, 256, first=True), 0)
    coder.finish()
    closing_checks(session)
    session.end_phase()
    return session


# Core reset while a 64 x 64 PU runs and the next window fills, with the collocated fill idle after a whole block.
# Source and reference restart at once, and the collocated fill a few cycles later, so that its first ready cycle
# passes without a beat.
def core_reset(lanes):
    session = Session("core_reset", 404, lanes)
    opening_checks(session)
    frame = Frame(128, 128, session.rng)
    session.write_bank(0, bank_registers(128, lambda_=153, qp=31))
    session.start_picture(frame)
    coder = Coder(session, "late")
    coder.code_ctu(frame, choose_searched(session.rng, z_order_grid(frame.ctus[0], 16), 0.5, first=True), 0)
    coder.code_ctu(frame, [PlannedPu(64, 0, 64, 64)], 0)
    session.control_write(BANK_BASES[0] + LAMBDA, 999, "bank 0 in use, dropped")
    session.control_read(ADDRESS_STATUS)
    session.spare_window(PuRecord(0, 8, 64, 64, 0, 0, 0, 3, -2, 0))
    session.idle(180)
    session.core_reset(20, collocated_delay=8)

    frame = Frame(128, 128, session.rng)
    session.start_picture(frame)
    coder = Coder(session, "late")

    def configure():
        session.write_bank(0, bank_registers(128, lambda_=71, qp=24, rate_mvd=(9, 18, 13, 22)))

    for position, ctu in enumerate(frame.ctus):
        plan = random_plan(session, ctu, frame, 0.3, 256, first=True, split=(1.0, 0.6, 0.4))
        if position == 0:
            coder.code_ctu(frame, plan, lambda index: 1 if index == 0 else 0, {1: configure} if len(plan) > 1 else None)
            if len(plan) == 1:
                configure()
        else:
            coder.code_ctu(frame, plan, 0)
    coder.finish()
    closing_checks(session)
    session.end_phase()
    return session


# control resets in mid-handshake while PUs run, each followed at once by an access
def ctl_reset(lanes):
    session = Session("ctl_reset", 505, lanes)
    opening_checks(session)
    frame = Frame(128, 64, session.rng)
    session.write_bank(0, bank_registers(128, lambda_=150, qp=29))
    session.write_bank(1, bank_registers(128, lambda_=90, qp=35))
    session.start_picture(frame)
    coder = Coder(session, "late")

    def first_reset():
        session.control_reset(4, ADDRESS_ID)
        session.control_read(BANK_BASES[0] + QP, "first access after the control reset")
        session.control_write(BANK_BASES[1] + LAMBDA, 210)
        session.control_read(BANK_BASES[1] + LAMBDA)

    def second_reset():
        session.control_reset(3, BANK_BASES[0] + LAMBDA, abandoned_write=150)
        session.control_read(ADDRESS_ID, "first access after the control reset")
        session.control_read(BANK_BASES[0] + LAMBDA)

    coder.code_ctu(frame, z_order_grid(frame.ctus[0], 32), 0, {2: first_reset})
    coder.code_ctu(frame, random_plan(session, frame.ctus[1], frame, 0.5, 1024, first=True), 1, {1: second_reset})
    coder.finish()
    closing_checks(session)
    session.end_phase()
    return session


# three slices on two banks, a dropped write to the bank in use and a new lambda
def slice_change(lanes):
    session = Session("slice", 606, lanes)
    opening_checks(session)
    frame = Frame(256, 128, session.rng)
    session.write_bank(0, bank_registers(256, lambda_=101, qp=27))
    session.write_bank(1, bank_registers(
        256, lambda_=260, qp=33, slice_start=(2, 0), distances=((2, 1, 3, -1), (-2, 4, -1, 1)),
        col_distances=((2, -1, 4, 1), (1, -2, 3, -4)), rate_mvd=(16, 14, 20, 18), rate_mvp=(10, 22),
    ))
    session.start_picture(frame)
    coder = Coder(session, "late")

    def in_use_checks():
        session.control_write(BANK_BASES[1] + LAMBDA, 77, "bank 1 in use, dropped")
        session.control_read(ADDRESS_STATUS)
        session.control_read(BANK_BASES[1] + LAMBDA)
        session.control_read(ADDRESS_BANK_SELECT)
        session.clear_status(2)
        session.control_read(ADDRESS_STATUS)
        session.write_bank(0, bank_registers(256, lambda_=40, qp=22, slice_start=(1, 1), rate_mvd=(20, 8, 24, 12)))

    slices = {(0, 0): 0, (1, 0): 0, (2, 0): 1, (3, 0): 1, (0, 1): 1, (1, 1): 0, (2, 1): 0, (3, 1): 0}
    for ctu in frame.ctus:
        if ctu == (2, 0):
            plan = [PlannedPu(128, 0, 64, 32), PlannedPu(128, 32, 32, 32), PlannedPu(160, 32, 32, 32, searched=False)]
            coder.code_ctu(frame, plan, 1, {1: in_use_checks})
        else:
            coder.code_ctu(frame, random_plan(session, ctu, frame, 0.3, 256, first=True), slices[ctu])
    coder.finish()
    closing_checks(session)
    session.control_read(BANK_BASES[0] + LAMBDA)
    session.end_phase()
    return session


# pictures 64, 128 and 200 samples wide, several CTU rows each
def widths(lanes):
    session = Session("widths", 707, lanes)
    opening_checks(session)
    coder = Coder(session, "late")
    session.write_bank(0, bank_registers(64, lambda_=110, qp=30))
    session.write_bank(1, bank_registers(128, lambda_=130, qp=31, distances=((1, 4, 2, 3), (-1, -4, 1, -2))))
    pictures = ((64, 192, 0), (128, 128, 1), (200, 128, 0))
    for number, (width, height, bank) in enumerate(pictures):
        frame = Frame(width, height, session.rng)
        session.start_picture(frame)
        for position, ctu in enumerate(frame.ctus):
            plan = random_plan(session, ctu, frame, 0.15, 256, first=position == 0, split=(1.0, 0.6, 0.4))
            coder.code_ctu(frame, plan, bank)
            if number == 1 and position == 0:
                session.write_bank(0, bank_registers(200, lambda_=170, qp=33, rate_mvd=(14, 22, 10, 26)))
    coder.finish()
    closing_checks(session)
    session.end_phase()
    return session


# write-backs one cycle before and after a record, CTU and slice edges, C0 in the next CTU
def writeback(lanes):
    session = Session("writeback", 808, lanes)
    opening_checks(session)
    frame = Frame(192, 128, session.rng)
    frame.collocated[(8, 6)] = (MotionWord(36, -20, 1, 1), MotionWord(-12, 8, 2, 1))
    session.write_bank(0, bank_registers(192, lambda_=140, qp=29))
    session.write_bank(1, bank_registers(192, lambda_=180, qp=34, slice_start=(1, 1)))
    session.start_picture(frame)
    coder = Coder(session, "prompt")
    model = session.model

    coder.code_ctu(frame, random_plan(session, (0, 0), frame, 0.35, 256), 0)

    # write-back one cycle before the record of its right neighbor: visible
    first = PlannedPu(64, 0, 16, 16)
    second = PlannedPu(80, 0, 16, 16)
    third = PlannedPu(96, 0, 16, 16)
    fourth = PlannedPu(112, 0, 16, 16)
    rest = PlannedPu(64, 16, 64, 48, searched=False, last=True)
    coder.search(first, frame, 0, list_=0, ref=0)
    session.wait_all()
    entry = coder.queue.pop()
    qx, qy = frame.true_motion(second.x + 8, second.y + 8)
    entry.words = [MotionWord(qx + 3, qy - 2, 0, 1), EMPTY]
    list0, list1 = coder.decide(entry)
    session.write_back(list1)
    session.write_back(list0, record_next=True)
    coder.search(second, frame, 0, list_=0, ref=0, settle=False)

    # write-back one cycle after the record of its right neighbor: not visible
    session.wait_all()
    entry = coder.queue.pop()
    qx, qy = frame.true_motion(third.x + 8, third.y + 8)
    entry.words = [MotionWord(qx, qy, 0, 1), EMPTY]
    list0, list1 = coder.decide(entry)
    coder.search(third, frame, 0, list_=0, ref=0, writeback_next=True, settle=False)
    session.write_back(list0)
    session.write_back(list1)
    coder.search(fourth, frame, 0)
    coder.skip(rest, frame)

    # a write-back for a CTU two back is dropped
    def dropped():
        session.wait_all()
        session.write_back(WriteBack(0, 0, 8, 8, 0, 0, 1, 40, 40, 0))
        session.control_read(ADDRESS_STATUS)
        session.clear_status(4)
        session.control_read(ADDRESS_STATUS)

    plan = random_plan(session, (2, 0), frame, 0.35, 256, first=True)
    coder.code_ctu(frame, plan, 0, {1: dropped} if len(plan) > 1 else None)
    coder.code_ctu(frame, random_plan(session, (0, 1), frame, 0.35, 256), 0)

    # slice start at CTU (1, 1): no spatial neighbor, temporal C0 in the next CTU
    coder.code_ctu(frame, [PlannedPu(64, 64, 64, 32), PlannedPu(64, 96, 64, 32)], 1)
    coder.code_ctu(frame, random_plan(session, (2, 1), frame, 0.35, 256), 1)
    coder.finish()
    closing_checks(session)
    session.end_phase()
    if model.stats["temporal C0 next CTU"] == 0:
        raise RuntimeError("the writeback test lost its C0 case")
    return session


# an all-intra CTU at a row start, and a CTU mid-row whose only write-back is its ctu_last record
def empty_ctu(lanes):
    session = Session("empty_ctu", 1010, lanes)
    opening_checks(session)
    frame = Frame(192, 128, session.rng)
    session.write_bank(0, bank_registers(192, lambda_=117, qp=29))
    session.start_picture(frame)
    coder = Coder(session, "late")
    coder.marker_only.add((1, 0))
    coder.all_intra.add((0, 1))
    for ctu in frame.ctus:
        plan = quadtree(session.rng, ctu, frame.width, frame.height, split=(1.0, 0.7, 0.4))
        coder.code_ctu(frame, choose_searched(session.rng, plan, 0.15, 256, first=True), 0)
    coder.finish()
    closing_checks(session)
    session.end_phase()
    return session


# Both predictors are zero vectors in the rate run, so the flag costs alone choose the index, 0 in bank 0 and 1 in
# bank 1. The costs make lambda times the bits leave 127 modulo 256 when the two Exp-Golomb lengths add up to 16.
RATE_BANKS = (
    dict(lambda_=101, qp=26, rate_mvd=(9, 40, 30, 74), rate_mvp=(15, 63)),
    dict(lambda_=77, qp=37, rate_mvd=(13, 35, 27, 64), rate_mvp=(61, 21)),
)
RATE_REMAINDER = 127
RATE_VECTOR_RANGE = 12


def winner_name(stage, lane):
    return "integer" if stage == "integer" else f"{stage} lane {lane}"


# the PU's source becomes its prediction at the offset, so that the offset wins with SATD 0
def rate_trial(frame, pu, bank, offset):
    frame.match(pu, offset)
    window = decode_window(window_fill(frame.reference, pu), pu.width, pu.height)
    left, top = pu.x & ~63, pu.y & ~63
    source = [row[left:left + 64] for row in frame.source.rows[top:top + 64]]
    stats = Counter()
    result = refine(pu, bank, window, source, [(0, 0), (0, 0)], stats)
    winner = next(key[len("winner "):] for key in stats if key.startswith("winner "))
    return result, winner


def rate_case(session, frame, planned, bank_number, stage, lane):
    rng = session.rng
    bank = Bank(bank_registers(frame.width, **RATE_BANKS[bank_number]))
    index = bank_number
    if stage == "integer":
        offsets = [(0, 0)]
    elif stage == "half":
        offsets = [HALF_OFFSETS[lane]]
    else:
        step = QUARTER_STEPS[lane]
        offsets = [(half[0] + step[0], half[1] + step[1]) for half in ((0, 0),) + HALF_OFFSETS]
    choices = []
    span = range(-RATE_VECTOR_RANGE, RATE_VECTOR_RANGE + 1)
    for offset in offsets:
        for mv_x in span:
            for mv_y in span:
                vector = (4 * mv_x + offset[0], 4 * mv_y + offset[1])
                bits = (component_bits(vector[0], bank.greater0, bank.greater1)
                        + component_bits(vector[1], bank.greater0, bank.greater1) + bank.predictor_flag[index])
                if (bank.lambda_ * bits) % 256 == RATE_REMAINDER:
                    choices.append((offset, mv_x, mv_y))
    rng.shuffle(choices)
    for offset, mv_x, mv_y in choices[:200]:
        pu = PuRecord(x8=planned.x // 8, y8=planned.y // 8, width=planned.width, height=planned.height,
                      list_=rng.randint(0, 1), ref=rng.randint(0, 3), bank=bank_number, mv_x=mv_x, mv_y=mv_y, tag=0)
        result, winner = rate_trial(frame, pu, bank, offset)
        vector = (4 * mv_x + offset[0], 4 * mv_y + offset[1])
        if winner == winner_name(stage, lane) and (result.mv_x, result.mv_y) == vector and result.mvp_index == index:
            return pu
    raise RuntimeError(f"no vector found for {winner_name(stage, lane)} with index {index}")


# Every candidate position wins once with each predictor index, and lambda times the winner's bits leaves 127
# modulo 256, the largest remainder that rounds down. Neighbors are intra and there is no collocated motion.
def rate(lanes):
    session = Session("rate", 909, lanes)
    opening_checks(session)
    frame = Frame(128, 64, session.rng)
    frame.collocated = {key: (EMPTY, EMPTY) for key in frame.collocated}
    rng = session.rng

    wanted = [("integer", 0)] + [(stage, lane) for stage in ("half", "quarter") for lane in range(8)]
    cases = [(bank, stage, lane) for bank in range(2) for stage, lane in wanted]
    rng.shuffle(cases)
    slots = [planned for ctu in frame.ctus for planned in z_order_grid(ctu, 8)]
    chosen = sorted(rng.sample(range(len(slots)), len(cases)))
    plan = []
    for slot, (bank, stage, lane) in zip(chosen, cases):
        planned = slots[slot]
        pu = rate_case(session, frame, planned, bank, stage, lane)
        plan.append((planned, pu))

    for number, registers in enumerate(RATE_BANKS):
        session.write_bank(number, bank_registers(frame.width, **registers))
    session.start_picture(frame)
    coder = Coder(session, "late", intra=1.0)
    for ctu in frame.ctus:
        inside = [(planned, pu) for planned, pu in plan if planned.ctu == ctu]
        inside[-1][0].last = True
        for planned, pu in inside:
            pu = replace(pu, tag=len(session.model.records) & 0xFF)
            coder.search(planned, frame, pu.bank, record=pu)
    coder.finish()
    closing_checks(session)
    session.end_phase()
    if session.model.stats["zero"] != 2 * len(plan):
        raise RuntimeError("the rate test needs zero predictors in every PU")
    return session


# Pictures of one CTU in a row, one 16 x 16 PU each with its own source and collocated motion. Every CTU is a row
# start, so each switch also waits for the previous picture's ctu_last, which comes after the new picture's record.
def pictures(lanes):
    session = Session("pictures", 1111, lanes)
    opening_checks(session)
    session.write_bank(0, bank_registers(64, lambda_=124, qp=30))
    coder = Coder(session, "late")
    for _ in range(5):
        frame = Frame(64, 64, session.rng)
        session.start_picture(frame)
        coder.code_ctu(frame, [PlannedPu(0, 0, 16, 16)], 0)
    coder.finish()
    closing_checks(session)
    session.end_phase()
    if session.model.stats["write-back dropped"] or session.model.sticky:
        raise RuntimeError("the pictures test must drop no write-back")
    return session


# Pictures of one CTU, each with a 16 x 16 PU and a ctu_last record without inter motion as its only write-back.
# Picture 2's is transferred at the edge that takes its record and picture 3's at the next edge, while both buffers
# hold complete CTUs at the same position, so each must wait for its own picture's buffer, which the next picture's
# switch waits for.
def pictures_writeback_edge(lanes):
    session = Session("pictures_writeback_edge", 1414, lanes)
    opening_checks(session)
    session.write_bank(0, bank_registers(64, lambda_=96, qp=27))
    coder = Coder(session, "late")
    edges = {2: "same", 3: "next"}
    for number in range(5):
        frame = Frame(64, 64, session.rng)
        session.start_picture(frame)
        record = coder.make_record(PlannedPu(0, 0, 16, 16), frame, 0)
        marker = WriteBack(x8=0, y8=0, width=8, height=8, list_=1, ref=0, inter=0, mv_x=0, mv_y=0, ctu_last=1)
        edge = edges.get(number)
        session.record(record, writeback_next=edge == "next", writeback_same_edge=edge == "same")
        if edge is None:
            session.wait_all()
        session.write_back(marker)
    closing_checks(session)
    session.end_phase()
    if session.model.sticky:
        raise RuntimeError("the pictures_writeback_edge test must leave STATUS clear")
    return session


# One row of four CTUs, an 8 x 8 PU at each CTU's corner and a ctu_last record without inter motion as each CTU's only
# write-back. CTU 1's is transferred at the edge that takes CTU 1's record, or at the next edge, and must be held until
# the switch is done, since the switch of CTU 3 waits for it.
def writeback_edge_case(name, seed, lanes, same_edge):
    session = Session(name, seed, lanes)
    opening_checks(session)
    frame = Frame(256, 64, session.rng)
    session.write_bank(0, bank_registers(256, lambda_=133, qp=31))
    session.start_picture(frame)
    coder = Coder(session, "late")
    for ctu in frame.ctus:
        record = coder.make_record(PlannedPu(64 * ctu[0], 0, 8, 8), frame, 0)
        marker = WriteBack(x8=8 * ctu[0], y8=0, width=8, height=8, list_=1, ref=0, inter=0, mv_x=0, mv_y=0,
                           ctu_last=1)
        if ctu == (1, 0):
            session.record(record, writeback_next=not same_edge, writeback_same_edge=same_edge)
        else:
            session.record(record)
            session.wait_all()
        session.write_back(marker)
    closing_checks(session)
    session.end_phase()
    if session.model.sticky:
        raise RuntimeError(f"the {name} test must leave STATUS clear")
    return session


def writeback_edge(lanes):
    return writeback_edge_case("writeback_edge", 1212, lanes, same_edge=True)


def writeback_edge_after(lanes):
    return writeback_edge_case("writeback_edge_after", 1313, lanes, same_edge=False)


TESTS = {
    "workload": workload,
    "sizes": sizes,
    "stalls": stalls,
    "core_reset": core_reset,
    "ctl_reset": ctl_reset,
    "slice": slice_change,
    "widths": widths,
    "writeback": writeback,
    "empty_ctu": empty_ctu,
    "rate": rate,
    "pictures": pictures,
    "pictures_writeback_edge": pictures_writeback_edge,
    "writeback_edge": writeback_edge,
    "writeback_edge_after": writeback_edge_after,
}
