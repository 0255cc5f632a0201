# verification targets: testbench and mutants in sign-off, unit tests, generated cases

FUNCTION_DIR = build/function
FUNCTION_JOBS ?= 7

.PHONY: function units cases cases-check reset_domains clock_gates

# lock, design description, the twelve testbench runs, coverage and the mutants
function:
	signoff run signoff/audio_decoder.toml -j $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out $(FUNCTION_DIR)

units:
	python3 tests/unit/lane/run_lane_bench.py --channels 200 --seed 1
	python3 tests/unit/lane/run_lane_bench.py --channels 20 --seed 2 --corrupt 7 && exit 1 || true
	$(MAKE) -C tests/unit/dequantizer all SEEDS=1
	tests/unit/transform/run.sh build/units/transform
	python3 tests/unit/parser/run_parser_bench.py
	BUILD_DIR=build/units/integration tests/unit/integration/run.sh

cases:
	python3 -m model.cases

# the committed cases must be what the model writes today
cases-check:
	rm -rf build/cases
	mkdir -p build/cases
	python3 -m model.cases --out build/cases
	python3 -m model.table_rom build/cases/table.in
	diff -r -x README.rst -x reset_domains tests/cases build/cases

# no reset pin may reach a register or output of the other clock domain without a synchronizer
reset_domains:
	tests/reset_domains/run.sh

# every unit clock gate passes the edges its enable asks for, and the check fails on an inverted test enable
clock_gates:
	tests/clock_gates/run.sh

# flops named as spares but stitched into a chain must fail the scan trace and the floorplan check
.PHONY: scan_spares_inject
scan_spares_inject: place
	mkdir -p build/checks/scan_spares_inject
	if python3 scripts/check_floorplan.py $(RESULTS_DIR)/3_place.def --platform $(PLATFORM_TCL) --spares 'u_frame_parser.' \
	    > build/checks/scan_spares_inject/floorplan.txt; then \
	    echo "scan_spares_inject: the floorplan check passed with spares on the chains"; exit 1; fi
	grep -E '^FAIL  spare flops off the chains' build/checks/scan_spares_inject/floorplan.txt
	if python3 tests/scan_shift/make_bench.py --netlist $(RESULTS_DIR)/3_place.v --report $(LOG_DIR)/3_place.log \
	    --bench build/checks/scan_spares_inject/scan_shift_tb.sv --spares 'u_frame_parser.' \
	    > build/checks/scan_spares_inject/trace.txt; then \
	    echo "scan_spares_inject: the trace passed with spares on the chains"; exit 1; fi
	grep -E '^trace problem: [0-9]+ spare flops are on a chain' build/checks/scan_spares_inject/trace.txt
