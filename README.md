# Ennadai-TGW

Ennadai-TGW is the die-to-die test gateway of a chiplet I/O die. Test packets
arrive as 256-bit flits on four UCIe-style die-to-die ports, are routed by
destination die ID to another port or to the local test controller over
AXI4-Stream, and their responses return to each requester in request order.
Each port partition (`tgw_port`, hardened once and placed four times) holds
lane deskew, an elastic buffer into the core clock, the link layer with CRC,
sequence numbers, ACK/NAK, go-back-N replay from two retry SRAMs and
cumulative credits, and the ingress and egress queues. The top (`tgw_top`)
holds the route table, a five-port 128-bit crossbar with a one-cycle
credit-checked arbiter, the reorder table with its two-SRAM response stitch
buffer, and the register port. The target is ASAP7 at 941 ps (1.0625 GHz).

![Placed top, 629.9 x 211.7 um: the four partitions in a row on the south edge, the stitch SRAMs at the north centre](doc/images/tgw_top_place.png)

The picture is the placed top (flow stage `6_place`), drawn by
`flow/picture.tcl` and reduced in size: partitions in green, SRAMs in blue,
flops in red. `doc/images/tgw_port_place.png` is the placed partition.

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed at 941 ps; clock trees, routing, GDS and the sign-off runs of the
layout groups have not been run. The placement and timing figures below
come from the flow at commit `6dda338`, whose RTL has not changed since. The
bench and mutant figures come from commit `9f69389`.

Closed:
- specification, interface description and design review (`doc/`)
- complete RTL of both levels, one module per file (`rtl/`)
- self-checking top-level testbench with a reference model, twelve runs,
  all passing (`tb/`, `doc/verification.rst`)
- Murphi models of the link protocol and of the grant, reorder and retire
  pipeline, each under five minutes (`model/`, `make model`)
- constraints by mode for both levels, the flow through detailed placement,
  the partition's abstract and timing models, the floorplan check and the
  flat timing script
- `signoff run` groups lock, design and bench pass at the top; `--early`
  is PARTIAL with every judged item passing at both levels
- the sign-off mutant check passes: 27 of 30 mutants caught (90%, bar 85%)
  and 17 of 20 in control logic (85%, bar 70%)
- scan chains stitched by location on both levels, 20 at the top's pins,
  each within one clock; the chain check, the shift test of both placed
  netlists and the four-state reset check of the RTL pass (commit 6dda338,
  `doc/verification.rst` section 7)

Open (the project's own misses are also in `signoff/pending`):
- the Murphi models pass, but four rules that they needed (a keep-alive
  update flit, dropping a cleared port's queued responses, and no
  quarantine for requests that were never sent) are not yet in the RTL and
  the bench (specification, section 11)
- mixed traffic runs at 2.124 cycles a flit, since no path into a partition
  has speed-up (design review B2)
- in functional mode, the top times its scan ports at 470 ps, which the
  partitions' chain ends cannot meet across the die (-212.0 ps at
  scan_out[3] at the top, -150.4 ps in flat timing, `runs/scan_chains.rst`)
- the stitch SRAM's write data misses hold at FF by 8.5 ps in flat timing,
  before hold repair
- clock trees, scheduled offsets, hold repair, routing, GDS, DRC, LVS,
  power and IR drop are not built or run

## Targets

The table lists the targets of the specification against what has been
measured so far.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps | partition +5.3 ps, top +27.8 ps apart from the scan ports, which miss by up to 212.0 ps (placed, ideal clocks) | `make port-place top-place` |
| Grant loop across the hierarchy | 941 ps | +56.3 ps head to grant, +91.2 ps grant to pop | `make flat-timing` |
| Flat core_clk paths at SS | 941 ps | -150.4 ps on a scan port, +8.2 ps on the core reset fan-out, the worst other path | `make flat-timing`, `runs/scan_chains.rst` |
| Flat shift mode, setup at SS and hold at FF | 10 ns | +5,329.5 ps, +1.2 ps | `make flat-timing` |
| Scan chains | 4 a partition and 4 at the top, each in one clock | 20 at the top's pins, longest 4,129 flops, no lock-up latch needed, shift test passes | `make scan-check-top scan-shift-top` |
| Port throughput, every direction | 2.0 cycles a flit | 2.0000 (posted ring), 2.124 mixed | `tgw_tb +test=workload`, `+test=mixed` |
| Partition utilization | 54% | 54.9% placed | `make floorplan-check` |
| Top aspect, channels | about 3:1, at most 12 um | 2.98, 10.37 um | `make floorplan-check-top` |
| Routing layers | M1-M6 partition, M1-M7 top | settings and placed pins within them | `make floorplan-check` |
| SLVT share | at most 35% | partition 8.1%, top 12.9% (placed) | `6_place.timing.rpt` |
| Cells | partition 24,000 planned, top 17,000 | partition 41,010 placed (40,498 synthesized), top 18,597 placed | see `doc/specification.rst` section 9 |
| core_clk insertion, skew | 595 ps, 100 ps | not built | |
| rx_clk insertion, skew | 350 ps, 80 ps | not built | |
| Scheduled offsets | within 150 ps | not built | |
| Hold buffers | under 8% of cell area | not built | |
| Static IR drop | 3% per rail | not run | |
| Sign-off, both levels, both modes, both corners | SIGNOFF PASS | not run beyond lock, design, bench, mutants, early | |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
ImageMagick's `convert` for the README pictures, and Debian's `rumur` for the
protocol models. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`). Nothing of the kit is copied into the
repository.

## Use

`make ci` is the test command. It runs the sign-off groups lock, design,
bench and mutants at the top, the partition through global placement with its
stage checks, `signoff run --early` on both levels, and the floorplan check
and the partition's scan chain check, each with its failing case, and ends
with a line that counts passed and failed steps.

Other targets:
- `make port-place`, `make top-place`: each level through detailed
  placement, restarting from the first stage whose inputs changed in
  content; `make port-picture`, `make top-picture` draw them
- `make flat-timing`: both levels' placed databases timed together in both
  modes at both corners
- `make bench`, `make mutants`, `make early-port`, `make early-top`: single
  sign-off groups
- `make model`: the Murphi models (outside CI)
- `make scan-check`, `make scan-check-top`: the chains of each placed level
  against the specification, with `build/<level>/scan_chains.rpt`;
  `make scan-check-bad` is its failing case
- `make scan-shift`, `make scan-shift-top`: the shift test of each level's
  placed netlist; `make scan-shift-bad` is its failing case
- `make xcheck`: the four-state reset check of the top RTL in Icarus;
  `make xcheck-bad` is its failing case

`build/` holds every result and may be a link to a cache folder. A clean
checkout rebuilds everything from the committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels and the wrappers; `rtl/models/` the SRAM simulation model |
| `tb/` | testbench and reference model, the scan shift test and the four-state reset check |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `scripts/` | floorplan check, scan chain check and its planted faults, netlist writer, flat timing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `model/` | Murphi models |
| `doc/` | specification, interface, design review, verification plan, models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | cases written by the project (`tests/cases/`) and the behavioural kit cells for the project's own simulations |
