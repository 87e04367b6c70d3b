Fifth pass: the corner capacitance and window gates, routed
===========================================================

This run takes the two fixes of runs/009 (wire capacitance per corner in the
flow, window clock gates on the register tree) through routing, the ECO and
sign-off. It ends in SIGNOFF FAIL with setup missed by 1.76 ns, all of it on
the window paths of lane 2. Reading those paths showed that the lanes' windows
and sum trees are not placed in their bands at all, which is the cause to fix
next. Three synthesis and placement experiments judged at global route
follow.

How it was run
--------------

A fresh clone of 6435458 with an empty ``build/`` and ``make signoff
THREADS=6``. The previous session ended while detailed routing was writing
its result; this session started the same command again in the same clone.
Make reran nothing before extraction, since no input changed, and went on
from the routed database. Stage times (s): global placement 1,351, detailed
placement 214, clock trees 664, shift-mode hold 46, global route 851,
extraction 47, ECO 2,388 (one antenna round), finish 131, sign-off 2,516
(DRC).

Sign-off
--------

``SIGNOFF FAIL cir (not signed off): 25 passed; failed: antenna, slack,
record; open: electrical``. The antenna check fails only on the stale pending
row of this commit (no net breaks a rule), and the record check on the
release figures that runs/signoff.csv then held. DRC, LVS, routing,
parasitics, IR, power (141.6 mW), equivalence, gate-level simulation and
clocks pass. Clock-pin slew at the typical corner is now 136.1 ps, inside
the 150 ps limit.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - setup, aged slow
     - -1.7597 ns, 39 of 15,609 endpoints, TNS -17.12 ns
     - lane 2 window registers to the first sum-tree stage (below)
   * - setup, unaged slow
     - -1.1398 ns, 9 endpoints
     - the same paths
   * - readout output setup
     - -0.0337 ns at ``rd_rsp_data[15]``, one endpoint
     - not read further; ``rd_req_ready`` now passes
   * - hold, fast corner
     - -0.0229 ns, 8 endpoints, both modes: ``g_lane[5].u_lane.write_addr[2]``
       to the scan input of ``g_lane[5].u_lane.s6_addr[2]``
     - the ECO repaired hold to 0.03 ns on its own estimate and read
       +0.013 ns here
   * - slew (electrical, open)
     - 81 pins over 0.6 ns at the aged slow corner, worst 1.298 ns at
       ``place28518/A``
     - nets that the ECO changed; its repair sees new nets without wire
       (EST-0027)

The project scripts pass except two, as before. The trunk report counts
2,320.2 um off Metal4 and Metal5 in 176 nets. The transition report finds 47
data pins over 0.6 ns and 4 clock pins over 0.3 ns, worst 0.758 ns at the
input of the first tree buffer below lane 0's window clock gate, which a
single-drive gate reaches over a long wire.

The carrier loop and the window paths
--------------------------------------

The carrier loop's detector went from -1.19 ns at global route to -0.66 ns
routed, and the ECO closed it. The lane 2 window path went the other way:
-0.93 ns at global route, -2.19 ns routed, and -1.76 ns at sign-off after
the ECO. On the routed path two single-drive XOR cells of the first stage
drive 55 fF each (0.84 and 0.99 ns), and the repair buffers behind them
stand 80 to 150 um away from both driver and load, so the path runs out and
back::

   _44369_  sg13g2_xor2_1   at (1200.0, 1243.6)  drives rebuffer33045 at (1332.0, 1292.8)
   rebuffer33045 -> load_slew32633 at (1253.3, 1315.4) -> rebuffer31541 at (1348.3, 1307.9)
   rebuffer31541 drives _44371_ at (1179.4, 1224.7)

The cause is the placement of the lanes. The lane seeds put each lane's cells
in its band beside its bank, but global placement then draws the windows and
sum trees of the four lanes of a side together, toward the code register
copy that they share. Lane 2's band is x 234 to 1037, y 533 to 745 um; its
window ends up over most of the upper west quadrant:

.. list-table::
   :header-rows: 1

   * - lane 2 unit (``3_place.odb``)
     - cells
     - mean x, y (um)
     - x range
     - y range
   * - window
     - 509
     - 563, 1072
     - 20 to 1310
     - 699 to 1315
   * - sum tree
     - 254
     - 384, 876
     - 22 to 1146
     - 178 to 1281
   * - rotator
     - 140
     - 268, 231
     - 21 to 892
     - 170 to 556

The other lanes show the same spread (lane 0's window spans x 21 to 1253 and
y 756 to 1315), and the paths that fail are those where repair buffers found
no room nearby. The code register reaches the first stage in two cycles, so
its wires can stretch; the lanes' own one-cycle paths cannot.

Experiments at global route
---------------------------

Each is a fresh clone built with ``make global-route`` at four threads. The
baseline is this run's own global route (6435458, -1.189 ns).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - E1
     - the carrier loop alone mapped with the platform's ABC script; shift
       mode skips hold into the crossings' capture registers
     - -1.233 ns, TNS -15.21 ns, hold met. Detector -1.19 to -0.64 ns; the
       FIFO read word, which shift-mode hold repair had given five delay
       cells, no longer misses. Lane 2 window -1.23 ns, lane 5 window
       -0.82 ns, lane 2 rotator -0.55 ns. Kept (bd6a046).
   * - E2
     - E1 with the lane modules also on the platform's script
     - stopped in placement, since the lane paths turned out to be placement
       and not mapping
   * - E3
     - E1 with each lane's cells in an inclusive region over its band
     - global placement diverged (GPL-0305). It counted 229,271 um2 of fixed
       area in every region, whatever its size, and gave each a negative
       utilization. Not kept.
   * - E4
     - E1 with the code register's loads (9,538 pins, buffers between
       included) disconnected during global placement and joined again after
       it, at three threads
     - Each lane's window and sum tree came out compact and apart from the
       other lanes (lane 2 window x 21 to 545, y 190 to 606 um), and no
       window or sum-tree path missed at the clock tree stage. But the centre
       logic moved: the loop's integrator path from ``u_regs.loop_ki`` missed
       by 1.30 ns (TNS -30.1 ns, hold -0.18 ns), the clock tree stage took
       2,316 s, and global route still had overflow after 50 extra
       iterations and again after repair. Stopped there; not kept.

Clock tree stage runs
---------------------

Both start from this run's ``3_place.odb`` and run the clock tree stage
alone on two threads, with placement parasitics.

Typical clock slew. In runs/010 the two pins over 150 ps were registers that
the tree builder leaves on a branch net above the leaf buffers, up to 585 um
from its driver (181.09 ps typical, 227.86 ps slow on sign-off's parasitics).
The tree builder left 15 such registers here. Giving each its own leaf
buffer took the worst typical register clock-pin slew from 242 to 82 ps at
this stage, with setup and hold unchanged (-0.682 ns, -0.047 ns). Kept in
bd6a046, with a report of register clock pins over 0.17 ns at slow, which is
150 ps over the largest typical-to-slow ratio seen (0.86).

Readout outputs. ``rd_req_ready`` is not behind the response clock gate. Its
register sits on the readout branch at 1.16 ns, 0.63 ns before the mean
arrival, so its output misses hold in shift mode (outputs held to 0 ns
there), and shift-mode hold repair puts an ``sg13g2_dlygate4sd3_1`` (0.80 ns
at slow) on its Q net, which also feeds the port. That cell is what missed
setup in runs/010. Tapping the response clock gate from the branch on its
own balances the gated and ungated registers within 0.1 ns, but at branch
targets of 1.5 to 2.0 ns no run kept both output setup and shift-mode output
hold without delay cells at this stage (best ``rd_req_ready`` -0.134 ns at
2.0 ns). Not kept; the shift-mode output hold of the readout port needs a
decision first.

E4 shows that the lanes place well once the code broadcast stops pulling
them together, and that the broadcast wires and the centre logic then need a
plan of their own: a repeater per lane and code bit in the band, or the
register file and loop held in the centre channel. That is the next step.

What was not done
-----------------

The ECO's repair of new nets on a wire estimate, the window gates' long
output wires, the trunk wire off Metal4 and Metal5 and the readout output
miss of -0.034 ns were not worked on in this pass. Nothing here was run
through DRC other than the sign-off run above.
