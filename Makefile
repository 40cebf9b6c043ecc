SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

THREADS ?= 8
PYTHON ?= python3

TOP := linsang_ceq
BUILD := build
STAGE := $(PYTHON) scripts/stage.py
design = $(shell $(PYTHON) -c "import json; design = json.load(open('design.json')); print($(1))")

RTL_FILES := $(call design,' '.join(design['files']))
RESETS := $(call design,' '.join([design['reset']['port']] + [reset['port'] for reset in design['more_resets']]))
MACROS := $(call design,' '.join(design['macros']))
BENCH_TOP := $(call design,design['bench']['top'])
BENCH_FILES := $(call design,' '.join(design['bench']['files']))
FIRST_PERIOD := $(call design,design['clocks'][0]['period_ns'])

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SDC_HELPER := /opt/signoff/sdc.tcl

SYNTH_DIR := $(BUILD)/synth
SYNTH_REPORTS := $(SYNTH_DIR)/reports
NETLIST := $(SYNTH_DIR)/$(TOP).v

PNR_DIR := $(BUILD)/pnr
RESULTS := $(PNR_DIR)/results
REPORTS := $(PNR_DIR)/reports
STAGE_SCRIPTS := flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl flow/eco.tcl flow/final.tcl
FLOW_HELPERS := $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl))
LAYOUT_INPUTS := $(FLOW_HELPERS) $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER) $(LIBERTY) $(LEF) tools/flow.mk

SIGNOFF_CONFIG := signoff/$(TOP).toml
BENCH_DIR := $(BUILD)/bench

include tools/flow.mk
include tools/equiv.mk

.PHONY: clock-report picture signoff layout-check synth floorplan place cts route eco final early early-synth check-floorplan cases bench clean ci model-test function mutant-proofs

# synthesis
synth:
	@mkdir -p $(SYNTH_REPORTS)
	$(STAGE) synth --log $(SYNTH_REPORTS)/synth.log \
	  --in $(RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) $(LIBERTY) $(LEF) tools/synth.tcl tools/flow.mk \
	  --out $(NETLIST) \
	  -- $(SYNTH_COMMAND)

# layout
floorplan: synth
	@mkdir -p $(RESULTS) $(REPORTS)
	$(STAGE) floorplan \
	  --in $(NETLIST) flow/floorplan.tcl $(LAYOUT_INPUTS) \
	  --out $(RESULTS)/1_floorplan.odb $(RESULTS)/1_floorplan.def \
	  -- $(FLOORPLAN_COMMAND)

place: floorplan
	$(STAGE) place \
	  --in $(RESULTS)/1_floorplan.odb flow/place.tcl $(LAYOUT_INPUTS) \
	  --out $(RESULTS)/2_place.odb $(RESULTS)/2_place.def \
	  -- $(PLACE_COMMAND)

cts: place
	$(STAGE) cts \
	  --in $(RESULTS)/2_place.odb flow/cts.tcl $(LAYOUT_INPUTS) \
	  --out $(RESULTS)/3_cts.odb $(RESULTS)/3_cts.def \
	  -- $(CTS_COMMAND)

route: cts
	$(STAGE) route \
	  --in $(RESULTS)/3_cts.odb flow/route.tcl $(LAYOUT_INPUTS) \
	  --out $(RESULTS)/4_route.odb $(RESULTS)/4_route.def \
	  -- $(ROUTE_COMMAND)

eco: route
	$(STAGE) eco \
	  --in $(RESULTS)/4_route.odb flow/eco.tcl $(LAYOUT_INPUTS) \
	  --out $(RESULTS)/4_eco.odb $(RESULTS)/4_eco.def \
	  -- $(ECO_COMMAND)

final: eco
	$(STAGE) final \
	  --in $(RESULTS)/4_eco.odb flow/final.tcl flow/gds.py $(LAYOUT_INPUTS) \
	  --out $(RESULTS)/5_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.gds \
	  -- $(FINAL_COMMAND)

# checks before routing
# the early sign-off judges both modes' constraints on the placed design, the second target on the
# synthesized netlist alone
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/2_place.def --out $(BUILD)/signoff/early

early-synth: synth
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST) --out $(BUILD)/signoff/early_synth

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/2_place.def --netlist $(NETLIST)

# the README's layout picture, a reduced copy of the final stage's picture
picture: final
	convert $(REPORTS)/6_final.png -resize 700x doc/layout.png

# insertion, skew, group offsets and hold-buffer share at the slow corner
clock-report: final
	$(CLOCK_REPORT_COMMAND)

# whole sign-off on the final layout, then the project's own checks on it
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) check-floorplan clock-report scan-shift equiv THREADS=$(THREADS)

# the sign-off command's constraint, layout and slack checks on the final layout; a miss that
# signoff/pending doesn't list fails
LAYOUT_CHECKS := constrained,sdc,exceptions,placement,macros,grid,routing,antenna,parasitics,slack
layout-check: final
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/layout

# continuous integration
# model checks, the sign-off command's function checks, the checks on the placed design, the
# layout through detailed routing and its checks, the scan flush and the equivalence proof of
# the final netlist
ci: model-test four-state function place early check-floorplan layout-check scan-shift equiv

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# cases and bench
cases:
	$(PYTHON) model/gen_cases.py

bench:
	@rm -rf $(BENCH_DIR)
	@mkdir -p $(BENCH_DIR)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; run=0; \
	while IFS= read -r words; do \
	  run=$$((run + 1)); \
	  log=$(BENCH_DIR)/run$$run.log; \
	  if $(BENCH_COMMAND) $$words +period_ns=$(FIRST_PERIOD) > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $$words"; \
	  else \
	    echo "FAIL  $$words  ($$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	if [ $$run -eq 0 ]; then echo "bench: no runs listed"; exit 1; fi; \
	echo "bench: $$failed of $$run runs failed"; \
	[ $$failed -eq 0 ]

# the surviving mutants that no port can see are proved equal to the RTL at the top level; the
# mutant that the adapt90 case kills must give a counterexample, so the proof is seen to fail
MUTANT_PROOF_SECONDS ?= 1800
mutant-proofs:
	tests/mutants/prove.sh --seconds $(MUTANT_PROOF_SECONDS) m04 m07 m29 m101
	tests/mutants/prove.sh --seconds $(MUTANT_PROOF_SECONDS) --expect different m99

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BENCH_DIR) $(BUILD)/stamps $(BUILD)/signoff/early $(BUILD)/signoff/early_synth
