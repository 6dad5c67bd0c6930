mrs_tile first pass to GDS
==========================

The tile was taken from the placed database through the clock tree, global and detailed routing, the routed ECO
stage and fill to build/mrs_tile/6_final.odb and 6_final.gds, and signed off in full. Every stage ran with
FLOW_THREADS=8.

.. code-block:: sh

   make mrs_tile-gds
   make mrs_tile-views mrs_tile-handoff
   signoff run signoff/mrs_tile.toml -j 8 --out build/signoff/mrs_tile

Stages
------

Figures of the last run, from reports/STAGE.rpt. Setup is the worst slack at SS, hold at FF, both in ps with
5% OCV and the specification's uncertainty. Placement and clock-tree figures use the placement estimate, global
route the routed estimate, and the routed stages parasitics extracted with the kit's rules. Hold buffers and SLVT
are counted over logic cells, without taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 9 9 9 13 9 9 10

   * - Stage
     - Time
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router violations
     - Cell area um2
     - Hold buffer area
     - SLVT
   * - 3_place
     - 137 s
     - −5.8
     - −96.5
     - −30.7
     -
     -
     - 4,182 (61%)
     - 0
     - 0.1%
   * - 4_cts
     - 63 s
     - +1.8
     - 0
     - +7.9
     -
     -
     - 4,469 (65%)
     - 2.0%
     - 0.3%
   * - 5_1_grt, before repair
     -
     - −75.1
     - −19,746
     - +2.8
     - 0
     -
     - 4,469 (65%)
     - 2.0%
     - 0.3%
   * - 5_1_grt
     - 187 s
     - 0.0
     - 0
     - +8.0
     - 0
     -
     - 4,475 (65%)
     - 2.1%
     - 0.4%
   * - 5_2_route
     - 1,621 s
     - +11.1
     - 0
     - +4.7
     -
     - 0
     - 4,475 (65%)
     - 2.1%
     - 0.4%
   * - 5_3_eco
     - 1,010 s
     -
     -
     -
     -
     - 0
     -
     -
     -
   * - 6_final
     - 43 s
     - +11.4
     - 0
     - +5.6
     -
     - 0
     - 4,475 (65%)
     - 2.1%
     - 0.4%
   * - sign-off
     - 30 min
     - +11.4
     - 0
     - +5.6
     -
     - 0
     - 4,452 (65.3%)
     - 2.1%
     - 0.4%

The floorplan took 15 s and the GDS 3 s, so the flow from the floorplan to GDS took 51 minutes. The tile has
1,270 hold buffers (BUFx2, RVT) and 123 SLVT cells, against the specification's 8% of cell area and 32% of
cells. Global routing used 58% of M2, 33% of M3, 32% of M4 and 3% of M5, with no overflow on any layer:

.. code-block:: text

   M2              168437         97961           58.16%             0 /  0 /  0
   M5              176988          4661            2.63%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RSZ-0032] Inserted 2 hold buffers.

The ECO stage found two scan-in hold paths below its 6 ps margin on the routed tile and added two hold buffers,
then routed them incrementally with no violation.

Clock tree
----------

The tree starts at a BUFx12f on the clock pin in the middle of the south edge and runs on M4 and M5, with the
clock wire estimate set to those layers. At the final layout the flow's own report reads:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Register latency, ps
     - Mean, ps
     - Port registers from the mean, ps
     - Clock-pin slew, ps
   * - SS
     - 257.2 to 301.0
     - 268.2
     - −7.4 to +10.9
     - 38.3 at most
   * - FF
     - 156.7 to 184.1
     - 164.1
     - −5.9 to +10.8
     -

Sign-off measured 33.9 ps of clock-pin slew at TT (limit 60), 43.8 ps of register skew and 10.9 ps of port
register skew (window 30 ps).

Runs that decided something
---------------------------

**Global route without repair.** With the clock tree as first built, global routing read −47.1 ps (TNS
−2,628 ps) against +0.2 ps after the tree, on the multiply-add's sum and estimate registers, with no overflow.
The run was stopped before detailed routing. The path showed the routed estimate on M2 and M3 and a launch
clock 28 ps later than the capture clock between two gated trees. The next run allowed SLVT cells to the repair
commands and repaired slew, setup and hold again on the global-route estimate, with incremental rerouting.

**Clock slew at SS.** The first trees left 73 ps of slew at SS at the root buffer, whose input wire the port
drove across half the tile, 80 ps at the roots of the gated trees behind ICGx1, and 72 ps at H-tree levels whose
branch buffer drove up to fifteen leaf buffers. Each fix was taken in turn: a root buffer on the clock pin, the
clock gates at ICGx4, a buffer every 10 um, and one size up for a driver with a sink over 45 ps. The last run of
this kind still read 64.8 ps at global route:

.. code-block:: text

   clock_pins 4485 slew_max_ps 64.8 (clkbuf_leaf_9_g_lane\[0\].u_modmuladd.u_estimate.gated_clk/A) over_60_ps 4

A fanout limit of 8 before clock_tree_synthesis, which the tree builder follows, brought it to 43.4 ps after the
tree and 41.3 ps at global route, and the routed tile reads 38.3 ps.

**First full sign-off.** The first routed run (+7.5 ps setup, +5.4 ps hold at sign-off) failed only on
structure and on a missing record row:

.. code-block:: text

   fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": n_fwd_data[31]
   fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": n_scan_out[0], ...

Bit 31 of the forward word is zero because every multiply-add result lies below its prime, so it is listed
with that reason. The scan outputs kept the tie cell and the buffer that synthesis puts on a constant output,
on a net that still carried the port's name, so the written netlist drove each port twice. The stitch now removes
that driver chain. The ECO's hold margin went from 5 to 6 ps, because the incremental reroute took back 0.1 ps
and left 4.9 ps in the flow's own figure. The second run passed every design check and was recorded in
runs/signoff.csv. Its verdict still read FAIL, on the three open rows of signoff/pending under which nothing
failed any more. With those rows removed, a third full run on the same layout gave:

.. code-block:: text

   SIGNOFF PASS mrs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - First run
     - Second run
   * - setup slack at SS
     - +7.5 ps
     - +11.4 ps
   * - hold slack at FF
     - +5.4 ps
     - +5.6 ps
   * - clock-pin slew at TT
     - 35.7 ps
     - 33.9 ps
   * - port register skew
     - 12.2 ps
     - 10.9 ps
   * - power at TT
     - 3.25 mW
     - 3.25 mW
   * - static drop
     - 0.22%
     - 0.22%
   * - structure
     - FAIL
     - PASS

Not checked
-----------

Flat timing of the stack with these views, the scan shift simulation and the four-state simulation were not
run here. The timing views were written with the clock driver left out of the constraints, and their figures
were not compared with the layout's own timing.
