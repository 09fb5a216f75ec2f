#!/usr/bin/env bash
# ============================================================================
# run.sh  Proof of the running-sum CFAR beam
# ============================================================================
set -euo pipefail

# The beam with a ring window and a running reference sum is proved equal
# at detect and cut_magnitude to the shift-register beam of release 1.2, by
# k-induction from a core reset. The shift register has no reset, so the
# proof holds for the environment that the CFAR control gives: a sum is
# loaded only once ten bins have entered since the reset, and compare load
# is sum load one edge later. The window, the running sum and the level are
# tied to the reference by invariants that are proved with the outputs.
# Clock gates are read as enables of the ungated clock, and scan_en is held
# low, so neither the gate cells nor scan mode are covered. The induction
# step has not yet ended within the time limit (the running sum against the
# window's adder tree), so the target fails until it does.
#
#   task     result wanted
#   prove    PASS, every assertion holds at every step
#   cover    PASS, a detection is reached after a reset
#   mutant   FAIL, a trace from reset with the running sum taking
#            window[3] where window[2] leaves
#
# CFAR_REFERENCE names the release 1.2 beam, whose module is renamed here.

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CFAR_PROOF_WORK:-$root/build/formal_cfar}
reference=$(readlink -f "${CFAR_REFERENCE:?CFAR_REFERENCE must name the release 1.2 cfar_beam.sv}")
depth=${CFAR_PROOF_DEPTH:-2}
limit=${FORMAL_TIMEOUT:-1200}
beam=$root/rtl/cfar_beam.sv
tasks="prove cover"
run=proof
if [ "${1:-}" = --mutate ]; then
    tasks=mutant
    run=mutant
elif [ $# -gt 0 ]; then
    echo "usage: run.sh [--mutate]" >&2
    exit 2
fi

rm -rf "$work/$run"
mkdir -p "$work/$run"
cd "$work/$run"

sed 's/^module cfar_beam (/module cfar_beam_shift (/' "$reference" > cfar_beam_shift.sv
grep -q '^module cfar_beam_shift (' cfar_beam_shift.sv || { echo "reference module not found" >&2; exit 1; }

if [ "$tasks" = mutant ]; then
    sed 's/window_2 |= select\[j\] ? entries\[(j + 7) % CELLS\]/window_2 |= select[j] ? entries[(j + 6) % CELLS]/' \
        "$beam" > cfar_beam_mutant.sv
    cmp -s "$beam" cfar_beam_mutant.sv && { echo "mutation did not apply" >&2; exit 1; }
    beam=$PWD/cfar_beam_mutant.sv
fi

cat > cfar.sby <<SBY
[tasks]
prove
cover
mutant

[options]
prove: mode prove
prove: depth $depth
cover: mode cover
cover: depth 20
mutant: mode bmc
mutant: depth 20
timeout $limit

[engines]
smtbmc yices

[script]
read_slang --top cfar_running_sum_check $root/formal/cfar_running_sum/cfar_running_sum_check.sv $PWD/cfar_beam_shift.sv $beam $root/rtl/clock_gate.sv $root/sim/sg13g2_slgcp_1.v
prep -flatten -top cfar_running_sum_check
memory_map
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
SBY

start=$(date +%s)
sby -f cfar.sby $tasks > sby.log 2>&1 || true
grep -E "summary: (engine|failed|reached)|DONE" sby.log || true
echo "run time $(( $(date +%s) - start )) s"

failed=0
for task in $tasks; do
    result=$(cut -d ' ' -f 1 cfar_$task/status 2>/dev/null || true)
    [ -n "$result" ] || result=ERROR
    wanted=PASS
    [ "$task" = mutant ] && wanted=FAIL
    [ "$result" = $wanted ] || { echo "CFAR PROOF FAIL: $task gave $result, not $wanted"; failed=1; }
done
[ $failed -eq 0 ] || exit 1
echo "CFAR PROOF PASS: $tasks as wanted"
