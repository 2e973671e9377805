source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(VIEWS_CORNER)
set folder $::env(VIEWS_FOLDER)
set side $::env(VIEWS_SIDE)
suppress_msg 1212

# DESIGN
# The flat side reads the netlist and the parasitics with the standard cells.
# The model side reads only the corner's Liberty views, the model for max
# and its copy with the shortest clock-to-output for min, under a top level
# that holds one instance of it.
if { $side eq "flat" } {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_verilog $folder/iqc.v
  link_design iqc
  read_spef $folder/iqc.spef

  # A driver may go without parasitics only where its net has no load, as
  # at the register files' unused read bits and the clock tree's dummy loads.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    error "the parasitic annotation report could not be read"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      error "unannotated driver $name not found"
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      if { $net eq "NULL" } {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
      if { [llength $loads] + [llength $outputs] > 0 } {
        lappend loaded $name
      }
    }
  }
} else {
  read_liberty -max $folder/iqc_$corner.lib
  read_liberty -min $folder/iqc_${corner}_min.lib
  set file [open $folder/iqc.v]
  set header [read $file 100000]
  close $file
  set names {}
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $header] {
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(VIEWS_WORK)/iqc_top_$corner.v
  set file [open $wrapper w]
  puts $file "module iqc_top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  iqc u_iqc ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design iqc_top
}
read_sdc [file join [file dirname [info script]] port_probe.sdc]

# PORT SLACKS
# The worst setup and hold slack of the paths from each input and to each
# output, in ps, or "none" where no path is timed.
proc worst_slack { direction port delay } {
  set option [expr { $direction eq "input" ? "-from" : "-to" }]
  set worst ""
  foreach path_end [find_timing_paths $option $port -path_delay $delay -group_path_count 1] {
    set slack [expr { [$path_end slack] * 1e12 }]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    return none
  }
  return [format %.3f $worst]
}

set slacks [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $name in {clk hclk} || $direction ni {input output} } {
    continue
  }
  dict set slacks $name [list $direction [worst_slack $direction $port max] [worst_slack $direction $port min]]
}
set file [open $::env(VIEWS_WORK)/ports_${side}_$corner.tsv w]
dict for {name values} $slacks {
  puts $file [join [list $name {*}$values] \t]
}
close $file
if { $side eq "flat" } {
  puts [format "%-5s %s: %s" [expr { $loaded eq {} ? "PASS" : "FAIL" }] spef_$corner \
    "netlist linked, $unannotated drivers without parasitics, [expr { $loaded eq {} ? "none with loads" : "with loads at [join [lrange $loaded 0 4] { }]" }]"]
}

# COMPARISON
# The model side holds its slacks against the flat ones. Setup and hold
# arcs of the inputs must match within 2 ps. At an output the model's slack
# may be up to 2 ps worse than the flat one but never better, because a max
# view shorter than the netlist, or a min view longer, leaves the top's
# setup or hold optimistic. Both sides are rounded to 0.001 ps.
if { $side eq "model" } {
  proc result { passed item text } {
    puts [format "%-5s %s: %s" [expr { $passed ? "PASS" : "FAIL" }] $item $text]
  }

  set ports [lsort [dict keys $slacks]]
  set file [open $::env(VIEWS_WORK)/ports_flat_$corner.tsv]
  set flat [dict create]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name direction setup hold
    dict set flat $name [list $direction $setup $hold]
  }
  close $file
  set library_pins [lmap pin [get_lib_pins iqc_$corner/iqc/*] { get_name $pin }]
  set model_pins {}
  foreach name $library_pins {
    if { "$name\[0\]" ni $library_pins } {
      lappend model_pins $name
    }
  }
  set model_pins [lsort $model_pins]
  result [expr { [lsort [dict keys $flat]] eq $ports && [lsort [concat $ports clk hclk]] eq $model_pins }] liberty_${corner}_ports \
    "[llength $model_pins] signal pins in the model, [expr { [dict size $flat] + 2 }] ports in the netlist"

  set bounds [dict create input,setup {-2.0 2.0} input,hold {-2.0 2.0} \
    output,setup {-2.0 0.001} output,hold {-2.0 0.001}]
  set lowest [dict create]
  set highest [dict create]
  set missing {}
  foreach name $ports {
    if { ![dict exists $flat $name] } {
      continue
    }
    lassign [dict get $slacks $name] direction model_setup model_hold
    lassign [dict get $flat $name] - flat_setup flat_hold
    foreach check {setup hold} model [list $model_setup $model_hold] reference [list $flat_setup $flat_hold] {
      if { $model eq "none" || $reference eq "none" } {
        if { $model ne $reference } {
          lappend missing "$name $check"
        }
        continue
      }
      set difference [expr { round(($model - $reference) * 1000) / 1000.0 }]
      set key $direction,$check
      if { ![dict exists $lowest $key] || $difference < [lindex [dict get $lowest $key] 0] } {
        dict set lowest $key [list $difference $name]
      }
      if { ![dict exists $highest $key] || $difference > [lindex [dict get $highest $key] 0] } {
        dict set highest $key [list $difference $name]
      }
    }
  }
  result [expr { $missing eq {} }] liberty_${corner}_arcs \
    "[expr { $missing eq {} ? "every timed port has its arc" : "model and netlist differ at [lrange $missing 0 9]" }]"
  dict for {key bound} $bounds {
    lassign [split $key ,] direction check
    if { ![dict exists $lowest $key] } {
      result 0 liberty_${corner}_${direction}_$check "no $direction has a $check path"
      continue
    }
    lassign $bound low high
    lassign [dict get $lowest $key] low_difference low_name
    lassign [dict get $highest $key] high_difference high_name
    result [expr { $low_difference >= $low && $high_difference <= $high }] liberty_${corner}_${direction}_$check \
      "model minus flat slack [format %+.3f $low_difference] ps ($low_name) to [format %+.3f $high_difference] ps ($high_name), allowed $low to $high ps"
  }

  # Sample ports of each interface
  set table [open $::env(VIEWS_WORK)/ports_table_$corner.txt w]
  foreach name {in_valid in_a_i[0] in_b_q[7] hsel haddr[0] hwdata[31] out_valid out_a_i[0] out_b_q[11] hrdata[0] hreadyout} {
    lassign [dict get $slacks $name] direction model_setup model_hold
    lassign [dict get $flat $name] - flat_setup flat_hold
    puts $table [format "%-12s %-7s %-3s %10s %10s %10s %10s" $name $direction $corner \
      $model_setup $flat_setup $model_hold $flat_hold]
  }
  close $table
}
