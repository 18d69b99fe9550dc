# Tool layer

# Threads
SYNTH_THREADS ?= 8
FLOW_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VT ?= LVT RVT SLVT
SYNTH_SLVT_LIMIT ?= 25
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) -platform $(PLATFORM_DIR) -threads $(SYNTH_THREADS) -vt "$(SYNTH_VT)" -slvt_limit $(SYNTH_SLVT_LIMIT)

# Place and route
# The router takes OpenROAD's command line and scripts, so the stock flow runs on it as OPENROAD_EXE.
PNR_EXE ?= /usr/local/bin/laypnr
PNR = $(PNR_EXE) -threads $(FLOW_THREADS) -no_splash -exit

# Stock flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM ?= asap7
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
ORFS_ARGS = PLATFORM=$(PLATFORM) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) SKIP_REPORT_METRICS=1

# Keep the flow from redoing synthesis
# Without these goals marked as old, every call of the stock flow starts again from synthesis.
orfs_keep_synthesis = -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc

# Simulation
# SIM2 takes Verilator's options and builds the two-state bench. SIM4 runs a bench in four states and exits 1 on an error.
SIM2 ?= poppy verilate
SIM2_ARGS = --binary --timing -j $(SIM_THREADS) -Wno-fatal
SIM4 ?= poppy sim
SIM4_ARGS = --threads $(SIM_THREADS)

# Build a two-state bench from a file list (top, list, folder); the program is folder/top
sim2_build = $(SIM2) $(SIM2_ARGS) --top-module $(1) -f $(2) --Mdir $(3) -o $(1)

# Run a four-state bench (top, seed, sources)
sim4_run = $(SIM4) $(SIM4_ARGS) --top $(1) --seed $(2) $(3)

# Equivalence
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --threads $(EQUIV_THREADS)
