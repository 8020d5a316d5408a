#!/usr/bin/env python3
"""Bit-exact reference model of Yotei-RDC at the ports of yotei_top and yotei_eq.

Usage:
    python3 model/yotei_model.py generate tests/cases
    python3 model/yotei_model.py alarm tests/cases/alarm
    python3 model/yotei_model.py partition-frames OUTDIR
"""

import os
import sys

ONE = 1 << 20
HALF = 1 << 19
SKIP_LIMIT = 3 << 19
TAPS = 5

REG_ID = 0x000
REG_CTRL = 0x004
REG_DELAY = 0x008
REG_STATUS = 0x00C
REG_TARGET = 0x010
REG_LMS_SHIFT = 0x014
REG_LOOP = 0x018
REG_BIN_SHIFT = 0x01C
REG_MSE_WINDOW = 0x020
REG_MBIST_CTRL = 0x024
REG_MBIST_STATUS = 0x028
REG_WIN_ADDR = 0x030
REG_WIN_DATA = 0x034
REG_MSE_LIMIT = 0x038
REG_MSE_ALARM = 0x03C
REG_CAL = 0x100
REG_MSE = 0x200
ID_VALUE = 0x59540100

CTRL_ENABLE = 1
CTRL_LEAD_ROW = 2
CTRL_ADAPT_EN = 4
CTRL_LOOP_EN = 8

OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_STREAM = 3
OP_IDLE = 4
OP_WRITE_ERR = 5
OP_DRAIN = 6
OP_MARK = 7
OP_REPEAT = 8

# Cycles that the channel needs after ENABLE falls before every partition
# reports drained. The scripts wait this long before any idle-only access.
DRAIN_CYCLES = 64


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


LAGRANGE = [(rnd(-k * (k - 64) * (k - 128), 6144),
             rnd((k + 64) * (k - 64) * (k - 128), 2048),
             rnd(-(k + 64) * k * (k - 128), 2048),
             rnd((k + 64) * k * (k - 64), 6144)) for k in range(64)]


# Partition

class TrackState:

    def __init__(self):
        self.clear()

    def clear(self):
        self.history = [[0] * 6, [0] * 6]
        self.taps = [[0] * TAPS, [0] * TAPS]
        self.position = 0
        self.freq = 0
        self.prop = 0
        self.prev_y = 0
        self.prev_d = 0


class Slot:
    """Result of one slot: y is None for a skipped slot."""

    def __init__(self, track, position, y=None, d=0, error=0, timing=0, taps=None):
        self.track = track
        self.position = position
        self.y = y
        self.d = d
        self.error = error
        self.timing = timing
        self.taps = taps

    def word(self):
        if self.y is None:
            return None
        return 0x800 | (self.track << 9) | ((1 if self.d > 0 else 0) << 8) | (self.y & 0xFF)


class Partition:
    """One yotei_eq: frames of eight samples in, detector-bus lane words out."""

    def __init__(self, index, lms_sign=-1):
        self.index = index
        self.lms_sign = lms_sign
        self.weights = {}
        self.tracks = [TrackState() for _ in range(4)]
        self.enable = False
        self.adapt_en = False
        self.loop_en = False
        self.target = 0
        self.lms_shift = 0
        self.kp_shift = 0
        self.ki_shift = 0
        self.cfg_log = []
        self.frame_log = []
        self.used = set()

    # configuration bus

    def cfg_write(self, address, data):
        self.cfg_log.append((address, data & 0xFFF))
        if address == 0x0000:
            enable = bool(data & 1)
            if enable and not self.enable:
                for state in self.tracks:
                    state.clear()
            self.enable = enable
            self.adapt_en = bool(data & 2)
            self.loop_en = bool(data & 4)
        elif address == 0x0001:
            self.target = data & 0x7F
        elif address == 0x0002:
            self.lms_shift = data & 0xF
        elif address == 0x0003:
            self.kp_shift = data & 0x1F
        elif address == 0x0004:
            self.ki_shift = data & 0x1F
        elif address & 0x1000:
            track = (address >> 10) & 3
            bin_ = (address >> 4) & 63
            tap = address & 15
            if tap < 2 * TAPS:
                self.weights.setdefault((track, bin_), [None] * (2 * TAPS))[tap] = signed(data, 12)

    def word(self, track, bin_):
        key = (track, bin_)
        if None in self.weights.get(key, [None]):
            raise RuntimeError("partition %d reads unloaded word track %d bin %d" % (self.index, track, bin_))
        return self.weights[key]

    def load(self, track, bin_, weights):
        self.weights[(track, bin_)] = list(weights)

    # datapath

    def slot(self, track, state, sample, step):
        for reader in range(2):
            state.history[reader] = state.history[reader][1:] + [sample[reader]]
        position = state.position
        if position >= SKIP_LIMIT:
            state.position = position - ONE
            return Slot(track, position)

        if position < 0:
            base, fraction = 0, position + ONE
        elif position < ONE:
            base, fraction = 1, position
        else:
            base, fraction = 2, position - ONE
        weights = LAGRANGE[fraction >> 14]

        word = self.current_word
        total = 0
        for reader in range(2):
            points = state.history[reader][base:base + 4]
            value = sum(h * x for h, x in zip(weights, points))
            sample_out = sat((value + 128) >> 8, 8)
            state.taps[reader] = [sample_out] + state.taps[reader][:TAPS - 1]
            total += sum(word[TAPS * reader + k] * state.taps[reader][k] for k in range(TAPS))

        y = sat((total + 512) >> 10, 8)
        d = 1 if y >= 0 else -1
        error = y - d * self.target
        timing = y * state.prev_d - state.prev_y * d
        state.prev_y = y
        state.prev_d = d
        state.position = max(position + step - ONE, -HALF)
        return Slot(track, position, y, d, error, timing, [list(state.taps[0]), list(state.taps[1])])

    def pair(self, track, sample_a, sample_b, bin_):
        state = self.tracks[track]
        self.current_word = word = self.word(track, bin_)
        self.used.add((track, bin_))
        step = ONE + state.freq + state.prop
        slot_a = self.slot(track, state, sample_a, step)
        slot_b = self.slot(track, state, sample_b, step)

        # timing loop
        total = (slot_a.timing + slot_b.timing) << 10
        if self.loop_en:
            state.freq = clamp(state.freq + (total >> self.ki_shift), -16384, 16383)
            state.prop = clamp(total >> self.kp_shift, -32768, 32767)
        else:
            state.prop = 0

        # sign-error LMS
        if self.adapt_en:
            half = (1 << (self.lms_shift - 1)) if self.lms_shift else 0
            sign_a = sgn(slot_a.error) if slot_a.y is not None else 0
            sign_b = sgn(slot_b.error) if slot_b.y is not None else 0
            for reader in range(2):
                for k in range(TAPS):
                    gradient = 0
                    if sign_a:
                        gradient += sign_a * slot_a.taps[reader][k]
                    if sign_b:
                        gradient += sign_b * slot_b.taps[reader][k]
                    delta = (gradient + half) >> self.lms_shift
                    index = TAPS * reader + k
                    word[index] = sat(word[index] + self.lms_sign * delta, 12)
        return slot_a, slot_b

    def frame(self, group_a, group_b):
        """group_a, group_b: four (row0, row1, bin) samples, local tracks 0 to 3."""
        self.frame_log.append((group_a, group_b))
        slots = []
        for track in range(4):
            bin_ = group_b[track][2]
            slots.extend(self.pair(track, group_a[track][:2], group_b[track][:2], bin_))
        return slots


def sgn(value):
    return (value > 0) - (value < 0)


# Top

class Top:
    """yotei_top: register file, delay line, frames, bins, MSE monitors and four partitions."""

    def __init__(self, lms_sign=-1):
        self.partitions = [Partition(p, lms_sign) for p in range(4)]
        self.lanes = [[] for _ in range(4)]
        self.slots = [[] for _ in range(16)]
        self.registers = {REG_CTRL: 0, REG_DELAY: 0, REG_TARGET: 0, REG_LMS_SHIFT: 0, REG_LOOP: 0,
                          REG_BIN_SHIFT: 0, REG_MSE_WINDOW: 0, REG_WIN_ADDR: 0, REG_MSE_LIMIT: 0}
        for track in range(16):
            self.registers[REG_CAL + 4 * track] = 0
        self.mse_published = [None] * 16
        self.mse_sum = [0] * 16
        self.mse_count = [0] * 16
        self.mse_alarm = 0
        self.servo_held = 0
        self.window = []
        self.cycles_idle = DRAIN_CYCLES
        self.restart_fill()
        self.log = []

    # registers

    @property
    def ctrl(self):
        return self.registers[REG_CTRL]

    def idle(self):
        return not (self.ctrl & CTRL_ENABLE) and self.cycles_idle >= DRAIN_CYCLES

    def refused(self, address, data):
        if address == REG_DELAY:
            return not self.idle()
        if address == REG_CTRL:
            return bool((data ^ self.ctrl) & CTRL_LEAD_ROW) and not self.idle()
        if address == REG_WIN_DATA:
            return not self.idle() or (self.registers[REG_WIN_ADDR] & 15) >= 2 * TAPS
        if address == REG_MBIST_CTRL:
            raise RuntimeError("MBIST is not modelled")
        if address in (REG_ID, REG_STATUS, REG_MBIST_STATUS):
            return True
        if REG_MSE <= address < REG_MSE + 64:
            return True
        if address == REG_MSE_ALARM:
            return False
        return address not in self.registers

    def write(self, address, data):
        """Returns True for OKAY, False for SLVERR."""
        if self.refused(address, data):
            return False
        if address == REG_WIN_DATA:
            window = self.registers[REG_WIN_ADDR]
            partition = (window >> 12) & 3
            self.partitions[partition].cfg_write(0x1000 | (window & 0xFFF), data & 0xFFF)
            return True
        if address == REG_MSE_ALARM:
            self.mse_alarm &= ~data & 0xFFFF
            return True

        masks = {REG_CTRL: 0xF, REG_DELAY: 0xFF, REG_TARGET: 0x7F, REG_LMS_SHIFT: 0xF,
                 REG_LOOP: 0x1F1F, REG_BIN_SHIFT: 0xF, REG_MSE_WINDOW: 0xF, REG_WIN_ADDR: 0x3FFF}
        value = data & masks.get(address, 0xFFFF)
        old = self.registers[address]
        self.registers[address] = value

        if address == REG_CTRL:
            enable = value & CTRL_ENABLE
            if enable and not (old & CTRL_ENABLE):
                self.restart_fill()
                self.mse_sum = [0] * 16
                self.mse_count = [0] * 16
            if not enable and (old & CTRL_ENABLE):
                self.pending = None
                self.cycles_idle = 0
            partition_ctrl = (value & 1) | ((value >> 1) & 6)
            self.broadcast(0x0000, partition_ctrl)
        elif address == REG_DELAY and value != old:
            self.restart_fill()
        elif address == REG_TARGET:
            self.broadcast(0x0001, value)
        elif address == REG_LMS_SHIFT:
            self.broadcast(0x0002, value)
        elif address == REG_LOOP:
            self.broadcast(0x0003, value & 0x1F)
            self.broadcast(0x0004, (value >> 8) & 0x1F)
        return True

    def broadcast(self, address, data):
        for partition in self.partitions:
            partition.cfg_write(address, data)

    def read(self, address):
        """Returns the read data, or None for SLVERR."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_MSE_ALARM:
            return self.mse_alarm
        if address in (REG_STATUS, REG_MBIST_STATUS):
            raise RuntimeError("status registers are not modelled")
        if REG_MSE <= address < REG_MSE + 64 and address % 4 == 0:
            value = self.mse_published[(address - REG_MSE) // 4]
            if value is None:
                raise RuntimeError("MSE register read before a window completed")
            return value
        if address == REG_WIN_DATA:
            if self.refused(address, 0):
                return None
            window = self.registers[REG_WIN_ADDR]
            partition = self.partitions[(window >> 12) & 3]
            tap = window & 15
            if tap >= 2 * TAPS:
                return 0
            weight = partition.word((window >> 10) & 3, (window >> 4) & 63)[tap]
            return weight & 0xFFFFFFFF
        if address in self.registers:
            return self.registers[address]
        return None

    # sample bus

    def restart_fill(self):
        self.leading = []
        self.valid_groups = 0
        self.forwarded = 0
        self.pending = None

    def idle_cycles(self, count):
        self.window = []
        self.cycles_idle += count

    def cycle(self, servo_valid, servo_pos, smp_valid, smp_phase, smp_data):
        held = self.servo_held
        if servo_valid:
            self.servo_held = servo_pos
        self.cycles_idle += 1
        if not smp_valid:
            self.window = []
            return
        if smp_phase == 0:
            self.window = [(held, smp_data)]
        elif self.window and smp_phase == len(self.window):
            self.window.append((held, smp_data))
        else:
            self.window = []
            return
        if len(self.window) == 4:
            group = self.window
            self.window = []
            self.group(group[0][0], [data for _, data in group])

    def bin_of(self, position, track):
        calibration = signed(self.registers[REG_CAL + 4 * track], 16)
        return clamp((position + calibration) >> self.registers[REG_BIN_SHIFT], 0, 63)

    def group(self, position, cycles):
        if not self.ctrl & CTRL_ENABLE:
            raise RuntimeError("sample group streamed while the channel is disabled")
        lead_row = 1 if self.ctrl & CTRL_LEAD_ROW else 0
        rows = [[0] * 16, [0] * 16]
        for phase, data in enumerate(cycles):
            for lane in range(4):
                track = 4 * phase + lane
                rows[0][track] = signed(data >> (16 * lane), 8)
                rows[1][track] = signed(data >> (16 * lane + 8), 8)
        self.leading.append(rows[lead_row])

        delay = self.registers[REG_DELAY]
        index = self.valid_groups
        self.valid_groups += 1
        if index < delay:
            return
        samples = [[0, 0] for _ in range(16)]
        for track in range(16):
            samples[track][lead_row] = self.leading[index - delay][track]
            samples[track][1 - lead_row] = rows[1 - lead_row][track]
        bins = [self.bin_of(position, track) for track in range(16)]
        self.log.append((index, samples, bins))
        forwarded = [[(samples[4 * k + p][0], samples[4 * k + p][1], bins[4 * k + p]) for k in range(4)]
                     for p in range(4)]

        # frames
        self.forwarded += 1
        if self.pending is None:
            self.pending = forwarded
            return
        group_a = self.pending
        self.pending = None
        for p, partition in enumerate(self.partitions):
            for slot in partition.frame(group_a[p], forwarded[p]):
                self.output(p, slot)

    def output(self, partition, slot):
        track = 4 * slot.track + partition
        self.slots[track].append(slot)
        word = slot.word()
        if word is None:
            return
        self.lanes[partition].append(word)
        error = slot.y - slot.d * self.registers[REG_TARGET]
        self.mse_sum[track] += error * error
        self.mse_count[track] += 1
        window = self.registers[REG_MSE_WINDOW]
        if self.mse_count[track] == 1 << window:
            self.mse_published[track] = self.mse_sum[track]
            self.mse_sum[track] = 0
            self.mse_count[track] = 0

            # The mean per sample, floor(S / 2^W), above L
            limit = self.registers[REG_MSE_LIMIT]
            if limit and self.mse_published[track] > (limit << window) + (1 << window) - 1:
                self.mse_alarm |= 1 << track


# Scripts

def bus_word(servo_valid, servo_pos, smp_valid, smp_phase, smp_data):
    return ((servo_valid & 1) << 83) | ((servo_pos & 0xFFFF) << 67) | ((smp_valid & 1) << 66) \
        | ((smp_phase & 3) << 64) | (smp_data & ((1 << 64) - 1))


class Script:
    """A case script, executed on the model as it is built."""

    def __init__(self, name, lms_sign=-1):
        self.name = name
        self.top = Top(lms_sign)
        self.commands = []
        self.stream_lines = []
        self.cycles = 0

    def command(self, op, address, data):
        self.commands.append(((op & 0xF) << 44) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF))

    def write(self, address, data):
        if not self.top.write(address, data):
            raise RuntimeError("%s: write of 0x%03x would be refused" % (self.name, address))
        self.command(OP_WRITE, address, data)
        self.top.idle_cycles(16)
        self.cycles += 16

    def write_refused(self, address, data):
        if self.top.write(address, data):
            raise RuntimeError("%s: write of 0x%03x would be accepted" % (self.name, address))
        self.command(OP_WRITE_ERR, address, data)
        self.top.idle_cycles(16)
        self.cycles += 16

    def read(self, address):
        value = self.top.read(address)
        if value is None:
            raise RuntimeError("%s: read of 0x%03x would be refused" % (self.name, address))
        self.command(OP_READ, address, value)
        self.top.idle_cycles(16)
        self.cycles += 16
        return value

    def idle(self, count):
        self.command(OP_IDLE, 0, count)
        self.top.idle_cycles(count)
        self.cycles += count

    def stream(self, cycles):
        """cycles: (servo_valid, servo_pos, smp_valid, smp_phase, smp_data) tuples."""
        for cycle in cycles:
            self.top.cycle(*cycle)
            self.stream_lines.append(bus_word(*cycle))
        self.command(OP_STREAM, 0, len(cycles))
        self.cycles += len(cycles)

    def repeat(self, group, count):
        """group: the four cycles of one group, streamed count times."""
        if len(group) != 4:
            raise RuntimeError("%s: a repeated group has four cycles" % self.name)
        for _ in range(count):
            for cycle in group:
                self.top.cycle(*cycle)
        self.stream_lines.extend(bus_word(*cycle) for cycle in group)
        self.command(OP_REPEAT, 0, count)
        self.cycles += 4 * count

    def mark(self, start):
        self.command(OP_MARK, 0, 1 if start else 0)

    def drain(self):
        self.command(OP_DRAIN, 0, 0)
        self.top.idle_cycles(DRAIN_CYCLES)
        self.cycles += DRAIN_CYCLES

    def end(self):
        self.command(OP_END, 0, 0)

    def load_weights(self, track, bin_, weights):
        """Writes one word through the coefficient window."""
        partition = track % 4
        local = track // 4
        for tap, weight in enumerate(weights):
            self.write(REG_WIN_ADDR, (partition << 12) | (local << 10) | (bin_ << 4) | tap)
            self.write(REG_WIN_DATA, weight & 0xFFF)

    def save(self, folder, header=None):
        """header: a comment line put first in every file."""
        first = ["// " + header] if header else []
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "script.hex"), first + ["%012x" % word for word in self.commands])
        write_lines(os.path.join(folder, "input.hex"), first + ["%021x" % word for word in self.stream_lines])
        for lane, words in enumerate(self.top.lanes):
            lines = ["%x" % len(words)] + ["%03x" % word for word in words]
            write_lines(os.path.join(folder, "expect%d.hex" % lane), first + lines)


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


# Partition frames

def write_partition_frames(top, folder):
    """Writes the workload as seen at the ports of each yotei_eq.

    For partition p the folder eq<p>/ holds three $readmemh files, one hex word
    a line:

    cfg.hex
        Configuration writes in order, each {cfg_addr[12:0], cfg_wdata[11:0]}
        (25 bits, 7 digits). They are issued before the first sample, and the
        last one is the CTRL write that sets ENABLE.
    input.hex
        One line a cycle, {in_valid, in_frame, in_bin[5:0], in_data[15:0]}
        (24 bits, 6 digits). Frames follow each other without idle cycles,
        eight cycles a frame in the order A0 A1 A2 A3 B0 B1 B2 B3, with
        in_frame high on A0.
    expect.hex
        The count N of valid out_data words, then N words of 3 digits
        {valid, tag[1:0], decision, sample[7:0]} in order of arrival. Skipped
        slots (valid low) are not listed.
    final.hex
        The count M, then M weights as {cfg_addr, weight} like cfg.hex: every
        weight of every word that the stream used, as adapted at its end.
    """
    for partition in top.partitions:
        path = os.path.join(folder, "eq%d" % partition.index)
        os.makedirs(path, exist_ok=True)
        enables = [i for i, (address, data) in enumerate(partition.cfg_log) if address == 0 and data & 1]
        if len(enables) != 1:
            raise RuntimeError("partition frames need one enable before the stream")
        writes = partition.cfg_log[:enables[0] + 1]
        write_lines(os.path.join(path, "cfg.hex"), ["%07x" % ((a << 12) | d) for a, d in writes])
        lines = []
        for group_a, group_b in partition.frame_log:
            for group_index, group in enumerate((group_a, group_b)):
                for track, (row0, row1, bin_) in enumerate(group):
                    start = 1 if group_index == 0 and track == 0 else 0
                    word = (1 << 23) | (start << 22) | (bin_ << 16) | ((row1 & 0xFF) << 8) | (row0 & 0xFF)
                    lines.append("%06x" % word)
        write_lines(os.path.join(path, "input.hex"), lines)
        words = top.lanes[partition.index]
        write_lines(os.path.join(path, "expect.hex"), ["%x" % len(words)] + ["%03x" % w for w in words])
        final = []
        for track, bin_ in sorted(partition.used):
            for tap, weight in enumerate(partition.word(track, bin_)):
                final.append("%07x" % (((0x1000 | (track << 10) | (bin_ << 4) | tap) << 12) | (weight & 0xFFF)))
        write_lines(os.path.join(path, "final.hex"), ["%x" % len(final)] + final)


def main(argv):
    if len(argv) != 3 or argv[1] not in ("generate", "alarm", "partition-frames"):
        sys.stderr.write(__doc__)
        return 2
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import yotei_cases
    if argv[1] == "generate":
        yotei_cases.generate(argv[2])
    elif argv[1] == "alarm":
        yotei_cases.generate_alarm(argv[2])
    else:
        script = yotei_cases.workload()
        write_partition_frames(script.top, argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
