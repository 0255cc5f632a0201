# release 3.0: the square-slot derivative. Release 1.3's sources (release 1.1's and 1.3's patches) with the
# derivative's change go through the whole flow as a new base, in a build folder of their own, with the frame buffer
# on the 256 x 256 macro, the square outline and its own floorplan, pins and spare set. Each target runs the
# release's own rule in a second make with the derivative's folder and settings
ifndef HOLD_BUILD
$(error flow/square.mk needs the patches of release 1.3: include it after eco/dialnorm_hold.mk)
endif

SQUARE_BUILD ?= build/square
SQUARE_TREE = $(SQUARE_BUILD)/tree
SQUARE_STAMPS = $(SQUARE_BUILD)/stamps
SQUARE_CONFIG = signoff/audio_decoder_square.toml
SQUARE_LIMITS = signoff/audio_decoder_square.limits.toml
SQUARE_PATCHES = $(HOLD_PATCHES) derivative/square.patch
# release 1.3's rtl with the frame buffer's wrapper on the 256 x 256 macro
SQUARE_RTL = $(addprefix $(SQUARE_TREE)/,$(subst rtl/sram_2048x39.sv,rtl/sram_256x256.sv,$(RTL_FILES)))

# the derivative's flow settings, floorplan scripts and floorplan check
SQUARE_FLOORPLAN = FLOW_CONFIG=flow/square/config.mk FLOORPLAN_SCRIPT=flow/square/floorplan.tcl \
    FLOORPLAN_SCRIPTS="flow/square/floorplan.tcl flow/square/macros.tcl flow/scan_swap.tcl flow/square/pins.tcl flow/power_grid.tcl" \
    FLOORPLAN_CHECK_ARGS="--plan square --config flow/square/config.mk --limits $(SQUARE_LIMITS)"

# spares by clock branch, checked against the derivative's own map
SQUARE_SPARES = SPARE_CELLS=flow/square/spares.tcl SPARE_PLAN=square SPARE_MAP=doc/spare_map_square.rst \
    SPARE_REFERENCE="--reference doc/spare_map_square.rst"

SQUARE_MAKE = $(MAKE) --no-print-directory -f Makefile BUILD_DIR=$(SQUARE_BUILD) \
    PLATFORM_ARGS="--frame-buffer fakeram7_256x256" RTL_FILES="$(SQUARE_RTL)" SIGNOFF_CONFIG=$(SQUARE_CONFIG) \
    DESIGN_JSON=$(SQUARE_BUILD)/design.json LAYOUT_VIEWS=square_views MODEL_DIR=$(SQUARE_TREE)/sim $(SQUARE_SPARES) \
    $(SQUARE_FLOORPLAN)

.PHONY: square square_tree square_design square_place square_check square_early square_ci square_bench square_function
.PHONY: square_signoff square_signoff_run square_release square_targets square_four_state square_clock_gates
.PHONY: square_reset_domains square_spare_map square_maps square_picture views_3_0 views_3_0_check

# patched copy of the sources, and its design description
square_tree: $(SQUARE_BUILD)/design.json

$(SQUARE_STAMPS)/tree: $(SQUARE_PATCHES) scripts/eco_tree.py $(ECO_SOURCES) FORCE
	mkdir -p $(SQUARE_STAMPS) && $(STAMP)

$(SQUARE_BUILD)/design.json: $(SQUARE_STAMPS)/tree
	python3 scripts/eco_tree.py $(SQUARE_PATCHES) --out $(SQUARE_TREE) --design $@

square_design: $(SQUARE_BUILD)/design.json

# the routed layout, its GDS and its picture
square: square_design
	$(SQUARE_MAKE) gds final_image

square_place: square_design
	$(SQUARE_MAKE) place

square_check: square_design
	$(SQUARE_MAKE) check

square_early: square_design
	$(SQUARE_MAKE) early

# in CI: the derivative placed, its floorplan checks, the early sign-off of its constraints and taps and the
# equivalence of the placed netlist; the lock, design description and testbench runs of its sources
square_ci: square_design
	$(SQUARE_MAKE) check early equivalence

square_bench: square_design
	signoff run $(SQUARE_CONFIG) -j $(FUNCTION_JOBS) --only lock,design,bench --out $(SQUARE_BUILD)/bench
	BUILD_DIR=$(abspath $(SQUARE_BUILD))/units $(SQUARE_TREE)/tests/unit/integration/run.sh

# lock, design description, the testbench runs, coverage and the mutants of the derivative's sources
square_function: square_design
	signoff run $(SQUARE_CONFIG) -j $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out $(SQUARE_BUILD)/function

# the whole sign-off of the derivative and every target that it does not measure, on its layout
square_signoff: square_signoff_run square_targets

square_signoff_run: square
	$(SQUARE_MAKE) signoff_run

# under the release bars, then the targets, which read the sign-off's parasitics, and the spare dry runs; the second
# make runs serially
square_release: square square_four_state square_clock_gates square_reset_domains $(HOLD_BUILD)/spare_patch.tcl
	$(SQUARE_MAKE) -j1 -k signoff_run targets spare_cells SIGNOFF_ARGS=--release
	$(MAKE) --no-print-directory square_spare_dry_run

square_targets: square square_four_state square_clock_gates square_reset_domains $(HOLD_BUILD)/spare_patch.tcl
	$(SQUARE_MAKE) targets spare_cells
	$(MAKE) --no-print-directory square_spare_dry_run

# placement density and global-route congestion maps of the derivative
square_maps: square
	python3 scripts/layout_maps.py --def $(SQUARE_BUILD)/results/3_place.def \
	    --platform $(SQUARE_BUILD)/platform/platform.tcl --out-prefix $(SQUARE_BUILD)/place
	python3 scripts/layout_maps.py --def $(SQUARE_BUILD)/results/5_1_global_route.def \
	    --guides $(SQUARE_BUILD)/results/5_1_global_route.guide --platform $(SQUARE_BUILD)/platform/platform.tcl \
	    --out-prefix $(SQUARE_BUILD)/global_route

# the routed picture with every spare cluster framed, at the README's size
square_picture: square
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/spare_image.py -rd image=$(SQUARE_BUILD)/final.png \
	    -rd def_file=$(SQUARE_BUILD)/results/6_final.def -rd out_file=$(SQUARE_BUILD)/spares.png
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/scale_image.py -rd image=$(SQUARE_BUILD)/spares.png -rd width=560 \
	    -rd out_file=$(SQUARE_BUILD)/layout_3_0.png

# the cluster table of the integration notes
square_spare_map: square
	$(SQUARE_MAKE) spare_cells_map

# reset, reset domain and clock gate checks on the derivative's rtl
square_four_state: square_design
	SIMULATE=$(SIMULATE) tests/four_state/run.sh --rtl $(SQUARE_TREE)/rtl --work $(CHECKS_DIR)/square_four_state

square_clock_gates: square_design
	BUILD_DIR=$(SQUARE_BUILD)/clock_gates SOURCE_DIR=$(SQUARE_TREE) tests/clock_gates/run.sh

square_reset_domains: square_design
	SOURCE_DIR=$(SQUARE_TREE) tests/reset_domains/run.sh

# hand-off views of release 3.0, and their check
views_3_0: square
	$(SQUARE_MAKE) square_views

views_3_0_check: square
	$(SQUARE_MAKE) square_views_check

# the release's own rules on its folder, such as square_synth or square_cts. A static list, since a pattern rule
# square_% would also take any file whose name starts with square_ for one of these targets
SQUARE_RULES = platform synth floorplan cts global_route route final gds image final_image images equivalence \
    slvt_share clock_skew rc_correlation stage_margins idle_power scan_shift_final spare_cells spare_cells_placed \
    spare_cells_map

$(addprefix square_,$(SQUARE_RULES)): square_%: square_design
	$(SQUARE_MAKE) $*

# dry runs of release 1.3's cone and of the row-write fix on the derivative's free spares; the layout is not changed,
# and the rule fails on any new connection over the reach bound
SQUARE_DRY_RUN = $(SQUARE_BUILD)/spare_dry_run
SQUARE_DRY_ARGS = --dry-run --max-reach 20 --old $(SQUARE_BUILD)/results/6_final.v \
    --def $(SQUARE_BUILD)/results/6_final.def --platform $(SQUARE_BUILD)/platform/platform.tcl \
    --command "$(SYNTHESIZE_CONE)"

.PHONY: square_spare_dry_run
square_spare_dry_run: square $(HOLD_BUILD)/spare_patch.tcl
	python3 scripts/spare_eco.py $(SQUARE_DRY_ARGS) --patch tests/spares/row_write_fix.json --prefix eco_row \
	    --work $(SQUARE_DRY_RUN)/row_write --report $(SQUARE_DRY_RUN)/row_write/mapping.rst
	python3 scripts/spare_eco.py $(SQUARE_DRY_ARGS) --patch $(HOLD_BUILD)/cone_patch.json --prefix eco_hold \
	    --anchor $(SPARE_BUILD)/results/6_final.v --anchor-platform $(SPARE_PLATFORM) \
	    --work $(SQUARE_DRY_RUN)/cone --report $(SQUARE_DRY_RUN)/cone/mapping.rst
