# Ipoh-TXF

Ipoh-TXF is the STS-768/STM-256 transmit framer and overhead inserter of a 40G SONET line chip.
Every `tx_clk` cycle it sends one 384-bit word (48 byte lanes) to the SFI-5 gearbox: 39.81 Gb/s,
12,960 words per 125 us frame. It inserts A1/A2, B1 and 768 B2 bytes, the transport overhead from a
two-frame template in six SRAM macros, and scrambles the frame with 1+x^6+x^7. Line AIS (AIS-L) is
set by a control bit. A host loads the template and the registers through a 64-bit overhead port on
its own clock.

This repository ports the block from sky130 to IHP SG13G2 at 103.68 MHz. The sky130 build stays as
a synthesis-only reference from the same RTL. The mainline is release 2.1, which replaces
release 2.0 in the next chip's slot of 2,340 x 1,800 um with 2.0's pins and function, 1.x's hold
margin and the mended `tx_rst_n`, but not 1.x's setup margin. It is signed off and released on
`50a7d1a`. The block first released on `b258531` failed `make check-abstract`, was not signed
off, and is superseded. Releases 1.0 to 2.0 are built from their own release commits.

![routed layout of release 2.1, three strips under the macro rows and the main region to the east, run abstract_2_1_dev](runs/layout_2_1.png)

## Status

Release 2.1 is to give release 2.0's block back the timing margins of 1.x (+0.55 ns of setup at
slow, +0.075 ns of hold at fast) in the same slot, with the same pins, function and bench
(`doc/specification.rst`, section Release 2.1). Its one RTL change resets the `tx_clk` logic on a
clock edge, so that `tx_rst_n` cannot write a wrong template word. The overhead port, its two FIFOs and the
`ohp_clk` reset synchronizers now form one port fence in strip 1, west of the control fence, which
keeps 2.0's box; the global-route repair aims at the aims plus 2.0's measured gap to sign-off;
the ECO stage repairs to the aims on the sign-off's scaling of the extraction, by resizing only,
with the tree's trunk nets held through its route and routed again where that route changed
them, and buffers `ohp_clk` at its pin; and each corner has a functional and a shift-mode timing
model. 2.1 meets the hold aim and misses the setup aim, with +0.402 ns at slow.

**2.1 is signed off and released.** Its release run `release_2_1d` (`SIGNOFF_ARGS=--record make
signoff` from an empty build folder in a fresh clone of `50a7d1a`) gave `SIGNOFF PASS ipoh_txf_2_1:
29 passed; not applicable: lock, frozen, levels, faults, record`, its `--release` judging then gave
`SIGNOFF PASS ipoh_txf_2_1: 30 passed; not applicable: lock, frozen, levels, faults` (record 21 of
21), every own check of 2.1 passed, `make check-abstract` included, and its `--record` rows are
committed in `daafc83` (`runs/release_2_1.rst`). The chip takes 2.1 in 2.0's slot. Its RTL resets the `tx_clk` logic on
a clock edge (`7b8f460`), since up to 2.0 a `tx_rst_n` that asserted while a template access was
due could write a wrong word into the template, so its block was implemented again. The
development build `abstract_2_1_dev` of the same flow inputs gave a byte-identical routed
database.

The first block of that RTL, released on `b258531` (run `release_2_1c`), passed `signoff` but not
`make check-abstract`, one of the scripts that `make signoff` runs, so it was not signed off. Its
`ohp_clk` pin reached the first buffer over 870 um of wire, which a timing model can give only as
a lumped pin capacitance, and the check left out the reset paths to clock gates, for which the
sign-off facts give no clock arrival (`runs/abstract_2_1.rst`). The ECO stage now buffers a clock
port at its pin, and the check times the sign-off's block again for what the facts do not list.
The models of `b258531` are superseded by those of `50a7d1a`; the LEF and the pins are the same.
The earlier release run `release_2_1a` (`b3a23c5`, 2.0's RTL) failed `slack` in the shift mode and
`rebuilt`; its block is superseded too.

`make reset-sweep` simulates the routed netlist with its slow-corner delays, asserts `tx_rst_n` at
97 phases 100 ps apart across the `tx_clk` period while host template writes are in flight, and
at 28 phases while the line runs, and checks every template word after each reset. On the
routed block of the unmended RTL it failed, 125 resets and 14 wrong words (`unmended_2_1_dev`),
and on the mended blocks it passed, 125 resets and no wrong word (`reset_2_1_dev`,
`release_2_1c`, `release_2_1d`).

The figures of this README come from `release_2_1d`, whose database equals that of `abstract_2_1_dev`, unless they name another run.

CI (`.ci/run` in a fresh clone with an empty `HOME`) passed on `50a7d1a`: `15 passed, 0 failed`,
in 909 s.

| release | commit | configuration | run | verdict |
|---|---|---|---|---|
| 1.0 | `4e92598` | `signoff/ipoh_txf.toml` of its tree | `release`, again in `release_2_0_b` | `SIGNOFF PASS ipoh_txf`; `--release`: 31 passed |
| 1.1 | `b38e628` | `signoff/ipoh_txf_1_1.toml` of its tree | `release_1_1`, again in `release_2_0_b` | `SIGNOFF PASS ipoh_txf_1_1`; `--release`: 31 passed (record 21 of 21) |
| 1.2 | `1740f45` | `signoff/ipoh_txf_1_2.toml` of its tree | `release_1_2`, again in `release_2_0_b` | released, not signed off: `SIGNOFF OPEN ipoh_txf_1_2: 29 passed; open: equiv` (a `tool:` row); `--release`: `SIGNOFF FAIL ipoh_txf_1_2: 30 passed; failed: equiv` |
| 2.0 | `58bdd8e` | `signoff/ipoh_txf_2_0.toml` of its tree | `release_2_0`, again in `release_2_1a`, `release_2_1c` and `release_2_1d` | `SIGNOFF PASS ipoh_txf_2_0: 29 passed; not applicable: lock, frozen, levels, faults, record`; `--release`: 30 passed (record 21 of 21) |
| 2.1 | `50a7d1a` | `signoff/ipoh_txf_2_1.toml` | `release_2_1d` | `SIGNOFF PASS ipoh_txf_2_1: 29 passed; not applicable: lock, frozen, levels, faults, record`; `--release`: 30 passed (record 21 of 21); every own check passed. Superseded: `release_2_1c` on `b258531` passed `signoff` (29 passed) and failed `make check-abstract`; `release_2_1a` on `b3a23c5` (2.0's RTL) failed `slack` and `rebuilt` |

Release 1.2's one open item is a fault of the equivalence check, a `tool:` row of that tree's
pending list; `make prove-points` in the 1.2 tree decides the seven B1 parity registers that it
leaves undecided. Run `equiv_1_2_retry` tried the check again with signoff 1.6d on a fresh rebuild of the 1.2
tree (databases byte-identical to run `release_1_2`): it left the same seven registers undecided,
and the proof passed again (`runs/release_1_2.rst`). Releases 1.0, 1.1 and 1.2 were last rebuilt from empty trees by run
`release_trees` (databases byte-identical to run `release_1_2`, views equal to the committed ones,
`runs/release_trees.rst`) and last judged in their own trees by run `release_2_0_b`
(`runs/release_2_0.rst`); `make signoff-releases` repeats both. Release 2.0 was rebuilt from
`58bdd8e` in its own tree by the development run `rebuild_2_0_dev`: its routed database is
byte-identical to that of `release_2_0`, its GDS equal but for the writer's dates
(`tests/gds_digest`), and its views equal to the committed ones (`make compare-release-2-0`,
rebuilt 5 of 5). `make signoff` rebuilds and judges 2.0 that way beside 2.1.

The table of targets gives release 2.1 from run `release_2_1d` and release 2.0 from run
`release_2_0`.

| target (specification) | limit | release 2.1 | release 2.0 | source |
|---|---|---|---|---|
| line throughput, frame, latency | 39.81 Gb/s, 12,960 cycles, fixed at most 5 | 39.813 Gb/s, 12,960, 2 | the same | bench |
| tx_clk setup at slow | 9.645 ns, 0.3 ns uncertainty; aim +0.55 ns | +0.402 ns functional, **aim missed**; +0.769 ns shift | +0.258 ns, +0.517 ns shift | sign-off |
| hold, both modes, every corner | 0; aim +0.075 ns at fast | +0.086 ns at fast, +0.172 typical, +0.277 slow | +0.066 ns at fast | sign-off |
| tx_clk insertion at slow | 2.7 ns | 2.128 ns worst, 1.989 mean routed; 1.034 ns at fast | 2.132 ns | `flow/clock_report.tcl` |
| tx_clk skew, every sink | 0.6 ns | 0.430 ns at slow, 0.228 ns at fast, routed | 0.435 ns | `flow/clock_report.tcl` |
| SRAM reads | +0.6 ns from the tree on | +0.604 ns at sign-off (slice 5); leads -0.039 to 0.246 ns routed; the tree's database not reported in this build | +0.626 ns | `make clock-report`, sign-off |
| ohp_clk, port budgets, derates, clocks check | as specified | met (clocks 16 of 16); `ohp_clk` port inputs +0.474 ns | met | sign-off |
| slew, capacitance, fanout | Liberty limits | no pin over (electrical 19 of 19) | no pin over | sign-off |
| outline | aspect 1.3, 52% utilization | 2,340.00 x 1,800.00 um; 59.9% placed: a listed miss | the same, 59.8% | floorplan check |
| pins and abstract | equal to 2.0's | the LEF is unchanged from `release_2_1a`'s, which equals 2.0's outside the obstructions | | `make compare-lef` |
| timing models | within 25 ps of the flat run, each mode | every port group and reset arc, both modes, both corners (largest 10.2 ps) | passed | `make check-abstract` |
| static IR drop | 1.0% for the block | 0.06% `VDD`, 0.07% `VSS` at the 2.0 feed points | 0.063% | sign-off |
| power, typical, workload | within 2% of 49.7 mW | 50.1 mW (+0.8%) | 49.7 mW | sign-off |
| DRC, LVS, routing, antennas | no marker | 0 markers (3 of 3), LVS clean, routing and antennas pass | 0, clean | sign-off |
| scan | 16 chains within 10% | 16 chains of 616 | the same | floorplan check |
| spares | 2.0's list, moved clusters named | 55 clusters, 1,100 cells, same names and cells; 42 moved (`views/release_2_1/ipoh_txf_spare_moves.csv`) | 55 clusters | `flow/spare_moves.py` |

Before the release run, the sign-off of the development database `abstract_2_1_dev` gave
`SIGNOFF PASS ipoh_txf_2_1: 31 passed; not applicable: frozen, levels, faults`
(`runs/abstract_2_1.rst`).

Release 2.0, rebuilt from `58bdd8e` in its own tree in `release_2_1d` (as in `release_2_1a` and `release_2_1c`),
gave a routed database byte-identical to `release_2_0`'s, the same GDS digest, its views equal
(rebuilt 5 of 5) and `SIGNOFF PASS ipoh_txf_2_0: 29 passed; not applicable: lock, frozen, levels,
faults, record`.

Own checks of `release_2_1d` (`make signoff` runs them after the judging): the scan shift
through all 16 chains, the four-state run, the clock report (insertion 2.128 ns worst and skew
0.430 ns at slow), TopMetal2, the kit comparison on the workload and with line AIS, the LEF check,
the LEF comparison with 2.0 and its self-test, the models against their own modes (4 of 4, every
group and reset arc within 10.2 ps), the crossed model check (4 of 4), the flat session's
self-test, the spare list, the trial routes of the placed and the tree's database (0 overflow),
the feed points, the IR share and the reset sweep (125 resets, every template word as expected)
passed.

Closed in `release_2_1d`, by the sign-off of its database and the own checks: function (bench, coverage,
mutants, gate-level runs), equivalence against 2.1's own synthesis, the RTL comparison,
structure, crossings, placement, macros, grid, routing, antennas, electrical, power, IR drop,
LVS, corners, parasitics, clocks, port budgets, constraints and exceptions, DRC (0 markers),
goals and views rebuilt, the hold aim in both modes, and the timing models against the flat
run in both modes (`make check-abstract`). Closed in the documents: the register read rate and
sixteen points of the interface.

Open and known weaknesses:

- The functional setup aim of +0.55 ns is missed, +0.402 ns at slow on the command read into
  `u_cmd.beat_data[49]`. The ECO stage resized that path to +0.538 ns on its estimate, and its
  route gave it back at +0.402 ns (+0.344 ns on the block of `b258531`, whose ECO route differed).
  Global route had left +0.628 ns and the routed block +0.290 ns. The block of `release_2_1a`,
  with 2.0's RTL, had +0.632 ns. Hold meets its aim, +0.086 ns.
- The ECO's route changes two trunk nets of the clock tree that it was told to keep, with no
  message (`clock_trunk_strip1_1_gates_1_clock`, `clock_trunk_crossing_0_clock`, in every build
  of this RTL); the stage routes every held net that its route changed again, without the tree's
  rule (`runs/reset_2_1.rst`). Why the router changes them is not understood.
- `make reset-sweep` runs at the slow corner only, with no timing checks in the simulator, and
  drops the wire delays into flop data pins (up to 0.39 ns), clock gate enables and macro
  addresses. It does not reset with `ohp_rst_n`, and runs the line cases at 28 phases, not every
  100 ps.
- Commands that reach the `tx_clk` side within three `tx_clk` edges of `tx_rst_n` now complete,
  as the interface states.
- `make check-abstract` compares each port's figure and each reset arc within 25 ps. Its flat
  side is a session of its own on the sign-off's block, parasitics and constraints, held to the
  sign-off facts within 1 ps where both give a figure (`tests/check_abstract_flat.tcl`); paths
  that end at a pin without a capture clock (antenna diodes, mux inputs blocked by case analysis)
  are named and not compared, since a model has no arc for them.
- The ohp_clk input paths lost about 1.5 ns against 2.0 (+0.474 ns at sign-off), since the port
  registers moved 600 um north and about 1,500 um from the `ohp_*` pins.
- Utilization is 59.9% placed against the specification's 52%, a listed miss
  (`tb/pending`, `floorplan_utilization`) that the slot sets.
- Repeaters on the long nets of failing paths at global route and timing-driven global
  placement were tried and stopped with tool errors (EST-0104, RSZ-2008, `runs/route_2_1.rst`).
- Releases 1.0 to 2.0 keep a fault of `tx_rst_n`: their reset clears the registers behind the
  template macro inputs asynchronously, over several nanoseconds of tree, so a reset that asserts
  while a template access is due can write a wrong word into an address that no host write named.
  With those releases the host must reload the template after each `tx_rst_n`
  (`doc/integration.rst`, Resets). 2.1 resets its `tx_clk` logic on a clock edge instead.
- Two mutants survive, the same as in 1.x, and the bench stays locked at release 1.2. The sky130
  reference's routed-database checks stay in `tb/pending`, since the requirements keep it to
  synthesis.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: format, units, pipeline, memories, floorplan, clocking, power, test, derived sizes, and the slot of releases 2.0 and 2.1 |
| [doc/interface.rst](doc/interface.rst) | ports, packets, registers, resets, line AIS, and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for the top-level owner, with what releases 2.0 and 2.1 change |
| [doc/port_note.rst](doc/port_note.rst) | each sky130 macro, cell and constraint against its IHP counterpart, and the 2.0 outline |
| [runs/](runs/) | run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the IHP SG13G2 and sky130 platforms, Yosys with its slang front end, Verilator, Icarus Verilog,
OpenROAD, KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage, model and four-state checks, the AIS workload, sky130 synthesis, the kit comparison of the RTL with line AIS, IHP flow through placement, early sign-off and the floorplan checks; ends with `N passed, N failed` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place`, `make cts`, `make grt`, `make route` | IHP synthesis, floorplan, placement with the spares, the clock tree, global routing with its repairs, and detailed routing |
| `make final` | every stage to GDS, with the ECO stage on the routed block (`make eco`) |
| `make views` | the hand-off views: LEF, a functional and a shift-mode Liberty at slow and fast, netlist, SPEF, SDC by mode, GDS, the spare list and the pin positions |
| `make check-floorplan`, `make check-placed`, `make check-mouths` | the floorplan and placement rules, and the trial global route by strip mouth on the placed and the tree's database |
| `make clock-report`, `make clock-report-cts` | insertion, skew and the SRAM leads over their capture registers on the routed block and on the tree's database |
| `make path-classes` | the worst path of each class (command read, the nets that leave the control fence, the ohp_clk ports, the crossings, the SRAM reads) on the database of `STAGE` |
| `make scan-shift`, `make xcheck`, `make check-tm2` | the shift simulation, the four-state run, TopMetal2 |
| `make reset-sweep` | the routed netlist with its slow-corner delays, `tx_rst_n` asserted at steps across a `tx_clk` period while host template writes are in flight, and every template word checked after each reset |
| `make check-lef`, `make compare-lef`, `make check-abstract`, `make check-abstract-crossed`, `make check-abstract-flat-selftest`, `make spare-list`, `make check-power-sources`, `make check-ir-share` | the hand-off checks: the LEF against the block and against 2.0's, each model against its own mode and against the other's, the check's flat session against a wrong corner, the spare list, the feed points, and the block's 1.0% of the drop |
| `make compare-kits`, `make compare-kits-ais`, `make compare-kits-rtl` | the final IHP netlist against the sky130 netlist, on the workload and with line AIS set, held and cleared, and the RTL against the sky130 netlist with line AIS (CI) |
| `make picture` | `runs/layout_2_1.png` |
| `make signoff-2-1` | release 2.1 and the sky130 reference to GDS and views, their sign-off side by side, then every own check of 2.1 |
| `make signoff` | `make signoff-2-1`, with release 2.0 rebuilt from its release commit beside it and judged by its own tree (`releases.mk`); `SIGNOFF_ARGS=--record` in the environment records the figures |
| `make compare-release-2-0` | the rebuilt 2.0 database and GDS against the release run's checksum and digest, and 2.0's committed views |
| `make signoff-releases` | releases 1.0, 1.1 and 1.2 rebuilt from their release commits and judged by their own trees |

`.ci/run` installs what is missing and runs `make ci`.
