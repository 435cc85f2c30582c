import numpy as np
import pytest

from model.fecrx_model import gf
from model_independent import GF256_POLYNOMIAL, GF1024_POLYNOMIAL, evaluate_binary, field_mul, load_case, number

FIELDS = {"gf256": (gf.GF256, GF256_POLYNOMIAL), "gf1024": (gf.GF1024, GF1024_POLYNOMIAL)}
CASE = load_case("fields")


@pytest.mark.parametrize("name", sorted(FIELDS))
def test_hand_powers(name):
    field, polynomial = FIELDS[name]
    assert field.polynomial == number(CASE[name]["polynomial"]) == polynomial
    for exponent, value in CASE[name]["powers"]:
        assert field.power(exponent) == number(value), f"alpha^{exponent}"


@pytest.mark.parametrize("name", sorted(FIELDS))
def test_hand_inverses(name):
    field, _ = FIELDS[name]
    for value, inverse in CASE[name]["inverses"]:
        assert field.inverse(number(value)) == number(inverse)


@pytest.mark.parametrize("name", sorted(FIELDS))
def test_tables_match_bit_serial_multiply(name):
    field, polynomial = FIELDS[name]
    rng = np.random.default_rng(7)
    pairs = rng.integers(0, field.size, size=(3000, 2))
    for a, b in pairs:
        assert field.mul(int(a), int(b)) == field_mul(int(a), int(b), polynomial)
    products = field.mul_array(pairs[:, 0], pairs[:, 1])
    assert all(int(p) == field_mul(int(a), int(b), polynomial) for p, (a, b) in zip(products, pairs))


@pytest.mark.parametrize("name", sorted(FIELDS))
def test_every_inverse(name):
    field, polynomial = FIELDS[name]
    for a in range(1, field.size):
        assert field_mul(a, field.inverse(a), polynomial) == 1


def test_minimal_polynomial_of_alpha():
    assert gf.GF1024.minimal_polynomial(1) == number(load_case("bch")["m1"])
    assert gf.GF256.minimal_polynomial(1) == GF256_POLYNOMIAL


@pytest.mark.parametrize("exponent", [3, 5])
def test_minimal_polynomials_vanish_on_their_conjugates(exponent):
    field = gf.GF1024
    poly = field.minimal_polynomial(exponent)
    assert poly.bit_length() - 1 == 10
    root = field.power(exponent)
    for _ in range(10):
        assert evaluate_binary(poly, root, GF1024_POLYNOMIAL) == 0
        root = field_mul(root, root, GF1024_POLYNOMIAL)
