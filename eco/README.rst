.. ============================================================================
.. README.rst  ECO patches and scripts of earlier layouts
.. ============================================================================

ECO
===

The ECO revision of each level is made by ``flow/repair_routed.tcl`` and
``flow/hold_routed.tcl`` with ``REVISION=eco`` on the base revision's final
database (``make jd_lane-eco-gds``, ``make jd_top-eco-gds``). It changes no
RTL and no test, so no patch is kept here.

The scripts in ``r26/`` are the ECO stage of the layouts up to run r26,
which also split and rebalanced clock-tree nets on the routed database. The
current layouts do not need them, and no build or CI step reads them. They
run with the Makefile and flow of commit b9317d5, from which they are copied
unchanged.
