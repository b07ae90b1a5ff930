#!/bin/bash
# Mutant 9 proof

set -u
proof=$(cd "$(dirname "$0")" && pwd)
source=${MUTANT9_SOURCE:-build/mbist/src}
work=${MUTANT9_DIR:-build/mbist/mutant9}
jobs=${MUTANT9_JOBS:-2}
failed=0

# Check the patched copy
if [ ! -f "$source/rtl/dpd_history.sv" ] || [ ! -f "$source/rtl/dpd_sram.sv" ]; then
    echo "mutant9 proof: FAIL, no patched RTL in $source (make mbist-source writes it)"
    exit 1
fi
for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2; do
    if ! command -v $tool > /dev/null; then
        echo "mutant9 proof: FAIL, $tool not found"
        exit 1
    fi
done
echo "mutant9 proof: $(yosys -V)"

# Copy the RTL twice, the second time with the delay clamp lowered to 1
rm -rf "$work"
mkdir -p "$work/design" "$work/clamp_low_1"
cp -r "$source/rtl" "$work/design/rtl"
cp -r "$source/rtl" "$work/clamp_low_1/rtl"
if ! patch -d "$work/clamp_low_1" -p1 --batch --forward --no-backup-if-mismatch \
        < "$proof/clamp_low_1.patch" > "$work/clamp_low_1/patch.log" 2>&1; then
    cat "$work/clamp_low_1/patch.log"
    echo "mutant9 proof: FAIL, clamp_low_1.patch does not apply to $source/rtl"
    exit 1
fi
cp "$proof/mutant9.sby" "$proof/mutant9_top.sv" "$proof/mutant9_check.sv" "$proof/proof_cells.sv" "$work/"
echo "mutant9 proof: sources copied from $source to $work"

# Run one task of the job, log in WORK/TASK.log
run_task() {
    local task=$1
    local start
    start=$(date +%s)
    echo "mutant9 proof: $task: running, log in $work/$task.log"
    (cd "$work" && sby -j "$jobs" -f mutant9.sby "$task") > "$work/$task.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E "summary: +(engine_|successful|reached)|DONE" "$work/$task.log" | sed 's/^SBY [0-9:]* /  /' | head -n 8
}

# Prove by induction over the delay bounds
run_task induction
if [ $status -eq 0 ] && grep -q "successful proof by k-induction" "$work/induction.log"; then
    echo "mutant9 proof: induction: PASS in $seconds s"
else
    echo "mutant9 proof: induction: FAIL, exit $status in $seconds s"
    failed=$((failed + 1))
fi

# Prove again by property-directed reachability
run_task pdr
if [ $status -eq 0 ] && grep -q "returned PASS" "$work/pdr.log"; then
    echo "mutant9 proof: pdr: PASS in $seconds s"
else
    echo "mutant9 proof: pdr: FAIL, exit $status in $seconds s"
    failed=$((failed + 1))
fi

# Reach a self-test hold and a read of tap 3
run_task reach
if [ $status -eq 0 ] && grep -q "reached cover statement .*hold_reached" "$work/reach.log" \
        && grep -q "reached cover statement .*read_reached" "$work/reach.log"; then
    echo "mutant9 proof: reach: PASS in $seconds s"
else
    echo "mutant9 proof: reach: FAIL, exit $status in $seconds s"
    failed=$((failed + 1))
fi

# Fail the proof on the lowered clamp
# The failure must reach the properties themselves, not only the delay bounds.
run_task clamp_low_1
summary="$work/mutant9_clamp_low_1/FAIL"
if [ $status -eq 2 ] && [ -f "$summary" ] \
        && grep -q "u_sram3.u_mutant9_check.mutant_agrees" "$summary" \
        && grep -q "tap\[3\].hold_blocks_read" "$summary"; then
    step=$(grep "u_sram3.u_mutant9_check.mutant_agrees" "$summary" | sed 's/.* step //' | sort -n | head -n 1)
    echo "mutant9 proof: clamp_low_1: failed as it must, u_sram3's read enable differs from the mutant's at step $step, $seconds s"
else
    echo "mutant9 proof: clamp_low_1: FAIL, the lowered clamp was not caught (exit $status, $seconds s)"
    failed=$((failed + 1))
fi

if [ $failed -ne 0 ]; then
    echo "mutant9 proof: FAIL, $failed of 4 tasks"
    exit 1
fi
echo "mutant9 proof: PASS, mutant 9 is equivalent from reset"
