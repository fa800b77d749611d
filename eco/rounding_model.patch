# Half-to-even rounding in the reference model (late change), applied with patch -p1 to a copy
--- a/model/winograd.py
+++ b/model/winograd.py
@@ -14,6 +14,9 @@
 
 ROUNDING_MODES = ("half-up", "half-even")
 
+# Half-to-even since the late change; the frozen design rounds half up
+ROUNDING = "half-even"
+
 
 def input_transform(windows):
     """V = Bt d B of each 4x4 window, flattened to positions p = 4i + j."""
@@ -60,7 +63,7 @@
     return output_transform(sums)
 
 
-def round_shift(value, shift, rounding="half-up"):
+def round_shift(value, shift, rounding=ROUNDING):
     """Arithmetic right shift by 0 to 63 with rounding; shift 0 returns value.
 
     The shift is clipped at 62 before the int64 arithmetic. For every value
@@ -87,7 +90,7 @@
     return floor + carry
 
 
-def requantize(sums, bias, scale, shift, rounding="half-up"):
+def requantize(sums, bias, scale, shift, rounding=ROUNDING):
     """Bias, scale, round, ReLU and saturation of Y, channel on the last axis."""
     biased = np.asarray(sums, dtype=np.int64) + np.asarray(bias, dtype=np.int64)
     scaled = biased * np.asarray(scale, dtype=np.int64)
@@ -118,7 +121,7 @@
     return plane[offset:offset + height, offset:offset + width]
 
 
-def frame_layer(frame, layer, margin, rounding="half-up"):
+def frame_layer(frame, layer, margin, rounding=ROUNDING):
     """One layer on a whole frame, zero padded, as (h, w, k) in 0..127."""
     sums = frame_sums(frame, layer.weights, margin)
     return requantize(sums, layer.bias, layer.scale, layer.shift, rounding)
--- a/model/engine.py
+++ b/model/engine.py
@@ -297,7 +297,7 @@
 
 # Whole-engine model
 
-def run_group(memory, group, rounding="half-up", method="strips"):
+def run_group(memory, group, rounding=winograd.ROUNDING, method="strips"):
     """Run one group on a Memory image, in place, and return its schedule.
 
     method "strips" follows the partitions' schedule strip by strip, with
--- a/model/reference.py
+++ b/model/reference.py
@@ -34,7 +34,7 @@
     return min(max(rounded(scaled, shift, rounding), 0), 127)
 
 
-def direct_layer(frame, taps, bias, scale, shift, rounding="half-up"):
+def direct_layer(frame, taps, bias, scale, shift, rounding="half-even"):
     sums = direct_sums(frame, taps)
     output = np.zeros(sums.shape, dtype=np.int64)
     cache = {}
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -231,7 +231,7 @@
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--rounding", choices=winograd.ROUNDING_MODES, default="half-up",
+    parser.add_argument("--rounding", choices=winograd.ROUNDING_MODES, default=winograd.ROUNDING,
                         help="rounding of the model and of the direct reference")
     parser.add_argument("--flip-rounding", action="store_true",
                         help="run the model with the other rounding, which the checks must catch")
--- a/model/README.rst
+++ b/model/README.rst
@@ -34,11 +34,12 @@
 per line buffer and the input ring of the specification, and fails if a read
 finds its slot already overwritten. ``--flip-rounding`` runs the model with
 the other rounding mode against an unchanged reference, and the checks must
-then fail. ``--rounding half-even`` moves both to half-to-even for the late
-change.
+then fail. ``--rounding half-up`` moves both back to the frozen design's
+half-up rounding.
 
 Rounding lives in ``winograd.round_shift`` alone, and every function that
-requantizes takes a ``rounding`` argument (``"half-up"`` by default).
+requantizes takes a ``rounding`` argument. Its default is
+``winograd.ROUNDING``, which the late change set to ``"half-even"``.
 
 The schedule is ``engine.schedule(width, height, layers)``. Its docstring
 gives the rules. For example, a three-layer 512 x 8 group has two rounds of
