# hand-off views of the routed block, included after the build folders and stamps are set
ifndef STAMP_DIR
$(error flow/views.mk needs BUILD_DIR, RESULTS_DIR, STAMP_DIR and RUN_LAYOUT: include it at the end of the Makefile)
endif

VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow typical fast
CONSTRAINTS_DIR = constraints
VIEW_SETTINGS = flow/views.tcl flow/views.mk $(LAYOUT_SETTINGS) $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc
PHYSICAL_VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .spef _func.sdc _shift.sdc)
TIMING_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

.PHONY: views views_check

views: $(PHYSICAL_VIEWS) $(TIMING_VIEWS) $(VIEWS_DIR)/$(DESIGN_NAME).gds

$(STAMP_DIR)/views: $(STAMP_DIR)/final $(VIEW_SETTINGS) FORCE
	$(STAMP)

# abstract, netlist, parasitics and the constraints of both modes
$(PHYSICAL_VIEWS) &: $(STAMP_DIR)/views | $(RESULTS_DIR)/6_final.odb
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	VIEW=physical CORNERS=slow VIEWS_DIR=$(VIEWS_DIR) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) THREADS=$(PNR_THREADS) \
	    $(call RUN_LAYOUT,flow/views.tcl) 2>&1 | tee $(LOG_DIR)/8_views.log

# one session a corner, since with several corners loaded the fast model takes the slow delays
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME).spef
	VIEW=model CORNERS=$* VIEWS_DIR=$(VIEWS_DIR) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) THREADS=$(PNR_THREADS) \
	    $(call RUN_LAYOUT,flow/views.tcl) 2>&1 | tee $(LOG_DIR)/8_views_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(STAMP_DIR)/gds | $(BUILD_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/final.gds $@

# the views against the netlist, the die and flat timing, then the check on spoilt views
views_check: views
	python3 scripts/check_views.py $(VIEWS_DIR) --def $(RESULTS_DIR)/6_final.def --gds $(BUILD_DIR)/final.gds \
	    --platform $(PLATFORM_TCL) --design $(DESIGN_NAME) --work $(BUILD_DIR)/views_check
	python3 tests/views/bad_views.py $(VIEWS_DIR) --def $(RESULTS_DIR)/6_final.def --gds $(BUILD_DIR)/final.gds \
	    --platform $(PLATFORM_TCL) --design $(DESIGN_NAME) --work $(BUILD_DIR)/views_check/bad
