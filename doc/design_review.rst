==========================================
Ennadai-TGW design review
==========================================

1 Findings
==========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each finding below gives the failing case, its
severity, the fix taken into the specification (Ennadai-TGW die-to-die test
gateway) and the test or run that covers it. Bench runs are named as
``tgw_tb +test=NAME``, model properties as ``model/FILE: property`` and layout
runs by their make target.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Output 1 grants port 0 in cycle t. In t+1 port 2's head passes every
       check and is granted too, so two flits' beats meet in output 1's
       register and one beat is lost. The stitch write port had the same gap.
     - high
     - A grant reserves its source and its output, or the stitch port, for
       both beats (section 6.1).
     - ``tgw_tb +test=two_to_one``, ``model/reorder.m: beats of two flits
       never interleave``
   * - R2
     - A route through a neighbouring gateway lets each gateway's reorder
       entries wait on the other's. After the timers expire, stale responses
       complete newer requests.
     - high
     - Every port's far side is an end die (section 7). The quarantine of
       section 6.4 rejects stale responses.
     - ``tgw_tb +test=late_response``, ``model/reorder.m: a late response
       never completes a newer request``
   * - R3
     - Non-posted pairwise traffic needs 1.0 response flit a cycle against the
       stitch buffer's 0.5.
     - high
     - None to the architecture. REORDER_ENTRIES over the round trip bounds
       non-posted traffic near 0.3 flit a cycle. Both bounds and the
       workload's mix are in section 8.2.
     - ``tgw_tb +test=workload``, ``tgw_tb +test=np_bound``
   * - R4
     - 16 credits against a 38-cycle loop give about 2.4 cycles a flit.
     - high
     - 24 flits per class, the loop derived stage by stage (section 8.1), and
       far-die models with that latency.
     - ``tgw_tb +test=posted_only``
   * - R5
     - At -100 ppm a port delivers 2.0002 cycles a flit.
     - medium
     - rx_clkN taken as mesochronous, the figure measured at the core
       frequency, and rate_hold for offsets (section 4.5).
     - ``tgw_tb +test=ppm``
   * - R6
     - Request A times out on entry 5. Thirty-two grants later request B takes
       entry 5, and A's late response completes B with A's data.
     - high
     - A generation count, a match on index, generation and arrival port,
       and quarantine of the index (section 6.3 and 6.4).
     - ``tgw_tb +test=late_response``, ``model/reorder.m: a late response
       never completes a newer request``
   * - R7
     - A corrupted flit carrying credit count 10 is replayed after 48 pops,
       when the count is 6 modulo 64, and is taken as 4 new credits.
     - high
     - 8-bit counts, advances accepted within 24 for credits and within the
       unacknowledged count for acknowledges (section 4.3 and 4.4).
     - ``model/link.m: stale credits and acknowledges are never taken``,
       ``tgw_tb +test=lost_nak``
   * - R8
     - rx_rst_n0 alone sets the write pointer to 0 while the read side still
       sees 3 entries and delivers them again. core_rst_n alone lets the write
       side keep accepting beats.
     - high
     - The elastic buffer is reset as one unit, with both resets synchronized
       into both clocks, beats dropped until both sides are out of reset,
       and a training after (section 3.3).
     - ``tgw_tb +test=resets``, the crossing check of sign-off
   * - R9
     - One lost beat misframes every later flit while go-back-N replays in the
       same rhythm.
     - high
     - An overflow, and eight replays in a row without progress, start
       training. rate_hold keeps the buffer from overflowing (section 4.2).
     - ``tgw_tb +test=beat_errors``
   * - R10
     - The RDI and AXI output budgets looked short by the clock insertion.
     - no fault
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion cancels (interface section 1).
     - placed timing of each level, flat timing script
   * - R11
     - A 43 um strip with a 33.6 um SRAM column left about 675 horizontal
       tracks against about 1,080 nets.
     - high
     - Flatter partitions, a strip of about 80 um, stitch SRAMs flush with the
       north edge (section 9).
     - the top's global route stage (``make top-route``): no overflow, and
       no grid cell of either stitch SRAM column over 100%
       (8_global_route.congestion.rpt, runs: top clock tree; again on the
       top of commit 05afb5b, runs: top, partition clock chains and root
       delay)
   * - R12
     - Port 0's head register to output 3's grant logic at the east end and
       back is about 740 um of wire, about 1,010 ps against 941.
     - high
     - The arbiter at the centre, the grant registered above each source
       partition (section 6.1).
     - flat timing script at SS on the placed hierarchy, head register to pop
       register
   * - R13
     - A 105 x 105 um partition could not hold its logic at 54%.
     - medium
     - The outline is derived from the first synthesis (section 8.6).
     - first synthesis area report and ``make density-map`` on the placed
       partition (runs: partition density map and unit regions)
   * - S1
     - Port 0's link drops and stays down with non-posted requests from port
       0 done in the table. The retire path fills port 0's egress FIFO, the
       next entry blocks the head, the table fills and every port stops.
       A request for the dead port blocks its queue for lack of credit.
     - high
     - While a link is down the top ignores its credits and sends it nothing,
       responses for its requesters are discarded and counted, and requests
       to it complete with status link down (section 6.4). The egress FIFO
       keeps its flits and sends them after a training that keeps link
       state, or drops them after one that clears it (section 5.3).
     - ``tgw_tb +test=unroutable_linkdown``, ``model/reorder.m: no
       deadlock``
   * - S2
     - With 32 entries only 3 generation bits exist. Entry 5 times out to
       port 2 and is reused eight times, the eighth again to port 2 with
       generation 0, and the old response completes it.
     - high
     - A timed-out or link-down entry is quarantined until its late response
       arrives or its bound ends. After core reset no non-posted request is
       granted to a port until its link has been up for 15 timer ticks
       (section 6.4).
     - ``tgw_tb +test=late_response``, ``model/reorder.m: a late response
       never completes a newer request``
   * - S3
     - Flits a5 and b5 are corrupted at once in opposite directions. Each end
       stores its NAK in a sequenced flit, each replay repeats the other's old
       NAK, and both replay until eight replays force a training.
     - high
     - NAKs travel only in unsequenced control flits, which are never stored.
       Every sequenced flit is stored and sent with nak 0 (section 4.3).
     - ``tgw_tb +test=lost_nak``, ``model/link.m: delivery in order, exactly
       once``
   * - S4
     - A training that follows core_rst_n must clear link state, while one that
       follows an elastic-buffer overflow must keep it. With one rule for both,
       either the far die drops flit 0 as a duplicate forever or six accepted
       posted requests are sent twice.
     - high
     - Train flits carry state_lost and the next expected sequence number.
       Both ends clear if either lost state, and otherwise keep state and
       replay from that number (section 4.2).
     - ``tgw_tb +test=registers``, ``tgw_tb +test=resets``, ``model/link.m:
       delivery across a retrain``
   * - S5
     - A chain stitched by location runs from an rx_clk flop to a core_clk
       flop. In shift mode both run on scan_clk through different muxes and
       trees, about 220 ps apart, which neither level's own timing sees.
     - high
     - Each chain stays within one clock domain: three core_clk chains and
       one rx_clk chain per partition (section 10). A crossing that cannot
       be avoided gets a lock-up latch, and the flat timing script includes
       shift mode.
     - ``make scan-check-top``, ``make scan-shift-top``, and ``make
       flat-timing`` in shift mode (+5,329.5 ps setup at SS and +1.2 ps hold
       at FF at commit 6dda338, ideal clocks)
   * - B1
     - Found by the first bench runs. The egress credit loop, from a grant
       to the next grant that its returned credit allows, is 10 cycles, and
       the plan's 4-flit egress FIFO covers 8, so every port ran at 2.5
       cycles a flit.
     - high
     - The egress FIFO holds 6 flits, and the loop is derived in section
       8.1.
     - ``tgw_tb +test=workload``
   * - B2
     - Found by the bench. R3's fix assumes that full rate on every port
       direction is reached with non-posted traffic inside the bounds. No
       path into a partition has speed-up, so a response takes a slot from
       a backlogged request stream that is never made up. One non-posted
       request in sixteen gives 2.124 cycles a flit. Giving the retire path
       the lowest priority at the outputs made it 3.34, because the table
       then filled.
     - medium
     - None to the architecture. The full rate is measured on ring traffic
       in which each source feeds one output, and mixed traffic is measured
       against the derived figure of section 8.2. A separate response path
       into each partition would give the needed speed-up and remains open.
     - ``tgw_tb +test=workload``, ``tgw_tb +test=mixed``

2 Clock plan findings
=====================

The core_clk distribution of section 8.4 and the layout description's
section 2 was reviewed against the requirements and the plan alone before it
was built. Each finding below gives the case, the fix or the reason for none,
and what covers it. Where the cover is a run, the run record in runs/ names
its commit. A finding marked open has no fix in this pass.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The port budgets count from a clock arrival, but the plan did not say
       which. Referenced to the pin, a partition whose registers sit 300 ps
       behind its pin would have its budgets shifted by that much.
     - high
     - Budgets count from the mean clock arrival at the level's port
       registers (section 8.5), which is also what sign-off's port check
       measures.
     - sign-off clocks group at each level
   * - C2
     - The insertion limit of 595 ps at SS leaves no room if the 5% late
       derate is added after the shares are set. The partition alone
       reaches 338 ps.
     - medium
     - Arrivals are judged with the SDC's derate applied, because the flat
       timing script reads the top's constraints. The shares of section 8.4
       are derated figures.
     - ``make flat-timing-final``
   * - C3
     - Balancing the top's registers to the top's own mean leaves the
       registers that exchange data with a partition out of step with it.
     - high
     - Each partition pin is aimed at the arrival of the top registers that
       drive its inputs (cone of the pin, offsets, clock gates and SRAMs left
       out), and the top's register tree is delayed to the partitions' mean.
     - ``make flat-timing-final`` (boundary groups)
   * - C4
     - A root delay made of cells tracks the corners differently from the
       trunk's wire, so a tree balanced at SS opens skew at FF.
     - medium
     - Open. The root delay is still a chain of BUFx12 cells against a
       trunk of BUFx24 and M6/M7 wire, and balance at FF is judged only by
       the flat timing script's fast corner.
     - ``make flat-timing-final`` at FF
   * - C5
     - Offset registers counted in a partition pin's target drag the pin
       toward their offset.
     - medium
     - Offset groups, clock gates and SRAMs are left out of every target.
     - ``flow/clock_schedule.tcl`` (facing registers)
   * - C6
     - Offsets computed for all groups from one timing update interact,
       because moving one group changes its neighbours' slack.
     - medium
     - Open. The groups still take their offsets from one update.
     - none
   * - C7
     - The SRAM clock advance is applied after the register tree, so the
       tree's later balancing can undo it.
     - medium
     - SRAM clock pins hang on the register tree after it is built, with
       their own buffer and the advance of section 8.3.
     - ``make flat-timing-final`` (scheduled pins)
   * - C8
     - The AO22 mux after the core_clk pin has 230 ps of output slew with
       the trunk as its load, and the scan_clk pin has no buffer of its own.
     - high
     - The mux is an SLVT AO22x2 at the pin, driving one BUFx24 at the
       trunk's centre. The scan_clk port's input transition is that of the
       SDC's driving cell.
     - sign-off electrical group
   * - C9
     - An asymmetric trunk, or one routed on lower metal, gives the four
       partitions different arrivals.
     - high
     - An H trunk of equal arms on M4 to M7 with double spacing, its
       buffers placed by the script. The equal arms are not checked by a
       script of the project.
     - tree stage report of the top build
   * - C10
     - In shift mode scan_clk reaches the partitions and the top's chains
       through the same trunk, but its skew is not budgeted.
     - medium
     - Shift times only what shift depends on (section 10.4), so skew there
       is judged as hold in shift mode.
     - sign-off slack group in shift mode, ``make flat-timing-final``
   * - C11
     - The reset is released on the core_clk tree, and a release that
       reaches one partition a cycle after the others leaves the levels out
       of step.
     - medium
     - The top synchronizes core_rst_n once, and each partition takes the
       synchronized reset into one register (port_rst_n) that drives the
       rest. The path into that register is an ordinary timed path at both
       levels, so all four partitions leave reset in the same cycle when it
       meets timing.
     - sign-off slack group, ``tgw_tb +test=resets``
   * - C12
     - rx_clkN trees share no buffer with core_clk, but the plan does not
       say where their pins sit.
     - low
     - Each rx_clkN pin sits on the south edge below its own partition,
       beside that port's RDI receive pins. The muxes are placed by the
       placer.
     - ``make flat-timing-final`` (rx_clk rows)
   * - C13
     - The 60 ps clock slew limit at TT is checked only at sign-off, after
       routing.
     - medium
     - Open. The tree stage reports slew at SS only.
     - sign-off clocks group
   * - C14
     - Clock nets set dont_touch before design repair would stop repair from
       fixing a real slew miss on a clock net, and after it would leave
       repair's long-wire buffers on the leaves.
     - medium
     - Clock nets are frozen after the tree is built and before design
       repair, and slew misses on them are fixed by the tree settings.
     - sign-off electrical group
   * - C15
     - A tree judged only after routing costs a full build for each fix.
     - medium
     - The flat timing script runs on the placed hierarchy, but not yet on
       the tree stage's database.
     - ``make flat-timing`` (placed, ideal clocks)
