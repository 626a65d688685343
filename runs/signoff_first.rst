.. ===========================================================================
.. signoff_first.rst : first whole sign-off run, on an unrouted final
.. ===========================================================================

================================
Run: first whole sign-off
================================

1 Run
=====

The whole ``signoff run`` was made on the final database of run route_first,
which holds placed cells, the clock tree and the power grid but no signal
wires, because detailed routing had stopped in the ingress column. Its
purpose was to list every remaining failure. The verdict was SIGNOFF FAIL.

2 Findings
==========

Eleven checks passed, among them bench, gatesim, coverage, mutants, size,
placement, macros, grid and goals. The checks that need extracted parasitics
(power, ir, corners, parasitics, clocks, electrical, sdc, constrained,
exceptions, slack) could not run, and routing and lvs found the open nets.

::

  opens fail 94533 of 94573 signal nets open
  run error extraction found no routed net
  outputs fail 32 of 1469 outputs differ from the synthesised netlist: scan_out[0], ...
  constant_output fail 12 constant outputs not listed under [[allow]] what = "constant_output"
  unlisted/func fail 398 crossings with no [[crossing]] entry

Three failures came from the configuration rather than the layout. The scan
chains, added after synthesis, were not declared, so equivalence compared
the shift paths. The register port's constant response bits and its ignored
address and data bits were not listed. The fixed phase of ``axi_clk`` against
``clk`` was not declared, so every path between them was taken as a crossing.

3 Fix
=====

The configuration now declares the inserted scan ports with ``scan_en`` and
``scan_mode`` held at 0, lists the 12 constant outputs and 13 unread inputs
with their reason, and names the two clocks as related. A run of the three
checks alone on the same database then passed.

==========  ==================  ==================
Check       Whole run           After the fix
==========  ==================  ==================
equiv       fail                pass, 6 of 6
structure   fail                pass, 7 of 7
crossings   fail, 398 unlisted  pass, 2 of 2
==========  ==================  ==================

4 Open points
=============

Every other failure waits for a routed layout and is listed in the pending
file of the sign-off configuration. The rtl check, which found 8 SRAM data
inputs and 122 registers of the RTL without a partner, was not run again
after the fix and has not been analysed.
