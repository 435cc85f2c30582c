#!/usr/bin/env python3
"""Compare the stage-two masks and uncorrectable counts dumped by the testbench with the model."""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from fecrx_model import bch, frame  # noqa: E402


def read_dump(path):
    frames = []
    lines = Path(path).read_text().split("\n")
    index = 0
    while index < len(lines) and lines[index]:
        _, slot, pulses = lines[index].split()
        words = np.zeros(frame.FRAME_WORDS, dtype=np.uint32)
        masks = np.zeros(frame.FRAME_WORDS, dtype=np.uint32)
        for i in range(frame.FRAME_WORDS):
            held, mask = lines[index + 1 + i].split()
            words[i] = int(held, 16)
            masks[i] = int(mask, 16)
        frames.append((int(slot), int(pulses), words, masks))
        index += 1 + frame.FRAME_WORDS
    return frames


def main():
    failures = 0
    for slot, pulses, words, masks in read_dump(sys.argv[1]):
        s1, s3, s5 = frame.stage_two_syndromes(words)
        expected = np.zeros(frame.FRAME_WORDS, dtype=np.uint32)
        uncorrectable = 0
        for codeword in range(frame.STAGE_TWO_CODEWORDS):
            result = bch.decode_syndromes((s1[codeword], s3[codeword], s5[codeword]), frame.stage_two_length(codeword))
            for degree in result.roots:
                word, bit = frame.stage_two_location(codeword, degree)
                expected[word] |= np.uint32(1 << bit)
            uncorrectable += not result.correctable
        wrong = int(np.count_nonzero(expected != masks))
        print(f"slot {slot}: {wrong} words differ, uncorrectable {pulses} (model {uncorrectable})")
        failures += wrong + (pulses != uncorrectable)
    print("PASS crosscheck" if failures == 0 else "FAIL crosscheck")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
