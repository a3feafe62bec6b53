diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -103,18 +103,22 @@
     return hist, features, scores
 
 
-def scalar_records(levels, words):
+def scalar_records(levels, words, marker=False):
     records = []
     for level, image, threshold in levels:
         image = [[int(sample) for sample in line] for line in image]
         height, width = len(image), len(image[0])
-        if not (48 <= width <= 1280 and 96 <= height <= 720):
-            continue
-        _, _, scores = scalar_level(image, words)
-        for row, score_row in enumerate(scores):
-            for col, score in enumerate(score_row):
-                if score >= threshold:
-                    records.append((level << 56) | (row << 44) | (col << 32) | (score & 0xFFFFFFFF))
+        dropped = not (48 <= width <= 1280 and 96 <= height <= 720)
+        count = 0
+        if not dropped:
+            _, _, scores = scalar_level(image, words)
+            for row, score_row in enumerate(scores):
+                for col, score in enumerate(score_row):
+                    if score >= threshold:
+                        records.append((level << 56) | (row << 44) | (col << 32) | (score & 0xFFFFFFFF))
+                        count += 1
+        if marker:
+            records.append((1 << 63) | (int(dropped) << 62) | (level << 56) | count)
     return records
 
 
@@ -204,6 +208,14 @@
         if records != scalar or [hog_model.decode_record(word)[3] for word in records] != [score] * 2:
             print("limits: knots all %d do not give the score %d in every window" % (knot, score))
             failures += 1
+    # MARKER FIELDS
+    for width, height, level, word in ((1280, 720, 15, 0x8F00000000002FD5), (47, 96, 3, 0xC300000000000000),
+                                       (48, 721, 0, 0xC000000000000000)):
+        image = np.zeros((height, width), dtype=np.int64)
+        stream = hog_model.detections([(level, image)], knots, lowest, marker=True)
+        if stream[-1] != word or len(stream) != (word & 0xFFFFFFFF) + 1:
+            print("limits: marker of a %dx%d level is %016x, not %016x" % (width, height, stream[-1], word))
+            failures += 1
     print("limits: %s" % ("ok" if not failures else "%d mismatches" % failures))
     return failures
 
@@ -234,6 +246,13 @@
             problems.append("scalar reference gives %d records, expected.hex has %d" % (len(scalar), len(expected)))
     if hog_model.case_records(case) != expected:
         problems.append("the vectorized model does not reproduce expected.hex")
+    marked = case["marked"]
+    if marked is None:
+        problems.append("marked.hex is missing")
+    elif marked != scalar_records(case["levels"], words, marker=True):
+        problems.append("marked.hex differs from the scalar reference with the marker on")
+    elif hog_model.case_records(case, marker=True) != marked:
+        problems.append("the vectorized model does not reproduce marked.hex")
 
     windows = 0
     sizes = []
diff -ruN a/model/hog_model.py b/model/hog_model.py
--- a/model/hog_model.py
+++ b/model/hog_model.py
@@ -182,6 +182,11 @@
     return ((level & 0xFF) << 56) | ((row & 0xFFF) << 44) | ((col & 0xFFF) << 32) | (score & 0xFFFFFFFF)
 
 
+def marker_record(level, geometry_drop, count):
+    """64-bit level-end marker: [63] 1, [62] geometry drop, [59:56] level index, [31:0] window record count."""
+    return (1 << 63) | (int(bool(geometry_drop)) << 62) | ((level & 0xF) << 56) | (count & 0xFFFFFFFF)
+
+
 def decode_record(word):
     """(level, row, column, score) of a 64-bit record."""
     score = word & 0xFFFFFFFF
@@ -200,10 +205,20 @@
     return [record(level, int(r), int(c), int(scores[r, c])) for r, c in zip(rows, cols)]
 
 
-def detections(levels, knots, threshold):
+def level_stream(level, image, knots, threshold, marker):
+    """Records of one level, followed by its marker when the level has the marker on."""
+    records = level_records(level, image, knots, threshold)
+    if marker:
+        height, width = np.shape(image)
+        records.append(marker_record(level, not valid_geometry(width, height), len(records)))
+    return records
+
+
+def detections(levels, knots, threshold, marker=False):
     """Records of a sequence of (level index, image) pairs, in the order sent.
 
-    threshold is one signed value for every level, or a sequence with one per level.
+    threshold is one signed value for every level, or a sequence with one per level. With marker, every level
+    ends in its level-end marker.
     """
     levels = list(levels)
     if np.ndim(threshold) == 0:
@@ -211,7 +226,7 @@
     knots = as_knots(knots)
     records = []
     for (level, image), level_threshold in zip(levels, threshold):
-        records.extend(level_records(level, image, knots, level_threshold))
+        records.extend(level_stream(level, image, knots, level_threshold, marker))
     return records
 
 
@@ -301,12 +316,17 @@
 
 
 def load_case(directory):
-    """A case directory as a dict: levels [(index, image, threshold)], words, expected, summary."""
+    """A case directory as a dict: levels [(index, image, threshold)], words, expected, marked, summary.
+
+    marked is None where the case has no marked.hex.
+    """
     summary = read_hex(os.path.join(directory, "summary.hex"))
     level_lines = read_hex(os.path.join(directory, "levels.hex"))
     words = read_hex(os.path.join(directory, "table.hex"))
     pixels = np.array(read_hex(os.path.join(directory, "pixels.hex")), dtype=np.int64)
     expected = read_hex(os.path.join(directory, "expected.hex"))
+    marked_path = os.path.join(directory, "marked.hex")
+    marked = read_hex(marked_path) if os.path.exists(marked_path) else None
     if len(words) != TABLE_ADDRESSES:
         raise ValueError("%s: table.hex has %d words" % (directory, len(words)))
 
@@ -321,15 +341,15 @@
         start += width * height
     if start != pixels.size:
         raise ValueError("%s: pixels.hex has %d extra samples" % (directory, pixels.size - start))
-    return {"levels": levels, "words": words, "expected": expected, "summary": summary}
+    return {"levels": levels, "words": words, "expected": expected, "marked": marked, "summary": summary}
 
 
-def case_records(case):
-    """Records of a loaded case, each level at its own threshold."""
+def case_records(case, marker=False):
+    """Records of a loaded case, each level at its own threshold, with or without the level-end markers."""
     knots = words_to_knots(case["words"])
     records = []
     for level, image, threshold in case["levels"]:
-        records.extend(level_records(level, image, knots, threshold))
+        records.extend(level_stream(level, image, knots, threshold, marker))
     return records
 
 
@@ -340,6 +360,8 @@
     parser.add_argument("case", help="case directory, for example tests/cases/basic")
     parser.add_argument("--compare", action="store_true", help="compare with expected.hex and set the exit code")
     parser.add_argument("--scores", action="store_true", help="print every window score of every level")
+    parser.add_argument("--marker", action="store_true",
+                        help="with the level-end marker on for every level, compared with marked.hex")
     args = parser.parse_args(argv)
 
     case = load_case(args.case)
@@ -352,21 +374,26 @@
                 print(" ".join("%7d" % value for value in row))
         return 0
 
-    records = case_records(case)
+    records = case_records(case, args.marker)
     if not args.compare:
         for word in records:
             print("%016x" % word)
         return 0
 
-    if records == case["expected"]:
+    name = "marked.hex" if args.marker else "expected.hex"
+    wanted = case["marked"] if args.marker else case["expected"]
+    if wanted is None:
+        print("%s: the case has no %s" % (args.case, name))
+        return 1
+    if records == wanted:
         print("%s: %d records match" % (args.case, len(records)))
         return 0
-    for index, (model, expected) in enumerate(zip(records, case["expected"])):
+    for index, (model, expected) in enumerate(zip(records, wanted)):
         if model != expected:
-            print("%s: record %d is %016x, expected.hex has %016x" % (args.case, index, model, expected))
+            print("%s: record %d is %016x, %s has %016x" % (args.case, index, model, name, expected))
             break
     else:
-        print("%s: model gives %d records, expected.hex has %d" % (args.case, len(records), len(case["expected"])))
+        print("%s: model gives %d records, %s has %d" % (args.case, len(records), name, len(wanted)))
     return 1
 
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -14,7 +14,8 @@
 
 # CASES
 # Each level is (width, height, level index). The threshold is a number, or "third" for the score that about a
-# third of the case's windows reach. Every case has its own scene and table seeds.
+# third of the case's windows reach, or a list with one threshold a level, where ("above", N) is one more than the
+# best score of level N. Every case has its own scene and table seeds.
 CASES = [
     {"name": "workload", "levels": [(208, 160, 2)], "threshold": EVERY_WINDOW,
      "scene_seed": 1101, "table_seed": 2101, "table": "mixed"},
@@ -32,6 +33,11 @@
      "scene_seed": 1107, "table_seed": 2107, "table": "mixed"},
     {"name": "sweep", "levels": [(56, 104, 8), (120, 96, 9)], "threshold": 0,
      "scene_seed": 1108, "table_seed": 2108, "table": "extreme"},
+    # Level-end marker, on the table of case small: a 104x104 level whose 16 records fill the queue and a level
+    # after it, then a level with no record, one dropped for its width and one with records, back to back.
+    {"name": "marker", "levels": [(104, 104, 4), (48, 96, 7), (48, 96, 9), (40, 96, 10), (56, 104, 11)],
+     "threshold": [EVERY_WINDOW, EVERY_WINDOW, ("above", 2), ("above", 2), ("above", 2)],
+     "scene_seed": 1115, "table_seed": 2102, "table": "extreme", "quiet_levels": [2]},
 ]
 
 TABLE_KINDS = {
@@ -178,16 +184,27 @@
     if threshold == "third":
         scores = [hog_model.level_scores(image, knots).ravel().tolist() for image in images]
         threshold = third_threshold(scores)
+    if isinstance(threshold, list):
+        thresholds = []
+        for level_threshold in threshold:
+            if isinstance(level_threshold, tuple):
+                thresholds.append(int(hog_model.level_scores(images[level_threshold[1]], knots).max()) + 1)
+            else:
+                thresholds.append(level_threshold)
+    else:
+        thresholds = [threshold] * len(images)
 
     levels = [(index, image) for (_, _, index), image in zip(case["levels"], images)]
-    records = hog_model.detections(levels, knots, threshold)
-    return knots, images, threshold, records
+    records = hog_model.detections(levels, knots, thresholds)
+    marked = hog_model.detections(levels, knots, thresholds, marker=True)
+    return knots, images, thresholds, records, marked
 
 
-def write_case(directory, case, knots, images, threshold, records):
+def write_case(directory, case, knots, images, thresholds, records, marked):
     os.makedirs(directory, exist_ok=True)
     samples = sum(image.size for image in images)
-    level_lines = [hog_model.level_line(width, height, index, threshold) for width, height, index in case["levels"]]
+    level_lines = [hog_model.level_line(width, height, index, threshold)
+                   for (width, height, index), threshold in zip(case["levels"], thresholds)]
     pixels = np.concatenate([image.ravel() for image in images]).tolist()
 
     hog_model.write_hex(os.path.join(directory, "summary.hex"), [len(images), samples, len(records)], 8)
@@ -195,6 +212,7 @@
     hog_model.write_hex(os.path.join(directory, "table.hex"), hog_model.knots_to_words(knots), 16)
     hog_model.write_hex(os.path.join(directory, "pixels.hex"), pixels, 2)
     hog_model.write_hex(os.path.join(directory, "expected.hex"), records, 16)
+    hog_model.write_hex(os.path.join(directory, "marked.hex"), marked, 16)
 
 
 def main(argv=None):
@@ -214,7 +232,14 @@
     for case in CASES:
         if args.names and case["name"] not in args.names:
             continue
-        knots, images, threshold, records = build_case(case)
+        knots, images, thresholds, records, marked = build_case(case)
+
+        # A level that must stay quiet has no record, and every other valid level has one.
+        for number, ((width, height, index), image) in enumerate(zip(case["levels"], images)):
+            count = len(hog_model.level_records(index, image, knots, thresholds[number]))
+            quiet = number in case.get("quiet_levels", [])
+            if hog_model.valid_geometry(width, height) and "quiet_levels" in case and (count == 0) != quiet:
+                raise SystemExit("%s: level %d has %d records" % (case["name"], number, count))
 
         bins = set()
         saturated = 0
@@ -227,13 +252,14 @@
         if bins != set(range(hog_model.BINS)) or not saturated:
             raise SystemExit("%s: the scene misses bins %s or the saturated magnitude" % (case["name"], set(range(9)) - bins))
 
-        write_case(os.path.join(args.out, case["name"]), case, knots, images, threshold, records)
+        write_case(os.path.join(args.out, case["name"]), case, knots, images, thresholds, records, marked)
         windows = 0
         for width, height, _ in case["levels"]:
             _, _, _, _, window_rows, window_cols = hog_model.grid_size(width, height)
             windows += window_rows * window_cols
         sizes = " ".join("%dx%d@%d" % level for level in case["levels"])
-        print("%-9s %-34s windows %4d  records %4d  threshold %d" % (case["name"], sizes, windows, len(records), threshold))
+        shown = ",".join(str(value) for value in sorted(set(thresholds)))
+        print("%-9s %-34s windows %4d  records %4d  threshold %s" % (case["name"], sizes, windows, len(records), shown))
     print("cases written to %s in %.1f s" % (args.out, time.time() - start))
     return 0
 
