Release 1.3 cases on the released RTL
=====================================

Release 1.3 clamps every output pixel to 4 to 1019, because a 10-bit serial
video link keeps codes 0 to 3 and 1020 to 1023 for its timing words. The
reference model, the generated cases and the testbenches of the release are
held in ``eco/codes.patch`` and applied to a copy of the sources in
``build/codes/src`` (``make codes-src``). The patched testbench, model and
cases were also run on the released RTL, to show that the cases see the old
clamp and that the RTL must change.

The run is the slice testbench of ``signoff/vaslui_slice_codes.toml`` with
the RTL files of ``designs/vaslui_slice.json`` (the tree's ``rtl/``) in place
of the patched copy's, through a configuration written for it in
``build/codes/unpatched``:

.. code-block:: text

   $ make codes-unpatched
   tests/codes/unpatched.sh
   signoff run build/codes/unpatched/vaslui_slice_unpatched.toml --only bench -j 4 --out build/codes/unpatched/so

Every one of the eight runs fails, each on the first quad that holds a pixel
of 0 or 1023 after out_pix's own clamp. The testbench expects 4 and 1019
there, as the patched model gives, and the released RTL sends 0 and 1023.
The first failing line of each run, from ``build/codes/unpatched/so/bench``:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Quad (row, window)
     - Cycle
     - Pixels, got / expected
   * - ``test=workload``
     - ``slice_s3``
     - 3 (0, 3)
     - 2334
     - ph1 0 / 4, ph3 0 / 4
   * - ``test=edge0``
     - ``slice_s0``
     - 4 (0, 4)
     - 2335
     - ph1 0 / 4, ph2 1023 / 1019
   * - ``test=edge7``
     - ``slice_s7``
     - 2 (0, 2)
     - 2089
     - ph0 1023 / 1019, ph1 1023 / 1019
   * - ``test=stalls,seed=1``
     - ``slice_s3``
     - 3 (0, 3)
     - 3255
     - ph1 0 / 4, ph3 0 / 4
   * - ``test=config``
     - ``slice_cfg``
     - 8 (0, 8)
     - 5158
     - ph1 1023 / 1019, ph3 1023 / 1019
   * - ``test=reset``
     - ``slice_s7``
     - 2 (0, 2)
     - 2089
     - ph0 1023 / 1019, ph1 1023 / 1019
   * - ``test=bist``
     - ``slice_s3``
     - 3 (0, 3)
     - 2334
     - ph1 0 / 4, ph3 0 / 4
   * - ``test=hold``
     - ``slice_s0``
     - 4 (0, 4)
     - 2335
     - ph1 0 / 4, ph2 1023 / 1019

.. code-block:: text

   BENCH FAIL quad 3 (row 0, window 3): got sof 0 eol 0, expected sof 0 eol 0; ph1=0/4 ph3=0/4 (got/expected) (cycle 2334)
   SIGNOFF FAIL vaslui_slice_unpatched (not signed off): 0 passed; failed: bench; ...
   unpatched: signoff exit 1, bench fail, 8 of 8 runs failed: test=workload, test=edge0, test=edge7, test=stalls,seed=1, test=config, test=reset, test=bist, test=hold
   unpatched: PASS the bench fails on the released RTL, 248 pixels reported, each one the clamp's

Each run stops after 20 failed quads, and every pixel that the failed lines
report differs from the expected one by the output clamp alone: the
testbench expects the value that the RTL sent, clamped to 4 to 1019. Quads
without such a pixel matched. The released RTL therefore meets the release
1.3 cases everywhere but at the clamp, which is the reason for the change to
``quad_out`` that the patch carries. The same testbench passes all eight
runs on the patched RTL (``signoff run signoff/vaslui_slice_codes.toml
--only lock,design,bench``).

``make codes-unpatched`` repeats the run as a standing check. It passes only
when the testbench fails on the released RTL and every reported pixel is a
clamp difference. ``make codes-unpatched-bad-input`` gives it the patched RTL
instead, on which the testbench passes, so the check fails and the target
passes on its exit 1. Only the slice testbench was run on the released RTL.
The top testbench reads the same model and its cases also hold pixels of 0
and 1023 ahead of the clamp, but it was not run there.
