# Jute-RSG hand-off views

VIEWS_MAKE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_PROJECT_DIR := $(abspath $(VIEWS_MAKE_DIR)/..)
VIEWS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

VIEWS_DIR := $(VIEWS_PROJECT_DIR)/build/views
VIEWS_RESULTS ?= $(VIEWS_PROJECT_DIR)/build/flow/results/asap7/jute_rsg/$(or $(FLOW_VARIANT),lanes4)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_SCRIPT := $(VIEWS_MAKE_DIR)/lib/views.tcl
views_openroad = cd $(VIEWS_PROJECT_DIR) && VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(1) \
  openroad -no_init -no_splash -threads $(or $(NUM_CORES),2) -exit $(VIEWS_SCRIPT)
CONSTRAINTS := $(VIEWS_PROJECT_DIR)/constraints

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/, jute_rsg.gds jute_rsg.lef jute_rsg.v jute_rsg_ss.lib jute_rsg_ff.lib \
  jute_rsg_ss.spef jute_rsg_ff.spef jute_rsg_func.sdc jute_rsg_shift.sdc slice_sites.txt scan_chains.txt \
  slice_displacement.rpt)
	@echo "views: every view is in $(VIEWS_DIR)"

# Copy the layout and the flow's lists
$(VIEWS_DIR)/jute_rsg.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/slice_sites.txt $(VIEWS_DIR)/scan_chains.txt: $(VIEWS_DIR)/%: $(VIEWS_RESULTS)/%
	mkdir -p $(@D)
	cp $< $@

# Write the abstract and the netlist
$(VIEWS_DIR)/jute_rsg.lef $(VIEWS_DIR)/jute_rsg.v &: $(VIEWS_DB) $(VIEWS_SCRIPT)
	$(call views_openroad,VIEWS_STEP=abstract)

# Drop the port drivers from the constraints of the timing models
# write_timing_model counts the clock port's driving cell into every arc, so the top level
# would read hold from the block better than flat timing does.
$(VIEWS_DIR)/model/jute_rsg_func.sdc: $(CONSTRAINTS)/jute_rsg_func.sdc $(CONSTRAINTS)/jute_rsg_ports.tcl
	mkdir -p $(@D)
	cp $(CONSTRAINTS)/jute_rsg_func.sdc $@
	sed '/^set_driving_cell/d' $(CONSTRAINTS)/jute_rsg_ports.tcl > $(@D)/jute_rsg_ports.tcl

# Write the parasitics and the timing model of each corner, one corner a session
$(VIEWS_DIR)/jute_rsg_%.lib $(VIEWS_DIR)/jute_rsg_%.spef: $(VIEWS_DB) $(VIEWS_SCRIPT) $(VIEWS_DIR)/model/jute_rsg_func.sdc
	$(call views_openroad,VIEWS_STEP=$* VIEWS_SDC=$(VIEWS_DIR)/model/jute_rsg_func.sdc)

# Write the constraints of each mode as one file, with the reference pin resolved
$(VIEWS_DIR)/jute_rsg_%.sdc: $(VIEWS_DB) $(VIEWS_SCRIPT) $(VIEWS_DIR)/jute_rsg_ss.spef $(CONSTRAINTS)/jute_rsg_%.sdc \
  $(CONSTRAINTS)/jute_rsg_ports.tcl
	$(call views_openroad,VIEWS_STEP=constraints VIEWS_MODE=$* VIEWS_SDC=$(CONSTRAINTS)/jute_rsg_$*.sdc)

# Measure the sliced registers against their sites
$(VIEWS_DIR)/slice_displacement.rpt: $(VIEWS_DB) $(VIEWS_RESULTS)/slice_sites.txt $(VIEWS_PROJECT_DIR)/scripts/slice_report.tcl
	cd $(VIEWS_PROJECT_DIR) && SLICE_DB=$(VIEWS_DB) SLICE_SITES=$(VIEWS_RESULTS)/slice_sites.txt SLICE_REPORT=$@ \
	  openroad -no_init -no_splash -exit scripts/slice_report.tcl

# Leave the default goal to the makefile that includes this one
.DEFAULT_GOAL := $(VIEWS_DEFAULT_GOAL)
