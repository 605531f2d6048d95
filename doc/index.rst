.. ======================================================================
.. index.rst : documents of the exchange analytics engine
.. ======================================================================

==========================
Exchange Analytics Engine
==========================

``exchange_analytics`` measures Fibre Channel exchange latency for one group
of four 32GFC F_Ports of the switch ASIC, in ASAP7 at 873 MHz. Its documents
are listed below.

=======================  ==============================================================
Document                 Contents
=======================  ==============================================================
``interface.rst``        ports, event word, register map and every visible rule
``specification.rst``    design, pipeline, memories, floorplan, clocking, power grid,
                         timing budgets, test and verification
``integration.rst``      hand-off views, pins, port budgets, clock insertion delay,
                         resets, BIST, scan, bumps, straps and IR drop for the chip
                         team
``models.rst``           Murphi models of the ordering and replay rules, findings, limits
``design_review.rst``    review findings, their fixes and the runs that test them
=======================  ==============================================================
