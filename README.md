# Ipoh-TXF

Ipoh-TXF is the STS-768/STM-256 transmit framer and overhead inserter of a 40G SONET line chip.
Every `tx_clk` cycle it sends one 384-bit word (48 byte lanes) to the SFI-5 gearbox: 39.81 Gb/s,
12,960 words per 125 us frame. It inserts A1/A2, B1 and 768 B2 bytes, the transport overhead from a
two-frame template in six SRAM macros, and scrambles the frame with 1+x^6+x^7. A host loads the
template and the registers through a 64-bit overhead port on its own clock.

This repository ports the block from sky130 to IHP SG13G2 at 103.68 MHz. The sky130 build stays as
a synthesis-only reference from the same RTL.

![placement](runs/layout.png)

## Status

Not signed off. The block has been taken once through every stage to GDS and through a whole
`signoff` run in both modes (run `first_route`, verdict FAIL). Its RTL is that of commit
`bc1523e`, unchanged since. The clock tree of that run predates commit `14ae3a7`, which
rebalanced it for the fenced placement. RTL freeze is not declared yet.

| target (specification) | limit | measured | run |
|---|---|---|---|
| line throughput | 39.81 Gb/s | 39.813 Gb/s | bench `test=workload` |
| frame length | 12,960 cycles | 12,960 | bench `test=workload` |
| SPE to east edge latency | fixed, at most 5 cycles | 2, constant | bench `test=workload` |
| tx_clk setup at slow | 9.645 ns, 0.3 ns uncertainty | -0.522 ns on 4 endpoints | `first_route` sign-off |
| hold, functional, slow and fast | 0 | -0.139 ns slow, -0.046 ns fast (SRAM `A_DIN`) | `first_route` sign-off |
| hold, shift | 0 | -1.23 ns slow on the FIFO crossings (shift exceptions added since, not rerun) | `first_route` sign-off |
| setup, typical and fast; shift setup | 0 | +3.37, +3.84 ns; +0.69 ns | `first_route` sign-off |
| tx_clk insertion at slow | 2.7 ns (2.4 aimed) | 2.581 ns, 1.246 ns at fast | `flow/clock_report.tcl` on `first_route` |
| tx_clk skew at slow | 0.6 ns | 0.438 ns, 0.264 ns at fast | `flow/clock_report.tcl` on `first_route` |
| slew, capacitance | Liberty limits | 545 pins over slew, 293 over capacitance at slow | `first_route` sign-off |
| outline | aspect 1.3, 52% utilization | 2,524.80 x 1,939.14 um (1.302); 51.99% placed, 53.92% routed | `third_placement`, `first_route` |
| routing layers | signals Metal1 to Metal5, no TopMetal2 | no wire above Metal5 | `first_route` sign-off |
| static IR drop | 3% per rail | 0.08% (block alone, at the chip feed points) | `first_route` sign-off |
| scan | 16 chains within 10% | 16 chains of 614 and 615, shift simulation passes | `third_placement`, `tests/scan_shift` |
| size | about 34,000 cells | 44,741 placed (10,030 tie cells) | `first_route` sign-off |
| DRC, LVS | no marker | 0 markers, LVS clean | `first_route` sign-off |
| IHP and sky130 line output | bit-identical over 3 frames | equal on RTL and on synthesized netlists; final netlists not compared | `make compare-kits` |

Closed: function (twelve bench runs on RTL and on both netlists, coverage 100% of lines and
99.5% of branches, 29 of 30 and 19 of 20 mutants caught), equivalence and RTL against the final
netlist, crossings, placement, grid, routing, antennas, power (49.7 mW), IR drop, DRC, LVS, port
budgets and clock arrival.

Open, each in `signoff/pending` with its figure:

- setup at slow, four endpoints from the B2 copy select to the strip write registers
- hold on a few SRAM data inputs at every corner, and on the FIFO crossings in shift
- slew and capacitance on the strip buses, where the platform's Metal5 capacitance was half
  the extracted one (a fitted layer RC now feeds the global route, not yet signed off), and
  the missing input buffers of 11 `scan_in` ports
- the run record (`runs/signoff.csv`) until a whole run passes
- the size estimate: the specification now plans about 41,000 cells, mostly tie cells
- the kit comparison on the final netlists, and the hand-off views, which are built by
  `make views` but not yet checked against a run

The sky130 reference is synthesis only, so every check of its routed database is pending by
the requirements.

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
| `make signoff` | every stage to GDS and the whole sign-off with the project's own checks |

`.ci/run` installs what is missing and runs `make ci`.
