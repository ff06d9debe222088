Runs
====

Every flow run of both levels, in order. Timing is at the slow corner for setup
and the fast corner for hold, with 5% OCV and the clock uncertainty. Up to
placement the clocks are ideal and the parasitics are estimated from placement;
from the clock tree on the clocks are propagated, global routing uses its own
estimate, and the routed figures come from the flow's final report on its own
extraction (typical rules), unless the note names sign-off. Overflow is global
routing's, DRC the detailed router's count. Area is standard-cell area without
fill.

.. list-table::
   :header-rows: 1
   :widths: 6 9 20 8 9 8 8 6 11 15

   * - run
     - level
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area um2
     - note
   * - L1
     - vpu_line
     - detailed placement
     - -6.524
     - -1079.4
     - -0.534
     -
     -
     - 406,333
     - no repair; long correction paths
   * - L2
     - vpu_line
     - placement repair
     - -0.529
     - -12.0
     - +0.001
     -
     -
     - 421,570
     - utilization 56.7%
   * - L4
     - vpu_line
     - placement repair
     - -0.028
     - -0.07
     - +0.014
     -
     -
     - 436,753
     - read registers fixed at the SRAMs
   * - L5
     - vpu_line
     - placement repair
     - -0.002
     - -0.002
     - +0.014
     -
     -
     - 438,239
     - first views for the top
   * - T1
     - vpu
     - global placement, failed
     -
     -
     -
     - 4.1% of tiles
     -
     - 312,710
     - GPL-0305, north band 120 um
   * - L6
     - vpu_line
     - placement repair
     - +0.014
     - 0.0
     - +0.005
     -
     -
     - 391,533
     - side channels 88 um
   * - T2
     - vpu
     - global placement, failed
     -
     -
     -
     - 1.2% of tiles
     -
     - 294,415
     - GPL-0305, north band 250 um
   * - T3b
     - vpu
     - placement repair
     - -12.953
     - -491.3
     - none
     -
     -
     - 322,969
     - exceptions lost at scan replacement
   * - L8
     - vpu_line
     - placement repair
     - +0.088
     - 0.0
     - +0.008
     -
     -
     - 397,490
     - constraints read again after scan replacement
   * - T4
     - vpu
     - placement repair
     - -1.746
     - -17.3
     - +0.002
     -
     -
     - 324,467
     - test ports timed at the functional period
   * - L9
     - vpu_line
     - placement repair
     - +0.088
     - 0.0
     - +0.008
     -
     -
     - 397,490
     - 28,366 cells, utilization 52.5%
   * - T5
     - vpu
     - placement repair
     - -0.039
     - -0.197
     - +0.002
     -
     -
     - 322,883
     - test ports free in the flow's mode
   * - T6
     - vpu
     - placement repair
     - -0.093
     - -0.156
     - +0.011
     -
     -
     - 322,325
     - 20,428 cells, rst_n asynchronous
   * - L10
     - vpu_line
     - clock tree
     - -1.170
     - -
     - +0.062
     -
     -
     -
     - root gate in the middle of its loads
   * - L11
     - vpu_line
     - global route
     - +0.048
     - 0.0
     - +0.060
     - 1,272
     -
     -
     - root gate at its pin; failed over the lower SRAM
   * - L12
     - vpu_line
     - global route
     -
     -
     -
     - 1,869
     -
     -
     - both SRAMs face south
   * - L13
     - vpu_line
     - global route
     -
     -
     -
     - 3,500
     -
     -
     - bank A fenced; stopped
   * - L14
     - vpu_line
     - global route
     -
     -
     -
     - 552
     -
     -
     - 120 um channels kept free
   * - L15
     - vpu_line
     - global route
     -
     -
     -
     - 558
     -
     -
     - Metal2 adjustment 0.45
   * - L16
     - vpu_line
     - GDS
     - +0.158
     - 0.0
     - +0.015
     - 0
     - 0
     - 443,924
     - 29,641 cells; sign-off -0.167 ns
   * - T7
     - vpu
     - global route
     - -0.464
     - -34.0
     - +0.060
     - 0
     -
     -
     - stopped in repair at -0.67 ns
   * - T8
     - vpu
     - detailed placement
     -
     -
     -
     -
     -
     -
     - port fences off rows (DPL-0008)
   * - T9
     - vpu
     - global route
     - -0.372
     - -25.6
     - +0.060
     - 1,300
     -
     -
     - port fences congested; stopped
   * - T10
     - vpu
     - GDS
     - -0.798
     - -4.58
     - -0.021
     - 0
     - 0
     - 406,255
     - 24,358 cells, partition views of L11
   * - T11
     - vpu
     - GDS
     - -1.684
     - -18.18
     - -0.086
     - 0
     - 0
     - 404,261
     - 24,281 cells, views of L16
   * - L17
     - vpu_line
     - ECO, GDS
     - +0.294
     - 0.0
     - +0.041
     - 0
     - 0
     - 446,299
     - sign-off: 3 slew pins over
   * - L18
     - vpu_line
     - ECO, GDS
     - +0.477
     - 0.0
     - +0.040
     - 0
     - 0
     - 446,344
     - 29,807 cells; sign-off +0.206 / +0.014 ns
   * - T12
     - vpu
     - ECO, GDS
     - +0.107
     - 0.0
     - +0.025
     - 0
     - 0
     - 409,151
     - sign-off -0.424 ns, 189 slew pins
   * - T13
     - vpu
     - ECO, GDS
     - -0.162
     - -0.23
     - +0.042
     - 0
     - 0
     - 411,533
     - 25,005 cells; sign-off -0.644 / -0.002 ns
   * - L19
     - vpu_line
     - ECO, GDS
     - +0.48
     - 0.0
     - +0.040
     - 0
     - 0
     - 446,344
     - L18 rebuilt from a clean checkout; sign-off figures equal
   * - T14
     - vpu
     - ECO, GDS
     - -0.43
     - -5.83
     - -0.017
     - 0
     - 0
     - 411,366
     - T13 rebuilt; not signed off
   * - T15
     - vpu
     - ECO, GDS
     - -0.62
     - -20.78
     - +0.03
     - 0
     - 0
     - -
     - repeaters over 500 um; sign-off -0.671 ns
   * - T16
     - vpu
     - ECO, GDS
     - -0.22
     - -0.22
     - +0.028
     - 0
     - 0
     - 463,521
     - 27,446 cells; sign-off -0.505 / +0.009 ns
   * - T17
     - vpu
     - ECO, stopped in routing
     -
     -
     -
     -
     - 1,247
     -
     - far clock loads split; stopped
   * - L20
     - vpu_line
     - routed, stopped
     -
     -
     -
     - 0
     -
     -
     - root gate for work; root gate copied 12 times by the new gate split
   * - L21
     - vpu_line
     - detailed route
     -
     -
     -
     - 0
     - 0
     -
     - fixed gates left single; its ECO stopped on an edited script
   * - L22
     - vpu_line
     - ECO, GDS
     - +0.267
     - 0.0
     - +0.008
     - 0
     - 0
     - 420,349
     - ECO on sign-off's extraction; sign-off +0.151 / +0.036 ns
   * - T18
     - vpu
     - global route, failed
     - -2.548
     -
     -
     - 6
     -
     -
     - north-band control region; setup on test_mode, flow mode only
   * - T19
     - vpu
     - ECO, GDS
     - -2.073
     - -13.08
     - -0.112
     - 0
     - 0
     - 443,855
     - flow mode (test_mode); sign-off -1.855 / -0.095 ns
   * - L23
     - vpu_line
     - ECO, GDS
     - +0.08
     - 0.0
     - -0.04
     - 0
     - 0
     -
     - ECO sizes the tree's slow leaf; four SRAM-input nets over the slew limit
   * - L24
     - vpu_line
     - ECO, GDS
     - +0.22
     - 0.0
     - -0.04
     - 0
     - 0
     -
     - drivers sized by routed load; sign-off hold -0.044 ns, slew and skew met
   * - L25
     - vpu_line
     - ECO, GDS
     - +0.13
     - 0.0
     - -0.03
     - 0
     - 0
     - 422,537
     - L24 with the sizing ahead of the constraints; sign-off hold -0.043 ns
   * - L26
     - vpu_line
     - ECO, GDS
     - +0.03
     - 0.0
     - +0.03
     - 0
     - 0
     - 423,290
     - ECO repairs hold after routing; sign-off hold met, one SRAM pin's slew
   * - T20
     - vpu
     - global route, failed
     -
     -
     -
     - 0
     -
     -
     - GRT-0183 in the repair after global routing
   * - T21
     - vpu
     - ECO, GDS
     - -0.87
     - -2.96
     - -0.27
     - 0
     - 0
     - 439,045
     - flow mode (test_mode); sign-off -0.036 / -0.269 ns, one antenna net
   * - T22
     - vpu
     - ECO, GDS
     - -0.75
     - -3.30
     - +0.01
     - 0
     - 0
     - 441,081
     - on L26; three routes in the ECO; sign-off -0.063 / hold met

Records
-------

L1: long paths in the correction engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement of the partition missed by 6.5 ns. The worst path ran from
the normalization shift to the corrected word, 14.3 ns of logic in one stage,
followed by the lane multiply (3.5 ns over) and the tone multiply behind the line
number decode (2.9 ns over). We split the normalization tail into two stages with
the range checks a stage early, gave the lane an operand register and a separate
combine stage, split the tone multiplies into half products across the two
multiply stages, and sorted the tones into line order before the input register.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at detailed placement
     - WNS after repair
   * - L1
     - -6.524
     - not run
   * - L4
     - -2.023
     - -0.028
   * - L9
     - -2.668
     - +0.088

The first count of cells after synthesis gave 19,563 with one correction lane
and 22,650 with two (17,740 and 20,787 with the flow's Booth mapping), so
``LANES`` is 1, nearest the planned 18,000. The flow's own synthesis gives
28,366 placed cells (L9) once scan flops, buffers and repair are in.

L2 to L4: read registers and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In L2, 71 of the 128 SRAM read registers stood more than 50 um from their
SRAM's pins, and the core, sized from the synthesized area with a growth of
1.05, came out at 56.7%. The floorplan now fixes the read registers in front of
the SRAM outputs before placement, and sizes the core with a growth of 1.12 for
scan flops and repair. L4 had all 128 registers within 50 um and 52.2%; L9 has
52.5%.

T1 and T2: congestion in the north band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routability-driven global placement of the top diverged (GPL-0305). With a
north band of 120 um under the partitions, 4.1% of the tiles overflowed, along
the band where the 96-bit tone bus and the 112 returning bits run east. We
widened the partitions' side channels from 48 to 88 um, which made the
partitions wider and shorter (970 x 1,149 um against the plan's estimate of
880 x 990 um), and the north band to 250 um. T2 still diverged at 1.2% overflow,
and so did a run at a density of 0.35, so the top now places with the
routability mode off and congestion will be judged at global routing. The die
is 3,990 x 1,995 um, against the plan's estimate of 3,650 x 1,825 um.

T3b: exceptions lost at scan replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T3b missed by 12.95 ns on ``tdi`` and ``tms``. The crossing exceptions named the
synchronizers' flops, and ``scan_replace`` swapped those for new instances, so the
exceptions lost their ``-to`` pins and became blanket ``-from clock`` paths, which
also removed every hold check between the clocks. The floorplan hook now removes
the exceptions and reads the constraints again after the swap. The same run put
the east pins on the west edge (an x beyond the die) and made extra supply pins
where stripes reached the die edge; both were fixed in the pin and grid scripts.

T4 to T6: test ports in the flow's mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T4 missed by 1.75 ns, all on the flow's own timing of ``rst_n`` through the
test-mode reset bypass into the partitions and the staging SRAM enables, at a
budget of half the period. In the flow's mode ``scan_en`` and ``test_mode`` now
have no delay, and ``rst_n`` is an asynchronous input into its synchronizer in
``func`` and ``mbist``, bounded by a maximum delay. T6 is 0.093 ns short:

.. code-block:: text

   u_rx drop detector energy (square and sum in one cycle)   -0.093 ns
   east_ready into the east output registers                 -0.007 ns

Both are within the placed target of -0.43 ns. The detector will get a register
after the squares; ``east_ready`` is the hazard the plan names and is judged again
after the clock tree.

Bench and mutation runs
~~~~~~~~~~~~~~~~~~~~~~~

The first bench run on the whole RTL failed its latency check:

.. code-block:: text

   ERROR cycle 4197: tone 0 of symbol 2 took 17 cycles, limit 11

The west port took the first tone of a symbol into its skid and held it there
for the swap hold. ``west_ready`` now falls as soon as the last tone of a symbol
has been taken while a swap waits, so a first tone is never held once taken;
the figure fell to 9. The next full runs failed five of eleven runs on two
faults: a load in the packet right after a ``DROP_ACK`` was refused, because the
acknowledge reached the sequencer a cycle late, and tones 0 to 3 after a cut
symbol used the prefetched word of the cut symbol. After both fixes all runs
pass (commit e1d5ac3).

The first mutation run failed before drawing any mutant:

.. code-block:: text

   with no mutant on, run test=workload of vpu_tb does not pass on the RTL as
   Yosys reads it: east symbol 7 tone 0 line 0: got 1 -1, expected 1 -3

Yosys wrote the correction engine's variable-base field writes as reads at a
negative base, which Verilator simulates as zero. The fields are now written at
constant positions. The next mutation run caught 21 of 30 mutants over all
modules (bar 85%) and 13 of 20 in control logic (bar 70%); the survivors stand
in ``signoff/pending``.

L10 and L11: the partition's root clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the first clock tree the partition missed by 1.17 ns at the root gate's
enable:

.. code-block:: text

   rst_n (in) ... _2099_/Y (sg13g2_nand3b_1)  cap 0.10 pF  slew 1.31  9.19
   u_root_gate.u_cell/GATE clock gating setup       required 8.02  -1.17

The placer had put the gate in the middle of its loads, 500 um from the south
pins where its enable starts. The floorplan now fixes it beside the clock pin.
The enable then missed by 0.33 ns, because the gate is clocked at the root of a
tree with 2.5 ns of insertion while the port budgets count from the registers'
mean arrival. The inputs that open the gate now have 2.5 ns outside (3.0 ns for
``rst_n``) instead of 4.0, which the top's north band meets easily; L11 met
setup by 0.048 ns after the tree.

The tree builder puts macros on a tree of their own. The SRAM clock pins are
now taken off before the tree and joined to an ungated leaf afterwards, which
took the hold buffers after the tree from 279 to 96.

L11 to L16: global routing of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

L11 overflowed by 1,272, almost all over the lower SRAM, where Metal2 and
Metal4, the only vertical layers below Metal5, are blocked. With the lower SRAM
mirrored to face north, both SRAM interfaces sat in the band between the SRAMs
and every net between them and the main logic had to pass through the 88 um side
channels.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
   * - L11
     - lower SRAM faces north
     - 1,272
   * - L12
     - both SRAMs face south, the lower one's pins into the main logic
     - 1,869
   * - L13
     - bank A's collar fenced into the band
     - about 3,500
   * - L14
     - side channels 120 um, no cells beside the lower SRAM
     - 552
   * - L15
     - 45% of Metal2 kept free instead of 65%
     - 558
   * - L16
     - fence only for global placement, soft blockages in the channels
     - 0

In L12 the placer filled the band with fetch and correction logic, so that
about 520 nets crossed. The fence of L13 kept that logic out but also every
buffer created after it, which then stood south of the lower SRAM: L15's last 558
were bank A's own nets, crossing the SRAM to buffers that the fence had pushed
out. L16 takes the fence down after global placement and routed with no
overflow, no DRC marker and +0.158 ns in the flow's final report.

T7 to T9: the top's clock tree and port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree balances the partitions' 2.5 ns of insertion, so its registers
are clocked about 4.1 ns after the pin. T7 missed by 0.46 ns after the tree on
three kinds of path: ``east_ready`` into the 113 east load enables (the east
registers 0.45 ns ahead of the mean arrival and a chain of seven fan-out
buffers), the staging SRAMs' read data into their capture registers, and
``test_mode`` into the partitions in the flow's own mode. At global routing the
drop detectors' squares missed by 0.67 ns; the RTL now registers two halves of
the sum. T8 fenced the west and east port logic into 320 um at the ends of the
north band; the fences were off the row grid (DPL-0008). T9 aligned them, and
global routing then overflowed at their edges by about 1,300, so the fences were
dropped. The staging SRAMs' capture registers are now fixed at their pins, and
the east output registers' clock is delayed by three buffers.

T10 and T11: the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

T10 routed in 8.5 minutes with no DRC marker. Its global route stood at
-0.445 ns on ``east_ready`` into the skid's read pointer, with 0.20 pF of wire
between the pin and its input buffer. T11 moves that buffer to the pin and
delays the read pointer's clock too, and reached -0.120 ns at global routing.
After detailed routing and extraction both were much worse (-0.80 and -1.68 ns):

.. code-block:: text

   u_west.stage_valid[0]/Q (sdfrbpq_1)   cap 0.39 pF  slew 2.03
   _08478_/Y (nand2_1)                   cap 0.16 pF  slew 1.53
   _08479_/Y (nor2_1)                    cap 0.16 pF  slew 2.13
   u_seq.ctl_refetch[2]/D                              -1.68

Small cells drive long nets along the north band, whose extracted load is well
above the global router's estimate. These are left to the ECO on the routed
database.

L17, L18, T12 and T13: the ECO and the first whole sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO (``flow/eco.tcl``) reads the routed and filled database, extracts it,
splits clock nets with more than eight loads, buffers the scan ports, repairs
slew, capacitance, setup and hold, and routes every signal net again along the
new guides. Its first version kept the wires of untouched nets, and the router
stopped on non-orthogonal segments left on nets whose cells had been resized
(DRT-1010); one round of antenna repair left two violating nets at each level.
Routing everything again took 10 minutes at the partition and 9 at the top, and
antenna repair now alternates with routing until the check is clean.

.. list-table::
   :header-rows: 1

   * - run
     - ECO margins
     - flow's setup / hold
     - sign-off setup / hold
     - sign-off electrical
   * - L17
     - setup 0.25 ns
     - +0.294 / +0.041 ns
     - met
     - 3 slew pins
   * - L18
     - setup 0.6 ns, slew and capacitance 20%
     - +0.477 / +0.040 ns
     - +0.206 / +0.014 ns
     - 3 slew pins
   * - T12
     - setup 0.25 ns
     - +0.107 / +0.025 ns
     - -0.424 / -0.026 ns
     - 189 slew and 91 capacitance pins
   * - T13
     - setup 0.6 ns, slew and capacitance 20%
     - -0.162 / +0.042 ns
     - -0.644 / -0.002 ns
     - 157 slew and 86 capacitance pins

The partition of L18 passes 26 of sign-off's checks, DRC and LVS included; it
fails only three pins over the slew limit, by up to 0.016 ns, and leaves the
mutation bars open. Its figures are recorded in ``runs/signoff.csv``.

The top does not converge this way. Sign-off's slow extraction reads the long
north-band nets far above the flow's: ``load_slew6868`` drives 561 fF at the
slow corner against a limit of 300 fF, and the worst setup path runs from the
sequencer's ``ctl_op`` registers to their own feedback across the band
(-0.644 ns). The repair buffers that the ECO adds are placed by an estimate, and
the full reroute then makes their nets longer than estimated. The next pass is
in the floorplan: the top's own logic spreads over a 4.2 mm band at about 10%
utilization, and a tighter region for the sequencer, decoder and collect
registers would shorten these nets before any repair.

L19 and T14: the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were built again from a clean checkout on a new machine. The
partition came out equal to L18: its sign-off run gave the same figures to the
last digit, and ``runs/signoff.csv`` did not change. It took 28 minutes from
synthesis to GDS with the ECO. The top, now on the views of the routed
partition, ended at -0.43 ns in the flow's final report (T13: -0.16 ns). The
staged run's new sweep then found a tone held through a swap (see the RTL
freeze section of the specification), so T14 was not signed off.

T15 and T16: repeaters, clock nets and the east port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T15 adds repeaters on every wire over 500 um right after placement's resize
(``flow/vpu/resize.tcl``). On the T14 placement this took the resize stage from
-6.03 to -3.37 ns and TNS from -1,034 to -116 ns, and the routed database from
-1.58 to -1.21 ns with a TNS of -2.55 ns instead of -18.36 ns. Sign-off of T15
found three new faults, each with a clear cause:

.. code-block:: text

   setup  -0.671 ns  east_ready to u_east.east_data[73]/D, 56 endpoints,
                     through hold9776 (dlygate4sd3_1, 1.05 ns), put in by the ECO
   clocks  0.586 ns  port skew, u_east.east_data[96]/CLK at 4.852, mean 4.266
   clocks  398 ps    clock slew, u_west.broadcast_service[0]/CLK, 20 pins

The ECO's hold repair fixed a 0.02 ns shortfall against its 0.06 ns margin with
a delay cell on the shared fan-out of ``east_ready``. The three skew buffers on
the east registers' clock made them late at both corners in this tree. The
repeaters had also gone onto a gated clock net, which the resizer did not yet
know as a clock. T16 keeps clock nets out of the long-wire repair, uses two skew
buffers, and keeps the ``east_ready`` fan-out from hold cells in the ECO (setup
is repaired first, since setup repair stops on a kept net with ODB-0372).

.. list-table::
   :header-rows: 1

   * - sign-off, top
     - T13
     - T15
     - T16
   * - setup, slow
     - -0.644 ns
     - -0.671 ns, 56 endpoints
     - -0.505 ns, 1 endpoint
   * - hold, fast
     - -0.002 ns
     - +0.012 ns
     - +0.009 ns
   * - pins over slew or capacitance
     - 157 and 86
     - 0
     - 2 and 0
   * - clock pins over 150 ps at typical
     - -
     - 20
     - 14
   * - port skew
     - -
     - 0.586 ns
     - met

The last setup miss runs from the sequencer's ``ctl_op[11]`` to
``u_line3/row_in_valid``, one of the inputs that open the partition's root clock
gate and so have only 2.5 ns outside the partition. The partition's clock pin is
balanced 2.95 ns ahead of the top's registers, to allow for its own tree, and the
path then crosses most of the die with a ``nand2b_1`` driving 0.12 pF
(1.03 ns). The two slew pins sit on one net behind a repeater at the slow corner
(2.601 ns against 2.507 ns). The 14 clock pins are on one leaf of the
``broadcast_clock`` gated tree, where the tree builder put the four
``broadcast_service`` registers at x = 2,613 um with tone registers at
x = 1,220 to 1,450 um, 0.41 pF on one buffer.

T17: far clock loads, stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T17 tried two more ECO steps on the T16 routed database: clock loads more than
300 um from their driver moved to a copy of the driver among them (71 nets,
trunk nets among them), and repeaters on routed wires over 500 um (546 buffers).
Hold repair then needed 123 cells instead of 33, and detailed routing still
had 1,247 violations after eight iterations, so the run was stopped and T16
stands. A next try should split only leaf nets that drive registers.

The project's scripts on L19 and T16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift``, ``xsim``, ``flat-timing``, ``power``, ``ir-drop``,
``line-check-final`` and ``vpu-check-final`` ran on the final databases and the
sign-off netlists and parasitics of L19 and T16.

.. code-block:: text

   SCAN PASS              ten chains, 1,241 to 1,259 flops, 2,550 bits each
   XSIM PASS              no control output unknown after the resets
   PASS: VDD total 7.28 mV at full load, 0.758% at 1.25x (at most 2.0%)
   PASS: VSS total 7.36 mV at full load, 0.766% at 1.25x (at most 2.0%)
   FAIL: idle cell power is 25.0% of full load (at most 15%)
   PASS: two_lines cell power is 58.9% of full load (at most 60%)
   FAIL: setup func slow_1p08V_125C: -0.696 ns, u_seq.ctl_op[11]/Q to u_line3/u_root_gate.u_cell/GATE
   FAIL: hold func slow_1p08V_125C: -0.235 ns, east_ready to u_east.east_data[96]/D
   FAIL: func slow_1p08V_125C: 972 drivers without parasitics
   MISS: utilization 59.0%, planned 53 +- 2      (routed partition)
   FLOORPLAN CHECK PASSED                        (routed top)

The flat run's setup miss is sign-off's one, through the partition's netlist to
its root clock gate. Its hold miss comes from the reference of the port budgets:
the flat session takes the mean clock arrival over every register (3.44 ns at
the slow corner), and the east registers are clocked 1.5 ns after it. Idle power
(32.2 mW of cells against 128.6 mW at full load) is clock power: the clock
network takes 21.6 mW and the registers 9.4 mW, nearly all of it internal power
at their clock pins. The top's tree alone has 408 sg13g2_buf_16 and 52
sg13g2_buf_4, and it runs whether or not tones flow.

Sign-off of T16 and L19
~~~~~~~~~~~~~~~~~~~~~~~

The partition's whole run (L19) is OPEN: 28 checks pass and only its three slew
pins stand in the pending list. The top's whole run with ``--record`` is OPEN
too: 26 checks pass, DRC and LVS among them, and setup, the two slew pins, the
clock slew of one leaf, the mutation bar and the partition's open run stand in
the pending list. Its figures are in ``runs/signoff.csv``.

That run checks the top's DRC with the kit's deck but not its extra rules
(``[decks] extra_rules = false``), which a release runs. A run with them was
started as well. After 100 minutes, in one thread for each part, four of its six
extra parts had finished with no marker, and two were still running when this
record was written.

L20 to L22: the partition on the amended clock plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first measurement by clock branch on L19 and T16 (``make power-branches``,
excerpt in ``runs/power/clock_branches.txt``) put idle at 25.2% of full load.
The four root-gate branches took 18.4 mW of the 32.2 mW, because every root gate
was open in idle, and the top's ungated trunk 11.5 mW, of which 7.9 mW were 314
``sg13g2_buf_16``. The partition's root gate now opens for work only, its input
registers stand on the ungated branch, and the clock tree's buffers are chosen
by level. On L19's placed database the new buffer choice cut the partition
tree's power at full activity from 6.0 to 2.9 mW (``sg13g2_buf_8`` trunk every
200 um and ``sg13g2_buf_2`` leaves) and kept its latency.

L20 placed at 52.4% and met timing after placement repair, but the new gate
split copied the root gate as well, 52 copies in all, and the clock latency
spread from 2.50 to 3.89 ns at the slow corner:

.. code-block:: text

   [INFO FLW-0981] 52 clock gate copies for sinks in other regions
      2.50    3.89 latency
              1.39 skew

Gates that the floorplan fixes beside their enables' pins are no longer copied.
L21 also dropped the MAC's first-flag registers. Its clock tree had 39 copies of
inner gates and 283 hold cells after the tree (501 in L20). Its ECO stopped when
the ECO script was edited in mid-run, and L22 is that ECO run again on L21's
routed database with the new script, which reads sign-off's extraction at each
corner:

.. code-block:: text

   worst slack max -1.05          (before repair, sign-off's slow extraction)
   final ... 0.158 ... row_out_data[37]     (setup, with 0.15 ns of margin)
   [INFO RSZ-0032] Inserted 31 hold buffers.

Sign-off of L22 passes 26 checks, with setup +0.151 ns and hold +0.036 ns, and
its cell power at full load falls from 22.4 to 16.7 mW. It misses the port skew
of 7 of 527 port registers (``u_fetch.u_bank_b.read_returning`` at 3.042 ns
against a mean of 2.484 ns, limit 0.5 ns) and has 11 pins over the slew limit
(worst 3.761 ns against 2.507 ns) and one over the capacitance limit. The ECO's
``repair_design`` does not see those nets' routed parasitics. Both stand in
``signoff/pending``. The partition's insertion at the slow corner is now 1.74 to
2.95 ns in its timing view, against 1.76 to 2.56 ns in L19.

T18: a control region in the north band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T18 placed the top's logic by data flow in two regions: the sequencer, decoder
and TAP link at the middle of the north band, and the receive tap, detectors,
TAP, MBIST and reset synchronizer at the middle of the south band. The regions
are taken down after global placement, since repair buffers join no group and
detailed placement could not move 326 of them out (first try of T18). Global
routing then ended over capacity:

.. code-block:: text

   Total          2980873        475102           15.94%             6 /  3 / 138
   [ERROR GRT-0116] Global routing finished with congestion.

Every congested cell lay between x = 1,814 and 1,880 um and y = 790 and 1,020 um,
at the control region's west edge, where the tone, row and copy buses pass
between the staging SRAMs of lines 1 and 2. T19 keeps only the south region.

After the clock tree, both T18 and T19 show a setup miss of about 2.3 to 2.5 ns
from ``test_mode`` into a partition's ``test_mode`` pin in the flow's own mode,
which leaves the test controls free with no delay. Sign-off holds
``test_mode`` constant in every mode, so this path is not timed there.

T19: the unit on the amended clock plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T19 keeps only the south region and routed without overflow or DRC marker. Its
clock tree has 75 copies of gates, one per 300 um region of their registers, and
the fourteen clock pins over the slew limit of T16 are gone. Sign-off (whole run
with ``--record``) passes 27 checks, DRC, LVS, IR (0.273%), the mutation bars (26
of 30 and 16 of 20) and gatesim among them, and fails three:

.. code-block:: text

   setup/func/slow   -1.8546 ns  u_east.stall to u_west.u_broadcast_icg.u_cell_region1/GATE; 8 of 6642 endpoints miss
   hold/func/fast    -0.095  ns  east_ready to u_east.east_first; 1 of 6641 endpoints miss
   slew/func/slow    6 pins over; worst u_west.u_broadcast_icg.u_cell_region5/GATE 3.119 ns (at most 2.507)
   capacitance       1 pin over; worst fanout9946/X 488.1 fF (at most 300)

The setup and slew misses are the price of the gate split. The broadcast
register's gate was copied into every region of its registers along the band,
and each copy is clocked at the top of its own small tree, ahead of its
registers, while its enable comes from the stall register at the east end. The
single gate of T16 met timing and broke the clock-slew limit instead. The fix is
a registered enable beside each copy, or copies only within reach of the stall.
The cell power at full load in sign-off's workload fell from 128.1 (T16) to 100.2 mW
(clock network 10.1 mW).

The project's scripts on L22 and T19
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SCAN PASS              ten chains, 1,244 to 1,256 flops, 2,544 bits each
   XSIM PASS
   PASS: VDD total 5.84 mV at full load, 0.608% at 1.25x (at most 2.0%), worst at u_line1
   PASS: VSS total 4.68 mV at full load, 0.487% at 1.25x (at most 2.0%), worst at u_line1
   FAIL: idle cell power is 15.4% of full load (at most 15%)
   PASS: two_lines cell power is 60.0% of full load (at most 60%)
   FAIL: setup func slow_1p08V_125C: -1.854 ns, u_east.stall$_SDFF_PN0_/Q to u_west.u_broadcast_icg.u_cell_region1/GATE
   FAIL: hold func slow_1p08V_125C: -0.528 ns, east_ready to u_east.east_first$_SDFFE_PN0P_/D
   FAIL: func slow_1p08V_125C: 1151 drivers without parasitics
   MISS: utilization 55.6%, planned 53 +- 2      (routed partition)

Idle power fell from 32.2 to 16.1 mW and full load from 128.1 to 104.3 mW
(``runs/power/T19.txt``). Each partition draws 0.9 mW in idle, against 4.6 mW in
L19. The top's own cells take 12.4 mW of the 16.1, 8.1 mW of it in clock buffers,
since the top's tree still runs through idle with the delay that meets the
partitions' insertion. That tree and the top's ungated control groups are the
next work on idle power.

The ECO on routed loads (T19 trial, L23 to L25)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T19's setup miss was not the gate copies' clock. Its path, from sign-off's
report:

.. code-block:: text

     5  488.0728    3.0702    2.1466   12.0357 ^ fanout9946/X (sg13g2_buf_1)
     8  230.8040    1.4435    1.6328   13.6685 ^ fanout9945/X (sg13g2_buf_1)
                    1.4460    0.0515   13.7200 ^ u_west.u_broadcast_icg.u_cell_region1/GATE (sg13g2_slgcp_1)
                                      -1.8547   slack (VIOLATED)

Both buffers were made by the ECO's ``repair_design``. The ECO read sign-off's
extraction but never estimated parasitics, so the resizer had no wire model for
the nets that it made, and sized a buffer for its pins' load alone; and under the
kit's ``MATCH_CELL_FOOTPRINT`` it could not strengthen a buffer, only add one.
The same two buffers made the slew and capacitance misses of T19. The partition's
slew misses were of another kind: four nets from ``sg13g2_o21ai_1`` gates into
bank A's SRAM inputs, whose routes go round the SRAM. The resizer reads them over
the limit from the extraction, but buffers along a Steiner estimate that misses
the detour, and so does nothing (its second pass in L23 reported 17 slew
violations, 0 cells resized, 0 buffers). Its port skew miss came from one leaf
buffer of the partition's tree, ``clkbuf_leaf_4_clk_line`` (``sg13g2_buf_2``),
with 0.21 pF of routed wire to four collar gates and an output slew of 0.72 ns.

The ECO now: sizes each clock buffer whose output slew is over 0.25 ns to
``sg13g2_buf_8``, and each driver of a net over 80% of the slew limit or over its
capacitance limit to the strongest cell of its kind, or puts a ``sg13g2_buf_8``
behind it where it is the strongest already (``flow/routed_drivers.tcl``); makes
placement estimates ahead of its repair, with the extraction read over them;
resizes without the footprint rule, since it places and routes every net again;
repairs the limits once more after timing repair; routes globally in full after
the repair (incremental global routing stopped on a pin that setup repair had
moved, GRT-0703); and extracts its result again for its log.

On T19's routed database, the first such ECO (a trial in a copy of the run's
folder) gave, by a sign-off-like check of the project (``func`` mode, sign-off's
scaling of the kit's extraction):

.. code-block:: text

   setup slow  -0.07 ns  row_bus_valid[3]      (T19: -1.855 ns)
   hold  slow  -0.03 ns  u_stage.g_row[3].u_collar.bist_enable
   hold  fast  -0.06 ns  east_ready to u_east.east_first
   slew        2 pins over, worst _11957_/Y 2.87 ns (T19: 6 pins, 3.119 ns)

In that trial the east output registers took hold cells on their own input nets
and fell 0.16 ns short of setup; the ECO now keeps every net behind
``east_ready`` free of hold cells, and then opens a register's own input net only
where that register is still short of hold.

L23 to L25 are the partition's ECO of this kind, from L22's routed database. L23
sized only the slow leaf of the tree; L24 added the signal drivers, and its
sign-off run, stopped after the timing and electrical checks, found slew,
capacitance and port skew met and hold 0.044 ns short. Sign-off of L25 (whole
run with ``--record``) finds the same, with one miss:

.. code-block:: text

   hold/func/fast_1p32V_m40C: -0.043285 ns (at least 0), bist_clear to bist_clear_held$_SDFF_PN0_/D; 7 of 5391 endpoints miss, by 0.1551 ns in all

The BIST input registers that feed the root gate's enable sit on the ungated
branch behind a delay chain of the tree, 0.27 ns after the register from which
the port budgets count. The ECO's hold repair ended at +0.060 ns before its
re-route, and its own extraction after the re-route reads -0.03 ns; L22 passed
at +0.036 ns. L24 read the constraints before its sizing and L25 after it, with
the same result, so the moved reference register is not the cause. A hold check
and repair after the re-route is the next step.

T20 and T21: the unit on the new ECO, with small delay buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder makes its delay buffers, which meet the partitions' insertion,
of the root buffer's cell. T19 held 284 ``sg13g2_buf_8`` delay buffers on the
ungated part of the tree, which switch on every edge: 3.6 mW at the typical
corner, with every clock toggling, of the unit's 16.1 mW in idle. A stage in a
chain drives only the next stage, so after the tree is built the inner stages of
each chain take ``sg13g2_buf_2``, and the chain's stage count is set again until
its delay is back within a stage (``flow/delay_chains.tcl``). On T19's tree, with
the placement estimates:

.. code-block:: text

   delay buffers, typical, every clock toggling   3.630 mW -> 1.572 mW (all stages sg13g2_buf_2)
   29 delay chains: 258 stages of the root buffer, now 227 with inner stages of sg13g2_buf_2; largest change of a chain's delay 0.089 ns
   clock arrival, u_east.stall / u_west.west_ready / row_bus_valid[3]   5.697 / 5.584 / 5.674 -> 5.700 / 5.587 / 5.677 ns

T20, the first unit run on L24's views with this and the new ECO, stopped at
global routing: the repair after global routing re-routes each net it changes in
the router's incremental mode, which ended on a gated clock net of the row bus
with ``[ERROR GRT-0183] ... heap underflow during 3D maze routing``. That repair
is now left out (``SKIP_INCREMENTAL_REPAIR``); the ECO repairs the routed design.
T21 (on L25's views) then routed, and sign-off (whole run with ``--record``)
passes 26 checks, DRC, LVS, IR, mutants, faults and gatesim among them:

.. code-block:: text

   FAIL  antenna      row_out_addr[15] on Metal3 at hold9077/A (ratio 436.08, at most 200.00)
   FAIL  electrical   slew: 2 pins over; worst _11949_/A 2.577 ns (at most 2.507)
   OPEN  slack        setup/func/slow: -0.036481 ns, west_cfg to u_west.west_ready; 1 of 6642 endpoints
                      hold/func/slow:  -0.26881 ns, u_stage.copy_data[251]/Q to u_stage.g_row[3].u_collar.capture[60]/SCD; 5 of 6641 endpoints
                      hold/func/fast:  -0.10304 ns, the same path; 7 of 6641 endpoints
   FAIL  clocks       port_skew/func/slow/clk_core: 0.54278 ns (at most 0.5), u_west.skid_head[6] at 5.37, mean 4.828; 9 of 530 port registers

Against T19 the broadcast gate's setup miss (-1.855 ns) and the capacitance miss
are gone, and the cell power in sign-off's workload fell from 100.2 to 98.3 mW.
The hold misses are scan inputs between two gated branches, 1.17 ns apart at the
slow corner; the ECO's hold repair had met them before its re-route (+0.003 ns at
the last of its endpoints), and the routed clock nets took it back. The antenna
net kept its violation through the ECO's four rounds of diodes. The port skew
miss was not traced; T19 met that limit, and T21 differs from it in the delay
chains, the ECO and the skipped repair after global routing.

L26: hold repaired after the re-route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO now extracts its routed result, and while hold is short or its driver
sizing finds a net over 80% of the slew limit, it repairs hold on that extraction
and routes again, at most twice. In L26 the first route left hold at -0.034 ns
(its own check, every mode at once), the second at +0.036 ns with one driver to
size, and the third at +0.03 ns. Sign-off of L26 meets setup and hold in every
mode and corner and finds one pin over its slew limit:

.. code-block:: text

   slew/func/slow_1p08V_125C: 1 pins over; worst u_fetch.u_bank_a.u_sram/u_macro/A_DIN[30] 0.6317 ns (at most 0.5952)

The SRAM's data pins carry a limit of their own, below the kit's 2.507 ns. The
driver sizing sets a design-wide ``max_transition`` for its report and then sets
it back to 2.507 ns, and that value stands over the SRAM pins' limits for the rest
of the ECO: its repair did not see this pin, and neither did its own final
check, which the project's sign-off-like check without that setting flags at
0.63 ns. The sizing should leave the constraint as it found it; this was found
after L26 and T22 were under way, and is left for the next run.

T22: the unit on L26
~~~~~~~~~~~~~~~~~~~~

T22 is the unit's flow from synthesis on L26's views, with the ECO of L26. The
ECO's routed result came out of its first route at -0.049 ns of hold and of its
second at -0.061 ns (scan inputs of the east and collar registers), each repaired
to +0.049 ns before routing again, and of its third at +0.01 ns by its own check.
Sign-off (whole run with ``--record``) passes antenna, hold in every mode and
corner, DRC, LVS, IR, mutants, faults and gatesim among its checks, and finds:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.062771 ns, u_stage.g_row[3].u_collar.u_sram/u_macro/A_DOUT[56] to u_stage.g_row[3].u_collar.capture[56]$_DFFE_PP_/D; 1 of 6642 endpoints miss
   slew/func/slow_1p08V_125C: 2 pins over; worst _11959_/C 2.688 ns (at most 2.507), _11957_/Y 2.687 ns (at most 2.507)
   port_skew/func/slow_1p08V_125C/clk_core: 0.5294 ns (at most 0.5), u_west.skid_head[6]$_DFF_P_/CLK at 5.381, mean 4.851; 8 of 530 port registers over
   slew/func/typ_1p20V_25C: 169.22 ps (at most 150), u_seq.ctl_refetch[3]$_SDFF_PN0_/CLK; 1 of 2600 pins over

The setup path and the slew pins are new in the third route, which no round of
the ECO checks; the setup path is an SRAM read through a ``sg13g2_nand2_1`` with
97 fF of wire. The clock pin hangs on a ``sg13g2_buf_8`` with five registers and
0.28 ns at the slow corner, which the ECO's clock sizing leaves, since it stops
at that cell. The port skew miss is that of T21. The full run's verdict reads
FAIL because the pending list still held T19's hold row and no clock rows when
it ran; those rows are now written (``signoff/pending``).

The project's scripts on L26 and T22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   SCAN PASS
   XSIM PASS
   PASS: idle cell power is 14.0% of full load (at most 15%)
   PASS: two_lines cell power is 59.3% of full load (at most 60%)
   PASS: VDD total 9.55 mV at full load, 0.995% at 1.25x (at most 2.0%), worst at the top's own cells
   PASS: VSS total 4.66 mV at full load, 0.485% at 1.25x (at most 2.0%), worst at u_line1
   PASS: func slow_1p08V_125C: every driver with a load has parasitics, 0 of them in part; 1148 drivers of no load (the tree's dummy loads) have none
   FAIL: setup func slow_1p08V_125C: -0.063 ns, u_stage.g_row[3].u_collar.u_sram/u_macro/A_DOUT[56] to u_stage.g_row[3].u_collar.capture[56]$_DFFE_PP_/D
   FAIL: hold func slow_1p08V_125C: -0.326 ns, east_ready to u_east.east_data[48]$_DFFE_PP_/D
   FLOORPLAN CHECK PASSED                        (routed unit)
   MISS: utilization 56.0%, planned 53 +- 2      (routed partition)

Idle power fell from 16.1 to 14.3 mW and full load from 104.3 to 102.5 mW
(``runs/power/T22.txt``), so idle is now 14.0% of full load against 15%. The
small delay buffers take about 2 mW off every workload. The flat check's
parasitics now pass: the 1,151 drivers without parasitics of T19 were all the
tree's dummy loads (``clkload*``), whose outputs reach nothing; the check fails
only on a driver with a load, and a session that reads the top's parasitics for
the partitions fails with 102,692 such drivers. Its remaining misses come from
its port budgets, which it still counts from the mean over every register.
make views, make cell-breakdown (``runs/cells.txt``) and make power-branches
(``runs/power/T22.txt``) were run on L26 and T22; the top's cells outside any
block now take 6.3 mW in idle (8.1 mW on T19), and the ungated clock trunk
8.4 mW of cells and register clock pins.

L27 and L28: every route of the ECO checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were built again from synthesis on a new machine, from an empty
build folder and a tree with no local change. The partition's flow to
``5_route.odb`` took 25 minutes on 8 threads. The ECO changed in four ways ahead
of L27: its driver sizing judges each pin against its own slew limit and sets no
design-wide limit (so the SRAM pins' lower limits stand, and the first sizing
found 15 pins over them, where L26's found none); clock sizing reads the slew at
the load pins and may go on to ``sg13g2_buf_16``; every route is extracted and
checked; and a round repairs setup as well as hold.

L27's ECO stopped in its second round:

.. code-block:: text

   [INFO FLW-0988] route 1: worst setup slack -0.167 ns, hold -0.076 ns
   [INFO FLW-0988] route 2: worst setup slack -1.318 ns, hold 0.058 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_mac/fanout3092/X' and net 'u_mac/net3091' at grid (406800, 39600): found route to 7 pins, expected 8

Each round had run ``repair_design`` after the setup and hold repair. With the
design globally routed, the resizer builds its buffer trees from the global
routes, which the repair has left behind, and the buffers that it placed that way
in the first round gave the second route its 1.3 ns miss; in the second it
stopped. The rounds no longer run it; the driver sizing covers slew and
capacitance there.

L28 ran the ECO on the same routed database with four routes:

.. code-block:: text

   [INFO FLW-0988] route 1: worst setup slack -0.167 ns, hold -0.076 ns
   [INFO FLW-0988] route 2: worst setup slack 0.119 ns, hold 0.057 ns
   [INFO FLW-0988] route 3: worst setup slack -0.014 ns, hold 0.033 ns
   [INFO FLW-0988] route 4: worst setup slack 0.152 ns, hold 0.065 ns

The second route met timing, but its driver sizing found nets over 80% of the
slew limit and one SRAM pin over its own, so the rounds went on; the third route
came out short on ``rst_n`` into bank A's SRAM enable, and the fourth met timing
again with one net at 0.31 pF against 0.30. Sign-off of L28 (stopped once these
were known) found:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _2812_/Y 305.7 fF (at most 300)
   fail rules/Min_Area/Metal2: 8722 in .../routing/violations.txt: _0001_ at 148.800 545.160 um, ...
   fail rules/Min_Area/Metal3: 869 in .../routing/violations.txt
   fail rules/Min_Area/Metal4: 201 in .../routing/violations.txt
   fail rules/Metal_Spacing/Metal2: 2, rules/NS_Metal/Metal4: 1

and passed setup, hold, clocks, LVS and antenna. Sign-off notes that the
extraction drops the router's patches, so the database must be written before
it; L28's ECO wrote its database after the extraction of its last route. The
ECO now fills and writes each route before extracting it, and keeps the first
route that meets timing and every pin's limit, or else the best-timed route
with no pin over its limit. A round repairs setup whenever a route leaves less
than the repair's margin (0.15 ns), since L28's second route had +0.119 ns on
the path that its third then missed. The routed partition checks at 56.1%
utilization; the specification sets the target after placement, where L27 is at
52.1% (the final floorplan check now reports the routed figure and judges the
placed one).

T23: the unit's trial on the routed partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T23 ran the unit's flow in a scratch folder on views of L27's routed partition
before its ECO (``5_route.odb``), while the partition's ECO ran, to see the
unit's tree and ECO early. Synthesis to global routing took 12 minutes. Its
port registers, read as sign-off's constraint helper reads them, spread from
-0.40 to +0.56 ns about the mean at global routing (slow corner):

.. code-block:: text

   -0.395 u_west.skid_head[67]$_DFF_P_  <- clkbuf_2_1__f_u_west.u_head_icg.u_cell_region3_clock (sg13g2_buf_8)
   +0.561 u_west.skid_tail[29]$_DFF_P_  <- clkbuf_1_0__f_u_west.u_tail_icg.u_cell_region4_clock (sg13g2_buf_8)

The late tail registers sit behind a run of six ``sg13g2_buf_8`` delay stages
(``delaybuf_198`` to ``delaybuf_204``) that the tree builder put between the
trunk and their region gate; their leaf drivers are already ``sg13g2_buf_8``,
so the ECO's leaf sizing could do nothing for them. The ECO now takes out, above
a late port register, the nearest delay stage with one load whose removal leaves
every port register below it within the limit. On T23's routed database its
first extraction found 55 port registers over 0.40 ns (worst +0.761 ns); over
three rounds four stages came out (``delaybuf_199`` and ``delaybuf_202``, then
``delaybuf_198``, then ``delaybuf_201``), and the worst came to +0.540 and then
+0.407 ns; that ECO did not read the arrivals after its third removal (it now
does).

T23's ECO then reported a worst setup slack of -1.54 ns after its first route,
from ``test_mode`` into a partition's clock gates (the partition's Liberty
gives ``test_mode`` a setup of 5.1 ns). The flow's constraints leave the test
controls free, and no sign-off mode times that path: func and mbist hold
``test_mode`` and ``scan_en`` at 0, and shift holds them at 1 with a 40 ns
period. Every round would have repaired and routed again for it. The unit's ECO
now judges and repairs setup with those two ports held at 0
(``ECO_FUNCTIONAL_CASE``), and hold with them free; on T23's routed database
that reads +0.034 ns where the flow's mode reads -1.73 ns. T23 was stopped in
its second round.

Not run yet
~~~~~~~~~~~

The kit's density rules were not checked at either level (sign-off notes this;
``[decks] density`` is not set, and no metal fill is drawn).

On L26 and T22, ``signoff run --release`` and a clean-checkout ``make signoff``
were not run. The ECO's trial on T19's routed database ran in a copy of that run's folder and was
checked by the project's sign-off-like session, not by ``signoff``.
