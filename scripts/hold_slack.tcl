source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IQC_ODB)
set ::clock_tree_built 1
read_sdc $::env(IQC_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# HOLD CELLS
# With IQC_WITHOUT_HOLD_CELLS set, the repair's cells are taken out first, to
# show what the repair found.
if { [info exists ::env(IQC_WITHOUT_HOLD_CELLS)] } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match hold* [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  if { $names eq {} } {
    puts "no hold cells to take out"
    exit 1
  }
  remove_buffers {*}$names
}

# PARASITICS
# The placement estimate, or the SPEF of each corner in IQC_SPEF_SLOW and
# IQC_SPEF_FAST.
if { [info exists ::env(IQC_SPEF_FAST)] } {
  read_spef -corner fast $::env(IQC_SPEF_FAST)
  read_spef -corner slow $::env(IQC_SPEF_SLOW)
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
# Every endpoint within 40 ps of a hold miss, by corner, in ps.
set report [open $::env(IQC_OUT) w]
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 40] {
    puts $report "$corner [format %.2f [expr { [$path_end slack] * 1e12 }]] [get_full_name [$path_end pin]]"
  }
}
close $report
