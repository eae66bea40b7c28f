# jimma-scl

jimma_scl is the three-rendition cascade video scaler of one input channel of
a live-streaming transcoder. It reads a 2160p 4:2:0 stream from the decoder
once and sends 1440p, 1080p and 720p renditions to three encoders, through
three scaler stages in cascade (8-tap horizontal and 4-tap vertical polyphase
filters, 16 phases in 8 mirror pairs). It is hardened flat on ASAP7 with LVT
and RVT cells only, with twelve fakeram_256x128 macros as line buffers. One
layout is signed off at two speed grades: 900 MHz (sign-off level
`jimma_scl`) and 1 GHz (`jimma_scl_1ghz`).

![routed block](runs/jimma_scl_routed.png)

The specification is in [doc/](doc/): [specification](doc/specification.rst)
(structure, clocking, floorplan, budgets), [interface](doc/interface.rst)
(what is seen at the ports), [verification](doc/verification.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst)
and [releases](doc/release.rst). Run records are in [runs/](runs/).

## Targets and results

Release 1.2 is commit 770c154. Its release runs (`signoff run ...
--release`) gave SIGNOFF PASS at both levels in run 21, a clean checkout of
770c154 rebuilt by `make signoff` on the machine that replaced run 20's
(both levels SIGNOFF PASS there too, own checks passed after them); run 20
had passed the 900 MHz release run on run 19's build before its 1 GHz run
was cut off by the machine's shutdown. The figures come from run 19, `make
signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 62215e2 (the
same RTL, constraints and flow; the later commits add records and
documents, run CI's two early checks side by side and leave the shift
crossing bounds out of the hand-off model check), which gave SIGNOFF PASS
at both levels (30 checks passed at each; frozen, antenna, levels and
record not applicable), and from the project's own checks that `make
signoff` runs after them, unless the row says otherwise. Run 21 gave the
same 20 recorded figures at each level and the same views, byte for byte.
Timing is at SS 0.63 V 100 C with 5% OCV and the uncertainty, hold also at
FF, on extracted parasitics, in both modes.

| Target | Required | 900 MHz (`jimma_scl`) | 1 GHz (`jimma_scl_1ghz`) | Run, commit |
| --- | --- | --- | --- | --- |
| Core clock, setup | 1.111 ns / 1.000 ns, 33 ps uncertainty | +173.3 ps worst slack (func), +319.1 ps (shift) | +62.3 ps (func), +319.1 ps (shift) | 19, 62215e2; 21, 770c154 |
| Hold | 10 ps uncertainty, SS and FF | +14.1 ps at FF, +46.6 ps at SS | the same layout: +14.1 ps, +46.6 ps | 19, 62215e2; 21, 770c154 |
| Source port budgets (src_clk, 2.222 ns) | 1,000 ps in, 1,000 ps out | met (sign-off sdc, constrained, slack) | met | 19, 62215e2; 21, 770c154 |
| Rendition port budgets (clk) | 500 ps in, 440 ps out | met; port skew 4.4 ps at SS | met; worst path from rend2_ready, +62.3 ps | 19, 62215e2; 21, 770c154 |
| Stall to last ingress read | within 4 core cycles | RTL assertion, never fired in the 12 bench runs; a fifth register makes it fire (project fault) | the same, in the 12 runs at 1 GHz | 19, 62215e2; 21, 770c154 |
| Throughput, all renditions on | 810 M samples/s (0.9 and 0.81 samples per cycle) | 0.9797 (960 x 540 frame, bench); 0.9949 (3840 x 2160 frame, `make long-sim`) | 0.8968 (bench); 0.8993 (`make long-sim`) | 19, 62215e2; 21, 770c154; long-sim on the RTL of d0621c1, unchanged since |
| SLVT instances | none in any database | 0 in the synthesized netlist, the placed and the final DEF | same layout | 19, 62215e2; 21, 770c154 |
| RVT share | at least 30% of cells | 88.6% of 57,504 final cells (92.2% after synthesis) | same layout | 19, 62215e2; 21, 770c154 |
| Starting utilization | 52% | 52.87% at the floorplan, at the unchanged outline | same layout | 19, 62215e2; 21, 770c154 |
| Die area | at most 51,040 um2 (the outline fixed at RTL freeze) | 51,036 um2: die 319.488 x 159.744 um, core 315.144 x 154.44 um | same layout | 19, 62215e2; 21, 770c154 |
| Static IR drop | at most 2.5% per rail | 0.74% on VDD (5.18 mV at TT), 2.0 mW per SRAM | 0.82% (5.73 mV), 2.22 mW per SRAM | 19, 62215e2; 21, 770c154 |
| M7 kept for the top | a third of the tracks | 1,664 of 4,992 tracks (33.3%), no block shape on them, open in the abstract | same layout | 19, 62215e2; 21, 770c154 |
| Size | about 50,000 cells, 12 macros | 52,034 cells after synthesis, 57,504 placed | same layout | 19, 62215e2; 21, 770c154 |
| Scan | chains of at most 500 flops | 30 chains, longest 499, shifted end to end on the final netlist | same layout | 19, 62215e2; 21, 770c154 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.9% of lines, 97.8% of branches; 90% of all and 95% of control mutants caught | the same | 19, 62215e2; 21, 770c154 |
| DRC, LVS | clean | 0 DRC and router violations; LVS passes | same layout | 19, 62215e2; 21, 770c154 |
| Power on the workload at TT | at most 79.6 mW at 900 MHz, 88.5 mW at 1 GHz | 76.66 mW | 84.70 mW | 19, 62215e2; 21, 770c154 |

Power and IR drop are estimates, since the SRAM model is typical only.
Release 1.2's own targets, against release 1.1 (run 15); the whole table is
in [runs/r19_release_1_2_signoff.rst](runs/r19_release_1_2_signoff.rst).

| Target of release 1.2 | Release 1.1 (run 15, 019b407) | Release 1.2 (run 19, 62215e2) | |
| --- | --- | --- | --- |
| SIGNOFF PASS at both grades, every limit and goal met | 900 MHz only | both levels | met |
| Outline, macros, pins, M7 stripes, M8 and M9 straps | | unchanged; the LEF abstract and pin table byte for byte | met |
| Setup at SS at 1 GHz within about 50 ps of met before routing | | +52.6 ps on global routes, ten worst paths in run 19's record | met |
| Gcell edges over the reduced capacity | 0 | 0 | met |
| Hold at FF no worse than release 1.1's | +13.8 ps | +14.1 ps | met |
| Hold buffers no more than release 1.1's | 1,759 | 1,909 (best attempt 1,884, run 17) | missed, in `signoff/pending` |
| Power at 900 MHz within release 1.1 plus 5% | 75.84 mW | 76.66 mW (79.6 allowed) | met |
| Own checks at both grades (SLVT, RVT share, floorplan and scan targets, scan shift, reset) | pass | pass, one layout | met |
| `make long-sim` at both grades, source at 2.222 ns | 0.9949 at 900 MHz | 0.9949 and 0.8993 | met |

The hold-buffer miss: the router's repair padded every endpoint that met
hold narrowly at the clock tree and on global routes, and the ECO stage
padded them again; mending hold only where it fails before the ECO took the
count from 1,971 to 1,884, and the rest are scan hops that the ECO brings to
10 ps for the +13.8 ps hold target (run 17).

## Releases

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

Release 1.1 is commit ea56fed (runs 15 and 16) and release 1.0 commit
f416166 (runs 11 and 12). Checking out either commit and running `make
handoff` and `make signoff` rebuilds that release.

Every release hands on the set that `make handoff` builds (merged GDS, LEF
abstract, Liberty models, the netlist with scan, SPEF per corner,
constraints by mode and grade, pin table), of which `views/` keeps the LEF,
the Liberty models and the pin table. One set serves both grades of release
1.2. [doc/integration.rst](doc/integration.rst) is written for the chip's
integrators.

The RTL was frozen at commit 0825e8e. It changed at 7d27b49, to remove two x
sources with no change of function (proven both ways), and at d0621c1 for
the 1 GHz grade, as above.

## Open or not checked

- The count of hold buffers, 1,909 against release 1.1's 1,759, is the one
  target of release 1.2 that was missed (`signoff/pending`, run 17).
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
`signoff/jimma_scl.toml` and `signoff/jimma_scl_1ghz.toml`, with the locked
limits in `signoff/jimma_scl.limits.toml` and
`signoff/jimma_scl_1ghz.limits.toml`, and what both share in
`signoff/jimma_scl_layout.toml`), the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD and ImageMagick (pictures), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3 with NumPy, and Tcl.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off function and bench checks with coverage and mutants at 900 MHz, design and bench at 1 GHz, the flow through placement, equivalence of the placed netlist, the early sign-off check of both grades, the floorplan, Vt, scan shift and reset checks |
| `make synth` | flat synthesis at SS into `build/syn/` |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | layout stages, each saving a database in `build/pnr/`; eco repairs setup and hold on the routed layout's extracted wires |
| `make place-review` | the placed layout's global-route congestion, ten worst setup paths at SS, units picture with the planned areas and congestion map, in `build/review/` |
| `make signoff` | everything to GDS from a clean checkout, then the whole sign-off run of each grade on the one layout and the project's own checks |
| `make sim`, `make scan-sim`, `make reset-sim` | bench runs at both grades, scan shift through every chain, four-state reset check |
| `make views` | the LEF abstract, Liberty models and pin table of the final layout in `build/handoff/`, which `views/` keeps committed |
| `make handoff` | the whole hand-off set in `build/handoff/`: the views, merged GDS, netlist, parasitics, each mode's constraints as committed and as resolved on the layout, and the model check |
| `make model-check` | each Liberty model timed against the flat layout at its corner and in its mode |
| `make pictures` | the layout pictures in `runs/`: placed, routed, cells by unit, global-route congestion |
| `make long-sim` | one full 3840 x 2160 frame in Verilator at each grade, source at 2.222 ns, outside CI (about 7 and 8.5 minutes) |

`make ci` passed in a fresh clone of commit 770c154 (release 1.2) with an
empty HOME in 18 minutes 55 seconds, "8 passed, 0 failed", beside a whole
sign-off run, and in a fresh clone of commit 82a4e88 (release 1.2 with its
records) on the machine of run 21 in 11 minutes 4 seconds, beside that
run's synthesis and layout, and again for commit 94802ae (run 21's record
added) in 10 minutes 30 seconds, alone; the step times are in
[doc/verification.rst](doc/verification.rst).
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
| signoff/ | sign-off configuration of each grade and what they share, locked limits and open items |
| runs/ | run table, run records, layout pictures |
| views/ | the committed hand-off views: LEF abstract, Liberty models, pin table |
