#!/usr/bin/env python3
# ECO acceptance

# The ECO (flow/eco.tcl, in the detailed-route session) is kept only if its
# result, 5_2_route.odb, is no worse than the routed database before it,
# 5_2_route_plain.odb: worst setup and hold slack at slow and fast,
# the core_clk register spread at slow, and the count of slew, capacitance
# and fanout violations, all on extracted parasitics (flow/eco.tcl writes
# both summaries). Otherwise the routed database passes on unchanged.

import re
import shutil
import sys
from pathlib import Path

RESULTS = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/ihp-sg13g2/dbs/base")
REPORTS = Path(sys.argv[2] if len(sys.argv) > 2 else "build/flow/reports/ihp-sg13g2/dbs/base")
TOLERANCE = 0.005
SKEW_TOLERANCE = 0.02


def figures(label):
    summary = REPORTS / f"5_4_eco_{label}.txt"
    limits = REPORTS / f"5_4_eco_{label}_limits.rpt"
    text = summary.read_text()
    found = {}
    for corner in ("slow", "fast"):
        match = re.search(rf"eco_{label}: {corner} setup WNS (\S+) TNS \S+, hold WNS (\S+)", text)
        if not match:
            sys.exit(f"eco accept: FAIL, no {corner} slack line in {summary}")
        found[f"{corner} setup WNS"] = float(match.group(1))
        found[f"{corner} hold WNS"] = float(match.group(2))
    match = re.search(rf"eco_{label}: slow core_clk latency \S+ mean \S+ to \S+ ns over \d+ registers, skew (\S+) ns", text)
    if not match:
        sys.exit(f"eco accept: FAIL, no core_clk skew line in {summary}")
    found["slow core_clk skew"] = -float(match.group(1))
    found["limit violations"] = -float(len(re.findall(r"VIOLATED", limits.read_text())))
    return found


# A slack that met stays met, a slack that missed gets no worse, the
# register spread grows by no more than the tolerance, and no limit
# violation is added. A slack with room to spare may shrink: the hold
# buffers take some of the fast corner's setup margin.
before = figures("before")
if not (RESULTS / "5_2_route.odb").is_file() or not (REPORTS / "5_4_eco_after.txt").is_file():
    # The route stage keeps the routed database before the ECO even when the
    # ECO stops (Makefile, route); that one then passes on.
    source = RESULTS / "5_2_route_plain.odb"
    shutil.copyfile(source, RESULTS / "5_4_eco_accepted.odb")
    print(f"eco accept: the ECO did not finish (no 5_2_route.odb or no after summary); the routed database {source.name} passes on")
    sys.exit(0)
after = figures("after")
worse = []
for name in before:
    sign = -1 if name in ("slow core_clk skew", "limit violations") else 1
    if sign > 0:
        ok = after[name] >= 0.0 if before[name] >= 0.0 else after[name] >= before[name] - TOLERANCE
    else:
        ok = after[name] >= before[name] - (SKEW_TOLERANCE if "skew" in name else 0.0)
    print(f"{'kept  ' if ok else 'worse '} {name}: {sign * before[name]:.3f} before, {sign * after[name]:.3f} after the ECO")
    if not ok:
        worse.append(name)

source = RESULTS / ("5_2_route_plain.odb" if worse else "5_2_route.odb")
shutil.copyfile(source, RESULTS / "5_4_eco_accepted.odb")
if worse:
    print(f"eco accept: the ECO result is worse in {', '.join(worse)}; the routed database {source.name} passes on")
else:
    print("eco accept: the ECO result passes on")
print(f"eco accept: wrote {RESULTS / '5_4_eco_accepted.odb'} from {source.name}")
