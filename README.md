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

Figures come from the whole sign-off run of commit b2fa1b4 on the layout
that the flow of that commit builds (run 8 in [runs/](runs/README.rst)), and
from the project's own checks on the same layout, unless the row says
otherwise. Timing is at SS 0.63 V 100 C with 5% OCV and
the uncertainty, hold also at FF, on extracted parasitics, in both modes.

| Target | Required | Measured |
| --- | --- | --- |
| Core clock, setup | 900 MHz (1.111 ns), 33 ps uncertainty | +60.8 ps worst slack (func), +62.4 ps (shift) |
| Hold | 10 ps uncertainty, SS and FF | +7.5 ps worst slack at FF |
| Source port budgets (src_clk) | 1,000 ps in, 1,000 ps out | met (sign-off sdc, constrained, slack) |
| Rendition port budgets (clk) | 500 ps in, 440 ps out | met; port skew 12.1 ps |
| Stall to last ingress read | within 4 core cycles | RTL assertion, never fired in the 12 bench runs |
| Throughput, all renditions on | at least 0.9 samples per cycle | 0.9797 (960 x 540 frame, bench); 0.9949 (3840 x 2160 frame, `make long-sim`, commit 6e8b346) |
| SLVT instances | none in any database | 0 in the synthesized netlist, placed and final DEF |
| RVT share | at least 30% of cells | 87.3% of 58,678 cells (95.0% after synthesis) |
| Starting utilization | 52% | 52.52% at the floorplan |
| Static IR drop | at most 2.5% per rail, 2.0 mW per SRAM | 0.74% (5.2 mV at TT), an estimate since the SRAM model is typical only |
| M7 kept for the top | a third of the tracks | 1,664 of 4,992 tracks (33.3%), no block shape on them |
| Outline | 2:1, long side east-west | die 319.488 x 159.744 um, core 315.144 x 154.44 um |
| Size | about 50,000 cells, 12 macros | 51,447 cells after synthesis, 58,678 placed |
| Scan | chains of at most 500 flops | 30 chains, longest 488, shifted end to end on the final netlist |
| DRC, LVS | clean | 0 DRC and router violations; LVS passes |
| Power | (recorded) | 76.0 mW on the workload at TT |

## Status

jimma_scl is signed off: `make signoff` from a clean checkout of commit
c763662 (run 9) rebuilt everything to GDS, and the whole sign-off run in both
modes at every corner gave SIGNOFF PASS (29 checks passed, the rest not
applicable); the project's own checks passed after it. Its layout is
identical to run 8's, whose figures the table gives. No item is pending.

RTL freeze was declared at commit 0825e8e: the RTL has not changed since,
and any change from here on needs a reason from a report, a review or a
failing test, recorded with the change. On the frozen netlist, 52% starting
utilization gives a die of 319.488 x 159.744 um (51,036 um2) and a core of
315.144 x 154.44 um (48,671 um2), which is now the die-area target.

Closed:
- The specification, the reference model, the full RTL (three stages with
  all twelve macros, ingress, rate matcher) and the self-checking testbench
  of twelve runs, written from the specification apart from the RTL.
- Constraints for both modes, the flow from synthesis to GDS with the
  designed floorplan, the M7 reservation, the power grid to M9, scan (30
  chains), the macros' early clock branch and the hand-off views (GDS, LEF
  abstract, Liberty and SPEF per corner, netlist, SDC, pin order).
- Coverage (98.9% of lines, 97.7% of branches) and mutants (90% of all and
  of control mutants caught); the survivors are followed up in
  [doc/verification.rst](doc/verification.rst).
- Both cases of the second plan review: the reset synchronizers now end in
  two ordinary flops, and frames are dropped while no complete packet is
  committed ([doc/design_review.rst](doc/design_review.rst), S1 and S2).
- A full 2160p frame, simulated outside CI (0.9949 samples per cycle).

Open, or not checked:
- Power and IR drop rest on the fakeram's typical-only view, so they are
  estimates, and the SRAM's own power is what its Liberty states plus
  2.0 mW each.
- The kit has no LVS deck and no antenna rules: LVS traces the GDS's metal to
  the cells' pins and extracts no device, and the DRC deck ran on a sample of
  103 of the die's 512 windows.
- Hold at FF has 7.5 ps of slack, the least margin in the design.
- Output under a configuration outside the specified range is unspecified
  and not tested, beyond the barrier falling.

## Building and testing

The project needs the machine's `signoff` command (the sign-off, configured in
`signoff/jimma_scl.toml` with the locked limits in
`signoff/jimma_scl.limits.toml`), the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD (pictures), the ASAP7 platform of OpenROAD-flow-scripts in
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
| `make model-check` | each Liberty model timed against the flat layout at its corner |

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
| scripts/ | the project's own checks (Vt mix, floorplan and scan targets) |
| tools/ | everything that names the tools |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, run records, layout pictures |
