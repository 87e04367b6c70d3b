Clean make signoff of c6e2f4d, ECO from ea6785b
==============================================

How it was run
--------------

A fresh clone of c6e2f4d in /var/cache, an empty ``build/`` and an empty HOME,
``make signoff THREADS=11``, started at 07:08 beside the CI dry run
(``THREADS=4``) and, from 07:45, an experiment on four threads (runs/013 V4).
It stopped in the first routed ECO round: after filling, ``check_placement``
failed its padding check on one resized cell (``g_lane[2]`` ``window_i[90]``),
because the legalization padding of the new and resized cells was still set
when the fillers were placed. ea6785b drops that padding after legalizing.
The clone was moved to ea6785b, which changes only flow/eco.tcl, and the same
``make signoff``, now with ``THREADS=14``, went on from the ECO: nothing before
it ran again, since no input of those stages changed. Every other stage ran
once, from an empty build.

Stage times (s): views, synthesis, floorplan, grid and lanes about 100;
global placement 987; anchors and stitching 35; detailed placement 187;
clock trees 479; shift-mode hold 35; global route 543; detailed route 2,161;
extraction 39; first ECO attempt about 30 minutes (stopped); ECO round 1 1,246
(14 threads); extraction 43; ECO round 2 1,483; finish 124; GDS 15; sign-off
about 2,700 (DRC 2,674); project scripts still running when this record was written.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage (flow's own report)
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - clock trees
     - -0.270
     - -5.27
     - -0.063
   * - global route
     - -1.039
     - -11.46
     - -0.020
   * - routed, before the ECO
     - -1.02
     -
     - -0.03
   * - ECO round 1
     - -0.353
     - -0.66
     -
   * - ECO round 2
     - -0.172
     - -0.17
     - 0.061

At the clock tree stage the readout port registers' clocks were 1.438 to
2.020 ns (mean 1.817), the gated ones 0.115 ns earlier than in runs/012. ECO
round 1 added 290 cells (210 hold buffers on the placement estimate), resized
or moved 151 and rerouted 918 nets; round 2 found 173 hold endpoints within
the 0.06 ns margin on the newly extracted parasitics and added 168 hold
buffers and 12 slew buffers. Both routed with no marker left.

The ECO's own setup figure (-0.172 ns) is 0.77 ns kinder than sign-off's
(-0.944 ns): its setup repair times the nets that it splits or makes without
their new wire. Sign-off's setup is worse than runs/012's (-0.806 ns).

Sign-off
--------

``SIGNOFF FAIL cir (not signed off): 26 passed; failed: slack, record; open:
electrical; not applicable: lock, frozen, rebuilt, levels, faults``

Figures line: ``bench_msps=998.4 bench_window_cycles=712 synth_cells=44504
die_area_um2=3.327e+06 core_area_um2=3.1675e+06 cell_area_um2=1.1138e+06
wire_length_um=4.3312e+06 power_mw=141.78 period_ns=7.2859
setup_slack_ns=-0.94415 hold_slack_ns=0.028348 timed_endpoints=33591
exceptions=41 excepted_endpoints=4382 max_delays_ns=91.34 multicycles=3``

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -0.944 ns at the aged slow corner (30 endpoints, TNS -7.83 ns),
       -0.388 ns unaged; all lane 2 window registers to the first sum-tree
       stage. Output setup and hold met in both modes at every corner. The
       check also failed on the two pending rows that nothing fails under any
       more (output setup, hold), which were then removed.
     - the lanes' placement (runs/011, runs/013)
   * - electrical
     - 20 slew pins over 0.6 ns at the aged slow corner, worst 1.6 ns on one
       net; capacitance and fanout met
     - an ``sg13g2_dlygate4sd3_1`` (``fanout33257``, a repair buffer that the
       ECO's hold repair resized) drives a net of eight loads, two of them
       antenna diodes
   * - crossings
     - pass
     - the stitching fix of 580b391
   * - record
     - failed on ``hold_slack_ns`` (0.028 against runs/012's recorded -0.127)
     - runs/signoff.csv held runs/012's figures; rewritten from this build
       afterwards with ``signoff run --only bench,design,size,slack,power,routing,constrained,exceptions,record --record`` on this build, with the updated pending rows (slack then open only on setup)
   * - everything else
     - pass: design, size, bench, structure, placement, equiv, grid, coverage,
       antenna, parasitics, corners, macros, power (141.8 mW), constrained,
       clocks (typical clock slew 39 ps, port registers within 0.167 ns),
       sdc, exceptions, routing, gatesim, rtl, IR (0.19 %), LVS, mutants, DRC
       (0 violations, 2,674 s), goals
     -

Project scripts
---------------

Read from make's log; the hand-off was not finished when this was written.

- Floorplan and scan checks: pass (utilization 51.88 % at the floorplan stage,
  outline ratio 1.5000).
- Scan report: pass; chains of 948 to 949 flops, two lockup latches (chains 0
  and 3), no chain ends on a synchronizer's first stage. Shift run: all eight
  chains shifted 1,962 bits each.
- Trunk report: FAIL, 3,711.3 um of trunk wire off Metal4 and Metal5 in 193 of
  362 nets (1,416.3 um pin escapes, 1,111.1 um local connections, 1,183.8 um
  jogs), none below double width; runs/012 had 2,514.8 um.
- Transition report: FAIL, 14 data pins above 0.6 ns at the aged slow corner
  (worst 1.442 ns at ``ANTENNA_350/A``) and 4 clock pins above 0.3 ns (worst
  0.307 ns at ``clkbuf_leaf_622_core_clk_regs/A``); 8 and 3 unaged.
- Four-state: passes on the RTL and on build/cir/final.v (no unknown control
  output after reset, ``scan_out`` included).
- Loop cycles: 6 on the RTL.
- Each script's fault target that ran rejected its damaged input.

What was not done
-----------------

The lanes' placement, the ECO's slew after hold repair and the rebuffer
chains are open (README, Open). The run is not a single uninterrupted clean
run: the ECO and what follows ran at ea6785b after the stop described above.
