r06: mutants at both levels
===========================

``signoff run --only mutants`` drew 30 mutants over all modules and 20 in
control logic at each level. Both levels met the bars on the first run
(slice 106 s, top 562 s at six cores), and every survivor then got a better
test or an argument.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors before
     - Survivors after
     - Caught after (all, control)
   * - ``vaslui_slice``
     - 12, 22, 24, 91, 95
     - 95
     - 30 of 30, 19 of 20
   * - ``vaslui``
     - 7, 10, 13, 98, 99, 109
     - 7, 10, 13, 98, 99, 109
     - 27 of 30, 17 of 20

What the slice survivors showed, and the test that now catches each:

- 12, the low bit of coherence threshold K2 stuck at 0: every case used even
  thresholds. The cases now use odd ones whose low bit decides some windows,
  which the generator checks.
- 22, the same-word compare of one bank stuck at 1: data stays right and
  only the write stream stalls. The slice bench now checks that every hold
  falls within four cycles of a read of a column that the held beat writes,
  and bounds holds to six a line where the input runs at full rate.
- 24, a bit of the strength count stuck before an increment: it shows only
  with thresholds out of order. The new case ``classes`` has such frames.
- 91, the threshold load condition inverted: the old frame's windows in
  flight would take the new frame's thresholds. ``classes`` changes from
  all thresholds 0 to all at their maximum with no filter load between.

The survivors left, with the reason none of the benches can catch them:

- 95 (slice, ``first_taken`` loses its reset): equivalent. Only the first
  reset edge can load a 1, and ``cfg_regs`` resets the thresholds on that
  edge, so the copy on the next edge loads the values they already hold.
- 7 (top, ``u_slice3``'s BIST descending elements stop after one address):
  with fault-free RAMs every word still ends at 0, and the top's done waits
  for all slices. The slice bench's new lower bound on the run length
  catches it at the slice level.
- 13 (top, one address bit of one filter RAM inverted): every read and
  write is permuted alike, so only words never written differ.
- 98 (top, ``cut_lines`` loses its reset): read only with ``cut_valid``,
  which is reset and loaded on the same edges. Equivalent.
- 99 (top, ``u_slice6``'s row count loads without ``row_valid``): the value
  before a row command equals the command's own. The slice bench catches it.
- 10 and 109 (top, a router column also passing stripe 3's beats on, and a
  chase result not cleared when a row is taken): neither changes a pixel. 10
  changes no port in any run, and 109 moves ``in_ready`` by a cycle, which no
  check can hold to. Both are examined below.

Survivors 10 and 109
--------------------

``make mutant-ports MUTANT=N`` writes a copy of ``rtl/`` with the mutant under
``build/mutants/ports``, runs the nine bench runs on the RTL and on the copy
with a trace of every port the bench sees, and compares the traces. It exits 0
when they are equal, 1 when a port differs and 2 when a run fails or cannot
run. The bench itself is unchanged and its nine runs take 30.4 s in the
simulator, one thread each.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutant 10
     - Mutant 109, first difference
   * - ``workload``
     - equal
     - ``in_ready``, cycle 12067
   * - ``config_change``
     - equal
     - ``in_ready``, cycle 5935
   * - ``stalls +seed=1``
     - equal
     - equal
   * - ``reset_mid``
     - equal
     - ``in_ready``, cycle 5935
   * - ``reset_cdc``
     - equal
     - ``in_ready``, cycle 6147
   * - ``bist_mid``
     - equal
     - ``in_ready``, cycle 5935
   * - ``tap``
     - equal
     - equal
   * - ``packets``
     - equal
     - ``in_ready``, cycle 14940
   * - ``edges``
     - equal
     - ``in_ready``, cycle 5858

Mutant 10 changes line 168 of ``stripe_router`` in column 1 only, where
``head.stripe > 3'(EAST_SLICE)`` becomes ``head.stripe > 3'd2``. Column 1 then
also passes on every stripe 3 pixel beat without ``east``, which is every pair
of the stripe but its last. Column 2 takes such a beat and drops it in the
cycle it reaches the head, because slices 4 and 5 and column 3 need none of
it, so every slice gets the same beats in the same order. A cycle can change
only when column 1 holds such a beat while column 2 holds an older beat that
cannot leave. Column 1 then waits for column 2's ready, or the dropped beat
takes the skid entry that a later beat would have had. The older beat is a
beat of stripes 4 to 7 of an earlier line or a cut marker, because no beat of
the new line ahead of stripe 3's first pair goes to column 2. Stripe 1's last
pair and the SW / 2 pairs of stripe 2 left column 1 after it, one a cycle at
most, so the older beat has waited in column 2 for SW / 2 + 1 cycles or more,
with at most one beat ahead of it. Column 2's head must so be held in at
least SW / 2 of those cycles, four in five at the narrowest stripe (SW = 8,
width 64), by slices 4 to 7 refusing beats or by a cut marker in column 3
waiting on ports 6 and 7. Out of reset and flush, a slice refuses a beat only
while a write is held by a read of the same word.

``make mutant10-probe`` puts a probe into the copy's router that counts the
cycles in which column 1 holds a stripe 3 beat without ``east`` while column
2 holds a head that does not leave or refuses beats. It runs the nine bench
runs and the case ``narrow`` (widths 64 and 80, six frames cut short) with 24
seeds of the ``stalls`` run's random gaps, and fails if any such cycle is
found.

.. code-block:: text

   mutant 10 probe over 33 runs: 12107 cycles with a stripe 3 beat without
   east in column 1, 0 of them behind a held column 2, longest hold of
   column 2 2 cycles

``make mutant10-probe-bad-input`` runs it on a router whose port 7 refuses
beats in three cycles of four at random, as if slice 7 were slow. There
column 2 is held for up to 39 cycles, the probe finds 764 such cycles and
exits 1, so the mutant can act once a slice refuses beats for long. With that
port in both the RTL and the mutant, ``config_change`` differs first in
``in_ready``, low at cycle 8238 in the mutant alone, and the bench passes on
both. On the router as it is, column 2 was never held for more than two
cycles in a row. Two such holds around one pop give the four in five that the
mutant needs, so the runs show no margin, only that the case did not arise.
This is no proof. A proof would take the window's read pattern (five priming
reads back to back, then one read every four cycles or more) to a bound on
how long ``lb_write`` holds a write, and that bound into the router. Mutant
10 stays as a survivor, equal at the ports as far as was simulated.

Mutant 109 changes line 95 of ``window`` in ``u_slice2`` only, where
``chase_ready <= chase_ok & ~take & ~read`` loses ``~take``. The two differ
only when a row is taken with no row active, because a row taken at the last
read of the one before has ``read`` high as well. In the cycle after, the RTL
holds ``chase_ready`` at 0, while the mutant has ``chase_ok`` of the old row's
slots. Where that is 1 and the slice holds a credit, slice 2 starts the row
one cycle early, and the row's later windows follow from that start. The
windows read the same data in every run, as the bench's pixel checks show. A
row is sent only once its newest line has begun to enter stripe 7, and slice
2's columns of that line, its halo included, leave the router well ahead of
stripe 7's.

Mutant 109 is not equivalent. In ``config_change`` slice 2 takes a row while
idle near cycle 5908 and starts it one cycle early. About 22 cycles later the
RTL holds one of slice 2's writes against a read of the same word,
``pix_ready`` of slice 2 falls for a cycle, and ``in_ready`` is low for one
cycle at 5935. In the mutant the read comes a cycle earlier, no write is held
and ``in_ready`` stays high. From then on the bench offers its beats on other
cycles, so the traces differ after, but every beat out carries the same
pixels, ``out_sof`` and ``out_eol`` in the same order. Catching it needs a
check of the cycles on which ``in_ready`` is low. The specification gives the
conditions under which a window may be issued and that a line's first pair
waits for its slot, but not the cycles from a row command to the row's first
read, so such a check would only restate the RTL. Mutant 109 stays as a
survivor, timing only.
