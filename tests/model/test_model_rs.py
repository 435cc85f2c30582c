import numpy as np
import pytest

from model.fecrx_model import rs
from model_independent import GF256_POLYNOMIAL, alpha_powers, evaluate, field_mul, load_case, number

CASE = load_case("rs")
ALPHA = alpha_powers(256, GF256_POLYNOMIAL)


def independent_syndromes(word):
    return [evaluate(word, ALPHA[i], GF256_POLYNOMIAL) for i in range(16)]


def independent_generator():
    poly = [1]
    for i in range(16):
        product = [0] * (len(poly) + 1)
        for degree, coefficient in enumerate(poly):
            product[degree + 1] ^= coefficient
            product[degree] ^= field_mul(coefficient, ALPHA[i], GF256_POLYNOMIAL)
        poly = product
    return poly


def random_errors(rng, count, degrees=255):
    positions = rng.choice(degrees, size=count, replace=False)
    return {int(d): int(rng.integers(1, 256)) for d in positions}


def test_generator_hand_terms():
    for degree, value in CASE["generator_hand"].items():
        assert rs.GENERATOR[int(degree)] == number(value)
    constant = 1
    for i in range(16):
        constant = field_mul(constant, ALPHA[i], GF256_POLYNOMIAL)
    assert constant == ALPHA[120]
    assert rs.GENERATOR[0] == constant


def test_generator_matches_independent_product():
    typed = [number(c) for c in CASE["generator_by_degree"]]
    assert independent_generator() == typed
    assert rs.GENERATOR == typed


def test_generator_roots():
    for i in range(16):
        assert evaluate(rs.GENERATOR, ALPHA[i], GF256_POLYNOMIAL) == 0
    assert evaluate(rs.GENERATOR, ALPHA[16], GF256_POLYNOMIAL) != 0


def test_encoder_gives_zero_syndromes():
    rng = np.random.default_rng(11)
    for _ in range(10):
        message = [int(x) for x in rng.integers(0, 256, size=239)]
        codeword = rs.encode(message)
        assert codeword[16:] == message
        assert independent_syndromes(codeword) == [0] * 16
        assert rs.syndromes(codeword) == [0] * 16


def test_single_error_syndromes_by_hand():
    case = CASE["single_error"]
    word = [0] * 255
    word[case["degree"]] = number(case["value"])
    syndromes = rs.syndromes(word)
    assert syndromes[:2] == [number(s) for s in case["syndromes_head"]]
    result = rs.decode(word)
    assert result.corrected and result.length == 1
    assert result.corrections == [(case["degree"], number(case["value"]))]
    assert result.codeword == [0] * 255


def test_inversionless_berlekamp_massey_by_hand():
    case = CASE["two_errors"]
    word = [0] * 255
    for degree, value in zip(case["degrees"], case["values"]):
        word[degree] = number(value)
    syndromes = rs.syndromes(word)
    assert syndromes[:4] == [number(s) for s in case["syndromes_head"]]
    locator, length = rs.berlekamp_massey(syndromes)
    assert length == case["length"]
    assert locator[0] != 0
    scale = rs.FIELD.inverse(locator[0])
    normalized = [rs.FIELD.mul(scale, c) for c in locator]
    expected = [number(c) for c in case["normalized_locator"]]
    assert normalized[: len(expected)] == expected
    assert not any(normalized[len(expected) :])
    assert rs.chien_search(locator) == case["degrees"]
    assert rs.forney(syndromes, locator, case["degrees"]) == [number(v) for v in case["values"]]


@pytest.mark.parametrize("count", range(1, 9))
def test_errors_up_to_eight_are_corrected(count):
    rng = np.random.default_rng(100 + count)
    for _ in range(20):
        message = [int(x) for x in rng.integers(0, 256, size=239)]
        codeword = rs.encode(message)
        errors = random_errors(rng, count)
        received = list(codeword)
        for degree, value in errors.items():
            received[degree] ^= value
        result = rs.decode(received)
        assert result.corrected
        assert result.length == count
        assert dict(result.corrections) == errors
        assert result.codeword == codeword


def test_parity_errors_are_corrected():
    rng = np.random.default_rng(5)
    codeword = rs.encode([int(x) for x in rng.integers(0, 256, size=239)])
    errors = random_errors(rng, 8, degrees=16)
    received = [s ^ errors.get(d, 0) for d, s in enumerate(codeword)]
    result = rs.decode(received)
    assert result.corrected and result.codeword == codeword


def test_nine_errors_follow_the_decision_rule():
    rng = np.random.default_rng(9)
    uncorrectable = 0
    for _ in range(200):
        codeword = rs.encode([int(x) for x in rng.integers(0, 256, size=239)])
        errors = random_errors(rng, 9)
        received = [s ^ errors.get(d, 0) for d, s in enumerate(codeword)]
        result = rs.decode(received)
        assert result.corrected == (result.length <= 8 and len(result.roots) == result.length)
        if result.corrected:
            # miscorrected into another codeword, at most eight symbols away
            assert rs.syndromes(result.codeword) == [0] * 16
            assert sum(a != b for a, b in zip(result.codeword, received)) == result.length
            assert result.codeword != codeword
        else:
            uncorrectable += 1
            assert result.codeword == received
    assert uncorrectable > 190


def test_b0_rule_passes_eight_errors_unchanged():
    rng = np.random.default_rng(8)
    codeword = rs.encode([int(x) for x in rng.integers(0, 256, size=239)])
    for count, corrected in ((7, True), (8, False)):
        errors = random_errors(rng, count)
        received = [s ^ errors.get(d, 0) for d, s in enumerate(codeword)]
        result = rs.decode(received, limit=7)
        assert result.length == count
        assert result.corrected == corrected
        assert result.codeword == (codeword if corrected else received)
