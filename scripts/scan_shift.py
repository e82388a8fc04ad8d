#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import csv
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = ROOT / "build/flow/results/ihp-sg13g2/dbs/base/6_final.odb"
PLAN = ROOT / "flow/spares.json"
CHAINS = 16
CLOCKS = {"core_clk", "ctrl_clk"}
FIRST_STAGES = [r"u_core_reset_sync\.stage1", r"u_ctrl_reset_sync\.stage1"]
EXTRA_CYCLES = 200

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = [
    PDK / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    PDK / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
]

# Models that read_liberty leaves out
CLOCK_GATE_MODELS = """\
module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verdicts import Tally  # noqa: E402

TALLY = Tally("scan shift")
verdict = TALLY.verdict
finish = TALLY.finish


def run(command, log):
    print(f"scan shift: {' '.join(str(part) for part in command)[:160]}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode == 0


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def port_widths(netlist):
    """Read the top module's ports and widths from the netlist."""
    text = netlist.read_text()
    if not text.startswith("module dbs"):
        raise ValueError("the netlist does not begin with module dbs")
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        ports[name] = (direction, width)
    return ports


def instance_body(text, name):
    """Find the text of one instance by its escaped or plain name."""
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise ValueError(f"instance {name} not in the netlist")
    return match.start(), text.index(");", match.start())


def rename_instances(netlist, names):
    """Give instances that share a net's name a suffix, so that the shift can still be simulated."""
    text = netlist.read_text()
    for name in names:
        text, count = re.subn(r"(\n\s*\w+\s+)" + re.escape(name) + r"(\s+\()", r"\1" + name + r"_instance\2", text)
        if count != 1:
            raise ValueError(f"instance {name} found {count} times in the netlist")
    netlist.write_text(text)
    print(f"scan shift: renamed {len(names)} instances in the simulated copy")


def inject_fault(netlist, flops, fault):
    """Swap the first two chains' scan inputs, or break one chain in the middle."""
    text = netlist.read_text()
    chains = {}
    for row in flops:
        chains.setdefault(int(row["chain"]), []).append(row["flop"].replace("\\", ""))
    if fault == "swap":
        targets = [chains[0][0], chains[1][0]]
    else:
        middle = chains[0][len(chains[0]) // 2]
        targets = [middle]
    spans = [instance_body(text, name) for name in targets]
    connections = []
    for start, end in spans:
        match = re.search(r"\.SCD\(([^()]*?)\)", text[start:end])
        connections.append((start + match.start(1), start + match.end(1), match.group(1)))
    if fault == "swap":
        replacements = [(connections[0][0], connections[0][1], connections[1][2]), (connections[1][0], connections[1][1], connections[0][2])]
    else:
        replacements = [(connections[0][0], connections[0][1], "1'b0")]
    for start, end, value in sorted(replacements, reverse=True):
        text = text[:start] + value + text[end:]
    netlist.write_text(text)
    print(f"scan shift: fault '{fault}' injected at {', '.join(targets)}")


def write_bench(path, ports, cycles):
    lines = ["// Scan shift bench", "", "module scan_bench;", ""]
    lines.append("  logic clock = 0;")
    lines.append(f"  logic [{CHAINS - 1}:0] pattern [0:{cycles - 1}];")
    for name, (direction, width) in ports.items():
        lines.append(f"  wire [{width - 1}:0] {name}_pin;")
    lines.append("")
    lines.append("  // Hold test mode and shift")
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        if name in ("core_clk", "ctrl_clk"):
            value = "clock"
        elif name in ("core_rst_n", "ctrl_rst_n", "test_mode", "scan_en"):
            value = "1'b1"
        elif name == "scan_in":
            continue
        else:
            value = f"{width}'d0"
        lines.append(f"  assign {name}_pin = {value};")
    lines.append(f"  logic [{CHAINS - 1}:0] scan_data = 0;")
    lines.append("  assign scan_in_pin = scan_data;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name}_pin)" for name in ports)
    lines.append(f"  dbs dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  // Shift one word a cycle and print the outputs after each edge")
    lines.append("  initial begin")
    lines.append('    $readmemh("pattern.hex", pattern);')
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_data = pattern[cycle];")
    lines.append("      #25 clock = 1;")
    lines.append("      #25 clock = 0;")
    lines.append('      $display("%h", scan_out_pin);')
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist written from the database.")
    parser.add_argument("--database", type=Path, default=Path(os.environ.get("SCAN_SHIFT_DATABASE", DATABASE)),
                        help="final database of the level (default $SCAN_SHIFT_DATABASE, else the base's 6_final.odb)")
    parser.add_argument("--plan", type=Path, default=PLAN, help="spare plan, for the spare cells' name prefix")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--fault", choices=["swap", "break"], default=None, help="simulate a netlist with a deliberate fault")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    database = options.database.resolve()
    out = options.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    print(f"scan shift: database {database}")
    if not verdict(database.exists(), f"database {database} exists"):
        finish()
    prefix = json.loads(options.plan.read_text())["prefix"]
    print(f"scan shift: spare cells are named {prefix}* ({options.plan})")

    # Trace the chains and write the netlist
    environment = dict(os.environ, SCAN_DATABASE=str(database), SCAN_OUT=str(out), SCAN_SPARE_PREFIX=prefix)
    print("scan shift: tracing chains", flush=True)
    with open(out / "trace.log", "w") as handle:
        traced = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/scan_trace.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment).returncode == 0
    if not verdict(traced and (out / "chains.tsv").exists(), f"chains traced (log {out / 'trace.log'})"):
        finish()
    chains = read_table(out / "chains.tsv")
    flops = read_table(out / "flops.tsv")
    spares = read_table(out / "spares.tsv")
    counts = re.search(r"(\d+) scan flip-flops in .*, (\d+) of them spares \((\d+) used\)", (out / "trace.log").read_text())
    scan_total, spare_total, used_total = (int(value) for value in counts.groups())
    unused = {row["flop"] for row in spares if row["state"] == "unused"}
    used = {row["flop"] for row in spares if row["state"] == "used"}
    if not verdict(len(spares) == spare_total and len(unused) + len(used) == spare_total and len(used) == used_total,
                   f"{spare_total} spare flip-flops listed, {len(used)} used and {len(unused)} unused"):
        finish()

    # Check the chains' structure; unused spares are left out of the lengths
    verdict(len(chains) == CHAINS, f"{len(chains)} chains, {CHAINS} expected")
    lengths = {}
    counted = {}
    for chain in chains:
        index = int(chain["chain"])
        length = int(chain["length"])
        lengths[index] = length
        counted[index] = sum(1 for row in flops if int(row["chain"]) == index and row["flop"] not in unused)
        clocks = [clock for clock in chain["clocks"].split(",") if clock]
        label = f"chain {index}"
        verdict(chain["error"] == "" and chain["end"] == f"scan_out[{index}]",
                f"{label} runs from scan_in[{index}] to {chain['end'] or 'nowhere'} {chain['error']}".rstrip())
        verdict(counted[index] > 0 and len(clocks) == 1 and clocks[0] in CLOCKS,
                f"{label} has {counted[index]} flip-flops on one clock ({chain['clocks']})")
        last = chain["last"].replace("\\", "")
        verdict(not any(re.match(pattern, last) for pattern in FIRST_STAGES), f"{label} ends on {last}, not a reset synchronizer's first stage")
    print("scan shift: chain lengths " + " ".join(f"{index}:{counted[index]}" for index in sorted(counted))
          + f" (total {sum(counted.values())}, unused spares left out)")
    names = [row["flop"] for row in flops]
    chained = [name for name in names if name not in unused]
    expected = scan_total - len(unused)
    verdict(len(chained) == expected and len(set(chained)) == len(chained),
            f"chains hold {len(set(chained))} of {expected} scan flip-flops, each once ({len(unused)} unused spares left out)")
    stray = sorted(unused & set(names))
    verdict(not stray, f"no unused spare flip-flop is on a chain ({len(stray)} of {len(unused)} are{': ' + ' '.join(stray[:4]) if stray else ''})")
    missing = sorted(used - set(names))
    verdict(not missing, f"every used spare flip-flop is on a chain ({len(used) - len(missing)} of {len(used)}"
            f"{', off: ' + ' '.join(missing[:4]) if missing else ''})")
    if TALLY.failures or not lengths:
        finish()

    # Build the cell models
    cells = out / "cells.v"
    models = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch {CELL_LIBERTY}", f"write_verilog -noattr {cells}"]
    for liberty in SRAM_LIBERTY:
        models.insert(1, f"read_liberty -lib {liberty}")
    models.append(f"write_verilog -noattr -blackboxes {out / 'macros.v'}")
    if not verdict(run(["yosys", "-q", "-p", "; ".join(models)], out / "cells.log"), "cell models read from Liberty"):
        finish()
    (out / "clock_gates.v").write_text(CLOCK_GATE_MODELS)

    # Prepare the netlist and the pattern
    netlist = out / "netlist.v"
    clashes = (out / "name_clashes.txt").read_text().split()
    if not verdict(not clashes, f"no instance shares a net's name ({len(clashes)} do: {' '.join(clashes[:8])})"):
        rename_instances(netlist, clashes)
    if options.fault:
        inject_fault(netlist, flops, options.fault)
    ports = port_widths(netlist)
    cycles = max(lengths.values()) + EXTRA_CYCLES
    generator = random.Random(options.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (out / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))
    write_bench(out / "scan_bench.sv", ports, cycles)

    # Build and run the simulation
    # Macros are empty stubs: in shift their outputs reach only functional data inputs.
    build = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_bench", "--Mdir", out / "obj", "-o", "scan_bench",
             out / "scan_bench.sv", netlist, cells, out / "clock_gates.v", out / "macros.v"]
    if not verdict(run(build, out / "build.log"), f"Verilator build (log {out / 'build.log'})"):
        finish()
    with open(out / "run.log", "w") as handle:
        simulated = subprocess.run([out / "obj/scan_bench"], stdout=handle, stderr=subprocess.STDOUT, cwd=out).returncode == 0
    outputs = [line.strip() for line in (out / "run.log").read_text().splitlines() if re.fullmatch(r"[0-9a-fA-FxXzZ]{4}", line.strip())]
    if not verdict(simulated and len(outputs) == cycles, f"simulation ran {len(outputs)} of {cycles} cycles"):
        finish()

    # Compare each chain's output with its input, delayed by its length
    inverted = {int(chain["chain"]): int(chain["inverted"]) for chain in chains}
    for index, length in sorted(lengths.items()):
        mismatches = 0
        compared = 0
        for cycle in range(length - 1, cycles):
            text = outputs[cycle]
            word = int(text, 16) if re.fullmatch(r"[0-9a-fA-F]+", text) else None
            expected = (pattern[cycle - length + 1] >> index & 1) ^ inverted[index]
            compared += 1
            if word is None or (word >> index & 1) != expected:
                mismatches += 1
        verdict(mismatches == 0, f"chain {index} returns the pattern after exactly {length} cycles ({compared} bits compared, {mismatches} wrong)")
    finish()


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, AttributeError, TypeError) as problem:
        verdict(False, f"scan shift stopped: {problem}")
        finish()
