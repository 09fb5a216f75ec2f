#!/usr/bin/env bash
# ============================================================================
# unit_equivalence.sh  Changed units proved against release 2.0's start
# ============================================================================
set -euo pipefail

# Each unit whose registers were gated for power is proved equal
# at its outputs to the same unit at the start of release 2.0, from reset
# and with resets at any clock edge. Registers without reset start from
# unrelated values in the two copies, so their outputs are compared in the
# cycles that carry them (see each check). scan_en is free.
#
#   part           unit             registers gated                  engine
#   writer         spectra_writer   chirp count, tags and frame set  k-induction
#   register_file  register_file    drop counters                    abc pdr
#
# --mutate runs every part on a copy with one fault and each must fail from
# reset. The writer's fault stops the chirp count, which shows within a few
# cycles. A fault that only the frame tag shows needs a whole frame of 512
# beats, deeper than the base case here.

root=$(cd "$(dirname "$0")/.." && pwd)
work=${UNIT_EQUIVALENCE_WORK:-$root/build/formal_units}
released=${RELEASED_COMMIT:-36a1ebe}
limit=${FORMAL_TIMEOUT:-1200}
mutant=none
if [ "${1:-}" = --mutate ]; then
    mutant=fault
elif [ $# -gt 0 ]; then
    echo "usage: unit_equivalence.sh [--mutate]" >&2
    exit 2
fi

mkdir -p "$work"
cd "$work"

# Released copies under their own module names
for unit in spectra_writer register_file; do
    git -C "$root" show "$released:rtl/$unit.sv" | sed "s/^module $unit /module ${unit}_released /" > ${unit}_released.sv
    grep -q "^module ${unit}_released " ${unit}_released.sv || { echo "no released copy of $unit" >&2; exit 1; }
done

writer=$root/rtl/spectra_writer.sv
register_file=$root/rtl/register_file.sv

# Faults
mutate() {
    sed "$2" "$1" > "$3"
    cmp -s "$1" "$3" && { echo "mutation of $1 did not apply" >&2; exit 1; }
    return 0
}

if [ $mutant = fault ]; then
    mutate "$writer" 's/assign tag_load = (beat_valid \& beat_chirp_start) | frame_last;/assign tag_load = frame_last;/' spectra_writer_mutant.sv
    mutate "$register_file" 's/ | frame_drop;/;/' register_file_mutant.sv
    writer=$work/spectra_writer_mutant.sv
    register_file=$work/register_file_mutant.sv
fi

common="$root/rtl/clock_gate.sv $root/sim/sg13g2_slgcp_1.v $root/formal/formal_environment.v"
common=$(echo $common)

cat > units.sby <<SBY
[tasks]
writer
register_file

[options]
mode prove
multiclock on
timeout $limit
writer: depth 8

[engines]
writer: smtbmc yices
register_file: abc pdr

[script]
writer: read_slang --top writer_equivalence_check $root/formal/writer_equivalence_check.sv $work/spectra_writer_released.sv $writer $common --blackboxed-module formal_environment
register_file: read_slang --top register_file_equivalence_check $root/formal/register_file_equivalence_check.sv $work/register_file_released.sv $register_file $common --blackboxed-module formal_environment
read_verilog -formal -overwrite $root/formal/formal_environment.v
writer: hierarchy -top writer_equivalence_check
register_file: hierarchy -top register_file_equivalence_check
proc
flatten
opt_clean
SBY

tasks="writer register_file"
sby -f units.sby $tasks > sby.log 2>&1 || true
grep -E "summary: engine|DONE" sby.log || true

failed=0
for task in $tasks; do
    result=$(cut -d ' ' -f 1 units_$task/status 2>/dev/null || true)
    [ -n "$result" ] || result=ERROR
    if [ $mutant = none ]; then
        [ "$result" = PASS ] || { echo "UNIT PROOF FAIL: $task $result"; failed=1; }
    else
        [ "$result" = FAIL ] || { echo "UNIT PROOF FAIL: fault not caught by $task ($result)"; failed=1; }
    fi
done
[ $failed -eq 0 ] || exit 1
if [ $mutant = none ]; then
    echo "UNIT PROOF PASS: $tasks proved"
else
    echo "UNIT PROOF PASS: every fault caught"
fi
