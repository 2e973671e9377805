proc result { passed item text } {
  puts [format "%-5s %s: %s" [expr { $passed ? "PASS" : "FAIL" }] $item $text]
}

proc box_list { boxes } {
  set shapes {}
  foreach box $boxes {
    if { [$box isVia] } {
      lappend shapes [list via [[$box getTechVia] getName] [$box xMin] [$box yMin]]
    } else {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die_um [expr { [$die dx] / 1000.0 }] [expr { [$die dy] / 1000.0 }]"

read_lef -library $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster iqc]
if { $master eq "NULL" } {
  result 0 lef "no macro iqc"
  exit 1
}

# SIZE
set width [$master getWidth]
set height [$master getHeight]
result [expr { $width == [$die dx] && $height == [$die dy] }] lef_size \
  "[expr { $width / 1000.0 }] x [expr { $height / 1000.0 }] um, die [expr { [$die dx] / 1000.0 }] x [expr { [$die dy] / 1000.0 }] um"

# SIGNAL PINS
# Every port has a pin of its name with the database's shapes, and no pin
# is left over.
set signals 0
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signals
  set expected {}
  foreach bpin [$bterm getBPins] {
    lappend expected {*}[box_list [$bpin getBoxes]]
  }
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    lappend wrong "$name missing"
    continue
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    lappend found {*}[box_list [$mpin getGeometry]]
  }
  if { [lsort $found] ne [lsort $expected] } {
    lappend wrong "$name shapes"
  }
  foreach shape $found {
    dict incr layers [lindex $shape 0]
  }
}
set pins [llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]]
result [expr { $wrong eq {} && $pins == $signals }] lef_pins \
  "$pins signal pins for $signals ports, on [join [lmap {layer count} $layers { string cat "$layer ($count)" }] {, }][expr { $wrong eq {} ? "" : ", wrong: [lrange $wrong 0 9]" }]"

# SUPPLY PINS
# Each supply pin holds exactly its net's M9 straps.
foreach {net type} {VDD POWER VSS GROUND} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend straps [list M9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set mterm [$master findMTerm $net]
  set found {}
  if { $mterm ne "NULL" } {
    foreach mpin [$mterm getMPins] {
      lappend found {*}[box_list [$mpin getGeometry]]
    }
  }
  set passed [expr { $mterm ne "NULL" && [$mterm getSigType] eq $type && [llength $straps] > 0
    && [lsort $found] eq [lsort $straps] }]
  result $passed lef_supply_$net "[llength $found] M9 shapes, [llength $straps] M9 straps in the database"
}

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height } {
    lappend blocked $layer
  }
}
set blocked [lsort -unique $blocked]
set obstructed [lsort -unique [box_list [$master getObstructions]]]
set obstructed [lsort -unique [lmap shape $obstructed { lindex $shape 0 }]]
set expected {M1 M2 M3 M4 M5 M6 M7 M8}
result [expr { $obstructed eq $expected && $blocked eq $expected }] lef_obstructions \
  "blocked over the die: [join $blocked { }]"
