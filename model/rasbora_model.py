"""Bit-accurate model of Rasbora-LOC at the level of accepted samples.

Outputs depend only on the sample index and the register values, never on cycle
timing. The block is driven with register writes, resets and accepted samples,
as the test vector files list them.
"""

import rls_numerics as rls
from rls_numerics import rnd, sat

CHANNELS = 12
BINS = 256

RESET_REGISTERS = {
    "bypass": 0,
    "lane_enable": (1 << CHANNELS) - 1,
    "forgetting": 0xFF00,
    "learn_rate": 0x8000,
    "chirp_length": 256,
    "profile_shift": 4,
}

STATUS_SPACING = 1
STATUS_ALIGNMENT = 2
STATUS_SATURATION = 4
STATUS_RLS_BOUND = 8
STATUS_DROPPED = 16


def split(word):
    """{Q,I} word of 32 bits to signed (I, Q)."""
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return (re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im)


def join(sample):
    re, im = sample
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


class Lane:
    """Weights of one channel. Changes become visible four samples after the
    update that made them."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.weights = [(0, 0)] * rls.TAPS
        self.visible = [(0, 0)] * rls.TAPS
        self.pending = []

    def advance(self, n):
        while self.pending and self.pending[0][0] <= n - 4:
            self.visible = self.pending.pop(0)[1]

    def estimate(self, taps):
        acc_re = 0
        acc_im = 0
        for (wr, wi), (xr, xi) in zip(self.visible, taps):
            acc_re += wr * xr + wi * xi
            acc_im += wr * xi - wi * xr
        return (rnd(acc_re, 20), rnd(acc_im, 20))

    def update(self, n, gain, error, mu):
        mer = rnd(mu * error[0], 16)
        mei = rnd(mu * error[1], 16)
        new = []
        for (wr, wi), (kr, ki) in zip(self.weights, gain):
            delta_re = kr * mer + ki * mei
            delta_im = ki * mer - kr * mei
            new.append((sat(wr + rnd(delta_re, 11), 24), sat(wi + rnd(delta_im, 11), 24)))
        self.weights = new
        self.pending.append((n, new))


class Block:
    def __init__(self, lanes=12):
        self.lanes = lanes
        self.registers = dict(RESET_REGISTERS)
        self.registers["lane_enable"] = (1 << lanes) - 1
        self.restart_pending = False
        self.status = 0
        self.core_reset()

    # ring side

    def write(self, address, value):
        if address == 0:
            self.registers["bypass"] = value & 1
            if value & 2:
                self.restart_pending = True
        elif address == 1:
            self.registers["lane_enable"] = value & ((1 << self.lanes) - 1)
        elif address == 2:
            self.registers["forgetting"] = max(value & 0xFFFF, 0xE000)
        elif address == 3:
            self.registers["learn_rate"] = value & 0xFFFF
        elif address == 4:
            self.registers["chirp_length"] = min(max(value & 0xFFFF, 1), 256)
        elif address == 5:
            self.registers["profile_shift"] = min(max(value & 0xFFFF, 1), 8)
        elif address == 6:
            self.status &= ~value

    def ring_reset(self):
        self.registers = dict(RESET_REGISTERS)
        self.registers["lane_enable"] = (1 << self.lanes) - 1
        self.restart_pending = False
        self.status = 0

    # core side

    def core_reset(self):
        """Core state after rst_n: zero profiles, weights and taps, P = delta I.
        The ring registers are applied when the core becomes ready, and a
        pending restart request is taken up by the reset itself."""
        self.profiles = [[(0, 0)] * BINS for _ in range(CHANNELS)]
        self.channels = [Lane() for _ in range(CHANNELS)]
        self.rls = rls.RlsState()
        self.taps = [(0, 0)] * rls.TAPS
        self.n = 0
        self.pos = 0
        self.calibrating = False
        self.applied = dict(self.registers)
        self.restart_pending = False
        self.deferred_event = False

    def channel_enabled(self, channel):
        lane = channel * self.lanes // CHANNELS
        return bool(self.applied["lane_enable"] >> lane & 1)

    def sample(self, chirp_start, calibration, rx_mask, reference, rx):
        """One accepted sample. reference and rx are {Q,I} words; returns
        (out_mask, outputs) with outputs as {Q,I} words."""
        restart = False
        if chirp_start:
            enabled_before = [self.channel_enabled(c) for c in range(CHANNELS)]
            self.applied = dict(self.registers)
            restart = self.restart_pending
            self.restart_pending = False
            self.calibrating = bool(calibration)
            for channel in range(CHANNELS):
                if self.channel_enabled(channel) and not enabled_before[channel]:
                    self.channels[channel].clear()
            self.pos = 0
        elif self.n > 0:
            self.pos = (self.pos + 1) % self.applied["chirp_length"]

        # an update still running when a restart arrives never delivers its gain
        if self.deferred_event and not restart:
            self.status |= STATUS_RLS_BOUND
        self.deferred_event = False

        if restart:
            self.rls.load()
            for lane in self.channels:
                lane.clear()

        self.taps = [split(reference)] + self.taps[:3]
        n = self.n
        shift = self.applied["profile_shift"]
        mu = self.applied["learn_rate"]

        gain = None
        if n % 2 == 0:
            gain, event = rls.update(self.rls, self.taps, self.applied["forgetting"])
            self.deferred_event = event

        out_mask = 0
        outputs = [0] * CHANNELS
        for channel in range(CHANNELS):
            if not self.channel_enabled(channel):
                continue
            if not rx_mask >> channel & 1:
                self.status |= STATUS_ALIGNMENT
                continue
            lane = self.channels[channel]
            lane.advance(n)

            d = split(rx[channel])
            profile = self.profiles[channel][self.pos]
            corrected = (sat(d[0] - profile[0], 16), sat(d[1] - profile[1], 16))
            if self.calibrating:
                self.profiles[channel][self.pos] = (
                    profile[0] + rnd(d[0] - profile[0], shift),
                    profile[1] + rnd(d[1] - profile[1], shift),
                )

            y = lane.estimate(self.taps)
            error = (sat(corrected[0] - y[0], 16), sat(corrected[1] - y[1], 16))
            if error != (corrected[0] - y[0], corrected[1] - y[1]):
                self.status |= STATUS_SATURATION

            out_mask |= 1 << channel
            outputs[channel] = join(d) if self.applied["bypass"] else join(error)

            if gain is not None:
                lane.update(n, gain, error, mu)

        self.n += 1
        return out_mask, outputs

    def final_status(self):
        if self.deferred_event:
            return self.status | STATUS_RLS_BOUND
        return self.status
