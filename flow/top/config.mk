# Top layout settings

export DESIGN_NAME = spf_top
export DESIGN_NICKNAME = spf_top
export PLATFORM = asap7

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_DIR := $(abspath $(TOP_DIR)/../scan)

# Netlist and constraints
# The make fragment copies both into the results folder, so the flow starts at the netlist.
export SDC_FILE = $(TOP_SDC)
export ASAP7_USE_VT ?= LVT RVT SLVT

# Lane abstract and timing view
export LANE_LEF = $(LANE_VIEWS)/spf_lane.lef
export LANE_LIB = $(LANE_VIEWS)/spf_lane_SS.lib

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(LANE_LIB)

# Corner
# Placement is timed at the slow corner only, the one the lane view is written for.
export CORNER = WC

# Outline
# The die is two lanes wide and two lanes plus the spine high, see geometry.tcl.
export DIE_AREA := $(shell LANE_LEF=$(LANE_LEF) tclsh $(TOP_DIR)/geometry.tcl die)
export CORE_AREA := $(shell LANE_LEF=$(LANE_LEF) tclsh $(TOP_DIR)/geometry.tcl core)

# Floorplan hooks
export POST_FLOORPLAN_TCL = $(TOP_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/bumps.tcl
export SCAN_SWAP_TCL = $(SCAN_DIR)/swap_flops.tcl

# Rows and taps
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Keep the placer's macro halo as narrow as the row halo, because the
# 8 um pin channel of each staging column must take its collars and read registers.
export MACRO_PLACE_HALO = 1.08 1.08

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/regions.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_DIR)/repair_timing.tcl

# Leave the ports without buffers. Every port but s_axis_tready meets a
# register next to its pin, and the rst_n to s_axis_tready gate has only
# about 120 ps between the two port budgets, less than two port buffers take.
export DONT_BUFFER_PORTS = 1

# Scan chains
export SCAN_STITCH_TCL = $(SCAN_DIR)/stitch_chains.tcl
export SCAN_CHAINS = 12
export SCAN_MAX_LENGTH = 900
export SCAN_MAP_FILE = $(TOP_BUILD)/scan/spf_top_scan_map.tsv
