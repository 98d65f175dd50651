# DESIGN
export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = enza_vox
export DESIGN_NICKNAME  = enza_vox

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# The RTL list is design.json's, so the flow and sign-off read the same files.
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE         = $(FLOW_SCRIPTS)/enza_vox_flow.sdc

# Hooks read the SDC again after the clock tree, when SDC_FILE is no longer set.
export DESIGN_SDC       = $(FLOW_SCRIPTS)/enza_vox_flow.sdc
export DESIGN_FLOW_DIR  = $(FLOW_SCRIPTS)

# MACROS
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# WIRE MODEL
# Per-layer resistance and capacitance fitted to sign-off's extraction of FP2
# (flow/wire_model.py), with sign-off's capacitance factor at each corner. The
# platform's model read long nets at two thirds of their extracted load.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# MARGINS
# With the fitted model, nets over 30 fF extract at 1.21 times the estimate
# at the 90th percentile, and the update file's at 1.13 in the median. Slew and
# load are repaired with a fifth in hand, and setup with a quarter of a
# nanosecond, about what a fifth more load costs the worst paths' long nets.
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20
export REPAIR_SETUP_MARGIN = 0.25
# The ECO's session read FP3's worst path 0.096 ns better after its repair
# than sign-off read it once routed (-0.242 against -0.338 ns), so its setup
# repair keeps 0.12 ns in hand. The flow's extraction agrees with sign-off's;
# the difference lies in the estimated wires of its buffering step, for which
# the second round keeps more (Makefile, eco).
export ECO_SETUP_MARGIN    = 0.12

# REPORTS
# The stock metrics take two to three minutes a stage at this size. Placed
# timing is read with timing_by_unit.tcl instead.
export SKIP_REPORT_METRICS = 1

# CORNERS
# Synthesis maps against the slow corner, where the period is judged. Every
# OpenROAD stage loads both corners, so repair sees setup at slow and hold at fast.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8510
export REMOVE_ABC_BUFFERS      = 1

# FLOORPLAN
# The outline, macro sites, fence and pin sites come from floorplan.py, which
# the floorplan hook runs on the synthesized netlist.
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO    = 20 20
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/rows.tcl
export POST_TAPCELL_TCL    = $(FLOW_SCRIPTS)/fence.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/fence_release.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl

# CLOCK TREE
# The leaves stay within the kit's fanout limit of 8.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(FLOW_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_post.tcl

# Repair on global-route parasitics sizes only, as global_route_layers.tcl
# sets it up. The stock repair rebuilt rebuffer chains there for minutes (G1).
export SKIP_INCREMENTAL_REPAIR = 0

# FINISHING
# Fill only. Decap cells added after routing can break spacing to the wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
