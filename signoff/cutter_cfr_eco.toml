include = "signoff/cutter_cfr.limits.toml"
design = "eco/peak_irq/design.json"

# Release 1.2's build folder and the ECO's; make passes its own with -D
[vars]
build = "build/flow"
eco_build = "build/peak_irq"
power_run = "test=workload"

[files]
synth = "$eco_build/flow/synth/synth.v"
odb = "$eco_build/flow/final/final.odb"
gds = "$eco_build/flow/final/final.gds"

# THE ECO ON RELEASE 1.2
# Nothing of the start may move; the new cells, their nets and the scan and
# clock pins they join are the change.
[frozen]
start = "$build/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
except = ["eco_peak_irq_*", "u_regs.peak_event*", "u_regs.peak_count*", "u_regs.irq_status?3?_reg", "u_regs.irq_status?4?_reg", "u_regs.irq_mask?3?_reg", "u_regs.irq_mask?4?_reg", "ECO_FILL_*"]
reason = "the change's cone cells (eco_peak_irq_*), its 38 new registers, and fill in the gaps that the removed cells left"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORT BUDGETS
# As in release 1.2: the test ports are held to the up-converter's and the
# DAC's budgets in func, and get a fifth of the 5 ns shift period in shift.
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
reason = "scan flops are swapped in after the floorplan, the chains are stitched after global placement, and the ECO's flops join the chains' heads"

# POWER
# As in release 1.2, the bench's workload leaves the histograms off; the
# histogram run is -D power_run=test=histogram.
[power]
workload = "$power_run"

# TARGETS OF THE ECO
# Bounds derived in the specification from the patch's own synthesis
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1152

[[goal]]
figure = "cells_removed"
max = 882

[[goal]]
figure = "nets_rerouted"
max = 1550

[[goal]]
figure = "power_mw"
max = 70.0
