# Physical flow targets, included by the project Makefile

PCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Runs repeat exactly only at a fixed thread count.
FLOW_CORES = 4

# Yosys maps every flop to DFFHQx4, which has no scan twin, so it joins the
# platform's list here: the platform overwrites DONT_USE_CELLS in its config.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       PCU_ROOT=$(PCU_ROOT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

LANE_WORK = $(PCU_ROOT)/build/pcu_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/pcu_lane/base
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(PCU_ROOT)/flow/pcu_lane/config.mk WORK_HOME=$(LANE_WORK)

LANE_LOGS = $(LANE_WORK)/logs/asap7/pcu_lane/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/pcu_top/base

# The SDC is first read when synthesis writes its database. A name in it
# that matches nothing only warns there, so the stage's log is searched.
define check_sdc_names
	test -f $(1)/1_synth.log
	! grep -E "STA-[0-9]+\] ((port|pin|instance|net|clock|cell|library) '[^']*' not found|no valid objects)" $(1)/1_synth.log
endef

TOP_WORK = $(PCU_ROOT)/build/pcu_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(PCU_ROOT)/flow/pcu_top/config.mk WORK_HOME=$(TOP_WORK)

.PHONY: lane-synth lane-floorplan lane-place lane-abstract
.PHONY: top-synth top-floorplan top-place check-floorplan

# The stages time every mode at once (SIGNOFF_MODE=all, see the SDC), and
# each timing report takes one mode. Shift has no report: OpenSTA passes no
# clock edge through a gate whose SE is held at 1, so every register behind
# one reads as untimed there.

# pcu_lane
lane-synth:
	$(LANE_ORFS) SIGNOFF_MODE=all synth
	$(call check_sdc_names,$(LANE_LOGS))

lane-floorplan: lane-synth
	$(LANE_ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/lane_floorplan.py RUN_LOG_NAME_STEM=lane_floorplan
	$(LANE_ORFS) SIGNOFF_MODE=all floorplan

lane-place: lane-floorplan
	$(LANE_ORFS) SIGNOFF_MODE=all place
	for mode in func mbist; do \
	  $(LANE_ORFS) SIGNOFF_MODE=$$mode run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/place_timing.tcl \
	    RUN_LOG_NAME_STEM=place_timing_$$mode || exit 1; \
	done

# The top places the lane as a macro, from the placed lane's abstract.
lane-abstract: lane-place
	for corner in slow typical fast; do \
	  $(LANE_ORFS) ABSTRACT_CORNER=$$corner SIGNOFF_MODE=func PCU_TIMING_VIEW=1 run \
	    RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/lane_abstract.tcl RUN_LOG_NAME_STEM=lane_abstract_$$corner || exit 1; \
	done

# pcu_top
top-synth: lane-abstract
	$(TOP_ORFS) SIGNOFF_MODE=all synth
	$(call check_sdc_names,$(TOP_LOGS))

top-floorplan: top-synth
	$(TOP_ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/top_floorplan.py RUN_LOG_NAME_STEM=top_floorplan
	$(TOP_ORFS) SIGNOFF_MODE=all floorplan

top-place: top-floorplan
	$(TOP_ORFS) SIGNOFF_MODE=all place
	for mode in func mbist; do \
	  $(TOP_ORFS) SIGNOFF_MODE=$$mode run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/place_timing.tcl \
	    RUN_LOG_NAME_STEM=place_timing_$$mode || exit 1; \
	done

# Placed floorplans against the plan
check-floorplan:
	timeout 600 openroad -python -exit $(PCU_ROOT)/scripts/check_floorplan.py --level pcu_lane \
	  --odb $(LANE_RESULTS)/3_place.odb --config $(PCU_ROOT)/flow/pcu_lane/config.mk
	timeout 600 openroad -python -exit $(PCU_ROOT)/scripts/check_floorplan.py --level pcu_top \
	  --odb $(TOP_RESULTS)/3_place.odb --config $(PCU_ROOT)/flow/pcu_top/config.mk
