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

# release 1.0 layout, rebuilt by its own make from the files of its commit; the ECO starts from it
BASE_COMMIT := f5542a18e397aac8fdde042351faab47e8ebb0b6
BASE_SRC := $(BUILD)/release_1.0/src
BASE_RESULTS := $(BASE_SRC)/build/pnr/results
BASE_NETLIST := $(BASE_SRC)/build/synth/$(TOP).v

# release 1.1 layout, the ECO on the routed 1.0 database
ECO_DIR := $(BUILD)/eco
RESULTS := $(ECO_DIR)/results
REPORTS := $(ECO_DIR)/reports
ECO_PATCH := $(RESULTS)/0_patch.txt
ROUTED_DB := $(RESULTS)/2_repair.odb
STDCELL_LIBERTY := $(firstword $(LIBERTY))
ECO_HELPERS := flow/setup.tcl flow/scan_stitch.tcl flow/eco_fill.tcl flow/spares.tcl flow/picture.tcl
LAYOUT_INPUTS := $(ECO_HELPERS) $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER) $(LIBERTY) $(LEF) tools/flow.mk

SIGNOFF_CONFIG := signoff/$(TOP).toml
BENCH_DIR := $(BUILD)/bench

CLOCK_DIR := $(BUILD)/clock
CLOCK_SPEF := $(CLOCK_DIR)/slow_1p08V_125C.spef
SKEW_SCHEDULE := $(CLOCK_DIR)/skew_schedule.rst
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift

include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk
include tools/views.mk

.PHONY: bench-env bench-saturate release views view-files views-check views-check-bad views-check-bad-shift pin-table clock-report hold-report skew-schedule picture signoff layout-check synth base-layout eco-patch eco-apply eco-repair final early early-synth check-floorplan cases bench clean ci model-test function mutant-proofs mutant-proofs-bad

# synthesis
synth:
	@mkdir -p $(SYNTH_REPORTS)
	$(STAGE) synth --log $(SYNTH_REPORTS)/synth.log \
	  --in $(RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) $(LIBERTY) $(LEF) tools/synth.tcl tools/flow.mk \
	  --out $(NETLIST) \
	  -- $(SYNTH_COMMAND)

# start of the ECO
# The 1.0 database is rebuilt by the make of its own commit in a folder of its own; no tag or
# committed database stands in for it, so a clone without that commit stops here.
base-layout:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null || { \
	  echo "base-layout: release 1.0 commit $(BASE_COMMIT) is not in this clone; fetch it to build the ECO's start"; \
	  exit 1; }
	@mkdir -p $(BASE_SRC)
	@if [ "$$(cat $(BASE_SRC)/.release_commit 2> /dev/null)" != "$(BASE_COMMIT)" ]; then \
	  find $(BASE_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} + && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) && \
	  echo $(BASE_COMMIT) > $(BASE_SRC)/.release_commit; \
	fi
	cd $(BASE_SRC) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) -s --no-print-directory final

# ECO
# the patch: the registers new in 1.1, their fan-in from the 1.1 synthesis and the read join
eco-patch: synth base-layout
	@mkdir -p $(RESULTS) $(REPORTS)
	$(STAGE) eco-patch \
	  --in $(NETLIST) $(BASE_NETLIST) $(BASE_RESULTS)/6_final.v $(STDCELL_LIBERTY) scripts/eco_patch.py \
	  --out $(ECO_PATCH) $(REPORTS)/0_patch.rpt \
	  -- $(PYTHON) scripts/eco_patch.py --new-synth $(NETLIST) --old-synth $(BASE_NETLIST) \
	  --layout $(BASE_RESULTS)/6_final.v --liberty $(STDCELL_LIBERTY) --patch $(ECO_PATCH) --report $(REPORTS)/0_patch.rpt

# the patch placed, stitched, clocked and routed on the final 1.0 database
eco-apply: eco-patch
	$(STAGE) eco-apply \
	  --in $(ECO_PATCH) $(BASE_RESULTS)/5_final.odb flow/eco_apply.tcl $(LAYOUT_INPUTS) \
	  --out $(RESULTS)/1_apply.odb $(RESULTS)/1_apply.def $(RESULTS)/1_apply_nets.txt $(RESULTS)/1_apply_cells.txt \
	  -- $(ECO_APPLY_COMMAND)

# setup, hold, slew and load on the new and touched nets
eco-repair: eco-apply
	$(STAGE) eco-repair \
	  --in $(RESULTS)/1_apply.odb $(RESULTS)/1_apply_nets.txt $(RESULTS)/1_apply_cells.txt flow/eco_repair.tcl \
	  tools/eco_repair_hook.tcl $(LAYOUT_INPUTS) \
	  --out $(RESULTS)/2_repair.odb $(RESULTS)/2_repair.def \
	  -- $(ECO_REPAIR_COMMAND)

final: eco-repair
	$(STAGE) final \
	  --in $(ROUTED_DB) flow/final.tcl flow/gds.py $(LAYOUT_INPUTS) \
	  --out $(RESULTS)/5_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.gds \
	  -- $(FINAL_COMMAND)

# checks before routing
# the early sign-off judges both modes' constraints on the placed 1.0 design, the second target on
# the synthesized netlist alone
early: base-layout
	signoff run $(SIGNOFF_CONFIG) --early $(BASE_RESULTS)/2_place.def --out $(BUILD)/signoff/early

early-synth: synth
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST) --out $(BUILD)/signoff/early_synth

check-floorplan: base-layout
	$(PYTHON) scripts/check_floorplan.py --def $(BASE_RESULTS)/2_place.def --netlist $(BASE_NETLIST)

# the README's layout picture, a reduced copy of the final stage's picture
picture: final
	convert $(REPORTS)/6_final.png -resize 700x doc/layout.png

# insertion, skew, group offsets and hold-buffer share at the slow corner, read as sign-off reads
# them, on an extraction of the final layout with sign-off's rules and slow-corner scaling
clock-report: final
	$(MAKE) $(CLOCK_SPEF)
	$(CLOCK_REPORT_COMMAND)

# hold report from a sign-off slack run on the final layout
# The run's folder is HOLD_SIGNOFF, made by signoff run SIGNOFF_CONFIG --only slack --out HOLD_SIGNOFF.
# The timing sessions read the Liberty views that sign-off reads: the platform's where it has
# them, the kit's otherwise.
HOLD_SIGNOFF ?= $(BUILD)/signoff/slack
HOLD_RUN ?= $(RUN)
HOLD_THREADS ?= 4
HOLD_DIR := $(BUILD)/hold_report
# the stages of the 1.0 flow, then those of the 1.1 ECO, each as list:database:name in the report
HOLD_STAGES := \
  base_1_floorplan:$(BASE_RESULTS)/1_floorplan.odb:floorplan \
  base_2_place:$(BASE_RESULTS)/2_place.odb:placement_with_setup_repair \
  base_3_cts:$(BASE_RESULTS)/3_cts.odb:clock_tree \
  base_4_route:$(BASE_RESULTS)/4_route.odb:route \
  base_4_eco:$(BASE_RESULTS)/4_eco.odb:ECO_rounds_of_1.0 \
  base_5_final:$(BASE_RESULTS)/5_final.odb:final_1.0 \
  eco_1_apply:$(RESULTS)/1_apply.odb:ECO_1.1_change \
  eco_2_repair:$(RESULTS)/2_repair.odb:ECO_1.1_repair \
  eco_5_final:$(RESULTS)/5_final.odb:final_1.1
hold_field = $(word $(2),$(subst :, ,$(1)))
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HOLD_FAST_LIBERTY := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LIB)/$(macro)_fast_1p32V_m55C.lib) \
    $(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib))
hold-report: final
	@mkdir -p $(HOLD_DIR)/cells $(HOLD_DIR)/paths
	rm -f $(HOLD_DIR)/cells/*.txt $(HOLD_DIR)/paths/*.tsv
	$(foreach stage,$(HOLD_STAGES),$(call HOLD_CELLS_COMMAND,$(call hold_field,$(stage),2),$(call hold_field,$(stage),1)) > /dev/null &&) true
	$(foreach mode,func shift,$(call HOLD_PATHS_COMMAND,$(mode)) > /dev/null &&) true
	$(PYTHON) scripts/hold_report.py --signoff $(HOLD_SIGNOFF) --cells $(HOLD_DIR)/cells \
	  --paths $(HOLD_DIR)/paths --run $(HOLD_RUN) --out doc/hold_report.rst \
	  --stages $(foreach stage,$(HOLD_STAGES),$(call hold_field,$(stage),1)=$(call hold_field,$(stage),3))

$(CLOCK_SPEF): $(RESULTS)/6_final.def $(LEF) scripts/clock_extract.tcl
	@mkdir -p $(CLOCK_DIR)
	env DEF=$< SPEF=$@ "LEFS=$(LEF)" THREADS=$(THREADS) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(CLOCK_DIR)/extract.log scripts/clock_extract.tcl

# the skew schedule table that doc/skew_schedule.rst includes
skew-schedule: clock-report
	cp $(SKEW_SCHEDULE) doc/skew_schedule_table.rst

# whole sign-off on the final layout, then the project's own checks on it
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) check-floorplan clock-report scan-shift equiv THREADS=$(THREADS)

# release run: the whole sign-off, the hand-off views read back against it, and the generated
# documents (hold report, skew schedule table, pin table) from the same layout, named RUN
RUN ?= r05
release: final
	$(MAKE) signoff THREADS=$(THREADS)
	$(MAKE) views views-check THREADS=$(THREADS)
	$(MAKE) hold-report skew-schedule pin-table HOLD_SIGNOFF=$(BUILD)/signoff/$(TOP) THREADS=$(THREADS)

# the sign-off command's constraint, layout and slack checks on the final layout; a miss that
# signoff/pending doesn't list fails
LAYOUT_CHECKS := constrained,sdc,exceptions,placement,macros,grid,routing,antenna,parasitics,slack
layout-check: final
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/layout

# hard-macro views
# the final GDS, abstract, netlist, parasitics at each corner, the constraints of each mode and the
# timing model of each mode at each corner, all from the final layout
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_MODELS)
VIEW_JOBS ?= 3

views: final
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) view-files

view-files: $(VIEW_FILES)

$(VIEWS_DIR)/work:
	mkdir -p $@

$(VIEWS_DIR)/$(TOP).gds: $(RESULTS)/6_final.gds | $(VIEWS_DIR)/work
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(RESULTS)/5_final.odb flow/views.tcl tools/views.mk | $(VIEWS_DIR)/work
	$(VIEWS_COMMAND)

$(VIEW_SPEFS) &: $(RESULTS)/6_final.def flow/views_spef.tcl tools/views.mk | $(VIEWS_DIR)/work
	$(VIEWS_SPEF_COMMAND)

$(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/work/$(TOP)_%_model.sdc: constraints/%.sdc $(SDC_HELPER) $(RESULTS)/5_final.odb \
    $(VIEW_SPEFS) flow/views_sdc.tcl flow/views_corners.tcl tools/views.mk
	$(call VIEWS_SDC_COMMAND,$*)

$(VIEWS_DIR)/$(TOP)_func_%.lib: $(VIEWS_DIR)/work/$(TOP)_func_model.sdc $(VIEWS_DIR)/$(TOP)_%.spef $(RESULTS)/5_final.odb \
    flow/views_model.tcl flow/views_corners.tcl tools/views.mk
	$(call VIEWS_MODEL_COMMAND,func,$*)

$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_DIR)/work/$(TOP)_shift_model.sdc $(VIEWS_DIR)/$(TOP)_%.spef $(RESULTS)/5_final.odb \
    flow/views_model.tcl flow/views_corners.tcl tools/views.mk
	$(call VIEWS_MODEL_COMMAND,shift,$*)

# the sign-off report of the same layout, whose slack the readback must reproduce
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)/report.json

# each view read back once: the abstract and the GDS in the layout tools, the netlist, parasitics and
# constraints in a fresh timing session against sign-off's slack, the timing models against flat timing
views-check:
	$(PYTHON) scripts/views_check.py --views $(VIEWS_DIR) --work $(VIEWS_DIR)/check \
	  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --jobs $(VIEW_JOBS) \
	  --signoff $(VIEWS_SIGNOFF) --pending signoff/pending

# the same readback on a copy of the views whose functional constraints misspell a port; it must fail
# and name the port
VIEWS_BAD := $(BUILD)/views_bad
views-check-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	for view in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD)/$$view; done
	rm $(VIEWS_BAD)/$(TOP)_func.sdc
	sed 's/get_ports chip_ready/get_ports chip_redy/' $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEWS_BAD)/$(TOP)_func.sdc
	grep -q chip_redy $(VIEWS_BAD)/$(TOP)_func.sdc
	if $(PYTHON) scripts/views_check.py --views $(VIEWS_BAD) --work $(VIEWS_BAD)/check \
	    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --jobs $(VIEW_JOBS) \
	  --signoff $(VIEWS_SIGNOFF) > $(VIEWS_BAD)/check.log; then \
	  echo "views-check-bad: the readback passed a misspelled port"; exit 1; fi
	grep 'FAIL.*chip_redy' $(VIEWS_BAD)/check.log
	tail -1 $(VIEWS_BAD)/check.log

# the same readback on copies of the views with the first corner's shift model missing, and then with
# that model's scan_in[5] setup made 20 ps longer; each must fail and name the model or the port
VIEWS_BAD_SHIFT := $(BUILD)/views_bad_shift
BAD_SHIFT_MODEL := $(TOP)_shift_$(firstword $(VIEW_CORNERS)).lib
views-check-bad-shift:
	rm -rf $(VIEWS_BAD_SHIFT)
	mkdir -p $(VIEWS_BAD_SHIFT)
	for view in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD_SHIFT)/$$view; done
	rm $(VIEWS_BAD_SHIFT)/$(BAD_SHIFT_MODEL)
	if $(PYTHON) scripts/views_check.py --views $(VIEWS_BAD_SHIFT) --work $(VIEWS_BAD_SHIFT)/check \
	    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --jobs $(VIEW_JOBS) \
	  --signoff $(VIEWS_SIGNOFF) > $(VIEWS_BAD_SHIFT)/missing.log; then \
	  echo "views-check-bad-shift: the readback passed without $(BAD_SHIFT_MODEL)"; exit 1; fi
	grep 'FAIL  views missing:.* $(BAD_SHIFT_MODEL)' $(VIEWS_BAD_SHIFT)/missing.log
	perl -pe 'if (/pin\("scan_in\[5\]"\)/ .. /pin\("scan_in\[4\]"\)/) { $$setup = 1 if /timing_type : setup_rising/; \
	  s/-?\d+\.\d+/sprintf("%.5f", $$& + 0.02)/ge if $$setup && /^ (values\(|")/ }' \
	  $(VIEWS_DIR)/$(BAD_SHIFT_MODEL) > $(VIEWS_BAD_SHIFT)/$(BAD_SHIFT_MODEL)
	! cmp -s $(VIEWS_DIR)/$(BAD_SHIFT_MODEL) $(VIEWS_BAD_SHIFT)/$(BAD_SHIFT_MODEL)
	if $(PYTHON) scripts/views_check.py --views $(VIEWS_BAD_SHIFT) --work $(VIEWS_BAD_SHIFT)/check \
	    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --jobs $(VIEW_JOBS) \
	  --signoff $(VIEWS_SIGNOFF) > $(VIEWS_BAD_SHIFT)/check.log; then \
	  echo "views-check-bad-shift: the readback passed a shift model with a longer scan_in[5] setup"; exit 1; fi
	grep 'FAIL  model shift $(firstword $(VIEW_CORNERS)): in scan_in\[5\] max' $(VIEWS_BAD_SHIFT)/check.log
	tail -1 $(VIEWS_BAD_SHIFT)/check.log

# the pin table of the integration guide, from the final DEF of the run named
PIN_TABLE_RUN ?= $(RUN)
pin-table: final
	$(PYTHON) scripts/pin_table.py --def $(RESULTS)/6_final.def --run $(PIN_TABLE_RUN) --out doc/integration_pins.rst

# continuous integration
# model checks, the sign-off command's function checks, the checks on the placed design, the
# layout through detailed routing and its checks, the scan flush and the equivalence proof of
# the final netlist
ci: model-test four-state function bench-saturate bench-env base-layout early check-floorplan layout-check scan-shift equiv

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
	    && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$log; then \
	    echo "pass  $$words"; \
	  else \
	    echo "FAIL  $$words  ($$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	if [ $$run -eq 0 ]; then echo "bench: no runs listed"; exit 1; fi; \
	echo "bench: $$failed of $$run runs failed"; \
	[ $$failed -eq 0 ]

# the saturation counts held at 0xFFFF, which takes 2.6 million clk_core cycles and is too long for
# the sign-off bench runs
SATURATE_DIR := $(BUILD)/bench_saturate
bench-saturate:
	@rm -rf $(SATURATE_DIR)
	@mkdir -p $(SATURATE_DIR)
	$(BENCH_COMMAND) +test=clip_saturate +period_ns=$(FIRST_PERIOD) > $(SATURATE_DIR)/run.log 2>&1 \
	  && grep -q '^BENCH PASS' $(SATURATE_DIR)/run.log && ! grep -q 'BENCH FAIL' $(SATURATE_DIR)/run.log \
	  || { echo "bench-saturate: FAIL ($(SATURATE_DIR)/run.log)"; exit 1; }
	@echo "bench-saturate: pass"

# every bench run again with the checker of the module proofs' input assumptions beside the bench
bench-env:
	$(MAKE) --no-print-directory bench BENCH_DIR=$(BUILD)/bench_env BENCH_TOP=nlms_env_top \
	  "BENCH_FILES=$(BENCH_FILES) tests/mutants/ceq_tb_nlms_env.sv tests/mutants/nlms_env_top.sv"

# module-level proofs of the surviving mutants, each with the verdict that the table expects;
# the planted mutants change a compared port, so every one of them must fail
PROOF_JOBS ?= 4
mutant-proofs:
	tests/mutants/module_proof.sh --work $(BUILD)/mutant_proofs --jobs $(PROOF_JOBS)

mutant-proofs-bad:
	@if tests/mutants/module_proof.sh --work $(BUILD)/mutant_proofs_bad --table tests/mutants/bad_proofs.txt --jobs $(PROOF_JOBS); then \
	  echo "mutant-proofs-bad: the planted mutants passed"; exit 1; \
	fi; \
	rows=$$(grep -v '^#' tests/mutants/bad_proofs.txt | grep -c .); \
	seen=$$(grep -c '^FAIL .*: visible in' $(BUILD)/mutant_proofs_bad/summary.txt || true); \
	if [ "$$seen" -ne "$$rows" ]; then echo "mutant-proofs-bad: $$seen of $$rows planted mutants shown visible"; exit 1; fi; \
	echo "mutant-proofs-bad: all $$rows planted mutants shown visible"

clean:
	rm -rf $(SYNTH_DIR) $(ECO_DIR) $(BENCH_DIR) $(CLOCK_DIR) $(BUILD)/stamps $(BUILD)/signoff/early $(BUILD)/signoff/early_synth
