# ============================================================================
# tgw_top.func.sdc : top constraints, functional mode
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================
# Clocks are defined on the ports. Case analysis on test_mode passes each one
# through its clock mux and stops scan_clk, so the tree builder sees one clock
# on every mux.
set period     941
set reg_period 10000

create_clock -name core_clk -period $period     [get_ports core_clk]
create_clock -name rx_clk0  -period $period     [get_ports rx_clk0]
create_clock -name rx_clk1  -period $period     [get_ports rx_clk1]
create_clock -name rx_clk2  -period $period     [get_ports rx_clk2]
create_clock -name rx_clk3  -period $period     [get_ports rx_clk3]
create_clock -name reg_clk  -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has only a typical view, so it is derated twice as much.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The kit's cells carry a 320 ps transition limit on their pins in Liberty;
# the partitions' timing model carries none on its input pins, so neither
# design repair nor the slew check judged the far end of a net into a
# partition (969 ps at u_port3/cfg_route[7] on the routed top of build L,
# from one buffer that drives two partitions' configuration pins). The same
# limit is set on the whole design, which reaches those pins too.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# ============================================================================
# rx_clkN interfaces: RDI receive
# ============================================================================
# scan_en holds the chains off in this mode, so scan_in and scan_out carry
# nothing that is sampled. They get 1 ps outside the top, the least that
# sign-off takes, which leaves the cycle for the partitions' chain ends, up
# to about 600 um of wire from the scan pins on the west and east edges.
set scan_budget 1

foreach port {0 1 2 3} {
  set rdi_in [get_ports "rdi${port}_rx_data\[*\] rdi${port}_rx_valid"]
  set rx_outside [at_mean_arrival rx_clk$port]
  set_input_delay {*}$rx_outside -max 612 $rdi_in
  set_input_delay {*}$rx_outside -min 0   $rdi_in

  # Each partition's chain 3 holds its rx_clk flops, so those scan ends are
  # timed to the port's rx_clk.
  set rx_chain [expr {4 * $port + 3}]
  set rx_scan_in  [get_ports "scan_in\[$rx_chain\]"]
  set rx_scan_out [get_ports "scan_out\[$rx_chain\]"]
  set_input_delay  {*}$rx_outside -max $scan_budget $rx_scan_in
  set_input_delay  {*}$rx_outside -min 0   $rx_scan_in
  set_output_delay {*}$rx_outside -max $scan_budget $rx_scan_out
  set_output_delay {*}$rx_outside -min 0   $rx_scan_out
}

# ============================================================================
# core_clk interfaces
# ============================================================================
set core_outside [at_mean_arrival core_clk]

# ---------------------------------------------------------------- RDI transmit
set rdi_out [get_ports {rdi*_tx_data[*] rdi*_tx_valid}]
set_output_delay {*}$core_outside -max 612 $rdi_out
set_output_delay {*}$core_outside -min 0   $rdi_out

# ---------------------------------------------------------------- local link
set axis_in  [get_ports {m_axis_tready s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set axis_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay  {*}$core_outside -max 425 $axis_in
set_input_delay  {*}$core_outside -min 0   $axis_in
set_output_delay {*}$core_outside -max 425 $axis_out
set_output_delay {*}$core_outside -min 0   $axis_out

# ---------------------------------------------------------------- scan ports
# The core_clk chains are the partitions' chains 0 to 2 and the top's 16 to 18.
set core_chains {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

# ============================================================================
# reg_clk interface: register port
# ============================================================================
set reg_outside [at_mean_arrival reg_clk]
set csr_in  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_rdata[*] csr_ack}]
set_input_delay  {*}$reg_outside -max 4000 $csr_in
set_input_delay  {*}$reg_outside -min 0    $csr_in
set_output_delay {*}$reg_outside -max 4000 $csr_out
set_output_delay {*}$reg_outside -min 0    $csr_out

# ---------------------------------------------------------------- reg_clk scan chain
# Chain 19 holds the top's reg_clk flops.
set_input_delay  {*}$reg_outside -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay  {*}$reg_outside -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0   [get_ports {scan_out[19]}]

# ============================================================================
# Crossings
# ============================================================================
# The register port's request and acknowledge cross between reg_clk and
# core_clk through two-flop synchronizers, and the address and data they
# qualify are held stable meanwhile. Each path is bounded to one core_clk
# period, so the held bits settle before the synchronized strobe is seen.
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The synchronizers give these paths no hold requirement.
set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ============================================================================
# Resets
# ============================================================================
# Every reset is asserted asynchronously and released through a reset
# synchronizer, so its paths are bounded to one period rather than timed to a
# clock.
set resets [get_ports {core_rst_n reg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay $period -ignore_clock_latency -from $resets
# The reset synchronizers give these paths no hold requirement.
set_false_path -hold -from $resets

# Each partition releases rx_rst_n through its own synchronizers, so its pin
# takes the same bound.
set_max_delay $period -ignore_clock_latency -to [get_pins u_port*/rx_rst_n]
set_false_path -hold -to [get_pins u_port*/rx_rst_n]
