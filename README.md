# Grackle-DPD

Grackle-DPD is the subband predistortion adapter of one transmit chain. It captures the transmit reference
and the observation-receiver feedback, splits both into four subbands with a polyphase bank, builds each
subband's Gram matrix and cross-correlation from 20 basis terms on eight multiply-accumulate lanes, and solves
for 80 predistorter coefficients by conjugate gradient. It is one flat level, `grackle_dpd`, in ASAP7 at
983.04 MHz, with nine SRAMs.

![Routed layout](runs/route_layout.png)

The picture is the routed and filled design of run r08 (solver red, lanes green, bank blue, basis orange,
feedback capture purple, link magenta, sequencer yellow-green, reference capture cyan, SRAMs hatched, fill grey).

## Status

The design is **not signed off**. The RTL, its reference model and testbench are complete at full size, and the
flow takes the design from a clean build to a routed GDS with no router violations (run r08). The run gave the
scan and test ports repeater chains, moved the clock gates and lockup latches, brought clk_tx insertion to
345 ps, repairs hold in shift mode after the tree, and keeps the power grid's via stacks on their rails. The
open items of its complete sign-off run and of the project's own checks stand in `signoff/pending` and in the
table below: setup on clk_tx after routing (-40.6 ps), new routing, DRC and LVS failures whose cause is not
found yet (r07's routing was clean), slew on 97 pins, the RTL comparison, whose cause and fix are in run r09
but not yet routed, and the clock lead of three SRAMs. The complete sign-off run of r08 ended SIGNOFF FAIL
with 22 checks passed. The block is about three times its planned cell count,
inside the ceiling that the size check allows.

The RTL is frozen at commit 2832fd0, with the die outline fixed at 266.652 x 213.300 um (56,876.9 um2) in
`flow/freeze_outline.txt`. A later RTL change needs a reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| CG iteration | at most 1,600/8 + 100 = 300 cycles | 280 cycles | bench `workload` |
| lanes | 4 to 12 | 8 | bench `workload` |
| model error against a double-precision solve | -45 dB or better | -51.5 dB | `tests/test_model.py` |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 | r08 sign-off |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed | r08 sign-off |
| cells after synthesis | about 50,000 planned, 150,000 logic cells allowed by the size check | 153,302 (141,408 logic) | r06, r08 |
| outline | 1.25:1 at 53% starting utilization | 266.652 x 213.300 um, 1.2501:1, 53.0% | r06, frozen |
| placed setup WNS, clk_tx | -0.051 ns or better | -0.009 ns (47 endpoints) | r06, r08 |
| placed setup WNS, clk_orx and clk_ctl | -0.051 ns or better; met | +0.002 ns, +0.708 ns | r06, r08 |
| routed setup, clk_tx at SS | met | -0.041 ns (46 endpoints) | r08, flow's extraction |
| hold after routing, fast corner | met | +5.0 ps | r08, flow's extraction |
| insertion delay, skew (clk_tx, clk_orx) | 350 ps, 80 ps | 345 / 74 ps, 206 / 40 ps | r08, `make own-checks` |
| SRAM clock lead at SS | at most 40 ps | up to 54 ps (u_sub_ref, u_vec) | r08, `make own-checks` |
| SLVT share | at most 25% of cells | 3.0% | r08, `make own-checks` |
| hold-fix area | under 10% of standard-cell area | 4.43% (1,023 um2) | r08, `make own-checks` |
| routing, DRC, LVS | clean; no class beyond a stock block's | 12,995 corner-spacing markers, 40,857 of V1.M2.EN.2, 18 shapes missing from the GDS | r08 sign-off |
| static IR drop | 3% per rail | passed | r08 sign-off |
| M7 reservation, supply layers | one M7 track in three free; M8 and M9 supply | met | r08, `make own-checks` |
| RTL comparison (sign-off `rtl`) | passes | 4,541 registers unpaired; passes on the r09 placement | r08, r09 |

## Using it

You need the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the
design off. You also need OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout's Python module, and Python 3 with NumPy, PyYAML and
pytest (`.ci/run` installs the last two where they are missing). Detailed routing needs about 48 GB of
memory at its peak (r07, r08), so give a machine of 48 GB some swap before `make route`.

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks, as `.ci/run` calls them (43 minutes, see below) |
| `make synth`, `make floorplan`, `make place` | the flow to each stage; a stage runs again when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make xcheck` | four-state reset simulation in Icarus |
| `make scanshift` | shift simulation through every scan chain |
| `make cts`, `make grt`, `make route`, `make finish`, `make gds` | the rest of the flow to GDS; the tree stage also repairs hold in shift mode, and the route stage extracts the routed block and checks its wiring |
| `make views` | the hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make own-checks` | the project's own checks on the final database (clock trees, SLVT share, hold-fix area, TT hold, outline, M7 reservation, reset and scan simulations) |
| `make signoff` | rebuilds everything from a clean checkout, then runs `signoff run` and the own checks (several hours) |

`.ci/run` installs PyYAML, NumPy and pytest where they are missing and calls `make test`. While the flow runs
through global placement in the background, the reference model and unit tests,
`signoff run --only lock,design,bench,coverage,mutants` and the four-state reset simulation run on the sources.
The scan stitch runs at the end of global placement, so the floorplan and scan check
(`make check-floorplan PLACEMENT=global`), the same check on a damaged copy, the scan shift simulation and
`signoff run --early` then judge that database. CI fails on a constraint that names nothing (synthesis stage and
`--early`), an unconstrained endpoint (`--early`), an illegal macro (floorplan stage and floorplan check) and an
unconnected supply pin (floorplan stage and floorplan check). One run from an empty build folder at commit
f142b15, with four threads on four cores (`NUM_CORES=4 FLOW_CPUS=8-11`) that other jobs kept busy throughout,
took 43 minutes against the specification's aim of 20. The flow took 35 minutes of it (synthesis 18), the checks
of the sources 37 (mutants 31), and the checks of the placement another 6.

## Documents

The specification is in `doc/`: `plan.rst` (structure, floorplan, clocking, sizes), `interface.rst` (ports,
packets, registers, resets), `numerics.rst` and `solver.rst` (arithmetic), `units.rst`, `accuracy.rst`,
`verification.rst` (testbench runs), `design_review.rst` and `integration.rst`. `runs/` records each flow run.
