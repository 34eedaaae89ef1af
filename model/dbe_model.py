import argparse
import sys
from typing import NamedTuple

import numpy as np

PIXEL_MAX = 4095
A_MAX = 4095
BASE4_MAX = 16383

SEED = np.array([(2**24 + 129 + 2 * i) // (258 + 4 * i) for i in range(64)], dtype=np.int64)


class Params(NamedTuple):
    mode: int
    width: int
    height: int
    eps: int
    gain: int
    coring: int
    negative_gain: int = 256
    split: int = 0


def legal(params):
    return (params.mode in (0, 1)
            and params.width % 4 == 0 and 16 <= params.width <= 1024
            and params.height % 2 == 0 and 4 <= params.height <= 8190
            and 1 <= params.eps < 2**20
            and 0 <= params.gain < 2**12
            and 0 <= params.coring < 2**12
            and 0 <= params.negative_gain < 2**12
            and params.split in (0, 1))


def clamp(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def saturate_signed(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def image(values):
    return np.asarray(values, dtype=np.int64)


# box filters

def replicate(picture, margin):
    return np.pad(picture, margin, mode="edge")


def box_sum(picture):
    rows, columns = picture.shape
    padded = replicate(picture, 2)
    total = np.zeros((rows, columns), dtype=picture.dtype)
    for dy in range(5):
        for dx in range(5):
            total += padded[dy:dy + rows, dx:dx + columns]
    return total


def box_sums(pixels):
    return box_sum(pixels), box_sum(pixels * pixels)


# coefficient solver

def variance_term(S, SS):
    return np.maximum(25 * SS - S * S, 0)


def eps_term(eps):
    return 625 * eps


def normalise(Y, D):
    """Leading-zero count of the 32-bit Y and both operands shifted by it."""
    shift = np.zeros_like(Y)
    Yn = Y.copy()
    for step in (16, 8, 4, 2, 1):
        short = (Yn >> (32 - step)) == 0
        Yn = np.where(short, Yn << step, Yn)
        shift = shift + np.where(short, step, 0)
    Dn = (D << shift) & 0xFFFFFFFF
    return shift, Yn & 0xFFFFFFFF, Dn


def seed_index(Yn):
    return (Yn >> 25) & 63


def seed(Yn):
    return SEED[seed_index(Yn)]


def mantissa(Yn):
    return Yn >> 16


def newton_product(mt, R0):
    return mt * R0


def newton_correction(P1):
    T = 2**32 - P1
    return T >> 15


def newton_step(R0, Tt):
    return (R0 * Tt) >> 16


def quotient(Dn, R1):
    Dt = Dn >> 16
    return np.minimum(A_MAX, (Dt * R1 + 2**18) >> 19)


def a12(D, Y):
    _, Yn, Dn = normalise(Y, D)
    R0 = seed(Yn)
    R1 = newton_step(R0, newton_correction(newton_product(mantissa(Yn), R0)))
    return quotient(Dn, R1)


def mean16(S):
    return (16 * S + 12) // 25


def b16(mean, a):
    return (mean * (4096 - a) + 2048) >> 12


# base and boost

def coefficient_box(a, b):
    return box_sum(a), box_sum(b)


def base4(Sa, Sb, X):
    return np.minimum(BASE4_MAX, (Sa * X + 256 * Sb + 12800) // 25600)


def detail(X, base):
    return 4 * X - base


def coring(d4, threshold):
    return np.sign(d4) * np.maximum(np.abs(d4) - threshold, 0)


def gain_select(cd, params):
    return np.where((cd < 0) & (params.split == 1), params.negative_gain, params.gain)


def gain(cd, factor):
    return (cd * factor + 128) >> 8


def partial_band(base, gd):
    return saturate_signed((base + gd + 2) >> 2, 16)


# reduce and expand

def pair_sums(base_row):
    return base_row[..., 0::2] + base_row[..., 1::2]


def reduce(base):
    even = pair_sums(base[0::2])
    odd = pair_sums(base[1::2])
    return np.minimum(PIXEL_MAX, (even + odd + 8) >> 4)


def neighbour(index, limit):
    toward = np.where(index % 2 == 0, (index >> 1) - 1, (index >> 1) + 1)
    return clamp(toward, 0, limit - 1)


def expand(Q, rows, columns):
    assert Q.shape == (rows // 2, columns // 2)
    y = np.arange(rows)
    x = np.arange(columns)
    qy, qx = y >> 1, x >> 1
    ny = neighbour(y, rows // 2)
    nx = neighbour(x, columns // 2)
    A = Q[np.ix_(qy, qx)]
    B = Q[np.ix_(qy, nx)]
    C = Q[np.ix_(ny, qx)]
    D = Q[np.ix_(ny, nx)]
    return (9 * A + 3 * B + 3 * C + D + 8) >> 4


def band(Pb, up):
    return saturate_signed(Pb - up, 13)


# passes

def decompose_values(X, params):
    """Every named intermediate of a decompose strip, as in the arithmetic definition."""
    X = image(X)
    rows, columns = X.shape
    v = {"X": X}
    v["S"], v["SS"] = box_sums(X)
    v["D"] = variance_term(v["S"], v["SS"])
    v["E"] = np.full_like(X, eps_term(params.eps))
    v["Y"] = v["D"] + v["E"]
    v["s"], v["Yn"], v["Dn"] = normalise(v["Y"], v["D"])
    v["idx"] = seed_index(v["Yn"])
    v["R0"] = seed(v["Yn"])
    v["mt"] = mantissa(v["Yn"])
    v["P1"] = newton_product(v["mt"], v["R0"])
    v["T"] = 2**32 - v["P1"]
    v["Tt"] = newton_correction(v["P1"])
    v["R1"] = newton_step(v["R0"], v["Tt"])
    v["Dt"] = v["Dn"] >> 16
    v["a12"] = quotient(v["Dn"], v["R1"])
    v["mean16"] = mean16(v["S"])
    v["b16"] = b16(v["mean16"], v["a12"])
    v["Sa"], v["Sb"] = coefficient_box(v["a12"], v["b16"])
    v["base4"] = base4(v["Sa"], v["Sb"], X)
    v["d4"] = detail(X, v["base4"])
    v["cd"] = coring(v["d4"], params.coring)
    v["g"] = gain_select(v["cd"], params)
    v["gd"] = gain(v["cd"], v["g"])
    v["Pb_wide"] = (v["base4"] + v["gd"] + 2) >> 2
    v["Pb"] = partial_band(v["base4"], v["gd"])
    v["pair_even"] = pair_sums(v["base4"][0::2])
    v["pair_odd"] = pair_sums(v["base4"][1::2])
    v["red"] = reduce(v["base4"])
    v["up"] = expand(v["red"], rows, columns)
    v["band"] = band(v["Pb"], v["up"])
    return v


def decompose(X, params):
    v = decompose_values(X, params)
    return v["band"], v["red"]


def reconstruct(B, C):
    B = image(B)
    rows, columns = B.shape
    return clamp(B + expand(image(C), rows, columns), 0, PIXEL_MAX)


# stream beats

def pack_beats(picture):
    halves = image(picture) & 0xFFFF
    words = halves[:, 0::2] | (halves[:, 1::2] << 16)
    return [int(word) for word in words.reshape(-1)]


def unpack_beats(words, rows, columns, signed=False):
    words = image(words).reshape(rows, columns // 2)
    picture = np.empty((rows, columns), dtype=np.int64)
    picture[:, 0::2] = words & 0xFFFF
    picture[:, 1::2] = (words >> 16) & 0xFFFF
    if signed:
        picture = np.where(picture >= 0x8000, picture - 0x10000, picture)
    return picture


# self-check

# name: (signed, bits, lowest, highest) as stated in the arithmetic definition
STATED_RANGES = {
    "S": (False, 17, 0, 102_375),
    "SS": (False, 29, 0, 419_225_625),
    "D": (False, 32, 0, None),
    "E": (False, 30, 625, None),
    "Y": (False, 32, 625, None),
    "s": (False, 5, 0, 22),
    "Yn": (False, 32, 2**31, None),
    "Dn": (False, 32, 0, None),
    "idx": (False, 6, 0, None),
    "R0": (False, 16, 0, None),
    "mt": (False, 16, 0, None),
    "P1": (False, 32, 0, None),
    "T": (False, 32, 0, None),
    "Tt": (False, 17, 0, None),
    "R1": (False, 17, 0, None),
    "Dt": (False, 16, 0, None),
    "a12": (False, 12, 0, None),
    "mean16": (False, 16, 0, 65520),
    "b16": (False, 16, 0, None),
    "Sa": (False, 17, 0, None),
    "Sb": (False, 21, 0, None),
    "base4": (False, 14, 0, BASE4_MAX),
    "g": (False, 12, 0, None),
    "Pb": (True, 16, None, None),
    "pair_even": (False, 15, 0, None),
    "pair_odd": (False, 15, 0, None),
    "red": (False, 12, 0, None),
    "up": (False, 12, 0, None),
    "band": (True, 13, None, None),
}

# intermediates without a stated width, reported for the datapath sizing
UNSTATED = ("d4", "cd", "gd", "Pb_wide")


def stated_limits(signed, bits, lowest, highest):
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    if lowest is not None:
        low = max(low, lowest)
    if highest is not None:
        high = min(high, highest)
    return low, high


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print("FAIL " + message)
        return condition


def test_image(kind, rows, columns, rng):
    y, x = np.mgrid[0:rows, 0:columns]
    if kind == "flat 0":
        return np.zeros((rows, columns), dtype=np.int64)
    if kind == "flat 4095":
        return np.full((rows, columns), PIXEL_MAX, dtype=np.int64)
    if kind == "checkerboard":
        return PIXEL_MAX * ((x + y) % 2)
    if kind == "columns":
        return PIXEL_MAX * (x % 2)
    if kind == "left half":
        return PIXEL_MAX * (x < columns // 2)
    if kind == "top half":
        return PIXEL_MAX * (y < rows // 2)
    if kind == "bright spot":
        return PIXEL_MAX * ((y == rows // 2) & (x == columns // 2))
    if kind == "dark spot":
        return PIXEL_MAX * ((y != rows // 2) | (x != columns // 2))
    if kind == "binary noise":
        return PIXEL_MAX * rng.integers(0, 2, (rows, columns))
    if kind == "uniform noise":
        return rng.integers(0, PIXEL_MAX + 1, (rows, columns))
    if kind == "low noise":
        return clamp(2048 + rng.integers(-3, 4, (rows, columns)), 0, PIXEL_MAX)
    if kind == "ramps":
        return clamp((x * 4096) // columns + (y * 512) // rows, 0, PIXEL_MAX)
    if kind == "smooth":
        coarse = rng.integers(0, PIXEL_MAX + 1, (rows // 4 + 2, columns // 8 + 2))
        smooth = coarse[np.ix_(y[:, 0] // 4, x[0] // 8)]
        return clamp(box_sum(smooth) // 25 + rng.integers(-40, 41, (rows, columns)), 0, PIXEL_MAX)
    raise ValueError(kind)


IMAGE_KINDS = ("flat 0", "flat 4095", "checkerboard", "columns", "left half", "top half",
               "bright spot", "dark spot", "binary noise", "uniform noise", "low noise", "ramps", "smooth")


def check_seed_table(checker):
    print("seed table")
    for i, value in enumerate(SEED):
        exact = 2**23 / (129 + 2 * i)
        checker.check(value == int(exact + 0.5), f"SEED[{i}] = {value} is not round(2^23/{129 + 2 * i})")
        checker.check(value < 2**16, f"SEED[{i}] = {value} exceeds 16 bits")
    print(f"  64 entries, {SEED.min()} .. {SEED.max()}")


def check_normalise(checker, rng):
    print("leading-zero normalisation")
    Y = np.concatenate([rng.integers(625, 2**32, 200000), 1 << np.arange(10, 32),
                        (1 << np.arange(10, 33)) - 1, [625]])
    shift, Yn, _ = normalise(Y, np.zeros_like(Y))
    expected = np.array([32 - int(value).bit_length() for value in Y])
    checker.check(np.array_equal(shift, expected), "leading-zero count differs from bit_length")
    checker.check(bool(np.all(Yn >> 31 == 1)), "normalised Y without bit 31")
    print(f"  {Y.size} values, shift {shift.min()} .. {shift.max()}")


def check_round_trip(checker, rng):
    print("round trip")
    sizes = [(4, 16), (8, 16), (12, 32), (16, 64), (30, 128), (8, 1024), (64, 64)]
    strips = 0
    differing_strips = 0
    exact_pixels = 0
    boosted_pixels = 0
    saturated_pixels = 0
    for size in sizes:
        for kind in ("uniform noise", "smooth", "ramps", "checkerboard", "left half", "binary noise"):
            rows, columns = size
            X = test_image(kind, rows, columns, rng)
            level = 0
            while True:
                eps = int(rng.choice([1, 30, 400, 5000, 1048575]))
                unity = Params(0, columns, rows, eps, 256, 0)
                B, C = decompose(X, unity)
                strips += 1
                exact_pixels += X.size
                if not checker.check(np.array_equal(reconstruct(B, C), X),
                                     f"round trip differs: {kind} {columns}x{rows} level {level} eps {eps}"):
                    differing_strips += 1

                # at any gain the band adds back to the boosted image where it is not saturated
                boosted = Params(0, columns, rows, eps, int(rng.integers(0, 4096)), int(rng.integers(0, 64)))
                v = decompose_values(X, boosted)
                difference = v["Pb"] - v["up"]
                inside = (difference >= -4096) & (difference <= 4095)
                out = reconstruct(v["band"], v["red"])
                checker.check(np.array_equal(out[inside], clamp(v["Pb"], 0, PIXEL_MAX)[inside]),
                              f"boosted round trip differs: {kind} {columns}x{rows} level {level} {boosted}")
                boosted_pixels += int(inside.sum())
                saturated_pixels += int((~inside).sum())

                rows, columns = rows // 2, columns // 2
                if rows < 4 or rows % 2 or columns < 16 or columns % 4:
                    break
                X = C
                level += 1
    print(f"  {strips} strips at unity gain, {exact_pixels} pixels, {differing_strips} strips not returned exactly")
    print(f"  random gain and coring: {boosted_pixels} pixels equal clamp(Pb), {saturated_pixels} with a saturated band")


def windows(rng, count):
    """Random 5x5 windows of several textures, as 25-pixel rows."""
    parts = [rng.integers(0, PIXEL_MAX + 1, (count, 25)),
             PIXEL_MAX * rng.integers(0, 2, (count, 25)),
             clamp(rng.integers(0, PIXEL_MAX + 1, (count, 1)) + rng.integers(-20, 21, (count, 25)), 0, PIXEL_MAX),
             clamp(rng.integers(0, PIXEL_MAX + 1, (count, 1)) + rng.integers(-300, 301, (count, 25)), 0, PIXEL_MAX)]
    split = rng.integers(0, 26, count)
    two_level = np.where(np.arange(25)[None, :] < split[:, None], PIXEL_MAX, 0)
    parts.append(two_level)
    return np.concatenate(parts)


def histogram(error):
    return ", ".join(f"{int(e):+d}: {int((error == e).sum())}" for e in np.unique(error))


def check_a12(checker, rng):
    print("a12 against 4096*var/(var+eps) in floating point")
    samples = windows(rng, 200000)
    S = samples.sum(axis=1)
    SS = (samples * samples).sum(axis=1)
    D_windows = variance_term(S, SS)
    count = D_windows.size
    eps_windows = np.round(np.exp(rng.uniform(0, np.log(1048575), count))).astype(np.int64)

    # the divider alone over its whole input range
    D_sweep = rng.integers(0, 156 * PIXEL_MAX**2 + 1, 1000000)
    eps_sweep = np.round(np.exp(rng.uniform(0, np.log(1048575), D_sweep.size))).astype(np.int64)
    D_small = rng.integers(0, 2**16, 200000)
    eps_small = rng.integers(1, 200, D_small.size)

    D = np.concatenate([D_windows, D_sweep, D_small, [0, 1, 156 * PIXEL_MAX**2]])
    eps = np.concatenate([eps_windows, eps_sweep, eps_small, [1, 1, 1048575]])
    Y = D + eps_term(eps)
    a = a12(D, Y)
    exact = np.floor(4096.0 * D / Y + 0.5)
    error = a - exact
    unsaturated = exact <= A_MAX
    print(f"  {D.size} pairs, error histogram " + histogram(error))
    print(f"  {int(unsaturated.sum())} pairs with a reference below 4096, error histogram "
          + histogram(error[unsaturated]))
    for label, subset in (("overall", np.ones_like(unsaturated)), ("below 4096", unsaturated)):
        candidates = np.flatnonzero(subset)
        worst = candidates[int(np.argmax(np.abs(error[candidates])))]
        where = "window" if worst < count else "divider sweep"
        print(f"  worst error {label} {error[worst]:+.0f} LSB at D = {D[worst]}, eps = {eps[worst]}, "
              f"Y = {Y[worst]} ({where}), a12 = {a[worst]}, exact {4096.0 * D[worst] / Y[worst]:.4f}")
    checker.check(bool(np.all(np.abs(error) <= 1)), "a12 differs from the rounded quotient by more than 1 LSB")


def guided_filter(X, eps):
    X = X.astype(np.float64)
    mean = box_sum(X) / 25
    variance = box_sum(X * X) / 25 - mean * mean
    a = variance / (variance + eps)
    b = mean * (1 - a)
    return box_sum(a) / 25 * X + box_sum(b) / 25


def check_base(checker, rng):
    # a12 within 1 LSB moves the base by at most |X - mean| / 4096 < 1 pixel, and the
    # roundings of mean16, b16 and base4 add 1/32, 1/32 and 1/8 pixel
    limit = 1.25
    print(f"base4 against the floating-point guided filter (limit {limit} pixel)")
    worst = (0.0, None)
    total = 0
    for kind in IMAGE_KINDS:
        for eps in (1, 10, 400, 20000, 1048575):
            X = test_image(kind, 24, 48, rng)
            v = decompose_values(X, Params(0, 48, 24, eps, 256, 0))
            error = np.abs(v["base4"] / 4 - guided_filter(X, eps))
            total += error.size
            y, x = np.unravel_index(int(np.argmax(error)), error.shape)
            if error[y, x] > worst[0]:
                worst = (float(error[y, x]), f"{kind}, eps {eps}, pixel ({y},{x}), X = {X[y, x]}")
    print(f"  {total} pixels, worst difference {worst[0]:.3f} pixel at {worst[1]}")
    checker.check(worst[0] <= limit, f"base4 differs from the guided filter by {worst[0]:.3f} pixel")


def check_widths(checker, rng):
    print("stated widths over random and extreme images")
    observed = {name: [None, None] for name in list(STATED_RANGES) + list(UNSTATED)}
    first_failure = {}
    settings = [(eps, gain_value, coring_value)
                for eps in (1, 400, 1048575)
                for gain_value, coring_value in ((0, 0), (256, 0), (4095, 0), (4095, 4095), (300, 6))]
    for kind in IMAGE_KINDS:
        X = test_image(kind, 16, 32, rng)
        for eps, gain_value, coring_value in settings:
            v = decompose_values(X, Params(0, 32, 16, eps, gain_value, coring_value))
            for name, span in observed.items():
                value = v[name]
                low, high = int(value.min()), int(value.max())
                span[0] = low if span[0] is None else min(span[0], low)
                span[1] = high if span[1] is None else max(span[1], high)
                if name not in STATED_RANGES:
                    continue
                lowest, highest = stated_limits(*STATED_RANGES[name])
                excess = np.maximum(value - highest, lowest - value)
                y, x = np.unravel_index(int(np.argmax(excess)), excess.shape)
                if excess[y, x] > 0 and excess[y, x] > first_failure.get(name, (0, ""))[0]:
                    first_failure[name] = (int(excess[y, x]),
                                           f"{kind}, eps {eps}, gain {gain_value}, coring {coring_value}, "
                                           f"pixel ({y},{x}): {name} = {value[y, x]}")

    for name, (signed, bits, lowest, highest) in STATED_RANGES.items():
        low, high = stated_limits(signed, bits, lowest, highest)
        span = observed[name]
        kind = "signed" if signed else "unsigned"
        line = f"  {name:9s} stated {kind} {bits:2d} bits [{low}, {high}], observed [{span[0]}, {span[1]}]"
        print(line)
        checker.check(name not in first_failure,
                      f"{name} exceeds its stated range [{low}, {high}] ({kind} {bits} bits): "
                      f"{first_failure.get(name, (0, ''))[1]}")
    for name in UNSTATED:
        span = observed[name]
        print(f"  {name:9s} no stated width, observed [{span[0]}, {span[1]}]")

    # analytic extremes
    S_max = 25 * PIXEL_MAX
    SS_max = 25 * PIXEL_MAX**2
    D_max = max(25 * n * PIXEL_MAX**2 - (n * PIXEL_MAX)**2 for n in range(26))
    Y_max = D_max + eps_term(2**20 - 1)
    gd_max = int(gain(BASE4_MAX, 4095))
    Pb_wide_max = (BASE4_MAX + gd_max + 2) >> 2
    print(f"  analytic maxima: S {S_max} ({S_max.bit_length()} bits), SS {SS_max} ({SS_max.bit_length()} bits), "
          f"D {D_max} ({D_max.bit_length()} bits), Y {Y_max} ({Y_max.bit_length()} bits)")
    print(f"  analytic magnitudes: d4 {BASE4_MAX} ({BASE4_MAX.bit_length() + 1} bits signed), "
          f"gd {gd_max} ({gd_max.bit_length() + 1} bits signed), "
          f"Pb before saturation {Pb_wide_max} ({Pb_wide_max.bit_length() + 1} bits signed)")


def check_split(checker, rng):
    print("negative detail gain")
    strips = 0
    negative_pixels = 0
    for kind in IMAGE_KINDS:
        X = test_image(kind, 16, 32, rng)
        for _ in range(4):
            eps = int(rng.choice([1, 400, 20000, 1048575]))
            gain_value, negative_value = (int(value) for value in rng.integers(0, 4096, 2))
            coring_value = int(rng.choice([0, 6, 200]))
            plain = Params(0, 32, 16, eps, gain_value, coring_value)
            reference = decompose(X, plain)
            strips += 1

            # SPLIT = 0 ignores NEG_GAIN, and equal gains make SPLIT = 1 the same as SPLIT = 0
            for changed in (plain._replace(negative_gain=negative_value),
                            plain._replace(negative_gain=gain_value, split=1)):
                B, C = decompose(X, changed)
                checker.check(np.array_equal(B, reference[0]) and np.array_equal(C, reference[1]),
                              f"{changed} differs from {plain}: {kind}")

            # at SPLIT = 1 every pixel matches the SPLIT = 0 strip at the gain of its detail's sign
            split = plain._replace(negative_gain=negative_value, split=1)
            v = decompose_values(X, split)
            below = decompose(X, plain._replace(gain=negative_value))
            negative = v["cd"] < 0
            negative_pixels += int(negative.sum())
            checker.check(np.array_equal(v["band"], np.where(negative, below[0], reference[0]))
                          and np.array_equal(v["red"], reference[1]),
                          f"{split} is not composed of the strips at GAIN and NEG_GAIN: {kind}")

            unity = Params(0, 32, 16, eps, 256, 0, 256, 1)
            B, C = decompose(X, unity)
            checker.check(np.array_equal(reconstruct(B, C), X), f"round trip differs at {unity}: {kind}")
    print(f"  {strips} strips, {negative_pixels} pixels with negative cored detail at SPLIT = 1")


def selftest(seed_value):
    rng = np.random.default_rng(seed_value)
    checker = Checker()
    check_seed_table(checker)
    check_normalise(checker, rng)
    check_round_trip(checker, rng)
    check_a12(checker, rng)
    check_base(checker, rng)
    check_widths(checker, rng)
    check_split(checker, rng)
    if checker.failures:
        print(f"SELFTEST FAIL ({len(checker.failures)} failures)")
        return 1
    print("SELFTEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the detail boost engine passes.")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--seed", type=int, default=1, help="random seed of the self-check")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.seed)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
