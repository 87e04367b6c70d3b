Sixth pass: clean make signoff of bd6a046
=========================================

This is a clean-checkout run of the carrier loop's new mapping, the
shift-mode crossing exceptions, the leaf buffers for lone clock registers and
the wider ECO hold margin (runs/011). It ends in SIGNOFF FAIL. Setup is
missed by 0.81 ns, against 1.78 ns in the release run and 1.76 ns in
runs/011, and again only on lane 2's window paths, whose cause is the lanes'
placement (runs/011). The carrier loop, the FIFO's read word and the
typical-corner clock slew now pass.

How it was run
--------------

A fresh clone of bd6a046, with ``build/`` a link to an empty folder and
``HOME`` an empty folder, and one command started at 01:01:15 UTC::

   make signoff THREADS=11

Nothing was started by hand. GDS was written 2 h 15 min after the start.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - views, synthesis, floorplan, grid, lanes
     - 95
   * - global placement
     - 1,257
   * - anchors, scan stitching, detailed placement
     - 284
   * - clock trees
     - 546
   * - shift-mode hold
     - 44
   * - global route with repair
     - 722
   * - detailed route (with its antenna rounds)
     - 3,167
   * - extraction
     - 50
   * - routed ECO (two antenna rounds)
     - 1,806
   * - finish and GDS
     - 120
   * - sign-off
     - 2,336 (DRC 2,334 s)
   * - project scripts and hand-off
     - 1,025

Synthesis gave 44,512 cells (43,755 without buffers), 442 more than before
from the carrier loop's mapping.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage (flow's own report)
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - clock trees
     - -0.384
     - -9.07
     - -0.065
   * - global route
     - -1.005
     - -13.69
     - 0.000
   * - routed, before the ECO
     - -0.870
     - -12.0
     - -0.02
   * - after the ECO (new nets on no wire)
     - -0.077
     - -0.2
     - -0.023 at ``rd_img_done``, then output delay cells

At the clock tree stage the worst register clock pin had 69 ps of slew at the
aged slow corner, and none was over 0.17 ns. The ECO added 273 cells
(200 of them hold buffers), resized or moved 166 and rerouted 917 nets, with
no routing marker left after two antenna rounds.

Sign-off
--------

``SIGNOFF FAIL cir (not signed off): 24 passed; failed: crossings, clocks,
record; open: slack, electrical; not applicable: lock, frozen, rebuilt,
levels, faults``

Figures line: ``bench_msps=998.4 bench_window_cycles=712 synth_cells=44504
die_area_um2=3.327e+06 core_area_um2=3.1675e+06 cell_area_um2=1.1092e+06
wire_length_um=4.3261e+06 power_mw=141.5 period_ns=7.2859
setup_slack_ns=-0.80566 hold_slack_ns=-0.12739 timed_endpoints=33591
exceptions=41 excepted_endpoints=4382 max_delays_ns=91.34 multicycles=3``

The record check failed on the release figures in runs/signoff.csv
(setup slack, and 41 exceptions against 34, the seven new shift-mode ones).
After the run, the clone ran ``signoff run signoff/cir.toml --only
bench,design,size,slack,power,routing,constrained,exceptions,record --record
-j 4`` with its own output folder on the same build. It wrote 13 figures,
equal to the figures line above; the cell, core and die area rows were not
rewritten and lie within 0.5 %. The file in the repository is that output.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - setup, aged slow
     - -0.8057 ns, 35 of 15,609 endpoints, 6.00 ns in all
     - lane 2 window register ``window_i[90]`` to the first sum-tree stage
       (``group_i[11]``): the lanes' placement (runs/011)
   * - readout output setup
     - -0.0393 ns at ``rd_rsp_valid``, 4 of 77 endpoints
     - the response registers on the readout branch; not read further
   * - setup, unaged slow
     - -0.2463 ns, 3 endpoints
     - the same paths
   * - hold
     - -0.1274 ns unaged slow, -0.0579 ns slow, -0.0731 ns fast, one
       endpoint in both modes:
       ``g_lane[2].u_lane.write_i[0]`` to lane 2's SRAM ``B_DIN[0]``
     - not read further; the ECO read its hold as met
   * - crossings
     - fail: the adc_clk head of chain 0 ended on a synchronizer's first
       stage (``u_fifo.g_read_sync[0].u_sync.stage``), which then fed the
       lockup latch
     - placement-dependent stitching; fixed in 580b391 and checked on this
       run's anchored database only
   * - clocks
     - pass, except the stale pending row on typical clock slew, which
       nothing fails under any more
     - the row is removed
   * - slew and capacitance (electrical, open)
     - 128 pins over 0.6 ns at the aged slow corner, worst 2.146 ns at
       ``place27108/A``; one pin at 320 fF against 300 fF (``wire33024/X``)
     - the ECO's repair_design times its new nets without wire (EST-0027):
       it put an ``sg13g2_buf_1`` (``wire33024``) on a net of five loads
       over about 340 by 300 um
   * - DRC, LVS, routing, parasitics, antenna, IR, power, equivalence,
       gate-level simulation
     - pass; power 141.5 mW on the workload
     -

Project scripts
---------------

``make -k`` of every project script ended with two targets failed,
trunk-report and transition-report, as in runs/010; every other target
passed, each fault run included. The whole command took 11,452 s.

- Trunk report: 2,514.8 um of 145,814.2 um off Metal4 and Metal5 in 183 nets
  (1,191.8 um pin escapes, 578.2 um local connections, 744.8 um jogs); no
  trunk net without wire, so the loadless leaf buffers of runs/010 are gone.
- Transition report: 120 data pins above 0.6 ns at the aged slow corner
  (worst 1.927 ns at ``place27108/A``), 32 fast, 102 unaged; every clock
  pin within 0.3 ns.
- Clock report: core_clk insertion 1.104 to 2.071 ns at the aged slow
  corner (skew 0.966 ns), SRAM clocks 0.692 ns before the register mean,
  readout branch 0.284 ns before it.
- Scan: eight chains of 948 to 949 flops, two lockup latches; the shift run
  passes on the final netlist. Four-state run, loop cycles and hand-off
  readback pass (models within 1.4 ps of flat timing at the aged slow
  corner).

ECO rerun without the weakest buffers
-------------------------------------

After the run, the ECO stage alone was run again on this run's routed
database (a copy of its build at bd6a046, ``make finish THREADS=12``), with
``sg13g2_buf_1`` and ``sg13g2_buf_2`` kept out of its slew and setup repair
and allowed again for hold repair. Sign-off's electrical and slack groups
(``signoff run --only electrical,slack`` with its own output folder) then
read:

.. list-table::
   :header-rows: 1

   * - figure
     - runs/012
     - ECO rerun
   * - slew pins over 0.6 ns, aged slow / typical / fast
     - 128 / 57 / 30
     - 60 / 3 / 0
   * - worst slew, aged slow
     - 2.146 ns
     - 1.119 ns (``wire33029/A``)
   * - pins over 300 fF
     - 1
     - 0
   * - setup, aged slow
     - -0.8057 ns, 35 endpoints
     - -0.8191 ns, 42 endpoints
   * - readout output setup
     - -0.0393 ns, 4 outputs
     - -0.0474 ns, 7 outputs
   * - hold, unaged slow / fast
     - -0.1274 / -0.0731 ns
     - -0.0867 / -0.0480 ns

The change is in flow/eco.tcl from the commit after runs/012. It halves the
slew misses but does not reach the cause, that new nets are repaired without
wire. DRC, LVS and the rest of sign-off were not run on the rerun.

What was not done
-----------------

The lanes' placement, the ECO's estimate of new nets, the readout output
and the SRAM input hold miss were not changed in this pass. The stitching
fix (580b391) has not been through a routed run.
