# ============================================================================
# tgw_port_backend.tcl : partition settings from the clock tree on
# ============================================================================

# ---------------------------------------------------------------- clock tree
set min_clock_layer   M4
set clock_buffers     {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set tree_clocks       {core_clk rx_clk}

# The retry SRAMs are clocked ahead of the registers to give the replay read
# path its margin.
set sram_clock        core_clk
set sram_clock_root   core_clk
set sram_clock_advance 80
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_pins   {u_retry.u_sram0.u_macro/rclk u_retry.u_sram1.u_macro/rclk}

# ---------------------------------------------------------------- repair
set hold_margin       15

# ---------------------------------------------------------------- global route
set route_adjustment  0.25
set route_layer_adjustments {}

# ---------------------------------------------------------------- fill
set fill_cells        {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
