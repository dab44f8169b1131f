#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lsa_model.py : reference model and test case generator
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

POSITION_MASK = (1 << 24) - 1
ROWS          = 32
BEATS         = 8
GROUPS        = 4
WORDS         = ROWS * GROUPS
SUM_MAX       = (1 << 13) - 1
WEIGHT_MAX    = (1 << 12) - 1
COUNT_MAX     = 0xFFFF
MAX_STEP      = 31

CMD_FLUSH     = 1
CMD_BIST      = 2
CMD_CLEAR     = 4

READY_ALWAYS  = 0
READY_ALTERN  = 1
READY_HOLD    = 2
READY_RANDOM  = 3

RESET_CORE    = 1
RESET_HCLK    = 2
RESET_BOTH    = 3
RESET_CFG     = 0x10
RESET_RUNNING = 0x20
RESET_ALIGN   = 0x40
RESET_BIST    = 0x80

# A pix_sof that cuts a frame is taken one edge after the last beat, whose
# write ends its c6 six edges later. Seven edges from the pix_sof cover that
# write, so a beat taken before the lanes have retired fails.
CUT_CLOSED    = 7

BIST_IDLE     = 0
BIST_PASS     = 3
BIST_ABORTED  = 5

# Record kinds, in bits [7:0] of each line of a case file
KIND = {
    "disp":   0x01,
    "beat":   0x02,
    "idle":   0x03,
    "align":  0x04,
    "cmd":    0x05,
    "sync":   0x06,
    "ready":  0x07,
    "mark":   0x08,
    "reset":  0x09,
    "seg":    0x0A,
    "word":   0x0B,
    "fig":    0x0C,
    "ctrl":   0x0E,
    "bist":   0x0F,
    "status": 0x10,
    "closed": 0x11,
}


class Unspecified(Exception):
    pass


# ----------------------------------------------------------------------------
# Weighting
# ----------------------------------------------------------------------------

def lane_parts(value, fraction):
    weight0 = 256 - fraction
    weight1 = fraction
    part0 = (value * weight0 + 127) >> 8
    part1 = (value * weight1 + 128) >> 8
    return part0, part1


def pack_word(cell):
    return (cell[0]
            | (cell[1] << 13)
            | (cell[2] << 26)
            | (cell[3] << 39)
            | (cell[4] << 52))


# ----------------------------------------------------------------------------
# Assembler
# ----------------------------------------------------------------------------

class Assembler:

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.ring        = {}
        self.new_scan    = True
        self.d_old       = 0
        self.limit       = 0
        self.dp          = 0
        self.frames      = 0
        self.finished    = 0
        self.step_errors = 0
        self.malformed   = 0
        self.position    = 0
        self.saturated   = False
        self.disp_queue  = []
        self.mode        = "idle"
        self.deferred    = []
        self.output      = []
        self.drained     = []

    # Position storage, one cell list per row and group
    def _cells(self, position):
        position &= POSITION_MASK
        if position not in self.ring:
            self.ring[position] = [[[0] * 5 for _ in range(GROUPS)] for _ in range(ROWS)]
        return self.ring[position]

    def _add(self, cell, index, amount, limit):
        total = cell[index] + amount
        if total > limit:
            total = limit
            self.saturated = True
        cell[index] = total

    def _drain(self, position):
        position &= POSITION_MASK
        cells = self.ring.pop(position, None)
        for index in range(WORDS):
            row = index >> 2
            group = index & 3
            word = pack_word(cells[row][group]) if cells else 0
            self.output.append((1 if index == 0 else 0, word))
        self.drained.append(position)

    def _drain_to(self, end):
        while self.dp != end:
            self._drain(self.dp)
            self.dp = (self.dp + 1) & POSITION_MASK

    # Displacement and frame start
    def disp(self, word):
        self.disp_queue.append(word & 0xFFFFFFFF)

    def _start_frame(self):
        if not self.disp_queue:
            raise Unspecified("frame start without a displacement word")
        word = self.disp_queue.pop(0)
        d_new = (word >> 8) & POSITION_MASK
        self.fraction = word & 0xFF
        self.d_frame = d_new
        self.row = 0
        self.beat_index = 0
        if self.new_scan:
            self.new_scan = False
            self.dp = d_new
            self.limit = d_new
            accepted = True
        else:
            step = (d_new - self.d_old) & POSITION_MASK
            accepted = step <= MAX_STEP
        if not accepted:
            self.step_errors = min(self.step_errors + 1, COUNT_MAX)
            self.mode = "reject"
            return
        self.d_old = d_new
        self.limit = d_new
        self._drain_to(d_new)
        self.frames = (self.frames + 1) & COUNT_MAX
        self.position = d_new
        self.mode = "frame"

    def _end_frame(self, mode):
        self.mode = mode
        pending = self.deferred
        self.deferred = []
        for bits in pending:
            self._apply(bits)

    def _break(self):
        self.malformed = min(self.malformed + 1, COUNT_MAX)

    # Pixel beats
    def beat(self, sof, sol, data):
        values = (data & 0x3FF, (data >> 10) & 0x3FF)
        if sof:
            if not sol:
                raise Unspecified("pix_sof without pix_sol")
            if self.mode == "reject":
                raise Unspecified("early pix_sof inside a rejected frame")
            if self.mode == "frame":
                self._break()
                self._end_frame("drop")
            self._start_frame()
            self._take(values)
            return
        if self.mode == "idle":
            self._break()
            self._end_frame("drop")
            return
        if self.mode == "drop":
            return
        if sol != (self.beat_index == 0):
            if self.mode == "reject":
                raise Unspecified("marker break inside a rejected frame")
            self._break()
            self._end_frame("drop")
            return
        self._take(values)

    def _take(self, values):
        if self.mode == "frame":
            fraction = self.fraction
            lane0 = [lane_parts(value, fraction)[0] for value in values]
            lane1 = [lane_parts(value, fraction)[1] for value in values]
            if self.beat_index % 2 == 0:
                self.first = (lane0, lane1)
            else:
                group = self.beat_index >> 1
                row = self.row
                for lane, weight, parts_first, parts_second in (
                        (0, 256 - fraction, self.first[0], lane0),
                        (1, fraction, self.first[1], lane1)):
                    position = self.d_frame + row + lane
                    cell = self._cells(position)[row][group]
                    self._add(cell, 0, parts_first[0], SUM_MAX)
                    self._add(cell, 1, parts_first[1], SUM_MAX)
                    self._add(cell, 2, parts_second[0], SUM_MAX)
                    self._add(cell, 3, parts_second[1], SUM_MAX)
                    self._add(cell, 4, weight, WEIGHT_MAX)
        self.beat_index += 1
        if self.beat_index == BEATS:
            self.beat_index = 0
            self.row += 1
            if self.row == ROWS:
                if self.mode == "frame":
                    self.finished = (self.finished + 1) & COUNT_MAX
                self._end_frame("idle")

    # Commands, taken between frames
    def command(self, bits):
        if self.mode in ("frame", "reject"):
            self.deferred.append(bits)
        else:
            self._apply(bits)

    def _apply(self, bits):
        if bits & CMD_CLEAR:
            self.frames = 0
            self.finished = 0
            self.step_errors = 0
            self.malformed = 0
            self.saturated = False
        if bits & CMD_FLUSH and not self.new_scan:
            self.limit = (self.d_old + 33) & POSITION_MASK
            self._drain_to(self.limit)
            self.new_scan = True
        if bits & CMD_BIST:
            self._drain_to(self.limit)
            self.ring = {}
            self.new_scan = True

    # A frame cut short may or may not count, so FRAMES lies between the
    # frames that finished and the frames that started.
    def figures(self):
        return {
            "frames":      self.frames,
            "unfinished":  (self.frames - self.finished) & COUNT_MAX,
            "step_errors": self.step_errors,
            "malformed":   self.malformed,
            "position":    self.position,
            "saturated":   1 if self.saturated else 0,
        }


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.events = []
        self.segment = -1

    def add(self, kind, *fields):
        self.events.append((kind,) + fields)

    def seg(self):
        self.segment += 1
        self.add("seg", self.segment)

    def disp(self, position, fraction):
        self.add("disp", ((position & POSITION_MASK) << 8) | (fraction & 0xFF))

    def beat(self, sof, sol, data):
        self.add("beat", sof, sol, data)

    def random_data(self):
        return self.rng.getrandbits(20)

    def frame(self, beats=ROWS * BEATS, value=None):
        for index in range(beats):
            row, beat = divmod(index, BEATS)
            data = self.random_data() if value is None else value
            self.beat(1 if index == 0 else 0, 1 if beat == 0 else 0, data)

    def frame_with(self, hook):
        for index in range(ROWS * BEATS):
            hook(index)
            beat = index % BEATS
            self.beat(1 if index == 0 else 0, 1 if beat == 0 else 0, self.random_data())

    def cmd(self, bits, held=0, again=0):
        self.add("cmd", bits, held, again)

    def sync(self, cycles=20):
        self.add("sync", cycles)

    def idle(self, cycles):
        self.add("idle", cycles)

    def align(self, cycles):
        self.add("align", cycles)

    def ready(self, mode, argument=0):
        self.add("ready", mode, argument)

    def mark(self, number):
        self.add("mark", number)

    def ctrl(self, enable):
        self.add("ctrl", enable)

    def fig(self):
        self.add("fig")

    def bist(self, state, fail=0):
        self.add("bist", state, fail)

    def status(self, mask, value):
        self.add("status", mask, value)

    def closed(self, cycles):
        self.add("closed", cycles)

    def reset(self, kind, offset_ps=0):
        self.add("reset", kind, offset_ps)


def run_case(case):
    """Run the model over a case and return the file records with the expected words."""
    model = Assembler()
    records = []
    segment_reset = False

    # A core reset cuts its segment, so only the words completed before it are expected.
    def flush_words():
        if not segment_reset:
            for sop, word in model.output:
                records.append(("word", sop, word))
        model.output = []

    for event in case.events:
        kind = event[0]
        if kind == "seg":
            if segment_reset:
                model.reset_core()
                segment_reset = False
            records.append(event)
        elif kind == "disp":
            model.disp(event[1])
            records.append(event)
        elif kind == "beat":
            model.beat(event[1], event[2], event[3])
            records.append(event)
            flush_words()
        elif kind == "cmd":
            model.command(event[1])
            records.append(event)
            flush_words()
        elif kind == "fig":
            flush_words()
            records.append(("fig", model.figures()))
        elif kind == "reset":
            flush_words()
            if event[1] & RESET_CORE:
                segment_reset = True
            if event[1] & RESET_BIST:
                model.command(CMD_BIST)
            records.append(event)
        else:
            records.append(event)
    flush_words()
    return records, model


# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------

# Payloads above the kind byte
#   disp    [31:0] displacement word, offered as soon as the port is free
#   beat    [21] pix_sof, [20] pix_sol, [19:0] pix_data
#   idle    [31:0] cycles with pix_valid low
#   align   [31:0] cycles from the last pix_sof to the next beat
#   cmd     [2:0] CMD bits, [15:8] displacement words taken by then (0: no check),
#           [23:16] bus cycle of a second write of the same bits (0: none)
#   sync    [31:0] cycles to wait once CMD reads 0
#   ready   [35:32] estimator pattern, [31:0] its argument
#   mark    [7:0] time mark for the checks of one run
#   reset   [7:0] resets and options, [39:8] delay in ps; option 0x80 writes
#           BIST_START in the first hclk cycle after hresetn
#   seg     [15:0] segment, which a core reset cuts short
#   word    [64] cgm_sop, [63:0] cgm_data
#   fig     [15:0] FRAMES, [31:16] STEP_ERRORS, [47:32] MALFORMED,
#           [71:48] POSITION, [72] SATURATED, [87:73] frames not finished
#   ctrl    [0] CTRL.ENABLE
#   bist    [2:0] final BIST state, [23:8] BIST_FAIL
#   status  [15:8] STATUS mask, [7:0] value
#   closed  [31:0] cycles in which neither input port may take a transfer
def encode(record):
    kind = record[0]
    code = KIND[kind]
    payload = 0
    if kind == "disp":
        payload = record[1]
    elif kind == "beat":
        payload = (record[1] << 21) | (record[2] << 20) | record[3]
    elif kind in ("idle", "align", "mark", "seg", "ctrl"):
        payload = record[1]
    elif kind == "sync":
        payload = record[1]
    elif kind == "cmd":
        payload = (record[3] << 16) | (record[2] << 8) | record[1]
    elif kind == "ready":
        payload = (record[1] << 32) | record[2]
    elif kind == "reset":
        payload = (record[2] << 8) | record[1]
    elif kind == "word":
        payload = (record[1] << 64) | record[2]
    elif kind == "fig":
        figures = record[1]
        payload = (figures["frames"]
                   | (figures["step_errors"] << 16)
                   | (figures["malformed"] << 32)
                   | (figures["position"] << 48)
                   | (figures["saturated"] << 72)
                   | (figures["unfinished"] << 73))
    elif kind == "bist":
        payload = (record[2] << 8) | record[1]
    elif kind == "status":
        payload = (record[1] << 8) | record[2]
    elif kind == "closed":
        payload = record[1]
    return "%x" % ((payload << 8) | code)


def render(name, records):
    command = "python3 model/lsa_model.py --case %s --out tests/cases/%s.hex" % (name, name)
    rule = "// " + "-" * 76
    lines = [rule,
             "// %s.hex : generated by model/lsa_model.py (%s)" % (name, command),
             rule]
    lines.extend(encode(record) for record in records)
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def steady_frames(case, first, count, step=1, fractions=None):
    positions = []
    for index in range(count):
        fraction = case.rng.randrange(256) if fractions is None else fractions
        position = (first + step * index) & POSITION_MASK
        case.disp(position, fraction)
        positions.append(position)
    return positions


def case_workload(case, slot=None):
    case.seg()
    case.ready(READY_ALTERN)
    case.ctrl(1)
    count = 40
    steady_frames(case, 0x012340, count)
    for index in range(count):
        if index == 1:
            case.mark(1)
        if slot is not None and index > 0:
            case.align(slot)
        case.frame()
    case.mark(2)
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()


def case_partial(case):
    case_workload(case, slot=520)


def case_idle(case):
    case.seg()
    case.ready(READY_ALWAYS)
    case.ctrl(1)
    case.idle(1000)
    case.status(0x1F, 0x01)
    case.mark(3)
    case.idle(6000)
    case.mark(4)
    case.fig()


def case_stalls(case):
    case.seg()
    case.ctrl(1)
    case.ready(READY_RANDOM, 0x1D5)
    count = 72
    steady_frames(case, 0x000400, count)
    for index in range(count):
        if index == 12:
            case.ready(READY_ALWAYS)
        if index == 16:
            case.ready(READY_HOLD, 10000)
            case.mark(5)
        case.frame()
    case.mark(6)
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # Ring hold-off at the start of a scan. With the estimator stalled from
    # D = 0, dp stays at 0 and the frame at 32 must wait for position 0.
    # The release is a mode change, so the stall figures above keep their
    # hold end.
    case.ready(READY_HOLD, 1 << 30)
    steady_frames(case, 0, 35)
    for index in range(32):
        case.frame()
    case.closed(3000)
    case.ready(READY_ALWAYS)
    for index in range(3):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()


def case_step2(case):
    case.seg()
    case.ctrl(1)
    case.ready(READY_ALTERN)
    count = 48
    steady_frames(case, 0x000800, count, step=2)
    case.mark(1)
    for index in range(count):
        case.frame()
    case.mark(2)
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()


def case_bist(case):
    case.seg()
    case.ctrl(1)
    case.ready(READY_ALTERN)

    # BIST requested mid-frame, with the next word already held
    steady_frames(case, 0x000200, 4)
    steady_frames(case, 0x005000, 4)
    for index in range(3):
        case.frame()
    case.frame_with(lambda index: case.cmd(CMD_BIST, 5) if index == 100 else None)
    case.sync()
    case.mark(8)
    case.bist(BIST_PASS, 0)
    for index in range(4):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # BIST in a quiet block, with a word waiting at the port
    case.cmd(CMD_BIST)
    case.sync()
    case.mark(8)
    steady_frames(case, 0x000030, 3)
    case.bist(BIST_PASS, 0)
    for index in range(3):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # BIST_START in the first hclk cycle after hresetn alone, behind a run
    # that passed, must wait for its own run
    case.cmd(CMD_BIST)
    case.sync()
    case.bist(BIST_PASS, 0)
    case.reset(RESET_HCLK | RESET_ALIGN | RESET_BIST)
    case.sync()
    steady_frames(case, 0x000700, 3)
    for index in range(3):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # Two frames at f = 1 send position 0x000A00 and leave 0x000A01 to
    # 0x000A21 live. The bench then starts a BIST and writes FLUSH during
    # the run, which must send nothing.
    case.ready(READY_ALWAYS)
    steady_frames(case, 0x000A00, 2, fractions=1)
    for index in range(2):
        case.frame()
    case.idle(300)


def case_flush(case):
    case.seg()
    case.ctrl(1)
    case.ready(READY_ALTERN)

    # flush with a frame in flight and the next scan's word held
    steady_frames(case, 0x000100, 6)
    steady_frames(case, 0x000010, 4)
    for index in range(5):
        case.frame()
    case.frame_with(lambda index: case.cmd(CMD_FLUSH, 7) if index == 120 else None)
    case.sync()
    for index in range(4):
        case.frame()

    # flush between frames, then a flush with nothing to do
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # restart far away
    steady_frames(case, 0x800000, 3)
    for index in range(3):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # Frames at one position make lane 1 read back its own sums, at an even
    # and then an odd D so that its reads reach all 16 banks. The fractions
    # set bit 3 of the weight sum in some of those reads and keep every cell
    # within eight full weights.
    for fraction in (0x08, 0x5C, 0xF9, 0x2E, 0x9B, 0x6D):
        case.disp(0x000600, fraction)
    for fraction in (0x0B, 0x85, 0x3E, 0xD7):
        case.disp(0x000601, fraction)
    for index in range(10):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # Drain of position 100 against the lanes of the frame at 101 on shared
    # banks. The estimator holds from the start of the scan and lets go in
    # mid-frame, and a one-cycle gap after each first beat moves the lanes'
    # second beats against the drain's requests.
    case.ready(READY_HOLD, 400)
    case.disp(100, 0x37)
    case.disp(101, 0xC9)
    for index in range(2):
        case.frame_with(lambda index: case.idle(1) if index == 1 else None)
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # FLUSH written again while it reads pending, with the second address
    # phase in bus cycle 1, 2 or 3, is one flush with nothing to do. The two
    # frames behind it form one scan, so only position D is sent when the
    # second starts.
    case.ready(READY_ALWAYS)
    for again in (1, 2, 3):
        position = 0x000C00 + 0x40 * again
        steady_frames(case, position, 2, fractions=1)
        case.cmd(CMD_FLUSH, again=again)
        for index in range(2):
            case.frame()
        case.idle(300)
        case.fig()
        case.cmd(CMD_FLUSH)
        case.sync()
        case.fig()


def case_wrap(case):
    case.seg()
    case.ctrl(1)
    case.ready(READY_ALTERN)
    count = 24
    steady_frames(case, 0xFFFFF0, count)
    for index in range(count):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # larger steps across the wrap
    for position in (0xFFFFF9, 0xFFFFFD, 0x000002, 0x000004, 0x00001F):
        case.disp(position, case.rng.randrange(256))
    for index in range(5):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()


def case_malformed(case):
    case.seg()
    case.ctrl(1)
    case.ready(READY_ALTERN)

    def cut(count):
        case.frame(beats=count)

    def broken(at, sol):
        for index in range(ROWS * BEATS):
            beat = index % BEATS
            marker = 1 if beat == 0 else 0
            if index == at:
                marker = sol
            case.beat(1 if index == 0 else 0, marker, case.random_data())

    for position in range(96, 100):
        case.disp(position, case.rng.randrange(256))
        case.frame()

    # row 4 cut after five beats by an early pix_sof with its own word
    case.disp(100, 0x5A)
    case.disp(101, 0x10)
    cut(4 * BEATS + 5)
    case.frame()

    # stray beats between frames
    case.disp(102, 0xC3)
    for index in range(3):
        case.beat(0, 1 if index == 0 else 0, case.random_data())
    case.frame()

    # missing pix_sol at row 7, then an extra pix_sol in the second beat of a group
    case.disp(103, 0x21)
    broken(7 * BEATS, 0)
    case.disp(104, 0x77)
    case.frame()
    case.disp(105, 0x80)
    broken(2 * BEATS + 3, 1)
    case.disp(106, 0xFF)
    case.frame()

    # cut after beat 20 (row 2, first beat of group 2)
    case.disp(107, 0x01)
    case.disp(108, 0x40)
    cut(21)
    case.frame()

    # a bad word costs only its own frame
    for position in (109, 149, 110):
        case.disp(position, case.rng.randrange(256))
        case.frame()

    # a lasting jump is rejected until a flush
    for position in (150, 151, 108):
        case.disp(position, case.rng.randrange(256))
        case.frame()
    case.idle(40)
    case.fig()
    case.cmd(CMD_FLUSH)
    case.sync()
    for position in (151, 152):
        case.disp(position, case.rng.randrange(256))
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # Rejected word at 140 between 100 and 101. A new segment starts after
    # the rejected frame, so a word drained early fails as unexpected.
    case.cmd(CMD_CLEAR)
    case.sync()
    case.disp(100, 0x6B)
    case.frame()
    case.idle(40)
    case.fig()
    case.disp(140, 0x12)
    case.frame()
    case.idle(200)
    case.fig()
    case.seg()
    case.disp(101, 0xA4)
    case.frame()
    case.idle(40)
    case.fig()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # Frame at 100 cut by an early pix_sof after the second beat of group 1
    # of row 0, with the word at 101 held. The port stays closed until the
    # write of that second beat at its c6.
    case.disp(100, 0x5A)
    case.disp(101, 0x3C)
    cut(2 * 2)
    case.frame_with(lambda index: case.closed(CUT_CLOSED) if index == 1 else None)
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()


def case_registers(case):
    case.seg()
    case.ready(READY_ALTERN)

    # ports stay closed while ENABLE is 0
    case.disp(0x000300, 0)
    case.idle(200)
    case.closed(1500)
    case.ctrl(1)

    # saturation at a step of zero
    for index in range(17):
        if index > 0:
            case.disp(0x000300, 0)
        case.frame(value=0xFFFFF)
    case.idle(40)
    case.status(0x08, 0x08)
    case.fig()

    # FRAME_ACTIVE in a paused frame, ENABLE taken at the frame boundary
    case.disp(0x000301, 0x40)
    case.disp(0x000302, 0x41)
    case.disp(0x000303, 0x42)
    case.frame_with(lambda index: (case.idle(100), case.status(0x02, 0x02)) if index == 100 else None)
    case.frame_with(lambda index: case.ctrl(0) if index == 128 else None)
    case.closed(800)
    case.ctrl(1)
    case.frame()

    # CLEAR_COUNTS, then FLUSH_BUSY while the estimator stalls
    case.idle(50)
    case.cmd(CMD_CLEAR)
    case.sync()
    case.fig()
    case.ready(READY_HOLD, 4000)
    case.cmd(CMD_FLUSH)
    case.sync()
    case.status(0x06, 0x04)
    case.fig()


def case_resets(case):
    # core reset in mid-frame with the drain and FIFO busy
    case.seg()
    case.ctrl(1)
    case.ready(READY_ALTERN)
    steady_frames(case, 0x001000, 6)
    for index in range(6):
        if index == 3:
            case.frame_with(lambda index: case.reset(RESET_CORE, 2317) if index == 130 else None)
        else:
            case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # hresetn alone in mid-frame after a BIST run
    case.seg()
    steady_frames(case, 0x002000, 2)
    for index in range(2):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.cmd(CMD_BIST)
    case.sync()
    case.bist(BIST_PASS, 0)
    steady_frames(case, 0x002100, 5)
    for index in range(5):
        if index == 2:
            case.frame_with(lambda index: case.reset(RESET_HCLK | RESET_ALIGN, 5130) if index == 90 else None)
        else:
            case.frame()
    case.status(0x10, 0x00)
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # core reset during a BIST run
    case.seg()
    case.bist(BIST_IDLE, 0)
    case.cmd(CMD_BIST)
    case.reset(RESET_CORE | RESET_RUNNING, 1000)
    case.idle(20000)

    # both resets together in mid-frame
    case.seg()
    case.bist(BIST_ABORTED)
    steady_frames(case, 0x003000, 4)
    for index in range(4):
        if index == 2:
            case.frame_with(lambda index: case.reset(RESET_BOTH | RESET_ALIGN, 777) if index == 200 else None)
        else:
            case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # hresetn alone during a flush drain
    case.seg()
    steady_frames(case, 0x004000, 3)
    for index in range(2):
        case.frame()
    case.frame_with(lambda index: case.cmd(CMD_FLUSH) if index == 50 else None)
    case.sync()
    case.reset(RESET_HCLK, 40000)
    steady_frames(case, 0x004800, 2)
    for index in range(2):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # core reset between frames with the FIFO full
    case.seg()
    steady_frames(case, 0x005000, 4)
    case.frame()
    case.ready(READY_HOLD, 3000)
    case.frame()
    case.idle(200)
    case.reset(RESET_CORE, 1234)
    for index in range(2):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # traffic after the last reset
    case.seg()
    case.ready(READY_ALTERN)
    steady_frames(case, 0x006000, 3)
    for index in range(3):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()


def case_resetsweep(case):
    case.seg()
    case.ctrl(1)
    case.ready(READY_ALWAYS)

    # put the BIST toggle at one before the sweep
    case.status(0x01, 0x01)
    case.cmd(CMD_BIST)
    case.sync()
    case.bist(BIST_PASS, 0)

    # hresetn alone across a configuration transfer
    sweep = 16
    steady_frames(case, 0x010000, sweep + 1)
    for index in range(sweep + 1):
        if index < sweep:
            offset = 2000 + index * 9100 + 700

            def hook(beat, offset=offset):
                if beat == 60:
                    case.reset(RESET_HCLK | RESET_CFG, offset)
                if beat == 200:
                    case.ctrl(0)
            case.frame_with(hook)
            case.closed(600)
            case.status(0x01, 0x01)
            case.ctrl(1)
        else:
            case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()

    # core alone and both together across the same transfer
    for index in range(2 * sweep):
        kind = RESET_CORE if index % 2 == 0 else RESET_BOTH
        offset = 2000 + (index // 2) * 9100 + (3100 if kind == RESET_BOTH else 0)
        case.seg()
        steady_frames(case, 0x020000 + 0x100 * index, 2)
        case.frame()
        case.status(0x01, 0x01)
        case.frame_with(lambda beat, kind=kind, offset=offset:
                        case.reset(kind | RESET_CFG, offset) if beat == 60 else None)
        case.cmd(CMD_FLUSH)
        case.sync()
        case.fig()

    case.seg()
    steady_frames(case, 0x030000, 2)
    for index in range(2):
        case.frame()
    case.cmd(CMD_FLUSH)
    case.sync()
    case.fig()


CASES = {
    "workload":   (case_workload,   11),
    "idle":       (case_idle,       12),
    "partial":    (case_partial,    11),
    "stalls":     (case_stalls,     13),
    "step2":      (case_step2,      14),
    "resets":     (case_resets,     15),
    "resetsweep": (case_resetsweep, 16),
    "registers":  (case_registers,  17),
    "bist":       (case_bist,       18),
    "flush":      (case_flush,      19),
    "wrap":       (case_wrap,       20),
    "malformed":  (case_malformed,  21),
}


def build(name):
    builder, seed = CASES[name]
    case = Case(name, seed)
    builder(case)
    records, model = run_case(case)
    return render(name, records), records


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def expect(condition, text, failures):
    if not condition:
        failures.append(text)


def one_frame(model, position, fraction, value_of):
    model.disp((position << 8) | fraction)
    for index in range(ROWS * BEATS):
        row, beat = divmod(index, BEATS)
        model.beat(1 if index == 0 else 0, 1 if beat == 0 else 0, value_of(row, beat))


def self_test():
    failures = []

    # rounding identity, every value and fraction
    for value in range(1024):
        for fraction in range(256):
            part0, part1 = lane_parts(value, fraction)
            if part0 + part1 != value:
                failures.append("rounding: v=%d f=%d gives %d + %d" % (value, fraction, part0, part1))
                break
    expect(lane_parts(1, 128) == (0, 1), "rounding tie at f=128, v=1", failures)

    # known answer, one pixel of one frame
    model = Assembler()
    one_frame(model, 10, 0x40, lambda row, beat: 1000 if (row, beat) == (3, 2) else 0)
    model.command(CMD_FLUSH)
    words = model.output
    expect(len(words) == 33 * WORDS, "flush of one frame drains 33 positions", failures)
    expect(model.drained[0] == 10 and model.drained[-1] == 42, "flush drains 10 to 42", failures)
    part0, part1 = lane_parts(1000, 0x40)
    lane0 = words[3 * WORDS + 3 * GROUPS + 1][1]
    lane1 = words[4 * WORDS + 3 * GROUPS + 1][1]
    expect(lane0 & SUM_MAX == part0 and lane0 >> 52 == 256 - 0x40,
           "lane 0 word of position 13, row 3, group 1", failures)
    expect(lane1 & SUM_MAX == part1 and lane1 >> 52 == 0x40,
           "lane 1 word of position 14, row 3, group 1", failures)
    expect(sum(1 for sop, word in words if sop) == 33, "one sop per position", failures)

    # wrap of the position count
    model = Assembler()
    one_frame(model, 0xFFFFFF, 0, lambda row, beat: 5)
    one_frame(model, 0x000000, 0, lambda row, beat: 5)
    expect(model.step_errors == 0 and model.frames == 2, "step across 2^24 is one row", failures)
    expect(model.drained == [0xFFFFFF], "position 0xFFFFFF completes at D = 0", failures)
    model.command(CMD_FLUSH)
    expect(model.drained[1:] == list(range(0, 33)), "flush after the wrap drains 0 to 32", failures)
    model = Assembler()
    one_frame(model, 0x000002, 0, lambda row, beat: 5)
    one_frame(model, 0xFFFFF0, 0, lambda row, beat: 5)
    expect(model.step_errors == 1 and not model.drained, "backward step is rejected", failures)

    # saturation at a step of zero
    model = Assembler()
    for index in range(8):
        one_frame(model, 0x100, 0, lambda row, beat: 1023)
    expect(not model.saturated, "eight full weights fit", failures)
    one_frame(model, 0x100, 0, lambda row, beat: 1023)
    expect(model.saturated, "nine full weights saturate", failures)
    for index in range(8):
        one_frame(model, 0x100, 0, lambda row, beat: 1023)
    model.command(CMD_FLUSH)
    first = model.output[0][1]
    expect(first & SUM_MAX == SUM_MAX and first >> 52 == WEIGHT_MAX,
           "saturated sums read 8191 and 4095", failures)

    # a rejected word costs only its frame
    model = Assembler()
    one_frame(model, 100, 0, lambda row, beat: 1)
    one_frame(model, 140, 0, lambda row, beat: 1)
    one_frame(model, 101, 0, lambda row, beat: 1)
    expect(model.step_errors == 1 and model.frames == 2 and model.drained == [100],
           "word at 140 rejected, 101 accepted", failures)

    # cut group stays unwritten
    model = Assembler()
    model.disp(100 << 8)
    model.disp(101 << 8)
    for index in range(21):
        row, beat = divmod(index, BEATS)
        model.beat(1 if index == 0 else 0, 1 if beat == 0 else 0, 0x00401)
    one_frame(model, 101, 0, lambda row, beat: 0)
    model.command(CMD_FLUSH)
    cells = {}
    for number, position in enumerate(model.drained):
        cells[position] = [word for sop, word in model.output[number * WORDS:(number + 1) * WORDS]]
    expect(model.malformed == 1, "early pix_sof counts one malformed frame", failures)
    expect(cells[102][2 * GROUPS + 1] != 0 and cells[102][2 * GROUPS + 2] == 0,
           "row 2 group 1 written, group 2 not", failures)

    for text in failures:
        print("FAIL " + text)
    print("self-test %s: %d failures" % ("passed" if not failures else "failed", len(failures)))
    return 0 if not failures else 1


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="lsa reference model and case generator")
    parser.add_argument("--self-test", action="store_true", help="check the model")
    parser.add_argument("--case", choices=sorted(CASES), help="case to generate")
    parser.add_argument("--out", help="file to write the case to")
    parser.add_argument("--all", metavar="DIR", help="write every case into DIR")
    parser.add_argument("--check", metavar="DIR", help="compare every case with the files in DIR")
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if args.case:
        text, records = build(args.case)
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
        return 0
    if args.all:
        for name in sorted(CASES):
            text, records = build(name)
            with open(os.path.join(args.all, name + ".hex"), "w") as handle:
                handle.write(text)
        return 0
    if args.check:
        stale = 0
        for name in sorted(CASES):
            text, records = build(name)
            path = os.path.join(args.check, name + ".hex")
            if not os.path.exists(path) or open(path).read() != text:
                print("stale: " + path)
                stale += 1
        return 1 if stale else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
