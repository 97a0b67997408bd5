# pda_top on ASAP7, ORFS settings by stage

# design
TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export REPO_ROOT := $(abspath $(TOP_FLOW)/../..)
export PLATFORM = asap7
export DESIGN_NAME = pda_top
export DESIGN_NICKNAME = pda_top
export NUM_CORES = 4

# The file lists name the sources from the repository root, package first.
# The tile is read for its ports and kept as a black box.
TOP_FILELIST ?= $(REPO_ROOT)/rtl/top/files.f
TOP_TILE_FILELIST ?= $(REPO_ROOT)/rtl/tile/files.f
top_sources = $(foreach file,$(shell sed -e 's://.*::' -e 's:#.*::' -e '/^[[:space:]]*[-+]/d' $(1)),$(if $(filter /%,$(file)),$(file),$(REPO_ROOT)/$(file)))
TOP_SOURCES := $(call top_sources,$(TOP_FILELIST))
export VERILOG_FILES = $(TOP_SOURCES) $(filter-out $(TOP_SOURCES),$(call top_sources,$(TOP_TILE_FILELIST)))
export SDC_FILE = $(REPO_ROOT)/constraints/pda_top.sdc
export TOP_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/setup.tcl

# libraries and corners
# The tile's views come from its own flow. Its Liberty files are left empty
# while the tile is a black box.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
TOP_TILE_BUILD ?= $(REPO_ROOT)/build/pda_tile
TOP_TILE_LEF ?= $(TOP_TILE_BUILD)/abstract/pda_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_BUILD)/abstract/pda_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_BUILD)/abstract/pda_tile_fast.lib
TOP_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
export ADDITIONAL_LIBS = $(TOP_SRAM_LIB) $(TOP_TILE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIB) $(TOP_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIB) $(TOP_TILE_FAST_LIB)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = pda_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export ABC_AREA = 0

# floorplan
# The frozen outline (doc/floorplan.rst, Frozen outline): the tile array with
# its channels, and a south strip set at RTL freeze from 52% utilization.
export TOP_DIE_AREA = 0 0 228.906 868.696
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/connect.tcl
export TNS_END_PERCENT = 100

# clock tree
# The top's register groups are balanced to the tile pins' arrival plus the
# tile's insertion delay from its slow view, which comes from the routed tile
# (flow/pda_top/clock_balance.tcl).
export TOP_FLOW_DIR = $(TOP_FLOW)
export TOP_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export TOP_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export TOP_TILE_SLOW_LIB
export CTS_BUF_DISTANCE = 60
# Slew margin of repair_design after the tree and at global route, in percent
export TOP_SLEW_MARGIN = 20
# Lead of each SRAM's clock over the registers that feed it, in ps at the slow
# corner (flow/pda_top/clock.tcl)
export TOP_SRAM_CLOCK_LEAD = 80

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt.tcl

# finishing
# The tile's layout is merged once the tile is routed. Until then its cell
# stays empty in the GDS, as the SRAMs' do.
TOP_TILE_GDS ?= $(TOP_TILE_BUILD)/final/pda_tile.gds
ifneq ($(wildcard $(TOP_TILE_GDS)),)
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
else
export GDS_ALLOW_EMPTY = fakeram.*|pda_tile
endif
