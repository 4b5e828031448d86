# Eider-RTT

Eider-RTT is the retroreflective target tracker of a handheld 3D scanner
SoC. It takes two camera feeds of up to 4,000 x 3,000 pixels at 60 frames/s,
finds the bright blobs, pairs and triangulates them into 3D targets, matches
them against a loaded map of up to 1,024 targets through a hash of
distance-invariant triplets, and solves the scanner pose for every frame with
16 Gauss-Newton iterations. It is one flat block, `eider_rtt`, on ASAP7 at
1.1 GHz, with 24 SRAM macros.

![Routed layout](runs/routed.png)

The layout above is the routed database of release 1.8, the current
release. Release 1.8 mends the pairing of the two feeds' frames after a
reset alone that falls between their starts of frame, for frames of any
height and frames cut short, and is laid out again from its RTL. `runs/units.png` shows the placement with each register colored by
its unit (key in `doc/floorplan.rst`).

The layout keeps release 1.4's outline, pins and floorplan, apart from
wider soft blockages under the moments tables' inner corners, with its 71
spare cell groups (2,304 cells, 272.5 um2, 174 of them scan flops), one in
every tile of about 24 x 24 um that holds registers, so that a small late
change can be made in metal alone (`doc/floorplan.rst`, Spare cells).

## Targets and results

Figures come from the run "release 1.8" (`runs/split_pair_partner.rst`):
the sign-off record of a clean rebuild of release 1.8, and the flow's and the
project's own checks on the same layout. The SRAMs have a typical timing
view only, so every timing and power figure that touches them is an
estimate.

| Target | Goal | Measured | Where |
|---|---|---|---|
| `clk_core` setup at SS, `func` | 909 ps, slack >= 0 | +29.5 ps by sign-off, +24.9 ps in the flow's routed check | `runs/split_pair_partner.rst` |
| Hold at SS and FF, both modes | slack >= 0 | +3.1 ps at FF (+27.8 ps at SS) by sign-off in both modes, on `pixr_tdata[21]` into its pin register, +9.2 ps in the flow's routed check | `runs/split_pair_partner.rst`, `doc/budgets.rst` |
| Port budgets | the specification's input and output budgets, both modes | met: worst output setup +73.6 ps at SS (`res_tvalid`), worst output hold +40.3 ps at FF (`res_tdata[60]`) by sign-off | `runs/split_pair_partner.rst` |
| Pin registers | next to their pins | every register of the `res_`, `ld_` and pixel ports within 2.662 um of its pin, against a derived bound of 2.94 um | `doc/floorplan.rst`, `runs/split_pair_partner.rst` |
| Pins | south edge in the interface document's order, one pitch, M5; configuration, clock, reset and scan on the west | held by the floorplan check (288 south pins at 1.008 um) | `doc/floorplan.rst` |
| Reset with unknown start | every control output known after reset | 31 outputs known after reset, and every macro's `ce_in` and `clk` known and low from the second `clk_core` edge after the core enters reset, on the RTL, its synthesized netlist and the layout | `runs/split_pair_partner.rst` |
| Each reset alone in mid-traffic | the interface document's Resets alone, with every packet carrying both images of one ISP frame | met in the scenarios of bench runs `reset_core`, `reset_isp` and `reset_cfg`, each of which fails on the RTL of release 1.5; `pair_together` fails alone on the RTL of release 1.6, and `pair_core_cut`, `pair_core_short`, `pair_isp_cut` and `pair_isp_short` each fail alone on the RTL of release 1.7; `make pairing` runs either reset alone over random frame heights, cut frames and skews | `doc/verification.rst` |
| No transfer into logic in reset | every ready low while logic behind it is in reset | `pixl_tready` and `pixr_tready` low at every `clk_isp` edge with the core in reset, over twelve `rst_core_n` pulses at random phases and two split pairs (bench run `reset_core`) | `doc/verification.rst` |
| Hold margin at macro inputs and macro gate enables | 10 ps above the check at FF | at least 21.0 ps in the routed check | `doc/budgets.rst`, `runs/split_pair_partner.rst` |
| Router DRC | none | 0 markers | `runs/split_pair_partner.rst` |
| Global route before detailed routing | no overflow | none | `runs/split_pair_partner.rst` |
| Scan | 16 chains, one domain each, stitched by clock leaf net | 16 chains (14 of 1,400 to 1,430 flops in `clk_core`, 312 in `clk_cfg`, 894 in `clk_isp`, spare flops included), held by the chain check and shifted in simulation on the layout | `runs/split_pair_partner.rst` |
| Spare cells | a group in every tile of about 24 x 24 um with registers, tied and fixed | 71 groups, 2,304 cells, 272.5 um2; worst register-to-group wire distance 25.08 um (95th percentile 20.71 um) | `doc/floorplan.rst` |
| Sustained pixel feed | 0 stall beats | 0 | bench run `workload` |
| Solve cycles, any complete frame after 50 us of blanking | at most 37,616 at one lane | 36,549 at most (512 targets) | bench runs `workload`, `burst` |
| Probe latency | 4 cycles from key to hit vector | 4, asserted in the RTL on every bench run, which requires the hit vector after edge 4 to equal the hits of its own key against the words read. The assertion fails on a copy with the compare one cycle later (`make probe-late`) | `doc/rebank.rst` |
| Probe read-path slack | >= 0 | +348.9 ps on the read cycle, +138.7 ps on address and enable, +83.0 ps into the hash gate enables, +114.8 ps into the map gate enables (estimates) | `doc/rebank.rst`, `runs/split_pair_partner.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 (survivors 11 and 29) | `runs/split_pair_partner.rst` |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.2% of branches | `runs/split_pair_partner.rst` |
| Bench run time | all runs under 40 s | 23.8 s for the twelve runs in the record run | `runs/split_pair_partner.rst` |
| Outline | 2:1, long edge south, 62% start; die at most 51,098 um2 | die 319.68 x 159.84 um (51,098 um2), core 315.36 x 155.52 um (49,045 um2); the netlist, scan flops, spare cells and macros fill 61.61% of the core at the floorplan | `doc/floorplan.rst` |
| Utilization after placement | reported | 62.4% | `runs/split_pair_partner.rst` |
| SLVT share | at most 25% of cells | 2.0% after placement (floorplan check), 4.1% after routing | `runs/split_pair_partner.rst` |
| Clock skew inside a unit | at most 60 ps, macros and spare flops included | at most 43.0 ps (`u_index`) | `runs/split_pair_partner.rst` |
| Signal layers | M1 to M7, M8 and M9 power only | held by the floorplan check and sign-off's routing check | `checks/floorplan.tcl` |
| Macros | 24, none of `fakeram_256x64` | 24, each behind its own `ICGx4` clock gate | `doc/rebank.rst` |
| Size | about 85,000 placed cells, corrected to the one-lane count | 104,622 synthesized, 113,674 routed, 2,304 spare cells among them | `doc/budgets.rst` |
| Static IR drop | 2% per rail | VDD 0.60%, VSS 0.54% (estimate) | `runs/split_pair_partner.rst` |
| Power | the project's goal of 61 mW on the `workload` activity | 57.7 mW, 43.0 mW of it in the SRAMs (estimate) | `runs/split_pair_partner.rst`, `doc/budgets.rst` |

## Release 1.8

Release 1.8 is commit 183b1cd. It mends the pairing of the two feeds'
frames after `rst_isp_n` or `rst_core_n` alone falls between the two starts
of frame of an ISP frame (`runs/split_pair_partner.rst`):

* In release 1.7 the start of frame that joined a pair split by the reset
  also opened a pair of its own with enable 0, which dropped the first
  feed's next start of frame when it came within 16 lines. After a frame
  cut short, or with frames less than 16 lines longer than the skew, that
  was the start of the next ISP frame on one feed alone, and every later
  packet paired the images of two ISP frames, with the last frame stalling
  its feed. The pairing unit again takes the other feed's next start of
  frame as the partner of the split pair and drops it with its frame, and
  starts of frame at one edge still form one pair.
* The interface now states what the ISP must do across `rst_isp_n`: carry
  on with both feeds, or end the ISP frame in progress on both and offer the
  next one's start of frame first on the feed whose start of frame was
  accepted (interface document, Pairing). `rst_core_n` does not reset the
  ISP. A reset alone then costs at most the ISP frame in progress and the
  next one, at any frame height and with frames cut short.
* After a reset both pixel readies now rise at the same edge, once the
  threshold pulls of both feeds have ended, so that starts of frame that the
  ISP offers together are accepted together.

The bench runs `reset_core` and `reset_isp` hold four new scenarios with
the ISP carrying on, `pair_core_cut`, `pair_core_short`, `pair_isp_cut` and
`pair_isp_short`, and each fails alone on the RTL of release 1.7. The
scenario `pair_lead`, whose ISP starts again with the other feed ahead, was
removed, because the rule leaves that input out. `make pairing` runs 30
settings with either reset alone; the RTL of release 1.7 fails 15 of them,
and the new RTL without the common ready fails 2. A soft blockage under the
inner corner of each moments table now reaches 24 um under the table, where
6 um left the final global route one track over on two edges
(`doc/floorplan.rst`).

`make signoff` on a clean clone of commit 482dfff rebuilt the layout,
whose DEF equals that of the development build byte for byte, and ran the
sign-off command with `--record` (SIGNOFF PASS, 28 passed, nothing
pending), which wrote `runs/signoff.csv`, and then every project check, all
of which passed: the reset runs on all three netlists, the scan shift of the
16 chains, the probe slack, the clock report, the floorplan check, the spare
cell check and the routed check. Commit 183b1cd adds that record after a
commit of pictures. The sign-off command then ran with `--release` on
that build at commit 183b1cd and passed against that record (SIGNOFF PASS,
29 passed, record 17 of 17, goals 4 of 4), with the same figures apart from
the bench run time (21.9 s). The documents follow in later commits, which
change no flow input.

Release 1.5's metal-only change is not built. Its patches, gate list and
scripts stay in `eco/`, `eco/mk/`, `flow/eco_*.tcl` and
`signoff/eider_rtt_eco1.toml`, and run at commit 9afcd84 (`doc/eco.rst`).

To rebuild release 1.8, clone the repository into a clean folder, check out
its commit and run `make signoff`, then `make signoff-run
SIGNOFF_RELEASE=1` for the release bars.

## Release 1.7

Release 1.7 is commit 7600544 (`runs/split_pairs.rst`). It made starts of
frame accepted at one edge form one pair, and let the start of frame that
joins a pair split by a reset open a pair with enable 0, which release 1.8
takes back. `make signoff` on a clean clone of commit cda03ec passed with
`--record` (SIGNOFF PASS, 28 passed) and every project check, and the
sign-off command passed with `--release` at commit 7600544 (SIGNOFF PASS,
29 passed, record 17 of 17, goals 4 of 4).

## Release 1.6

Release 1.6 is commit 1d8622a. It mends three faults of the pixel path
resets (`runs/pixel_resets.rst`):

* A `rst_isp_n` that reached the core side inside a four-pixel entry left
  that camera without frames until a core reset.
* A reset that fell between the two feeds' starts of frame, a start of frame
  lost in a crossing at a reset, or an enable change between the two starts
  made every later packet pair the images of two different frames. The two
  starts of frame of one ISP frame are now paired at the pixel pins, within
  16 line ends of the first feed, which the interface document gives as the
  bound on the skew between the feeds (Pairing), and a pixel reset evens out
  the two cameras' frame counts.
* The pixel ports accepted beats for one or two `clk_isp` edges after the
  core had entered reset. The core side now enters `rst_core_n`, and the cut
  of `rst_isp_n`, only after the pixel ports.

The RTL also carries release 1.5's pose flags in `LAST_COUNTS`, and the
probe latency is checked by an assertion that compares the hit vector with
the hits of its own key. The three reset runs of the bench hold a scenario
for each fault, and each run fails on the RTL of release 1.5.

`make signoff` on a clean clone of commit 86e3e14 rebuilt the layout,
whose DEF equals that of the run's flow 3 byte for byte, and ran the
sign-off command with `--record` (SIGNOFF PASS, 28 passed, nothing
pending), which wrote `runs/signoff.csv`, and then every project check, all
of which passed: the reset runs on all three netlists, the scan shift of the
16 chains, the probe slack, the clock report, the floorplan check, the spare
cell check and the routed check. Commit 1d8622a adds that record. The
commits between the two change the control unit bench alone, which is no
flow input, and `.ci/run` passed on a clean clone of them. The
sign-off command then ran with `--release` on that build at commit 1d8622a
and passed against that record (SIGNOFF PASS, 29 passed, record 17 of 17,
goals 4 of 4), with the same figures apart from the bench run time
(21.6 s).
The documents follow in later commits, which change no flow input.

To rebuild release 1.6, clone the repository into a clean folder, check out
its commit and run `make signoff`, then `make signoff-run
SIGNOFF_RELEASE=1` for the release bars.

## Release 1.5

Release 1.5 is commit 9afcd84, a metal-only change on release 1.4's routed
database that adds the committed pose flags to `LAST_COUNTS` bits 26 and 27
with 14 spare cells and 28 rerouted nets (`doc/eco.rst`, `runs/eco_1.rst`).
Its `make signoff` rebuilds release 1.4, applies the change and signs off
both configurations, `eider_rtt` and `eider_rtt_eco1`. Both passed with the
release bars. The direct equivalence of the changed layout and the patched
RTL stayed open there, because the equivalence checker gave no answer; the
change was proved in two steps instead.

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
  (`runs/split_pair_partner.rst`).
* Releases 1.0 to 1.8, with their hand-off views.

Open (`signoff/pending` is empty):

* The pairing of the feeds' frames has limits that the design does not
  remove (`doc/design_review.rst`, K1, K3 to K5). A stall of the trailing
  feed adds to the skew, so frames must be longer than the skew. A reset of
  `clk_isp` and `clk_core` together clears the pairing, and you must restart
  both feeds with a start of frame after it. Each camera takes
  `FRAME_HEIGHT` at its own start of frame, and a pixel reset cuts the two
  cameras at lines up to the skew apart, whose cut frame keeps its run.
* After a reset alone that splits a pair, the pins do not tell a late start
  of frame of that ISP frame from an early one of the next. The interface
  therefore requires the ISP to carry on across `rst_isp_n`, or to end the
  ISP frame in progress on both feeds and offer the next one first on the
  feed whose start of frame was accepted (Pairing). An ISP that starts
  again with the other feed ahead leaves its frames paired off by one until
  both domains are reset together, and the block cannot detect it.
* The pairing bench stands models in for the crossings, the core side's
  wait, the balance unit and the clock domains, so its reset settings check
  the pairing unit and the input units against those models, not the whole
  block. Both readies rising apart after a reset, which the wait for both
  threshold pulls removes, was seen only there (`doc/verification.rst`,
  Pairing unit bench).
* Inside the run `reset_isp`, the scenarios of a split pair at a pixel
  reset (`pair_isp`, `pair_crossing`) come after the scenario of a reset
  inside an entry, which leaves the RTL of release 1.5 without frames, so
  on that RTL the run fails before it reaches them. Each was seen to fail
  on that RTL only when run on its own (`doc/verification.rst`). On the RTL
  of release 1.7 the runs `reset_core` and `reset_isp` fail in
  `pair_core_cut` and `pair_isp_cut` and hold there until their watchdogs,
  so `pair_core_short` and `pair_isp_short` were seen to fail in their runs
  only in scratch cases without the `_cut` scenarios.
* Mutants 11 and 29 survive and no test catches them. Mutant 11 only holds
  the enable of a clock gate at 1 and is listed as a change of power alone.
  Mutant 29, the reset of `u_index.u_scan.virtual_r` stuck at 0, is argued,
  not proved, to change nothing at the pins (`doc/verification.rst`,
  Mutants).
* Hold at FF is +3.1 ps by sign-off on `pixr_tdata[21]` into its pin
  register, an input port path with no extra margin for the top (+9.2 ps in
  the flow's routed check, which extracts its own parasitics). Flat timing
  at the top can read hold inside a block a few picoseconds worse
  (`doc/integration.rst`, Known limits).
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
| `make pairing` | Runs the pairing unit with both pixel input units over random skews, frame heights, cut frames and resets alone, and requires both core sides to take the same ISP frames (`doc/verification.rst`, Pairing unit bench) |
| `make probe-late` | Moves the probe's compare a cycle later in a copy of the RTL and passes only if the hit vector assertion stops the indexer unit bench |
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
| `make signoff` | Rebuilds the layout to GDS, runs the sign-off command with `--record`, which writes `runs/signoff.csv`, runs every project check on the final database, and prints a summary of the steps; `make signoff-run SIGNOFF_RELEASE=1` then runs the sign-off command with `--release` against the committed record |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.
