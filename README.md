# Grackle-DPD

Grackle-DPD is the subband predistortion adapter of one transmit chain. It captures the transmit reference
and the observation-receiver feedback, splits both into four subbands with a polyphase bank, builds each
subband's Gram matrix and cross-correlation from 20 basis terms on eight multiply-accumulate lanes, and solves
for 80 predistorter coefficients by conjugate gradient. It is one flat level, `grackle_dpd`, in ASAP7 at
983.04 MHz, with nine SRAMs.

![Routed layout](runs/route_layout.png)

The picture is the routed and filled design of run r11 (solver red, lanes green, bank blue, basis orange,
feedback capture purple, link magenta, sequencer yellow-green, reference capture cyan, SRAMs hatched, fill grey).

## Status

The design is **not signed off**. The flow takes the design to a routed GDS with no router violations, and the
routed block meets setup and hold at every corner in both modes (run r11). r11 synthesized register arrays
before the flops were named, placed the block timing-driven, and carried a 30 ps setup margin and a 20% slew
and load margin through every repair. The routing, DRC and LVS failures of r08 came from the post-route stage,
which wrote the database after extraction had rebuilt every wire; it now writes first. The complete sign-off run of r11 (both modes, SS, TT and FF)
passed every item of every check. Its verdict was still SIGNOFF FAIL, with 22 checks passed, because six
pending rows (rtl, slack, routing, drc, lvs, electrical) named misses of r08 that r11 no longer has, and a
stale pending row fails its check. Those rows are removed, and no sign-off run has been made since.

r11 is a staged rebuild, not one `make signoff` from a clean checkout: its placement ran with the settings that
commit 09ca466 then committed, and its clock tree was built before the SRAM lead rule of commit a70d469, so the
own `clock_tree` check fails on it (clk_tx 370/95 ps against 350/80 ps, SRAM lead 50.8 ps). The lane-select
copies in the MAC array that r08's worst path asked for are on branch `lane-select-copies` (bench, gate-level
simulation and equivalence passed on its synthesized netlist) and are not in r11, whose routed setup met
without them. Open items stand in `signoff/pending`.

The RTL is frozen at commit 2832fd0, with the die outline fixed at 266.652 x 213.300 um (56,876.9 um2) in
`flow/freeze_outline.txt` and in the locked limits. A later RTL change needs a reason from a report, a review or
a failing test.

| target | specification | measured | run |
|---|---|---|---|
| CG iteration | at most 1,600/8 + 100 = 300 cycles | 280 cycles | r11 sign-off, bench `workload` |
| lanes | 4 to 12 | 8 | r11 sign-off, bench `workload` |
| model error against a double-precision solve | -45 dB or better | -51.5 dB | `tests/test_model.py` |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 | r11 sign-off |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed, 29 of 30 and 14 of 20 | r11 sign-off |
| cells after synthesis | about 50,000 planned, 150,000 logic cells allowed by the size check | 153,018 (141,129 logic at f142b15) | r11, CI measurement |
| outline | 266.652 x 213.300 um, frozen | unchanged | r11, `make own-checks` |
| placed setup WNS, clk_tx at SS | -0.051 ns or better | +22.4 ps | r11 placement |
| routed setup, every clock at SS | met | +21.4 ps | r11, flow's extraction; sign-off `slack` passed |
| hold after routing, fast corner | met | +3.3 ps | r11, flow's extraction; sign-off `slack` passed |
| TT hold, func and shift | met | +7.8 ps, +2.8 ps | r11, `make own-checks` |
| slew, capacitance, fanout | Liberty and SDC limits | met | r11 sign-off `electrical` |
| insertion delay, skew (clk_tx, clk_orx) | 350 ps, 80 ps | 370 / 95 ps, 212 / 35 ps | r11, `make own-checks` |
| SRAM clock lead at SS | at most 40 ps | 50.8 ps (u_raw_fb) | r11, `make own-checks` |
| SLVT share | at most 25% of cells | 3.5% | r11, `make own-checks` |
| hold-fix area | under 10% of standard-cell area | 4.53% (1,020 um2) | r11, `make own-checks` |
| routing, DRC, LVS | clean; no class beyond a stock block's | passed (no marker beyond a stock block's classes) | r11 sign-off |
| static IR drop | 3% per rail | passed | r11 sign-off |
| M7 reservation, supply layers | one M7 track in three free; M8 and M9 supply | met | r11, `make own-checks` |
| RTL comparison (sign-off `rtl`) | passes | passed; 6 of 63,512 points rest on random cycles | r11 sign-off |
| detailed-route memory | fits the machine | 48.5 GB peak at 8 threads, the same as at 12 | r11 |

## Using it

You need the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the
design off. You also need OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout's Python module, and Python 3 with NumPy, PyYAML and
pytest (`.ci/run` installs the last two where they are missing). Detailed routing needs about 48 GB of
memory at its peak (r07, r08, r11, at eight or twelve threads alike), so give a machine of 48 GB some swap before `make route`.

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks, as `.ci/run` calls them (34 minutes at commit 08c125e, see below) |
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
unconnected supply pin (floorplan stage and floorplan check). `.ci/run` on a clean checkout of commit 08c125e,
with timing-driven global placement, took 2,057 s (34 minutes) against the specification's aim of 20 minutes, as
the continuous-integration service timed it. An earlier run with four threads on four busy cores, at commit
f142b15 before placement became timing driven, took 43 minutes: the flow 35 (synthesis 18), the checks of the
sources 37 (mutants 31) in parallel with it, and the checks of the placement another 6. Synthesis alone is most
of the flow's share, so the aim is not met while CI synthesizes the whole block.

## Documents

The specification is in `doc/`: `plan.rst` (structure, floorplan, clocking, sizes), `interface.rst` (ports,
packets, registers, resets), `numerics.rst` and `solver.rst` (arithmetic), `units.rst`, `accuracy.rst`,
`verification.rst` (testbench runs), `design_review.rst` and `integration.rst`. `runs/` records each flow run.
