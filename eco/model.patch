diff -ruN a/model/cfr_model.py b/model/cfr_model.py
--- a/model/cfr_model.py
+++ b/model/cfr_model.py
@@ -5,6 +5,7 @@
 K_Q17 = 215844
 INV_K2_Q17 = 48334
 THRESHOLD_OFF = 0xFFFF
+COUNT_LIMIT = 0xFFFF
 CORDIC_STEPS = 16
 WORD_BITS = 20
 SLOT_CYCLES = 8
@@ -124,6 +125,11 @@
     return cordic_vector(in_phase * 4, quadrature * 4)[0]
 
 
+def compare(sample, kt_value):
+    """The strict compare of clipper stage 10, which decides a clip."""
+    return cordic_magnitude(sample) > kt_value
+
+
 # Filters
 
 def filter_window(taps_line, coefficients, taps):
@@ -195,8 +201,13 @@
 
 @dataclass
 class IterationStats:
+    """clipped counts the slots with non-zero noise. clips flags, slot by
+    slot, the valid samples whose magnitude exceeds KT at the compare, which
+    is what the clip counters count. Just above KT the noise can round to
+    zero, so the two can differ."""
     clipped: int = 0
     saturated: int = 0
+    clips: list = field(default_factory=list)
 
 
 def iteration(slots, kt_value, coefficients0, coefficients1, taps, stats=None):
@@ -261,9 +272,20 @@
     second = iteration(first, kt2,
                        memory.read(2, settings.profile0),
                        memory.read(3, settings.profile1), taps, stats2)
+    if stats:
+        stats1.clips = clip_flags(padded, padded_valid, kt1)[: len(slots)]
+        stats2.clips = clip_flags(first, padded_valid, kt2)[: len(slots)]
     return second[: len(slots)]
 
 
+def clip_flags(samples, valid, kt_value):
+    """Clip of each slot at an iteration's input; an empty slot is never one."""
+    if isinstance(kt_value, int):
+        kt_value = [kt_value] * len(samples)
+    return [flag and compare(sample, value)
+            for sample, flag, value in zip(samples, valid, kt_value, strict=True)]
+
+
 # Slot grid
 
 AMBIGUOUS_EMPTY = range(-2, 2)
@@ -344,34 +366,79 @@
     grid: GridResult
     outputs: list
     stats: tuple
+    clip_counts: list = field(default_factory=list)
+
+
+def as_takes(take):
+    """A take (cycle, settings), or a list of them, as a list in cycle order."""
+    if take is None:
+        return []
+    takes = [take] if isinstance(take, tuple) else list(take)
+    cycles = [cycle for cycle, _ in takes]
+    if cycles != sorted(cycles) or len(set(cycles)) != len(cycles):
+        raise ValueError("takes must be in strictly increasing cycles")
+    return takes
+
+
+def set_in_use(cycle, take_cycles):
+    """Index of the set that a compare made in cycle uses.
+
+    Set 0 is the one in use before the first take, and set i the one of take
+    i. A set taken in cycle t is used from cycle t + 1, so a compare in the
+    take cycle itself still uses the old set.
+    """
+    return sum(1 for take_cycle in take_cycles if take_cycle < cycle)
 
 
 def take_thresholds(accepted, indices, slot_count, settings, take, taps):
-    """(thresh1, thresh2) of every slot when the set of take = (cycle, settings) is taken.
+    """(thresh1, thresh2) of every slot when the sets of take are taken.
 
-    A threshold applies from the first sample whose compare comes after the
-    cycle of the take. An empty slot keeps the pair of the sample before it.
+    take is one (cycle, settings) or a list of them. A threshold applies from
+    the first sample whose compare comes after the cycle of the take. An empty
+    slot keeps the pair of the sample before it.
     """
-    take_cycle, later = take
-    if (later.profile0, later.profile1) != (settings.profile0, settings.profile1):
-        raise ValueError("a take in mid-stream may change the thresholds only")
+    takes = as_takes(take)
+    sets = [settings] + [later for _, later in takes]
+    take_cycles = [cycle for cycle, _ in takes]
+    for later in sets[1:]:
+        if (later.profile0, later.profile1) != (settings.profile0, settings.profile1):
+            raise ValueError("a take in mid-stream may change the thresholds only")
     thresholds = []
     pair = (settings.thresh1, settings.thresh2)
     starts = dict(zip(indices, (cycle for cycle, _ in accepted)))
     for index in range(slot_count):
         if index in starts:
             cycle = starts[index]
-            pair = (later.thresh1 if compare_cycle(cycle, 1, taps) > take_cycle else settings.thresh1,
-                    later.thresh2 if compare_cycle(cycle, 2, taps) > take_cycle else settings.thresh2)
+            pair = (sets[set_in_use(compare_cycle(cycle, 1, taps), take_cycles)].thresh1,
+                    sets[set_in_use(compare_cycle(cycle, 2, taps), take_cycles)].thresh2)
         thresholds.append(pair)
     return thresholds
 
 
+def count_clips(clips, cycles, take_cycles, iteration_number, taps):
+    """Clips of one iteration under each set, saturated as the counters are.
+
+    clips[n] tells whether the sample presented on s_axis in cycles[n] was
+    clipped. The list has one count per set, set 0 first.
+    """
+    counts = [0] * (len(take_cycles) + 1)
+    for clipped, cycle in zip(clips, cycles, strict=True):
+        if clipped:
+            counts[set_in_use(compare_cycle(cycle, iteration_number, taps), take_cycles)] += 1
+    return [min(count, COUNT_LIMIT) for count in counts]
+
+
+def clip_count_word(count1, count2):
+    """CLIP_COUNT as read, iteration 1 in bits 15:0 and iteration 2 in 31:16."""
+    return (min(count2, COUNT_LIMIT) << 16) | min(count1, COUNT_LIMIT)
+
+
 def run_stream(events, settings, memory, taps=31, ready_cycle=None, take=None):
     """Expected outputs as (input cycle, output cycle, word) for (cycle, word) events.
 
-    take = (cycle, settings) gives a set taken in that cycle, in the cycles
-    of the events.
+    take = (cycle, settings), or a list of them, gives sets taken in those
+    cycles, in the cycles of the events. clip_counts holds (count1, count2)
+    for each set, the set in use before the first take first.
     """
     grid = accept_inputs(events, taps, ready_cycle)
     slots, valid, indices = slot_sequence(grid.accepted)
@@ -383,4 +450,50 @@
     lat = latency(taps)
     outputs = [(cycle, cycle + lat, pack(block[index]))
                for (cycle, _), index in zip(grid.accepted, indices)]
-    return StreamResult(grid, outputs, stats)
+    take_cycles = [cycle for cycle, _ in as_takes(take)]
+    cycles = [cycle for cycle, _ in grid.accepted]
+    per_iteration = [count_clips([stats[number - 1].clips[index] for index in indices],
+                                 cycles, take_cycles, number, taps) for number in (1, 2)]
+    return StreamResult(grid, outputs, stats, list(zip(*per_iteration)))
+
+
+class ClipCounters:
+    """The clip counters from the transfers' point of view.
+
+    running and held are the compute side's counts, one per iteration, and
+    register is CLIP_COUNT. Clips are added under the set in use, so a clip
+    in a take cycle is added before that take.
+    """
+
+    def __init__(self):
+        self.running = (0, 0)
+        self.held = (0, 0)
+        self.register = 0
+
+    def add(self, counts):
+        self.running = tuple(min(COUNT_LIMIT, count + more)
+                             for count, more in zip(self.running, counts, strict=True))
+
+    def take(self):
+        self.held, self.running = self.running, (0, 0)
+
+    def acknowledge(self):
+        self.register = clip_count_word(*self.held)
+
+    def transfer(self):
+        self.take()
+        self.acknowledge()
+        return self.register
+
+    def play(self, clip_counts):
+        """Clips of a stream under its sets, with a transfer at each take."""
+        for number, counts in enumerate(clip_counts):
+            if number:
+                self.transfer()
+            self.add(counts)
+
+    def compute_reset(self):
+        self.running = self.held = (0, 0)
+
+    def fabric_reset(self):
+        self.register = 0
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,8 +19,10 @@
 KIND_EXACT = 0x01
 KIND_WINDOWED = 0x03
 KIND_EITHER = 0x07
+KIND_REPEAT = 0x09
 KIND_HUNT_INPUT = 0x10
 KIND_HUNT_EXPECTED = 0x20
+KIND_CLIP_COUNT = 0x40
 KIND_SET_A = 0x80
 KIND_SET_B = 0x81
 KIND_END = 0xFF
@@ -31,6 +33,9 @@
 TAKE_SAMPLES = 96
 TAKE_BOUNDARY = 47
 
+SATURATE_SAMPLES = 65600
+SATURATE_HEAD = 64
+
 
 def q15(value):
     return max(-32768, min(32767, round(value * 32768)))
@@ -176,6 +181,11 @@
             raise ValueError("offset out of range")
         self.entries.append((kind, offset, data, expected_a, expected_b))
 
+    def add_clip_counts(self, words):
+        """CLIP_COUNT values in the order the testbench reads them, after the samples."""
+        for number, word in enumerate(words):
+            self.entries.append((KIND_CLIP_COUNT, number, word, 0, 0))
+
     def lines(self):
         return [entry_line(*entry) for entry in self.entries] + [entry_line(KIND_END, 0, 0, 0, 0)]
 
@@ -461,9 +471,185 @@
     keep(segment, f"settings_take: take planned {planned} cycles after the first sample, "
                   f"{earlier} outputs change with a take one sample earlier, {later} one sample later")
 
+    for segment, what in clip_cases(memory):
+        keep(segment, what)
+
     return memory, segments, notes
 
 
+# Clip counter cases
+#
+# Each segment lists, after its samples, the CLIP_COUNT values that the
+# clip_count run reads at its checks, in order. One ClipCounters object
+# follows the whole run, so every value comes from the model of the transfers.
+
+def count_note(name, words):
+    return f"{name}: CLIP_COUNT " + ", ".join(f"{word:08x}" for word in words)
+
+
+def stream_segment(name, settings, memory, events, take=None, planned=0, later=None):
+    result = model.run_stream(events, settings, memory, TAPS, take=take)
+    if len(result.outputs) != len(events):
+        raise ValueError(f"{name} must keep every sample")
+    segment = Segment(name, settings, later, planned)
+    for (cycle, word), (_, _, expected) in zip(events, result.outputs):
+        segment.add(KIND_EXACT, cycle, word, expected)
+    return segment, result
+
+
+def timed_take(memory, events, old, new, boundary, iteration_number, shift):
+    """Take planned on the compare of sample boundary in one iteration, moved by shift.
+
+    The count must tell the planned take from one a cycle away on the side
+    where the boundary sample changes set.
+    """
+    planned = model.compare_cycle(events[boundary][0], iteration_number, TAPS) + shift
+    counts = {}
+    for offset in (-1, 0, 1):
+        counts[offset] = model.run_stream(events, old, memory, TAPS,
+                                          take=(planned + offset, new)).clip_counts
+    neighbour = -1 if shift == 0 else 1
+    if counts[0] == counts[neighbour]:
+        raise RuntimeError("the count does not tell the take from its neighbour")
+    return planned
+
+
+def constant_stream(name, settings, memory, sample, count, head, take_cycle):
+    """A long stream of one sample, with the head and tail written out.
+
+    Output n and the clips of sample n depend on the samples n - 2M to n + 2M
+    only, so a stream of 2 head + 64 samples gives the outputs and clips of
+    the first and last head samples of the long one, and its middle gives
+    those of every sample in between. The middle is written as one repeat
+    entry. The set taken in take_cycle is the same as the old one, so the
+    outputs do not depend on the take.
+    """
+    if head < 2 * MIDDLE:
+        raise ValueError("head too short")
+    short_length = 2 * head + 64
+    short = model.run_stream(on_grid([sample] * short_length), settings, memory, TAPS)
+    words = [word for _, _, word in short.outputs]
+    middle = words[head: short_length - head]
+    flags = [stats.clips for stats in short.stats]
+    if len(set(middle)) != 1 or any(len(set(clips[head: short_length - head])) != 1 for clips in flags):
+        raise RuntimeError("the middle of the short stream is not steady")
+
+    segment = Segment(name, settings, settings, take_cycle)
+    word = model.pack(sample)
+    for n in range(head):
+        segment.add(KIND_EXACT, 8 * n, word, words[n])
+    segment.add(KIND_REPEAT, 8 * head, word, middle[0], count - 2 * head)
+    for n in range(count - head, count):
+        segment.add(KIND_EXACT, 8 * n, word, words[short_length - count + n])
+
+    cycles = [8 * n for n in range(count)]
+    per_iteration = []
+    for number, clips in enumerate(flags, start=1):
+        long_clips = clips[:head] + [clips[head]] * (count - 2 * head) + clips[short_length - head:]
+        per_iteration.append(model.count_clips(long_clips, cycles, [take_cycle], number, TAPS))
+    return segment, list(zip(*per_iteration))
+
+
+def clip_cases(memory):
+    counters = model.ClipCounters()
+    cases = []
+
+    def finish(segment, words):
+        segment.add_clip_counts(words)
+        cases.append((segment, count_note(segment.name, words)))
+
+    # a stream with gaps: commit, stream, commit again. Samples just below and
+    # just above KT test the strict compare, and valid zero samples never clip.
+    settings = model.Settings(threshold(0.45), threshold(0.5), 0, 1)
+    rng = random.Random(21)
+    samples = two_carrier(200, seed=21, rms=0.4)
+    for step in range(4):
+        samples[30 + 40 * step: 30 + 40 * step] = boundary_samples(model.kt(settings.thresh1),
+                                                                    rng.uniform(0, 2 * math.pi))
+    samples[100:100] = [(0, 0)] * 3
+    segment, result = stream_segment("clip_mix", settings, memory, with_gaps(samples, 21))
+    words = [counters.transfer()]
+    counters.play(result.clip_counts)
+    words.append(counters.transfer())
+    finish(segment, words)
+
+    # threshold 1 at 0 and threshold 2 at 0xFFFF, then two commits in a row
+    settings = model.Settings(0, model.THRESHOLD_OFF, 0, 0)
+    samples = square(150, seed=25)
+    samples[10:10] = [(32767, 32767), (-32768, -32768), (0, 0), (-32768, 32767), (0, 0), (1, 0)]
+    segment, result = stream_segment("clip_extreme", settings, memory, with_gaps(samples, 25))
+    words = [counters.transfer()]
+    counters.play(result.clip_counts)
+    words += [counters.transfer(), counters.transfer()]
+    finish(segment, words)
+
+    # Takes planned to the cycle, with the boundary sample compared in the
+    # take cycle or in the cycle after it, in either iteration. The sample
+    # lies between the two thresholds, and the lower one is the set that its
+    # compare uses, so that it is clipped and counted under that set.
+    for name, iteration_number, shift in [("clip_take1", 1, 0), ("clip_early1", 1, -1),
+                                          ("clip_take2", 2, 0), ("clip_early2", 2, -1)]:
+        if iteration_number == 1:
+            low = model.Settings(threshold(0.5), threshold(0.5), 0, 1)
+            high = model.Settings(threshold(0.75), threshold(0.5), 0, 1)
+        else:
+            low = model.Settings(model.THRESHOLD_OFF, threshold(0.5), 1, 0)
+            high = model.Settings(model.THRESHOLD_OFF, threshold(0.75), 1, 0)
+        old, new = (low, high) if shift == 0 else (high, low)
+        samples = two_carrier(TAKE_SAMPLES, seed=22 + iteration_number, rms=0.4)
+        samples[TAKE_BOUNDARY] = (q15(0.62 * math.cos(0.7)), q15(0.62 * math.sin(0.7)))
+        samples[TAKE_BOUNDARY + 1] = (q15(0.6 * math.cos(2.2)), q15(0.6 * math.sin(2.2)))
+        events = on_grid(samples)
+        planned = timed_take(memory, events, old, new, TAKE_BOUNDARY, iteration_number, shift)
+        segment, result = stream_segment(name, old, memory, events, (planned, new), planned, new)
+        words = [counters.transfer()]
+        counters.play(result.clip_counts)
+        words += [counters.register, counters.transfer()]
+        finish(segment, words)
+
+    # both counts to saturation, the last sample compared in iteration 1 in
+    # the take cycle of a commit that keeps the set
+    settings = model.Settings(threshold(0.1), 0, 0, 0)
+    take_cycle = model.compare_cycle(8 * (SATURATE_SAMPLES - 1), 1, TAPS)
+    segment, clip_counts = constant_stream("clip_saturate", settings, memory,
+                                           (q15(0.7 * math.cos(0.4)), q15(0.7 * math.sin(0.4))),
+                                           SATURATE_SAMPLES, SATURATE_HEAD, take_cycle)
+    if min(clip_counts[0]) < model.COUNT_LIMIT:
+        raise RuntimeError("clip_saturate does not saturate")
+    words = [counters.transfer()]
+    counters.play(clip_counts)
+    words += [counters.register, counters.transfer()]
+    finish(segment, words)
+
+    # compute reset in mid-stream, once the count of a whole pass is in
+    # CLIP_COUNT; the reload then copies zero
+    settings = model.Settings(threshold(0.4), threshold(0.45), 1, 0)
+    segment, result = stream_segment("clip_creset", settings, memory,
+                                     on_grid(two_carrier(120, seed=23, rms=0.4)))
+    words = [counters.transfer()]
+    counters.play(result.clip_counts)
+    words.append(counters.transfer())
+    counters.play(result.clip_counts)
+    counters.compute_reset()
+    words += [counters.register, counters.transfer()]
+    counters.play(result.clip_counts)
+    words.append(counters.transfer())
+    finish(segment, words)
+
+    # fabric reset with a count running on the compute side
+    settings = model.Settings(threshold(0.55), threshold(0.5), 0, 0)
+    segment, result = stream_segment("clip_freset", settings, memory,
+                                     on_grid(two_carrier(100, seed=24, rms=0.45)))
+    words = [counters.transfer()]
+    counters.play(result.clip_counts)
+    words.append(counters.transfer())
+    counters.play(result.clip_counts)
+    counters.fabric_reset()
+    words += [counters.register, counters.transfer(), counters.transfer()]
+    finish(segment, words)
+    return cases
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -309,3 +309,146 @@
     with pytest.raises(ValueError):
         model.run_stream(events, model.Settings(), memory, TAPS,
                          take=(0, model.Settings(profile0=1)))
+
+
+# Clip counters
+
+def stream_events(samples, start=0):
+    return [(start + 8 * n, model.pack(sample)) for n, sample in enumerate(samples)]
+
+
+def test_compare_is_strict():
+    kt_value = model.kt(0x5999)
+    below = max(i for i in range(32768) if model.cordic_magnitude((i, 0)) <= kt_value)
+    assert not model.compare((below, 0), kt_value)
+    assert model.compare((below + 1, 0), kt_value)
+    # just above KT the noise still rounds to zero, and the sample counts
+    assert model.clip((below + 1, 0), kt_value) == (0, 0)
+
+
+def test_counts_follow_the_compare_not_the_noise():
+    memory = take_memory()
+    kt_value = model.kt(0x5999)
+    above = 1 + max(i for i in range(32768) if model.cordic_magnitude((i, 0)) <= kt_value)
+    samples = [(above, 0), (0, 0), (16384, 0), (30000, 0)]
+    result = model.run_stream(stream_events(samples), model.Settings(thresh1=0x5999), memory, TAPS)
+    assert result.clip_counts == [(2, 0)]
+    assert result.stats[0].clipped == 1
+
+
+def test_empty_slots_are_never_counted():
+    memory = take_memory()
+    settings = model.Settings(thresh1=0, thresh2=0)
+    slots = [(20000 - 3000 * n, -15000 + 2500 * n) for n in range(12)]
+    valid = [n not in (3, 6, 7) for n in range(12)]
+    stats = (model.IterationStats(), model.IterationStats())
+    model.run_slots(slots, valid, settings, memory, TAPS, stats)
+    for numbered in stats:
+        assert numbered.clips == valid
+
+    # an empty slot between two samples holds filtered noise after
+    # iteration 1, yet enters iteration 2 masked
+    events = [(0, model.pack((25000, 0))), (16, model.pack((-25000, 3000)))]
+    result = model.run_stream(events, settings, memory, TAPS)
+    assert result.clip_counts == [(2, 2)]
+    assert model.slot_sequence(result.grid.accepted)[1] == [True, False, True]
+
+
+def test_threshold_extremes():
+    memory = take_memory()
+    corners = [(32767, 32767), (-32768, -32768), (-32768, 32767), (32767, -32768), (1, 0), (0, -1)]
+    samples = corners + [(0, 0), (0, 0)]
+    result = model.run_stream(stream_events(samples), model.Settings(thresh1=0, thresh2=0xFFFF), memory, TAPS)
+    # KT = 0 counts every valid sample but a zero one
+    assert result.clip_counts == [(len(corners), 0)]
+    result = model.run_stream(stream_events(samples), model.Settings(thresh1=0xFFFF, thresh2=0), memory, TAPS)
+    assert result.clip_counts[0][0] == 0
+    assert result.clip_counts[0][1] > 0
+
+
+def boundary_stream():
+    samples = [(0, 0)] * 40
+    samples[20] = (20000, 0)     # 0.61, clipped by 0.5 only
+    samples[21] = (19000, 0)     # 0.58, clipped by 0.5 only
+    return stream_events(samples)
+
+
+@pytest.mark.parametrize("iteration_number", [1, 2])
+def test_clip_in_the_take_cycle_counts_under_the_old_set(iteration_number):
+    memory = take_memory()
+    old = model.Settings(thresh1=0x4000, thresh2=0x4000)
+    new = model.Settings(thresh1=0x6000, thresh2=0x6000)
+    events = boundary_stream()
+    compare = model.compare_cycle(events[20][0], iteration_number, TAPS)
+    index = iteration_number - 1
+
+    def counts(take_cycle):
+        result = model.run_stream(events, old, memory, TAPS, take=(take_cycle, new))
+        return [pair[index] for pair in result.clip_counts]
+
+    assert counts(compare) == [1, 0]
+    assert counts(compare - 1) == [0, 0]
+    assert counts(compare + 7) == [1, 0]
+    assert counts(compare + 8) == [2, 0]
+
+
+def test_take_moves_a_clip_between_sets():
+    memory = take_memory()
+    low = model.Settings(thresh1=0x4000, thresh2=0x4000)
+    events = boundary_stream()
+    compare = model.compare_cycle(events[20][0], 1, TAPS)
+    result = model.run_stream(events, low, memory, TAPS, take=[(compare - 1, low), (compare, low)])
+    assert [pair[0] for pair in result.clip_counts] == [0, 1, 1]
+    result = model.run_stream(events, low, memory, TAPS, take=[(compare, low), (compare + 8, low)])
+    assert [pair[0] for pair in result.clip_counts] == [1, 1, 0]
+    with pytest.raises(ValueError):
+        model.run_stream(events, low, memory, TAPS, take=[(compare, low), (compare, low)])
+
+
+def test_stream_counts_saturate(monkeypatch):
+    memory = take_memory()
+    monkeypatch.setattr(model, "COUNT_LIMIT", 5)
+    samples = [(20000, 1000 * n) for n in range(9)]
+    result = model.run_stream(stream_events(samples), model.Settings(thresh1=0, thresh2=0), memory, TAPS)
+    assert result.clip_counts == [(5, 5)]
+    assert model.clip_count_word(9, 2) == (2 << 16) | 5
+
+
+def test_counters_saturate_and_restart():
+    counters = model.ClipCounters()
+    counters.add((65534, 10))
+    counters.add((1, 0))
+    assert counters.running == (65535, 10)
+    counters.add((1, 70000))
+    assert counters.running == (65535, 65535)
+    assert counters.transfer() == 0xFFFF_FFFF
+    assert counters.running == (0, 0)
+    counters.add((3, 4))
+    assert counters.transfer() == 0x0004_0003
+    assert counters.transfer() == 0
+    assert model.clip_count_word(65536, 65535) == 0xFFFF_FFFF
+
+
+def test_counter_resets():
+    counters = model.ClipCounters()
+    counters.add((7, 9))
+    counters.transfer()
+    counters.add((2, 1))
+
+    # the compute reset loses the running count; CLIP_COUNT waits for the reload
+    counters.compute_reset()
+    assert counters.register == 0x0009_0007
+    assert counters.transfer() == 0
+
+    # the fabric reset clears CLIP_COUNT; the compute side keeps counting
+    counters.add((5, 6))
+    counters.fabric_reset()
+    assert counters.register == 0
+    assert counters.transfer() == 0x0006_0005
+
+
+def test_play_transfers_at_each_take():
+    counters = model.ClipCounters()
+    counters.play([(1, 2), (3, 4), (5, 6)])
+    assert counters.register == 0x0004_0003
+    assert counters.transfer() == 0x0006_0005
