# ============================================================================
# tgw_top_route.tcl : top settings of the global-route stage only
# ============================================================================

# Setup repair on routed parasitics keeps the tree stage's hold buffers. On
# the first global route of the core_clk trunk it removed 937 buffers while
# taking the worst slack from -331.9 to -293.6 ps at SS, and hold repair then
# found 395 endpoints short (-109.3 ps at FF) and had not finished after an
# hour.
set global_route_setup_options {-skip_buffer_removal}

# Hold repair on routed parasitics is left out at the top (no pass). On the
# core_clk register tree as the tree builder makes it, whose registers spread
# over about 270 ps at SS, every global route so far stopped with RSZ-0064
# after 14 to 31 buffers, with the endpoints left all short of the setup
# slack that a hold buffer would take; with 1,044 endpoints found (commit
# a06035c) its first pass had not ended after 1.7 hours. The tree stage's
# hold repair stands, and the hold misses that it leaves stay open.
set global_route_hold_options {-max_passes 0}
