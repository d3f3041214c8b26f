==========================================
Ennadai-TGW release notes
==========================================

1 Release 1.0
=============

Release 1.0 is commit 6a9cf4b. **The design is not signed off**: the
partition ``tgw_port`` passes sign-off's release run, and the top
``tgw_top`` does not (section 3).

What was run. A new clone of commit 6a9cf4b, with ``build`` linked to an
empty folder, ran::

  make THREADS=8 signoff SIGNOFF_FLAGS=--release

which built both levels from the committed files to GDS (the partition in
107 minutes, its views, then the top in 93 minutes),
ran ``signoff run signoff/tgw_port.toml -j 6 --release`` beside the top's
build and ``signoff run signoff/tgw_top.toml -j 8 --release`` beside the
project's own checks of the routed levels (``flat-timing-final``,
``physical-check-final``, ``scan-check-final``, ``scan-shift-final``,
``scan-shift-top-final``). After it, in the same clone and build folder,
``make THREADS=4 hold-table skew-schedule handoff boundary-table`` wrote
the hold-buffer table, the skew schedule, the hand-off views and the
boundary table that the documents quote. The lock comparison ran in both
sign-off runs (the clone sits beside the locked limits).

The top's databases are those of build J (runs: top ECO, section 8): the
rebuild read the same slack at every stage (global route -109.6 ps setup
at SS and -48.4 ps hold at FF, final -98.3 ps and -61.6 ps).

2 Outcome
=========

The make target ended with an error, as it must while any run or check
fails; it took 302 minutes.

================================= ===========================================================
Run                               Outcome
================================= ===========================================================
signoff run tgw_port --release    SIGNOFF PASS: 29 groups pass (lock included), both modes,
                                  SS, TT and FF; setup +2.0 ps at SS, hold +2.4 ps at FF;
                                  die 19,520 um2; 53.7% routed utilization
signoff run tgw_top --release     SIGNOFF FAIL: 27 groups pass (lock, drc, lvs, routing, grid,
                                  ir, power, sdc, exceptions, levels, goals and record among
                                  them; the record's 16 figures equal the recorded run's);
                                  slack, clocks and electrical fail. A release run counts the
                                  pending list's rows as failures
flat-timing-final                 FAIL: functional SS -151.0 ps, FF -61.6 ps; shift FF
                                  -21.3 ps; core_clk 549.6 to 723.6 ps at SS (skew 174.0 ps)
physical-check-final              partition PASS (21 items); top FAIL on hold buffers only
                                  (10.77% against 8%; 30 of 31 items pass)
scan-check-final, scan-shift-     PASS: the chain checks, and shift through the partition's
final, scan-shift-top-final       4 chains and all 20 chains of the top (4,465 cycles)
hold-table, skew-schedule,        written; skew schedule PASS; the hand-off holds 18 files
handoff, boundary-table
================================= ===========================================================

The top's release figures: setup -98.3 ps at SS; hold -61.6 ps at FF;
port registers up to 53.2 ps from the core_clk mean; clock-pin slew
97.4 ps at TT; 31 slew pins at SS; IR drop 1.24% (VDD) and 1.24% (VSS);
power 183.7 mW at TT; die 678.24 x 226.8 um (153,825 um2).

3 Open items
============

Every miss of a sign-off group is on the pending list (signoff/pending)
with its figure and cause; the project's own checks that fail are listed
there too. In short:

================================ =============================================================
Item                             Release figure and cause
================================ =============================================================
setup at the top                 -98.3 ps (22 of 8,612 endpoints) at SS, worst u_port3/ing_req_head[2] to
                                 u_grant3.req_grant_q_reg/D: the arbiter's one-cycle loop from
                                 partition 3 to the die's centre and back (flat timing: heads
                                 to grant, grant to pop and egress beats, all into
                                 partition 3)
hold at the top                  -61.6 ps (173 endpoints; -46.4 ps at TT, -41.7 ps at SS; in shift mode -61.6 ps at FF and output hold -43.5 ps at csr_rdata[2]) at FF: port registers whose clock comes late
                                 against the budgets' reference (the mean arrival), and the
                                 dense centre's scan inputs. The ECO rounds close it in the
                                 flow but cost setup (runs: top ECO, sections 9 to 12)
clocks at the top                port registers up to 53.2 ps (88 of 405 over) from the core_clk mean
                                 against 47.05 ps; clock-pin slew up to 97.4 ps (56 of 3,550 pins, retire_data_last_reg) at TT
                                 against 60 ps; core_clk across the hierarchy 549.6 to 723.6 ps at SS, skew 174.0 ps,
                                 against 595 and 100 ps. Missed on more than three approaches
                                 (chains, a schedule, a trunk, wire settings, two clustering
                                 levels, the branch split)
electrical at the top            31 pins over 0.32 ns at SS (4 at TT and FF), worst wire1718/A 0.481 ns and u_rx_clk_mux1.u_select_inv/A 0.466 ns, on the test_mode branches, which design repair
                                 buffered along a Steiner tree across the partitions (the ECO's
                                 repeater chain mends them, and is off)
hold buffers at the top          5,728 cells, 417.6 um2, 10.77% of cell area against 8%
flat timing                      functional mode at SS -151.0 ps on 5 groups (egress beats; heads to grant -125.4, grant to pop -132.7, configuration -87.7) and at FF -61.6 ps on 2; shift mode at FF -21.3 ps on the removal into partition 3's elastic-buffer reset synchronizer (design review C10)
mixed traffic                    2.124 cycles a flit, since no path into a partition has
                                 speed-up (design review B2)
================================ =============================================================

4 After the release
===================

Commits after 6a9cf4b change no stage that the release builds with its
default settings: the top's ECO rounds (``top_ECO_ROUNDS``, off by default)
write their routed database ahead of extraction and gain a setup round and
routes between rounds (runs: top ECO, sections 11 and 12), ``make ci``
runs its steps in four lanes side by side, and the documents take the
release run's figures.
