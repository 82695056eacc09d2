Search edge flags: the reference model sets bits 3 and 4 of a result header.

diff -ruN a/model/__init__.py b/model/__init__.py
--- a/model/__init__.py
+++ b/model/__init__.py
@@ -24,6 +24,9 @@
     hypotheses_per_pass,
     full_pass_count,
     search_pass_count,
+    searched_hypotheses,
+    end_bins,
+    edge_flags,
     carrier_octants,
     wipe_off,
     replica_chips,
diff -ruN a/model/engine.py b/model/engine.py
--- a/model/engine.py
+++ b/model/engine.py
@@ -3,13 +3,13 @@
 import numpy as np
 
 from .capture import STORE_WORDS, CODE_WORDS, capture_nibbles, pack_store
-from .search import MAX_WINDOW, global_search, predict, search_pass_count
+from .search import MAX_WINDOW, edge_flags, global_search, predict, search_pass_count
 
 POLY, CODE, THRESH, MODE, PLAYBACK, START = 1, 2, 3, 4, 5, 6
 
 STATUS_DONE, STATUS_EVENT, STATUS_REFUSED = 0, 1, 2
 EVENT_BAD_PACKET = 1
-FLAG_DETECTED, FLAG_RUNNER, FLAG_REDUCED = 1, 2, 4
+FLAG_DETECTED, FLAG_RUNNER, FLAG_REDUCED, FLAG_CODE_EDGE, FLAG_DOPPLER_EDGE = 1, 2, 4, 8, 16
 
 # Header bits that each type may set
 HEADER_FIELDS = {
@@ -191,6 +191,10 @@
         detected = peak[0] >= self.thr_peak and 16 * peak[0] >= self.thr_ratio * runner_mag
         flags = (FLAG_DETECTED if detected else 0) | (FLAG_RUNNER if runner else 0)
         flags |= FLAG_REDUCED if self.rate_mode else 0
+
+        # Flag a peak on the edge of the cells searched
+        code_edge, doppler_edge = edge_flags(self.lanes, self.rate_mode, passes, peak[1], peak[2])
+        flags |= (FLAG_CODE_EDGE if code_edge else 0) | (FLAG_DOPPLER_EDGE if doppler_edge else 0)
         self.searches.append({"number": number, "t": t, "window": window, "carrier": carrier,
                               "rate_mode": self.rate_mode, "passes": passes, "peak": peak,
                               "runner": runner, "detected": detected, "refused": False,
diff -ruN a/model/search.py b/model/search.py
--- a/model/search.py
+++ b/model/search.py
@@ -89,6 +89,21 @@
     return pass_limit if 0 < pass_limit < full else full
 
 
+def searched_hypotheses(lanes, rate_mode, pass_count):
+    return min(STORED_HYPOTHESES, pass_count * hypotheses_per_pass(lanes, rate_mode))
+
+
+def end_bins(rate_mode):
+    return partition_bins(rate_mode, 0)[0], partition_bins(rate_mode, PARTITIONS - 1)[-1]
+
+
+def edge_flags(lanes, rate_mode, pass_count, peak_hypothesis, peak_bin):
+    """Return (code edge, Doppler edge) of a completed search's global peak."""
+    count = searched_hypotheses(lanes, rate_mode, pass_count)
+    code_edge = peak_hypothesis <= 1 or peak_hypothesis >= count - 2
+    return code_edge, peak_bin in end_bins(rate_mode)
+
+
 def pass_hypotheses(lanes, rate_mode, passes):
     step = hypotheses_per_pass(lanes, rate_mode)
     return np.concatenate([np.arange(p * step, p * step + step) for p in passes])
@@ -183,8 +198,7 @@
 
 def detection_cells(sums):
     """Cells of the current search as flat arrays, hypothesis-major so that ties go to the lower one."""
-    limit = min(STORED_HYPOTHESES,
-                sums.setup.pass_count * hypotheses_per_pass(sums.setup.lanes, sums.setup.rate_mode))
+    limit = searched_hypotheses(sums.setup.lanes, sums.setup.rate_mode, sums.setup.pass_count)
     keep = sums.hypotheses < limit
     hypotheses = np.repeat(sums.hypotheses[keep], len(sums.bins))
     bins = np.tile(sums.bins, int(keep.sum()))
