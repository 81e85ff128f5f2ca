Release 1.0
===========

Release 1.0 of ``grackle_dpd`` is the block built by run r12: one ``make signoff`` from an empty build folder,
whose sources are those of commit 4fa7306. ``runs/r12_clean_signoff.rst`` records the run, and
``runs/signoff.csv`` holds its sign-off figures.

Verdict
-------

The sign-off run of ``make signoff`` (``--record``) ended::

   SIGNOFF PASS grackle_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed. ``signoff run signoff/grackle_dpd.toml --release`` on the same build then applied
the release bars, under which nothing may be open, and compared the figures with ``runs/signoff.csv``::

   SIGNOFF PASS grackle_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What the release holds
----------------------

``make views`` builds, from the final database: the GDS, the abstract (LEF), timing models at SS, TT and FF,
the netlist, the SPEF and the SDC of each mode, and the hold-fix area by clock domain. :doc:`integration` says
how to read them and what they leave out. The views of r12 were read back by ``make views`` as the chip level
reads them, and every read passed.

What is open
------------

At release 1.0 nothing was open against the sign-off, and ``signoff/pending`` was empty. What the block left open
then: detailed routing peaks at 48.9 GB, so a 48 GB machine needs swap for ``make route``;
CI took 34 minutes against an aim of 20; the four-state reset simulation reads the RTL as Yosys elaborates it,
not ``rtl/`` in Icarus; seven mutant survivors stand with their reasons in :doc:`verification`; the SRAM models
are typical only, so figures that rest on SRAM paths are estimates; and the own-check self-test sees the TT hold
check fail on its damaged copy for a reason other than the one it expects (``runs/r12_clean_signoff.rst``).

Since release 1.0
-----------------

Nothing after release 1.0 is released. Run r21 (``make signoff`` at commit b7c6351 from an empty build folder,
with the sign-off and own checks run again at commit 2512f41, which only empties ``signoff/pending``) signed off
the current sources, and every own check passed (``runs/r21_engine_region.rst``). ``signoff run --release`` was
not run on it, so it is not a release.

The RTL changed at the block's ports. ``STATUS`` changes in one cycle at the end of an adaptation and a start is
refused until then, an abort executed in the last cycle of the last solve ends the adaptation with ``ABORTED``,
and the registers that drive output ports take reset copies that assert on a clock edge (commits 29b2dcb and
54425aa). ``pkt_in_ready`` is low from the first ``clk_ctl`` edge after ``rst_ctl_n`` asserts (commit 36ac55a).
:doc:`interface` gives the resulting rules.

The flow keeps the lanes and the solver in a region of the north centre during global placement, times every
register behind the clock gates in shift mode, and ends routing with an ECO stage (slew repair, useful skew and
hold repair in each mode at each corner); :doc:`plan` describes each step. Runs r17 to r20 built the changed RTL
without the region and missed setup at SS (``runs/r17_port_resets.rst``, ``runs/r19_route_eco.rst``). The flow's tree
step corrects the built clock tree (commit 16a2a41), and detailed routing runs on gcells twice as wide by
default, which peaked at 28.4 GB in r21.

A rewrite of three RTL files that lets Icarus compile them was proven equivalent to ``rtl/`` and serves only the
four-state reset simulation, as a patch applied to a copy (``runs/r13_icarus_rewrite.rst``). CI's global
placement leaves out the timing-driven passes (``GLOBAL_PLACEMENT=untimed``), while ``make place`` and
``make signoff`` place with timing. Run r14 rebuilt the block of release 1.0 exactly from a fresh checkout
(``runs/r14_reproduction.rst``).
