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

![Routed top, 629.9 x 211.7 um: the four partitions in a row on the south edge, the stitch SRAMs at the north centre](doc/images/tgw_top_route.png)

The picture is the routed top, drawn by `flow/picture.tcl` and reduced in
size: partitions in green, SRAMs in blue, flops in red, buffers in green
dots. `doc/images/tgw_port_route.png` is the routed partition, and
`doc/images/tgw_top_place.png` and `doc/images/tgw_port_place.png` the placed
levels.

## Status

The design is **not signed off**. The RTL is frozen at commit `e6621cb`
(specification, section 12). The partition is routed to GDS and has a
complete sign-off run on that layout (commit `9fbc037`, both modes, three
corners): 22 groups pass, rtl, slack and electrical fail, and mutants and
gatesim failed only because two rows of `signoff/pending` had nothing left
to cover, which are now removed. The top is routed to GDS with no routing
violation, on the partition's early views, and misses timing by 227.1 ps
at SS; its sign-off run is incomplete (see Open). Figures name the commit of
the flow or bench that made them. The routed partition's last stages and the
top's stages from the tree on were run by scripts over the committed stage
scripts, not by make (`runs/partition_eco.rst`, `runs/top_clock_tree.rst`),
so a clean `make signoff` rebuilds them.

`make ci` in a fresh clone of commit `a7da0dc` with an empty HOME: 17 steps
passed and early-top failed, because sign-off takes no 0 ps port budget; with
the 1 ps budget of the next commit, early-top passed on its own in the same
clone at commit `d5e7dfc`. The whole run took about 35 minutes.

Closed:
- specification, interface description, design review, verification plan,
  layout description and protocol models (`doc/`)
- complete RTL of both levels, one module per file, with the rules that the
  protocol models needed (specification, section 11) and a reset register at
  each partition's core reset input (section 3.3)
- self-checking top-level testbench with a reference model, twelve runs, all
  passing; six bench cases that repeat the Murphi counterexamples, five
  passing (`make cases`)
- mutants: top 26 of 30 (86.7%) and 18 of 20 in control logic; the
  partition's own draw 26 of 30 and 19 of 20 (bars 85% and 70%); coverage
  99.7% of lines and 99.2% of branches in the partition's run (bar 90%)
- both levels placed at 941 ps with every path positive at SS (commit
  `786df5f`): partition +3.4 ps, top +3.3 ps, flat hierarchy +33.5 ps setup
  and +3.5 ps hold at FF
- the partition's density map matches its planned regions, worst bin 66%
  (`runs/partition_density_map.rst`), and the top's grant and crossbar
  output stages stand in strips above their partitions
  (`runs/top_output_stages.rst`)
- scan chains stitched by location, four a partition and four at the top,
  20 at the top's pins, each in one clock, regrouped by clock leaf after the
  tree; the chain check and the shift test pass on the routed partition
  (4,209, 4,209, 4,209 and 1,768 flops), the shift test on both placed
  netlists and the four-state reset check on the RTL
- the partition to GDS (`runs/partition_eco.rst`): no overflow, no routing
  violation, and sign-off's drc, lvs, routing, parasitics, ir (0.38% drop),
  power (36.5 mW on the workload at TT), clocks, crossings, gatesim, sdc,
  constrained and exceptions all pass
- the top's global route has no overflow, and no grid cell of either stitch
  SRAM column is over 100% (design review R11, `runs/top_clock_tree.rst`)

Open (the misses are also in `signoff/pending`):
- the top's sign-off run on its routed layout was started at commit
  `d5e7dfc` and had not finished when these figures were written; of its
  groups, lock, size, design, equiv, bench, rtl, coverage, mutants, grid,
  lvs and placement passed,
  structure and crossings failed on configuration names and pass after the
  fixes of the following commits (their own runs), and gatesim fails on a
  partition assertion at time 0 that waits for the partition's next rebuild
- flat timing of the routed hierarchy (`scripts/flat_timing.tcl`, STAGE
  final, commit `d5e7dfc`): core_clk reaches its registers between 481 and
  876 ps at SS (skew 395 ps, limits 595 and 100 ps), while every rx_clkN
  stays within 237 to 261 ps (skew 17 ps, limits 350 and 80 ps); at SS the
  grant register to the pop register misses by 191.0 ps and the egress beats
  by 194.1 ps, and at FF a status path misses hold by 65.7 ps
- the top's core_clk tree: most of its registers arrive between 500 and
  600 ps at SS, twice the top's share, the arbiter's loop registers up to
  246 ps off the register mean, and the partitions' registers near 580 to
  740 ps, above the 595 ps that the hierarchy may have; routed, the top
  misses setup by 227.1 ps at SS and hold by 28.5 ps at FF
  (`runs/top_clock_tree.rst`)
- the partition's rtl check: 284 of 14,337 register next states differ from
  the RTL, starting where the RTL and the netlist name the deskew's age
  array differently; not yet traced
- the partition's setup at SS in sign-off's own extraction, -1.6 ps on two
  endpoints (+5.7 ps in the flow's), and 38 pins over 0.32 ns of slew
- the routed partition's utilization is 62.2% against the 54% that sized it
- one bench case, reorder_cleared_late_response, expects a credit restart
  that the specification does not state
- mixed traffic runs at 2.124 cycles a flit, since no path into a partition
  has speed-up (design review B2)

## Targets

The table lists the targets of the specification against what has been
measured. The partition's figures come from its sign-off run at `9fbc037`
unless another source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps | partition -1.6 ps on 2 endpoints (TT +117.4, FF +172.4); top -227.1 ps routed | `build/so_port/report.json`; top `final.log` |
| Hold at FF | 0 | partition +1.2 ps; top -28.5 ps routed | as above |
| Grant loop across the hierarchy | 941 ps | placed, ideal clocks: +70.9 ps head to grant, +99.8 ps grant to pop; routed: -38.2 and -191.0 ps | `make flat-timing` at `786df5f`, flat timing of the routed hierarchy |
| core_clk insertion, skew | 595 ps, 100 ps | partition 253 to 352 ps (mean 300 ps); across the routed hierarchy 481 to 876 ps, skew 395 ps | `final.log`, flat timing of the routed hierarchy |
| rx_clk insertion, skew | 350 ps, 80 ps | partition 148 to 187 ps; across the routed hierarchy 237 to 261 ps, skew 17 ps | `final.log`, flat timing of the routed hierarchy |
| Scheduled offsets | within 150 ps | routed hierarchy at SS: retry SRAMs -19.4 to -143.2 ps, stitch SRAMs -85.1 and -81.8 ps against the core_clk register mean; arbiter loop registers up to +246 ps at the tree stage | flat timing of the routed hierarchy, `runs/top_clock_tree.rst` |
| Scan chains | 4 a partition and 4 at the top, each in one clock | 20 at the top's pins, no lock-up latch needed, shift test passes on the routed partition | `make scan-check-final scan-shift-final` |
| Port throughput | 2.0 cycles a flit | 2.0000 (posted ring), 2.124 mixed | `tgw_tb +test=workload`, `+test=mixed` |
| Partition utilization | 54% | 54.9% placed, 62.2% routed | `make floorplan-check`, `physical-check-final` |
| Top aspect, channels | about 3:1, at most 12 um | 2.98, 10.37 um | `make floorplan-check-top` |
| SLVT share | at most 35% | partition 2.9% routed | `physical-check-final` |
| Hold buffers | under 8% of cell area | partition 6,272 cells, 4.96%; top 7,525 cells, share not measured | `physical-check-final`, top stage logs |
| Static IR drop | 3% per rail | partition 0.38% | sign-off ir |
| Die area | | partition 147.744 x 114.480 um (16,914 um2) | sign-off figures |
| Cells | partition 24,000 planned, top 17,000 | partition 41,380 synthesized (14,401 flops), 50,581 placed; top 16,289 synthesized | specification, section 9 |
| Sign-off, both levels, both modes, both corners | SIGNOFF PASS | partition FAIL (22 pass; rtl, slack, electrical open); top started, not finished | `signoff run` |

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
