--- a/model/README.rst
+++ b/model/README.rst
@@ -16,6 +16,12 @@
 from and leaves that state as it was. The refill after a reset or a BIST run
 loads ``INIT`` only into seams whose bit is clear.
 
+Release 1.2 adds ``gain_only``, bit 8 of ``SEAM_HOLD``, to the value that each
+line samples. A held line with it set is estimated and blended at the new
+displacement, which the seam keeps, but with the held gain and offset, which
+the tracker does not step. The bit changes nothing for a seam that is not
+held, nor for the refill.
+
 Running
 -------
 
@@ -31,9 +37,10 @@
 ``generate_cases.py`` prints, for each scene, the last record of every seam
 against the scene's true displacement, gain and offset, and a count of the
 arithmetic corner cases that the scene reached (clamps, invalid samples). All
-five scenes take about two seconds, and the three held cases about eight more.
+five scenes take about two seconds, and the four held cases about 17 more.
 ``make hold-cases-check`` writes every folder again from the patched model of
-release 1.1 and compares it with the committed one.
+release 1.1 and compares it with the committed one, and ``make
+gain-cases-check`` does the same with the model of release 1.2.
 
 The trace gives one line per iteration with the valid sample count, the five
 sums, ``k``, ``det``, the step and the new displacement, and one line per
@@ -56,7 +63,7 @@
 ``record.hex``  record, in order              17 digits: seam, then ``{offset, gain, dy, dx}``
 ``init.hex``    seam 0 to 4                   16 digits: ``{INIT_GAIN_OFFSET, INIT_DISPLACEMENT}``
 ``meta.hex``    three lines                   lines sent, blended beats, records
-``hold.hex``    line, held cases only         2 digits: the ``SEAM_HOLD`` bits that the line samples
+``hold.hex``    line, held cases only         2 digits, 3 where a line sets bit 8: the ``SEAM_HOLD`` value that the line samples
 ==============  ============================  ============================================
 
 Pixel 0 of a beat is in bits 11:0. Line 0 of ``rx.hex`` is the first line
@@ -108,6 +115,12 @@
 ==================  =====  ===================================================================
 moving              145    the moving scene from a reset: seam 2 held from line 44 to 143 and
                            all five seams from line 100 to 103
+gain_held           54     the fading scene after the moving case (with ``gain_only`` set and no
+                           seam bit up to line 43) and a BIST run with seam 2 held
+                           gain-only, so that seam 2 starts from the moving scene's state.
+                           Seam 2 is gain-only to line 46, held in lines 47 and 48,
+                           gain-only in 49 and 50, and released from line 51 with
+                           ``gain_only`` still set
 second_held         46     the second scene after lines 0 to 44 of the workload and a BIST
                            run, with seam 2 held throughout, so that it keeps the state of
                            workload line 44
@@ -121,3 +134,9 @@
 line, about three times as fast as the workload, so that seam 2 ends its hold
 3.3 pixels and 1.8 lines from the truth while the other seams follow it. Its
 first line after the hold, line 144, has to close that gap in one line.
+
+The fading scene (54 lines) moves like the moving scene while the gain of
+every right strip drifts by 0.002 to 0.0035 a line and its offset by 0.5 to
+0.9 (12-bit levels), so that every tracker that is stepped moves its gain and
+offset from line to line. Seam 2 starts about a third of a pixel from the
+state in which the moving case leaves it.
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -54,8 +54,10 @@
     write(folder / 'record.hex', title, record)
     write(folder / 'init.hex', title, init)
     write(folder / 'meta.hex', title, [f'{epoch.lines:x}', f'{len(strip):x}', f'{len(record):x}'])
+    # three digits only where a line sets gain_only, so the 1.1 cases keep two
     if held:
-        write(folder / 'hold.hex', title, [f'{bits:02x}' for bits in epoch.hold])
+        digits = 3 if any(bits >> 8 for bits in epoch.hold) else 2
+        write(folder / 'hold.hex', title, [f'{bits:0{digits}x}' for bits in epoch.hold])
 
 
 def report(name, epoch, outputs, events):
--- a/model/scenes.py
+++ b/model/scenes.py
@@ -64,7 +64,8 @@
     """Displacement, gain and offset of the right strip, and the INIT registers."""
 
     def __init__(self, texture, dx, dy, drift_x=0.0, drift_y=0.0, gain=1.0, offset=0.0,
-                 init_error=(0.0, 0.0), init_gain=None, init_offset=None, init_displacement=None, held=None):
+                 init_error=(0.0, 0.0), init_gain=None, init_offset=None, init_displacement=None, held=None,
+                 gain_drift=0.0, offset_drift=0.0):
         self.texture = texture
         self.dx = dx
         self.dy = dy
@@ -72,6 +73,8 @@
         self.drift_y = drift_y
         self.gain = gain
         self.offset = offset
+        self.gain_drift = gain_drift
+        self.offset_drift = offset_drift
         self.init_error = init_error
         self.init_gain = gain if init_gain is None else init_gain
         self.init_offset = offset if init_offset is None else init_offset
@@ -81,11 +84,14 @@
     def displacement(self, line):
         return self.dx + self.drift_x * line, self.dy + self.drift_y * line
 
+    def correction(self, line):
+        return self.gain + self.gain_drift * line, self.offset + self.offset_drift * line
+
     def truth(self, centre):
         """Displacement that maps left line `centre` onto the right strip, and the true correction."""
         dy = self.displacement(centre)[1]
         dx, dy = self.displacement(centre + dy)
-        return dx, dy, self.gain, self.offset
+        return (dx, dy) + self.correction(centre + dy)
 
 
 class Scene:
@@ -104,8 +110,9 @@
             right_lines = []
             for line in range(lines):
                 dx, dy = seam.displacement(line)
+                gain, offset = seam.correction(line)
                 left_lines.append([pixel(seam.texture(u, line) + rng.gauss(0.0, noise)) for u in range(PIXELS)])
-                right_lines.append([pixel((seam.texture(u - dx, line - dy) - seam.offset) / seam.gain
+                right_lines.append([pixel((seam.texture(u - dx, line - dy) - offset) / gain
                                           + rng.gauss(0.0, noise)) for u in range(PIXELS)])
             self.left.append(left_lines)
             self.right.append(right_lines)
@@ -264,6 +271,28 @@
     return Scene('moving', lines, 6, seams, noise=3.0)
 
 
+def fading():
+    lines = 54
+
+    # seams that move sideways while the right sensor's gain and offset drift,
+    # so that a tracker stepped on every line moves its gain and offset. Seam 2
+    # starts about a third of a pixel from the state that the moving scene
+    # leaves it in, since the gain-only case carries that state over.
+    seams = [
+        Seam(waves(701, lines), -2.60, 1.20, drift_x=0.030, drift_y=-0.010, gain=0.96, offset=30.0,
+             gain_drift=0.0030, offset_drift=0.8, init_error=(0.40, -0.30)),
+        Seam(waves(702, lines), 3.70, -1.80, drift_x=-0.025, drift_y=0.012, gain=1.02, offset=-20.0,
+             gain_drift=-0.0025, offset_drift=-0.6, init_error=(-0.50, 0.40)),
+        Seam(waves(703, lines), 5.10, 0.35, drift_x=0.035, drift_y=-0.012, gain=1.05, offset=-30.0,
+             gain_drift=0.0020, offset_drift=0.5, init_error=(0.60, -0.40), init_gain=1.00, init_offset=0.0),
+        Seam(waves(704, lines), -4.40, -0.70, drift_x=0.020, drift_y=0.015, gain=1.00, offset=0.0,
+             gain_drift=0.0035, offset_drift=-0.7, init_error=(-0.30, 0.50)),
+        Seam(waves(705, lines), 6.00, 0.60, drift_x=-0.030, drift_y=0.010, gain=1.04, offset=-15.0,
+             gain_drift=-0.0030, offset_drift=0.9, init_error=(0.50, 0.30)),
+    ]
+    return Scene('fading', lines, 7, seams, noise=3.0)
+
+
 SCENES = {'workload': workload, 'limits': limits, 'edge': edge, 'second': second, 'faint': faint}
 
 
@@ -273,9 +302,13 @@
 
 # Sequences with seams held through SEAM_HOLD
 
+GAIN_ONLY = 0x100
+
+
 class Epoch:
     """Lines of a scene from a reset or a BIST run on, with the INIT registers
-    that the refill loads and the SEAM_HOLD bits that each line samples."""
+    that the refill loads and the SEAM_HOLD value (seam bits 4:0, gain_only
+    bit 8) that each line samples."""
 
     def __init__(self, scene, lines=None, init=None, hold=None):
         self.scene = scene
@@ -293,10 +326,13 @@
     return bits
 
 
+MOVING_SPANS = ((44, 143, 0x04), (100, 103, 0x1F))
+
+
 def moving_held():
     # seam 2 held from line 44 to 143, and all five seams from line 100 to 103
     scene = moving()
-    return [Epoch(scene, hold=schedule(scene.lines, (44, 143, 0x04), (100, 103, 0x1F)))]
+    return [Epoch(scene, hold=schedule(scene.lines, *MOVING_SPANS))]
 
 
 def second_held():
@@ -317,7 +353,21 @@
     return [Epoch(scene), Epoch(scene, lines=45, init=init, hold=schedule(45, (5, 44, 0x15)))]
 
 
-HELD = {'moving': moving_held, 'second_held': second_held, 'limits_calibration': limits_calibration}
+def gain_held():
+    # the moving case with gain_only set and no seam bit up to line 43, which
+    # changes none of its outputs, then a BIST run with seam 2 held gain-only.
+    # Seam 2 keeps its state across the run and estimates the fading scene
+    # from it, gain-only, held, gain-only again, and then released with
+    # gain_only still set.
+    first = moving()
+    second = fading()
+    return [Epoch(first, hold=schedule(first.lines, (0, 43, GAIN_ONLY), *MOVING_SPANS)),
+            Epoch(second, hold=schedule(second.lines, (0, 46, GAIN_ONLY | 0x04), (47, 48, 0x04),
+                                        (49, 50, GAIN_ONLY | 0x04), (51, 53, GAIN_ONLY)))]
+
+
+HELD = {'moving': moving_held, 'second_held': second_held, 'limits_calibration': limits_calibration,
+        'gain_held': gain_held}
 
 
 def epochs(name):
--- a/model/seam_model.py
+++ b/model/seam_model.py
@@ -294,9 +294,10 @@
 class SeamAligner:
     """The block from a reset on: accepts whole lines, returns strips and records.
 
-    `hold` gives the SEAM_HOLD bits that each line samples, one value a line,
-    all clear where it is not given. A held seam is not refilled from INIT and
-    keeps its state over the line.
+    `hold` gives the SEAM_HOLD value that each line samples, one a line, all
+    clear where it is not given. A held seam is not refilled from INIT and
+    keeps its state over the line, or only its gain and offset while bit 8
+    (gain_only) is set.
     """
 
     def __init__(self, init, trace=None, hold=None):
@@ -319,6 +320,10 @@
         bits = self.hold[n] if n < len(self.hold) else 0
         return (bits >> seam) & 1 == 1
 
+    def gain_only(self, n):
+        bits = self.hold[n] if n < len(self.hold) else 0
+        return (bits >> 8) & 1 == 1
+
     def accept_line(self, strips):
         n = self.lines_in
         self.lines_in += 1
@@ -354,16 +359,21 @@
                                f'Sxx {sxx} Sxy {sxy} Syy {syy} Sxt {sxt} Syt {syt} k {k} det {det} '
                                f'step {step_x} {step_y} dx {dx} dy {dy}')
 
-        # a held line still iterates, but blends and reports the state it started from
+        # a held line still iterates, but blends and reports the state it
+        # started from; with gain_only it keeps only its gain and offset
         held = self.held(seam, n)
-        if held:
+        gain_only = held and self.gain_only(n)
+        if held and not gain_only:
             dx, dy = state.dx, state.dy
         pixels, gain, offset = blend(memory, n, dx, dy, state.gain, state.offset, self.events)
         record = (state.offset, state.gain, dy, dx)
         if self.trace:
             self.trace(f'n {n} seam {seam} record offset {state.offset} gain {state.gain} dy {dy} dx {dx} '
-                       + ('held' if held else f'next gain {gain} offset {offset}'))
-        if held:
+                       + ('gain held' if gain_only else 'held' if held else f'next gain {gain} offset {offset}'))
+        if gain_only:
+            self.events['gain-only line'] += 1
+            state.dx, state.dy = dx, dy
+        elif held:
             self.events['held line'] += 1
         else:
             state.dx, state.dy, state.gain, state.offset = dx, dy, gain, offset
