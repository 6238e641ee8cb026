# ----------------------------------------------------------------------
# pins.tcl             Top pins by interface and edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Place one pin with its centre at (x, y) on a layer, at the layer's width
proc pin_at {name layer x y} {
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / 1000}]
  if {$layer in {M4 M6}} {
    set size [list 0.4 $width]
  } else {
    set size [list $width 0.4]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Spread names evenly over [from, to] along one edge
proc spread {names from to edge layer} {
  set count [llength $names]
  if {!$count} return
  set step [expr {($to - $from) / $count}]
  set place [expr {$from + $step / 2}]
  foreach name $names {
    lassign [dict get {north {0 1} south {0 0} west {1 0}} $edge] vertical top
    if {$vertical} {
      pin_at $name $layer 0 $place
    } else {
      set height [expr {double([[[ord::get_db_block] getDieArea] dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
      pin_at $name $layer $place [expr {$top ? $height : 0}]
    }
    set place [expr {$place + $step}]
  }
}

# Bits of a bus port, lowest first
proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# Edges of a slice in um: xmin ymin xmax ymax
proc slice_box {slice} {
  set box [[[ord::get_db_block] findInst u_slice_$slice] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# x of a slice pin's centre
proc slice_pin_x {slice pin} {
  set iterm [[[ord::get_db_block] findInst u_slice_$slice] findITerm $pin]
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------
# North edge: unpack and pack streams
# ----------------------------------------------------------------------

# Lane s of both streams leaves above slice column s % 4. The north row's
# lane goes straight up through the north channel on M5, each pin right
# above its slice pin. The south row's lane crosses both slices on M7,
# which the slices leave free, so its pins are on M7, each halfway between
# two of the north row's.
for {set column 0} {$column < 4} {incr column} {
  foreach slice [list $column [expr {$column + 4}]] layer {M5 M7} {
    set order {}
    foreach stream {unp pck} {
      for {set bit 0} {$bit < 128} {incr bit} {
        set x [slice_pin_x $slice "${stream}_lane_data\[$bit\]"]
        lappend order [list $x "${stream}_data\[[expr {128 * $slice + $bit}]\]"]
      }
    }
    set order [lsort -real -index 0 $order]
    set shift [expr {$layer eq "M7" ? ([lindex $order 1 0] - [lindex $order 0 0]) / 2 : 0}]
    foreach item $order {
      lassign $item x name
      pin_at $name $layer [expr {$x + $shift}] $die_height
    }
  }
}

# Stream handshakes above the centre channel, where the stream logic sits
set centre [expr {([lindex [slice_box 1] 2] + [lindex [slice_box 2] 0]) / 2}]
spread {unp_valid unp_ready unp_last pck_valid pck_ready pck_last} \
  [expr {$centre - 3}] [expr {$centre + 3}] north M5

# ----------------------------------------------------------------------
# West edge: NoC fill and drain
# ----------------------------------------------------------------------

# Each flit splits into a half for the north row (bits 127:0) and a half
# for the south row (bits 255:128), so each half faces its own slice row.
lassign [slice_box 4] - south_bottom - south_top
lassign [slice_box 0] - north_bottom - north_top
set north_half {}
set south_half {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend north_half "noc_in_data\[$bit\]" "noc_out_data\[$bit\]"
  lappend south_half "noc_in_data\[[expr {$bit + 128}]\]" "noc_out_data\[[expr {$bit + 128}]\]"
}
spread $south_half [expr {$south_bottom + 1}] [expr {$south_top - 1}] west M4
spread $north_half [expr {$north_bottom + 1}] [expr {$north_top - 1}] west M4

set noc_control [concat {noc_in_active noc_in_valid noc_in_credit} [bits noc_in_hdr 0 15] \
  {noc_out_active noc_out_valid noc_out_credit} [bits noc_out_hdr 0 15]]
spread $noc_control [expr {$south_top + 0.5}] [expr {$north_bottom - 0.5}] west M4

# ----------------------------------------------------------------------
# South edge: clocks, resets, ring, TAP and scan
# ----------------------------------------------------------------------

# clk_core enters at the middle of the centre channel, where the trunk starts
pin_at clk_core M5 $centre 0
spread {tck trst_n tms tdi tdo} [expr {$centre - 5.5}] [expr {$centre - 1}] south M5
spread {clk_ring rst_ring_n rst_core_n scan_en} [expr {$centre + 1}] [expr {$centre + 5.5}] south M5

set ring_in  [concat ring_in_valid [bits ring_in_data 0 63]]
set ring_out [concat ring_out_valid [bits ring_out_data 0 63]]
spread $ring_in  [expr {$centre - 40}] [expr {$centre - 8}] south M5
spread $ring_out [expr {$centre + 8}] [expr {$centre + 40}] south M5

# Scan chains 4s to 4s + 3 start and end below slice column s % 4
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach slice [list $column [expr {$column + 4}]] {
    for {set chain [expr {4 * $slice}]} {$chain < 4 * $slice + 4} {incr chain} {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set inst  [$block findInst u_slice_[expr {$column + 4}]]
  set left  [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set right [expr {double([[$inst getBBox] xMax]) / $dbu}]
  if {$column == 1} { set right [expr {$right - 40}] }
  if {$column == 2} { set left  [expr {$left + 40}] }
  spread $names [expr {$left + 2}] [expr {$right - 2}] south M5
}
