--- a/model/vd_model.py
+++ b/model/vd_model.py
@@ -84,7 +84,8 @@
 
 
 def clamp_error(difference):
-    return max(-128, min(127, difference))
+    # Symmetric, so the code 1000_0000 never leaves a tap
+    return max(-127, min(127, difference))
 
 
 def ring_word(target):
@@ -169,6 +170,7 @@
         self.error0 = 0
         self.error1 = 0
         self.tag = -1
+        self.differences = (0, 0)
 
     def word(self):
         return (self.valid << 18) | (self.bits << 16) | ((self.error1 & 0xFF) << 8) | (self.error0 & 0xFF)
@@ -292,8 +294,8 @@
                 tap.tag = self.tag_line[-(8 + tap.depth)]
                 tap.valid = 1
                 tap.bits = tap.rebuild_bits
-                tap.error0 = clamp_error(y0 - tap.rebuild_levels[0])
-                tap.error1 = clamp_error(y1 - tap.rebuild_levels[1])
+                tap.differences = (y0 - tap.rebuild_levels[0], y1 - tap.rebuild_levels[1])
+                tap.error0, tap.error1 = (clamp_error(difference) for difference in tap.differences)
             else:
                 tap.valid = 0
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -32,6 +32,15 @@
 # Level 0 is +96, so every sample 0 lies 65 to 128 eighths below it.
 RAISED_TARGET = (-24, -24, -24, -24)
 
+# Error clamp probes at NEGATIVE_TARGET, where level 0 is +128. Each pair is followed by a gap of
+# SURVIVOR_STEPS clocks, so every tap decides it from the best state right after it. The lead-in
+# pairs leave every tap with decisions of 0 and a context of 0, and each probe is then rebuilt at
+# level 0, for differences of -128, -129 and -160. A pair at the positive rail goes before each
+# probe, so that every error register holds -97 and changes at the probe.
+CLAMP_LEAD_IN = ((-32, -32),) * 6
+CLAMP_SEPARATOR = (31, 31)
+CLAMP_PROBES = ((0, -32), (-32, 0), (-1, -1))
+
 RESET_LINES = 8
 TRANSFER_LINES = 8
 DRAIN_CLOCKS = 60
@@ -175,6 +184,7 @@
         stats = {
             "latency": {name: set() for name in vd.TAP_NAMES},
             "outputs": {name: 0 for name in vd.TAP_NAMES},
+            "differences": {name: [] for name in vd.TAP_NAMES},
             "accepted": 0,
             "switch_edges": [],
             "load_edges": [],
@@ -194,6 +204,7 @@
                 if tap.valid:
                     stats["outputs"][name] += 1
                     stats["latency"][name].add(index - tap.tag)
+                    stats["differences"][name].append((tap.tag, index, *tap.differences))
             if detector.switches != state["switches"]:
                 stats["switch_edges"].append(index)
             if detector.loads != state["loads"]:
@@ -607,6 +618,34 @@
                       f"{len(bit1 & shown)} of the {len(bit1)} faults of bit 1")
 
 
+# Error clamp probes
+
+def check_clamp_probes(case):
+    """Every tap rebuilds the probes and the pairs before them at level 0, and each error output meets -128 and less."""
+    level = vd.target_levels(NEGATIVE_TARGET)[0]
+    shown = []
+    for name in vd.TAP_NAMES:
+        outputs = {tag: (edge, d0, d1) for tag, edge, d0, d1 in case.stats["differences"][name]}
+        edges = []
+        for line, (y0, y1) in case.clamp_pairs:
+            assert line in outputs, f"{case.kit} {case.name}: no {name} output for the pair at line {line}"
+            edge, d0, d1 = outputs[line]
+            assert (d0, d1) == (y0 - level, y1 - level), \
+                f"{case.kit} {case.name}: {name} rebuilds the pair at line {line} with differences {d0}, {d1}"
+            if (y0, y1) in CLAMP_PROBES:
+                edges.append(edge)
+        for output in (0, 1):
+            differences = [entry[2 + output] for entry in case.stats["differences"][name]]
+            assert -128 in differences and min(differences) < -128, \
+                f"{case.kit} {case.name}: {name}_error{output} never meets a difference of -128 and one below"
+        shown.append(f"{name} at edges {', '.join(str(edge) for edge in edges)}")
+    probes = ", ".join(f"({y0 / 8}, {y1 / 8}) at line {line}" for line, (y0, y1) in case.clamp_pairs
+                       if (y0, y1) in CLAMP_PROBES)
+    case.facts.append(f"taps all -4.0 again, then pairs each followed by {case.steps} idle clocks, first "
+                      f"{len(CLAMP_LEAD_IN)} at (-4.0, -4.0), then {probes}, each after one at (3.875, 3.875), all "
+                      f"rebuilt at level 0 (+16.0) by every tap (probes: {'; '.join(shown)})")
+
+
 # The cases
 
 def traffic_start(case, update_line):
@@ -819,7 +858,12 @@
     case.ring_until(fifth - 24)
     fifth = case.ring_load(RAISED_TARGET)
     end = traffic_start(case, fifth) + 300
-    case.plan(end + 100)
+    sixth = case.ring_line_at_core(end)
+    case.ring_until(sixth - 24)
+    sixth = case.ring_load(NEGATIVE_TARGET)
+    probe_begin = traffic_start(case, sixth)
+    probe_pairs = CLAMP_LEAD_IN + tuple(pair for probe in CLAMP_PROBES for pair in (CLAMP_SEPARATOR, probe))
+    case.plan(probe_begin + len(probe_pairs) * (case.steps + 1) + 100)
     case.mutants.append("square0_level3_saturates_at_247")
     case.mutants.append("square0_level0_difference6_stuck_high")
 
@@ -839,6 +883,15 @@
             case.core_pair(samples=(case.rng.choice((-32, 31)), case.rng.choice((-32, 31))))
         else:
             case.core_pair(samples=(case.random_sample(), case.random_sample()))
+
+    # error clamp probes
+    case.core_until(probe_begin)
+    case.clamp_pairs = []
+    for number, samples in enumerate(probe_pairs):
+        if number >= len(CLAMP_LEAD_IN):
+            case.clamp_pairs.append((len(case.core), samples))
+        case.core_pair(samples=samples)
+        case.core_idle(case.steps)
     case.finish()
     case.facts.append("taps all -4.0, all 3.875, alternating, (-4.0, -4.0, 3.875, 0), then all -3.0 with sample 0 "
                       "at -4.0 to -3.0, samples at -4.0 and 3.875")
@@ -1146,6 +1199,8 @@
             f"{case.name}: load at core edge {edge} follows no ring_update"
     if case.name == "gaps":
         check_row_probes(case)
+    if case.name == "extremes":
+        check_clamp_probes(case)
     if case.name == "ring_reset":
         assert stats["final_target"] == SECOND_TARGET
         assert len(stats["load_edges"]) == 3, stats["load_edges"]
@@ -1367,7 +1422,8 @@
     parser.add_argument("--steps", type=int, default=None, help="SURVIVOR_STEPS (default: rtl/vd_pkg.sv or 24)")
     parser.add_argument("--kit", choices=sorted(KITS) + sorted(MINIMUM_RATIO_KITS), action="append")
     parser.add_argument("--case", choices=sorted(CASES), action="append")
-    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
+    release_folder = ROOT / "tests" / "cases"
+    parser.add_argument("--out", type=Path, default=release_folder)
     args = parser.parse_args()
     steps = args.steps or vd.survivor_steps(ROOT)
     kits = args.kit or list(KITS) + list(MINIMUM_RATIO_KITS)
@@ -1407,7 +1463,9 @@
                                       "accepted": stats["accepted"], "deep": stats["outputs"]["deep"],
                                       "facts": case.facts}
 
-    if set(names) == set(CASES) and set(kits) == set(KITS) | set(MINIMUM_RATIO_KITS):
+    # Another folder, such as an ECO's, keeps a README of its own.
+    complete = set(names) == set(CASES) and set(kits) == set(KITS) | set(MINIMUM_RATIO_KITS)
+    if complete and args.out.resolve() == release_folder.resolve():
         (args.out / "README.rst").write_text(readme(list(KITS), summaries, steps, chains))
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -35,7 +35,7 @@
 
 
 def saturate(difference):
-    return max(-128, min(127, difference))
+    return max(-127, min(127, difference))
 
 
 class Channel:
@@ -316,7 +316,38 @@
                 assert error0 == saturate(y0 - table[8 * b0 + 4 * newest + 2 * older + oldest])
                 assert error1 == saturate(y1 - table[8 * b1 + 4 * b0 + 2 * newest + older])
                 seen.update((error0, error1))
-    assert {127, -128} <= seen, "saturation was not reached both ways"
+    assert {127, -127} <= seen, "saturation was not reached both ways"
+    assert -128 not in seen, "an error of -128 left a tap"
+
+
+def test_differences_of_minus128_and_below_give_minus127():
+    # Every pair is followed by a gap as long as the deep tap, so each tap decides it from the best
+    # state right after it. At the rails this leaves level 0 (+128) in every tap's context.
+    target = (-32, -32, -32, -32)
+    core = prologue()
+    samples = [(-32, -32)] * 6 + [(0, -32), (-32, 0), (-1, -1), (0, 0)]
+    for pair in samples:
+        core.append(vd.core_line(1, 1, *pair))
+        core += [vd.core_line(1, 0, 0, 0)] * STEPS
+    core += [vd.core_line(1, 0, 0, 0)] * 40
+    outputs, _, _ = run(core, ring_program([(FIRST_UPDATE, target)], 60))
+    table = levels_of(target)
+    for name in vd.TAP_NAMES:
+        decided = []
+        differences = ([], [])
+        for number, (_, b0, b1, error0, error1) in enumerate(outputs[name]):
+            decided += [b0, b1]
+            if number < 2:
+                continue
+            newest, older, oldest = decided[-3], decided[-4], decided[-5]
+            y0, y1 = samples[number + 2]
+            difference0 = y0 - table[8 * b0 + 4 * newest + 2 * older + oldest]
+            difference1 = y1 - table[8 * b1 + 4 * b0 + 2 * newest + older]
+            assert (error0, error1) == (saturate(difference0), saturate(difference1)), f"{name}: pair {number + 2}"
+            differences[0].append(difference0)
+            differences[1].append(difference1)
+        for output, values in enumerate(differences):
+            assert -128 in values and min(values) < -128, f"{name}_error{output}: differences {values}"
 
 
 def test_unknown_power_up_state_is_never_checked():
@@ -444,6 +475,10 @@
     vd.RING_BITS = 23
 
 
+def mutant_clamp_at_minus128():
+    vd.clamp_error = lambda difference: max(-128, min(127, difference))
+
+
 MUTANTS = {name[len("mutant_"):]: value for name, value in globals().items() if name.startswith("mutant_")}
 
 
@@ -467,7 +502,7 @@
 
 
 def with_mutant(name):
-    saved = {key: getattr(vd, key) for key in ("metric_less", "pick_candidate", "RING_BITS")}
+    saved = {key: getattr(vd, key) for key in ("metric_less", "pick_candidate", "RING_BITS", "clamp_error")}
     saved_methods = {key: getattr(vd.Detector, key) for key in ("_handshake_edge", "core_edge")}
     MUTANTS[name]()
     try:
