# ============================================================================
# pnr_hooks.tcl                       laypnr options beyond OpenROAD's
# ============================================================================

# laypnr's tree builder spends skew on data paths unless a bound is given,
# and its repair then keeps the tree within that bound
dict set tool_options clock_tree_synthesis [list -max_skew $clock_max_skew]

# laypnr's hold repair pads ends that already meet the margin unless told
# otherwise: release 1.0's ECO added 776 buffers where 4 ends missed.
dict set tool_options repair_timing_hold [list -hold_missed_only]

# laypnr's placement estimate takes the extraction rules' layer RC once they
# are read, in place of one wire RC for every layer. On release 3.0's routed
# nets of 20 to 60 um the platform's wire RC put 5 to 20% more capacitance
# than extraction at genipap_aqm, and the rules' estimate came within 4%.
proc tool_estimate_rules {rules} {
  set_extraction_rules_file $rules
}
