#!/usr/bin/env bash
# ============================================================================
# run.sh  Bounded check of the corner-turn buffer
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FORMAL_WORK:-$root/build/formal}
# The first frame completes at cycle 513 at the earliest, and its bin b
# leaves the read rotator at cycle 518 + b. A cycle is two solver steps, so
# 520 cycles compare bins 0 and 1 of every pixel, the second at step 1039.
# The wrong rotation fails there after 43 minutes on one core. The design
# itself was free of failures through step 1038 after 38 minutes, and step
# 1039 was still undecided 40 minutes later, when the run was stopped, so
# no pass has been seen at this depth. A run of 200 cycles, which checks the
# frame rules before any frame can complete, passes in three minutes. The
# full readout needs 1040 cycles and was not run.
cycles=520
limit=${FORMAL_TIMEOUT:-10800}
task=check

while [ $# -gt 0 ]; do
    case $1 in
        --mutate) task=mutate ;;
        --cycles) cycles=$2; shift ;;
        *) echo "usage: run.sh [--mutate] [--cycles N]" >&2; exit 2 ;;
    esac
    shift
done

mkdir -p "$work"
cd "$work"

# Mutant with the read rotation turned the wrong way
rotator=$root/rtl/read_rotator.sv
if [ $task = mutate ]; then
    sed 's/3'"'"'(p) + capture_bin\[2:0\]/3'"'"'(p) - capture_bin[2:0]/' "$rotator" > read_rotator_mutant.sv
    cmp -s "$rotator" read_rotator_mutant.sv && { echo "mutation did not apply" >&2; exit 1; }
    rotator=$work/read_rotator_mutant.sv
fi

rtl="$root/rtl/spectra_writer.sv $root/rtl/write_rotator.sv $root/rtl/bank_pair.sv
     $root/rtl/sram_512x32.sv $root/rtl/frame_reader.sv $rotator
     $root/rtl/clock_gate.sv $root/sim/sg13g2_slgcp_1.v"
formal="$root/formal/corner_turn_check.sv $root/formal/formal_environment.v $root/formal/abstract_sram.v"

# Every abstract macro watches the reference cell's address
connections=""
for m in 0 1 2 3 4 5 6 7; do
    for set in a b; do
        connections+="connect -nomap -set gen_bank_${m}__u_bank_pair_u_sram_${set}_u_macro_watched_address watched_address"$'\n'
    done
done

cat > corner_turn_$task.sby <<SBY
[options]
mode bmc
depth $((2 * cycles))
multiclock on
timeout $limit

[engines]
abc bmc3

[script]
read_slang --top corner_turn_check $(echo $rtl) $formal --blackboxed-module formal_environment --blackboxed-module RM_IHPSG13_1P_512x32_c2_bm_bist
read_verilog -formal -overwrite $root/formal/formal_environment.v $root/formal/abstract_sram.v
hierarchy -top corner_turn_check
proc
flatten
rename -unescape w:*watched_address
${connections}opt_clean
SBY

start=$(date +%s)
status=0
sby -f corner_turn_$task.sby > sby_$task.log 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "summary|DONE|Assert failed" sby_$task.log || true
echo "task $task, $cycles cycles ($((2 * cycles)) steps), $elapsed s, sby status $status"

# The mutant must fail, and the design must pass
if [ $task = mutate ]; then
    [ $status -eq 2 ] || { echo "FORMAL FAIL: the mutant was not caught"; exit 1; }
    echo "FORMAL PASS: the mutant was caught"
else
    [ $status -eq 0 ] || { echo "FORMAL FAIL"; exit 1; }
    echo "FORMAL PASS: no failure within $cycles cycles"
fi
