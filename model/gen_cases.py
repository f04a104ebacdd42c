#!/usr/bin/env python3
"""Write the testbench cases: lane traffic, register script and expected output."""

import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import csm_model as m  # noqa: E402

CORE_NS = 11.574
DESC_ENTRIES = m.DESC_ENTRIES
# The half-word gaps of spread lines are written for this core period. At another period they
# scale with the line time, rounded down, so that a spread line never takes a larger share of it.
GAP_CORE_NS = 11.574
HCLK_NS = 20.0
LANE_FAST_PS = 13329
LANE_SLOW_PS = 13337
HEADER_NS = 1000.0           # frame-start marker and PPS ahead of line 0
START_NS = 4000.0            # first lane traffic, after the register set-up

# STREAM AND OPCODES
STREAM_CONTROL = 4
STREAM_EXPECT = 5

C_END, C_AT, C_WRITE, C_READ, C_RANGE, C_RESET, C_READY, C_WAIT = range(8)
C_FULLNESS, C_CUT, C_HRESET_CUT, C_HELD_WRITE, C_PAIR, C_WATCHDOG, C_FLAGS, C_IGNORED = range(8, 16)

E_END, E_WORD, E_CHUNK, E_CUT = range(4)
NO_LIMIT = 0xFFFF

RESET_RST_LOW, RESET_RST_HIGH, RESET_HRESET_LOW, RESET_HRESET_HIGH = range(4)
PAIR_PLAIN, PAIR_AFTER_HRESET, PAIR_AFTER_RST = range(3)
READY_HIGH, READY_RANDOM, READY_LOW = range(3)
FLAG_LIMITS, FLAG_FIGURES = 1, 2
CUT_RST, CUT_CORE = 0, 1
HOLD_WRITE, CUT_WRITE, CUT_READ, CUT_WRITE_AT_CORE, CUT_READ_AT_CORE = range(5)


def line_gap(gap):
    return max(4, math.floor(gap * CORE_NS / GAP_CORE_NS + 1e-9))


def lane_record(stream, command):
    return ((stream << 100) | (command.op << 96) | ((command.gap & 0xFF) << 88)
            | ((command.frame & 0xFF) << 80) | ((command.line & 0xFFF) << 68)
            | ((command.kind & 0xF) << 64) | ((command.count & 0xFFF) << 52)
            | ((command.start & 0xFF) << 44) | ((command.flip_index & 0xFF) << 36)
            | (command.arg & m.MASK32))


def control_record(op, addr=0, sub=0, p16=0, a=0, b=0):
    return ((STREAM_CONTROL << 100) | (op << 96) | ((addr & 0xFFF) << 84) | ((sub & 0xF) << 80)
            | ((p16 & 0xFFFF) << 64) | ((a & m.MASK32) << 32) | (b & m.MASK32))


def expect_record(op, mode=0, eol=False, sof=False, measure=False, frame=0, line=0,
                  kind=0, count=0, start=0, lane=0, data=0, window=None):
    timed = window is not None
    if timed:
        earliest, latest = window
        data = (earliest << 16) | (NO_LIMIT if latest is None else latest)
    return ((STREAM_EXPECT << 100) | (op << 96) | ((mode & 3) << 94) | (int(eol) << 93)
            | (int(sof) << 92) | (int(measure) << 91) | (int(timed) << 90) | ((frame & 0xFF) << 80)
            | ((line & 0xFFF) << 68) | ((kind & 0xF) << 64) | ((count & 0xFFF) << 52)
            | ((start & 0xFF) << 44) | ((lane & 0xFF) << 36) | (data & m.MASK32))


def chunk_record(chunk):
    """Compress one expected chunk into a record that the testbench expands."""
    eol = chunk.lane == 3 and chunk.kind == m.KIND_B
    real = [w for w in chunk.words if w.idents]
    if chunk.mode == m.MODE_PAD or not real:
        return expect_record(E_CHUNK, mode=m.MODE_PAD, eol=eol, measure=chunk.measure,
                             line=chunk.line, kind=chunk.kind, lane=chunk.lane, window=chunk.window)
    idents = [ident for w in real for ident in w.idents]
    if any(ident is None for ident in idents):
        raise ValueError("chunk content that no record can describe")
    frame, lane, kind, line, start = idents[0]
    for offset, ident in enumerate(idents):
        if ident != (frame, lane, kind, line, (start + offset) & 0xFF):
            raise ValueError("chunk content is not one run of test content")
    count = len(idents)
    rebuilt = []
    for index in range(m.CHUNK_WORDS):
        if 2 * index < count:
            high = m.half_word(frame, lane, kind, line, start + 2 * index)
            low = m.half_word(frame, lane, kind, line, start + 2 * index + 1) if 2 * index + 1 < count else 0
            rebuilt.append((high << 16) | low)
        else:
            rebuilt.append(0)
    if rebuilt != [w.data for w in chunk.words]:
        raise ValueError("chunk record does not rebuild the modeled words")
    return expect_record(E_CHUNK, mode=chunk.mode, eol=eol, measure=chunk.measure, frame=frame,
                         line=line, kind=kind, count=count, start=start, lane=lane,
                         window=chunk.window)


class Case:
    def __init__(self, name, line_total=2000):
        self.name = name
        self.line_total = line_total
        self.line_ns = line_total * CORE_NS
        self.lanes = [m.LaneProgram(n, LANE_FAST_PS if n % 2 == 0 else LANE_SLOW_PS, 1700 * n)
                      for n in range(4)]
        self.events = [m.LaneEvents() for _ in range(4)]
        self.receivers = None
        self.control = []
        self.expect = []
        self.frame_index = []        # expect index of each merged frame's first PPS word
        self.line_index = []         # expect index of each merged line's first chunk
        self.frames = []

    # LANE TRAFFIC
    def send_frame(self, lane, frame, start_ns, lines, style=None, numbers=None, pps=None):
        """One lane frame: marker, PPS and lines spaced by the line time."""
        style = style or {}
        program = self.lanes[lane]
        program.at(start_ns)
        program.frame_start(style.get("frame_bits", 0))
        program.pps(frame, **(pps or {}))
        numbers = list(range(lines)) if numbers is None else numbers
        for position, number in enumerate(numbers):
            line_style = style.get(number, style) if isinstance(style.get(number), dict) else style
            self.send_line(lane, frame, number, start_ns + HEADER_NS + position * self.line_ns,
                           line_style)

    def send_line(self, lane, frame, number, start_ns, style):
        program = self.lanes[lane]
        program.at(start_ns, style.get("late_ok", False))
        program.line_start(number, style.get("line_bits", 0))
        if style.get("marker_only"):
            return
        if style.get("lead_ns"):
            program.idle(style["lead_ns"])
        gap_a = line_gap(style.get("gap_a", style.get("gap", 4)))
        gap_b = line_gap(style.get("gap_b", style.get("gap", 4)))
        if style.get("b_first"):
            program.send(m.KIND_B, frame, number, m.CHUNK_HALF_WORDS, gap_b)
            return
        if not self.send_chunk(program, m.KIND_A, frame, number, style.get("count_a", m.CHUNK_HALF_WORDS),
                               gap_a, style, style.get("stop_a")):
            return
        if style.get("no_b"):
            return
        if style.get("pause_ns"):
            program.idle(style["pause_ns"])
        self.send_chunk(program, m.KIND_B, frame, number, style.get("count_b", m.CHUNK_HALF_WORDS),
                        gap_b, style, style.get("stop_b"))

    def send_chunk(self, program, kind, frame, number, count, gap, style, stop_after):
        """A chunk that may pause after stop_after half-words, with its clock stopped or idling."""
        if stop_after is None:
            program.send(kind, frame, number, count, gap)
            return True
        program.send(kind, frame, number, stop_after, gap)
        if style.get("idle"):
            program.idle(style["stop_ns"])
        else:
            program.stop(style["stop_ns"])
        if not style.get("resume", True):
            return False
        if count > stop_after:
            program.send(kind, frame, number, count - stop_after, gap, start=stop_after)
        return True

    def receive(self):
        self.receivers = [m.Receiver(self.line_total, CORE_NS, events, program.period_ps / 1000.0,
                                     DESC_ENTRIES).run(program.expand())
                          for program, events in zip(self.lanes, self.events)]
        return self.receivers

    # EVENTS THAT THE RECEIVERS SEE
    def plan_reset(self, lanes, start_ns, end_ns, spread_ns=m.RESET_SPREAD_NS):
        """A lane or core reset that the register script applies from start_ns to end_ns, or
        within spread_ns after start_ns where the script waits for an event."""
        for lane in lanes:
            self.events[lane].resets.append((start_ns, end_ns, spread_ns))

    def plan_core_stop(self, start_ns, end_ns):
        for events in self.events:
            events.core_stops.append((start_ns, end_ns))

    # EXPECTED OUTPUT
    def merge(self, plan, regs):
        if self.receivers is None:
            self.receive()
        merged = m.merge_frame(self.receivers, plan, regs)
        self.frame_index.append(len(self.expect))
        lines = []
        for item in merged.items:
            if isinstance(item, m.OutWord):
                self.expect.append(expect_record(E_WORD, sof=item.sof, eol=item.eol,
                                                 measure=plan.measure, data=item.data))
            else:
                if item.lane == 0 and item.kind == m.KIND_A:
                    lines.append(len(self.expect))
                self.expect.append(chunk_record(item))
        self.line_index.append(lines)
        self.frames.append(merged)
        return merged

    def cut(self, marker):
        self.expect.append(expect_record(E_CUT, data=marker))

    # REGISTER SCRIPT
    def at(self, time_ns):
        self.control.append(control_record(C_AT, b=int(round(time_ns))))

    def write(self, name, value, size=2, offset=0):
        self.control.append(control_record(C_WRITE, m.REG[name] + offset, size, b=value))

    def write_address(self, address, value, size=2):
        self.control.append(control_record(C_WRITE, address, size, b=value))

    def read(self, name, value, mask=m.MASK32):
        self.control.append(control_record(C_READ, m.REG[name], a=mask, b=value & mask))

    def read_address(self, address, value, mask=m.MASK32):
        self.control.append(control_record(C_READ, address, a=mask, b=value & mask))

    def read_range(self, name, low, high, shift=0, width=0):
        self.control.append(control_record(C_RANGE, m.REG[name], 0, (shift << 8) | width, low, high))

    def reset(self, which):
        self.control.append(control_record(C_RESET, sub=which))

    def ready(self, mode, probability=0.0, seed=1):
        self.control.append(control_record(C_READY, sub=mode, p16=int(probability * 65535),
                                           b=seed))

    def wait_expect(self, index):
        self.control.append(control_record(C_WAIT, sub=0, b=index))

    def wait_done(self):
        self.control.append(control_record(C_WAIT, sub=1))

    def wait_out_idle(self, cycles):
        self.control.append(control_record(C_WAIT, sub=2, b=cycles))

    def fullness(self, compare, tolerance=0, skip=4):
        self.control.append(control_record(C_FULLNESS, skip, int(compare), tolerance))

    def announce_cut(self, marker, kind):
        self.control.append(control_record(C_CUT, sub=kind, b=marker))

    def stop_core(self, start_ns, end_ns):
        self.at(start_ns)
        self.hold_core(end_ns - start_ns)

    def hold_core(self, time_ns):
        self.control.append(control_record(C_WAIT, sub=3, b=int(round(time_ns))))

    def hreset_cut(self, name, old, new, cycles):
        self.control.append(control_record(C_HRESET_CUT, m.REG[name], p16=cycles, a=old, b=new))

    def held_write(self, name, value, cycles):
        self.control.append(control_record(C_HELD_WRITE, m.REG[name], p16=cycles, b=value))

    def rst_cut(self, name, kind, position, value, idle=0):
        self.control.append(control_record(C_HELD_WRITE, m.REG[name], kind, (idle << 8) | position,
                                           m.RESET_VALUE[name][0], value))

    def pair(self, name, value, mask=m.MASK32, kind=PAIR_PLAIN):
        self.control.append(control_record(C_PAIR, m.REG[name], kind, a=mask, b=value))

    def watchdog(self, time_ns):
        self.control.insert(0, control_record(C_WATCHDOG, b=int(round(time_ns))))

    def flags(self, value):
        self.control.append(control_record(C_FLAGS, sub=value))

    def ignored(self, name, kind, value):
        self.control.append(control_record(C_IGNORED, m.REG[name], kind, b=value))

    # COMMON SEQUENCES
    def power_up(self, frame_lines, ctrl=0xF1, extra=()):
        self.at(100)
        self.reset(RESET_HRESET_HIGH)
        self.at(150)
        self.reset(RESET_RST_HIGH)
        for name, value in extra:
            self.write(name, value)
        self.write("FRAME_LINES", frame_lines)
        self.write("CTRL", ctrl)

    def final_counters(self, frames, bad=(0, 0, 0, 0), drop=(0, 0, 0, 0), error=0, fullness_zero=True):
        """Counters, ERROR and FULLNESS once the traffic has ended. A case leaves FULLNESS out
        where it reads the values itself, or where a slice has underflowed, since the drain that
        an underflow cuts short depends on the cycle."""
        self.read("FRAME_COUNT", frames)
        for lane in range(4):
            self.read(f"BAD_COUNT{lane}", bad[lane])
            self.read(f"DROP_COUNT{lane}", drop[lane])
        self.read("ERROR", error)
        if fullness_zero:
            for slot in range(m.SLICES):
                self.read(f"FULLNESS{slot}", 0)
        self.read("STATUS", 0, 0x100)

    def finish(self):
        self.expect.append(expect_record(E_END))
        self.control.append(control_record(C_END))

    def write_file(self, directory, options=()):
        path = pathlib.Path(directory) / f"{self.name}.hex"
        remade = " ".join([*options, self.name])
        records = []
        for lane, program in enumerate(self.lanes):
            records += [lane_record(lane, command) for command in program.commands]
            records.append(lane_record(lane, m.Command(m.OP_END)))
        records += self.control + self.expect
        with open(path, "w") as handle:
            handle.write(f"// Generated by model/gen_cases.py, remade with: python3 model/gen_cases.py {remade}\n")
            for record in records:
                handle.write(f"{record:026x}\n")
        return path


# A timed chunk's window is counted at the port, from the frame's first PPS word to the chunk's
# first word. Each of the two reaches the port at most PORT_SLACK cycles after its read or grant,
# so the window allows PORT_SLACK cycles either way around the grant.
GRANT_CYCLES = 8
PORT_SLACK = 10

# Rising edges of core_clk, counted from the first, on which a register transfer takes effect
# after the first rising edge of hclk in its data phase. The model gives the edges on which a
# lane word's drop or bad chunk counts.
TRANSFER_EDGES = (3, 5)


def timer_end_ns(frame_start_ns, frame_lines, pace_start=4096, line_total=2000):
    return frame_start_ns + (pace_start + frame_lines * line_total) * CORE_NS


def spread(gap=14):
    return {"gap": gap}


def burst_frame(program, frame, numbers, start_ns=None):
    """A frame-start marker, the PPS and whole lines, each sent on the lane edge after the last."""
    if start_ns is not None:
        program.at(start_ns)
    program.frame_start()
    program.pps(frame)
    for number in numbers:
        program.line_start(number)
        program.send(m.KIND_A, frame, number, m.CHUNK_HALF_WORDS)
        program.send(m.KIND_B, frame, number, m.CHUNK_HALF_WORDS)


def frame_of(receiver, frame):
    """Index of the stored lane frame whose PPS is the test content of frame."""
    for index, lane_frame in enumerate(receiver.frames):
        if lane_frame.pps and lane_frame.pps[0].idents[0][0] == frame:
            return index
    raise ValueError(f"no lane frame carries the PPS of frame {frame}")


def restart_core(case, at_ns, frame_lines, ctrl=0xF1):
    """A core reset at at_ns, FRAME_LINES, a drain that empties every slice within its line, and
    ERROR and the counters cleared. Every slice then underflows in each frame."""
    case.at(at_ns)
    case.write("CTRL", 0x1000 | ctrl)
    case.write("CTRL", ctrl)
    case.write("FRAME_LINES", frame_lines)
    case.write("PACE_START", 16)
    case.write("DRAIN_BITS", 15)
    case.write("ERROR", m.ERROR_ALL)
    case.write("FRAME_COUNT", 0)
    for lane in range(4):
        case.write(f"BAD_COUNT{lane}", 0)
        case.write(f"DROP_COUNT{lane}", 0)


def scenario_counters(case, frames, start_ns, end_ns, error):
    """FRAME_COUNT, lane counters and ERROR at end_ns for the last frames merged since a core
    reset at start_ns, which cleared them."""
    merged = case.frames[-frames:]
    case.read("FRAME_COUNT", frames)
    for lane, receiver in enumerate(case.receivers):
        drop, bad = (after - before for after, before in zip(receiver.counts_at(end_ns),
                                                              receiver.counts_at(start_ns)))
        case.read(f"BAD_COUNT{lane}", bad + sum(frame.skipped_bad[lane] for frame in merged))
        case.read(f"DROP_COUNT{lane}", drop)
        error |= m.error_bad_chunk(lane) if bad else 0
        error |= m.ERROR_WORD_DROP if drop else 0
    for frame in merged:
        error |= frame.pps_mismatch
    case.read("ERROR", error | m.ERROR_UNDERFLOW)
    case.read("STATUS", 0, 0x100)


# CASES
def case_workload(frame_lines=4, frames=2):
    """Four skewed lanes with both clock offsets, burst and spread lines and cut-through."""
    case = Case("workload" if frame_lines < 100 else "workload_full")
    t_line = case.line_ns
    skew = [1.25, 0.4, 0.0, 0.8]
    period = frame_lines + 2.5
    cut_through = {"gap": 4, "pause_ns": 200 * CORE_NS}
    alternate = {number: ({"gap": 4} if number % 2 == 0 else spread(14)) for number in range(frame_lines)}
    styles = [cut_through, spread(14), alternate, spread(13)]
    for frame in range(frames):
        for lane in range(4):
            case.send_frame(lane, frame, START_NS + (frame * period + skew[lane]) * t_line,
                            frame_lines, styles[lane])
    regs = m.Registers(frame_lines=frame_lines)
    for frame in range(frames):
        case.merge(m.FramePlan({n: frame for n in range(4)}, measure=True), regs)

    case.power_up(frame_lines)
    case.flags(FLAG_LIMITS | FLAG_FIGURES)
    case.wait_expect(case.line_index[0][1])
    case.read("STATUS", 0x10F, 0x10F)
    case.read_range("STATUS", 1, 1, 16, 12)
    case.wait_done()
    last_start = START_NS + ((frames - 1) * period + max(skew)) * t_line
    case.at(timer_end_ns(last_start, frame_lines) + 2000)
    case.final_counters(frames)
    case.watchdog(START_NS + (frames * period + 3) * t_line)
    case.finish()
    return case


def case_pacing():
    """Short lines with a tight pacer start, a rate buffer too small for a second line, and line
    timer fields written while a frame is sent."""
    frame_lines = 12
    case = Case("pacing", line_total=1000)
    t_line = case.line_ns
    skew = [0.0, 0.12, 0.2, 0.08]
    for lane in range(4):
        case.send_frame(lane, 0, START_NS + skew[lane] * t_line, frame_lines, {"gap": 4})
    first_end = timer_end_ns(START_NS + 0.2 * t_line, frame_lines, 1400, 1000)

    # Frame 1 holds line 1 back until every slice has drained half a chunk. Line 0 is read long
    # before the timer starts, so each slice starts the timer at one chunk of fullness. The room
    # opens right after the last drain cycle of line 0, with the fullness plus 3,840 exactly at
    # RB_SIZE, so a grant that wanted less would wait a whole line.
    drain_bits = 4
    held = {"PACE_START": 3000, "LINE_ACTIVE": 480, "RB_SIZE": 3 * m.CHUNK_BITS // 2,
            "FRAME_LINES": 2}
    held_at = first_end + 40000
    for lane in range(4):
        case.send_frame(lane, 1, held_at + skew[lane] * t_line, held["FRAME_LINES"], {"gap": 4})
    room = m.room_cycle(m.CHUNK_BITS, held["RB_SIZE"], drain_bits, 1000, held["LINE_ACTIVE"],
                        held["FRAME_LINES"])
    earliest = held["PACE_START"] + room - PORT_SLACK
    windows = {(1, slot): (earliest, None) for slot in range(m.SLICES)}
    windows[(1, 0)] = (earliest, held["PACE_START"] + room + GRANT_CYCLES + PORT_SLACK)
    held_fullness = held["FRAME_LINES"] * (m.CHUNK_BITS - held["LINE_ACTIVE"] * drain_bits)

    # Frames 2 on write one timer field each while the frame is sent. The timer runs on after the
    # frame's last line has been read, and must keep the values it started with to the end.
    timer = {"LINE_TOTAL": 1200, "LINE_ACTIVE": 480, "DRAIN_BITS": drain_bits, "PACE_START": 2400,
             "FRAME_LINES": 3, "RB_SIZE": 32768}
    timer_writes = [("FRAME_LINES", 2), ("FRAME_LINES", 1), ("LINE_ACTIVE", 1065),
                    ("DRAIN_BITS", 8), ("LINE_TOTAL", 400)]
    timer_line = timer["LINE_TOTAL"] * CORE_NS
    timer_cycles = timer["PACE_START"] + timer["FRAME_LINES"] * timer["LINE_TOTAL"]
    timer_fullness = timer["FRAME_LINES"] * (m.CHUNK_BITS - timer["LINE_ACTIVE"] * drain_bits)
    held_end = timer_end_ns(held_at + 0.2 * t_line, held["FRAME_LINES"], held["PACE_START"], 1000)
    timer_at = [held_end + 12000 + round * (timer_cycles * CORE_NS + 12000)
                for round in range(len(timer_writes))]
    # Lane 0 holds its last line back, so that the frame ends in line 1 of the timer.
    last_held = {"gap": 4, timer["FRAME_LINES"] - 1: {"gap": 4, "lead_ns": 800 * CORE_NS}}
    for round, start in enumerate(timer_at):
        for lane in range(4):
            case.send_frame(lane, 2 + round, start + skew[lane] * timer_line, timer["FRAME_LINES"],
                            last_held if lane == 0 else {"gap": 4})
        case.plan_reset(range(4), start - 3000, start - 2400)

    case.merge(m.FramePlan({n: 0 for n in range(4)}), m.Registers(frame_lines=frame_lines))
    case.merge(m.FramePlan({n: 1 for n in range(4)}, windows=windows),
               m.Registers(frame_lines=held["FRAME_LINES"]))
    for round in range(len(timer_writes)):
        case.merge(m.FramePlan({n: 2 + round for n in range(4)}),
                   m.Registers(frame_lines=timer["FRAME_LINES"]))

    settings = [("LINE_TOTAL", 1000), ("LINE_ACTIVE", 960), ("DRAIN_BITS", drain_bits),
                ("PACE_START", 1400)]
    case.power_up(frame_lines, extra=settings)
    for name, value in settings:
        case.read(name, value)
    # Slot 4 is filling while the other slots are read. Each read samples on an edge that the
    # register crossing leaves open by a few cycles, and the reads of one line can fall a few
    # cycles later than those of the line before, so the fullness is compared within 64 bits,
    # 16 drain cycles.
    for number in range(2, frame_lines):
        case.wait_expect(case.line_index[0][number] + 4)
        case.fullness(compare=number > 2, tolerance=64, skip=4)
    case.wait_expect(case.frame_index[1])
    case.at(first_end + 2000)
    case.final_counters(1)

    for name, value in held.items():
        case.write(name, value)
        case.read(name, value)
    case.wait_expect(case.frame_index[2])
    case.at(held_end + 2000)
    case.final_counters(2, fullness_zero=False)
    for slot in range(m.SLICES):
        case.read(f"FULLNESS{slot}", held_fullness)

    # timer fields written during the frame, each after a core reset that clears the fullness
    for round, (name, value) in enumerate(timer_writes):
        case.at(timer_at[round] - 3000)
        case.write("CTRL", 0x10F1)
        case.write("CTRL", 0xF1)
        for setting, setting_value in timer.items():
            case.write(setting, setting_value)
        case.wait_expect(case.line_index[2 + round][1])
        case.write(name, value)
        case.read("STATUS", 0x100, 0x100)
        case.at(timer_end_ns(timer_at[round] + 0.2 * timer_line, timer["FRAME_LINES"],
                             timer["PACE_START"], timer["LINE_TOTAL"]) + 2000)
        case.read("ERROR", 0, m.ERROR_UNDERFLOW)
        for slot in range(m.SLICES):
            case.read(f"FULLNESS{slot}", timer_fullness)
    case.wait_done()
    case.read("FRAME_COUNT", 2 + len(timer_writes))
    case.watchdog(timer_at[-1] + timer_cycles * CORE_NS + 10000)
    case.finish()
    return case


def case_deskew():
    """Skew of exactly W line times both ways, a lane beyond the window, a line left over from
    two frame starts back, live lanes that take two frame-start markers with no line between
    them, and a live lane that stores nothing but its next frame's marker and PPS."""
    case = Case("deskew")
    t_line = case.line_ns
    window = m.deskew_window(DESC_ENTRIES)
    # The early lane of the last frame must reach the drop depth within the frame.
    frame_lines = window + 2
    offsets = [
        [window, window / 2, window / 4, 0.0],         # lane 0 late, lane 3 early
        [0.0, window / 4, window / 2, window],         # the reverse
        [window + 1.5, 0.5, 1.0, 0.0],                 # lane 0 beyond the window
    ]
    spacing = frame_lines + window + 0.5
    frame_at = [0.0, spacing, 2 * spacing]
    for frame, lane_offsets in enumerate(offsets):
        for lane in range(4):
            lines = 2 if frame == 2 and lane == 0 else frame_lines
            case.send_frame(lane, frame, START_NS + (frame_at[frame] + lane_offsets[lane]) * t_line,
                            lines, spread(14))

    # Leftover line: after a core reset every lane sends a one-line frame, and lane 1 sends its
    # line twice, so the repeat stays in its store once the frame has ended. The other lanes fall
    # silent. Lane 1 sends a frame of W - 1 lines, which they hold back, and then another, whose
    # second line drops them. Two frame-start markers have passed since the repeat, and the frame
    # that starts then must begin with the last frame's line 0.
    leftover_at = timer_end_ns(START_NS + (frame_at[2] + window + 1.0) * t_line, frame_lines) + 20000
    case.plan_reset(range(4), leftover_at, leftover_at + 600.0)
    first_at = leftover_at + 5000.0
    for lane, program in enumerate(case.lanes):
        burst_frame(program, 16, [0, 0] if lane == 1 else [0], first_at + 200.0 * lane)
    burst_frame(case.lanes[1], 17, range(window - 1), first_at + 25000.0)
    burst_frame(case.lanes[1], 18, range(2))
    leftover_end = first_at + 70000.0

    # Two markers in a live frame: after a core reset every lane sends a two-line frame in
    # bursts, except lane 2, which sends its line 0 and then, with no line between them, two
    # frame-start markers, each with its PPS, and the later frame's two lines. Lane 2 has ended
    # once its line 0 is read, so its line 1 is pad and the later frame goes whole into the next
    # merged frame, beside the other lanes' next frame. In four rounds of three-line frames every
    # lane sends lines 0 and 1 and then two markers while the output is held, so that each store
    # holds its live line 1 behind them and has ended at line 2. A round takes ten slots of each
    # store, so over the four rounds the later frame's first line comes to every second slot of
    # an 8-entry ring.
    twice_at = leftover_end + 20000.0
    case.plan_reset(range(4), twice_at, twice_at + 600.0)
    twice_base = twice_at + 5000.0
    twice_lane = 2

    def burst_lines(lane, frame, start_ns, numbers):
        for position, number in enumerate(numbers):
            case.send_line(lane, frame, number, start_ns + position * t_line, {})

    for lane, program in enumerate(case.lanes):
        program.at(twice_base)
        program.frame_start()
        program.pps(20)
        burst_lines(lane, 20, twice_base + t_line / 8, [0] if lane == twice_lane else [0, 1])
    twice = case.lanes[twice_lane]
    twice.at(twice_base + 7 * t_line / 8)
    twice.frame_start()
    twice.pps(21)
    twice.frame_start()
    twice.pps(22)
    burst_lines(twice_lane, 22, twice_base + 9 * t_line / 8, [0, 1])
    for lane, program in enumerate(case.lanes):
        if lane != twice_lane:
            program.at(twice_base + 4 * t_line)
            program.frame_start()
            program.pps(22)
            burst_lines(lane, 22, twice_base + 33 * t_line / 8, [0, 1])
    second_at = twice_base + 8 * t_line
    rounds = [(second_at + 4.5 * t_line * index, 23 + 3 * index) for index in range(4)]
    for round_at, frame in rounds:
        for lane, program in enumerate(case.lanes):
            program.at(round_at)
            program.frame_start()
            program.pps(frame)
            case.send_line(lane, frame, 0, round_at + 3000.0, {})
            case.send_line(lane, frame, 1, round_at + 11000.0, {})
            program.at(round_at + 18500.0)
            program.frame_start()
            program.pps(frame + 1)
            program.frame_start()
            program.pps(frame + 2)
            burst_lines(lane, frame + 2, round_at + 9 * t_line / 8, [0, 1, 2])
    twice_end = rounds[-1][0] + 4.5 * t_line

    # Lane ended by its next PPS: after a core reset every lane sends a frame of W + 3 lines, one
    # a line time, with lane 3 about ten lane edges behind the others. Lane 3 stops after line 1,
    # and the merge waits for its line 2 while the other lanes hold W + 1 lines. Every lane then
    # starts its next frame. Lane 3 stores only the marker and the PPS, which take no chunk slot,
    # but its oldest item belongs to the next frame. It has ended and leaves STATUS.live before
    # the others' line 0 takes them to the drop depth, so it is not dropped, and the next merged
    # frame carries every lane whole.
    ended_at = twice_end + 20000.0
    case.plan_reset(range(4), ended_at, ended_at + 600.0)
    ended_lines = window + 3
    ended_lane = 3
    ended_lag = 137.0
    ended_starts = [ended_at + 5000.0, ended_at + 5000.0 + ended_lines * t_line]
    for frame, marker_at in zip((40, 41), ended_starts):
        for lane, program in enumerate(case.lanes):
            start = marker_at + (ended_lag if lane == ended_lane else 0.0)
            program.at(start)
            program.frame_start()
            program.pps(frame)
            lines = ended_lines - window - 1 if frame == 40 and lane == ended_lane else ended_lines
            burst_lines(lane, frame, start + t_line / 8, range(lines))
    ended_end = ended_starts[1] + (ended_lines + 0.5) * t_line
    case.receive()
    dropped_at = m.drop_ns(case.receivers[3].frames[2], DESC_ENTRIES)
    if dropped_at is None or dropped_at >= case.receivers[0].frames[2].lines[0].time_ns:
        raise ValueError("lane 0 reaches its frame before the window drops it")
    regs = m.Registers(frame_lines=frame_lines)
    case.merge(m.FramePlan({n: 0 for n in range(4)}, measure=True), regs)
    case.merge(m.FramePlan({n: 1 for n in range(4)}, measure=True), regs)
    case.merge(m.FramePlan({0: None, 1: 2, 2: 2, 3: 2}), regs)
    receivers = case.receivers
    short = m.Registers(frame_lines=1)
    case.merge(m.FramePlan({n: frame_of(receivers[n], 16) for n in range(4)}), short)
    case.merge(m.FramePlan({0: None, 1: frame_of(receivers[1], 18), 2: None, 3: None}), short)
    if not receivers[twice_lane].frames[frame_of(receivers[twice_lane], 20)].ended:
        raise ValueError("the lane with two markers has not ended its first frame")
    twice_frames = [(20, 2), (22, 2)] + [(frame + later, 3) for _, frame in rounds for later in (0, 2)]
    for frame, lines in twice_frames:
        case.merge(m.FramePlan({n: frame_of(receivers[n], frame) for n in range(4)}),
                   m.Registers(frame_lines=lines))
    ended_first = len(case.frames)
    ended_regs = m.Registers(frame_lines=ended_lines)
    for frame in (40, 41):
        case.merge(m.FramePlan({n: frame_of(receivers[n], frame) for n in range(4)}), ended_regs)

    # STATUS window of the ended lane
    pps_end = max(word.time_ns for word in case.lanes[ended_lane].expand()
                  if word.ident and word.ident[:3] == (41, ended_lane, m.KIND_PPS))
    line_at = min(receiver.frames[frame_of(receiver, 41)].lines[0].time_ns
                  for lane, receiver in enumerate(receivers) if lane != ended_lane)
    if line_at - pps_end < 1000.0:
        raise ValueError("the ended lane's PPS leaves no time to read STATUS before line 0")

    case.power_up(frame_lines)
    case.flags(FLAG_LIMITS)
    case.wait_expect(case.line_index[1][frame_lines - 1])
    case.read("ERROR", 0)
    case.read("FRAME_COUNT", 2)
    case.wait_expect(case.line_index[2][1])
    case.read("STATUS", 0x10E, 0x10F)
    case.wait_expect(case.frame_index[3])
    case.at(timer_end_ns(START_NS + (frame_at[2] + window + 1.0) * t_line, frame_lines) + 2000)
    # Lane 0 is not live in frame 2, so no lane is compared.
    mismatch = 0
    for merged in case.frames[:3]:
        mismatch |= merged.pps_mismatch
    case.final_counters(3, error=m.error_skew(0) | mismatch)

    # leftover line
    restart_core(case, leftover_at, 1)
    case.wait_expect(case.frame_index[5])
    case.at(leftover_end)
    scenario_counters(case, 2, leftover_at, leftover_end,
                      m.error_skew(0) | m.error_skew(2) | m.error_skew(3))

    # two markers in a live frame
    restart_core(case, twice_at, 2)
    case.wait_expect(case.frame_index[7])
    case.at(second_at - t_line / 2)
    case.write("FRAME_LINES", 3)
    for round_at, _ in rounds:
        case.at(round_at + 5000.0)
        case.ready(READY_LOW)
        case.at(round_at + 21000.0)
        case.ready(READY_HIGH)
    case.wait_expect(case.frame_index[ended_first])
    case.at(twice_end)
    scenario_counters(case, len(twice_frames), twice_at, twice_end, 0)

    # lane ended by its next PPS
    # STATUS is read after lane 3's PPS and before the other lanes' line 0. Any later, a drop
    # would clear its live bit as well.
    restart_core(case, ended_at, ended_lines)
    case.at((pps_end + line_at) / 2)
    case.read("STATUS", 0x107, 0x10F)
    case.wait_expect(case.frame_index[-1])
    case.read("ERROR", 0, m.ERROR_SKEW)
    case.wait_done()
    case.at(ended_end)
    scenario_counters(case, 2, ended_at, ended_end, 0)
    case.watchdog(ended_end + 10000.0)
    case.finish()
    return case


def case_spread():
    """Spread lines: zero skew, a lane behind with a backlog, cut-through of trickling lanes, and
    a late lane's frame start that meets another lane's next frame-start marker."""
    case = Case("spread")
    t_line = case.line_ns
    # Lane 1 takes two slots a line, and the frames are made long enough for its cut-through
    # chunk in line 1 of frame 2 to fall in the last slot of its store.
    frame_lines = 3
    while (4 * frame_lines + 3) % DESC_ENTRIES != DESC_ENTRIES - 1:
        frame_lines += 1
    whole_line = spread(14)
    spacing = frame_lines + 2.0
    frame_at = [0.0, spacing, 2 * spacing]
    for lane in range(4):
        case.send_frame(lane, 0, START_NS, frame_lines, whole_line)
    backlog = [0.0, 300 * CORE_NS / t_line, 0.0, -0.3]
    styles = [{"gap": 4}, {"gap_a": 4, "gap_b": 6}, {"gap": 4}, {"gap": 4}]
    for lane in range(4):
        case.send_frame(lane, 1, START_NS + (frame_at[1] + backlog[lane]) * t_line, frame_lines,
                        styles[lane])
    # Frame 2 trickles lane 0 in lines 0 and 2 and lane 1 in line 1. Lane 1 pauses long enough
    # for slots 0 to 2 to be read, so its slice B chunk is granted cut-through as well.
    trickle = {"gap": 13, "pause_ns": 130 * CORE_NS}
    late_trickle = {"gap": 11, "pause_ns": 400 * CORE_NS}
    styles = [{"gap": 4, 0: trickle, 2: trickle}, {"gap": 4, 1: late_trickle},
              {"gap": 4}, {"gap": 4}]
    for lane in range(4):
        offset = 0.5 if lane < 2 else 0.0
        case.send_frame(lane, 2, START_NS + (frame_at[2] + offset) * t_line, frame_lines,
                        styles[lane])

    # Late lane: after a core reset lanes 0, 2 and 3 hold a one-line frame and lane 1 misses it.
    # In each round lane 1 sends its frame late, and its line-start marker completes the frame
    # start rule. Lane 3's next frame-start marker follows, and lanes 0 and 2 send theirs 2 us
    # later. Lanes 1 and 3 run at one period with their edges 3.4 ns apart, so lane 3's marker
    # lands one lane cycle and 3.4 ns after lane 1's, or rarely one cycle more, whatever the
    # rounding of the period.
    # That is more than a core cycle, so the marker always belongs to the next frame, and in
    # some phases of the core clock it is read one cycle after lane 1's.
    late_at = timer_end_ns(START_NS + (frame_at[2] + 0.5) * t_line, frame_lines) + 20000
    case.plan_reset(range(4), late_at, late_at + 600.0)
    for lane in (0, 2, 3):
        burst_frame(case.lanes[lane], 20, [0], late_at + 5000.0)
    # Each round moves lane 1's marker by 0.2 to 0.3 of a core cycle against the core clock, and
    # a picosecond of rounding in the lane period changes that by about a tenth.
    lane_ns = LANE_SLOW_PS / 1000.0
    round_edges = round(16000.0 / lane_ns)
    while not 0.2 < (round_edges * lane_ns / CORE_NS) % 1.0 < 0.3:
        round_edges += 1
    round_at = [late_at + 20000.0 + number * round_edges * lane_ns for number in range(10)]
    for number, marker_at in enumerate(round_at):
        program = case.lanes[1]
        program.at(marker_at - 1000.0)
        program.frame_start()
        program.pps(20 + number)
        program.at(marker_at)
        program.line_start(0)
        program.send(m.KIND_A, 20 + number, 0, m.CHUNK_HALF_WORDS)
        program.send(m.KIND_B, 20 + number, 0, m.CHUNK_HALF_WORDS)
        burst_frame(case.lanes[3], 21 + number, [0], round(marker_at) + 17)
        for lane in (0, 2):
            burst_frame(case.lanes[lane], 21 + number, [0], marker_at + 2000.0)
    late_end = round_at[-1] + 30000.0

    regs = m.Registers(frame_lines=frame_lines)
    for frame in range(3):
        case.merge(m.FramePlan({n: frame for n in range(4)}, measure=True), regs)
    receivers = case.receivers
    for number in range(len(round_at)):
        case.merge(m.FramePlan({n: frame_of(receivers[n], 20 + number) for n in range(4)}),
                   m.Registers(frame_lines=1))

    case.power_up(frame_lines)
    case.flags(FLAG_LIMITS)
    case.wait_expect(case.frame_index[3])
    case.at(timer_end_ns(START_NS + (frame_at[2] + 0.5) * t_line, frame_lines) + 2000)
    case.final_counters(3)

    # late lane
    restart_core(case, late_at, 1)
    case.wait_done()
    case.at(late_end)
    scenario_counters(case, len(round_at), late_at, late_end, 0)
    case.read("STATUS", 0x0F0, 0x1FF)
    case.watchdog(late_end + 10000.0)
    case.finish()
    return case


def case_resets():
    """rst_n in mid-frame, a transfer held through rst_n, and a reset between skewed frame starts."""
    case = Case("resets")
    t_line = case.line_ns
    window = m.deskew_window(DESC_ENTRIES)
    # Lane 3 alone must reach the drop depth within frame 2.
    frame_lines = window + 2
    period = frame_lines + 2.0
    # Frame 2 starts late, once lanes 0 to 2 are dropped, so frame 3 waits for its line timer.
    frame_at = [0.0, period, 2 * period, 2 * period + window + frame_lines + 5]
    skews = [
        [0.0, 0.3, 0.6, 0.2],
        [0.0, 0.3, 0.6, 0.2],
        [0.0, 0.5, 0.5, 1.5],        # lanes 0 to 2 start before the release, lane 3 after it
        [0.0, 0.6, 0.8, 0.2],        # lanes 1 and 2 are still dropped when lane 3 completes the start
    ]
    for frame in range(4):
        for lane in range(4):
            lines = 1 if frame == 3 and lane in (1, 2) else frame_lines
            case.send_frame(lane, frame, START_NS + (frame_at[frame] + skews[frame][lane]) * t_line,
                            lines, spread(14) if lane % 2 else {"gap": 4})
    case.receive()
    dropped_at = m.drop_ns(case.receivers[3].frames[2], DESC_ENTRIES)
    if dropped_at is None or timer_end_ns(dropped_at, frame_lines) >= START_NS + frame_at[3] * t_line:
        raise ValueError("frame 2 does not start and time its lines ahead of frame 3")
    regs = m.Registers(frame_lines=frame_lines)
    case.merge(m.FramePlan({n: 0 for n in range(4)}), regs)
    case.cut(1)
    case.merge(m.FramePlan({n: 1 for n in range(4)}), regs)
    case.merge(m.FramePlan({0: None, 1: None, 2: None, 3: 2}), regs)
    case.merge(m.FramePlan({0: 3, 1: None, 2: None, 3: 3}), regs)

    case.power_up(frame_lines)
    # rst_n in line 2 of frame 0, with every lane mid-line
    case.wait_expect(case.line_index[0][2] + 3)
    case.announce_cut(1, CUT_RST)
    case.reset(RESET_RST_LOW)
    case.held_write("FRAME_LINES", frame_lines, 12)
    case.read("FRAME_LINES", frame_lines)
    case.read("CTRL", 0xF0)
    case.read("ERROR", 0)
    case.write("CTRL", 0xF1)

    # reset across the skewed starts of frame 2, released in the first hclk cycle
    case.wait_expect(case.frame_index[2])
    case.at(START_NS + (frame_at[2] - 0.5) * t_line)
    case.reset(RESET_RST_LOW)
    case.at(START_NS + (frame_at[2] + 1.0) * t_line)
    case.pair("FRAME_LINES", frame_lines, kind=PAIR_AFTER_RST)
    case.write("CTRL", 0xF1)
    # A deeper store than the block's own has not yet dropped lanes 0 to 2 once lane 3 has
    # reached the block's drop depth, so frame 2 has not started.
    if m.drop_depth(DESC_ENTRIES) > m.drop_depth():
        case.at(START_NS + (frame_at[2] + skews[2][3] + m.drop_depth() + 0.5) * t_line)
        case.read("STATUS", 0, 0x10F)
    case.wait_expect(case.line_index[2][1])
    case.read("STATUS", 0x108, 0x10F)
    # Only lane 3 is live in frame 2, so no lane is compared with lane 0.
    mismatch = case.frames[2].pps_mismatch
    case.read("ERROR", m.error_skew(0) | m.error_skew(1) | m.error_skew(2) | mismatch, m.ERROR_ALL)
    case.write("ERROR", 0x7)
    case.wait_expect(case.frame_index[3])
    case.read("ERROR", mismatch)
    case.wait_done()
    case.at(timer_end_ns(START_NS + (frame_at[3] + 0.2) * t_line, frame_lines) + 2000)
    case.final_counters(2, error=mismatch | case.frames[3].pps_mismatch)
    case.watchdog(START_NS + (frame_at[3] + frame_lines + 5) * t_line)
    case.finish()
    return case


def case_lane_reset():
    """A lane reset in mid-frame, a reset of a stopped lane, a core reset in mid-frame and lines
    without slice B after them."""
    case = Case("lane_reset")
    t_line = case.line_ns
    # The reset of lane 1 in mid-chunk moves its later chunks one slot along the store's ring, so
    # in frame 3 its short slice A chunks fall in odd slots, and those after the first follow a
    # missing slice B. Lane 1 takes two slots a line, three in frame 1 up to its reset and four
    # in frame 2 up to the core reset. The frames are made long enough for frame 3 to start in
    # the slot after the middle of the ring, so that its chunks run through the last slot and
    # wrap to slot 1.
    frame_lines = 3
    while (2 * frame_lines + 7) % DESC_ENTRIES != DESC_ENTRIES // 2 + 1:
        frame_lines += 1
    period = frame_lines + 2.5
    skew = [0.0, 0.3, 0.5, 0.2]
    stopped = {"gap": 14, 1: {"gap": 14, "stop_a": 120, "stop_ns": 0.6 * t_line},
               **{number: {"gap": 14, "late_ok": True} for number in range(2, frame_lines)}}
    short_a_only = {"gap": 14, "count_a": 100, "no_b": True}
    for frame in range(4):
        for lane in range(4):
            style = spread(14)
            if frame == 1 and lane == 1:
                style = stopped
            if frame == 3 and lane == 1:
                style = short_a_only
            case.send_frame(lane, frame, START_NS + (frame * period + skew[lane]) * t_line,
                            frame_lines, style)

    # Lane 2 is reset in slice A of line 1 of frame 0, before merged line 1 can start, and lane 1
    # while its clock stands in slice A of line 1 of frame 1. The core reset falls in merged
    # line 1 of frame 2, with every lane in mid-chunk, and cuts the frame.
    lane_reset_at = [START_NS + (skew[2] + 1.3) * t_line + HEADER_NS,
                     START_NS + (period + skew[1] + 1.3) * t_line + HEADER_NS]
    core_reset_at = START_NS + (2 * period + 2.1) * t_line + HEADER_NS
    case.plan_reset([2], lane_reset_at[0], lane_reset_at[0] + 600.0)
    case.plan_reset([1], lane_reset_at[1], lane_reset_at[1] + 400.0)
    case.plan_reset(range(4), core_reset_at, core_reset_at + 700.0)

    # The deep store alone has frames 4 and 5, so the block's case is left as it was released.
    # A core reset in slice A of line 0 of frame 4, on every lane at once, moves each ring one
    # slot along. In frame 5 lane 0 misses its frame start and the other lanes send lines without
    # slice B, so each of their slice A chunks after line 0 is allocated with the pad slice B of
    # the line before, in a slot that held a slice B in frame 3. One line short of the drop depth
    # they hold four such chunks, and lane 0 must still be kept.
    deep = DESC_ENTRIES > m.DESC_ENTRIES
    depth = m.drop_depth(DESC_ENTRIES)
    if deep:
        if frame_lines < depth:
            raise ValueError("frame 5 does not reach the drop depth")
        shift_at = 4 * period
        shift_skew = [0.0, 0.1, 0.2, 0.15]
        for lane in range(4):
            case.send_frame(lane, 4, START_NS + (shift_at + shift_skew[lane]) * t_line, 1, spread(14))
        missed_at = shift_at + 1.5
        for lane in (1, 2, 3):
            case.send_frame(lane, 5, START_NS + (missed_at + skew[lane]) * t_line, frame_lines,
                            {"gap": 14, "no_b": True})
        shift_reset_at = START_NS + (shift_at + 0.3) * t_line + HEADER_NS
        case.plan_reset(range(4), shift_reset_at, shift_reset_at + 700.0)
        last_start = START_NS + (missed_at + max(skew) + depth - 1) * t_line + HEADER_NS

    regs = m.Registers(frame_lines=frame_lines)
    case.merge(m.FramePlan({n: 0 for n in range(4)}, pad_from={2: (1, m.KIND_A)}), regs)
    case.merge(m.FramePlan({n: 1 for n in range(4)}, pad_from={1: (1, m.KIND_A)}), regs)
    case.merge(m.FramePlan({n: 2 for n in range(4)}, pad_from={n: (2, m.KIND_A) for n in range(4)}), regs)
    case.cut(1)
    case.merge(m.FramePlan({n: 3 for n in range(4)}), regs)
    if deep:
        case.merge(m.FramePlan({n: 4 for n in range(4)}, pad_from={n: (0, m.KIND_A) for n in range(4)}),
                   regs)
        case.cut(2)
        case.merge(m.FramePlan({0: None, 1: 5, 2: 5, 3: 5}), regs)

    case.power_up(frame_lines)
    case.at(lane_reset_at[0])
    case.write("CTRL", 0x4F1)
    case.read("STATUS", 0x10B, 0x10F)
    case.write("CTRL", 0xF1)
    case.read("CTRL", 0xF1)

    # lane 1 has words in its buffer when it is reset
    case.at(lane_reset_at[1])
    case.write("CTRL", 0x2F1)
    case.write("CTRL", 0xF1)

    # a read in the first cycle after the core reset ends
    case.wait_expect(case.line_index[2][1])
    case.at(core_reset_at)
    case.announce_cut(1, CUT_CORE)
    case.write("CTRL", 0x10F1)
    case.read("STATUS", 0, 0x1FF)
    case.pair("CTRL", 0xF1)

    # ring shift and the missed frame start
    if deep:
        case.wait_expect(case.frame_index[4])
        case.at(shift_reset_at)
        case.announce_cut(2, CUT_CORE)
        case.write("CTRL", 0x10F1)
        case.write("CTRL", 0xF1)
        # lanes 1 to 3 one line short of the drop depth, with lane 0 kept and no frame started
        case.at(START_NS + (missed_at + max(skew) + depth - 2 + 0.35) * t_line + HEADER_NS)
        case.read("ERROR", 0, m.ERROR_SKEW)
        case.read("STATUS", 0x0E0, 0x1FF)

    case.wait_done()
    if deep:
        case.at(timer_end_ns(last_start, frame_lines) + 2000)
        chunk_expectations(case, extra=m.error_skew(0))
        case.watchdog(last_start + (frame_lines + 6) * t_line)
    else:
        case.at(timer_end_ns(START_NS + (3 * period + 0.5) * t_line, frame_lines) + 2000)
        chunk_expectations(case)
        case.watchdog(START_NS + (4 * period + 4) * t_line)
    case.finish()
    return case


def register_map_checks(case):
    """Reset values, writable bits, byte lanes, unmapped space and read-only registers."""
    for name, (value, _) in m.RESET_VALUE.items():
        case.read(name, value)
    case.read_address(0x03C, 0)
    case.read_address(0x0A0, 0)
    case.read_address(0xFFC, 0)
    for name, (value, writable) in m.RESET_VALUE.items():
        if writable and name != "CTRL":
            case.write(name, 0xFFFFFFFF)
            case.read(name, writable)
            case.write(name, 0)
            case.read(name, 0)
            case.write(name, value)
            case.read(name, value)
    case.write("CTRL", 0xFFFFFFFE)
    case.read("CTRL", 0x1FF0)
    case.write("CTRL", 0x000000F0)
    case.read("CTRL", 0x000000F0)
    # byte and half-word writes
    case.write("RB_SIZE", 0xA5, size=0, offset=0)
    case.read("RB_SIZE", 0x080A5)
    case.write("RB_SIZE", 0x5A00, size=0, offset=1)
    case.read("RB_SIZE", 0x05AA5)
    case.write("RB_SIZE", 0x000C0000, size=0, offset=2)
    case.read("RB_SIZE", 0xC5AA5)
    case.write("RB_SIZE", 0xFF000000, size=0, offset=3)
    case.read("RB_SIZE", 0xC5AA5)
    case.write("RB_SIZE", 0x1234, size=1, offset=0)
    case.read("RB_SIZE", 0xC1234)
    case.write("RB_SIZE", 0x00080000, size=1, offset=2)
    case.read("RB_SIZE", 0x81234)
    case.write("RB_SIZE", 32768)
    case.write("DEC_DELAY", 0x3300, size=1, offset=0)
    case.read("DEC_DELAY", 0x3300)
    case.write("DEC_DELAY", 1024)
    # read-only and unmapped space ignore writes
    case.write("ID", 0)
    case.read("ID", m.ID_VALUE)
    case.write("STATUS", 0xFFFFFFFF)
    case.read("STATUS", 0)
    case.write("FULLNESS3", 0xFFFFFFFF)
    case.read("FULLNESS3", 0)
    case.write_address(0x03C, 0xFFFFFFFF)
    case.read_address(0x03C, 0)
    case.write_address(0x800 + m.REG["PIC_WIDTH"], 0x1111)
    case.read("PIC_WIDTH", 3840)
    case.read_address(0x800 + m.REG["ID"], 0)
    # transfers that are not taken
    case.ignored("PIC_WIDTH", 0, 0x2222)
    case.ignored("PIC_WIDTH", 1, 0x3333)
    case.ignored("PIC_WIDTH", 2, 0x4444)
    case.read("PIC_WIDTH", 3840)
    case.ignored("PIC_WIDTH", 3, 0x5555)
    case.read("PIC_WIDTH", 0x5555)
    case.write("PIC_WIDTH", 3840)


def rst_n_cuts(case, value=0x5D41):
    """rst_n falling in the data phase of writes and reads, by hclk cycles and then just after each
    core_clk edge around the one that carries the transfer out. The cuts after the fourth and fifth
    edges are repeated with one to four more idle hclk cycles ahead, each of which moves core_clk
    against hclk by the hclk period modulo the core period (8.4 ns at 86.4 MHz)."""
    for cycles in range(8):
        case.rst_cut("PACE_START", CUT_WRITE, cycles, value)
        case.rst_cut("PACE_START", CUT_READ, cycles, value)

    # Where hclk is a whole number of core periods, idle cycles leave the phase as it is and the
    # window sees only completed transfers. core_clk is then held low for one extra half period
    # ahead of the repeats, which puts its rising edges on those of hclk, and again after them.
    # The bench's clock moves only by half periods, so no other phase can be reached. Which of two
    # coincident edges acts first is then the simulator's order, and the window takes either.
    # The script resumes just after a falling edge of hclk, where core_clk is low before the
    # repeats and high after them, so the holds last half a period and a whole one.
    fixed_phase = math.isclose(HCLK_NS % CORE_NS, 0.0, abs_tol=1e-6)
    for idle in range(5):
        if idle == 1 and fixed_phase:
            case.hold_core(CORE_NS / 2)
        for edge in range(2, 7) if idle == 0 else (4, 5):
            case.rst_cut("PACE_START", CUT_WRITE_AT_CORE, edge, value, idle)
            case.rst_cut("PACE_START", CUT_READ_AT_CORE, edge, value, idle)
    if fixed_phase:
        case.hold_core(CORE_NS)


def case_ahb(frame_lines=3):
    """Register map, back-to-back transfers, fabric resets during traffic and handshakes, and a lane
    disabled for a frame that starts as the one before ends."""
    case = Case("ahb")
    t_line = case.line_ns
    start = 60000.0
    frame_at = [0.0, 6.0]
    skew = [0.0, 0.2, 0.4, 0.6]
    for frame in range(2):
        for lane in range(4):
            case.send_frame(lane, frame, start + (frame_at[frame] + skew[lane]) * t_line,
                            frame_lines, {"gap": 4} if lane < 2 else spread(14))
    # Frames 2 and 3 follow each other on every lane, so frame 3 is stored when frame 2 ends and
    # starts at once. Lane 0 is disabled during frame 2.
    next_lines = 2
    next_at = timer_end_ns(start + (frame_at[1] + 0.6) * t_line, frame_lines) + 12000
    burst_ns = (2 * m.CHUNK_HALF_WORDS + 16) * LANE_SLOW_PS / 1000.0
    for lane in range(4):
        case.send_frame(lane, 2, next_at, next_lines, {"gap": 4})
        case.send_frame(lane, 3, next_at + HEADER_NS + (next_lines - 1) * t_line + burst_ns,
                        next_lines, {"gap": 4})
    case.plan_reset(range(4), next_at - 6000, next_at - 5400)

    regs0 = m.Registers(frame_lines=frame_lines)
    regs1 = m.Registers(frame_lines=frame_lines, pic_width=0x1E01, xmit_delay=0x2A5, dec_delay=0xBEEF)
    regs2 = m.Registers(frame_lines=next_lines, pic_width=0x1E01, xmit_delay=0x2A5, dec_delay=0xBEEF)
    case.merge(m.FramePlan({0: 0, 1: None, 2: 0, 3: 0}), regs0)
    case.merge(m.FramePlan({n: 1 for n in range(4)}), regs1)
    case.merge(m.FramePlan({n: 2 for n in range(4)}), regs2)
    case.merge(m.FramePlan({0: None, 1: 3, 2: 3, 3: 3}), regs2)

    case.at(100)
    case.reset(RESET_HRESET_HIGH)
    case.at(150)
    case.reset(RESET_RST_HIGH)
    register_map_checks(case)
    rst_n_cuts(case)
    # no drain cycles at all, so every word read stays in the modeled fullness
    case.write("LINE_ACTIVE", 0)
    case.pair("XMIT_DELAY", 0x155, 0x3FF)
    case.pair("XMIT_DELAY", 512, 0x3FF)
    case.write("FRAME_LINES", frame_lines)
    case.write("CTRL", 0xD1)

    # hresetn during traffic, then a write and a read in its first cycle
    case.wait_expect(case.line_index[0][1])
    case.reset(RESET_HRESET_LOW)
    case.pair("LOW_WATERMARK", 4096, kind=PAIR_AFTER_HRESET)
    for name in ("FRAME_LINES", "PIC_WIDTH", "XMIT_DELAY", "DEC_DELAY", "RB_SIZE"):
        case.read(name, m.RESET_VALUE[name][0] if name != "FRAME_LINES" else frame_lines)
    case.read("CTRL", 0xD1)
    # F fields written during a frame take effect at the next one
    case.write("PIC_WIDTH", regs1.pic_width)
    case.write("XMIT_DELAY", regs1.xmit_delay)
    case.write("DEC_DELAY", regs1.dec_delay)

    # hresetn cut into write handshakes, old and new values both non-reset
    old, new = 0x0ABC, 0x5D41
    case.write("PACE_START", old)
    for cycles in range(0, 8):
        case.hreset_cut("PACE_START", old, new, cycles)
        case.write("PACE_START", old)
        case.read("PACE_START", old)
    case.write("PACE_START", 4096)
    case.read("PACE_START", 4096)

    # lane 1 joins the next frame
    case.wait_expect(case.frame_index[1] - 10)
    case.write("CTRL", 0xF1)
    case.wait_expect(case.frame_index[2])
    case.at(timer_end_ns(start + (frame_at[1] + 0.6) * t_line, frame_lines) + 2000)
    case.final_counters(2, fullness_zero=False)
    for slot in range(m.SLICES):
        case.read(f"FULLNESS{slot}", 2 * frame_lines * m.CHUNK_WORDS * 32)

    # Lane 0 disabled during frame 2 is not live in frame 3, which starts as frame 2 ends, so the
    # PPS is sent as zero words with the fields. A core reset clears the fullness first.
    case.at(next_at - 6000)
    case.write("CTRL", 0x10F1)
    case.write("CTRL", 0xF1)
    case.write("FRAME_LINES", next_lines)
    case.wait_expect(case.line_index[2][1])
    case.write("CTRL", 0xE1)
    case.read("STATUS", 0x10F, 0x10F)
    case.wait_expect(case.line_index[3][0])
    case.read("STATUS", 0x10E, 0x10F)
    case.write("CTRL", 0xF1)
    case.wait_done()
    case.read("FRAME_COUNT", 4)
    for slot in range(m.SLICES):
        case.read(f"FULLNESS{slot}", 2 * next_lines * m.CHUNK_BITS)
    case.watchdog(next_at + (2 * next_lines + 3) * t_line)
    case.finish()
    return case


def chunk_expectations(case, pps=None, extra=0, cleared=0, fullness_zero=True):
    """Final counters and ERROR bits that the receiver and merge models give.

    pps gives the PPS mismatch bits left after a case has cleared some. By default they are
    those of every merged frame. extra holds further ERROR bits that the case expects, such as
    underflow and skew, and cleared those that the case has cleared.
    """
    receivers = case.receivers
    bad = [receivers[n].bad_chunks + sum(merged.skipped_bad[n] for merged in case.frames)
           for n in range(4)]
    drop = [receivers[n].dropped_words for n in range(4)]
    error = pps
    if error is None:
        error = 0
        for merged in case.frames:
            error |= merged.pps_mismatch
    error |= extra
    for lane in range(4):
        if receivers[lane].bad_chunks:
            error |= m.error_bad_chunk(lane)
        if receivers[lane].overflow:
            error |= m.error_overflow(lane)
        if receivers[lane].dropped_words:
            error |= m.ERROR_WORD_DROP
    case.final_counters(len(case.frames), bad=bad, drop=drop, error=error & ~cleared,
                        fullness_zero=fullness_zero)


def case_chunks(frame_lines=4):
    """Short, long, missing and early chunks, a skipped line, unused marker bits, PPS faults, and
    a PPS that the next frame's PPS must not overwrite while it is read."""
    case = Case("chunks")
    t_line = case.line_ns
    skew = [0.0, 0.3, 0.6, 0.2]
    burst = {"gap": 4, "frame_bits": 0x1234, "line_bits": 5}
    styles = [
        {**burst, 1: {"gap": 4, "no_b": True}},
        {**burst, 1: {"gap": 4, "count_a": 199}},
        {**burst, 1: {"gap": 4, "count_b": 250}, 3: {"gap": 4, "b_first": True}},
        {**burst, 2: {"gap": 4, "count_b": 101}},
    ]
    numbers = [None, [0, 1, 3], None, None]
    pps = [None, {"flip_index": 40, "flip_mask": 0x0100}, {"count": 70}, {"count": 60}]
    for lane in range(4):
        case.send_frame(lane, 0, START_NS + skew[lane] * t_line, frame_lines, styles[lane],
                        numbers[lane], pps[lane])
    # Frame 1: lane 3 ends after two lines and lane 0 sends a line past the frame. Lanes 1 to 3
    # end with a slice B chunk 1,050 words too long, so that their drop counters pass 1,023.
    # It starts after the line timer of frame 0 has run out, so every drain cycle is taken.
    frame_at = 6.3
    too_long = {"gap": 4, "count_b": m.CHUNK_HALF_WORDS + 2100}
    long_last = {"gap": 4, frame_lines - 1: too_long}
    styles = [{"gap": 4}, long_last, long_last, {"gap": 4}]
    pps = [None, None, {"flip_index": 9, "flip_mask": 0x8000}, None]
    for lane in range(4):
        lines = {3: 2, 0: frame_lines + 1}.get(lane, frame_lines)
        case.send_frame(lane, 1, START_NS + (frame_at + skew[lane]) * t_line, lines, styles[lane],
                        pps=pps[lane])
    # The spec ends a lane on its oldest stored line, so the next frame carries one.
    case.send_frame(3, 2, START_NS + (frame_at + skew[3] + 2) * t_line + HEADER_NS, 1,
                    {"gap": 4, 0: too_long})

    # Held PPS: after a core reset with the merge off every lane stores a one-line frame. The
    # merge is enabled 180 cycles before every lane's next frame-start marker, and out_ready is
    # held low from the first PPS word for a quarter of a line, so the next PPS is stored while
    # the frame's own is still to be read.
    pps_at = timer_end_ns(START_NS + (frame_at + 0.6) * t_line, frame_lines) + 20000
    case.plan_reset(range(4), pps_at, pps_at + 600.0)
    next_at = pps_at + 30000.0
    for program in case.lanes:
        burst_frame(program, 30, [0], pps_at + 5000.0)
        burst_frame(program, 31, [0], next_at)

    # Early lane: lanes 0, 1 and 3 hold a one-line frame and lane 2 misses it. In each round lane
    # 2 sends its frame late, and the other lanes' next frame-start markers follow its line-start
    # marker by 4, 12 and 20 core cycles, while the frame's PPS is read. The held frame is sent
    # once frame 31 has started, because a frame-start marker that follows a stored frame before
    # its frame start has that frame discarded.
    for lane in (0, 1, 3):
        burst_frame(case.lanes[lane], 32, [0], next_at + 25000.0)
    round_at = [next_at + 40000.0 + 16000.0 * number for number in range(3)]
    for number, marker_at in enumerate(round_at):
        program = case.lanes[2]
        program.at(marker_at - 1000.0)
        program.frame_start()
        program.pps(40 + number)
        program.at(marker_at)
        program.line_start(0)
        program.send(m.KIND_A, 40 + number, 0, m.CHUNK_HALF_WORDS)
        program.send(m.KIND_B, 40 + number, 0, m.CHUNK_HALF_WORDS)
        for lane in (0, 1, 3):
            burst_frame(case.lanes[lane], 33 + number, [0], marker_at + (4 + 8 * number) * CORE_NS)
    pps_end = round_at[-1] + 30000.0

    regs = m.Registers(frame_lines=frame_lines)
    first = case.merge(m.FramePlan({n: 0 for n in range(4)}), regs)
    second = case.merge(m.FramePlan({n: 1 for n in range(4)}), regs)

    case.power_up(frame_lines)
    case.wait_expect(case.line_index[0][1])
    case.read("ERROR", first.pps_mismatch, m.ERROR_PPS)
    case.write("ERROR", m.ERROR_PPS)
    case.read("ERROR", 0, m.ERROR_PPS)
    case.wait_expect(len(case.expect))
    case.at(timer_end_ns(START_NS + (frame_at + 0.6) * t_line, frame_lines) + 2000)
    chunk_expectations(case, pps=second.pps_mismatch)

    # held PPS
    # These frames are merged after the case's own counts, which take the first two frames.
    receivers = case.receivers
    short = m.Registers(frame_lines=1)
    for number in (30, 31):
        case.merge(m.FramePlan({n: frame_of(receivers[n], number) for n in range(4)}), short)
    restart_core(case, pps_at, 1, ctrl=0xF0)
    case.ready(READY_LOW)
    enable_at = next_at - 180 * CORE_NS - 60.0
    case.at(enable_at)
    case.write("CTRL", 0xF1)
    case.at(enable_at + 0.25 * t_line)
    case.ready(READY_HIGH)

    # early lane
    for number in range(len(round_at)):
        lanes = {n: frame_of(receivers[n], 32 + number) for n in (0, 1, 3)}
        case.merge(m.FramePlan({**lanes, 2: frame_of(receivers[2], 40 + number)}), short)
    case.wait_done()
    case.at(pps_end)
    scenario_counters(case, 2 + len(round_at), pps_at, pps_end, 0)
    case.watchdog(pps_end + 10000.0)
    case.finish()
    return case


def case_lane_stop(frame_lines=3):
    """Lane clocks stopped mid-chunk, lines that end by the time-out with a half-word waiting for
    its pair, and an elastic buffer that overflows while the core clock is stopped."""
    case = Case("lane_stop")
    t_line = case.line_ns

    # Frame 0. Lane 0 stops its clock briefly with a half-word waiting, which then pairs as usual.
    # Lanes 1 and 2 fall silent for longer than LINE_TOTAL with their clocks running, lane 3 with
    # its clock stopped, each with a half-word waiting: lane 1 in slice A, after which it sends the
    # rest of its line, lane 2 in slice B, and lane 3 in slice A.
    skew = [0.0, 0.3, 0.6, 0.2]
    silent = {"stop_ns": 1.3 * t_line, "idle": True}
    late = {"gap": 4, "late_ok": True}
    styles = [
        {"gap": 4, 1: {"gap": 4, "stop_b": 101, "stop_ns": 0.3 * t_line}},
        {**spread(14), 1: {"gap": 4, "stop_a": 101, **silent}, 2: {**spread(14), "late_ok": True}},
        {"gap": 4, 1: {"gap": 4, "stop_b": 101, "count_b": 101, **silent}, 2: late},
        {"gap": 4, 1: {"gap": 4, "stop_a": 101, "stop_ns": 1.3 * t_line, "resume": False}, 2: late},
    ]
    for lane in range(4):
        case.send_frame(lane, 0, START_NS + skew[lane] * t_line, frame_lines, styles[lane])

    # Frame 1 stops the core clock while lane 2 sends its slice A chunk of line 0. The other lanes
    # are between lines. Lane 2 idles after its line-start marker and before slice B, so its
    # elastic buffer is empty when the clock stops, keeps the first 8 words of slice A and loses
    # the other 112. Frame 2 follows as usual, with ERROR.overflow cleared at its start.
    frame_at = [6.0, 12.0]
    skew = [0.0, 0.1, 0.5, 0.15]
    overflow = {"gap": 4, 0: {"gap": 4, "lead_ns": 600.0, "pause_ns": 1000.0}}
    for lane in range(4):
        case.send_frame(lane, 1, START_NS + (frame_at[0] + skew[lane]) * t_line, frame_lines,
                        overflow if lane == 2 else {"gap": 4})
    marker_ns = START_NS + (frame_at[0] + skew[2]) * t_line + HEADER_NS
    stop = (marker_ns + 300.0, marker_ns + 4100.0)
    case.plan_core_stop(*stop)
    for lane in range(4):
        case.send_frame(lane, 2, START_NS + (frame_at[1] + skew[lane]) * t_line, frame_lines, {"gap": 4})
    regs = m.Registers(frame_lines=frame_lines)
    for frame in range(3):
        case.merge(m.FramePlan({n: frame for n in range(4)}), regs)
    lost = [receiver.lost_words for receiver in case.receivers]
    if lost != [0, 0, m.CHUNK_WORDS - m.BUFFER_WORDS, 0]:
        raise ValueError("the core clock stop does not overflow lane 2 alone")

    case.power_up(frame_lines)
    case.stop_core(*stop)
    case.wait_expect(case.frame_index[2])
    case.read("ERROR", m.error_overflow(2), m.ERROR_OVERFLOW)
    case.write("ERROR", m.ERROR_OVERFLOW)
    case.wait_done()
    case.at(timer_end_ns(START_NS + (frame_at[1] + 0.5) * t_line, frame_lines) + 2000)
    chunk_expectations(case, cleared=m.ERROR_OVERFLOW)
    case.watchdog(START_NS + (frame_at[1] + 8) * t_line)
    case.finish()
    return case


def case_backpressure(frame_lines=3):
    """out_ready dropping at random, single cycles included, long stalls, a stall that fills
    every store, and full-store drops against a grant."""
    case = Case("backpressure")
    t_line = case.line_ns
    skew = [0.0, 0.4, 0.2, 0.7]
    for lane in range(4):
        case.send_frame(lane, 0, START_NS + skew[lane] * t_line, frame_lines,
                        {"gap": 4} if lane % 2 == 0 else spread(12))
    first_end = timer_end_ns(START_NS + 0.7 * t_line, frame_lines)

    # Frame 1 holds out_ready low from merged line 1 until a line time after the last lane has
    # filled its store. Each store holds lines 1 to held when the next line begins, so every lane
    # is dropped as full in the last line of the frame and padded to the end.
    held = m.full_store_lines(DESC_ENTRIES)
    full_lines = held + 2
    full_at = first_end + 20000
    for lane in range(4):
        case.send_frame(lane, 1, full_at + skew[lane] * t_line, full_lines, {"gap": 4})
    # Lane 0's slice A chunk of line 1 is granted before out_ready falls and finishes. Every
    # other chunk from line 1 on is pad, not counted as bad. The line-start marker that finds a
    # store full is not counted in DROP_COUNT.
    pad_from = {n: (1, m.KIND_B if n == 0 else m.KIND_A) for n in range(4)}

    # Full-store drops against a grant. Lanes burst their lines back to back, lane 0 a fifth of a
    # line after the others, and line 1 waits until the drain has made room in slice 0. The line
    # after those that fill lane 0's store drops it about when its slice A chunk of line 1 is
    # granted, and PACE_START moves that grant by one cycle in each round. Lane 0's times are
    # whole lane periods apart and the rounds are locked to the core clock, so the drop keeps its
    # cycle from round to round. A core reset ends each round once lane 1's slice A chunk of
    # line 1 is reached. Lane 0's slice A chunk of line 1 is zero words, so it reads the same sent
    # or padded.
    drop_lines = held + 2
    drop_regs = {"LINE_TOTAL": 1200, "LINE_ACTIVE": 960, "DRAIN_BITS": 4,
                 "RB_SIZE": m.CHUNK_BITS + 2587, "FRAME_LINES": drop_lines}
    drop_line_ns = lane_periods(6800.0)
    drop_skew = [lane_periods(0.2 * drop_line_ns), 0.0, 0.0, 0.0]
    # Frame 1 ends once its pad lines have been read after the stall, one line of reads each.
    full_end = (full_at + (skew[3] + full_lines) * t_line
                + full_lines * m.SLICES * m.CHUNK_WORDS * CORE_NS)
    drop_at = lane_periods(max(full_end, timer_end_ns(full_at + 0.7 * t_line, full_lines)) + 20000)
    # The grant follows the room by about four cycles of the pacer.
    room = m.room_cycle(m.CHUNK_BITS, drop_regs["RB_SIZE"], drop_regs["DRAIN_BITS"],
                        drop_regs["LINE_TOTAL"], drop_regs["LINE_ACTIVE"], drop_lines)
    drop_cycles = round((held + 1) * drop_line_ns / CORE_NS) - room - 4
    drop_starts = [drop_cycles + offset for offset in range(-3, 4)]
    drop_step = locked_step(HEADER_NS + drop_lines * drop_line_ns + 4000)
    case.plan_reset(range(4), drop_at - 3000, drop_at - 2400)
    for index in range(len(drop_starts)):
        start = drop_at + index * drop_step
        for lane in range(4):
            case.send_frame(lane, 2 + index, start + drop_skew[lane], 1, {"gap": 4})
            for number in range(1, drop_lines):
                line_at = start + drop_skew[lane] + HEADER_NS + number * drop_line_ns
                if lane == 0 and number == 1:
                    zero_line(case.lanes[0], 2 + index, number, line_at)
                else:
                    case.send_line(lane, 2 + index, number, line_at, {"gap": 4})
        case.plan_reset(range(4), start + drop_step - 2500, start + drop_step - 1900)

    case.merge(m.FramePlan({n: 0 for n in range(4)}), m.Registers(frame_lines=frame_lines))
    case.merge(m.FramePlan({n: 1 for n in range(4)}, pad_from=pad_from),
               m.Registers(frame_lines=full_lines))

    case.power_up(frame_lines)
    case.ready(READY_RANDOM, 0.3, seed=7)
    case.wait_expect(case.line_index[0][1])
    case.ready(READY_LOW)
    case.at(START_NS + 1.6 * t_line)
    case.ready(READY_RANDOM, 0.4, seed=11)
    case.wait_expect(case.line_index[0][2])
    case.ready(READY_RANDOM, 0.05, seed=13)
    case.wait_expect(case.frame_index[1])
    case.at(first_end + 2000)
    case.final_counters(1)

    case.write("FRAME_LINES", full_lines)
    case.write("ERROR", m.ERROR_ALL)
    case.ready(READY_HIGH)
    case.wait_expect(case.line_index[1][1])
    case.ready(READY_LOW)
    # A store deeper than the block's own keeps every lane live after the line in which the
    # block's stores would all have filled, until half a line before lane 0's fills.
    if held > m.full_store_lines():
        case.at(full_at + (held + 0.5) * t_line)
        case.read("STATUS", 0x10F, 0x10F)
    case.at(full_at + (skew[3] + full_lines) * t_line)
    case.read("STATUS", 0x100, 0x1FF)
    case.ready(READY_HIGH)
    case.wait_expect(len(case.expect))
    case.at(timer_end_ns(full_at + 0.7 * t_line, full_lines) + 2000)
    # The stall drains every slice below zero.
    case.final_counters(2, error=m.ERROR_SKEW | m.ERROR_UNDERFLOW, fullness_zero=False)

    # full-store drops against a grant, each round cut by a core reset
    drop_pad = {n: (1, m.KIND_A) for n in range(4)}
    case.at(drop_at - 3000)
    case.write("CTRL", 0x10F1)
    for index, pace_start in enumerate(drop_starts):
        case.merge(m.FramePlan({n: 2 + index for n in range(4)}, pad_from=drop_pad),
                   m.Registers(frame_lines=drop_lines))
        case.cut(1 + index)
        for name, value in {**drop_regs, "PACE_START": pace_start}.items():
            case.write(name, value)
        case.write("CTRL", 0xF1)
        case.wait_expect(case.line_index[2 + index][1] + 2)
        case.read("STATUS", 0x100, 0x10F)
        case.at(drop_at + (index + 1) * drop_step - 2500)
        case.announce_cut(1 + index, CUT_CORE)
        case.write("CTRL", 0x10F1)
    case.write("CTRL", 0xF1)
    case.final_counters(2 + len(drop_starts), error=m.ERROR_SKEW | m.ERROR_UNDERFLOW,
                        fullness_zero=False)
    case.watchdog(drop_at + (len(drop_starts) + 1) * drop_step)
    case.finish()
    return case


def transfer_window(at_ns):
    """Times between which a transfer that the script starts at at_ns takes effect in the core.

    The bench drives the address phase from the next falling edge of hclk, so the data phase
    starts one hclk cycle later. The core takes the transfer on the third to fifth rising edge
    of core_clk after the first rising edge of hclk in the data phase.
    """
    address_edge = (math.floor(at_ns / HCLK_NS) + 1.5) * HCLK_NS
    data_edge = address_edge + HCLK_NS
    return data_edge + (TRANSFER_EDGES[0] - 1) * CORE_NS, data_edge + TRANSFER_EDGES[1] * CORE_NS


def drops_of(receiver, start=0.0, end=math.inf):
    """Lane time and count window of each drop of a lane whose word was taken from start to end."""
    return [(time, window) for time, window in zip(receiver.drop_times, receiver.drop_windows)
            if start <= time < end]


def count_range(drops, after, until):
    """Fewest and most drops that count between a clear and a read, from their windows."""
    low = high = 0
    for _, (earliest, latest) in drops:
        low += earliest > after[1] and latest < until[0]
        high += latest > after[0] and earliest < until[1]
    return low, high


def word_drop_flag(case, clear, read):
    """ERROR.word_drop at a read after its last clear, from the drops of every lane. A case places
    its clears so that the windows decide the bit, and a read that they leave open is an error."""
    windows = [window for receiver in case.receivers for window in receiver.drop_windows]
    low, high = m.flag_range(windows, clear, read)
    if low != high:
        raise ValueError(f"ERROR.word_drop is open at a read from {read[0]:.1f} ns")
    return m.ERROR_WORD_DROP if low else 0


def clear_word_drop(case, at_ns):
    case.at(at_ns)
    case.write("ERROR", m.ERROR_WORD_DROP)
    return transfer_window(at_ns)


def read_error(case, at_ns, value, clear, mask=m.MASK32):
    """ERROR read at at_ns, with ERROR.word_drop as the drops since its last clear leave it."""
    case.at(at_ns)
    case.read("ERROR", value | word_drop_flag(case, clear, transfer_window(at_ns)), mask)


def clears_beside(drop):
    """Script times of the two W1C clears nearest a word drop: the latest whose every possible
    edge is at or before the drop's first, so that the drop sets the bit again, and the earliest
    that certainly follows the drop. A time 5 ns past a falling edge of hclk starts the transfer
    on the next one."""
    drop_ns, (earliest, latest) = drop
    slot = math.floor(drop_ns / HCLK_NS) * HCLK_NS + 5.0
    before = after = slot
    while transfer_window(before)[1] > earliest:
        before -= HCLK_NS
    while transfer_window(after)[0] <= latest:
        after += HCLK_NS
    return before, after


def zero_line(program, frame, number, start_ns, slice_b=True):
    """A burst line whose slice A chunk is zero words."""
    program.at(start_ns)
    program.line_start(number)
    program.word(m.KIND_A, 0)
    program.repeat(1, m.CHUNK_HALF_WORDS)
    if slice_b:
        program.send(m.KIND_B, frame, number, m.CHUNK_HALF_WORDS)


def lane_periods(time_ns, least=False):
    """time_ns rounded to whole periods of lane 0, or up to them with least. The bench toggles lane
    clocks every half period rounded to the picosecond, which makes lane 0's period 13.330 ns."""
    period = 2 * int(LANE_FAST_PS / 2 + 0.5) / 1000
    return (math.ceil if least else round)(time_ns / period - 1e-9) * period


def locked_step(least_ns, hclk_shift=False):
    """Round spacing of at least least_ns that is a whole number of lane 0 periods and within
    20 ps of a whole number of core periods, so that every round meets the core clock at one
    phase. With hclk_shift, the step also moves the core clock against hclk by about half an hclk
    period."""
    step = lane_periods(least_ns, least=True)
    period = lane_periods(1.0, least=True)
    while (min(step % CORE_NS, -step % CORE_NS) > 0.02
           or hclk_shift and abs(round(step / CORE_NS) * CORE_NS % HCLK_NS - HCLK_NS / 2) > 1.5):
        step += period
    return step


def frame_after(receiver, time_ns):
    """Index of a lane's first stored frame whose first line starts after time_ns."""
    return next(index for index, frame in enumerate(receiver.frames)
                if frame.lines and frame.lines[0].time_ns > time_ns)


def drop_words(program, words, data=0x5A00):
    """Chunk words of a lane frame that has no line yet, so that each is dropped, one on each lane
    edge: single half-words of alternating slices, each ended by the next one, and then a pair."""
    for position in range(words):
        program.word(position % 2, data + position)
    program.word((words - 1) % 2, data + words)


def case_collide(frame_lines=2):
    """W1C and counter clears against events in the same cycles, underflow, the word drop flag of
    each lane, drops behind a stopped core clock, every lane counter driven to saturation, and a
    backlog of bad chunks."""
    case = Case("collide")
    t_line = case.line_ns
    # One clock and phase for every lane keeps the lanes in step during the saturation traffic.
    case.lanes = [m.LaneProgram(n, LANE_FAST_PS) for n in range(4)]
    skew = [0.0, 0.1, 0.2, 0.3]
    long_b = {"gap": 4, 0: {"gap": 4, "count_b": 480}}
    for lane in range(4):
        case.send_frame(lane, 0, START_NS + skew[lane] * t_line, frame_lines,
                        long_b if lane == 1 else {"gap": 4})

    # Word drop flag: with the merge off, each lane in turn sends a frame-start marker and three
    # bursts of chunk words ahead of any line-start marker, all dropped, with one drop on every
    # lane edge of a burst. A core reset after the last lane returns every lane to waiting.
    flag_at = START_NS + (frame_lines + 1.5) * t_line
    flag_step = 10000.0
    flag_bursts = [(0.0, 4), (4000.0, 12), (6000.0, 24)]
    for lane, program in enumerate(case.lanes):
        start = flag_at + lane * flag_step
        program.at(start)
        program.frame_start()
        for offset, words in flag_bursts:
            if offset:
                program.at(start + offset)
            drop_words(program, words)
    core_reset_at = flag_at + 4 * flag_step - 2000.0
    case.plan_reset(range(4), core_reset_at, core_reset_at + 600.0)

    # Drops behind a stopped core clock: lane 2 sends a frame-start marker, and then, in each of
    # two core clock stops, eight chunk words ahead of any line-start marker, which fill its
    # elastic buffer. Once the clock runs again the core reads one of them a cycle, so their drops
    # count on eight edges in a row, the last about 13 edges after the restart. A clear written
    # as the clock restarts meets them, ERROR.word_drop in the first stop and DROP_COUNT2 in the
    # second.
    stall_at = core_reset_at + 6000.0
    stalls = [(stall_at + 1000.0, stall_at + 3000.0), (stall_at + 7000.0, stall_at + 9000.0)]
    stall_lane = case.lanes[2]
    stall_lane.at(stall_at)
    stall_lane.frame_start()
    for stall in stalls:
        stall_lane.at(stall[0] + 500.0)
        drop_words(stall_lane, m.BUFFER_WORDS)
        case.plan_core_stop(*stall)

    # Saturation: with the merge off, each round is a frame-start marker, chunk words before any
    # line-start marker, which are dropped, and line-start markers until one finds the store full.
    # The markers between the first and the last each end the line before with two bad chunks (an
    # empty slice A and a pad slice B). The last drops the lane without a count, and the lane
    # waits for the next round. A round sends as many words as it counts bad chunks, and the
    # counters pass 65,535 in the second burst.
    saturate_at = START_NS + (frame_lines + 6) * t_line
    markers = m.full_store_lines(DESC_ENTRIES) + 1
    words = 2 * (markers - 2)
    body = 1 + words + markers
    bursts = [(saturate_at, 65400 // words), (None, 100), (None, 50)]
    lane_ns = LANE_FAST_PS / 1000.0
    checks = []
    time_ns = saturate_at
    for start_ns, rounds in bursts:
        time_ns = start_ns or time_ns + 3000.0
        for program in case.lanes:
            program.at(time_ns)
            program.frame_start()
            for position in range(words):
                program.word(position % 2, 0x0101 * (position + 1))
            for number in range(markers):
                program.line_start(number)
            program.repeat(body, rounds)
        time_ns += rounds * body * lane_ns
        checks.append(time_ns + 1000.0)

    # Bad chunk backlog: lane 0 alone sends rounds of markers only, a frame-start marker and
    # line-start markers until one finds the store full, on consecutive lane edges. With 12 entries
    # a round brings 10 bad chunks in 8 lane edges, more than one a core cycle.
    backlog_at = checks[-1] + 10000.0
    backlog_rounds = 20
    backlog = case.lanes[0]
    backlog.at(backlog_at)
    backlog.frame_start()
    for number in range(markers):
        backlog.line_start(number)
    backlog.repeat(1 + markers, backlog_rounds)
    backlog_end = backlog_at + backlog_rounds * (1 + markers) * lane_ns + 1000.0
    for events in case.events:
        events.unread_from = saturate_at - 1000.0
    case.merge(m.FramePlan({n: 0 for n in range(4)}), m.Registers(frame_lines=frame_lines))
    receivers = case.receivers

    settings = [("DRAIN_BITS", 15), ("PACE_START", 16)]
    case.power_up(frame_lines, extra=settings)
    # lane 1 drops one word every two lane cycles during its long B chunk of line 0
    drops = drops_of(receivers[1], end=flag_at)
    clear_at = drops[5][0] + 0.3
    read_at = clear_at + 500.0
    clear = transfer_window(clear_at)
    case.at(clear_at)
    case.write("DROP_COUNT1", 0)
    case.at(read_at)
    case.read_range("DROP_COUNT1", *count_range(drops, clear, transfer_window(read_at)))
    # A slot underflows in every drain cycle once its chunk has drained, 256 cycles after it
    # arrives. While slot 4 of line 1 is sent, slots 6, 7, 0 and 1 are all in that state.
    case.wait_expect(case.line_index[0][1])
    case.read("ERROR", m.ERROR_UNDERFLOW, m.ERROR_UNDERFLOW)
    starved = m.error_underflow(6) | m.error_underflow(7) | m.error_underflow(0) | m.error_underflow(1)
    case.wait_expect(case.line_index[0][1] + 4)
    case.write("ERROR", starved)
    case.read("ERROR", starved, starved)
    case.write("ERROR", starved)
    case.read("ERROR", starved, starved)
    case.wait_done()
    reads_at = timer_end_ns(START_NS + 0.3 * t_line, frame_lines, 16) + 2000
    case.at(reads_at)
    low, high = count_range(drops, clear, (saturate_at, saturate_at))
    case.read_range("DROP_COUNT1", low, high)
    # lane 1's drops set ERROR.word_drop, which the clear of DROP_COUNT1 leaves
    long_chunk = word_drop_flag(case, (0.0, 0.0), (reads_at, flag_at))
    case.read("ERROR", m.ERROR_UNDERFLOW | long_chunk, m.ERROR_ALL)
    case.write("ERROR", m.ERROR_UNDERFLOW & 0xAA00)
    case.read("ERROR", m.ERROR_UNDERFLOW & 0x5500 | long_chunk, m.ERROR_ALL)
    case.write("ERROR", m.ERROR_ALL)
    case.read("ERROR", 0)
    case.write("DROP_COUNT1", 0)
    case.read("DROP_COUNT1", 0)
    case.read("FRAME_COUNT", 1)
    case.write("FRAME_COUNT", 0x1234)
    case.read("FRAME_COUNT", 0)
    case.write("BAD_COUNT1", 0)
    case.read("BAD_COUNT1", 0)
    case.read("STATUS", 0, 0x100)

    case.write("CTRL", 0xF0)

    # word drop flag of each lane, with the merge off
    # DROP_COUNT1 and ERROR.word_drop were last cleared above.
    cleared = [0.0, flag_at, 0.0, 0.0]
    flag_clear = (reads_at, flag_at)
    sizes = [words for _, words in flag_bursts]
    for lane in range(4):
        start = flag_at + lane * flag_step
        burst_drops = drops_of(receivers[lane], start, start + flag_step)
        if len(burst_drops) != sum(sizes):
            raise ValueError(f"lane {lane} does not drop every word of its bursts")
        ends = [burst_drops[sum(sizes[:k + 1]) - 1] for k in range(len(sizes))]

        # set, read, cleared and read again
        read_error(case, start + 1000.0, 0, flag_clear)
        case.at(start + 1500.0)
        case.read(f"DROP_COUNT{lane}", receivers[lane].counts_at(start + 1500.0)[0]
                  - receivers[lane].counts_at(cleared[lane])[0])
        flag_clear = clear_word_drop(case, start + 2000.0)
        read_error(case, start + 2500.0, 0, flag_clear)

        # a clear that certainly follows the last drop of a burst
        flag_clear = clear_word_drop(case, clears_beside(ends[1])[1])
        read_error(case, ends[1][0] + 1000.0, 0, flag_clear)

        # A clear among the drops of a burst, which leave few core edges of its window without a
        # drop. The last drop falls after every edge that can take the clear, so the bit stays set.
        flag_clear = clear_word_drop(case, clears_beside(ends[2])[0])
        read_error(case, ends[2][0] + 1000.0, 0, flag_clear)
        if lane < 3:
            flag_clear = clear_word_drop(case, ends[2][0] + 1500.0)
            read_error(case, ends[2][0] + 2000.0, 0, flag_clear)

    # CTRL.core_reset leaves the flag
    case.at(core_reset_at)
    case.write("CTRL", 0x10F0)
    case.write("CTRL", 0xF0)
    read_error(case, core_reset_at + 1000.0, 0, flag_clear)
    flag_clear = clear_word_drop(case, core_reset_at + 1500.0)
    read_error(case, core_reset_at + 2000.0, 0, flag_clear)

    # drops behind the core clock stops
    stall_drops = [drops_of(receivers[2], start, end) for start, end in stalls]
    if [len(drops) for drops in stall_drops] != [m.BUFFER_WORDS] * len(stalls):
        raise ValueError("a core clock stop does not hold eight drops of lane 2")
    case.stop_core(*stalls[0])
    # A faster core counts the drops sooner after the restart, so the clear steps back by hclk
    # cycles until the last drop certainly follows it.
    meet_at = stalls[0][1] + HCLK_NS
    while transfer_window(meet_at)[1] > stall_drops[0][-1][1][0]:
        meet_at -= HCLK_NS
    flag_clear = clear_word_drop(case, meet_at)
    read_error(case, stalls[0][1] + 1000.0, 0, flag_clear)
    flag_clear = clear_word_drop(case, stalls[0][1] + 1500.0)
    read_error(case, stalls[0][1] + 2000.0, 0, flag_clear)
    case.stop_core(*stalls[1])
    clear_at = stalls[1][1] + HCLK_NS
    case.at(clear_at)
    case.write("DROP_COUNT2", 0)
    read_at = stalls[1][1] + 1000.0
    case.at(read_at)
    case.read_range("DROP_COUNT2", *count_range(stall_drops[1], transfer_window(clear_at),
                                                transfer_window(read_at)))
    read_error(case, stalls[1][1] + 1500.0, 0, flag_clear)
    flag_clear = clear_word_drop(case, stalls[1][1] + 2000.0)
    read_error(case, stalls[1][1] + 2500.0, 0, flag_clear)
    cleared[2] = stalls[1][1] + 3000.0
    case.at(cleared[2])
    case.write("DROP_COUNT2", 0)

    # saturation with the merge off
    for burst, check_ns in enumerate(checks):
        case.at(check_ns)
        # From the second check on every counter stands at 65,535, and the drops of the last
        # burst must still set ERROR.word_drop.
        if burst == 1:
            flag_clear = clear_word_drop(case, check_ns)
            read_error(case, check_ns + 500.0, 0, flag_clear, m.ERROR_WORD_DROP)
            case.at(check_ns + 1000.0)
        for lane in range(4):
            drop, bad = (a - b for a, b in zip(receivers[lane].counts_at(check_ns),
                                               receivers[lane].counts_at(cleared[lane])))
            if burst == 0 and max(drop, bad) >= 0xFFFF or burst > 0 and min(drop, bad) < 0xFFFF:
                raise ValueError("the saturation bursts do not straddle the counter limit")
            case.read(f"DROP_COUNT{lane}", min(drop, 0xFFFF))
            case.read(f"BAD_COUNT{lane}", min(bad, 0xFFFF))
    saturated = word_drop_flag(case, flag_clear, (checks[-1], checks[-1] + 20000.0))
    case.read("ERROR", m.ERROR_SKEW | m.ERROR_BAD_CHUNK | saturated)
    case.read("FRAME_COUNT", 0)
    for lane in range(4):
        case.write(f"DROP_COUNT{lane}", 0)
        case.write(f"BAD_COUNT{lane}", 0)
        case.read(f"DROP_COUNT{lane}", 0)
        case.read(f"BAD_COUNT{lane}", 0)

    # rst_n clears ERROR.word_drop with every other register
    case.reset(RESET_RST_LOW)
    case.wait_out_idle(10)
    case.reset(RESET_RST_HIGH)
    case.read("ERROR", 0)
    case.read("ID", m.ID_VALUE)

    # bad chunk backlog of lane 0, every count kept
    case.at(backlog_at - 2000.0)
    case.write("CTRL", 0x10)
    case.at(backlog_end)
    drop, bad = (a - b for a, b in zip(receivers[0].counts_at(backlog_end),
                                       receivers[0].counts_at(backlog_at)))
    case.read("BAD_COUNT0", bad)
    case.read("DROP_COUNT0", drop)
    case.read("ERROR", m.error_skew(0) | m.error_bad_chunk(0))
    case.watchdog(backlog_end + 10000.0)
    case.finish()
    return case


def case_stalls():
    """A lane silent after a line marker with short frames, a lane reset under a held grant, and
    lane resets against a grant."""
    case = Case("stalls")
    t_line = case.line_ns
    window = m.deskew_window(DESC_ENTRIES)
    # Once merged line 0 has gone, the other lanes hold frame_lines - 1 lines of frame 0, so
    # line 1 of frame 1 takes them to the drop depth. The pause between frames lets the slices
    # drain the backlog of frame 0 before frame 2.
    frame_lines = window + 1
    period = frame_lines + window + 1.0
    skew = [0.0, 0.3, 0.0, 0.5]
    # lane 0 ends with a slice B chunk 1,050 words too long
    long_last = {**spread(12), frame_lines - 1: {"gap": 4, "count_b": m.CHUNK_HALF_WORDS + 2100}}
    styles = {0: spread(12), 1: {"gap": 4}, 3: spread(12)}
    for frame in range(3):
        for lane in (0, 1, 3):
            style = long_last if frame == 2 and lane == 0 else styles[lane]
            case.send_frame(lane, frame, START_NS + (frame * period + skew[lane]) * t_line,
                            frame_lines, style)
    # lane 2 stops for good right after its first line-start marker
    case.send_frame(2, 0, START_NS, 1, {"marker_only": True})
    case.lanes[2].idle(100.0)
    # Lane 2 is dropped by the deskew window before merged line 1. Lane 1 is reset while its
    # slice A chunk of line 1 of frame 2 is granted, between its bursts of lines 1 and 2.
    frame_start = START_NS + 2 * period * t_line + HEADER_NS
    case.plan_reset([1], frame_start + 1.85 * t_line, frame_start + 2.25 * t_line, 0.35 * t_line)

    # Lane resets against a grant: frames of one line, in each of which lane 3 is reset a few
    # cycles from the grant of its slice A chunk, one core cycle later every second round. The
    # write reaches the core on a core edge that follows an hclk edge, so one hclk phase can skip
    # the edge wanted. Lane 0 starts each frame last, on lane edges a whole number of core cycles
    # apart from round to round, and that number moves the core clock by about half an hclk
    # period, so the two rounds of a step meet hclk at phases that between them reach every edge.
    # The chunk is zero words, so it reads the same sent or padded, and lane 3 sends no slice B
    # after it, so the reset cuts no chunk.
    meet_rounds = 8
    meet_wait = 112
    meet_step = locked_step(20000.0, hclk_shift=True)
    meet_at = lane_periods(timer_end_ns(START_NS + (2 * period + 0.5) * t_line, frame_lines) + 12000)
    meet_skew = [lane_periods(3000.0), 0.0, 0.0, 0.0]
    lane_ns = LANE_SLOW_PS / 1000.0
    for round in range(meet_rounds):
        for lane in range(4):
            start = meet_at + round * meet_step + meet_skew[lane]
            if lane != 3:
                case.send_frame(lane, 3 + round, start, 1, {"gap": 4})
                continue
            case.send_frame(lane, 3 + round, start, 0)
            zero_line(case.lanes[3], 3 + round, 0, start + HEADER_NS, slice_b=False)
            cut_at = start + HEADER_NS + (m.CHUNK_HALF_WORDS + 2) * lane_ns + 500.0
            case.plan_reset([3], cut_at, cut_at + 20000.0, 20000.0)

    regs = m.Registers(frame_lines=frame_lines)
    case.merge(m.FramePlan({0: 0, 1: 0, 2: 0, 3: 0}, pad_from={2: (1, m.KIND_A)}), regs)
    case.merge(m.FramePlan({0: 1, 1: 1, 2: None, 3: 1}), regs)
    case.merge(m.FramePlan({0: 2, 1: 2, 2: None, 3: 2}, pad_from={1: (1, m.KIND_B)}), regs)

    case.power_up(frame_lines)
    # A deeper store than the block's own still holds lane 2 once lane 0 has gone the block's
    # drop depth ahead of it.
    if m.drop_depth(DESC_ENTRIES) > m.drop_depth():
        case.at(START_NS + (m.drop_depth() + 1.0) * t_line)
        case.read("ERROR", 0, m.ERROR_SKEW)
    # The silent lane holds no frame, so it is disabled once frame 1 runs. Its skew drop
    # while no frame was in progress is not relied on for later frame starts.
    case.wait_expect(case.frame_index[1] + 1)
    case.read("ERROR", m.error_skew(2), m.ERROR_SKEW)
    case.read("STATUS", 0x10B, 0x10F)
    case.write("CTRL", 0xB1)

    # lane 1 reset while its granted slice A chunk of line 1 is held by out_ready
    case.wait_expect(case.line_index[2][1] + 2)
    case.ready(READY_LOW)
    case.wait_out_idle(40)
    case.write("CTRL", 0x2B1)
    case.write("CTRL", 0xB1)
    case.wait_out_idle(200)
    case.ready(READY_HIGH)
    case.wait_expect(len(case.expect))
    case.at(timer_end_ns(START_NS + (2 * period + 0.5) * t_line, frame_lines) + 2000)
    # While lane 2 holds frame 0 back, every slice drains below zero.
    chunk_expectations(case, extra=m.error_skew(2) | m.ERROR_UNDERFLOW, fullness_zero=False)

    # Lane 2 sends again, and the rate buffers have room for every chunk at once. No slice B is
    # granted cut-through, so lane 3's grant follows lane 2's slice B by its 120 reads.
    first = [frame_after(receiver, meet_at) for receiver in case.receivers]
    meet = m.Registers(frame_lines=1)
    for round in range(meet_rounds):
        case.merge(m.FramePlan({n: first[n] + round for n in range(4)}, pad_from={3: (0, m.KIND_A)}),
                   meet)
    case.at(meet_at - 3000)
    case.write("RB_SIZE", 0xFFFFF)
    case.write("LOW_WATERMARK", 0)
    case.write("FRAME_LINES", meet.frame_lines)
    case.write("CTRL", 0xF1)
    for round in range(meet_rounds):
        case.wait_expect(case.line_index[3 + round][0] + 5)
        case.wait_out_idle(meet_wait + round // 2)
        case.write("CTRL", 0x8F1)
        case.write("CTRL", 0xF1)
    case.wait_done()
    case.at(meet_at + meet_rounds * meet_step)
    chunk_expectations(case, extra=m.error_skew(2) | m.ERROR_UNDERFLOW, fullness_zero=False)
    case.watchdog(meet_at + (meet_rounds + 2) * meet_step)
    case.finish()
    return case


CASES = {
    "workload": case_workload,
    "pacing": case_pacing,
    "deskew": case_deskew,
    "spread": case_spread,
    "resets": case_resets,
    "lane_reset": case_lane_reset,
    "ahb": case_ahb,
    "chunks": case_chunks,
    "lane_stop": case_lane_stop,
    "backpressure": case_backpressure,
    "collide": case_collide,
    "stalls": case_stalls,
}


def main():
    global CORE_NS, DESC_ENTRIES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--period-ns", type=float, default=CORE_NS,
                        help="core clock period that the cases are timed for")
    parser.add_argument("--desc-entries", type=int, default=DESC_ENTRIES, choices=(8, 12),
                        help="chunk slots in each lane's store: 8 in the block, 12 in the deep "
                        "derivative")
    parser.add_argument("--full-frame", action="store_true",
                        help="write workload_full (720 lines) instead of the listed cases")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    options = []
    if args.period_ns != CORE_NS:
        options += ["--period-ns", str(args.period_ns)]
    if args.desc_entries != DESC_ENTRIES:
        options += ["--desc-entries", str(args.desc_entries)]
    if args.out != parser.get_default("out"):
        options += ["--out", args.out]
    CORE_NS = args.period_ns
    DESC_ENTRIES = args.desc_entries
    pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
    if args.full_frame:
        print(case_workload(frame_lines=720, frames=1).write_file(args.out, options))
        return
    for name in args.names or CASES:
        print(CASES[name]().write_file(args.out, options))


if __name__ == "__main__":
    main()
