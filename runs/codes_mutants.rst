Release 1.3 mutants
===================

Release 1.3 adds a second clamp to the slice's output. ``mac_tree`` still
clamps each sum to 0 to 1023 into ``out_pix``, and ``quad_out`` clamps
``out_pix`` to 4 to 1019 ahead of the phase registers and the quad
register. A mutant of ``out_pix``'s own bounds moves ``out_pix`` only within
0 to 3 or 1020 to 1023, which the second clamp maps to 4 or 1019 in any
case, so such a mutant is equivalent at the slice's ports. No test can catch
it, and each one is proved instead.

Sign-off's mutants
------------------

Both levels were run with the patched sources of ``build/codes/src``
(``make codes-src``):

.. code-block:: text

   signoff run signoff/vaslui_slice_codes.toml --only coverage,mutants -j 4 --out build/codes_work/so_slice_mut
   signoff run signoff/vaslui_codes.toml --only coverage,mutants -j 4 --out build/codes_work/so_top_mut

.. list-table::
   :header-rows: 1

   * - Level
     - Caught (all, control)
     - Proved equivalent (all, control)
     - Survivors
     - Lines, branches
     - Time
   * - ``vaslui_slice_codes``
     - 30 of 30, 19 of 20
     - 3, 2
     - 95
     - 99.84%, 99.65%
     - 2 min 1 s
   * - ``vaslui_codes``
     - 27 of 30, 17 of 20
     - 0, 1 (and 1 set aside)
     - 7, 10, 14, 98, 99, 109
     - 99.59%, 96.88%
     - 12 min 53 s

Every survivor is one of the released levels' (the mutants record of run
r06, and sign-off's mutant runs of the released RTL): 95 at the slice, and
7, 10, 98, 99 and 109 at the top. The top's 14 is the released run's 13,
bit 6 of ``u_slice5.u_coef_g1_l2``'s RAM address inverted, which permutes
every read and write alike. It takes the next number because the patched
RTL's draw holds a mutant of the new clamp ahead of it. The top's draw
holds two mutants of the new clamp, 11 and 30 (``out_pix[2]`` and
``out_pix[6]`` stuck at 1 in the compare that gives ``low``), and the top
testbench's ``test=edges`` catches both. The slice's draw holds none of the
new lines. No new survivor was left, so no case was changed for one.

Mutants of out_pix's own clamp
------------------------------

The clamp in ``mac_tree`` holds four constants:

.. code-block:: systemverilog

   if (scaled < 0) begin
     clamped = 10'd0;
   end else if (scaled > 1023) begin
     clamped = 10'd1023;

Each mutant below changes one or both constants of one bound, as a bit
inverted or stuck in them does. ``make codes-mutant-proofs`` proves each
equal to the patched RTL at the slice's ports (the method is described in
the release 1.3 checks' notes, Proof of the clamp mutants). One proof runs
on one thread.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
     - Time
   * - ``upper_limit_1022``
     - ``scaled > 1022``
     - proved, 14,727 of 14,727 signals
     - 37 s
   * - ``upper_value_1022``
     - ``clamped = 10'd1022``
     - proved
     - 31 s
   * - ``upper_both_1022``
     - both
     - proved
     - 31 s
   * - ``lower_limit_1``
     - ``scaled < 1``
     - proved
     - 31 s
   * - ``lower_value_1``
     - ``clamped = 10'd1``
     - proved
     - 36 s
   * - ``lower_both_1``
     - both
     - proved
     - 51 s
   * - ``lower_limit_2``
     - ``scaled < 2``
     - proved
     - 49 s
   * - ``lower_value_2``
     - ``clamped = 10'd2``
     - proved
     - 48 s
   * - ``lower_both_2``
     - both
     - proved
     - 49 s
   * - ``lower_limit_3``
     - ``scaled < 3``
     - proved
     - 47 s
   * - ``lower_value_3``
     - ``clamped = 10'd3``
     - proved
     - 45 s
   * - ``lower_both_3``
     - both
     - proved
     - 45 s

The twelve took 8 min 26 s in all. ``upper_limit_1022`` and
``lower_limit_1`` are equivalent even without the new clamp, because they
move only a sum that the clamp already gives its own value.

``make codes-mutant-proofs-bad-input`` runs the same proof with the upper
bound made 511, which gives 511 where the patched RTL gives 1019. It is not
proved, and the target passes on that exit 1:

.. code-block:: text

   bad_upper_value_511: not proved, 14725 of 14727 signals equal, in 67 s (build/codes/proofs/bad_upper_value_511/proof.log)
     unproven: \u_quad_out.code_gold [9] \u_quad_out.code_gate [9]
     unproven: \u_quad_out.high_gold \u_quad_out.high_gate
   exit 1 on the upper bound 1023 made 511, 1 expected

The equivalence checker
-----------------------

The proofs were first run with the equivalence checker, the mutant
synthesized and checked against the patched RTL with its registers free
(``make codes-mutant-equivalence CLAMP_MUTANT=name``, times with synthesis).
It found the faulty mutant's difference but gave no answer on the
equivalent one it was given:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Time
   * - ``bad_upper_value_511``
     - exit 1, not equivalent, first at ``quad_data[2]``
     - 54 s
   * - ``upper_value_1022``
     - exit 2, no relation between the registers was found
     - 8 min 38 s
   * - ``upper_value_1022``, the same job in mode ``settled``, where
       registers may move, with a budget of 600 s
     - exit 2, the search used up its budget
     - 497 s

The checker pairs registers or relates them by equality, and ``out_pix``
has no such partner: the two designs' values differ whenever the sum is
clamped, and only their images through the second clamp agree. The proof
needs an induction over the cycle in which ``out_pix`` is loaded, which is
why the open tools' induction stands in for it here.

Not covered
-----------

The proofs read the RTL without the units' own assertions, as the mutant 10
proof does. The macros and clock gates are compared at their pins, so a
macro is taken to give the same outputs for the same inputs. Both designs
are taken to start from the same state, as the equivalence checker's
replacement mode does. Only the four constants of ``out_pix``'s clamp were
mutated, and the new clamp's own mutants are left to sign-off's draw and
the cases, whose generator checks that pixels of 3, 4, 1019 and 1020 ahead
of the clamp reach both testbenches.
