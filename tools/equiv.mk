# equivalence of the final layout with the RTL of its release
EQUIV_DIR := $(BUILD)/equiv/$(RELEASE)
EQUIV_BUDGET ?= 3000
EQUIV_COMMAND = tools/eqcheck_job.sh --design $(LAYOUT_DESIGN) --def $(LAYOUT_RESULTS)/6_final.def --work $(EQUIV_DIR) \
  --threads $(THREADS) --budget $(EQUIV_BUDGET)

# four-state simulation of the RTL, and of the synthesized netlist
FOUR_STATE_SEED ?= 1
FOUR_STATE_COMMAND = tools/four_state_sim.sh --design $(LAYOUT_DESIGN) --seed $(FOUR_STATE_SEED) \
  --work $(BUILD)/four_state/$(RELEASE)
FOUR_STATE_NETLIST_COMMAND = tools/four_state_sim.sh --design $(LAYOUT_DESIGN) --seed $(FOUR_STATE_SEED) \
  --work $(BUILD)/four_state_netlist/$(RELEASE) --netlist $(LAYOUT_NETLIST)

# scan shift through every chain of the final layout, against the chain table of its stitch
SCAN_SHIFT_COMMAND = $(PYTHON) scripts/scan_shift_sim.py --def $(LAYOUT_RESULTS)/6_final.def \
  --chains $(LAYOUT_REPORTS)/scan_chains.rpt --work $(BUILD)/scan_shift/$(RELEASE) --threads $(THREADS)

.PHONY: equiv four-state four-state-netlist scan-shift

equiv:
	$(EQUIV_COMMAND)

four-state:
	$(FOUR_STATE_COMMAND)

four-state-netlist:
	$(FOUR_STATE_NETLIST_COMMAND)

scan-shift:
	$(SCAN_SHIFT_COMMAND)
