include = "signoff/cutter_cfr.limits.toml"
design = "design.json"

# The flow's build folder; make signoff passes its own with -D build=...
[vars]
build = "build/flow"
power_run = "test=workload"

[files]
synth = "$build/synth/synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORT BUDGETS
# The specification gives no budget for the test ports. In func they are
# held to the up-converter's and the DAC's budgets; in shift every port gets
# one fifth of the 5 ns shift period from the tester.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.325]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.apb_req_reg", "u_apb_bridge.core_ack_reg", "u_apb_bridge.u_core_reset_sync.sync_stage[0][1]_reg", "u_regs.irq_reg"]
reason = "the handshake's request, acknowledge and core-reset-seen levels and the interrupt level, each a flop output into a two-flop cfr_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "apb_presetn"]
reason = "asynchronous resets, asserted at once and released through cfr_reset_sync; test_mode bypasses them only in test"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.apb_addr_hold[*]_reg", "u_apb_bridge.apb_wdata_hold[*]_reg", "u_apb_bridge.apb_write_hold_reg"]
reason = "held while the request is high; the core loads them on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_rdata_hold[*]_reg", "u_apb_bridge.core_error_hold_reg"]
reason = "held while the acknowledge is high; the APB side loads them on its synchronised acknowledge"

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-addressed, so address bits 1 and 0 are ignored; the bridge takes address and data in the setup phase and every transfer has wait states, so apb_penable is not needed"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# POWER
# The testbench's workload leaves the histograms off. The histogram run
# (-D power_run=test=histogram) gives the block with every histogram
# counting, for the chip's power and drop budgets.
[power]
workload = "$power_run"

# Register files clocked only on their reads and writes; the estimate is
# derived in the specification under Power.
[[goal]]
figure = "power_mw"
max = 70.0
