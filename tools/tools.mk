# synthesis, layout and equivalence tools
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# sign-off's SDC procedures, which constraints may source for port budgets
SDC_HELPER_DIR := /opt/signoff

# synthesis of TOP from RTL_FILES into SYNTH_DIR
SYNTH_RUN = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_DIR=$(SYNTH_DIR) \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SUMMARY = tools/hooks/synth_summary.sh

# one layout stage: $(LAYOUT_RUN) SCRIPT
LAYOUT_RUN = $(LAYOUT_TOOL) -exit
# procedures that hold the layout tool's own options, for stages that need them
LAYOUT_HOOKS := tools/hooks

# a netlist against the RTL: $(EQUIV_RUN) NETLIST FOLDER [STAGES]
EQUIV_RUN = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) tools/equiv.sh

# gate-level simulation, four states, cells without delays: $(call GATESIM_RUN,BENCH,FILE_LIST)
SIM_TOOL := poppy
GATESIM_RUN = $(SIM_TOOL) sim --threads 1 --build-threads 1 -nospecify --top $(1) -f $(2)

# model checker for the Murphi models: its C output is built with -O2 -mcx16
MODEL_CHECK = rumur --deadlock-detection stuck --threads 2
MODEL_CC = gcc -std=c11 -O2 -mcx16
