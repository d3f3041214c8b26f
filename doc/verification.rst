==========================================
Ennadai-TGW verification
==========================================

1 Testbench
===========

The top-level testbench ``tgw_tb`` holds one ``tgw_top`` with its default
parameters as ``dut``, written from the specification (Ennadai-TGW die-to-die
test gateway) and the interface description alone. Every port of the gateway
faces a model: a far die on each RDI port, a local test controller on
``m_axis`` and ``s_axis``, and a four-phase requester on the register port.
A transaction-level reference model checks every flit that leaves the
gateway. The bench reaches no signal inside ``dut``.

The files are listed below.

======================= =======================================================
File                    Contents
======================= =======================================================
tb/tgw_ref_pkg.sv       reference model: flit fields, CRC, route table, expected
                        forwarding, response order, status and counters
tb/tgw_tb_pkg.sv        controls and statistics shared by the models
tb/tgw_far_die.sv       far-die link model for one RDI port
tb/tgw_local_ctrl.sv    local test controller, m_axis sink and s_axis responder
tb/tgw_tb.sv            clocks, resets, register requester, the runs and the six
                        counterexample cases
======================= =======================================================

The bench is built with ``verilator --binary --timing`` and runs once for each
run name, given as ``+test=NAME``, with the core period given as
``+period_ns``. A run may name several tests joined by ``+``, which then
follow each other after one start-up. A run ends with ``BENCH PASS`` only if
no check failed.
Bench processes act on the falling edge of their clock, so that outputs of
the gateway are read when stable and inputs are taken at the next rising
edge.

scan_clk runs at its 10 ns period in every run, so in functional mode every
clock mux must ignore it. The end of the resets run puts the gateway in test
mode. test_mode is raised with scan_en held at 0 and every model follows
scan_clk, while the functional clock pins keep running. The gateway then
works only if every clock mux selects scan_clk.

2 Far-die model
===============

2.1 Link protocol
-----------------

Each far die implements the link protocol of specification section 4 from the
far side: the training pattern and the train-flit handshake with state_lost and
the next expected sequence number, CRC-16, sequence numbers, the cumulative
acknowledge with its window of 64, NAKs in update flits, go-back-N replay from
its retry copy, the replay timer of 256 cycles, the eight-replay retrain, the
retrain on a flit unacknowledged for eight epochs (counted apart from its
other trainings), the training timeout of 2048 cycles, cumulative credits with their window of 24,
a receive queue of 24 flits for each class, rate_hold and the transmit order
of section 4.6. Its train flits carry 24 less the occupancy of each queue,
and it takes neither the acknowledge nor the credit counts of a train flit
that it receives. In its handshake it restarts from the pattern phase on 128
pattern beats in a row from the gateway. Its clock is the forwarded
``rx_clkN``. It samples the gateway's transmit pins on ``core_clk`` into an
elastic buffer of 8 beats and sets rate_hold while the buffer holds more
than 4. While its clock is stopped it takes no beat.

A responder in each far die answers every forwarded non-posted request with
the tag that the request carried. Each far die also runs its own traffic
generator.

2.2 Latency
-----------

The far die's latency follows the credit loop of specification section 8.1.
Its stages are given in the table below.

=============================================== ======
Stage                                           Cycles
=============================================== ======
channel, gateway to far die                     2
elastic-buffer read                             1
receive stages to the decoded flit              9
transmit stages to the far die's pins           9
slot alignment                                  0 to 1
channel, far die to gateway                     2
answer of a non-posted request, after its pop   40
=============================================== ======

From the last beat of a flit at the far die's receive pins to the first beat
of a flit that its credits allowed, the far die takes 20 cycles. With the
answer time, a far die turns a request into a response in about 60 cycles.

2.3 Channel
-----------

The 16 byte lanes from the far die to the gateway are skewed by 0 to 3 valid
beats each, chosen at random for each run. The direction from the gateway to
the far die carries no skew. A far die sends two update flits after the last
flit of a burst, so that the last bytes of a skewed flit reach the gateway
while the link is otherwise quiet (section 5).

2.4 Error injection
-------------------

The events that a run can inject are listed below.

================================= ============================================
Event                             Effect
================================= ============================================
corrupted outgoing flit           one bit of a new sequenced flit inverted
corrupted incoming flit           one bit of a received sequenced flit
                                  inverted, or every received flit that
                                  arrives in order while no replay is awaited
dropped NAK, either direction     both beats of the NAK removed
dropped or added valid beat       one beat removed or one random beat added,
                                  toward the gateway or from it
pattern burst                     seven pattern beats and one random beat sent
                                  at a flit boundary of a running link
bad update flits                  a run of update flits with an inverted CRC
                                  bit, sent while nothing is unacknowledged
lost link state                   far die retrains reporting state_lost
far-die retrain                   far die retrains on its own and keeps its
                                  link state
receive clock at twice the rate   far die trains at twice the core frequency
long pattern                      192 or 256 pattern beats in place of 64
spoiled train flits               every other train flit sent with state_lost
                                  inverted, so with a bad CRC
lost train_ack                    the gateway's train flits with train_ack
                                  dropped until a gateway flit of another kind
                                  has arrived
silent handshake                  nothing sent after the pattern, and the
                                  training timer stopped, until the gateway's
                                  next pattern
lost flits after training         the first four flits after the next training
                                  sent with a bad CRC
deeper queues                     48 more entries in each receive queue,
                                  advertised in train flits
slow sink                         receive queues popped in a set share of
                                  cycles, or not at all
duplicated answer                 an answer sent twice, the copy with 32
                                  payload bits inverted, by a far die or on
                                  s_axis
stale responses                   responses with random tags while no request
                                  is outstanding, by a far die or on s_axis
s_axis gaps                       one to three idle cycles after 30% of the
                                  s_axis transfers
marker bytes                      30% of the request payload bytes set to 0xBC
lone marker                       0x4A then 0xBC on one lane only, between
                                  eight beats of zeros, ahead of the pattern
                                  of a training that the gateway starts, with
                                  that lane skewed by 1 beat and the next lane
                                  by 3 until the next training
lost gateway flit                 the next gateway flit received in order
                                  corrupted on its first arrival and on a set
                                  number of replays
lost update flits                 every update flit from the gateway
                                  corrupted
held answers                      answers kept back until the run releases
                                  them together
spoiled train_ack flits           the far die's train flits with train_ack
                                  sent with a bad CRC, so that the gateway
                                  comes up only on the far die's answer
stale NAKs                        two NAKs after each answer to a train flit,
                                  with the acknowledge that the gateway held
                                  before the training, until a gateway flit
                                  of another kind arrives
retrain on accept                 a far-die retrain as soon as it has taken a
                                  flit that it has not yet acknowledged
near-pattern burst                eight beats of the training pattern with one
                                  lane set to 0x00, sent at a flit boundary
slow response sink                responses popped in a set share of the
                                  queue pops, so that response credits bind
lost new acknowledge              the update that first carries a new
                                  acknowledge corrupted, and the next flit
                                  received, so that the NAK carries it
stray train flit                  one train flit with train_ack sent by a far
                                  die that has long been up
lost flit in a checkpoint group   the lost gateway flit above, taken only
                                  when its sequence number lies in a chosen
                                  group of 16 (bits 6:4), or only when it
                                  opens that group and its request count
                                  lies in a chosen half (bit 7)
stopped receive clock             rx_clkN held low while rx_rst_nN is
                                  released, or stopped before rx_rst_nN or
                                  every reset is pulsed, so that the far die
                                  and the buffer's write side stand still
second restart                    RETRAIN written twice, or a far-die retrain
                                  made twice, the second a swept delay after
                                  the first
bad credit counts                 update flits whose request and response
                                  counts run 8 ahead, sent with the CRC of
                                  the true counts while nothing is
                                  unacknowledged
split marker bytes                eight beats of zeros ahead of the pattern
                                  of a training that the gateway starts,
                                  with 0x4A three beats ahead of the first
                                  pattern marker on every lane but one, and
                                  on that lane 0x4A four beats and 0xBC one
                                  beat ahead, all lanes unskewed until the
                                  next training
early marker                      eight beats of zeros ahead of the pattern
                                  of a training that the gateway starts,
                                  with 0x4A one beat ahead of the first
                                  pattern marker on every lane but one, and
                                  on that lane 0x4A four beats and 0xBC one
                                  beat ahead, all lanes unskewed until the
                                  next training
pattern burst with a gap          the pattern burst above with one idle
                                  cycle ahead of it or between two of its
                                  beats
lost far-die flits                a set number of copies of each of the far
                                  die's next sequenced flits lost, whole or
                                  with a bad CRC
whole gateway losses              the lost gateway flit above removed whole,
                                  so that the far die sends no NAK
================================= ============================================

3 Checks
========

3.1 Reference model
-------------------

The reference model registers each request when a far die first puts it on
its link. Payload bits 31:0 carry a serial number and bits 34:32 the sending
port, so a request is recognised wherever it arrives. The checks are given in
the table below.

=========================== ====================================================
Check                       Rule
=========================== ====================================================
forwarded content           bits 199:0 unchanged, except the tag of a
                            non-posted request
output                      the route of dest_die at the time the request was
                            sent
order                       a request leaves only after every earlier request
                            of its source for the same output
exactly once                a request arrives at most once and, unless it may
                            be lost, at least once
response order              responses reach each port in the order of its
                            non-posted requests
response content            original tag, dest_die the request's src_die,
                            src_die the request's dest_die (die_id for an error
                            status), the responder's payload for status ok and
                            zero otherwise
status                      ok, or the error status that the run caused
local link                  link-field bits 255:200 zero, tlast on beat 1,
                            tvalid and tdata held until the transfer
link protocol               CRC, reserved bits, control-flit fields, NAK only
                            in update flits, no credit overrun, state_lost as
                            expected
first flit after training   the far die's next expected sequence number (0
                            after a cleared state), even when the far die
                            drops it in its own handshake
transmit window             no new gateway flit more than 64 ahead of the
                            far die's last acknowledge sent
credit cover                no credit count taken that runs more than 24
                            ahead of the far die's flits sent in its class
padding                     after an update flit, no more than two update
                            flits in a row repeat its link fields, each
                            within 200 cycles of the flit before (the
                            keep-alive comes after 256)
count lead                  while a gateway flit is lost, no count that the
                            gateway sends leads the lost flit's own by more
                            than 231 credits or 191 acknowledges
training pattern            in a run of pattern beats from the gateway, marker
                            beats exactly eight beats apart, and the first
                            pattern after each core_rst_n opening with a
                            marker beat
counts after clearing       the first counts after a training that clears
                            link state at least those of the last train
                            flit and at most 24 plus the far die's flits
                            sent since
flushed requests            while a run marks an output as flushed, no
                            request sent before the mark arrives there
sequence                    gateway sequence numbers step by one or go back
                            for a replay, never forward by more than one
                            (judged before the far die's own losses, and not
                            after a dropped or added beat until the next
                            pattern)
stray train flit            no train flit from the gateway after a far die
                            that is up has sent one unasked, until the next
                            training
idle counts                 once no sequenced flit has arrived for 300 cycles,
                            so that nothing is unacknowledged and no count is
                            held back, no count of an update flit goes back
barred response             no response, after a training that clears its
                            requester's link state, to a request that had
                            reached its output before that training started
counters                    read at the end of each run and compared
=========================== ====================================================

A request may be lost only after an event that the specification allows to
lose it: its output or its requester's link went down, its sender cleared link
state, or core_rst_n. Requests waiting on a port whose link went down may then
complete with status link down. The gateway sees its end of a link go down
some cycles before the far die does, so a link-down status is accepted if the
output's link went down within 200 ns before or after the response arrived.

A requester that clears link state restarts its tags and can match a
response only by its tag, so no response of a request granted before that
training may reach it. The model bars the response of every request that had
reached its output before the training started, and recognises a barred
response by its payload. The port's other waiting requests may then be
answered or not, since they may have been granted after the link came up.

3.2 Resets
----------

From the fourth cycle of core_rst_n on, every rdiN_tx_valid, m_axis_tvalid and
s_axis_tready must be 0. From the third reg_clk cycle of reg_rst_n on, csr_ack
must be 0. Outside reset, no valid or ready output may be unknown. Nothing is
judged before the first reset has acted.

rx_rst_nN is asserted asynchronously, so the link goes down at once. The
gateway may finish the flit in its output register, but no flit beat may
leave port N later than the fifth core_clk cycle after rx_rst_nN falls (a
beat of the next training's pattern may). The bound is two edges for the
reset to reach link state and three for the flit in flight, and an extra
flit takes two more. When rx_rst_nN is released while rx_clkN is stopped,
the buffer's write side cannot leave reset, so port N must send nothing for
200 cycles and must then train once after the clock starts.

The clock may also stop first, which is the usual order when a far PHY goes
down. The resets run stops rx_clkN low on each idle port in turn and then
pulses rx_rst_nN for 10 + 10 N cycles. The rx_clock_stopped run stops all
four receive clocks after traffic and pulses every reset for 24 cycles. In
both, a port whose clock is stopped must send no valid beat for 5,000 cycles
after the release, which is longer than two training attempts, and
LINK_STATUS must show it down with RETRAINS unchanged. Once its clock starts
it must train in one attempt, with RETRAINS one higher and EB_OVERFLOWS 0,
and carry traffic. A power-up with the receive clocks stopped is judged by
the four-state check (section 7.3). In two-state simulation a flop that
starts at 1 under a clear that is already asserted at time zero sees no
edge and keeps its value, so the bench cannot judge it.

The bench runs start from Verilator's zero values. Runs from its random
values (+verilator+rand+reset+2) are not part of the bench, and with
+verilator+seed+1 the workload and late_response runs stop at 1 ns, the
first core_clk edge, before the bench's core_rst_n has acted, on the
ingress queue's check that a request grant meets a valid head. Seeds 2, 3,
5 and 7 pass late_response. The cause was not traced, so the checks' wait
for a first reset is open in a random start.

After the start-up reset, no port may send its first pattern beat before
the twelfth core_clk cycle after core_rst_n rises (Ennadai-TGW die-to-die
test gateway, section 3.3). The resets run also pulses core_rst_n for a
quarter of a cycle, three times, placed 3 to 5 cycles ahead of a training
that far die 0 makes port 0 start. Each port's RETRAINS must then read
exactly 1, the training after the reset, because the top's first cycle out
of reset sees the partitions' status at its reset value.

In test mode the reset pins act without their synchronizers. After core_rst_n
ends, s_axis_tready must therefore rise exactly two cycles earlier than in
functional mode, where the bench measures the same delay at the core_rst_n of
the resets run. All four links must then train on scan_clk and carry the ring
traffic. After a core_rst_n pulse given alone in test mode, with every
rx_rst_nN high, every link must train again and no far die may see
rate_hold, because far die and gateway share scan_clk and each elastic
buffer's write side restarts at slot 0 (Ennadai-TGW die-to-die test gateway,
section 3.3).

3.3 Training restarts
---------------------

An end in its handshake that receives 128 pattern beats in a row restarts
from the pattern phase (Ennadai-TGW die-to-die test gateway, section 4.2).
The retrain_handshake run makes each end of port 3 restart while the other
is in its handshake, with no lane skew on that port. RETRAIN is written twice,
the second write 0 to 240 cycles after the first access has ended, in steps
of 2, so that for the shorter delays the gateway restarts while far die 3 is
in its handshake. Far die 3 then retrains twice with the same delays, so
that for some of them its second pattern meets the gateway's handshake. The
first sweep is repeated up to 60 cycles with far die 3 200 ppm fast.

After the last request, LINK_STATUS must show port 3 up while far die 3 is
up within 1,024 cycles. The end in its handshake takes 128 beats, and both
ends then need a pattern of about 64 beats and a handshake, some 400 cycles
in all. A link that recovers only through the 2,048-cycle training timer is
still down at least 1,800 cycles after any request of the sweeps. RETRAINS[3]
must grow by exactly two for each pair of writes, and EB_OVERFLOWS[3] must
stay 0. A sweep fails if no request reaches the other end's handshake. For
the writes, far die 3 counts its restarts on 128 gateway pattern beats. For
the far-die retrains, a far-die pattern that runs to 128 beats shows that
the gateway sent no marker, because it was in its handshake.

In the first sweep far die 3 is the end in its handshake, so that sweep
holds the far die and the gateway's pattern phase to the rule. The second
sweep holds the gateway's handshake to it.

4 Runs
======

The tests of the twelve runs are listed below. rx_clock_stopped runs ahead
of resets, and retrain_handshake after registers, each pair in one run
(``+test=rx_clock_stopped+resets``, ``+test=registers+retrain_handshake``),
because the sign-off bench allows at most twelve runs. The tags in the last
column name the findings of the design review (Ennadai-TGW design review,
section 1).

=================== ================================ ================================ ========
Run                 Drives                           Checks                           Covers
=================== ================================ ================================ ========
workload            each far die N sends posted      every flit, mean spacing of      R4
                    requests to die N+1 at full      sequenced flits in the eight
                    rate, for 9,500 cycles           port directions over 8,000
                                                     cycles, printed as FIGURE
                                                     port_cycles_per_flit (at most
                                                     2.0), quiet counters
mixed               the same ring with one           every flit and response, spacing R3
                    non-posted request to the local  printed as
                    controller in every sixteen      mixed_cycles_per_flit, at most
                                                     0.01 above 2 (1 + 1/16)
np_bound            only non-posted requests, each   non-posted rate over 5,000       R3
                    far die N to die N+1             cycles against the smaller of
                                                     0.5 and 16 entries over the
                                                     round trip, at least 80% of it
two_to_one          ports 0 and 2 stream posted      every flit whole and in order,   R1
                    requests to port 1, port 0 with  each source 40% to 60% of output
                    gaps between beats, while the    1, s_axis at 4 cycles a flit or
                    stitch port takes s_axis and     better (plus 8), each port 20%
                    port 0 responses, s_axis with    to 30% of the ports' stale
                    gaps; then 100 stale responses   responses over 1,200 cycles, no
                    on s_axis alone; then 300 stale  s_axis wait over 12 cycles,
                    responses from every port and    STALE_RESPONSES exact (1,420)
                    120 on s_axis at once
late_response       a far die holds an answer past a status timeout, quarantine in    R2, R6,
                    timeout of 2 ticks, then 32      REORDER_STATUS, late responses   S2
                    requests to that die, then a     dropped and counted
                    second held answer across 320    (STALE_RESPONSES, TIMEOUTS), no
                    requests, so that every          newer request completed with old
                    generation wraps, m_axis ready   data, no copy of an answer
                    half the time; then far die 0
                    stops taking flits, so the       delivered, REORDER_STATUS
                    retire path stalls while a       0x0104, 0x0004 and 0 in the
                    timeout, its late response and   stall, and 0 after the RETRAIN,
                    duplicated answers meet done     each request sent during a
                    entries; then RETRAIN of ports 1 training completed with link
                    and 2 with nothing waiting; then down and never quarantined
                    sixteen RETRAINs of port 1, each
                    with a non-posted request sent
                    while the port trains
lost_nak            far dies with deeper queues, a   the gateway stops at exactly 64  R7, S3
                    lost flit and its lost NAK       unacknowledged flits, replay by
                    toward every far die, then from  timer, nothing lost or
                    far die 0, then NAKs both ways   duplicated, no training,
                    at once on port 3                CRC_ERRORS, REPLAYS
rx_clock_stopped    the ring, then all four rx_clkN  nothing sent, LINK_STATUS and    R8
                    stopped and every reset pulsed   RETRAINS 0 for 5,000 cycles,
                    for 24 cycles                    then one training each, no
                                                     overflow, traffic, quiet
                                                     counters (section 3.2)
resets              rx_rst_nN on each port with      keep-state training and replay,  R8, S4
                    spoiled far-die train flits,     link-down completions, last flit
                    then on each idle port with      beat within 5 cycles, nothing
                    rx_clkN stopped at the release,  sent and no training while
                    then with rx_clkN stopped before rx_clkN stands, then one
                    rx_rst_nN is pulsed, a write     training and no overflow, an
                    abandoned by reg_rst_n, then     access in the first cycle after
                    core_rst_n with a register write each reset, state_lost training
                    waiting through it, all in       after core_rst_n, outputs idle
                    mid-traffic; then test mode      in reset, test mode (section
                                                     3.2)
beat_errors         a pattern burst on every port,   CRC_ERRORS exact and no training R9
                    then near-pattern bursts with    after the bursts, one attempt
                    each lane spoiled in turn, then
                    every far die retraining on its
                    own, then each far die again     for each far-die retrain, at
                    with stale NAKs and spoiled      most one replay started by the
                    train_ack flits, then a dropped  training behind the stale NAKs,
                    and an added beat in each        a training after each beat
                    direction, and an elastic-buffer error, every flit delivered,
                    overflow; before the beat        RETRAINS, EB_OVERFLOWS, no
                    errors a stray train flit from   answer to the stray train flit,
                    every far die, a flit toward     exactly one training and eight
                    every far die lost 8 times, and  replays for the flit lost 8
                    a flit toward far die 0 lost 4   times, the count leads for the
                    times in checkpoint groups 3 and flits lost in groups 3 and 6
                    6 while it offers 360 requests
ppm                 the ring with one non-posted     no flit lost, no training, no    R5
                    request in eight for 30,000      overflow, every far die sees
                    cycles with rx_clk0 and rx_clk1  rate_hold while it is the faster
                    at +200 ppm, the others at -200
                    ppm; then the plain ring, first
                    with far dies 0 and 1 and then
                    with 2 and 3 the faster, each
                    phase ending once both have seen
                    rate_hold (at most 40,000
                    cycles)
crc_replay          4 corrupted flits in 1,000 in    every flit once, CRC_ERRORS      S3
                    both directions for 8,000        exact (over 1,024), REPLAYS[0]
                    cycles with slow far-die sinks;
                    then 1,100 bad update            and REPLAYS[2] over 1,024, no
                    flits on each idle link; then    training, replay latency at the
                    four bad credit counts from      pins (section 4.1), no credit
                    every far die with its queues    overrun
                    full and requests waiting; then
                    a lost new acknowledge on each
                    link; then far dies 0 and 2
                    corrupt every new flit until
                    each has sent 1,100 NAKs
unroutable_linkdown 1,106 unroutable requests, then  status unroutable and link down, S1
                    65,600 more, then port 0         UNROUTABLE and LINK_DOWN_DROPS
                    disabled with requests queued    (both over 1,024), UNROUTABLE
                    for it, 1,098 more posted        held at 0xFFFF, other ports
                    requests for it and requests of  running, LINK_STATUS
                    its own outstanding
registers           every register, counters, a      reset values, read and write,    S4
                    route write with requests        clear by write, unmapped
                    queued, RETRAIN, a lone marker   addresses, old and new route
                    on each lane in turn, RETRAIN of taken, one attempt for each
                    every port written again during  training, a timed-out attempt of
                    training with marker bytes in    2,048 cycles (within 4), no
                    the data, lost train_ack, lost   gateway train flit 200 cycles
                    flits after training, a silent   after the far die's last, link
                    handshake, every far die losing  state cleared, the deeper queue
                    its state in turn, then far die  filled to its 72 entries
                    3 again with a deeper queue that
                    it drains slowly
retrain_handshake   RETRAIN of port 3 written twice, both ends up within 1,024
                    0 to 240 cycles apart (0 to 60   cycles of the last request, two
                    with far die 3 200 ppm fast),    trainings for each pair of
                    then far die 3 retraining twice  writes, no overflow, each sweep
                    0 to 240 cycles apart, in steps  reaching the other end's
                    of 2, no lane skew               handshake (section 3.3)
=================== ================================ ================================ ========

Twelve runs check the reorder table's handling of responses that never come,
that come from before a cleared link state or that come late within the
responder limit, the hold after core_rst_n and the quarantine bound under a
NAK that nothing answers, the quarantine bound on each far-die output, the
rate of the local link, and the egress FIFO's drops at a training that
clears link state. They are listed below. The sign-off bench takes twelve
runs at most, so ``make bench-runs`` makes these twelve on the build of the
counterexample cases and prints the number passed and failed. Each read of REORDER_STATUS is timed from its start to its end, so
the quarantine bounds of lost_response hold whatever the entries' tick
phases, with 8 cycles for the register stages.

===================== ===================================== ===========================================
Run                   Drives                                Checks
===================== ===================================== ===========================================
lost_response         timeout of 1 tick, 16 non-posted      each request completes with status timeout,
                      requests to the local controller,     TIMEOUTS 16, REORDER_STATUS 0x1000, still
                      which takes them and never answers,   0x1000 until 5,632 cycles after the first
                      then a non-posted request from port 0 entry could have timed out and no entry
                      to port 2 and a posted request from   quarantined 5,888 cycles after the last,
                      port 0 to port 3                      then the non-posted request answered and the
                                                            posted request forwarded within 600 cycles
reset_response        far die 1 answers after 3,000         the old answer never reaches port 0 and is
                      cycles, a non-posted request from far counted in STALE_RESPONSES (1), the new
                      die 0 with tag 1 to port 1, then      request completes with status ok and its own
                      core_rst_n for 30 cycles 200 cycles   answer, no timeout or link-down drop
                      later, then a second request from far
                      die 0 with the same tag to port 1
requester_cleared     far die 2 answers after 3,000         the old answer never reaches port 0 and is
                      cycles, a non-posted request from far counted in LINK_DOWN_DROPS (1), the new
                      die 0 with tag 0 to port 2, then far  request answered, no stale response or
                      die 0 loses its link state 300 cycles timeout
                      later and sends a request with the
                      same tag to port 3
local_rate            far die 2 streams posted requests to  spacing of beat 0 on m_axis, of far die 2's
                      the local controller and far die 0 to flits at its pins and of port 0's stream
                      port 2, both at full rate, with       into the gateway and out of port 2, each at
                      m_axis_tready held at 1               most 2.01 cycles a flit over 6,000 cycles,
                                                            quiet counters
cleared_request       far dies 1 and 3 fill the table with  R1's response discarded and counted in
                      requests to far die 2, which answers  LINK_DOWN_DROPS, far die 0 gets one response
                      after 2,000 cycles; far die 0's R1    with tag 0x00, R2's, port 0's order kept;
                      (tag 0x00) waits in its ingress queue posted requests queued with them delivered;
                      through far die 0's loss of state,    in the sweep, every response of a request
                      then R2 with tag 0x00; a mixed queue  that arrived before the clearing discarded
                      of posted and non-posted requests;
                      97 rounds moving R1's grant one cycle
                      at a time across the clearing
offered_bound         TIMEOUT 1 and m_axis_tready held at   A still quarantined 6,648 cycles after its
                      0: posted P, then non-posted A behind timeout (REORDER_STATUS 0x100); A's answer,
                      it, then streams to the local         offered at most 3,000 cycles after A,
                      controller, which holds A's answer    dropped as stale and every request answered
                      until A's tag is reused; a far-die    with its own payload; in the far-die parts
                      part on far die 1 and again on far    STALE_RESPONSES 2, then 3, CRC_ERRORS 7 on
                      die 3, A's flit and its answer each   the port, no retrain
                      lost 7 times
replayed_answer       far die 1 holds R1 (tag 1) from far   R1's answer never reaches port 0, R2 is
                      die 0 through core_rst_n, then        still held when it arrives and completes
                      answers it 2,970 link-up cycles after with its own answer; in each round the
                      R1 arrived, and R2 with tag 1 follows answer to A never reaches port 0 and the
                      (once with 7 copies of the answer     request that takes A's tag again is
                      lost whole, once with 5); then four   completed by its own answer; in the
                      rounds at TIMEOUT 1 in which far die  last round port 3 trains once, on A's
                      3 answers A 2,989 cycles after it     wait limit, 2,040 to 2,312 cycles after
                      arrived, lost whole 7 times, while    A's first beat (RETRAINS[3] one higher),
                      traffic brings A's tag round again;   A still quarantined (REORDER_STATUS
                      a last round in which far die 3 loses 0x100) 150 cycles after the last lost
                      the flit ahead of A 7 times and then  copy of its answer, and the answer
                      A 7 times, then A whole 6 more times  dropped (STALE_RESPONSES and TIMEOUTS
                      after port 3's training               one higher)
full_egress_flush     far die 0 sends 70 posted requests to no request of the batch reaches far die 1
                      far die 1, which has 48 more queue    after the cleared training, and
                      entries and loses every copy of the   LINK_DOWN_DROPS stays 0, so the six were
                      first, so port 1 stops at 64          in the FIFO and not in port 0's queue.
                      unacknowledged flits with the last    Then 24 requests delivered, RETRAINS[1]
                      six in its egress FIFO, then far die  two higher
                      1 loses its link state. Two rounds,
                      whose drops start at slots 4 and 2
nak_during_hold       inside the hold after core_rst_n far  the NAK starts no replay, port 0's hold
                      die 0 sends 30 non-posted requests    ends 23 ticks after its link came up, all
                      for port 0's own die, 24 queued and   30 answered, one NAK, CRC_ERRORS[0] 1,
                      six kept for want of credit, then a   no stale, timeout, link-down or
                      bad update flit draws a NAK for a     unroutable count, no retrain
                      flit that far die 0 cannot send
nak_during_quarantine TIMEOUT 1 and far die 0 never         the quarantines last at least the bound and
                      answering: 16 requests for port 0     end within it of the last timeout although
                      time out (REORDER_STATUS 0x1000),     the NAK stays outstanding, then the
                      then a bad update flit from far die   request answered and the posted request
                      0, which has nothing to send, and a   forwarded; TIMEOUTS 16, no stale,
                      non-posted request to port 2 and a    link-down or unroutable count
                      posted one to port 3 from far die 1
answer_past_hold      far die 1 holds R1 (tag 0x03) through far die 1 trains once, on its wait limit,
                      core_rst_n; two posted requests and   with no NAK from the gateway; R2 completes
                      R1's answer, 2,750 link-up cycles     with status link down; R1's answer, after
                      after R1, lost whole, the first       the training, is dropped (STALE_RESPONSES
                      posted request through at the         1); R3 reaches port 1 within the hold
                      seventh replay; R2 with tag 0x03      that restarted with the link, 5,625 to
                      waits for the hold, R3 after the      5,928 cycles after it came up
                      training
quarantine_outputs    TIMEOUT 1 and nothing for the local   for each port, the 16 quarantines last at
                      controller; for ports 0 to 3 in turn, least the bound and end within it of the
                      posted requests until 24 more flits   last timeout (REORDER_STATUS 0x1000, then
                      have gone to the port than to any     0), TIMEOUTS 16 higher; at the end the
                      other, then its far die never         local controller took no request, TIMEOUTS
                      answering and 16 non-posted requests  64, no stale, link-down or unroutable
                      for it from the other three far dies  count, no retrain
                      time out
===================== ===================================== ===========================================

The table judges that a quarantined entry's request has left by the done
count of the entry's own output (specification, section 6.4). In
quarantine_outputs each port's entries are granted when that port has had
more flits than any other output, and the local controller has had none,
so an entry that read another output's count, or the local one, would not
see its request leave and would stay quarantined past the bound. The other
quarantine runs send their timed-out requests to port 0
(nak_during_quarantine) or to the local controller (lost_response), and
replayed_answer's entry on port 3 ends its quarantine in the same way with
either count: all three pass with port 3's entries reading the local
controller's count, which quarantine_outputs fails on port 3.

The margin of local_rate passes a single stall of up to 30 cycles in the
window's 3,000 flits, but not a steady loss of one slot in 100 flits.

In replayed_answer a copy of the answer that is lost whole loses both beats
on the channel, so the gateway's receiver sees no error and sends no NAK,
and the far die's replay timer sends the next copy. Whether a quarantine
round brings A's tag round again before the late answer arrives depends on
the phase of A's first tick, so the four rounds start A 64 cycles apart.
STALE_RESPONSES reads 1 whether the late answer is dropped or completes
the newer request (whose own answer is then dropped), so the run judges by
the payload that port 0 receives and by the request left without a
response.

reset_response also times the hold after core_rst_n (specification, section
6.4) with the first beat of a request from far die 2 to the local controller,
sent as soon as its route is written, which must reach m_axis 5,637 to 5,895
cycles after the top's reset ends, and with that of far die 0's second
request, which must reach far die 1's pins 5,625 to 5,928 cycles after far
die 1's link comes up, each window being the hold plus the path to the pins
and the bench's allowances for the grant, the transmit slot and the
gateway's own link up.

Four runs also carry the scenarios listed below, which answer surviving
mutants (section 4.3).

=============== ===============================================================
Run             Added scenario and check
=============== ===============================================================
late_response   the scenario of reorder_cleared_late_response with 32
                follow-up requests, then three rounds in which far die 0
                streams posted requests to port 1 and far die 1 loses its
                link state 150 to 152 cycles later, with output 1 marked
                flushed until 200 cycles after the training
resets          the short core_rst_n pulses of section 3.2, and core_rst_n
                alone in test mode with no rate_hold after it (section 3.2)
beat_errors     a pattern burst with a gap on every port, eight times with
                the gap moved along, and no training; then the flit that
                opens checkpoint group 7 toward far die 0 lost four times
                while its request count is in the upper half and far die 0
                offers 360 requests, with the leads required to reach
                exactly 231 credits and 191 acknowledges; at the end, port
                1's elastic buffer overflowed until EB_OVERFLOWS[1] is odd
                and rx_rst_n1 pulsed, with one training, RETRAINS[1] one
                higher and EB_OVERFLOWS[1] unchanged, which catches the
                overflow toggle kept through the reset
registers       split marker bytes on lane 14 or 15, which carry the CRC in
                beat 1 and zeros in beat 0 of a train flit, one attempt per
                port and LINK_STATUS 0xF afterwards, then an early marker on
                each lane in turn with the same checks
=============== ===============================================================

4.1 Replay latency
------------------

The replay path is measured at the pins from the last beat of a NAK at
rdiN_rx_data to the first beat of the replayed flit at rdiN_tx_data. Its bound
is the receive path plus five cycles. The receive path cannot be seen alone at
the pins, so it is bounded by the least delay, over all flits of the run, from
a flit's last beat at rdiN_rx_data to beat 1 of the first flit at
rdiN_tx_data that acknowledges it, less one cycle for the RDI output register.

4.2 Counterexample cases
------------------------

Each counterexample of the protocol models (Ennadai-TGW protocol models,
section 4) is repeated at the design's sizes by a bench run of its own,
selected with the plusarg in the table below. In every case the gateway takes
the role in which the specification's rule binds it, so a far die is the end
that suffers when the gateway breaks the rule. ``make cases`` builds the bench
once, runs the six cases and prints the number passed and failed. The
scenarios of reorder_down_port_quarantine and reorder_cleared_late_response
also run at the end of late_response, so that the mutant and coverage runs
see them.

============================================ ====================================== ============================================
Plusarg                                      Scenario                               Check
============================================ ====================================== ============================================
``+test=case_link_lost_credit_update``       far die 1 fills port 1's request queue the gateway sends a flit within 264 cycles
                                             behind a stalled m_axis and runs out   of its last one, and far die 1's remaining
                                             of credit, then every update flit that requests are delivered
                                             returns the credit is corrupted until
                                             the gateway has been idle for 64
                                             cycles
``+test=case_reorder_cleared_late_response`` 16 non-posted requests wait on port 1, the gateway's first response count after
                                             and while ports 0, 2 and 3 and s_axis  the cleared training lies between its last
                                             load the stitch port with stale        train flit's count and 24, far die 1 holds
                                             responses, far die 1 sends their 16    all 24 response credits once the dropped
                                             answers and 8 stale responses and then responses have left, fewer than 24 of the
                                             loses its link state                   queued responses reach the stitch port, then
                                                                                    320 non-posted requests complete with their
                                                                                    own answers and REORDER_STATUS reads 0 once
                                                                                    the quarantine bound has passed
``+test=case_reorder_down_port_quarantine``  16 times, RETRAIN of port 1 with a     every request completes with link down, no
                                             256-beat far-die pattern and one       entry is quarantined after any training, and
                                             non-posted request for port 1 sent     32 later requests for port 1 complete
                                             while it trains
``+test=case_reorder_egress_discard``        six rounds in which a RETRAIN takes    in at least one round only part of the burst
                                             port 1 down while a burst of six       reaches far die 1 before the link goes down,
                                             non-posted requests for it leaves the  and REORDER_STATUS reads 0 after every round
                                             gateway, 1 to 11 cycles after the      once the answers have returned
                                             first flit of the burst has reached
                                             the pins, both delays measured first
``+test=case_link_stale_credit``             a posted request from port 1 to far    while the flit is lost, no count that the
                                             die 2 is corrupted on its first        gateway sends leads the flit's own by more
                                             arrival and its first two replays, so  than 231 credits or 191 acknowledges, and
                                             it waits for a NAK and two replay      the flit arrives after three losses
                                             timers, while far die 2 offers 260
                                             posted requests
``+test=case_link_stale_ack``                as link_stale_credit, with 130 posted  as link_stale_credit
                                             requests and 130 responses, so that
                                             only the acknowledge can pass its
                                             limit
============================================ ====================================== ============================================

The results of ``make cases`` against the RTL of commit 53d6546 are given below.

============================= ====== ================================================================
Case                          Result Reading
============================= ====== ================================================================
link_lost_credit_update       fail   37 update flits lost, then the gateway idle for 2,064 cycles
                                     until the run ended, with 13 requests stuck at far die 1
reorder_cleared_late_response fail   train flits showed 12 and then 13 free response entries, the
                                     first count after the training 16, and all 24 queued responses
                                     reached the stitch port
reorder_down_port_quarantine  pass   16 of 16 requests completed with link down, none quarantined
reorder_egress_discard        fail   1 to 3 of the 6 requests reached far die 1 in each round, and
                                     the rest stayed quarantined, 15 entries after six rounds
link_stale_credit             fail   acknowledge 192 and request count 232 ahead of the lost flit's
link_stale_ack                fail   acknowledge 192 ahead of the lost flit's, response and request
                                     counts at most 130 and 123
============================= ====== ================================================================

All six cases pass on the working tree on top of commit 17832ce, where
reorder_cleared_late_response follows the specification's restart of the
response count at the queue's free entries. Its train flits showed 12 and
then 13 free response entries, the first count after the training was 16,
and 16 of the 24 queued responses reached the stitch port.

4.3 Mutant and coverage runs
----------------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic, and every bench run must pass with none applied. The runs made are
listed below, with the default draw and with ``--seed 2``. Commit 8597a8b
holds the counterexample cases, c6083cb the first survivor tests and a068847
the answers to the second draw.

============== ========= ======== ================ ============================
Run            Draw      Bench    All modules      Control logic
============== ========= ======== ================ ============================
so_mutants     default   8597a8b  28 of 30, 93.3%  17 of 20, 85.0%
so_mutants2    default   c6083cb  28 of 30, 93.3%  18 of 20, 90.0%
so_mutants4    default   a068847  28 of 30, 93.3%  18 of 20, 90.0%
so_mutants_see seed 2    c6083cb  21 of 30, 70.0%  14 of 20, 70.0% (2 proved
d2                                                 equivalent)
so_mutants_see seed 2    a068847  24 of 30, 80.0%  16 of 20, 80.0% (2 proved
d2c                                                equivalent)
bar                               85%              70%
============== ========= ======== ================ ============================

The survivors of the default draw at 8597a8b are listed below with the
verdict on each.

======================================== ============== ================================================
Mutant                                   Verdict        Reason
======================================== ============== ================================================
0: pattern_count[1] inverted at the flop equivalent     the inversion maps the count onto itself with
output (tgw_link_rx)                                    the same cycle of eight values, and a reset or
                                                        any other beat loads the same start, so
                                                        pattern_run still rises on the eighth pattern
                                                        beat in a row and every eighth after it
20: stage1 of the core reset             not observable the elastic buffer's write side leaves
synchronizer into port 3's               at the pins    core_rst_n one rx_clk cycle early, but receive
elastic-buffer write side stuck at 1                    beats are dropped until both of its resets have
(tgw_reset_sync)                                        ended, and the link then trains
95: train_take inverted as the load      equivalent     train_state_lost is read only with train_valid,
condition of train_state_lost                           one cycle after train_take. The mutant loads it
(tgw_link_rx)                                           in the cycle before instead, from the same flit
                                                        register, which cannot take a new flit in
                                                        between because flits are two beats apart
100: lost reset of alloc_valid_q         equivalent     no head is valid and no non-posted choice is set
(tgw_arbiter)                                           in reset, so the register loads 0 from the
                                                        second reset edge on, and every reset through
                                                        the synchronizer spans at least two edges
107: check_up stuck at 1 in              caught by      the far die retrains before it has acknowledged
fields_usable (tgw_link_rx)              beat_errors    a flit and follows each answer with two NAKs
                                                        carrying the gateway's old acknowledge. The
                                                        gateway checks one of them in the cycle in which
                                                        it comes up. A scratch build with the mutant in
                                                        every port took them and started 7 or 8 replays
                                                        on each port in place of one
======================================== ============== ================================================

The survivors of the draw with ``--seed 2`` at c6083cb are listed below. Most
sat in logic of one port that only one far die exercised.

======================================== ============== ================================================
Mutant                                   Verdict        Reason
======================================== ============== ================================================
1: padding count of an update slot       caught by      the padding check sees the endless update flits
(tgw_link_tx, port 0)                    lost_nak       of an idle link
23: test_mode stuck at 1 in a core_clk   caught by      scan_clk now runs in functional mode
mux (tgw_clock_mux)                      lost_nak
26: NAK, train and replay slots left out caught by      every far die now loses its link state
of take_flit (tgw_link_tx, port 1)       registers
95: far_state_lost stuck at 0            caught by      as above
(tgw_link_train, port 2)                 registers
96: marker compare of one lane stuck at  caught by      near-pattern bursts with each lane spoiled
1 (tgw_link_rx, port 3)                  beat_errors
7, 90: a bit of the arbiter's sent       open           the slow sinks of crc_replay did not expose the
request count for port 2 inverted, a bit                wrong counts. A run whose far die holds a full
of the sent response count for port 1                   queue of each class across a keeping training is
stuck at 1 (tgw_arbiter)                                still missing
106: the take condition of fc_rsp_credit open           the count of the last flit of any kind is taken.
inverted (tgw_link_rx, port 2)                          it differs from a correct take only for bad or
                                                        train flits, and no run yet sends enough
                                                        responses into a full far-die queue at that
                                                        moment
110: far_expected_ok stuck at 1          open           no far die yet keeps its link state while
(tgw_link_rx, port 2)                                   advertising an expected number outside the
                                                        gateway's retry window
92: beat1_busy_q stuck at 0              open           m_axis stalls half the time in late_response
(tgw_local_link)                                        without exposing it
11: reset value of the arbiter's order   open           the order after reset becomes cyclic among
bit for sources 1 and 4 inverted                        sources 1, 2 or 3 and the retire path, which
(tgw_grant_order)                                       stalls an output only if the three meet there
                                                        before any of them is granted. No run arranges
                                                        that first contest
8: clock of one ingress slot's clock     equivalent in  the slot register loads the same value half a
gate inverted (tgw_clock_gate)           RTL simulation cycle early, and no reader takes a slot in the
                                                        cycle in which it is written
10: lost core_rst_n reset of the         equivalent     the synchronized request is 0 in reset, so ack_q
register bridge's ack_q (tgw_csr_bridge)                loads 0 from the second reset edge on
14: stage2 of the core reset             not observable as survivor 20 of the default draw
synchronizer into port 2's               at the pins
elastic-buffer write side stuck at 1
(tgw_reset_sync)
29: reset value of adv_rsp (tgw_link_tx, equivalent     the first training after core_rst_n always
port 2)                                                 clears link state, which loads adv_rsp before
                                                        any flit carries it
======================================== ============== ================================================

The RTL of e6621cb adds the protocol-model rules and the partition's reset
register, which moves every draw. The partition's own sign-off draws its
mutants inside ``dut.u_port0``, and the top's over all modules. Both were run
with the default draw on that RTL, with the bench before the answers below,
after them (e540351) and with the idle-count and bad-count checks added
(d5a1c0b), as given in the table below.

========== ===================== ======== ================ ================
Level      Run                   Bench    All modules      Control logic
========== ===================== ======== ================ ================
tgw_port   so_port_mutants       e6621cb  21 of 30, 70.0%  16 of 20, 80.0%
tgw_port   so_port_mutants2      e540351  26 of 30, 86.7%  19 of 20, 95.0%
tgw_port   so_port_mutants3      d5a1c0b  26 of 30, 86.7%  19 of 20, 95.0%
tgw_top    so_top_mutants_before e6621cb  26 of 30, 86.7%  18 of 20, 90.0%
tgw_top    so_top_mutants        e540351  26 of 30, 86.7%  18 of 20, 90.0%
tgw_top    so_top_mutants2       d5a1c0b  26 of 30, 86.7%  18 of 20, 90.0%
bar                                       85%              70%
========== ===================== ======== ================ ================

The survivors of so_port_mutants were answered by the checks and stimulus in
the table below. Each was caught in so_port_mutants2 and so_port_mutants3 by
the run named. Numbers are those of so_port_mutants (in so_port_mutants2 the
in_reset mutant is number 100).

======================================== =============== ===============================================
Mutant                                   Caught by       Answer
======================================== =============== ===============================================
8: stage2 of the rx_rst_n synchronizer   resets          last flit beat within 5 cycles of rx_rst_n
into the buffer's read side stuck at 1                   (section 3.2), since the link went down two
                                                         cycles late
11: clock enable of checkpoint group 6   beat_errors     a flit in group 6 lost four times while far
stuck at 1                                               die 0 offers 360 requests, under the count
                                                         lead check
13: constant of replay_seq + 1 inverted  lost_nak        gateway sequence never skips forward, since
(replaying)                                              one stale flit followed every replay
24: far_training set again by a far      beat_errors     stray train flit left unanswered
link flit
29: bit 2 of replay_count + 1 stuck at   beat_errors     a flit lost eight times must end in exactly
0                                                        one training
101: in_reset held at 0                  resets          nothing sent while rx_clkN is stopped after
                                                         rx_rst_nN
109: checkpoint group 3 written by every beat_errors     a flit in group 3 lost four times while newer
group                                                    flits leave
92: fc_req_credit taken from any flit    crc_replay      a corrupted far-die flit of the slow-sink
                                                         phase at e540351, which rests on random
                                                         draws. The bad counts of d5a1c0b, 8 ahead
                                                         under full queues, make it certain
======================================== =============== ===============================================

The survivors of so_port_mutants2 and so_port_mutants3 are the same, and are
listed below with the verdict on each.

======================================== ============== ================================================
Mutant                                   Verdict        Reason
======================================== ============== ================================================
7: port_rst_n left out of the status     open           the status flops load their inputs in the
registers' reset (tgw_port)                             partition's first reset cycle instead of 0,
                                                        and every input is 0 one cycle later. The top
                                                        is in reset one cycle ahead of the partition,
                                                        so the stale pulse reaches a counter only if
                                                        core_rst_n is shorter than one cycle and lands
                                                        while a status input is 1. No run has such a
                                                        pulse
17: bit 7 of group 7's checkpointed      open           the reference reads up to 128 low, so counts
request count stuck at 0 (tgw_link_tx)                  are held back at a lead of 103 instead of 231
                                                        while a group-7 flit is lost. The rule bounds
                                                        the lead only from above and a held count
                                                        goes out once the flit is acknowledged, so
                                                        only far-die credit stalls show it
25: bit 1 of pattern_index forced to 1   not a rule     the gateway's pattern starts at marker phase
between patterns (tgw_link_tx)           violation      2, 3, 6 or 7 instead of where the last one
                                                        ended. Markers stay eight beats apart, which
                                                        is checked. The specification fixes the
                                                        spacing, not the phase, and the far die aligns
                                                        on the markers wherever they fall
26: last_rsp[1] inverted at the flop     open           the effect is not understood. Endless update
output (tgw_link_tx)                                    flits with unchanged fields would fail the
                                                        padding check, and a response count that
                                                        alternates by 2 on an idle link would fail
                                                        the idle-count check of d5a1c0b, yet neither
                                                        fired
96: purge_drop inverted                  open           responses queued at a training that clears
(tgw_ingress_queue)                                     link state are kept and reach the stitch port
                                                        late as stale responses. Only the case
                                                        reorder_cleared_late_response queues them
                                                        there, and on port 1
======================================== ============== ================================================

The top's six survivors are the same in all three of its runs. Three were
argued equivalent above: pattern_count[1] inverted in tgw_link_rx (an
argument later found wrong, see below), train_take
as the load condition of train_state_lost, and the lost reset of the
arbiter's alloc_valid_q. Stage 1 of the core reset synchronizer into port 3's
buffer write side is not observable, as before. Two are new and open. The
egress FIFO's mark of slot 2 cleared after a flush (port 1) sends a flit that
a cleared training should drop, and the reference model allows it because it
cannot tell such a flit from one that entered after the flush. The deskew's
fill check reading history[3] in place of history[1] (port 2) changes only
which lone markers open a window. The lone-marker stimulus has zeros three
beats ahead of its fill byte, so both readings reject it.

The survivors of so_port_mutants3 and so_top_mutants2 were answered by the
scenarios of section 4 and the checks of section 3 on the working tree on
top of commit 17832ce. Both levels were run again there with the default
draw, with the results in the table below. so_top_mutants2 differs from
so_top_mutants only in the lane of the split marker bytes, which moved from
lane 8 to lane 14 on port 2, and in the LINK_STATUS read after them.
so_port_mutants ran before both changes, which touch only the registers
run. On the final bench the sign-off bench check passed all twelve runs in
22.2 s together (so_bench), and ``make cases`` passed all six cases. The draws are those of the runs
before, since the RTL is unchanged.

so_top_mutants3 adds the early marker on each lane to the registers run, on
top of commit 4d240b4, and changes nothing else. The sign-off bench check
passed all twelve runs in 27.6 s together with it. Coverage, the partition's
draw and ``make cases`` were not run again.

========== ================== ================ ================
Level      Run                All modules      Control logic
========== ================== ================ ================
tgw_port   so_port_mutants    30 of 30, 100%   20 of 20, 100%
tgw_top    so_top_mutants     29 of 30, 96.7%  18 of 20, 90.0%
tgw_top    so_top_mutants2    29 of 30, 96.7%  18 of 20, 90.0%
tgw_top    so_top_mutants3    30 of 30, 100%   18 of 20, 90.0%
bar                           85%              70%
========== ================== ================ ================

The nine mutants that survived before are listed below with the run that
now catches each and the check that fails. Numbers are those of the new
runs. A mutant of the partition's draw sits in every copy of tgw_port in the
bench, so its failure may be reported at any port.

======================================== =============== ===============================================
Mutant                                   Caught by       Failing check
======================================== =============== ===============================================
tgw_port 7: port_rst_n stuck at 1 in the resets          RETRAINS[0] reads 2 after a core_rst_n pulse
reset of sts_retrain (tgw_port)                          placed 4 cycles ahead of a training, because
                                                         the training start is loaded in the
                                                         partition's first reset cycle and counted by
                                                         the top, which has already left reset
tgw_port 17: checkpoint[183] stuck at 0, beat_errors     the leads reach only 120 acknowledges and 103
bit 7 of group 7's request count                         credits while the flit that opens group 7 is
(tgw_link_tx)                                            lost, against 191 and 231
tgw_port 23: pattern_index[1] forced to  lost_nak        the first gateway pattern after core_rst_n
1 between patterns (tgw_link_tx)                         starts with a fill beat, as in every run
tgw_port 24: last_rsp[1] inverted at the lost_nak        four update flits in a row with unchanged
flop output (tgw_link_tx)                                fields. The hold path also reads the inverted
                                                         bit, so the stored count toggles bit 1 in
                                                         every cycle without a flit and is right only
                                                         in every other cycle. An idle link then
                                                         carries a correct update flit every three
                                                         cycles, one cycle too far apart for the old
                                                         padding check
tgw_port 96: '!ing_rsp_grant' inverted   late_response   no flit other than a train flit within 60
in purge_drop (tgw_ingress_queue)                        cycles of the cleared training, since no drop
                                                         returns a credit, and all 24 queued responses
                                                         reach the stitch port
tgw_top 0: pattern_count[1] inverted at  beat_errors     CRC_ERRORS[0] reads 94 against 96 after the
the flop output, port 0 (tgw_link_rx)                    pattern bursts, since one burst with a gap
                                                         started a training. The hold path in cycles
                                                         without a beat reads the inverted bit too, so
                                                         each idle cycle toggles bit 1 of the stored
                                                         count, and after an odd number of them seven
                                                         pattern beats reach the compare value. The
                                                         earlier argument of equivalence missed this
tgw_top 11: filled_next[2] stuck at 0 in late_response   request 0.584, sent before port 1 cleared its
the mark, port 1 (tgw_egress_fifo)                       link state, still reached far die 1, because
                                                         slot 2 lost its mark one cycle after the flush
tgw_top 19: stage1 of the core reset     lost_nak        port 3 sent its first pattern beat 11 cycles
synchronizer into port 3's buffer write                  after core_rst_n, against at least 12. The
side stuck at 1 (tgw_reset_sync)                         write side leaves reset one rx_clk3 cycle
                                                         early, and the training starts one core_clk
                                                         cycle early, in every run's start-up
tgw_top 29: history[3] read in place of  registers       port 2 took two trainings after an early
history[1] by port 2's marker check                      marker on lane 0 (so_top_mutants3), since the
(tgw_rx_deskew)                                          mutant counts that lane's 0xBC, which follows
                                                         0x4A by three beats, and the other lanes'
                                                         first pattern marker then completes the
                                                         window with lane 0 one beat late. Yosys reads
                                                         the marker loop as one read of history[1] for
                                                         each lane, and the mutant inverts the address
                                                         of lane 0's read alone, so the split marker
                                                         bytes on lane 14 passed through an unchanged
                                                         read
======================================== =============== ===============================================

Line and branch coverage of all twelve runs together, from the sign-off
coverage check, are given below. Both levels are measured, the partition on
``dut.u_port0`` as its design file names it. No exclusion is needed.

============================== ========= ===================== =====================
Run                            Bench     Lines                 Branches
============================== ========= ===================== =====================
tgw_top, so_cov                8597a8b   1,180 of 1,180, 100%  417 of 419, 99.5%
tgw_top, so_cov2               c6083cb   1,180 of 1,180, 100%  419 of 419, 100%
tgw_port, so_cov_port          8597a8b   597 of 597, 100%      243 of 244, 99.6%
tgw_port, so_cov_port2         c6083cb   597 of 597, 100%      244 of 244, 100%
tgw_top, so_cov4               a068847   1,180 of 1,180, 100%  419 of 419, 100%
tgw_port, so_cov_port4         a068847   597 of 597, 100%      244 of 244, 100%
============================== ========= ===================== =====================

The two branches that so_cov missed were a replay that starts in the cycle in
which the acknowledge advances (tgw_link_tx, reached by the lost new
acknowledge of crc_replay) and counter saturation at 0xFFFF (tgw_registers,
reached by UNROUTABLE in unroutable_linkdown). With these additions the
twelve runs took 31.3 s together in the sign-off bench check at c6083cb
(so_bench) and 19.9 s at a068847 (so_bench3), on a shared machine. With the
mutant answers of e540351 and d5a1c0b they took 29.5 s (so_bench4) and
23.5 s (so_bench5).

The four logic changes of specification section 12 move every draw again.
The top's sign-off run of build N (bench of commit 395bc8f) caught 28 of 30
mutants over all modules and 18 of 20 in control logic, with one more
proved equivalent, and measured 1,289 of 1,299 lines (99.2%) and 472 of 477
branches (99.0%). The lines and branches left are the elastic buffer's
synchronous reset branches beside its asynchronous clears, which act only
in test mode, and two in tgw_link_tx (the else of the keepalive count and
a response-credit lead above CREDIT_LEAD). The survivors are listed below. ``make mutants`` on commit d520b84, with
the same draw, caught 29 of 30 and 18 of 20, 28 of 30 by
the twelve design runs alone without the bench runs past the sign-off
limit.

The two reorder repairs of commits f348421 and bf3bc36 move the draw once
more. The top's sign-off run of build O caught 28 of 30 mutants over all
modules and 18 of 20 in control logic, and measured 99.9% of lines and
99.4% of branches. Its new survivor, mutant 4 (u_port3.egr_done[7] stuck
at 1, tgw_port), took every request to far die 3 as gone at once, which no
run saw, since offered_bound's far-die part ran on far die 1 only. The part
now runs on far die 3 as well (commit 514fd31), and ``make mutants`` on
commit ce444ff, with the same draw, caught 29 of 30 (mutant 4 by
offered_bound) and 18 of 20. Mutant 12 of that draw is mutant 11 below, and
mutants 95 and 100 are the same as below. With full_egress_flush among the
bench runs (commit ce0643c), ``make mutants`` with the same draw caught 30 of
30 over all modules and 18 of 20 in control logic, mutant 12 by
full_egress_flush.

The 23-tick bound of commit acdc743 let mutant 4 survive again: the top's
sign-off run of build Q and ``make mutants`` in CI on commit e5d591c caught
29 of 30 over all modules and 18 of 20 in control logic. With the mutant, a
request to far die 3 counts as gone at once while port 3's done count lies
below 256, so a quarantine's bound starts at the timeout, about two ticks
after the grant, and not at the far die's acknowledge. In offered_bound's
far-die part the acknowledge of A comes about 1,300 to 1,500 cycles after
its timeout, which the 23 ticks absorb. replayed_answer's last round delays
the acknowledge of A to about 2,760 cycles after its timeout and reads
REORDER_STATUS after the last lost copy of A's answer, where the mutant has
already ended the quarantine (commit b2ccc98). ``make mutants`` in CI on that
commit, with the same draw, caught 30 of 30 over all modules and 18 of 20 in
control logic. The round catches the mutant only while port 3's done count
lies below 256, which holds in that run.

The wait limit of commit 44bd989 moves both draws. ``make mutants`` on that
commit caught 30 of 30 at the top over all modules and 18 of 20 in control
logic, with mutants 95 and 100 surviving as before and one more proved
equivalent; a mutant of tgw_link_tx's epoch clear was caught by np_bound.
The partition's sign-off run of build R passed its mutants group with two
survivors: bit 5 of the epoch counter stuck at 1, which shortens the epochs
and which none of the twelve runs sees, and the elastic buffer's overflow
toggle kept through its resets. The partition's configuration now lists the
top's further runs as extra bench runs, and ``signoff run --only mutants``
with them caught the first (by offered_bound), 29 of 30 over all modules and
20 of 20 in control logic. beat_errors now overflows port 1's buffer to an
odd count before an rx_rst_n1 pulse (commit 31aaeae). The mutants group on
that commit left the toggle surviving again, since the mutant drops only the
asynchronous clear and the synchronous reset cleared the toggle while
rx_clk1 ran. The step now stops rx_clk1 before the pulse (commit d586abb)
and fails on a build without the asynchronous clear (``EB_OVERFLOWS[1]
after rx_rst_n1 with rx_clk1 stopped reads 630, expected 629 to 629``). The
partition's mutants group on that commit caught 30 of 30 over all modules
(the toggle by beat_errors) and 20 of 20 in control logic.

======================================== ================= ================================================
Mutant                                   Verdict           Reason
======================================== ================= ================================================
8: a constant bit of the write pointer's answered by       core_rst_n pulsed alone in test mode, with
synchronous reset inverted, port 0       resets            every rx_rst_nN high, leaves two stale beats
(tgw_elastic_buffer)                                       in port 0's buffer, which then runs above half
                                                           and sends rate_hold (commit 7dee817). Caught
                                                           in the mutant run of the same draw on commit
                                                           d520b84
11: filled_next[2] stuck at 0 in the     answered by       a copy of the RTL with the mutant in port 1
mark, port 1 (tgw_egress_fifo)           full_egress_flush fails late_response, whose first flush round
                                                           there finds slots 1 and 2 filled with slot 1 at
                                                           the head, so that request 0.584 in slot 2
                                                           reaches far die 1. The mutant check simulates
                                                           Yosys's reading of the RTL, which takes another
                                                           course through the run from the same seed and
                                                           start (5,445 flits delivered to port 0 against
                                                           5,455). Its rounds find slots 0 and 1, 4 and 5,
                                                           then 2 and 3 filled, the lower slot at the head,
                                                           so slot 2 leaves in the cycle after the flush,
                                                           before its mark is lost. full_egress_flush fills
                                                           the FIFO behind 64 unacknowledged flits. In its
                                                           first round the head is slot 4, and request 0.68
                                                           in slot 2 reaches far die 1 after the cleared
                                                           training, in both simulations
95: train_take inverted as the load      equivalent        as in the default draw at 8597a8b above. Run
condition of train_state_lost, port 3                      in lockstep beside the unmutated top, the
(tgw_link_rx)                                              mutant differs in train_state_lost in 21,109
                                                           cycles and in none in which it is read
100: lost reset of alloc_valid_q         equivalent        as in the default draw at 8597a8b above. Reset
(tgw_arbiter)                                              four times at a grant, it differed only inside
                                                           reset
======================================== ================= ================================================

5 Readings of the specification
===============================

Where the specification leaves a choice open, the bench takes the reading
listed below. Each is held in one named constant or one place of a model.

=================================== ===========================================
Case                                Reading of the bench
=================================== ===========================================
answer to a train flit while up     an end answers only until any other flit
                                    has come from the far end, because two ends
                                    that are both up would otherwise answer
                                    each other without end
credits in train flits              a train flit carries 24 less the queue
                                    occupancy in every training, and the far
                                    end takes it only when training clears link
                                    state (now written in the specification,
                                    section 4.2). The advertised counts then
                                    restart at the free entries, as the far
                                    die's own do
far-die queue depth                 free, since the gateway takes the counts of
                                    the last train flit, so a far die may
                                    advertise deeper queues
src_die of an error response        CONTROL.die_id (``ERROR_SRC_IS_DIE_ID``)
link fields on m_axis               zero (``LOCAL_LINK_FIELDS_0``)
lane skew with idle cycles          skew counts valid beats, so a far die
                                    follows a burst with two update flits
full retry window                   with 24 entries of each class only 48 flits
                                    can be unacknowledged, so the lost-NAK run
                                    gives the far dies 48 more entries to reach
                                    the window of 64
test mode in the RTL                test_mode at 1 with scan_en at 0, because
                                    the RTL has no scan chains and a netlist's
                                    chains would shift in place of capture
s_axis stage rate                   one flit every four cycles is the stage's
                                    rate with s_axis offering back to back and
                                    no other response
keep-alive flit                     an update flit after 256 idle cycles, which
                                    the bench sees at the far die's pins within
                                    264 cycles of the last beat
responses dropped by a cleared      not counted in STALE_RESPONSES, since they
training                            never reach the stitch port's match
train flit from an end known to be  never answered, since the gateway has had
up                                  its other flits (section 4.2)
pattern beats in a handshake        counted from the start of the handshake,
                                    and idle cycles do not break a run, as for
                                    the eight beats that restart an up end
far die with its clock stopped      takes no beat from the gateway, as its PHY
                                    is down
rx_rst_nN released with rx_clkN     the link stays down, because the buffer is
stopped                             not out of reset on both sides
=================================== ===========================================

6 Limits
========

The bench does not check a counter event during its clearing write, or the
scan chains. Only UNROUTABLE is driven to 0xFFFF, since the other counters
share its logic and would need 65,535 events each. RETRAINS, EB_OVERFLOWS and
TIMEOUTS stay below 1,024, and REPLAYS passes 1,024 on ports 0 and 2 only,
because every replay costs a NAK round trip.

Some behaviour cannot be told apart at the pins. The cycle in which the
elastic buffer's write side leaves reset is not visible, since receive beats
are dropped until both of its resets end and the link then trains, so the
depth of that synchronizer is not checked. Only its order is, by the stopped
receive clock of the resets run. The gateway's answers to train
flits are bounded only in time (200 cycles after the far die's last train
flit), because a far die in its handshake sends a train flit in every slot.

The far die does not bound the lead of its own advertised counts. With the
48 extra entries of lost_nak, a far die that had been waiting on a lost
gateway flit advertised a request count 72 ahead of the gateway's, which the
gateway rightly ignored, and its port stalled. The lost flits of checkpoint
groups 3 and 6 therefore run in beat_errors, with queues of 24.

The far die itself is checked against a second far die, back to back, and not
against an independent model.

7 Checks outside the bench
==========================

The scan chains and the reset values of the control outputs are checked
outside the bench, on the placed databases and netlists and on the RTL. The
figures below come from the runs at commit 6dda338, with both levels placed
through ``6_place``.

7.1 Chain check
---------------

``scripts/check_scan.tcl`` walks every chain of a placed database back from
scan_out to scan_in, through buffers and inverters, and writes the chain report
``build/<level>/scan_chains.rpt``. It holds the chain plan of the
specification (section 10) apart from the flow settings that built the
chains. The check fails on any of the conditions below.

============= ================================================================
Item          Fails on
============= ================================================================
path          a chain that does not run from scan_in[k] to scan_out[k] through
              buffers, inverters, scan flops and lock-up latches alone, such
              as a cut link
clock         a flop off the chain's planned clock, such as a core_clk flop in
              the rx_clk chain
lock-up       a change of clock without a DLLx1 lock-up latch clocked by the
              launching flop's clock
ends          a synchronizer first stage as the first or last flop of a chain
coverage      a scan flop in no chain or in two
balance       chains of one clock that differ by more than one flop
partition     a top chain that does not run through its planned partition
              chain (partition N's chain j on bit 4N + j)
============= ================================================================

``make scan-check`` and ``make scan-check-top`` run it on each level, the top
taking the partition's chain lengths from the partition's report. Both pass.
``make scan-check-bad`` plants three faults in copies of the stitched partition
(``scripts/break_scan.tcl``) and requires each to fail. The run at 6dda338
gave the results in the table below.

=================== ========================================================
Fault               Result
=================== ========================================================
mixed               a core_clk flop exchanged with an rx_clk flop: chains 0
                    and 3 each fail with one flop off their clock and two
                    clock changes without a lock-up latch
sync_end            ``u_eb.u_write_open_sync.stage1_reg`` moved to the end
                    of chain 2: fails on that chain's ends
unstitched          one flop of chain 1 taken out: fails with 1 of 14,155
                    scan flops in no chain
=================== ========================================================

7.2 Shift test
--------------

``tb/tgw_scan_shift_tb.sv`` shifts a pattern through every chain of a placed
netlist (``build/<level>/6_place.v``, written by ``scripts/write_netlist.tcl``)
in Verilator. Kit cells are modelled from the functions in their slow-corner
Liberty, converted by Yosys at build time. ``tests/models/kit_cells.sv``
holds the cells whose Liberty gives no function (the ICG) and the two cells
of the clock mux, and ``rtl/models/fakeregfile_128x64.sv`` the SRAM. The
cell models have no delays.

test_mode and scan_en are held at 1 and scan_clk runs at 10 ns. The partition
runs alone with both clock ports on scan_clk, as its shift-mode SDC has them.
The top runs with its four partitions as the partition's own placed netlist,
so chains 0 to 15 shift through real partition flops behind the top's clock
muxes. Its functional clocks keep running at 941 ps, so a chain shifts only
if its mux has selected scan_clk.

Every chain takes 64 bits of 0011 repeated, then random bits, for its length
plus 256 cycles. scan_in changes on the falling edge of scan_clk, and scan_out
is read on the next falling edge. For a chain of L flops, the output after
rising edge n must equal the input taken at edge n - L + 1, inverted when the
chain report gives an odd number of inverting stages. Each chain is checked
over at least 256 cycles, so a chain one flop longer or shorter than its
report also fails. The results at 6dda338 are listed below, with the time to
build the simulator (three compile threads, code unoptimized) and to run it.

=============== ======= ============= ======= ======= ======= =====================
Run             Chains  Longest chain Cycles  Build   Run     Result
=============== ======= ============= ======= ======= ======= =====================
scan-shift      4       4,129         4,385   103 s   0.4 s   pass
scan-shift-top  20      4,129         4,385   349 s   1.0 s   pass
scan-shift-bad  4       4,129         4,385   105 s   <1 s    fails, as it must
=============== ======= ============= ======= ======= ======= =====================

``make scan-shift-bad`` ties low the SI pin of the 1,000th scan flop in a copy
of the partition netlist. That flop lies in chain 3, which failed with 1,330
mismatches in 2,618 checked cycles while the other three chains passed.

7.3 Four-state reset check
--------------------------

``tb/tgw_xcheck_tb.sv`` runs the top's RTL in Icarus Verilog, which cannot
read the RTL directly. Yosys elaborates it (``read_slang``, then ``proc``
without optimization) and writes it out as Verilog. An if or case statement
then acts as a multiplexer, which is more pessimistic about an unknown
select than the RTL's statements, so the check can only err on the side of
failing.

Every register starts unknown. All resets fall at 0.1 ns, ahead of every
first clock edge, so that asynchronous clears act even where no clock runs,
and rise at 100 ns. Every input is held at a known idle value (receive valid
0, m_axis_tready 1, s_axis_tvalid 0). The run then lasts 3,000 core cycles,
with one register read of address 0x000 in its middle. The outputs in the
table below must be known on every falling edge of their clock, from the
fourth core_clk cycle of reset (the third reg_clk cycle for csr_ack) to the
end.

=================== ==========================================================
Judged              Outputs
=================== ==========================================================
always              rdiN_tx_valid, m_axis_tvalid, s_axis_tready, csr_ack, and
                    each partition's ing_valid, egr_credit, fc_req_credit,
                    fc_rsp_credit and sts_* at its pins inside the top
with valid          m_axis_tlast while m_axis_tvalid is 1
with acknowledge    csr_rdata while csr_ack is 1
=================== ==========================================================

``make xcheck`` makes two runs. In the first every clock runs. The second is
built with ``RX_STOPPED=2``, which holds rx_clk2 low from power-up until the
register read. rdi2_tx_valid must then be a known 0 on every falling edge of
core_clk from the fourth cycle of reset until the clock starts, and the
outputs in the table are judged as in the first run throughout.

``make xcheck`` passed at 6dda338 over 3,152 core cycles, in 56 s with the
Icarus build, before it had the second run.
``make xcheck-bad`` builds the harness with ``DROP_RESET``, which holds the
m_axis_tvalid register unknown until its synchronized reset has ended, as if
it had no reset. That run fails with all 3,152 samples of m_axis_tvalid
unknown, since the register's next value depends on itself.

7.4 Shift-mode flat timing
--------------------------

``make flat-timing`` times both placed levels together in shift mode, with
ideal clocks and placement parasitics. At 6dda338 the worst setup path at SS
held with 5,329.5 ps and the worst hold at FF with 1.2 ps, the chain links
included, so the separate trees behind the partitions' clock muxes (design
review S5) give no miss before the clock trees exist.

7.5 Not checked
---------------

The shift test proves the order, length, inversion and clocking of every
chain, but not its timing, which rests on the shift SDC and on flat timing
with ideal clocks until the trees are built. Capture, fault coverage and test
patterns are not generated. The four-state check runs on the RTL only, not on
a netlist, and judges outputs at idle inputs and with one register access,
not under traffic.
