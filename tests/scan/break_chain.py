#!/usr/bin/env python3
"""Write a copy of a netlist with one scan link cut (SCD tied low) or inverted (through a new inverter)."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("fault", choices=["cut", "invert"])
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

# The last scan flip-flop of the file whose SCD is a named net
links = list(re.finditer(r"\.SCD\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", text))
if not links:
    raise SystemExit(f"no SCD connection in {args.source}")
link = links[-1]
if args.fault == "cut":
    text = text[:link.start()] + ".SCD(1'b0)" + text[link.end():]
else:
    inverter = f"  sg13g2_inv_1 scan_break_inverter (.A({link.group(1).strip()} ), .Y(scan_break_inverted));\n"
    text = text[:link.start()] + ".SCD(scan_break_inverted)" + text[link.end():]
    end = text.rindex("endmodule")
    text = text[:end] + "  wire scan_break_inverted;\n" + inverter + text[end:]

with open(args.target, "w") as handle:
    handle.write(text)
