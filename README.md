# Orthosie-IMC

Orthosie-IMC is the frequency-domain interference canceller of a 16-channel
automotive imaging radar. It sits between the range FFT and the radar-cube
writer, takes one 256-bit beat of eight channels per cycle at 1.0 GHz,
flags the bins whose magnitude exceeds a per-bin threshold times a
recursive reference, replaces them with a one-tap LMS prediction from the
previous chirp, and reports a per-chirp mask of the replaced bins on a
64-bit valid/ready port. It also carries the cube memory's 512-bit read
bus through two register stages at 800 MHz. It is built in ASAP7 as four
hardened slices of eight SRAM macros under a top level with two more.

![Top level after routing](doc/images/orthosie_routed.png)

The picture shows the routed top level of run 52 (`runs/README.rst`), M2
to M7 only: the four slices in the north row in the order u_slice0,
u_slice2, u_slice1, u_slice3, the pass-through stages in the first and
third channels, and the strip of top logic with the threshold and mask
macros below. It and `doc/images/slice_routed.png` are drawn by
`scripts/layout_image.py` from the GDS files, and the placed views
`doc/images/orthosie_placed.png` and `slice_placed.png` (runs 8 and 2) by
`scripts/place_image.py`.

**Status: release 1.0 is signed off.** Release 1.0 is commit `044bbb7`
(`doc/release_notes.rst`). One clean `make signoff` at commit `e31dce1`
started from a clean clone with an empty build folder, took both levels
from synthesis to GDS, ran both whole sign-off runs (SIGNOFF PASS: the
slice with 28 checks, run 51; the top with 30, run 52), and every
project script (four-state, SRAM and gate checks, scan shift, clock
trees, SLVT share, flat timing, power, hold classes, utilization,
channels and drop sum), and recorded both levels' figures in
`runs/signoff.csv`. It took 82 minutes on 6 threads; the time of each
step is in `runs/clock_estimate_and_hold_eco.rst`, section 5. The same
checkout, brought to the release commit, which changed no file that the
build reads, built the hand-off views and made the release runs
(`signoff run ... --release`): SIGNOFF PASS at both levels with nothing
open (runs 53 and 54). Short excerpts of all four reports are in
`runs/signoff_excerpts.rst`. The figures below come from runs 51 and 52
unless the table names another.

**RTL freeze** is declared at commit `100f3f3`, the last change of the
RTL. The slice outline is 125.064 by 166.32 um (20,800.6 um2), and the
die is 532.44 by 213.03 um (113,425.7 um2, 2.5:1). An RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

The following table gives each target of the specification against the
figure measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +27.6 ps, top +16.2 ps by the sign-off timing; flat across both levels +4.1 ps | runs 51 and 52, `make check-flat` |
| Cube clock, setup at SS with 5% OCV | 800 MHz | +49.4 ps by the sign-off timing | run 52 |
| Hold at SS and FF | no violation, 8 ps uncertainty | slice +9.7 ps, top +6.6 ps (cube_clk at FF; core_clk +14.3 ps) by the sign-off timing; flat +3.4 ps at FF | runs 51 and 52, `make check-flat` |
| Throughput | 1,024 cycles a chirp at two lanes | 1,024 cycles, two lanes; 2,048 at one lane | testbench runs `workload`, `make bench-one-lane` |
| Latency | at most 15 cycles | 13 cycles in every run, at both lane counts | all twelve testbench runs |
| Slice utilization | 53% | 53.1% placed; 53.8% routed with the clock tree and 882 hold buffers | runs 2 and 51 |
| Channels between slices | at most 12 um | 10.152 um | run 8, `make check-levels` |
| SLVT share | at most 32% of instances | 0% at both levels | `make check-vt` on runs 51 and 52 |
| Clock-gated core flops | at least 95% | 27,207 of 27,229 (99.9%): slice 6,219 of 6,222 each, top 2,331 of 2,341 | `make power` on runs 51 and 52 |
| SRAM enabled only with a bin | every cycle, whole workload | holds in all twelve runs | `make check-project` |
| Full-load power | reference | 58.6 mW core-domain standard cells, run `workload`; 310.2 mW by sign-off with macros and the cube domain | `make power` on runs 51 and 52 |
| Short-range power | at most 58% of full load | 32.1 mW, 54.7%, run `short_range` | `make power` on runs 51 and 52 |
| Idle power | at most 15% of full load | 0.80 mW, 1.4%, run `idle` | `make power` on runs 51 and 52 |
| Static IR drop | slice 0.8%, top 1.6% at full load (3% at 1.25 times full load in all) | slice 0.44% (VDD), 0.52% (VSS); top 1.32% (VDD), 1.52% (VSS); sum 2.03%, 2.54% at 1.25 times full load | runs 51 and 52, `make check-levels` |
| Port registers within 30 ps of their mean | every corner | worst +24.1 ps (cube, SS), core +22.7 ps; no clock pin over 60 ps of slew at TT | `make check-clocks` on runs 51 and 52 |
| Size | about 114,000 instances | 115,878 routed instances with taps, fill and hold buffers (97,854 RVT, 17,990 LVT, 34 macros) | `make check-vt` on runs 51 and 52 |
| Line and branch coverage | 90% | top 99.5% and 96.7%, slice 98.9% and 97.5% | `signoff` runs 51 and 52 |
| Mutants caught | 85% of all, 70% of control | top 29 of 30 and 16 of 20, slice 28 of 30 and 17 of 20 | `signoff` runs 51 and 52 |

The power figures come from gate-level runs of the routed netlists of
both levels, with their extracted parasitics, at the typical corner. They
count the standard cells of the core domain only, while the sign-off
power (71.2 mW for a slice, 310.2 mW for the top) also counts the macros,
by their Liberty and again by the limits' macro power, and the cube
domain. Section 9 of the integration notes states what each figure
includes and compares them part by part.

The drop limits give each level its own share of the 2.4% at full load.
The sign-off analysis feeds part of a slice's current into the middle of
the small end pieces of its M5 strap pins, which lay 1.8 to 2.5 um along
the 0.12 um strap from the nearest crossing of the top's M6. A pair of
M6 straps just inside the slices' south edge and a VDD strap inside the
north edge took the top's VSS drop from 1.80% (run 20) to 1.52%
(`runs/closure_supply_hold.rst`). The worst VSS point is now the mask
macro in the die's south-east corner, 50 um from the nearest VSS bump.
The drop maps at full load, drawn by `scripts/ir_map.py` from the
sign-off voltage reports of runs 51 and 52, are
`doc/images/ir_top_vdd.png`, `ir_top_vss.png`, `ir_slice_vdd.png` and
`ir_slice_vss.png`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the project's sign-off command (`signoff`, which the project
needs installed) on the RTL, testbench, coverage and mutants at both
levels, the slice flow through global placement with its constraint,
macro and supply checks, an equivalence proof of that netlist against the
RTL, the early constraint checks of both levels, the floorplan check and
the project's own checks. Other targets:

| Target | Does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-one-lane` | half-rate runs of the one-lane build |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make check-project` | SRAM enable count, four-state check, idle gates, clock gate rules |
| `make power` | the three power figures, the clock-gated share and the sign-off basis |
| `make check-flat` | timing across both levels at every corner and mode |
| `make check-clocks`, `make check-scan-shift`, `make check-vt` | clock trees and port registers, scan shift through every chain, SLVT share |
| `make hold-classes` | each level's hold buffers by the path they mend |
| `make check-levels` | floorplan rules of both routed levels and the two levels' drops added up |
| `make signoff` | both levels from synthesis to GDS, their whole sign-off runs and every project script, with the time of each step; `SIGNOFF_RECORD=--record` writes the figures |
| `make handoff`, `make check-handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, and their abstracts against flat and port timing |
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make place-slice`, `make slice-views` | slice layout through detailed placement, and its views |
| `make floorplan-top`, `make ir-top`, `make place-top` | top layout through detailed placement |

Which tool runs each step, and the tools' versions, are in
`tools/README.rst`. The build folder is `build/`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, word formats and the outcome of requests that meet.
- `doc/design_review.rst`: the faults found in the plan and the test or run that covers each.
- `doc/integration.rst`: outline, pins, power grid, clocking, boundary budgets, scan, size and power, with their derivation.
- `tests/README.rst`: the testbench runs and the project's own checks.
- `runs/README.rst`: the table of layout runs and a record of each that decided something; `runs/signoff_excerpts.rst` holds the summaries of both levels' whole sign-off and release runs.
- `doc/release_notes.rst`: release 1.0, how it was made, its figures and what is closed and open.

## Closed

- Specification, interface description and plan review, with every serious finding covered by a testbench run or a project check. A patch that puts each finding's fault back fails its run or check (17 of 17, run 52).
- Bit-accurate reference model, vectors and the self-checking testbench: twelve runs pass on the RTL in Verilator and in the four-state simulator, and all twelve at one lane (`make bench-one-lane`). The reset runs start from the minimum 16-cycle power-up reset with an access on the first allowed edge of each clock.
- RTL of both levels at full size, two lanes, latency 13 cycles, frozen at `100f3f3`.
- Both levels from one clean `make signoff` at `e31dce1`: SIGNOFF PASS at both levels under each level's own drop share and the frozen outlines (runs 51 and 52), with every project script passing.
- The project's clock check at every corner and mode: the worst port register stands +24.1 ps from its mean (limit 30 ps) and no clock pin reads over 60 ps of slew at TT (run 38: +32.1 ps and two pins over). The top's estimates now foretell the routed extraction, which took the miss of the port registers' estimated arrival from 9.9 ps to 2.3 ps (standard deviation) and made the fixed 25 ps shift between the slice clock pins and the top's registers unnecessary; the far clock sink pass also takes spine trunks and repeaters, and runs until no far sink is left (`runs/clock_estimate_and_hold_eco.rst`).
- Hold is repaired once more on the top's extracted routed wires, which took the top's hold buffers from 4,247 (run 38) to 3,382 and its sign-off hold from +1.5 ps to +6.6 ps.
- The top's drop within its 1.6% on both rails (1.32%, 1.52%), from M6 straps at the slices' edges.
- Power figures reconciled: the project's script and the sign-off power agree within 0.6% part by part (integration notes, section 9).
- The slice's functional scan port entry binds ahead of the catch-all (650 ps).
- Mutant 107 is caught by a rule of the lane macros' model in every bench run, and mutants 3, 98 and 108 by the project's gate rules and idle gate check.
- Hand-off views of both levels (`make handoff`, 31 s) and their comparison (`make check-handoff`): every slice pin but the scan pins agrees within 1.9 ps between the slice's views and flat timing at each corner, and every arc of the top's views but the resets within 1.2 ps of the top's own timing; the scan pins and resets differ by known causes (integration notes, section 8).
- Release 1.0 at `044bbb7`: release runs 53 and 54 SIGNOFF PASS, CI 11 of 11 from a clean clone with an empty home folder (`doc/release_notes.rst`).

## Open

- Hold buffers stay above a tenth of each level's flops: 882 for 6,230 registers (14.2%) in a slice and 3,382 for 3,375 registers (100%) at the top. At the top, 2,415 of them mend inputs that the specification lets change 0 ps after the mean clock arrival, and 645 mend register paths between clock gates whose branches run far apart; in the slice, all but 24 stand on paths that would meet hold without them once routed. The slice with the top's forecast estimates took 747 (run 42) but broke the clock slew limit at TT on six macro clock buffers, so the slice keeps the platform's wire values. This stands in `signoff/pending` as the project's own row.
- Thin margins at the top's inputs: sign-off setup +16.2 ps (msk_ready to the mask's slot registers, whose leaf arrives early), flat setup +4.1 ps and flat hold +3.4 ps. The flow cannot see the block's mean clock arrival over the slices' registers, which flat timing takes as the inputs' reference, so two flow-only figures stand in for it: core inputs repaired for hold against a change 15 ps early, and the routed hold repair leaving 25 ps of setup in the flow's reading (21.8 ps measured at SS in run 47).
- Mutants 3, 98 and 108 survive the sign-off mutation check, because its testbench may not reach inside the design; the project's checks catch them. Mutants 101 and 103 change nothing at any port or enable (`tests/README.rst`, section 7).
- The slice views ask up to 195.8 ps of setup at SS on the inputs that drive bank-gate enables (integration notes, section 8.3); no core path at the top has less than the sign-off setup slack above.
- The limits' macro power is added on top of each macro's Liberty power, so the drop analysis charges a 256x128 macro 8.8 mW where the specification's section 12 gives 6 mW. This errs on the safe side.
- The figures of the slice views' own setup, hold and clock-to-output asks (integration notes, section 8.3) were read on run 9 and not again.
