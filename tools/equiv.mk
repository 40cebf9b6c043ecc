# equivalence of the final layout with the RTL
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET ?= 3000
EQUIV_COMMAND = tools/eqcheck_job.sh --def $(RESULTS)/6_final.def --work $(EQUIV_DIR) --threads $(THREADS) \
  --budget $(EQUIV_BUDGET)

# four-state simulation of the RTL, and of the synthesized netlist
FOUR_STATE_SEED ?= 1
FOUR_STATE_COMMAND = tools/four_state_sim.sh --seed $(FOUR_STATE_SEED) --work $(BUILD)/four_state
FOUR_STATE_NETLIST_COMMAND = tools/four_state_sim.sh --seed $(FOUR_STATE_SEED) --work $(BUILD)/four_state_netlist \
  --netlist $(NETLIST)

# scan shift through every chain of the final layout, against the chain table of the ECO
SCAN_SHIFT_COMMAND = $(PYTHON) scripts/scan_shift_sim.py --def $(RESULTS)/6_final.def --chains $(REPORTS)/scan_chains.rpt \
  --work $(BUILD)/scan_shift --threads $(THREADS)

.PHONY: equiv four-state four-state-netlist scan-shift

equiv:
	$(EQUIV_COMMAND)

four-state:
	$(FOUR_STATE_COMMAND)

four-state-netlist: synth
	$(FOUR_STATE_NETLIST_COMMAND)

scan-shift:
	$(SCAN_SHIFT_COMMAND)
