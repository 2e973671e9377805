set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
# Flops are counted at the area of the scan flops that replace them.
set db [ord::get_db]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend macros $inst
    continue
  }
  if { [regsub {^DFFHQN} [$master getName] SDFH scan_name] } {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
if { [llength $macros] != 10 } {
  utl::error FLW 901 "Expected 10 macros, found [llength $macros]."
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr { double([$macro_master getWidth]) / $dbu }]
set macro_height [expr { double([$macro_master getHeight]) / $dbu }]
set halo $::env(IQC_MACRO_HALO)

# AREA LEFT BY THE MACRO ROW
# The row stands on the south core edge, so its south halo lies in the margin.
# Five back-to-back pairs each block both macros and the halo around the pair.
set pair_area [expr { (2 * $macro_width + 2 * $halo) * ($macro_height + $halo) }]
set macro_row_area [expr { 5 * $pair_area }]
set utilization $::env(IQC_UTILIZATION)

proc outline_rows { needed_area margin } {
  set rows 1
  while { ($rows * 0.54 + 2 * $margin) * ($rows * 0.27) < $needed_area } {
    incr rows
  }
  return $rows
}

# SIZE
# The die is 2:1 exactly, so the core width is twice its height plus the
# margin, and both stay on the site grid (0.054 by 0.270 um).
# IQC_ROWS, where set, gives the row count itself, so an outline under an
# area limit is never rounded up from a utilization (the compact
# derivative); unset, the rows follow from IQC_UTILIZATION.
set margin $::env(IQC_CORE_MARGIN)
set fixed_rows [expr { [info exists ::env(IQC_ROWS)] && $::env(IQC_ROWS) ne "" }]
if { $fixed_rows } {
  set rows $::env(IQC_ROWS)
} else {
  set needed_area [expr { $macro_row_area + $cell_area / $utilization }]
  set rows [outline_rows $needed_area $margin]
}
set core_width [expr { $rows * 0.54 + 2 * $margin }]
set channel [expr { ($core_width - 10 * $macro_width) / 6.0 }]

# Channels narrower than a tapped row are blocked, so their area is added.
if { $channel < $::env(IQC_MIN_TAPPED_CHANNEL) } {
  set channel $::env(IQC_NARROW_CHANNEL)
  set blocked_channels [expr { 4 * ($channel - 2 * $halo) * ($macro_height + $halo) }]
  set macro_row_area [expr { $macro_row_area + max(0.0, $blocked_channels) }]
  if { !$fixed_rows } {
    set needed_area [expr { $macro_row_area + $cell_area / $utilization }]
    set rows [outline_rows $needed_area $margin]
    set core_width [expr { $rows * 0.54 + 2 * $margin }]
  }
}

set core_height [expr { $rows * 0.27 }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# REPORT
set free_area [expr { $core_width * $core_height - $macro_row_area }]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2        %.1f" $cell_area]
puts $report [format "macro_row_area_um2   %.1f" $macro_row_area]
puts $report [format "rows                 %d" $rows]
puts $report [format "die_um               %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um              %.3f x %.3f" $core_width $core_height]
puts $report [format "channel_um           %.2f" $channel]
puts $report [format "utilization_pct      %.1f" [expr { 100.0 * $cell_area / $free_area }]]
close $report
utl::info FLW 902 "Outline $::env(DIE_AREA), core $::env(CORE_AREA)."
