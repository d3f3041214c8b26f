==========================
Ennadai-TGW run table
==========================

Every run that reached a stage worth recording is listed below, newest last.
Slacks are in ps at SS with 5% OCV and 28 ps setup uncertainty (hold at FF),
with placement parasitics and ideal clocks where no tree is built. Overflow
and DRC count stay empty until global and detailed routing run. The record
of each run that decided something is named in the last column.

========== ============ ============== ======== ====== ======= ========= ===== ========== ===============================
Commit     Level        Stage          WNS      TNS    Hold    Overflow  DRC   Cell area  Record
========== ============ ============== ======== ====== ======= ========= ===== ========== ===============================
a951be3    tgw_top      bench          n/a      n/a    n/a     n/a       n/a   n/a        bench_egress_credit_loop.rst
8d835f0    tgw_top      bench          n/a      n/a    n/a     n/a       n/a   n/a        bench_egress_credit_loop.rst
a951be3    tgw_port     6_place        +2.3     0      n/a     n/a       n/a   7,744 um2  placement_and_flat_timing.rst
a951be3    tgw_top      6_place        +3.2     0      n/a     n/a       n/a   2,654 um2  placement_and_flat_timing.rst
a951be3    flat         6_place        -259.1   n/a    n/a     n/a       n/a   n/a        placement_and_flat_timing.rst
6577c86    tgw_port     6_place        +2.3     0      n/a     n/a       n/a   7,985 um2  placement_and_flat_timing.rst
6577c86    tgw_top      6_place        +0.6     0      n/a     n/a       n/a   2,737 um2  placement_and_flat_timing.rst
6577c86    flat         6_place        -9.4     n/a    -12.7   n/a       n/a   n/a        placement_and_flat_timing.rst
0aa8e82    tgw_port     6_place        +4.0     0      n/a     n/a       n/a   7,996 um2  partition_density_map.rst
6dda338    tgw_port     6_place        +5.3     0      n/a     n/a       n/a   7,986 um2  scan_chains.rst
6dda338    tgw_top      6_place        -212.0   -935.2 n/a     n/a       n/a   2,750 um2  scan_chains.rst
6dda338    flat         6_place        -150.4   n/a    -8.5    n/a       n/a   n/a        scan_chains.rst
786df5f    tgw_port     6_place        +3.4     0      n/a     n/a       n/a   8,133 um2  partition_density_map.rst
786df5f    tgw_top      6_place        +3.3     0      n/a     n/a       n/a   2,748 um2  scan_chains.rst
786df5f    flat         6_place        +33.5    n/a    +3.5    n/a       n/a   n/a        scan_chains.rst
c6f31e0    tgw_port     7_cts          +0.3     0      +13.0   n/a       n/a   n/a        partition_clock_tree.rst
bc4fcd0    tgw_port     7_scan_hold    +0.3     0      +13.8   n/a       n/a   n/a        partition_clock_tree.rst
bc4fcd0    tgw_port     8_global_route +0.5     0      +15.2   0         n/a   n/a        partition_route_and_signoff.rst
e8419a3    tgw_port     final          -15.9    n/a    +12.7   0         0     n/a        partition_route_and_signoff.rst
e8419a3    tgw_port     signoff        -7.0     -17.3  +12.7   0         0     8,922 um2  partition_route_and_signoff.rst
1f449c2    tgw_top      7_cts          not read n/a    n/a     n/a       n/a   n/a        top_output_stages.rst
d0394a1    tgw_port     7_cts          +1.5     0      +12.3   n/a       n/a   n/a        partition_scan_order.rst
d0394a1    tgw_port     8_global_route -21.6    n/a    +15.0   0         n/a   n/a        partition_eco.rst
d0394a1    tgw_port     9_detail_route -27.6    -163.3 +1.2    0         0     n/a        partition_eco.rst
71e60c9    tgw_port     final          +6.2     0      +1.2    0         0     9,214 um2  partition_eco.rst
2998192    tgw_top      7_cts          -159.0   n/a    -32.5   n/a       n/a   n/a        top_clock_tree.rst
2998192    tgw_top      8_global_route -179.7   n/a    +13.6   0         n/a   n/a        top_clock_tree.rst
9fbc037    tgw_port     signoff        -1.6     -1.8   +1.2    0         0     9,214 um2  partition_eco.rst
2998192    tgw_top      final          -227.1   n/a    -28.5   0         0     n/a        top_clock_tree.rst
63763ab    tgw_port     7_cts          +0.9     0      +12.5   n/a       n/a   n/a        partition_rebuild.rst
63763ab    tgw_port     8_global_route -8.2     n/a    +14.7   0         n/a   n/a        partition_rebuild.rst
63763ab    tgw_port     9_detail_route -2.3     n/a    +8.6    0         0     n/a        partition_rebuild.rst
63763ab    tgw_port     signoff        -6.8     -29.3  +6.9    0         0     9,371 um2  partition_rebuild.rst
228c29e    tgw_port     final          +20.3    0      +8.6    0         0     n/a        partition_rebuild.rst
228c29e    tgw_port     signoff        +7.7     0      +6.9    0         0     9,371 um2  partition_rebuild.rst
228c29e    tgw_top      7_scan_hold    -678.9   n/a    n/a     n/a       n/a   n/a        top_clock_schedule.rst
aa98129    tgw_top      7_cts          -169.9   n/a    +3.7    n/a       n/a   n/a        top_clock_schedule.rst
aa98129    tgw_top      8_global_route -240.9   n/a    -52.0   0         n/a   n/a        top_clock_schedule.rst
05afb5b    tgw_top      final          -265.8   n/a    -26.3   0         0     n/a        top_clock_schedule.rst
05afb5b    flat         final          -346.0   n/a    -26.3   0         0     n/a        top_clock_schedule.rst
17832ce    tgw_port     final          +20.0    0      +2.4    0         0     n/a        partition_outline.rst
17832ce    tgw_port     signoff        +2.0     0      +2.4    0         0     9,208 um2  partition_outline.rst
3e8f29e    tgw_top      7_cts          -214.1   n/a    +5.0    n/a       n/a   n/a        top_trunk.rst
3e8f29e    tgw_top      8_global_route -293.6   n/a    -109.3  n/a       n/a   n/a        top_trunk.rst
ef8c209    tgw_top      8_global_route -296.7   n/a    -103.4  0         n/a   n/a        top_route.rst
bcce6f0    tgw_top      7_scan_hold    -214.1   n/a    +15.0   n/a       n/a   n/a        top_route.rst
bcce6f0    tgw_top      8_global_route -296.7   n/a    -102.4  0         n/a   n/a        top_route.rst
a06035c    tgw_top      7_cts          -12.2    n/a    -67.3   n/a       n/a   n/a        top_route.rst
ec5e88f    tgw_top      7_cts          -32.6    n/a    +11.7   n/a       n/a   n/a        top_register_tree.rst
90af696    tgw_top      8_global_route -204.3   n/a    -136.9  0         n/a   n/a        top_register_tree.rst
f2029bc    tgw_top      7_cts          -32.7    n/a    +12.2   n/a       n/a   n/a        top_register_tree.rst
f2029bc    tgw_top      8_global_route -138.8   n/a    -69.7   0         n/a   n/a        top_register_tree.rst
f2029bc    tgw_top      final          -130.5   n/a    -85.0   0         0     n/a        top_register_tree.rst
f2029bc    tgw_top      signoff        -130.5   -422.8 -76.4   0         0     3,897 um2  top_register_tree.rst
f2029bc    flat         final          -238.5   n/a    -76.4   0         0     n/a        top_register_tree.rst
5c879e1    tgw_top      signoff        -96.9    -406.6 -91.4   0         0     3,801 um2  top_eco.rst
78b867a    tgw_top      final          -223.9   n/a    -1.2    0         0     n/a        top_eco.rst
78b867a    flat         final          -223.9   n/a    -7.8    0         0     n/a        top_eco.rst
c587d3c    tgw_port     signoff        +2.0     0      +2.4    0         0     9,208 um2  top_eco.rst
b5d1245    tgw_top      7_cts          -12.7    n/a    +11.7   n/a       n/a   n/a        top_eco.rst
b5d1245    tgw_top      8_global_route -109.6   n/a    -48.4   0         n/a   n/a        top_eco.rst
b5d1245    tgw_top      final          -98.3    n/a    -61.6   0         0     n/a        top_eco.rst
d31f0ab    tgw_top      9_eco (K)      -131.7   n/a    +2.2    0         0     n/a        top_eco.rst
0e3c887    tgw_top      9_eco (K')     -131.7   n/a    +2.2    0         0     n/a        top_eco.rst
37cd2fc    tgw_top      9_eco (K'')    -134.7   n/a    -6.6    0         0     n/a        top_eco.rst
44a0792    tgw_top      7_cts          -96.2    n/a    +12.8   n/a       n/a   n/a        top_output_stages.rst
ad89d4a    tgw_top      7_cts          -12.6    n/a    +11.3   n/a       n/a   n/a        top_output_stages.rst
ad89d4a    tgw_top      8_global_route -61.8    n/a    -57.3   0         n/a   n/a        top_output_stages.rst
ad89d4a    tgw_top      final          +5.1     n/a    -38.8   0         0     n/a        top_output_stages.rst
ad89d4a    tgw_top      signoff        +5.2     0      -37.1   0         0     3,652 um2  top_output_stages.rst
ad89d4a    flat         final          -119.2   n/a    -37.1   0         0     n/a        top_output_stages.rst
ad89d4a    tgw_top      9_eco (L-ECO)  +0.7     n/a    +2.5    0         0     n/a        top_output_stages.rst
ad89d4a    tgw_top      signoff L-ECO  -23.3    -423.4 +2.5    0         0     n/a        top_output_stages.rst
ad89d4a    flat         final (L-ECO)  -119.1   n/a    -12.0   0         0     n/a        top_output_stages.rst
cfe764f    tgw_top      7_cts (M)      -44.9    n/a    +13.2   n/a       n/a   n/a        top_output_stages.rst
5744630    tgw_top      7_cts (M)      -35.1    n/a    +13.2   n/a       n/a   n/a        top_output_stages.rst
5744630    tgw_top      8_global_route -141.4   n/a    -24.7   0         n/a   n/a        top_output_stages.rst
5744630    tgw_top      9_eco (M)      -32.4    n/a    +2.9    0         0     n/a        top_output_stages.rst
5744630    tgw_top      signoff M      -32.4    -45.2  +2.9    0         0     3,816 um2  top_output_stages.rst
5744630    flat         final (M)      -38.2    n/a    +1.5    0         0     n/a        top_output_stages.rst
27b0bfd    tgw_port     7_cts (N)      +2.4     n/a    +11.6   n/a       n/a   n/a        mended_rtl_layout.rst
27b0bfd    tgw_port     8_global_route +3.3     n/a    +15.0   0         n/a   n/a        mended_rtl_layout.rst
27b0bfd    tgw_port     9_detail_route -0.2     n/a    +7.9    0         0     n/a        mended_rtl_layout.rst
27b0bfd    tgw_port     signoff N      +4.4     0      +7.9    0         0     9,226 um2  mended_rtl_layout.rst
2dc4f8c    tgw_port     9_eco (N)      +12.0    n/a    +8.1    0         0     n/a        mended_rtl_layout.rst
2dc4f8c    tgw_port     signoff N      +11.8    0      +8.1    0         0     9,229 um2  mended_rtl_layout.rst
2dc4f8c    tgw_top      7_cts (N)      -97.0    n/a    +9.1    n/a       n/a   n/a        mended_rtl_layout.rst
2dc4f8c    tgw_top      8_global_route -23.4    n/a    -13.9   0         n/a   n/a        mended_rtl_layout.rst
2dc4f8c    tgw_top      9_eco (N)      -59.7    n/a    +8.9    0         0     n/a        mended_rtl_layout.rst
2dc4f8c    flat         final (N)      -68.7    n/a    +8.2    0         0     n/a        mended_rtl_layout.rst
2f6adf1    tgw_top      9_eco (N copy) -11.2    n/a    +10.1   0         0     n/a        reorder_repair_layout.rst
0042ae5    tgw_port     7_cts (O)      +2.1     n/a    +11.8   n/a       n/a   n/a        reorder_repair_layout.rst
0042ae5    tgw_port     8_global_route -33.8    n/a    +15.0   0         n/a   n/a        reorder_repair_layout.rst
0042ae5    tgw_port     9_eco (O)      +15.4    n/a    +2.2    0         0     n/a        reorder_repair_layout.rst
0042ae5    tgw_port     signoff O      +14.9    0      +1.7    0         0     9,285 um2  reorder_repair_layout.rst
dfda5e4    tgw_top      7_cts (O)      -26.7    n/a    +12.7   n/a       n/a   n/a        reorder_repair_layout.rst
dfda5e4    tgw_top      8_global_route -98.7    n/a    -38.9   0         n/a   n/a        reorder_repair_layout.rst
dfda5e4    tgw_top      9_eco (O)      -58.8    n/a    +9.8    0         0     n/a        reorder_repair_layout.rst
dfda5e4    tgw_top      signoff O      -58.8    -747.2 +9.6    0         0     4,215 um2  reorder_repair_layout.rst
dfda5e4    flat         final (O)      -67.0    n/a    +2.6    0         0     n/a        reorder_repair_layout.rst
3519ce2    tgw_port     7_cts (P)      -0.8     n/a    +11.1   n/a       n/a   n/a        grant_loop_layout.rst
3519ce2    tgw_port     8_global_route +2.6     n/a    +15.0   0         n/a   n/a        grant_loop_layout.rst
3519ce2    tgw_port     9_eco (P)      +17.7    n/a    +9.5    0         0     n/a        grant_loop_layout.rst
3519ce2    tgw_port     signoff P      +17.7    0      +9.5    0         0     9,310 um2  grant_loop_layout.rst
3519ce2    tgw_top      7_cts (P)      +0.1     n/a    +12.5   n/a       n/a   n/a        grant_loop_layout.rst
3519ce2    tgw_top      8_global_route +4.5     n/a    -0.4    0         n/a   n/a        grant_loop_layout.rst
0dd7eaa    tgw_top      9_eco (P)      -12.7    n/a    +10.0   0         0     n/a        grant_loop_layout.rst
0dd7eaa    tgw_top      signoff P      -12.7    -13.7  +10.0   0         0     4,185 um2  grant_loop_layout.rst
0dd7eaa    flat         final (P)      -76.5    n/a    -17.9   0         0     n/a        grant_loop_layout.rst
a2ca447    tgw_top      7_cts (Q)      +2.2     n/a    -14.2   n/a       n/a   n/a        replay_bound_layout.rst
a2ca447    tgw_top      8_global_route -71.4    n/a    -13.5   0         n/a   n/a        replay_bound_layout.rst
b8196d6    tgw_top      9_eco (Q, 1)   -65.7    n/a    +10.5   0         0     n/a        replay_bound_layout.rst
8064949    tgw_top      9_eco (Q, 2)   -34.5    n/a    +10.3   0         0     n/a        replay_bound_layout.rst
3e1669b    tgw_top      9_eco (Q)      +11.9    n/a    +10.3   0         0     n/a        replay_bound_layout.rst
82d3351    tgw_port     signoff Q      +17.7    0      +9.5    0         0     9,310 um2  replay_bound_layout.rst
3e1669b    tgw_top      signoff Q      +10.9    0      +10.3   0         0     4,226 um2  replay_bound_layout.rst
3e1669b    flat         final (Q)      -27.2    n/a    +6.5    0         0     n/a        replay_bound_layout.rst
44bd989    tgw_port     7_cts (R)      -0.9     n/a    +12.6   n/a       n/a   n/a        age_limit_layout.rst
44bd989    tgw_port     8_global_route +3.7     n/a    +15.0   0         n/a   n/a        age_limit_layout.rst
44bd989    tgw_port     9_eco (R)      +20.7    n/a    +3.8    0         0     n/a        age_limit_layout.rst
44bd989    tgw_port     signoff R      +21.7    0      +9.4    0         0     9,316 um2  age_limit_layout.rst
44bd989    tgw_top      7_cts (R)      +0.6     n/a    +12.0   n/a       n/a   n/a        age_limit_layout.rst
44bd989    tgw_top      8_global_route -9.2     n/a    -38.6   0         n/a   n/a        age_limit_layout.rst
44bd989    tgw_top      9_eco (R, 1)   -73.4    n/a    +4.4    0         0     n/a        age_limit_layout.rst
44bd989    tgw_top      9_eco (R, 2)   -5.5     n/a    -12.5   0         0     n/a        age_limit_layout.rst
f88ee1b    tgw_top      9_eco (R)      -14.8    n/a    +9.1    0         0     n/a        age_limit_layout.rst
f7b8e7e    tgw_top      signoff R      -14.8    -31.2  +9.0    0         0     4,210 um2  age_limit_layout.rst
f7b8e7e    flat         final (R)      -0.9     n/a    -33.6   0         0     n/a        age_limit_layout.rst
f937779    tgw_port     signoff S      +21.7    0      +9.4    0         0     9,316 um2  clean_signoff.rst
f937779    tgw_top      9_eco (S)      -14.8    n/a    +9.1    0         0     n/a        clean_signoff.rst
f937779    tgw_top      signoff S      -14.8    -31.2  +9.0    0         0     4,210 um2  clean_signoff.rst
f937779    flat         final (S)      -0.9     n/a    -33.6   0         0     n/a        clean_signoff.rst
a69a675    tgw_top      9_eco (T)      +4.0     n/a    +10.3   0         0     n/a        clock_eco_layout.rst
a69a675    tgw_port     signoff T      +21.7    0      +9.4    0         0     9,316 um2  clock_eco_layout.rst
a69a675    tgw_top      signoff T      +4.0     0      +10.3   0         0     4,226 um2  clock_eco_layout.rst
a69a675    flat         final (T)      +4.0     n/a    +2.5    0         0     n/a        clock_eco_layout.rst
========== ============ ============== ======== ====== ======= ========= ===== ========== ===============================
