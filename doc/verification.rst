Verification
============

jimma_scl is verified at its ports by one self-checking testbench
(``tb/jimma_scl_tb.sv``) against a reference model written from the interface
specification (``model/scl_model.py``). The model turns a sequence of source
beats and resets into the exact sample stream of each rendition. A generator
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
       of each rendition, then events (source reset, core reset, encoder stall)
   * - NAME.rendN.hex
     - the expected stream of rendition N: a header per frame with its number
       of candidates, the candidate frames (each ends at its eof sample),
       segment marks at each core reset, and an end mark

The vectors are made again with ``python3 tests/cases/make_cases.py``, which
takes about 10 s, and together they take 9.4 MB. Every run uses small frames
except the workload and the full-width run.

Test plan
---------

A run is selected with ``+test=NAME`` and ``+seed=N``. The seed only changes
the random encoder behaviour, since the expected streams do not depend on
timing.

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
       frame to its last eof, and fails below 0.9.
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
       gaps, and a second packet with odd ratios and phases. Checks that the
       source port takes no more than 64 beats during one rendition stall.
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
       packet starts in the first src_clk cycle after its release.
     - R8
     - S1, S2
   * - test=src_reset
     - src_rst_n alone in mid-frame (a long pulse with the next beat offered
       while in reset, and a pulse shorter than two src_clk periods) and in
       mid-packet, each followed by a beat in the first cycle after release.
       After the mid-packet reset a frame with no packet must give no output.
     - R4, R8
     - S1
   * - test=malformed
     - Long, short, extra and missing lines, a luma-only frame, junk beats
       between frames, sof without eof, a chroma flag that changes inside a
       line, eof in mid-line, a frame of one beat, and a packet inside a frame.
     - R3
     -
   * - test=packets
     - Short, long and cut packets and a partial packet inside a frame, each
       followed by a frame that must give no output, then a good packet and a
       frame that must match. The good packet carries random sof, eol, eof and
       chroma flags, which must be ignored.
     - R4
     -

R9, R10 and R11 are timing and layout findings. They are covered by the
sign-off runs, not by this bench.

What is checked
---------------

Each rendition port is checked by ``tb/scl_rendition_check.sv``, which also
plays the encoder:

- every transfer against the expected stream, data and the four flags, in
  order, with no missing or extra sample;
- valid and the sample held from a cycle with valid 1 and ready 0 until the
  transfer, outside a reset;
- no valid, data or flag unknown while valid is 1 (in a four-state simulator);
- no transfer from the fifth clk edge after rst_n falls, and valid 0 from the
  sixth edge while rst_n is low.

At the source port the bench checks that no beat is taken from the fifth
src_clk edge after src_rst_n falls while it is low, that src_ready is 0 from
the sixth, and that src_ready is back by the ninth edge after the release.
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
  one of them exactly, including its eof.

What is not checked
-------------------

- The four-cycle bound between a port stall and the last FIFO read is not
  visible at the ports. The RTL asserts it, and the bench only bounds the
  beats taken during a stall (64).
- Output under an invalid configuration is not specified, and no run uses
  one.
- src_ready after a core reset is not checked beyond the normal flow, since
  it falls only by backpressure.
- The clocks run at one ratio (src_clk at twice the clk period plus 2 ps, so
  the phase drifts). The scan ports are held at 0.
