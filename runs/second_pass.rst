Second pass to GDS, at RTL freeze
=================================

Both levels were built again from the frozen RTL (commit 25e5b78) with the flow of commit f188a64: the tile
from synthesis to its GDS and hand-off views, then the top on those views. Each stage ran at 8 threads, the
tile on cores 0 to 7 and the top on its default cores (MOOREA_CPUS=0-7).

.. code-block:: sh

   make mrs_tile-gds mrs_tile-views mrs_tile-handoff
   signoff run signoff/mrs_tile.toml -j 6 --out build/signoff/mrs_tile
   make moorea_mrs-final moorea_mrs-handoff
   signoff run signoff/moorea_mrs.toml -j 12 --out build/signoff/moorea_mrs
   make own-checks

RTL changes at freeze
---------------------

Two changes were made, each for a failing check.

The tile's return assertions (no injected word may meet a word from the north, and five words must leave
before the next frame) were guarded by the tile's reset alone. Sign-off's gate-level runs start every register
at random or at one, so the guard itself was random until reset reached the tile, and all 20 runs of the top
failed at time 0. The checks now wait for a flag that has an initial value of zero and is set by the reset.
The flag feeds nothing else and leaves synthesis with the assertions. A gate-level run of the top on the old
layout with the new RTL passed 20 of 20.

The multiply-add indexed members of packed structs with a loop variable, which Icarus rejects ("not allowed in
a constant expression"). The digit products now pass through local packed arrays. The tile's netlist grew from
29,412 to 29,419 cells, and the four-state simulation runs.

The four-state script used to pass whatever its bench printed, because vvp ends with status 0 after $finish.
Its self-test (the collector's out_valid without its reset) caught that once the simulation could run. The
script now fails unless the bench prints its PASS line.

mrs_tile
--------

Figures from reports/STAGE.rpt of the tile flow. Setup is the worst slack at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 10 10 16 18

   * - Stage
     - Time
     - WNS
     - TNS
     - Hold
     - Hold buffers
     - Cell area
   * - placement
     - 151 s
     - +2.8
     - 0
     - −30.4 (ideal)
     - 0
     - 4,148 um2 (61%)
   * - clock tree
     - 75 s
     - +1.0
     - 0
     - −1.1
     - 1,357 (2.24%)
     - 4,442 um2 (65%)
   * - global route, before repair
     - 230 s
     - −68.2
     - −5,887
     - −7.3
     - 1,357
     -
   * - global route
     -
     - +0.3
     - 0
     - +8.0
     - 1,473 (2.43%)
     - 4,449 um2
   * - detailed route
     - 1,694 s
     - +7.2
     - 0
     - +3.1
     - 1,473
     - 0 router violations
   * - ECO and final
     - 999 s
     - +7.6
     - 0
     - +6.2
     - 1,482 (2.44%)
     - 4,450 um2 (65%)

The ECO found 9 hold endpoints after routing, added 9 buffers and routed them clean. The full sign-off run of
the tile gave SIGNOFF PASS with 27 checks passed and 7 not applicable:

.. code-block:: text

   figures: ... synth_cells=29419 die_area_um2=7059.3 core_area_um2=6851.7 cell_area_um2=4426.3
   wire_length_um=1.3899e+05 power_mw=3.2725 period_ns=0.889 setup_slack_ns=0.007636 hold_slack_ns=0.00618
   SIGNOFF PASS mrs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its mutants check ran on the bench with the fourth scrambled image, and the tile's own scripts passed: four scan
chains of 3,801 flops, hold buffers 2.44% of cell area, SLVT 0.51% of cells, utilization 59.77% at the floorplan,
latency 23 cycles a tile and 2 on the return.

moorea_mrs
----------

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 10 10 16 18

   * - Stage
     - Time
     - WNS
     - TNS
     - Hold
     - Hold buffers
     - Note
   * - placement
     - 76 s
     - +27.5
     - 0
     - −25.0 (ideal)
     - 0
     -
   * - clock tree
     - 53 s
     - +15.9
     - 0
     - +3.8
     - 432 (3.28%)
     - one strip delay buffer
   * - global route, after repair
     -
     - +6.3
     - 0
     - +3.3
     - 437 (3.31%)
     - no overflow, 2.33% of the resource
   * - detailed route
     - 1,418 s
     -
     -
     -
     -
     - 0 router violations
   * - final
     -
     - +29.1
     - 0
     - +3.0
     - 437
     - fill, SPEF, GDS

The tile-to-tile nets stayed one straight M5 wire each. From the extracted final layout, the tile clock pins
arrive at 402.2 to 410.3 ps at SS (stack skew 8.1 ps, neighbour skew 7.8 ps) and 259.1 to 266.4 ps at FF, the
1,588 core port registers are within 10.4 ps of their mean at SS, and the worst clock-pin slew is 44.3 ps.

Strip against the tiles
~~~~~~~~~~~~~~~~~~~~~~~

The first top built on the new views balanced the strip's tree to the late clock tree path of the tile's
timing view (248.3 ps at SS). Flat timing of the routed stack (scripts/flat_timing.tcl and scripts/stack_skew.py
on the flow's netlists and SPEF) then put every strip register ahead of every tile register:

.. code-block:: text

   strip        2055 registers, arrival   612.8 to   632.6 ps
   u_tile_01    3801 registers, arrival   667.9 to   708.1 ps
   MISS stack_skew: 100.7 ps over 62871 registers, from 612.8 ps at u_input_queue.entry[1303]$_DFF_P_/CLK
   to 713.4 ps at u_tile_02/slot[242]$_DFF_P_/CLK, limit 100 ps

The view's clock tree path lies below the tile's registers, which its own final clock report puts 252.2 to 290.1
ps after the clock pin (mean 267.1 ps, midway between early and late). The clock stage now reads that report
and balances the mean of the strip's registers to tile 1's clock pin plus 267.1 ps, both taken midway between
early and late arrival. The placement estimate then asked for one BUFx4 ahead of the strip's tree (779.1 ps
against 787.2 ps), and the routed stack read:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Strip balanced to
     - Strip registers, SS
     - Tile registers, SS
     - Stack skew
   * - the view's late clock tree path
     - 612.8 to 632.6 ps
     - 665.1 to 713.4 ps
     - 100.7 ps
   * - the tile registers' mean latency
     - 656.7 to 676.9 ps
     - 665.4 to 713.7 ps
     - 57.0 ps

Flat timing of that stack met every neighbour path: setup +91.7 ps and hold +68.7 ps at SS, setup +278.7 ps and
hold +33.1 ps at FF. The worst FF hold is the scan input of chain 0 into tile 1.

Sign-off
--------

The top's full run judged the layout on the tile views and the tile's GDS, and every check that applies passed
except record:

.. code-block:: text

   PASS  macros       7 of 7 items passed, 44 s
   PASS  clocks       16 of 16 items passed, 110 s
   PASS  gatesim      20 of 20 items passed, 311 s
   PASS  ir           2 of 2 items passed, 367 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 816 s
   PASS  drc          3 of 3 items passed, 1472 s
           note: the deck ran on 273 of the die's 1365 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for moorea_mrs: run once with --record, and commit it

Setup was +29.2 ps at SS (in_valid to in_ready) and hold +2.9 ps at FF in func, and the shift mode met setup by
680 ps. The static drop was 0.48% on VDD and 0.77% on VSS over the 360 and 204 bump points, and the workload's
power at TT 54.46 mW, 52.36 mW of it in the sixteen tiles. The levels check counts 456,660 placed cells over both
levels. Both levels were then run once more with --record, the tile first, so that the top's levels check finds
the tile's run:

.. code-block:: text

   SIGNOFF PASS mrs_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS moorea_mrs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/signoff.csv holds the figures of those two runs. The tile was run once more after its own bench joined its
mutants check (below), and that run compares its figures with the recorded ones.

Tile mutants
~~~~~~~~~~~~

A mutant of the tile sits in all sixteen tiles of the top-level bench, and four of the tile's draw survived there
(28 of 30 and 18 of 20): an inverted bit of the input tag register, which cancels over sixteen tiles, a stuck bit
of the leading-zero count, and the lost resets of the sum stage's valid bit and of the output's valid bit. The
tile bench (tests/tile/mrs_tile_tb.sv) now joins the tile's sign-off as an extra bench. It checks the tag of every
word on one tile, moduli of every bit length from 2 to 31, and the valid outputs through six resets cut into
back-to-back traffic. A run of lock, design, bench, coverage and mutants on the tile then gave 29 of 30 and 20 of
20, with 100% of lines and branches. The one survivor changes the leading-zero count only for a modulus of 0,
which the specification does not allow (every prime lies between 3 and 2^31 − 1). An extra bench does not count
at a release, where the top-level bench alone gives the tile 28 of 30 and 18 of 20.

make signoff
~~~~~~~~~~~~

The whole sign-off was then run as one command on the built layouts (``taskset -c 0-9 make signoff
SIGNOFF_JOBS=10``; the flow steps found every stage current and rebuilt nothing). Its summary:

.. code-block:: text

   PASS tile_build (0 s)
   PASS tile_signoff (1518 s)
   PASS top_build (2 s)
   PASS top_signoff (1443 s)
   FAIL own_checks (1439 s)
   verdict: SIGNOFF PASS mrs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   verdict: SIGNOFF PASS moorea_mrs: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: 22 passed, 1 failed

   4 passed, 1 failed

Both levels passed in full, the record check included, with the tile's own bench in its mutants check (29 of 30
and 20 of 20). Every own script passed on the files that sign-off judged. The one failure was the scan shift
script's self-test, which still missed on its broken chain but for a reason that its pattern did not allow:

.. code-block:: text

   MISS selftest_scan_shift: failed for another reason (exit 1): MISS scan_shift_tile: chain 1 (s_scan_in[1] to
   n_scan_out[1]) has 950 flops but inverts, so it holds an inverter or a non-inverting flop

The self-test cuts a chain by putting one flop's SI on its own D net. In the frozen netlist that flop is
addend[190], whose D net is multiplier[189], so the pattern still arrives through that register pair, inverted.
The self-test now also accepts a chain that inverts, and passes. make own-checks was run again afterwards:

.. code-block:: text

   own-checks: 23 passed, 0 failed

What failed or was not run
--------------------------

DRC at the top ran on 273 of its 1,365 windows and at the tile on 36 of its 75, as sign-off draws them. The
tile's comparison of RTL and final netlist is not a full proof: 32 of its 11,603 compare points (sum bits of the
multiply-add) rest on 20,000 random cycles. Both levels compare RTL and netlist with scan_en at 0 and leave the
scan outputs out, which the scan shift simulation covers instead. The five control mutants that survived
are listed in runs/runs.rst with the reason each stood, and were later settled in runs/mutants.rst. The timing of the stack as one netlist is the project's
own flat timing on the flow's parasitics; sign-off times the top with the tiles' views.
