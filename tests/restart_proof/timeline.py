#!/usr/bin/env python3
"""Event list of a restart proof trace: resets, copies, status words, writes and restarts by solver step."""

import sys


def read_vcd(path):
    names = {}
    scope = []
    values = {}
    steps = []
    current = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
            elif words[0].startswith("#"):
                if time is not None:
                    steps.append(dict(current))
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in names.get(words[0][1:], []):
                    current[name] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2:
                for name in names.get(words[1], []):
                    current[name] = words[0][1:]
    if time is not None:
        steps.append(dict(current))
    # The step counter is written every step, so every step has one entry
    by_step = {}
    for values in steps:
        step = int(values.get("smt_step", "0"), 2) if "smt_step" in values else len(by_step)
        by_step[step] = values
    return [by_step[step] for step in sorted(by_step)]


def bit(values, name, index=0):
    text = values.get(name)
    if text is None:
        return None
    text = text.replace("x", "0").replace("z", "0")
    return (int(text, 2) >> index) & 1


def field(values, name):
    text = values.get(name)
    if text is None:
        return None
    return int(text.replace("x", "0").replace("z", "0"), 2)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timeline.py TRACE.vcd")
    steps = read_vcd(sys.argv[1])
    flag_bit = 59
    if steps and "config_received" in steps[0] and len(steps[0]["config_received"]) <= 59:
        flag_bit = None
    clk_edges = 0
    ring_edges = 0
    previous = {}
    for step, values in enumerate(steps):
        notes = []
        if bit(values, "clk_rise"):
            clk_edges += 1
        if bit(values, "ring_rise"):
            ring_edges += 1

        # Resets
        for name, label in (("rst_n", "rst_n"), ("ring_rst_n", "ring_rst_n"), ("core_rst_n", "core reset"),
                            ("ring_sync_rst_n", "ring reset")):
            now = bit(values, name)
            if step == 0 or now != bit(previous, name):
                if name.endswith("rst_n") and name in ("rst_n", "ring_rst_n"):
                    notes.append(f"{label}={now}")
                else:
                    notes.append(f"{label} {'released' if now else 'asserted'}")

        # Ring side
        if bit(values, "accepted"):
            notes.append("restart write accepted")
        elif bit(values, "ring_edge") and bit(previous, "write") and bit(previous, "write_data", 1):
            notes.append("restart write while pending (merged)")
        if step and bit(values, "pending") != bit(previous, "pending"):
            notes.append(f"pending={bit(values, 'pending')}")
        for name, label in (("u_register_file.base_token_q", "base token"),
                            ("u_register_file.sync_step_q", "sync step"),
                            ("u_register_file.token_seen_q", "token seen")):
            if name in values and step and field(values, name) != field(previous, name):
                notes.append(f"{label}={field(values, name)}")
        if bit(values, "ring_rise") and bit(previous, "u_config_crossing.load_q"):
            word = field(values, "u_config_crossing.hold_q")
            text = f"copy loaded: token {(word >> 1) & 1}"
            if flag_bit is not None:
                text += f" flag {(word >> flag_bit) & 1}"
            notes.append(text)
        if bit(values, "ring_edge") and bit(previous, "u_status_crossing.capture"):
            text = f"status word taken: token {bit(values, 'applied_token_ring')}"
            if "applied_token_valid_ring" in values:
                text += f" valid {bit(values, 'applied_token_valid_ring')}"
            notes.append(text)

        # Core side
        if bit(values, "core_edge") and bit(previous, "u_config_crossing.capture"):
            word = field(values, "config_received")
            text = f"copy taken by core: token {(word >> 1) & 1}"
            if flag_bit is not None:
                text += f" flag {(word >> flag_bit) & 1}"
            text += "" if bit(values, "received_fresh") else " (made before the ring reset)"
            notes.append(text)
        if bit(values, "core_edge") and bit(previous, "u_status_crossing.load_q"):
            text = f"status word loaded: token {bit(previous, 'applied_token')}"
            if "applied_token_valid" in previous:
                text += f" valid {bit(previous, 'applied_token_valid')}"
            notes.append(text)
        if step and bit(values, "ready") != bit(previous, "ready"):
            notes.append(f"ready={bit(values, 'ready')}")
        if step and bit(values, "applied_token") != bit(previous, "applied_token"):
            notes.append(f"applied token={bit(values, 'applied_token')}")
        if bit(values, "chirp") and not bit(values, "restart"):
            notes.append("chirp_start, no restart")
        if bit(values, "restart"):
            notes.append("chirp_start RESTART")
        state = ["idle", "owed", "maybe met", "met"][field(values, "request") or 0]
        if step == 0 or field(values, "request") != field(previous, "request"):
            notes.append(f"[request {state}]")
        if step == 0 or bit(values, "stale_credit") != bit(previous, "stale_credit"):
            notes.append(f"[stale credit {bit(values, 'stale_credit')}]")

        if notes:
            print(f"step {step:4d}  clk {clk_edges:3d}  ring {ring_edges:3d}  " + ", ".join(notes))
        previous = values


if __name__ == "__main__":
    main()
