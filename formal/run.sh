#!/usr/bin/env bash
# ============================================================================
# run.sh  Formal checks of the corner-turn buffer
# ============================================================================
set -euo pipefail

# The corner-turn buffer is proved at full size by k-induction, from any
# state that satisfies the assertions, so no proof has to run a frame from
# reset. The end-to-end part compares the writer, both rotators, the sixteen
# macros and the reader with a plain memory, in the manner of a cache check.
# The free watched cell (pixel p, bin b) is kept by every macro at address
# 64p + b/8 and by the reference memory for each set. Every beat of bin b
# that leaves the read rotator must carry in pixel p the word that the
# reference holds for the frame's set. Its induction needs the writer to
# follow the frame rules and the reader to follow the completed frames,
# which it asserts as invariants.
#
# The other three parts check the same mapping at the macro pins of all
# sixteen macros, so a fault shows where it is. The write and read sides
# assume that no write meets a read of the same set and that frame_done
# never comes during a readout, which the hand-off part proves.
#
# The solver is yices through the SMT flow, at two steps per clock. The
# table gives the induction depth and the run time on four cores. All four
# parts together take about 2.5 minutes.
#
#   part        proves                                         depth   time
#   end_to_end  pixel p of bin b is the word written for it      7 cy   128 s
#   write_side  an accepted beat (p, g) writes lane j to bank    6 cy    36 s
#               (p + j) mod 8 of the write set at 64p + g, no
#               other macro is written, frame events and tags
#   read_side   a request for bin b reads 64((m - b) mod 8)      7 cy    55 s
#               + b/8 in every bank m of the read set, and
#               pixel p leaves from bank (p + b) mod 8
#   hand_off    frame_done starts bins 0 to 511 of frame_set,    3 cy     1 s
#               and no write meets a read of the same set
#
# Each mutant must give a counterexample from reset:
#
#   mutant    change                                 part           solver step
#   rotation  read rotation by -b instead of +b      read_side               13
#   address   write address {bin, pixel}             write_side               9
#                                                    end_to_end              11
#   drop      write set also toggles on a drop       hand_off_from_reset   1031
#
# The wrong rotation shows only after a frame has completed, so the
# end-to-end part fails on it in the induction step without a trace from
# reset. The drop mutant needs a completed frame as well, so it runs as a
# bounded check of 520 cycles from reset with the bmc3 engine of ABC, which
# takes 3 to 5 minutes.
#
# Reset may be asserted and released at any clock edge. Not covered: a reset
# asserted between clock edges, scan mode and the frame settings. The macro
# is abstract and holds one word, so the result assumes that a macro returns
# what was last written to the address.

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FORMAL_WORK:-$root/build/formal}
cpus=${FORMAL_CPUS:-0-3}
limit=${FORMAL_TIMEOUT:-1200}
mutant=none

while [ $# -gt 0 ]; do
    case $1 in
        --mutate)
            mutant=rotation
            if [ $# -gt 1 ] && [ "${2#--}" = "$2" ]; then
                mutant=$2
                shift
            fi ;;
        *) echo "usage: run.sh [--mutate rotation|address|drop]" >&2; exit 2 ;;
    esac
    shift
done

mkdir -p "$work"
cd "$work"

rtl=$root/rtl
writer=$rtl/spectra_writer.sv
rotator=$rtl/read_rotator.sv
tasks="write_side read_side hand_off end_to_end"

# Mutants
case $mutant in
    none) ;;
    rotation)
        sed 's/selected\[32\*((p + r) % 8) +: 32\]/selected[32*((p + 8 - r) % 8) +: 32]/' "$rotator" > read_rotator_mutant.sv
        cmp -s "$rotator" read_rotator_mutant.sv && { echo "mutation did not apply" >&2; exit 1; }
        rotator=$work/read_rotator_mutant.sv
        tasks=read_side ;;
    address)
        sed 's/assign write_address = {beat_pixel, beat_bin};/assign write_address = {beat_bin, beat_pixel};/' "$writer" > spectra_writer_mutant.sv
        cmp -s "$writer" spectra_writer_mutant.sv && { echo "mutation did not apply" >&2; exit 1; }
        writer=$work/spectra_writer_mutant.sv
        tasks="write_side end_to_end" ;;
    drop)
        sed 's/end else if (drop) begin/end else if (drop) begin\n            write_set <= ~write_set;/' "$writer" > spectra_writer_mutant.sv
        cmp -s "$writer" spectra_writer_mutant.sv && { echo "mutation did not apply" >&2; exit 1; }
        writer=$work/spectra_writer_mutant.sv
        tasks=hand_off_from_reset ;;
    *) echo "unknown mutant $mutant" >&2; exit 2 ;;
esac

common="$root/formal/bank_array.sv $rtl/bank_pair.sv $rtl/sram_512x32.sv $rtl/clock_gate.sv $root/sim/sg13g2_slgcp_1.v
        $root/formal/abstract_sram.v $root/formal/formal_environment.v"
common=$(echo $common)

cat > corner_turn.sby <<SBY
[tasks]
write_side
read_side
end_to_end
hand_off : hand_off_design
hand_off_from_reset : hand_off_design

[options]
~hand_off_from_reset: mode prove
hand_off_from_reset: mode bmc
multiclock on
timeout $limit
write_side: depth 12
read_side: depth 14
end_to_end: depth 14
hand_off: depth 6
hand_off_from_reset: depth 1040

[engines]
~hand_off_from_reset: smtbmc yices
hand_off_from_reset: abc bmc3

[script]
write_side: read_slang --top write_side_check $root/formal/write_side_check.sv $root/formal/frame_model.sv $writer $rtl/write_rotator.sv $common --blackboxed-module formal_environment
read_side: read_slang --top read_side_check $root/formal/read_side_check.sv $rtl/frame_reader.sv $rotator $common --blackboxed-module formal_environment
end_to_end: read_slang --top end_to_end_check $root/formal/end_to_end_check.sv $root/formal/frame_model.sv $writer $rtl/write_rotator.sv $rtl/frame_reader.sv $rotator $common --blackboxed-module formal_environment
hand_off_design: read_slang --top hand_off_check $root/formal/hand_off_check.sv $writer $rtl/write_rotator.sv $rtl/frame_reader.sv $common --blackboxed-module formal_environment
read_verilog -formal -overwrite $root/formal/formal_environment.v
write_side: hierarchy -top write_side_check
read_side: hierarchy -top read_side_check
end_to_end: hierarchy -top end_to_end_check
hand_off_design: hierarchy -top hand_off_check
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
    result=$(cut -d ' ' -f 1 corner_turn_$task/status 2>/dev/null || true)
    [ -n "$result" ] || result=ERROR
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
