==========================================
Ennadai-TGW interface
==========================================

1 Conventions
=============

All signals are active high unless their name ends in ``_n``. Widths are in
bits. A flit is carried as two 128-bit beats, beat 0 (flit bits 127:0) first,
with the field layout of the specification (Ennadai-TGW die-to-die test
gateway, section 2). Every input port is driven by a BUFx4_ASAP7_75t_R and
every output drives 10 fF. Port budgets count from the mean clock arrival at
the port's registers.

2 Top ports
===========

2.1 Port list
-------------

The top's ports are listed below by interface. N is the port number 0 to 3.

===================== ====== ===== ========= ======= =============================
Port                  Dir    Width Clock     Edge    Budget
===================== ====== ===== ========= ======= =============================
rdiN_rx_data          in     128   rx_clkN   south   612 ps after the clock
rdiN_rx_valid         in     1     rx_clkN   south   612 ps after the clock
rdiN_tx_data          out    128   core_clk  south   612 ps before the clock
rdiN_tx_valid         out    1     core_clk  south   612 ps before the clock
m_axis_tdata          out    128   core_clk  north   425 ps
m_axis_tvalid         out    1     core_clk  north   425 ps
m_axis_tlast          out    1     core_clk  north   425 ps
m_axis_tready         in     1     core_clk  north   425 ps
s_axis_tdata          in     128   core_clk  north   425 ps
s_axis_tvalid         in     1     core_clk  north   425 ps
s_axis_tlast          in     1     core_clk  north   425 ps
s_axis_tready         out    1     core_clk  north   425 ps
csr_req               in     1     reg_clk   north   4.0 ns
csr_write             in     1     reg_clk   north   4.0 ns
csr_addr              in     12    reg_clk   north   4.0 ns
csr_wdata             in     32    reg_clk   north   4.0 ns
csr_rdata             out    32    reg_clk   north   4.0 ns
csr_ack               out    1     reg_clk   north   4.0 ns
core_clk              in     1               north
reg_clk               in     1               north
scan_clk              in     1               north
rx_clkN               in     1               south
core_rst_n            in     1     async     north
reg_rst_n             in     1     async     north
rx_rst_nN             in     1     async     south
test_mode             in     1     static    west
scan_en               in     1     scan_clk  west
scan_in               in     20    scan_clk  west
scan_out              out    20    scan_clk  east
===================== ====== ===== ========= ======= =============================

2.2 RDI
-------

Each RDI direction carries one beat when its valid bit is 1. The receive side
takes every valid beat. It never applies back-pressure, so the far die's
transmitter must respect the credits of the link protocol (specification,
section 4.4). While core_rst_n or rx_rst_nN is asserted, and until both resets
of the port's elastic buffer have ended, receive beats are dropped. The
transmit side sends idle cycles (valid 0) while the link is down and not
training, and after core_rst_n until training starts. An up link that has
sent no flit for 256 cycles sends an update control flit and the two padding
flits that follow it (specification, section 4.6), so an idle link carries
six valid beats about every 262 cycles.

2.3 Local link
--------------

m_axis and s_axis follow AXI4-Stream. A transfer takes place in a cycle in
which tvalid and tready are both 1. A flit is two transfers, tlast 1 on the
second. m_axis carries posted and non-posted requests whose route names the
local controller (port code 4), with the tag of a non-posted request replaced
by the gateway's {generation, index}. Bits 255:200 of a flit on m_axis are
zero. s_axis carries the local controller's
responses, which must return that tag unchanged, may come in any order, and
must come within the responder limit of the specification (section 7) or not
at all.
s_axis_tready is 0 while core_rst_n is asserted and while the input stage holds
a flit that the stitch buffer has not yet taken. m_axis_tvalid is 0 while
core_rst_n is asserted. Once m_axis_tvalid is 1, it and m_axis_tdata stay
unchanged until the transfer takes place.

2.4 Register port
-----------------

The register port is a four-phase handshake on reg_clk. The requester raises
csr_req with csr_write, csr_addr and csr_wdata stable, and holds them until
csr_ack rises. csr_ack rises with csr_rdata valid for a read (zero for a
write). The requester then lowers csr_req, and csr_ack falls after it. A new
access may start once csr_ack is 0. csr_addr[1:0] are ignored. A read of an
unmapped address returns zero, and a write to one is ignored. An access takes
about six reg_clk cycles from csr_req to csr_ack.

3 Registers
===========

3.1 Register map
----------------

The registers are listed below. Counters are 16 bits wide, stop at 0xFFFF,
and are cleared by a write of any value. RO registers ignore writes. Bits
outside the fields read as zero, and writes to them are ignored.

======= ================= ==== ========== =========================================
Offset  Name              Type Reset      Fields
======= ================= ==== ========== =========================================
0x000   ID                RO   0x54475701 identification
0x004   CONTROL           RW   0x000000F0 [3:0] die_id, [7:4] timeout in ticks of
                                          256 cycles (0 turns the timer off)
0x008   LINK_ENABLE       RW   0x0000000F [N] enables port N's link
0x00C   RETRAIN           WO   0          writing 1 to bit N retrains port N
                                          if it is enabled; reads 0
0x010   LINK_STATUS       RO   0          [N] port N's link is up
0x014   REORDER_STATUS    RO   0          [7:0] entries waiting or done,
                                          [15:8] quarantined entries,
                                          retired or not
0x040   ROUTE0..ROUTE15   RW   0          at 0x040 + 4 d: [2:0] port code
                                          (0 to 3 a port, 4 the local
                                          controller), [3] valid
0x080   UNROUTABLE        RC   0          requests with no valid route
0x084   STALE_RESPONSES   RC   0          responses that matched no waiting entry
0x088   TIMEOUTS          RC   0          entries completed by their timer
0x08C   LINK_DOWN_DROPS   RC   0          posted requests and responses dropped
                                          for a port whose link was down, and
                                          responses to requests that arrived
                                          before their port's link cleared its
                                          state
0x100   CRC_ERRORS[N]     RC   0          at 0x100 + 0x20 N: flits with a bad CRC
0x104   REPLAYS[N]        RC   0          replays started by port N
0x108   RETRAINS[N]       RC   0          trainings started by port N
0x10C   EB_OVERFLOWS[N]   RC   0          elastic-buffer overflows of port N
======= ================= ==== ========== =========================================

die_id is the src_die of responses that the gateway makes itself (unroutable,
link down and timeout). A route code of 5 to 7 is treated as invalid.

4 Outcomes where requests meet
==============================

The outcome of each case in which two requests can meet on one address or
resource is given below.

================================ =================================================
Case                             Outcome
================================ =================================================
Two ports stream to one output   Round robin grants one flit at a time from each.
                                 Every flit arrives whole, and each source's
                                 flits keep their order. The interleaving
                                 between sources is free.
Response and retire on one       The crossbar output takes one of them per flit
output                           slot by round robin. Order between them is free.
Response racing its timer        If the response is granted to the stitch
                                 buffer before the timer completes the entry,
                                 it completes with status ok. Otherwise the
                                 entry completes with status timeout and the
                                 response is dropped as stale. Which one happens
                                 when both fall in the same cycle is free, but
                                 exactly one response leaves the gateway.
Response after a link down       The entry has completed with status link down
                                 and is quarantined. The response is dropped,
                                 counted in STALE_RESPONSES and ends the
                                 quarantine, also after a training that clears
                                 link state. A response still queued in the
                                 port's partition at such a training is dropped
                                 there and not counted. A quarantine whose
                                 response never comes ends at its bound
                                 (specification, section 6.4).
Request on its way to a port     The entry completes with status link down and
whose link goes down             is quarantined. The request waits in the
                                 egress FIFO and is sent after a training that
                                 keeps link state, and its response then ends
                                 the quarantine. A training that clears link
                                 state drops the request, and the quarantine
                                 ends at its bound.
Response and a newer request     A response to a request granted before
across a reset                   core_rst_n is dropped as stale, because no
                                 non-posted request is granted to its port
                                 until the hold after core_rst_n has ended and
                                 its responder keeps its limit. A response to
                                 a request that arrived before the requester's
                                 link cleared its state, granted before or
                                 after that training, is discarded and counted
                                 in LINK_DOWN_DROPS.
Route-table write with requests  Requests already in an ingress queue keep the
queued                           route that they were written with. A request
                                 whose first beat reaches the RDI pins after
                                 csr_ack rises uses the new route. For requests
                                 in between, the outcome is free.
Register access during           core_rst_n: the access waits and is performed
a reset                          after the reset. reg_rst_n: the access is
                                 abandoned, and a write already passed to the
                                 core side takes effect.
Counter event during a clearing  The write wins and the event is not counted.
write
Retrain request during training  Training restarts from the pattern phase.
Two non-posted requests in one   One is granted by round robin. The other waits
cycle                            for a later cycle.
Non-posted request with the      It waits, holding its queue, until an entry is
table full                       free. Responses and posted requests of other
                                 ports continue.
Non-posted request during the    It waits, holding its queue, until the hold of
hold after core_rst_n            its output ends (specification, section 6.4).
                                 Posted requests behind it wait with it.
================================ =================================================

5 Partition ports
=================

The partition's ports are listed below. The RDI ports face the PHY on the
south edge and all others face the top on the north edge.

=================== ==== ===== ========== ===========================================
Port                Dir  Width Edge       Use
=================== ==== ===== ========== ===========================================
rx_clk              in   1     south west receive clock, already muxed
rx_rst_n            in   1     south west receive reset, asynchronous
rdi_rx_data         in   128   south west receive beats
rdi_rx_valid        in   1     south west
rdi_tx_data         out  128   south east transmit beats
rdi_tx_valid        out  1     south east
ing_req_head        out  6     north west {valid, unroutable, posted, port[2:0]}
ing_req_cleared     out  1     north west the request head arrived before the last
                                          training that cleared link state
ing_rsp_head        out  9     north west {valid, tag[7:0]}
ing_data            out  128   north west beats of the granted flit
ing_valid           out  1     north west
ing_last            out  1     north west 1 on beat 1
ing_req_grant       in   1     north west pop the request head
ing_rsp_grant       in   1     north west pop the response head
egr_data            in   128   north east beats from the crossbar
egr_valid           in   1     north east
egr_last            in   1     north east 1 on beat 1
egr_credit          out  1     north east one egress FIFO entry freed
egr_done            out  9     north east flits from the egress FIFO acknowledged
                                          by the far die or dropped, modulo 512
fc_req_credit       out  8     north      far die's request credit count
fc_rsp_credit       out  8     north      far die's response credit count
cfg_route           in   64    north      route table copy, 4 bits a die
cfg_link_enable     in   1     north      link enabled
cfg_retrain         in   1     north      one-cycle retrain request
sts_link_up         out  1     north      link is up
sts_state_lost      out  1     north      one cycle: training cleared link state
sts_crc_error       out  1     north      one cycle: bad CRC
sts_replay          out  1     north      one cycle: replay started
sts_retrain         out  1     north      one cycle: training started
sts_eb_overflow     out  1     north      one cycle: elastic-buffer overflow
sts_replay_wait     out  1     north      a NAK was sent and the flit it asks for
                                          has not arrived (the top reads it
                                          nowhere)
core_clk            in   1     north      core clock, already muxed
core_rst_n          in   1     north      core reset, synchronized at the top,
                                          registered once in the partition
test_mode           in   1     north
scan_en             in   1     north
scan_in             in   4     north
scan_out            out  4     north
=================== ==== ===== ========== ===========================================

A grant arrives registered, one cycle after the top's decision. The partition
drives beat 0 on ing_data in the cycle after the grant arrives and beat 1 in the
next, and presents its next head in the cycle after the grant arrives. The flit
class on the egress side is given by its kind field. After a training that
clears link state, ing_rsp_head shows no head while the responses queued at
that moment are dropped, one a cycle, which takes at most 25 cycles.
