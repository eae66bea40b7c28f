--- a/model/scl_model.py
+++ b/model/scl_model.py
@@ -167,8 +167,14 @@
     return pos >> 16, (pos >> 12) & 15
 
 
-def round_clamp(acc):
-    return np.clip((acc + 128) >> 8, 0, 1023)
+# Codes 0 to 3 and 1020 to 1023 are timing references on the serial link
+# behind the renditions, so every stage output is held within these.
+OUTPUT_LOWEST = 4
+OUTPUT_HIGHEST = 1019
+
+
+def round_clamp(acc, lowest=0, highest=1023):
+    return np.clip((acc + 128) >> 8, lowest, highest)
 
 
 def horizontal(values, n_out, phase, step, coef):
@@ -200,7 +206,7 @@
     acc = np.zeros(len(plane[0]), dtype=np.int64)
     for k in range(V_TAPS):
         acc += coef[p, k] * plane[min(max(i - 1 + k, 0), n_rows - 1)]
-    return round_clamp(acc)
+    return round_clamp(acc, OUTPUT_LOWEST, OUTPUT_HIGHEST)
 
 
 def scale_frame(rows, settings):
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -255,7 +255,11 @@
 
 # Pictures
 
-def picture(rng, width, rows, order="yyc", style="mixed"):
+# levels on both sides of each bound of the output clamp
+BOUND_LEVELS = (0, 1, 2, 3, 4, 5, 6, 9, 1014, 1017, 1018, 1019, 1020, 1021, 1022, 1023)
+
+
+def picture(rng, width, rows, order="yyc", style="mixed", levels=(0, 1023)):
     """Lines of one frame as (chroma, samples)."""
     x = np.arange(width)
     lines = []
@@ -273,6 +277,20 @@
             samples = rng.integers(0, 1024, width)
         elif style == "edges":
             samples = np.where((x // 5 + y // 3) % 2, 1023, 0) ^ rng.integers(0, 2, width)
+        elif style == "steps":
+            # blocks eight or nine samples wide and six luma rows high, Cr
+            # the inverse of Cb, so that each component has edges both ways
+            column = x // 2 if kind == "C" else x
+            row = 2 * y if kind == "C" else y
+            high = (column * 3 // 25 + row // 6 + (kind == "C") * (x % 2)) % 2
+            samples = np.where(high, levels[1], levels[0])
+        elif style == "levels":
+            # flat blocks of twelve samples of one component each
+            column = x // 2 if kind == "C" else x
+            index = (column // 12 + (kind == "C") * (y >= rows // 4) * 8) % len(BOUND_LEVELS)
+            if kind == "C":
+                index = np.where(x % 2, len(BOUND_LEVELS) - 1 - index, index)
+            samples = np.asarray(BOUND_LEVELS)[index]
         else:
             base = (x * 7 + y * 29 + (kind == "C") * 300) % 1024
             samples = np.clip(base + rng.integers(-40, 41, width), 0, 1023)
@@ -602,8 +620,43 @@
     return case
 
 
+def sharpening_sets(taps, lift):
+    """Interpolating sets with lift moved from the taps beside the centre pair onto the pair."""
+    centre = taps // 2 - 1
+    sets = []
+    for coef in filters.sinc_sets(taps, 1.0):
+        coef[centre - 1] -= lift
+        coef[centre] += lift
+        coef[centre + 1] += lift
+        coef[centre + 2] -= lift
+        sets.append(coef)
+    return sets
+
+
+def case_edges():
+    """Sharp edges under sharpening tables, so that every stage rings past both bounds.
+
+    The first frame steps between 0 and 1023, the second between black (64)
+    and peak white (940). The third holds flat blocks at the levels beside
+    each bound, which the filters pass unchanged.
+    """
+    rng = np.random.default_rng(111)
+    case = Case("edges")
+    width, rows = 192, 24
+    rends = cascade(width, [(128, 16, 0x18000), (96, 12, 0x15555), (64, 8, 0x18000)])
+    for rend in rends:
+        rend["h_table"] = sharpening_sets(model.H_TAPS, 64)
+        rend["v_table"] = sharpening_sets(model.V_TAPS, 64)
+    packet_for(case, width, rends)
+    case.frame(picture(rng, width, rows, style="steps"))
+    case.frame(picture(rng, width, rows, style="steps", levels=(64, 940)))
+    case.frame(picture(rng, width, rows, style="levels"))
+    return case
+
+
 CASES = [case_workload, case_fullwidth, case_stalls, case_config, case_disable,
-         case_core_reset, case_src_reset, case_malformed, case_packets, case_fill]
+         case_core_reset, case_src_reset, case_malformed, case_packets, case_fill,
+         case_edges]
 
 # too large for the repository, written only with --long DIR
 LONG_CASES = [case_frame2160]
