Second full pass: SRAM clock advance, readout branch, repair at global route
===========================================================================

This pass takes the flow of runs/006 from synthesis to sign-off in one
``make signoff`` on a fresh clone, with the RTL change of commit cabb479 (the
response registers load through a clock gate on ``rd_rsp_ready``). It was run
in ``/var/cache/cir-run1/repo`` with ``build/`` empty at the start except for
the views and the first attempt's stages, all of which reran because the RTL
changed.

How the run went
----------------

The pass took three invocations of ``make signoff THREADS=8`` in the same
clone, each after a fix was committed on main and pulled into the clone. Make
rebuilt only the stages whose inputs' content changed.

.. list-table::
   :header-rows: 1

   * - Invocation
     - Commit
     - Stopped at
     - Cause, and the fix that followed
   * - 1
     - 60ccfcc, then cabb479
     - register anchors
     - ``ERROR: only 253 read data registers found behind 256 DOUT pins``:
       placement repair had put a buffer between three ``A_DOUT`` pins and
       their enable gates. The anchors now follow buffers. The RTL change and
       the SDC order of the review came in before the restart.
   * - 2
     - 8adfe0a
     - detailed routing, at once
     - ``[ERROR EST-0104] inconsistent parasitics state`` in the clock-net
       split: ``insert_buffer`` refuses estimated parasitics, which the
       routed stages now had from ``load_tree_timing``. Those stages skip the
       estimate (commit 7e58fbc). Because ``flow/corners.tcl`` is an input of
       the tree stage, the tree and global routing were built again, and gave
       the same figures as before (the runs repeat at a pinned thread count).
   * - 3
     - 7e58fbc and later script commits
     - the routed ECO, stopped by hand
     - The ECO (96 new cells, 134 resized or moved, 504 nets rerouted) left
       15 to 32 routing markers over eleven optimization iterations and
       2 h 14 min, and was stopped at 10:22 so that the work could land. It
       did not converge, as in run 005.

The report scripts, the clock report's readout branch table and the trunk
split rule were committed and pulled before the stages that use them ran.

Stage times
-----------

Eight threads, seconds, from ``build/cir/reports/stage_times.txt`` of the
clone. Synthesis and the view derivation are not timed by the Makefile; each
takes under a minute.

.. code-block:: text

   outline 2      macros 1       pins 1        scan 1        pdn 6
   lanes 39       global_place 1250             anchors 1     stitch 37
   place 224      cts 454        shift_hold 44                global_route 655
   detail_route 3070 (three antenna rounds)    extract 39
   eco            stopped after 8,040 s, not converged

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, aged slow unless named
     - Tree stage
     - Global route and repair
     - Routed, extracted (ECO's first report)
   * - Setup WNS / TNS
     - -0.67 / -12.75 ns
     - -0.96 / -15.11 ns
     - -1.17 ns
   * - Hold WNS (worst corner)
     - -0.13 ns (fast)
     - -0.06 ns (fast)
     - -0.08 ns
   * - Delay cells (at SRAM pins)
     - 798 (131)
     -
     -
   * - Global route overflow / detailed route markers
     -
     - 0
     - 0 markers after routing and three antenna rounds
   * - Antenna violations after routing
     -
     -
     - 53, then 3, then 1, then 0 (check_antennas)

The SRAM clocks arrive 0.55 to 0.79 ns before the mean register at the aged
slow corner (build/cir/reports/sram_branch.txt), except lane 4's ``A_CLK``,
which the branch shortening did not move (0.04 ns early): its chain shares a
buffer with lane 5's window clock gate. The readout branch's registers sit
at 1.40 to 2.09 ns, mean 1.86 ns, against a target of 1.5 ns: the response
registers behind the new clock gate arrive about 0.6 ns after the gate, and
the branch can only add delay.

The worst paths at global route and after routing are

- lanes 2 and 3, window register to first sum-tree stage (-0.96 ns at global
  route): the window registers sit behind the window's clock gate, which the
  tree builder put on the macro tree behind a delay buffer it shares with an
  SRAM branch, so they arrive 0.56 ns after the capture registers;
- the carrier loop's detector cycle, ``u_peak_select.loop_lane`` to
  ``u_loop.error_value`` (-0.92 ns at global route);
- the ``rd_`` outputs, -0.31 ns at the tree stage, from the response
  registers' late branch.

Not run on this build: the ECO to completion, the final database, GDS, the
full ``signoff run`` and the project scripts. A finish from the routed
database without the ECO (``FINISH_FROM=5_2_route`` on make's command line)
was started at 10:35 and stopped at once: ``FINISH_FROM`` is one of the
back-end settings whose hash the tree stage depends on, so make began to
rebuild from the tree. Choosing the finish source should not rebuild the
tree; that setting belongs in its own hash.

Next steps, each from the cause above: move the window gates and the lane 4
SRAM pin up their branches by the same shortening as the SRAMs, with the
target at the capture registers' arrival; hang the response clock gate on
the branch ahead of its root so that the gated registers meet the target;
find why the ECO's routing oscillates before running it again (both of its
runs left markers in the SRAM pin rows).
