read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF).raw

# OBSTRUCTIONS
# The signal layers and the M8 straps are blocked over the whole block. The
# implant layers are dropped, and M9 holds only the supply pins, where the
# top's grid joins the block.
set blocked {M1 M2 M3 M4 M5 M6 M7 M8}
set file [open $::env(VIEWS_LEF).raw]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set keep 1
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
    set keep 1
  } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
    set keep [expr { $layer in $blocked }]
  }
  if { $keep } {
    lappend kept $line
  }
}
set file [open $::env(VIEWS_LEF) w]
puts -nonewline $file [join $kept \n]
close $file
file delete $::env(VIEWS_LEF).raw
