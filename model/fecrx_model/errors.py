from dataclasses import dataclass, field

import numpy as np

from . import bch, frame, rs


def flip_bit(words, word, bit):
    """Copy of a frame with bit b of word w inverted."""
    result = frame.as_frame(words).copy()
    result[word] ^= np.uint32(1 << bit)
    return result


def inject(words, errors):
    """Copy of a frame with each (word, mask) of errors XORed in."""
    result = frame.as_frame(words).copy()
    for word, mask in errors:
        result[word] ^= np.uint32(mask)
    return result


def merge(errors):
    """One (word, mask) per word, in word order, without empty masks."""
    masks = {}
    for word, mask in errors:
        masks[int(word)] = masks.get(int(word), 0) ^ int(mask)
    return [(word, masks[word]) for word in sorted(masks) if masks[word]]


def rs_errors(rng, rows=range(frame.ROWS), minimum=0, maximum=rs.CAPABILITY):
    """Random byte errors, minimum..maximum symbols in every codeword of the given rows."""
    errors = []
    for row in rows:
        for index in range(frame.RS_CODEWORDS):
            count = int(rng.integers(minimum, maximum + 1))
            degrees = rng.choice(rs.LENGTH, size=count, replace=False)
            for degree in degrees:
                word, lane = frame.rs_location(row, index, int(degree))
                value = int(rng.integers(1, 256))
                errors.append((word, value << (24 - 8 * lane)))
    return merge(errors)


def gfec_burst(rng, row, start=None):
    """32 consecutive words of one row with every byte wrong: eight errors in each of its 16 codewords."""
    if start is None:
        start = int(rng.integers(0, frame.ROW_WORDS - 32 + 1))
    errors = []
    for column in range(start, start + 32):
        mask = 0
        for lane in range(4):
            mask |= int(rng.integers(1, 256)) << (24 - 8 * lane)
        errors.append((frame.ROW_WORDS * row + column, mask))
    return errors


def stage_one_errors(rng, lanes, maximum=bch.CAPABILITY):
    """Random bit errors, 0..maximum in each (row, lane) given, anywhere in the lane."""
    errors = []
    for row, lane in lanes:
        count = int(rng.integers(0, maximum + 1))
        for degree in rng.choice(frame.ROW_WORDS, size=count, replace=False):
            errors.append(frame.stage_one_location(row, lane, int(degree)))
    return merge((word, 1 << bit) for word, bit in errors)


def _lane_fails(degrees):
    """True when stage one leaves a lane with these error degrees uncorrected."""
    syndrome = bch.syndromes_of_degrees(degrees)
    return not bch.decode_syndromes(syndrome, frame.ROW_WORDS).correctable


def stage_two_errors(rng, lanes, per_lane=4):
    """per_lane errors in each (row, lane) given, chosen so that stage one fails on the
    lane and no stage-two codeword gets more than three errors. Stage two then
    corrects all of them."""
    load = np.zeros(frame.STAGE_TWO_CODEWORDS, dtype=np.int64)
    errors = []
    for row, lane in lanes:
        while True:
            columns = rng.choice(frame.STAGE_ONE_PARITY_WORD - 2, size=per_lane, replace=False)
            bits = [(frame.ROW_WORDS * row + int(c), lane) for c in columns]
            positions = [frame.stage_two_position(word, bit) for word, bit in bits]
            if any(p is None for p in positions):
                continue
            owners = np.bincount([p[0] for p in positions], minlength=frame.STAGE_TWO_CODEWORDS)
            if (load + owners > bch.CAPABILITY).any():
                continue
            degrees = [frame.stage_one_position(word, bit)[2] for word, bit in bits]
            if not _lane_fails(degrees):
                continue
            load += owners
            errors.extend((word, 1 << bit) for word, bit in bits)
            break
    return merge(errors)


def expected_counts(sent, received, uncorrectable=0):
    """Counts for a frame whose errors are all corrected back to the sent words."""
    ones, zeros = frame.count_changes(received, sent)
    return {"ones": ones, "zeros": zeros, "uncorrectable": uncorrectable}


@dataclass
class Scenario:
    name: str
    mode: str
    seed: int
    payload: np.ndarray = field(repr=False)
    sent: np.ndarray = field(repr=False)
    received: np.ndarray = field(repr=False)
    errors: list = field(repr=False)
    expected: dict


SCENARIOS = (
    "gfec_clean",
    "gfec_random",
    "gfec_full",
    "gfec_burst",
    "gfec_burst_two_rows",
    "efec_clean",
    "efec_stage_one",
    "efec_stage_two",
    "efec_mixed",
)


def scenario(name, seed):
    """Random payload, the errors of one scenario and the counts they must give.

    Every scenario stays within the codes' limits, so the delivered frame must
    equal the sent one. In efec_stage_two and efec_mixed, eight lanes carry four
    errors that stage one cannot correct, and stage two corrects them.
    """
    if name not in SCENARIOS:
        raise ValueError(f"unknown scenario {name!r}")
    rng = np.random.default_rng(seed)
    mode = name.split("_")[0]
    payload = rng.integers(0, 1 << 32, size=(frame.ROWS, frame.PAYLOAD_WORDS), dtype=np.uint32)
    sent = frame.encode(payload, mode)

    uncorrectable = 0
    if name.endswith("clean"):
        errors = []
    elif name == "gfec_random":
        errors = rs_errors(rng)
    elif name == "gfec_full":
        errors = rs_errors(rng, minimum=rs.CAPABILITY)
    elif name == "gfec_burst":
        errors = gfec_burst(rng, int(rng.integers(0, frame.ROWS)))
    elif name == "gfec_burst_two_rows":
        row = int(rng.integers(0, frame.ROWS - 1))
        start = int(rng.integers(0, frame.ROW_WORDS - 32 + 1))
        errors = gfec_burst(rng, row, start) + gfec_burst(rng, row + 1, start)
    elif name == "efec_stage_one":
        lanes = [(row, lane) for row in range(frame.ROWS) for lane in range(frame.LANES)]
        errors = stage_one_errors(rng, lanes)
    else:
        all_lanes = [(row, lane) for row in range(frame.ROWS) for lane in range(frame.LANES)]
        picked = rng.choice(len(all_lanes), size=8, replace=False)
        failing = [all_lanes[i] for i in sorted(picked)]
        errors = stage_two_errors(rng, failing)
        uncorrectable = len(failing)
        if name == "efec_mixed":
            others = [lane for lane in all_lanes if lane not in failing]
            errors = merge(errors + stage_one_errors(rng, others))

    received = inject(sent, errors)
    expected = expected_counts(sent, received, uncorrectable)
    return Scenario(name, mode, seed, payload, sent, received, errors, expected)
