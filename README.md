# Ipoh-TXF

Ipoh-TXF is the STS-768/STM-256 transmit framer and overhead inserter of a 40G SONET line chip.
Every `tx_clk` cycle it sends one 384-bit word (48 byte lanes) to the SFI-5 gearbox: 39.81 Gb/s,
12,960 words per 125 us frame. It inserts A1/A2, B1 and 768 B2 bytes, the transport overhead from a
two-frame template in six SRAM macros, and scrambles the frame with 1+x^6+x^7. A host loads the
template and the registers through a 64-bit overhead port on its own clock.

This repository ports the block from sky130 to IHP SG13G2 at 103.68 MHz. The sky130 build stays as
a synthesis-only reference from the same RTL.

![routed layout of release 1.1, spare clusters marked, run release_1_1](runs/layout_1_1.png)

## Status

Release 1.1 is release 1.0 with 55 clusters of spare cells added by ECO on its routed database,
so that a later change of function can be made in metal alone. Its function, pins, outline, clock
tree and every cell and wire of 1.0 are unchanged, and the tie nets of the spares are its only new
wires (`runs/release_1_1.rst`).

Release 1.1 is signed off. The whole run `release_1_1`, `make signoff` from an empty build folder
on commit `b38e628` and recorded with `--record` in `runs/signoff.csv`, rebuilt release 1.0
exactly (its routed database byte for byte) and then the ECO on it, and ended
`SIGNOFF PASS ipoh_txf: 29 passed` for 1.0 and `SIGNOFF PASS ipoh_txf_1_1: 30 passed` for 1.1
(`lock` is not applicable in the release checkout, which has no lock to compare with). The
project's own checks passed on both databases: scan shift (the 110 spare flops on no chain), four-state, clock report, TopMetal2 spacing, the kit comparison, the LEF and timing-model checks, and for 1.1 the LEF comparison with 1.0 and the spare list. The frozen check holds 1.1 to 1.0's
placement, pins, pin order, outline, clock tree and logic, with the spare and tie cells
(`spare_*`) as the only listed exception.

| release | commit | configuration | run | verdict |
|---|---|---|---|---|
| 1.0 | `4e92598` | `signoff/ipoh_txf.toml` | `release` | `SIGNOFF PASS ipoh_txf: 30 passed`; `--release`: 31 passed |
| 1.1 | `b38e628` | `signoff/ipoh_txf_1_1.toml` | `release_1_1` | `SIGNOFF PASS ipoh_txf_1_1: 30 passed`; `--release`: 31 passed (record 21 of 21) |

The table of targets below is from release 1.1 (run `release_1_1`, commit `b38e628`), with release
1.0's figure from run `release` beside it. Commits after `b38e628` change only the documents,
`runs/` and the picture script `eco/layout_picture.tcl`, which no stage or check reads. The RTL is
that of the freeze, commit `35cb546`, in both releases.

Release 1.0 differs from the earlier signed-off run `closure` (commit `72e81ca`) in two places.
Each input's own buffer stands at its pin (`flow/port_buffers.tcl`), so that a chip driver
sees at most 8.5 fF on a data input instead of up to 0.315 pF of block wire. And the Liberty
models' input checks carry the OCV derate, written with the slew that the specification's driver
gives at each input (`flow/views.tcl`). The timing models agree with the flat sign-off within
10 ps at every port at both corners (`runs/view_checks.rst`).

RTL freeze is declared at commit `35cb546`. The outline (die 2,524.80 x 1,939.14 um, core
15.36,15.12 to 2,509.44,1,924.02 um, from 52% utilization at an aspect of 1.3) and the pin order
(`flow/pin_order.cfg`) are frozen with it. Later RTL changes need a reason from a report, a
review or a failing test, and coverage (at least 90% of lines and branches) runs in CI.

| target (specification) | limit | release 1.1 | release 1.0 | source |
|---|---|---|---|---|
| line throughput | 39.81 Gb/s | 39.813 Gb/s | 39.813 Gb/s | bench `test=workload` |
| frame length | 12,960 cycles | 12,960 | 12,960 | bench `test=workload` |
| SPE to east edge latency | fixed, at most 5 cycles | 2, constant | 2, constant | bench `test=workload` |
| tx_clk setup at slow | 9.645 ns, 0.3 ns uncertainty | met, +0.550 (0.4 ps under 1.0) ns worst | met, +0.550 ns worst | sign-off |
| hold, functional and shift, every corner | 0 | met, +0.075 ns worst, at fast | met, +0.075 ns worst, at fast | sign-off |
| tx_clk insertion at slow | 2.7 ns (2.4 aimed) | 2.247 ns worst, 2.095 ns mean; 1.115 ns at fast | 2.247 ns worst, 2.095 ns mean; 1.115 ns at fast | `flow/clock_report.tcl` |
| tx_clk skew at slow | 0.6 ns | 0.515 ns, 0.281 ns at fast | 0.515 ns, 0.281 ns at fast | `flow/clock_report.tcl` |
| ohp_clk 62.5 MHz, port budgets, uncertainties, 5% derates | as specified | constrained and met | constrained and met, no exception without a reason | sign-off |
| slew, capacitance | Liberty limits | no pin over at any corner in either mode | no pin over at any corner in either mode | sign-off |
| outline | aspect 1.3, 52% utilization | 2,524.80 x 1,939.14 um (1.302), unchanged | 2,524.80 x 1,939.14 um (1.302); 52.00% at synthesis, 54.0% routed | `flow/outline.mk`, sign-off |
| routing layers | signals Metal1 to Metal5, no TopMetal2 | no wire above Metal5, no TopMetal2 shape | the same | sign-off, `tests/check_tm2.py` |
| static IR drop | 3% per rail | 0.075% (0.904 mV) VDD, 0.063% VSS | 0.076% (0.906 mV) VDD, 0.063% VSS | sign-off, block alone, at the chip feed points |
| power, typical, workload | 100 mW for the grid plan | 51.4 mW | 51.4 mW | sign-off |
| scan | 16 chains within 10% | 16 chains (9,849 flops), shift simulation passes; 110 spare flops on no chain | 16 chains (9,849 flops), shift simulation passes | `tests/scan_shift` |
| size | about 34,000 cells | 39,715 of 1.0, 790 spare and 405 tie cells added | 34,268 placed before the tree (+0.8%), 39,715 routed | `flow/count_cells.tcl` on the placement, sign-off, `eco/spare_list.tcl` |
| DRC, LVS | no marker | 0 markers (density not checked), LVS clean | 0 markers (density not checked), LVS clean | sign-off |
| IHP and sky130 line output | bit-identical over 3 frames | 38,880 line words equal, final 1.1 netlist against the sky130 netlist | 38,880 line words equal | `tests/compare_kits/run.sh` |
| hand-off timing models | agree with the flat sign-off | every port group within 10 ps at slow and fast (25 ps allowed) | every port within 10 ps at slow and fast (25 ps allowed) | `make check-abstract` |
| abstract against 1.0's | size, pins and pin layers identical | identical: size, 913 pins, pin layers and shapes, obstructions | | `make compare-lef` |
| ECO change | spares and ties only | 405 nets rerouted, all tie nets; 1,140 cells added; 0 moved, removed or resized | | sign-off frozen check |

Closed, for both releases: function (twelve bench runs on RTL and on the synthesized and final
netlists; coverage 100% of lines and 99.5% of branches; 29 of 30 and 19 of 20 mutants caught),
equivalence and the RTL comparison of the final netlist, crossings, structure, placement and the
outline goal, macros, grid, routing, antennas, electrical, power, IR drop, DRC, LVS, corners,
parasitics, slack, clocks, port budgets and exceptions, the committed views against the rebuilt
ones, and the project's own checks on each signed-off database (scan shift through all 16 chains,
four-state simulation, insertion and skew at slow and fast, TopMetal2 spacing, kit comparison,
the LEF and the Liberty models against the routed block and its flat timing). For release 1.1
also: the frozen check against 1.0's routed database and the ECO's goals (405 nets rerouted, all
tie nets; 1,140 cells added; none moved, removed or resized), the LEF against 1.0's, and the
spare list's check of leaves and tie fanout. Every timing figure of 1.1 is within 0.4 ps of
1.0's (`runs/release_1_1.rst`).

Slew and capacitance were closed at their cause, before routing (`runs/fourth_route.rst`). At
global route the layer capacitance is scaled per corner as sign-off scales its extraction, and the
repair sees every wire 1.5 times as heavy, the largest ratio of sign-off's wire capacitance to the
estimate on the third route. Pins still over after the hold and antenna repairs are mended by
their drivers, and detailed routing starts only when none is over. The router's database then read
no pin over a limit and none within 10%, and the ECO stage, which routes only the nets that it
changes, had nothing to do. Tied pins within 30 um share a tie cell, which took the placed count
from 41,079 to 34,259 (34,268 with the input buffers at their pins).

Open and known weaknesses:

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
- The 110 spare flops have their clock pins tied low, and the timer counts a register without a
  clock as unconstrained. The 1.1 configuration reads `constraints/spares.sdc`, which declares a
  clock of `tx_clk`'s period at those pins. It never toggles in the layout, and no path starts or
  ends at a spare flop.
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
| `make ci` | the test command: bench, mutants, model and four-state checks, sky130 synthesis, IHP flow through placement, early sign-off, the floorplan checks and the LEF comparison's self-test; ends with `N passed, N failed` |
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
| `make signoff` | every stage of both releases to GDS, their views, the sign-off of each and the project's own checks on each database (`signoff-1-0`, `signoff-1-1`; `SIGNOFF_ARGS=--record` in the environment records the figures) |

`.ci/run` installs what is missing and runs `make ci`.
