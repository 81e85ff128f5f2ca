Detailed-routing memory
=======================

Detailed routing peaked at 48.9 GB in r12 and 47.8 GB in r14 on a machine of 48 GB, so ``make signoff`` needed
swap. The probes of the r13 record showed the first pass growing alike at four and eight threads, with or without
the M7 reservation obstructions and with another allocator. Run r15 looked for the size that the memory does
follow, and routed the signed-off block again with it.

Probes of the first pass
------------------------

Each probe ran the router's first pass on a copy of r12's ``5_1_grt.odb`` at eight threads on cores 0 to 7,
alone on the machine, with ``scripts/drt_memory_probe.tcl`` (``PROBE_STEP`` for the single-step runs). The figures
are the router's own (``memory =``) in GB at each tenth of the pass, and the violations that it reports there.

The router cuts the die into workers of a fixed number of gcells (the global router's grid: 467 x 374 gcells of
0.57 um here) and runs them in four interleaved sets. Its single-step mode (``detailed_route -single_step_dr``
and ``drt::step_dr``) takes the worker size as its first argument; the other eight arguments of those probes
were ``0,3,8,0,0,0.95,1,1`` (offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker decay,
rip-up of all nets, follow the guides), which are not necessarily the router's own first iteration, since it
does not print those.

==========================================  =====  =====  =====  =====  =====  ===========  ==========
first pass                                  10%    20%    30%    40%    100%   violations   time
==========================================  =====  =====  =====  =====  =====  ===========  ==========
r12's flow, the router's own first pass     15.3   31.1   35.2   35.3   46.2   23,932       22 min 49 s
single step, workers of 3 gcells            28.5   33.2   32.4   36.0   (stopped at 40%)
single step, workers of 14 gcells           9.3    16.8   18.6   18.7   20.9   57,395       24 min 43 s
the router's own first pass, gcells of      8.7    16.5   18.5   18.6   (stopped at 40%)
1.14 um (``DETAIL_ROUTE_GCELLS=2``)
==========================================  =====  =====  =====  =====  =====  ===========  ==========

The first pass with workers of 14 gcells peaked at 23.7 GB (``DRT-0267``; 24.3 GB resident by ``time -v``),
against r12's 47.6 GB, in the same time. Workers of 3 gcells took more memory at each tenth than r12's workers
of 7. The memory that the router holds therefore grows with the number of workers, not with the area that they
cover or the thread count; most of it is taken in the first of the four sets and is not given back. The router's
source was not read, so this rests on the figures alone. The larger violation
count of the 14-gcell probe may come from its other arguments, which were guesses.

The single-step mode would need the router's whole schedule of passes written out by hand, and that schedule is
not printed. Coarser gcells give the same workers to the router's own schedule: a worker of 7 gcells of 1.14 um
covers what one of 14 gcells of 0.57 um covers. The gcell grid of the database is set by global routing, and the
route guides are rectangles, so detailed routing can take a coarser grid than global routing made. The probe with
gcells of 1.14 um held 18.6 GB at 40% of the pass against r12's 35.3 GB, with fewer violations at 30% (5,247
against 6,570).

Flow change
-----------

``flow/route_gcells.tcl`` runs before detailed routing (the stage's pre hook). With ``DETAIL_ROUTE_GCELLS=N`` it
makes the gcells N times wider and taller; ``flow/route_gcells_restore.tcl`` (the post hook) puts the global
router's grid back before the database is written, so every later stage sees the grid that it saw before. The
default, 1, leaves the grid untouched, and the flow is then the one that r12 ran. The setting is part of the
route stage's stamp. The hook refused ``x`` and ``0`` and set and restored the grid for ``2`` on a copy of r12's
database::

   hooktest x: refused: route_gcells: DETAIL_ROUTE_GCELLS must be a whole number of 1 or more, not 'x'
   hooktest 0: refused: route_gcells: DETAIL_ROUTE_GCELLS must be a whole number of 1 or more, not '0'
   route_gcells: gcell grid for detailed routing 233 x 187 of 1140 x 1140 dbu (global routing 467 x 374 of 570 x 570)
   hooktest 2: grid now 0 233 1140 / 0 187 1140
   route_gcells: gcell grid of global routing restored, 467 x 374 of 570 x 570 dbu
   hooktest 2: grid after restore 0 467 570 / 0 374 570

Run r15
-------

Run r15 routed the signed-off block again with ``DETAIL_ROUTE_GCELLS=2`` at commit 239aa22, eight flow
threads on cores 0 to 7. It started from a copy of r14's build folder, whose stages through global routing hold
r12's results (r14's record), so the route stage and every stage after it ran and nothing before them. Memory was
sampled every 30 s for the whole machine.

==================================  =========================  =========================
detailed routing                    r12 (global router's grid)  r15 (``DETAIL_ROUTE_GCELLS=2``)
==================================  =========================  =========================
first pass: violations, time        23,932, 22 min 49 s        27,025, 27 min 53 s
second pass                         3,415, 24 min 29 s         4,778, 20 min 40 s
third pass                          2,309, 11 min 49 s         4,006, 19 min 44 s
fourth pass                         41, 4 min 47 s             58, 8 min 32 s
end                                 0 violations               0 violations
router time                         1 h 5 min 7 s              1 h 18 min 18 s
router's peak (``DRT-0267``)        47.7 GB                    27.9 GB
stage's peak resident memory        48.9 GB                    28.5 GB
most memory in use on the machine   (swap up to 1.7 GB)        28.5 GB, no swap
wire length, vias                   981,093 um, 1,650,103      978,073 um, 1,608,122
==================================  =========================  =========================

The router's lines::

   [INFO DRT-0267] cpu time = 09:42:51, elapsed time = 01:18:18, memory = 22349.73 (MB), peak = 27859.43 (MB)
   route_gcells: gcell grid of global routing restored, 467 x 374 of 570 x 570 dbu

The post-route stage's extraction then gave::

   route repair: extracted, slow: setup 25.7 ps (total 0.0 ps), hold 24.7 ps
   route repair: extracted, fast: setup 305.5 ps (total 0.0 ps), hold 8.6 ps
   route repair: extracted, 0 setup and 0 hold endpoints failing

against r12's +30.5 ps setup at SS and +8.7 ps hold at FF.

Then ``make gds views`` and, on that build, ``signoff run signoff/grackle_dpd.toml -j 12`` with its own output
folder and without ``--record`` (``runs/signoff.csv`` keeps r12's figures), and ``make own-checks``. The views
read back as the chip level reads them (worst setup 25.7 ps and hold 24.7 ps at SS in the functional netlist
check). The sign-off run ended::

   figures: bench_cg_iteration_cycles=280 bench_lanes=8 synth_cells=1.5301e+05 die_area_um2=56877 core_area_um2=54822 cell_area_um2=22556 wire_length_um=9.7807e+05 power_mw=95.193 period_ns=1.0172 setup_slack_ns=0.025714 hold_slack_ns=0.001119 timed_endpoints=83692 exceptions=17 excepted_endpoints=2297 max_delays_ns=1 cg_iteration_over_bound_cycles=-20
   SIGNOFF PASS grackle_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``routing`` (the router's checker run afresh), ``drc`` and ``lvs`` passing. Against r12: setup +25.7 ps
(r12 +30.5 ps), hold +1.1 ps in shift mode at FF (r12 +1.8 ps), wire length 978,073 um (r12 981,093 um), power
95.193 mW (95.192 mW); cells, area and the clock trees are r12's, since nothing before routing ran again. The
worst hold in shift mode is ``scan_in[6]`` to a scan input in the MAC array (``hold/shift/FF``), and in functional
mode +8.6 ps at FF. The ``record`` item passed here, where r12's run, which wrote the figures with ``--record``,
lists it as not applicable. The own checks::

   PASS clock_tree: clk_tx 336/61, clk_orx 215/39, clk_ctl 164/23, SRAM lead 19 ps (insertion/skew limits 350.0/80.0, lead 40.0)
   PASS slvt_share: SLVT 3.5% of cells (5888 of 166672), limit 25%
   PASS hold_fix_area: hold-fix cells 1059.5 um2, 4.70% of 22556.0 um2 standard-cell area, limit 10%
   PASS tt_hold: func worst hold slack +17.3 ps, total 0.0 ps, 0 violating endpoints; shift worst hold slack +9.8 ps, total 0.0 ps, 0 violating endpoints
   PASS outline: die 266.652 x 213.300 um, aspect and RTL freeze outline met
   PASS routing_layers: kept M7 tracks free and obstructed, nothing above M7 but supply, grid complete
   PASS reset_xcheck (odb)
   PASS scan_shift
   own checks: 0 of 8 did not pass

The run took 2 h 49 min (10,163 s): 1 h 53 min for the flow from detailed routing to the views, 46 min for the
sign-off run and 9 min for the own checks. The machine never used more than 28.5 GB and never touched swap
(``free`` every 30 s).

Outcome
-------

With ``DETAIL_ROUTE_GCELLS=2`` detailed routing peaks at 28.5 GB at the pinned eight threads, under the aim of
40 GB, takes 13 minutes more than r12's, and gives a block that signs off with every own check passing. The
switch stays off by default: release 1.0, ``runs/signoff.csv`` and the README's table keep r12's routing, and no
clean ``make signoff`` from an empty build folder was run with the switch on. Not run on r15: ``--release`` and
the own-check self-test.
