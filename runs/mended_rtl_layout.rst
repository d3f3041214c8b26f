=================================================
Layout of the mended RTL (build N)
=================================================

1 Changes
=========

Build N lays out both levels again from the RTL after four logic changes
(specification, section 12): the m_axis buffer and local credit of three
flits (top), the elastic buffer's asynchronous write-side clears and the
handshake restart on 128 pattern beats (partition), and the reorder table's
quarantine bound, requester discard and hold after core_rst_n (top). Every
stage ran from synthesis in an empty build folder, with the flow at commit
2dc4f8c and 8 threads. The partition's RTL gained 10 flops with an
asynchronous clear in each port, which stay out of the scan chains.

2 Partition
===========

The first pass ran the flow as it stood (no ECO round). Its sign-off failed
electrical on 29 pins over the 320 ps slew limit at SS, in both modes, and
record, whose figures are those of the earlier RTL::

  fail slew/func/SS: 29 pins over; worst _48048_/C 0.3901 ns (at most 0.32)

The worst net is u_deskew.lane_delay[19]_reg/QN, an SDFHx1 that drives 19
gates through 26.8 fF (16.6 fF of wire), read at 0.354 ns at the driver and
0.390 ns at the far gates. The global route stage repairs slew at a 25%
margin on its own parasitics and passed it. The partition now runs one ECO
setup round on the routed extraction (port_ECO_ROUNDS = setup, commit
2dc4f8c): it found 22 slew violations, inserted 29 buffers in 20 nets and
resized 12 cells, and the ECO's detailed route took setup at SS from +4.4
to +12.0 ps in the flow's reading.

========================= ================ ================ ================
Stage (flow's reading)    Setup SS (ps)    Hold FF (ps)     Note
========================= ================ ================ ================
7_cts                     +2.4             +11.6            3,092 hold bufs
8_global_route            +3.3             +15.0            overflow 0
9_detail_route            -0.2             +7.9             no violation
9_eco (setup round)       +12.0            +8.1             29 slew buffers
final                     +20.6            +6.3
========================= ================ ================ ================

Sign-off of the partition after the round (``signoff run
signoff/tgw_port.toml --record``, both modes, SS, TT and FF): SIGNOFF PASS,
28 groups pass (record not applicable in a recording run). A run of the
same layout without --record had failed only record, whose figures were
those of the earlier RTL; runs/signoff.csv holds the recording run.

============================== ======================================
Item                           Build N partition
============================== ======================================
setup, func, SS / TT / FF      +11.8 / +136.7 / +204.3 ps
hold, func, SS / TT / FF       +24.2 / +19.5 / +8.1 ps
slew at SS                     0 pins over, worst 0.270 ns
clock-pin slew at TT           43.4 ps
port skew, core_clk at SS      17.3 ps (limit 47.05)
IR drop                        0.37% (VDD), 0.38% (VSS)
power, workload at TT          33.7 mW
synthesized cells              42,365 (release 41,115)
cell area                      9,228.8 um2
mutants                        29 of 30 and 20 of 20
coverage (partition bench)     98.5% lines, 98.2% branches
============================== ======================================

Among the lines that the partition's bench leaves uncovered are the
elastic buffer's synchronous reset branches beside the new asynchronous
clears (tgw_elastic_buffer.sv, lines 99 to 101, 150 and 168). In functional
mode the clear is low whenever the synchronous reset is, so the branches act
only in test mode, where the clear is the rx_rst_n pin alone. The top's
coverage run (``--only coverage`` on commit 395bc8f's bench) leaves the same
branches: 99.2% of lines and 99.0% of branches.

3 Top
=====

The top ran from its tree stage on the partition's views after the round
(its floorplan to placement gave the same databases as before, so their
keys stood). The flow's own readings:

========================= ================ ================ =================
Stage (flow's reading)    Setup SS (ps)    Hold FF (ps)     Note
========================= ================ ================ =================
7_cts                     -97.0            +9.1             grant 3
7_scan_hold               n/a              n/a              175 hold bufs
8_global_route            -23.4            -13.9            overflow 0
9_detail_route            -59.9            -15.6            no violation
9_eco, flavour swaps      -21.1            -15.6
9_eco, after the rounds   -59.7            +8.9             check failed
========================= ================ ================ =================

The global route stage read -23.4 ps after repair against build M's -141.4,
with the pins and tree as scheduled (partition pins 298.5 to 300.8 ps at
the tree stage, targets 289.6 to 299.2). The ECO's functional round put in
55 hold buffers, the shift round 66, and the setup round found 119 slew
violations and inserted 113 buffers in 102 nets. Its detailed route ended
with no violation and 520,908 um of wire, and its check stopped the stage::

  eco_route: functional setup at SS -21.1 ps before the rounds, -59.7 ps after
  eco_route: the rounds cost 38.5 ps of setup at SS, more than 10 ps

Read by hand on the failed database with its extraction, the worst path
runs from u_port3/ing_rsp_head[8] through the arbiter to
u_grant0.req_grant_q_reg, the request grant register above partition 0,
and its last leg is one NOR2x2 driving a BUFx16f long-wire buffer and
53.7 fF of wire to the D pin: 99.5 ps of wire delay and 302 ps of slew,
under the 320 ps limit, so that neither design repair nor the setup
round's repair took it up. The ECO's route takes the wires off every net
and routes again from the guides, so nets that the rounds did not touch
change too. The next paths are m_axis_tdata registers (-20.5 to -13.3 ps):
m_axis_tready, with its 425 ps input budget, selects the five-slot read
mux and the load of the m_axis register, a path that the three-flit buffer
made longer.

The failed database was taken on as the stage's result with ``make
top-eco-keep`` and made final by make (build N). A second folder ran the
same stages with top_ECO_ROUNDS="func shift setup route setup" on 4
threads: its first route read -59.7 ps as well, and the second setup round
and its route ended at -58.1 ps, so that stage failed its check too.

4 Sign-off of the top
=====================

``signoff run signoff/tgw_top.toml --record`` on build N's GDS, both modes,
SS, TT and FF: SIGNOFF FAIL, 26 groups pass; clocks fails; slack and
electrical are open on the pending list::

  fail setup/func/SS: -0.059658 ns, u_port3/ing_rsp_head[8] to u_grant0.req_grant_q_reg/D; 19 of 9218 endpoints miss
  fail output_hold/shift/FF: -0.003107 ns, csr_ack_reg/QN to csr_ack; 4 of 691 endpoints miss
  fail slew/func/SS: 18 pins over; worst wire8546/A 0.5527 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.056175 ns (at most 0.04705), u_registers.increment[15]_reg/CLK
  fail slew/func/TT: 247.91 ps (at most 60), u_stitch.write_beat1_q_reg/CLK; 2 of 3852 pins over

================================ ================ ================
Item                             Build M          Build N
================================ ================ ================
setup, func, SS / TT / FF (ps)   -32.4 / +126.1 / -59.7 / +118.3 /
                                 +161.7           +160.3
hold, func, FF (ps)              +2.9             +8.9
output hold, shift, FF (ps)      pass             -3.1
slew pins over 0.32 ns at SS     1                18
clock-pin slew at TT (ps)        44.9             247.9
IR drop                          1.24%            1.16%
power, workload at TT            179.7 mW         167.0 mW
================================ ================ ================

The slew pins are the test_mode chain's branches to partitions 2 and 3,
whose long-wire buffers the legaliser put north of the partitions (as
wire8543 on build M), and gates of the top's logic at 0.34 to 0.39 ns. The
clock-pin slew is one register, u_stitch.write_beat1_q_reg, that the tree
builder hung on a branch net of 71 leaf buffers; the flow's split of heavy
nets kept it on one copy, a net that reaches a clock pin and so is routed
as a leaf. The mutation run caught 28 of 30 mutants and 18 of 20 in the control
draw (one more proved equivalent). Its four survivors are listed in the
verification plan (section 4.3): one is answered by a new check in the
resets run (caught by ``make mutants`` on commit d520b84: 29 of 30 and 18
of 20), two are equivalent and one is open.

5 Own checks
============

======================== ==========================================================
Check                    Result on build N
======================== ==========================================================
flat timing, SS          heads to grant -66.2 ps, grant to pop -68.7 ps; core_clk
                         492.6 to 635.1 ps, skew 142.5 ps (FAIL)
flat timing, FF, shift   pass (worst +8.2 ps at FF)
rx_clk insertion         252.9 to 287.8 ps, skew 34.0 ps
physical, partition      pass: 53.6% utilization, SLVT 2.9%, hold buffers 2.76%
physical, top            FAIL on hold buffers: 6,493 cells, 11.78%; SLVT 7.2%
scan chains, shift       pass: 20 chains, 4,467 cycles, 0 mismatches
skew schedule            PASS
======================== ==========================================================
