Runs
====

Each row is a run that decided something. Slack is worst setup at SS and worst hold at FF, in ps, with 5% OCV
and the specification's uncertainty. Rows marked with an asterisk were built during the session whose scripts
landed in the commit named; the flow was still being edited, so a rebuild from that commit can differ by a few
picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 14 16 9 9 9 9 8 10 16

   * - Level, run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area um2
     - Commit, source
   * - mrs_tile, LANES trial
     - synthesis
     -
     -
     -
     -
     -
     - 3,798 (L1), 6,677 (L2)
     - 095c9f1, runs/lanes_trial.rst
   * - mrs_tile, first placement
     - placement
     - +0.4
     - 0
     - −28.3 (ideal clock)
     -
     -
     - 4,159 (61%)
     - 095c9f1, reports/3_place.rpt
   * - mrs_tile, first clock tree
     - clock tree
     - −2.7
     - −14.3
     - +3.7
     -
     -
     - 4,390 (64%)
     - 095c9f1, reports/4_cts.rpt
   * - mrs_tile, global route
     - global route
     - −75.1 before repair, 0.0 after
     - 0
     - +8.0
     - 0
     -
     - 4,475 (65%)
     - facb93e*, reports/5_1_grt.rpt
   * - mrs_tile, detailed route
     - routed
     - +7.5
     - 0
     - +4.2
     - 0
     - 0 router violations
     - 4,474 (65%)
     - facb93e*, reports/5_2_route.rpt
   * - mrs_tile, sign-off (full run)
     - GDS, SIGNOFF FAIL
     - +7.5
     - 0
     - +5.4
     - 0
     - 0 (11,112 stock markers)
     - 4,451 (65.3%)
     - facb93e*, build/signoff/mrs_tile/report.json
   * - moorea_mrs, strip placement
     - placement
     - +3.1
     - 0
     - −6.9 (ideal clock)
     -
     -
     - 1,129 in the strip (29%)
     - facb93e*, reports/place.txt
   * - moorea_mrs, routed on the tile's clock-tree views
     - routed, GDS
     - +41.8
     - 0
     - +2.9
     - 0
     - 0 router violations
     - 1,234 (top cells)
     - facb93e*, reports/6_final_first.rpt
   * - moorea_mrs, sign-off (function, logic, timing, layout)
     - SIGNOFF FAIL
     - +41.7
     - 0
     - +2.9
     -
     - not run
     - 1,234
     - facb93e*, build/signoff/moorea_mrs/report.json
   * - mrs_tile, second pass at RTL freeze
     - GDS, SIGNOFF PASS
     - +7.6
     - 0
     - +6.2
     - 0
     - 0 (11,663 stock markers)
     - 4,426 (65%)
     - f188a64, runs/second_pass.rst
   * - moorea_mrs, strip balanced to the view's clock tree path
     - routed, GDS
     - +29.7
     - 0
     - +2.7
     - 0
     - 0 router violations
     - 1,239 (top cells)
     - 77a9581, stack skew 100.7 ps (runs/second_pass.rst)
   * - moorea_mrs, strip balanced to the tile registers' mean
     - GDS, SIGNOFF PASS once recorded
     - +29.2
     - 0
     - +2.9
     - 0
     - 0 (177,441 stock markers)
     - 1,239 (top cells)
     - f188a64, runs/second_pass.rst
   * - moorea_mrs, power and IR at the steady traffic, old mesh
     - power and IR only, FAIL
     -
     -
     -
     -
     -
     - 1,239 (top cells)
     - 0c831ec, VSS 2.02% (runs/closure.rst)
   * - moorea_mrs, trial mesh of 5.4 um added by script
     - power and IR only, PASS
     -
     -
     -
     -
     -
     - 1,239 (top cells)
     - 0c831ec, VSS 1.40% (runs/closure.rst)
   * - mrs_tile, make signoff from a clean clone
     - GDS, SIGNOFF PASS, and PASS with --release
     - +7.6
     - 0
     - +6.2
     - 0
     - 0 (11,663 stock markers)
     - 4,426 (65%)
     - 82e12e1, runs/closure.rst
   * - moorea_mrs, make signoff from a clean clone
     - GDS, SIGNOFF FAIL (routing, drc)
     - +22.8
     - 0
     - +2.7
     - 0
     - 2 markers at one spot (242,845 stock markers)
     - 1,239 (top cells)
     - 82e12e1, runs/closure.rst
   * - moorea_mrs, routing ECO trial on the 82e12e1 build
     - routing and drc only, PASS but for the pending rows it cleared
     -
     -
     -
     -
     - 0 (242,843 stock markers)
     - 1,239 (top cells)
     - adf041d, runs/release_1_0.rst
   * - mrs_tile, clock-tree trials for power (20 runs)
     - clock tree
     - 0.0 to +4.0
     - 0
     - −12.6 to +8.0
     -
     -
     -
     - 1a74607, runs/clock_tree_trials.rst
   * - mrs_tile, make signoff from a clean clone, new tree and RVT flops
     - GDS, SIGNOFF PASS, 10.89 mW
     - +12.8
     - 0
     - +5.3
     - 0
     - 0 (11,371 stock markers)
     - 4,248 (62%)
     - 8b04054, runs/power_recovery.rst
   * - moorea_mrs, make signoff from a clean clone, on that tile
     - GDS, SIGNOFF FAIL on slew (69 pins, 428 ps)
     - +24.4
     - 0
     - +2.6
     - 0
     - 0 (242,921 stock markers)
     - 1,240 (top cells)
     - 8b04054, runs/power_recovery.rst
   * - mrs_tile, make signoff from a clean clone, release 1.0
     - GDS, SIGNOFF PASS, and PASS with --release
     - +7.6
     - 0
     - +6.2
     - 0
     - 0 (11,663 stock markers)
     - 4,426 (65%)
     - adf041d, runs/release_1_0.rst
   * - moorea_mrs, make signoff from a clean clone, release 1.0
     - GDS, SIGNOFF PASS, and PASS with --release
     - +22.8
     - 0
     - +2.7
     - 0
     - 0 (242,843 stock markers)
     - 1,239 (top cells)
     - adf041d, runs/release_1_0.rst
   * - moorea_mrs, rebuild from the 8b04054 clock-tree database, slew repair at 25% margin
     - GDS, partial sign-off PASS (electrical, slack, routing, LVS and 11 more); flat setup +0.4 ps
     - +23.5
     - 0
     - +2.2
     - 0
     - not run
     - 1,240 (top cells)
     - 731288c, runs/power_recovery.rst
   * - moorea_mrs, rebuild from the 8b04054 placement, no mirroring, setup margin 30 ps
     - GDS, partial sign-off PASS (slack, clocks, electrical, routing, parasitics, DRC, LVS); flat setup
       +12.8 ps
     - +38.9
     - 0
     - +2.8
     - 0
     - 0 (242,872 stock markers)
     - 1,248 (top cells)
     - 06620b1, runs/release_1_1.rst
   * - mrs_tile, make signoff from a clean clone, release 1.1
     - GDS, SIGNOFF PASS, and PASS with --release, 10.89 mW
     - +12.8
     - 0
     - +5.3
     - 0
     - 0 (11,371 stock markers)
     - 4,248 (62%)
     - 06620b1, runs/release_1_1.rst
   * - moorea_mrs, make signoff from a clean clone, release 1.1
     - GDS, SIGNOFF PASS, and PASS with --release, 177.01 mW
     - +38.9
     - 0
     - +2.8
     - 0
     - 0 (242,872 stock markers)
     - 1,248 (top cells)
     - 06620b1, runs/release_1_1.rst
   * - moorea_mrs_eco, first patch (Gray count through binary)
     - ECO placement
     - -1,079.2
     - -31,558
     - -19.2
     -
     -
     -
     - runs/eco_1_2.rst*
   * - moorea_mrs_eco, direct Gray increment, new cells placed freely
     - ECO placement, repaired
     - +25.9
     - 0
     - -20.0
     -
     -
     -
     - runs/eco_1_2.rst*
   * - moorea_mrs_eco, new cells west of the APB slave, plain detailed route
     - routing, stopped by DRT-1231 in the third pass
     -
     -
     -
     - 0
     - 1,354
     -
     - runs/eco_1_2.rst*
   * - moorea_mrs_eco, other nets held during the route, 30 ps repair margin
     - final stage, by hand after the fill fault
     - -14.6
     - -20.5
     - -7.8
     - 0
     - 0 (router)
     -
     - runs/eco_1_2.rst*
   * - moorea_mrs_eco, corrected plan, 80 ps repair margin, clock branches, one held round
     - final stage and GDS; equiv, rtl, frozen PASS, routing open (76 violations)
     - +31.9
     - 0
     - +2.6
     - 0
     - 0 (router), 76 (sign-off routing)
     - 1,358 (top cells)
     - runs/eco_1_2.rst*
   * - moorea_mrs_eco, second folder, verdict fix, one held round; full sign-off
     - GDS and hand-off; SIGNOFF FAIL on drc and record, routing open; own scripts pass
     - +21.8
     - 0
     - +2.9
     - 0
     - 0 (router), 75 (sign-off routing), 70 (DRC)
     - 1,359 (top cells)
     - runs/eco_1_2.rst
   * - moorea_mrs_eco, held shapes copied 2 nm wider
     - detailed route, stopped at the 4th iteration
     -
     -
     -
     - 0
     - 3,902 (router)
     -
     - runs/eco_1_2.rst
   * - moorea_mrs_eco, second round on 138 marker nets, all else held
     - detailed route, stopped
     -
     -
     -
     - 0
     - 36 (router, 21 shorts)
     -
     - runs/eco_1_2.rst

Records of the runs
-------------------

Trial netlist
~~~~~~~~~~~~~

The first synthesis of the full tile at LANES = 1 gave 29,412 cells, against the plan's 26,000, and LANES = 1 was
kept (runs/lanes_trial.rst). The multiply-add alone takes about 23,000 of them: each of its three multiplies is
split into six 6-bit digit products summed in the next stage, which is what met 889 ps at SS in ten stages.
Full-adder cells would have saved a fifth of its area but cost 100 to 150 ps a stage, more than thirteen stages
could absorb. The tile therefore came out at 144.45 × 48.87 um instead of the planned 122 × 41 um.

The tile placed at +0.4 ps on the first run. The worst paths were all inside the multiply-add (the quotient
multiply into the estimate register, then the operand multiply), and no path outside it came within 150 ps.
Hold at placement was −28 ps on the input ports only, which is the padding that the port budget asks for
(design review R5); the clock-tree stage repaired it with about 1,300 hold buffers, 2% of the cell area.

Global route
~~~~~~~~~~~~

Global routing reads 75 ps worse than the placement estimate (−75.1 ps, TNS −19.7 ns), almost all on the
multiply-add's digit-product sums. Repair at global route brought it to 0.0 ps, and detailed routing finished at
+7.5 ps with no router violation and no overflow (M2 at 58% of its resource, M5 at 3%).

Mutants
~~~~~~~

The first mutants run of the top gave 25 of 30 caught (83%, the bar is 85%). Three survivors changed words or
digits that the standard configuration image never uses in that tile, because each tile plays one fixed role.
Three generated images with random roles and constants per tile, checked against the tile-by-tile model, and a
bound on when STATUS.ACCEPTING may rise after a core reset, raised it to 28 of 30, with coverage at 100% of lines
and 99.25% of branches (signoff run --only mutants,coverage on the bench of commit 7526d8b). Two survivors of the
first draw remained: a digit-index compare in tiles 4 and 11 for a value that none of the three images gives them.
A fourth image (scrambled_4) sets those digits in tiles 4 and 11 and is loaded under traffic in test=scrambled,
which caught both: 30 of 30 on the layouts of f188a64.
Of the control draw, five survived the second pass: the tile 15 output's first flag and the tile 9 result's
first flag without a valid, the core-reset refusal at the setup edge of a push, one extra chain shift in the
cycle a reset starts, and the serializer's count during reset. The earlier analysis of the refusal was wrong: a
correct design sets STATUS.ERROR to 3 whichever pclk edge sees rst_n, and the bench missed it only because ERROR
already read 3. test=sweep_core_reset now sets ERROR to 1 first and catches it (16 of 20). The other four were run
beside the frozen RTL from random start states with every top output compared at every step, and none differed,
and the tile's one survivor was proved equal for every modulus the specification allows (runs/mutants.rst). The
two first-flag mutants are also caught by the tile bench, on the rule that a first flag is never high while its
valid is low (*MOOREA-MRS interface*, section Frames).

What failed or was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass left the top failing on gate-level simulation, on the tile LEF and on levels, with DRC and LVS
not run, the stack skew at 120.9 ps and no four-state simulation. The second pass at RTL freeze
(runs/second_pass.rst) cleared all of them, and both levels give SIGNOFF PASS. Its first full top run failed only
on record, because runs/signoff.csv held no row for the top yet. Four control survivors of the top and one of
the tile stand, each confirmed by a run in runs/mutants.rst.

The clean make signoff of 82e12e1 (runs/closure.rst) failed the top on one routing spot that the router had not
counted, and two tile latency scripts for want of a tile bench log. The routing ECO stage and the tile bench in
make signoff cleared both, and the clean run of adf041d passed everything (runs/release_1_0.rst).

The clean make signoff of 8b04054 (runs/power_recovery.rst) failed the top on one routed slew. Commits 0614241
and 731288c repair slew and load again at global route, and 06620b1 gives input paths the setup margin that flat
timing takes from them; the clean run of 06620b1 passed everything (runs/release_1_1.rst).
