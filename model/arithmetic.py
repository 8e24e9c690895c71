COEFFICIENTS = {
    1: (-1, 4, -10, 58, 17, -5, 1, 0),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (0, 1, -5, 17, 58, -10, 4, -1),
}

HALF_OFFSETS = ((-2, -2), (0, -2), (2, -2), (-2, 0), (2, 0), (-2, 2), (0, 2), (2, 2))

QUARTER_STEPS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))

HADAMARD = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))

COST_LIMIT = (1 << 24) - 1


def clip_sample(value):
    if value < 0:
        return 0
    if value > 255:
        return 255
    return value


def clip(low, high, value):
    return low if value < low else high if value > high else value


def split_offset(offset):
    step = offset // 4
    return step, offset - 4 * step


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def filter_rows(taps, rows):
    c0, c1, c2, c3, c4, c5, c6, c7 = taps
    return [
        c0 * a0 + c1 * a1 + c2 * a2 + c3 * a3 + c4 * a4 + c5 * a5 + c6 * a6 + c7 * a7
        for a0, a1, a2, a3, a4, a5, a6, a7 in zip(*rows)
    ]


class Interpolator:
    def __init__(self, window, width, height):
        self.window = window
        self.width = width
        self.height = height
        self.planes = {}

    def horizontal_plane(self, phase):
        # h values for window centre columns 3 to width + 3, every window row
        if phase not in self.planes:
            taps = COEFFICIENTS[phase]
            count = self.width + 1
            self.planes[phase] = [filter_rows(taps, [row[k:k + count] for k in range(8)]) for row in self.window]
        return self.planes[phase]

    def predict(self, dx, dy):
        step_x, phase_x = split_offset(dx)
        step_y, phase_y = split_offset(dy)
        width = self.width
        if phase_x == 0:
            plane, first = self.window, 4 + step_x
        else:
            plane, first = self.horizontal_plane(phase_x), 1 + step_x
        prediction = []
        for j in range(self.height):
            centre_row = 4 + j + step_y
            if phase_y == 0:
                values = plane[centre_row][first:first + width]
                if phase_x == 0:
                    prediction.append(list(values))
                    continue
            else:
                rows = [plane[centre_row - 3 + k][first:first + width] for k in range(8)]
                values = filter_rows(COEFFICIENTS[phase_y], rows)
                if phase_x != 0:
                    values = [v >> 6 for v in values]
            prediction.append([clip_sample((v + 32) >> 6) for v in values])
        return prediction


def hadamard_rows(block):
    result = []
    for a, b, c, d in block:
        sum01, difference01, sum23, difference23 = a + b, a - b, c + d, c - d
        result.append((sum01 + sum23, sum01 - sum23, difference01 - difference23, difference01 + difference23))
    return result


def block_satd(difference):
    # H D H as a row pass then a column pass, the same rows of H in each
    transform = hadamard_rows(zip(*hadamard_rows(difference)))
    total = sum(abs(value) for row in transform for value in row)
    return (total + 1) >> 1


def satd(source, prediction, width, height):
    total = 0
    for top in range(0, height, 4):
        rows = [[s - p for s, p in zip(source[top + r], prediction[top + r])] for r in range(4)]
        for left in range(0, width, 4):
            total += block_satd([row[left:left + 4] for row in rows])
    return total


def exp_golomb_length(value):
    return 2 * (((value >> 1) + 1).bit_length() - 1) + 2


def component_bits(difference, greater0, greater1):
    magnitude = abs(difference)
    if magnitude == 0:
        return greater0[0]
    if magnitude == 1:
        return greater0[1] + greater1[0] + 16
    return greater0[1] + greater1[1] + 16 + 16 * exp_golomb_length(magnitude - 2)


def candidate_rate(vector, predictors, bank):
    best = None
    for index, predictor in enumerate(predictors):
        bits = (
            component_bits(vector[0] - predictor[0], bank.greater0, bank.greater1)
            + component_bits(vector[1] - predictor[1], bank.greater0, bank.greater1)
            + bank.predictor_flag[index]
        )
        rate = (bank.lambda_ * bits + 128) >> 8
        if best is None or rate < best[0]:
            best = (rate, index)
    return best


def scale_component(value, tb, td):
    if td == 0 or tb == 0 or td == tb:
        return value
    quotient = (16384 + (abs(td) >> 1)) // abs(td)
    tx = quotient if td > 0 else -quotient
    factor = clip(-4096, 4095, (tb * tx + 32) >> 6)
    product = factor * value
    magnitude = (abs(product) + 127) >> 8
    scaled = -magnitude if product < 0 else magnitude
    return clip(-8192, 8191, scaled)


def scale_vector(vector, tb, td):
    return (scale_component(vector[0], tb, td), scale_component(vector[1], tb, td))
