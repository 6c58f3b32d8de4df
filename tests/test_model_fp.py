import math
import os
import random
import shutil
import struct
import subprocess
import sys
from fractions import Fraction

import numpy
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import fp  # noqa: E402
from model import gen_vectors  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
VECTOR_FILES = {0: "fp_b64.hex", 1: "fp_b32.hex"}


# EXACT REFERENCE
#
# Written apart from the model: values are Fractions, and rounding searches the
# ordered bit patterns of the format for the neighbours of the exact value.

class Spec:
    def __init__(self, width, exponent_bits):
        self.width = width
        self.exponent_bits = exponent_bits
        self.fraction_bits = width - 1 - exponent_bits
        self.p = self.fraction_bits + 1
        self.bias = 2 ** (exponent_bits - 1) - 1
        self.emin = 1 - self.bias
        self.emax = self.bias
        self.sign = 2 ** (width - 1)
        self.inf = (2 ** exponent_bits - 1) * 2 ** self.fraction_bits
        self.max_finite = self.inf - 1
        self.nan = self.inf + 2 ** (self.fraction_bits - 1)

    def value(self, pattern):
        """Magnitude of a positive pattern; the infinity pattern counts as 2**(emax+1)."""
        biased, fraction = divmod(pattern, 2 ** self.fraction_bits)
        if biased == 0:
            return Fraction(fraction) * Fraction(2) ** (self.emin - self.fraction_bits)
        return Fraction(2 ** self.fraction_bits + fraction) * Fraction(2) ** (biased - self.bias - self.fraction_bits)

    def decode(self, bits):
        negative = bits >= self.sign
        magnitude = bits - self.sign if negative else bits
        if magnitude > self.inf:
            quiet = magnitude - self.inf >= 2 ** (self.fraction_bits - 1)
            return ("qnan" if quiet else "snan"), negative, None
        if magnitude == self.inf:
            return "inf", negative, None
        return "num", negative, self.value(magnitude)


SPECS = {0: Spec(64, 11), 1: Spec(32, 8)}


def exact_round(x, rm, s):
    """Round a nonzero Fraction. Returns (bits, flags)."""
    negative = x < 0
    m = -x if negative else x
    sign = s.sign if negative else 0

    def overflowed():
        if rm == 1 or (rm == 2 and negative) or (rm == 3 and not negative):
            return sign + s.max_finite, 0b0101
        return sign + s.inf, 0b0101

    if m >= Fraction(2) ** (s.emax + 1):
        return overflowed()

    low, high = 0, s.inf
    while high - low > 1:
        middle = (low + high) // 2
        if s.value(middle) <= m:
            low = middle
        else:
            high = middle
    if s.value(low) == m:
        return sign + low, 0

    up = low + 1
    if rm == 0:
        below = m - s.value(low)
        above = s.value(up) - m
        if below == above:
            chosen = low if low % 2 == 0 else up
        else:
            chosen = low if below < above else up
    elif rm == 1:
        chosen = low
    elif rm == 2:
        chosen = low if negative else up
    else:
        chosen = up if negative else low
    if chosen == s.inf:
        return overflowed()

    smallest_normal = Fraction(2) ** s.emin
    tiny = False
    if m < smallest_normal:
        largest_below = smallest_normal - Fraction(2) ** (s.emin - s.p)
        midpoint = smallest_normal - Fraction(2) ** (s.emin - s.p - 1)
        if m <= largest_below:
            tiny = True
        elif rm == 0:
            tiny = m < midpoint
        elif rm == 1:
            tiny = True
        elif rm == 2:
            tiny = negative
        else:
            tiny = not negative
    return sign + chosen, (0b0010 if tiny else 0) | 0b0001


def exact_cc(bits, s):
    kind, negative, value = s.decode(bits)
    if kind in ("qnan", "snan"):
        return 3
    if kind == "num" and value == 0:
        return 0
    return 1 if negative else 2


def reference(op, fmt, rm, a, b, c):
    """Returns (data, flags, cc) as on the result port."""
    s = SPECS[fmt]
    mask = 2 ** s.width - 1
    shift = 32 if fmt == 1 else 0
    operands = [s.decode((r >> shift) & mask) for r in (a, b, c)]
    uses = 3 if op < 4 else 2
    used = operands[:uses]
    signaling = any(kind == "snan" for kind, _, _ in used)
    nan = any(kind in ("qnan", "snan") for kind, _, _ in used)

    if op == 7:
        if nan:
            return 0, (8 if signaling else 0), 3
        x, y = [(-v if n else v) if k == "num" else (-1 if n else 1) * Fraction(2) ** 5000
                for k, n, v in used]
        return 0, 0, 0 if x == y else (1 if x < y else 2)

    def done(bits, flags):
        return bits << shift, flags, exact_cc(bits, s)

    (ka, na, va), (kb, nb, vb), (kc, nc, vc) = operands
    if op >= 4:
        if op == 6:
            kc, nc, vc = "none", False, None
        else:
            kc, nc, vc = kb, nb ^ (op == 5), vb
            kb, nb, vb = "num", False, Fraction(1)
    else:
        na ^= op in (2, 3)
        nc ^= op in (1, 2)

    if signaling:
        return done(s.nan, 8)
    zero_a = ka == "num" and va == 0
    zero_b = kb == "num" and vb == 0
    if (ka == "inf" and zero_b) or (kb == "inf" and zero_a):
        return done(s.nan, 8)
    if nan:
        return done(s.nan, 0)
    product_negative = na != nb
    if ka == "inf" or kb == "inf":
        if kc == "inf" and nc != product_negative:
            return done(s.nan, 8)
        return done((s.sign if product_negative else 0) + s.inf, 0)
    if kc == "inf":
        return done((s.sign if nc else 0) + s.inf, 0)

    product = va * vb * (-1 if product_negative else 1)
    if kc == "none":
        if product == 0:
            return done(s.sign if product_negative else 0, 0)
        return done(*exact_round(product, rm, s))

    addend = vc * (-1 if nc else 1)
    total = product + addend
    if total == 0:
        if product == 0 and addend == 0 and product_negative == nc:
            return done(s.sign if nc else 0, 0)
        return done(s.sign if rm == 3 else 0, 0)
    return done(*exact_round(total, rm, s))


def mismatches(cases, results):
    """Cases whose result differs from the exact reference."""
    wrong = []
    for case, result in zip(cases, results):
        expected = reference(*case)
        if tuple(result) != expected:
            wrong.append((case, tuple(result), expected))
    return wrong


def model_results(cases):
    results = []
    for case in cases:
        r = fp.execute(*case)
        results.append((r.data, r.flags, r.cc))
    return results


# CASE SOURCES

def random_cases(fmt, count, seed):
    s = SPECS[fmt]
    rng = random.Random(seed)

    def operand(exponent):
        if exponent is None:
            bits = rng.getrandbits(s.width)
        else:
            biased = min(max(exponent + s.bias, 0), 2 ** s.exponent_bits - 1)
            bits = rng.getrandbits(1) * s.sign + biased * 2 ** s.fraction_bits + rng.getrandbits(s.fraction_bits)
        if fmt == 1:
            return bits * 2 ** 32 + rng.getrandbits(32)
        return bits

    cases = []
    for index in range(count):
        op = index % 8
        rm = (index // 8) % 4
        style = rng.randrange(6)
        if style == 0:
            exponents = [None] * 3
        elif style == 1:
            exponents = [rng.randrange(s.emin - s.p - 2, s.emax + 2) for _ in range(3)]
        elif style == 2:
            ea, eb = rng.randrange(-5, 5), rng.randrange(-5, 5)
            exponents = [ea, eb, ea + eb + rng.randrange(-2 * s.p - 4, 2 * s.p + 5)]
            if op >= 4:
                exponents[1] = ea + rng.randrange(-s.p - 3, s.p + 4)
        elif style == 3:
            half = (s.emin - s.p) // 2
            exponents = [half + rng.randrange(-4, 5), half + rng.randrange(-4, 5), s.emin + rng.randrange(-s.p, 2)]
            if op >= 4:
                exponents = [s.emin + rng.randrange(-s.p, 2), s.emin + rng.randrange(-s.p, 2), 0]
        elif style == 4:
            top = s.emax // 2
            exponents = [top + rng.randrange(-2, 3), top + rng.randrange(-2, 3), s.emax - rng.randrange(3)]
            if op >= 4:
                exponents = [s.emax - rng.randrange(2), s.emax - rng.randrange(2), 0]
        else:
            cases.append((op, fmt, rm, *threshold_operands(s, rng, op, fmt)))
            continue
        cases.append((op, fmt, rm, *[operand(e) for e in exponents]))
    return cases


def threshold_operands(s, rng, op, fmt):
    """Operands whose result lies within a few units of the smallest normal."""
    j = rng.randrange(0, s.p)
    a = (s.emin + j + s.bias) * 2 ** s.fraction_bits + rng.randrange(3)
    b = (-j - 1 + s.bias) * 2 ** s.fraction_bits + 2 ** s.fraction_bits - 1 - rng.randrange(4)
    c = rng.randrange(4)
    if op >= 4:
        a = 2 ** s.fraction_bits + rng.randrange(4)
        b = rng.randrange(1, 6)
    a += rng.getrandbits(1) * s.sign
    b += rng.getrandbits(1) * s.sign
    c += rng.getrandbits(1) * s.sign
    if fmt == 1:
        return [x * 2 ** 32 + rng.getrandbits(32) for x in (a, b, c)]
    return [a, b, c]


def special_cases(fmt):
    s = SPECS[fmt]
    values = [0, s.sign, s.inf, s.sign + s.inf, s.nan, s.inf + 1, s.sign + s.nan + 3, 1,
              s.sign + 2 ** s.fraction_bits - 1, 2 ** s.fraction_bits, s.max_finite,
              s.bias * 2 ** s.fraction_bits, s.sign + (s.bias + 1) * 2 ** s.fraction_bits]
    shift = 32 if fmt == 1 else 0
    values = [v << shift for v in values]
    cases = []
    for rm in range(4):
        for a in values:
            for b in values:
                for op in range(4, 8):
                    cases.append((op, fmt, rm, a, b, 0))
                for c in values[::2]:
                    for op in range(4):
                        cases.append((op, fmt, rm, a, b, c))
    return cases


def vector_cases(fmt):
    records = gen_vectors.read_vectors(os.path.join(CASES, VECTOR_FILES[fmt]))
    cases = [(r["op"], r["fmt"], r["rm"], r["a"], r["b"], r["c"]) for r in records]
    results = [(r["data"], r["flags"], r["cc"]) for r in records]
    return records, cases, results


# AGAINST EXACT ARITHMETIC

@pytest.mark.parametrize("fmt", [0, 1])
def test_random_against_exact(fmt):
    cases = random_cases(fmt, 12000, seed=1000 + fmt)
    assert mismatches(cases, model_results(cases)) == []


@pytest.mark.parametrize("fmt", [0, 1])
def test_specials_against_exact(fmt):
    cases = special_cases(fmt)
    assert mismatches(cases, model_results(cases)) == []


@pytest.mark.parametrize("fmt", [0, 1])
def test_directed_against_exact(fmt):
    values = gen_vectors.Values(fmt)
    directed = gen_vectors.directed(values, random.Random(fmt))
    cases = [(op, fmt, rm, values.register(a), values.register(b), values.register(c))
             for op, rm, a, b, c in directed]
    assert mismatches(cases, model_results(cases)) == []


@pytest.mark.parametrize("fmt", [0, 1])
def test_vector_file_against_exact(fmt):
    records, cases, results = vector_cases(fmt)
    assert len(records) >= 2500
    assert all(r["pad"] == 0 and r["tail"] == 0 for r in records)
    assert {(r["op"], r["rm"]) for r in records} == {(op, rm) for op in range(8) for rm in range(4)}
    assert mismatches(cases, results) == []


@pytest.mark.parametrize("fmt", [0, 1])
def test_vector_file_is_current(fmt):
    with open(os.path.join(CASES, VECTOR_FILES[fmt])) as handle:
        assert handle.read() == gen_vectors.file_text(fmt)


@pytest.mark.parametrize("fmt", [0, 1])
def test_vector_file_covers_flags(fmt):
    s = SPECS[fmt]
    records, _, _ = vector_cases(fmt)
    seen = 0
    for r in records:
        seen |= r["flags"]
    assert seen == 0b1111
    for flag in (8, 4, 2):
        for rm in range(4):
            assert any(r["flags"] & flag and r["rm"] == rm for r in records)

    def magnitude(r):
        return (r["data"] >> (32 * fmt)) % s.sign

    smallest_normal = 2 ** s.fraction_bits
    for rm in range(4):
        arithmetic = [r for r in records if r["rm"] == rm and r["op"] != 7]
        assert any(r["flags"] == 0 and 0 < magnitude(r) < smallest_normal for r in arithmetic), \
            "no exact subnormal result in mode %d" % rm
        assert any(r["flags"] == 3 and magnitude(r) == 0 for r in arithmetic)
    assert any(r["flags"] == 1 and magnitude(r) == smallest_normal and r["rm"] == 0
               and reference(6, fmt, 1, r["a"], r["b"], r["c"])[1] == 3 for r in records if r["op"] == 6), \
        "no result that is tiny only before rounding"


@pytest.mark.parametrize("fmt", [0, 1])
def test_vector_file_reaches_datapath_edges(fmt):
    s = SPECS[fmt]
    records, _, _ = vector_cases(fmt)

    def operand(register):
        bits = register >> 32 if fmt == 1 else register
        return bits // s.sign, (bits % s.sign) >> s.fraction_bits, bits % 2 ** s.fraction_bits

    def normal(register):
        return 0 < operand(register)[1] < 2 ** s.exponent_bits - 1

    # compares decided below the top 16 bits, both ways
    decided = set()
    for r in records:
        a, b = (operand(r[name]) for name in "ab")
        if r["op"] != 7 or not (normal(r["a"]) and normal(r["b"])) or a[0] != b[0]:
            continue
        magnitude_a, magnitude_b = ((x[1] << s.fraction_bits) | x[2] for x in (a, b))
        if magnitude_a != magnitude_b:
            highest = (magnitude_a ^ magnitude_b).bit_length() - 1 + 32 * fmt
            decided.add((highest // 16, magnitude_a < magnitude_b))
    slices = (0, 1, 2) if fmt == 0 else (2,)
    assert {(k, less) for k in slices for less in (False, True)} <= decided

    # every alignment shift near the window edges, and cancellation down to every product bit
    shifts = set()
    full_addend = set()
    leading = set()
    for r in records:
        if r["op"] > 3 or not all(normal(r[name]) for name in "abc"):
            continue
        (sa, ea, fa), (sb, eb, fb), (sc, ec, fc) = (operand(r[name]) for name in "abc")
        shift = ea + eb - ec - s.bias + 56
        shifts.add(shift)
        if fc == 2 ** s.fraction_bits - 1:
            full_addend.add(shift)
        product = (fa + 2 ** s.fraction_bits) * (fb + 2 ** s.fraction_bits)
        offset = ec - (ea + eb - s.bias - s.fraction_bits)
        if offset < 0:
            continue
        negate_product = r["op"] in (2, 3)
        negate_addend = r["op"] in (1, 2)
        total = (-1) ** (sa ^ sb ^ negate_product) * product \
            + (-1) ** (sc ^ negate_addend) * ((fc + 2 ** s.fraction_bits) << offset)
        if 0 < abs(total) < product:
            leading.add(abs(total).bit_length() - 1)
    edges = set(range(-6, 9)) | set(range(40, 64)) | set(range(100, 172)) | set(range(244, 262))
    assert edges <= shifts
    assert set(range(111, 164)) <= full_addend
    assert set(range(2 * s.p - 1)) <= leading


# AGAINST THE PLATFORM'S FMA

FMA_SCRIPT = r"""
import math, struct, sys
for line in sys.stdin:
    a, b, c = (struct.unpack('<d', struct.pack('<Q', int(x, 16)))[0] for x in line.split())
    try:
        r = math.fma(a, b, c)
    except ValueError:
        print('invalid')
        continue
    except OverflowError:
        print('overflow')
        continue
    print('nan' if r != r else '%016x' % struct.unpack('<Q', struct.pack('<d', r))[0])
"""


def fma_interpreter():
    if hasattr(math, "fma"):
        return sys.executable
    for candidate in ("/usr/bin/python3", shutil.which("python3.13"), shutil.which("python3")):
        if not candidate or not os.path.exists(candidate):
            continue
        probe = subprocess.run([candidate, "-c", "import math; math.fma"], capture_output=True)
        if probe.returncode == 0:
            return candidate
    return None


def platform_fma(triples):
    interpreter = fma_interpreter()
    assert interpreter is not None, "no Python with math.fma found"
    text = "".join("%016x %016x %016x\n" % t for t in triples)
    run = subprocess.run([interpreter, "-c", FMA_SCRIPT], input=text, capture_output=True,
                         text=True, timeout=600)
    assert run.returncode == 0, run.stderr
    answers = run.stdout.split()
    assert len(answers) == len(triples)
    return answers


def fma_disagreements(triples, model_data, answers):
    wrong = []
    for triple, (data, flags), answer in zip(triples, model_data, answers):
        if answer == "invalid":
            good = data == 0x7FF8000000000000 and flags & 8
        elif answer == "overflow":
            good = data & 0x7FFFFFFFFFFFFFFF == 0x7FF0000000000000 and flags & 4
        elif answer == "nan":
            good = data == 0x7FF8000000000000
        else:
            good = data == int(answer, 16)
        if not good:
            wrong.append((triple, hex(data), answer))
    return wrong


def fma_triples(count, seed):
    rng = random.Random(seed)
    triples = []
    for _ in range(count):
        triple = []
        for _ in range(3):
            exponent = rng.choice((rng.randrange(2048), rng.randrange(1000, 1050), rng.randrange(60)))
            triple.append((rng.getrandbits(1) << 63) | (exponent << 52) | rng.getrandbits(52))
        ea = (triple[0] >> 52) & 0x7FF
        eb = (triple[1] >> 52) & 0x7FF
        if rng.random() < 0.5 and 0 < ea + eb - 1023 < 2047:
            ec = ea + eb - 1023 + rng.randrange(-3, 4)
            if 0 <= ec < 2047:
                triple[2] = (triple[2] & ~(0x7FF << 52)) | (ec << 52)
        triples.append(tuple(triple))
    return triples


def test_fma_binary64_nearest_against_platform():
    triples = fma_triples(30000, seed=7)
    _, cases, _ = vector_cases(0)
    triples += [(a, b, c) for op, _, rm, a, b, c in cases if op == 0 and rm == 0]
    model_data = [(r.data, r.flags) for r in (fp.execute(0, 0, 0, *t) for t in triples)]
    assert fma_disagreements(triples, model_data, platform_fma(triples)) == []


def test_binary64_add_multiply_against_float():
    rng = random.Random(11)

    def as_float(bits):
        return struct.unpack("<d", struct.pack("<Q", bits))[0]

    def as_bits(value):
        return struct.unpack("<Q", struct.pack("<d", value))[0]

    wrong = []
    for triple in fma_triples(20000, seed=12):
        a, b = triple[0], triple[1] if rng.random() < 0.5 else triple[0] ^ rng.getrandbits(20)
        for op, expected in ((4, as_float(a) + as_float(b)), (5, as_float(a) - as_float(b)),
                             (6, as_float(a) * as_float(b))):
            data = fp.execute(op, 0, 0, a, b).data
            want = 0x7FF8000000000000 if expected != expected else as_bits(expected)
            if data != want:
                wrong.append((op, hex(a), hex(b), hex(data), hex(want)))
    assert wrong == []


def test_binary32_add_multiply_against_numpy():
    rng = numpy.random.default_rng(13)
    count = 20000
    exponents = rng.integers(0, 256, size=(2, count), dtype=numpy.uint32)
    near = rng.integers(100, 150, size=(2, count), dtype=numpy.uint32)
    exponents = numpy.where(rng.random((2, count)) < 0.5, near, exponents)
    bits = (rng.integers(0, 2, size=(2, count), dtype=numpy.uint32) << 31) | (exponents << 23) \
        | rng.integers(0, 1 << 23, size=(2, count), dtype=numpy.uint32)
    x, y = bits.view(numpy.float32)
    with numpy.errstate(all="ignore"):
        expected = {4: (x + y).view(numpy.uint32), 5: (x - y).view(numpy.uint32),
                    6: (x * y).view(numpy.uint32)}

    wrong = []
    for i in range(count):
        a = int(bits[0, i]) << 32 | 0x5A5A5A5A
        b = int(bits[1, i]) << 32 | 0xA5A5A5A5
        for op in (4, 5, 6):
            data = fp.execute(op, 1, 0, a, b).data
            want = int(expected[op][i])
            if (want & 0x7FFFFFFF) > 0x7F800000:
                want = 0x7FC00000
            if data != want << 32:
                wrong.append((op, hex(a), hex(b), hex(data), hex(want)))
    assert wrong == []


# THE CHECKS CATCH A WRONG ANSWER

def test_exact_check_catches_flipped_bit():
    _, cases, results = vector_cases(0)
    rng = random.Random(3)
    picks = rng.sample(range(len(cases)), 40)
    for index in picks:
        data, flags, cc = results[index]
        bit = rng.randrange(64 + 4 + 2)
        if bit < 64:
            data ^= 1 << bit
        elif bit < 68:
            flags ^= 1 << (bit - 64)
        else:
            cc ^= 1 << (bit - 68)
        assert len(mismatches([cases[index]], [(data, flags, cc)])) == 1


def test_exact_check_catches_broken_model(monkeypatch):
    def truncating(magnitude, shift, negative, rm):
        if shift <= 0:
            return magnitude << -shift, False
        return magnitude >> shift, bool(magnitude & ((1 << shift) - 1))

    monkeypatch.setattr(fp, "shift_round", truncating)
    cases = random_cases(0, 400, seed=5)
    assert len(mismatches(cases, model_results(cases))) > 20


def test_platform_check_fails_without_fma(monkeypatch):
    monkeypatch.setattr(sys.modules[__name__], "fma_interpreter", lambda: None)
    with pytest.raises(AssertionError, match="math.fma"):
        platform_fma([(0, 0, 0)])


def test_platform_check_catches_flipped_bit():
    triples = fma_triples(200, seed=8)
    model_data = [(r.data, r.flags) for r in (fp.execute(0, 0, 0, *t) for t in triples)]
    answers = platform_fma(triples)
    assert fma_disagreements(triples, model_data, answers) == []
    index = next(i for i, a in enumerate(answers) if len(a) == 16)
    data, flags = model_data[index]
    model_data[index] = (data ^ 1, flags)
    assert len(fma_disagreements(triples, model_data, answers)) == 1
