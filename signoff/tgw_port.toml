# ============================================================================
# tgw_port.toml : sign-off configuration of the port partition
# ============================================================================
include = "signoff/tgw_port.limits.toml"
design  = "designs/tgw_port.json"

[files]
synth = "build/tgw_port/1_synth.v"
odb   = "build/tgw_port/final.odb"
gds   = "build/tgw_port/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tgw_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tgw_port.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ============================================================================
# Port budgets
# ============================================================================
# The RDI ports keep the top's budgets. Top-facing inputs arrive 450 ps after
# the clock and outputs leave 565 ps for the top.
[[timing.port]]
name      = ["rdi_rx_data*", "rdi_rx_valid"]
modes     = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name       = ["rdi_tx_data*", "rdi_tx_valid"]
modes      = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name     = ["core_rst_n", "ing_req_grant", "ing_rsp_grant", "egr_data*", "egr_valid", "egr_last", "cfg_*"]
modes    = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = ["ing_req_head*", "ing_req_cleared", "ing_rsp_head*", "ing_data*", "ing_valid", "ing_last", "egr_credit", "egr_done*", "fc_*", "sts_*"]
modes     = ["func"]
output_ns = [0.0, 0.565]

# In functional mode the scan ports carry nothing that is sampled.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# In shift mode the tester drives and samples every data port on scan_clk.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10.0

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the power grid and chains are stitched after placement"

# ============================================================================
# Crossings
# ============================================================================
# Names are the netlist's. Synthesis names a register after the port-level
# net that it drives (hunt_reg for u_link_train.hunt, and
# u_eb.u_write_open_sync.async_in_reg for u_eb.write_open) and merges each
# pointer's top binary bit with its Gray bit.
[[crossing]]
scheme = "synchroniser"
from   = ["u_eb.read_gray[*]_reg", "u_eb.read_binary[3]_reg", "u_eb.u_write_pointer_sync.async_in[*]_reg"]
reason = "Gray pointers of the elastic buffer, one bit changing per beat"

[[crossing]]
scheme = "synchroniser"
from   = ["hunt_reg", "locked_rx_reg", "u_eb.overflow_toggle_reg"]
reason = "single-bit status levels and toggles, each held for many cycles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_eb.read_running_reg", "u_eb.u_write_open_sync.async_in_reg"]
reason = "the elastic buffer's reset handshake, one level each way that changes only when a side of the buffer enters or leaves reset"

[[crossing]]
scheme = "qualified"
from   = ["u_eb.slot[*][*]_reg"]
to     = ["eb_data[*]_reg"]
reason = "beat words of the elastic buffer, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from   = ["port_rst_n_reg"]
modes  = ["func"]
reason = "the partition's registered core reset is released into rx_clk through a reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "rx_rst_n is released through a reset synchronizer in each clock"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so rx_rst_n reaches the flops that it resets and the elastic buffer's asynchronous clears directly, and the resets stay static while scan shifts"

# ============================================================================
# Further bench runs
# ============================================================================
# The partition is tested through the top's bench (dut.u_port0 to u_port3).
# The top's further runs count for the partition's coverage and mutants too,
# among them the wait limit of section 4.3 (replayed_answer, answer_past_hold).
[[extra_bench]]
top      = "tgw_tb"
files    = ["rtl/tgw_clock_mux.sv", "rtl/tgw_gated_register.sv", "rtl/tgw_grant_order.sv",
            "rtl/tgw_grant_stage.sv", "rtl/tgw_arbiter.sv", "rtl/tgw_crossbar.sv", "rtl/tgw_reorder_table.sv",
            "rtl/tgw_stitch_buffer.sv", "rtl/tgw_local_link.sv", "rtl/tgw_csr_bridge.sv",
            "rtl/tgw_registers.sv", "rtl/tgw_top.sv", "tb/tgw_ref_pkg.sv", "tb/tgw_tb_pkg.sv",
            "tb/tgw_far_die.sv", "tb/tgw_local_ctrl.sv", "tb/tgw_tb.sv"]
plusargs = ["+test=lost_response", "+test=reset_response", "+test=requester_cleared", "+test=local_rate",
            "+test=cleared_request", "+test=offered_bound", "+test=full_egress_flush", "+test=replayed_answer",
            "+test=nak_during_hold", "+test=nak_during_quarantine", "+test=answer_past_hold",
            "+test=quarantine_outputs"]
