--- a/model/bbm_model.py
+++ b/model/bbm_model.py
@@ -343,6 +343,10 @@
                 period.wraps += 1
                 if period.wraps == 1 << period.n:
                     period.complete = True
+                    # A wrap without its marker flags the period that it ends as well, since an extra
+                    # word in the last turn shifts that turn's later buckets
+                    if error_now:
+                        period.marked = True
                     bank ^= 1
                     period = None
                     start = bool(run[position])
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -370,6 +370,15 @@
 LAST_TURN_EXTRA = (55, 40)
 LAST_TURN_RESTART_LOST = (73, 41)
 
+# Then an extra word in the last turn of a stopped run, and a run whose first period ends on an
+# extra word in its last turn while a word lost early in the next turn puts the marker back in
+# place, so that both periods are drained. Its third period ends on a missing marker with a stray
+# one on bucket 200 of the next turn, which breaks the next period.
+LAST_TURN_STOP_EXTRA = (114, 40)
+LAST_TURN_BACK_EXTRA = (134, 40)
+LAST_TURN_BACK_LOST = (135, 100)
+LAST_TURN_STRAY_WRAP = 167
+
 
 MARKER_CASES = {
     "markers": MarkerCase(4, ((0, 31),), (9,), MARKER_MOVES, (), ()),
@@ -381,8 +390,11 @@
                             (SLIPS_FILL_TURN, SLIPS_FILL_TURN + 1), (SLIPS_NEW_RUN, SLIPS_NEW_RUN + 17)),
                         (11, 49, 71, 93, 104), (), ((5, 40), SLIPS_IDLE_LOST, SLIPS_FILL_LOST, SLIPS_STOP_LOST),
                         ((28, 40),)),
-    "last_turn": MarkerCase(4, ((0, 36), (39, 74), (75, 94)), (21, 41, 60), (),
-                            ((16, 40), (35, 41), LAST_TURN_RESTART_LOST), (LAST_TURN_EXTRA,)),
+    "last_turn": MarkerCase(4, ((0, 36), (39, 74), (75, 94), (98, 115), (118, 185)),
+                            (21, 41, 60, 96, 116, 140, 175),
+                            ((LAST_TURN_STRAY_WRAP, 0, 0), (LAST_TURN_STRAY_WRAP, 200, 1)),
+                            ((16, 40), (35, 41), LAST_TURN_RESTART_LOST, LAST_TURN_BACK_LOST),
+                            (LAST_TURN_EXTRA, LAST_TURN_STOP_EXTRA, LAST_TURN_BACK_EXTRA)),
 }
 
 
@@ -505,8 +517,8 @@
      "workload beam with each single marker case of the window table across a period end"),
     ("slips", 128, marker_beam_case,
      "workload beam with a lost word and an extra word in a period, then a lost word in the IDLE turn before FILL and in the FILL turn, then a run stopped after a broken period and a new run"),
-    ("last_turn", 97, marker_beam_case,
-     "workload beam with a lost word in the last turn of a running period and of a stopped run, an extra word in the last turn of a period, and a stopped run with RUN set again in the gap"),
+    ("last_turn", 189, marker_beam_case,
+     "workload beam with a lost and an extra word in the last turn of a running period and of a stopped run, a stopped run with RUN set again in the gap, an extra word in a period's last turn undone in the next, and a missing marker at a period end with a stray one on bucket 200"),
 ]
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -17,7 +17,7 @@
 GAIN_MAX = (1 << 24) - 1
 RESET_COEF = [[0, 0, 1024, 0, 0, 0], [0, 0, 0, 1024, 0, 0]]
 CASE_TURNS = {"workload": 72, "idle": 24, "varying": 40, "extreme": 8, "markers": 44, "windows": 71,
-              "windows_edge": 260, "slips": 128, "last_turn": 97}
+              "windows_edge": 260, "slips": 128, "last_turn": 189}
 
 
 def single_tap(k, j, value):
@@ -381,11 +381,11 @@
 # error is seen, and header bit 5 of the periods P and P+1 when the wrap of turn k ends P
 WINDOW_CASES = [
     ("early", [(-1, 255, 1), (0, 0, 0)], [(-1, 255), (0, 0)], True, True),
-    ("late", [(0, 0, 0), (0, 1, 1)], [(0, 0), (0, 1)], False, True),
-    ("bucket 2", [(0, 0, 0), (0, 2, 1)], [(0, 0), (0, 2)], False, True),
+    ("late", [(0, 0, 0), (0, 1, 1)], [(0, 0), (0, 1)], True, True),
+    ("bucket 2", [(0, 0, 0), (0, 2, 1)], [(0, 0), (0, 2)], True, True),
     ("bucket 254", [(-1, 254, 1), (0, 0, 0)], [(-1, 254), (0, 0)], True, True),
-    ("missing", [(0, 0, 0)], [(0, 0)], False, True),
-    ("stray", [(0, 0, 0), (0, 100, 1)], [(0, 0), (0, 100)], False, True),
+    ("missing", [(0, 0, 0)], [(0, 0)], True, True),
+    ("stray", [(0, 0, 0), (0, 100, 1)], [(0, 0), (0, 100)], True, True),
     ("two late", [(0, 1, 1)], [(0, 1)], False, True),
     ("two early", [(-1, 255, 1)], [(-1, 255)], True, False),
 ]
@@ -427,10 +427,11 @@
     steps, periods = model.run_control(turn_marks(turns, moved(9, moves)), 1, 2)
     assert_counts_on(steps)
 
-    # Bit 5 goes to the period that holds the word on which the error is seen
+    # Bit 5 goes to the period that holds the word on which the error is seen, and a wrap without
+    # its marker gives it to the period that the wrap ends as well
     assert [(p.first, p.marked) for p in finished(periods)] == [
         (at(1), False), (at(5), marked), (at(9), marked_next), (at(13), False), (at(17), False)]
-    assert marked == any(turn < 0 for turn, _ in seen)
+    assert marked == (any(turn < 0 for turn, _ in seen) or (0, 0) in seen)
     assert marked_next == any(turn == 0 for turn, _ in seen)
     pairs = numbered_pairs(turns)
     for period in finished(periods):
@@ -572,14 +573,34 @@
         (at(1), False, True), (at(5), False, False), (at(8), True, True)]
 
 
-def test_missing_marker_at_period_end_marks_the_next_period():
+def test_missing_marker_at_period_end_marks_both_periods():
+    # A marker bit dropped at the wrap alone flags the period that the wrap ends, which is conservative
     _, periods = model.run_control(turn_marks(16, [(5, 0, 0)]), 1, 2)
     assert [(p.first, p.marked, p.complete) for p in periods[:3]] == [
-        (at(1), False, True), (at(5), True, True), (at(9), False, True)]
+        (at(1), True, True), (at(5), True, True), (at(9), False, True)]
     _, periods = model.run_control(turn_marks(16, [(4, 9, 1)]), 1, 2)
     assert [(p.first, p.marked) for p in periods[:2]] == [(at(1), True), (at(5), False)]
 
 
+def test_missing_marker_away_from_a_period_end_marks_one_period():
+    # Inside a period, and at the wrap that ends FILL, where no period ends
+    _, periods = model.run_control(turn_marks(16, [(6, 0, 0)]), 1, 2)
+    assert [(p.first, p.marked) for p in finished(periods)] == [
+        (at(1), False), (at(5), True), (at(9), False)]
+    _, periods = model.run_control(turn_marks(16, [(1, 0, 0)]), 1, 2)
+    assert [(p.first, p.marked) for p in finished(periods)] == [
+        (at(1), True), (at(5), False), (at(9), False)]
+
+
+def test_missing_marker_at_the_end_of_a_stopped_run():
+    # RUN cleared for the wrap of turn 9, which ends the last period and starts EMPTY
+    run = [1] * at(8, 128) + [0] * at(8, -128)
+    steps, periods = model.run_control(turn_marks(16, [(9, 0, 0)]), run, 2)
+    assert [(p.first, p.marked, p.complete) for p in periods] == [(at(1), False, True), (at(5), True, True)]
+    assert steps[at(9)] == model.Step(0, model.EMPTY, True, 10, True, False)
+    assert steps[at(10)] == model.Step(0, model.IDLE, True, 11, True, False)
+
+
 def test_status_clear():
     clear = [0] * at(16)
     clear[at(8, 128)] = 1
@@ -724,13 +745,16 @@
     marks = slipped_marks(turns, extra=[(8, 40)])
     steps, periods = model.run_control(marks, 1, 2)
 
-    # The period from turn 5 is drained with bit 5 clear, its last turn shifted by the extra word
+    # The period from turn 5 holds its last turn shifted by the extra word, and no error is seen in it
     ended = periods[1]
-    assert (ended.first, ended.complete, ended.marked, ended.restarted) == (at(5), True, False, False)
     assert ended.words[at(3):] == [(position, position % model.BUCKETS) for position in range(at(8), at(9))]
     assert not any(step.mark_err for step in steps[:at(9)])
 
-    # Its missing marker and the late one are seen in the next period, which gets bit 5
+    # The wrap that ends it has no marker, so it is drained with bit 5 set
+    assert not marks[at(9)]
+    assert (ended.first, ended.complete, ended.marked, ended.restarted) == (at(5), True, True, False)
+
+    # Its missing marker and the late one are seen in the next period, which gets bit 5 too
     assert steps[at(9)] == model.Step(0, model.ACCUMULATE, True, 10, True, False)
     assert marks[at(9, 1)] and steps[at(9, 1)] == model.Step(1, model.ACCUMULATE, True, 10, True, False)
     assert (periods[2].first, periods[2].marked) == (at(9), True)
@@ -742,6 +766,53 @@
         (at(9), True, False, False), (at(11, 1), False, True, True)]
 
 
+def test_extra_word_in_the_last_turn_of_a_stopped_run():
+    # RUN cleared for the wrap that ends the period from turn 5, and set again for a new run
+    turns = 24
+    run = [1] * at(8, 128) + [0] * at(3) + [1] * at(13, -128)
+    marks = slipped_marks(turns, extra=[(8, 40)])
+    steps, periods = model.run_control(marks, run, 2)
+
+    # The last period is drained with bit 5 set, and EMPTY starts at the wrap without its marker
+    assert [(p.first, p.marked, p.complete) for p in periods[:2]] == [(at(1), False, True), (at(5), True, True)]
+    assert steps[at(9)] == model.Step(0, model.EMPTY, True, 10, True, False)
+    assert marks[at(9, 1)] and steps[at(9, 1)] == model.Step(1, model.EMPTY, True, 10, True, False)
+
+    # Unaligned at the next bucket 0 with BROKEN clear, IDLE at the late marker
+    assert steps[at(10)] == model.Step(None, model.EMPTY, False, 10, True, False)
+    assert steps[at(10, 1)] == model.Step(0, model.IDLE, True, 11, True, False)
+
+    # The new run's first period has bits 5 and 6 clear
+    assert steps[at(12, 1)].state == model.FILL
+    assert [(p.first, p.marked, p.restarted) for p in finished(periods)[2:]] == [
+        (at(13, 1), False, False), (at(17, 1), False, False)]
+    assert not any(step.broken for step in steps)
+
+
+def test_extra_word_in_the_last_turn_undone_in_the_next():
+    # A word lost in turn 9 puts the marker of turn 10 back on bucket 0
+    steps, periods = model.run_control(slipped_marks(24, lost=[(9, 100)], extra=[(8, 40)]), 1, 2)
+    assert steps[at(9)] == model.Step(0, model.ACCUMULATE, True, 10, True, False)
+    assert all(step.aligned and not step.broken for step in steps)
+    assert not any(step.mark_err for step in steps[:at(9)])
+
+    # Both periods about the wrap are drained with bit 5 set, and no other
+    assert [(p.first, p.marked) for p in finished(periods)] == [
+        (at(1), False), (at(5), True), (at(9), True), (at(13), False), (at(17), False)]
+
+
+def test_missing_marker_with_a_stray_one_at_a_period_end():
+    # The wrap of turn 9 ends a period without its marker, and bucket 200 of turn 9 loses the alignment
+    steps, periods = model.run_control(turn_marks(24, [(9, 0, 0), (9, 200, 1)]), 1, 2)
+    assert steps[at(9)] == model.Step(0, model.ACCUMULATE, True, 10, True, False)
+    assert steps[at(9, 200)] == model.Step(None, model.ACCUMULATE, False, 10, True, True)
+    assert steps[at(10)] == model.Step(0, model.FILL, True, 11, True, True)
+
+    # The ended period is drained with bit 5 set, and the next one starts again with bit 6 alone
+    assert [(p.first, p.bank, p.marked, p.restarted, p.complete) for p in periods[1:4]] == [
+        (at(5), 1, True, False, True), (at(9), 0, True, False, False), (at(11), 0, False, True, True)]
+
+
 @pytest.mark.parametrize("lost, extra", [((6, 40), (6, 100)), ((6, 100), (6, 40))])
 def test_lost_and_extra_word_in_one_turn(lost, extra):
     steps, periods = model.run_control(slipped_marks(24, lost=[lost], extra=[extra]), 1, 2)
@@ -1085,9 +1156,12 @@
     turn_words, period_words, steps, periods, sums, expect = outcomes["last_turn"]
     assert [(p.first, p.restarted, p.marked, p.complete) for p in periods] == [
         (at(1), False, True, True), (at(17), False, True, False), (at(19, 255), True, True, True),
-        (at(39, 254), False, False, True), (at(55, 254), False, True, False), (at(57, 255), True, True, True),
-        (at(77, 254), False, False, True)]
-    assert [period_field(word, 21, 2) for word in period_words] == [0b01, 0b11, 0b00, 0b11, 0b00]
+        (at(39, 254), False, True, True), (at(55, 254), False, True, False), (at(57, 255), True, True, True),
+        (at(77, 254), False, False, True), (at(98, 254), False, True, True), (at(118, 255), False, True, True),
+        (at(134, 255), False, True, True), (at(150, 255), False, True, True), (at(166, 255), False, True, False),
+        (at(168, 255), True, False, True)]
+    assert [period_field(word, 21, 2) for word in period_words] == [
+        0b01, 0b11, 0b01, 0b11, 0b00, 0b01, 0b01, 0b01, 0b01, 0b10]
 
     # The stopped run passes EMPTY, loses the alignment with BROKEN clear and ends in IDLE
     assert steps[at(35, 255)].state == model.EMPTY
@@ -1105,10 +1179,10 @@
     _, _, steps, periods, _, _ = outcomes["last_turn"]
     marks = make_cases.case_marks("last_turn", CASE_TURNS["last_turn"])
 
-    # The period before the extra word is drained with bit 5 clear, no error seen in it
+    # No error is seen in the period that holds the extra word, which is drained with bit 5 set
     assert make_cases.LAST_TURN_EXTRA[0] == 55
     assert not any(step.mark_err for step in steps[at(41, 128):at(55, 254)])
-    assert periods[3].complete and not periods[3].marked
+    assert periods[3].complete and periods[3].marked
 
     # The missing and the late marker mark the next period, and the next late marker breaks it
     assert not marks[at(55, 254)] and marks[at(55, 255)]
@@ -1136,3 +1210,63 @@
     assert steps[at(77, 254)] == model.Step(0, model.ACCUMULATE, True, 76, True, False)
     assert periods[6].first == at(77, 254)
     assert [period_field(turn_words[turn], 16, 4) for turn in (74, 75, 76)] == [0b1111, 0b0111, 0b1100]
+
+
+def test_last_turn_case_extra_word_in_a_stopped_run(outcomes):
+    turn_words, _, steps, periods, _, _ = outcomes["last_turn"]
+    marks = make_cases.case_marks("last_turn", CASE_TURNS["last_turn"])
+    run = [period_field(word, 22) for word in turn_words]
+    assert make_cases.LAST_TURN_STOP_EXTRA[0] == 114 and run[114:119] == [1, 0, 0, 0, 1]
+
+    # The last period of the run ends at the wrap without its marker, with bit 5 and no error in it
+    assert not any(step.mark_err for step in steps[at(96, 128):at(114, 254)])
+    assert not marks[at(114, 254)] and marks[at(114, 255)]
+    assert steps[at(114, 254)] == model.Step(0, model.EMPTY, True, 113, True, False)
+    assert (periods[7].first, periods[7].marked, periods[7].complete) == (at(98, 254), True, True)
+
+    # The next bucket 0 loses the alignment with BROKEN clear, and the late marker realigns to IDLE
+    assert steps[at(115, 254)] == model.Step(None, model.EMPTY, False, 113, True, False)
+    assert steps[at(115, 255)] == model.Step(0, model.IDLE, True, 114, True, False)
+
+    # The next run's first period has bits 5 and 6 clear
+    assert steps[at(118, 255)] == model.Step(0, model.ACCUMULATE, True, 117, False, False)
+    assert (periods[8].first, periods[8].restarted) == (at(118, 255), False)
+
+
+def test_last_turn_case_extra_word_undone_in_the_next_turn(outcomes):
+    _, _, steps, periods, _, _ = outcomes["last_turn"]
+    marks = make_cases.case_marks("last_turn", CASE_TURNS["last_turn"])
+    assert make_cases.LAST_TURN_BACK_EXTRA[0] + 1 == make_cases.LAST_TURN_BACK_LOST[0] == 135
+
+    # One error of the window, seen in the next period, and the marker back in place a turn later
+    assert not any(step.mark_err for step in steps[at(116, 128):at(134, 255)])
+    assert steps[at(134, 255)] == model.Step(0, model.ACCUMULATE, True, 133, True, False)
+    assert marks[at(135)] and steps[at(135)] == model.Step(1, model.ACCUMULATE, True, 133, True, False)
+    assert marks[at(135, 255)] and steps[at(135, 255)].index == 0
+    assert all(step.aligned for step in steps[at(118, 255):at(166, 255)])
+
+    # Both periods about the wrap are drained with bit 5 set
+    assert [(p.first, p.marked, p.complete) for p in periods[8:10]] == [
+        (at(118, 255), True, True), (at(134, 255), True, True)]
+
+    # The word before the late marker is the next period's bucket 0, so the marker word is its bucket 1
+    assert periods[8].words[-1] == (at(134, 254), 255)
+    assert periods[9].words[:2] == [(at(134, 255), 0), (at(135), 1)]
+
+
+def test_last_turn_case_stray_marker_after_a_period_end(outcomes):
+    turn_words, _, steps, periods, _, _ = outcomes["last_turn"]
+    wrap = make_cases.LAST_TURN_STRAY_WRAP
+
+    # The missing marker of the wrap that ends the period is its only error
+    assert not any(step.mark_err for step in steps[at(140, 128):at(wrap - 1, 255)])
+    assert steps[at(wrap - 1, 255)] == model.Step(0, model.ACCUMULATE, True, 165, True, False)
+    assert (periods[10].first, periods[10].marked, periods[10].complete) == (at(150, 255), True, True)
+
+    # The stray marker on bucket 200 breaks the next period, which starts again with bit 6 alone
+    assert steps[at(wrap, 199)] == model.Step(None, model.ACCUMULATE, False, 165, True, True)
+    assert steps[at(wrap, 255)] == model.Step(0, model.FILL, True, 166, True, True)
+    assert [(p.first, p.marked, p.restarted, p.complete) for p in periods[11:]] == [
+        (at(166, 255), True, False, False), (at(168, 255), False, True, True)]
+    assert [period_field(turn_words[turn], 16, 6) for turn in (wrap, wrap + 1, 185, 186)] == [
+        0b011110, 0b111101, 0b001111, 0b001100]
