moorea_mrs first pass to GDS
============================

The top level was taken from its synthesized netlist, with the sixteen tiles as black boxes, through the
floorplan, pins, power grid, placement with scan, the clock trunk, routing and fill to build/moorea_mrs/6_final.odb
and 6_final.gds, and then through sign-off without the decks. Every stage ran on four pinned cores
(MOOREA_CPUS=8-11, MOOREA_THREADS=4).

.. code-block:: sh

   make moorea_mrs-final
   signoff run signoff/moorea_mrs.toml --only function,logic,timing,layout,levels -j 4 --out build/signoff/moorea_mrs

The last run read the tile's views written from its routed database (build/mrs_tile/views, 144.45 × 48.87 um)
and streamed the tiles from build/mrs_tile/6_final.gds. Earlier runs read the views of the tile's clock-tree
stage, and one run was built across the moment the views changed, which sign-off caught (see below).

Stages
------

Figures of the last run, from reports/STAGE.rpt. Setup is the worst slack at SS, hold at FF, in ps, with 5% OCV
and the specification's uncertainty. Placement uses ideal clocks, the clock tree the placement estimate, global
route the routed estimate, and 6_final the parasitics that the flow extracts with the kit's rules.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 12 26

   * - Stage
     - Time
     - WNS
     - TNS
     - Hold
     - Hold buffers
     - Note
   * - floorplan, pins, grid
     - 59 s
     -
     -
     -
     -
     - die 148.77 × 907.2 um
   * - 5_place
     - 64 s
     - +0.2
     - 0
     - −23.4
     - 0
     - strip rows 29.1% used
   * - 5_cts
     - 62 s
     - +10.5
     - 0
     - +4.2
     - 509 (3.83%)
     - one strip delay buffer
   * - 5_grt
     -
     - +1.9
     - 0
     - −1.9
     - 509
     - no overflow
   * - 5_grt, after repair
     -
     - −4.4
     - −4.4
     - +2.9
     - 556 (4.09%)
     -
   * - 5_route
     - 2,254 s
     -
     -
     -
     -
     - 0 router violations
   * - 6_final
     - 69 s
     - +26.9
     - 0
     - +2.4
     - 556 (4.09%)
     - fill, SPEF, GDS
   * - sign-off
     - 22 min
     - +30.7
     - 0
     - +3.4
     -
     - see below

The flow took 42 minutes from the floorplan to GDS, of which detailed routing took 36. Global routing used 2% of
the resource with no overflow on any layer, and detailed routing needed five passes:

.. code-block:: text

   M2              677367         33542            4.95%             0 /  0 /  0
   M5              581376         21352            3.67%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 2432.
   [INFO DRT-0199]   Number of violations = 0.

The strip's cells take about 1,240 um2 of its 3,879 um2 of rows (32%). The hold buffers count 556 cells, 353 of
them delay cells behind the input buffers, against the specification's 8% of cell area. Each of the 1,665
tile-to-tile nets is one M5 wire without a via, 6.272 um long against a limit of 8.21 um (the 6.21 um channel
and 2 um).

Scan
----

The strip's 2,116 flops are swapped for SDFH twins at the floorplan and stitched by location after global
placement: chain 4 (1,027 flops) on the lower half of the clk_core flops, chain 5 (1,028) on the upper half, and
chain 6 (61) on the pclk flops. Each first synchronizer stage is followed in its chain by its own second stage,
so no chain ends on one. Once the tree is built, each chain is stitched again with the flops of one clock leaf
net next to each other (70, 75 and 8 leaf nets).

Clock tree
----------

The trunk is a binary tree along the column, BUFx12f throughout, with every node in a channel opening: a root
and three repeaters up to the middle node below tile 8, then branches of two, two, two and one tile pitch to a
node below every second tile, and a leaf buffer under each tile's clock pin. The trunk runs in the middle of a gap
of the M7 mesh, with three times the spacing on M6 and M7. The strip hangs from the pair node of tiles 1 and 2
through a tap, and the tree builder makes its trees below it. The strip is balanced to the late clock tree path
of tile 1's view (260.7 ps at SS): one BUFx4 in front of the strip's tree put its registers at 831 ps against
814 ps at the tree's estimate, and at 668.5 ps against 667.4 ps in the extracted layout. From the flow's
extracted final layout:

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 14 22 16

   * - Corner
     - Tile clock pins, ps
     - Stack skew
     - Neighbour skew
     - Strip port registers from their mean
     - Clock-pin slew
   * - SS
     - 403.0 to 413.6
     - 10.6 ps
     - 8.7 ps
     - 10.1 ps (mean 671.3)
     - 42.2 ps at most
   * - FF
     - 259.7 to 269.0
     - 9.3 ps
     - 7.6 ps
     - 7.3 ps (mean 414.4)
     -

The remaining neighbour skew is the one-pitch stub from each pair node to the upper tile of its pair.

Runs that decided something
---------------------------

**Hold at the inputs.** The first tree took 3,914 hold buffers (19.4% of the cell area) and the repair stopped
at its buffer limit (RSZ-0060). A port delay counts from its reference register, which shares no clock path with
the port's loads, so the 5% derates on the whole insertion delay (about 50 ps at FF) stand against every input.
The repair padded each in_data bit at its four queue registers. Each input buffer short of hold became an
HB4xp67 delay cell, with a second one ahead of the fanout, which left 872 hold buffers and 350 delay cells.

**Hold on the shift paths.** 819 of those 872 buffers sat on SI pins, where the location order took the chain
from one clock leaf net to another at nearly every flop. Stitching each chain again leaf net by leaf net after
the tree left 66 hold buffers, and the hold margin went from 10 to 4 ps.

**Trunk parasitics.** The first final report put the tile clock pins at 220 ps at SS, and read_spef warned on
every trunk net (STA-1652, pin clk_trunk_leaf_13:10 not found). Each trunk net had its driver's name, so the SPEF
reader took its internal nodes for pins of the buffer. The nets are now named apart from their buffers.

**Trunk skew.** With extracted parasitics the stack skew read 54.3 ps at SS, with the lower half of the column
late. A VSS strap of the M7 mesh runs right over the tiles' clock pins, and the trunk wires beside it read up to
40% more wire capacitance than others of the same length (16.4 fF against 11.7 fF on 114 um). The trunk moved to
the middle of the nearest strap gap, and then a non-default rule of three times the spacing on M6 and M7 took the
coupling between the trunk's own parallel branches away:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Stack skew, SS
     - Neighbour skew, SS
     - Tile clock pins, SS
   * - trunk over the VSS strap
     - 54.3 ps
     - 28.7 ps
     - 419.7 to 474.0 ps
   * - trunk in the strap gap
     - 41.9 ps
     - 23.4 ps
     - 432.7 to 474.7 ps
   * - with the spacing rule
     - 8.4 ps
     - 8.2 ps
     - 404.1 to 412.6 ps

**Port register skew.** The tree builder's delay buffers left the 57 ungated strip registers (in_ready, the queue
count and the write selects among them) 45 ps after the gated ones. The clock stage now bypasses the nearest
delay buffer of a branch that is later than the strip's mean by more than 12 ps, which took one buffer out and
brought the port registers to within 11 to 15 ps of their mean.

**Strip against tile 1.** The strip was first balanced to the middle of the view's early and late clock tree
paths (224 ps at SS), which it met within 3 ps. Flat timing of the stack (scripts/flat_timing.tcl and
scripts/stack_skew.py on sign-off's netlist and SPEF, with the tile's own extracted SPEF) then read the tile's
registers 268 to 315 ps after its clock pin, and the strip's registers ahead of every tile's:

.. code-block:: text

   strip        2055 registers, arrival   613.6 to   634.7 ps
   u_tile_01    3801 registers, arrival   673.7 to   720.7 ps
   MISS stack_skew: 112.4 ps over 62871 registers, from 613.6 ps at u_serializer.frame[200]$_DFF_P_/CLK
   to 725.9 ps at u_tile_02/u_operand.y_digit[23]$_DFF_P_/CLK, limit 100 ps

The strip now balances to the view's late clock tree path (260.7 ps), which took one delay buffer in front of its
tree.

**First sign-off.** The run on the first routed layout failed on structure, crossings and constrained besides
gate-level simulation:

.. code-block:: text

   fail constant_output: 22 constant outputs not listed under [[allow]] what = "constant_output": apb_prdata[10], ...
   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": apb_penable, apb_pprot[0], ...
   fail unlisted/func: 15 crossings with no [[crossing]] entry: u_tile_01.n_fwd_data[31] (asynchronous) to u_tile_02.s_fwd_data[31] ...
   fail endpoints/func: 30 endpoints are unconstrained: u_tile_02/s_fwd_data[31], u_tile_02/s_scan_en, ...

The 22 read-data bits are zero in every register of the map, and apb_penable and apb_pprot are not read by
design, so each has an [[allow]] entry with that reason. Bit 31 of n_fwd_data is tied low inside the tile, and
n_scan_en is a wire from s_scan_en, so neither has an arc in the tile's timing view. Both SDCs now set that
value on the tile pins, which makes the next tile's inputs constant. The shift-mode [[crossing]] entry for the
resets matched nothing, because sign-off does not search the shift mode, and was removed. The crossing names
now match the registers' instance names (push_request* and so on).

**Views changed mid-run.** The tile's views were rewritten from its routed database while the top was being
routed, so the top's final stage read the new LEF while the routed database held the old one, and sign-off failed
macros (lef/mrs_tile, obstructions on SLVTN and SLVTP). The top's stages depend on a stamp of the views' content,
and the next run was built on the new views throughout.

Sign-off
--------

The last run passed every check it ran except levels, and gate-level simulation stands open:

.. code-block:: text

   OPEN  gatesim      0 of 20 items passed
   FAIL  levels       0 of 1 items passed
           fail mrs_tile: no run of its own has judged this GDS; see 'signoff help levels'

Slack was +30.7 ps setup at SS and +3.4 ps hold at FF in func, and shift mode met setup by 693 ps. The static IR
drop read 0.69% on 360 VDD and 204 VSS points under the bumps (limit 1.5%), and the power was 1.90 mW with the
tiles counted only through their Liberty.

What failed or was not run
--------------------------

Gate-level simulation fails in all 20 runs, because the tile's return assertion fires at time 0 from a random
start, before reset has reached the tile. Levels stays open until the tile's own sign-off passes on its GDS. DRC
and LVS were not run at the top. The flat timing of the stack was not run here on the last layout, so the
project's stack skew figure in signoff/pending still stands from an earlier tree.
