#!/usr/bin/env python3
# Abstract with known faults

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", type=Path)
    parser.add_argument("mutated", type=Path)
    args = parser.parse_args()
    text = args.abstract.read_text()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())

    # Move irq to the north edge
    pin = re.search(r"  PIN irq\n.*?  END irq\n", text, re.S)
    moved = re.sub(r"RECT (\S+) \S+ (\S+) \S+ ;", rf"RECT \1 {height - 0.72:.3f} \2 {height:.3f} ;", pin.group(0), count=1)
    text = text.replace(pin.group(0), moved)
    print("mutation: moved irq to the north edge")

    # Obstruct Metal2 inside the keep-out
    text = text.replace("  OBS\n", f"  OBS\n    LAYER Metal2 ;\n      RECT {width - 200:.3f} {height - 200:.3f} {width - 150:.3f} {height - 150:.3f} ;\n", 1)
    print("mutation: obstructed Metal2 inside the keep-out")

    # Give VDD a TopMetal2 strap
    text = re.sub(r"(  PIN VDD\n.*?    PORT\n)", rf"\1      LAYER TopMetal2 ;\n        RECT 100.000 10.000 {width - 100:.3f} 14.000 ;\n", text, count=1, flags=re.S)
    print("mutation: added a TopMetal2 strap to VDD")

    # Drop the gate area of s_axis_tvalid
    pin = re.search(r"  PIN s_axis_tvalid\n.*?  END s_axis_tvalid\n", text, re.S)
    text = text.replace(pin.group(0), re.sub(r"    ANTENNAGATEAREA .*\n", "", pin.group(0), count=1))
    print("mutation: dropped the gate area of s_axis_tvalid")

    args.mutated.parent.mkdir(parents=True, exist_ok=True)
    args.mutated.write_text(text)
    print(f"mutation: wrote {args.mutated}")


if __name__ == "__main__":
    sys.exit(main())
