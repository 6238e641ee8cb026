# ----------------------------------------------------------------------
# cts_pre.tcl          Clock wires and trunk before the top's tree
# ----------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The top's clock
# routes run on M4 to M7, so the tree is built for M5.
set_wire_rc -clock -layer M5

# Tree by script
# With TOP_CLOCK_TREE=designed the trunk, branches and bins are placed by
# script. With stock the builder makes the whole tree and balances the
# slices' clock pins by their views' insertion delay.
if {$::env(TOP_CLOCK_TREE) eq "designed"} {
  source $::env(TOP_ROOT)/flow/dmu/clock_tree.tcl

  # Clock gates stay usable for this stage. With ICG cells barred, the
  # builder makes no tree behind a gate, and one gate can drive hundreds of
  # registers alone. cts.tcl bars them again before repair.
  set ::env(DONT_USE_CELLS) [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]

  # Builder settings
  # The builder makes only the trees below the bin roots, through the gates.
  # It spends no skew on data paths, since the port budgets count from the
  # mean arrival.
  set ::env(CTS_ARGS) [list \
    -clk_nets     [join $clock_tree::builder_nets] \
    -buf_list     $::env(CTS_BUF_LIST) \
    -max_skew     $::env(CTS_LEAF_SKEW) \
    -useful_skew  0 \
    -no_timing]
}
