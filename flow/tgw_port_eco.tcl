# ============================================================================
# tgw_port_eco.tcl : settings of the partition's ECO round
# ============================================================================
# Read by flow/eco_hold.tcl. The partition runs a setup round (design and
# setup repair on the routed extraction), because the global route's
# parasitics passed nets that the routed extraction puts over the 320 ps
# slew limit: a weak deskew register driving 19 gates read 390 ps at SS.
# A functional hold round follows for what that round and routing leave.

# ---------------------------------------------------------------- legalisation
set eco_padding             2

# ---------------------------------------------------------------- hold
# As at the top: a margin kept for the detailed route after the repair, and
# setup slack that a hold buffer must leave on its path.
set eco_hold_margin         10
set eco_hold_buffer_percent 5
set eco_setup_margin        20

# ---------------------------------------------------------------- setup
set eco_slew_margin         25
set eco_cap_margin          10
set eco_setup_repair_margin 20
# Setup at SS in functional mode that the rounds may cost, on the routed
# extraction before and after them (make eco-setup-check).
set eco_setup_loss          10
