# Ipoh-TXF

Ipoh-TXF is the STS-768/STM-256 transmit framer and overhead inserter of a 40G SONET line chip.
Every `tx_clk` cycle it sends one 384-bit word (48 byte lanes) to the SFI-5 gearbox: 39.81 Gb/s,
12,960 words per 125 us frame. It inserts A1/A2, B1 and 768 B2 bytes, the transport overhead from a
two-frame template in six SRAM macros, and scrambles the frame with 1+x^6+x^7. A host loads the
template and the registers through a 64-bit overhead port on its own clock.

This repository ports the block from sky130 to IHP SG13G2 at 103.68 MHz. The sky130 build stays as
a synthesis-only reference from the same RTL.

![routed layout, run first_route](runs/layout.png)

## Status

Not signed off. The block has been taken through every stage to GDS and through one whole
`signoff` run in both modes (run `first_route`, verdict FAIL). A second route with a fitted
layer RC and a rebalanced clock tree (run `second_route`) was signed off without the decks
(DRC, LVS), the gate-level runs and the RTL comparison, for lack of time; its verdict was
PARTIAL with slack and electrical open. Both runs use the RTL of commit `bc1523e`, which is
unchanged at the head. RTL freeze is not declared yet. Figures below are from the run named
in each row.

| target (specification) | limit | measured | run |
|---|---|---|---|
| line throughput | 39.81 Gb/s | 39.813 Gb/s | bench `test=workload` |
| frame length | 12,960 cycles | 12,960 | bench `test=workload` |
| SPE to east edge latency | fixed, at most 5 cycles | 2, constant | bench `test=workload` |
| tx_clk setup at slow | 9.645 ns, 0.3 ns uncertainty | -0.601 ns on 8 endpoints (-0.522 on 4 at `first_route`) | `second_route` sign-off |
| hold, functional, slow and fast | 0 | -0.019 ns slow, -0.024 ns fast (SRAM `A_DIN`) | `second_route` sign-off |
| hold, shift | 0 | -0.019 ns slow, the same SRAM pins | `second_route` sign-off |
| setup, typical and fast; shift setup | 0 | met; +1.09 ns in shift at slow | `second_route` sign-off |
| tx_clk insertion at slow | 2.7 ns (2.4 aimed) | 2.565 ns, 1.254 ns at fast | `flow/clock_report.tcl` on `second_route` |
| tx_clk skew at slow | 0.6 ns | 0.410 ns, 0.262 ns at fast | `flow/clock_report.tcl` on `second_route` |
| ohp_clk 62.5 MHz, port budgets, uncertainties, 5% derates | as specified | constrained and met, no exception without a reason | `second_route` sign-off |
| slew, capacitance | Liberty limits | 217 pins over slew, 117 over capacitance at slow | `second_route` sign-off |
| outline | aspect 1.3, 52% utilization | 2,524.80 x 1,939.14 um (1.302); 52.00% placed, 54.03% routed | `check_floorplan`, `second_route` |
| routing layers | signals Metal1 to Metal5, no TopMetal2 | no wire above Metal5 | `second_route` sign-off |
| static IR drop | 3% per rail | 0.066% (block alone, at the chip feed points) | `second_route` sign-off |
| scan | 16 chains within 10% | 16 chains of 614 and 615, shift simulation passes | `check_floorplan`, `tests/scan_shift` on the placement of commit `7efa1d9` |
| size | about 34,000 cells | 44,942 placed (10,030 tie cells) | `second_route` sign-off |
| DRC, LVS | no marker | 0 markers, LVS clean | `first_route` sign-off |
| IHP and sky130 line output | bit-identical over 3 frames | equal on RTL and on synthesized netlists; final netlists not compared | `make compare-kits` |

Closed: function (twelve bench runs on RTL and, at `first_route`, on the synthesized and final
netlists; coverage 100% of lines and 99.5% of branches; 29 of 30 and 19 of 20 mutants caught),
equivalence and the RTL comparison of the final netlist, crossings, structure, placement, grid,
routing, antennas, power (49.8 mW), IR drop, DRC, LVS, clocks, port budgets and exceptions.

Open, each in `signoff/pending` with its figure:

- setup at slow on the B2 copy select, one flop that steers the write data of all six strips
  (the next RTL change replicates it per strip)
- hold on a few SRAM data inputs, under 0.025 ns at every corner
- slew and capacitance on the strip buses from the SPE and template registers to the main
  region
- the `scan_in` port buffers, added to the stitch and checked at placement, not yet routed
- the run record (`runs/signoff.csv`) until a whole run passes
- the kit comparison on the final netlists, and the hand-off views (`make views`), which were
  built once from `first_route`

The planned size of 34,000 cells was an estimate. The placed design has about 44,900, of which
10,030 are tie cells (one per flop without reset and per tied SRAM input), and the
specification now plans about 41,000 before the tree. The sky130 reference is synthesis only, so
every check of its routed database is pending by the requirements.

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
