import numpy as np


class Field:
    """GF(2^m) built from a primitive polynomial, with alpha = x.

    Polynomials over the field are lists indexed by degree (p[d] is the
    coefficient of x^d). Binary polynomials are Python ints (bit d is the
    coefficient of x^d).
    """

    def __init__(self, degree, polynomial):
        self.degree = degree
        self.polynomial = polynomial
        self.size = 1 << degree
        self.order = self.size - 1

        exp = [0] * (2 * self.order)
        log = [0] * self.size
        value = 1
        for power in range(self.order):
            if power and value == 1:
                raise ValueError(f"polynomial {polynomial:#x} is not primitive")
            exp[power] = value
            log[value] = power
            value <<= 1
            if value & self.size:
                value ^= polynomial
        for power in range(self.order, 2 * self.order):
            exp[power] = exp[power - self.order]
        self.exp = exp
        self.log = log
        self.exp_array = np.array(exp, dtype=np.int64)
        self.log_array = np.array(log, dtype=np.int64)

    def power(self, exponent):
        return self.exp[exponent % self.order]

    def mul(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def div(self, a, b):
        if b == 0:
            raise ZeroDivisionError("division by zero in GF(2^m)")
        if a == 0:
            return 0
        return self.exp[(self.log[a] - self.log[b]) % self.order]

    def inverse(self, a):
        return self.div(1, a)

    def pow(self, a, exponent):
        if a == 0:
            return 1 if exponent == 0 else 0
        return self.exp[(self.log[a] * exponent) % self.order]

    def mul_array(self, a, b):
        """Element-wise product of two integer arrays (broadcast)."""
        a = np.asarray(a, dtype=np.int64)
        b = np.asarray(b, dtype=np.int64)
        product = self.exp_array[self.log_array[a] + self.log_array[b]]
        return np.where((a == 0) | (b == 0), 0, product)

    def evaluate(self, poly, x):
        result = 0
        for coefficient in reversed(poly):
            result = self.mul(result, x) ^ coefficient
        return result

    def poly_mul(self, p, q):
        product = [0] * (len(p) + len(q) - 1)
        for i, a in enumerate(p):
            if a == 0:
                continue
            for j, b in enumerate(q):
                product[i + j] ^= self.mul(a, b)
        return product

    def conjugates(self, exponent):
        """Cyclotomic coset of alpha^exponent: exponents e, 2e, 4e, ... mod 2^m - 1."""
        coset = []
        value = exponent % self.order
        while value not in coset:
            coset.append(value)
            value = (2 * value) % self.order
        return coset

    def minimal_polynomial(self, exponent):
        """Minimal polynomial of alpha^exponent over GF(2), as a binary int."""
        poly = [1]
        for conjugate in self.conjugates(exponent):
            poly = self.poly_mul(poly, [self.power(conjugate), 1])
        bits = 0
        for d, coefficient in enumerate(poly):
            if coefficient not in (0, 1):
                raise ArithmeticError("minimal polynomial has a non-binary coefficient")
            bits |= coefficient << d
        return bits


def binary_mul(p, q):
    """Carry-less product of two binary polynomials."""
    product = 0
    while q:
        if q & 1:
            product ^= p
        p <<= 1
        q >>= 1
    return product


def binary_mod(p, divisor):
    """Remainder of binary polynomial p divided by divisor."""
    shift = divisor.bit_length()
    while p.bit_length() >= shift:
        p ^= divisor << (p.bit_length() - shift)
    return p


GF256 = Field(8, 0x11D)
GF1024 = Field(10, 0x409)
