#!/bin/bash
# every unit clock gate passes exactly the edges that its enable asks for, on the design and on a broken copy
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD_DIR:-build/clock_gates}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# SOURCE_DIR names a patched copy of the sources, whose bench reads the cases of the copy
source_dir=${SOURCE_DIR:-.}
files=$(cd "$source_dir" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
files=$(for file in $files; do echo "$source_dir/$file"; done)
top=$source_dir/rtl/audio_decoder.sv
cases=()
if [ "$source_dir" != . ]; then
    cases=("+cases=$source_dir/tests/cases")
fi
runs=("+test=workload" "+test=core_reset +pulse=short +ready=random +seed=14" "+test=errors +ready=random +gaps=10 +seed=6")

build() {
    local folder=$1
    shift
    mkdir -p "$folder"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module audio_decoder_tb \
        -Mdir "$folder/obj" -o sim -j 4 "$@" "$source_dir"/sim/*.sv "$cells" "$source_dir/tb/audio_decoder_tb.sv" \
        tests/clock_gates/monitor.sv \
        > "$folder/build.log" 2>&1 || { grep -E "%Error" "$folder/build.log" | head -20; echo "CLOCK_GATES FAIL build"; exit 1; }
}

# the design
build "$out/design" $files
for plusargs in "${runs[@]}"; do
    # shellcheck disable=SC2086
    result=$("$out/design/obj/sim" $plusargs "${cases[@]}" +period_ns=1.111 2>&1 | grep -E "BENCH (PASS|FAIL)" | tail -1 || true)
    echo "$plusargs: ${result:-no verdict}"
    if [ "$result" != "BENCH PASS" ]; then
        echo "CLOCK_GATES FAIL"
        exit 1
    fi
done

# a copy whose first lane gate has its test enable inverted must fail
mkdir -p "$out/broken"
sed 's/\.test_enable(scan_en),/.test_enable(lane == 0 ? !scan_en : scan_en),/' "$top" > "$out/broken/audio_decoder.sv"
if cmp -s "$top" "$out/broken/audio_decoder.sv"; then
    echo "CLOCK_GATES FAIL the broken copy is unchanged"
    exit 1
fi
build "$out/broken" $(echo "$files" | sed "s#^$top\$#$out/broken/audio_decoder.sv#")
result=$("$out/broken/obj/sim" +test=workload "${cases[@]}" +period_ns=1.111 2>&1 | grep -E "BENCH (PASS|FAIL)" | head -1 || true)
echo "broken copy: ${result:-no verdict}"
if ! grep -q "BENCH FAIL clock gate .*u_gate_allocation_lane\[0\]" <<<"$result"; then
    echo "CLOCK_GATES FAIL the monitor missed the inverted test enable"
    exit 1
fi
echo "CLOCK_GATES PASS"
