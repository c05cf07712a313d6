# Mangaba-DFE base revision
include = "signoff/mangaba_dfe.limits.toml"
design = "design.json"

[files]
synth = "build/mangaba_dfe/1_synth.v"
def = "build/mangaba_dfe/12_final.def"
gds = "build/mangaba_dfe/12_final.gds"

# Group buffer banks
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Known-symbol table
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Tap banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Clock, reset and test control pins, which carry no budget
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en", "scan_mode"]
driver = "sg13g2_buf_4"

# Scan data in functional mode, at the budget of the memory test port
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Functional ports while shifting, at their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mbist_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched by location after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.req"]
reason = "the APB request is held until acknowledged and enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack"]
reason = "the core acknowledge follows the request and enters the APB domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_up"]
reason = "the core reset state enters the APB domain through a two-flop synchronizer and rises late enough that pclk sees every core reset for three of its periods"

[[crossing]]
scheme = "qualified"
from = ["u_registers.held_addr", "u_registers.held_wdata", "u_registers.held_write"]
reason = "the held address, write data and direction are loaded before the request rises and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.answer_rdata", "u_registers.answer_error"]
reason = "the read data and error are loaded only as the acknowledge rises and taken in the APB domain only after the synchronized acknowledge"

# Reset pins
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset pin straight from the ports and holds them released while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their own domain"

# APB enable, which the slave does not need
[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the slave starts each transfer from its setup phase (psel) and holds pready low until the core answers, so the access phase adds nothing that penable would tell it"

# Kit decks
# Run the kit's extra DRC rules too, which a release of over 10,000 cells would leave out, since
# chip integration runs them
[decks]
extra_rules = true
