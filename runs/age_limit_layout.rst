=================================================
Layout of the link wait limit (build R)
=================================================

1 Changes
=========

Build R lays out both levels again from synthesis after one logic change
(44bd989, specification sections 4.3, 6.4, 7 and 8.7):

- Each link end's transmitter notes its unacknowledged flits at the end of
  every 256-cycle epoch of link up and starts training when one of them is
  still unacknowledged eight epoch ends later (tgw_link_tx, in the
  partition). The count of replays in a row did not bound an answer's wait,
  since every acknowledge of a flit ahead of it clears that count.
- The reorder table's quarantine bound and its hold after core_rst_n count
  every tick of link up (tgw_reorder_table, in the top). They no longer
  wait on the receiver's NAK flag, which a NAK for a flit that the far die
  never sends kept set for good.

Four bench runs failed on the RTL before the change and pass after it:

======================= ==========================================================
Run                     Failure on the RTL of 209e2b4
======================= ==========================================================
nak_during_hold         ``requests held after core_rst_n: 29 requests still
                        without a response``
nak_during_quarantine   ``REORDER_STATUS 00001000 5898 cycles after every entry
                        was quarantined, expected none quarantined``
answer_past_hold        ``port 1 after the training: first beat 6938 cycles
                        after the hold's start, expected 5625 to 5928``
replayed_answer         ``quarantine after a slow request: port 3 did not train
                        while A was lost``
======================= ==========================================================

The first version of the limit, which counted every flit that a replay had
resent against seven replays, trained port 0 and port 2 155 and 157 times
in crc_replay, whose far dies corrupt each flit once so that every replay
gains one flit. It was dropped before any layout for the epoch limit, which
lets such runs progress and bounds the wait in time.

The build folder was empty (new machine), so the partition was laid out
again from synthesis at 8 threads, and the top after it.

2 Partition
===========

=========================== ================ ================ =================
Stage (flow's reading)      Setup SS (ps)    Hold FF (ps)     Note
=========================== ================ ================ =================
7_cts (repair session)      -0.9             +12.6
8_global_route              +3.7             +15.0            overflow 0
9_eco, after the rounds     +20.7            +3.8             0 DRC
final                       +21.8            +9.4
=========================== ================ ================ =================

``signoff run signoff/tgw_port.toml --record`` ended with SIGNOFF PASS, 28
groups, setup +21.7 ps at SS, hold +9.4 ps at FF, 33.1 mW on the workload,
9,315.6 um2 of cells (build P: +17.7 ps, +9.5 ps, 32.8 mW, 9,310 um2). A
first run, started before the partition's GDS had been streamed, errored
in drc and lvs (``there is no file build/tgw_port/final.gds``) and was
discarded; its figures were not kept.

Its mutants group passed with two survivors, one of them 26 (bit 5 of the
epoch counter stuck at 1, which shortens the epochs), because the
partition's configuration listed only the bench's twelve runs, none of
which waits on the limit. The configuration now lists the top's further
runs as well (section 8).

3 Top flow
==========

The top was laid out from synthesis on build R's partition. Every stage
ran at 8 threads.

========================= ================ ================ =================
Stage (flow's reading)    Setup SS (ps)    Hold FF (ps)     Note
========================= ================ ================ =================
7_cts (repair session)    +0.6             +12.0
8_global_route            -9.2             -38.6            overflow 0
9_detail_route            +2.6             -29.0            routed extraction
9_eco, after the rounds   -14.8            +9.1             incremental, 0 DRC
final                     -8.4             +4.8
========================= ================ ================ =================

4 ECO attempts
==============

Each attempt ran the four rounds (func, shift, setup, func) from the same
detailed route, and each stopped at the stage's setup check.

============================================ ============ ============ ================================
Hold rounds                                  Setup SS     Hold FF      Worst endpoint
============================================ ============ ============ ================================
m_axis_tready's port and input-buffer nets   -73.4 ps     +4.4 ps      s_axis_full_reg
free (as build Q)
both inputs' cones free up to the nets       -5.5 ps      -12.5 ps     hold: u_local.stored_q[2]_reg
before their registers
as above, and a second pass on those nets    -14.8 ps     +9.1 ps      (kept)
with a setup margin of 2 ps
============================================ ============ ============ ================================

In the first attempt the rounds put hold buffers after the first gates of
m_axis_tready's and s_axis_tvalid's cones, on nets that setup-critical
branches share, judged at their pin loads. Once routed::

  s_axis_tvalid (in)          1.6  1030.2
  hold17282/Y                25.6  1055.8
  input8024/Y                26.8  1082.7
  _30600_/Y                  44.0  1126.7
  place5424/Y                27.2  1153.9
  hold17498/Y                74.6  1228.5
  ...
  s_axis_full_reg/D                1529.0   slack -67.0

The second attempt set every net of both cones dont_touch up to the nets
that drive a register, clock gate or partition pin. Setup held, but
u_local.stored_q[2]_reg, which m_axis_tready reaches through eight gates
and whose clock arrives 111 ps after the reference at FF, kept -12.5 ps of
hold: its own net could take one buffer within the 20 ps setup margin. The
third added a second pass over the nets before the cones' registers alone
with a 2 ps setup margin, which put three buffers there. Its route lost
17.3 ps of setup against the 10 ps that the check allows, and the database
was taken on with ``make top-eco-keep`` as builds M and N were. A variant
that frees only the cone nets shared by more than one register pin, so
that a register's private branch can take its buffers, was not laid out:
its net walk alone was run on the first round's database (50 nets free, 135
private to one pin, u_local.stored_q[2]_reg's branch among the private).

5 Sign-off
==========

``signoff run signoff/tgw_top.toml --record`` on build R's GDS (bench of
commit 31aaeae), both modes, SS, TT and FF, ended with SIGNOFF FAIL: 26
groups pass, clocks fails, and slack and electrical are open on the
pending list::

  fail setup/func/SS: -0.014835 ns (at least 0), m_axis_tready to u_local.stored_q[1]_reg/D; 5 of 9775 endpoints miss
  pass hold/func/FF: 0.009004 ns (at least 0), m_axis_tready to u_local.stored_q[2]_reg/D
  fail port_skew/func/SS/core_clk: 0.048391 ns (at most 0.04705), u_arbiter.take_request_q[4]_reg/CLK at 0.6175, mean 0.5691; 4 of 417 port registers over
  fail slew/func/SS: 1 pins over; worst output8705/A 0.3217 ns (at most 0.32)

The setup misses are the second pass's buffers before the local link's
stored beat registers, which m_axis_tready reaches. The port skew is new:
on build Q every port register lay within 42.4 ps of the mean; on build R
u_arbiter.take_request_q[4]_reg lies 48.4 ps after it at SS, and 23 port
registers are over at FF. The slew pin is an output buffer at SS only.
The table below sets build R beside builds M and Q.

================================ ============== ============== ==============
Item at the top                  Build M        Build Q        Build R
================================ ============== ============== ==============
setup at SS                      -32.4 ps, 2    +10.9 ps       -14.8 ps, 5
                                 endpoints                     endpoints
hold                             every item     every item     every item
                                 passes         passes         passes
                                                (+10.3 ps FF)  (+9.0 ps FF)
electrical                       1 pin          1 pin          1 pin (SS)
clocks                           every item     every item     port skew
                                 passes         passes         fails (48.4 ps)
flat timing at SS                -38.2 ps       -27.2 ps       -0.9 ps
flat hold at FF, func / shift    pass / pass    +9.1 / +6.5    -10.6 / -33.6
core_clk skew, hierarchy         141.0 ps       136.6 ps       132.2 ps
hold buffers at the top          11.90%         11.14%         11.39%
IR drop                          1.24%          1.08%          1.08%
power, workload at TT            179.7 mW       163.0 mW       164.0 mW
cell area                        n/a            4,226 um2      4,210 um2
================================ ============== ============== ==============

Build R falls behind build M on flat hold at FF in both modes and on the
top's port skew, and meets or passes it on the other rows.

6 Own checks
============

================================ =============================================
Check                            Result on build R
================================ =============================================
flat timing, SS, func            heads to grant +13.2 ps, grant to pop
                                 +240.8 ps; core_clk overall -0.9 ps
                                 (u_crossbar.select3_q[4]_reg to the
                                 crossbar's output 0 clock gate enable);
                                 core_clk 530.8 to 663.0 ps, skew 132.2 ps
                                 (FAIL)
flat timing, FF, func            FAIL: -10.6 ps, m_axis_tready to
                                 u_local.stored_q[2]_reg; ingress beats
                                 +10.4 ps, status +10.9 ps
flat timing, shift               SS passes; FF -33.6 ps on the removal from
                                 partition 3's port_rst_n_reg into its
                                 receive side's core reset synchronizer
rx_clk insertion                 230.4 to 247.1 ps, skew 16.3 ps
physical, partition              pass: 52.8% utilization, SLVT 2.8%,
                                 hold buffers 2.40%
physical, top                    FAIL on hold buffers: 6,580 cells, 11.39%;
                                 SLVT 7.1%
scan chains, shift               pass: 20 chains at the top and 4 in the
                                 partition, 4,496 cycles, 0 mismatches
skew schedule                    PASS (``make skew-schedule``)
handoff                          18 files in build/handoff (``make
                                 handoff``), manifest of commit f7b8e7e with
                                 uncommitted documents
================================ =============================================

The flat functional hold miss is the sign-off's +9.0 ps path: the input
budget counts from the mean clock arrival, which in the flat hierarchy
includes the partitions' registers and lies earlier at FF. The shift-mode
removal into partition 3's receive side reads -33.6 ps where build Q read
+6.5 ps with the same scan_clk upsizing (7 buffers): scan_clk's branch to
u_rx_clk_mux3 runs later against partition 3's core_clk pin on this
placement.

7 Partition ECO scripts
=======================

The partition's ECO stage shares flow/eco_hold.tcl with the top, so its key
changed with f88ee1b. The partition sets no eco_hold_free_inputs, and a
run of the stage with the new scripts, on a copy of the partition's build
at 4 threads, gave a database identical byte for byte to build R's. The
stage's key in the build was updated to the new scripts, so make has
nothing to redo there.

8 Not done
==========

- The three misses that fall behind build M (flat hold in both modes and
  the top's port skew) were not repaired; build R is the only layout of
  the current RTL. The ECO variant that frees only shared cone nets, and a
  scan_clk branch balanced against partition 3's core_clk pin, are the
  next steps.
- The partition's sign-off record predates its configuration's further
  runs and beat_errors' new step. Its mutants group alone was run again:
  on f7b8e7e 29 of 30 and 20 of 20 (survivor the overflow toggle's lost
  asynchronous clear), on d586abb 30 of 30 and 20 of 20, the toggle caught
  by beat_errors.
