--- a/model/csm_model.py
+++ b/model/csm_model.py
@@ -44,7 +44,7 @@
 for _s in range(SLOTS):
     REG[f"FULLNESS{_s}"] = 0x080 + 4 * _s
 
-ID_VALUE = 0x43534D31
+ID_VALUE = 0x43534D32
 
 # Reset value and writable bits of each register that holds state.
 RESET_VALUE = {
@@ -91,11 +91,28 @@
 
 
 ERROR_SKEW = 0x0000000F
+ERROR_WORD_DROP = 0x00000010
 ERROR_PPS = 0x000000E0
 ERROR_UNDERFLOW = 0x0000FF00
 ERROR_BAD_CHUNK = 0x000F0000
 ERROR_OVERFLOW = 0x00F00000
-ERROR_ALL = 0x00FFFFEF
+ERROR_ALL = 0x00FFFFFF
+
+
+# W1C FLAGS
+def flag_range(events, clear, read):
+    """Fewest and most values, 0 or 1, of one ERROR bit at a read after a W1C clear of it.
+
+    events holds an (earliest, latest) window in ns for the core edge of each event, and clear
+    and read one each for the edges of the clear and the read. An event on the edge of the clear
+    wins over it, and a read returns the value held just before its own edge. rst_n clears the
+    bit as a W1C write does, and CTRL.core_reset and lane resets leave it.
+    """
+    low = high = 0
+    for earliest, latest in events:
+        low |= earliest >= clear[1] and latest < read[0]
+        high |= latest >= clear[0] and earliest < read[1]
+    return low, high
 
 
 # CONTENT
@@ -363,6 +380,8 @@
             raise ValueError(f"lane state changes within {spread:.0f} ns of a reset at {start:.1f} ns")
 
     # COUNTERS
+    # Every drop time is also an event of ERROR.word_drop, which a saturated or cleared
+    # DROP_COUNT does not hold back.
     def count_drop(self):
         self.dropped_words += 1
         self.drop_times.append(self.now)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -778,6 +778,8 @@
             error |= m.error_bad_chunk(lane)
         if receivers[lane].overflow:
             error |= m.error_overflow(lane)
+        if receivers[lane].dropped_words:
+            error |= m.ERROR_WORD_DROP
     case.final_counters(len(case.frames), bad=bad, drop=drop, error=error & ~cleared,
                         fullness_zero=fullness_zero)
 
@@ -954,20 +956,69 @@
     return data_edge + (TRANSFER_EDGES[0] - 1) * CORE_NS, data_edge + TRANSFER_EDGES[1] * CORE_NS
 
 
+def event_window(time_ns):
+    """Times between which the core counts a drop or bad chunk of a lane word taken at time_ns."""
+    return time_ns + (EVENT_EDGES[0] - 1) * CORE_NS, time_ns + EVENT_EDGES[1] * CORE_NS
+
+
 def count_range(event_times, after, until):
     """Fewest and most events that count between a clear and a read, from their windows."""
     low = high = 0
     for time in event_times:
-        earliest = time + (EVENT_EDGES[0] - 1) * CORE_NS
-        latest = time + EVENT_EDGES[1] * CORE_NS
+        earliest, latest = event_window(time)
         low += earliest > after[1] and latest < until[0]
         high += latest > after[0] and earliest < until[1]
     return low, high
 
 
+def word_drop_flag(case, clear, read):
+    """ERROR.word_drop at a read after its last clear, from the drops of every lane. A case places
+    its clears so that the windows decide the bit, and a read that they leave open is an error."""
+    windows = [event_window(time) for receiver in case.receivers for time in receiver.drop_times]
+    low, high = m.flag_range(windows, clear, read)
+    if low != high:
+        raise ValueError(f"ERROR.word_drop is open at a read from {read[0]:.1f} ns")
+    return m.ERROR_WORD_DROP if low else 0
+
+
+def clear_word_drop(case, at_ns):
+    case.at(at_ns)
+    case.write("ERROR", m.ERROR_WORD_DROP)
+    return transfer_window(at_ns)
+
+
+def read_error(case, at_ns, value, clear, mask=m.MASK32):
+    """ERROR read at at_ns, with ERROR.word_drop as the drops since its last clear leave it."""
+    case.at(at_ns)
+    case.read("ERROR", value | word_drop_flag(case, clear, transfer_window(at_ns)), mask)
+
+
+def clears_beside(drop_ns):
+    """Script times of the two W1C clears nearest a word drop at drop_ns: the latest whose every
+    possible edge is at or before the drop's first, so that the drop sets the bit again, and the
+    earliest that certainly follows the drop. A time 5 ns past a falling edge of hclk starts the
+    transfer on the next one."""
+    earliest, latest = event_window(drop_ns)
+    slot = math.floor(drop_ns / HCLK_NS) * HCLK_NS + 5.0
+    before = after = slot
+    while transfer_window(before)[1] > earliest:
+        before -= HCLK_NS
+    while transfer_window(after)[0] <= latest:
+        after += HCLK_NS
+    return before, after
+
+
+def drop_words(program, words, data=0x5A00):
+    """Chunk words of a lane frame that has no line yet, so that each is dropped, one on each lane
+    edge: single half-words of alternating slices, each ended by the next one, and then a pair."""
+    for position in range(words):
+        program.word(position % 2, data + position)
+    program.word((words - 1) % 2, data + words)
+
+
 def case_collide(frame_lines=2):
-    """W1C and counter clears against events in the same cycles, underflow, and every lane
-    counter driven to saturation."""
+    """W1C and counter clears against events in the same cycles, underflow, the word drop flag of
+    each lane, and every lane counter driven to saturation."""
     case = Case("collide")
     t_line = case.line_ns
     # One clock and phase for every lane keeps the lanes in step during the saturation traffic.
@@ -978,6 +1029,23 @@
         case.send_frame(lane, 0, START_NS + skew[lane] * t_line, frame_lines,
                         long_b if lane == 1 else {"gap": 4})
 
+    # Word drop flag: with the merge off, each lane in turn sends a frame-start marker and three
+    # bursts of chunk words ahead of any line-start marker, all dropped, with one drop on every
+    # lane edge of a burst. A core reset after the last lane returns every lane to waiting.
+    flag_at = START_NS + (frame_lines + 1.5) * t_line
+    flag_step = 10000.0
+    flag_bursts = [(0.0, 4), (4000.0, 12), (6000.0, 24)]
+    for lane, program in enumerate(case.lanes):
+        start = flag_at + lane * flag_step
+        program.at(start)
+        program.frame_start()
+        for offset, words in flag_bursts:
+            if offset:
+                program.at(start + offset)
+            drop_words(program, words)
+    core_reset_at = flag_at + 4 * flag_step - 2000.0
+    case.plan_reset(range(4), core_reset_at, core_reset_at + 600.0)
+
     # Saturation: with the merge off, each round is a frame-start marker, six chunk words before
     # any line-start marker, which are dropped, and five line-start markers. The second to fourth
     # markers each end the line before with two bad chunks (an empty slice A and a pad slice B).
@@ -1009,7 +1077,7 @@
     settings = [("DRAIN_BITS", 15), ("PACE_START", 16)]
     case.power_up(frame_lines, extra=settings)
     # lane 1 drops one word every two lane cycles during its long B chunk of line 0
-    drops = [time for time in receivers[1].drop_times if time < saturate_at]
+    drops = [time for time in receivers[1].drop_times if time < flag_at]
     clear_at = drops[5] + 0.3
     read_at = clear_at + 500.0
     clear = transfer_window(clear_at)
@@ -1028,12 +1096,15 @@
     case.write("ERROR", starved)
     case.read("ERROR", starved, starved)
     case.wait_done()
-    case.at(timer_end_ns(START_NS + 0.3 * t_line, frame_lines, 16) + 2000)
+    reads_at = timer_end_ns(START_NS + 0.3 * t_line, frame_lines, 16) + 2000
+    case.at(reads_at)
     low, high = count_range(drops, clear, (saturate_at, saturate_at))
     case.read_range("DROP_COUNT1", low, high)
-    case.read("ERROR", m.ERROR_UNDERFLOW, m.ERROR_ALL)
+    # lane 1's drops set ERROR.word_drop, which the clear of DROP_COUNT1 leaves
+    long_chunk = word_drop_flag(case, (0.0, 0.0), (reads_at, flag_at))
+    case.read("ERROR", m.ERROR_UNDERFLOW | long_chunk, m.ERROR_ALL)
     case.write("ERROR", m.ERROR_UNDERFLOW & 0xAA00)
-    case.read("ERROR", m.ERROR_UNDERFLOW & 0x5500, m.ERROR_ALL)
+    case.read("ERROR", m.ERROR_UNDERFLOW & 0x5500 | long_chunk, m.ERROR_ALL)
     case.write("ERROR", m.ERROR_ALL)
     case.read("ERROR", 0)
     case.write("DROP_COUNT1", 0)
@@ -1045,11 +1116,57 @@
     case.read("BAD_COUNT1", 0)
     case.read("STATUS", 0, 0x100)
 
-    # saturation with the merge off
     case.write("CTRL", 0xF0)
-    cleared = [0.0 if lane != 1 else saturate_at - 2000.0 for lane in range(4)]
+
+    # word drop flag of each lane, with the merge off
+    # DROP_COUNT1 and ERROR.word_drop were last cleared above.
+    cleared = [0.0, flag_at, 0.0, 0.0]
+    flag_clear = (reads_at, flag_at)
+    sizes = [words for _, words in flag_bursts]
+    for lane in range(4):
+        start = flag_at + lane * flag_step
+        burst_drops = [time for time in receivers[lane].drop_times if start <= time < start + flag_step]
+        if len(burst_drops) != sum(sizes):
+            raise ValueError(f"lane {lane} does not drop every word of its bursts")
+        ends = [burst_drops[sum(sizes[:k + 1]) - 1] for k in range(len(sizes))]
+
+        # set, read, cleared and read again
+        read_error(case, start + 1000.0, 0, flag_clear)
+        case.at(start + 1500.0)
+        case.read(f"DROP_COUNT{lane}", receivers[lane].counts_at(start + 1500.0)[0]
+                  - receivers[lane].counts_at(cleared[lane])[0])
+        flag_clear = clear_word_drop(case, start + 2000.0)
+        read_error(case, start + 2500.0, 0, flag_clear)
+
+        # a clear that certainly follows the last drop of a burst
+        flag_clear = clear_word_drop(case, clears_beside(ends[1])[1])
+        read_error(case, ends[1] + 1000.0, 0, flag_clear)
+
+        # A clear among the drops of a burst, which leave few core edges of its window without a
+        # drop. The last drop falls after every edge that can take the clear, so the bit stays set.
+        flag_clear = clear_word_drop(case, clears_beside(ends[2])[0])
+        read_error(case, ends[2] + 1000.0, 0, flag_clear)
+        if lane < 3:
+            flag_clear = clear_word_drop(case, ends[2] + 1500.0)
+            read_error(case, ends[2] + 2000.0, 0, flag_clear)
+
+    # CTRL.core_reset leaves the flag
+    case.at(core_reset_at)
+    case.write("CTRL", 0x10F0)
+    case.write("CTRL", 0xF0)
+    read_error(case, core_reset_at + 1000.0, 0, flag_clear)
+    flag_clear = clear_word_drop(case, core_reset_at + 1500.0)
+    read_error(case, core_reset_at + 2000.0, 0, flag_clear)
+
+    # saturation with the merge off
     for burst, check_ns in enumerate(checks):
         case.at(check_ns)
+        # From the second check on every counter stands at 65,535, and the drops of the last
+        # burst must still set ERROR.word_drop.
+        if burst == 1:
+            flag_clear = clear_word_drop(case, check_ns)
+            read_error(case, check_ns + 500.0, 0, flag_clear, m.ERROR_WORD_DROP)
+            case.at(check_ns + 1000.0)
         for lane in range(4):
             drop, bad = (a - b for a, b in zip(receivers[lane].counts_at(check_ns),
                                                receivers[lane].counts_at(cleared[lane])))
@@ -1057,13 +1174,21 @@
                 raise ValueError("the saturation bursts do not straddle the counter limit")
             case.read(f"DROP_COUNT{lane}", min(drop, 0xFFFF))
             case.read(f"BAD_COUNT{lane}", min(bad, 0xFFFF))
-    case.read("ERROR", m.ERROR_SKEW | m.ERROR_BAD_CHUNK)
+    saturated = word_drop_flag(case, flag_clear, (checks[-1], checks[-1] + 20000.0))
+    case.read("ERROR", m.ERROR_SKEW | m.ERROR_BAD_CHUNK | saturated)
     case.read("FRAME_COUNT", 0)
     for lane in range(4):
         case.write(f"DROP_COUNT{lane}", 0)
         case.write(f"BAD_COUNT{lane}", 0)
         case.read(f"DROP_COUNT{lane}", 0)
         case.read(f"BAD_COUNT{lane}", 0)
+
+    # rst_n clears ERROR.word_drop with every other register
+    case.reset(RESET_RST_LOW)
+    case.wait_out_idle(10)
+    case.reset(RESET_RST_HIGH)
+    case.read("ERROR", 0)
+    case.read("ID", m.ID_VALUE)
     case.watchdog(checks[-1] + 20000.0)
     case.finish()
     return case
