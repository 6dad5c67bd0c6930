MOOREA-MRS interface
====================

The top level, moorea_mrs, takes coefficients on a valid/ready input, returns results on a valid-only output,
and is configured through an APB4 slave on its own clock. Each of the sixteen tiles, mrs_tile, talks only to its
neighbours through pins on its north and south edges. The arithmetic, the load state and the resets behind these
ports are specified in *MOOREA-MRS specification*. This manual describes release 1.2, and section Earlier
releases gives what releases 1.0 and 1.1 read differently.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 11 15 44

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - clk_core
     - 1
     - in
     -
     - west, at the strip
     - core clock
   * - rst_n
     - 1
     - in
     - async
     - west, at the strip
     - core reset, active low
   * - pclk
     - 1
     - in
     -
     - west, at the strip
     - APB clock, asynchronous to clk_core
   * - presetn
     - 1
     - in
     - async
     - west, at the strip
     - APB reset, active low
   * - in_data
     - 352
     - in
     - clk_core
     - south
     - input word w (residue mod m_w) in bits 32w+31:32w
   * - in_tag
     - 2
     - in
     - clk_core
     - south
     - coefficient tag
   * - in_valid
     - 1
     - in
     - clk_core
     - south
     - a coefficient is offered
   * - in_ready
     - 1
     - out
     - clk_core
     - south
     - the unit takes a coefficient
   * - out_valid
     - 1
     - out
     - clk_core
     - south
     - one-cycle pulse per result
   * - out_tag
     - 2
     - out
     - clk_core
     - south
     - tag of the result's coefficient
   * - out_data
     - 160
     - out
     - clk_core
     - south
     - result word i (mod q_i) in bits 32i+31:32i
   * - apb_psel
     - 1
     - in
     - pclk
     - west, south corner
     - APB4 select
   * - apb_penable
     - 1
     - in
     - pclk
     - west, south corner
     - APB4 enable
   * - apb_pwrite
     - 1
     - in
     - pclk
     - west, south corner
     - APB4 write
   * - apb_paddr
     - 12
     - in
     - pclk
     - west, south corner
     - byte address
   * - apb_pwdata
     - 32
     - in
     - pclk
     - west, south corner
     - write data
   * - apb_pstrb
     - 4
     - in
     - pclk
     - west, south corner
     - write strobes
   * - apb_pprot
     - 3
     - in
     - pclk
     - west, south corner
     - ignored
   * - apb_prdata
     - 32
     - out
     - pclk
     - west, south corner
     - read data
   * - apb_pready
     - 1
     - out
     - pclk
     - west, south corner
     - transfer completes
   * - apb_pslverr
     - 1
     - out
     - pclk
     - west, south corner
     - transfer fails
   * - scan_en
     - 1
     - in
     - static
     - west, at the strip
     - shift enable and clock gate test enable, low in func mode
   * - scan_in
     - 7
     - in
     - see Test
     - west, at the strip
     - chain inputs
   * - scan_out[3:0]
     - 4
     - out
     - clk_core
     - north
     - stack chain outputs
   * - scan_out[6:4]
     - 3
     - out
     - see Test
     - west, at the strip
     - strip chain outputs

Chains 0 to 5 are on clk_core and chain 6 on pclk, as the specification's section Test describes. scan_out is
tied low in the RTL until the chains are stitched.

The south edge carries its pins in this order from west to east, each bus LSB first: in_data[0] to
in_data[351], in_tag[0], in_tag[1], in_valid, in_ready, out_valid, out_tag[0], out_tag[1], out_data[0] to
out_data[159].

Tile ports
----------

Every tile port is registered inside the tile, except clk_core and the scan enable, which passes from s_scan_en
to n_scan_en as a wire. Each north pin lies opposite its south partner. In the table, LANES is the package
constant and "west", "middle" and "east" give the part of the edge.

.. list-table::
   :header-rows: 1
   :widths: 18 10 6 10 16 40

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - clk_core
     - 1
     - in
     -
     - south, middle
     - clock, root of the tile's tree
   * - s_rst_n
     - 1
     - in
     - clk_core
     - south, west
     - core reset from the south, active low
   * - n_rst_n
     - 1
     - out
     - clk_core
     - north, west
     - core reset to the north, registered once
   * - s_cfg_data
     - 32
     - in
     - clk_core
     - south, west
     - configuration word from the south
   * - s_cfg_valid
     - 1
     - in
     - clk_core
     - south, west
     - push strobe from the south
   * - n_cfg_data
     - 32
     - out
     - clk_core
     - north, west
     - cfg[44]
   * - n_cfg_valid
     - 1
     - out
     - clk_core
     - north, west
     - registered push strobe
   * - s_scan_en
     - 1
     - in
     - static
     - south, west
     - scan enable
   * - n_scan_en
     - 1
     - out
     - static
     - north, west
     - s_scan_en passed on
   * - s_scan_in
     - 4
     - in
     - clk_core
     - south, west
     - stack chains 0 to 3
   * - n_scan_out
     - 4
     - out
     - clk_core
     - north, west
     - stack chains 0 to 3
   * - s_fwd_data
     - 32·LANES
     - in
     - clk_core
     - south, middle
     - frame words from the south
   * - s_fwd_valid
     - 1
     - in
     - clk_core
     - south, middle
     - frame word present
   * - s_fwd_first
     - 1
     - in
     - clk_core
     - south, middle
     - cycle carries word 0
   * - s_fwd_tag
     - 2
     - in
     - clk_core
     - south, middle
     - frame tag
   * - n_fwd_data, n_fwd_valid, n_fwd_first, n_fwd_tag
     - as south
     - out
     - clk_core
     - north, middle
     - output frame to the north
   * - n_ret_data
     - 32
     - in
     - clk_core
     - north, east
     - return word from the north
   * - n_ret_valid
     - 1
     - in
     - clk_core
     - north, east
     - return word present
   * - n_ret_first
     - 1
     - in
     - clk_core
     - north, east
     - return word 0
   * - n_ret_tag
     - 2
     - in
     - clk_core
     - north, east
     - return tag
   * - s_ret_data, s_ret_valid, s_ret_first, s_ret_tag
     - as north
     - out
     - clk_core
     - south, east
     - return words to the south

At the top, tile k's north pins connect to tile k+1's south pins, and tile 1's south pins to the strip. Tile 16's
n_ret inputs are tied low and its other north outputs are left open, except n_scan_out. The tile's port budgets
follow the specification's section Channel timing.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 16 16 16

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
     - Minimum
   * - all but apb_*, clocks and resets
     - func
     - clk_core
     - 355 ps
     - 400 ps
     - 0 ps
   * - apb_*
     - func
     - pclk
     - 2.5 ns
     - 2.5 ns
     - 0 ps
   * - all but clocks and resets
     - shift
     - its clock
     - 40% of the period
     - 45% of the period
     - 0 ps

Every input is driven by BUFx2_ASAP7_75t_L and every output drives 4 fF. The delays count from the mean clock
arrival of the port registers, as the specification's section Clocking explains. rst_n and presetn are
asynchronous and go only to synchronizers.

Input handshake
---------------

A transfer takes place at a rising clk_core edge at which in_valid and in_ready are both high, and in_data and
in_tag are sampled at that edge. in_ready comes from a register and never depends on in_valid in the same cycle.
The unit sets no rule on in_valid, which may rise and fall in any cycle, and in_data and in_tag matter only at a
transfer. in_ready is high while an entry of the four-entry queue is free, the core is out of reset, the
constants are loaded and the core is not in the load state. The serializer holds the coefficient that it sends,
so from empty the unit takes five coefficients back to back.

Output
------

out_valid is high for one clk_core cycle per accepted coefficient, in the order of the transfers, and out_data and
out_tag are defined only in that cycle. The output takes no back-pressure. Two pulses are at least FRAME_CYCLES
cycles apart. The latency is given in the specification's section Latency.

Frames
------

A frame carries the eleven words of one coefficient north on the s_fwd and n_fwd pins.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Rule
   * - fwd_valid
     - high in every cycle that carries words of a frame
   * - fwd_first
     - high in the cycle that carries word 0
   * - fwd_data
     - in cycle c of the frame, word LANES·c + w in bits 32w+31:32w, words 0 to 10 in order
   * - fwd_tag
     - valid in the first cycle, held through the frame

The words of a frame come on FRAME_CYCLES consecutive cycles. Frames come back to back or with gaps between
them, at most one every FRAME_CYCLES cycles. With LANES = 2 the upper word of the last cycle carries no frame
word and is ignored.

The return path carries one 32-bit word a cycle south on the n_ret and s_ret pins. A result is five words on
consecutive cycles, word i in cycle i, with ret_valid high on all five, ret_first high with word 0 and ret_tag
valid with every word.

A first flag is never high in a cycle in which the valid of its path is low. A tile keeps this rule on
n_fwd_first from the clk_core edge after the first edge that samples s_rst_n low, and on s_ret_first from then on
as long as its n_ret inputs keep it too.

APB slave
---------

The slave follows APB4 with a 12-bit byte address on word boundaries, and apb_pprot is ignored. The outputs are
registered, so every transfer takes at least the setup cycle and one access cycle. Outside a reset of the pclk
side, every transfer other than a CFG_DATA write passed to the core completes in its first access cycle.
apb_pready is high only in the last cycle of a transfer, and apb_pslverr is high only in that cycle of a failed
transfer. apb_prdata is defined in the last cycle of a read and is 0 for a failed one. apb_pstrb is ignored on
reads.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - RW
     - 0x00000000
     - bit 0 LOAD, bits 31:1 read 0 and are ignored on write
   * - 0x004
     - STATUS
     - RO
     - 0x0000000C
     - load, busy and error status
   * - 0x008
     - CFG_DATA
     - WO
     - (none)
     - a write pushes one word into the chain, reads return 0
   * - 0x00C
     - INFO
     - RO
     - 0x110102D0
     - revision and sizes, 0x110202D0 with LANES = 2
   * - 0x010
     - RESULTS
     - RO
     - 0x00000000
     - number of results since the core reset

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - LOADED
     - the core's loaded flag
   * - 1
     - ACCEPTING
     - the core is in the load state with the stack drained and takes pushes
   * - 2
     - CORE_IN_RESET
     - the pclk side's own synchronizer of rst_n, 1 from presetn until it sees rst_n high
   * - 3
     - BUSY
     - the core holds work, that is a coefficient in the input queue or an accepted coefficient whose result has
       not yet been driven on out_valid, and 1 from presetn until the synchronizer sees the core's value
   * - 6:4
     - ERROR
     - cause of the most recent PSLVERR since presetn
   * - 31:7
     -
     - 0

.. list-table:: INFO
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Value
   * - 15:0
     - CHAIN_WORDS
     - 720
   * - 19:16
     - LANES
     - 1 or 2
   * - 27:20
     - TILES
     - 16
   * - 31:28
     - REVISION
     - 1

RESULTS counts the out_valid pulses since the core reset, modulo 2^32. rst_n clears the count and presetn does
not. Any address not listed, including one off a word boundary, is not mapped. CTRL.LOAD set to 1 requests the
load state and 0 ends it. Writing the value it already holds has no effect. ERROR is set at every PSLVERR to the
code of its cause, is kept through successful transfers and reads, and is cleared only by presetn.

.. list-table:: Error codes
   :header-rows: 1
   :widths: 10 90

   * - ERROR
     - Cause
   * - 0
     - no PSLVERR since presetn
   * - 1
     - address not mapped, write to a read-only register, or write with apb_pstrb other than 4'hF
   * - 2
     - push while CTRL.LOAD is 0
   * - 3
     - push while STATUS.CORE_IN_RESET is set, or core reset before the push was acknowledged
   * - 4
     - push beyond the 720th word of a load

.. list-table:: Access outcomes
   :header-rows: 1
   :widths: 36 24 40

   * - Access
     - Response
     - Effect
   * - read CTRL, STATUS, INFO or RESULTS
     - OKAY
     - register value
   * - read CFG_DATA
     - OKAY
     - reads 0
   * - write CTRL, apb_pstrb = 4'hF
     - OKAY
     - LOAD takes apb_pwdata[0]
   * - write CFG_DATA, apb_pstrb = 4'hF
     - see below
     - at most one push
   * - write STATUS, INFO or RESULTS, any apb_pstrb
     - PSLVERR, ERROR 1
     - none
   * - write CTRL or CFG_DATA with another apb_pstrb
     - PSLVERR, ERROR 1
     - none
   * - any address not in the register table
     - PSLVERR, ERROR 1
     - none, reads 0

A write to CFG_DATA with apb_pstrb = 4'hF is decided in this order. It ends with ERROR 3 if STATUS.CORE_IN_RESET
is set, and then with ERROR 2 if CTRL.LOAD is 0. Otherwise the word is passed to the core and the transfer waits,
with apb_pready low, until the core has taken it. It ends with OKAY when the core has pushed the word, with ERROR 4
when the core refuses it at the full count, and with ERROR 3 when the pclk side sees the core in reset before it
reads the verdict. With STATUS.ACCEPTING set, a push takes at most 9 pclk cycles plus 9 clk_core cycles plus 4 × 889 ps
from the first cycle of the transfer to its completion, 56.6 ns in func mode. The transfer begins and ends at pclk
edges, so in func mode that is at most 11 pclk cycles (55 ns).

The request to the core and its acknowledge each pass a two-stage synchronizer, like the status (section Order of
events), and the constraints bound each path from its register to the first stage to 889 ps. The slave registers
the word at the end of the setup cycle and raises the request one pclk edge later, if its acknowledge synchronizer
reads low. The core's first stage can resolve to the old value at the first clk_core edge after the request
arrives, and the second stage holds the new value two edges later. The core takes the word at the next edge and
raises the acknowledge one edge after the take, at most 5 clk_core cycles plus 889 ps after the request rises.
The acknowledge reaches the second stage of its pclk synchronizer at most 3 pclk cycles plus 889 ps after that.
The slave acts on it at the next edge, and one edge later it reads the verdict, drops the request and raises
apb_pready. The transfer completes at the edge after that, at most 6 pclk cycles plus 5 clk_core cycles plus
2 × 889 ps after the request rises. A push whose previous acknowledge has already fallen raises its request
2 pclk cycles after the transfer begins and takes at most 8 pclk cycles plus 5 clk_core cycles plus 2 × 889 ps
(46.2 ns, so at most 9 pclk cycles, in func mode).

Otherwise the request waits for the previous push's acknowledge to fall. The previous request falls one pclk cycle
before the previous transfer completes. The core sees the fall in the same way and drops the acknowledge at the
edge after its second stage reads low, at most 4 clk_core cycles plus 889 ps after the request falls. The fall
reaches the second stage on the pclk side at most 3 pclk cycles plus 889 ps after that, and the slave raises the
new request at the next edge. A transfer that begins as the previous one completes therefore raises its request
at most 3 pclk cycles plus 4 clk_core cycles plus 2 × 889 ps after it begins, which gives the longest time above.

Order of events
---------------

STATUS.LOADED, ACCEPTING, CORE_IN_RESET and BUSY reach the pclk side through two-stage synchronizers, as does the
count behind RESULTS. The source of each is a clk_core register, or the rst_n pin for CORE_IN_RESET, and the
constraints bound every path from it to the first stage to 889 ps. The first stage can resolve to the old value at
the first pclk edge after a change arrives, and the second stage follows one edge later. The read data are
registered at the first pclk edge of the transfer, which completes one edge later. A read therefore shows every
change made more than 4 pclk cycles plus 889 ps (20.9 ns in func mode) before the read completes, and may or may
not show a later change. It never shows a change made less than 3 pclk cycles before it completes, because the
first stage samples its input no later than two pclk edges before the edge that registers the read data. This is
the status window. The window counts pclk edges, so a read just after pclk restarts can show a value from before
the stop.

BUSY and RESULTS lag the events that they report by their clk_core registers. The busy register is 1 from the
clk_core edge after a coefficient is accepted, and 0 from the edge after out_valid rises for the last result
held. BUSY therefore adds one clk_core cycle to the status window, at its rise and at its fall. The count changes
at the second clk_core edge after the edge at which out_valid rises. A read of RESULTS that completes at time C
includes every result whose out_valid rose more than 2 clk_core cycles plus the status window before C, and no
result whose out_valid rose less than 3 pclk cycles before C. Outside a core reset the read returns a value that the count held within that
window, never a mix of two values.

The outcome is as follows wherever requests meet on one register or resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - push while rst_n is low and STATUS.CORE_IN_RESET already set
     - PSLVERR, ERROR 3. The chain is unchanged.
   * - rst_n falls after the push request is raised and before the pclk side reads the verdict, one pclk cycle
       after it sees the acknowledge
     - PSLVERR, ERROR 3, when the pclk side sees the core in reset. The word may or may not have entered the
       chain. It is never pushed twice, and the loaded flag is cleared, so the whole image must be pushed again.
   * - rst_n falls after the pclk side has read the verdict
     - OKAY, the word was pushed. rst_n then clears the loaded flag.
   * - core reset seen in the pclk cycle in which the acknowledge is first seen or the verdict is read
     - PSLVERR, ERROR 3
   * - push just after rst_n rises
     - PSLVERR, ERROR 3, while STATUS.CORE_IN_RESET still shows the reset. A later push waits until the core is in the load
       state with the reset wave past tile 16.
   * - push outside the load state (CTRL.LOAD = 0)
     - PSLVERR, ERROR 2. The chain is unchanged.
   * - push after CTRL.LOAD = 1, before STATUS.ACCEPTING is set
     - the transfer waits until the core takes the word, at most for the drain given in the specification's
       section Load state, and then ends with OKAY
   * - push beyond the 720th word of a load
     - PSLVERR, ERROR 4. The chain is unchanged and the count stays at 720, so ending the load still sets the
       loaded flag.
   * - CTRL.LOAD cleared while a push waits
     - cannot be written, because the waiting CFG_DATA write holds the bus. Only presetn clears it. The pending
       request is then dropped, the word may or may not have been pushed and is never pushed twice, and the load
       ends. The loaded flag is set only if exactly 720 words were pushed.
   * - two loads back to back (CTRL.LOAD written 0, then 1)
     - Each CTRL write takes at least two pclk cycles, so each level lasts at least 10 ns and the core sees both
       changes. The first load ends, and the second starts with its own drain. Coefficients accepted between the
       two complete with the constants of the first load. STATUS.LOADED may not show the first load's flag.
   * - in_valid during a load
     - no transfer, because in_ready is low from the cycle after the core enters the load state until the load
       ends with the loaded flag set
   * - in_valid held high from reset, with no load
     - no transfer
   * - load requested under traffic
     - The order of the CTRL write and input transfers is free until 5 clk_core cycles after the write completes,
       and no transfer takes place after that. Every coefficient accepted before returns its result, computed
       with the previous constants, and the first push waits until the last of these results has left.
   * - STATUS read while a push completes
     - A push changes none of LOADED, ACCEPTING, CORE_IN_RESET, BUSY and RESULTS. Its ERROR code is shown by
       every later read. After CTRL.LOAD = 0 the loaded flag is shown within the status window once the core has
       seen the write.
   * - APB access while the pclk side is in reset
     - apb_pready stays low, no transfer completes and no register is written. A transfer in progress when
       presetn falls may still complete before the reset takes effect. A CTRL write in progress when presetn
       falls may take effect even if it does not complete.
   * - APB access in the first cycle after presetn
     - served as usual from the reset values (CTRL 0, ERROR 0). STATUS shows BUSY = 1, and within the status
       window STATUS and RESULTS can show the other synchronizers' reset values (LOADED 0, ACCEPTING 0,
       CORE_IN_RESET 1, RESULTS 0). A CFG_DATA write ends with ERROR 3 while CORE_IN_RESET shows 1 and with
       ERROR 2 after that.
   * - presetn under traffic
     - BUSY reads 1, whatever the traffic, until the synchronizer has seen the core's value. RESULTS can read 0
       within the status window and then reads the count, which presetn does not clear.
   * - RESULTS read under traffic
     - a value that the count held within the window given above. Consecutive reads never decrease, outside resets
       and modulo 2^32.
   * - rst_n under traffic
     - The core reset clears the count and empties the queue and the stack, so BUSY reads 0 within the status
       window. From rst_n falling until STATUS.CORE_IN_RESET clears, a RESULTS read may return any value, so a
       driver reads STATUS after RESULTS and discards the count if CORE_IN_RESET is set. After that RESULTS
       counts from 0. No coefficient accepted before the reset returns a result after it.
   * - BUSY and RESULTS during a load
     - The load waits for the queue and the stack to drain, so BUSY reads 0 within the status window once every
       accepted coefficient has returned its result, and RESULTS includes those results.
   * - write to RESULTS under traffic
     - PSLVERR, ERROR 1. The count is unchanged.
   * - presetn during a load
     - the load ends and the constants are not loaded, unless exactly 720 words had been pushed
   * - input transfer in the first cycle in which in_ready is high
     - accepted as usual

Earlier releases
----------------

Releases 1.0 and 1.1 have no BUSY, RESULTS or REVISION. In them STATUS bit 3 reads 0, the address 0x010 is not
mapped (an access ends with PSLVERR and ERROR 1, and a read returns 0), and INFO bits 31:28 read 0, so INFO reads
0x010102D0 (0x010202D0 with LANES = 2). Their interface gave the status window as 3 pclk cycles, which is too
short for the same synchronizers and read path. The status window of section Order of events is the corrected
figure and applies to releases 1.0 and 1.1 as well. In releases 1.0 and 1.1 a push completes one pclk cycle
sooner, because the slave reads the verdict in the cycle in which it first sees the acknowledge. The verdict's
first stage can resolve one pclk edge after the acknowledge's, so in those releases a push refused at the full
count can end with OKAY, and the first push of a later load with PSLVERR and ERROR 4 although the word was pushed
(*MOOREA-MRS specification*, section Clock crossings).
