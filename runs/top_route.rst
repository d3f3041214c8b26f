================================================================
Top: routed on the new partition, and three causes of its misses
================================================================

This record covers one pass on the top over the partition of
runs/partition_outline.rst. Three builds of the top ran side by side, each
in a build folder of its own with a copy of the routed partition and its
views:

========== ========== =================================================
Build      Commit     Change against the one before
========== ========== =================================================
A          ef8c209    global-route setup repair keeps hold buffers
                      (``flow/tgw_top_route.tcl``), started from the tree
                      and shift-hold stages of commit 3e8f29e
B          bcce6f0    shift mode leaves the partitions' data inputs
                      untimed (exception S3a), from global placement
C          a06035c    each partition's scan outputs beside it on the south
                      edge, from synthesis
========== ========== =================================================

Build A went on to detailed routing (section 5). Builds B and C were
stopped after global routing. Every
figure names its build; the stage figures are the flow's own reports
(placement parasitics at the tree stages, global-route parasitics at global
route, SS setup and FF hold). The top runs its OpenROAD stages on 4 threads
(``flow_threads`` in ``flow/tgw_top.tcl``).

1 Global route keeps the tree stage's hold buffers (build A)
=============================================================

On the first global route of the trunk, setup repair removed 937 buffers
and hold repair then ran over an hour without ending. With
``-skip_buffer_removal`` the stage ran from 01:42 to 04:31::

  0*     |   0 |    0 |   0 | ... | -331.869 | -138865.0 | -74949.4 | 830 | scan_out[3]
  final  |   0 | 3477 | 124 | ... | -296.677 | -107673.2 |  -1132.7 |  80 | scan_out[3]
  [INFO RSZ-0046] Found 396 endpoints with hold violations.
  0      | ... | -109.271 | -4508.395 | u_arbiter.take_response_q[3]_reg/SI
  final  | ... | -103.366 |  -700.721 | u_arbiter.take_request_q[3]_reg/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 14 hold buffers.

Setup ends where the first route ended (-296.7 against -293.6 ps, 80
endpoints against 87), and no buffer is removed, but hold repair still
stops: it inserted 14 buffers and left -103.4 ps at FF. Nothing of the
global-route stage of the partition changes, since the partition sets no
options; its key was brought up to date without a new run.

2 Shift mode times the partitions' data inputs (build B)
=========================================================

A timing read of build A's shift-hold database named the RDI receive inputs
of port 3 as the worst setup endpoints after scan_out[3] (-183.4 ps at SS on
``u_port3/rdi_rx_data[21]``). That input passes 18 hold buffers, 216 ps at
FF against a functional hold requirement of 85 ps (+131.5 ps of hold slack),
while port 0's passes 8. The tree stage's database gives both ports +15.7 ps
of functional hold; the extra buffers came from the shift-mode stage. In
shift mode the partition's timing view, written in functional mode, still
checks rdi_rx_data against its rx_clk pin, which carries scan_clk there:
port 3's pin took scan_clk at 519 ps against a reference of 462 ps and
needed -4.2 ps more even with those buffers.

The same report shows the functional input delay of the RDI receive inputs
counting from the ideal rx_clk3 edge (no clock network delay at the launch),
since the top has no rx_clk register. runs/top_trunk.rst and the comment on
``hold_buffer_percent`` in ``flow/tgw_top_backend.tcl`` said the partitions'
rx_clk pins; that is not what the report shows (both corrected at commit
6b03b47 and after). The pin takes rx_clk3
68 ps after the port at SS and 37 ps at FF.

Inside the partition every one of those inputs ends at a scan flop's D pin,
which the partition's own shift SDC leaves untimed.
``scripts/check_d_only.tcl`` walks the partition's netlist from each input
in the top's new list: 327 inputs (RDI receive data and valid, egress beats,
grants, route and link configuration) end at 666 scan-flop D pins and
nowhere else. ``make d-only-check-bad`` adds scan_in and rx_rst_n to the
list and the check fails on both. Exception S3a of the exception list leaves
them untimed in the top's shift SDC.

=============================== ============== ==============
Figure                          Build A        Build B
=============================== ============== ==============
Tree stage (functional)         identical      identical
Hold buffers, shift-hold stage  1,684          275
Global route, setup after       -296.7 ps,     -296.7 ps,
repair                          80 endpoints,  6 endpoints,
                                TNS -1,132.7   TNS -647.2
Global route, hold endpoints    396            264
Hold buffers, global route      14, stopped    31, stopped
Hold after repair, FF           -103.4 ps      -102.4 ps
=============================== ============== ==============

3 The scan outputs of the partitions' rx_clk chains (build C)
=============================================================

The worst endpoint of builds A and B, scan_out[3] in functional mode, is
the end of partition 0's rx_clk0 chain. The top has no rx_clk register, so
its output delay counts from the ideal rx_clk0 edge, and from the partition's
pin (427.3 ps after the clock) the chain end crossed the die to the east
edge through eight buffers (620 ps): -213.8 ps at SS on build A's
shift-hold database. That read replaces the earlier read of the first tree
database (+298.6 ps, runs/top_trunk.rst), which did not match the flow.

Build C puts each partition's scan_out bits on the south edge beside it,
0.91 to 0.98 of its span; the scan inputs stay on the west edge, where the
wire serves as hold delay.

=============================== ============== ==============
Figure                          Build B        Build C
=============================== ============== ==============
Tree stage, setup after repair  -214.1 ps      -12.2 ps
Tree stage, hold buffers        5,832          176, stopped
Tree stage, hold after, FF      +5.0 ps        -67.3 ps
Shift-hold stage, hold buffers  275            304
Global route, setup before      -316.3 ps      -265.9 ps
Global route, setup after       -296.7 ps,     -128.1 ps,
repair                          scan_out[3]    u_port3/ing_req_grant,
                                               45 endpoints
Global route, hold before, FF   -120.7 ps      -166.3 ps,
                                               1,044 endpoints
=============================== ============== ==============

With the scan outputs moved, setup at the tree stage came within 12.2 ps of
zero, but the tree stage's hold repair stopped after 176 buffers with 1,336
endpoints found (RSZ-0064), so the hold misses reach global route. A timing
read of build C's tree database lists what was left: the RDI receive inputs
at -10.7 ps on 459 bits, the local link's s_axis_tdata at -13.8 ps, and
register paths in the reorder table (header to head_info_q, -126.0 ps), the
crossbar's select pipeline (-112.4 ps) and the arbiter.

4 Where hold repair stops
=========================

In all three builds hold repair ended with RSZ-0064 rather than at its
buffer cap, and at global route each time on the same register:
``u_arbiter.take_request_q[3]_reg/D`` (-103.4, -102.4 and, before repair,
-166.3 ps at FF). take_request_q is an offset group clocked 100 ps early (the
flow's limit); the tree stage reports its paths as ``slack in 34.5 ps, out
-370.8 ps`` on build C, so the early clock that helps the paths out of it
leaves its inputs 100 ps more hold to find within 34.5 ps of setup. Whether
this endpoint is what stops the whole repair was not shown. Not tried: a
limit on an offset from its inputs' setup slack, the repair with
-allow_setup_violations on these endpoints only, and the kit's HB delay
cells for the top's hold repair.

5 Detailed route of build A
===========================

Detailed routing of build A ran on 4 threads from 04:31. The first
iterations took about 12 minutes each (13,795, 3,043 and 2,792
violations); from the sixth the count fell to 177, 53, 32 and then stayed at
15 from about 06:00, all "Rect Only" on M5::

  3  net:clock_pad_7_net8754
  3  net:clock_trunk_branch_0_net8745
  9  net:offset_clock_buffer_2_net8760

Each is a wire of a clock net: two of the core_clk trunk and one of an
offset group's subtree. The top's first routed build (commit 05afb5b),
whose clock had no trunk, ended its detailed route with no violation. The
count was 18 at the 35th iteration (06:42), about 2 minutes an iteration,
when this pass ended; the run, its ECO and final stages, sign-off, flat
timing of the routed hierarchy, the boundary table, the skew schedule and
the hand-off were not run to an end. The cause of the "Rect Only" marks on
these wires was not looked into.
