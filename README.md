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
`jimma_scl_1ghz` (1 GHz). Release 1.4, the current one, is a new base layout
with the output clamp in the RTL and 40 clusters of spare cells, so that a
fix after tape-out can be made in metal alone.

![routed block](runs/jimma_scl_routed.png)

The specification is in [doc/](doc/): [specification](doc/specification.rst)
(structure, clocking, floorplan, budgets, spare cells),
[interface](doc/interface.rst), [verification](doc/verification.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst)
and [releases](doc/release.rst). Run records are in [runs/](runs/).

## Targets and results

Every figure below comes from run 26
([runs/r26_release_1_4.rst](runs/r26_release_1_4.rst)): a fresh clone of
commit d136702 ran `make signoff THREADS=4 SIGNOFF_ARGS=--record`, which
built the layout from synthesis to GDS, gave SIGNOFF PASS at both levels and
then passed the project's own checks. Release 1.4 is commit e24f021, which
adds that run's record; in run 27
([runs/r27_release_1_4.rst](runs/r27_release_1_4.rst)) the same checkout,
brought to e24f021, gave SIGNOFF PASS with `--release` at both levels (31
checks each, release true, record 20 of 20). Timing is at SS 0.63 V 100 C with 5%
OCV and the uncertainty, hold also at FF, on extracted parasitics, in both
modes. TNS is 0 in every mode and corner.

| Target | Required | 900 MHz (`jimma_scl`) | 1 GHz (`jimma_scl_1ghz`) |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, every locked limit | PASS, 30 checks; --release PASS (run 27) | PASS, 30 checks; --release PASS (run 27) |
| Setup at SS, func / shift | met; at 1 GHz at least +50 ps | +195.4 ps / +377.7 ps | +84.4 ps / +377.7 ps |
| Setup at FF, func / shift | met | +376.8 ps / +683.8 ps | +265.8 ps / +683.8 ps |
| Hold at FF / SS | at least +10 ps at FF | +14.4 ps / +48.0 ps | the same layout |
| Port budgets | src 1,000 ps in and out; rend 500 ps in, 440 ps out | met | met |
| Output sample range | 4 .. 1019 | every case, test=edges included | the same |
| Stall to last ingress read | within 4 core cycles | RTL assertion, never fired; a fifth register makes it fire | the same |
| Throughput, all renditions on | 0.9 / 0.81 samples per cycle; equal to release 1.3 | 0.9797 (796,066 cycles) | 0.8968 (869,473 cycles) |
| Power on the workload at TT | at most 78.2 / 86.4 mW (release 1.3 + 2%) | 76.83 mW | 84.88 mW |
| Static IR drop | at most 2.5% | 0.74% (5.18 mV) | 0.82% (5.73 mV) |
| Routed wire | at most 460,468 um (release 1.3 + 2%) | 453,015 um | the same layout |
| Hold buffers | at most 2,000 | 1,515 | the same layout |
| Size | about 50,000 cells, 12 macros | 58,912 placed cells, 880 of them spares; 51,928 after synthesis | the same layout |
| SLVT cells / RVT share | none / at least 30% | 0 / 86.2% of the design's 58,032 cells | the same layout |
| Die, abstract, pin table | 51,040 um2 at most; byte for byte release 1.3's | 51,036 um2; LEF and pin table equal to release 1.3's | the same layout |
| Spares | clusters on a 40 x 24 um grid, every design cell within 32 um | 27 band, 2 ingress, 1 cover and 10 LVT clusters; farthest cell 28.6 um | the same layout |
| Scan | chains of at most 500 flops | 30 chains, longest 499, 14,885 flops shifted end to end | the same layout |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.9% and 97.8%; 90% of all, 95% of control | the same |
| DRC, LVS, equivalence | clean, equal | 0 DRC and router violations; LVS passes; final netlist equal to the RTL | the same layout |
| M7 kept for the top | a third of the tracks | 1,664 of 4,992 tracks, open in the abstract | the same layout |

Power and IR drop are estimates, since the SRAM model is typical only.
Release 1.3's figures beside these are in run 26's record.

## Open or not checked

- A metal-only fix at 1 GHz reaches the ready network and the horizontal
  sums only through their LVT clusters; what such a fix costs there is the
  design review's estimate, not a measurement.
- The kit has no LVS deck and no antenna rules, so LVS traces the GDS's
  metal to the cells' pins, and antennas are not checked. The DRC deck runs
  on 103 of the die's 512 windows.
- The SRAM macro has a typical view only: paths through it carry a 10%
  derate, and power and IR drop are estimates.
- The sign-off RTL check rests 170 of 46,333 compare points on 20,000
  random cycles (run 26); the equivalence checker proves the netlists equal
  to the RTL.
- No bench run reaches the worst case that a rendition FIFO's threshold
  guards, so a threshold one entry too high is not caught.
- The encoders' random ready in the locked testbench does not follow +seed,
  so the two stall runs differ only in the source clock's phase.
- Four mutant survivors (23, 28, 29 and 97) are argued as unobservable at
  the ports, not killed.
- The abstract obstructs M6 and M8 over the block; OpenROAD's global router
  then gives the open M7 stripes no capacity over it (integration notes).
- Hold inside the transcoder was not timed flat, and the timing models of
  release 1.4 differ from release 1.3's by up to 71 ps on rend2's flags
  (run 26's record lists the largest differences).
- Output under a configuration outside the specified range is not tested,
  beyond the barrier falling.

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
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants at 900 MHz, lock, design and bench at 1 GHz, the flow through placement with the spares, equivalence of the placed netlist, the early sign-off check at both grades, the Vt, floorplan, scan and spare checks, scan shift and the reset check |
| `make synth`; `make place` ... `make final` | synthesis; the layout stages, each saving a database in `build/pnr/` |
| `make signoff` | from a clean checkout, the whole build and both levels' sign-off, then the own checks: Vt, floorplan and scan, spares, scan shift, reset, equivalence of the final netlist |
| `make sim`, `make scan-sim`, `make reset-sim` | bench runs at both grades, scan shift through every chain, four-state reset check |
| `make views`, `make handoff`, `make model-check` | the views that `views/` keeps (abstract, Liberty, pin table, spare table), the whole hand-off set in `build/handoff/`, the models against the flat layout |
| `make pictures`, `make spare-status` | the layout pictures in `runs/`; the spare cells' dont_touch status in each stage |

`make ci` passed in a fresh clone of bd71cfb with an empty HOME, alone on
the machine, "8 passed, 0 failed", in 7 minutes 12 seconds (e24f021 and
d136702 passed beside sign-off runs in 9:56 and 7:56). `.ci/run` installs from Debian what CI
runs and the machine lacks, and calls `make ci`. `build/` may be a link to a
cache folder.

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
| signoff/ | sign-off configuration of each grade, locked limits, open items |
| runs/, views/ | run records and pictures; the committed hand-off views |
