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
set eco_hold_buffer_percent 5
# Free sites kept on each side of a new cell when it is legalised.
set eco_padding             2
# No new cell in a square of eco_density_bin um that the kept cells fill
# beyond eco_density_limit percent.
set eco_density_bin         10
set eco_density_limit       65

# ---------------------------------------------------------------- test_mode
set test_mode_port          test_mode
set test_mode_chain_cell    BUFx6f_ASAP7_75t_R
set test_mode_chain_pitch   40
set test_mode_loads         {u_rx_clk_mux*.u_select_inv/A u_rx_clk_mux*.u_mux/B2 u_port*/test_mode}
set test_mode_strip_masters {tgw_port}
