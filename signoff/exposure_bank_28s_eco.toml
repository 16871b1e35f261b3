include = "signoff/exposure_bank_28g.limits.toml"
design = "eco22/design.json"

[files]
synth = "build/eco22/synth/exposure_bank.v"
def = "build/eco22/flow/final.def"
gds = "build/eco22/flow/exposure_bank.gds"

# METAL-ONLY FIX
# Release 2.2 changes the routed 2.1 base in metal and vias alone. Its spare cells are used as they sit.
[frozen]
start = "build/28s/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.2 is a metal-only fix of the 2.1 base, whose base layers are made; the plan changes M1 to M6 and V1 to V5 only (M1 by the new vias V1 alone), M6 and V5 because five of the nets that it routes again had wires on M6 in the base"

# No cell is added, removed, moved or resized, fill included, because the base layers are made.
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

# The nets whose pins the fix changes, and the held nets that the router had to route again to reach a spare
# pin. The held trial route of the final plan changed 25 nets and routed no held net again.
[[goal]]
figure = "nets_rerouted"
max = 25

# SPARE MAP
# The map of the fixed layout, each used spare marked with what it serves, goes with the hand-off views.
[[rebuilt]]
committed = "eco22/spares.csv"
built = "build/eco22/views/exposure_bank_spares.csv"

# MASK LIST
# The layers whose shapes differ from the base's, for the fab, written by scripts/mask_list.py.
[[rebuilt]]
committed = "eco22/masks.csv"
built = "build/eco22/views/exposure_bank_masks.csv"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/exposure_bank.sdc"]
vars = { CORE_PERIOD_PS = "1140.8" }

[[mode]]
name = "shift"
sdc = ["constraints/exposure_bank.sdc"]
vars = { CORE_PERIOD_PS = "1140.8" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and stitched by location after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously into its own reset synchronizer and releases through two flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q"]
reason = "four-phase request from reg_clk, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_q"]
reason = "four-phase acknowledge from the core, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_q", "u_reg_port.addr_q", "u_reg_port.wdata_q"]
reason = "command held by the handshake and captured in the core under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold_q"]
reason = "read data held in the core until the synchronized acknowledge has been seen"

# POWER
# Feed points on every M9 strap in four rows, at the pitch of the parent's supply bumps.
[power]
mode = "func"
sources.VDD = [
    ["M9", 11.16, 27.54], ["M9", 32.76, 27.54], ["M9", 54.36, 27.54], ["M9", 75.96, 27.54], ["M9", 97.56, 27.54], ["M9", 119.16, 27.54], ["M9", 140.76, 27.54], ["M9", 162.36, 27.54], ["M9", 183.96, 27.54], ["M9", 205.56, 27.54], ["M9", 227.16, 27.54], ["M9", 248.76, 27.54],
    ["M9", 11.16, 82.62], ["M9", 32.76, 82.62], ["M9", 54.36, 82.62], ["M9", 75.96, 82.62], ["M9", 97.56, 82.62], ["M9", 119.16, 82.62], ["M9", 140.76, 82.62], ["M9", 162.36, 82.62], ["M9", 183.96, 82.62], ["M9", 205.56, 82.62], ["M9", 227.16, 82.62], ["M9", 248.76, 82.62],
    ["M9", 11.16, 137.70], ["M9", 32.76, 137.70], ["M9", 54.36, 137.70], ["M9", 75.96, 137.70], ["M9", 97.56, 137.70], ["M9", 119.16, 137.70], ["M9", 140.76, 137.70], ["M9", 162.36, 137.70], ["M9", 183.96, 137.70], ["M9", 205.56, 137.70], ["M9", 227.16, 137.70], ["M9", 248.76, 137.70],
    ["M9", 11.16, 192.78], ["M9", 32.76, 192.78], ["M9", 54.36, 192.78], ["M9", 75.96, 192.78], ["M9", 97.56, 192.78], ["M9", 119.16, 192.78], ["M9", 140.76, 192.78], ["M9", 162.36, 192.78], ["M9", 183.96, 192.78], ["M9", 205.56, 192.78], ["M9", 227.16, 192.78], ["M9", 248.76, 192.78],
]
sources.VSS = [
    ["M9", 7.56, 27.54], ["M9", 29.16, 27.54], ["M9", 50.76, 27.54], ["M9", 72.36, 27.54], ["M9", 93.96, 27.54], ["M9", 115.56, 27.54], ["M9", 137.16, 27.54], ["M9", 158.76, 27.54], ["M9", 180.36, 27.54], ["M9", 201.96, 27.54], ["M9", 223.56, 27.54], ["M9", 245.16, 27.54],
    ["M9", 7.56, 82.62], ["M9", 29.16, 82.62], ["M9", 50.76, 82.62], ["M9", 72.36, 82.62], ["M9", 93.96, 82.62], ["M9", 115.56, 82.62], ["M9", 137.16, 82.62], ["M9", 158.76, 82.62], ["M9", 180.36, 82.62], ["M9", 201.96, 82.62], ["M9", 223.56, 82.62], ["M9", 245.16, 82.62],
    ["M9", 7.56, 137.70], ["M9", 29.16, 137.70], ["M9", 50.76, 137.70], ["M9", 72.36, 137.70], ["M9", 93.96, 137.70], ["M9", 115.56, 137.70], ["M9", 137.16, 137.70], ["M9", 158.76, 137.70], ["M9", 180.36, 137.70], ["M9", 201.96, 137.70], ["M9", 223.56, 137.70], ["M9", 245.16, 137.70],
    ["M9", 7.56, 192.78], ["M9", 29.16, 192.78], ["M9", 50.76, 192.78], ["M9", 72.36, 192.78], ["M9", 93.96, 192.78], ["M9", 115.56, 192.78], ["M9", 137.16, 192.78], ["M9", 158.76, 192.78], ["M9", 180.36, 192.78], ["M9", 201.96, 192.78], ["M9", 223.56, 192.78], ["M9", 245.16, 192.78],
]
