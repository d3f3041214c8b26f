==========================================
Top: output stages above the partitions
==========================================

1 Regions in the global placer
==============================

The registers that drive each partition's grant and egress pins were first
given an inclusive region in the floorplan, a strip 17.28 um deep above the
partition. The first attempt found only 4 members for each strip, because
the port patterns were matched the wrong way round (a pin name such as
egr_data[5] was taken as a pattern). With that mended, each strip held its
133 cells, but the global placer diverged on both attempts.

.. code-block:: text

   [INFO GPL-0015] Region area:                  2530.621 um^2
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

2 Regions in legalisation
=========================

Made in the detailed placement stage instead, the regions held their
members, but the legaliser treated each as a fence and pushed every other
cell out of the strips (average displacement 6.3 um, HPWL up 17%), and
check_placement then stopped on an internal range check. No region is made
now. The 133 members of each strip are spread over its rows in the order of
their global placement before repair, and legalisation moves them no further
than it must.

================================ ================ ================ ==========
Attempt                          Members a strip  Displacement     HPWL
================================ ================ ================ ==========
region in the floorplan          4, then 133      GPL-0304         n/a
region before legalisation       133              6.3 um average   +17%
members moved, no region         133              0.4 um average   +1%
================================ ================ ================ ==========

3 Loop-register offsets
=======================

The first tree run read the slack into and out of each group of loop
registers from find_timing_paths, which gave no path into the group and a
value in the wrong unit out of it, so every group took the full 100 ps
early offset. That run was stopped. The slacks are now read from
report_checks, and the tree stage of the top has not yet run to the end with
them.

4 Not checked
=============

The top has not been taken through repair after the tree, routing or GDS, so
the effect of the strips on the heads-to-grant and grant-to-pop paths has not
been timed.

5 Tree as built
===============

The tree stage then ran to the end of the offsets and the tree report, and
was stopped before repair for lack of time. The top's own registers were
balanced against the partitions' models, and the spread shows that the tree
is not yet usable.

.. code-block:: text

   clock core_clk  slow  registers   3508  insertion min  567.6 mean  668.2 max  968.4  spread  400.8 ps
   clock reg_clk   slow  registers     42  insertion min  113.1 mean  136.9 max  160.6  spread   47.5 ps
   offset core_clk  u_stitch.u_sram0.u_macro/rclk   arrival  689.6  mean  718.8  offset  -29.2 ps
   offset core_clk  u_stitch.u_sram1.u_macro/rclk   arrival  691.7  mean  718.8  offset  -27.2 ps

The loop-register offsets chosen were -64.2 ps (take_request_q), -100.0 ps
(take_response_q), -28.2 ps (sent_request_q), +55.0 ps (sent_response_q),
-38.5 ps (egress_count_q) and +100.0 ps (local_count_q), all read before
any repair.
