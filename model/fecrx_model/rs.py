from dataclasses import dataclass, field

import numpy as np

from .gf import GF256

FIELD = GF256
LENGTH = 255
MESSAGE_LENGTH = 239
PARITY_LENGTH = 16
CAPABILITY = 8


def generator():
    """g(x) = prod (x - alpha^i), i = 0..15, by degree (g[16] = 1)."""
    poly = [1]
    for i in range(PARITY_LENGTH):
        poly = FIELD.poly_mul(poly, [FIELD.power(i), 1])
    return poly


GENERATOR = generator()


def encode(message):
    """Systematic codeword by degree from message symbols by degree (m[k] at x^(k+16))."""
    if len(message) != MESSAGE_LENGTH:
        raise ValueError("RS message must have 239 symbols")
    work = [0] * PARITY_LENGTH + [int(symbol) for symbol in message]
    for degree in range(LENGTH - 1, PARITY_LENGTH - 1, -1):
        coefficient = work[degree]
        if coefficient == 0:
            continue
        base = degree - PARITY_LENGTH
        for k in range(PARITY_LENGTH + 1):
            work[base + k] ^= FIELD.mul(coefficient, GENERATOR[k])
    return work[:PARITY_LENGTH] + [int(symbol) for symbol in message]


def syndromes(codeword):
    """S_i = r(alpha^i), i = 0..15, from a received word by degree."""
    result = []
    for i in range(PARITY_LENGTH):
        result.append(FIELD.evaluate(codeword, FIELD.power(i)))
    return result


def berlekamp_massey(syndrome):
    """Inversionless Berlekamp-Massey. Returns (locator by degree, length L).

    The locator is a non-zero multiple of the textbook one, so Lambda(0) is
    not 1 in general. Roots and Forney values do not depend on the factor.
    """
    size = PARITY_LENGTH + 1
    locator = [1] + [0] * (size - 1)
    previous = [1] + [0] * (size - 1)
    gamma = 1
    k = 0
    length = 0

    for r in range(PARITY_LENGTH):
        delta = 0
        for j in range(min(r, PARITY_LENGTH) + 1):
            delta ^= FIELD.mul(locator[j], syndrome[r - j])

        updated = [FIELD.mul(gamma, locator[0])]
        for j in range(1, size):
            updated.append(FIELD.mul(gamma, locator[j]) ^ FIELD.mul(delta, previous[j - 1]))

        if delta != 0 and k >= 0:
            previous = locator
            gamma = delta
            k = -k - 1
            length = r + 1 - length
        else:
            previous = [0] + previous[:-1]
            k += 1
        locator = updated

    return locator, length


def _inverse_power_table(max_degree):
    degrees = np.arange(LENGTH)
    # row j holds log of alpha^(-j d) for every degree d
    return [(-j * degrees) % FIELD.order for j in range(max_degree + 1)]


_INVERSE_LOGS = _inverse_power_table(PARITY_LENGTH)


def chien_search(locator):
    """Degrees d in 0..254 with Lambda(alpha^-d) = 0, in increasing order."""
    total = np.zeros(LENGTH, dtype=np.int64)
    for j, coefficient in enumerate(locator):
        if coefficient == 0:
            continue
        total ^= FIELD.exp_array[(FIELD.log[coefficient] + _INVERSE_LOGS[j]) % FIELD.order]
    return [int(d) for d in np.flatnonzero(total == 0)]


def evaluator(syndrome, locator):
    """Omega(x) = S(x) Lambda(x) mod x^16."""
    omega = [0] * PARITY_LENGTH
    for i, s in enumerate(syndrome):
        if s == 0:
            continue
        for j in range(PARITY_LENGTH - i):
            omega[i + j] ^= FIELD.mul(s, locator[j])
    return omega


def forney(syndrome, locator, degrees):
    """Error values e_d = X Omega(X^-1) / Lambda'(X^-1), X = alpha^d."""
    omega = evaluator(syndrome, locator)
    derivative = [locator[j + 1] if (j + 1) % 2 == 1 else 0 for j in range(len(locator) - 1)]
    values = []
    for d in degrees:
        x_inverse = FIELD.power(-d)
        numerator = FIELD.mul(FIELD.power(d), FIELD.evaluate(omega, x_inverse))
        values.append(FIELD.div(numerator, FIELD.evaluate(derivative, x_inverse)))
    return values


@dataclass
class Decode:
    syndromes: list
    locator: list
    length: int
    roots: list
    values: list
    corrected: bool
    codeword: list = field(default=None, repr=False)

    @property
    def corrections(self):
        """(degree, value) pairs applied to the word; empty when uncorrectable."""
        if not self.corrected:
            return []
        return list(zip(self.roots, self.values))


def decode_syndromes(syndrome, limit=CAPABILITY):
    """Decision from syndromes: corrected iff L <= limit and the root count equals L.

    limit is 8 for the A0 rule and 7 for the B0 rule (eight solved errors are
    passed unchanged).
    """
    syndrome = [int(s) for s in syndrome]
    if not any(syndrome):
        return Decode(syndrome, [1] + [0] * PARITY_LENGTH, 0, [], [], True)
    locator, length = berlekamp_massey(syndrome)
    roots = chien_search(locator)
    corrected = length <= limit and len(roots) == length
    values = forney(syndrome, locator, roots) if corrected else []
    return Decode(syndrome, locator, length, roots, values, corrected)


def decode(received, limit=CAPABILITY):
    """Decode one received word by degree; the result carries the delivered word."""
    result = decode_syndromes(syndromes(received), limit)
    word = [int(symbol) for symbol in received]
    for degree, value in result.corrections:
        word[degree] ^= value
    result.codeword = word
    return result
