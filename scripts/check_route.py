#!/usr/bin/env python3
"""Holds the routed layout to zero router violations, no unrouted net and non-negative slack, unless tb/pending
lists the miss.

Reads the final stage's DRC report and count of nets without wires, the route stage's summary, and the timing of the
hand-off views (extracted with each sign-off corner's rules). A miss is allowed only by a pending row whose key is route_drc, route_open,
route_setup or route_hold (the project's own keys).
"""

import re
import sys


def fail(message):
    print(f"check_route: FAIL {message}")
    sys.exit(1)


def pending_keys(path):
    keys = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the pending list: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    if len(sys.argv) != 6:
        fail("usage: check_route.py DRC_REPORT ROUTE_SUMMARY UNROUTED_REPORT VIEWS_TIMING_PREFIX PENDING")
    drc_report, summary, unrouted_report, timing_prefix, pending = sys.argv[1:]
    allowed = pending_keys(pending)
    misses = []

    # Router violations: the report lists one block per marker, each starting with "violation type"
    try:
        handle = open(drc_report)
    except OSError as error:
        fail(f"no router report: {error}")
    with handle:
        markers = sum(1 for line in handle if line.lower().startswith("violation type"))
    print(f"check_route: router violations {markers}")
    if markers:
        misses.append(("route_drc", f"{markers} router violations"))

    # Nets without wires
    try:
        with open(unrouted_report) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"no count of unrouted nets: {error}")
    found = re.search(r"^unrouted nets: (\d+)$", text, re.MULTILINE)
    if not found:
        fail(f"no 'unrouted nets' line in {unrouted_report}")
    unrouted = int(found[1])
    print(f"check_route: unrouted nets {unrouted}")
    if unrouted:
        misses.append(("route_open", f"{unrouted} unrouted nets"))

    # Global-route slack after repair
    try:
        with open(summary) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"no route summary: {error}")
    found = re.search(r"after repair: setup WNS (-?[\d.]+) ns, TNS (-?[\d.]+) ns, hold WNS (-?[\d.]+) ns", text)
    if not found:
        fail(f"no 'after repair' line in {summary}")
    setup, hold = float(found[1]), float(found[3])
    print(f"check_route: global route setup {setup:+.3f} ns, hold {hold:+.3f} ns")
    if setup < 0:
        misses.append(("route_setup", f"setup {setup} ns at global route"))
    if hold < 0:
        misses.append(("route_hold", f"hold {hold} ns at global route"))

    # Extracted slack of every corner
    for corner in ("slow", "typ", "fast"):
        path = f"{timing_prefix}{corner}.rpt"
        try:
            with open(path) as handle:
                line = handle.read()
        except OSError as error:
            fail(f"no timing of the {corner} corner: {error}")
        found = re.search(r"setup WNS (-?[\d.]+) ns, TNS (-?[\d.]+) ns, hold WNS (-?[\d.]+) ns", line)
        if not found:
            fail(f"unparsed timing line in {path}")
        setup, hold = float(found[1]), float(found[3])
        print(f"check_route: extracted {corner} setup {setup:+.3f} ns, hold {hold:+.3f} ns")
        if setup < 0:
            misses.append(("route_setup", f"setup {setup} ns at {corner}"))
        if hold < 0:
            misses.append(("route_hold", f"hold {hold} ns at {corner}"))

    unlisted = [text for key, text in misses if key not in allowed]
    for key, text in misses:
        print(f"check_route: {'listed' if key in allowed else 'UNLISTED'} {key}: {text}")
    if unlisted:
        fail("; ".join(unlisted))
    print("check_route: PASS")


if __name__ == "__main__":
    main()
