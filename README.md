# Goldeneye-DPD

Goldeneye-DPD is the flux-line predistortion filter for one channel of a
superconducting-qubit control chip. Each 115 MHz clock it takes a word of two
16-bit samples, runs it through two exponential-correction stages, a four-tap
dense FIR and four reflection taps, and hands two corrected samples to the DAC
interface exactly 10 cycles later. It is one flat hardened block, `dpd`, on
IHP SG13G2, with about 36,000 standard cells and four
`RM_IHPSG13_2P_512x32_c2_bm_bist` two-port SRAMs that keep the last 1,024
cascade samples for the echo taps. The design is one flat level, so timing
across levels does not apply.

![Routed layout of dpd](doc/dpd_routed.png)

*The routed block (run L3, `make picture-routed` at commit 19c74e9): the
four SRAMs in the corners, the data path in the central channel from west to
east. The legal placement of the same run, with the TopMetal1 supply straps,
is in `doc/dpd_placed.png` (`make picture`, same commit).*

## Release 1.0

Release 1.0 is built from commit af42ac9. In a fresh clone at that commit,
with an empty `build/` and `HOME`, one `make signoff` (run S8, 37 minutes)
synthesized the block, laid it out to GDS, wrote every hand-off view, gave
`SIGNOFF PASS` with 31 checks passed (`record` compared, the goal on
`die_area_um2` met), and passed every own check: floorplan and scan targets,
scan shift, four-state reset, the handshake crossing check, netlist latency,
the proof of the final netlist against the RTL and the check of the views.
`signoff run signoff/dpd.toml --release` then passed on that same build
(run S9) with nothing open. `runs/manifest_S8.rst` lists each view with its
size and SHA-256, and a rebuild gives the same files; `runs/release_1_0.rst`
holds the record, and `runs/timing_S8.rst` names the worst paths and the
interface margins.

The chip receives the GDS, the abstract LEF, the final netlist, SPEF at
maximum and minimum RC, timing models at the slow corner with maximum RC and
at the fast corner with minimum RC, and the constraints of both modes, as
*Goldeneye-DPD integration notes* describes. `make signoff` rebuilds the
released design from a checkout of that commit.

## Release 1.1

Release 1.1 adds the `STATUS` register, whose two bits tell software that the
output was clamped high or low since it last cleared them, and reads revision
2 in `ID` (0x44504402). Function, latency, ports and every other register are
those of release 1.0. Because release 1.0 was handed off, the change is an
ECO on its routed database: the RTL, model and test changes are a patch in
`eco/`, applied to a copy of the repository under `build/`, and
`flow/eco_status.tcl` adds 23 cells in free sites (two of them scan
flip-flops, in chain 3), moves, resizes and removes nothing, and routes only
the nets that it touches. `signoff/dpd_eco.toml` signs it off with the same
limits, a `[frozen]` table on release 1.0's routed database and the ECO's own
targets. Release 1.1 is built from commit d5c505b; run S11 (one `make
signoff` in a fresh clone, which rebuilds release 1.0 and the ECO) gave
`SIGNOFF PASS` on both configurations and passed the own checks of both, and
`--release` on the ECO's configuration passed with nothing open (run S12).
`runs/eco_status.rst` holds the record and `runs/manifest_S11.rst` the
manifest of the ECO's views.

| target | required | release 1.0 (S8) | release 1.1 (S10, S11) | status |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass, 31 checks | pass, 31 checks; `--release` passed | met |
| clock at slow, setup | >= 0 | +0.988 ns | +0.987 ns | met |
| hold, every corner | >= 0 | +0.084 ns | +0.084 ns | met |
| loop group `iir_loop`, slow | >= 0 | +1.230 ns (sign-off) | +1.230 ns (sign-off) | met |
| latency | constant, at most 18 cycles | 10 | 10 on the patched RTL and the ECO netlist | met |
| frozen: ports, placement, pins, pin order, outline | unchanged | -- | unchanged | met |
| cells added / removed / resized / moved | at most 23 / 0 / 0 / 0 | -- | 23 / 0 / 0 / 0 | met |
| nets rerouted | at most 70 | -- | 63 | met |
| equivalence of the final netlist | proved, exit 0 | proved equal to the RTL | since release 1.3 proved equal to the patched RTL in one job (exit 0 in 39 minutes in S16; runs Q1, Q2); also equal to the reference netlist, which is proved equal to the patched RTL | met |
| status faults caught by the bench | every one | -- | 11 of 11 (23 of 23 with release 1.0's) | met |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.5/99.4%; 29/30, 15/20 | 99.5/99.4%; 29/30, 15/20 | met |
| static IR drop | <= 3% | 0.048% | 0.048% | met |
| power (workload) | reported | 58.3 mW | 58.3 mW | -- |

## Release 1.2: the 125 MHz grade

Release 1.2 is a second grade of release 1.1: the same function (the released
RTL with `eco/status.patch` applied) with `clk` at 125 MHz (8.0 ns), for a
DAC clock of 1.0 GS/s divided by 8. It is laid out anew from synthesis in
release 1.1's slot, with the same outline, signal pins, pin order and
TopMetal1 supply straps, so the chip can place either grade in one slot and
feed it the same way. `make grade` builds it in `build/g125` and
`signoff/dpd125.toml` signs it off, with the grade's locked limits and a
`[frozen]` table on release 1.1's routed layout. The layout differs from
release 1.0's flow in one setting: the DAC-side port registers are fixed next
to the east pins, because the DAC budget is 2.35 ns (run G2).
`runs/grade_125.rst` holds the record.

**Release 1.2 did not sign the grade off.** Its layout passed every sign-off
check at 8.0 ns, but the then locked testbench failed two rounds of
`core_reset` at that period (they raised `rst_n` 0.4 ns before a clock edge,
after the testbench's own sample point), and the fast timing model's `in_data`
hold was 2 ps outside the view check's tolerance. Release 1.3 closes both
without touching the layout (below).

Release 1.2 is built from commit 5e62c10. In a fresh clone at that commit,
with an empty `build/` and `HOME`, one `make signoff` (run S14, 107 minutes)
rebuilt release 1.0, the release 1.1 ECO and the grade. It gave `SIGNOFF
PASS` on `dpd` and `dpd-eco` with their own checks passing and their final
DEFs byte-identical to run S11's, and `SIGNOFF OPEN` on `dpd125` (27 checks
passed, record compared, open only on the listed items); the grade's own
checks passed but for the listed view figure. `signoff run
signoff/dpd125.toml --release` on that build (run S15) fails on the listed
items, as the release bars allow nothing open. `runs/manifest_S14.rst` lists
the grade's views and `runs/timing_S14.rst` its worst paths and port
margins.

![Routed layout of the 125 MHz grade](doc/dpd125_routed.png)

*The grade's routed block (run G2, `make picture-routed FLOW_VARIANT=g125`
at commit d8c1895), with the port registers of the east edge next to their
pins.*

| target | required | release 1.1 (S10, S11), 115 MHz | 125 MHz grade (S13, S14) | status |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass, 31 checks | `SIGNOFF OPEN`, 27 passed; bench, gatesim, coverage, mutants and faults open on one testbench run, `core_reset`; `--release` fails (S15) | not met, listed |
| clock at slow, setup | >= 0 | +0.987 ns | +0.821 ns | met |
| hold, every corner | >= 0 | +0.084 ns | +0.069 ns | met |
| loop group `iir_loop`, slow | >= 0 | +1.230 ns | +0.943 ns | met |
| `in_data`, `in_valid` (3.9 ns) | >= 0 | +2.581 ns | +2.296 ns | met |
| `dac_data`, `dac_valid` (5.65 ns) | >= 0 | +1.636 ns | +1.397 ns | met |
| `dac_sync` (5.65 ns) | >= 0 | +1.584 ns | +1.216 ns | met |
| frozen: ports, pins, pin order, outline | release 1.1's | -- | 0 changes; feed points and abstract equal | met |
| latency on the final netlist | 10 cycles, three coefficient sets and the workload | 10 | 10 at 8.0 ns | met |
| equivalence of the final netlist | proved, exit 0 | two steps | against the patched RTL in one job, exit 0 (13 s in S14); a changed gate fails it | met |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.5/99.4%; 29/30, 15/20 | not measured (the bench fails `core_reset` at 8.0 ns) | open, listed |
| static IR drop | <= 3% | 0.048% | 0.055% | met |
| cells (synthesized, sign-off's count) | about 34,000 | 31,559 | 31,862 | met |
| power (workload, typical) | reported | 58.3 mW | 62.8 mW | -- |

## Release 1.3: the 125 MHz grade signed off

Release 1.3 changes no RTL and no layout. The final DEFs of release 1.0,
release 1.1 and the grade are byte-identical to release 1.2's. It changes:

- The testbench holds at any `clk` period from 7.5 to 10 ns (*Goldeneye-DPD
  testbench*, section *Clock period and stimulus timing*): every stimulus
  time is derived from the period or moved off both clocks' edges, and a
  guard fails any run in which the testbench changes an input inside that
  clock's sample window (`make bench-guard-check` shows it failing on a
  planted release). The patched testbench runs `pclk` at 19.92 ns, within 1%
  of its 20 ns, so that the two clocks drift across each other at 8.0 ns as
  they do at 8.695 ns. It also finds its case files beside itself, so the
  stream runs check `STATUS` against their clamp flags under sign-off too,
  which they had not done before.
- Two `STATUS` outcomes of *Goldeneye-DPD interface* get bench cases, each
  with a fault in `dpd_regs` that it catches: a read or clear during a commit
  (run `r6`) and a clear held through `presetn` pulses (run `apb_reset`).
- The hand-off parasitics take each via's resistance from the technology LEF,
  as sign-off's extraction does (the platform's RC settings gave a tenth).
  The SPEF and timing models of all three configurations supersede release
  1.2's. The grade's fast model now lies within 0.040 ns of sign-off's `in_data`
  hold, inside the view check's tolerance (run V1).
- Release 1.1's ECO netlist is proved against the patched RTL in one job,
  with both syntheses' hints (runs Q1, Q2); `make signoff` runs it beside the
  sign-off runs.
- A review of these changes found nine faults, rows R25 to R33 of
  *Goldeneye-DPD design review*, all fixed.

Release 1.3 is built from commit c1f79c3. In a fresh clone at that commit,
with an empty `build/` and `HOME`, one `make signoff` (run S16, 122
minutes) gave `SIGNOFF PASS` on `dpd`, `dpd-eco` and `dpd125`, each with its
own checks passing, and final DEFs byte-identical to run S14's
(613faf428de0..., f58223c1a1f3..., 745ce37c27aa...). `signoff run
signoff/dpd125.toml --release` (run S17) and `signoff run
signoff/dpd_eco.toml --release` (run S18) then passed with nothing open.
`runs/release_1_3.rst` holds the record, and `runs/manifest_S16_*.rst` list
the views of the three configurations.

| target | required | release 1.1 (S16), 115 MHz | 125 MHz grade (S16), 125 MHz | status |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass, 32 checks, `record` compared; `--release` passed (S18) | pass, 32 checks, `record` compared; `--release` passed (S17) | met |
| clock at slow, setup | >= 0 | +0.987 ns | +0.821 ns | met |
| hold, every corner | >= 0 | +0.084 ns | +0.069 ns | met |
| testbench at any `clk` period from 7.5 to 10 ns | every run passes | 108 of 108 runs at nine periods (B3); CI at eight (B5) | same testbench | met |
| bench, gate-level runs | every run passes | 16 of 16; 24 of 24 at 8.695 ns | 16 of 16; 24 of 24 at 8.0 ns | met |
| coverage | 90% | 99.5% of lines (436 of 438), 99.4% of branches (161 of 162) | the same | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 | met |
| faults caught by their named run | every one | 25 of 25 | 25 of 25 | met |
| equivalence of the final netlist | proved, exit 0 | against the patched RTL in one job, exit 0 in 2,319 s; a changed gate fails it | against the patched RTL in one job, exit 0 in 15 s; a changed gate fails it | met |
| views against sign-off's timing | within the view check's tolerance | fast `in_data` hold 0.042 of 0.097 ns | fast `in_data` hold 0.040 of 0.102 ns | met |
| final DEF | unchanged | equal to S14's (f58223c1a1f3...) | equal to S14's (745ce37c27aa...) | met |
| power (workload, typical) | reported | 58.3 mW | 62.9 mW | -- |

## Release 1.4: decap cells in release 1.1 and the 125 MHz grade

Release 1.4 puts the kit's decap cells into the free row sites of the two
handed-off layouts, release 1.1 and the 125 MHz grade, as a stage on each
routed database (`flow/decap.tcl`, `make decap`, `make decap125`). It changes
no RTL, no testbench check, no placed cell, wire or pin, and no outline; the
timing netlist stays the start's. The configurations are
`signoff/dpd_decap.toml` (`dpd-decap`) and `signoff/dpd125_decap.toml`
(`dpd125-decap`), with goals of no cell added, removed, resized or moved and
no net rerouted.

- Cause (run H1): decap placed as a stock fill step would, on a copy of
  release 1.1's routed database, breaks no rule: the router's checker and
  sign-off's DRC (the kit's deck with its extra rules) find nothing. The
  router draws no Metal1 wire in this design, and the closest library
  Metal1 to a cell's edge leaves 0.235 um to a decap. The fill stage's
  comment, which blamed rule M1.b, was corrected.
- The stage places `sg13g2_decap_8`, else `sg13g2_decap_4`, in every free
  site whose Metal1 keeps the technology LEF's spacing to the pins, vias and
  supply shapes already there, and probes its own query on known clashes and
  at the rule's edge (run H2 shows it failing on a weakened copy). It placed
  63,979 decaps in release 1.1 and 63,741 in the grade, 95% of the free
  sites; the rest are gaps of one to three sites.
- Budget: *Goldeneye-DPD specification*, section *Power integrity*, estimates
  the decap that the logic needs (4,557 pF at 8.695 ns, 4,292 pF at 8.0 ns);
  the layouts hold 2,058 pF and 2,050 pF, about 45%, and only about a fifth
  sits next to the dense logic that it serves (`doc/dpd_decap_map.png`).
  The shortfall is an open item in `signoff/pending`; `make decap-budget`
  fails if the decap falls below the listed figure.
- The views: `dpd.v` (for timing), `dpd.lef` and both SDC files are
  byte-identical to the start's; `dpd_lvs.v` is new and holds every cell with
  its supply pins, decap cells included, for LVS; GDS, SPEF and timing models
  change (*Goldeneye-DPD integration notes*, section *Release 1.4: decap
  cells*).
- A review found four faults, rows R34 to R37 of *Goldeneye-DPD design
  review*, all fixed.

Release 1.4 is built from commit 10a5edb. In a fresh clone at that commit,
with an empty `build/` and `HOME`, one `make signoff` (run S19, 225 minutes)
gave `SIGNOFF PASS` on `dpd`, `dpd-eco`, `dpd125`, `dpd-decap` and
`dpd125-decap`, each with `record` compared and its own checks passing; the
final DEFs of release 1.0, release 1.1 and the grade are byte-identical to
run S16's, and both decap layouts and all their views to the development
build's. `signoff run signoff/dpd_decap.toml --release` (run S20, 40
minutes) then passed with nothing open. The same release run on
`dpd125-decap` (S21) was stopped before its end when the release had to
land; run S22 repeated it on the same build in the next session and passed
with nothing open (41 minutes), so both decap configurations have passed
their release bars. `runs/decap_1_4.rst` holds the record,
`runs/manifest_S19_decap.rst` and `runs/manifest_S19_decap125.rst` list the
views, and `runs/timing_S19_decap*.rst` the worst paths and port margins.

![Decap in release 1.1](doc/dpd_decap_map.png)

*Release 1.1 with decap (run S19, `make decap-maps` at commit 10a5edb):
logic grey, decap cells green, the remaining fillers white, the SRAMs blue.
The decap fills the corners and the channel between the SRAMs; the dense
logic in the middle has little room for it. The grade's map is
`doc/dpd125_decap_map.png`.*

| target | required | release 1.1 with decap (S19), 115 MHz | grade with decap (S19), 125 MHz | status |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass, 32 checks, `record` compared; `--release` passed (S20) | pass, 32 checks, `record` compared; `--release` passed (S22) | met |
| frozen start | no cell added, removed, resized or moved; no net rerouted | 0, 0, 0, 0; 0 | 0, 0, 0, 0; 0 | met |
| setup, slow / hold, fast / `iir_loop` | >= 0 | +0.987 / +0.084 / +1.230 ns, as release 1.1 | +0.821 / +0.069 / +0.943 ns, as the grade | met |
| port margins | >= 0 | as release 1.1 (`in_data` hold +0.119 ns, `dac_sync` setup +1.584 ns) | as the grade (`in_data` hold +0.072 ns, `dac_sync` setup +1.216 ns) | met |
| DRC, LVS, router | no marker | none (kit deck with extra rules) | none | met |
| static IR drop | <= 3% per rail | 0.137% (`VDD`, 1.64 mV; 0.58 mV without decap) | 0.060% (`VDD`, 0.72 mV) | met |
| decap budget | *Power integrity*'s estimate | 2,058 of 4,557 pF (45%); 1,011 pF beside the logic it serves | 2,050 of 4,292 pF (48%); 1,044 pF beside its logic | open, listed |
| timing netlist | the start's | byte-identical to release 1.1's | byte-identical to the grade's | met |
| proof of the final netlist | exit 0 | against the reference netlist, exit 0 in 3.8 s; a changed gate fails | against the patched RTL, exit 0 in 21.4 s; a changed gate fails | met |
| views against sign-off | within the view check's tolerance | fast `in_data` hold 0.041 of 0.097 ns | fast `in_data` hold 0.040 of 0.102 ns | met |
| power (workload, typical) | reported | 58.35 mW (decap leakage 0.048 mW) | 62.90 mW | -- |

## Release 1.5: memory self-test

Release 1.5 lets the chip test the four history SRAMs through APB alone. A
write to `MBIST_CTRL` (0x010) starts March C- with a solid and a checkerboard
background on all four SRAMs at once, through the macros' own BIST inputs at
the functional clock, and `MBIST_STATUS` (0x014) reports done, a fail bit per
SRAM and the place of the first miscompare after 10,245 clocks; `ID` reads
0x44504403. The filter runs on, with its reflection taps zero during the test
and restarting after it. The block is laid out anew at 115 MHz in release
1.1's slot (same outline, pins, pin order, straps and feed), with decap cells
spread among the logic. The change is `eco/mbist.patch`, applied after the
clamp status patch (`make mbist-source`); `rtl/` stays equal to the locked
copy. The configuration is `signoff/dpd_mbist.toml` (`dpd-mbist`), with a
frozen table on release 1.1's routed layout that keeps its ports, pins, pin
order and outline. *Goldeneye-DPD integration notes*, section *Memory
self-test*, tells the chip how to run the test and which views supersede
which.

- The SRAM's bit map was read from the kit's netlist and layout (run T1): its
  column mux is 4, not 2, so the physical checkerboard is `a[0] XOR a[2]`,
  not the plan's `a[0] XOR a[1]` (`scripts/checkerboard_map.py`).
- Testbench (written from the specification by an engineer who did not write
  the RTL): runs `mbist`, `mbist_stream` (bit-exact against the model through
  the window and the refill at three coefficient sets, delays 8 to 1,000,
  odd ones included) and `mbist_resets`, `FIGURE mbist_cycles 10245`, at
  every supported `clk` period; a memory checker (`make mbist-memory-check`)
  plants 51 faults in the SRAM models and checks every status field, the
  March order, the written pattern, the one-word-per-edge rule and the
  `*_BIST_EN` switching rule. Nine faults planted in the patched RTL, each
  with the run or checker command that catches it.
- A review found five faults (R38 to R42 of *Goldeneye-DPD design review*,
  beside M1 to M6 of the plan's review), all fixed.
- Sign-off found a latent fault of the scan stitch, whose pattern for
  flip-flops that may not end a chain matched nothing; it ended a chain of
  the new layout in a synchroniser's first stage (run S23). Fixed; no chain
  of releases 1.0 to 1.4 ends in such a flip-flop.

On the development build (layout `ac5f933f2aeb`, commit ca38065),
`signoff run signoff/dpd_mbist.toml --release` (run S26, 64 minutes) gave
`SIGNOFF PASS dpd-mbist: 32 passed` with nothing open, and
`make own-checks-mbist` passed (memory checker, floorplan and scan targets,
feed trial, same slot, BIST report, scan shift and its fault, four-state
reset, crossing, netlist latency, the proof of the final netlist with a
changed gate failing it, the decap budget and the view check). The function
checks and all 34 faults passed in S24, the record was renewed in S25, and
S23, the first whole run, passed DRC with the kit's extra rules, LVS, the
drop and routing checks. Release 1.0's, release 1.1's, the grade's and both
decap layouts' final DEFs, rebuilt after the scan-stitch fix, equal S19's.
`runs/release_1_5.rst` holds the record, `runs/timing_S26_mbist.rst` the
worst paths and port margins, and `runs/manifest_S26_mbist.rst` the views.
CI with release 1.5 passed from a clean clone in 18.3 minutes.

Release 1.5 is built from commit 96985f0. In a fresh clone at that commit,
`make signoff` (run S27) rebuilt all six layouts and signed each off with
`SIGNOFF PASS`, running the sign-offs side by side, three at a time, and
every configuration's own checks passed; it took 230.6 minutes (3 hours 51
minutes) on 15 cores.
Release 1.0's, release 1.1's, the grade's and both decap layouts' final DEFs
are byte-identical to S19's, and release 1.5's layout and every view equal
the development build's (`runs/manifest_S27_mbist.rst`). On that build,
`signoff run signoff/dpd_mbist.toml --release` (run S28) gave `SIGNOFF
PASS dpd-mbist: 32 passed` with release true and nothing open, in 125
minutes; it was started once S27's run of `dpd-mbist` had passed, beside
S27's last three runs, not after the whole of S27. CI at the release commit
passed from a clean clone in 17.2 minutes (run B7), and at the commit
that records it in 19.1 minutes (run B8), under 20 but with little to spare.

![Release 1.5 with decap](doc/dpd_mbist_decap_map.png)

*Release 1.5 (`make mbist-decap-map` on layout `ac5f933f2aeb`, commit
8a2c87e): logic grey, decap cells green, fillers white, SRAMs blue. The logic
is spread over every row and the decap lies among it. The routed block is
`doc/dpd_mbist_routed.png`.*

| target | required | release 1.1 (S19) | release 1.5 | run | status |
|---|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass, 32 checks (`dpd-eco`) | fresh clone: all six configurations pass; `--release` passed, 32 checks, nothing open | S27, S28 (S23 to S26 on the development build) | met |
| frozen start | ports, pins, pin order and outline of release 1.1 | -- | kept (frozen check, 4 of 4) | S26 | met |
| setup, slow / hold, fast | >= 0 | +0.987 / +0.084 ns | +0.908 / +0.102 ns | S25, S26 | met |
| `iir_loop`, slow | >= 0 | +1.230 ns | +1.099 ns | S26 | met |
| hold at the BIST inputs, `func` and `shift`, slow and fast | >= 0 | -- (tied off) | 216 pins, worst +0.125 ns in the flow's report; met in sign-off | flow, S26 | met |
| port margins | >= 0 | `in_data` hold +0.119 ns, `dac_sync` setup +1.584 ns, `dac_data` setup +1.636 ns | `in_data` hold +0.119 ns, `dac_sync` setup +1.895 ns, `dac_data` setup +2.060 ns | S26 | met |
| self-test length | as specified | -- | 10,245 clocks (`FIGURE mbist_cycles`) | S24, S25 | met |
| cells | about 34,000; self-test about 1,200 (plan) | 31,563 synthesized | 32,144 synthesized (+581, 126 registers) | synthesis | met |
| utilisation at the floorplan | 52 +- 1% | 52.01% | 52.09% | floorplan check | met |
| static drop | <= 3% per rail | `VDD` 0.58 mV, `VSS` 0.45 mV | `VDD` 0.90 mV (0.08%), `VSS` 0.53 mV (0.04%) | S26 | met |
| workload power | reported | 58.30 mW (58.35 mW with decap, release 1.4) | 59.15 mW (SRAMs 35.35 mW) | S25 | -- |
| decap per rail | 4,557 pF (*Power integrity*) | 0 (2,057.9 pF with decap, 1,011 pF beside its logic) | 1,968.9 pF, 1,904 pF beside its logic | budget check | open, listed |
| DRC, LVS | no marker | none | none (DRC with the kit's extra rules in S23, without in S26; LVS with the SRAMs as black boxes) | S23, S26 | met |
| faults | each caught | 25 | 34 (25 + 9 of the self-test) | S24, S26 | met |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.5%, 99.4%; 29 of 30, 15 of 20 | 99.65%, 99.52%; 28 of 30, 18 of 20 | S24 | met |

Release 1.5 leaves these open:

- The decap that fits is 1,969 of the 4,557 pF that *Power integrity*
  estimates (57% short, listed in `signoff/pending`), although 1,904 pF of it
  now lies beside the logic it serves (1,011 pF in release 1.4). The free
  rows do not hold more in this outline.
- The self-test does not reach the SRAMs' functional inputs or their hold
  delay cells; the integration notes give the chip a stream check for them.
- The memory checker and the faults that only it catches run in the own
  checks and in sign-off's faults check, not in CI (a Verilator build and
  about 7 minutes; with it started in the background, CI took 23.4 minutes
  beside three sign-off runs, run B6).
- Mutant 9 (the hold gate on the functional read enable) survives the mutant
  run, whose equivalence proof starts from all-zero registers. It is proved
  equivalent from reset on the whole patched design (`make
  mbist-mutant9-proof`, `tests/proofs/mutant9`: k-induction and
  property-directed reachability both pass in about a minute, and a copy with
  the delay clamp lowered to 1 fails), in CI and in `own-checks-mbist`. The
  testbench document inside `eco/mbist.patch` still calls it argued, not
  proved, since the patch was not changed for a document.
- The self-test's logic sits beside its SRAMs by fixed places for its bank
  and fail registers; the controller stays where placement puts it.
- Everything open from releases 1.0 to 1.4 stays open.

## Targets and results

Figures come from run S8 (`make signoff` at commit af42ac9) and the
project's own checks in the same run; *Runs* lists the runs and their
records.

| target | required | measured | run, commit | status |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks passed, `record` compared; `--release` passed with nothing open | S8, S9, af42ac9 | met |
| clock at slow (1.08 V, 125 C) | 115 MHz, setup slack >= 0 in `func` and `shift` | +0.988 ns (`func`, slow) | S8, af42ac9 | met |
| hold, every corner | >= 0 | +0.084 ns (fast) | S8, af42ac9 | met |
| loop group `iir_loop`, slow, 5% OCV | >= 0 | +1.230 ns in sign-off; +1.101 ns in the flow's own report at maximum RC | S8, af42ac9 | met |
| latency | one constant, at most 18 cycles | 10 cycles on the RTL (every bench run) and on the final netlist (three coefficient sets and the workload) | S8, af42ac9 | met |
| throughput | 2 samples a cycle | 2.0 | S8, af42ac9 | met |
| size | about 34,000 cells | 31,574 cells synthesized (30,742 without buffers and ties), 35,640 placed and routed (sign-off's count) | S8, af42ac9 | met, see below |
| utilisation at RTL freeze | 52% | 52.01% at the floorplan (cells with scan, and SRAMs); 53.7% routed, with clock trees and repair | S8, af42ac9 | met |
| outline | 1.4 : 1, no growth after freeze (goal `die_area_um2` at most 1,997,000 um2) | die 1,671.84 x 1,194.48 um (1,996,979 um2), core 1,650.72 x 1,179.36 um | S8, af42ac9 | met |
| static IR drop | <= 3% per rail, fed at the chip's TopMetal2 crossings | 0.048% on `VDD` (0.58 mV), 0.037% on `VSS` | S8, af42ac9 | met |
| routing layers | signals Metal1 to Metal5, TopMetal2 free | router and floorplan checks clean; no global-route overflow | S8, af42ac9 | met |
| DRC, LVS | no marker | none (kit deck with extra rules; SRAMs as black boxes) | S8, af42ac9 | met |
| equivalence of the final netlist | proved, exit 0 | proved equal to the RTL, exit 0 in 15 s (1,405 compare points, scan held off); a copy with one gate changed fails, exit 1 | S8, af42ac9 | met |
| coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | S8, af42ac9 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | S8, af42ac9 | met |
| power (workload) | reported | 58.3 mW, of which the SRAMs 35.3 mW | S8, af42ac9 | -- |

The sign-off ceiling on cells (68,000) is twice the specification's planned
34,000, because synthesis settings alone move the count by half, so the size
row above is held to the plan. With four FIR taps, the most the specification
allows, the block stays below its planned size by 7% at synthesis, and adds
scan, clock trees and repair to reach 35,640 cells. Nothing was added or
removed to reach a size.

## Status

The RTL was frozen as of commit b09b772, with the outline above (see the
specification, section *RTL freeze*). A second design review then changed
two things at the APB and DAC ports (findings R8 and R9 in *Goldeneye-DPD
design review*): `dac_valid` stays high from the first valid word until the
next reset, so the DAC keeps the correction tails, and the APB response
register has no reset. The outline did not change.

Closed: the specification, model, RTL and testbench with mutants and
coverage in CI; the floorplan, scan, clock trees, routing and GDS; timing in
both modes at the slow, typical and fast corners; the proof of the final
netlist; the hand-off views at matching corners. Nothing of release 1.0 or
1.1 is on the sign-off pending list. Open: six surviving mutants that no port
shows (listed with their reasons in *Goldeneye-DPD testbench*, section
*Surviving mutants*).

Release 1.4 leaves these open; the budget stands in `signoff/pending` under
the budget check's keys (sign-off itself has nothing pending):

- The decap that fits is about 45% of the estimate of *Goldeneye-DPD
  specification*, section *Power integrity* (2,058 of 4,557 pF at 8.695 ns,
  2,050 of 4,292 pF at 8.0 ns), and only about a fifth lies beside the dense
  logic that it serves. The free rows (0.82 mm2) cannot hold the 1.71 mm2
  that the estimate needs, and the outline does not grow. Under the
  estimate's assumptions the droop is 51 mV (48 mV) at best against the
  24 mV budgeted; no dynamic drop analysis has been run. The estimate rests
  on stated assumptions about the current profile and the droop share.
- Sign-off's static drop on `VDD` of release 1.1 rose from 0.58 to 1.64 mV
  with the decap in place, at the same power and feed points, at one row near
  `u_history`; the cause was not found (adding capacitor cells adds only
  stubs to the grid). It stays far inside the 3% limit.
- Sign-off's extraction and timing leave the decap cells out; the flow's
  extraction sees their Metal1 under the wires, so the hand-off parasitics
  and models change slightly while sign-off's timing does not.
- The stage packs `sg13g2_decap_8` first, left to right; gaps of one to three
  sites keep fillers, and a packing that tried pairs of `sg13g2_decap_4` in
  gaps of eight to ten sites would add a few tens of pF. Not tried.

Release 1.3 leaves these open, found by its own work and review:

- The patched testbench runs `pclk` at 19.92 ns, 0.4% off its stated 20 ns,
  so that the clocks drift; the `reset_races` run keeps 20 ns. At 7.5 ns the
  drift still leaves every read on one parity, so a mutant that toggles a
  held read-data bit on every `clk` edge survives there; it is caught at
  8.0, 8.695 and 10 ns. Release 1.0's testbench keeps 20 ns and is signed off
  at 8.695 ns only.
- A `STATUS` access reaches the core during a commit only when `presetn`
  cuts the commit's transfer, so the case rests on that path. Whether a held
  clear was performed once or twice does not show at the ports; the case
  checks the outcomes that *Goldeneye-DPD interface* allows.
- The timing models carry no derate, so they sit up to 0.042 ns under
  sign-off's fast hold figures at `in_data` (inside the view check's
  tolerance, which is made of sign-off's derates and table lookup).
- Release 1.0's ECO stage (`flow/eco.tcl`) still judges the hold misses that
  it repairs with the platform's via resistance, since changing it would
  change the signed-off layout; sign-off judges the result with its own
  extraction.
- The testbench finds its case files two folders above itself; a copy of the
  testbench elsewhere fails a stream run loudly rather than silently.

Release 1.1 leaves these open:

- The abstract's obstructions are opened around every pin and supply strap
  by the layer's minimum spacing (run F2). The router's own detailed routing
  reached all 170 signal pins of a copy, but a trial with another open router
  (qrouter) found no access point on 168 of them, with this abstract or
  release 1.0's, and openings of 0.5 um still left 11 nets unrouted. Wider
  openings were not taken.
- Closed in release 1.3: the two `STATUS` outcomes that had no bench case,
  and the proof of the ECO netlist against the patched RTL in one job.

Not checked by any run:

- The kit's density rules, because the block carries no metal or active fill;
  the chip's fill step covers the outline (see the integration notes). With
  release 1.4's decap, Activ (38.6%) and Metal1 (38.3%) reach their minimum
  over the outline (`make density-report FLOW_VARIANT=decap`, on the
  development build of commit 10a5edb's layout); the other layers do not.
- The inside of the SRAMs, which DRC and LVS take as the kit's black boxes,
  and which the chip cannot test through the block (BIST tied off).
- Capture-mode test patterns, which have not been generated; only scan shift
  is simulated.
- Sign-off's rtl check leaves 674 of 7,387 compare points (the FIR products)
  to 20,000 random cycles; the equivalence proof of the final netlist covers
  them, with `scan_en` held at 0 and glitches on clocks and resets not looked
  for.
- The resets' races with the APB handshake are simulated without cell
  delays, so a reset that falls inside a `pclk` setup window is covered by
  reasoning and by the crossing check's stability rule, not by a timed
  simulation.
- The hand-off SPEF scales the nominal extraction for its RC corner, as
  sign-off does; no field solver or silicon stands behind either rule set.

## Documents

| document | contents |
|---|---|
| [Goldeneye-DPD specification](doc/plan.rst) | function, formats, pipeline, floorplan, clocks, RTL freeze |
| [Goldeneye-DPD interface](doc/interface.rst) | ports, register map, colliding requests, resets |
| [Goldeneye-DPD integration notes](doc/integration.rst) | what the chip needs: views, supply feed, clocks, port budgets |
| [Goldeneye-DPD design review](doc/design_review.rst) | review findings R1 to R42 and M1 to M6, and the tests that cover them |
| [Goldeneye-DPD testbench](tb/README.rst) | the testbench's runs, its deliberate faults and surviving mutants |
| [Runs](runs/runs.rst) | table of runs, with a record of each |
| [Tools](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in
[Tools](tools/README.rst), OpenROAD and KLayout for pictures and
the GDS, Python 3, and the sign-off command `signoff`, which is the project's
sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: model vectors up to date, sign-off's lock, design, bench, coverage and mutant checks, the handshake crossing check on the RTL, synthesis and the flow through legal placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, scan shift and four-state reset runs, the floorplan and scan check seen failing on a copy of the placed layout whose chain ends on the first stage of the `clk` reset synchroniser (`make check-floorplan-fault`, also in each placed configuration's own checks), the release 1.1 patch applied with the ECO configuration's lock, design and bench checks, and for the 125 MHz grade its lock, design and bench checks (the bench at 8.0 ns), its synthesis and flow through legal placement with the floorplan and scan check, the proof of its placed netlist against the patched RTL and its early sign-off; then both testbenches on their RTL at 7.5, 7.8, 8.0, 8.54, 8.56, 8.695, 9.03 and 10 ns, and the testbench's input guard seen failing on a planted release; for release 1.4's two configurations their lock and design checks; for release 1.5 (`dpd-mbist`) its lock, design, bench, coverage and mutant checks (started in the background at the beginning), the proof that mutant 9 is equivalent from reset, its synthesis and flow through legal placement with the floorplan and scan check, the proof of its placed netlist against the patched RTL and its early sign-off. The memory checker (`make mbist-memory-check`, a Verilator build and about 7 minutes) is left out of CI for time; it runs in `own-checks-mbist` and in sign-off's faults check |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, scan, power grid, placement and scan stitching |
| `make final gds` | clock trees, repair, routing, fill, ECO stage, final files and GDS |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at slow (maximum RC) and fast (minimum RC), netlist, SPEF at maximum and minimum RC, SDC; checks the abstract against the layout |
| `make eco` | release 1.1: the patched copy, its synthesis (the reference netlist), the ECO stage on release 1.0's routed database, final files, GDS and views in `build/eco/flow` |
| `make grade` | release 1.2, the 125 MHz grade: the patched copy synthesized for 8.0 ns and laid out in `build/g125/flow` with release 1.1's pins, then final files, GDS, views and the check that its feed points are release 1.1's; add `FLOW_VARIANT=g125` to any layout target to run it on the grade |
| `make signoff` | everything from a clean checkout to GDS and the views, for release 1.0, the release 1.1 ECO, the 125 MHz grade, both decap layouts of release 1.4 and release 1.5, then the whole sign-off of each and the project's own checks, including the proofs of the final netlists (release 1.1's in one job against the patched RTL, started in the background before the first sign-off run) and the check of the views against sign-off (`SIGNOFF_FLAGS=--record` renews the recorded figures after a layout change). The six sign-off runs are independent and go side by side, `SIGNOFF_LANES` (3) at a time with `-j SIGNOFF_JOBS` (4) each, longest first; each configuration's own checks follow its run, one configuration at a time; `build/signoff_lanes.rst` lists each run's start, end and verdict, and make fails unless every run says `SIGNOFF PASS` and every own check passes |
| `make decap`, `make decap125` | release 1.4: the decap stage on release 1.1's or the grade's routed database, then final files, GDS and views in `build/decap/flow` or `build/decap125/flow`; `make decap-budget` and `decap125-budget` hold the decap to *Power integrity*'s estimate, `make decap-maps` draws where it lies |
| `make mbist` | release 1.5: the copy with both patches (`make mbist-source`), synthesized at 8.695 ns and laid out in `build/mbist/flow` with release 1.1's pins, the BIST banks beside their SRAMs and decap in the rows, then final files, GDS, views and the BIST report; `make own-checks-mbist` runs its own checks, `make mbist-memory-check` the memory checker, `make mbist-decap-budget` and `mbist-decap-map` the decap budget and map; add `FLOW_VARIANT=mbist` to any layout target |
| `make bench-periods` | every bench run on the RTL at each `clk` period of `BENCH_PERIODS` (7.5, 8.0, 8.695 and 10 ns); `DESIGN_JSON=build/eco/design.json` runs the patched testbench |
| `make feed-trial` | places a copy from the abstract in each allowed orientation and checks that a chip-level TopMetal2 grid joins it at the signed-off feed rows |
| `make density-report` | the kit's density deck on the GDS, for the chip's fill step (the block carries no fill, so the deck's violations are expected) |
| `make timing-record manifest RUN=... COMMIT=...` | after a sign-off run: its worst paths and interface margins, and the views' manifest, into `runs/` |

`build/` holds every result; nothing in it is committed.
