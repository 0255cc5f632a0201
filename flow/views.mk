# hand-off views of a routed layout, included after the build folders and stamps are set
ifndef STAMP_DIR
$(error flow/views.mk needs BUILD_DIR, RESULTS_DIR, STAMP_DIR and RUN_LAYOUT: include it at the end of the Makefile)
endif

VIEW_CORNERS = slow typical fast
CONSTRAINTS_DIR = constraints
VIEW_SETTINGS = flow/views.tcl flow/views.mk $(LAYOUT_SETTINGS) $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc
physical_views = $(addprefix $(1)/views/$(DESIGN_NAME),.lef .v .spef _func.sdc _shift.sdc)
timing_views = $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(DESIGN_NAME)_$(corner).lib)

# $(1) target, $(2) build folder, $(3) results, $(4) stamp of the routed layout, $(5) stamp folder
define VIEW_RULES
.PHONY: $(1) $(1)_check

$(1): $(call physical_views,$(2)) $(call timing_views,$(2)) $(2)/views/$(DESIGN_NAME).gds

$(5)/views: $(4) $(VIEW_SETTINGS) FORCE
	mkdir -p $(5) && $$(STAMP)

# abstract, netlist, parasitics and the constraints of both modes
$(call physical_views,$(2)) &: $(5)/views | $(3)/6_final.odb
	mkdir -p $(2)/views $(2)/logs
	RESULTS_DIR=$(3) VIEW=physical CORNERS=slow VIEWS_DIR=$(2)/views CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	    THREADS=$(PNR_THREADS) $$(call RUN_LAYOUT,flow/views.tcl) 2>&1 | tee $(2)/logs/8_views.log

# one session a corner, since with several corners loaded the fast model takes the slow delays
$(2)/views/$(DESIGN_NAME)_%.lib: $(2)/views/$(DESIGN_NAME).spef
	RESULTS_DIR=$(3) VIEW=model CORNERS=$$* VIEWS_DIR=$(2)/views CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	    THREADS=$(PNR_THREADS) $$(call RUN_LAYOUT,flow/views.tcl) 2>&1 | tee $(2)/logs/8_views_$$*.log

$(2)/views/$(DESIGN_NAME).gds: $(2)/final.gds
	mkdir -p $(2)/views
	cp $(2)/final.gds $$@

# the views against the netlist, the die and flat timing, then the check on spoilt views
$(1)_check: $(1)
	python3 scripts/check_views.py $(2)/views --def $(3)/6_final.def --gds $(2)/final.gds \
	    --platform $(PLATFORM_TCL) --design $(DESIGN_NAME) --work $(2)/views_check
	python3 tests/views/bad_views.py $(2)/views --def $(3)/6_final.def --gds $(2)/final.gds \
	    --platform $(PLATFORM_TCL) --design $(DESIGN_NAME) --work $(2)/views_check/bad
endef
