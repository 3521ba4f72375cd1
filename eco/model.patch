--- a/model/bbm_model.py
+++ b/model/bbm_model.py
@@ -221,6 +221,9 @@
 ACCUMULATE = 2
 EMPTY = 3
 
+# Marker windows are centred on bucket 0 and turn over half a turn away
+WINDOW_TURNOVER = BUCKETS // 2
+
 # One record per arriving word: its bucket index (None while discarded), the run state it is
 # processed in (None while the chip is unaligned), and the STATUS view after it
 Step = namedtuple("Step", "index state aligned wraps mark_err broken")
@@ -301,13 +304,14 @@
             index = (index + 1) % BUCKETS
             error_now = bool(mark) != (index == 0)
 
-        # A marker error in two turns in a row loses the alignment at that word
+        # A marker error in two windows in a row loses the alignment at that word
+        # Windows turn over at bucket 128, so there error_this still holds the window that ends.
         if error_now:
             mark_err = True
-            if index == 0:
+            if index == WINDOW_TURNOVER:
                 lost = error_this
             else:
-                lost = error_last and not error_this
+                lost = error_last
             if lost:
                 aligned = False
                 if state == ACCUMULATE:
@@ -317,7 +321,7 @@
                 state = IDLE if state == EMPTY else state
                 steps.append(Step(None, None, False, wraps, mark_err, broken))
                 continue
-        if index == 0 and not realign:
+        if index == WINDOW_TURNOVER:
             error_last = error_this
             error_this = error_now
         elif error_now:
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,6 +5,7 @@
 import math
 import random
 import sys
+from collections import namedtuple
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
@@ -300,34 +301,98 @@
     return buckets, (coefficients, templates, gains, baselines), None
 
 
-# Markers one bucket off their place
-# A late marker falls in the first period and an early one in the second. RUN is written at
-# bucket 128 of the turn before the wrap that samples it, and STATUS is cleared once between
-# the two markers so that each marker error shows on its own.
+# Marker cases
+# Each case runs from its fill turn (file turn 0) with one N, clears RUN for the wraps from
+# run_turns on and clears MARK_ERR and BROKEN in clear_turns. RUN and STATUS are written at
+# bucket 128, RUN in the turn before the wrap that samples it. Moves are (turn, bucket, marker)
+# and lost and extra words (turn, bucket), all placed in the beam before any word is lost or added.
+MarkerCase = namedtuple("MarkerCase", "period_log2 run_turns clear_turns moves lost extra")
+
+# A late marker falls in the first period and an early one in the second
 MARKER_MOVES = ((6, 0, 0), (6, 1, 1), (20, 255, 1), (21, 0, 0))
-MARKER_RUN_TURNS = 31
-MARKER_CLEAR_TURN = 9
-MARKER_PERIOD_LOG2 = 4
 MARKER_WRITE_BUCKET = 128
 MARKER_STATUS_BUCKET = 100
 
+# One of each single case of the window table, as marker moves about the wrap of turn k
+WINDOW_SINGLES = (
+    ("early", ((-1, 255, 1), (0, 0, 0))),
+    ("late", ((0, 0, 0), (0, 1, 1))),
+    ("bucket 2", ((0, 0, 0), (0, 2, 1))),
+    ("bucket 254", ((-1, 254, 1), (0, 0, 0))),
+    ("missing", ((0, 0, 0),)),
+    ("stray", ((0, 0, 0), (0, 100, 1))),
+    ("two late", ((0, 1, 1),)),
+    ("two early", ((-1, 255, 1),)),
+)
+
+# Inside a period every fifth window, across a period end every second period end
+# Five turns leave room for a STATUS read on the case, a clear and a read of the cleared flag.
+WINDOWS_FIRST = 4
+WINDOWS_STEP = 5
+EDGE_FIRST = 17
+EDGE_STEP = 32
+
+
+def single_moves(first, step):
+    moves = []
+    for number, (_, offsets) in enumerate(WINDOW_SINGLES):
+        wrap = first + number * step
+        moves += [(wrap + turn, bucket, value) for turn, bucket, value in offsets]
+    return tuple(moves)
+
+
+def single_clears(first, step):
+    return tuple(first + number * step + 2 for number in range(len(WINDOW_SINGLES) - 1))
+
+
+MARKER_CASES = {
+    "markers": MarkerCase(4, 31, (9,), MARKER_MOVES, (), ()),
+    "windows": MarkerCase(4, 49, single_clears(WINDOWS_FIRST, WINDOWS_STEP),
+                          single_moves(WINDOWS_FIRST, WINDOWS_STEP), (), ()),
+    "windows_edge": MarkerCase(4, EDGE_FIRST + (len(WINDOW_SINGLES) - 1) * EDGE_STEP + 16,
+                               single_clears(EDGE_FIRST, EDGE_STEP), single_moves(EDGE_FIRST, EDGE_STEP), (), ()),
+    "slips": MarkerCase(4, 47, (11,), (), ((5, 40),), ((28, 40),)),
+    "last_turn": MarkerCase(4, 36, (21,), (), ((16, 40), (35, 41)), ()),
+}
+
 
 def markers_case(turns=44):
     return workload_case(turns)
 
 
+def marker_beam_case(turns):
+    return workload_case(turns + 1)
+
+
+def at_pins(name, words, turns, extra_word):
+    """Drops the case's lost words and adds its extra words, then keeps whole turns."""
+    case = MARKER_CASES[name]
+    slips = [(turn * BUCKETS + bucket, False) for turn, bucket in case.lost]
+    slips += [(turn * BUCKETS + bucket, True) for turn, bucket in case.extra]
+    words = list(words)
+    for position, added in sorted(slips, reverse=True):
+        if added:
+            words.insert(position, extra_word(words[position - 1]))
+        else:
+            del words[position]
+    return words[:turns * BUCKETS]
+
+
 def case_marks(name, turns):
-    marks = [int(index % BUCKETS == 0) for index in range(turns * BUCKETS)]
-    if name == "markers":
-        for turn, bucket, value in MARKER_MOVES:
-            marks[turn * BUCKETS + bucket] = value
-    return marks
+    if name not in MARKER_CASES:
+        return [int(index % BUCKETS == 0) for index in range(turns * BUCKETS)]
+    beam_turns = turns if name == "markers" else turns + 1
+    marks = [int(index % BUCKETS == 0) for index in range(beam_turns * BUCKETS)]
+    for turn, bucket, value in MARKER_CASES[name].moves:
+        marks[turn * BUCKETS + bucket] = value
+    return at_pins(name, marks, turns, lambda previous: 0)
 
 
-def marker_schedule(turns):
+def marker_schedule(name, turns):
     """RUN bit of each turn's wrap and the turns with a STATUS clear, as the bench writes them."""
-    run_bits = [int(turn < MARKER_RUN_TURNS) for turn in range(turns)]
-    clear_bits = [int(turn == MARKER_CLEAR_TURN) for turn in range(turns)]
+    case = MARKER_CASES[name]
+    run_bits = [int(turn < case.run_turns) for turn in range(turns)]
+    clear_bits = [int(turn in case.clear_turns) for turn in range(turns)]
     run = []
     clear = []
     for position in range(turns * BUCKETS):
@@ -338,10 +403,11 @@
     return run_bits, clear_bits, run, clear
 
 
-def marker_outcome(marks, turns):
-    """Turn records and finished periods of the marker case, from the run control model."""
-    run_bits, clear_bits, run, clear = marker_schedule(turns)
-    steps, periods = model.run_control(marks, run, MARKER_PERIOD_LOG2, clear)
+def marker_outcome(name, marks):
+    """Turn records and finished periods of a marker case, from the run control model."""
+    turns = len(marks) // BUCKETS
+    run_bits, clear_bits, run, clear = marker_schedule(name, turns)
+    steps, periods = model.run_control(marks, run, MARKER_CASES[name].period_log2, clear)
     turn_words = []
     for turn in range(turns):
         step = steps[turn * BUCKETS + MARKER_STATUS_BUCKET]
@@ -353,7 +419,7 @@
     period_words = []
     for period in finished:
         first, bucket = divmod(period.first, BUCKETS)
-        if bucket != 0:
+        if bucket != 0 and name == "markers":
             raise RuntimeError(f"period starts on bucket {bucket} of turn {first}")
         wraps = steps[period.first].wraps
         period_words.append(first | (period.n << 16) | ((period.bank ^ finished[0].bank) << 20)
@@ -361,6 +427,37 @@
     return turn_words, period_words, steps, periods
 
 
+def indexed_contributions(results, steps, configuration):
+    """(phase, charge) of each word under the bucket index that the chip gives it.
+
+    The deconvolution sees the words as they arrive, so only the template, gain and baseline
+    follow the index. Words that the chip discards keep their place in the file.
+    """
+    _, templates, gains, baselines = configuration
+    pairs = []
+    for position, (result, step) in enumerate(zip(results, steps)):
+        index = position % BUCKETS if step.index is None else step.index
+        if index == position % BUCKETS:
+            pairs.append((result.phase, result.charge))
+            continue
+        fit = model.parabolic_fit(*model.correlate(result.deconvolved, templates[index]))
+        charge = model.scale_charge(fit.amp, gains[index], baselines[index])[3]
+        pairs.append((fit.phase, charge))
+    return pairs
+
+
+def marker_sums(name, results, configuration):
+    """Bank contents of every finished period of a marker case, bucket by bucket."""
+    marks = case_marks(name, len(results) // BUCKETS)
+    _, _, steps, periods = marker_outcome(name, marks)
+    pairs = indexed_contributions(results, steps, configuration)
+    sums = []
+    for period in periods:
+        if period.complete:
+            sums += model.period_sums(period, pairs)
+    return sums
+
+
 CASES = [
     ("workload", 72, workload_case,
      "beam in every bucket, smeared pulse, synchrotron-like phase and charge motion with noise"),
@@ -372,6 +469,14 @@
      "full-scale samples and taps, saturating diff and charge, den <= 0 and |num| > den buckets"),
     ("markers", 44, markers_case,
      "workload beam with a late marker in the first period and an early one in the second"),
+    ("windows", 52, marker_beam_case,
+     "workload beam with each single marker case of the window table inside a period"),
+    ("windows_edge", 260, marker_beam_case,
+     "workload beam with each single marker case of the window table across a period end"),
+    ("slips", 50, marker_beam_case,
+     "workload beam with a lost word and later an extra word, each in a period"),
+    ("last_turn", 40, marker_beam_case,
+     "workload beam with a lost word in the last turn of a running period and of a stopped run"),
 ]
 
 
@@ -440,7 +545,14 @@
 
 
 def write_case(directory, name, turns, function):
-    buckets, (coefficients, templates, gains, baselines), bunches, results = build_case(function, turns)
+    if name in MARKER_CASES and name != "markers":
+        buckets, configuration, _ = function(turns)
+        buckets = at_pins(name, buckets, turns, lambda previous: previous)
+        results = model.process(buckets, *configuration)
+        bunches = None
+    else:
+        buckets, configuration, bunches, results = build_case(function, turns)
+    coefficients, templates, gains, baselines = configuration
     assert len(buckets) == turns * BUCKETS
 
     marks = case_marks(name, turns)
@@ -452,10 +564,13 @@
     write_lines(directory / f"{name}_gbl.hex", 12,
                 (gain_baseline_word(gain, baseline) for gain, baseline in zip(gains, baselines)))
     write_lines(directory / f"{name}_expect.hex", 9, (expect_word(r.phase, r.charge) for r in results))
-    if name == "markers":
-        turn_words, period_words, _, _ = marker_outcome(marks, turns)
+    if name in MARKER_CASES:
+        turn_words, period_words, _, _ = marker_outcome(name, marks)
         write_lines(directory / f"{name}_turns.hex", 6, turn_words)
         write_lines(directory / f"{name}_periods.hex", 10, period_words)
+    if name in MARKER_CASES and name != "markers":
+        write_lines(directory / f"{name}_sums.hex", 16,
+                    ((phase << 32) | charge for phase, charge in marker_sums(name, results, configuration)))
     return results, bunches
 
 
@@ -476,13 +591,18 @@
 | NAME_gbl.hex | 256 | 12 | gain in bits 47:24, baseline in bits 23:0 |
 | NAME_expect.hex | T * 256 | 9 | {phase[15:0], charge[19:0]} of the bucket on the same line of NAME_input.hex |
 
-The markers case moves markers away from bucket 0 and has two more files, written from the run control model of model/bbm_model.py.
-Its RUN and STATUS writes land at bucket 128, RUN in the turn before the wrap that samples it.
+The marker cases (markers, windows, windows_edge, slips and last_turn) move markers away from bucket 0 and have more files, written from the run control model of model/bbm_model.py.
+Their RUN and STATUS writes land at bucket 128, RUN in the turn before the wrap that samples it.
+In slips and last_turn the input file holds the words as they reach the pins, so a lost word is missing from it and an extra word is a copy of the word before.
+Their expect file still gives each line under the bucket index of its place in the file, which the chip does not use after a slip, so the sums file gives the bank contents.
 
 | File | Lines | Digits | Word |
 | --- | --- | --- | --- |
-| markers_turns.hex | T | 6 | one turn, as seen after its bucket 100: wraps[15:0], state in bits 17:16, state known (aligned) in bit 18, ALIGNED in bit 19, MARK_ERR in bit 20, BROKEN in bit 21, RUN at the turn's wrap in bit 22, STATUS cleared in this turn in bit 23 |
-| markers_periods.hex | one per finished period | 10 | first turn[15:0], N in bits 19:16, bank against the first period's in bit 20, header bit 5 in bit 21, header bit 6 in bit 22, wraps at the first turn in bits 39:24 |
+| NAME_turns.hex | T | 6 | one turn, as seen after its bucket 100: wraps[15:0], state in bits 17:16, state known (aligned) in bit 18, ALIGNED in bit 19, MARK_ERR in bit 20, BROKEN in bit 21, RUN at the turn's wrap in bit 22, STATUS cleared in this turn in bit 23 |
+| NAME_periods.hex | one per finished period | 10 | turn of the first word[15:0], N in bits 19:16, bank against the first period's in bit 20, header bit 5 in bit 21, header bit 6 in bit 22, wraps at the first word in bits 39:24 |
+| NAME_sums.hex | 256 per finished period | 16 | phase sum in bits 63:32 and charge sum in bits 31:0 of each bucket index, period by period (not for markers) |
+
+A period of the markers case starts on bucket 0 of its first turn.
 
 Every input file starts with bucket 0 of a turn.
 The expected values of the first and the last bucket of a file use 0 for the samples outside the file, so the first and the last turn must not be accumulated.
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -16,7 +16,8 @@
 UNITY = 1 << 20
 GAIN_MAX = (1 << 24) - 1
 RESET_COEF = [[0, 0, 1024, 0, 0, 0], [0, 0, 0, 1024, 0, 0]]
-CASE_TURNS = {"workload": 72, "idle": 24, "varying": 40, "extreme": 8, "markers": 44}
+CASE_TURNS = {"workload": 72, "idle": 24, "varying": 40, "extreme": 8, "markers": 44, "windows": 52,
+              "windows_edge": 260, "slips": 50, "last_turn": 40}
 
 
 def single_tap(k, j, value):
@@ -376,49 +377,183 @@
     assert [(p.first, p.n) for p in periods[:3]] == [(at(1), 1), (at(3), 3), (at(11), 3)]
 
 
-def test_marker_one_bucket_early_breaks_the_period():
+# Single cases of the window table: marker moves about the wrap of turn k, the words on which an
+# error is seen, and header bit 5 of the periods P and P+1 when the wrap of turn k ends P
+WINDOW_CASES = [
+    ("early", [(-1, 255, 1), (0, 0, 0)], [(-1, 255), (0, 0)], True, True),
+    ("late", [(0, 0, 0), (0, 1, 1)], [(0, 0), (0, 1)], False, True),
+    ("bucket 2", [(0, 0, 0), (0, 2, 1)], [(0, 0), (0, 2)], False, True),
+    ("bucket 254", [(-1, 254, 1), (0, 0, 0)], [(-1, 254), (0, 0)], True, True),
+    ("missing", [(0, 0, 0)], [(0, 0)], False, True),
+    ("stray", [(0, 0, 0), (0, 100, 1)], [(0, 0), (0, 100)], False, True),
+    ("two late", [(0, 1, 1)], [(0, 1)], False, True),
+    ("two early", [(-1, 255, 1)], [(-1, 255)], True, False),
+]
+
+
+def moved(wrap, moves):
+    return [(wrap + turn, bucket, value) for turn, bucket, value in moves]
+
+
+def assert_counts_on(steps):
+    assert all(step.aligned and not step.broken for step in steps)
+    assert [step.index for step in steps] == [position % model.BUCKETS for position in range(len(steps))]
+
+
+@pytest.mark.parametrize("name, moves, seen, _p, _next", WINDOW_CASES, ids=[case[0] for case in WINDOW_CASES])
+def test_single_case_inside_a_period(name, moves, seen, _p, _next):
     turns = 24
-    steps, periods = model.run_control(turn_marks(turns, [(6, 255, 1), (7, 0, 0)]), 1, 2)
+    steps, periods = model.run_control(turn_marks(turns, moved(7, moves)), 1, 2)
 
-    # Error in turn 6, then in turn 7 at its bucket 0, which is lost with the whole turn
-    assert steps[at(6, 254)].mark_err is False
-    assert steps[at(6, 255)] == model.Step(255, model.ACCUMULATE, True, 7, True, False)
-    assert all(step == model.Step(None, None, False, 7, True, True) for step in steps[at(7):at(8)])
-
-    # Realigned on the next marker, which fills, and the period starts again in its bank
-    assert steps[at(8)] == model.Step(0, model.FILL, True, 8, True, True)
-    assert steps[at(9)].state == model.ACCUMULATE
-    assert [(p.first, p.bank, p.restarted, p.marked, p.complete) for p in periods[:3]] == [
-        (at(1), 0, False, False, True), (at(5), 1, False, True, False), (at(9), 1, True, False, True)]
+    # One error of window 7, aligned throughout, MARK_ERR from the first word in error on
+    first = at(7 + seen[0][0], seen[0][1])
+    assert_counts_on(steps)
+    assert not any(step.mark_err for step in steps[:first])
+    assert all(step.mark_err for step in steps[first:])
+    assert [step.state for step in steps[at(1):at(21)]] == [model.ACCUMULATE] * at(20)
+
+    # The period from turn 5 goes on, holds the error, and sums whole turns
+    assert [(p.first, p.marked, p.restarted) for p in finished(periods)] == [
+        (at(1), False, False), (at(5), True, False), (at(9), False, False), (at(13), False, False),
+        (at(17), False, False)]
     pairs = numbered_pairs(turns)
-    assert model.period_sums(periods[2], pairs) == model.accumulate(pairs, range(9, 13))
-
-    # No word goes under another index than its place in the turn
-    assert all(step.index in (None, position % model.BUCKETS) for position, step in enumerate(steps))
+    assert model.period_sums(periods[1], pairs) == model.accumulate(pairs, range(5, 9))
 
 
-def test_marker_one_bucket_late_is_only_reported():
+@pytest.mark.parametrize("name, moves, seen, marked, marked_next", WINDOW_CASES,
+                         ids=[case[0] for case in WINDOW_CASES])
+def test_single_case_across_a_period_end(name, moves, seen, marked, marked_next):
     turns = 24
-    steps, periods = model.run_control(turn_marks(turns, [(6, 0, 0), (6, 1, 1)]), 1, 2)
+    steps, periods = model.run_control(turn_marks(turns, moved(9, moves)), 1, 2)
+    assert_counts_on(steps)
+
+    # Bit 5 goes to the period that holds the word on which the error is seen
+    assert [(p.first, p.marked) for p in finished(periods)] == [
+        (at(1), False), (at(5), marked), (at(9), marked_next), (at(13), False), (at(17), False)]
+    assert marked == any(turn < 0 for turn, _ in seen)
+    assert marked_next == any(turn == 0 for turn, _ in seen)
+    pairs = numbered_pairs(turns)
+    for period in finished(periods):
+        start = period.first // model.BUCKETS
+        assert model.period_sums(period, pairs) == model.accumulate(pairs, range(start, start + 4))
+
+
+@pytest.mark.parametrize("name, moves, seen, _p, _next", WINDOW_CASES, ids=[case[0] for case in WINDOW_CASES])
+def test_single_case_next_to_another_window_error(name, moves, seen, _p, _next):
+    # A missing marker in the window after the case: unaligned there, and BROKEN
+    marks = turn_marks(24, moved(7, moves) + [(8, 0, 0)])
+    steps, _ = model.run_control(marks, 1, 2)
+    assert all(step.aligned for step in steps[:at(8)])
+    assert steps[at(8)] == model.Step(None, None, False, 8, True, True)
+
+    # A stray marker in the window before it: unaligned on the case's first error
+    marks = turn_marks(24, moved(7, moves) + [(5, 200, 1)])
+    steps, _ = model.run_control(marks, 1, 2)
+    first = at(7 + seen[0][0], seen[0][1])
+    assert all(step.aligned for step in steps[:first])
+    assert steps[first].aligned is False and steps[first].broken is True
+
+
+@pytest.mark.parametrize("stray, lost_at", [
+    ((6, 127), None), ((6, 128), at(6, 128)), ((5, 128), None), ((5, 127), at(6))])
+def test_windows_turn_over_at_bucket_128(stray, lost_at):
+    # Missing marker in window 6, stray marker on either side of its edges
+    steps, _ = model.run_control(turn_marks(12, [(6, 0, 0), (stray[0], stray[1], 1)]), 1, 2)
+    if lost_at is None:
+        assert_counts_on(steps)
+    else:
+        assert all(step.aligned for step in steps[:lost_at])
+        assert steps[lost_at].aligned is False
+
+
+def slipped_marks(turns, lost=(), extra=()):
+    """Markers as they reach the core after lost and extra words, placed in the clean turns."""
+    marks = turn_marks(turns + 1)
+    slips = [(at(*word), False) for word in lost] + [(at(*word), True) for word in extra]
+    for position, added in sorted(slips, reverse=True):
+        if added:
+            marks.insert(position, 0)
+        else:
+            del marks[position]
+    return marks[:at(turns)]
+
+
+def test_marker_that_stays_early_realigns_on_the_third():
+    # A word lost in turn 5 moves every later marker to the word before its place
+    steps, periods = model.run_control(slipped_marks(24, lost=[(5, 40)]), 1, 2)
+    assert steps[at(5, 254)].mark_err is False
+    assert steps[at(5, 255)] == model.Step(255, model.ACCUMULATE, True, 6, True, False)
+    assert steps[at(6)] == model.Step(0, model.ACCUMULATE, True, 7, True, False)
+
+    # The second early marker is the error of window 7: unaligned there and dropped
+    assert steps[at(6, 254)].aligned is True
+    assert all(step == model.Step(None, None, False, 7, True, True) for step in steps[at(6, 255):at(7, 255)])
+
+    # Realigned on the third, one turn later than release 1.0, and the period starts again in its bank
+    assert steps[at(7, 255)] == model.Step(0, model.FILL, True, 8, True, True)
+    assert steps[at(8, 255)].state == model.ACCUMULATE
+    assert [(p.first, p.bank, p.restarted, p.marked, p.complete) for p in periods[:3]] == [
+        (at(1), 0, False, False, True), (at(5), 1, False, True, False), (at(8, 255), 1, True, False, True)]
+
+
+def test_marker_that_stays_late_realigns_on_the_second():
+    # An extra word in turn 5 moves every later marker to the word after its place
+    steps, periods = model.run_control(slipped_marks(24, extra=[(5, 40)]), 1, 2)
     assert steps[at(5, 255)].mark_err is False
     assert steps[at(6)] == model.Step(0, model.ACCUMULATE, True, 7, True, False)
-    assert all(step.aligned and not step.broken for step in steps)
-    assert [step.index for step in steps] == [position % model.BUCKETS for position in range(at(turns))]
-    assert [(p.first, p.bank, p.restarted, p.marked) for p in finished(periods)] == [
-        (at(1), 0, False, False), (at(5), 1, False, True), (at(9), 0, False, False), (at(13), 1, False, False),
-        (at(17), 0, False, False)]
-    pairs = numbered_pairs(turns)
-    assert model.period_sums(periods[1], pairs) == model.accumulate(pairs, range(5, 9))
+    assert steps[at(6, 1)] == model.Step(1, model.ACCUMULATE, True, 7, True, False)
+
+    # Errors of windows 6 and 7: unaligned at bucket 0 of turn 7, whose word is dropped
+    assert steps[at(7)] == model.Step(None, None, False, 7, True, True)
+    assert steps[at(7, 1)] == model.Step(0, model.FILL, True, 8, True, True)
+    assert [(p.first, p.bank, p.restarted, p.complete) for p in periods[:3]] == [
+        (at(1), 0, False, True), (at(5), 1, False, False), (at(8, 1), 1, True, True)]
+
+
+def test_lost_word_in_the_last_turn_of_a_running_period():
+    turns = 24
+    marks = slipped_marks(turns, lost=[(8, 40)])
+    steps, periods = model.run_control(marks, 1, 2)
+
+    # The period from turn 5 ends at the wrap with bit 5 set, its last turn shifted by one word
+    ended = periods[1]
+    assert (ended.first, ended.complete, ended.marked, ended.restarted) == (at(5), True, True, False)
+    assert ended.words[-1] == (at(8, 255), 255) and marks[at(8, 255)] == 1
+    assert ended.words[at(3, 40):] == [(position, position % model.BUCKETS) for position in range(at(8, 40), at(9))]
+    assert steps[at(9)] == model.Step(0, model.ACCUMULATE, True, 10, True, False)
+
+    # The next one starts with bit 5 set, is broken at the second early marker and starts again
+    broken = periods[2]
+    assert (broken.first, broken.bank, broken.marked, broken.complete) == (at(9), 0, True, False)
+    assert steps[at(9, 254)].aligned and not steps[at(9, 255)].aligned and steps[at(9, 255)].broken
+    assert steps[at(10, 255)] == model.Step(0, model.FILL, True, 11, True, True)
+    assert [(p.first, p.bank, p.restarted, p.marked, p.complete) for p in periods[3:4]] == [
+        (at(11, 255), 0, True, False, True)]
 
 
-@pytest.mark.parametrize("bucket, lost_at, realigned_at", [(255, at(7), at(7, 255)), (1, at(8), at(8, 1))])
-def test_marker_that_stays_off_realigns_after_two_turns(bucket, lost_at, realigned_at):
+def test_lost_word_in_the_last_turn_of_a_stopped_run():
+    turns = 16
+    run = [1] * at(8, 128) + [0] * at(8, -128)
+    marks = slipped_marks(turns, lost=[(8, 40)])
+    steps, periods = model.run_control(marks, run, 2)
+
+    # The last period ends at the wrap with bit 5 set and EMPTY follows
+    assert [(p.first, p.complete, p.marked) for p in periods] == [(at(1), True, False), (at(5), True, True)]
+    assert steps[at(9)] == model.Step(0, model.EMPTY, True, 10, True, False)
+
+    # Unaligned at the second early marker with BROKEN clear, IDLE at the third
+    assert steps[at(9, 254)].aligned and steps[at(9, 255)] == model.Step(None, None, False, 10, True, False)
+    assert steps[at(10, 255)] == model.Step(0, model.IDLE, True, 11, True, False)
+    assert not any(step.broken for step in steps)
+
+
+@pytest.mark.parametrize("bucket, lost_at, realigned_at", [(255, at(7, 255), at(8, 255)), (1, at(8), at(8, 1))])
+def test_marker_that_stays_off_realigns_after_two_windows(bucket, lost_at, realigned_at):
     turns = 16
     moves = []
-    for turn in range(7 if bucket == 1 else 6, turns):
+    for turn in range(7, turns):
         moves.append((turn, 0, 0))
-        if bucket == 1 or turn < turns - 1:
-            moves.append((turn, bucket, 1))
+        moves.append((turn - 1, 255, 1) if bucket == 255 else (turn, 1, 1))
     steps, _ = model.run_control(turn_marks(turns, moves), 1, 2)
     assert all(step.aligned for step in steps[:lost_at])
     assert all(not step.aligned for step in steps[lost_at:realigned_at])
@@ -509,7 +644,7 @@
     lines = CASE_TURNS[name] * model.BUCKETS
     assert len(buckets) == lines and len(expect) == lines
     assert marks == make_cases.case_marks(name, CASE_TURNS[name])
-    if name != "markers":
+    if name not in make_cases.MARKER_CASES:
         assert marks == [int(index % model.BUCKETS == 0) for index in range(lines)]
     coefficients, templates, gains, baselines = configuration
     assert len(coefficients[0]) == len(coefficients[1]) == 6
@@ -589,23 +724,130 @@
 
 def test_markers_outcome_matches_model(committed):
     marks = committed["markers"][1]
-    turns = CASE_TURNS["markers"]
-    turn_words, period_words, steps, periods = make_cases.marker_outcome(marks, turns)
+    turn_words, period_words, steps, periods = make_cases.marker_outcome("markers", marks)
     assert read_hex(CASES / "markers_turns.hex", 6) == turn_words
     assert read_hex(CASES / "markers_periods.hex", 10) == period_words
 
-    # The late marker only reports, the early one restarts the second period in its bank
+    # The late and the early marker only report, and both periods go on
     late, early = make_cases.MARKER_MOVES[1][0], make_cases.MARKER_MOVES[2][0]
     first = [period.first // model.BUCKETS for period in periods]
-    assert first == [1, 17, early + 3]
+    assert first == [1, 17]
     assert [(p.bank, p.marked, p.restarted, p.complete) for p in periods] == [
-        (0, True, False, True), (1, True, False, False), (1, False, True, True)]
+        (0, True, False, True), (1, True, False, True)]
     assert first[0] <= late < first[0] + 16 and first[1] <= early < first[1] + 16
-    assert not any(steps[at(turn, 100)].broken for turn in range(early + 1))
-    assert steps[at(early + 1, 100)] == model.Step(None, None, False, early + 1, True, True)
+    assert all(step.aligned and not step.broken for step in steps)
 
     # The sums that the frames carry are those of whole turns
     pairs = committed["markers"][3]
     for period in finished(periods):
         start = period.first // model.BUCKETS
         assert model.period_sums(period, pairs) == model.accumulate(pairs, range(start, start + 16))
+
+
+NEW_MARKER_CASES = ["windows", "windows_edge", "slips", "last_turn"]
+
+
+@pytest.fixture(scope="module")
+def outcomes(committed):
+    found = {}
+    for name in NEW_MARKER_CASES:
+        buckets, marks, configuration, expect, results = committed[name]
+        turn_words, period_words, steps, periods = make_cases.marker_outcome(name, marks)
+        sums = make_cases.marker_sums(name, results, configuration)
+        found[name] = (turn_words, period_words, steps, periods, sums, expect)
+    return found
+
+
+def period_field(word, low, bits=1):
+    return (word >> low) & ((1 << bits) - 1)
+
+
+@pytest.mark.parametrize("name", NEW_MARKER_CASES)
+def test_marker_case_files_match_model(name, outcomes):
+    turn_words, period_words, _, periods, sums, _ = outcomes[name]
+    assert read_hex(CASES / f"{name}_turns.hex", 6) == turn_words
+    assert read_hex(CASES / f"{name}_periods.hex", 10) == period_words
+    words = read_hex(CASES / f"{name}_sums.hex", 16)
+    assert len(words) == model.BUCKETS * len(finished(periods))
+    assert words == [(phase << 32) | charge for phase, charge in sums]
+
+
+def test_marker_case_lists_match_the_table():
+    assert [(name, list(moves)) for name, moves in make_cases.WINDOW_SINGLES] == [
+        (case[0], case[1]) for case in WINDOW_CASES]
+
+
+def whole_turn_sums(periods, expect):
+    sums = []
+    for period in finished(periods):
+        start = period.first // model.BUCKETS
+        assert period.first % model.BUCKETS == 0
+        sums += model.accumulate(expect, range(start, start + (1 << period.n)))
+    return sums
+
+
+def test_windows_case_keeps_every_period(outcomes):
+    turn_words, period_words, steps, periods, sums, expect = outcomes["windows"]
+    assert all(step.aligned and not step.broken for step in steps)
+    assert [(p.first, p.marked, p.restarted) for p in finished(periods)] == [
+        (at(1), True, False), (at(17), True, False), (at(33), True, False)]
+    assert sums == whole_turn_sums(periods, expect)
+
+    # Every case shows MARK_ERR in its own turn, and the clear before the next case takes it away
+    wraps = [make_cases.WINDOWS_FIRST + number * make_cases.WINDOWS_STEP for number in range(len(WINDOW_CASES))]
+    assert all(period_field(turn_words[wrap], 20) for wrap in wraps)
+    assert not any(period_field(turn_words[wrap + 3], 20) for wrap in wraps[:-1])
+    assert all((wrap - 2) // 16 == (wrap - 1) // 16 for wrap in wraps)
+
+
+def test_windows_edge_case_marks_each_side(outcomes):
+    turn_words, period_words, steps, periods, sums, expect = outcomes["windows_edge"]
+    assert all(step.aligned and not step.broken for step in steps)
+    ended = finished(periods)
+    assert [p.first for p in ended] == [at(1 + 16 * number) for number in range(16)]
+    marked = []
+    for case in WINDOW_CASES:
+        marked += [case[3], case[4]]
+    assert [p.marked for p in ended] == marked
+    assert [period_field(word, 21) for word in period_words] == [int(bit) for bit in marked]
+    assert sums == whole_turn_sums(periods, expect)
+
+
+def test_slips_case_realigns_and_breaks(outcomes):
+    turn_words, period_words, steps, periods, sums, expect = outcomes["slips"]
+    marks = make_cases.case_marks("slips", CASE_TURNS["slips"])
+
+    # Lost word: error of window 6 on the early marker, unaligned on the second, realigned on the third
+    assert marks[at(5, 255)] and marks[at(6, 255)] and marks[at(7, 255)]
+    assert steps[at(5, 255)] == model.Step(255, model.ACCUMULATE, True, 6, True, False)
+    assert not steps[at(6, 255)].aligned and steps[at(6, 255)].broken
+    assert steps[at(7, 255)] == model.Step(0, model.FILL, True, 8, True, True)
+
+    # Extra word: errors of two windows, unaligned at the bucket 0 before the late marker, realigned on it
+    assert marks[at(29)] and marks[at(30)] and not marks[at(29, 255)]
+    assert steps[at(28, 255)].index == 0 and steps[at(29)].index == 1 and steps[at(29)].mark_err
+    assert steps[at(29, 255)] == model.Step(None, None, False, 29, True, True)
+    assert steps[at(30)] == model.Step(0, model.FILL, True, 30, True, True)
+
+    # BROKEN shows in both, since STATUS is cleared between them
+    assert [period_field(turn_words[turn], 21) for turn in (6, 7, 12, 29, 30)] == [0, 1, 0, 0, 1]
+    assert [(p.first, p.restarted, p.marked) for p in finished(periods)] == [(at(8, 255), True, False), (at(31), True, False)]
+    assert sums[model.BUCKETS:] == whole_turn_sums(periods[3:], expect)
+
+
+def test_last_turn_case_drains_the_shifted_turns(outcomes):
+    turn_words, period_words, steps, periods, sums, expect = outcomes["last_turn"]
+    assert [(p.first, p.restarted, p.marked, p.complete) for p in periods] == [
+        (at(1), False, True, True), (at(17), False, True, False), (at(19, 255), True, True, True)]
+    assert [period_field(word, 21) for word in period_words] == [1, 1]
+
+    # The stopped run passes EMPTY, loses the alignment with BROKEN clear and ends in IDLE
+    assert steps[at(35, 255)].state == model.EMPTY
+    assert steps[at(36, 254)] == model.Step(None, None, False, 36, True, False)
+    assert steps[at(37, 254)] == model.Step(0, model.IDLE, True, 37, True, False)
+
+    # The drained sums hold the last turn shifted by one word, the next marker's word under index 255
+    marks = make_cases.case_marks("last_turn", CASE_TURNS["last_turn"])
+    words = periods[0].words
+    assert words[-1] == (at(16, 255), 255) and marks[at(16, 255)] == 1
+    assert sums[:model.BUCKETS] == model.period_sums(periods[0], expect)
