==========================================
Partition scan order and hold repair
==========================================

With the scan chains stitched by location before the clock tree, the first
tree stage of the partition stopped in hold repair.

::

  [INFO RSZ-0046] Found 12368 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 9205 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

1 Cause
=======

A probe of the tree before repair (FF, 8 ps hold uncertainty, no margin)
binned the hold slack of every SI pin. The serpentine order puts neighbours
of a chain on different leaf buffers, and the skew between leaves is larger
than a flop's clock-to-output delay. The repair margin of 15 ps then takes in
most of the rest.

================= ======= ========= ========= ======== ======== =====
SI hold slack     < -30   -30..-20  -20..-10  -10..0   0..10    > 10
================= ======= ========= ========= ======== ======== =====
location order    31      133       248       5,175    5,640    3,168
by clock leaf     3       8         33        158      801      13,392
================= ======= ========= ========= ======== ======== =====

2 Fix
=====

``flow/restitch.tcl`` runs in the tree stage once the trees are built. Each
chain keeps its first and last flop, and the flops between are regrouped by
the leaf net on their clock pin, the groups in the order of their mean place
along the old chain. The leaf changes along the partition's chains fell from
12,519 to 1,948, and 12,508 SI pins moved.

3 Result
========

The tree stage then completed with 3,534 hold buffers in functional repair,
and the shift-mode stage added 2,580 more, most of them on the elastic
buffer's crossings, which shift mode times as one clock. The chain check and
the shift test of section 7 of the verification plan run on the placed
netlist, before the regrouping. They were not repeated on the routed netlist.
