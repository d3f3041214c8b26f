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

6 Flat timing of the routed hierarchy
=====================================

``scripts/flat_timing.tcl`` with STAGE final read both levels' routed
netlists and extracted parasitics with propagated clocks (commit d5e7dfc).
The excerpt below is the functional mode at SS. At FF the worst hold was
-65.7 ps (u_port0/sts_state_lost_reg to u_arbiter.sent_request_q[5]_reg), and
core_clk reached its registers between 252.1 and 533.4 ps. Shift mode was
not run on the routed hierarchy.

::

  stage   final
  mode    func
  corner  slow, check max, extracted parasitics, propagated clocks
  group                   slack ps  start                                          end
  heads to grant             -38.2  u_port3/ing_req_head[1]_reg/QN                 u_reorder.head_q[0]_reg/D
  grant to pop              -191.0  u_grant3.req_grant_q_reg/QN                    u_port3/ing_req_head[4]_reg/D
  ingress beats               93.8  u_port3/ing_data[13]_reg/QN                    u_reorder.g_header[1].u_header.q[11]_reg/D
  egress beats              -194.1  out_valid[3]_reg/QN                            u_port3/u_egress.beat_valid_reg/D
  egress credit               -1.9  u_port3/egr_credit_reg/QN                      u_arbiter.take_request_q[3]_reg/D
  far credits                195.8  u_port2/fc_rsp_credit[2]_reg/QN                u_arbiter.take_response_q[2]_reg/D
  status                     -26.5  u_port3/sts_state_lost_reg/QN                  u_arbiter.take_request_q[3]_reg/D
  configuration              -12.7  cfg_route[52]_reg/QN                           u_port3/u_ingress.route_table[52]_reg/D
  core_clk overall          -226.2  out_grant[19]_reg/QN                           u_arbiter.take_response_q[3]_reg/D
  groups below zero: 7
  
  clock      registers    min ps   mean ps    max ps   skew ps  verdict
  core_clk       54024     481.2     612.0     876.1     394.9  FAIL (limits 595 and 100)
  rx_clk0         1772     237.4     245.7     254.0      16.6  ok (limits 350 and 80)
  rx_clk1         1772     243.7     252.0     260.3      16.5  ok (limits 350 and 80)
  rx_clk2         1772     243.7     252.0     260.3      16.5  ok (limits 350 and 80)
  rx_clk3         1772     244.2     252.5     260.7      16.5  ok (limits 350 and 80)
  
  scheduled pin                                          arrival    offset  verdict
  u_port0/u_retry.u_sram0.u_macro/rclk                     554.3     -57.7  ok
  u_port0/u_retry.u_sram1.u_macro/rclk                     560.5     -51.5  ok
  u_port1/u_retry.u_sram0.u_macro/rclk                     468.7    -143.2  ok
  u_port1/u_retry.u_sram1.u_macro/rclk                     474.9    -137.0  ok
  u_port2/u_retry.u_sram0.u_macro/rclk                     529.4     -82.6  ok
  u_port2/u_retry.u_sram1.u_macro/rclk                     535.6     -76.3  ok
  u_port3/u_retry.u_sram0.u_macro/rclk                     586.3     -25.6  ok
  u_port3/u_retry.u_sram1.u_macro/rclk                     592.6     -19.4  ok
  u_stitch.u_sram0.u_macro/rclk                            526.9     -85.1  ok
  u_stitch.u_sram1.u_macro/rclk                            530.1     -81.8  ok
  clock items failed: 1
  
