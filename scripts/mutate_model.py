#!/usr/bin/env python3
# Timing model with one changed arc

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path)
    parser.add_argument("mutated", type=Path)
    parser.add_argument("--pin", default="s_axis_tdata[0]")
    parser.add_argument("--add-ns", type=float, default=1.0)
    args = parser.parse_args()
    text = args.model.read_text()

    # Lengthen the setup arc of one pin
    start = text.find(f'pin("{args.pin}")')
    arc = re.compile(r"timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(\"([-0-9.]+)\"\);", re.S)
    match = arc.search(text, start) if start >= 0 else None
    if match is None:
        print(f"mutation: no setup arc on {args.pin} in {args.model}")
        return 1
    value = float(match.group(1))
    changed = match.group(0).replace(match.group(1), f"{value + args.add_ns:.5f}")
    text = text[:match.start()] + changed + text[match.end():]
    print(f"mutation: setup of {args.pin} from {value:.5f} to {value + args.add_ns:.5f} ns")

    args.mutated.parent.mkdir(parents=True, exist_ok=True)
    args.mutated.write_text(text)
    print(f"mutation: wrote {args.mutated}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
