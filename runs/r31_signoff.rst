Run 31: sign-off with the corrected locked bench
================================================

The locked testbench was corrected: ``jimma_scl_tb`` has no parameter, and
its design instance takes H_TAPS only where the macro ``JIMMA_SCL_H_TAPS``
is defined. Commits 9b0cb61 and a5202b6 copied it, ran test=cut_rows at
4 taps with the macro defined (``make taps4-sim``), took the 4-tap
``[[extra_bench]]`` out of the sign-off configuration, and removed the
seven 'tool:' rows of ``signoff/pending`` with the project's checks that
stood in for them. Commits 43ca5a5 and 6c98bf8 state the horizontal
window's rounding and each rendition's block start on the interface page,
with the model's reading of the window, and let the sweep judge 5 and 7
taps.

Run 31 is ``make signoff THREADS=4`` in a fresh clone of 6c98bf8 with an
empty build folder under ``/var/cache``: synthesis, the layout stages, the
views, both levels' ``signoff run`` one after the other (``-j`` at its
default), then the project's own checks. It started at 10:37 and ended at
11:39 (61 minutes): synthesis and layout to the views by 10:42, the 900 MHz
sign-off by 11:06 and the 1 GHz one by 11:38. ``make signoff`` exited 0.

Checks made before the run
--------------------------

In the working checkout, with the same sources, each a run of its own::

  signoff run signoff/jimma_scl.toml --only lock,design,bench -j 4
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        16 of 16 items passed, 32 s

  signoff run signoff/jimma_scl.toml --only mutants -j 4
  PASS  mutants      2 of 2 items passed, 496 s

The mutants check left survivors 23, 28, 29 and 97, the four that the
verification page follows to the ports. ``make taps4-sim`` passed on the
mended RTL and, with the fault word_in_time_unconditional applied, failed
with six "line-buffer word missing when its group reached the filter"
errors. The bench built without the macro (8 taps) fails test=cut_rows
("bench check failed"), since its packets have the 4-tap layout.

``make sweep-sim`` (130 runs at 4 to 8 taps, at the sources of 6c98bf8)
passed 130 of 130 with the valid frame judged after disabled renditions at
every tap count. With the model's earlier window (TAPS/2 rounded down) a
one-seed sweep failed sweep_d5_0 and sweep_d7_0 at the valid frame's first
sample (BENCH FAIL on rend0), and passed the other eight runs.

The layout is release 1.4's
---------------------------

The synthesized netlist, final netlist, final DEF, final database and SS,
TT and FF parasitics equal run 30's byte for byte, which equal release
1.4's built from e24f021 (MD5 f28bf355..., 8637a571..., bb884e80...,
711136c8..., 0b60f392..., 51e91e33..., 715cc75f...). The GDS differs from
run 30's in 1,728 bytes of time stamps; KLayout's layout compare finds the
two equal. The sign-off check rebuilt found all eight committed views equal
to the built ones.

Sign-off
--------

::

  SIGNOFF PASS jimma_scl: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS jimma_scl_1ghz: 31 passed; not applicable: frozen, antenna, levels

Excerpts of the 900 MHz report (the 1 GHz one has the same items)::

  PASS  design       14 of 14 items passed, 76 s
  PASS  bench        16 of 16 items passed, 106 s
  PASS  coverage     3 of 3 items passed, 160 s
  PASS  gatesim      24 of 24 items passed, 893 s
  PASS  power        4 of 4 items passed, 1099 s
  PASS  mutants      2 of 2 items passed, 1217 s
  PASS  rtl          7 of 7 items passed, 1262 s
  PASS  ir           2 of 2 items passed, 1272 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       13 of 13 items passed, 150 s
  PASS  record       20 of 20 items passed, 0 s

  lines : 98.926 % (at least 90), 921 of 931 covered
  branches : 97.831 % (at least 90), 406 of 415 covered
  all : 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  control : 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  synth/test=workload : passes from seed1, seed2, seed3, ones   (and the 11 other runs, on both netlists)
  total : 76.83 mW on the run test=workload, mode func, corner TT
  drop/VDD : 0.73943 % (at most 2.5), 5.18 mV at u_stage3.u_vfilter.u_linebuf.g_macro[2].u_sram.u_ram (308.944, 114.696)
  drop/VSS : 0.49414 % (at most 2.5), 3.46 mV at clkbuf_leaf_160_clk (150.498, 68.58)
  note not a full proof: 168 of 46333 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz
   * - Setup at SS, func / shift
     - +195.4 / +377.7 ps
     - +84.4 / +377.7 ps
   * - Setup at FF, func
     - +376.8 ps
     - +265.8 ps
   * - Hold at FF / SS
     - +14.4 / +48.0 ps
     - +14.4 / +48.0 ps
   * - Power on the workload at TT
     - 76.83 mW
     - 84.88 mW
   * - Static drop, VDD / VSS
     - 0.74% / 0.49%
     - 0.82% / 0.55%
   * - Bench cycles of the workload, samples per cycle
     - 796,066, 0.9797
     - 869,473, 0.8968
   * - Routed wire, cell area
     - 4.5301e+05 um, 9,681.8 um2
     - the same layout
   * - Coverage, lines / branches
     - 98.9% / 97.8%
     - 98.9% / 97.8%
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - Gate simulation
     - 24 of 24 (12 runs on each netlist, four starts each)
     - 24 of 24
   * - Faults
     - 13 of 13
     - 13 of 13

The recorded figures (``runs/signoff.csv``, from run 26) passed the record
check at both levels, 20 of 20 each, so the file was not written again. The
power figures equal run 26's, measured on the same layout.

The project's own checks
------------------------

After both levels, ``make signoff`` ran and passed: ``make taps4-sim``
(test=cut_rows at 4 taps, BENCH PASS); ``make check-final`` (Vt: 58,032
design cells of the final DEF, RVT 86.2%, SLVT 0; floorplan and scan, 26
passed, 0 failed, 30 chains, longest 499 flops, 1,664 of 4,992 M7 tracks
reserved; the spare check, 40 clusters, farthest cell 28.6 um); scan shift
of the final netlist (30 chains, 14,885 flops, SCAN PASS); the four-state
reset check (both, core and source, RESET PASS); and equivalence of the
final netlist with the RTL (EQUIVALENT, exit 0).
