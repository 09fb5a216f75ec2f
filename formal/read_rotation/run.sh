#!/usr/bin/env bash
# ============================================================================
# run.sh  Read rotation register and its release proof
# ============================================================================
set -euo pipefail

# Both parts run the frame reader and read rotator of release 2.0.1 beside
# the changed pair, from a core reset in the first cycle. Every input of
# the pair and the reset itself are free in every later cycle, frame_done
# during a readout included, which covers every environment that the block
# can give the pair, core resets in mid-frame among them. scan_en is low and
# the clock gates are read as enables. The RTL's own overlapping_frame
# assertion is dropped here and left to the corner-turn checks.
#
# Part decode proves that the reader's one-hot rotation register equals
# the decode of capture_bin[2:0] in every cycle, reset cycles included.
# Part release proves the changed pair equal to the released one at the
# pair's outputs. Registers without reset start from unrelated values in
# the two pairs, and the check module says which outputs are compared when.
#
#   part     engine        depth  time
#   decode   smtbmc yices  1      1 s
#   release  smtbmc yices  6      6 s
#
# --mutate runs each part on a broken copy as a bounded check from reset,
# and each must fail.
#
#   mutant      change                                     part     fails at step
#   no_reset    rotation register without the core reset   decode   0
#   off_by_one  rotation decoded from bin + 1              release  5
#
# The copy without the reset differs from the design only in reset cycles
# and in the first cycle after one, while capture_valid is low. After that
# the register loads the decode of pending_bin with capture_bin in every
# clock, so the ports cannot tell the two apart, which the same check with
# those cycles left out proves at depth 2.

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${READ_ROTATION_WORK:-$root/build/formal_read_rotation}
released=${RELEASED_COMMIT:-bf90207}
limit=${FORMAL_TIMEOUT:-1200}

usage="usage: run.sh decode|release [--mutate]"
part=${1:-}
case "$part" in
    decode|release) ;;
    *) echo "$usage" >&2; exit 2 ;;
esac
case "${2:-}" in
    "")       run=proof;  task=$part ;;
    --mutate) run=mutant; task=$( [ $part = decode ] && echo no_reset || echo off_by_one ) ;;
    *)        echo "$usage" >&2; exit 2 ;;
esac

rm -rf "${work:?}/$part.$run" && mkdir -p "$work/$part.$run" && cd "$work/$part.$run"

reader=$root/rtl/frame_reader.sv

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

mutate() {
    sed "$1" "$reader" > frame_reader.sv
    cmp -s "$reader" frame_reader.sv && { echo "mutation of the frame reader did not apply" >&2; exit 1; }
    reader=$PWD/frame_reader.sv
}

case $task in
    no_reset)
        mutate "/capture_rotation <= 8'b1;/d
            /capture_rotation <= pending_rotation;/d
            s/^    assign pending_rotation = .*/&\n\n    always_ff @(posedge clk) begin\n        capture_rotation <= pending_rotation;\n    end/" ;;
    off_by_one)
        mutate "s/assign pending_rotation = 8'b1 << pending_bin\[2:0\];/assign pending_rotation = 8'b1 << (pending_bin[2:0] + 3'd1);/" ;;
esac

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for unit in frame_reader read_rotator; do
    git -C "$root" show "$released:rtl/$unit.sv" | sed "s/^module $unit /module ${unit}_released /" > ${unit}_released.sv
    grep -q "^module ${unit}_released " ${unit}_released.sv || { echo "no released copy of $unit" >&2; exit 1; }
done

check=$root/formal/read_rotation/read_rotation_check.sv
sources="$check $PWD/frame_reader_released.sv $PWD/read_rotator_released.sv $reader $root/rtl/read_rotator.sv
    $root/rtl/clock_gate.sv $root/sim/sg13g2_slgcp_1.v"
define=$(echo "CHECK_$part" | tr a-z A-Z)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

cat > rotation.sby <<SBY
[tasks]
decode prove
release prove
no_reset bounded
off_by_one bounded

[options]
prove: mode prove
bounded: mode bmc
decode: depth 1
release: depth 6
no_reset: depth 4
off_by_one: depth 12
timeout $limit

[engines]
smtbmc yices

[script]
read_slang --top read_rotation_check -D $define $(echo $sources)
chformal -remove t:\$check a:src=*read_rotation_check.sv* %d
prep -flatten -top read_rotation_check
memory_map
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-any t:\$check
SBY

# sby was seen to hang after its own time-out, so the shell limits it too
start=$(date +%s)
timeout --kill-after=30 $(( limit + 120 )) sby -f rotation.sby $task > sby.log 2>&1 || true
grep -E "summary: +(engine|successful|failed)|failed assertion|DONE" sby.log || true
echo "run time $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A task without a status file counts as an error
wanted=PASS
[ $run = mutant ] && wanted=FAIL
result=$(cut -d ' ' -f 1 rotation_$task/status 2>/dev/null || echo ERROR)
if [ "$result" != $wanted ]; then
    echo "READ ROTATION FAIL: $task gave $result, not $wanted"
    exit 1
fi
if [ $run = proof ]; then
    echo "READ ROTATION PASS: $part proved"
else
    echo "READ ROTATION PASS: mutant $task fails part $part"
fi
