Verification
============

jimma_scl is verified at its ports by one self-checking testbench
(``tb/jimma_scl_tb.sv``) against a reference model written from the interface
specification (``model/scl_model.py``), at each of its two speed grades, and
in one run with the horizontal filter at 4 taps.
The model turns a sequence of source beats and resets into the exact sample
stream of each rendition. A generator
runs the model and writes, for each bench run, the source beats, a plan of
resets and encoder behaviour, and the expected streams. The bench drives the
design from these files and compares every transfer at the three rendition
ports, data, flags and order, with the expected stream.

Reference model
---------------

The model works at the stream level and has no notion of cycles. It keeps the
configuration registers as the packet writes them, in place, and applies the
field rules when a frame starts. It follows the packet commit rule word for
word: word 0 clears the enables, an exact-length packet applies them, and a
longer packet, a non-cfg beat or a source reset ends the packet. The ingress
is the three-state table of the specification (the barrier takes no time at
the stream level). Lines are cut or padded to src_width, and a frame ended by
sof or cfg ends as if eof had come with the beat before.

Each stage filters every row horizontally, then keeps the luma and chroma
planes apart for the vertical filter. Output row r is placed in the order of
completion: it leaves when input row i + 2 of its plane arrives, and rows that
never see that row follow the last input row, luma first. Stage N + 1 takes
stage N's rows in that order. The arithmetic (mirror pairs, edge clamps,
rounding and the 10-bit clamp) is done in 64-bit integers with numpy.

``model/filters.py`` designs the coefficient tables. A windowed-sinc low-pass
with its cutoff at the output Nyquist rate is sampled for stored set p at
(p + 0.5) / 16 of an input sample, because only there is the reversed set an
exact mirror for phase 15 - p. Taps are rounded to signed 10 bits with the sum
held at 256. Random tables, some with taps at -512 and 511 so that the sums
reach both clamps, exercise the arithmetic.

Test vectors
------------

``tests/cases/make_cases.py`` writes four files per run into ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - NAME.src.hex
     - one source beat per line: data [19:0], sof, eol, eof, chroma, cfg in
       [24:20], and in [31:25] the src_clk cycles of src_valid low before it
   * - NAME.plan.hex
     - beat count, watchdog limit in clk cycles, figure flag, the encoder mode
       of each rendition, then events (source reset, core reset, encoder stall,
       encoder pace and hold) of four words each
   * - NAME.rendN.hex
     - the expected stream of rendition N: a header per frame with its number
       of candidates, the candidate frames (each ends at its eof sample),
       segment marks at each core reset, and an end mark

The vectors are made again with ``python3 tests/cases/make_cases.py``, which
takes about 10 s, and together they take 9.7 MB. Every run uses small frames
except the workload and the full-width run.

``python3 tests/cases/make_cases.py --long DIR`` writes the full-size frame
described below into DIR instead. Its files take 116 MB, so they are made in the
build folder and never committed.

Test plan
---------

A run is selected with ``+test=NAME`` and ``+seed=N`` (1 when not given). The
seed moves the phase of src_clk against clk. It was meant to change the random
encoder behaviour too, but the encoder model seeds the random generator of its
initial block, while its draws come from another process, whose generator the
seed never reaches. The simulator and Verilator both behave so, as
SystemVerilog specifies, and the random ready pattern is the same for every
seed. The expected streams do
not depend on the seed. The bench reads the files of the run from
``tests/cases`` unless ``+cases=DIR`` names another folder.

``+period_ns=NS`` sets the clk period (1.111 when not given) and
``+src_period_ns=NS`` that of src_clk. Without the second, src_clk runs at
twice the clk period plus 2 ps, so that the phase drifts, as it did before
the setting existed. Each half period is rounded to whole picoseconds
(1.111 ns is simulated as 1.112 ns), so the throughput bound is taken at the
nominal period. The 1 GHz level runs every run with ``+period_ns=1.0
+src_period_ns=2.222``, so the source port keeps its own 450 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 52 17 17

   * - Run
     - What it covers
     - Review findings
     - Second review
   * - test=workload
     - One 960 x 540 frame through all three stages with every encoder
       always ready and the source at full rate. Prints
       FIGURE source_samples_per_cycle, from the first accepted beat of the
       frame to its last eof, and fails below 810 M samples/s: 0.9 per
       cycle at 1.111 ns and 0.81 at 1.0 ns. A failure gives the per-cycle
       figure and the rate.
     - R1, R6, R12
     -
   * - test=fullwidth
     - Two frames of 3840-wide lines scaled to 2560, 1920 and 1280, so every
       line-buffer word of every stage is used. Fields above the maxima are
       taken down to them. The second frame has src_valid gaps.
     - R6, R7
     -
   * - test=stalls +seed=1, +seed=2
     - Random encoder ready on rend0 and rend2, an encoder on rend1 that
       raises ready only after valid, planned long stalls, random src_valid
       gaps, and a second packet with odd ratios and phases.
     - R1, R2, R7
     -
   * - test=config
     - Four packets with odd ratios, random phases and random tables (some at
       the coefficient extremes), set apart by frames in Y Y C, Y C,
       Y Y Y Y C C and C Y Y line orders. Unnamed packet bits are set, and
       the field rules are used (step below 1.0, odd height, low width bits).
       Frames and packets follow each other at full source rate.
     - R3, R6, R12
     -
   * - test=disable
     - Each rendition disabled in turn by a packet sent during a long stall
       of its encoder, then the middle one disabled with the last enabled,
       while its encoder holds ready low.
     - R5
     -
   * - test=core_reset
     - rst_n alone in mid-traffic and in mid-frame output, a frame with no
       packet after it (no output), then a packet and a frame that must match.
       A second rst_n pulse is shorter than two src_clk periods, and the next
       packet starts in the first src_clk cycle after its release. A third
       falls in mid-packet, once the port has taken 80 words, so the words on
       either side form short packets and the next frame gives no output.
     - R8
     - S1, S2
   * - test=src_reset
     - src_rst_n alone, four times in mid-frame and once in mid-packet. After
       a pulse of 40 ns (next frame offered while in reset) and one of 7 ns
       (next frame offered in the first cycle after release), the next frame
       must arrive whole. After each of two pulses of 3.3 ns, the source
       either waits until src_ready has fallen and risen, or goes on with the
       rest of the cut frame from the first cycle after release and holds
       only the next frame back. After the mid-packet reset a frame with no
       packet must give no output. Up to release 1.3 the base levels also
       ran it with +seed=2, which only set another clock phase.
     - R4, R8
     - S1
   * - test=edges
     - Sharp edges under sharpening tables through all three stages, so that
       every rendition would send codes 0 to 3 and 1020 to 1023 without the
       output clamp (see `ECO 1 (release 1.3)`_). From release 1.4 it takes
       the place of test=src_reset +seed=2 at both levels.
     -
     -
   * - test=malformed
     - Long, short, extra and missing lines, a luma-only frame, junk beats
       between frames, sof without eof, a chroma flag that changes inside a
       line, eof in mid-line, a frame of one beat, and a packet inside a frame.
       A last frame of 2048 chroma lines and no luma is scaled to 2047, 1025
       and 2 chroma rows, so the chroma row positions of stage 2 pass 2047.
     - R3
     -
   * - test=packets
     - Short, long and cut packets, a partial packet inside a frame and two
       whole packets back to back, each followed by a frame that must give no
       output, then a good packet and a frame that must match. The good packet carries random sof, eol, eof and
       chroma flags, which must be ignored.
     - R4
     -
   * - test=fill
     - Every step at 1.0, so samples reach each rendition FIFO at the
       source rate. In each of three frames one encoder takes a sample on
       every second edge, so its FIFO fills until the threshold stops the
       source. Near the point where the fill crosses the threshold with the
       pipeline full, ready is held low for 400 cycles, so everything in
       flight lands in the FIFO, and then kept high until the port runs
       dry. That burst, less the sample in the output register, is what the
       FIFO and the port's prefetch buffer held at the release. The run
       prints FIGURE rendN_fifo_fill and fails above 53, 87 and 121, the
       bench's own bounds (THRESHOLD + LATENCY + 5 of release 1.1's FIFOs).
     -
     -

Of the speed-grade review, G1 is covered by test=stalls and by the
bit-exact compare of every run, G3 by test=fill and G4 by test=workload, each
at both levels. R9, R10, R11, G2 and G5 are timing and layout findings. They
are covered by the sign-off runs, not by this bench.

What is checked
---------------

Each rendition port is checked by ``tb/scl_rendition_check.sv``, which also
plays the encoder:

- every transfer against the expected stream, data and the four flags, in
  order, with no missing or extra sample;
- valid, data and flags held from an edge with valid 1 and ready 0 until the
  transfer, except from the first edge that sees rst_n low until the port
  leaves reset;
- no valid, data or flag unknown while valid is 1 (in a four-state simulator);
- no transfer from the fifth clk edge after rst_n falls, and valid 0 from the
  sixth edge while rst_n is low.

At the source port the bench checks that no beat is taken from the fifth
src_clk edge after src_rst_n falls while it is low, that src_ready is 0 from
the sixth, and that src_ready is back by the ninth edge after the release.
While any rendition port stalls, counted from the fifth clk edge of the stall,
the source port may take at most 16 beats, which the ingress FIFO holds once
its reads have stopped. A source reset starts the count again, because it
empties the FIFO.

A run ends when the source has sent every beat and every stream is complete,
followed by 2,000 clk cycles in which no further sample may appear. A
watchdog, set by the generator from the run's length, fails a run that stops.

Where the specification leaves the outcome to timing, the bench checks what it
fixes:

- After a core reset the part of the current segment that was sent must be a
  prefix of the expected stream. From the fifth clk edge the bench moves to
  the next segment, whose first frame follows the next complete packet.
- A source reset may lose up to 24 of the last beats taken. The generator
  makes one candidate frame for each possible loss, and the frame must match
  one of them exactly, including its eof. The generator also checks that a
  loss of 25 or 26 beats gives a frame that matches no candidate at some
  rendition, so the bound can fail.
- After a pulse shorter than three src_clk periods, a beat offered at once
  may be lost. The bench source then offers the beats that must arrive only
  after it has seen src_ready fall and rise. In the one case that offers the
  rest of the cut frame at once, those beats are dropped by the idle ingress
  whether they are lost or not, so only the port rules and the frames around
  them are checked there.
- After a longer pulse, the beat offered in the first cycle after the release
  is the sof of a frame that must arrive whole, so a lost or repeated beat
  fails the frame.

Runs
----

The twelve runs below are those of the sign-off bench check, which builds the
bench in Verilator and requires BENCH PASS as the last line of each run.
Verilator prints its own summary after that line, and the check does not read
it. Each level has its own set: ``design.json`` runs them at 1.111 ns with
src_clk derived from clk, and ``design_1ghz.json`` adds
``+src_period_ns=2.222`` to every run, which the 1 GHz level runs at 1.0 ns.
``make sim`` runs both sets in the simulator, in a folder per level.

The cycles and times in the table are release 1.1's at 900 MHz and were
taken in Verilator on one thread, with the build (about 20 s) not counted.
They have not been taken again for release 1.2. test=edges came later, and
its cycles and time have not been taken in this way.

.. list-table::
   :header-rows: 1

   * - Run
     - clk cycles
     - Time (s)
   * - +test=workload
     - 796,059
     - 19.2
   * - +test=fullwidth
     - 171,176
     - 5.1
   * - +test=stalls +seed=1
     - 35,333
     - 1.1
   * - +test=stalls +seed=2
     - 35,135
     - 0.9
   * - +test=config
     - 32,962
     - 1.1
   * - +test=disable
     - 59,599
     - 1.3
   * - +test=core_reset
     - 18,351
     - 0.6
   * - +test=src_reset
     - 22,510
     - 1.0
   * - +test=edges
     - not taken
     - not taken
   * - +test=malformed
     - 69,250
     - 2.1
   * - +test=packets
     - 27,289
     - 0.8
   * - +test=fill
     - 36,454
     - 1.0

Together they take about 35 s on an idle machine, against the 40 s that the
sign-off bench check allows for all runs; under a full load they came to
39 s. Twelve is the most runs that the check takes. The workload run prints
FIGURE source_samples_per_cycle 0.9797 at 900 MHz and 0.8968 at 1 GHz on
release 1.2's RTL.

Up to release 1.3 the base levels ran +test=src_reset +seed=2 (22,474
cycles and 0.8 s in release 1.1) where test=edges stands now. From release
1.4 both levels run test=edges instead, as release 1.3's ECO levels did,
because the check takes no more than twelve runs. The second seed of
src_reset moved the source clock's start by 10 ps, while the source clock's
phase drifts through every run at both grades anyway. With test=edges in
its place the ECO levels kept release 1.2's coverage and mutant scores (see
`ECO 1 (release 1.3)`_), so the second seed added no coverage and no mutant
kill. The seed 1 run of src_reset stays.

At 1 GHz the runs are longer in clk cycles, because the source is slower
against clk. In the simulator on release 1.2's RTL the workload takes 869,473
cycles against 796,066 at 900 MHz, and test=fullwidth 186,964 against
171,185, both about 9% more, while the other runs grow by 4% or less. The
1 GHz set therefore has the least room in the check's 40 s.

The bench at 4 horizontal taps
------------------------------

``make taps4-sim`` runs the locked bench with H_TAPS at 4, the fewest taps
that the specification allows, on one case, test=cut_rows: the build defines
the macro ``JIMMA_SCL_H_TAPS`` at 4, which the bench passes to the design,
and without the macro the design keeps its own parameters. Its packets have
the 4-tap layout (L = 124), which the model takes with ``set_h_taps(4)``.
Two packets that are not valid, each with every rendition
disabled, make rows that outlast their input: at src_width 8, stage 1 makes
rows of 2560 samples from 8, and at src_width 64, stage 3 makes rows of 416
from 64. The horizontal filter ends each such row at the next row's first
sample, which reaches the vertical filter 5 cycles after the eol. Nothing is
expected of those frames, so the run checks that no sample leaves, that no
assertion of the RTL fires, and that the valid packet and frame after each
come out exactly. With word_in_time as release 1.4 had it (claiming the word
after a crowded row start too, see the specification's Stage pipeline), the
run fails with six word_in_time errors, in stages 1 and 3.

It is no extra bench of sign-off, whose mutants check builds every extra
bench on the RTL with the RTL's own parameters, where a 4-tap case can't
run. The
simulator runs it in ``make taps4-sim``, in ``make sim``, in CI and in
``make signoff``. The fault word_in_time_unconditional (below) puts release
1.4's assertion back and fails it.

``make sweep-sim``, outside CI, runs the locked bench at every H_TAPS from 4
to 8 on random configurations that are not valid
(``tests/taps4/sweep_cases.py``): 13 seeds at each length with every
rendition disabled under them, and 13 with renditions enabled at random,
130 runs in about a minute on 4 threads. A run passes when no assertion of
the RTL fires, it ends without the watchdog, and, with renditions disabled,
the valid frame at its end comes out exactly (``tools/sweep_run.sh``). All
130 pass. With the model's horizontal window at TAPS/2 rounded down, both
disabled runs at 5 and 7 taps of a one-seed sweep fail at the valid frame's
first sample. With release 1.4's word_in_time, 10 of the 12 runs at 4 and
5 taps of a 3-seed sweep fail on it, and none at 6 to 8 taps.

Continuous integration
----------------------

``make ci``, which ``.ci/run`` calls, runs nine steps and ends with a count
of those that passed and failed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - What it runs, from release 1.4
   * - ci-function
     - lock, design, bench, coverage and mutants at ``jimma_scl`` (900 MHz)
   * - ci-function-1ghz
     - lock, design and bench at ``jimma_scl_1ghz``
   * - taps4-sim
     - the bench at 4 horizontal taps, test=cut_rows, in the simulator
   * - place
     - synthesis and the flow through placement, with the spare cells
       inserted
   * - equiv-place
     - the equivalence checker on the placed netlist against the RTL
   * - early
     - the early sign-off check of the placement at both grades, side by
       side with half the jobs each
   * - check-place
     - the placed design's own checks: the Vt mix, the floorplan and scan
       targets, and the spare check
   * - ci-scan
     - scan shift through every chain of the placed netlist
   * - reset-sim
     - the four-state reset check of the RTL

Sign-off runs side by side the checks of one step, and CI gives them 8 jobs
(``SIGNOFF_JOBS``), while the flow through placement keeps its pinned 4
threads. Mutants are most of the time, because every mutant repeats the
bench runs. Release 1.4 retired the ECO levels and their steps (ci-eco1,
ci-eco1-1ghz and eco1-reset-sim), and coverage and mutants went back to
ci-function. In a fresh clone of d136702 with an empty HOME, beside run
26's sign-off, CI gave "8 passed, 0 failed" in 7 minutes 56 seconds:
ci-function 256 s, ci-function-1ghz 26 s, place 37 s, equiv-place 18 s,
early 128 s, check-place 8 s, ci-scan 2 s and reset-sim 1 s. In a fresh
clone of e24f021, which adds run 26's record, it passed again in 9 minutes
56 seconds beside the 900 MHz release run: ci-function 343 s,
ci-function-1ghz 29 s, place 47 s, equiv-place 18 s, early 149 s,
check-place 7 s, ci-scan 2 s and reset-sim 1 s. Alone on the machine, in
a fresh clone of bd71cfb (run 27's record), it took 7 minutes 12 seconds:
ci-function 256 s, ci-function-1ghz 23 s, place 28 s, equiv-place 15 s,
early 103 s, check-place 6 s, ci-scan 1 s and reset-sim 1 s. Release 1.5
adds taps4-sim, the bench built at 4 taps; in a fresh clone of c92b08c,
alone on the machine, CI gave "9 passed, 0 failed" in 11 minutes 10
seconds: ci-function 349 s, ci-function-1ghz 39 s,
taps4-sim 2 s, place 56 s, equiv-place 25 s, early 187 s, check-place 10 s,
ci-scan 1 s and reset-sim 1 s.

The table below gives the times of earlier releases. Up to commit c8cf4d7
the first step ran coverage and mutants too. In release 1.3 the first two
steps checked lock, design and bench at release 1.2's two levels, and
ci-eco1 checked lock, design, bench, coverage and mutants at the 900 MHz ECO
level on the patched copy, which it made first. ci-eco1-1ghz checked lock,
design and bench at the 1 GHz ECO level. Release 1.2's RTL was frozen and
differed from the copy's only in the clamp, so coverage and mutants ran on
the copy alone. The early sign-off check of the placement ran at all four
levels, side by side with a quarter of the jobs each, and the ECO levels
were held to their constraints on release 1.2's placement, which the ECO
kept. Nothing ran twice, so no check was dropped to save time. Times are
wall-clock seconds in a fresh clone with an empty HOME, on a shared machine
(the 8456285 and 770c154 columns beside a whole sign-off run). The release
1.2 columns come from commits 8456285, whose early checks ran one after the
other, 770c154, the release, and 82a4e88, which adds only records and
documents to it, on the machine that replaced the one of run 20, beside run
21's synthesis and layout. The c8cf4d7 and d8604da columns are release
1.3's CI, which ran beside run 22's whole sign-off of release 1.2's 900 MHz
and 1 GHz levels. Both passed (11 passed, 0 failed). The first took 37
minutes 17 seconds, far over the 20 minutes that CI aims at, so coverage and
mutants were moved to the ECO level alone, and the second took 25 minutes 46
seconds. Neither was timed alone, and the early checks of four levels and
the mutants were most of the time. The 3b0333e column is the same CI on the
machine that replaced run 22's, in a fresh clone with an empty HOME, beside
run 24's build for its first five minutes and alone after that. It gave 11
passed and 0 failed in 9 minutes 6 seconds, within the 20 minutes that CI
aims at. Its steps took a half to a quarter of d8604da's, on a machine with
little else to run.

.. list-table::
   :header-rows: 1

   * - Step
     - 4 jobs, commit 17993e4
     - 8 jobs, commit 871b06c
     - 8 jobs, commit 8456285
     - 8 jobs, commit 770c154
     - 8 jobs, commit 82a4e88
     - 8 jobs, commit c8cf4d7
     - 8 jobs, commit d8604da
     - 8 jobs, commit 3b0333e
   * - ci-function: lock, design, bench, coverage (not the first) and mutants up to c8cf4d7
     - 759
     - 538
     - 594
     - 571
     - 320
     - 611
     - 41
     - 21
   * - ci-function-1ghz: lock, design, bench at 1 GHz
     - \-
     - \-
     - 71
     - 68
     - 40
     - 66
     - 44
     - 22
   * - ci-eco1: lock, design, bench, coverage and mutants at the 900 MHz ECO level
     - \-
     - \-
     - \-
     - \-
     - \-
     - 652
     - 563
     - 248
   * - ci-eco1-1ghz: lock, design, bench at the 1 GHz ECO level
     - \-
     - \-
     - \-
     - \-
     - \-
     - 62
     - 63
     - 22
   * - place: synthesis and placement
     - 68
     - 89
     - 123
     - 117
     - 59
     - 132
     - 124
     - 29
   * - equiv-place
     - 30
     - 44
     - 47
     - 40
     - 22
     - 44
     - 42
     - 14
   * - early sign-off check of the placement
     - 209
     - 257
     - 499, two levels
     - 320, two levels
     - 212, two levels
     - 653, four levels
     - 650, four levels
     - 184, four levels
   * - check-place: Vt, floorplan and scan targets
     - 9
     - 12
     - 11
     - 12
     - 7
     - 10
     - 10
     - 4
   * - ci-scan: scan shift through every chain of the placed netlist
     - 3
     - 3
     - 3
     - 5
     - 2
     - 3
     - 4
     - 1
   * - reset-sim
     - 1
     - 3
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
   * - eco1-reset-sim: the reset check of the patched RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3
     - 2
     - 1
   * - Whole CI, wall clock
     - 17:59
     - 15:46
     - 22:30
     - 18:55
     - 11:04
     - 37:17
     - 25:46
     - 9:06

Full-size frame
---------------

One 3840 x 2160 frame is run outside CI with ``make long-sim``. The target
writes the case into ``build/long/``, builds the same bench in Verilator there
and runs it with ``+test=frame2160 +cases=build/long`` once for each grade,
with that grade's clk period and src_clk at 2.222 ns, in a folder per level.
As in the workload run, every rendition is enabled, every encoder is always
ready and the source runs at full rate. The stages scale the frame to 2560 x 1440, 1920 x 1080 and
1280 x 720, with steps of 1.5, 4/3 and 1.5 and centred phases. The frame has
6,220,800 source beats, and the three expected streams hold 5.5, 3.1 and 1.4
million samples. Its watchdog allows one clk cycle per source sample and per
expected sample (about 22.5 million cycles, 1.8 times the run), where the
other runs allow four.

The run below was made on commit 6e8b346 and made again on the RTL of commit
7d27b49, the RTL of release 1.0, with the same figures and cycle count (450 s
the second time), at 900 MHz with src_clk derived from clk. Times are from a
shared machine, on which the workload run took 30 s instead of 19.2 s. On
release 1.2's RTL ``make long-sim`` gave 0.9949 at 900 MHz (12,507,581
cycles, 402 s) and 0.8993 at 1 GHz (13,836,812 cycles, 507 s), both with the
source at 2.222 ns and both BENCH PASS. At 1 GHz the source port caps intake
at 0.9 samples per cycle, and the frame barrier brings the frame just under
it.

.. list-table::
   :header-rows: 1

   * - Run
     - source_samples_per_cycle
     - clk cycles
     - Time (s)
   * - +test=workload (960 x 540)
     - 0.9797
     - 796,059
     - 19.2
   * - +test=frame2160 (3840 x 2160)
     - 0.9949
     - 12,507,582
     - 433

Both figures come to about 20 clk cycles per source line beyond one cycle per
sample, so the longer lines of the full-size frame account for the higher
figure. Making the case takes about a minute and the build about 30 s.

Mutant survivors
----------------

The sign-off mutant check on the RTL of commit 2f129e2 passed its bars with
six survivors. Each was followed to the ports. One is now caught. The other
five change nothing that the specification fixes at the ports, or nothing
that a two-state simulation can show. Run 11, on the release RTL of commit
7d27b49 with the fill run added, left the same five, with 109 now numbered
110 (90% of all mutants and 90% of control mutants caught). These figures
and the mutant numbers below are run 11's. CI runs both at 900 MHz only.

Run 19 ran both checks on release 1.2's RTL at both levels. Coverage was
98.9% of lines and 97.8% of branches. Of the 30 mutants of the draw 27 were
caught and of the 20 control mutants 19, one more (90) being proved to change
no output. The survivors are 23, 28, 29 and 97 below, all in release 1.0's
RTL. The six mutants drawn in the new rendition port, its FIFO and the rate
matcher (5, 8, 13, 98, 101 and 108) were all caught.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Outcome
   * - 4
     - Stage 2, chroma plane: bit 11 of i + 2 in the row-ready test stuck
       at 0.
     - Caught by test=malformed. Its chroma-only frame gives stage 2 2047
       chroma rows, scaled by 2, so the mutant completes chroma row 1023
       (i = 2046) one input row early and rend1 differs at sample 4092 of
       the frame.
   * - 23
     - Stage 1, horizontal filter: the fill of a new luma row writes entry 8
       of the delay line twice and leaves entry 12 (the oldest tap) stale.
     - Not observable. Entry 12 is read before the row's first shift only by
       the closing output of a row cut short by the next row. Lines reach
       stage 1 16 idle cycles apart, which is longer than the tail of any
       row whose output positions lie inside it, so that branch needs an
       invalid configuration, whose output is unspecified. Coverage lists
       it as never reached.
   * - 28
     - Stage 1, vertical filter: the count of flush rows never reaches 2,
       so flush rows are never forced.
     - Timing only. Each missing row is still completed once enough virtual
       rows have passed, and every virtual row is a copy of the last row, so
       data and order are unchanged. The flush takes longer (69,485 against
       69,272 clk cycles in test=malformed), which the specification does
       not bound.
   * - 29
     - Stage 2, vertical filter: bit 7 of the middle-tap offset stuck at 1,
       so the select lies outside the 120-bit word.
     - Verilator cuts the index to the 7 bits that the word needs, reads the
       right lane and cannot show it. In a four-state simulator the tap is
       unknown, and test=config fails on a mutated copy of the RTL at the
       first rend1 sample (sample or flags unknown while valid).
   * - 97
     - Stage 1, line-buffer bank mux: the compare for macro 0 stuck at 1.
     - Not observable. It changes only the hold branch, taken for a returned
       macro number of 5 to 7, and a read address never exceeds 1279
       (macro 4).
   * - 109 (110 in run 11)
     - Stage 1, horizontal filter: hf_chroma no longer cleared while
       hf_valid is 0.
     - Not observable. The vertical filter, the next stage and the rendition
       FIFOs use the chroma flag only together with a valid sample.

Kit cell models in Verilator
----------------------------

The kit's Verilog models of flops update through sequential primitives,
which Verilator evaluates with blocking updates: in a three-flop shift
register of DFFHQNx1 (or SDFHx1) one bit moved through all three flops on
one edge. ``make long-sim`` builds the RTL bench in Verilator with the kit's
models for the few kit cells that the RTL instantiates (reset
synchronizers, clock gates), so there a synchronizer may pass a reset in
fewer edges than its flops count; this was not looked into further. The
simulator of ``make sim``, ``make scan-sim`` and ``make reset-sim`` is not
subject to this: its scan check measures each chain's length as the delay at which
scan_out repeats scan_in, and the lengths add up to every scan flop of the
netlist, which a flop taking its neighbour's new value would cut short.

Scan and reset checks
---------------------

Two short benches of our own cover what the sign-off command does not.
``tests/scan/scan_shift_tb.sv`` runs a netlist in shift mode (test_mode and
scan_en at 1, both clocks at 100 MHz), pushes a walking one, a walking zero
and a pseudo-random run through every chain, and finds each chain's length as
the one delay at which scan_out repeats scan_in. It fails on a broken chain,
an unknown bit, a chain on the wrong clock, a chain over 500 flops, or chain
lengths that do not add up to the netlist's scan flops. On the placed netlist
of commit d42eb63 it found 29 clk chains of 464 or 465 flops and one src_clk
chain of 424. From release 1.4 the netlist also holds the spare scan flops,
which are on no chain, so that count must leave them out.
``tests/reset/reset_x_tb.sv`` runs the RTL in four states, holds
each reset alone and both together, and fails if src_ready or any rendition
output is unknown after the release. Both were seen to fail on broken copies:
a cut, a joined and a shortened chain, and a register with its reset removed
in each domain.

Equivalence
-----------

Every netlist of the flow is proven equal to the RTL by the equivalence
checker: the synthesized one by ``make equiv``, the placed one by
``make equiv-place`` in CI and the final one by ``make equiv-final``
(``tools/README.rst`` has the commands). The reference is a flat word-level
copy of the RTL written by synthesis, and both sides lose scan_out, which only
the layout drives. scan_en is held at 0 and both clocks are declared.
Registers need not pair one to one, so the proof holds at the outputs and the
macro pins, for every input sequence.

The reference also lists what the RTL leaves unknown. While it listed an x,
the proof let that x stand for any value, so the netlist could have differed
from the RTL wherever one reached. The RTL now makes no x, and the proof is
exact. Two sources were removed by commit 7d27b49 (line numbers are those
before it):

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Finding
     - Source
     - Change
   * - x MemRead
     - ``scl_rend_fifo.sv`` line 60. The rendition FIFOs held 54, 88 and
       122 entries (55, 90 and 125 since release 1.2) behind a 6- or 7-bit
       read address, and a read past the end was x until the guard behind it
       gave 0.
     - The read goes through a mux over every address code, with 0 past the
       last entry.
   * - x Const
     - Registers loaded in an if/else-if chain whose conditions exclude each
       other: the luma and Cb delay lines (``scl_hfilter.sv`` lines 241 and
       254), the read-ahead word count (``scl_linebuf.sv`` line 216), the
       FIFO fill count (``scl_rend_fifo.sv`` line 51) and the position in a
       packet (``scl_cfg_parser.sv`` line 60). The reference builds such a
       chain as a parallel mux whose x default the enable never selects.
     - Nested tests whose conditions overlap, with the same next state.

Neither x could reach a register, so function is unchanged. The netlist that
synthesis had built from the earlier RTL is proven equal to the new RTL with
no x allowed, and the eleven bench runs of that time give the same streams,
figures and cycle counts as before. A new chain with exclusive conditions, or a new array
whose size is not a power of two, brings the finding back. ``make equiv``
then prints it and proves with x as a don't-care, which is weaker, so such
code should be written like the five registers above. Cell counts below
include the twelve macros, which the sign-off count leaves out (51,447 for
the netlist of run 9, 50,976 for that of release 1.0).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Against the new RTL, no x allowed
   * - Synthesis of the earlier RTL
     - 51,459
     - equal
   * - Synthesis of the new RTL
     - 50,988
     - equal, in 27 s

The sign-off RTL check does its own proof of the final netlist against the
RTL and leaves the compare points that it cannot close to 64 random runs of
20,000 cycles. On the signed-off layout (runs 8 and 9) it left 168 of 45,370
points open: 120 carry-row bits of the horizontal products
(``u_stage*.u_hfilter.product_carry``, which synthesis re-encodes and the
configuration lists as retimed), the 42 bits of the vertical filter's ``sum``
register, and 6 bits of its split products (``product_low``,
``product_high``). Every register is already kept
by name and polarity, so the open points are arithmetic that the check cannot
follow, not registers that it cannot pair. The vertical sum adds eight
products and the rounding constant, which synthesis builds as one adder tree
of its own. The horizontal sum, which the RTL writes as a carry-save tree
followed by one add, is proven.

We tried one change: the vertical sum written like the horizontal one, with
``scl_csa_tree`` over nine rows and a single add. It was judged on unplaced
netlists of synthesis, each through a copy of the sign-off configuration that
names it, with the check alone.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Open points
     - sum
     - Products
     - Carry rows
   * - After commit 7d27b49
     - 50,988
     - 219
     - 42
     - 57
     - 120
   * - Carry-save vertical sum
     - 51,238
     - 155
     - 0
     - 35
     - 120

The check then proves every ``sum`` bit, and the netlist is proven equal to
the committed RTL. The product bits stay open, and their count moves from
one synthesis to the next (6 on the signed-off layout), so the check still
rests on random cycles. Since the change costs 250 cells, needs another RTL
change under freeze and another layout, and does not make the check a full
proof, it was not taken.

ECO 1 (release 1.3)
-------------------

ECO 1 holds every sample that a stage sends within 4 .. 1019. From release
1.4 the clamp, the model's bounds and test=edges are in ``rtl/``,
``model/scl_model.py`` and ``tests/cases/make_cases.py`` themselves, and
every case in ``tests/cases/`` is written by that model. The base levels run
test=edges, and ``eco/eco1/``, its make targets and the two ECO levels are
retired. Release 1.3 is rebuilt from its own commit, 2c8a4f1. The rest of
this section is release 1.3's verification.

In release 1.3, release 1.2's RTL, model, cases and testbench stayed as they
were, and ``make eco1-copy`` applied ``eco/eco1/rtl.patch`` and
``eco/eco1/model.patch`` to a copy of ``rtl/``, ``model/``, ``tools/`` and
the case generator in ``build/eco1/src/``. The copy's generator then wrote
every case again from the patched model, together with one new case,
test=edges. The two ECO levels (``design_eco1.json`` and
``design_eco1_1ghz.json``) read the copy's RTL and gave every run
``+cases=build/eco1/src/tests/cases``, which the locked bench reads, and the
sign-off command named those runs with ``cases=cases`` at the end.

No stimulus changed. ``eco/eco1/compare_cases.py`` required every plan and
source file of the copy to equal release 1.2's byte for byte, every expected
stream to pair with release 1.2's word for word with only sample values
different, and every expected sample to lie within 4 .. 1019. The samples
that changed are those that release 1.2 sent at 0 .. 3 or 1020 .. 1023:

.. list-table::
   :header-rows: 1

   * - Case
     - rend0
     - rend1
     - rend2
     - All
   * - workload
     - 3,735 of 345,600
     - 6,081 of 194,400
     - 3,183 of 86,400
     - 12,999 of 626,400
   * - fullwidth
     - 4,644 of 61,440
     - 6,021 of 34,560
     - 3,752 of 15,360
     - 14,417 of 111,360
   * - stalls
     - 135 of 6,624
     - 190 of 3,216
     - 108 of 1,608
     - 433 of 11,448
   * - config
     - 2,720 of 10,800
     - 1,806 of 5,280
     - 1,199 of 2,424
     - 5,725 of 18,504
   * - disable
     - 1 of 4,320
     - 1 of 1,536
     - 1 of 1,080
     - 3 of 6,936
   * - core_reset
     - 232 of 4,080
     - 180 of 2,208
     - 95 of 1,224
     - 507 of 7,512
   * - src_reset
     - 992 of 68,640
     - 883 of 30,576
     - 572 of 15,300
     - 2,447 of 114,516
   * - malformed
     - 2 of 13,984
     - 3 of 6,788
     - 3 of 1,424
     - 8 of 22,196
   * - packets
     - 5 of 3,780
     - 6 of 2,016
     - 4 of 1,008
     - 15 of 6,804
   * - fill
     - 584 of 10,368
     - 756 of 10,368
     - 905 of 10,368
     - 2,245 of 31,104
   * - All
     - 13,050 of 529,636
     - 15,927 of 290,948
     - 9,822 of 136,196
     - 38,799 of 956,780

The counts of src_reset include every candidate frame that its expected
file lists for the source reset. The base levels' cases in ``tests/cases/``
now hold the same streams as the copy's did.

test=edges drives sharp edges through all three stages (192 samples wide,
scaled to 128, 96 and 64) under sharpening tables: the interpolating sets
with a quarter of unity moved from the taps beside the centre pair onto the
pair, so that the side taps reach -79 (8 taps) and -66 (4 taps). Its three
frames hold steps between 0 and 1023, steps between black (64) and peak
white (940), and flat blocks at 0 .. 6, 9, 1014 and 1017 .. 1023, which give
the vertical sums exactly at and beside each bound. ``compare_cases.py
--edges`` runs release 1.2's model on the case and requires samples at
0 .. 3 and at 1020 .. 1023 in every rendition, frame and component (Y, Cb
and Cr), and the black-to-white frame alone reaches both. That check failed
with tables that have no negative taps (nine lines, one per rendition and
component) and with the stock tables of the other cases (eleven lines).

Run on release 1.2's RTL (``make eco1-edges-on-release``), test=edges failed
at its first sample, as it must::

  BENCH FAIL rend0: got data 0 sof 1 eol 0 eof 0 chroma 0, expected data 4 sof 1 eol 0 eof 0 chroma 0 at position 0 of the frame (sample 0, frame 0, time 1170000)

The bench stops at its first failure, so the other renditions' failures rest
on the model check above. On the patched RTL all twelve runs of each ECO
level passed in the simulator (``make eco1-sim``) and in the sign-off bench
check, and the workload gave release 1.2's figures: 796,066 cycles and
0.9797 samples per cycle at 900 MHz, 869,473 and 0.8968 at 1 GHz.

Twelve runs are the most that the bench check takes, so test=edges took the
place of test=src_reset +seed=2 at the ECO levels. That seed moves the
source clock's start by 10 ps and changes the one random encoder of the
case, while the source clock's phase drifts through every run at both
grades anyway. Coverage (98.9% of lines, 97.8% of branches) and the mutant
scores (27 of 30, and 19 of 20 in control logic, with release 1.2's four
survivors 23, 28, 29 and 97) were the same as release 1.2's at both ECO
levels. The draw put no mutant in the new clamp, so the clamp was mutated by
hand in a copy, one change at a time, and run on test=edges: every changed
bound (``sum < 6``, ``< 0``, ``< 12``, ``> 1017``, ``> 1023``, ``> 1011``,
and their negations) and every changed result (5, 6, 0 or 12 for 4; 1018,
1017, 1023 or 1011 for 1019) was caught. ``sum < 5`` and ``sum > 1018``
survive, and they are equivalent, since a sum of 4 gives 4 and one of 1019
gives 1019 either way.

The project faults were planted in release 1.2's sources, as at the base
levels, and ``make eco1-copy`` carried them into the copy. The crossing
fault also synthesized the faulty copy (``make eco1-synth
eco1-netlist-def``), and the floorplan faults rewired the ECO's final DEF.
``make eco1-reset-sim`` ran the four-state reset check on the patched RTL,
and ``make signoff`` shifted every scan chain of the ECO netlist.

What is not checked
-------------------

- The four-cycle bound between a port stall and the last FIFO read is not
  visible at the ports. The RTL asserts it, and the bench checks only its
  effect on the source port (16 beats).
- Output under a configuration that is not valid is not specified.
  test=cut_rows at 4 taps runs two such packets with every rendition
  disabled and checks the barrier, the assertions and the valid frame after
  each; no run enables a rendition under such a packet, so the range of its
  samples is not checked at the ports.
- Sign-off and CI simulate only 8 taps (every run) and 4 taps
  (test=cut_rows). ``make sweep-sim`` runs 4 to 8 taps outside them, on
  configurations that are not valid and the valid frame after them. The
  case generator's windowed-sinc tables (``model/filters.py``) are centred
  half a sample off at 5 and 7 taps, which changes no check, since the
  model takes the tables as they are.
- The block does not depend on the source holding valid until a transfer,
  and the bench source always holds it.
- src_ready after a core reset is not checked beyond the normal flow, since
  it falls only by backpressure.
- The clocks run at one ratio per level: at 900 MHz src_clk runs at twice
  the clk period plus 2 ps, so the phase drifts, and at 1 GHz at 2.222 ns
  against 1.0 ns. The scan ports are held at 0.
- The seed moves only the phase of src_clk, so the two seeds of test=stalls
  give the encoders the same random ready pattern.
- The rendition port's prefetch buffer is seen only through the ports. Its
  two assertions (no more than two words queued, no read of an empty FIFO)
  hold in every run, and the fill that test=fill measures counts the buffer
  together with the FIFO.

Project faults
--------------

Thirteen faults of the design's own are planted by the sign-off faults check
at each level, each in a copy of the project, and each must fail a check or a
test that passes on the clean copy. The patches and scripts are in
``tests/faults/``. The four bench faults stand at the end of each level's
configuration (``signoff/jimma_scl.toml`` and
``signoff/jimma_scl_1ghz.toml``), each naming that level's run, and the
other nine in ``signoff/jimma_scl_layout.toml``, which both include. The
spare faults are described after the table.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - What it plants
     - What catches it
   * - ready_network_extra_register
     - A fifth register in the ready network, between the port stall
       registers and the mid-die register (``rtl/scl_rate.sv``).
     - bench, test=stalls +seed=1: the RTL assertion stall_bound, "ingress
       FIFO read more than four cycles after a rendition port stall". It
       fired in 8 of the 11 runs that stood before test=fill.
   * - beat_taken_twice
     - The output register of each rendition port loads on a registered
       copy of rendN_ready, so a beat taken at one edge is still presented
       at the next and taken again (``rtl/scl_rend_port.sv``).
     - bench, test=stalls +seed=1 at both levels. At 900 MHz "rend0: valid
       or sample changed before ready (had 0493, now valid 1 0071)". At
       1 GHz the repeated beat itself fails first: "rend0: got data 147 sof
       1 ... expected data 113 sof 0 ... at position 1 of the frame".
   * - barrier_never_falls
     - The ingress stays in its barrier state after all three stages have
       reported their flush (``rtl/scl_ingress.sv``).
     - bench, test=config: watchdog after 178,401 cycles, at beat 1,244 of
       10,536. Every run with a second frame stops this way. The workload
       run has one frame and passes.
   * - rendition_threshold_missing
     - Every rendition FIFO's threshold at its depth, so only a port stall
       stops the source (``rtl/scl_rate.sv``).
     - bench, test=fill: the RTL assertion no_overflow, "rendition FIFO
       written while full", on rend0 in the first frame. The other 11 runs
       pass.
   * - reset_sync_without_ordinary_flops
     - Both reset synchronizers lose their two ordinary flops, so rst comes
       straight from the asynchronously cleared stage
       (``rtl/scl_reset_sync.sv``).
     - crossings, unlisted/func: u_src_reset.u_second (src_clk) to
       u_ingress.u_fifo.u_reset_sync.first (clk) has no entry. The entry
       from u_src_reset.fourth also matches nothing.
   * - scan_chain_ends_on_pointer_synchronizer
     - In the final DEF, a first stage of a Gray pointer synchronizer is
       moved from the middle of its chain to its end.
     - ``scripts/check_floorplan.py``: "chain 5 ends on the synchronizer first
       stage u_ingress.u_fifo.u_write_pointer_sync.first[2]".
   * - scan_chain_ends_on_reset_synchronizer
     - As above, with the first stage of the ingress FIFO's read-side reset
       synchronizer.
     - ``scripts/check_floorplan.py``: "chain 6 ends on the synchronizer first
       stage u_ingress.u_fifo.u_reset_sync.first".
   * - scan_chain_across_two_clocks
     - In the final DEF, one clk flop is taken out of chain 0 and put into the
       src_clk chain.
     - ``scripts/check_floorplan.py``: "chain 29 spans clocks ['clk',
       'src_clk']".
   * - abstract_obstructs_reserved_stripe
     - A copy of the committed LEF abstract with one M7 obstruction across a
       reserved stripe (``tests/faults/abstract_fault.py``).
     - ``scripts/check_floorplan.py``: "OBS across a stripe at x 0.952 to
       2.088 um".
   * - abstract_shape_on_implant
     - A copy of the committed abstract with one obstruction on RVTN.
     - ``scripts/check_floorplan.py``: "on non-routing layer RVTN".
   * - word_in_time_unconditional
     - The vertical filter's assertion word_in_time as release 1.4 had it,
       without its exemption after a crowded row start
       (``rtl/scl_vfilter.sv``).
     - ``make taps4-sim``, test=cut_rows at 4 taps: "line-buffer word missing
       when its group reached the filter", in stages 1 and 3.

The crossing search reads only the netlist, so the reset fault needs no
layout. Its build synthesizes the faulty RTL (about 20 s) and writes the
netlist as an unplaced DEF in place of the final one
(``tests/faults/netlist_def.tcl``). Such a netlist has no scan chains, so the
shift mode has 4,580 unlisted crossings of its own, on the clean RTL too, and
the entry judges the functional mode's item alone. On the clean synthesized
netlist every functional item passes. Note that the search sees the fault
only where the source reset crosses into the clk domain. The core reset's
synchronizer drives registers of its own clock, so taking its ordinary flops
away makes no crossing there. The 11 bench runs of that time passed with
the fault, because a simulation without delays can't show the race that
those flops prevent.

``tests/faults/spare_fault.py`` makes two faults for the spare check of
release 1.4 in the final DEF. One moves the A input of the design gate
nearest a band cluster onto the output of that cluster's first spare
inverter, which the check's outputs item must catch. The other deletes the
middle band cluster with its tie net, which its grid item must catch.

The scan faults come from ``tests/faults/scan_chain_fault.py``, which moves
three pin connections in the NETS section of the DEF. Every scan flop stays
in a chain, and every chain stays under 500 flops, so only the intended rule
fails.

The check's rule for a chain's last flop used to follow its D pin through
buffers and inverters only, and passed a chain that ends on the reset
synchronizer, whose input comes through the reset bypass gate. It now takes
a flop as a first stage when every register in the logic cone of its D pin
is of another clock. On the final layout that marks exactly the eleven first
stages: five bits of each Gray pointer and the reset.

The record run was ``signoff run signoff/jimma_scl.toml --only faults --out
build/h_stall/so-faults`` on 2026-12-20, at commit aee6fcf with the fill run
and its fault added and the layout then in ``build/pnr``. It printed PASS for
the faults check, 7 of 7 items, in 324 s on a loaded machine.
The two abstract faults came with release 1.1; run 15 caught all nine
(faults, 9 of 9 items, 219 s). Run 19 caught all ten faults of release 1.2
at each level (faults, 10 of 10 items, 191 s at each), beat_taken_twice
among them. The failures of beat_taken_twice quoted above were seen in the
simulator, on a patched copy of the RTL.

Before test=fill no run depended on the thresholds. With every threshold
raised to its FIFO's depth all 11 earlier runs still passed, and their
fullest FIFOs held 27, 25 and 20 entries (of 54, 88 and 122 then). In
test=fill a paced encoder drains one sample in two while samples arrive at
the source rate, so without a threshold rend0's FIFO overflows within its
first output row. Through the ports the run reaches the fills below.

On release 1.1's RTL an edited copy of the testbench that read the FIFO
counts inside the design saw the same figures as the highest of the whole
run. Since release 1.2 the burst that the bench counts also holds the words
in the port's prefetch buffer. The same copy now sees the FIFOs at most at
38, 63 and 90 entries at 900 MHz (38, 65 and 90 at 1 GHz), and the FIFO and
buffer together at the fills below, so the bench's figure can read up to two
above the FIFO's own fill, which errs on the safe side.

.. list-table::
   :header-rows: 1

   * - Rendition
     - Highest fill, 900 MHz
     - Highest fill, 1 GHz
     - Bench bound
     - THRESHOLD + LATENCY + 5
     - DEPTH
   * - 0
     - 40
     - 40
     - 53
     - 54
     - 55
   * - 1
     - 65
     - 67
     - 87
     - 89
     - 90
   * - 2
     - 92
     - 92
     - 121
     - 124
     - 125

The bench's bounds are constants of the testbench, set from release 1.1's
FIFOs (LATENCY of 40, 74 and 108), and did not change with the deeper
FIFOs. The specification's bound is now higher by 1, 2 and 3, so the bench's
is the tighter one. The hold points were chosen on release 1.1's RTL by
trying offsets across the first two output rows and keeping the one with the
highest fill for each rendition, and were not chosen again for release 1.2.
The fills stay 13, 22 and 29 below the bench's bounds at 900 MHz, and 13, 20
and 29 at 1 GHz. The bound allows for LATENCY + 5 writes above the
threshold, with LATENCY taken from a row's last samples behind the longest
tail of every stage plus two edges, and a steady row at step 1.0 has fewer
samples in flight than that.

A threshold one entry too high (THRESHOLD + 1 on rend0, the rendition nearest
its bound) has no entry, because no run catches it. It would overfill only
if LATENCY + 5 writes came right after the crossing, and the data flow can't
produce that at the rendition's rate. With the fault, test=fill still passes,
and rend0's highest fill stays at 40, 13 below the bench's bound. The bench's
bound check was seen to fail on the clean RTL with rend0's bound set to 39 in
an edited copy of the testbench ("FIFO held 40 samples at the release of a
hold, above its bound of 39"). Both were repeated on release 1.2's RTL in the
simulator, the fault at both grades, with the same outcome.

The four-cycle bound rests on the RTL assertion alone. On the RTL before
test=fill, with assertions off, the extra register above passed all 11 runs,
and the bench's own count of beats taken during a stall reached 15 of its 16
with and without it, because the ingress FIFO fills before the extra read
matters.
