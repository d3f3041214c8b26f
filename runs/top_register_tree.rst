=====================================================================
Top: the register tree's sink split, the trunk's wire rule, build D
=====================================================================

This record covers the top's next build (build D) on the partition of
runs/partition_outline.rst, and the three changes made ahead of it. The
build before, build C of runs/top_route.rst (commit a06035c), is the base of
every comparison. Figures are the flow's own reports unless a section says
otherwise: placement parasitics at the tree stage, global-route parasitics
at global route, SS setup and FF hold.

1 Where the top's register tree spreads
=======================================

At the tree stage of build C the top's core_clk registers came at 436.8 to
708.5 ps at SS after repair. The three arbiter offset groups account for
about 200 ps of that by design (+/-100 ps). Without them, a scratch run of
the tree stage up to the built tree (the stage's script without its repair,
on build C's ``6_place.odb``) measured the registers' arrival at SS as
below; ``p5`` and ``p95`` are the 5th and 95th percentiles of 3,487
registers::

  build C tree     min 522.1  p5 530.3  p50 547.8  p95 610.9  max 666.5 ps

Registers about 100 ps late sit in the die's dense centre (x = 200 to
350 um, up to 666.5 ps against a mean of 548.5 to 574.9 ps there). The
worst hold path of the stage shows why. Its capture register is clocked
through::

  clkbuf_0_core_clk_muxed_regs     at (314.6, 153.9) um
  clkbuf_1_1_0 .. clkbuf_1_1_2     east to (434.9, 147.4)
  clkbuf_3_7_0, clkbuf_3_7_1       east to (502.4, 133.9)
  wire8611, wire8610               back west to (362.7, 152.0)
  clknet of wire8610               11 leaf buffers at x = 267.5 to 311.6 um

The tree builder's log gives the cause. The 1,200 ungated registers of the
tree ``core_clk_muxed_regs`` span 563 um by 37 um (``Normalized sink region:
[(24.6, 100.2), (441.3, 127.9)]`` at 1.35 um a unit); about 920 of them lie
within 70 um at the centre, the rest in the strips above the partitions. The
H-tree splits the region in halves three times and by default lets no
branch take more than 60% of the sinks (the tree builder's
``clustering_unbalance_ratio``). At the first split the western half holds
nearly nine tenths of the registers, so part of the dense centre went to
the eastern branch, and the long-wire repair then put two buffers on the
way back.

2 No cap on the split (commit ec5e88f)
======================================

``flow/clock_schedule.tcl``, the top's own tree-stage script, now sets
``set_cts_config -clustering_unbalance_ratio 1.0`` before the tree is
built, so that each branch takes the sinks on its side. The same scratch
run with only that change::

  cap 60% (stock)  min 522.1  p5 530.3  p50 547.8  p95 610.9  max 666.5 ps
  no cap           min 518.2  p5 527.8  p50 567.8  p95 592.8  max 603.1 ps

The late outliers are gone (spread 84.9 ps against 144.4 ps). The median is
20 ps later, since the register mean sets the partitions' trunk targets and
the macro advance, and those follow it. With the offset groups the tree
still spreads over about 270 ps; those groups are the next class.

3 Trunk wire rule and the global route's hold pass (commit 6b03b47)
====================================================================

Detailed routing of build A stood at 15 to 18 violations from its 10th to its
35th iteration (about 2 minutes each at 4 threads), all ``Rect Only`` on M4
and M5 wires of the trunk's nets and one offset group's subtree::

  violation type: Rect Only
      srcs: net:offset_clock_buffer_2_net8760
      bbox = (275.3760, 139.0610) - (275.4000, 139.0880) on Layer M5
  violation type: Rect Only
      srcs: net:clock_trunk_branch_0_net8745
      bbox = (92.0160, 131.8650) - (92.0400, 131.9130) on Layer M5

The trunk's rule doubled wire width and spacing on M4 to M7, and nets made by
``insert_buffer`` on a ruled net carry the rule too (14 nets in build A,
the offset groups' among them). The technology's width tables allow on M4
and M5 only 0.024, 0.12, 0.216 um and so on, and on M6 and M7 only 0.032,
0.16, 0.288 um: a doubled width is no legal wire on any of them. The rule now
doubles only the spacing.

Hold repair on routed parasitics stopped with RSZ-0064 in every global route
so far, after 14 (build A) and 31 (build B) buffers, and in build C it had
not ended its first pass 1.7 hours after it found 1,044 endpoints. Commit
6b03b47 gave that repair ``-max_passes 0`` in ``flow/tgw_top_route.tcl``.
Build D's tree stage then ran its hold repair to the end (section 4), so
commit 90af696 took the option out again before build D's global route
began, and the global route repairs hold as it did before.

The top's stages run at 8 threads (``flow_threads`` in ``flow/tgw_top.tcl``).
Placement at 8 threads equalled build C's at 4 (HPWL 573,453.6 um after
detailed placement in both).

4 Build D: the tree stage
=========================

Build D is commit ec5e88f from synthesis (90af696 from global route on, which
changes only the global route's options). At the tree stage, with the
same partition and placement as build C::

                      build C (a06035c)        build D (ec5e88f)
  setup endpoints     330 before repair        167 before repair
  hold repair         176 buffers, RSZ-0064    3,722 buffers, to the end
                      1,336 endpoints found    1,246 endpoints found
  slack slow          setup -12.2  hold -17.1  setup -32.6  hold +17.8 ps
  slack fast          setup 144.4  hold -67.3  setup 148.1  hold +11.7 ps
  shift-mode stage    304 hold buffers         228 hold buffers

The hold repair's log in build D::

  [INFO RSZ-0046] Found 1246 endpoints with hold violations.
          0 |  0 |    0 | 0 | +0.0% | -182.502 | -60537.852 | u_arbiter.egress_count_q[7]_reg/SI
      final |  0 | 3722 | 0 | +0.5% |   15.000 |      0.000 | u_stitch.u_sram0.wr_data[4]_reg/SI
  [INFO RSZ-0032] Inserted 3722 hold buffers.

With no register about 100 ps behind its neighbours, no hold miss is left
whose fix would break setup, and the repair ends at its 15 ps margin. The
worst setup endpoint after repair is ``u_grant3.req_grant_q_reg/D``
(port 3's request grant): -33.2 ps in the last setup pass's log, and
-32.6 ps in the stage's closing report after detailed placement.

5 Build E: hold buffers from the kit's delay cells (tree stage)
===============================================================

Build E is build D with one change in ``flow/tgw_top_backend.tcl`` (branch
``hb-hold``, an experiment not merged): from the tree stage on, the top may
use HB1xp67 to HB4xp67, which the platform's ``*xp*`` pattern bars with the
weak gates. Every other barred cell stays barred. The kit's tables at FF
give HB4xp67 about 34 ps at light load for 0.102 um2, against 13 ps for
0.073 um2 for BUFx2. Both builds start from the same placed top. The hold
buffer counts are those of the project's floorplan check
(``scripts/check_floorplan.tcl`` with ``ROUTED=1``) on each ``7_cts.odb``,
which counts every cell named ``hold`` and a number::

                      build D (BUFx2)          build E (HB cells allowed)
  hold repair         3,722 inserted, to the   633 inserted, RSZ-0064 at
                      15 ps margin             +8.6 ps with none short
  setup after hold    24 endpoints, -41.5 ps   213 endpoints, -99.4 ps
  slack slow          setup -32.6  hold +17.8  setup -78.5  hold  +6.2 ps
  slack fast          setup 148.1  hold +11.7  setup 143.6  hold -24.9 ps
  hold buffers        5,759 cells, 419.8 um2   1,965 cells, 200.5 um2
  share of cell area  11.20%                   5.92%
  cell area           3,749.9 um2              3,384.3 um2

The delay cells halve the hold buffers' area and bring the top under its 8%,
but each of them costs more at SS against what it gives at FF than a BUFx2
does: after the hold pass 213 endpoints missed setup against 24, and the
setup pass that follows left -78.5 ps and opened hold again at FF
(-24.9 ps). Both builds continue to global route, where the choice is made.

Build E was stopped during its global route's setup repair, to give its
cores to builds F and G (section 7); its global-route figures before repair
were -312.3 ps setup at SS and -96.7 ps hold at FF, against build D's
-199.6 and -89.9 ps.

6 Build D at global route: an offset leaf across the die
========================================================

Build D's global route, before repair, read -199.6 ps setup at SS and
-89.9 ps hold at FF against -32.6 and +11.7 ps at the tree stage. A scratch
run of the stage's first steps on build D's ``7_scan_hold.odb`` (global
route, then global-route parasitics) gives the core_clk registers at 503.8
to 786.7 ps at SS (placement estimate 440.0 to 708.8 ps) and the worst hold
path at FF::

  clkbuf_leaf_7_core_clk_muxed/Y (BUFx12)          245.7
  offset_clock_buffer_18624/Y (BUFx12)      68.8   314.5
  offset_clock_leaf_1_08625/Y (BUFx12)      22.4   336.9
  u_arbiter.take_response_q[3]_reg/CLK     240.4   577.4
  ...
  slack (VIOLATED)                                 -89.9

The leaf net of the take_response_q offset group joins four registers, one
of them (take_response_q[3]) above partition 3 at x = 596.3 um and three at
257.3 to 285.1 um. Its global route is 356.8 um on M2 and 37.6 um on M3: the
global router routes clock leaf nets on the signal layers, like the tree
builder's own leaves (``clknet_leaf_37_core_clk_muxed_regs``: 79.2 um on M2,
20.0 um on M3), while upper tree nets take M4 and M5. The net also carried
the trunk's wire rule, which ``insert_buffer`` copies from the net that it
splits. The take_request_q group has the same layout; its register 3 is
the endpoint at which hold repair stopped (RSZ-0064) in builds A and B.

Commit 92f5e6d gives an offset leaf only the registers within 40 um of its
first (``clock_offset_leaf_reach``) and takes the wire rule off the offset
groups' nets. On build D's placed top, the scratch tree stage then builds
two leaves for each of the two groups, no offset net carries the rule, and
the other registers come as before (518.2 to 603.1 ps at SS without the
offset groups).

The global route's own log after repair design and setup repair::

  0*     | 0 |   0 |  0 | 0 |  0 | +0.0% | -384.707 | -111815.9 | -68642.5 | 775 | u_grant3.rsp_grant_q_reg/D
  final  | 0 | 817 | 94 | 5 | 29 | +0.0% | -204.280 | -107211.0 |   -630.9 |  37 | u_grant0.req_grant_q_reg/D
  [INFO RSZ-0046] Found 726 endpoints with hold violations.
  0      | 0 |   0 |  0 | +0.0% | -156.189 | -20082.186 | u_local.read_slot_q[0]_reg/D

Repair design on routed parasitics took about 50 minutes, setup repair
about 15.

7 Builds F and G: routes bounded in time
========================================

Build D's global-route hold repair found 726 endpoints (-156.2 ps at FF) and
had not ended its first pass an hour later. Two more builds were started,
each in a build folder of its own, with the global route's hold repair left
out (``-max_passes 0`` in ``flow/tgw_top_route.tcl``, in a commit of its
own on a branch), so that a route ends within the pass and hold is judged after it:

========== ================================ =====================================
Build      Commit                           Contents
========== ================================ =====================================
F          f289fb8 (90af696 and one commit) build D's tree stage, no hold pass
                                            at global route
G          f2029bc (92f5e6d and one commit) the offset leaves of section 6 from
                                            the tree stage, no hold pass at
                                            global route
========== ================================ =====================================

Build G's tree stage, against build D's::

                      build D                  build G
  slack slow          setup -32.6  hold +17.8  setup -32.7  hold +20.9 ps
  slack fast          setup 148.1  hold +11.7  setup 149.2  hold +12.2 ps
  hold buffers        5,759 cells, 419.8 um2   5,712 cells, 416.4 um2
  share of cell area  11.20%                   11.11%

Build F's global route is build D's up to the hold pass (the same repair
log, line for line), and then leaves hold as it is::

  [INFO RSZ-0046] Found 726 endpoints with hold violations.
      final |  0 |  0 |  0 | +0.0% | -156.189 | -20082.186 | u_local.read_slot_q[0]_reg/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  after repair:
  clock core_clk  slow  registers 3508  insertion min 503.8 mean 635.9 max 862.3  spread 358.5 ps
  clock core_clk  fast  registers 3508  insertion min 320.0 mean 401.7 max 605.2  spread 285.2 ps
  slack slow  setup  -204.1 ps  hold  -109.6 ps
  slack fast  setup    50.4 ps  hold  -156.0 ps
  global route overflow: 0 (PASS)

Build D's hold pass ended after about two hours with 21 buffers::

  [INFO RSZ-0046] Found 726 endpoints with hold violations.
      final |  1 | 21 |  0 | +0.1% | -136.558 | -2346.891 | u_reorder.head_info_q[2]_reg/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  slack slow  setup  -204.3 ps  hold   -49.1 ps
  slack fast  setup    50.4 ps  hold  -136.9 ps

Build D was stopped at the start of its detailed route, since build F
routes the same database less 21 buffers and build G is better at global
route (below).

Build G's global route, with the offset leaves of section 6::

                      build F                  build G
  setup repair        775 endpoints,           579 endpoints,
                      -384.7 to -204.3 ps      -320.3 to -150.2 ps
  hold endpoints      726, -156.2 ps at FF     543, -69.7 ps at FF
  core_clk at SS      503.8 to 862.3 ps        507.8 to 804.1 ps
  slack slow          setup -204.1  hold -109.6  setup -138.8  hold -30.0 ps
  slack fast          setup   50.4  hold -156.0  setup   49.8  hold -69.7 ps
  overflow            0                        0

The worst setup endpoint of build G is u_grant3.req_grant_q_reg/D and its
worst hold endpoint u_port1/cfg_retrain.

8 Why the tree moves at global route
====================================

The tree stage balances the tree with every clock wire estimated at M5's
resistance (``set_wire_rc -clock -layer M5``), and the clock nets are
limited to M4 to M7 (``set_routing_layers -clock``). The global router
applies that limit only to clock nets that reach no register: a net that
drives register clock pins (a leaf) is routed on the signal layers. In
build D's scratch global route the tree builder's leaf
``clknet_leaf_37_core_clk_muxed_regs`` has 79.2 um of route on M2 and
20.0 um on M3, and the offset leaf of section 6 356.8 um on M2, while the
upper net ``clknet_3_5_1_core_clk_muxed_regs`` has 86.6 um on M4 and 24.5 um
on M5. Leaf wires are therefore slower than the tree stage assumed, the
more the longer they are, and the register arrivals at SS move from 440.0
to 708.8 ps (estimate) to 503.8 to 786.7 ps (global route, before repair)
and 503.8 to 862.3 ps after repair. Not yet tried: a tree-stage estimate
that uses the layers the leaves are routed on, leaves kept short enough
that their layer does not matter, and a second balancing of the register
tree's root and the trunk's pads on routed parasitics.

One of these was tried in scratch runs on build D's placed top with the
offset leaves of section 6: the tree stage up to the built tree (no repair)
with the clock wires estimated at M3's resistance instead of M5's, then a
global route of the result. The registers, offset groups included, came at
SS::

                     tree stage estimate       global route
  estimate at M5     438.4 to 708.6 ps         513.3 to 804.1 ps
  estimate at M3     453.9 to 712.3 ps         521.5 to 799.7 ps

The M3 estimate builds a tree that spreads 12 ps less at global route, and
both move 67 to 96 ps later there: the estimate's layer is not the main
cause, and the next step is a balancing step on routed parasitics.

9 Builds F and G routed
=======================

Both detailed routes ended with no violation (``Completing 100% with 0
violations``, no antenna violation): build F in 48 minutes and build G in
44 minutes at 8 threads with the other builds beside them. The spacing-only
trunk rule removed build A's stall. Figures from each build's ECO stage
(the routed database extracted by the flow, before and after the
threshold-voltage swaps) and final stage (extracted after fill)::

                        build F (f289fb8)        build G (f2029bc)
  routed, before ECO    setup -129.4 hold -165.1 setup -146.5 hold -84.2
  after the swaps       setup  -46.8 hold -165.1 setup -124.9 hold -85.0
  final                 setup  -86.3 hold -165.1 setup -130.5 hold -85.0
  hold at SS (final)    -128.5                   -72.2
  core_clk at SS        487.2 to 838.7           441.3 to 757.1
  core_clk at FF        298.9 to 591.1           295.2 to 510.8
  hold buffers          5,987 cells, 11.16%      5,940 cells, 11.11%

Setup is SS and hold FF unless named, in ps; the hold-buffer share is the
floorplan check's (``make physical-check-final``). Build G's offset leaves
take 80 ps off the worst hold and 82 ps off the latest register, but its
setup after the swaps is 78 ps worse than build F's, with the same
placement and tree stage up to the offsets. Build G goes on to sign-off
(section 10).
