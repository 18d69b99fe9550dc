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

# Run a layout script with a given number of threads (threads)
pnr_threads = $(PNR_EXE) -threads $(1) -no_splash -exit

# Settings that the layout's own ECO scripts source before their repairs
PNR_ECO_SETTINGS ?= $(CURDIR)/tools/pnr_eco.tcl

# Stock flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM ?= asap7
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
# The stock flow's own targets race when make runs jobs in parallel, so each call runs one at a time.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile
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
# The checker takes no options beside a job file, so the threads are a key of the job.
EQUIV_RUN = $(EQUIV)
EQUIV_WALL ?= 1800

# Write the RTL as the golden design (top, output, sources, libraries, black boxes, ports that the netlist lacks)
equiv_ref = $(SYNTH) ref --top $(1) -o $(2) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(6)) $(3)

# Print a job (top, golden, netlist, libraries, synthesis stages, clocks, held inputs as NAME:VALUE)
# Every path is relative to the folder that the checker runs in.
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach item,$(1),'$(item)')))]
equiv_job = printf '%s\n' "input_paths:" "  - ['$(2)', '$(2).boxes']" "  - ['$(3)', '$(2).boxes']" \
  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" "liberty_files: $(call equiv_list,$(4))" \
  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: $(call equiv_list,$(6))" "hints: ['$(5)']" \
  "constants: {$(subst :,: ,$(subst $(equiv_space),$(equiv_comma) ,$(strip $(7))))}" "threads: $(EQUIV_THREADS)" "budget_wall_s: $(EQUIV_WALL)"
