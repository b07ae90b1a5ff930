# Goldeneye-DPD release 1.4 sign-off configuration
# The 125 MHz grade's routed layout with decap cells in its free sites
include = ["signoff/dpd125.limits.toml", "signoff/dpd.power.toml"]
name = "dpd125-decap"
design = "build/g125/design.json"
patience = 3

[vars]
flow = "build/decap125/flow"

[files]
synth = "build/g125/synth/dpd.synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[frozen]
start = "build/g125/flow/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "the grade is handed off, so the decap stage may only fill free sites"

# Decap stage targets
# From the release 1.4 record: the stage places decap cells and fillers only in
# sites that fillers held, and routes nothing. Sign-off counts neither kind as
# an added cell (run J1), so no cell may be added, removed, resized or moved,
# and no net rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers in shift mode"

# Handshake between the APB slave and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req", "u_regs.core_ack"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_addr", "u_apb.apb_wdata", "u_apb.apb_write", "u_apb.apb_tag"]
reason = "APB hold register, written only while the request is low and read by the core only while its synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_err", "u_regs.core_tag"]
reason = "response register, written only while the acknowledge is low and read by the slave only while its synchronised acknowledge is high"

# Structure
[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register is wider than 12 bits, and COMMIT takes any write, so write data bits 31:12 are never read"

# Deliberate bench faults of release 1.1, planted in the patched copy
# Sign-off runs the bench at the first clock's period, 8.0 ns here.
# Release 1.0's faults, at the ports of dut
[[fault]]
patch = "build/eco/faults/latency_plus_one.patch"
fails = "bench:run/test=stream,case=identity"

[[fault]]
patch = "build/eco/faults/output_bit_flip.patch"
fails = "bench:run/test=stream,case=identity"

[[fault]]
patch = "build/eco/faults/valid_dropped.patch"
fails = "bench:run/test=workload,case=workload"

[[fault]]
patch = "build/eco/faults/sync_ignored.patch"
fails = "bench:run/test=stream,case=extreme"

[[fault]]
patch = "build/eco/faults/first_word_lost.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "build/eco/faults/presetn_stops_data.patch"
fails = "bench:run/test=apb_reset"

[[fault]]
patch = "build/eco/faults/error_lost.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/eco/faults/hang_after_core_reset.patch"
fails = "bench:run/test=r5"

[[fault]]
patch = "build/eco/faults/late_acknowledge.patch"
fails = "bench:run/test=r6"

[[fault]]
patch = "build/eco/faults/valid_follows_input.patch"
fails = "bench:run/test=stream,case=floor_residue,echo_tail"

[[fault]]
patch = "build/eco/faults/error_after_core_reset.patch"
fails = "bench:run/test=reset_races"

[[fault]]
patch = "build/eco/faults/cut_read_zeroed.patch"
fails = "bench:run/test=reset_races"

# Faults in the clamp status
[[fault]]
patch = "build/eco/faults/status_lost_clear.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/eco/faults/status_clear_wins.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/eco/faults/status_high_limit_counted.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/eco/faults/status_low_limit_counted.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/eco/faults/status_cleared_by_presetn.patch"
fails = "bench:run/test=apb_reset"

[[fault]]
patch = "build/eco/faults/status_bits_swapped.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/eco/faults/status_any_write_clears.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/eco/faults/status_read_clears.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/eco/faults/status_odd_sample_ignored.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/eco/faults/status_kept_by_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "build/eco/faults/status_read_sees_same_edge.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/eco/faults/status_commit_not_waited.patch"
fails = "bench:run/test=r6"

[[fault]]
patch = "build/eco/faults/status_same_tag_skipped.patch"
fails = "bench:run/test=apb_reset"
