# Eider-RTT

Eider-RTT is the retroreflective target tracker of a handheld 3D scanner
SoC. It takes two camera feeds of up to 4,000 x 3,000 pixels at 60 frames/s,
finds the bright blobs, pairs and triangulates them into 3D targets, matches
them against a loaded map of up to 1,024 targets through a hash of
distance-invariant triplets, and solves the scanner pose for every frame with
16 Gauss-Newton iterations. It is one flat block, `eider_rtt`, on ASAP7 at
1.1 GHz, with 24 SRAM macros.

![Placed layout](runs/placed.png)

The layout above is the placed database of the run "array blockage" in
`runs/runs.rst`, at commit c5410ac of the RTL.

## Targets and results

Figures come from the runs named in the last column. The SRAMs have a
typical timing view only, so every timing figure is an estimate until
sign-off.

| Target | Goal | Measured | Where |
|---|---|---|---|
| `clk_core` setup at SS, `func` | 909 ps, WNS >= 0 | WNS +15.5 ps, TNS 0, ideal clocks, after placement | `runs/first_placement.rst` |
| Hold at SS and FF | >= 0 | not yet measured (no clock tree) | |
| Scan shift | 100 MHz | constraints only, checked by the early sign-off run | `runs/shift_port_bounds.rst` |
| Sustained pixel feed | 0 stall beats | 0 | bench run `workload` |
| Solve cycles, 512 targets | at most 14,000 | 12,703 | bench run `workload` |
| Probe latency | 4 cycles from key to hit vector | 4, asserted in the RTL | `doc/units/indexer.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `runs/function_checks.rst` |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.9% of branches | `runs/function_checks.rst` |
| Outline | 2:1, long edge south, 62% start | 349.92 x 174.96 um die, core 345.6 x 170.64 um | `doc/floorplan.rst` |
| Utilization after placement | start at 62% | 57.4% | `runs/first_placement.rst` |
| SLVT share | at most 25% of cells | 7.7% after placement | `runs/first_placement.rst` |
| Signal layers | M1 to M7, M8 and M9 power only | set in the flow, held by the floorplan check | `checks/floorplan.tcl` |
| Macros | 24, none of `fakeram_256x64` | 24 | `doc/memories.rst` |
| Size | about 85,000 placed cells | 127,813 synthesized, 142,031 placed | `runs/first_synthesis.rst` |
| Static IR drop | 2% per rail | not yet measured | |

## Status

Closed at commit given in the last entry of `runs/runs.rst`:

* The specification (`doc/specification.rst`), the interface document
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
  verification plan (`doc/verification.rst`).
* The bit-accurate reference model (`model/`), which writes the bench cases
  under `tests/cases/bench/` (`make cases`).
* The full RTL at `LANES` = 4, with a unit bench for each unit.
* The top-level bench: twelve runs that pass on the RTL under the sign-off
  tool, with the mutant and coverage checks passing. One mutant (109)
  survives, argued in `doc/verification.rst` to be unobservable at the
  pins.
* Synthesis, floorplan, scan flop swap and placement at full size, with
  placed timing met at SS with ideal clocks.

Open:

* Scan stitching, clock trees, routing, GDS and a whole sign-off run. Only
  the early sign-off check has run on the placed design.
* The block is 50% above the planned 85,000 cells, because of the solver's
  four lanes and the indexer (`runs/first_synthesis.rst`). Four lanes are
  needed for the solve cycle goal, so `LANES` stays at 4 and the planned size
  is corrected. A whole sign-off run of one level of this size may not fit
  the machine's memory; the plan's remedy is to harden the pose solver as a
  partition.
* The stereo unit pairs at most 16 accepted blobs of each camera at a time,
  so 64 targets closing on one line give only 16 targets
  (`doc/units/stereo.rst`).
* Open items of sign-off stand in `signoff/pending`.

## Use

The tools that the project needs are the sign-off command `signoff`, the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 kit, Verilator, Python
3, and the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the step that each one
runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, the top-level bench and mutants under sign-off, synthesis and placement at full size, the floorplan check, the early sign-off check and the equivalence of the placed netlist |
| `make cases` | Rebuilds the bench cases from the model |
| `make bench-verilator` | Runs the twelve bench runs |
| `make synth floorplan place` | The flow, stage by stage, into `build/flow/` |
| `make picture` | The placed layout picture |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.
