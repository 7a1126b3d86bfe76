#!/usr/bin/env bash
# Usage: tools/bench.sh OUT_DIR
# BENCH_NETLIST=FILE runs on a flat netlist in place of the RTL, BENCH_RUNS="ring ..." keeps the runs of those tests,
# and BENCH_PLUSARGS is added to every run.
set -uo pipefail

out=$1
mkdir -p "$out"
design=${DESIGN:-design.json}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# SOURCES
# The level's defines, such as the lane count of the derivative, open the file list.
netlist=${BENCH_NETLIST:-}
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
    echo "no netlist $netlist"
    exit 1
fi
{
    python3 -c 'import json, sys; print("\n".join("+define+" + d for d in json.load(open(sys.argv[1])).get("defines") or []))' "$design"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(sys.argv[2:] or d["files"]))' "$design" $netlist
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"
} > "$out/files.f" || exit 1
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") || exit 1
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 1
mapfile -t runs < <(python3 -c '
import json, sys
tests = sys.argv[2].split()
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if not tests or any(word in ("+test=" + test for test in tests) for word in plusargs.split()):
        print(plusargs)' "$design" "${BENCH_RUNS:-}")
if [ "${#runs[@]}" -eq 0 ]; then
    echo "$design lists no bench runs${BENCH_RUNS:+ of $BENCH_RUNS}"
    exit 1
fi

# RUNS
# The kit's SRAM model checks its own timing, which means nothing at zero delay, so specify blocks are off.
passed=0
failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' /' ',_')
    log="$out/$name.log"
    # The plusargs of a run are split into words here, unquoted.
    poppy sim -f "$out/files.f" --top "$top" --seed 1 -nospecify --threads 4 --build-threads 4 --cache "$out/cache" \
        $plusargs ${BENCH_PLUSARGS:-} "+period_ns=$period" \
        > "$log" 2> "$log.stderr"
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "pass $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, last line: $last)"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
