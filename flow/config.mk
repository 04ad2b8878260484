# fac_slice flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
PDK_ROOT ?= /opt/pdk

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fac_slice
export DESIGN_NICKNAME = fac_slice
DESIGN_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export VERILOG_FILES = $(DESIGN_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/fac_slice.sdc
export NUM_CORES = 8
export OR_SEED = 7

# Memories
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Map at the slow corner, keep every unit as a module so that cells carry
# their unit's name, and take the ABC script that maps for area.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The core width is set by the memory columns and their channels (5,326
# sites). Its height (578 rows) gives a starting utilization of 52% with the
# memories and the floorplan netlist's cells with two run extractors (after
# ABC buffer removal, tie insertion and scan replacement). The 60.48 um
# margins are a whole number of rows and sites, so the cell grid stays on the
# routing tracks, and they leave room for the supply ring.
export DIE_AREA = 0 0 2677.44 2305.80
export CORE_AREA = 60.48 60.48 2616.96 2245.32
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# The stock macro placer runs after macro_place.tcl even though every memory
# is fixed by then, and it stops with MPL-0065 when the design is denser than
# its bound. Lift the bound, since it has nothing to place.
export RTLMP_ARGS = -target_util 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# Assign the registers to the four shift groups by location, hang each clock
# gate and ungated register on its group root and stitch the chains with
# lockup latches, after global placement has given every register a place.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/gpl_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_insert.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export PLACE_DENSITY = 0.60
# The flow's wire estimates carry sign-off's corner scaling of capacitance
# (flow/parasitics.tcl), from placement on.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
# Pad every cell by a site on each side, for pin access among the small
# cells of sweep_ctrl and the extractors (run r13)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clocks
# flow/cts.tcl builds the trunk and hands the tree builder the nets below the
# group roots, because the dont_touch stagger delay line stops the stock tree
# at the pin (ODB-0370). The fanout limit of 8 binds clock nets too, and with
# clock nets on Metal4 and Metal5 the tree's buffers stand up to 600 um apart.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 600
export FLOW_SDC_FILE = $(SDC_FILE)
# From the tree on, the port delays refer to register clock pins behind the
# group muxes, and the stock metrics' report_checks -from never ends there.
export SKIP_REPORT_METRICS = 1

# Repair
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_adjust.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# Decap cells are left out of the fill, since they break M1.b beside some
# cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Repair on the routed wires before the fill (flow/eco.tcl), because drivers
# sized on global routing estimates miss on long routed nets (run r15). The
# route stage clears HOLD_SLACK_MARGIN, the placement padding and the routing
# hooks, so they are passed under names of their own.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_ROUNDS = 3
export ECO_CAP_MARGIN = 25
# Drivers over this fraction of their capacitance limit on the extraction
# get a buffer, since repair judges long nets on estimates (run r25: 0.104 pF
# estimated, 0.304 pF extracted)
export ECO_NEAR_CAP_FRACTION = 0.85
export ECO_OPEN_NETS_SCRIPT = $(PROJECT_DIR)/scripts/spef_open_nets.py
export ECO_HOLD_SLACK_MARGIN = 0.1
export ECO_CELL_PAD_IN_SITES = 1
export ECO_ROUTE_LAYERS_TCL = $(FASTROUTE_TCL)
export ECO_ROUTE_ADJUST_TCL = $(PRE_GLOBAL_ROUTE_TCL)

# Stamps
# ORFS rebuilds a stage when its netlist, constraints or views change, but not
# when its settings or hooks do, so each group of sections above is stamped
# by its text. The section titles bound the stamps and must keep their names.
# Each make call writes its own temporary copy, because a call beside a
# running one would otherwise compare a half-written copy and rebuild the
# early stages.
FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
FLOW_STAMPS = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base/settings
stamp = $(if $(1),$(shell mkdir -p $(FLOW_STAMPS) && new=$$(mktemp $(FLOW_STAMPS)/.$(1).XXXXXX) && \
  sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' $(FLOW_DIR)/config.mk > $$new && \
  { cmp -s $$new $(FLOW_STAMPS)/$(1) && rm $$new || mv $$new $(FLOW_STAMPS)/$(1); } && \
  echo $(FLOW_STAMPS)/$(1)))

$(FLOW_RESULTS)/1_2_yosys.v: $(call stamp,Design,Floorplan) $(PROJECT_DIR)/design.json
$(FLOW_RESULTS)/2_1_floorplan.odb: $(call stamp,Floorplan,Placement) \
  $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(call stamp,Placement,Clocks) $(LAYER_PARASITICS_FILE)
$(FLOW_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/sweep_gather.tcl $(FLOW_DIR)/scan_groups.tcl $(FLOW_DIR)/scan_chains.tcl \
  $(FLOW_DIR)/memory_buffers.tcl
$(FLOW_RESULTS)/3_4_place_resized.odb: $(POST_RESIZE_TCL)
$(FLOW_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(FLOW_RESULTS)/4_1_cts.odb: $(call stamp,Clocks,Routing) $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/rename_nets.tcl \
  $(FLOW_DIR)/clock_nets.tcl $(SDC_FILE)
$(FLOW_RESULTS)/5_1_grt.odb: $(call stamp,Routing,Finishing) $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(FLOW_RESULTS)/5_3_fillcell.odb: $(call stamp,Finishing,Stamps) $(FLOW_DIR)/eco.tcl $(FASTROUTE_TCL) \
  $(PRE_GLOBAL_ROUTE_TCL)
