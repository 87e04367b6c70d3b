ECO slew buffering, setup repair without rebuffering, leaf buffers, and placement trials
=====================================================================================

Experiments of the session that made 6561e49 and 1297159, each run at a
pinned thread count from databases of the runs/014 build (commit c6e2f4d, ECO
from ea6785b; /var/cache on this machine, not committed), followed by the
clean ``make signoff`` of 1297159 (section Clean run). The experiments are not
clean runs.

Routed ECO
----------

runs/014's second ECO round read its own setup as -0.895 ns before repair and
-0.172 ns after (26 cells upsized, 76 pin swaps), and sign-off read -0.944 ns
on the routed result. The resizer times a net that it makes or changes on
extracted parasitics without wire (EST-0027). Trials on runs/014's databases:

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
   * - setup repair by sizing alone, on runs/014's ``6_1_eco.odb`` and its
       extracted parasitics (4 threads)
     - -0.895 to -0.792 ns in the resizer's own figure. A first try without
       ``global_route -start_incremental`` crashed in the global router's
       callback (signal 11 in ``GlobalRouter::addDirtyNet``); the full move set
       in the same session stopped with RSZ-0074
   * - ``repair_design`` on the same database, delay cells and the two
       weakest buffers barred
     - 30 slew violations found, 23 nets repaired; four stayed: a
       ``sg13g2_a21oi_2`` on 177 um (0.66 ns), ``sg13g2_buf_2`` on lane 2's
       ``B_DIN[17]`` (0.65 ns), a ``sg13g2_buf_4`` on eight loads (0.62 ns) and
       ``cfg_rdata[15]``. On extracted parasitics ``repair_design`` does not
       split a wire
   * - eco3: both rounds from runs/014's ``5_2_route.odb``, setup by sizing
       alone (4 threads; round 1 4,812 s)
     - round 1 read -1.025 to -0.588 ns; the routed and extracted result was
       -1.021 ns (runs/014's round 1 with every move: -0.895 ns). Sizing alone
       is not kept. Round 2 stopped in the new slew buffering on a port
       (``sta::is_clock`` on a port), fixed in 1297159
   * - eco3b: round 2 of 1297159 on eco3's round 1 (7 threads; 1,089 s,
       finish 104 s without metal fill)
     - the slew buffering put an ``sg13g2_buf_8`` on eight nets: the four
       above and four ``cfg_rdata`` outputs driven by ``sg13g2_buf_1``; 223
       new cells, 555 nets rerouted, no marker left. On the flow's own
       extraction afterwards: setup -0.957 ns, hold met (0.040 ns at fast).
       New slew misses: the round's setup repair had removed a buffer, which
       left an ``sg13g2_a221oi_1`` input on a 700 um net from an
       ``sg13g2_buf_8`` (1.10 ns), and a net that it made reached 0.86 ns;
       both were timed without wire

Placement and setup repair
--------------------------

Each ran the flow's stages from runs/014's ``2_pdn.odb`` (V5, V6), V5's
stitched database (V5b) or runs/014's ``3_place.odb`` (V7), with the flow of
the working tree at the time (pipeline script outside the repository).
Setup WNS in ns at the aged slow corner, from the stages' own reports:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - detailed placement
     - clock tree stage
     - global route
   * - runs/014
     - none (clean run)
     - +0.08
     - -0.270
     - -1.039 (TNS -11.46)
   * - V5
     - code repeaters held in the bands (``CODE_REPEATERS`` = ``fixed``),
       setup repair with ``sg13g2_buf_1`` barred, 7 threads
     - -0.78, chains of 42 and 19 ``sg13g2_buf_2`` rebuffer cells
     - stopped
     -
   * - V6
     - V5 and both code register copies held in the centre channel
       (``CODE_REGISTER_PLACE`` = ``centre``), 4 threads
     - -0.38, one chain of 3
     - -2.189, 11 chains, up to 50
     - stopped
   * - V5b
     - V5's stitched database, setup repair without the rebuffer move
       (``repair_setup``), 7 threads
     - -0.28, no chain
     - -0.657 (lane 0 ``group_q`` to ``sum_q``)
     - -1.389 (TNS -30.69; lane 7 ``write_q`` to its peak compare, lane 0's
       second sum-tree stage, the loop's integrator path), no chain, no
       overflow
   * - V7
     - runs/014's placement, ``repair_setup`` and ``sg13g2_buf_8`` leaf
       buffers (``CTS_SINK_BUFFER``), 4 threads
     - +0.08 (runs/014's database)
     - -0.259 (readout outputs), hold -0.153 before its repair
     - -0.753 (TNS -4.64; lane 2 ``rot_i[7]`` to the loop's
       ``error_value``), hold met, no chain

Global placement took 1,906 s (V5, 7 threads) and 1,851 s (V6, 4 threads).

- With sg13g2_buf_1 barred, the rebuffer move still strung chains, now of
  sg13g2_buf_2 within about 50 um (V5, V6). Without that move (buffer removal,
  sizing, pin swaps, cloning and load splitting only) no chain of three
  formed in V5b or V7. The flow's ``repair_setup`` does this at every setup
  repair and reports chains.
- The code repeaters keep every window in its band (V5: lane 2's window at
  y 567 to 684 um, band 533 to 745 um) and global route completes, but setup
  there is 0.64 ns worse than V7 without them. They stay off.
- Leaf buffers: on the placement estimate at the tree stage the worst clock
  buffer input fell from 0.598 ns (runs/014's ``4_cts.odb``, 1,369
  ``sg13g2_buf_16`` and 20 ``sg13g2_buf_8``) to 0.449 ns (V7, 1,032
  ``sg13g2_buf_8``, 356 ``sg13g2_buf_16``); the worst register clock pin at
  typical rose from 0.069 to 0.078 ns.
- eco3c and eco3d: round 2 on eco3's round 1 with the later ECO changes
  (below). eco3c sized only in round 2 and judged the new cells' nets on the
  placement estimate (440 nets, none over the limit): setup -1.113 ns on the
  flow's extraction (eco3b with every move: -0.957 ns, same endpoint, lane 2
  ``window_i[91]`` to ``group_i[11]``), hold met, slews at most 0.67 ns
  (``wire33256``, ``_42625_``, ``_43302_``) and scan enable pins at 0.61 ns.
  So every move is kept in both rounds (101ef88), each round judges slews
  10 % inside the limit, and round 2 judges every net whose pins its repairs
  changed on the placement estimate.

Clean run
---------

A fresh clone of 1297159 in /var/cache with an empty ``build/`` and an empty
HOME, ``make signoff THREADS=11``, started at 13:33 beside the CI dry run of
the same commit (``THREADS=4``, passed in 1,671 s) and the ECO trials above.

- Attempt 1 (1297159, 11 threads) and attempt 2 (the same make again, 11
  threads), and attempt 3 (8 threads) stopped in the clock tree stage: its
  ``repair_design`` after the tree ended with ORD-2018 ("Pin is not ITerm or
  BTerm or modITerm"). A session of cts.tcl on the same placement at four
  threads stopped the same way. The placement stage, with ``repair_setup``,
  had removed one buffer; V7, the same tree stage on runs/014's placement
  (made with the stock moves, no buffer removed), passed. 101ef88 gives the
  placement stage the stock moves again.
- Attempt 4: the clone was pulled to 101ef88, which changes only
  flow/place.tcl and flow/eco.tcl, and the same ``make signoff THREADS=11``
  went on from detailed placement; nothing earlier ran again.

Stage times of the run that went through (s): views, synthesis, floorplan,
grid and lanes about 100 (attempt 1); global placement 1,109; anchors and
stitching 37 (attempt 1); detailed placement 231; clock trees 525; shift-mode
hold 38; global route 490; detailed route 2,532; extraction 42; ECO round 1
2,045; extraction 45; ECO round 2 1,018; finish 128; GDS 15 (11 threads
throughout, the CI dry run beside it until 14:01 and ECO trials on four
threads until about 15:10).

.. list-table::
   :header-rows: 1

   * - stage (flow's own report)
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - clock trees
     - -0.259
     - -4.20
     - -0.153 (before the shift-mode and later hold repair)
   * - global route
     - -0.753
     - -4.64
     - 0.019
   * - routed, before the ECO (extracted)
     - -0.68
     -
     - -0.03
   * - after ECO round 1 (extracted)
     - -0.40
     -
     - -0.04
   * - final (flow's extraction)
     - -0.385
     - -3.73
     - 0.052

runs/014 had -1.039 ns at global route and -0.944 ns at sign-off. No rebuffer
chain of three or more formed at any stage. The first ECO round buffered 25
nets for slew, added 284 cells and rerouted 847 nets; the second buffered 12
nets on extracted parasitics and none of the 507 nets that its repairs
changed on the placement estimate. Both rounds ended with no routing marker.
The flow's final report lists one net over 0.6 ns (0.61 ns, three pins).

The worst paths at the flow's final report: lane 0's rotator
(``dist_sin[2]`` to ``product_is[10]``, -0.38 ns), lane 4's rotator to the
loop's detector (``rot_q[4]`` to ``error_value[13]``, -0.35 ns), lane 0's
rotated value to its write data (-0.26 ns) and lane 2's window to its first
sum-tree stage (-0.19 ns).

Sign-off
--------

``SIGNOFF FAIL cir (not signed off): 26 passed; failed: record; open: slack,
electrical; not applicable: lock, frozen, rebuilt, levels, faults``

Figures line: ``bench_msps=998.4 bench_window_cycles=712 synth_cells=44504
die_area_um2=3.327e+06 core_area_um2=3.1675e+06 cell_area_um2=1.0884e+06
wire_length_um=4.2809e+06 power_mw=130.86 period_ns=7.2859
setup_slack_ns=-0.38467 hold_slack_ns=0.051882 timed_endpoints=33591``
(then exceptions and multicycles as in runs/014). Clock power 29.5 mW; clock
slew 48.7 ps at typical; port registers within 0.185 ns of their mean;
``core_clk`` skew 0.923 ns; IR drop 0.18 %.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - open: setup -0.385 ns at the aged slow corner, 33 of 15,609 endpoints,
       TNS -3.73 ns (pending row); every other slack item passes, hold and
       readout output setup and hold included, in both modes at every corner
   * - electrical
     - open: 3 pins of one net at 0.606 ns in ``func`` and ``shift`` at the
       aged slow corner (pending row); capacitance and fanout pass
   * - passed
     - design, size, structure, bench, placement, grid, antenna, crossings,
       equiv, macros, coverage, parasitics, corners, routing, clocks,
       constrained, sdc, exceptions, power, gatesim, rtl, IR, LVS, mutants
   * - DRC, goals
     - pass (DRC 0 violations, 2,436 s)
   * - record
     - failed on ``power_mw`` (130.86 against runs/014's recorded 141.78)
       and ``setup_slack_ns`` (-0.385 against -0.944). runs/signoff.csv was
       rewritten from this build with ``signoff run --only
       bench,design,size,slack,power,routing,constrained,exceptions,record
       --record`` in a separate clone with the updated pending rows (its own
       ``--out``), which gave the same setup, hold, power and wire length
       (its cell area, 1.1036e6 um2, differs from the full run's 1.0884e6)

Project scripts
---------------

Read from make's log while the scripts ran; this record was written before
they ended.

- Floorplan check: pass (utilization 51.88 % at the floorplan stage), and
  it rejected both damaged layouts.
- Scan report: pass (948 to 949 flops a chain, two lockup latches); the
  shift run of all eight chains passes (1,962 bits each). Both rejected
  their damaged inputs.
- Trunk report: FAIL, 3,032.5 um of trunk wire off Metal4 and Metal5 in 190
  nets (1,454.1 um pin escapes in 140 nets, 519.9 um local connections in 39,
  1,058.5 um jogs in 35); runs/014 had 3,711.3 um. (Corrected on 2026-12-25:
  this record first gave 4,562.3 um in 191 nets with 2,588.3 um of jogs, a
  figure that neither the run's make log nor its report holds.)
- Transition report: PASS, data at most 0.558 ns and clock network at most
  0.292 ns at the aged slow corner on the flow's extraction (runs/014: 14
  data pins up to 1.442 ns, 4 clock pins up to 0.307 ns); its pending row is
  removed.
- Four-state: passes on the RTL and on build/cir/final.v; loop cycles: 6 on
  the RTL. Both rejected their damaged inputs.
- The hand-off had not finished when this was written.

What was not done
-----------------

The run is not one uninterrupted ``make signoff``: it stopped three times in
the clock tree stage and went on at 101ef88 from detailed placement, which
reran from there. The placement trials V5b and V6 were not taken to sign-off;
V7 was the flow of the clean run on runs/014's placement, to global route.
