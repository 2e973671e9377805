source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(VIEWS_CORNER)

# LIBRARIES AND LAYOUT
# One corner alone is loaded. With several, write_timing_model gives every
# corner's view the slow clock-to-output.
suppress_message STA 1212
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The functional mode is read without its port drivers, because
# write_timing_model counts the clock port's driving cell into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# MODEL
write_timing_model -library_name iqc_$corner -cell_name iqc $::env(VIEWS_LIBERTY).raw

# SUPPLY PINS
# The database's supply ports come out as plain inputs. They become pg_pin
# groups, so that the model's signal pins are exactly the netlist's ports.
set file [open $::env(VIEWS_LIBERTY).raw]
set text [read $file]
close $file
if { ![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage] } {
  error "the model has no nom_voltage"
}
set supplies [dict create VDD [list primary_power $voltage] VSS [list primary_ground 0.0]]
set maps ""
dict for {name supply} $supplies {
  lassign $supply type level
  set pin_pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg_pin "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}"
  if { [regsub $pin_pattern $text $pg_pin text] != 1 } {
    error "the model has no supply pin $name"
  }
  append maps "  voltage_map ($name, $level);\n"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text

# CLOCK TO OUTPUT
# write_timing_model takes each output's arrival with the constraints' port
# load still inside the reduced parasitics and adds its table's own load
# dependence on top, so its tables read the load twice (10 ps at SS). It also
# keeps only the longest path. Both views take their output tables from the
# netlist instead, with nominal delays: the max view the latest arrival and
# slew at the port at each load of the table, the min view the earliest.
# OpenSTA reduces a net's parasitics once, with the port load of that moment,
# so the parasitics are read again after every change of load.
unset_timing_derate
set outputs [dict create]
foreach port [get_ports -quiet * -filter "direction == output"] {
  set name [get_full_name $port]
  set start [string first "pin(\"$name\")" $text]
  set end [string first "pin(" $text [expr { $start + 1 }]]
  if { $end < 0 } {
    set end [string length $text]
  }
  set block [string range $text $start [expr { $end - 1 }]]
  set arcs [regexp -all {timing\(\)} $block]
  if { $arcs == 0 } {
    continue
  }
  if { $arcs != 1 || ![regexp {capacitance : ([0-9.]+);} $block -> capacitance]
       || ![regexp {cell_rise\([^)]*\) \{\s*index_1\("([^"]*)"\)} $block -> index] } {
    error "the model's output $name has no single clocked arc with a load table"
  }
  set budget [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  dict set outputs $name [list $capacitance [lmap load [split $index ,] { string trim $load }] $budget]
}
if { [dict size $outputs] == 0 } {
  error "the model has no clocked output"
}

# The constraints' own port load is measured after the table's loads.
set steps [expr { [llength [lindex [dict values $outputs] 0 1]] + 1 }]
set measured [dict create]
for {set step 0} {$step < $steps} {incr step} {
  dict for {name output} $outputs {
    lassign $output capacitance loads budget
    if { [llength $loads] + 1 != $steps } {
      error "the model's output tables differ in length"
    }
    set load [lindex [concat $loads [expr { $capacitance + $budget }]] $step]
    set_load [expr { max(0.0, $load - $capacitance) }] [get_ports $name]
  }
  read_spef $::env(VIEWS_SPEF)
  dict for {name output} $outputs {
    set pin [sta::find_pin $name]
    foreach edge {rise fall} {
      foreach delay {max min} {
        foreach quantity {arrival slew} {
          set value [get_property $pin ${quantity}_${delay}_$edge]
          if { ![string is double -strict $value] } {
            error "no $delay $edge $quantity at $name"
          }
          dict lappend measured $name,$edge,$delay,$quantity $value
        }
      }
    }
  }
}

# Loads below the port's own net are never read. Their entries continue the
# line through the port's own load and the next load of the table.
proc table_values { loads capacitance values } {
  set next [expr { [lsearch -real -bisect $loads $capacitance] + 1 }]
  if { $next >= [llength $loads] } {
    error "the port's own load $capacitance is beyond the table"
  }
  set base [lindex $values 0]
  set slope [expr { ([lindex $values $next] - $base) / ([lindex $loads $next] - $capacitance) }]
  set result {}
  foreach load $loads value $values {
    if { $load <= $capacitance } {
      set value [expr { $base + ($load - $capacitance) * $slope }]
    }
    lappend result $value
  }
  return $result
}

proc interpolate { loads values load } {
  set segment [expr { min(max([lsearch -real -bisect $loads $load], 0), [llength $loads] - 2) }]
  lassign [lrange $loads $segment [expr { $segment + 1 }]] low high
  lassign [lrange $values $segment [expr { $segment + 1 }]] low_value high_value
  return [expr { $low_value + ($load - $low) * ($high_value - $low_value) / ($high - $low) }]
}

# VIEWS
# A top reads the tables by linear interpolation, which falls short of the
# netlist's arrival where it curves. Each view is moved by what the
# interpolation misses at the constraints' port load, the max view up and
# the min view down, so that at that load neither is optimistic.
set min_text $text
regsub {library \(iqc_[A-Z]+\)} $min_text "library (iqc_${corner}_min)" min_text
set table_pattern {%s\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([^"]*)"}
set corrections [dict create max {} min {}]
foreach delay {max min} {
  set view [expr { $delay eq "max" ? $text : $min_text }]
  dict for {name output} $outputs {
    lassign $output capacitance loads budget
    set start [string first "pin(\"$name\")" $view]
    set end [string first "pin(" $view [expr { $start + 1 }]]
    if { $end < 0 } {
      set end [string length $view]
    }
    set block [string range $view $start [expr { $end - 1 }]]
    foreach edge {rise fall} {
      set arrivals [dict get $measured $name,$edge,$delay,arrival]
      set netlist [lindex $arrivals end]
      set arrivals [lrange $arrivals 0 end-1]
      set read [lrange $arrivals [lsearch -real -bisect $loads $capacitance] end]
      if { [llength $read] > 1 && [lsort -real -unique $read] ne $read } {
        error "the $delay $edge arrival at $name does not rise with the load: $arrivals"
      }
      set arrivals [table_values $loads $capacitance $arrivals]
      set miss [expr { $netlist - [interpolate $loads $arrivals [expr { $capacitance + $budget }]] }]
      set shift [expr { $delay eq "max" ? max($miss, 0.0) : min($miss, 0.0) }]
      dict lappend corrections $delay $shift
      set slews [table_values $loads $capacitance [lrange [dict get $measured $name,$edge,$delay,slew] 0 end-1]]
      foreach table [list cell_$edge ${edge}_transition] values [list [lmap value $arrivals { expr { $value + $shift } }] $slews] {
        if { ![regexp -indices [format $table_pattern $table] $block -> range] } {
          error "no $table table at $name"
        }
        set block [string replace $block {*}$range [join [lmap value $values { format %.5f $value }] ,]]
      }
    }
    set view [string replace $view $start [expr { $end - 1 }] $block]
  }
  if { $delay eq "max" } {
    set text $view
  } else {
    set min_text $view
  }
}
puts [format "clock to output: %d outputs, max view raised by up to %.3f ps, min view lowered by up to %.3f ps" \
  [dict size $outputs] [tcl::mathfunc::max {*}[dict get $corrections max]] \
  [expr { abs([tcl::mathfunc::min {*}[dict get $corrections min]]) }]]

set file [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $file $text
close $file
set file [open [file rootname $::env(VIEWS_LIBERTY)]_min.lib w]
puts -nonewline $file $min_text
close $file
file delete $::env(VIEWS_LIBERTY).raw
