Runs
====

Every flow run of both levels, in order. Timing is at the slow corner for setup
and the fast corner for hold, with 5% OCV and the clock uncertainty, with ideal
clocks (no clock tree yet) and placement parasitics. No run has been routed, so
the overflow and DRC columns are empty. Area is standard-cell area without fill.
The partition's utilization follows the specification's definition.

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

Not run yet
~~~~~~~~~~~

No clock tree, routing, GDS, extraction or full sign-off run exists. The
partition views used by the top come from the placed database with the
pre-tree clock insertion removed, so timing across the partition boundary is
an estimate. Flat timing, power and IR drop have not been run.
