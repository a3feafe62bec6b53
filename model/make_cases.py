import argparse
import os
import sys
import time

import numpy as np

import hog_model

CONTRASTS = (4, 12, 40, 100, 255)
NOISE_AMPLITUDES = (1, 3, 8, 24, 64)
STRIPE_DIRECTIONS = ((1, 0), (0, 1), (1, 1), (1, -1), (2, 1), (1, 2), (2, -1), (1, -2), (3, 1), (1, -3), (4, 1), (1, 4))
EVERY_WINDOW = hog_model.SCORE_MIN

# CASES
# Each level is (width, height, level index). The threshold is a number, or "third" for the score that about a
# third of the case's windows reach, or a list with one threshold a level, where ("above", N) is one more than the
# best score of level N. Every case has its own scene and table seeds.
CASES = [
    {"name": "workload", "levels": [(208, 160, 2)], "threshold": EVERY_WINDOW,
     "scene_seed": 1101, "table_seed": 2101, "table": "mixed"},
    {"name": "small", "levels": [(48, 96, 0)], "threshold": "third",
     "scene_seed": 1102, "table_seed": 2102, "table": "extreme"},
    {"name": "wide", "levels": [(1280, 96, 1)], "threshold": "third",
     "scene_seed": 1103, "table_seed": 2103, "table": "uniform"},
    {"name": "tall", "levels": [(48, 720, 15)], "threshold": "third",
     "scene_seed": 1104, "table_seed": 2104, "table": "positive"},
    {"name": "odd", "levels": [(77, 101, 3), (61, 99, 5), (100, 97, 7)], "threshold": "third",
     "scene_seed": 1105, "table_seed": 2105, "table": "mixed"},
    {"name": "queue", "levels": [(160, 112, 4)], "threshold": EVERY_WINDOW,
     "scene_seed": 1106, "table_seed": 2106, "table": "negative"},
    {"name": "basic", "levels": [(96, 120, 6)], "threshold": "third",
     "scene_seed": 1107, "table_seed": 2107, "table": "mixed"},
    {"name": "sweep", "levels": [(56, 104, 8), (120, 96, 9)], "threshold": 0,
     "scene_seed": 1108, "table_seed": 2108, "table": "extreme"},
    # Level-end marker, on the table of case small: a 104x104 level whose 16 records fill the queue and a level
    # after it, then a level with no record, one dropped for its width and one with records, back to back.
    {"name": "marker", "levels": [(104, 104, 4), (48, 96, 7), (48, 96, 9), (40, 96, 10), (56, 104, 11)],
     "threshold": [EVERY_WINDOW, EVERY_WINDOW, ("above", 2), ("above", 2), ("above", 2)],
     "scene_seed": 1115, "table_seed": 2102, "table": "extreme", "quiet_levels": [2]},
]

TABLE_KINDS = {
    "uniform": {"extreme_share": 0.0, "bias": None},
    "mixed": {"extreme_share": 0.125, "bias": None},
    "extreme": {"extreme_share": 1.0, "bias": None},
    "positive": {"extreme_share": 0.0625, "bias": (90, 127)},
    "negative": {"extreme_share": 0.0625, "bias": (-128, -90)},
}


# SCENES
def _choose(generator, values):
    return values[generator.randint(0, len(values))]


def _region(generator, width, height, smallest=8, largest=64):
    region_width = generator.randint(smallest, min(width, largest) + 1)
    region_height = generator.randint(smallest, min(height, largest) + 1)
    x0 = generator.randint(0, width - region_width + 1)
    y0 = generator.randint(0, height - region_height + 1)
    return slice(y0, y0 + region_height), slice(x0, x0 + region_width)


def _disc(generator, image, x, y, contrast, ring):
    height, width = image.shape
    centre_x = generator.randint(0, width)
    centre_y = generator.randint(0, height)
    radius = generator.randint(4, max(5, min(width, height) // 3))
    distance = (x - centre_x) ** 2 + (y - centre_y) ** 2
    inside = distance <= radius * radius
    if ring:
        inner = max(1, radius - generator.randint(2, 7))
        inside &= distance > inner * inner
    sign = 1 if generator.randint(0, 2) else -1
    image[inside] += sign * contrast


def _bars(generator, image, x, y, contrast, period, directions=STRIPE_DIRECTIONS):
    height, width = image.shape
    rows, cols = _region(generator, width, height)
    step_x, step_y = _choose(generator, directions)
    stripe = ((step_x * x[rows, cols] + step_y * y[rows, cols]) // period) % 2
    sign = 1 if generator.randint(0, 2) else -1
    if contrast == 255:
        image[rows, cols] = np.where(stripe == 1, 255, 0) if sign > 0 else np.where(stripe == 1, 0, 255)
    else:
        image[rows, cols] += sign * contrast * stripe


def scene(generator, width, height):
    """A generated level [height, width]: a ramp with discs, rings, bars, flat patches and noise."""
    y, x = np.mgrid[0:height, 0:width]
    y = y.astype(np.int64)
    x = x.astype(np.int64)

    # background ramp
    step_x, step_y = generator.randint(-3, 4, 2)
    ramp = step_x * x + step_y * y
    ramp -= ramp.min()
    span = generator.randint(16, 224)
    image = generator.randint(0, 256 - span) + ramp * span // max(1, int(ramp.max()))

    # one disc at full contrast and one patch of diagonal two-sample stripes
    # These give every orientation and the saturated magnitude on every level, however small.
    _disc(generator, image, x, y, 255, ring=False)
    _bars(generator, image, x, y, 255, 2, ((1, 1), (1, -1)))

    objects = 3 + width * height // 2000
    for _ in range(objects):
        kind = generator.randint(0, 8)
        contrast = _choose(generator, CONTRASTS)
        if kind <= 2:
            _disc(generator, image, x, y, contrast, ring=False)
        elif kind == 3:
            _disc(generator, image, x, y, contrast, ring=True)
        elif kind == 4:
            _bars(generator, image, x, y, contrast, generator.randint(3, 17))
        elif kind == 5:
            _bars(generator, image, x, y, 255, 2)
        elif kind == 6:
            rows, cols = _region(generator, width, height)
            image[rows, cols] = generator.randint(0, 256)
        else:
            rows, cols = _region(generator, width, height)
            amplitude = _choose(generator, NOISE_AMPLITUDES)
            image[rows, cols] += generator.randint(-amplitude, amplitude + 1, image[rows, cols].shape)
        image = np.clip(image, 0, 255)

    amplitude = generator.randint(0, 3)
    image += generator.randint(-amplitude, amplitude + 1, image.shape)
    return np.clip(image, 0, 255).astype(np.int64)


# TABLES
def random_knots(generator, extreme_share=0.125, bias=None):
    """Random knots [55, 36, 8]; a share of the dimensions has only -128 and 127 knots."""
    shape = (hog_model.POSITIONS, hog_model.FEATURES, hog_model.KNOTS)
    if bias is None:
        knots = generator.randint(-128, 128, shape)
    else:
        knots = generator.randint(bias[0], bias[1] + 1, shape)
    extremes = np.where(generator.randint(0, 2, shape) == 1, 127, -128)
    chosen = generator.random_sample(shape[:2]) < extreme_share
    knots = np.where(chosen[:, :, None], extremes, knots)
    return knots.astype(np.int64)


# COVERAGE
def coverage(image, knots):
    """Counts that show the case reaches the corners of the arithmetic."""
    image = np.asarray(image, dtype=np.int64)
    magnitude, bins = hog_model.gradient(image)
    padded = np.pad(image, 1, mode="edge")
    a = np.abs(padded[1:-1, 2:] - padded[1:-1, :-2])
    b = np.abs(padded[2:, 1:-1] - padded[:-2, 1:-1])
    unsaturated = np.maximum(a, b) + ((3 * np.minimum(a, b)) >> 3)
    hist = hog_model.cell_histograms(image)
    features = hog_model.block_features(hist)
    return {
        "bins": set(np.unique(bins[magnitude > 0]).tolist()),
        "saturated": int((unsaturated > 255).sum()),
        "largest_bin": int(hist.max()) if hist.size else 0,
        "segments": set(np.unique(features >> 5).tolist()),
        "full_features": int((features == 255).sum()),
    }


def third_threshold(level_scores):
    """The score that about a third of all windows reach, lowered so every level reports a window."""
    ordered = sorted((score for scores in level_scores for score in scores), reverse=True)
    threshold = ordered[(len(ordered) - 1) // 3]
    return min([threshold] + [max(scores) for scores in level_scores])


# FILES
def build_case(case):
    scene_generator = np.random.RandomState(case["scene_seed"])
    table_generator = np.random.RandomState(case["table_seed"])
    knots = random_knots(table_generator, **TABLE_KINDS[case["table"]])
    images = [scene(scene_generator, width, height) for width, height, _ in case["levels"]]

    threshold = case["threshold"]
    if threshold == "third":
        scores = [hog_model.level_scores(image, knots).ravel().tolist() for image in images]
        threshold = third_threshold(scores)
    if isinstance(threshold, list):
        thresholds = []
        for level_threshold in threshold:
            if isinstance(level_threshold, tuple):
                thresholds.append(int(hog_model.level_scores(images[level_threshold[1]], knots).max()) + 1)
            else:
                thresholds.append(level_threshold)
    else:
        thresholds = [threshold] * len(images)

    levels = [(index, image) for (_, _, index), image in zip(case["levels"], images)]
    records = hog_model.detections(levels, knots, thresholds)
    marked = hog_model.detections(levels, knots, thresholds, marker=True)
    return knots, images, thresholds, records, marked


def write_case(directory, case, knots, images, thresholds, records, marked):
    os.makedirs(directory, exist_ok=True)
    samples = sum(image.size for image in images)
    level_lines = [hog_model.level_line(width, height, index, threshold)
                   for (width, height, index), threshold in zip(case["levels"], thresholds)]
    pixels = np.concatenate([image.ravel() for image in images]).tolist()

    hog_model.write_hex(os.path.join(directory, "summary.hex"), [len(images), samples, len(records)], 8)
    hog_model.write_hex(os.path.join(directory, "levels.hex"), level_lines, 16)
    hog_model.write_hex(os.path.join(directory, "table.hex"), hog_model.knots_to_words(knots), 16)
    hog_model.write_hex(os.path.join(directory, "pixels.hex"), pixels, 2)
    hog_model.write_hex(os.path.join(directory, "expected.hex"), records, 16)
    hog_model.write_hex(os.path.join(directory, "marked.hex"), marked, 16)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Regenerate every test case: python3 model/make_cases.py [--out DIRECTORY] [NAME ...]")
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=os.path.normpath(root), help="directory that receives NAME/ (default tests/cases)")
    args = parser.parse_args(argv)

    known = [case["name"] for case in CASES]
    unknown = [name for name in args.names if name not in known]
    if unknown:
        parser.error("unknown case %s, the cases are %s" % (", ".join(unknown), ", ".join(known)))

    start = time.time()
    for case in CASES:
        if args.names and case["name"] not in args.names:
            continue
        knots, images, thresholds, records, marked = build_case(case)

        # A level that must stay quiet has no record, and every other valid level has one.
        for number, ((width, height, index), image) in enumerate(zip(case["levels"], images)):
            count = len(hog_model.level_records(index, image, knots, thresholds[number]))
            quiet = number in case.get("quiet_levels", [])
            if hog_model.valid_geometry(width, height) and "quiet_levels" in case and (count == 0) != quiet:
                raise SystemExit("%s: level %d has %d records" % (case["name"], number, count))

        bins = set()
        saturated = 0
        for image in images:
            counts = coverage(image, knots)
            bins |= counts["bins"]
            saturated += counts["saturated"]
            if counts["segments"] != set(range(8)):
                raise SystemExit("%s: features miss segments %s" % (case["name"], set(range(8)) - counts["segments"]))
        if bins != set(range(hog_model.BINS)) or not saturated:
            raise SystemExit("%s: the scene misses bins %s or the saturated magnitude" % (case["name"], set(range(9)) - bins))

        write_case(os.path.join(args.out, case["name"]), case, knots, images, thresholds, records, marked)
        windows = 0
        for width, height, _ in case["levels"]:
            _, _, _, _, window_rows, window_cols = hog_model.grid_size(width, height)
            windows += window_rows * window_cols
        sizes = " ".join("%dx%d@%d" % level for level in case["levels"])
        shown = ",".join(str(value) for value in sorted(set(thresholds)))
        print("%-9s %-34s windows %4d  records %4d  threshold %s" % (case["name"], sizes, windows, len(records), shown))
    print("cases written to %s in %.1f s" % (args.out, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
