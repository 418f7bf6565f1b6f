source flow/load.tcl
source flow/opens.tcl
load_design $level_dir/$::env(FINAL_SOURCE).odb

# OPEN NETS
# The ECO session and the metal edits change the routed database, so its
# wires are traced again.
set opens [check_routed_opens]
if {[llength $opens]} {
  error "[llength $opens] nets open in $::env(FINAL_SOURCE).odb"
}

# FILL
# Fill goes in after routing, so only fillers are used: decap cells carry
# first-metal shapes that can break spacing to the wires already there. Each
# Vt has its own fillers, since a filler takes its neighbours' implant.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# HAND-OFF VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/6_final.spef
foreach corner $::env(CORNERS) {
  if {[llength $::env(CORNERS)] > 1} {
    read_spef -corner $corner $level_dir/6_final.spef
  } else {
    read_spef $level_dir/6_final.spef
  }
}

# The constraints are read on the extracted wires, as sign-off reads them.
set ::clock_tree_built 1
read_constraints $::env(SDC)
write_sdc -no_timestamp $level_dir/6_final.sdc

# REPORTS
report_stage 6_final
sta::redirect_file_begin $level_dir/reports/6_final_hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# LAYOUT
exec klayout -zz -r flow/gds.py -rd design=$::env(DESIGN) \
  -rd def_file=$level_dir/6_final.def \
  -rd "lef_files=[concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]" \
  -rd "gds_files=[concat $::env(CELL_GDS) $::env(BLOCK_GDS)]" \
  -rd layer_technology=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd allow_empty=$::env(GDS_ALLOW_EMPTY) \
  -rd out_file=$level_dir/6_final.gds >@ stdout 2>@ stderr
exec klayout -zz -r flow/image.py -rd def_file=$level_dir/6_final.def \
  -rd "lef_files=[concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]" \
  -rd layer_properties=$::env(PLATFORM_DIR)/KLayout/asap7.lyp \
  -rd image=$level_dir/6_final.png -rd width=1200 >@ stdout 2>@ stderr
