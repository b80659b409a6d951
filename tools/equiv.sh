#!/bin/sh
# =============================================================================
# equiv.sh : eqcheck job of a layout netlist against the RTL
# =============================================================================
set -eu

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for macro in $MACROS; do
    libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$OUT_DIR"
work=$(realpath "$OUT_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference without the scan outputs
lib_words=""
for lib in $libs; do
    lib_words="$lib_words --lib $lib"
done
gatesyn ref --top "$TOP" $lib_words --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# Netlist copy with scan_out turned into an inner wire
python3 - "$NETLIST" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(';', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', body, count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + ';' + body)
PYTHON

if [ -n "${HINTS:-}" ] && [ -d "$HINTS" ]; then
    cp -r "$HINTS" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

lib_list=$(printf "'%s', " $libs | sed 's/, $//')

# scan_en is held low, so every scan flop takes its functional data pin
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$CLOCKS]
control_rule: off
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 900
report_json: 'equiv.json'
log_file: 'equiv.log'
$hints
JOB

cd "$work"
eqcheck --config job.yaml > equiv.out 2>&1 && status=0 || status=$?
tail -5 equiv.out
exit $status
