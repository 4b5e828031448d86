# Eider-RTT

Eider-RTT is the retroreflective target tracker of a handheld 3D scanner
SoC. It takes two camera feeds of up to 4,000 x 3,000 pixels at 60 frames/s,
finds the bright blobs, pairs and triangulates them into 3D targets, matches
them against a loaded map of up to 1,024 targets through a hash of
distance-invariant triplets, and solves the scanner pose for every frame with
16 Gauss-Newton iterations. It is one flat block, `eider_rtt`, on ASAP7 at
1.1 GHz, with 24 SRAM macros.

![Routed layout](runs/routed.png)

The layout above is the routed database that `make signoff` rebuilt for the
run "second sign-off" in `runs/runs.rst`, at commit 81739ef of the RTL. The
sign-off command passes on it in both modes (`runs/second_signoff.rst`).
The block is not signed off as a whole: two targets of the project's own
checks are missed, and they stand in `signoff/pending` and below.

RTL freeze is declared at commit 81739ef. The RTL has not changed since,
and a later change needs a reason from a report, a review or a failing
test.

## Targets and results

Figures come from the runs named in the last column. The SRAMs have a
typical timing view only, so every timing figure that touches them is an
estimate.

| Target | Goal | Measured | Where |
|---|---|---|---|
| `clk_core` setup at SS, `func` | 909 ps, slack >= 0 | +20.2 ps by sign-off, +14.8 ps in the flow's routed check | `runs/second_signoff.rst` |
| Hold at SS and FF, both modes | slack >= 0 | +0.4 ps at FF by sign-off, +2.5 ps in the flow's routed check | `runs/second_signoff.rst` |
| Router DRC | none | 0 markers; global route 9 tracks over on 9 edges, all with free tracks | `runs/second_signoff.rst`, `runs/power_grid.rst` |
| Scan | 16 chains, one domain each | 16 chains (14 `clk_core`, 1 `clk_cfg`, 1 `clk_isp`), 22,831 flops, shifted in simulation | `doc/checks.rst` |
| Sustained pixel feed | 0 stall beats | 0 | bench run `workload` |
| Solve cycles, 512 targets | at most 14,000 | 12,703 | bench run `workload` |
| Probe latency | 4 cycles from key to hit vector | 4, asserted in the RTL | `doc/units/indexer.rst` |
| Probe read-path slack | >= 0 | +289.3 ps on the routed layout (estimate) | `runs/second_signoff.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `runs/second_signoff.rst` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.0% of branches | `runs/second_signoff.rst` |
| Outline | 2:1, long edge south, 62% start | die 349.92 x 174.96 um (61,222 um2), core 345.6 x 170.64 um (58,973 um2) | `doc/floorplan.rst` |
| Utilization after placement | start at 62% | 57.6% | `runs/second_signoff.rst` |
| SLVT share | at most 25% of cells | 8.0% after placement, 4.3% after routing | `runs/second_signoff.rst`, `runs/power_grid.rst` |
| Clock skew inside a unit | at most 60 ps | 86.9 ps inside `u_index`, missed; at most 58.2 ps in every other unit | `runs/second_signoff.rst` |
| Signal layers | M1 to M7, M8 and M9 power only | held by the floorplan check and sign-off's routing check | `checks/floorplan.tcl` |
| Macros | 24, none of `fakeram_256x64` | 24 | `doc/memories.rst` |
| Size | about 85,000 placed cells | 128,024 synthesized, 148,223 routed, missed | `runs/first_synthesis.rst`, `runs/second_signoff.rst` |
| Static IR drop | 2% per rail | VDD 1.53%, VSS 1.52% (estimate) | `runs/second_signoff.rst`, `runs/power_grid.rst` |

## Status

Closed:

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
* Synthesis, floorplan, power grid, scan stitching, clock trees, routing
  and GDS at full size. The whole sign-off passes on this layout in `func`
  and `scan_shift` (`runs/second_signoff.rst`).

Open:

* The clock skew inside `u_index` is 86.9 ps against 60 ps. The hash
  macros are clocked early, because the tree step balances the SRAM clocks
  on placement estimates that put their long clock wires 23 to 67 ps later
  than extraction does (`doc/floorplan.rst`).
* The block is 50% above the planned 85,000 cells, because of the solver's
  four lanes and the indexer (`runs/first_synthesis.rst`). Four lanes are
  needed for the solve cycle goal, so `LANES` stays at 4 and the planned size
  is corrected.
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
| `make ci` | The test command: unit benches, the top-level bench and mutants under sign-off, the floorplan check and the early sign-off check on the placed layout, the flow at full size through detailed routing to GDS, the routed check and the equivalence of the routed netlist |
| `make cases` | Rebuilds the bench cases from the model |
| `make bench-verilator` | Runs the twelve bench runs |
| `make synth floorplan place cts route finish` | The flow, stage by stage, into `build/flow/` |
| `make picture route-picture` | The placed and routed layout pictures |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-routed` | Holds the routed layout to its constraints, macro placement, supplies, routing, router DRC and slack at SS and FF |
| `make handoff` | Writes the views for chip integration (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode) into `build/handoff/`, as `doc/views.rst` describes |
| `make signoff` | Rebuilds the layout to GDS, runs the sign-off command with `--record` and every project check, and prints a summary of the steps |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.
