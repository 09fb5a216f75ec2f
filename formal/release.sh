#!/usr/bin/env bash
# ============================================================================
# release.sh  Proofs that release 1.2 adds only word 8
# ============================================================================
set -euo pipefail

# The proof of the whole block against release 1.1 ended undecided, so the
# claim is proved in parts with the open solvers. With requests for word 8
# held off, RANGE_START stays 0 from any reset on, and the register ports of
# both releases agree at every output under any access sequence, both
# clocks in any phase and resets at any time. With a range start of 0, the
# CFAR control loads result valid with compare load alone, as release 1.1
# does, given that a frame's first bin comes first after a core reset. The
# other units are the same text in both releases, which make checks.
#
#   part          proves                                           engine
#   range_start   RANGE_START is 0 after the core reset            abc pdr
#   port          outputs of both register ports are equal         abc pdr
#   cfar          result valid is compare load one edge later      abc pdr
#
# --mutate alias runs the first two parts on a copy whose write decode
# takes word 9 and up for word 8, and each must fail.

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RELEASE_WORK:-$root/build/formal_release}
patched=${RELEASE_SOURCE:-$root/build/metal/source}/rtl
limit=${FORMAL_TIMEOUT:-1200}
mutant=none
if [ "${1:-}" = --mutate ]; then
    mutant=alias
elif [ $# -gt 0 ]; then
    echo "usage: release.sh [--mutate]" >&2
    exit 2
fi

mkdir -p "$work"
cd "$work"

register_file=$patched/register_file.sv
tasks="range_start port cfar"
if [ $mutant = alias ]; then
    sed 's/(access_address == ADDRESS_RANGE_START)/access_address[3]/' "$register_file" > register_file_mutant.sv
    cmp -s "$register_file" register_file_mutant.sv && { echo "mutation did not apply" >&2; exit 1; }
    register_file=$work/register_file_mutant.sv
    tasks="range_start port"
fi

units="clock_gate.sv bit_synchronizer.sv reset_synchronizer.sv config_bridge.sv"
released=""
changed=""
for unit in $units; do
    released="$released $root/rtl/$unit"
    changed="$changed $patched/$unit"
done
model=$root/sim/sg13g2_slgcp_1.v

cat > release.sby <<SBY
[tasks]
range_start
port
cfar

[options]
mode prove
multiclock on
timeout $limit

[engines]
abc pdr

[script]
range_start: read_slang -D RELEASE_1_2 --top range_start_check $root/formal/range_start_check.sv $root/formal/register_port_filter.sv $changed $register_file $model
range_start: hierarchy -top range_start_check
port: read_slang --top register_port_filter $root/formal/register_port_filter.sv $released $root/rtl/register_file.sv $model
port: hierarchy -top register_port_filter
port: proc
port: flatten
port: rename register_port_filter gold
port: design -stash released
port: read_slang -D RELEASE_1_2 --top register_port_filter $root/formal/register_port_filter.sv $changed $register_file $model
port: hierarchy -top register_port_filter
port: proc
port: flatten
port: rename register_port_filter gate
port: design -stash changed
port: design -copy-from released -as gold gold
port: design -copy-from changed -as gate gate
port: miter -equiv -flatten -make_outputs gold gate miter
port: read_verilog -formal -sv $root/formal/release_port_check.sv
port: hierarchy -top release_port_check
cfar: read_slang -D RELEASE_1_2 --top release_cfar_check $root/formal/release_cfar_check.sv $root/formal/cfar_control_zero.sv $patched/cfar_control.sv $patched/clock_gate.sv $model
cfar: hierarchy -top release_cfar_check
proc
flatten
opt_clean
SBY

sby -f release.sby $tasks > sby.log 2>&1 || true
grep -E "summary: engine|DONE" sby.log || true

failed=0
for task in $tasks; do
    result=$(cut -d ' ' -f 1 release_$task/status 2>/dev/null || true)
    [ -n "$result" ] || result=ERROR
    if [ $mutant = none ]; then
        [ "$result" = PASS ] || { echo "RELEASE PROOF FAIL: $task $result"; failed=1; }
    else
        [ "$result" = FAIL ] || { echo "RELEASE PROOF FAIL: aliased decode not caught by $task ($result)"; failed=1; }
    fi
done
[ $failed -eq 0 ] || exit 1
if [ $mutant = none ]; then
    echo "RELEASE PROOF PASS: $tasks proved"
else
    echo "RELEASE PROOF PASS: aliased decode caught"
fi
