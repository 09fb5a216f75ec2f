#!/usr/bin/env bash
# ============================================================================
# run.sh  Spatial FFT and magnitude against release 2.0.1
# ============================================================================
set -euo pipefail

# The changed pair runs beside the pair of release 2.0.1 from a core reset
# in the first cycle. The reset and every input are free in every later
# cycle, and the released pair sees the beat's bin, first flag and pixels
# only while beat valid is high, with free values otherwise. scan_en is low
# and the clock gates are read as enables. out_valid is compared in every
# cycle, and bin, first flag and magnitudes in every cycle from the first
# load of the output register on, which the release proof needs.
#
#   part    proves                                         engine        depth  time
#   stage1  stage 1 registers and stage valids equal in    smtbmc yices  1      1 s
#           every cycle
#   pair    every later stage register against the         smtbmc yices  1      8 s
#           released one of its stage, and the outputs,
#           with stage 1 as part stage1 proves it
#
# Without the stage invariants, k-induction at depth 6 was still open after
# 20 minutes.
#
# --mutate runs each broken copy as a bounded check from reset of the
# outputs alone, and each must fail.
#
#   mutant      change                                        fails at step
#   absolute    beam 5's imaginary part negated as ~x, one    6
#               less than its absolute value
#   butterfly   beam 7's real part as the sum of its odd      6
#               differences
#
# Both also fail the induction of part pair. A beam whose real and
# imaginary parts are both negated would pass, as it should, because the
# magnitudes do not change.

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${DATAPATH_RELEASE_WORK:-$root/build/formal_datapath_release}
released=${RELEASED_COMMIT:-bf90207}
jobs=${FORMAL_JOBS:-2}
limit=${FORMAL_TIMEOUT:-1200}

case "$*" in
    "")       run=proof;  tasks="stage1 pair" ;;
    --mutate) run=mutant; tasks="absolute butterfly" ;;
    *)        echo "usage: run.sh [--mutate]" >&2; exit 2 ;;
esac

rm -rf "${work:?}/$run" && mkdir -p "$work/$run" && cd "$work/$run"

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

mutate() {
    mkdir "$1"
    sed "$2" "$root/rtl/spatial_fft.sv" > "$1/spatial_fft.sv"
    cmp -s "$root/rtl/spatial_fft.sv" "$1/spatial_fft.sv" && { echo "mutation $1 did not apply" >&2; exit 1; }
    return 0
}

if [ $run = mutant ]; then
    mutate absolute "s/^        out_bin   <= stage3_bin;/        absolute_imag[5] <= stage3_odd_beam_imag[2][19] ? 19'(~stage3_odd_beam_imag[2]) : stage3_odd_beam_imag[2][18:0];\n&/"
    mutate butterfly "s/stage3_odd_beam_real\[3\]     <= 20'(stage2_odd_difference0_real) - /stage3_odd_beam_real[3]     <= 20'(stage2_odd_difference0_real) + /"
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for unit in spatial_fft magnitude; do
    git -C "$root" show "$released:rtl/$unit.sv" | sed "s/^module $unit /module ${unit}_released /" > ${unit}_released.sv
    grep -q "^module ${unit}_released " ${unit}_released.sv || { echo "no released copy of $unit" >&2; exit 1; }
done

# Sources of a task, with its broken FFT in place of the original
sources() {
    local fft=$root/rtl/spatial_fft.sv
    [ -n "$1" ] && fft=$PWD/$1/spatial_fft.sv
    echo "$root/formal/datapath_release/datapath_release_check.sv $PWD/spatial_fft_released.sv" \
        "$PWD/magnitude_released.sv $fft $root/rtl/magnitude.sv $root/rtl/clock_gate.sv $root/sim/sg13g2_slgcp_1.v"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

cat > datapath.sby <<SBY
[tasks]
stage1 induction
pair induction
absolute bounded
butterfly bounded

[options]
induction: mode prove
induction: depth 1
bounded: mode bmc
bounded: depth 10
timeout $limit

[engines]
smtbmc yices

[script]
stage1: read_slang --top datapath_release_check -D CHECK_STAGE1 $(sources "")
pair: read_slang --top datapath_release_check -D CHECK_STAGES $(sources "")
absolute: read_slang --top datapath_release_check $(sources absolute)
butterfly: read_slang --top datapath_release_check $(sources butterfly)
chformal -remove t:\$check a:src=*datapath_release_check.sv* %d
prep -flatten -top datapath_release_check
memory_map
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-any t:\$check
SBY

# sby was seen to hang after its own time-out, so the shell limits it too
start=$(date +%s)
timeout --kill-after=30 $(( limit + 120 )) sby -j "$jobs" -f datapath.sby $tasks > sby.log 2>&1 || true
grep -E "summary: +(engine|successful|failed)|failed assertion|DONE" sby.log || true
echo "run time $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A task without a status file counts as an error
wanted=PASS
[ $run = mutant ] && wanted=FAIL
verdict=$(for task in $tasks; do
    echo "$task $(cut -d ' ' -f 1 datapath_$task/status 2>/dev/null || echo ERROR)"
done)
if echo "$verdict" | grep -qv " $wanted\$"; then
    echo "$verdict" | grep -v " $wanted\$" | sed "s/^\(.*\) \(.*\)\$/DATAPATH RELEASE FAIL: \1 gave \2, not $wanted/"
    exit 1
fi
if [ $run = proof ]; then
    echo "DATAPATH RELEASE PASS: $tasks proved"
else
    echo "DATAPATH RELEASE PASS: every broken copy fails"
fi
