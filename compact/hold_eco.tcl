source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(IQC_FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# ROUTED TIMING
# Each corner reads the routed stage report's extraction on its own. The
# database is not extracted here, because extraction reorders the wires it
# reads and the stream-out then drops their short end segments. A swap
# between threshold flavours of one cell keeps every pin and wire, so the
# extraction stays valid.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(IQC_HOLD_ECO_SPEF)
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc ps { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}

proc hold_slack { pin } {
  global slow fast
  set worst 1.0
  foreach scene [list $slow $fast] {
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene] 0]
    if { $path_end ne "" } {
      set worst [expr { min($worst, [$path_end slack]) }]
    }
  }
  return $worst
}

# SHORT ENDPOINTS
# Every endpoint under the hold margin at either corner. The cells of its
# worst path are read out at once, in order from the path's start to the
# endpoint, because the timer frees its paths at the next search. The timer
# lists a path's pins from the endpoint back, so the list is reversed.
# The search takes its bound in the constraints' unit (ps), and a path's
# slack comes back in seconds.
set hold_margin [expr { $::env(IQC_HOLD_ECO_MARGIN) * 1e-12 }]
set setup_guard $::env(IQC_HOLD_ECO_SETUP_GUARD)
set endpoints [dict create]
foreach scene [list $slow $fast] {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $::env(IQC_HOLD_ECO_MARGIN)] {
    set name [get_full_name [$path_end pin]]
    if { [dict exists $endpoints $name] } {
      continue
    }
    set cells {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set inst [get_cells -quiet -of_objects $pin]
      if { $inst eq "" } {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if { [[$db_inst getMaster] isSequential] || [[$db_inst getMaster] getType] ne "CORE" } {
        continue
      }
      # A path starts with its launching clock, whose buffers serve other
      # registers as well, so gates on clock nets are left out.
      set on_clock 0
      foreach iterm [$db_inst getITerms] {
        set db_net [$iterm getNet]
        if { $db_net ne "NULL" && [$db_net getSigType] eq "CLOCK" } {
          set on_clock 1
        }
      }
      if { $on_clock } {
        continue
      }
      if { [lsearch -exact -index 1 $cells $db_inst] < 0 } {
        lappend cells [list $inst $db_inst]
      }
    }
    dict set endpoints $name [list [$path_end pin] $cells]
  }
}

# SWAPS
# Each short path's gates go to a higher threshold of the same footprint,
# from the path's start toward the endpoint, until its hold reaches the margin. A gate is
# left as it is where its setup slack is under the guard.
proc slower_twin { master_name } {
  global db
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem flavour] } {
    return ""
  }
  set twin [expr { $flavour eq "SL" ? "${stem}L" : "${stem}R" }]
  return [expr { [$db findMaster $twin] eq "NULL" ? "" : $twin }]
}

set report [open $::env(IQC_HOLD_ECO_REPORT) w]
puts $report "endpoints under [ps $hold_margin] ps of hold: [dict size $endpoints]"
set swaps 0
dict for {name entry} $endpoints {
  lassign $entry pin cells
  set before [hold_slack $pin]
  foreach cell $cells {
    lassign $cell inst db_inst
    if { [hold_slack $pin] >= $hold_margin } {
      break
    }
    set from [[$db_inst getMaster] getName]
    set twin [slower_twin $from]
    if { $twin eq "" } {
      continue
    }
    # The timer gives a pin's slack in the constraints' unit, ps.
    set setup 1e6
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if { [string is double -strict $slack] } {
        set setup [expr { min($setup, $slack) }]
      }
    }
    if { $setup < $setup_guard } {
      continue
    }
    $db_inst swapMaster [$db findMaster $twin]
    puts $report [format "  %-40s %s to %s (setup %.1f ps)" [$db_inst getName] $from $twin $setup]
    incr swaps
  }
  set after [hold_slack $pin]
  set state [expr { $after >= $hold_margin ? "repaired" : "short" }]
  puts $report [format "%-8s %-60s hold %s to %s ps" $state $name [ps $before] [ps $after]]
}

# RESULT
# The worst slacks are timed again from scratch, because the incremental
# update after swaps at the input ports was seen to report a stale setup
# figure.
sta::delays_invalid
sta::find_timing
puts $report "cells swapped: $swaps"
puts $report "after: setup slow [ps [sta::worst_slack_scene $slow max]] ps, hold slow [ps [sta::worst_slack_scene $slow min]] ps, hold fast [ps [sta::worst_slack_scene $fast min]] ps"
close $report
write_db $::env(IQC_HOLD_ECO_RESULT)
