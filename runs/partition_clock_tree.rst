=============================================
Partition clock tree and shift-mode hold
=============================================

1 SRAM clock pins on the tree
=============================

The first tree of the partition (``make port-cts``, commit c6f31e0's scripts
before the fix) hung the two retry SRAMs back on the core_clk register tree
directly, at the tree net whose driver arrival lay nearest the wanted
advance. Each SRAM clock pin loads 25 fF, so the four pins added about
100 fF to one level-2 net. That net and everything below it slowed down, and
the SRAMs themselves landed late instead of early.

.. code-block:: text

   clock core_clk  slow  registers  12389  insertion min  227.5 mean  289.5 max  420.1  spread  192.6 ps
   offset core_clk  u_retry.u_sram0.u_macro/rclk   arrival  393.8  mean  313.0  offset  +80.9 ps
   offset core_clk  u_retry.u_sram1.u_macro/rclk   arrival  355.6  mean  313.0  offset  +42.6 ps

Each SRAM now gets a BUFx12 of its own next to its clock pins, and that
buffer is tried on the ten tree nets nearest the target and kept where the
SRAM's arrival comes closest. The tree itself is then the same as without
the SRAMs, and both SRAMs are scheduled early.

2 Shift-mode hold
=================

In shift mode scan_clk reaches both clock ports of the partition. The rx_clk
tree is shorter than the core_clk tree (mean 164 ps against 287 ps at SS),
so every path from an rx_clk register into a core_clk register gets a hold
check with about 120 ps of skew against it, which the functional mode does
not have because those paths are crossings. The shift-mode timing of the
placed tree showed it.

.. code-block:: text

   slack slow  setup  5314.8 ps  hold   -94.7 ps
   u_eb.u_write_pointer_sync.stage1[2]_reg/SI   -94.69 (VIOLATED)
   eb_data[127]_reg/SI                          -94.65 (VIOLATED)

A stage of its own (``7_scan_hold``, flow/scan_hold.tcl) now reads the shift
SDC and repairs hold at both corners with the same 15 ps margin. It added
2,564 buffers (2.0% of cell area) on 1,080 endpoints, almost all on the
elastic buffer's read data and pointer synchronizers.

3 Result
========

The table below compares the placed partition after each step.

========================= ================= ================= =================
Figure                    SRAM on tree net  own SRAM buffer   shift-mode repair
========================= ================= ================= =================
core_clk mean, SS (ps)    289.5             286.9             284.2
core_clk max, SS (ps)     420.1             334.0             333.9
SRAM offsets (ps)         +80.9, +42.6      -56.7, -80.2      -54.9, -78.4
func setup, SS (ps)       not reached       +0.3              +0.3
func hold, FF (ps)        not reached       +13.0             +13.0
shift hold, FF (ps)       not reached       -80.9             +13.8
hold buffers              not reached       1,918             4,482
========================= ================= ================= =================

4 Not checked
=============

The figures use placement parasitics. The extra skew that the top adds
between rx_clkN and core_clk at the partition pins in shift mode is not in
the partition's own timing, and only flat timing would show it.
