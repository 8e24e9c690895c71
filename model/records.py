from dataclasses import dataclass

from arithmetic import to_signed


def field(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


def put(value, low, bits):
    return (value & ((1 << bits) - 1)) << low


@dataclass(frozen=True)
class PuRecord:
    x8: int
    y8: int
    width: int
    height: int
    list_: int
    ref: int
    bank: int
    mv_x: int
    mv_y: int
    tag: int
    pic: int = 0

    @property
    def x(self):
        return 8 * self.x8

    @property
    def y(self):
        return 8 * self.y8

    @property
    def ctu(self):
        return (self.x8 >> 3, self.y8 >> 3)

    def pack(self):
        return (
            put(self.x8, 0, 9) | put(self.y8, 9, 9)
            | put(self.width // 8 - 1, 18, 3) | put(self.height // 8 - 1, 21, 3)
            | put(self.list_, 24, 1) | put(self.ref, 25, 2) | put(self.bank, 27, 1)
            | put(self.mv_x, 28, 12) | put(self.mv_y, 40, 12) | put(self.tag, 52, 8) | put(self.pic, 60, 1)
        )

    @classmethod
    def unpack(cls, value):
        return cls(
            x8=field(value, 0, 9), y8=field(value, 9, 9),
            width=8 * (field(value, 18, 3) + 1), height=8 * (field(value, 21, 3) + 1),
            list_=field(value, 24, 1), ref=field(value, 25, 2), bank=field(value, 27, 1),
            mv_x=to_signed(field(value, 28, 12), 12), mv_y=to_signed(field(value, 40, 12), 12),
            tag=field(value, 52, 8), pic=field(value, 60, 1),
        )


@dataclass(frozen=True)
class MotionWord:
    mv_x: int = 0
    mv_y: int = 0
    ref: int = 0
    inter: int = 0

    @property
    def vector(self):
        return (self.mv_x, self.mv_y)

    def pack(self):
        return put(self.mv_x, 0, 14) | put(self.mv_y, 14, 14) | put(self.ref, 28, 2) | put(self.inter, 30, 1)

    @classmethod
    def unpack(cls, value):
        return cls(
            mv_x=to_signed(field(value, 0, 14), 14), mv_y=to_signed(field(value, 14, 14), 14),
            ref=field(value, 28, 2), inter=field(value, 30, 1),
        )


@dataclass(frozen=True)
class WriteBack:
    x8: int
    y8: int
    width: int
    height: int
    list_: int
    ref: int
    inter: int
    mv_x: int
    mv_y: int
    ctu_last: int = 0

    @property
    def ctu(self):
        return (self.x8 >> 3, self.y8 >> 3)

    @property
    def word(self):
        return MotionWord(self.mv_x, self.mv_y, self.ref, self.inter)

    def blocks(self):
        for by in range(self.height // 8):
            for bx in range(self.width // 8):
                yield (self.x8 + bx) & 7, (self.y8 + by) & 7

    def pack(self):
        return (
            put(self.x8, 0, 9) | put(self.y8, 9, 9)
            | put(self.width // 8 - 1, 18, 3) | put(self.height // 8 - 1, 21, 3)
            | put(self.list_, 24, 1) | put(self.ref, 25, 2) | put(self.inter, 27, 1)
            | put(self.mv_x, 28, 14) | put(self.mv_y, 42, 14) | put(self.ctu_last, 56, 1)
        )

    @classmethod
    def unpack(cls, value):
        return cls(
            x8=field(value, 0, 9), y8=field(value, 9, 9),
            width=8 * (field(value, 18, 3) + 1), height=8 * (field(value, 21, 3) + 1),
            list_=field(value, 24, 1), ref=field(value, 25, 2), inter=field(value, 27, 1),
            mv_x=to_signed(field(value, 28, 14), 14), mv_y=to_signed(field(value, 42, 14), 14),
            ctu_last=field(value, 56, 1),
        )


@dataclass(frozen=True)
class Result:
    mv_x: int
    mv_y: int
    mvp_x: int
    mvp_y: int
    mvp_index: int
    cost: int
    qp: int
    tag: int
    list_: int

    def pack(self):
        return (
            put(self.mv_x, 0, 14) | put(self.mv_y, 14, 14)
            | put(self.mvp_x, 28, 14) | put(self.mvp_y, 42, 14) | put(self.mvp_index, 56, 1)
            | put(self.cost, 57, 24) | put(self.qp, 81, 6) | put(self.tag, 87, 8) | put(self.list_, 95, 1)
        )

    @classmethod
    def unpack(cls, value):
        return cls(
            mv_x=to_signed(field(value, 0, 14), 14), mv_y=to_signed(field(value, 14, 14), 14),
            mvp_x=to_signed(field(value, 28, 14), 14), mvp_y=to_signed(field(value, 42, 14), 14),
            mvp_index=field(value, 56, 1), cost=field(value, 57, 24), qp=field(value, 81, 6),
            tag=field(value, 87, 8), list_=field(value, 95, 1),
        )
