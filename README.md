# Orthosie-IMC

Orthosie-IMC is the frequency-domain interference canceller of a 16-channel
automotive imaging radar. It sits between the range FFT and the radar-cube
writer, takes one 256-bit beat of eight channels per cycle at 1.0 GHz,
flags the bins whose magnitude exceeds a per-bin threshold times a
recursive reference, replaces them with a one-tap LMS prediction from the
previous chirp, and reports a per-chirp mask of the replaced bins on a
64-bit valid/ready port. It also carries the cube memory's 512-bit read
bus through two register stages at 800 MHz. From release 1.2 the status
word of each chirp also carries an interference alarm, set when one
channel had more replaced bins than the register `ALARM_LIMIT`. It is
built in ASAP7 as four hardened slices of eight SRAM macros under a top
level with two more.

![Top level, structure of the routed layout](doc/images/orthosie_structure.png)

The picture shows the routed top level of run 94 (`runs/README.rst`): the
four slices (light blue) in the north row in the order u_slice0,
u_slice2, u_slice1, u_slice3, the three channels between them (tan, their
fenced rows), the pass-through stages in the first and third channels
(orange) with their relay cells in the second, the strip of top logic below with the threshold and mask
macros (dark blue), the clock tree buffers (red) and clock gates (green),
and the pins: inputs on the west edge and the south edge (cyan), outputs
on the east edge and the south edge (magenta) and the clock pins (red).
It and `doc/images/slice_structure.png` (run 93) are drawn by
`scripts/structure_image.py` from the routed DEF files (`make images`).
The older pictures of the routed wires (`doc/images/orthosie_routed.png`
and `slice_routed.png`, run 52) were drawn by `scripts/layout_image.py`
from the GDS files, and the placed views `doc/images/orthosie_placed.png`
and `slice_placed.png` (runs 8 and 2) by `scripts/place_image.py`.

![Changed top of release 1.2, the ECO's cells marked](doc/images/alarm_strip.png)

The second picture shows the top strip of release 1.2's changed top (run
102), east of x = 180 um, with the 575 cells that the alarm ECO added in
yellow: the staged limit and the first stage of its line near the input
logic, the limit line along the strip to the merge, and the compare and
the alarm flops among the merge and mask logic by the mask macro. The
whole changed top is `doc/images/alarm_structure.png`; both are drawn by
`make alarm-images`.

**Status: release 1.2 is signed off.** Release 1.2 is commit `87a623b`. It adds the interference
alarm (`ALARM_LIMIT` at register 0x05, status word bit 38) as a
functional ECO on the routed top of release 1.1, whose RTL, constraints,
layout scripts and testbench stay frozen and locked
(`doc/release_notes.rst`, section 9; `runs/alarm_eco.rst`). One clean
`make signoff` at `23cbc1b` rebuilt the slice (run 100) and release 1.1's
top (run 101) byte for byte as runs 93 and 94, ran the ECO and signed
off the changed top with its own configuration `orthosie-alarm` (run
102); every project script passed on the changed top, and the release
runs 103 (slice) and 104 (changed top) gave SIGNOFF PASS. The ECO added
575 cells, removed 4, resized 14 and moved none, against goals set before
its first run, and is proved equal to the patched RTL. Every sign-off
margin of release 1.1 holds within 5 ps (core_clk setup +20.6 ps against
+24.5 ps). Release 1.1 is commit `2b20e02` (runs 93 to 96) and release
1.0 commit `044bbb7` (runs 51 to 54); a clone carries no tags, so the
documents name releases by their commits. The figures below come from
runs 100 and 102 unless the table names another, and the figures of this
README from commit `23cbc1b` and its runs, but for the size check at the
planned sizes (runs 112 to 114, commit `a8536e8`) and the hand-off SDC
check (commit `71714ab`); release 1.1's and 1.0's are in
`doc/release_notes.rst`.

**Clock levels built by script (in trial).** The clock levels of both
levels can be built by rule (`make ... SLICE_CLOCK_STRUCTURE=scripted
TOP_CLOCK_STRUCTURE=scripted`, `runs/clock_levels_by_script.rst`, runs
105 and 107 to 110). On trial AT (commit `e075dd3`, run 107) they pass
the project's clock check at every corner and mode on both levels, the
worst port register standing 28.9 ps from its mean at SS against the
30 ps limit, and the slice's registers sit 256.5 ps after its pin at SS
(release 1.2: 349.2 ps), the top's core_clk registers 425.6 ps (511.6
ps) and its cube_clk registers 324.8 ps (474.4 ps). The scripted slice
signs off in every check but the record of release 1.2's figures, which
its area, power and wire length leave by 2.7 to 3.0% (run 108: setup
+56.4 ps, hold +10.4 ps). But the scripted trees cost more than they
save: the slice's clock cells draw 4.6 mW at sign-off against 2.7 mW,
the hold cells rose, to 825 in the slice (749) and 1,815 at the base top
(1,537), and the tops' sign-off hold fell to +4.8 and +5.0 ps (+11.7 and
+11.8 ps, runs 109 and 111). So no release is made from them, and the tree builder's
trees of release 1.2 stay the default; the builder defaults rebuild
release 1.2's routed slice and top byte for byte (checked at
`c17c4a3`). `make signoff` also
signs off the base top (`signoff/orthosie.toml`) before the changed top;
this sequence has not been run in full.

**RTL freeze** is declared at commit `100f3f3`, the last change of the
RTL. Release 1.2's change of the top units is a patch on a copy
(`eco/alarm/rtl.patch`), and `rtl/` stays as frozen. The slice outline is 125.064 by 166.32 um (20,800.6 um2), and the
die is 532.44 by 213.03 um (113,425.7 um2, 2.5:1). An RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

The following table gives each target of the specification against the
figure measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz | slice +47.7 ps, top +20.6 ps by the sign-off timing; flat across both levels +11.7 ps | runs 100 and 102, `make check-flat` |
| Cube clock, setup at SS with 5% OCV | 800 MHz | +73.9 ps by the sign-off timing | run 102 |
| Hold at SS and FF | no violation, 8 ps uncertainty | slice +10.3 ps, top +11.8 ps (at FF) by the sign-off timing; flat +10.3 ps at FF | runs 100 and 102, `make check-flat` |
| Throughput | 1,024 cycles a chirp at two lanes | 1,024 cycles, two lanes; 2,048 at one lane | testbench runs `workload`, `make bench-one-lane` |
| Latency | at most 15 cycles | 13 cycles in every run, at both lane counts | all twelve testbench runs, and all 17 of the alarm copy |
| Slice utilization | 53% | 53.1% placed; 53.7% routed with the clock tree and 749 hold buffers | runs 2 and 93 |
| Channels between slices | at most 12 um | 10.152 um | run 8, `make check-levels` |
| SLVT share | at most 32% of instances | 0% at both levels | `make check-vt` on runs 100 and 102 |
| Clock-gated core flops | at least 95% | 27,340 of 27,362 (99.9%): slice 6,219 of 6,222 each, top 2,464 of 2,474 | `make power` on runs 100 and 102 |
| SRAM enabled only with a bin | every cycle, whole workload | holds in all twelve runs, and in all 17 of the alarm copy | `make check-project`, `make alarm-bench-four-state` |
| Full-load power | reference | 57.8 mW core-domain standard cells, run `workload`; 309.2 mW by sign-off with macros and the cube domain | `make power` on runs 100 and 102, run 102 |
| Short-range power | at most 58% of full load | 31.5 mW, 54.4%, run `short_range` | `make power` on runs 100 and 102 |
| Idle power | at most 15% of full load | 0.65 mW, 1.1%, run `idle` | `make power` on runs 100 and 102 |
| Static IR drop | slice 0.8%, top 1.6% at full load (3% at 1.25 times full load in all) | slice 0.50% (VDD), 0.52% (VSS); top 1.32% (VDD), 1.51% (VSS); sum 2.03%, 2.54% at 1.25 times full load | runs 100 and 102 |
| Port registers within 30 ps of their mean | every corner | worst +25.8 ps (core_clk, SS, a slice register), cube +20.3 ps; no clock pin over 60 ps of slew at TT (worst 50.4 ps, a new flop of the limit line) | `make check-clocks` on runs 100 and 102 |
| Size | about 114,000 instances | 113,572 routed instances with taps, fill and hold cells (95,335 RVT, 18,203 LVT, 34 macros) | `make check-vt` on runs 100 and 102 |
| Line and branch coverage | 90% | changed top 99.5% and 96.1% by its own runs, slice 98.9% and 97.5% | `signoff` runs 100 and 102 |
| Mutants caught | 85% of all, 70% of control | changed top 29 of 30 and 15 of 20 by its own runs, slice 28 of 30 and 17 of 20 | `signoff` runs 100 and 102 |
| Interference alarm (release 1.2) | bit 38 of every status word as the specification, sections 5.2 and 5.3 | 17 of 17 runs of the alarm copy pass in Verilator, in the four-state simulator and at one lane; the review's faults 30 and 31 fail the copy's bench | `make alarm-bench`, `alarm-bench-four-state`, `alarm-one-lane`, run 102 |

The power figures come from gate-level runs of the routed netlists of
both levels, with their extracted parasitics, at the typical corner. They
count the standard cells of the core domain only, while the sign-off
power (71.1 mW for a slice, 309.2 mW for the changed top) also counts the macros,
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
| `make clock-tables` | where each level's clock insertion goes, segment by segment, at SS and FF |
| `make images` | the structure pictures of both routed levels (with `PYTHON_EXE` set to a Python that has klayout) |
| `make check-levels` | floorplan rules of both routed levels and the two levels' drops added up |
| `make signoff` | the slice and release 1.1's top from synthesis to GDS, the alarm ECO, the slice's and the changed top's whole sign-off runs and every project script on the changed top, with the time of each step; `SIGNOFF_RECORD=--record` writes the figures |
| `make handoff`, `make check-handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, and their abstracts against flat and port timing |
| `make signoff-frozen` | release 1.1's sequence: both levels, the frozen top's own sign-off and every project script on it |
| `make alarm-copy` | the patched copy of the sources for release 1.2 in `build/alarm/src`, with its vectors |
| `make alarm-bench`, `make alarm-bench-four-state`, `make alarm-one-lane` | the copy's 17 runs in Verilator, in the four-state simulator with the project checks, and at one lane |
| `make alarm-eco`, `make alarm-equiv` | the resynthesis, netlist comparison and ECO of the changed top, and its equivalence proof |
| `make signoff-alarm`, `make alarm-checks`, `make alarm-handoff`, `make alarm-images` | the changed top's sign-off, every project script and the hand-off views on it, and its pictures |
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
- `doc/release_notes.rst`: releases 1.0, 1.1 and 1.2, how each was made, its figures and what is closed and open.
- `eco/alarm/README.rst`: the patch set of release 1.2, its vectors, runs, faults and targets; `runs/alarm_eco.rst`: the ECO, its figures against their goals, the worst paths through the new logic and the failed trials.
- `runs/clock_insertion_and_hold.rst`: where the clock insertion goes, the trials on clock trees and hold buffers, and the figures before and after.
- `runs/clock_levels_by_script.rst`: the clock levels built by script, their trials (runs 105 and 107), their sign-off runs (108 to 110), where they stand against the clock check, power and hold, and what is left.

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
- Where the clock insertion goes, segment by segment at SS and FF (`make clock-tables`), and an insertion and skew budget derived from the trees' structure (specification, section 13.5), with a review of the clock structure change as findings 20 to 29 of the plan review.
- The slice repairs hold on its extracted routed wires, its estimates foretell the extraction, and its macro clock feeds heed slew, tree delay and lead, with a relay where the lead comes out short: no pin over 60 ps of clock slew at TT (run 42 had six), 9 hold buffers in front of the macros (run 57: 127), setup +47.7 ps and hold +10.3 ps at sign-off (run 83; release 1.0: +27.6 and +9.7 ps) with 749 hold buffers (882).
- The top keeps its port buffers and splits slow clock and long signal nets through its repairs, and its hold buffers on the global routes leave 25 ps of setup: sign-off setup +24.5 ps core and +74.0 ps cube (run 94; release 1.0: +16.2 and +49.4 ps), flat timing +11.2 ps setup and +10.2 ps hold (+4.1 and +3.4 ps), the clock check passing at every corner and mode.
- The top's hold repairs take the kit's delay cells, freed for those repairs alone: 1,537 hold cells where run 87 had 3,315 with buffers alone, and 2,258.5 um2 of standard cells where it had 2,401.1 (runs 92 and 94).
- The slice views' own setup, hold and clock-to-output asks read again on run 83, whose slice run 93 equals (`scripts/view_asks.py`, integration notes, section 8.3), the hand-off comparison and the power tables of the integration notes read on runs 93 and 94, and the mutation figures of `tests/README.rst` taken from committed runs (93 and 94).
- Release 1.1: one clean `make signoff` at `5c95e26` (runs 93 and 94) with `--record`, SIGNOFF PASS at both levels and every project script passing; `make handoff` and `make check-handoff` (13 rows over 3 ps, each with its cause) on the same layouts; release runs 95 (slice, 29 checks) and 96 (top, 31 checks) SIGNOFF PASS at the release commit `2b20e02`, and CI 11 of 11 steps from a clean clone of it with an empty home folder.

- Release 1.2, the interference alarm: the specification and interface description for it, reviewed with findings 30 to 42 of the design review; the patch set on a copy of the sources with five new bench runs (17 of 17 pass in both simulators and at one lane); the netlist comparison (133 new registers, one changed register, one changed clock-gate enable); the scripted ECO on the routed release 1.1 top, proved equal to the patched RTL, its frozen check passing with 575 cells added, 4 removed, 14 resized, none moved and 942 nets rerouted against goals of 1,000, 20, 20, 0 and 3,000; one clean `make signoff` at `23cbc1b` (runs 100 to 102) and the release runs 103 and 104, SIGNOFF PASS, with every project script passing on the changed top and every release 1.1 margin held within 5 ps.

- The size check at the planned sizes of 25,000 cells for a slice and 14,000 for the top, which bar a synthesized slice above 37,500 cells and a top above 21,000: the slice passes with 21,544 cells, release 1.1's top with 8,355 and release 1.2's changed top with 8,882, buffers and ties aside (runs 112 to 114 at `a8536e8`, `signoff run ... --only size,lock`).
- The hand-off's functional SDC of each level selects the signed-off mode in its own text, whatever the reader's environment holds (integration notes, section 8.4). `make check-handoff` and `make alarm-handoff` at `71714ab`, on release 1.1's top and release 1.2's changed top rebuilt in an empty build folder, find each copy equal, constraint by constraint, to the source read as sign-off reads it, and list 13 and 12 rows over 3 ps, as on runs 94 and 102.
- The specification and the interface description state, as the design behaves: the read-out's first cycle and the span of its 152 cycles, cut and drop decided at the merge, status bit 37 as the drop since the previous status word, what enables a slice, the flags while valid is low, runs of starts of chirp, clocks that stop, and what a chirp of fewer than 16 bins leaves unspecified.

## Open

- Hold buffers stay above a tenth of each level's flops: 749 for 6,230 registers (12.0%) in a slice (runs 93 and 100), 1,537 for 3,375 registers (45.5%) at release 1.1's top (run 94) and 1,556 for 3,508 (44.4%) at release 1.2's changed top (run 102), where the ECO added 19 on its new logic. In the slice, holding release 1.0's sign-off hold of +9.7 ps takes a routed repair margin of 10 ps: with 3 ps the slice needed 218 buffers but signed off at +4.4 ps (run 79), and 512 of its 628 chains hold one buffer, so the kit's delay cells gave it no fewer (run 90). At the top, 1,020 of them mend inputs that the specification lets change 0 ps after the mean clock arrival, one or two delay cells on each of 744 chains, on an insertion of 485 to 568 ps at SS; clocking the input registers early within the port register band (runs 59 to 71) moved the whole tree, and a lead set at SS is worth only half at FF, where these paths bind. This stands in `signoff/pending` as the project's own row.
- The clock insertion stays 100 to 130 ps over the budget of the specification, section 13.5, at both levels with the tree builder's trees: the tree builder moved clock gates placed at their loads back to the middle of the slice, and asking it for early registers made the rest later (runs 55 and 57). Levels built by script bring it to 256.5 ps in the slice, 425.6 ps at the top's core_clk and 324.8 ps at its cube_clk at SS (trial AT, run 107), still over the budget (245, 385 and 250 ps), because the balanced trunk's branches of some 50 um take 45 to 60 ps a stage (design review, finding 48). They pass the project's clock check with 1.1 ps of the port register band to spare, but draw 4.6 mW of clock cells in a slice against 2.7 mW, take more hold cells (825 and 1,815 against 749 and 1,537) and leave the tops' sign-off hold 6.8 to 6.9 ps lower, so they are not the default (findings 65 to 67). Their sign-off runs 108 to 111 ran in the development build without `--record`, so the record and level checks fail on them; no clean `make signoff` was run with them.
- The top's clock check passes in runs 94 and 102 (+26.2 and +25.8 ps against 30 ps), but its draw is narrow: each routed top of runs 72 to 82 failed it at one corner at least, the misses being a slice chain end up to 35.6 ps early at FF and tree pins up to 80 ps of slew at TT. How the two levels' clock paths scale from SS to FF, through delay cells that shrink more than the trunk buffers, is the cause found so far. Run 91, whose slice took delay cells, failed it too (a slice register +38.8 ps from the mean at SS).
- A chirp of fewer than 16 bins after a chirp whose last pair held bin 2k alone puts bin 1's state into bin 2k+1 (design review, finding 68). Such chirps are forbidden input, and the specification leaves those bins unspecified until they prime again; no bench run holds the case.
- Mutants 3, 98 and 108 survive the sign-off mutation check, because its testbench may not reach inside the design; the project's checks catch them. Mutants 101 and 103 change nothing at any port or enable (`tests/README.rst`, section 7).
- The limits' macro power is added on top of each macro's Liberty power, so the drop analysis charges a 256x128 macro 8.8 mW where the specification's section 12 gives 6 mW. This errs on the safe side.
- Release 1.2's sign-off bench takes twelve runs, so five release 1.1 runs of the alarm copy count in the sign-off only for coverage and mutants, and not at a release; all 17 runs pass by make. The bench has no mark for words that the specification leaves open (design review, finding 39), and no status bit tells the host that a dropped chirp's alarm was lost (finding 40).
- The changed top's core_clk setup margin is +20.6 ps, 3.9 ps below release 1.1's, on the frozen `msk_ready` input, whose budget counts from the block's mean clock arrival that the new registers moved (`runs/alarm_eco.rst`, section 4).
