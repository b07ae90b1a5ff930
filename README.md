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

*The routed block (run L1): the four SRAMs in the corners, the data path in
the central channel from west to east. The legal placement of the same run,
with the TopMetal1 supply straps, is in `doc/dpd_placed.png` (`make picture`
at commit 11415ae).*

## Targets and results

Figures come from the whole sign-off runs S1 and S2, the layout run L1 and
the project's own checks; *Runs* lists the runs and their records.
The block is signed off: run S2 (`make signoff` at commit 6856a16) gave
`SIGNOFF PASS` in both modes at the slow, typical and fast corners, and every
own check passed. Run S3 repeated it from a fresh clone at commit 403571d,
rebuilding every result, with the same layout and the same verdict.

| target | required | measured | run, commit | status |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | S2: `SIGNOFF PASS`, 31 checks passed (S1 had failed three: configuration and a testbench count, all mended) | S1 3929829, S2 6856a16 | met |
| clock at slow (1.08 V, 125 C) | 115 MHz, setup slack >= 0 in `func` and `shift` | +0.733 ns (`func`, slow) | S2, 6856a16 | met |
| hold, every corner | >= 0 | +0.064 ns (fast) | S2, 6856a16 | met |
| loop group `iir_loop`, slow, 5% OCV | >= 0 | +1.073 ns | own report, 6856a16 | met |
| latency | one constant, at most 18 cycles | 10 cycles on the RTL (every bench run) and on the routed netlist (three coefficient sets) | S2; N1, 6856a16 | met |
| throughput | 2 samples a cycle | 2.0 | S2, 6856a16 | met |
| size | about 34,000 cells | 31,528 cells synthesized (30,717 without buffers and ties), 35,276 placed and routed (sign-off's count) | synthesis, L1 | met, see below |
| utilisation at RTL freeze | 52% | 52.00% at the floorplan (cells with scan, and SRAMs); 53.5% routed, with clock trees and repair | L1, S2, 6856a16 | met |
| outline | 1.4 : 1, no growth after freeze | die 1,671.84 x 1,194.48 um (1.997 mm2), core 1,650.72 x 1,179.36 um | L1 | met |
| static IR drop | <= 3% per rail, fed at the chip's TopMetal2 crossings | 0.04% on `VDD` and on `VSS` (0.46 mV) | S2, 6856a16 | met |
| routing layers | signals Metal1 to Metal5, TopMetal2 free | router and floorplan checks clean | S2, L1 | met |
| DRC, LVS | no marker | none (kit deck with extra rules; SRAMs as black boxes) | S2, 6856a16 | met |
| coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | S2, 6856a16 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | S2, 6856a16 | met |
| power (workload) | reported | 58.1 mW, of which the SRAMs 35.3 mW | S2, 6856a16 | -- |

The sign-off limits set `cells = 68000`, twice the specification's
planned 34,000 cells; this is listed in `signoff/pending` (`limits-cells`). With
four FIR taps, the most the specification allows, the block stays below its
planned size by 7% at synthesis, and adds scan, clock trees and repair to
reach 35,276 cells. Nothing was added or removed to reach a size.

## Status

The RTL is frozen as of commit b09b772, with the outline above (see the
specification, section *RTL freeze*). Closed: the specification, model,
RTL and testbench with mutants and coverage in CI; the floorplan, scan, clock
trees, routing and GDS; timing in both modes at the slow, typical and fast
corners. Open: the sign-off limit `cells`, which is twice the specification's
planned size (`signoff/pending`); one track of global-route overflow on one
Metal2 gcell edge under the reduced capacity that the flow sets (the detailed
router finished with no violation); and six surviving mutants that no port
shows (listed with their reasons in *Goldeneye-DPD testbench*, section
*Surviving mutants*).

Not checked by any run: the density rules (no metal fill is drawn), the
inside of the SRAMs (the kit's black boxes in DRC and LVS), capture-mode test
patterns, and the hand-off Liberty and SPEF against sign-off's extraction
(they come from the flow's single nominal extraction).

## Documents

| document | contents |
|---|---|
| [Goldeneye-DPD specification](doc/plan.rst) | function, formats, pipeline, floorplan, clocks, RTL freeze |
| [Goldeneye-DPD interface](doc/interface.rst) | ports, register map, colliding requests, resets |
| [Goldeneye-DPD integration notes](doc/integration.rst) | what the chip needs: views, supply feed, clocks, port budgets |
| [Goldeneye-DPD design review](doc/design_review.rst) | review findings R1 to R7 and the tests that cover them |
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
| `make ci` | the test command: model vectors up to date, sign-off's lock, design, bench, coverage and mutant checks, synthesis and the flow through legal placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, scan shift and four-state reset runs |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, scan, power grid, placement and scan stitching |
| `make final gds` | clock trees, repair, routing, fill, ECO stage, final files and GDS |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at slow and fast, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |

`build/` holds every result; nothing in it is committed.
