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

Every figure comes from run 11, the whole sign-off run of `make signoff` in a
clean checkout of commit 871b06c (flow and RTL as at commit e749558), and from
the project's own checks that `make signoff` runs after it, unless the row
says otherwise. The release run (run 12, commit f416166) measured the same
figures. Timing is at SS 0.63 V 100 C with 5% OCV and the uncertainty,
hold also at FF, on extracted parasitics, in both modes.

| Target | Required | Measured |
| --- | --- | --- |
| Core clock, setup | 900 MHz (1.111 ns), 33 ps uncertainty | +69.0 ps worst slack (func), +278.4 ps (shift) |
| Hold | 10 ps uncertainty, SS and FF | +10.6 ps worst slack at FF, +34.9 ps at SS |
| Source port budgets (src_clk) | 1,000 ps in, 1,000 ps out | met (sign-off sdc, constrained, slack) |
| Rendition port budgets (clk) | 500 ps in, 440 ps out | met; port skew 6.1 ps at SS |
| Stall to last ingress read | within 4 core cycles | RTL assertion, never fired in the 12 bench runs; a fifth register makes it fire (project fault) |
| Throughput, all renditions on | at least 0.9 samples per cycle | 0.9797 (960 x 540 frame, bench); 0.9949 (3840 x 2160 frame, `make long-sim` on the RTL of 7d27b49) |
| SLVT instances | none in any database | 0 in the synthesized netlist, the placed and the final DEF |
| RVT share | at least 30% of cells | 84.8% of 57,705 placed cells (94.5% after synthesis) |
| Starting utilization | 52% | 52.50% at the floorplan |
| Die area | at most 51,040 um2 (the outline fixed at RTL freeze) | 51,036 um2: die 319.488 x 159.744 um, core 315.144 x 154.44 um |
| Static IR drop | at most 2.5% per rail, 2.0 mW per SRAM | 0.74% on VDD (5.2 mV at TT), an estimate since the SRAM model is typical only |
| M7 kept for the top | a third of the tracks | 1,664 of 4,992 tracks (33.3%), no block shape on them |
| Size | about 50,000 cells, 12 macros | 50,976 cells after synthesis, 57,705 placed |
| Scan | chains of at most 500 flops | 30 chains, longest 488, shifted end to end on the final netlist |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.9% of lines, 97.7% of branches; 90% of all and 90% of control mutants caught |
| DRC, LVS | clean | 0 DRC and router violations; LVS passes |
| Power | (recorded) | 76.4 mW on the workload at TT |

## Release 1.0

Release 1.0 is commit f416166, tagged v1.0. Its release run
(`signoff run signoff/jimma_scl.toml --release`, run 12) gave SIGNOFF PASS
(31 checks passed; frozen, antenna and levels not applicable), after `make
signoff` in the same clean checkout gave SIGNOFF PASS (run 11). The commits
after it add only the record of that run.
[doc/release.rst](doc/release.rst) lists what it contains: the hand-off set
that `make handoff` builds (merged GDS, LEF abstract, Liberty at SS, TT and
FF, the netlist with scan, SPEF per corner, constraints by mode, pin table),
of which `views/` keeps the LEF, the Liberty models and the pin table, the
sign-off verdicts, the project's own checks and the known limits of the
evidence. [doc/integration.rst](doc/integration.rst) is written for the
chip's integrators.

The RTL has been frozen since commit 0825e8e. It changed once since, at
7d27b49, to remove the two x sources that the equivalence reference
reported, with no change of function (proven both ways).

## Open or not checked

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
- Global routing is over the 0.25-reduced capacity on 76 gcell edges over
  stage 1's first macro (no overflow against the real capacity, and detailed
  routing is clean). The units picture shows the ingress and the first
  rendition FIFO away from where the floorplan plans them; the floorplan was
  left as it is.
- The hold margin at FF is 10.6 ps; hold inside the transcoder was not timed
  flat. Release 1.0's timing models cover the functional mode only; shift
  models at SS and FF came after it.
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
| `make place`, `make cts`, `make route`, `make final` | layout stages, each saving a database in `build/pnr/` |
| `make signoff` | everything to GDS from a clean checkout, then the whole sign-off run and the project's own checks |
| `make sim`, `make scan-sim`, `make reset-sim` | bench runs, scan shift through every chain, four-state reset check |
| `make views` | the LEF abstract, Liberty models and pin table of the final layout in `build/handoff/`, which `views/` keeps committed |
| `make handoff` | the whole hand-off set in `build/handoff/`: the views, merged GDS, netlist, parasitics, each mode's constraints as committed and as resolved on the layout, and the model check |
| `make model-check` | each Liberty model timed against the flat layout at its corner and in its mode |
| `make pictures` | the layout pictures in `runs/`: placed, routed, cells by unit, global-route congestion |
| `make long-sim` | one full 3840 x 2160 frame in Verilator, outside CI (about 8 minutes) |

`make ci` passed in a fresh clone of commit 871b06c with an empty HOME in
15 minutes 46 seconds (step times in
[doc/verification.rst](doc/verification.rst)).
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
