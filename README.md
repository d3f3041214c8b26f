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

The picture is the routed top of build M (the main flow at commit
`5744630`; its ECO stage's routed database taken on by hand, see Status),
drawn by `flow/picture.tcl` at the final stage: partitions in green,
SRAMs in blue, flops in red, buffers in green dots.
`doc/images/tgw_port_route.png` is the routed partition (commit `17832ce`).

## Status

**Release 1.0 is commit `6a9cf4b`, and the design is not signed off.** A
new clone of that commit with an empty build folder ran `make THREADS=8
signoff SIGNOFF_FLAGS=--release`: both levels built from the committed
files to GDS, `signoff run signoff/NAME.toml --release` at both levels,
and the project's own checks of the routed levels
(`doc/release_notes.rst`). tgw_port: SIGNOFF PASS (29 groups, both modes,
SS, TT and FF; setup +2.0 ps at SS, hold +2.4 ps at FF). tgw_top: SIGNOFF
FAIL on slack, clocks and electrical (setup -98.3 ps, hold -61.6 ps).

**After the release, build M** (`runs/top_output_stages.rst`, section 9;
builds L and L-ECO in sections 6 to 8). The trunk now has a buffer right
above each partition's core_clk pin (the router had put a branch net that
reached two clock pins on M2, 243 ps of slew at u_port1), clock leaves
over 36 registers are split, the top's SDCs set the 320 ps transition
limit on the whole design (the partitions' timing model has none on its
pins), the ECO rounds read the extraction before the SDC (they had read a
-27.4 ps path at +11.9 ps), and a setup round follows the hold rounds.
Build M was made from build L-ECO's stages up to scan stitching in its
own build folder, and signed with `signoff run signoff/tgw_top.toml
--record` in its own checkout of commit `5744630`; the partition is the
release's, unchanged.
- **The main flow stops at the top's ECO stage**: its own check after the
  ECO's detailed route finds the rounds cost 11.9 ps of setup at SS
  (-20.5 to -32.4 ps, on the grant registers), over the 10 ps it allows.
  Build M's routed database was taken on to the final stage by hand, so
  `make signoff` from a clean checkout does not reach the top's sign-off.
- **tgw_top, build M: SIGNOFF FAIL, not signed off**: 26 groups pass
  (levels, drc, lvs, routing, ir at 1.24%, power at 179.7 mW among them);
  every hold item passes at SS, TT
  and FF in both modes; the clocks group passes every check (clock-pin
  slew at TT 44.9 ps; the run's FAIL there is only the stale pending row,
  removed since); electrical misses on 1 pin; setup -32.4 ps at SS on 2
  endpoints. `runs/signoff.csv` holds this run's figures.
- Build L-ECO (the previous flow): SIGNOFF OPEN, setup -23.3 ps at SS on
  37 endpoints, clock-pin slew 71.8 ps on 24 pins, 12 slew pins.
- Own checks on build M: the chain checks and shift through all 20 chains
  pass; flat timing passes at FF and in shift mode and fails at SS on the
  request and grant loop of partition 3; the physical check fails on the
  top's hold buffers only.
- CI: `.ci/run` (which calls `make ci`, six lanes) passed on the last
  landing in 1,326 s. Of what it runs only the top's SDCs changed since;
  `make early-top`'s sign-off run on them, run by hand on build M's
  netlist, passed its four groups (sdc and exceptions among them). CI has
  not run on this commit.
- The RTL is frozen at commit `e6621cb`. The one change since, at
  `63763ab`, is listed with its reason in the specification, section 12.

Open (each sign-off miss is also in `signoff/pending`; figures of build
M unless named):
- **Setup at the top**: -32.4 ps at SS on 2 endpoints, the request grant
  registers of ports 3 and 0. Each path runs from a partition's request
  head to the arbiter's gates at x = 275 to 281 um and back to the grant
  register above the partition, about 265 um each way for port 3; flat
  timing misses the leg back into the partition (grant to pop) by about as
  much, so no clock offset meets both. The one-cycle loop is in the design
  plan; the flow has no fix for it.
- **Electrical at the top**: wire8543/A at 0.410 ns at SS, a long-wire
  buffer on the test_mode branch to u_port3 that the legaliser put north
  of the partition; the chain script does not yet place a repeater at each
  partition pin.
- **Flat timing of the routed hierarchy**: heads to grant -38.2 ps and
  grant to pop -34.8 ps at SS (the loop above); core_clk 544.0 to 685.0 ps,
  skew 141.0 ps, against 595 and 100 ps. Configuration (-119.1 ps on
  L-ECO) and FF pass.
- **Hold buffers at the top**: 11.90%, above 8%; 2,693 of the tree and
  shift stages' 5,830 sit at the RDI receive inputs, whose budget counts
  from the ideal rx_clkN edge while the partitions' receive registers are
  clocked about 330 ps later.
- **The ECO stage's setup-loss check** stops the main flow (above).
- Mixed traffic runs at 2.124 cycles a flit, since no path into a
  partition has speed-up (design review B2).

Closed and standing: the partition at SIGNOFF PASS on its 54% outline
(53.7% routed, hold buffers 2.84%); shift mode timing only what shift
depends on, with exception S3a shown by `make d-only-check`; all six
counterexample cases; mutants 30 of 30 at each level; the design review's
findings with their cover; the exception list (`doc/exceptions.rst`), the
integration notes (`doc/integration.rst`), the skew schedule
(`doc/skew_schedule.rst`, PASS) and the hand-off views (`make handoff`).

## Targets

Partition figures come from the release run (commit `6a9cf4b`,
`doc/release_notes.rst`). Top and hierarchy figures come from build M
(the main flow at commit `5744630`, its ECO stage's database taken on by
hand; `runs/top_output_stages.rst`, section 9): its sign-off run
(`runs/signoff.csv`) and the project's checks in its build folder.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV | 941 ps | partition +2.0 ps; top -32.4 ps (2 endpoints; build L-ECO -23.3 ps on 37); flat hierarchy -38.2 ps | sign-off slack; `make flat-timing-final` |
| Hold | 0 | partition +2.4 ps at FF; top passes at SS, TT and FF in both modes (+2.9 ps at FF) | sign-off slack |
| core_clk insertion, skew | 595 ps, 100 ps | partition alone 293.2 ps mean at SS; hierarchy 544.0 to 685.0 ps, skew 141.0 ps | sign-off figures; `make flat-timing-final` |
| rx_clk insertion, skew | 350 ps, 80 ps | 225.4 to 242.1 ps, skew 16.2 ps | `make flat-timing-final` |
| Port registers near the clock mean | 47.05 ps | partition and top pass | sign-off clocks |
| Clock-pin slew at TT | 60 ps | partition 29.8 ps; top 44.9 ps | sign-off clocks |
| Port throughput | 2.0 cycles a flit | 2.0000 (posted ring), 2.124 mixed | `tgw_tb +test=workload`, `+test=mixed` |
| Partition utilization | 54% | 53.7% routed | `make physical-check-final` |
| Die area | partition 20,500 um2, top 161,000 um2 | partition 19,520 um2 (158.544 x 123.120 um); top 153,825 um2 (678.24 x 226.8 um) | sign-off figures |
| SLVT share | at most 35% | partition 2.6%; top 7.5% | `make physical-check-final` |
| Hold buffers | under 8% of cell area | partition 3,587 cells, 2.84%; top 6,229 cells, 11.90% | `make physical-check-final` |
| Static IR drop | 1.5% at each level | partition 0.40%; top 1.24% | sign-off ir |
| Power on the workload at TT | | partition 36.2 mW; top 179.7 mW with the four partitions | sign-off power |
| Sign-off | SIGNOFF PASS | partition PASS (`--release`); top FAIL (26 groups pass; slack and electrical open; clocks failed only on a stale pending row, removed since) | `signoff run` |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout with its Python module,
Verilator, Icarus Verilog, ImageMagick's `convert` for the README pictures,
and Debian's `rumur` for the protocol models. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`). Nothing of the kit is
copied into the repository.

## Use

`make ci` is the test command. In lanes side by side it runs the sign-off groups lock, design,
bench, mutants and coverage at the top, the counterexample cases and the
bench runs past the sign-off bench's twelve, the partition through global
placement with its stage checks, `signoff run
--early` on both levels, the floorplan, density-map and scan chain checks
and the shift-exception check with their failing cases, the shift test and the four-state reset check, and
ends with a line that counts passed and failed steps.

Other targets:
- `make port-place`, `make top-place`: each level through detailed
  placement, restarting from the first stage whose inputs changed in
  content; `port-cts`, `port-route`, `port-final`, `port-views` and the
  same for the top continue to GDS; the top's ECO rounds on the routed
  database are `top_ECO_ROUNDS="func shift"` by default (another list,
  such as `"func shift route setup"`, may be given; an empty one leaves
  them out)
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
