#!/bin/bash
# reset domain check on the design, then on a design that must fail it
set -euo pipefail
cd "$(dirname "$0")/../.."

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
python3 tests/reset_domains/check.py --top audio_decoder \
    --clock core_clk=core --clock transport_clk=transport \
    --port core_rst_n=core --port transport_rst_n=transport \
    --port s_axis_tready=transport --port scan_out=core \
    --port m_axis_tdata=core --port m_axis_tuser=core --port m_axis_tlast=core --port m_axis_tvalid=core \
    $files sim/fakeram*.sv tests/reset_domains/cells.sv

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
