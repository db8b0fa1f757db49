"""RS(544,514) over GF(2^10): arithmetic, encoder and a bit-exact reference decoder."""

M = 10
FIELD = 1 << M
ORDER = FIELD - 1
PRIMITIVE = 0x409  # x^10 + x^3 + 1
N = 544
K = 514
PARITY = N - K
T = PARITY // 2

# TABLES
EXP = [0] * (2 * ORDER)
LOG = [0] * FIELD
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD:
        _value ^= PRIMITIVE
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF inverse of zero")
    return EXP[(ORDER - LOG[a]) % ORDER]


def power(exponent):
    return EXP[exponent % ORDER]


def poly_eval(coefficients, x):
    """Evaluate sum(coefficients[i] * x^i)."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


# GENERATOR
GENERATOR = [1]
for _root in range(PARITY):
    _next = [0] * (len(GENERATOR) + 1)
    for _i, _g in enumerate(GENERATOR):
        _next[_i + 1] ^= _g
        _next[_i] ^= mul(_g, power(_root))
    GENERATOR = _next


def encode(message):
    """Systematic encoder. Symbol k of the result is sent k-th and is the coefficient of x^(543-k)."""
    assert len(message) == K
    remainder = [0] * PARITY  # remainder[i] is the coefficient of x^(29-i)
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= mul(feedback, GENERATOR[PARITY - 1 - i])
    return list(message) + remainder


def syndromes(word):
    """S_j = r(alpha^j), j = 0..29, Horner form in transmission order."""
    result = []
    for j in range(PARITY):
        alpha = power(j)
        value = 0
        for symbol in word:
            value = mul(value, alpha) ^ symbol
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    """Error locator Lambda(x) with Lambda(0) = 1, as a coefficient list of length T + 1."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    last_discrepancy = 1
    for r in range(PARITY):
        discrepancy = syndrome[r]
        for i in range(1, length + 1):
            discrepancy ^= mul(locator[i], syndrome[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = mul(discrepancy, inv(last_discrepancy))
        updated = list(locator)
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= mul(scale, previous[i])
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator[: T + 1] + [0] * max(0, T + 1 - len(locator)), length, locator


def decode(word):
    """Decode one received codeword of 544 symbols.

    Returns a dict with keys: correctable (bool), errors (sorted list of (position, value)),
    syndromes, locator, degree, evaluator.
    Position k is the k-th transmitted symbol. A codeword is correctable when the locator's
    degree is at most 15 and the Chien search over the 544 positions finds exactly that many roots.
    """
    syndrome = syndromes(word)
    if not any(syndrome):
        return {"correctable": True, "errors": [], "syndromes": syndrome,
                "locator": [1] + [0] * T, "degree": 0, "evaluator": [0] * T}
    _, length, full_locator = berlekamp_massey(syndrome)
    degree = max(i for i, c in enumerate(full_locator) if c)
    locator = full_locator[: T + 1]
    evaluator = [0] * PARITY
    for i in range(PARITY):
        value = 0
        for j in range(i + 1):
            if j < len(full_locator):
                value ^= mul(full_locator[j], syndrome[i - j])
        evaluator[i] = value
    evaluator = evaluator[:T]
    errors = []
    if degree <= T and degree == length:
        for k in range(N):
            x = power(480 + k)  # X^-1 for the symbol sent k-th
            if poly_eval(locator, x) == 0:
                odd = 0
                for i in range(1, T + 1, 2):
                    odd ^= mul(locator[i], power((480 + k) * i))
                value = mul(poly_eval(evaluator, x), inv(odd))
                errors.append((k, value))
    correctable = degree <= T and degree == length and len(errors) == degree
    if not correctable:
        errors = []
    return {"correctable": correctable, "errors": errors, "syndromes": syndrome,
            "locator": locator, "degree": degree, "evaluator": evaluator}


def self_test(seed=1):
    import random
    rng = random.Random(seed)
    for trial in range(20):
        message = [rng.randrange(FIELD) for _ in range(K)]
        codeword = encode(message)
        assert not any(syndromes(codeword)), "encoder output has a syndrome"
        count = rng.randrange(T + 1)
        positions = rng.sample(range(N), count)
        received = list(codeword)
        for position in positions:
            received[position] ^= rng.randrange(1, FIELD)
        result = decode(received)
        assert result["correctable"], (trial, count)
        corrected = list(received)
        for position, value in result["errors"]:
            corrected[position] ^= value
        assert corrected == codeword, trial
    return True


if __name__ == "__main__":
    print("self test", "passed" if self_test() else "failed")
