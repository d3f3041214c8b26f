==========================================
Partition: outline for the routed area
==========================================

The partition was rebuilt from a clean build folder by ``make THREADS=8
port-final port-views`` (flow of commit 17832ce) on the outline of section
8.6 of the specification, with the shift SDC that times only what shift
depends on. Its sign-off run was ``signoff run signoff/tgw_port.toml -j 4
--record`` on that layout.

1 Cause
=======

The outline had been sized from the synthesized area, and the tree, repair
and hold buffers then added about 19%, so the routed partition stood at
63.2% against 54%. About 2,600 of its hold buffers were shift-mode buffers
on scan D paths that scan_en keeps from capturing.

2 Result
========

The table below compares the earlier signed-off partition with this one.

============================== ======================= =======================
Figure                         Commit 228c29e          Commit 17832ce
============================== ======================= =======================
Die (um)                       147.744 x 114.480       158.544 x 123.120
Routed utilization             63.2%                   53.7%
Cell area (um2)                9,371                   9,208
Hold buffers                   5,977 cells, 4.65%      3,587 cells, 2.84%
Shift-mode hold buffers        2,642                   8
Setup, func, SS (sign-off)     +7.7 ps                 +2.0 ps
Hold, func, FF (sign-off)      +6.9 ps                 +2.4 ps
core_clk mean arrival, SS      not recorded            293.2 ps
Static IR drop                 0.38%                   0.40%
Power on the workload, TT      36.6 mW                 36.2 mW
Sign-off verdict               SIGNOFF PASS            SIGNOFF PASS
============================== ======================= =======================

::

  PASS  slack        45 of 45 items passed, 976 s
  PASS  clocks       13 of 13 items passed, 2037 s
  PASS  ir           2 of 2 items passed, 2046 s
  PASS  drc          3 of 3 items passed, 2887 s
  SIGNOFF PASS tgw_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The utilization and hold-buffer figures are those of ``make
physical-check-final``'s partition check (``scripts/check_floorplan.tcl``
with ROUTED=1). The run's figures were written to runs/signoff.csv, which
the record check compares from now on. The setup margin fell from +7.7 to
+2.0 ps at SS, which the flow's own final report (+20.0 ps) did not show.
