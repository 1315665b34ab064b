# Physical flow targets, included by the project Makefile

PCU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Runs repeat exactly only at a fixed thread count.
FLOW_CORES = 4

# Yosys maps every flop to DFFHQx4, which has no scan twin, so it joins the
# platform's list here: the platform overwrites DONT_USE_CELLS in its config.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS's stages are not safe to run side by side (the floorplan's SDC is a
# by-product of its database), so its make runs serially even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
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

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-eco lane-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco check-floorplan images images-route

# The stages time every mode at once (SIGNOFF_MODE=all, see the SDC), and
# each timing report takes one mode. Shift has no report: OpenSTA passes no
# clock edge through a gate whose SE is held at 1, so every register behind
# one reads as untimed there.

# pcu_lane
# The lane is the largest run, so it takes 8 threads.
lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-eco lane-abstract: FLOW_CORES = 8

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

lane-cts: lane-place
	$(LANE_ORFS) SIGNOFF_MODE=all cts

lane-grt: lane-cts
	$(LANE_ORFS) SIGNOFF_MODE=all grt

lane-route: lane-grt
	$(LANE_ORFS) SIGNOFF_MODE=all route

lane-final: lane-route
	$(LANE_ORFS) SIGNOFF_MODE=all finish

# ECO on the routed lane, timed with sign-off's own extraction. The lane's
# last misses are hold, slew and clock pin slew by a few ps, which Vt swaps
# on the same footprint mend without new wires (eco_swap.tcl); the
# rerouting ECO (eco.tcl) met DRT-1231 in its third routing iteration here,
# and so did a two-net reroute for one clock pin's buffer. The typical
# corner is loaded for the clock pin slew. The final report and GDS
# are then made again from its database.
lane-eco: lane-final
	cd $(PCU_ROOT) && $(SIGNOFF) run signoff/pcu_lane.toml --only parasitics --out $(PCU_ROOT)/build/eco/pcu_lane
	$(LANE_ORFS) SIGNOFF_MODE=all CORNERS='slow fast typical' PCU_ECO_PARASITICS=$(PCU_ROOT)/build/eco/pcu_lane/parasitics run \
	  RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco_swap
	$(LANE_ORFS) SIGNOFF_MODE=all do-6_report do-gds

# The top places the lane as a macro, from the routed lane's abstract.
lane-abstract: lane-eco
	for corner in slow typical fast; do \
	  $(LANE_ORFS) ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=final SIGNOFF_MODE=func PCU_TIMING_VIEW=1 run \
	    RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/lane_abstract.tcl RUN_LOG_NAME_STEM=lane_abstract_$$corner || exit 1; \
	done

# Views of the placed lane, for the top's synthesis and placement
# Pins and outline are fixed by the lane's floorplan, so these views differ
# from the routed lane's only in timing, and the top can start while the
# lane is routed (make -j2).
LANE_PLACE_VIEWS = $(LANE_WORK)/place_views
.PHONY: lane-place-abstract
lane-place-abstract: lane-place
	for corner in slow typical fast; do \
	  $(LANE_ORFS) ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=place ABSTRACT_DIR=$(LANE_PLACE_VIEWS) SIGNOFF_MODE=func \
	    PCU_TIMING_VIEW=1 run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/lane_abstract.tcl \
	    RUN_LOG_NAME_STEM=lane_place_abstract_$$corner || exit 1; \
	done

# pcu_top
# It runs beside the lane's routing, so the two share the 15 cores.
top-synth top-floorplan top-place top-cts top-route top-final top-eco: FLOW_CORES = 7

top-synth: lane-place-abstract
	$(TOP_ORFS) LANE_RESULTS=$(LANE_PLACE_VIEWS) SIGNOFF_MODE=all synth
	$(call check_sdc_names,$(TOP_LOGS))

top-floorplan: top-synth
	$(TOP_ORFS) LANE_RESULTS=$(LANE_PLACE_VIEWS) run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/top_floorplan.py \
	  RUN_LOG_NAME_STEM=top_floorplan
	$(TOP_ORFS) LANE_RESULTS=$(LANE_PLACE_VIEWS) SIGNOFF_MODE=all floorplan

top-place: top-floorplan
	$(TOP_ORFS) LANE_RESULTS=$(LANE_PLACE_VIEWS) SIGNOFF_MODE=all place
	for mode in func mbist; do \
	  $(TOP_ORFS) LANE_RESULTS=$(LANE_PLACE_VIEWS) SIGNOFF_MODE=$$mode run \
	    RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_$$mode || exit 1; \
	done

# From the tree on, the top reads the finished lane's views. The trunk is
# balanced to the lane's clock latency in them, and hold at the lane
# outputs is repaired against them. The globally routed lane's views gave
# a clock to output 51 ps longer at FF than the finished lane's, so the top
# met hold in the flow and missed it by 33 ps in sign-off. ORFS's own
# targets would take the other lane Liberty for a changed synthesis input,
# so its do- steps run. The tree hooks (top_cts_pre.tcl, top_cts_post.tcl)
# build the trunk, balance it against the lane views and repair timing after
# the tree.
top-cts: top-place lane-abstract
	$(TOP_ORFS) SIGNOFF_MODE=all do-cts

top-route: top-cts
	$(TOP_ORFS) SIGNOFF_MODE=all do-route

top-final: top-route
	$(TOP_ORFS) SIGNOFF_MODE=all do-finish do-gds

# ECO on the routed top, in func mode: in the flow's combined mode the port
# budgets' reference register differs from sign-off's, and hold repaired
# there still missed by 31 ps at the sensor inputs in sign-off. Incremental
# global routing once stalled here for 45 minutes on a second round, so the
# step has 90 minutes, and the routed top stays as it was when it fails.
# An ECO of Vt swaps alone, on data paths and on clock buffers, leaves a
# list, which eco_in_place.tcl makes on the routed database without
# routing.
top-eco: top-final
	cd $(PCU_ROOT) && $(SIGNOFF) run signoff/pcu_top.toml --only parasitics --out $(PCU_ROOT)/build/eco/pcu_top
	timeout 5400 $(TOP_ORFS) SIGNOFF_MODE=func PCU_ECO_PARASITICS=$(PCU_ROOT)/build/eco/pcu_top/parasitics run \
	  RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	if [ -f $(TOP_RESULTS)/6_eco_swaps.txt ]; then \
	  $(TOP_ORFS) SIGNOFF_MODE=func run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/eco_in_place.tcl \
	    RUN_LOG_NAME_STEM=6_eco_in_place; \
	fi
	$(TOP_ORFS) SIGNOFF_MODE=all do-6_report do-gds

# Scan, from the chain maps that the stitcher leaves in each level's results
.PHONY: scan-map scan-sim
scan-map:
	python3 $(PCU_ROOT)/scripts/scan_map.py --lane $(LANE_RESULTS)/scan_chains.json --top $(TOP_RESULTS)/scan_chains.json

scan-sim:
	timeout 4000 python3 $(PCU_ROOT)/scripts/scan_shift_sim.py --level pcu_lane --results $(LANE_RESULTS) \
	  --netlist $(LANE_RESULTS)/6_final.v --work $(PCU_ROOT)/build/scan_sim/pcu_lane
	timeout 5700 python3 $(PCU_ROOT)/scripts/scan_shift_sim.py --level pcu_top --results $(TOP_RESULTS) \
	  --lane-results $(LANE_RESULTS) --netlist $(TOP_RESULTS)/6_final.v --lane-netlist $(LANE_RESULTS)/6_final.v \
	  --work $(PCU_ROOT)/build/scan_sim/pcu_top --timeout 5400

# Placed floorplans against the plan
check-floorplan:
	timeout 600 openroad -python -exit $(PCU_ROOT)/scripts/check_floorplan.py --level pcu_lane \
	  --odb $(LANE_RESULTS)/3_place.odb --config $(PCU_ROOT)/flow/pcu_lane/config.mk
	timeout 600 openroad -python -exit $(PCU_ROOT)/scripts/check_floorplan.py --level pcu_top \
	  --odb $(TOP_RESULTS)/3_place.odb --config $(PCU_ROOT)/flow/pcu_top/config.mk

# Clock tree of the routed top by branch and level, on sign-off's own
# extraction of it
.PHONY: clock-report
clock-report:
	$(TOP_ORFS) SIGNOFF_MODE=func CLOCK_REPORT_ODB=6_final.odb CLOCK_REPORT_SDC=6_final.sdc \
	  CLOCK_REPORT_SPEF=$(PCU_ROOT)/build/signoff/pcu_top/parasitics run \
	  RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# Hand-off views of both levels, into $(VIEWS)/pcu_lane and $(VIEWS)/pcu_top:
# GDS, LEF, the lane's Liberty at SS, TT and FF, the netlist and the netlist
# with supply pins for LVS, sign-off's SPEF of each corner and the SDC of each
# mode. The SPEFs are those of the level's sign-off run (make signoff), which
# extracts once and writes one file for each corner it times, slow, fast and
# typical ('signoff help timing'); ASAP7 has one set of rules, so the three
# are alike. The SDCs are the level's constraints as read on the final
# database after the tree, with those SPEFs at all three corners, written
# back by OpenSTA: the port budgets' reference pins and the case analysis
# are resolved (views.tcl). A level's folder is emptied first and its
# MANIFEST (file, bytes, sha256) comes last; a missing or empty input fails
# the target and is named. LANE_RESULTS, TOP_RESULTS, LANE_SIGNOFF,
# TOP_SIGNOFF and VIEWS point it at other folders.
VIEWS ?= $(PCU_ROOT)/build/views
LANE_SIGNOFF ?= $(PCU_ROOT)/build/signoff/pcu_lane
TOP_SIGNOFF ?= $(PCU_ROOT)/build/signoff/pcu_top
VIEW_CORNERS = SS FF TT
VIEW_MODES = func shift mbist
VIEW_LIBS = slow typical fast
VIEWS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

LANE_VIEWS = $(VIEWS)/pcu_lane
LANE_VIEW_INPUTS = $(addprefix $(LANE_RESULTS)/,6_final.gds 6_final.odb 6_final.v pcu_lane.lef \
                     $(foreach lib,$(VIEW_LIBS),pcu_lane_$(lib).lib)) \
                   $(foreach corner,$(VIEW_CORNERS),$(LANE_SIGNOFF)/parasitics/$(corner).spef)
TOP_VIEWS = $(VIEWS)/pcu_top
TOP_VIEW_INPUTS = $(addprefix $(TOP_RESULTS)/,6_final.gds 6_final.odb 6_final.v) \
                  $(foreach corner,$(VIEW_CORNERS),$(TOP_SIGNOFF)/parasitics/$(corner).spef) \
                  $(LANE_RESULTS)/pcu_lane.lef $(foreach lib,$(VIEW_LIBS),$(LANE_RESULTS)/pcu_lane_$(lib).lib)
VIEWS_RUN = run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/views.tcl CORNERS='slow fast typical'

# Every file of $(1) that is missing or empty is named, then the step fails.
define views_inputs
	@missing=0; \
	for file in $(1); do \
	  if [ ! -s "$$file" ]; then echo "views: missing input $$file" >&2; missing=1; fi; \
	done; \
	exit $$missing
endef

# $(1): level, $(2): its views folder, $(3): its sign-off folder
define views_copy_spef
	for corner in $(VIEW_CORNERS); do \
	  cp $(3)/parasitics/$$corner.spef $(2)/$(1)_$$corner.spef || exit 1; \
	done
endef

define views_manifest
	cd $(1) && { \
	  echo "# file bytes sha256"; \
	  for file in $$(ls | grep -v '^MANIFEST'); do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	  done; \
	} > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	cat $(1)/MANIFEST
endef

# The SDC of each mode takes its own session, three at a time.
VIEW_SDC_LANE = $(addprefix views-lane-sdc-,$(VIEW_MODES))
VIEW_SDC_TOP = $(addprefix views-top-sdc-,$(VIEW_MODES))
VIEWS_SDC_MAKE = $(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) -j3 --output-sync=target

.PHONY: views views-lane views-top $(VIEW_SDC_LANE) $(VIEW_SDC_TOP)
views: views-lane views-top

views-lane:
	rm -rf $(LANE_VIEWS)
	$(call views_inputs,$(LANE_VIEW_INPUTS))
	mkdir -p $(LANE_VIEWS)
	cp $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS)/pcu_lane.gds
	cp $(LANE_RESULTS)/pcu_lane.lef $(LANE_VIEWS)/pcu_lane.lef
	for lib in $(VIEW_LIBS); do cp $(LANE_RESULTS)/pcu_lane_$$lib.lib $(LANE_VIEWS)/ || exit 1; done
	cp $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/pcu_lane.v
	$(call views_copy_spef,pcu_lane,$(LANE_VIEWS),$(LANE_SIGNOFF))
	$(LANE_ORFS) VIEWS_STEP=netlist VIEWS_ODB=$(LANE_RESULTS)/6_final.odb VIEWS_OUT=$(LANE_VIEWS) \
	  $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_netlist
	$(VIEWS_SDC_MAKE) $(VIEW_SDC_LANE)
	$(call views_manifest,$(LANE_VIEWS))

$(VIEW_SDC_LANE): views-lane-sdc-%:
	$(LANE_ORFS) VIEWS_STEP=sdc SIGNOFF_MODE=$* VIEWS_ODB=$(LANE_RESULTS)/6_final.odb VIEWS_OUT=$(LANE_VIEWS) \
	  $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_sdc_$*

# The top is timed with the lane's views from LANE_RESULTS, and the lane's
# LEF there must be the one in the top's database.
views-top:
	rm -rf $(TOP_VIEWS)
	$(call views_inputs,$(TOP_VIEW_INPUTS))
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/pcu_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/pcu_top.v
	$(call views_copy_spef,pcu_top,$(TOP_VIEWS),$(TOP_SIGNOFF))
	$(TOP_ORFS) LANE_RESULTS=$(LANE_RESULTS) VIEWS_STEP=netlist VIEWS_WRITE_LEF=1 VIEWS_LANE_LEF=$(LANE_RESULTS)/pcu_lane.lef \
	  VIEWS_ODB=$(TOP_RESULTS)/6_final.odb VIEWS_OUT=$(TOP_VIEWS) $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_netlist
	$(VIEWS_SDC_MAKE) $(VIEW_SDC_TOP)
	$(call views_manifest,$(TOP_VIEWS))

$(VIEW_SDC_TOP): views-top-sdc-%:
	$(TOP_ORFS) LANE_RESULTS=$(LANE_RESULTS) VIEWS_STEP=sdc SIGNOFF_MODE=$* VIEWS_ODB=$(TOP_RESULTS)/6_final.odb \
	  VIEWS_OUT=$(TOP_VIEWS) $(VIEWS_RUN) RUN_LOG_NAME_STEM=views_sdc_$*

# Placement pictures for the documents
IMAGE = timeout 600 xvfb-run -a openroad -no_init -exit $(PCU_ROOT)/flow/scripts/layout_image.tcl

images:
	mkdir -p $(PCU_ROOT)/runs/img
	rm -f $(PCU_ROOT)/runs/img/pcu_lane_place.png $(PCU_ROOT)/runs/img/pcu_top_place.png
	IMAGE_ODB=$(LANE_RESULTS)/3_place.odb IMAGE_PNG=$(PCU_ROOT)/runs/img/pcu_lane_place.png IMAGE_WIDTH=700 $(IMAGE)
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=$(PCU_ROOT)/runs/img/pcu_top_place.png IMAGE_WIDTH=1000 $(IMAGE)

images-route:
	mkdir -p $(PCU_ROOT)/runs/img
	rm -f $(PCU_ROOT)/runs/img/pcu_lane_route.png $(PCU_ROOT)/runs/img/pcu_top_route.png
	IMAGE_ROUTED=1 IMAGE_ODB=$(LANE_RESULTS)/6_final.odb IMAGE_PNG=$(PCU_ROOT)/runs/img/pcu_lane_route.png IMAGE_WIDTH=700 $(IMAGE)
	IMAGE_ROUTED=1 IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(PCU_ROOT)/runs/img/pcu_top_route.png IMAGE_WIDTH=1000 $(IMAGE)

# CI flow
# The lane runs through global placement in its own folder, and the top
# through its own on views of this lane. The cells of each level are then
# moved onto legal sites and nothing more, because the supply and keep-out
# checks fail on cells off their rows, and the flow's place check runs
# there. Each placed level then gets the floorplan check and sign-off's
# early check, and both run when the other fails. The flow holds three
# threads: three for the lane, one for each of its views, then two for the
# top beside one for the lane's checks.
SIGNOFF ?= signoff
CI_WORK = $(PCU_ROOT)/build/ci
CI_LANE_WORK = $(CI_WORK)/pcu_lane
CI_LANE_RESULTS = $(CI_LANE_WORK)/results/asap7/pcu_lane/base
CI_LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(PCU_ROOT)/flow/pcu_lane/config.mk WORK_HOME=$(CI_LANE_WORK)
CI_TOP_WORK = $(CI_WORK)/pcu_top
CI_TOP_RESULTS = $(CI_TOP_WORK)/results/asap7/pcu_top/base
CI_TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(PCU_ROOT)/flow/pcu_top/config.mk WORK_HOME=$(CI_TOP_WORK) \
              LANE_RESULTS=$(CI_LANE_RESULTS)
CI_LANE_VIEWS = ci-lane-view-slow ci-lane-view-typical ci-lane-view-fast

.PHONY: ci-flow ci-lane-place $(CI_LANE_VIEWS) ci-lane-checks ci-top-place ci-top-checks

ci-flow: ci-lane-checks ci-top-checks

# pcu_lane
ci-lane-place: FLOW_CORES = 3
ci-lane-place:
	$(CI_LANE_ORFS) SIGNOFF_MODE=all synth
	$(call check_sdc_names,$(CI_LANE_WORK)/logs/asap7/pcu_lane/base)
	$(CI_LANE_ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/lane_floorplan.py RUN_LOG_NAME_STEM=lane_floorplan
	$(CI_LANE_ORFS) SIGNOFF_MODE=all floorplan
	$(CI_LANE_ORFS) SIGNOFF_MODE=all 3_3_place_gp
	$(CI_LANE_ORFS) SIGNOFF_MODE=all run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/place_legalise.tcl \
	  RUN_LOG_NAME_STEM=3_3_place_gp_legal

$(CI_LANE_VIEWS): FLOW_CORES = 1
$(CI_LANE_VIEWS): ci-lane-view-%: ci-lane-place
	$(CI_LANE_ORFS) ABSTRACT_CORNER=$* ABSTRACT_STAGE=global SIGNOFF_MODE=func PCU_TIMING_VIEW=1 run \
	  RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/lane_abstract.tcl RUN_LOG_NAME_STEM=lane_abstract_$*

ci-lane-checks: $(CI_LANE_VIEWS)
	status=0; \
	timeout 600 openroad -python -exit $(PCU_ROOT)/scripts/check_floorplan.py --level pcu_lane \
	  --odb $(CI_LANE_RESULTS)/3_3_place_gp_legal.odb --config $(PCU_ROOT)/flow/pcu_lane/config.mk \
	  --work-home $(CI_LANE_WORK) || status=1; \
	cd $(PCU_ROOT) && $(SIGNOFF) run -j 1 signoff/pcu_lane.toml --early $(CI_LANE_RESULTS)/3_3_place_gp_legal.odb \
	  --out $(CI_WORK)/early_lane || status=1; \
	exit $$status

# pcu_top
ci-top-place: FLOW_CORES = 2
ci-top-place: $(CI_LANE_VIEWS)
	$(CI_TOP_ORFS) SIGNOFF_MODE=all synth
	$(call check_sdc_names,$(CI_TOP_WORK)/logs/asap7/pcu_top/base)
	$(CI_TOP_ORFS) run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/top_floorplan.py RUN_LOG_NAME_STEM=top_floorplan
	$(CI_TOP_ORFS) SIGNOFF_MODE=all floorplan
	$(CI_TOP_ORFS) SIGNOFF_MODE=all 3_3_place_gp
	$(CI_TOP_ORFS) SIGNOFF_MODE=all run RUN_SCRIPT=$(PCU_ROOT)/flow/scripts/place_legalise.tcl \
	  RUN_LOG_NAME_STEM=3_3_place_gp_legal

ci-top-checks: ci-top-place
	status=0; \
	timeout 600 openroad -python -exit $(PCU_ROOT)/scripts/check_floorplan.py --level pcu_top \
	  --odb $(CI_TOP_RESULTS)/3_3_place_gp_legal.odb --config $(PCU_ROOT)/flow/pcu_top/config.mk \
	  --work-home $(CI_TOP_WORK) || status=1; \
	cd $(PCU_ROOT) && $(SIGNOFF) run -j 2 signoff/pcu_top.toml -D lane_views=$(CI_LANE_RESULTS) \
	  --early $(CI_TOP_RESULTS)/3_3_place_gp_legal.odb --out $(CI_WORK)/early_top || status=1; \
	exit $$status
