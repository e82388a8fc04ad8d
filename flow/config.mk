# DBS flow settings

DBS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = dbs
export DESIGN_NICKNAME = dbs
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(DBS_ROOT)/build/flow
export NUM_CORES = 8

# Sources
DBS_RTL ?= $(addprefix $(DBS_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DBS_ROOT)/design.json'))['files']))"))
export VERILOG_FILES = $(DBS_RTL)
export SDC_FILE = $(DBS_ROOT)/constraints/func.sdc
# The flow unsets SDC_FILE after placement; hooks that source it again use this.
export DBS_SDC = $(SDC_FILE)

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# Floorplan
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_VALUES = $(FLOORPLAN_DIR)/values.tcl
export POST_FLOORPLAN_TCL = $(DBS_ROOT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DBS_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL = $(DBS_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(DBS_ROOT)/flow/pdn.tcl
export MAKE_TRACKS = $(DBS_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(DBS_ROOT)/flow/fastroute.tcl
export MACRO_PLACE_HALO = 10 10

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(DBS_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DBS_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DBS_ROOT)/flow/repair_place.tcl
export SETUP_SLACK_MARGIN = 0.05
# 0.03 ns of hold margin left 0.04 to 0.13 ns of output hold misses at
# sign-off, where the layout is extracted (run record First whole sign-off run).
export HOLD_SLACK_MARGIN = 0.06
# Design repair keeps a fifth of each Liberty slew and capacitance limit in
# hand: nets that met the limits on global-route parasitics broke them on the
# extracted layout (321 slew and 92 capacitance pins at slow in the first
# whole sign-off run).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Longest unbuffered signal wire that repair leaves (repair_place.tcl,
# grt_pre.tcl). The nets that broke the limits ran 500 um and more from one
# small gate.
export DBS_MAX_WIRE_UM = 400
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
