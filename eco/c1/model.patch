diff -ruN -x __pycache__ a/model/gemv_model.py b/model/gemv_model.py
--- a/model/gemv_model.py
+++ b/model/gemv_model.py
@@ -166,13 +166,24 @@
     return fp16_round(x + y)
 
 
-def row_result(levels16, indices, activations):
+def merge_saturates(x, y):
+    if NAN in (x, y) or POS_INF in (x, y) or NEG_INF in (x, y):
+        return False
+    total = x + y
+    return total != 0 and round_nearest_even(abs(total), 11, -14) > FP16_MAX
+
+
+def row_partials(levels16, indices, activations):
     partial = [ZERO, ZERO]
     for group in range(len(activations) // 4):
         columns = range(4 * group, 4 * group + 4)
         products = [fp16_product(levels16[indices[column]], activations[column]) for column in columns]
         partial[group % 2] = fp32_add(partial[group % 2], fused_sum(products))
-    return merge(*partial)
+    return partial
+
+
+def row_result(levels16, indices, activations):
+    return merge(*row_partials(levels16, indices, activations))
 
 
 # ----------------------------------------------------------------------
@@ -183,6 +194,15 @@
     return [row_result(levels16, row, vector) for levels16, row in zip(tables, indices)]
 
 
+def matrix_outcomes(tables, indices, vector):
+    """FP16 result and saturation flag of every row."""
+    outcomes = []
+    for levels16, row in zip(tables, indices):
+        partial = row_partials(levels16, row, vector)
+        outcomes.append((merge(*partial), merge_saturates(*partial)))
+    return outcomes
+
+
 def table_word(levels16):
     return sum(level << 16 * j for j, level in enumerate(levels16))
 
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,7 +9,7 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from gemv_model import (fp16_product, fused_sum, index_words, matrix_results,
+from gemv_model import (fp16_product, fused_sum, index_words, matrix_outcomes,
                         merge, table_word)
 
 ROOT = Path(__file__).resolve().parents[1]
@@ -69,7 +69,9 @@
     tables = case["tables"]
     indices = case["indices"]
     vector = case["vector"]
-    results = matrix_results(tables, indices, vector)
+    outcomes = matrix_outcomes(tables, indices, vector)
+    results = [result for result, _ in outcomes]
+    flags = [int(saturated) for _, saturated in outcomes]
 
     folder.mkdir(parents=True, exist_ok=True)
     files = {
@@ -78,10 +80,11 @@
         "tables.hex": [f"{table_word(levels):064x}" for levels in tables],
         "indices.hex": [f"{word:016x}" for row in indices for word in index_words(row)],
         "results.hex": [f"{value:04x}" for value in results],
+        "saturated.hex": [f"{flag:x}" for flag in flags],
     }
     for name, lines in files.items():
         (folder / name).write_text("\n".join(lines) + "\n")
-    return results
+    return results, flags
 
 
 # ----------------------------------------------------------------------
@@ -142,6 +145,40 @@
 ]
 
 
+# Fixed activations of the saturation case, by column group
+SATURATION_VECTOR = [
+    ONE,       ONE,        ONE,       ONE,
+    ONE,       ONE,        ONE,       ONE,
+    0x7800,    0x7800,     ONE,       ONE,
+    ONE,       ONE,        ONE,       ONE,
+    ONE,       ONE,        ONE,       ONE,
+    ONE,       ONE,        ONE,       ONE,
+]
+
+# Row: placed (column, level) pairs, expected result, saturation flag
+SATURATION_ROWS = [
+    ([(0, 0x7BFF)],                                         0x7BFF, 0),
+    ([(0, 0xFBFF)],                                         0xFBFF, 0),
+    ([(0, 0x7BFF), (1, 0x4BF8)],                            0x7BFF, 0),
+    ([(0, 0xFBFF), (4, 0xCBF8)],                            0xFBFF, 0),
+    ([(0, 0x7BFF), (4, 0x4C00)],                            0x7BFF, 1),
+    ([(0, 0xFBFF), (1, 0xCC00)],                            0xFBFF, 1),
+    ([(0, 0x7BFF), (1, 0x4C04)],                            0x7BFF, 1),
+    ([(0, 0xFBFF), (4, 0xCFC0)],                            0xFBFF, 1),
+    ([(8, 0x7800)],                                         0x7BFF, 1),
+    ([(8, 0xF800), (12, 0x7BFF)],                           0xFBFF, 1),
+    ([(0, 0x7BFF), (1, 0x7BFF), (4, 0xFBFF)],               0x7BFF, 0),
+    ([(0, 0x7BFF), (1, 0x4BFF), (2, 0x1C00), (3, 0x1800)],  0x7BFF, 1),
+    ([(0, 0x7BFF), (1, 0x4BFF), (2, 0x1C00), (3, 0x1400)],  0x7BFF, 0),
+    ([(0, POS_INF)],                                        0x7C00, 0),
+    ([(0, NEG_INF)],                                        0xFC00, 0),
+    ([(0, POS_INF), (4, 0x7BFF), (5, 0x4C00)],              0x7C00, 0),
+    ([(0, NAN_LEVEL), (4, 0x7BFF), (5, 0x4C00)],            0x7E00, 0),
+    ([(0, POS_INF), (4, NEG_INF)],                          0x7E00, 0),
+    ([],                                                    0x0000, 0),
+]
+
+
 def placed_case(rng, fixed_vector, row_specs):
     vector = fixed_vector + [random_activation(rng) for _ in range(SPECIAL_COLS - BACKGROUND)]
     tables = []
@@ -221,9 +258,10 @@
 
 def generate(output):
     results = {}
+    flags = {}
 
     def emit(name, case):
-        results[name] = write_case(output / name, case)
+        results[name], flags[name] = write_case(output / name, case)
         return case
 
     workload = emit("workload", random_case(random.Random(101), 32, 8192, 0x10))
@@ -267,6 +305,14 @@
     keep = emit("keep_vector", random_case(random.Random(111), 8, 128, 0x80))
     emit("basic_128", random_case(random.Random(112), 8, 128, 0x00, vector=keep["vector"]))
     assert results["keep_vector"] != results["basic_128"]
+
+    assert flags["specials"] == [0] * 7 + [1, 1] + [0] * 7
+    assert not any(flags["rounding"] + flags["nan_activation"] + flags["inf_activation"])
+    saturation_specs = [(placed, False, result) for placed, result, _ in SATURATION_ROWS]
+    emit("saturation", placed_case(random.Random(114), SATURATION_VECTOR, saturation_specs))
+    for row, (_, expected, flag) in enumerate(SATURATION_ROWS):
+        assert results["saturation"][row] == expected, f"saturation row {row}"
+        assert flags["saturation"][row] == flag, f"saturation row {row} flag"
     return results
 
 
