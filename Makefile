# Jute-RSG

LANES ?= 2
NUM_CORES ?= 8
SIGNOFF_CORES ?= 8
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/jute_rsg.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/views.mk

.PHONY: all model cases sim bench mutants coverage early check-floorplan four-state scan-shift ci signoff clean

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

scan-shift:
	bash tests/scan_shift/run.sh $(FLOW_RESULTS)/6_final.odb

# Everything CI runs
ci: model bench mutants coverage early check-floorplan

# Full sign-off
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/jute_rsg

clean:
	rm -rf build/flow build/signoff build/model
