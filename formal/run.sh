#!/usr/bin/env bash
set -uo pipefail

out=build/formal
python3 formal/mutate.py --out "$out/mutants" || exit 1

# CHECKS
# Each entry is the .sby file, the task and the status it must end with. The bad tasks take a change that is
# not equivalent, or an input assumption that is too weak, and must not pass.
checks=(
    "walk proof PASS"
    "walk reach PASS"
    "walk proof_bad UNKNOWN"
    "walk bad FAIL"
    "walk drawn PASS"
    "walk drawn_reach PASS"
    "walk drawn_bad FAIL"
    "slot proof_x8 PASS"
    "slot proof_x4 PASS"
    "slot free_x8 FAIL"
    "slot free_x4 FAIL"
    "slot bad_x8 FAIL"
    "slot bad_x4 FAIL"
    "sets proof_x8 PASS"
    "sets proof_x4 PASS"
    "sets bad_x8 FAIL"
    "slice proof_x8 PASS"
    "slice proof_x4 PASS"
    "slice bad_x8 FAIL"
)
# Without the strengthening invariants the induction does not close; these take several minutes.
if [ "${1:-}" = "--all" ]; then
    checks+=("walk unstrengthened UNKNOWN" "sets unstrengthened_x8 UNKNOWN")
fi

# RUNS
failed=0
for check in "${checks[@]}"; do
    read -r file task expected <<< "$check"
    log="$out/${file}_$task.log"
    timeout 1800 sby -f -d "$out/${file}_$task" "formal/$file.sby" "$task" > "$log" 2>&1
    status=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$log" | tail -n 1)
    if [ "$status" = "$expected" ]; then
        echo "ok   $file $task: $status"
    else
        echo "FAIL $file $task: ${status:-no status}, expected $expected (see $log)"
        failed=$((failed + 1))
    fi
done
echo "$((${#checks[@]} - failed)) as expected, $failed not"
[ $failed -eq 0 ]
