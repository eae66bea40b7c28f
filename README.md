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
`jimma_scl_1ghz` (1 GHz). Release 1.4 is a new base layout with the output
clamp in the RTL and 40 clusters of spare cells, so that a fix after
tape-out can be made in metal alone. The commits after it restate one RTL
assertion of the vertical filter, add a bench run at 4 horizontal taps and
correct the interface page; the synthesized netlist and the layout are
release 1.4's byte for byte.

## State

- Closed in this work: the vertical filter's assertion word_in_time fired at
  H_TAPS = 4 on configurations that are not valid; it now states when the
  line-buffer word is promised (specification, Stage pipeline), a bench run
  at 4 taps (test=cut_rows) failed before and passes after, and a sweep of
  130 such runs at 4 to 8 taps fires no assertion. Four statements of the
  interface page are corrected.
- Open: sign-off is OPEN, not PASS. The locked testbench now passes its own
  H_TAPS to the design, and the sign-off command can't serve that bench:
  its design check counts the pass-through as an override, and every check
  that builds the bench on a netlist (mutants, gate simulation, power, IR)
  stops in Verilator. These seven items are listed in `signoff/pending` with
  reasons that start with 'tool:', and the project's own checks stand in
  for them (below). Run 30 tried them again, with the same errors. No
  release is cut while they are open.
- Figures below come from run 30, a fresh clone of 653edcf on a new
  machine; the commits after it change only the own mutants' scripts and
  documents, none of sign-off's inputs.

![routed block](runs/jimma_scl_routed.png)

The specification is in [doc/](doc/): [specification](doc/specification.rst)
(structure, clocking, floorplan, budgets, spare cells),
[interface](doc/interface.rst), [verification](doc/verification.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst)
and [releases](doc/release.rst). Run records are in [runs/](runs/).

## Targets and results

Every figure below comes from run 30
([runs/r30_signoff.rst](runs/r30_signoff.rst)). A fresh clone of commit
653edcf built the layout from synthesis to GDS at 4 threads; its netlists,
DEF and parasitics equal byte for byte those of release 1.4 built from
e24f021 on the same machine, and the equivalence checker proved the RTL
equal to that final netlist. Both levels' sign-off then ended SIGNOFF OPEN
with 24 passed, every failure on the pending list (design, mutants, gatesim,
power, ir, goals, record), and the project's own checks passed, those that
stand in for the pending items included. Power and IR
drop are the project's estimates (`make power-estimate`); on this same
layout the sign-off command measured 76.83 / 84.88 mW and 0.74 / 0.82% in
run 26. Timing is at SS 0.63 V 100 C with 5% OCV and the uncertainty, hold
also at FF, on extracted parasitics, in both modes. TNS is 0 in every mode
and corner.

| Target | Required | 900 MHz (`jimma_scl`) | 1 GHz (`jimma_scl_1ghz`) |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, every locked limit | OPEN: 24 passed, 7 open on the pending 'tool:' rows | OPEN: the same |
| Setup at SS, func / shift | met; at 1 GHz at least +50 ps | +195.4 ps / +377.7 ps | +84.4 ps / +377.7 ps |
| Setup at FF, func / shift | met | +376.8 ps / +683.8 ps | +265.8 ps / +683.8 ps |
| Hold at FF / SS | at least +10 ps at FF | +14.4 ps / +48.0 ps | the same layout |
| Port budgets | src 1,000 ps in and out; rend 500 ps in, 440 ps out | met | met |
| Output sample range | 4 .. 1019 | every case, test=edges included | the same |
| Stall to last ingress read | within 4 core cycles | RTL assertion, never fired; a fifth register makes it fire | the same |
| Throughput, all renditions on | 810 M samples/s over a 3840 x 2160 frame scaled to 2560 x 1440, 1920 x 1080 and 1280 x 720 (0.9 / 0.81 per cycle); the workload's cycles equal to release 1.3's | that frame: 0.9949 per cycle, 895 M samples/s (`make long-sim`); the workload's 960 x 540 frame scaled to 640 x 360, 480 x 270 and 320 x 180: 0.9797 (796,066 cycles) | that frame: 0.8993, 899 M samples/s; the workload: 0.8968 (869,473 cycles) |
| Power on the workload at TT | at most 78.2 / 86.4 mW (release 1.3 + 2%) | 77.10 mW, own estimate | 85.14 mW, own estimate |
| Static IR drop | at most 2.5% | 0.88%, own estimate | 0.98%, own estimate |
| Routed wire | at most 460,468 um (release 1.3 + 2%) | 453,015 um | the same layout |
| Hold buffers | at most 2,000 | 1,515 | the same layout |
| Size | about 50,000 cells, 12 macros | 58,912 placed cells, 880 of them spares; 51,928 after synthesis | the same layout |
| SLVT cells / RVT share | none / at least 30% | 0 / 86.2% of the design's 58,032 cells | the same layout |
| Die, abstract, pin table | 51,040 um2 at most; byte for byte release 1.3's | 51,036 um2; LEF and pin table equal to release 1.3's | the same layout |
| Spares | clusters on a 40 x 24 um grid, every design cell within 32 um | 27 band, 2 ingress, 1 cover and 10 LVT clusters; farthest cell 28.6 um | the same layout |
| Scan | chains of at most 500 flops | 30 chains, longest 499, 14,885 flops shifted end to end | the same layout |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.4% and 98.3% with the 4-tap bench (98.9% and 97.8% by the locked bench alone, run 28); sign-off's mutants can't run (pending), own mutants 38 of 40 and 29 of 30 | the same |
| DRC, LVS, equivalence | clean, equal | 0 DRC and router violations; LVS passes; final netlist equal to the RTL, and the RTL equal to release 1.4's final netlist | the same layout |
| Gate simulation | every run on the synthesized and the final netlist | sign-off's can't run (pending); own: 12 of 12 runs on the synthesized netlist and 12 of 12 on the final netlist, each from a random start | the final netlist, 12 of 12 |
| Assertions under configurations that are not valid | none fires, H_TAPS 4 to 8 | test=cut_rows at 4 taps; 130 of 130 sweep runs (`make sweep-sim`) | the same RTL |
| M7 kept for the top | a third of the tracks | 1,664 of 4,992 tracks, open in the abstract | the same layout |

Power and IR drop are estimates, since the SRAM model is typical only.
Release 1.3's figures beside these are in run 26's record.

## Open or not checked

- Seven sign-off items are open, each with a reason that starts with 'tool:'
  in `signoff/pending`: the design check's bench/parameters, mutants, gate
  simulation, power, IR, the power goal and the recorded power. The locked
  bench passes H_TAPS to the design, which the design check counts as an
  override and which no netlist can take, so Verilator stops (PINNOTFOUND)
  wherever the check builds the bench on a netlist. Standing in:
  `make check-bench` (the bench's default equals the RTL's), `make own-mutants`,
  `make gate-sim` (a shim gives the netlist the RTL's parameters) and
  `make power-estimate`. These are the project's own checks, not sign-off:
  the own mutants are another draw than sign-off's, and the power and IR
  figures come from another method (the router's power report on the
  workload's SAIF, and the lowest VDD pin voltage) than run 26's.
- The own mutants leave three survivors, none of which an input that the
  interface specifies can tell apart from the RTL (verification page,
  Survivors of the own mutants): the reset value of the horizontal filter's
  skipping flag is proven equivalent from reset, its row-start branch of the
  sample count is equivalent at the ports by an argument that no tool has
  proven, and the reset of the ingress read_last flag lets cfg and dropped
  beats be read in consecutive cycles, which changes only src_ready's
  timing. A fourth mutant, of the rendition FIFO depth check, is killed only
  by that elaboration-time check. Each mutant builds with two Verilator
  jobs, so `make own-mutants` runs up to twice THREADS compile jobs.
- The kit's Verilog flop models race in Verilator (a flop can take the new
  value of the flop before it on the same edge), so the gate simulation uses
  the project's own sequential models; the RTL bench in Verilator
  (`make long-sim`, own mutants) still takes the kit's models for the few
  kit cells in the RTL (reset synchronizers, clock gates).
- Sign-off and CI simulate only 8 taps (every run) and 4 taps
  (test=cut_rows); `make sweep-sim` runs 4 to 8 taps outside them, and
  judges no output at 5 and 7. At those odd counts the RTL and the model
  differ on every valid frame: the horizontal filter's window starts one
  sample to the left of the interface's formula (Horizontal filter, tap k
  at i - TAPS/2 + 1 + k) read with TAPS/2 rounded down, as the model reads
  it, and the interface does not say how TAPS/2 is rounded. The hardened
  block has 8 taps, and neither side was changed (run 30's record).
- A metal-only fix at 1 GHz reaches the ready network and the horizontal
  sums only through their LVT clusters; what such a fix costs there is the
  design review's estimate, not a measurement.
- The kit has no LVS deck and no antenna rules, so LVS traces the GDS's
  metal to the cells' pins, and antennas are not checked. The DRC deck runs
  on 103 of the die's 512 windows.
- The SRAM macro has a typical view only: paths through it carry a 10%
  derate, and power and IR drop are estimates.
- The sign-off RTL check rests 168 of 46,333 compare points on 20,000
  random cycles (run 30); the equivalence checker proves the netlists equal
  to the RTL.
- No bench run reaches the worst case that a rendition FIFO's threshold
  guards, so a threshold one entry too high is not caught.
- The encoders' random ready in the locked testbench does not follow +seed,
  so the two stall runs differ only in the source clock's phase.
- Four survivors of sign-off's mutants on release 1.0's RTL (23, 28, 29
  and 97) are argued as unobservable at the ports, not killed.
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
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants at 900 MHz, lock, design and bench at 1 GHz, the bench's parameters, the bench at 4 taps, the flow through placement with the spares, equivalence of the placed netlist, the early sign-off check at both grades, the Vt, floorplan, scan and spare checks, scan shift and the reset check |
| `make synth`; `make place` ... `make final` | synthesis; the layout stages, each saving a database in `build/pnr/` |
| `make signoff` | from a clean checkout, the whole build and both levels' sign-off, then the own checks: the bench's parameters, the bench at 4 taps, gate simulation, power and IR, own mutants, Vt, floorplan and scan, spares, scan shift, reset, equivalence of the final netlist |
| `make sim`, `make scan-sim`, `make reset-sim` | bench runs at both grades and at 4 taps, scan shift through every chain, four-state reset check |
| `make check-bench`, `make taps4-sim`, `make gate-sim`, `make power-estimate`, `make own-mutants` | the checks that stand in for the pending sign-off items, and the 4-tap run |
| `make sweep-sim`, `make long-sim`, `make equiv-release RELEASE_NETLIST=FILE`, `make mutant-equiv MUTANT=N MODULE=NAME` | outside CI: the sweep of configurations that are not valid at 4 to 8 taps, one 3840 x 2160 frame, the RTL against another final netlist, one own mutant's module against the RTL's from reset |
| `make views`, `make handoff`, `make model-check` | the views that `views/` keeps (abstract, Liberty, pin table, spare table), the whole hand-off set in `build/handoff/`, the models against the flat layout |
| `make pictures`, `make spare-status` | the layout pictures in `runs/`; the spare cells' dont_touch status in each stage |

`make ci` passed in a fresh clone of 7b59068 with an empty HOME, beside only
a probe's short simulations, "10 passed, 0 failed", in 6 minutes 6 seconds (run 30's
record). `.ci/run` installs from Debian what CI runs and the machine lacks,
and calls `make ci`. `build/` may be a link to a cache folder.

## Releases

| Release | Commit | What it is | Record |
| --- | --- | --- | --- |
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
