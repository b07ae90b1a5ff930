# Settings of the 125 MHz grade

# Floorplan
# Either grade must take the same slot, so the pins are copied from release
# 1.0's floorplan, which release 1.1 kept.
set pin_source_def $::env(PIN_SOURCE_DEF)

# Placement
# The DAC outputs and dac_sync have 2.35 ns of the 8.0 ns cycle, so their
# registers are fixed next to the east pins.
set port_register_edges {east}

# Views
# Both grades' models describe the cell dpd, so the library name tells them apart.
set view_library dpd125
