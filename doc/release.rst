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

Nothing is open against the sign-off: ``signoff/pending`` is empty. What the block leaves open is listed at the
end of :doc:`integration`: detailed routing peaks at 48.9 GB, so a 48 GB machine needs swap for ``make route``;
CI took 34 minutes against an aim of 20; the four-state reset simulation reads the RTL as Yosys elaborates it,
not ``rtl/`` in Icarus; seven mutant survivors stand with their reasons in :doc:`verification`; the SRAM models
are typical only, so figures that rest on SRAM paths are estimates; and the own-check self-test sees the TT hold
check fail on its damaged copy for a reason other than the one it expects (``runs/r12_clean_signoff.rst``).

Since release 1.0
-----------------

The block is unchanged: ``rtl/``, the flow, the constraints and the sign-off files are those of commit 4fa7306.
A rewrite of three RTL files that lets Icarus compile them was proven equivalent to ``rtl/`` and rebuilt (run r13,
``runs/r13_icarus_rewrite.rst``), but its clock tree missed the own check's limits, so the rewrite stays out of
``rtl/`` and serves only the four-state reset simulation, as a patch applied to a copy. The TT hold check was
seen to fail on damaged parasitics with hold violations (worst -36.6 ps), which its damaged database does not
show. Detailed routing's memory was probed: its first pass grows by 9 to 11 GB a tenth at four or eight threads
alike.

CI's global placement now leaves out the timing-driven passes (``GLOBAL_PLACEMENT=untimed``), and ``.ci/run`` took
950 s on a clean clone of commit a53b31d and 996 s at commit d2dc1d2 as the CI service timed it. ``make place``
and ``make signoff`` still place with timing, so the block and its figures are unchanged.

``DETAIL_ROUTE_GCELLS=2`` routes on gcells twice as wide and tall, which cut detailed routing's peak from 48.9 GB
to 28.5 GB without swap. Run r15 routed release 1.0's global-routed block that way: SIGNOFF PASS grackle_dpd: 29
passed, own checks: 0 of 8 did not pass (``runs/r15_router_memory.rst``). Release 1.0 keeps r12's routing; the
default of the switch leaves the flow's gcell grid as it is.

Run r14, one ``make signoff`` in a fresh checkout of commit 9128427 with an empty build folder, rebuilt the
block of release 1.0: the same final DEF, netlist and parasitics, the same sign-off figures and verdict
(``SIGNOFF PASS grackle_dpd: 28 passed``) and every own check passing (``runs/r14_reproduction.rst``).
