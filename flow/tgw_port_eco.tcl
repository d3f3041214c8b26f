# ============================================================================
# tgw_port_eco.tcl : settings of the partition's ECO round
# ============================================================================
# Read by flow/eco_hold.tcl. The partition runs one setup round (design and
# setup repair on the routed extraction), because the global route's
# parasitics passed nets that the routed extraction puts over the 320 ps
# slew limit: a weak deskew register driving 19 gates read 390 ps at SS.

# ---------------------------------------------------------------- legalisation
set eco_padding             2

# ---------------------------------------------------------------- setup
set eco_slew_margin         25
set eco_cap_margin          10
set eco_setup_repair_margin 20
set eco_setup_loss          10
