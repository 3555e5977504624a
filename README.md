# Ipoh-TXF

Ipoh-TXF is the STS-768/STM-256 transmit framer and overhead inserter of a 40G SONET line chip.
Every `tx_clk` cycle it sends one 384-bit word (48 byte lanes) to the SFI-5 gearbox: 39.81 Gb/s,
12,960 words per 125 us frame. It inserts A1/A2, B1 and 768 B2 bytes, the transport overhead from a
two-frame template in six SRAM macros, and scrambles the frame with 1+x^6+x^7. A host loads the
template and the registers through a 64-bit overhead port on its own clock.

This repository ports the block from sky130 to IHP SG13G2 at 103.68 MHz. The sky130 build stays as
a synthesis-only reference from the same RTL.

![routed layout, run release](runs/layout.png)

## Status

Release 1.0, signed off at block level. The whole run `release`, `make signoff` from an empty
build folder on commit `4e92598` and recorded with `--record` in `runs/signoff.csv`, ended
`SIGNOFF PASS ipoh_txf: 30 passed`, and every own check of the project passed on the same
database: scan shift, four-state, clock report, TopMetal2 spacing, the kit comparison, the LEF
check and the timing-model check (`runs/release.rst`). `signoff run signoff/ipoh_txf.toml --release`
on that build then ended `SIGNOFF PASS ipoh_txf: 31 passed`, with the record check (21 of 21) among them. The figures in the table are from the `release`
run unless the row names another. The RTL is that of the freeze, commit `35cb546`.

The release differs from the earlier signed-off run `closure` (commit `72e81ca`) in two places.
Each input's own buffer now stands at its pin (`flow/port_buffers.tcl`), so that a chip driver
sees at most 8.5 fF on a data input instead of up to 0.315 pF of block wire. And the Liberty
models' input checks carry the OCV derate, written with the slew that the specification's driver
gives at each input (`flow/views.tcl`). The timing models now agree with the flat sign-off within
10 ps at every port at both corners (`runs/view_checks.rst`).

RTL freeze is declared at commit `35cb546`. The outline (die 2,524.80 x 1,939.14 um, core
15.36,15.12 to 2,509.44,1,924.02 um, from 52% utilization at an aspect of 1.3) and the pin order
(`flow/pin_order.cfg`) are frozen with it. Later RTL changes need a reason from a report, a
review or a failing test, and coverage (at least 90% of lines and branches) runs in CI.

| target (specification) | limit | measured | run |
|---|---|---|---|
| line throughput | 39.81 Gb/s | 39.813 Gb/s | bench `test=workload` |
| frame length | 12,960 cycles | 12,960 | bench `test=workload` |
| SPE to east edge latency | fixed, at most 5 cycles | 2, constant | bench `test=workload` |
| tx_clk setup at slow | 9.645 ns, 0.3 ns uncertainty | met, +0.550 ns worst (+0.562 ns at `closure`) | `release` sign-off |
| hold, functional and shift, every corner | 0 | met, +0.075 ns worst, at fast (+0.046 ns at `closure`) | `release` sign-off |
| tx_clk insertion at slow | 2.7 ns (2.4 aimed) | 2.247 ns worst, 2.095 ns mean; 1.115 ns at fast | `flow/clock_report.tcl` on `release` |
| tx_clk skew at slow | 0.6 ns | 0.515 ns, 0.281 ns at fast | `flow/clock_report.tcl` on `release` |
| ohp_clk 62.5 MHz, port budgets, uncertainties, 5% derates | as specified | constrained and met, no exception without a reason | `release` sign-off |
| slew, capacitance | Liberty limits | no pin over at any corner in either mode; none within 10% at the router's database | `release` sign-off, ECO stage |
| outline | aspect 1.3, 52% utilization | 2,524.80 x 1,939.14 um (1.302), checked as a goal; 52.00% at synthesis, 54.0% routed | `flow/outline.mk`, `release` sign-off |
| routing layers | signals Metal1 to Metal5, no TopMetal2 | no wire above Metal5, no TopMetal2 shape | `release` sign-off, `tests/check_tm2.py` |
| static IR drop | 3% per rail | 0.076% (0.906 mV) VDD, 0.063% VSS, block alone, at the chip feed points | `release` sign-off |
| power, typical, workload | 100 mW for the grid plan | 51.4 mW | `release` sign-off |
| scan | 16 chains within 10% | 16 chains (9,849 flops), shift simulation passes on the routed database | `tests/scan_shift` on `release` |
| size | about 34,000 cells | 34,268 placed before the tree (+0.8%), 39,715 routed | `flow/count_cells.tcl` on the placement, `release` sign-off |
| DRC, LVS | no marker | 0 markers (density not checked), LVS clean | `release` sign-off |
| IHP and sky130 line output | bit-identical over 3 frames | 38,880 line words equal, final IHP netlist against the sky130 netlist | `tests/compare_kits/run.sh` on `release` |
| hand-off timing models | agree with the flat sign-off | every port within 10 ps at slow and fast (25 ps allowed) | `make check-abstract` on `release` |

Closed: function (twelve bench runs on RTL and on the synthesized and final netlists; coverage
100% of lines and 99.5% of branches; 29 of 30 and 19 of 20 mutants caught), equivalence and the
RTL comparison of the final netlist, crossings, structure, placement and the outline goal, macros,
grid, routing, antennas, electrical, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks,
port budgets and exceptions, the committed views against the rebuilt ones, and the project's own
checks on the signed-off database (scan shift through all 16 chains, four-state simulation,
insertion and skew at slow and fast, TopMetal2 spacing, kit comparison, the LEF and the Liberty
models against the routed block and its flat timing).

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
- The ECO stage, tried on the third route's router database, mended every limit but then read
  hold at -0.044 ns. The detailed router had routed clock trunk nets near the changed nets again,
  which the stage had kept, and their capacitance fell by up to half (`runs/fourth_route.rst`).
  On the signed-off block the stage changed nothing. It is not fit for changes on a routed block
  until the trunk is held out of the router's reach.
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
| `make ci` | the test command: bench, mutants, model and four-state checks, sky130 synthesis, IHP flow through placement, early sign-off and the floorplan checks; ends with `N passed, N failed` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | IHP synthesis, floorplan and placement |
| `make final` | every stage to GDS, with the ECO stage on the routed block (`make eco`) |
| `make eco` | the ECO stage alone, from the router's database, with an extraction before and after it |
| `make views` | the hand-off views: LEF, Liberty at slow and fast (two sessions a corner), netlist, SPEF, SDC by mode, GDS |
| `make picture` | `runs/layout.png`, the routing view of the final database |
| `make check-lef` | the LEF abstract against the routed database, and no LEF shape on TopMetal2 |
| `make check-abstract` | the Liberty models timed at the top against the flat sign-off's port slacks, at slow and fast |
| `make signoff` | every stage to GDS, the views, and the whole sign-off with the project's own checks (`SIGNOFF_ARGS=--record` in the environment records the figures) |

`.ci/run` installs what is missing and runs `make ci`.
