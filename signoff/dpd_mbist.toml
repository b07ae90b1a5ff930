# Goldeneye-DPD release 1.5 sign-off configuration
# Release 1.1's function with the memory self-test, laid out anew at 115 MHz
# in release 1.1's slot
include = ["signoff/dpd.limits.toml", "signoff/dpd.power.toml"]
name = "dpd-mbist"
design = "build/mbist/design.json"
patience = 3

[files]
synth = "build/mbist/synth/dpd.synth.v"
def = "build/mbist/flow/final.def"
gds = "build/mbist/flow/final.gds"

[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip places release 1.5 in release 1.1's slot, with the same pins and the same supply feed"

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

# Deliberate bench faults, planted in the copy with both patches
# Release 1.0's and 1.1's faults, with the run names of release 1.5
[[fault]]
patch = "build/mbist/faults/latency_plus_one.patch"
fails = "bench:run/test=stream,case=identity,typical,extreme,floor_residue,echo_tail"

[[fault]]
patch = "build/mbist/faults/output_bit_flip.patch"
fails = "bench:run/test=stream,case=identity,typical,extreme,floor_residue,echo_tail"

[[fault]]
patch = "build/mbist/faults/valid_dropped.patch"
fails = "bench:run/test=workload,case=workload"

[[fault]]
patch = "build/mbist/faults/sync_ignored.patch"
fails = "bench:run/test=stream,case=identity,typical,extreme,floor_residue,echo_tail"

[[fault]]
patch = "build/mbist/faults/first_word_lost.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "build/mbist/faults/presetn_stops_data.patch"
fails = "bench:run/test=apb_reset"

[[fault]]
patch = "build/mbist/faults/error_lost.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/mbist/faults/hang_after_core_reset.patch"
fails = "bench:run/test=r5"

[[fault]]
patch = "build/mbist/faults/late_acknowledge.patch"
fails = "bench:run/test=r6"

[[fault]]
patch = "build/mbist/faults/valid_follows_input.patch"
fails = "bench:run/test=stream,case=identity,typical,extreme,floor_residue,echo_tail"

[[fault]]
patch = "build/mbist/faults/error_after_core_reset.patch"
fails = "bench:run/test=reset_races"

[[fault]]
patch = "build/mbist/faults/cut_read_zeroed.patch"
fails = "bench:run/test=reset_races"

[[fault]]
patch = "build/mbist/faults/status_lost_clear.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/mbist/faults/status_clear_wins.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/mbist/faults/status_high_limit_counted.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/mbist/faults/status_low_limit_counted.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/mbist/faults/status_cleared_by_presetn.patch"
fails = "bench:run/test=apb_reset"

[[fault]]
patch = "build/mbist/faults/status_bits_swapped.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/mbist/faults/status_any_write_clears.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/mbist/faults/status_read_clears.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/mbist/faults/status_odd_sample_ignored.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/mbist/faults/status_kept_by_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "build/mbist/faults/status_read_sees_same_edge.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "build/mbist/faults/status_commit_not_waited.patch"
fails = "bench:run/test=r6"

[[fault]]
patch = "build/mbist/faults/status_same_tag_skipped.patch"
fails = "bench:run/test=apb_reset"

# Faults in the memory self-test, caught at the ports
[[fault]]
patch = "build/mbist/faults/mbist_address_short.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "build/mbist/faults/mbist_start_while_running.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "build/mbist/faults/mbist_status_cleared_by_presetn.patch"
fails = "bench:run/test=mbist_resets"

[[fault]]
patch = "build/mbist/faults/mbist_functional_address_bit3.patch"
fails = "bench:run/test=mbist_stream,case=mbist_near,mbist_far,mbist_mixed"

# Faults in the memory self-test that only the memory checker sees, run on
# its own with the planted memory faults and the starts around E
[[fault]]
name = "mbist_compare_stuck_pass"
patch = "build/mbist/faults/mbist_compare_stuck_pass.patch"
command = "DESIGN_JSON=build/mbist/design.json MBIST_CHECK_DIR=build/mbist/memory_check bash build/mbist/src/tests/mbist/check_memories.sh faults"
says = "test=mbist_faults,watchdog_us=60000: FAIL"

[[fault]]
name = "mbist_background_not_inverted"
patch = "build/mbist/faults/mbist_background_not_inverted.patch"
command = "DESIGN_JSON=build/mbist/design.json MBIST_CHECK_DIR=build/mbist/memory_check bash build/mbist/src/tests/mbist/check_memories.sh faults"
says = "test=mbist_faults,watchdog_us=60000: FAIL"

[[fault]]
name = "mbist_direction_reversed"
patch = "build/mbist/faults/mbist_direction_reversed.patch"
command = "DESIGN_JSON=build/mbist/design.json MBIST_CHECK_DIR=build/mbist/memory_check bash build/mbist/src/tests/mbist/check_memories.sh faults"
says = "test=mbist_faults,watchdog_us=60000: FAIL"

[[fault]]
name = "mbist_read_with_write"
patch = "build/mbist/faults/mbist_read_with_write.patch"
command = "DESIGN_JSON=build/mbist/design.json MBIST_CHECK_DIR=build/mbist/memory_check bash build/mbist/src/tests/mbist/check_memories.sh faults"
says = "ports A and B both address word"

[[fault]]
name = "mbist_enable_early"
patch = "build/mbist/faults/mbist_enable_early.patch"
command = "DESIGN_JSON=build/mbist/design.json MBIST_CHECK_DIR=build/mbist/memory_check bash build/mbist/src/tests/mbist/check_memories.sh faults"
says = "A_BIST_EN 0 to 1 with port A enables"
