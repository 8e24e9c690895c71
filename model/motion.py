from collections import Counter

from arithmetic import scale_vector
from records import MotionWord

EMPTY = MotionWord()


class CtuBuffer:
    def __init__(self):
        self.tag = None
        self.number = -1
        self.words = {}
        self.complete = False
        self.copied = False

    def recycle(self, tag, number):
        self.tag = tag
        self.number = number
        self.words = {}
        self.complete = False
        self.copied = False


class MotionStore:
    def __init__(self):
        self.buffers = [CtuBuffer(), CtuBuffer()]
        self.line = [{}, {}]

    def buffer_of(self, ctu):
        # In pictures of one CTU both buffers can hold the same position. The older one takes records until its
        # ctu_last, then the newer one.
        holding = sorted((buffer for buffer in self.buffers if buffer.tag == ctu), key=lambda buffer: buffer.number)
        if not holding:
            return None
        if len(holding) > 1 and holding[0].complete:
            return holding[1]
        return holding[0]

    def write(self, writeback):
        buffer = self.buffer_of(writeback.ctu)
        if buffer is None:
            return False
        for bx, by in writeback.blocks():
            buffer.words[(writeback.list_, 8 * by + bx)] = writeback.word
        if writeback.ctu_last:
            buffer.complete = True
        return True

    def copy_to_line(self, buffer):
        # blocks never written are copied as inter = 0
        ctu_x = buffer.tag[0]
        for list_ in range(2):
            for bx in range(8):
                self.line[list_][8 * ctu_x + bx] = buffer.words.get((list_, 56 + bx), EMPTY)
        buffer.copied = True

    def switch_buffers(self, number, ctu):
        recycled = self.buffers[number % 2]
        buffers = [recycled]
        if ctu[0] == 0:
            buffers.append(self.buffers[1 - number % 2])
        return buffers

    def switch_ready(self, number, ctu):
        return all(b.tag is None or b.complete for b in self.switch_buffers(number, ctu))

    def complete_switch(self, number, ctu):
        recycled = self.buffers[number % 2]
        if recycled.tag is not None and not recycled.copied:
            self.copy_to_line(recycled)
        recycled.recycle(ctu, number)
        if ctu[0] == 0:
            other = self.buffers[1 - number % 2]
            if other.tag is not None and not other.copied:
                self.copy_to_line(other)


# CTU buffers as they stood when the record was taken, line after its CTU switch
class NeighborView:
    def __init__(self, ctu, own, left, line, bank):
        self.ctu = ctu
        self.own = own
        self.left = left
        self.line = line
        self.bank = bank

    def entry(self, x, y, list_):
        bank = self.bank
        if x < 0 or y < 0 or x >= bank.picture_width:
            return None
        ctu_x, ctu_y = x >> 6, y >> 6
        if (ctu_y, ctu_x) < (bank.slice_row, bank.slice_column):
            return None
        block = 8 * ((y >> 3) & 7) + ((x >> 3) & 7)
        if ctu_y < self.ctu[1]:
            word = self.line[list_].get(x >> 3)
            if word is None:
                raise RuntimeError(f"line column {x >> 3} read before any copy")
        elif (ctu_x, ctu_y) == self.ctu:
            word = self.own.get((list_, block))
        elif (ctu_x, ctu_y) == (self.ctu[0] - 1, self.ctu[1]):
            word = self.left.get((list_, block))
        else:
            word = None
        if word is None or not word.inter:
            return None
        return word

    def block_available(self, position):
        return any(self.entry(position[0], position[1], list_) for list_ in range(2))


class Collocated:
    def __init__(self, ctu, current, following):
        self.ctu = ctu
        self.current = current
        self.following = following

    def block(self, x, y):
        ctu = (x >> 6, y >> 6)
        if ctu == self.ctu:
            words = self.current
        elif ctu == (self.ctu[0] + 1, self.ctu[1]):
            words = self.following()
        else:
            raise RuntimeError(f"collocated block {x}, {y} outside CTU {self.ctu} and the next one")
        bx, by = (x >> 4) & 3, (y >> 4) & 3
        return words[4 * by + bx], words[16 + 4 * by + bx]


def predictor_list(pu, bank, view, collocated, stats=None):
    stats = stats if stats is not None else Counter()
    list_x = pu.list_
    list_y = 1 - list_x
    tb = bank.distance[list_x][pu.ref]
    x, y, w, h = pu.x, pu.y, pu.width, pu.height
    a_positions = ((x - 1, y + h), (x - 1, y + h - 1))
    b_positions = ((x + w, y - 1), (x + w - 1, y - 1), (x - 1, y - 1))

    def unscaled(positions):
        for px, py in positions:
            for list_ in (list_x, list_y):
                word = view.entry(px, py, list_)
                if word is not None and bank.distance[list_][word.ref] == tb:
                    return word.vector
        return None

    def scaled(positions):
        for px, py in positions:
            for list_ in (list_x, list_y):
                word = view.entry(px, py, list_)
                if word is not None:
                    td = bank.distance[list_][word.ref]
                    if td != tb:
                        stats["scaled spatial"] += 1
                    return scale_vector(word.vector, tb, td)
        return None

    is_scaled = any(view.block_available(p) for p in a_positions)
    left = unscaled(a_positions)
    if left is None:
        left = scaled(a_positions)
        if left is not None:
            stats["left scaled pass"] += 1
    above = unscaled(b_positions)
    if not is_scaled:
        if above is not None:
            left = above
            stats["above moved to left"] += 1
        above = scaled(b_positions)
    candidates = []
    if left is not None:
        candidates.append(left)
        stats["left"] += 1
    if above is not None:
        if left is not None and above == left:
            stats["above pruned"] += 1
        else:
            candidates.append(above)
            stats["above"] += 1
    if len(candidates) < 2:
        temporal = temporal_candidate(pu, bank, collocated, tb, stats)
        if temporal is not None:
            candidates.append(temporal)
    while len(candidates) < 2:
        candidates.append((0, 0))
        stats["zero"] += 1
    return candidates[:2]


def temporal_candidate(pu, bank, collocated, tb, stats):
    x, y, w, h = pu.x, pu.y, pu.width, pu.height
    chosen = None
    if (y + h) >> 6 == y >> 6 and x + w < bank.picture_width:
        words = collocated.block(((x + w) >> 4) << 4, ((y + h) >> 4) << 4)
        if words[0].inter or words[1].inter:
            chosen = words
            stats["temporal C0"] += 1
            if (x + w) >> 6 != x >> 6:
                stats["temporal C0 next CTU"] += 1
    if chosen is None:
        words = collocated.block(((x + w // 2) >> 4) << 4, ((y + h // 2) >> 4) << 4)
        if words[0].inter or words[1].inter:
            chosen = words
            stats["temporal C1"] += 1
    if chosen is None:
        return None
    list_ = pu.list_ if chosen[pu.list_].inter else 1 - pu.list_
    word = chosen[list_]
    td = bank.col_distance[list_][word.ref]
    if td != tb:
        stats["scaled temporal"] += 1
    return scale_vector(word.vector, tb, td)
