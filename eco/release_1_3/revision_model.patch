--- a/model/mulloway.py
+++ b/model/mulloway.py
@@ -16,6 +16,7 @@
 BATCH_EVENTS = 64
 
 ID_VALUE = 0x4D414351
+REVISION_VALUE = 1
 
 ID = 0x0000
 CTRL = 0x0001
@@ -26,6 +27,7 @@
 BEST = 0x0006
 BEST_METRIC = 0x0007
 RIVAL_METRIC = 0x0008
+REVISION = 0x0009
 KP_SHIFT = 0x0010
 KF_SHIFT = 0x0011
 WINDOW = 0x0012
@@ -60,6 +62,7 @@
 NAMES = {
     ID: "ID", CTRL: "CTRL", STATUS: "STATUS", BATCHES: "BATCHES", EVENTS: "EVENTS",
     DROPS: "DROPS", BEST: "BEST", BEST_METRIC: "BEST_METRIC", RIVAL_METRIC: "RIVAL_METRIC",
+    REVISION: "REVISION",
     KP_SHIFT: "KP_SHIFT", KF_SHIFT: "KF_SHIFT", WINDOW: "WINDOW", DECAY: "DECAY",
     F_CENTER: "F_CENTER", F_STEP: "F_STEP", TIMEOUT: "TIMEOUT",
     COUNT_BATCHES: "COUNT_BATCHES", SCORE_SHIFT: "SCORE_SHIFT", MARGIN: "MARGIN",
@@ -322,6 +325,8 @@
         """Value and mask of the bits that the specification fixes (mask 0: undefined)."""
         if address == ID:
             return ID_VALUE, MASK32
+        if address == REVISION:
+            return REVISION_VALUE, MASK32
         if address in WRITABLE:
             return self.registers[address], MASK32
         if address == STATUS:
--- a/model/cases.py
+++ b/model/cases.py
@@ -182,7 +182,7 @@
     def read(self, address, value=None, mask=None):
         """Reads a register; the mask leaves out bits that the specification does not fix."""
         if value is None:
-            fixed = address == model.ID or address in model.WRITABLE or (
+            fixed = address in (model.ID, model.REVISION) or address in model.WRITABLE or (
                 address < model.SCORE_BASE and address not in model.NAMES)
             assert fixed or not self.in_flight, "read would race with a batch"
             value, mask = self.model.read(address)
@@ -544,26 +544,56 @@
     return case
 
 
+# addresses one bit away from REVISION, two of them score-table words
+REVISION_NEIGHBOURS = [model.REVISION ^ (1 << bit) for bit in range(16)]
+
+
+def read_neighbours(case):
+    """Score-table words that hold no record yet are left out by their mask."""
+    for address in REVISION_NEIGHBOURS:
+        case.read(address)
+
+
+def read_map(case):
+    """Every register, and the other words next to REVISION."""
+    for address in [model.ID, model.REVISION] + sorted(model.WRITABLE):
+        case.read(address)
+    case.check_state()
+    for address in REVISION_NEIGHBOURS:
+        if address not in model.NAMES:
+            case.read(address)
+
+
 def registers():
     case = Case("registers", "register map, writes during an acquisition, score reads "
                 "during scoring")
     case.comment("reset values")
     for address in [model.ID, model.STATUS, model.BATCHES, model.EVENTS,
-                    model.DROPS, model.BEST, model.BEST_METRIC, model.RIVAL_METRIC]:
+                    model.DROPS, model.BEST, model.BEST_METRIC, model.RIVAL_METRIC,
+                    model.REVISION]:
         case.read(address)
     for address in sorted(model.WRITABLE):
         case.read(address)
-    unused = [0x0009, 0x000F, 0x001C, 0x00FF, 0x0300, 0x8000, 0xFFFF]
+    unused = [0x000A, 0x000F, 0x001C, 0x00FF, 0x0300, 0x8000, 0xFFFF]
     for address in unused:
         case.read(address)
+    read_neighbours(case)
 
     case.comment("read-only and unused addresses ignore writes")
     for address in [model.ID, model.STATUS, model.BATCHES, model.EVENTS, model.DROPS,
-                    model.BEST, model.BEST_METRIC, model.RIVAL_METRIC, 0x0009, 0x0100, 0x02FF]:
+                    model.BEST, model.BEST_METRIC, model.RIVAL_METRIC, model.REVISION, 0x0100,
+                    0x02FF]:
         case.write(address, 0xA5A5A5A5)
-    for address in [model.ID, model.STATUS, model.BATCHES, model.BEST, 0x0009]:
+    for address in [model.ID, model.STATUS, model.BATCHES, model.BEST, model.REVISION]:
         case.read(address)
 
+    # all ones and an even value, so that a write reaching CTRL would change RUN both before
+    # and during an acquisition
+    revision_writes = [0xFFFFFFFF, int(np.random.default_rng(9).integers(1 << 32)) & ~1]
+    for value in revision_writes:
+        case.write(model.REVISION, value, "write to REVISION")
+        read_map(case)
+
     case.comment("bits above each width read as 0")
     for address in sorted(model.WRITABLE):
         if address != model.CTRL:
@@ -591,6 +621,11 @@
     case.wait_batches()
     case.check_state()
 
+    case.comment("REVISION and its neighbours with the score table written and RUN set")
+    for value in revision_writes:
+        case.write(model.REVISION, value, "write to REVISION")
+        read_map(case)
+
     case.comment("score reads and writes while a batch is scored")
     probes = [0, 3, 29, 96, 97, 224, 255]
     old = {h: (case.model.score_m[h], case.model.score_sb[h]) for h in probes}
@@ -605,6 +640,8 @@
     case.read(model.F_CENTER)
     case.read(model.F_STEP)
     case.read(model.ID)
+    case.write(model.REVISION, 0xFFFFFFFF)
+    case.read(model.REVISION)
     case.wait_batches()
     case.check_state()
     case.read_score(probes)
