#!/usr/bin/env python3
"""Stimulus and expected outputs for the data path testbench, from the arithmetic rules of the specification.

    datapath_check.py make SCENARIO STIMULUS [--seed N] [--samples N] [--lanes 12|6]
    datapath_check.py compare STIMULUS LOG [--lanes 12|6]
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import rls_numerics  # noqa: E402


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    return signed16(word), signed16(word >> 16)


def pack(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


REGISTER_RESET = {0: 0, 1: 0xFFF, 2: 0xFF00, 3: 0x8000, 4: 256, 5: 4}


def clamp_register(address, value, lanes):
    if address == 1:
        return value & ((1 << lanes) - 1)
    if address == 2:
        return max(value, 0xE000)
    if address == 4:
        return min(max(value, 1), 256)
    if address == 5:
        return min(max(value, 1), 8)
    return value


class Block:
    """Core state of the block, advanced one accepted sample at a time."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.per_lane = 12 // lanes
        self.registers = dict(REGISTER_RESET)
        self.registers[1] = (1 << lanes) - 1
        self.token_request = 0
        self.core_reset()

    def core_reset(self):
        self.profile = [[(0, 0)] * 256 for _ in range(12)]
        self.weights = [[(0, 0)] * 4 for _ in range(12)]
        self.rls = rls_numerics.RlsState()
        self.taps = [(0, 0)] * 4
        self.index = 0
        self.pos = 0
        self.pending = []
        self.enable_last = [False] * self.lanes
        self.applied = None
        self.applied_token = self.token_request
        self.chirp_pending = True
        self.restart_pending = False
        self.cal = 0
        self.apply()

    def apply(self):
        self.applied = dict(self.registers)

    def write(self, address, value):
        if address == 0:
            if value & 2:
                self.token_request ^= 1
            self.registers[0] = value & 1
        else:
            self.registers[address] = clamp_register(address, value, self.lanes)

    def chirp(self, chirp_cal):
        self.apply()
        self.cal = chirp_cal
        self.chirp_pending = True
        if self.token_request != self.applied_token:
            self.restart_pending = True
            self.applied_token = self.token_request

    def sample(self, chirp_start, chirp_cal, rx_mask, reference, rx_words):
        if chirp_start:
            self.chirp(chirp_cal)
        restart = self.restart_pending
        self.restart_pending = False
        config = self.applied
        length = config[4]
        if self.chirp_pending:
            self.pos = 0
        else:
            self.pos = (self.pos + 1) % length
        self.chirp_pending = False
        n = self.index
        self.taps = [unpack(reference)] + self.taps[:3]

        enable = [bool(config[1] >> lane & 1) for lane in range(self.lanes)]
        clear = [enable[lane] and (not self.enable_last[lane] or restart) for lane in range(self.lanes)]
        self.enable_last = enable
        if restart:
            self.rls.load()
        for lane in range(self.lanes):
            if clear[lane]:
                for member in range(self.per_lane):
                    channel = lane * self.per_lane + member
                    self.weights[channel] = [(0, 0)] * 4
                    for update in self.pending:
                        update["scaled"][channel] = (0, 0)

        # weight changes of updates n-4 and older
        while self.pending and self.pending[0]["index"] <= n - 4:
            update = self.pending.pop(0)
            for channel in range(12):
                mer, mei = update["scaled"][channel]
                for tap in range(4):
                    kr, ki = update["gain"][tap]
                    delta_real = kr * mer + ki * mei
                    delta_imag = ki * mer - kr * mei
                    wr, wi = self.weights[channel][tap]
                    self.weights[channel][tap] = (sat(wr + rnd(delta_real, 11), 24), sat(wi + rnd(delta_imag, 11), 24))

        outputs = {}
        errors = [(0, 0)] * 12
        saturated = False
        for channel in range(12):
            lane = channel // self.per_lane
            if not enable[lane] or not (rx_mask >> channel & 1):
                continue
            d = unpack(rx_words[channel])
            p = self.profile[channel][self.pos]
            corrected = tuple(sat(d[part] - p[part], 16) for part in range(2))
            if self.cal:
                self.profile[channel][self.pos] = tuple(
                    p[part] + rnd(d[part] - p[part], config[5]) for part in range(2))
            acc_real = 0
            acc_imag = 0
            for tap in range(4):
                wr, wi = self.weights[channel][tap]
                xr, xi = self.taps[tap]
                acc_real += wr * xr + wi * xi
                acc_imag += wr * xi - wi * xr
            estimate = (rnd(acc_real, 20), rnd(acc_imag, 20))
            error = tuple(sat(corrected[part] - estimate[part], 16) for part in range(2))
            saturated |= any(corrected[part] - estimate[part] != error[part] for part in range(2))
            errors[channel] = error
            outputs[channel] = rx_words[channel] if config[0] else pack(*error)

        if n % 2 == 0:
            gain, _ = rls_numerics.update(self.rls, self.taps, config[2])
            if gain is None:
                gain = [(0, 0)] * 4
            mu = config[3]
            scaled = [(rnd(mu * errors[channel][0], 16), rnd(mu * errors[channel][1], 16)) for channel in range(12)]
            self.pending.append({"index": n, "gain": gain, "scaled": scaled})
        self.index += 1
        return outputs, saturated


def make(scenario, path, seed, samples, lanes):
    rng = random.Random(seed)
    lines = []
    spacing = 16 * (12 // lanes)
    coupling = [[(rng.randint(-6000, 6000), rng.randint(-6000, 6000)) for _ in range(4)] for _ in range(12)]
    offsets = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(12)]
    history = [(0, 0)] * 4
    length = 256
    mixed = scenario == "mixed"
    restart_age = 10
    if scenario == "basic":
        lines += ["C 3 c000", "C 2 f800"]
    elif scenario == "calibration":
        length = 2
        lines += ["C 4 2", "C 5 2"]
    elif scenario == "short":
        length = 1
        lines += ["C 4 1", "C 5 1"]
    elif scenario == "saturate":
        lines += ["C 3 ffff", "C 2 e000"]
    elif scenario == "lanes":
        lines += ["C 1 %x" % (0x5A5 & ((1 << lanes) - 1))]
    elif scenario == "switch":
        length = 1
        lines += ["C 4 1", "C 5 2"]
    elif mixed:
        length = 5
        lines += ["C 4 5", "C 5 3", "C 3 a000"]
    for n in range(samples):
        gap = spacing + (rng.randint(0, 40) if rng.random() < 0.3 else 0)
        start = 1 if n % 64 == 0 else 0
        cal = 1 if scenario in ("calibration", "short") and n < samples // 2 else 0
        mask = 0xFFF
        if scenario == "lanes" and n == samples // 3:
            lines.append("C 1 %x" % (0x0F3 & ((1 << lanes) - 1)))
            start = 1
        if scenario == "lanes" and n == 2 * samples // 3:
            lines.append("C 0 2")
            start = 1
        if scenario == "basic" and n == samples // 2:
            lines.append("C 0 1")
            start = 1
        if scenario == "basic" and n == samples // 2 + 20:
            lines.append("C 0 2")
            start = 1
        if scenario == "lanes" and n % 37 == 5:
            mask = 0xFFF ^ (1 << rng.randint(0, 11))
        if mixed:
            start = 1 if rng.random() < 0.1 else 0
            cal = rng.randint(0, 1)
            choice = rng.random()
            if choice < 0.04:
                lines.append("C 1 %x" % rng.randint(0, (1 << lanes) - 1))
                start = 1
            elif choice < 0.07:
                # a restart request while the previous one is still on its way back is ignored by the registers
                value = rng.choice([0, 1, 2, 3]) if restart_age > 4 else rng.choice([0, 1])
                restart_age = 0 if value & 2 else restart_age
                lines.append("C 0 %x" % value)
                start = 1
            elif choice < 0.09:
                lines.append("C 3 %x" % rng.randint(0, 0xFFFF))
                start = 1
            elif choice < 0.10:
                lines.append("R")
            elif choice < 0.13:
                lines.append("C 5 %x" % rng.randint(0, 9))
                start = 1
            elif choice < 0.15:
                lines.append("C 4 %x" % rng.choice([0, 1, 2, 3, 7, 256, 300]))
                start = 1
            if rng.random() < 0.08:
                lines.append("K %d %d" % (rng.randint(1, spacing - 2), rng.randint(0, 1)))
                gap = max(1, gap - spacing // 2)
                start = 0
            if rng.random() < 0.05:
                lines.append("A %d %03x" % (rng.randint(1, 4), rng.randint(1, 0xFFF)))
                gap = max(1, gap - 5)
            if rng.random() < 0.05:
                gap = rng.randint(1, spacing - 1)
            if rng.random() < 0.1:
                mask = rng.randint(0, 0xFFF)
        if scenario == "switch":
            start = 1
            cal = 1 if n < 8 else 0
            gap = spacing + n % 7
            trial, step = divmod(n - 8, 12)
            if n >= 8 and step in (0, 6):
                full = (1 << lanes) - 1
                lane = (trial * 5) % lanes
                lines.append("B 1 %x" % (full ^ (1 << lane) if step == 0 else full))
        restart_age += 1
        amplitude = 30000 if scenario == "saturate" else 12000
        reference = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
        history = [reference] + history[:3]
        words = []
        for channel in range(12):
            real = offsets[channel][0] + (n % length) * 7 + rng.randint(-200, 200)
            imag = offsets[channel][1] - (n % length) * 5 + rng.randint(-200, 200)
            for tap in range(4):
                hr, hi = coupling[channel][tap]
                real += (hr * history[tap][0] - hi * history[tap][1]) >> 15
                imag += (hr * history[tap][1] + hi * history[tap][0]) >> 15
            if scenario == "saturate":
                real *= 3
                imag *= 3
            words.append(pack(sat(real, 16), sat(imag, 16)))
        lines.append("S %d %d %d %03x %08x %s" % (gap, start, cal, mask, pack(*reference),
                                                 " ".join("%08x" % word for word in words)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


EVENT_WINDOW = {0: (1, 3), 1: (1, 3), 2: (5, 14)}


def compare(stimulus_path, log_path, lanes, latency):
    """Replays the stimulus against the log: acceptance follows the logged cycles, outputs and the spacing,
    alignment and saturation events must match."""
    block = Block(lanes)
    spacing = 16 * (12 // lanes)
    log = [line.split() for line in open(log_path)]
    strobes = [(fields[0], int(fields[1])) for fields in log if fields[0] in "IKAR"]
    arrivals = [int(fields[1]) for fields in log if fields[0] == "G"]
    beside = []
    previous = 0
    seen = {}
    events = {0: [], 1: [], 2: []}
    for fields in log:
        if fields[0] == "O":
            seen[(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
        elif fields[0] == "E":
            for bit in events:
                if int(fields[2]) >> bit & 1:
                    events[bit].append(int(fields[1]))
    expected = {0: [], 1: [], 2: []}
    failures = 0
    checked = 0
    samples = 0
    started = False
    last = None
    for line in open(stimulus_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "C":
            block.write(int(fields[1], 16), int(fields[2], 16))
            if not started:
                block.apply()
                block.applied_token = block.token_request
            continue
        if fields[0] == "B":
            arrival = min([when for when in arrivals if when > previous], default=None)
            if arrival is None:
                failures += 1
                print("no copy arrived after the write beside sample %d" % block.index)
            else:
                arrivals.remove(arrival)
                beside.append((arrival, int(fields[1], 16), int(fields[2], 16)))
            continue
        kind, cycle = strobes.pop(0)
        previous = cycle
        # a copy that arrives by the cycle after the strobe is the one its chirp_start applies
        while beside and beside[0][0] <= cycle + 1:
            _, address, value = beside.pop(0)
            block.write(address, value)
        if fields[0] == "R":
            block.core_reset()
            last = None
        elif fields[0] == "K":
            block.chirp(int(fields[2]))
        elif fields[0] == "A":
            expected[1].append(cycle)
        elif fields[0] == "S":
            started = True
            chirp_start, chirp_cal, rx_mask = int(fields[2]), int(fields[3]), int(fields[4], 16)
            if last is not None and cycle - last < spacing:
                expected[0].append(cycle)
                if rx_mask:
                    expected[1].append(cycle)
                if chirp_start:
                    block.chirp(chirp_cal)
                continue
            last = cycle
            samples += 1
            enable = [block.registers[1] >> lane & 1 for lane in range(lanes)] if chirp_start else \
                [block.applied[1] >> lane & 1 for lane in range(lanes)]
            missing = any(enable[channel // (12 // lanes)] and not rx_mask >> channel & 1 for channel in range(12))
            if missing:
                expected[1].append(cycle)
            words = [int(word, 16) for word in fields[6:18]]
            outputs, saturated = block.sample(chirp_start, chirp_cal, rx_mask, int(fields[5], 16), words)
            if saturated:
                expected[2].append(cycle)
            for channel in range(12):
                got = seen.pop((cycle + latency, channel), None)
                want = outputs.get(channel)
                if got != want:
                    failures += 1
                    if failures <= 10:
                        print("sample %d (cycle %d) channel %d: expected %s, got %s" % (
                            block.index - 1, cycle, channel, "none" if want is None else "%08x" % want,
                            "none" if got is None else "%08x" % got))
                else:
                    checked += want is not None
    for (cycle, channel), word in list(seen.items())[:5]:
        print("unexpected output at cycle %d channel %d: %08x" % (cycle, channel, word))
    failures += len(seen)
    names = {0: "spacing", 1: "alignment", 2: "saturation"}
    for bit, cycles in expected.items():
        logged = list(events[bit])
        low, high = EVENT_WINDOW[bit]
        for cycle in sorted(set(cycles)):
            match = [when for when in logged if cycle + low <= when <= cycle + high]
            for when in match:
                logged.remove(when)
            if not match:
                failures += 1
                print("missing %s event for cycle %d" % (names[bit], cycle))
        for when in logged:
            failures += 1
            print("unexpected %s event at cycle %d" % (names[bit], when))
    print("%d samples, %d words checked, %d mismatches" % (samples, checked, failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["make", "compare"])
    parser.add_argument("arguments", nargs="+")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=300)
    parser.add_argument("--lanes", type=int, default=12)
    parser.add_argument("--latency", type=int, default=None)
    options = parser.parse_args()
    if options.action == "make":
        make(options.arguments[0], options.arguments[1], options.seed, options.samples, options.lanes)
        return 0
    latency = options.latency if options.latency is not None else (11 if options.lanes == 12 else 13)
    return 0 if compare(options.arguments[0], options.arguments[1], options.lanes, latency) else 1


if __name__ == "__main__":
    sys.exit(main())
