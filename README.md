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

The design is **not signed off**. Figures below name the commit and build
that made them; the run records are in `runs/`.

- **tgw_port: SIGNOFF PASS.** Built by `make THREADS=8 port-final
  port-views` from an empty build folder at commit `17832ce`, and signed off
  by `signoff run signoff/tgw_port.toml -j 4 --record` (28 groups pass, both
  modes, SS, TT and FF). Its figures are in `runs/signoff.csv`, and the run
  record is `runs/partition_outline.rst`.
- **tgw_top: not signed off.** Its last complete sign-off run is on the
  earlier partition at commit `05afb5b` (SIGNOFF FAIL: slack, clocks,
  electrical, ir). In this pass builds D to G of the top ran on the signed
  partition (`runs/top_register_tree.rst`). Build G (commit `f2029bc`: the
  flow of `main` at `92f5e6d` with the global route's hold pass left out)
  and build F (`f289fb8`) routed with no DRC violation. Build G's final
  stage reads -130.5 ps setup at SS and -85.0 ps hold at FF; its sign-off
  run was still going when this README was written.
- The RTL is frozen at commit `e6621cb`. The one change since, at
  `63763ab`, is listed with its reason in the specification, section 12.
- `make ci` last ran in a fresh clone of commit `0614b80`, with an empty
  HOME: 21 passed, 0 failed, in 43 minutes while two layout builds ran
  beside it. Later commits change the top's layout scripts, the floorplan
  check (its top pin table), records and documents; `make ci` runs the
  floorplan check on the partition only, and was not run again.

Closed in this pass:
- The top's register tree no longer sends registers of the dense centre to
  H-tree branches across the die (the tree builder's 60% cap on a branch's
  share of sinks is lifted in `flow/clock_schedule.tcl`). The non-offset
  registers came at 518.2 to 603.1 ps at SS before repair against 522.1 to
  666.5 ps, and the tree stage's hold repair now runs to its margin
  (build D: 3,722 buffers, +11.7 ps at FF) where before it stopped with
  RSZ-0064 at -67.3 ps.
- An offset group's leaf takes only registers within 40 um of each other,
  and offset nets no longer inherit the trunk's wire rule: a 357 um offset
  leaf on M2 had put 240 ps of wire in front of `take_response_q[3]`, the
  register at which every earlier hold repair stopped. Build G at global
  route: setup -138.8 ps at SS, hold -69.7 ps at FF, against build F's
  -204.1 and -156.0 ps.
- The trunk's wire rule doubles spacing only: the doubled width is not in
  the technology's width tables, and build A's detailed route had stood at
  15 to 18 Rect Only violations on the trunk's nets.
- The floorplan check's top pin table places each partition's scan outputs
  beside it, as the specification's scan section does (it failed all 16
  before; with them moved one partition over it fails them again).

Closed in earlier passes, and standing:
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
- `make handoff`, `make skew-schedule`, `make boundary-table`, the
  exception list (`doc/exceptions.rst`) and the integration notes
  (`doc/integration.rst`) are written; none of the first three has yet run
  on a routed top of the signed partition.

Open (each miss of the top is also in `signoff/pending`):
- **Clock tree on routed wires.** The tree stage balances the tree on
  wires estimated at M5's resistance, but the global router routes every
  clock net that reaches a register on the signal layers (M2, M3). Build
  F's registers move from 440.0 to 708.8 ps at SS (estimate) to 503.8 to
  862.3 ps after global route. This is the largest cause of the top's
  setup and hold misses at global route.
- **core_clk insertion and skew** (595 and 100 ps): missed on the third
  approach, the trunk. The trunk reaches the partition pins at about
  290 ps, and the partition's own mean insertion is 293.2 ps.
- **Hold buffers at the top**: 11.2% of cell area at build D's tree stage
  (5,759 cells). 2,676 of them lie on the RDI receive inputs, whose budgets
  count from the ideal rx_clkN edge because the top has no rx_clk register.
  With the kit's HB delay cells allowed (build E, not merged) the share was
  5.9%, but the tree stage ended at -78.5 ps setup against -32.6 ps.
- **Hold at global route**: the hold pass on routed parasitics stopped
  with RSZ-0064 in build D after two hours and 21 buffers (-136.9 ps at
  FF). Builds F and G leave it out, so their hold is judged after routing.
- **Top setup** at global route: -138.8 ps at SS in build G, worst
  `u_grant3.req_grant_q_reg/D`, the grant register above partition 3.
- The top's electrical, IR and slack rows of `05afb5b` stand until the top
  is signed off again. The flow fixes for test_mode and the partition
  grid's halo are in the current builds.
- **Skew schedule** (`make skew-schedule`, `doc/skew_schedule.rst`, build
  G): every offset is within 150 ps, but the arbiter's three offset groups
  capture partition outputs, so they hold port registers of the partition
  boundary, which the specification does not allow.
- **Flat timing of the routed hierarchy** (build G): functional mode fails
  at SS (worst grant to pop -238.5 ps) and at FF (-76.4 ps); shift mode
  fails at FF by -37.2 ps on a reset removal inside partition 3, whose
  core_clk and rx_clk pins take scan_clk through different top trees.
- Mixed traffic runs at 2.124 cycles a flit, since no path into a
  partition has speed-up (design review B2).
- Release 1.0 is not made: the top does not sign off.

## Targets

Partition figures come from its sign-off run at commit `17832ce`
(`runs/partition_outline.rst`). Top figures are from its sign-off run and
`make flat-timing-final` at commit `05afb5b` on the earlier partition
(`runs/top_clock_schedule.rst`), except where a stage of a later build is
named (`runs/top_route.rst`, `runs/top_register_tree.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV | 941 ps | partition +2.0 ps; top -265.8 ps (`05afb5b`); on the new partition -32.7 ps at the tree stage and -138.8 ps after global route (`f2029bc`, build G) | sign-off slack; stage reports |
| Hold | 0 | partition +2.4 ps at FF; top -26.3 ps at FF (`05afb5b`); on the new partition +12.2 ps at the tree stage and -69.7 ps after global route (`f2029bc`, build G) | sign-off slack; stage reports |
| core_clk insertion, skew | 595 ps, 100 ps | partition alone 293.2 ps mean at SS; hierarchy 607.6 to 946.7 ps (`05afb5b`) | sign-off figures; flat timing |
| rx_clk insertion, skew | 350 ps, 80 ps | 225.0 to 256.8 ps, skew 25.0 ps (`05afb5b`) | flat timing |
| Port registers near the clock mean | 47.05 ps | partition passes; top up to 121.1 ps (`05afb5b`) | sign-off clocks |
| Clock-pin slew at TT | 60 ps | partition 29.8 ps; top up to 559 ps (`05afb5b`) | sign-off clocks |
| Port throughput | 2.0 cycles a flit | 2.0000 (posted ring), 2.124 mixed | `tgw_tb +test=workload`, `+test=mixed` |
| Partition utilization | 54% | 53.7% routed | `make physical-check-final` |
| Die area | partition 20,500 um2, top 161,000 um2 | partition 19,520 um2 (158.544 x 123.120 um); top 153,824 um2 (678.24 x 226.80 um, floorplan) | sign-off figures; floorplan log |
| SLVT share | at most 35% | partition 2.6% | `make physical-check-final` |
| Hold buffers | under 8% of cell area | partition 3,587 cells, 2.84%; top 13.2% (`05afb5b`); on the new partition 11.1% at the tree stage (`f2029bc`, build G, 5,712 cells) | `make physical-check-final`; the same check on the tree stage |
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
