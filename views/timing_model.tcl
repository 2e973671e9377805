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
set file [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $file $text
close $file
file delete $::env(VIEWS_LIBERTY).raw

# SHORTEST CLOCK-TO-OUTPUT
# write_timing_model keeps only the longest path to each output, which a
# top would then take for hold as well. The min view shifts each output's
# delay tables by the spread between the shortest and the longest path,
# measured as the model was written: nominal delays and no port load.
unset_timing_derate
set_load 0 [all_outputs]
set spreads [dict create]
foreach port [get_ports -quiet * -filter "direction == output"] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set arrivals {}
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
      if { $path_end ne "" } {
        lappend arrivals [expr { [[$path_end path] arrival] * 1e12 }]
      }
    }
    if { [llength $arrivals] == 2 } {
      dict set spreads $name $edge [expr { [lindex $arrivals 1] - [lindex $arrivals 0] }]
    }
  }
}

set min_text $text
set table_pattern {cell_%s\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([^"]*)"}
regsub {library \(iqc_[A-Z]+\)} $min_text "library (iqc_${corner}_min)" min_text
dict for {name edges} $spreads {
  set start [string first "pin(\"$name\")" $min_text]
  set end [string first "pin(" $min_text [expr { $start + 1 }]]
  if { $end < 0 } {
    set end [string length $min_text]
  }
  set block [string range $min_text $start [expr { $end - 1 }]]
  dict for {edge spread} $edges {
    if { ![regexp -indices [format $table_pattern $edge] $block -> values] } {
      error "no cell_$edge table at $name"
    }
    set shifted [join [lmap value [split [string range $block {*}$values] ,] { format %.5f [expr { $value + $spread }] }] ,]
    set block [string replace $block {*}$values $shifted]
  }
  set min_text [string replace $min_text $start [expr { $end - 1 }] $block]
}
set file [open [file rootname $::env(VIEWS_LIBERTY)]_min.lib w]
puts -nonewline $file $min_text
close $file
