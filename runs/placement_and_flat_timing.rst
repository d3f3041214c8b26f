==========================================
Placement of both levels and flat timing
==========================================

1 First placement
=================

The first full-size synthesis gave 39,930 cells for the partition (13,746
flops) and 15,848 for the top's own logic at 16 reorder entries. Both levels
were floorplanned from their cell area and placed with scan flops swapped in,
with ideal clocks. Each level met 941 ps on its own: the partition at +2.3 ps
and the top at +3.2 ps, the top reading the partition through its abstract and
timing model.

2 Flat timing of the grant loop
===============================

Timed together in sta, with both levels' netlists and placement parasitics,
the grant loop failed by 259 ps, which neither level's own report showed.

.. code-block:: text

   heads to grant   -259.1  u_port3/ing_req_head[1]_reg/QN  u_arbiter.take_response_q[3]_reg/SI
     263.2 v place6164/Y (BUFx3_ASAP7_75t_L)        wire from the partition to the centre
     ...   16 levels of arbitration logic
    1132.5 v u_arbiter.take_response_q[3]_reg/SI    data arrival, required 873.5

The head reached the arbiter at 360 ps, and then ran through the head decode,
the non-posted round robin, the output round robin and the next-state logic
of the loop registers, 740 ps in all. The arbiter was rebuilt (commit
6d64df6): the non-posted choice became a token registered from the previous
cycle's heads, and every credit count, flag and reservation is updated from
the registered grants one cycle later, which the two-cycle reservation of a
grant allows. The logic from the heads to the grant registers fell from 15
cells and 411 ps to 12 cells and 258 ps.

3 Result
========

The table below compares the flat timing at SS before and after.

======================= ============ ============
Group                   a951be3      6577c86
======================= ============ ============
heads to grant          -259.1       +49.5
grant to pop            not reached  +90.7
egress credit           not reached  +78.2
core_clk overall        -259.1       -9.4
======================= ============ ============

The worst flat path is now the core reset from the top's reset synchronizer
to the ingress queue of port 3 (-9.4 ps). A reset register at each partition
would give that fan-out a cycle of its own. At FF, every boundary group holds
with at least 39.7 ps, and the only miss is the stitch SRAM's 50 ps hold on
its write data (-12.7 ps), which waits for hold repair after the clock tree.

4 Not checked
=============

Clocks are ideal, parasitics are placement estimates, and the partition's
timing model was written before a clock tree existed, so the top's own
figures are estimates. The top's logic clusters at its centre, and the grant
and crossbar stages are not yet placed above their partitions.
