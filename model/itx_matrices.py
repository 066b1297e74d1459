"""Transform matrices"""

# The integer constants below are those of ITU-T H.266, clause 8.7.4.5
# (transformation matrix derivation process). Each list holds the distinct
# magnitudes of one DCT-2 frequency level or of one DST-7 size, and every
# matrix entry is one of them with the sign of its cosine or sine.

# DCT-2, 64 points
DCT2_DC = 64
DCT2_LEVELS = {
    # 2-point odd row (angle step 32)
    32: [64],
    # 4-point odd rows
    16: [83, 36],
    # 8-point odd rows
    8: [89, 75, 50, 18],
    # 16-point odd rows
    4: [90, 87, 80, 70, 57, 43, 25, 9],
    # 32-point odd rows
    2: [90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4],
    # 64-point odd rows
    1: [90, 90, 90, 89, 88, 87, 86, 84, 83, 81, 79, 77, 73, 71, 69, 65,
        62, 59, 56, 52, 48, 44, 41, 37, 33, 28, 24, 20, 15, 11, 7, 2],
}

# DST-7, row 0 of each size
DST7_ROW0 = {
    4: [29, 55, 74, 84],
    8: [17, 32, 46, 60, 71, 78, 85, 86],
    16: [8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88],
    32: [4, 9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
         66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 88, 88, 89, 90, 90],
}

DCT2 = 0
DST7 = 1
DCT8 = 2
TYPE_NAMES = {DCT2: "DCT-2", DST7: "DST-7", DCT8: "DCT-8"}


def dct2_cosine(angle):
    """Signed constant for cos(pi * angle / 128)."""
    angle %= 256
    sign = 1

    # fold into the first quadrant
    if angle > 128:
        angle = 256 - angle
    if angle > 64:
        angle = 128 - angle
        sign = -1

    if angle == 0:
        return sign * DCT2_DC
    if angle == 64:
        return 0

    step = angle & -angle
    return sign * DCT2_LEVELS[step][(angle // step - 1) // 2]


def dst7_sine(size, angle):
    """Signed constant for sin(pi * angle / (2 * size + 1))."""
    period = 2 * size + 1
    angle %= 2 * period
    sign = 1

    # fold into the first quadrant
    if angle > period:
        angle -= period
        sign = -1
    if angle > size:
        angle = period - angle

    if angle == 0:
        return 0
    return sign * DST7_ROW0[size][angle - 1]


def dct2_matrix(size):
    """Rows are frequencies k, columns are positions n."""
    step = 64 // size
    return [[dct2_cosine((2 * n + 1) * k * step) for n in range(size)]
            for k in range(size)]


def dst7_matrix(size):
    return [[dst7_sine(size, (2 * k + 1) * (n + 1)) for n in range(size)]
            for k in range(size)]


def dct8_matrix(size):
    sine = dst7_matrix(size)
    return [[(-1) ** k * sine[k][size - 1 - n] for n in range(size)]
            for k in range(size)]


_cache = {}


def matrix(transform_type, size):
    """Matrix of one type and size, indexed [frequency][position]."""
    key = (transform_type, size)
    if key not in _cache:
        if transform_type == DCT2:
            _cache[key] = dct2_matrix(size)
        elif transform_type == DST7:
            _cache[key] = dst7_matrix(size)
        elif transform_type == DCT8:
            _cache[key] = dct8_matrix(size)
        else:
            raise ValueError("unknown transform type %r" % transform_type)
    return _cache[key]
