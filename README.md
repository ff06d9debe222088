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

FIGURES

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
| `bash .ci/run` | the test command: sign-off of function at both levels, the partition flow through global placement with its checks, and the early timing checks |
| `make bench` | the top-level bench on the RTL through `signoff`, at both levels |
| `make line-place`, `make vpu-place` | the flow of each level through detailed placement |
| `make model` | the Murphi models (outside CI) |
