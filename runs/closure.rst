Closure at the outline, one clean make signoff
==============================================

This pass closed what lay between the second pass (runs/second_pass.rst, layouts of commit f188a64) and a
design that passes in one run from a clean checkout. The RTL stayed frozen at commit 25e5b78. Four things
changed the design or its judgement: the outline joined the specification's limits as goals, flat timing now
covers every path of the stack, the power figure is taken over the workload's steady traffic, and the top's M8
and M9 mesh was doubled for the IR drop that this power gives.

Limits
------

The specification's limits now hold the outline as goals on die_area_um2, at most 7,060 um2 for mrs_tile and
134,965 um2 for moorea_mrs. The limits files in signoff/ are equal copies of the locked ones. The cells setting of
each level is a ceiling at twice that level's estimate, so the row limits_planned_cells left signoff/pending,
which now holds no row. The specification's floorplan section now gives the planned size that the LANES trial
gave (about 29,400 cells a tile and 5,400 in the strip), and the README states which count each cell figure is.

Flat timing of every path
-------------------------

scripts/flat_timing.tcl used to time only the paths through the channel pins and the nets between the strip and
tile 1. Each session now times every path of the flat stack in one mode, reports the ten worst endpoints of setup
and hold and the worst path inside one tile, across a tile's edge and inside the strip, and misses on any
negative slack. Four sessions (SS and FF, func and shift) replace two. On the layouts of f188a64:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Session
     - Setup, all
     - Hold, all
     - Setup inside a tile
     - Hold inside a tile
     - Channel setup
     - Channel hold
   * - SS, func
     - +7.6
     - +15.6
     - +7.6
     - +18.8
     - +91.7
     - +68.7
   * - FF, func
     - +234.3
     - +2.9
     - not among the 575 worst
     - +6.2
     - +278.7
     - +33.1
   * - SS, shift
     - +679.6
     - +18.0
     - +9,352.9
     - +29.2
     -
     -
   * - FF, shift
     - +784.1
     - +2.9
     - +9,654.8
     - +7.2
     -
     -

Inside a tile the flat stack reads exactly what the tile's own run reads (+7.6 ps setup at SS, +6.2 ps hold at
FF), so no tile-internal path needed a margin in the tile's flow. The worst hold of the stack, +2.9 ps at FF, is
the strip's apb_pwdata[19] into push_data[19], which the top's sign-off run reports too. The new self-test puts
12 buffers on one register's clock in the tile netlist, and the every-path check then misses inside each tile:

.. code-block:: text

   MISS flat_timing_FF_func: ... every path hold -99.1 ps inside (u_tile_02/g_lane[0].u_modmuladd.quotient_valid$_SDFF_PN0_/QN
   to u_tile_02/g_lane[0].u_modmuladd.multiple_valid$_SDFF_PN0_/SI), 32 of the 534 worst endpoints negative

Power over the steady traffic, and the top's mesh
-------------------------------------------------

Sign-off took the power of the workload run over the whole run by default, and 21 us of its 25.9 us are the
reset and the configuration load, in which the tiles are idle. The [power] tables of both levels now count from
the run's first result to its last accepted coefficient (steady_from_ns and steady_to_ns, 22,114.8 to 25,460.1
ns). A power and IR run of the tile on the layouts of f188a64 then gave:

.. code-block:: text

   PASS  power        3 of 3 items passed
           note: activity is counted from 22114.8 to 25460.1 ns of the run's 25861
   figures: power_mw=14.086 ... ir_drop_pct=0.3397

The tile's IR drop stays under its 0.5%. At the top, with every tile at 14.086 mW, the unit draws 228.2 mW
(1.7 W/mm2), and the old mesh failed:

.. code-block:: text

   fail drop/VSS: 2.0226 % (at most 1.5), 14.2 mV at u_tile_16 (72.96, 878.708)

VDD read 1.19%. The VSS bumps stand in two columns (x = 49.4 and 99.4 um) and end at y = 850 um, so the middle
of each tile lies 25 um from both columns and tile 16 lies north of the last row. M8 and M9 are the only layers
that spread the current sideways, and they held one 1.6 um strap of each rail every 10.8 um. Their width is
capped at 2 um by the technology, so the remedy was more straps. A trial added a second strap of each rail
beside every M8 and M9 strap of the routed top, with its vias, by a scratch script, and read the drop with the
pad's source points on every strap under each bump:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top mesh, at the steady power
     - VDD
     - VSS
     - Limit
   * - one strap of each rail every 10.8 um
     - 1.19%
     - 2.02% (14.2 mV)
     - 1.5%
   * - every 5.4 um, trial on the routed top
     - 0.93%
     - 1.40% (9.81 mV)
     - 1.5%
   * - every 5.4 um, built by the flow (make signoff below)
     - 0.95% (6.65 mV)
     - 1.39% (9.73 mV)
     - 1.5%

flow/moorea_mrs/pdn.tcl now lays M8 and M9 with a 1.6 um strap of each rail every 5.4 um, 1.1 um apart (the
spacing rule for wide metal is 1 um). The bumps are the same 54 VDD and 34 VSS, now with 648 and 408 source
points. No signal routes on M8 or M9, so placement and routing see the same layers.

make signoff from a clean clone
-------------------------------

Commit 82e12e1 was cloned into a new folder with build/ linked to an empty folder under /var/cache, and the whole
sign-off ran as one command. Every stage ran at its pinned 8 threads, the top on cores 0 to 7:

.. code-block:: sh

   git clone /work/main checkout && cd checkout && ln -s /var/cache/moorea-mrs/clean-82e12e1/build build
   SIGNOFF_RECORD=1 SIGNOFF_SIDE_JOBS=5 make signoff

SIGNOFF_RECORD=1 writes each sign-off run's figures to runs/signoff.csv in place of comparing them, so the record
comes from this build. The tile rebuilt to the same netlist and Liberty as on commit f188a64 (equal checksums of
6_final.v and mrs_tile_slow.lib), because none of its inputs changed. Its summary lines:

.. code-block:: text

   PASS tile_build (3673 s)
   PASS tile_signoff (1773 s)
   PASS top_build (1902 s)
   FAIL top_signoff (2314 s)
   FAIL own_checks (1806 s)
   PASS handoff_readback (155 s)
   PASS handoff_selftest (30 s)
   verdict: SIGNOFF PASS mrs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   verdict: SIGNOFF FAIL moorea_mrs (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: 24 passed, 2 failed

   5 passed, 2 failed

The tile passed every check that applies, and a run with --release on the same build passed too:

.. code-block:: text

   SIGNOFF PASS mrs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)

The top passed 27 checks, the goals, levels, IR drop at the steady power, gate-level simulation and mutants
included, and failed on one spot in the south strip:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 371 s
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VSS and _0317_ at 101.430 16.218 um
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VSS and _0317_ at 101.430 16.218 um
   FAIL  drc          3 of 4 items passed, 2310 s
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (101.43, 16.22) in moorea_mrs,
           (101.43, 16.21) in moorea_mrs; stock blocks have none
   SIGNOFF FAIL moorea_mrs (not signed off): 27 passed; failed: routing, drc

The router's last iteration had reported no violation (route log, DRT-0199 "Number of violations = 0"), and the
same marker shows in the router's own rule check run on 6_final.odb of this build. The top was placed and
routed again after its grid changed, and its wiring differs from the second pass (80,121 um against 80,230 um).
An ECO on the routed database was tried at once: the wire of _0317_ was dropped and detailed_route run again from
its guides, on a copy of 5_route.odb. After 24 minutes and two optimization iterations it stopped on a pin that the
ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_serializer.frame\[18\]$_DFF_P_/SE does not have access point

This is the known behaviour of detailed_route on a routed block. The next ECO drops that net's wires too, or all
wires with their guides kept, and is verified by sign-off's routing and DRC checks before it joins the flow as a
stage between routing and the final stage. The three markers stand in signoff/pending until then.
The stage that followed runs only the router's first two passes and cleared the spot; the clean run of commit
adf041d then passed at both levels (runs/release_1_0.rst).

Before and after
----------------

Second pass: the layouts of f188a64 and their sign-off runs (power over the whole workload run). Clean run: the
make signoff of 82e12e1 above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Second pass
     - Clean run
   * - mrs_tile verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, and PASS with --release
   * - moorea_mrs verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, routing and drc at one spot
   * - tile setup SS / hold FF
     - +7.6 / +6.2 ps
     - +7.6 / +6.2 ps
   * - top setup SS / hold FF
     - +29.2 / +2.9 ps
     - +22.8 / +2.7 ps
   * - flat timing, every path (setup SS / hold FF)
     - channels only: +91.7 / +33.1 ps
     - +7.6 ps (inside a tile) / +2.7 ps (strip); channels +85.3 / +32.0 ps
   * - stack skew
     - 57.0 ps
     - 54.8 ps
   * - power at TT
     - 54.46 mW (whole run)
     - 228.19 mW (steady traffic), 14.09 mW a tile
   * - IR drop, tile / top
     - 0.20% / 0.77%
     - 0.34% / 1.39%
   * - top mutants, all / control
     - 30 of 30 / 15 of 20
     - 30 of 30 / 16 of 20
   * - tile mutants with its bench, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - top wire length
     - 80,230 um
     - 80,121 um
   * - stock DRC markers at the top, not judged
     - 177,441 in 13 rules
     - 242,845 in 18 rules

The denser mesh adds stock-class markers, in rules that stock blocks break too, which sign-off does not judge.

Own scripts
~~~~~~~~~~~

24 of the 26 own scripts passed on the files that sign-off judged. Flat timing met every path in all four
sessions: setup +7.6 ps at SS inside a tile, hold +2.7 ps at FF in the strip, +6.2 ps (func) and +7.2 ps
(shift) at FF inside a tile, channels +85.3 ps setup and +32.0 ps hold. The stack skew is 54.8 ps over 62,871
registers, scan shift passed on all chains at both levels, and the hand-off read-back and its self-test passed
on both levels in both modes. In the flat sessions the strip's worst setup path (+8.7 ps, a port path) reads
14 ps below the top's own run, because the port delays count from the mean clock arrival of the session's
registers, and the flat session takes that mean over the tiles' registers too.

The two misses were the latency scripts of the tile:

.. code-block:: text

   MISS no FIGURE tile_latency_cycles in 30 bench logs (latency_tile, 0 s, log build/scripts/logs/latency_tile.log)
   MISS no FIGURE tile_return_cycles in 30 bench logs (latency_return, 1 s, log build/scripts/logs/latency_return.log)

Those figures come from the tile bench, which make test-tile runs and make signoff did not, so in a clean build
no log held them. After make test-tile on the same build, both passed (23 cycles against 26, and 2 against 2).
flow/signoff.sh now runs the tile bench ahead of the own scripts.

What was not checked
--------------------

DRC at the top ran on the 273 of its 1,365 windows that sign-off draws, and at the tile on 36 of its 75. The
tile's comparison of RTL and final netlist leaves 32 of its 11,603 compare points (sum bits of the multiply-add)
to 20,000 random cycles instead of a proof, as sign-off reports it. Both levels compare RTL and netlist with
scan_en at 0 and without the scan outputs, which the scan shift script covers instead. The top's --release run
was not made, since the plain run failed. The power of every tile is u_tile_01's, the one instance that the
tile's run simulates, and the other roles may draw more or less. The mesh trial's figures rest on straps added by
a scratch script to a routed database, and only the flow's own build above counts.
