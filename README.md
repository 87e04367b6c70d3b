# Lakeside-CIR

Lakeside-CIR is the channel impulse response accumulator of a UWB ranging
radio. It takes sign samples from the AFE deserializer at 998.4 Msample/s,
correlates them in eight lanes against a 127-position ternary preamble code,
removes the carrier offset with a second-order loop, and accumulates two
1016-lag images in eight two-port SRAM banks, one of which the ranging engine
reads while the other accumulates. It is built flat as one level, `cir`, in
IHP SG13G2 at a 137.25 MHz core clock and is signed off on views aged for
AEC-Q100 grade 2.

![Routed layout](doc/images/routed.png)

The picture shows the release build (runs/010): two columns of four SRAMs, each lane's
logic in the band at its macro's pin edge, and the FIFO, control, loop and
readout in the channels. doc/images/placed.png shows the placement alone.

## Status

Release 1.0 is commit 91dad9e, tagged `v1.0`. The block is **not signed
off**: the release run, a clean-checkout `make signoff` of that commit
(runs/010-release-1.0.rst), ends in SIGNOFF FAIL with setup missed by
1.78 ns at the aged slow corner. It is released from that routed database
after three routed attempts (runs/005, runs/007 with runs/008, runs/010),
with the best figure and its cause in signoff/pending and below. The figures
in the table are from runs/010 (commit 91dad9e) unless named.

Since the release, main carries two flow fixes judged at global route only
(runs/009): the flow times each corner at sign-off's wire capacitance (it had
read setup 0.5 ns better than sign-off), and the window clock gates hang on
the register tree (window paths -0.96 to -0.30 ns). The hand-off models use
the corners' scaled SPEFs, and sign-off reads the kit's typical and fast cell
views. None of these has been routed or signed off yet.

| target (specification) | measured | run, commit |
|---|---|---|
| sustained sample rate, `bench_msps` >= 998.4 | 998.4 | signoff, runs/010, 91dad9e |
| 64-lag window while accumulating, `bench_window_cycles` <= 1500 | 712 | signoff, runs/010, 91dad9e |
| coverage, 90 % of lines and branches | passes | signoff, runs/010, 91dad9e |
| mutants | bars met; survivors: `s4_valid` and `s2_ref_load` reset removal (unobservable, see Open) | signoff, runs/010, 91dad9e |
| setup slack, aged slow corner | -1.78 ns, 128 endpoints (open) | signoff, runs/010, 91dad9e |
| readout outputs, no credit for clock latency | setup -0.278 ns at `rd_req_ready` (open); hold met | signoff, runs/010, 91dad9e |
| hold, both modes, all corners | -0.0069 ns at one scan hop, fast corner (open) | signoff, runs/010, 91dad9e |
| clock slew | 181 ps against 150 ps at two pins, typical corner (open) | signoff, runs/010, 91dad9e |
| data slew, capacitance, fanout | 122 slew pins over 0.6 ns, worst 1.695 ns (open) | signoff, runs/010, 91dad9e |
| SRAM input hold | met; SRAM clocks 0.63 ns before the register mean | signoff and clock report, runs/010 |
| static IR drop within 3 % per rail | passes | signoff, runs/010, 91dad9e |
| DRC, LVS, routing, parasitics, antenna | pass (DRC 2,474 s) | signoff, runs/010, 91dad9e |
| scan: 8 chains within 5 %, one lockup at most | 948 to 949 flops, 2 lockups, chains end on flops with a reset | scan report, runs/010 |
| carrier loop within six cycles | 6 (`make loop-cycles`) | runs/010 |
| trunk on Metal4 and Metal5 at double width | 2,581.6 um of 135,344.5 um off layer, 2 loadless leaf nets (open) | trunk report, runs/010 |
| four-state, final netlist | passes, `scan_out` included | fourstate, runs/010 |
| power on the workload | 140.41 mW | signoff, runs/010, 91dad9e |
| hand-off models against flat timing | within 1.1 ps at four corners | handoff-check, runs/010 |

### RTL freeze

The RTL was frozen at commit 6f35f1e. One change has been made since, with a
reason from a review and a run (doc/design_review.rst, R3-1; runs/006): the
33 response registers load through a clock gate enabled by `rd_rsp_ready`
instead of through 33 enables, so that `rd_rsp_ready` reaches one gate
enable. Behaviour at the ports is unchanged and the bench passes. At freeze
the netlist has 44,175 cells (43,453 without buffers) and 1,530,432 um2 of
cell and macro area; the die is 2233.92 x 1489.32 um (3.327 mm2). The
corrected planned size is 44,200 cells (doc/plan.rst, Size).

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
- CI: function checks beside the flow through global placement and stitching,
  floorplan and scan checks there, `signoff run --early`; a dry run of
  `.ci/run` on a fresh clone of 1faf04b with an empty HOME passed in 1,632 s
  (eight threads, beside another run on six).

### Open
- Setup (-1.78 ns, runs/010): lanes 2 and 3 window registers to the first
  sum-tree stage. The window gates' late branch is fixed on main after the
  release (runs/009); the first stage's logic depth (nine two-input
  exclusive-or cells of the kit's one drive strength among sixteen) and the
  carrier loop's error term (-1.20 ns at global route on sign-off's
  capacitance) remain, with the FIFO's read word (-0.80 ns) and lane 5's
  rotator (-0.73 ns) behind them.
- Readout: `rd_req_ready` output setup, because the registers behind the
  response clock gate arrive after the readout branch target.
- Hold: one scan hop between lanes at the fast corner (-0.0069 ns).
- Clock slew at the typical corner on two pins; the flow does not time the
  typical corner.
- Slew: the routed ECO's repair_design leaves an `sg13g2_buf_1` driving a
  net with antenna diodes over about 835 um of wire (1.695 ns); 122 pins
  over 0.6 ns at the aged slow corner. At global route, nets given several
  diodes keep slews of about 1.0 ns behind buf_1 fanout buffers.
- Trunk wire off Metal4 and Metal5 at pin escapes, local connections and
  jogs (2,581.6 um in 196 nets), and two leaf clock buffers left without a
  load (removed at the clock tree stage from c2c73ac on); core_clk skew
  1.39 ns at the aged slow corner.
- Transition report: 77 data pins above 0.6 ns (runs/010).
- runs/signoff.csv: see runs/010 for how its figures were written.
- Mutants `s4_valid` and `s2_ref_load` reset removal survive: each register
  reloads every cycle from a reset register while the clock runs in reset, so
  no legal test shows them.
- Issue: the specification's cell limit is locked at 64,000 against a planned
  32,000; nothing fails under it.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make place` | derives the aged views, synthesizes and places into build/cir/ |
| `make finish gds` | continues through clock trees, routing and fill to build/cir/final.odb, .def, .v, .spef and final.gds |
| `make eco` | repairs slew, setup and hold on the routed database's extracted parasitics |
| `make signoff` | rebuilds everything, runs `signoff run signoff/cir.toml` and then every project script (`make -k`) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-report scan-shift` | traces the eight chains and flushes a pattern through each in `shift` |
| `make trunk-report transition-report clock-report` | trunk wire, transitions, insertion and skew on the final database |
| `make fourstate loop-cycles` | the four-state Icarus run and the loop's six cycles |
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
