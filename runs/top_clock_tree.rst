==========================================
Top: clock tree on the partitions' views
==========================================

The top's tree stage was run on the partition's views from its global-route
database (placement parasitics), so that the top could start while the
partition was still in detailed routing. The flow at commit 2998192 and
later was used.

1 Partition clock pins off the tree
===================================

With the partitions' core_clk pins on the tree, the tree builder balanced
them as macros and clocked the top's registers between 567.6 and 968.4 ps at
SS (mean 668.2 ps). The pins are now taken off before the tree, like the
SRAMs', and hung on it after at an advance of 279 ps, the partition's own
insertion in its slow model. The top's registers then came to 372.6 to
789.0 ps (mean 498.5 ps), and hold repair stopped at its limit of 20% of the
instances (RSZ-0060 after 5,044 buffers). At 60% it finished with 6,637
buffers, and the stage ended at -159.0 ps setup at SS and -32.5 ps hold at
FF.

2 Where the arrivals lie
========================

A read of the tree database (SS, placement parasitics) gives the arrivals
below. Most registers lie within 100 ps of each other. The outliers are the
arbiter's loop registers, whose offsets were meant to stay within 100 ps
but came out up to 246 ps late, since the offset step picks the tree net
nearest its target and no net was near enough.

=============================== ====================
core_clk arrival at SS (ps)     Registers
=============================== ====================
400 to 450                      1
450 to 500                      27
500 to 550                      2,226
550 to 600                      1,199
600 to 650                      4
650 to 800                      51
=============================== ====================

================ ====================
Partition pin    core_clk arrival
================ ====================
u_port0          369.1 ps
u_port1          283.5 ps
u_port2          348.1 ps
u_port3          392.7 ps
================ ====================

The partitions' registers then lie near 580 to 740 ps, above the 595 ps of
insertion that the hierarchy may have. The top's own tree takes about
500 ps to its first registers, twice the 250 ps share that the
specification gives it. Its cause was not traced in this pass. The root
comes through the core_clk mux (an AO22x2 behind an INVx2), the die is 630
um wide, and the tree builder inserted delay buffers to balance the clock
gates' branches; each is a candidate.

3 Not done
==========

The offsets, the partition pin arrivals and the top's share were not
repaired, and the stage's timing was not judged against the partition's
routed views.

4 Global route
==============

The top's global route stage (on the same views) ended with no overflow on
any layer (9.6% of the resources used), and the congestion map gives no grid
cell over 100% in either stitch SRAM column (1,860 cells each), which closes
design review R11. After the stage's repair the top stood at -179.7 ps setup
at SS and +13.6 ps hold at FF.

::

  global route overflow: 0 (PASS)
  congestion: column of u_stitch.u_sram0.u_macro: 1860 grid cells, worst 100.0%, 0 over 100%
  congestion: column of u_stitch.u_sram1.u_macro: 1860 grid cells, worst 100.0%, 0 over 100%

5 Detailed route and GDS
========================

The top's detailed route ended with no violation and no antenna violation
(five passes, 13,079 violations after the first). The final stage was run
without an ECO, since a flavour swap cannot reach a 227 ps miss, and the GDS
was streamed with the routed partition's GDS (commit 9fbc037) in each of the
four places. The routed and extracted top, on the partition's early views:

::

  clock core_clk  slow  registers   3508  insertion min  405.3 mean  517.9 max  876.9  spread  471.6 ps
  clock core_clk  fast  registers   3508  insertion min  252.1 mean  321.8 max  616.4  spread  364.3 ps
  slack slow  setup  -227.1 ps  hold   -20.8 ps
  slack fast  setup    37.1 ps  hold   -28.5 ps

Hold repair added 6,637 buffers in the tree stage, 734 in shift mode and
154 after global route. The top's stages from the tree on were run by a
script with the scripts of commit 2998192 and later on the partition's early
views, not by make, so a clean ``make`` rebuilds them on the routed views.
