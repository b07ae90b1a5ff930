# Settings of the memory self-test layout

# Floorplan
# The layout takes release 1.1's slot, so the pins are copied from release
# 1.0's floorplan, which release 1.1 kept.
set pin_source_def $::env(PIN_SOURCE_DEF)

# Placement
# The cells are spread over every row, just above the lowest feasible density
# of 0.33, so that free sites and later decap cells lie between the cells they
# serve. At 0.62 the logic packed into the middle and left the free sites in
# the corners, as in release 1.1.
set place_density 0.38
# Each self-test bank is fixed under its SRAM's BIST pins, and each failure
# register under its SRAM's read pins, which draws the compare tree between it
# and the capture registers. Left to global placement, the data and enable
# registers drifted up to 700 um into the gaps between the SRAMs, and the
# trees reached up to 580 um from their capture registers towards the controller.
set sram_register_pattern {u_mbist.*}

# Clock tree
# Inside dpd_sram the BIST clock pins share the net of A_CLK and B_CLK, so all
# four go on the SRAM branch, and each leaf drives the four pins of one SRAM.
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_cluster_size 4

# Reports
# The self-test's own registers, found by name
set bist_register_pattern u_mbist.*

# Decap stage and final files
# Decap cells go into the free sites after the ECO stage, as in release 1.4.
set decap_stage 13_decap
set final_stage 13_decap

# Views
set view_library dpd_mbist
