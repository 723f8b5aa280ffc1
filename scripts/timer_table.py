#!/usr/bin/env python3
"""Slack at the worst endpoints in the project's timing sessions against sign-off's timer, endpoint by endpoint.

The sessions' endpoint files come from scripts/late_kit_timing.tcl (check, endpoint, slack). Sign-off's slack of
every endpoint comes from its timing folder (sta.tsv of a mode and corner). Each of the worst endpoints must agree
within the tolerance, and each of sign-off's worst endpoints must be among the session's.
"""

import argparse
import sys

CHECKS = {"setup": ("max", {"setup", "recovery", "latch setup", "output setup"}),
          "hold": ("min", {"hold", "removal", "output hold"})}


def fail(message):
    print(f"timer_table: FAIL {message}")
    sys.exit(1)


def read_session(path, check):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: not three fields: {line!r}")
        try:
            value = float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: no slack: {line!r}")
        if fields[0] == check:
            slacks[fields[1]] = min(value, slacks.get(fields[1], value))
    if not slacks:
        fail(f"{path} has no {check} endpoint")
    return slacks


def read_signoff(path, check):
    delay, kinds = CHECKS[check]
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            fail(f"{path}: short slack line: {line!r}")
        if fields[1] != delay or fields[2] not in kinds:
            continue
        try:
            value = float(fields[4])
        except ValueError:
            fail(f"{path}: no slack in {line!r}")
        slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    if not slacks:
        fail(f"{path} has no {check} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup-session", required=True, help="endpoint file of the slow session")
    parser.add_argument("--hold-session", required=True, help="endpoint file of the fast session")
    parser.add_argument("--setup-signoff", required=True, help="sign-off's sta.tsv at the slow corner")
    parser.add_argument("--hold-signoff", required=True, help="sign-off's sta.tsv at the fast corner")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    args = parser.parse_args()

    failures = []
    for check, session_file, signoff_file in (("setup", args.setup_session, args.setup_signoff),
                                              ("hold", args.hold_session, args.hold_signoff)):
        ours = read_session(session_file, check)
        theirs = read_signoff(signoff_file, check)
        worst = sorted(ours, key=ours.get)[:args.count]
        if len(worst) < args.count:
            failures.append(f"{check}: only {len(worst)} endpoints in {session_file}")
        print(f"{check}: {len(worst)} worst endpoints of the session against sign-off, in ns")
        print(f"  {'endpoint':70s} {'session':>8s} {'sign-off':>8s} {'diff':>7s}")
        for endpoint in worst:
            if endpoint not in theirs:
                failures.append(f"{check}: sign-off has no slack at {endpoint}")
                print(f"  {endpoint:70s} {ours[endpoint]:8.4f}  missing")
                continue
            difference = ours[endpoint] - theirs[endpoint]
            print(f"  {endpoint:70s} {ours[endpoint]:8.4f} {theirs[endpoint]:8.4f} {difference:+7.4f}")
            if abs(difference) > args.tolerance:
                failures.append(f"{check}: {endpoint} differs by {difference:+.4f} ns")
        for endpoint in sorted(theirs, key=theirs.get)[:args.count]:
            if endpoint not in ours:
                failures.append(f"{check}: sign-off's endpoint {endpoint} ({theirs[endpoint]:.4f} ns) is not among"
                                f" the session's worst")
    if failures:
        fail("; ".join(failures))
    print(f"timer_table: PASS every worst endpoint within {args.tolerance * 1000:.0f} ps of sign-off")


if __name__ == "__main__":
    main()
