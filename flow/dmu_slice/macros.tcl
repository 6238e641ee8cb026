# ----------------------------------------------------------------------
# macros.tcl           Slice macros placed from the data flow
# ----------------------------------------------------------------------

# The two banks stand side by side at the outer (west) edge. The outer
# bank is mirrored (MY) so that the pin edges of both banks face one
# column between them, which holds the bank arbiter and the read data
# register. The staging macros stand east of the inner bank, mirrored so
# that their pins face the transpose unit and the unpacker further east.
# All four sit against the north edge of the core.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site    [[lindex [$block getRows] 0] getSite]
set site_w  [expr {[$site getWidth] / double($dbu)}]
set row_h   [expr {[$site getHeight] / double($dbu)}]

# Macros on the placement grid: x on a site, y on a row boundary
proc on_grid {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Highest row at or below y_max that puts the macro's M4 pins on M4 tracks
proc track_row {inst y_max origin pitch} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set grid   [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set track0 [lindex [$grid getGridY] 0]
  set step   [expr {[lindex [$grid getGridY] 1] - $track0}]
  set centre ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
      if {$centre ne ""} break
    }
    if {$centre ne ""} break
  }
  set y [on_grid $y_max $origin $pitch]
  for {set row 0} {$row < 16} {incr row} {
    set pin_y [expr {round($y * $dbu) + $centre}]
    if {($pin_y - $track0) % $step == 0} {
      return $y
    }
    set y [expr {$y - $pitch}]
  }
  utl::error FLW 713 "no row puts the pins of [$inst getName] on M4 tracks"
}

proc unit_macro {unit} {
  set inst [[ord::get_db_block] findInst $unit/u_macro]
  if {$inst eq "NULL"} {
    utl::error FLW 711 "no macro under $unit"
  }
  return $inst
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Widths of the column between the banks and of the gap that the halo
# needs between abutting macros
set column_width 12.096
set macro_gap    [expr {2 * $::env(MACRO_ROWS_HALO_X)}]

# Banks
set bank0 [unit_macro u_bank0]
set bank1 [unit_macro u_bank1]
lassign [macro_size $bank0] bank_w bank_h
set core_y0 [expr {[$core yMin] / double($dbu)}]
set bank_y  [track_row $bank0 [expr {$core_y1 - $bank_h}] $core_y0 $row_h]
set bank0_x $core_x0
set bank1_x [on_grid [expr {$bank0_x + $bank_w + $column_width}] $core_x0 $site_w]
place_macro -macro_name [$bank0 getName] -location [list $bank0_x $bank_y] -orientation MY -exact
place_macro -macro_name [$bank1 getName] -location [list $bank1_x $bank_y] -orientation R0 -exact

# Staging macros, stage0 above stage1
set stage0 [unit_macro u_stage0]
set stage1 [unit_macro u_stage1]
lassign [macro_size $stage0] stage_w stage_h
set stage_x  [on_grid [expr {$bank1_x + $bank_w + $macro_gap}] $core_x0 $site_w]
set stage0_y [track_row $stage0 [expr {$core_y1 - $stage_h}] $core_y0 $row_h]
set stage1_y [track_row $stage1 [expr {$stage0_y - $macro_gap - $stage_h}] $core_y0 $row_h]
place_macro -macro_name [$stage0 getName] -location [list $stage_x $stage0_y] -orientation MY -exact
place_macro -macro_name [$stage1 getName] -location [list $stage_x $stage1_y] -orientation MY -exact

foreach inst [list $bank0 $bank1 $stage0 $stage1] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 712 [format "%-18s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
