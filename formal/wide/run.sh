#!/usr/bin/env bash
# ============================================================================
# run.sh  Formal checks of the wide-bank corner-turn buffer
# ============================================================================
set -euo pipefail

# The wide-bank buffer is proved at full size by k-induction, from any state
# that satisfies the assertions. Part capture runs the frame writer, the
# wide write rotator, the sixteen 256x64 macros, the wide frame reader and
# the read rotator against the plain 8 x 512 memory of the base's proof, in
# the manner of a cache check. For a free watched cell (pixel p, bin b),
# every macro keeps the word at address 32p + b/16, and the reference keeps
# bin b of pixel p for each set. Whenever capture_valid says that bin b of a
# set is captured, the capture register of bank (p + b/2) mod 8 of that set
# must hold the reference word, and so must pixel p of the beat that leaves
# the read rotator one cycle later. Bins 2k and 2k+1 share one word and one
# read, so the odd bin is checked from the held A_DOUT as the even one is.
#
# The write and read sides check the pair map at the pins of all sixteen
# macros, so that a fault shows where it is. They assume that no write
# meets a read of the same set and that frame_done never comes during a
# readout, which part hand_off proves. Part hand_off also proves that no
# macro is written at the edge after it was read, and that A_DOUT changes
# only at an edge that reads the macro. With frames back to back (frame_done
# at F) pair 255 is read at the edge that ends cycle F+511, bin 511 is
# captured at the edge that ends F+513, and the next frame's first write
# into the set reaches banks 0 to 3 at that same edge, where A_DOUT must
# stay as it is.
#
# The abstract macro keeps one word at a free watched address and returns
# a free word for any other address. Its A_DOUT follows the kit's model
# (RM_IHPSG13_1P_core_behavioral_bm_bist.v): it changes on a read, and on a
# write only while A_REN is high, when it takes the word written under the
# bit mask. Part macro runs the kit's own functional model (a renamed copy
# of RM_IHPSG13_1P_256x64_c2_bm_bist.v) beside the abstract one on the same
# free pins, with the BIST port off. The abstract macro takes the kit's word
# for any address that it does not watch, and the part proves that its
# watched word and A_DOUT equal the kit's in every cycle. Every run of the
# kit's model is therefore a run of the abstract one.
#
# The solver is yices through the SMT flow, at one step per cycle. The
# clock is a plain input and the clock gates are read as enables, which ran
# about 2.3 times faster than the solver-step clock of the base's proof. The
# table gives the induction depth and the run time of each part alone on
# four cores. All five parts together take 2 to 2.5 minutes.
#
#   part        proves                                          depth   time
#   macro       the abstract macro covers the kit's model         3 cy     1 s
#   write_side  beat (p, g) writes banks (p + 4g + m) mod 8,      6 cy    64 s
#               m = 0 to 3, of the write set at 32p + g/2 with
#               the bins of a pair interleaved, and no other
#   read_side   pair k reads all eight banks of the read set,     7 cy    46 s
#               bank j at 32((j - k) mod 8) + k/8, on even bins
#               only, each capture register takes the even or
#               odd bits of that word, pixel p leaves from bank
#               (p + k) mod 8
#   hand_off    frame_done starts bins 0 to 511 of frame_set,     4 cy    30 s
#               no write meets a read of the same set, no macro
#               is written at the edge after its read, A_DOUT
#               holds at every edge without a read
#   capture     capture registers and read rotator output         7 cy    71 s
#               against the 8 x 512 memory
#
# Each mutant must give a counterexample from reset, as a bounded check of
# 8 cycles of the parts named.
#
#   mutant          change                                  part        step
#   write_rotation  write rotation by the pixel alone,      write_side     5
#                   without 4 x group                       capture        6
#   read_rotation   read address rotated by the bin, not    read_side      5
#                   by the pair
#   parity          capture always takes the even bit       read_side      6
#   read_enable     A_REN high on writes                    hand_off       5
#   read_set        set A read whatever set is read         read_side      3
#   capture_enable  capture register A clocked on writes    read_side      6
#
# The last three copies are functionally equal to the design, since no bin
# is taken from a bank or capture register that they touch in excess. They
# cost bank or register power alone, so no bench can catch them, and only
# the pin and capture clock checks of parts hand_off and read_side do.
#
# Part capture fails on the write rotation through the macro invariant.
# The read rotation and parity faults show there only after a completed
# frame, more than 515 cycles from reset, so they break its induction step
# without a trace from reset. A_REN high on writes cannot be seen at the
# capture registers at all. Part capture proves the copy with it, because
# no legal sequence writes a macro between its read and its odd capture,
# and the write at the hand-off edge changes A_DOUT only after the capture
# has sampled it. Only the pin check of part hand_off catches it.
#
# Reset may be asserted and released at any clock edge. Not covered: a reset
# between clock edges, scan mode, the frame settings and tags, and the
# isolation of write data. The bank array wires the units as the wide top
# level does, and the top level file itself is not read.

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FORMAL_WORK:-$root/build/wide/formal}
cpus=${FORMAL_CPUS:-8-11}
limit=${FORMAL_TIMEOUT:-1200}
mutant=none

while [ $# -gt 0 ]; do
    case $1 in
        --mutate)
            mutant=write_rotation
            if [ $# -gt 1 ] && [ "${2#--}" = "$2" ]; then
                mutant=$2
                shift
            fi ;;
        *) echo "usage: run.sh [--mutate write_rotation|read_rotation|parity|read_enable|read_set|capture_enable]" >&2; exit 2 ;;
    esac
    shift
done

mkdir -p "$work"
cd "$work"

rtl=$root/rtl
wide=$rtl/wide
formal=$root/formal
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rotator=$wide/wide_write_rotator.sv
bank_pair=$wide/wide_bank_pair.sv
wrapper=$wide/sram_256x64.sv
tasks="macro write_side read_side hand_off capture"

# Mutants
mutate() {
    sed "$2" "$1" > "$3"
    cmp -s "$1" "$3" && { echo "mutation of $1 did not apply" >&2; exit 1; }
    return 0
}

case $mutant in
    none) ;;
    write_rotation)
        mutate "$rotator" "s/assign offset = 3'(m) - write_pixel - {write_group_odd, 2'b00};/assign offset = 3'(m) - write_pixel;/" wide_write_rotator_mutant.sv
        rotator=$work/wide_write_rotator_mutant.sv
        tasks="write_side_bounded capture_bounded" ;;
    read_rotation)
        mutate "$bank_pair" "s/assign read_address = {3'(BANK) - read_pair\[2:0\], read_pair\[7:3\]};/assign read_address = {3'(BANK) - read_bin[2:0], read_pair[7:3]};/" wide_bank_pair_mutant.sv
        bank_pair=$work/wide_bank_pair_mutant.sv
        tasks=read_side_bounded ;;
    parity)
        mutate "$bank_pair" "s/<= odd_\([ab]\) ? read_data_\([ab]\)\[2\*i + 1\] : read_data_[ab]\[2\*i\];/<= read_data_\2[2*i];/" wide_bank_pair_mutant.sv
        bank_pair=$work/wide_bank_pair_mutant.sv
        tasks=read_side_bounded ;;
    read_enable)
        mutate "$wrapper" "s/\.A_REN      (enable \& ~write),/.A_REN      (enable),/" sram_256x64_mutant.sv
        wrapper=$work/sram_256x64_mutant.sv
        tasks=hand_off_bounded ;;
    read_set)
        mutate "$bank_pair" "s/assign read_a = read_word \& ~read_set;/assign read_a = read_word;/" wide_bank_pair_mutant.sv
        bank_pair=$work/wide_bank_pair_mutant.sv
        tasks=read_side_bounded ;;
    capture_enable)
        mutate "$bank_pair" "s/even_a <= enable_a \& ~write_enable_a;/even_a <= enable_a;/" wide_bank_pair_mutant.sv
        bank_pair=$work/wide_bank_pair_mutant.sv
        tasks=read_side_bounded ;;
    *) echo "unknown mutant $mutant" >&2; exit 2 ;;
esac

# The kit's model under a name of its own, beside the abstract macro. Its
# cell boundary is dropped, since part macro reads the kit's memory.
sed -e 's/^module RM_IHPSG13_1P_256x64_c2_bm_bist /module kit_sram_256x64 /' -e '/celldefine/d' \
    "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" > kit_sram_256x64.v
grep -q "^module kit_sram_256x64 " kit_sram_256x64.v || { echo "no copy of the kit's model" >&2; exit 1; }

environment=$formal/wide/wide_formal_environment.v
banks="$formal/wide/wide_bank_array.sv $rotator $bank_pair $wrapper $rtl/clock_gate.sv $root/sim/sg13g2_slgcp_1.v
       $formal/wide/abstract_sram_256x64.v $environment"
banks=$(echo $banks)
writer="$formal/frame_model.sv $rtl/spectra_writer.sv"
reader="$wide/wide_frame_reader.sv"
kit_model="$work/kit_sram_256x64.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# The environment is read again as plain Verilog for its anyseq and anyconst
# wires. Only part macro folds constants, for the kit's clock select, and
# never with opt_expr -undriven, which would tie the abstract macro's free
# wires to x.
cat > wide_corner_turn.sby <<SBY
[tasks]
macro
write_side : write_design
read_side : read_design
hand_off : hand_off_design
capture : capture_design
write_side_bounded : write_design bounded
read_side_bounded : read_design bounded
hand_off_bounded : hand_off_design bounded
capture_bounded : capture_design bounded

[options]
~bounded: mode prove
bounded: mode bmc
timeout $limit
macro: depth 3
write_side: depth 6
read_side: depth 7
hand_off: depth 4
capture: depth 7
bounded: depth 8

[engines]
smtbmc yices

[script]
macro: read_slang --top macro_check -D FUNCTIONAL $formal/wide/macro_check.sv $formal/wide/abstract_sram_256x64.v $kit_model $environment --blackboxed-module wide_formal_environment
write_design: read_slang --top write_side_check $formal/wide/write_side_check.sv $writer $banks --blackboxed-module wide_formal_environment
read_design: read_slang --top read_side_check $formal/wide/read_side_check.sv $reader $rtl/read_rotator.sv $banks --blackboxed-module wide_formal_environment
hand_off_design: read_slang --top hand_off_check $formal/wide/hand_off_check.sv $writer $reader $banks --blackboxed-module wide_formal_environment
capture_design: read_slang --top capture_check $formal/wide/capture_check.sv $writer $reader $rtl/read_rotator.sv $banks --blackboxed-module wide_formal_environment
read_verilog -formal -overwrite $environment
macro: hierarchy -top macro_check
write_design: hierarchy -top write_side_check
read_design: hierarchy -top read_side_check
hand_off_design: hierarchy -top hand_off_check
capture_design: hierarchy -top capture_check
proc
flatten
opt_clean
macro: opt_expr
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
SBY

# Old results must not stand for this run
rm -rf wide_corner_turn_*
start=$(date +%s)
taskset -c "$cpus" timeout --kill-after=30 $(( limit + 120 )) sby -j 4 -f wide_corner_turn.sby $tasks > sby.log 2>&1 || true
elapsed=$(( $(date +%s) - start ))
grep -E "summary: +(engine|successful|failed)|DONE" sby.log || true
echo "$tasks: $elapsed s"

# Every part must be proved, and a mutant must give a counterexample
failed=0
for task in $tasks; do
    result=$(cut -d ' ' -f 1 wide_corner_turn_$task/status 2>/dev/null || true)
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
    echo "FORMAL PASS: mutant $mutant caught by $tasks"
fi
