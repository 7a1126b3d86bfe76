#!/usr/bin/env bash
# Usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR SOURCES...
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

# INPUTS
# eqcheck refuses inputs in its working folder and paths through links, so they go one folder down, by real path.
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
# RTL_DEFINES holds the level's defines, NAME=VALUE each.
define_flags=()
for define in ${RTL_DEFINES:-}; do define_flags+=(-D "$define"); done
gatesyn ref --top windward "${lib_flags[@]}" "${define_flags[@]}" --remove-port scan_out --threads 4 \
    --findings "$work/out/findings.txt" -o "$work/in/reference.v" "$@"
python3 "$(dirname "$0")/drop_output.py" scan_out "$netlist" "$work/in/netlist.v"

# An x that the RTL leaves (a read past the end of an array, say) may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/out/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the reference holds x, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/out/findings.txt"
fi

# JOB
# Scan is compared in functional mode only, with scan_en held low and the scan outputs taken off both sides.
# Two unrelated clocks leave glitches and crossings to the crossing check of sign-off. Both resets are named, so
# that states which no reset reaches do not count.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'windward'
verilog_design2_top: 'windward'
liberty_files: ['${libs[0]}', '${libs[1]}', '${libs[2]}']
mode: replace
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 8
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: 4
budget_wall_s: 3600
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
