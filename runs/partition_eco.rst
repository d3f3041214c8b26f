==========================================
Partition route and ECO on the frozen RTL
==========================================

The partition was taken from synthesis to GDS on the frozen RTL, with the
scan chains regrouped by clock leaf in the tree stage (flow at commit
d0394a1, 8 threads). Global routing needed extra iterations but ended with
no overflow, and detailed routing ended with no violation.

::

  global route overflow: 0 (PASS)
  routed, extracted:
  clock core_clk  slow  registers  12629  insertion min  253.2 mean  299.6 max  352.3  spread   99.1 ps
  clock rx_clk    slow  registers   1772  insertion min  148.1 mean  166.5 max  186.8  spread   38.7 ps
  slack slow  setup   -27.6 ps  hold    14.8 ps
  slack fast  setup   167.8 ps  hold     1.2 ps

1 ECO
=====

A stage between detailed routing and fill (``flow/eco.tcl``) repairs setup on
the extracted database. The first version resized cells and routed the nets
on changed cells again after destroying their wires. Its detailed route
reported two million violations in its first pass and was stopped. The
second version swapped cell flavours only, and stopped in the router's
dirty-net callback (signal 11) because the router was not in incremental
mode. The third swaps flavours inside ``global_route -start_incremental``
and ``-end_incremental``, which keeps every cell and wire where it was.

========================== =============== ===============
Routed and extracted       Before the ECO  After the ECO
========================== =============== ===============
setup at SS                -27.6 ps        +6.2 ps
hold at FF                 +1.2 ps         +1.2 ps
cells changed              n/a             38, LVT to SLVT
SLVT share of cell area    n/a             2.9%
========================== =============== ===============

2 Run order
===========

The merge of the top's tree changes touched ``flow/cts.tcl`` and
``flow/detail_place.tcl`` after the partition had been routed. Detailed
placement came out byte-identical, but the rebuilt tree database did not, so
the rebuild was stopped, and the ECO, fill, stream and views were run by a
script on the routed database of commit d0394a1. A clean ``make`` rebuilds
the partition from its tree stage on.

3 Routed partition against its targets
======================================

``scripts/check_floorplan.tcl`` on the final database:

::

  pass  threshold voltage: SLVT 2.9% of 9213.8 um2, at most 35%
  pass  hold buffers: 6272 cells, 457.4 um2, 4.96% of the cell area, under 8%
  FAIL  utilization 0.622, target 0.54 within 0.05

The outline was sized at 54% of the synthesized cells and the scan growth.
The tree, the repairs and 6,272 hold buffers added 15% of cell area, so the
routed utilization is 62.2%. The scan chain check passes on the routed
database (19 items), with four chains of 4,209, 4,209, 4,209 and 1,768 flops.

4 Sign-off run
==============

``signoff run signoff/tgw_port.toml --record`` on the routed partition at
commit 9fbc037 (both modes, SS, TT and FF) passed 22 groups, drc, lvs,
routing, parasitics, ir, power, clocks, crossings, gatesim, bench, coverage,
sdc, constrained and exceptions among them. A first run on the ECO's first
layout found 88 open nets, which led to the separate swap session of
section 1.

========================== ==========================================
Group                      Result
========================== ==========================================
slack                      setup -1.6 ps at SS on 2 of 29,024
                           endpoints; hold +1.2 ps at FF
electrical                 38 pins over 0.32 ns of slew at SS
rtl                        284 of 14,337 register next states differ
mutants, gatesim           passed; failed only on two stale rows of
                           the open list, since removed
ir                         0.38% drop
power                      36.5 mW on the workload at TT
clocks                     latency 299.6 ps, skew 166.8 ps, port skew
                           120.3 ps, clock slew 48.4 ps
========================== ==========================================
