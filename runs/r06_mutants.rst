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
  chase result not cleared when a row is taken): each changes timing at most
  by a cycle where nothing waits on it. These two are arguments, not proofs.
