Hand-off views, port budgets and their read-back
================================================

The hand-off of both levels was written from the routed databases of commit f188a64, the layouts that were signed
off, and then read back as a chip integrator would read it. Beside the GDS, LEF, netlist, SPEF, Liberty and SDC
of each level, the hand-off now holds one port-budget file for each level and mode, which scripts/port_budgets.tcl
writes from the committed constraints on the hand-off netlist. No layout was rebuilt. Every run was pinned to cores
12 and 13. The stage recipes kept their default thread count, because it is part of every stage's stamp.

.. code-block:: sh

   taskset -c 12-13 make -f Makefile -f flow/handoff.mk -o build/mrs_tile/6_final.gds MOOREA_CPUS=12-13 handoff
   taskset -c 12-13 make -f Makefile -f flow/handoff.mk HANDOFF_READBACK=build/handoff_dev/readback \
     HANDOFF_PENDING=build/handoff_dev/pending.txt handoff-readback
   taskset -c 12-13 make -f Makefile -f flow/handoff.mk HANDOFF_READBACK=build/handoff_dev/readback handoff-selftest

flow/handoff.mk was named on the command line, since the Makefile did not include it yet. The tile's GDS is
older than flow/common/gds.py in this checkout by date alone, so make would stream it again, and
KLayout writes the time into every GDS. ``-o`` kept the GDS that sign-off judged. The hand-off SDCs were written
again, because the constraint files are newer by date, and came out identical to the earlier ones. The GDS, LEF,
netlists and Liberty of both hand-off folders kept their checksums. Each budget file took 15 to 25 s.

Port budgets
------------

Each file begins with a line that names its generator and inputs, then gives the mean clock arrival at the
slow corner, from which every delay counts as sign-off counts it. The hand-off constraints refer each delay to
the register nearest that mean. The figures below are those of the four files, and they are exactly what the
constraints hold.

.. list-table::
   :header-rows: 1
   :widths: 16 8 40 12 12 12

   * - Level
     - Mode
     - Ports
     - Clock
     - Max, ps
     - Min, ps
   * - mrs_tile
     - func
     - s_rst_n, s_fwd_*, s_cfg_*, s_scan_in[3:0], n_ret_* in, n_rst_n, n_fwd_*, n_cfg_*, n_scan_out[3:0],
       s_ret_* out
     - clk_core
     - 461 in, 461 out
     - −30 in, −20 out
   * - mrs_tile
     - func
     - s_scan_en in, n_scan_en out (held at 0)
     - clk_core
     - 200
     - 0
   * - mrs_tile
     - shift
     - the same registered ports
     - clk_core
     - 4,000 in, 4,500 out
     - −30 in, −20 out
   * - mrs_tile
     - shift
     - s_scan_en in, n_scan_en out (held at 1)
     - clk_core
     - 4,000 in, 4,500 out
     - 0
   * - moorea_mrs
     - func
     - in_data[351:0], in_tag[1:0], in_valid, scan_en (held at 0), scan_in[5:0] in, in_ready, out_*,
       scan_out[5:0] out
     - clk_core
     - 355 in, 400 out
     - 0
   * - moorea_mrs
     - func
     - apb_* and scan_in[6] in, apb_prdata, apb_pready, apb_pslverr and scan_out[6] out
     - pclk
     - 2,500
     - 0
   * - moorea_mrs
     - shift
     - every clocked port (scan_en held at 1)
     - clk_core, pclk
     - 4,000 in, 4,500 out
     - 0

In every file the clock ports (clk_core, and pclk at the top) carry no delay, and rst_n and presetn at the top
carry none in either mode. Each reset is bounded by set_max_delay 889 ps with -ignore_clock_latency and has no
hold check. Every input is driven by BUFx2_ASAP7_75t_L and every output has a load of 4 fF. The mean arrivals are
267.1 ps (func) and 282.7 ps (shift) in the tile, 622.0 ps (func) and 623.4 ps (shift) for clk_core at the top,
and 75.3 ps for pclk. The shift means are taken over the registers that the timer sees clocked in that mode, which
the next section shows to be a part of them.

A few ports take budgets other than those of their interface. The tile's scan enable feed-through has 200 ps
and no hold margin in func mode, and no hold margin in shift mode, where the other tile ports have 461 ps and
−30 or −20 ps. scan_in[6] and scan_out[6] follow pclk with the APB budget of 2.5 ns. scan_en at the top has the
355 ps of the core inputs, although it is held at 0 in func mode.

Read-back
---------

scripts/handoff_readback.py takes each level's hand-off folder as it is. openroad reads the kit's technology LEF
with the level's LEF and the Liberty of the three corners, and the macro's size, pins and directions are compared
with the LEF text and with each Liberty cell. sta then reads the kit's Liberty of one corner (and the tile's
hand-off Liberty at the top), the hand-off netlist, its SPEF and the hand-off SDC of one mode, one corner a
session. A warning or error on any of these reads is a miss, and so is an endpoint that check_setup lists as
unconstrained when no path of any group reaches it, a netlist port that the LEF lacks, a loaded driver without
parasitics, negative slack, or an input without input delay that the budget file does not list as asynchronous.
KLayout opens the GDS, whose die area (layer 235/0) and cell box must equal the LEF's size within 1 nm, and every
rectangle of every LEF pin must hold the pin's label on the layer's label purpose or lie under a pin shape of the
same layer, by the kit's layer map. The read-back took 103 s for the tile and 57 s for the top, on two threads.

.. list-table::
   :header-rows: 1
   :widths: 14 8 11 17 17 16 17

   * - Level
     - Mode
     - Endpoints
     - Unconstrained
     - Setup SS / TT / FF, ps
     - Hold FF, ps
     - Result
   * - mrs_tile
     - func
     - 7,927
     - 0
     - +7.6 / +184.4 / +237.2
     - +6.2
     - passes
   * - mrs_tile
     - shift
     - 7,927
     - 0
     - +5,181.5 / +5,269.1 / +5,320.2
     - +2.4
     - passes
   * - moorea_mrs
     - func
     - 6,283
     - 0 (2 timed by set_max_delay alone)
     - +29.1 / +175.0 / +255.0
     - +3.0
     - passes
   * - moorea_mrs
     - shift
     - 6,283
     - 0 (2 timed by set_max_delay alone)
     - +679.6 / +744.4 / +784.1
     - +3.0
     - passes

Both levels pass the rest. The LEFs load with 225 pins (144.45 x 48.87 um, the tile) and 628 pins (148.77 x
907.2 um, the top), each Liberty corner has exactly the LEF's pins, and every netlist port is a LEF signal pin
of the same direction. Every SDC read without a warning. In the GDS the die area and the cell box equal the
LEF's, and all 225 and 628 pins carry their label inside their LEF rectangle. The reset synchronizers' first
stages (u_reset_control.u_core_reset_sync.stage1 and u_apb_reset_sync.stage1) are listed by check_setup, but
the rst_n and presetn bounds reach them, with 828 ps of slack at SS for rst_n.

The first read-back missed in both shift sessions. Both modes hold scan_en constant, at 1 in shift mode, and in
the kit's Liberty the clock gate's CLK to GCLK arcs carry conditions on ENA and SE, the first of them
``(ENA) + (!ENA * SE)``. With SE at 1, OpenSTA disables the clock arc of every clock gate, 25 in the tile and 12
in the strip, so the registers behind them have no clock:

.. code-block:: text

   g_lane[0].u_modmuladd.u_estimate.u_clock_gate.u_icg CLK GCLK constant SE=1
   g_lane[0].u_modmuladd.u_estimate.u_clock_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1
   Warning: There are 6731 unconstrained endpoints.

This is a property of the timer with the kit's Liberty as installed, not of the hand-off, and sign-off times
shift mode on a copy of the SEQ Liberty without that condition. The shift sessions of the read-back now do the
same: they read a copy of each SEQ file, written under the read-back's output folder, from which the 40 lines
``when : "(ENA) + (!ENA * SE)";`` are removed, and the read-back misses if a file has no such line. The func
sessions read the kit's files as installed. With that, no endpoint is unconstrained in either mode at either
level (make handoff-readback, on the same hand-off). An integrator who times shift mode in OpenSTA needs the
same copy, or loses most of the scan paths. The two reset synchronizer inputs at the top are timed by the
set_max_delay bounds of rst_n and presetn alone.

Self-tests
----------

``make handoff-selftest`` gives both scripts one bad input. port_budgets.tcl, given the tile's func constraints
with s_rst_n left out of the port groups, stops without writing a file:

.. code-block:: text

   unconstrained: input s_rst_n has no input delay and no set_max_delay
   FAIL port budgets of mrs_tile in func: 1 of 223 ports lack a budget or a bound, first: input s_rst_n has no input delay and no set_max_delay

The read-back, given the top's hand-off with the LEF 2 nm wider, apb_paddr[0] moved 1 um north, the output
delay of out_valid removed and an exception on a pin that does not exist, in func mode at SS only, found each
defect among its nine problems:

.. code-block:: text

   problem: timing_func_slow.log: Warning 363: moorea_mrs_func.sdc line 1943, pin 'u_tile_01/no_such_pin' not found.
   problem: timing_func_slow.log: Warning: There is 1 output port missing set_output_delay.
   problem: timing_func_slow: 1 unconstrained endpoints
   problem: die area in the GDS ['(0,0;595080,3628800)'], the LEF gives (0,0;595088,3628800)
   problem: pin apb_paddr[0] at (0,11424;960,11552) on M6 has neither label nor pin shape in the GDS

Not read
--------

The GDS was compared with the LEF at the top cell only, by die area, pins and labels. The LEF obstructions, the
layout below the top cell, DRC and LVS were not compared, since sign-off judges them on the same GDS. The Liberty
was compared by its pins and directions, not by its arcs or values. The top's sessions see the tiles only
through the tile's Liberty, and flat timing of the stack remains with the flat timing script. The budget files
give the mean arrival at the slow corner only. The hand-off netlists were not simulated. ASAP7 has one set of
extraction rules, so one SPEF serves every corner. No reader other than OpenROAD, OpenSTA and KLayout was tried.
