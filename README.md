# jimma-scl

jimma_scl is the three-rendition cascade video scaler of one input channel of
a live-streaming transcoder. It reads a 2160p 4:2:0 stream from the decoder
once and sends 1440p, 1080p and 720p renditions to three encoders, through
three scaler stages in cascade (8-tap horizontal and 4-tap vertical polyphase
filters, 16 phases in 8 mirror pairs). It is hardened flat on ASAP7 with LVT
and RVT cells only, at 900 MHz, with twelve fakeram_256x128 macros as line
buffers.

![routed block](runs/jimma_scl_routed.png)

The specification is in [doc/](doc/): [specification](doc/specification.rst)
(structure, clocking, floorplan, budgets), [interface](doc/interface.rst)
(what is seen at the ports), [verification](doc/verification.rst),
[design review](doc/design_review.rst) and
[integration notes](doc/integration.rst). Run records are in [runs/](runs/).

## Targets and results

Release 1.1 is commit ea56fed. Its release run (`signoff run
signoff/jimma_scl.toml --release`, run 16) gave SIGNOFF PASS (31 checks
passed; frozen, antenna and levels not applicable), on the build of run 15
in the same clean checkout. Its figures come
from run 15, the whole sign-off of `make signoff` in a clean checkout of
commit 019b407 (the same RTL and flow), and from the project's own checks
that `make signoff` runs after it, unless the row says otherwise. Timing is at SS 0.63 V 100 C with 5% OCV and the
uncertainty, hold also at FF, on extracted parasitics, in both modes.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup | 900 MHz (1.111 ns), 33 ps uncertainty | +74.3 ps worst slack (func), +328.5 ps (shift) | 15, 019b407 |
| Hold | 10 ps uncertainty, SS and FF | +13.8 ps worst slack at FF, +47.0 ps at SS | 15, 019b407 |
| Source port budgets (src_clk) | 1,000 ps in, 1,000 ps out | met (sign-off sdc, constrained, slack) | 15, 019b407 |
| Rendition port budgets (clk) | 500 ps in, 440 ps out | met; port skew 11.5 ps at SS | 15, 019b407 |
| Stall to last ingress read | within 4 core cycles | RTL assertion, never fired in the 12 bench runs; a fifth register makes it fire (project fault) | 15, 019b407 |
| Throughput, all renditions on | at least 0.9 samples per cycle | 0.9797 (960 x 540 frame, bench); 0.9949 (3840 x 2160 frame, `make long-sim` on the RTL of 7d27b49, which is the RTL of both releases) | 15, 019b407; 11, 871b06c |
| SLVT instances | none in any database | 0 in the synthesized netlist, the placed and the final DEF | 15, 019b407 |
| RVT share | at least 30% of cells | 85.3% of 56,746 placed cells (94.5% after synthesis) | 15, 019b407 |
| Starting utilization | 52% | 52.50% at the floorplan | 15, 019b407 |
| Die area | at most 51,040 um2 (the outline fixed at RTL freeze) | 51,036 um2: die 319.488 x 159.744 um, core 315.144 x 154.44 um | 15, 019b407 |
| Static IR drop | at most 2.5% per rail, 2.0 mW per SRAM | 0.74% on VDD (5.2 mV at TT), an estimate since the SRAM model is typical only | 15, 019b407 |
| M7 kept for the top | a third of the tracks | 1,664 of 4,992 tracks (33.3%), no block shape on them, open in the abstract | 15, 019b407 |
| Size | about 50,000 cells, 12 macros | 50,976 cells after synthesis, 56,746 placed | 15, 019b407 |
| Scan | chains of at most 500 flops | 30 chains, longest 488, shifted end to end on the final netlist | 15, 019b407 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.9% of lines, 97.7% of branches; 90% of all and 90% of control mutants caught | 15, 019b407 |
| DRC, LVS | clean | 0 DRC and router violations; LVS passes | 15, 019b407 |
| Power | (recorded) | 75.8 mW on the workload at TT | 15, 019b407 |

Release 1.1's own targets, against release 1.0 (run 11): the full table is in
[runs/r15_release_1_1_signoff.rst](runs/r15_release_1_1_signoff.rst).

| Target of release 1.1 | Release 1.0 (run 11, 871b06c) | Release 1.1 (run 15, 019b407) | |
| --- | --- | --- | --- |
| Every locked limit and goal | met | met | met |
| Setup at SS, func / shift | +69.0 / +278.4 ps | +74.3 / +328.5 ps | met |
| Setup at FF, func / shift | +310.6 / +608.3 ps | +308.5 / +639.2 ps | missed by 2.1 ps at FF in func (the ready network's port paths, run 13) |
| Hold at FF and SS, both modes | +10.6 and +34.9 ps | +13.8 and +47.0 ps | met |
| Power on the workload at TT | 76.4 mW | 75.8 mW | met |
| Gcell edges over the 0.25-cut capacity over the macro row | 73 | 0 | met |
| Each unit's cells inside its planned area | 2.5% to 45.1% (counted in the 1.1 areas) | 99.2% to 99.8% | met |
| Timing models within 1% or 0.5 ps of the layout | functional mode only | functional and shift modes, largest difference 0.84 ps | met |
| LEF abstract | 5.9 MB, implant layers | 33.8 kB, routing layers only, merged | met |

## Releases

Release 1.1 (commit ea56fed) keeps release 1.0's RTL and outline. Each unit is placed in
its planned area of the logic band, an ECO stage works on the routed
layout, the outputs that also feed the block get kept buffers, and the
hand-off gains a LEF abstract of merged obstructions on the routing layers
only and timing models of the shift mode at SS and FF. [doc/release.rst](doc/release.rst) gives what
changed, the figures before and after, and the known limits of the evidence.
Run records 13 to 16 are in [runs/](runs/).

Release 1.0 is commit f416166 (runs 11 and 12). Checking out commit f416166
and running `make handoff` and `make signoff` rebuilds release 1.0; the
commits from f322f94 on build release 1.1's layout.

Both releases hand on the set that `make handoff` builds (merged GDS, LEF
abstract, Liberty models, the netlist with scan, SPEF per corner,
constraints by mode, pin table), of which `views/` keeps the LEF, the
Liberty models and the pin table. [doc/integration.rst](doc/integration.rst)
is written for the chip's integrators.

The RTL has been frozen since commit 0825e8e. It changed once since, at
7d27b49, to remove the two x sources that the equivalence reference
reported, with no change of function (proven both ways).

## Open or not checked

- Setup at FF in the functional mode is 2.1 ps under release 1.0's (+308.5
  against +310.6 ps); see the table above.
- The kit has no LVS deck and no antenna rules, so LVS traces the GDS's
  metal to the cells' pins and extracts no device, and antennas are not
  checked. The DRC deck runs on 103 of the die's 512 windows.
- The SRAM macro has a typical view only: paths through it are timed with a
  10% derate, and power and IR drop are estimates.
- The sign-off RTL check rests 166 of 45,370 compare points on 20,000 random
  cycles; the equivalence checker proves every netlist equal to the RTL.
- No bench run reaches the worst case that a rendition FIFO's threshold
  guards, so a threshold one entry too high is not caught; a missing one is.
- Five mutant survivors are argued as unobservable at the ports, not killed.
- The abstract obstructs M6 and M8 over the whole block, as integrators
  expect; OpenROAD's global router then gives the open M7 stripes no
  capacity over the block (its detailed router crossed them cleanly in a
  trial top), see the integration notes.
- The resolved constraints (for tops without the sign-off helper) name other
  reference registers than sign-off picks, and their output hold figures at
  SS differ from the committed constraints' by up to 25 ps, both ways.
- Hold inside the transcoder was not timed flat. The units' areas hold for
  global placement only; the placer takes any region as a fence.
- Output under a configuration outside the specified range is unspecified
  and not tested, beyond the barrier falling.

## Building and testing

The project needs the machine's `signoff` command (the sign-off, configured in
`signoff/jimma_scl.toml` with the locked limits in
`signoff/jimma_scl.limits.toml`), the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD and ImageMagick (pictures), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3 with NumPy, and Tcl.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off function and bench checks with coverage and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off check, the floorplan, Vt, scan shift and reset checks |
| `make synth` | flat synthesis at SS into `build/syn/` |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | layout stages, each saving a database in `build/pnr/`; eco repairs setup and hold on the routed layout's extracted wires |
| `make place-review` | the placed layout's global-route congestion, ten worst setup paths at SS, units picture with the planned areas and congestion map, in `build/review/` |
| `make signoff` | everything to GDS from a clean checkout, then the whole sign-off run and the project's own checks |
| `make sim`, `make scan-sim`, `make reset-sim` | bench runs, scan shift through every chain, four-state reset check |
| `make views` | the LEF abstract, Liberty models and pin table of the final layout in `build/handoff/`, which `views/` keeps committed |
| `make handoff` | the whole hand-off set in `build/handoff/`: the views, merged GDS, netlist, parasitics, each mode's constraints as committed and as resolved on the layout, and the model check |
| `make model-check` | each Liberty model timed against the flat layout at its corner and in its mode |
| `make pictures` | the layout pictures in `runs/`: placed, routed, cells by unit, global-route congestion |
| `make long-sim` | one full 3840 x 2160 frame in Verilator, outside CI (about 8 minutes) |

`make ci` passed in a fresh clone of commit 993890b (release 1.1 and its
records) with an empty HOME in 13 minutes 24 seconds, "7 passed, 0 failed";
the step times in [doc/verification.rst](doc/verification.rst) are from
commit 871b06c.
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
| constraints/ | func.sdc and shift.sdc |
| flow/ | floorplan, power grid, placement, scan, clock tree, routing and final stages |
| scripts/ | the project's own checks (Vt mix, floorplan and scan targets), timing and pin reports, pictures |
| tools/ | everything that names the tools |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, run records, layout pictures |
| views/ | the committed hand-off views: LEF abstract, Liberty models, pin table |
