.. ===========================================================================
.. sram_clocks.rst : SRAM clock pins and paths on the port_modes layout
.. ===========================================================================

===============================================
Run: SRAM clock pins against the register mean
===============================================

1 Run
=====

The clock-tree stage takes the five SRAM clock pins off the tree before it
is built, and then hangs each on a buffer of its own (``clkbuf_sram_0`` to
``clkbuf_sram_4``), a copy of the leaf buffer of the nearest ungated
register. Sign-off holds registers on port paths to the mean clock arrival,
but not the SRAMs. Run sram_clocks measures where each SRAM clock pin lies
against that mean, and the slack of the SRAM paths, on the final database
of run port_modes
(commit 3e4df0f), with the SPEF files that its sign-off extracted (run
signoff_port_modes). It is ``make report-sram-clocks`` at commit 4ee1127,
with ``FLOW_DIR`` and ``SIGNOFF_FULL_OUT`` naming the build and the sign-off
folder of those runs.

Each corner is read in a session of its own, in functional mode. The
register mean is the one from which the SDC counts its port budgets, the
midpoint of the early and late arrival of ``clk`` over its 16,119 register
clock pins, and each SRAM clock pin is measured in the same way. The
script's lines for the SS session::

  Mean clk arrival at 16119 register clock pins: 308.5 ps

    SRAM               master            clk (ps)   offset  setup in setup out
    tag_ram.macro      fakeram_256x64       339.5     31.1     275.7      44.7
    entry_ram_0.macro  fakeram_256x128      362.3     53.9      79.1      46.4
    entry_ram_1.macro  fakeram_256x128      362.6     54.1      79.6      48.7
    entry_ram_2.macro  fakeram_256x128      368.1     59.6     188.6      87.5
    entry_ram_3.macro  fakeram_256x128      367.7     59.2     189.2     112.5

with the worst setup path of the five SRAMs, and from the FF session the
worst hold path::

  tag_ram.macro, setup out
    Startpoint: tag_ram.macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: pipe.u_in_gate.gate_band30w53
    239.8  602.0 ^ tag_ram.macro/rd_out[23] (fakeram_256x64)
    44.7   slack (MET)
  entry_ram_1.macro, hold in
    Startpoint: pipe.out_plane0[27]$_DFF_P_
    Endpoint: entry_ram_1.macro (rising edge-triggered flip-flop clocked by clk)
    13.4  275.6 ^ entry_ram_1.macro/wd_in[33] (fakeram_256x128)
    5.2   slack (MET)

2 Figures
=========

The figures of the five SRAMs are listed in the following table, in ps. An
offset is the SRAM's clock pin arrival less the register mean (191.4 ps at
FF), and a slack is that of the worst path into the SRAM's inputs (in) or
out of its outputs (out). The slack figures rest on the typical-only SRAM
views and are estimates.

===========  ===============  =======  =======  =========  =========  =========  =========
SRAM         Macro            Offset,  Offset,  Setup in,  Setup      Hold in,   Hold out,
                              SS       FF       SS (est.)  out, SS    FF (est.)  FF (est.)
                                                           (est.)
===========  ===============  =======  =======  =========  =========  =========  =========
tag_ram      fakeram_256x64   +31.1    +9.9     +275.7     +44.7      +7.4       +187.6
entry_ram_0  fakeram_256x128  +53.9    +17.7    +79.1      +46.4      +6.8       +245.4
entry_ram_1  fakeram_256x128  +54.1    +17.9    +79.6      +48.7      +5.2       +234.4
entry_ram_2  fakeram_256x128  +59.6    +23.4    +188.6     +87.5      +6.7       +242.6
entry_ram_3  fakeram_256x128  +59.2    +23.1    +189.2     +112.5     +6.2       +231.0
===========  ===============  =======  =======  =========  =========  =========  =========

Every SRAM is clocked after the register mean, by 31 to 60 ps at SS and 10
to 23 ps at FF. The entry SRAMs are the latest clock pins of the tree,
and the 393.1 ps of late latency at SS that ``make report-clocks`` gives is
that of ``entry_ram_2``. The clock
path to ``entry_ram_2`` at SS, from ``report_checks -format
full_clock_expanded`` in a session of the same kind, shows the cause::

  Fanout    Cap   Slew  Delay   Time   Description
       5   12.2   46.8   42.2 1195.4 ^ clkbuf_ungated_27/Y (BUFx4_ASAP7_75t_L)
       1   25.4   49.8   54.4 1249.8 ^ clkbuf_sram_2/Y (BUFx8_ASAP7_75t_L)
                  37.6    2.3 1252.0 ^ entry_ram_2.macro/clk (fakeram_256x128)

against the last two levels above the strip register ``engine.state[2]``::

       1    0.9   12.1   30.8  308.3 ^ clkbuf_ungated_16/Y (BUFx4_ASAP7_75t_L)
      11    7.6   20.4   29.9  338.2 ^ clkbuf_ungated_leaf_18/Y (BUFx8_ASAP7_75t_L)

All four entry SRAM buffers hang on one net (``clknet_ungated_mid_27``), so
its BUFx4 drives five loads in 42.2 ps, and each SRAM buffer drives the
25 fF clock pin of the SRAM view with its wire in 54.4 ps. The two levels
take 96.6 ps against 60.7 ps for a register leaf, about 36 ps more on the
late side.

The late SRAM clock costs hold at the SRAM inputs. At FF every SRAM input
has 7.4 ps of hold or less, against a hold time of 50 ps in the SRAM view,
and the worst of them (``entry_ram_1``, +5.2 ps) is the worst hold path of
the whole block in run signoff_port_modes. At SS the worst path out of an
SRAM runs from the tag read to the enable of the IN stage's clock gate
clone (+44.7 ps), 13.7 ps above the block's worst setup path (+31.0 ps).

The in figures equal the endpoint slacks in sign-off's own timing data of
run signoff_port_modes, at SS for setup and at FF for hold. Of the out
figures, those of ``tag_ram`` and ``entry_ram_0`` equal it too. The others
lie on endpoints whose worst path starts at another SRAM, so sign-off's
data does not show them.

In a session of the same kind at SS, ``report_checks`` found no path from
an input port to an SRAM input, from an SRAM output to an output port, or
from an input port through an SRAM (``No paths found.`` for each), so no
port path of the block crosses an SRAM.

2.1 Layout of run outline_54
----------------------------

``make report-sram-clocks`` at commit 6fdfe19 on the final database of run
outline_54, with the SPEF files of its sign-off (run signoff_outline_54),
gives the figures of the following table (ps; slack figures are
estimates). The register mean is 307.2 ps at SS and 190.6 ps at FF.

==================  ===========  ===========  ========  =========  =======  ========
SRAM                Offset, SS   Offset, FF   Setup     Setup out  Hold in  Hold out
                                              in, SS    SS         FF       FF
==================  ===========  ===========  ========  =========  =======  ========
tag_ram             +45.4        +19.1        +228.7    +53.9      +11.1    +200.5
entry_ram_0         +47.7        +14.6        +111.5    +41.3      +9.6     +235.0
entry_ram_1         +48.1        +15.0        +112.8    +33.9      +8.1     +224.0
entry_ram_2         +59.2        +26.3        +144.4    +66.9      +7.1     +241.9
entry_ram_3         +59.1        +26.2        +144.9    +91.7      +7.0     +231.0
==================  ===========  ===========  ========  =========  =======  ========

The block's worst setup path, +33.9 ps at SS, is the one out of
``entry_ram_1`` (``rd_out[2]`` to ``pipe.pc_clear_q[20]``). The SRAM
clocks stay 45 to 59 ps after the register mean at SS, as on the earlier
layout.

2.2 Layout of run flush_pulse
-----------------------------

``make report-sram-clocks`` at commit 4f5328f on the final database of run
flush_pulse, with the SPEF files of its sign-off (run
signoff_flush_pulse), gives the figures of the following table (ps; slack
figures are estimates). The register mean is 306.9 ps at SS and 190.3 ps
at FF.

==================  ===========  ===========  ========  =========  =======  ========
SRAM                Offset, SS   Offset, FF   Setup     Setup out  Hold in  Hold out
                                              in, SS    SS         FF       FF
==================  ===========  ===========  ========  =========  =======  ========
tag_ram             +37.3        +13.3        +160.3    +56.8      +9.3     +189.7
entry_ram_0         +48.1        +14.0        +128.1    +47.0      +10.7    +229.5
entry_ram_1         +48.6        +14.5        +170.2    +81.1      +11.5    +218.8
entry_ram_2         +60.3        +26.4        +194.8    +97.2      +10.9    +222.2
entry_ram_3         +60.2        +26.3        +195.4    +122.5     +14.0    +211.1
==================  ===========  ===========  ========  =========  =======  ========

The SRAM clocks stay 37 to 60 ps after the register mean at SS. The worst
SRAM path is now +47.0 ps, out of ``entry_ram_0``, and no longer the
block's worst setup path, which is an output path of the L2 link (+19.2
ps, runs/worst_paths.txt).

3 Bad inputs
============

``make report-sram-clocks-bad`` runs the script twice on altered inputs,
and each run must fail with its own message. With the slow corner's SPEF
named at a file that does not exist, it stops before reading the
database::

  [ERROR FLW-0572] No SPEF for the slow corner: '.../bad/missing.spef'.

A copy of the database with the clock pin of ``tag_ram`` taken off its net
(``tests/cases/sram_clocks_bad``) gives four rows and stops::

  tag_ram.macro: no propagated clk arrival at its clock pin
  [ERROR FLW-0575] SRAM clock report at slow incomplete, 1 faults listed above.

``make report-sram-clocks`` itself, with ``OWN_SPEF_SLOW`` at a missing
file, printed the FF table, failed the SS session with FLW-0572 and exited
with status 2.

4 Not checked
=============

- The SDC derates the SRAMs' cell delays by 10%, which reaches their read
  clock to output (218 ps in the view, 239.8 ps at SS and 196.2 ps at FF)
  but not their setup and hold checks. The timer takes 50.0 ps from the view
  for both, where the specification, section 9.3, counts 55 ps of setup.
- The FF figures use the typical read delay less 10%. A fast SRAM view
  would move the hold out figures, which cannot be judged until one exists.
- The arrivals rest on the SRAM view only through its clock pin
  capacitance.
- Only functional mode at SS and FF was read, on rising edges. Shift mode,
  TT, and paths other than the worst one of each SRAM and direction were
  not.
- The error paths for a missing database, a SPEF that leaves loaded nets
  without parasitics, a clock without propagated arrival and an SRAM that
  is not found (FLW-0571, FLW-0573, FLW-0574, and the "not found" line of
  FLW-0575) were not driven by a bad input. A renamed SRAM also breaks the
  SPEF's match, so FLW-0573 would stop such a copy first.
- The report is not part of ``make own-checks`` or ``make signoff``, and
  is run by hand (section 2.1 for the layout of run outline_54, section 2.2
  for that of run flush_pulse).
