import argparse
import random
import sys
from pathlib import Path

import numpy as np

import dbe_model as model
from dbe_model import Params

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

DECOMPOSE = 0
RECONSTRUCT = 1
UNITY = 256


class Case:
    """Strip parameters and the beats of every stream of one bench case."""

    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.strips = []
        self.pictures = []
        self.streams = {"in0": [], "in1": [], "out0": [], "out1": []}

    def decompose(self, X, eps, gain, coring, negative_gain=UNITY, split=0):
        rows, columns = X.shape
        params = Params(DECOMPOSE, columns, rows, eps, gain, coring, negative_gain, split)
        assert model.legal(params), params
        B, C = model.decompose(X, params)
        self.strips.append(params)
        self.pictures.append(X)
        self.streams["in0"] += model.pack_beats(X)
        self.streams["out0"] += model.pack_beats(B)
        self.streams["out1"] += model.pack_beats(C)
        return B, C

    def reconstruct(self, B, C, eps, gain, coring, negative_gain=UNITY, split=0):
        rows, columns = B.shape
        params = Params(RECONSTRUCT, columns, rows, eps, gain, coring, negative_gain, split)
        assert model.legal(params), params
        out = model.reconstruct(B, C)
        self.strips.append(params)
        self.pictures.append(None)
        self.streams["in0"] += model.pack_beats(B)
        self.streams["in1"] += model.pack_beats(C)
        self.streams["out0"] += model.pack_beats(out)
        return out

    def has_split(self):
        return any(params.negative_gain != UNITY or params.split for params in self.strips)

    def write(self, cases):
        folder = cases / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = [len(self.strips)]
        for params in self.strips:
            header += [params.mode, params.width, params.height, params.eps, params.gain, params.coring]
        write_hex(folder / "strips.hex", header)

        # a folder without split.hex runs at the register's reset value
        if self.has_split():
            write_hex(folder / "split.hex", [len(self.strips)] + [split_word(params) for params in self.strips])
        for stream, words in self.streams.items():
            write_hex(folder / f"{stream}.hex", words or [0])


def split_word(params):
    return params.negative_gain | params.split << 16


def write_hex(path, words):
    path.write_text("".join(f"{word:08x}\n" for word in words))


# images

def random_pixels(rng, rows, columns):
    return np.array([[int(rng.random() * 4096) for _ in range(columns)] for _ in range(rows)],
                    dtype=np.int64)


def ramps_and_edges(rows, columns):
    X = np.zeros((rows, columns), dtype=np.int64)
    for y in range(rows):
        for x in range(columns):
            if x < 24:
                X[y, x] = 170 * x
            elif x < 44:
                X[y, x] = 100 + 250 * y
            elif x - 44 > y:
                X[y, x] = 4095
            else:
                X[y, x] = 0 if y % 8 < 4 else 900
    return X


def smooth_texture(rng, rows, columns):
    """Random knots every 32 columns and 4 rows, interpolated linearly, with a little noise."""
    knots = [[int(rng.random() * 3600) + 240 for _ in range(columns // 32 + 1)]
             for _ in range(rows // 4 + 1)]
    X = np.zeros((rows, columns), dtype=np.int64)
    for y in range(rows):
        ky, fy = divmod(y, 4)
        for x in range(columns):
            kx, fx = divmod(x, 32)
            top = knots[ky][kx] * (32 - fx) + knots[ky][min(kx + 1, columns // 32)] * fx
            bottom = knots[min(ky + 1, rows // 4)][kx] * (32 - fx) + knots[min(ky + 1, rows // 4)][min(kx + 1, columns // 32)] * fx
            value = (top * (4 - fy) + bottom * fy) // 128
            value += int(rng.random() * 97) - 48
            X[y, x] = min(4095, max(0, value))
    return X


def edges(rows, columns):
    """Bars of 1000 and 3000 at a pitch of 8 columns in the left half, row pairs of 400 and 3600
    in the right half, a bright column and a dark column."""
    y, x = np.mgrid[0:rows, 0:columns]
    X = np.where((x // 4) % 2 == 1, 3000, 1000)
    X = np.where(x >= columns // 2, np.where(y % 4 < 2, 3600, 400), X)
    X = np.where(x == 5, 4095, X)
    return np.where(x == columns - 3, 0, X)


def faint_noise(rng, rows, columns, level, spread):
    return level + rng.integers(-spread, spread + 1, (rows, columns))


def flat(rows, columns, value):
    return np.full((rows, columns), value, dtype=np.int64)


def checkerboard(rows, columns):
    y, x = np.mgrid[0:rows, 0:columns]
    return 4095 * ((x + y) % 2)


def left_half(rows, columns):
    y, x = np.mgrid[0:rows, 0:columns]
    return 4095 * (x < columns // 2)


def top_half(rows, columns):
    y, x = np.mgrid[0:rows, 0:columns]
    return 4095 * (y < rows // 2)


# cases

def dec_small():
    rng = random.Random(11)
    case = Case("dec_small", "two decompose strips, W 16, R 8, random pixels, gain 384, coring 6, eps 400 then 50")
    outputs = []
    for eps in (400, 50):
        X = random_pixels(rng, 8, 16)
        outputs.append(case.decompose(X, eps, 384, 6) + (eps,))
    return case, outputs


def rec_small(dec_outputs):
    case = Case("rec_small", "reconstruct of the outputs of dec_small with the same parameters")
    for B, C, eps in dec_outputs:
        case.reconstruct(B, C, eps, 384, 6)
    return case


def roundtrip():
    case = Case("roundtrip", "levels 0 to 2 of a 64 x 16 image of ramps and edges at unity gain, "
                "decomposed and then reconstructed")
    eps = 400
    levels = [ramps_and_edges(16, 64)]
    decomposed = []
    for _ in range(3):
        B, C = case.decompose(levels[-1], eps, UNITY, 0)
        decomposed.append((B, C))
        levels.append(C)
    coarse = levels[3]
    for level in (2, 1, 0):
        B, C = decomposed[level]
        assert np.array_equal(C, coarse)
        coarse = case.reconstruct(B, coarse, eps, UNITY, 0)
        assert np.array_equal(coarse, levels[level]), f"roundtrip: level {level} is not returned exactly"
    return case


def eps_limits():
    case = Case("eps_limits", "decompose of flat, checkerboard and half-plane strips at eps 1 and "
                "1048575, W 16, R 8, gain 4095")
    pictures = [flat(8, 16, 0), flat(8, 16, 4095), checkerboard(8, 16), left_half(8, 16), top_half(8, 16)]
    for eps in (1, 1048575):
        for X in pictures:
            case.decompose(X, eps, 4095, 0)
    return case


def stress():
    rng = random.Random(23)
    case = Case("stress", "decompose then reconstruct, W 32, R 12, random pixels, for backpressure "
                "and starvation runs")
    X = random_pixels(rng, 12, 32)
    B, C = case.decompose(X, 300, 448, 10)
    case.reconstruct(B, C, 300, 448, 10)
    return case


def swap():
    rng = random.Random(37)
    case = Case("swap", "three decompose strips, W 16, heights 8, 12 and 4, each with its own "
                "eps, gain and coring")
    for rows, eps, gain, coring in ((8, 100, 256, 0), (12, 900, 640, 3), (4, 25, 96, 12)):
        case.decompose(random_pixels(rng, rows, 16), eps, gain, coring)
    return case


def workload():
    rng = random.Random(53)
    case = Case("workload", "decompose of a smooth random texture, W 1024, R 8, unity gain, then "
                "reconstruct of its outputs")
    eps = 400
    X = smooth_texture(rng, 8, 1024)
    B, C = case.decompose(X, eps, UNITY, 0)
    out = case.reconstruct(B, C, eps, UNITY, 0)
    assert np.array_equal(out, X), "workload: round trip differs"
    return case


def faint_dots(rng, rows, columns, level, height, share):
    """A flat level with sparse dots a few codes above it, where D is small beside 625*eps."""
    return level + height * (rng.random((rows, columns)) < share).astype(np.int64)


def newton_corners():
    """Mantissas mt at which R0*Tt lies within 64 below a multiple of 2^16, where R1 is truncated."""
    mt = np.arange(1 << 15, 1 << 16, dtype=np.int64)
    R0 = model.SEED[(mt >> 9) & 63]
    Tt = model.newton_correction(model.newton_product(mt, R0))
    return mt[(R0 * Tt) % 65536 >= 65536 - 64]


def corner_patterns(rng, eps):
    """Five pixel values per Newton corner whose repeated window meets that corner at this eps,
    with Dt*R1 + 2^18 less than Dt below a multiple of 2^19, so that R1 one higher moves a12."""
    corners = set(int(c) for c in newton_corners())
    found = {}
    for _ in range(100):
        v = rng.integers(0, 4096, (200000, 5))
        S = 5 * v.sum(axis=1)
        SS = 5 * (v * v).sum(axis=1)
        D = model.variance_term(S, SS)
        _, Yn, Dn = model.normalise(D + model.eps_term(eps), D)
        mt = model.mantissa(Yn)
        for i in np.flatnonzero(np.isin(mt, list(corners))):
            c = int(mt[i])
            R0 = int(model.SEED[(c >> 9) & 63])
            R1 = int(model.newton_step(R0, model.newton_correction(model.newton_product(c, R0))))
            Dt = int(Dn[i]) >> 16
            numerator = Dt * R1 + 2**18
            if c not in found and numerator % 2**19 >= 2**19 - Dt and numerator >> 19 < 4094:
                found[c] = [int(x) for x in v[i]]
        if len(found) == len(corners):
            break
    return [found[c] for c in sorted(found)]


def corner_stripes(patterns, rows, columns):
    """Regions of 20 columns, each repeating one pattern of five columns down every row, so that
    the windows inside a region share one divisor."""
    X = np.zeros((rows, columns), dtype=np.int64)
    for region, x0 in enumerate(range(0, columns, 20)):
        values = patterns[region % len(patterns)]
        for x in range(x0, min(x0 + 20, columns)):
            X[:, x] = values[(x - x0) % 5]
    return X


def corners():
    rng = np.random.default_rng(61)
    case = Case("corners", "decompose of faint dots on flat levels at eps 1, 2 and 5, W 32, R 8, of "
                "stripe regions whose divisors meet the truncation of R1, W 1024, R 4, and of 4098 "
                "rows, W 16, past bit 12 of the row counters")
    for level, height, share, eps, gain in ((2048, 1, 0.1, 1, 4095), (2047, 2, 0.1, 2, 4095),
                                            (600, 3, 0.2, 5, 1024)):
        case.decompose(faint_dots(rng, 8, 32, level, height, share), eps, gain, 0)
    for eps, gain, coring in ((3000, 640, 3), (30000, 256, 0)):
        case.decompose(corner_stripes(corner_patterns(rng, eps), 4, 1024), eps, gain, coring)
    case.decompose(rng.integers(0, 4096, (4098, 16)), 200, 320, 4)
    return case


# negative detail gain

def same_outputs(X, params, other):
    return all(np.array_equal(first, second)
               for first, second in zip(model.decompose(X, params), model.decompose(X, other)))


def gains(params):
    return params.gain, params.negative_gain if params.split else params.gain


def check_split(case):
    """Fail unless some strip at SPLIT = 1 differs from SPLIT = 0, every strip whose NEG_GAIN
    differs from GAIN changes with SPLIT, and every strip whose gains differ from those of the
    previous strip's word differs from what that word would give."""
    changed = False
    previous = (UNITY, 0)
    for X, params in zip(case.pictures, case.strips):
        if X is not None:
            if params.negative_gain != params.gain:
                other = params._replace(split=1 - params.split)
                assert not same_outputs(X, params, other), f"{case.name}: SPLIT has no effect at {params}"
                changed = changed or params.split == 1

            # an engine that kept the previous word would give these outputs
            stale = params._replace(negative_gain=previous[0], split=previous[1])
            if gains(stale) != gains(params):
                assert not same_outputs(X, params, stale), \
                    f"{case.name}: the previous NEG_GAIN word gives the same outputs at {params}"
        previous = (params.negative_gain, params.split)
    assert changed, f"{case.name}: no strip at SPLIT = 1 differs from SPLIT = 0"


def split_signs():
    case = Case("split_signs", "three decompose strips of bars and lines, W 32, R 8, eps 1048575, SPLIT 1, "
                "gain 384, negative gain 0, 256 and 4095")
    X = edges(8, 32)
    for negative_gain in (0, 256, 4095):
        case.decompose(X, 1048575, 384, 0, negative_gain, 1)
    check_split(case)
    return case


def split_coring():
    rng = np.random.default_rng(71)
    case = Case("split_coring", "two decompose strips of faint noise with detail of both signs at the "
                "coring threshold, W 32, R 12, SPLIT 1, coring 6 and 20, gain 512 and 256, negative "
                "gain 128 and 4095")
    for eps, gain, coring, negative_gain in ((400, 512, 6, 128), (1048575, 256, 20, 4095)):
        X = faint_noise(rng, 12, 32, 2000, 10)
        case.decompose(X, eps, gain, coring, negative_gain, 1)

        # detail just inside, at and just outside the threshold, of both signs
        d4 = model.decompose_values(X, case.strips[-1])["d4"]
        for value in (coring - 1, coring, coring + 1):
            assert np.any(d4 == value) and np.any(d4 == -value), f"split_coring: no detail of +-{value}"
    check_split(case)
    return case


def split_swap():
    rng = random.Random(41)
    case = Case("split_swap", "four decompose strips, W 16, heights 8, 12, 4 and 6, each with its own "
                "eps, gain and coring, SPLIT 0, 1, 0 and 1, negative gain 64, 64, 1024 and 1024")
    for rows, eps, gain, coring, negative_gain, split in ((8, 20000, 256, 0, 64, 0),
                                                          (12, 300000, 640, 3, 64, 1),
                                                          (4, 5000, 96, 2, 1024, 0),
                                                          (6, 1048575, 384, 1, 1024, 1)):
        case.decompose(random_pixels(rng, rows, 16), eps, gain, coring, negative_gain, split)
    check_split(case)
    return case


def split_commit():
    case = Case("split_commit", "four decompose strips of one picture of bars and lines with equal "
                "parameters, W 16, R 8, eps 200000, gain 320, coring 2, negative gain 96, 2048, 2048 and "
                "2048 at SPLIT 1, 1, 0 and 1, the second to fourth committed after a write of 0x038 alone")
    X = edges(8, 16)
    for negative_gain, split in ((96, 1), (2048, 1), (2048, 0), (2048, 1)):
        case.decompose(X, 200000, 320, 2, negative_gain, split)
    check_split(case)
    return case


def split_roundtrip():
    case = Case("split_roundtrip", "levels 0 and 1 of a 32 x 12 picture of bars and lines at SPLIT 1, "
                "unity gain and negative gain, decomposed and then reconstructed")
    eps = 20000
    levels = [edges(12, 32)]
    decomposed = []
    for _ in range(2):
        B, C = case.decompose(levels[-1], eps, UNITY, 0, UNITY, 1)
        decomposed.append((B, C))
        levels.append(C)

    # equal gains make SPLIT = 1 match SPLIT = 0, so the case must show negative detail instead
    for X, params in zip(case.pictures, case.strips):
        assert not same_outputs(X, params, params._replace(negative_gain=0)), \
            f"split_roundtrip: no negative detail at {params}"
    coarse = levels[2]
    for level in (1, 0):
        B, C = decomposed[level]
        assert np.array_equal(C, coarse)
        coarse = case.reconstruct(B, coarse, eps, UNITY, 0, UNITY, 1)
        assert np.array_equal(coarse, levels[level]), f"split_roundtrip: level {level} is not returned exactly"
    return case


def split_stress():
    rng = random.Random(29)
    case = Case("split_stress", "decompose then reconstruct, W 32, R 12, random pixels, SPLIT 1, gain "
                "448, negative gain 160, for backpressure and starvation runs")
    X = random_pixels(rng, 12, 32)
    B, C = case.decompose(X, 300000, 448, 10, 160, 1)
    case.reconstruct(B, C, 300000, 448, 10, 160, 1)
    check_split(case)
    return case


def write_readme(cases, folder):
    lines = [
        "Test cases",
        "==========",
        "",
        "The files in this folder are generated by ``python3 model/make_cases.py`` from the",
        "bit-exact model in ``model/dbe_model.py``. They are not edited by hand.",
        "",
        "Each case folder holds ``$readmemh`` files with one 32-bit word of eight hex digits per",
        "line. ``strips.hex`` holds the number of strips followed by six words per strip (mode,",
        "width, height, eps, gain, coring), the parameter set committed before that strip.",
        "``in0.hex`` and ``in1.hex`` hold the input beats of every strip in stream order, and",
        "``out0.hex`` and ``out1.hex`` the expected output beats. A stream without beats holds",
        "the single word 00000000, and the beat counts follow from ``strips.hex``.",
        "",
        "A case of the negative detail gain also holds ``split.hex``, with the number of strips",
        "(equal to that of ``strips.hex``) followed by one word per strip. That word is written to",
        "the NEG_GAIN register at 0x038 before the strip's commit, with NEG_GAIN in bits [11:0],",
        "SPLIT in bit 16 and every other bit 0. In a folder with ``split.hex``, a strip whose six",
        "words in ``strips.hex`` equal those of the strip before it is committed after a write of",
        "0x038 alone, so that commit changes NEG_GAIN or SPLIT and nothing else. A folder without",
        "``split.hex`` runs every strip at SPLIT 0, and the testbench never writes 0x038 for it.",
        "",
        "``make_cases.py`` fails unless NEG_GAIN changes the outputs of every such case. Each",
        "case has a strip at SPLIT 1 whose outputs differ from those at SPLIT 0. A strip whose",
        "NEG_GAIN differs from GAIN must change its outputs with SPLIT, and a strip whose gains",
        "differ from those of the previous strip's word must give outputs that the previous word",
        "would not. ``split_roundtrip`` runs at equal gains, so it must instead hold negative",
        "detail that NEG_GAIN 0 would change, and it must return its input exactly.",
        "",
    ]
    name_width = max(len(case.name) for case in cases)
    summary_width = max(len(case.summary) for case in cases)
    rule = "=" * name_width + "  " + "=" * summary_width
    lines += [rule, "Case".ljust(name_width) + "  Content", rule]
    for case in cases:
        lines.append(case.name.ljust(name_width) + "  " + case.summary)
    lines += [rule, ""]
    (folder / "README.rst").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes the bench cases from the bit-exact model.")
    parser.add_argument("folder", nargs="?", type=Path, default=CASES, help="folder of the case folders")
    arguments = parser.parse_args()

    dec_case, dec_outputs = dec_small()
    cases = [dec_case, rec_small(dec_outputs), roundtrip(), eps_limits(), stress(), swap(), workload(), corners(),
             split_signs(), split_coring(), split_swap(), split_commit(), split_roundtrip(), split_stress()]

    for case in cases:
        case.write(arguments.folder)
    write_readme(cases, arguments.folder)
    for case in cases:
        counts = ", ".join(f"{stream} {len(words)}" for stream, words in case.streams.items())
        print(f"{case.name}: {len(case.strips)} strips, beats {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
