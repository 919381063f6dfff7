# =============================================================================
# product.py  Product code, erasure flags and block output
# =============================================================================

import numpy as np

ROWS          = 64
TRACKS        = 32
DATA_ROWS     = 56
DATA_TRACKS   = 30
ROW_PARITY    = TRACKS - DATA_TRACKS
COLUMN_PARITY = ROWS - DATA_ROWS
BLOCK_WORDS   = DATA_ROWS * DATA_TRACKS // 16
FIELD_POLY    = 0x11D


# =============================================================================
# GF(2^8)
# =============================================================================

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError('division by 0 in GF(2^8)')
    if a == 0:
        return 0
    return EXP[LOG[a] + 255 - LOG[b]]


def alpha_power(k):
    return EXP[k % 255]


def poly_mul(a, b):
    """Product of two polynomials, coefficients lowest degree first."""
    result = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            result[i + j] ^= mul(x, y)
    return result


def poly_eval(poly, x):
    """Value at x, coefficients lowest degree first."""
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


# =============================================================================
# Reed-Solomon codewords
# =============================================================================

def generator(parity):
    """(x - alpha^0) ... (x - alpha^(parity-1)), highest degree first."""
    poly = [1]
    for j in range(parity):
        root = EXP[j]
        poly = [a ^ mul(b, root) for a, b in zip(poly + [0], [0] + poly)]
    return poly


def encode(data, parity):
    poly = generator(parity)
    remainder = [0] * parity
    for byte in data:
        feedback = int(byte) ^ remainder[0]
        remainder = remainder[1:] + [0]
        for j in range(parity):
            remainder[j] ^= mul(feedback, poly[j + 1])
    return [int(byte) for byte in data] + remainder


def syndromes(code, parity):
    result = []
    for j in range(parity):
        root = EXP[j]
        value = 0
        for byte in code:
            value = mul(value, root) ^ int(byte)
        result.append(value)
    return result


def erasure_values(code, positions, parity):
    """Forney values of the erased bytes, from the syndromes of code as it stands.

    The evaluator is S(x) L(x) mod x^parity over all the syndromes. When an
    unflagged error is present, a decoder built another way (fewer syndromes,
    a direct solve) writes other values, so this form must be kept.
    """
    n = len(code)
    syndrome = syndromes(code, parity)
    locators = [alpha_power(n - 1 - i) for i in positions]
    locator_poly = [1]
    for x in locators:
        locator_poly = poly_mul(locator_poly, [1, x])
    evaluator = poly_mul(syndrome, locator_poly)[:parity]
    derivative = [locator_poly[k] if k % 2 else 0 for k in range(1, len(locator_poly))]

    values = []
    for x in locators:
        inverse = div(1, x)
        values.append(mul(x, div(poly_eval(evaluator, inverse),
                                 poly_eval(derivative, inverse))))
    return values


def correct(code, flags, parity):
    """Correct one codeword in place when 1 to parity bytes are flagged."""
    positions = [i for i, flag in enumerate(flags) if flag]
    if not 1 <= len(positions) <= parity:
        return False
    for i, value in zip(positions, erasure_values(code, positions, parity)):
        code[i] ^= value
        flags[i] = False
    return True


# =============================================================================
# Product code blocks
# =============================================================================

def encode_block(user):
    """user is (56, 30) bytes; returns the (64, 32) block, rows then columns."""
    block = np.zeros((ROWS, TRACKS), dtype=np.int64)
    for row in range(DATA_ROWS):
        block[row] = encode(user[row], ROW_PARITY)
    for track in range(TRACKS):
        block[:, track] = encode(block[:DATA_ROWS, track], COLUMN_PARITY)
    return block


def block_syndromes_zero(block):
    for row in range(ROWS):
        if any(syndromes(block[row], ROW_PARITY)):
            return False
    for track in range(TRACKS):
        if any(syndromes(block[:, track], COLUMN_PARITY)):
            return False
    return True


def decode_block(block, flags):
    """Erasure decoding rows, columns, rows. Returns (data, flags, error)."""
    data = [[int(v) for v in row] for row in block]
    marks = [[bool(v) for v in row] for row in flags]

    def row_pass():
        for row in range(ROWS):
            correct(data[row], marks[row], ROW_PARITY)

    def column_pass():
        for track in range(TRACKS):
            column = [data[row][track] for row in range(ROWS)]
            column_flags = [marks[row][track] for row in range(ROWS)]
            if correct(column, column_flags, COLUMN_PARITY):
                for row in range(ROWS):
                    data[row][track] = column[row]
                    marks[row][track] = column_flags[row]

    row_pass()
    column_pass()
    row_pass()

    data = np.array(data, dtype=np.int64)
    marks = np.array(marks, dtype=bool)
    error = bool(marks.any()) or not block_syndromes_zero(data)
    return data, marks, error


# =============================================================================
# Bytes, flags and output words
# =============================================================================

def bits_to_bytes(bits):
    """bits (32, 512) of one block to the (64, 32) byte array, MSB first."""
    grouped = np.asarray(bits, dtype=np.int64).reshape(TRACKS, ROWS, 8)
    weights = 1 << np.arange(7, -1, -1)
    return (grouped * weights).sum(axis=2).T


def bytes_to_bits(block):
    """(64, 32) bytes to (32, 512) bits, MSB first."""
    block = np.asarray(block, dtype=np.int64)
    shifts = np.arange(7, -1, -1)
    return ((block.T[:, :, None] >> shifts) & 1).reshape(TRACKS, ROWS * 8)


def erasure_flags(rel, lost, erase_thresh, track_en=0xFFFFFFFF, excused=0):
    """Flags (64, 32) of one block from rel and lost (32, 512).

    excused holds one bit a partition.
    """
    least = np.asarray(rel).reshape(TRACKS, ROWS, 8).min(axis=2)
    any_lost = np.asarray(lost, dtype=bool).reshape(TRACKS, ROWS, 8).any(axis=2)
    flags = (least < erase_thresh) | any_lost
    for track in range(TRACKS):
        if not (track_en >> track) & 1 or (excused >> (track // 8)) & 1:
            flags[track] = True
    return flags.T


def output_words(block):
    """The 105 words of 128 bits of the data bytes, in track then row order."""
    data = np.asarray(block)[:DATA_ROWS, :DATA_TRACKS].T.reshape(-1)
    words = []
    for w in range(BLOCK_WORDS):
        word = 0
        for i in range(16):
            word |= int(data[16 * w + i]) << (8 * i)
        words.append(word)
    return words
