from dataclasses import dataclass, field

import numpy as np

from . import bch, rs

ROWS = 4
ROW_WORDS = 1020
PAYLOAD_WORDS = 956
FRAME_WORDS = ROWS * ROW_WORDS
RS_CODEWORDS = 16
LANES = 32
STAGE_TWO_CODEWORDS = 128
STAGE_TWO_PARITY_WORD = 956
STAGE_ONE_PARITY_WORD = 990
PARITY_MASK = (1 << bch.PARITY_LENGTH) - 1


def as_frame(words):
    frame = np.array(words, dtype=np.uint32).reshape(-1)
    if frame.size != FRAME_WORDS:
        raise ValueError(f"a frame has {FRAME_WORDS} words, got {frame.size}")
    return frame


def _payload_rows(payload):
    rows = np.array(payload, dtype=np.uint32).reshape(-1)
    if rows.size != ROWS * PAYLOAD_WORDS:
        raise ValueError(f"a payload has {ROWS * PAYLOAD_WORDS} words, got {rows.size}")
    return rows.reshape(ROWS, PAYLOAD_WORDS)


def count_changes(before, after):
    """Corrected ones (1 -> 0) and corrected zeros (0 -> 1) between two word arrays."""
    before = np.asarray(before, dtype=np.uint32)
    after = np.asarray(after, dtype=np.uint32)
    ones = int(np.bitwise_count(before & ~after).sum())
    zeros = int(np.bitwise_count(~before & after).sum())
    return ones, zeros


# GFEC layout

def rs_position(word, lane):
    """(row, codeword, degree) of byte lane k (0 is bits 31:24) of a frame word."""
    row, column = divmod(word, ROW_WORDS)
    return row, 4 * (column % 4) + lane, rs.LENGTH - 1 - column // 4


def rs_location(row, codeword, degree):
    """(frame word, byte lane) of an RS symbol."""
    byte = RS_CODEWORDS * (rs.LENGTH - 1 - degree) + codeword
    return ROW_WORDS * row + byte // 4, byte % 4


def _row_bytes(frame):
    words = frame.reshape(ROWS, ROW_WORDS).astype(np.int64)
    lanes = [(words >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    return np.stack(lanes, axis=-1).reshape(ROWS, 4 * ROW_WORDS)


def _row_words(row_bytes):
    lanes = row_bytes.reshape(ROWS, ROW_WORDS, 4).astype(np.uint32)
    words = (lanes[..., 0] << 24) | (lanes[..., 1] << 16) | (lanes[..., 2] << 8) | lanes[..., 3]
    return words.reshape(FRAME_WORDS).astype(np.uint32)


def encode_gfec(payload):
    """GFEC frame (4,080 words) from 4 x 956 payload words."""
    frame = np.zeros((ROWS, ROW_WORDS), dtype=np.uint32)
    frame[:, :PAYLOAD_WORDS] = _payload_rows(payload)
    row_bytes = _row_bytes(frame.reshape(FRAME_WORDS))

    # 64 codewords in parallel, message symbols highest degree first
    message = row_bytes[:, : RS_CODEWORDS * rs.MESSAGE_LENGTH]
    message = message.reshape(ROWS, rs.MESSAGE_LENGTH, RS_CODEWORDS).transpose(0, 2, 1)
    message = message.reshape(ROWS * RS_CODEWORDS, rs.MESSAGE_LENGTH)
    low_terms = np.array(rs.GENERATOR[: rs.PARITY_LENGTH], dtype=np.int64)
    register = np.zeros((ROWS * RS_CODEWORDS, rs.PARITY_LENGTH), dtype=np.int64)
    for k in range(rs.MESSAGE_LENGTH):
        feedback = message[:, k] ^ register[:, -1]
        register = np.concatenate([np.zeros((register.shape[0], 1), dtype=np.int64), register[:, :-1]], axis=1)
        register ^= rs.FIELD.mul_array(feedback[:, None], low_terms[None, :])

    # parity degree 15 goes first on the line
    parity = register[:, ::-1].reshape(ROWS, RS_CODEWORDS, rs.PARITY_LENGTH).transpose(0, 2, 1)
    row_bytes[:, RS_CODEWORDS * rs.MESSAGE_LENGTH :] = parity.reshape(ROWS, -1)
    return _row_words(row_bytes)


def rs_syndromes(frame):
    """Syndromes of all 64 codewords, shape (4, 16, 16) as [row, codeword, i]."""
    symbols = _row_bytes(as_frame(frame)).reshape(ROWS, rs.LENGTH, RS_CODEWORDS)
    degrees = rs.LENGTH - 1 - np.arange(rs.LENGTH)
    exponents = (np.arange(rs.PARITY_LENGTH)[:, None] * degrees[None, :]) % rs.FIELD.order
    logs = rs.FIELD.log_array[symbols]
    terms = rs.FIELD.exp_array[(logs[:, None, :, :] + exponents[None, :, :, None]) % rs.FIELD.order]
    terms = np.where(symbols[:, None, :, :] != 0, terms, 0)
    return np.bitwise_xor.reduce(terms, axis=2).transpose(0, 2, 1)


@dataclass
class GfecDecode:
    words: np.ndarray
    counts: dict
    codewords: list = field(repr=False)

    def codeword(self, row, index):
        return self.codewords[RS_CODEWORDS * row + index]


def decode_gfec(frame, limit=rs.CAPABILITY):
    """Decode a GFEC frame. limit = 8 gives the A0 rule, 7 the B0 rule."""
    received = as_frame(frame)
    row_bytes = _row_bytes(received)
    syndromes = rs_syndromes(received)
    results = []
    uncorrectable = 0
    for row in range(ROWS):
        for index in range(RS_CODEWORDS):
            result = rs.decode_syndromes(syndromes[row, index], limit)
            results.append(result)
            if not result.corrected:
                uncorrectable += 1
            for degree, value in result.corrections:
                row_bytes[row, RS_CODEWORDS * (rs.LENGTH - 1 - degree) + index] ^= value
    delivered = _row_words(row_bytes)
    ones, zeros = count_changes(received, delivered)
    counts = {"ones": ones, "zeros": zeros, "uncorrectable": uncorrectable}
    return GfecDecode(delivered, counts, results)


# EFEC layout

def stage_two_pairs(codeword):
    return 15 if codeword < 120 else 14


def stage_two_length(codeword):
    return 64 * stage_two_pairs(codeword) + bch.PARITY_LENGTH


def stage_two_parity_word(codeword):
    return ROW_WORDS * (codeword // LANES) + STAGE_TWO_PARITY_WORD + codeword % LANES


def _stage_two_layout():
    owner = np.full(FRAME_WORDS, -1, dtype=np.int64)
    base = np.zeros(FRAME_WORDS, dtype=np.int64)
    mask = np.zeros(FRAME_WORDS, dtype=np.uint32)
    for row in range(ROWS):
        for column in range(PAYLOAD_WORDS):
            v = PAYLOAD_WORDS * row + column
            pair = v // 2
            codeword = pair % STAGE_TWO_CODEWORDS
            m = pair // STAGE_TWO_CODEWORDS
            pairs = stage_two_pairs(codeword)
            word = ROW_WORDS * row + column
            owner[word] = codeword
            base[word] = 64 * (pairs - m - 1) + bch.PARITY_LENGTH + (32 if v % 2 == 0 else 0)
            mask[word] = 0xFFFFFFFF
    for codeword in range(STAGE_TWO_CODEWORDS):
        word = stage_two_parity_word(codeword)
        owner[word] = codeword
        base[word] = 0
        mask[word] = PARITY_MASK

    location = [np.full((stage_two_length(j), 2), -1, dtype=np.int64) for j in range(STAGE_TWO_CODEWORDS)]
    for word in np.flatnonzero(owner >= 0):
        for bit in range(LANES):
            if mask[word] >> bit & 1:
                location[owner[word]][base[word] + bit] = (word, bit)
    for table in location:
        if (table < 0).any():
            raise AssertionError("stage-two layout leaves a degree without a bit")
    return owner, base, mask, location


_STAGE_TWO_OWNER, _STAGE_TWO_BASE, _STAGE_TWO_MASK, _STAGE_TWO_LOCATION = _stage_two_layout()
_STAGE_TWO_DEGREES = _STAGE_TWO_BASE[:, None] + np.arange(LANES)[None, :]


def stage_two_position(word, bit):
    """(codeword, degree) of a frame bit in stage two, or None outside it."""
    if _STAGE_TWO_OWNER[word] < 0 or not (int(_STAGE_TWO_MASK[word]) >> bit) & 1:
        return None
    return int(_STAGE_TWO_OWNER[word]), int(_STAGE_TWO_BASE[word]) + bit


def stage_two_location(codeword, degree):
    """(frame word, bit) of a stage-two degree."""
    word, bit = _STAGE_TWO_LOCATION[codeword][degree]
    return int(word), int(bit)


def stage_one_position(word, bit):
    """(row, lane, degree) of a frame bit in stage one."""
    row, column = divmod(word, ROW_WORDS)
    return row, bit, ROW_WORDS - 1 - column


def stage_one_location(row, lane, degree):
    return ROW_WORDS * row + ROW_WORDS - 1 - degree, lane


def _remainder_table():
    table = np.zeros(bch.FIELD.order, dtype=np.int64)
    value = 1
    for degree in range(bch.FIELD.order):
        table[degree] = value
        value <<= 1
        if value >> bch.PARITY_LENGTH & 1:
            value ^= bch.GENERATOR
    return table


_REMAINDER = _remainder_table()


def _bits(words):
    return ((np.asarray(words, dtype=np.uint32)[..., None] >> np.arange(LANES, dtype=np.uint32)) & 1).astype(bool)


def encode_efec(payload):
    """EFEC frame (4,080 words) from 4 x 956 payload words: stage two, then stage one."""
    frame = np.zeros((ROWS, ROW_WORDS), dtype=np.uint32)
    frame[:, :PAYLOAD_WORDS] = _payload_rows(payload)
    frame = frame.reshape(FRAME_WORDS)

    # stage two, parity from the payload words only
    payload_words = (_STAGE_TWO_OWNER >= 0) & (_STAGE_TWO_BASE >= bch.PARITY_LENGTH)
    bits = _bits(frame[payload_words])
    terms = np.where(bits, _REMAINDER[_STAGE_TWO_DEGREES[payload_words]], 0)
    contributions = np.bitwise_xor.reduce(terms, axis=1)
    parity = np.zeros(STAGE_TWO_CODEWORDS, dtype=np.int64)
    np.bitwise_xor.at(parity, _STAGE_TWO_OWNER[payload_words], contributions)
    for codeword in range(STAGE_TWO_CODEWORDS):
        frame[stage_two_parity_word(codeword)] = parity[codeword]

    # stage one, lanes over words 0..989
    rows = frame.reshape(ROWS, ROW_WORDS)
    degrees = ROW_WORDS - 1 - np.arange(STAGE_ONE_PARITY_WORD)
    bits = _bits(rows[:, :STAGE_ONE_PARITY_WORD])
    terms = np.where(bits, _REMAINDER[degrees][None, :, None], 0)
    parity = np.bitwise_xor.reduce(terms, axis=1)
    for k in range(bch.PARITY_LENGTH):
        lane_bits = ((parity >> k) & 1).astype(np.uint32)
        rows[:, ROW_WORDS - 1 - k] = np.bitwise_or.reduce(lane_bits << np.arange(LANES, dtype=np.uint32), axis=1)
    return rows.reshape(FRAME_WORDS).copy()


def _power_terms(bits, degrees):
    result = []
    for i in (1, 3, 5):
        powers = bch.FIELD.exp_array[(i * degrees) % bch.FIELD.order]
        result.append(np.where(bits, powers, 0))
    return result


def stage_one_syndromes(frame):
    """(S1, S3, S5), each of shape (4, 32) as [row, lane]."""
    rows = as_frame(frame).reshape(ROWS, ROW_WORDS)
    degrees = (ROW_WORDS - 1 - np.arange(ROW_WORDS))[None, :, None]
    terms = _power_terms(_bits(rows), degrees)
    return tuple(np.bitwise_xor.reduce(t, axis=1) for t in terms)


def stage_two_syndromes(frame):
    """(S1, S3, S5), each of shape (128,), summed by degree whatever the arrival order."""
    words = as_frame(frame)
    inside = _STAGE_TWO_OWNER >= 0
    bits = _bits(words[inside] & _STAGE_TWO_MASK[inside])
    result = []
    for terms in _power_terms(bits, _STAGE_TWO_DEGREES[inside]):
        total = np.zeros(STAGE_TWO_CODEWORDS, dtype=np.int64)
        np.bitwise_xor.at(total, _STAGE_TWO_OWNER[inside], np.bitwise_xor.reduce(terms, axis=1))
        result.append(total)
    return tuple(result)


@dataclass
class LaneDecode:
    row: int
    lane: int
    result: bch.Decode

    @property
    def corrected(self):
        return self.result.correctable


@dataclass
class StageTwoDecode:
    codeword: int
    length: int
    result: bch.Decode
    flips: list

    @property
    def uncorrectable(self):
        return not self.result.correctable


@dataclass
class EfecDecode:
    words: np.ndarray
    counts: dict
    after_stage_one: np.ndarray = field(repr=False)
    stage_one_counts: dict = field(repr=False)
    stage_two_counts: dict = field(repr=False)
    stage_one: list = field(repr=False)
    stage_two: list = field(repr=False)

    def lane(self, row, lane):
        return self.stage_one[LANES * row + lane]


def decode_efec(frame):
    """Decode an EFEC frame: stage one on the received words, stage two on its output."""
    received = as_frame(frame)

    rows = received.reshape(ROWS, ROW_WORDS).copy()
    s1, s3, s5 = stage_one_syndromes(received)
    lanes = []
    for row in range(ROWS):
        for lane in range(LANES):
            result = bch.decode_syndromes((s1[row, lane], s3[row, lane], s5[row, lane]), ROW_WORDS)
            lanes.append(LaneDecode(row, lane, result))
            if result.correctable:
                for degree in result.roots:
                    rows[row, ROW_WORDS - 1 - degree] ^= np.uint32(1 << lane)
    after_stage_one = rows.reshape(FRAME_WORDS).copy()

    # stage two flips every root found, counted even when the codeword fails
    delivered = after_stage_one.copy()
    s1, s3, s5 = stage_two_syndromes(after_stage_one)
    codewords = []
    for codeword in range(STAGE_TWO_CODEWORDS):
        length = stage_two_length(codeword)
        result = bch.decode_syndromes((s1[codeword], s3[codeword], s5[codeword]), length)
        flips = [stage_two_location(codeword, degree) for degree in result.roots]
        for word, bit in flips:
            delivered[word] ^= np.uint32(1 << bit)
        codewords.append(StageTwoDecode(codeword, length, result, flips))

    ones, zeros = count_changes(received, after_stage_one)
    stage_one_counts = {
        "ones": ones,
        "zeros": zeros,
        "uncorrectable": sum(not lane.corrected for lane in lanes),
    }
    ones, zeros = count_changes(after_stage_one, delivered)
    stage_two_counts = {
        "ones": ones,
        "zeros": zeros,
        "uncorrectable": sum(codeword.uncorrectable for codeword in codewords),
    }
    counts = {key: stage_one_counts[key] + stage_two_counts[key] for key in stage_one_counts}
    return EfecDecode(delivered, counts, after_stage_one, stage_one_counts, stage_two_counts, lanes, codewords)


def encode(payload, mode):
    if mode == "gfec":
        return encode_gfec(payload)
    if mode == "efec":
        return encode_efec(payload)
    raise ValueError(f"unknown mode {mode!r}")


def decode(frame, mode, revision="A0"):
    """Delivered words and counts {ones, zeros, uncorrectable} of one frame."""
    if revision not in ("A0", "B0"):
        raise ValueError(f"unknown revision {revision!r}")
    if mode == "gfec":
        limit = rs.CAPABILITY if revision == "A0" else rs.CAPABILITY - 1
        result = decode_gfec(frame, limit)
    elif mode == "efec":
        result = decode_efec(frame)
    else:
        raise ValueError(f"unknown mode {mode!r}")
    return result.words, result.counts
