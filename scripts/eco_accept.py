#!/usr/bin/env python3
# ECO acceptance

# The ECO stage keeps its result only if it is no worse than the routed
# database that it started from: worst setup and hold slack at slow and fast,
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


before = figures("before")
after = figures("after")
worse = []
for name in before:
    ok = after[name] >= before[name] - TOLERANCE
    sign = -1 if name in ("slow core_clk skew", "limit violations") else 1
    print(f"{'kept  ' if ok else 'worse '} {name}: {sign * before[name]:.3f} before, {sign * after[name]:.3f} after the ECO")
    if not ok:
        worse.append(name)

source = RESULTS / ("5_3_fillcell.odb" if worse else "5_4_eco.odb")
shutil.copyfile(source, RESULTS / "5_5_eco_accepted.odb")
if worse:
    print(f"eco accept: the ECO result is worse in {', '.join(worse)}; the routed database {source.name} passes on")
else:
    print("eco accept: the ECO result passes on")
print(f"eco accept: wrote {RESULTS / '5_5_eco_accepted.odb'} from {source.name}")
