#!/usr/bin/env python3
# Read-back comparison of the hand-off views

import argparse
import os
import sys
from pathlib import Path

# Largest difference between a port's slack from the views and the block's own
# write_timing_model leaves the 5% derate out of the input constraints, which
# makes them optimistic by up to 0.42 ns at slow and 0.16 ns at fast on the
# routed block of commit fcbc2be and 0.27 and 0.09 ns on that of b7ac5fc.
TOLERANCE_NS = {"slow": 0.5, "fast": 0.2}

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verdicts import Tally  # noqa: E402

TALLY = Tally("handoff compare")
verdict = TALLY.verdict


def read_table(path):
    ports = {}
    if not path.is_file():
        verdict(False, f"{path} is missing")
        return ports
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if not line or line.startswith("#") or fields[0] == "clock":
            continue
        if fields[0] != "port" or len(fields) != 5 or fields[2] not in ("input", "output"):
            verdict(False, f"{path}:{number} is not a port line: {line}")
            continue
        ports[fields[1]] = (fields[2], fields[3], fields[4])
    return ports


def compare(readback, corner, tolerance):
    block = read_table(readback / f"block_{corner}.tsv")
    model = read_table(readback / f"model_{corner}.tsv")
    if not block or not model:
        verdict(False, f"{corner}: no port slack to compare")
        return
    verdict(block.keys() == model.keys(), f"{corner}: the views have the block's {len(block)} signal ports")

    # Compare each port's setup and hold slack
    spans = {}
    untimed = []
    for port in sorted(block.keys() & model.keys()):
        direction = block[port][0]
        for index, check in ((1, "setup"), (2, "hold")):
            flat, views = block[port][index], model[port][index]
            if flat == "none" and views == "none":
                untimed.append(f"{port} {check}")
                continue
            if "none" in (flat, views):
                verdict(False, f"{corner} {check} at {port}: timed in one only (block {flat}, views {views})")
                continue
            difference = float(views) - float(flat)
            if abs(difference) > tolerance:
                verdict(False, f"{corner} {check} at {port}: views {float(views):.3f} ns, block {float(flat):.3f} ns, "
                               f"difference {difference:+.3f} ns beyond {tolerance} ns")
            spans.setdefault((direction, check), []).append((difference, port))

    # Report the span of each kind of port and check
    for (direction, check), values in sorted(spans.items()):
        low, high = min(values), max(values)
        within = all(abs(difference) <= tolerance for difference, _ in values)
        verdict(within, f"{corner} {check} at {len(values)} {direction}s: views {low[0]:+.3f} ns ({low[1]}) "
                        f"to {high[0]:+.3f} ns ({high[1]}) from the block, tolerance {tolerance} ns")
    print(f"handoff compare: {corner}: {len(untimed)} checks without a timed path in either, "
          f"such as {', '.join(untimed[:4])}")


def main():
    parser = argparse.ArgumentParser()
    default = Path(os.environ.get("HANDOFF_DIR", "build/handoff")) / "readback"
    parser.add_argument("--readback", type=Path, default=Path(os.environ.get("HANDOFF_READBACK", default)))
    parser.add_argument("--corners", nargs="*", default=["slow", "fast"])
    args = parser.parse_args()
    for corner in args.corners:
        print(f"handoff compare: {corner} corner from {args.readback}", flush=True)
        compare(args.readback, corner, TOLERANCE_NS[corner])
    TALLY.finish()


if __name__ == "__main__":
    main()
