# Bit-serial arithmetic and layout built straight from the code rules, kept
# apart from the model's tables so the tests do not check the model against itself.

import json
import pathlib

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases" / "model"

GF256_POLYNOMIAL = 0x11D
GF1024_POLYNOMIAL = 0x409


def load_case(name):
    with open(CASES / f"{name}.json") as handle:
        return json.load(handle)


def number(text):
    return int(text, 16) if isinstance(text, str) else int(text)


def field_mul(a, b, polynomial):
    width = polynomial.bit_length() - 1
    product = 0
    for bit in range(width - 1, -1, -1):
        product <<= 1
        if product >> width:
            product ^= polynomial
        if (b >> bit) & 1:
            product ^= a
    return product


def field_power(a, exponent, polynomial):
    result = 1
    for _ in range(exponent):
        result = field_mul(result, a, polynomial)
    return result


def alpha_powers(count, polynomial):
    powers = [1]
    for _ in range(count - 1):
        powers.append(field_mul(powers[-1], 2, polynomial))
    return powers


def evaluate(poly, x, polynomial):
    result = 0
    for coefficient in reversed(poly):
        result = field_mul(result, x, polynomial) ^ coefficient
    return result


def evaluate_binary(bits, x, polynomial):
    result = 0
    for degree in range(bits.bit_length() - 1, -1, -1):
        result = field_mul(result, x, polynomial) ^ ((bits >> degree) & 1)
    return result


def binary_remainder(dividend, divisor):
    top = divisor.bit_length() - 1
    for degree in range(dividend.bit_length() - 1, top - 1, -1):
        if (dividend >> degree) & 1:
            dividend ^= divisor << (degree - top)
    return dividend


def binary_product(a, b):
    product = 0
    for degree in range(b.bit_length()):
        if (b >> degree) & 1:
            product ^= a << degree
    return product


def stage_two_bits(codeword):
    """(frame word, bit, degree) of every bit of a stage-two codeword, from the rules."""
    pairs = 15 if codeword < 120 else 14
    bits = []
    for m in range(pairs):
        pair = codeword + 128 * m
        low = 64 * (pairs - m - 1) + 30
        for v, offset in ((2 * pair, 32), (2 * pair + 1, 0)):
            row, column = divmod(v, 956)
            for bit in range(32):
                bits.append((1020 * row + column, bit, low + offset + bit))
    parity_word = 1020 * (codeword // 32) + 956 + codeword % 32
    for k in range(30):
        bits.append((parity_word, k, k))
    return bits


def stage_two_polynomial(words, codeword):
    poly = 0
    for word, bit, degree in stage_two_bits(codeword):
        poly |= ((int(words[word]) >> bit) & 1) << degree
    return poly


def stage_one_polynomial(words, row, lane):
    poly = 0
    for column in range(1020):
        poly |= ((int(words[1020 * row + column]) >> lane) & 1) << (1019 - column)
    return poly


def rs_codeword(words, row, codeword):
    """Symbols by degree of one RS codeword, from the byte rule i mod 16."""
    symbols = [0] * 255
    for byte in range(4080):
        if byte % 16 != codeword:
            continue
        word = int(words[1020 * row + byte // 4])
        symbols[254 - byte // 16] = (word >> (24 - 8 * (byte % 4))) & 0xFF
    return symbols
