"""GF(2^8) arithmetic."""

POLYNOMIAL = 0x11D
ALPHA = 0x02


def build_tables(polynomial):
    exp = [0] * 512
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= polynomial
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = build_tables(POLYNOMIAL)


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def inverse(a):
    return div(1, a)


def power(a, exponent):
    if a == 0:
        return 0 if exponent else 1
    return EXP[(LOG[a] * exponent) % 255]


def alpha_power(exponent):
    return EXP[exponent % 255]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given highest power first."""
    result = 0
    for coefficient in coefficients:
        result = mul(result, x) ^ coefficient
    return result


def poly_eval_low(coefficients, x):
    """Evaluate a polynomial given lowest power first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    """Multiply polynomials given highest power first."""
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] ^= mul(x, y)
    return product
