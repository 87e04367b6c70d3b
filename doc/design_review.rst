Lakeside-CIR design review
==========================

The plan was reviewed against the *Lakeside-CIR implementation
specification* before design work began. The review worked concrete cases
through the plan and recomputed its budgets, and each finding below is a
fault shown by a failing case. Findings DR1 to DR8 come from the first review
of the plan. Findings R2-1 to R2-6 come from a second review of the revised
plan. Findings S1 and S2 come from the first full sign-off run (runs/005),
from a surviving mutant and from the setup slack. Findings R3-1 to R3-6 come
from a review of the clock plan change that clocks the SRAMs early and gives
the readout port registers a branch of their own, by a reader who had no part
in it and who timed the tree-stage databases of runs/006. Every fix is in
*Lakeside-CIR plan* and *Lakeside-CIR interface*.

The last column names the bench test, script or flow run that covers each
finding. Bench tests are the named runs of the self-checking testbench. A run
marked as not yet built belongs to a later stage of the flow and has not been
run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - In the first image after reset, the phase detector compares with a
       bank word that was never written, and the unknown or stale value
       corrupts the loop integrator for good.
     - High
     - The loop's proportional and integral updates are held in the first
       symbol of every image and until the reference is valid.
     - Bench test ``first_image``, and the four-state Icarus run (project
       script, not yet built)
   * - DR2
     - A gap in the sample stream (a short sample-side reset or one cycle of
       ``smp_valid`` low) shifts the lag frame for the rest of the image and
       gives a false early peak.
     - High
     - A gap abandons the image in progress and sets ``STREAM_GAP``. The
       FIFO carries a gap flag on the first word after a gap, and a new
       image starts after 127 fresh words. The pointer rule is replaced by
       the one in R2-2.
     - Bench tests ``gaps``, ``overflow`` and ``resets`` (sample-side reset)
   * - DR3
     - With short images and a slow reader, the next image overwrites the
       image being read, and the last responses are wrong with no mark.
     - Medium
     - A completed image is held until ``rd_img_release``. If both halves
       are held, accumulation skips symbols and sets ``OVERRUN``.
     - Bench test ``hold_overrun``
   * - DR4
     - A reset on one side leaves the port on the other side open, so
       ``cfg_ack`` rises during a core reset and sample words enter the FIFO
       after it.
     - Medium
     - The domain behind the port learns of the reset through a two-stage
       synchronizer and blocks its side on its own clock, as revised in
       R2-2. The minimum reset lengths include that delay.
     - Bench tests ``resets`` and ``reset_min``
   * - DR5
     - Readout reads are issued with ``rd_rsp_ready`` low and nowhere to put
       the responses, so a response is lost and the engine waits forever.
     - Medium
     - A bank read is issued only while a response credit is free, one
       credit per place between the read data register and the port.
       ``rd_req_ready`` falls when the queue is full.
     - Bench test ``backpressure``
   * - DR6
     - The tracked lag arrives after the next symbol's early lags, so a peak
       that moves across lanes gives a symbol with no detector sample or
       with two.
     - Medium
     - The tracked lag is double-buffered. The result of symbol N takes
       effect at the first word of symbol N+2, in the RTL and the model.
     - Bench test ``loop``
   * - DR7
     - The detector's cycle carries the wire from the macro pins, an 8:1
       select and a wide cross product, about 2 ns over the period at the
       slow corner.
     - High
     - The reference is captured by the tracked lane's peak tracker and
       reaches the loop over a pipelined path once per symbol. The lane
       select is static within a symbol and the detector's operands are
       9 and 5 bits.
     - Placed timing of the detector's cycle (runs 003 and 004), and
       ``make loop-cycles``, which measures six cycles in simulation and
       fails on a copy with one more register stage
   * - DR8
     - Clocking the SRAM input registers from a later tap moves the SRAM
       hold shortfall to those registers' own inputs and scan inputs.
     - Medium
     - Delay cells at the SRAM input pins, about two
       ``sg13g2_dlygate4sd3_1`` each, and enables straight from registers.
     - Hold repair after the clock tree at the aged slow, fast and unaged
       slow corners in ``func`` (1,053 delay cells, 228 of them at SRAM
       pins) and in ``shift`` (301 more), and sign-off's hold check on the
       routed design (runs/005)
   * - R2-1
     - After the tracked lag changes, the detector compares the new lag's
       output with the old lag's reference.
     - High
     - Each lane keeps the accumulated I and Q together with its peak lag.
       The winner's lag and value travel together and both take effect at
       the start of symbol N+2.
     - Bench test ``loop``
   * - R2-2
     - A reset of one domain asynchronously clears flops that feed running
       logic in another domain. Examples are a register strobe with mixed
       bits, a FIFO read pointer cleared in mid-cycle and ``cfg_ack``
       dropped asynchronously.
     - High
     - No reset clears another domain's flops asynchronously.
       ``core_rst_n`` reaches the sample and register sides through plain
       two-stage synchronizers that block those sides on their own clocks.
       The register port's held address and data have no reset and load
       only at the start of a transfer, and the core's held read data has no
       reset. The FIFO write pointer is cleared synchronously while the core
       is in reset and never by ``adc_rst_n``. The core sees a sample-side
       reset only as a gap flag in order with the words.
     - Bench tests ``resets`` and ``reset_min``
   * - R2-3
     - SRAM hold at the slow corner is checked only on the aged view, so a
       new part can miss hold by about 61 ps.
     - Medium
     - Hold is also checked and repaired at the slow corner with the
       unscaled kit Liberty, in both modes, with the same derates and
       uncertainty, beside the aged run. The rule is in the plan.
     - Hold repair on the unscaled slow view after the clock tree, and
       sign-off's hold check at that corner (runs/005)
   * - R2-4
     - The readout output budget of 2.327 ns was spent on clock offset from
       the mean, which assumes that the ranging engine's clock is late by
       this block's mean insertion.
     - High
     - The ``rd_`` outputs are constrained from the ``core_clk`` port with
       no credit for mean latency. The ``rd_`` output registers are clocked
       from an early branch with a stated maximum insertion.
     - Port timing in mode ``func``. Open: an early branch (about 1.2 ns
       of insertion against a mean of 2.3 ns) met the outputs with 1.0 ns
       to spare, but the same registers take ``rd_rsp_ready`` through a
       gate, and that input then missed by 1.36 ns. The routed design keeps
       the tree's own clock, and the outputs miss (runs/005). The fix is to
       register ``rd_rsp_ready`` ahead of the response registers.
   * - R2-5
     - ``rd_img_release`` did not say which image it frees when both are
       complete.
     - Medium
     - One held flag per image. Each release pulse frees the older held
       image, an image counts as held from the cycle of its
       ``rd_img_done`` pulse, and a release with nothing held does nothing.
     - Bench test ``hold_overrun``
   * - R2-6
     - The word at which a loop correction takes effect depended on where
       the idle cycles fall.
     - Medium
     - FIFO reads pause for two core cycles before a tracked word that
       updates the loop, so the tracked word and the six after it are read
       in consecutive cycles and the correction always reaches word w+6.
       ``LOOP_SLIP`` is set if it ever does not.
     - Bench tests ``workload`` and ``loop``, in which ``LOOP_SLIP`` stays
       clear and the images match the model, which uses the same rule
   * - S1
     - A master that changes ``cfg_addr``, ``cfg_we`` or ``cfg_wdata``
       while ``cfg_req`` is high had no stated outcome. A register port
       that reloads the held access in every ``reg_clk`` cycle passed every
       bench test, because a transfer without a reset reaches the core
       before the next ``reg_clk`` edge.
     - Low
     - The access is taken at the first ``reg_clk`` edge that samples
       ``cfg_req`` high, and later changes are ignored, as the interface's
       Register port section states.
     - Bench test ``regs``, which changes the access in every cycle of
       transfers that wait for a core reset, that see no reset and that
       span a register port reset. It fails when the held access is
       reloaded in every cycle.
   * - S2
     - The code register drives the first sum-tree stage of every lane
       across the die and misses setup at the slow corner (runs/005). A
       two-cycle path there is safe only if no code bit changes while a
       result that depends on it can still be used.
     - Medium
     - The code can be written only while the block is stopped, and a
       write while running is refused. The path from the code registers to
       the first sum-tree stage is timed as a two-cycle multicycle path
       with that reason.
     - The bench's code hold check in every run, and ``make
       code-hold-fault``, in which a copy of the RTL accepts code writes
       while running and the check stops bench test ``code_write``
   * - R3-1
     - The 33 response registers both drive ``rd_rsp_data`` and take
       ``rd_rsp_ready`` through their enables, a 1.70 ns path. On one
       register the input missed by 0.66 ns while the output had 0.32 ns,
       so no clock insertion of the readout branch met both.
     - High
     - The response registers load through a clock gate enabled by the
       port's free condition (RTL change after freeze), so ``rd_rsp_ready``
       reaches one gate enable and the skid flag. The branch takes the
       gate's clock pin, and its mean insertion is set at the mean register
       arrival, where the tree-stage slacks balance.
     - Routed sign-off timing of run 007, ``rd_`` input and output items
   * - R3-2
     - The stages after the tree read the SDC before any parasitics, so
       the readout output budget counted 1.19 ns of insertion where the
       estimate gives 1.96 ns. The flow judged the outputs 0.77 ns better
       than sign-off does and accepted hold cells on them.
     - High
     - Every stage after the tree estimates parasitics before it reads the
       SDC, and reads it again on global-route or extracted parasitics.
     - Stage logs of run 007 against its routed sign-off timing
   * - R3-3
     - The plan gave no hold bound for the ``rd_`` outputs. With the
       outputs' minimum delay of 0 against the mean register, registers
       clocked early miss hold at every corner (``rd_rsp_data[21]``
       -0.16 ns at fast with the branch at 1.2 ns).
     - Medium
     - The branch now sits at the mean register arrival, not early, which
       gives the outputs the same hold as any register at the mean.
     - Routed sign-off hold of run 007, output items at every corner
   * - R3-4
     - The branch builder accepted whatever insertion it reached (1.498 ns
       against a target of 1.3 ns) without a message.
     - Medium
     - The builder reports the branch's earliest, latest and mean register
       clock, and adds root delay by the mean. It does not stop the flow.
       Sign-off timing is the check.
     - Tree-stage log of run 007 (not a failing check: listed as a
       weakness)
   * - R3-5
     - The plan's bounds for the SRAM advance left out the derates on the
       clock paths after the split, the registers' real clock to output
       (0.45 to 0.49 ns) and the hold uncertainty, and took fast buffers as
       twice as quick where they are 2.5 times. At a nominal advance of
       0.8 ns the effective hold advance was 0.51 ns at slow and 0.18 ns at
       fast, so fast binds and 87 delay cells stay at SRAM pins.
     - Medium
     - The plan restates the bounds with these terms. The advance stays at
       1.0 ns nominal, inside every bound, and delay cells cover the rest.
     - Routed sign-off hold at the SRAM pins in run 007, at all corners
   * - R3-6
     - The stage summaries gave each corner's hold from the first path
       group, not the worst, and showed all three corners positive where
       fast was -0.16 ns.
     - Low
     - The summaries take the worst path of every group for each corner.
     - Stage summaries of run 007
