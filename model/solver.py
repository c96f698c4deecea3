"""Bit-accurate model of the solver: Cholesky, forward and back substitution."""

from make_rsqrt_table import INDEX_BITS, FIRST_INDEX, ROOT_LIMIT, seed_table

SIZE = 20
ROWS = SIZE + 1
RIGHT_SIDE = SIZE
TRIANGLE = SIZE * (SIZE + 1) // 2
DIAGONAL_LOAD = 16
PIVOT_FLOOR = DIAGONAL_LOAD
FACTOR_SHIFT = 8
SCALE_SHIFT_BASE = 14
BACK_SHIFT_BASE = 22
WEIGHT_FRACTION = 16
WEIGHT_BITS = 23
MANTISSA_LIMIT = 2047
NEWTON_ERROR_SHIFT = 4
NEWTON_CORRECTION_SHIFT = 17

SEEDS = seed_table()


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def triangle_index(row, column):
    return row * (row + 1) // 2 + column


def reciprocal_root(pivot):
    """(root, half_shift) with root * 2^(half_shift - 18) close to 1 / sqrt(pivot)."""
    pivot = max(pivot, PIVOT_FLOOR)
    shift = (16 - pivot.bit_length()) & ~1
    normal = pivot << shift
    seed = SEEDS[(normal >> (16 - INDEX_BITS)) - FIRST_INDEX]
    square = min(MANTISSA_LIMIT, round_shift(seed * seed, 11))
    product = min(MANTISSA_LIMIT, round_shift(normal, 5)) * square
    error = saturate(round_shift(product - (1 << 20), NEWTON_ERROR_SHIFT), 12)
    root = seed - round_shift(seed * error, NEWTON_CORRECTION_SHIFT)
    root = max(1024, min(ROOT_LIMIT, root))
    return root, shift // 2


def load(covariance, cross, shift_a, shift_b):
    """Augmented lower triangle as rows: rows 0..19 hold A, row 20 holds b."""
    rows = []
    for row in range(SIZE):
        entries = []
        for column in range(row + 1):
            value = covariance[triangle_index(row, column)] >> shift_a
            if column == row:
                value += DIAGONAL_LOAD
            entries.append(saturate(value, 16))
        rows.append(entries)
    rows.append([saturate(value >> shift_b, 16) for value in cross])
    return rows


def scale(value, root, half_shift):
    high = value >> 4
    low = value & 15
    product = ((high * root) << 4) + low * root
    return saturate(round_shift(product, SCALE_SHIFT_BASE - half_shift), 12)


def factor(rows):
    """Right-looking Cholesky of rows 0..19 with row 20 carried as the 21st row.

    Column k of every row below the diagonal becomes the factor, the diagonal slot
    holds the reciprocal root packed as {half_shift, root}, and row 20 becomes the
    forward substitution result.
    """
    roots = []
    for k in range(SIZE):
        root, half_shift = reciprocal_root(rows[k][k])
        roots.append((root, half_shift))
        rows[k][k] = (half_shift << 12) | root
        for row in range(k + 1, ROWS):
            rows[row][k] = scale(rows[row][k], root, half_shift)
        for column in range(k + 1, SIZE):
            for row in range(column, ROWS):
                update = round_shift(rows[row][k] * rows[column][k], FACTOR_SHIFT)
                rows[row][column] = saturate(rows[row][column] - update, 16)
    return roots


def normalize(value):
    """(mantissa, shift) with mantissa = value >> shift in 12 bits and shift minimal."""
    shift = 0
    while not -2048 <= (value >> shift) <= 2047:
        shift += 1
    return value >> shift, shift


def back_substitute(rows, roots):
    """Weights in 23-bit fixed point with 16 fraction bits, last row first."""
    weights = [0] * SIZE
    for k in range(SIZE - 1, -1, -1):
        total = sum(rows[row][k] * weights[row] for row in range(k + 1, SIZE))
        residual = (rows[RIGHT_SIDE][k] << WEIGHT_FRACTION) - total
        mantissa, shift = normalize(residual)
        root, half_shift = roots[k]
        product = mantissa * root
        weights[k] = saturate(round_shift(product, BACK_SHIFT_BASE - half_shift - shift),
                              WEIGHT_BITS)
    return weights


def block_normalize(weights):
    largest = max(abs(value) for value in weights)
    if largest == 0:
        return [0] * SIZE
    shift = largest.bit_length() - 11
    if shift >= 0:
        return [value >> shift for value in weights]
    return [value << -shift for value in weights]


def solve(covariance, cross, shift_a, shift_b):
    """20 signed 12-bit weights proportional to the solution of R w = p."""
    assert len(covariance) == TRIANGLE and len(cross) == SIZE
    rows = load(covariance, cross, shift_a, shift_b)
    roots = factor(rows)
    return block_normalize(back_substitute(rows, roots))
