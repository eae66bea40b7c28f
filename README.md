# jimma-scl

jimma_scl is the three-rendition cascade video scaler of one input channel of
a live-streaming transcoder. It reads a 2160p 4:2:0 stream from the decoder
once and sends 1440p, 1080p and 720p renditions to three encoders, through
three scaler stages in cascade (8-tap horizontal and 4-tap vertical polyphase
filters, 16 phases in 8 mirror pairs). It is hardened flat on ASAP7 with LVT
and RVT cells only, with twelve fakeram_256x128 macros as line buffers. One
layout is signed off at two speed grades, 900 MHz and 1 GHz. Release 1.3,
the current one, is ECO 1 of that layout: every sample that a stage sends
lies within 4 .. 1019, since codes 0 to 3 and 1020 to 1023 are timing
references on the monitor outputs' serial interface. Its sign-off levels are
`jimma_scl_eco1` (900 MHz) and `jimma_scl_eco1_1ghz` (1 GHz); release 1.2's
`jimma_scl` and `jimma_scl_1ghz` stay beside them, on release 1.2's database.

![routed block](runs/jimma_scl_eco1_routed.png)

The specification is in [doc/](doc/): [specification](doc/specification.rst)
(structure, clocking, floorplan, budgets), [interface](doc/interface.rst)
(what is seen at the ports), [verification](doc/verification.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst)
and [releases](doc/release.rst). Run records are in [runs/](runs/).

## Targets and results

Release 1.3 is commit 2c8a4f1, and it is released at both grades. In run
25, one fresh clone of commit 429cb1a (the release's sources and record,
with later records and documents only) ran `make signoff
SIGNOFF_ARGS=--record` (all four levels SIGNOFF PASS, the own checks on
both databases pass, the recorded figures byte for byte the committed
ones) and then `signoff run signoff/LEVEL.toml --release` at
`jimma_scl_eco1` and `jimma_scl_eco1_1ghz`: SIGNOFF PASS, 32 checks passed
at each, release true ([runs/r25_release_1_3.rst](runs/r25_release_1_3.rst)).
Run 24, a clean checkout of 3b0333e on the same machine, had given the same
release runs and release 1.2's levels with their record
([runs/r24_release_1_3.rst](runs/r24_release_1_3.rst)). The
figures below come from run 22, `make signoff SIGNOFF_ARGS=--record` in a
clean checkout of commit 8563f64 (the same RTL patch, ECO stage,
constraints and configurations as the release commit, which adds the
record of this run), which built release 1.2's database and the ECO's,
gave SIGNOFF PASS at all four levels and then passed the project's own
checks on both databases, unless the row says otherwise. Run 23, the first
release runs on run 22's build, passed at 1 GHz; its 900 MHz run was cut
off when that machine was shut down. Run 23 emptied run 22's report of the
1 GHz ECO level, so the 1 GHz column's figures that the record does not
hold (shift, hold at SS, IR drop, coverage, mutants) are run 23's, on the
same build, and run 24 gave them again.
Timing is at SS 0.63 V 100 C with 5% OCV and
the uncertainty, hold also at FF, on extracted parasitics, in both modes.

| Target | Required | 900 MHz (`jimma_scl_eco1`) | 1 GHz (`jimma_scl_eco1_1ghz`) | Run, commit |
| --- | --- | --- | --- | --- |
| Core clock, setup | 1.111 ns / 1.000 ns, 33 ps uncertainty | +173.2 ps worst slack (func), +319.1 ps (shift) | +62.2 ps (func), +319.1 ps (shift) | 22, 8563f64 |
| Hold | 10 ps uncertainty, SS and FF | +14.1 ps at FF, +46.6 ps at SS | the same layout: +14.1 ps, +46.6 ps | 22, 8563f64 |
| Source port budgets (src_clk, 2.222 ns) | 1,000 ps in, 1,000 ps out | met (sign-off sdc, constrained, slack) | met | 22, 8563f64 |
| Rendition port budgets (clk) | 500 ps in, 440 ps out | met | met | 22, 8563f64 |
| Output sample range | 4 .. 1019 (ECO 1) | every expected sample of every case within it; test=edges, which release 1.2 fails, passes | the same | 22, 8563f64 |
| Stall to last ingress read | within 4 core cycles | RTL assertion, never fired in the 12 bench runs; a fifth register makes it fire (project fault) | the same | 22, 8563f64 |
| Throughput, all renditions on | 810 M samples/s (0.9 and 0.81 samples per cycle) | 0.9797 (960 x 540 frame, bench) | 0.8968 (bench) | 22, 8563f64 |
| SLVT instances | none in any database | 0 in the synthesized netlists and the placed and final DEFs | same layout | 22, 8563f64 |
| RVT share | at least 30% of cells | 88.6% of 57,537 final cells (91.0% of the copy's 51,928 after synthesis) | same layout | 22, 8563f64 |
| Starting utilization | 52% | 52.87% at the floorplan (release 1.2's) | same layout | 22, 8563f64 |
| Die area | at most 51,040 um2 (the outline fixed at RTL freeze) | 51,036 um2: die 319.488 x 159.744 um, core 315.144 x 154.44 um | same layout | 22, 8563f64 |
| Static IR drop | at most 2.5% per rail | 0.74% on VDD (5.18 mV at TT), 2.0 mW per SRAM | 0.82% (5.73 mV), 2.22 mW per SRAM | 22, 8563f64 |
| M7 kept for the top | a third of the tracks | 1,664 of 4,992 tracks (33.3%), no block shape on them, open in the abstract | same layout | 22, 8563f64 |
| Size | about 50,000 cells, 12 macros | 57,537 placed cells (release 1.2's 57,504 and the 33 patch cells) | same layout | 22, 8563f64 |
| Scan | chains of at most 500 flops | 30 chains, longest 499, shifted end to end on the ECO netlist | same layout | 22, 8563f64 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.9% of lines, 97.8% of branches; 90% of all and 95% of control mutants caught | 98.9% and 97.8%; 90% and 95% of mutants | 22, 8563f64 |
| DRC, LVS | clean | 0 DRC and router violations; LVS passes | same layout | 22, 8563f64 |
| Power on the workload at TT | at most 79.6 mW at 900 MHz, 88.5 mW at 1 GHz | 76.66 mW | 84.70 mW | 22, 8563f64 |

Power and IR drop are estimates, since the SRAM model is typical only.
Release 1.3's own targets against release 1.2 (run 19), which the ECO
levels' configurations hold as goals; the whole table is in
[runs/r22_eco1.rst](runs/r22_eco1.rst).

| Target of release 1.3 | Release 1.2 (run 19, 62215e2) | Release 1.3 (run 22, 8563f64) | |
| --- | --- | --- | --- |
| SIGNOFF PASS at both ECO levels, every limit, goal and frozen item met | | both levels, and release 1.2's two still pass; with --release at both ECO levels in runs 24 and 25 (3b0333e and 429cb1a, clean checkouts) | met |
| Frozen against release 1.2's final layout: placement, clock tree, pins, pin order, outline | | kept; cells added 33, removed 0, moved 0, resized 0; 63 nets routed again (the 33 new and the 30 whose pins changed) | met |
| Fill removed only at the patch's sites | | 27 fill cells at the 33 patch cells' sites, 23 refill the rest | met (the frozen check counts no fill, see below) |
| Setup at SS no more than 5 ps worse | +173.3 ps at 900 MHz, +62.3 ps at 1 GHz | +173.2 ps, +62.2 ps | met |
| Hold at FF at least +13.8 ps, at SS no more than 5 ps worse | +14.1 ps, +46.6 ps | +14.1 ps, +46.6 ps at both grades | met |
| Power within 1% | 76.66 mW, 84.70 mW | 76.66 mW, 84.70 mW | met |
| Cycle counts and throughput equal | 796,066 and 0.9797; 869,473 and 0.8968 | 796,066 and 0.9797; 869,473 and 0.8968 | met |
| Equivalence | | the ECO netlist equal to the patched RTL; against release 1.2's final netlist, register by register, unequal at exactly result[2:0] of the three stages | met, see below |
| LEF abstract and pin table byte for byte | | equal to release 1.2's | met |
| Hold buffers | 1,909 | 1,909: the ECO adds none | the row in `signoff/pending` stays |

The frozen table lists no exception: the sign-off frozen check leaves fill
out of its placement item, so the 27 fill cells removed at the patch's sites
are no change there, and naming them under `except` failed as matching
nothing (run 22's record). Against release 1.2's RTL itself, with registers
free, the equivalence checker gave no answer (exit 2 after 15 minutes), so
the nine unequal points are shown against release 1.2's final netlist,
which `make equiv-final` proves equal to that RTL.

## Releases

Release 1.3 (commit 2c8a4f1) is ECO 1 of release 1.2, made after release as
the requirements' paragraph on verification and sign-off describes: release
1.2's RTL, testbench, cases, constraints and flow are unchanged, so `make`
still rebuilds release 1.2's database, and the change is a patch in
[eco/eco1/](eco/eco1/) that make applies to a copy (`make eco1-copy`) and a
scripted stage on release 1.2's final database (`make eco1`). The vertical
filter's clamp takes the bounds 4 and 1019; in the layout 11 cells per
stage follow the old clamp and drive result[2:0], in sites that held fill,
with every other cell locked in place. No port, flag, cycle, latency or
configuration field changes, and the abstract and pin table are release
1.2's byte for byte. The ECO's own views are in `views/eco1/`;
[doc/release.rst](doc/release.rst) gives the figures before and after, and
[runs/r22_eco1.rst](runs/r22_eco1.rst) the ECO's record.

Release 1.2 (commit 770c154) adds the 1 GHz grade to release 1.1's layout.
The RTL changed for it, for the reasons in the specification's timing
budget: each rendition port reads its FIFO into a two-entry prefetch buffer
on a registered decision, so rendN_ready only selects what the output
register and the buffer load; the horizontal filter's adder tree gets a
register on its two reduced rows; and the rendition FIFOs grow to 55, 90 and
125 entries so that every threshold stays 8 (commit d0621c1). The testbench
gained the source clock's period as a plusarg and a bound in samples per
second (commit f90a672), as the lock allowed. The outline, the pins (now
placed from release 1.1's table, `flow/pins.csv`), the M7 stripes and the
straps are unchanged. [doc/release.rst](doc/release.rst) gives what changed
and the figures before and after; run records 17 to 21 are in
[runs/](runs/).

Its figures are run 19's (commit 62215e2), and its release runs passed in
run 21. Release 1.1 is commit ea56fed (runs 15 and 16) and release 1.0
commit f416166 (runs 11 and 12). Checking out any of these commits and
running `make handoff` and `make signoff` rebuilds that release.

Every release hands on the set that `make handoff` builds (merged GDS, LEF
abstract, Liberty models, the netlist with scan, SPEF per corner,
constraints by mode and grade, pin table), of which `views/` keeps the LEF,
the Liberty models and the pin table; release 1.3's set comes from `make
eco1-handoff` in `build/eco1/handoff/`. One set serves both grades of a
release. [doc/integration.rst](doc/integration.rst) is written for the
chip's integrators.

The RTL was frozen at commit 0825e8e. It changed at 7d27b49, to remove two x
sources with no change of function (proven both ways), and at d0621c1 for
the 1 GHz grade, as above. Release 1.3 changes it only through
`eco/eco1/rtl.patch`, applied to a copy.

## Open or not checked

- The count of hold buffers, 1,909 against release 1.1's 1,759, is the one
  target of release 1.2 that was missed (`signoff/pending`, run 17).
  Release 1.3 keeps it: the ECO added no hold buffer.
- The ECO levels run test=edges in place of test=src_reset +seed=2, since
  the bench check takes twelve runs at most; that seed moves only the
  source clock's start and one encoder's random ready, and coverage and
  mutant scores are unchanged without it.
- The frozen table names no exception for the 27 fill cells that the patch
  displaced, because the frozen check does not count fill; the removed
  cells are listed in run 22's record instead.
- The equivalence checker gives no answer for the ECO netlist against
  release 1.2's RTL with registers free, so the nine unequal points are
  shown against release 1.2's final netlist (registers paired by name),
  which is itself proven equal to that RTL.
- On release 1.2's RTL the new case stops at its first wrong sample, in
  rend0; that rend1 and rend2 also carry reserved codes rests on the
  model check of the case (`eco/eco1/compare_cases.py --edges`).
- The kit has no LVS deck and no antenna rules, so LVS traces the GDS's
  metal to the cells' pins and extracts no device, and antennas are not
  checked. The DRC deck runs on 103 of the die's 512 windows.
- The SRAM macro has a typical view only: paths through it are timed with a
  10% derate, and power and IR drop are estimates.
- The sign-off RTL check rests 174 (run 19) or 176 (run 21) of 46,333
  compare points on 20,000 random cycles; the equivalence checker proves
  every netlist equal to the RTL.
- No bench run reaches the worst case that a rendition FIFO's threshold
  guards, so a threshold one entry too high is not caught; a missing one is.
- The encoders' random ready in the locked testbench does not follow +seed
  (the seed only moves the source clock's phase), so the two stall runs
  differ only in that phase.
- Four mutant survivors (23, 28, 29 and 97, all in release 1.0's RTL and
  among its five argued ones) are argued as unobservable at the ports, not
  killed; the mutants drawn in the new rendition port and FIFO were all
  caught (run 19).
- The abstract obstructs M6 and M8 over the whole block, as integrators
  expect; OpenROAD's global router then gives the open M7 stripes no
  capacity over the block (its detailed router crossed them cleanly in a
  trial top), see the integration notes.
- The resolved constraints (for tops without the sign-off helper) name other
  reference registers than sign-off picks, so their port figures can differ
  from the committed constraints' by a few ps; see the integration notes.
- Hold inside the transcoder was not timed flat. The units' areas hold for
  global placement only; the placer takes any region as a fence.
- Output under a configuration outside the specified range is unspecified
  and not tested, beyond the barrier falling.

## Building and testing

The project needs the machine's `signoff` command (the sign-off, configured in
`signoff/jimma_scl.toml` and `signoff/jimma_scl_1ghz.toml` for release 1.2's
layout, with what both share in `signoff/jimma_scl_layout.toml`, and in
`signoff/jimma_scl_eco1.toml` and `signoff/jimma_scl_eco1_1ghz.toml` for the
ECO's, with `signoff/jimma_scl_eco1_layout.toml`; the locked limits are in
`signoff/LEVEL.limits.toml`), the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD and ImageMagick (pictures), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3 with NumPy, and Tcl.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off lock, design and bench at all four levels, with coverage and mutants at `jimma_scl_eco1`, the flow through placement, equivalence of the placed netlist, the early sign-off check of all four levels on the placement, the floorplan, Vt and scan shift checks, and the reset check of release 1.2's and of the patched RTL |
| `make synth` | flat synthesis at SS into `build/syn/` |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | layout stages, each saving a database in `build/pnr/`; eco repairs setup and hold on the routed layout's extracted wires |
| `make place-review` | the placed layout's global-route congestion, ten worst setup paths at SS, units picture with the planned areas and congestion map, in `build/review/` |
| `make signoff` | release 1.2's database and the ECO's, from a clean checkout, then the whole sign-off run of all four levels and the project's own checks on both databases (Vt, floorplan and scan targets, scan shift, reset, and the ECO's equivalence checks) |
| `make eco1-copy`, `make eco1-synth`, `make eco1` | ECO 1: the patched copy of the RTL, model and cases in `build/eco1/src/`, its synthesis (the ECO levels' reference netlist), and the ECO layout on release 1.2's final database in `build/eco1/pnr/` |
| `make eco1-sim`, `make eco1-edges-on-release`, `make eco1-reset-sim` | the ECO levels' bench runs on the copy, the new case on release 1.2's RTL (passes only if that run fails on a sample), the reset check of the patched RTL |
| `make eco1-equiv-final`, `make eco1-equiv-frozen` | the ECO netlist against the patched RTL (equal), and against release 1.2's final netlist register by register (unequal at exactly result[2:0] of the three stages) |
| `make eco1-views`, `make eco1-handoff`, `make eco1-pictures` | the ECO's views (abstract and pin table compared with release 1.2's by cmp), its whole hand-off set in `build/eco1/handoff/`, and its pictures |
| `make sim`, `make scan-sim`, `make reset-sim` | bench runs at both grades, scan shift through every chain, four-state reset check |
| `make views` | the LEF abstract, Liberty models and pin table of the final layout in `build/handoff/`, which `views/` keeps committed |
| `make handoff` | the whole hand-off set in `build/handoff/`: the views, merged GDS, netlist, parasitics, each mode's constraints as committed and as resolved on the layout, and the model check |
| `make model-check` | each Liberty model timed against the flat layout at its corner and in its mode |
| `make pictures` | the layout pictures in `runs/`: placed, routed, cells by unit, global-route congestion |
| `make long-sim` | one full 3840 x 2160 frame in Verilator at each grade, source at 2.222 ns, outside CI (about 7 and 8.5 minutes) |

`make ci` passed in a fresh clone of commit 3b0333e with an empty HOME,
"11 passed, 0 failed", in 9 minutes 6 seconds, beside run 24's build for its
first five minutes and alone after that; on the machine before, commit
d8604da passed in 25 minutes 46 seconds beside run 22's sign-off. The step
times are in [doc/verification.rst](doc/verification.rst).
`.ci/run` installs from Debian the commands that CI runs and the machine
lacks, and calls `make ci`. Note that the sign-off coverage check fails with
Debian 13's Verilator 5.032, whose coverage data it cannot read, so CI needs
the image's newer Verilator (5.046). `build/` is where everything is built;
it may be a link to a cache folder.

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python reference model |
| tb/, tests/ | testbench, generated vectors with their generator, scan and reset benches |
| constraints/ | func.sdc (900 MHz), func_1ghz.sdc (1 GHz, which the layout is built with) and shift.sdc |
| flow/ | floorplan, power grid, placement, scan, clock tree, routing, ECO and final stages; pins.csv, the pin table that the floorplan places |
| scripts/ | the project's own checks (Vt mix, floorplan and scan targets), timing and pin reports, pictures |
| tools/ | everything that names the tools |
| eco/eco1/ | ECO 1: the RTL and model patches (with the new case), the ECO stage, the case comparison and the pictures |
| signoff/ | sign-off configuration of each grade and what they share, locked limits and open items |
| runs/ | run table, run records, layout pictures |
| views/ | the committed hand-off views: LEF abstract, Liberty models, pin table; views/eco1/ the ECO's Liberty models |
