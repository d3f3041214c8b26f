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

The picture is the routed top of the release build (commit `6a9cf4b`),
drawn by `flow/picture.tcl` at the final stage: partitions in green, SRAMs
in blue, flops in red, buffers in green dots.
`doc/images/tgw_port_route.png` is the routed partition (commit `17832ce`).

## Status

**Release 1.0 is commit `6a9cf4b`, and the design is not signed off.** A
new clone of that commit with an empty build folder ran `make THREADS=8
signoff SIGNOFF_FLAGS=--release`: both levels built from the committed
files to GDS, `signoff run signoff/NAME.toml --release` at both levels,
and the project's own checks of the routed levels
(`doc/release_notes.rst`, `runs/signoff.csv`).

- **tgw_port: SIGNOFF PASS** in the release run (29 groups, both modes,
  SS, TT and FF; setup +2.0 ps at SS, hold +2.4 ps at FF).
- **tgw_top: SIGNOFF FAIL** in the release run: 27 groups pass (drc, lvs, routing, grid, ir, power, sdc, exceptions and record among them); slack, clocks and electrical fail, each on the pending list (a release run counts pending rows as failures). The
  top's databases are build J's (`runs/top_eco.rst`, section 8); the
  rebuild read the same slack at every stage.
- Own checks on the release build: the chain checks and shift through all 20 chains pass, the skew schedule passes, `make handoff` writes 18 views; flat timing fails and the physical check fails on the top's hold buffers only.
- Commits after `6a9cf4b` change no stage that the release builds with its
  default settings: the top's ECO rounds (off by default) now write their
  routed database ahead of extraction, which had dropped the router's
  patches and failed sign-off's routing check on builds I and K, and gain a
  setup round (`runs/top_eco.rst`, sections 11 and 12); `make ci` runs its
  steps in four lanes; the documents take the release run's figures.
- CI: `.ci/run` (which calls `make ci`) passed on commit `c587d3c` in 54
  minutes with its steps one after another. The four-lane `make ci` passed
  all 21 steps in a trial at the lowest scheduling priority beside two
  8-thread runs (2,315 s); it has not yet run as CI.
- The RTL is frozen at commit `e6621cb`. The one change since, at
  `63763ab`, is listed with its reason in the specification, section 12.

Open (each sign-off miss is also in `signoff/pending`; figures of the
release run):
- **Setup at the top**: -98.3 ps at SS (22 endpoints), worst `u_port3/ing_req_head[2]` to `u_grant3.req_grant_q_reg/D`: the arbiter's one-cycle loop from partition 3 to the centre and back.
- **Hold at the top**: -61.6 ps at FF (173 endpoints), -41.7 ps at SS, and -43.5 ps output hold at csr_rdata[2] in shift mode. The ECO rounds close it in the flow but
  cost setup (builds K and K'').
- **Clocks at the top**: port registers up to 53.2 ps from the core_clk mean (47.05 ps; 88 of 405 over); clock-pin slew up to 97.4 ps at TT on 56 pins (60 ps); core_clk 549.6 to 723.6 ps across the hierarchy, skew 174.0 ps, against 595 and 100 ps. Missed on more than three approaches;
  stays pending.
- **Electrical at the top**: 31 pins over 0.32 ns at SS on the test_mode branches (wire1718/A 0.481 ns); the ECO's repeater chain mends them, and is off with the rest of the ECO.
- **Hold buffers at the top**: 10.77% of cell area (5,728 cells) against 8%.
- **Flat timing of the routed hierarchy**: functional mode -151.0 ps at SS (heads to grant -125.4, grant to pop -132.7, egress beats, configuration) and -61.6 ps at FF; shift mode -21.3 ps at FF (design review C10).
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

Figures come from the release run (commit `6a9cf4b`, `doc/release_notes.rst`):
the sign-off runs at both levels and the project's checks on the release
build, whose top databases are build J's (`runs/top_eco.rst`, section 8).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV | 941 ps | partition +2.0 ps; top -98.3 ps; flat hierarchy -151.0 ps | sign-off slack; `make flat-timing-final` |
| Hold | 0 | partition +2.4 ps at FF; top -61.6 ps at FF, -41.7 ps at SS | sign-off slack |
| core_clk insertion, skew | 595 ps, 100 ps | partition alone 293.2 ps mean at SS; hierarchy 549.6 to 723.6 ps, skew 174.0 ps | sign-off figures; `make flat-timing-final` |
| rx_clk insertion, skew | 350 ps, 80 ps | 226.1 to 243.0 ps, skew 16.2 ps | `make flat-timing-final` |
| Port registers near the clock mean | 47.05 ps | partition passes; top up to 53.2 ps at SS, 88 of 405 over | sign-off clocks |
| Clock-pin slew at TT | 60 ps | partition 29.8 ps; top up to 97.4 ps on 56 pins | sign-off clocks |
| Port throughput | 2.0 cycles a flit | 2.0000 (posted ring), 2.124 mixed | `tgw_tb +test=workload`, `+test=mixed` |
| Partition utilization | 54% | 53.7% routed | `make physical-check-final` |
| Die area | partition 20,500 um2, top 161,000 um2 | partition 19,520 um2 (158.544 x 123.120 um); top 153,825 um2 (678.24 x 226.8 um) | sign-off figures |
| SLVT share | at most 35% | partition 2.6%; top 8.3% | `make physical-check-final` |
| Hold buffers | under 8% of cell area | partition 3,587 cells, 2.84%; top 5,728 cells, 10.77% | `make physical-check-final`, `make hold-table` |
| Static IR drop | 1.5% at each level | partition 0.40%; top 1.24% | sign-off ir |
| Power on the workload at TT | | partition 36.2 mW; top 183.7 mW with the four partitions | sign-off power |
| Sign-off | SIGNOFF PASS | partition PASS (`--release`); top FAIL (`--release`: slack, clocks, electrical) | `signoff run` |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout with its Python module,
Verilator, Icarus Verilog, ImageMagick's `convert` for the README pictures,
and Debian's `rumur` for the protocol models. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`). Nothing of the kit is
copied into the repository.

## Use

`make ci` is the test command. In four lanes side by side it runs the sign-off groups lock, design,
bench, mutants and coverage at the top, the counterexample cases, the
partition through global placement with its stage checks, `signoff run
--early` on both levels, the floorplan, density-map and scan chain checks
and the shift-exception check with their failing cases, the shift test and the four-state reset check, and
ends with a line that counts passed and failed steps.

Other targets:
- `make port-place`, `make top-place`: each level through detailed
  placement, restarting from the first stage whose inputs changed in
  content; `port-cts`, `port-route`, `port-final`, `port-views` and the
  same for the top continue to GDS; `top_ECO_ROUNDS="func shift route setup"`
  adds the top's ECO rounds on the routed database (off by default)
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
