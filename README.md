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

The picture is the routed top of build N (the mended RTL, flow at commit
`2dc4f8c`; its ECO stage's routed database taken on with `make
top-eco-keep`, see Status), drawn by `flow/picture.tcl` at the final
stage: partitions in green, SRAMs in blue, flops in red, buffers in green
dots. `doc/images/tgw_port_route.png` is the routed partition of build N.

## Status

**Release 1.0 is commit `6a9cf4b`, and the design is not signed off.**
Its partition passed sign-off and its top failed (`doc/release_notes.rst`).

**Build N** (`runs/mended_rtl_layout.rst`) lays out both levels from
synthesis in an empty build folder after four logic changes to the frozen
RTL, each with the tests that failed before it (specification, section
12): the m_axis buffer and local credit of three flits, the elastic
buffer's asynchronous write-side clears, the restart of a link end in its
handshake on 128 pattern beats, and the reorder table's quarantine bound,
requester discard and hold after core_rst_n. Flow inputs as at commit
`2dc4f8c`, 8 threads.
- **tgw_port: SIGNOFF PASS** (28 groups, both modes, SS, TT and FF;
  setup +11.8 ps at SS, hold +8.1 ps at FF, IR drop 0.38%, 33.7 mW).
  The partition now runs one ECO setup round: its first routed layout had
  29 pins over the 320 ps slew limit at SS. `runs/signoff.csv` holds this
  run's figures.
- **The main flow stops at the top's ECO stage**: the stage's own check
  finds that the rounds and their route cost 38.5 ps of setup at SS
  (-21.1 to -59.7 ps), over the 10 ps it allows. The routed database was
  taken on with `make top-eco-keep`, as build M's was by hand (commit
  `5744630`), so `make signoff` from a clean checkout stops there too.
  The worst path, port 3's response head to port 0's request grant
  register, ends in one long-wire buffer with 53.7 fF and 99.5 ps of wire.
  A second setup round and route (`top_ECO_ROUNDS="func shift setup route
  setup"`, run in a second build folder on 4 threads) ended at -58.1 ps.
- **tgw_top: SIGNOFF FAIL, not signed off** (`signoff run
  signoff/tgw_top.toml --record`): 26 groups pass (levels, drc, lvs,
  routing, equiv, gatesim, mutants, coverage, ir at 1.16%, power at 167.0
  mW among them). Slack fails on setup at SS (-59.7 ps, 19 of 9,218
  endpoints; TT +118.3 ps, FF +160.3 ps) and on output hold in shift mode
  at FF (-3.1 ps, csr_ack and 3 more outputs); every other hold item
  passes (+3.4 ps at SS, +8.9 ps at FF in functional mode). Electrical
  fails on 18 pins at SS (worst 0.553 ns at wire8546/A, the test_mode
  branch to u_port2). Clocks fails on clock-pin slew at TT (247.9 ps at
  u_stitch.write_beat1_q_reg, a register that the tree builder hung on a
  branch net) and on the port skew of one register (56.2 ps against
  47.05). `runs/signoff.csv` holds this run's figures.
- Own checks on build N: the scan chain checks and shift through all 20
  chains pass; flat timing passes at FF (worst +8.2 ps) and fails at SS on
  heads to grant (-66.2 ps) and grant to pop (-68.7 ps), core_clk 492.6 to
  635.1 ps with 142.5 ps of skew; rx_clk 252.9 to 287.8 ps, skew 34.0 ps;
  the physical check passes the partition (hold buffers 2.76%, 53.6%
  utilization) and fails the top on hold buffers (6,493 cells, 11.78%).
- Tests: all 12 sign-off bench runs, the 6 counterexample cases, the 4 bench
  runs past the sign-off limit (`make bench-runs`) and both four-state
  runs pass on this commit; the top's coverage is 99.2% of lines and 99.0%
  of branches.
- CI: `.ci/run` in a fresh clone of commit `d520b84` with an empty build
  folder passed 22 of 22 steps in 627 s (it now includes `make
  bench-runs` and a second four-state run). Later commits change only
  documents.

Open (each sign-off miss is also in `signoff/pending`; figures of build N):
- **Setup at the top**: -59.7 ps at SS. The request and grant loop between
  the partitions' heads, the arbiter at the die's centre and the grant
  registers above each partition spans about 265 um each way in one cycle,
  and the ECO's full re-route moves these long nets by tens of
  picoseconds. The m_axis_tdata registers follow at -20.5 ps, through the
  five-slot read mux that m_axis_tready selects.
- **Electrical at the top**: 18 pins at SS, the worst three on the
  test_mode branches to partitions 2 and 3 (long-wire buffers legalised
  north of the partitions, 0.45 to 0.55 ns); the chain script does not yet
  place a repeater at each partition pin.
- **Output hold in shift mode at FF**: csr_ack and three more outputs,
  -3.1 ps.
- **Clocks at the top**: a register on a branch net of the register tree
  (247.9 ps of clock-pin slew at TT) and one port register 56.2 ps early
  (u_registers.increment[15]_reg).
- **Flat timing of the routed hierarchy**: the grant loop at SS (above) and
  core_clk insertion and skew over 595 and 100 ps.
- **Hold buffers at the top**: 11.78%, above 8%; most sit at the RDI
  receive inputs, whose budget counts from the ideal rx_clkN edge while the
  partitions' receive registers are clocked later.
- **The ECO stage's setup-loss check** stops the main flow (above).
- **A surviving mutant at the top** (the egress FIFO's mark of slot 2,
  port 1) has no test that catches it on this RTL; another survivor is
  caught by a test-mode core reset added to the resets run (`make
  mutants` on commit `d520b84`: 29 of 30 and 18 of 20), and two are
  equivalent (verification plan, section 4.3).
- Mixed traffic runs at 2.124 cycles a flit, since no path into a
  partition has speed-up (design review B2).
- Weaknesses found while mending the RTL, stated in the specification: a
  non-posted request that waits in an ingress queue through its
  requester's clearing training is granted after it and answered (section
  6.4); a flit of a request or answer that is lost twice can outlast the
  quarantine bound (section 8.7); at a round trip under about 10 cycles the
  handshake restart can take a second attempt, and the rule assumes a round
  trip under 64 cycles (section 4.2); after core_rst_n every non-posted
  request waits 3,585 to 3,840 cycles after its link comes up.

Closed and standing: the partition at SIGNOFF PASS; shift mode timing only
what shift depends on, with exception S3a shown by `make d-only-check`;
all six counterexample cases; the design review's findings with their
cover; the exception list (`doc/exceptions.rst`), the integration notes
(`doc/integration.rst`), the skew schedule (`doc/skew_schedule.rst`,
written by `make skew-schedule` from build N, PASS) and the hand-off
views (`make handoff` on build N: 18 files in `build/handoff/`).

## Targets

Figures come from build N (`runs/mended_rtl_layout.rst`): the partition's
sign-off run (`runs/signoff.csv`), the top's sign-off run (both with
`--record`), and the project's checks in its build folder.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV | 941 ps | partition +11.8 ps; top -59.7 ps (19 endpoints; TT +118.3 ps); flat hierarchy -68.7 ps | sign-off slack; `make flat-timing-final` |
| Hold | 0 | partition +8.1 ps at FF; top +8.9 ps at FF in functional mode, output hold in shift mode at FF -3.1 ps (4 endpoints) | sign-off slack |
| core_clk insertion, skew | 595 ps, 100 ps | partition alone 292.8 ps mean at SS; hierarchy 492.6 to 635.1 ps, skew 142.5 ps | sign-off clocks; `make flat-timing-final` |
| rx_clk insertion, skew | 350 ps, 80 ps | 252.9 to 287.8 ps, skew 34.0 ps | `make flat-timing-final` |
| Port registers near the clock mean | 47.05 ps | partition 17.3 ps at SS; top 56.2 ps on 1 of 408 registers | sign-off clocks |
| Clock-pin slew at TT | 60 ps | partition 43.4 ps; top 247.9 ps on 2 of 3,852 pins | sign-off clocks |
| Port throughput | 2.0 cycles a flit | 2.0000 (posted ring), 2.124 mixed, 2.0000 into the local controller | `tgw_tb +test=workload`, `+test=mixed`, `+test=local_rate` |
| Partition utilization | 54% | 53.6% routed | `make physical-check-final` |
| Die area | partition 20,500 um2, top 161,000 um2 | partition 19,573 um2 (158.976 x 123.12 um); top 154,217 um2 (679.968 x 226.8 um) | sign-off figures |
| SLVT share | at most 35% | partition 2.9%; top 7.2% | `make physical-check-final` |
| Hold buffers | under 8% of cell area | partition 3,497 cells, 2.76%; top 6,493 cells, 11.78% | `make physical-check-final` |
| Static IR drop | 1.5% at each level | partition 0.38%; top 1.16% | sign-off ir |
| Power on the workload at TT | | partition 33.7 mW; top 167.0 mW with the four partitions | sign-off power |
| Sign-off | SIGNOFF PASS | partition PASS; top FAIL (26 groups pass; slack, electrical and clocks fail) | `signoff run` |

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
