# ============================================================================
# layout_hooks.tcl  Options of the layout tool beyond OpenROAD's
# ============================================================================
# The flow's settings source this file when the make include names it.

# The tree builder takes a limit on skew, the reserve for routing included,
# and builds the tree without timing the data paths
proc clock_tree_options {} {
    return [list -max_skew $::cts_max_skew -no_timing]
}
