Fourth pass: corner wire capacitance and the window clock gates
===============================================================

This pass finds why the flow's own timing read the routed design up to
0.5 ns better than sign-off, and why the window registers launched late, and
judges a fix for each at global route on run 007's placement. Nothing here
was detailed-routed; the release run (runs/010) was started before these
fixes were found and does not contain them.

How it was run
--------------

Each run takes run 007's placed database (``3_place.odb``, commit 7e58fbc)
and runs the flow's clock tree, shift-mode hold and global route stages
outside make, on a snapshot of the named scripts, with ``GRT_REPAIR`` on and
the thread count pinned (four or five threads; the baseline ran at ten to
twelve). The baseline is run 007's own stage reports.

The flow's optimism: wire capacitance
-------------------------------------

Sign-off times the slow corners on the extracted capacitance times 1.12 and
the fast corner on 0.88; its parasitics carry the factor in the SPEF unit
line, and its corners note names the nominal extraction rules. The flow
estimated and read nominal RC at every corner.

On runs/008 D (run 007's routed design), the flow's session read setup
-1.1746 ns at the aged slow corner and sign-off's -1.6963 ns. Swapping only
the parasitics between the two sessions gave each the other's figure to
0.1 ps. Stage by stage the 0.52 ns is 0.48 ns of data path (cell delays on
the larger loads), 0.08 ns of later launch clock and 0.04 ns of later capture
clock; Liberty, derates, uncertainty, the mean-arrival reference and the
multi-corner clock latencies were equal. The design has no generated clock,
so the multi-corner latency traps of the tool notes do not apply.

After the ECO the gap was 1.5 ns (flow -0.22, sign-off -1.75 ns on runs/008
C): 1.02 ns of it is the ECO's closing report timing new and split nets with
no parasitics (wire load, EST-0027) and the rest the same capacitance factor.
Re-extracted at nominal RC, C reads -1.238 ns. The ECO's closing figure is
therefore not a stage result; the finish stage re-extracts.

The fast hold figure of ``rd_img_sel`` differed by 5.9 ps: 6.3 ps from
sign-off reading the flow platform's older fast cell views (now the kit's,
commit 35517d2), 2.3 ps from the mean-arrival reference register, and
-2.7 ps from the minimum RC.

Fix (commit d7bcadf): the platform's layer and wire RC are set per corner
with the capacitance scaled, and the ECO and the final report read a copy of
the SPEF per corner with the factor in its unit line. On D's final SPEF the
flow's session then reads -1.6963 ns, sign-off's figure. The hand-off's
models now read the same scaled SPEFs (commit c157624).

The window clock gates
----------------------

The tree builder counts a clock gate as a macro sink: the ``core_clk`` macro
tree had 25 sinks, the 16 SRAM clock pins and 9 gates (run 007's clock tree
log). Each window gate hung on the macro tree behind delay buffers sized for
the SRAMs (lane 2's on ``delaybuf_47_core_clk``), which the SRAM clock
advance keeps because they feed an SRAM, and its own tree then added 1.1 to
1.3 ns. Fix (commit a15285d): the gates are grouped by place (two groups of
four), and each group gets a buffer fed from the latest register-tree net
that brings its registers to the other registers' mean arrival or earlier.
Both groups took the register tree's root net: mean arrival 2.385 to 2.049 ns
and 2.430 to 2.105 ns, against 2.129 ns for the other registers.

The first sum-tree stage's data path stays long: 9 of its 16 cells are
two-input exclusive-or cells, of which the kit has one drive strength, and
repair at global route ends after visiting every failing endpoint (597
iterations in g1). A run without ``-skip_last_gasp`` (g2, from g1's tree)
gave a byte-identical setup report.

Results at global route
-----------------------

Aged slow corner. "Nominal" rows time nominal RC, as sign-off's figures
would read about 0.5 ns worse; the "scaled" rows time sign-off's RC.

.. list-table::
   :header-rows: 1

   * - run
     - scripts
     - RC
     - setup WNS / TNS (ns)
     - hold slow / fast / unaged (ns)
     - worst paths
   * - baseline
     - run 007 (7e58fbc)
     - nominal
     - -0.956 / -15.11
     - -0.021 / -0.061 / -0.020
     - lanes 2 and 3 window paths (six of the worst ten), carrier loop
   * - r1
     - d7bcadf's RC change on 91dad9e
     - scaled
     - -1.271 / -33.90
     - -0.029 / -0.056 / -0.029
     - lanes 2 and 3 window paths to -1.27, carrier loop ``error_value`` to -1.17
   * - g1
     - a15285d's gate change on 91dad9e
     - nominal
     - -0.916 / -7.71
     - 0.033 / -0.023 / 0.031
     - carrier loop ``error_value`` -0.92 (seven of the worst ten), one window path -0.30
   * - r2
     - a15285d (both changes)
     - scaled
     - -1.197 / -22.62
     - 0.074 / -0.091 / 0.070
     - carrier loop ``error_value`` to -1.20; FIFO read word -0.80; lane 5 rotator -0.73; no window path in the worst ten

A clean run of commit 6435458 (both changes, placement included, six
threads) was started after these; at global route it read setup -1.189 ns,
TNS -14.87 ns, with hold met at every corner (0.146 / 0.029 / 0.142 ns). Its
worst paths: the carrier loop's ``error_value`` (-1.19 ns), one lane 2 window
path (-0.93 ns) and the FIFO read word (-0.56 ns). Stage times: global
placement 1,351 s, detailed placement 214 s, clock trees 664 s, shift hold
46 s, global route 851 s. It was still in detailed routing when this record
was last written.

Overflow was zero in every run. Clock tree hold cells: 801 (131 at SRAM
pins) in the baseline, 437 (113) in g1. Stage times: r1 CTS 672 s, shift
hold 67 s, global route 1,089 s (three threads); g1 703, 51 and 953 s (four
threads); r2 739, 45 and 823 s (five threads). r2's gate step: window
registers' mean arrival 2.477 to 2.127 ns and 2.536 to 2.192 ns against
2.204 ns for the other registers; its clock tree stage read -0.547 ns against
r1's -1.069 ns on the same scaled view.

The carrier loop path
---------------------

With the window paths moved, the worst path is the carrier loop: from
``u_peak_select.loop_lane`` through the lane data select, the detector
arithmetic and an adder to ``u_loop.error_value``, 29 cells, -0.92 ns at
global route on nominal RC (g1). The loop's six-cycle limit leaves no
register stage to add; the select is a slowly changing register, which
could carry a multicycle path only with a proof or a bench assertion that it
never changes within two cycles of a use. Not tried.

Open
----

- Neither change has been detailed-routed or signed off. On the scaled view
  the remaining misses at global route (r2) are the carrier loop (-1.20 ns),
  the FIFO's read word from ``read_binary`` (-0.80 ns) and the lane 5
  rotator's products from the last sum-tree stage (-0.73 ns).
- r2's fast hold at global route is -0.091 ns (r1 -0.056 ns); the routed
  ECO's hold repair has to take it.
- Each global-route run keeps slew misses of about 1.0 ns on nets that the
  antenna repair gave several diodes, driven by ``sg13g2_buf_1`` fanout
  buffers (14 pins in r2). repair_design after the diodes does not size
  those drivers up; not found why.
- Lane 4's SRAM ``A_CLK`` is 0.065 ns after the register mean in g1 instead
  of advanced (0.035 ns after in the baseline, as in run 007).
- The gate step adds two wires of about 700 um to the register tree's root
  net, which makes the register tree 0.05 to 0.1 ns later.
- The gate step finds the gates by name (``*u_window.u_clock_gate*``) and
  runs only with the SRAM clock advance on.
