.. ===========================================================================
.. index.rst : table of the flow runs and their records
.. ===========================================================================

====================
Menkar-ZC flow runs
====================

1 Back-end runs
===============

The runs of the stages after placement are listed in the following table,
in the order in which they were made. Slack is in ps, setup at SS and hold at
FF. Clock-tree figures are from placement parasitics and global-route
figures from global-route parasitics. A record of each run that decided
something is named in the last column.

====  ==================  ===================  =======  =========  =======  =========  ===========  =======  ===========================
Run   Database            Stage reached        WNS      TNS        Hold     Overflow   DRC          Area     Record
====  ==================  ===================  =======  =========  =======  =========  ===========  =======  ===========================
B1    4_place.odb         clock tree, stopped  -67.4    -249.6     -304.4   n/a        n/a          n/a      cts_first
B2    4_place.odb         clock tree           +11.5    0          -4.8     n/a        n/a          19,511   cts_first
B3    5_cts.odb           global route, cut    n/a      n/a        n/a      33,652     n/a          19,511   route_ingress_congestion
B4    5_cts.odb           global route         -162.7   -12,057    -150.6   33,509     n/a          19,511   route_ingress_congestion
B5    6_1_grt.odb         detailed route, cut  n/a      n/a        n/a      33,509     48,531 (1)   19,511   route_first
B6    6_1_grt.odb         final views          -162.7   -12,057    -150.6   33,509     not routed   19,511   route_first
B7    4_place.odb (2)     clock tree           +7.7     0          +3.1     n/a        n/a          19,576   cts_hold_buffers
====  ==================  ===================  =======  =========  =======  =========  ===========  =======  ===========================

Area is the standard-cell area in um2 as reported by the placer, without
fill. (1) Violations at 60% of the first detailed-routing pass, when the run
was stopped. (2) The second placement, with the HB delay cells freed for hold
repair, in an experiment folder.

The sign-off checks placement, macros and grid pass on the final database of
B6, which holds 92,789 placed cells in 13,036 um2 beside 6,320 um2 of SRAM,
at 53.3% utilization of the core. No other check was run on it. Runs B1 to
B6 start from the placed database of the first placement (+3.4 ps at SS with
ideal clocks), which has since been placed again.
