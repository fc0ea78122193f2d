# ============================================================================
# detail_route.tcl                    Detailed routing on M1 to M7
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

# ----------------------------------------------------------------------------
# Start conditions
# ----------------------------------------------------------------------------

# Routing takes most of the run, so it starts only on a global route with
# no overflow and with setup all but met
set routed [read_metrics global_route]
foreach key {overflow setup_wns_func_ss} {
  if {![dict exists $routed $key]} {
    error "global route figure $key is missing, run the global route reports first"
  }
}
if {[dict get $routed overflow] != 0} {
  error "global route has overflow, not routing"
}
if {[dict get $routed setup_wns_func_ss] < $route_start_wns} {
  error [format "setup WNS %.1f ps at global route is below %.1f ps, not routing" \
           [dict get $routed setup_wns_func_ss] $route_start_wns]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_libraries
read_db $build_dir/pnr/global_route.odb
set ::clock_tree_built 1
read_constraints
set_clock_wire_rc
clear_metrics detail_route

set_thread_count $route_thread_count

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set drc_file $build_dir/pnr/reports/detail_route_drc.rpt
detailed_route -output_drc $drc_file \
  -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
  -verbose 1

set markers [count_drc_markers $drc_file]
write_metric detail_route drc $markers
puts "Detailed route: $markers violations left"

set_thread_count $thread_count
check_antennas

write_db $build_dir/pnr/detail_route.odb
