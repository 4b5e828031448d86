# Eider-RTT

Eider-RTT is the retroreflective target tracker of a handheld 3D scanner
SoC. It takes two camera feeds of up to 4,000 x 3,000 pixels at 60 frames/s,
finds the bright blobs, pairs and triangulates them into 3D targets, matches
them against a loaded map of up to 1,024 targets through a hash of
distance-invariant triplets, and solves the scanner pose for every frame with
16 Gauss-Newton iterations. It is one flat block, `eider_rtt`, on ASAP7 at
1.1 GHz, with 24 SRAM macros.

![Routed layout](runs/routed.png)

The layout above is the routed database of release 1.1, which `make
signoff SIGNOFF_RELEASE=1` rebuilt from commit bbfb288 in the run "release
1.1" in `runs/runs.rst`. `runs/units.png` shows its placement with each
register colored by its unit (key in `doc/floorplan.rst`). The sign-off
command passes on it with the release bars, in both modes, and every check
of the project's own passes (`runs/early_start.rst`).

Release 1.1 starts each frame's solve as soon as its targets are in the
list, cancels it when a later target arrives and commits it at the frame
end, so a frame whose targets close halfway down no longer waits for the
lines below them. RTL freeze is declared again at commit 5b48ad2, the RTL of
release 1.1, with the sizing parameter `LANES` at 1. The RTL has not
changed since.

## Targets and results

Figures come from the run "release 1.1" (`runs/early_start.rst`) on the
layout of commit bbfb288 unless the last column says otherwise. The SRAMs
have a typical timing view only, so every timing and power figure that
touches them is an estimate.

| Target | Goal | Measured | Where |
|---|---|---|---|
| `clk_core` setup at SS, `func` | 909 ps, slack >= 0 | +23.2 ps by sign-off, +13.8 ps in the flow's routed check | `runs/early_start.rst` |
| Hold at SS and FF, both modes | slack >= 0 | +9.6 ps at FF (+30.0 ps at SS) by sign-off, +9.7 ps in the flow's routed check | `runs/early_start.rst` |
| Port budgets | the specification's input and output budgets, both modes | met: worst output setup +101.0 ps at SS (`res_tvalid`), worst output hold +50.1 ps at FF (`res_tdata[122]`) by sign-off | `runs/early_start.rst` |
| Pins | south edge in the interface document's order, one pitch, M5; configuration, clock, reset and scan on the west | held by the floorplan check (288 south pins at 1.008 um) | `runs/early_start.rst`, `doc/floorplan.rst` |
| Reset with unknown start | every control output known after reset | 31 outputs known on all 7,400 edges, on the RTL, the synthesized and the routed netlist | `runs/early_start.rst` |
| Hold margin at macro inputs | 10 ps above the SRAM's check at FF | at least 13.8 ps (`u_lab_l.u_moments.u_table.u_macro/wd_in[38]`) in the routed check | `doc/budgets.rst`, `runs/early_start.rst` |
| Router DRC | none | 0 markers; global route 11 tracks over on 11 edges, none short of tracks | `runs/early_start.rst` |
| Scan | 16 chains, one domain each | 16 chains (14 of 1,401 or 1,402 flops in `clk_core`, 296 in `clk_cfg`, 868 in `clk_isp`), shifted in simulation | `runs/early_start.rst`, `doc/floorplan.rst` |
| Sustained pixel feed | 0 stall beats | 0 | bench run `workload` |
| Solve cycles, any complete frame after 50 us of blanking | at most 37,616 at one lane | 36,549 at most (512 targets); 4,546 for 64 blobs a camera on lines 10 to 14 of 32, which counted 41,860 in release 1.0 | bench runs `workload`, `burst` |
| Probe latency | 4 cycles from key to hit vector | 4, asserted in the RTL | `doc/rebank.rst` |
| Probe read-path slack | >= 0 | +329.7 ps on the read cycle into the hit vector, +210.6 ps on address and enable (estimate) | `runs/early_start.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (survivors 11, 28 and 110) | `runs/early_start.rst` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.1% of branches | `runs/early_start.rst` |
| Bench run time | all runs under 40 s | 15.0 s in the release run's bench check; 23 to 25 s with `make bench-verilator` on the machine of the first build | `runs/early_start.rst`, `doc/verification.rst` |
| Outline | 2:1, long edge south, 62% start | die 332.64 x 166.32 um (55,325 um2), core 328.32 x 162.0 um (53,188 um2) | `doc/floorplan.rst` |
| Utilization after placement | start at 62% | 57.0% | `runs/early_start.rst` |
| SLVT share | at most 25% of cells | 9.9% after placement (floorplan check), 5.1% after routing (6,227 of 121,736 cells) | `runs/early_start.rst` |
| Clock skew inside a unit | at most 60 ps | at most 47.3 ps (`u_index`) | `runs/early_start.rst` |
| Signal layers | M1 to M7, M8 and M9 power only | held by the floorplan check and sign-off's routing check | `checks/floorplan.tcl` |
| Macros | 24, none of `fakeram_256x64` | 24 | `doc/rebank.rst` |
| Size | about 85,000 placed cells, corrected to the one-lane count | 103,422 synthesized, 121,736 routed | `runs/early_start.rst`, `doc/budgets.rst` |
| Static IR drop | 2% per rail | VDD 1.24%, VSS 1.51% (estimate) | `runs/early_start.rst` |
| Power | none stated | 124.7 mW, 110.3 mW of it in the SRAMs, on the `workload` activity (estimate) | `runs/early_start.rst` |

## Release 1.1

Release 1.1 is commit bbfb288. It holds the early solve start in the RTL
(commit 5b48ad2), the model and the bench, the hold margin at the macro
inputs in the flow and the routed check, and the documents that describe
both. `make signoff SIGNOFF_RELEASE=1` on a clean checkout of it rebuilt
the layout and ran the sign-off command with `--release` (SIGNOFF PASS, 29
passed, nothing pending), which also compares its figures with
`runs/signoff.csv`, and then every project check, all of which passed
(`runs/early_start.rst`). That record was written by the sign-off command
with `--record` on the layout that `make signoff` built from commit 0840879,
which differs from the release only in the Makefile's sign-off flags, the
pictures, the record and documents; all 17 recorded figures came out
equal. `make handoff` then wrote the views that `doc/views.rst` describes.

Signed off: timing in `func` and `scan_shift` at SS and FF, DRC, LVS with
the SRAMs as black boxes, equivalence, IR drop, power, crossings, the bench,
gate-level simulation, mutants, coverage and the locked goals, with
`signoff/pending` empty.

Release 1.0 stays at commit b76a6ac. To rebuild it, clone the repository
into a clean folder, run `git checkout b76a6ac` and then `make signoff`,
which rebuilds its layout and runs its sign-off with `--record`
(`runs/release_1_0.rst`). Its one open goal, `burst_solve_cycles`, is
closed by release 1.1.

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
  Three mutants survive, argued in `doc/verification.rst` to change
  nothing at the pins.
* Synthesis, floorplan, power grid, scan stitching, clock trees, routing
  and GDS at full size, and the whole sign-off in `func` and `scan_shift`
  with the release bars (`runs/early_start.rst`).
* Releases 1.0 and 1.1, with their hand-off views.

Open (none of them in `signoff/pending`, which is empty):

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
* Three mutants survive (11, 28 and 110) and no test catches them; each is
  argued, not proved, to change nothing at the pins
  (`doc/verification.rst`, Mutants).
* The clock-to-output arcs to the `res_` ports are about 115 ps longer at
  SS than in release 1.0, because the placer put the result sender's pin
  registers 20 to 36 um further from the south pins. The port budgets pass
  (+139.5 ps on `res_tdata[0]`), and no placement constraint holds those
  registers at the pins (`doc/views.rst`, Timing models).
* No hand-off view was checked in a chip-level design. The views of
  release 1.1 were only read back alone: the plain SDC files on the block's
  database, with the same worst slack as when written, and the LEF and both
  models in a layout session (`doc/views.rst`).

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
| `make signoff` | Rebuilds the layout to GDS, runs the sign-off command with `--record` and every project check, and prints a summary of the steps; with `SIGNOFF_RELEASE=1` the sign-off command runs with `--release` instead, against the committed record |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.
