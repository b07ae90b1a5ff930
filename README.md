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

## Targets and results

Figures come from the whole sign-off run S4, the layout run L3 and the
project's own checks; *Runs* lists the runs and their records. The block is
signed off: run S4 (`make signoff` at commit 19c74e9, after the RTL changes
of the second design review) gave `SIGNOFF PASS` in both modes at the slow,
typical and fast corners, and every own check passed. Run S5 repeated it
from a fresh clone at commit c03d227, rebuilding every result, with the same
layout, the same verdict and the recorded figures compared.

| target | required | measured | run, commit | status |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | S4: `SIGNOFF PASS`, 30 checks passed (`record` renewed from this run, as the layout changed); S5 from a fresh clone: 31 passed, `record` compared | S4 19c74e9, S5 c03d227 | met |
| clock at slow (1.08 V, 125 C) | 115 MHz, setup slack >= 0 in `func` and `shift` | +0.988 ns (`func`, slow) | S4, 19c74e9 | met |
| hold, every corner | >= 0 | +0.084 ns (fast) | S4, 19c74e9 | met |
| loop group `iir_loop`, slow, 5% OCV | >= 0 | +1.250 ns | own report, S4, 19c74e9 | met |
| latency | one constant, at most 18 cycles | 10 cycles on the RTL (every bench run) and on the routed netlist (three coefficient sets and the workload) | S4, 19c74e9 | met |
| throughput | 2 samples a cycle | 2.0 | S4, 19c74e9 | met |
| size | about 34,000 cells | 31,574 cells synthesized (30,738 without buffers and ties), 35,640 placed and routed (sign-off's count) | L3, S4 | met, see below |
| utilisation at RTL freeze | 52% | 52.01% at the floorplan (cells with scan, and SRAMs); 53.7% routed, with clock trees and repair | L3, S4, 19c74e9 | met |
| outline | 1.4 : 1, no growth after freeze | die 1,671.84 x 1,194.48 um (1.997 mm2), core 1,650.72 x 1,179.36 um | L3 | met |
| static IR drop | <= 3% per rail, fed at the chip's TopMetal2 crossings | 0.048% on `VDD` (0.58 mV), 0.037% on `VSS` | S4, 19c74e9 | met |
| routing layers | signals Metal1 to Metal5, TopMetal2 free | router and floorplan checks clean; no global-route overflow | S4, L3 | met |
| DRC, LVS | no marker | none (kit deck with extra rules; SRAMs as black boxes) | S4, 19c74e9 | met |
| coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | S4, 19c74e9 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | S4, 19c74e9 | met |
| power (workload) | reported | 58.3 mW, of which the SRAMs 35.3 mW | S4, 19c74e9 | -- |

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
register has no reset. The outline did not change. Closed: the
specification, model, RTL and testbench with mutants and coverage in CI; the
floorplan, scan, clock trees, routing and GDS; timing in both modes at the
slow, typical and fast corners. Open: the sign-off limit `cells`, which is
twice the specification's planned size (`signoff/pending`), and six
surviving mutants that no port shows (listed with their reasons in
*Goldeneye-DPD testbench*, section *Surviving mutants*).

Not checked by any run: the density rules (no metal fill is drawn), the
inside of the SRAMs (the kit's black boxes in DRC and LVS), capture-mode test
patterns, and the hand-off Liberty and SPEF against sign-off's extraction
(they come from the flow's single nominal extraction). The resets' races
with the APB handshake are simulated without cell delays, so a reset that
falls inside a `pclk` setup window is covered by reasoning and by the crossing
check's stability rule, not by a timed simulation.

## Documents

| document | contents |
|---|---|
| [Goldeneye-DPD specification](doc/plan.rst) | function, formats, pipeline, floorplan, clocks, RTL freeze |
| [Goldeneye-DPD interface](doc/interface.rst) | ports, register map, colliding requests, resets |
| [Goldeneye-DPD integration notes](doc/integration.rst) | what the chip needs: views, supply feed, clocks, port budgets |
| [Goldeneye-DPD design review](doc/design_review.rst) | review findings R1 to R9 and the tests that cover them |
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
| `make ci` | the test command: model vectors up to date, sign-off's lock, design, bench, coverage and mutant checks, the handshake crossing check on the RTL, synthesis and the flow through legal placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, scan shift and four-state reset runs |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, scan, power grid, placement and scan stitching |
| `make final gds` | clock trees, repair, routing, fill, ECO stage, final files and GDS |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at slow and fast, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` renews the recorded figures after a layout change) |

`build/` holds every result; nothing in it is committed.
