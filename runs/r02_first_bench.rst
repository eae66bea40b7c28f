Run 2: first top-level bench on the integrated RTL
==================================================

All ten bench runs failed on the first integrated RTL. Two causes were found.

Every RTL assertion fired at the first clock edge, because the core reset is
unknown in four-state simulation until the synchronizer has been clocked
twice. The assertions now disable themselves while the reset is not a known 0.

The real fault showed on rendition 1:

.. code-block:: text

   BENCH FAIL rend1: got data 770 sof 0 eol 1 eof 0 chroma 1, expected data 804
   sof 0 eol 0 eof 0 chroma 1 at position 2398 of the frame

Stage 2 ended a chroma row early. With eight taps the horizontal filter needs
up to nine cycles after a row's last sample to finish its right-edge tail, but
rows came only eight idle cycles apart, and each stage shortened the gap
further: stage 1 put out rows 8 cycles apart, stage 2 got 8 and gave 5. The
next row's first sample then abandoned the tail.

The fix sets one contract for every stage input and output: at least 16 idle
cycles between rows. The serializer inserts 16 after each line, luma and
chroma rows leave the horizontal filter at the same offset, and the vertical
filter keeps 16 idle cycles before a released row-end sample and between flush
rows. The cost is 16 cycles per source line, which the workload figure below
includes.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Bench runs passing (four-state simulator and Verilator)
     - 0 of 10
     - 11 of 11
   * - source_samples_per_cycle (960 x 540 frame)
     - not reached
     - 0.9797

The sign-off bench check then passed (15 of 15 items) on commit 06d4f09.
