Vaslui-SCL interface
====================

This manual gives every port and register of the two levels, ``vaslui`` and
``vaslui_slice``, with the outcome wherever two requests can meet on one
address or resource. The arithmetic and the frame rules that decide the
pixel values are in the specification (Vaslui-SCL specification).

All times are in cycles of ``clk`` (943 ps) unless ``tck`` is named. Every
stream uses the usual valid/ready rule: a beat moves on a rising edge at
which valid and ready are both high, and a source that has raised valid
keeps it and its data unchanged until that edge.

Top level ports
---------------

Every port is registered next to its pin. ``in_ready`` and ``out_valid`` are
flop outputs behind two-entry skid buffers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``; both edges pass a
       two-stage synchronizer (see Resets)
   * - ``in_valid``
     - in
     - 1
     - front-end beat valid
   * - ``in_ready``
     - out
     - 1
     - block accepts a beat
   * - ``in_type``
     - in
     - 2
     - beat type (table below)
   * - ``in_data``
     - in
     - 20
     - pixel pair (left pixel in bits 9:0) or packet word
   * - ``out_valid``
     - out
     - 1
     - write-back beat valid
   * - ``out_ready``
     - in
     - 1
     - write-back engine accepts a beat
   * - ``out_data``
     - out
     - 80
     - two quads of one stripe (see Output beats)
   * - ``out_sof``
     - out
     - 1
     - first beat of a frame
   * - ``out_eol``
     - out
     - 1
     - last beat of an output line pair
   * - ``tck``
     - in
     - 1
     - test clock, 100 MHz, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - in
     - 1
     - test access port inputs, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - test data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - test access port reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - static; 1 selects ``tck`` as the core clock for scan
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, chain n through ``u_slice``\ n
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Input beat types
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``in_type``
     - Beat
     - ``in_data``
   * - 0
     - pixel pair
     - bits 9:0 left pixel (even column), bits 19:10 right pixel
   * - 1
     - frame start
     - ignored
   * - 2
     - packet header
     - bits 19:16 packet kind, bits 15:0 number of payload words
   * - 3
     - packet payload
     - bits 15:0 payload, bits 19:16 ignored

Packets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Packet
     - Payload words
   * - 1
     - geometry
     - 2: width, height
   * - 2
     - hash thresholds
     - 6: S0, S1, S2 (16 bits each), K0, K1, K2 (bits 7:0)
   * - 3
     - filter load
     - 1 + n x W: start filter index (bits 8:0), then n filters of
       W = ceil(TAPS/2) words
   * - other
     - none
     - discarded, error bit 0

Word j of a filter carries tap 2j in bits 7:0 and tap 2j+1 in bits 15:8, each
a signed two's-complement byte. A byte beyond tap TAPS-1 is ignored. Filter
index f = 4 x bucket + phase. Filters are written to indices f, f+1, ... modulo
512, each when its last word arrives.

Output beats
~~~~~~~~~~~~

``out_data`` bits 39:0 hold the quad of the even input column of the pair and
bits 79:40 the quad of the odd one, both of one stripe. In a quad, bits 9:0
are phase 0 (output row 2r, column 2c), 19:10 phase 1 (2r, 2c+1), 29:20
phase 2 (2r+1, 2c) and 39:30 phase 3 (2r+1, 2c+1). Beats of one input row
come in the order of the specification's Output order section.

From release 1.3 every pixel of ``out_data`` (and of the slice's
``quad_data``) lies in 4 to 1019, and codes 0 to 3 and 1020 to 1023 are never
sent. Release 1.2 sends 0 to 1023. The specification's Reserved output codes
section gives the clamp.

Slice level ports
-----------------

The slice is placed eight times. Every port is driven and captured by a flop
on both sides. ``rst_n`` of the slice is the top's pipelined synchronous
reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock; in shift mode the top's clock mux passes ``tck``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1
     - line-buffer write stream handshake
   * - ``pix_slot``
     - in
     - 3
     - line slot 0 to 5 to write
   * - ``pix_col``
     - in
     - 9
     - local column of the first pixel of the beat (even)
   * - ``pix_wide``
     - in
     - 1
     - the beat carries four columns (image edges), each in its own bank
   * - ``pix_data``
     - in
     - 40
     - pixels of columns ``pix_col`` upwards, 10 bits each, lowest column
       in bits 9:0; bits 39:20 are ignored unless ``pix_wide``
   * - ``row_valid``
     - in
     - 1
     - row command
   * - ``row_slots``
     - in
     - 15
     - slots of window rows -2 to +2, three bits each, row -2 in bits 2:0
   * - ``row_count``
     - in
     - 9
     - windows in the row, the stripe width, 8 to 480, even
   * - ``row_first``
     - in
     - 1
     - first row of a frame
   * - ``row_taken``
     - out
     - 1
     - pulse: the slice took its pending row command and can hold another
   * - ``row_done``
     - out
     - 1
     - pulse: the last window of a row was issued, high in the same cycle
       as the line-buffer read that issues it
   * - ``quad_valid``
     - out
     - 1
     - a quad leaves the slice
   * - ``quad_data``
     - out
     - 40
     - quad, layout as in Output beats
   * - ``quad_sof``
     - out
     - 1
     - first quad of the first row of a frame
   * - ``quad_eol``
     - out
     - 1
     - last quad of a row
   * - ``quad_free``
     - in
     - 1
     - pulse: two places of this slice's output FIFO were freed
   * - ``cfg_valid``
     - in
     - 1
     - configuration write
   * - ``cfg_sel``
     - in
     - 2
     - 0 filter lane word, 1 strength thresholds, 2 coherence thresholds
   * - ``cfg_addr``
     - in
     - 11
     - filter index in bits 10:2, lane 0 to 2 in bits 1:0
   * - ``cfg_data``
     - in
     - 64
     - lane word; {S2, S1, S0} in bits 47:0; {K2, K1, K0} in bits 23:0
   * - ``hold``
     - in
     - 1
     - no window is issued while high, but a pending row is still taken
   * - ``flush``
     - in
     - 1
     - pulse: return the row, window and credit state to its reset value
       and drop the pixel beats accepted but not yet written
   * - ``idle``
     - out
     - 1
     - no window in flight and, unless ``hold`` is high, no row pending or
       active, and not defined while the slice's own BIST runs
   * - ``bist_start``
     - in
     - 1
     - pulse: run March C- on the slice's ten macros
   * - ``bist_done``
     - out
     - 1
     - the last run has ended; cleared by ``rst_n``, and by ``bist_start``
       within three cycles
   * - ``bist_fail``
     - out
     - 10
     - failing macros of the last run, bit m for macro m; cleared by
       ``rst_n``, and by ``bist_start`` within three cycles
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - the slice's scan chain

Macro numbers m: 0 to 3 are the line-buffer banks 0 to 3 (``u_lb0`` to
``u_lb3``), and 4 + 3g + k is the filter RAM of group g and lane k
(``u_coef_g``\ g\ ``_l``\ k).

Slice command rules
~~~~~~~~~~~~~~~~~~~

- The top sends a row command only while it holds the slice's row credit.
  There is one credit, returned by ``row_taken``.
- The top sends the frame's two threshold writes before that frame's
  ``row_first`` command. The slice copies them when it takes that row, at
  its ``row_taken``, and applies the copy from the row's first window, so
  windows still in flight keep the old thresholds and a later write cannot
  reach them.
- A slice takes the pending row and pulses ``row_taken`` in the same cycle
  as the active row's ``row_done``, or at once when no row is active. It
  does so while ``hold`` is high too. The row's first read comes two cycles
  after ``row_taken`` at the earliest, and not while ``hold`` is high.
- A window is issued only while the slice holds an output credit. The slice
  starts with 16, spends one a window and gets two back with each
  ``quad_free``. Each quad therefore finds a free FIFO place in ``out_pack``
  and never waits inside the slice.
- A window's reads of its newest line wait until that column of that slot is
  written, if the slot is the one being written.
- ``flush`` and ``bist_start`` are given only while ``hold`` and ``idle``
  are high.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine with a four-bit instruction
register, reset to IDCODE in Test-Logic-Reset. Every register shifts least
significant bit first. Unknown codes select BYPASS. Test-Logic-Reset reached
through ``tms`` keeps the BIST request bit, done and fail. Of the TAP's two
resets, only ``trst_n`` clears them.

.. list-table::
   :header-rows: 1

   * - IR
     - Register
     - Bits
     - Capture, update
   * - 0001
     - IDCODE
     - 32
     - captures 0x15C1A001
   * - 0010
     - BIST_CTRL
     - 1
     - captures the request bit; Update-DR sets it from the shifted value.
       A rise from 0 to 1 starts BIST
   * - 0011
     - BIST_STATUS
     - 81
     - bit 0 done, bit 1 + 10s + m fail of macro m of slice s; read only
   * - 0100
     - ERROR_STATUS
     - 7
     - sticky error flags (table below); read only
   * - 1111
     - BYPASS
     - 1
     - captures 0

Error flags, set in the ``clk`` domain and cleared only by ``rst_n``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
   * - 0
     - packet of an unknown kind
   * - 1
     - geometry or threshold packet whose length is not 2 or 6, or filter
       load whose payload is not 1 + n x W words. A geometry or threshold
       packet of the wrong length is skipped unread and sets no bit 3. A
       filter load is judged when its counted words end, and one cut short
       by another beat sets bit 2 only
   * - 2
     - payload word outside a packet, or a packet cut short by another beat
   * - 3
     - geometry outside the supported range
   * - 4
     - filter load inside a frame (discarded)
   * - 5
     - pixel pair outside a frame
   * - 6
     - frame start before the current frame's last line (frame cut short)

Registers
---------

All configuration is carried in packets; the block has no bus-mapped
registers. Values after ``rst_n``:

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Range
     - Takes effect
   * - width
     - 3840
     - 64 to 3840, a multiple of 16
     - at the next frame start
   * - height
     - 2160
     - 1 to 4095
     - at the next frame start
   * - S0, S1, S2
     - 0x0100, 0x1000, 0x8000
     - 0 to 65535
     - at the first row of the next frame, in each slice
   * - K0, K1, K2
     - 64, 128, 192
     - 0 to 255
     - at the first row of the next frame, in each slice
   * - filters
     - unchanged by ``rst_n``, except that a filter load cut by ``rst_n``
       leaves the filter being written undefined; unknown at power-up
     - 512 x TAPS bytes
     - when written

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - line-buffer write and read of the same word in one cycle
     - the write is held one cycle and the read takes the old word; the
       write stream is stalled for that cycle
   * - reads of a line still being written
     - each read waits until its column is written
   * - writing a slot whose line an unfinished row still needs
     - the whole line is held at the input until every slice has issued
       the last window of the last row that reads the old line
   * - filter write against filter read
     - cannot meet: a filter load waits, with ``in_ready`` low, until every
       slice is idle, and the slices start no row while the load is
       written
   * - filter load inside a frame
     - discarded, error bit 4; the frame goes on with the old filters
   * - threshold or geometry packet during a frame
     - shadowed; used from the next frame on. Of two packets before one
       frame start, the later wins
   * - frame start before the last line of the current frame
     - a partial line is completed with copies of its last pixel, and the
       frame ends with the lines begun as its height; error bit 6
   * - BIST start during traffic
     - ``in_ready`` falls on the fourth or fifth rising edge of ``clk`` after
       the ``tck`` edge that ends Update-DR. No further window is issued,
       windows in flight leave and a beat already offered on ``out_valid``
       completes. The beats held at the input are cleared and the rest of
       the frame is abandoned, then the March runs
   * - beat still offered on ``in_valid`` when BIST starts
     - taken after the run, outside any frame or packet, so a pixel pair
       sets error bit 5 and a payload word bit 2
   * - pixel pairs after BIST
     - discarded until the next frame start, error bit 5
   * - two BIST starts
     - a start written while BIST runs is taken by the running March. The
       TAP clears done and fail, and done rises with that March's result
       when it ends. A new run needs the request bit written 0 and then 1
       after the run has ended
   * - status read during BIST
     - done reads 0 until the run ends; fail is valid only with done
   * - ``tck`` stopped during a BIST run
     - the run goes on, and done reads 1 once ``tck`` runs again
   * - ``rst_n`` during a status read or a BIST run
     - done and fail keep their values; a run cut short by ``rst_n`` never
       sets done
   * - BIST start written while ``rst_n`` is low
     - a start whose Update-DR ends at least 4 cycles of ``clk`` after
       ``rst_n`` falls runs once the reset has ended, and done reads 0
       until that run ends. So does a start written as 0 and then 1 in a
       reset that cut a run short. A start whose Update-DR ends earlier may
       be taken before the reset acts, and is then a run that the reset
       cuts, which never sets done and needs 0 and then 1 written again
       after the reset. A request left at 1 over a reset starts nothing
   * - ``trst_n``
     - clears the request bit, done and fail. A BIST run in progress
       finishes in the ``clk`` domain and sets done only if a new start is
       written before it ends, as for two BIST starts
   * - ``rst_n`` during traffic
     - beats accepted before the reset takes effect are lost; ``in_ready``
       and ``out_valid`` are low from the cycle in which the logic behind
       them enters reset until it leaves
