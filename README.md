# Ipoh-TXF

Ipoh-TXF is the STS-768/STM-256 transmit framer and overhead inserter of a 40G SONET line chip.
Every `tx_clk` cycle it sends one 384-bit word (48 byte lanes) to the SFI-5 gearbox: 39.81 Gb/s,
12,960 words per 125 us frame. It inserts A1/A2, B1 and 768 B2 bytes, the transport overhead from a
two-frame template in six SRAM macros, and scrambles the frame with 1+x^6+x^7. A host loads the
template and the registers through a 64-bit overhead port on its own clock.

This repository ports the block from sky130 to IHP SG13G2 at 103.68 MHz. The sky130 build stays as
a synthesis-only reference from the same RTL.

![routed layout of release 1.2, the five clusters whose spares line AIS uses marked, run ais_dev](runs/layout_1_2.png)

## Status

Release 1.2 adds line AIS (AIS-L) under host control, CONTROL bit 6 (`doc/interface.rst`), by
metal alone on release 1.1's routed database: a netlist patch (`eco/ais_patch.tcl`) joins 16 of
1.1's spares to the design's nets, and only the 51 changed nets are routed, every other wire of 1.1
held. No cell is added, removed, moved or resized. The RTL, model and bench of 1.0 stay as
released; their 1.2 changes are patches in `eco/ais/` that make applies to copies
(`doc/specification.rst`, section Line AIS).

Release 1.2 is not signed off and not released. The whole run `release_1_2`, `make signoff` from
an empty build folder on commit `1740f45` with `--record`, rebuilt 1.0, 1.1 and 1.2 exactly and
ended `SIGNOFF OPEN ipoh_txf_1_2: 29 passed; open: equiv`: the equivalence check leaves seven B1
parity registers undecided, since the fresh synthesis of the patched RTL builds the 48-byte B1 fold
as another XOR tree than the one that the layout keeps. That item stands in `signoff/pending` as a
`tool:` row, and `tests/prove_points.py` (`make prove-points`) stands in for it: it proves those
next states, and the three new registers, equal in algebraic normal form. With the row open,
`--release` does not pass on 1.2: it ended `SIGNOFF FAIL ipoh_txf_1_2: 30 passed; failed: equiv`,
the record check among the passed (21 of 21). Every own check passed on the 1.2 database. The run's sign-off part
was run again on its build after the kernel stopped one of three runs side by side for memory
(`runs/release_1_2.rst`).

Releases 1.0 and 1.1 are signed off, and their configurations and views stay as released. The same
run gave `SIGNOFF PASS ipoh_txf: 29 passed` and `SIGNOFF PASS ipoh_txf_1_1: 30 passed` again, and
every own check passed on both databases.

| release | commit | configuration | run | verdict |
|---|---|---|---|---|
| 1.0 | `4e92598` | `signoff/ipoh_txf.toml` | `release` | `SIGNOFF PASS ipoh_txf: 30 passed`; `--release`: 31 passed |
| 1.1 | `b38e628` | `signoff/ipoh_txf_1_1.toml` | `release_1_1` | `SIGNOFF PASS ipoh_txf_1_1: 30 passed`; `--release`: 31 passed (record 21 of 21) |
| 1.2 | not released (run on `1740f45`) | `signoff/ipoh_txf_1_2.toml` | `release_1_2` | `SIGNOFF OPEN ipoh_txf_1_2: 29 passed; open: equiv` (`tool:` row); `--release`: `SIGNOFF FAIL`, equiv |

The table of targets below is from run `release_1_2` (commit `1740f45`) for 1.2, whose figures
equal those of the development run `ais_dev`, with release 1.1's figure from run `release_1_1`
(commit `b38e628`) beside it. Commits after `1740f45` change the documents, `runs/` and the
sign-off target's order of runs in the Makefile. The RTL of 1.0 and 1.1 is that of the freeze, commit
`35cb546`; 1.2's is that RTL with `eco/ais/rtl.patch`.

RTL freeze is declared at commit `35cb546`. The outline (die 2,524.80 x 1,939.14 um, core
15.36,15.12 to 2,509.44,1,924.02 um, from 52% utilization at an aspect of 1.3) and the pin order
(`flow/pin_order.cfg`) are frozen with it. Later RTL changes need a reason from a report, a
review or a failing test, and coverage (at least 90% of lines and branches) runs in CI.

| target (specification) | limit | release 1.2 (`release_1_2`) | release 1.1 | source |
|---|---|---|---|---|
| line throughput | 39.81 Gb/s | 39.813 Gb/s | 39.813 Gb/s | bench `test=workload` |
| frame length | 12,960 cycles | 12,960 | 12,960 | bench `test=workload` |
| SPE to east edge latency | fixed, at most 5 cycles | 2, constant | 2, constant | bench `test=workload` |
| tx_clk setup at slow | 9.645 ns, 0.3 ns uncertainty | met, +0.550 ns worst, equal to 1.1's | met, +0.550 ns worst | sign-off |
| hold, functional and shift, every corner | 0 | met, +0.021 ns worst, at fast, on the fill flag's scan link | met, +0.075 ns worst, at fast | sign-off |
| paths through each changed net | met at every corner and mode | met; least setup 3.30 ns at slow | | `make ais-paths` |
| tx_clk insertion at slow | 2.7 ns (2.4 aimed) | 2.247 ns worst, 2.095 ns mean; 1.115 ns at fast; 9,250 sinks | 2.247 ns worst, 2.095 ns mean; 1.115 ns at fast | `flow/clock_report.tcl` |
| tx_clk skew at slow | 0.6 ns | 0.515 ns, 0.281 ns at fast | 0.515 ns, 0.281 ns at fast | `flow/clock_report.tcl` |
| ohp_clk 62.5 MHz, port budgets, uncertainties, 5% derates | as specified | constrained and met | constrained and met | sign-off |
| slew, capacitance, fanout | Liberty limits | no pin over at any corner in either mode | no pin over | sign-off |
| outline | aspect 1.3, 52% utilization | 2,524.80 x 1,939.14 um (1.302), unchanged | unchanged | `flow/outline.mk`, sign-off |
| routing layers | signals Metal1 to Metal5, no TopMetal2 | no new wire above Metal4, no TopMetal2 shape | no wire above Metal5 | sign-off, `tests/check_tm2.py` |
| static IR drop | 3% per rail | 0.075% (0.905 mV) VDD, 0.063% VSS | 0.075% (0.904 mV) VDD, 0.063% VSS | sign-off, block alone, at the chip feed points |
| power, typical, workload | 100 mW for the grid plan | 51.5 mW | 51.4 mW | sign-off |
| scan | 16 chains within 10% | 16 chains (9,852 flops, 615 to 618 a chain), shift simulation passes | 16 chains (9,849 flops), passes | `tests/scan_shift` |
| DRC, LVS | no marker | 0 markers (density not checked), LVS clean | 0 markers, LVS clean | sign-off |
| IHP and sky130 line output | bit-identical over 3 frames | 38,880 words (workload) and 64,800 words (AIS set, held, cleared) equal, against the patched RTL's sky130 netlist | 38,880 line words equal | `make compare-kits-ais` |
| abstract against 1.1's | size, pins and pin layers identical | identical | identical to 1.0's | `make compare-lef-1-2` |
| ECO change | metal alone | 0 cells added, removed, moved or resized; 51 nets rerouted; 9 of 34 GDS layers differ, all metal and via (Metal1 to Metal5, Via1 to Via4), TopMetal1 and every base layer unchanged | 1,140 cells added, 405 tie nets | sign-off frozen check, `make mask-layers` |

Closed for 1.2 in run `release_1_2`: function (the twelve bench runs with the AIS cases, 16.5 s of
simulation; coverage 100% of lines and 99.5% of branches; 29 of 30 and 19 of 20 mutants caught),
the RTL comparison, structure, crossings, the frozen check against 1.1 and the ECO's goals,
placement, macros, grid, routing, antennas, electrical, power, IR drop, DRC, LVS, corners,
parasitics, slack, clocks, port budgets and exceptions, the committed views against the rebuilt
ones, and every own check (scan shift through all 16 chains, four-state, clock report, TopMetal2,
the LEF and timing-model checks, the kit comparison with an AIS sequence, the LEF comparison with
1.1, the mask layers, the model check with AIS frames, the paths through the changed nets and the
proof of the undecided points). Open for 1.2: `equiv` (a `tool:` row), so 1.2 is not released.

Closed, for releases 1.0 and 1.1 (runs `release` and `release_1_1`): every check of the sign-off
and every own check, as `runs/release.rst` and `runs/release_1_1.rst` record.

Slew and capacitance were closed at their cause, before routing (`runs/fourth_route.rst`). At
global route the layer capacitance is scaled per corner as sign-off scales its extraction, and the
repair sees every wire 1.5 times as heavy, the largest ratio of sign-off's wire capacitance to the
estimate on the third route. Pins still over after the hold and antenna repairs are mended by
their drivers, and detailed routing starts only when none is over. The router's database then read
no pin over a limit and none within 10%, and the ECO stage, which routes only the nets that it
changes, had nothing to do. Tied pins within 30 um share a tie cell, which took the placed count
from 41,079 to 34,259 (34,268 with the input buffers at their pins).

Open and known weaknesses:

- Release 1.2's equivalence check leaves seven B1 parity registers undecided (a `tool:` row in
  `signoff/pending`, see Status). `make prove-points` proves them. Until the row is closed, 1.2
  cannot pass `--release`.
- 1.2's worst hold slack is +0.021 ns at fast, against +0.075 ns in 1.1: the scan path out of the SPE
  fill flag, the tree's earliest sink, now leaves from the flag itself so that shifting skips the new
  fill gate. A spare OR2 on that link would add about 60 ps; it was not tried
  (`runs/release_1_2.rst`).
- Rerouting a net whose 1.1 wires reached Metal5 removes those wires, and nine of the 1.2 nets had
  them. Metal5 and Via4 therefore change by removal alone, and the 1.2 frozen check holds TopMetal1
  and its vias, not Metal5. The mask count of 1.2 is nine layers: Metal1 to Metal5 and Via1 to Via4.
- Where the router could not reach a pin of an existing cell again beside a fixed wire, the 1.2
  patch took another net, and once routed the neighbour (`_00498_`) again. The method has no
  automatic way out of such a case.
- The 1.1 spare list gives each spare flop its nearest leaf with room, leaves behind clock gates
  included, which a functional register cannot use; of the 107 flops that 1.2 leaves unused, 27 have
  an ungated leaf with room within 100 um. The 1.2 list gives ungated leaves only, and 1.2 clocks its
  flops from two of the 20 spare leaf buffers.
- An AIS flag that acted up to 48 words late could not be seen at the ports, since the first 48
  words of row 1 are never forced; one that acts early fails five bench runs.

- Setup slack is +0.550 ns against +0.761 ns at `third_route_eco`. The worst setup path is an
  SRAM read, on which the buffer at the macro output that the capacitance limit calls for costs
  0.18 ns. The slack was not kept as it was.
- The tx_clk skew over every sink rose from 0.458 ns at `closure` to 0.515 ns at `release`
  (limit 0.6 ns), and the sign-off's port skew at the port registers from 0.287 to 0.355 ns (limit
  0.5 ns). One sink sets both: the SPE fill flag (`u_spe_in.spe_fill`), alone at depth 12 behind
  the SPE clock gate's copy on `clock_trunk_main1_0_gates_1`, at 1.733 ns at slow (1.786 ns at
  `closure`). The other 9,246 sinks lie within 1.874 to 2.247 ns. Why its branch came out 53 ps
  faster with the input buffers' new places was not traced.
- The timing models hold for the specification's driver, sg13g2_buf_4: their input checks are
  scalars, written with the slew that it gives. A much slower edge at an input makes them
  optimistic. No shift-mode model is written.
- The detailed router routes every net with a non-default rule again, changed or not (all 68 of
  them on release 1.0's database with nothing changed), and moves neighbours near new nets. The
  spare ECO of 1.1 (`eco/`) therefore routes its tie nets in a session where every 1.0 net is a
  fixed special net, and no other net was rerouted. Release 1.0's own ECO stage (`flow/eco.tcl`)
  stays as released and does not hold them, so it is not fit for changes on a routed block; a
  metal change on 1.1 takes the method of `eco/`.
- The unused spare flops have their clock pins tied low, and the timer counts a register without a
  clock as unconstrained. The 1.1 configuration reads `constraints/spares.sdc`, which declares a
  clock of `tx_clk`'s period at those pins, and 1.2 reads `constraints/spares_1_2.sdc`, which
  leaves out the three flops that line AIS uses. It never toggles in the layout, and no path starts
  or ends at an unused spare flop.
- The tie wires of the strip clusters add about 1.3 fF of coupling to two weakly driven input
  nets, so the 1.1 models of `spe_data[60]` and `spe_data[192]` differ from 1.0's by up to
  10.4 ps at slow; every other port moved by less than 5 ps (`runs/release_1_1.rst`).
- Spares stand only where all their pins miss every Metal2 wire of 1.0. In the B2 area one
  cluster (`spare_05`) has segments 120 to 180 um from its site; every other segment is within
  90 um.
- `tests/check_tm2.py` passes a single TopMetal2 shape, since it checks spacing alone, and
  `tests/check_placed.tcl` passes a macro moved onto its neighbour. The sign-off and the floorplan
  check catch both (`runs/own_check_failures.rst`).
- The sky130 reference's routed-database checks stay in `signoff/pending`, since the requirements
  keep it to synthesis.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: format, units, pipeline, memories, floorplan, clocking, power, test, derived sizes |
| [doc/interface.rst](doc/interface.rst) | ports, packets, registers, resets, and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for the top-level owner |
| [doc/port_note.rst](doc/port_note.rst) | each sky130 macro, cell and constraint against its IHP counterpart |
| [runs/](runs/) | run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the IHP SG13G2 and sky130 platforms, Yosys with its slang front end, Verilator, Icarus Verilog,
OpenROAD and Python 3. Only `SIGNOFF PASS` from `signoff` is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, model and four-state checks, sky130 synthesis, IHP flow through placement, early sign-off, the floorplan checks, the LEF comparison's self-test, and the patched 1.2 bench and model check; ends with `N passed, N failed` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | IHP synthesis, floorplan and placement |
| `make final` | every stage to GDS, with the ECO stage on the routed block (`make eco`) |
| `make eco` | the ECO stage alone, from the router's database, with an extraction before and after it |
| `make views` | the hand-off views: LEF, Liberty at slow and fast (two sessions a corner), netlist, SPEF, SDC by mode, GDS |
| `make picture` | `runs/layout.png`, the routing view of the final database |
| `make check-lef` | the LEF abstract against the routed database, and no LEF shape on TopMetal2 |
| `make check-abstract` | the Liberty models timed at the top against the flat sign-off's port slacks, at slow and fast |
| `make spares` | release 1.1: the spare cells by ECO on release 1.0's routed database, its GDS, and the spare list |
| `make views-1-1` | the hand-off views of release 1.1 |
| `make compare-lef` | release 1.1's LEF against release 1.0's as released |
| `make spare-list` | the spare list of release 1.1 and its check of leaves and tie fanout |
| `make picture-1-1` | `runs/layout_1_1.png`, release 1.1 with each spare cluster marked |
| `make ais-sources` | release 1.2: copies of the RTL, model and bench with the patches of `eco/ais/` applied, under `build/ais` |
| `make synth-ais`, `make synth-sky130-ais` | the patched RTL through the IHP and the sky130 synthesis |
| `make bench-1-2`, `make model-check-ais` | the patched bench under the sign-off, and the model check on the patched copy with an AIS sequence |
| `make ais-eco` | release 1.2: the netlist patch on 1.1's routed database, the route of the changed nets alone, the GDS, the chain report and the spare list |
| `make views-1-2`, `make picture-1-2` | the hand-off views of 1.2, and `runs/layout_1_2.png` with the used spares' clusters marked |
| `make compare-lef-1-2`, `make mask-layers` | 1.2's LEF against 1.1's, and the GDS layers that differ between them |
| `make compare-kits-ais`, `make ais-paths`, `make prove-points` | the kit comparison with an AIS sequence, the slack through each changed net, and the proof of the points that equivalence leaves undecided |
| `make signoff` | every stage of the three releases to GDS, their views, the sign-off of each and the project's own checks on each database (`signoff-1-0`, `signoff-1-1`, `signoff-1-2`; `SIGNOFF_ARGS=--record` in the environment records the figures) |

`.ci/run` installs what is missing and runs `make ci`.
