# jimma-scl

jimma_scl is the three-rendition cascade video scaler of one input channel of
a live-streaming transcoder. It reads a 2160p 4:2:0 stream from the decoder
once and sends 1440p, 1080p and 720p renditions to three encoders, through
three scaler stages in cascade (8-tap horizontal and 4-tap vertical polyphase
filters, 16 phases in 8 mirror pairs). Every output sample lies within
4 .. 1019, since codes 0 to 3 and 1020 to 1023 are timing references on the
monitor outputs' serial interface. The block is hardened flat on ASAP7 with
LVT and RVT cells only, with twelve fakeram_256x128 macros as line buffers.
One layout is signed off at two speed grades, `jimma_scl` (900 MHz) and
`jimma_scl_1ghz` (1 GHz). Release 1.4 made a new base layout with the
output clamp in the RTL and 40 clusters of spare cells, so that a fix after
tape-out can be made in metal alone. Release 1.5 is signed off on that
layout, rebuilt byte for byte: it restates one RTL assertion of the
vertical filter, runs the bench at 4 horizontal taps and corrects the
interface page.

## State

- Signed off: release 1.5 is commit c92b08c. Both levels give SIGNOFF
  PASS from a clean checkout with `make signoff` (run 31, a fresh clone of
  6c98bf8, whose sign-off inputs c92b08c keeps), every locked limit and
  goal met, nothing pending, and the project's own checks pass after it;
  the release runs (`--release`, run 32) pass at both levels.
- Closed: sign-off runs every check with the corrected locked bench, which
  takes H_TAPS only from the macro `JIMMA_SCL_H_TAPS`, so nothing is
  pending; the vertical filter's assertion word_in_time holds at H_TAPS = 4
  on configurations that are not valid (test=cut_rows at 4 taps); the
  interface page states that the horizontal window takes TAPS/2 rounded up
  and where each rendition's block starts at any H_TAPS.
- Open: the weak points listed under "Open or not checked" below; none is
  a failed check.
- Figures below come from run 31
  ([runs/r31_signoff.rst](runs/r31_signoff.rst)).

![routed block](runs/jimma_scl_routed.png)

The specification is in [doc/](doc/): [specification](doc/specification.rst)
(structure, clocking, floorplan, budgets, spare cells),
[interface](doc/interface.rst), [verification](doc/verification.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst)
and [releases](doc/release.rst). Run records are in [runs/](runs/).

## Targets and results

Every figure below comes from run 31
([runs/r31_signoff.rst](runs/r31_signoff.rst)): `make signoff THREADS=4` in
a fresh clone of commit 6c98bf8, with the build folder empty. Synthesis and
layout rebuilt release 1.4's netlists, DEF, database and parasitics byte for
byte, and both levels gave SIGNOFF PASS with 31 checks passed (frozen,
antenna and levels not applicable); the project's own checks passed after
them. Timing is at SS 0.63 V 100 C with 5% OCV and the uncertainty, hold
also at FF, on extracted parasitics, in both modes. TNS is 0 in every mode
and corner.

| Target | Required | 900 MHz (`jimma_scl`) | 1 GHz (`jimma_scl_1ghz`) |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, every locked limit | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed |
| Setup at SS, func / shift | met; at 1 GHz at least +50 ps | +195.4 ps / +377.7 ps | +84.4 ps / +377.7 ps |
| Setup at FF, func / shift | met | +376.8 ps / +683.8 ps | +265.8 ps / +683.8 ps |
| Hold at FF / SS | at least +10 ps at FF | +14.4 ps / +48.0 ps | the same layout |
| Port budgets | src 1,000 ps in and out; rend 500 ps in, 440 ps out | met | met |
| Output sample range | 4 .. 1019 | every case, test=edges included | the same |
| Stall to last ingress read | within 4 core cycles | RTL assertion, never fired; a fifth register makes it fire | the same |
| Throughput, all renditions on | 810 M samples/s over a 3840 x 2160 frame scaled to 2560 x 1440, 1920 x 1080 and 1280 x 720 (0.9 / 0.81 per cycle); the workload's cycles equal to release 1.3's | that frame: 0.9949 per cycle, 895 M samples/s (`make long-sim`); the workload's 960 x 540 frame scaled to 640 x 360, 480 x 270 and 320 x 180: 0.9797 (796,066 cycles) | that frame: 0.8993, 899 M samples/s; the workload: 0.8968 (869,473 cycles) |
| Power on the workload at TT | at most 78.2 / 86.4 mW (release 1.3 + 2%) | 76.83 mW | 84.88 mW |
| Static IR drop | at most 2.5% | VDD 0.74%, VSS 0.49% | VDD 0.82%, VSS 0.55% |
| Routed wire | at most 460,468 um (release 1.3 + 2%) | 453,015 um | the same layout |
| Hold buffers | at most 2,000 | 1,515 | the same layout |
| Size | about 50,000 cells, 12 macros | 58,912 placed cells, 880 of them spares; 51,928 after synthesis | the same layout |
| SLVT cells / RVT share | none / at least 30% | 0 / 86.2% of the design's 58,032 cells | the same layout |
| Die, abstract, pin table | 51,040 um2 at most; byte for byte release 1.3's | 51,036 um2; LEF and pin table equal to release 1.3's | the same layout |
| Spares | clusters on a 40 x 24 um grid, every design cell within 32 um | 27 band, 2 ingress, 1 cover and 10 LVT clusters; farthest cell 28.6 um | the same layout |
| Scan | chains of at most 500 flops | 30 chains, longest 499, 14,885 flops shifted end to end | the same layout |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.9% and 97.8%; 27 of 30 mutants (90%) and 19 of 20 control mutants (95%) caught | the same |
| DRC, LVS, equivalence | clean, equal | 0 DRC and router violations; LVS passes; final netlist equal to the RTL, and the RTL equal to release 1.4's final netlist | the same layout |
| Gate simulation | every run on the synthesized and the final netlist | 12 of 12 runs on each netlist, each from four starts | the same, at 1 GHz |
| Assertions under configurations that are not valid | none fires, H_TAPS 4 to 8 | test=cut_rows at 4 taps; 130 of 130 sweep runs at 4 to 8 taps (`make sweep-sim`, outside sign-off, at 6c98bf8) | the same RTL |
| M7 kept for the top | a third of the tracks | 1,664 of 4,992 tracks, open in the abstract | the same layout |

Power and IR drop are sign-off's, and the sign-off command calls them
estimates, since the SRAM model is typical only. Release 1.3's figures
beside these are in run 26's record.

## Open or not checked

- The kit's Verilog flop models race in Verilator (a flop can take the new
  value of the flop before it on the same edge). `make long-sim` takes them
  for the few kit cells in the RTL (reset synchronizers, clock gates); what
  that does to its reset synchronizers was not looked into.
- Sign-off and CI simulate only 8 taps (every run) and 4 taps
  (test=cut_rows). `make sweep-sim` runs 4 to 8 taps outside them and
  judges, at every count, the valid frame after packets with renditions
  disabled. The case generator's windowed-sinc tables are centred half a
  sample off at 5 and 7 taps; the hardened block has 8.
- A metal-only fix at 1 GHz reaches the ready network and the horizontal
  sums only through their LVT clusters; what such a fix costs there is the
  design review's estimate, not a measurement.
- The kit has no LVS deck and no antenna rules, so LVS traces the GDS's
  metal to the cells' pins, and antennas are not checked. The DRC deck runs
  on 103 of the die's 512 windows.
- The SRAM macro has a typical view only: paths through it carry a 10%
  derate, and power and IR drop are estimates.
- The sign-off RTL check rests 168 of 46,333 compare points on 20,000
  random cycles (run 31); the equivalence checker proves the netlists equal
  to the RTL.
- No bench run reaches the worst case that a rendition FIFO's threshold
  guards, so a threshold one entry too high is not caught.
- The encoders' random ready in the locked testbench does not follow +seed,
  so the two stall runs differ only in the source clock's phase.
- Four survivors of sign-off's mutants (23, 28, 29 and 97, again in run
  31), all in release 1.0's RTL, are argued as unobservable at the ports
  (verification page, Mutant survivors), not killed.
- The abstract obstructs M6 and M8 over the block; OpenROAD's global router
  then gives the open M7 stripes no capacity over it (integration notes).
- Hold inside the transcoder was not timed flat, and the timing models of
  release 1.4 differ from release 1.3's by up to 71 ps on rend2's flags
  (run 26's record lists the largest differences).
- Output under a configuration that is not valid is tested with every
  rendition disabled (test=cut_rows, the sweep's disabled runs); with
  renditions enabled only the assertions and the run's end are judged.

## Building and testing

The project needs the machine's `signoff` command (the sign-off, configured
in `signoff/jimma_scl.toml` and `signoff/jimma_scl_1ghz.toml`, with what both
share in `signoff/jimma_scl_layout.toml` and the locked limits in
`signoff/LEVEL.limits.toml`), the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD and ImageMagick (pictures), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with NumPy, and Tcl.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants at 900 MHz, lock, design and bench at 1 GHz, the bench at 4 taps, the flow through placement with the spares, equivalence of the placed netlist, the early sign-off check at both grades, the Vt, floorplan, scan and spare checks, scan shift and the reset check |
| `make synth`; `make place` ... `make final` | synthesis; the layout stages, each saving a database in `build/pnr/` |
| `make signoff` | from a clean checkout, the whole build and both levels' sign-off, then the own checks: the bench at 4 taps, Vt, floorplan and scan, spares, scan shift, reset, equivalence of the final netlist |
| `make sim`, `make scan-sim`, `make reset-sim` | bench runs at both grades and at 4 taps, scan shift through every chain, four-state reset check |
| `make taps4-sim` | test=cut_rows with the bench built at 4 horizontal taps (`+define+JIMMA_SCL_H_TAPS=4`) |
| `make sweep-sim`, `make long-sim`, `make equiv-release RELEASE_NETLIST=FILE` | outside CI: the sweep of configurations that are not valid at 4 to 8 taps, one 3840 x 2160 frame, the RTL against another final netlist |
| `make views`, `make handoff`, `make model-check` | the views that `views/` keeps (abstract, Liberty, pin table, spare table), the whole hand-off set in `build/handoff/`, the models against the flat layout |
| `make pictures`, `make spare-status` | the layout pictures in `runs/`; the spare cells' dont_touch status in each stage |

`make ci` passed in a fresh clone of c92b08c with an empty HOME, alone on
the machine, "9 passed, 0 failed", in 11 minutes 10 seconds (run 32's
record). `.ci/run` installs from Debian what CI runs and the machine lacks,
and calls `make ci`. `build/` may be a link to a cache folder.

## Releases

| Release | Commit | What it is | Record |
| --- | --- | --- | --- |
| 1.5 | c92b08c | release 1.4's layout signed off with the corrected locked bench; word_in_time mended; interface page | runs 31 and 32 |
| 1.4 | e24f021 | new base layout: ECO 1 in the RTL, spare cells | runs 26 and 27 |
| 1.3 | 2c8a4f1 | ECO 1 on release 1.2's database | runs 22 to 25 |
| 1.2 | 770c154 | the 1 GHz grade | runs 19 to 21 |
| 1.1 | ea56fed | placement by the plan | runs 15 and 16 |
| 1.0 | f416166 | first release | runs 11 and 12 |

Each release builds from its own commit: check it out and run `make signoff`
(release 1.3 adds its ECO levels there). [doc/release.rst](doc/release.rst)
gives what changed in each and its figures before and after.

## Repository

| Folder | Contents |
| --- | --- |
| rtl/, model/ | SystemVerilog, one module per file; bit-exact Python model |
| tb/, tests/ | testbench, generated cases with their generator, scan and reset benches, faults |
| constraints/ | func.sdc (900 MHz), func_1ghz.sdc (1 GHz, which the layout is built with), shift.sdc |
| flow/ | floorplan, power grid, placement, spares, scan, clock tree, routing, ECO and final stages |
| scripts/ | the project's own checks, reports, pictures and tables |
| tools/ | everything that names the tools |
| eco/ | ECO 1's scripts and patches, outside the build and CI; they run at commit 6ca0a24 (eco/README.rst) |
| signoff/ | sign-off configuration of each grade, locked limits, open items |
| runs/, views/ | run records and pictures; the committed hand-off views |
