set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(IQC_CORNER)
set library_folder /opt/orfs/flow/platforms/asap7/lib/NLDM

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach kind {AO INVBUF OA SIMPLE SEQ} {
    set views [glob -nocomplain $library_folder/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_2*.lib*]
    if { $views eq {} } {
      puts "no $kind $vt view at $corner"
      exit 1
    }
    read_liberty [lindex [lsort $views] 0]
  }
}
read_liberty $library_folder/fakeregfile_32x46.lib

# DESIGN
foreach path [list $::env(IQC_ODB) $::env(IQC_SPEF)] {
  if { ![file exists $path] } {
    puts "$path does not exist"
    exit 1
  }
}
read_db $::env(IQC_ODB)
read_spef $::env(IQC_SPEF)
set ::clock_tree_built 1
read_sdc [file join $root constraints iqc_func.sdc]

# ARRIVALS
# Late arrivals carry the SDC's 5% late derate, as in the skew target.
proc arrivals { pins } {
  set late {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]]
}

foreach clock {clk hclk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] eq "BLOCK" } {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  if { $flops eq {} } {
    puts "no $clock flops"
    exit 1
  }
  lassign [arrivals $flops] earliest latest mean
  puts [format "%s %-5s mean_arrival_ps %.1f  flops_ps %.1f to %.1f  skew_ps %.1f  port_budget_reference_ps %.1f" \
    $corner $clock $mean $earliest $latest [expr { $latest - $earliest }] \
    [mean_clock_arrival $clock]]
  if { $macros ne {} } {
    lassign [arrivals $macros] earliest latest mean
    puts [format "%s %-5s macros_ps %.1f to %.1f" $corner $clock $earliest $latest]
  }
}
