# REGISTERS OF THE PATCH
# Bits of the index stage's payload (is_repair is the top bit of 107, killed the third from the bottom).
set slot_killed_bit 2
set slot_is_repair_bit 106

# REPAIR
# Slew margin in percent for the patch's nets. The flow's own extraction read 100.3 ps on a patch net repaired
# to the 5% of the flow's ECO, once it was routed round the held wires.
set patch_slew_margin 20

# PLACEMENT
# Distance in um that legalization may take a new cell from its start, and the fanout above which a net's
# loads no longer pull on that start.
set patch_displacement {40 20}
set patch_pull_fanout 40

# ROUTING OF THE CHANGED NETS
# Where a new cell's pin can't be reached, held signal wires on these layers within this many database units
# of it are routed again, for at most this many attempts.
set pin_layers {M1 M2}
set pin_clearance 50
set access_attempts 12
