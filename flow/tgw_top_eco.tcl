# ============================================================================
# tgw_top_eco.tcl : settings of the top's ECO rounds on the routed database
# ============================================================================
# Read by flow/eco_hold.tcl.

# ---------------------------------------------------------------- hold
# Sign-off read build H's hold at FF as the flow's extraction did
# (-91.4 ps), so the margin is kept for the detailed route that follows the
# repair, which lengthens the new buffers' wires a little and the paths'
# other wires either way.
set eco_hold_margin         10

# m_axis_tready has 425 ps outside for setup and feeds the local link's
# done count. On build Q the hold rounds put three buffers on its input
# nets ahead of every branch (one in the first round, two in the last),
# judged with the new nets at their pin loads, and once routed they took
# u_reorder.done_count[44]_reg to -34.5 ps at SS. On build R buffers after
# the first gates of its cone and of s_axis_tvalid's took setup to -73.4 ps
# once routed. The nets of both cones up to the last ones before a register
# now take no hold buffer (hold_free_nets in flow/eco_hold.tcl).
set eco_hold_free_inputs    {m_axis_tready s_axis_tvalid}
set eco_hold_branch_setup_margin 2
set eco_hold_buffer_percent 5
# Free sites kept on each side of a new cell when it is legalised.
set eco_padding             2
# Setup slack that a hold buffer must leave on its path when the repair
# places it. Build I's buffers were judged at the place the repair chose and
# then legalised away from it, by placement blockages over the dense centre
# that are no longer made, and setup at SS fell from -96.9 to -223.9 ps
# (runs: top ECO, section 4).
set eco_setup_margin        20
# Setup at SS in functional mode that the rounds may cost, on the routed
# extraction before and after them (make eco-setup-check).
set eco_setup_loss          10

# ---------------------------------------------------------------- setup
# The setup round (MODE = setup): design repair with the global route
# stage's margins, and setup repair aimed above zero by the 13 ps that
# sign-off's extraction read slower than the flow's on the partition's
# grant-to-beat paths.
set eco_slew_margin         25
set eco_cap_margin          10
set eco_setup_repair_margin 20

# ---------------------------------------------------------------- scan_clk
# The setup round upsizes the buffers on scan_clk's way to the receive clock
# muxes (flow/eco_hold.tcl, scan_clock_upsize).
set scan_clock_port         scan_clk
set scan_clock_loads        {u_rx_clk_mux*.u_mux/B1}
set scan_clock_cell         BUFx12f_ASAP7_75t_L
set scan_clock_weak         {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_* BUFx6f_*}
