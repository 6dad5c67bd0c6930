Release 1.0
===========

This record closes the one miss that the clean run of commit 82e12e1 left open (runs/closure.rst), a routing
spot in the south strip, by a routing ECO that is now a stage of the top's flow, and then gives the make signoff
run from a clean clone of the release commit and sign-off's --release runs on that build.

The routing spot
----------------

In the make signoff run of commit 82e12e1, sign-off's routing check and the DRC deck both found net _0317_ (the
serializer's scan and data net from u_serializer.frame[266]/QN to frame[281]/SI and _5696_/A2) 24 nm short of
the M4 landing of a VSS via at (101.43, 16.22) um, although the router's last iteration had reported no
violation. The via is the M4-to-M5 cut of the grid's VSS stack from the row rail up to M5 at x = 101.48 um, and its
M4 landing is 120 x 46 nm.

The routing ECO stage
---------------------

flow/moorea_mrs/eco.tcl (make moorea_mrs-eco) now stands between routing and the final stage: 5_route.odb to
5_eco.odb, which the final stage fills and writes out. Each net listed in flow/moorea_mrs/eco_nets.txt, with the
marker that put it there, loses its wires and is routed again from its guides; every other wire stays as routed.
The stage fails on a listed net that is missing, has no wire or no guides, or is left without a wire.

Only the router's first two passes run (-droute_end_iter 1). Two trials on copies of 5_route.odb of the 82e12e1
build, each with the wire of _0317_ destroyed, showed why:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Trial
     - Router passes
     - Result
   * - 82e12e1 session (runs/closure.rst)
     - up to 64
     - 70 markers after the first pass and the same 70 after the second; the third pass stopped at once on
       DRT-1231 at u_serializer.frame[18]/SE, a pin of net net198 that the ECO had not touched
   * - the committed stage, 8 threads
     - 2 (-droute_end_iter 1)
     - 70 markers after each pass, written to reports/eco_route_drc.rpt; 17 minutes 41 seconds; wire length
       80,121 um as before

The router's 70 markers are its own count on a database read back, in wires that the ECO did not touch: all 70
involve a clock net (33 against VSS, 28 against another net, 8 against a cell's shapes and 1 against another
clock net), on M1 (14) and M2 (56). The clock nets carry the tree's non-default rules (CTS_NDR_0 to CTS_NDR_14,
double spacing). The original routing ended with none of these markers, which suggests that the router holds read-back
wires to a stricter spacing than the wires it draws. Sign-off's routing check holds nets with a
non-default rule to the LEF's spacing, as its note says, and finds none of them, nor does the DRC deck in the
windows that it draws. They are listed below as a weakness: those
clock wires keep the LEF's spacing but not, at those 70 spots, their own rule's double spacing.

The ECO'd database went through the final stage (fill, DEF, netlist, SPEF) and the GDS merge on a copy of the
82e12e1 build, and sign-off's routing and DRC checks ran on it (signoff run --only routing,drc, with the three
pending rows of the spot still in place):

.. code-block:: text

   FAIL  routing      6 of 8 items passed, 155 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row moorea_mrs:routing:rules/Metal_Spacing/M4: remove the row
           fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row moorea_mrs:routing:rules/Lef58EolKeepOut/M4: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  drc          3 of 4 items passed, 1887 s
           fail pending/rule/M4.S.1: nothing fails under the pending row moorea_mrs:drc:rule/M4.S.1: remove the row
           note: the deck ran on 273 of the die's 1365 windows; --seed draws others
           note: 242843 markers lie in 18 rules that stock blocks break too, and are not judged

Nothing failed but the pending rows, which then left signoff/pending with the commit that added the stage
(adf041d). The final stage's own timing report read setup +22.6 ps at SS on the ECO'd database, against +22.7 ps
before.

make signoff from a clean clone
-------------------------------

Commit adf041d was cloned into a new folder with build/ linked to an empty folder under /var/cache, and the whole
sign-off ran as one command. Every stage ran at its pinned 8 threads, the top's on cores 0 to 7:

.. code-block:: sh

   git clone /work/main checkout && cd checkout && ln -s /var/cache/moorea-mrs/clean-adf041d/build build
   SIGNOFF_RECORD=1 SIGNOFF_SIDE_JOBS=5 make signoff

The top's 5_route.odb of this build is byte for byte the one of the 82e12e1 build, and its 5_eco.odb the one
that the trial above wrote and sign-off's routing and DRC checks passed, so the flow repeats exactly at its
thread count. The tile rebuilt to the same netlist and Liberty as before, and its figures in runs/signoff.csv did
not change. The summary lines:

.. code-block:: text

   PASS tile_build (3541 s)
   PASS tile_signoff (1823 s)
   PASS top_build (3268 s)
   PASS top_signoff (1939 s)
   PASS tile_bench (20 s)
   PASS own_checks (1930 s)
   PASS handoff_readback (189 s)
   PASS handoff_selftest (33 s)
   verdict: SIGNOFF PASS mrs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   verdict: SIGNOFF PASS moorea_mrs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: 26 passed, 0 failed

   8 passed, 0 failed

The top's build took 3,268 s, of which 1,521 s in routing and 1,255 s in the routing ECO, whose two router passes
walk the whole die although only one net has no wire.

Both levels pass every check that applies:

.. code-block:: text

   SIGNOFF PASS mrs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS moorea_mrs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  routing      6 of 6 items passed, 183 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 1935 s
           note: the deck ran on 273 of the die's 1365 windows; --seed draws others
           note: 242843 markers lie in 18 rules that stock blocks break too, and are not judged

SIGNOFF_RECORD=1 wrote each level's figures to runs/signoff.csv of the clone in place of comparing them; that
file is committed as the record. Against the run of 82e12e1 only the top's setup and hold slack moved, in the
fourth decimal of a nanosecond (0.022781 to 0.022777 ns, 0.002653 to 0.002652 ns).

The release bars
----------------

signoff run --release then ran on each level on the same build, each with its own --out, after make signoff
had recorded the figures:

.. code-block:: text

   SIGNOFF PASS mrs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS moorea_mrs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With --release the record check compares each figure with runs/signoff.csv, and nothing may be open:
signoff/pending holds no row.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - mrs_tile
     - moorea_mrs
   * - verdict, --release
     - SIGNOFF PASS, PASS
     - SIGNOFF PASS, PASS
   * - setup at SS / hold at FF
     - +7.6 / +6.2 ps
     - +22.8 / +2.7 ps
   * - static IR drop at the workload's steady power
     - 0.34%
     - 1.39% (VSS; VDD 0.95%)
   * - power at TT, steady traffic
     - 14.09 mW
     - 228.19 mW
   * - mutants all / control; lines / branches
     - 29 of 30 / 20 of 20 with the tile bench
     - 30 of 30 / 16 of 20; 100% / 99.26%
   * - cells: synthesized / logic / all levels
     - 29,419 / 28,231
     - 5,397 / 4,964; 456,660
   * - wire length
     - 138,991 um
     - 80,121 um
   * - stock-class DRC markers, not judged
     - 11,663 in 13 rules
     - 242,843 in 18 rules

Own scripts
-----------

All 26 own scripts passed on the files that sign-off judged (build/scripts/logs of the run):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Result
   * - flat timing, every path of the stack
     - SS func: setup +7.6 ps (inside a tile), hold +12.9 ps; FF func: hold +2.7 ps (strip), +6.2 ps inside a
       tile; SS shift: hold +17.9 ps; FF shift: hold +2.7 ps, +7.2 ps inside a tile; channels and strip to
       tile 1: setup +85.3 ps at SS, hold +32.0 ps at FF
   * - stack skew
     - 54.8 ps over 62,871 registers at SS (limit 100 ps)
   * - scan shift
     - tile 4 chains, 3,801 flops; top 7 chains, 62,932 flops; every pattern bit through
   * - latency
     - tile 23 cycles (limit 26), return 2 (limit 2), total 408 (limit 470)
   * - cell mix
     - hold buffers 2.44% of the tile's cell area and 3.30% of the strip's; SLVT 0.51% and 0.00% of cells
   * - tile utilization, channel nets, pin order, four-state
     - 59.77% (target 60%); 1,665 nets straight, longest 6.256 um; 519 south pins in order; no unknown control
       output in 708 samples
   * - self-tests
     - each of the ten scripts' self-tests misses on its bad input, as it must
   * - hand-off read-back
     - both levels, six sta sessions each with no warning and no unconstrained endpoint; tile +7.6 / +2.4 ps,
       top +22.6 / +2.6 ps; GDS die boxes within 1 nm and every pin on its layer; the self-tests find each of
       9 defects and write no budget without an input delay

The tile's latency scripts, which missed in the 82e12e1 run for want of a tile bench log, pass now that
make signoff runs the tile bench before them.

Clean-clone CI (.ci/run with an empty HOME, on 8 cores) passed 11 of 11 on adf041d in about 12 minutes.

What was not checked, and known weaknesses
------------------------------------------

Nothing is open in signoff/pending. The following were not checked, or are weaker than a reader might assume:

- DRC ran on the windows that sign-off draws: 273 of the top's 1,365 and 36 of the tile's 75. Markers in the 18
  rules (top) and 13 rules (tile) that stock blocks break too are not judged: 242,843 and 11,663. A second draw
  at the top on the same build (signoff run --only drc --seed 2) passed too, 3 of 3 items, with 245,630
  stock-class markers in its 273 windows; how far its windows overlap the first draw's was not worked out.
- Sign-off's routing check holds nets with a non-default rule to the LEF's spacing. The router, reading the
  routed top back in the ECO stage, counts 70 places where a clock net is closer to a rail, a cell or another
  net than its double-spacing rule asks, on M1 and M2; they meet the LEF's spacing.
- The routing ECO names its net by hand, from the markers of a sign-off run. A layout that changes upstream of
  routing needs that list read again: the stage fails on a net that no longer exists, but not on a new spot.
- The RTL comparison of the tile leaves 32 of 11,603 compare points (sum bits of the multiply-add) to 20,000
  random cycles instead of a proof. Both levels compare RTL and netlist with scan_en at 0 and without the scan
  outputs, which the scan shift script covers.
- Every tile's power is u_tile_01's, the one instance that the tile's run simulates; other roles may draw more or
  less. Power is over the steady traffic at TT, without glitches. IR drop is static.
- ASAP7 has no LVS deck: the metal and vias were traced to the cells' pins, and no device was extracted.
- The surviving control mutants of the top (92, 100, 102, 108) and of the tile (18) are confirmed by the runs in
  runs/mutants.rst, which sample the allowed inputs rather than cover them; those runs are not part of make
  signoff.
- No capture-mode timing and no test patterns: the scan shift simulation is zero-delay with the resets held.
