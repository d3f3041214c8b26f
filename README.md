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

![Routed top, 678.2 x 226.8 um: the four partitions in a row on the south edge, the stitch SRAMs at the north centre](doc/images/tgw_top_route.png)

The picture is the routed top of build J (commit `d31f0ab`) on the signed
partition, drawn by `flow/picture.tcl` at the final stage: partitions in
green, SRAMs in blue, flops in red, buffers in green dots.
`doc/images/tgw_port_route.png` is the routed partition (commit `17832ce`).

## Status

The design is **not signed off**. Figures below name the commit and build
that made them; the run records are in `runs/`.

- **tgw_port: SIGNOFF PASS.** Rebuilt from committed files on an empty
  build folder (`make THREADS=8 port-final port-views`, commit `c587d3c`,
  whose partition files are those of `17832ce`) and signed off by `signoff
  run signoff/tgw_port.toml -j 4`: 29 groups pass, both modes, SS, TT and
  FF, with the figures of the signed run of `17832ce` (`runs/signoff.csv`,
  `runs/partition_outline.rst`).
- **tgw_top: not signed off.** The main flow is build J's since merge
  `ad88a8e`: build H's flow with the register tree's heavy branches split
  (`split_heavy_branches` in `flow/clock_schedule.tcl`, no branch buffer
  above 20 loads). Build J (commit `d31f0ab`, `make THREADS=8 top-final`)
  signed with `signoff run signoff/tgw_top.toml -j 7 --record`: slack,
  clocks and electrical are open (setup -98.3 ps at SS, hold -61.6 ps at
  FF, port registers up to 53.2 ps from the mean, clock-pin slew 97.4 ps at
  TT, 31 slew pins on the test_mode branches); routing, lvs, grid, ir,
  power, sdc, exceptions, drc and the function groups pass (SIGNOFF OPEN:
  every miss is on the pending list). Its figures are in
  `runs/signoff.csv`; `runs/top_eco.rst`, section 8, compares it with
  build H.
- **The top's ECO rounds** (`make top-final top_ECO_ROUNDS="func shift"`,
  off by default) no longer use placement blockages. On build J (build K,
  `runs/top_eco.rst`, section 9) they close hold in the flow's extraction
  (+2.2 ps at FF) and route in 31 minutes, but cost 33.4 ps of setup at SS
  through hold buffers on the m_axis_tready fan-out, and their new setup
  check stops the stage. A sign-off run on that database, finished by hand,
  passes every hold item and the test_mode slew, with setup at -174.6 ps
  at SS, but its routing check fails with corner-spacing faults in the
  dense centre (as on build I), which the ECO's own route did not report;
  drc and lvs did not run, since the hand-made final stage wrote no GDS.
- On build J: `make flat-timing-final` (functional SS -151.0 ps, FF -61.6
  ps, shift FF -21.3 ps), `make physical-check-final` (hold buffers 10.77%
  against 8%; the rest passes), `make skew-schedule` (PASS),
  `make hold-table`, `make scan-shift-top-final` (chain check and shift
  through all 20 chains pass) and `make handoff` (18 views) were run.
- The RTL is frozen at commit `e6621cb`. The one change since, at
  `63763ab`, is listed with its reason in the specification, section 12.
- The CI run (`.ci/run`, which calls `make ci`) passed on commit
  `c587d3c`. This pass changes the top's flow files and one Makefile rule
  (the overflow report as an order-only prerequisite of detailed routing);
  `make ci` runs no stage of the top past placement, and was not run again.
- Release 1.0 is not made: the top does not sign off, and no `signoff run
  --release` of the top was run (the partition's release run is in
  `runs/top_eco.rst`, section 10).

Closed in this pass:
- Build J, with the branch split: the tree stage's hold repair reaches
  its margin, routed hold at FF -61.6 ps against -91.4 ps, port registers
  53.2 ps from the mean against 75.8 ps (88 of 405 over, against 266),
  core_clk skew across the hierarchy 174.0 ps against 195.7 ps, flat shift
  timing -21.3 ps against -39.7 ps.
- The ECO rounds' placement blockages are gone, and a setup check after
  the ECO's route stops a round that costs more than 10 ps of setup at SS
  (seen failing on build K and on a bad input).
- A checkout newer than the partition's global-route report no longer
  reroutes the partition.

Closed in earlier passes, and standing:
- The top's register tree: no cap on a branch's share of sinks
  (`flow/clock_schedule.tcl`), offset leaves within 40 um, and a trunk
  wire rule of double spacing only (`runs/top_register_tree.rst`).
- On build G's routed top: `make handoff`, `make skew-schedule`
  (`doc/skew_schedule.rst`), `make boundary-table` (integration notes,
  section 5.1) and `make hold-table` (layout description, section 3.1);
  the chain check and shift test passed through all 20 chains.
- The floorplan check's top pin table places each partition's scan outputs
  beside it; flat timing in shift mode times the scan links across the
  boundary.
- The partition outline is sized from the routed cell area
  (specification, section 8.6): 53.7% routed utilization, hold buffers
  2.84% of cell area.
- Shift mode times only what shift depends on (specification, section
  10.4); in shift mode the top leaves the partitions' data inputs untimed
  (exception S3a, shown by `make d-only-check` and its failing case).
- Each partition's scan outputs leave on the south edge beside it.
- The credit restart after a state-clearing training is settled; all six
  counterexample cases pass. Mutants: the partition's draw 30 of 30, the
  top's 30 of 30 (18 of 20 in control, two argued equivalent in the
  verification plan, section 4.3).
- The design review has fifteen findings on the core_clk plan, with their
  cover (section 2); four are open.
- The exception list (`doc/exceptions.rst`) and the integration notes
  (`doc/integration.rst`) are written.

Open (each miss of the top is also in `signoff/pending`):
- **Setup at the top**: build J -98.3 ps at SS (22 endpoints), worst
  `u_port3/ing_req_head[2]` to `u_grant3.req_grant_q_reg/D`, the grant
  register above partition 3; flat timing -151.0 ps (egress beats into
  partition 3; heads to grant -125.4 ps, grant to pop -132.7 ps).
- **Hold at the top** (build J): -61.6 ps at FF (173 endpoints), -41.7 ps
  at SS, and -43.5 ps output hold at csr_rdata[2] in shift mode. The ECO
  rounds close it in the flow but cost setup (build K).
- **Electrical** (build J): 31 pins over 0.32 ns at SS, on the test_mode
  branches (wire1718/A 0.481 ns, the receive clock mux under partition 1
  0.466 ns); the ECO's repeater chain mends them, and it is off with the
  rest of the ECO.
- **Clocks** (build J): port registers up to 53.2 ps from the core_clk mean
  (47.05 ps); clock-pin slew up to 97.4 ps at TT on 56 pins (60 ps), more
  than build H's 86.0 ps on 18; core_clk 549.6 to 723.6 ps across the
  hierarchy, skew 174.0 ps, against 595 and 100 ps. The tree is balanced
  on M5 wire estimates while the global router routes the leaf nets on M2
  and M3. Missed on three approaches and more; stays pending.
- **Hold buffers at the top**: 10.77% of cell area on build J (5,728
  cells) against 8%; many on the RDI receive inputs, whose budgets count
  from the ideal rx_clkN edge because the top has no rx_clk register.
- **Flat timing of the routed hierarchy** (build J): functional mode fails
  at SS (-151.0 ps) and FF (-61.6 ps), shift mode at FF (-21.3 ps, design
  review C10's removal inside partition 3).
- Mixed traffic runs at 2.124 cycles a flit, since no path into a
  partition has speed-up (design review B2).
- Release 1.0 is not made: the top does not sign off.

## Targets

Partition figures come from its sign-off run at commit `17832ce`
(`runs/partition_outline.rst`), repeated on the rebuild at `c587d3c` with
the same figures. Top figures come from the sign-off run and the project's
checks on build J (commit `d31f0ab`, the main flow since `ad88a8e`;
`runs/top_eco.rst`, section 8), on the signed partition; build H is the
flow before the branch split.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV | 941 ps | partition +2.0 ps; top -98.3 ps (build J; build H -96.9 ps); flat hierarchy -151.0 ps (build J) | sign-off slack; `make flat-timing-final` |
| Hold | 0 | partition +2.4 ps at FF; top -61.6 ps at FF, -41.7 ps at SS (build J; build H -91.4 ps at FF) | sign-off slack |
| core_clk insertion, skew | 595 ps, 100 ps | partition alone 293.2 ps mean at SS; hierarchy 549.6 to 723.6 ps, skew 174.0 ps (build J) | sign-off figures; `make flat-timing-final` |
| rx_clk insertion, skew | 350 ps, 80 ps | 226.1 to 243.0 ps, skew 16.2 ps (build J) | `make flat-timing-final` |
| Port registers near the clock mean | 47.05 ps | partition passes; top up to 53.2 ps at SS, 88 of 405 over (build J) | sign-off clocks |
| Clock-pin slew at TT | 60 ps | partition 29.8 ps; top up to 97.4 ps on 56 pins (build J) | sign-off clocks |
| Port throughput | 2.0 cycles a flit | 2.0000 (posted ring), 2.124 mixed | `tgw_tb +test=workload`, `+test=mixed` |
| Partition utilization | 54% | 53.7% routed | `make physical-check-final` |
| Die area | partition 20,500 um2, top 161,000 um2 | partition 19,520 um2 (158.544 x 123.120 um); top 153,825 um2 (678.24 x 226.8 um; build J) | sign-off figures |
| SLVT share | at most 35% | partition 2.6%; top 8.3% (build J) | `make physical-check-final` |
| Hold buffers | under 8% of cell area | partition 3,587 cells, 2.84%; top 5,728 cells, 10.77% (build J) | `make physical-check-final`, `make hold-table` |
| Static IR drop | 1.5% at each level | partition 0.40%; top 1.24% (build J) | sign-off ir |
| Power on the workload at TT | | partition 36.2 mW; top 183.7 mW with the four partitions (build J) | sign-off power |
| Sign-off | SIGNOFF PASS | partition PASS (`17832ce`, and `--release` on the rebuild); top FAIL (build J: slack, clocks, electrical open) | `signoff run` |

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
  same for the top continue to GDS; `top_ECO_ROUNDS="func shift"` adds
  the top's hold ECO rounds on the routed database (off by default)
- `make THREADS=8 signoff`: both levels from a clean checkout to GDS,
  `signoff run` on each (the partition's beside the top's build, logs in
  `build/so_port.log` and `build/so_top.log`), and the project's own checks
  of the routed levels (`flat-timing-final`, `physical-check-final`,
  `scan-check-final`, `scan-shift-final`, `scan-shift-top-final`);
  `SIGNOFF_FLAGS=--release` makes both runs release runs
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
