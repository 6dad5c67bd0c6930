LANES trial synthesis
=====================

The tile was synthesized at LANES = 1 and LANES = 2 with the flow's own synthesis settings, to count its cells
against the customer's estimate of 26,000. Each run takes a copy of the package with LANES set, so
rtl/mrs_pkg.sv itself is not edited.

.. code-block:: sh

   make mrs_tile-lanes LANES=1
   make mrs_tile-lanes LANES=2

The runs write build/mrs_tile/lanes1 and build/mrs_tile/lanes2, each with its netlist, its log and
reports/synth_stat.txt. Synthesis is flat, mapped for delay at the SS corner with LVT and RVT cells, and counts
flops before they are swapped for their scan twins.

Inputs
------

Both runs read the same files apart from the package copy. The first 16 digits of each file's SHA-256 are given,
so the inputs can be matched without dates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File
     - SHA-256
   * - rtl/mrs_pkg.sv (copied with LANES set)
     - 585854b1df379338
   * - rtl/mrs_clock_gate.sv
     - 255c998741c68b91
   * - rtl/mrs_madd_stage.sv
     - b9db05e6be5f2f1d
   * - rtl/mrs_modmuladd.sv
     - 51d16b9b821b2fa1
   * - rtl/mrs_tile_fwd_input.sv
     - b4f68174b13b56d0
   * - rtl/mrs_tile_frame_buffer.sv
     - 8fbf5271b2a53cec
   * - rtl/mrs_tile_config.sv
     - 0aab81aeca391920
   * - rtl/mrs_tile_operand.sv
     - ddff796b2ebb447a
   * - rtl/mrs_tile_output.sv
     - b2df4ec4042af3b1
   * - rtl/mrs_tile_return.sv
     - 30e11139d8e54f93
   * - rtl/mrs_tile.sv
     - 1d576d1c386fdce4
   * - flow/common/synth.tcl
     - ae66beae86e36a2c

Results
-------

From reports/synth_stat.txt of each run:

.. code-block:: text

   lanes1: cells 29412, cells_less_buffers_and_ties 28222, flops 3801
   lanes2: cells 52661, cells_less_buffers_and_ties 50610, flops 5637

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - LANES = 1
     - LANES = 2
   * - cells
     - 29,412
     - 52,661
   * - cells less buffers and ties
     - 28,222
     - 50,610
   * - flops
     - 3,801
     - 5,637
   * - cell area, before the scan swap
     - 3,798 um2
     - 6,677 um2
   * - SLVT cells
     - 0
     - 0

LANES = 1 is nearer 26,000, by 3,412 cells against 26,661. The second lane adds a multiply-add, its operand
selection and a wider frame path, which take about 23,000 cells, so LANES = 2 lies near twice the estimate.

Not checked
-----------

Neither run was placed here. The placed figures at LANES = 1 come from the tile flow, and LANES = 2 was counted
only.
