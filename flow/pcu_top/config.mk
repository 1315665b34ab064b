# pcu_top on ASAP7, read by the ORFS Makefile through flow/flow.mk

export PLATFORM = asap7
export DESIGN_NAME = pcu_top
export DESIGN_NICKNAME = pcu_top

# Synthesis
# pcu_lane comes from its Liberty view. Its own RTL is left out, because the
# frontend would give the black box the module's local parameters; the rest
# of the lane's RTL is read and dropped as unused.
export VERILOG_FILES = $(filter-out %/pcu_lane.sv,$(sort $(wildcard $(PCU_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PCU_ROOT)/flow/constraints/pcu_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 919
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Modules above the platform's minimum size keep their hierarchy, so that
# every path names the unit it runs through.
export SYNTH_HIERARCHICAL = 1

# Lane abstract, from the placed lane (CI names its own with LANE_RESULTS)
# The bank macros' Liberty is read too, because the lane's RTL among the
# sources names them and the frontend rejects unknown modules.
LANE_RESULTS ?= $(PCU_ROOT)/build/pcu_lane/results/asap7/pcu_lane/base
export ADDITIONAL_LEFS = $(LANE_RESULTS)/pcu_lane.lef
export ADDITIONAL_LIBS = $(LANE_RESULTS)/pcu_lane_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_RESULTS)/pcu_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_RESULTS)/pcu_lane_fast.lib
# The typical list serves only the top's hand-off SDC (make views).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_RESULTS)/pcu_lane_typical.lib

# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10

# Wire estimates, M7 for vertical wires (top_rc.tcl)
export LAYER_PARASITICS_FILE = $(PCU_ROOT)/flow/scripts/top_rc.tcl

# On long and wide nets sign-off's extraction gives up to twice the
# estimate's wire delay, and the 144 pins of the f179e8d top that it put over
# the 320 ps slew limit all read 186 ps or more in the calibrated estimate.
# The resizer therefore works to 55% of the limit.
export SLEW_MARGIN = 45

# Floorplan
# top_floorplan.py derives the die from the lane's size and writes the lane
# and pin placement that FOOTPRINT_TCL sources.
-include $(WORK_HOME)/top_floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PCU_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_TAPCELL_TCL = $(PCU_ROOT)/flow/scripts/capture_place.tcl
export PDN_TCL = $(PCU_ROOT)/flow/scripts/top_pdn.tcl

# Routing layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# At 0.60 the stream and decoder cells packed the spine's centre so tightly
# that detailed routing could not reach their M2 pins (about 165 shorts and
# end-of-line keep-outs there after 13 iterations). The top has room to
# spare outside the spine's centre, so it is placed looser and every
# movable cell keeps one free site on each side (top_place_padding.tcl).
export PLACE_DENSITY = 0.45
export PRE_DETAIL_PLACE_TCL = $(PCU_ROOT)/flow/scripts/top_place_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(PCU_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PCU_ROOT)/flow/scripts/place_check.tcl

# Clock tree
# The hooks build the trunk from the spine centre to the lanes and the
# top's own branch, let the builder make the register trees, balance the
# two by delay, then read the constraints again, because the port budgets
# follow the built tree, and repair setup and hold themselves.
export PRE_CTS_TCL = $(PCU_ROOT)/flow/scripts/top_cts_pre.tcl
export POST_CTS_TCL = $(PCU_ROOT)/flow/scripts/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PCU_SDC_FILE = $(SDC_FILE)

# Routing and finish
# The spine needs the upper layers' full track count (top_fastroute.tcl).
export FASTROUTE_TCL = $(PCU_ROOT)/flow/scripts/top_fastroute.tcl

# The netlist for sign-off is written in the final report stage.
export PRE_FINAL_REPORT_TCL = $(PCU_ROOT)/flow/scripts/net_names.tcl

# The lane's GDS is merged from the lane's own run once it exists; until
# then the lane stays an abstract in the top's GDS.
LANE_GDS = $(wildcard $(LANE_RESULTS)/6_final.gds)
export ADDITIONAL_GDS = $(LANE_GDS)
ifeq ($(LANE_GDS),)
export GDS_ALLOW_EMPTY = fakeram.*|pcu_lane
endif
