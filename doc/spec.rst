MOOREA-MRS specification
========================

Design
------

MOOREA-MRS performs the scale-and-round step of a BFV ciphertext multiply. A coefficient arrives as eleven
32-bit residues x_j of an integer x over the basis m0 to m10, where m0 to m4 are the Q primes q0 to q4 and m5 to
m10 are the P primes p0 to p5. The unit returns the five residues

::

    r_i = round(t·x/Q) mod q_i,    i = 0 to 4

with the coefficient's 2-bit tag. Q is the product q0···q4, M is the product of all eleven primes and t is the
plaintext modulus. The primes and t are set by the constants, which are loaded through the APB4 slave. The
eleven primes must be distinct and lie between 3 and 2^31 − 1, and t must be at least 1.

The unit is one column of sixteen identical hardened tiles (mrs_tile) above a south strip of top logic
(moorea_mrs). A coefficient travels north through the tiles as a frame of eleven 32-bit words, LANES words a
cycle, and each tile rewrites some words of the frame with its one modular multiply-add. Tile 16 sends the five
result words back south through every tile to the strip. The strip holds a queue of four coefficients, the
serializer that feeds tile 1, the collector that assembles the results and the APB4 slave on pclk.

LANES is a constant of the package mrs_pkg. It is 1, the value that trial synthesis chose (section Floorplan).
Figures below are for LANES = 1, with the LANES = 2 value given where it differs. The ports and registers are specified in *MOOREA-MRS interface*.

Arithmetic
----------

Result
~~~~~~

Let x be the integer in [0, M) with x ≡ x_j (mod m_j) for every j, and let y = t·x + floor(Q/2). The unit
returns

::

    r_i = floor(y/Q) mod q_i

Because Q is odd, floor(y/Q) is t·x/Q rounded to the nearest integer, and no tie can occur. The reference model
computes the same value from whole numbers.

Scale
~~~~~

Tile 1 writes every word j as

::

    y_j = (x_j·(t mod m_j) + (floor(Q/2) mod m_j)) mod m_j = y mod m_j

After tile 1 the frame holds the residues of y, each below its prime.

Mixed radix
~~~~~~~~~~~

Tiles 2 to 11 convert y to mixed radix

::

    y = a0 + a1·m0 + a2·m0·m1 + ... + a10·m0···m9,    0 <= a_k < m_k

which is unique for y < M. Let y_0 = y, a_d = y_d mod m_d and y_(d+1) = (y_d − a_d)/m_d. Before tile 2+d
(d = 0 to 9), word d holds a_d and every word j > d holds y_d mod m_j. Tile 2+d rewrites words d+1 to 10 as

::

    ((word_j − a_d)·(m_d^−1 mod m_j)) mod m_j = y_(d+1) mod m_j

This is exact because y_d − a_d is a multiple of m_d and m_d is invertible modulo every other prime of the basis.
Word d+1 then holds y_(d+1) mod m_(d+1), which is a_(d+1). After tile 11, word k holds a_k for every k.

Horner evaluation
~~~~~~~~~~~~~~~~~

Because Q = m0···m4 and the low part a0 + a1·m0 + ... + a4·m0···m3 is at most Q − 1,

::

    floor(y/Q) = a5 + a6·p0 + a7·p0·p1 + a8·p0·p1·p2 + a9·p0···p3 + a10·p0···p4
               = a5 + p0·(a6 + p1·(a7 + p2·(a8 + p3·(a9 + p4·a10))))

Tiles 12 to 16 evaluate the nested form modulo all five Q primes at once, one step a tile from the inside out.
Tile 12+s (s = 0 to 4) rewrites words 0 to 4 as

::

    h_i <- (h_i·(p_(4−s) mod q_i) + a_(9−s)) mod q_i

where h_i is a10 at s = 0 and word i after that. Tile 12 overwrites the digits a0 to a4, which the division
drops. After tile 16, word i holds r_i and words 5 to 10 still hold a5 to a10. No tile feeds its own result back,
so no loop closes through a pipeline.

Multiply-add
~~~~~~~~~~~~

Every tile has one unit that computes

::

    out = ((A − S)·B + C) mod m

for any prime m from 3 to 2^31 − 1, with A and C any 32-bit words, S below 2^31 and B below m. The steps and
their ranges are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 28 30 32

   * - Quantity
     - Definition
     - Range
     - Reason
   * - n
     - bit length of m
     - 2 to 31, 2^(n−1) < m < 2^n
     - an odd prime is no power of two
   * - F
     - m·2^(32−n)
     - 2^31 <= F < 2^32
     - a multiple of m, so it does not change the result
   * - D
     - A + F − S
     - 0 < D < 2^33
     - F > S, and A + F < 2^33
   * - z
     - D·B + C
     - z < 2^33·m < 2^(n+33)
     - (2^33 − 1)·(m − 1) + 2^32 − 1 < 2^33·m
   * - mu
     - floor(2^(n+33)/m), a constant
     - 2^33 <= mu < 2^34
     - from the range of m
   * - z_h
     - z >> (n − 1)
     - z_h < 2^34
     - from the range of z
   * - q
     - (z_h·mu) >> 34
     - q_true − 2 <= q <= q_true
     - derived below
   * - r
     - z − q·m, on 33 bits
     - 0 <= r < 3m < 2^33
     - from the range of q
   * - out
     - r less m, at most twice
     - 0 <= out < m
     - from the range of r

The estimate q loses less than one unit of the quotient to each of its two truncations. Write
z = z_h·2^(n−1) + z_l with 0 <= z_l < 2^(n−1), and 2^(n+33)/m = mu + β with 0 <= β < 1. Then

::

    2^34·z/m = (z_h + z_l/2^(n−1))·(mu + β)
             = z_h·mu + z_h·β + (z_l/2^(n−1))·2^(n+33)/m

The second term is the loss from truncating 2^(n+33)/m to mu and is below z_h < 2^34. The third is the loss from
dropping the low n − 1 bits of z and is below 2^(n+33)/m < 2^34. So z/m − z_h·mu/2^34 lies in [0, 2), and with
q_true = floor(z/m) the difference q_true − q is 0, 1 or 2. The remainder r = (z mod m) + (q_true − q)·m is then
below 3m, and 3m < 3·2^31 < 2^33. Because r lies in [0, 2^33), it equals (z − q·m) mod 2^33, so only the low 33
bits of z and of q·m are formed, and at most two subtractions of m bring it below m. The result fits 31 bits and
leaves the unit as a 32-bit word with bit 31 zero.

The operand multiply (33 × 31 bits), the quotient multiply (34 × 34 bits, high half), q·m (low 33 bits) and the
corrections set the critical paths. The unit has L = MADD_STAGES pipeline stages, at most 13 (see Latency). The built unit has L = 10:

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Stage
     - Register
     - Computes
   * - 1
     - operands
     - A, S, B, C, m and mu as they arrive
   * - 2
     - normalized
     - the leading-zero count lz of m (n = 31 − lz), F = m·2^lz shifted to 32 bits, and A − S
   * - 3
     - offset
     - D = (A − S) + F, and B' = B·2^lz
   * - 4
     - product
     - D·B' as six partial products of 6-bit digits of B', and C' = C·2^lz
   * - 5
     - sum
     - z' = z·2^lz, the sum of the partial products and C' (64 bits)
   * - 6
     - estimate
     - z'[63:30]·mu as six partial products of 6-bit digits of mu, and the low 33 bits of z
   * - 7
     - quotient
     - q, bits 67:34 of the summed quotient product
   * - 8
     - multiple
     - q·m modulo 2^33 as six partial products
   * - 9
     - remainder
     - r = (z − q·m) mod 2^33
   * - 10
     - result
     - r, r − m or r − 2m, whichever lies in [0, m)

Note that z is carried scaled by 2^lz = 2^(31−n), so z >> (n − 1) is bits 63:30 of z' for every prime and no
variable shifter sits between the two multiplies. The quantities F, D, q and r are those derived above.

Input rule
~~~~~~~~~~

Because A may be any 32-bit word, an input word at or above its prime (x_j >= m_j) is reduced in tile 1 like any
other, and no input value changes the frame timing. The result is exact when y < M. The customer's requirements
(section Function) guarantee this for every coefficient sent: for nonnegative x, t·x + floor(Q/2) stays below
M, which means x <= floor((M − 1 − floor(Q/2))/t). For a larger x the unit works on y mod M and returns
floor((y mod M)/Q) mod q_i.

Tiles
-----

Roles
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Tile
     - Role
     - Words written
     - Operation on slot j, mod m_j
   * - 1
     - scale
     - 0 to 10
     - x_j·(t mod m_j) + (floor(Q/2) mod m_j)
   * - 2+d, d = 0 to 9
     - mixed radix
     - d+1 to 10
     - (y_j − a_d)·(m_d^−1 mod m_j), where a_d is word d
   * - 12+s, s = 0 to 4
     - Horner
     - 0 to 4
     - h_j·(p_(4−s) mod q_j) + a_(9−s), with h_j = a10 at s = 0 and word j after

Operand selection
~~~~~~~~~~~~~~~~~

A tile has two digit registers, X and Y. When the tile starts on a frame it copies words idx_x and idx_y of that
frame into them, before any slot is rewritten. Slot j then takes its operands as follows, where written[j] is
bit j of the written mask and the flags come from the control word (see Configuration).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Operand
     - Written slot
     - Unwritten slot
   * - A
     - X if a_from_x is set, else word j
     - word j
   * - S
     - X if s_from_x is set, else 0
     - 0
   * - C
     - Y if c_from_y is set, else C_j
     - C_j, which is 0
   * - B, m, mu
     - B_j, m_j, mu_j
     - B_j (which is 1), m_j, mu_j

Every slot goes through the multiply-add in every frame. An unwritten slot has B_j = 1, C_j = 0 and S = 0, so its
word leaves as word_j mod m_j. This equals word_j because tile 1 writes every slot and leaves every word below its
prime.

Frame processing
~~~~~~~~~~~~~~~~

A tile writes the words of a frame into its eleven-slot frame buffer as they arrive. It starts on the frame in the
cycle after word 10 is written, because the Horner tiles need a10 first and the next frame's word 0 can follow one
cycle behind word 10. Processing then reads one slot a cycle (LANES slots a cycle with LANES = 2) while the next
frame overwrites the slots already read, so one frame of storage carries one frame every FRAME_CYCLES cycles. The
multiply-add runs only for valid slots and is clock gated otherwise.

The return path has two registers per tile, north to south, and carries one 32-bit word a cycle. The tile whose
ret bit is set (tile 16) puts words 0 to 4 of its output frame on its south return port on five consecutive
cycles, holding the second word of each pair when LANES = 2. Every other tile passes its north return port on.
Tile 16's north return inputs are tied inactive at the top, and its other north outputs are left open except
the scan outputs.

The synchronized core reset enters tile 1 at s_rst_n, is registered once in every tile and leaves at n_rst_n, so
tile k leaves reset k − 1 cycles after tile 1.

Strip
~~~~~

The input queue holds four coefficients of 354 bits. The serializer is a shift register LANES words wide, laid
along the input pins so that every wire stays local, and sends one frame into tile 1 every FRAME_CYCLES cycles at
most. The collector gathers the five return words and drives out_data, out_tag and a one-cycle out_valid. Results
leave in the order in which the coefficients were accepted. There is no back-pressure, because each frame slot is
reserved on the way in. The strip counts the frames in flight, that is the frames accepted whose results have not
yet been collected, for the load state.

The module mrs_core_status, beside the APB slave, holds the clk_core side of STATUS.BUSY and RESULTS, which
release 1.2 adds (*MOOREA-MRS interface*, section Registers). Its busy register is 1 while the input queue, the
serializer or the stack holds work, one clk_core cycle behind that condition. A registered copy of out_valid
advances a 32-bit Gray-coded count of results, which therefore changes at the second clk_core edge after out_valid
rises. The core reset clears all three. They are registers, because no logic may reach the pclk synchronizers
(section Clock crossings). Release 1.1 has none of them and ties the 22 apb_prdata bits 3, 8, 10 to 15, 17 to 23
and 25 to 31 low, which release 1.2 drives from pclk port registers like the other bits.

Configuration
-------------

Chain
~~~~~

The constants of all sixteen tiles form one shift chain of 720 registers of 32 bits (CHAIN_WORDS). Each tile
holds a segment of 45 registers, cfg[0] to cfg[44] (TILE_CFG_WORDS). cfg[0] is the control word, and
cfg[1 + 4j + k] is word k of slot j's record (SLOT_CFG_WORDS = 4). A push is the tile's registered s_cfg_valid
strobe. It moves cfg[0] <- registered s_cfg_data and cfg[i] <- cfg[i − 1] for i = 1 to 44. cfg[44] drives
n_cfg_data and the registered strobe drives n_cfg_valid, so a push reaches each tile one cycle after the tile
south of it. All constant flops of a tile share one clock gate, enabled by the registered strobe. The constants
have no reset.

A load is 720 pushes. Push number i (i = 0 to 719) comes to rest in tile 16 − floor(i/45) at
cfg[44 − (i mod 45)]. The first word pushed is therefore tile 16's slot 10 word 3 and the last is tile 1's control
word. Within each tile's 45 words the order is slot 10 word 3 down to slot 0 word 0, then the control word.

Control word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - written
     - bit j set: slot j is written by the tile's role
   * - 14:11
     - idx_x
     - slot copied to X when the tile starts a frame
   * - 18:15
     - idx_y
     - slot copied to Y when the tile starts a frame
   * - 19
     - a_from_x
     - A = X in written slots
   * - 20
     - s_from_x
     - S = X in written slots
   * - 21
     - c_from_y
     - C = Y in written slots
   * - 22
     - ret
     - the tile drives its words 0 to 4 onto the return path. It is set in tile 16 alone, and an image with ret in
       another tile is not supported.
   * - 31:23
     -
     - zero

idx_x and idx_y take values 0 to 10, and 11 to 15 are reserved. An index field that the role does not use is 0.

Slot record
~~~~~~~~~~~

Slot j's constants are m_j (31 bits), mu_j (34 bits), B_j (31 bits) and C_j (31 bits). They are packed into the
128-bit record {1'b0, C_j[30:0], B_j[30:0], mu_j[33:0], m_j[30:0]}, and word k of the record is record bits
32k+31:32k.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Bits
     - Content
   * - 0
     - 30:0
     - m_j
   * - 0
     - 31
     - mu_j[0]
   * - 1
     - 31:0
     - mu_j[32:1]
   * - 2
     - 0
     - mu_j[33]
   * - 2
     - 31:1
     - B_j
   * - 3
     - 30:0
     - C_j
   * - 3
     - 31
     - zero

Constants by role
~~~~~~~~~~~~~~~~~

In every slot of every tile, m_j is basis prime j and mu_j = floor(2^(n_j+33)/m_j), where n_j is the bit length of
m_j. B_j and C_j depend on the role.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Tile
     - Control word fields
     - Written slot j: B_j, C_j
     - Unwritten slot j: B_j, C_j
   * - 1
     - written = slots 0 to 10
     - t mod m_j, floor(Q/2) mod m_j
     - (none)
   * - 2+d, d = 0 to 9
     - written = slots d+1 to 10, idx_x = d, s_from_x
     - m_d^−1 mod m_j, 0
     - j <= d: 1, 0
   * - 12
     - written = slots 0 to 4, idx_x = 10, idx_y = 9, a_from_x, c_from_y
     - p4 mod q_j, 0
     - j >= 5: 1, 0
   * - 12+s, s = 1 to 4
     - written = slots 0 to 4, idx_y = 9 − s, c_from_y, and ret at s = 4
     - p_(4−s) mod q_j, 0
     - j >= 5: 1, 0

The control words are independent of the basis.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 10 16 10 16

   * - Tile
     - Word
     - Tile
     - Word
     - Tile
     - Word
     - Tile
     - Word
   * - 1
     - 0x000007FF
     - 5
     - 0x00101FF0
     - 9
     - 0x00103F00
     - 13
     - 0x0024001F
   * - 2
     - 0x001007FE
     - 6
     - 0x001027E0
     - 10
     - 0x00104600
     - 14
     - 0x0023801F
   * - 3
     - 0x00100FFC
     - 7
     - 0x00102FC0
     - 11
     - 0x00104C00
     - 15
     - 0x0023001F
   * - 4
     - 0x001017F8
     - 8
     - 0x00103780
     - 12
     - 0x002CD01F
     - 16
     - 0x0062801F

A tile holds 45 × 32 = 1,440 bits of constants and the chain 23,040.

Load state
----------

A load is made by software as follows: write CTRL.LOAD = 1, write the 720 image words to CFG_DATA in push order,
write CTRL.LOAD = 0 and wait for STATUS.LOADED. The registers are specified in *MOOREA-MRS interface*, section
Registers. The core side follows CTRL.LOAD through a synchronizer and works in three steps.

1. Entering the load state clears the loaded flag and the push count, and in_ready falls in the next cycle. This
   happens before any push can be taken.
2. The core then waits until the input queue and the serializer are empty, no frame is in flight in the stack or
   on the return path, and the reset wave has passed tile 16. From then on STATUS.ACCEPTING is set and the core
   takes pushes.
3. Each push shifts the chain and adds one to the push count. A push request at a count of 720 is refused and
   does not shift the chain.

Leaving the load state sets the loaded flag only if exactly 720 words were pushed in this load, and otherwise
leaves it clear. rst_n clears the loaded flag and the load state. The loaded flag gates in_ready, as
*MOOREA-MRS interface* describes in section Input handshake.

A load that ends early, whether software clears CTRL.LOAD before the 720th push or presetn resets CTRL.LOAD,
leaves the constants not loaded, because the flag was cleared on entry and the count is short. A load ended by
presetn after exactly 720 pushes is complete and sets the flag like any other. After rst_n during a load the
core enters the load state again if CTRL.LOAD is still set, and the whole image must be pushed again.

Two margins make the load safe. The first push of a load waits at most for the drain, which is four queued
frames of 11 cycles and the 408-cycle latency, about 460 clk_core cycles at L = 10. The last push
of a load reaches tile 16 about 17 clk_core cycles after the strip takes it, while the first coefficient after the
load needs 3 + 15·(13 + L) cycles, 348 at L = 10, to reach tile 16.

Clock crossings
---------------

clk_core and pclk are asynchronous. Every synchronizer is an instance of mrs_sync with two stages. The constraints
bound every crossing path to one clk_core period (889 ps), and a level that changes is seen at the receiver's
second or third edge after the change reaches the first stage. Data cross only when held stable under a
synchronized qualifier, except the result count, which crosses in Gray code.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - Direction
     - Form
   * - CTRL.LOAD
     - pclk to clk_core
     - level
   * - push request, word
     - pclk to clk_core
     - four-phase request, with the word held from before the request rises until the acknowledge is seen
   * - push acknowledge, verdict
     - clk_core to pclk
     - four-phase acknowledge, with the verdict (pushed or refused at the full count) in a synchronizer of its
       own, read one pclk cycle after the acknowledge is seen
   * - loaded flag, ACCEPTING
     - clk_core to pclk
     - levels, reset value 0
   * - rst_n
     - to pclk
     - level, reset value "core in reset" (STATUS.CORE_IN_RESET)
   * - busy register
     - clk_core to pclk
     - level, reset value 1 (STATUS.BUSY)
   * - result count
     - clk_core to pclk
     - 32-bit Gray code, reset value 0, converted to binary for the read (RESULTS)

The handshake follows two rules so that a handshake cut by either reset never repeats a push. The core takes a
request only after it has sampled the request low since its own reset ended, so its request synchronizer holds
the asserted value while the core is in reset. The pclk side raises a request only after it has seen the
acknowledge low, so its acknowledge synchronizer holds the asserted value while the pclk side is in reset. The
pclk side ends a pending push with PSLVERR as soon as it sees the core in reset, and drops the request.

The verdict and the acknowledge pass separate synchronizers and reconverge in the APB slave. The core sets the
verdict at the edge at which it takes the request and raises the acknowledge one clk_core edge later, and the
verdict holds while the request is high. Under the 889 ps bound the verdict reaches its first stage no later than
the acknowledge reaches its own, but both can arrive within one setup window, so the verdict's first stage may
resolve one pclk edge after the acknowledge's. The slave therefore reads the verdict one pclk cycle after it first
sees the acknowledge, when the verdict's first stage has sampled a value that was stable for almost a pclk period.
Releases 1.0 and 1.1 read the verdict in the cycle in which they first see the acknowledge, so where the verdict's
path takes close to the whole bound, a push refused at the full count can end with OKAY, and the first push of a
later load with ERROR 4.

The pclk side can raise a new request no earlier than two pclk cycles (10 ns) after rst_n rises, because its own
synchronizer must first see rst_n high. The core has left reset and sampled the request low by about six clk_core
cycles (5.3 ns) after rst_n rises, counting three synchronizer cycles, the strip's reset register and the two
stages of the request synchronizer. The first request after a core reset therefore always finds the core ready to
count it. This margin needs a pclk period above three clk_core periods and holds in func mode.

The result count crosses without a qualifier. Its register drives the first stages of the 32-bit synchronizer
with no logic between them. Outside a core reset each step of the count changes exactly one bit, and steps are at
least five clk_core cycles apart, as results are. The 889 ps bound on every clk_core-to-pclk path limits the skew
between the bits to one clk_core period, and every bit of one step has reached its first stage before the next
step starts. A pclk edge therefore samples at most one changing bit, which resolves to its old or its new value,
and the read returns a value that the count held. The pclk side converts the second stages' Gray code to binary
for the read. An assertion in mrs_core_status checks in every clk_core cycle outside reset that the next step
changes at most one bit. The core reset clears the count in one step and can change many bits at once, which is
why a read from rst_n falling until STATUS.CORE_IN_RESET clears may return any value (*MOOREA-MRS interface*,
section Order of events).

BUSY crosses as a level from its register, and no glitch of the queue, serializer and stack terms reaches its
synchronizer. The synchronizer resets to 1, and after presetn BUSY reads 1 until the pclk side has seen the
core's value, which keeps a presetn from showing an idle core while work is held. Release 1.1 has neither
crossing.

Resets
------

rst_n (clk_core) and presetn (pclk) are asynchronous active-low inputs. Each is synchronized in its own domain
and used synchronously, because no ASAP7 scan flop has an asynchronous reset. Every register with a reset is
cleared in each cycle of its reset, so a clock gate in front of such a register is open while the reset is
asserted. Both resets must be asserted after power-up.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - rst_n
     - presetn
   * - strip core registers: queue, serializer, collector, in_ready, out_valid, frames in flight, reset wave,
       busy register, registered out_valid, result count
     - cleared
     - kept
   * - load state, loaded flag, push count, core side of the handshake, core synchronizers of CTRL.LOAD and the
       request
     - cleared
     - kept
   * - tiles: valid bits of input register, frame buffer, multiply-add and output register, return pipeline,
       push strobe
     - cleared, tile by tile
     - kept
   * - constants, frame and datapath data
     - kept
     - kept
   * - pclk registers: CTRL, ERROR, APB outputs, pclk side of the handshake, pclk synchronizers
     - kept
     - cleared

presetn alone leaves the core running. The core sees CTRL.LOAD fall through its synchronizer, so a load in
progress ends as described in Load state, and it sees the request fall and drops its acknowledge. rst_n alone
leaves the pclk side running, and STATUS.CORE_IN_RESET shows the reset. With both resets asserted together the
order of their release is free. After either, the core waits for CTRL.LOAD and in_ready stays low until a load
has completed.

Ports during and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset takes effect at most 5 clk_core cycles after rst_n falls (two or three synchronizer cycles, the
strip's reset register and the port register). The pclk side is in reset from at most 4 pclk cycles after presetn
falls (two or three synchronizer cycles and the port register) until 2 or 3 pclk cycles after it rises. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Port
     - rst_n alone
     - presetn alone
   * - in_ready
     - low from at most 5 clk_core cycles after rst_n falls, and after the reset until a load completes
     - unchanged, except that a load in progress ends
   * - out_valid
     - no pulse from 5 clk_core cycles after rst_n falls until a coefficient accepted after the next load returns.
       Coefficients in flight at the reset are lost.
     - unchanged
   * - apb_pready, apb_pslverr
     - unchanged. A push ends with PSLVERR while STATUS.CORE_IN_RESET is set.
     - low while the pclk side is in reset. An access waiting then completes normally after it.
   * - STATUS.CORE_IN_RESET
     - set from 2 or 3 pclk cycles after rst_n falls until 2 or 3 pclk cycles after it rises
     - reads 1 from presetn until the synchronizer sees rst_n high
   * - STATUS.BUSY, RESULTS
     - BUSY reads 0 within the status window, because the reset empties the queue and the stack. RESULTS may
       read any value from rst_n falling until STATUS.CORE_IN_RESET clears, and counts from 0 after that.
     - BUSY reads 1 and RESULTS can read 0 until their synchronizers see the core's values. The count is kept.

After rst_n rises, tile 1 leaves reset one cycle after the strip's reset register and tile 16 leaves 15 cycles
after tile 1, about 20 clk_core cycles after rst_n rises. The core takes no push before then. The first
coefficient can be accepted in the first cycle in which in_ready is high after a completed load.

Minimum lengths
~~~~~~~~~~~~~~~

A low level held for N cycles of a clock is sampled low at no fewer than N − 1 edges, because each end can fall
within the first stage's metastability window and resolve either way. One sampled cycle clears every register of
a domain, but the stack needs more. The reset wave passes the two synchronizer stages and the strip's reset
register and then one register per tile, so tile k enters and leaves reset k − 1 cycles after tile 1. All sixteen
tiles are in reset in a common cycle only if the synchronized reset lasts at least 16 cycles. In that cycle every
register of the stack holds its reset value whatever the traffic before, and no tile out of reset can receive a
word from a tile that has not yet been reset. rst_n must therefore be low for at least 16 + 1 = 17 clk_core
cycles. The pclk side must also see a core reset through its own synchronizer, both to end a pending push and so
that the core is never left waiting for a request to fall. That needs one sampled pclk edge, so two pclk cycles.
presetn needs one sampled cycle of the pclk side, also two pclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Reset
     - Must clear
     - Derived
     - Specification's minimum
   * - rst_n
     - the strip and all sixteen tiles in a common cycle
     - 17 clk_core cycles
     - 24 clk_core cycles
   * - rst_n
     - the pclk side's view of the core reset, a pending push
     - 2 pclk cycles
     - 3 pclk cycles
   * - presetn
     - pclk registers, the pclk side of the handshake
     - 2 pclk cycles
     - 3 pclk cycles

rst_n must meet both of its minimums. The specification's minimums leave 7 clk_core cycles and one pclk cycle of
margin over the derived values.

Floorplan
---------

The planned size is the LANES trial synthesis of the tile (runs/lanes_trial.rst) and the strip's synthesis.
LANES = 1 gives 29,412 cells a tile, and LANES = 2 gives 52,661, because the second lane adds a multiply-add,
its operand selection and a wider frame path. LANES = 1 was chosen. The outline follows from the planned cell
area and is declared in section Outline at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Item
     - Plan
     - Derivation
   * - tile cells
     - about 29,400
     - synthesized at LANES = 1, scan flops and clock gates included
   * - tile cell area
     - about 4,100 um2
     - 3,798 um2 before the scan swap, about 8% more with scan flops
   * - tile area
     - about 6,850 um2
     - 4,100 um2 at 60% utilization
   * - tile outline
     - about 143 × 48 um, R0
     - about 3:1, and √(3 × 6,850) = 143
   * - channel
     - 6 um, at most 10
     - 15 channels between 16 tiles
   * - strip cells
     - about 5,400
     - the queue, serializer, collector, APB slave, load control and reset control, synthesized
   * - south strip
     - about 28 um tall
     - the die's width by 28 um, for the pin funnel of the unit's 626 signal pins
   * - north margin
     - 4 um
     - tie cells of tile 16 and the scan outputs
   * - die
     - about 148 × 907 um
     - 143 + 2·2 wide, 28 + 16·49 + 15·6 + 4 = 906 tall

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 25e5b78. Later RTL changes need a reason from a report, a review or a failing test.
The frozen tile synthesizes to 29,419 cells with 4,095.0 um2 of cell area after the scan swap. The outline comes
from that cell area at 60% utilization and a 3:1 aspect, rounded to whole rows and sites by the tile's floorplan
script.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Size
     - Area
   * - tile core
     - 143.37 × 47.79 um
     - 6,851.7 um2 (59.77% utilization)
   * - tile die
     - 144.45 × 48.87 um
     - 7,059.3 um2
   * - die
     - 148.77 × 907.2 um
     - 134,964 um2

The utilization is cell area over the tile's core, as scripts/utilization.tcl measures it on the tile's floorplan
(make scripts-tile-utilization, on the floorplan of commit 25e5b78). The die is the tile's width with 2.16 um at
each side. In height it holds the south strip (28.08 um), sixteen tiles at a pitch of 55.08 um with 6.21 um
channels, and a north margin of 4.05 um (the top's floorplan report). The outline is part of the specification's
limits as die-area goals of 7,060 um2 for the tile and 134,965 um2 for the die.

At the make signoff runs from a clean checkout of commit adf041d (release 1.0) and of commit 06620b1 (release
1.1), both levels are signed off, and pass the release bars too (*MOOREA-MRS*, section Status). The outline did not
change between them.

The tiles stand in one column above the south strip. In the strip the queue and serializer sit above the input
pins, the collector above the output pins, and the APB slave and the synchronizers at the west. Inside a tile the
configuration pins and the constant store sit west, the forward pins, frame buffer and multiply-add in the middle
with the output register near the north edge, and the return pipeline in a narrow east band.

Pins
~~~~

The south edge carries the two wide interfaces in the order of the residue spine: input words 0 to 10 from the
west, LSB first, then the tag and handshake pins, then output words 0 to 4. These are 519 pins at about
0.24 um, which is five M5 tracks, so the pins use two vertical layers and the strip keeps each pin's first flop
close to it. APB sits on the west edge near the south corner, and the clocks, resets, scan_en, scan_in[6:0] and
scan_out[6:4] sit on the west edge near the strip. The four stack scan outputs leave at the north edge. The order is
listed in *MOOREA-MRS interface*, section Top ports.

Tile pins are on the north and south edges only, each opposite its partner. Every tile-to-tile net crosses its channel straight on M5 with no top-level cell and a routed
length of at most the channel width plus 2 um. The strip-to-tile-1 nets are not tile-to-tile nets and may take
hold cells in the strip.

Layers and power
~~~~~~~~~~~~~~~~

Tiles route on M1 to M5 and the top on M1 to M7, and M8 and M9 carry power. A tile has M1 and M2 rails and M5
straps, which are its power pins. The top joins them to an M8 and M9 mesh fed at the chip's bumps, taken as VDD
and VSS points on a 50 um grid. The mesh has a 1.6 um strap of each rail every 5.4 um on both layers, because at
the workload's power (section Power) a strap of each rail every 10.8 um left the VSS drop at 2% between the two
VSS bump columns.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - func
     - shift
     - Notes
   * - clk_core
     - 889 ps
     - 10 ns
     - setup uncertainty 27 ps, hold 8 ps
   * - pclk
     - 5 ns
     - 10 ns
     - setup uncertainty 150 ps, hold 8 ps, asynchronous to clk_core

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with extracted parasitics and 5% OCV. The clock skew
across the stack is at most 100 ps.

The top's clock tree is a balanced trunk along the column, with its leaf buffers in the channels. It is not a
fishbone, because a spine of 16 buffer stages alone would exceed the 100 ps skew limit between tile 1 and
tile 16. The trunk balances against the insertion delay that the tile views give. Each tile's own tree starts
at the clock pin in the middle of its south edge.

Port budgets at the top count from the mean clock arrival of the registers on port paths, as sign-off does, so
the top tree's insertion delay (about 300 ps at SS to the tiles, plan estimate) is not spent from the 355 ps and
400 ps port delays (design review finding R6). The strip's port registers must stay within sign-off's port skew
window of that mean.

Tile clock tree
~~~~~~~~~~~~~~~

A tile has 3,801 registers on its 143 × 48 um core. 3,655 of them sit behind 25 clock gates, and the other 146
and the gates themselves hang on the tree's root net. In steady traffic the constant store's 1,440 registers are
gated off, so the multiply-add's 1,746 registers and the ungated ones set the tree's power. The tree is built at
the clock stage (flow/mrs_tile/clock.tcl) to a slew bound of 45 ps at SS on every clock pin. Sign-off holds clock
slew to 60 ps at TT, and SS slew runs about 1.5 times TT, so the stage's bound is the binding one.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Choice and reason
   * - leaf buffer
     - BUFx6f, which drives 20 fF within 45 ps at SS. Thirty SDFHx1 clock pins take 14 fF (0.46 fF each),
       which leaves about 6 fF, some 35 um of M4 and M5, for the wire of a cluster.
   * - leaf cluster
     - up to 30 registers within 25 um. The slew pass takes the few leaf buffers that exceed 45 ps to BUFx12f.
   * - upper levels
     - BUFx4f and BUFx6f, with a BUFx12f only at the clock pin, where the port drives the whole tile
   * - clock gates
     - ICGx4, each at the middle of its registers when it stands more than 20 um from it. Six gates of the
       multiply-add, the constant store's, one of the frame buffer's and the return path's south gate are moved.
   * - port registers
     - within 25 ps of each other at SS. Registers more than 12 ps before the mean of the port registers get a
       BUFx3 on their leaf net, because the constant chain's output registers otherwise come about 40 ps early off
       their gate's shallow tree.
   * - flops
     - RVT where a flop has 40 ps of setup slack at its data input and at its output, which is about 7% less
       clock-pin power than LVT at 26 ps more clock-to-output at SS. The rest, on the multiply-add's critical
       paths, stay LVT.

The tree builder's dummy loads are not used, since they balance branches by adding capacitance. At the clock stage
the tree has 354 cells against 869 in release 1.0, and the mean register latency at SS is 255 ps against 278 ps
(runs/clock_tree_trials.rst).

Sizes and margins
-----------------

Latency
~~~~~~~

Latency is counted from the input handshake (the clk_core edge at which in_valid and in_ready are both high) to
the clk_core edge at which out_valid rises, for a coefficient that does not wait behind an earlier one. The frame
of a coefficient that waits enters tile 1 FRAME_CYCLES cycles after the one before it, so its out_valid follows
the previous one by FRAME_CYCLES cycles.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - LANES = 1
     - LANES = 2
   * - input handshake to word 0 on tile 1's s_fwd pins
     - 3
     - 3
   * - tile, pin to pin: input register 1, frame 11 (6), multiply-add L, output register 1
     - 13 + L
     - 8 + L
   * - sixteen tiles
     - 16·(13 + L)
     - 16·(8 + L)
   * - return of word 0, two registers in each of 16 tiles, tile 16 included
     - 32
     - 32
   * - words 1 to 4 behind word 0
     - 4
     - 4
   * - word 4 on tile 1's s_ret pins to out_valid
     - 1
     - 1
   * - total
     - 40 + 16·(13 + L)
     - 40 + 16·(8 + L)
   * - total at L = 10, as built
     - 408
     - 328
   * - total at L = 13, the largest L allowed
     - 456
     - 376

The specification's limits are 26 cycles pin to pin per tile, which bounds L at 13 for LANES = 1, 2 cycles per
tile on the return, and 470 cycles in total. The built L = 10 gives 23 cycles a tile and 408 in total, 62 cycles inside the limit.

Throughput
~~~~~~~~~~

The serializer sends one frame every FRAME_CYCLES = ceil(11/LANES) cycles, 11 (6 with LANES = 2). Under sustained
input the unit accepts one coefficient every FRAME_CYCLES cycles, about 102 million a second at 1.125 GHz. The
specification's limit is 11 cycles per coefficient. Tile 16 uses the return path for 5 cycles of every frame, so
the return path never overflows, also at 6 cycles a frame.

Channel timing
~~~~~~~~~~~~~~

A channel path runs from a flop in one tile to a flop in the next through about 10 um, so setup is easy and hold
at FF is critical, with no top-level repair. Two neighbouring tiles can be split at the root of the balanced tree,
with about 165 ps of unshared clock path on each side. 5% OCV on those 330 ps adds about 16 ps to the 30 ps skew
target of the top tree, so the tile port budgets allow 50 ps of neighbour clock offset at FF, and each tile pads
its own input hold paths for it (design review finding R5).

IR drop
~~~~~~~

The static IR-drop limit is 2% per rail, 14 mV of the 0.70 V supply at TT, the corner of the power analysis. A
cell in a tile sees the drop of the top's mesh down to the tile's power pins plus the drop inside the tile,
because the drops add. The limit is therefore shared as 0.5% (3.5 mV) inside a tile and 1.5% (10.5 mV) at the
top.

Power
~~~~~

The plan estimated 7 mW a tile and 10 mW for the strip at TT, about 120 mW in total or 1.2 W/mm2 over the die.
The sustained workload run of the testbench gives the activity for the sign-off figure, taken over its steady
traffic from the first result to the last accepted coefficient, so that the reset and the configuration load
before it do not dilute the figure. Over that window a tile of release 1.0 draws about 14 mW and the unit about
228 mW at TT, 1.7 W/mm2 over the die, about twice the plan. With the tile clock tree above, release 1.1 (the make
signoff run of commit 06620b1) gives 10.9 mW a tile and 177 mW a unit. Tiles differ with their role: measured one by one, they
draw 8.9 to 14.5 mW, and tile 2, which runs ten of the eleven mixed-radix slots, is the largest (runs/power_tiles.txt). Averaged over the whole run, with the load included, the same
design reads 54 mW.

Implementation targets
~~~~~~~~~~~~~~~~~~~~~~

SLVT cells are at most 32% of cells, with LVT unrestricted, and hold buffers stay under 8% of cell area.

Test
----

The design is full scan with synchronous resets throughout. Clock gates are ICG cells behind mrs_clock_gate, and
their test enable is scan_en (s_scan_en in a tile, passed north on n_scan_en as a wire). Synchronizers are behind
mrs_sync, and no chain ends on a first synchronizer stage. The flops that release 1.2 adds are scan flops in
their own clock's strip chains: the busy register, the registered out_valid and the result count on chain 5
(clk_core), and the BUSY and count synchronizers and the new apb_prdata port registers on chain 6 (pclk).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Chain
     - Clock
     - Path
   * - 0 to 3
     - clk_core
     - scan_in[k] to tile 1's s_scan_in[k], through every tile south to north, from tile 16's n_scan_out[k] to
       scan_out[k] at the north edge
   * - 4, 5
     - clk_core
     - the strip's clk_core flops
   * - 6
     - pclk
     - the strip's pclk flops

No chain mixes clocks. The scan outputs are tied low in the RTL until the chains are stitched.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Setting
   * - func
     - clk_core 889 ps, pclk 5 ns, scan_en low
   * - shift
     - both clocks at 10 ns (100 MHz), scan_en high

Release 1.2 ECO
---------------

Release 1.2 is made on the routed database of release 1.1 and leaves its RTL, constraints and flow scripts as
they are, so that make still builds that database. The change of the RTL and of the testbench is a pair of
patches in eco/, which make applies to a copy under build/eco. The tiles are not touched.

The cells to add follow from the synthesis of the patched copy by the frozen synthesis script. eco/plan.py
simulates every cone of both netlists that ends at a register, an output port, a clock gate or a tile input, on
shared random values of their leaves (four sets of 65,536, two of them biased low and high so that address
compares are reached). A cone that only the patched netlist has, or whose values differ, is copied whole, its
buffers aside. A net of the copy that computes the same values as a logic net of the released netlist is taken
from the database instead. The values only choose what to copy; sign-off's equiv proves the result against the
patched netlist. The cones that feed nothing once the copies are in place are removed, back to registers, ports
and tiles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Rule
   * - placement
     - The registered copy of out_valid and the busy register, with their input logic, stand at the mean of the
       centres of their nets. Every other new cell does too, but no further east than the APB slave's
       easternmost register, so that one strobe wire crosses the strip and the count stays beside the slave.
       The released cells are locked while the new ones are legalized.
   * - released drivers
     - A released net whose new load stands more than 10 um from its driver takes a BUFx2 beside the driver.
   * - clock
     - A new register joins the nearest leaf buffer of its clock within 12 um that drives fewer than 14
       registers, or else a new BUFx12f leaf beside it, driven from the parent of the nearest released leaf.
   * - scan
     - New registers join the strip chain of their clock that passes nearest (chain 5 or 6), grouped by leaf,
       after a chain flop that is neither the last nor a first synchronizer stage, each second stage after its
       first.
   * - repair
     - Slew, load, setup (80 ps of margin) and hold (8 ps) are repaired on the global-route parasitics, with
       every released cell and net held, so that only new cells are added or resized.
   * - fill
     - The strip's fill is taken out for the legalization and put back wherever no new cell stands. The gaps
       next to new cells take new fill.
   * - routing
     - The nets that the ECO creates or gives other pins are routed, and so are the released nets whose wires
       on M1 to M3 cross a new cell, whose pins they would block. Every other net keeps its wire. While the
       router works that wire is set aside and the net is held as a special net with a copy of its shapes, so
       that the router can neither move it nor rip it up. The router does not judge corner spacing and
       end-of-line rules against the held shapes, so the rules are checked again in a session of its own with
       every net as routed, and its markers are the record of the stage.
   * - final
     - The release flow's final stage and GDS script, unchanged, on the ECO's database.

The sign-off configuration of release 1.2, signoff/moorea_mrs_eco.toml, includes the same limits as release 1.1's.
Its frozen check compares the final database with release 1.1's and keeps the pins, the pin order, the outline and
the placement, so that no released cell moves. Its goals hold the moved cells to none, the removed cells to the
number that the ECO reports and lists, the added cells to 1.5 times the plan and the routed nets to the plan's
bound.
