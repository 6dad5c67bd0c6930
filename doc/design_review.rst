MOOREA-MRS design review
========================

The plan was reviewed by reviewers who had only the customer's requirements and the plan, and who reported only
faults that they could show with a failing case. The table keeps each finding with its fix in the specification
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Fixed Barrett shifts fail on primes below 2^30. With q0 = 536,870,909, mu needs 34 bits, a digit a5 near p0
       stays above q0 after one subtract, and tile 1 returns 2,415,919,130 for 268,435,455.
     - serious
     - Reduction for every prime from 3 to 2^31 − 1, with shifts set by the bit length and at most two
       corrections (specification, section Multiply-add).
     - model test test_reduction (every prime bit length 2 to 31, extreme operands), the multiply-add unit bench
       (make test-madd), and bench runs test=protocol (cases small and wide), test=random (extreme) and
       test=apb_reset (unreduced)
     - passes
   * - R2
     - With LANES = 2 the serializer still sends one word a cycle, so a frame takes 11 cycles instead of 6, and
       tile 16's paired result words leave words 1 and 3 without a return slot.
     - serious
     - The serializer is LANES words wide and sends a frame every FRAME_CYCLES cycles. Tile 16 returns words 0
       to 4 on five consecutive cycles.
     - bench run test=workload (cycles per coefficient at LANES = 1) and the tile's immediate assertion that no
       return word is overwritten, active in every bench run; LANES = 2 was simulated only in the RTL authors'
       own benches, since the design is built at LANES = 1
     - passes at LANES = 1
   * - R3
     - rst_n two cycles after the core takes a push. The acknowledge is too short for pclk, the core sees the
       request again after reset and pushes the word twice, so every constant sits one place too far north.
     - serious
     - pclk synchronizes rst_n itself and refuses pushes while it shows reset, a pending push ends with PSLVERR,
       the core takes a request only after seeing it low since its reset, and rst_n clears the loaded flag.
     - bench runs test=sweep_core_reset and test=sweep_apb_reset (rst_n and presetn at every clk_core and pclk
       offset of a push handshake)
     - passes
   * - R4
     - in_ready rises after reset before any load, so coefficients run on power-up constants. A coefficient
       taken between two pushes runs on a half-shifted chain. Under back-to-back traffic every push is refused.
     - serious
     - A load state that drops in_ready and drains the queue, stack and return path before taking pushes. The
       loaded flag needs the full count and gates in_ready.
     - bench run test=protocol (in_valid high from reset with no load, load under traffic, push outside the
       load state)
     - passes
   * - R5
     - Tiles 8 and 9 split at the tree root have about 165 ps of unshared clock path each. 5% OCV adds about
       16 ps to the 30 ps skew target and leaves about −16 ps of FF hold slack on every port bit between them.
     - serious
     - Tile port budgets allow 50 ps of neighbour clock offset at FF, and each tile pads its input hold paths.
     - tile sign-off timing with those budgets, and the flat timing script at SS and FF across all fifteen
       channels
     - passes: flat timing of the routed stack of commit f188a64 reads the tiles' clock pins within 7.8 ps
       of their neighbours at SS, and hold of +73.7 ps at FF on the worst channel (tiles 8 to 9)
   * - R6
     - The strip's port registers see about 415 ps of clock latency at SS, counted against the 400 ps output
       delay (889 − 400 − 27 = 462 ps left, 520 ps needed).
     - serious as reported
     - None to the tree. Sign-off counts port budgets from the mean clock arrival of the port registers, so the
       insertion delay is not spent from the port delays. The port registers stay within the port skew window.
     - top sign-off timing (port budgets and port skew) in func and shift, and the insertion delay in the
       integration notes
     - passes: the top's sign-off run on the layout of commit f188a64 meets the port budgets in func and shift,
       with the clk_core port registers within 10.3 ps of their mean at SS (window 44.45 ps)
   * - R7
     - With one reset register per tile, tile k leaves reset k − 1 cycles after tile 1, not k cycles as the
       plan said.
     - minor
     - Corrected. The minimum reset length and the first accepted coefficient follow from k − 1 (specification,
       section Resets).
     - bench run test=reset_min (rst_n at its minimum length, input handshake in the first cycle that in_ready
       allows)
     - passes
   * - R8
     - An aborted reload (software ends the load early, or presetn resets CTRL.LOAD) leaves the old loaded flag
       set while every constant has moved, so in_ready rises and coefficients run on displaced constants.
     - serious
     - Entering the load state clears the loaded flag before the first push, and leaving it sets the flag only
       with exactly 720 words. A load cut short by presetn leaves the constants not loaded.
     - bench run test=protocol (aborted reload, and presetn during a reload)
     - passes

Power recovery, release 1.1
---------------------------

The plan of the power-recovery job (release 1.1) had its own review round by one reviewer with the requirements,
the plan and the release 1.0 documents. Each fix below is part of the job.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - A first draft held neighbouring tile clock pins to 50 ps, the whole offset of the tile budgets. 40 ps
       between neighbours at FF and about 16 ps of OCV on the unshared path exceed those 50 ps, and channel hold
       (+32.0 ps flat at 7.6 ps of offset) goes negative with no top-level repair allowed.
     - serious
     - The neighbouring tile clock pins stay within 30 ps of each other at SS and at FF.
     - the top's clock report at SS and FF, and flat timing at FF in func and shift
     - passes in release 1.1 (the make signoff run of commit 06620b1): neighbouring tile clock pins within
       10.2 ps at SS and 9.9 ps at FF, channel hold +37.7 ps at FF in flat timing in func
   * - P2
     - Gating the multiply-add in idle slots lowers only tiles 2 to 16, which sign-off does not count, and can
       change what a tile returns for an unused slot. An enable taken from the unreset constants is unknown in
       the first reset.
     - serious
     - What a tile computes stays as specified, gate enables are known in reset and scan, and an idea that lowers
       only tiles 2 to 16 is reported per tile and is no attempt at the tile's target.
     - the locked testbench, the four-state run and the per-tile power figures
     - passes in release 1.1: the RTL and every gate enable are release 1.0's, the locked testbench and the
       four-state run pass, no idea that lowers only tiles 2 to 16 was tried, and runs/power_tiles.txt names
       each tile's power
   * - P3
     - Taking the routing ECO's net list from sign-off's results, which see the layout after the ECO, empties the
       list once the ECO has cleared its spot, and the next clean run leaves the spot unrepaired.
     - serious
     - The list comes from the same build's routed database before the ECO, checked by sign-off's routing and
       DRC, and names that run. The release run's sign-off confirms it.
     - sign-off routing and DRC of the release 1.1 run
     - passes in release 1.1: the list is empty, the ECO stage left the routed database unchanged, and
       sign-off's routing and DRC checks of that run (and two more DRC draws) found nothing; the list's comment
       names the run (runs/release_1_1.rst, section The routing ECO list)
   * - P4
     - Sign-off reads clock slew at TT. A tree sized to 60 ps at TT runs near 90 ps at SS.
     - serious
     - The clock stage keeps its own bound of 45 ps at SS.
     - the tile's clock-stage slew report at SS and sign-off's clocks check
     - passes in release 1.1: 45.0 ps worst at SS at the tile's clock stage, none over 45 ps; 42.4 ps at TT
       in the tile's sign-off
   * - P5
     - A shallower tile tree moves the mean latency of the unit's port registers (644.4 ps at SS in release 1.0),
       from which the 355 and 400 ps port budgets count, and a chip built to the release 1.0 hand-off loses the
       difference.
     - serious
     - The mean stays within sign-off's port window of release 1.0's, or the change is listed as a change of the
       interface in the release table and the integration manual.
     - the release 1.1 record of the port-register latency at SS, TT and FF
     - within the window in release 1.1: 604.6, 461.2 and 380.4 ps at SS, TT and FF, 39.8, 27.4 and 20.3 ps
       earlier than release 1.0 against a 44.45 ps window. The release table and the integration manual list
       it

The reviewer also judged the power targets plausible but not derived. Reaching 11.0 mW needs about 3.1 mW from the
4.84 mW tree and the 1.00 mW of repair buffers, and about 1 mW of the tree is the load of the clock pins of the
registers that are never gated. Because tile 1 multiplies by the small plaintext modulus, it may not be the
largest tile, so the unit's figure is given both as sign-off counts it and as the sum of the sixteen measured
tiles.

Functional ECO, release 1.2
---------------------------

The plan of the functional ECO (release 1.2) had its own review round by one reviewer with the requirements, the
architecture plan, the job plan and the release 1.1 design and documents. Each fix below is part of the job.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - A count synchronized bit by bit without Gray code reads 511 between 255 and 256, because each bit's path
       may take up to 889 ps. The crossings check passes, since it does not judge Gray coding, and zero-delay
       simulation never shows it. A Gray count cleared by rst_n still changes several bits at once (0101 to 0000
       can be sampled as 0100 and read as 7).
     - serious
     - A Gray count from a register straight into the first stages, with an RTL assertion and a formal proof
       that a step outside reset changes at most one bit, increment and wrap included. A RESULTS read from rst_n
       falling until CORE_IN_RESET clears may return any value, and a driver reads STATUS after RESULTS
       (specification, section Clock crossings).
     - the formal proof (make eco-proof) and its failing input, a binary count, and bench runs test=status and
       test=status_reset
     - fix in the design, covered at the release 1.2 run
   * - E2
     - After a minimum presetn pulse with about 37 coefficients in flight, a BUSY synchronizer that resets to 0
       reads 0 for 2 to 3 pclk cycles, and the driver gates clk_core. An OR of the queue and in-flight terms fed
       straight into the synchronizer can glitch low when the last result leaves as a coefficient is accepted.
     - serious
     - BUSY comes from a clk_core register into an mrs_sync that resets to 1.
     - bench run test=status_reset (presetn under traffic, STATUS read in the first cycle after it) and the
       four-state run
     - fix in the design, covered at the release 1.2 run
   * - E3
     - The read data are registered at the setup edge. A change just before edge E1 whose first stage resolves
       to the old value is registered at E4 and completes at E5, so a read completing at E4, just over 3 pclk
       cycles after the change, misses it although the release 1.1 interface promised it. RESULTS changes two
       clk_core cycles after out_valid and lags further.
     - serious
     - The status window is derived again with a first stage that resolves late, as 4 pclk cycles plus 889 ps.
       It is listed as a correction of the interface that applies to releases 1.0 and 1.1 too, and the window
       of RESULTS adds its 2 clk_core cycles.
     - bench run test=status (reads at the window's edge at random pclk phase), *MOOREA-MRS interface* and
       *MOOREA-MRS integration manual*
     - fix in the documents, covered at the release 1.2 run
   * - E4
     - Release 1.1 ties 22 apb_prdata bits low, and BUSY, REVISION and RESULTS need all of them, so the ECO adds
       22 pclk port registers. A cells_removed goal of 0 leaves the replaced ties unloaded.
     - serious
     - The 22 bits become pclk port registers at the APB pins. The replaced ties and logic are removed and
       listed in frozen.except with their reason, cells_removed equals their count, and the mean latency of the
       pclk port registers stays within the port window of release 1.1's.
     - the ECO sign-off configuration's frozen check, goals and port skew, and the cell mix script
     - fix in the design, covered at the release 1.2 run
   * - E5
     - A mutant in the count's high bits (bit 20 stuck at 0) needs 2^20 results after one reset, about 10 ms of
       simulated time, against a 40 s budget for all runs. With the top's control draw at 16 of 20 against a bar
       of 14, three such survivors fail the check.
     - serious
     - The mutant draw runs early on the patched RTL, and reachable survivors get better tests. Survivors in the
       high count bits are covered by the formal proof and listed. If the bars still fail, the miss stands in the
       pending list with the mutants and the reason, and neither the design nor the draw is changed to remove
       one.
     - sign-off mutants on the ECO configuration, and *Surviving mutants*
     - fix in the tests, covered at the release 1.2 run

The review also noted that about 88 new pclk sinks join the 61 on eight leaves, for which the job allows new leaf
buffers within the clock stage's slew bound, and that the top's final stage places only fill cells, so the ECO
takes out no decap.

Two more faults were found in release 1.1 during the job, after the review round. Their fixes are part of release
1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E6
     - The push verdict and its acknowledge cross in separate synchronizers, set one clk_core edge apart, with
       only the 889 ps bound on each path. Where the verdict's path takes the whole bound, both reach their first
       stages at one pclk edge and resolve on their own. A refused 721st push then ends with OKAY, and the first
       push of a later load with ERROR 4, so a driver that writes the word again shifts the image by one word.
     - serious
     - The APB slave reads the verdict one pclk cycle after it first sees the acknowledge (specification,
       section Clock crossings). The crossing entry of the ECO configuration states the reconvergence.
     - make eco-verdict (the bench's protocol run with the verdict's first stage resolving one pclk edge late)
       and its self-test, which sees the same runs fail without the fix
     - fix in the design, covered at the release 1.2 run
   * - E7
     - The flat timing script read the kit's SEQ Liberty as installed in shift mode. Its clock gate arcs carry
       the condition (ENA) + (!ENA * SE), which OpenSTA disables with scan_en held at 1, so the registers
       behind clock gates had no clock and their shift paths no check. The script had no check of unconstrained
       endpoints and passed on the ungated registers alone.
     - serious
     - Shift sessions read a copy of the SEQ files without that condition, as the hand-off read-back does, and
       every session fails on an unclocked register or an unconstrained endpoint.
     - the flat timing sessions of make signoff and selftest-flat-timing-shift, which sees the check fail with
       the SEQ files as installed
     - fix in the tests, covered at the release 1.2 run
