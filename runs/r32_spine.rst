r32: the spine mends, the steady-row figures and the tops laid out again
=========================================================================

r32 is the development work on four spine rules that the RTL broke, on
the sustained rate over steady rows only, and on power taken at peak. It
ran in the development build, on release 1.2's slices as the release run
r30 (943 ps) and r31 (833 ps) rebuilt them, byte-equal to release 1.2's.
Every bench run below is ``signoff run signoff/NAME.toml --only bench``
unless it says otherwise.

The tests
---------

Commit 569bfd4 added the tests, and 6b3b5f1 corrected the count of one of
them (below). On the RTL before the mends, the top bench at 6b3b5f1 failed
two runs and passed the other eight (12 of 14 items):

- ``test=packets`` failed in part 13. Frame A, of one line, straight
  behind a frame of two lines, was filtered with the thresholds of the
  frame after it (``segment 8 beat 64 ... q0.ph1=205/651``), and the bench
  stopped after 20 errors.
- ``test=bist_requests`` failed all ten status reads after a run with
  ``tck`` stopped (``done 0 ... expected done 1``), then found no run
  after a start written in reset (``in_ready low for 0 cycles``) and done
  0 in every read after it.

Parts 14 and 15 lie behind part 13 in the same run, so each was also
written alone into a case by the same generator (not kept) and run with
the bench binary of that RTL (``+test=packets +case=NAME``). The frame cut
in its first line took the cutting frame's thresholds (21 errors), and the
empty filter load header gave ``ERROR_STATUS 0000010, expected 0010010``.

The first version of ``test=bist_requests`` read BIST_STATUS before it
counted the cycles with ``in_ready`` low, and a status read takes about
1,000 cycles, so on the mended RTL it found 1,620 of the run's 2,632
cycles and failed. 6b3b5f1 counts while it reads.

With the mends (f6360a9) every run passes:

.. list-table::
   :header-rows: 1

   * - Bench
     - Period
     - Result
     - Rate
   * - top
     - 943 ps
     - 14 of 14 items, 216 s
     - 8457.1 Mpixel/s, 1,926.00 cycles a row (rows 3 to 7)
   * - top
     - 833 ps
     - 14 of 14 items, 320 s
     - 9573.9 Mpixel/s, 1,926.00 cycles a row
   * - slice
     - 943 ps
     - 11 of 11 items, 62 s
     -
   * - slice
     - 833 ps
     - 11 of 11 items, 70 s
     -

The two single-part cases pass on the mended RTL as well. In
``test=reset_cdc``, which places ``rst_n`` at every offset around a BIST
request, 12 of 15 offsets now end with done, where 9 did before: a start
that meets the reset runs once the reset ends. The rest are resets after
the start, which cut the run.

The rate
--------

``report_rate`` measured from the third row of the workload's frame to its
last. The last two rows wait for no new input line and take 1,922 cycles,
where the steady rows take 1,926, so the figure was 8462.2 Mpixel/s at
943 ps and 9579.6 at 833 ps. Without them the same run gives 8457.1 and
9573.9 Mpixel/s, both above their goals (8450 and 9565).

Power at peak
-------------

The power window is the steady rows. The top bench prints the bounds of
the rows it measures (16,080.036 to 25,161.126 ns at 943 ps, 14,210.980 to
22,232.770 ns at 833 ps), and the slice bench its first ``row_taken`` and
last ``row_done`` (2,161.828 to 13,036.504 ns, and 1,909.653 to 11,515.809
ns). Sign-off's power check of the slice, run on its own
(``--only power,ir``) on the slices of r30 and r31, took its activity from
those bounds (``activity is counted from 2161.83 to 13036.5 ns of the run's
13154.9``):

.. list-table::
   :header-rows: 1

   * - Slice
     - Power, whole run (r21, r22)
     - Power, steady rows (r32)
     - Static drop (r21, r22)
     - Static drop (r32)
   * - ``vaslui_slice``
     - 18.86 mW
     - 20.69 mW
     - 0.20%
     - 0.21%
   * - ``vaslui_slice_fast``
     - 21.85 mW
     - 24.02 mW
     - 0.23%
     - 0.23%

The SRAM power rule passed on both windows: every filter RAM is read
0.4986 to 0.4987 times a cycle in the window (0.4129 over the whole run)
and is reported at 1.573 mW and more against its rule of 1.247 mW, or
1.764 mW and more against 1.411 mW at 833 ps. The block's power and drop
over the steady rows come with the tops' sign-off, which r32 did not run.

The tops
--------

The mends change the top's netlist at both grades, and the top has no
spare flops, so both tops were laid out again from the mended RTL by the
flow as it stands, on release 1.2's slices. The hold ECO change files of
release 1.2's tops belong to those layouts and were moved to
``eco/release_1_2/``; each new top got its own from ``make top-eco-file``.
Figures from the flow's own timing (``build/LEVEL/reports``), not from
sign-off:

.. list-table::
   :header-rows: 1

   * - Top
     - Cells
     - Router violations
     - Base setup, SS
     - Base hold, FF
     - Hold ECO
     - Final setup, SS
     - Final hold, FF
   * - ``vaslui``
     - 28,177
     - 0
     - +79.8 ps
     - +10.3 ps
     - 9 spare buffers
     - +79.8 ps
     - +11.2 ps
   * - ``vaslui_fast``
     - 28,725
     - 0
     - +58.2 ps
     - +9.9 ps
     - 7 spare buffers
     - +31.4 ps
     - +11.1 ps

At 833 ps one of the hold buffers sits on ``in_valid``'s path to
``u_in_stage.u_skid.skid_data[20]`` and takes 33.7 ps of its setup slack,
which ends at +31.4 ps.

The slice's whole sign-off
--------------------------

``signoff run signoff/vaslui_slice.toml -j 4 --record``, on release 1.2's
slice with the windowed configuration, gave ``SIGNOFF PASS vaslui_slice: 30
passed; not applicable: antenna, levels, faults, record`` in 1,615 s and
wrote its figures to ``runs/signoff.csv``. They equal the recorded ones
but for the power, 20.6906 mW where 18.8572 mW stood, and the two window
bounds, which are new. The same run of ``vaslui_slice_fast`` was first
stopped part way, to keep the memory of the release runs r30 and r31 safe,
and once they had ended it gave ``SIGNOFF PASS vaslui_slice_fast: 30
passed`` in 1,247 s, with power 24.0212 mW where 21.8504 mW stood.

Not run in r32
--------------

Sign-off of the new tops and of the ECO levels on them, the flat timing,
BIST on their netlists and the other own checks, so the new layouts are
not signed off.
