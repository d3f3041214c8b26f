# ============================================================================
# tgw_top_route.tcl : top settings of the global-route stage only
# ============================================================================

# Setup repair on routed parasitics keeps the tree stage's hold buffers. On
# the first global route of the core_clk trunk it removed 937 buffers while
# taking the worst slack from -331.9 to -293.6 ps at SS, and hold repair then
# found 395 endpoints short (-109.3 ps at FF) and had not finished after an
# hour.
set global_route_setup_options {-skip_buffer_removal}

# Hold repair on routed parasitics is left out in this build (no pass): the
# tree stage's repair stands, and hold is judged after routing.
set global_route_hold_options {-max_passes 0}
