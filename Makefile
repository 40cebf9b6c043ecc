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

# synthesis and layout of release 1.3, built from rtl/ by the stages below
SYNTH_DIR := $(BUILD)/synth
SYNTH_REPORTS := $(SYNTH_DIR)/reports
NETLIST := $(SYNTH_DIR)/$(TOP).v

PNR_DIR := $(BUILD)/pnr
RESULTS := $(PNR_DIR)/results
REPORTS := $(PNR_DIR)/reports
STAGE_SCRIPTS := flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl flow/eco.tcl flow/final.tcl
# the helpers that the stages source
FLOW_HELPERS := flow/clock_tree.tcl flow/pdn.tcl flow/picture.tcl flow/scan_stitch.tcl flow/scan_swap.tcl flow/setup.tcl \
  flow/spares.tcl
LAYOUT_INPUTS := $(FLOW_HELPERS) $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER) $(LIBERTY) $(LEF) tools/flow.mk

# the layout that the checks and reports below judge
# Releases 1.1 and 1.2 were changes on the 1.0 layout; their scripts, patches and configurations
# stay in eco/, flow/eco*.tcl, scripts/eco_*.py, tools/eco*.mk and signoff/, and run at the commit
# that the README names.
RELEASE := 1.4
LAYOUT_FINAL := final
LAYOUT_RESULTS := $(RESULTS)
LAYOUT_REPORTS := $(REPORTS)
LAYOUT_NETLIST := $(NETLIST)
LAYOUT_DESIGN := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_NAME := $(TOP)

BENCH_DIR := $(BUILD)/bench

CLOCK_DIR := $(BUILD)/clock/$(RELEASE)
CLOCK_SPEF := $(CLOCK_DIR)/slow_1p08V_125C.spef
SKEW_SCHEDULE := $(CLOCK_DIR)/skew_schedule.rst
VIEWS_DIR := $(BUILD)/views/$(RELEASE)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift

include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk
include tools/views.mk

.PHONY: bench-saturate release views view-files views-check views-check-bad views-check-bad-shift pin-table \
  clock-report hold-report skew-schedule picture signoff layout-check synth floorplan place cts route eco final early \
  early-synth check-floorplan cases bench mutant-survivors mutant-survivors-bad clean ci ci-function ci-layout \
  rule-events rule-events-bad model-test function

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
# the early sign-off judges both modes' constraints on the placed design, the second target on
# the synthesized netlist alone
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/2_place.def --out $(BUILD)/signoff/early

early-synth: synth
	signoff run signoff/$(TOP).toml --early $(NETLIST) --out $(BUILD)/signoff/early_synth

# the floorplan and scan targets on the placed design
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/2_place.def --netlist $(NETLIST)

# the README's layout picture, a reduced copy of the final stage's picture
picture: $(LAYOUT_FINAL)
	convert $(LAYOUT_REPORTS)/6_final.png -resize 700x doc/layout.png

# insertion, skew, group offsets and hold-buffer share at the slow corner, read as sign-off reads
# them, on an extraction of the final layout with sign-off's rules and slow-corner scaling
clock-report: $(LAYOUT_FINAL)
	$(MAKE) $(CLOCK_SPEF)
	$(CLOCK_REPORT_COMMAND)

# hold report from a sign-off slack run on the final layout
# The run's folder is HOLD_SIGNOFF, made by signoff run SIGNOFF_CONFIG --only slack --out HOLD_SIGNOFF.
# The timing sessions read the Liberty views that sign-off reads: the platform's where it has
# them, the kit's otherwise.
HOLD_SIGNOFF ?= $(BUILD)/signoff/slack
HOLD_RUN ?= $(RUN)
HOLD_THREADS ?= 4
HOLD_DIR := $(BUILD)/hold_report/$(RELEASE)
# the stages of the flow, each as list:database:name in the report
HOLD_STAGES := \
  base_1_floorplan:$(RESULTS)/1_floorplan.odb:floorplan \
  base_2_place:$(RESULTS)/2_place.odb:placement_with_setup_repair \
  base_3_cts:$(RESULTS)/3_cts.odb:clock_tree \
  base_4_route:$(RESULTS)/4_route.odb:route \
  base_4_eco:$(RESULTS)/4_eco.odb:ECO_rounds \
  base_5_final:$(RESULTS)/5_final.odb:final
hold_field = $(word $(2),$(subst :, ,$(1)))
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HOLD_FAST_LIBERTY := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LIB)/$(macro)_fast_1p32V_m55C.lib) \
    $(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib))
hold-report: $(LAYOUT_FINAL)
	@mkdir -p $(HOLD_DIR)/cells $(HOLD_DIR)/paths
	rm -f $(HOLD_DIR)/cells/*.txt $(HOLD_DIR)/paths/*.tsv
	$(foreach stage,$(HOLD_STAGES),$(call HOLD_CELLS_COMMAND,$(call hold_field,$(stage),2),$(call hold_field,$(stage),1)) > /dev/null &&) true
	$(foreach mode,func shift,$(call HOLD_PATHS_COMMAND,$(mode)) > /dev/null &&) true
	$(PYTHON) scripts/hold_report.py --signoff $(HOLD_SIGNOFF) --cells $(HOLD_DIR)/cells \
	  --paths $(HOLD_DIR)/paths --run $(HOLD_RUN) --out doc/hold_report.rst \
	  --stages $(foreach stage,$(HOLD_STAGES),$(call hold_field,$(stage),1)=$(call hold_field,$(stage),3))

$(CLOCK_SPEF): $(LAYOUT_RESULTS)/6_final.def $(LEF) scripts/clock_extract.tcl
	@mkdir -p $(CLOCK_DIR)
	env DEF=$< SPEF=$@ "LEFS=$(LEF)" THREADS=$(THREADS) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(CLOCK_DIR)/extract.log scripts/clock_extract.tcl

# the skew schedule table that doc/skew_schedule.rst includes
skew-schedule: clock-report
	cp $(SKEW_SCHEDULE) doc/skew_schedule_table.rst

# whole sign-off of the layout, then the project's own checks on it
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
	$(MAKE) hold-report skew-schedule pin-table picture HOLD_SIGNOFF=$(BUILD)/signoff/$(SIGNOFF_NAME) THREADS=$(THREADS)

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

views: $(LAYOUT_FINAL)
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) view-files RELEASE=$(RELEASE)

view-files: $(VIEW_FILES)

$(VIEWS_DIR)/work:
	mkdir -p $@

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_RESULTS)/6_final.gds | $(VIEWS_DIR)/work
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(LAYOUT_RESULTS)/5_final.odb flow/views.tcl tools/views.mk | $(VIEWS_DIR)/work
	$(VIEWS_COMMAND)

$(VIEW_SPEFS) &: $(LAYOUT_RESULTS)/6_final.def flow/views_spef.tcl tools/views.mk | $(VIEWS_DIR)/work
	$(VIEWS_SPEF_COMMAND)

$(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/work/$(TOP)_%_model.sdc: constraints/%.sdc $(SDC_HELPER) $(LAYOUT_RESULTS)/5_final.odb \
    $(VIEW_SPEFS) flow/views_sdc.tcl flow/views_corners.tcl tools/views.mk
	$(call VIEWS_SDC_COMMAND,$*)

$(VIEWS_DIR)/$(TOP)_func_%.lib: $(VIEWS_DIR)/work/$(TOP)_func_model.sdc $(VIEWS_DIR)/$(TOP)_%.spef \
    $(LAYOUT_RESULTS)/5_final.odb flow/views_model.tcl flow/views_corners.tcl tools/views.mk
	$(call VIEWS_MODEL_COMMAND,func,$*)

$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_DIR)/work/$(TOP)_shift_model.sdc $(VIEWS_DIR)/$(TOP)_%.spef \
    $(LAYOUT_RESULTS)/5_final.odb flow/views_model.tcl flow/views_corners.tcl tools/views.mk
	$(call VIEWS_MODEL_COMMAND,shift,$*)

# the sign-off report of the same layout, whose slack the readback must reproduce
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json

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
pin-table: $(LAYOUT_FINAL)
	$(PYTHON) scripts/pin_table.py --def $(LAYOUT_RESULTS)/6_final.def --run $(PIN_TABLE_RUN) --out doc/integration_pins.rst

# continuous integration
# Two lines run side by side: the model and function checks, and the layout through detailed
# routing with its checks (early sign-off on the placed design, floorplan, layout checks, scan flush
# and the equivalence proof of the final netlist).
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-layout

ci-function:
	$(MAKE) -j1 model-test four-state rdc-check rdc-check-bad function bench-saturate rule-events rule-events-bad \
	  bench-taps THREADS=6

ci-layout:
	$(MAKE) -j1 final
	$(MAKE) -j3 early check-floorplan layout-check scan-shift equiv THREADS=4

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# cases and bench
cases:
	$(PYTHON) model/gen_cases.py

# every run of a design description's bench, or those whose plusargs hold BENCH_ONLY; a failing
# run prints its first error lines
BENCH_DESIGN ?= design.json
BENCH_ONLY ?= +test=
bench:
	@rm -rf $(BENCH_DIR)
	@mkdir -p $(BENCH_DIR)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  | grep -e '$(BENCH_ONLY)' > $(BENCH_DIR)/runs.txt || true
	@failed=0; run=0; \
	while IFS= read -r words; do \
	  run=$$((run + 1)); \
	  log=$(BENCH_DIR)/run$$run.log; \
	  if $(BENCH_COMMAND) $$words +period_ns=$(FIRST_PERIOD) > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$log; then \
	    echo "pass  $$words"; \
	  else \
	    echo "FAIL  $$words  ($$log)"; \
	    grep -m3 -i 'error' $$log || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	if [ $$run -eq 0 ]; then echo "bench: no runs listed"; exit 1; fi; \
	echo "bench: $$failed of $$run runs failed"; \
	[ $$failed -eq 0 ]

# the bench at the sizes below 32 taps: for each size a copy of the RTL with ceq_pkg's TAPS set to it,
# the cases generated at that size and the runs of TAPS_RUNS on them; TAPS_RTL takes the RTL from
# another folder
TAPS_SIZES ?= 16 20 24 28
TAPS_RUNS ?= workload adapt90 pilot_lead wacc clip_window regs reset_core reset_all
TAPS_RTL ?= rtl
TAPS_DIR := $(BUILD)/taps
.PHONY: bench-taps bench-taps-size
bench-taps:
	@failed=0; \
	for size in $(TAPS_SIZES); do \
	  $(MAKE) --no-print-directory bench-taps-size TAPS_SIZE=$$size || failed=$$((failed + 1)); \
	done; \
	echo "bench-taps: $$failed of $(words $(TAPS_SIZES)) sizes failed"; \
	[ $$failed -eq 0 ]

TAPS_SIZE_DIR = $(TAPS_DIR)/$(TAPS_SIZE)
bench-taps-size: RTL_FILES := $(patsubst rtl/%,$(TAPS_DIR)/$(TAPS_SIZE)/rtl/%,$(RTL_FILES))
bench-taps-size:
	@[ -n "$(TAPS_SIZE)" ] || { echo "bench-taps-size: no TAPS_SIZE given"; exit 1; }
	@rm -rf $(TAPS_SIZE_DIR)
	@mkdir -p $(TAPS_SIZE_DIR)/rtl
	@cp $(TAPS_RTL)/*.sv $(TAPS_SIZE_DIR)/rtl/
	@sed -i 's/^\( *localparam int TAPS = \)[0-9]*;/\1$(TAPS_SIZE);/' $(TAPS_SIZE_DIR)/rtl/ceq_pkg.sv
	@grep -q '^ *localparam int TAPS = $(TAPS_SIZE);' $(TAPS_SIZE_DIR)/rtl/ceq_pkg.sv \
	  || { echo "FAIL  TAPS $(TAPS_SIZE): TAPS not set in $(TAPS_SIZE_DIR)/rtl/ceq_pkg.sv"; exit 1; }
	@$(PYTHON) model/gen_cases.py --taps $(TAPS_SIZE) --out $(TAPS_SIZE_DIR)/cases $(TAPS_RUNS) \
	  > $(TAPS_SIZE_DIR)/cases.log 2>&1 \
	  || { echo "FAIL  TAPS $(TAPS_SIZE): case generation ($(TAPS_SIZE_DIR)/cases.log)"; exit 1; }
	@failed=0; start=$$SECONDS; \
	for name in $(TAPS_RUNS); do \
	  words=$$($(PYTHON) -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	    print("\n".join(run for run in runs if run.split()[0] == "+test=" + sys.argv[1]))' $$name); \
	  log=$(TAPS_SIZE_DIR)/$$name.log; \
	  if [ -z "$$words" ]; then \
	    echo "FAIL  TAPS $(TAPS_SIZE) $$name: no such bench run"; \
	    failed=$$((failed + 1)); \
	  elif $(BENCH_COMMAND) $$words +cases=$(TAPS_SIZE_DIR)/cases +period_ns=$(FIRST_PERIOD) > $$log 2>&1 \
	    && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$log; then \
	    echo "pass  TAPS $(TAPS_SIZE) $$words"; \
	  else \
	    echo "FAIL  TAPS $(TAPS_SIZE) $$words  ($$log)"; \
	    grep -m3 -i 'error' $$log || true; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "TAPS $(TAPS_SIZE): $$failed of $(words $(TAPS_RUNS)) runs failed, $$((SECONDS - start)) s"; \
	[ $$failed -eq 0 ]

# same-edge rule events of the register file in the bench logs, by run, rule and carrier-stream;
# the logs are those of the function checks' bench runs
RULE_LOGS ?= $(BUILD)/signoff/function/bench
RULE_BAD_DIR := $(BUILD)/rule_events_bad
RULE_FAMILIES := clip_clear clip_read drop_clear drop_read seen_clear seen_read
rule-events:
	$(PYTHON) scripts/rule_events.py --folder $(RULE_LOGS) --rules $(RULE_FAMILIES)

# the same count on a copy of the logs without the clip_read lines of carrier-stream 3; it must fail
# and name them
rule-events-bad:
	@rm -rf $(RULE_BAD_DIR)
	@mkdir -p $(RULE_BAD_DIR)/logs
	@grep -q 'RULE clip_read cs=3 ' $(RULE_LOGS)/run*.log \
	  || { echo "rule-events-bad: no clip_read cs=3 line in $(RULE_LOGS) to remove"; exit 1; }
	@for log in $(RULE_LOGS)/run*.log; do \
	  grep -v 'RULE clip_read cs=3 ' "$$log" > "$(RULE_BAD_DIR)/logs/$$(basename "$$log")" || true; \
	done
	@if $(PYTHON) scripts/rule_events.py --folder $(RULE_BAD_DIR)/logs --rules $(RULE_FAMILIES) > $(RULE_BAD_DIR)/out.txt 2>&1; then \
	  echo "rule-events-bad: passed without the clip_read cs=3 lines ($(RULE_BAD_DIR)/out.txt)"; exit 1; \
	fi
	@grep -q '^MISS clip_read cs=3:' $(RULE_BAD_DIR)/out.txt \
	  || { echo "rule-events-bad: failed without naming clip_read cs=3 ($(RULE_BAD_DIR)/out.txt)"; exit 1; }
	@echo "rule-events-bad: fails and names clip_read cs=3"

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

# the table of surviving mutants of mutation draws, each made with its own --out in DRAW_DIR/sSEED
DRAW_DIR ?= $(BUILD)/draws
DRAW_SEEDS ?= 2 3 4 5 6 7 8
SURVIVORS_TABLE ?= runs/mutant_survivors.rst
SURVIVORS_BAD_DIR = $(BUILD)/survivors_bad
mutant-survivors:
	$(PYTHON) scripts/mutant_survivors.py $(foreach seed,$(DRAW_SEEDS),$(seed)=$(DRAW_DIR)/s$(seed)) -o $(SURVIVORS_TABLE)

# the same on a copy of the first draw whose mutants.csv is cut inside a row; it must fail and name the file
mutant-survivors-bad:
	@rm -rf $(SURVIVORS_BAD_DIR)
	@mkdir -p $(SURVIVORS_BAD_DIR)/draw/mutants
	@first=$(DRAW_DIR)/s$(firstword $(DRAW_SEEDS)); \
	cp $$first/report.json $(SURVIVORS_BAD_DIR)/draw/ \
	  && ln -s $$(realpath $$first/mutants/runs) $$(realpath $$first/mutants/bench0) $(SURVIVORS_BAD_DIR)/draw/mutants/ \
	  && head -n 20 $$first/mutants/mutants.csv | head -c -10 > $(SURVIVORS_BAD_DIR)/draw/mutants/mutants.csv
	@if $(PYTHON) scripts/mutant_survivors.py 0=$(SURVIVORS_BAD_DIR)/draw -o $(SURVIVORS_BAD_DIR)/table.rst \
	    > $(SURVIVORS_BAD_DIR)/out.txt 2>&1; then \
	  echo "mutant-survivors-bad: passed on a cut mutants.csv ($(SURVIVORS_BAD_DIR)/out.txt)"; exit 1; \
	fi
	@grep -q 'mutants.csv: last line is not terminated' $(SURVIVORS_BAD_DIR)/out.txt \
	  || { echo "mutant-survivors-bad: failed without naming the cut file ($(SURVIVORS_BAD_DIR)/out.txt)"; exit 1; }
	@echo "mutant-survivors-bad: fails on a cut mutants.csv and names it"

# reset-domain crossings in the RTL of a design description under RDC_ROOT
RDC_ROOT ?= .
RDC_DIR := $(BUILD)/rdc
.PHONY: rdc-check rdc-check-bad
rdc-check:
	$(PYTHON) scripts/rdc_check.py --root $(RDC_ROOT) --work $(abspath $(RDC_DIR))/check --liberty $(LIBERTY) \
	  --accepted scripts/rdc_accepted.txt

# the same on a copy of the RTL with a register of rst_core_n alone loaded from one that rst_smp_n
# clears as well; it must find violations, not stop, and name the pair
RDC_BAD := $(BUILD)/rdc_bad
RDC_PLANT := \n  logic crossing_clear_n;\n  logic crossing_source;\n  logic crossing_load;\n\n  assign crossing_clear_n = rst_core_n & rst_smp_n;\n\n  always_ff \@(posedge clk_core or negedge crossing_clear_n) begin\n    if (!crossing_clear_n) begin\n      crossing_source <= 1\x27b0;\n    end else begin\n      crossing_source <= smp_valid;\n    end\n  end\n\n  always_ff \@(posedge clk_core or negedge rst_core_n) begin\n    if (!rst_core_n) begin\n      crossing_load <= 1\x27b0;\n    end else begin\n      crossing_load <= crossing_source;\n    end\n  end\n
rdc-check-bad:
	@rm -rf $(RDC_BAD)
	@mkdir -p $(RDC_BAD)
	@cp design.json $(RDC_BAD)/
	@cp -r rtl $(RDC_BAD)/
	@perl -0pi -e 's/\nendmodule\s*\z/\n$(RDC_PLANT)\nendmodule\n/' $(RDC_BAD)/rtl/$(TOP).sv
	@grep -q crossing_load $(RDC_BAD)/rtl/$(TOP).sv || { echo "rdc-check-bad: the crossing was not planted"; exit 1; }
	@status=0; $(PYTHON) scripts/rdc_check.py --root $(RDC_BAD) --work $(abspath $(RDC_BAD))/check --liberty $(LIBERTY) \
	    --accepted scripts/rdc_accepted.txt \
	    > $(RDC_BAD)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "rdc-check-bad: exit status $$status where 1 was expected ($(RDC_BAD)/check.log)"; exit 1; \
	fi
	@grep -q '^VIOLATION  crossing_source {rst_core_n, rst_smp_n} -> crossing_load {rst_core_n} in clk_core$$' $(RDC_BAD)/check.log \
	  || { echo "rdc-check-bad: failed without naming the planted crossing ($(RDC_BAD)/check.log)"; exit 1; }
	@echo "rdc-check-bad: fails and names crossing_source -> crossing_load"

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BENCH_DIR) $(BUILD)/clock $(BUILD)/stamps $(BUILD)/signoff/early \
	  $(BUILD)/signoff/early_synth
