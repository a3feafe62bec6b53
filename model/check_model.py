import argparse
import glob
import os
import sys
import time

import numpy as np

import hog_model
from make_cases import random_knots, scene

# SCALAR REFERENCE
# Written sample by sample and window by window, and reading knots straight from the table words, so it
# shares no array code with the vectorized model.


def scalar_sample(image, x, y):
    height = len(image)
    width = len(image[0])
    return image[min(max(y, 0), height - 1)][min(max(x, 0), width - 1)]


def scalar_gradient(image, x, y):
    gx = scalar_sample(image, x + 1, y) - scalar_sample(image, x - 1, y)
    gy = scalar_sample(image, x, y + 1) - scalar_sample(image, x, y - 1)
    a = abs(gx)
    b = abs(gy)
    magnitude = max(a, b) + (3 * min(a, b)) // 8
    if magnitude > 255:
        magnitude = 255

    quadrant = 0
    for tangent in (93, 215, 443, 1452):
        if 256 * b >= tangent * a:
            quadrant += 1
    if gx != 0 and gy != 0 and (gx > 0) != (gy > 0):
        return magnitude, 8 - quadrant
    return magnitude, quadrant


def scalar_histograms(image):
    cell_rows = len(image) // 8
    cell_cols = len(image[0]) // 8
    hist = [[[0] * 9 for c in range(cell_cols)] for r in range(cell_rows)]
    for y in range(cell_rows * 8):
        for x in range(cell_cols * 8):
            magnitude, bin_index = scalar_gradient(image, x, y)
            hist[y // 8][x // 8][bin_index] += magnitude
    for row in hist:
        for cell in row:
            for value in cell:
                assert 0 <= value < (1 << 14)
    return hist


def scalar_features(hist, r, c):
    values = hist[r][c] + hist[r][c + 1] + hist[r + 1][c] + hist[r + 1][c + 1]
    total = sum(values)
    reciprocal = (1 << 24) // (total + 64)
    return [min(255, (v * reciprocal) // (1 << 13)) for v in values]


def scalar_knot(words, position, k, i):
    if k < 18:
        word = words[18 * position + k]
    else:
        word = words[1024 + 18 * position + k - 18]
    byte = (word >> (8 * i)) & 0xFF
    return byte - 256 if byte >= 128 else byte


def scalar_value(words, position, k, feature):
    s = feature // 32
    t = feature % 32
    if s == 7:
        return scalar_knot(words, position, k, 7)
    low = scalar_knot(words, position, k, s)
    high = scalar_knot(words, position, k, s + 1)
    return low + ((high - low) * t) // 32


def scalar_level(image, words):
    """Histograms, features and window scores of one level, as nested lists."""
    hist = scalar_histograms(image)
    cell_rows = len(hist)
    cell_cols = len(hist[0])
    features = [[scalar_features(hist, r, c) for c in range(cell_cols - 1)] for r in range(cell_rows - 1)]

    scores = []
    for row in range(cell_rows - 11):
        score_row = []
        for col in range(cell_cols - 5):
            score = 0
            for wr in range(11):
                for wc in range(5):
                    position = 5 * wr + wc
                    block = features[row + wr][col + wc]
                    for k in range(36):
                        score += scalar_value(words, position, k, block[k])
            assert -(1 << 19) <= score < (1 << 19)
            score_row.append(score)
        scores.append(score_row)
    return hist, features, scores


def scalar_records(levels, words, marker=False):
    records = []
    for level, image, threshold in levels:
        image = [[int(sample) for sample in line] for line in image]
        height, width = len(image), len(image[0])
        dropped = not (48 <= width <= 1280 and 96 <= height <= 720)
        count = 0
        if not dropped:
            _, _, scores = scalar_level(image, words)
            for row, score_row in enumerate(scores):
                for col, score in enumerate(score_row):
                    if score >= threshold:
                        records.append((level << 56) | (row << 44) | (col << 32) | (score & 0xFFFFFFFF))
                        count += 1
        if marker:
            records.append((1 << 63) | (int(dropped) << 62) | (level << 56) | count)
    return records


# COMPARISON
def compare_level(image, words, knots, label):
    """Both models on one level, stage by stage; the first mismatch as text, or None."""
    rows = image.tolist()
    hist, features, scores = scalar_level(rows, words)
    model_hist = hog_model.cell_histograms(image)
    if model_hist.tolist() != hist:
        return "%s: cell histograms differ" % label
    model_features = hog_model.block_features(model_hist)
    if model_features.tolist() != features:
        return "%s: block features differ" % label
    model_scores = hog_model.window_scores(model_features, knots)
    if model_scores.tolist() != scores:
        row, col = (int(index) for index in np.argwhere(model_scores != np.array(scores))[0])
        return "%s: window (%d, %d) scores %d in the model and %d in the scalar reference" % (
            label, row, col, model_scores[row, col], scores[row][col])
    return None


def random_levels(count, seed):
    generator = np.random.RandomState(seed)
    for index in range(count):
        width = int(generator.randint(48, 97))
        height = int(generator.randint(96, 137))
        kind = index % 4
        if kind == 0:
            image = generator.randint(0, 256, (height, width))
        elif kind == 1:
            image = scene(generator, width, height)
        elif kind == 2:
            image = np.where(generator.randint(0, 2, (height, width)) == 1, 255, 0)
        else:
            image = np.clip(scene(generator, width, height) + generator.randint(-3, 4, (height, width)), 0, 255)
        yield index, width, height, image


def check_random(count, seed):
    failures = 0
    generator = np.random.RandomState(seed + 1)
    for index, width, height, image in random_levels(count, seed):
        knots = random_knots(generator, extreme_share=0.25)
        words = hog_model.knots_to_words(knots)
        if hog_model.words_to_knots(words).tolist() != knots.tolist():
            print("random level %d: table words do not round-trip" % index)
            failures += 1
            continue
        label = "random level %d (%dx%d)" % (index, width, height)
        message = compare_level(image, words, knots, label)
        if message:
            print(message)
            failures += 1
            continue

        threshold = int(generator.randint(-3000, 3000))
        level = int(generator.randint(0, 16))
        model = hog_model.detections([(level, image)], knots, threshold)
        scalar = scalar_records([(level, image.tolist(), threshold)], words)
        if model != scalar:
            print("%s: records differ" % label)
            failures += 1
    print("random levels: %d checked, %d mismatches" % (count, failures))
    return failures


def check_limits():
    """Level sizes at and past the limits, and the extreme scores."""
    failures = 0
    generator = np.random.RandomState(3)
    knots = random_knots(generator)
    lowest = hog_model.SCORE_MIN
    for width, height, windows in ((47, 96, 0), (48, 95, 0), (1281, 96, 0), (48, 721, 0),
                                   (48, 96, 1), (1280, 96, 155), (48, 720, 79), (1280, 720, 155 * 79)):
        image = generator.randint(0, 256, (height, width))
        records = hog_model.detections([(15, image)], knots, lowest)
        if len(records) != windows:
            print("limits: %dx%d gives %d records, not %d" % (width, height, len(records), windows))
            failures += 1

    image = scene(generator, 48, 104)
    for knot, score in ((127, 1980 * 127), (-128, -1980 * 128)):
        flat = np.full((hog_model.POSITIONS, hog_model.FEATURES, hog_model.KNOTS), knot)
        records = hog_model.detections([(1, image)], flat, lowest)
        scalar = scalar_records([(1, image, lowest)], hog_model.knots_to_words(flat))
        if records != scalar or [hog_model.decode_record(word)[3] for word in records] != [score] * 2:
            print("limits: knots all %d do not give the score %d in every window" % (knot, score))
            failures += 1
    # MARKER FIELDS
    for width, height, level, word in ((1280, 720, 15, 0x8F00000000002FD5), (47, 96, 3, 0xC300000000000000),
                                       (48, 721, 0, 0xC000000000000000)):
        image = np.zeros((height, width), dtype=np.int64)
        stream = hog_model.detections([(level, image)], knots, lowest, marker=True)
        if stream[-1] != word or len(stream) != (word & 0xFFFFFFFF) + 1:
            print("limits: marker of a %dx%d level is %016x, not %016x" % (width, height, stream[-1], word))
            failures += 1
    print("limits: %s" % ("ok" if not failures else "%d mismatches" % failures))
    return failures


def check_case(directory):
    """Summary, table and expected records of one case against the scalar reference."""
    name = os.path.basename(os.path.normpath(directory))
    case = hog_model.load_case(directory)
    words = case["words"]
    expected = case["expected"]
    problems = []

    samples = sum(image.size for _, image, _ in case["levels"])
    if case["summary"] != [len(case["levels"]), samples, len(expected)]:
        problems.append("summary.hex says %s, the files hold %s" % (case["summary"], [len(case["levels"]), samples, len(expected)]))
    for bank in range(2):
        unused = words[bank * 1024 + 990:bank * 1024 + 1024]
        if any(unused):
            problems.append("unused words of bank %d are not zero" % bank)

    scalar = scalar_records(case["levels"], words)
    if scalar != expected:
        for index, (mine, theirs) in enumerate(zip(scalar, expected)):
            if mine != theirs:
                problems.append("record %d is %016x in the scalar reference, %016x in expected.hex" % (index, mine, theirs))
                break
        else:
            problems.append("scalar reference gives %d records, expected.hex has %d" % (len(scalar), len(expected)))
    if hog_model.case_records(case) != expected:
        problems.append("the vectorized model does not reproduce expected.hex")
    marked = case["marked"]
    if marked is None:
        problems.append("marked.hex is missing")
    elif marked != scalar_records(case["levels"], words, marker=True):
        problems.append("marked.hex differs from the scalar reference with the marker on")
    elif hog_model.case_records(case, marker=True) != marked:
        problems.append("the vectorized model does not reproduce marked.hex")

    windows = 0
    sizes = []
    for level, image, threshold in case["levels"]:
        _, _, _, _, window_rows, window_cols = hog_model.grid_size(image.shape[1], image.shape[0])
        windows += max(window_rows, 0) * max(window_cols, 0)
        sizes.append("%dx%d@%d" % (image.shape[1], image.shape[0], level))
    thresholds = sorted(set(threshold for _, _, threshold in case["levels"]))
    print("%-9s %-34s windows %4d  records %4d  threshold %s  %s" % (
        name, " ".join(sizes), windows, len(expected), ",".join(str(t) for t in thresholds),
        "ok" if not problems else "MISMATCH"))
    for problem in problems:
        print("  %s: %s" % (name, problem))
    return len(problems)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check the vectorized model against a scalar reference on random levels and on the test cases.")
    parser.add_argument("cases", nargs="*", help="case directories (default: every tests/cases/*)")
    parser.add_argument("--random", type=int, default=24, metavar="N", help="random levels to check (default 24)")
    parser.add_argument("--seed", type=int, default=7, help="seed of the random levels")
    args = parser.parse_args(argv)

    start = time.time()
    failures = check_random(args.random, args.seed) if args.random else 0
    failures += check_limits()

    cases = args.cases
    if not cases:
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        cases = sorted(glob.glob(os.path.join(root, "*", "")))
        if not cases:
            print("no test cases found under tests/cases")
            failures += 1
    for directory in cases:
        try:
            failures += check_case(directory)
        except (OSError, ValueError) as error:
            print("%s: %s" % (directory, error))
            failures += 1

    print("%s in %.1f s" % ("MODEL CHECK PASS" if not failures else "MODEL CHECK FAIL", time.time() - start))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
