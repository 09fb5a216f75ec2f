#!/usr/bin/env bash
# ============================================================================
# run.sh  Proof of the running-sum CFAR beam
# ============================================================================
set -euo pipefail

# The beam with a ring window and a running reference sum is proved equal
# at detect and cut_magnitude to the shift-register beam of release 1.2,
# from a core reset, in three parts.
#
#   part      model                                  engine              wanted
#   window    both beams over time, outputs open     smtbmc yices, k=1   PASS
#   reach     the same model from reset              smtbmc yices, 20    PASS
#   step      one clock, flip-flops as ports         smtbmc yices, k=1   PASS
#   decision  decision stages cut at their inputs    smtbmc yices, k=1   PASS
#
# The window part is an induction over the ring against the shift register:
# the entries through the select mapping, the Johnson write position, and
# window_5 against window[5]. The ring, the position and the running sum
# are zero in a core reset and in the cycle after it. The environment of the
# CFAR control is assumed: a sum is loaded only once ten valid bins have
# entered since the core reset, and compare_load is sum_load one edge later.
# The part shows that compare_load comes only after a sum load, with the
# ring full.
#
# The step part is the induction step of the running sum and the level,
# taken on both beams with their flip-flops turned into ports. For each of
# the ten write positions, with an idle or a valid bin, a running sum equal
# to window cells 0 to 2 and 6 to 9 is equal to them again after the clock.
# At a sum load the two levels load the same value when the shift register
# holds the ring's ten cells, and without one both keep a shared value. The
# sum holds for the zeros of a reset, so it holds in every state that the
# window part reaches, and from the first sum load on the levels are equal.
#
# The decision part shows that the next detect and cut_magnitude are the
# same function of the tested cell, reference_level, scale,
# magnitude_threshold, compare_load, scan_en and their present values in
# both beams. Each side is taken from its own RTL, cut at the tested cell
# and the level, with the decision registers turned into ports, and the two
# sides are joined in an equivalence miter.
#
# Together these prove the outputs equal. The decision registers load only
# at compare_load. The window part shows that a compare load follows a sum
# load with the ring full, and that window_5 then equals window[5]. The step
# part shows that the levels are then equal, and scale and
# magnitude_threshold are shared inputs. Both beams therefore load the same
# detect and cut_magnitude (decision part), and between loads both hold
# them. From the first compare load after a core reset the outputs are
# equal in every cycle. Before it they hold values that neither beam resets.
#
# Clock gates are read as enables of the ungated clock, so the gate cells
# and their latches are not covered. scan_en is held low in the window and
# step parts. The environment above is assumed and is not proved here.
#
# The step needs the solver's word-level arithmetic to put the adder trees
# of the two sums in one order. The write position is a constant in each
# case so that every select folds away, and the beams are read without
# width reduction so that every adder keeps its 22 bits. As one induction
# over a free position, the running sum did not end within 20 minutes with
# smtbmc yices at depth 1 or 2 or with abc pdr, and abc pdr does not decide
# the step's cases either.
#
# --mutate runs the step on a beam whose running sum takes window[3] where
# window[2] leaves, and the decision on a start beam that detects at equal
# products (> turned into >=). Each part must fail.
#
# CFAR_REFERENCE names the release 1.2 beam, whose module is renamed here.

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CFAR_PROOF_WORK:-$root/build/formal_cfar}
reference=$(readlink -f "${CFAR_REFERENCE:?CFAR_REFERENCE must name the release 1.2 cfar_beam.sv}")
limit=${FORMAL_TIMEOUT:-1200}
checks=$root/formal/cfar_running_sum
beam=$root/rtl/cfar_beam.sv
tasks="window reach step decision"
run=proof
if [ "${1:-}" = --mutate ]; then
    tasks="step decision"
    run=mutant
elif [ $# -gt 0 ]; then
    echo "usage: run.sh [--mutate]" >&2
    exit 2
fi

rm -rf "$work/$run"
mkdir -p "$work/$run"
cd "$work/$run"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

sed 's/^module cfar_beam (/module cfar_beam_shift (/' "$reference" > cfar_beam_shift.sv
grep -q '^module cfar_beam_shift (' cfar_beam_shift.sv || { echo "reference module not found" >&2; exit 1; }

mutate() {
    sed "$2" "$1" > "$3"
    cmp -s "$1" "$3" && { echo "mutation of $1 did not apply" >&2; exit 1; }
    return 0
}

step_beam=$beam
decision_shift=$PWD/cfar_beam_shift.sv
if [ $run = mutant ]; then
    mutate "$beam" 's/window_2 |= select\[j\] ? entries\[(j + 7) % CELLS\]/window_2 |= select[j] ? entries[(j + 6) % CELLS]/' \
        cfar_beam_tap.sv
    mutate cfar_beam_shift.sv "s/7'b0}) > threshold_product/7'b0}) >= threshold_product/" cfar_beam_shift_compare.sv
    step_beam=$PWD/cfar_beam_tap.sv
    decision_shift=$PWD/cfar_beam_shift_compare.sv
fi

# ----------------------------------------------------------------------------
# Cut models
# ----------------------------------------------------------------------------

# Width reduction is left out, so the adders keep the 22 bits of the RTL.
# The gate latch leaves an undefined branch on clk in each enable, which is
# dropped so that an open clk port cannot load a register.
cut_model() {
    local module=$1 source=$2 name=$3
    shift 3
    yosys -q -l "$name.log" -p "
        read_slang --top $module $source $root/rtl/clock_gate.sv $root/sim/sg13g2_slgcp_1.v
        hierarchy -top $module
        proc
        flatten
        opt_expr
        opt_clean
        memory_map
        formalff -declockgate
        opt_expr -mux_undef
        opt_clean
        select -assert-none t:\$dlatch
        $*
        opt_clean
        write_rtlil $name.il" > /dev/null || { echo "cut of $module failed, see $PWD/$name.log" >&2; exit 1; }
}

# Step: reset released, scan off, every flip-flop turned into ports
step_ports="opt_expr; opt_clean; opt_dff
            select -assert-none t:\$adff t:\$adffe t:\$aldff t:\$aldffe
            dffunmap
            expose -evert-dff t:\$dff"

cut_model cfar_beam "$step_beam" step_running \
    "delete -port cfar_beam/rst_n cfar_beam/scan_en; connect -set rst_n 1'1; connect -set scan_en 1'0; $step_ports"
cut_model cfar_beam_shift cfar_beam_shift.sv step_shift \
    "delete -port cfar_beam_shift/scan_en; connect -set scan_en 1'0; $step_ports"

# Decision: tested cell and level as inputs, decision registers as ports,
# and every other port removed so that the two sides can be mitered
decision_ports() {
    echo "dffunmap
          expose -input w:$2 w:reference_level
          expose -evert-dff w:detect w:cut_magnitude %u %ci1 t:\$dff %i
          cd $1
          rename $2 tested_cell
          rename detect.q detect_present
          rename detect.d detect_next
          rename cut_magnitude.q cut_present
          rename cut_magnitude.d cut_next
          cd
          delete -port x:* $(printf ' x:%s %%d' tested_cell reference_level scale magnitude_threshold \
                compare_load scan_en detect_present cut_present detect_next cut_next)"
}

cut_model cfar_beam "$beam" decision_running "$(decision_ports cfar_beam window_5)"
cut_model cfar_beam_shift "$decision_shift" decision_shift "$(decision_ports cfar_beam_shift 'window[5]')"

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

cat > cfar.sby <<SBY
[tasks]
window over_time proof
reach over_time
step proof
decision proof

[options]
proof: mode prove
proof: depth 1
reach: mode cover
reach: depth 20
timeout $limit

[engines]
smtbmc yices

[script]
over_time: read_slang --top cfar_running_sum_check $checks/cfar_running_sum_check.sv $PWD/cfar_beam_shift.sv $beam $root/rtl/clock_gate.sv $root/sim/sg13g2_slgcp_1.v
over_time: prep -flatten -top cfar_running_sum_check
over_time: memory_map
over_time: formalff -declockgate
step: read_rtlil $PWD/step_shift.il
step: read_rtlil $PWD/step_running.il
step: read_verilog -sv -formal $checks/cfar_sum_step_check.sv
step: hierarchy -check -top cfar_sum_step_check
decision: read_rtlil $PWD/decision_shift.il
decision: read_rtlil $PWD/decision_running.il
decision: miter -equiv -flatten -make_assert cfar_beam_shift cfar_beam cfar_decision_miter
decision: hierarchy -top cfar_decision_miter
proc
flatten
opt_clean
select -assert-none t:\$dlatch
window: tee -q -o $PWD/cells_window.txt stat
reach: tee -q -o $PWD/cells_reach.txt stat
step: tee -q -o $PWD/cells_step.txt stat
decision: tee -q -o $PWD/cells_decision.txt stat
~decision: select -assert-none t:\$mul
decision: select -assert-count 2 t:\$mul
SBY

start=$(date +%s)
sby -j 3 -f cfar.sby $tasks > sby.log 2>&1 || true
grep -E "summary: +(engine|failed|reached)|DONE" sby.log || true
echo "run time $(( $(date +%s) - start )) s"

failed=0
for task in $tasks; do
    result=$(cut -d ' ' -f 1 cfar_$task/status 2>/dev/null || true)
    [ -n "$result" ] || result=ERROR
    wanted=PASS
    [ $run = mutant ] && wanted=FAIL
    cells=$(awk '/ cells$/ { print $1; exit }' cells_$task.txt 2>/dev/null || true)
    multipliers=$(awk '$2 == "$mul" { print $1 }' cells_$task.txt 2>/dev/null || true)
    echo "$task: $result, ${cells:-no} cells, ${multipliers:-0} multipliers"
    [ "$result" = $wanted ] || { echo "CFAR PROOF FAIL: $task gave $result, not $wanted"; failed=1; }
done
[ $failed -eq 0 ] || exit 1
echo "CFAR PROOF PASS: $tasks as wanted"
