Release 1.0
===========

Release 1.0 of ``grackle_dpd`` is the block built by run r12: one ``make signoff`` from an empty build folder,
whose sources are those of commit 4fa7306. ``runs/r12_clean_signoff.rst`` records the run, and
``runs/signoff.csv`` holds its sign-off figures.

Verdict
-------

@VERDICT@

What the release holds
----------------------

``make views`` builds, from the final database: the GDS, the abstract (LEF), timing models at SS, TT and FF,
the netlist, the SPEF and the SDC of each mode, and the hold-fix area by clock domain. :doc:`integration` says
how to read them and what they leave out. The views of r12 were read back by ``make views`` as the chip level
reads them, and every read passed.

What is open
------------

@OPEN@
