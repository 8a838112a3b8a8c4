diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,13 +65,13 @@
       "+test=workload",
       "+test=throughput",
       "+test=interference",
-      "+test=newecho",
       "+test=commit",
       "+test=blank_short",
       "+test=rst_traffic +seed=2",
       "+test=soft_traffic +seed=3",
       "+test=spi",
       "+test=random_cfg",
+      "+test=mask +seed=5",
       "+test=port",
       "+test=resets +seed=4"
     ]
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -131,7 +131,7 @@
 
 
 def status_addresses():
-    return [model.ADDR_STATUS] + sorted(model.COUNTERS) + [model.ADDR_CNT_MASKED]
+    return [model.ADDR_STATUS] + sorted(model.COUNTERS)
 
 
 def opening(case, length, enable=1, threshold=None, gain=None, tapers=None):
@@ -223,6 +223,14 @@
     return None
 
 
+def masked_exactly(result, sweep_indices, cells):
+    for index in sweep_indices:
+        found = sorted(entry.cell for entry in entries_of(result, index) if entry.masked)
+        if found != sorted(cells):
+            return "sweep %d masks cells %s, not %s" % (index, found, sorted(cells))
+    return None
+
+
 def some_flagged(result):
     return None if any(entry.flagged for entry in result.entries) else "no cell flagged"
 
@@ -291,10 +299,18 @@
         case.check("%d clean sweeps after sweep %d unchanged" % (n, index),
                    lambda result, index=index: unchanged(result, range(index + 1, index + n + 1)))
 
+    # restart with rst_n and a scene of its own
+    case.event(model.OP_RESET, 0, 10, length=10)
+    case.configure(length=48, enable=1)
+    case.commit()
+    case.settle()
+    case.rng = random.Random(SEEDS["newecho"] * 10 + n)
+    newecho(case)
+
 
-def case_newecho(case):
+def newecho(case):
     n = case.sweeps
-    opening(case, 48)
+    base = case.sweep_count
     scene = Scene(case.rng, 48, 40)
     scene.echo(10, 13, 4000)
     scene.echo(30, 30, 7000, doppler=0.05)
@@ -307,6 +323,9 @@
     for index in range(1, total + 1):
         case.sweep(scene.values(index))
     case.finish()
+    appear += base
+    once += base
+    total += base
     case.check("new echo flagged at first sight", lambda result: flagged(result, appear, [22]))
     case.check("new echo back after three sweeps",
                lambda result: unchanged(result, range(appear + 3, total + 1), range(22, 26)))
@@ -377,7 +396,7 @@
         scene.hit(index, 8 + 6 * (index - begin), 18000)
         case.sweep(scene.values(index, 32))
 
-    # lengthen into stale and unknown cells
+    # lengthen into cells that the last sweeps did not store
     case.leave_sweep()
     case.configure(length=64)
     case.commit()
@@ -386,7 +405,7 @@
     for index in range(grown, grown + n + 1):
         case.sweep(scene.values(index, 64))
 
-    # clear counters after the unknown cells
+    # clear the counters after the masked sweeps
     case.leave_sweep()
     case.idle(GAP)
     case.write(model.ADDR_CMD, model.CMD_CNT_CLEAR)
@@ -434,9 +453,9 @@
                    lambda result, index=index, cells=cells: flagged(result, index, cells))
     case.check("hit after the decrease flagged",
                lambda result: flagged(result, decreased, [20]))
-    case.check("cells beyond 48 unknown after the increase",
-               lambda result: None if any(entry.dont_care for entry in entries_of(result, grown) if entry.cell >= 48)
-               else "no unknown cell")
+    case.check("cells 32 to 63 masked for %d sweeps after the increase" % (n - 1),
+               lambda result: masked_exactly(result, range(grown, grown + n - 1), range(32, 64))
+               or masked_exactly(result, [grown + n - 1], []))
 
 
 def case_blank_short(case):
@@ -480,8 +499,11 @@
     case.blank()
     case.finish()
     case.check("first sweeps pass",
-               lambda result: None if all(entry.passed for entry in result.entries if entry.sweep_index < active)
-               else "a cell before sweep %d was processed" % active)
+               lambda result: None if all(entry.passed for entry in result.entries if entry.sweep_index < n)
+               else "a cell before sweep %d was processed" % n)
+    case.check("cells 20 to 31 masked until the short sweep leaves the window",
+               lambda result: masked_exactly(result, range(n, active), range(20, 32))
+               or masked_exactly(result, [active], []))
     case.check("cancellation after the short sweep", lambda result: flagged(result, active, [16]))
     case.check("cells past 1024 pass",
                lambda result: unchanged(result, [long_sweep], range(1024, 1040)))
@@ -573,7 +595,7 @@
     n = case.sweeps
     registers = [model.ADDR_ID, model.ADDR_CTRL, model.ADDR_CMD, model.ADDR_IRQ_MASK, model.ADDR_STATUS,
                  model.ADDR_STATUS_CLEAR, model.ADDR_WINDOW, model.ADDR_LENGTH, model.ADDR_THRESHOLD, model.ADDR_GAIN]
-    registers += [model.ADDR_TAPER + index for index in range(8)] + sorted(model.COUNTERS) + [model.ADDR_CNT_MASKED]
+    registers += [model.ADDR_TAPER + index for index in range(8)] + sorted(model.COUNTERS)
     unlisted = [0x07, 0x0B, 0x0C, 0x0F, 0x18, 0x1F, 0x27, 0x30, 0x40, 0x7F]
 
     # read reset values
@@ -826,7 +848,7 @@
                 values[cell] = tuple(nearest(steps, part) for part in values[cell])
         case.sweep(values)
 
-        # clear the counts of the unknown cells
+        # clear the counts of the masked sweeps
         if index == n:
             case.leave_sweep()
             case.idle(GAP)
@@ -848,11 +870,139 @@
                else "few hits flagged")
 
 
+def case_mask(case):
+    n = case.sweeps
+    opening(case, 40)
+    scene = Scene(case.rng, 64, 40)
+    scene.echo(12, 14, 4000)
+    scene.echo(33, 34, 3000)
+    checks = []
+
+    def send(cells, hits=(), extra=0, level=20000):
+        index = case.sweep_count + 1
+        for cell in hits:
+            scene.hit(index, cell, level * case.rng.uniform(0.9, 1.1))
+        case.sweep(scene.values(index, cells + extra))
+
+    # Send n sweeps, of which the first n - 1 mask the given cells. The first cancelled sweep is
+    # hit twice as hard as the last masked one, so that its newest sample still stands out over
+    # the masked hit in the same cell.
+    def window(cells, first_hits, last_hits, masked, extra=0):
+        first = case.sweep_count + 1
+        for offset in range(n - 2):
+            send(cells, first_hits if offset == 0 else (), extra=extra if offset == 1 else 0)
+        send(cells, last_hits, level=12000)
+        send(cells, last_hits, level=24000)
+        checks.append((range(first, first + n - 1), masked))
+        checks.append(([first + n - 1], []))
+        case.check("hits of sweep %d pass" % (first + n - 2),
+                   lambda result: unchanged(result, [first + n - 2], last_hits))
+        case.check("hits of sweep %d cancelled" % (first + n - 1),
+                   lambda result: flagged(result, first + n - 1, last_hits))
+        return first
+
+    def read_counts(*addresses):
+        case.leave_sweep()
+        case.idle(GAP)
+        for address in addresses:
+            case.read(address)
+        case.settle(40)
+
+    # mask the first sweeps after the reset, with long cells that are not counted
+    window(40, [26], [8, 20, 30], range(8, 40), extra=4)
+    read_counts(model.ADDR_CNT_MASKED, model.ADDR_CNT_LONG)
+
+    # lengthen from 40 to 64 after a sweep that sends 64 cells, of which 40 are stored
+    send(40, extra=24)
+    case.leave_sweep()
+    case.configure(length=64)
+    case.commit()
+    case.settle()
+    grown = window(64, [39, 50], [40, 52, 63], range(40, 64))
+    case.check("cell 39 cancelled after the increase", lambda result: flagged(result, grown, [39]))
+    read_counts(model.ADDR_CNT_MASKED)
+
+    # shorten to 48, and write the next length long before its commit
+    case.leave_sweep()
+    case.configure(length=48)
+    case.commit()
+    case.configure(length=64)
+    case.read(model.ADDR_LENGTH)
+    case.settle()
+    shortened = case.sweep_count + 1
+    send(56, [30, 47])
+    for _ in range(8):
+        send(56)
+    checks.append((range(shortened, shortened + 9), []))
+    case.check("hits after the decrease cancelled", lambda result: flagged(result, shortened, [30, 47]))
+
+    # commit the longer length nine sweeps after its write
+    case.leave_sweep()
+    case.commit()
+    case.settle()
+    window(64, [], [48, 63], range(48, 64))
+
+    # send a blank sweep
+    case.blank()
+    window(64, [], [8, 30, 63], range(8, 64))
+
+    # send a blank sweep with cancellation off for the first three sweeps after it
+    case.leave_sweep()
+    case.write(model.ADDR_CTRL, 0)
+    case.settle(model.EFFECT_MARGIN)
+    case.blank()
+    quiet = case.sweep_count + 1
+    send(64, [45])
+    send(64)
+    send(64)
+    case.write(model.ADDR_CTRL, 1)
+    case.settle(model.EFFECT_MARGIN)
+    for _ in range(n - 5):
+        send(64)
+    send(64, [30], level=12000)
+    send(64, [30], level=24000)
+    checks.append((range(quiet, quiet + 3), []))
+    checks.append((range(quiet + 3, quiet + n - 1), range(8, 64)))
+    case.check("hit cancelled after the disabled sweeps", lambda result: flagged(result, quiet + n - 1, [30]))
+    read_counts(model.ADDR_CNT_MASKED, model.ADDR_CNT_BLANK)
+
+    # send a short sweep of 20 cells
+    send(20)
+    short = window(64, [19, 45], [20, 40, 63], range(20, 64))
+    case.check("cell 19 cancelled after the short sweep", lambda result: flagged(result, short, [19]))
+    read_counts(model.ADDR_CNT_MASKED, model.ADDR_CNT_SHORT)
+
+    # clear the count, then mask the sweeps after a soft reset
+    case.write(model.ADDR_CMD, model.CMD_CNT_CLEAR)
+    case.read(model.ADDR_CNT_MASKED)
+    case.write(model.ADDR_CMD, model.CMD_SOFT_RESET)
+    case.settle(model.SOFT_RESET_LENGTH + model.RESET_FIRST_SWEEP)
+    window(64, [], [8, 40, 63], range(8, 64))
+    read_counts(model.ADDR_CNT_MASKED)
+
+    # saturate the count with full sweeps that each follow a blank one
+    case.configure(length=1024)
+    case.commit()
+    case.settle()
+    for _ in range(0xFFFF // 1016 + 1):
+        case.blank()
+        case.sweep([(case.rng.randint(-300, 300), case.rng.randint(-300, 300)) for _ in range(1024)])
+    case.finish()
+
+    for indices, cells in checks:
+        case.check("sweeps %d to %d mask cells %s" % (indices[0], indices[-1], describe_cells(cells)),
+                   lambda result, indices=indices, cells=cells: masked_exactly(result, indices, cells))
+
+
+def describe_cells(cells):
+    return "%d to %d" % (cells[0], cells[-1]) if len(cells) else "none"
+
+
 CASES_LIST = [
     ("workload", case_workload, "full-rate 1024-cell sweeps with cancellation and interference, also the power workload"),
     ("throughput", case_throughput, "gapless full-rate 64-cell sweeps with cancellation on"),
-    ("interference", case_interference, "steady echoes, noise and single-sweep hits, clean sweeps after each hit"),
-    ("newecho", case_newecho, "echoes that appear after the history is built, and a point echo seen once"),
+    ("interference", case_interference, "steady echoes, noise and single-sweep hits, clean sweeps after each hit, "
+     "then after rst_n echoes that appear after the history is built, and a point echo seen once"),
     ("commit", case_commit, "length decrease and increase, taper, threshold and gain sets, commit order, "
      "commits inside a sweep with its last cells in flight at the next start"),
     ("blank_short", case_blank_short, "blank and short sweeps, cells beyond the length, drops before the first sweep"),
@@ -860,12 +1010,15 @@
     ("soft_traffic", case_soft_traffic, "soft reset in the middle of a sweep, configuration and counters kept"),
     ("spi", case_spi, "every register, reset values, read-back, clamping, flag and counter clears"),
     ("random_cfg", case_random_cfg, "random taper, threshold, gain, data and hits, then hits over history "
-     "samples at taper rounding steps, then full-scale windows that saturate the transform, windows at "
-     "the boundary of the newest-sample test and a changed cell 0 under the running sums of cell 8"),
+     "samples at taper rounding steps, then full-scale windows that saturate the transform and windows at "
+     "the boundary of the newest-sample test"),
+    ("mask", case_mask, "valid-sweep mask after resets, a length increase and decrease, a late commit, blank and "
+     "short sweeps, cancellation off, and the masked count read, cleared and saturated"),
 ]
 
 SEEDS = {"workload": 101, "throughput": 202, "interference": 303, "newecho": 404, "commit": 505,
-         "blank_short": 606, "rst_traffic": 707, "soft_traffic": 808, "spi": 909, "random_cfg": 1010}
+         "blank_short": 606, "rst_traffic": 707, "soft_traffic": 808, "spi": 909, "random_cfg": 1010,
+         "mask": 1111}
 
 
 def write_lines(path, lines):
diff -ruN a/model/puccoon_model.py b/model/puccoon_model.py
--- a/model/puccoon_model.py
+++ b/model/puccoon_model.py
@@ -49,6 +49,7 @@
     ADDR_CNT_BLANK: "blank",
     ADDR_CNT_LONG: "long",
     ADDR_CNT_FLAGGED: "flagged",
+    ADDR_CNT_MASKED: "masked",
 }
 
 OP_WRITE = 0x01
@@ -217,7 +218,7 @@
 
 class Entry:
     __slots__ = ("line", "sweep_index", "cell", "sweep", "valid", "sample",
-                 "output", "passed", "flagged", "dont_care")
+                 "output", "passed", "masked", "flagged", "dont_care")
 
     def __init__(self, line, sweep_index, cell, sweep, valid, sample):
         self.line = line
@@ -228,6 +229,7 @@
         self.sample = sample
         self.output = sample if valid else (0, 0)
         self.passed = True
+        self.masked = False
         self.flagged = False
         self.dont_care = False
 
@@ -272,7 +274,7 @@
         # not fixed, so old contents can't be placed in the new rotation.
         for bank in self.banks:
             bank[:] = [None] * CELLS
-        self.valid = [False] * self.sweeps
+        self.valid_length = [0] * self.sweeps
         self.pointer = 0
         self.open = False
         self.dropping = True
@@ -379,9 +381,10 @@
         if not self.open:
             return
         length = self.sweep_config.length
+        self.valid_length[self.pointer] = min(self.cells, length)
         if self.cells >= length:
-            self.valid[self.pointer] = True
-        elif self.cells == 0:
+            return
+        if self.cells == 0:
             self.bump("blank")
         else:
             self.bump("short", FLAG_SHORT)
@@ -401,8 +404,11 @@
         read_banks = [(self.pointer + 1 + n) % sweeps for n in range(sweeps - 1)]
         window = [self.banks[bank][cell] for bank in read_banks] + [record.sample]
         known = all(x is not None for x in window)
-        record.passed = (not self.ctrl or cell < SUM_CELLS
-                         or not all(self.valid[bank] for bank in read_banks))
+        masked = any(cell >= self.valid_length[bank] for bank in read_banks)
+        record.passed = not self.ctrl or cell < SUM_CELLS or masked
+        if self.ctrl and cell >= SUM_CELLS and masked:
+            record.masked = True
+            self.bump("masked")
 
         # transform and keep the magnitudes
         if known:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -231,21 +231,147 @@
         assert read_values(result)[model.ADDR_CNT_FLAGGED] == 1
 
 
-def test_unknown_history_after_length_increase():
+def masked_cells(result):
+    return [(entry.sweep_index, entry.cell) for entry in result.entries if entry.masked]
+
+
+def sweeps_masked(first, last, cells):
+    return [(index, cell) for index in range(first, last + 1) for cell in cells]
+
+
+def test_mask_after_reset():
+    for sweeps in (6, 7, 8):
+        stim = idle(40)
+        for _ in range(sweeps + 1):
+            stim += sweep_lines(24) + [(0, 1, 9, 9)] * 3
+        stim += idle(model.END_IDLE)
+        result = model.run(stim, configured(24) + final_reads(stim), sweeps)
+        assert masked_cells(result) == sweeps_masked(1, sweeps - 1, range(8, 24)), sweeps
+        assert all(entry.passed for entry in result.entries if entry.masked)
+        assert not any(entry.dont_care for entry in result.entries)
+        values = read_values(result)
+        assert values[model.ADDR_CNT_MASKED] == (sweeps - 1) * 16, values
+        assert values[model.ADDR_CNT_LONG] == 3 * (sweeps + 1), values
+
+
+def test_mask_after_length_increase():
+    for sweeps in (6, 7, 8):
+        stim = idle(40)
+        for _ in range(sweeps + 1):
+            stim += sweep_lines(16)
+        events = configured(16)
+
+        # send the sweep that ends at the loading start with 32 cells
+        stim += sweep_lines(32)
+        events.append((len(stim) + 150, model.OP_WRITE, model.ADDR_LENGTH, 32))
+        events.append((len(stim) + 150, model.OP_WRITE, model.ADDR_CMD, model.CMD_COMMIT))
+        stim += idle(400)
+        for _ in range(sweeps + 1):
+            stim += sweep_lines(32)
+        stim += idle(model.END_IDLE)
+        events += final_reads(stim)
+        result = model.run(stim, events, sweeps)
+
+        loaded = sweeps + 3
+        expected = sweeps_masked(1, sweeps - 1, range(8, 16))
+        expected += sweeps_masked(loaded, loaded + sweeps - 2, range(16, 32))
+        assert masked_cells(result) == expected, (sweeps, masked_cells(result))
+        assert not any(entry.dont_care for entry in result.entries)
+        values = read_values(result)
+        assert values[model.ADDR_CNT_MASKED] == (sweeps - 1) * (8 + 16), values
+        assert values[model.ADDR_CNT_LONG] == 16, values
+
+
+def test_length_decrease_masks_nothing():
+    for sweeps in (6, 7, 8):
+        stim = idle(40)
+        for _ in range(9):
+            stim += sweep_lines(32)
+        events = configured(32)
+        events.append((len(stim) + 150, model.OP_WRITE, model.ADDR_LENGTH, 20))
+        events.append((len(stim) + 150, model.OP_WRITE, model.ADDR_CMD, model.CMD_COMMIT))
+        stim += idle(400)
+        for _ in range(9):
+            stim += sweep_lines(20)
+        stim += idle(model.END_IDLE)
+        result = model.run(stim, events + final_reads(stim), sweeps)
+        assert masked_cells(result) == sweeps_masked(1, sweeps - 1, range(8, 32)), sweeps
+        assert read_values(result)[model.ADDR_CNT_MASKED] == (sweeps - 1) * 24
+
+
+def test_blank_and_short_sweeps_mask_their_banks():
+    for sweeps in (6, 7, 8):
+        stim = idle(40)
+        for _ in range(sweeps):
+            stim += sweep_lines(24)
+        stim += [(1, 0, 0, 0)]
+        for _ in range(sweeps):
+            stim += sweep_lines(24)
+        stim += sweep_lines(12) + sweep_lines(5)
+        for _ in range(sweeps):
+            stim += sweep_lines(24)
+        stim += idle(model.END_IDLE)
+        result = model.run(stim, configured(24) + final_reads(stim), sweeps)
+
+        blank = sweeps + 1
+        short = blank + sweeps + 1
+        expected = sweeps_masked(1, sweeps - 1, range(8, 24))
+        expected += sweeps_masked(blank + 1, blank + sweeps - 1, range(8, 24))
+        expected += sweeps_masked(short + 2, short + sweeps, range(8, 24))
+        assert masked_cells(result) == expected, (sweeps, masked_cells(result))
+        values = read_values(result)
+        assert values[model.ADDR_CNT_MASKED] == len(expected), values
+        assert values[model.ADDR_CNT_BLANK] == 1 and values[model.ADDR_CNT_SHORT] == 2, values
+
+
+def test_resets_clear_valid_lengths():
+    for sweeps in (6, 7, 8):
+        for op, address, data in [(model.OP_WRITE, model.ADDR_CMD, model.CMD_SOFT_RESET), (model.OP_RESET, 0, 10)]:
+            stim = idle(40)
+            for _ in range(9):
+                stim += sweep_lines(16)
+            events = configured(16) + [(len(stim) + 10, op, address, data)]
+            if op == model.OP_RESET:
+                events += [(len(stim) + 200, *event[1:]) for event in configured(16)]
+            stim += idle(700)
+            for _ in range(9):
+                stim += sweep_lines(16)
+            stim += idle(model.END_IDLE)
+            result = model.run(stim, events + final_reads(stim), sweeps)
+            expected = sweeps_masked(1, sweeps - 1, range(8, 16)) + sweeps_masked(10, sweeps + 8, range(8, 16))
+            assert masked_cells(result) == expected, (sweeps, op, masked_cells(result))
+            counted = 2 * (sweeps - 1) * 8 if op == model.OP_WRITE else (sweeps - 1) * 8
+            assert read_values(result)[model.ADDR_CNT_MASKED] == counted, (sweeps, op)
+
+
+def test_enable_off_counts_nothing():
     stim = idle(40)
     for _ in range(9):
-        stim += sweep_lines(16)
-    events = configured(16)
-    stim += idle(150)
-    events.append((len(stim), model.OP_WRITE, model.ADDR_LENGTH, 32))
-    events.append((len(stim), model.OP_WRITE, model.ADDR_CMD, model.CMD_COMMIT))
-    stim += idle(250)
-    stim += sweep_lines(32) + idle(model.END_IDLE)
-    events += final_reads(stim)
-    result = model.run(stim, events)
-    last = [entry for entry in result.entries if entry.sweep_index == 10]
-    assert [entry.cell for entry in last if entry.dont_care] == list(range(16, 32))
-    assert model.ADDR_CNT_FLAGGED not in read_values(result)
+        stim += sweep_lines(24)
+    stim += idle(model.END_IDLE)
+    events = [(0, model.OP_WRITE, model.ADDR_LENGTH, 24), (0, model.OP_WRITE, model.ADDR_CMD, model.CMD_COMMIT)]
+    result = model.run(stim, events + final_reads(stim))
+    assert masked_cells(result) == []
+    assert all(entry.passed for entry in result.entries if entry.valid)
+    assert read_values(result)[model.ADDR_CNT_MASKED] == 0
+
+
+def test_masked_count_clears_and_saturates():
+    chip = model.Chip()
+    chip.write(model.ADDR_CTRL, 1)
+    chip.write(model.ADDR_LENGTH, 16)
+    chip.write(model.ADDR_CMD, model.CMD_COMMIT)
+    chip.counters["masked"] = 0xFFF0
+    for line in sweep_lines(16) * 2:
+        chip.entry(0, *line[:2], (1, 1))
+    assert chip.read(model.ADDR_CNT_MASKED) == 0xFFFF
+    chip.write(model.ADDR_CMD, model.CMD_CNT_CLEAR)
+    assert chip.read(model.ADDR_CNT_MASKED) == 0
+    chip.soft_reset()
+    chip.entry(0, 1, 0, (0, 0))
+    for _ in range(12):
+        chip.entry(0, 0, 1, (2, 2))
+    assert chip.read(model.ADDR_CNT_MASKED) == 4
 
 
 def test_timing_rules_refuse_bad_stimulus():
diff -ruN a/tb/puccoon_dic_tb.sv b/tb/puccoon_dic_tb.sv
--- a/tb/puccoon_dic_tb.sv
+++ b/tb/puccoon_dic_tb.sv
@@ -64,6 +64,10 @@
   // and 5250, 5750 or 6250 under set B at 6, 7 or 8 sweeps.
   localparam logic [15:0] GAIN_B = SWEEPS == 6 ? 16'd6241 : SWEEPS == 7 ? 16'd6055 : 16'd5898;
 
+  // Masked cells of the port run: cells 8 to 95 of the first SWEEPS - 1 sweeps after each soft reset
+  localparam int MASKED_PER_SWEEP = 96 - 8;
+  localparam logic [15:0] MASKED_AFTER_RESETS = 16'(2 * (SWEEPS - 1) * MASKED_PER_SWEEP);
+
   // Scoreboard margins
   localparam int IN_FLIGHT_CYCLES = 32;
   localparam int SOFT_OVERLAP_CYCLES = 20;
@@ -114,6 +118,7 @@
 
   // Run settings
   string test_name = "";
+  string cases_dir = "tests/cases/";
   int seed = 1;
   real core_period_ns = 8.695;
   real smp_period_ns = 20.0;
@@ -508,7 +513,7 @@
     register_model[ADDR_WINDOW] = 16'(SWEEPS);
     for (int n = 0; n < 8; n++) register_model[ADDR_TAPER + n] = 16'hFFFF;
     register_known[ADDR_STATUS] = 1'b0;
-    for (int address = ADDR_CNT_SWEEP; address <= ADDR_CNT_FLAGGED; address++) register_known[address] = 1'b0;
+    for (int address = ADDR_CNT_SWEEP; address <= ADDR_CNT_MASKED; address++) register_known[address] = 1'b0;
     irq_mask_model = 5'd0;
     irq_mask_edge = core_edges - IRQ_CYCLES - 1;
   endfunction
@@ -757,7 +762,7 @@
     words_t words;
     int file;
     logic [63:0] word;
-    string path = {"tests/cases/", test_name, SWEEPS == 6 ? "" : $sformatf("_n%0d", SWEEPS), name};
+    string path = {cases_dir, test_name, SWEEPS == 6 ? "" : $sformatf("_n%0d", SWEEPS), name};
     file = $fopen(path, "r");
     if (file == 0) begin
       if (required) fail($sformatf("cannot open %s", path));
@@ -793,7 +798,8 @@
   function automatic string case_finding(string name);
     case (name)
       "rst_traffic": return ", finding 1: rst_n in mid-traffic";
-      "interference": return ", finding 2: clean sweeps after a hit";
+      "interference": return ", finding 2: clean sweeps after a hit, case R1: new echoes";
+      "mask": return ", case R3: the sweep that ends at a length increase";
       "spi": return ", finding 3: every frame with the earliest cs_n rise";
       "soft_traffic": return ", finding 5: soft reset in mid-traffic";
       "throughput": return ", finding 6: gapless sweeps at twice the core period";
@@ -864,7 +870,7 @@
     logic [23:0] reply;
     logic [15:0] value;
     logic [15:0] lengths[10] = '{16'd5, 16'd1000, 16'd1025, 16'h07FF, 16'd17, 16'd15, 16'd16, 16'd0, 16'd1023, 16'd1024};
-    logic [6:0] ignored[12] = '{ADDR_ID, ADDR_CTRL, ADDR_CMD, ADDR_THRESHOLD, ADDR_STATUS_CLEAR, ADDR_CNT_MASKED,
+    logic [6:0] ignored[11] = '{ADDR_ID, ADDR_CTRL, ADDR_CMD, ADDR_THRESHOLD, ADDR_STATUS_CLEAR,
                                 ADDR_WINDOW, 7'h07, 7'h41, 7'h49, 7'h53, 7'h7F};
     int cuts[6] = '{1, 7, 8, 9, 16, 23};
     status_quiet = 1'b1;
@@ -874,7 +880,7 @@
       if (register_known[address] && (address < 8'h28 || address == 8'h30 || address == 8'h40 || address == 8'h7F))
         expect_model(7'(address), "reset value");
     expect_read(ADDR_STATUS, 16'h0000, "reset value");
-    for (int address = ADDR_CNT_SWEEP; address <= ADDR_CNT_FLAGGED; address++)
+    for (int address = ADDR_CNT_SWEEP; address <= ADDR_CNT_MASKED; address++)
       expect_read(7'(address), 16'h0000, "reset value");
     expect_read(ADDR_WINDOW, 16'(SWEEPS), "WINDOW reads the window length");
     expect_read(ADDR_GAIN, GAIN_RESET, "reset GAIN, unity at the window with the flat taper");
@@ -917,6 +923,7 @@
     expect_model(7'(ADDR_TAPER + 3), "TAPER3 after a write to its alias");
     expect_read(ADDR_STATUS, 16'h0000, "STATUS after an ignored write");
     expect_read(ADDR_CNT_SWEEP, 16'h0000, "CNT_SWEEP after an ignored write");
+    expect_read(ADDR_CNT_MASKED, 16'h0000, "CNT_MASKED after an ignored write");
     expect_read(ADDR_WINDOW, 16'(SWEEPS), "WINDOW after writes");
 
     $display("port: frame variants");
@@ -969,7 +976,7 @@
     expect_read(ADDR_CNT_BLANK, 16'd2, "finding 7: CNT_BLANK");
     expect_read(ADDR_CNT_LONG, 16'd4, "CNT_LONG");
     expect_read(ADDR_CNT_FLAGGED, 16'd0, "CNT_FLAGGED");
-    expect_read(ADDR_CNT_MASKED, 16'd0, "CNT_MASKED");
+    expect_read(ADDR_CNT_MASKED, 16'd0, "CNT_MASKED with ENABLE low");
     spi_write(ADDR_CMD, CMD_CNT_CLEAR, "CNT_CLEAR");
     for (int address = ADDR_CNT_SWEEP; address <= ADDR_CNT_MASKED; address++)
       expect_read(7'(address), 16'h0000, "after CNT_CLEAR");
@@ -1045,6 +1052,7 @@
     status_quiet = 1'b1;
     expect_read(ADDR_CNT_FLAGGED, 16'd1, "finding 2: exactly one cell cancelled");
     expect_read(ADDR_STATUS, 16'h0010, "FLAGGED");
+    expect_read(ADDR_CNT_MASKED, MASKED_AFTER_RESETS, "cells 8 to 95 of the first sweeps after two soft resets");
     if (irq !== 1'b1) fail("irq low with FLAGGED set and unmasked");
 
     // Cancelled cells rebuild to r * GAIN / 2^14, so a GAIN of 0x4000 returns r and 0x8000 returns 2r.
@@ -1069,6 +1077,52 @@
     wait_lines();
     wait_drained(200, "gain sweeps");
     status_quiet = 1'b1;
+    expect_read(ADDR_CNT_MASKED, MASKED_AFTER_RESETS, "no cell masked over a full history");
+
+    $display("port: CNT_MASKED from the snapshot while masked cells arrive in the frame");
+    spi_write(ADDR_CMD, CMD_SOFT_RESET, "soft reset");
+    wait_until(spi_edge24_ns + SOFT_RESET_CORE_CYCLES * core_period_ns + SOFT_RESET_SMP_CYCLES * smp_period_ns);
+    repeat (2) after_fall();
+    status_quiet = 1'b0;
+    fork
+      spi_read(ADDR_CNT_MASKED, value);
+      begin
+        wait (spi_cs_n === 1'b0);
+        #100;
+        push_level_sweep(96, -1, EXACT, -1, EXACT);
+      end
+    join
+    if (value !== MASKED_AFTER_RESETS)
+      fail($sformatf("snapshot: CNT_MASKED reads %04h, expected %04h from before the frame", value, MASKED_AFTER_RESETS));
+    wait_lines();
+    wait_drained(200, "masked sweep");
+    status_quiet = 1'b1;
+    expect_read(ADDR_CNT_MASKED, MASKED_AFTER_RESETS + 16'(MASKED_PER_SWEEP), "one masked sweep after the soft reset");
+
+    // The core misses the fall of spi_cs_n while its clock is stopped, so it takes no snapshot for this
+    // frame, and the read must return the reset value rather than the count from before rst_n.
+    $display("port: CNT_MASKED in a frame during which the core leaves reset");
+    core_running = 1'b0;
+    repeat (2) after_fall();
+    rst_n = 1'b0;
+    on_reset_fall();
+    repeat (3) after_fall();
+    rst_n = 1'b1;
+    core_held = 1'b1;
+    repeat (4) after_fall();
+    fork
+      spi_read(ADDR_CNT_MASKED, value);
+      begin
+        wait (spi_cs_n === 1'b0);
+        #(SPI_HALF_NS);
+        core_running = 1'b1;
+        repeat (2) @(posedge core_clk);
+        core_held = 1'b0;
+      end
+    join
+    if (value !== 16'h0000)
+      fail($sformatf("CNT_MASKED reads %04h in a frame that began with the core in reset, expected 0000", value));
+    expect_read(ADDR_CNT_MASKED, 16'h0000, "CNT_MASKED after rst_n");
   endtask
 
   // Push a gapless sweep at a constant level with up to two raised cells. A raised cell over a clean
@@ -1778,6 +1832,9 @@
     string text;
     int period_ps;
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
+    if ($value$plusargs("cases=%s", cases_dir) && cases_dir.len() > 0 &&
+        cases_dir.substr(cases_dir.len() - 1, cases_dir.len() - 1) != "/")
+      cases_dir = {cases_dir, "/"};
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     verbose = $test$plusargs("verbose");
     if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
diff -ruN a/tests/bench/static_crossing_check.sv b/tests/bench/static_crossing_check.sv
--- a/tests/bench/static_crossing_check.sv
+++ b/tests/bench/static_crossing_check.sv
@@ -7,12 +7,12 @@
 module static_crossing_check;
 
   // Sources of the static crossing, as the sign-off configuration lists them
-  localparam int SOURCES = 14;
+  localparam int SOURCES = 15;
 
   logic [127:0] source [SOURCES];
   string name [SOURCES] = '{"ctrl_enable", "irq_mask", "shadow_gain", "shadow_length", "shadow_taper",
                             "shadow_threshold", "snap_flags", "snap_commit_pending", "snap_sweep", "snap_drop",
-                            "snap_short", "snap_blank", "snap_long", "snap_flagged"};
+                            "snap_short", "snap_blank", "snap_long", "snap_flagged", "snap_masked"};
 
   assign source[0] = 128'(`REGFILE.ctrl_enable);
   assign source[1] = 128'(`REGFILE.irq_mask);
@@ -28,6 +28,7 @@
   assign source[11] = 128'(`REGFILE.snap_blank);
   assign source[12] = 128'(`REGFILE.snap_long);
   assign source[13] = 128'(`REGFILE.snap_flagged);
+  assign source[14] = 128'(`REGFILE.snap_masked);
 
   wire spi_sck = puccoon_dic_tb.spi_sck;
   wire spi_cs_n = puccoon_dic_tb.spi_cs_n;
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -150,5 +150,6 @@
 that is not passed through, and whose window or whose eight preceding cells
 read an unknown sample, has a don't-care output. From then on, ``CNT_FLAGGED``
 is not compared until ``CNT_CLEAR`` or ``rst_n`` clears it, nor ``STATUS`` bit 4
-until ``STATUS_CLEAR`` clears it. In these cases this happens only after a
-length increase, for the cells beyond the old length.
+until ``STATUS_CLEAR`` clears it. With the valid-sweep mask, a cell that is
+processed reads only bank cells stored after the last reset, so no case has a
+don't-care output.
