# Grackle-DPD

Grackle-DPD is the subband predistortion adapter of one transmit chain. It captures the transmit reference
and the observation-receiver feedback, splits both into four subbands with a polyphase bank, builds each
subband's Gram matrix and cross-correlation from 20 basis terms on eight multiply-accumulate lanes, and solves
for 80 predistorter coefficients by conjugate gradient. It is one flat level, `grackle_dpd`, in ASAP7 at
983.04 MHz, with nine SRAMs.

![Routed layout](runs/r21_route_layout.png)

The picture is the routed and filled design of run r21 (solver red, lanes green, bank blue, basis orange,
feedback capture purple, link magenta, sequencer yellow-green, reference capture cyan, SRAMs hatched, fill grey).

## Status

The current sources are **signed off**: run r21 built commit b7c6351 with `make signoff` from an empty build
folder, and its sign-off run and own checks, run again on that build at commit 2512f41 once the stale rows of
`signoff/pending` were removed, ended `SIGNOFF PASS` with every own check passed (`runs/r21_engine_region.rst`). Release 1.0, the block of run
r12, is still the only release (`doc/release.rst`); no release was made from r21.

Since release 1.0 the RTL changed at the block's ports. `STATUS` changes in one cycle at the end of an
adaptation and a start is refused until then (commit 29b2dcb); an abort executed in the last cycle of the last
solve ends the adaptation with `ABORTED`; the registers that drive output ports take reset copies that assert on
a clock edge, so that a reset between edges cannot send part of a coefficient, and the `clk_ctl` copy follows the
synchronizer's second stage (commit 54425aa). Commit 36ac55a gates `pkt_in_ready` after its register with that
copy, so that the link refuses words from the first `clk_ctl` edge after `rst_ctl_n` asserts, the edge at which
the link's reset takes effect. The bench runs `status_end`, `abort_end` and `ctl_reset_ready` fail on the RTL
before the change that each answers and pass after it.

The flow changed with the RTL. Global placement keeps the lanes and the solver in a region in the north centre
(`flow/place_region.tcl`), because on the netlists of runs r17 to r20 the placer split the lanes and missed setup
at SS by up to 70.6 ps with ideal clocks; r21's placement met it with +12.9 ps. Every shift-mode timing session
holds the clock gates' SE at 0, so that the registers behind them are clocked (`flow/shift_gates.tcl`). Routing
ends with an ECO stage (`flow/route_eco.tcl`): slew repair on the routed parasitics, useful skew where setup
still fails, and hold repair in each mode at each corner in a session of its own, as sign-off times them. In r21
it found no setup to recover and repaired hold at FF (-12.5 ps in the functional mode before it).

The own TT hold check now times the registers behind the clock gates in shift mode and fails on any register
clock pin without both clock edges, and the floorplan check holds the band between the macro rows to the plan's
83 um. `signoff/pending` is empty.

Detailed routing runs on gcells twice as wide and tall as the global router's (`DETAIL_ROUTE_GCELLS=2`, the
default since commit 1650d8c). It peaked at 28.4 GB in r21, against 47.8 to 48.9 GB on the global router's
gcells (r12, r16), which needed swap on a 48 GB machine (`runs/r15_router_memory.rst`).

The four-state reset simulation compiles a rewrite of three RTL files that lets Icarus read them, proven
equivalent to `rtl/` module by module first (`runs/r13_icarus_rewrite.rst`). The rewrite stays out of `rtl/`,
and Icarus forms under `` `ifdef __ICARUS__ `` are refused by the sign-off command's design check
(`rtl/tool_switches`).

The RTL was frozen at commit 2832fd0, with the die outline fixed at 266.652 x 213.300 um (56,876.9 um2) in
`flow/freeze_outline.txt` and in the locked limits. Later RTL changes each answer a failing test or check, named
in their commit messages. Run r14 showed that `make signoff` repeats a build exactly at a fixed thread count
(`runs/r14_reproduction.rst`), and r16 and r17 gave the same figures stage by stage up to detailed routing.

The figures below are those of run r21 unless a row names another run; `runs/README.rst` gives every run.

| target | specification | measured | run |
|---|---|---|---|
| CG iteration | at most 1,600/8 + 100 = 300 cycles | 280 cycles | r21 sign-off, bench `workload` |
| lanes | 4 to 12 | 8 | r21 sign-off, bench `workload` |
| model error against a double-precision solve | -45 dB or better | -51.5 dB | `tests/test_model.py` |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 (bench 18 of 18 items, gatesim 24 of 24) | r21 sign-off |
| bench runs outside the sign-off list | pass | `status_end`, `abort_end`, `ctl_reset_ready` pass | `tb/run.sh` at commit 36ac55a, CI |
| coverage, mutants | 90% lines and branches; 85% of all and 70% of control mutants | 99.9% lines, 99.7% branches; 29 of 30 and 14 of 20 | r21 sign-off |
| cells after synthesis | about 50,000 planned, 150,000 logic cells allowed by the size check | 153,358 (141,527 logic) | r21 sign-off `size` |
| outline | 266.652 x 213.300 um, frozen | unchanged | r21, `make own-checks` |
| placed setup WNS, clk_tx at SS | -0.051 ns or better | +12.9 ps | r21 placement |
| routed setup, every clock at SS | met | +30.1 ps (flow's extraction); +30.1 ps in sign-off | r21; sign-off `slack` |
| hold after routing, fast corner | met | +8.0 ps (flow's extraction); +8.0 ps func and shift in sign-off | r21; sign-off `slack` |
| TT hold, func and shift, every register clocked | met | +15.5 ps, +15.5 ps; a clock and both edges at all 20,497 register clock pins in each mode | r21, `make own-checks` |
| slew, capacitance, fanout | Liberty and SDC limits | met (13 of 13 items; worst slew 318.8 ps at SS against 320) | r21 sign-off `electrical` |
| insertion delay, skew (clk_tx, clk_orx) | 350 ps, 80 ps | 339 / 72 ps, 174 / 30 ps | r21, `make own-checks` |
| SRAM clock lead at SS | at most 40 ps | 33 ps | r21, `make own-checks` |
| SLVT share | at most 25% of cells | 3.5% (5,899 of 166,949) | r21, `make own-checks` |
| hold-fix area | under 10% of standard-cell area | 4.22% (952.3 um2) | r21, `make own-checks` |
| routing, DRC, LVS | clean; no class beyond a stock block's | 0 router violations; sign-off routing, drc and lvs passed, no marker beyond a stock block's classes | r21 flow; r21 sign-off |
| static IR drop | 3% per rail | 1.38% (9.6 mV) | r21 sign-off |
| M7 reservation, supply layers | one M7 track in three free; M8 and M9 supply | met | r21, `make own-checks` |
| RTL comparison (sign-off `rtl`) | passes | passed | r21 sign-off |
| continuous integration time | 20 minutes | 19 min 23 s on a clean clone with an empty HOME, flow threads on seven cores beside a running flow; 17 minutes (996 s) as the CI service timed it at commit d2dc1d2 | `.ci/run` at commit edb4393 |
| detailed-route memory | under 40 GB at the pinned thread count, without swap | 28.4 GB at 8 threads with `DETAIL_ROUTE_GCELLS=2`, no swap used; 48.9 GB on the global router's gcells | r21; r12 |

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
| `make signoff` | rebuilds everything from a clean checkout, then runs `signoff run --record` and the own checks (r12 took 3 h 57 min, 12 min of it paused, and r17 3 h 46 min, with eight flow threads; r21's flow took 3 h 45 min, its ECO 41 min of that, and its sign-off run and own checks 44 min more) |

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
