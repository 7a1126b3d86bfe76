#!/usr/bin/env bash
# Usage: tools/equiv_netlists.sh GOLDEN_NETLIST CANDIDATE_NETLIST WORK_DIR
set -euo pipefail

golden=$(realpath "$1")
candidate=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

# INPUTS
# eqcheck refuses inputs in its working folder and paths through links, so they go one folder down, by real path.
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
python3 "$(dirname "$0")/drop_output.py" scan_out "$golden" "$work/in/golden.v"
python3 "$(dirname "$0")/drop_output.py" scan_out "$candidate" "$work/in/candidate.v"

# The layout's spare cells have no partner in a synthesized netlist, and a register without one leaves the
# paired proof undecided. They come out of the candidate where it has them, once shown to drive nothing but
# other spares and scan inputs.
if grep -q '^ *sg13g2_[a-z0-9_]* spare_' "$work/in/candidate.v"; then
    python3 "$(dirname "$0")/drop_spares.py" "$work/in/candidate.v" "$work/in/candidate_cut.v"
    mv "$work/in/candidate_cut.v" "$work/in/candidate.v"
fi

# JOB
# Both sides are netlists whose registers keep their names, so they are paired one to one and compared from the
# first frame. Scan is held off and the scan outputs are taken off both sides. Glitches and crossings of the two
# clocks are left to the crossing check of sign-off.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'windward'
verilog_design2_top: 'windward'
liberty_files: ['${libs[0]}', '${libs[1]}', '${libs[2]}']
registers: paired
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1800
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
