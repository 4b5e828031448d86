# Eider-RTT

Eider-RTT is the retroreflective target tracker of a handheld 3D scanner
SoC. It takes two camera feeds of up to 4,000 x 3,000 pixels at 60 frames/s,
finds the bright blobs, pairs and triangulates them into 3D targets, matches
them against a loaded map of up to 1,024 targets through a hash of
distance-invariant triplets, and solves the scanner pose for every frame with
16 Gauss-Newton iterations. It is one flat block, `eider_rtt`, on ASAP7 at
1.1 GHz, with 24 SRAM macros.

![Routed layout](runs/routed.png)

The layout above is the routed database of release 1.3, which `make
signoff` rebuilt from commit cf6ebaa in the run "release 1.3" in
`runs/runs.rst`. `runs/units.png` shows its placement with each register
colored by its unit (key in `doc/floorplan.rst`). The sign-off command
passes on release 1.3 with the release bars, in both modes, and every check
of the project's own passes (`runs/area_recovery.rst`).

Release 1.3 recovers area. Its outline is sized from the synthesis at the
specification's 62% starting utilization with no allowance, so the die is
319.68 x 159.84 um (51,098 um2), 7.6% smaller than that of release 1.2. The
scan chains are stitched after the clock tree, one clock leaf net at a time,
which takes the hold cells on scan inputs from 8,422 to 103, and the flow
adds 9,158 cells to the synthesized ones where it added 20,463. The function
at the pins, the RTL (commit 29309a9, `LANES` = 1), the bench and the model
are those of release 1.2.

## Targets and results

Figures come from the run "release 1.3" (`runs/area_recovery.rst`) on the
layout of commit cf6ebaa unless the last column says otherwise. The SRAMs
have a typical timing view only, so every timing and power figure that
touches them is an estimate.

| Target | Goal | Measured | Where |
|---|---|---|---|
| `clk_core` setup at SS, `func` | 909 ps, slack >= 0 | +38.2 ps by sign-off, +32.9 ps in the flow's routed check | `runs/area_recovery.rst` |
| Hold at SS and FF, both modes | slack >= 0 | +5.1 ps at FF (+27.5 ps at SS) by sign-off in both modes, +8.0 ps in the flow's routed check | `runs/area_recovery.rst` |
| Port budgets | the specification's input and output budgets, both modes | met: worst output setup +117.6 ps at SS (`ld_ready`), worst output hold +36.0 ps at FF (`res_tdata[59]`) by sign-off | `runs/area_recovery.rst` |
| Pin registers | next to their pins | every register of the `res_`, `ld_` and pixel ports within 2.67 um of its pin, against a derived bound of 2.94 um; clock to `res_tdata[0]` 390 ps at SS (386 ps in release 1.2) | `doc/floorplan.rst`, `doc/views.rst` |
| Pins | south edge in the interface document's order, one pitch, M5; configuration, clock, reset and scan on the west | held by the floorplan check (288 south pins at 1.008 um) | `doc/floorplan.rst` |
| Reset with unknown start | every control output known after reset | 31 outputs known on all 7,400 edges, and every macro's `ce_in` and `clk` known and low from the fourth edge in reset, on the RTL, the synthesized and the routed netlist | `runs/area_recovery.rst` |
| Hold margin at macro inputs and macro gate enables | 10 ps above the check at FF | at least 20.7 ps in the routed check | `doc/budgets.rst`, `runs/area_recovery.rst` |
| Router DRC | none | 0 markers | `runs/area_recovery.rst` |
| Global route before detailed routing | no overflow | missed: 1 track over the adjusted capacity on one edge, at the left moments table's inner corner, where the router reports free tracks | `runs/area_recovery.rst` |
| Scan | 16 chains, one domain each, stitched by clock leaf net | 16 chains (14 of 1,377 to 1,419 flops in `clk_core`, 296 in `clk_cfg`, 868 in `clk_isp`), 863 links between leaf nets against 879 leaf nets, held by the chain check on the final database and shifted in simulation | `runs/area_recovery.rst`, `doc/floorplan.rst` |
| Sustained pixel feed | 0 stall beats | 0 | bench run `workload` |
| Solve cycles, any complete frame after 50 us of blanking | at most 37,616 at one lane | 36,549 at most (512 targets), as in release 1.2 | bench runs `workload`, `burst` |
| Probe latency | 4 cycles from key to hit vector | 4, asserted in the RTL | `doc/rebank.rst` |
| Probe read-path slack | >= 0 | +288.0 ps on the read cycle, +159.1 ps on address and enable, +178.4 ps into the hash gate enables, +127.9 ps into the map gate enables (estimates) | `doc/rebank.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (survivors 11, 28 and 110) | `runs/area_recovery.rst` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.1% of branches | `runs/area_recovery.rst` |
| Bench run time | all runs under 40 s | 31.6 s for the twelve runs on the RTL in the release run | `runs/area_recovery.rst` |
| Outline | 2:1, long edge south, 62% start; die at most 51,098 um2 | die 319.68 x 159.84 um (51,098 um2), core 315.36 x 155.52 um (49,045 um2); the netlist and macros fill 60.93% of the core at the floorplan | `doc/floorplan.rst` |
| Utilization after placement | reported | 61.7% | `runs/area_recovery.rst` |
| SLVT share | at most 25% of cells | 1.3% after placement (floorplan check), 12.2% after routing (13,619 of 111,329 cells) | `runs/area_recovery.rst` |
| Clock skew inside a unit | at most 60 ps, macros included | at most 57.0 ps (`u_index`) | `runs/area_recovery.rst` |
| Signal layers | M1 to M7, M8 and M9 power only | held by the floorplan check and sign-off's routing check | `checks/floorplan.tcl` |
| Macros | 24, none of `fakeram_256x64` | 24, each behind its own `ICGx4` clock gate | `doc/rebank.rst` |
| Size | about 85,000 placed cells, corrected to the one-lane count | 104,184 synthesized, 111,329 routed (121,809 in release 1.2) | `doc/budgets.rst` |
| Static IR drop | 2% per rail | VDD 0.53%, VSS 0.70% (estimate; 1.02% and 0.84% in release 1.2) | `runs/area_recovery.rst` |
| Power | the project's goal of 61 mW on the `workload` activity | 57.2 mW, 43.0 mW of it in the SRAMs (estimate) | `runs/area_recovery.rst`, `doc/budgets.rst` |

## Release 1.4

Release 1.4 is commit 889225e. It adds 71 spare cell groups (2,304 cells,
272.5 um2, 174 of them scan flops), one in every tile of about 24 x 24 um
that holds registers, for metal-only changes, with the outline, pins,
netlist and function of release 1.3 (`runs/spare_cells.rst`,
`doc/floorplan.rst`, Spare cells). `make signoff` on a clean clone of it
rebuilt the layout and ran the sign-off command with `--record`: SIGNOFF
PASS, 28 passed, nothing pending, and every project step passed (setup
+62.4 ps at SS, hold +5.8 ps at FF, power 57.6 mW and IR drop 0.52%,
estimates; no global route overflow; 0 DRC). The `--release` run has not
been made on it yet, so release 1.4 is not yet signed off with the release
bars. The targets table below still gives the release 1.3 figures. To
rebuild release 1.3, check out commit cf6ebaa as described below.

## Release 1.3

Release 1.3 is commit cf6ebaa. It holds the 576-row outline, the macro
placement derived for it, the floorplan check on the starting utilization,
the scan stitch by clock leaf net after the clock tree with the chain check
on the final database, the placement, hold, global route and clock gate
changes of `runs/area_recovery.rst`, and the cell class table. `make
signoff` on a clean checkout of it rebuilt the layout and ran the sign-off
command with `--record` (SIGNOFF PASS, 28 passed, nothing pending), which
wrote `runs/signoff.csv`, and then every project check, all of which
passed. The sign-off command then ran with `--release` on that build and
passed against that record (SIGNOFF PASS, 29 passed, record 17 of 17 equal, goals 4 of 4). The record and the documents
follow in later commits, which change no flow input.

Signed off: timing in `func` and `scan_shift` at SS and FF, DRC, LVS with
the SRAMs as black boxes, equivalence, IR drop, power with the project's
goal, crossings, the bench, gate-level simulation, mutants, coverage and the
locked goals, the outline goal of 51,098 um2 among them, with
`signoff/pending` empty.

To rebuild an earlier release, clone the repository into a clean folder,
check out its commit and run `make signoff` there, which rebuilds its layout
and runs its sign-off with `--record` against its own record. Add
`SIGNOFF_RELEASE=1` for its release bars.

* Release 1.2, commit 36a8a21 (`runs/power_recovery.rst`).
* Release 1.1, commit bbfb288 (`runs/early_start.rst`).
* Release 1.0, commit b76a6ac (`runs/release_1_0.rst`). Its one open goal,
  `burst_solve_cycles`, is closed by release 1.1.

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
  under the sign-off tool, with the mutant and coverage checks passing.
* Synthesis, floorplan, pin registers, power grid, scan stitching, clock
  trees with the gated macros, routing and GDS at full size, and the whole
  sign-off in `func` and `scan_shift` with the release bars
  (`runs/area_recovery.rst`).
* Releases 1.0, 1.1, 1.2 and 1.3, with their hand-off views.

Open (none of them in `signoff/pending`, which is empty):

* The global route of the release layout ends 1 track over the router's
  adjusted capacity on one edge at the left moments table's inner corner,
  where the router reports free tracks, so detailed routing did not start
  from a route without overflow. Detailed routing left no DRC marker
  (`runs/area_recovery.rst`).
* The hold cells at the macros rose from 628 to 997, and those at the pin
  registers of input ports, the overshoot of the hold repair and the skew
  between clock gate branches were not taken on in this release
  (`doc/budgets.rst`, Area).

* The stereo unit pairs at most 16 accepted blobs of each camera at a time,
  so 64 targets closing on one line give only 16 targets
  (`doc/units/stereo.rst`).
* While the list is held at one lane, up to about nine line times of a
  full-size frame without blanking, the next frame's targets beyond the
  stereo output queue are dropped, counted and flagged, and the solve-cycle
  goal does not apply to that frame; 50 us of frame blanking removes both
  (`doc/specification.rst`, Held list).
* The bench does not run a frame cut while a list is held, and the worst
  hold of the list (64 targets pairing on the last line of a 512-target
  frame) is not reached (`doc/verification.rst`, Limits).
* Three mutants survive (11, 28 and 110) and no test catches them. Mutant
  11 only holds the enable of a clock gate at 1 and is listed as a change
  of power alone; 28 and 110 are argued, not proved, to change nothing at
  the pins (`doc/verification.rst`, Mutants).
* The 2,952 registers on the free clock draw 3.9 mW of the 7.1 mW of the
  registers. They were not examined one by one for cycles whose data is
  idle, and no register gate was added in releases 1.2 and 1.3
  (`runs/power_recovery.rst`).
* No hand-off view was checked in a chip-level design. The views of
  release 1.3 were only read back alone: the plain SDC files on the block's
  database, with the same worst slack as when written, and the LEF and both
  models in a layout session (`doc/views.rst`).
* Git tags for the releases are not kept in the repository; the README
  names their commits.

## Use

The tools that the project needs are the sign-off command `signoff`, the
OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 kit, Verilator, Python
3, and the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the step that each one
runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: unit benches, the top-level bench, mutants and coverage under sign-off, the floorplan check and the early sign-off check on the placed layout, the flow at full size through detailed routing to GDS, the spare cell, chain and routed checks on the final database, and the equivalence of the routed netlist |
| `make cases` | Rebuilds the bench cases from the model |
| `make power-groups` | Shares out the power of a sign-off run by group and gives each macro's access duty (`doc/budgets.rst`, Power) |
| `make bench-verilator` | Runs the twelve bench runs |
| `make synth floorplan place cts route finish` | The flow, stage by stage, into `build/flow/` |
| `make picture route-picture unit-picture` | The placed and routed layout pictures, and the placement colored by unit |
| `make lanes-table` | Synthesizes the pose solver alone at one to four lanes |
| `make check-floorplan` | Holds the floorplan database to the 62% starting utilization, spare cells included, and the placed design to the floorplan, scan and spare cell targets |
| `make check-spares` | Holds the final DEF to the spare cell rules against the floorplan |
| `make check-chains` | Traces the scan chains of the final database and holds them to the chain rules |
| `make cell-classes` | Sorts the routed cells into classes with their areas (`doc/budgets.rst`, Area) |
| `make congestion-map` | Draws the demand of the global route against the track capacity (`runs/congestion.png`) |
| `make check-routed` | Holds the routed layout to its constraints, macro placement, supplies, routing, router DRC and slack at SS and FF |
| `make handoff` | Writes the views for chip integration (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC by mode) into `build/handoff/`, as `doc/views.rst` describes |
| `make signoff` | Rebuilds the layout to GDS, runs the sign-off command with `--record` and every project check, and prints a summary of the steps; with `SIGNOFF_RELEASE=1` the sign-off command runs with `--release` instead, against the committed record |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.
