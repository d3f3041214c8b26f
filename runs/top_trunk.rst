==========================================
Top: core_clk trunk on the new partition
==========================================

The top was built by ``make THREADS=8 top-final`` on the views of the
partition of runs/partition_outline.rst, with the core_clk trunk of the
layout description (section 2.3). The figures below are the tree stage's
own reports (placement parasitics, SS and FF) unless a section says
otherwise.

1 First tree stage: hold repair stopped
=======================================

With the flow of commit 17832ce the tree stage stopped in hold repair::

  [INFO RSZ-0046] Found 1237 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 5505 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

A read of the tree before repair (scratch copy of the stage that stops
ahead of repair) gave these causes, worst first:

* The RDI receive inputs were 80 ps short of hold at FF on all 516 bits.
  The top has no rx_clk register, so the SDC's input delay for rx_clkN
  counts from the ideal rx_clkN edge at the top's port (corrected: this
  record first named the partition's rx_clk pin; the path reports of
  runs/top_route.rst, section 2, show the ideal edge), while the
  partition's registers take the clock about 100 ps later at FF.
* The offset groups sent_request_q and sent_response_q each hold one
  counter for each port, placed above its own partition and spread over
  340 um. Their leaves came 120 to 170 ps early against a target of 73 ps,
  and the scan inputs that follow them in the chains missed hold by up to
  195 ps.
* The partition pins were aimed with an advance of 320 ps, while the routed
  partition's mean core_clk insertion is 293.2 ps at SS, so the top's tree
  stood about 27 ps late against the partitions.

2 Second tree stage
===================

Commit 3e8f29e takes the advance from the routed partition (293 ps), drops
the two counter groups from the offsets, and raises the top's hold-buffer
cap to 30% of the instances. The stage then ended with the figures below.

=================================== ================= =================
Figure                              First (17832ce)   Second (3e8f29e)
=================================== ================= =================
Root delay buffers                  6                 5
Partition pins, SS                  288.2 to 325.1    288.2 to 325.1
Top registers, SS, as built         406.3 to 699.9    441.7 to 676.2
Top register mean, SS               592.8             570.6
Hold buffers in the stage           5,505, stopped    5,832, finished
Setup after repair, SS              not reached       -214.1 ps
Hold after repair, FF               not reached       +5.0 ps
=================================== ================= =================

The 5,832 hold buffers of the second stage were traced back through
their chains to the first cell that is not a hold buffer
(``scripts/hold_sources.tcl`` on the stage database): 2,672 start at the RDI
receive inputs (668 for each port), 357 at s_axis_tdata, and the rest at
top registers, chiefly the reorder table's header registers (186), the
crossbar's source registers (79) and the stitch SRAMs' write data (113).
The shift-mode stage added 1,684 more, starting from csr_rdata (-207.5 ps
before repair) and the chains' scan inputs.

3 Global route
==============

The global-route stage started from -316.3 ps of setup at SS and -114.6 ps
of hold at FF (global-route parasitics). Its setup repair took about an
hour over 3,387 iterations and ended at -293.6 ps on 87 endpoints::

  0*     | ... | -331.869 |  -138865.0 |   -74949.4 |    830 | scan_out[3]
  final  | ... | -293.587 |  -107731.0 |    -1330.7 |     87 | scan_out[3]
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 395 endpoints with hold violations.
  0      | ... | -109.271 | -4501.726 | u_arbiter.take_response_q[3]_reg/SI

The repair names scan_out[3] as its worst endpoint in functional mode. A
timing read of the first tree database with the same SDC, with scan_en
held or free, gives that output +298.6 ps at SS (a path from u_port0's
rx_clk0 chain end through seven buffers), so the flow and that read disagree
on this endpoint, and the cause was not found. The hold repair starts on
the scan input behind the take_response_q offset group (-100 ps). The stage
had not ended when this record was written. Detailed routing, the final
stage, sign-off and the flat timing of the routed hierarchy were not run on
this top.

4 Not done
==========

The RDI receive hold delay rests on where sign-off takes rx_clk's mean
arrival at the top. Freeing the kit's HB delay cells for the top's hold
repair, or aiming rx_clkN at the partitions' registers, would cut the count,
and neither was tried. The small offset groups still open hold on the scan
inputs that follow them. Ordering the chains so that no offset register
feeds a balanced one was not tried.
