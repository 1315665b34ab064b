# pcu_lane on ASAP7, read by the ORFS Makefile through flow/flow.mk

export PLATFORM = asap7
export DESIGN_NAME = pcu_lane
export DESIGN_NICKNAME = pcu_lane

# Synthesis
# Top-only units are left out, so that a change there does not rebuild the
# lane.
TOP_ONLY = pcu_top pcu_sensor_input pcu_frame_ctrl pcu_cfg_decoder pcu_crc8 \
           pcu_record_merge pcu_skid_buffer pcu_rr_arbiter pcu_mbist_sched \
           pcu_tap pcu_idle_ctrl pcu_status
export VERILOG_FILES = $(filter-out $(addprefix $(PCU_ROOT)/rtl/,$(addsuffix .sv,$(TOP_ONLY))), \
                         $(sort $(wildcard $(PCU_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PCU_ROOT)/flow/constraints/pcu_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 919
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Modules above the platform's minimum size keep their hierarchy, so that
# every path names the unit it runs through.
export SYNTH_HIERARCHICAL = 1

# Bank macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Repair corners
# The typical list serves only the lane's timing views for the top.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10

# Floorplan
# lane_floorplan.py sizes the die from the synthesised netlist and writes
# the macro and pin placement that FOOTPRINT_TCL sources.
-include $(WORK_HOME)/lane_floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/lane_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PCU_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(PCU_ROOT)/flow/scripts/lane_entry_place.tcl
export PDN_TCL = $(PCU_ROOT)/flow/scripts/lane_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PCU_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PCU_ROOT)/flow/scripts/place_check.tcl

# Clock tree
# The hooks take the bank macros off the tree and give them a branch of
# their own, then read the constraints again, because the port budgets
# follow the built tree, and repair setup and hold themselves.
export PRE_CTS_TCL = $(PCU_ROOT)/flow/scripts/lane_cts_pre.tcl
export POST_CTS_TCL = $(PCU_ROOT)/flow/scripts/lane_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PCU_SDC_FILE = $(SDC_FILE)

# Reports
export SKIP_REPORT_METRICS = 1
