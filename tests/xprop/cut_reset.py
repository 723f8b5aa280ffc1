#!/usr/bin/env python3
"""Write a copy of a netlist with the reset pin of one instance tied to X."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--instance", default="u_core_reset_sync.stage2_q", help="part of the instance name")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

# The instance statement runs from its name to the closing parenthesis and semicolon
found = re.search(r"^\s*\w+\s+\\?\S*" + re.escape(args.instance) + r"\S*\s*\(", text, re.M)
if not found:
    raise SystemExit(f"no instance {args.instance} in {args.source}")
start, end = found.start(), text.find(");", found.start())
statement, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'bx)", text[start:end], count=1)
if count != 1:
    raise SystemExit(f"{args.instance} has no RESET_B connection")

with open(args.target, "w") as handle:
    handle.write(text[:start] + statement + text[end:])
