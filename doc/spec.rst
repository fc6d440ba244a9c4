Vaslui-SCL specification
========================

Vaslui-SCL doubles the width and height of a 10-bit luma image with learned
filters. Each input pixel is classified by the structure tensor of its 5x5
neighbourhood into one of 128 buckets, and each of its four output pixels
(one 2x2 quad) is made by a filter of ``TAPS`` signed taps chosen by bucket and
output phase. The block runs at 1.06 GHz (943 ps) on ASAP7 and is built
hierarchically: one slice, ``vaslui_slice``, is hardened and placed eight
times, as ``u_slice0`` to ``u_slice7``, beside a spine of top logic in
``vaslui``.

Ports, packet formats, TAP registers and the outcome of requests that meet
are given in the Vaslui-SCL interface manual. This manual gives the function
exactly enough for a bit-exact model, and the plan that the layout follows.
The reference model in ``model/`` follows it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TAPS``
     - 21 (13 to 21 accepted)
     - filter taps; 17 or more keep all six filter RAMs in use
   * - stripes
     - 8
     - one a slice
   * - stripe width ``SW``
     - width / 8, at most 480
     - input columns of a stripe
   * - output credits
     - 16
     - places of each slice's FIFO in ``out_pack``

Frames and lines
----------------

A frame is a frame-start beat followed by ``height`` lines of ``width / 2``
pixel pairs, left to right. Width and height are those in force when the
frame starts (Configuration timing). Columns are numbered 0 to width - 1 and
lines 0 to height - 1. A pixel pair outside a frame is discarded and sets
error bit 5. A frame start before the last pair of the current frame ends
that frame early and sets error bit 6. A partial line is first completed by
the block with copies of its last received pixel, as at the right image edge,
because rows already sent to the slices may read it. The frame's height is
then the number of lines begun. A frame with no line begun makes no output.

Stripes
~~~~~~~

Stripe s (0 to 7) makes the output of columns s x SW to s x SW + SW - 1. Its
line buffer holds local columns j = 0 to SW + 3, which are image columns
s x SW - 2 + j. Columns left of 0 take the value of column 0, and columns
right of width - 1 take that of column width - 1. A pixel pair near a stripe
edge is written to both stripes that need it, in the same cycle. Stripe 0's
first pair is written as four columns (two copies of column 0, then columns
0 and 1), and stripe 7's last pair as four (columns width - 2 and width - 1,
then two copies of column width - 1).

Line slots
~~~~~~~~~~

Each slice keeps six lines of its stripe. Lines are numbered globally from
reset, across frames, and global line g is written to slot g mod 6. The top
holds the first pair of a line at the input until every slice has issued the
last window of every row that reads the line last held in that slot, so a
line never overwrites one still needed.

Line-buffer organization
~~~~~~~~~~~~~~~~~~~~~~~~

Local column j is stored in bank j mod 4 (``u_lb0`` to ``u_lb3``) at address
j div 4. Bits 10t + 9 to 10t of the word hold slot t, for t = 0 to 5. Bits
63:60 are never written. A column is written by a masked write of one slot
and read as a whole word, all six slots at once.

Rows and windows
----------------

Input row r of a frame of height H is filtered from lines r - 2 to r + 2,
each clamped to 0 to H - 1, so rows near the top and bottom edges repeat the
first or last line. The top's row sequencer sends each slice one row command
a row, with the five slots of these lines. Rows are sent in order, starting
with row 0 of the frame, and row r is sent once line min(r + 2, H - 1) has
begun to enter stripe 7, or for a frame cut short once the frame has ended.

A window is the 5x5 neighbourhood of one input pixel. Its taps p(y, x), with
y and x from -2 to 2, are taken from local columns i to i + 4 for window i
(0 to SW - 1) and from the five slots of the row. A slice reads its line
buffer once a window, reading the window's rightmost column (its issue
read). A row starts with five reads of columns 0 to 4, back to back, and the
last of them is window 0's issue read. Window i + 1 is issued no earlier than
four cycles after window i. A window is issued only while the slice holds an
output credit, the slice's ``hold`` is low, and, where the row's newest line
is still being written into its slot, its column has been written. For
window 0 these are checked at the first of the five reads, and the other
four follow without a check, so window 0 can be issued up to four cycles
after the slice has registered ``hold``.

Structure tensor
----------------

All values below are integers. Pixels are unsigned 10-bit.

Gradients, for y and x from -1 to 1:

- gx(y, x) = p(y, x + 1) - p(y, x - 1)
- gy(y, x) = p(y + 1, x) - p(y - 1, x)

Weights w(y, x) are 4 at the centre, 2 at its four edge neighbours and 1 at
the corners (sum 16). The tensor terms are

- A = sum of w x gx^2, 0 to 16,744,464 (24 bits)
- B = sum of w x gx x gy, signed (25 bits)
- C = sum of w x gy^2, 0 to 16,744,464 (24 bits)

Normalization
~~~~~~~~~~~~~

With T = A + C, let k = max(0, bitlength(T) - 12), where bitlength(0) = 0, so
k is 0 to 13. Then

- a = A >> k, c = C >> k, b = B >>> k (arithmetic shift, rounding towards
  minus infinity)
- a + c < 4096, and -2048 <= b <= 2047

Eigen-analysis
~~~~~~~~~~~~~~

- x = a - c, y = 2b
- d = x^2 + y^2, at most 2^25
- q = floor(sqrt(d)), 0 to 5793, by one pipelined integer square root
- the eigenvalues are (a + c +- q) / 2 at the normalized scale

Bucket
~~~~~~

The angle octant n (0 to 7) is that of the vector (x, y): octant n holds the
directions from 45n degrees up to but not including 45(n + 1) degrees, and
(0, 0) is in octant 0. As integer tests:

.. list-table::
   :header-rows: 1

   * - Octant
     - Condition
   * - 0
     - x = y = 0, or y >= 0 and x > y
   * - 1
     - y > 0, x > 0 and y >= x
   * - 2
     - y > 0, x <= 0 and y > -x
   * - 3
     - y > 0, x < 0 and y <= -x
   * - 4
     - y <= 0, x < 0 and -y < -x
   * - 5
     - y < 0, x < 0 and -y >= -x
   * - 6
     - y < 0, x >= 0 and -y > x
   * - 7
     - y < 0, x > 0 and -y <= x

Strength class: E = (a + c + q) << k, about twice the larger eigenvalue at
full scale. The class is the number of i in 0 to 2 with (E >> 8) >= Si.

Coherence class: the number of i in 0 to 2 with 256 x q > Ki x (a + c). A
flat window (a + c = 0) is class 0.

bucket = 16 x octant + 4 x strength + coherence, 0 to 127.

Filters
-------

Phase ph = 2 x dy + dx is the output pixel (2r + dy, 2c + dx) of the window at
row r and image column c. Its filter is f = 4 x bucket + ph.

Taps t = 0 to TAPS - 1 take window positions in this order, the first TAPS of
the 21:

.. list-table::
   :header-rows: 1

   * - t
     - (y, x)
   * - 0
     - (0, 0)
   * - 1 to 4
     - (-1, 0), (0, -1), (0, 1), (1, 0)
   * - 5 to 8
     - (-1, -1), (-1, 1), (1, -1), (1, 1)
   * - 9 to 12
     - (-2, 0), (0, -2), (0, 2), (2, 0)
   * - 13 to 20
     - (-2, -1), (-2, 1), (-1, -2), (-1, 2), (1, -2), (1, 2), (2, -1), (2, 1)

The output pixel is

- s = sum over t of h(f, t) x p(t), with h signed 8-bit
- o = (s + 64) >>> 7, clamped to 0 to 1023 (the register ``out_pix`` of
  ``u_mac_tree``)
- from release 1.3, o is then clamped to 4 to 1019 (Reserved output codes)

Reserved output codes
~~~~~~~~~~~~~~~~~~~~~

From release 1.3 every output pixel lies in 4 to 1019, the legal range of
10-bit serial video links, which keep codes 0 to 3 and 1020 to 1023 for
their timing reference words. A pixel below 4 is sent as 4 and one above
1019 as 1019. Release 1.2 sends o in 0 to 1023.

The clamp acts on the output of ``out_pix``, ahead of the phase registers
and the quad register of ``u_quad_out``, so one clamp serves all four phases
and no register is added. Since ``out_pix`` already lies in 0 to 1023, only
three bits change. With low = bits 9 to 2 of ``out_pix`` all zero and high =
bits 9 to 2 all one:

.. list-table::
   :header-rows: 1

   * - Bit
     - Sent
   * - 9 to 3
     - ``out_pix`` bit
   * - 2
     - low or (bit 2 and not high)
   * - 1, 0
     - high or (bit and not low)

``out_pix`` keeps its own clamp, so the RTL and the gate-level ECO meet
register by register. Release 1.3 is built as an ECO on release 1.2's
layouts (see Reserved-codes ECO).

Filter storage
~~~~~~~~~~~~~~

Filter f is held as a coefficient vector of 8 x TAPS bits, tap t in bits
8t + 7 to 8t. Lane k (0 to 2) holds bits 64k + 63 to 64k, zero beyond the
vector. Group g = f bit 0 (phase bit 0), and the RAM of group g and lane k
holds the filter at address {bucket, f bit 1}. The four phases of a window
are read on consecutive cycles, so each RAM is read on every other cycle. A
lane word whose bits all lie beyond the vector (lane 2 with TAPS of 16 or
fewer) is not stored.

Output order
------------

Each slice sends one quad a window, in window order. ``out_pack`` keeps a
FIFO of 16 quads a slice and sends two quads of one stripe a beat,
round-robin over stripes 0 to 7: for each input row r, for k = 0 to SW/2 - 1,
for s = 0 to 7, the beat holds stripe s's quads of columns s x SW + 2k and
s x SW + 2k + 1. ``out_sof`` is high on the first beat of row 0 of a frame,
and ``out_eol`` on the last beat of each row.

When ``out_pack`` sends a beat, two of that slice's FIFO places are free and
the slice gets two credits back by ``quad_free``. Since every window holds a
credit from issue, its quad always finds a place.

Latency
-------

A window's latency runs from its issue read to the cycle its quad is on the
slice's ``quad_valid``. It is at most 36 cycles and is fixed, because
nothing after issue can stall. The pipeline, as built:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - line-buffer read and capture
     - 2
   * - window registers, slot select
     - 1
   * - gradients, tensor products, weighted sums (one window row of
       products a cycle, since windows are at least four cycles apart)
     - 5
   * - normalization, discriminant, square root
     - 6
   * - bucket comparisons
     - 1
   * - filter address, RAM read, coefficient register
     - 3
   * - multiply, adder tree, round and clamp
     - 2
   * - remaining three phases of the quad, quad register
     - 4
   * - total
     - 24

The total is the RTL's ``WINDOW_LATENCY``, which its assertions check on
every window, and the project's latency script measures it in simulation.
At the slice's ports it shows as the distance from ``row_done`` to the
``quad_eol`` that follows it.

Throughput
----------

A 3840-pixel line takes 1,920 cycles at the input, and the 480 windows of a
stripe's row take 1,920 cycles in its slice, one output pixel a cycle. The
peak is 8 pixels a cycle, 8484 Mpixel/s. A full-width row makes 15,360
output pixels. The sustained rate must be at least 8450 Mpixel/s, which
allows a row at most 15,360 / (8450 x 0.943 ns) = 1,927 cycles.

Rows are sent ahead into each slice's pending-row register. A slice takes
the pending row at the active row's last issue read and starts the new
row's five reads two cycles later. Window 0 therefore follows the last
window of the previous row by six cycles instead of four, and a slice's own
gap between rows is two cycles. A row whose lines are already written takes
the slice 480 x 4 + 2 = 1,922 cycles.

Each row waits for its newest line, and the input line sets the steady
rate. At full width and full input rate every steady row takes 1,926
cycles, the 1,920 beats of the line and about six cycles in which a
line-buffer write meets a read of the same word and the write stream stalls
(interface manual, Requests that meet). This is 15,360 /
(1,926 x 0.943 ns) = 8457 Mpixel/s. The frame's last two rows wait for no
new line and take 1,922 cycles.

Configuration timing
--------------------

A geometry packet takes effect at the next frame start. A threshold packet is
copied at the next frame start into that frame's thresholds, which the top
writes to every slice ahead of the frame's first row command. A slice keeps
the written values apart until it takes that row, even while held, then holds
them for the row's first window, from which they apply. A frame of one line
can so follow another without either taking the other's thresholds. Of
several packets before one frame start, the last wins.

A filter load must come between frames. Its header holds ``in_ready`` low
until every slice is idle, which after a frame's last line is about 5,800
cycles at full width. Filter writes then go to all slices, and no row starts
until the packet ends. A filter load that starts while a frame still expects
lines is discarded and sets error bit 4.

A malformed packet sets its error bit (interface manual). Geometry and
threshold packets take effect only when complete and of the right length. A
filter load writes each filter as its last word arrives; trailing words of a
partial filter are dropped. A header, frame start or pixel pair while a
packet still expects payload ends that packet (error bit 2) and is then
taken as usual.

Resets
------

``rst_n`` is asynchronous. Both of its edges pass a two-stage synchronizer in
``clk_rst``, then a two-stage reset pipeline to every unit of the spine and
every slice, so that all logic enters and leaves reset on the same edge, four
or five rising edges of the core clock after ``rst_n`` changes. Only the
TAP's flops have an asynchronous reset, because no ASAP7 scan flop has one.
Control flops and every valid have a synchronous reset; datapath registers
that are only read along with a valid have none. Every clock-gate enable is
ORed with reset, so gated flops are reset too.

``in_ready`` and ``out_valid`` are flops cleared by that same reset, so no
transfer is accepted while the logic behind them is in reset, and beats
accepted before are lost. ``rst_n`` clears the packet decoder, the geometry
and thresholds (to the values in the interface manual), the error flags, the
stripe router, the row sequencer, the slices' rows, windows, pipelines and
credits, and ``out_pack``, and each slice's own BIST done and fail, so that
they are known from power-up. It leaves the filter RAMs, the line buffers,
the TAP, the BIST request, and the done and fail of the last run that the
spine holds for the TAP unchanged. A filter load cut by ``rst_n`` leaves the
filter being written undefined. A BIST run in progress stops.

The minimum ``rst_n`` pulse is 2 rising edges of the core clock, which is
``tck`` while ``test_mode`` is 1. One edge covers the sampling uncertainty
of the synchronizer and one puts every flop in reset. The clock gates add no
cycle, because each gate's latch passes the reset-ORed enable during the low
phase before that edge. The reset pipeline delays both edges alike, so it
does not lengthen the minimum. A slice's own ``rst_n`` is synchronous and
needs one cycle low, which the top's pipeline always passes on.

In reset the BIST request's edge detector keeps a request of 0 that it
samples and otherwise holds its value, and it takes no start. The request
reaches the detector through the two stages of its own synchronizer, and
the row sequencer's reset comes through the reset synchronizer's two stages
and the pipeline's two. Each synchronizer's first stage takes its input's
change on the first or the second rising edge of ``clk`` after it. A start
is held for after the reset when the request's first stage takes it at
least two edges after the reset's first stage takes the fall of ``rst_n``;
one edge more covers the sampling uncertainty of both synchronizers, and
one period more the paths from ``rst_n`` and from the TAP's request bit to
those first stages, which the constraints bound to one period each. So:

- a start whose Update-DR ends at least 4 cycles of ``clk`` after
  ``rst_n`` falls, with ``rst_n`` still low, runs once the reset has
  ended, and done reads 0 until that run ends. So does a start written as
  0 and then 1 in a reset that cut a run short;
- a start whose Update-DR ends earlier may be taken before the reset acts.
  The reset then cuts its run, which never sets done, and a run needs the
  request written 0 and then 1 after the reset;
- a request left at 1 over a reset starts nothing.

At power-up both resets are asserted, and ``rst_n`` is released no earlier
than ``trst_n``, because the core's BIST request edge detector samples the
TAP's request bit, which is unknown until ``trst_n`` has acted.

``trst_n`` resets the TAP asynchronously: the state machine to
Test-Logic-Reset, the instruction to IDCODE, and the BIST request, done and
fail to 0. Its minimum pulse is one ``tck`` period (10 ns), with ``tms`` high
while it is released. It does not reset the ``clk`` domain. A BIST run then
in progress finishes, and sets done only if a new start is written before it
ends, which that run takes (interface manual, Requests that meet).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Core clock
     - Use
   * - ``func``
     - 0
     - 0
     - ``clk``
     - normal operation
   * - ``shift``
     - 1
     - 1
     - ``tck`` through ``clk_mux``
     - scan shift; the TAP and synchronizers are not on chains
   * - ``bist``
     - 0
     - 0
     - ``clk``
     - March C- at speed, macros on the BIST ports

Scan chains are stitched by placement, one per slice with a segment of the
spine, on ``scan_in[n]`` and ``scan_out[n]``. Clock gates take ``scan_en`` on
their test enable.

Memory BIST
-----------

The host writes BIST_CTRL with 1 (after 0, if it was 1). The request crosses
into ``clk`` through a synchronizer and its rising edge starts a run. On the
start, ``in_ready`` falls, slices stop issuing windows, the windows in flight
leave, and a beat already offered on ``out_valid`` completes. Then the quads
left in ``out_pack``, the pixel pairs held in the router and the slices, the
round-robin pointer and the credits are cleared, the frame is abandoned, and
every slice runs March C- on its ten macros at once. A packet still open is
ended without an error flag, so that no filter write can meet the March.
BIST changes neither the geometry, the thresholds nor the error flags:

1. ascending, write 0
2. ascending, read 0 and write 1
3. ascending, read 1 and write 0
4. descending, read 0 and write 1
5. descending, read 1 and write 0
6. ascending, read 0
7. line buffers only: ascending, masked write of 1 to slots 0, 2 and 4
   (mask 0x03FF003FF003FF), then read expecting those slots at 1 and the
   rest at 0

Each read compares all 64 bits. A macro fails if any compare misses. When
every slice has ended, the ``clk`` side sets done and holds the fail bits
until the next start. It holds done only while the synchronized request is
1, so done belongs to the present request. The TAP side sets its done from
the synchronized level while the request is 1, copies the fail bits as
qualified data, and shows them in BIST_STATUS until the next start or
``trst_n``. ``tck`` need not run during the run, and a host that stops it
reads done once it runs again. After BIST the filters and line buffers hold test
patterns: pixel pairs are discarded until the next frame start, and the host
must load filters first.

Clocks
------

``clk`` and ``tck`` enter on the west edge at the spine. ``clk_mux`` at the
root passes ``tck`` when ``test_mode`` is high, so scan shift uses the same
tree. The trunk runs along the spine to the die centre, and an H-tree in the
spine reaches the eight slice clock pins, which lie at the same place on each
slice's spine edge. The TAP runs on raw ``tck``.

The trunk and H-tree are placed by the flow and then kept fixed: repeaters
about 150 um apart along the middle of the spine, one buffer for each branch
at every split, and a leaf buffer at each slice's clock pin, so every slice
pin is about 550 um of wire from the mux. The spine's own flops and clock
gates of each half hang from a tap on the H-tree's first split, and the
tree builder grows their trees from the taps.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - top trunk and H-tree
     - 300 ps
   * - inside a slice
     - 250 ps
   * - insertion delay to any flop or SRAM, at SS
     - at most 600 ps (577 ps with the 5% late derate)
   * - skew over the whole block, flat
     - at most 100 ps

Every SRAM clock pin is gated by its access enable (``ce_in``, ``ren_in``,
``wen_in``), because the macros' Liberty charges 2.69 pJ every clock cycle.

Port budgets
------------

Every ``in_`` port has 470 ps outside the block and every ``out_`` port
380 ps, in either direction, against the mean clock arrival at the port
registers. Test ports have 4 ns against ``tck``. A slice port has 40% of the
period outside the slice, since a flop drives and captures it on both sides.

Floorplan
---------

The block is a 2:1 rectangle. Slices sit in two rows of four beside a
horizontal spine, the lower row mirrored about the x axis so that every
slice's ports face the spine. Stripe s is placed in column s div 2, the upper
row for even s. Input, clock and test pins are on the west edge at the spine,
output on the east edge.

Slice size: 10 macros of 5,337 um2 (four line buffers of 8.36 x 33.6 um, six
filter RAMs of 16.72 x 42.0 um), and, routed, 3,424 um2 of standard cells
and 78 um2 of taps. The three filter RAM pairs with their lane channels take
138.3 um of the width, so the core is 140 um wide, and 52% utilization sets
its height: 140.0 x 121.5 um (17,013 um2), in a slice die of 141.1 x
122.6 um. With channels of 10 um and margins of 5 um to the east and west
edges, the 2:1 die is 604.4 x 302.4 um. The two rows stand centred beside
the 40 um spine, about 8.6 um from the north and south edges.

In the slice as placed in the upper row (ports on the south edge), the six
filter RAMs sit flush with the north edge as three lane pairs whose pins face
a shared channel with the lane mux, level with the read-data pins at the
channel's south end, and the two RAMs' clock gates beside their clock pins at
its north end; each lane's multipliers lie in the band
below its pair and the adder tree in the middle; the four line buffers stand
on the south edge in the west half beside ``lb_write`` and ``window``; and
``grad_tensor`` and ``eigen_hash`` take the south-east quarter, with
``quad_out`` at the south edge next to the output pins. Macros keep R0 or MY,
because their pins are on M4 along one vertical edge.

The spine runs along the data flow, west to east. Its units lie as in the
table, x measured from the west die edge (the die centre is at 302.2 um).
Every slice pin row faces the spine: in each slice column the pixel pins lie
28 to 52 um from the slice's west edge, the row and clock pins 54 to 73 um,
the configuration pins 74 to 108 um and the quad pins 117 to 135 um.

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
   * - ``clk_rst``
     - clock mux and reset synchronizer at the west edge beside ``clk`` and
       ``rst_n``; each reset copy beside the unit that it resets
   * - ``in_stage``
     - at the west input pins
   * - ``tap``
     - free; its registers meet ``row_seq`` only through synchronized
       crossings and test ports with 4 ns
   * - ``pkt_decode``
     - west of the centre (about 190 to 220 um), between ``in_stage`` and
       the units that it feeds
   * - ``stripe_router``
     - core near the centre, port s at the pixel pins of slice s
   * - ``row_seq``
     - centre, beside ``pkt_decode`` and the broadcast's first stage
   * - ``cfg_bcast``
     - first stage beside ``pkt_decode`` and ``row_seq``, each column copy
       at the configuration pins of its column
   * - ``out_pack``
     - the eight FIFOs together in columns 2 and 3, with the output
       registers east of them; each input register between its slice's
       quad pins and the FIFOs

The filter-load broadcast reaches all eight slices in two register stages.
``pkt_decode`` registers a filter write (``filter_valid``, ``filter_addr``,
``filter_data``), the first stage of ``cfg_bcast`` (``centre``) merges it
with the sequencer's commands, and one column copy (``column``) for each
slice column drives the 103 bits of both slices facing each other across
the spine. The slice registers its configuration pins, so the last hop has
the 40% of the period given to a slice port. This path is the spine's named
risk. The column copies sit at their pins, so the long wire is the hop from
the first stage to the far column copy, which has a whole period.

The FIFOs stay in one group because the packer's round-robin select
(``turn``) steers a mux over all eight, and that select is the worst path of
the packer. Spread to their slices, the FIFOs would stretch it across the
spine, so the input registers and the write data cross it instead, between
registers.

No unit is held by a guide box, since the placer's result follows the table.
A box in the placer keeps other cells out of its area, so boxes for the
broadcast's first stage at the die centre and for the packer at the east
pins pushed the column copies and the packer's input registers off their
pins and cost slack and wire length (run r15). A box for ``in_stage`` at the
west pins gained 65 ps on the input paths at placement, but it also pushed
the clock mux 20 um south of the ``clk`` pin, and the trunk reached the
slice pins in 331 ps after the tree, over its 300 ps plan (run r17).

Spare cells
~~~~~~~~~~~

Both levels hold spare cells for metal-only ECOs. A spare group is a row of
13 cells from which the common fixes can be built:

.. list-table::
   :header-rows: 1

   * - Cells
     - Use
   * - two INVx2
     - inversion, or a buffer from the pair
   * - NAND2x1, NOR2x1
     - any two-input function with the inverters
   * - AOI22x1, OAI22x1
     - and-or and or-and terms of up to four inputs
   * - AO22x1
     - a mux, with one inverter for the select, since the kit has no mux
       cell
   * - XOR2x1
     - parity, compare and invert-by-select
   * - four BUFx2, one BUFx4
     - hold delay and load splitting; the flow's hold repair uses the same
       buffers, since the thin delay cells are barred from the flow

Each group has two TIELOx1 cells, and every input of the group is tied to
one of them, alternately, so that a tie net has at most 13 loads. Outputs
are left open. The cells are RVT, the flow's first threshold.

Spare flops are left out. A flop whose clock pin is tied is an unclocked
register to the timer, also under case analysis, and the constraint checks
of the flow and of sign-off fail on an unclocked register (40 such pins at
the slice's placement in run r19). A flop hung on the tree would load it
and take part in its balancing. A fix that needs a register is therefore an
ECO with new cells (see the flow's notes).

The slice has 40 groups, 600 cells with their tie cells and 54.8 um2, 1.6%
of its cell area; the top has 45 groups, 675 cells and 61.7 um2, 1.2%
of its cell area (run r19). A late fix is most
often a hold buffer on a port bit or a gate in a control path, so the count
covers a hold fix of one whole 64-bit port register bank with the buffers
alone. The groups are placed by query after global placement, each at the
centre of a cluster of the cells that it serves (k-means over the cells'
places):

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
   * - slice
     - 16 over all cells, 10 at the port registers (the registers that
       ports drive or that drive ports), 6 at ``u_cfg_regs``, 4 at
       ``u_eigen_hash`` and 4 at ``u_mac_tree``
   * - top
     - 16 over all cells, 8 at ``u_out_pack``, 4 each at
       ``u_stripe_router`` and ``u_cfg_bcast``, 3 each at ``u_row_seq``,
       ``u_pkt_decode`` and ``u_in_stage``, 2 each at ``u_clk_rst`` and
       ``u_tap``

Spare cells are named ``spare_G_N`` (group G, cell N of the group), the
tie cells ``spare_G_tie0`` and ``spare_G_tie1``, and their nets
``spare_G_low0`` and ``spare_G_low1``. A spare is free while each of its
inputs is on a tie net of its group and its output is open. Spares are not
on a scan chain and load no clock. They carry a dont-touch mark, so that
repair neither sizes nor removes them. The slice's 52% utilization counts
the spares.

Reserved-codes ECO
~~~~~~~~~~~~~~~~~~

Release 1.3 changes each grade's released slice with spare cells alone, so
that the chip keeps release 1.2's floorplan, placement and base layers. The
two eight-bit reductions take four NOR2 and four NAND2 on the bit pairs of
``out_pix``, two NAND2 and two NOR2 on their outputs, and one NOR2 (low) and
one NAND2 (not high) on those. Two inverters give not low and high, and three
AO22 make the bits, each with both inputs of one pair on low or high, so no
tie-high is needed. These 19 cells draw on seven groups, since a group has
one NAND2 and one NOR2. The groups are those nearest the moved pins,
the second and third levels in the nearest three. The 12 moved pins are the
data inputs of the enable gates of the three phase registers and the quad
register, four for each of bits 0 to 2. The clamp reads each bit of
``out_pix`` where its buffers meet ``u_quad_out``, so the buffers from
``out_pix`` carry the unclamped value and ``out_pix``'s own hold loop keeps
it. ``eco/codes_fix.py`` writes the change file of each grade from that
grade's released netlist and DEF.

The released levels stay as they are in the tree, and make rebuilds them.
The RTL, model, case and testbench changes are one patch, which make
applies to a copy of the sources, and the ECO levels are built from that
copy:

.. list-table::
   :header-rows: 1

   * - Level
     - Grade
     - Base
   * - ``vaslui_slice_codes``
     - 943 ps
     - ``vaslui_slice``, the released final layout, and the patched RTL
   * - ``vaslui_codes``
     - 943 ps
     - ``vaslui``, unchanged, with the slices of ``vaslui_slice_codes``
   * - ``vaslui_slice_fast_codes``
     - 833 ps
     - ``vaslui_slice_fast``, as for ``vaslui_slice_codes``
   * - ``vaslui_fast_codes``
     - 833 ps
     - ``vaslui_fast``, with the slices of ``vaslui_slice_fast_codes``

Each has its own sign-off configuration, which includes its base level's
limits. Its frozen check compares the slice with the base's signed-off
layout and keeps ports, pins, pin order, outline, clock tree, placement and
base layers, and the top's whole database. Its goals allow no cell added,
removed, resized or moved, and at the top no net rerouted. The equivalence
check compares the changed slice with the synthesis of the patched RTL. The
tops keep their layouts and take the changed slice's views, and the flat
timing and the BIST run on the final netlists are repeated at both grades.

Had the spares not met timing at 833 ps, the fallback was a change with new
cells in the slice's free sites, with the frozen check keeping ports, pins,
pin order, outline and clock tree and listing the new cells as exceptions.
It was not needed (see Reserved-codes ECO record).

Power grid and power
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
   * - slice
     - M1 and M2 rails, M5 vertical and M6 horizontal straps; the M6 straps
       are the supply pins; M5 crosses every macro's M4 rails
   * - top
     - the spine as a slice, M7 straps from M6 to M8, M8 and M9 meshes for
       power only

Bumps form a 50 um array over the outline, VDD and VSS alternating in a
checkerboard, each feeding the M9 straps under its pad. Static drop is
linear in current, so 3% at 1.25 times peak power is 2.4% at peak, shared as
1.6% for the top and 0.8% inside a slice.

Peak power is the sustained workload on full-rate noise texture. SRAM power
follows the rule of 2.5 mW at one access a cycle, scaled by access rate:
1.25 mW for a filter RAM, read twice in every four cycles, and about 0.3 mW
for a line-buffer bank, read and written about once in 16 cycles each. The
power report is checked macro by macro against the rule (``tests/power``).

Speed grades
------------

The block is built in two speed grades from the same RTL, ``TAPS`` and
testbench, in the same outlines and with the same pins, so a chip can take
either one without a change to its floorplan.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Levels
     - Build
   * - standard (release 1.1)
     - 943 ps, 1.06 GHz
     - ``vaslui_slice``, ``vaslui``
     - ``make signoff``
   * - fast
     - 833 ps, 1.2 GHz
     - ``vaslui_slice_fast``, ``vaslui_fast``
     - ``make GRADE=fast signoff``

The modules keep their names in both grades, so the fast top instantiates
``vaslui_slice`` and reads the fast slice's views, which are kept apart in
``views/fast``. The period of each grade is set once, in the constraints'
grade table, and every delay that follows from it is derived there. Modes,
``tck``, uncertainty, derates, corners, the clock tree budgets and every
other target hold for both grades.

At 833 ps the peak output is 8 pixels a cycle, 9604 Mpixel/s. The same share
of row gaps as in the standard grade gives a sustained rate of at least
9565 Mpixel/s. The input line's 1,926 cycles a row cap the steady rate of
any build at 15,360 / (1,926 x 0.833 ns) = 9574 Mpixel/s.

The port budgets outside the block stay absolute, since they are wire and
logic in the neighbours. Inside the top of the fast grade every ``in_`` port
path, ``in_ready`` included, keeps 833 - 470 - 30 = 333 ps and every
``out_`` port path 423 ps. The slice keeps 40% of its period outside every
port (333 ps), and the top's scan ports take the same budget in the
functional modes.

SRAM power follows the same rule at the fast grade's access rate. A macro
read every 833 ps cycle takes 2.5 mW x 943 / 833 = 2.83 mW.

Threshold plan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells
     - Standard grade
     - Fast grade
   * - logic, as synthesized
     - RVT and LVT
     - RVT, LVT and SLVT
   * - flops, clock gates, tie cells
     - RVT
     - RVT
   * - clock tree, trunk and H-tree buffers
     - LVT
     - LVT
   * - repair (sizing, buffering, threshold swaps)
     - RVT and LVT
     - RVT, LVT and SLVT
   * - spare cells
     - RVT
     - RVT

Synthesis maps the logic for delay at the grade's period. The first
threshold named, RVT, gives the flops and clock gates (the clock gate is
instantiated as an RVT cell in the RTL) and the spare cells. No unit or
path is set aside for SLVT: synthesis picks it for delay, and repair for
slack or slew, wherever it serves. The share is held by the level metrics,
which must show at most 28% SLVT cells at each level and over the whole
block, and is read at every placement (the flow's summary) and on the
routed layouts. The fast grade's layouts hold 14.4% in the slice and 4.3% at
the top (run r22). Keeping the flops at RVT keeps the launch delay of every hold path as
in the standard grade, so an SLVT cell can shorten a hold path only inside
its logic. Hold is repaired to the 10 ps margin after each timing repair of
the clock tree and global route stages, and the spares serve only what
repair leaves. Threshold swaps keep the cell area, so upsizing and hold
buffers share the slice's room of about 133 um2 between 52.22% and 53%
utilization.

RTL freeze
----------

The RTL is frozen at commit 57003ae, the RTL of the sign-off runs r11 and
r14. From then on a change to ``rtl/`` needs a reason from a report, a
review or a failing test, and its commit names that reason. Coverage at
both levels runs in CI from the freeze on.
