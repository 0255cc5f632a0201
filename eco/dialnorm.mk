# release 1.1: the dialnorm field of the status packet, as an ECO on the routed release 1.0 layout. the patch is
# applied to a copy of the sources, which is synthesized, and the changed registers' cones go into the routed
# database of release 1.0, whose own build stays as it is
ifndef STAMP_DIR
$(error eco/dialnorm.mk needs BUILD_DIR, RESULTS_DIR, STAMP_DIR and RUN_LAYOUT: include it at the end of the Makefile)
endif

ECO_BUILD = build/dialnorm
ECO_TREE = $(ECO_BUILD)/tree
ECO_RESULTS = $(ECO_BUILD)/results
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_LOGS = $(ECO_BUILD)/logs
ECO_TARGETS = $(ECO_BUILD)/targets
ECO_CONFIG = signoff/audio_decoder_dialnorm.toml
ECO_STAMP = mkdir -p $(ECO_STAMPS) && $(STAMP)
ECO_SOURCES = design.json $(sort $(shell find rtl tb model tests sim doc -type f))

.PHONY: dialnorm dialnorm_tree dialnorm_synth dialnorm_gds dialnorm_signoff dialnorm_signoff_run dialnorm_targets
.PHONY: dialnorm_function dialnorm_slvt_share dialnorm_clock_skew dialnorm_rc_correlation dialnorm_stage_margins
.PHONY: dialnorm_idle_power dialnorm_scan_shift dialnorm_four_state dialnorm_clock_gates

dialnorm: $(ECO_RESULTS)/6_final.odb

# patched copy of the sources, and its design description
dialnorm_tree: $(ECO_BUILD)/design.json

$(ECO_STAMPS)/tree: eco/dialnorm.patch scripts/eco_tree.py $(ECO_SOURCES) FORCE
	$(ECO_STAMP)

$(ECO_BUILD)/design.json: $(ECO_STAMPS)/tree
	python3 scripts/eco_tree.py eco/dialnorm.patch --out $(ECO_TREE) --design $@

# synthesis of the patched rtl, as for release 1.0
dialnorm_synth: $(ECO_BUILD)/synth.v

# the stamp holds the patched rtl, which the copy has just written
ECO_RTL = $(addprefix $(ECO_TREE)/,$(RTL_FILES))

$(ECO_STAMPS)/synth: $(ECO_BUILD)/design.json $(PLATFORM_TCL) $(SDC_FILE) tools/synth.tcl tools/tools.mk FORCE
	mkdir -p $(ECO_STAMPS) && cat $(sort $(filter-out FORCE,$^)) $(ECO_RTL) | sha256sum > $@.$$$$.new && \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synth
	mkdir -p $(ECO_BUILD)/synth $(ECO_LOGS)
	RTL_FILES="$(abspath $(ECO_RTL))" SYNTH_DIR=$(ECO_BUILD)/synth SYNTH_NETLIST=$@ \
	    THREADS=$(SYNTH_THREADS) $(SYNTHESIZE) 2>&1 | tee $(ECO_LOGS)/1_synth.log

# the cells to add and the inputs to reconnect
$(ECO_STAMPS)/patch: $(ECO_BUILD)/synth.v $(STAMP_DIR)/final scripts/eco_patch.py $(PLATFORM_TCL) FORCE
	$(ECO_STAMP)

$(ECO_BUILD)/patch.tcl: $(ECO_STAMPS)/patch | $(RESULTS_DIR)/6_final.odb
	python3 scripts/eco_patch.py --new $(ECO_BUILD)/synth.v --old $(RESULTS_DIR)/6_final.v \
	    --def $(RESULTS_DIR)/6_final.def --platform $(PLATFORM_TCL) --prefix eco_dialnorm --out $@ \
	    | tee $(ECO_LOGS)/eco_patch.log

# the layout stage on the routed database of release 1.0
$(ECO_STAMPS)/eco: $(ECO_STAMPS)/patch flow/eco.tcl $(ROUTED_SETTINGS) FORCE
	$(ECO_STAMP)

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/eco | $(ECO_BUILD)/patch.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/reports $(ECO_LOGS)
	RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_BUILD)/reports ECO_START_DB=$(RESULTS_DIR)/6_final.odb \
	    ECO_PATCH=$(ECO_BUILD)/patch.tcl CORNERS="slow fast" THREADS=$(PNR_THREADS) \
	    $(call RUN_LAYOUT,flow/eco.tcl) 2>&1 | tee $(ECO_LOGS)/eco.log

dialnorm_gds: $(ECO_BUILD)/final.gds

$(ECO_STAMPS)/gds: $(ECO_STAMPS)/eco $(PLATFORM_TCL) flow/gds.py FORCE
	$(ECO_STAMP)

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/gds | $(ECO_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_TCL) \
	    -rd def_file=$(ECO_RESULTS)/6_final.def -rd out_file=$@ -rd top=$(DESIGN_NAME) 2>&1 | tee $(ECO_LOGS)/7_gds.log

$(ECO_STAMPS)/image: $(ECO_STAMPS)/eco flow/image.tcl FORCE
	$(ECO_STAMP)

$(ECO_BUILD)/final.png: $(ECO_STAMPS)/image | $(ECO_RESULTS)/6_final.odb
	DEF_FILE=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/image.tcl

# hand-off views of release 1.1
$(eval $(call VIEW_RULES,views,$(ECO_BUILD),$(ECO_RESULTS),$(ECO_STAMPS)/eco,$(ECO_STAMPS)))

# the sign-off of release 1.1 and the targets that it does not measure, on the patched layout
dialnorm_signoff: dialnorm_signoff_run dialnorm_targets

dialnorm_signoff_run: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --out $(ECO_BUILD)/signoff

# lock, design description and the testbench runs of the patched sources
dialnorm_function: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) -j $(FUNCTION_JOBS) --only lock,design,bench --out build/dialnorm_function

dialnorm_targets: dialnorm_slvt_share dialnorm_clock_skew dialnorm_rc_correlation dialnorm_stage_margins \
    dialnorm_idle_power dialnorm_scan_shift dialnorm_four_state dialnorm_clock_gates

dialnorm_slvt_share: $(ECO_RESULTS)/6_final.odb
	python3 scripts/slvt_share.py $(ECO_RESULTS)/6_final.def --leakage $(PLATFORM_TCL)

dialnorm_clock_skew: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_TARGETS)
	rm -f $(ECO_TARGETS)/6_final.spef
	python3 scripts/clock_skew.py $(ECO_RESULTS)/6_final.def --platform $(PLATFORM_TCL) \
	    --spef $(ECO_TARGETS)/6_final.spef --work $(ECO_TARGETS)/skew --threads 4

# the patch's global route wrote the guides of every net, the rerouted ones included
dialnorm_rc_correlation: dialnorm_clock_skew
	python3 scripts/rc_fit.py $(ECO_RESULTS)/6_final.def --check --table flow/rc_table.tcl --platform $(PLATFORM_TCL) \
	    --spef $(ECO_TARGETS)/6_final.spef --guides $(ECO_RESULTS)/eco_global_route.guide --work $(ECO_TARGETS)/rc \
	    --threads 4 --command "$(ESTIMATE_TIMER)"

# the flow's stages of release 1.0 against the patched routed layout
dialnorm_stage_margins: dialnorm_clock_skew
	python3 scripts/stage_margins.py $(RESULTS_DIR) --stage routed=$(ECO_RESULTS)/6_final.def \
	    --platform $(PLATFORM_TCL) --spef $(ECO_TARGETS)/6_final.spef --work $(ECO_TARGETS)/margins --threads 4 \
	    --command "$(ESTIMATE_TIMER)" --compare-command "openroad -no_init -no_splash -exit"

dialnorm_idle_power: $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/design.json
	python3 scripts/idle_power.py $(ECO_RESULTS)/6_final.v --platform $(PLATFORM_TCL) --design $(ECO_BUILD)/design.json \
	    --spef $(ECO_BUILD)/signoff/parasitics/TT.spef --work $(ECO_TARGETS)/power

dialnorm_scan_shift: $(ECO_RESULTS)/6_final.odb
	SIMULATE=$(SIMULATE) BUILD_DIR=$(ECO_BUILD) tests/scan_shift/run.sh --netlist $(ECO_RESULTS)/6_final.v \
	    --report $(ECO_LOGS)/eco.log --work $(CHECKS_DIR)/dialnorm_scan_shift

dialnorm_four_state: $(ECO_BUILD)/design.json
	SIMULATE=$(SIMULATE) tests/four_state/run.sh --rtl $(ECO_TREE)/rtl --work $(CHECKS_DIR)/dialnorm_four_state

# the unit clock gates of the patched sources, which the bench sees only through power
dialnorm_clock_gates: $(ECO_BUILD)/design.json
	BUILD_DIR=$(ECO_BUILD)/clock_gates SOURCE_DIR=$(ECO_TREE) tests/clock_gates/run.sh
