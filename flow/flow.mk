# Jute-RSG flow targets

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Settings
LANES ?= 2
NUM_CORES ?= 8
FLOW_VARIANT ?= lanes$(LANES)
FLOW_WORK := $(PROJECT_DIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/jute_rsg/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
OUTLINE_FILE := $(FLOW_WORK)/outline_$(FLOW_VARIANT).mk

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 is barred because it has no scan twin; the ICG cells stay usable for the clock gates.
# Synthesis also leaves out SLVT, so that only timing repair brings it in, where a path needs it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# Take the outline from the synthesized area, or from flow/outline.mk once it is frozen
FROZEN_OUTLINE := $(wildcard $(FLOW_DIR)/outline.mk)
-include $(or $(FROZEN_OUTLINE),$(OUTLINE_FILE))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) LANES=$(LANES) ADDER_MAP_FILE= TMPDIR=/tmp DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stage inputs
FLOW_SETTINGS = LANES=$(LANES) DONT_USE_CELLS=$(FLOW_DONT_USE) SYNTH_DONT_USE=$(SYNTH_DONT_USE) ADDER_MAP_FILE=
SYNTH_INPUTS = $(wildcard $(PROJECT_DIR)/rtl/* $(PROJECT_DIR)/design.json $(PROJECT_DIR)/constraints/*) \
  $(FLOW_DIR)/config.mk $(FLOW_DIR)/lib/map_memories.tcl
FLOORPLAN_INPUTS = $(addprefix $(FLOW_DIR)/lib/,setup.tcl floorplan.tcl macros.tcl pins.tcl taps.tcl power.tcl \
  supply_check.tcl) $(wildcard $(FLOW_DIR)/outline.mk $(FLOW_DIR)/scripts/scan_replace.tcl)
GLOBAL_PLACE_INPUTS = $(wildcard $(FLOW_DIR)/scripts/slice_registers.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl \
  $(FLOW_DIR)/scripts/scan_ends.tcl) \
  $(FLOW_DIR)/lib/global_place.tcl
CTS_INPUTS = $(addprefix $(FLOW_DIR)/lib/,clock.tcl post_cts.tcl clock_schedule.tcl scan_order.tcl vt_lift.tcl \
  slew_violators.tcl clock_eco.tcl)
GLOBAL_ROUTE_INPUTS = $(FLOW_DIR)/lib/global_route.tcl
ECO_INPUTS = $(addprefix $(FLOW_DIR)/lib/,eco.tcl hold_eco.tcl slew_violators.tcl flavour_moves.tcl \
  clock_eco.tcl clock_schedule.tcl)
CLEAN_INPUTS = $(FLOW_DIR)/lib/route_clean.tcl
SLEW_INPUTS = $(addprefix $(FLOW_DIR)/lib/,slew_eco.tcl slew_violators.tcl flavour_moves.tcl)
FINISH_INPUTS = $(FLOW_DIR)/lib/final_report.tcl

# Write a stage key: the hash of its inputs' content, of the settings and of the key before it.
# The file is only rewritten when the hash changes, so make reruns a stage on content, not dates.
# The inputs are named relative to the project, so that a checkout in another folder with a
# copy of build/ keeps its keys.
# A stage whose result is missing runs in any case.
# $(1) stage, $(2) input files, $(3) previous stage, $(4) result
define stage_key
$(FLOW_STAMPS)/$(1).key: $(if $(3),$(FLOW_STAMPS)/$(3).key) FORCE
	@mkdir -p $(FLOW_STAMPS)
	@{ echo '$(FLOW_SETTINGS)'; $(if $(3),cat $(FLOW_STAMPS)/$(3).key;) \
	  $(if $(strip $(2)),sha256sum $(2) | sed 's| $(PROJECT_DIR)/| |';) true; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
$(FLOW_STAMPS)/$(1).done: $(if $(wildcard $(4)),,FORCE)
endef

$(eval $(call stage_key,synth,$(SYNTH_INPUTS),,$(FLOW_RESULTS)/1_synth.odb))
$(eval $(call stage_key,floorplan,$(FLOORPLAN_INPUTS),synth,$(FLOW_RESULTS)/2_floorplan.odb))
$(eval $(call stage_key,global_place,$(GLOBAL_PLACE_INPUTS),floorplan,$(FLOW_RESULTS)/3_3_place_gp.odb))
$(eval $(call stage_key,place,,global_place,$(FLOW_RESULTS)/3_place.odb))
$(eval $(call stage_key,cts,$(CTS_INPUTS),place,$(FLOW_RESULTS)/4_cts.odb))
$(eval $(call stage_key,global_route,$(GLOBAL_ROUTE_INPUTS),cts,$(FLOW_RESULTS)/5_1_grt.odb))
$(eval $(call stage_key,route,,global_route,$(FLOW_RESULTS)/5_route.odb))
$(eval $(call stage_key,eco,$(ECO_INPUTS),route,$(FLOW_RESULTS)/5_4_eco.odb))
$(eval $(call stage_key,route_clean,$(CLEAN_INPUTS),eco,$(FLOW_RESULTS)/5_6_route.odb))
$(eval $(call stage_key,slew,$(SLEW_INPUTS),route_clean,$(FLOW_RESULTS)/5_7_slew.odb))
$(eval $(call stage_key,finish,$(FINISH_INPUTS),slew,$(FLOW_RESULTS)/6_final.gds))

.PHONY: synth floorplan global_place place cts global_route route eco route_clean slew finish FORCE
FORCE:

# Synthesis
synth: $(FLOW_STAMPS)/synth.done
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.key
	@echo "flow: synthesis, LANES=$(LANES)"
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	touch $@

# Floorplan: outline, pins, macros, taps and power grid
floorplan: $(FLOW_STAMPS)/floorplan.done
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.key $(FLOW_STAMPS)/synth.done
	@echo "flow: floorplan"
	$(if $(FROZEN_OUTLINE),,RESULTS_DIR=$(FLOW_RESULTS) OUTLINE_FILE=$(OUTLINE_FILE) \
	  openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/lib/floorplan.tcl)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk floorplan-orfs LANES=$(LANES) FLOW_VARIANT=$(FLOW_VARIANT)
	touch $@

.PHONY: floorplan-orfs
floorplan-orfs:
	$(ORFS) DIE_AREA='$(DIE_AREA)' CORE_AREA='$(CORE_AREA)' do-floorplan

# Global placement, with register slicing before it and scan stitching after it
global_place: $(FLOW_STAMPS)/global_place.done
$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/global_place.key $(FLOW_STAMPS)/floorplan.done
	@echo "flow: global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Repair and detailed placement
place: $(FLOW_STAMPS)/place.done
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.key $(FLOW_STAMPS)/global_place.done
	@echo "flow: detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk place_report
	touch $@

# Timing, congestion and a picture of the placed design
.PHONY: place_report
place_report:
	$(ORFS) vars
	bash -o pipefail -c 'source $(FLOW_WORK)/objects/asap7/jute_rsg/$(FLOW_VARIANT)/vars.sh && cd $(FLOW_HOME) && \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/lib/report_place.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/jute_rsg/$(FLOW_VARIANT)/3_place_report.log'

# Clock tree, then the constraints read again on the built tree and timing repair
cts: $(FLOW_STAMPS)/cts.done
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.key $(FLOW_STAMPS)/place.done
	@echo "flow: clock tree"
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Global route with repair on its parasitics
global_route: $(FLOW_STAMPS)/global_route.done
$(FLOW_STAMPS)/global_route.done: $(FLOW_STAMPS)/global_route.key $(FLOW_STAMPS)/cts.done
	@echo "flow: global route"
	rm -f $(FLOW_RESULTS)/5_*.odb $(FLOW_RESULTS)/5_*.sdc
	$(ORFS) do-5_1_grt
	touch $@

# Detailed route with antenna repair, then fill in every row
route: $(FLOW_STAMPS)/route.done
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.key $(FLOW_STAMPS)/global_route.done
	@echo "flow: detailed route"
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECOs on the routed database
# eco.tcl repairs setup by flavour swaps on the extracted parasitics, which keeps every wire.
# hold_eco.tcl then splits the nets over their slew limit and repairs hold with buffers,
# places only the new cells and routes only the nets whose pins changed. Both read the
# routed and filled 5_3_fillcell.odb or its successor and write new databases; the last
# replaces 5_route.odb, which the finish stage reads. A hold ECO that ends with a violation
# against a net it kept runs once more, with that net routed again. A hold ECO that still
# ends with hold under zero is followed by a second pass on its own routed database and
# extraction (in hold2/, with the same script and the same retry): the first pass times the
# nets that its new cells change on wires estimated from the placement, and in run 028 the
# SRAM clock trim came out later at FF than so estimated, 5.58 ps under zero at eight SRAM
# data inputs. The second pass reads every net extracted, so its port targets need less
# room for the extraction: 13 ps from inputs (the views' check then reads 22.0 ps or more, at
# run 026's offset of 10.8 ps) and 55 ps to outputs (sign-off then reads 58 ps or more).
ECO_SETUP_MARGIN ?= 5
eco: $(FLOW_STAMPS)/eco.done
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.key $(FLOW_STAMPS)/route.done
	@echo "flow: timing ECO"
	rm -rf $(FLOW_RESULTS)/5_4_eco* $(FLOW_RESULTS)/5_5_hold* $(FLOW_RESULTS)/hold2
	$(ORFS) vars
	bash -o pipefail -c 'source $(FLOW_WORK)/objects/asap7/jute_rsg/$(FLOW_VARIANT)/vars.sh && cd $(FLOW_HOME) && \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/lib/eco.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/jute_rsg/$(FLOW_VARIANT)/5_4_eco.log'
	bash -o pipefail -c 'source $(FLOW_WORK)/objects/asap7/jute_rsg/$(FLOW_VARIANT)/vars.sh && cd $(FLOW_HOME) && \
	  openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/lib/hold_eco.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/jute_rsg/$(FLOW_VARIANT)/5_5_hold.log' || \
	{ test -s $(FLOW_RESULTS)/5_5_hold_release.txt && \
	  bash -o pipefail -c 'source $(FLOW_WORK)/objects/asap7/jute_rsg/$(FLOW_VARIANT)/vars.sh && cd $(FLOW_HOME) && \
	  openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/lib/hold_eco.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/jute_rsg/$(FLOW_VARIANT)/5_5_hold_retry.log'; } || \
	{ test -s $(FLOW_RESULTS)/5_5_hold.odb -a -s $(FLOW_RESULTS)/5_5_hold.spef && \
	  $(call hold_second_pass,5_5_hold2.log) || \
	  { test -s $(FLOW_RESULTS)/hold2/5_5_hold_release.txt && $(call hold_second_pass,5_5_hold2_retry.log); } && \
	  cp $(FLOW_RESULTS)/hold2/5_5_hold.odb $(FLOW_RESULTS)/hold2/5_5_hold.sdc $(FLOW_RESULTS)/hold2/5_5_hold.spef \
	    $(FLOW_RESULTS)/; }
	cp $(FLOW_RESULTS)/5_5_hold.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

# The hold ECO's second pass: its input is the first pass's routed database and extraction,
# under the names that hold_eco.tcl reads, in a folder of its own; $(1) is the log's name.
hold_second_pass = { mkdir -p $(FLOW_RESULTS)/hold2 $(FLOW_WORK)/reports/asap7/jute_rsg/$(FLOW_VARIANT)/hold2 && \
  cp $(FLOW_RESULTS)/5_5_hold.odb $(FLOW_RESULTS)/hold2/5_4_eco.odb && \
  cp $(FLOW_RESULTS)/5_5_hold.spef $(FLOW_RESULTS)/hold2/5_4_eco.spef && \
  cp $(FLOW_RESULTS)/slice_sites.txt $(FLOW_RESULTS)/hold2/ && \
  bash -o pipefail -c 'source $(FLOW_WORK)/objects/asap7/jute_rsg/$(FLOW_VARIANT)/vars.sh && cd $(FLOW_HOME) && \
  RESULTS_DIR=$(FLOW_RESULTS)/hold2 REPORTS_DIR=$(FLOW_WORK)/reports/asap7/jute_rsg/$(FLOW_VARIANT)/hold2 \
  HOLD_ECO_INPUT_MARGIN=13 HOLD_ECO_OUTPUT_MARGIN=55 \
  openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/lib/hold_eco.tcl \
  2>&1 | tee $(FLOW_WORK)/logs/asap7/jute_rsg/$(FLOW_VARIANT)/$(1)'; }

# Detailed route over the ECO's wiring, with every net free
route_clean: $(FLOW_STAMPS)/route_clean.done
$(FLOW_STAMPS)/route_clean.done: $(FLOW_STAMPS)/route_clean.key $(FLOW_STAMPS)/eco.done
	@echo "flow: detailed route after the ECO"
	rm -f $(FLOW_RESULTS)/5_6_route*
	cp $(FLOW_RESULTS)/5_5_hold.odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS) vars
	log=$(FLOW_WORK)/logs/asap7/jute_rsg/$(FLOW_VARIANT)/5_6_route.log; pins=""; \
	for attempt in 1 2 3; do \
	  ROUTE_CLEAN_PINS="$$pins" bash -o pipefail -c 'source $(FLOW_WORK)/objects/asap7/jute_rsg/$(FLOW_VARIANT)/vars.sh && \
	    cd $(FLOW_HOME) && openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/lib/route_clean.tcl' \
	    2>&1 | tee $$log; \
	  [ -f $(FLOW_RESULTS)/5_6_route.odb ] && break; \
	  new=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	  [ -n "$$new" ] && [ $$attempt -lt 3 ] || exit 1; \
	  pins="$$pins $$new"; cp $$log $$log.$$attempt; \
	  echo "flow: route_clean stopped at a pin without access point, again with its net free: $$pins"; \
	done
	cp $(FLOW_RESULTS)/5_6_route.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

# Slew check on the extracted final routing, with flavour swaps of the drivers of any pin over
# the limit; the wiring stays as routed
slew: $(FLOW_STAMPS)/slew.done
$(FLOW_STAMPS)/slew.done: $(FLOW_STAMPS)/slew.key $(FLOW_STAMPS)/route_clean.done
	@echo "flow: slew ECO"
	rm -f $(FLOW_RESULTS)/5_7_slew*
	$(ORFS) vars
	bash -o pipefail -c 'source $(FLOW_WORK)/objects/asap7/jute_rsg/$(FLOW_VARIANT)/vars.sh && cd $(FLOW_HOME) && \
	  openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/lib/slew_eco.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/jute_rsg/$(FLOW_VARIANT)/5_7_slew.log'
	cp $(FLOW_RESULTS)/5_7_slew.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

# Final report, database, DEF and GDS
finish: $(FLOW_STAMPS)/finish.done
$(FLOW_STAMPS)/finish.done: $(FLOW_STAMPS)/finish.key $(FLOW_STAMPS)/slew.done
	@echo "flow: finish"
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# A picture of the final layout with its signal routing, for runs/
.PHONY: final_picture
final_picture:
	printf '%s\n' 'read_db $(FLOW_RESULTS)/6_final.odb' 'set ::picture_routing 1' \
	  'gui::show "source $(FLOW_DIR)/lib/picture.tcl; save_image -resolution 0.2 $(FLOW_WORK)/jute_rsg_$(FLOW_VARIANT)_final.png" false' \
	  > $(FLOW_WORK)/final_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_WORK)/final_picture.tcl

# Leave the default goal to the makefile that includes this one
.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
