# Lakeside-CIR

Lakeside-CIR is the channel impulse response accumulator of a UWB ranging
radio. It takes sign samples from the AFE deserializer at 998.4 Msample/s,
correlates them in eight lanes against a 127-position ternary preamble code,
removes the carrier offset with a second-order loop, and accumulates two
1016-lag images in eight two-port SRAM banks, one of which the ranging engine
reads while the other accumulates. It is built flat as one level, `cir`, in
IHP SG13G2 at a 137.25 MHz core clock, laid out and timed on views aged for
AEC-Q100 grade 2.

![Routed layout](doc/images/routed.png)

The picture shows the final database of runs/021 (layout B): two columns of
four SRAMs with the logic between and beside them. Global placement is
seeded with each lane's logic in a band at its macros' pin edges
(flow/lanes.py) and may move it out. doc/images/placed.png shows the
placement alone.

## Status

The block is **not signed off**. runs/021 layout B gives SIGNOFF PASS and
the strict antenna check passes (three gates stand between 200 and 220),
but the trunk report, one of the project scripts, fails: 1,207.7 um of
trunk wire off Metal4 and Metal5 in 132 nets (Open).

Release 1.0 is commit 91dad9e, and that release is not signed off: its
release run, a clean-checkout `make signoff` of that commit
(runs/010-release-1.0.rst), ends in SIGNOFF FAIL with setup missed by
1.78 ns at the aged slow corner. It is released from that routed database
after three routed attempts (runs/005, runs/007 with runs/008, runs/010),
with the best figure of that run and its cause in runs/010.

The latest layout is runs/021 layout B (runs/021-sram-antenna-diodes.rst).
Every input of the eight SRAMs and every gate that an SRAM drives has an
`sg13g2_antennanp` of its own on its net (flow/macro_diodes.tcl; 2,720
placed before global routing), within 40 um at every pin but one (Open).
`make antenna-strict` judges the GDS with a copy of the kit's antenna deck
that counts a layer's metal until diffusion joins the gate's net, so the
SRAMs' own metal and gates count. The routed ECO runs in four rounds, the
last on the port hold stage's extraction with a 0.02 ns setup margin.

Layout B is a fresh clone of 674fda9 whose build was copied from runs/021
layout A (a build of 5be7411's flow) up to the port hold stage (the stages
up to the clock trees come from a fresh build of 44c56b3, whose inputs to
them are the same in content); `make signoff THREADS=8
SIGNOFF_FLAGS=--record` built the fourth round, the finish and the GDS and
ran the sign-off command, and the project scripts ran beside it in a second
clone of 674fda9 with a copy of that build, with no stage rebuilt. Its
verdict is **SIGNOFF PASS** (28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record). Setup is met at every corner in
both modes (worst +0.033 ns, the `rd_img_done` output, at the aged slow
corner; between registers +0.052 ns), hold at every corner with each
input's earliest change from its clock port (+0.0615 ns, at the fast
corner), DRC (862 rules, 3 of 3 items), LVS, IR (0.157 %) and power
(128.84 mW) pass. The lock is not compared in the clone, which has no
locked limits beside it; `signoff run signoff/cir.toml --only lock` in the
working checkout passed (2 of 2).
Of the project scripts, only the trunk report fails, which stays open under
its own pending row.

runs/020 (trial, runs/020-trunk-via-stacks-trial.rst) rerouted the trunk
nets on runs/019's routed database and reached no database without routing
markers; the trial stage flow/trunk_route.tcl stays outside the flow.

The figures in the table are from runs/021 layout B (layout, sign-off and
scripts at 674fda9) unless another run is named.

| target (specification) | measured | run, commit |
|---|---|---|
| sustained sample rate, `bench_msps` >= 998.4 | 998.4 | signoff, runs/021 B, 674fda9 |
| 64-lag window while accumulating, `bench_window_cycles` <= 1500 | 712 | signoff, runs/021 B, 674fda9 |
| coverage, 90 % of lines and branches | 99.4 % (332 of 334) | signoff, runs/021 B, 674fda9 |
| mutants | 29 of 30 and 19 of 20 caught (bars 85 % and 70 %); survivors: `s4_valid` and `s2_ref_load` reset removal (unobservable, see Open) | signoff, runs/021 B, 674fda9 |
| setup slack, every corner, both modes | met: +0.033 ns (`rd_img_done` output, aged slow); between registers +0.052 ns | signoff, runs/021 B, 674fda9 |
| readout inputs, 4.74 ns latest and 0.0 ns earliest from the `core_clk` port | met: the slack and sdc checks pass at every corner (24 of 24 budgets); the worst input path's figure was not read in this run (runs/019: setup +0.176 ns, hold at least +0.388 ns) | signoff, runs/021 B, 674fda9 |
| readout outputs, no credit for clock latency | met: setup +0.033 ns (`rd_img_done`) | signoff, runs/021 B, 674fda9 |
| hold, both modes, all corners, inputs from the clock port | met (+0.0615 ns, fast) | signoff, runs/021 B, 674fda9 |
| data slew, capacitance, fanout | met | signoff, runs/021 B, 674fda9 |
| clock slew and clock skew at port registers | met: slew 122.54 ps at typical (at most 150) | signoff, runs/021 B, 674fda9 |
| clock domain crossings | pass | signoff, runs/021 B, 674fda9 |
| DRC, LVS, routing, parasitics, antenna, IR, power | pass: DRC (862 rules, 4,047 s), LVS, routing, parasitics, antenna, IR (0.157 %), power 128.84 mW on the workload | signoff, runs/021 B, 674fda9 |
| antenna on the layout, SRAMs' own metal and gates counted (strict antenna check, limit 200; up to 220 stands) | pass: no gate over 220; three standard-cell gates on nets that no SRAM touches stand at 200.5, 201.5 and 202.7, the last the delay cell at input port `rd_img_release` (see Open) | antenna-strict, runs/021 B, 674fda9 |
| scan: 8 chains within 5 %, one lockup at most | 948 to 949 flops, 2 lockups, shift run of every chain passes | scan report, runs/021 B |
| carrier loop within six cycles | 6 (`make loop-cycles`) | runs/021 B |
| trunk on Metal4 and Metal5 at double width | 1,207.7 um off layer in 132 nets (open) | trunk report, runs/021 B |
| transitions, data 0.6 ns and clock 0.3 ns | met: data 0.495 ns, clock 0.273 ns at the aged slow corner | transition report, runs/021 B |
| four-state, final netlist | passes on RTL and final netlist | fourstate, runs/021 B |
| sample-side reset in traffic, gates with cell delays | passes at the fast and slow corners (1,419 resets) | reset-assert, runs/021 B |
| read pause (white-box assertion) | passes in all 12 bench runs | bench-white-box, runs/021 B |
| hand-off models against flat timing | every view reads back, within 1.6 ps of flat timing | handoff-check, runs/021 B |

### RTL freeze

The RTL was frozen at commit 6f35f1e. One change has been made since, with a
reason from a review and a run (doc/design_review.rst, R3-1; runs/006): the
33 response registers load through a clock gate enabled by `rd_rsp_ready`
instead of through 33 enables, so that `rd_rsp_ready` reaches one gate
enable. Behaviour at the ports is unchanged and the bench passes. At freeze
the netlist has 44,175 cells (43,453 without buffers) and 1,530,432 um2 of
cell and macro area; the die is 2233.92 x 1489.32 um (3.327 mm2). The
corrected planned size is 44,200 cells (doc/plan.rst, Size).

Function verification then found three RTL faults, mended in 75da5ff and laid
out in runs/018: the read pause was taken before an m = 0 word that starts a
new image, and before a tracked word among the four reads after another one,
and an asynchronously asserted sample-side reset could split the FIFO write
pointer. Each reset is now asserted, as well as released, at the second edge
of its own clock, and the bench, the reference model and the interface follow
the new rules (*Lakeside-CIR interface*, Phase detector and loop filter,
Resets).

### Closed
- Specification, plan, review tables (DR, R2, S and R3 findings) and
  integration notes (doc/).
- Reference model, RTL and the self-checking testbench: bench, coverage,
  mutants and the function checks pass; the bench checks the held register
  access, the outputs after a random-start reset, and that the code never
  changes while the block runs (`make code-hold-fault` shows it stop a bad copy).
- Flow under make from synthesis to GDS, with read data registers anchored at
  their DOUT pins, readout port registers at the east edge, chains ending on
  flops with a reset, SRAM clocks advanced up their branches, a readout clock
  branch, repair at global route after the SDC is read on parasitics, and a
  routed ECO stage with antenna rounds and output hold cells.
- Release run: a clean-checkout `make signoff` of 91dad9e rebuilt every stage
  to GDS in 2 h 25 min and ran sign-off and every project script
  (runs/010). DRC, LVS, routing, parasitics, antenna, IR, power, equivalence
  and gate-level simulation pass there, and readout output hold is met.
- Hand-off views (`make handoff`, `make handoff-check`): GDS, LEF, Liberty at
  four corners, netlist, SPEF, plain SDC, reports; read back on the release
  build within 1.1 ps of flat timing (runs/010). From c157624 on, SPEFs at
  maximum and minimum RC, and each corner's model on its own.
- Carrier loop, FIFO read word and typical clock slew: the loop is mapped
  with the platform's ABC script, shift mode skips hold into the crossings'
  capture registers, and lone clock registers get leaf buffers (bd6a046);
  all three pass in runs/012 and runs/014; in runs/015 the rotated values'
  paths into the loop's detector miss setup again (Open).
- Crossings: scan stitching ends no head segment on a synchronizer's first
  stage (580b391); passes in runs/014 and runs/015.
- Hold, both modes, every corner: the routed ECO runs in rounds, the first
  with the placement estimate for the nets that it makes, the later ones on
  parasitics extracted after the round before (c6e2f4d, a3d658d); met in
  runs/014, runs/015, runs/016 and runs/017.
- Readout outputs: the response clock gate takes the readout branch's root
  net, 0.115 ns earlier at the tree stage (c6e2f4d); output setup and hold are
  met in runs/014 and runs/015.
- Rebuffer chains: setup repair after the tree runs without the resizer's
  rebuffer move (`repair_setup`, 6561e49), which strung up to 50 buffers in
  series; no chain of three formed at any stage of runs/015.
- Routed ECO slews: delay cells and the two weakest buffers are barred from
  its slew repair, nets still over 90 % of the limit get an `sg13g2_buf_8`
  at their driver, and the later rounds judge the nets they changed on the
  placement estimate (1297159, 101ef88, a3d658d); a slew buffer that lands
  more than 15 um from its driver goes back there as an `sg13g2_buf_4`
  (4d9bf3c). No data slew is over the limit in runs/017, against 20 pins up
  to 1.6 ns at runs/014's sign-off and one net at 0.868 ns in runs/016.
- Routed ECO setup: the second and third rounds give each register within
  0.05 ns of failing a later clock before any other repair (useful skew): one
  cell ahead of its clock pin, taken up a ladder of `sg13g2_buf_2` and the
  three delay cells while its outputs keep 0.05 ns (a3d658d, 4d9bf3c). In
  runs/017 it put 38 cells at 38 registers and setup is met (+0.0186 ns),
  against -0.385 ns on 33 endpoints in runs/015. Its cells' clock slew is
  open (below).
- Clock leaf buffers are `sg13g2_buf_8` (`CTS_SINK_BUFFER`): the worst clock
  buffer input on the tree stage's estimate fell from 0.598 to 0.449 ns
  (runs/015 V7).
- CI: function checks beside the flow through global placement and stitching,
  floorplan and scan checks there, `signoff run --early`, and the white-box
  pause run with its fault run.

- Read pause (75da5ff): no pause before the m = 0 word that follows an
  image's last word, none during the four reads after a tracked word, none
  before a word with a gap flag or when STOP ends the image. The bench's loop
  run has segments at the lag 1015/0 wrap (SYMBOLS 1 and 200, LOOP_SLIP
  polled, images against the model) and one at a core clock just fast
  enough for one pause per image; on the RTL before the repair it fails at
  89.3 us on LOOP_SLIP, and `make bench-white-box-fault` fails at 61.1 us.
- Resets at clock edges (75da5ff): each reset port is sampled by its
  synchronizer, so no reset clears a register between edges. `make
  reset-assert` sweeps the fall of `adc_rst_n` across the `adc_clk` period on
  the sample side's gates with cell delays at the fast and slow corners (1,419
  resets, no flop's D inside its window, every word delivered as the
  interface says); with the old synchronizer it fails on `write_binary`, the
  entries' gap flag and the counts.
- Clock slew at typical and every transition: met in runs/018 and runs/019
  (clock slew check of the command, 104.45 ps at typical in runs/019;
  transition report there: data 0.496 ns, clock 0.252 ns),
  after the placement stage stopped legalizing against the channels' partial
  blockages (27bd038).
- Tree stage: `repair_design` crashed (signal 11) in the session that built
  the trees; the repair now runs in a session of its own (fc6e261) and ran
  cleanly in runs/018 and runs/019.
- Readout inputs: their latest change (4.74 ns) and earliest (0.0 ns) both
  count from the `core_clk` edge at the block's port, in constraints/func.sdc
  with no reference pin (9af0a48), so every stage's hold repair and timing
  see them as sign-off does. Met in runs/019 at every corner: setup
  +0.176 ns at the aged slow corner (runs/018: -1.662 ns with the latest
  change from the mean arrival), hold at least +0.388 ns at the fast one;
  the scan inputs' functional setup at least +0.207 ns.
- SRAM antennas (4e7c6d0, 5be7411): each input of the eight SRAMs and each
  gate that an SRAM drives gets an `sg13g2_antennanp` of its own on its net
  before global routing (2,720 in runs/021), and each later stage adds any
  that its repairs left missing (flow/macro_diodes.tcl); the one pin without
  a diode within 40 um is in Open. The strict antenna check (`make
  antenna-strict`, ddb3c83, cbc48a9) judges the GDS with the SRAMs' own
  metal and gates counted and passes on runs/021 B (table). Its fault run
  (three small layouts) is in CI.
- Setup after the ECO rounds: a fourth routed round on the port stage's
  extraction with a 0.02 ns setup margin (674fda9); setup is met at sign-off
  in runs/021 B (table).
- SIGNOFF PASS of the sign-off command on runs/021 B (674fda9; stages up to
  the clock trees from a fresh build of 44c56b3, the rest built in the
  run's own clones, see runs/021). The block is not signed off while the
  trunk report fails (Open).
- CI: dry runs of `.ci/run` on fresh clones with an empty HOME
  (`THREADS=8`): ddb3c83 passed in 2,358 s, cbc48a9 in 2,281 s, 674fda9
  in 2,352 s and ae2643a in 2,237 s. The commits between 674fda9 and
  ae2643a change the run records, runs.csv, the layout picture, the text of
  the trunk report's pending row, this README and a docstring; the later
  ones change this README only.

### Open
- Trunk: 1,207.7 um off Metal4 and Metal5 in 132 nets (runs/021 B: 613.9 um
  pin escapes, 361.2 um local connections, 232.6 um jogs; runs/019: 1,265.5
  um in 146 nets). Read on runs/015: every ECO round reroutes all trunk nets
  whole, an incremental global route put one trunk net's guide on Metal3,
  trunks crowd the Metal4 columns at macro edges, and pin escapes step round
  the grid's via stacks. None of the proposed fixes has been run through
  sign-off (runs/016, section Trunk wire). runs/020 rerouted the trunk nets
  on runs/019's routed database: on the usual layers the router gives the
  same wire to the micron; with Metal4 as the lowest layer, so that it drops
  to the pins only by vias, it stalls at 30 markers, and the trial stage
  flow/trunk_route.tcl (a second pass on the usual layers) stalled at 69.
  Holding the leaf clock nets out of the first pass left 11 markers and then
  crashed the router; routing them in it too gave 28,556 markers. The stage
  is outside the flow. The item stays in signoff/pending.
- Rebuffer chains: setup repair no longer uses the rebuffer move after the
  clock tree (`repair_setup`), and no chain of three formed in runs/015,
  runs/016 or runs/017 (placement, tree and global route stages' counts).
  The placement stage keeps the stock moves, since with repair_setup's set it
  removed a buffer and the tree stage then stopped on a stale pin (ORD-2018);
  removing chains after the fact still breaks the next stage (runs/013).
- The routed ECO's own setup figure is optimistic: its moves make nets that it
  reads without wire. It judges the nets it changed on the placement estimate
  for slew only.
- Readout branch: the clock report of runs/021 B gives the branch's 50
  registers a mean late arrival of 1.458 ns at the aged slow corner, against
  the plan's 1.5 ns, spread from 1.089 to 1.605 ns (runs/019: 1.440 ns). The outputs and inputs meet their
  budgets.
- The ECO's useful skew can take a readout input register (runs/019:
  `u_control.release_seen`, 0.341 ns later), which costs that input's hold;
  sign-off reads the readout inputs' hold at the fast corner as at least
  +0.388 ns in that run.
- The flow's stage summaries after routing, on the placement estimate, read
  setup -0.264 ns and hold -0.152 ns (runs/021 B; runs/019: -0.265 and
  -0.152 ns at readout outputs and `scan_in[7]`), where sign-off on the
  extracted parasitics reads both as met. The port hold stage
  (flow/eco_ports.tcl), which reads the extracted parasitics, added no delay
  cell in runs/019 or runs/021.
- SRAM diodes: in runs/021 the diode of lane 1's SRAM pin `A_DIN[11]` (a
  tie net) was legalized 58.6 um from the pin, beyond the flow's 40 um, and
  every later stage added one more that the legalizer, with the other cells
  held, also placed beyond 40 um: the finish reports 1 of 2,720 pins
  without a diode within 40 um. Each such addition reroutes the 352 trunk
  nets in that stage (the port stage took 914 s for it). The strict check,
  not the distance, judges the layout.
- Input ports carry no diode: the delay cell `hold32241` at input port
  `rd_img_release` stands at 202.7 in the strict antenna check of runs/021 B
  (limit 200; up to 220 stands), counted on the block's wire alone, since
  its driver lies outside the block. The chip's wire to the port adds to it.
- The fourth ECO round's setup margin (0.02 ns) rests on one endpoint in
  one run (runs/021), which sign-off read 0.0035 ns worse than the flow's
  extraction.
- Mutants `s4_valid` and `s2_ref_load` reset removal survive: each register
  reloads every cycle from a reset register while the clock runs in reset, so
  no legal test shows them.
- The white-box pause assertion runs outside sign-off's bench (`make
  bench-white-box`), since the bench that sign-off runs may not reach into the
  design.
- No bench run uses a tracked-lag override of 1016 to 1023; the reference
  model and its unit tests cover it (the winner's lag is lag mod 8).
- The tag `v1.0` is not carried in every checkout of this repository, so
  release 1.0 is named by its commit.
- Issue: the specification's cell limit is locked at 64,000 against a planned
  32,000; nothing fails under it.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; the block is signed off when one `make signoff` gives SIGNOFF PASS
and every project script passes), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make place` | derives the aged views, synthesizes and places into build/cir/ |
| `make finish gds` | continues through clock trees, routing and fill to build/cir/final.odb, .def, .v, .spef and final.gds |
| `make eco` | repairs slew, setup and hold on the routed database in three rounds: on its extracted parasitics and the placement estimate, then twice on the parasitics extracted after the round before, with useful skew first; each round buffers the nets still near the slew limit; then gives each input path still short of hold delay cells at its endpoint where its setup allows (flow/eco_ports.tcl), and repairs once more on that stage's extraction with a 0.02 ns setup margin |
| `make signoff` | rebuilds everything, runs `signoff run signoff/cir.toml` and then every project script (`make -k`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-report scan-shift` | traces the eight chains and flushes a pattern through each in `shift` |
| `make trunk-report transition-report clock-report` | trunk wire, transitions, insertion and skew on the final database |
| `make antenna-strict` | the strict antenna check of build/cir/final.gds: the kit's antenna deck with each metal counted until diffusion joins the gate's net (over half an hour) |
| `make fourstate loop-cycles` | the four-state Icarus run and the loop's six cycles |
| `make reset-assert` | sweeps the fall of `adc_rst_n` on the sample side's gates with cell delays |
| `make bench-white-box` | the bench with the white-box assertion on the read pause |
| `make feed-points` | regenerates signoff/cir.power.toml, the supply feed points |
| `make ci` | the test command: sign-off's function checks, the model's tests and the code-hold fault run, beside the flow through global placement and stitching with the floorplan and scan checks and `signoff run --early` |
| `make handoff handoff-check` | the hand-off views in build/cir/handoff and their readback |
| `signoff run signoff/cir.toml --only bench` | the twelve bench runs |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |

Each project script has a `-fault` target that feeds it a damaged input and
passes only if the script fails on it.

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files, and a stage reruns when the content of its inputs changes.
Run records are in runs/.
