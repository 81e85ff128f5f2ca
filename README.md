# Grackle-DPD

Grackle-DPD is the subband predistortion adapter of one transmit chain. It captures the transmit reference
and the observation-receiver feedback, splits both into four subbands with a polyphase bank, builds each
subband's Gram matrix and cross-correlation from 20 basis terms on eight multiply-accumulate lanes, and solves
for 80 predistorter coefficients by conjugate gradient. It is one flat level, `grackle_dpd`, in ASAP7 at
983.04 MHz, with nine SRAMs.

![Routed layout](runs/route_layout.png)

The picture is the routed and filled design of run r12 (solver red, lanes green, bank blue, basis orange,
feedback capture purple, link magenta, sequencer yellow-green, reference capture cyan, SRAMs hatched, fill grey).

## Status

The current sources are **not signed off**. Release 1.0 is the block of run r12, built from the RTL before
the changes below; it signed off and stays as it was (`doc/release.rst`).

Commit 29b2dcb changed the RTL at the block's ports. `STATUS` now changes in one cycle at the end of an
adaptation, and a start is refused until then; an abort executed in the last cycle of the last solve ends the
adaptation with `ABORTED`; and the registers that drive output ports take reset copies that assert on a clock
edge, so that a reset between edges cannot send part of a coefficient. The bench runs `status_end` and
`abort_end` and the reset port check (`make reset-ports`) fail on the RTL before that commit and pass after it.
Run r17 built that RTL and failed the sign-off's crossings check: the clk_ctl reset synchronizer's first stage
also fed the new port copy (`runs/r17_port_resets.rst`). Commit 54425aa takes the copy from the second stage,
which releases `pkt_in_ready` and `pkt_out_valid` one `clk_ctl` cycle later.

Run r19, one `make signoff` from an empty build folder at commit b4e91f4, built the current RTL
(`runs/r19_route_eco.rst`). Crossings, bench (18 of 18), gatesim (24 of 24), equivalence and every other check
passed but electrical (four slews at FF on one net, under 1 ps over 320 ps) and slack: setup -98.7 ps at SS, on
the solver's last reduction stage and the lanes' pair sums, which the placement already missed by 70.6 ps with
ideal clocks, and shift-mode hold -5.3 ps at FF. The own clock-tree check read clk_tx 354/88 ps against 350/80.

Since then the flow ends routing with an ECO stage (`flow/route_eco.tcl`, `doc/plan.rst`): registers whose
data arrive late get their clock through inserted buffers where their outputs and D inputs have the time to
spare, and hold is repaired in each mode at each corner in a session of its own, as sign-off times them. Run r20
took r19's routed block through it (commit 065b4d9): setup -88.7 ps at SS on 25 endpoints (r19: 76), every
hold check met, the same slew miss; its sign-off ended `SIGNOFF FAIL` with 26 checks passed and slack and
electrical failed, and the own clock-tree check failed as in r19. `signoff/pending` holds r20's misses.

Detailed routing now runs on gcells twice as wide and tall as the global router's (`DETAIL_ROUTE_GCELLS=2`, the
default since commit 1650d8c). It peaked at 28.5 GB in r15 and r17, against 47.8 to 48.9 GB on the global
router's gcells (r12, r16), which needed swap on a 48 GB machine (`runs/r15_router_memory.rst`).

The four-state reset simulation compiles a rewrite of three RTL files that lets Icarus read them, proven
equivalent to `rtl/` module by module first (`runs/r13_icarus_rewrite.rst`). The rewrite stays out of `rtl/`,
and Icarus forms under `` `ifdef __ICARUS__ `` are refused by the sign-off command's design check
(`rtl/tool_switches`).

The RTL was frozen at commit 2832fd0, with the die outline fixed at 266.652 x 213.300 um (56,876.9 um2) in
`flow/freeze_outline.txt` and in the locked limits. Later RTL changes each answer a failing test or check, named
in their commit messages. Run r14 showed that `make signoff` repeats a build exactly at a fixed thread count
(`runs/r14_reproduction.rst`), and r16 and r17 gave the same figures stage by stage up to detailed routing.

Releases are made from a signed-off build only, so nothing after release 1.0 is released. The figures below are
still those of release 1.0 (run r12); the runs' table in `runs/README.rst` gives r16 to r20 beside them.

| target | specification | measured | run |
|---|---|---|---|
| CG iteration | at most 1,600/8 + 100 = 300 cycles | 280 cycles | r12 sign-off, bench `workload` |
| lanes | 4 to 12 | 8 | r12 sign-off, bench `workload` |
| model error against a double-precision solve | -45 dB or better | -51.5 dB | `tests/test_model.py` |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 (bench 18 of 18 items, gatesim 24 of 24) | r12 sign-off |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.9% lines, 99.7% branches; 29 of 30 and 14 of 20 | r12 sign-off |
| cells after synthesis | about 50,000 planned, 150,000 logic cells allowed by the size check | 153,009 (141,129 logic) | r12 sign-off `size` |
| outline | 266.652 x 213.300 um, frozen | unchanged | r12, `make own-checks` |
| placed setup WNS, clk_tx at SS | -0.051 ns or better | +22.4 ps | r12 placement |
| routed setup, every clock at SS | met | +30.5 ps (flow's extraction); +30.5 ps in sign-off | r12; sign-off `slack` |
| hold after routing, fast corner | met | +8.7 ps (flow's extraction); +8.7 ps func, +1.8 ps shift in sign-off | r12; sign-off `slack` |
| TT hold, func and shift | met | +15.0 ps, +6.4 ps | r12, `make own-checks` |
| slew, capacitance, fanout | Liberty and SDC limits | met (13 of 13 items) | r12 sign-off `electrical` |
| insertion delay, skew (clk_tx, clk_orx) | 350 ps, 80 ps | 336 / 61 ps, 215 / 39 ps | r12, `make own-checks` |
| SRAM clock lead at SS | at most 40 ps | 19.5 ps (u_sub_ref) | r12, `make own-checks` |
| SLVT share | at most 25% of cells | 3.5% (5,888 of 166,672) | r12, `make own-checks` |
| hold-fix area | under 10% of standard-cell area | 4.70% (1,059.5 um2) | r12, `make own-checks` |
| routing, DRC, LVS | clean; no class beyond a stock block's | 0 router violations; sign-off routing, drc and lvs passed, no marker beyond a stock block's classes | r12 flow; r12 sign-off |
| static IR drop | 3% per rail | 1.22% (8.5 mV) | r12 sign-off |
| M7 reservation, supply layers | one M7 track in three free; M8 and M9 supply | met | r12, `make own-checks` |
| RTL comparison (sign-off `rtl`) | passes | passed | r12 sign-off |
| continuous integration time | 20 minutes | 14 min 24 s on a clean clone with an empty HOME; 17 minutes (996 s) as the CI service timed it, global placement without its timing passes; before that 34 minutes (2,057 s) with them | `.ci/run` at commit 9e6e1f2 with eight flow threads; at commits d2dc1d2 and 08c125e |
| detailed-route memory | under 40 GB at the pinned thread count, without swap | 48.9 GB peak at 8 threads on the global router's gcells; 28.5 GB and no swap with `DETAIL_ROUTE_GCELLS=2` | r12; r15 |

## Using it

You need the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the
design off. You also need OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout's Python module, Python 3 with NumPy, PyYAML and
pytest, and `patch` (`.ci/run` installs the last four where they are missing). Detailed routing peaks at about 29 GB
(r15, r17). `DETAIL_ROUTE_GCELLS=1` on every `make` call routes on the global router's gcells as release 1.0 did,
which needs about 49 GB, so give a machine of 48 GB some swap for it.

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks, as `.ci/run` calls them (about 15 minutes, see below) |
| `make synth`, `make floorplan`, `make place` | the flow to each stage; a stage runs again when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make xcheck` | four-state reset simulation in Icarus, of the RTL as Icarus compiles it (with the rewrite in `tests/xcheck/icarus_rewrite.patch`, proven equivalent first) and as Yosys elaborates it |
| `make scanshift` | shift simulation through every scan chain |
| `make reset-ports` | traces each reset pin of the synthesized netlist through asynchronous clears and logic, with `test_mode` and `scan_en` low, and fails where one reaches the D input of a register that drives an output port, unless that register is a stage of the reset's own synchronizer that holds the reset alone |
| `make cts`, `make grt`, `make route`, `make finish`, `make gds` | the rest of the flow to GDS; the tree stage also repairs hold in shift mode, and the route stage extracts the routed block and checks its wiring |
| `make views` | the hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make own-checks` | the project's own checks on the final database (clock trees, SLVT share, hold-fix area, TT hold, outline, M7 reservation, reset and scan simulations) |
| `make signoff` | rebuilds everything from a clean checkout, then runs `signoff run --record` and the own checks (r12 took 3 h 57 min, 12 min of it paused, and r17 3 h 46 min, with eight flow threads) |

`.ci/run` installs PyYAML, NumPy, pytest and `patch` where they are missing and calls `make test`. While the flow runs
through global placement in the background, the reference model and unit tests,
`signoff run --only lock,design,bench,coverage,mutants` and the four-state reset simulation run on the sources.
The scan stitch runs at the end of global placement, so the floorplan and scan check
(`make check-floorplan PLACEMENT=global`), the same check on a damaged copy, the scan shift simulation and
`signoff run --early` then judge that database, and `make reset-ports` judges the synthesized netlist, after the
same check has failed on `tests/cases/reset_ports_async.v` and `reset_ports_data_copy.v` and passed on
`reset_ports_edge.v` and `reset_ports_gated.v`. CI
fails on a constraint that names nothing (synthesis stage and `--early`), an unconstrained endpoint (`--early`),
an illegal macro (floorplan stage and floorplan check) and an unconnected supply pin (floorplan stage and
floorplan check).

CI places with `GLOBAL_PLACEMENT=untimed`, which leaves out the timing-driven passes of global placement, so its
database is not the one that `make place` builds. None of CI's checks of the placement judges timing, and the
passes took 20 of the flow's 27 minutes. On a clean clone of commit a53b31d with an empty HOME, `.ci/run` took 950
s (16 minutes): the flow to global placement 786 s (global placement 237 s, 137 s of it in buffering the
high-fanout nets), the checks of the sources beside it (mutants 335 s), and the checks of the placement another
163 s. The continuous-integration service timed `.ci/run` at commit d2dc1d2, with the untimed placement, at 996 s
(17 minutes). With the timing-driven passes, `.ci/run` at commit 08c125e took 2,057 s (34 minutes) as the service
timed it, and 1,724 s on a clean clone of commit ca123e6.

## Documents

The specification is in `doc/`: `plan.rst` (structure, floorplan, clocking, sizes), `interface.rst` (ports,
packets, registers, resets), `numerics.rst` and `solver.rst` (arithmetic), `units.rst`, `accuracy.rst`,
`verification.rst` (testbench runs), `design_review.rst`, `integration.rst` and `release.rst`. `runs/` records each flow run.
