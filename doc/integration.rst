MOOREA-MRS integration manual
=============================

MOOREA-MRS is delivered as one hard block, moorea_mrs, which holds sixteen instances of the hardened tile
mrs_tile in one column above a south strip of top logic. It runs on clk_core at 889 ps (1.125 GHz at SS, 0.63 V,
100 C) and is configured through an APB4 slave on pclk. The chip places eight units. The function, the ports
and the registers are specified in *MOOREA-MRS specification* and *MOOREA-MRS interface*.

The figures below come from the make signoff run of commit 06620b1, release 1.1, which built both levels from a
clean checkout with the RTL frozen at commit 25e5b78. Unless a table names another source, a figure is read from
that run's sign-off reports, build/signoff/mrs_tile/report.json and build/signoff/moorea_mrs/report.json under its
build folder, and the project's own checks of the same run are logged under build/scripts/logs there. In that run
both levels give SIGNOFF PASS, and again with --release, and all 26 own checks pass (*Release 1.1*). Release 1.1
has the ports, pins, outline, grid and function of release 1.0 (commit adf041d); its power and its clock latency
differ (sections Power and Clocks). Release 1.2 is an ECO on release 1.1 that adds STATUS.BUSY, the RESULTS
register and INFO.REVISION (section Status and results) and changes no port, pin, port budget or arithmetic. The
ECO'd unit is not signed off yet, and every layout figure in this manual is release 1.1's.

Outline
-------

The sizes come from the top's floorplan report (build/moorea_mrs/reports/floorplan.txt).

=====================  =========================================================================================
Item                   Value
=====================  =========================================================================================
die                    148.77 × 907.2 um (134,964 um2), rows inset 1.08 um from every edge
tile                   144.45 × 48.87 um, R0, at x = 2.16 um and y = 28.08 + 55.08·(k − 1) um for tile k
channel                6.21 um between neighbouring tiles
south strip            y = 0 to 28.08 um
north margin           4.05 um
=====================  =========================================================================================

All 626 ports lie on the west, south and north edges. Each pin is 0.24 um deep and one wire wide (0.024 um on
M4 and M5, 0.032 um on M6 and M7). Every used port except the two clocks has a buffer inside the unit next to
its pin. The order below is read from the top's pin report and the abstract, and the pin order script checks
it on the routed database (PASS in the own-checks run of ``make signoff``).

======  ============  =======  =================================================================================
Edge    Layers        Pitch    Pins in order
======  ============  =======  =================================================================================
south   M5, M7        0.283    519 pins from west to east, each bus LSB first: in_data[0] to in_data[351],
                      um       in_tag[0], in_tag[1], in_valid, in_ready, out_valid, out_tag[0], out_tag[1],
                               out_data[0] to out_data[159], centres from x = 1.068 to 147.708 um
west    M4, M6        0.254    103 pins from south to north: apb_psel, apb_penable, apb_pwrite, apb_paddr,
                      um       apb_pwdata, apb_pstrb, apb_pprot, apb_prdata, apb_pready, apb_pslverr, pclk,
                               presetn, rst_n, clk_core, scan_en, scan_in[0] to scan_in[6], scan_out[4] to
                               scan_out[6], centres from y = 1.068 to 26.988 um, below tile 1
north   M5                     scan_out[0] to scan_out[3] at x = 20.220, 56.316, 92.460 and 128.556 um,
                               straight above tile 16's own scan outputs
======  ============  =======  =================================================================================

The two layers of an edge take its pins in turn (260 on M5 and 259 on M7, 52 on M4 and 51 on M6).

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

==============================  ==================================  ============================================
Region                          Signal and clock routing            Power
==============================  ==================================  ============================================
inside each tile                M2 to M5, clock on M4 and M5        M1 and M2 rails, M5 straps as the tile's pins
strip, channels, north margin   M2 to M7, clock on M4 to M7         M1, M2, M5, M6, M7, M8 and M9
over the tiles                  M6 and M7                           M6, M7, M8 and M9
==============================  ==================================  ============================================

The abstract (moorea_mrs.lef) obstructs M1 to M9 over the outline, so no metal layer is left free over the
unit. Chip wires end at the edge pins, and the chip's supply reaches the unit's M9 straps from above. Note that
the obstruction ends at x = 147.745 um, 1.025 um short of the east edge. The chip must keep that strip clear
like the rest of the outline.

The keep-outs inside the unit are fixed in its layout. Each tile has a 0.54 um row halo. A channel has rows only
in an 8.05 um opening under the clock pin of the tile above it (x = 70.36 to 78.41 um), which a soft blockage
reserves for the clock trunk's leaf buffers. M5 carries no supply strap in the channels and the north margin
except one pair at x = 74.48 um, so that each of the 1,665 tile-to-tile nets is one straight M5 wire. The
longest is 6.256 um against the specification's 8.21 um (channel nets script, own-checks run).

Power
-----

The unit has one supply pair, VDD and VSS. Its pins are the M9 straps, 1.6 um wide and running from
y = 1.071 to 906.129 um, with VSS at x = 2.28 + 5.4·n um and VDD at x = 4.98 + 5.4·n um (n = 0 to 26), left
edges given (moorea_mrs.lef of the hand-off). The grid is built by flow/moorea_mrs/pdn.tcl and
flow/mrs_tile/pdn.tcl.

======  ==============================================  ===========================================================
Layer   Shapes                                          Where
======  ==============================================  ===========================================================
M1, M2  0.018 um rails, one per row                     every row of the tiles and the strip
M5      0.12 um strap pairs, 5.376 um pitch             each tile, 27 per net, which are the tile's supply pins
M5      0.12 um strap pairs, 5.4 um pitch               the strip, each side margin, one pair through each channel
M6      0.288 um strap pairs, 5.4 um pitch              over the strip and over each tile, joined to the tile's M5
                                                        pins, and one pair across each channel and the north margin
M7      0.544 um, 10.8 um pitch                         whole die
M8, M9  1.6 um, a strap of each rail every 5.4 um,      whole die, M8 horizontal and M9 vertical
        VDD and VSS 1.1 um apart
======  ==============================================  ===========================================================

Sign-off feeds the grid from an assumed bump pattern, which the grid script derives from the die and writes into
the [power] table of signoff/moorea_mrs.toml. VDD bumps stand on a 50 um grid at x = 24.385, 74.385 and 124.385 um
and y = 25 to 875 um (54 bumps). VSS bumps stand on the same grid shifted by 25 um in both axes, at x = 49.385 and
99.385 um and y = 50 to 850 um (34 bumps). A bump is a 16 um pad whose current enters at four points, 2 and 6 um
above and below its centre, on every M9 strap of its own net within 8 um of its centre. That gives three straps
and twelve points a bump, 648 VDD and 408 VSS source points (top grid report, build/moorea_mrs/reports/pdn.txt).
The chip's bumps must feed each rail at least at these places, or the drops below do not hold.

The static IR-drop limit of 2% per rail, 14 mV of the 0.70 V TT supply, is shared out as 0.5% inside a tile and
1.5% at the top, because the drops add (specification, section IR drop). Sign-off takes the drop at TT, at the
power of the workload's steady traffic given below. The figures are those of release 1.1 (commit 06620b1, the
make signoff run of a clean clone, runs/release_1_1.rst).

==============================  =======  ======================  ======================
Level, fed at                   Limit    VDD                     VSS
==============================  =======  ======================  ======================
mrs_tile, its M5 pins           0.5%     0.228% (1.59 mV)        0.228% (1.60 mV)
moorea_mrs, the bump points     1.5%     0.735% (5.14 mV)        1.074% (7.52 mV)
sum                             2%       0.96% (6.73 mV)         1.30% (9.12 mV)
==============================  =======  ======================  ======================

The worst top-level drops lie in u_tile_11 for VDD, at (73.152, 603.322) um, and in u_tile_16 for VSS, at
(72.96, 878.708) um, north of the last VSS bump row. In the top's run every tile draws the 10.89 mW of its own
run, u_tile_01's. With every tile at the 14.54 mW of the largest tile, u_tile_02, the top's drops are 0.981% on
VDD and 1.435% on VSS, 10.0 mV (signoff/moorea_mrs_largest_tile.toml), and the tile's own drop at u_tile_02's
activity is 0.261% on VDD and 0.247% on VSS (signoff/mrs_tile_largest_tile.toml). The worst sum is then
1.68% on VSS, 11.8 mV, which is 1.87% of the 0.63 V SS supply.

=============  ==========  ========================================================================================
Part           Power, TT   Source
=============  ==========  ========================================================================================
strip          2.85 mW     cells outside the tiles in build/signoff/moorea_mrs/power/instances.tsv
sixteen tiles  174.16 mW   16 × 10.885 mW, the tile run's figure for u_tile_01
one unit       177.01 mW   top sign-off power on test=workload, 1.31 W/mm2 over the die
measured       183.05 mW   the sixteen tiles one by one at their own activity and the strip (make power-tiles)
eight units    1.42 W      8 × 177.01 mW, over 1.08 mm2; 1.46 W at the measured 183.05 mW
=============  ==========  ========================================================================================

These figures average the steady traffic of the workload run, from its first result to its last accepted
coefficient (22,114.8 to 25,460.1 ns), and leave out the power-on reset and the configuration load before it. Over
that window in_valid is high throughout and in_ready and out_valid are each high in 9.1% of the cycles, one
coefficient every 11 cycles, so the table gives the power at the sustained rate. The activity comes from a
simulation without cell delays, so glitch power is left out.

Sign-off counts every tile at u_tile_01's figure, but the tiles run different steps of the algorithm. Measured
one by one on the same netlist and parasitics (runs/power_tiles.txt), they draw 8.86 mW (u_tile_11) to 14.54 mW
(u_tile_02, which runs ten of the eleven mixed-radix slots), and a chip's power budget should take the measured
183.05 mW a unit. Release 1.0 drew 228.19 mW by sign-off and 234.08 mW measured, with tiles of 12.03 to
17.75 mW (runs/power_tiles_release_1_0.txt). The plan's estimate was 120 mW a unit (specification, section
Power).

Clocks
------

========  ========================  ======  ======  ==============================
Clock     Pin                       func    shift   Uncertainty, setup and hold
========  ========================  ======  ======  ==============================
clk_core  west, M6, y = 24.208 um   889 ps  10 ns   27 ps and 8 ps
pclk      west, M4, y = 23.436 um   5 ns    10 ns   150 ps and 8 ps
========  ========================  ======  ======  ==============================

Inside the unit clk_core drives a balanced trunk of BUFx12f buffers up the column, whose leaf buffers stand in
the channel openings, and each tile's own tree starts at its clock pin in the middle of its south edge. The
strip's tree hangs below the trunk's tap beside tile 1 through a chain of delay buffers, balanced to the mean latency of
tile 1's registers.

The insertion delay below is nominal, in ps, for release 1.1 (make clock-latency on the files that the sign-off
runs of the make signoff run of commit 06620b1 judged, runs/clock_latency.txt). Strip, tile and pclk registers
are given as minimum, mean and maximum, and the spread is taken over all 62,871 clk_core registers.

======  ==============  =====================  =====================  ======  ==================
Corner  Tile clock      Strip registers        Tile registers         Spread  pclk registers
        roots
======  ==============  =====================  =====================  ======  ==================
SS      390.7 to 401.0  590.5, 604.0, 613.4    597.0, 625.3, 677.3    86.8    68.3, 72.3, 74.8
TT      301.9 to 311.7  448.2, 460.7, 470.2    454.6, 474.9, 513.2    65.0    49.6, 53.7, 56.1
FF      251.6 to 261.0  368.0, 380.1, 391.0    373.9, 389.8, 420.3    52.3    39.1, 43.4, 45.9
======  ==============  =====================  =====================  ======  ==================

The table was read with OpenSTA, one corner a session, from the final netlists and extracted parasitics of the two
sign-off runs (build/signoff/NAME/layout/final.v and parasitics/CORNER.spef), with the sixteen tiles linked to the
tile's netlist and its parasitics read once for each instance, the func constraints, propagated clocks and the 5%
derates set to 1 (scripts/clock_latency.tcl). A register's figure is the midpoint of its early and late arrival
at its active edge, as sign-off measures it, and counts from the clock edge at the input of the BUFx2_ASAP7_75t_L
that the constraints put in front of every input. A tile clock root is the input of the tile's clock_root buffer.
With the late derate the SS spread is 91.5 ps, from 634.0 to 725.5 ps, which is the stack skew script's figure
against its 100 ps limit. The tiles' registers spread more than in release 1.0 because the tile's new tree leaves
its gated branches unpadded (specification, section Tile clock tree). On the release 1.0 build the same script
reads 643.7 ps for the strip's mean at SS and a spread of 52.4 ps; the table that this manual gave for release
1.0 came from an earlier session of its own and read 6 to 14 ps later.

The port budgets (355 ps in and 400 ps out on clk_core, 2.5 ns on APB) count from the mean clock arrival of the
port registers, not from the clock pin (*MOOREA-MRS design review*, finding R6). Sign-off records that mean as
604.6, 461.2 and 380.4 ps for clk_core and 72.5, 53.8 and 43.5 ps for pclk at SS, TT and FF in release 1.1. A chip
register that launches into the unit or captures from it must therefore see about the same clock latency as the
unit's port registers, and any difference comes off the budget. The hand-off constraints name the reference pin
of every port delay.

This is a change of the interface against release 1.0, whose figures were 644.4, 488.6 and 400.7 ps for clk_core
and 75.4, 55.7 and 44.9 ps for pclk: the clk_core port registers are now clocked 39.8, 27.4 and 20.3 ps earlier.
That is inside sign-off's window of 44.45 ps, but a chip that times its registers to the release 1.0 figures
loses that much of the setup margin of its paths into the unit and of the hold margin of the unit's outputs, and
should be timed again against the release 1.1 hand-off.

The clk_core port registers lie within 13.5 ps of their mean at SS, inside sign-off's window of 44.45 ps.
Neighbouring tile clock pins lie within 10.2 ps of each other at SS and 9.9 ps at FF (top clock report,
build/moorea_mrs/reports/clock_final.txt), against the 30 ps bound between neighbours, inside the 50 ps of neighbour offset that the tile port
budgets allow.
The worst clock-pin slew at TT is 34.5 ps at the top and 42.4 ps in the tile, against 60 ps.

pclk is asynchronous to clk_core. Every crossing passes a two-stage synchronizer, and the constraints bound each
crossing path by one clk_core period (set_max_delay -ignore_clock_latency 889 ps) with no hold check. The chip
must not time the two clocks against each other. The pclk period must be more than three clk_core periods, so
that a push after a core reset always finds the core ready (specification, section Clock crossings). pclk may
stop between APB transfers while presetn is high.

Resets
------

=======  ====================================  ===================================================================
Reset    Minimum low time                      Clears
=======  ====================================  ===================================================================
rst_n    24 clk_core cycles and 3 pclk cycles  the strip's core registers, the result count among them, the load
                                               state and the loaded flag, and the valid bits of every tile, tile by
                                               tile
presetn  3 pclk cycles                         CTRL, ERROR, the APB outputs and the pclk side of the push handshake
=======  ====================================  ===================================================================

Both resets are asynchronous and active low, and each is synchronized in its own domain, so the chip may assert
and release them at any time. Both clocks must run while a reset is held, because every register is reset
synchronously. Both resets must be asserted after power-up, and the order of their release is free. Neither
clears the constants or the datapath. Tile 16 leaves reset about 20 clk_core cycles after rst_n rises, and
in_ready stays low after rst_n until a load has completed. The effect on each port is given in the
specification, sections Resets and Ports during and after a reset. The four-state simulation of the RTL found no
unknown value on in_ready, out_valid, apb_pready or apb_pslverr in 708 samples after resets of these minimum
lengths (four-state script, own-checks run).

Configuration load
~~~~~~~~~~~~~~~~~~

The constants of all sixteen tiles are one image of 720 words. model/gen_config.py writes it for a basis and a
plaintext modulus (*Reference model*, section Configuration image), in the push order of the specification,
section Chain. Every write uses apb_pstrb = 4'hF.

====  ==================================================  ============================================================
Step  Access                                              Completes
====  ==================================================  ============================================================
1     read STATUS (0x004) until bit 2, CORE_IN_RESET,     with OKAY
      is 0
2     write CTRL (0x000) = 0x00000001                     with OKAY. No coefficient is taken later than 5 clk_core
                                                          cycles after it.
3     write CFG_DATA (0x008) 720 times, image word 0      with OKAY once the core has pushed the word. The first
      first                                               write waits for the stack to drain, at most about 460
                                                          clk_core cycles. Each later write takes at most 11
                                                          pclk cycles (55 ns) in func mode (*MOOREA-MRS
                                                          interface*, section Registers).
4     write CTRL = 0x00000000                             with OKAY
5     read STATUS until bit 0, LOADED, is 1               in_ready then rises and coefficients can be sent
====  ==================================================  ============================================================

INFO (0x00C) reads 0x110102D0 in release 1.2 at LANES = 1. A CFG_DATA write that ends with PSLVERR leaves its
cause in STATUS bits 6:4, as listed in *MOOREA-MRS interface*, section Registers. After ERROR 3 (core in reset)
the whole image must be pushed again, whereas after ERROR 4 (a word beyond the 720th) the load can still be ended.
A load may be requested under traffic, and coefficients accepted before it complete with the old constants
(*MOOREA-MRS interface*, section Order of events).

Input and output
~~~~~~~~~~~~~~~~

Coefficients enter on a valid/ready handshake at a clk_core edge at which in_valid and in_ready are both high.
in_ready comes from a register and never depends on in_valid. Results leave on out_data and out_tag with a
one-cycle out_valid pulse per coefficient, in the order of acceptance and at least 11 cycles apart. The output
takes no back-pressure, so the chip must take every result in its cycle. The full rules are in *MOOREA-MRS
interface*, sections Input handshake and Output.

=========================================  ===================  ===================  ==================================
Figure                                     Limit                Measured             Run
=========================================  ===================  ===================  ==================================
input handshake to out_valid, queue empty  470 cycles           408 cycles           bench test=latency
tile pin to pin, return per tile           26 and 2 cycles      23 and 2 cycles      tile bench, in make signoff     
sustained rate                             11 cycles            11.00 cycles         bench test=workload
=========================================  ===================  ===================  ==================================

The two tile figures come from the tile bench, which make signoff runs before the own checks
(build/tb/runs/tile.log under the run's build folder).

The latency is 40 + 16·(13 + L) cycles with the L = 10 stages of the multiply-add (specification, section
Latency). A coefficient that waits behind others in the four-entry queue takes longer. Its frame enters tile 1
FRAME_CYCLES cycles after the one before it, so its out_valid follows the previous one by FRAME_CYCLES cycles.

Status and results
~~~~~~~~~~~~~~~~~~

Release 1.2 adds three fields to the register map, which *MOOREA-MRS interface* specifies in sections Registers
and Order of events.

========  =======  ==============================================================================================
Field     Address  Content
========  =======  ==============================================================================================
BUSY      0x004    STATUS bit 3, 1 while the unit holds a coefficient whose result has not left on out_valid
RESULTS   0x010    read only, the number of out_valid pulses since the core reset, modulo 2^32
REVISION  0x00C    INFO bits 31:28, 1 in release 1.2
========  =======  ==============================================================================================

A driver tells the releases apart by INFO.REVISION, which reads 0 in releases 1.0 and 1.1 and 1 in release 1.2.
In the earlier releases STATUS bit 3 reads 0 and an access to 0x010 ends with PSLVERR and ERROR 1.

STATUS.LOADED, ACCEPTING, CORE_IN_RESET and BUSY reach pclk through two-stage synchronizers, and so does the
count behind RESULTS. A read shows every change made more than 4 pclk cycles plus 889 ps (20.9 ns in func mode)
before it completes, and never one made less than 3 pclk cycles before. BUSY adds one clk_core cycle to that
window, and RESULTS adds two clk_core cycles counted from out_valid. *MOOREA-MRS interface* of releases 1.0 and
1.1 gave this status window as 3 pclk cycles (15 ns). The corrected window holds for those releases too, and a
driver written to the old figure must wait the longer one.

A driver reads RESULTS first and then STATUS, and discards the count if STATUS.CORE_IN_RESET is set, because a
RESULTS read from rst_n falling until CORE_IN_RESET clears may return any value. After the reset the count starts
again from 0. Before clk_core is stopped, input must be held back and STATUS read until BUSY is 0, in a read that
completes more than the status window plus one clk_core cycle after the last input transfer. Every result has
then left on out_valid. BUSY reads 1 after presetn until the pclk side has seen the core, even with the unit idle.

Scan
----

The chains were measured by the scan shift script (build/scripts/logs/scan_shift_top.log).

======  ========  ===========================================================  ==========  ===============
Chain   Clock     Path                                                         Flops       At scan_out
======  ========  ===========================================================  ==========  ===============
0 to 2  clk_core  scan_in[k] (west) through all sixteen tiles, scan_out[k]     15,200      as shifted in
                  (north)                                                      each
3       clk_core  scan_in[3] (west) through all sixteen tiles, scan_out[3]     15,216      as shifted in
                  (north)
4, 5    clk_core  the strip, scan_in[k] to scan_out[k], both west              1,027 and   4 inverted,
                                                                               1,028       5 as shifted in
6       pclk      the strip, scan_in[6] to scan_out[6], both west              61          inverted
======  ========  ===========================================================  ==========  ===============

The chains hold all 62,932 flops of the unit, 950, 950, 950 and 951 of them per tile on chains 0 to 3. No chain
mixes clocks and none ends on a first synchronizer stage. Because the scan flop has only an inverting output, a
chain of odd length returns its pattern inverted.

During shift scan_en is held high and both clocks run at 10 ns (100 MHz). scan_en is the shift enable of every
scan flop and the test enable of every clock gate, so every gated clock runs. The longest chain needs 15,216
shift cycles, 152.2 us. The shift constraints allow 40% of the period at the inputs and 45% at the outputs,
against the mean clock arrival of the port registers. The top met them with 677.5 ps of setup slack at SS and
2.7 ps of hold slack at FF. Both modes hold scan_en constant, so its edges are never timed, and it must change
only while both clocks are stopped. The shift simulation held rst_n and presetn low and every functional input
at 0, with both clocks from one source. Shift overwrites every flop, the constants included, so both resets and
a full load must follow before functional use. In func mode scan_en must be low.

Hand-off
--------

``make mrs_tile-handoff`` builds the tile's files under build/mrs_tile/handoff, ``make moorea_mrs_eco-handoff`` the
files of the release 1.2 unit under build/moorea_mrs_eco/handoff, and ``make handoff`` both. ``make
moorea_mrs-handoff`` still writes release 1.1's unit under build/moorea_mrs/handoff. The netlists are scan inserted, and fill and
tap cells are left out of them.

=========================================  ==========================================================================
File                                       Content
=========================================  ==========================================================================
moorea_mrs.gds                             the unit's layout, with the tile's layout in every instance
moorea_mrs.lef                             abstract, M9 straps as VDD and VSS pins, M1 to M9 obstructed
moorea_mrs.v                               the unit's netlist, with the sixteen tiles as instances of mrs_tile
moorea_mrs.spef                            the unit's parasitics outside the tiles
moorea_mrs_slow, _typical, _fast .lib      timing views of the whole unit, each written in a session of its corner
moorea_mrs_func, _shift .sdc               the constraints of each mode, with the reference pins of the port
                                           budgets written out
mrs_tile.gds, .lef, .v                     the tile's layout, abstract (M5 pins and straps, M1 to M5 obstructed)
                                           and netlist
mrs_tile_slow, _typical, _fast .lib        the tile's timing views
mrs_tile_slow, _typical, _fast .spef       the tile's parasitics, one set of extraction rules for every corner
mrs_tile_func, _shift .sdc                 the tile's constraints of each mode
mrs_tile_clock.rpt                         the latency of the tile's registers after its clock pin at slow and fast,
                                           which the unit's trunk balances against
=========================================  ==========================================================================

The files below, beside the views, give each port's budget for each level and mode.

==========  ==============================================================
Level       Budget files
==========  ==============================================================
moorea_mrs  moorea_mrs_func_budgets.csv, moorea_mrs_shift_budgets.csv
mrs_tile    mrs_tile_func_budgets.csv, mrs_tile_shift_budgets.csv
==========  ==============================================================

The hand-off of the last development build of release 1.2 was read back by ``make handoff-readback`` as an
integrator reads it, and passed. Each level loaded without a warning in six OpenSTA sessions (both modes at SS,
TT and FF), with no unconstrained endpoint, and the worst slacks were +12.8 ps setup and +5.3 ps hold in the tile
and +21.8 ps and +3.1 ps in the ECO'd unit (runs/eco_1_2.rst).

Shift mode needs a change to the kit's Liberty when it is timed in OpenSTA. In the SEQ files the clock gate's CLK
to GCLK arc carries the condition ``when : "(ENA) + (!ENA * SE)";``, and with scan_en held at 1 OpenSTA disables
that arc, so the registers behind every clock gate lose their clock. Shift sessions must read a copy of each SEQ
file without that line, as sign-off and the read-back do (*Hand-off views, port budgets and their read-back*).
Func sessions read the files as installed.

For timing of the unit as one netlist, read mrs_tile.v and moorea_mrs.v, link moorea_mrs, and read moorea_mrs.spef
and then the tile's SPEF once for each u_tile_NN with -path, as the project's flat timing script does, with the shift
sessions reading the SEQ copies described above. On the last development build of release 1.2 that script timed
every path of the stack in func and shift mode at SS and FF, with no unclocked register and no unconstrained
endpoint, and the worst slacks were +12.8 ps setup at SS (inside a tile) and +2.9 ps hold at FF (strip), +5.3 ps
inside a tile in both modes. The paths across the channels and between the strip and tile 1 kept at least
+70.3 ps of setup slack at SS and +38.1 ps of hold slack at FF in func mode, and the scan hops across them
+38.1 ps of hold slack at FF in shift mode.

The unit's timing views see the tiles only through the tile's views. Their clock tree path at SS ends at 634.0 ps,
close to the latest strip register without the port driver (635.9 ps), while the latest tile register arrives at
669.6 ps (insertion delay table, less the driver's share).

Known limitations
-----------------

The make signoff run of commit adf041d left no miss, and signoff/pending holds no row. The items below were not
run, are estimates, or rest on a weaker check than a reader might assume.

====================  ============================================================================================
Item                  Status and reason
====================  ============================================================================================
routing ECO           The top's flow routes the nets named in flow/moorea_mrs/eco_nets.txt again after routing.
                      The list is empty in release 1.1: sign-off's routing and DRC checks of that run, routed
                      without an ECO, found nothing. A layout that changes upstream needs it read again.
clock spacing         Sign-off holds nets with a non-default rule to the LEF's spacing. The router, reading the
                      routed top back, counts 64 places on M1 and M2, at clock buffer and gate pins, where a
                      clock net is closer than its double-spacing rule; they meet the LEF's spacing
                      (*Release 1.1*).
power                 over the workload's steady traffic at TT only, without glitches, with every tile at
                      u_tile_01's figure (section Power).
IR drop               static only, at TT. Current density and dynamic drop are not judged.
DRC                   sampled, the top deck on 273 of the die's 1,365 windows and the tile's on 36 of 75. Markers
                      in the rules that stock blocks also break are not judged (242,872 at the top, 11,371 in the
                      tile). Two more draws at the top (--seed 2 and 3) passed too.
LVS                   ASAP7 has no LVS deck. The GDS metal and vias were traced to the cells' pins, no device was
                      extracted, and the top traced the tiles only to their pins.
equivalence           RTL and netlist compared with scan_en at 0 and without the scan outputs, which the scan shift
                      simulation covers instead. In the tile, 32 of the 3,894 register next states of the RTL
                      comparison (sum bits of the multiply-add) rest on 64 random runs of 20,000 cycles rather
                      than a proof.
stack timing          Sign-off times the top with the tile's views. The stack as one netlist is timed only by the
                      project's flat timing script, every path in func and shift mode at SS and FF, and not at TT.
                      One set of RC rules serves every corner.
tile views            The tile view's late clock tree path, 248.3 ps at SS, lies below its registers (252.2 to
                      290.1 ps), so the unit's trunk is balanced against the tile's clock report instead.
mutants               Four control mutants of the top survive sign-off's draw (30 of 30 and 16 of 20 caught), 92,
                      100, 102 and 108. Each was simulated beside the frozen RTL with no difference at any port,
                      and the tile bench catches 92 and 100 on the first-flag rule (*MOOREA-MRS interface*,
                      section Frames). The tile's one survivor, 18, is proved equal for every modulus from 3 up.
                      These runs are recorded in *Surviving mutants* and are not part of make signoff. At a
                      release the top-level bench alone gives the tile 28 of 30 and 18 of 20.
LANES = 2             synthesized once for its cell count and never placed (*LANES trial synthesis*). No sign-off
                      run simulates it (*MOOREA-MRS design review*, finding R2).
scan                  No capture mode is constrained and no test patterns were generated. The shift simulation is
                      zero delay and held the resets low, and scan_en edges are not timed.
crossings             checked on structure in func mode. Gray coding, pulse widths and data stability are left to
                      the bench.
four-state            run on the RTL only.
cells setting         The specification's cells setting (52,000 a tile and 24,000 in the strip) is a ceiling at
                      twice each estimate, and sign-off holds logic_cells to 1.5 times it, so its size bar is
                      looser than the estimates. Every count is set against them in the README, section Cell
                      counts.
abstract              The unit's obstruction stops 1.025 um short of the east edge (section Layers and keep-outs).
====================  ============================================================================================
