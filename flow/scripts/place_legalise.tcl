# Global placement on legal sites, for CI's checks

# Global placement leaves cells off their rows and inside the macro halos,
# where the supply and keep-out checks fail on them. Each cell only moves to
# the nearest legal site here, without the flow's resizing and wire-length
# improvement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

detailed_placement
check_placement -verbose

source $::env(PCU_ROOT)/flow/scripts/place_check.tcl
write_db $::env(RESULTS_DIR)/3_3_place_gp_legal.odb
