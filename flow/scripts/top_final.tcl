source [file dirname [info script]]/top_common.tcl

open_top_stage patch_eco
set block [ord::get_db_block]

# views of the routed top
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(TOP_DIR)/final.odb
write_def $::env(TOP_DIR)/final.def

set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TOP_DIR)/final.v

# parasitics
# The timer takes the extracted parasitics from the SPEF. It is read before
# the constraints, so that the mean clock arrival that sets the port budgets'
# reference is taken on extracted wires as in the ECO and in sign-off (on
# placement estimates it read 10 ps later in clean build 1), and again after
# them so that their port loads count.
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(TOP_DIR)/final.spef

# The report reads the signed-off constraints alone. The repair stages'
# 150 ps slew target would count as violations here (58 pins in clean
# build 2, up to 158 ps), where the limit is the library's 320 ps.
set ::clock_tree_built 1
read_spef $::env(TOP_DIR)/final.spef
read_constraints constraints/top/func.sdc
read_spef $::env(TOP_DIR)/final.spef
report_stage_timing final "propagated clocks, extracted parasitics"
