#!/usr/bin/env bash
# ============================================================================
# run.sh  Formal checks of the corner-turn buffer
# ============================================================================
set -euo pipefail

# The bank mapping is proved in three parts, each by k-induction from any
# state that satisfies its assertions, so no part has to run a frame from
# reset. The solver is yices through the SMT flow, two steps per clock.
#
#   part        proves                                           depth   time
#   write_side  an accepted beat (p, g) writes lane j to bank      6 cy    50 s
#               (p + j) mod 8 of the write set at 64p + g,
#               no other macro write, frame events and tags
#   read_side   a request for bin b reads address 64((m - b)       7 cy    50 s
#               mod 8) + b/8 of every bank m of the read set,
#               and pixel p leaves from bank (p + b) mod 8
#   hand_off    frame_done starts bins 0 to 511 of frame_set,      3 cy     2 s
#               no write meets a read of the same set
#
# The times are on four cores, all three parts together in 90 s. Each part
# covers every pixel, bin, bank and both sets, and the write and read sides
# check the pins of all sixteen macros.
#
# The parts compose as follows. The write side shows that a completed frame
# has put bin b of pixel p into bank (p + b) mod 8 at 64p + b/8 of the set
# that frame_set names, and that nothing else writes that set. The hand-off
# shows that this set is read from the cycle of frame_done for 512 cycles,
# one bin per cycle, with no write to it in between. Write and read requests
# both reach the macros one edge later, so the last write of a frame comes
# before its first read. The read side then returns the word read from bank
# (p + b) mod 8 as pixel p of bin b. Each side takes the other two rules as
# assumptions, and the hand-off check proves them.
#
# Left out: resets after the first cycle, scan mode, the macro itself (a read
# returns a free word, so the proof relies on the macro storing what it is
# given), and the frame settings that ride along with the readout.

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FORMAL_WORK:-$root/build/formal}
cpus=${FORMAL_CPUS:-0-3}
limit=${FORMAL_TIMEOUT:-1200}
mutant=none

while [ $# -gt 0 ]; do
    case $1 in
        --mutate) mutant=${2:-rotation}; shift ;;
        *) echo "usage: run.sh [--mutate rotation|address]" >&2; exit 2 ;;
    esac
    shift
done

mkdir -p "$work"
cd "$work"

rtl=$root/rtl
writer=$rtl/spectra_writer.sv
rotator=$rtl/read_rotator.sv
tasks="write_side read_side hand_off"

# Mutants
case $mutant in
    none) ;;
    rotation)
        sed 's/3'"'"'(p) + capture_bin\[2:0\]/3'"'"'(p) - capture_bin[2:0]/' "$rotator" > read_rotator_mutant.sv
        cmp -s "$rotator" read_rotator_mutant.sv && { echo "mutation did not apply" >&2; exit 1; }
        rotator=$work/read_rotator_mutant.sv
        tasks=read_side ;;
    address)
        sed 's/assign write_address = {beat_pixel, beat_bin};/assign write_address = {beat_bin, beat_pixel};/' "$writer" > spectra_writer_mutant.sv
        cmp -s "$writer" spectra_writer_mutant.sv && { echo "mutation did not apply" >&2; exit 1; }
        writer=$work/spectra_writer_mutant.sv
        tasks=write_side ;;
    *) echo "unknown mutant $mutant" >&2; exit 2 ;;
esac

common="$rtl/bank_pair.sv $rtl/sram_512x32.sv $rtl/clock_gate.sv $root/sim/sg13g2_slgcp_1.v
        $root/formal/abstract_sram.v $root/formal/formal_environment.v"
common=$(echo $common)

cat > corner_turn.sby <<SBY
[tasks]
write_side
read_side
hand_off

[options]
mode prove
multiclock on
timeout $limit
write_side: depth 12
read_side: depth 14
hand_off: depth 6

[engines]
smtbmc yices

[script]
write_side: read_slang --top write_side_check $root/formal/write_side_check.sv $writer $rtl/write_rotator.sv $common --blackboxed-module formal_environment
read_side: read_slang --top read_side_check $root/formal/read_side_check.sv $rtl/frame_reader.sv $rotator $common --blackboxed-module formal_environment
hand_off: read_slang --top hand_off_check $root/formal/hand_off_check.sv $writer $rtl/write_rotator.sv $rtl/frame_reader.sv $common --blackboxed-module formal_environment
read_verilog -formal -overwrite $root/formal/formal_environment.v
write_side: hierarchy -top write_side_check
read_side: hierarchy -top read_side_check
hand_off: hierarchy -top hand_off_check
proc
flatten
opt_clean
SBY

start=$(date +%s)
taskset -c "$cpus" sby -j 4 -f corner_turn.sby $tasks > sby.log 2>&1 || true
elapsed=$(( $(date +%s) - start ))
grep -E "summary: (engine|successful|failed)|DONE" sby.log || true
echo "$tasks: $elapsed s"

# Every part must be proved, and a mutant must give a counterexample
failed=0
for task in $tasks; do
    result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' corner_turn_$task/status 2>/dev/null || true)
    [ -n "$result" ] || result=$(grep -o "DONE ([A-Z]*" corner_turn_$task/logfile.txt 2>/dev/null | cut -c7- || echo ERROR)
    if [ $mutant = none ]; then
        [ "$result" = PASS ] || { echo "FORMAL FAIL: $task $result"; failed=1; }
    else
        [ "$result" = FAIL ] || { echo "FORMAL FAIL: mutant $mutant not caught by $task ($result)"; failed=1; }
    fi
done
[ $failed -eq 0 ] || exit 1
if [ $mutant = none ]; then
    echo "FORMAL PASS: $tasks proved"
else
    echo "FORMAL PASS: mutant $mutant caught"
fi
