=================================================
Sign-off from a clean checkout (build S)
=================================================

1 Changes
=========

Build S is ``make signoff SIGNOFF_FLAGS=--record`` at commit f937779 from an
empty build folder: the RTL of build R (44bd989), the flow of build R
(f88ee1b) with two changes to how make runs it, and one more bench run.

- The ECO stage no longer stops on the setup that its rounds cost. Its
  last route writes the figures to ``9_eco.setup.rpt`` and keeps its
  database; ``make eco-setup-check`` (scripts/check_eco_setup.py) fails a
  level whose rounds cost more than its 10 ps of setup at SS, and
  ``make signoff`` runs that check beside its other own checks. The
  limit is unchanged. ``make eco-setup-check-bad`` shows the check fail on
  a report over the limit, on a verdict that disagrees with its figures
  and on a missing line; CI runs it.
- make's default thread count is 8, the count of every recorded build.
  Placement, routing and repair repeat exactly only at one count.
- quarantine_outputs (verification plan, section 4) judges the quarantine
  bound on each far-die output with that output's flit count ahead of
  every other output's and nothing sent to the local controller. With
  port 3's entries reading the local controller's done count in place of
  port 3's (``(o < 3)`` in place of ``(o < 4)`` in tgw_reorder_table's
  done_count), every earlier run passed; quarantine_outputs fails on port
  3 (``REORDER_STATUS 00001000 5930 cycles after every entry was
  quarantined, expected none quarantined``) and passes on the RTL as it
  stands. Both sign-off configurations list it as a further bench run.

The partition stages ran first (``make port-final port-views``, 8 threads),
with CI and the fault's bench builds beside them, and ``make signoff``
then found them up to date and ran the rest.

2 Partition
===========

The partition's ECO rounds gained 7.3 ps of setup at SS (14.2 ps before
the rounds, 21.5 ps after; eco-setup-check passes). Its sign-off run
ended with SIGNOFF PASS, 28 groups, setup +21.7 ps at SS, hold +9.4 ps at
FF, 33.1 mW, 9,315.6 um2 of cells: every figure that it wrote to
``runs/signoff.csv`` equals build R's. Its mutants group, with
quarantine_outputs among the further runs, caught 30 of 30 over all
modules and 20 of 20 in control logic.

3 Top flow
==========

Every stage ran at 8 threads, and every flow reading equals build R's.

========================= ================ ================ =================
Stage (flow's reading)    Setup SS (ps)    Hold FF (ps)     Note
========================= ================ ================ =================
7_cts (repair session)    +0.6             +12.0
8_global_route            -9.2             -38.6            overflow 0
9_detail_route            +2.6             -29.0            routed extraction,
                                                            first ECO round
9_eco, after the rounds   -14.8            +9.1             incremental
final                     -8.4             +4.8
========================= ================ ================ =================

The ECO stage ran through where it had stopped on builds M, N and R, and
wrote::

  before_ps 2.6
  after_ps -14.8
  loss_ps 17.3
  limit_ps 10
  result FAIL

``make signoff`` then ran ``make eco-setup-check``, which failed the top
(``eco setup check build/tgw_top/9_eco.setup.rpt: FAIL: setup at SS 2.6
ps before the rounds, -14.8 ps after, 17.3 ps lost, limit 10 ps``) and
passed the partition, and went on to the top's sign-off run and the other
checks.

4 Own checks
============

``make signoff`` ran each of the project's checks on the routed levels
after the top's final stage. Every figure equals build R's.

================================ =============================================
Check                            Result on build S
================================ =============================================
eco-setup-check                  FAIL: top 17.3 ps lost (limit 10 ps);
                                 partition passes (7.3 ps gained)
flat-timing-final, SS, func      heads to grant +13.2 ps, grant to pop
                                 +240.8 ps; core_clk overall -0.9 ps
                                 (u_crossbar.select3_q[4]_reg to the
                                 crossbar's output 0 clock gate enable);
                                 core_clk 530.8 to 663.0 ps, skew 132.2 ps
                                 (FAIL)
flat-timing-final, FF, func      FAIL: -10.6 ps, m_axis_tready to
                                 u_local.stored_q[2]_reg
flat-timing-final, shift         SS passes; FF -33.6 ps, u_port3/port_rst_n_reg
                                 to u_port3/u_eb.u_core_reset_write.stage2_reg
                                 RESETN (FAIL)
rx_clk insertion                 230.4 to 247.1 ps, skew 16.3 ps
physical-check-final             partition passes (52.8% utilization, SLVT
                                 2.8%, hold buffers 2.40%); top fails on hold
                                 buffers (6,580 cells, 11.39%; SLVT 7.1%)
scan-check-final,                pass: 4 chains in the partition, 4,496
scan-shift-final                 cycles, 0 mismatches
scan-shift-top-final             pass: 20 chains at the top, 4,496 cycles,
                                 0 mismatches
================================ =============================================

5 Sign-off
==========

The top's run (both modes, SS, TT and FF, bench of commit f937779) ended
with SIGNOFF FAIL, as on build R: 26 groups pass, clocks fails, and slack
and electrical are open on the pending list::

  fail setup/func/SS: -0.014835 ns (at least 0), m_axis_tready to u_local.stored_q[1]_reg/D; 5 of 9775 endpoints miss
  fail port_skew/func/SS/core_clk: 0.048391 ns (at most 0.04705), u_arbiter.take_request_q[4]_reg/CLK at 0.6175, mean 0.5691; 4 of 417 port registers over
  fail slew/func/SS: 1 pins over; worst output8705/A 0.3217 ns (at most 0.32)

Hold passes at +9.0 ps at FF, and the figures that the run wrote to
``runs/signoff.csv`` (setup -14.835 ps, 163.97 mW, 4,209.7 um2 of cells)
equal build R's. Its mutants group caught 30 of 30 over all modules and
18 of 20 in control logic. ``make signoff`` took 238 minutes from the
partition's views and exited with status 2, on the top's sign-off run and
on eco-setup-check, flat-timing-final and physical-check-final.
