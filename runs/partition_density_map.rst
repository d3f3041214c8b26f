==========================================
Partition density map and unit regions
==========================================

The placed partition (commit 53d6546 flow, netlist of the trial synthesis)
was held to the plan's regions by ``scripts/density_map.tcl``. Each unit is
located by its flops, since flat synthesis names only those. The receive
front end came out at the centre of the south edge instead of the south-west
corner.

::

  u_deskew     594 flops, centre (0.52, 0.04),  50.7% inside x 0.00-0.50 y 0.00-0.50  MISS
  u_eb        1069 flops, centre (0.54, 0.16),  43.5% inside x 0.00-0.50 y 0.00-0.50  MISS

1 Cause
=======

``place_pins`` crowded each pin group at the end of its span nearest the
logic. The 131 RDI receive pins stood between 0.40 and 0.43 of the south
edge, and the transmit pins at 0.60, so the front end followed them to the
middle.

2 Fix
=====

The floorplan now spreads the pins of each group evenly over its span on the
pin layer's tracks, in dictionary order. The top uses the same order and
fractions, so its RDI pins line up with the partition's. Spreading alone
moved the deskew FIFOs to 0.36 and left the elastic buffer at 0.51.

An inclusive placement region then holds the front end's flops and the
logic that feeds only them in the south-west corner during global placement,
and is removed before legalization. Three sizes were tried.

======================= ========== ========== =========== ========== =================
Region (core fractions) u_deskew   u_eb       u_ingress   WNS (ps)   Result
                        inside     inside     inside
======================= ========== ========== =========== ========== =================
none, pins crowded      50.7%      43.5%      94.8%       +2.3       front end central
none, pins spread       67.3%      49.2%      96.1%       +7.2       front end central
0.50 x 0.45, flops only 100%       100%       73.3%       +4.2       flops line the
                                                                     region's edge
0.50 x 0.45, with logic 100%       100%       73.6%       -6.1       region half empty
0.40 x 0.32, with logic 100%       100%       86.0%       +4.0       PASS
======================= ========== ========== =========== ========== =================

With the region kept through legalization, 191 cells failed to legalize
(DPL-0035, DPL-0036). Global placement keeps other cells out of a region, so
a region larger than its content leaves room unused, and the ingress queues
then spill into the east half.

3 Result
========

The final region leaves the worst 11.8 x 13.8 um bin at 66.0%, against a
limit of 90%, and every unit inside its planned region. These figures come
from scratch runs of the flow at the trial netlist. ``make density-map``
repeats the check on every build, and ``make density-map-bad`` shows it
failing on a copy of the regions that moves the ingress queues east.
