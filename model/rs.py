"""Reed-Solomon codes over GF(2^8)."""

from model import gf


def generator(parity_count):
    """Product of (x - alpha^i) for i = 0 to parity_count - 1, highest power first."""
    polynomial = [1]
    for i in range(parity_count):
        polynomial = gf.poly_mul(polynomial, [1, gf.alpha_power(i)])
    return polynomial


def encode(message, parity_count):
    """Append parity so that the word is a multiple of the generator."""
    polynomial = generator(parity_count)
    remainder = list(message) + [0] * parity_count
    for i in range(len(message)):
        factor = remainder[i]
        if factor == 0:
            continue
        for j in range(1, len(polynomial)):
            remainder[i + j] ^= gf.mul(polynomial[j], factor)
    return list(message) + remainder[len(message):]


def syndromes(word, parity_count):
    """S_j = r(alpha^j), byte 0 being the highest power."""
    return [gf.poly_eval(word, gf.alpha_power(j)) for j in range(parity_count)]


def location(index, length):
    """Locator X of byte index i: alpha^(n-1-i)."""
    return gf.alpha_power(length - 1 - index)


def berlekamp_massey(syndrome):
    """Error locator, lowest power first."""
    locator = [1]
    previous = [1]
    degree = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(len(syndrome)):
        discrepancy = syndrome[step]
        for i in range(1, degree + 1):
            if i < len(locator):
                discrepancy ^= gf.mul(locator[i], syndrome[step - i])
        if discrepancy == 0:
            shift += 1
            continue
        factor = gf.div(discrepancy, previous_discrepancy)
        update = [0] * shift + [gf.mul(factor, c) for c in previous]
        width = max(len(locator), len(update))
        new_locator = [0] * width
        for i, c in enumerate(locator):
            new_locator[i] ^= c
        for i, c in enumerate(update):
            new_locator[i] ^= c
        if 2 * degree <= step:
            previous = locator
            degree = step + 1 - degree
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = new_locator
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, degree


def evaluator(syndrome, locator):
    """Omega = S(x) * Lambda(x) mod x^(2t), lowest power first."""
    size = len(syndrome)
    omega = [0] * size
    for i, s in enumerate(syndrome):
        for j, c in enumerate(locator):
            if i + j < size:
                omega[i + j] ^= gf.mul(s, c)
    return omega


def derivative(locator):
    """Formal derivative over GF(2), lowest power first."""
    return [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]


def forney(omega, locator, x):
    """Error value at locator X for roots starting at alpha^0."""
    x_inverse = gf.inverse(x)
    numerator = gf.poly_eval_low(omega, x_inverse)
    denominator = gf.poly_eval_low(derivative(locator), x_inverse)
    if denominator == 0:
        return None
    return gf.mul(x, gf.div(numerator, denominator))


def decode_errors(word, parity_count):
    """Bounded-distance error decoding: (ok, corrected word, error count)."""
    length = len(word)
    limit = parity_count // 2
    syndrome = syndromes(word, parity_count)
    if not any(syndrome):
        return True, list(word), 0
    locator, degree = berlekamp_massey(syndrome)
    if degree > limit or len(locator) - 1 != degree:
        return False, list(word), 0

    # find roots among the code positions
    positions = []
    for index in range(length):
        x = location(index, length)
        if gf.poly_eval_low(locator, gf.inverse(x)) == 0:
            positions.append(index)
    if len(positions) != degree:
        return False, list(word), 0

    # apply Forney values
    omega = evaluator(syndrome, locator)
    corrected = list(word)
    for index in positions:
        corrected[index] ^= forney(omega, locator, location(index, length))
    return True, corrected, degree


def failure_is_clear(word, parity_count):
    """A failure that every reading of the fail rule agrees on.

    The degree may be read as the Berlekamp-Massey length or as the degree of
    the locator polynomial; the word counts only when both give a failure.
    """
    length = len(word)
    limit = parity_count // 2
    locator, degree = berlekamp_massey(syndromes(word, parity_count))
    actual = len(locator) - 1
    if degree > limit and actual > limit:
        return True
    roots = 0
    for index in range(length):
        if gf.poly_eval_low(locator, gf.inverse(location(index, length))) == 0:
            roots += 1
    return degree <= limit and actual <= limit and roots != degree and roots != actual


def decode_erasures(word, erasures, parity_count):
    """Erasure decoding: (ok, corrected word); erased bytes are taken as zero."""
    length = len(word)
    received = list(word)
    for index in erasures:
        received[index] = 0
    if len(erasures) > parity_count:
        return False, received
    syndrome = syndromes(received, parity_count)
    if not erasures:
        return not any(syndrome), received

    # build the erasure locator
    locator = [1]
    for index in erasures:
        x = location(index, length)
        product = [0] * (len(locator) + 1)
        for i, c in enumerate(locator):
            product[i] ^= c
            product[i + 1] ^= gf.mul(c, x)
        locator = product

    # apply Forney values
    omega = evaluator(syndrome, locator)
    corrected = list(received)
    for index in erasures:
        value = forney(omega, locator, location(index, length))
        if value is None:
            return False, corrected
        corrected[index] ^= value
    return not any(syndromes(corrected, parity_count)), corrected


def decode_c1(word):
    """RS(140,128) with t = 6."""
    return decode_errors(word, 12)


def decode_c2(word, erasures):
    """RS(128,112) erasures, up to 16."""
    return decode_erasures(word, erasures, 16)
