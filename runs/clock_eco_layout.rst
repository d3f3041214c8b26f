=================================================================
Clock round and branch hold repair on the routed top (build T)
=================================================================

1 Why
=====

Build S (``runs/clean_signoff.rst``) laid out the RTL as it stands and fell
behind build M on three items, each with its cause in the project's own
records:

- The top's clocks group failed on port skew: the register tree's centre
  hung on leaves about 50 um from their branch buffers, came 37 to 45 ps
  after the core_clk mean at SS and 47 to 55 ps after it at FF, and 4 port
  registers were over the 47.05 ps limit at SS, 8 at TT and 23 at FF
  (u_arbiter.take_request_q[4]_reg at 48.4, 53.7 and 57.8 ps).
- Flat hold at FF in functional mode failed at -10.6 ps from m_axis_tready
  to u_local.stored_q[2]_reg. The SDC's input budgets count from the mean
  of the top's own registers, as sign-off reads the top; flat timing counts
  them from the mean over both levels, and every path from the local
  link's inputs read 19.6 ps worse there (s_axis_tdata[18] to
  s_axis_beat1[18]_reg +11.0 ps in the top's sign-off, -8.6 ps flat). The
  hold rounds had put five hold buffers on the net into
  u_local.stored_q[1]_reg, judged at their pin loads, which took setup at
  SS to -14.8 ps once routed.
- Flat hold at FF in shift mode failed at -33.6 ps, the removal from
  partition 3's port_rst_n register into its receive side's reset
  synchronizer. scan_clk reached the receive clock muxes through one chain
  of BUFx12f along the south strip on M2 and M3, and partition 3's rx_clk
  pin got scan_clk 169 ps after its core_clk pin at FF (ports 0 to 2: 120,
  82 and 126 ps).

2 Changes
=========

Commit a69a675 changes only the top's ECO stage; the RTL, the constraints
and every stage before 9_eco are build S's. The rounds are now
``clock route func shift setup func`` and the ECO's route
(doc/layout.rst, section 6).

- flow/eco_hold.tcl takes a level's own scripts (``eco_scripts``), a round
  of their own and hooks around each round's repair. The partition names
  none.
- The clock round (flow/eco_clock.tcl) moves port registers more than
  34 ps from the mean at SS or FF: to a leaf near the mean within 15 um,
  or, in a group, onto a leaf buffer of their own at the group's centre,
  fed from a nearby tree net through BUFx4 delay buffers until the group
  reads 15 ps before the mean at SS (the functional round reads it again
  on its routed wires and may add more). It also rebuilds scan_clk's
  feed: one BUFx12f chain for each receive clock mux, down the channel
  between the partitions nearest it, its nets of type CLOCK so that the
  global route takes M4 and up. The route after the round lets the later
  rounds read the new clock wires as routed.
- The shift round puts BUFx4 delay buffers in front of each mux until the
  partition's rx_clk pin follows its core_clk pin by 60 ps at FF.
- The functional hold rounds (flow/eco_branch.tcl) repair the local
  link's inputs with their early budget 13 ps earlier, and repair the
  endpoints of m_axis_tready's and s_axis_tvalid's cones by BUFx2 delay
  buffers in front of the input pin, on the worst hold path, whose worst
  setup path at SS has the most slack (at least 37 ps for the buffer and
  5 ps more).
- scripts/check_floorplan.tcl counts those branch buffers as hold
  buffers.

The partition's ECO stage ran again, since flow/eco_hold.tcl is among its
inputs, and wrote a byte-identical 9_eco.odb, final.odb, final.v,
final.spef, GDS, LEF and three timing views (sha256 against build S's):
the partition's layout is build S's.

3 Trials on a copy of build S's routed database
===============================================

Two trials ran the rounds on scratch copies of build S's 9_eco_swap.odb,
outside the build folder, with the scripts as they stood then.

- With a copy of the receiving leaf's buffer for registers far from it,
  fed from the leaf's own branch net 60 um away, the copies came 25 to 35
  ps later once routed than the round had read them (new nets have no
  parasitics in the round), and the branch nets' extra loads made their
  other leaves later too: 17 port registers were over 47.05 ps at SS and
  at FF (up to +58.6 and +66.3 ps). The padded group leaves replace them.
- The rebuilt feed put partition 2's rx_clk pin 40 ps ahead of its
  core_clk pin at FF before the pads, and flat timing in shift mode passed
  at +116.2 ps with a lead of 30 ps (the lead is now 60 ps, for fewer
  shift hold buffers: 160 were added at 30 ps).
- Flat hold at FF in functional mode read -1.2 ps (u_local.write_slot_q[0]
  behind m_axis_tready), where the branch repair left 7 endpoints short by
  its 15 ps setup keep; the keep is now 5 ps.

4 Top flow
==========

Build T is ``make top-final`` at commit a69a675 on build S's routed
database (8 threads), the partition stages made first by ``make
port-views`` (see section 2).

ECO rounds (the flow's extraction; a round's repair reads new nets at
their pin loads):

============ =========================================== ================ ================
Round        Edits                                       Setup SS (ps)    Hold FF (ps)
============ =========================================== ================ ================
before       routed, after the flavour swaps             +2.6             -29.0
1 clock      23 port registers moved, 2 groups on leaves
             of their own; feed rebuilt (26 BUFx12f)
2 route      incremental                                 +2.6             -61.8
3 func       134 hold buffers, 16 on the cones' branches +2.6             +10.0
4 shift      23 feed delay buffers, 161 hold buffers                      +10.1
5 setup      98 buffers for slew, setup repair           +16.4
6 func       58 hold buffers, 1 on a branch              +23.5            +10.0
7 route      incremental                                 +4.0             +10.3
============ =========================================== ================ ================

After the route the group leaves read +21.6 ps (15 registers) and +14.9 ps
(2 registers) against the mean at SS.

The last route wrote::

  before_ps 2.6
  after_ps 4.0
  loss_ps -1.5
  limit_ps 10
  result PASS

and the final stage read +4.0 ps at SS and +10.3 ps at FF. The flow's own
reading of the port registers on the final database (every core_clk
register's mean, the registers on port paths against it): none over
47.05 ps at SS or FF, the furthest u_reorder.done_count[38]_reg at +16.5
ps at SS and +27.5 ps at FF and s_axis_tready_reg at -25.1 and -19.9 ps.

5 Own checks
============

The checks of ``make signoff``, run beside the top's sign-off run:

- ``make eco-setup-check``: PASS for both levels (the top's rounds gained
  1.5 ps, the partition's 7.3 ps).
- ``make flat-timing-final``: every path group passes in both modes at
  both corners; one clock item fails.

  ============================= =============== =============== ===========
  Item                          Build T         Build S         Build M
  ============================= =============== =============== ===========
  core_clk overall, func, SS    +4.0 ps         -0.9 ps         -38.2 ps
  heads to grant, SS            +12.9 ps        +13.2 ps
  hold, func, FF                +2.5 ps         -10.6 ps        passes
  hold, shift, FF               +83.4 ps        -33.6 ps        passes
  core_clk at SS                530.9-655.8 ps  530.8-663.0 ps
  core_clk skew, SS             124.9 ps        132.2 ps        141.0 ps
  core_clk skew, FF             87.4 ps         92.6 ps
  ============================= =============== =============== ===========

  Functional hold at FF ends at m_axis_tready to
  u_local.read_slot_q[0]_reg; shift hold at FF at the removal from
  partition 0's port_rst_n register into its receive reset synchronizer.
  The target fails on the skew at SS (limit 100 ps).
- ``make physical-check-final``: the partition passes (hold buffers
  2.40%); the top fails on hold buffers, 6,682 cells, 487.1 um2, 11.53% of
  the cell area (limit 8%; build S 11.39%, build M 11.90%). The count
  takes the 17 branch buffers with the hold repair's.
- ``make scan-check-final``, ``make scan-shift-final`` and ``make
  scan-shift-top-final``: pass; shift through all 20 chains in 4,496
  cycles.
- ``make skew-schedule``: PASS (doc/skew_schedule.rst).
- ``make handoff``: 18 files in build/handoff (manifest of commit 8e9b79b
  with uncommitted documents).

6 Sign-off
==========

Both runs used ``--record`` (runs/signoff.csv) and ran at commit a69a675
with uncommitted documents: the partition's with 6 cores beside the top's
ECO stage, the top's with 8 beside the checks of section 5.

- tgw_port: SIGNOFF PASS, 28 groups, setup +21.7 ps at SS, hold +9.4 ps at
  FF, 33.1 mW; every recorded figure equals build S's.
- tgw_top: SIGNOFF FAIL. Clocks passed 13 of 13 items: every port register
  within 47.05 ps of the core_clk mean at SS, TT and FF. Slack failed on
  one item only, ``pending/setup/*: nothing fails under the pending row
  tgw_top:slack:setup/*: remove the row``: setup passed at +4.0 ps at SS
  (u_crossbar.select3_q[4]_reg to the crossbar's output 0 clock gate),
  +145.9 ps at TT and +193.3 ps at FF, hold at +16.0, +13.6 and +10.3 ps in
  both modes. Electrical was open on its pending row, 1 pin at SS in both
  modes, output8705/A at 0.3217 ns, as on builds R and S. The other 27 groups passed; the furthest
  port register read 25.1 ps from the mean at SS (s_axis_tready_reg),
  23.3 ps at TT and 27.5 ps at FF (u_reorder.done_count[38]_reg); clock-pin
  slew 38.9 ps at TT; IR drop 1.08%; 164.1 mW; mutants 30 of 30 over all
  modules and 18 of 20 in control logic.

The setup row is removed from ``signoff/pending``, and the electrical,
hold buffer and flat timing rows now give build T's figures. ``signoff
run signoff/tgw_top.toml --only slack`` on the same GDS, with the pending
list so changed, passed the slack group, 42 of 42 items (SIGNOFF PARTIAL:
a run of one group signs nothing off). No full run has read the changed
list.

7 Against build M
=================

================================ =============== =============== ===========
Figure                           Build T         Build S         Build M
================================ =============== =============== ===========
setup at the top, SS             +4.0 ps         -14.8 ps        -32.4 ps
electrical at the top            1 pin           1 pin           1 pin
clock items of the top           all pass        port skew fails all pass
flat timing, SS                  +4.0 ps         -0.9 ps         -38.2 ps
flat hold, FF, func / shift      +2.5 / +83.4 ps -10.6 / -33.6   pass / pass
core_clk skew in the hierarchy   124.9 ps        132.2 ps        141.0 ps
top hold buffers                 11.53%          11.39%          11.90%
================================ =============== =============== ===========

Build T meets every one of build M's figures, on the RTL as it stands.
Open: the top's sign-off verdict (no full run since the setup row left
the pending list), the slew pin at SS, the core_clk skew across the
hierarchy at SS and the hold buffers' share at the top.
