One skew cell per register and smaller slew buffers in full rows
=================================================================

runs/016 ended with setup at -0.0085 ns on one endpoint, one net at 0.868 ns
of slew, and two project scripts failing: the trunk report (3,637.9 um off
layer, and 78 faults on 42 nets between chained skew buffers) and the
transition report (the same slow net).

Cause
-----

- Slew: the ECO puts an ``sg13g2_buf_8`` (6.24 um wide, one free site kept
  on each side) beside each slow driver. Lane 0's ``sg13g2_a22oi_1``
  ``_35565_`` sits in rows that are 98 to 99 % used, so legalization, which
  holds every old cell, placed the buffer 95 um away in the second round and
  the next one 114 um away in the third. An own odb script on runs/016's
  first-round database (``6_1_eco.odb``, 1 to 2 threads) inserted one buffer
  at that driver, with every old cell held, and legalized:

  .. list-table::
     :header-rows: 1

     * - buffer
       - landed from the driver (um)
     * - ``sg13g2_buf_8``
       - 100.5
     * - ``sg13g2_buf_4``
       - 12.5
     * - ``sg13g2_buf_2``, ``sg13g2_buf_1``
       - 10.5
     * - ``sg13g2_buf_8``, logic cells within 10 um freed
       - 7.5 (three cells moved: 5.8, 5.8 and 38.3 um)

- Skew faults: runs/016's useful skew strung up to four ``sg13g2_buf_2`` in
  series ahead of a register's clock pin. The net between two of them has a
  buffer alone for its load, so the trunk report counts it as a trunk net,
  and it carries no trunk rule.
- Setup: the last failing endpoint (lane 6 ``write_i[11]``) was at +0.01 ns
  before the third round, outside the registers that the ECO skews (slack
  under 0), and the third round's reroute moved it to -0.0085 ns.

Fix
---

flow/eco.tcl (4d9bf3c):

- Useful skew gives each register one cell ahead of its clock pin, taken up
  a ladder (``sg13g2_buf_2``, ``sg13g2_dlygate4sd1_1``,
  ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``; about 0.12, 0.24, 0.32
  and 0.65 ns at the aged slow corner with one register as load) with
  ``replace_cell``, while its input fails and its outputs keep 0.05 ns; a
  step that takes the outputs under 0.05 ns is undone. The ladder starts at
  the delay cells when the register is its clock net's only load.
- Registers within 0.05 ns of failing are skewed too, not only failing ones.
- A slew buffer that legalization places more than 15 um from its driver is
  taken back there as an ``sg13g2_buf_4`` without padding, and the new cells
  are legalized again. Old cells stay held.

Trials
------

From runs/016's databases (``5_2_route.odb`` and its extraction, or its
first-round ``6_1_eco``), with the flow of the working tree outside the
repository's build, at pinned thread counts:

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
   * - X0: round 2 from runs/016's round 1, ladder, logic cells freed round
       every new slew and skew cell (3 threads)
     - the ladder put one cell at each of 32 registers (12 ``sg13g2_buf_2``
       steps up to ``sg13g2_dlygate4sd3_1`` at ``u_loop.error_value[13]``:
       0.648 ns later, data from -0.400 to +0.150 ns, launch from 0.942 to
       0.290 ns). 1,049 cells freed; skew cells still landed up to 106 um
       from their registers, whose neighbours are registers. Stopped for X3
   * - X1: rounds 1 to 3 from ``5_2_route``, logic cells within 10 um tiles
       of every new slew cell freed (5 threads)
     - round 1 freed 278 cells, moved or resized 325 (116 in runs/016),
       rerouted 1,192 nets (847); the incremental global route dropped the
       trunk rule of three leaf clock nets (GRT-0273) and stopped on
       GRT-0183 (heap underflow in 3D maze routing, ``net25698``)
   * - X2: as X1, freeing only round the slew cells that landed over 15 um
       away, registers included (4 threads)
     - 23 of 25 landed over 15 um away (up to 60.5 um); after freeing 296
       cells all were within 14.7 um, but 294 cells moved, 1,140 nets were
       rerouted and global routing stopped on GRT-0183 again
   * - X3: as X2 in round 2 from runs/016's round 1, skew cells included
       (3 threads)
     - 873 cells freed round 41 far cells; skew cells still up to 94.4 um
       away; GRT-0183 on a lane 6 gated clock net
   * - X4: as X2, freeing only logic cells in the buffer's row and the rows
       beside it, 10 um either way (4 threads)
     - 119 freed, 225 moved, 1,028 nets rerouted; GRT-0183 on
       ``net22957``
   * - X5: rounds 1 to 3 and the finish with the ladder alone (slew buffers
       as in runs/016; 4 threads: rounds 2,541, 1,585 and 1,236 s)
     - own STA on its final database with the flow's extraction (3
       threads): setup +0.02 ns, no failing endpoint; hold 0.05 ns; slew
       0.78 ns at ``_35565_`` again, its third-round buffer 121.7 um away
   * - X6: as X5, far slew buffers taken back as ``sg13g2_buf_4`` and then
       ``sg13g2_buf_2`` (4 threads)
     - round 1: 23 of 25 buffers over 15 um away (up to 60.5 um); as
       ``sg13g2_buf_4`` 17 still over 15 um, up to 45.9 um; as
       ``sg13g2_buf_2`` 13 still over 15 um, up to 39.3 um. Stopped: several slow nets are driven by an
       ``sg13g2_buf_2`` already, so a buffer of that size there would mend
       nothing; the release build ran the ``sg13g2_buf_4`` step alone

Freeing old cells makes room, but each moved cell's nets are rerouted, and
in all four trials the incremental global route then met enough crowding in
the lanes to drop the trunk rule of leaf clock nets and stop. The flow keeps
every old cell held. The sign-off tool's closing notes (``signoff help
closing``, read in this session at version 1.6d) report GRT-0183 on a clock
net going away once the tree's non-default rules were taken off; the trunk
rule is a requirement here, so that was not tried.

Routed run
----------

A fresh clone with an empty ``build/`` and HOME ran ``make route`` of 5d6b8e1
(``THREADS=9``) and then ``make signoff`` of 4d9bf3c (``THREADS=11``) in the
same build. Nothing before the routed database's extraction ran again, so
this is not one clean run of one commit. The first ECO round gave the same
figures as X6's round 1 on runs/016's routed database (made at 12 threads):
25 slew buffers, at most 60.5 um away, 23 taken back as ``sg13g2_buf_4``,
then at most 45.9 um. Stage times (build/cir/reports/stage_times.txt):

.. list-table::
   :header-rows: 1

   * - stage
     - s
   * - global placement
     - 880
   * - detailed placement
     - 186
   * - clock trees
     - 455
   * - global route
     - 454
   * - detailed route
     - 2,461
   * - ECO rounds 1, 2, 3
     - 1,989, 1,411, 488
   * - three extractions
     - 125
   * - finish, GDS
     - 103, 13
   * - sign-off
     - 2,115
   * - project scripts
     - 878

ECO: round 2 put one cell at each of 37 registers (the ladder up to
``sg13g2_dlygate4sd3_1``) and 28 slew buffers (12 taken back as
``sg13g2_buf_4``; lane 0's buffer at ``_35565_`` from 107.8 um to within
15 um); round 3 one cell and no slew buffer. No routing marker after any
round.

Sign-off ended in SIGNOFF FAIL: 26 passed; failed: slack and electrical, each
only because its pending row no longer had anything under it (setup and slews
are met), and clocks::

    fail slew/func/typ_1p20V_25C: 304.55 ps (at most 150),
      g_lane[0].u_lane.u_rotator.product_is[9]$_DFF_P_/CLK; 4 of 7592 pins over
    fail slew/shift/typ_1p20V_25C: (the same pins)

The two stale rows were removed afterwards and the record rewritten from
this build (``signoff run --only ... record --record``).

.. list-table::
   :header-rows: 1

   * - figure
     - runs/016
     - runs/017
   * - setup, aged slow (ns)
     - -0.0085, 1 endpoint
     - +0.0186, met
   * - hold, fast (ns)
     - 0.062
     - 0.055
   * - data slew pins over 0.6 ns
     - 2 (0.868 ns)
     - 0
   * - clock slew at typical (ps)
     - 132.5
     - 304.6 at 4 pins (limit 150)
   * - ``core_clk`` skew at sign-off (ns)
     - 1.54
     - 1.64
   * - power (mW)
     - 131.4
     - 131.2
   * - IR drop
     - 0.18 %
     - 0.18 %
   * - DRC, LVS
     - pass
     - pass (DRC 0 violations, 2,111 s)

The four clock pins over the limit, read at typical with an own STA session
on the final database and SPEF (2 threads):

.. list-table::
   :header-rows: 1

   * - register (lane 0)
     - skew cell
     - distance (um)
     - slew (ps)
   * - ``product_is[9]``
     - ``sg13g2_dlygate4sd2_1``
     - 111.8
     - 304.6
   * - ``product_is[11]``
     - ``sg13g2_dlygate4sd1_1``
     - 109.5
     - 270.5
   * - ``product_is[10]``
     - ``sg13g2_dlygate4sd3_1``
     - 112.1
     - 202.2
   * - ``write_q[13]``
     - ``sg13g2_dlygate4sd1_1``
     - 92.6
     - 154.8
   * - ``write_q[11]`` (within the limit)
     - ``sg13g2_dlygate4sd3_1``
     - 79.8
     - 113.0
   * - ``write_q[9]`` (within the limit)
     - ``sg13g2_buf_2``
     - 107.0
     - 111.8

Of 38 skew cells (37 in round 2, one in round 3), 28 landed more than 15 um
from their registers, 17 of them in lane 0 (an own odb script on the final database). Within 25 um of
``product_is[10]`` lie 18 scan registers, a ``sg13g2_buf_16`` and an
``sg13g2_buf_8`` of the tree, twelve logic cells and fillers of one and
two sites. The delay cells' weak outputs cannot drive 90 um or more of wire
within the clock limit; an ``sg13g2_buf_2`` can, but gives 0.12 ns where
these registers took 0.24 to 0.65 ns.

Project scripts: the floorplan check, scan report (948 to 949 flops a
chain), shift run, clock report, four-state run (RTL and final netlist),
loop cycles (6), the code hold check and the hand-off readback pass, and
every fault target rejected its damaged input. Two fail:

- Trunk report: 2,893.6 um off layer in 189 nets (1,470.8 um pin escapes,
  533.6 um local connections, 889.1 um jogs), against 3,637.9 um in 232
  nets in runs/016; no net is trunk here that the flow did not list, so
  the 78 faults on chained skew nets are gone.
- Transition report: clock 0.495 ns at the aged slow corner (limit 0.3 ns)
  at the three ``product_is`` registers above; data 0.505 ns, within its
  limit.

After the run, trial X7 took a far useful-skew cell back to its register and
freed the cells beside it (its row and the rows beside it, 10 um either way),
in an own harness on this run's ``6_1_eco.odb`` with one
``sg13g2_dlygate4sd2_1`` at lane 0 ``product_is[9]`` and the flow's
legalization code (1 to 2 threads, no routing). Logic cells alone: one cell
freed; registers too: five freed. In both the delay cell landed 46.5 um from
the register, as with nothing freed, so the legalizer does not move those
cells aside for it. A flow change with this step for cells over 60 um
was started through ``make signoff`` and stopped in its first ECO round
after this result; it is not kept.

Trial P8 then ran the placement stage from this run's ``3_2_stitch.odb``
(8 threads, 265 s) with a second timing-driven global placement between
``repair_design`` and the first legalization, so that the placer would spread
the repair buffers. It ran 304 iterations to its overflow of 0.1; the
legalization that followed moved cells 12.2 um on
average and up to 236.3 um (runs/016: 11.5 and 269 um), 48 tiles of 40 by 40
um were over 90 % used (this run's ``3_place``: 46, an own odb script), and
setup at the stage's end read -0.24 ns on the placement estimate (this run:
+0.08 ns). Not kept: the crowding does not come from where the repair
buffers sit.

Cause of the crowding
---------------------

Cell positions of this run's ``3_2_stitch`` and ``3_place`` databases were
compared (own odb scripts, one thread). After global placement 5,690 cells,
100,618 um2, lay in the twelve 50 % partial blockages that the floorplan puts
in the channel segments beside the macros (22 % of their area). After the
placement stage none did: the legalizer treats a partial blockage as a full
one and moved every one of those cells out, 78 um at the median and 231 um
at most, against 1.9 um at the median for the other cells. They landed in
the rows beside the segments: the eight tiles that grew most, all at the
segments' edges in the centre channel (x 1000 to 1280 um, y 1120 and 1280
um), went from 506 to 844 um2 of cells to 1,419 to 1,724 um2. Lane 0's
rotator lies at y 1280 to 1320 um, just below such a segment. Number of
40 by 40 um tiles whose rows the cells fill beyond each share:

.. list-table::
   :header-rows: 1

   * - database
     - over 60 %
     - over 70 %
     - over 80 %
     - over 90 %
   * - ``3_1_global``
     - 88
     - 2
     - 0
     - 0
   * - ``3_2_stitch``
     - 106
     - 8
     - 2
     - 2
   * - ``3_place``
     - 293
     - 142
     - 90
     - 46
   * - ``4_cts``
     - 382
     - 184
     - 111
     - 60
   * - ``5_1_grt``
     - 409
     - 201
     - 120
     - 65
   * - ``final``
     - 430
     - 216
     - 127
     - 67

Two trials followed, with the flow of the working tree outside the
repository's build (7 threads each):

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
   * - P9: the placement stage drops the partial blockages before its first
       legalization; placement, tree, shift hold and global route from this
       run's ``3_2_stitch.odb`` (161, 461, 38, 442 s)
     - first legalization 2.4 um on average (this run: 11.5 um), tiles over
       70 % and 90 %: 19 and 3 (142 and 46); setup at the stage's end +0.08
       ns (the same). After global route: no overflow, wire length 5.04 m
       against 5.34 m, setup -0.791 ns (TNS -11.7 ns) against -0.753 ns
       (TNS -4.6 ns) on the global-route estimate, hold 0.025 ns against
       0.019 ns
   * - P10: the blockages made full for global placement (from this run's
       ``2_pdn.odb``); stopped after the placement stage
     - the placer raised its density target (GPL-0302); first legalization
       2.9 um on average, tiles over 70 % and 90 %: 83 and 3; setup -0.28 ns
       at the stage's end

P9 is taken into the flow (flow/place.tcl, after this run). Its lower TNS after global route is
that stage's estimate before the ECO, which now has room to work.

A clean ``make signoff`` of 27bd038 (fresh clone, empty ``build/`` and
HOME, ``THREADS=14``) was then started. By the end of this session it had
finished the three ECO rounds (557, 607 and 402 s), the finish and GDS, and
sign-off had reported its first checks; DRC, LVS, power, IR, gate-level
simulation, mutants and the project scripts had not reported when the
session ended, and the run was stopped with it. So far it gives, against
this run:

.. list-table::
   :header-rows: 1

   * - figure
     - runs/017
     - 27bd038, partial
   * - first legalization, average
     - 11.5 um
     - 2.4 um
   * - setup at global route (estimate)
     - -0.753 ns
     - -0.791 ns
   * - detailed routing
     - 2,461 s, 0 markers
     - 1,049 s, 0 markers
   * - setup on the routed extraction, before the ECO
     - -0.68 ns
     - -0.33 ns
   * - sign-off: setup, aged slow
     - +0.0186 ns
     - -0.0945 ns on 2 endpoints (lane 4 ``rot_q[4]`` to
       ``u_loop.error_value[12]``)
   * - sign-off: readout output setup
     - met
     - -0.0384 ns on 3 of 77 (``rd_rsp_data[22]`` the worst)
   * - sign-off: clock slew at typical
     - 304.55 ps at 4 pins
     - within 150 ps (the clocks check failed only on its pending row,
       which had nothing left under it)
   * - sign-off: slew, capacitance, fanout
     - met
     - met

So room in the lanes took the clock slew miss away, and two setup paths into
the carrier loop and three readout outputs now miss by up to 0.095 ns. The
next run repeats it in full and is recorded as runs/018.

Not checked here: P9 through detailed routing, the ECO and sign-off, and
the trunk fixes listed in runs/016.

Next
----

Setup and data slews close on the routed ECO now; what is left is room. The
lane 0 rotator's rows were full after the placement stage, so the ECO's
cells landed 90 to 112 um from the registers they serve. The cause is the
legalizer's eviction of the channel blockages' cells (above); the next run
is a clean ``make signoff`` with P9 in the flow. The trunk wire also has to
stay on its layers through the ECO rounds.
