Tile clock tree trials for release 1.1
======================================

Release 1.0's tile drew 14.09 mW at TT over the workload's steady traffic, and its clock tree 4.84 mW of that
(runs/power_breakdown_mrs_tile_release_1_0.txt). The tree had 869 cells, every buffer a BUFx12f: the clock stage set a
fanout limit of 8 and a buffer every 10 um, and its slew pass then sized each driver up. The tile has 3,801
registers on 143 x 48 um behind 25 clock gates, and 3,655 of them sit behind a gate. The constant store's
1,440 registers are gated off in steady traffic, so the multiply-add's 1,746 registers and the 146 ungated
ones set the tree's power.

Each idea below was run as the tile's clock stage (flow/mrs_tile/clock.tcl with the settings given) on the
placed database of release 1.0, at 8 threads. Power is an estimate at TT on the clock-stage database with
parasitics from placement: the activity of sign-off's release 1.0 workload run is annotated on every pin whose
name the database shares with the release 1.0 netlist, and each clock-network pin takes the activity of its
gate's output or of the clock. The same estimate gives 14.10 mW on release 1.0's own clock-stage database,
against 14.09 mW from sign-off on the routed tile. The estimating script was a working copy and is not
committed. Slack is the stage's own report (setup at SS, hold at FF); port registers are given as their offset
from the mean of all registers at SS; slew is the worst clock pin at SS and the count over the stage's 45 ps.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 7 7 7 7 9 8 8

   * - Run
     - Settings (against the run before where marked +)
     - Tree cells
     - Tree mW
     - Tile mW
     - Setup ps
     - Hold ps
     - Port regs ps
     - Slew ps (over 45)
     - Kept
   * - 1.0
     - fanout limit 8, buffer every 10 um, BUFx6f and BUFx12f, dummy loads
     - 869
     - 4.90
     - 14.10
     - +1.0
     - -1.1
     - -10.9 .. +21.5
     - 55.7 (4)
     - baseline
   * - A
     - no fanout limit or buffer distance, clusters of 20 within 20 um, BUFx4f/6f/12f
     - 532
     - 3.23
     - 12.42
     - +4.0
     - +7.9
     - -12.2 .. +21.1
     - 56.6 (62)
     - no, slew
   * - B
     - clusters of 30 within 25 um
     - 490
     - 3.13
     - 12.31
     - +0.3
     - +7.9
     - -11.5 .. +23.4
     - 55.4 (41)
     - no, slew
   * - C
     - B with BUFx4f alone; the builder still took BUFx12f for roots and delay buffers
     - 492
     - 2.58
     - 11.77
     - +2.0
     - +7.9
     - -11.9 .. +23.0
     - 55.5 (1)
     - no
   * - D
     - C with BUFx6f above BUFx4f leaves
     - 494
     - 2.67
     - 11.88
     - +0.1
     - -11.1
     - -12.7 .. +37.9
     - 55.5 (1)
     - no, hold
   * - E
     - C with BUFx6f roots and no dummy loads
     - 349
     - 1.83
     - 11.05
     - +1.8
     - +7.6
     - -15.1 .. +44.4
     - 50.6 (1)
     - no, port registers
   * - F
     - E with clusters of 40 within 30 um
     - 331
     - 1.85
     - 11.05
     - +0.1
     - -12.6
     - -24.1 .. +39.6
     - 53.0 (1)
     - no
   * - G
     - E with dummy loads
     - 498
     - 2.22
     - 11.45
     - +0.6
     - +7.5
     - -18.0 .. +41.0
     - 50.6 (1)
     - no
   * - K
     - E + port registers more than 12 ps before their mean get a BUFx2
     - 380
     - 1.84
     - 11.06
     - +1.8
     - +7.8
     - +23.5 .. +47.0
     - 49.8 (140)
     - no, slew of the BUFx2
   * - L
     - K + gates more than 20 um from their registers moved to their middle
     - 380
     - 1.86
     - 11.03
     - +0.9
     - -12.6
     - +26.1 .. +46.4
     - 47.9 (139)
     - no, hold
   * - M
     - L with BUFx6f leaf buffers over BUFx4f
     - 359
     - 1.95
     - 11.11
     - +3.5
     - +7.9
     - +16.2 .. +35.7
     - 47.9 (71)
     - no, slew
   * - N
     - M with BUFx3 delay buffers, balanced before the slew pass
     - 354
     - 1.94
     - 11.10
     - +3.5
     - +7.6
     - +5.5 .. +30.5
     - 45.0 (0)
     - yes, the tree
   * - O
     - K with BUFx3 delay buffers, gates not moved
     - 372
     - 1.85
     - 11.07
     - +1.5
     - +7.9
     - +9.6 .. +45.4
     - 50.2 (1)
     - no
   * - Q
     - N with clusters of 24 within 20 um
     - 376
     - 1.96
     - 11.12
     - +0.1
     - -3.3
     - +10.9 .. +37.7
     - 44.7 (0)
     - no
   * - R
     - N with clusters of 36 within 30 um
     - 337
     - 1.98
     - 11.12
     - +0.8
     - +8.0
     - +3.0 .. +32.2
     - 44.4 (0)
     - no, no gain
   * - P
     - N + repair_timing -recover_power 10 after hold repair
     - 354
     - 1.94
     - 11.07
     - +3.4
     - +5.6
     - +5.5 .. +30.5
     - 45.0 (0)
     - no, 0.04 mW for 1,153 resized cells
   * - T
     - N + flops with 40 ps of slack at D and QN to RVT
     - 354
     - 1.93
     - 10.89
     - 0.0
     - +8.0
     - +5.7 .. +30.6
     - 45.0 (0)
     - yes

The builder's delay-buffer and level-balancing options (-delay_buffer_derate 0 and 0.5, -balance_levels) gave
exactly run E. A recover-power pass over all paths (-recover_power 100) had not finished after 20 minutes and was
stopped.

What was learned
----------------

Most of the old tree's power was the buffers' own internal power, 3.1 mW of BUFx12f, rather than the clock
wires. The builder takes the largest buffer of its list for roots, delay buffers and leaves unless each is
named, so every role is named in the committed stage. Its dummy loads balance branches by adding
capacitance: without them the tree lost 0.4 mW (G against E), but the constant chain's output registers then
came 40 ps before the other port registers, because their gate's tree is shallow. Delay buffers on the early
port registers' leaf nets restore the spread that the neighbours' port budgets assume; a BUFx3 drives their
clusters within 45 ps where a BUFx2 did not (K against O). Six of the multiply-add's gates stood beside their enable
logic, 25 to 54 um from the middle of their registers, and the wire from the estimate stage's gate to its tree
reached 50 to 56 ps at SS. Nine gates in all are more than 20 um from the middle of their registers (those six,
the constant store's, one of the frame buffer's and the return path's south gate) and move there, and the
slew then stays at 45 ps.

The chosen tree (run T, commits 5dc8199 and 1a74607) has 354 cells, with BUFx6f leaf
buffers over clusters of up to 30 registers within 25 um, BUFx4f and BUFx6f above them, one BUFx12f at the
clock pin, and BUFx3 delay buffers ahead of early port registers. Its mean register latency at SS is
255.3 ps, 22.8 ps shorter than release 1.0's 278.1 ps at the same stage.

Not checked here
----------------

These are clock-stage estimates. The routed figures are those of the release 1.1 run (runs/release_1_1.rst).
