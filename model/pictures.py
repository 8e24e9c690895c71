import math

from arithmetic import Interpolator, clip
from fills import encode_collocated, encode_source, encode_window
from motion import EMPTY
from records import MotionWord


class Picture:
    def __init__(self, width, height, rows):
        self.width = width
        self.height = height
        self.rows = rows

    def window(self, left, top, width, height):
        # edges repeated outside the picture
        columns = [clip(0, self.width - 1, left + c) for c in range(width)]
        result = []
        for r in range(height):
            row = self.rows[clip(0, self.height - 1, top + r)]
            result.append([row[c] for c in columns])
        return result


def texture(width, height, rng):
    # samples 1 to 254, so that no fill beat is all ones like the end marker
    waves = []
    for _ in range(6):
        period = rng.uniform(5.0, 40.0)
        angle = rng.uniform(0.0, math.pi)
        waves.append((
            rng.uniform(12.0, 40.0),
            math.cos(angle) / period, math.sin(angle) / period,
            rng.uniform(0.0, 2 * math.pi),
        ))
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            value = 128.0 + sum(a * math.sin(2 * math.pi * (fx * x + fy * y) + p) for a, fx, fy, p in waves)
            row.append(clip(1, 254, int(round(value + rng.gauss(0.0, 3.0)))))
        rows.append(row)
    return Picture(width, height, rows)


def motion_field(width, height, rng, spread=10):
    global_x = rng.randint(-40, 40)
    global_y = rng.randint(-24, 24)
    field = {}
    for by in range((height + 15) // 16):
        for bx in range((width + 15) // 16):
            field[(bx, by)] = (global_x + rng.randint(-spread, spread), global_y + rng.randint(-spread, spread))
    return field


def moved(reference, field, rng, noise=2.0):
    width, height = reference.width, reference.height
    rows = [[0] * width for _ in range(height)]
    for (bx, by), (qx, qy) in field.items():
        left, top = 16 * bx, 16 * by
        window = reference.window(left + (qx >> 2) - 4, top + (qy >> 2) - 4, 24, 24)
        block = Interpolator(window, 16, 16).predict(qx & 3, qy & 3)
        for j in range(16):
            if top + j >= height:
                break
            for i in range(16):
                if left + i >= width:
                    break
                rows[top + j][left + i] = clip(1, 254, block[j][i] + int(round(rng.gauss(0.0, noise))))
    return Picture(width, height, rows)


def collocated_field(width, height, rng, scale=4):
    field = {}
    base_x, base_y = rng.randint(-160, 160), rng.randint(-96, 96)
    for by in range((height + 15) // 16):
        for bx in range((width + 15) // 16):
            roll = rng.random()
            if roll < 0.2:
                field[(bx, by)] = (EMPTY, EMPTY)
                continue
            words = []
            for list_ in range(2):
                uses = roll < 0.6 if list_ == 0 else roll >= 0.45
                if uses:
                    words.append(MotionWord(
                        base_x + scale * rng.randint(-20, 20), base_y + scale * rng.randint(-20, 20),
                        rng.randint(0, 3), 1,
                    ))
                else:
                    words.append(EMPTY)
            field[(bx, by)] = tuple(words)
    return field


def source_fill(source, ctu):
    left, top = 64 * ctu[0], 64 * ctu[1]
    block = []
    for r in range(64):
        y = top + r
        if y < source.height:
            row = source.rows[y]
            block.append([row[left + c] if left + c < source.width else 0 for c in range(64)])
        else:
            block.append([0] * 64)
    return encode_source(block)


def collocated_fill(field, ctu):
    words = []
    for list_ in range(2):
        for by in range(4):
            for bx in range(4):
                words.append(field.get((4 * ctu[0] + bx, 4 * ctu[1] + by), (EMPTY, EMPTY))[list_])
    return encode_collocated(words)


def window_fill(reference, pu):
    window = reference.window(pu.x + pu.mv_x - 4, pu.y + pu.mv_y - 4, pu.width + 8, pu.height + 8)
    return encode_window(window, pu.width, pu.height)
