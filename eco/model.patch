diff --git a/model/README.rst b/model/README.rst
index aba06be..10f5853 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -30,7 +30,7 @@ Running
 
 From the repository root::
 
-    python3 model/gen_cases.py            # rewrite tests/cases (about 90 s)
+    python3 model/gen_cases.py            # rewrite tests/cases (about 40 s)
     python3 model/check_cases.py          # replay and compare (about 5 s)
     python3 model/check_cases.py --regen  # also require a byte-identical rebuild
     python3 model/selftest.py             # must end with SELFTEST PASS
@@ -40,7 +40,11 @@ starts both SRAMs from other random contents than the generator does, so a
 stale vector file, or a model result that leaks uninitialised SRAM, fails the
 check. ``selftest.py`` runs it on the committed vectors and on copies with one
 flipped expected bit, one flipped marker, one flipped register value and a
-missing end record, each of which must fail.
+missing end record, each of which must fail. It also replays the three lock
+cases through copies of the model with one edit each in the lock logic (the
+spine copy of release 1.0, a term left out of the live-leaf lock or of the
+loss, a clear that wins over a set, and others), and every such copy must
+fail the check.
 
 Vectors
 -------
@@ -58,9 +62,38 @@ A configuration write in a top-level case has no exact dsp cycle, because the
 AHB crossing takes a few cycles that the testbench may not assume. The
 generator therefore runs each case with every effect delay from 1 to 20 cycles
 after the line that starts the write, and clears the compare mask of a
-subcarrier in every cycle where those runs disagree. Only the gating case has
-such cycles (157 subcarrier-cycles, on the subcarrier whose live burst is cut
-by the disable).
+subcarrier in every cycle where those runs disagree. Only the gating and
+lock-lost cases have such cycles (157 and 198 subcarrier-cycles, on the
+subcarrier whose live burst is cut by the disable and, for 19 cycles, on the
+subcarriers whose lock a ``LOCK`` write drops). A run with another delay is
+the nominal run up to its first write of another delay, so it starts from a
+copy of the nominal run's state there.
+
+A few top-level cases have files of their own beside the stimulus, expected
+and register files. Each is a list of records ending with the sentinel.
+
+==============  ===========================  ========================================
+File            Record                       Use
+==============  ===========================  ========================================
+``.lockmask``   line mask                    subcarriers whose ``crx_lock`` is
+                                             compared in that line even where the
+                                             ``.exp`` mask clears them (only where
+                                             the two masks differ)
+``.reads``      line address value mask      a register read started with the line,
+                                             as a write is, and compared under the
+                                             mask over every delay from 1 to 20
+``.clear``      line cycle value same        for the ``LOCK_LOST`` write of the line
+                                             performed in the cycle: ``LOCK_LOST``
+                                             at the end of the case, and the bits
+                                             set in that same cycle
+==============  ===========================  ========================================
+
+The lock cases run on unmodulated signals (``still``, ``still2``,
+``still3``), whose errors of 237 to 725 stay below a ``LOCK`` threshold of
+0x400, with a lock count of 4. A zero row with ``smp_valid`` high gives a
+frequency error of 18101, so one such row forces a loss. A gap in the
+samples is itself a large error, because the history registers then hold
+samples of an older cycle.
 
 The model reads the specification as follows where it leaves a choice:
 
@@ -72,6 +105,10 @@ The model reads the specification as follows where it leaves a choice:
 * "The loaded leaf is live" in the swap rule means that a leaf is loaded
   (``dif_valid``).
 * While a subcarrier's gate state is not ON, the command builder's sum,
-  output and east registers of that subcarrier all hold.
+  output and east registers of that subcarrier all hold, except the spine
+  copy of the lock and ``crx_lock``. Those load in every cycle, so
+  ``crx_lock`` falls two edges after ``sc_live``.
+* ``LOCK_LOST`` is cleared by a write performed in the cycle that the model
+  has just stepped, and a bit set at that same edge stays set.
 * ``err_leaf``, ``err_timing``, ``err_freq`` without ``err_valid``, and
   ``dif_leaf`` without ``dif_valid``, are not compared.
diff --git a/model/check_cases.py b/model/check_cases.py
index a10cebe..c92e375 100644
--- a/model/check_cases.py
+++ b/model/check_cases.py
@@ -1,7 +1,7 @@
 #!/usr/bin/env python3
 """Replay tests/cases through the reference model and compare.
 
-    python3 model/check_cases.py [--dir tests/cases] [--regen]
+    python3 model/check_cases.py [--dir tests/cases] [--regen] [--only NAME ...]
 """
 
 import argparse
@@ -18,8 +18,12 @@ from tracker_model.scenario import NOMINAL_DELAY, REGISTER_ADDRESSES  # noqa: E4
 from tracker_model.top import SUBCARRIERS, Top, TopInputs  # noqa: E402
 from tracker_model import vectors  # noqa: E402
 
-TOP_CASES = ["workload", "markers", "multi", "backtoback", "latency", "gating", "reset", "consecutive"]
+TOP_CASES = ["workload", "markers", "multi", "backtoback", "latency", "gating", "reset", "consecutive",
+             "lock", "locklost", "lockclear"]
 SC_CASES = ["stream", "context", "reset", "consecutive"]
+LOCK_MASK_CASES = ["gating", "locklost"]
+READ_CASES = ["locklost"]
+CLEAR_CASES = ["lockclear"]
 
 
 def read_rows(path):
@@ -53,6 +57,27 @@ def check_top(directory, name, rows, report, ted):
     if len(stimulus) != len(expected):
         report.fail("top_%s: %d stimulus and %d expected records" % (name, len(stimulus), len(expected)))
         return
+    lock_masks = [0] * len(stimulus)
+    if name in LOCK_MASK_CASES:
+        records = vectors.read_records(os.path.join(directory, "top_%s.lockmask" % name),
+                                       vectors.LOCK_MASK_TOKENS)
+        if [r[0] for r in records] != list(range(len(stimulus))):
+            report.fail("top_%s.lockmask: records do not match the stimulus lines" % name)
+            return
+        lock_masks = [r[1] for r in records]
+    reads = {}
+    if name in READ_CASES:
+        for line, address, value, mask in vectors.read_records(os.path.join(directory, "top_%s.reads" % name),
+                                                               vectors.READ_TOKENS):
+            reads[line + NOMINAL_DELAY - 1] = (line, address, value, mask)
+    clear = None
+    if name in CLEAR_CASES:
+        table = vectors.read_records(os.path.join(directory, "top_%s.clear" % name), vectors.CLEAR_TOKENS)
+        if not table:
+            raise ValueError("top_%s.clear: no records" % name)
+        clear_line = table[0][0] + NOMINAL_DELAY - 1
+        clear = {cycle: (value, same) for _, cycle, value, same in table}
+        same_bits = None
     # other power-up SRAM contents than the generator's, which the valid flags must hide
     top = Top(ted, seed=99)
     pending = {}
@@ -68,13 +93,17 @@ def check_top(directory, name, rows, report, ted):
         got = vectors.top_output_tokens(top.outputs())
         fields = list(zip(got, wanted[2:], (24, 24, 1, 19)))
         for s in range(SUBCARRIERS):
-            if not (wanted[1] >> s) & 1:
-                continue
             for index, (mine, theirs, width) in enumerate(fields):
-                if unpack(mine, width, SUBCARRIERS)[s] != unpack(theirs, width, SUBCARRIERS)[s]:
+                compared = (wanted[1] | (lock_masks[line] if index == 2 else 0)) >> s & 1
+                if compared and unpack(mine, width, SUBCARRIERS)[s] != unpack(theirs, width, SUBCARRIERS)[s]:
                     report.fail("top_%s line %d subcarrier %d field %d: expected %x, model %x"
                                 % (name, line, s, index, unpack(theirs, width, SUBCARRIERS)[s],
                                    unpack(mine, width, SUBCARRIERS)[s]))
+        if line in reads:
+            first, address, value, mask = reads.pop(line)
+            if (top.read(address) ^ value) & mask:
+                report.fail("top_%s read of line %d, register %x: expected %x, model %x"
+                            % (name, first, address, value, top.read(address)))
         inp = TopInputs()
         inp.smp_valid = record[3]
         inp.mrk_valid = record[4]
@@ -82,10 +111,15 @@ def check_top(directory, name, rows, report, ted):
         inp.mrk_leaf = unpack(record[6], 7, SUBCARRIERS)
         inp.rows = [rows[index] for index in record[7:15]]
         top.step(inp)
+        if clear is not None and line == clear_line:
+            same_bits = sum(top.lost[s] << s for s in range(SUBCARRIERS))
+            clear_cycle = top.cycle - 1
         for address, data in pending.pop(line + 1, []):
             top.write(address, data)
     if pending:
         report.fail("top_%s: configuration write after the last line" % name)
+    if reads:
+        report.fail("top_%s: reads after the last line" % name)
 
     registers = vectors.read_records(os.path.join(directory, "top_%s.regs" % name), 3)
     for _ in range(64):
@@ -96,6 +130,13 @@ def check_top(directory, name, rows, report, ted):
     for address, value, mask in registers:
         if (top.read(address) ^ value) & mask:
             report.fail("top_%s register %x: expected %x, model %x" % (name, address, value, top.read(address)))
+    if clear is not None:
+        if same_bits is None or clear_cycle not in clear:
+            report.fail("top_%s.clear: no record for the nominal cycle of the write" % name)
+        elif clear[clear_cycle] != (top.read(0x024), same_bits):
+            wanted, same = clear[clear_cycle]
+            report.fail("top_%s.clear cycle %d: expected LOCK_LOST %x with %x set in the cycle, model %x with %x"
+                        % (name, clear_cycle, wanted, same, top.read(0x024), same_bits))
 
 
 def check_sc(directory, name, rows, report, ted):
@@ -123,15 +164,18 @@ def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument("--dir", default=os.path.join(root, "tests", "cases"))
     parser.add_argument("--regen", action="store_true")
+    parser.add_argument("--only", nargs="*", help="case names (top_NAME or sc_NAME)")
     args = parser.parse_args()
+    top_cases = [name for name in TOP_CASES if not args.only or "top_" + name in args.only]
+    sc_cases = [name for name in SC_CASES if not args.only or "sc_" + name in args.only]
 
     report = Report()
     try:
         ted = vectors.package_ted_symbols(root)
         rows = read_rows(os.path.join(args.dir, "rows.hex"))
-        for name in TOP_CASES:
+        for name in top_cases:
             check_top(args.dir, name, rows, report, ted)
-        for name in SC_CASES:
+        for name in sc_cases:
             check_sc(args.dir, name, rows, report, ted)
     except (OSError, ValueError) as error:
         print("ERROR %s" % error)
@@ -154,7 +198,7 @@ def main():
     if report.failures:
         print("CHECK FAIL: %d mismatches" % report.failures)
         return 1
-    print("CHECK PASS: %d top and %d partition cases" % (len(TOP_CASES), len(SC_CASES)))
+    print("CHECK PASS: %d top and %d partition cases" % (len(top_cases), len(sc_cases)))
     return 0
 
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 879193e..adced20 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -34,9 +34,17 @@ SIGNALS = [
     ("down", Signal(0.15, -2, "down", 10, 80.0)),
     ("up", Signal(-0.15, 2, "up", 12, 80.0)),
     ("still", Signal(0.1, 1, "still", 11, 80.0)),
+    ("still2", Signal(-0.2, -2, "still", 13, 80.0)),
+    ("still3", Signal(0.05, 3, "still", 14, 80.0)),
 ]
+STILL = ("still", "still2", "still3")
 NAMES = "abcdefgh"
 
+# The slave answers with ERROR until it sees the dsp side ready, eight dsp
+# cycles after cycle 0 and a synchronizer later, so register accesses start
+# on line 24 of a segment at the earliest
+FIRST_WRITE = 24
+
 
 def require(condition, message):
     if not condition:
@@ -354,6 +362,210 @@ def case_reset(table):
     return scenario
 
 
+# lock indication cases
+
+# LOCK with a threshold of 0x400 and a count of 4: the unmodulated signals stay
+# below the threshold (errors of 237 to 725), QPSK and zero rows do not
+LOCK_SHORT = 0x00040400
+LOCK_LOW_THRESHOLD = 0x00040020
+
+
+def trace_terms(top, s):
+    """The lock terms of subcarrier s in each line of a traced run."""
+    return [terms[s] for _, terms in top.trace]
+
+
+def check_live_lock(top, name):
+    """Every cycle of live-leaf lock uses the live leaf's master values and differential word."""
+    for cycle, terms in top.trace:
+        for s, term in enumerate(terms):
+            require(not term["live"] or term["held"] == term["dif_leaf"] == term["sc_leaf"],
+                    "%s: lock in cycle %d of subcarrier %d without the live leaf's values" % (name, cycle, s))
+
+
+def rises(values, first):
+    return next(c for c in range(first, len(values)) if values[c] and not values[c - 1])
+
+
+LOCK_COLD = 100
+LOCK_WARM = 230
+
+
+def case_lock(table):
+    scenario = TopScenario(table, 340)
+    scenario.write(FIRST_WRITE, 0x01C, LOCK_SHORT)
+    # leaf 20 locked on subcarrier 2, then cold leaf 21 on it
+    scenario.burst(2, 20, 50, LOCK_COLD - 50, "still", phase=50, end=False)
+    scenario.burst(2, 21, LOCK_COLD, 60, "still2", phase=LOCK_COLD, end=False)
+    # leaf 20 back, seven more leaves live, then warm leaf 21 at the worst slot alignment; the
+    # samples run on without a break, so that each leaf's saved lock holds when it is loaded
+    scenario.burst(2, 20, LOCK_COLD + 60, LOCK_WARM - LOCK_COLD - 60, "still2", phase=LOCK_COLD + 60,
+                   end=False)
+    for s in (0, 1, 3, 4, 5, 6, 7):
+        scenario.burst(s, 30 + s, 170 + 3 * s, 120 - 3 * s, STILL[s % 3], phase=170 + 3 * s)
+    scenario.burst(2, 21, LOCK_WARM, 60, "still2", phase=LOCK_WARM)
+    scenario.notes.append("leaf 20 locked on subcarrier 2, cold leaf 21 started on it in cycle %d; "
+                          "eight leaves live and warm leaf 21 started on it again in cycle %d, "
+                          "first served 8 cycles later" % (LOCK_COLD, LOCK_WARM))
+    return scenario
+
+
+def tune_lock(table, ted):
+    """Place the warm start where its leaf waits 7 cycles for its slot."""
+    global LOCK_WARM
+    for warm in range(230, 238):
+        LOCK_WARM = warm
+        _, _, _, top = run_top(case_lock(table), ted_symbols=ted)
+        if first_service(top.services, 21, warm) - warm == 8:
+            return
+    raise SystemExit("gen_cases: lock: no start of leaf 21 waits 7 cycles for its slot")
+
+
+def check_lock(outputs, top):
+    terms = trace_terms(top, 2)
+    crx = [out.crx_lock[2] for out in outputs]
+    sts = [term["sts_lock"] for term in terms]
+
+    # cold leaf: lock falls in port cycle 4 and rises with its own sts_lock
+    cold = LOCK_COLD
+    require(crx[cold + 3] == 1 and not any(crx[cold + 4:cold + 11]),
+            "lock: leaf 20 not shown, or 21 shown early")
+    require(all(sts[c] for c in range(cold + 2, cold + 8)), "lock: sts_lock of leaf 20 does not stay up")
+    locked = next(c for c in range(cold + 8, cold + 60) if sts[c] and terms[c]["dif_leaf"] == 21)
+    require(rises(crx, cold + 4) == locked + 2, "lock: crx_lock of cold leaf 21 does not follow its sts_lock")
+
+    # warm leaf: locked when loaded, shown only with its master values
+    warm = LOCK_WARM
+    require(first_service(top.services, 21, warm) == warm + 8, "lock: warm leaf 21 not served in cycle 8")
+    require(sts[warm + 8] and terms[warm + 8]["dif_leaf"] == 21, "lock: warm leaf 21 not locked when loaded")
+    require(terms[warm + 11]["refresh"]
+            and not any(terms[c]["leaf_master"] for c in range(warm + 2, warm + 12)),
+            "lock: master values of leaf 21 not replaced in cycle 11")
+    require(all(terms[c]["held"] == 20 for c in range(warm + 8, warm + 11)),
+            "lock: leaf 20's master values not held in cycles 8 to 10")
+    require(rises(crx, warm + 4) == warm + 13,
+            "lock: crx_lock of warm leaf 21 does not rise in port cycle 13")
+    require(outputs[warm + 13].crx_freq[2] != outputs[warm + 12].crx_freq[2],
+            "lock: crx_freq of leaf 21 does not change as its lock rises")
+
+
+LOST_READS = {"negative": 130, "set": 250, "clear": 330, "threshold": 410, "kept": 450}
+LOST_SET = 228
+LOST_OTHER = 243
+LOST_RESET = 480
+LOST_THRESHOLD = 370
+
+
+def case_locklost(table):
+    scenario = TopScenario(table, 520)
+    scenario.write(FIRST_WRITE, 0x01C, LOCK_SHORT)
+    # one unmodulated signal per subcarrier with valid samples in every cycle, since a break
+    # in the samples is itself a large error, and a leaf on each from cycle 45
+    for s in range(SUBCARRIERS):
+        scenario.samples(s, 0, 480, STILL[s % 3])
+        scenario.marker(s, 45, True, 40 + s)
+
+    # locked bursts ended by a leaf change, an end with a restart one cycle later, a restart
+    # in the cycle before the lock falls, a plain end, an end with another leaf's start one
+    # cycle later and a disable
+    scenario.marker(0, 80, True, 48)
+    scenario.marker(0, 140, False)
+    scenario.marker(1, 80, False)
+    scenario.marker(1, 81, True, 41)
+    scenario.marker(1, 140, False)
+    scenario.samples(2, 90, 1, None)
+    scenario.marker(2, 96, True, 42)
+    scenario.marker(2, 140, False)
+    scenario.marker(4, 80, False)
+    scenario.marker(5, 80, False)
+    scenario.marker(5, 81, True, 49)
+    for s in (5, 6, 7):
+        scenario.marker(s, 440, False)
+    # subcarrier 3 holds its lock without samples across the disable, so that nothing after
+    # depends on the cycle of the write
+    scenario.samples(3, 80, 50, STILL[0], phase=80, valid=False)
+    scenario.write(90, 0x008, 0xF7)
+    scenario.read(LOST_READS["negative"], 0x024)
+
+    # losses on subcarriers 4 and 6, and a write that clears bit 4 while its leaf is still unlocked
+    scenario.write(170, 0x008, 0xFF)
+    scenario.marker(3, 210, True, 58)
+    scenario.marker(3, 350, False)
+    scenario.marker(4, 120, True, 44)
+    scenario.marker(4, 440, False)
+    scenario.samples(4, LOST_SET - 8, 90, None)
+    scenario.samples(6, LOST_OTHER - 8, 1, None)
+    scenario.read(LOST_READS["set"], 0x024)
+    scenario.write(290, 0x024, 0x10)
+    scenario.read(LOST_READS["clear"], 0x024)
+
+    # a threshold below every error: each locked leaf loses its lock; the dsp reset clears LOCK_LOST
+    scenario.write(LOST_THRESHOLD, 0x01C, LOCK_LOW_THRESHOLD)
+    scenario.read(LOST_READS["threshold"], 0x024)
+    scenario.read(LOST_READS["kept"], 0x024)
+    scenario.reset(LOST_RESET)
+    scenario.notes.append("subcarriers 0 to 5 end locked bursts by a leaf change, an end with a restart "
+                          "one cycle later, a restart in the cycle before the lock falls, a disable, a plain "
+                          "end and an end with another leaf's start one cycle later; subcarriers 4 and 6 "
+                          "lose their locks in cycles %d and %d, a LOCK write at line %d drops every lock, "
+                          "and a dsp reset on line %d clears LOCK_LOST"
+                          % (LOST_SET, LOST_OTHER, LOST_THRESHOLD, LOST_RESET))
+    scenario.notes.append("LOCK_LOST is read from lines %s"
+                          % ", ".join(str(line) for line in sorted(LOST_READS.values())))
+    return scenario
+
+
+def check_locklost(outputs, top):
+    wanted = {"negative": 0x00, "set": 0x50, "clear": 0x40, "threshold": 0xF0, "kept": 0xF0}
+    for label, line in LOST_READS.items():
+        values = set(top.sampled[line])
+        require(values == {wanted[label]}, "locklost: %s read gives %s" % (label, sorted(values)))
+    for s in range(SUBCARRIERS):
+        terms = trace_terms(top, s)
+        lost = [c for c, term in enumerate(terms) if term["lost"]]
+        if s < 4:
+            wanted_lost = lost == []
+        elif s in (4, 6):
+            wanted_lost = (len(lost) == 2 and lost[0] == (LOST_SET if s == 4 else LOST_OTHER)
+                           and lost[1] > LOST_THRESHOLD)
+        else:
+            wanted_lost = len(lost) == 1 and lost[0] > LOST_THRESHOLD
+        require(wanted_lost, "locklost: subcarrier %d sets LOCK_LOST in cycles %s" % (s, lost))
+        before = [c for c in range(70, 80) if terms[c]["live"]]
+        require(before == list(range(70, 80)), "locklost: subcarrier %d not locked before its change" % s)
+    require(top.read(0x024) == 0, "locklost: LOCK_LOST not cleared by the dsp reset")
+    # the restart on subcarrier 2 meets the fall of its lock: start_seen alone keeps the bit clear
+    terms = trace_terms(top, 2)
+    require(terms[97]["live"] and terms[98]["spine"] and terms[98]["sc_live"] and not terms[98]["sts_lock"]
+            and terms[98]["dif_leaf"] == terms[98]["sc_leaf"],
+            "locklost: the restart on subcarrier 2 misses the fall")
+
+
+CLEAR_LINE = 80
+
+
+def case_lockclear(table):
+    scenario = TopScenario(table, 200)
+    scenario.write(FIRST_WRITE, 0x01C, LOCK_SHORT)
+    # one zero row per subcarrier, so the losses fall in eight consecutive cycles
+    for s in range(SUBCARRIERS):
+        scenario.burst(s, 50 + s, 45 + s, 115 - s, STILL[s % 3], phase=45 + s)
+        scenario.samples(s, CLEAR_LINE - 3 + s, 1, None)
+    scenario.write(CLEAR_LINE, 0x024, 0xFF)
+    scenario.clear_line = CLEAR_LINE
+    scenario.notes.append("subcarrier s loses its lock in cycle %d + s; LOCK_LOST is cleared by a write "
+                          "started on line %d" % (CLEAR_LINE + 5, CLEAR_LINE))
+    return scenario
+
+
+def check_lockclear(outputs, top):
+    for s in range(SUBCARRIERS):
+        terms = trace_terms(top, s)
+        lost = [c for c, term in enumerate(terms) if term["lost"]]
+        require(lost == [CLEAR_LINE + 5 + s],
+                "lockclear: subcarrier %d sets LOCK_LOST in cycles %s" % (s, lost))
+
+
 TOP_CASES = [
     ("workload", case_workload, None, {"eight_starts": 1}),
     ("markers", case_markers, None, {"eight_starts": 2, "bypass": 1}),
@@ -363,6 +575,9 @@ TOP_CASES = [
     ("gating", case_gating, None, {"disable": 2, "enable": 2, "ignored": 1}),
     ("reset", case_reset, None, {"eight_starts": 2}),
     ("consecutive", case_consecutive, None, {"bypass": 17, "supersede": 52, "swap": 14, "save": 7}),
+    ("lock", case_lock, check_lock, {"swap": 3}),
+    ("locklost", case_locklost, check_locklost, {"disable": 1, "enable": 1, "keep": 2}),
+    ("lockclear", case_lockclear, check_lockclear, {}),
 ]
 
 
@@ -395,29 +610,74 @@ def subcarrier_fields(out, s):
     return (out.cmd_delay[s], out.cmd_freq[s], out.crx_lock[s], out.crx_freq[s])
 
 
+def read_lines(scenario):
+    return [line for line, cycle in enumerate(scenario.cycles) if cycle.read is not None]
+
+
+def clear_table(scenario, writes, ted):
+    """LOCK_LOST after the case for each cycle in which the clearing write can be performed."""
+    line = scenario.clear_line
+    records = []
+    for delay in range(1, WRITE_WINDOW + 1):
+        delays = {other: NOMINAL_DELAY for other in writes}
+        delays[line] = delay
+        _, registers, segment_cycles, top = run_top(scenario, delays, ted_symbols=ted, trace=True)
+        lost = sum(terms["lost"] << s for s, terms in enumerate(top.trace[line + delay - 1][1]))
+        records.append([line, segment_cycles[line] + delay - 1, dict(registers)[0x024], lost])
+    return records
+
+
 def generate_top(name, builder, checker, coverage, table, out_dir, ted):
     if name == "latency":
         tune_latency(table, ted)
+    if name == "lock":
+        tune_lock(table, ted)
     scenario = builder(table)
     for index in range(len(scenario.cycles) - 32, len(scenario.cycles)):
         cycle = scenario.cycles[index]
-        require(all(m is None for m in cycle.markers) and cycle.write is None,
+        require(all(m is None for m in cycle.markers) and cycle.write is None and cycle.read is None,
                 "%s: the last 32 lines must be idle" % name)
     writes = write_mask(scenario)
-    for first, second in zip(writes, writes[1:]):
-        require(second - first >= 40, "%s: writes closer than 40 cycles" % name)
-    outputs, registers, segment_cycles, top = run_top(scenario, ted_symbols=ted)
+    reads = read_lines(scenario)
+    resets = [line for line, cycle in enumerate(scenario.cycles) if cycle.reset]
+    for line in writes + reads:
+        require(line - max(reset for reset in resets if reset <= line) >= FIRST_WRITE,
+                "%s: register access on line %d, before the bus answers after the reset" % (name, line))
+    transfers = sorted(writes + reads)
+    for first, second in zip(transfers, transfers[1:]):
+        require(second - first >= 40, "%s: register accesses closer than 40 cycles" % name)
+    snapshots = dict.fromkeys(writes)
+    outputs, registers, segment_cycles, top = run_top(scenario, ted_symbols=ted, trace=True,
+                                                      snapshots=snapshots)
+    check_live_lock(top, name)
+    read_masks = {line: 0xFFFFFFFF for line in reads}
+    for line in reads:
+        for value in top.sampled[line]:
+            read_masks[line] &= ~(value ^ top.sampled[line][NOMINAL_DELAY - 1])
 
     masks = [0xFF] * len(outputs)
+    lock_masks = [0xFF] * len(outputs)
     register_masks = [0xFFFFFFFF if address != 0x020 else 0 for address, _ in registers]
     for delays in variant_delays(writes):
-        other, other_registers, _, _ = run_top(scenario, delays, ted_symbols=ted)
+        # a variant runs as the nominal one up to its first write of another delay
+        changed = [line for line in writes if delays[line] != NOMINAL_DELAY]
+        if not changed:
+            continue
+        other, other_registers, _, other_top = run_top(scenario, delays, ted_symbols=ted,
+                                                       resume=snapshots[changed[0]])
         for line, (mine, theirs) in enumerate(zip(outputs, other)):
+            if mine == theirs:
+                continue
             for s in range(SUBCARRIERS):
                 if subcarrier_fields(mine, s) != subcarrier_fields(theirs, s):
                     masks[line] &= ~(1 << s)
+                if mine.crx_lock[s] != theirs.crx_lock[s]:
+                    lock_masks[line] &= ~(1 << s)
         for index, ((_, value), (_, theirs)) in enumerate(zip(registers, other_registers)):
             register_masks[index] &= ~(value ^ theirs)
+        for line in reads:
+            for value in other_top.sampled[line]:
+                read_masks[line] &= ~(value ^ top.sampled[line][NOMINAL_DELAY - 1])
     # leaf and skew of a partition with no leaf loaded are not specified
     for index, (address, value) in enumerate(registers):
         if 0x060 <= address < 0x080 and not (value >> 23) & 1:
@@ -448,6 +708,33 @@ def generate_top(name, builder, checker, coverage, table, out_dir, ted):
     vectors.write_file(os.path.join(out_dir, "top_%s.regs" % name),
                        [HEADER, "address value mask, read after CTRL SNAP at the end"],
                        register_records)
+
+    # Further files, each a list of records ending in the sentinel:
+    #   .lockmask  line mask, for every line: the subcarriers whose crx_lock is compared even
+    #              where the .exp mask clears them (written where the two masks differ)
+    #   .reads     line address value mask: a read started with the line as a configuration
+    #              write is, its data compared under the mask
+    #   .clear     line cycle value same: LOCK_LOST at the end of the case when the write of
+    #              the line is performed in the cycle, and the bits set in that same cycle
+    if lock_masks != masks:
+        records = [[line, mask] for line, mask in enumerate(lock_masks)] + [[vectors.SENTINEL, 0]]
+        vectors.write_file(os.path.join(out_dir, "top_%s.lockmask" % name),
+                           [HEADER, "line mask: crx_lock compared where the .exp mask clears it"], records)
+    if reads:
+        records = [[line, scenario.cycles[line].read, top.sampled[line][NOMINAL_DELAY - 1], read_masks[line]]
+                   for line in reads]
+        records.append([vectors.SENTINEL, 0, 0, 0])
+        vectors.write_file(os.path.join(out_dir, "top_%s.reads" % name),
+                           [HEADER, "line address value mask: a read started with the line, as a "
+                            "configuration write is, compared under the mask"], records)
+    if scenario.clear_line is not None:
+        records = clear_table(scenario, writes, ted)
+        require(any(record[3] for record in records), "%s: no clear meets a set" % name)
+        records.append([vectors.SENTINEL, 0, 0, 0])
+        vectors.write_file(os.path.join(out_dir, "top_%s.clear" % name),
+                           [HEADER, "line cycle value same: the LOCK_LOST write started with the line "
+                            "and performed in the cycle leaves LOCK_LOST at the value; same holds the "
+                            "bits set in that cycle"], records)
     if name == "latency":
         measures = latency_measures(outputs, LATENCY_STEP)
         records = [list(m) for m in measures] + [[vectors.SENTINEL, 0, 0, 0, 0]]
diff --git a/model/selftest.py b/model/selftest.py
index 7414c08..f49c079 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -76,9 +76,11 @@ def detector_checks():
     return failures
 
 
-def run_check(directory):
-    result = subprocess.run([sys.executable, os.path.join(HERE, "check_cases.py"), "--dir", directory],
-                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
+def run_check(directory, model=HERE, only=()):
+    command = [sys.executable, os.path.join(model, "check_cases.py"), "--dir", directory]
+    if only:
+        command += ["--only"] + list(only)
+    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
     return result.returncode, result.stdout.strip().splitlines()[-1:]
 
 
@@ -101,8 +103,16 @@ def drop_last_line(path):
         handle.writelines(lines[:-1])
 
 
+def remove(path):
+    os.remove(path)
+
+
 CORRUPTIONS = [
     ("a command bit of the workload", "top_workload.exp", lambda p: corrupt_token(p, 700, 3, 1 << 30)),
+    ("a lock bit of the lock case", "top_lock.exp", lambda p: corrupt_token(p, 106, 4, 0x04)),
+    ("a LOCK_LOST read", "top_locklost.reads", lambda p: corrupt_token(p, 2, 2, 0x40)),
+    ("a LOCK_LOST end value", "top_lockclear.clear", lambda p: corrupt_token(p, 9, 2, 0x10)),
+    ("the lock mask file", "top_locklost.lockmask", remove),
     ("a lock bit of the reset case", "top_reset.exp", lambda p: corrupt_token(p, 600, 4, 0x10)),
     ("a start marker of the back-to-back case", "top_backtoback.stim", lambda p: corrupt_token(p, 90, 5, 4)),
     ("a partition skew", "sc_context.exp", lambda p: corrupt_token(p, 500, 12, 1)),
@@ -111,6 +121,60 @@ CORRUPTIONS = [
 ]
 
 
+# Lock indication mutants of the model, each an edit of top.py that the lock
+# cases must reject
+LOCK_CASES = ("top_lock", "top_locklost", "top_lockclear")
+MUTANTS = [
+    ("the spine copy of release 1.0", "self.lock_early[s] = live", "self.lock_early[s] = out.sts_lock"),
+    ("no master term", "and loaded and master)", "and loaded)"),
+    ("no loaded term", "and loaded and master)", "and master)"),
+    ("a refresh counted one cycle late", "master = bool(self.leaf_master[s]) or refresh",
+     "master = bool(self.leaf_master[s])"),
+    ("a start that keeps the master flag", "self.leaf_master[s] = 0", "pass"),
+    ("no start_seen term", "and not self.start_seen[s]\n", "\n"),
+    ("a clear that wins over a set", "if bit(data, s) and not self.lost[s]:", "if bit(data, s):"),
+    ("a clear of every bit", "if bit(data, s) and not self.lost[s]:", "if not self.lost[s]:"),
+    ("LOCK_LOST read at another offset", "if address == 0x024:\n            return",
+     "if address == 0x028:\n            return"),
+    ("LOCK_LOST kept over a dsp reset", "self.lock_lost = [0] * SUBCARRIERS",
+     "self.lock_lost = getattr(self, \"lock_lost\", [0] * SUBCARRIERS)"),
+    ("lock registers held while the gate is not ON",
+     "            self.crx_lock[s] = self.lock_early[s]\n            self.lock_early[s] = live\n"
+     "            if not on[s]:\n                continue\n",
+     "            if not on[s]:\n                continue\n"
+     "            self.crx_lock[s] = self.lock_early[s]\n            self.lock_early[s] = live\n"),
+]
+
+
+def mutant_checks(directory):
+    failures = []
+    root = os.path.dirname(HERE)
+    for label, old, new in MUTANTS:
+        scratch = tempfile.mkdtemp(prefix="mutant.")
+        try:
+            model = os.path.join(scratch, "model")
+            shutil.copytree(HERE, model, ignore=shutil.ignore_patterns("__pycache__"))
+            os.makedirs(os.path.join(scratch, "rtl", "pkg"))
+            shutil.copy(os.path.join(root, "rtl", "pkg", "tracker_pkg.sv"),
+                        os.path.join(scratch, "rtl", "pkg"))
+            path = os.path.join(model, "tracker_model", "top.py")
+            with open(path) as handle:
+                text = handle.read()
+            if text.count(old) != 1:
+                print("mutant %s: FAIL, its text is not found once in top.py" % label)
+                failures.append("mutant %s no longer applies" % label)
+                continue
+            with open(path, "w") as handle:
+                handle.write(text.replace(old, new))
+            status, last = run_check(directory, model, LOCK_CASES)
+        finally:
+            shutil.rmtree(scratch)
+        print("mutant %s: exit %d %s" % (label, status, " ".join(last)))
+        if status != 1 or not last or not last[0].startswith("CHECK FAIL"):
+            failures.append("mutant %s not detected" % label)
+    return failures
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument("--dir", default=os.path.join(os.path.dirname(HERE), "tests", "cases"))
@@ -137,6 +201,8 @@ def main():
         if status == 0:
             failures.append("corruption of %s not detected" % label)
 
+    failures += mutant_checks(args.dir)
+
     if failures:
         print("SELFTEST FAIL")
         return 1
diff --git a/model/tracker_model/scenario.py b/model/tracker_model/scenario.py
index ac35eda..0f8d90a 100644
--- a/model/tracker_model/scenario.py
+++ b/model/tracker_model/scenario.py
@@ -1,5 +1,6 @@
 """Stimulus builders and runners for top-level and partition-level cases."""
 
+import copy
 from dataclasses import dataclass, field
 
 from .partition import CMD_NONE, Partition, PartitionConfig, PartitionInputs
@@ -8,7 +9,7 @@ from .top import SUBCARRIERS, Top, TopInputs
 
 WRITE_WINDOW = 20
 NOMINAL_DELAY = 10
-REGISTER_ADDRESSES = ([0x000, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020]
+REGISTER_ADDRESSES = ([0x000, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024]
                       + [0x040 + 4 * s for s in range(SUBCARRIERS)]
                       + [0x060 + 4 * s for s in range(SUBCARRIERS)])
 
@@ -37,6 +38,7 @@ class TopCycle:
     markers: list = field(default_factory=lambda: [None] * SUBCARRIERS)
     reset: bool = False
     write: tuple = None
+    read: int = None
 
 
 class TopScenario:
@@ -45,6 +47,7 @@ class TopScenario:
         self.cycles = [TopCycle() for _ in range(length)]
         self.cycles[0].reset = True
         self.notes = []
+        self.clear_line = None
 
     def extend(self, length):
         while len(self.cycles) < length:
@@ -77,6 +80,12 @@ class TopScenario:
         assert self.cycles[cycle].write is None
         self.cycles[cycle].write = (address, data)
 
+    def read(self, cycle, address):
+        """A register read started with this line, as the bench starts a write."""
+        self.extend(cycle + 1)
+        assert self.cycles[cycle].write is None and self.cycles[cycle].read is None
+        self.cycles[cycle].read = address
+
     def reset(self, cycle):
         self.extend(cycle + 1)
         self.cycles[cycle].reset = True
@@ -94,16 +103,38 @@ class TopScenario:
         return inp
 
 
-def run_top(scenario, delays=None, ted_symbols=4, settle=64):
-    """Run a scenario; delays maps the line of each write to its effect delay."""
-    top = Top(ted_symbols)
-    pending = {}
-    outputs = []
-    segment_cycles = []
-    for line, cycle in enumerate(scenario.cycles):
+def run_top(scenario, delays=None, ted_symbols=4, settle=64, trace=False, snapshots=None, resume=None):
+    """Run a scenario; delays maps the line of each write to its effect delay.
+
+    A write of delay d on line L is performed in cycle L + d - 1 and a read of
+    delay d samples in cycle L + d - 1; top.sampled gives, for the line of each
+    read, the value for every delay from 1 to WRITE_WINDOW. The state before
+    each line named in snapshots is stored there, and resume starts a run from
+    such a state."""
+    if resume is None:
+        top = Top(ted_symbols)
+        top.sampled = {}
+        first_line, pending, outputs, segment_cycles = 0, {}, [], []
+    else:
+        first_line, top, pending, outputs, segment_cycles = resume
+        top, pending = copy.deepcopy(top), copy.deepcopy(pending)
+        outputs, segment_cycles = list(outputs), list(segment_cycles)
+    if trace:
+        top.trace = []
+    for line in range(first_line, len(scenario.cycles)):
+        cycle = scenario.cycles[line]
+        if snapshots is not None and line in snapshots:
+            kept_trace, top.trace = top.trace, None
+            snapshots[line] = (line, copy.deepcopy(top), copy.deepcopy(pending), list(outputs),
+                               list(segment_cycles))
+            top.trace = kept_trace
         if cycle.reset and line > 0:
             top.reset()
             pending = {}
+        for first in range(max(0, line - WRITE_WINDOW + 1), line + 1):
+            address = scenario.cycles[first].read
+            if address is not None:
+                top.sampled.setdefault(first, []).append(top.read(address))
         if cycle.write is not None:
             delay = NOMINAL_DELAY if delays is None else delays.get(line, NOMINAL_DELAY)
             pending.setdefault(line + delay, []).append(cycle.write)
diff --git a/model/tracker_model/top.py b/model/tracker_model/top.py
index c858a27..151edf0 100644
--- a/model/tracker_model/top.py
+++ b/model/tracker_model/top.py
@@ -70,6 +70,7 @@ class Top:
         self.master_sram = [generator.getrandbits(64) for _ in range(LEAVES)]
         self.partitions = [Partition(ted_symbols, seed * 100 + s) for s in range(SUBCARRIERS)]
         self.events = {}
+        self.trace = None
         self.reset()
 
     def count(self, name):
@@ -102,6 +103,11 @@ class Top:
         self.delay2 = None
         self.held_phase = [0] * SUBCARRIERS
         self.held_freq = [0] * SUBCARRIERS
+        self.held_leaf = [None] * SUBCARRIERS
+        self.leaf_master = [0] * SUBCARRIERS
+        self.start_seen = [0] * SUBCARRIERS
+        self.lock_lost = [0] * SUBCARRIERS
+        self.lost = [0] * SUBCARRIERS
         self.sum_delay = [0] * SUBCARRIERS
         self.sum_freq = [0] * SUBCARRIERS
         self.lock_early = [0] * SUBCARRIERS
@@ -137,6 +143,11 @@ class Top:
         elif address == 0x01C:
             cfg.lock_thresh = data & 0xFFF
             cfg.lock_count = (data >> 16) & 0xFF
+        elif address == 0x024:
+            # the write is performed in the cycle just stepped, whose set wins
+            for s in range(SUBCARRIERS):
+                if bit(data, s) and not self.lost[s]:
+                    self.lock_lost[s] = 0
 
     def read(self, address):
         cfg = self.cfg
@@ -160,6 +171,8 @@ class Top:
             return cfg.lock_thresh | cfg.lock_count << 16
         if address == 0x020:
             return self.cycle_snap
+        if address == 0x024:
+            return sum(self.lock_lost[s] << s for s in range(SUBCARRIERS))
         if 0x040 <= address < 0x060:
             return self.symbol_snap[(address - 0x040) // 4]
         if 0x060 <= address < 0x080:
@@ -306,20 +319,46 @@ class Top:
             self.master_flags[write[0]] = 1
 
         # command builder
+        terms = []
         for s in range(SUBCARRIERS):
-            phase, freq = self.held_phase[s], self.held_freq[s]
-            if write is not None and self.sc_live[s] and self.sc_leaf[s] == write[0]:
-                phase, freq = write[1][0], write[1][1]
+            out = outs[s]
+            phase, freq, held = self.held_phase[s], self.held_freq[s], self.held_leaf[s]
+            refresh = write is not None and bool(self.sc_live[s]) and self.sc_leaf[s] == write[0]
+            if refresh:
+                phase, freq, held = write[1][0], write[1][1], write[0]
+
+            # live-leaf lock and its loss, from this cycle's terms
+            loaded = bool(out.dif_valid) and out.dif_leaf == self.sc_leaf[s]
+            master = bool(self.leaf_master[s]) or refresh
+            live = int(bool(out.sts_lock) and bool(self.sc_live[s]) and loaded and master)
+            self.lost[s] = int(bool(self.lock_early[s]) and not self.start_seen[s]
+                               and bool(self.sc_live[s]) and loaded and not out.sts_lock)
+            if self.trace is not None:
+                terms.append(dict(sc_live=self.sc_live[s], sc_leaf=self.sc_leaf[s], dif_valid=out.dif_valid,
+                                  dif_leaf=out.dif_leaf, sts_lock=out.sts_lock, refresh=int(refresh),
+                                  leaf_master=self.leaf_master[s], live=live, lost=self.lost[s],
+                                  spine=self.lock_early[s], held=held))
+            if self.lost[s]:
+                self.lock_lost[s] = 1
+            if start[s] and self.marker_leaf[s] != self.sc_leaf[s]:
+                self.leaf_master[s] = 0
+            elif refresh:
+                self.leaf_master[s] = 1
+            self.start_seen[s] = int(start[s])
+
+            # the lock registers load in every gate state, so that they fall with sc_live
+            self.crx_lock[s] = self.lock_early[s]
+            self.lock_early[s] = live
             if not on[s]:
                 continue
             self.cmd_delay[s] = self.sum_delay[s]
             self.cmd_freq[s] = self.sum_freq[s]
             self.crx_freq[s] = self.sum_freq[s] >> 5
-            self.crx_lock[s] = self.lock_early[s]
-            self.held_phase[s], self.held_freq[s] = phase, freq
-            self.sum_delay[s] = wrap(phase + outs[s].dif_delay, 24)
-            self.sum_freq[s] = wrap(freq + outs[s].dif_freq, 24)
-            self.lock_early[s] = outs[s].sts_lock
+            self.held_phase[s], self.held_freq[s], self.held_leaf[s] = phase, freq, held
+            self.sum_delay[s] = wrap(phase + out.dif_delay, 24)
+            self.sum_freq[s] = wrap(freq + out.dif_freq, 24)
+        if self.trace is not None:
+            self.trace.append((self.cycle, terms))
 
         # partitions, clocked while their gate is open
         part_cfg = cfg.partition()
diff --git a/model/tracker_model/vectors.py b/model/tracker_model/vectors.py
index 36e8cb0..ba2946e 100644
--- a/model/tracker_model/vectors.py
+++ b/model/tracker_model/vectors.py
@@ -11,6 +11,9 @@ TOP_STIM_TOKENS = 17
 TOP_EXP_TOKENS = 6
 SC_STIM_TOKENS = 14
 SC_EXP_TOKENS = 13
+LOCK_MASK_TOKENS = 2
+READ_TOKENS = 4
+CLEAR_TOKENS = 4
 
 
 def line_of(tokens):
