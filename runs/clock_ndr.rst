Clock non-default rule markers
==============================

The strip's clock trees carry the non-default rules that clock_tree_synthesis writes itself, CTS_NDR_0 to
CTS_NDR_14, one for each of the 15 trees that it builds. flow/moorea_mrs/clock.tcl calls the tree builder without
-apply_ndr, and the default strategy of the installed OpenROAD is HALF (cts::get_ndr_strategy), which puts the
rule on the upper half of each tree's levels. The rule keeps the LEF's width and doubles its spacing on every
layer from M1 to M7. Its 40 nets are the 15 tree roots, the 15 nets behind each root buffer (clknet_0_*) and
the ten delay buffer nets of clk_core (delaynet_8 to delaynet_17). They are driven by a port, an ICGx1 gate or a
BUFx12f, and every load is a BUFx12f clock buffer, so no flop clock pin sits on a net with the rule. The leaf
nets carry none. The trunk's own rule clock_trunk (96 nm on M6 and M7 alone) covers 22 nets and has no marker.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Width
     - LEF spacing
     - CTS_NDR_* spacing
     - Pitch
   * - M1, M2, M3
     - 18 nm
     - 18 nm
     - 36 nm
     - 36 nm
   * - M4, M5
     - 24 nm
     - 24 nm
     - 48 nm
     - 48 nm
   * - M6, M7
     - 32 nm
     - 32 nm
     - 64 nm
     - 64 nm

Release 1.0 (section The routing ECO stage) found 70 router markers on these nets when the routed top was read
back, against none at the end of routing and none from sign-off's routing check. They were read again on the top
of the clean build of commit 8b04054.

The check
---------

The router ran as the routing ECO stage runs it, on a copy of that build's 5_route.odb, which is also its
5_eco.odb because the ECO list is empty. The session started in the build's checkout with the environment that
the moorea_stage macro of flow/moorea_mrs.mk sets, at 4 threads on 7 cores while a make signoff run used the
other cores. The session read the database, set the layers and checked:

.. code-block:: tcl

   set_routing_layers -signal M2-M7 -clock M4-M7
   detailed_route -output_drc $reports/check_drc.rpt -droute_end_iter 1 -verbose 1

Both passes counted the same markers and changed no wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 58.
   Viol/Layer          M1     M2
   Metal Spacing        6     52
   [INFO DRT-0267] cpu time = 01:34:58, elapsed time = 00:32:40, memory = 5710.80 (MB), peak = 6737.61 (MB)
   Total wire length = 83349 um.
   ...
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0267] cpu time = 01:28:14, elapsed time = 00:25:59, memory = 5710.87 (MB), peak = 6737.61 (MB)
   Total wire length = 83349 um.
   Total number of vias = 88185.

The two passes took 58 min 40 s at 4 threads, against 17 min 41 s at 8 threads in release 1.0. The routing
stage of the same build had ended clean on these wires:

.. code-block:: text

   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Sign-off's routing check of the same build reported 0 violations with the note "nets with a non-default rule
were held to the LEF's spacing, not to that rule's".

Each marker box was read into an odb session together with the shapes around it. The clock net's shapes came
from a DEF written from the same database, because the DEF keeps the TAPER flag and the patch rectangles of each
piece. The spacing is the distance between the clock shape and the other shape on the marker, corner to corner
where they do not overlap. The release 1.0 markers (reports/eco_route_drc.rpt of the adf041d build) were
measured the same way on that build's 5_route.odb. None of them touches net _0317_, the one net that the ECO
stage had routed again.

Markers
-------

Every marker is a Metal Spacing marker at a pin of a net with the rule, within 0.2 um of exactly one of the
net's pins, where the net comes down from its routing layers to the cell. None lies along a wire.

.. list-table::
   :header-rows: 1
   :widths: 7 25 27 9 9 11 6 6

   * - Layer
     - Other object
     - Clock shape
     - Release 1.0
     - 8b04054
     - Measured, nm
     - LEF, nm
     - Rule, nm
   * - M1
     - VSS rail
     - the cell's own pin bar (BUFx12f Y, ICGx1 GCLK)
     - 5
     - 2
     - 18
     - 18
     - 36
   * - M1
     - VDD rail
     - the cell's own pin bar
     - 4
     - 2
     - 18
     - 18
     - 36
   * - M1
     - the ICGx1's own M1 obstruction
     - M1 enclosure of the V1 via on GCLK
     - 5
     - 2
     - 19.3 to 19.7, corner
     - 18
     - 36
   * - M2
     - VSS followpin
     - M2 enclosure of a V1 via, or an M2 stub, on the first track
     - 28
     - 19
     - 27
     - 18
     - 36
   * - M2
     - VDD followpin
     - the same
     - 18
     - 19
     - 27
     - 18
     - 36
   * - M2
     - a signal net on the next track
     - V1 enclosure or M2 stub
     - 6
     - 9
     - 18 (one 35, end to end, in 1.0)
     - 18
     - 36
   * - M2
     - a leaf clock net, which has no rule
     - V1 enclosure or M2 stub
     - 1
     - 4
     - 18
     - 18
     - 36
   * - M2
     - an SDFHx1's M2 obstruction
     - V1 enclosure
     - 3
     - 1
     - 34.1, corner (29 x 18)
     - 18
     - 36
   * - All
     -
     -
     - 70
     - 58
     -
     -
     -

Every spacing meets the LEF's and none meets the rule's. The pins at which the markers lie:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pin
     - Release 1.0
     - 8b04054
   * - BUFx12f A (a tree buffer's input)
     - 27
     - 29
   * - BUFx12f Y (a root, delay or clknet_0 buffer's output)
     - 25
     - 21
   * - ICGx1 GCLK (a clock gate's output)
     - 18
     - 8

On the 8b04054 routing the markers lie on 34 of the 40 nets and under 14 of the 15 rules. The clk_core tree
(CTS_NDR_0, with its delay buffers) has 17, every other tree between 1 and 8, and CTS_NDR_9 (the collector's
word 4) none. The count moved from 70 to 58 because the top was routed again against the new tile views
(80,121 um of wire before, 83,349 um now), and the pins' access shapes moved with it. The two sets cannot be
matched marker by marker.

Two markers of the report:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VSS net:clknet_0_pclk
   	bbox = (8.0950, 15.6690) - (8.1410, 15.6960) on Layer M2
   violation type: Metal Spacing
   	srcs: net:clknet_0_u_load_control.cfg_clk net:clknet_2_0__leaf_u_load_control.cfg_clk
   	bbox = (9.2830, 16.2540) - (9.3290, 16.2720) on Layer M2

The first is the M2 stub at clkbuf_3_4__f_pclk/A, 27 nm above the VSS followpin. The DEF draws it as a
tapered piece:

.. code-block:: text

   - clknet_0_pclk ... + USE CLOCK + NONDEFAULTRULE CTS_NDR_14
         NEW M2 TAPER ( 8109 15705 ) ( 8127 * )
         NEW M1 TAPER ( 8127 15705 ) VIA12

Cause
-----

On M1 and M2 the rule's 36 nm is a whole track pitch, so a clock shape with the rule needs the neighbouring
track on each side empty. The library does not leave that room at its pins. The output bars of BUFx12f and
ICGx1 are drawn 18 nm from the cell's own M1 rail. The first M2 track of a row is 27 nm from the M2 followpin,
and a shape on the next M2 track is 18 nm away. On M1 the rule cannot be met at these pins at all, and on M2 it
could be met only by keeping both neighbouring tracks of every access point free.

The router does not try. It draws the pin access of a net with a rule in the default rule, and the DEF marks
those pieces TAPER. Of the pieces of the CTS nets on M1 and M2 of the 8b04054 routing, all 115 V1 vias and 50 M2
patches are tapered, and so are 67 of the 88 M2 wires and 97 of the 119 V2 vias. The clock shape of every
marker is either one of these tapered pieces (32 V1 enclosures and 22 M2 stubs) or the cell's own pin (4). The
router counted no violation on the same shapes at the end of routing, so while it routes it holds tapered pieces
to the LEF's spacing. Read back from the database, every shape of the net is held to the rule, tapered or
not, and the pin access shows up as markers. The original routing therefore never honoured the rule at these
places, and it was not meant to. It met the LEF's spacing there, as sign-off's routing check agrees, and the
DRC deck found nothing in the windows that it drew.

The rule's entries for M1 and M2 alone give the markers. On a second copy of the same 5_route.odb, the M1 and
M2 spacing of every CTS_NDR_* rule was set to the LEF's 18 nm in the session, and one pass read the unchanged
wires back:

.. code-block:: text

   CTS_NDR_0: {M1 18} {M2 18} {M3 36} {M4 48} {M5 48} {M6 64} {M7 64}
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:45:26, elapsed time = 00:27:55, memory = 5694.73 (MB), peak = 6713.38 (MB)
   Total wire length = 83349 um.

Proposed fix
------------

The rules should double the spacing from M3 up and keep the LEF's spacing on M1 and M2. The edit belongs at the
start of flow/moorea_mrs/route.tcl, ahead of global routing. Only the router reads the rules, and an edit there
leaves the clock stage's database as built, which mattered while that stage did not repeat from run to run
(MOOREA-MRS, section Repeatability):

.. code-block:: tcl

   # The tree builder doubles the spacing on every layer. Its M1 and M2 entries go back to the LEF's
   # spacing because the cells' rails and pin bars stand 18 to 27 nm off at every clock pin, and the
   # router counts its own tapered pin access against the rule when it reads the routing back.
   set tech [[ord::get_db] getTech]
   foreach rule [$block getNonDefaultRules] {
     if {![string match CTS_NDR_* [$rule getName]]} continue
     foreach name {M1 M2} {
       set layer [$tech findLayer $name]
       [$rule getLayerRule $layer] setSpacing [$layer getSpacing]
     }
   }

The electrical cost should be small. The pin access is already drawn at the LEF's spacing, and M3 to M7 keep
36, 48 and 64 nm. The pieces that give up the double spacing are the M2 pieces that carry the rule now: 21 M2
wires and 22 V2 vias of the 40 nets of the 8b04054 routing, all of them short stubs beside a pin. The layout cost is a
new routing of the top, because global and detailed routing see a different rule. Every figure of the top after
routing can then move.

Two other fixes were weighed and not proposed. With -apply_ndr none the 40 nets lose the double spacing on M4 to
M7 as well, where they run for most of their length (112 M4 and 50 M5 wires on the 8b04054 routing), and this gives up
the spacing that the rule exists for. Leaving the rule as it is keeps a layout that meets the LEF's spacing
and sign-off. It also keeps the markers on every read-back, and with them the reason why the routing ECO stage
stops after two passes. In release 1.0 the third pass ripped up nets around them and stopped on DRT-1231.

The fix changes the top's layout, so it waits for a later release. A trial needs the following:

- route.tcl with the edit, run at the committed 8 threads on a copy of the 5_cts.odb of the 8b04054 build. The
  detailed routing of that build took 32 min 35 s.
- On the new 5_route.odb, a check pass as above, which must end with no marker. One pass
  (-droute_end_iter 0) is enough, because both passes gave the same count.
- The routing ECO stage with its empty list, the final stage and the GDS merge, and then sign-off of the top
  with the record check against runs/signoff.csv. The figures to compare are wire length (83,349 um), setup and
  hold (+24.4 and +2.6 ps in the sign-off run of the 8b04054 build), the clock report's neighbour skew and
  clock-pin slew, and the stack skew and flat timing scripts.
- A make signoff from a clean clone of the commit that carries the change, as for any release.

What was not checked
--------------------

- No routing ran with the edited rule. The read-back under it showed only that the same wires give no marker,
  and not what the router draws when it routes under that rule.
- The router's source was not read. The statement that it draws pin access in the default rule while routing
  and holds it to the rule on a read-back rests on the TAPER flags and on the three counts (none at the end of
  routing, 58 on the read-back, none with the M1 and M2 entries at the LEF's spacing).
- The coupling and timing effect of the change on the 43 M2 pieces that would lose the double spacing was not
  estimated.
- Shapes on M3 to M7 were not measured here. The router found no marker there, including at the tapered patches
  on M3, M4 and M5.
- The check pass is not a sign-off check, and its count is not compared with any limit.

On the release 1.1 routing
--------------------------

The same check and measurement ran on the routed database of release 1.1 (commit 06620b1), one router pass at
2 threads: 64 markers, 12 on M1 and 52 on M2, every one at a pin of a net with a CTS_NDR_* rule and none along a
wire, each meeting the LEF's spacing and none the rule's. runs/release_1_1.rst (section Clock rule markers on the
release routing) gives the counts by layer, object and spacing. The cause above stands, and the proposed fix was
not applied in that release.
