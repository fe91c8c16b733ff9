include = ["signoff/solano_tme.limits.toml", "signoff/solano_tme.bumps.toml"]
name = "solano_tme-order"
design = "order/design.json"

# The lane-clear run of the patched bench simulates 2.85 ms. In this
# configuration's record run (run 33), beside another sign-off run, CI and
# the hand-off views, it took up to 2,063 s on the final netlist at gate
# level, 86% of the 2,400 s that patience 2 allows. Every time-out is
# tripled.
patience = 3

# The patch stage's own slack run reads the routed patch with -D layout=...
[vars]
layout = "build/order/flow/final"

[files]
synth = "build/order/synth/solano_tme.v"
def = "$layout/solano_tme.def"
gds = "build/order/flow/final/solano_tme.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its own reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_ring_n"]
modes = ["shift"]
reason = "the reset_sync flops have no scan twin and keep their asynchronous set in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q*"]
reason = "the ring request enters clk_smp through u_xing.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_xing.ack_q*", "u_xing.ready_q*"]
reason = "acknowledge and ready enter clk_ring through u_ring.u_ack_sync and u_ring.u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_q*", "u_ring.address_q*", "u_ring.wdata_q*"]
reason = "held by the ring side while its request is high, and loaded by the clk_smp side only in the cycle that takes the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_xing.rdata_q*"]
reason = "held by the clk_smp side from before the acknowledge rises until the request falls, and loaded by the ring side when the synchronised acknowledge rises"

# SCAN PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

# SHIFT MODE PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# POWER
[power]
mode = "func"

# FROZEN
# Release 1.1.1 starts from release 1.1's final layout. Its except list names
# the released cells that the patch removes, left without loads when
# oldest_q's D moved onto the new cone (flow/eco_patch.py writes the list to
# patch.json).
[frozen]
start = "build/patch/flow/final/solano_tme.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_seq._140_",
    "u_seq._200_",
    "u_seq._227_",
    "u_seq._236_",
    "u_seq._237_",
    "u_seq._238_",
]
reason = "release 1.1.1 sweep order: the removed cells computed oldest_q's old next state"

# ECO TARGETS
# Set from the patch's synthesized size: the changed cone holds 32 cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 64

# HOLD MARGIN FOR THE SOC
# The specification (section Hold margin for the SoC) keeps 10 ps of hold
# slack at FF in both modes for the SoC's flat timing, so sign-off fails
# below it.
[[goal]]
figure = "hold_slack_ns"
min = 0.010
