include = ["signoff/solano_tme_1ghz.limits.toml", "signoff/solano_tme.bumps.toml"]
name = "solano_tme_1ghz-order"
design = "grade/order/design.json"

# The locked lane-clear run took 1,087 to 1,194 s at gate level on the
# grade's final netlist, against a 1,200 s time-out. Every time-out is
# doubled.
patience = 2

# The ECO stage's own slack run reads the finished layout with -D layout=...
[vars]
layout = "build/1ghz/order/flow/final"

[files]
synth = "build/1ghz/order/synth/solano_tme.v"
def = "$layout/solano_tme.def"
gds = "build/1ghz/order/flow/final/solano_tme.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_SMP_PERIOD = "1000" }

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

# SPARE CELLS
# The spare cells (spare_*) take no [[allow]] entry. Each input is tied low
# through the cell's own tie cell and each output is left open, which the
# netlist check accepts: it lists no constant output, unread input or
# undriven pin for them on the placed layout. It does report a spare input
# left open as undriven, so an ECO drives every input that it cuts from a tie.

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
# Release 1.3.1 starts from release 1.3's final layout. It reconnects four
# spare cells of the sequencer and adds wiring on M1 to M4 and the vias
# between them, so the base layers, M5 to M9, the vias from V4 up, the clock
# tree and every cell's place stay as released.
[frozen]
start = "build/1ghz/eco/flow/final/solano_tme.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# ECO TARGETS
# No cell is added, removed, moved or resized. The plan routes 9 nets (4
# new, 4 released nets joined from one kept pin and oldest_q's old next
# state, which moves from the flop to a spare, from its driver) and takes the
# wiring off 4 tie nets, so at most 13 nets change their wiring
# (flow/metal_eco.py prints the same bound from the plan).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13

# HOLD MARGIN FOR THE SOC
# The specification (section Hold margin for the SoC) keeps 10 ps of hold
# slack at FF in both modes for the SoC's flat timing, so sign-off fails
# below it.
[[goal]]
figure = "hold_slack_ns"
min = 0.010
