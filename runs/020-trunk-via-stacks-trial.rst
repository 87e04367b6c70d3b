Trial: clock trunks routed again with via stacks to their pins
==============================================================

runs/019's trunk report found 1,265.5 um of trunk wire off Metal4 and Metal5
in 146 nets: 775.0 um pin escapes, 344.1 um local connections (two pins of a
trunk net joined below Metal4) and 146.3 um jogs. These trials reroute the
trunk nets on runs/019's routed database after the port hold stage
(``6_4_ports.odb``, layout of 19a6ae0) and ask whether the router can reach
every trunk pin by a via stack from Metal4. None of them reached a clean
routed database, so no trial went on to sign-off, and the flow still
finishes from ``6_4_ports`` (runs/019 stands as the latest sign-off).

Trials
------

All ran under /var/cache on copies of runs/019's build; none changed the
committed flow except T2, which ran the stage committed at c837a2a.

.. list-table::
   :header-rows: 1

   * - trial
     - what was run
     - result
   * - T0
     - all 352 trunk wires taken off and routed again on the usual layers
       (Metal2 up, clock nets Metal4 up), 6 threads, ``detailed_route
       -droute_end_iter 30``
     - 5 min. The same wire to the micron: 131,066.0 um of trunk wire,
       1,265.5 um off layer in 146 nets (trunk report). The wire of none of
       63,855 other nets changed (per-net signature of points, vias and
       layers). The router is deterministic here, so rerouting alone gains
       nothing.
   * - T1
     - as T0 with Metal4 as the lowest routing layer (``set_routing_layers
       -signal Metal4-Metal5``) and ``-via_access_layer Metal1``, so that a
       net can only drop to its pins by vias
     - Run twice, the second time bounded by ``-droute_end_iter 9``; both
       stalled in the tenth pass and were stopped after 50 and 62 minutes.
       Markers after each pass: 1,049, 204, 187, 59, 38, 32, 31, 30, 30. Between the passes' wire totals,
       about 2,950 um left Metal2 and 4,920 um left Metal3 for Metal4 and
       Metal5: signal nets that the router ripped up near the trunk pins
       were routed again on Metal4 and Metal5 as well.
   * - T2
     - the stage flow/trunk_route.tcl at c837a2a, by ``make signoff
       THREADS=8`` in a clone whose build was a copy of runs/019's (no
       earlier stage rebuilt): pass 1 as T1 bounded to five passes, pass 2 on
       the usual layers with ``-droute_end_iter 40``
     - Pass 1: 1,049, 204, 187, 59, 38 markers (the same counts as T1 at 6
       threads), 19 min 40 s. Pass 2: 76, 76, 76, 70, 69 markers in five
       passes of 0.1 to 4.3 minutes; stopped as not converging, about 35
       minutes into the stage.
   * - T3
     - as T2's pass 1, with the 1,116 nets driven by the trunk nets' loads
       (leaf clock nets and the like) also taken off, their guides kept
       aside and the nets held out of pass 1 as special nets, to be routed in
       pass 2 on the usual layers
     - Pass 1: 981, 124, 116, 26, 11 markers in 7 min 32 s. The router then
       crashed (signal 11 in ``updateDbAccessPoints``, writing access points
       for the held nets' pins) before the database was written, so there is
       no trunk report of it.
   * - T4
     - as T3 without holding the 1,116 nets out: their wires taken off and
       routed with the trunk nets in pass 1 (Metal4 lowest), 6 threads
     - 28,556 markers after the first pass (12 min 11 s), shorts and spacing
       on Metal2 to Metal5 and their vias. Stopped there: routing the leaf
       clock nets from Metal4 up is far from clean.

Markers left by the first pass
------------------------------

Net pairs in the marker report of T2's pass 1 (``6_5_trunks_first_drc.rpt``,
38 markers, two for each of 19 pairs; shorts and spacing on Metal3 and
Metal4) and in T3's (11 markers):

.. list-table::
   :header-rows: 1

   * - pair of nets
     - T2 pass 1
     - T3 pass 1
   * - a trunk net and a leaf clock net (for example
       ``clknet_7_27__leaf_core_clk_regs`` and ``clknet_leaf_69_core_clk_regs``)
     - 9
     - 0 (leaf nets held out)
   * - a trunk net and a signal net
     - 4
     - 1
   * - a leaf clock net and a signal net
     - 2
     - 0
   * - two signal nets, at least one of them rerouted by pass 1 (such as
       ``net22747`` and ``net25213``)
     - 4
     - 4
   * - ``VSS`` and a signal net
     - 0
     - 1 (one marker)

Where a trunk net's via stack comes down to a leaf buffer's input, a leaf
clock net's Metal2 and Metal3 wire may lie beside it, and pass 1 may not
route that leaf net there again on those layers. Holding the leaf nets out of pass 1 (T3) took
those markers away; what remains comes from signal nets that pass 1 rips up
and can route again only on Metal4 and Metal5.

Not run, and what would come next
---------------------------------

- No trial reached a database without markers, so there is no trunk report,
  timing or sign-off of a rerouted trunk. The figure that stands is
  runs/019's 1,265.5 um.
- T3's crash comes from the held nets being marked special; holding them
  out another way (their wires and guides taken off and the nets routed
  after pass 1 by an incremental global route) was not tried.
- Keeping pass 1 from rerouting signal nets at all (every signal wire fixed,
  or the signal nets near trunk pins held out as in T3) was not tried.
- The stage's effect on the clock tree's delays and on the signal nets it
  reroutes was not timed.
