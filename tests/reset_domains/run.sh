#!/bin/bash
# reset domain check on the design, then on a design that must fail it
set -euo pipefail
cd "$(dirname "$0")/../.."

# SOURCE_DIR names a patched copy of the sources (as for tests/clock_gates/run.sh), whose design description,
# rtl and macro models are checked
source_dir=${SOURCE_DIR:-.}
files=$(cd "$source_dir" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=(sim/fakeram*.sv)
if [ "$source_dir" != . ]; then
    files=$(for file in $files; do echo "$source_dir/$file"; done)
    models=("$source_dir"/sim/fakeram*.sv)
fi
# shellcheck disable=SC2086
python3 tests/reset_domains/check.py --top audio_decoder \
    --clock core_clk=core --clock transport_clk=transport \
    --port core_rst_n=core --port transport_rst_n=transport \
    --port s_axis_tready=transport --port scan_out=core \
    --port m_axis_tdata=core --port m_axis_tuser=core --port m_axis_tlast=core --port m_axis_tvalid=core \
    $files "${models[@]}" tests/reset_domains/cells.sv

set +e
output=$(python3 tests/reset_domains/check.py --top foreign_reset \
    --clock source_clk=source --clock target_clk=target \
    --port source_rst_n=source --port target_rst_n=target --port source_out=source --port target_out=target \
    tests/cases/reset_domains/foreign_reset.sv)
status=$?
set -e
echo "$output" | tail -1
if [ $status -eq 0 ] || ! grep -q "pin D of .*target_out in the target domain" <<<"$output"; then
    echo "reset domain check did not fail on tests/cases/reset_domains/foreign_reset.sv" >&2
    exit 1
fi
