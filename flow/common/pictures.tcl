# ----------------------------------------------------------------------
# pictures.tcl         Layout and congestion pictures of a DEF
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The whole die, since an offscreen window has no size of its own
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Layout
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1000 $::env(PICTURES)_layout.png

# Congestion of a global route on the slice's layers
set_routing_layers -signal M2-M6
global_route -allow_congestion -congestion_report_file $::env(PICTURES)_congestion.rpt
gui::set_display_controls "Nets/*" visible false
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1000 $::env(PICTURES)_congestion.png
