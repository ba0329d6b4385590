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

![Top level after detailed placement](doc/images/orthosie_placed.png)

The picture shows the top level after detailed placement (run 8 of
`runs/README.rst`): the four slices in the north row in the order
u_slice0, u_slice2, u_slice1, u_slice3, the pass-through stages in the
first and third channels, and the threshold and mask macros in the strip
below. It and `doc/images/slice_placed.png` are drawn by
`scripts/place_image.py` from the placed DEF files.

**Status: not signed off.** The slice is routed and passed a whole
sign-off run in both modes (SIGNOFF PASS, run 9 of `runs/README.rst`,
commit `812ff1d`). The top level is routed on the slice's views, and its
whole sign-off run (run 10, commit `7dd3cb7`) passed every check but the
static drop on VSS and the DRC deck, which had not finished. Both stand in
`signoff/pending`. The figures below come from the runs named in the
table.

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
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +33.0 ps, top +40.5 ps, routed; flat across both levels +21.2 ps | runs 9 and 10, `make check-flat` |
| Cube clock, setup at SS with 5% OCV | 800 MHz | +125.7 ps, routed | run 10 |
| Hold at SS and FF | no violation | slice +22.4 ps (SS) and +7.2 ps (FF); top +1.2 ps at FF on cube_clk; flat +7.6 ps at FF | runs 9 and 10, `make check-flat` |
| Throughput | 1,024 cycles a chirp at two lanes | 1,024 cycles, two lanes | testbench run `workload` |
| Latency | at most 15 cycles | 13 cycles in every run | all twelve testbench runs |
| Slice utilization | 53% | 53.1% placed, 54.9% routed with the clock tree and 4,149 hold buffers | runs 2 and 9 |
| Channels between slices | at most 12 um | 10.152 um | run 8 |
| SLVT share | at most 32% of instances | 0% at both levels | runs 2 and 8 |
| Clock-gated core flops | at least 95% | 27,207 of 27,229 (99.9%): slice 6,219 of 6,222 each, top 2,331 of 2,341 | `make power` on runs 9 and 10 |
| SRAM enabled only with a bin | every cycle, whole workload | holds in all twelve runs | `make check-project` |
| Full-load power | reference | 60.6 mW core-domain standard cells, run `workload` | `make power` on runs 9 and 10 |
| Short-range power | at most 58% of full load | 33.3 mW, 55.0%, run `short_range` | `make power` on runs 9 and 10 |
| Idle power | at most 15% of full load | 0.57 mW, 0.9%, run `idle` | `make power` on runs 9 and 10 |
| Static IR drop, both levels | 2.4% at full load | slice 0.52% (share 0.8%); top VDD 1.89%, VSS 3.09% by the sign-off tool, worst at the slices' lumped VSS nodes | runs 9 and 10 (VSS open) |
| Size | about 114,000 instances | 107,744 cells and 34 macros (slice 22,758 each, top 16,712), and 19,222 taps and end caps | runs 2 and 8 |
| Line and branch coverage | 90% | 99.5% and 96.7% | `signoff ... --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | `signoff ... --only mutants` |

The power figures come from gate-level runs of the routed netlists of
both levels, with their extracted parasitics, at the typical corner.

The top's VSS drop peaks at the slices' lumped VSS current nodes, about
15 mV above the grid around them, while cells near the slice edges read
6 to 7 mV on both rails and the worst strip cell 7.6 mV (1.1%). A trial
with only the M5 strap pins in the slice abstract gave the same figure,
so the cause is still open. The drop maps at full load, drawn by
`scripts/ir_map.py` from the sign-off tool's voltage reports of runs 9
and 10, are `doc/images/ir_top_vdd.png`, `ir_top_vss.png`,
`ir_slice_vdd.png` and `ir_slice_vss.png`. Each pixel shows the worst
drop of the cell pins under it, from blue at none to red at the worst
point of the map; the four red dots of the top's VSS map are the slices'
lumped nodes.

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
- `doc/integration.rst`: outline, pins, power grid, clocking, boundary budgets, scan and size, with their derivation.
- `tests/README.rst`: the testbench runs and the project's own checks.
- `runs/README.rst`: the table of layout runs and a record of each that decided something.

## Closed

- Specification, interface description and plan review, with every serious finding covered by a testbench run or a project check. A patch that puts each finding's fault back fails its run or check (17 of 17).
- Bit-accurate reference model, vectors and the self-checking testbench: twelve runs pass on the RTL in Verilator and in the four-state simulator.
- RTL of both levels at full size, two lanes, latency 13 cycles.
- Both levels synthesized and placed on the designed floorplan within the placement timing target.
- The slice: clock tree, routing, GDS, routed views and a whole sign-off run that passed.
- The top: clock tree, routing, GDS and a whole sign-off run, passed but for the two pending items.
- Scan shift through all 20 chains, clock slew and skew at every corner and mode, SLVT share, flat timing and the three power figures on the routed netlists, by the project's scripts.

## Open

- The top's static drop on VSS (3.09% against 2.4%) and its DRC deck, which had not finished, both in `signoff/pending`, and a sign-off run with `--record` for the top.
- The project's clock check on the routed top (run 10): 30 cube_clk tree pins were over 60 ps at TT and the cube port registers were up to 42 ps from their mean, against 30 ps. The sign-off tool's own clocks check passed on the routed top.
- The slice inputs that validate a boundary register bank (`in_valid`, and `in_sof` with `in_bin` through the start of chirp) also drive that bank's clock-gate enable, so they are checked against the gate's early clock: the routed slice views ask 130 to 250 ps of setup on them at SS. At the top, `fft_cfg` reaches a bank gate's enable with only +8.7 ps after routing, because that gate is clocked about 200 ps ahead of its registers.
- Six surviving mutants that change only clock-gate timing or rewrite a stored word with its own value (listed in `tests/README.rst`, section 7).
- `make signoff` has not yet been run in one piece from a clean checkout: runs 9 and 10 were made stage by stage with the same targets, in build folders of their own.
- The design is built and tested at two lanes only. The one-lane setting of the specification is not tested.
