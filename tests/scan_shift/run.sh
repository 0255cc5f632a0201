#!/bin/bash
# usage: tests/scan_shift/run.sh [--inject] [--seed N] [--netlist FILE] [--report LOG | --no-report] [--work DIR]
#        [--spares PREFIX [--chained-spares FILE]] [--models DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."

build_dir=${BUILD_DIR:-build/audio_decoder}
netlist=$build_dir/results/3_place.v
report=$build_dir/logs/3_place.log
inject=0
work_dir=
seed=1
spares=
chained=
models=sim
while [ $# -gt 0 ]; do
    case $1 in
        --inject) inject=1 ;;
        --seed) seed=$2; shift ;;
        --netlist) netlist=$2; shift ;;
        --report) report=$2; shift ;;
        --no-report) report= ;;
        --work) work_dir=$2; shift ;;
        --spares) spares=$2; shift ;;
        --chained-spares) chained=$2; shift ;;
        --models) models=$2; shift ;;
        *) echo "scan_shift: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

fail() {
    echo "SCAN_SHIFT FAIL: $1"
    exit 1
}

simulate=${SIMULATE:-tools/simulate.sh}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -f "$netlist" ] || fail "stitched netlist $netlist not found"
[ -d "$cell_models" ] || fail "cell models $cell_models not found"
[ -z "$report" ] || [ -f "$report" ] || fail "stitch report $report not found"

work=${work_dir:-build/checks/scan_shift}
if [ $inject = 1 ]; then
    work=${work_dir:-build/checks/scan_shift_inject}
fi
rm -rf "$work"
mkdir -p "$work"

# bench from the traced chains, checked against the stitch report unless there is none
arguments=(--netlist "$netlist" --bench "$work/scan_shift_tb.sv" --seed "$seed")
if [ -n "$report" ]; then
    arguments+=(--report "$report")
fi
if [ -n "$spares" ]; then
    arguments+=(--spares "$spares")
fi
if [ -n "$chained" ]; then
    arguments+=(--chained-spares "$chained")
fi
simulated=$netlist
if [ $inject = 1 ]; then
    simulated=$work/netlist.v
    arguments+=(--inject "$simulated")
fi
set +e
python3 tests/scan_shift/make_bench.py "${arguments[@]}"
trace_status=$?
set -e
[ $trace_status -le 2 ] && [ -f "$work/scan_shift_tb.sv" ] || fail "bench generation failed"

# the kit has functional models of its RVT cells only, and the other flavours share them
kit_models=$(ls "$cell_models"/asap7sc7p5t_*.v "$cell_models/empty.v")
for flavour in L SL; do
    awk '/^primitive /{skip = 1} !skip {print} /^endprimitive/{skip = 0}' $kit_models \
        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$work/cells_$flavour.v"
done
{
    echo "$kit_models"
    echo "$work/cells_L.v"
    echo "$work/cells_SL.v"
    ls "$models"/*.sv
    echo "$simulated"
    echo "$work/scan_shift_tb.sv"
} > "$work/files.f"

set +e
"$simulate" "$work/files.f" scan_shift_tb "$seed" "$work/simulation.log" > /dev/null
status=$?
set -e

grep -s -E '^(chain|scan_out) ' "$work/simulation.log" || true
result=$(grep -s '^SCAN_SHIFT ' "$work/simulation.log" | tail -n 1 || true)
[ -n "$result" ] || fail "no result line, simulator exit $status, see $work/simulation.log"
echo "$result"
if [ $trace_status -ne 0 ]; then
    echo "SCAN_SHIFT FAIL: the traced chains differ from the expected ones"
    exit 1
fi
if [ $status -ne 0 ] || [[ $result != "SCAN_SHIFT PASS"* ]]; then
    exit 1
fi
