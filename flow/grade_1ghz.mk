# release 2.0: the 1 GHz grade of release 1.1. The patched sources of release 1.1 go through the whole flow again, in
# a build folder of their own, at the grade's core period (its row of constraints/func.sdc) and with the grade's
# production platform, inside the outline and pins of the releases. Each target runs the release's own rule in a
# second make with the grade's folder and settings
ifndef ECO_BUILD
$(error flow/grade_1ghz.mk needs the patched sources of release 1.1: include it after eco/dialnorm.mk)
endif

GRADE_BUILD ?= build/grade_1ghz
GRADE_CONFIG = signoff/audio_decoder_1ghz.toml
GRADE_PERIOD_NS = 1.0
GRADE_PLATFORM_ARGS ?= --grade 1ghz
GRADE_PINS = $(RESULTS_DIR)/2_floorplan.def
GRADE_MAKE = $(MAKE) --no-print-directory -f Makefile BUILD_DIR=$(GRADE_BUILD) GRADE=1ghz \
    PLATFORM_ARGS="$(GRADE_PLATFORM_ARGS)" RTL_FILES="$(ECO_RTL)" SIGNOFF_CONFIG=$(GRADE_CONFIG) \
    DESIGN_JSON=$(GRADE_BUILD)/design.json LAYOUT_VIEWS=grade_views PIN_PLACEMENT_DEF=$(GRADE_PINS)

.PHONY: grade_1ghz grade_1ghz_design grade_1ghz_place grade_1ghz_check grade_1ghz_early grade_1ghz_ci grade_1ghz_signoff
.PHONY: grade_1ghz_signoff_run grade_1ghz_release grade_1ghz_targets grade_1ghz_four_state views_1ghz views_1ghz_check

# the routed layout, its GDS and its picture
grade_1ghz: grade_1ghz_design
	$(GRADE_MAKE) gds final_image

# release 1.1's description with the grade's period, which the bench and the sign-off read, and the floorplan of
# release 1.0, whose pins releases 1.1 and 2.0 keep
grade_1ghz_design: $(GRADE_BUILD)/design.json $(RESULTS_DIR)/2_floorplan.odb

$(GRADE_BUILD)/design.json: $(ECO_BUILD)/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $(ECO_BUILD)/design.json --period $(GRADE_PERIOD_NS) --out $@

# placement with its floorplan checks, and the early sign-off of its constraints and taps
grade_1ghz_place: grade_1ghz_design
	$(GRADE_MAKE) place

grade_1ghz_check: grade_1ghz_design
	$(GRADE_MAKE) check

grade_1ghz_early: grade_1ghz_design
	$(GRADE_MAKE) early

# in CI: the grade placed, its floorplan checks, the early sign-off of its constraints and taps, and the lock and
# design description of its configuration
grade_1ghz_ci: grade_1ghz_design
	$(GRADE_MAKE) check early
	signoff run $(GRADE_CONFIG) --only lock,design --out $(GRADE_BUILD)/lock

# the whole sign-off of the grade and every target that it does not measure, on the grade's layout
grade_1ghz_signoff: grade_1ghz_signoff_run grade_1ghz_targets

# the frozen check compares with release 1.1's routed layout
grade_1ghz_signoff_run: grade_1ghz $(ECO_RESULTS)/6_final.odb
	$(GRADE_MAKE) signoff_run

# under the release bars, then the targets, which read the sign-off's parasitics; the second make runs serially
grade_1ghz_release: grade_1ghz grade_1ghz_four_state $(ECO_RESULTS)/6_final.odb
	$(GRADE_MAKE) -j1 -k signoff_run targets SIGNOFF_ARGS=--release

# the reset check of four-state simulation reads the rtl, which is release 1.1's
grade_1ghz_targets: grade_1ghz grade_1ghz_four_state
	$(GRADE_MAKE) targets

grade_1ghz_four_state: dialnorm_four_state

# hand-off views of the grade, and their check
views_1ghz: grade_1ghz
	$(GRADE_MAKE) grade_views

views_1ghz_check: grade_1ghz
	$(GRADE_MAKE) grade_views_check

# any other rule of the release on the grade's folder, such as grade_1ghz_clock_skew or grade_1ghz_cts
grade_1ghz_%: grade_1ghz_design
	$(GRADE_MAKE) $*
