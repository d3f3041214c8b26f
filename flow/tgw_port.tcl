# ============================================================================
# tgw_port.tcl : partition flow settings
# ============================================================================

set design            tgw_port
set sdc_func          constraints/tgw_port.func.sdc
set sdc_shift         constraints/tgw_port.shift.sdc

# ---------------------------------------------------------------- synthesis
set clock_period      941
set synth_blackboxes  {}

# ---------------------------------------------------------------- floorplan
set utilization       0.54
set aspect_ratio      1.30
set core_margin       2.16
set min_route_layer   M2
set max_route_layer   M6
set pin_layer_h       M4
set pin_layer_v       M5

# The retry SRAMs stand in a column flush with the east core edge from the
# south-east corner up, pins facing west into the transmit path.
set sram_count        2
set sram_orient       R0
set sram_gap          4.32
set macro_halo        2.16
set pin_halo          4.32

# Edge, span as fractions of the edge from west or south, and port patterns.
set pin_groups {
  {south 0.02 0.48 {rx_clk rx_rst_n rdi_rx_valid rdi_rx_data*}}
  {south 0.52 0.90 {rdi_tx_valid rdi_tx_data*}}
  {north 0.02 0.36 {ing_*}}
  {north 0.64 0.98 {egr_*}}
  {north 0.38 0.62 {core_clk core_rst_n test_mode scan_en scan_in* scan_out* fc_* cfg_* sts_*}}
}

# ---------------------------------------------------------------- power grid
set pdn_pin_layer     M6
set rail_width        0.018
set m5_width          0.120
set m5_pitch          5.40
set m6_width          0.288
set m6_pitch          5.40
set sram_m5_pitch     2.16
set m7_width          0
set m7_pitch          0
set m7_offset         0

# ---------------------------------------------------------------- placement
set place_density     0.62
set flow_threads      8

