source flow/load.tcl
source flow/scan.tcl
load_design $level_dir/2_floorplan.odb
read_constraints $::env(SDC)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$::env(PLACE_ARGS)

# SCAN CHAINS
foreach domain $::env(SCAN_CHAINS) {
  lassign [split $domain :] clock chains
  stitch_scan_chains $clock [split $chains ,] $::env(SCAN_CHAIN_LENGTH) $::env(SCAN_BAND)
}

# PORT BUFFERS
# buffer_ports leaves out the inputs under case analysis, so they get their
# buffers one by one.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach port [get_ports $::env(TEST_INPUTS)] {
  set name [get_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
    -buffer_name [string map {[ _ ] {}} $name]_buffer
}

# REPAIR
repair_design
repair_timing -setup -setup_margin 5 -max_utilization 70
check_constraints

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage 3_place
write_db $level_dir/3_place.odb
write_def $level_dir/3_place.def
exec klayout -zz -r flow/image.py -rd def_file=$level_dir/3_place.def \
  -rd "lef_files=[concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]" \
  -rd layer_properties=$::env(PLATFORM_DIR)/KLayout/asap7.lyp \
  -rd image=$level_dir/3_place.png -rd width=1200 >@ stdout 2>@ stderr
