# Ipoh-TXF

Ipoh-TXF is the STS-768/STM-256 transmit framer and overhead inserter of a 40G SONET line chip.
Every `tx_clk` cycle it sends one 384-bit word (48 byte lanes) to the SFI-5 gearbox: 39.81 Gb/s,
12,960 words per 125 us frame. It inserts A1/A2, B1 and 768 B2 bytes, the transport overhead from a
two-frame template in six SRAM macros, and scrambles the frame with 1+x^6+x^7. Line AIS (AIS-L) is
set by a control bit. A host loads the template and the registers through a 64-bit overhead port on
its own clock.

This repository ports the block from sky130 to IHP SG13G2 at 103.68 MHz. The sky130 build stays as
a synthesis-only reference from the same RTL. The mainline is release 2.0, the block in the next
chip's slot of 2,340 x 1,800 um. Releases 1.0 to 1.2 are built from their own release commits.

![routed layout of release 2.0, three strips under the macro rows and the main region to the east, run route_2_0](runs/layout_2_0.png)

## Status

Release 2.0 is a full implementation of release 1.2's function, line AIS included, in the next
chip's slot: die 2,340.00 x 1,800.00 um, 14% less area than 1.x's 2,524.80 x 1,939.14 um, with the
same edges, pin order and interface. Each strip now holds its band's byte-lane muxes and inserter
register at its east end, strip 0 the overhead port and FIFOs and strip 1 the frame timer,
template control, command decoder and registers, so that the main fences keep the B2 groups and
line registers at 0.59 fill (`doc/specification.rst`, section Release 2.0). The spare cells are
placed before the clock tree. Every target of the specification is met except the 52%
utilization, which the slot rules out and which stands as a listed miss.

Release 2.0 is signed off and released on commit `58bdd8e`. Run `release_2_0`, `make
signoff-2-0` from an empty build folder in a fresh clone of that commit with `--record`, rebuilt
2.0 to GDS and views, and the sign-off gave
`SIGNOFF PASS ipoh_txf_2_0: 29 passed; not applicable: lock, frozen, levels, faults, record`;
every own check passed on its database. `signoff run signoff/ipoh_txf_2_0.toml --release` on that
build then gave `SIGNOFF PASS ipoh_txf_2_0: 30 passed; not applicable: lock, frozen, levels, faults`
(record 21 of 21). Its routed database is byte-identical to that of the development run
`route_2_0`, whose sign-off `signoff_2_0_dev` gave the same figures. Commits after `58bdd8e`
change only `README.md`, `doc/`, `runs/` and `tb/pending` (the locked row removed), remove
`tests/compare_lef`, which no 2.0 target used, and add a CI step, the kit comparison of the RTL
against the sky130 netlist with line AIS (`make compare-kits-rtl`). CI (`.ci/run` in a fresh
clone with an empty `HOME`) passed on `aa3d97f`: `15 passed, 0 failed`, in 17 minutes.

Releases 1.0, 1.1 and 1.2 were judged again by run `release_2_0_b`, each in the tree of its own
release commit: `SIGNOFF PASS ipoh_txf: 29 passed`, `SIGNOFF PASS ipoh_txf_1_1: 30 passed` and
`SIGNOFF OPEN ipoh_txf_1_2: 29 passed; open: equiv` (`runs/release_2_0.rst`).

| release | commit | configuration | run | verdict |
|---|---|---|---|---|
| 1.0 | `4e92598` | `signoff/ipoh_txf.toml` of its tree | `release`, again in `release_2_0_b` | `SIGNOFF PASS ipoh_txf`; `--release`: 31 passed |
| 1.1 | `b38e628` | `signoff/ipoh_txf_1_1.toml` of its tree | `release_1_1`, again in `release_2_0_b` | `SIGNOFF PASS ipoh_txf_1_1`; `--release`: 31 passed (record 21 of 21) |
| 1.2 | `1740f45` | `signoff/ipoh_txf_1_2.toml` of its tree | `release_1_2`, again in `release_2_0_b` | released, not signed off: `SIGNOFF OPEN ipoh_txf_1_2: 29 passed; open: equiv` (a `tool:` row); `--release`: `SIGNOFF FAIL ipoh_txf_1_2: 30 passed; failed: equiv` |
| 2.0 | `58bdd8e` | `signoff/ipoh_txf_2_0.toml` | `release_2_0` | `SIGNOFF PASS ipoh_txf_2_0: 29 passed; not applicable: lock, frozen, levels, faults, record`; `--release`: 30 passed (record 21 of 21) |

Release 1.2 is released at `1740f45` with its verdicts as they stand. Its one open item is a fault
of the equivalence check, which stands as a `tool:` row in that tree's pending list: after
resynthesis the check leaves seven B1 parity registers undecided, since its miter does not decide
two associations of one XOR tree. `make prove-points` in the 1.2 tree (`tests/prove_points.py` at
`1740f45`) decides them. With such a row work and releases go on, and 1.2 is not signed off.

Releases 1.0, 1.1 and 1.2 are rebuilt from their release commits by `releases.mk`, each with its own
tree's Makefile, configuration and sources. Run `release_trees` rebuilt all three, and their
routed databases are byte-identical to those of run `release_1_2` and their views equal the
committed ones (`runs/release_trees.rst`). The rebuild needs the three commits in the clone, so it
runs in `make signoff` alone and not in CI.

The table of targets gives release 2.0 from run `release_2_0` (commit `58bdd8e`) and release 1.2 from run `release_1_2`.

| target (specification) | limit | release 2.0 | release 1.2 | source |
|---|---|---|---|---|
| line throughput | 39.81 Gb/s | 39.813 Gb/s | 39.813 Gb/s | bench `test=workload` |
| frame length | 12,960 cycles | 12,960 | 12,960 | bench `test=workload` |
| SPE to east edge latency | fixed, at most 5 cycles | 2, constant | 2, constant | bench `test=workload` |
| tx_clk setup at slow | 9.645 ns, 0.3 ns uncertainty | met, +0.258 ns worst | met, +0.550 ns | sign-off |
| hold, functional and shift, every corner | 0 | met, +0.066 ns worst, at fast | met, +0.021 ns | sign-off |
| tx_clk insertion at slow | 2.7 ns (2.4 aimed) | 2.132 ns worst, 2.011 ns mean; 1.038 ns at fast; 9,250 sinks | 2.247 ns worst | `flow/clock_report.tcl` |
| tx_clk skew at slow, every sink | 0.6 ns | 0.435 ns (registers alone 0.235 ns), 0.237 ns at fast | 0.515 ns | `flow/clock_report.tcl` |
| ohp_clk 62.5 MHz, port budgets, uncertainties, 5% derates | as specified | constrained and met | constrained and met | sign-off |
| slew, capacitance, fanout | Liberty limits | no pin over at any corner in either mode | no pin over | sign-off |
| outline | aspect 1.3, 52% utilization | 2,340.00 x 1,800.00 um (1.300); 59.8% placed, 62.7% routed: a listed miss | 2,524.80 x 1,939.14 um, 54.0% routed | `flow/outline.mk`, floorplan check, sign-off |
| routing layers | signals Metal1 to Metal5, no TopMetal2 | no wire above Metal5, no TopMetal2 shape | the same | sign-off, `tests/check_tm2.py` |
| static IR drop | 3% per rail, 1.0% for the block | 0.063% (0.75 mV) at the 2.0 feed points | 0.075% | sign-off, `tests/check_ir_share.py` |
| power, typical, workload | 100 mW for the grid plan | 49.7 mW | 51.5 mW | sign-off |
| scan | 16 chains within 10% | 16 chains (9,852 flops, 615 to 616 a chain), shift simulation passes | 16 chains, passes | `tests/scan_shift` |
| DRC, LVS | no marker | 0 markers (density not checked), LVS clean | the same | sign-off |
| IHP and sky130 line output | bit-identical over 3 frames | 38,880 words (workload) and 64,800 words (line AIS set, held two frames and cleared) equal | equal | `make compare-kits`, `make compare-kits-ais` |
| spares | 1.1's mix and density, designed in before the tree | 55 clusters, 825 spares and 275 tie cells, every flop within 30 um of a spare leaf buffer | 790 spares by ECO | `flow/spare_list.tcl` |

Closed for 2.0 in run `release_2_0` (commit `58bdd8e`): function (the twelve bench runs, coverage 100% of lines and 99.5%
of branches, 29 of 30 and 19 of 20 mutants caught), the gate-level runs, equivalence against its own
synthesis, the RTL comparison, structure, crossings, placement, macros, grid, routing, antennas,
electrical, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, port budgets and
exceptions, the committed views against the rebuilt ones, and every own check (scan shift through all 16 chains, four-state, clock report, TopMetal2, the
kit comparison with and without line AIS, the LEF and timing-model checks in both modes, the
spare list, the trial route by mouth, the feed points and the block's share of the drop).

Open and known weaknesses:

- Utilization is 59.8% at placement and 62.7% routed against the specification's 52%. The next
  chip's slot fixes the outline, and 52% would need release 1.x's 4.9 mm2. It is listed in
  `tb/pending` (`floorplan_utilization`), and the floorplan check passes it only while it is
  listed. Release 1.x keeps 52%.
- Setup slack is +0.258 ns against 1.x's +0.550 ns. The worst path is the command FIFO's read
  into the command decoder (`u_cmd_fifo.rd_index[0]` to `u_cmd.beat_data[25]`), which crosses from
  the port fence in strip 0 to the control fence in strip 1 over ten repeaters (2.2 ns of wire).
  The decoder sat beside its FIFO in the first placement, and strip 0 then overflowed in global
  routing (`runs/route_2_0.rst`). The SRAM read, 1.x's worst path, has +0.626 ns.
- Hold slack is +0.066 ns at fast, against the aim of 1.x's +0.075 ns, in both modes: a scan
  input (`scan_in[14]`) into the scan data pin of a B2 group register, whose input delay is 0.
  The next worst is an SRAM data input at +0.070 ns. 1.2 had +0.021 ns.
- The earliest sinks of the tree are the SRAM clock pins, which the tree aims 0.2 ns before the
  latest register tap. The earliest is 0.32 ns before the mean arrival and sets the skew over every
  sink (0.435 ns); the registers alone span 0.235 ns.
- The trial global route of a placed database does not show the overflow that the tree's nets
  bring, so `make check-mouths` routes both the placed and the tree's database. It takes minutes
  and does not run in CI.
- The timing models give the shift-mode arcs at the scan ports. Resets in shift mode keep their
  functional arcs, so a top that times reset release in test mode needs the flat run
  (`runs/views_2_0.rst`).
- Two mutants survive, the same as in 1.x: an inverted bit of a B2 group read that 800 updates
  a frame cancel, and `u_frame_timer.slot_a` without reset. The bench is locked at release 1.2.
- The sky130 reference's routed-database checks stay in `tb/pending`, since the requirements keep
  it to synthesis.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: format, units, pipeline, memories, floorplan, clocking, power, test, derived sizes, and release 2.0's slot |
| [doc/interface.rst](doc/interface.rst) | ports, packets, registers, resets, line AIS, and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for the top-level owner, with what release 2.0 changes |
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
| `make views` | the hand-off views: LEF, Liberty at slow and fast with the shift-mode scan arcs, netlist, SPEF, SDC by mode, GDS, the spare list and the pin positions |
| `make check-floorplan`, `make check-placed`, `make check-mouths` | the floorplan and placement rules, and the trial global route by strip mouth |
| `make clock-report`, `make scan-shift`, `make xcheck`, `make check-tm2` | own checks of the routed block: insertion and skew over every sink, the shift simulation, the four-state run, TopMetal2 |
| `make check-lef`, `make check-abstract`, `make spare-list`, `make check-power-sources`, `make check-ir-share` | the hand-off checks, the feed points against the configuration, and the block's 1.0% of the drop |
| `make compare-kits`, `make compare-kits-ais`, `make compare-kits-rtl` | the final IHP netlist against the sky130 netlist, on the workload and with line AIS set, held and cleared, and the RTL against the sky130 netlist with line AIS (CI) |
| `make picture` | `runs/layout_2_0.png` |
| `make signoff-2-0` | release 2.0 and the sky130 reference to GDS and views, their sign-off side by side, then every own check of 2.0 |
| `make signoff-releases` | releases 1.0, 1.1 and 1.2 rebuilt from their release commits (`releases.mk`) and judged by their own trees |
| `make signoff` | both of the above; `SIGNOFF_ARGS=--record` in the environment records the figures |

`.ci/run` installs what is missing and runs `make ci`.
