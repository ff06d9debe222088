honeyberry-vpu
==============

The vectoring precoder and retrain-protection unit of a four-port G.fast
distribution-point DSLAM, on IHP SG13G2 at 117.5 MHz. Every downstream tone of
every line gets the other three lines' tones added, each multiplied by a complex
coefficient, so that far-end crosstalk cancels in the cable. When a line drops out
without notice, the remaining lines' coefficients are rebuilt and swapped in
within two symbols. The unit (`vpu`) holds four copies of one hardened partition
(`vpu_line`, one per line) and twelve 512x64 SRAMs.

![routed unit](runs/img/vpu_final.png)

The routed unit of this commit's layout (runs T39 and L34, *T39* in
`runs/runs.rst`), drawn by `flow/image.py` from the final DEF. Each standard
cell is a box in the colour of its unit or class, and filler and wiring are not
drawn. The partitions are their abstracts along the north edge, and the grey
strip between them and the staging SRAMs is the north band, which carries the
tones and the outputs. Cells whose names carry no hierarchy are drawn in the
unit of most of the cells that share their small nets. The partition's own picture is
`runs/img/vpu_line_final.png`.

| colour | unit `vpu` | partition `vpu_line` |
|---|---|---|
| blue | `u_rx` | `u_mac` |
| orange | `u_stage` | `u_fetch` |
| green | `u_west` | `u_fix` |
| red | `u_east` | |
| purple | `u_pkt` | |
| brown | `u_seq` | |
| pink | `u_tap` | |
| cyan | `u_tap_link` | |
| olive | `u_mbist` | |
| dark grey | the top's own logic | the partition's own logic |
| yellow | clock tree (buffers, gates) | clock tree |
| light blue | repair, hold and port buffers | the same |
| tan | tie cells | tie cells |
| light pink | antenna diodes | antenna diodes |
| turquoise | spare cells | spare cells |
| grey boxes | SRAMs | SRAMs |
| white boxes | partitions | |

**This commit is signed off at the partition and not at the unit.** It holds
four repairs of the unit's RTL and a new partition grid, laid out again as
runs L34 (the partition, a patch on L33's route) and T39 (the unit on L34's
views, T38's ECO route patched again), `runs/runs.rst`, *L33 and T37*, *L34*,
*T38* and *T39*:

| level | run | sign-off | open |
|---|---|---|---|
| `vpu_line` | L34 | SIGNOFF PASS, 28 checks; setup +0.268 ns, hold +0.065 ns | none |
| `vpu` | T39 | SIGNOFF OPEN on `mutants`, 31 checks passing; setup +0.082 ns, hold +0.022 ns, port skew 0.405 ns | mutation test 25 of 30 against 26 |

The unit's miss stands in `signoff/pending`. T39's sign-off ran again at
commit edb6e59, on the bench with a leave that cuts an open load, and gave
the same verdict with every other check passing and its recorded figures
unchanged (`runs/runs.rst`, *T39: hand-off views, CI and the mutation test*).
Hand-off goes on from this layout all the same: `make views` writes the 27 views
of L34 and T39, and the integration notes hand them over. T39's stages up to the route
are T38's, which ran on the constraints before the bound of `trst_n` was
mended; its ECO, patch and sign-off ran on the mended ones (*T38*, *T39*).
Neither L34 nor T39 was built by one `make -k signoff` from a clean
checkout: both ran stage by stage in one build folder, as their records say.

**A clean checkout does not rebuild a signed-off unit.** From a clean checkout
the partition builds as run L35, whose final database equals L34's byte for
byte, with SIGNOFF PASS and L34's figures. The unit builds as run T40, in
which the antenna repair on the global route stopped the global router
(GRT-0183, heap underflow, on clock nets routed on Metal4 to TopMetal1) in the
ECO's second route and in the patch's second round. After such a stop the
router fails on any further route in that run, so the ECO and the patch now
end there, and their make rules hand on the best route finished before it
(`flow/eco_fallback.sh`, `flow/patch_fallback.sh`). T40's final database is
the ECO's route 1, unpatched. Its sign-off fails on hold (-0.125 ns at the
fast corner, 23 endpoints) and on slew (11 pins, worst 3.288 ns against
2.507 ns), with setup +0.175 ns, every other design check passing and the
mutation test at 25 of 30 (`runs/runs.rst`, *L35 and T40*). T39 stays the
unit's layout for hand-off.

Release 1.1 below, at commit 97f24b4, is the last layout that signs off at
both levels, and its figures are of the RTL before the repairs. The changes:

* A first tone that cuts an open symbol now passes in its own cycle, so
  symbols cut in a row keep nine cycles from west to east (they took 10, 11
  and 12 before).
* A TAP request now rises at the rising `tck` edge that ends its Update-DR,
  so a core reset in the next `tck` cycle meets it and aborts it (a BIST
  start was carried out after the reset before).
* The status handshake keeps its snapshot through a core reset, and an
  aborted status request leaves fresh at 0 (it read 1 with status 0 before).
* The core ignores the TAP's requests while `trst_n` is low, so the TAP's
  start state no longer starts a BIST run or sets the aborted bit at
  power-up when `trst_n` is low by the end of the core reset.
* The partition's grid has a Metal5 strap on every rail, joined to it by a
  single-cut stack every 15.36 um, under the TopMetal1 stripes.

The unit bench has twelve runs (`cuts` is new, and `resets` now sweeps a core
reset over both TAP handshakes at two `tck` periods and powers up from random
states, and `drops` sends two leaves close together, each cutting a symbol,
and a leave whose header cuts an open coefficient load, and `resets` stops a
running BIST run with a core reset and then checks a load, a join and traffic);
all pass on this RTL.

**Release 1.1 gives SIGNOFF PASS at both levels, and its unit fails `--release`
on the mutation test alone.** `make -k signoff` in a clean
checkout of commit 97f24b4, with an empty build folder and an empty `HOME`,
built the partition (run L32) and the unit (run T36) to GDS with the ECO and
the patch, byte for byte as the runs' own build folder had them, and gave
SIGNOFF PASS at both. `signoff run --release` then ran on both levels in the
same folder:

| level | run | sign-off | `--release` |
|---|---|---|---|
| `vpu_line` | L32 | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| `vpu` | T36 | SIGNOFF PASS, 31 checks | SIGNOFF FAIL in two runs, on the mutation test alone (25 of 30) |

The unit's mutation test caught 26 of 30 in the make's sign-off and 25 of 30
in both `--release` runs, on the same databases: its verdict turns on whether
the tool's analysis of one sequencer mutant ends within a fixed CPU limit
(*Open items*). In the same make the scan flush, the four-state reset check and
flat timing passed. `make power`, `make ir-drop` and `make isolation` had not
ended there when this was written; on L32 and T36 in their own build folder,
whose databases the clean build equals, power and isolation passed and
`make ir-drop` failed on the partition's share of the drop (*Open items*).
The final floorplan checks, run beside the make in the clean folder, passed on
both levels, placed and final, with the partition's utilization listed as
pending. `lock` is not applicable in the clone, which has no locked
limits to compare with. The commits after 97f24b4 change no input of the flow
(`runs/runs.rst`, *Release 1.1 from a clean checkout*). `make views` wrote the
27 hand-off views there at commit 97f24b4.

Release 1.0 (partition L31, unit T33) stays buildable from commit 4945186,
where it gave SIGNOFF PASS and passed `--release` at both levels; its records
end at commit 13f9dca (`runs/runs.rst`, *Release 1.0*).

The partition's timing views carry setup and hold arcs with the 5% derates
(`flow/check_arcs.tcl`): OpenROAD's view writer sets the derates aside, and the
unit's sign-off had passed a reset path that flat timing missed by 0.045 ns.

Targets and results
-------------------

Every figure is from release 1.1: `make -k signoff` in the clean checkout of
commit 97f24b4, with the partition's run L32 and the unit's run T36 on it
(`runs/runs.rst`, *Release 1.1 from a clean checkout*). Bench and layout
figures are from the `signoff run` of each level in that make, which read the
flow's final databases. Scan, reset and flat timing ran in the same make on
those sign-off runs' netlists and parasitics, and the floorplan checks in the
same folder. `make power` and `make ir-drop` are from L32 and T36 in their own
build folder, whose databases the clean build equals.

| target | limit | measured | source |
|---|---|---|---|
| throughput: one 106a symbol, first to last east transfer | at most 2,048 cycles | 2,048 | bench, workload |
| tone in to precoded tone out | at most 11 cycles | 9 | bench, workload |
| drop detection to corrected banks in use | at most 4,896 cycles | 2,529 | bench, workload |
| bench runs, RTL and final netlists | all pass | 11 of 11, and 4 of 4 of the partition bench; gatesim passes at both levels | sign-off, L32 and T36 |
| coverage, lines and branches | 90% | unit 99.7% and 99.5%, partition 100% and 100% | sign-off |
| mutants caught, all modules and control | 26 of 30 and 14 of 20 | unit 26 and 16, partition 27 and 16 | sign-off |
| partition setup and hold, slow and fast with 5% OCV | at least 0 | +0.027 ns and +0.020 ns | L32 sign-off |
| unit setup and hold | at least 0 | +0.172 ns and +0.047 ns | T36 sign-off |
| port skew at the unit | at most 0.5 ns (1.2 ns in shift) | 0.323 ns in func, 0.509 ns in shift | T36 sign-off |
| clock-pin slew at typical | at most 150 ps | 86.9 ps | T36 sign-off |
| static IR drop at full load, unit and partition | at most 1.2% and 0.4% | 0.244% and 0.081% | T36 and L32 sign-off |
| the same by the project's script, with full-load activity | 1.2% and 0.4% | unit 0.562%; partition 0.557%, not met (`signoff/pending`) | `make ir-drop` on L32 and T36 |
| total static IR drop at 1.25x full load | at most 2% per rail | VDD 0.894%, VSS 0.523% | `make ir-drop` on L32 and T36 |
| idle and two-line power | at most 15% and 60% of full load | 11.3% and 53.6% (10.59 and 50.08 of 93.39 mW) | `make power` on L32 and T36 |
| flat timing across the hierarchy, setup and hold | at least 0 | +0.172 ns and +0.020 ns | `make flat-timing` on L32 and T36 |
| scan chains flushed, four-state reset check | pass | both pass | `make scan-shift`, `make xsim` on L32 and T36 |
| DRC and LVS | clean | both clean at both levels | sign-off |
| partition utilization | 53 +- 2% after placement | 50.6% placed, not met (`signoff/pending`) | own script, L32 |
| outline | 2:1, at most 9,020,000 um2 | 4,247.04 x 2,123.52 um | T36 |
| channels between partitions | at most 30 um | 29.76 um | T36 |
| memory BIST on the final netlist | passes | passes (gatesim, mbist run) | sign-off |

The placed instance counts are well over the requirements' estimates. The logic
and flops alone come to about the estimate; tie cells on the flops' unused reset
pins, long-wire repeaters in the top, the clock tree and hold cells make the rest
(specification, *Size*).

Release 1.1
-----------

Release 1.1 recovers power and area on release 1.0's function, outlines, pins,
modes and limits. Its runs L32 (partition) and T36 (unit, on L32's views) were
first built at commit a7f554c in a build folder that went stage by stage
through the make targets, and then rebuilt byte for byte by `make -k signoff`
from the clean checkout of commit 97f24b4. Sign-off figures below are the
clean build's; power and instance counts are from the runs' own build folder,
whose databases the clean build equals.

| target | release 1.0 (L31, T33, commit 4945186) | release 1.1 target | release 1.1 (L32, T36, commit 97f24b4) |
|---|---|---|---|
| idle cell power | 14.1% of full load | at most 12% | 11.3% (10.59 of 93.39 mW) |
| two-line cell power | 59.3% of full load | at most 55% | 53.6% (50.08 mW) |
| full-load cell power | 102.5 mW | below 102.5 mW | 93.4 mW |
| ungated clock trunk in idle | 8.35 mW (T33 rebuilt) | at most 4.15 mW | 6.27 mW, not met (`signoff/pending`) |
| placed instances in the unit | 147,880 | at most 137,000 with spare cells | 134,226 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, 28 and 31 checks |
| `--release` | passes at both levels | passes at both levels | partition SIGNOFF PASS; unit SIGNOFF FAIL in two runs, on the mutation test alone (25 of 30) |
| the project's scripts | pass | pass | all pass but `make ir-drop` (the partition's share, 0.557% against 0.4%) |

The power figures are `make power` and `make power-branches` on the sign-off
netlists and extraction of L32 and T36 in their own build folder
(`runs/power/T36.txt`). The instance counts are `make cell-breakdown` there
(`runs/cells_T36.txt`, against `runs/cells.txt` for release 1.0).

What changed (`runs/runs.rst`, *Release 1.1 trials*, *L32*, *T35*, *T36*):

* The partition's clock tree has no dummy loads, at most eight loads on every
  clock net, leaves sized by load and one delay chain for each ungated group
  (1,052 to 900 clock cells, its registers' mean 2.41 to 1.92 ns after the
  clock pin at slow).
* The unit's trunk is a balanced tree of its own from the clock port to the
  four partition pins (0.88 ns at slow); the unit's registers hang on one
  branch with one delay chain at its head (their mean 5.18 to 2.76 ns).
* The broadcast lane and the partitions' operand registers of a line out of
  service are not loaded (`make isolation` checks this on the RTL), and the
  east output registers sit behind a gate opened by a waiting beat.
* Tie cells are shared, at most eight pins within 50 um (14,315 to 2,361 in
  the unit); spare-cell clusters (about 1% of the logic, listed in
  `doc/integration.rst`) and decap before routing are placed at both levels.
* The unit's ECO and patch repair antennas on the global route ahead of each
  detailed route; the patch legalizes a resized fixed cell with the other
  changes.

Open items
----------

No sign-off limit is unmet in the sign-off of either level of release 1.0 or
1.1. The unit of release 1.1 failed `--release` on the mutation test's bar
(below). At this commit the unit's layout T39 misses one sign-off limit, which
stands in `signoff/pending` with the project's own rows:

* The unit's mutation test, 25 of 30 against 26, in T39's sign-off with no
  other run on the machine, and 17 of 20 in control logic (below).

A clean checkout does not rebuild a signed-off unit (run T40, above): the
global router's stops leave the ECO's route 1 unpatched as the final
database, whose sign-off misses hold by 0.125 ns and slew on 11 pins. It stands in `signoff/pending` as `vpu-clean-rebuild`.

T38's port skew of 0.50161 ns against 0.5 ns at the slow corner is met on
T39 with 0.40519 ns: the patch takes a buffer out above a late port
register's leaf that is already its largest cell (`runs/runs.rst`, *T39*).

The project's own rows, from release 1.1:

* The partition's placed utilization on the held outline, 50.6% against
  53 +- 2 (the floorplan check on L32's placed partition), since shared ties
  take about 17,500 um2 of cells out of the same core. The review proposes 12
  rows less at the partition's south end, which would move neither the unit's
  outline nor its pins; release 1.1 keeps the outline.
* The ungated trunk in idle, 6.27 mW against the target of 4.15 mW, after
  the attempts below.

The partition's share of the static drop by `make ir-drop`, listed open on
release 1.1 (VDD 6.69 mV, 0.557% against 0.4%), is met on L34 and T39 with the
partition's Metal5 straps: VDD 0.40 mV and VSS 0.41 mV (0.034%) at full load,
the unit's share 0.413% and 0.337% against 1.2%, and the total at 1.25 times
full load 0.516% and 0.421% against 2% (`runs/runs.rst`, *T39*).

What stays open or was not done:

* Release 1.1's trunk budget: the ungated trunk's loads, added up by the
  review of the release 1.1 plan, come to 3.6 to 4.9 mW in idle against 4.15 mW
  (`doc/design_review.rst`, 21), and T36 measures 6.27 mW: trunk buffers 2.36,
  leaf buffers 0.85, delay stages 0.52 and the clock pins of 499 registers
  2.48 mW. Of its cuts, the east output registers went
  behind a gate. The row group's delay below its gate and the partitions' input
  groups held only into the port-skew window saved about 0.06 mW a partition
  on a trial to global routing and cost 0.1 ns of port skew, and were not kept.
  Gating 273 more of the unit's registers passed the bench but left the
  mutation test at 25 of 30, and was not kept (`runs/runs.rst`, *Release 1.1
  trials*).
* The unit's mutation test is near its bar, and its verdict turns on the
  machine. The tool sets one sequencer mutant (`roles_set_next` after
  `quiet_ok` stuck at 1) aside as changing the SRAMs' idle pins alone only when
  that analysis ends within a CPU limit of 17 s, which `patience` does not
  raise (2 and 8 tried). Its prover took 13.1 s in a test that passed at 26 of
  30, and the same command took 17.9 to 20.0 s of CPU in three runs beside a
  flow, where the test fails at 25 of 30. The four other survivors of the draw
  (`u_mbist.address` in `CLEAR`, `u_seq.staged_join` stuck at 1, a partition's
  `context_valid` stuck at 1 and a bank's read stuck at 1) change no port by
  reasoning on the RTL: an address already 0, a join that adds lines already in
  service, a root gate held open and reads that nothing uses. None was proved,
  and no bench at the ports can catch them. CI left the unit's mutation test
  out on release 1.1 for that reason (`runs/runs.rst`, *T36* and *CI and the
  unit's mutation test*). In the clean build the make's
  sign-off caught 26 of 30 and both `--release` runs 25, the second with the
  machine otherwise idle, so the unit of release 1.1 has not passed
  `--release`. The analysis set the mutant aside in four of twelve runs.
* The bench does not catch two mutants of the sequencer that the gating
  trial's draw showed, on release 1.0's RTL as on the trial's:
  `u_seq.setup_count[0]` stuck at 0 and `roles_set` set without waiting for
  the quiet count. Neither was seen to change a port, and no bench was
  written for them.
* The unit's global routing stage runs no antenna repair in release 1.1: with
  the trunk's nets kept on Metal4 to TopMetal1 the repair stopped in the
  global router (GRT-0183). The ECO and the patch repair antennas on the global
  route of each of their routes instead, and when the same fault stops that
  repair (once in T36) they keep its diodes and route globally again.
* The unit's ECO stalled in release 1.0 (T33, route 4) and in T35 (route 3),
  each time in the detailed route after a round of antenna diodes, in a
  guide-tiles worker that set up its rule checker for over 20 minutes. The
  stall guard ended both, and the ECO handed on its best finished route. The
  ECO now repairs antennas on the global route first, and T36's routes and
  patch all finished with fewer, smaller rounds after the detailed route. What
  in the router makes one worker so slow was not found; the guard stays as a
  net (`runs/runs.rst`, *T35*, *T36*).
* The unit's hold margin in release 1.0 is thin: +0.0038 ns at the fast
  corner on `u_west.input_beat[6]` into `u_pkt.load_left[6]`, in sign-off and
  in the flat check (+0.004 ns). T36 signs off with +0.047 ns.
* On the repaired RTL the unit's mutation test caught 25 of 30, with the
  same five survivors as on release 1.1, in the sign-offs of T38 and T39 and
  in `--only mutants` with nothing else on the machine. The tool's set-aside
  analysis of `roles_set_next` now needs 20.3 s of CPU alone against its
  limit of 17 s, which `patience` does not raise although the tool's help
  says that it multiplies every time-out, so CI runs the test again on its
  pending row. An own proof of that survivor on the whole unit did not decide
  within 40 minutes, and a new bench case (a leave that cuts an open load)
  does not reach it: every job setup of the twelve runs finds its 16 quiet
  cycles (`runs/runs.rst`, *T39: hand-off views, CI and the mutation test*).
  Their port traces in all twelve runs equal those of the unmutated unit, and
  the reasoning for each is in `doc/verification.rst`, *What is not checked*. The `drops` run's
  two close leaves now catch the control mutant that lets `corr_ready` ignore
  the drop queue (17 of 20 in control logic).
* The partition's Metal5 straps and their 12,094 stacks slow its detailed
  routing: about 30 minutes a route against about 13 on release 1.1.
  Synthesis to the first route took 49 minutes against 31, and L33's ECO three
  hours for four routes against 37 minutes. A coarser stack pitch was not
  tried.
* The partition's patch routes the whole design again, since routing only
  the touched nets stopped the router on kept wires (DRT-1010), also through a
  DEF (`runs/runs.rst`, *L34*). Each full route moves the row bus's output
  paths by up to 0.5 ns, so the partition's patch repairs setup under 0.4 ns.
* The kit's density rules are not run: the unit is handed over without metal
  fill, which the chip's fill provides (`doc/integration.rst`).
* The ECO keeps its slew and capacitance margins of 20%. They cost 80 um2 in
  the partition and 114 um2 in the unit at the repair step; the ECO was not
  run through its routes without them (`runs/runs.rst`, *ECO margins of slew
  and capacitance*).
* OpenROAD's hold repair in the patch found endpoints under its margin and
  inserted nothing, on T31 and T32; the scan inputs now get their hold cells
  from the patch's own step. On T30's chosen route alone the same repair
  inserted 7 cells for 10 endpoints, so the setup repair before it, or its
  0.2 ns setup margin, may hold it back; the endpoints are not on the nets
  that the hold step keeps free behind `east_ready`. This was not settled.
* `make power-branches` and `make cell-breakdown` ran on release 1.0 as
  rebuilt on a new machine (L31 and T33, the same ECO and patch lines), with
  the flow's final netlists and extraction in place of sign-off's
  (`runs/power/T33.txt`, `runs/cells.txt`). Sign-off was not run on the rebuild.

Documents
---------

| document | contents |
|---|---|
| `doc/spec.rst` | specification: structure, partition contract, sequencer, floorplan, derivations, RTL freeze |
| `doc/interface.rst` | ports, packets, registers, status, TAP and resets, enough to verify from |
| `doc/integration.rst` | outline, pin order, boundary timing, supplies and views for the chip |
| `doc/design_review.rst` | review findings of the plan and their fixes |
| `doc/verification.rst` | the bench's runs, coverage and what each covers |
| `doc/models.rst` | the Murphi models of the sequencer and the correction pipeline |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

Tools
-----

The project needs these installed tools: `signoff` (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2
kit in `$PDK_ROOT`, and Debian's `rumur` for `make model`.

Use
---

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of function at both levels (design, bench, coverage and the mutation test; the unit's mutation test stands open on its pending row, see *Open items*), the partition flow through global placement with its checks, the early timing checks of both levels and the floorplan checks of both placed levels |
| `make -k signoff` | both levels from a clean checkout to GDS with the ECO and the patch, `signoff run` of each, then the project's own scripts (hours; outside CI; serial only, since under `-j` a level's ECO looks for the routed database before the route target has made it) |
| `make line-eco`, `make vpu-eco` | the flow of each level to its final database and GDS |
| `make views` | the hand-off views of both levels in `build/views` |
| `make scan-shift`, `make xsim` | scan flush through every chain and the four-state reset check on the final netlists |
| `make flat-timing`, `make power`, `make ir-drop` | flat timing across the hierarchy, power ratios, static IR drop of the three workloads with tap currents |
| `make power-branches`, `make cell-breakdown` | power by level, block, clock branch and cell class; cell counts by class at every stage, and the nets, endpoints and layers behind the top's repeaters, hold cells and diodes |
| `make isolation` | the registers of lines out of service that still toggle in the two-line run, from the RTL |
| `make spare-lists` | the spare cells of both final databases by name, cell and place, for the integration notes |
| `make bench`, `make mutants`, `make coverage` | the bench, its mutation test and its coverage through `signoff` |
| `make model` | the Murphi models (outside CI) |

Sign-off's own checks are not repeated by the project's scripts; the scripts cover
what `signoff` does not measure. `signoff run signoff/NAME.toml --release`
applies the release bars to a level's final databases in the build folder.

The project's own stages (a level's restart at the floorplan when a hook script
changes, the ECO and the patch) are redone when their scripts' content
changes, by a key that `flow/content_key.sh` writes; the flow's stages from
synthesis on follow OpenROAD-flow-scripts' own rules, by date, on the RTL and
the constraints. The levels' settings in `flow/*/config.mk` are not in a key:
after a change to an ECO or patch setting, remove that stage's stamp.
The partition's timing views and abstract are written apart and replace the
old files only where their content changed (`flow/move_changed.sh`), so a
repair inside the partition that leaves its ports' timing as it was does not
start the unit again.
The ECO and the patch run under a stall guard (`flow/stall_guard.sh`): a stage
whose log stands still for 20 minutes is ended, and an ECO so ended hands on
the best of its finished routes (`flow/eco_fallback.sh`) and says so in its
log; a patch so ended fails.
