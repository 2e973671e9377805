read_db $::env(IQC_ODB)
set block [ord::get_db_block]

# HOLD CELLS
# Repair names its cells hold*. Each is followed through any further hold
# cells to the pins that it serves.
proc served_pins { inst } {
  set pins {}
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [string match hold* [[$iterm getInst] getName]] } {
      lappend pins {*}[served_pins [$iterm getInst]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

set classes [dict create]
set masters [dict create]
set count 0
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  incr count
  dict incr masters [[$inst getMaster] getName]
  set kinds {}
  foreach iterm [served_pins $inst] {
    set master [[$iterm getInst] getMaster]
    set pin [regsub {\[.*} [[$iterm getMTerm] getName] ""]
    if { [$master getType] eq "BLOCK" } {
      lappend kinds "macro $pin"
    } elseif { [regexp {^(SDF|DFF)} [$master getName]] } {
      lappend kinds "flop $pin"
    } else {
      lappend kinds "logic"
    }
  }
  dict incr classes [join [lsort -unique $kinds] ", "]
}

# REPORT
puts "hold cells: $count"
foreach {class number} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "%6d  %s" $number $class]
}
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts [format "%6d  %s" $number $master]
}
