# release 1.3: status bits 23 to 19 hold each service's last nonzero dialnorm, as a metal-only ECO on the routed
# release 1.2 layout. the patch goes on release 1.1's patched sources, whose synthesis is the equivalence reference,
# and the changed cone is built from release 1.2's spare cells
ifndef SPARE_BUILD
$(error eco/dialnorm_hold.mk needs release 1.2's build: include it after flow/spares.mk)
endif

HOLD_BUILD ?= build/dialnorm_hold
HOLD_TREE = $(HOLD_BUILD)/tree
HOLD_RESULTS = $(HOLD_BUILD)/results
HOLD_STAMPS = $(HOLD_BUILD)/stamps
HOLD_LOGS = $(HOLD_BUILD)/logs
HOLD_CONFIG = signoff/audio_decoder_dialnorm_hold.toml
HOLD_STAMP = mkdir -p $(HOLD_STAMPS) && $(STAMP)
HOLD_PATCHES = eco/dialnorm.patch eco/dialnorm_hold.patch
HOLD_RTL = $(addprefix $(HOLD_TREE)/,$(RTL_FILES))

.PHONY: dialnorm_hold_tree dialnorm_hold_synth dialnorm_hold_function

# patched copy of the sources, and its design description
dialnorm_hold_tree: $(HOLD_BUILD)/design.json

$(HOLD_STAMPS)/tree: $(HOLD_PATCHES) scripts/eco_tree.py $(ECO_SOURCES) FORCE
	$(HOLD_STAMP)

$(HOLD_BUILD)/design.json: $(HOLD_STAMPS)/tree
	python3 scripts/eco_tree.py $(HOLD_PATCHES) --out $(HOLD_TREE) --design $@

# synthesis of the patched rtl, as for release 1.0
dialnorm_hold_synth: $(HOLD_BUILD)/synth.v

$(HOLD_STAMPS)/synth: $(HOLD_BUILD)/design.json $(PLATFORM_TCL) $(SDC_FILE) tools/synth.tcl tools/tools.mk FORCE
	mkdir -p $(HOLD_STAMPS) && cat $(sort $(filter-out FORCE,$^)) $(HOLD_RTL) | sha256sum > $@.$$$$.new && \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(HOLD_BUILD)/synth.v: $(HOLD_STAMPS)/synth
	mkdir -p $(HOLD_BUILD)/synth $(HOLD_LOGS)
	RTL_FILES="$(abspath $(HOLD_RTL))" SYNTH_DIR=$(HOLD_BUILD)/synth SYNTH_NETLIST=$@ \
	    THREADS=$(SYNTH_THREADS) $(SYNTHESIZE) 2>&1 | tee $(HOLD_LOGS)/1_synth.log

# lock, design description and the testbench runs of the patched sources
dialnorm_hold_function: $(HOLD_BUILD)/design.json
	signoff run $(HOLD_CONFIG) -j $(FUNCTION_JOBS) --only lock,design,bench --out build/dialnorm_hold_function

# the cone of the change against release 1.2's routed netlist, synthesized from the spare masters and mapped onto
# free spares; the record of the mapping is written beside it
SPARE_PLATFORM = $(SPARE_BUILD)/platform/platform.tcl


# release 1.2's routed layout, which its own rule builds and keeps up to date; the build of release 1.2 itself, which
# reads this file too, has its own rules for these files
ifneq ($(BUILD_DIR),$(SPARE_BUILD))
$(SPARE_BUILD)/results/6_final.def $(SPARE_BUILD)/results/6_final.v $(SPARE_BUILD)/results/6_final.odb: spares ;
endif

$(HOLD_STAMPS)/patch: $(HOLD_BUILD)/synth.v $(SPARE_BUILD)/results/6_final.def scripts/eco_patch.py scripts/spare_eco.py \
        tools/cone_synth.tcl FORCE
	$(HOLD_STAMP)

$(HOLD_BUILD)/spare_patch.tcl: $(HOLD_STAMPS)/patch
	mkdir -p $(HOLD_LOGS)
	python3 scripts/eco_patch.py --new $(HOLD_BUILD)/synth.v --old $(SPARE_BUILD)/results/6_final.v \
	    --def $(SPARE_BUILD)/results/6_final.def --platform $(SPARE_PLATFORM) --prefix eco_hold \
	    --rewire-depth 2 --register-target --out $(HOLD_BUILD)/cone_patch.tcl --json $(HOLD_BUILD)/cone_patch.json | tee $(HOLD_LOGS)/eco_patch.log
	python3 scripts/spare_eco.py --patch $(HOLD_BUILD)/cone_patch.json --old $(SPARE_BUILD)/results/6_final.v \
	    --def $(SPARE_BUILD)/results/6_final.def --platform $(SPARE_PLATFORM) --work $(HOLD_BUILD)/cone \
	    --command "$(SYNTHESIZE_CONE)" --prefix eco_hold --out $@ --report $(HOLD_BUILD)/mapping.rst \
	    | tee $(HOLD_LOGS)/spare_mapping.log

# the spares take their connections in release 1.2's routed database, and the nets that changed lose their wires
HOLD_LAYOUT = RESULTS_DIR=$(HOLD_RESULTS) REPORTS_DIR=$(HOLD_BUILD)/reports PLATFORM_TCL=$(SPARE_PLATFORM) \
    CORNERS="slow fast" THREADS=$(PNR_THREADS)

$(HOLD_STAMPS)/connect: $(HOLD_STAMPS)/patch flow/eco_connect.tcl $(ROUTED_SETTINGS) FORCE
	$(HOLD_STAMP)

$(HOLD_RESULTS)/eco_connected.def: $(HOLD_STAMPS)/connect | $(HOLD_BUILD)/spare_patch.tcl
	mkdir -p $(HOLD_RESULTS) $(HOLD_BUILD)/reports $(HOLD_LOGS)
	$(HOLD_LAYOUT) ECO_START_DB=$(SPARE_BUILD)/results/6_final.odb ECO_PATCH=$(HOLD_BUILD)/spare_patch.tcl \
	    $(call RUN_ECO_LAYOUT,flow/eco_connect.tcl) 2>&1 | tee $(HOLD_LOGS)/eco_connect.log

# the changed nets are routed in a session of their own, where every other net's wires are held as special wiring,
# and their wires are spliced into the connected layout. where the router leaves a violation, the held nets next to
# it are routed again with the changed ones, for up to three rounds
HOLD_TECH_LEF = $(shell sed -n 's/^set tech_lef //p' $(SPARE_PLATFORM))

$(HOLD_RESULTS)/eco_scratch_routed.def: $(HOLD_RESULTS)/eco_connected.def scripts/spare_route.py flow/eco_route.tcl
	cp $(HOLD_RESULTS)/eco_nets.txt $(HOLD_RESULTS)/eco_route_nets.txt
	for round in 1 2 3; do \
	    python3 scripts/spare_route.py hold $< --nets $(HOLD_RESULTS)/eco_route_nets.txt --tech-lef $(HOLD_TECH_LEF) \
	        --out $(HOLD_RESULTS)/eco_scratch.def || exit 1; \
	    if $(HOLD_LAYOUT) SCRATCH_DEF=$(HOLD_RESULTS)/eco_scratch.def ROUTED_DEF=$@ \
	        $(call RUN_ECO_LAYOUT,flow/eco_route.tcl) > $(HOLD_LOGS)/eco_route_$$round.log 2>&1; then \
	        cp $(HOLD_LOGS)/eco_route_$$round.log $(HOLD_LOGS)/eco_route.log; exit 0; fi; \
	    tail -n 3 $(HOLD_LOGS)/eco_route_$$round.log; \
	    python3 scripts/spare_route.py release $(HOLD_RESULTS)/eco_scratch.def --report $(HOLD_BUILD)/reports/eco_route_drc.rpt \
	        --nets $(HOLD_RESULTS)/eco_route_nets.txt --window 1.0 || exit 1; \
	done; rm -f $@; exit 1

$(HOLD_RESULTS)/eco_spliced.def: $(HOLD_RESULTS)/eco_scratch_routed.def
	python3 scripts/spare_route.py splice $(HOLD_RESULTS)/eco_connected.def --routed $< \
	    --nets $(HOLD_RESULTS)/eco_route_nets.txt --out $@

# the spliced layout read back: checks, database, netlist and timing
$(HOLD_RESULTS)/6_final.odb: $(HOLD_RESULTS)/eco_spliced.def flow/eco_final.tcl
	$(HOLD_LAYOUT) ECO_DEF=$< ECO_PATCH=$(HOLD_BUILD)/spare_patch.tcl \
	    $(call RUN_ECO_LAYOUT,flow/eco_final.tcl) 2>&1 | tee $(HOLD_LOGS)/eco_final.log

.PHONY: dialnorm_hold dialnorm_hold_signoff dialnorm_hold_signoff_run dialnorm_hold_release dialnorm_hold_targets
.PHONY: dialnorm_hold_slvt_share dialnorm_hold_clock_skew dialnorm_hold_rc_correlation dialnorm_hold_stage_margins
.PHONY: dialnorm_hold_idle_power dialnorm_hold_scan_shift dialnorm_hold_four_state dialnorm_hold_clock_gates
.PHONY: dialnorm_hold_spare_cells dialnorm_hold_spare_map dialnorm_hold_image views_1_3 views_1_3_check

# the routed layout of release 1.3, its GDS and its picture
dialnorm_hold: $(HOLD_BUILD)/final.gds $(HOLD_BUILD)/final.png

$(HOLD_BUILD)/final.gds: $(HOLD_RESULTS)/6_final.odb flow/gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd platform=$(SPARE_PLATFORM) \
	    -rd def_file=$(HOLD_RESULTS)/6_final.def -rd out_file=$@ -rd top=$(DESIGN_NAME) 2>&1 | tee $(HOLD_LOGS)/7_gds.log

$(HOLD_BUILD)/final.png: $(HOLD_RESULTS)/6_final.odb flow/image.tcl
	DEF_FILE=$(HOLD_RESULTS)/6_final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/image.tcl

# hand-off views of release 1.3
$(HOLD_STAMPS)/final: $(HOLD_RESULTS)/6_final.odb
	$(HOLD_STAMP)

$(eval $(call VIEW_RULES,views_1_3,$(HOLD_BUILD),$(HOLD_RESULTS),$(HOLD_STAMPS)/final,$(HOLD_STAMPS)))

# the sign-off of release 1.3 and every target that it does not measure, on its layout; the frozen check compares
# with release 1.2's routed layout
dialnorm_hold_signoff: dialnorm_hold_signoff_run dialnorm_hold_targets

dialnorm_hold_signoff_run: dialnorm_hold $(HOLD_BUILD)/design.json
	signoff run $(HOLD_CONFIG) $(SIGNOFF_ARGS) --out $(HOLD_BUILD)/signoff

# under the release bars, then the targets, which read the sign-off's parasitics
dialnorm_hold_release: dialnorm_hold $(HOLD_BUILD)/design.json
	signoff run $(HOLD_CONFIG) --release --out $(HOLD_BUILD)/signoff
	$(MAKE) --no-print-directory -j1 -k dialnorm_hold_targets

HOLD_TARGETS = $(HOLD_BUILD)/targets

dialnorm_hold_targets: dialnorm_hold_slvt_share dialnorm_hold_clock_skew dialnorm_hold_rc_correlation \
    dialnorm_hold_stage_margins dialnorm_hold_idle_power dialnorm_hold_scan_shift dialnorm_hold_four_state \
    dialnorm_hold_clock_gates dialnorm_hold_spare_cells

dialnorm_hold_slvt_share: $(HOLD_RESULTS)/6_final.odb
	python3 scripts/slvt_share.py $(HOLD_RESULTS)/6_final.def --leakage $(SPARE_PLATFORM)

dialnorm_hold_clock_skew: $(HOLD_RESULTS)/6_final.odb
	mkdir -p $(HOLD_TARGETS)
	rm -f $(HOLD_TARGETS)/6_final.spef
	python3 scripts/clock_skew.py $(HOLD_RESULTS)/6_final.def --platform $(SPARE_PLATFORM) \
	    --spef $(HOLD_TARGETS)/6_final.spef --work $(HOLD_TARGETS)/skew --threads 4

# release 1.2's guides, with the guides of the ECO's route for the nets that it rerouted
$(HOLD_RESULTS)/6_final.guide: $(HOLD_RESULTS)/eco_scratch_routed.def
	python3 scripts/spare_route.py guides $(SPARE_BUILD)/results/5_1_global_route.guide \
	    --routed $(HOLD_RESULTS)/eco_global_route.guide --nets $(HOLD_RESULTS)/eco_route_nets.txt --out $@

dialnorm_hold_rc_correlation: dialnorm_hold_clock_skew $(HOLD_RESULTS)/6_final.guide
	python3 scripts/rc_fit.py $(HOLD_RESULTS)/6_final.def --check --table flow/rc_table.tcl --platform $(SPARE_PLATFORM) \
	    --spef $(HOLD_TARGETS)/6_final.spef --guides $(HOLD_RESULTS)/6_final.guide --work $(HOLD_TARGETS)/rc \
	    --threads 4 --command "$(ESTIMATE_TIMER)"

# the flow's stages of release 1.2 against the routed layout of release 1.3
dialnorm_hold_stage_margins: dialnorm_hold_clock_skew
	python3 scripts/stage_margins.py $(SPARE_BUILD)/results --stage routed=$(HOLD_RESULTS)/6_final.def \
	    --platform $(SPARE_PLATFORM) --spef $(HOLD_TARGETS)/6_final.spef --work $(HOLD_TARGETS)/margins --threads 4 \
	    --command "$(ESTIMATE_TIMER)" --compare-command "openroad -no_init -no_splash -exit"

dialnorm_hold_idle_power: $(HOLD_RESULTS)/6_final.odb $(HOLD_BUILD)/design.json
	python3 scripts/idle_power.py $(HOLD_RESULTS)/6_final.v --platform $(SPARE_PLATFORM) --design $(HOLD_BUILD)/design.json \
	    --spef $(HOLD_BUILD)/signoff/parasitics/TT.spef --work $(HOLD_TARGETS)/power

# the used spare flops are on the chains, the others stay off them
dialnorm_hold_scan_shift: $(HOLD_RESULTS)/6_final.odb
	SIMULATE=$(SIMULATE) BUILD_DIR=$(HOLD_BUILD) tests/scan_shift/run.sh --netlist $(HOLD_RESULTS)/6_final.v \
	    --report $(HOLD_LOGS)/eco_connect.log --work $(HOLD_TARGETS)/scan_shift --spares spare_ \
	    --chained-spares $(HOLD_RESULTS)/eco_chained_spares.txt

dialnorm_hold_four_state: $(HOLD_BUILD)/design.json
	SIMULATE=$(SIMULATE) tests/four_state/run.sh --rtl $(HOLD_TREE)/rtl --work $(CHECKS_DIR)/dialnorm_hold_four_state

dialnorm_hold_clock_gates: $(HOLD_BUILD)/design.json
	BUILD_DIR=$(HOLD_BUILD)/clock_gates SOURCE_DIR=$(HOLD_TREE) tests/clock_gates/run.sh

# the spares used and left, every cluster against the committed map, then the check on spoilt layouts
dialnorm_hold_spare_cells: $(HOLD_RESULTS)/6_final.odb
	python3 scripts/spare_cells.py --platform $(SPARE_PLATFORM) $(HOLD_RESULTS)/6_final.def --reference doc/spare_map.rst
	python3 tests/spares/bad_spares.py $(HOLD_RESULTS)/6_final.def --platform $(SPARE_PLATFORM) \
	    --reference doc/spare_map.rst --work $(HOLD_BUILD)/spares_bad

# the cluster table of the integration notes, with the spares that release 1.3 uses
dialnorm_hold_spare_map: $(HOLD_RESULTS)/6_final.odb
	python3 scripts/spare_cells.py --platform $(SPARE_PLATFORM) $(HOLD_RESULTS)/6_final.def --map doc/spare_map.rst

# the routed picture of release 1.3, every cluster framed and those whose spares are in use in red
dialnorm_hold_image: $(HOLD_BUILD)/final.png
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/spare_image.py -rd image=$(HOLD_BUILD)/final.png \
	    -rd def_file=$(HOLD_RESULTS)/6_final.def -rd used_file=$(HOLD_BUILD)/spare_patch.tcl -rd out_file=$(HOLD_BUILD)/spares.png
