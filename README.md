# Ipoh-TXF

Ipoh-TXF is the STS-768/STM-256 transmit framer and overhead inserter of a 40G SONET line chip.
Every `tx_clk` cycle it sends one 384-bit word (48 byte lanes) to the SFI-5 gearbox: 39.81 Gb/s,
12,960 words per 125 us frame. It inserts A1/A2, B1 and 768 B2 bytes, the transport overhead from a
two-frame template in six SRAM macros, and scrambles the frame with 1+x^6+x^7. A host loads the
template and the registers through a 64-bit overhead port on its own clock.

This repository ports the block from sky130 to IHP SG13G2 at 103.68 MHz. The sky130 build stays as
a synthesis-only reference from the same RTL.

![routed layout, run third_route_eco](runs/layout.png)

## Status

Not signed off. The block has been taken through every stage to GDS and through whole `signoff`
runs in both modes. The last one, run `third_route_eco` on the build of commit `6925557`, ended OPEN: every
check passed except electrical, which is pending with 1 slew pin and 3 capacitance pins over at
slow by at most 0.002 ns and 16.8 fF. Setup and hold are met in both modes at every corner.
A second whole run on the same database from commit `15060d0` ended OPEN the same way, with its
figures within 2% of the record (29 checks passed, the record check among them).
Figures below are from the run named in each row, on the RTL of commit `35cb546`.

RTL freeze is declared at commit `35cb546`. The outline (die 2,524.80 x 1,939.14 um, core
15.36,15.12 to 2,509.44,1,924.02 um, from 52% utilization at an aspect of 1.3) and the pin order
(`flow/pin_order.cfg`) are frozen with it. Later RTL changes need a reason from a report, a
review or a failing test, and coverage (at least 90% of lines and branches) runs in CI.

| target (specification) | limit | measured | run |
|---|---|---|---|
| line throughput | 39.81 Gb/s | 39.813 Gb/s | bench `test=workload` |
| frame length | 12,960 cycles | 12,960 | bench `test=workload` |
| SPE to east edge latency | fixed, at most 5 cycles | 2, constant | bench `test=workload` |
| tx_clk setup at slow | 9.645 ns, 0.3 ns uncertainty | met, +0.761 ns worst | `third_route_eco` sign-off |
| hold, functional and shift, every corner | 0 | met, +0.050 ns worst | `third_route_eco` sign-off |
| tx_clk insertion at slow | 2.7 ns (2.4 aimed) | 2.261 ns, 1.110 ns at fast | `flow/clock_report.tcl` on `third_route_eco` |
| tx_clk skew at slow | 0.6 ns | 0.456 ns, 0.232 ns at fast | `flow/clock_report.tcl` on `third_route_eco` |
| ohp_clk 62.5 MHz, port budgets, uncertainties, 5% derates | as specified | constrained and met, no exception without a reason | `third_route_eco` sign-off |
| slew, capacitance | Liberty limits | 1 pin over slew (2.509 ns, limit 2.507), 3 over capacitance (at most 316.8 fF, limit 300), at slow | `third_route_eco` sign-off |
| outline | aspect 1.3, 52% utilization | 2,524.80 x 1,939.14 um (1.302); 52.00% at synthesis, 54.7% routed | `flow/outline.mk`, `third_route_eco` sign-off |
| routing layers | signals Metal1 to Metal5, no TopMetal2 | no wire above Metal5, no TopMetal2 shape | `third_route_eco` sign-off, `tests/check_tm2.py` |
| static IR drop | 3% per rail | 0.081% VDD, 0.065% VSS (block alone, at the chip feed points) | `third_route_eco` sign-off |
| scan | 16 chains within 10% | 16 chains of 614 and 615, shift simulation passes on the routed database | `tests/scan_shift` on `third_route_eco` |
| size | about 34,000 cells | 46,957 placed cells (about 10,000 tie cells) | `third_route_eco` sign-off |
| DRC, LVS | no marker | 0 markers of 862 deck rules (density not checked), LVS clean | `third_route_eco` sign-off |
| IHP and sky130 line output | bit-identical over 3 frames | 38,880 line words equal, final IHP netlist against the sky130 netlist | `make compare-kits` on `third_route_eco` |

Closed: function (twelve bench runs on RTL and on the synthesized and final netlists; coverage
100% of lines and 99.5% of branches; 29 of 30 and 19 of 20 mutants caught), equivalence and the
RTL comparison of the final netlist, crossings, structure, placement, macros, grid, routing,
antennas, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, port budgets and
exceptions, the run record (written to `runs/signoff.csv` by that run), and the project's own checks (scan shift,
four-state simulation, insertion and skew, TopMetal2 spacing, kit comparison).

Open, each in `signoff/pending` with its figure:

- slew and capacitance on four nets at slow (two SPE capture registers' strip buses, the net
  into a wire repeater and an SRAM output). The ECO stage mends every net over a limit once, on the
  extracted wires, and the route that follows puts a few others just over. Four attempts have
  missed this item (`runs/third_route.rst`): `repair_design` on the extraction, the committed
  round of upsizing and buffering (best, 1 and 3 pins), a second such round (one capacitance pin
  over and hold misses of 0.006 ns) and a 10% margin in the stage's check, whose 20 buffers
  overflowed the incremental global route. Every repair after routing moves other nets, and its
  buffers need room that the global router still has.
- the sky130 reference's routed-database checks, since the requirements keep it to synthesis.

The planned size of 34,000 cells was an estimate. The routed design has 46,957 cells, of
which about 10,000 are tie cells (one per flop without reset and per tied SRAM input), and the
specification plans about 41,000 before the tree.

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
| `make views` | the hand-off views: LEF, Liberty at slow and fast, netlist, SDC by mode, GDS |
| `make picture` | `runs/layout.png`, the routing view of the final database |
| `make signoff` | every stage to GDS, the views, and the whole sign-off with the project's own checks |

`.ci/run` installs what is missing and runs `make ci`.
