# release 1.2: release 1.1 at 900 MHz with spare cells in its base layers. The patched sources of release 1.1 go
# through the whole flow again in a build folder of their own, with the spare clusters created after global
# placement, inside the outline and pins of the releases. Each target runs the release's own rule in a second make
ifndef ECO_BUILD
$(error flow/spares.mk needs the patched sources of release 1.1: include it after eco/dialnorm.mk)
endif

SPARE_BUILD ?= build/spares
SPARE_CONFIG = signoff/audio_decoder_spares.toml
SPARE_MAKE = $(MAKE) --no-print-directory -f Makefile BUILD_DIR=$(SPARE_BUILD) SPARE_CELLS=flow/spares.tcl \
    RTL_FILES="$(ECO_RTL)" SIGNOFF_CONFIG=$(SPARE_CONFIG) DESIGN_JSON=$(ECO_BUILD)/design.json \
    LAYOUT_VIEWS=spare_views PIN_PLACEMENT_DEF=$(RESULTS_DIR)/2_floorplan.def

.PHONY: spares spares_design spares_place spares_check spares_early spares_ci spares_signoff spares_signoff_run
.PHONY: spare_image spare_map spare_cells_map spares_release spares_targets spares_four_state spares_clock_gates spare_cells views_1_2 views_1_2_check

# the routed layout, its GDS and its picture
spares: spares_design
	$(SPARE_MAKE) gds final_image

# release 1.1's sources and description, and the floorplan of release 1.0, whose pins every release keeps
spares_design: $(ECO_BUILD)/design.json $(RESULTS_DIR)/2_floorplan.odb

spares_place: spares_design
	$(SPARE_MAKE) place

spares_check: spares_design
	$(SPARE_MAKE) check spare_cells_placed

spares_early: spares_design
	$(SPARE_MAKE) early

# in CI: placement through the spare step, its floorplan and spare checks, the early sign-off of its constraints
# and taps, and the lock and design description of its configuration
spares_ci: spares_design
	$(SPARE_MAKE) check spare_cells_placed early
	signoff run $(SPARE_CONFIG) --only lock,design --out $(SPARE_BUILD)/lock

# the whole sign-off of release 1.2 and every target that it does not measure, on its layout
spares_signoff: spares_signoff_run spares_targets

# the frozen check compares with release 1.1's routed layout
spares_signoff_run: spares $(ECO_RESULTS)/6_final.odb
	$(SPARE_MAKE) signoff_run

# under the release bars, then the targets, which read the sign-off's parasitics; the second make runs serially
spares_release: spares spares_four_state spares_clock_gates $(ECO_RESULTS)/6_final.odb
	$(SPARE_MAKE) -j1 -k signoff_run targets spare_cells SIGNOFF_ARGS=--release

spares_targets: spares spares_four_state spares_clock_gates
	$(SPARE_MAKE) targets spare_cells

# reset and clock gate checks read the rtl, which is release 1.1's
spares_four_state: dialnorm_four_state
spares_clock_gates: dialnorm_clock_gates

# hand-off views of release 1.2, and their check
views_1_2: spares
	$(SPARE_MAKE) spare_views

views_1_2_check: spares
	$(SPARE_MAKE) spare_views_check

# any other rule of the release on its own folder, such as spares_clock_skew or spares_cts
spares_%: spares_design
	$(SPARE_MAKE) $*

# count, mix, reach, ties, open outputs and clock gates of the spares, then the check on spoilt layouts. The
# square-slot derivative sets its own plan of spares by clock branch, and compares with its committed map
SPARE_PLAN ?= release
SPARE_MAP ?= doc/spare_map.rst
SPARE_REFERENCE ?=
SPARE_CHECK = python3 scripts/spare_cells.py --platform $(PLATFORM_TCL) --plan $(SPARE_PLAN)

spare_cells: $(RESULTS_DIR)/6_final.odb
	$(SPARE_CHECK) $(RESULTS_DIR)/6_final.def $(SPARE_REFERENCE)
	python3 tests/spares/bad_spares.py $(RESULTS_DIR)/6_final.def --platform $(PLATFORM_TCL) --plan $(SPARE_PLAN) \
	    $(SPARE_REFERENCE) --work $(BUILD_DIR)/spares_bad

spare_cells_placed: $(RESULTS_DIR)/3_place.odb
	$(SPARE_CHECK) $(RESULTS_DIR)/3_place.def

# the routed picture with each spare cluster framed
spare_image: spares
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/spare_image.py -rd image=$(SPARE_BUILD)/final.png \
	    -rd def_file=$(SPARE_BUILD)/results/6_final.def -rd out_file=$(SPARE_BUILD)/spares.png

# the cluster table of the integration notes
spare_map: spares
	$(SPARE_MAKE) spare_cells_map

spare_cells_map: $(RESULTS_DIR)/6_final.odb
	$(SPARE_CHECK) $(RESULTS_DIR)/6_final.def --map $(SPARE_MAP)
