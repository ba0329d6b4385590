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

The picture shows the routed top level (run 20 of `runs/README.rst`),
M2 to M7 only: the four slices in the north row in the order u_slice0,
u_slice2, u_slice1, u_slice3, the pass-through stages in the first and
third channels, and the strip of top logic with the threshold and mask
macros below. The top's M6 supply straps (violet) cross the slices in
VDD and VSS pairs. It and `doc/images/slice_routed.png` are drawn by
`scripts/layout_image.py` from the GDS files, and the placed views
`doc/images/orthosie_placed.png` and `slice_placed.png` (runs 8 and 2) by
`scripts/place_image.py`.

**Status: both levels signed off, at commit `5312995`.** The slice
passed a whole sign-off run in both modes (SIGNOFF PASS, run 9 of
`runs/README.rst`, commit `812ff1d`). The top level, routed on the
slice's views, passed its whole sign-off run in both modes (SIGNOFF
PASS, run 20, layout from commit `5c3ed90`, sign-off configuration and
records from commit `5312995`), with its figures recorded in
`runs/signoff.csv`. `signoff/pending` is empty. Short excerpts of both
reports are in `runs/signoff_excerpts.rst`. The figures below come from
the runs named in the table.

**RTL freeze** is declared at commit `100f3f3`, the last change of the
RTL, which the coverage, mutant and whole sign-off runs above used. The
slice outline is 125.064 by 166.32 um (20,800.6 um2), and the die is
532.44 by 213.03 um (113,425.7 um2, 2.5:1). From here on an RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

The following table gives each target of the specification against the
figure measured so far.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +33.0 ps, top +33.2 ps by the sign-off timing (+40.6 ps by the router's extraction); flat across both levels +21.2 ps | runs 9 and 20, `make check-flat` |
| Cube clock, setup at SS with 5% OCV | 800 MHz | +54.1 ps, routed | run 20 |
| Hold at SS and FF | no violation | slice +22.4 ps (SS) and +7.2 ps (FF); top +11.9 ps by the sign-off timing (+2.4 ps at FF by the router's extraction); flat +7.6 ps at FF | runs 9 and 20, `make check-flat` |
| Throughput | 1,024 cycles a chirp at two lanes | 1,024 cycles, two lanes | testbench run `workload` |
| Latency | at most 15 cycles | 13 cycles in every run | all twelve testbench runs |
| Slice utilization | 53% | 53.1% placed, 54.9% routed with the clock tree and 4,149 hold buffers | runs 2 and 9 |
| Channels between slices | at most 12 um | 10.152 um | run 8 |
| SLVT share | at most 32% of instances | 0% at both levels | `make check-vt` on runs 9 and 20 |
| Clock-gated core flops | at least 95% | 27,207 of 27,229 (99.9%): slice 6,219 of 6,222 each, top 2,331 of 2,341 | `make power` on runs 9 and 20 |
| SRAM enabled only with a bin | every cycle, whole workload | holds in all twelve runs | `make check-project` |
| Full-load power | reference | 60.6 mW core-domain standard cells, run `workload` | `make power` on runs 9 and 20 |
| Short-range power | at most 58% of full load | 33.3 mW, 54.9%, run `short_range` | `make power` on runs 9 and 20 |
| Idle power | at most 15% of full load | 0.66 mW, 1.1%, run `idle` | `make power` on runs 9 and 20 |
| Static IR drop, both levels | 2.4% at full load | slice 0.52% (share 0.8%); top VDD 1.42%, VSS 1.80% (share 1.6%); sum 2.32% | sign-off runs of runs 9 and 20 |
| Size | about 114,000 instances | 107,744 cells and 34 macros placed (runs 2 and 8); routed 132,032 instances with taps, fill and hold buffers (113,199 RVT, 18,799 LVT, 34 macros) | runs 2, 8, 9 and 20 |
| Line and branch coverage | 90% | 99.5% and 96.7% | `signoff ... --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | `signoff ... --only mutants` |

The power figures come from gate-level runs of the routed netlists of
both levels, with their extracted parasitics, at the typical corner. They
count the standard cells of the core domain only, while the sign-off
power (71.5 mW for a slice, 313 mW for the top) also counts the macros
and the cube domain. Section 9 of the integration notes states what each
figure includes and compares them part by part.

The sign-off drop analysis feeds each slice's current into the middle of
its M5 supply pins, and the slice's thin straps then carry it to the
nearest M6 crossing of the top. With evenly spaced M6 straps the VSS
crossing lay 1.9 um from that row and the top's VSS drop read 3.09% (run
10). The M6 straps now go in VDD and VSS pairs with one pair at the
slices' mid-height (`runs/top_supply_and_clock.rst`). The top's share of
the split (1.6%) is exceeded by 0.20 points on VSS, while the sum of both
levels stays within 2.4%. The drop maps at full load, drawn by
`scripts/ir_map.py` from the sign-off voltage reports of runs 9 and 20,
are `doc/images/ir_top_vdd.png`, `ir_top_vss.png`, `ir_slice_vdd.png` and
`ir_slice_vss.png`. Each pixel shows the worst drop of the cell pins under
it, from blue at none to red at the worst point of the map.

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
| `make check-project` | SRAM enable count, four-state check, idle gates |
| `make power` | the three power figures and the clock-gated share |
| `make check-flat` | timing across both levels at every corner and mode |
| `make signoff` | both levels from synthesis to GDS, their whole sign-off runs and the project's checks |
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
- `runs/README.rst`: the table of layout runs and a record of each that decided something; `runs/signoff_excerpts.rst` holds the summaries of both levels' whole sign-off runs.

## Closed

- Specification, interface description and plan review, with every serious finding covered by a testbench run or a project check. A patch that puts each finding's fault back fails its run or check (17 of 17).
- Bit-accurate reference model, vectors and the self-checking testbench: twelve runs pass on the RTL in Verilator and in the four-state simulator. The one-lane build passes half-rate workload and configuration runs (`make bench-one-lane`).
- RTL of both levels at full size, two lanes, latency 13 cycles, frozen at `100f3f3`.
- The slice: clock tree, routing, GDS, routed views and a whole sign-off run that passed (run 9).
- The top: paired M6 supply straps, clock tree with channel spines and port register balance, routing, GDS, and a whole sign-off run that passed (run 20): setup +33.2 ps and hold +11.9 ps by the sign-off timing, drop 1.42% (VDD) and 1.80% (VSS), no DRC marker beyond the stock rules in 238 windows, figures recorded.
- Scan shift through all 20 chains, the project's clock check at every corner and mode, SLVT share, flat timing and the three power figures on the routed netlists of runs 9 and 20, by the project's scripts.

## Open

- The top's drop on VSS (1.80%) is over its 1.6% share of the plan's split, while the sum with the slice's 0.52% (2.32%) is within the 2.4% limit. The sign-off analysis feeds each slice's current into the middle of its supply pins, so the top's figure depends on the M6 straps nearest that row.
- The worst core_clk port register of the routed top is 0.2 ps inside the project's 30 ps skew limit at SS. It is a slice port register, which the clock tree step of the top cannot see. Core hold at FF is +2.4 ps by the router's extraction (+11.9 ps by the sign-off timing, +7.6 ps flat).
- The slice inputs that validate a boundary register bank (`in_valid`, and `in_sof` with `in_bin` through the start of chirp) also drive that bank's clock-gate enable, so they are checked against the gate's early clock: the routed slice views ask 130 to 250 ps of setup on them at SS. On run 20 no core path at the top has less than +40.6 ps.
- Six surviving mutants that change only clock-gate timing or rewrite a stored word with its own value (listed in `tests/README.rst`, section 7).
- `make signoff` has not yet been run in one piece from a clean checkout: runs 9 and 20 were made stage by stage with the same targets, in build folders of their own.
- At one lane only the half-rate workload and configuration runs are made. Resets, back-pressure and short range are not run at one lane.
