# Jute-RSG hand-off views

VIEWS_MAKE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_PROJECT_DIR := $(abspath $(VIEWS_MAKE_DIR)/..)
VIEWS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Inputs and the output folder
# VIEWS_DIR may be set on the command line to build the views elsewhere.
VIEWS_DIR ?= $(VIEWS_PROJECT_DIR)/build/views
VIEWS_THREADS ?= 2
VIEWS_OUT := $(abspath $(VIEWS_DIR))
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DB := $(VIEWS_RESULTS)/6_final.odb
VIEWS_SCRIPT := $(VIEWS_MAKE_DIR)/lib/views.tcl
VIEWS_CONFIG := $(VIEWS_PROJECT_DIR)/signoff/jute_rsg.toml
VIEWS_CONSTRAINTS := $(VIEWS_PROJECT_DIR)/constraints
VIEWS_CHECKS := $(VIEWS_OUT)/checks
views_relative = $(patsubst $(VIEWS_PROJECT_DIR)/%,%,$(1))
views_openroad = cd $(VIEWS_PROJECT_DIR) && VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_OUT) $(1) \
  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPT)

VIEWS_TEXT := jute_rsg.lef jute_rsg_ss.lib jute_rsg_ff.lib jute_rsg_func.sdc jute_rsg_1200_func.sdc jute_rsg_shift.sdc \
  jute_rsg_slice_displacement.rpt jute_rsg_scan_chains.txt
VIEWS_LARGE := jute_rsg.gds jute_rsg.v jute_rsg_ss.spef jute_rsg_ff.spef
VIEWS_OTHER := jute_rsg_slice_sites.txt slice_registers.tcl
VIEWS_CHECK_LOGS := lef_readback.log liberty_ss.rpt liberty_ff.rpt

.PHONY: views views-checksums views-bad
views: $(addprefix $(VIEWS_OUT)/,$(VIEWS_TEXT) $(VIEWS_LARGE) $(VIEWS_OTHER)) $(addprefix $(VIEWS_CHECKS)/,$(VIEWS_CHECK_LOGS))
	@echo "views: every view is in $(VIEWS_OUT), and its checks passed"

# Copy the layout with its record dates set to zero, so that its checksum is the same on every
# build of the same database; then the slicing script and its sites
$(VIEWS_OUT)/jute_rsg.gds: $(VIEWS_RESULTS)/6_final.gds $(VIEWS_PROJECT_DIR)/scripts/gds_dates.py
	mkdir -p $(@D)
	python3 $(VIEWS_PROJECT_DIR)/scripts/gds_dates.py $< $@

$(VIEWS_OUT)/jute_rsg_slice_sites.txt: $(VIEWS_RESULTS)/slice_sites.txt
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/slice_registers.tcl: $(VIEWS_MAKE_DIR)/scripts/slice_registers.tcl
	mkdir -p $(@D)
	cp $< $@

# Write the abstract and the netlist
$(VIEWS_OUT)/jute_rsg.lef $(VIEWS_OUT)/jute_rsg.v &: $(VIEWS_DB) $(VIEWS_SCRIPT) $(VIEWS_CONFIG)
	$(call views_openroad,VIEWS_STEP=abstract VIEWS_POWER_CONFIG=$(VIEWS_CONFIG))

# Extract the parasitics, the same for both corners, without the extraction date
$(VIEWS_OUT)/jute_rsg_ss.spef $(VIEWS_OUT)/jute_rsg_ff.spef &: $(VIEWS_DB) $(VIEWS_SCRIPT)
	$(call views_openroad,VIEWS_STEP=parasitics)
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $(VIEWS_OUT)/jute_rsg.spef
	cp $(VIEWS_OUT)/jute_rsg.spef $(VIEWS_OUT)/jute_rsg_ff.spef
	mv $(VIEWS_OUT)/jute_rsg.spef $(VIEWS_OUT)/jute_rsg_ss.spef

# Drop the port drivers from the constraints of the timing models
# write_timing_model counts the clock port's driving cell into every arc, so the top level
# would read hold from the block better than flat timing does.
$(VIEWS_OUT)/model/jute_rsg_func.sdc: $(VIEWS_CONSTRAINTS)/jute_rsg_func.sdc $(VIEWS_CONSTRAINTS)/jute_rsg_ports.tcl
	mkdir -p $(@D)
	cp $(VIEWS_CONSTRAINTS)/jute_rsg_func.sdc $@
	sed '/^set_driving_cell/d' $(VIEWS_CONSTRAINTS)/jute_rsg_ports.tcl > $(@D)/jute_rsg_ports.tcl

# Write the timing model of each corner, one corner a session
$(VIEWS_OUT)/jute_rsg_%.lib: $(VIEWS_OUT)/jute_rsg_%.spef $(VIEWS_OUT)/model/jute_rsg_func.sdc $(VIEWS_DB) $(VIEWS_SCRIPT)
	$(call views_openroad,VIEWS_STEP=$* VIEWS_SDC=$(VIEWS_OUT)/model/jute_rsg_func.sdc)

# Write the constraints of each mode as one file, with the reference pin resolved
$(VIEWS_OUT)/jute_rsg_%.sdc: $(VIEWS_CONSTRAINTS)/jute_rsg_%.sdc $(VIEWS_CONSTRAINTS)/jute_rsg_ports.tcl \
  $(VIEWS_OUT)/jute_rsg_ss.spef $(VIEWS_OUT)/jute_rsg_ff.spef $(VIEWS_DB) $(VIEWS_SCRIPT)
	$(call views_openroad,VIEWS_STEP=constraints VIEWS_MODE=$* VIEWS_SDC=$<)

# Trace the scan chains and compare them with the flow's list
$(VIEWS_OUT)/jute_rsg_scan_chains.txt: $(VIEWS_RESULTS)/scan_chains_cts.txt $(VIEWS_DB) $(VIEWS_SCRIPT)
	$(call views_openroad,VIEWS_STEP=chains VIEWS_CHAINS=$<)

# Measure the sliced registers against their sites
# Relative paths keep the report the same wherever the project is checked out.
$(VIEWS_OUT)/jute_rsg_slice_displacement.rpt: $(VIEWS_DB) $(VIEWS_RESULTS)/slice_sites.txt \
  $(VIEWS_PROJECT_DIR)/scripts/slice_report.tcl
	cd $(VIEWS_PROJECT_DIR) && SLICE_DB=$(call views_relative,$(VIEWS_DB)) \
	  SLICE_SITES=$(call views_relative,$(VIEWS_RESULTS)/slice_sites.txt) SLICE_REPORT=$@.new \
	  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/slice_report.tcl
	mv $@.new $@

# Read the abstract back against the layout and the database
$(VIEWS_CHECKS)/lef_readback.log: $(VIEWS_OUT)/jute_rsg.lef $(VIEWS_OUT)/jute_rsg.gds $(VIEWS_DB) \
  $(VIEWS_PROJECT_DIR)/scripts/lef_readback.py $(VIEWS_PROJECT_DIR)/doc/interface.rst $(VIEWS_CONFIG)
	mkdir -p $(@D)
	cd $(VIEWS_PROJECT_DIR) && python3 scripts/lef_readback.py --lef $(VIEWS_OUT)/jute_rsg.lef \
	  --gds $(VIEWS_OUT)/jute_rsg.gds --db $(VIEWS_DB) > $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# Compare each timing model with flat timing of the block at its corner
$(VIEWS_CHECKS)/liberty_%.rpt: $(VIEWS_OUT)/jute_rsg_%.lib $(VIEWS_OUT)/jute_rsg_%.spef $(VIEWS_DB) \
  $(VIEWS_OUT)/model/jute_rsg_func.sdc $(VIEWS_OUT)/jute_rsg_func.sdc $(VIEWS_PROJECT_DIR)/scripts/liberty_check.tcl \
  $(VIEWS_PROJECT_DIR)/scripts/corner_libraries.tcl
	mkdir -p $(@D)
	cd $(VIEWS_PROJECT_DIR) && LIBERTY_CHECK_CORNER=$* LIBERTY_CHECK_LIB=$< LIBERTY_CHECK_DB=$(VIEWS_DB) \
	  LIBERTY_CHECK_SPEF=$(VIEWS_OUT)/jute_rsg_$*.spef LIBERTY_CHECK_SDC=$(VIEWS_OUT)/model/jute_rsg_func.sdc \
	  LIBERTY_CHECK_REFERENCE_SDC=$(VIEWS_OUT)/jute_rsg_func.sdc \
	  LIBERTY_CHECK_REPORT=$@.new openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/liberty_check.tcl
	mv $@.new $@

# Print the checksums of the large views
views-checksums: $(addprefix $(VIEWS_OUT)/,$(VIEWS_LARGE))
	@cd $(VIEWS_OUT) && sha256sum $(VIEWS_LARGE)

# Run the views' checks on broken inputs
views-bad:
	VIEWS_DIR=$(VIEWS_OUT) VIEWS_DB=$(VIEWS_DB) bash tests/views_bad.sh

# Leave the default goal to the makefile that includes this one
.DEFAULT_GOAL := $(VIEWS_DEFAULT_GOAL)
