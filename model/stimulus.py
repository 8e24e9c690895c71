from fme_model import (
    ADDRESS_BANK_SELECT, ADDRESS_ID, ADDRESS_LANES, ADDRESS_RESULT_COUNT, ADDRESS_STATUS, BANK_BASES, LAMBDA, QP,
)
from motion import EMPTY
from records import MotionWord, PuRecord, WriteBack
from session import (
    Coder, Frame, PlannedPu, Session, bank_registers, choose_searched, quadtree, z_order_grid,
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


def random_plan(session, ctu, frame, fraction, largest_area, first=False):
    plan = quadtree(session.rng, ctu, frame.width, frame.height, split=(0.6, 0.45, 0.3))
    return choose_searched(session.rng, plan, fraction, largest_area, first)


# sustained 16 x 16 PUs with write-backs one record late, then the figures
def workload(lanes):
    session = Session("workload", 101, lanes)
    opening_checks(session)
    frame = Frame(256, 128, session.rng)
    session.write_bank(0, bank_registers(256, lambda_=120, qp=30))
    session.start_picture(frame)
    coder = Coder(session, "late")
    for ctu in frame.ctus:
        coder.code_ctu(frame, z_order_grid(ctu, 16), 0)
    coder.finish()
    closing_checks(session)
    session.figure()
    session.end_phase()
    return session


SIZE_PLANS = (
    ((0, 0, 64, 64),),
    ((0, 0, 56, 64), (56, 0, 8, 64)),
    ((0, 0, 64, 56), (0, 56, 64, 8)),
    ((0, 0, 48, 40), (48, 0, 16, 40), (0, 40, 48, 24), (48, 40, 16, 24)),
    ((0, 0, 40, 32), (40, 0, 24, 32), (0, 32, 32, 32), (32, 32, 32, 32)),
    ((0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 16, 8), (16, 0, 16, 16), (0, 16, 8, 16), (8, 16, 8, 16),
     (16, 16, 16, 16), (32, 0, 32, 32), (0, 32, 24, 24), (24, 32, 40, 24), (0, 56, 64, 8)),
    ((0, 0, 16, 48), (16, 0, 48, 48), (0, 48, 64, 16)),
    ((0, 0, 32, 32), (32, 0, 32, 32), (0, 32, 32, 32), (32, 32, 32, 32)),
)


# every width and height from 8 to 64, square and rectangular
def sizes(lanes):
    session = Session("sizes", 202, lanes)
    opening_checks(session)
    frame = Frame(256, 128, session.rng)
    session.write_bank(0, bank_registers(256, lambda_=203, qp=32, rate_mvd=(11, 27, 13, 31), rate_mvp=(12, 21)))
    session.start_picture(frame)
    coder = Coder(session, "late")
    for ctu, shapes in zip(frame.ctus, SIZE_PLANS):
        plan = [PlannedPu(64 * ctu[0] + x, 64 * ctu[1] + y, w, h) for x, y, w, h in shapes]
        coder.code_ctu(frame, plan, 0)
    coder.finish()
    closing_checks(session)
    session.end_phase()
    return session


# random quadtrees, run with random stalls on every port
def stalls(lanes):
    session = Session("stalls", 303, lanes, stall_free=False, stalls=7)
    opening_checks(session)
    frame = Frame(192, 128, session.rng)
    session.write_bank(0, bank_registers(192, lambda_=91, qp=28))
    session.start_picture(frame)
    coder = Coder(session, "late")
    for ctu in frame.ctus:
        coder.code_ctu(frame, random_plan(session, ctu, frame, 0.3, 1024, first=True), 0)
    coder.finish()
    closing_checks(session)
    session.end_phase()
    return session


# core reset while a 64 x 64 PU runs and the next window fills; restart at a picture start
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
    session.core_reset(20)

    frame = Frame(128, 128, session.rng)
    session.start_picture(frame)
    coder = Coder(session, "late")

    def configure():
        session.write_bank(0, bank_registers(128, lambda_=71, qp=24, rate_mvd=(9, 18, 13, 22)))

    for position, ctu in enumerate(frame.ctus):
        plan = random_plan(session, ctu, frame, 0.5, 1024, first=True)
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
            coder.code_ctu(frame, random_plan(session, ctu, frame, 0.3, 1024, first=True), slices[ctu])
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
            plan = random_plan(session, ctu, frame, 0.25, 1024, first=position == 0)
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

    coder.code_ctu(frame, random_plan(session, (0, 0), frame, 0.35, 1024), 0)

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

    plan = random_plan(session, (2, 0), frame, 0.35, 1024, first=True)
    coder.code_ctu(frame, plan, 0, {1: dropped} if len(plan) > 1 else None)
    coder.code_ctu(frame, random_plan(session, (0, 1), frame, 0.35, 1024), 0)

    # slice start at CTU (1, 1): no spatial neighbor, temporal C0 in the next CTU
    coder.code_ctu(frame, [PlannedPu(64, 64, 64, 32), PlannedPu(64, 96, 64, 32)], 1)
    coder.code_ctu(frame, random_plan(session, (2, 1), frame, 0.35, 1024), 1)
    coder.finish()
    closing_checks(session)
    session.end_phase()
    if model.stats["temporal C0 next CTU"] == 0:
        raise RuntimeError("the writeback test lost its C0 case")
    return session


TESTS = {
    "workload": workload,
    "sizes": sizes,
    "stalls": stalls,
    "core_reset": core_reset,
    "ctl_reset": ctl_reset,
    "slice": slice_change,
    "widths": widths,
    "writeback": writeback,
}
