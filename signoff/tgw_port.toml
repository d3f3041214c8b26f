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
name      = ["ing_req_head*", "ing_rsp_head*", "ing_data*", "ing_valid", "ing_last", "egr_credit", "fc_*", "sts_*"]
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

# The RTL ties the scan outputs low and leaves the scan inputs unread, since
# the chains are stitched in the layout.
[[allow]]
what   = "constant_output"
names  = ["scan_out"]
reason = "scan outputs are tied low until the chains are stitched after placement"

[[allow]]
what   = "unread_input"
names  = ["scan_in"]
reason = "scan inputs are read only by the chains stitched after placement"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_eb.write_gray", "u_eb.read_gray"]
reason = "Gray pointers of the elastic buffer, one bit changing per beat"

[[crossing]]
scheme = "synchroniser"
from   = ["u_eb.read_running", "u_eb.write_open", "u_eb.overflow_toggle", "u_deskew.locked", "u_link_train.hunt"]
reason = "single-bit status levels and toggles, each held for many cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_eb.slot"]
reason = "beat words of the elastic buffer, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "core_rst_n"]
modes  = ["func"]
reason = "rx_rst_n is released through a reset synchronizer in each clock, and core_rst_n through one in rx_clk"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n", "core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets stay static while scan shifts"
