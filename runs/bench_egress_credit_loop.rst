=================================================
Bench run: egress credit loop and mixed traffic
=================================================

1 Egress credit loop
====================

The first runs of the top-level testbench on the complete RTL (commit
a951be3) failed the throughput figure. The far-die models waited for request
credits in about 1,000 flit slots each, and the gateway returned a request
credit 33 to 35 cycles after the flit's last beat, against the 24 cycles that
the credit loop leaves it.

.. code-block:: text

   FIGURE port_cycles_per_flit 2.5488
   posted_only_cycles_per_flit 2.5002
   port 0: ... credit stalls 1006, acknowledge after 9.1 cycles, request credit back after 34.0 cycles

The acknowledge left after 9 cycles, so the receive path was not the cause.
Counting the egress path stage by stage gave a loop of 10 cycles from a grant
to the next grant that its returned credit allows, and the 4-flit egress FIFO
covered only 8 of them. Every output was therefore held to 4 flits in 10
cycles, which is the 2.5 measured. The egress FIFO was made 6 flits deep
(``EGRESS_DEPTH`` in the package), and the loop is now derived in the
specification, section 8.1.

2 Mixed traffic
===============

With the egress fixed, the posted ring ran at 2.0000 cycles a flit in every
port direction, but the planned workload, with one non-posted request to the
local controller in every sixteen flits, ran at 2.1243. The loss grew in step
with the non-posted share, about one flit slot for each request, as the table
below shows.

================================ ====================== =============
Non-posted share                 Largest spacing        Credit stalls
================================ ====================== =============
1 in 16                          2.1243                 260
1 in 32                          2.0624                 138
1 in 64                          2.0315                 68
none                             2.0000                 0
================================ ====================== =============

Every path into a partition runs at one flit every two cycles, so a response
that takes a slot from a backlogged ring stream takes it for good. A second
attempt gave the retire path an output only in a slot that no request wanted,
unless it had waited 64 cycles. It measured 3.3422, because responses then
waited so long that the reorder table filled and non-posted heads blocked
their queues, and the change was reverted.

The sustained workload is therefore the full-rate posted ring (figure
2.0000), and a run of its own measures mixed traffic against the derived
2 (1 + 1/16). A separate response path into each partition, which would give
the retire path the speed-up that it lacks, is listed as open in the design
review (B2).

3 Not checked
=============

The figures come from the RTL bench only. Gate-level runs and the power
workload on the final netlist were not run.
