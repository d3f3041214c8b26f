# ============================================================================
# tgw_top.shift.sdc : top constraints, scan shift mode
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Clocks
# ============================================================================
# The clock muxes select scan_clk for every register in this mode.
set period 10000

create_clock -name scan_clk -period $period [get_ports scan_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Shift mode holds test_mode and scan_en high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# scan_clk interfaces
# ============================================================================
# The tester drives and samples every data port on scan_clk.
set scan_outside [at_mean_arrival scan_clk]
set data_in  [get_ports {scan_in[*] rdi*_rx_data[*] rdi*_rx_valid m_axis_tready s_axis_tdata[*] s_axis_tvalid s_axis_tlast csr_req csr_write csr_addr[*] csr_wdata[*]}]
set data_out [all_outputs]

set_input_delay  {*}$scan_outside -max 4000 $data_in
set_input_delay  {*}$scan_outside -min 0    $data_in
set_output_delay {*}$scan_outside -max 4000 $data_out
set_output_delay {*}$scan_outside -min 0    $data_out

# ============================================================================
# Scan flops' functional data
# ============================================================================
# scan_en is held at 1 through every shift cycle (the shift test asserts it
# at each scan_clk edge), so each scan flop's mux passes SI and the value at
# its D pin is never captured in this mode. The D pins of the scan flops are
# therefore not timed here. Still timed: every SI pin, the scan ports, the
# clock gates' enables, the SRAMs' pins, the resets and every flop without a
# scan mux. The list is empty on a netlist before scan insertion.
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
if {[llength $scan_data_pins]} {
  # D is not selected while scan_en is 1 (reason above).
  set_false_path -to $scan_data_pins
}

# The partitions' data inputs reach only D pins of scan flops inside the
# partition, where the partition's own shift constraints leave them untimed
# for the reason above. Its timing view is written in functional mode and
# still checks them against its rx_clk and core_clk pins, which carry
# scan_clk here, so the top leaves them untimed as well.
# scripts/check_d_only.tcl shows on the partition's netlist that each of
# these inputs ends only at scan flops' D pins. The resets, test_mode,
# scan_en and scan_in stay timed.
set partition_data_pins [get_pins -quiet {u_port*/rdi_rx_data[*] u_port*/rdi_rx_valid
  u_port*/egr_data[*] u_port*/egr_valid u_port*/egr_last
  u_port*/ing_req_grant u_port*/ing_rsp_grant
  u_port*/cfg_route[*] u_port*/cfg_link_enable u_port*/cfg_retrain}]
if {[llength $partition_data_pins]} {
  # D is not selected while scan_en is 1 (reason above).
  set_false_path -to $partition_data_pins
}

# ============================================================================
# Resets
# ============================================================================
# test_mode bypasses the reset synchronizers, so the resets reach their flops
# directly. They stay asynchronous and are bounded to one period.
set_max_delay $period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
# No flop samples a reset as data, so these paths have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]

# The partitions' rx_rst_n pins take the same bound.
set_max_delay $period -ignore_clock_latency -to [get_pins u_port*/rx_rst_n]
set_false_path -hold -to [get_pins u_port*/rx_rst_n]
