# ============================================================================
# tgw_top.toml : sign-off configuration of the top
# ============================================================================
include = "signoff/tgw_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/tgw_top/1_synth.v"
odb   = "build/tgw_top/final.odb"
gds   = "build/tgw_top/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tgw_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tgw_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The partition is read through its abstract and timing models, and is
# simulated as its RTL. Its own sign-off run goes to build/so_port.
[[macro]]
name   = "tgw_port"
lef    = "build/tgw_port/tgw_port.lef"
gds    = "build/tgw_port/final.gds"
lib    = { slow = "build/tgw_port/tgw_port_slow.lib", typical = "build/tgw_port/tgw_port_typical.lib", fast = "build/tgw_port/tgw_port_fast.lib" }
report = "build/so_port/report.json"

# ============================================================================
# Further bench runs
# ============================================================================
# The bench takes twelve runs. These runs of the same bench count for
# coverage and mutants, and make bench-runs runs them in CI.
[[extra_bench]]
top      = "tgw_tb"
files    = ["tb/tgw_ref_pkg.sv", "tb/tgw_tb_pkg.sv", "tb/tgw_far_die.sv", "tb/tgw_local_ctrl.sv", "tb/tgw_tb.sv"]
plusargs = ["+test=lost_response", "+test=reset_response", "+test=requester_cleared", "+test=local_rate",
            "+test=cleared_request", "+test=offered_bound", "+test=full_egress_flush", "+test=replayed_answer",
            "+test=nak_during_hold", "+test=nak_during_quarantine", "+test=answer_past_hold",
            "+test=quarantine_outputs"]

# ============================================================================
# Port budgets
# ============================================================================
# In functional mode the scan ports carry nothing that is sampled. The
# partitions' chains start at the west pins, and end at pins beside each
# partition on the south edge.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.001]
output_ns = [0.0, 0.001]

# In shift mode the tester drives and samples every data port on scan_clk.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the power grid and chains are stitched after placement"

# ============================================================================
# Register port
# ============================================================================
# Registers narrower than 32 bits read their upper bits as zero and do not
# store them on a write, and csr_addr[1:0] are ignored (interface, register
# port). The netlist finds 9 such read bits and 26 such inputs.
[[allow]]
what   = "constant_output"
names  = ["csr_rdata"]
reason = "bits beyond each register's width read as zero"

[[allow]]
what   = "unread_input"
names  = ["csr_addr", "csr_wdata"]
reason = "csr_addr[1:0] are ignored, and write data bits beyond each register's width are not stored"

# ============================================================================
# Crossings
# ============================================================================
# Names are the netlist's. Synthesis names the bridge's held address and
# write data after the top-level nets that they drive.
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_bridge.request_q_reg", "u_csr_bridge.ack_q_reg"]
reason = "four-phase handshake of the register port between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["access_word[*]_reg", "access_write_reg", "access_wdata[*]_reg"]
reason = "address and write data, held stable while the handshake is in flight and read after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_bridge.rdata_q[*]_reg"]
to     = ["csr_rdata[*]_reg"]
reason = "read data, held stable until the synchronized acknowledge has been seen"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset is released through a reset synchronizer in every clock that it reaches"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
modes  = ["func"]
reason = "each goes straight to its partition, whose own reset synchronizers release it and whose own sign-off judges them"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets stay static while scan shifts"
