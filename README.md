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

![Routed partition, 146.4 x 114.5 um](doc/images/tgw_port_route.png)

The picture is the routed partition, drawn by `flow/picture.tcl` and reduced
in size. `doc/images/tgw_top_place.png` and `doc/images/tgw_port_place.png`
are the placed levels.

## Status

The design is **not signed off**. The RTL is frozen at commit `e6621cb`
(specification, section 12). The partition is routed to GDS; the top has its
clock trees and is being routed, but has no GDS and no complete sign-off run
yet. Figures name the commit of the flow or bench that made them.

Closed:
- specification, interface description, design review, verification plan,
  layout description and protocol models (`doc/`)
- complete RTL of both levels, one module per file, with the rules that the
  protocol models needed (specification, section 11) and a reset register
  at each partition's core reset input (section 3.3)
- self-checking top-level testbench with a reference model, twelve runs,
  all passing (`signoff run --only lock,design,bench` at commit `562b023`)
- six bench cases that repeat the Murphi counterexamples, five passing
  (`make cases`)
- sign-off mutant check at the top: 26 of 30 (86.7%, bar 85%) and 18 of 20
  in control logic (90%, bar 70%); coverage 99.5% of lines and 99.1% of
  branches (bar 90%), both at commit `e6621cb`
- both levels placed at 941 ps with every path positive at SS: partition
  +3.4 ps, top +3.3 ps, flat hierarchy +33.5 ps setup at SS and +3.5 ps hold
  at FF (commit `786df5f`, `runs/scan_chains.rst`)
- the partition's density map matches its planned regions, worst bin 66%
  (`make density-map`, `runs/partition_density_map.rst`)
- scan chains stitched by location, four a partition and four at the top,
  20 at the top's pins, each in one clock, regrouped by clock leaf after the
  tree; the chain check, the shift test of both placed netlists and the
  four-state reset check pass (`doc/verification.rst`, section 7)
- the partition's clock tree, global route (no overflow), detailed route
  (no violation), fill and GDS (commit `d0394a1` flow); its routed and
  extracted setup was -27.6 ps at SS, which a VT-swap ECO on the routed
  database took to +5.7 ps (38 cells, `flow/eco.tcl`)

Open (the misses are also in `signoff/pending`):
- the top's core_clk tree: its own registers arrive between 369 and 786 ps
  at SS (spread 417 ps, limits 595 ps and 100 ps), and after the tree stage
  it misses setup by 159.0 ps at SS and hold by 32.5 ps at FF with 6,637 hold
  buffers; the clock gates' branches set the spread, and the cause is not
  yet traced
- the top's route, GDS and sign-off run, and the flat timing of the routed
  hierarchy with its clock insertion, skew and offset checks
  (`make flat-timing-final`)
- the partition's sign-off run on the current RTL and layout; an earlier run
  of the partition at commit `e8419a3` failed gatesim (a top assertion at
  time 0, since fixed), rtl (284 of 14,097 register next states differ,
  `u_deskew.age` and the registers it feeds), mutants (76.7% of the
  partition's own draw), slack (-7.0 ps), structure and crossings (since
  fixed in the configuration) and record
- one bench case, reorder_cleared_late_response, expects a credit restart
  that the specification does not state (`signoff/pending`)
- mixed traffic runs at 2.124 cycles a flit, since no path into a partition
  has speed-up (design review B2)
- the partition's core_clk spreads over 99 ps on its own, so the hierarchy's
  100 ps will not hold once the top's tree is added

## Targets

The table lists the targets of the specification against what has been
measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps | partition +5.7 ps routed after the ECO; top -159.0 ps after its tree | `build/tgw_port/9_eco.log`, `7_cts.log` |
| Hold at FF | 0 | partition +1.2 ps routed; top -32.5 ps after its tree | as above |
| Grant loop across the hierarchy | 941 ps | +70.9 ps head to grant, +99.8 ps grant to pop (placed) | `make flat-timing` at `786df5f` |
| core_clk insertion, skew | 595 ps, 100 ps | partition 253 to 352 ps (spread 99 ps); top registers 369 to 786 ps | tree stage logs |
| rx_clk insertion, skew | 350 ps, 80 ps | partition 148 to 187 ps (spread 39 ps); the top's share not yet measured | tree stage logs |
| Scheduled offsets | within 150 ps | retry SRAMs -72.3 and -67.2 ps; stitch SRAMs -21.1 and -18.1 ps; arbiter loop registers up to 100 ps | tree stage logs |
| Scan chains | 4 a partition and 4 at the top, each in one clock | 20 at the top's pins, longest 4,129 flops, no lock-up latch needed | `make scan-check-top` |
| Port throughput | 2.0 cycles a flit | 2.0000 (posted ring), 2.124 mixed | `tgw_tb +test=workload`, `+test=mixed` |
| Partition utilization | 54% | 54.9% placed | `make floorplan-check` |
| Top aspect, channels | about 3:1, at most 12 um | 2.98, 10.37 um | `make floorplan-check-top` |
| SLVT share | at most 35% | partition 5.4% placed | `6_place.timing.rpt` |
| Hold buffers | under 8% of cell area | partition 6,114 buffers, share not yet measured on the routed level | `make physical-check-final` |
| Cells | partition 24,000 planned, top 17,000 | partition 41,382 synthesized (14,401 flops), top 16,289 | specification, section 9 |
| Sign-off, both levels, both modes, both corners | SIGNOFF PASS | not yet run on the current layout | `make signoff` |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout with its Python module,
Verilator, Icarus Verilog, ImageMagick's `convert` for the README pictures,
and Debian's `rumur` for the protocol models. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`). Nothing of the kit is
copied into the repository.

## Use

`make ci` is the test command. It runs the sign-off groups lock, design,
bench, mutants and coverage at the top, the counterexample cases, the
partition through global placement with its stage checks, `signoff run
--early` on both levels, the floorplan, density-map and scan chain checks
with their failing cases, the shift test and the four-state reset check, and
ends with a line that counts passed and failed steps.

Other targets:
- `make port-place`, `make top-place`: each level through detailed
  placement, restarting from the first stage whose inputs changed in
  content; `port-cts`, `port-route`, `port-final`, `port-views` and the
  same for the top continue to GDS
- `make signoff`: both levels from a clean checkout to GDS, `signoff run` on
  each, and the project's own checks of the routed levels
  (`flat-timing-final`, `physical-check-final`, `scan-check-final`,
  `scan-shift-final`)
- `make flat-timing`: both levels' placed databases timed together in both
  modes at both corners; `make flat-clock-bad` shows the clock items failing
  on a hierarchy without trees
- `make bench`, `make mutants`, `make coverage`, `make early-port`,
  `make early-top`: single sign-off groups
- `make model`: the Murphi models (outside CI)

`build/` holds every result and may be a link to a cache folder. A clean
checkout rebuilds everything from the committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels and the wrappers; `rtl/models/` the SRAM simulation model |
| `tb/` | testbench and reference model, the scan shift test and the four-state reset check |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `scripts/` | floorplan, density-map, scan chain and flat timing checks, and their bad inputs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `model/` | Murphi models |
| `doc/` | specification, interface, design review, verification plan, layout, models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | cases written by the project (`tests/cases/`) and the behavioural kit cells for the project's own simulations |
