Run 29: sign-off with the tool items pending, and the checks that stand in
===========================================================================

Run 28 (``runs/r28_word_in_time.rst``) showed that the sign-off command
can't serve the locked testbench, which passes its own H_TAPS to the
design: the design check counts the pass-through as an override, and
mutants, gate simulation, power and IR stop in Verilator with PINNOTFOUND
wherever the bench is built on a netlist. The seven items stand in
``signoff/pending`` with reasons that start with 'tool:', and the project's
own checks stand in for them (``doc/verification.rst``, Checks that stand
in for pending sign-off items).

The stand-ins, made in run 28's checkout
----------------------------------------

In run 28's checkout, brought to each commit as the checks were written:

- ``make gate-sim`` (at 44fccaf): 36 of 36 runs passed, the 900 MHz set on
  the synthesized netlist and both levels' sets on the final netlist, each
  from a random start, in 892 s on 6 jobs. The workload took 796,066 and
  869,473 cycles, as on the RTL::

    pass jimma_scl +test=workload (seed 1): FIGURE cycles 796066
    pass jimma_scl_1ghz +test=workload +src_period_ns=2.222 (seed 13): FIGURE cycles 869473

  The first attempt took the kit's sequential models and failed every run
  on the synthesized netlist at its first output sample ("rend0: got data
  359 sof 0 ..., expected data 50 sof 1"). A three-flop shift register of
  the kit's DFFHQNx1 (and of SDFHx1) in Verilator moved one bit through all
  three flops on one edge; with ``tests/gates/seq_cells.v`` it moves one
  stage per edge. That attempt was stopped and is not counted.

- The gate simulation seen to fail: a copy of the final netlist with the
  buffer of rend0_data[0] replaced by an inverter, run through the 900 MHz
  set in the same way (``make /var/cache/gf/final/pass GATE_DIR=...
  GATE_NETLIST_final=... GATE_LEVELS_final=jimma_scl``), failed all 12
  runs, the workload with "rend0: got data 5 sof 1 ..., expected data 4 sof
  1 ... at position 0 of the frame".

- ``make own-mutants`` (at ca70b05): 38 of 40 mutants over all sites and 28
  of 30 control mutants killed, against the bars of 85% and 70%; all 70
  built, in 564 s on 6 jobs. Survivors:

  - 4 (any), ``scl_hfilter.sv`` line 186: the reset value of ``skipping``
    set to 1;
  - 30 (any), ``scl_ingress.sv`` line 128: the reset of ``read_last``
    negated, so it is 0 outside reset;
  - 48 (control), ``scl_hfilter.sv`` line 152: the row-start branch of
    ``count_after`` negated;
  - 54 (control), ``scl_rate.sv`` line 74: the elaboration-time check of the
    rendition FIFO depths negated, which no run can reach.

  They were followed to the ports afterwards (run 30's record and the
  verification page, Survivors of the own mutants).

- ``make power-estimate`` (first at 1e93e81): the 900 MHz workload's SAIF
  on the final netlist took about 50 minutes. The script then replaced the
  SRAM macros' Liberty power by the limits' 2.0 mW each and gave 46.20 mW,
  against run 26's 76.83 mW measured by the sign-off command, which adds
  macro_mw to each macro's own power. Commit 653edcf made the estimate add
  it too (the report's 53.10 mW and 24 mW for the 12 macros, 77.10 mW). The
  corrected estimate was being made when the machine was shut down, so its
  figures come from run 30.

Run 29: sign-off with the items pending
---------------------------------------

In the same checkout at 8b01ec9, ``signoff run`` of each level in turn. The
900 MHz level ended OPEN in 747 s, every failure on the pending list::

  SIGNOFF OPEN jimma_scl (not signed off): 24 passed; open: design, mutants, gatesim, power, ir, goals, record; not applicable: frozen, antenna, levels

The machine was shut down while the 1 GHz level ran, before the project's
own checks after it, so run 29 decided only the 900 MHz level. Run 30
(``runs/r30_signoff.rst``) made the whole run again on the replaced
machine.

CI
--

``.ci/run`` in a fresh clone of c38e125 with an empty HOME gave "10 passed,
0 failed" in 3 minutes 39 seconds, check-bench and taps4-sim included.
