# Eider-RTT

Eider-RTT is the retroreflective target tracker of a handheld 3D scanner
SoC. It takes two camera feeds of up to 4,000 x 3,000 pixels at 60 frames/s,
finds the bright blobs, pairs and triangulates them into 3D targets, matches
them against a loaded map of up to 1,024 targets through a hash of
distance-invariant triplets, and solves the scanner pose for every frame with
16 Gauss-Newton iterations. It is one flat block, `eider_rtt`, on ASAP7 at
1.1 GHz, with 24 SRAM macros.

![Routed layout](runs/routed.png)

The layout above is the routed database of release 1.0, which `make
signoff` rebuilt from commit b76a6ac (RTL 487b98d, one solver lane) in the
run "release 1.0" in `runs/runs.rst`. `runs/units.png` shows its placement
with each register colored by its unit. The sign-off command passes on it
in both modes, and every check of the project's own passes
(`runs/release_1_0.rst`). One goal of the specification stays open in
`signoff/pending`: in release 1.0 a frame whose last targets close halfway
down counts more solve cycles from its last target than the goal allows,
because its solve waits for the lines after that target. Release 1.1 starts
each frame's solve as soon as its targets are in the list, without that
wait.

RTL freeze is declared again at commit 487b98d, which sets the sizing
parameter `LANES` to 1 and throttles pass 1 to the lane
(`runs/lanes.rst`). The RTL has not changed since.

## Targets and results

Figures come from the runs named in the last column, all on the layout of
release 1.0 (commit b76a6ac) unless the column says otherwise. Bench runs
are those of that sign-off run. The SRAMs have a typical timing view only,
so every timing and power figure that touches them is an estimate.

| Target | Goal | Measured | Where |
|---|---|---|---|
| `clk_core` setup at SS, `func` | 909 ps, slack >= 0 | +22.1 ps by sign-off, +16.9 ps in the flow's routed check | `runs/release_1_0.rst` |
| Hold at SS and FF, both modes | slack >= 0 | +2.6 ps at FF by sign-off, +2.8 ps in the flow's routed check | `runs/release_1_0.rst` |
| Router DRC | none | 0 markers; global route 22 tracks over on 22 edges, all with free tracks | `runs/release_1_0.rst`, `runs/one_lane_flow.rst` |
| Scan | 16 chains, one domain each | 16 chains (14 of 1,377 flops in `clk_core`, 296 in `clk_cfg`, 868 in `clk_isp`), shifted in simulation | `runs/release_1_0.rst`, `doc/floorplan.rst` |
| Sustained pixel feed | 0 stall beats | 0 | bench run `workload` |
| Solve cycles, 512 matched targets | at most 37,616 at one lane | 36,514 | bench run `burst` |
| Solve cycles, any complete frame | at most 37,616 | 41,860 for 64 blobs a camera on lines 10 to 14 of 32 (about 4,500 from the frame end), missed | bench run `burst`, `signoff/pending` |
| Probe latency | 4 cycles from key to hit vector | 4, asserted in the RTL | `doc/rebank.rst` |
| Probe read-path slack | >= 0 | +336.2 ps on the read cycle into the hit vector, +134.1 ps on address and enable (estimate) | `runs/release_1_0.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `runs/release_1_0.rst` |
| Coverage | 90% of lines and branches | 98.4% of lines, 96.8% of branches | `runs/release_1_0.rst` |
| Outline | 2:1, long edge south, 62% start | die 332.64 x 166.32 um (55,325 um2), core 328.32 x 162.0 um (53,188 um2) | `doc/floorplan.rst` |
| Utilization after placement | start at 62% | 56.7% | `runs/one_lane_flow.rst` |
| SLVT share | at most 25% of cells | 7.0% after placement, 3.7% after the tree, 6.4% after routing | `runs/one_lane_flow.rst` (lane flow 3, the same DEF) |
| Clock skew inside a unit | at most 60 ps | at most 37.7 ps (`u_index`) | `runs/release_1_0.rst` |
| Signal layers | M1 to M7, M8 and M9 power only | held by the floorplan check and sign-off's routing check | `checks/floorplan.tcl` |
| Macros | 24, none of `fakeram_256x64` | 24 | `doc/rebank.rst` |
| Size | about 85,000 placed cells, corrected to the one-lane count | 102,716 synthesized, 120,107 routed | `runs/lanes.rst`, `doc/budgets.rst` |
| Static IR drop | 2% per rail | VDD 1.08%, VSS 1.50% (estimate) | `runs/release_1_0.rst` |
| Power | none stated | 120.7 mW, 110.2 mW of it in the SRAMs, on the `workload` activity (estimate) | `runs/release_1_0.rst` |

## Release 1.0

Release 1.0 is commit b76a6ac, tagged `v1.0`. It contains the RTL at
`LANES` = 1, the reference model and its bench cases, the unit benches and
the top-level bench, the constraints of both modes, the layout flow with
its hooks, the sign-off configuration, the hand-off target and the
documents. `make signoff` on a clean checkout of it gave SIGNOFF PASS (28
passed) and passed every project check, and rebuilt the layout of the third
sign-off byte for byte in its DEF (`runs/release_1_0.rst`). `make handoff`
then wrote the views that `doc/views.rst` describes.

Signed off: timing in `func` and `scan_shift` at SS and FF, DRC, LVS with
the SRAMs as black boxes, equivalence, IR drop, power, crossings, the bench,
gate-level simulation, mutants, coverage and the locked goals. The sign-off
command was not run with `--release`, because `signoff/pending` lists
`burst_solve_cycles`, so release 1.0 is not signed off for that goal. It
stays open, with the known limits below.

## Status

Closed:

* The specification (`doc/specification.rst`), the interface document
  (`doc/interface.rst`), the review table (`doc/design_review.rst`), the
  verification plan (`doc/verification.rst`), the rebank note
  (`doc/rebank.rst`), the integration notes (`doc/integration.rst`) and the
  hand-off views (`doc/views.rst`).
* The bit-accurate reference model (`model/`), which writes the bench cases
  under `tests/cases/bench/` (`make cases`).
* The full RTL at `LANES` = 1, with a unit bench for each unit.
* The top-level bench: twelve runs that pass on the RTL and the netlists
  under the sign-off tool, with the mutant and coverage checks passing. One
  mutant (109) survives, argued in `doc/verification.rst` to be unobservable
  at the pins.
* Synthesis, floorplan, power grid, scan stitching, clock trees, routing
  and GDS at full size, and the whole sign-off in `func` and `scan_shift`
  (`runs/release_1_0.rst`).
* Release 1.0 at commit b76a6ac, with its hand-off views.

Open:

* In release 1.0 a complete frame whose 64 blobs a camera lie on lines 10
  to 14 of 32 counts 41,860 solve cycles at one lane, above the 37,616 goal,
  because pass 1 waits for the 17 lines that follow its last target. Release
  1.1 starts the frame's solve once every target that has arrived is in the
  list, cancels it when a later target arrives and commits it at the frame
  end, so the count no longer holds those lines. The count runs from the
  last target's stamp at the stereo unit's output queue, and the goal applies
  to complete frames that start at least 50 us after the previous frame's
  last line (the specification, Solve cycles). The count of that frame in
  release 1.1 is given by the release run, and `signoff/pending` keeps the
  goal open until then.
* The stereo unit pairs at most 16 accepted blobs of each camera at a time,
  so 64 targets closing on one line give only 16 targets
  (`doc/units/stereo.rst`).
* While the list is held at one lane, up to about nine line times of a
  full-size frame without blanking, the next frame's targets beyond the
  stereo output queue are dropped, counted and flagged; 50 us of frame
  blanking removes the drops (`doc/specification.rst`, Held list).

## Use

The tools that the project needs are the sign-off command `signoff`, the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 kit, Verilator, Python
3, and the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the step that each one
runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, the top-level bench, mutants and coverage under sign-off, the floorplan check and the early sign-off check on the placed layout, the flow at full size through detailed routing to GDS, the routed check and the equivalence of the routed netlist |
| `make cases` | Rebuilds the bench cases from the model |
| `make bench-verilator` | Runs the twelve bench runs |
| `make synth floorplan place cts route finish` | The flow, stage by stage, into `build/flow/` |
| `make picture route-picture unit-picture` | The placed and routed layout pictures, and the placement colored by unit |
| `make lanes-table` | Synthesizes the pose solver alone at one to four lanes |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-routed` | Holds the routed layout to its constraints, macro placement, supplies, routing, router DRC and slack at SS and FF |
| `make handoff` | Writes the views for chip integration (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode) into `build/handoff/`, as `doc/views.rst` describes |
| `make signoff` | Rebuilds the layout to GDS, runs the sign-off command with `--record` and every project check, and prints a summary of the steps |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.
