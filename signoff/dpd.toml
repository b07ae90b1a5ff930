# Goldeneye-DPD sign-off configuration
include = "signoff/dpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dpd.synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# Deliberate bench faults, planted at the ports of dut
[[fault]]
patch = "tests/faults/latency_plus_one.patch"
fails = "bench:run/test=stream,case=identity"

[[fault]]
patch = "tests/faults/output_bit_flip.patch"
fails = "bench:run/test=stream,case=identity"

[[fault]]
patch = "tests/faults/valid_dropped.patch"
fails = "bench:run/test=workload,case=workload"

[[fault]]
patch = "tests/faults/sync_ignored.patch"
fails = "bench:run/test=stream,case=extreme"

[[fault]]
patch = "tests/faults/first_word_lost.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/presetn_stops_data.patch"
fails = "bench:run/test=apb_reset"

[[fault]]
patch = "tests/faults/error_lost.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/hang_after_core_reset.patch"
fails = "bench:run/test=r5"

[[fault]]
patch = "tests/faults/late_acknowledge.patch"
fails = "bench:run/test=r6"
