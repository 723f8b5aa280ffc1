#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire, for the equivalence check."""

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r",\s*" + port + r"\b|\b" + port + r"\s*,", "", text[:header_end], count=1)
body = re.sub(r"^(\s*)output(\s.*\b" + port + r"\s*;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit(f"port {port} not found in {source}")
open(target, "w").write(header + body)
