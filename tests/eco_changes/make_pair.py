#!/usr/bin/env python3
"""Write a small frozen DEF and an ECO DEF of it, with a planted fault named by the case"""

import argparse
from pathlib import Path

FAULTS = ["none", "resized", "misnamed", "banned_left", "unknown_master", "truncated", "hold_report"]


def write_def(path, cells, places, complete=True):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(cells)} ;"]
    for name, master in cells:
        lines.append(f"    - {name} {master} + PLACED ( {480 * places.setdefault(name, len(places))} 0 ) N ;")
    if complete:
        lines += ["END COMPONENTS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("fault", choices=FAULTS)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # 38 standard cells and two fill cells
    frozen = [(f"u_lane\\[0\\].aoi_{index}", "sg13g2_a22oi_1") for index in range(10)]
    frozen += [(f"u_lane\\[0\\].delay_{index}", "sg13g2_dlygate4sd3_1") for index in range(2)]
    frozen += [(f"u_lane\\[0\\].inv_{index}", "sg13g2_inv_1") for index in range(26)]
    frozen += [(f"FILLER_{index}", "sg13g2_fill_2") for index in range(2)]

    # Replacement as the ECO names it, one hold buffer and new fill
    eco = []
    for name, master in frozen:
        if master == "sg13g2_a22oi_1":
            eco += [(f"{name}_and", "sg13g2_and2_1"), (f"{name}_aoi", "sg13g2_a21oi_1")]
        elif master == "sg13g2_dlygate4sd3_1":
            eco += [(f"{name}_delay", "sg13g2_dlygate4sd1_1"), (f"{name}_delay2", "sg13g2_dlygate4sd1_1")]
        elif master == "sg13g2_inv_1":
            eco.append((name, master))
    eco += [("hold1", "sg13g2_buf_1"), ("FILLER_0_0", "sg13g2_fill_4")]

    if args.fault == "resized":
        eco = [(name, "sg13g2_inv_2" if name.endswith(("inv_0", "inv_1")) else master) for name, master in eco]
    elif args.fault == "misnamed":
        eco = [(name.replace("aoi_0_and", "aoi_0_x").replace("aoi_0_aoi", "aoi_0_y"), master) for name, master in eco]
    elif args.fault == "banned_left":
        eco = [(name, master) for name, master in eco if not name.startswith("u_lane\\[0\\].aoi_3_")]
        eco.append(("u_lane\\[0\\].aoi_3", "sg13g2_a22oi_1"))
    elif args.fault == "unknown_master":
        eco.append(("spare", "sg13g2_nosuchcell_1"))

    places = {}
    write_def(out / "frozen.def", frozen, places)
    write_def(out / "eco.def", eco, places, complete=args.fault != "truncated")


if __name__ == "__main__":
    main()
