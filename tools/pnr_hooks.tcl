# ============================================================================
# pnr_hooks.tcl                       laypnr options beyond OpenROAD's
# ============================================================================

# laypnr's tree builder spends skew on data paths unless a bound is given,
# and its repair then keeps the tree within that bound
dict set tool_options clock_tree_synthesis [list -max_skew $clock_max_skew]
