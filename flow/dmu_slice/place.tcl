# ----------------------------------------------------------------------
# place.tcl            Scan chains stitched after global placement
# ----------------------------------------------------------------------

if {$::env(SLICE_SCAN) && $::env(SLICE_SCAN_STITCH)} {
  set ::scan_chain_count 4
  set ::scan_enable_port scan_en
  set ::scan_port_in     {scan_in*}
  set ::scan_port_out    {scan_out*}
  set ::scan_chain_file  $::env(RESULTS_DIR)/scan_chains.json
  source $::env(SCAN_FLOW)/stitch.tcl
}

# ----------------------------------------------------------------------
# Scan output buffers
# ----------------------------------------------------------------------

# The chains end on lockup latches that the stitch joins straight to the
# scan outputs, in place of the port buffers. Each output gets its buffer
# back, beside its latch, so that no latch drives the channel wire itself.
if {$::env(SLICE_SCAN) && $::env(SLICE_SCAN_STITCH)} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set count  0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue

    set buffer [odb::dbInst_create $block $master scan_out_buffer_$count]
    set port   [odb::dbNet_create $block scan_out_port_$count]
    $bterm disconnect
    $bterm connect $port
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port
    lassign [$driver getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 741 "$count scan outputs buffered"
}
