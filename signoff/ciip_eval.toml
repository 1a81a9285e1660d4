# ============================================================================
# ciip_eval.toml  Sign-off configuration of the flat CIIP evaluator
# ============================================================================

include  = "signoff/ciip_eval.limits.toml"
design   = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/ciip_eval/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/ciip_eval/$variant/6_final.odb"
gds   = "build/flow/results/asap7/ciip_eval/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The project's models replace a word on write, as the macros do.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after floorplan, and the synthesized clock gates get test_mode on SE there"

# ----------------------------------------------------------------------------
# Scan port budgets in function
# ----------------------------------------------------------------------------

# The locked budgets cover the scan ports in shift only. In func the scan
# inputs still reach the SI pins, so every chain keeps at least the half
# period that the chains of clk have (chain 15, on pclk, has 5 ns).
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.471]
output_ns = [0.0, 0.471]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req$*"]
reason = "the APB request is a level held until the acknowledge, synchronized into clk by u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack$*"]
reason = "the acknowledge is a level held until the request drops, synchronized into pclk in u_apb"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr*", "u_apb.req_wdata*", "u_apb.req_write*"]
reason = "address and write data are loaded with the request and held until the acknowledge; clk reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata*", "u_regs.ack_error*"]
reason = "read data and error are loaded with the acknowledge and held until the request drops; pclk reads them only while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "both resets assert asynchronously and are released through their own two-flop synchronizers, rst_n also into pclk"
