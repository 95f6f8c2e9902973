# Jute-RSG

LANES ?= 2
NUM_CORES ?= 8
SIGNOFF_CORES ?= 8
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/jute_rsg.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/views.mk

.PHONY: all model cases sim bench mutants coverage early check-floorplan four-state scan-shift ci signoff release clean

all: place

# Reference model self-test and schedule proof
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/schedule.py --out build/model/schedule.txt

# Regenerate the bench vectors from the model
cases:
	$(PYTHON) tests/make_cases.py

# Quick bench runs with Verilator, outside sign-off
# The kit's SRAM model ORs on write and has RVT names only, so corrected copies are made in build/.
SIM_DIR := build/sim
SIM_RUNS := sweep workload stalls,1 stalls,2 errors binding format reset saturation
sim:
	mkdir -p $(SIM_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(SIM_DIR)/cells_lvt.v
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v > $(SIM_DIR)/fakeram_256x64.v
	verilator --binary --timing -Wno-fatal --assert -j 4 --top-module jute_rsg_tb -Mdir $(SIM_DIR)/obj \
	  $(SIM_DIR)/fakeram_256x64.v $(SIM_DIR)/cells_lvt.v $$(jq -r '.files[]' design.json) tests/jute_rsg_tb.sv > $(SIM_DIR)/build.log 2>&1
	@for run in $(SIM_RUNS); do \
	  test=$${run%%,*}; seed=$${run#*,}; [ "$$seed" = "$$run" ] && seed=1; \
	  $(SIM_DIR)/obj/Vjute_rsg_tb +test=$$test +seed=$$seed +period_ns=0.889 > $(SIM_DIR)/$$test.$$seed.log 2>&1; \
	  if grep -q "^BENCH PASS" $(SIM_DIR)/$$test.$$seed.log && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$test.$$seed.log; then echo "sim: $$test seed $$seed passed"; \
	  else echo "sim: $$test seed $$seed FAILED, see $(SIM_DIR)/$$test.$$seed.log"; fail=1; fi; done; exit $${fail:-0}

# Testbench on the RTL, through sign-off's own bench check
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only coverage --out $(SIGNOFF_OUT)/coverage

# Constraints and taps on the globally placed database
early: global_place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed database, and the check's own bad-input test
check-floorplan: global_place
	FLOORPLAN_CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_splash -exit scripts/check_floorplan.tcl
	FLOORPLAN_CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb LANES=$(LANES) bash tests/check_floorplan_bad.sh

# Four-state reset check and scan shift through every chain
four-state:
	bash tests/four_state/run.sh RTL
	bash tests/four_state/run.sh $(FLOW_RESULTS)/6_final.odb

# Four-state check of the netlist stitched at global placement, and the chain ends there
# with the stitch's choice of end on a bad input
.PHONY: four-state-place scan-ends-bad
four-state-place: global_place
	bash tests/four_state/run.sh $(FLOW_RESULTS)/3_3_place_gp.odb

scan-ends-bad: global_place
	SCAN_ENDS_DB=$(FLOW_RESULTS)/3_3_place_gp.odb bash tests/scan_ends_bad.sh

scan-shift:
	bash tests/scan_shift/run.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/scan_chains_cts.txt

# The project's own checks on the final database, each with its report under build/own/
# Clock insertion, skew and clock pin slew use the flow's extracted parasitics, one corner a session.
OWN_OUT := build/own
FINAL_DB := $(FLOW_RESULTS)/6_final.odb
OWN_CHECKS := clock-tt clock-ss clock-ff clock-shift-ff clock-schedule vt-share slice-report utilization four-state \
  scan-shift
.PHONY: own-checks $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

clock-ss clock-ff clock-tt:
	mkdir -p $(OWN_OUT)
	CLOCK_DB=$(FINAL_DB) CLOCK_CORNER=$(subst clock-,,$@) CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  CLOCK_REPORT=$(OWN_OUT)/clock_$(subst clock-,,$@)_func.rpt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl > $(OWN_OUT)/$@.log 2>&1 || \
	  { tail -3 $(OWN_OUT)/$@.log; exit 1; }
	tail -2 $(OWN_OUT)/$@.log

clock-shift-ff:
	mkdir -p $(OWN_OUT)
	CLOCK_DB=$(FINAL_DB) CLOCK_CORNER=ff CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  CLOCK_SDC=constraints/jute_rsg_shift.sdc CLOCK_REPORT=$(OWN_OUT)/clock_ff_shift.rpt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl > $(OWN_OUT)/$@.log 2>&1 || \
	  { tail -3 $(OWN_OUT)/$@.log; exit 1; }
	tail -2 $(OWN_OUT)/$@.log

# The clock schedule around the SRAMs on the routed database with the flow's extraction, and
# the check's own test on the tree stage's database: it passes the tree as built and fails it
# with one SRAM clock pin hung back on the latest register leaf.
clock-schedule:
	mkdir -p $(OWN_OUT)
	SCHEDULE_DB=$(FINAL_DB) SCHEDULE_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_schedule_check.tcl > $(OWN_OUT)/$@.log 2>&1 || \
	  { tail -8 $(OWN_OUT)/$@.log; exit 1; }
	tail -5 $(OWN_OUT)/$@.log
	SCHEDULE_DB=$(FLOW_RESULTS)/4_cts.odb bash tests/clock_schedule_bad.sh

# The hold buffers of the final database, by repair and by endpoint class, with their clock
# arrivals at FF (HOLD_TITLE= names the run in the table), and the script on broken inputs
hold-buffers:
	mkdir -p $(OWN_OUT)
	HOLD_DB=$(FINAL_DB) HOLD_STAGES="tree=$(FLOW_RESULTS)/4_cts.odb grt=$(FLOW_RESULTS)/5_1_grt.odb" \
	  HOLD_SPEF=$(FLOW_RESULTS)/6_final.spef HOLD_REPORT=$(OWN_OUT)/hold_buffers.txt HOLD_TITLE="$(HOLD_TITLE)" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/hold_buffers.tcl > $(OWN_OUT)/$@.log 2>&1 || \
	  { tail -3 $(OWN_OUT)/$@.log; exit 1; }
	tail -1 $(OWN_OUT)/$@.log

hold-buffers-bad:
	bash tests/hold_buffers_bad.sh

vt-share:
	mkdir -p $(OWN_OUT)
	VT_DB=$(FINAL_DB) VT_REPORT=$(OWN_OUT)/vt_share.rpt \
	  openroad -no_init -no_splash -exit scripts/vt_share.tcl > $(OWN_OUT)/$@.log 2>&1 || { tail -3 $(OWN_OUT)/$@.log; exit 1; }
	tail -2 $(OWN_OUT)/$@.log

slice-report:
	mkdir -p $(OWN_OUT)
	SLICE_DB=$(FINAL_DB) SLICE_SITES=$(FLOW_RESULTS)/slice_sites.txt SLICE_REPORT=$(OWN_OUT)/slice_report.rpt \
	  openroad -no_init -no_splash -exit scripts/slice_report.tcl > $(OWN_OUT)/$@.log 2>&1 || { tail -3 $(OWN_OUT)/$@.log; exit 1; }
	tail -2 $(OWN_OUT)/$@.log

utilization:
	mkdir -p $(OWN_OUT)
	UTILIZATION_DB=$(FINAL_DB) UTILIZATION_REPORT=$(OWN_OUT)/utilization.rpt \
	  openroad -no_init -no_splash -exit scripts/utilization.tcl > $(OWN_OUT)/$@.log 2>&1 || { tail -3 $(OWN_OUT)/$@.log; exit 1; }
	tail -2 $(OWN_OUT)/$@.log

# The slew guard's lookup of bracketed pin names, and the guard on broken reports
.PHONY: slew-guard-bad
slew-guard-bad: global_place
	GUARD_DB=$(FLOW_RESULTS)/3_3_place_gp.odb bash tests/slew_guard_bad.sh

# Everything CI runs
ci: model bench mutants coverage early check-floorplan slew-guard-bad scan-ends-bad four-state-place

# Full sign-off: the flow to GDS and the hand-off views, signoff's every check in both modes,
# then the own checks. The views come first, since sign-off compares the committed ones under
# release/ with them. Every own check runs even when one fails (make -k), and any failure fails
# the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# Both speed grades are signed off on the one layout, each into a folder of its own.
# SIGNOFF_JOBS=2 runs the two side by side. Each run with --record rewrites runs/signoff.csv
# with its own rows, so recording runs should not end at the same moment.
SIGNOFF_GRADES := jute_rsg jute_rsg_1200
SIGNOFF_JOBS ?= 1
.PHONY: signoff-grades $(addprefix signoff-,$(SIGNOFF_GRADES))
signoff: finish views
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-grades || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

signoff-grades: $(addprefix signoff-,$(SIGNOFF_GRADES))

$(addprefix signoff-,$(SIGNOFF_GRADES)): signoff-%:
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$* \
	  $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$*.log 2>&1; status=$$?; tail -4 $(SIGNOFF_OUT)/$*.log; exit $$status

# The release: sign-off with its release bars (nothing may be open), then the checksums of the
# large views for the README's release section
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory views-checksums

# Short report excerpts of a finished run for runs/excerpts/, e.g. make excerpts RUN=016 COMMIT=b1549f8,
# and the excerpt script on broken inputs
.PHONY: excerpts excerpts-bad
excerpts:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "excerpts: set RUN and COMMIT"; exit 1; }
	$(PYTHON) scripts/run_excerpts.py --run $(RUN) --commit $(COMMIT) --build build --variant $(FLOW_VARIANT) --out runs/excerpts

excerpts-bad:
	EXCERPT_BUILD=build EXCERPT_VARIANT=$(FLOW_VARIANT) bash tests/run_excerpts_bad.sh

clean:
	rm -rf build/flow build/signoff build/model
