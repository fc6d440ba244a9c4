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
  is equivalent, by a formal proof that the router state it needs is never
  reached, and 109 moves ``in_ready`` by a cycle, which no check can hold to.
  Both are examined below.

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
cycles in a row, so the runs showed no margin, only that the case did not
arise.

``make mutant10-proof`` proves that the state is never reached from reset.
The property is the probe's condition, asserted in every cycle in which the
router is out of reset and flush:

.. code-block:: text

   not (col_valid[1] and not col_head[1].marker and col_head[1].stripe == 3
        and not col_head[1].east
        and ((col_valid[2] and not col_pop[2]) or not col_in_ready[2]))

Outside that state the mutant changes no cycle. A beat that column 1 passes
on finds column 2's skid entry free and its head leaving or absent, so it
enters the main register, leaves in the next cycle for no port, and takes no
place that a later beat needs. Mutant 10 is therefore equivalent, and it
stays among the survivors only because no test can catch it.

The proof reads a copy of the RTL without the units' own assertions, which
the formal front end does not read. The top runs in functional mode
(``test_mode`` and ``scan_en`` low, as in the func and bist rows of the
specification's Modes table), and ``rst_n`` is low for the first ten cycles
and free after. Three SymbiYosys tasks run, with yices as the solver:

.. list-table::
   :header-rows: 1

   * - Task
     - Model
     - Engine
     - Result
     - Time
   * - ``cut_check``
     - the top, with the datapath, line and filter RAMs, BIST, TAP and
       ``out_pack`` cut
     - k-induction, depth 12
     - the cut model's three rules hold
     - 11 s
   * - ``cover``
     - the cut model
     - cover, depth 40
     - each half of the state is reached
     - 27 s
   * - ``state``
     - the cut model
     - k-induction, depth 50
     - the state is never reached
     - 379 s

The cut model also cuts ``in_stage``, ``pkt_decode``, ``row_seq`` and
``cfg_bcast``, and the read chase of every window. A cut output may take any
value in any cycle, so the cut model has every behaviour of the top and
more. It keeps the router, the line-buffer writers and windows of all eight
slices, and the reset pipeline whole. Three rules constrain its free inputs
from cycle 10, and ``cut_check`` proves each as an assertion on the top with
the four units in place:

- every slice's ``flush`` equals ``spine_flush``, because the row sequencer
  sets both from one expression,
- a row command's count is even and from 8 to 480,
- a frame start's stripe width is from 4 to 240 pairs, because the packet
  decoder takes only widths of 64 to 3840 that are a multiple of 16.

Induction needs more facts than the state, which the ``state`` task asserts
and so proves along with it. The router's stripe width is from 4 to 240
pairs. A slice's pending and active rows run 12 to 484 reads, and the active
row's column lies within it. No skid buffer of the router and no line-buffer
writer holds a second entry without a first, or is ready while it holds two.
The first induction runs stopped on unreachable states, a window repeating
rows of four reads and a writer whose second entry was full while its first
was empty, until the reset assumption covered the first ten cycles and these
facts were added.

.. code-block:: text

   $ make mutant10-proof
   rtl copy: 10 unit assertions removed
   cut_check: PASS in 11 s (build/mutants/proof10/cut_check/logfile.txt)
   cover: PASS in 27 s (build/mutants/proof10/cover/logfile.txt)
   state: PASS in 379 s (build/mutants/proof10/state/logfile.txt)

``make mutant10-proof-bad-input`` runs the same tasks on a router whose port
4 may refuse beats in any cycle, as if slice 4 were slow without bound. The
base case of ``state`` finds the state at step 45, with stripe 3's last pair
held in column 2 by port 4 while the next line's first stripe 3 pair heads
column 1, and the target passes only on that exit:

.. code-block:: text

   state: FAIL in 315 s (build/mutants/proof10_slow/state/logfile.txt)
   exit 1 on a router whose port 4 refuses beats, 1 expected

The script exits 2 when a task errs, times out after an hour or ends
undecided, so such a run fails the target. Scan shift mode is not covered,
and neither is a power-up reset shorter than ten cycles: every control flop
and valid has a synchronous reset, so a shorter pulse should leave the same
state once it has passed the reset pipeline, but that was argued, not
checked. Each k-induction task runs its base case and its induction step as
two processes. Before this, ``abc pdr`` on a similar cut model ran for 30
minutes without a result and was stopped.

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
