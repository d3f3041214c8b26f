==============================================
Scan chains: stitching, shift test and timing
==============================================

1 Stitching
===========

The stitch stage (``flow/stitch.tcl``, database ``5_stitch.odb``) was added
between global and detailed placement at commit 3c8203d, and both levels were
rebuilt through ``6_place``. It found every scan flop on exactly one
functional clock and built the chains of the specification, section 10.

.. code-block:: text

   stitch: chain  0  core_clk     4129 flops  u_ingress.g_slot\[16\].response_store\[109\]_reg .. u_ingress.g_slot\[12\].response_store\[84\]_reg
   stitch: chain  3  rx_clk       1768 flops  u_eb.slot\[7\]\[98\]_reg .. u_eb.slot\[4\]\[51\]_reg
   stitch: chain 19  reg_clk        40 flops  access_wdata\[0\]_reg .. csr_rdata\[5\]_reg

Stitching cost the partition nothing. Both levels' timing after detailed
placement is compared below with the run before the chains existed.

=============== ============ ============ ============
Level           Figure       6577c86      6dda338
=============== ============ ============ ============
tgw_port        WNS          +2.3 ps      +5.3 ps
tgw_port        cells        41,004       41,010
tgw_port        cell area    7,985 um2    7,985.7 um2
tgw_top         WNS          +0.6 ps      -212.0 ps
tgw_top         WNS, no scan +0.6 ps      +27.8 ps
tgw_top         cells        18,534       18,597
=============== ============ ============ ============

2 Scan ports in functional mode
===============================

The first top run after stitching (commit 0d27583) failed setup by 212 ps.
Every one of its worst paths ran through a scan port.

.. code-block:: text

   u_port0/scan_out[3]      scan_out[3]            -212.0
   scan_in[15]              u_port3/scan_in[3]      -46.1
   scan_in[11]              u_port2/scan_in[3]      +11.5

Before stitching, scan_out was tied and scan_in unread, so these paths did
not exist. Chain 3 of each partition now ends on rx_clk flops, but its ports
were constrained to core_clk, so the top timed a crossing as a core_clk path.
Commit 6dda338 times each chain's ports against the chain's own clock
(rx_clkN for chain 4N + 3, reg_clk for chain 19), with the same 470 ps budget.
The miss stayed, because most of it is wire. From partition 0 on the west end
of the south row to the scan_out pins on the east edge, the top needs 375 ps
of buffered wire, and the partition adds 277 ps from its clock to its pin.

.. code-block:: text

   0.0    u_port0/rx_clk (tgw_port)
   277.3  u_port0/scan_out[3] (tgw_port)
   652.1  output8022/Y (BUFx4_ASAP7_75t_SL), after five BUFx12f
   443.0  data required time (941 - 28 - 470)

At 6dda338, 11 of the top's 40 scan ports miss, and they make up all of its
TNS. The outputs of partitions 0 and 1 are furthest from the east edge, and
the inputs of partition 3 furthest from the west edge. The table below lists
the misses.

========== ====================================================================
Partition  Ports and slack (ps)
========== ====================================================================
u_port0    scan_out[0] to [3]: -163.1, -125.5, -115.5, -212.0
u_port1    scan_out[4] to [7]: -25.4, -30.2, -15.2, -138.1
u_port3    scan_in[12], [13] and [15]: -20.1, -38.6, -46.1
========== ====================================================================

The 470 ps budget was set for the partition's own ports, where any chain end
meets it, and does not compose at the top, where the wire across the die
comes on top of the partition's share. In functional mode scan_en holds the
chains off and nothing samples the scan ports, so the figure constrains no
real transfer. Shift mode times the same ports at 4 ns against scan_clk. The
miss is listed in ``signoff/pending`` and needs a decision on the scan ports'
functional-mode budget at the top. No exception was added for it.

3 Flat timing
=============

``make flat-timing`` was run on both placed levels at 6dda338, with ideal
clocks and placement parasitics. Its results are compared below with the run
before stitching.

======================= ============ ============
Group                   6577c86      6dda338
======================= ============ ============
heads to grant, SS      +49.5        +56.3
grant to pop, SS        +90.7        +91.2
core_clk overall, SS    -9.4         -150.4
core_clk overall, FF    -12.7        -8.5
scan_clk overall, SS    not recorded +5,329.5
scan_clk overall, FF    -7.4         +1.2
======================= ============ ============

The functional worst at SS is now a scan port, the end of partition 0's chain
0 at scan_out[0] (section 2). The script gives no group without the scan
ports, so the flat session's 2,000 worst endpoints were filtered by hand.
Apart from 12 scan port paths, the worst is the core reset fan-out into the
partitions at +8.2 ps, which had missed by 9.4 ps. The worst hold at FF is
still the stitch SRAM's write data. In shift mode every path holds at both
corners, the chain links included, so the two trees behind the partitions'
clock muxes (design review S5) raise no miss with ideal clocks.

4 Checks seen to fail
=====================

The chain check failed on each of its three planted faults, the shift test on
a netlist with one link cut, and the four-state check with one register's
reset held off (Ennadai-TGW verification, section 7).

5 Not checked
=============

No lock-up latch was needed, so none was built and the insertion is not
exercised. The shift test uses cell models without delays, so it proves the
chains' connectivity and clocking but not their timing. Shift-mode timing was
read with ideal clocks only, so hold on the chain links must be judged again
once the clock trees are built.

Follow-up
=========

At commit 786df5f the top's scan ports get no time outside in functional
mode, since nothing samples them while scan_en holds the chains off. At
100 ps outside, ``scan_out[3]`` (port 0's rx_clk chain end, about 600 um from
the east pins) still missed by 83.5 ps. With the model rules and the
partition's reset register in the RTL, both levels and the flat hierarchy
then place with every path positive.

=================================== ============ ============
Placed, SS (hold at FF)             6dda338      786df5f
=================================== ============ ============
tgw_top worst setup                 -212.0 ps    +3.3 ps
flat core_clk worst setup           -150.4 ps    +33.5 ps
flat core_clk worst hold            -8.5 ps      +3.5 ps
flat grant loop, head to grant      +56.3 ps     +70.9 ps
flat grant loop, grant to pop       +91.2 ps     +99.8 ps
=================================== ============ ============
