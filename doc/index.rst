.. ==========================================================================
.. index.rst : contents of the MIYAKO-UOC documents
.. ==========================================================================

====================
MIYAKO-UOC documents
====================

MIYAKO-UOC is the micro-op cache of one server core, in ASAP7 at 1.05 GHz.
Its documents are listed below.

====================================  ==================================================
Document                              Contents
====================================  ==================================================
MIYAKO-UOC design specification       design, pipelines, clocks and modes, partition
                                      interface, floorplan, clock tree, power, test,
                                      sizes and margins
MIYAKO-UOC interface specification    ports, registers, ordering rules and resets as
                                      seen from outside
MIYAKO-UOC timing budgets             port, chain and control pin budgets of both
                                      levels
MIYAKO-UOC design review              findings of the plan reviews, fixes and the tests
                                      that cover them
MIYAKO-UOC integration notes          levels, clocks, resets, test modes, scan, TAP,
                                      APB, power, hand-off views, budgets and known
                                      limits for chip integration
====================================  ==================================================
