# ----------------------------------------------------------------------
# pictures.tcl         Top layout, power mesh and congestion pictures
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The offscreen view has no window to fit, so every picture names the die
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Layout, cells without wires. Cells are drawn only in the detailed view
# and at a width where each takes a few pixels.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -width 2400 $::env(PICTURES)_layout.png

# Power mesh
gui::set_display_controls "Nets/Power"  visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width 2400 $::env(PICTURES)_power.png
gui::set_display_controls "Instances/StdCells/*" visible true

# Congestion of a first global route, once cells are placed. Two rounds
# of rerouting draw the demand; the figures come from the router's own
# full route in the congestion step.
if {[llength [get_cells -quiet *]] && $::env(CONGESTION)} {
  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7
  # This router can stop on a placement that the layout tool's own router
  # takes (an edge's usage read as 65535), so the picture is then left out
  # and the reason printed.
  if {[catch {global_route -allow_congestion -congestion_iterations 2} message]} {
    puts "pictures: no congestion picture, the global route stopped: $message"
  } else {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -width 2400 $::env(PICTURES)_congestion.png
  }
}

# Routed layout, signal wires over the cells
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  gui::set_display_controls "Nets/*"      visible true
  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area $area -width 2400 $::env(PICTURES)_routed.png
}
