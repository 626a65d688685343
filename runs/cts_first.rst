.. ===========================================================================
.. cts_first.rst : first clock tree, SRAM and register-file latency
.. ===========================================================================

===================================
Run: first clock tree
===================================

1 Run
=====

The first clock tree was built on the placed database (4_place.odb, +3.4 ps
at SS with ideal clocks) by the stock tree builder with a BUFx24 root, BUFx4
to BUFx12 branches and clock wires estimated on M5. The five SRAM clock pins
were taken off before the tree was built and then tied straight to the leaf
net of the nearest register on the ungated tree. The run was stopped during
hold repair.

2 Findings
==========

The tree itself was balanced. The 27 clock gates each drive a column of 25 to
1,241 registers, and every gated group arrived between 375 and 450 ps at SS.
The 197 ungated registers arrived between 375 and 475 ps, behind 7 delay
buffers that the builder put at the root. Two kinds of sink were far off.

- Four SRAM clock pins and about 40 registers shared one leaf net, which then
  ran 48 um to entry_ram_3. The SRAM clocks arrived at up to 549 ps.
- The axi_clk tree is three levels deep and arrived at 63 to 127 ps, about
  280 ps ahead of clk, although paths between the two clocks are timed as
  synchronous.

The following lines are from the tree and hold reports of the run.

::

  195.33         network latency pipe.out_select[2]$_DFF_P_/CLK
         548.82  network latency entry_ram_3.macro/clk
  engine.flush_acknowledge$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  329.70  109.72 -219.98 (VIOLATED)
  entry_ram_3.macro/wd_in[28] (fakeram_256x128)  443.70  294.35 -149.35 (VIOLATED)
  [INFO RSZ-0046] Found 8991 endpoints with hold violations.

3 Fix
=====

Each SRAM now gets its own buffer, a copy of the leaf buffer of the nearest
ungated register, driven from that leaf's parent net and placed at the SRAM
clock pin. The SRAM then sits at leaf depth and loads no register leaf.
Buffers are added between the axi_clk port and its root until the mean
register arrival of axi_clk at SS is within 15 ps of that of clk. Twelve
BUFx8 were needed.

The results before and after the fix are listed in the following table. The
figures are from placement parasitics, before repair.

==================================  ==============  ==============
Figure                              First tree      Fixed tree
==================================  ==============  ==============
Latest SRAM clock arrival, SS       549 ps          479 ps
axi_clk behind clk, mean at SS      281 ps          -5.8 ps
Worst setup slack                   -67.4 ps        -69.9 ps
Worst hold slack                    -304.4 ps       -72.9 ps
Hold endpoints                      8,991           8,718
==================================  ==============  ==============

4 Open points
=============

The hold endpoints barely fell, because most of them are the input registers
of the ingress slots and scan hops, which sit at the mean arrival and need a
buffer each against a minimum input delay of 0 ps. Hold repair of the fixed
tree ended at +11.5 ps setup and -4.8 ps hold at FF after legalization, with
+4.8% of cell area. Its last line reads "Inserted 2982 hold buffers", but the
database holds 12,241 of them, 8,417 within 20 um of the west edge, where
they fill the ingress column (see the global-route record). The 27 clock gates sit at about 200 ps, 200 ps ahead of their registers,
so each enable path loses that much of its period. Repair cleared them, with
+0.07 ps left on the worst. The builder's dummy loads stopped it with
CTS-0118 on INVx2_ASAP7_75t_L, so the tree is built without them.
