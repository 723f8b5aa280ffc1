#!/usr/bin/env python3
"""Stimulus and expected gains for the RLS engine unit test."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import rls_numerics as rls  # noqa: E402

GAIN_CYCLE = 24


def pack_taps(taps):
    word = 0
    for i, (re, im) in enumerate(taps):
        word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * i)
    return word


def pack_gain(gain):
    word = 0
    for i, (re, im) in enumerate(gain):
        word |= ((im & 0x3FFFF) << 18 | (re & 0x3FFFF)) << (36 * i)
    return word


class Reference:
    """Reference samples of one segment: noise, a tone, zero or full scale."""

    def __init__(self, rng, kind, amplitude):
        self.rng = rng
        self.kind = kind
        self.amplitude = amplitude
        self.phase = rng.random() * 6.28
        self.step = rng.choice([0.05, 0.3, 1.1])

    def sample(self):
        if self.kind == "zero":
            return (0, 0)
        if self.kind == "tone":
            self.phase += self.step
            z = self.amplitude * cmath.exp(1j * self.phase)
        elif self.kind == "extreme":
            return (self.rng.choice([-32768, 32767]), self.rng.choice([-32768, 32767]))
        else:
            scale = self.amplitude / math.sqrt(2)
            z = complex(self.rng.gauss(0, scale), self.rng.gauss(0, scale))
        re = max(min(int(round(z.real * 32768)), 32767), -32768)
        im = max(min(int(round(z.imag * 32768)), 32767), -32768)
        return (re, im)


def chosen_matrix(rng, kind):
    top = (1 << 23) - 1
    if kind == "negative":
        diag = [rng.randrange(1, 1 << 22) for _ in range(4)]
        diag[rng.randrange(4)] = rng.choice([0, -1, -rng.randrange(1, 1 << 22)])
        off = [(rng.randrange(-(1 << 16), 1 << 16), rng.randrange(-(1 << 16), 1 << 16)) for _ in range(6)]
    elif kind == "indefinite":
        diag = [rng.randrange(1, 1 << 12) for _ in range(4)]
        off = [(rng.randrange(-(1 << 21), 1 << 21), rng.randrange(-(1 << 21), 1 << 21)) for _ in range(6)]
    else:
        diag = [rng.randrange(top - (1 << 21), top) for _ in range(4)]
        off = [(rng.randrange(-top, top), rng.randrange(-top, top)) for _ in range(6)]
    return diag, off


def generate(path, seed, updates):
    rng = random.Random(seed)
    state = rls.RlsState()
    lines = []
    expected = []
    counts = {"gains": 0, "discarded": 0, "events": 0, "aborted": 0, "late_restart": 0, "injected": 0}
    cycle = 20
    taps = [(0, 0)] * 4
    lam = 0xFF00
    segment = None
    left = 0
    last_restart = None

    for _ in range(updates):
        if left == 0:
            kind = rng.choice(["noise", "noise", "tone", "zero", "extreme", "noise"])
            segment = Reference(rng, kind, rng.choice([0.05, 0.3, 0.9]))
            lam = rng.choice([0xE000, 0xE000, 0xF000, 0xFF00, 0xFFFF, rng.randrange(0xE000, 0x10000)])
            left = rng.randrange(10, 60)
        left -= 1

        # two reference samples per update
        for _ in range(2):
            taps = [segment.sample()] + taps[:3]

        # a chosen P while the engine is idle, to reach the discard and saturation rules
        if rng.random() < 0.04 and last_restart != 31:
            kind = rng.choice(["negative", "indefinite", "large"])
            diag, off = chosen_matrix(rng, kind)
            state.diag = list(diag)
            state.off = dict(zip(sorted(state.off), off))
            words = " ".join(f"{value & 0xFFFFFF:06x}" for value in diag)
            words += " " + " ".join(f"{re & 0xFFFFFF:06x} {im & 0xFFFFFF:06x}" for re, im in off)
            lines.append(f"P {cycle - 1} {words}")
            counts["injected"] += 1

        restart_at = None
        if rng.random() < 0.06:
            restart_at = rng.choice([0, 1, 5, 13, 14, 19, 23, 24, 25, 29, 30, 31])

        if restart_at == 0:
            state.load()
            lines.append(f"C {cycle} 1 1 {lam:04x} {pack_taps(taps):032x}")
        else:
            lines.append(f"C {cycle} 1 0 {lam:04x} {pack_taps(taps):032x}")

        gain, event = rls.update(state, taps, lam)

        if restart_at is not None and 0 < restart_at < GAIN_CYCLE:
            counts["aborted"] += 1
            state.load()
        else:
            counts["gains"] += 1
            if gain is None:
                counts["discarded"] += 1
                gain = [(0, 0)] * 4
            if restart_at is not None and restart_at > 0:
                counts["late_restart"] += 1
                state.load()
                event = event and restart_at > 30
            counts["events"] += int(event)
            expected.append(f"E {pack_gain(gain):036x} {int(event)}")
        if restart_at is not None and restart_at > 0:
            lines.append(f"C {cycle + restart_at} 0 1 {lam:04x} {0:032x}")

        last_restart = restart_at
        cycle += rng.choice([32, 32, 32, 33, 40, 64])

    with open(path, "w") as handle:
        handle.write(f"N {len(lines)} {len(expected)} {cycle + 40}\n")
        for line in lines + expected:
            handle.write(line + "\n")
    return counts


if __name__ == "__main__":
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    updates = int(sys.argv[3]) if len(sys.argv) > 3 else 2000
    counts = generate(out, seed, updates)
    print(" ".join(f"{key} {value}" for key, value in counts.items()))
