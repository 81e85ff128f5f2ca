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

Nothing after release 1.0 is released, and the current sources are not signed off. ``signoff/pending`` lists
what the last build of them missed, with its figures.

The RTL changed at the block's ports (commit 29b2dcb). ``STATUS`` changes in one cycle at the end of an
adaptation and a start is refused until then, an abort executed in the last cycle of the last solve ends the
adaptation with ``ABORTED``, and the registers that drive output ports take reset copies that assert on a clock
edge. :doc:`interface` gives the resulting rules. Run r17 found that the clk_ctl port copy sampled the reset
synchronizer's first stage (sign-off's crossings check), mended in commit 54425aa, which releases
``pkt_in_ready`` and ``pkt_out_valid`` one ``clk_ctl`` cycle after the rest of the domain
(``runs/r17_port_resets.rst``).

Run r19 (``make signoff`` at commit b4e91f4) built that RTL: every logic check passed, crossings included, and
the layout missed setup at SS by 98.7 ps, shift-mode hold at FF by 5.3 ps and the fast corner's slew limit on
one net by under 1 ps. The flow now ends routing with an ECO stage (useful skew and hold repair in each mode at
each corner), and run r20 took r19's routed block through it: setup -88.7 ps at SS on 25 endpoints, every hold
check met, the same slew miss (``runs/r19_route_eco.rst``).

The flow's tree step corrects the built clock tree (commit 16a2a41), and detailed routing runs on gcells twice
as wide by default, which peaked at 28.5 GB (runs r15 and r17).

A rewrite of three RTL files that lets Icarus compile them was proven equivalent to ``rtl/`` and serves only the
four-state reset simulation, as a patch applied to a copy (``runs/r13_icarus_rewrite.rst``). CI's global
placement leaves out the timing-driven passes (``GLOBAL_PLACEMENT=untimed``), while ``make place`` and
``make signoff`` place with timing. Run r14 rebuilt the block of release 1.0 exactly from a fresh checkout
(``runs/r14_reproduction.rst``).
