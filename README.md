honeyberry-vpu
==============

The vectoring precoder and retrain-protection unit of a four-port G.fast
distribution-point DSLAM, on IHP SG13G2 at 117.5 MHz. Every downstream tone of
every line gets the other three lines' tones added, each multiplied by a complex
coefficient, so that far-end crosstalk cancels in the cable. When a line drops out
without notice, the remaining lines' coefficients are rebuilt and swapped in
within two symbols. The unit (`vpu`) holds four copies of one hardened partition
(`vpu_line`, one per line) and twelve 512x64 SRAMs.

![placed unit](runs/img/vpu_place.png)

The design is **not signed off**. It has reached detailed placement at both
levels; routing, GDS and the full sign-off run are the next step. What is open
stands in `signoff/pending`.

Targets and results
-------------------

Figures from the bench at commit e1d5ac3 (`signoff run signoff/vpu.toml --only bench`,
workload run) and from the flow runs L9 and T6 (`runs/runs.rst`). No figure comes
from a routed layout yet.

| target | limit | measured | source |
|---|---|---|---|
| throughput: one 106a symbol, first to last east transfer | at most 2,048 cycles | 2,048 | bench, workload |
| tone in to precoded tone out | at most 11 cycles | 9 | bench, workload |
| drop detection to corrected banks in use | at most 4,896 cycles | 2,529 | bench, workload |
| bench runs on the RTL | all pass | 11 of 11 | bench |
| mutants caught, all modules and control logic | 85% and 70% | 80% (open) and 70% (met) | mutants |
| partition setup, placed, slow corner, ideal clocks | WNS at least -0.43 ns | +0.088 ns | L9 |
| top setup, placed, slow corner, ideal clocks | WNS at least -0.43 ns | -0.093 ns | T6 |
| hold, placed, fast corner | at least 0 | +0.008 / +0.011 ns | L9 / T6 |
| partition utilization after placement | 53% | 52.5% | L9 |
| outline | 2:1 | 3,990.24 x 1,995.12 um | T6 |
| channels between partitions | at most 30 um | 29.76 um | T6 |
| placed instances, partition and top's own | about 18,000 and 13,000 | 28,366 and 20,428 | L9, T6 |
| sign-off at both levels | SIGNOFF PASS | not run | |
| static IR drop at 1.25x full load | at most 2% per rail | not run | |
| idle and two-line power | at most 15% and 60% of full load | not run | |
| memory BIST on the final netlist | passes | passes on the RTL only | bench, mbist |

The placed instance counts are well over the plan's estimates (about 133,900 in
all against about 85,000). Scan flops, the flow's buffering and repair add about
60% to the synthesized count, and the drop detectors' squares make the top's own
logic larger than planned.

Documents
---------

| document | contents |
|---|---|
| `doc/spec.rst` | specification: structure, partition contract, sequencer, floorplan, derivations |
| `doc/interface.rst` | ports, packets, registers, status, TAP and resets, enough to verify from |
| `doc/design_review.rst` | review findings of the plan and their fixes |
| `doc/verification.rst` | the bench's runs and what each covers |
| `doc/models.rst` | the Murphi models of the sequencer and the correction pipeline |
| `runs/` | the table of runs and a record of each run that decided something |

Tools
-----

The project needs these installed tools: `signoff` (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys (with `read_slang`), Verilator 5, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and Debian's `rumur` for `make model`.

Use
---

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of function (design, bench, mutants) at both levels, the partition flow through global placement with its checks, the early timing checks of both levels and the floorplan checks of both placed levels (about 10 minutes) |
| `make mutants` | the mutation test of the bench |
| `make bench` | the top-level bench on the RTL through `signoff`, at both levels |
| `make line-place`, `make vpu-place` | the flow of each level through detailed placement |
| `make model` | the Murphi models (outside CI) |
