# ============================================================================
# write_guides.tcl                    Router guides and DEF of a database
# ============================================================================

read_db $::env(CHECK_DB)
write_def $::env(GUIDE_DEF)
write_guides $::env(GUIDE_FILE)
