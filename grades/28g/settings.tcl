# PINS
set pin_reference build/flow/floorplan.def

# ECO
# The last repair round buffers nets on extracted wires, and its new buffers are routed after it. On the
# first layout one such buffer took a slew from under 95 ps to 107 ps, so this grade aims 15% under the limit.
set eco_slew_margin 15
