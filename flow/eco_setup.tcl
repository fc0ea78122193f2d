# ============================================================================
# eco_setup.tcl                       Setup paths at SS before the hold ECO
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl

open_corner detail_route ss eco_setup
clear_metrics eco
note_hold_buffers eco

# The nets that the hold ECO at FF keeps its buffers off
puts [format "ECO: at SS before hold repair, setup WNS %.1f ps, hold WNS %.1f ps" [setup_slack] [hold_slack]]
write_guarded_nets eco
