Power recovery toward release 1.1
=================================

Release 1.0 (commit adf041d) drew 14.09 mW a tile and 228.19 mW a unit at TT over the workload's steady traffic,
twice the plan's estimate. This record gives the measurements that located the power, the changes that were
made, the make signoff run of commit 8b04054 from a clean clone, the top-level miss that it found, and the fix.

Where the power went
--------------------

make power-breakdown (scripts/power_breakdown.tcl) splits sign-off's per-instance power table of each level by
kind and by unit. On release 1.0 (runs/power_breakdown_mrs_tile_release_1_0.txt) the tile's clock tree drew
4.84 mW, 34% of the tile, in 869 cells, every buffer a BUFx12f. The multiply-add drew 11.96 mW of the 14.09 mW:
3.54 mW in its 1,746 flops, 3.76 mW in its share of the tree, 3.65 mW of logic and 0.94 mW of placement buffers.

make power-tiles (scripts/power_tiles.py) measures every tile at its own activity by the method of sign-off's
power check, with the sixteen tiles as netlists in the workload run (runs/power_tiles_release_1_0.txt). Tile 1
reads 14.086 mW, equal to sign-off's figure. It is not the largest tile: tile 2, which runs ten of the eleven
slots of the mixed-radix triangle, draws 17.75 mW, and the sixteen tiles and the strip sum to 234.08 mW against
sign-off's 228.19 mW. Sign-off counts every tile at tile 1's figure.

make power-cts gives the same measurement on a clock-tree database with parasitics estimated from placement.
On release 1.0's it reads 14.081 mW against the routed 14.086 mW (runs/power_cts_release_1_0.txt). Because every new
netlist needs a 35 minute simulation build, the tree trials were judged with a faster estimate that reuses the
release 1.0 activity by name (runs/clock_tree_trials.rst), which read 14.10 mW on the same database.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Commit
     - Change
     - Reason
   * - 5dc8199
     - tile tree of BUFx6f leaves over clusters of 30 registers within 25 um, BUFx4f and BUFx6f above, no
       dummy loads, gates more than 20 um from their registers moved to their middle, BUFx3 ahead of port
       registers more than 12 ps before their mean; tile outline taken as fixed plan values; empty routing
       ECO list at the top
     - the tree's own buffers drew most of its power; runs/clock_tree_trials.rst
   * - 1a74607
     - flops with 40 ps of setup slack at D and QN take the RVT flavor (3,630 of 3,801)
     - about 7% less clock-pin power a flop
   * - 8b04054
     - cell_mix counts the whole clock tree
     - the figure left out delay buffers and the port buffer
   * - 0614241
     - the top repairs slew and load again on the global-route parasitics
     - the top-level miss below

The tile's RTL, constraints and limits did not change, and neither did the top's RTL, floorplan, grid or tree.

The make signoff run of commit 8b04054
--------------------------------------

A clean clone of 8b04054, build/ linked to an empty folder under /var/cache, every stage at 8 threads,
SIGNOFF_RECORD=1 make signoff, started at 00:33.

.. code-block:: text

   PASS tile_build (4360 s)
   PASS tile_signoff (2276 s)
   PASS top_build (2673 s)
   FAIL top_signoff (2370 s)
   PASS tile_bench (28 s)
   PASS own_checks (2700 s)
   PASS handoff_readback (264 s)
   PASS handoff_selftest (48 s)
   verdict: SIGNOFF PASS mrs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   verdict: SIGNOFF FAIL moorea_mrs (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: 26 passed, 0 failed
   7 passed, 1 failed

The tile's floorplan, placement and clock-tree databases were byte for byte those of the trials.
runs/mrs_tile_layout.png, drawn in the release 1.1 run, is the routed tile of that run too (flops blue, clock cells red). The top's
sign-off failed its electrical check:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 64 s
           fail slew/func/SS: 69 pins over; worst _7257_/A1 0.4276 ns (at most 0.32), _7275_/A1 0.4275 ns (at most 0.32)

The 69 pins are the A1 inputs of the input queue's read multiplexer (AO21x1), all on net net401, which one
BUFx6f (place402) drives from u_input_queue.read_pointer[0] across 55 um of the strip. On the placement's estimate
the pin read 312 ps, 8 ps inside the limit, so repair_design at placement left it, and routed it reads 428 ps.
In release 1.0 the same fan-out had come out split into smaller buffers. The new tile views gave the strip a
new placement, and the top's flow, unlike the tile's, had no slew repair after placement.

Commit 0614241 adds repair_design, with 10% of slew and load margin, on the global-route parasitics of the top's
route stage, ahead of its timing repair, as the tile's global-route stage already does.

The top was then rebuilt from the clock-tree database of the 8b04054 run with that commit (route, ECO, final,
hand-off, at 8 threads), and sign-off ran on it. The repair found five nets over their limit and buffered them:

.. code-block:: text

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
   FAIL  electrical   11 of 13 items passed, 124 s
           fail slew/func/SS: 19 pins over; worst _5849_/A1 0.3285 ns (at most 0.32), _5853_/A1 0.3282 ns (at most 0.32)

The 428 ps net was cleared, and TT and FF passed, but another fan-out, 76 multiplexer inputs on one BUFx6f
(place335, net334) across 29 um, read 328.5 ps at SS once routed. Slack, clocks, constraints, crossings, grid,
equivalence and routing passed on that rebuild; the rest of its sign-off run was stopped to free the machine.
Commit 731288c raises the margin of the repair to 25%, so that a net whose global-route estimate reads above
240 ps is buffered. Rebuilt once more from the same clock-tree database with that commit, the repair buffered
more nets, and the top passed sign-off's electrical and slack checks:

.. code-block:: text

   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0038] Inserted 27 buffers in 15 nets.
   PASS  slack        30 of 30 items passed, 42 s
   PASS  electrical   13 of 13 items passed, 42 s
   figures: period_ns=0.889 setup_slack_ns=0.023487 hold_slack_ns=0.002206

A second partial run on that rebuild (signoff run --only with placement, structure, equiv, parasitics,
electrical, slack, corners, crossings, grid, clocks, constrained, exceptions, sdc, routing and lvs) passed all
fifteen checks. Power, IR drop, DRC, the benches, gate-level simulation, mutants and the record were not run on
it; the tile, the RTL and the grid are those of the 8b04054 run, whose top passed them. The rebuild kept the
8b04054 clock-tree database, so the top's clock stage, which does not repeat from run to run, was not run again.

The tile, release 1.0 against the 8b04054 run
---------------------------------------------

Both columns are sign-off's figures (build/signoff/mrs_tile/report.json of each run) unless the row names a report
or a script.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0 (adf041d)
     - 8b04054
   * - power at TT, workload's steady traffic
     - 14.09 mW
     - 10.89 mW
   * - clock tree (power breakdown)
     - 4.84 mW, 869 cells
     - 1.87 mW, 354 cells
   * - flops (power breakdown)
     - 4.11 mW
     - 3.98 mW
   * - logic / placement buffers / hold buffers
     - 3.78 / 0.99 / 0.21 mW
     - 3.77 / 0.99 / 0.16 mW
   * - sign-off's clock power (tree and gates)
     - 4.92 mW
     - 1.92 mW
   * - leakage
     - 0.039 mW
     - 0.028 mW
   * - setup at SS / hold at FF
     - +7.6 / +6.2 ps
     - +12.8 / +5.3 ps
   * - clock-pin slew at TT (sign-off)
     - 37.5 ps
     - 42.4 ps
   * - worst clock pin at SS, clock-tree stage / final (flow reports)
     - 55.7 / 55.2 ps
     - 45.0 / 52.7 ps
   * - register latency at SS, mean (final clock report)
     - 267.1 ps
     - 238.9 ps
   * - register latency spread at SS (final clock report)
     - 252.2 to 290.1 ps
     - 215.5 to 285.5 ps
   * - port registers from their mean (sign-off, window 44.45 ps)
     - 22.6 ps
     - 33.9 ps
   * - static IR drop
     - 0.34%
     - 0.23%
   * - placed cells / cell area / utilization of the core
     - 31,907 / 4,426 um2 / 64.6%
     - 30,890 / 4,248 um2 / 62.0%
   * - hold buffers (stage report)
     - 1,482, 2.44% of cell area
     - 994, 1.71%
   * - SLVT cells (stage report)
     - 0.5%
     - 0.6%
   * - wire length
     - 138,991 um
     - 136,514 um

The netlist that the floorplan reads is the frozen one, 4,095.0 um2 of cells after the scan swap, which is
59.8% of the fixed core against the 60% from which the outline was set (floorplan log).

The top and the stack in the 8b04054 run
----------------------------------------

Apart from the electrical check, the top's sign-off and the project's scripts on that build read as follows.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.0 (adf041d)
     - 8b04054
   * - unit power by sign-off (sixteen times the tile's figure and the strip)
     - 228.19 mW
     - 177.0 mW
   * - strip
     - 2.82 mW
     - 2.83 mW
   * - sixteen tiles measured one by one and the strip (make power-tiles)
     - 234.08 mW, largest u_tile_02 at 17.75 mW
     - 183.0 mW, largest u_tile_02 at 14.54 mW
   * - top IR drop as sign-off counts, and with every tile at u_tile_02's power
     - 1.39%
     - 1.07%, and 1.435% at 235.5 mW
   * - tile IR drop at u_tile_01's activity and at u_tile_02's
     - 0.34%
     - 0.23% and 0.26% (14.54 mW)
   * - top setup at SS / hold at FF
     - +22.8 / +2.7 ps
     - +24.4 / +2.6 ps
   * - flat timing, every path: setup at SS / hold at FF
     - +7.6 / +2.7 ps
     - +2.2 / +2.6 ps
   * - flat timing, channels: setup at SS / hold at FF
     - +85.3 / +32.0 ps
     - +75.5 / +38.4 ps
   * - skew across the stack (stack_skew)
     - 54.8 ps
     - 91.0 ps
   * - neighbouring tile clock pins at SS / FF (top clock report)
     - 8.4 / 7.6 ps
     - 8.4 / 7.6 ps
   * - mean latency of the unit's port registers at SS, TT, FF
     - 644.4, 488.6, 400.7 ps
     - 605.5, 462.3, 381.5 ps
   * - the unit's port registers from their mean
     - 9.5 ps
     - 11.6 ps
   * - clock-pin slew at TT
     - 38.0 ps
     - 33.8 ps
   * - top wire length
     - 80,121 um
     - 83,349 um

The largest-tile figures come from signoff/moorea_mrs_largest_tile.toml and signoff/mrs_tile_largest_tile.toml,
run with --only power,ir on the 8b04054 build. The stack skew rose by 36 ps because the tile's registers now
spread over 70 ps of latency at SS (215.5 to 285.5 ps) instead of 38 ps: the gated branches are no longer
padded with dummy loads, and the constant store's shallow tree comes earliest. The unit's port registers moved
38.9 ps earlier at SS, inside sign-off's 44.45 ps window. Every own script passed on that build.

The top's routing ECO list was empty, so its routed database went through the final stage unchanged, and
sign-off's routing and DRC checks found nothing on it. That confirms the empty list on this build.

The strip's tree
----------------

The strip's tree was looked at in the same way, on the top's placed database of release 1.0 with the release 1.0
tile views, by running the top's clock stage with the tile's tree settings for the strip (BUFx6f roots and leaves
over clusters of 30 within 25 um, BUFx4f and BUFx6f above, no dummy loads) and estimating its power as for the
tile trials. The strip's tree and trunk went from 282 cells and 1.40 mW to 187 cells and 1.10 mW, and the strip
from 2.87 to 2.57 mW, with the clk_core port registers within 12.4 ps of their mean. But one clock pin of the
input queue reached 84.2 ps at SS, which the top's clock stage, unlike the tile's, has no slew pass to repair.
The 0.3 mW are 0.2% of the unit, so the strip keeps its tree in this work; a slew pass would have to come first.

After the 8b04054 run
---------------------

The worst setup of flat timing in the 8b04054 run, +2.2 ps at SS, was a strip path from an input port (in_valid
to in_ready), not a path inside a tile. In the top of commit 731288c, rebuilt as above, flat timing read +0.4 ps
on that path against +23.5 ps at the top's sign-off: the input ports' budgets count from the mean clock arrival
of the registers that the session sees, and in flat timing that mean takes in the tiles' registers, which lie
about 23 ps later than the strip's. Commit 06620b1 repairs the top's setup to 30 ps of margin on its global-route
parasitics, which touched three endpoints there, and commit deea336 leaves out the top's last optimize_mirroring
so that its clock stage repeats. Release 1.1 is the make signoff run of a clean clone of 06620b1
(runs/release_1_1.rst): flat timing's worst setup there is +12.8 ps, inside a tile, and the strip path has more.

The strip's slew pass and tree (above) and the clock rules' M1 and M2 spacing (runs/clock_ndr.rst) are left for
later releases.
