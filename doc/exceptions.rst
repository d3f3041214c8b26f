==========================================
Ennadai-TGW timing exceptions
==========================================

1 Timing exceptions
===================

Each level has one SDC for functional mode (func) and one for scan shift
(shift), and both levels use the same kinds of exception: case analysis on
the test controls, a one-period bound in place of timing on every clock
crossing and asynchronous input, and in shift mode a false path to the scan
flops' functional data. No SDC has a multicycle path, a disabled timing arc or
a clock group. Every exception carries the comment beside it that sign-off's
exceptions check asks for, and the reasons below are taken from those
comments. Whether a false path is true is not judged by sign-off, so the
proof or assertion behind each is given here.

1.1 Functional mode
-------------------

The functional-mode exceptions are listed below. The bound of each
set_max_delay is one core_clk period (941 ps) and every one carries
-ignore_clock_latency, so the clock trees' skew is not counted into it.

===== ========= ========================================= ==========================================
Key   Level     Command                                   Paths covered
===== ========= ========================================= ==========================================
F1    both      set_case_analysis 0 test_mode             every clock mux on its functional clock,
                                                          every reset synchronizer in use
F2    both      set_case_analysis 0 scan_en               every scan mux on D, clock-gate test
                                                          enables off
F3    tgw_port  set_max_delay 941 -ignore_clock_latency   elastic-buffer write pointer, overflow
                -from rx_clk -to core_clk                 toggle and the hunt and locked levels into
                                                          their synchronizers, and the buffer's
                                                          slot words into eb_data
F4    tgw_port  set_max_delay 941 -ignore_clock_latency   read pointer, read-running level and the
                -from core_clk -to rx_clk                 registered core reset into their
                                                          synchronizers on the write side
F5    tgw_port  set_false_path -hold                      hold of the paths of F3
                -from rx_clk -to core_clk
F6    tgw_port  set_false_path -hold                      hold of the paths of F4
                -from core_clk -to rx_clk
F7    tgw_port  set_max_delay 941 -ignore_clock_latency   rx_rst_n to the clears of its reset
                -from rx_rst_n                            synchronizers in both clocks
F8    tgw_port  set_false_path -hold -from rx_rst_n       hold of the paths of F7
F9    tgw_top   set_max_delay 941 -ignore_clock_latency   register-port request into its
                -from reg_clk -to core_clk                synchronizer, and the held address and
                                                          write data into the core side
F10   tgw_top   set_max_delay 941 -ignore_clock_latency   acknowledge into its synchronizer, and
                -from core_clk -to reg_clk                the read data into csr_rdata
F11   tgw_top   set_false_path -hold                      hold of the paths of F9
                -from reg_clk -to core_clk
F12   tgw_top   set_false_path -hold                      hold of the paths of F10
                -from core_clk -to reg_clk
F13   tgw_top   set_max_delay 941 -ignore_clock_latency   core_rst_n, reg_rst_n and rx_rst_n0 to 3
                -from {every reset port}                  to their synchronizers' clears and the
                                                          partitions' rx_rst_n pins
F14   tgw_top   set_false_path -hold -from {every reset   hold of the paths of F13
                port}
F15   tgw_top   set_max_delay 941 -ignore_clock_latency   every path into a partition's rx_rst_n
                -to u_port*/rx_rst_n                      pin
F16   tgw_top   set_false_path -hold -to u_port*/rx_rst_n hold of the paths of F15
===== ========= ========================================= ==========================================

Their reasons and the evidence behind them are given in the next table.

===== ================================================== ===========================================
Key   Reason (SDC comment)                               Proof or assertion
===== ================================================== ===========================================
F1,   Functional mode holds the test controls low.       A premise, not a path exception. The I/O
F2                                                       die must hold both at 0 in function
                                                         (Ennadai-TGW integration, section 2). The
                                                         bench holds scan_en at 0 throughout and
                                                         test_mode at 0 outside the test-mode part
                                                         of its resets run.
F3,   The Gray pointers, the status flags and            The synchronizer structure is judged by
F4    core_rst_n cross through two-flop synchronizers.   sign-off's crossings check against the
      Each path is bounded to one period, so that the    partition's crossing list (synchronizer,
      bits of a pointer arrive within one cycle of each  qualified and reset schemes). The bench's
      other.                                             ppm run drives the receive clocks 200 ppm
                                                         off (Ennadai-TGW verification, section 4).
                                                         Open: no assertion checks that a pointer
                                                         changes one bit per beat, or that a slot
                                                         word is read only after the synchronized
                                                         write pointer has passed it.
F5,   The synchronizers give these paths no hold         Between clocks, so covered by F3 and F4.
F6    requirement.
F7,   rx_rst_n is asserted asynchronously and released   An asynchronous input. The reset scheme is
F8    through reset synchronizers in both clocks, so     judged by sign-off's crossings check, and
      its paths are bounded to one period rather than    the behaviour by the bench's resets run
      timed to a clock. The synchronizers give these     (Ennadai-TGW verification, section 3.2).
      paths no hold requirement.
F9,   The request and acknowledge cross through          The handshake structure is judged by
F10   two-flop synchronizers, and the address and data   sign-off's crossings check against the
      they qualify are held stable meanwhile. Each path  top's crossing list. Open: no assertion
      is bounded to one core_clk period, so the held     checks that access_word, access_write,
      bits settle before the synchronized strobe is      access_wdata and rdata_q stay stable while
      seen.                                              their strobe is in flight.
F11,  The synchronizers give these paths no hold         Between clocks, so covered by F9 and F10.
F12   requirement.
F13,  Every reset is asserted asynchronously and         Asynchronous inputs, judged as for F7. The
F14   released through a reset synchronizer, so its      four-state reset check (``make xcheck``)
      paths are bounded to one period rather than timed  shows every control output known from the
      to a clock. The synchronizers give these paths no  fourth cycle of reset.
      hold requirement.
F15,  Each partition releases rx_rst_n through its own   The partition's own F7 and F8, and its
F16   synchronizers, so its pin takes the same bound.    sign-off run.
===== ================================================== ===========================================

1.2 Shift mode
--------------

The shift-mode exceptions are listed below. The bound of each set_max_delay
is one scan_clk period (10 ns).

===== ========= ========================================= ==========================================
Key   Level     Command                                   Paths covered
===== ========= ========================================= ==========================================
S1    both      set_case_analysis 1 test_mode             every clock mux on scan_clk, every reset
                                                          synchronizer bypassed
S2    both      set_case_analysis 1 scan_en               every scan mux on SI, every clock gate
                                                          open
S3    both      set_false_path -to {D of every SDFH cell} every path into a scan flop's functional
                                                          data pin, within scan_clk
S3a   tgw_top   set_false_path -to {u_port*/rdi_rx_data,  every path into the partitions' data
                rdi_rx_valid, egr_data, egr_valid,        inputs, within scan_clk
                egr_last, ing_req_grant, ing_rsp_grant,
                cfg_route, cfg_link_enable, cfg_retrain}
S4    tgw_port  set_max_delay 10000 -ignore_clock_latency rx_rst_n straight to its flops
                -from rx_rst_n
S5    tgw_port  set_false_path -hold -from rx_rst_n       hold of the paths of S4
S6    tgw_top   set_max_delay 10000 -ignore_clock_latency every reset port straight to its flops
                -from {every reset port}                  and to the partitions' rx_rst_n pins
S7    tgw_top   set_false_path -hold -from {every reset   hold of the paths of S6
                port}
S8    tgw_top   set_max_delay 10000 -ignore_clock_latency every path into a partition's rx_rst_n
                -to u_port*/rx_rst_n                      pin
S9    tgw_top   set_false_path -hold -to u_port*/rx_rst_n hold of the paths of S8
===== ========= ========================================= ==========================================

Their reasons and the evidence behind them are given in the next table.

===== ================================================== ===========================================
Key   Reason (SDC comment)                               Proof or assertion
===== ================================================== ===========================================
S1,   Shift mode holds test_mode and scan_en high.       A premise of the tester, not a path
S2                                                       exception.
S3    scan_en is held at 1 through every shift cycle,    ``tgw_scan_enable_check`` in the shift
      so each scan flop's mux passes SI and the value at testbench is bound to every SDFH cell and
      its D pin is never captured in this mode.          counts the scan_clk edges at which its SE
                                                         pin is not 1, and the shift test fails on
                                                         any (``make scan-shift``,
                                                         ``scan-shift-final``,
                                                         ``scan-shift-top-final``). It is seen to
                                                         fail with scan_en dropped for one cycle
                                                         (``make scan-shift-se-bad``). The cell
                                                         models have no delays, so the check covers
                                                         the scan_en network's logic, not a glitch
                                                         on it.
S3a   The partitions' data inputs reach only D pins of   As S3 for the D pins. That each input
      scan flops inside the partition, which the         ends only at scan flops' D pins is shown
      partition's own S3 leaves untimed. Its timing view on the partition's netlist by
      is written in functional mode and still checks     ``scripts/check_d_only.tcl`` (``make
      them against its rx_clk and core_clk pins, which   d-only-check``; in CI on the placed
      carry scan_clk in this mode.                       partition), which reads the list from the
                                                         SDC and passes only if every timing check
                                                         that an input reaches is a scan flop's D
                                                         pin: 327 inputs, 666 D pins on the routed
                                                         partition of commit 17832ce. It is seen
                                                         to fail with the partitions' scan_in and
                                                         rx_rst_n added to the list (``make
                                                         d-only-check-bad``).
S4,   test_mode bypasses the reset synchronizers, so     Asynchronous inputs. Open: the exception
S5    rx_rst_n reaches its flops directly. It stays      needs the resets to stay static while scan
      asynchronous and is bounded to one period. No flop shifts, which both sign-off configurations
      samples the reset as data, so these paths have no  state for their crossings. The shift test
      hold requirement.                                  ties every reset inactive, and no assertion
                                                         checks it.
S6,   As S4 and S5, for every reset of the top.          As S4 and S5.
S7
S8,   The partitions' rx_rst_n pins take the same        As S4 and S5.
S9    bound.
===== ================================================== ===========================================

1.3 Flow and views
------------------

The flow reads each SDC as it stands, with two changes. The tree, global
route and ECO stages free scan_en after reading the functional SDC, so that
shift paths into SI get hold repair as well. The partition's timing models
are written from a copy of the functional SDC without set_driving_cell,
because write_timing_model would count the input driver into every arc. Both
SDCs of each level source the sign-off tool's ``sdc.tcl`` for the port
budgets' reference pins; the ECO rounds at the top read the routed
extraction before the SDC, as sign-off does, so that the reference
register is chosen on the routed clock arrivals. The top's SDCs set the
cells' 320 ps transition limit on the whole design, which the partitions'
timing model lacks on its input pins; it is a design rule, not a timing
exception.

1.4 Open items
--------------

The exceptions that lack a proof or an assertion are listed below.

========== ==================================================================
Keys       Missing evidence
========== ==================================================================
F3, F4     no assertion that the elastic buffer's pointers change one bit
           per beat, and none that a slot word is read only after the
           synchronized write pointer has passed it
F9, F10    no assertion that the register port's held address, write data
           and read data stay stable while their strobe crosses
S4 to S9   no assertion that the resets stay static through a shift, a rule
           that the test program must keep
========== ==================================================================

Capture is not a signed-off mode (Ennadai-TGW die-to-die test gateway,
section 10.4), so no SDC of this project covers it and no exception above
applies to it.
