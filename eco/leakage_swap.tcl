source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# START DATABASE
# The routed design is timed in functional mode at the slow and fast corners
# on the final report's extraction. A master swap between thresholds keeps
# every shape, so that SPEF stays valid for the whole ECO.
read_db $::env(IQC_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(IQC_ECO_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(IQC_ECO_SPEF)
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set block [ord::get_db_block]
set db [ord::get_db]

# Margins in ps, derived in the specification (Leakage recovery).
set setup_margin $::env(IQC_ECO_SETUP_MARGIN)
set hold_margin $::env(IQC_ECO_HOLD_MARGIN)

proc ps { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}

proc worst_slacks {} {
  global slow fast
  return [list [ps [sta::worst_slack_scene $slow max]] [ps [sta::worst_slack_scene $fast max]] \
    [ps [sta::worst_slack_scene $slow min]] [ps [sta::worst_slack_scene $fast min]]]
}
set before [worst_slacks]
puts "start: setup slow/fast, hold slow/fast (ps) $before"

# LEAKAGE AT TT
# The kit gives leakage by input state only, so the mean over the states
# ranks the masters.
set leakage [dict create]
foreach path $::env(TC_NLDM_LIB_FILES) {
  if { [string match *.gz $path] } {
    set text [exec zcat $path]
  } else {
    set file [open $path]
    set text [read $file]
    close $file
  }
  set cell ""
  set in_leakage 0
  foreach line [split $text "\n"] {
    if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
      set cell $name
      set sum 0.0
      set states 0
    } elseif { [regexp {^\s*leakage_power\s*\(} $line] } {
      set in_leakage 1
    } elseif { $in_leakage && [regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value] } {
      if { $value > 0 } {
        set sum [expr { $sum + $value }]
        incr states
        dict set leakage $cell [expr { $sum / $states }]
      }
      set in_leakage 0
    }
  }
}
if { [dict size $leakage] < 500 } {
  puts "ERROR: leakage found for [dict size $leakage] masters only"
  exit 1
}

# CLOCK NETWORK
# Every cell that drives a clock net stays as it is, so that insertion delay
# and skew do not move. The walk starts at the clock ports and passes through
# buffers, inverters and clock gates, and stops at registers and macros.
set clock_cells [dict create]
set pending {}
foreach name {clk hclk} {
  lappend pending [[$block findBTerm $name] getNet]
}
set seen_nets [dict create]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" || [dict exists $seen_nets [$net getName]] } {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "clock network: [dict size $clock_cells] cells kept"

# CANDIDATES
# SLVT goes to RVT, and to LVT where RVT costs too much; LVT goes to RVT.
set targets [dict create]
set saving [dict create]
set original [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] != "CORE" || [string match {TAPCELL*} $name] } {
    continue
  }
  if { [dict exists $clock_cells [$inst getName]] } {
    continue
  }
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour] } {
    continue
  }
  set choices {}
  foreach next [expr { $flavour eq "SL" ? {R L} : {R} }] {
    set twin $stem$next
    if { [$db findMaster $twin] ne "NULL" && [dict exists $leakage $twin] && [dict exists $leakage $name] } {
      lappend choices $twin
    }
  }
  if { $choices ne {} } {
    dict set targets [$inst getName] $choices
    dict set original [$inst getName] $name
  }
}
puts "candidates: [dict size $targets]"

proc swap { inst_name master_name } {
  global block db
  set inst [$block findInst $inst_name]
  $inst swapMaster [$db findMaster $master_name]
}

# The timer escapes bus brackets that the database keeps plain.
set database_name [dict create]
foreach inst [get_cells -hierarchical *] {
  dict set database_name [get_full_name $inst] [[sta::sta_to_db_inst $inst] getName]
}

# Worst setup slack through each candidate, over both corners, in ps.
proc cell_slacks {} {
  global database_name targets
  set worst [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] } {
      continue
    }
    set full [get_full_name $pin]
    set inst [string range $full 0 [expr { [string last / $full] - 1 }]]
    if { ![dict exists $database_name $inst] } {
      continue
    }
    set name [dict get $database_name $inst]
    if { ![dict exists $targets $name] } {
      continue
    }
    if { ![dict exists $worst $name] || $slack < [dict get $worst $name] } {
      dict set worst $name $slack
    }
  }
  return $worst
}

# Endpoints below a margin before the ECO are held to their own slack. The
# cells of each failing path are read out at once, since the timer frees its
# paths at the next search.
proc failing_paths { delay margin } {
  global floor database_name
  set failing {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set slack [expr { [$path_end slack] * 1e12 }]
    set key $delay/[get_full_name [$path_end pin]]
    set limit $margin
    if { [dict exists $floor $key] } {
      set limit [expr { min($margin, [dict get $floor $key] - 0.05) }]
    }
    if { $slack >= $limit } {
      continue
    }
    set on_path {}
    foreach pin [[$path_end path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if { $inst eq "" || ![dict exists $database_name [get_full_name $inst]] } {
        continue
      }
      set name [dict get $database_name [get_full_name $inst]]
      if { [lsearch -exact $on_path $name] < 0 } {
        lappend on_path $name
      }
    }
    lappend failing [list $on_path [expr { $limit - $slack }] $slack]
  }
  return $failing
}

set floor [dict create]
foreach delay {max min} margin [list $setup_margin $hold_margin] {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    dict set floor $delay/[get_full_name [$path_end pin]] [expr { [$path_end slack] * 1e12 }]
  }
}
puts "endpoints under the margins before the ECO: [dict size $floor]"

# ROUNDS BY SLACK
# Each round swaps every remaining candidate whose slack clears the
# threshold, then takes back this round's swaps on each failing path, those
# with the least leakage saving first, until no path fails. A cell that is
# taken back tries its next choice in a later round, or stays as it is.
set done [dict create]
set rounds {300 200 140 100 70 50 35 25 18 12 8}
foreach threshold $rounds {
  set this_round [dict create]
  set slack_before [dict create]
  set slacks [cell_slacks]
  foreach inst_name [dict keys $targets] {
    if { ![dict exists $slacks $inst_name] } {
      continue
    }
    set slack [dict get $slacks $inst_name]
    if { $slack < $threshold + $setup_margin } {
      continue
    }
    set target [lindex [dict get $targets $inst_name] 0]
    set from [[[$block findInst $inst_name] getMaster] getName]
    swap $inst_name $target
    dict set this_round $inst_name [list $from $target]
    dict set slack_before $inst_name $slack
  }
  set swapped [dict size $this_round]
  set taken_back 0
  for { set pass 0 } { $pass < 40 } { incr pass } {
    set failing [concat [failing_paths max $setup_margin] [failing_paths min $hold_margin]]
    if { $failing eq {} } {
      break
    }
    set reverted 0
    foreach entry $failing {
      lassign $entry on_path deficit slack_now
      set kept {}
      foreach name $on_path {
        if { [dict exists $this_round $name] } {
          lappend kept $name
        }
      }
      set on_path $kept
      if { $on_path eq {} } {
        continue
      }
      # The path's loss is at least its slack before the round minus its slack now.
      set start_slack 1e9
      foreach name $on_path {
        set start_slack [expr { min($start_slack, [dict get $slack_before $name]) }]
      }
      set loss [expr { max($start_slack - $slack_now, $deficit) }]
      set count [expr { min([llength $on_path], int(ceil([llength $on_path] * $deficit / $loss)) + 1) }]
      set ranked [lsort -real -index 1 [lmap name $on_path {
        lassign [dict get $this_round $name] from to
        list $name [expr { [dict get $leakage $from] - [dict get $leakage $to] }]
      }]]
      foreach item [lrange $ranked 0 [expr { $count - 1 }]] {
        set name [lindex $item 0]
        lassign [dict get $this_round $name] from to
        swap $name $from
        dict unset this_round $name
        set choices [lrange [dict get $targets $name] 1 end]
        dict set targets $name $choices
        incr reverted
      }
    }
    # A failing path with no swap of this round on it is held by loads: take the whole round back.
    if { $reverted == 0 } {
      puts "round $threshold: [llength $failing] paths fail without a swap on them, round taken back"
      dict for {name change} $this_round {
        swap $name [lindex $change 0]
      }
      set this_round [dict create]
      break
    }
    incr taken_back $reverted
  }
  if { $pass == 40 } {
    puts "ERROR: round $threshold did not settle"
    exit 1
  }
  dict for {name change} $this_round {
    dict set done $name $change
    dict unset targets $name
  }
  foreach name [dict keys $targets] {
    if { [dict get $targets $name] eq {} } {
      dict unset targets $name
    }
  }
  puts "round $threshold ps: $swapped swapped, $taken_back taken back, [dict size $done] kept in all,\
    worst [worst_slacks]"
}

# RESULT
set after [worst_slacks]
set failing [concat [failing_paths max $setup_margin] [failing_paths min $hold_margin]]
if { $failing ne {} } {
  puts "ERROR: [llength $failing] paths under the margins after the ECO"
  exit 1
}

set swaps [open $::env(IQC_ECO_SWAPS) w]
dict for {name change} $done {
  puts $swaps "$name [lindex $change 0] [lindex $change 1]"
}
close $swaps

set report [open $::env(IQC_ECO_REPORT) w]
puts $report "setup_margin_ps        $setup_margin"
puts $report "hold_margin_ps         $hold_margin"
puts $report "clock_cells_kept       [dict size $clock_cells]"
puts $report "cells_swapped          [dict size $done]"
foreach label {setup_slow_ps setup_fast_ps hold_slow_ps hold_fast_ps} first $before last $after {
  puts $report [format "%-22s %s -> %s" $label $first $last]
}
close $report

write_db $::env(IQC_ECO_RESULT)
