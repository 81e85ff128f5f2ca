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

The design is **signed off**. Run r12, one `make signoff` from an empty build folder, ended with

    SIGNOFF PASS grackle_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed (`own checks: 0 of 8 did not pass`). `signoff/pending` is empty, and
`runs/signoff.csv` holds the figures of that sign-off run. Release 1.0 is this block: `signoff run --release` on the
same build ended `SIGNOFF PASS grackle_dpd: 29 passed` (`doc/release.rst`).

The flow takes the design to a routed GDS with no router violations, and the routed block meets setup and hold
at every corner in both modes without post-route repair: the repairs before routing carry a 30 ps setup margin
and a 20% slew and load margin, and placement is timing driven. The clock-tree step roots each gated tree at its
clock gate and corrects each SRAM's clock lead by measurement, which brought clk_tx to 336 ps of insertion
against 350 ps. What stays open is listed at the end of `doc/integration.rst`.

Detailed routing peaks at 48.9 GB on the global router's gcells, as r12 ran it, so a 48 GB machine needs swap
for it. The router's memory grows with its number of workers, and `DETAIL_ROUTE_GCELLS=2` on each `make` call
routes on gcells twice as wide and tall, with four times fewer workers. Run r15 routed r12's global-routed block
that way with a peak of 28.5 GB and no swap, and its sign-off passed (`SIGNOFF PASS grackle_dpd: 29 passed`, own
checks: 0 of 8 did not pass; `runs/r15_router_memory.rst`). The default stays the routing of r12, whose figures
the table gives.

Run r13 rebuilt the block from a rewrite of three RTL files that lets Icarus compile them, proven equivalent to
`rtl/` module by module. Its placement met as r12's did, but its clock tree missed the own check's limits
(clk_tx 376 ps of insertion and 106 ps of skew against 350 and 80), so `rtl/` stays that of r12 and the rewrite
serves the four-state reset simulation as a patch (`runs/r13_icarus_rewrite.rst`). The tree step met on r12's
placement and not on r13's: it is sensitive to placement. Buffering tree wires of more than 40 ps after the
builder looked like a cure in trials of the builder alone, but in the whole tree stage it took r13's clk_tx
tree only from 376/106 to 369/99 ps, since the SRAM taps then lengthen upper tree nets; the tree step and the
rewrite wait for the next clean rebuild. Icarus forms kept inside `rtl/` under `` `ifdef __ICARUS__ ``, which left the
synthesized database byte-identical to r12's, are refused by the sign-off command's design check
(`rtl/tool_switches`), so they were taken back; the forms that both tools read and that were tried are listed in
the r13 record. The nearest, the seed table as a packed `const` variable, synthesizes to a slightly different
netlist whose clock tree came out 2.2 ps over the insertion limit in a build to the tree step; it was not routed.

The figures below come from run r12, one `make signoff` from an empty build folder whose sources are those of
commit 4fa7306 (its record, `runs/r12_clean_signoff.rst`, says how the run met that commit). Later commits leave
`rtl/`, `flow/`, `constraints/`, `signoff/` and `design.json` as they were at 4fa7306 and change tests, check
scripts and documents, and in the `Makefile` only the switch `GLOBAL_PLACEMENT`, whose default (timed) is the
placement that r12 ran, and the switch `DETAIL_ROUTE_GCELLS` with two hook files in `flow/`, whose default (1)
leaves the gcell grid as it is (the block was not rebuilt at that default after the hooks were added). Run r14,
one `make signoff` in a fresh checkout of commit 9128427 with an empty build folder, rebuilt the same block: the
same final DEF, netlist and parasitics, a GDS that differs only in its dates, `SIGNOFF PASS grackle_dpd: 28
passed`, the same sign-off figures and every own check passing with the same figures
(`runs/r14_reproduction.rst`). The RTL is frozen at commit 2832fd0, with the die outline fixed at 266.652 x
213.300 um (56,876.9 um2) in `flow/freeze_outline.txt` and in the locked limits. A later RTL change needs a reason
from a report, a review or a failing test.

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
| continuous integration time | 20 minutes | 17 minutes (996 s), global placement without its timing passes; before that 34 minutes (2,057 s) with them | `.ci/run` at commit d2dc1d2 and at commit 08c125e, timed by the CI service |
| detailed-route memory | under 40 GB at the pinned thread count, without swap | 48.9 GB peak at 8 threads on the global router's gcells; 28.5 GB and no swap with `DETAIL_ROUTE_GCELLS=2` | r12; r15 |

## Using it

You need the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the
design off. You also need OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout's Python module, Python 3 with NumPy, PyYAML and
pytest, and `patch` (`.ci/run` installs the last four where they are missing). Detailed routing needs about 49 GB
of memory at its peak (r07, r08, r11 and r12, at eight or twelve threads alike), so give a machine of 48 GB some
swap before `make route`, or route with `DETAIL_ROUTE_GCELLS=2` on every `make` call (28.5 GB in r15), which
gives another routing than r12's.

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks, as `.ci/run` calls them (about 17 minutes, see below) |
| `make synth`, `make floorplan`, `make place` | the flow to each stage; a stage runs again when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make xcheck` | four-state reset simulation in Icarus, of the RTL as Icarus compiles it (with the rewrite in `tests/xcheck/icarus_rewrite.patch`, proven equivalent first) and as Yosys elaborates it |
| `make scanshift` | shift simulation through every scan chain |
| `make reset-ports` | traces each reset pin of the synthesized netlist through asynchronous clears and logic, with `test_mode` and `scan_en` low, and fails where one reaches the D input of a register that drives an output port |
| `make cts`, `make grt`, `make route`, `make finish`, `make gds` | the rest of the flow to GDS; the tree stage also repairs hold in shift mode, and the route stage extracts the routed block and checks its wiring |
| `make views` | the hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make own-checks` | the project's own checks on the final database (clock trees, SLVT share, hold-fix area, TT hold, outline, M7 reservation, reset and scan simulations) |
| `make signoff` | rebuilds everything from a clean checkout, then runs `signoff run --record` and the own checks (r12 took 3 h 57 min, 12 min of it paused, with eight flow threads) |

`.ci/run` installs PyYAML, NumPy, pytest and `patch` where they are missing and calls `make test`. While the flow runs
through global placement in the background, the reference model and unit tests,
`signoff run --only lock,design,bench,coverage,mutants` and the four-state reset simulation run on the sources.
The scan stitch runs at the end of global placement, so the floorplan and scan check
(`make check-floorplan PLACEMENT=global`), the same check on a damaged copy, the scan shift simulation and
`signoff run --early` then judge that database, and `make reset-ports` judges the synthesized netlist, after the
same check has failed on `tests/cases/reset_ports_async.v` and passed on `tests/cases/reset_ports_edge.v`. CI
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
