Release 1.0: clean make signoff of commit 91dad9e
=================================================

Release 1.0 is commit 91dad9e, tagged ``v1.0``. The block is **not signed
off**: this run ends in SIGNOFF FAIL, with setup missed by 1.78 ns at the aged
slow corner. It is released from this routed database under the rule for a
target that three different attempts have missed (runs/005, runs/007 with
runs/008, and this run), with the best figure and its cause below.

How it was run
--------------

A fresh ``git clone`` of the repository at 91dad9e, with ``build/`` a link to
an empty folder and ``HOME`` an empty folder, and one command started at
18:39:46 UTC::

   make signoff THREADS=9

Nothing was started by hand: make rebuilt every stage from the aged views to
the GDS, ran ``signoff run signoff/cir.toml -j 8``, and then every project
script with ``make -k``. The clone had no copy of the locked limits beside
it, so sign-off's lock check was not applicable there; CI compares them.

91dad9e differs from runs/008 C in the ECO alone: antenna rounds after its
rerouting, and delay cells ahead of the output buffer of an output that hold
repair leaves. The flow's stages before the ECO are those of run 007 and
gave the same figures, since runs at a pinned thread count repeat.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - views and synthesis
     - 36
   * - outline, macros, pins, scan, grid, lanes
     - 43
   * - global placement
     - 1,100
   * - anchors and scan stitching
     - 34
   * - detailed placement
     - 196
   * - clock trees
     - 470
   * - shift-mode hold
     - 49
   * - global route with repair
     - 672
   * - detailed route
     - 3,097
   * - extraction
     - 43
   * - routed ECO (three antenna rounds)
     - 2,820
   * - finish and GDS
     - 122
   * - sign-off (``-j 8``; DRC 2,474 s of it)
     - 2,480
   * - project scripts and hand-off
     - 1,131

GDS was written 2 h 25 min after the start.

Sign-off
--------

``SIGNOFF FAIL cir (not signed off): 24 passed; failed: antenna, slack,
clocks, record; open: electrical; not applicable: lock, frozen, rebuilt,
levels, faults``

Figures line: ``bench_msps=998.4 bench_window_cycles=712 synth_cells=44062
die_area_um2=3.327e+06 core_area_um2=3.1675e+06 cell_area_um2=1.111e+06
wire_length_um=4.2993e+06 power_mw=140.41 period_ns=7.2859
setup_slack_ns=-1.7765 hold_slack_ns=-0.006928 timed_endpoints=33592
exceptions=34 excepted_endpoints=4230 max_delays_ns=91.34 multicycles=3``

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - setup, aged slow
     - -1.7765 ns, 128 of 15,608 endpoints, TNS -43.33 ns
     - lanes 2 and 3 window registers to the first sum-tree stage: window
       clock gates on the macro tree (fixed after the release, runs/009) and
       a first stage longer than the period; the carrier loop
   * - setup, unaged slow
     - -1.1525 ns, 31 endpoints
     - the same paths
   * - readout output setup
     - -0.2783 ns at ``rd_req_ready`` (aged slow), 9 endpoints; -0.1172 ns
       unaged
     - the response registers behind their clock gate arrive after the
       readout branch target
   * - readout output hold
     - met at every corner (``rd_img_sel`` and ``rd_img_done`` each got two
       delay cells in the ECO)
     - the pending row is now unused, which fails the slack check
   * - hold
     - -0.0069 ns at the fast corner, one endpoint, both modes:
       ``g_lane[6].u_lane.u_window.window_q[75]`` to the scan input of
       ``g_lane[4].u_lane.u_window.window_q[90]``
     - a scan hop between lanes, timed with ``scan_en`` held low
   * - clock slew, typical corner
     - 181.09 ps against 150 ps at two pins,
       ``g_lane[0].u_lane.u_sum_tree.group_i[12]`` among them
     - the flow does not time the typical corner
   * - slew (electrical, open)
     - 122 pins over 0.6 ns at the aged slow corner, worst 1.695 ns at
       ``ANTENNA_295/A`` and ``fanout31634/A``
     - the ECO's repair_design rebuffers a net with antenna diodes: the
       ``sg13g2_buf_1`` ``fanout31635`` drives about 450 um and 385 um of wire
       to ``fanout31634`` and ``ANTENNA_295`` (the same net as in runs/008 C)
   * - antenna
     - no violation
     - the ECO's antenna rounds repaired 8, then 1; the pending row is now
       unused, which fails the antenna check
   * - DRC, LVS, routing, parasitics, IR, power, equivalence, gate-level
       simulation, mutants, bench, coverage
     - pass (DRC 2,474 s)
     -
   * - record
     - fail: runs/signoff.csv held runs/005's figures
     - see below

Power on the workload is 140.41 mW.

runs/signoff.csv
----------------

runs/signoff.csv held runs/005's figures, so the record check failed. After
the release run, the release clone ran ``signoff run signoff/cir.toml --only
bench,design,size,slack,power,routing,constrained,exceptions,record --record
-j 4`` with its own output folder on the same build (522 s). It wrote 13
figures, equal to the release run's figures line; the cell, core and die area
rows were not rewritten, since the groups that measure them were left out,
and they lie within 0.7 % of the release run's (cell area 1.10361e6 recorded
against 1.111e6 measured). That run's own verdict was SIGNOFF FAIL on slack,
as in the release run. The file in the repository is that output.

Project scripts
---------------

``make -k`` of every project script ended with two targets failed,
trunk-report and transition-report; every other target passed, and every
fault target rejected its damaged input.

- check-floorplan: pass (utilization 51.78 % at the floorplan, outline
  2233.92 x 1489.32 um, both macro columns, 166 ports on their edges).
- scan-report and scan-shift: pass.
- trunk-report: **fail**. 353 trunk nets, 135,344.5 um of trunk wire,
  132,425.9 um of it on Metal4 and Metal5 at double width; 2,581.6 um off
  those layers in 196 nets (1,029.5 um pin escapes, 601.0 um local
  connections, 951.1 um jogs away from pins), and two trunk-list nets with
  no wire: ``clknet_leaf_393_core_clk_regs`` and
  ``clknet_leaf_394_core_clk_regs``, whose leaf buffers were left with no
  load by the tree's later edits.
- transition-report: **fail**. 77 data pins above 0.6 ns at the aged slow
  corner, worst 1.526 ns at ``ANTENNA_295/A``; 4 at the fast corner (worst
  0.611 ns), 76 unaged.
- clock-report: pass. core_clk at the aged slow corner: 7,164 registers,
  1.113 to 2.507 ns, mean 1.893 ns, skew 1.393 ns; the 16 SRAM clock pins
  0.634 ns before the register mean (0.121 to 0.877 ns). Readout branch:
  50 registers, 1.113 to 1.798 ns, mean 0.321 ns before the register mean.
  adc_clk 0.618 to 0.692 ns, reg_clk 0.546 to 0.563 ns.
- fourstate: pass on the RTL and on the final netlist.
- loop-cycles: pass (six cycles); code-hold-fault, check-gds-fault: pass.

Hand-off views
--------------

``make handoff handoff-check handoff-check-fault`` passed. Read back as the
chip team would (build/cir/handoff/readback.txt), each model matches the flat
timing of the final database within 1.1 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - worst clock to output (``rd_req_ready``), model / flat
     - worst input setup (``rd_rsp_ready``), model / flat
   * - aged slow
     - 2.2907 / 2.2918 ns
     - 0.3747 / 0.3747 ns
   * - unaged slow
     - 2.1556 / 2.1567 ns
     - 0.3575 / 0.3575 ns
   * - typical
     - 1.3919 / 1.3929 ns
     - 0.1750 / 0.1750 ns
   * - fast
     - 0.9703 / 0.9713 ns
     - 0.0833 / 0.0833 ns

The release's hand-off models were made on the nominal SPEF. Sign-off times
the slow corners on 1.12 times the extracted capacitance and the fast corner
on 0.88; the hand-off writes and uses those SPEFs from commit c157624 on,
after the release.

What changed after the release
------------------------------

runs/009 found why the flow read timing 0.5 ns better than sign-off (wire
capacitance) and moved the window clock gates onto the register tree, both
judged at global route only. A clean run of the commit after runs/009 was
started in this session and had not reached routing when this record was
written.
