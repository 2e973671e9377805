source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IQC_ODB)
set ::clock_tree_built 1
read_sdc $::env(IQC_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
# The placement estimate, or the routed layout's SPEF in IQC_SPEF.
if { [info exists ::env(IQC_SPEF)] } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(IQC_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# PINS NEAR THEIR LIMIT
# A design limit of IQC_SLEW_FLOOR ps lists every pin above it, with its
# slew, so two timings of one layout can be compared pin by pin.
set_max_transition $::env(IQC_SLEW_FLOOR) [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators
set text [utl::redirectStringEnd]
set report [open $::env(IQC_OUT) w]
puts -nonewline $report $text
close $report
