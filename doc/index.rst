.. ===========================================================================
.. index.rst : contents of the Menkar-ZC documents
.. ===========================================================================

==========================
Menkar-ZC documents
==========================

Menkar-ZC is the depth-compression and fast-clear codec of one GPU depth
slice, hardened as one flat ASAP7 block at 1.1 GHz. Its documents are listed
in the following table.

===============================  =============================================
Document                         Content
===============================  =============================================
Menkar-ZC interface              ports, registers, entry format and the
                                 behaviour seen at the boundary
Menkar-ZC specification          pipeline, memories, hazards, floorplan,
                                 timing budgets, clock tree, power grid, scan
                                 and verification
Menkar-ZC design review          faults found in the plan, their fixes and
                                 the runs that cover them
Menkar-ZC integration notes      clocks, resets, link rules, pins, power,
                                 hand-off views and spare cells for the chip
                                 team
Menkar-ZC protocol models        the Murphi models of the L2 link and the
                                 pipe, and what they found
Menkar-ZC verification           testbench runs, coverage, mutants and the
                                 checks of the project's own scripts
Menkar-ZC ECO 1: compression     the two event counters added to the 1.0
statistics                       layout as a functional ECO, its logic, taps,
                                 placement, timing budgets and sign-off
Menkar-ZC power plan             where the workload power goes and the clock
                                 and data gates of release 2.0
===============================  =============================================
