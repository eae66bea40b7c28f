Run 11: make signoff from a clean checkout, with the record renewed
===================================================================

A fresh clone of commit 871b06c, whose RTL and flow are those of run 10 (RTL
of 7d27b49, flow of e749558), ran ``make signoff SIGNOFF_ARGS=--record``
with an empty build folder: synthesis, every layout stage to GDS and the
hand-off views, the whole sign-off run, then the project's own checks. It
took 48 minutes on a machine shared with a CI run. The final DEF and netlist
came out identical to those of run 10.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       7 of 7 items passed, 160 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_source_samples_per_cycle=0.9797 synth_cells=50976
            die_area_um2=51036 cell_area_um2=9373.6 power_mw=76.375
            setup_slack_ns=0.069021 hold_slack_ns=0.010568
   SIGNOFF PASS jimma_scl: 30 passed; not applicable: frozen, antenna, levels, record

The goals check judged both goals: throughput at least 0.9 samples per cycle
(0.9797) and the die at most 51,040 um2 (51,036). The faults check planted
the seven project faults in copies of the project and each failed its check
(doc/verification.rst, Project faults). The --record option wrote the run's
figures into runs/signoff.csv, so that check compared nothing this time.

The project's own checks after it:

.. code-block:: text

   build/syn/jimma_scl.v: 50976 cells, RVT 48178 (94.5%), LVT 2798, SLVT 0, SRAM 0
   build/pnr/place.def: 56433 cells, RVT 48811 (86.5%), LVT 7622, SLVT 0, SRAM 0
   build/pnr/final.def: 57705 cells, RVT 48929 (84.8%), LVT 8776, SLVT 0, SRAM 0
   ok   floorplan utilization 52.50% (cells 8698.6 um2, macros 16853.8 um2, core 48670.8 um2)
   ok   M7 tracks reserved: 1664 of 4992 (33.3%)
   23 passed, 0 failed
   30 chains, 14564 flops in all, longest 488, 1400 shift cycles a clock
   SCAN PASS
   reset both: 399 clk and 200 src_clk samples, 0 unknown rendition ports, 0 unknown src_ready

Coverage was 98.9% of lines and 97.7% of branches, and the mutant check
caught 27 of 30 (90%) and 18 of 20 control mutants (90%), with the same five
survivors as before. The DRC deck ran on 103 of 512 windows. The RTL check
rested 166 of 45,370 compare points on random cycles.
