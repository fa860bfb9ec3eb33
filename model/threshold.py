BACKGROUND_MAX = 4095
WINDOW_MIN = 4
WINDOW_MAX = 64
TARGET_MAX = 0xFFFF


def products(background, window):
    m = background * window >> 6
    p2 = background * m
    p3 = p2 * m >> 8
    p4 = p3 * m >> 8
    return m, p2, p3, p4


def order(background, window, target):
    m, p2, p3, p4 = products(background, window)
    if p2 <= target:
        return 2
    if p3 <= 2 * target:
        return 3
    if p4 <= 6 * target:
        return 4
    return 5


def exact_order(background, window, target):
    # A_k <= T with mu = B*w/2^14 and T = Tc/256, both sides scaled to integers
    for k, factorial in ((2, 1), (3, 2), (4, 6)):
        accidental = 256 * background * (background * window) ** (k - 1)
        if accidental <= target * factorial * 2 ** (14 * (k - 1)):
            return k
    return 5


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def fixed_limits(background, window):
    """Smallest target code that passes each comparison of the datapath, for k = 2, 3, 4."""
    _, p2, p3, p4 = products(background, window)
    return p2, ceil_div(p3, 2), ceil_div(p4, 6)


def exact_limits(background, window):
    """Smallest target code with A_k <= T, for k = 2, 3, 4."""
    rate = background * window
    return (
        ceil_div(background * rate, 64),
        ceil_div(background * rate**2, 2**21),
        ceil_div(background * rate**3, 6 * 2**34),
    )


def order_from_limits(limits, target):
    for k, limit in zip((2, 3, 4), limits):
        if target >= limit:
            return k
    return 5


def mismatches(background, window):
    """Target code ranges [low, high) where the datapath order differs from the exact order."""
    fixed = fixed_limits(background, window)
    exact = exact_limits(background, window)
    points = sorted({0, TARGET_MAX + 1} | {limit for limit in fixed + exact if limit <= TARGET_MAX})
    found = []
    for low, high in zip(points, points[1:]):
        fixed_order = order_from_limits(fixed, low)
        exact_order_value = order_from_limits(exact, low)
        if fixed_order != exact_order_value:
            found.append((low, high, fixed_order, exact_order_value))
    return found
