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

![Routed top, 635.0 x 211.7 um: the four partitions in a row on the south edge, the stitch SRAMs at the north centre](doc/images/tgw_top_route.png)

The picture is the routed top of commit `05afb5b` on the earlier partition,
drawn by `flow/picture.tcl`: partitions in green, SRAMs in blue, flops in
red, buffers in green dots. `doc/images/tgw_port_route.png` is the routed
partition of this pass (commit `17832ce`).

## Status

The design is **not signed off**.

- **tgw_port: SIGNOFF PASS.** Built by `make THREADS=8 port-final
  port-views` from an empty build folder at commit `17832ce`, and signed off
  by `signoff run signoff/tgw_port.toml -j 4 --record` (28 groups pass, both
  modes, SS, TT and FF). Its figures are in `runs/signoff.csv`, and the run
  record is `runs/partition_outline.rst`.
- **tgw_top: not signed off.** Its last complete sign-off run is on the
  earlier partition at commit `05afb5b` and ended in SIGNOFF FAIL (slack,
  clocks, electrical, ir). On the new partition, three builds of the top ran
  in this pass (`runs/top_route.rst`): build A at `ef8c209` from the tree
  stage of `3e8f29e` through global and detailed routing, build B at
  `bcce6f0` (shift-mode exception S3a) and build C at `a06035c` (the
  partitions' scan outputs beside them) each through global routing.
  Build A's detailed route stood at 15 to 18 violations on clock wires on M5
  from its tenth iteration to its 35th, where this pass ended; its ECO and
  final stages and its sign-off were not run.
- The RTL is frozen at commit `e6621cb`. The one change since, at
  `63763ab`, is listed with its reason in the specification, section 12.
- `make ci` in a fresh clone of commit `0614b80`, with an empty HOME and
  only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment: 21
  passed, 0 failed, in 43 minutes while two of the top's layout builds ran
  beside it (22 minutes 23 seconds alone at `7387dd0`). Later commits
  change records, documents and the boundary-table script, which `make ci`
  does not run.

Closed in this pass:
- In shift mode the top no longer times the partitions' data inputs, which
  inside the partition reach only scan flops' D pins (exception S3a;
  `make d-only-check` shows it on the partition's netlist for all 327
  inputs, and `make d-only-check-bad` fails). The shift-mode stage's hold
  buffers fell from 1,684 to 275, and port 3's RDI receive inputs, which
  those buffers had left 183.4 ps short of setup, no longer lead the misses
  (`bcce6f0`, build B).
- Each partition's scan outputs leave on the south edge beside it. The
  top's worst endpoint, scan_out[3] in functional mode (-213.8 ps at SS
  before routing), was partition 0's rx_clk0 chain end carried 620 ps to
  the east edge. With the pins moved, setup after the tree stage is
  -12.2 ps against -214.1 ps (`a06035c`, build C).
- The top's global-route setup repair keeps the tree stage's hold buffers
  (`flow/tgw_top_route.tcl`, an input of that stage only).
- `make boundary-table` sets each flat-timing group beside the same group
  timed on the partitions' views; it has not yet run on a routed top.

Closed in the pass before, and standing:
- The partition outline is sized from the routed cell area
  (specification, section 8.6). The routed utilization is 53.7%, and the
  hold buffers are 2.84% of cell area (`make physical-check-final`, partition
  part).
- Shift mode times only what shift depends on (specification, section
  10.4). The shift test checks that scan_en is high at every shift edge, and
  `make scan-shift-se-bad` shows that check failing.
- The credit restart after a state-clearing training is settled in the
  specification and the reference model. All six counterexample cases pass.
- Mutants: the partition's draw 30 of 30 (20 of 20 in control), the top's
  30 of 30 (18 of 20 in control, the two survivors argued equivalent in the
  verification plan, section 4.3). Every survivor listed before this pass
  has a test that kills it.
- The design review has fifteen findings on the core_clk plan, with their
  cover (section 2). Four are open.
- `make handoff`, `make skew-schedule` (with its failing case
  `skew-schedule-bad`), the exception list (`doc/exceptions.rst`) and
  integration notes (`doc/integration.rst`) are written. The first two have
  not yet run on a routed top.

Open (each miss of the top is also in `signoff/pending`):
- **core_clk insertion and skew** (595 and 100 ps): missed on the third
  approach, the trunk. At the tree stage the partition pins come at 288.2 to
  325.1 ps and the top's registers at 441.7 to 676.2 ps at SS. The
  partition's own mean insertion is 293.2 ps, so its registers come at
  about 580 to 660 ps.
- **Hold buffers at the top**: 13.2% at `05afb5b`. On the new partition the
  tree stage puts 5,832, and 2,672 of them start at the RDI receive inputs,
  whose input delay counts from the ideal rx_clkN edge (the top has no
  rx_clk register). With the scan outputs moved (build C) the tree stage's
  hold repair stopped after 176 buffers (RSZ-0064) with 1,336 endpoints
  found, so no full count of the newest build exists.
- **Hold repair stops** with RSZ-0064 at every global route of this pass,
  last on `u_arbiter.take_request_q[3]_reg/D` (-103.4 ps at FF in build A):
  an offset group clocked 100 ps early whose inputs have 34.5 ps of setup.
  That this endpoint stops the whole repair was not shown. Not tried: an
  offset limited by its inputs' setup slack, and the kit's HB delay cells
  for the top's hold repair.
- **Top setup**: build A -296.7 ps at SS after global-route repair (80
  endpoints); build C -128.1 ps on 45 endpoints, worst
  `u_port3/ing_req_grant`, then the crossbar's output stages and the local
  link's read path.
- The detailed route of build A stood at 15 "Rect Only" violations, all on
  M5 wires of three clock nets (a branch and a pad net of the core_clk
  trunk, and an offset group's clock net); the top's first routed build,
  without the trunk, ended with none.
- The top's electrical, IR and slack rows of `05afb5b` stand until the top
  is routed and signed off again. The flow fixes for test_mode and the
  partition grid's halo are in, but have not been routed.
- Mixed traffic runs at 2.124 cycles a flit, since no path into a
  partition has speed-up (design review B2).
- Sign-off's drc runs its deck on a sample of windows, as the command does.

## Targets

Partition figures come from its sign-off run at commit `17832ce`
(`runs/partition_outline.rst`). Top figures are from its sign-off run and
`make flat-timing-final` at commit `05afb5b` on the earlier partition
(`runs/top_clock_schedule.rst`), except where a stage of a later build is
named (`runs/top_trunk.rst`, `runs/top_route.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV | 941 ps | partition +2.0 ps; top -265.8 ps (`05afb5b`); on the new partition -214.1 ps at the tree stage (`3e8f29e`), -12.2 ps at the tree stage and -128.1 ps after global route (`a06035c`, build C) | sign-off slack; stage reports |
| Hold | 0 | partition +2.4 ps at FF; top -26.3 ps at FF (`05afb5b`) | sign-off slack |
| core_clk insertion, skew | 595 ps, 100 ps | partition alone 293.2 ps mean at SS; hierarchy 607.6 to 946.7 ps (`05afb5b`) | sign-off figures; flat timing |
| rx_clk insertion, skew | 350 ps, 80 ps | 225.0 to 256.8 ps, skew 25.0 ps (`05afb5b`) | flat timing |
| Port registers near the clock mean | 47.05 ps | partition passes; top up to 121.1 ps (`05afb5b`) | sign-off clocks |
| Clock-pin slew at TT | 60 ps | partition 29.8 ps; top up to 559 ps (`05afb5b`) | sign-off clocks |
| Port throughput | 2.0 cycles a flit | 2.0000 (posted ring), 2.124 mixed | `tgw_tb +test=workload`, `+test=mixed` |
| Partition utilization | 54% | 53.7% routed | `make physical-check-final` |
| Die area | partition 20,500 um2, top 161,000 um2 | partition 19,520 um2 (158.544 x 123.120 um); top 153,824 um2 (678.24 x 226.80 um, floorplan) | sign-off figures; floorplan log |
| SLVT share | at most 35% | partition 2.6% | `make physical-check-final` |
| Hold buffers | under 8% of cell area | partition 3,587 cells, 2.84%; top 13.2% (`05afb5b`) | `make physical-check-final` |
| Static IR drop | 1.5% at each level | partition 0.40%; top VSS 6.21% (`05afb5b`) | sign-off ir |
| Power on the workload at TT | | partition 36.2 mW | sign-off power |
| Sign-off | SIGNOFF PASS | partition PASS; top FAIL (`05afb5b`) | `signoff run` |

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
and the shift-exception check with their failing cases, the shift test and the four-state reset check, and
ends with a line that counts passed and failed steps.

Other targets:
- `make port-place`, `make top-place`: each level through detailed
  placement, restarting from the first stage whose inputs changed in
  content; `port-cts`, `port-route`, `port-final`, `port-views` and the
  same for the top continue to GDS
- `make signoff`: both levels from a clean checkout to GDS, `signoff run` on
  each, and the project's own checks of the routed levels
  (`flat-timing-final`, `physical-check-final`, `scan-check-final`,
  `scan-shift-final`, `scan-shift-top-final`)
- `make flat-timing`: both levels' placed databases timed together in both
  modes at both corners; `make flat-clock-bad` shows the clock items failing
  on a hierarchy without trees
- `make bench`, `make mutants`, `make coverage`, `make early-port`,
  `make early-top`: single sign-off groups
- `make model`: the Murphi models (outside CI)
- `make boundary-table`: after `make flat-timing-final`, each flat group
  beside the same group timed with the partitions by their timing views,
  as sign-off reads the top
- `make d-only-check`: the partition inputs that the top's shift SDC leaves
  untimed end only at scan flops' D pins (exception S3a);
  `make d-only-check-bad` shows it failing
- `make handoff`: GDS, netlists, SPEF, the partition's LEF and Liberty
  views and the SDCs of both levels, copied or written from the final
  databases into `build/handoff/`; `make skew-schedule` lists every clock
  offset at both levels from the routed databases and checks them

`build/` holds every result and may be a link to a cache folder. A clean
checkout rebuilds everything from the committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels and the wrappers; `rtl/models/` the SRAM simulation model |
| `tb/` | testbench and reference model, the scan shift test and the four-state reset check |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `scripts/` | floorplan, density-map, scan chain, shift-exception and flat timing checks, the boundary table, and their bad inputs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `model/` | Murphi models |
| `doc/` | specification, interface, design review, verification plan, layout, models |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | cases written by the project (`tests/cases/`) and the behavioural kit cells for the project's own simulations |
