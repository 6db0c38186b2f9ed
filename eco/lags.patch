diff --git a/design.json b/design.json
index d8bb971..c580e01 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,9 @@
       "+test=zero_energy",
       "+test=ring_reset",
       "+test=main_reset",
-      "+test=resets"
+      "+test=resets",
+      "+test=lags",
+      "+test=lags_config"
     ]
   },
   "spec": "doc/specification.rst",
@@ -92,4 +94,4 @@
     "kind": "own",
     "documents": []
   }
-}
\ No newline at end of file
+}
diff --git a/doc/interface.rst b/doc/interface.rst
index 11cec6e..ed44d68 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -205,8 +205,9 @@ request.
      - done
    * - 1
      - refused: the write was not applied (read-only or unmapped address, a
-       locked register while the engine is not idle, or a component count of
-       0); a read of an unmapped address returns data 0 with this code
+       locked register while the engine is not idle, a component count of 0,
+       or a largest lag of 0 or 7); a read of an unmapped address returns data
+       0 with this code
    * - 2
      - the main domain is in reset: the request was dropped, and data is 0
 
@@ -242,6 +243,12 @@ none of them.
      - 0x1
      - bit 0 ``idle`` (read-only), bit 1 ``marker_error``, bit 2
        ``config_refused``
+   * - 0x03
+     - LAGS
+     - rw, locked
+     - 6
+     - bits 2:0 largest lag M, 1 to 6: the coherence value sums the lag
+       averages of lags 1 to M
    * - 0x40 + 16k + n
      - COEFFICIENT
      - rw, locked
@@ -253,13 +260,21 @@ none of them.
 taken has left on the coherence port, with no tile in progress. Locked
 registers take a write only while ``idle`` is set. A refused write leaves the
 register unchanged, sets ``config_refused`` and answers code 1. A write of 0 to
-COMPONENTS, and a write to an unmapped or read-only address, are refused in the
-same way. A read of an unmapped address answers code 1 with data 0 and sets no
-flag. A write to STATUS is always taken (code 0), and its bit 0 is ignored. Writing 1 to bit 1 or bit 2 of STATUS
+COMPONENTS, a write of 0 or 7 in bits 2:0 of LAGS, and a write to an unmapped
+or read-only address, are refused in the same way. Only bits 2:0 of a LAGS
+write are looked at, so 0x0000000B sets M to 3. A read of an unmapped address
+answers code 1 with data 0 and sets no flag. A write to STATUS is always taken
+(code 0), and its bit 0 is ignored. Writing 1 to bit 1 or bit 2 of STATUS
 clears that flag. Writes to CONTROL are always taken.
 
-After reset K is 1 and every coefficient is 0, so an engine that is enabled
-without configuration passes its samples through the projector unchanged.
+After reset K is 1, M is 6 and every coefficient is 0, so an engine that is
+enabled without configuration passes its samples through the projector
+unchanged and sums all six lags.
+
+Addresses 0x04 to 0x3F and 0x70 to 0xFF are unmapped. Release 1.0 had no
+LAGS register: address 0x03 was unmapped there, a read answered code 1 with
+data 0 and a write was refused. A master can read 0x03 to tell the releases
+apart.
 
 Requests to one address are executed in the order the master sends them, since
 only one request is outstanding at a time. A flag that is set by the engine in
diff --git a/doc/specification.rst b/doc/specification.rst
index 69c98cf..e9c515c 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -6,8 +6,9 @@ receive ASIC. The beamformer's delay stage streams focused I/Q samples for 32
 elements over a 16-frame ensemble, one tile of four pixels at a time. For every
 pixel the engine removes one to three tissue components from each element's
 slow-time vector, correlates the filtered elements at lags 1 to 6, normalizes
-each pair by the two elements' energies and sums the lag averages into one
-16-bit coherence value. It is built in sky130 (sky130hd cells and
+each pair by the two elements' energies and sums the averages of lags 1 to M
+into one 16-bit coherence value, where the largest lag M (1 to 6) is a register
+field. It is built in sky130 (sky130hd cells and
 sky130_sram_2kbyte_1rw1r_32x512_8 macros) for an 82 MHz clock and is handed to
 chip integration as one flat hard macro. The ports, the register ring and the
 reset behaviour are given in "Interface of the coherence engine".
@@ -210,7 +211,9 @@ written into a 32-entry table one cycle later. A pair sum waits in a queue of
 scaled on a two-stage multiplier of its own and added to its lag's total.
 ``sum_ready`` is low while either the energy buffer or the pair queue is full.
 After the last pair of a pixel the six lag averages run on the scaling
-multiplier, and new pairs wait for about 14 cycles. Each lag total is cleared
+multiplier, and new pairs wait for about 14 cycles. Every lag is correlated and
+averaged whatever M is, and averages of lags above M are left out of the sum,
+so M does not change the cycles a pixel. Each lag total is cleared
 as its average reads it. The table counts the results written, and the next
 pixel's first result is written only after the current pixel's last pair has
 read the table. An assertion in the queue stops simulation if it ever
@@ -324,10 +327,15 @@ in its lag's pair count.
 
    S_m   = sum of rho over the 32 - m pairs of lag m               24 bits
    A_m   = (S_m * R_m) >>> 20,  R_m = floor(2^20 / (32 - m) + 0.5)
-   C     = A_1 + A_2 + ... + A_6                                    16 fraction bits
+   C     = A_1 + A_2 + ... + A_M                                    16 fraction bits
    value = sat_16((C + 8) >>> 4)                                    12 fraction bits
 
 ``R_m`` is 33825, 34953, 36158, 37449, 38836 and 40330 for lags 1 to 6.
+M is the LAGS register (reset value 6, which gives the sum of release 1.0). The
+register is written only while the engine is idle, so every pixel of a tile is
+summed with one M. The sum register simply holds while the averages of lags
+above M go by. A sum of fewer averages is smaller in magnitude, so the
+saturation of the six-lag sum covers every M.
 
 Throughput
 ----------
@@ -422,10 +430,10 @@ clocks with a cycle to spare.
 Configuration
 ~~~~~~~~~~~~~
 
-Configuration (``enable``, K and the coefficients) lives in the ``clk`` domain
-and is cleared by ``rst_n``. K resets to 1. K and the coefficients can be
-written only while the engine is idle, which makes every tile of a run use one
-configuration. Clearing ``enable`` stops intake at the next tile boundary, and
+Configuration (``enable``, K, the largest lag M and the coefficients) lives in
+the ``clk`` domain and is cleared by ``rst_n``. K resets to 1 and M to 6. K, M
+and the coefficients can be written only while the engine is idle, which makes
+every tile of a run use one configuration. Clearing ``enable`` stops intake at the next tile boundary, and
 the pixels already taken are delivered before ``idle`` rises.
 
 Clock trees
@@ -748,11 +756,15 @@ testbench reads: the sample beats with their markers, the configuration and the
 expected coherence values with their pixel indices. The testbench in ``tb/``
 checks every output against them, in order, and its own scoreboard checks the
 handshake rules, the register behaviour and the resets of "Interface of the
-coherence engine".
+coherence engine". The cases in ``tests/cases/lags/`` hold the expected values
+of one stream at M = 1 to 5, and the ``lags`` run sets M between tiles to each
+value from 1 to 6 in turn.
 
 Four of the thirty mutants drawn over all modules survived the testbench. One
 of them is now caught by a check of the ``resets`` run, and the other three are
-proved equivalent to the RTL at the ports of the module that holds them.
+proved equivalent to the RTL at the ports of the module that holds them. With
+the LAGS register the draw gives the same three survivors, and their proofs
+hold on the changed RTL as well.
 ``make prove-mutants`` runs the proofs, and ``make prove-mutants-bad`` shows
 each of them refusing a planted change that a port can see.
 
diff --git a/model/cfpd_model.py b/model/cfpd_model.py
index 70372d8..b4513fe 100644
--- a/model/cfpd_model.py
+++ b/model/cfpd_model.py
@@ -206,8 +206,19 @@ def lag_reciprocal(lag):
 LAG_RECIPROCALS = {lag: lag_reciprocal(lag) for lag in range(1, MAX_LAG + 1)}
 
 
-def normalize(sums, trace=None):
-    """Turn the sums of one pixel, in issue order, into its coherence value."""
+def check_largest_lag(largest_lag):
+    if not 1 <= largest_lag <= MAX_LAG:
+        raise ValueError(f"M = {largest_lag} is outside 1 to {MAX_LAG}")
+    return largest_lag
+
+
+def normalize(sums, trace=None, largest_lag=MAX_LAG):
+    """Turn the sums of one pixel, in issue order, into its coherence value.
+
+    Every lag is averaged, and the averages of lags 1 to `largest_lag` (M)
+    are summed into the value.
+    """
+    check_largest_lag(largest_lag)
     roots = {}
     lag_totals = {lag: 0 for lag in range(1, MAX_LAG + 1)}
     lag_counts = Counter()
@@ -231,7 +242,7 @@ def normalize(sums, trace=None):
             raise RuntimeError(f"lag {lag} has {lag_counts[lag]} pairs")
     averages = {lag: shift_right(lag_totals[lag] * LAG_RECIPROCALS[lag], 20)
                 for lag in lag_totals}
-    total = sum(averages.values())
+    total = sum(averages[lag] for lag in range(1, largest_lag + 1))
     value = saturate(round_shift(total, 4), 16)
 
     if trace is not None:
@@ -243,7 +254,7 @@ def normalize(sums, trace=None):
     return value
 
 
-def pixel_coherence(samples, coefficients, components, trace=None):
+def pixel_coherence(samples, coefficients, components, trace=None, largest_lag=MAX_LAG):
     """Coherence value of one pixel from its 32 elements of 16 samples."""
     peaks = Counter()
     filtered = [project(element, coefficients, components, peaks) for element in samples]
@@ -252,7 +263,7 @@ def pixel_coherence(samples, coefficients, components, trace=None):
         trace["peaks"] = peaks
         trace["filtered"] = filtered
         trace["sums"] = sums
-    return normalize(sums, trace)
+    return normalize(sums, trace, largest_lag)
 
 
 # Sample stream
@@ -389,12 +400,13 @@ class Ingest:
         return tile
 
 
-def run_stream(beats, coefficients, components, ingest=None):
+def run_stream(beats, coefficients, components, ingest=None, largest_lag=MAX_LAG):
     """Expected (pixel index, value) outputs of a stream, in order.
 
     The engine is taken to be enabled before the first beat, so tile numbers
     start at 0. Pass an Ingest to keep its flag and outcome counts.
     """
+    check_largest_lag(largest_lag)
     if ingest is None:
         ingest = Ingest()
     ingest.set_enable(True)
@@ -405,7 +417,7 @@ def run_stream(beats, coefficients, components, ingest=None):
             continue
         number, beat_data = tile
         for pixel, samples in enumerate(tile_samples(beat_data)):
-            value = pixel_coherence(samples, coefficients, components)
+            value = pixel_coherence(samples, coefficients, components, largest_lag=largest_lag)
             outputs.append(((number << 2) | pixel, value))
     return outputs
 
@@ -417,11 +429,15 @@ def read_hex(path):
         return [int(line, 16) for line in handle if line.strip()]
 
 
+def read_outputs(path):
+    return [(word >> 16, to_signed(word, 16)) for word in read_hex(path)]
+
+
 def read_case(directory):
     counts = read_hex(f"{directory}/count.hex")
     config = read_hex(f"{directory}/config.hex")
     beats = [unpack_beat(word) for word in read_hex(f"{directory}/beats.hex")]
-    expected = [(word >> 16, to_signed(word, 16)) for word in read_hex(f"{directory}/expected.hex")]
+    expected = read_outputs(f"{directory}/expected.hex")
     if len(counts) != 2 or counts[0] != len(beats) or counts[1] != len(expected):
         raise ValueError(f"{directory}: count.hex does not match the beat and output files")
     if len(config) != 1 + COEFFICIENT_WORDS:
@@ -431,9 +447,9 @@ def read_case(directory):
     return config[0], coefficients, beats, expected
 
 
-def print_trace(samples, coefficients, components):
+def print_trace(samples, coefficients, components, largest_lag=MAX_LAG):
     trace = {}
-    pixel_coherence(samples, coefficients, components, trace)
+    pixel_coherence(samples, coefficients, components, trace, largest_lag)
     print("filtered samples (I, Q) by element")
     for element, vector in enumerate(trace["filtered"]):
         print(f"  {element:2d}  " + " ".join(f"{i:5d},{q:5d}" for i, q in vector))
@@ -448,7 +464,7 @@ def print_trace(samples, coefficients, components):
         print(f"  {lower:2d} {upper:2d} {rho:8d}")
     for lag in range(1, MAX_LAG + 1):
         print(f"lag {lag}: S = {trace['lag_totals'][lag]}, A = {trace['averages'][lag]}")
-    print(f"C = {trace['total']}, value = {trace['value']}")
+    print(f"C = {trace['total']} (lags 1 to {largest_lag}), value = {trace['value']}")
 
 
 def main():
@@ -456,12 +472,18 @@ def main():
     parser.add_argument("case", help="case folder with count.hex, config.hex, beats.hex and expected.hex")
     parser.add_argument("--trace", type=int, metavar="OUTPUT",
                         help="print every step of the given output (0 is the first)")
+    parser.add_argument("--lags", type=int, default=MAX_LAG, metavar="M",
+                        help=f"largest lag summed into the value (LAGS), 1 to {MAX_LAG}")
+    parser.add_argument("--expected", metavar="FILE",
+                        help="compare with this file instead of the case's expected.hex")
     arguments = parser.parse_args()
 
     components, coefficients, beats, expected = read_case(arguments.case)
+    if arguments.expected is not None:
+        expected = read_outputs(arguments.expected)
     ingest = Ingest()
-    outputs = run_stream(beats, coefficients, components, ingest)
-    print(f"{arguments.case}: K = {components}, {len(beats)} beats, {len(outputs)} outputs, "
+    outputs = run_stream(beats, coefficients, components, ingest, arguments.lags)
+    print(f"{arguments.case}: K = {components}, M = {arguments.lags}, {len(beats)} beats, {len(outputs)} outputs, "
           f"marker_error {int(ingest.marker_error)}")
 
     if arguments.trace is not None:
@@ -471,7 +493,7 @@ def main():
         for beat in beats:
             tile = ingest.take(beat)
             if tile is not None and tile[0] == wanted >> 2:
-                print_trace(tile_samples(tile[1])[wanted & 3], coefficients, components)
+                print_trace(tile_samples(tile[1])[wanted & 3], coefficients, components, arguments.lags)
                 break
 
     mismatches = [index for index, pair in enumerate(zip(outputs, expected)) if pair[0] != pair[1]]
diff --git a/model/make_cases.py b/model/make_cases.py
index 62e141a..a5bb33a 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -8,7 +8,7 @@ import random
 import sys
 
 import cfpd_model as model
-from cfpd_model import Beat, ELEMENTS, FRAMES, MAX_COMPONENTS, PIXELS_PER_TILE, TILE_BEATS
+from cfpd_model import Beat, ELEMENTS, FRAMES, MAX_COMPONENTS, MAX_LAG, PIXELS_PER_TILE, TILE_BEATS
 
 CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 
@@ -271,6 +271,14 @@ def case_list():
     return cases
 
 
+def output_lines(outputs):
+    return [f"{(pixel << 16) | (value & 0xffff):08x}" for pixel, value in outputs]
+
+
+def file_text(files):
+    return {name: "".join(line + "\n" for line in lines) for name, lines in files.items()}
+
+
 def case_files(components, coefficients, beats):
     ingest = model.Ingest()
     outputs = model.run_stream(beats, coefficients, components, ingest)
@@ -279,10 +287,49 @@ def case_files(components, coefficients, beats):
         "count.hex": [f"{len(beats):08x}", f"{len(outputs):08x}"],
         "config.hex": [f"{components:08x}"] + [f"{word:08x}" for word in words],
         "beats.hex": [f"{model.pack_beat(beat):013x}" for beat in beats],
-        "expected.hex": [f"{(pixel << 16) | (value & 0xffff):08x}" for pixel, value in outputs],
+        "expected.hex": output_lines(outputs),
     }
-    text = {name: "".join(line + "\n" for line in lines) for name, lines in files.items()}
-    return text, outputs, ingest
+    return file_text(files), outputs, ingest
+
+
+# Largest lag
+# The lags folder holds no stream of its own. Its files are the outputs of the
+# passthrough stream at M = 1 to 5, whose uniform and alternating pixels give
+# values that step with M, and the passthrough folder's own file serves M = 6.
+LAGS_CASE = "lags"
+LAGS_SOURCE = "passthrough"
+
+
+def lag_case_files(cases):
+    components, coefficients, beats = cases[LAGS_SOURCE]
+    files = {}
+    outputs = {}
+    for largest_lag in range(1, MAX_LAG):
+        outputs[largest_lag] = model.run_stream(beats, coefficients, components, largest_lag=largest_lag)
+        files[f"expected_m{largest_lag}.hex"] = output_lines(outputs[largest_lag])
+    return file_text(files), outputs
+
+
+def compare_folder(folder, text):
+    differences = 0
+    for file_name, content in text.items():
+        path = os.path.join(folder, file_name)
+        if not os.path.exists(path):
+            print(f"  missing {path}")
+            differences += 1
+            continue
+        with open(path) as handle:
+            if handle.read() != content:
+                print(f"  differs {path}")
+                differences += 1
+    return differences
+
+
+def write_folder(folder, text):
+    os.makedirs(folder, exist_ok=True)
+    for file_name, content in text.items():
+        with open(os.path.join(folder, file_name), "w") as handle:
+            handle.write(content)
 
 
 def main():
@@ -294,7 +341,8 @@ def main():
     arguments = parser.parse_args()
 
     differences = 0
-    for name, (components, coefficients, beats) in case_list().items():
+    cases = case_list()
+    for name, (components, coefficients, beats) in cases.items():
         text, outputs, ingest = case_files(components, coefficients, beats)
         folder = os.path.join(arguments.out, name)
         values = [value for _, value in outputs]
@@ -303,24 +351,21 @@ def main():
         if arguments.summary:
             for pixel, value in outputs:
                 print(f"  pixel {pixel:5d}  value {value:6d}  ({value / 4096:+.3f})")
-
         if arguments.check:
-            for file_name, content in text.items():
-                path = os.path.join(folder, file_name)
-                if not os.path.exists(path):
-                    print(f"  missing {path}")
-                    differences += 1
-                    continue
-                with open(path) as handle:
-                    if handle.read() != content:
-                        print(f"  differs {path}")
-                        differences += 1
-            continue
-
-        os.makedirs(folder, exist_ok=True)
-        for file_name, content in text.items():
-            with open(os.path.join(folder, file_name), "w") as handle:
-                handle.write(content)
+            differences += compare_folder(folder, text)
+        else:
+            write_folder(folder, text)
+
+    text, outputs = lag_case_files(cases)
+    folder = os.path.join(arguments.out, LAGS_CASE)
+    print(f"{LAGS_CASE}: the {LAGS_SOURCE} stream at M = 1 to {MAX_LAG - 1}, {len(outputs[1])} outputs each")
+    if arguments.summary:
+        for largest_lag, values in outputs.items():
+            print(f"  M = {largest_lag}  values " + " ".join(f"{value:6d}" for _, value in values))
+    if arguments.check:
+        differences += compare_folder(folder, text)
+    else:
+        write_folder(folder, text)
 
     if arguments.check and differences:
         print(f"FAIL: {differences} case files differ from the model")
diff --git a/model/test_model.py b/model/test_model.py
index 3bd5d69..0e5c9fd 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -121,6 +121,63 @@ class PixelTest(unittest.TestCase):
         self.assertLess(abs(filtered), 4096)
 
 
+class LargestLagTest(unittest.TestCase):
+
+    def test_six_lags_by_default(self):
+        source = make_cases.Source(17)
+        vectors = make_cases.tissue_vectors()
+        for pixel in (make_cases.echo_pixel(source, 900.0, 120.0, 12.0), noise_pixel(source, 300.0)):
+            self.assertEqual(model.pixel_coherence(pixel, vectors, 2, largest_lag=6),
+                             model.pixel_coherence(pixel, vectors, 2))
+
+    def test_one_lag_by_hand(self):
+        # Elements of (4, 0) in every frame, alternating in sign from element to
+        # element on the second pixel: every energy is 16 * 16 = 256, and a pair
+        # at an odd lag sums to -256.
+        uniform = [[(4, 0)] * FRAMES for _ in range(ELEMENTS)]
+        alternating = [[(4 if element % 2 == 0 else -4, 0)] * FRAMES for element in range(ELEMENTS)]
+
+        # 1/sqrt(256) = 2^-4 = q * 2^-(14 + e) with e = 5 gives q = 32768, and
+        # the iteration ends one below it
+        self.assertEqual(model.rsqrt(256), (32767, 5))
+
+        # rho = ((P * q) >>> 14) * q >>> 14, shifted left by 16 - 2e = 6
+        # P = 256: 8388352 >>> 14 = 511, 511 * 32767 >>> 14 = 1021, rho = 65344
+        # P = -256: -8388352 >>> 14 = -512, -512 * 32767 >>> 14 = -1024, rho = -65536
+        self.assertEqual(model.scale_pair(256, 32767, 5, 32767, 5), 65344)
+        self.assertEqual(model.scale_pair(-256, 32767, 5, 32767, 5), -65536)
+
+        # S_1 = 31 rho, A_1 = (S_1 * 33825) >>> 20, value = (A_1 + 8) >>> 4
+        # 2025664 * 33825 >>> 20 = 65343, (65343 + 8) >>> 4 = 4084
+        # -2031616 * 33825 >>> 20 = -65536, (-65536 + 8) >>> 4 = -4096
+        self.assertEqual(model.pixel_coherence(uniform, zero_vectors(), 1, largest_lag=1), 4084)
+        self.assertEqual(model.pixel_coherence(alternating, zero_vectors(), 1, largest_lag=1), -4096)
+
+        # Lag 2 adds A_2 = 30 * 65344 * 34953 >>> 20 = 65346 on the first pixel,
+        # 65343 + 65346 + 8 >>> 4 = 8168, and 2^16 on the second
+        self.assertEqual(model.pixel_coherence(uniform, zero_vectors(), 1, largest_lag=2), 8168)
+        self.assertEqual(model.pixel_coherence(alternating, zero_vectors(), 1, largest_lag=2), -12)
+
+    def test_lags_out_of_range(self):
+        pixel = [[(4, 0)] * FRAMES for _ in range(ELEMENTS)]
+        for largest_lag in (0, 7):
+            with self.assertRaises(ValueError):
+                model.pixel_coherence(pixel, zero_vectors(), 1, largest_lag=largest_lag)
+            with self.assertRaises(ValueError):
+                model.run_stream([], zero_vectors(), 1, largest_lag=largest_lag)
+
+    def test_every_lag_counts(self):
+        # Any two values of M must differ on most pixels of the case that the
+        # testbench runs at M = 1 to 5, or a wrong M could pass
+        components, coefficients, beats = make_cases.case_list()[make_cases.LAGS_SOURCE]
+        values = [[value for _, value in model.run_stream(beats, coefficients, components, largest_lag=largest_lag)]
+                  for largest_lag in range(1, 7)]
+        for first in range(6):
+            for second in range(first + 1, 6):
+                differing = sum(a != b for a, b in zip(values[first], values[second]))
+                self.assertGreaterEqual(differing, 7, f"M = {first + 1} and {second + 1}")
+
+
 class IngestTest(unittest.TestCase):
 
     def tile(self):
@@ -183,6 +240,24 @@ class CaseTest(unittest.TestCase):
                     self.assertEqual(handle.read(), content, f"{name}/{file_name}")
             read_components, read_coefficients, read_beats, expected = model.read_case(folder)
             self.assertEqual(model.run_stream(read_beats, read_coefficients, read_components), expected, name)
+            self.assertEqual(model.run_stream(read_beats, read_coefficients, read_components, largest_lag=6),
+                             expected, name)
+
+    def test_committed_lags(self):
+        cases = make_cases.case_list()
+        text, _ = make_cases.lag_case_files(cases)
+        folder = os.path.join(make_cases.CASES_DIRECTORY, make_cases.LAGS_CASE)
+        self.assertEqual(sorted(text), [f"expected_m{largest_lag}.hex" for largest_lag in range(1, 6)])
+        components, coefficients, beats, six_lags = model.read_case(
+            os.path.join(make_cases.CASES_DIRECTORY, make_cases.LAGS_SOURCE))
+        for file_name, content in text.items():
+            path = os.path.join(folder, file_name)
+            with open(path) as handle:
+                self.assertEqual(handle.read(), content, file_name)
+            largest_lag = int(file_name[len("expected_m")])
+            expected = model.read_outputs(path)
+            self.assertEqual(len(expected), len(six_lags))
+            self.assertEqual(model.run_stream(beats, coefficients, components, largest_lag=largest_lag), expected)
 
 
 if __name__ == "__main__":
diff --git a/rtl/cfpd.sv b/rtl/cfpd.sv
index c5745aa..dc571e0 100644
--- a/rtl/cfpd.sv
+++ b/rtl/cfpd.sv
@@ -55,6 +55,7 @@ module cfpd #(
   // Configuration
   logic              enable;
   logic [1:0]        components;
+  logic [2:0]        largest_lag;
   logic [47:0][31:0] coefficients;
   logic              idle;
   logic              marker_error;
@@ -153,21 +154,22 @@ module cfpd #(
   );
 
   cfpd_normalizer #(.CONVERTERS(CONVERTERS)) u_normalizer (
-    .clk       (clk),
-    .rst_n     (main_rst_n),
-    .scan_en   (scan_en),
-    .sum_valid (sum_valid),
-    .sum_ready (sum_ready),
-    .sum_value (sum_value),
-    .sum_lower (sum_lower),
-    .sum_upper (sum_upper),
-    .sum_last  (sum_last),
-    .sum_pixel (sum_pixel),
-    .res_valid (res_valid),
-    .res_ready (res_ready),
-    .res_value (res_value),
-    .res_pixel (res_pixel),
-    .busy      (normalizer_busy)
+    .clk         (clk),
+    .rst_n       (main_rst_n),
+    .scan_en     (scan_en),
+    .largest_lag (largest_lag),
+    .sum_valid   (sum_valid),
+    .sum_ready   (sum_ready),
+    .sum_value   (sum_value),
+    .sum_lower   (sum_lower),
+    .sum_upper   (sum_upper),
+    .sum_last    (sum_last),
+    .sum_pixel   (sum_pixel),
+    .res_valid   (res_valid),
+    .res_ready   (res_ready),
+    .res_value   (res_value),
+    .res_pixel   (res_pixel),
+    .busy        (normalizer_busy)
   );
 
   cfpd_output u_output (
@@ -223,6 +225,7 @@ module cfpd #(
     .answer_data     (answer_data),
     .enable          (enable),
     .components      (components),
+    .largest_lag     (largest_lag),
     .coefficients    (coefficients),
     .idle            (idle),
     .marker_error    (marker_error)
diff --git a/rtl/cfpd_normalizer.sv b/rtl/cfpd_normalizer.sv
index cc9feed..884e46d 100644
--- a/rtl/cfpd_normalizer.sv
+++ b/rtl/cfpd_normalizer.sv
@@ -3,13 +3,15 @@
 // results fill a 32-entry table in element order. Pair sums wait in a 16-entry queue until
 // the table holds both of their elements, then take two multiplications on the scaling
 // multiplier and are added to their lag's total. After the pixel's last pair the same
-// multiplier forms the six lag averages, which are summed, rounded and saturated.
+// multiplier forms the six lag averages, and those of lags 1 to M are summed, rounded and
+// saturated.
 module cfpd_normalizer #(
   parameter int CONVERTERS = 1
 ) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic [2:0]  largest_lag,
   input  logic        sum_valid,
   output logic        sum_ready,
   input  logic [28:0] sum_value,
@@ -492,14 +494,16 @@ module cfpd_normalizer #(
     end
   end
 
-  // sum of the lag averages A_m = (S_m * R_m) >>> 20
+  // sum of the lag averages A_m = (S_m * R_m) >>> 20 up to the largest lag M
+  // The sum holds while the averages of lags above M go by. M is written only while idle, so it is steady
+  // while a pixel's averages are summed, and lag 1 always counts since M is at least 1.
   logic               coherence_clk;
   logic signed [22:0] coherence_sum;
   logic               result_pending;
 
   clock_gate u_coherence_gate (
     .clk       (clk),
-    .enable    (product_kind == OP_AVERAGE),
+    .enable    (product_kind == OP_AVERAGE && product_lag <= largest_lag),
     .scan_en   (scan_en),
     .gated_clk (coherence_clk)
   );
diff --git a/rtl/cfpd_registers.sv b/rtl/cfpd_registers.sv
index cf00ad6..1284679 100644
--- a/rtl/cfpd_registers.sv
+++ b/rtl/cfpd_registers.sv
@@ -20,6 +20,7 @@ module cfpd_registers (
 
   output logic              enable,
   output logic [1:0]        components,
+  output logic [2:0]        largest_lag,
   output logic [47:0][31:0] coefficients,
   input  logic              idle,
   input  logic              marker_error
@@ -28,6 +29,7 @@ module cfpd_registers (
   localparam logic [7:0] CONTROL = 8'h00;
   localparam logic [7:0] COMPONENTS = 8'h01;
   localparam logic [7:0] STATUS = 8'h02;
+  localparam logic [7:0] LAGS = 8'h03;
 
   // Ring reset seen on clk
   logic ring_running;
@@ -83,11 +85,13 @@ module cfpd_registers (
   logic control_address;
   logic components_address;
   logic status_address;
+  logic lags_address;
   logic write_applies;
   logic write_refused;
   logic read_refused;
   logic write_control;
   logic write_components;
+  logic write_lags;
   logic write_status;
   logic write_coefficient;
 
@@ -95,22 +99,26 @@ module cfpd_registers (
   assign control_address = held_address == CONTROL;
   assign components_address = held_address == COMPONENTS;
   assign status_address = held_address == STATUS;
+  assign lags_address = held_address == LAGS;
 
-  // Locked registers take a write only while idle, and K only from 1 to 3
+  // Locked registers take a write only while idle, K only from 1 to 3 and M only from 1 to 6
   always_comb begin
     write_applies = control_address || status_address;
     if (components_address) begin
       write_applies = idle && held_data[1:0] != 2'd0;
+    end else if (lags_address) begin
+      write_applies = idle && held_data[2:0] != 3'd0 && held_data[2:0] != 3'd7;
     end else if (coefficient_address) begin
       write_applies = idle;
     end
   end
 
   assign write_refused = held_write && !write_applies;
-  assign read_refused = !(control_address || components_address || status_address || coefficient_address);
+  assign read_refused = !(control_address || components_address || status_address || lags_address || coefficient_address);
   assign write_control = execute && held_write && control_address;
   assign write_status = execute && held_write && status_address;
   assign write_components = execute && held_write && components_address && write_applies;
+  assign write_lags = execute && held_write && lags_address && write_applies;
   assign write_coefficient = execute && held_write && coefficient_address && write_applies;
 
   // Control and status
@@ -124,6 +132,7 @@ module cfpd_registers (
       answer_toggle <= 1'b0;
       enable <= 1'b0;
       components <= 2'd1;
+      largest_lag <= 3'd6;
       status_marker_error <= 1'b0;
       status_config_refused <= 1'b0;
     end else begin
@@ -149,6 +158,9 @@ module cfpd_registers (
       if (write_components) begin
         components <= held_data[1:0];
       end
+      if (write_lags) begin
+        largest_lag <= held_data[2:0];
+      end
 
       if (marker_error) begin
         status_marker_error <= 1'b1;
@@ -201,6 +213,8 @@ module cfpd_registers (
       read_value[0] = enable;
     end else if (components_address) begin
       read_value[1:0] = components;
+    end else if (lags_address) begin
+      read_value[2:0] = largest_lag;
     end else if (status_address) begin
       read_value[2:0] = {status_config_refused, status_marker_error, idle};
     end
diff --git a/tb/cfpd_tb.sv b/tb/cfpd_tb.sv
index 5ff61ca..50ff97f 100644
--- a/tb/cfpd_tb.sv
+++ b/tb/cfpd_tb.sv
@@ -433,6 +433,7 @@ module cfpd_tb;
       register_shadow[address] = 32'h0;
     end
     register_shadow[COMPONENTS] = 32'h1;
+    register_shadow[LAGS] = 32'(MAX_LAG);
   endfunction
 
   task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
@@ -524,8 +525,10 @@ module cfpd_tb;
   endtask
 
   // Cases
+  string cases_folder = "tests/cases/";
+
   function automatic bench_case load_case(input string name);
-    bench_case loaded = new(name);
+    bench_case loaded = new(name, cases_folder);
 
     if (!loaded.load()) begin
       fail(loaded.problem);
@@ -534,6 +537,17 @@ module cfpd_tb;
     return loaded;
   endfunction
 
+  // A case's beats with its outputs at the largest lag M
+  function automatic bench_case load_lag_case(input string name, input int largest_lag);
+    bench_case loaded = load_case(name);
+
+    if (largest_lag != MAX_LAG && !loaded.load_expected($sformatf("%slags/expected_m%0d.hex", cases_folder, largest_lag))) begin
+      fail(loaded.problem);
+      finish_bench();
+    end
+    return loaded;
+  endfunction
+
   // Writes the component count and the coefficient words that differ from
   // the registers. Runs that are not about the configuration write only the
   // words that K uses, which saves ring time, since the others have no effect.
@@ -701,7 +715,7 @@ module cfpd_tb;
   task automatic test_config();
     bench_case passthrough = load_case("passthrough");
     bench_case workload = load_case("workload_k2");
-    logic [7:0] unmapped[6] = '{8'h03, 8'h10, 8'h3f, 8'h70, 8'h80, 8'hff};
+    logic [7:0] unmapped[6] = '{8'h04, 8'h10, 8'h3f, 8'h70, 8'h80, 8'hff};
     longint first_beat;
     int stop_beat;
 
@@ -711,6 +725,7 @@ module cfpd_tb;
     reg_check(CONTROL, 32'h0);
     reg_check(COMPONENTS, 32'h1);
     reg_check(STATUS, STATUS_IDLE);
+    reg_check(LAGS, 32'(MAX_LAG));
     for (int word = 0; word < COEFFICIENT_WORDS; word++) begin
       reg_check(COEFFICIENT + 8'(word), 32'h0);
     end
@@ -808,6 +823,112 @@ module cfpd_tb;
     run_case(extremes);
   endtask
 
+  // Largest lag
+  // The passthrough case runs at every M, which is changed while the engine is
+  // idle between runs. Its uniform and alternating pixels step with M.
+  localparam string LAGS_CASE = "passthrough";
+  localparam real RATE_LIMIT = 820.0;
+
+  task automatic set_largest_lag(input int largest_lag);
+    reg_write(LAGS, 32'(largest_lag));
+    register_shadow[LAGS] = 32'(largest_lag);
+    reg_check(LAGS, 32'(largest_lag));
+  endtask
+
+  task automatic test_lags();
+    bench_case source;
+
+    power_up(800.0);
+    reg_check(LAGS, 32'(MAX_LAG));
+    for (int largest_lag = 1; largest_lag <= MAX_LAG; largest_lag++) begin
+      source = load_lag_case(LAGS_CASE, largest_lag);
+      configure(source);
+      set_largest_lag(largest_lag);
+      reg_check(STATUS, STATUS_IDLE);
+      set_enable(1'b1);
+      run_case(source);
+      $display("M = %0d: %0.1f cycles a pixel", largest_lag, cycles_per_pixel());
+      if (cycles_per_pixel() > RATE_LIMIT) begin
+        fail($sformatf("%0.1f cycles a pixel at M = %0d, limit %0.1f", cycles_per_pixel(), largest_lag, RATE_LIMIT));
+      end
+      stop_engine();
+    end
+    reg_check(STATUS, STATUS_IDLE);
+    reg_check(COMPONENTS, 32'h1);
+  endtask
+
+  // LAGS as a register: refused values, the lock, unused bits and both resets
+  task automatic test_lags_config();
+    bench_case at_six = load_lag_case(LAGS_CASE, MAX_LAG);
+    bench_case at_four = load_lag_case(LAGS_CASE, 4);
+    bench_case at_one = load_lag_case(LAGS_CASE, 1);
+    logic [31:0] refused[4] = '{32'h0, 32'h7, 32'hffff_fff8, 32'h0000_000f};
+
+    power_up(800.0);
+    reg_check(LAGS, 32'(MAX_LAG));
+
+    // values 0 and 7 in bits 2:0
+    foreach (refused[index]) begin
+      reg_write(LAGS, refused[index], CODE_REFUSED);
+      reg_check(LAGS, 32'(MAX_LAG));
+      reg_check(STATUS, STATUS_IDLE | STATUS_CONFIG_REFUSED);
+      reg_write(STATUS, STATUS_CONFIG_REFUSED);
+    end
+
+    // unused bits, and no effect on the neighbouring registers
+    reg_write(LAGS, 32'h0000_000b);
+    reg_check(LAGS, 32'h3);
+    reg_write(LAGS, 32'hffff_fffa);
+    reg_check(LAGS, 32'h2);
+    reg_check(STATUS, STATUS_IDLE);
+    reg_check(COMPONENTS, 32'h1);
+    reg_write(COMPONENTS, 32'h3);
+    reg_check(LAGS, 32'h2);
+    reg_write(COMPONENTS, 32'h1);
+
+    // locked while a tile runs, and while the last output is held back
+    set_largest_lag(4);
+    set_enable(1'b1);
+    measure_start();
+    expect_outputs(at_four, 0, at_four.expected.size());
+    offer_beats(at_four, 0, at_four.beats.size());
+    wait_outputs_checked(1);
+    reg_write(LAGS, 32'h2, CODE_REFUSED);
+    reg_check(LAGS, 32'h4);
+    reg_check(STATUS, STATUS_CONFIG_REFUSED, STATUS_IDLE | STATUS_CONFIG_REFUSED);
+    reg_write(STATUS, STATUS_CONFIG_REFUSED);
+    wait_stream_done();
+    set_enable(1'b0);
+    wait_outputs_checked(at_four.expected.size() - 1);
+    ready_hold = 1'b1;
+    reg_write(LAGS, 32'h1, CODE_REFUSED);
+    reg_check(LAGS, 32'h4);
+    reg_check(STATUS, STATUS_CONFIG_REFUSED, STATUS_IDLE | STATUS_CONFIG_REFUSED);
+    ready_hold = 1'b0;
+    wait_outputs();
+    wait_idle();
+    reg_write(STATUS, STATUS_CONFIG_REFUSED);
+
+    // taken again once idle
+    set_largest_lag(1);
+    set_enable(1'b1);
+    check_first_tile(at_one);
+    stop_engine();
+
+    // ring_rst_n keeps M and rst_n sets it back to 6
+    assert_ring_reset();
+    release_ring_reset();
+    reg_check(LAGS, 32'h1);
+    assert_main_reset();
+    release_main_reset();
+    shadow_reset();
+    reg_check(LAGS, 32'(MAX_LAG));
+    set_enable(1'b1);
+    check_first_tile(at_six);
+    stop_engine();
+    reg_check(STATUS, STATUS_IDLE);
+  endtask
+
   // Handshake sweeps
   // An access is cut by a reset of minimum length asserted 'offset' clk
   // cycles after the master has put the last request bit on ring_in. The
@@ -1226,6 +1347,10 @@ module cfpd_tb;
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    if ($value$plusargs("cases=%s", cases_folder) && cases_folder.len() > 0
+        && cases_folder.getc(cases_folder.len() - 1) != "/") begin
+      cases_folder = {cases_folder, "/"};
+    end
     void'($urandom(seed));
     shadow_reset();
 
@@ -1248,6 +1373,8 @@ module cfpd_tb;
       "ring_reset": test_ring_reset();
       "main_reset": test_main_reset();
       "resets": test_resets();
+      "lags": test_lags();
+      "lags_config": test_lags_config();
       default: fail({"unknown test ", test_name});
     endcase
 
diff --git a/tb/cfpd_tb_pkg.sv b/tb/cfpd_tb_pkg.sv
index e304711..64a7ff9 100644
--- a/tb/cfpd_tb_pkg.sv
+++ b/tb/cfpd_tb_pkg.sv
@@ -7,6 +7,7 @@ package cfpd_tb_pkg;
   localparam logic [7:0] CONTROL = 8'h00;
   localparam logic [7:0] COMPONENTS = 8'h01;
   localparam logic [7:0] STATUS = 8'h02;
+  localparam logic [7:0] LAGS = 8'h03;
   localparam logic [7:0] COEFFICIENT = 8'h40;
   localparam int COEFFICIENT_WORDS = 48;
 
@@ -22,6 +23,7 @@ package cfpd_tb_pkg;
 
   localparam int TILE_BEATS = 1024;
   localparam int TILE_PIXELS = 4;
+  localparam int MAX_LAG = 6;
 
   // One hex word a line, as the reference model writes them
   function automatic bit read_words(input string path, output logic [63:0] words[$]);
@@ -45,24 +47,23 @@ package cfpd_tb_pkg;
 
   class bench_case;
     string name;
+    string folder;
     string problem;
     int components;
     logic [31:0] coefficient[COEFFICIENT_WORDS];
     logic [49:0] beats[$];
     logic [31:0] expected[$];
 
-    function new(string name);
+    function new(string name, string cases);
       this.name = name;
+      folder = {cases, name, "/"};
     endfunction
 
     function bit load();
-      string folder;
       logic [63:0] words[$];
       int beat_count;
       int output_count;
 
-      folder = {"tests/cases/", name, "/"};
-
       if (!read_words({folder, "count.hex"}, words) || words.size() != 2) begin
         problem = {folder, "count.hex is missing or not two lines"};
         return 1'b0;
@@ -99,6 +100,20 @@ package cfpd_tb_pkg;
 
       return 1'b1;
     endfunction
+
+    // Outputs of the same beats with another configuration, from another file
+    function bit load_expected(string path);
+      logic [63:0] words[$];
+
+      if (!read_words(path, words) || words.size() != expected.size()) begin
+        problem = $sformatf("%s is missing or does not hold the %0d outputs of %s", path, expected.size(), name);
+        return 1'b0;
+      end
+      foreach (words[index]) begin
+        expected[index] = words[index][31:0];
+      end
+      return 1'b1;
+    endfunction
   endclass
 
 endpackage
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 813fae2..09ce5cc 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -10,7 +10,8 @@ built with the C library's sine and exponential, so another platform could in
 rare cases move a sample by one LSB, which ``--check`` would show.
 
 Each case assumes that the engine is reset, configured and enabled before its
-first beat, so its tile numbers start at 0. The testbench offers the beats in
+first beat, so its tile numbers start at 0. The outputs are those at the reset
+value of LAGS (M = 6), which sums the averages of every lag. The testbench offers the beats in
 file order with whatever gaps it likes and compares every coherence output, in
 order, with ``expected.hex``. ``python3 model/cfpd_model.py tests/cases/NAME``
 recomputes a case from its beats, and ``--trace N`` prints every step of output
@@ -39,6 +40,8 @@ All files are plain hex for ``$readmemh``, one value a line, without comments.
    * - ``expected.hex``
      - one output a line, 32 bits: ``coh_pixel`` in bits 31:16 and
        ``coh_value`` in bits 15:0
+   * - ``expected_mM.hex``
+     - as ``expected.hex``, at the largest lag M (``lags`` folder only)
 
 All 48 coefficient words are written, including those of vectors that K leaves
 unused. Those are nonzero in most cases and must have no effect.
@@ -110,3 +113,16 @@ and rounded to 15 fraction bits.
        everywhere (the largest energy, 2^27), a plane wave steered across the
        aperture (a negative value), noise, and full-scale samples alternating
        in sign from element to element
+
+Largest lag
+-----------
+
+The ``lags`` folder holds no stream of its own. Its files
+``expected_m1.hex`` to ``expected_m5.hex`` are the outputs of the
+``passthrough`` beats and configuration with LAGS set to 1 to 5, and
+``passthrough/expected.hex`` serves for M = 6. We chose that case because its
+pixels step clearly with M: the pixel of -2048 everywhere gives about 4096 M,
+and the one alternating in sign from element to element gives -4096 at odd M
+and 0 at even M. Any two values of M differ on at least seven of its eight
+outputs. ``python3 model/cfpd_model.py tests/cases/passthrough --lags 3
+--expected tests/cases/lags/expected_m3.hex`` recomputes one of them.
diff --git a/tests/cases/lags/expected_m1.hex b/tests/cases/lags/expected_m1.hex
new file mode 100644
index 0000000..efa3dc3
--- /dev/null
+++ b/tests/cases/lags/expected_m1.hex
@@ -0,0 +1,8 @@
+00000ffd
+00010fff
+00020ffa
+00030fff
+00041000
+0005f434
+0006ffe9
+0007f000
diff --git a/tests/cases/lags/expected_m2.hex b/tests/cases/lags/expected_m2.hex
new file mode 100644
index 0000000..2766f8d
--- /dev/null
+++ b/tests/cases/lags/expected_m2.hex
@@ -0,0 +1,8 @@
+00001ff3
+00011ffd
+00021fe9
+00031ffb
+00042000
+0005f59a
+0006009d
+00070000
diff --git a/tests/cases/lags/expected_m3.hex b/tests/cases/lags/expected_m3.hex
new file mode 100644
index 0000000..928d6e8
--- /dev/null
+++ b/tests/cases/lags/expected_m3.hex
@@ -0,0 +1,8 @@
+00002fdd
+00012ff9
+00022fc3
+00032ff3
+00042fff
+0005ff56
+00060108
+0007f000
diff --git a/tests/cases/lags/expected_m4.hex b/tests/cases/lags/expected_m4.hex
new file mode 100644
index 0000000..2c767d0
--- /dev/null
+++ b/tests/cases/lags/expected_m4.hex
@@ -0,0 +1,8 @@
+00003fb4
+00013ff2
+00023f82
+00033fe5
+00043fff
+0005ef94
+000601a7
+00070000
diff --git a/tests/cases/lags/expected_m5.hex b/tests/cases/lags/expected_m5.hex
new file mode 100644
index 0000000..39829c2
--- /dev/null
+++ b/tests/cases/lags/expected_m5.hex
@@ -0,0 +1,8 @@
+00004f75
+00014fe7
+00024f1e
+00034fd0
+00044fff
+0005fd15
+000601e8
+0007f000
