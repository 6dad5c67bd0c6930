Release 1.1
===========

Release 1.1 is commit 06620b1. It lowers the unit's power at the same clock (1.125 GHz at SS), outline,
function, RTL and sign-off as release 1.0 (commit adf041d). This record gives the changes since release 1.0, the
make signoff run from a clean clone of the release commit, sign-off's --release runs and two more DRC draws on
that build, and the figures of both releases side by side. The measurements and trials that led to the changes
are in runs/power_recovery.rst and runs/clock_tree_trials.rst.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 54 34

   * - Commit
     - Change
     - Reason
   * - 5dc8199
     - tile tree of BUFx6f leaves over clusters of 30 registers within 25 um, BUFx4f and BUFx6f above, no
       dummy loads, clock gates more than 20 um from their registers moved to their middle, BUFx3 ahead of
       port registers more than 12 ps before their mean; the tile's outline as fixed plan values of its
       floorplan script; empty routing ECO list at the top
     - the tree's own buffers drew a third of the tile (runs/clock_tree_trials.rst)
   * - 1a74607
     - tile flops with 40 ps of setup slack at D and QN take the RVT flavor (3,630 of 3,801)
     - about 7% less clock-pin power a flop
   * - 8b04054
     - cell_mix counts the whole clock tree
     - the figure left out delay buffers and the port buffer
   * - 0614241, 731288c
     - the top repairs slew and load again on its global-route parasitics, at 25% of margin
     - a fan-out of the input queue reached 428 ps at SS once routed in the 8b04054 run (runs/power_recovery.rst)
   * - deea336
     - the top's clock stage without its last optimize_mirroring; GDS written without time stamps
     - the stage mirrored 2,015 or 2,016 cells from one run to the next (MOOREA-MRS, section Repeatability)
   * - 06620b1
     - the top repairs setup to 30 ps of margin on its global-route parasitics
     - a path from an input port has about 23 ps less in flat timing of the stack than at the top: in the
       top of 731288c, in_valid to in_ready read +23.5 ps at sign-off and +0.4 ps flat at SS

The RTL (frozen at commit 25e5b78), the constraints, the limits, the testbench of release 1.0, the top's
floorplan, grid and trunk are unchanged.

make signoff from a clean clone
-------------------------------

Commit 06620b1 was cloned into a new folder with build/ linked to an empty folder under /var/cache, and the whole
sign-off ran as one command, started at 05:26. Every stage ran at its pinned 8 threads, the top's on cores 0 to 7:

.. code-block:: sh

   git clone /work/main checkout && cd checkout && ln -s /var/cache/moorea-mrs/clean-06620b1/build build
   SIGNOFF_RECORD=1 make signoff

The summary lines:

.. code-block:: text

   PASS tile_build (4382 s)
   PASS tile_signoff (2701 s)
   PASS top_build (3265 s)
   PASS top_signoff (2707 s)
   PASS tile_bench (28 s)
   PASS own_checks (2575 s)
   PASS handoff_readback (226 s)
   PASS handoff_selftest (43 s)
   verdict: SIGNOFF PASS mrs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   verdict: SIGNOFF PASS moorea_mrs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: 26 passed, 0 failed

   8 passed, 0 failed

The run took 3 h 40 min. SIGNOFF_RECORD=1 wrote each level's figures to runs/signoff.csv of the clone in place
of comparing them; that file is committed as the record. The tile's rows did not change against the 8b04054
run's; the top's moved in cell area, slack, power and wire length. The hand-off read-back found the LEF, Liberty,
GDS and pins of both levels consistent, with worst setup +12.8 ps and hold +5.3 ps in the tile's views and
+37.8 ps and +3.0 ps in the unit's.

Repeatability
-------------

The tile of this build equals the tile of the 8b04054 run (runs/power_recovery.rst) byte for byte (sha256) in
every stage database, the final netlist, the Liberty and LEF views, the constraints and the budget files, so its
sign-off figures are that run's to the last digit and runs/signoff.csv kept its tile rows. Its SPEF files differ
in their DATE line only, and its GDS in its time stamps, which the 8b04054 run still wrote. The top's synthesis,
floorplan, pins, grid and placement databases equal those of the 8b04054 run.

Without optimize_mirroring the top's clock stage repeats. A separate session in another clone on cores 8 to 14
rebuilt the top from the placed database of the 8b04054 run, 84 minutes before this run's clock stage, with the
clock stage of commit deea336 and the later stages of 06620b1 (the two differ only in the route stage's setup
margin). Its clock-tree, routed, ECO and final databases, final netlist and final DEF are byte for byte those of
this run, and so are its tile and top GDS files once that session wrote them with the release's GDS script.
That session's partial sign-off (slack, clocks, electrical, routing, parasitics, DRC and LVS) therefore judged
the same layout an hour before this run did, and found the same.

The release bars
----------------

signoff run --release then ran on each level on the same build, each with its own --out
(build/signoff/mrs_tile_release and build/signoff/moorea_mrs_release), after make signoff had recorded the
figures. The tile's run started as soon as the tile's sign-off had ended, beside the top's build:

.. code-block:: text

   SIGNOFF PASS mrs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS moorea_mrs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With --release the record check compares each figure with runs/signoff.csv, and nothing may be open:
signoff/pending holds no row. Every recorded figure of both levels equalled the record.

More DRC draws
--------------

On the same build the top's DRC ran twice more, each draw with its own --out:

.. code-block:: text

   signoff run signoff/moorea_mrs.toml --only drc --seed 2 --out build/signoff/moorea_mrs_drc_seed2
   PASS  drc          3 of 3 items passed, 6975 s
           note: the deck ran on 273 of the die's 1365 windows; --seed draws others
           note: 245892 markers lie in 18 rules that stock blocks break too, and are not judged

   signoff run signoff/moorea_mrs.toml --only drc --seed 3 --out build/signoff/moorea_mrs_drc_seed3
   PASS  drc          3 of 3 items passed, 6776 s
           note: the deck ran on 273 of the die's 1365 windows; --seed draws others
           note: 246236 markers lie in 18 rules that stock blocks break too, and are not judged

Each draw runs the kit's deck on 273 of the die's 1,365 windows; the make signoff run's own draw found 242,872
stock-class markers and nothing judged. The two draws ran at 2 jobs each beside other runs, hence their time.
How far the three draws' windows overlap was not worked out.

Release 1.0 against release 1.1
-------------------------------

Both columns are the make signoff runs from clean clones of the release commits (build/signoff/NAME/report.json
of each) unless a row names a report or a script. The power breakdowns are make power-breakdown on each run
(runs/power_breakdown_mrs_tile_release_1_0.txt and runs/power_breakdown_mrs_tile.txt, the top's likewise).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Tile (mrs_tile)
     - Release 1.0 (adf041d)
     - Release 1.1 (06620b1)
   * - power at TT, workload's steady traffic, u_tile_01's activity
     - 14.09 mW
     - 10.89 mW (−22.7%)
   * - clock tree
     - 4.84 mW, 869 cells
     - 1.87 mW, 354 cells
   * - flops
     - 4.11 mW
     - 3.98 mW
   * - logic
     - 3.78 mW
     - 3.77 mW
   * - placement buffers
     - 0.99 mW, 818 cells
     - 0.99 mW, 816 cells
   * - hold buffers
     - 0.21 mW, 1,482 cells
     - 0.16 mW, 994 cells
   * - clock gates, port buffers, other repair
     - 0.08, 0.06, 0.01 mW
     - 0.05, 0.06, 0.01 mW
   * - leakage, all cells
     - 0.039 mW
     - 0.028 mW
   * - setup at SS / hold at FF
     - +7.6 / +6.2 ps
     - +12.8 / +5.3 ps
   * - clock-pin slew at TT (sign-off)
     - 37.5 ps
     - 42.4 ps
   * - register latency at SS: mean, and the spread of the registers (sign-off, final clock report)
     - 267.1 ps; 252.2 to 290.1 ps
     - 238.9 ps; 215.5 to 285.5 ps
   * - port registers from their mean at SS (sign-off, window 44.45 ps)
     - 22.6 ps
     - 33.9 ps
   * - static IR drop, VDD / VSS
     - 0.33% / 0.34%
     - 0.23% / 0.23%
   * - placed cells / cell area / utilization of the core (sign-off placement)
     - 31,907 / 4,426 um2 / 64.9%
     - 30,890 / 4,248 um2 / 62.3%
   * - netlist at the floorplan against the 60% plan (tile_utilization)
     - 59.77%
     - 59.77%
   * - hold buffers, share of cell area (cell_mix)
     - 2.44%
     - 1.71%
   * - SLVT cells (cell_mix)
     - 0.51%
     - 0.59%
   * - wire length
     - 138,991 um
     - 136,514 um
   * - mutants all / control; lines / branches
     - 29 of 30 / 20 of 20; 100% / 100%
     - 29 of 30 / 20 of 20; 100% / 100%

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Unit (moorea_mrs)
     - Release 1.0 (adf041d)
     - Release 1.1 (06620b1)
   * - power by sign-off: sixteen times u_tile_01's figure and the strip
     - 228.19 mW
     - 177.01 mW (−22.4%)
   * - strip
     - 2.82 mW
     - 2.85 mW
   * - strip clock tree / flops / placement buffers / hold buffers
     - 1.34 / 1.10 / 0.11 / 0.03 mW
     - 1.35 / 1.11 / 0.10 / 0.03 mW
   * - sixteen tiles measured one by one and the strip (make power-tiles)
     - 234.08 mW
     - 183.05 mW
   * - largest and smallest tile
     - u_tile_02 17.75 mW, u_tile_11 12.03 mW
     - u_tile_02 14.54 mW, u_tile_11 8.86 mW
   * - static IR drop, VDD / VSS, as sign-off counts
     - 0.95% / 1.39%
     - 0.73% / 1.07%
   * - top IR drop with every tile at u_tile_02's power (signoff/moorea_mrs_largest_tile.toml)
     - not run
     - VDD 0.98% / VSS 1.435%, at 235.5 mW
   * - tile IR drop at u_tile_02's activity (signoff/mrs_tile_largest_tile.toml)
     - not run
     - VDD 0.261% / VSS 0.247%, at 14.54 mW
   * - eight units at TT
     - 1.83 W, 1.69 W/mm2
     - 1.42 W, 1.31 W/mm2
   * - setup at SS / hold at FF
     - +22.8 / +2.7 ps
     - +38.9 / +2.8 ps
   * - mean latency of the unit's clk_core port registers at SS, TT, FF (sign-off)
     - 644.4, 488.6, 400.7 ps
     - 604.6, 461.2, 380.4 ps (39.8, 27.4, 20.3 ps earlier; window 44.45 ps)
   * - the unit's port registers from their mean at SS (sign-off)
     - 9.5 ps
     - 13.5 ps
   * - neighbouring tile clock pins at SS / FF (top clock report)
     - 8.4 / 7.6 ps
     - 10.2 / 9.9 ps
   * - tile clock pins at SS (top clock report)
     - 422.1 to 432.2 ps
     - 416.2 to 427.5 ps
   * - clock-pin slew at TT (sign-off)
     - 38.0 ps
     - 34.5 ps
   * - placed cells / cell area of the strip
     - 6,678 / 1,238.7 um2
     - 6,759 / 1,247.7 um2
   * - hold buffers, share of the strip's cell area (cell_mix); SLVT
     - 3.30%; none
     - 3.52%; none
   * - wire length
     - 80,121 um
     - 83,770 um
   * - DRC: judged markers / stock-class markers in the drawn windows
     - 0 / 242,843
     - 0 / 242,872
   * - mutants all / control; lines / branches
     - 30 of 30 / 16 of 20; 100% / 99.26%
     - 30 of 30 / 16 of 20; 100% / 99.26%
   * - cells over both levels (all_levels_cells)
     - 456,660
     - 456,660

The tile's figures are those of the 8b04054 run to the last digit (section Repeatability). The stack skew and
flat timing are in the section on the own scripts below.

The tile's power fell by 3.20 mW, of which 2.97 mW in the clock tree and 0.13 mW in the flops, 3,630 of which
are now RVT. The tree has 354 cells (sign-off's power table): 324 BUFx6f, 12 BUFx3 ahead of port registers,
and 17 BUFx12f and one BUFx16f, among them the clock_root port buffer, where the slew pass sized drivers up,
against 685 BUFx12f and 184 inverters in release 1.0. The logic and the placement buffers did not move.
Sign-off counts every tile at u_tile_01's figure, which is not the largest: measured one by one on the same
netlist, the tiles draw 8.86 (u_tile_11) to 14.54 mW (u_tile_02, which runs ten of the eleven slots of the
mixed-radix triangle), and the sixteen and the strip sum to 183.05 mW, 3.4% over sign-off's 177.01 mW
(runs/power_tiles.txt).

Own scripts
-----------

All 26 own scripts passed on the files that sign-off judged (build/scripts/logs of the run):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result
   * - flat timing, every path of the stack
     - SS func: setup +12.8 ps (inside a tile; the strip's worst, in_valid to an input queue gate's enable,
       +17.3 ps), hold +11.1 ps; FF func: hold +2.8 ps (strip), +5.3 ps inside a tile; SS shift: hold
       +17.9 ps; FF shift: hold +2.8 ps, +11.6 ps inside a tile; channels and strip to tile 1: setup +65.6 ps
       at SS, hold +37.7 ps at FF. The shift sessions of this run timed only the registers without a clock
       gate. The corrected script gives +11.1 ps (SS shift) and +5.3 ps inside a tile (FF shift) on the same
       layout (runs/eco_1_2.rst, section Flat timing in shift mode)
   * - stack skew
     - 91.5 ps over 62,871 registers at SS, from 634.0 ps (u_input_queue.entry[1188]) to 725.5 ps (a
       multiply-add register of u_tile_02), limit 100 ps
   * - scan shift
     - tile 4 chains, 3,801 flops; top 7 chains, 62,932 flops; every pattern bit through
   * - latency
     - tile 23 cycles (limit 26), return 2 (limit 2), total 408 (limit 470)
   * - cell mix
     - hold buffers 1.71% of the tile's cell area and 3.52% of the strip's; SLVT 0.59% and 0.00% of cells
   * - tile utilization, channel nets, pin order, four-state
     - 59.77% (target 60%); 1,665 nets straight, longest 6.256 um; 519 south pins in order; no unknown control
       output in 708 samples
   * - self-tests
     - each of the ten scripts' self-tests misses on its bad input, as it must

The total latency script read the bench log of the tile's --release run (build/signoff/mrs_tile_release), which
had started in the same build folder before the own scripts ran and ran the same bench on the same RTL; make
signoff alone reads build/signoff/mrs_tile. Against the 8b04054 run, flat timing's worst setup moved from the
strip (+2.2 ps, in_valid to in_ready) to inside a tile (+12.8 ps, as before), which is the margin that commit
06620b1 gave the input paths.

The routing ECO list
--------------------

flow/moorea_mrs/eco_nets.txt is empty. The list is to come from sign-off's routing and DRC checks of a build
routed without the ECO and taken through the final stage; with an empty list this build is such a build, since
the ECO stage then copies the routed database unchanged (5_eco.odb equals 5_route.odb byte for byte here). On
this build sign-off's routing check passed 6 of 6 items and its DRC 3 of 3, in the drawn windows and in two more
draws below, so the list stays empty, and this run is the one that the list names.

Clock rule markers on the release routing
-----------------------------------------

The router's own read-back check (runs/clock_ndr.rst, section The check) ran again, one pass at 2 threads, on
the routed database of this layout (the separate session's 5_route.odb, byte for byte this run's), and each
marker was measured the same way. It found 64 markers, against 58 on the 8b04054 routing and 70 in release 1.0.
All 64 are Metal Spacing markers at a pin of a net with one of the CTS_NDR_* rules, where the net comes down to
its cell, and none lies along a wire: 12 on M1 and 52 on M2. The other shape is a rail in 49 (VSS 25, VDD 24),
a signal wire in 10 and a cell's own shape in 5. On M1 every spacing is 18 nm to a rail and 19.3 to 19.7 nm to
a cell; on M2 it is 27 nm to a rail, 18 nm to a signal wire (one at 31.6 nm) and 34.1 nm to a cell. Every one
meets the LEF's spacing (18 nm) and none the rule's 36 nm. The pins are 26 BUFx12f inputs, 24 BUFx12f outputs and
14 ICGx1 clock outputs. Sign-off's routing check holds nets with a non-default rule to the LEF's spacing, as its
note says, and passed. The cause and the fix proposed in runs/clock_ndr.rst stand as they were.

What was not checked, and known weaknesses
------------------------------------------

Nothing is open in signoff/pending. The following were not checked, or are weaker than a reader might assume:

- The job's power target for the unit, 180 mW, is met on sign-off's count (177.01 mW), which gives every tile
  u_tile_01's figure. By the sixteen tiles measured one by one and the strip the unit draws 183.05 mW, 1.7% over
  that target. The measured figures are not sign-off's: they come from make power-tiles, which follows the
  method of sign-off's power check on the same netlist and parasitics and equals its figure for u_tile_01.
- DRC ran on the windows that sign-off draws: 273 of the top's 1,365 and 36 of the tile's 75, and at the top two
  more draws (seeds 2 and 3). How far the draws' windows overlap was not worked out. Markers in the 18 rules (top)
  and 13 rules (tile) that stock blocks break too are not judged.
- Sign-off's routing check holds nets with a non-default rule to the LEF's spacing. The router, reading the routed
  top back, counts 64 places at clock buffer and clock gate pins where a clock net meets the LEF's spacing but
  not its rule's double spacing, on M1 and M2 (section Clock rule markers). The fix proposed in
  runs/clock_ndr.rst was not applied.
- The stack skew and flat timing have less margin than in release 1.0 (section Own scripts): the tile's registers
  spread over 70 ps of latency at SS, against 38 ps, because the gated branches are no longer padded with dummy
  loads.
- The unit's clk_core port registers are clocked 39.8 ps earlier at SS than in release 1.0, inside sign-off's
  44.45 ps port window; a chip timed to release 1.0's figures loses that much margin at the unit's ports
  (doc/integration.rst, section Clocks).
- The tile's RTL comparison leaves 32 of 11,603 compare points (sum bits of the multiply-add) to 20,000 random
  cycles instead of a proof. Both levels compare RTL and netlist with scan_en at 0 and without the scan outputs,
  which the scan shift script covers.
- Power is over the steady traffic at TT, without glitches. IR drop is static.
- ASAP7 has no LVS deck: the metal and vias were traced to the cells' pins, and no device was extracted.
- The surviving control mutants of the top (92, 100, 102, 108) and of the tile (18) are confirmed by the runs in
  runs/mutants.rst, which sample the allowed inputs rather than cover them; those runs are not part of make
  signoff.
- No capture-mode timing and no test patterns: the scan shift simulation is zero-delay with the resets held.
- The flow was shown to repeat on one machine only, across sessions, clones and cores; another machine was not
  available (MOOREA-MRS, section Repeatability).
- Left for later releases: a slew pass for the strip's tree, which would let it take the tile's tree settings
  (0.3 mW, runs/power_recovery.rst); the clock rules' M1 and M2 spacing; the placement buffers, 0.99 mW a tile,
  which this job did not attempt; and three unloaded tie cells in the strip (_8272__37, _8273__38, _8274__39,
  runs/power_breakdown_moorea_mrs.txt).
