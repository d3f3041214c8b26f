# ============================================================================
# tgw_top_eco.tcl : settings of the top's ECO rounds on the routed database
# ============================================================================
# Read by flow/eco_hold.tcl.

# Scripts of the top's own rounds (flow/eco_hold.tcl).
set eco_scripts             {flow/clock_schedule.tcl flow/eco_clock.tcl flow/eco_branch.tcl}

# ---------------------------------------------------------------- hold
# Sign-off read build H's hold at FF as the flow's extraction did
# (-91.4 ps), so the margin is kept for the detailed route that follows the
# repair, which lengthens the new buffers' wires a little and the paths'
# other wires either way.
set eco_hold_margin         10

# m_axis_tready has 425 ps outside for setup and feeds the local link's
# stored beat count and the reorder table's done counts. On build Q the
# hold rounds put three buffers on its input nets ahead of every branch,
# and once routed they took u_reorder.done_count[44]_reg to -34.5 ps at SS.
# Its cone and s_axis_tvalid's take no buffer from the hold repair, and
# their endpoints take delay buffers in front of the input pin on the worst
# hold path whose worst setup path has the most slack (flow/eco_branch.tcl,
# hold_on_branches). A BUFx2 takes 11.5 ps at FF and 28.5 ps at SS, and
# about 6 ps more at SS once its wires are routed (build S: five on
# u_local.stored_q[1]_reg's net cost 147 ps at SS where the repair counted
# 117).
set eco_hold_free_inputs        {m_axis_tready s_axis_tvalid}
set eco_hold_branch_cell        BUFx2_ASAP7_75t_R
set eco_hold_branch_setup_cost  37
set eco_hold_branch_setup_keep  5
set eco_hold_branch_limit       8

# The local link's inputs are repaired with their early budget this much
# earlier (flow/eco_branch.tcl, input hold margin): flat timing of build S
# read their hold at FF 19.6 ps worse than the top's sign-off did, so with
# the hold margin of 10 ps they are repaired to 3.4 ps above zero in flat
# timing. Every further ps costs hold buffers: on build S 575 endpoints
# behind these inputs, 325 of them below 22 ps of hold at FF in the top's
# sign-off and 536 below 35 ps.
set eco_hold_input_clock    core_clk
set eco_hold_input_ports    {m_axis_tready s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
set eco_hold_input_margin   13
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

# ---------------------------------------------------------------- clock round
# Port registers against the core_clk mean (flow/eco_clock.tcl,
# eco_port_register_skew). Sign-off allows 47.05 ps at every corner; TT lies
# between SS and FF.
set eco_port_clock          core_clk
set eco_port_window         34
set eco_port_leaf_window    28
set eco_port_reach          60
set eco_port_stub           15
set eco_port_leaf_cell      BUFx12_ASAP7_75t_L
set eco_port_pad_cell       BUFx4_ASAP7_75t_L
set eco_port_pad_limit      24
set eco_port_tap_reach      30
set eco_port_tap_lead       80
set eco_port_group_target   -15
set eco_port_leaf_limit     36

# scan_clk's feed to the receive clock muxes (flow/eco_clock.tcl,
# scan_clock_feed and scan_clock_pads), from the port's first buffer. The partitions are signed off in
# shift mode with scan_clk at both clock pins at once; the feed aims each
# rx_clk pin a little after its core_clk pin, so that the partitions'
# paths from the receive side to the core side keep what their sign-off
# gave them.
set scan_clock_port         scan_clk
set scan_feed_cell          BUFx12f_ASAP7_75t_L
set scan_feed_step          70
set scan_feed_partitions    {
  u_rx_clk_mux0.u_mux/B1 u_port0
  u_rx_clk_mux1.u_mux/B1 u_port1
  u_rx_clk_mux2.u_mux/B1 u_port2
  u_rx_clk_mux3.u_mux/B1 u_port3
}
set scan_feed_lead          60
set scan_feed_pad_cell      BUFx4_ASAP7_75t_L
set scan_feed_pad_limit     10
