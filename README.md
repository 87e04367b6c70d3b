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

The picture shows the routed design: two columns of four SRAMs, each lane's
logic in the band at its macro's pin edge, and the FIFO, control, loop and
readout in the channels. doc/images/placed.png shows the placement alone.

## Status

The block is **not signed off**, and release 1.0 has not been made. Three
passes have been routed and signed off in part or in full:

- runs/005-first-routed.rst (commit dafff64): the first full `signoff run`,
  SIGNOFF FAIL, setup -3.44 ns.
- runs/007-closing-pass.rst (commit 7e58fbc): a fresh clone through detailed
  routing and extraction; its routed ECO did not converge.
- runs/008-eco-cause.rst (commits 2732bd2 and 3cc2564): the ECO's cause found
  and fixed, and the full `signoff run` on run 007's routed design without
  the ECO (D) and with it (C). These are the current figures. They are
  **not** from a clean-checkout `make signoff`: the stages through extraction
  were run 007's, and make was kept from rebuilding them by setting one hash
  file's date back (stated in the record).

| target (specification) | measured | run, commit |
|---|---|---|
| sustained sample rate, `bench_msps` >= 998.4 | 998.4 | bench in CI, 7e58fbc |
| 64-lag window while accumulating, `bench_window_cycles` <= 1500 | 712 | bench, runs/007 (helper run on cb3e2e2) |
| coverage, 90 % of lines and branches | 100 % of lines, 99.4 % of branches | CI dry run, a9e127a |
| mutants | bars met; survivors: `s4_valid` and `s2_ref_load` reset removal (unobservable, see Open) | signoff, runs/008 |
| setup slack, aged slow corner | -1.70 ns without the ECO, -1.75 ns with it (open) | signoff, runs/008 D and C |
| readout outputs, no credit for clock latency | setup -0.056 ns without the ECO, -0.34 ns with it; `rd_img_sel` hold -0.089 / -0.099 ns (open) | signoff, runs/008 D and C |
| hold, both modes, all corners | -0.001 ns without the ECO (one SRAM input); met with it | signoff, runs/008 D and C |
| SRAM input hold | SRAM clocks 0.55 to 0.79 ns early; 798 delay cells, 131 at SRAM pins | runs/006 and 007 |
| static IR drop within 3 % per rail | passes | signoff, runs/008 |
| scan: 8 chains within 5 %, one lockup at most | 948 to 949 flops, 2 lockups, chains end on flops with a reset | CI dry run, a9e127a |
| carrier loop within six cycles | 6 (`make loop-cycles`) | runs/005 |
| trunk on Metal4 and Metal5 at double width | 1,713.7 um of 134,974 um off layer (open) | trunk report, runs/008 D |
| four-state, final netlist | passes, `scan_out` included | fourstate, runs/008 D |
| routing, LVS, parasitics | pass without the ECO and with the fixed ECO | signoff, runs/008 D and C |
| antenna | none without the ECO; 10 nets after the ECO's rerouting (open) | signoff, runs/008 D and C |
| DRC | passes without the ECO; with it, see runs/008 | signoff, runs/008 D |
| power on the workload | 146.06 mW | runs/005 |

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
  routed ECO stage.
- Hand-off views (`make handoff`, `make handoff-check`): GDS, LEF, Liberty at
  four corners, netlist, SPEF, plain SDC, reports; read back on the runs/005
  database within 1.3 ps of flat timing.
- CI: function checks beside the flow through global placement and stitching,
  floorplan and scan checks there, `signoff run --early`; a dry run on a
  fresh clone passed in 1,428 s at four threads.

### Open
- Setup (-1.70 ns): lanes 2 and 3 window to first sum-tree stage, because
  the window clock gates hang on the macro tree behind delay buffers and
  arrive late; the carrier loop's detector cycle. The ECO's own report read
  -0.22 ns where sign-off read -1.75 ns on the same database; that gap is
  not explained yet.
- Readout: `rd_` output setup, because the registers behind the response
  clock gate arrive after the branch target; `rd_img_sel` output hold, because
  it is driven straight from `u_control.image_sel` on the core tree.
- Slew: 445 data pins over 0.6 ns without the ECO (113 with it).
- The ECO has no antenna round: its rerouting leaves 10 antenna nets.
- The ECO now converges (runs/008): resized cells had stayed locked and
  overlapped their neighbours, and the router patched trunk-rule clock nets
  into opens. Both are fixed in flow/eco.tcl.
- No clean-checkout `make signoff` of the current commit; no release run and
  no `v1.0` tag. The project scripts and hand-off views were not rerun on the
  runs/008 databases except as that record states.
- Trunk wire off Metal4 and Metal5 at pin escapes and local connections
  (1,713.7 um in 157 nets); core_clk skew 1.24 ns at the aged slow corner,
  from the late window-gate branches to the early readout branch (runs/008 D).
- 233 data pins above 0.6 ns in the transition report (runs/008 D).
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
