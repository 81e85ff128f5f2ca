# Grackle-DPD

Grackle-DPD is the subband predistortion adapter of one transmit chain. It captures the transmit reference
and the observation-receiver feedback, splits both into four subbands with a polyphase bank, builds each
subband's Gram matrix and cross-correlation from 20 basis terms on eight multiply-accumulate lanes, and solves
for 80 predistorter coefficients by conjugate gradient. It is one flat level, `grackle_dpd`, in ASAP7 at
983.04 MHz, with nine SRAMs.

![Placed layout](runs/place_layout.png)

The picture is the placed design of run r06 (solver red, lanes green, bank blue, basis orange, feedback
capture purple, link magenta, sequencer yellow-green, reference capture cyan, SRAMs hatched).

## Status

The design is **not signed off**. The RTL, its reference model and testbench are complete at full size. The
flow places the design within the placed-timing target (run r06: clk_tx setup WNS -9 ps with ideal clocks,
after RTL changes on the paths that sizing could not fix and a setup repair at placement). Clock trees,
routing, GDS and the full sign-off run are being brought up. The block is about three times its planned cell
count, inside the ceiling that the size check allows. What is open stands in `signoff/pending` and in the
table below.

| target | specification | measured | run |
|---|---|---|---|
| CG iteration | at most 1,600/8 + 100 = 300 cycles | 280 cycles | bench `workload` |
| lanes | 4 to 12 | 8 | bench `workload` |
| model error against a double-precision solve | -45 dB or better | -51.5 dB | `tests/test_model.py` |
| bench runs passing | 12 of 12 | 12 of 12 | `signoff --only bench` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.9% and 99.6%; passed | `signoff --only coverage,mutants` |
| cells after synthesis | about 50,000 planned, 150,000 logic cells allowed by the size check | 153,302 (141,408 logic) | r06 |
| outline | 1.25:1 at 53% starting utilization | 266.652 x 213.300 um die, 1.2501:1, 53.0% | r06 |
| placed setup WNS, clk_tx | -0.051 ns or better (5% of the period) | -0.009 ns (47 endpoints) | r06 |
| placed setup WNS, clk_orx and clk_ctl | -0.051 ns or better; met | +0.002 ns, +0.708 ns | r06 |
| hold, skew, insertion, SLVT share, IR drop, DRC, LVS | as the plan lists | not run | |

## Using it

You need the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the
design off. You also need OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout's Python module, and Python 3 with NumPy, PyYAML and
pytest (`.ci/run` installs the last two where they are missing).

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks, as `.ci/run` calls them (about 1.5 hours) |
| `make synth`, `make floorplan`, `make place` | the flow to each stage; a stage runs again when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make xcheck` | four-state reset simulation in Icarus |
| `make scanshift` | shift simulation through every scan chain |

## Documents

The specification is in `doc/`: `plan.rst` (structure, floorplan, clocking, sizes), `interface.rst` (ports,
packets, registers, resets), `numerics.rst` and `solver.rst` (arithmetic), `units.rst`, `accuracy.rst`,
`verification.rst` (testbench runs), `design_review.rst` and `integration.rst`. `runs/` records each flow run.
