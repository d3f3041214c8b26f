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

The picture is the routed top of build G (commit `f2029bc`) on the signed
partition, drawn by `flow/picture.tcl` at the final stage: partitions in
green, SRAMs in blue, flops in red, buffers in green dots.
`doc/images/tgw_port_route.png` is the routed partition (commit `17832ce`).

## Status

The design is **not signed off**. Figures below name the commit and build
that made them; the run records are in `runs/`.

- **tgw_port: SIGNOFF PASS.** Built by `make THREADS=8 port-final
  port-views` from an empty build folder at commit `17832ce`, and signed off
  by `signoff run signoff/tgw_port.toml -j 4 --record` (28 groups pass, both
  modes, SS, TT and FF). Its figures are in `runs/signoff.csv`, and the run
  record is `runs/partition_outline.rst`.
- **tgw_top: not signed off.** The main flow is build H's since commit
  `c160854`: no arbiter offset groups, and no hold pass at global route.
  Build H (`5c879e1`) signed with `signoff run signoff/tgw_top.toml -j 8
  --record`: SIGNOFF FAIL, 25 groups pass (drc, lvs, grid, routing, ir
  among them); slack (-96.9 ps setup at SS, -91.4 ps hold at FF), clocks
  and electrical (20 slew pins on the test_mode branch) open; levels failed
  on an older partition report in the build folder. Its figures are in
  `runs/signoff.csv`.
- **Build I** (`78b867a`) is build H through the new ECO stage on the
  routed database (`flow/eco_hold.tcl`, `flow/eco_route.tcl`): hold repair
  in functional and shift mode, the test_mode repeater chain along the
  south strip, and one detailed route (0 router violations). Its sign-off
  run (`-j 10`): hold -0.005 ps at FF on one endpoint, every other hold
  item and the test_mode slew pass, but setup -223.9 ps at SS (169
  endpoints), and routing, drc and lvs fail in the dense centre
  (`runs/top_eco.rst`, section 7). The rounds are therefore off by default since `45e788d`
  (`make top-final top_ECO_ROUNDS="func shift"` runs them), and the main
  flow's build is build H.
- `make handoff` last wrote its 18 views on build G (`f2029bc`); it was
  not run on build I.
- The RTL is frozen at commit `e6621cb`. The one change since, at
  `63763ab`, is listed with its reason in the specification, section 12.
- The CI run (`.ci/run`, which calls `make ci`) passed on commit
  `5d7c5ba` in 47 minutes. This pass changes the top's flow (Makefile
  rules of the top's ECO stage among them), records and documents; `make
  ci` runs no stage of the top past placement, and was not run again.

Closed in this pass:
- The skew schedule passes (`make skew-schedule` on builds H and I): no
  offset group holds a partition-port register, since the main flow drops
  the arbiter's offsets. Its pending row was removed.
- The top has a scripted ECO stage on the routed database, off by default.
  On build I it closed hold at every corner but one endpoint (-0.005 ps),
  the test_mode slew, and flat timing in shift mode (+38.5 ps at FF, where
  build H fails by -39.7 ps on design review C10's removal); the chain
  check and the shift test pass through all 20 chains on it (4,465
  cycles). What it breaks is listed under Open.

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
- **Setup at the top**: build H -96.9 ps at SS, worst at
  `u_grant3.req_grant_q_reg/D`, the grant register above partition 3; flat
  timing -161.3 ps (grant to pop). With the ECO (build I) -223.9 ps, where
  its hold buffers on the reorder table's paths were legalised away from
  their nets by the placement blockages over the dense centre.
- **Hold at the top** (main flow, build H): -91.4 ps at FF, 569 endpoints,
  and -40.8 ps output hold at csr_ack in shift mode.
- **Electrical** (build H): 20 pins over 0.32 ns at SS on the test_mode
  branch to the receive clock mux under partition 1 (0.568 ns), which the
  ECO's repeater chain fixes.
- **Clock tree on routed wires.** The tree stage balances the tree on
  wires estimated at M5's resistance, but the global router routes every
  clock net that reaches a register on the signal layers (M2, M3), and the
  registers move 70 to 95 ps later at global route. In the dense centre one
  branch (clkbuf_3_3_1_core_clk_muxed_regs) drives 50 leaf buffers and
  114.8 fF, and its leaves come about 137 ps after it at SS. A tree
  setting of two clustering levels changed no arrival.
- **core_clk insertion and skew** (595 and 100 ps): build H 553.2 to
  748.9 ps at SS, skew 195.7 ps, across the hierarchy; port registers up
  to 75.8 ps from the mean (47.05 ps). Missed on three
  approaches; stays pending.
- **Hold buffers at the top**: about 9.0% of cell area on build H (4,703
  cells), 12.82% on build I (6,975; 2,272 from the ECO rounds), against 8%. About
  2,670 of the tree stage's lie on the RDI receive inputs, whose budgets
  count from the ideal rx_clkN edge because the top has no rx_clk
  register. With the kit's HB delay cells (build E, not merged) the share
  was 5.9%, but with -78.5 ps setup at the tree stage.
- **The ECO stage** (build I): setup -223.9 ps at SS, hold buffers 12.82%,
  and sign-off's routing (corner spacing on M2 to M4), drc (V1.M2.EN.2,
  M3.S.6 and three more rules) and lvs (one 3 nm M2 line end missing from
  the GDS) fail, all in the dense centre. Build H passes all three.
- **Flat timing of the routed hierarchy** (build H): functional mode fails
  at SS (-161.3 ps) and FF (-91.4 ps), shift mode at FF (-39.7 ps). Build I:
  -223.9 and -7.8 ps; shift mode passes.
- Mixed traffic runs at 2.124 cycles a flit, since no path into a
  partition has speed-up (design review B2).
- Release 1.0 is not made: the top does not sign off.

## Targets

Partition figures come from its sign-off run at commit `17832ce`
(`runs/partition_outline.rst`). Top figures come from the sign-off run and
the project's checks on build H (commit `5c879e1`, the main flow since
`c160854`; `runs/top_eco.rst`), on the signed partition; build I is build
H with the ECO rounds, off by default.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV | 941 ps | partition +2.0 ps; top -96.9 ps (build H; build I -223.9 ps); flat hierarchy -161.3 ps (build H) | sign-off slack; `make flat-timing-final` |
| Hold | 0 | partition +2.4 ps at FF; top -91.4 ps at FF, -52.2 ps at SS (build H); build I -0.005 ps at FF on one endpoint | sign-off slack |
| core_clk insertion, skew | 595 ps, 100 ps | partition alone 293.2 ps mean at SS; hierarchy 553.2 to 748.9 ps, skew 195.7 ps (build H) | sign-off figures; `make flat-timing-final` |
| rx_clk insertion, skew | 350 ps, 80 ps | 226.4 to 242.6 ps, skew 16.2 ps (build H) | `make flat-timing-final` |
| Port registers near the clock mean | 47.05 ps | partition passes; top up to 75.8 ps at SS (build H) | sign-off clocks |
| Clock-pin slew at TT | 60 ps | partition 29.8 ps; top up to 86.0 ps on 18 pins (build H) | sign-off clocks |
| Port throughput | 2.0 cycles a flit | 2.0000 (posted ring), 2.124 mixed | `tgw_tb +test=workload`, `+test=mixed` |
| Partition utilization | 54% | 53.7% routed | `make physical-check-final` |
| Die area | partition 20,500 um2, top 161,000 um2 | partition 19,520 um2 (158.544 x 123.120 um); top 153,825 um2 (build H) | sign-off figures |
| SLVT share | at most 35% | partition 2.6%; top 8.3% (build I) | `make physical-check-final` |
| Hold buffers | under 8% of cell area | partition 3,587 cells, 2.84%; top about 9.0%, 4,703 cells (build H), 12.82% (build I) | `make physical-check-final`, `make hold-table` |
| Static IR drop | 1.5% at each level | partition 0.40%; top 1.24% (build H) | sign-off ir |
| Power on the workload at TT | | partition 36.2 mW; top 183.6 mW with the four partitions (build H) | sign-off power |
| Sign-off | SIGNOFF PASS | partition PASS (`17832ce`); top FAIL (build H: slack, clocks, electrical open; build I also fails routing, drc and lvs) | `signoff run` |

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
