===========================================================
Top: build H signed, hold ECO rounds on the routed database
===========================================================

This record covers the top's flow from commit c160854, which takes build H
of runs/top_register_tree.rst (section 11) as the main flow: no arbiter
offset groups, and no hold pass at global route. Build H's databases were
copied into the main build folder; every stage key up to the final stage
matched (``make top-final`` did nothing). Figures are ps; SS setup, FF hold.

1 Sign-off run on build H
=========================

``signoff run signoff/tgw_top.toml -j 8 --record`` on build H's GDS
(commit c160854, 101 minutes). SIGNOFF FAIL: 25 groups pass (drc, lvs,
grid, routing, sdc, exceptions, ir, macros among them); slack, clocks and
electrical are open; levels failed because the build folder's partition
report was an older failing run (the partition's PASS report of commit
17832ce has since been put in its place). Its figures are the committed
``runs/signoff.csv`` rows (commit 33310d2).

=========================== ====================================================
Item                        Build H
=========================== ====================================================
setup, func SS              -96.9 (7 of 8,612 endpoints; u_port3/ing_req_head[4]
                            to u_grant3.req_grant_q_reg/D)
hold, func FF               -91.4 (569 endpoints; u_local.g_slot[0].u_slot.q[73]
                            to u_local.read_slot_q[1]/SI)
hold, func SS               -52.2 (19 endpoints)
hold, shift FF              -91.4 (41 endpoints), the same scan path
output hold, shift FF       -40.8 at csr_ack (25 endpoints)
port registers, core_clk    up to 75.8 from the mean at SS (266 of 405 over
                            47.05)
clock-pin slew at TT        86.0 on u_local.read_beat1_q_reg/CLK (18 pins)
slew, func SS               20 pins over 0.32 ns, worst
                            u_rx_clk_mux1.u_select_inv/A at 0.568 ns
power at TT                 183.6 mW
=========================== ====================================================

Sign-off read hold at FF as the flow's own extraction did (-91.4 ps at the
final stage), and setup at SS too (-96.9 ps).

The hold misses at FF are of two kinds, by the flow's report of build H's
final stage (574 endpoints below zero): 463 RDI receive inputs of the four
partitions at about -11 ps, and 111 core_clk endpoints up to -91.4 ps, most
of them scan inputs and registers of the reorder table in the die's dense
centre. The scan path of the worst one is clocked through
clkbuf_3_3_1_core_clk_muxed_regs, which drives 50 leaf buffers and
125.5 fF (build G's sign-off path report), so the capture leaf comes
135.8 ps after it at FF.

2 The test_mode branches
========================

The test_mode input enters on the west edge at y = 178.3 um. Design repair
buffered it along its Steiner tree, which crosses the partitions: its
repeaters (BUFx16f) were legalised onto the row above the partitions at
y = 133.92 um, and each branch to a receive clock mux (in the south strip
at y = 5.94 um) ran down a channel and along the strip on M2 and M3 with no
buffer. Build H's extraction of those nets::

  net8246  wire8251 to u_rx_clk_mux1    43.7 fF  9,979 ohm (in series)
  net8237  wire8242 to u_rx_clk_mux0    11.4 fF  3,454 ohm
  net8239  to u_rx_clk_mux2             28.5 fF  8,897 ohm
  net8240  to u_rx_clk_mux3             30.0 fF  8,030 ohm

and net8246's guides run 165 um on M2 and 157 um on M3, through the
channel at x = 178 um and back east along the strip. The functional ECO
round (``flow/eco_hold.tcl``) moves the muxes' select pins and the
partitions' test_mode pins onto a chain of BUFx6f repeaters, 40 um apart,
from the input buffer down the west strip and east along the south strip,
and removes the repeaters left without loads. On build H: 19 repeaters,
12 loads moved, 8 repeaters removed.

3 Hold ECO rounds
=================

The rounds (``flow/eco_hold.tcl``, settings in ``flow/tgw_top_eco.tcl``)
repair hold on the routed block's own extraction, at a margin of 10 ps,
between ``global_route -start_incremental`` and ``-end_incremental``, and
legalise only the cells that they add. First attempts, each on build H's
``9_eco.odb``:

- Detailed routing in the same session as the repair took up every net
  again and stood at 1,080,749 violations at 50% of its first pass. Killed.
- Detailed routing in a session of its own, with the old wires kept: 208,646
  violations at 20% of its first pass. Killed.
- With every signal wire taken off and the block routed again from the
  updated guides: 14,757 violations after the first pass (build H's own
  detailed route: 12,431), then 3,768, 3,319, 505, 265, 229, 167, 157, 152.
  Every one of the 152 lay in the 10 um square at (300, 150) um, which the
  tree stage's hold buffers had filled to 74% of its area (403 cells, 272
  of them hold buffers) and the round's buffers to 90% (624 cells). Killed
  after the ninth pass.

The functional round itself, the same in each attempt::

  before the round    SS setup -96.9  hold -59.1;  FF setup 118.0  hold -91.4
  after the repair    SS setup -96.9  hold +14.9;  FF setup 118.0  hold -13.5
  850 hold buffers (+0.2% area), RSZ-0064 at m_axis_tvalid_reg/D

Second attempt (commit fb1a16f, ``make top-final`` in the main build
folder): the new cells keep two free sites on each side when legalised, the
shift-mode round runs on the functional round's placement, and one detailed
route serves both. The shift round found 32 endpoints (FF hold -48.3 ps,
csr_ack's output hold among them) and inserted 113 buffers (FF hold
+11.4 ps before routing). The functional round's repair added 2,159 cells
(RSZ-0032 reports 850 insertions) and 19 chain repeaters. The route:
15,096 violations after the first pass, then 4,594, 3,865, 991, 599, 271,
247, 212, 200, every one of the sixth pass's 271 again in the squares at
(300, 150) and (300, 160) um. Killed after the ninth pass.

Third attempt (commit 78b867a): while the new cells are legalised, each
10 um square that the kept cells fill beyond 65% carries a placement
blockage (4 squares on build H). The square at (300, 150) um then keeps
its 403 cells. This is build I; section 4 gives its route and final stage.
The functional round's repair and the shift round are the same as in the
second attempt.

The stage was run in a scratch folder with the committed scripts of
78b867a on the second attempt's ``9_eco_swap.odb`` (``make``'s own output
of ``flow/eco.tcl`` and ``flow/eco_apply.tcl``, unchanged since), and its
results were put in the main build folder with the stage key that ``make``
writes for that commit, to leave time for a sign-off run in this pass.
``make top-final`` from a clean build folder runs the same scripts.

4 Build I: build H with the ECO rounds
======================================

Build I is build H's routed database through the ECO rounds of commit
78b867a, then the final stage (``make top-final``). Flow figures::

  functional round   772 endpoints below the margin; 2,159 buffers, 19 chain
                     repeaters; before routing SS hold +14.9, FF hold -13.5
                     (RSZ-0064 at m_axis_tvalid_reg/D), setup unchanged
  shift round        32 endpoints (FF hold -48.3); 113 buffers; FF hold
                     +11.4 before routing
  detailed route     15,341, 4,316, 4,160, 604, 195, 145, 133, 110, 81, 36,
                     30, 30, 2, 2, 0 violations; 54.2 minutes at 8 threads;
                     no antenna violation
  after routing      shift mode: SS hold +39.3, FF hold +11.9

  final stage        build H                  build I
  SS                 setup  -96.9 hold -59.1  setup -223.9 hold +15.1
  FF                 setup  118.0 hold -91.4  setup  117.4 hold  -1.2
  core_clk at SS     478.4 to 748.9           481.0 to 755.8

Hold is repaired to -1.2 ps at FF, but setup at SS is 127 ps worse. The
worst path, u_reorder.head_q[1]_reg to u_reorder.head_info_q[1]_reg/D
(-223.9 ps), now carries two of the round's buffers, hold18248 and
hold18249, which sit behind _17941_ (AO21x1, 10.7 fF, 90.1 ps) and
_17944_ (NAND2x1, 11.1 fF, 63.1 ps): the placement blockages over the
dense squares legalised them away from the nets that they were put on, and
the repair had judged their setup cost at the place it chose. The launch
register is clocked through clkbuf_3_3_1_core_clk_muxed_regs, which drives
50 leaf buffers (114.8 fF, 138.8 ps of slew at SS), and its leaf buffer
comes 137.4 ps after it. 140 endpoints are below zero at SS.

Own checks on build I (main build folder, 78b867a):

- ``make physical-check-final``: FAIL on one item, hold buffers 6,975
  cells, 508.5 um2, 12.82% of 3,966.9 um2 (build H: 4,703 cells, about
  9.0%). Utilization, aspect, channels and the SLVT share (8.3%) pass.
- ``make hold-table``: 4,470 cells at the tree stage, 233 in the shift
  stage, none at global route, 2,272 in the ECO rounds.
- ``make skew-schedule``: PASS; no offset group, the SRAM clock pins at
  their scheduled advance.

5 A tree-builder setting
========================

A scratch run of the tree stage on build H's placement (the stage's
script without its repair) with ``set_cts_config -sink_clustering_levels
2`` gave the same core_clk register arrivals at SS as the same run
without it (3,487 registers, min 518.2, p5 528.1, p50 567.6, p95 592.8,
max 603.1 ps in both). The register tree is unchanged by it; the 50-way
branch at clkbuf_3_3_1 stays.

6 Flat timing of build I
========================

``make flat-timing-final`` on build I's routed hierarchy (main build
folder, commit 78b867a; build H's figures from its worktree run)::

                        build H                  build I
  func SS, overall      -161.3 (5 groups < 0)    -223.9 (5 groups < 0)
  func SS, grant to pop                          -167.2
  func SS, heads to grant                        -102.2
  func SS, egress beats                          -111.3
  func SS, configuration                          -44.3
  func FF, overall       -91.4 (2 groups < 0)      -7.8 (1 group < 0)
  shift FF, overall      -39.7                    +38.5
  shift SS               passes                   passes
  core_clk at SS        553.2 to 748.9, 195.7    555.2 to 755.8, 200.6 skew
  rx_clkN at SS         within 350 and 80        225.4 to 242.1, 16.2 skew

The worst functional FF path is inside partition 1
(u_ingress.g_slot[5].request_store[181] to rdi_tx_data[67]/SI, -7.8 ps),
a path that the partition's own sign-off passes; flat timing reads hold
inside a partition a few ps worse than the partition alone. The shift
round cleared the removal inside partition 3 that flat shift timing had
failed (design review C10).

``make scan-shift-top-final`` on build I: the chain check passes (52
items) and the shift test passes through all 20 chains (4,465 cycles) on
the routed netlists of both levels.

7 Sign-off run on build I
=========================

``signoff run signoff/tgw_top.toml -j 10 --record --out build/so_top_I``
on build I's GDS (main build folder at commit 78b867a). Groups read
before this record was written::

  slack       setup -223.9 at SS (169 of 8,612 endpoints, -13.89 ns in all;
              u_reorder.head_q[1]_reg to u_reorder.head_info_q[1]_reg/D);
              hold -0.005 at FF in both modes (1 endpoint,
              retire_data[120]_reg to retire_data_last_reg/SI); every other
              hold item passes, csr_ack's output hold among them
  electrical  21 pins over 0.32 ns at SS, worst _18508_/Y at 0.365 ns; 1 at
              TT and FF (wire1718/A, 0.329 ns); none on the test_mode
              branches, where build H had 0.568 ns
  drc         FAIL: V1.M2.EN.2 (20,703 markers in the sampled windows),
              M3.S.6 (2,318), M2.S.6 (455), V1.S.3 (11), M4.S.2 (2), all
              at x = 300 to 332 um, y = 138 to 161 um, the dense centre;
              build H's drc passed
  lvs         FAIL on gds/wires: one M2 line end of net13088 at
              (303.234, 156.483) um is in the database and not in the GDS;
              the DEF gives that net a 3 nm M2 segment ending in a zero
              extension
  power       passes
  clocks      port registers up to 78.4 from the core_clk mean at SS (266 of
              405 over 47.05); clock-pin slew 85.8 at TT on 10 pins
              (u_local.read_beat1_q_reg)
  ir          passes
  routing     FAIL: corner spacing on M2 (468), M3 (2,815) and M4 (1,345),
              in the same region; build H's routing passed, and the ECO's
              own detailed route reported none
  levels      passes (the partition's PASS report now in the build folder)

SIGNOFF FAIL: 23 groups pass; routing, drc and lvs fail; slack, clocks and
electrical are open. Its ``--record`` figures were not committed, since the
main flow's build is build H.

The ECO rounds close hold and the test_mode slew, but setup, the dense
centre's routing and one line end of the GDS get worse. They stay in the
flow, off by default (commit 45e788d), and the main flow is build H's.
Next attempt: no blockages; legalise the new cells where the repair put
them, check setup on the legalised placement and repair it there, and
route incrementally; before that, thin the dense centre at the tree
stage, whose hold buffers already fill one 10 um square to 74%.

8 Rebuild from committed files; build J
=======================================

The build folder was empty at the start of this pass (a new machine), so
both levels were built again from committed files.

Partition. ``make THREADS=8 port-final port-views`` at commit c587d3c
(83 minutes, 29 of them in detailed routing) and ``signoff run
signoff/tgw_port.toml -j 4``: SIGNOFF PASS, 29 groups, with the figures of
the signed run of commit 17832ce (setup +1.96 ps at SS, hold +2.44 ps at
FF, 9,208.31 um2 of cells, 431,954 um of wire, 36.16 mW). No partition file
has changed since 17832ce.

Top, main flow of build H. ``make THREADS=8 top-place``, then the tree
stage and the shift-mode hold stage repeated build H's record: setup
-32.9 ps at SS and hold -16.5 ps at FF after the tree stage's repair, whose
hold pass stopped with RSZ-0064 at -15.6 ps; 4,470 hold buffers from the
tree stage and 233 from the shift stage (build H: the same). Its global
route was stopped, since build J below was better at the tree stage.

Build J is the main flow with the register tree's heavy branches split
(commit b5d1245, ``split_heavy_branches`` in ``flow/clock_schedule.tcl``,
``clock_branch_fanout_limit`` 20 in ``flow/tgw_top_backend.tcl``): each
branch buffer under the register tree's root that drives more than 20
buffers is cloned at its own place and its loads are split by location,
before any macro pin is timed against the tree. On the placed top it split
clkbuf_3_3_1 (50 leaf buffers) into four copies and clkbuf_3_1_1 (21) into
two. Flow figures, ps, from each stage's closing report::

                           build H                    build J
  tree stage               setup -32.9  hold -16.5    setup -12.7  hold +11.7
  tree-stage hold pass     RSZ-0064 at -15.6          to its margin (+15.0)
  core_clk at SS, tree     482.0 to 643.7 (161.7)     476.3 to 632.5 (156.1)
  core_clk at FF, tree     294.3 to 405.5 (111.3)     289.4 to 381.5 (92.1)
  hold buffers, tree       4,470 (8.92%)              5,508 (10.76%)
  hold buffers, shift      233 (9.34% in all)         220 (11.15% in all)
  global route             setup -159.9 hold -86.4    setup -109.6 hold -48.4
  core_clk at SS, GR       523.5 to 773.5             530.8 to 733.8 (203.0)
  detailed route           0 violations, 36.9 min     0 violations, 31.3 min
  final stage, SS          setup -96.9  hold -59.1    setup -98.3  hold -41.7
  final stage, FF          setup 118.0  hold -91.4    setup 122.9  hold -61.6
  core_clk at SS, final    478.4 to 748.9 (270.5)     488.8 to 723.6 (234.9)

Build H's global-route and final figures are those of section 1 and of
runs/top_register_tree.rst (section 11); the hold-buffer counts are from the
stage databases (cells named hold and a number, over the standard-cell area,
as ``make hold-table`` counts them). With the branch split the tree stage's
hold pass reaches its margin, where build H's stopped 15.6 ps short, and
the routed top keeps 29.8 ps more hold at FF; the price is 1,025 more hold
buffers: on the routed top ``make physical-check-final`` and ``make
hold-table`` count 5,728 (5,508 from the tree stage, 220 from the shift
stage), 417.6 um2 or 10.77% of 3,876.7 um2 of cells, against 8% (build H
about 9.0%). Setup at SS is within 1.4 ps
of build H's. The main flow takes build J (merge ad88a8e).

``make flat-timing-final`` on build J's routed hierarchy (its own build
folder, commit d31f0ab; build H's figures from section 6)::

                        build H                  build J
  func SS, overall      -161.3 (5 groups < 0)    -151.0 (5 groups < 0)
  func SS, heads to grant                        -125.4 (u_port3 to u_grant3)
  func SS, grant to pop                          -132.7
  func SS, egress beats                          -151.0 (out_data[434] to
                                                 u_port3/u_egress)
  func SS, configuration                          -87.7
  func FF, overall       -91.4 (2 groups < 0)     -61.6 (2 groups < 0;
                                                 ingress beats -11.0)
  shift FF, overall      -39.7                    -21.3 (design review C10's
                                                 removal inside partition 3)
  shift SS               passes                   passes
  core_clk at SS        553.2 to 748.9, 195.7    549.6 to 723.6, 174.0 skew
  core_clk at FF                                 300.6 to 416.0, 115.4 skew
  rx_clkN at SS         within 350 and 80        226.1 to 243.0, 16.2 skew

Every scheduled SRAM pin is within its limit. Flat timing still fails on
the same classes as build H: setup at SS on the paths between partition 3
and the top's grant and output-stage registers (and configuration), hold
at FF in the dense centre, and core_clk skew across the hierarchy.

9 ECO rounds on build J (build K)
=================================

Build K is build J's routed database through the top's ECO rounds as
commits 44193e3 and d31f0ab leave them (``make top-final
top_ECO_ROUNDS="func shift"`` in a build folder of its own): no placement
blockages, hold repair with ``-setup_margin 20``, and the setup check after
the ECO's detailed route. A first run (44193e3) read global-route estimates
before the functional round, and the hold repair then stopped with
EST-0104 (inconsistent parasitics state) after the test_mode chain had
edited the netlist; d31f0ab moved the check after the route. Flow
figures::

  functional round   300 endpoints below the margin; 821 insertions,
                     861 cells to legalise (build I: 2,159); 19 chain
                     repeaters, 12 loads moved, 8 repeaters removed;
                     before legalising: SS setup -98.3, SS hold +12.2,
                     FF hold +10.0; legalising moved a cell up to 52.0 um
  shift round        28 endpoints (FF hold -50.1); 104 buffers; FF hold
                     +10.2 before legalising; largest move 4.1 um
  detailed route     12,707, 3,150, 2,718, 86, 6, 6, 0 violations;
                     31.3 minutes at 8 threads (build I: 15 passes,
                     54.2 minutes)
  after routing      SS setup -131.7, SS hold +11.6; FF setup 123.7,
                     FF hold +2.2 (functional SDC, the ECO's extraction)
  setup check        "the rounds cost 33.4 ps of setup at SS, more than
                     10 ps": the stage fails, as it should

Hold is closed at both corners on the flow's extraction and the route
converges in half of build I's time, without the blockages. The setup
check stops the stage: the worst path is now m_axis_tready (input port) to
the enable of u_local.g_slot[0].u_slot.u_gate.u_icg, a clock gate whose
clock comes about 145 ps before the port budget's reference (the mean
register arrival), through seven of the functional round's hold buffers
(hold17503 to hold17513) on the shared part of the port's fan-out. The
repair judged the path's setup before legalisation (-98.3 ps at SS
unchanged); the legalised cells (one moved 52.0 um) and their routed wires
cost the rest. Next step: put the hold buffers of such a port after the
fork, on the branches to the hold-critical registers only, and legalise
new cells with a displacement limit. The rounds stay off by default.

10 Sign-off runs of this pass
=============================

Build J. ``signoff run signoff/tgw_top.toml -j 7 --record`` on build J's
GDS (its own checkout and build folder at commit d31f0ab, 107 minutes).
SIGNOFF OPEN: 25 groups pass (drc, lvs, routing, grid, ir, power, sdc,
exceptions, levels among them); slack, clocks and electrical fail, each on
the pending list; lock was not applicable there, since that checkout is
outside the project's tree (``signoff lock`` passes in the main checkout).
Its figures are the committed ``runs/signoff.csv`` rows::

  setup, func SS          -98.3 (22 of 8,612 endpoints, -344.9 in all;
                          u_port3/ing_req_head[2] to u_grant3.req_grant_q_reg/D)
  hold, func FF           -61.6 (173 endpoints; retire_data[59]_reg to
                          u_crossbar.g_source[0].u_capture.q[23]_reg/SI)
  hold, func TT / SS      -46.4 (71) / -41.7 (41; u_port2/ing_data[98] to
                          u_crossbar.g_source[2].u_capture.q[98]_reg/D)
  hold, shift FF / SS     -61.6 (102) / -14.6 (6)
  output hold, shift FF   -43.5 at csr_rdata[2] (25 endpoints)
  port registers          up to 53.2 from the core_clk mean at SS (88 of
                          405 over 47.05; build H 75.8, 266 over)
  clock-pin slew at TT    97.4 on retire_data_last_reg/CLK (56 of 3,550
                          pins over 60; build H 86.0 on 18)
  slew, func SS           31 pins over 0.32 ns, worst wire1718/A 0.481 ns,
                          u_rx_clk_mux1.u_select_inv/A 0.466 ns
  power at TT             183.7 mW; IR drop 1.24%
  die                     678.24 x 226.8 um, 153,825 um2

The branch split halves the port registers' spread from the mean and
lowers every hold figure, but the clock-pin slew at TT is worse on more
pins than in build H. Read at SS on build J's final database and
extraction (a script run by hand, not committed; sign-off reads TT), the
slowest clock pins are on short-fanout nets with long wires, not on the
split branches: the crossbar's clock gates u_crossbar.g_source[0] and [1]
at 146.5 ps behind the schedule's delay buffer delaybuf_8_core_clk (4
loads), three more gates at 103.6 ps behind clkbuf_leaf_2_core_clk_muxed
(5 loads), retire_data_last_reg and retire_data_valid_reg at 103.0 ps
behind clkbuf_leaf_41_core_clk_muxed_regs (10 loads), and the s_axis beat
registers at 72 to 76 ps behind the gated trees' last buffers (70 and 71
loads each).

Partition release run. ``signoff run signoff/tgw_port.toml -j 3
--release`` on the rebuilt partition (main checkout at commit 44193e3, 85
minutes): SIGNOFF PASS, 29 groups, the same figures. A release run of the
top was not made: ``--release`` cannot be combined with ``--record`` (the
first attempt stopped with that error), and the top's time went to the
recorded run and to build K.

Build K. ``signoff run signoff/tgw_top.toml -j 7`` on build K's final
stage, made by hand from the database that its failed setup check left
(``9_eco_shift.failed.odb`` as ``9_eco.odb``, then ``flow/final.tcl``), to
see whether the ECO's route without blockages passes drc, lvs and routing.
Groups read before this record was written::

  slack       every hold item passes, at SS, TT and FF in both modes, output
              hold at csr_rdata included; setup -174.6 at SS (154 of 8,612
              endpoints, -14.46 ns in all; m_axis_tready to
              u_local.g_slot[0].u_slot.u_gate.u_icg/ENA), against -131.7 in
              the ECO's own extraction before fill
  electrical  27 pins over 0.32 ns at SS, worst _18021_/Y at 0.384 ns; 1 at
              TT and FF (u_grant3.req_grant_q_reg/D, 0.348 ns); none on the
              test_mode branches
  clocks      open, as on build J
  grid, power, placement, parasitics, sdc, exceptions: pass

The ECO rounds therefore close every hold item at sign-off, and the
test_mode slew; what they break is setup, through the hold buffers of the
m_axis_tready fan-out. The run ended SIGNOFF FAIL:

  routing     FAIL: corner spacing on M2 (401), M3 (2,592), M4 (1,155), M5
              (146) and M6 (1), and 6 end-of-line keep-outs on M2, at x = 230
              to 300 um, y = 139 to 158 um, the dense centre, as on build I;
              the ECO's own detailed route reported none
  drc, lvs    not run: the final stage made by hand writes no GDS (the
              Makefile streams it in a step of its own), so sign-off found no
              build/tgw_top/final.gds
  record      fails, as it must for a build other than the recorded one

Build I's routing failure in the same region therefore did not come from
the placement blockages alone: the ECO's full re-route from the updated
guides leaves corner-spacing faults in the dense centre that its own
report does not show, while the main flow's detailed route (builds H and
J) passes sign-off's routing. Not yet found: which setting or input of the
main flow's route the ECO's route lacks.

11 The ECO's route and the router's patches
===========================================

Cause. ``flow/eco_route.tcl`` routed the block, then ran
``extract_parasitics`` for its setup check, and wrote its stage after the
extraction. The extraction rewrites the routed wires and drops the
router's patches. Shown on the routed partition (build folder of commit
c587d3c, ``9_detail_route.odb``, a script run by hand, not committed):
its DEF held 90,678 ``RECT`` patches before ``extract_parasitics`` and 645
after, and OpenROAD's own ``drt::check_drc`` (the checker that sign-off's
routing group runs) over a 40 x 40 um box at (60, 40) um found 33 markers
in the database before the extraction and 60,899 after it (corner
spacing, shorts, minimum area among them). ``flow/final.tcl`` already
writes its database ahead of extraction for this reason; the ECO's route
did not. Builds I and K failed sign-off's routing check in the dense
centre for this reason, not for the blockages or the guides.

Fix (commit 0e3c887). The ECO's route writes the routed
database ahead of the extraction and renames it as its result (or as
``ECO_OUT.failed.odb`` when the setup check fails). Every signal net is
routed again even where no round changed it, since each round's database
was written after an extraction in its own session.

Check. Build K's rounds routed again with the fixed script (build K',
the same ``9_eco_shift.placed.odb``, 7 threads beside another run, 47
minutes): the same passes to 0 violations (12,707, 3,150, 2,718, 86, 6,
6, 0), the same slack (SS setup -131.7, FF hold +2.2), and the setup check
failed again, as it must. The same probe over the dense centre (x 230 to
300 um, y 139 to 158 um) read 21 markers on build K's routed database and
41 on build J's final database, which passes sign-off's routing check;
build K's sign-off had found about 4,300 corner-spacing faults there. The
probe is not sign-off's check (it reads the database without sign-off's
preparation, and the baseline markers of the good databases are its own),
and sign-off's routing check was not run on build K'.

12 A setup round on the routed rounds (build K'')
=================================================

Build K'' is build K' (section 11, routed, failed setup check) through one
setup round of ``flow/eco_hold.tcl`` (``MODE=setup``, commit 37cd2fc's
script in build K's worktree, 7 threads) and the ECO's route. Flow
figures (functional SDC, the ECO's own extraction)::

  before the round     SS setup -131.7, FF hold +2.2
  design repair        292 slew violations; 89 cells resized, 132 buffers
                       on 230 nets
  setup repair         183 endpoints; 177 cells resized (88 up, 89 in
                       flavour), 5 pin swaps, 6 clones; 2 endpoints left
  before routing       SS setup -46.8, FF hold -9.2 (new nets at the
                       platform's wire estimate)
  legalising           325 cells (187 resized), largest move 4.5 um
  detailed route       13,323, 3,208, 2,891, 138, 8, 6, 6, 0 violations,
                       about 50 minutes beside two other runs
  after routing        SS setup -134.7, SS hold +11.6, FF hold -6.6
  setup check          "the rounds cost 36.4 ps of setup at SS": fails

The round's gain did not survive the route. The worst path is build J's
(u_port3/ing_req_head[2] to u_grant3.req_grant_q_reg/D): design repair
split the last net with a long-wire buffer, wire18446 (BUFx2_ASAP7_75t_L),
which after routing drives 36.0 fF at 240 ps of slew (104 ps), and the D
pin sees 275 ps (a script run by hand on the routed database and the ECO's
extraction, not committed). The round judges every net that it makes at
the platform's wire estimate, while the routed top puts such nets on M2
and M3; the partition inputs u_port3/ing_rsp_grant (-98.6 ps) and
ing_req_grant (-52.3 ps) follow the same grant logic. A setup round is
therefore only as good as the estimate of its new nets; its next form
would judge them by the global route of the round (``estimate_parasitics
-global_routing``, which stopped with EST-0104 after the test_mode chain's
edits in an earlier version) or run again after each route. The rounds
stay off by default.

Sign-off's routing check on build K''. The final stage was made by hand
from ``9_eco_setup.failed.odb`` (the routed database that the fixed ECO
route wrote ahead of its extraction; ``flow/final.tcl`` and the GDS
stream as the Makefile runs them), and ``signoff run
signoff/tgw_top.toml --only routing -j 2`` read it: PASS, 6 of 6 items
(0 violations, 0 shorts, 0 of 31,382 signal nets open; 26 minutes). Builds
I and K had failed this check with thousands of corner-spacing faults in
the dense centre; with the routed database written ahead of extraction
the ECO's route passes it. No other group was run on build K''.
