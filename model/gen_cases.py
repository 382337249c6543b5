import argparse
import random
import sys
from pathlib import Path

from model import bkh_model as bkh

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FAR_NEAR = [512] + [1023] * 14


def reference_settings(width, height, thresholds, radii):
    settings = bkh.Settings(width, height, list(thresholds), list(radii))
    settings.reciprocals = bkh.reference_reciprocals(settings.radii)
    return settings


def spread_thresholds():
    return [64 * (index + 1) for index in range(bkh.THRESHOLDS)]


# CASES

def edges(generator):
    width = 16
    height = 8
    settings = reference_settings(width, height, FAR_NEAR, [0] + [7] * 15)
    frames = []
    for left, top in ((5, 2), (0, 0)):
        for row in range(height):
            for column in range(width):
                subject = left <= column < left + 6 and top <= row < top + 4
                if subject:
                    frames.append(bkh.pack_pixel(900, 100, 200, 100, 255))
                else:
                    frames.append(bkh.pack_pixel(512, 512, 512, 1000, 255))
    return settings, 2, frames


def white_matte50(generator):
    width = 16
    height = 8
    settings = reference_settings(width, height, spread_thresholds(), [0] * 16)
    pixels = [bkh.pack_pixel(1023, 1023, 1023, 0, 50)] * (width * height)
    pixels += [bkh.pack_pixel(1023, 1023, 1023, 0, 43 + (row * width + column) % 21)
               for row in range(height) for column in range(width)]
    return settings, 2, pixels


def opaque_over(generator):
    width = 16
    height = 8
    settings = reference_settings(width, height, FAR_NEAR, [0] + [7] * 15)
    pixels = []
    for row in range(height):
        for column in range(width):
            if (row + column) % 3 == 0:
                pixels.append(bkh.pack_pixel(0, 1023, 300, 100, 255))
            else:
                pixels.append(bkh.pack_pixel(1023, 0, 700, 1000, 255))
    return settings, 1, pixels


def narrow(generator):
    width = 8
    height = 1
    settings = bkh.Settings(width, height)
    settings.thresholds = spread_thresholds()
    settings.radii = [generator.randrange(8) for _ in range(bkh.BINS)]
    settings.reciprocals = bkh.reference_reciprocals(settings.radii)
    pixels = [generator.randrange(1 << 48) for _ in range(3 * width * height)]
    return settings, 3, pixels


def random_small(generator):
    width = 32
    height = 12
    settings = bkh.Settings(width, height)
    settings.thresholds = [generator.randrange(1024) for _ in range(bkh.THRESHOLDS)]
    settings.radii = [generator.randrange(8) for _ in range(bkh.BINS)]
    settings.reciprocals = [generator.randrange(65536) if generator.random() < 0.25 else reciprocal
                            for reciprocal in bkh.reference_reciprocals(settings.radii)]
    pixels = [generator.randrange(1 << 48) for _ in range(2 * width * height)]
    return settings, 2, pixels


def all_bins(generator):
    width = 64
    height = 8
    settings = reference_settings(width, height, spread_thresholds(), [7 - index % 8 for index in range(16)])
    pixels = []
    for row in range(height):
        for column in range(width):
            depth = 64 * ((row * 5 + column) % 16) + generator.randrange(64)
            pixels.append(bkh.pack_pixel(generator.randrange(1024), generator.randrange(1024),
                                         generator.randrange(1024), depth, generator.randrange(1, 256)))
    return settings, 1, pixels


def black_over_white(generator):
    width = 32
    height = 10
    settings = reference_settings(width, height, FAR_NEAR, [0] + [7] * 15)
    pixels = []
    for row in range(height):
        for column in range(width):
            black = row % 4 == 1 and column % 5 == (row // 4) % 5 or (row, column) in ((0, 0), (9, 31), (5, 8))
            if black:
                pixels.append(bkh.pack_pixel(0, 0, 0, 100, 255))
            else:
                pixels.append(bkh.pack_pixel(1023, 1023, 1023, 1000, 255))
    return settings, 1, pixels


def opaque_edges(generator):
    width = 64
    height = 9
    settings = reference_settings(width, height, FAR_NEAR, [0] + [7] * 15)
    pixels = []
    for row in range(height):
        for column in range(width):
            boundary = column % 16 in (0, 15)
            edge = row in (0, height - 1)
            if boundary or edge or generator.random() < 0.05:
                pixels.append(bkh.pack_pixel(generator.randrange(1024), generator.randrange(1024),
                                             generator.randrange(1024), 100, 255))
            else:
                pixels.append(bkh.pack_pixel(generator.randrange(1000, 1024), generator.randrange(1000, 1024),
                                             generator.randrange(1000, 1024), 900, 255))
    return settings, 1, pixels


def partial_over(generator):
    width = 32
    height = 8
    settings = reference_settings(width, height, [300, 600] + [1023] * 13, [2, 5, 7] + [0] * 13)
    settings.reciprocals[1] += 120
    pixels = []
    for row in range(height):
        for column in range(width):
            if 6 <= column < 26 and 1 <= row < 7:
                depth = 400
                matte = 255 if generator.random() < 0.85 else generator.randrange(150, 255)
            else:
                depth = generator.choice([100, 900])
                matte = generator.choice([255, generator.randrange(1, 256)])
            pixels.append(bkh.pack_pixel(generator.randrange(1024), generator.randrange(1024),
                                         generator.randrange(1024), depth, matte))
    return settings, 1, pixels


CASES = {
    "edges_16x8": edges,
    "white_matte50": white_matte50,
    "opaque_over": opaque_over,
    "narrow_8x1": narrow,
    "random_32x12": random_small,
    "all_bins_64x8": all_bins,
    "black_over_white": black_over_white,
    "opaque_edges": opaque_edges,
    "partial_over": partial_over,
}


# FILES

def case_files(name):
    generator = random.Random(name)
    settings, frame_count, pixels = CASES[name](generator)
    config = [frame_count, settings.width, settings.height]
    config += settings.thresholds + settings.radii + settings.reciprocals
    files = {
        "config.hex": [f"{value:x}" for value in config],
        "pixels.hex": [f"{pixel:012x}" for pixel in pixels],
    }
    for stepping, folder in (("a0", ""), ("b1", "b1/")):
        streams = bkh.run(pixels, [settings] * frame_count, stepping=stepping)
        for stripe, stream in enumerate(streams):
            files[f"{folder}out{stripe}.hex"] = [f"{last << 40 | word:011x}" for word, last in stream]
    return {file_name: "\n".join(lines) + "\n" for file_name, lines in files.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()

    stale = []
    for name in CASES:
        directory = arguments.out / name
        for file_name, text in case_files(name).items():
            path = directory / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    if arguments.check:
        for path in stale:
            print(f"stale or missing: {path}")
        failed = {Path(path).relative_to(arguments.out).parts[0] for path in stale}
        print(f"{len(CASES) - len(failed)} passed, {len(failed)} failed")
        return 1 if stale else 0
    print(f"wrote {len(CASES)} cases to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
