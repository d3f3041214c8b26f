==========================================
Partition route, GDS and sign-off run
==========================================

1 Route
=======

The partition was routed from the shift-mode hold stage (``make port-route``,
scripts of commit bc4fcd0). Global routing found no overflow, with 25% of the
capacity in use after a 25% reduction on every layer, and the grid cells
beside the retry SRAMs stay under 100%.

.. code-block:: text

   Total          2037065        514428           25.25%             0 /  0 /  0
   global route overflow: 0 (PASS)
   slack slow  setup  -158.1 ps  hold    39.8 ps     (global route, before repair)
   slack slow  setup     0.5 ps  hold    39.8 ps     (after repair)

Detailed routing took 47 minutes on 8 threads, half of it in pin access,
and ended with no violation after the fourth optimization pass. Fill then
failed at first (DPL-0050, no fillers for RVTN), because the rows mix the
three flavours, and the fill list now names FILLER and FILLERxp5 of all three.

2 Sign-off run
==============

``signoff run signoff/tgw_port.toml -j 4 --out build/so_port`` ran on the
final database and GDS of commit e8419a3 (4 jobs, because the top's flow
ran beside it on the other 4 threads). Every layout, deck and timing group
passed but one item, as the table below shows against the stages before.

======================== ========== ============ ============ ==========
Figure                   7_cts      8_global     final, own   sign-off
                         placement  _route       extraction
======================== ========== ============ ============ ==========
setup SS (ps)            +0.3       +0.5         -15.9        -7.0
hold FF (ps)             +13.0      +15.2        +12.7        +12.7
core_clk mean SS (ps)    284.2      not read     282.1        282.1
rx_clk mean SS (ps)      164.0      not read     152.2        152.2
port skew (ps)           not read   not read     not read     119.9
drc, lvs, routing        not run    not run      not run      pass
======================== ========== ============ ============ ==========

The five setup misses run from the egress beat ports into u_egress.beat_data.
The remaining failures (structure, crossings, gatesim, rtl, mutants, record)
come from the unstitched scan ports, the crossing list, the synthesized
netlist and the bench, not from the layout, and each is a row of
signoff/pending.

3 Not checked
=============

No ECO was run for the 7 ps setup miss, since it would have changed the
views that the top reads. Flat timing of the routed hierarchy was not run.
