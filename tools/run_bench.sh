#!/bin/bash
# =============================================================================
# run_bench.sh : top-level testbench runs in poppy
# =============================================================================

# usage: tools/run_bench.sh [build folder] [test ...], all runs by default

set -u
cd "$(dirname "$0")/.."

build_dir=${1:-build/sim}
shift || true
mkdir -p "$build_dir"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
file_list=$build_dir/rxfe_tb.f

# file list
python3 - "$file_list" "$kit" <<'PYTHON'
import glob, json, sys
design = json.load(open("designs/rxfe.json"))
lines = ["--timescale 1ns/1ps", "+notimingchecks"]
lines.append("-v " + sys.argv[2] + "/sg13g2_stdcell/verilog/sg13g2_udp.v")
lines.append("-v " + sys.argv[2] + "/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
# kit SRAMs only: the hardened partition is simulated as its RTL
for macro in design["macros"]:
    model = sys.argv[2] + "/sg13g2_sram/verilog/" + macro + ".v"
    if glob.glob(model):
        lines.append("-v " + model)
lines.append("-v " + sys.argv[2] + "/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for pattern in design["files"] + design["bench"]["files"]:
    lines += sorted(glob.glob(pattern))
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PYTHON

if [ $# -eq 0 ]; then
  set -- $(python3 -c 'import json; print(" ".join(p.split("=")[1].split()[0] for p in json.load(open("designs/rxfe.json"))["bench"]["plusargs"]))')
fi

# one run per test
status=0
for test in "$@"; do
  log=$build_dir/$test.log
  start=$(date +%s)
  poppy sim -f "$file_list" --top rxfe_tb --seed 1 +test="$test" +period_ns=7.35 > "$log" 2>&1
  code=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $code -ne 0 ]; then
    status=1
    last="exit $code, ${last:-no verdict}"
  elif [ "$last" != "BENCH PASS" ]; then
    status=1
  fi
  printf '%-10s %-12s %4d s  %s\n' "$test" "${last:-no verdict}" $(( $(date +%s) - start )) "$log"
done
exit $status
