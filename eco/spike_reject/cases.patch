--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -1116,6 +1116,249 @@
 }
 
 
+# Release 1.4: runs that play a released case exactly as written and then test CTRL.SPIKE_REJECT.
+# The released end step gives way to a quiet check of the same length, the new steps and an end.
+
+from mpe_model import EVENT_DROP  # noqa: E402
+
+SPIKE_REJECT = 4
+
+# A CTRL write that sets the bit lands in phase 7, 8 or 9 when it is first seen by the sample
+# before a spike's end, by the end or by the sample after. A write that clears it takes 10 to 12.
+PHASE_BEFORE_END = 7
+PHASE_CLEAR = 10
+
+# With res_ready low from an empty result path, 13 events wait: eight and the first word of a
+# ninth in the result queue's 16 words and its output register, the ninth's second word in the
+# packetizer's output register, and four in the event queue. The 14th is dropped.
+EVENT_ROOM = 13
+
+# pulse shapes as values of s, None for an invalid sample, with PULSE_HI 1000 and PULSE_LO 500
+SPIKE = (1300, 100)
+SPIKE_GAPPED = (1300, None, None, 100)
+SPIKE_AT_LO = (1300, 499)
+SPIKE_TWICE = (1300, 100, 1300, 100)
+PAIR = (1300, 1400, 100)
+PAIR_GAPPED = (1300, None, 800, None, 100)
+PAIR_AT_LO = (1300, 500, 100)
+LONG = (1300, 1700, 1900, 1500, 1200, 100)
+SHAPES = (SPIKE, PAIR, SPIKE_GAPPED, PAIR_GAPPED, SPIKE_AT_LO, PAIR_AT_LO, SPIKE_TWICE, LONG, SPIKE)
+
+
+def extended(released, name):
+    case = released()
+    if case.steps[-1] != (OP_END, 0, 0, 0):
+        raise ModelError("%s does not finish with its end step" % case.name)
+    case.steps.pop()
+    case.name = name
+    case.step(OP_QUIET, 0, 200)
+    return case
+
+
+def spike_setup(case, origin, ctrl, baseline=200):
+    for name, value in (("BASELINE", baseline), ("PULSE_HI", 1000), ("PULSE_LO", 500), ("ORIGIN", origin),
+                        ("BIN_SHIFT", 16), ("CTRL", ctrl)):
+        case.write(name, value)
+
+
+def train(origin, shapes, spacing=16, baseline=200, first_bin=100):
+    """One shape every spacing cycles at a quarter bin a cycle, the rest of each slot low."""
+    cycles = []
+    invalid = 0
+    for shape in shapes:
+        for value in list(shape) + [100] * (spacing - len(shape)):
+            position = (origin + fixed(first_bin + 0.25 * len(cycles))) & MASK48
+            if value is None:
+                # data that would hold or end the pulse, were it valid
+                cycles.append((0, baseline + (1400, 100)[invalid % 2], position, fixed(0.25)))
+                invalid += 1
+            else:
+                cycles.append((1, baseline + value, position, fixed(0.25)))
+    return path(cycles)
+
+
+def stalled_stream(case, entries):
+    """Samples with res_ready low from an empty result path, events past the room dropped."""
+    if case.model.events:
+        raise ModelError("events pending before a stall")
+    case.step(OP_RES_READY, 0)
+    start, count = case.add_stim(entries)
+    case.step(OP_STREAM, 0, start, count)
+    for entry in entries:
+        case.model.step(*entry)
+        case.model.packet_path_open = len(case.model.events) < EVENT_ROOM
+    case.model.packet_path_open = True
+    case.step(OP_WAIT_STREAM)
+    case.step(OP_WAIT_CORE, 0, 64)
+    case.model.idle()
+    case.step(OP_RES_READY, 1)
+    case.expect_events()
+
+
+def spike_landings(case, origin, old, new, first_phase, attempts=8):
+    """Writes of CTRL from old to new aimed at the sample before a spike's end, at its end and
+    after it. Each attempt ends in a core reset, because the number of events, and so every
+    later event number, depends on the landing."""
+    wanted = (1 << first_phase) | (1 << (first_phase + 1)) | (1 << (first_phase + 2))
+    lead, window, period = 40, 32, 4
+    values = [100] * lead + [(1300, 100, 100, 100)[k % period] for k in range(window + 2 * period)]
+    phases = [0] * len(values)
+    for k in range(1, len(values) - 1):
+        if values[k - 1] == 1300:
+            phases[k - 1], phases[k], phases[k + 1] = first_phase, first_phase + 1, first_phase + 2
+    cycles = [(1, 200 + value, (origin + fixed(100 + 0.25 * k)) & MASK48, fixed(0.25))
+              for k, value in enumerate(values)]
+    case.step(OP_PHASES, wanted)
+    skips = []
+    for attempt in range(attempts):
+        if attempt:
+            skips.append(case.step(OP_SKIP, wanted, 0))
+        case.write("CTRL", old)
+        case.landing(path(cycles), command_words(OP_WRITE, ADDRESS["CTRL"], new), lead, window,
+                     phases=phases[lead:lead + window])
+        case.read("CTRL")
+        case.reset(CORE)
+        case.read("CTRL")
+        spike_setup(case, origin, old)
+    require = case.step(OP_REQUIRE, wanted)
+    for index in skips:
+        op, a, _, c = case.steps[index]
+        case.steps[index] = (op, a, require - index - 1, c)
+
+
+def case_config_spike():
+    case = extended(case_config, "config_spike")
+    origin = fixed(10.0)
+
+    # read back, and the bit with EVENT_EN clear: no event and no count
+    for value in (7, 5, 4):
+        case.write("CTRL", value)
+        case.read("CTRL")
+    spike_setup(case, origin, SPIKE_REJECT)
+    case.stream(train(origin, SHAPES))
+    case.read("EVENT_DROPS")
+    case.read("STATUS")
+
+    # A core reset clears the bit, and spikes are reported again. The reset comes in the middle
+    # of a pulse, which the detector must forget.
+    case.write("CTRL", 2 | SPIKE_REJECT)
+    case.stream(train(origin, [SPIKE, SPIKE_GAPPED, (1300, 1400, 1500, 1600)], spacing=4))
+    case.reset(CORE)
+    case.read("CTRL")
+    spike_setup(case, origin, 2)
+    case.stream(train(origin, SHAPES))
+    case.write("CTRL", 2 | SPIKE_REJECT)
+    case.read("CTRL")
+    case.stream(train(origin, SHAPES + SHAPES[::-1], spacing=12))
+    case.write("CTRL", 3 | SPIKE_REJECT)
+    case.stream(train(origin, SHAPES, spacing=9))
+    case.read("EVENT_DROPS")
+    case.read("STATUS")
+    case.end()
+    return case
+
+
+def case_latency_spike():
+    case = extended(case_latency, "latency_spike")
+    origin = fixed(0.0)
+    spike_setup(case, origin, 2)
+    spike_landings(case, origin, 2, 2 | SPIKE_REJECT, PHASE_BEFORE_END)
+    case.write("CTRL", 2 | SPIKE_REJECT)
+    spike_landings(case, origin, 2 | SPIKE_REJECT, 2, PHASE_CLEAR)
+    case.stream(train(origin, SHAPES))
+    case.end()
+    return case
+
+
+def case_turnaround_spike():
+    case = extended(case_turnaround, "turnaround_spike")
+    origin = fixed(-50.0)
+    spike_setup(case, origin, 2 | SPIKE_REJECT)
+    case.write("STATUS", EVENT_DROP)
+    case.write("EVENT_DROPS", 0)
+    spikes = [SPIKE, SPIKE_GAPPED, SPIKE_TWICE]
+
+    # the event queue full: one more pulse than the room is dropped, the spikes behind it are not
+    stalled_stream(case, train(origin, [PAIR] * (EVENT_ROOM + 1) + spikes, spacing=24))
+    case.read("EVENT_DROPS")
+    case.read("STATUS")
+    case.write("STATUS", EVENT_DROP)
+    case.write("EVENT_DROPS", 0)
+
+    # spikes alone at the full queue leave EVENT_DROPS and STATUS.EVENT_DROP clear
+    stalled_stream(case, train(origin, [PAIR] * EVENT_ROOM + spikes, spacing=24))
+    case.read("EVENT_DROPS")
+    case.read("STATUS")
+
+    # pulses dropped between spikes count alone
+    stalled_stream(case, train(origin, [PAIR] * EVENT_ROOM + [SPIKE, LONG, SPIKE_TWICE, PAIR_GAPPED, SPIKE],
+                               spacing=24))
+    case.read("EVENT_DROPS")
+    case.read("STATUS")
+    case.write("STATUS", EVENT_DROP)
+    case.write("EVENT_DROPS", 0)
+
+    # with the bit clear the same spikes are dropped and counted
+    case.write("CTRL", 2)
+    stalled_stream(case, train(origin, [PAIR] * EVENT_ROOM + spikes, spacing=24))
+    case.read("EVENT_DROPS")
+    case.read("STATUS")
+    case.stream(train(origin, (SPIKE, PAIR)))
+    case.end()
+    return case
+
+
+def case_fab_reset_spike():
+    case = extended(case_fab_reset, "fab_reset_spike")
+    origin = fixed(50.0)
+    case.write("CTRL", 3 | SPIKE_REJECT)
+    case.write("STATUS", 0x1F)
+    case.write("EVENT_DROPS", 0)
+
+    # Spikes alone, and then spikes and pulses of two samples, end while the packet path is in
+    # reset. The windows are those of the released run.
+    for spikes_inside, pairs_inside in (((495, 505, 515, 525, 535), ()), ((500, 520), (510, 530))):
+        spikes = set(spikes_inside) | {300, 620, 700, 760}
+        pairs = set(pairs_inside) | {200, 400, 800}
+        cycles = []
+        for k in range(900):
+            high = k + 1 in spikes or k + 1 in pairs or k + 2 in pairs
+            cycles.append((1, 2500 if high else 300, (origin + fixed(500 + k * 0.25)) & MASK48, fixed(0.25)))
+        entries = path(cycles)
+        start, count = case.add_stim(entries)
+        case.step(OP_STREAM, 0, start, count)
+        at = 480
+        case.step(OP_WAIT_SEQ, 0, case.model.seq + at)
+        case.step(OP_RESET, FAB, 113, 0)
+        case.parser.reset()
+        samples = 0
+        for entry in entries:
+            if entry[0]:
+                inside = at + 10 <= samples < at + 60
+                unsure = (at - 50 <= samples < at + 10) or (at + 60 <= samples < at + 140)
+                if unsure and (samples in spikes or samples in pairs):
+                    raise ModelError("pulse ends near the reset edge")
+                case.model.packet_path_open = not inside
+            case.model.step(*entry)
+            samples += entry[0]
+        case.model.packet_path_open = True
+        case.step(OP_WAIT_STREAM)
+        case.gap()
+        case.read("EVENT_DROPS")
+        case.read("STATUS")
+    case.read("CTRL")
+    case.end()
+    return case
+
+
+CASES.update({
+    "config_spike": case_config_spike,
+    "latency_spike": case_latency_spike,
+    "turnaround_spike": case_turnaround_spike,
+    "fab_reset_spike": case_fab_reset_spike,
+})
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("names", nargs="*", default=sorted(CASES))
--- a/tests/cases/gen_quad_cases.py
+++ b/tests/cases/gen_quad_cases.py
@@ -218,6 +218,23 @@
 QUAD_CASES.update({"quad_corners_%d" % copy: functools.partial(case_quad_corners, copy) for copy in range(QUAD_COPIES)})
 
 
+def case_quad_corners_spike(copy):
+    """A copy's corner case, then spikes with SPIKE_REJECT set and clear."""
+    case = extended(functools.partial(case_quad_corners, copy), "quad_corners_%d_spike" % copy)
+    origin = fixed(-7.0)
+    spike_setup(case, origin, 2 | SPIKE_REJECT, baseline=2048)
+    case.read("CTRL")
+    case.stream(train(origin, SHAPES, baseline=2048))
+    case.write("CTRL", 2)
+    case.stream(train(origin, SHAPES, baseline=2048))
+    case.read("EVENT_DROPS")
+    case.end()
+    return case
+
+
+QUAD_CASES["quad_corners_1_spike"] = functools.partial(case_quad_corners_spike, 1)
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("names", nargs="*", default=sorted(QUAD_CASES))
