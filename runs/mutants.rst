Surviving mutants
=================

The last full sign-off runs of both levels (build/signoff/moorea_mrs and build/signoff/mrs_tile, on the layouts
of commit f188a64) left six mutants alive: five of the top's control draw and one of the tile's full draw. The
record of the second pass held that none of them changes a top port under the inputs that the specification
allows, but no run had checked that. Each survivor was first given to a test where the specification fixes the
behaviour, and the rest were confirmed by the runs of tests/mutants (tests/mutants/README.rst).

Runs
----

.. code-block:: sh

   taskset -c 8-11 signoff run signoff/mrs_tile.toml --only design,bench,mutants,coverage -j 4 --out build/mutants_dev/tile_signoff
   taskset -c 8-11 signoff run signoff/moorea_mrs.toml --only design,bench,mutants,coverage -j 4 --out build/mutants_dev/top_signoff
   taskset -c 8-11 make -f tests/mutants/mutants.mk mutants MUTANTS_BUILD=build/mutants_dev/harness
   taskset -c 8-11 make -f tests/mutants/mutants.mk mutants-top-bench MUTANTS_BUILD=build/mutants_dev/harness

The sign-off runs used the benches of commit 8b2f952 and drew the same mutants as before. Both passed design,
bench, coverage and mutants. The harness ran all nine of its targets in 5 min 19 s and ended with
``9 passed, 0 failed``, and mutants-top-bench passed in 5 min 2 s, most of it the bench's build.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 38

   * - Mutant
     - Change
     - Verdict
     - Decided by
   * - top 98
     - a push refused in PUSH_ARM because the core is in reset leaves STATUS.ERROR as it was
     - caught
     - test=sweep_core_reset, in the top's sign-off mutants check
   * - top 92
     - tile 15's fwd_first is not cleared by its reset
     - survives at the top, caught by the tile bench
     - first-flag rule in *MOOREA-MRS interface*, section Frames; mutants-tile-bench; mutants-equal-92
   * - top 100
     - tile 9 takes the first flag of a result without its valid bit
     - survives at the top, caught by the tile bench
     - the same rule and runs; mutants-equal-100
   * - top 102
     - cfg_valid is not cleared by the core reset
     - survives, no port changes
     - mutants-equal-102
   * - top 108
     - the serializer's cycles_left is not cleared by the core reset
     - survives, no port changes
     - mutants-equal-108
   * - tile 18
     - the leading-zero count of a modulus of 0 is 24 instead of 0
     - survives, no port changes
     - mutants-formal, task tile18

Top 98 was wrongly judged before. A push whose setup edge falls just before the pclk side sees rst_n is refused in
the slave's PUSH_ARM state, and the mutant gives PSLVERR there without setting ERROR to 3. The specification
allows the pclk view of rst_n to set one edge later, but the push is then refused one state later, again with
ERROR 3, so a correct design gives ERROR 3 either way. ERROR is set at every PSLVERR to its cause
(*MOOREA-MRS interface*, section Registers), and the sweep missed the difference only because ERROR already held 3
from the pushes before. sweep_core_reset now writes INFO first, so that ERROR holds 1 before each swept push, and checks
for ERROR 3 after a refusal and ERROR 1 after an OKAY. The sign-off row, and the same run on the mutated copy
(mutants-top-bench):

.. code-block:: text

   98,control,caught,test=sweep_core_reset,"rtl/mrs_apb_slave.sv:154: u_reset_control.u_core_reset_view.stage2 stuck at 1 ..."
   sweep_core_reset, mutant 98: BENCH FAIL sweep_core_reset: 1 errors, FAIL expected

Top 92 and 100 put a first flag on n_fwd_first of their tile in a cycle whose n_fwd_valid is low, 92 in the first
cycle of the tile's reset and 100 from a random start or after a reset has cut a frame with word 0 in the result
stage. The next tile reads a first flag only with its valid, so no top port can show either.
*MOOREA-MRS interface* did not say whether the flag is free in such a cycle. It now states what the frozen RTL does: a first
flag is never high while the valid of its path is low, from the edge after the one that first samples s_rst_n low.
The tile bench checks that rule on n_fwd_first and s_ret_first in every cycle, and eleven more resets cut its
traffic at each cycle of a frame. It fails on both mutants placed in its tile (mutants-tile-bench):

.. code-block:: text

   tile_seed1, mutant 92: BENCH FAIL mrs_tile: 3 errors, FAIL expected
   tile_seed1, mutant 100: BENCH FAIL mrs_tile: 12 errors, FAIL expected

The top's draw places them in tiles 15 and 9, which the top-level bench cannot see, so they stay survivors there.
Side by side with the frozen RTL, with the core reset aimed so that word 0 meets it in those tiles, no top port
differed.

Top 102 shifts the chain once more when the core reset starts in the cycle in which a push is taken. rst_n
clears the loaded flag, and in_ready stays low until a load of exactly 720 pushes, which rewrites every constant.
Top 108 lets the serializer count down to zero during the reset. fwd_valid is cleared all the while, the count is
at most 15, and the reset lasts at least 23 synchronized cycles (*MOOREA-MRS specification*, section Minimum
lengths). Tile 18 changes the leading-zero count only for a modulus of 0, and every modulus lies between 3 and
2^31 − 1 (*MOOREA-MRS specification*, section Multiply-add). The proof holds for every modulus from 3 up, and the
same check without that range finds the modulus of 0.

Side-by-side runs over seeds 1 to 10, 150 µs of simulated time each:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Mutant
     - Seeds equal
     - Activations
     - Stimulus added for it
   * - top 92
     - 10 of 10
     - 10
     - rst_n aimed at tile 15 (+aim_tile=15)
   * - top 100
     - 10 of 10
     - 181,695
     - rst_n aimed at tile 9 (+aim_tile=9)
   * - top 102
     - 10 of 10
     - 29
     - rst_n swept over every clk_core offset of a push
   * - top 108
     - 10 of 10
     - 301
     - none

An activation is a clock edge at which the mutated logic gives another value than the frozen RTL, so every
survivor was exercised in these runs. Mutant 100 counts every cycle in which its wrong flag stands. The same
checks see the caught mutants:

.. code-block:: text

   seed 1: DIFFERENT mutant 94 seed 1 at 21762.275 ns: in_ready 0 against 1
   seed 1: DIFFERENT mutant 10 seed 1 at 23499.154 ns: apb_prdata 00000034 against 00000014
   seed 1: DIFFERENT mutant 98 seed 1 at 23424.054 ns: apb_prdata 00000034 against 00000014
   tile18: DONE (PASS, rc=0)
   tile18_any_modulus: DONE (FAIL, rc=2)
   tile11: DONE (FAIL, rc=2)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants check
     - Before (build/signoff)
     - After (build/mutants_dev)
   * - moorea_mrs, all / control
     - 30 of 30 / 15 of 20
     - 30 of 30 / 16 of 20
   * - mrs_tile with its own bench, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - mrs_tile by the top-level bench alone, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

Coverage is unchanged: the top at 100% of lines and 99.26% of branches (135 of 136), the tile at 100% of both.
The top-level bench's ten runs take 23.0 s of CPU time together (sign-off's bench logs, 25.9 s before).

What was not run
----------------

Only the design, bench, coverage and mutants checks were run on the new benches. Gate-level simulation repeats
the changed sweep_core_reset on both netlists and was not run, nor were the other checks of either level. The
side-by-side runs sample the allowed inputs and do not cover them all, and the formal check starts from zeros.
Neither reaches the netlist or scan mode.

Release 1.2
-----------

The mutants check ran on the patched RTL and bench of release 1.2 (signoff/moorea_mrs_eco.toml, --only
lock,design,bench,coverage,mutants, out folder build/signoff/eco_function), before the layout of the ECO was
made. It passed with the whole draw caught (30 of 30) and 16 of 20 of the control draw, against bars of 26 and 14.
The four survivors are top 92, 100, 102 and 108 above, in mrs_tile_output, mrs_load_control and mrs_serializer,
which the ECO does not change, and they are decided as above. No mutant of the draw fell in the count's high
bits. The draw placed one mutant in mrs_core_status, the busy register stuck at 0, and test=apb_reset caught it.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 626 s
   12,all,caught,test=apb_reset,"build/eco/rtl/mrs_core_status.sv:19: u_core_status.busy stuck at 0"

A count bit stuck at a value shows at a port only after 2^N results, beyond any run of the bench's time budget
for N above about 12. The formal proof of the count (make eco-proof) covers such a mutant. A copy of
mrs_core_status with bit 20 stuck at 0 fails the proof at one_bit_step, from a start state with bit 20 set, and
with the count and its binary shadow started equal just below 2^20, count_matches fails two steps later. The copy
and that second harness were made under build/ for this check and are not part of the project.
