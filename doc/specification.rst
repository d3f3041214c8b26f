===============================================
Ennadai-TGW die-to-die test gateway
===============================================

1 Design
========

Ennadai-TGW is the die-to-die test gateway of a chiplet I/O die. Test
packets arrive on four die-to-die ports. Each packet carries a destination
die ID, a tag and a scan-shift payload. The gateway forwards a request to the
port of its destination die or to the local test controller, and returns every
response to the requesting port in the order in which the gateway accepted the
requests.

The block is built in two levels. The port partition ``tgw_port`` is hardened
once and placed four times (``u_port0`` to ``u_port3``, one for each PHY). The
top ``tgw_top`` holds the route table, the crossbar with its credit-checked
arbiter, the reorder table with its response stitch buffer, the local
AXI4-Stream link and the register port. The target is ASAP7 at a core clock of
1.0625 GHz (941 ps).

Every packet is one 256-bit flit, carried as two 128-bit beats, beat 0 first,
on every 128-bit path. Requests and responses are two message classes with
their own queues and credits at every hop, so a stalled request never blocks
the response that would free it.

The ports and registers are given in the interface description (Ennadai-TGW
interface, sections 2 and 3). This document gives the function, the protocol
and the derivation of the sizes and budgets.

2 Flit format
=============

Bits 127:0 of a flit form beat 0 and bits 255:128 form beat 1. The fields are
listed in the table below. Reserved bits are sent as zero and ignored on
receipt.

============== ========= =====================================================
Field          Bits      Use
============== ========= =====================================================
kind           1:0       0 posted request, 1 non-posted request, 2 response,
                         3 control
dest_die       5:2       destination die, index of the route table
src_die        9:6       requesting die
tag            17:10     requester's tag
status         21:18     0 ok, 1 unroutable, 2 link down, 3 timeout
reserved       23:22
payload        199:24    scan-shift data, 176 bits
seq            207:200   sequence number of a sequenced flit
ack_seq        215:208   cumulative acknowledge
nak            216       negative acknowledge, control flits only
req_credits    224:217   cumulative request credit count, modulo 256
rsp_credits    232:225   cumulative response credit count, modulo 256
rate_hold      233       receiver asks the far transmitter for an empty slot
reserved       239:234
crc            255:240   CRC-16 over bits 239:0
============== ========= =====================================================

Bits 199:0 are the flit's content and travel unchanged through the gateway,
except for the tag of a forwarded non-posted request and of its response
(section 6.3). Bits 255:200 are the link fields. They belong to one link, are
written by the transmitter of that link and are zero on every path inside the
gateway.

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021) with a preset of
0xFFFF and no final inversion. Bits 0 to 239 are shifted in, bit 0 first. For
each bit, the feedback is the CRC's bit 15 exclusive-or the data bit, the CRC
is shifted left by one, and 0x1021 is added (exclusive-or) when the feedback
is 1. The result is placed in bits 255:240 with bit 15 of the CRC in bit 255.

Posted requests, non-posted requests and responses are sequenced flits. A
control flit is never sequenced, never stored for replay and carries seq 0.
Its payload bits 1:0 give its type, as the next table shows.

========= ============ ==========================================================
Type      Payload bits Use
========= ============ ==========================================================
update    1:0 = 0      carries the link fields alone, and a NAK when nak is 1
train     1:0 = 1      training handshake: bit 2 train_ack, bit 3 state_lost,
                       bits 11:4 the sender's next expected sequence number
========= ============ ==========================================================

A control flit's kind is 3, its dest_die, src_die, tag and status are zero,
and its other payload bits are zero.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below with their SDC names.

============ ========= ======================================= =================================
Clock        Period    Source                                  Domain
============ ========= ======================================= =================================
core_clk     941 ps    I/O die PLL, north edge                 everything but the items below
rx_clk0..3   941 ps    forwarded by each PHY, south edge       one port's input registers,
                                                               deskew and elastic-buffer write
reg_clk      10 ns     package management controller, north    register-port front end
scan_clk     10 ns     test pin                                every register in shift mode
============ ========= ======================================= =================================

Each rx_clkN has the frequency of core_clk within 200 ppm and an unknown,
wandering phase. It is timed as asynchronous. reg_clk is asynchronous to all
other clocks. The partition sees its two clocks on the ports ``core_clk`` and
``rx_clk``.

3.2 Modes
---------

The block has two modes. In ``func``, test_mode and scan_en are 0. In
``shift``, both are 1 and every register is clocked by scan_clk. A clock mux
(``tgw_clock_mux``) next to each clock pin at the top selects scan_clk when
test_mode is 1, so the partitions receive their clocks already muxed. The same
uncertainty (28 ps setup, 8 ps hold) and 5% on-chip variation apply in both
modes. The SRAMs have a typical timing view only and are derated by 10%.

3.3 Resets
----------

Each clock domain has its own active-low reset input. Each is asserted
asynchronously and released through a two-stage reset synchronizer
(``tgw_reset_sync``) in the domain that it resets. test_mode bypasses the
synchronizers. Apart from the elastic buffer's write-side registers described
below, all other registers use a synchronous reset, because no ASAP7 scan
flop has an asynchronous clear. No port accepts a transfer while the logic
behind it is in reset. The effect of each reset asserted alone is given
in the table below.

============= =================================================================
Reset         Effect when asserted alone
============= =================================================================
core_rst_n    Resets every core_clk register of the top and the partitions:
              queues, link state, reorder table, counters and the register
              file, whose route table becomes invalid. Every RDI receive
              beat is dropped, s_axis_tready is 0 and m_axis_tvalid is 0.
              A register access waits and is performed once the reset ends.
              Each link then trains with state_lost set (section 4.2), and
              non-posted requests are held as section 6.4 gives.
rx_rst_nN     Resets port N's deskew and both sides of its elastic buffer.
              Receive beats are dropped until both resets of the buffer have
              ended. Port N's link goes down, so every reorder entry waiting
              on port N completes with status link down (section 6.4). The
              link then trains and keeps its link state, since the core side
              lost none.
reg_rst_n     Resets the register-port front end. An access in progress is
              abandoned and csr_ack stays 0. A write that had already reached
              the core side takes effect. A new access is accepted only after
              the core side has seen the abandoned one end.
============= =================================================================

The elastic buffer is reset as one unit. core_rst_n and rx_rst_nN are each
synchronized into both of its clocks, and both pointers are held until both
resets have ended on both sides. A reset of either side therefore never lets
one pointer run while the other is held.

The write side leaves reset only on rx_clkN edges. Its registers that
core_clk samples (the read-running synchronizer, the write pointer and the
overflow toggle) are also cleared asynchronously while either reset is
asserted, so the read side never sees their values from before the reset,
whether or not rx_clkN runs. A reset given while rx_clkN is stopped, or at
power-up before it starts, therefore holds the buffer in reset (in_reset at
1, no beat delivered) until the clock runs, and the port then trains once.
In test mode core_rst_n comes from a scan flop, so only rx_rst_nN clears
these registers asynchronously and core_rst_n acts on them synchronously.

Training waits until the elastic buffer has left reset on both sides. The
first pattern beat after core_rst_n therefore enters the RDI output register
no earlier than the twelfth rising edge of core_clk after core_rst_n rises,
counted in the table below. The four rx_clkN stages span at least three
core_clk cycles, and one more when the two clocks' edges nearly coincide.

=============================================================== ======
Stage                                                           Cycles
=============================================================== ======
top reset synchronizer                                          2
partition reset register                                        1
buffer write-side reset and read-running synchronizers, rx_clkN 3
write-open synchronizer into core_clk                           2
in_reset register                                               1
training state and transmit slot                                2
RDI output register                                             1
**total**                                                       **12**
=============================================================== ======

core_rst_n enters each partition through one register, so the top's reset
synchronizer drives four flops and each partition spreads its reset in a
cycle of its own. A partition therefore enters and leaves reset one core_clk
cycle after the top. In its first cycle out of reset the top grants that
partition nothing, because its heads, credits and link status still show
their reset values. A register write reaches cfg_link_enable or cfg_retrain
no earlier than the third cycle after the top's reset ends, since the
request synchronizer of the register port is held in reset with the top. In
the last cycle before the partition's reset the top is already in reset and
takes nothing from it.

4 Link protocol
===============

4.1 Beats and framing
---------------------

Each RDI direction carries 128 data bits and a valid bit in each cycle, one
beat of a flit when valid is 1. The 16 byte lanes (lane k is bits 8k+7:8k)
may arrive skewed by up to 3 valid beats against each other. The receiver
removes the skew with a FIFO for each lane, aligned during training
(section 4.2). Beats are paired into flits by counting from the first flit
after the training pattern. A beat that is lost or added therefore misframes
every later flit until the next training. A flit's two beats need not be sent
in consecutive cycles, and a flit slot is two beats.

4.2 Training
------------

A link trains after core_rst_n, after rx_rst_nN, when it is enabled in
LINK_ENABLE, on a write to RETRAIN, after an elastic-buffer overflow, after
eight replays in a row without progress or a flit unacknowledged for eight
epochs (section 4.3), when it sees the far
end's training pattern while up or in its handshake, and when a training
attempt does not finish within 2048 cycles. A write to RETRAIN during
training restarts the attempt from the pattern phase (Ennadai-TGW interface,
section 4), as do an overflow, the far end's pattern in the handshake and the
attempt timer. The link is down from the start of training until training
ends. A training attempt has two phases.

*Pattern.* The transmitter sends the training pattern, one valid beat in
every cycle, for at least 64 beats and until its own receiver has aligned its
lanes. Each byte of the pattern is 0xBC (the marker) in every eighth beat and
0x4A in the beats between. The transmitter counts its pattern beats from
core_rst_n on and sends the marker in each beat whose count is a multiple of
eight. The first pattern after core_rst_n therefore starts with a marker beat,
and each later pattern continues the count where the last one stopped. The
receiver finds the marker on each lane and delays each lane so that all
markers leave the deskew FIFOs together. A byte 0xBC counts as its lane's
marker only when the same lane carried 0x4A in the previous valid beat, so
that 0xBC bytes in data seldom start an alignment. A beat in which every byte
is 0xBC or 0x4A is a pattern beat.

*Handshake.* The transmitter then sends train control flits, one in every flit
slot. The receiver frames the first beat after the last pattern beat as beat 0
of a flit. A train flit carries state_lost (set after core_rst_n until the
first training completes), the sender's next expected sequence number, and
train_ack, which is set once the sender has received a train flit with a good
CRC. A link end is up once it has received a good train flit with train_ack
set and has sent at least one train flit with train_ack set. Until it receives
a good flit of another kind, an end that is up answers each good train flit
with one train flit with train_ack set in its next free slot, so a lost last
train flit cannot hold the far end in training. An end that is up and
receives eight pattern beats in a row starts training. An end in its handshake
that receives 128 pattern beats in a row takes them as the far end's restart
and restarts its own attempt from the pattern phase. Both runs are counted
from the start of the handshake, and any other valid beat starts the count
again. Pattern beats restart framing only while the link is not up, so a data
beat that happens to look like the pattern cannot misframe a running link.

The threshold of 128 beats lies above any pattern that a training leaves for
the far end's handshake. The round trip is taken here as the time from a
pattern beat at an end's transmit pins to the first beat at its receive pins
that the far end sent after aligning on it. It is 9 to 12 cycles between two
gateways joined by the PHY retiming of section 8.1, and the threshold assumes
that it is below 64 cycles. An end enters its handshake only once it has
aligned on the far end's pattern and sent 64 beats of its own, and the far end
ends its pattern once it has sent 64 beats and aligned in turn. At most about
64 pattern beats therefore reach a handshake. A far end that restarts in its
own pattern phase sends 64 beats more, which can reach the handshake for up to
64 beats plus a round trip, still below the threshold.

A far end that restarts from its handshake or while up sends its pattern until
it aligns, which it cannot do on train flits. Its run at this end therefore
reaches 128 beats unless this end has already restarted or come up, and an
end that is up restarts on eight beats. After this end's restart the far end
aligns on the new pattern and ends its own, and both ends are up a few hundred
cycles later. The restarted end starts its marker search a few beats into its
pattern, so a round trip of less than about 15 cycles, as between two
gateways, can end the far end's pattern before that search has found a
marker. The far end then restarts on the same rule, about 140 cycles later. A
far end whose pattern runs on for 128 beats into this end's handshake also
restarts this end once, and the next attempt aligns on the rest of that
pattern. Every restart starts the 2048-cycle attempt timer again, so the timer
does not cut short a training that follows a restart.

Train flits carry the sender's link fields like any flit, with credit counts
of 24 minus the occupancy of each ingress queue. Their acknowledge and credit
fields are never taken through the acceptance windows. The credit counts are
used only when training clears link state. A far end's state_lost is
remembered from any good train flit of the current attempt.

When training ends, each end applies one rule. If either end's state_lost was
set, both clear their link state: sequence numbers restart at 0, the retry
buffer is emptied, the received acknowledge is reset, the far credit counts are
taken as advertised in the last train flit, and the advertised credit count of
each class restarts at 24 minus that class's ingress queue occupancy. The
partition then reports ``sts_state_lost`` for one cycle. Otherwise both keep
their link state and the transmitter replays every unacknowledged flit from
the far end's next expected sequence number, taking all earlier flits as
acknowledged. If that number lies outside the acknowledged number plus one to
the next sequence number, the end sets its own state_lost and training
restarts from the pattern phase, so the next attempt clears both ends.

The advertised counts restart at the free entries and not at 24, because the
ingress queues keep their flits through the training. The far end takes its
credit counts from the last train flit, which also carried the free entries,
so it can send only as many new flits as there are empty entries. Held
requests then leave by their grants and held responses are dropped one a
cycle (section 5.2). Each returns its credit as it leaves, so once the held
flits have gone the count is back at 24 plus the new flits popped. A restart
at 24 would promise entries that are still occupied.

4.3 Sequence numbers, acknowledges and replay
---------------------------------------------

The transmitter gives each sequenced flit the next 8-bit sequence number and
stores it, exactly as sent, in the retry buffer. At most 64 flits are
unacknowledged. Every flit, sequenced or control, carries the receiver's
current link fields: ack_seq is the sequence number of the last flit received
in order, and the credit counts and rate_hold are those of section 4.4 and
4.5. A sequenced flit is stored and sent with nak 0. A replayed flit is an
exact copy of the stored one, so its link fields are stale.

The receiver takes link fields only from flits with a good CRC. It takes an
acknowledge if it advances the acknowledged sequence number by 1 to the number
of unacknowledged flits, a credit count if it advances by 1 to 24 modulo 256,
and rate_hold always. Other values are stale and ignored. A sequenced flit with
a good CRC and the expected sequence number is accepted and written into the
ingress queue of its class. Any other sequenced flit is dropped after its link
fields are taken.

A flit with a bad CRC, or a sequenced flit ahead of the expected number
(its sequence number minus the expected one is 1 to 127 modulo 256), makes
the receiver send a NAK: an update control flit with nak 1, sent in the
next flit slot ahead of every other flit. Only one NAK is sent until the
expected flit arrives. A transmitter that receives a NAK with a good CRC first
takes its acknowledge and then replays every unacknowledged flit, oldest
first, one beat every cycle. A NAK whose ack_seq lies outside the
acknowledged number to the unacknowledged count ahead of it is ignored, and a
NAK with nothing left to replay starts no replay. CRC errors are counted
during the handshake and while the link is up.

The replay timer restarts whenever the acknowledge advances, the
unacknowledged set becomes non-empty or a replay starts. If it runs 256 cycles with flits
unacknowledged, the transmitter replays them as after a NAK. Each replay start, by
NAK, by timer or by a keeping exchange, counts one and is reported on
``sts_replay``. The count clears when the acknowledge advances or the link
goes down, and the eighth replay in a row starts training instead.

The count of replays in a row does not bound how long one flit waits,
because every acknowledge of a flit ahead of it clears the count. The
transmitter therefore also limits each flit's wait. While the link is up it
cuts the time into epochs of 256 cycles and notes at each epoch's end how
many flits are unacknowledged. A flit that is still unacknowledged at the
eighth epoch end after the one that noted it starts training in the next
cycle. A flit thus waits at most 9 x 256 = 2,304 cycles from its first send
while the link stays up, whatever the cause of its replays, and no copy of it
leaves the transmit pins later than 2,310 cycles after the first, counting
the cycle that starts training and the replay path of 5 cycles. The gateway's
quarantine bound and its hold after core_rst_n rest on this limit (section
8.7). A flit that waits that long has been lost again and again, since a
replay brings an unacknowledged flit within 256 cycles.

The replay path is five cycles at most from a NAK decoded in core_clk to the
first replayed beat at the RDI pins. Its timing is derived in section 8.3.
The first replayed flit therefore goes ahead of a pending NAK, an owed empty
slot and an owed train flit (section 4.6).

4.4 Credits
-----------

Each ingress queue holds 24 flits. The receiver advertises, for each class, a
cumulative count modulo 256: the free entries of that queue when link state
was last cleared, plus the flits that have left it since. After core_rst_n the
queues are empty, so the count starts at 24. The transmitting side may send a
flit of a class while the flits of that class sent since link state was
cleared differ from the far end's advertised count. In the gateway, this check
is made by the top's arbiter, which keeps the count of flits granted to each
port and class and compares it with the partition's ``fc_req_credit`` and
``fc_rsp_credit``.

Because counts are cumulative, a lost or stale count is corrected by the next
one. A replayed flit carries the link fields from its first send, and a flit
that is lost again and again waits through several replay timers and
trainings, so a replay alone puts no bound on how stale its fields are. The
transmitter bounds them instead. Every credit count that it sends stays within
231 (256 - 24 - 1) of the count in its oldest unacknowledged flit, and every
acknowledge within 191 (256 - 64 - 1) of that flit's acknowledge, so that no
replay can alias into an acceptance window. A count held back goes out once
that flit is acknowledged. The expected number in a train flit is the
acknowledge sent plus one, so it is held back in the same way.

tgw_link_tx takes the reference from eight 24-bit checkpoints, one for each
group of 16 sequence numbers. A checkpoint holds the link fields of the
group's first flit, or of the first flit sent after the window was empty.
That flit is never later than the oldest unacknowledged flit and at most 15
flits earlier, so the bound holds, and counts are at worst held back a little
sooner than the rule requires.

4.5 Rate hold
-------------

The receiver sets rate_hold in every flit that it sends while its elastic
buffer holds more than half its beats (more than 4), counting the two beats
that the write-pointer synchronizer still hides from the read side. Counted
from the read side alone, the flag would rise only two cycles before an
overflow. Each received flit with
rate_hold set and a good CRC makes the transmitter leave its next flit slot
empty, at most one slot in every two. At a frequency offset of 200 ppm, the
faster far end gains one beat in 5,000 cycles, and one empty slot returns two
beats, so the buffer never fills while the link is up. After an owed empty slot, at least one flit
is sent before the next empty slot.

4.6 Transmit order
------------------

In each flit slot the transmitter sends the first of these that applies:
training pattern or train flit while training, the first flit of a replay
that has just started, a pending NAK, an owed empty slot, a train flit owed to
a far end in training, the next replayed flit, a new
sequenced flit from the egress FIFO if fewer than 64 flits are unacknowledged,
and an update control flit if ack_seq, a credit count or rate_hold differs from
the value last sent, or if the end has sent no flit for 256 cycles. Otherwise
the slot is idle, except that the two slots after any flit other than such a
padding flit carry update control flits. Lane skew is counted in valid beats,
so without this padding the last beats of a burst would wait in the far end's
deskew FIFOs for the next burst.

The update flit after 256 quiet cycles repeats a lost one. Without it, a far
end whose last credits were carried by a lost update would wait for good,
because a NAK with nothing to replay brings nothing back.

5 Port partition
================

5.1 Units
---------

The receive path runs from the south edge to the north edge and the transmit
path back down. The units are listed in the table below.

=================== ========== ================================================
Unit                Clock      Function
=================== ========== ================================================
tgw_rx_deskew       rx_clk     input registers, one 4-beat FIFO for each lane
tgw_elastic_buffer  both       8-beat asynchronous FIFO with Gray pointers
tgw_link_rx         core_clk   framing, CRC check, sequence check, link fields
tgw_ingress_queue   core_clk   request and response queues, 24 flits each
tgw_egress_fifo     core_clk   6 flits from the crossbar
tgw_link_tx         core_clk   link fields, CRC, replay, transmit order
tgw_retry_buffer    core_clk   two 128x64 SRAMs, last 64 sent flits
tgw_link_train      core_clk   training, state exchange, retrain
=================== ========== ================================================

5.2 Ingress queues
------------------

A flit accepted by tgw_link_rx is written into the request queue (kinds 0 and
1) or the response queue (kind 2). The route of a request is looked up when it
is written, in the partition's copy of the route table (``cfg_route``), so the
head information presented to the top is registered. The request head gives
the output port, the posted bit and an unroutable flag. The response head
gives the tag. On a registered grant, the queue sends the head flit as two
beats on ``ing_data`` and presents its next head one cycle after the grant
arrives. Each pop adds one to the class's advertised credit count.

A training that clears link state drops the responses that the response queue
holds at that moment. The head is hidden from the top from the next cycle, a
grant already on its way still takes its flit, and the others leave one a
cycle, each adding one to the advertised credit count like a pop. The count,
which restarted at the queue's free entries (section 4.2), is back at 24 once
they have left. They are not counted in STALE_RESPONSES. Responses written
after the training are kept. The entries that the dropped responses answer
completed when the link went down and stay quarantined until their bound
(section 6.4).

The same training flags the requests that the request queue holds at that
moment. ``ing_req_cleared`` is set while the request head is one of them, and
the top discards the response of each (section 6.4). The requests themselves
are still granted in order, so the posted ones among them are delivered.

5.3 Egress and retry buffer
---------------------------

The top sends flits through the crossbar as two beats into the 6-flit egress
FIFO and gets one egress credit back for each flit that leaves the FIFO. The
depth covers the egress credit loop of section 8.1. While the link is down
the FIFO keeps its flits. They are sent after a training that keeps link
state, and dropped after one that clears it, one a cycle, each returning its
egress credit. A request that had not left when its link went down therefore
still reaches the far die, and its response ends the quarantine of its entry
(section 6.4).

``egr_done`` counts, modulo 512, the flits from the egress FIFO that are done:
acknowledged by the far die, given up unacknowledged by a training that clears
link state, or dropped from the FIFO after such a training. Each flit is
counted once. ``sts_replay_wait`` is set from the cause of a NAK until the
flit that it asks for is accepted or the link goes down. It is a status of
the link, which the top does not read.

The retry buffer stores each sent beat of a sequenced flit at address
{seq[5:0], beat}. SRAM 0 holds bits 63:0 of each beat and SRAM 1 bits 127:64.

6 Top
=====

6.1 Grant loop
--------------

Each partition presents its request head and its response head. A source
offers its response head if it has one, and its request head otherwise. The
arbiter then checks, for each output, the far die's credit for the flit's
class, the egress credit of the target partition (or the local skid buffer),
and for a non-posted request a free reorder entry. It grants one source for
each output by round robin and decrements the counts, all in one cycle. A
grant reserves its source and its output for both beats, so neither can be
granted again in the next cycle. At most one non-posted request is granted in
a cycle, chosen by round robin among the sources whose head is non-posted. An
output held after core_rst_n (section 6.4) takes no part in that choice. The
stitch write port is arbitrated in the same way among the four response heads
and s_axis.

The grant is registered in the top above the source partition. The partition
pops on the registered grant and presents its next head one cycle later, two
cycles after the grant decision, so a source can be granted once every flit
time.

A request whose route is invalid, or whose output port's link is down, needs
no output. If posted, it is granted at once, dropped and counted. If
non-posted, it is granted with a reorder entry that completes at once with
status unroutable or link down. Such an entry is not quarantined, because its
request never left the gateway.

6.2 Crossbar
------------

The crossbar has five 128-bit sources (four request queues and the retire path)
and five outputs (four ports and the local link), with a registered stage next
to each destination. Flits reach an output in the order of their grants.

6.3 Reorder table
-----------------

The reorder table has REORDER_ENTRIES entries (16, 32 or 64; 16 in this
design, section 9) in a ring. Each
entry holds the requesting port, the original tag, the source and destination
die, the output port, a status, an age, a generation count and a flag that
the requester's link has cleared its state since the request arrived. A granted
non-posted request takes the entry at the tail. Its tag is replaced by
{generation, index}, with the index in the low log2(REORDER_ENTRIES) bits, and
the entry's generation advances at each allocation.

A response from a port or from s_axis is accepted only if its index names an
entry waiting for a response, its generation equals that entry's, and it
arrives on that entry's output port. It is then written into the stitch buffer
at the entry and marks the entry done. Any other response is dropped and
counted in STALE_RESPONSES. The match is checked two cycles after the stitch
grant, so a timeout that falls inside those two cycles wins.

The retire path takes the head entry once it is done. It sets kind to
response, restores the original tag, sets dest_die to the request's src_die and src_die to the request's
dest_die (or to CONTROL.die_id for a completion that the gateway makes
itself), and sends the response through crossbar source 4 to the requesting
port under that port's response credit. The payload is the stored response's,
whatever status the responder gave, or zero for a completion that the gateway
makes itself. Responses therefore leave in the order in which
the gateway granted their requests, which keeps each port's own request order.

A response is never delivered across a clearing of link state on the
requester's link or on the output's link, or across core_rst_n. On the output
side every entry waiting on a port completes with status link down when the
port's link goes down. Its response, if the far die still sends it, is
dropped at the check and counted in STALE_RESPONSES, and so is a response
after core_rst_n that answers a request from before it. The output side
relies on every responder keeping the limit of section 7. On the requester
side the retire path discards the response and counts it in LINK_DOWN_DROPS.
Section 6.4 gives the mechanisms.

6.4 Timeouts, link down and late responses
------------------------------------------

Each entry gets a timer tick every 256 cycles, at a phase of its own because
one entry is visited each cycle. An entry's age counts ticks while it waits. When the age exceeds TIMEOUT (a register field, 0 turns the timer off),
the entry completes with status timeout. While an output port's link is down,
every entry waiting on that port completes with status link down.

An entry that was waiting for its response and completes by a timeout or by
link down is quarantined. Its index is skipped at allocation until the late
response arrives, which is dropped and counted in STALE_RESPONSES, or until
the quarantine's bound. A generation count alone would wrap after a few
hundred cycles at full rate, so a late response could complete a newer
request with the same index and generation. The quarantine rules this out. A
quarantined index still occupies its place in the ring when the tail passes
it, so quarantined entries reduce the number of outstanding requests.

The bound reuses the entry's age, which restarts at 0 when the entry is
quarantined. A tick counts towards the bound only once the request has left
the gateway, and only while the output port's link is up. The age returns to
0 in every cycle in which the link is down. The local link always counts as
up. The 23rd counted tick ends the quarantine, so a quarantine lasts at
least 22 x 256 = 5,632 cycles of link up after its request has left. An
answer that is lost on the link, whether the receiver sees the loss or not,
is resent by the far die's replays, and no copy of it leaves the far die
later than 2,310 cycles after the first, or the link trains (section 4.3).
The bound covers that wait as well as the responder's limit (section 8.7).
It does not wait on a NAK: a NAK that asks for a flit that the far die has
not sent brings nothing until the far die sends a new flit, which can take
for ever, and no answer is on the link in that time.

The table tells from two counts that a request has left. It counts the flits
granted to each output modulo 512, and an entry keeps that count, its own
request included, from its grant. Each partition counts its flits that are
done (``egr_done``, section 5.3), and the table counts the flits taken on
m_axis. At each visit of an entry that waits or is quarantined, its request
has left once the output's done count has reached the entry's count. A request
for a far die therefore leaves when the far die acknowledges it, which is after
it was offered at the far die's receive pins, or when a training that clears
link state gives it up. A request for the local controller leaves when its
last beat is taken on m_axis. The time that a request spends behind a held
m_axis_tready, in the egress FIFO waiting for credits or for its link, and in
the retry buffer through any number of replays, adds nothing to the bound. A
training of the output port
does not end a quarantine, even one that clears link state, because the far
die keeps its ingress queues through it (section 4.2) and may still answer.
A response from a responder that keeps the limit of section 7 arrives within
the bound (section 8.7). The bound is the only end of a quarantine whose
response never comes.

core_rst_n clears the table, so the first tags after it repeat tags that far
dies may still hold. After core_rst_n no non-posted request is granted to
port N until port N's link has been up for 23 ticks, counted in the same
way as the bound, and none to the local controller until 23 ticks after the
reset. The ticks are those of the entries' timer, one every 256 cycles, so
the hold ends 5,633 to 5,888 cycles after the link comes up. A response
that arrives during the hold finds no entry waiting on its port and is
dropped and counted in STALE_RESPONSES. A non-posted request whose route is
invalid or whose output's link is down is not held, since it completes at
its grant (section 6.1). Posted requests are not held either, but a posted
request queued behind a held non-posted request waits with it.

While a requesting port's link is down, the retire path discards the responses
for that port and counts them in LINK_DOWN_DROPS. It also discards, and counts
there, every response whose request arrived before its port's latest training
that cleared link state. The entry is flagged when the port reports that
training (``sts_state_lost``) in the cycle after the grant, in which the entry
is allocated, or later, and when the request was still in the port's request
queue at that training (``ing_req_cleared``, section 5.2). A far die that was
reset no longer knows its earlier tags and could take such a response for a
newer request that reused the tag.

While an output port's link is down, the top ignores its credits and sends it
nothing, so one dead link stalls neither the table nor the other ports.

6.5 Stitch buffer
-----------------

The stitch buffer has two 128x64 SRAMs, one response flit for each entry at
address {entry, beat}. It writes one beat a cycle, so responses flow at one
flit every two cycles summed over all sources.

6.6 Local link
--------------

``m_axis`` carries requests to the local test controller through a skid buffer
of three flits (the m_axis register and five stored beats), one flit as two
beats with tlast on beat 1. With m_axis_tready held at 1 it takes one flit
every two cycles, so a stream from one port to the local controller runs at
the port's full rate. The depth is derived in section 8.1. ``s_axis`` carries its
responses, with the tag as the request carried it, into an input stage of one
flit, which accepts one flit every four cycles (0.25 flit a cycle). Every
flit on s_axis is taken as a response. The local controller may answer in any
order.

6.7 Register port
-----------------

The register port is a four-phase handshake on reg_clk, synchronized into
core_clk by level signals in both directions. csr_req rises with csr_write,
csr_addr and csr_wdata stable. The core side performs the access, and csr_ack
rises with csr_rdata valid. csr_req then falls, and csr_ack falls after it. The
register map is in the interface description, section 3.

7 Integration rules
===================

The far side of every port must be an end die, whose test controller answers
requests without sending requests of its own through the gateway in order to
answer. A route through a neighbouring gateway would let each gateway's reorder
entries wait on the other's.

Every responder, the test controller behind a far die or the local
controller, must answer a non-posted request within 3,000 core_clk cycles in
which its link is up, or never. The time runs from the cycle in which the
request's first beat is offered to the responder (at the far die's receive
pins, or on m_axis with m_axis_tvalid) to the cycle in which the first beat
of the answer is offered to the gateway (at the far die's transmit pins, or
on s_axis with s_axis_tvalid). The local link counts as always up. A later
answer can complete a newer request with the same tag once the quarantine's
bound has ended (section 6.4). The bound counts from the request's leaving
the gateway, so the request's waits in the gateway do not count against the
responder. It also holds the longest wait of the answer on the far die's
link that section 4.3 allows before the link trains (section 8.7), so the
far die's link layer must follow section 4.3.

The route table is reset to invalid by core_rst_n and must be written before
traffic starts.

8 Derivations
=============

8.1 Credit loop and queue depth
-------------------------------

The credit loop runs from a pop of an ingress queue here to the next flit of
that class written into the same queue, and sets the queue depth. At one flit
every two cycles, 24 flits cover a loop of 48 cycles. The stages are counted in
the table below for a far die built like this one, with three beats of lane
skew and one retiming register in each PHY.

========================================================= ========
Stage                                                      Cycles
========================================================= ========
pop to the count register in tgw_link_tx                   1
wait for the next flit slot                                2
link fields, CRC and RDI output register                   2
PHY retiming, both dies                                    2
far die: receive, deskew, buffer, CRC, credit to arbiter   10
far die: grant, queue pop, crossbar, egress, transmit      10
PHY retiming, both dies                                    2
RDI input register, lane skew and deskew register          5
elastic buffer write, pointer synchronizer, read           4
framing, CRC check and queue write                         3
**total**                                                  **41**
========================================================= ========

The far die's share, from the last beat of a flit at its receive pins to the
first beat at its transmit pins of a flit that the flit's credits allowed, is
20 cycles. The testbench's far-die models use that figure and 2 cycles of
channel in each direction. The 7 cycles left over 48 absorb the grant jitter
at a shared output.

The egress credit loop runs from a grant to the next grant that the returned
credit allows. It takes 10 cycles: the grant register above the partition,
the partition's beat 0 register, the top's capture and output registers, the
egress pin register and beat 1, the FIFO write, the transmit slot decision,
the egress credit register, and the arbiter, which counts the credit in the
cycle that it arrives. Five flits cover it at one flit every two cycles, and
the sixth absorbs the transmitter's slot alignment. With the plan's 4 flits the
first bench run measured 2.5 cycles a flit on every port.

The local credit loop runs from a grant at output 4 to the next grant that the
returned credit allows. It takes 6 cycles: the grant register above the
partition, the partition's beat 0 register, the top's capture register, beat 0
in the m_axis register, beat 1 in the m_axis register, whose transfer returns
the credit, and the arbiter's register of the credit. Three flits cover it at
one flit every two cycles.

8.2 Response and non-posted bounds
----------------------------------

The stitch buffer writes one beat a cycle, which bounds responses to 0.5 flit
a cycle summed over all ports and s_axis. Non-posted requests are also bounded
by REORDER_ENTRIES outstanding over their round trip. For a far die the round
trip is about 100 cycles (grant to the RDI pins 8, channel 4, far die 60 with
its controller, receive path 12, stitch write and retire 16), so the 16
entries of this design allow about 0.16 flit a cycle, and 32 entries would
allow 0.32. For the local controller the round trip is about 16 cycles plus
the controller's latency, about 40 cycles at a latency of 24, so 16 entries
allow 0.4 flit a cycle, and the s_axis stage's 0.25 is the tighter bound.

Every path into a partition, from the beat bus of a source to the RDI, runs
at exactly one flit every two cycles, so the gateway has no speed-up. A source
that splits its stream between two destinations leaves an empty slot at each,
which another source must fill in that very slot, and a slot lost at a
backlogged output is never made up. Full rate on all eight port directions is
therefore reached with ring traffic in which each source feeds one output.
The sustained workload sends from each far die N posted requests to die N+1
(modulo 4) at full rate. Non-posted traffic is measured in two runs of its
own: one non-posted request to the local controller in every sixteen flits of
the same ring costs about one slot at the requester's output for each request,
so every direction runs near 2 (1 + 1/16) = 2.125 cycles a flit (the bench
measured 2.124), and a run of non-posted requests alone reports the rate
against the table bound.

8.3 Replay path
---------------

The replay path is set by the neighbour dies' replay timers at five cycles at
most from a NAK decoded in core_clk to the first replayed beat at the RDI pins.
The plan uses four of them, as the table below shows. The fifth is kept for
beat 1 of a flit already in the transmit pipeline, so no register can be added
between the SRAM and the pins.

===== =========================================================================
Cycle Action
===== =========================================================================
0     NAK decoded and registered in tgw_link_rx
1     beat 1 of a flit in progress is sent, replay pointer and SRAM read
      address registered at the SRAM
2     SRAM read, replay mux, RDI output register
3     first replayed beat at the pins
===== =========================================================================

The read path from the SRAM to the output register has no register. The SRAM
clock pins are scheduled early to give that path its margin, while the output
registers keep balanced clocks because they are port registers.

8.4 Clock insertion shares
--------------------------

The insertion limits are split between the levels as the table below shows.

========== ======================= ============================ ======= ======
Clock      Top share               Partition share              Limit   Skew
========== ======================= ============================ ======= ======
core_clk   pin to partition, 250   partition pin to flops, 300  595 ps  100 ps
rx_clkN    pin and mux, 80         250                          350 ps  80 ps
========== ======================= ============================ ======= ======

The top's own core_clk registers are balanced to the partitions' mean register
arrival. Scheduled offsets stay within 150 ps of balanced arrival and are used
only on the retry and stitch SRAM clock pins and the arbiter's loop registers.

The partitions' core_clk pins are fed by a symmetric trunk from the clock
mux at the centre of the north edge (layout description, section 2.3). The
routed partition's own mean core_clk insertion is 293.2 ps at SS, with its
registers between about 246 and 337 ps behind its pin at its tree stage.
The trunk reaches the
pins at 288 to 325 ps at SS (tree stage, placement parasitics), so the
partitions' registers come at about 580 to 660 ps, and neither the top's
share nor the 595 ps limit is met. The 100 ps skew limit is about as wide as
the partition's own spread. The earlier repeater chains gave 607.6 to
946.7 ps across the routed hierarchy. The rx_clkN shares are met (225.0 to
256.8 ps, skew 25.0 ps, routed hierarchy of the earlier partition).

8.5 Partition port budgets
--------------------------

Every partition output comes straight from a register, and every input reaches
one register through at most the pop or credit logic. The grant crosses one
wire of the strip in its own cycle (section 6.1), so each boundary path is a
register in one level, a wire and at most a few gates in the other. The
partition's budgets are set from that split and are checked on the placed
hierarchy by the flat timing script. The budgets are listed below as the delay
outside the partition, counted from the mean clock arrival at its port
registers.

=================================== ========= ==================================
Ports                               Budget    Reason
=================================== ========= ==================================
rdi_rx_data, rdi_rx_valid in        612 ps    the top's RDI budget, since the
                                              strip between pin and partition
                                              adds about 40 ps of buffers
rdi_tx_data, rdi_tx_valid out       612 ps    as above
ing_*, egr_credit, egr_done,        565 ps    40% of the cycle inside the
fc_*, sts_* out                               partition for a register and its
                                              port driver
ing_*_grant, egr_*, cfg_*,          450 ps    the grant register sits above the
core_rst_n in                                 partition, and the pop logic needs
                                              the rest
scan_in in, scan_out out            470 ps    half the shift cycle is far more
                                              than a chain needs at 100 MHz
=================================== ========= ==================================

At the top, the scan ports get 1 ps outside in functional mode, the least
that sign-off takes, because scan_en holds the chains off and the
partitions' chain ends cross the die to the scan pins on the west and east
edges.

On the placed hierarchy, the flat timing script found +49.5 ps from a head
register to the grant register above the partition and +90.7 ps from the
grant register to the pop register (section 9).

8.6 Outlines
------------

The partition's outline is set from its routed cell area at 54%
utilization. Synthesis and scan insertion give the starting area (the scan
flops add what SDFH costs over DFFHQN), and the clock tree, design and timing
repair and hold buffers then add to it. The routed partition of an earlier
outline carried 1.187 times the area of synthesis and scan, of which 2,642
shift-mode hold buffers are no longer needed because shift mode times only
what shift depends on (section 10.4). The flow therefore sizes the core for
1.17 times the synthesized and scan area, plus the SRAMs, at 54%, with a
width 1.3 times its height so that the top keeps a strip tall enough for its
SRAMs and buses. The top is about 3:1, with the four partitions in a row on
its south edge in PHY order, port 0 at the west, and channels of about
10 um. The resulting outlines are listed below. The partition's routed
utilization is that of ``make physical-check-final`` on the partition built
by ``make THREADS=8 port-final`` at commit 17832ce, which passes its band of
0.52 to 0.56.

============ ===================== ================= ======================
Level        Die (um)              Area (um2)        Routed utilization
============ ===================== ================= ======================
tgw_port     158.544 x 123.120     19,520            53.7%
tgw_top      678.240 x 226.800     153,824           partitions in a row,
                                                     ratio 2.99
============ ===================== ================= ======================

8.7 Quarantine bound
--------------------

The bound counts from the request's leaving the gateway (section 6.4), which
is no earlier than its offer to the responder, so the responder's limit of
section 7 has started by then. The bound must cover the limit, the longest
wait of the answer on the far die's link that section 4.3 allows while the
link stays up, and the answer's way from the far die's transmit pins to the
response check with the worst waits that the gateway's receive side allows.
The table below counts them.

========================================================== ========
Stage                                                      Cycles
========================================================== ========
responder limit (section 7), to the answer's first send    3,000
the answer's last copy at the far die's transmit pins:     2,310
9 epochs of 256 cycles, the cycle that starts training
and the replay path of 5 (section 4.3)
PHY retiming and channel, far die to gateway               4
receive path to the response queue (section 8.1)           12
a full response queue, 10 cycles for each of its 24 flits  240
stitch grant to the response check                         2
**total**                                                  **5,568**
========================================================== ========

A response head waits at most five stitch turns of two cycles, one for each
source of the stitch port. Twenty-three counted ticks take at least
22 x 256 = 5,632 cycles of link up after the first of them, which follows the
leaving, so 64 cycles of margin are left. A training on the way restarts the
count, since the age returns to 0 while the link is down.

An answer that is lost on the link is replayed by the far die, after a NAK
when the gateway's receiver sees the loss as a bad CRC or as a later
sequenced flit ahead of the expected number, and by the far die's replay
timer when both beats are lost and no sequenced flit follows. However the
replays fall, and however often acknowledges of flits sent before the answer
clear the far die's count of replays in a row, section 4.3 starts training
once the answer has waited eight epochs past the end of the epoch of its
first send, and the training returns the age to 0. The table's second row
holds every copy of the answer that reaches the gateway while its link stays
up, so the count needs no condition on the receiver's NAKs. A NAK that asks
for a flit that the far die has not sent stays outstanding until the far
die sends a new flit, which a far die with nothing to send, or with its
request credits waiting in a queue that the hold after core_rst_n keeps,
never does. A count that waited on it would never end. The local
controller's way back is the s_axis input stage and a stitch turn, with no
link.

The hold after core_rst_n counts ticks of link up in the same way and lasts
at least 5,633 cycles from the link's coming up. A far die still holding a
request from before the reset answers it within 3,000 cycles of link up, the
last copy of its answer leaves within 2,310 cycles more, and the answer
reaches the check within the 258 cycles of the way back, so it arrives during
the hold.

9 Size and floorplan
====================

The plan estimated 24,000 cells for each partition and 17,000 for the top. The
first synthesis (ASAP7, LVT first, SS corner) gave the figures in the table
below.

============================== ============ ========= ========================
Level                          Cells        Flops     Planned
============================== ============ ========= ========================
tgw_port                       39,930       13,746    24,000
tgw_port, with section 11      41,382       14,401
tgw_top, 16 reorder entries    15,848       3,504     17,000
tgw_top, 32 reorder entries    19,385       4,056
tgw_top, 64 reorder entries    26,402       5,120
============================== ============ ========= ========================

The second partition row adds the rules of section 11 and the reset register
of section 3.3. REORDER_ENTRIES is set to 16, the size nearest the top's
planned 17,000. The
partition's planned size is corrected to 40,000 cells, about 176,000 placed
instances with the four partitions. The estimate counted the queue storage
but not its read path. The two ingress queues hold 48 flits of 200 bits in
9,600 flops and read them through a 24-way AND-OR multiplexer on 400 bits
(about 22,000 cells with the queue control). The elastic buffer (1,200 flops)
and the deskew FIFOs (720 flops) are written on every valid beat of rx_clk
and have no clock gate, so each stored bit has its own enable multiplexer.

Inside the partition, the receive front end (deskew FIFOs, elastic buffer
and their synchronizers) is placed in the south-west corner under the RDI
receive pins, the ingress queues fill the west and middle up to the ``ing_*``
pins, and the transmit path runs down the east half to the retry SRAMs and
the RDI transmit pins. The pins of each group are spread evenly over their
span of the edge, and the top's RDI pins use the same order and span, so the
RDI wires run straight across the strip. An inclusive region of 0.40 by 0.32
of the core holds the front end during global placement. The placed density
map is held to these regions, with a limit of 90% in any 12 by 14 um bin.

10 Test
=======

10.1 Chains
-----------

Each partition has four scan chains, three on core_clk and one on rx_clk, and
the top has four of its own, three on core_clk and one on reg_clk. The top's
pins therefore carry 20 chains, partition N's chain j on scan_in and scan_out
bit 4N + j and the top's own on bits 16 to 19. Flops are swapped for SDFH scan
flops after the power grid, and the chains are stitched by location after
global placement (flow stage ``5_stitch``). Clock gates use ICGx1 cells behind
``tgw_clock_gate``, with the test enable on scan_en. The chains as placed at
commit 6dda338 are listed in the table below.

========= ========== ========== ======= ========================================
Level     Chains     Clock      Flops   Note
========= ========== ========== ======= ========================================
tgw_port  0, 1, 2    core_clk   4,129   each
tgw_port  3          rx_clk     1,768
tgw_top   0 to 15    (ports)            partition N's chains 0 to 3 as above
tgw_top   16, 17     core_clk   1,169   each
tgw_top   18         core_clk   1,168
tgw_top   19         reg_clk    40
========= ========== ========== ======= ========================================

The longest chain holds 4,129 flops, so one load takes 41.3 us at the 10 ns
scan_clk. The reset synchronizers' flops and the elastic buffer's
asynchronously cleared write-side flops (section 3.3) keep their asynchronous
clear, have no scan twin and stay outside the chains. The partition has 16
such flops (six in its reset synchronizers and ten in the buffer's write
side), and the top has four.

10.2 Order and ends
-------------------

Each flop is assigned to the clock port that it has in functional mode,
traced through buffers, clock gates and, at the top, the functional input of
its clock mux. The flops of one clock are split into equal groups, so the
chains of a clock differ by at most one flop. The partition's scan pins are
on its north edge, so each partition chain takes a vertical strip, runs south
through the west half of the strip and returns north through the east half.
At the top, scan_in is on the west edge and the top chains' scan_out (bits
16 to 19) on the east, so each top chain takes a horizontal band and runs
from west to east. Each partition's scan_out bits leave on the south edge
beside that partition (0.91 to 0.98 of its span): in functional mode the
output of its rx_clk chain counts from the ideal rx_clkN, and from the east
edge partition 0's needed 620 ps of wire and buffers. Within a half strip
or a band, flops are taken in lanes 2.16 um wide, in alternate directions.

A synchronizer's first stage (``stage1`` of ``tgw_sync``) is never the first
or last flop of a chain. Where the order puts one there, it is exchanged with
the nearest flop further in. scan_out is driven by the port buffer that
synthesis placed behind the RTL's tie, and the tie cell is removed. The RTL
keeps scan_out tied low, which is why the sign-off configurations list the
scan ports as inserted.

SDFH has only QN, so every flop inverts. The bit on scan_in at a rising edge
of scan_clk appears on scan_out after the edge L - 1 cycles later in a chain
of L flops, inverted when L plus the number of inverters on the chain's wires
is odd. The chain report (``build/<level>/scan_chains.rpt``) gives both.

10.3 Shift mode and lock-up latches
-----------------------------------

In shift mode every clock mux selects scan_clk, so a partition's core_clk and
rx_clk pins both carry scan_clk, but through different muxes and trees (design
review S5). No chain changes clock, so no shift path crosses between those
trees, and no lock-up latch is placed. Registers behind a clock gate belong to
their clock's tree, which balances them with the free registers, and their
hold in shift mode is left to the flow's hold repair with scan_en free. A
chain that had to change clock would need a DLLx1 lock-up latch clocked by the
launching flop's clock, and the chain check fails any clock change without
one.

10.4 What shift mode times
--------------------------

scan_en stays high through every shift cycle, so each scan flop's mux passes
SI and its D pin is never captured. The shift SDCs therefore time the paths
that shift depends on and leave the scan flops' D pins out with a false path
and its reason. Timed in shift mode are every SI pin, the scan ports, the
clock gates' enables, the SRAMs' pins, the reset paths, the test_mode and
scan_en distribution and every flop without a scan mux. The shift test checks
the exception's premise: a check bound to every SDFH cell counts the scan_clk
edges at which its SE pin is low, and the test fails on any
(``make scan-shift``, ``make scan-shift-top-final``). It is seen to fail with
scan_en dropped for one cycle (``make scan-shift-se-bad``).

The partition's timing view is written in functional mode, so at the top it
still checks the partition's data inputs (the RDI receive data, the egress
beats, the grants and the route and link configuration) against its clock
pins, which carry scan_clk in shift mode. Inside the partition each of these
inputs ends only at scan flops' D pins, so the top's shift SDC leaves them
untimed as well; ``make d-only-check`` shows this on the partition's netlist
for every input in the SDC's list. Timed at the top without them, shift
mode no longer pads the RDI receive inputs for scan_clk's insertion.

Capture is not a mode of this specification. A tester is expected to capture
one clock domain at a time, with scan_en low for a single pulse of scan_clk
on that domain's muxes while the other domains' flops hold, and at a period
that the functional timing of that domain covers. No capture-mode timing is
signed off, and the paths between the rx_clk and core_clk domains, which are
crossings in functional mode, have no capture-mode check.

11 Findings of the protocol models
==================================

The Murphi models of the link protocol and of the grant, reorder and retire
pipeline (``model/link.m``, ``model/reorder.m``, run by ``make model``) pass
with the rules below, which they needed beyond sections 4 and 6 as first
written. Each counterexample is kept in ``tests/cases/``. Every rule is now
part of the section named in the table and of the RTL unit that carries it.

================================== ===================================== ======= ==================
Counterexample                     Rule                                  Section RTL unit
================================== ===================================== ======= ==================
link_lost_credit_update            An up end that has sent no flit for   4.6     tgw_link_tx
                                   256 cycles sends an update control
                                   flit.
reorder_cleared_late_response      A training that clears link state     5.2     tgw_ingress_queue
                                   drops the responses queued in that
                                   port's response queue.
reorder_down_port_quarantine       An entry completed at its grant is    6.1     tgw_reorder_table
                                   not quarantined. The RTL already
                                   did this.
reorder_egress_discard             The egress FIFO keeps its flits       5.3     tgw_egress_fifo
                                   while the link is down, sends them
                                   after a training that keeps link
                                   state and drops them after one that
                                   clears it.
link_stale_ack, link_stale_credit  Every credit count sent stays within  4.4     tgw_link_tx
                                   231, and every acknowledge within
                                   191, of the oldest unacknowledged
                                   flit's copy.
================================== ===================================== ======= ==================

The RTL departs from the link model in one detail. Its reference for the
count bounds is a checkpoint that can be up to 15 flits older than the oldest
unacknowledged flit (section 4.4), so it holds counts back earlier than the
model does, never later.

Each counterexample is repeated at the design's sizes by a bench case of its
own (``make cases``), and all six pass. The case
reorder_cleared_late_response expected the response credit count to restart
at 24 after the clearing training. It now follows section 4.2, in which the
count restarts at the queue's free entries and comes back to 24 as the
dropped responses return their credits (section 5.2).

12 RTL freeze
=============

The RTL is frozen at commit e6621cb. From then on a change to ``rtl/`` needs
a reason from a report, a review or a failing test, named in its commit
message. The first change, at commit 63763ab, left the logic as it was:

* The deskew's ``age`` and ``lane_delay`` arrays became flat vectors with
  the same bits, because sign-off's rtl check named them differently in the
  RTL and in the partition's netlist (``age[15][0]`` against
  ``age[0][10]_reg``) and reported 284 register next states as different.
* The assertions of tgw_link_tx, tgw_ingress_queue and tgw_egress_fifo wait
  for a first reset, as the top's did already, because every gate-level
  simulation of the top stopped at time 0 on registers that start at random
  values.

Neither changes the logic: the partition's equivalence check passed on the
rebuilt netlist, and its rtl and gatesim checks, which failed before, pass
(runs: partition rebuilt by make). At that commit the bench reaches 99.5% of the RTL's lines and 99.1%
of its branches, against 90% for each, and coverage runs in CI (``make
coverage``).

Eight later changes mend logic, each with the tests that failed before it and
pass after it, which the table below names.

========= ================================================== =====================================
Commit    Change                                             Failing tests
========= ================================================== =====================================
f51703c   m_axis buffer and local credit of three flits      local_rate
          (sections 6.6 and 8.1)
511b254   the elastic buffer's write-side registers that     resets (clock stopped before the
          core_clk reads clear asynchronously (section 3.3)  reset), rx_clock_stopped, the
                                                             four-state check's stopped-clock run
8584b15   an end in its handshake restarts on 128 pattern    retrain_handshake
          beats in a row (section 4.2)
0b36a0a   reorder table: quarantine bound, no response       lost_response, reset_response,
          across a clearing of link state or core_rst_n,     requester_cleared
          hold after core_rst_n (sections 6.3 and 6.4)
f348421   requests queued through their requester's          cleared_request, registers (with
          clearing training are flagged and their responses  the reference model of de07081)
          discarded (sections 5.2 and 6.4)
bf3bc36   a quarantine's bound counts quiet ticks from its   offered_bound
          request's leaving the gateway (sections 6.4, 7
          and 8.7)
acdc743   a quarantine's bound and the hold after            replayed_answer
          core_rst_n count 23 quiet ticks, which hold
          seven timer replays of an answer lost whole
          (sections 6.4, 7 and 8.7)
44bd989   a link end trains on a flit unacknowledged for     nak_during_hold,
          eight epochs, and the quarantine's bound and the   nak_during_quarantine,
          hold after core_rst_n count ticks of link up       answer_past_hold,
          without waiting on sts_replay_wait (sections 4.3,  replayed_answer
          6.4, 7 and 8.7)
========= ================================================== =====================================

Commit 253eed2 changes no logic. It takes m_axis_tready off the select of the
m_axis register's data and the ingress queue's grants off its count adders,
for two paths of build N's timing reports.
Commit 570b91e changes no logic either. The reorder table's retire read
loads its beat-0 address and the head's status in every cycle but the one
that reads beat 0, so that the retire grant reaches only the read enable,
and the m_axis register sits behind eight clock gates of 16 bits in place
of one, for two paths of build O's timing reports.
