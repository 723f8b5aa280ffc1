#!/usr/bin/env python3
"""Long run of the RLS arithmetic at the smallest lambda with a zero and a single-tone reference."""

import cmath
import sys

import rls_numerics as rls


def run(kind, updates, lam):
    state = rls.RlsState()
    taps = [(0, 0)] * rls.TAPS
    phase = 0.0
    reloads = 0
    discards = 0
    events = 0
    largest = 0
    gain_peak = 0
    for _ in range(updates):
        for _ in range(2):
            if kind == "tone":
                phase += 0.37
                z = 0.6 * cmath.exp(1j * phase)
                sample = (int(round(z.real * 32767)), int(round(z.imag * 32767)))
            else:
                sample = (0, 0)
            taps = [sample] + taps[:3]
        gain, event = rls.update(state, taps, lam)
        events += event
        if gain is None:
            discards += 1
            continue
        if state.diag == [rls.DELTA] * rls.TAPS and all(v == (0, 0) for v in state.off.values()):
            reloads += 1
        largest = max(largest, max(state.diag))
        gain_peak = max(gain_peak, max(max(abs(re), abs(im)) for re, im in gain))
    print(f"{kind:5s} lambda {lam:04x} updates {updates}: reloads {reloads}, discards {discards}, "
          f"events {events}, largest diagonal {largest / 65536:.2f}, largest gain part {gain_peak / 65536:.3f}")


if __name__ == "__main__":
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 100000
    run("zero", count, 0xE000)
    run("tone", count, 0xE000)
