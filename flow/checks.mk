# Own sign-off checks, included by the project Makefile

CHECK_LANE = build/pcu_lane/results/asap7/pcu_lane/base
CHECK_TOP = build/pcu_top/results/asap7/pcu_top/base

# The flow's final netlists and parasitics by default. PLACED=1 takes the
# placed databases instead, with estimated parasitics and ideal clocks,
# and those figures are no sign-off figures. Other inputs, such as the
# netlist and SPEF that signoff writes, go in through the scripts' options.
ifeq ($(PLACED),1)
CHECK_LAYOUT = --lane $(CHECK_LANE)/3_place.odb --top $(CHECK_TOP)/3_place.odb --estimate --ideal-clocks
CHECK_NETLISTS = --lane $(CHECK_LANE)/3_place.odb --top $(CHECK_TOP)/3_place.odb
CHECK_DATABASES = $(CHECK_NETLISTS)
else
CHECK_LAYOUT = --lane $(CHECK_LANE)/6_final.v --top $(CHECK_TOP)/6_final.v \
               --lane-spef $(CHECK_LANE)/6_final.spef --top-spef $(CHECK_TOP)/6_final.spef
CHECK_NETLISTS = --lane $(CHECK_LANE)/6_final.v --top $(CHECK_TOP)/6_final.v
CHECK_DATABASES = --lane $(CHECK_LANE)/6_final.odb --top $(CHECK_TOP)/6_final.odb
endif

CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks flat-timing slvt-share idle-power reset-xcheck mbist-netlist sram-paths boundary-slack

# Every check runs, three at a time, and the target fails if any of them
# failed.
own-checks:
	$(MAKE) --no-print-directory -k -j3 -f $(CHECK_MAKEFILE) slvt-share reset-xcheck flat-timing idle-power mbist-netlist PLACED=$(PLACED)

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(CHECK_LAYOUT)

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(CHECK_DATABASES)

# The lane's typical view loads the top's nets at the lane pins.
idle-power:
	$(PYTHON) scripts/idle_power.py $(CHECK_LAYOUT) --lane-lib $(CHECK_LANE)/pcu_lane_typical.lib

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py $(CHECK_NETLISTS)

mbist-netlist:
	$(PYTHON) scripts/mbist_netlist_sim.py $(CHECK_NETLISTS)

# MBIST connection map in doc/, traced from the final netlists, and the
# committed map checked against them. MBIST_RUN names the run on the page.
.PHONY: mbist-map mbist-map-check
mbist-map:
	$(PYTHON) scripts/mbist_map.py --lane $(CHECK_LANE)/6_final.v --top $(CHECK_TOP)/6_final.v \
	  $(if $(MBIST_RUN),--run '$(MBIST_RUN)')

mbist-map-check:
	$(PYTHON) scripts/mbist_map.py --check --lane $(CHECK_LANE)/6_final.v --top $(CHECK_TOP)/6_final.v

# The bank macros' read and write paths, timed on the lane's sign-off
# extraction, so PLACED does not apply. Writes doc/sram_paths.rst.
SRAM_PARASITICS = build/signoff/pcu_lane/parasitics

sram-paths:
	$(PYTHON) scripts/sram_paths.py --lane $(CHECK_LANE)/6_final.v \
	    --ss-spef $(SRAM_PARASITICS)/SS.spef --ff-spef $(SRAM_PARASITICS)/FF.spef

# Slack on both sides of the lane boundary, on the parasitics that each
# level's sign-off extracted, so it runs after both sign-off runs and not
# on placed databases. It writes the table that doc/budgets.rst includes.
BOUNDARY_RUN ?= build/ at $(shell git rev-parse --short HEAD)
boundary-slack:
	$(PYTHON) scripts/boundary_slack.py --lane $(CHECK_LANE)/6_final.v --lane-views $(CHECK_LANE) \
	  --lane-signoff build/signoff/pcu_lane --top $(CHECK_TOP)/6_final.v --top-signoff build/signoff/pcu_top \
	  --table doc/boundary_slack.rst --run "$(BOUNDARY_RUN)"
