Design review
=============

The plan was reviewed twice before and during the design work, by reading it
against the requirements and working concrete cases through it. Each fault
that was shown with a failing case is listed here with its fix and the test or
run that covers it. Bench runs are named by their plusargs (see
:doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The hold signal included the frame barrier and also paused the flush
       sequencers, so after eof stage 1 never flushed, the barrier never fell
       and src_ready stayed low for good.
     - high
     - stall (port stalls and FIFO thresholds) pauses the flushes and gates
       the ingress read. The barrier gates the ingress read alone.
     - every run with more than one frame; the workload run ends and prints
       its figure
   * - R2
     - An encoder that waits for valid before raising ready held the source
       for good, because ready low counted as a stall.
     - high
     - The port term is rendN_valid and not rendN_ready, registered at the
       port.
     - test=stalls (encoder that raises ready only after valid); the RTL
       assertion of the four-cycle bound
   * - R3
     - The barrier reached the read enable through two ready-network
       registers, so the slot after eof was still read.
     - medium
     - The barrier acts on the read decision itself, seeing eof at the FIFO
       head.
     - RTL assertion (nothing on the configuration bus or into stage 1
       while the barrier is set); test=config (back-to-back frames and
       packets at full source rate)
   * - R4
     - Packet words landed in live registers, so a source reset in mid-packet
       left a mix of old and new configuration.
     - medium
     - Packet commit rule: word 0 clears every enable, enables apply only
       after an exact-length packet, a source reset and any non-cfg beat
       clear the word count.
     - test=packets (short, long and cut packets, each followed by a frame
       that must give no output); test=src_reset (reset in mid-packet)
   * - R5
     - A packet that disabled a rendition lost the tail of a frame held in
       its FIFO behind a stalled encoder.
     - medium
     - Enables take effect at sof, a disabled rendition's FIFO is not
       written, a port always drains its FIFO.
     - test=disable (each rendition disabled behind a long stall; the middle
       one disabled with the last enabled)
   * - R6
     - One accumulator stepped per output sample, so Cb was sampled at twice
       the step on chroma lines.
     - medium
     - The accumulator steps once per Cb/Cr pair and Cr'j uses Cb'j's phase.
     - every run with chroma rows compares bit-exactly with the model
   * - R7
     - Line-buffer reads and writes of neighbouring groups collided on one
       macro.
     - medium
     - Fixed port order: write priority, a two-entry read-ahead buffer, a
       write register, and an assertion of one access per macro per cycle.
     - RTL assertion; test=fullwidth; test=stalls
   * - R8
     - An asynchronous reset path reached src_ready through the FIFO's clear.
     - medium
     - The FIFO and src_ready belong to src_rst_n, src_ready is a plain
       register, and no reset reaches a port asynchronously.
     - test=src_reset and test=core_reset (mid-traffic, short pulses, a
       transfer in the first cycle after release); src_ready timing in the
       func mode sign-off
   * - R9
     - The per-stage timing budget assumed 100 ps of flop overhead and no
       skew.
     - medium
     - A budget of about 820 ps with each term written down; products in
       carry-save form and one carry-propagate add in the adder tree stage.
     - placed timing at SS with scan flops, clock gates, OCV and
       uncertainty (+75 ps, run 3); sign-off setup at SS (+60.8 ps, run 8)
   * - R10
     - Power joins between M6 and M8 put M7 shapes across the tracks kept for
       the top.
     - medium
     - Reserved stripes carry no block shape. M8 straps lie over pairs of M6
       straps and join them through M7 only in the unreserved two thirds.
     - the floorplan check (no shape on a reserved M7 stripe: 0 of 14,152
       M7 shapes on the final layout), which also fails on an M7
       obstruction of the committed abstract over a stripe
   * - R11
     - The macros' early clock lead shrank at the fast corner, below their
       50 ps hold time.
     - low
     - Macros flipped so that clock and control pins face the logic band;
       lead of at least 45 ps at FF, checked at both corners.
     - the clock tree stage, which measures the lead at SS and FF and stops
       below 45 ps at FF (69.5 ps or more at FF, 131.8 ps or more at SS in run
       10); sign-off hold at FF (+10.6 ps, run 11)
   * - R12
     - Rendition rows are not in the source's Y, Y, C order, so an encoder
       built for that order pairs them wrongly.
     - low
     - Completion order is the specified order, flagged by chroma, with the
       rule in the interface specification.
     - every run compares the row order with the model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset that falls just before a clock edge reaches ordinary flops
       straight from the asynchronous synchronizer, so some bits of a
       register see it and others don't. The ingress read pointer could jump.
     - medium
     - Each reset synchronizer is followed by two ordinary flops, and all
       synchronous resets, read gating and gate enables come from their
       output.
     - sign-off crossings check (reset scheme); test=core_reset and
       test=src_reset
   * - S2
     - A frame that followed a core reset without a new packet entered the
       stages with zero geometry, no stage reported its flush, and the
       barrier stayed set.
     - high
     - While no complete packet is committed, the ingress drops every beat
       that is not a configuration word, so whole frames are discarded and
       the barrier is never set.
     - test=core_reset (a frame with no packet after the reset, then a packet
       and a frame that must match the model)
