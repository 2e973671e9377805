read_db $::env(IQC_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GCELL GRID
# The global router leaves its gcell grid in the database, with the track
# capacity of every gcell and layer and the usage that it routed there. The
# usage includes the capacity taken by blockages and layer adjustments, so a
# gcell overflows where its usage exceeds its capacity.
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  error "$::env(IQC_ODB) holds no gcell grid, so it was not globally routed"
}
set edges_x [$grid getGridX]
set edges_y [$grid getGridY]
set die [$block getDieArea]
lappend edges_x [$die xMax]
lappend edges_y [$die yMax]

set middle_x [expr { [llength $edges_x] / 2 }]
set middle_y [expr { [llength $edges_y] / 2 }]
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$grid getCapacity $layer $middle_x $middle_y] > 0 } {
    lappend layers $layer
  }
}
if { [llength $layers] == 0 } {
  error "the gcell grid of $::env(IQC_ODB) has no routing capacity on any layer"
}

set cells [file rootname $::env(IQC_PNG)].gcells
set out [open $cells w]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach layer $layers {
  puts $out "layer [$layer getName] [$layer getDirection]"
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Each line holds a gcell's box, then capacity and usage by layer.
set used 0
for { set y 0 } { $y < [llength $edges_y] - 1 } { incr y } {
  set y_min [lindex $edges_y $y]
  set y_max [lindex $edges_y [expr { $y + 1 }]]
  for { set x 0 } { $x < [llength $edges_x] - 1 } { incr x } {
    set line "gcell [lindex $edges_x $x] $y_min [lindex $edges_x [expr { $x + 1 }]] $y_max"
    foreach layer $layers {
      set usage [$grid getUsage $layer $x $y]
      set used [expr { $used + $usage }]
      append line " [$grid getCapacity $layer $x $y] $usage"
    }
    puts $out $line
  }
}
close $out
if { $used == 0 } {
  file delete $cells
  error "the gcell grid of $::env(IQC_ODB) holds no usage"
}

file delete -force $::env(IQC_PNG) $::env(IQC_REPORT)
set source [string map [list $::env(IQC_ROOT)/ ""] $::env(IQC_ODB)]
set failed [catch {
  exec klayout -zz -r $::env(IQC_ROOT)/scripts/congestion_map.py -rd cells=$cells \
    -rd png=$::env(IQC_PNG) -rd report=$::env(IQC_REPORT) -rd source=$source
} message]
file delete $cells
if { $failed } {
  error $message
}
foreach output [list $::env(IQC_PNG) $::env(IQC_REPORT)] {
  if { ![file exists $output] || [file size $output] == 0 } {
    error "the congestion map did not write $output"
  }
}
