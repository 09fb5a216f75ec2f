#!/usr/bin/env bash
# ============================================================================
# run.sh  CFAR control inputs proved on the whole block
# ============================================================================
set -euo pipefail

# The two rules that the running-sum beam proof assumes of its CFAR
# control, and the even write position between frames, are proved on the
# top level with the writer, reader, read rotator, spatial FFT, magnitude
# stage, CFAR control and all eight beams, from a core reset.
#
#   property  holds in every cycle                            engine        depth  time
#   P1        sum_load only once ten valid bins have entered   smtbmc yices  1      1 s
#             the CFAR since the core reset
#   P2        compare_load low in the first cycle after a      smtbmc yices  1      1 s
#             core reset, then sum_load of the cycle before
#   P3        with magnitude_valid low, every beam's Johnson   smtbmc yices  1      1 s
#             position on an even entry and every odd
#             select low
#
# P1 and P3 close by induction with invariants of the writer, the reader
# and the bin held in each stage from the read request to the CFAR, which
# are proved with them. Together they are inductive in one step, and
# without them P3 is left undecided at depth 3. abc pdr proves P2 in 1 s,
# but gave no answer on P3 within 10 minutes, nor on all three together
# within 20 minutes, with or without the invariants.
#
# rst_core_n passes through its reset synchronizer. It is asserted in the
# first cycle and may be asserted again in any later one, and it takes
# effect in the cycle in which it is asserted, as an asynchronous reset
# does. scan_en and test_mode are held low. Clock gates are read as enables
# of clk_core. The register file's enable, the one register output that
# reaches these properties, is cut to a free value in every cycle, so the
# register port, clk_cfg and rst_cfg_n drive nothing in the model, which
# the script checks. The macros are the abstract ones of the corner-turn
# checks, and the assertions embedded in the RTL are left to those checks.
#
# --mutate runs each property on a copy with one fault, as a bounded check
# from reset with the bmc3 engine of ABC, and each must fail. The reader
# fault shows only once a whole frame has been written and read out. From
# free inputs that check slowed to 4 s a step by step 780, too slow for the
# time limit, so its run drives frames back to back. The three take about
# 10 minutes on three cores.
#
#   mutant        change                                  property  fails at step
#   reader_early  the readout ends after bin 510           P3        1036
#   sum_early     a sum is loaded from bin 9               P1         534
#   compare_late  compare_load registered twice            P2         536

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CFAR_ENVIRONMENT_WORK:-$root/build/formal_cfar_environment}
jobs=${FORMAL_JOBS:-3}
limit=${FORMAL_TIMEOUT:-1200}

case "$*" in
    "")       run=proof;  tasks="p1 p2 p3" ;;
    --mutate) run=mutant; tasks="reader_early sum_early compare_late" ;;
    *)        echo "usage: run.sh [--mutate]" >&2; exit 2 ;;
esac

rm -rf "${work:?}/$run" && mkdir -p "$work/$run" && cd "$work/$run"

rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------

mutate() {
    sed "$2" "$root/rtl/$1.sv" > "$1.sv"
    cmp -s "$root/rtl/$1.sv" "$1.sv" && { echo "mutation of $1 did not apply" >&2; exit 1; }
    return 0
}

if [ $run = mutant ]; then
    mkdir reader_early sum_early compare_late
    (cd reader_early && mutate frame_reader 's/if (bin_count == 9'"'"'d511) begin/if (bin_count == 9'"'"'d510) begin/')
    (cd sum_early && mutate cfar_control 's/in_bin >= 9'"'"'(2 \* GUARD_AND_REFERENCE)/in_bin >= 9'"'"'(2 * GUARD_AND_REFERENCE - 1)/')
    (cd compare_late && mutate cfar_control '
        s/^    logic \[8:0\] range_start_copy;/&\n    logic       sum_load_copy;/
        s/compare_load <= 1'"'"'b0;/&\n            sum_load_copy <= 1'"'"'b0;/
        s/compare_load <= sum_load;/compare_load <= sum_load_copy;\n            sum_load_copy <= sum_load;/')
fi

# Sources of a task, with its faulty unit in place of the original
sources() {
    local file
    for file in $rtl; do
        if [ -n "$1" ] && [ -f "$1/$(basename "$file")" ]; then
            echo "$PWD/$1/$(basename "$file")"
        else
            echo "$root/$file"
        fi
    done
    echo "$root/sim/sg13g2_slgcp_1.v $root/formal/abstract_sram.v"
}

check=$root/formal/cfar_environment/cfar_environment_check.sv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

cat > environment.sby <<SBY
[tasks]
p1 induction
p2 induction
p3 induction
reader_early bounded
sum_early bounded
compare_late bounded

[options]
induction: mode prove
induction: depth 1
bounded: mode bmc
reader_early: depth 1060
sum_early: depth 550
compare_late: depth 550
timeout $limit

[engines]
induction: smtbmc yices
bounded: abc bmc3

[script]
p1: read_slang --top cfar_environment_check -D CHECK_P1 -D CHECK_INVARIANTS $check $(echo $(sources ""))
p2: read_slang --top cfar_environment_check -D CHECK_P2 $check $(echo $(sources ""))
p3: read_slang --top cfar_environment_check -D CHECK_P3 -D CHECK_INVARIANTS $check $(echo $(sources ""))
reader_early: read_slang --top cfar_environment_check -D CHECK_P3 -D FRAMES_BACK_TO_BACK $check $(echo $(sources reader_early))
sum_early: read_slang --top cfar_environment_check -D CHECK_P1 $check $(echo $(sources sum_early))
compare_late: read_slang --top cfar_environment_check -D CHECK_P2 $check $(echo $(sources compare_late))
chformal -remove t:\$check a:src=*cfar_environment_check.sv* %d
cutpoint w:u_design.enable
prep -flatten -top cfar_environment_check
memory_map
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-none w:clk_cfg %co1 t:* %i
select -assert-none w:rst_cfg_n %co1 t:* %i
select -assert-any t:\$check
SBY

# sby was seen to hang after its own time-out, so the shell limits it too
start=$(date +%s)
timeout --kill-after=30 $(( limit + 120 )) sby -j "$jobs" -f environment.sby $tasks > sby.log 2>&1 || true
grep -E "summary: +(engine|successful|failed)|DONE" sby.log || true
echo "run time $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A task without a status file counts as an error
wanted=PASS
[ $run = mutant ] && wanted=FAIL
verdict=$(for task in $tasks; do
    echo "$task $(cut -d ' ' -f 1 environment_$task/status 2>/dev/null || echo ERROR)"
done)
if echo "$verdict" | grep -qv " $wanted\$"; then
    echo "$verdict" | grep -v " $wanted\$" | sed "s/^\(.*\) \(.*\)\$/CFAR ENVIRONMENT FAIL: \1 gave \2, not $wanted/"
    exit 1
fi
if [ $run = proof ]; then
    echo "CFAR ENVIRONMENT PASS: $tasks proved"
else
    echo "CFAR ENVIRONMENT PASS: every mutant fails its property"
fi
