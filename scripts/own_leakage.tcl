set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
}

set lines {}
proc say { text } {
  global lines
  puts $text
  lappend lines $text
}

proc finish { passed text } {
  global lines item
  set line "[expr { $passed ? "PASS" : "FAIL" }]  $item: $text"
  puts $line
  lappend lines $line
  if { [info exists ::env(IQC_REPORT)] } {
    file mkdir [file dirname $::env(IQC_REPORT)]
    set report [open $::env(IQC_REPORT) w]
    puts $report [join $lines "\n"]
    close $report
  }
  exit [expr { !$passed }]
}

# INPUTS
# IQC_ODB alone reports the leakage of one layout, for a level without a
# leakage ECO. Otherwise the start and the ECO database are compared.
set item leakage_recovered
set databases {IQC_BEFORE_ODB IQC_AFTER_ODB}
if { [info exists ::env(IQC_ODB)] } {
  set item leakage
  set databases {IQC_ODB}
  if { [info exists ::env(IQC_BEFORE_ODB)] || [info exists ::env(IQC_AFTER_ODB)] } {
    finish 0 "IQC_ODB is given together with IQC_BEFORE_ODB or IQC_AFTER_ODB"
  }
}
foreach name $databases {
  if { ![info exists ::env($name)] } {
    finish 0 "$name is not set"
  }
  if { ![file exists $::env($name)] } {
    finish 0 "$::env($name) does not exist"
  }
}
if { [info exists ::env(IQC_SPEF)] && ![file exists $::env(IQC_SPEF)] } {
  finish 0 "$::env(IQC_SPEF) does not exist"
}

# TT LIBRARIES
set libraries {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    set views [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_TT_nldm_2*.lib*]]
    if { $views eq {} } {
      finish 0 "no TT view of $family $flavour under $platform/lib/NLDM"
    }
    lappend libraries [lindex $views 0]
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_32x46.lib
foreach library $libraries {
  read_liberty $library
}

# BEFORE
# The start database is measured first. The ECO's masters are then put on it by
# instance name, so both figures come from one session, and any difference
# beyond masters stops the check.
set start_path $::env([lindex $databases 0])
read_db $start_path
read_sdc [file join $root constraints iqc_func.sdc]
set parasitics "no parasitics"
if { [info exists ::env(IQC_SPEF)] } {
  read_spef $::env(IQC_SPEF)
  set parasitics "parasitics from $::env(IQC_SPEF)"
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc cell_power {} {
  global scene
  set leakage 0.0
  set cells 0
  foreach sta_inst [get_cells -hierarchical *] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match {TAPCELL*} [$master getName]] } {
      continue
    }
    if { [get_property $sta_inst liberty_cell] eq "" } {
      finish 0 "[$inst getName] is a [$master getName], which has no TT view"
    }
    # internal, switching, leakage, total
    set leakage [expr { $leakage + [lindex [sta::instance_power $sta_inst $scene] 2] }]
    incr cells
  }
  if { $cells == 0 } {
    finish 0 "the database holds no standard cells"
  }
  return [list $cells $leakage]
}

say "corner      TT (asap7sc7p5t *_TT_nldm views), macros left out"
say "tool        OpenROAD [ord::openroad_version], OpenSTA sta::instance_power (as report_power) after read_sdc iqc_func.sdc, $parasitics"
say "activity    OpenSTA defaults (input duty 0.5), which weight the state-dependent leakage"
lassign [cell_power] cells_before leakage_before
if { $item eq "leakage" } {
  say [format "database    %s: %d cells, leakage %.2f uW" $start_path $cells_before \
    [expr { $leakage_before * 1e6 }]]
  if { $leakage_before <= 0.0 } {
    finish 0 "the database shows no leakage, so the views were not read"
  }
  finish 1 [format "standard-cell leakage at TT %.2f uW over %d cells, reported without a limit" \
    [expr { $leakage_before * 1e6 }] $cells_before]
}
say [format "before      %s: %d cells, leakage %.2f uW" $start_path $cells_before \
  [expr { $leakage_before * 1e6 }]]

# AFTER
set after_db [odb::dbDatabase_create]
odb::read_db $after_db $::env(IQC_AFTER_ODB)
set after_block [[$after_db getChip] getBlock]
set db [ord::get_db]
set changed 0
foreach inst [$after_block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set start [$block findInst $name]
  if { $start eq "NULL" } {
    finish 0 "$name is in the ECO database only"
  }
  if { [[$start getMaster] getName] ne $master_name } {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      finish 0 "$master_name of $name is not in the library"
    }
    $start swapMaster $master
    incr changed
  }
}
if { [llength [$after_block getInsts]] != [llength [$block getInsts]] } {
  finish 0 "the ECO database holds [llength [$after_block getInsts]] instances, the start [llength [$block getInsts]]"
}
odb::dbDatabase_destroy $after_db

lassign [cell_power] cells_after leakage_after
say [format "after       %s: %d cells, %d with another master, leakage %.2f uW" \
  $::env(IQC_AFTER_ODB) $cells_after $changed [expr { $leakage_after * 1e6 }]]

if { $leakage_before <= 0.0 } {
  finish 0 "the start database shows no leakage, so the views were not read"
}
set recovered [expr { 100.0 * (1.0 - $leakage_after / $leakage_before) }]
finish [expr { $leakage_after < $leakage_before }] \
  [format "standard-cell leakage at TT %.2f uW before, %.2f uW after (%.1f%% recovered)" \
  [expr { $leakage_before * 1e6 }] [expr { $leakage_after * 1e6 }] $recovered]
