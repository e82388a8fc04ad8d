#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
mkdir -p "$out"
cd "$root"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "xcheck: $tool not found"; exit 1; }
done

# Elaborate the RTL to plain Verilog, keeping four-state behaviour; XCHECK_DESIGN
# names another design description, such as the ECO level's eco/design.json
design=${XCHECK_DESIGN:-design.json}
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
echo "xcheck: elaborating $(echo $files | wc -w) RTL files"
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib; \
  read_liberty -lib $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib; \
  read_slang $files; hierarchy -top dbs; proc; chformal -remove; bwmuxmap; opt_clean; write_verilog -noattr $out/dbs_rtl.v"

# Compile and run once with reset and once without
run() {
  local name=$1
  shift
  iverilog -g2012 -DFUNCTIONAL "$@" -o "$out/$name.vvp" -s dbs_xcheck_tb \
    tests/xcheck/dbs_xcheck_tb.v "$out/dbs_rtl.v" \
    $cells/verilog/sg13g2_stdcell.v $cells/verilog/sg13g2_udp.v \
    $sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    2> "$out/$name.iverilog.log" || { echo "xcheck: iverilog failed, see $out/$name.iverilog.log"; tail -5 "$out/$name.iverilog.log"; exit 1; }
  vvp -n "$out/$name.vvp" | tee "$out/$name.log"
}

echo "xcheck: run with reset"
run reset
echo "xcheck: run without reset, which must fail"
run noreset -DSKIP_RESET

passed=0
failed=0
if grep -qx "1 passed, 0 failed" "$out/reset.log"; then
  passed=$((passed + 1))
else
  echo "xcheck: control outputs unknown after reset"
  failed=$((failed + 1))
fi
if grep -qx "0 passed, 1 failed" "$out/noreset.log"; then
  passed=$((passed + 1))
else
  echo "xcheck: the check did not see unknown outputs without reset"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
