from records import MotionWord

SOURCE_BEATS = 256
COLLOCATED_BEATS = 16


def pack_samples(samples):
    value = 0
    for index, sample in enumerate(samples):
        value |= (sample & 0xFF) << (8 * index)
    return value


def unpack_samples(value, count):
    return [(value >> (8 * index)) & 0xFF for index in range(count)]


def encode_source(block):
    return [pack_samples(block[k // 4][16 * (k % 4):16 * (k % 4) + 16]) for k in range(SOURCE_BEATS)]


def decode_source(beats):
    block = [[0] * 64 for _ in range(64)]
    for k, beat in enumerate(beats):
        block[k // 4][16 * (k % 4):16 * (k % 4) + 16] = unpack_samples(beat, 16)
    return block


def window_beat_count(width, height):
    return 1 + ((width + 8) // 8) * ((height + 8) // 2)


def encode_window(window, width, height):
    beats = [(width // 8 - 1) | ((height // 8 - 1) << 3)]
    for tile_row in range((height + 8) // 2):
        for tile_column in range((width + 8) // 8):
            samples = []
            for r in range(2):
                samples.extend(window[2 * tile_row + r][8 * tile_column:8 * tile_column + 8])
            beats.append(pack_samples(samples))
    return beats


def decode_window(beats, width, height):
    header = beats[0]
    if header != (width // 8 - 1) | ((height // 8 - 1) << 3):
        raise ValueError(f"window header {header:#x} does not match a {width} x {height} PU")
    window = [[0] * (width + 8) for _ in range(height + 8)]
    tiles_per_row = (width + 8) // 8
    for index, beat in enumerate(beats[1:]):
        tile_row, tile_column = divmod(index, tiles_per_row)
        samples = unpack_samples(beat, 16)
        for r in range(2):
            window[2 * tile_row + r][8 * tile_column:8 * tile_column + 8] = samples[8 * r:8 * r + 8]
    return window


def encode_collocated(words):
    return [words[2 * k].pack() | (words[2 * k + 1].pack() << 64) for k in range(COLLOCATED_BEATS)]


def decode_collocated(beats):
    words = []
    for beat in beats:
        words.append(MotionWord.unpack(beat & ((1 << 64) - 1)))
        words.append(MotionWord.unpack(beat >> 64))
    return words
