export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ipoh_txf
export DESIGN_NICKNAME = ipoh_txf_2_1

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
STDCELL_LIB = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell

export NUM_CORES = 8
export OR_SEED = 7

# SOURCES AND CONSTRAINTS
DESIGN_JSON ?= $(ROOT)/designs/ipoh_txf_2_1.json
export VERILOG_FILES = $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROOT)/constraints/func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 9645

ifneq ($(OHP_FIFO_DEPTH),)
export VERILOG_TOP_PARAMS = OHP_FIFO_DEPTH $(OHP_FIFO_DEPTH)
endif

# LIBRARIES AND CORNERS
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform bars the integrated clock gate with test enable, which the RTL
# instantiates, and appends its list after this file: override keeps it free.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SYNTHESIS
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
-include $(ROOT)/flow/outline.mk
export MAKE_TRACKS = $(ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(ROOT)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/macros.tcl
export PDN_TCL = $(ROOT)/flow/pdn.tcl
export IO_CONSTRAINTS = $(ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/post_floorplan.tcl

# PLACEMENT
# Global placement runs before the chains are stitched, when every scan data
# and enable pin is still open, so it places for wire length alone and the
# repairs after it take the timing.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(ROOT)/flow/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/scan_stitch.tcl

# CLOCK TREE AND REPAIR
# Our own hook builds the whole tx_clk tree; the stock builder takes ohp_clk
# alone. The SDC is read again after the tree, before timing repair.
export PRE_CTS_TCL = $(ROOT)/flow/cts_trunk.tcl
export POST_CTS_TCL = $(ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Sign-off read the routed block 0.6 ns worse in setup and 0.05 ns worse in hold than the flow's
# last estimate at global route, and found some 200 slew limits broken on the strip buses that
# the repairs had passed. The repairs therefore aim inside every limit.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# The clock nets route on Metal4 and Metal5, so the tree is balanced at
# Metal4's resistance and capacitance upright and Metal5's across.
export CTS_CLOCK_LAYER = Metal4

# ROUTING AND FILL
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROOT)/flow/post_global_route.tcl

# The flow's own antenna repair at global route has no ratio margin, so the
# post-route hook repairs instead. The flow still repairs after detailed routing.
export SKIP_ANTENNA_REPAIR = 1

# Decap cells placed after routing break the kit's Metal1 spacing (M1.b), so
# the rows are filled with plain fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINISH AND VIEWS
# The stream-out merges the macro's own layout, and stops on an empty cell
# without it.
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds

# SUPPLIES
# Placement repair adds buffers after the grid is built, so their supply
# pins are connected again before each database is written.
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(ROOT)/flow/connect_supplies.tcl
