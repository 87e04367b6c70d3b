Useful skew and a third ECO round
=================================

runs/015 ended with setup at -0.385 ns on 33 endpoints and one net at
0.606 ns of slew. Both were read on the final database of runs/015
(``final.odb`` with the flow's ``final.spef``, an own STA session at 4
threads): the worst setup and hold there equal sign-off's.

Cause
-----

Every failing endpoint is a register at the end of a logic-deep path (up to
20 cells, most of them minimum-size XOR and AND-OR). Each of them had setup
slack on the paths that it launches and hold slack at its inputs:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup (ns)
     - slack at its outputs (ns)
     - hold at its input (ns)
   * - lane 0 ``product_is[10]``
     - -0.385
     - 4.055
     - 0.721
   * - ``u_loop.error_value[13]``
     - -0.352
     - 0.941
     - 0.572
   * - ``u_loop.error_value[12]``
     - -0.332
     - 0.827
     - 0.693
   * - lane 0 ``write_q[11]``
     - -0.264
     - 2.244
     - 0.513
   * - all 33
     - -0.385 to -0.004
     - 0.476 to 5.028
     - 0.274 to 0.785

So every one can take its clock later by the amount it misses (useful skew),
and the paths that it launches still meet.

The slew miss was ``sg13g2_xor2_1`` ``_44120_``. The first round left it at
0.67 ns on three loads; the second round's ``repair_design`` moved one load
behind an ``sg13g2_buf_4`` (``load_slew32757``) on parasitics that have no
wire for the nets that it makes. The net was then rerouted, and sign-off read
0.606 ns, where the placement estimate reads 0.342 ns (driver at 76, 1278 um,
loads 25 and 41 um away).

Fix
---

flow/eco.tcl (a3d658d):

- The second and later rounds start with useful skew on the extracted
  parasitics: for each failing register an ``sg13g2_buf_2`` ahead of its
  clock pin, repeated up to four times while its input fails and its outputs
  keep 0.05 ns after one more step (about 0.11 ns a buffer).
- Their slews are mended by an ``sg13g2_buf_8`` at each slow driver, which
  takes over all its loads, in place of ``repair_design``.
- At the end of those rounds a net that the round changed is judged on the
  placement estimate only. On the extracted parasitics it keeps its old wire,
  and in E2 below each driver that a strong buffer had taken over read as
  still slow and got a second buffer.
- A third round (``6_3_eco``) repairs what the second leaves, on its own
  extraction; the finish starts from it.

Trials
------

All from runs/015's databases (build of 1297159 continued at 101ef88), with
the flow of the working tree, outside the repository's build, at pinned
thread counts:

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
   * - E1: rounds 1 and 2 from ``5_2_route.odb``, skew after setup repair
       (6 threads; round 1 1,967 s)
     - no register was skewed in either round: after ``repair_timing`` the
       resizer reads its new nets without wire and saw no failing endpoint
       (round 1 ended at +0.003 ns in its own figure). Stopped in round 2
   * - E2: round 2 from E1's round 1, skew first (6 threads; 1,560 s, finish
       104 s)
     - 74 buffers at 32 registers, 26 nets buffered for slew, 292 new cells,
       no routing marker. On the flow's extraction: setup -0.02 ns on 6
       endpoints (lane 6 ``write_i``, lane 0 ``compare_mag[15]``), TNS
       -0.07 ns; hold -0.03 ns at lane 0 ``product_is[10]/SCD`` (scan shift
       into a skewed register). Slew: 1.09 ns at ``_35565_``
       (``sg13g2_a22oi_1``), whose new ``sg13g2_buf_8`` legalization placed
       95 um away (the round's largest displacement was 147 um), and 0.73 ns
       at lane 0 ``product_is[8]`` after a hold buffer joined its net
   * - E3: round 3 of a3d658d from E2 (3 threads; extraction 40 s, round
       1,633 s, finish 107 s)
     - 6 buffers at 6 registers, 4 nets buffered for slew, 15 new cells, no
       routing marker after one antenna pass. On the flow's extraction: setup
       -0.01 ns on one endpoint (lane 6 ``write_i[11]``, +0.01 ns after round
       2), hold met (0.06 ns), slew 0.87 ns at ``_35565_`` again: its second
       ``sg13g2_buf_8`` landed 114 um away

``_35565_`` lies in lane 0's rotator, where the rows within 40 um of it had
0.5 to 7 um free over 140 um after round 3 (98 to 99 % used), so no buffer
fits near the driver, and its two loads are already 60 and 90 um away. In
that 140 by 160 um window the cells used about 69 % of the area after
detailed placement, and the tree, repair and ECO cells (26 slew buffers, 25
skew buffers) took it to about 90 %. This is a placement density fault in
lane 0's rotator, not one that the ECO can mend.

Routed run
----------

A fresh clone with an empty ``build/`` and HOME ran ``make route`` of 537fab8
(``THREADS=8``) and then ``make signoff`` of a3d658d (``THREADS=12``) in the
same build. Nothing before the routed database's extraction ran again, so
this is not one clean run of one commit. The routed database is identical
to runs/015's: round 2 made the same 292 cells and round 3 the same 15 as
E2 and E3. Stage times (build/cir/reports/stage_times.txt):

.. list-table::
   :header-rows: 1

   * - stage
     - s
   * - global placement
     - 946
   * - detailed placement
     - 170
   * - clock trees
     - 419
   * - global route
     - 439
   * - detailed route
     - 2,537
   * - ECO rounds 1, 2, 3
     - 1,540, 1,083, 685
   * - three extractions
     - 112
   * - finish, GDS
     - 101, 13
   * - sign-off
     - 2,199 (DRC 2,194)
   * - project scripts
     - 889

Sign-off ended in SIGNOFF FAIL: 26 passed; failed: record (the figures
moved from runs/015's); open: slack and electrical::

    fail setup/func/slow_1p08V_125C: -0.008543 ns (at least 0),
      g_lane[6].u_lane.u_rotator.rot_i[0]$_DFF_P_/Q to g_lane[6].u_lane.write_i[11]$_DFF_P_/D;
      1 of 15609 endpoints miss, by 0.008543 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst eco_slew_6_3_eco_200133054/A 0.8679 ns
      (at most 0.6), _35565_/Y 0.8676 ns (at most 0.6)

.. list-table::
   :header-rows: 1

   * - figure
     - runs/015
     - runs/016
   * - setup, aged slow (ns)
     - -0.385, 33 endpoints
     - -0.0085, 1 endpoint
   * - hold, fast (ns)
     - 0.052
     - 0.062
   * - slew pins over 0.6 ns
     - 3 (0.606 ns)
     - 2 (0.868 ns)
   * - clock slew at typical (ps)
     - 48.7
     - 132.5 (limit 150), at lane 0 ``product_is[10]``
   * - ``core_clk`` skew at sign-off (ns)
     - 0.92
     - 1.54
   * - power (mW)
     - 130.9
     - 131.4
   * - DRC, LVS, IR
     - pass
     - pass

Project scripts: the floorplan check, scan report (948 to 949 flops a
chain, two lockups), shift run, clock report, four-state run (RTL and final
netlist), loop cycles (6), the code hold check and the hand-off readback
pass, and every fault target rejected its damaged input. Two fail:

- Trunk report: 3,637.9 um off layer in 232 nets, and 78 faults on 42 nets
  between chained skew buffers. The report counts a clock net whose loads
  are all buffers as trunk, and those nets carry no trunk rule.
- Transition report: data 0.795 ns at the slow net above on the flow's
  extraction; clock network at most 0.291 ns.

The clock report gives ``core_clk`` registers 1.098 to 2.704 ns of late
arrival at the aged slow corner (skew 1.607 ns; the latest is a skewed
register, lane 0 ``write_q[11]``). 85 of the 160 connections of the skew
buffers are longer than 20 um, up to 130 um, since legalization placed the
buffers where the rows had room. The skew that they give is therefore larger
than the 0.11 ns a buffer that the ECO read, which the paths that those
registers launch absorbed.

Not checked here: the flow's trunk fixes and any change to the placement
density. The next run has to leave room in the lanes' logic for the tree
and the repairs before the ECO can mend a net there.

Crowding in the lanes' logic
----------------------------

The share of each 40 by 40 um tile of rows that cells take (cells counted in
the tile that holds their centre, an own odb script on this run's
databases):

.. list-table::
   :header-rows: 1

   * - database
     - fullest tile
     - tiles over 90 %
   * - ``3_1_global`` (global placement)
     - 0.72
     - 0
   * - ``3_2_stitch``
     - 1.55 (east edge, x 2160 to 2200 um)
     - 2
   * - ``3_place`` (after the placement stage)
     - 1.14
     - 46
   * - ``5_1_grt``
     - about 1.1
     - 65
   * - ``6_3_eco`` (E3)
     - 1.13
     - 67

The tiles fill in the placement stage. Its first legalization, after
``repair_design`` had added 1,491 buffers in 100 nets, moved cells 11.5 um
on average and up to 269 um, and raised the wire length by 9 %. Global
placement had stopped at its overflow of 0.1, with the timing-driven target
density raised from 0.60 to 0.65. The strip x 1040 to 1280, y 1120 to
1160 um in the centre channel went from 4,677 to 8,600 um2 of cells in that
stage. The fullest tiles lie in the centre channel (x 1000 to 1280 um) and at
the east and west edges.

Trial P3 put an incremental global placement after the placement stage's
setup repair. It changed nothing: every instance was already placed, and
the placer skips its incremental mode then (GPL-0156). Two more trials ran
global placement and the placement stage from this run's ``2_pdn.odb`` (7
threads each):

.. list-table::
   :header-rows: 1

   * - trial
     - result after the placement stage
   * - P1: ``PLACE_DENSITY`` = 0.50
     - the placer raised it to 0.60 (GPL-0302: too low for the free area
       with the cells' padding); result as above, 46 tiles over 90 %
   * - P5: global placement to an overflow of 0.05 (411 iterations against
       360)
     - 49 tiles over 90 %, the first legalization again 11.6 um on average
       and up to 269 um; setup -0.01 ns against +0.08 ns

Neither is kept. With the cells' padding the placer cannot spread further,
so the room has to come from the legalization and the placement stage's
repairs themselves, which is the next work.

Trunk wire off Metal4 and Metal5
--------------------------------

runs/015's record first gave 4,562.3 um of trunk wire off layer. Its make
log and report hold 3,032.5 um in 190 nets, which is the figure now used.
The trunk report was run on runs/015's ``5_2_route_raw``, ``5_2_route``,
``6_1_eco`` and ``6_2_eco`` databases, and the pieces were compared with the
stored guides and with what lies on Metal4 and Metal5 around them (an
analysis at 2 threads, no routing run):

.. list-table::
   :header-rows: 1

   * - database
     - off layer (um)
   * - ``5_2_route``
     - 2,027.9
   * - ``6_1_eco``
     - 2,615
   * - ``6_2_eco`` (final)
     - 3,032.5

- Every ECO round reroutes all 359 trunk-rule nets whole (a guard against
  the opens of the 2732bd2 ECO). The reroute lands among about 63,000 kept
  signal wires, and most of the new pieces lie along macro edges, where
  Metal5 is the only free layer. This is about 1,354 um of the final figure.
- ``clknet_2_0_0_core_clk_regs`` has 303 um on Metal3 (the two largest
  pieces) because its guide is on Metal3. Its buffer moved one row between
  the tree stage and global route, and the incremental global route that
  followed ignored the clock layer range. A full global route of a copy of
  ``5_1_grt.odb`` put the same stretch on Metal5.
- Trunk wires crowd the Metal4 columns beside macro edges (x about 244,
  272, 994 and 2052 um), where a lone 0.40 um trunk wire with 0.42 um
  spacing takes about three signal tracks.
- The short pin escapes (2.40 or 2.88 um on Metal3) step to the nearest
  Metal4 track free for the trunk rule. 61 of the 189 lie within 0.86 um of
  the power grid's Metal1 to TopMetal1 via stacks, which close about seven
  Metal4 tracks each.

Trial E4 ran the three ECO rounds from this run's routed database with the
trunk nets rerouted only where a new or moved cell lay within 10 um of one of
their cells (and useful skew at endpoints under 0.05 ns). Round 1 passed;
round 2 stopped in detailed routing with DRT-0206 (checkConnectivity), with
kept trunk nets such as ``clknet_7_13__leaf_core_clk_regs`` and
``delaynet_69_core_clk`` left with pins not reached. That is the failure
that made the ECO reroute every trunk net whole (2732bd2), so the proximity
rule is not enough and is not kept. It also showed that useful skew stopped
on an output port endpoint (``rd_img_sel``), fixed in cbecc82.

Not run: a full global route after the incremental rounds, a Metal4
adjustment beside the macro edges, and fewer via-stack columns in the power
grid (against its IR drop).
