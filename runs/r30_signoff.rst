Run 30: sign-off on a new machine, with the tool items pending
==============================================================

The machine that ran runs 28 and 29 was replaced, and its build folders
went with it. Run 30 made the whole run again from committed files: a fresh
clone of 653edcf (build folder under ``/var/cache``), ``make final
THREADS=4``, ``make views``, ``signoff run`` of each level with ``-j 4``,
then the project's own checks one by one as ``make signoff`` runs them. The
commits after 653edcf (ef4c8cd to 4ede770) change the own mutants' scripts
and documents only; the clone was brought to 4ede770 before
``make own-mutants`` and the checks that followed it.

The layout is release 1.4's
---------------------------

Release 1.4 was built again from e24f021 in a separate worktree on the same
machine (``make final THREADS=4``). Its synthesized netlist, final netlist,
final DEF and SS, TT and FF parasitics equal run 30's byte for byte (MD5
f28bf355..., 8637a571..., bb884e80..., 0b60f392..., 51e91e33...,
715cc75f...). ``make equiv-release`` proved the RTL equal to that final
netlist::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free (not paired one to one), assuming inputs
  held at constants: scan_en=0; ... boxes, compared at their pins alone: 12

Sign-off
--------

Both levels ended OPEN, every failure on the pending list, in about 40
minutes each (the DRC deck is most of it)::

  SIGNOFF OPEN jimma_scl (not signed off): 24 passed; open: design, mutants, gatesim, power, ir, goals, record; not applicable: frozen, antenna, levels
  SIGNOFF OPEN jimma_scl_1ghz (not signed off): 24 passed; open: design, mutants, gatesim, power, ir, goals, record; not applicable: frozen, antenna, levels

The items on the pending list were tried again and failed as before, each
on the locked bench's H_TAPS::

  OPEN  design       13 of 14 items passed
          fail bench/parameters: 1 overrides of the design's parameters: tb/jimma_scl_tb.sv:65 jimma_scl #
  OPEN  mutants      0 of 1 items passed
          error run: the bench does not build: %Error-PINNOTFOUND: tb/jimma_scl_tb.sv:66:6: Parameter not found: 'H_TAPS'

and the same error stopped gatesim (synth and final), power and ir, so the
power goal and the recorded power had no figure. Every other check passed,
and the figures equal run 26's:

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz
   * - Setup at SS, func / shift
     - +195.4 / +377.7 ps
     - +84.4 / +377.7 ps
   * - Hold at FF / SS
     - +14.4 / +48.0 ps
     - +14.4 / +48.0 ps
   * - Bench cycles of the workload
     - 796,066
     - 869,473
   * - Routed wire, cell area
     - 4.5301e+05 um, 9,681.8 um2
     - the same layout
   * - Coverage with the 4-tap bench, lines / branches
     - 99.4% / 98.3%
     - 99.4% / 98.3%
   * - Faults
     - 14 of 14
     - 14 of 14

The sign-off RTL check rests 168 of its 46,333 compare points on 20,000
random cycles (170 in run 26); the equivalence checker proves the netlists.

The first 1 GHz run of run 30 is not counted. A chain of commands started it
while ``make views`` had failed (it ran before ``make final`` had written
the timing models), so it ran beside the 900 MHz run, against the rule of
one whole sign-off run at a time, and failed on rebuilt for want of the
views. The 1 GHz run above came after the 900 MHz run had ended, and the
900 MHz run was then made again alone: its report has the same items, texts
and figures as the first, but for the RTL simulation's run time.

The checks that stand in
------------------------

In the clone, beside and after the sign-off runs (gate simulation and power at
653edcf, the rest at 4ede770):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``make check-bench``
     - PASS at both levels: the bench's default H_TAPS 8 equals the design's
     - 0.5 s
   * - ``make taps4-sim``
     - pass taps4 +test=cut_rows
     - 2 s
   * - ``make gate-sim``
     - 36 of 36 runs pass from a random start: the 12 runs at 900 MHz on the
       synthesized netlist, and both levels' 24 on the final netlist; the
       workload in 796,066 and 869,473 cycles, as on the RTL
     - 23 min, 4 jobs
   * - ``make power-estimate``
     - pass at both levels (below)
     - 90 min: 19 to build the bench, then the two workload runs side by
       side (66 and 71 min with the SAIF)
   * - ``make own-mutants``
     - any 38 of 40 killed (95%, at least 85%), control 29 of 30 (97%, at
       least 70%), all 70 built; survivors 4, 30 and 48; 54 killed by the
       elaboration check
     - 25 min, 3 mutants side by side
   * - ``make check-final``
     - 11 passed, 0 failed (spare Vt, grid, ingress, reach 28.6 um, LVT
       placement, ties, outputs, chains, 880 spares)
     - 28 s
   * - ``make scan-sim`` (final netlist)
     - SCAN PASS: 30 chains, 14,885 flops, longest 499
     - 2 s
   * - ``make reset-sim``
     - both, core and source: 0 unknown rendition ports, 0 unknown src_ready
     - 1 s
   * - ``make equiv-final``
     - EQUIVALENT (exit 0)
     - 25 s

Power and IR drop, the project's estimate
-----------------------------------------

``make power-estimate`` ran the workload of each level on the final
netlist (under the shim, with the project's sequential models) with its
activity written as SAIF, then read the layout, the TT parasitics and the
SAIF in the router's shell:

.. list-table::
   :header-rows: 1

   * - Level
     - Report total
     - Macro group
     - Added (12 macros)
     - Estimate
     - Goal
     - IR drop (lowest VDD pin)
   * - 900 MHz
     - 53.10 mW
     - 30.90 mW
     - 12 x 2.0 mW
     - 77.10 mW
     - at most 78.2 mW
     - 0.88% (0.6938 V)
   * - 1 GHz
     - 58.50 mW
     - 34.10 mW
     - 12 x 2.22 mW
     - 85.14 mW
     - at most 86.4 mW
     - 0.98% (0.6932 V)

The sign-off command measured 76.83 and 84.88 mW and 0.74 and 0.82% on the
same layout in run 26. The estimate's power is within 0.4% of that, and its
IR drop is 0.14 to 0.16 points higher; we did not find out which part of
the method makes the difference. Both stay inside their bars.

Survivors of the own mutants
----------------------------

Before this run the own mutants left four survivors (run 29). Each was
followed to the ports, and the outcome is on the verification page
(Survivors of the own mutants). The mutant of the rendition FIFO depth
check (54) survived because Verilator reports an elaboration-time $error as
a warning (USERERROR) under -Wno-fatal and builds on; ``tools/mutant_run.sh``
now counts such a build as killed (ef4c8cd). A hand-made mutant with a
syntax error still counted as unbuilt, and the RTL's own build log has no
such line. Mutant 4 (the reset value of the horizontal filter's skipping
flag) is proven equivalent from reset by ``make mutant-equiv MUTANT=4
MODULE=scl_hfilter``; the same job on mutant 48 ends NOT-EQUIVALENT at
``hf_data[0]``, so the job can fail. Mutant 48 is equivalent at the ports by
an argument that no tool has proven, and mutant 30 changes only src_ready's
timing, which the interface leaves free. No case was added for them.

Odd tap counts
--------------

A probe outside the checkout followed the difference between the RTL and the
model at 5 and 7 taps (runs 28 and 29 had seen it after packets that are not
valid). It comes on a plain valid frame too (a 64-wide frame of 16 rows
scaled to 48, 32 and 16 wide: "got data 827 ..., expected data 311" at 5
taps, 315 at 7, BENCH PASS at 6), and it starts at stage 1's horizontal
filter. There the window is taken when its newest sample is s[i + HALF],
with HALF = H_TAPS / 2 truncated (``scl_hfilter.sv``, the column counters'
start), so at 5 taps it covers i - 2 .. i + 2. The interface's formula, tap
k at s[i - TAPS/2 + 1 + k], gives i - 1 .. i + 3 when TAPS/2 is rounded
down, which is how the model reads it; rounded up it gives the RTL's
window. With the model's window moved one sample left, 0 of 162 captured
stage-1 outputs differed at 5 and at 7 taps (158 and 159 differed before),
and the bench passed on cases made that way. So the two sides differ only
in that unstated rounding. The hardened block has 8 taps, where both agree,
and neither the RTL, the model nor the interface was changed here.

CI
--

``.ci/run`` in a fresh clone of 4ede770 with an empty HOME, beside the 1 GHz
sign-off run, gave "10 passed, 0 failed" in 362 s: ci-function 66 s,
ci-function-1ghz 41, check-bench 0, taps4-sim 2, place 53, equiv-place 21,
early 168, check-place 8, ci-scan 2, reset-sim 1.

Again in a fresh clone of 7b59068 (documents changed since), beside only a
probe's short simulations: "10 passed, 0 failed" in 366 s, early 194 s the longest step.
