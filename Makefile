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

# release 1.0, the frozen design, built from rtl/ by the stages below
SYNTH_DIR := $(BUILD)/synth
SYNTH_REPORTS := $(SYNTH_DIR)/reports
NETLIST := $(SYNTH_DIR)/$(TOP).v

PNR_DIR := $(BUILD)/pnr
RESULTS := $(PNR_DIR)/results
REPORTS := $(PNR_DIR)/reports
STAGE_SCRIPTS := flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl flow/eco.tcl flow/final.tcl
# the helpers that the 1.0 stages source; the ECO's scripts are no input of theirs
FLOW_HELPERS := flow/clock_tree.tcl flow/pdn.tcl flow/picture.tcl flow/scan_stitch.tcl flow/scan_swap.tcl flow/setup.tcl
LAYOUT_INPUTS := $(FLOW_HELPERS) $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER) $(LIBERTY) $(LEF) tools/flow.mk

# release 1.1, the ECO on the final 1.0 database
# Its RTL, testbench, model and cases are the 1.0 files with the patches of eco/release_1_1 applied,
# in a copy in the build folder; its design description lists the files of that copy.
ECO_NAME := release_1_1
ECO_PATCHES := $(addprefix eco/$(ECO_NAME)/,design.patch rtl.patch tb.patch model.patch cases.patch)
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
eco_design = $(shell $(PYTHON) -c "import json; design = json.load(open('$(ECO_DESIGN)')); print($(1))")
ECO_RTL_FILES = $(call eco_design,' '.join(design['files']))
ECO_BENCH_TOP = $(call eco_design,design['bench']['top'])
ECO_BENCH_FILES = $(call eco_design,' '.join(design['bench']['files']))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_REPORTS := $(ECO_SYNTH_DIR)/reports
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RESULTS := $(ECO_DIR)/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_PATCH := $(ECO_RESULTS)/0_patch.txt
STDCELL_LIBERTY := $(firstword $(LIBERTY))
ECO_HELPERS := flow/setup.tcl flow/scan_stitch.tcl flow/eco_fill.tcl flow/spares.tcl flow/picture.tcl
ECO_INPUTS := $(ECO_HELPERS) $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER) $(LIBERTY) $(LEF) tools/eco.mk

# release 1.2, a change in the metal layers alone on the final 1.1.1 layout
# Its files are the 1.1 copy with the patches of eco/release_1_2 on top, in a copy of their own. The
# change is built from the spare cells of the 1.1 layout, so no cell is added, removed, resized or
# moved, and only metal and via shapes change.
ECO12_PATCHES := $(ECO_PATCHES) $(addprefix eco/release_1_2/,design.patch rtl.patch tb.patch model.patch cases.patch)
ECO12_DIR := $(BUILD)/eco12
ECO12_SRC := $(ECO12_DIR)/src
ECO12_DESIGN := $(ECO12_SRC)/design.json
eco12_design = $(shell $(PYTHON) -c "import json; design = json.load(open('$(ECO12_DESIGN)')); print($(1))")
ECO12_RTL_FILES = $(call eco12_design,' '.join(design['files']))
ECO12_BENCH_TOP = $(call eco12_design,design['bench']['top'])
ECO12_BENCH_FILES = $(call eco12_design,' '.join(design['bench']['files']))

# the next release's testbench: the 1.2 copy with the patches of eco/release_1_3 on top
# The RTL and the layout are those of release 1.2; the patches change the testbench and its stimulus.
ECO13_PATCHES := $(ECO12_PATCHES) $(wildcard $(addprefix eco/release_1_3/,design.patch tb.patch model.patch cases.patch))
ECO13_DIR := $(BUILD)/eco13
ECO13_SRC := $(ECO13_DIR)/src
ECO13_DESIGN := $(ECO13_SRC)/design.json
eco13_design = $(shell $(PYTHON) -c "import json; design = json.load(open('$(ECO13_DESIGN)')); print($(1))")
ECO13_RTL_FILES = $(call eco13_design,' '.join(design['files']))
ECO13_BENCH_TOP = $(call eco13_design,design['bench']['top'])
ECO13_BENCH_FILES = $(call eco13_design,' '.join(design['bench']['files']))
ECO12_SYNTH_DIR := $(ECO12_DIR)/synth
ECO12_SYNTH_REPORTS := $(ECO12_SYNTH_DIR)/reports
ECO12_NETLIST := $(ECO12_SYNTH_DIR)/$(TOP).v
ECO12_RESULTS := $(ECO12_DIR)/results
ECO12_REPORTS := $(ECO12_DIR)/reports
ECO12_PATCH := $(ECO12_RESULTS)/0_spares.txt
ECO12_INPUTS := flow/setup.tcl flow/scan_stitch.tcl flow/picture.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER) $(LIBERTY) \
  $(LEF) tools/eco12.mk

# the layout that the checks and reports below judge: the latest release unless RELEASE=1.0 or 1.1,
# or RELEASE=1.3 for the next release's configuration on the same layout
RELEASE ?= 1.2
ifeq ($(RELEASE),1.0)
LAYOUT_FINAL := final
LAYOUT_RESULTS := $(RESULTS)
LAYOUT_REPORTS := $(REPORTS)
LAYOUT_NETLIST := $(NETLIST)
LAYOUT_DESIGN := design.json
LAYOUT_SOURCES :=
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_NAME := $(TOP)
else ifeq ($(RELEASE),1.1)
LAYOUT_FINAL := eco-final
LAYOUT_RESULTS := $(ECO_RESULTS)
LAYOUT_REPORTS := $(ECO_REPORTS)
LAYOUT_NETLIST := $(ECO_NETLIST)
LAYOUT_DESIGN := $(ECO_DESIGN)
LAYOUT_SOURCES := eco-src
SIGNOFF_CONFIG := signoff/$(TOP)_1_1.toml
SIGNOFF_NAME := $(TOP)-1_1
else ifeq ($(RELEASE),1.2)
LAYOUT_FINAL := eco12-final
LAYOUT_RESULTS := $(ECO12_RESULTS)
LAYOUT_REPORTS := $(ECO12_REPORTS)
LAYOUT_NETLIST := $(ECO12_NETLIST)
LAYOUT_DESIGN := $(ECO12_DESIGN)
LAYOUT_SOURCES := eco12-src
SIGNOFF_CONFIG := signoff/$(TOP)_1_2.toml
SIGNOFF_NAME := $(TOP)-1_2
else ifeq ($(RELEASE),1.3)
# the next release's testbench and configuration on the unchanged 1.2 layout
LAYOUT_FINAL := eco12-final
LAYOUT_RESULTS := $(ECO12_RESULTS)
LAYOUT_REPORTS := $(ECO12_REPORTS)
LAYOUT_NETLIST := $(ECO12_NETLIST)
LAYOUT_DESIGN := $(ECO13_DESIGN)
LAYOUT_SOURCES := eco13-src
SIGNOFF_CONFIG := signoff/$(TOP)_1_3.toml
SIGNOFF_NAME := $(TOP)-1_3
else
$(error RELEASE is 1.0, 1.1, 1.2 or 1.3, not $(RELEASE))
endif

BENCH_DIR := $(BUILD)/bench

CLOCK_DIR := $(BUILD)/clock/$(RELEASE)
CLOCK_SPEF := $(CLOCK_DIR)/slow_1p08V_125C.spef
SKEW_SCHEDULE := $(CLOCK_DIR)/skew_schedule.rst
VIEWS_DIR := $(BUILD)/views/$(RELEASE)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift

include tools/flow.mk
include tools/eco.mk
include tools/eco12.mk
include tools/equiv.mk
include tools/checks.mk
include tools/views.mk

.PHONY: bench-env bench-saturate code-burst-probe release views view-files views-check views-check-bad views-check-bad-shift pin-table \
  clock-report hold-report skew-schedule picture picture-eco12 changed-layers signoff signoff-1.0 layout-check synth floorplan place cts route eco \
  final eco-src eco-src-bad eco-synth eco-patch eco-apply eco-repair eco-final eco12-synth eco12-spares \
  eco12-metal eco12-final early early-synth check-floorplan cases bench \
  bench-eco eco12-src bench-eco12 rule-events-eco12 model-test-eco12 eco13-src bench-eco13 rule-events-eco13 model-test-eco13 mutant-survivors mutant-survivors-bad clean ci ci-function ci-layout rule-events rule-events-bad picture-eco model-test model-test-eco function mutant-proofs mutant-proofs-1-2 mutant-proofs-bad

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

# release 1.1 sources
# a copy of the 1.0 files with the ECO's patches applied; a patch that does not apply exactly stops
# the build
eco-src:
	@$(PYTHON) scripts/eco_src.py --patches $(ECO_PATCHES) --out $(ECO_SRC)

# release 1.2 sources: the 1.1 copy's patches, then those of release 1.2
eco12-src:
	@$(PYTHON) scripts/eco_src.py --patches $(ECO12_PATCHES) --out $(ECO12_SRC)

# next release sources: the 1.2 copy's patches, then those of eco/release_1_3
eco13-src:
	@$(PYTHON) scripts/eco_src.py --patches $(ECO13_PATCHES) --out $(ECO13_SRC)

eco12-synth: eco12-src
	@mkdir -p $(ECO12_SYNTH_REPORTS)
	$(STAGE) eco12-synth --log $(ECO12_SYNTH_REPORTS)/synth.log \
	  --in $(ECO12_RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) $(LIBERTY) $(LEF) tools/synth.tcl tools/eco12.mk \
	  --out $(ECO12_NETLIST) \
	  -- $(ECO12_SYNTH_COMMAND)

# the change mapped onto the spare cells of the final 1.1 layout
eco12-spares: eco12-synth eco-final
	@mkdir -p $(ECO12_RESULTS) $(ECO12_REPORTS)
	$(STAGE) eco12-spares \
	  --in $(ECO12_NETLIST) $(ECO_NETLIST) $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def scripts/eco_spares.py \
	  --out $(ECO12_PATCH) $(ECO12_REPORTS)/0_spares.rpt \
	  -- $(PYTHON) scripts/eco_spares.py --new-synth $(ECO12_NETLIST) --old-synth $(ECO_NETLIST) \
	  --layout $(ECO_RESULTS)/6_final.v --def $(ECO_RESULTS)/6_final.def --patch $(ECO12_PATCH) \
	  --report $(ECO12_REPORTS)/0_spares.rpt

# the spare cells joined, clocked, stitched and routed in metal on the final 1.1 database
eco12-metal: eco12-spares
	$(STAGE) eco12-metal \
	  --in $(ECO12_PATCH) $(ECO_RESULTS)/5_final.odb $(ECO_REPORTS)/scan_chains.rpt flow/eco_metal.tcl $(ECO12_INPUTS) \
	  --out $(ECO12_RESULTS)/1_metal.odb $(ECO12_RESULTS)/1_metal.def $(ECO12_RESULTS)/1_metal_nets.txt \
	  -- $(ECO12_METAL_COMMAND)

eco12-final: eco12-metal
	$(STAGE) eco12-final \
	  --in $(ECO12_RESULTS)/1_metal.odb flow/final.tcl flow/gds.py $(ECO12_INPUTS) \
	  --out $(ECO12_RESULTS)/5_final.odb $(ECO12_RESULTS)/6_final.def $(ECO12_RESULTS)/6_final.v \
	  $(ECO12_RESULTS)/6_final.gds \
	  -- $(ECO12_FINAL_COMMAND)

# the same with a copy of the RTL patch whose context no longer matches the 1.0 files; it must stop
ECO_SRC_BAD := $(ECO_DIR)/src_bad
eco-src-bad:
	@mkdir -p $(ECO_DIR)
	sed '0,/^ /s/^\( .*\)$$/\1 changed/' eco/$(ECO_NAME)/rtl.patch > $(ECO_DIR)/rtl_bad.patch
	! cmp -s eco/$(ECO_NAME)/rtl.patch $(ECO_DIR)/rtl_bad.patch
	@if $(PYTHON) scripts/eco_src.py --patches $(ECO_DIR)/rtl_bad.patch --out $(ECO_SRC_BAD) > $(ECO_DIR)/src_bad.log 2>&1; then \
	  echo "eco-src-bad: a patch that does not apply was taken"; exit 1; fi
	grep 'does not apply' $(ECO_DIR)/src_bad.log

eco-synth: eco-src
	@mkdir -p $(ECO_SYNTH_REPORTS)
	$(STAGE) eco-synth --log $(ECO_SYNTH_REPORTS)/synth.log \
	  --in $(ECO_RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) $(LIBERTY) $(LEF) tools/synth.tcl tools/eco.mk \
	  --out $(ECO_NETLIST) \
	  -- $(ECO_SYNTH_COMMAND)

# the patch: the registers new in 1.1, their fan-in from the 1.1 synthesis and the read join
eco-patch: eco-synth final
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(STAGE) eco-patch \
	  --in $(ECO_NETLIST) $(NETLIST) $(RESULTS)/6_final.v $(STDCELL_LIBERTY) scripts/eco_patch.py \
	  --out $(ECO_PATCH) $(ECO_REPORTS)/0_patch.rpt \
	  -- $(PYTHON) scripts/eco_patch.py --new-synth $(ECO_NETLIST) --old-synth $(NETLIST) \
	  --layout $(RESULTS)/6_final.v --liberty $(STDCELL_LIBERTY) --patch $(ECO_PATCH) --report $(ECO_REPORTS)/0_patch.rpt

# the patch placed, stitched, clocked and routed on the final 1.0 database
eco-apply: eco-patch
	$(STAGE) eco-apply \
	  --in $(ECO_PATCH) $(RESULTS)/5_final.odb flow/eco_apply.tcl $(ECO_INPUTS) \
	  --out $(ECO_RESULTS)/1_apply.odb $(ECO_RESULTS)/1_apply.def $(ECO_RESULTS)/1_apply_nets.txt \
	  $(ECO_RESULTS)/1_apply_cells.txt \
	  -- $(ECO_APPLY_COMMAND)

# setup, hold, slew and load on the new and touched nets
eco-repair: eco-apply
	$(STAGE) eco-repair \
	  --in $(ECO_RESULTS)/1_apply.odb $(ECO_RESULTS)/1_apply_nets.txt $(ECO_RESULTS)/1_apply_cells.txt \
	  flow/eco_repair.tcl tools/eco_repair_hook.tcl $(ECO_INPUTS) \
	  --out $(ECO_RESULTS)/2_repair.odb $(ECO_RESULTS)/2_repair.def \
	  -- $(ECO_REPAIR_COMMAND)

eco-final: eco-repair
	$(STAGE) eco-final \
	  --in $(ECO_RESULTS)/2_repair.odb flow/final.tcl flow/gds.py $(ECO_INPUTS) \
	  --out $(ECO_RESULTS)/5_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds \
	  -- $(ECO_FINAL_COMMAND)

# checks before routing
# the early sign-off judges both modes' constraints on the placed 1.0 design, the second target on
# the synthesized netlist alone
early: place $(LAYOUT_SOURCES)
	env RELEASE=$(RELEASE) signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/2_place.def --out $(BUILD)/signoff/early

early-synth: synth
	signoff run signoff/$(TOP).toml --early $(NETLIST) --out $(BUILD)/signoff/early_synth

# the ECO keeps the 1.0 placement, so both releases are held to the floorplan on it
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/2_place.def --netlist $(NETLIST)

# the README's layout picture, a reduced copy of the final stage's picture
picture: $(LAYOUT_FINAL)
	convert $(LAYOUT_REPORTS)/6_final.png -resize 700x doc/layout.png

# the README's ECO picture, the cells that the final 1.1 layout adds to the final 1.0 layout
# It takes the two DEF files as they stand and rebuilds neither.
BASE_DEF ?= $(RESULTS)/6_final.def
ECO_DEF ?= $(ECO_RESULTS)/6_final.def
PICTURE_ECO_DIR := $(BUILD)/picture_eco

picture-eco: $(BASE_DEF) $(ECO_DEF) scripts/eco_cells.py flow/picture_eco.tcl
	@mkdir -p $(PICTURE_ECO_DIR)
	$(PYTHON) scripts/eco_cells.py --base $(BASE_DEF) --eco $(ECO_DEF) --out $(PICTURE_ECO_DIR)/cells.txt
	env QT_QPA_PLATFORM=offscreen DEF=$(ECO_DEF) CELLS=$(PICTURE_ECO_DIR)/cells.txt PICTURE=$(PICTURE_ECO_DIR)/layout_eco.png \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(PICTURE_ECO_DIR)/picture_eco.log flow/picture_eco.tcl
	convert $(PICTURE_ECO_DIR)/layout_eco.png -resize 700x doc/layout_eco.png

# the README's picture of the 1.2 change, the spare cells that it uses and the nets that it routed,
# on the final 1.2 layout, whole and around the register file
PICTURE_ECO12_DIR := $(BUILD)/picture_eco12
picture-eco12: eco12-final flow/picture_eco12.tcl
	@mkdir -p $(PICTURE_ECO12_DIR)
	env QT_QPA_PLATFORM=offscreen DEF=$(ECO12_RESULTS)/6_final.def PATCH=$(ECO12_PATCH) \
	  NETS=$(ECO12_RESULTS)/1_metal_nets.txt PICTURE=$(PICTURE_ECO12_DIR)/layout_eco12.png \
	  CLOSE_PICTURE=$(PICTURE_ECO12_DIR)/layout_eco12_close.png \
	  openroad -no_init -no_splash -threads $(THREADS) -exit -log $(PICTURE_ECO12_DIR)/picture_eco12.log flow/picture_eco12.tcl
	convert $(PICTURE_ECO12_DIR)/layout_eco12.png -resize 700x doc/layout_eco12.png
	convert $(PICTURE_ECO12_DIR)/layout_eco12_close.png -resize 900x doc/layout_eco12_close.png

# the metal and via layers that the 1.2 change alters, against the final 1.1 DEF
changed-layers: eco12-final
	$(PYTHON) scripts/changed_layers.py --before $(ECO_RESULTS)/6_final.def --after $(ECO12_RESULTS)/6_final.def \
	  --out $(ECO12_REPORTS)/changed_layers.rpt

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
# the stages of the 1.0 flow, then those of the 1.1 ECO, each as list:database:name in the report
HOLD_STAGES := \
  base_1_floorplan:$(RESULTS)/1_floorplan.odb:floorplan \
  base_2_place:$(RESULTS)/2_place.odb:placement_with_setup_repair \
  base_3_cts:$(RESULTS)/3_cts.odb:clock_tree \
  base_4_route:$(RESULTS)/4_route.odb:route \
  base_4_eco:$(RESULTS)/4_eco.odb:ECO_rounds_of_1.0 \
  base_5_final:$(RESULTS)/5_final.odb:final_1.0
ifneq ($(RELEASE),1.0)
HOLD_STAGES += \
  eco_1_apply:$(ECO_RESULTS)/1_apply.odb:ECO_1.1_change \
  eco_2_repair:$(ECO_RESULTS)/2_repair.odb:ECO_1.1_repair \
  eco_5_final:$(ECO_RESULTS)/5_final.odb:final_1.1
endif
ifneq ($(filter 1.2 1.3,$(RELEASE)),)
HOLD_STAGES += \
  eco12_1_metal:$(ECO12_RESULTS)/1_metal.odb:metal_change_1.2 \
  eco12_5_final:$(ECO12_RESULTS)/5_final.odb:final_1.2
endif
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

# whole sign-off of the latest release, after both layouts are built, then the project's own
# checks on it; `make signoff-1.0` signs off the frozen 1.0 layout with its own configuration
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final $(LAYOUT_FINAL) $(LAYOUT_SOURCES)
	env RELEASE=$(RELEASE) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) check-floorplan clock-report scan-shift equiv THREADS=$(THREADS) RELEASE=$(RELEASE)

signoff-1.0:
	$(MAKE) signoff RELEASE=1.0 THREADS=$(THREADS)

# release run: the whole sign-off, the hand-off views read back against it, and the generated
# documents (hold report, skew schedule table, pin table) from the same layout, named RUN
RUN ?= r05
release: final $(LAYOUT_FINAL)
	$(MAKE) signoff THREADS=$(THREADS) RELEASE=$(RELEASE)
	$(MAKE) views views-check THREADS=$(THREADS) RELEASE=$(RELEASE)
	$(MAKE) hold-report skew-schedule pin-table HOLD_SIGNOFF=$(BUILD)/signoff/$(SIGNOFF_NAME) THREADS=$(THREADS) \
	  RELEASE=$(RELEASE)
ifeq ($(RELEASE),1.2)
	$(MAKE) picture-eco12 changed-layers THREADS=$(THREADS)
endif

# the sign-off command's constraint, layout and slack checks on the final layout; a miss that
# signoff/pending doesn't list fails
LAYOUT_CHECKS := constrained,sdc,exceptions,placement,macros,grid,routing,antenna,parasitics,slack
layout-check: $(LAYOUT_FINAL)
	env RELEASE=$(RELEASE) signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/layout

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

# continuous integration, on the latest release
# Two lines run side by side: the model and function checks, and both layouts through detailed
# routing with the checks of the latest (early sign-off on the placed design, floorplan, layout
# checks, scan flush and the equivalence proof of the final netlist).
ci: eco-src
	$(MAKE) -j2 --output-sync=target ci-function ci-layout

ci-function:
	$(MAKE) -j1 model-test model-test-eco four-state function bench-saturate bench-env rule-events rule-events-bad eco-src-bad \
	  model-test-eco12 bench-eco12 rule-events-eco12 model-test-eco13 bench-eco13 rule-events-eco13 THREADS=6

ci-layout:
	$(MAKE) -j1 final eco-final eco12-final
	$(MAKE) -j3 early check-floorplan layout-check scan-shift equiv THREADS=4

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# the ECO's model tests, run in its copy, whose cases they read
model-test-eco: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

function: $(LAYOUT_SOURCES)
	env RELEASE=$(RELEASE) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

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

# the same on the ECO's copy
bench-eco: eco-src
	$(MAKE) --no-print-directory bench BENCH_DIR=$(BUILD)/bench_eco BENCH_DESIGN=$(ECO_DESIGN) \
	  "RTL_FILES=$(ECO_RTL_FILES)" BENCH_TOP=$(ECO_BENCH_TOP) "BENCH_FILES=$(ECO_BENCH_FILES)"

# the release 1.2 bench, and its same-edge rule events, which add those of CLIP_SEEN
BENCH12_DIR := $(BUILD)/bench_eco12
bench-eco12: eco12-src
	$(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH12_DIR) BENCH_DESIGN=$(ECO12_DESIGN) \
	  "RTL_FILES=$(ECO12_RTL_FILES)" BENCH_TOP=$(ECO12_BENCH_TOP) "BENCH_FILES=$(ECO12_BENCH_FILES)"

rule-events-eco12:
	$(PYTHON) scripts/rule_events.py --folder $(BENCH12_DIR) --rules clip_clear clip_read drop_clear drop_read \
	  seen_clear seen_read

model-test-eco12: eco12-src
	cd $(ECO12_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# the next release's bench on the 1.2 RTL
BENCH13_DIR := $(BUILD)/bench_eco13
bench-eco13: eco13-src
	$(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH13_DIR) BENCH_DESIGN=$(ECO13_DESIGN) \
	  "RTL_FILES=$(ECO13_RTL_FILES)" BENCH_TOP=$(ECO13_BENCH_TOP) "BENCH_FILES=$(ECO13_BENCH_FILES)"

rule-events-eco13:
	$(PYTHON) scripts/rule_events.py --folder $(BENCH13_DIR) --rules clip_clear clip_read drop_clear drop_read \
	  seen_clear seen_read

model-test-eco13: eco13-src
	cd $(ECO13_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# same-edge rule events of the register file in the bench logs, by run, rule and carrier-stream;
# the logs are those of the function checks' bench runs
RULE_LOGS ?= $(BUILD)/signoff/function/bench
RULE_BAD_DIR := $(BUILD)/rule_events_bad
# the function checks run the latest release's bench, whose rules 1.2 extends by CLIP_SEEN's
RULE_FAMILIES := clip_clear clip_read drop_clear drop_read
ifneq ($(filter 1.2 1.3,$(RELEASE)),)
RULE_FAMILIES += seen_clear seen_read
endif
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
bench-saturate: eco-src
	@rm -rf $(SATURATE_DIR)
	@mkdir -p $(SATURATE_DIR)
	$(BENCH_COMMAND) +test=clip_saturate +period_ns=$(FIRST_PERIOD) > $(SATURATE_DIR)/run.log 2>&1 \
	  && grep -q '^BENCH PASS' $(SATURATE_DIR)/run.log && ! grep -q 'BENCH FAIL' $(SATURATE_DIR)/run.log \
	  || { echo "bench-saturate: FAIL ($(SATURATE_DIR)/run.log)"; exit 1; }
	@echo "bench-saturate: pass"
bench-saturate: RTL_FILES = $(ECO_RTL_FILES)
bench-saturate: BENCH_TOP = $(ECO_BENCH_TOP)
bench-saturate: BENCH_FILES = $(ECO_BENCH_FILES)

# every bench run of the latest release again with the checker of the module proofs' input
# assumptions beside the bench
bench-env: $(LAYOUT_SOURCES)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(BUILD)/bench_env BENCH_TOP=nlms_env_top BENCH_DESIGN=$(LAYOUT_DESIGN) \
	  "RTL_FILES=$(call layout_design,' '.join(design['files']))" \
	  "BENCH_FILES=$(call layout_design,' '.join(design['bench']['files'])) tests/mutants/ceq_tb_nlms_env.sv tests/mutants/nlms_env_top.sv"
layout_design = $(shell $(PYTHON) -c "import json; design = json.load(open('$(LAYOUT_DESIGN)')); print($(1))")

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

# module-level proofs of the surviving mutants, each with the verdict that the table expects;
# the planted mutants change a compared port, so every one of them must fail
PROOF_JOBS ?= 4
mutant-proofs:
	tests/mutants/module_proof.sh --work $(BUILD)/mutant_proofs --jobs $(PROOF_JOBS)

# the same on the release 1.2 copy, for the survivors of its mutation draws
mutant-proofs-1-2: eco12-src
	tests/mutants/module_proof.sh --work $(BUILD)/mutant_proofs_1_2 --sources $(ECO12_SRC) \
	  --table tests/mutants/proofs_1_2.txt --jobs $(PROOF_JOBS)

mutant-proofs-bad:
	@if tests/mutants/module_proof.sh --work $(BUILD)/mutant_proofs_bad --table tests/mutants/bad_proofs.txt --jobs $(PROOF_JOBS); then \
	  echo "mutant-proofs-bad: the planted mutants passed"; exit 1; \
	fi; \
	rows=$$(grep -v '^#' tests/mutants/bad_proofs.txt | grep -c .); \
	seen=$$(grep -c '^FAIL .*: visible in' $(BUILD)/mutant_proofs_bad/summary.txt || true); \
	if [ "$$seen" -ne "$$rows" ]; then echo "mutant-proofs-bad: $$seen of $$rows planted mutants shown visible"; exit 1; fi; \
	echo "mutant-proofs-bad: all $$rows planted mutants shown visible"

# reset-domain crossings in the RTL of a design description under RDC_ROOT
RDC_ROOT ?= .
RDC_DIR := $(BUILD)/rdc
.PHONY: rdc-check rdc-check-bad
rdc-check:
	$(PYTHON) scripts/rdc_check.py --root $(RDC_ROOT) --work $(abspath $(RDC_DIR))/check --liberty $(LIBERTY)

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
	    > $(RDC_BAD)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "rdc-check-bad: exit status $$status where 1 was expected ($(RDC_BAD)/check.log)"; exit 1; \
	fi
	@grep -q '^VIOLATION  crossing_source {rst_core_n, rst_smp_n} -> crossing_load {rst_core_n} in clk_core$$' $(RDC_BAD)/check.log \
	  || { echo "rdc-check-bad: failed without naming the planted crossing ($(RDC_BAD)/check.log)"; exit 1; }
	@echo "rdc-check-bad: fails and names crossing_source -> crossing_load"

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(ECO_DIR) $(BENCH_DIR) $(BUILD)/clock $(BUILD)/stamps $(BUILD)/signoff/early \
	  $(BUILD)/signoff/early_synth

# code reader probe on the release 1.2 copy, outside CI
# PROBE_ARGS passes the probe's plusargs (start_word, burst_start, burst_end, burst_gap, expect_word).
PROBE_DIR := $(BUILD)/code_burst_probe
PROBE_ARGS ?=
code-burst-probe: BENCH_TOP = code_burst_probe
code-burst-probe: RTL_FILES = $(ECO12_RTL_FILES)
code-burst-probe: BENCH_FILES = tests/probes/code_burst_probe.sv
code-burst-probe: THREADS = 3
code-burst-probe: eco12-src
	@mkdir -p $(PROBE_DIR)
	@$(BENCH_COMMAND) $(PROBE_ARGS) > $(PROBE_DIR)/probe.log 2>&1; status=$$?; \
	grep '^probe:\|^code-burst-probe:' $(PROBE_DIR)/probe.log; \
	grep -q '^code-burst-probe: reader' $(PROBE_DIR)/probe.log || { echo "code-burst-probe: no verdict ($(PROBE_DIR)/probe.log)"; exit 2; }; \
	exit $$status
