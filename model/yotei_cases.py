"""Cases of the top-level testbench, built on the reference model."""

import math
import os

from yotei_model import (CTRL_ADAPT_EN, CTRL_ENABLE, CTRL_LEAD_ROW, CTRL_LOOP_EN, DRAIN_CYCLES, ONE,
                         REG_BIN_SHIFT, REG_CAL, REG_CTRL, REG_DELAY, REG_ID, REG_LMS_SHIFT, REG_LOOP,
                         REG_MSE, REG_MSE_ALARM, REG_MSE_LIMIT, REG_MSE_WINDOW, REG_TARGET, REG_WIN_ADDR,
                         REG_WIN_DATA, OP_STREAM, TAPS, Script, bus_word, clamp, write_lines)
from yotei_channel import Random, Track, equalizer

TARGET = 64
NOISE = 300
BIN_SHIFT = 9
SERVO_START = 0x6000
SERVO_STEP = 0x200
KP_SHIFT = 3
KI_SHIFT = 8
SETTLE = 80
JUMP = 1 << 22
GROUPS_OFFSETS = 1600


def calibration(track):
    if track == 0:
        return -32768
    if track == 15:
        return 32767
    return (track - 8) * 1024 + 256


def bin_of(position, track):
    return clamp((position + calibration(track)) >> BIN_SHIFT, 0, 63)


def channels(seed, offsets=None, phases=True):
    tracks = []
    for track in range(16):
        random = Random(seed, track)
        responses = [[random.between(0, 10), random.between(46, 58), random.between(8, 24),
                      random.between(0, 8)],
                     [random.between(0, 6), random.between(6, 18), random.between(42, 54),
                      random.between(10, 22), random.between(0, 8)]]
        phase = random.between(1 << 20, 6 << 20) if phases else 0
        offset = offsets[track] if offsets else 0
        tracks.append(Track(hash_seed(seed, track), responses, offset, phase, NOISE))
    return tracks


def hash_seed(seed, track):
    return Random(seed, track, 99).next()


def right_weights(track):
    weights, delay, mse = equalizer(track.responses, track.noise_variance() + 4.0, TARGET, TAPS)
    return weights


# Script pieces

def configure(script, delay, lms_shift, window):
    script.idle(32)
    script.read(REG_ID)
    script.write(REG_CTRL, 0)
    script.write(REG_DELAY, delay)
    script.write(REG_TARGET, TARGET)
    script.write(REG_LMS_SHIFT, lms_shift)
    script.write(REG_LOOP, (KI_SHIFT << 8) | KP_SHIFT)
    script.write(REG_BIN_SHIFT, BIN_SHIFT)
    script.write(REG_MSE_WINDOW, window)
    for track in range(16):
        script.write(REG_CAL + 4 * track, calibration(track) & 0xFFFF)


def enable(script, ctrl):
    script.write(REG_CTRL, ctrl | CTRL_ENABLE)
    script.idle(16)


def disable(script, ctrl):
    script.idle(DRAIN_CYCLES)
    script.write(REG_CTRL, ctrl & ~CTRL_ENABLE)
    script.idle(DRAIN_CYCLES)


def group_cycles(tracks, time, delay, lead_row, servo=None, servo_phase=0):
    cycles = []
    for phase in range(4):
        data = 0
        for lane in range(4):
            track = tracks[4 * phase + lane]
            rows = [0, 0]
            rows[lead_row] = track.sample(lead_row, time + delay)
            rows[1 - lead_row] = track.sample(1 - lead_row, time)
            data |= ((rows[0] & 0xFF) | ((rows[1] & 0xFF) << 8)) << (16 * lane)
        servo_valid = 1 if servo is not None and phase == servo_phase else 0
        cycles.append((servo_valid, servo if servo_valid else 0, 1, phase, data))
    return cycles


def gap_cycles(kind, random):
    noise = [random.next() for _ in range(4)]
    if kind == 0:
        return [(0, 0, 0, 0, 0)] * 4
    if kind == 1:
        return [(0, 0, 0 if phase == 2 else 1, phase, noise[phase]) for phase in range(4)]
    return [(0, 0, 1, phase, noise[i]) for i, phase in enumerate((0, 2, 1, 3))]


class Segment:
    """One enabled stretch of a case: streams groups and checks what the model forwarded."""

    def __init__(self, script, tracks, delay, lead_row, servo):
        self.script = script
        self.tracks = tracks
        self.delay = delay
        self.lead_row = lead_row
        self.servo = servo
        self.time = 0
        self.gaps = 0
        self.random = Random(delay, lead_row, 5)
        self.first_slot = [len(slots) for slots in script.top.slots]
        script.top.log = []
        script.stream([(1, servo, 0, 0, 0)])

    def stream(self, groups, step_at=None, step=0, gap_every=None):
        cycles = []
        for index in range(groups):
            if gap_every and self.time and self.time % gap_every == 0:
                cycles.extend(gap_cycles(self.gaps % 3, self.random))
                self.gaps += 1

            # A step sent in the last cycle before a group applies to it.
            if step_at is not None and self.time + 1 == step_at:
                self.servo += step
                group = group_cycles(self.tracks, self.time, self.delay, self.lead_row, self.servo, 3)
            elif self.time % 16 == 15:
                group = group_cycles(self.tracks, self.time, self.delay, self.lead_row, self.servo, 0)
            else:
                group = group_cycles(self.tracks, self.time, self.delay, self.lead_row)
            cycles.extend(group)
            self.time += 1
        self.script.stream(cycles)

    def check_alignment(self):
        """Both readers of every forwarded sample show the same tape time."""
        log = self.script.top.log
        if not log or log[0][0] != self.delay:
            raise RuntimeError("first forwarded group is not group D")
        for index, samples, bins in log:
            for number, track in enumerate(self.tracks):
                expected = [track.sample(0, index), track.sample(1, index)]
                if samples[number] != expected:
                    raise RuntimeError("group %d track %d is not aligned" % (index, number))
        return len(log)

    def slots(self, track):
        return self.script.top.slots[track][self.first_slot[track]:]


def decisions(track, slots, delay):
    """Lag, decision errors after SETTLE outputs, valid outputs and skipped slots."""
    valid = [slot for slot in slots if slot.y is not None]
    skipped = len(slots) - len(valid)
    best = None
    for lag in range(delay - 16, delay + 8):
        errors = sum(1 for m in range(SETTLE, len(valid)) if valid[m].d != track.symbol(m + lag))
        if best is None or errors < best[1]:
            best = (lag, errors)
    return best[0], best[1], len(valid), skipped


def skips_expected(track, slots, delay):
    """Skipped slots after SETTLE outputs, and the count that the symbol timing asks for.

    Each output is matched to the symbol whose centre lies nearest to it, so
    the expected count is the number of slots less the symbols between the
    first and the last matched output.
    """
    outputs = [i for i, slot in enumerate(slots) if slot.y is not None][SETTLE:]

    def nearest(i):
        time = ((delay + i - 3) << 24) + (slots[i].position << 4)
        k = (time - track.phase) // track.period
        return min(range(k - 2, k + 3), key=lambda j: abs(track.centre(j) - time))

    count = len(slots) - outputs[0]
    skipped = count - len(outputs)
    return skipped, count - (nearest(outputs[-1]) - nearest(outputs[0]) + 1)


# Cases

def workload():
    script = Script("workload")
    tracks = channels(11)
    delay = 37
    configure(script, delay, 5, 8)
    second = SERVO_START + SERVO_STEP
    for number, track in enumerate(tracks):
        weights = right_weights(track)
        script.load_weights(number, bin_of(SERVO_START, number), weights)
        if bin_of(second, number) != bin_of(SERVO_START, number):
            script.load_weights(number, bin_of(second, number), [w * 7 // 8 for w in weights])
    ctrl = CTRL_ADAPT_EN | CTRL_LOOP_EN
    enable(script, ctrl)

    segment = Segment(script, tracks, delay, 0, SERVO_START)
    segment.stream(60)
    script.mark(True)
    segment.stream(620, step_at=370, step=SERVO_STEP)
    script.mark(False)
    segment.stream(61)
    script.drain()
    script.idle(16)
    for track in range(16):
        script.read(REG_MSE + 4 * track)
    script.end()

    segment.check_alignment()
    for track in range(16):
        if any(slot.y is None for slot in segment.slots(track)):
            raise RuntimeError("workload has a skipped slot")
    script.figures = ["workload: %d groups at D = %d, %d words a lane, no skipped slot"
                      % (segment.time, delay, len(script.top.lanes[0]))]
    script.figures += summary(segment)
    return script


def summary(segment):
    lines = []
    for number, track in enumerate(segment.tracks):
        lag, errors, valid, skipped = decisions(track, segment.slots(number), segment.delay)
        if errors:
            lines.append("  track %d: %d decision errors after %d outputs" % (number, errors, SETTLE))
    if not lines:
        lines.append("  every track decides every symbol correctly after %d outputs" % SETTLE)
    return lines


def converge_run(lms_sign):
    script = Script("converge", lms_sign)
    tracks = channels(23, phases=False)
    configure(script, 4, 4, 5)
    for number, track in enumerate(tracks):
        weights = right_weights(track)
        start = list(weights)
        for reader in range(2):
            main = max(range(TAPS * reader, TAPS * reader + TAPS), key=lambda i: abs(weights[i]))
            start[main] = weights[main] * 3 // 4
        script.load_weights(number, bin_of(SERVO_START, number), start)
    ctrl = CTRL_ADAPT_EN
    enable(script, ctrl)
    segment = Segment(script, tracks, 4, 0, SERVO_START)
    segment.stream(504)
    script.drain()
    return script, segment


def mse_windows(segment, window_samples):
    """Sum of e^2 over consecutive windows of each track."""
    windows = []
    for number in range(16):
        errors = [slot.error * slot.error for slot in segment.slots(number) if slot.y is not None]
        windows.append([sum(errors[i:i + window_samples])
                        for i in range(0, len(errors) - window_samples + 1, window_samples)])
    return windows


def converge():
    limit = 1024
    script, segment = converge_run(-1)
    windows = mse_windows(segment, 32)
    count = min(len(w) for w in windows)
    below = next(i for i in range(count) if all(max(w[i:count]) < limit for w in windows))
    pairs = 16 * (below + 1)
    first = max(w[0] for w in windows)
    last = max(w[count - 1] for w in windows)

    _, flipped_segment = converge_run(1)
    flipped_windows = mse_windows(flipped_segment, 32)
    flipped_last = min(w[count - 1] for w in flipped_windows)
    flipped_below = sum(1 for w in flipped_windows for value in w if value < limit)
    if flipped_below:
        raise RuntimeError("converge: the flipped LMS sign also reaches the limit")

    script.idle(16)
    for track in range(16):
        script.read(REG_MSE + 4 * track)
    disable(script, CTRL_ADAPT_EN)
    for track in (0, 5, 10, 15):
        for tap in range(2 * TAPS):
            script.write(REG_WIN_ADDR, ((track % 4) << 12) | ((track // 4) << 10)
                         | (bin_of(SERVO_START, track) << 4) | tap)
            script.read(REG_WIN_DATA)
    script.end()
    segment.check_alignment()
    script.limit = limit
    script.pairs = pairs
    script.figures = [
        "converge: MSE over 32 samples below %d on every track within %d pairs "
        "(worst track %d in the first window, %d in the last)" % (limit, pairs, first, last),
        "converge with w += delta: no window of any track below %d, best track %d in the last window"
        % (limit, flipped_last)]
    script.figures += summary(segment)
    return script


OFFSET_TRACK = 15


def offsets():
    delay = 12
    spread = [-(5000 * (14 - track)) // 14 for track in range(15)] + [-4000]

    def build(jump_symbol, jump):
        script = Script("offsets")
        tracks = channels(37, spread)
        directed = tracks[OFFSET_TRACK]
        tracks[OFFSET_TRACK] = Track(directed.seed, directed.responses, spread[OFFSET_TRACK],
                                     directed.phase, NOISE, jump_symbol, jump)
        configure(script, delay, 5, 8)
        for number, track in enumerate(tracks):
            script.load_weights(number, bin_of(SERVO_START, number), right_weights(track))
        enable(script, CTRL_LOOP_EN)
        segment = Segment(script, tracks, delay, 0, SERVO_START)
        segment.stream(GROUPS_OFFSETS)
        script.drain()
        script.end()
        return script, segment

    # The directed track's symbols jump early just after its second skip, so
    # the loop corrects negatively right after the skip.
    script, segment = build(None, 0)
    slots = segment.slots(OFFSET_TRACK)
    skip = [i for i, slot in enumerate(slots) if slot.y is None][1]
    time = delay + skip
    directed = segment.tracks[OFFSET_TRACK]
    jump_symbol = next(k for k in range(4000) if directed.centre(k) > (time + 1) << 24)
    script, segment = build(jump_symbol, JUMP)
    segment.check_alignment()

    figures = ["offsets: %d groups at D = %d, loop on, adaptation off" % (GROUPS_OFFSETS, delay),
               "  track  offset  slots  valid  skipped  nominal  settled  expected  lag  errors"]
    for number, track in enumerate(segment.tracks):
        lag, errors, valid, skipped = decisions(track, segment.slots(number), segment.delay)
        count = len(segment.slots(number))
        nominal = -count * spread[number] / 1000000.0
        settled, expected = skips_expected(track, segment.slots(number), delay)
        figures.append("  %5d  %6d  %5d  %5d  %7d  %7.1f  %7d  %8d  %3d  %6d"
                       % (number, spread[number], count, valid, skipped, nominal, settled, expected, lag, errors))
        if errors or settled != expected:
            raise RuntimeError("offsets: track %d slips" % number)

    slots = segment.slots(OFFSET_TRACK)
    if slots[skip].y is not None:
        raise RuntimeError("offsets: the directed skip moved")
    corrections = [slots[i + 1].position - slots[i].position
                   for i in range(skip + 1, skip + 41)
                   if i % 2 == 0 and slots[i].y is not None and slots[i + 1].y is not None]
    lowest = min(slot.position for slot in slots[skip + 1:skip + 41])
    figures.append("  directed track %d: skip at p = %.4f, then p = %.4f, most negative correction %.4f "
                   "a symbol, lowest p %.4f, decisions still match"
                   % (OFFSET_TRACK, slots[skip].position / ONE, slots[skip + 1].position / ONE,
                      min(corrections) / ONE, lowest / ONE))
    script.figures = figures
    return script


def delays():
    script = Script("delays")
    tracks = channels(41)
    configure(script, 0, 5, 8)
    for number, track in enumerate(tracks):
        script.load_weights(number, bin_of(SERVO_START, number), right_weights(track))
    ctrl = CTRL_ADAPT_EN | CTRL_LOOP_EN
    figures = []
    for delay, groups in ((0, 120), (1, 121), (255, 375)):
        if delay:
            disable(script, ctrl)
            script.write(REG_DELAY, delay)
        enable(script, ctrl)
        segment = Segment(script, tracks, delay, 0, SERVO_START)
        segment.stream(groups)
        forwarded = segment.check_alignment()
        figures.append("delays: D = %d, %d groups, %d forwarded, first at group %d, both readers aligned"
                       % (delay, groups, forwarded, delay))
        figures += summary(segment)
    script.drain()
    script.read(REG_DELAY)
    script.end()
    script.figures = figures
    return script


def gaps():
    script = Script("gaps")
    tracks = channels(53)
    configure(script, 0, 5, 8)
    for number, track in enumerate(tracks):
        script.load_weights(number, bin_of(SERVO_START, number), right_weights(track))
    ctrl = CTRL_ADAPT_EN | CTRL_LOOP_EN
    figures = []
    for delay, groups in ((0, 250), (200, 320), (255, 355)):
        if delay:
            disable(script, ctrl)
            script.write(REG_DELAY, delay)
        enable(script, ctrl)
        segment = Segment(script, tracks, delay, 0, SERVO_START)
        segment.stream(groups, gap_every=100)
        forwarded = segment.check_alignment()
        indices = [entry[0] for entry in script.top.log]
        if indices != list(range(delay, groups)):
            raise RuntimeError("gaps: forwarded groups are not contiguous")
        figures.append("gaps: D = %d, %d groups and %d gaps, %d forwarded without a break, aligned"
                       % (delay, groups, segment.gaps, forwarded))
        figures += summary(segment)
    script.drain()
    script.end()
    script.figures = figures
    return script


def rowswap():
    script = Script("rowswap")
    tracks = channels(67)
    delay = 20
    configure(script, delay, 5, 8)
    for number, track in enumerate(tracks):
        script.load_weights(number, bin_of(SERVO_START, number), right_weights(track))
    ctrl = CTRL_ADAPT_EN | CTRL_LOOP_EN
    enable(script, ctrl)
    segment = Segment(script, tracks, delay, 0, SERVO_START)
    segment.stream(151)
    first = segment.check_alignment()
    pending = script.top.pending is not None
    disable(script, ctrl)

    script.write(REG_CTRL, ctrl | CTRL_LEAD_ROW)
    enable(script, ctrl | CTRL_LEAD_ROW)
    segment = Segment(script, tracks, delay, 1, SERVO_START)
    segment.stream(100)
    script.write_refused(REG_CTRL, ctrl | CTRL_ENABLE)
    script.read(REG_CTRL)
    segment.stream(100)
    second = segment.check_alignment()
    script.drain()
    script.end()
    script.figures = ["rowswap: LEAD_ROW 0 for 151 groups (%d forwarded, last frame %s and dropped at disable), "
                      "LEAD_ROW 1 for 200 groups (%d forwarded), first output after D + 1 = %d groups"
                      % (first, "partial" if pending else "complete", second, delay + 1)]
    script.figures += summary(segment)
    return script


def skips():
    script = Script("skips")
    delay = 5
    groups = 600
    spread = [-(3000 + 400 * track) for track in range(16)]
    tracks = channels(79, spread)
    configure(script, delay, 5, 6)
    for number, track in enumerate(tracks):
        script.load_weights(number, bin_of(SERVO_START, number), right_weights(track))
    enable(script, CTRL_ADAPT_EN | CTRL_LOOP_EN)
    segment = Segment(script, tracks, delay, 0, SERVO_START)
    segment.stream(groups)
    script.drain()
    script.idle(16)
    for track in range(16):
        script.read(REG_MSE + 4 * track)
    script.end()
    segment.check_alignment()

    # Every partition must skip sample A of some pair and sample B of another,
    # so that the gradient masking of both slots is exercised.
    figures = ["skips: %d groups at D = %d, rate offsets from %.2f%% to %.2f%%, loop and adaptation on"
               % (groups, delay, spread[0] / 10000.0, spread[15] / 10000.0),
               "  partition  skipped A  skipped B"]
    for partition in range(4):
        skipped = [0, 0]
        for track in range(partition, 16, 4):
            for index, slot in enumerate(segment.slots(track)):
                if slot.y is None:
                    skipped[index % 2] += 1
        figures.append("  %9d  %9d  %9d" % (partition, skipped[0], skipped[1]))
        if not all(skipped):
            raise RuntimeError("skips: partition %d skips only one sample of its pairs" % partition)
    script.figures = figures + summary(segment)
    return script


# Row switch
# Every track sits in bin 0, where row 0 tap 0 is 1.0, or in bin 1, where
# row 1 tap 0 is 1.0, and every other weight is 0. With both loops off p
# stays 0, so each output is the weighted row's sample from three groups
# earlier. Row-0 samples are positive and row-1 samples negative, so a
# sample split by the old row choice comes out with the wrong sign. At
# D > 0 a split group reaches the partitions only through its stored
# leading row, so those sessions use bin 1.

SWITCH_LEAD = 40
SWITCH_SETTLE = 24
SWITCH_FRAMES = 4
SWITCH_SESSIONS = ((0, 0, range(16, 40)), (3, 0x8000, range(24, 36)))

# Script command: a write served during the next stream, presented in the
# stream cycle that the stream command gives in its address field
OP_POST = 9


def stream_with_write(script, cycles, start, address, data):
    """Streams cycles with a register write presented start cycles in.

    The model takes the write before the first cycle, so the stream has to
    give the same output whichever group the write lands in.
    """
    if not script.top.write(address, data):
        raise RuntimeError("%s: write of 0x%03x would be refused" % (script.name, address))
    script.command(OP_POST, address, data)
    for cycle in cycles:
        script.top.cycle(*cycle)
        script.stream_lines.append(bus_word(*cycle))
    script.command(OP_STREAM, start, len(cycles))
    script.cycles += len(cycles)


def switch_group():
    cycles = []
    for phase in range(4):
        data = 0
        for lane in range(4):
            track = 4 * phase + lane
            data |= ((3 + 7 * track) | ((-(6 + 5 * track) & 0xFF) << 8)) << (16 * lane)
        cycles.append((0, 0, 1, phase, data))
    return cycles


def rowswitch():
    script = Script("rowswitch")
    script.idle(32)
    script.read(REG_ID)
    script.write(REG_CTRL, 0)
    for register in (REG_DELAY, REG_TARGET, REG_LMS_SHIFT, REG_LOOP):
        script.write(register, 0)
    script.write(REG_BIN_SHIFT, 15)
    for track in range(16):
        script.write(REG_CAL + 4 * track, 0)
        script.load_weights(track, 0, [1024] + [0] * (2 * TAPS - 1))
        script.load_weights(track, 1, [0] * TAPS + [1024] + [0] * (TAPS - 1))

    # One group G alone, then D + 2 x SWITCH_FRAMES copies of it. G is
    # forwarded or not depending on where the enable lands. Either way the
    # same frames come out, because with G forwarded the last copy is left
    # without its B and dropped at the disable.
    group = switch_group()
    idle = (0, 0, 0, 0, 0)
    figures = []
    delay = 0
    for new_delay, servo, starts in SWITCH_SESSIONS:
        if new_delay != delay:
            delay = new_delay
            script.write(REG_DELAY, delay)
        groups = 2 * SWITCH_FRAMES + delay
        for start in starts:
            first = [len(words) for words in script.top.lanes]
            cycles = [(1, servo, 0, 0, 0)] + [idle] * (SWITCH_LEAD - 1) + group + [idle] * SWITCH_SETTLE
            cycles += group * groups
            stream_with_write(script, cycles, start, REG_CTRL, CTRL_ENABLE | CTRL_LEAD_ROW)
            disable(script, CTRL_LEAD_ROW)
            script.write(REG_CTRL, 0)
            for lane, words in enumerate(script.top.lanes):
                new = words[first[lane]:]
                if len(new) != 8 * SWITCH_FRAMES:
                    raise RuntimeError("rowswitch: lane %d gives %d words" % (lane, len(new)))
                for word in new:
                    sample = word & 0xFF
                    if sample and (sample >= 0x80) != (servo != 0):
                        raise RuntimeError("rowswitch: lane %d word %03x has the wrong sign" % (lane, word))
        figures.append("rowswitch: D = %d, bin %d, enable with LEAD_ROW written %d to %d cycles before G, "
                       "%d frames a session" % (delay, servo >> 15, SWITCH_LEAD - starts[-1], SWITCH_LEAD - starts[0],
                                                SWITCH_FRAMES))
    script.end()
    script.figures = figures
    return script


# Odd gaps
# Low cycles after a group make the frames arrive an odd number of cycles
# apart, while the partitions read and write back coefficient words on
# alternate cycles.

def spaced_stream(segment, gaps):
    cycles = []
    for gap in gaps:
        cycles.extend(group_cycles(segment.tracks, segment.time, segment.delay, segment.lead_row))
        cycles.extend([(0, 0, 0, 0, 0)] * gap)
        segment.time += 1
    segment.script.stream(cycles)


def read_words(script):
    for number in range(16):
        for tap in range(2 * TAPS):
            script.write(REG_WIN_ADDR, ((number % 4) << 12) | ((number // 4) << 10)
                         | (bin_of(SERVO_START, number) << 4) | tap)
            script.read(REG_WIN_DATA)


def oddgaps():
    script = Script("oddgaps")
    tracks = channels(89)
    configure(script, 0, 3, 8)
    for number, track in enumerate(tracks):
        script.load_weights(number, bin_of(SERVO_START, number), right_weights(track))
    figures = []

    # Two frames with one low cycle between them. The tap lines start from
    # the cleared history, so the first two frames leave the weights as
    # they were, and two more frames go first.
    enable(script, CTRL_ADAPT_EN)
    segment = Segment(script, tracks, 0, 0, SERVO_START)
    spaced_stream(segment, [0, 0, 0, 0, 0, 1, 0, 0])
    disable(script, CTRL_ADAPT_EN)
    read_words(script)
    figures.append("oddgaps: four frames, the last two one low cycle apart, then every weight read back")

    # One low cycle after every frame, then 0 to 3 after every group
    random = Random(89, 4)
    gaps = [0, 1] * 40 + [random.below(4) for _ in range(640)]
    enable(script, CTRL_ADAPT_EN)
    segment = Segment(script, tracks, 0, 0, SERVO_START)
    spaced_stream(segment, gaps)
    disable(script, CTRL_ADAPT_EN)
    read_words(script)
    script.end()
    figures.append("oddgaps: %d groups, %d low cycles after them (%s), D = 0, LMS_SHIFT 3, adaptation on"
                   % (len(gaps), sum(gaps), ", ".join("%d x %d" % (gaps.count(gap), gap) for gap in range(4))))
    script.figures = figures
    return script


CASES = [("workload", workload,
          "sustained stream of all 16 tracks at D = 37 with one servo step, throughput window and MSE reads"),
         ("converge", converge, None),
         ("offsets", offsets,
          "rate offsets from -0.5% to 0 with the loop on and adaptation off, and a track whose skip is "
          "followed by a negative correction"),
         ("delays", delays, "D = 0, 1 and 255 in three segments"),
         ("gaps", gaps, "a gap group every 100 groups at D = 0, 200 and 255"),
         ("rowswap", rowswap, "leading row changed while idle, and refused while enabled"),
         ("skips", skips,
          "rate offsets from -0.3% to -0.9% with the loop and adaptation on, so skipped slots meet the "
          "weight update on samples A and B of every partition"),
         ("rowswitch", rowswitch,
          "ENABLE and LEAD_ROW written together while a lone group passes, at D = 0 and 3, then whole frames"),
         ("oddgaps", oddgaps,
          "adaptation at LMS_SHIFT 3 with 0 to 3 low cycles after each group, and every weight read back")]


def generate(folder):
    lines = ["Test cases", "==========", "",
             "The cases are generated by the reference model and must not be edited by hand.",
             "``python3 model/yotei_model.py generate tests/cases`` regenerates them exactly.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - case", "     - stimulus", "     - clk cycles"]
    for name, builder, text in CASES:
        script = builder()
        script.save(os.path.join(folder, name))
        for figure in script.figures:
            print(figure)
        print("%s: about %d clk cycles" % (name, script.cycles))
        if text is None:
            text = ("weights start with the main taps at 0.75 of the right value, and the MSE over 32 samples "
                    "falls below %d on every track within %d pairs" % (script.limit, script.pairs))
        lines += ["   * - %s" % name, "     - %s" % text, "     - %d" % (script.cycles // 100 * 100)]
    write_lines(os.path.join(folder, "README.rst"), lines)


# MSE alarm
# The channel is transparent: bin 0 everywhere, row 0 tap 0 at 1.0 and the
# other weights 0, TARGET 0 and both loops off. p stays 0, so each output is
# its track's row-0 sample three groups earlier and its error is that
# sample. The first three outputs after an enable come from the cleared
# history and are 0. Samples are sent negative, so that 128 fits.

ALARM_HISTORY = 3
ALARM_FULL = 128


def alarm_magnitudes(total, window):
    """Magnitudes of one window after an enable whose squares sum to total."""
    free = (1 << window) - ALARM_HISTORY
    full, rest = divmod(total, ALARM_FULL * ALARM_FULL)
    values = [ALARM_FULL] * full
    while rest:
        root = math.isqrt(rest)
        values.append(root)
        rest -= root * root
    if len(values) > free:
        raise RuntimeError("alarm: a sum of %d does not fit a window of %d samples" % (total, free))
    return values + [0] * ((1 << window) - len(values))


def alarm_groups(magnitudes):
    groups = []
    for group in range(len(magnitudes[0])):
        cycles = []
        for phase in range(4):
            data = 0
            for lane in range(4):
                data |= (-magnitudes[4 * phase + lane][group] & 0xFF) << (16 * lane)
            cycles.append((0, 0, 1, phase, data))
        groups.append(cycles)
    return groups


def stream_groups(script, groups):
    """Streams groups, with runs of one group as repeats."""
    pending = []
    index = 0
    while index < len(groups):
        end = index
        while end + 1 < len(groups) and groups[end + 1] == groups[index]:
            end += 1
        count = end - index + 1
        if count >= 4:
            if pending:
                script.stream(pending)
                pending = []
            script.repeat(groups[index], count)
        else:
            for _ in range(count):
                pending.extend(groups[index])
        index = end + 1
    if pending:
        script.stream(pending)


def alarm_session(script, magnitudes, sums):
    """One enable: stream, then every MSE register and MSE_ALARM, kept across the disable."""
    enable(script, 0)
    script.read(REG_MSE_ALARM)
    stream_groups(script, alarm_groups(magnitudes))
    script.idle(DRAIN_CYCLES)
    for track in range(16):
        if script.read(REG_MSE + 4 * track) != sums[track]:
            raise RuntimeError("alarm: track %d does not publish %d" % (track, sums[track]))
    alarm = script.read(REG_MSE_ALARM)
    disable(script, 0)
    script.read(REG_MSE_ALARM)
    script.read(REG_MSE_LIMIT)
    return alarm


def alarm():
    script = Script("alarm")
    script.idle(32)
    script.read(REG_ID)
    script.read(REG_MSE_LIMIT)
    script.read(REG_MSE_ALARM)
    script.write(REG_CTRL, 0)
    for register in (REG_DELAY, REG_TARGET, REG_LMS_SHIFT, REG_LOOP, REG_BIN_SHIFT):
        script.write(register, 0)
    for track in range(16):
        script.write(REG_CAL + 4 * track, 0)
        script.load_weights(track, 0, [1024] + [0] * (2 * TAPS - 1))
    script.stream([(1, 0, 0, 0, 0)])

    # W = 10 and L = 96: 99,327 stays clear and 99,328 sets. Bits 31..16 of
    # the limit are not written.
    window, limit = 10, 96
    script.write(REG_MSE_WINDOW, window)
    script.write(REG_MSE_LIMIT, 0xFFFF0000 | limit)
    script.read(REG_MSE_LIMIT)
    threshold = (limit << window) + (1 << window) - 1
    figures = []
    for above in (0xAAAA, 0x5555):
        sums = [threshold + 1 if above >> track & 1 else threshold for track in range(16)]
        alarm = alarm_session(script, [alarm_magnitudes(total, window) for total in sums], sums)
        figures.append("alarm: W = %d, L = %d, sums %d and %d, MSE_ALARM %04x"
                       % (window, limit, threshold, threshold + 1, alarm))
        script.write(REG_MSE_ALARM, 0xFFFF000A)
        script.read(REG_MSE_ALARM)
    script.write(REG_MSE_ALARM, 0xFFFF)
    script.read(REG_MSE_ALARM)

    # W = 0 and L = 1: e^2 = 1 stays clear and 4 sets
    script.write(REG_MSE_WINDOW, 0)
    script.write(REG_MSE_LIMIT, 1)
    levels = [2 if track % 3 == 0 else 1 for track in range(16)]
    alarm = alarm_session(script, [[level] * 8 for level in levels], [level * level for level in levels])
    figures.append("alarm: W = 0, L = 1, e^2 of 1 and 4, MSE_ALARM %04x" % alarm)
    script.write(REG_MSE_ALARM, 0xFFFF)

    # L = 0 never sets
    script.write(REG_MSE_LIMIT, 0)
    alarm = alarm_session(script, [[ALARM_FULL] * 8] * 16, [ALARM_FULL * ALARM_FULL] * 16)
    figures.append("alarm: W = 0, L = 0, e^2 of 16,384, MSE_ALARM %04x" % alarm)
    script.end()
    script.figures = figures
    return script


def generate_alarm(folder):
    script = alarm()
    command = "python3 build/yotei_top_1_1/source/model/yotei_model.py alarm tests/cases/alarm"
    script.save(folder, "generated by %s after make alarm-source, not to be edited" % command)
    for figure in script.figures:
        print(figure)
    print("alarm: about %d clk cycles" % script.cycles)
    lines = ["Alarm case", "==========", "",
             "The MSE alarm case of release 1.1 is generated by the reference model in the patched copy that",
             "``make alarm-source`` writes, and is not edited by hand. From the project's root,",
             "``%s`` regenerates it exactly." % command, "",
             ".. list-table::", "   :header-rows: 1", "", "   * - case", "     - stimulus", "     - clk cycles",
             "   * - alarm",
             "     - transparent channel, windows just above and at the threshold on alternate tracks at W = 10 "
             "and L = 96, then at W = 0 and L = 1, and L = 0, with partial clears and a limit written with "
             "bits above 15",
             "     - %d" % (script.cycles // 100 * 100)]
    write_lines(os.path.join(folder, "README.rst"), lines)
