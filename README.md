# Eider-RTT

Eider-RTT is the retroreflective target tracker of a handheld 3D scanner
SoC. It takes two camera feeds of up to 4,000 x 3,000 pixels at 60 frames/s,
finds the bright blobs, pairs and triangulates them into 3D targets, matches
them against a loaded map of up to 1,024 targets through a hash of
distance-invariant triplets, and solves the scanner pose for every frame with
16 Gauss-Newton iterations. It is one flat block, `eider_rtt`, on ASAP7 at
1.1 GHz, with 24 SRAM macros.

![Routed layout](runs/routed.png)

The layout above is the routed database of release 1.4. Release 1.5, the
current release, is a metal-only change on it that adds the pose flags of
the last committed frame to `LAST_COUNTS` bits 26 and 27; `runs/eco_1.png`
shows its 28 rerouted nets between the status and configuration units
(`doc/eco.rst`). `runs/units.png` shows the placement with each register
colored by its unit (key in `doc/floorplan.rst`).

Release 1.4 adds 71 spare cell groups (2,304 cells, 272.5 um2, 174 of them
scan flops), one in every tile of about 24 x 24 um that holds registers, so
that a small late change can be made in metal alone. Its outline, pins,
synthesized netlist, function, bench and model are those of release 1.3
(`doc/floorplan.rst`, Spare cells).

## Targets and results

Figures come from the run "release 1.5" (`runs/eco_1.rst`), the sign-off
of the configuration `eider_rtt_eco1` on the layout of release 1.5, unless
the last column says otherwise. Figures of the flow's own checks and of the
project's checks were measured on release 1.4's layout (run "release 1.4",
`runs/spare_cells.rst`) where the change cannot move them. The SRAMs have a
typical timing view only, so every timing and power figure that touches
them is an estimate.

| Target | Goal | Measured | Where |
|---|---|---|---|
| `clk_core` setup at SS, `func` | 909 ps, slack >= 0 | +62.4 ps by sign-off, +47.4 ps in the flow's routed check | `runs/eco_1.rst` |
| Hold at SS and FF, both modes | slack >= 0 | +5.8 ps at FF (+27.5 ps at SS) by sign-off in both modes, +9.9 ps in the flow's routed check | `runs/eco_1.rst`, `doc/budgets.rst` |
| New paths of the change | slack >= 0 at SS and FF | at least +308.5 ps setup at SS and +17.9 ps hold at FF in the flow's routed check | `doc/eco.rst` |
| Metal-only change | no cell added, removed, moved or resized; no net rerouted beyond those that the gate list touches; ports, pins, outline, clock tree and base layers kept | 0 cells added, removed, moved or resized, 28 of 28 nets rerouted; M1 to M6 and V1 to V5 change, V0, M7 and every layer above held | `doc/eco.rst` |
| Port budgets | the specification's input and output budgets, both modes | met: worst output setup +133.7 ps at SS (`res_tvalid`), worst output hold +35.8 ps at FF (`res_tdata[71]`) by sign-off | `runs/eco_1.rst` |
| Pin registers | next to their pins | every register of the `res_`, `ld_` and pixel ports within 2.66 um of its pin, against a derived bound of 2.94 um (release 1.4) | `doc/floorplan.rst` |
| Pins | south edge in the interface document's order, one pitch, M5; configuration, clock, reset and scan on the west | held by the floorplan check (288 south pins at 1.008 um), and unchanged by the change | `doc/floorplan.rst` |
| Reset with unknown start | every control output known after reset | 31 outputs known after reset, and every macro's `ce_in` and `clk` known and low from the fourth edge in reset, on the patched RTL, its synthesized netlist and the changed layout | `runs/eco_1.rst` |
| Hold margin at macro inputs and macro gate enables | 10 ps above the check at FF | at least 19.8 ps in the routed check | `doc/budgets.rst` |
| Router DRC | none | 0 markers on the whole changed layout | `runs/eco_1.rst` |
| Global route before detailed routing | no overflow | none, on the release 1.4 routes and on the change's | `runs/spare_cells.rst`, `runs/eco_1.rst` |
| Scan | 16 chains, one domain each, stitched by clock leaf net | 16 chains (14 of 1,388 to 1,429 flops in `clk_core`, 312 in `clk_cfg`, 884 in `clk_isp`, spare flops included), held by the chain check and shifted in simulation on the changed layout | `runs/eco_1.rst` |
| Spare cells | a group in every tile of about 24 x 24 um with registers, tied and fixed | 71 groups, 2,304 cells, 272.5 um2, 14 of them used by the change; worst register-to-group wire distance 25.08 um (95th percentile 20.71 um) | `doc/floorplan.rst`, `doc/eco.rst` |
| Sustained pixel feed | 0 stall beats | 0 | bench run `workload` |
| Solve cycles, any complete frame after 50 us of blanking | at most 37,616 at one lane | 36,549 at most (512 targets) | bench runs `workload`, `burst` |
| Probe latency | 4 cycles from key to hit vector | 4, asserted in the RTL on every bench run, which requires the hit vector after edge 4 to equal the hits of its own key against the words read. The assertion fails on a copy with the compare one cycle later (`make probe-late`) | `doc/rebank.rst` |
| Probe read-path slack | >= 0 | +305.0 ps on the read cycle, +209.1 ps on address and enable, +197.9 ps into the hash gate enables, +103.7 ps into the map gate enables (release 1.4, estimates) | `doc/rebank.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (survivors 11, 19, 28 and 110) | `runs/eco_1.rst` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.1% of branches | `runs/eco_1.rst` |
| Bench run time | all runs under 40 s | 26.9 s for the twelve runs on the patched RTL (28.6 s in the release run) | `runs/eco_1.rst` |
| Outline | 2:1, long edge south, 62% start; die at most 51,098 um2 | die 319.68 x 159.84 um (51,098 um2), core 315.36 x 155.52 um (49,045 um2); the netlist, scan flops, spare cells and macros fill 61.48% of the core at the floorplan | `doc/floorplan.rst` |
| Utilization after placement | reported | 62.3% (release 1.4) | `runs/spare_cells.rst` |
| SLVT share | at most 25% of cells | 1.6% after placement (floorplan check), 11.5% after routing | `runs/spare_cells.rst` |
| Clock skew inside a unit | at most 60 ps, macros and spare flops included | at most 47.3 ps (`u_index`) | `runs/eco_1.rst` |
| Signal layers | M1 to M7, M8 and M9 power only | held by the floorplan check and sign-off's routing check; the change's wiring stays on M5 and below | `checks/floorplan.tcl`, `doc/eco.rst` |
| Macros | 24, none of `fakeram_256x64` | 24, each behind its own `ICGx4` clock gate | `doc/rebank.rst` |
| Size | about 85,000 placed cells, corrected to the one-lane count | 104,891 synthesized from the patched RTL (104,184 for release 1.4), 113,140 routed, 2,304 spare cells among them | `doc/budgets.rst` |
| Static IR drop | 2% per rail | VDD 0.48%, VSS 0.52% (estimate) | `runs/eco_1.rst` |
| Power | the project's goal of 61 mW on the `workload` activity | 57.6 mW, 43.0 mW of it in the SRAMs (estimate) | `runs/eco_1.rst`, `doc/budgets.rst` |

## Release 1.5

Release 1.5 is a metal-only change on release 1.4's routed database, at
commit 9afcd84. `LAST_COUNTS` bit 26 is pose beat 0's *too few matches* and
bit 27 its *pivot floor*, for the last committed frame (`doc/interface.rst`).
The RTL, model and test changes are patches in `eco/` that `make` applies
to a copy, and the change itself is a gate list of 14 spare cells in groups
`c02r01`, `c03r01` and `c06r01`, connected by a script on release 1.4's
final database. Its 28 touched nets are routed with every other net held,
on M5 and below (`doc/eco.rst`). It has its own sign-off configuration,
`signoff/eider_rtt_eco1.toml`, with the block's limits and a `[frozen]`
table.

`make signoff` on a clean clone rebuilt release 1.4, applied the change
and ran both configurations with `--record`. `eider_rtt` gave SIGNOFF PASS
(28 passed) with release 1.4's record. The `eider_rtt_eco1` run of that
step was killed when the machine ran out of memory, and the same command
then gave SIGNOFF PASS on the same build (29 passed, nothing pending, the
frozen figures met). Every project step passed on both databases but the
direct equivalence of the changed layout and the patched RTL, which the
equivalence checker does not decide (listed in `signoff/pending`). Sign-off's
equivalence check proves the layout against the patched synthesis, and the
checker proves that synthesis against the patched RTL (`runs/eco_1.rst`).
The sign-off command then ran with `--release` on that build for both
configurations and passed against that record: `eider_rtt` (SIGNOFF PASS,
29 passed, record 17 of 17) and `eider_rtt_eco1` (SIGNOFF PASS, 30 passed,
record 17 of 17, goals 9 of 9, frozen 15 of 15). The targets table comes
from the `--record` run, whose figures the release run repeated, apart from
the bench run time (28.6 s in the release run). The record and the
documents follow in later commits, which change no flow input.

To rebuild release 1.5, clone the repository into a clean folder, check out
its commit and run `make signoff`, then `make signoff-run
SIGNOFF_RELEASE=1` for the release bars.

## Release 1.4

Release 1.4 is commit 889225e; a checkout of it rebuilds release 1.4 with
its own `make signoff`. `make signoff` on a clean clone of it
rebuilt the layout and ran the sign-off command with `--record` (SIGNOFF
PASS, 28 passed, nothing pending), which wrote `runs/signoff.csv`, and then
every project check, all of which passed: the reset runs on all three
netlists, the scan shift of the 16 chains, the probe slack, the clock
report, the floorplan check, the spare cell check and the routed check. The
sign-off command then ran with `--release` on that build and passed against
that record (SIGNOFF PASS, 29 passed, record 17 of 17 equal, goals 4 of 4).
The record and the documents follow in later commits, which change no flow
input.

Signed off: timing in `func` and `scan_shift` at SS and FF, DRC, LVS with
the SRAMs as black boxes, equivalence, IR drop, power with the project's
goal, crossings, the bench, gate-level simulation, mutants, coverage and the
locked goals, the outline goal of 51,098 um2 among them, with
`signoff/pending` empty.

## Earlier releases

To rebuild an earlier release, clone the repository into a clean folder,
check out its commit and run `make signoff` there, which rebuilds its layout
and runs its sign-off with `--record` against its own record. Add
`SIGNOFF_RELEASE=1` for its release bars.

* Release 1.3, commit cf6ebaa (`runs/area_recovery.rst`): the 576-row
  outline, the scan stitch by clock leaf net and the cell class table,
  signed off with the release bars.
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
  (`runs/spare_cells.rst`).
* Releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5, with their hand-off views.

Open (`signoff/pending` lists the first, a row of the project's own; the
sign-off command has nothing pending):

* The equivalence checker gives no answer (exit 2) on the release 1.5
  layout against the patched RTL, in seven job settings, so `make signoff`
  reports its step `equivalence-eco` as failed. The change is proved in two
  steps instead: sign-off's check against the patched synthesis, and the
  checker's proof of that synthesis against the patched RTL
  (`runs/eco_1.rst`).
* The release 1.5 bench catches three of four mutants of the new logic
  made by hand. Flags taken in every cycle instead of at `pose_valid`
  survive, because the solver's flags change only at the commit, one cycle
  before `pose_valid`, and no read falls between (`runs/eco_1.rst`).
* Mutant 19 of the patched copy (bit 2 of the reset value of `u_pose.shift`
  inverted) survives. That register is loaded before any solve reads it, so
  no bench run can tell it apart.

* The hold cells at the pin registers of input ports, the overshoot of the
  hold repair and the skew between clock gate branches were not taken on
  (`doc/budgets.rst`, Area). The hold cells at the macros fell from 997 to
  650 in release 1.4 (`runs/hold_trace.rst`).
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
| `make eco-source eco-synth` | Applies the release 1.5 patches in `eco/` to a copy in `build/eco/src`, writes its bench cases from its model, and synthesizes it |
| `make eco-connect eco-route eco-finish` | The release 1.5 metal-only change on release 1.4's final database, into `build/eco/final/` (`doc/eco.rst`) |
| `make eco-route-report eco-handoff` | Routed timing of release 1.4 and of the change in both modes, and the release 1.5 hand-off views in `build/handoff_eco/` |
| `make signoff` | Rebuilds release 1.4 to GDS, applies the change, runs the sign-off command with `--record` on both configurations (`eider_rtt` and `eider_rtt_eco1`) side by side, runs every project check on both final databases, and prints a summary of the steps; `make signoff-run SIGNOFF_RELEASE=1` then runs the sign-off command with `--release` on both, against the committed record |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.
