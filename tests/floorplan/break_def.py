#!/usr/bin/env python3
"""Write a copy of a placed DEF with one floorplan fault: a flipped SRAM or a pin on the wrong edge."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("fault", choices=["sram", "pin"])
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()

if arguments.fault == "sram":
    # The north SRAM of channel 0 turned back to R0, so that its pins face the SRAM below it
    text, count = re.subn(r"(g_lane\\\[0\\\]\.g_channel\\\[0\\\]\.u_profile_stage\.u_ram\.u_sram \S+ \+ FIXED \( -?\d+ -?\d+ \)) FS",
                          r"\1 N", text, count=1)
else:
    # bus_out_valid moved from the south edge to the north edge
    die_top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))
    pattern = r"(- bus_out_valid \+ NET [^;]*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \) )N"
    text, count = re.subn(pattern, lambda match: match.group(1) + str(die_top) + match.group(3) + "S", text,
                          count=1, flags=re.S)

if count != 1:
    raise SystemExit("fault '%s' not applied: the DEF has no such object" % arguments.fault)
with open(arguments.target, "w") as handle:
    handle.write(text)
