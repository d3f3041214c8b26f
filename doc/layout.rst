==========================================
Ennadai-TGW layout
==========================================

1 Flow
======

Both levels are built by the same OpenROAD scripts, one script and one saved
database for each stage, driven by make with content-hash keys. The
partition is routed and written out first, and the top then reads its
abstract, its three timing models and its GDS. The stages after placement
are listed below.

================== ======================= =========================================
Database           Script                  Work
================== ======================= =========================================
7_cts              flow/cts.tcl,           clock trees, SRAM clock pins, offsets;
                   flow/cts_repair.tcl     in a session of its own, repair of setup
                                           and of hold at SS and FF
7_scan_hold        flow/scan_hold.tcl      hold repair in shift mode
8_global_route     flow/global_route.tcl   global route, repair on routed
                                           parasitics, antenna repair, guides
9_detail_route     flow/detail_route.tcl   detailed route, antenna check
9_eco              flow/eco.tcl,           flavour swaps for setup on the
                   flow/eco_apply.tcl      extracted routed database
final              flow/final.tcl          fill, DEF, netlist, extraction, timing
final.gds          flow/stream.py          KLayout stream with the kit's layer map
================== ======================= =========================================

The global route is checked by flow/overflow.py, and detailed routing
starts only when the last congestion report of the stage shows no overflow.
flow/congestion.tcl and flow/congestion.py draw the congestion map
(8_global_route.congestion.png) and give the worst grid cell beside each
SRAM. The partition's views (``make port-views``) come from final.odb and
its SPEF, each timing model in a session with one corner loaded, from the
functional SDC without set_driving_cell and with the clocks propagated, so
that the models carry the partition's clock insertion.

The stages that place, build the trees, route and repair the partition read
its request and response heads (ing_req_head, ing_rsp_head) with 715 ps
outside in place of the specification's 565 ps, because those outputs start
the top's grant loop. On the placed partition the worst head then reached
its pin 195.3 ps after its register's clock, against 279.4 ps with the
specification's budget. The stage checks, the final stage and the views keep
the specification's SDC.

2 Clock trees
=============

2.1 Targets
-----------

The tree is built with BUFx12 buffers and a BUFx24 root, and the timer takes
clock wires at the M5 resistance (set_wire_rc -clock -layer M5). The limits
of the specification (section 8.4) are split between the levels as the table
below shows.

========== ================= ================= =========== ======
Clock      Top share (ps)    Partition (ps)    Limit (ps)  Skew
========== ================= ================= =========== ======
core_clk   250               300               595         100
rx_clkN    80                250               350         80
========== ================= ================= =========== ======

2.2 Macro clock pins
--------------------

Every SRAM clock pin loads 25 fF. The tree builder would put the SRAMs on a
macro tree of their own and clock them well before the registers, so their
clock pins are disconnected before the tree is built. Each SRAM then gets a
BUFx12 next to its clock pins, and that buffer is tried on the ten tree nets
ranked best for the wanted time (the net's arrival, the buffer's own delay
with its load and the distance). It is kept on the net that brings the SRAM
latest without passing the wanted time, and at the top delay buffers
(BUFx4) are then put in front of it until it is within 10 ps below that
time (flow/clock_schedule.tcl). The wanted time is the mean register arrival
less the advance of the settings (80 ps for the retry SRAMs, 40 ps for the
stitch SRAMs).

2.3 Partition clock pins and the core_clk trunk
-----------------------------------------------

The partitions' core_clk pins are taken off the tree like the SRAMs'. With
them on it, the tree builder balanced them as macros and clocked the top's
own registers between 567.6 and 968.4 ps at SS. They are fed instead by a
trunk that flow/clock_schedule.tcl builds after the tree:

* The core_clk and scan_clk pins sit at the centre of the north edge,
  between the stitch SRAMs, and the clock mux (an SLVT AO22x2) is placed
  right under them.
* One BUFx24 at the centre of a spine 4.32 um above the partitions drives
  two BUFx24 branch buffers, each midway between a pair of partition pins,
  so that every pin sees the same cells and wire lengths from the mux.
* A BUFx24 stands right above each partition pin (1.08 um above the
  partition's edge), so that the branch nets reach only buffers. The global
  router keeps a clock net on the clock layers (M4 to M7) only where it
  reaches no clock pin, and a partition's core_clk pin is one: on build
  L-ECO a branch net drove two pins, was routed as a leaf, and one arm ran
  80 um on M2, so that u_port1/core_clk saw 243 ps of slew at SS against
  136 ps at u_port0 on the mirrored arm.
* The trunk's nets have a non-default rule of double spacing on M4 to M7.
  Their width stays the layers' own, since the technology's width tables
  allow no wire of double width on those layers (0.024 then 0.12 um on M4
  and M5, 0.032 then 0.16 um on M6 and M7).
* The tree builder splits the top's registers among its H-tree branches by
  location alone (no cap on a branch's share of the sinks), so that no
  register of the dense centre hangs on a branch across the die.
* The top's register tree and the SRAM buffers get their own BUFx24 beside
  the centre buffer, so that the trunk's nets carry only partition pins.
* No branch buffer of the top's register tree drives more than 20 buffers.
  The tree builder gives a branch as many leaf buffers as its region holds
  clusters, and in the dense centre one level-3 branch drove 50 (114.8 fF,
  its leaves about 137 ps after it at SS on build H's routed top). Each such
  branch buffer is cloned at its own place and its loads are split by
  location (split_heavy_branches in flow/clock_schedule.tcl), before any
  macro pin is timed against the tree.
* No leaf buffer of any tree, gated ones included, drives more than 36
  registers (split_heavy_leaves, the same cloning). The two beat registers'
  gated clocks each reach 128 registers in one 20 x 7 um patch, and the tree
  builder gave one leaf of each 71 and 70 of them: on build L-ECO those 24
  clock pins had 62 to 72 ps of slew at TT against 60 ps.

Each partition pin is aimed at the mean arrival of the top registers that
drive its inputs (its grant, output-stage and configuration registers,
offset groups and clock gates left out), less the partition's own mean
register insertion of 293 ps at SS (routed partition, extracted). Where the
trunk arrives later than that, the top's register tree is delayed at its
root by BUFx12 delay buffers, and each pin that arrives early gets BUFx4
delay buffers in front of its pin buffer (about 20 ps each there, against
about 40 ps in front of the partition pin), none that would leave the pin
further past its target than it was short of it. The clock nets are then set dont_touch, so
that design repair cannot put long-wire buffers on them after they were
balanced.

2.4 Scheduled offsets
---------------------

Offsets are used only where the specification allows them (section 8.4).
An offset of "auto" splits the difference between the worst setup slack into
a group of registers and out of it, up to 100 ps, measured in the tree stage
before any repair; the group is then clocked through a buffer of its own in
the same way as an SRAM. No partition port register and no elastic-buffer
register is offset.

2.5 Skew schedule
-----------------

The skew schedule of the current flow is ``doc/skew_schedule.rst``, written
by ``scripts/skew_schedule.tcl`` (``make skew-schedule``) from each level's
routed database and extraction. The copy in ``doc/`` is that of the
release build (commit 6a9cf4b, both levels rebuilt from a clean checkout),
the same file as build J's (runs/top_eco.rst section 8). It lists the
retry SRAMs' and stitch SRAMs' clock pins at SS and FF against each level's
balanced arrival, with the path that each serves, and each partition's
core_clk pin. The check passes: every offset lies within 150 ps of balanced
arrival, and none is at a port register or an elastic-buffer flop.

The top has no register offset group since commit c160854. Build G's
arbiter groups (take_request_q, take_response_q, egress_count_q, up to
+135.9 ps at SS) each captured a partition output (far credits, status,
egress credit), so they held port registers of the partition boundary,
which the specification does not allow an offset. An earlier schedule
(commit 05afb5b) also had sent_request_q and sent_response_q as offset
groups, and local_count_q at +165.3 ps against the 150 ps limit.

3 Hold repair
=============

Hold is repaired at SS and FF together, with a margin of 15 ps. Flat timing
of a block in its top reads hold 4 to 6 ps worse than the block alone, and
the fast corner read once more after extraction lost up to 6 ps, so 15 ps
leaves a few picoseconds after both.

In shift mode scan_clk reaches both clock ports of the partition, and the
rx_clk tree is about 120 ps shorter than the core_clk tree. Every path from an
rx_clk register into a core_clk register then has a hold check against that
skew, which the functional mode does not have because those paths are
crossings. The stage 7_scan_hold reads the shift SDC and repairs those paths
with the same margin.

The scan chains are stitched by location before the tree, and once the tree
is built the tree stage regroups each chain by the leaf net on its flops'
clock pins (flow/restitch.tcl), keeping its first and last flop. Without it
the skew between neighbouring leaves broke hold on 5,587 of the partition's
SI links, and hold repair ran out of buffers.

3.1 Hold buffers by level and stage
-----------------------------------

``make hold-table`` (``scripts/hold_table.tcl``) gives each hold buffer of
a level's final database to the first stage database that holds it, and
the total's share of the standard-cell area (fill and taps left out), as
the floorplan check counts it. The table is its output on the release
build (commit 6a9cf4b, both levels rebuilt from a clean checkout; the top's
databases are build J's, runs/top_eco.rst section 8).

========== ================= ============= ========= ======================================
Level      Stage             Hold buffers  Area um2  Where they start
========== ================= ============= ========= ======================================
tgw_port   7_cts             3,349         244.1     register to register
tgw_port   7_scan_hold       8             0.6       shift-mode scan inputs
tgw_port   8_global_route    230           16.8      register to register
tgw_port   total             3,587         261.5     2.84% of 9,208.3 um2
tgw_top    7_cts             5,508         401.5     the RDI receive inputs and top
                                                     registers (not split by source here)
tgw_top    7_scan_hold       220           16.0      shift-mode scan inputs
tgw_top    8_global_route    0             0.0       the pass is left out
tgw_top    total             5,728         417.6     10.77% of 3,876.7 um2, against 8%
========== ================= ============= ========= ======================================

The final stage inserts none. At the top the ECO's hold rounds, on by
default since the release, add more: ``make hold-table`` on build L-ECO
(runs/top_output_stages.rst, section 8; its own build folder, commit
ad89d4a's flow with the rounds) gives::

  tgw_top    7_cts             5,590   407.5 um2
  tgw_top    7_scan_hold         220    16.0 um2
  tgw_top    8_global_route        0     0.0 um2
  tgw_top    9_eco               363    26.5 um2
  tgw_top    total             6,173   450.0 um2, 12.23% of 3,678.8 um2, against 8%

and on build M (runs/top_output_stages.rst, section 9; commit 5744630's
flow, the ECO stage's routed database taken on by hand)::

  tgw_top    7_cts             5,595   407.9 um2
  tgw_top    7_scan_hold         235    17.1 um2
  tgw_top    8_global_route        0     0.0 um2
  tgw_top    9_eco               399    29.1 um2
  tgw_top    total             6,229   454.1 um2, 11.90% of 3,815.5 um2, against 8%

On build D, whose tree stage was build G's up to the offset leaves,
``scripts/hold_sources.tcl`` put 2,676 of the tree stage's hold buffers at
the RDI receive inputs. Those inputs count their budget from the ideal
rx_clkN edge (the top has no rx_clk register), so the partition's rx_clk
insertion is paid as data delay at the top.

4 Placement regions at the top
==============================

The registers that drive a partition's grant and egress pins (the two grant
registers, the crossbar's 128-bit output stage with its valid and last bits,
and its clock gate, 133 cells) are kept in a strip right above that
partition. Without it the timing-driven placer pulls them to the arbiter at
the centre, and the wires out to the outer partitions take most of a cycle.
The global placer diverges on regions this small (GPL-0304), so the regions
are made in the detailed placement stage. Their members are spread over the
strip in the order of their global placement, and legalisation keeps them
inside. The buffers and inverters between a member and its pin, which drive
nothing else, follow the member along its row. Left where the global placer
had them, by the arbiter, they turned each output into a loop out to the
centre and back (build J: register out_data[508] at x = 592 um above
partition 3, its inverter at x = 410 um, the pin at x = 666 um; sign-off's
slew check found 28 such inverter nets over the limit). With them moved,
the top's placed wire length (HPWL after legalisation) fell from 573,454 um
(build J) to 511,293 um (build L). Putting each member above its own pin as
well (470,643 um) cost the grant registers' inputs from the arbiter what
their outputs gained: setup at SS after the tree stage fell from -12.7 to
-96.2 ps on u_grant3.req_grant_q_reg/D, so the members keep their spread.

The strip is 17.28 um deep (eight 2.16 um row pairs) and as wide as the
partition (146.448 um), which gives 2,530 um2 for about 200 um2 of cells, so
the select logic that feeds the stage can be placed in the strip as well.

Synthesis keeps each grant register apart from the arbiter's register of
the same next state (``synth_keep_registers`` in flow/tgw_top.tcl). Merged,
the register in the strip also drove the arbiter's count logic at the
centre: on build P port 0's grant wire ran about 450 um through five
buffers, and flat timing read grant to pop at -76.5 ps at SS, +256.0 ps
on build Q with the registers apart.

4.1 test_mode
-------------

test_mode selects the receive clocks' muxes in the south strip and enters
each partition at its south-west corner. The placement stage builds its
distribution as a chain of BUFx6f repeaters, 40 um apart, from the port's
input buffer down the west strip and along the south strip, and each of
those loads takes the net of its nearest repeater (flow/test_mode_chain.tcl;
19 repeaters and 12 loads on the top). Design repair had buffered the net
along its Steiner tree across the partitions, whose repeaters were
legalised onto the rows above them, and the branch to the receive clock mux
under partition 1 ran down a channel and along the south strip with no
buffer: 0.481 ns of slew at SS in the release run, against 0.32 ns.

5 Routing
=========

Signals route on M2 to M6 in the partition and M2 to M7 at the top, with
clocks from M4. Every layer's global-route capacity is reduced by 25%. The
partition's pins and its supply straps stay on M6, and the top joins the
straps on M7.

6 ECO
=====

The ECO stage repairs setup on the extracted routed database by swapping
cell flavours only, so that no cell or wire moves. eco.tcl chooses the swaps
with repair_timing while the router is in incremental mode, and
eco_apply.tcl makes them by odb on the routed database in a session of its
own, since ending the router's incremental mode took the wires off the nets
on swapped cells.

At the top the stage goes on with ECO rounds: by default a clock round and
a detailed route of it, a functional and a shift-mode hold round, a setup
round, a second functional hold round and the ECO's detailed route
(top_ECO_ROUNDS="clock route func shift setup func"; another list, such as
"func shift route setup", may be given, and an empty one leaves them out).
The
partition runs one setup round and the ECO's detailed route
(port_ECO_ROUNDS = setup, settings in flow/tgw_port_eco.tcl): routed, its
first layout of build N had 29 pins over the 320 ps slew limit at SS that
the global route's parasitics had passed, the worst at 0.390 ns on the 19
gates of one deskew register, and the round buffered 20 nets.
flow/eco_hold.tcl runs one round on the routed block's extraction,
between the global router's incremental start and end. At the top the
extraction runs in a session of its own (flow/eco_extract.tcl), because
extraction drops the router's patches from the database in its session. The extraction is
read before the SDC, and once more after it for its set_load: the port
budgets count from the register nearest the mean clock arrival when the
SDC is read, and with the SDC read first the rounds on build L took a
reference register that the routed wires moved 39 ps away from the mean.
They then read m_axis_tready to a local slot's clock gate at +11.9 ps
where the same database reads -27.4 ps with the SDC read after the
extraction, as sign-off reads it (-23.3 ps on its own extraction).
flow/eco_route.tcl reads its extraction in the same order. A hold round (func
or shift) repairs hold in that mode with a margin of 10 ps, and inserts no
buffer on a path that it would leave with less than 20 ps of setup slack;
the first functional round also moves the receive clock muxes' and the
partitions' test_mode pins onto a repeater chain down the west strip and
along the south strip, where the database does not have that chain yet
(the main flow builds it at placement, section 4.1). A setup round repairs slew and capacitance with the
global route stage's margins and then setup with a margin of 20 ps, and
keeps the hold buffers.

The top's own rounds and hooks are in flow/eco_clock.tcl and
flow/eco_branch.tcl, which its settings name (``eco_scripts``):

- The clock round moves each port register further than 34 ps from the
  core_clk mean at SS or at FF to the leaf under the same clock gate whose
  registers lie within 28 ps of the mean at both corners, the one nearest
  the register's own arrival within 60 um. A register more than 15 um from
  that leaf goes instead, with the others near it, onto a leaf buffer of
  its own at their centre, fed from the latest tree net within 30 um that
  arrives at least 80 ps ahead of the mean at SS, through BUFx4 delay
  buffers beside it until the group's arrival at SS reaches 15 ps before the
  mean; the first functional round reads the group on its routed wires and
  adds delay buffers up to that mark. Every new wire but the leaf's own is
  short, so the round reads the chain nearly as routed: a copy of a leaf
  buffer fed from its branch buffer 60 um away came 25 to 35 ps later once
  routed than the round read it. Sign-off holds port registers within
  47.05 ps of the mean at every corner; on build S the register tree's
  centre hung on leaves 50 um from their branch buffer and came 37 to 45 ps
  after the mean at SS and 47 to 55 ps after it at FF, and 23 port
  registers were over at FF.
- The clock round also rebuilds scan_clk's feed to the receive clock muxes:
  a chain of BUFx12f for each mux from the port's first buffer, along the
  rows to the top of the channel between the partitions nearest the mux,
  down the channel, which has no rows, and along the south strip, a buffer
  at least every 70 um over rows, its nets of type CLOCK so that the global
  route puts them on M4 and above. Placement and design repair had buffered
  that data net for slew alone, on M2 and M3: on build S partition 3's
  rx_clk pin got scan_clk 169 ps after its core_clk pin at FF in shift mode,
  and flat timing read -33.6 ps of removal from its port_rst_n register
  into the receive side's reset synchronizer. The shift round then puts
  BUFx4 delay buffers in front of each mux until the partition's rx_clk pin
  gets scan_clk 60 ps after its core_clk pin at FF: the partitions are
  signed off with both pins at one arrival, so their paths from the receive
  side to the core side keep what their sign-off gave them, and the removal
  into the receive reset synchronizer, -33.6 ps at 169 ps, has about 135 ps
  less the lead.
- The functional hold rounds repair the local link's inputs with their
  early budget 13 ps earlier than the SDC's, so that with the hold margin of
  10 ps they stand 3.4 ps above zero in flat timing. The SDC's budgets count from the
  mean arrival of the top's own registers, as sign-off reads the top, and
  flat timing counts them from the mean over both levels, which the
  partitions hold earlier at FF: on build S hold at FF from m_axis_tready to
  u_local.stored_q[2]_reg read +9.0 ps in the top's sign-off and -10.6 ps
  flat, and s_axis_tdata[18] to s_axis_beat1[18]_reg +11.0 and -8.6 ps.
  Each ps more costs hold buffers: 325 of the 575 endpoints behind these
  inputs stood below 22 ps of hold at FF in build S's sign-off.
- m_axis_tready and s_axis_tvalid have 425 ps outside for setup and feed
  setup-critical and hold-critical registers through shared gates. In the
  hold rounds every net of their fan-out cones is dont_touch
  (``eco_hold_free_inputs``), and their endpoints are repaired on the cones'
  branches instead (hold_on_branches): for each endpoint below the hold
  margin at FF, a BUFx2 goes in front of the input pin on its worst hold
  path whose worst setup path at SS has the most slack, if that covers the
  buffer (37 ps at SS with its routed wires) and 5 ps besides. On build R
  the hold repair put buffers after the first gates of both cones, and the
  route took setup at SS from +2.6 to -73.4 ps; on build S, with the cones'
  inner nets kept free, it put five on the net into
  u_local.stored_q[1]_reg, judged at their pin loads, and once routed they
  took setup at SS to -14.8 ps.

Only the cells that a round adds or resizes are
legalised, with two free sites on each side; every other cell is locked.
At the top, flow/eco_route.tcl takes the wires off only the nets of the
cells that the rounds added or resized and routes those (top_ECO_ROUTE =
incremental), so that every other net keeps its wires and patches. In the
partition it takes every signal wire off and routes the block again from
the updated guides; with old wires kept on an extracted database, the
router took up every net again around them and did not converge. On build
N the full route moved the top's grant loop and took setup at SS from
-21.1 to -59.7 ps, and on a copy of that database the incremental route
ended at -11.2 ps (runs: layout of the second reorder repair, section 3).
The route writes the routed database, and only then extracts it and reads
setup at SS. A route may stand between
rounds. The last one writes the setup at SS that the rounds cost against
the routed extraction before them to ``9_eco.setup.rpt``, and keeps its
database; ``make eco-setup-check`` fails where the loss is over 10 ps,
and ``make signoff`` runs it among the project's checks. On build M the
rounds took setup at SS from -20.5 to -32.4 ps on the request grant
registers of ports 3 and 0. The routed
database is written ahead of the extraction because extraction drops the
router's patches: written after it, builds I and K failed sign-off's
routing check in the dense centre (runs: top ECO, section 11). An earlier
version also kept new cells out of 10 um squares that the kept cells filled
beyond 65%; on build I that legalised hold buffers away from their nets
and setup fell to -223.9 ps at SS (runs: top ECO, section 7).

7 Results
=========

The figures below come from build T: the partition of build S, laid out
from synthesis after the link wait limit, and the top of build S with the
ECO stage of section 6 run again on its routed database, and both levels'
sign-off runs (runs: clock round and branch hold repair on the routed top).

================================ ======================== ========================
Figure                           tgw_port                 tgw_top
================================ ======================== ========================
die (um)                         159.840 x 125.280        683.424 x 228.960
die area (um2)                   20,025                   156,477
utilization                      52.8%                    n/a
placed cells                     50,205                   31,027
cell area (um2)                  9,316                    4,226
setup, func, SS / TT / FF (ps)   +21.7 / +144.3 / +206.1  +4.0 / +145.9 / +193.3
hold, func, SS / TT / FF (ps)    +28.0 / +19.4 / +9.4     +16.0 / +13.6 / +10.3
setup, shift, SS (ps)            +5,604                   +5,079
hold, shift, SS / TT / FF (ps)   +28.0 / +19.4 / +9.4     +16.0 / +13.6 / +10.3
core_clk mean arrival, SS        289.0 ps                 569.1 ps
port skew (sign-off)             passes                   passes at SS, TT and FF
clock-pin slew at TT             passes                   38.9 ps
slew pins over 0.32 ns at SS     0                        1
hold buffers                     3,063, 2.40% of area     6,682, 11.53% of area
IR drop                          0.38%                    1.08%
power, workload at TT            33.1 mW                  164.1 mW
DRC, LVS, routing                pass                     pass
sign-off                         PASS                     FAIL (slack: a pending
                                                          row with nothing under
                                                          it; electrical open)
================================ ======================== ========================

The top meets setup and hold at every corner in both modes and holds every
port register within 47.05 ps of the core_clk mean, and misses slew at SS
on one output buffer by 1.7 ps. Flat timing of the routed hierarchy passes
every path group in both modes at both corners and spreads core_clk over
124.9 ps across the hierarchy at SS (530.9 to 655.8 ps), above the 100 ps
of skew that the specification allows.
