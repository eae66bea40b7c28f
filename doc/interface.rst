jimma_scl interface
===================

jimma_scl takes one 4:2:0 video stream at up to 3840 x 2160 from the decoder
and sends three downscaled renditions to three encoders. This page specifies
what is seen at the ports, fully enough to write a testbench from. The
arithmetic of the filters is given once here and implemented bit for bit by
the reference model (``model/scl_model.py``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     - \-
     - core clock, 900 MHz or 1 GHz (speed grade)
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - src_clk
     - in
     - 1
     - \-
     - decoder-side clock, 450 MHz, asynchronous to clk
   * - src_rst_n
     - in
     - 1
     - async
     - source-side reset, active low
   * - src_valid
     - in
     - 1
     - src_clk
     - a beat is offered
   * - src_ready
     - out
     - 1
     - src_clk
     - the beat is taken on this edge
   * - src_data
     - in
     - 20
     - src_clk
     - two samples, first in [9:0], second in [19:10]
   * - src_sof, src_eol, src_eof, src_chroma, src_cfg
     - in
     - 1 each
     - src_clk
     - beat flags
   * - rendN_valid (N = 0, 1, 2)
     - out
     - 1
     - clk
     - a sample is offered
   * - rendN_ready
     - in
     - 1
     - clk
     - the encoder takes the sample on this edge
   * - rendN_data
     - out
     - 10
     - clk
     - one sample
   * - rendN_sof, rendN_eol, rendN_eof, rendN_chroma
     - out
     - 1 each
     - clk
     - sample flags
   * - scan_en, test_mode
     - in
     - 1 each
     - \-
     - held at 0 in functional operation
   * - scan_in
     - in
     - SCAN_CHAINS
     - \-
     - scan chain inputs (unused in the RTL)
   * - scan_out
     - out
     - SCAN_CHAINS
     - \-
     - scan chain outputs (0 in the RTL, driven after scan insertion)

A transfer happens on a rising edge at which valid and ready are both 1.
Once a rendition port raises valid, it holds valid, data and flags until the
transfer, unless the core enters reset. The source is expected to do the
same, but the block does not depend on it.
Rendition 0 is the 1440p output of stage 1, rendition 1 the 1080p output of
stage 2 and rendition 2 the 720p output of stage 3. SCAN_CHAINS is 30.

Source stream
-------------

A beat carries two 10-bit samples. A luma line is a run of (Y[2i], Y[2i+1])
beats, and a chroma line is a run of (Cb[i], Cr[i]) beats, so both kinds of
line carry as many samples as the frame is wide. The source sends lines in
the order Y, Y, C for each pair of luma lines, but the block does not depend
on that order.

.. list-table::
   :header-rows: 1

   * - Flag
     - Meaning
   * - src_sof
     - first beat of a frame (it also starts the frame's first line)
   * - src_eol
     - last beat of a line
   * - src_eof
     - last beat of a frame (it also ends the last line)
   * - src_chroma
     - the beat belongs to a chroma line; read from the first beat of each
       line
   * - src_cfg
     - the beat is a configuration word; the other flags are ignored

The source is never asked to keep a beat waiting for more than the ready
network, the frame barrier and the sixteen idle cycles after each line need.
src_valid may fall and rise at any time.

Configuration packet
--------------------

A packet is a run of consecutive beats with src_cfg set, and each beat
carries one 20-bit word in src_data. It is sent ahead of the frames that it
applies to. With H_TAPS = 8 taps in the horizontal filter, a packet is exactly
L = 1 + 3 x (25 + 4 x H_TAPS) = 172 words long: a header word, then one block
of 57 words for each rendition in order 0, 1, 2. Bits not named below are
ignored.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [11:0]
     - src_width: luma samples per source line
   * - b + 0
     - [0]
     - enable
   * - b + 1
     - [11:0]
     - out_width: samples per output row
   * - b + 2
     - [11:0]
     - out_height: luma rows per output frame
   * - b + 3
     - [17:0]
     - h_step: horizontal step, 2 integer and 16 fraction bits
   * - b + 4
     - [17:0]
     - v_step: vertical step, same format
   * - b + 5
     - [17:0]
     - h_phase_luma: horizontal position of the first luma output
   * - b + 6
     - [17:0]
     - h_phase_chroma: horizontal position of the first chroma output pair
   * - b + 7
     - [17:0]
     - v_phase_luma: vertical position of the first luma output row
   * - b + 8
     - [17:0]
     - v_phase_chroma: vertical position of the first chroma output row
   * - b + 9 + m, m = 0 .. 4 x H_TAPS - 1
     - [9:0], [19:10]
     - horizontal table, coefficients 2m and 2m + 1
   * - b + 9 + 4 x H_TAPS + m, m = 0 .. 15
     - [9:0], [19:10]
     - vertical table, coefficients 2m and 2m + 1

The block of rendition N starts at b = 1 + (25 + 4 x H_TAPS) N, which is
1 + 57 N at 8 taps. Coefficient number n of the horizontal table is tap
k = n mod H_TAPS of set q = n div H_TAPS (q = 0 .. 7), and coefficient n of
the vertical table is tap k = n mod 4 of set q = n div 4. A coefficient is a
signed 10-bit two's-complement number in which 256 is unity gain.

Fields are taken as follows before use. These are the only adjustments, and
the model applies the same ones.

.. list-table::
   :header-rows: 1

   * - Field
     - Rule
   * - src_width
     - min(field, 3840) with bits [1:0] cleared
   * - out_width
     - min(field, W_max) with bits [1:0] cleared; W_max is 2560, 1920 and
       1280 for renditions 0, 1 and 2
   * - out_height
     - field with bit [0] cleared
   * - h_step, v_step
     - a field below 0x10000 (1.0) is taken as 0x10000

The input width of stage 1 is src_width, and the input width of stages 2 and
3 is the previous stage's out_width.

A configuration is called valid when src_width is at least 8, every out_width
and out_height is at least 4 and 2, and in each stage the last output position
of a row lies inside the input row, for luma and for chroma: h_phase +
(n_out - 1) x h_step < n_in x 65536, where n_out and n_in count samples on
luma rows and Cb/Cr pairs on chroma rows. The outputs below are specified for
valid configurations. With any other configuration the sample values (which
still lie within 4 .. 1019), row lengths and flags at the ports are not
specified, but the frame barrier still falls after every frame, no line buffer
is addressed outside its range, and the block goes on working once a valid
packet arrives.

Packet commit rule
~~~~~~~~~~~~~~~~~~

The parser counts the words of a packet from 0.

- Word 0 clears every rendition enable at once, and marks the
  configuration incomplete.
- Each word with count below L is written into its register. Tables and
  geometry are written in place, and there is one copy of each.
- When the count reaches exactly L, the enables of the packet are applied and
  the configuration is marked complete.
- A word beyond L (a long packet) clears every enable again and marks the
  configuration incomplete.
- A beat without src_cfg, src_rst_n and rst_n each set the count back to 0.
  A packet that was cut or short therefore leaves every rendition disabled and
  the configuration incomplete.

Two packets with no other beat between them count as one long packet, so they
leave every rendition disabled. After rst_n in the middle of a packet, the
words that are still to come count from 0 as a packet of their own, which is
short and commits nothing.

While the configuration is incomplete, every beat without src_cfg is read and
dropped, so whole frames are discarded and nothing reaches the stages. A
packet is only read while no frame is in progress at the ingress, so it never
changes a frame that has started. A complete packet takes effect with the
next frame (its sof).

Frames at the ingress
---------------------

The ingress reads beats in order and works in one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - Beat at the head
     - Action
   * - idle
     - cfg
     - read it into the parser
   * - idle
     - sof, configuration complete
     - start a frame with this beat
   * - idle
     - any other
     - read and drop it
   * - in frame
     - not sof, not cfg
     - read it as part of the current line; eol ends the line, eof ends the
       line and the frame
   * - in frame
     - sof or cfg
     - end the frame as if eof had come with the previous beat; the beat
       stays at the head
   * - barrier
     - any
     - nothing is read

When a frame ends, the ingress enters the barrier state and reads nothing
until all three stages have finished the frame, including their bottom-edge
flushes. It then returns to idle. The barrier acts on the read decision
itself, so the beat after eof is never read before the barrier has fallen.

Each line that reaches stage 1 has exactly src_width samples. A longer line is
cut after src_width samples and the rest of its beats are dropped. A shorter
line is padded at its end with copies of its last sample (luma) or of its last
Cb, Cr pair (chroma). Extra and missing lines in a frame are passed on as they
are: the stages handle them.

Filter arithmetic
-----------------

Each stage scales one frame: a horizontal filter on each row, then a vertical
filter over the rows. Both use 16 phases held as 8 mirror-symmetric pairs,
following the mirror symmetric filter pairs of Lin, Chen and Jou, "Design
techniques for high-speed multirate multistage FIR digital filters", section
3.3. Phase p (0 to 15) uses stored set p for p < 8, and for p >= 8 stored set
15 - p with its taps reversed:

.. code-block:: text

   coef(p, k) = T[p][k]                  for p < 8
   coef(p, k) = T[15 - p][TAPS - 1 - k]  for p >= 8

Horizontal filter. A row has n_in input values s[0 .. n_in - 1] per
component. On a luma row these are the samples. On a chroma row the Cb values
and the Cr values are filtered separately, over n_in = width / 2 pairs, and
output pair j gives Cb'[j] and Cr'[j] from the same position. Output j has

.. code-block:: text

   pos   = phase + j * step             (phase is h_phase_luma or h_phase_chroma)
   i     = pos >> 16
   p     = (pos >> 12) & 15
   acc   = sum over k = 0 .. TAPS-1 of coef(p, k) * s[clamp(i - TAPS/2 + 1 + k, 0, n_in - 1)]
   out   = clamp((acc + 128) >> 8, 0, 1023)

with TAPS = H_TAPS, TAPS/2 rounded up, an arithmetic shift, and the sum at
full width. A luma row gives out_width samples, and a chroma row gives
out_width / 2 pairs, sent as Cb'[0], Cr'[0], Cb'[1], Cr'[1] and so on.

Vertical filter. Luma and chroma rows are filtered as two separate planes.
Let R[0 .. n_rows - 1] be the horizontally filtered rows of one plane in the
order they arrived in the frame. Output row r has

.. code-block:: text

   pos   = phase + r * v_step           (phase is v_phase_luma or v_phase_chroma)
   i     = pos >> 16
   p     = (pos >> 12) & 15
   acc   = sum over k = 0 .. 3 of coef(p, k) * R[clamp(i - 1 + k, 0, n_rows - 1)][c]
   out   = clamp((acc + 128) >> 8, 4, 1019)

for every column c, with TAPS = 4 in coef. The luma plane gives out_height
rows and the chroma plane out_height / 2 rows. A plane that received no row in
the frame gives no rows. Rows missing at the bottom of a frame are therefore
replaced by the last row that arrived, and rows beyond the ones needed are
read and have no effect.

The vertical filter's output is what a stage sends to its rendition and to
the next stage, so from release 1.3 on every rendition sample, luma and
chroma alike, lies within 4 .. 1019. The renditions also feed the monitor
outputs, whose serial digital interface reserves codes 0 to 3 and 1020 to
1023 for timing references (ITU-R BT.1120, Digital interfaces for HDTV
studio signals, the data format section). Releases up to 1.2 clamp to
0 .. 1023 here. ``model/scl_model.py`` has the bounds 4 and 1019 from
release 1.4, while release 1.3 applied them to a patched copy of the model.

Rendition streams
-----------------

A rendition carries one sample per transfer. Flags:

.. list-table::
   :header-rows: 1

   * - Flag
     - Meaning
   * - rendN_sof
     - first sample of the frame at this rendition
   * - rendN_eol
     - last sample of a row
   * - rendN_eof
     - last sample of the frame at this rendition
   * - rendN_chroma
     - every sample of a chroma row

Row order. Rows leave a stage in the order in which they are completed, so a
rendition is not in the source's Y, Y, C order. A stage completes luma output
row r when it receives luma input row i + 2 (i as in the vertical filter), and
chroma output row r when it receives chroma input row i + 2 of the chroma
plane. Rows whose input row i + 2 never arrives are completed after the last
input row of the frame, luma rows first and then chroma rows, in row order.
Stages 2 and 3 receive the rows of the previous stage in that stage's order.
For example, stage 1 scaling 2160 rows to 1440 (step 1.5) with both vertical
phases 0 sends Y'0 Y'1 Y'2 C'0 Y'3 C'1 Y'4 Y'5 and so on. Y'2 needs luma row 5
and C'0 needs chroma row 2, which arrives right after luma row 5.

A rendition that is enabled for a frame receives every sample that its stage
makes in that frame. A disabled rendition receives nothing, and its stage
still scales the frame for the stages after it. An encoder always receives
the rest of a frame that it has started, with its eof, whatever a later
packet sets.

Flow control
------------

The scaling stages never stop inside a frame. The only point of backpressure
is the reading of the ingress FIFO. A rendition port with valid 1 and ready 0
is a stall, and so is a rendition FIFO filled to its threshold. A stall at any
rendition port stops the reading of the ingress FIFO within four clk cycles:
if rendN_valid is 1 and rendN_ready is 0 at a rising edge E, no beat is read
from the ingress FIFO at edges E + 4 onwards for as long as the stall lasts.
A stall also pauses the stages' bottom-edge flushes. The ingress FIFO holds
16 beats, so once reads have stopped, src_ready falls after at most 16 more
beats. A port with ready 0 and
nothing to send is not a stall, so an encoder may wait for valid before it
raises ready.

Every rendition port always drains what its FIFO holds, whatever its enable.

With all renditions enabled and every encoder always ready, the block reads at
least 810 M source samples per second over a 3840 x 2160 frame scaled to
2560 x 1440, 1920 x 1080 and 1280 x 720. That is 0.9 samples per clk cycle at
900 MHz and 0.81 at 1 GHz. The source port (450 MHz, two samples a beat) caps
intake at 0.9 samples per clk cycle at 1 GHz, and the frame barrier brings a
2160p frame to about 0.899, so the bound is stated in samples per second and
not per cycle.

Resets
------

Each reset is asserted asynchronously and released through synchronizers, in
its own domain.

rst_n clears everything behind the ingress FIFO's read port: the stages, the
rendition FIFOs, the ports and the configuration. Every rendition is disabled
and the configuration is incomplete until the next complete packet. A frame
cut by rst_n ends at the renditions without its eof. rst_n does not touch the
ingress FIFO or src_ready. While the core is in reset nothing is read, so the
FIFO fills and src_ready falls by ordinary backpressure.

src_rst_n clears the ingress FIFO and the source port, and the parser's word
count. A packet that it cuts leaves every rendition disabled. A frame in
progress at the ingress is ended as if eof had come after the last beat that
was read, so each enabled rendition still receives a whole frame with its eof,
with the missing rows replaced as described above. The configuration is kept.
The core can still read beats for a few cycles after src_rst_n falls, until
the reset has crossed to it. The beats it has not read by then and those taken
by the port until src_ready falls are lost, at most 24 in all. After a pulse
shorter than about three src_clk periods this can include a beat offered just
after the pulse has ended, because src_ready is a plain register and falls
only once the reset has come through its synchronizer. A source that must not
lose its first beat after a reset waits until it has seen src_ready fall and
rise again.

.. list-table::
   :header-rows: 1

   * - Port
     - In reset from
     - Until
   * - rendN_valid
     - the fifth rising clk edge after rst_n falls (0 from then on)
     - a sample is ready after a complete packet and a frame
   * - src_ready
     - the fifth rising src_clk edge after src_rst_n falls (0 from then on)
     - at most eight src_clk edges after src_rst_n rises, when the FIFO has
       room

No transfer completes at a port while it is in reset. After a reset of at
least three src_clk periods, a beat offered in the first src_clk cycle after
src_rst_n rises is taken as soon as src_ready is 1, exactly once. In test_mode both resets bypass their synchronizers.

Line-buffer port order
----------------------

This is internal, but it is the one place where two requests meet on one
resource, so the order is fixed here. Each line-buffer macro has one port.
The vertical filter reads one word for each group of four output columns and
writes it back shifted by one row. A write has priority. The next group's
word is read ahead into a two-entry word buffer, and a write that meets a
read waits in a write register for the next free cycle, which comes within two
cycles because every group spans at least four. A read of a word that is
waiting in the write register takes the waiting data. At most one access
reaches a macro in any cycle.
