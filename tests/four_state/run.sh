#!/bin/bash
# usage: tests/four_state/run.sh [--inject] [--seed N] [--rtl DIR] [--work DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."

inject=0
work_dir=
seed=1
rtl_dir=rtl
while [ $# -gt 0 ]; do
    case $1 in
        --inject) inject=1 ;;
        --seed) seed=$2; shift ;;
        --rtl) rtl_dir=$2; shift ;;
        --work) work_dir=$2; shift ;;
        *) echo "four_state: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

fail() {
    echo "FOUR_STATE FAIL: $1"
    exit 1
}

simulate=${SIMULATE:-tools/simulate.sh}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
clock_gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
packet=tests/cases/table.in
[ -f "$clock_gate_model" ] || fail "cell model $clock_gate_model not found"
[ -f "$packet" ] || fail "$packet not found"

work=${work_dir:-build/checks/four_state}
if [ $inject = 1 ]; then
    work=${work_dir:-build/checks/four_state_inject}
fi
rm -rf "$work"
mkdir -p "$work"

# rtl files in the order of design.json, taken from rtl_dir. When rtl_dir is the rtl folder of a patched copy of the
# sources (a tree with its own design.json and sim folder beside it), the copy's design description, macro models
# and configuration packet are read as well
source_dir=.
if [ "$rtl_dir" != rtl ] && [ -f "$rtl_dir/../design.json" ] && [ -d "$rtl_dir/../sim" ]; then
    source_dir=$rtl_dir/..
    [ -f "$source_dir/$packet" ] && packet=$source_dir/$packet
fi
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source_dir/design.json") \
    || fail "cannot read $source_dir/design.json"
if [ "$rtl_dir" != rtl ]; then
    files=$(sed "s|^rtl/|$rtl_dir/|" <<< "$files")
fi

# bad input: the configuration unit's clock gate is no longer held open in reset
if [ $inject = 1 ]; then
    mkdir -p "$work/rtl"
    for file in $files; do
        cp "$file" "$work/rtl/"
    done
    control=$work/rtl/decoder_control.sv
    sed -i 's/assign enable_config = reset_active | /assign enable_config = /' "$control"
    cmp -s "$control" "$rtl_dir/decoder_control.sv" && fail "injection did not change $control"
    files=$(sed "s|^.*/|$work/rtl/|" <<< "$files")
fi

for file in $files; do
    [ -f "$file" ] || fail "$file not found"
done
{
    echo "$files"
    if [ "$source_dir" = . ]; then
        ls sim/*.sv
    else
        ls "$source_dir"/sim/*.sv
    fi
    echo "$clock_gate_model"
    echo tests/four_state/four_state_tb.sv
} > "$work/files.f"

set +e
"$simulate" "$work/files.f" four_state_tb "$seed" "$work/simulation.log" "+seed=$seed" "+packet=$packet" > /dev/null
status=$?
set -e

grep -s '^fault: ' "$work/simulation.log" || true
result=$(grep -s '^FOUR_STATE ' "$work/simulation.log" | tail -n 1 || true)
[ -n "$result" ] || fail "no result line, simulator exit $status, see $work/simulation.log"
echo "$result"
if [ $status -ne 0 ] || [[ $result != "FOUR_STATE PASS"* ]]; then
    exit 1
fi
