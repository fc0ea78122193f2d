# ============================================================================
# pnr_hooks.tcl                       laypnr options beyond OpenROAD's
# ============================================================================

# laypnr's tree builder spends skew on data paths unless a bound is given,
# and its repair then keeps the tree within that bound
dict set tool_options clock_tree_synthesis [list -max_skew $clock_max_skew]

# laypnr's hold repair pads ends that already meet the margin unless told
# otherwise: release 1.0's ECO added 776 buffers where 4 ends missed.
dict set tool_options repair_timing_hold [list -hold_missed_only]
