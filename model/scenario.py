"""Timed scenarios of the testbench: tap frames, link traffic and resets, and their expected results."""

import bisect
import copy
import itertools
import math
from dataclasses import dataclass, field

import csc_model as m

FULL = 0xFFFFFFFF
NO_LINE = 0xFFFFFFFF
LINK_LATENCY = 60               # core cycles from a request's time to its decode, at most
FIFO_ROOM = 16
LANE_DELAY = 8                  # tap pins to the lane's stage 8: ends, flushes and start pulses
QUEUE_DEPTH = 3
ARRIVAL = 20                    # an end's emit to its arrival at control and matcher, at most
JUDGE_SLACK = 65                # an end's arrival to its verdict, at most
CORE_PERIOD_NS = 9.259
FABRIC_PERIOD_NS = 10.0
LINK_REFUSAL = 4                # core edges from fabric_rst_n low to the first refused verdict
REFUSAL_MARGIN = 60             # a verdict's judge to its offer to the link, with room

# TAP FRAMES

@dataclass
class Frame:
    tap: int
    start: int
    content: int
    seed: int = 0
    beats: int = 128
    lines: int = 64
    hblank: int = 0
    gap_every: int = 0
    sent: int = -1              # lines sent; fewer than `lines` leaves the frame open
    bad_line: int = -1
    bad_beats: int = 0

    def __post_init__(self):
        if self.sent < 0:
            self.sent = self.lines

    def line_beats(self, line):
        return self.bad_beats if line == self.bad_line else self.beats

    def line_cycles(self, line):
        beats = self.line_beats(line)
        gaps = (beats - 1) // self.gap_every if self.gap_every else 0
        return beats + gaps

    def eol_times(self):
        times = []
        t = self.start
        for line in range(self.sent):
            t += self.line_cycles(line)
            times.append(t - 1)
            t += self.hblank
        return times

    def end_of_beats(self):
        eols = self.eol_times()
        return eols[-1] if eols else self.start

    def line_starts(self):
        starts = []
        t = self.start
        for line in range(self.sent):
            starts.append(t)
            t += self.line_cycles(line) + self.hblank
        return starts

    def beat_time(self, line_start, beat):
        return line_start + beat + (beat // self.gap_every if self.gap_every else 0)

    def segment_ends(self):
        """(time, column, row, row start) of every segment end that the lane flushes."""
        first = self.line_beats(0)
        columns = min(first // 64, m.MAX_COLUMNS)
        segments = []
        for line, start in enumerate(self.line_starts()[:m.MAX_LINES]):
            beats = self.line_beats(line)
            limit = m.MAX_COLUMNS if line == 0 else columns
            for column in range(min(beats // 64, limit)):
                segments.append((self.beat_time(start, 64 * column + 63), column, line // 64,
                                 line % 64 == 0))
        return segments

    @property
    def has_eof(self):
        return self.sent == self.lines

    def geometry(self):
        first = self.line_beats(0)
        columns = min(first // 64, m.MAX_COLUMNS)
        error = first % 64 != 0 or first > 960 or first < 64
        for line in range(1, min(self.sent, m.MAX_LINES)):
            if self.line_beats(line) != first:
                error = True
        if self.sent > m.MAX_LINES:
            error = True
        return columns, min(self.sent, m.MAX_LINES), error

    def record(self):
        return [self.tap, self.start, self.content, self.seed, self.beats, self.lines,
                self.hblank, self.gap_every, self.sent,
                NO_LINE if self.bad_line < 0 else self.bad_line, self.bad_beats, 0]


@dataclass
class Interval:
    lo: int
    hi: int

    def before(self, other):
        return self.hi < other.lo

    def after(self, other):
        return self.lo > other.hi


@dataclass
class TapFrame:
    """One frame as a lane sees it."""
    frame: Frame
    number: int
    epoch: int
    sof: int
    end: Interval = None
    ended: bool = False
    truncated: bool = False
    error: bool = False
    late: object = False        # True, False or None when the slot phase decides
    geometry: tuple = None
    edge_threshold: int = 64
    threshold_changed: bool = False
    blocks_lost: bool = False   # a late end whose last row the next frame never hands over
    cuts_open: bool = False     # a one-beat frame whose sof cut an open frame
    lost: bool = False          # its end found the end queue full
    maybe_lost: bool = False    # the slot phase decides whether its end is lost
    after_loss: bool = False    # the first end of its tap that follows a lost one
    held: bool = False          # the end queue holds its end past the lane's own timing
    emit: tuple = None          # earliest and latest emit of its end from the queue
    decision: int = None
    paired: object = None       # camera TapFrame or None
    signatures: dict = None
    mask: int = 0
    block_threshold: int = 64

    @property
    def shape(self):
        """Columns and block rows, the geometry that the units compare."""
        columns, lines = self.geometry
        return columns, (lines + m.BLOCK_LINES - 1) // m.BLOCK_LINES


# END QUEUE

@dataclass
class Row:
    """A tap's last block row while it drains."""
    frame: TapFrame
    columns: int
    active: bool = True
    late: bool = False
    drained: int = 0


class EndQueue:
    """One tap's frame ends in the sum memory, cycle by cycle at one slot phase."""

    def __init__(self, tap_frames, round_cycles, depth=QUEUE_DEPTH):
        self.round = round_cycles
        self.depth = depth
        self.flushes = []
        groups = {}
        for k, tap_frame in enumerate(tap_frames):
            frame = tap_frame.frame
            groups.setdefault(tap_frame.sof + LANE_DELAY, []).append(("start", tap_frame))
            for time, column, row, row_start in frame.segment_ends():
                if not tap_frame.truncated or time < tap_frame.end.lo:
                    self.flushes.append((time + LANE_DELAY, column, row, row_start,
                                         tap_frame.number & 1023))
            if not tap_frame.ended:
                continue
            columns = tap_frame.geometry[0]
            if tap_frame.truncated:
                time = tap_frame.end.lo
                short = True
            else:
                time = frame.end_of_beats()
                short = columns == 0 or tap_frame.geometry[1] == 0
                if self.end_pending(tap_frames, k):
                    time += 1
            groups.setdefault(time + LANE_DELAY, []).append(("end", (tap_frame, short)))
        self.flushes.sort(key=lambda f: f[0])
        self.arrivals = [f[0] for f in self.flushes]
        self.groups = sorted(groups.items())

    @staticmethod
    def end_pending(tap_frames, k):
        """A one-beat frame that cuts an open frame, or follows one that does a cycle later,
        sends its end a cycle after its beat."""
        tap_frame = tap_frames[k]
        frame = tap_frame.frame
        if not (frame.lines == 1 and frame.line_beats(0) == 1 and frame.has_eof):
            return False
        if k == 0:
            return False
        before = tap_frames[k - 1]
        if before.truncated and before.end.lo == frame.start:
            return True
        return (before.frame.start == frame.start - 1
                and EndQueue.end_pending(tap_frames, k - 1))

    def pending(self, time):
        index = bisect.bisect_right(self.arrivals, time) - 1
        if index >= 0 and self.arrivals[index] > time - self.round:
            return self.flushes[index]
        return None

    def run(self, phase, until):
        """Fate of each end: ("lost", push), ("queued", push, behind) or ("emit", push, behind,
        emit), where `behind` tells that the end found another end in the queue."""
        self.phase = phase
        self.row = None
        self.queue = []
        self.results = {}
        decision = self.next_decision(0)
        for time, items in self.groups:
            if time >= until:
                break
            while decision < time and self.busy():
                self.step(decision, True, [])
                decision += self.round
            decision = max(decision, self.next_decision(time))
            turn = decision == time
            self.step(time, turn, items)
            if turn:
                decision += self.round
        while decision < until and self.busy():
            self.step(decision, True, [])
            decision += self.round
        return self.results

    def next_decision(self, time):
        return time + (self.phase - time) % self.round

    def busy(self):
        return bool(self.queue) or (self.row is not None and self.row.active)

    def step(self, time, turn, items):
        row = self.row
        active = row is not None and row.active
        pushes = []
        flush = self.pending(time) if turn else None
        if turn and active:
            new_frame = flush is not None and flush[4] != (row.frame.number & 1023)
            first_line = flush is not None and flush[3] and flush[2] == 0
            late_hand = (new_frame and first_line and flush[1] < row.columns
                         and flush[1] >= row.drained)
            late_skip = new_frame and first_line and flush[1] < row.drained
            late_close = new_frame and not late_hand and not late_skip
            drain = flush is None and not row.late
            if new_frame:
                row.late = True
            if late_hand or drain:
                column = flush[1] if late_hand else row.drained
                row.drained = column + 1
                if column + 1 == row.columns:
                    pushes.append(row.frame)
                    row.active = False
            if late_close:
                pushes.append(row.frame)
                row.active = False
        ends = [item for kind, item in items if kind == "end"]
        started = any(kind == "start" for kind, _ in items)
        for tap_frame, short in ends:
            if self.row is not None and self.row.active:
                pushes = [self.row.frame]
                self.row.active = False
            if short:
                pushes.append(tap_frame)
            else:
                self.row = Row(tap_frame, tap_frame.geometry[0])
        if not ends and started and self.row is not None and self.row.active:
            self.row.late = True
        if turn and flush is None and self.queue:
            head = self.queue.pop(0)
            self.results[id(head)] = ("emit",) + self.results[id(head)][1:3] + (time,)
        for tap_frame in pushes:
            if len(self.queue) < self.depth:
                self.results[id(tap_frame)] = ("queued", time, bool(self.queue))
                self.queue.append(tap_frame)
            else:
                self.results[id(tap_frame)] = ("lost", time)

# LINK COMMANDS

OP_SEND = 1
OP_EXPECT = 2
OP_READY = 3
OP_IN_GAPS = 4
OP_ALARM = 5
OP_RESET = 6
OP_WAIT_IDLE = 7
OP_END = 8
OP_XCHECK = 9
OP_PAUSE_OUT = 10
OP_CAPTURE = 11

RESET_CORE = 1
RESET_FABRIC = 2
RESET_BOTH = 3

TRIGGER_NOW = 0
TRIGGER_OUT_WORDS = 1           # after the manager has taken N words of an outbound packet
TRIGGER_IN_WORDS = 2            # after N words of the next inbound packet were taken
TRIGGER_SENT_LAST = 3           # N fabric cycles after the last word of an inbound packet

RESET_EXPECT_ABORT = 1
RESET_ACCESS_AFTER = 2
RESET_FILL_FIFO = 4


@dataclass
class Command:
    time: int
    op: int
    args: list = field(default_factory=list)

    def record(self):
        args = (self.args + [0] * 6)[:6]
        return [self.time, self.op] + [a & FULL for a in args]


@dataclass
class ResetEvent:
    kind: int
    window: Interval


@dataclass
class Verdict:
    channel: int
    words: list
    masks: list
    judged: Interval
    droppable: bool = False
    deadline: int = 0
    watchdog: bool = False
    lost: bool = False          # stands for a display end that the end queue lost
    epoch: int = 0

    def record(self):
        flags = (1 if self.droppable else 0)
        return [self.channel, flags, self.deadline] + self.words + self.masks

# SCENARIO

class Scenario:
    def __init__(self, name, channels=m.CHANNELS):
        self.name = name
        self.channels = channels
        self.frames = []
        self.commands = []
        self.writes = []            # (time, address, data)
        self.mask_writes = []       # (time, channel, mask)
        self.resets = []            # core resets split the run into epochs
        self.link_down = []         # intervals in which a verdict may be dropped
        self.link_refused = []      # intervals in which the link surely refuses every verdict
        self.alarm_times = []
        self.end_time = 0
        self.verdicts = []
        self.ready_low = []
        self.taps = {}

    # stimulus

    def add_frame(self, **kwargs):
        frame = Frame(**kwargs)
        self.frames.append(frame)
        return frame

    def command(self, time, op, *args):
        self.commands.append(Command(time, op, list(args)))

    def send_packet(self, time, words, expect=None):
        for k, word in enumerate(words):
            self.command(time, OP_SEND, word, 1 if k == len(words) - 1 else 0)
        for k, word in enumerate(expect or []):
            self.command(time, OP_EXPECT, word, 1 if k == len(expect) - 1 else 0)

    def write(self, time, address, data):
        self.writes.append((time + LINK_LATENCY, address, data))
        self.send_packet(time, m.register_write_packet(address, data))

    def read(self, time, address):
        value = self.register_value(time + LINK_LATENCY, address)
        self.send_packet(time, m.register_read_packet(address),
                         m.read_response_packet(address, value))

    def mask_write(self, time, channel, mask):
        self.mask_writes.append((time + LINK_LATENCY, channel, mask))
        self.send_packet(time, m.mask_write_packet(channel, mask))

    def raw_packet(self, time, words):
        registers = self.registers_at(time + LINK_LATENCY)
        response = m.decode_inbound(words, registers)
        kind = words[0] >> 28
        if not response and kind == 0x1:
            self.writes.append((time + LINK_LATENCY, words[0] & 0xFFFF, words[1]))
        if not response and kind == 0x3:
            self.mask_writes.append((time + LINK_LATENCY, (words[0] >> 16) & 3,
                                     registers.masks[(words[0] >> 16) & 3]))
        self.send_packet(time, words, response)

    def core_reset(self, time, kind=RESET_CORE, trigger=TRIGGER_NOW, count=0, offset=0,
                   flags=0, window=None, length_ns=50):
        self.command(time, OP_RESET, kind, length_ns, trigger, count, offset, flags)
        cycles = math.ceil(length_ns / CORE_PERIOD_NS)
        window = window or Interval(time, time + max(40, cycles + 10))
        if kind & RESET_CORE:
            self.resets.append(ResetEvent(kind, window))
        self.link_down.append(Interval(window.lo - 300, window.hi + 300))

        # A fabric reset alone keeps the matcher running, so the verdicts that the link refuses
        # are counted. The testbench pulls the pin at the first fabric edge after the offset.
        if kind == RESET_FABRIC and trigger == TRIGGER_NOW:
            fall = time + 2 + math.ceil(offset * FABRIC_PERIOD_NS / CORE_PERIOD_NS)
            rise = time + math.floor(length_ns / CORE_PERIOD_NS)
            refused = Interval(fall + LINK_REFUSAL + REFUSAL_MARGIN, rise - REFUSAL_MARGIN)
            if refused.lo < refused.hi:
                self.link_refused.append(refused)

    def capture_access(self, time, address, data):
        """After the run, a write and a read back with test_mode high, from a core reset."""
        registers = m.RegisterFile(self.channels)
        registers.write(address, data)
        self.command(time, OP_CAPTURE, address, data, registers.read(address))

    def check_alarm_at(self, time):
        self.alarm_times.append(time)

    # register state

    def epoch_start(self, time):
        start = 0
        for reset in self.resets:
            if reset.window.hi <= time:
                start = reset.window.hi
        return start

    def registers_at(self, time):
        registers = m.RegisterFile(self.channels)
        start = self.epoch_start(time)
        for t, address, data in sorted(self.writes, key=lambda w: w[0]):
            if start <= t <= time:
                registers.write(address, data)
        for t, channel, mask in sorted(self.mask_writes, key=lambda w: w[0]):
            if start <= t <= time:
                registers.masks[channel] = mask & ((1 << 255) - 1)
        return registers

    def register_value(self, time, address):
        registers = self.registers_at(time)
        return registers.read(address, 0)

    # lanes

    def epoch_of(self, time):
        epoch = 0
        for k, reset in enumerate(sorted(self.resets, key=lambda r: r.window.lo)):
            if time >= reset.window.hi:
                epoch = k + 1
            elif time >= reset.window.lo:
                raise ValueError(f"{self.name}: event at {time} inside a core reset")
        return epoch

    def epoch_end(self, epoch):
        resets = sorted(self.resets, key=lambda r: r.window.lo)
        return resets[epoch].window.lo if epoch < len(resets) else 1 << 40

    def lane_frames(self, tap):
        frames = sorted((f for f in self.frames if f.tap == tap), key=lambda f: f.start)
        result = []
        counts = {}
        last_threshold = {}
        for k, frame in enumerate(frames):
            epoch = self.epoch_of(frame.start)
            number = counts.get(epoch, 0)
            counts[epoch] = number + 1
            registers = self.registers_at(frame.start)
            threshold = registers.values["EDGE_THRESHOLD"]
            tap_frame = TapFrame(frame, number, epoch, frame.start,
                                 edge_threshold=threshold)
            tap_frame.threshold_changed = (threshold != last_threshold.get(epoch, 64))
            last_threshold[epoch] = threshold
            columns, lines, error = frame.geometry()
            tap_frame.geometry = (columns, lines)
            tap_frame.error = error
            following = frames[k + 1].start if k + 1 < len(frames) else None
            if following is not None and following <= frame.end_of_beats():
                raise ValueError(f"{self.name}: tap {tap} frames overlap at {following}")
            reset_cut = self.epoch_end(epoch)
            if following is not None and self.epoch_of(following) != epoch:
                following = None
            drain = 54 * max(columns, 1)
            cut = result[-1] if result else None
            if frame.has_eof:
                eof = frame.end_of_beats()
                if eof >= reset_cut:
                    result.append(tap_frame)
                    continue
                tap_frame.ended = True
                blank = None if following is None else following - eof
                if (frame.lines == 1 and frame.line_beats(0) == 1 and cut is not None
                        and cut.truncated and cut.end.lo == frame.start):
                    # sof and eof on one beat: the truncation goes first, this end a round later
                    tap_frame.cuts_open = True
                    tap_frame.late = False
                    tap_frame.end = Interval(cut.end.lo + 1, cut.end.hi + 60)
                elif blank is None or blank >= drain + 80:
                    tap_frame.late = False
                    tap_frame.end = Interval(eof + 17, eof + drain + 135)
                elif blank <= 2 and columns == 0:
                    # a frame with no block column sends its end at once, never late
                    tap_frame.late = False
                    tap_frame.end = Interval(eof + 17, eof + drain + 135)
                elif blank <= 2:
                    # the drain can overlap the last flushes, so only back-to-back frames are surely late
                    tap_frame.late = True
                    tap_frame.end = Interval(following, following + frame.line_cycles(0) + 260)
                else:
                    tap_frame.late = None
                    tap_frame.end = Interval(eof + 17, following + frame.line_cycles(0) + 260)
                if tap_frame.late is not False and frames[k + 1].line_beats(0) < 64:
                    tap_frame.blocks_lost = True
            elif following is not None:
                tap_frame.ended = True
                tap_frame.truncated = True
                # a flush still pending from the last line holds the end back by a round
                settled = max(following, frame.end_of_beats() + 80)
                tap_frame.end = Interval(following, settled + 60)
            if tap_frame.ended and tap_frame.end.lo >= reset_cut:
                tap_frame.ended = False
            result.append(tap_frame)
        return result

    def frame_signatures(self, tap_frame):
        frame = tap_frame.frame
        columns, lines = tap_frame.geometry
        if tap_frame.error or tap_frame.blocks_lost:
            return None
        if tap_frame.truncated:
            rows = frame.sent // 64
            if frame.sent % 64 < 3:
                raise ValueError(f"{self.name}: tap {frame.tap} cut too near a row boundary")
            lines = rows * 64
            if rows == 0:
                return {}
        return m.frame_signatures(frame.content, frame.seed, columns * 128, lines,
                                  tap_frame.edge_threshold)

    # watchdog

    def watchdog_expiries(self, tap, tap_frames, until):
        """Expiry times of a tap's sof watchdog, per epoch, up to `until`."""
        expiries = []
        epochs = len(self.resets) + 1
        resets = sorted(self.resets, key=lambda r: r.window.lo)
        for epoch in range(epochs):
            start = resets[epoch - 1].window.hi if epoch else 0
            end = min(self.epoch_end(epoch), until)
            cycles = self.registers_at(start + LINK_LATENCY * 4).values["WATCHDOG_CYCLES"]
            sofs = [f.sof for f in tap_frames if f.epoch == epoch]
            t = start
            for sof in sofs + [end]:
                while t + cycles < sof and t + cycles < end:
                    t += cycles
                    expiries.append((epoch, t))
                t = sof
        return expiries

    # judging

    def queue_ends(self, tap, tap_frames):
        """Mark the ends that the sum memory's end queue loses, and those it holds back."""
        round_cycles = 18 * self.channels
        for epoch in sorted({f.epoch for f in tap_frames}):
            frames = [f for f in tap_frames if f.epoch == epoch]
            queue = EndQueue(frames, round_cycles)
            until = self.epoch_end(epoch)
            outcomes = [queue.run(phase, until) for phase in range(round_cycles)]
            for tap_frame in frames:
                if not tap_frame.ended:
                    continue
                fates = [outcome.get(id(tap_frame)) for outcome in outcomes]
                lost = [fate is not None and fate[0] == "lost" for fate in fates]
                if any(lost) and not all(lost):
                    # a display end may then have a verdict or not, a camera end is refused
                    if tap % 2 == 0:
                        raise ValueError(f"{self.name}: tap {tap} frame {tap_frame.number}: "
                                         "the slot phase decides whether its end is lost")
                    tap_frame.maybe_lost = True
                if all(lost):
                    tap_frame.lost = True
                    tap_frame.ended = False
                    continue
                emits = [fate[3] for fate in fates if fate is not None and fate[0] == "emit"]
                behind = any(fate is not None and fate[0] != "lost" and fate[2] for fate in fates)
                if emits:
                    tap_frame.emit = (min(emits), max(emits))
                    # only a wait behind other ends moves the lane's own end time
                    if behind and max(emits) + ARRIVAL > tap_frame.end.hi:
                        tap_frame.end = Interval(tap_frame.end.lo, max(emits) + ARRIVAL)
                        tap_frame.held = True
            # the next end that arrives shows the gap in frame numbers
            gap = False
            for tap_frame in frames:
                if tap_frame.lost:
                    gap = True
                elif tap_frame.ended:
                    tap_frame.after_loss = gap
                    gap = False

    def run(self):
        taps = {t: self.lane_frames(t) for t in range(2 * self.channels)}
        for tap, tap_frames in taps.items():
            self.queue_ends(tap, tap_frames)
        self.taps = taps
        for tap_frames in taps.values():
            for tap_frame in tap_frames:
                tap_frame.signatures = self.frame_signatures(tap_frame)
        self.verdicts = []
        for channel in range(self.channels):
            self.verdicts += self.judge_channel(channel, taps[2 * channel], taps[2 * channel + 1])
        self.verdicts.sort(key=lambda v: v.judged.lo)
        # the testbench takes a packet whose last word is the abort word as cut
        for verdict in self.verdicts:
            if verdict.words[3] == m.ABORT_WORD and not verdict.lost:
                raise ValueError(f"{self.name}: channel {verdict.channel} verdict ends in the "
                                 "abort word")
        self.mark_droppable()
        self.add_alarm_checks()
        return self.verdicts

    def judge_channel(self, channel, cameras, displays):
        events = []
        for display in displays:
            frame = display.frame
            registers = self.registers_at(display.sof)
            guard = registers.guard_lines()
            eols = frame.eol_times()
            if len(eols) >= guard:
                display.decision = eols[guard - 1]
            elif frame.has_eof:
                display.decision = eols[-1]
            display.mask = registers.masks[channel]
            display.block_threshold = registers.values["BLOCK_THRESHOLD"]
            if display.decision is not None:
                display.paired = self.pairing(display, cameras)
            if display.ended:
                events.append((display.end.lo, "frame", display))
        expiries = self.watchdog_expiries(2 * channel + 1, displays, self.end_time)
        for epoch, t in expiries:
            events.append((t, "watchdog", (epoch, t)))
        camera_expiries = self.watchdog_expiries(2 * channel, cameras, self.end_time)
        if (expiries or camera_expiries) and self.ever_disabled(channel):
            raise ValueError(f"{self.name}: channel {channel} is disabled in a run with watchdogs")
        events.sort(key=lambda e: e[0])

        verdicts = []
        states = {epoch: [m.ChannelJudge()] for epoch in range(len(self.resets) + 1)}
        previous_paired = {}
        previous_judged = {}
        end_numbers = {}
        for _, kind, item in events:
            if kind == "watchdog":
                epoch, t = item
                shown = [d for d in displays if d.epoch == epoch and d.sof <= t]
                if not shown:
                    raise ValueError(f"{self.name}: display watchdog before any display frame")
                words = m.watchdog_words(channel, shown[-1].number)
                masks = [FULL, 0x00FFFFFF, FULL, FULL]
                judged = Interval(t - 20, t + 40)
                verdicts.append(Verdict(channel, words, masks, judged, watchdog=True, epoch=epoch))
                # the next verdicts may or may not count this one as incomplete
                new_states = []
                for state in states[epoch]:
                    new_states.append(state)
                    counted = copy.deepcopy(state)
                    counted.previous_complete = False
                    counted.incomplete_run += 1
                    new_states.append(counted)
                states[epoch] = dedupe(new_states)
                previous_judged[epoch] = judged
                continue
            display = item
            epoch = display.epoch
            verdict, new_states = self.judge_display(
                channel, display, cameras, camera_expiries, states[epoch],
                previous_paired.get(epoch, ["none"]), previous_judged.get(epoch))
            verdict.epoch = epoch
            self.check_records(display, displays, verdict.judged)

            # the gap in frame numbers since the channel's last display end, enabled or not
            last = end_numbers.get(epoch)
            end_numbers[epoch] = display.number
            lost = [d for d in displays if d.epoch == epoch and d.lost and last is not None
                    and last < d.number < display.number]
            previous_judged[epoch] = verdict.judged
            if not self.enabled_during(channel, verdict.judged):
                if display.maybe_lost:
                    raise ValueError(f"{self.name}: display frame {display.number} may be lost "
                                     "on a disabled channel")
                continue

            if display.maybe_lost:
                # the next verdicts follow this one or the one before it
                verdict.droppable = True
                states[epoch] = dedupe(states[epoch] + new_states)
                options = previous_paired.get(epoch, ["none"]) + [display.paired]
                previous_paired[epoch] = list({id(p): p for p in options}.values())
            else:
                states[epoch] = new_states
                previous_paired[epoch] = [display.paired]
            for missing in lost:
                words = m.verdict_words(channel, missing.number, 0, 0, 0, 0, 0, 0, 0, 0)
                verdicts.append(Verdict(channel, words, [FULL] * 4, verdict.judged,
                                        droppable=True, lost=True, epoch=epoch))
            verdict.words[1] |= min(len(lost), 255) << 24
            verdicts.append(verdict)
        return verdicts

    def pairing(self, display, cameras):
        paired = None
        for camera in cameras:
            if camera.epoch == display.epoch and camera.sof <= display.decision:
                paired = camera
        return paired

    def check_records(self, display, displays, judged):
        """Refuse a frame whose pairing or mask record takes other values before its verdict."""
        for other in displays:
            if other.epoch != display.epoch or other.number <= display.number:
                continue
            ahead = other.number - display.number
            if (ahead % 4 == 0 and other.decision is not None and other.decision <= judged.hi
                    and other.paired is not display.paired):
                raise ValueError(f"{self.name}: display frame {display.number} of tap "
                                 f"{display.frame.tap} loses its pairing to frame {other.number}")
            if (ahead % 2 == 0 and other.sof <= judged.hi and display.signatures
                    and (other.mask, other.block_threshold)
                    != (display.mask, display.block_threshold)):
                raise ValueError(f"{self.name}: display frame {display.number} of tap "
                                 f"{display.frame.tap} loses its mask to frame {other.number}")

    def enable_writes(self, channel):
        return [(t, (data >> channel) & 1) for t, address, data in self.writes if address == 0x1]

    def ever_disabled(self, channel):
        return any(not bit for _, bit in self.enable_writes(channel))

    def enabled_during(self, channel, window):
        """The channel's enable over a window; a write that may land inside it is refused."""
        enabled = (self.registers_at(window.lo).values["CHANNEL_ENABLE"] >> channel) & 1
        for t, bit in self.enable_writes(channel):
            if window.lo < t <= window.hi + LINK_LATENCY and bit != enabled:
                raise ValueError(f"{self.name}: channel {channel} enable changes near a verdict "
                                 f"judged at {window.lo}..{window.hi}")
        return bool(enabled)

    def judge_display(self, channel, display, cameras, camera_expiries, states,
                      previous_paired, previous_judged):
        frame = display.frame
        late_fuzz = frame.line_cycles(0) + 260
        if display.truncated or display.cuts_open:
            judged = Interval(display.end.lo, display.end.hi)
        elif display.late is False:
            columns = max(display.geometry[0], 1)
            judged = Interval(frame.end_of_beats() + 17, frame.end_of_beats() + 54 * columns + 200)
        else:
            judged = Interval(frame.end_of_beats() + 17, display.end.hi + late_fuzz)
        if display.held:
            judged = Interval(judged.lo, max(judged.hi, display.end.hi + JUDGE_SLACK))
        epoch_cameras = [c for c in cameras if c.epoch == display.epoch]
        if display.decision is None:
            raise ValueError(f"{self.name}: display frame {display.number} has no pairing decision")
        paired = None
        for camera in epoch_cameras:
            if camera.sof <= display.decision:
                paired = camera
        display.paired = paired

        # camera events that the judging may or may not see yet
        uncertain = []
        for camera in epoch_cameras:
            if camera.ended and not camera.end.before(judged) and not camera.end.after(judged):
                uncertain.append(("end", camera))
        for epoch, t in camera_expiries:
            if epoch == display.epoch:
                window = Interval(t - 20, t + 40)
                if not window.before(judged) and not window.after(judged):
                    uncertain.append(("expiry", t))
        if len(uncertain) > 3:
            raise ValueError(f"{self.name}: too many uncertain events at display {display.number}")

        outcomes = []
        new_states = []
        for chosen in itertools.product([False, True], repeat=len(uncertain)):
            seen = {id(item): c for (kind, item), c in zip(uncertain, chosen) if kind == "end"}
            seen_expiry = {item: c for (kind, item), c in zip(uncertain, chosen) if kind == "expiry"}

            def ended(camera):
                if not camera.ended:
                    return False
                if id(camera) in seen:
                    return seen[id(camera)]
                return camera.end.before(judged)

            def expired(t):
                if t in seen_expiry:
                    return seen_expiry[t]
                return Interval(t - 20, t + 40).before(judged)

            for state, previous in itertools.product(states, previous_paired):
                state = copy.deepcopy(state)
                words, masks = self.judge_once(channel, display, epoch_cameras, paired, state,
                                               ended, expired, camera_expiries, judged,
                                               previous, previous_judged)
                outcomes.append((words, masks))
                new_states.append(state)

        words, masks = outcomes[0]
        masks = list(masks)
        for other, other_masks in outcomes[1:]:
            for k in range(4):
                masks[k] &= other_masks[k] & ~(words[k] ^ other[k]) & FULL
        deadline = 0
        return Verdict(channel, words, masks, judged, deadline=deadline), dedupe(new_states)

    def judge_once(self, channel, display, cameras, paired, state, ended, expired,
                   camera_expiries, judged, previous_paired, previous_judged):
        frame = display.frame
        settings = self.registers_at(judged.lo).settings()
        masks = [FULL, FULL, FULL, FULL]

        # restarts seen at judging time
        restart = -1
        previous = None
        for camera in cameras:
            if camera.threshold_changed and camera.sof <= judged.hi:
                restart = max(restart, camera.sof)
            if previous is not None and camera.shape != previous.shape and ended(camera):
                restart = max(restart, camera.sof)
            # the frame that cuts a camera frame is the first valid one
            if ended(camera) and camera.truncated:
                restart = max(restart, camera.end.lo)
            elif ended(camera) and camera.error:
                restart = max(restart, camera.end.hi)
            # lost ends act as an error end just before this one, which disarms a lost armed frame
            if ended(camera) and camera.after_loss:
                restart = max(restart, camera.sof)
            if not camera.lost:
                previous = camera

        def valid(camera):
            return (ended(camera) and not camera.truncated and not camera.error
                    and camera.sof >= restart)

        candidates = []
        unknown_scores = display.error or display.signatures is None
        for d in range(1, 6):
            camera = None
            if paired is not None and paired.number - d >= 0:
                matches = [c for c in cameras if c.number == paired.number - d]
                camera = matches[0] if matches else None
            if camera is None or not valid(camera):
                candidates.append(None)
                continue
            if camera.shape != display.shape and not display.truncated:
                unknown_scores = True
            if camera.signatures is None:
                unknown_scores = True
            elif display.signatures is not None and any(b not in camera.signatures
                                                        for b in display.signatures):
                unknown_scores = True
            candidates.append(camera.signatures)

        if unknown_scores:
            fake = {b: 0 for b in (display.signatures or {})}
            candidates = [None if c is None else fake for c in candidates]
            display_signatures = fake
        else:
            display_signatures = display.signatures
        blocks, checksum, results = m.score_frame(display_signatures, candidates,
                                                  display.mask, display.block_threshold)

        camera_stalled = False
        camera_tap_expiries = [t for epoch, t in camera_expiries if epoch == display.epoch]
        for t in camera_tap_expiries:
            if expired(t):
                later_sofs = [c for c in cameras if t < c.sof <= judged.lo]
                if not later_sofs:
                    camera_stalled = True
        same_pair = (paired is not None and previous_paired is not None
                     and previous_paired != "none" and paired is previous_paired)
        stalled = camera_stalled or same_pair

        geometry = display.error
        last_valid = None
        for camera in cameras:
            if ended(camera) and not camera.truncated and not camera.error:
                last_valid = camera
        if last_valid is not None and last_valid.shape != display.shape:
            geometry = True
        geometry_unknown = False
        for camera in cameras:
            if (camera.error or camera.after_loss) and ended(camera):
                if previous_judged is None or camera.end.after(previous_judged):
                    geometry = True
                elif not camera.end.before(previous_judged):
                    geometry_unknown = True

        flags, valid_bits, delay, score, mismatched = state.judge(
            results, checksum, settings, stalled=stalled, geometry=geometry,
            late=bool(display.late), truncated=display.truncated)
        words = m.verdict_words(channel, display.number, flags, 0, valid_bits, delay, blocks,
                                mismatched, score, checksum)
        if display.late is None:
            masks[0] &= ~m.FLAG_LATE
        if paired is None:
            masks[0] &= ~m.FLAG_STALLED
        if display.truncated or (geometry_unknown and not geometry):
            masks[0] &= ~m.FLAG_GEOMETRY
        if unknown_scores:
            masks[0] &= ~(m.FLAG_NO_MATCH | m.FLAG_OVER_DELAY | m.FLAG_FROZEN)
            masks[1] &= 0x00F80000
            masks[2] = 0
            masks[3] = 0
            state.previous_checksum = "unknown"
            state.frozen = False
        masks[1] &= 0x00FFFFFF
        return words, masks

    # link drops and alarm

    def mark_droppable(self):
        for verdict in self.verdicts:
            for window in self.link_down + self.ready_low:
                if not verdict.judged.before(window) and not verdict.judged.after(window):
                    verdict.droppable = True
            if verdict.judged.hi + 400 > self.end_time:
                verdict.droppable = True
        self.verdicts = [v for v in self.verdicts
                         if v.judged.lo < self.end_time]

        # The dropped field is fixed while the channel's count is known. A verdict that surely
        # went out clears the count, and one that the link surely refused passes its field on,
        # plus one. A core reset clears the count, and a verdict that may or may not have gone
        # out leaves it unknown.
        for channel in range(self.channels):
            count = 0
            epoch = None
            for verdict in self.verdicts:
                if verdict.channel != channel or verdict.lost:
                    continue
                if verdict.epoch != epoch:
                    count, epoch = 0, verdict.epoch
                field = None
                if count is not None:
                    field = min(count + (verdict.words[1] >> 24), 255)
                    verdict.words[1] = (verdict.words[1] & 0x00FFFFFF) | field << 24
                    verdict.masks[1] |= 0xFF000000
                refused = any(r.lo <= verdict.judged.lo and verdict.judged.hi <= r.hi
                              for r in self.link_refused)
                if refused:
                    assert verdict.droppable
                    count = None if field is None else min(field + 1, 255)
                elif verdict.droppable:
                    count = None
                else:
                    count = 0

    def alarm_at(self, time):
        """Expected alarm pin at `time`, or None when it is not fixed."""
        epoch_start = self.epoch_start(time)
        for reset in self.resets:
            if reset.window.lo - 10 <= time <= reset.window.hi + 10:
                return None
        registers = self.registers_at(time)
        alarm = 0
        for channel in range(self.channels):
            if not (registers.values["CHANNEL_ENABLE"] >> channel) & 1:
                continue
            latest = None
            for verdict in self.verdicts:
                if (verdict.channel != channel or verdict.lost
                        or verdict.judged.hi + 4 < epoch_start):
                    continue
                if verdict.judged.lo <= time <= verdict.judged.hi + 4:
                    return None
                if verdict.judged.hi + 4 < time:
                    latest = verdict
            if latest is None:
                continue
            certain = latest.masks[0] & m.ALARM_FLAGS
            if latest.words[0] & certain:
                alarm = 1
            elif certain != m.ALARM_FLAGS:
                return None
        return alarm

    def add_alarm_checks(self):
        for time in sorted(self.alarm_times):
            expected = self.alarm_at(time)
            if expected is not None:
                self.command(time, OP_ALARM, expected)

    # files

    def records(self):
        frames = sorted(self.frames, key=lambda f: (f.start, f.tap))
        commands = sorted(self.commands, key=lambda c: c.time)
        return frames, commands


def dedupe(states):
    unique = {}
    for state in states:
        key = (state.previous_complete, state.previous_checksum, state.frozen,
               state.incomplete_run)
        unique.setdefault(key, state)
    return list(unique.values())
