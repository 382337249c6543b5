import math
import random
import sys
from fractions import Fraction

from model import bkh_model as bkh

# Half-widths for |dy| = 0..3 and pixel counts, typed in from the disc table
DISC_TABLE = {
    0: ([0, None, None, None], 1),
    1: ([0, None, None, None], 1),
    2: ([1, 0, None, None], 5),
    3: ([1, 1, None, None], 9),
    4: ([2, 1, 0, None], 13),
    5: ([2, 2, 1, None], 21),
    6: ([3, 2, 2, 0], 29),
    7: ([3, 3, 2, 1], 37),
}

# Coverage of a fully covered disc with the usual reciprocals, the least reciprocal that makes it opaque, the kept
# share's worst error against exact compositing (A0, B1, rounded up to a tenth) and the partly covered discs that
# reach 4,091, typed in from the specification
FULL_COVERAGE = {0: 4092, 1: 4092, 2: 4092, 3: 4092, 4: 4093, 5: 4091, 6: 4092, 7: 4094}
LEAST_OPAQUE_RECIPROCAL = {0: 32756, 1: 32756, 2: 6552, 3: 3640, 4: 2520, 5: 1560, 6: 1130, 7: 886}
KEPT_SHARE_ERRORS = {"below": (5.5, 5.5), "partial": (3.9, 3.1), "full": (5, 0)}
PARTIAL_OPAQUE_SUMS = {0: 0, 1: 0, 2: 0, 3: 0, 4: 1, 5: 0, 6: 3, 7: 7}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def rounded(numerator, denominator):
    value = Fraction(numerator, denominator)
    floor = value.numerator // value.denominator
    check(value - floor != Fraction(1, 2), f"tie in {numerator}/{denominator}")
    return floor + int(value - floor > Fraction(1, 2))


def settings_for(width, height, radius=0, thresholds=None):
    settings = bkh.Settings(width, height)
    if thresholds is not None:
        settings.thresholds = thresholds
    settings.radii = [radius] * bkh.BINS
    settings.reciprocals = bkh.reference_reciprocals(settings.radii)
    return settings


def pixels_of(image):
    return [pixel for row in image for pixel in row]


def channel(word, index):
    return word >> 10 * index & 0x3FF


# ARITHMETIC

def test_widened_matte():
    for matte in range(256):
        widened = bkh.widen_matte(matte)
        check(widened == rounded(matte * 1023, 255), f"widened matte {matte}")
        check(widened == bkh.widen_matte_logic(matte), f"widened matte logic {matte}")
        for color in range(1024):
            check(bkh.premultiply(color, matte) <= widened, f"premultiplied {color} above coverage at matte {matte}")
    return "widened matte, 256 mattes x 1024 colors"


def test_premultiply():
    for color in range(1024):
        for matte in range(256):
            check(bkh.premultiply(color, matte) == rounded(color * matte, 255), f"premultiply {color} {matte}")
    return "premultiply, 1024 colors x 256 mattes"


def test_disc_table():
    for radius, (widths, count) in DISC_TABLE.items():
        model_widths = bkh.half_widths(radius)
        check(model_widths[3:] == widths, f"half-widths of radius {radius}: {model_widths}")
        check(model_widths[:3] == list(reversed(widths[1:])), f"disc of radius {radius} not symmetric")
        check(bkh.disc_count(radius) == count, f"pixel count of radius {radius}")
    for radius in range(8):
        widths = bkh.half_widths(radius, 5)
        check(len(widths) == 5, "five-row window")
        check(all(half is None or half <= 2 for half in widths), f"radius {radius} outside five rows")
        check(bkh.half_widths(radius, 5) == bkh.half_widths(min(radius, 5), 5), f"clamp of radius {radius}")
    return "disc table, radii 0 to 7 at 7 rows and clamping at 5"


def test_bin_rule():
    thresholds = [64 * (index + 1) for index in range(bkh.THRESHOLDS)]
    check(bkh.bin_of(0, thresholds) == 0, "nearest depth")
    check(bkh.bin_of(1023, thresholds) == 15, "farthest depth")
    check(bkh.bin_of(63, thresholds) == 0, "below first threshold")
    check(bkh.bin_of(64, thresholds) == 1, "at first threshold")
    check(bkh.bin_of(500, [600] + [0] * 14) == 14, "unsorted thresholds")
    return "bin rule"


def test_full_coverage():
    for radius, coverage in FULL_COVERAGE.items():
        reciprocal = bkh.reference_reciprocals([radius])[0]
        got = bkh.scale(bkh.PIXEL_MAX * bkh.disc_count(radius), reciprocal)
        check(got == coverage, f"full coverage of radius {radius} is {got}, not {coverage}")
        check(bkh.kept_share(got, "a0") == 4096 - coverage, f"A0 kept share at radius {radius}")
        check(bkh.kept_share(got, "b0") == 4096 - coverage, f"B0 kept share at radius {radius}")
        check(bkh.kept_share(got, "b1") == 0, f"B1 kept share at radius {radius}")
        least = bkh.least_opaque_reciprocal(radius)
        check(least == LEAST_OPAQUE_RECIPROCAL[radius], f"least opaque reciprocal of radius {radius} is {least}")
    for coverage in range(4096):
        opaque = coverage >= bkh.OPAQUE_COVERAGE
        logic = coverage >> 3 == 0x1FF and bool(coverage >> 2 & 1 or coverage >> 1 & coverage & 1)
        check(opaque == logic, f"opaque compare at coverage {coverage}")
        expected = 0 if opaque else 4096 - coverage
        check(bkh.kept_share(coverage, "b1") == expected, f"B1 kept share at coverage {coverage}")
        check(bkh.kept_share(coverage, "b1") ^ bkh.kept_share(coverage, "a0") < 8,
              f"B1 changes more than the kept share's three low bits at coverage {coverage}")
    return "full coverage and least opaque reciprocal per radius, kept share and the opaque compare at every coverage"


def test_kept_share_errors():
    worst, partial_opaque = bkh.kept_share_errors()
    check(partial_opaque == PARTIAL_OPAQUE_SUMS, f"partly covered discs at 4,091 or more per radius: {partial_opaque}")
    figures = []
    for group, (a0, b1) in KEPT_SHARE_ERRORS.items():
        got = (math.ceil(worst["a0"][group] * 10) / 10, math.ceil(worst["b1"][group] * 10) / 10)
        check(got == (a0, b1), f"kept share error {group}: A0 {got[0]}, B1 {got[1]}, specified {a0}, {b1}")
        figures.append(f"{group} {got[0]}/{got[1]}")
    return (f"kept share against exact compositing, A0/B1: {', '.join(figures)}; "
            f"{sum(partial_opaque.values())} partly covered discs at 4,091 or more")


def test_black_over_white():
    for black_radius, black_coverage in FULL_COVERAGE.items():
        for white_coverage in FULL_COVERAGE.values():
            white = bkh.pack_result(white_coverage, white_coverage, white_coverage, white_coverage)
            black = bkh.pack_result(0, 0, 0, black_coverage)
            # A kept share of 2 (radius 7) rounds the white away in A0 as well
            leak = 1 if 4096 - black_coverage > 2 else 0
            for stepping, value in (("a0", leak), ("b0", leak), ("b1", 0)):
                fields = bkh.over(bkh.over((0, 0, 0, 0), white, True, stepping), black, False, stepping)
                check(bkh.final(fields) == (value,) * 3,
                      f"black of radius {black_radius} over white in {stepping}: {bkh.final(fields)}")
    return "black over white of full coverage gives 1 in A0 and B0 (0 for black of radius 7), 0 in B1"


def test_b1_changes_only_opaque():
    generator = random.Random(5)
    width = 6
    results = []
    for row in range(40):
        sweeps = generator.randrange(1, 6)
        for sweep in range(sweeps):
            for column in range(width):
                coverage = generator.choice([generator.randrange(4096), generator.randrange(4085, 4096), 0])
                colors = [generator.randrange(coverage + 1) for _ in range(3)]
                results.append((bkh.pack_result(*colors, coverage), int(sweep == 0), int(sweep == sweeps - 1),
                                int(column == width - 1), int(row == 0 and sweep == 0 and column == 0)))
    a0 = bkh.compose(results, [width], "a0")
    b1 = bkh.compose(results, [width], "b1")
    check(bkh.compose(results, [width], "b0") == a0, "B0 differs from A0")

    # pixels where an opaque result met a stored word that was not zero
    touched = []
    fields = {}
    met = {}
    column = 0
    for result, first, last, end, _ in results:
        if first:
            fields[column] = (0, 0, 0, 0)
            met[column] = False
        coverage = bkh.unpack_result(result)[3]
        met[column] = met[column] or (coverage >= bkh.OPAQUE_COVERAGE and any(fields[column]))
        fields[column] = bkh.over(fields[column], result, first)
        if last:
            touched.append(met[column])
        column = 0 if end else column + 1
    changed = 0
    for index, (before, after) in enumerate(zip(a0, b1)):
        if before != after:
            changed += 1
            check(touched[index], f"pixel {index} changed in B1 with no opaque result over a stored word")
    check(changed > 0, "no pixel changed in B1")
    return f"B1 changes a pixel only under an opaque result over a stored word ({changed} of {len(a0)} changed)"


# WHOLE BLOCK

def test_white_at_partial_matte():
    for matte in range(43, 64):
        image = [[bkh.pack_pixel(1023, 1023, 1023, 0, matte)] * 16 for _ in range(8)]
        settings = settings_for(16, 8)
        frames = bkh.split_frames(pixels_of(image), [settings])
        for stripe in range(4):
            for result, *_ in bkh.bin_results(frames, [settings], stripe):
                red, green, blue, coverage = bkh.unpack_result(result)
                check(max(red, green, blue) <= coverage, f"color above coverage at matte {matte}")
        streams = bkh.run(pixels_of(image), [settings])
        for stream in streams:
            for word, _ in stream:
                for index in range(3):
                    check(channel(word, index) == 1023, f"white at matte {matte} gave {channel(word, index)}")
    return "white at mattes 43 to 63 gives 1023, color never above coverage"


def test_flat_wall():
    width = 32
    height = 12
    thresholds = [512] + [1023] * 14
    image = []
    for row in range(height):
        pixels = []
        for column in range(width):
            inside = 10 <= column < 20 and 3 <= row < 9
            if inside:
                pixels.append(bkh.pack_pixel(900, 100, 200, 100, 255))
            else:
                pixels.append(bkh.pack_pixel(512, 512, 512, 1000, 255))
        image.append(pixels)
    settings = settings_for(width, height, 7, thresholds)
    settings.radii[0] = 0
    settings.reciprocals = bkh.reference_reciprocals(settings.radii)
    streams = bkh.run(pixels_of(image), [settings])
    for stripe, stream in enumerate(streams):
        for index, (word, _) in enumerate(stream):
            row = index // (width // 4)
            column = stripe * width // 4 + index % (width // 4)
            inside = 10 <= column < 20 and 3 <= row < 9
            expected = (900, 100, 200) if inside else (512, 512, 512)
            for color in range(3):
                got = channel(word, color)
                check(abs(got - expected[color]) <= 1, f"wall row {row} column {column}: {got} for {expected[color]}")
            check(word >> 30 == row, f"row tag at row {row}")
    return "flat wall of 512 behind a sharp subject, within 1"


def test_frame_corners():
    for radius in range(8):
        for color in (1, 100, 512, 1023):
            image = [[bkh.pack_pixel(color, color, color, 0, 255)] * 8 for _ in range(3)]
            streams = bkh.run(pixels_of(image), [settings_for(8, 3, radius)])
            for stream in streams:
                for word, _ in stream:
                    check(abs(channel(word, 0) - color) <= 1, f"corner {color} radius {radius}: {channel(word, 0)}")
    return "flat frame of 8 x 3 at every radius, within 1 at corners and edges"


def test_opaque_over():
    thresholds = [512] + [1023] * 14
    for near in (0, 1, 300, 1023):
        for far in (0, 700, 1023):
            image = [[bkh.pack_pixel(near, far, near, 100, 255) if column % 2 else
                      bkh.pack_pixel(far, near, far, 900, 255) for column in range(16)] for _ in range(8)]
            streams = bkh.run(pixels_of(image), [settings_for(16, 8, 0, thresholds)])
            for stripe, stream in enumerate(streams):
                for index, (word, _) in enumerate(stream):
                    column = stripe * 4 + index % 4
                    expected = (near, far, near) if column % 2 else (far, near, far)
                    for color in range(3):
                        check(abs(channel(word, color) - expected[color]) <= 1,
                              f"opaque {near} over {far}: {channel(word, color)}")
    image = [[bkh.pack_pixel(1023, 0, 500, 100, 255)] * 16 for _ in range(8)]
    streams = bkh.run(pixels_of(image), [settings_for(16, 8, 0, thresholds)])
    check(all(channel(word, 0) == 1023 and channel(word, 1) == 0 and channel(word, 2) == 500
              for stream in streams for word, _ in stream), "single opaque layer is not exact")
    return "opaque layer over another, within 1, single layer exact"


def test_opaque_exact_in_b1():
    generator = random.Random(3)
    width = 32
    height = 9
    thresholds = [512] + [1023] * 14
    image = []
    near = set()
    for row in range(height):
        pixels = []
        for column in range(width):
            stripe_edge = min(abs(column - 8 * stripe) for stripe in range(5)) < 3
            if row in (0, height - 1) or column in (0, width - 1) or stripe_edge or generator.random() < 0.2:
                near.add((row, column))
                pixels.append(bkh.pack_pixel(*(generator.randrange(1024) for _ in range(3)), 100, 255))
            else:
                pixels.append(bkh.pack_pixel(*(generator.randrange(1024) for _ in range(3)), 900, 255))
        image.append(pixels)

    # radius 0 keeps the near layer opaque where the frame clips every larger disc
    settings = settings_for(width, height, 7, thresholds)
    settings.radii[0] = 0
    settings.reciprocals = bkh.reference_reciprocals(settings.radii)
    streams = {stepping: bkh.run(pixels_of(image), [settings], stepping=stepping) for stepping in ("a0", "b1")}
    for stripe in range(4):
        for index in range(len(streams["b1"][stripe])):
            row = index // 8
            column = stripe * 8 + index % 8
            if (row, column) not in near:
                continue
            wanted = image[row][column]
            for color in range(3):
                exact = channel(wanted, color)
                check(channel(streams["b1"][stripe][index][0], color) == exact, f"B1 near pixel {row}, {column}")
                check(abs(channel(streams["a0"][stripe][index][0], color) - exact) <= 1, f"A0 near pixel {row}, {column}")
    return "opaque near layer of radius 0 over a blurred far layer, exact in B1 and within 1 in A0"


def test_over_saturates():
    fields = (0, 0, 0, 0)
    full = bkh.pack_result(4095, 4095, 4095, 0)
    for step in range(40):
        fields = bkh.over(fields, full, step == 0)
    check(fields == (65535, 65535, 65535, 0), f"fields did not saturate: {fields}")
    check(bkh.final((65535, 65535, 65535, 1)) == (1023, 1023, 1023), "quotient did not saturate")
    check(bkh.final((5, 5, 5, 0)) == (0, 0, 0), "zero coverage is not black")
    return "over and final saturate, zero coverage is black"


def test_structure():
    generator = random.Random(7)
    width = 24
    height = 5
    settings = bkh.Settings(width, height)
    settings.thresholds = [generator.randrange(1024) for _ in range(bkh.THRESHOLDS)]
    settings.radii = [generator.randrange(8) for _ in range(bkh.BINS)]
    settings.reciprocals = bkh.reference_reciprocals(settings.radii)
    pixels = [generator.randrange(1 << 48) for _ in range(width * height * 2)]
    frames = bkh.split_frames(pixels, [settings, settings])
    for stripe in range(4):
        link = bkh.stripe_link(frames, [settings, settings], stripe)
        check(len(link) == 2 * (17 + height * (width // 4 + 6)), "stripe link length")
        results = bkh.bin_results(frames, [settings, settings], stripe)
        check(sum(flags[4] for flags in results) == 2, "frame flags")
        check(sum(flags[1] and flags[3] for flags in results) == 2 * height, "one first sweep per row")
        check(sum(flags[2] and flags[3] for flags in results) == 2 * height, "one last sweep per row")
        check(len(results) % (width // 4) == 0, "whole sweeps")
        records = bkh.stripe_records(frames[0], settings, stripe)
        if stripe == 0:
            check(all(row[:3] == [0, 0, 0] for row in records), "left padding")
        if stripe == 3:
            check(all(row[-3:] == [0, 0, 0] for row in records), "right padding")
    streams = bkh.run(pixels, [settings, settings])
    first = bkh.run(pixels[:width * height], [settings])
    second = bkh.run(pixels[width * height:], [settings])
    for stripe, stream in enumerate(streams):
        check(stream == first[stripe] + second[stripe], "frames are not independent")
        check(len(stream) == 2 * height * width // 4, "output count")
        check(sum(last for _, last in stream) == 2 * height, "tlast per row")
    return "link lengths, flags, padding, output counts, independent frames"


def test_window_rows_five():
    generator = random.Random(11)
    settings = bkh.Settings(16, 6)
    settings.radii = [7] * bkh.BINS
    settings.reciprocals = bkh.reference_reciprocals(settings.radii, 5)
    pixels = [bkh.pack_pixel(generator.randrange(1024), 0, 0, 0, 255) for _ in range(16 * 6)]
    frames = bkh.split_frames(pixels, [settings])
    records = bkh.stripe_records(frames[0], settings, 1, 5)
    check(all(len(row) == 8 for row in records), "sweep of SW + 4 at five rows")
    check(bkh.reference_reciprocals([7], 5) == [round(32768 / 21)], "clamped radius 7 to 5 at five rows")
    streams = bkh.run(pixels, [settings], 5)
    check(all(len(stream) == 24 for stream in streams), "output count at five rows")
    return "five window rows"


TESTS = [
    test_widened_matte,
    test_premultiply,
    test_disc_table,
    test_bin_rule,
    test_full_coverage,
    test_kept_share_errors,
    test_black_over_white,
    test_b1_changes_only_opaque,
    test_white_at_partial_matte,
    test_flat_wall,
    test_frame_corners,
    test_opaque_over,
    test_opaque_exact_in_b1,
    test_over_saturates,
    test_structure,
    test_window_rows_five,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        before = len(failures)
        label = test()
        if len(failures) == before:
            passed += 1
            print(f"PASS {test.__name__}: {label}")
        else:
            failed += 1
            print(f"FAIL {test.__name__}: {label}")
            for message in failures[before:before + 5]:
                print(f"    {message}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
