from dataclasses import dataclass

FMADD, FMSUB, FNMADD, FNMSUB, FADD, FSUB, FMUL, FCMP = range(8)

BINARY64, BINARY32 = 0, 1

ROUND_NEAREST, ROUND_ZERO, ROUND_UP, ROUND_DOWN = range(4)

FLAG_INVALID = 8
FLAG_OVERFLOW = 4
FLAG_UNDERFLOW = 2
FLAG_INEXACT = 1

CC_ZERO, CC_NEGATIVE, CC_POSITIVE, CC_NAN = range(4)
CC_EQUAL, CC_LESS, CC_GREATER, CC_UNORDERED = range(4)

ZERO, FINITE, INFINITE, QUIET_NAN, SIGNALING_NAN = range(5)


@dataclass(frozen=True)
class Format:
    width: int
    exponent_bits: int
    fraction_bits: int

    @property
    def precision(self):
        return self.fraction_bits + 1

    @property
    def bias(self):
        return (1 << (self.exponent_bits - 1)) - 1

    @property
    def emin(self):
        return 1 - self.bias

    @property
    def emax(self):
        return self.bias

    @property
    def exponent_all_ones(self):
        return (1 << self.exponent_bits) - 1

    @property
    def sign_bit(self):
        return 1 << (self.width - 1)

    @property
    def infinity(self):
        return self.exponent_all_ones << self.fraction_bits

    @property
    def largest(self):
        return self.infinity - 1

    @property
    def default_nan(self):
        return self.infinity | (1 << (self.fraction_bits - 1))


FORMATS = (Format(64, 11, 52), Format(32, 8, 23))


@dataclass(frozen=True)
class Operand:
    kind: int
    sign: int
    significand: int = 0
    exponent: int = 0  # value = significand * 2**exponent


@dataclass(frozen=True)
class Result:
    data: int  # 64-bit result port value
    flags: int
    cc: int


def operand_bits(register, fmt):
    """Operand as seen by the datapath: binary32 takes the high word."""
    if fmt == BINARY32:
        return (register >> 32) & 0xFFFFFFFF
    return register & 0xFFFFFFFFFFFFFFFF


def result_port(bits, fmt):
    if fmt == BINARY32:
        return bits << 32
    return bits


def unpack(bits, f):
    sign = (bits >> (f.width - 1)) & 1
    biased = (bits >> f.fraction_bits) & f.exponent_all_ones
    fraction = bits & ((1 << f.fraction_bits) - 1)

    if biased == f.exponent_all_ones:
        if fraction == 0:
            return Operand(INFINITE, sign)
        if fraction >> (f.fraction_bits - 1):
            return Operand(QUIET_NAN, sign)
        return Operand(SIGNALING_NAN, sign)

    if biased == 0:
        if fraction == 0:
            return Operand(ZERO, sign)
        return Operand(FINITE, sign, fraction, f.emin - f.fraction_bits)

    significand = fraction | (1 << f.fraction_bits)
    return Operand(FINITE, sign, significand, biased - f.bias - f.fraction_bits)


def is_nan(operand):
    return operand.kind in (QUIET_NAN, SIGNALING_NAN)


# ROUNDING

def shift_round(magnitude, shift, negative, rm):
    """Divide by 2**shift and round. Returns (quotient, inexact)."""
    if shift <= 0:
        return magnitude << -shift, False

    quotient = magnitude >> shift
    guard = (magnitude >> (shift - 1)) & 1
    sticky = (magnitude & ((1 << (shift - 1)) - 1)) != 0
    inexact = bool(guard or sticky)

    if rm == ROUND_NEAREST:
        increment = guard and (sticky or (quotient & 1))
    elif rm == ROUND_UP:
        increment = inexact and not negative
    elif rm == ROUND_DOWN:
        increment = inexact and negative
    else:
        increment = False

    return quotient + (1 if increment else 0), inexact


def overflow_result(sign, f, rm):
    to_infinity = (
        rm == ROUND_NEAREST
        or (rm == ROUND_UP and not sign)
        or (rm == ROUND_DOWN and sign)
    )
    magnitude = f.infinity if to_infinity else f.largest
    return (sign << (f.width - 1)) | magnitude


def round_pack(sign, magnitude, lsb, f, rm):
    """Round sign * magnitude * 2**lsb (magnitude > 0) to the format.

    Returns (bits, flags).
    """
    p = f.precision
    top = lsb + magnitude.bit_length() - 1

    # unbounded exponent range, for tininess and overflow
    quotient, inexact = shift_round(magnitude, top - (p - 1) - lsb, sign, rm)
    exponent = top
    if quotient >> p:
        quotient >>= 1
        exponent += 1

    if exponent > f.emax:
        return overflow_result(sign, f, rm), FLAG_OVERFLOW | FLAG_INEXACT

    flags = 0
    if exponent >= f.emin:
        bits = ((exponent + f.bias) << f.fraction_bits) | (quotient - (1 << f.fraction_bits))
        if inexact:
            flags |= FLAG_INEXACT
        return (sign << (f.width - 1)) | bits, flags

    # tiny: round again at the fixed subnormal position
    quotient, inexact = shift_round(magnitude, f.emin - (p - 1) - lsb, sign, rm)
    if inexact:
        flags |= FLAG_UNDERFLOW | FLAG_INEXACT

    # a carry out of the fraction lands in the exponent field as 2**emin
    return (sign << (f.width - 1)) | quotient, flags


# EXACT SUM WITH STICKY

def add_terms(sign_x, mag_x, exp_x, sign_y, mag_y, exp_y, window):
    """Signed sum of two nonzero terms, exact to rounding.

    Both terms are aligned to an LSB `window` bits below the higher top. Bits of the
    lower term that fall below it are replaced by a sticky half-unit, which keeps the
    sum inside the same open interval between two multiples of that LSB. Returns
    (sign, magnitude, lsb), and magnitude 0 for an exact zero sum.
    """
    top = max(exp_x + mag_x.bit_length(), exp_y + mag_y.bit_length())
    lsb = top - window

    total = 0
    for sign, mag, exp in ((sign_x, mag_x, exp_x), (sign_y, mag_y, exp_y)):
        if exp >= lsb:
            aligned = mag << (exp - lsb + 1)
        else:
            shift = lsb - exp
            sticky = 1 if mag & ((1 << shift) - 1) else 0
            aligned = ((mag >> shift) << 1) | sticky
        total += -aligned if sign else aligned

    sign = 1 if total < 0 else 0
    return sign, abs(total), lsb - 1


# OPERATIONS

def condition_code(bits, f):
    magnitude = bits & (f.sign_bit - 1)
    if magnitude > f.infinity:
        return CC_NAN
    if magnitude == 0:
        return CC_ZERO
    return CC_NEGATIVE if bits & f.sign_bit else CC_POSITIVE


def compare(x_bits, y_bits, f):
    x = unpack(x_bits, f)
    y = unpack(y_bits, f)
    flags = FLAG_INVALID if SIGNALING_NAN in (x.kind, y.kind) else 0
    if is_nan(x) or is_nan(y):
        return CC_UNORDERED, flags

    def key(bits):
        magnitude = bits & (f.sign_bit - 1)
        return -magnitude if bits & f.sign_bit else magnitude

    kx, ky = key(x_bits), key(y_bits)
    if kx == ky:
        return CC_EQUAL, flags
    return (CC_LESS if kx < ky else CC_GREATER), flags


def arithmetic(op, x, y, z, f, rm):
    """Returns (bits, flags) of an arithmetic operation on unpacked operands."""
    fused = op <= FNMSUB

    # operand roles: product factors and addend
    if fused:
        factors = (x, y)
        addend = z
        product_negate = op in (FNMADD, FNMSUB)
        addend_negate = op in (FMSUB, FNMADD)
        used = (x, y, z)
    elif op == FMUL:
        factors = (x, y)
        addend = None
        product_negate = False
        addend_negate = False
        used = (x, y)
    else:
        factors = (x,)
        addend = y
        product_negate = False
        addend_negate = op == FSUB
        used = (x, y)

    # SPECIAL OPERANDS
    if any(o.kind == SIGNALING_NAN for o in used):
        return f.default_nan, FLAG_INVALID

    product_sign = product_negate
    for factor in factors:
        product_sign ^= factor.sign
    factor_kinds = [factor.kind for factor in factors]
    if INFINITE in factor_kinds and ZERO in factor_kinds:
        return f.default_nan, FLAG_INVALID

    if any(is_nan(o) for o in used):
        return f.default_nan, 0

    addend_sign = (addend.sign ^ addend_negate) if addend is not None else 0
    product_infinite = INFINITE in factor_kinds
    addend_infinite = addend is not None and addend.kind == INFINITE
    if product_infinite and addend_infinite and product_sign != addend_sign:
        return f.default_nan, FLAG_INVALID
    if product_infinite:
        return (product_sign << (f.width - 1)) | f.infinity, 0
    if addend_infinite:
        return (addend_sign << (f.width - 1)) | f.infinity, 0

    # FINITE OPERANDS
    product_zero = ZERO in factor_kinds
    product_mag = 1
    product_exp = 0
    for factor in factors:
        product_mag *= factor.significand
        product_exp += factor.exponent

    if addend is None:
        if product_zero:
            return product_sign << (f.width - 1), 0
        return round_pack(product_sign, product_mag, product_exp, f, rm)

    addend_zero = addend.kind == ZERO
    if product_zero and addend_zero:
        if product_sign == addend_sign:
            return product_sign << (f.width - 1), 0
        return (1 if rm == ROUND_DOWN else 0) << (f.width - 1), 0
    if product_zero:
        return round_pack(addend_sign, addend.significand, addend.exponent, f, rm)
    if addend_zero:
        return round_pack(product_sign, product_mag, product_exp, f, rm)

    window = 3 * f.precision + 4
    sign, magnitude, lsb = add_terms(
        product_sign, product_mag, product_exp,
        addend_sign, addend.significand, addend.exponent, window)
    if magnitude == 0:
        return (1 if rm == ROUND_DOWN else 0) << (f.width - 1), 0
    return round_pack(sign, magnitude, lsb, f, rm)


def execute(op, fmt, rm, a, b, c=0):
    """One operation on 64-bit register values. Returns the result port values."""
    f = FORMATS[fmt]
    a_bits = operand_bits(a, fmt)
    b_bits = operand_bits(b, fmt)
    c_bits = operand_bits(c, fmt)

    if op == FCMP:
        cc, flags = compare(a_bits, b_bits, f)
        return Result(0, flags, cc)

    bits, flags = arithmetic(op, unpack(a_bits, f), unpack(b_bits, f), unpack(c_bits, f), f, rm)
    return Result(result_port(bits, fmt), flags, condition_code(bits, f))
