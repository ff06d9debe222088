Integration notes
=================

``vpu`` goes into the chip as one hard block, with the four hardened
``vpu_line`` partitions and all twelve SRAMs inside it. We hand over the layout
of the repaired RTL: the views of the partition's run L34 and the unit's run
T39. ``make views`` writes all 27 of them, and ``build/views/MANIFEST.txt``
names the run and the commit of each file (see `Hand-off views`_).

**This layout is signed off at the partition and not at the unit.** Sign-off of
L34 gives SIGNOFF PASS (28 checks). Sign-off of T39 gives SIGNOFF OPEN on the
mutation test alone (25 of 30 mutants caught, against 26), and all 31 other
checks pass. The miss is the testbench's mutation score, not a fault of the
layout, and it stands in ``signoff/pending``, so hand-off goes on from this
layout as the best routed database. Neither run was built by one ``make -k signoff`` from a clean
checkout. Both levels went stage by stage through the make targets in one build
folder, and the unit's stages up to the route ran on the constraints before the
bound of ``trst_n`` was mended (*Runs*, sections *L34*, *T38* and *T39*).

Release 1.1 (partition L32, unit T36, commit 97f24b4) remains the last layout
that signs off at both levels, and it was rebuilt byte for byte by ``make
signoff`` from a clean checkout. Its RTL carries the four defects that
*honeyberry-vpu* lists: symbols cut in a row take 10 to 12 cycles from west to
east, a BIST start requested just before a core reset is carried out after it,
a status request aborted by a core reset reads fresh 1 with status 0, and the
TAP's start state can start a BIST run at power-up. We therefore no longer hand
it over. What is left open is listed in *honeyberry-vpu*, section *Open items*.

What the ports do is specified in *Interface of vpu*. Here we give what the
chip's floorplan, supplies, clock tree, resets and test need from it. Every
figure below is from L34 or T39 unless it names an older run. The outline, pins
and supply taps are those of both releases. We checked them against the LEF and
the east pin table of T39, and they are unchanged since run T16. The unit's
clock arrivals have moved a little from release 1.1 (see `Boundary timing`_),
and ``trst_n`` now also enters the core's clock domain. Three results were not
measured again on L34 and T39, and they keep the runs they come from:

* the hold of ``east_ready`` with the budgets counted from the mean over every
  register, partitions included (L19 and T16),
* the kit's extra DRC rules on the unit (T16),
* the time that ``make views`` takes (L32 and T36).

Outline and blockages
---------------------

The die is 4,247.04 x 2,123.52 um, a 2:1 rectangle with its origin at the lower
left corner. The outline has been frozen since run T11, and run T39 is built on
it. The four partitions stand in one row along the north edge, line 0 at the
west, and the unit's own logic and staging SRAMs fill the band along the south
edge.

The unit routes signals on Metal2 to TopMetal1, and Metal1 carries only the
cells' pins and rails. Its grid has Metal1 rails, vertical TopMetal1 stripes
(4 um wide every 60 um) and horizontal TopMetal2 stripes (10 um wide every
60 um, the longest from x = 18.08 to 4,222.08 um). Over each staging SRAM,
Metal5 stripes (2 um wide every 15.12 um) join the SRAM's Metal4 supply pins to
the TopMetal1 stripes. The partitions route signals on Metal2 to Metal5 and
have their supply pins on TopMetal1. The
LEF of run T39 obstructs every layer from Metal1 to TopMetal2 over the whole
outline, except a strip of 9.87 um along the north edge (above y = 2,113.65 um).
The chip must route no signal over the unit.

Pins
----

Signal pins are 0.24 x 1.0 um shapes at the die edge, on Metal3 on the west and
east edges and on Metal4 on the south edge. Buses run with bit 0 first, from
south to north on the side edges and from west to east on the south edge. The
north edge has supply taps only. The positions below are pin centres in the LEF
of run T39.

The west pins are centred on the north band, at a pitch of 1.26 um and
x = 0.50 um. Line l's tone is ``west_data[24l+23:24l]``, real part in the upper
12 bits.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - west pins, south to north
     - y (um)
   * - ``west_ready``
     - 847.56
   * - ``west_valid``
     - 848.82
   * - ``west_first``
     - 850.08
   * - ``west_cfg``
     - 851.34
   * - ``west_data[0]`` to ``west_data[95]``
     - 852.60 to 972.30

The east pins follow the pin table that ``make views`` writes from the final
database (``vpu_east_pins.txt``). They are at x = 4,246.54 um and a pitch of
1.26 um, so ``east_data[i]`` is at y = 842.52 + 1.26 i um. Each line's 28 bits
stay together, imaginary part below the real part, so the route across the modem
to the shared IFFT can run as four buses of 28 without crossings.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - east pins, south to north
     - bits
     - y (um)
   * - ``east_ready``, ``east_valid``, ``east_first``
     -
     - 838.74, 840.00, 841.26
   * - line 0, imaginary and real
     - [13:0], [27:14]
     - 842.52 to 876.54
   * - line 1, imaginary and real
     - [41:28], [55:42]
     - 877.80 to 911.82
   * - line 2, imaginary and real
     - [69:56], [83:70]
     - 913.08 to 947.10
   * - line 3, imaginary and real
     - [97:84], [111:98]
     - 948.36 to 982.38

On the south edge the pins are at a pitch of 2.4 um, with ``clk_core`` at the
middle of the edge. The test controls and the receive tap are west of it, and
the reset, the TAP and the scan outputs east of it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - south pins, west to east
     - x (um)
   * - ``scan_en``, ``test_mode``
     - 1,849.92, 1,852.32
   * - ``scan_in[0]`` to ``scan_in[9]``
     - 1,854.72 to 1,876.32
   * - ``rx_valid``, ``rx_first``
     - 1,878.72, 1,881.12
   * - ``rx_quiet[0]`` to ``rx_quiet[3]``
     - 1,883.52 to 1,890.72
   * - ``rx_data[0]`` to ``rx_data[95]``
     - 1,893.12 to 2,121.12
   * - ``clk_core``
     - 2,123.52
   * - ``rst_n``, ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - 2,125.92 to 2,137.92
   * - ``scan_out[0]`` to ``scan_out[9]``
     - 2,140.32 to 2,161.92

Supplies
--------

In the LEF of run T39 each rail has six taps on TopMetal2, three on each long
edge, centred at x = 707.84, 2,123.52 and 3,539.20 um. Each tap is a 20 x 10 um
piece of the rail's outermost TopMetal2 stripe, and the taps are the unit's only
supply pins.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - edge
     - rail
     - y (um)
   * - north
     - VDD
     - 2,086.34 to 2,096.34
   * - north
     - VSS
     - 2,056.34 to 2,066.34
   * - south
     - VDD
     - 46.34 to 56.34
   * - south
     - VSS
     - 16.34 to 26.34

The chip's grid must feed all six taps of each rail. Note that on each edge one
row lies behind the other rail's stripe (VDD on the south, VSS on the north).
That stripe runs across the whole core on TopMetal2, the kit's top metal, and
the LEF obstructs TopMetal1 below it. A feed to the inner row therefore cannot
come straight in from the edge on either layer, and it has to be planned on the
unit's GDS.

The tap currents below come from ``make ir-drop`` on runs L34 and T39. They are
estimates at the typical corner (1.20 V, 25 C) with SRAM power from the SRAM's
Liberty model alone. Full load is the correction window of the workload run
(four lines, every tone, a leave correction running), 102.77 mW in all. Idle has
quiet symbols on every line with the detectors running (10.69 mW), and the
two-line workload has lines 2 and 3 dropped (49.72 mW). Currents are in mA, and
the last row gives the total that the report finds on the taps of each rail.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - tap, x (um)
     - VDD full
     - VDD idle
     - VDD two
     - VSS full
     - VSS idle
     - VSS two
   * - north, 707.84
     - 22.37
     - 1.02
     - 12.43
     - 20.85
     - 0.88
     - 10.97
   * - north, 2,123.52
     - 19.35
     - 0.86
     - 8.01
     - 21.89
     - 1.11
     - 9.33
   * - north, 3,539.20
     - 21.02
     - 0.78
     - 4.69
     - 19.15
     - 0.98
     - 5.66
   * - south, 707.84
     - 7.15
     - 2.11
     - 5.04
     - 7.36
     - 2.13
     - 4.90
   * - south, 2,123.52
     - 9.28
     - 2.54
     - 6.58
     - 9.55
     - 2.43
     - 6.28
   * - south, 3,539.20
     - 6.49
     - 1.60
     - 4.68
     - 6.84
     - 1.38
     - 4.29
   * - all six
     - 85.65
     - 8.91
     - 41.43
     - 85.64
     - 8.91
     - 41.43

The north taps carry 72 to 73% of the full-load current, because the
partitions stand along the north edge. At idle the south taps carry the larger
part, since the top's own cells and SRAMs then draw 8.62 of the 10.69 mW.

The specification's static drop limit of 2% per rail at 1.25 times full load is
shared out as 1.2% for the top and 0.4% for the partition at full load. With
ideal supplies at the six taps, ``make ir-drop`` gives these drops on L34 and
T39:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - drop
     - VDD
     - VSS
   * - top at full load (limit 1.2%)
     - 4.96 mV, 0.413%
     - 4.05 mV, 0.337%
   * - partition at full load (limit 0.4%)
     - 0.40 mV, 0.034%
     - 0.41 mV, 0.034%
   * - total at 1.25 times full load (limit 2%)
     - 6.20 mV, 0.516%
     - 5.06 mV, 0.421%

``make ir-drop`` passes on L34 and T39. The totals are worst at the top's own
cells, and the chip's own drop up to the taps adds to them. Release 1.1 failed
on the partition's VDD share (0.557%, with a total of 0.894% at 1.25 times full
load), at single via stacks between the Metal1 rails and the TopMetal1 stripes.
The partition's Metal5 straps on every rail, with a stack every 15.36 um, took
that share to 0.034%.

Boundary timing
---------------

Every port is timed against ``clk_core`` or ``tck``, with an ``sg13g2_buf_2``
driving each input, 20 fF on each east output and 10 fF on the other outputs. The
minimum delay is 0 ns on every port. In ``shift`` every ``clk_core`` port gets
half of the 40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 26 30 10 17 17

   * - group
     - ports
     - clock
     - ``func``, ``mbist``
     - ``shift``
   * - tone in, west
     - ``west_valid``, ``west_first``, ``west_cfg``, ``west_data`` in,
       ``west_ready`` out
     - ``clk_core``
     - 3.8 ns in and out
     - 20 ns
   * - tone out, east
     - ``east_valid``, ``east_first``, ``east_data`` out, ``east_ready`` in
     - ``clk_core``
     - 5.5 ns in and out
     - 20 ns
   * - receive tap, south
     - ``rx_valid``, ``rx_first``, ``rx_quiet``, ``rx_data`` in
     - ``clk_core``
     - 4.3 ns in
     - 20 ns
   * - TAP, south
     - ``tms``, ``tdi``, ``trst_n`` in, ``tdo`` out
     - ``tck``
     - 20 ns in and out
     - 20 ns
   * - scan data, south
     - ``scan_in`` in
     - ``clk_core``
     - 4.255 ns in
     - 20 ns
   * - scan controls, south
     - ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - ``clk_core``
     - held at 0
     - 20 ns
   * - reset, south
     - ``rst_n`` in
     - ``clk_core``
     - asynchronous
     - 20 ns

The budgets count from the mean clock arrival at the unit's own registers, not
from the clock pin, as sign-off counts them (``signoff help timing``). The
partitions' registers are not part of that mean. The constraints give each
budget against the clock pin of the one register that is nearest to that mean at
all three corners. Sign-off of run T39 measures these mean arrivals, and in
``func`` every ``clk_core`` port register is clocked within 0.5 ns of the mean.
Release 1.1's means (run T36) are given beside them, because this layout moved
them.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 20 20

   * - corner
     - ``clk_core`` mean arrival
     - ``tck`` mean arrival
     - worst ``clk_core`` port register offset in ``func``
     - ``clk_core`` mean arrival in release 1.1 (T36)
   * - slow, 1.08 V, 125 C
     - 3.301 ns
     - 0.761 ns
     - 0.405 ns
     - 3.212 ns
   * - typical, 1.20 V, 25 C
     - 2.050 ns
     - 0.462 ns
     - 0.301 ns
     - 2.018 ns
   * - fast, 1.32 V, -40 C
     - 1.343 ns
     - 0.289 ns
     - 0.235 ns
     - 1.350 ns

In ``func`` and ``mbist``, ``rst_n`` meets only the first stage of its two-flop
synchronizer, bounded to one period (8.51 ns) with no hold check, so it may be
driven asynchronously.

``trst_n`` is timed against ``tck`` like the other TAP inputs, and it now also
enters the core's domain through a two-flop synchronizer
(``u_tap_link.u_sync``), which lets the core ignore the TAP's requests while
the TAP is in reset. The path from the port to the first stage is bounded
to 20 + 8.51 ns, the TAP's input delay and one core period, and it has no hold
check from ``tck``. The unit's Liberty views therefore carry a setup and a hold arc
from ``trst_n`` to ``clk_core`` beside those to ``tck`` (-2.14 and 2.60 ns at
the slow corner, each the larger of its rising and falling arc). The chip
should treat ``trst_n`` as asynchronous to ``clk_core`` and not time it against
that clock, since the synchronizer may take it at any phase.

The unit's Liberty views give the same budgets at the ``clk_core`` pin, with
the insertion in every arc, and carry the insertion itself as min and max clock
tree paths (table under `Hand-off views`_).

The chip's tree must drive ``clk_core`` at the middle of the south edge and
balance the chip's port registers against the unit's insertion, so that they are
clocked near the mean arrival above. The clock then reaches the unit's pin
earlier than those registers by about that mean arrival (3.301 ns at the slow
corner). A register clocked early loses hold margin at the unit's inputs, and
one clocked late loses setup on its outputs. The max clock tree path in the
unit's Liberty (3.67 ns rising at the slow corner) ends at the latest of the
unit's port registers at every corner (``u_east.east_data[26]`` at slow,
``u_west.skid_head[82]`` at typical and ``u_west.input_beat[50]`` at fast), the
same registers that sign-off finds furthest from the mean. The Liberty's paths
are written without derates, and the mean above is sign-off's, so the two are
not compared here. A tree builder that balances a hard block on its max clock
tree path would clock the chip's port registers late by about the worst offset
in the table, and it must be set to aim at the mean arrival of the unit's port
registers instead. ``tck`` needs no balancing against ``clk_core``, since every
crossing between them is a two-flop synchronizer or data held stable under a
synchronized handshake. In ``shift`` the same pin and tree carry
``clk_core`` at 25 MHz.

The chip's tree must be balanced on the views of L34 and T39 and on the mean
arrivals in the table above. A tree balanced on release 1.1's views would clock
the chip's port registers 0.089 ns early at the slow corner, 0.032 ns early at
typical and 0.007 ns late at fast. Sign-off of T39 leaves more than that at the
ports. At the slow corner the inputs keep at least +0.257 ns of hold (on
``east_ready``) and the outputs +0.970 ns of setup, at typical the inputs keep
+0.138 ns of hold, and at fast the outputs keep +0.227 ns of hold and the inputs
+1.799 ns of setup. Release 1.0's views (T33, mean 4.828 ns at slow) are 1.5 ns
off and must not be used.

The east port's hold needs care. ``east_ready`` goes straight to the enables of
the east output registers and the east skid, so it has a short path and a
minimum input delay of 0 ns, and it must not change before the mean arrival of
the unit's registers. In the Liberty of run T39, ``east_ready`` must be stable
from 1.23 ns to 2.94 ns after a ``clk_core`` edge at the unit's pin at the slow
corner, from 0.80 to 1.83 ns at typical and from 0.49 to 1.23 ns at fast. These
are the setup arcs (-1.23, -0.80 and -0.49 ns) and the hold arcs, each the
larger of its rising and falling arc. In release 1.1 (T36) the window ran from
0.92 to 2.80 ns at slow, 0.57 to 1.76 ns at typical and 0.38 to 1.19 ns at
fast, so ``east_ready`` must now be held up to 0.14 ns longer. Sign-off of run
T39 meets hold in every mode, and its worst hold on ``east_ready`` is
+0.043 ns at the fast corner (into ``u_east.east_first``), against +0.089 ns
on T36. The flat check of runs L34 and T39 counts the budgets from the top's
own registers, as sign-off does (mean 3.301 ns over 2,490 registers at the slow
corner), and passes hold in every mode at both corners. Its worst hold is
+0.022 ns at the fast corner, from the input ``west_first`` into
``u_west.skid_tail[96]``, the same path as in the unit's sign-off, so
``east_ready`` has at least that margin in the flat check. That worst hold is
thin and starts at a port. A chip that clocks its west port registers early at
the fast corner, or that times the unit flat with other derates or parasitics,
should look at that path first.

The flat check on runs L19 and T16 counted the budgets from the mean over every
register, the partitions' included, which arrived 0.82 ns earlier at the slow
corner (3.44 against 4.26 ns). It then found the hold from ``east_ready`` to
``u_east.east_data[96]`` 0.235 ns short at the slow corner and 0.003 ns short at
fast. We have not measured this again on any later run, L34 and T39 included. A
chip tree balanced on such an earlier mean would leave a shortfall of the same
kind.

Resets
------

Both resets are active low and synchronized by two flops in their own domain,
and every flop resets synchronously, so each clock must run throughout its
reset. ``trst_n`` also passes a two-flop synchronizer into the core's domain,
so that the core can ignore the TAP's requests while ``trst_n`` is low (see
`Boundary timing`_). The resets may be asserted in any order or together.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - reset
     - minimum length
     - what it resets alone
     - first transfer after it
   * - ``rst_n``
     - 16 ``clk_core`` cycles low
     - Every register of the core domain but the status snapshot and its
       handshake: lines out of service, 106a mode,
       staging rows not loaded, status cleared, detectors, operations and BIST
       stopped. SRAM contents are kept but not used before a load and a join. A
       TAP request that the reset meets is aborted, or its run stopped, as
       *Interface of vpu*, Resets, gives; an aborted request sets status bit 15
       and the MBIST refused bit. The TAP carries on.
     - ``west_ready`` rises within 24 cycles after the reset ends inside, and
       the first west transfer is the first edge at which it and ``west_valid``
       are 1.
   * - ``trst_n``
     - 4 ``tck`` cycles low
     - The TAP, which enters Test-Logic-Reset with IDCODE selected and drops a
       pending request. The core ignores the TAP's requests while ``trst_n`` is
       low and carries on, so a BIST run finishes and its result can be read
       afterwards.
     - The TAP follows ``tms`` from the third rising edge of ``tck`` after
       ``trst_n`` rises, so ``tms`` must be 1 at the two edges before.

``rst_n`` reaches the core's registers at the third rising edge of ``clk_core``
after it falls, and the reset ends inside two rising edges after ``rst_n`` rises.
``west_ready`` and ``east_valid`` are 0 from that third edge until at least two
cycles after the end. The chip should stop both tone ports before it asserts
``rst_n``, because a beat taken in the two cycles before the registers take the
reset is lost with the pipeline. The receive tap has no ready, and its beats
change nothing until a line is in service again, since a detector counts only for
a line in service.

At power-up, ``trst_n`` should be low by the time the core reset ends. No
request from the TAP's start state then reaches the core, and the status and
MBIST registers read 0 after both resets.

Test modes and scan
-------------------

``scan_en`` and ``test_mode`` are static in each mode and must be 0 in
functional use.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 24 40

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_core``
     - entered by
   * - ``func``
     - 0
     - 0
     - 117.5 MHz (8.510 ns)
     - both controls at 0
   * - ``mbist``
     - 0
     - 0
     - 117.5 MHz
     - the TAP's MBIST instruction and a start request (see `Memory BIST`_)
   * - ``shift``
     - 1
     - 1
     - 25 MHz (40 ns), same pin and tree
     - both controls at 1

``test_mode`` at 1 opens every clock gate and takes the core reset straight from
``rst_n``, past its synchronizer. Ten chains run from ``scan_in[c]`` to
``scan_out[c]``. Chains 0 to 7 pass through the partitions, two each, and chains
8 and 9 hold the top's own flops. The TAP's flops are on no chain, since the TAP
controls test. Each ``scan_out`` passes a gate on ``test_mode``, so it is 0
outside test mode.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - through
     - flops, runs L34 and T39
   * - 0, 2, 4, 6
     - ``u_line0`` to ``u_line3``, partition chain 0
     - 1,256
   * - 1, 3, 5, 7
     - ``u_line0`` to ``u_line3``, partition chain 1
     - 1,256
   * - 8
     - the top's own flops
     - 1,245
   * - 9
     - the top's own flops
     - 1,245

The scan shift simulation on the final netlists of runs L34 and T39 flushed all
ten chains and found each length equal to the stitched one, with ``rst_n`` held
at 1 and ``trst_n`` at 0. The final floorplan checks of both levels found the
same chains. The lengths change from layout to layout (release 1.1 had 1,257
and 1,255 flops in the partition's chains and 1,244 in chain 8), so the test
program must take its lengths from the netlist that it is given. A load takes
one ``clk_core`` cycle a flop, so at 25 MHz (40 ns) the longest chain of run T39
loads in 1,256 x 40 ns = 50.2 us.

Memory BIST
-----------

Memory BIST runs March C- over all twelve SRAMs at once and is started and read
through the TAP. The TAP has a 4-bit instruction register, which captures 0101,
and no boundary-scan register. Data registers shift least significant bit first.
``tdo`` changes on the falling edge of ``tck`` and is driven to 0, not released,
outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - instruction
     - code
     - DR bits
     - captures
   * - IDCODE
     - 0001
     - 32
     - 0x10B71001
   * - MBIST
     - 1000
     - 16
     - the MBIST register below
   * - STATUS
     - 1001
     - 33
     - ``{fresh, status[31:0]}``. Update-DR requests a snapshot, which is
       ready 16 ``tck`` cycles later.
   * - BYPASS
     - 1111 and others
     - 1
     - 0

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - MBIST bits
     - captured
     - shifted in
   * - [15]
     - 0
     - 1 requests a start at Update-DR
   * - [14]
     - refused
     -
   * - [13]
     - running
     -
   * - [12]
     - done
     -
   * - [11:0]
     - fail map, valid with done
     -

Done, fail and refused hold until the next start request or a core reset. Each
fail bit belongs to one SRAM, named below as in the final netlists.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - fail bit
     - SRAM
     - instance
   * - 2l
     - line l, bank A
     - ``u_line<l>`` / ``u_fetch.u_bank_a.u_sram/u_macro``
   * - 2l + 1
     - line l, bank B
     - ``u_line<l>`` / ``u_fetch.u_bank_b.u_sram/u_macro``
   * - 8 + r
     - staging row r
     - ``u_stage.g_row[r].u_collar.u_sram/u_macro``

A run takes these steps, with ``clk_core`` at its functional rate and
``scan_en`` and ``test_mode`` at 0:

1. Read STATUS (an Update-DR, 16 ``tck`` cycles, then a 33-bit scan) and check
   that no line is in service (bits [3:0]) and no operation is pending (bits 8
   and 9). No coefficient load may be open.
2. Load the instruction 1000 (MBIST).
3. Shift 0x8000 through the 16-bit data register. Update-DR requests the start.
4. Wait 5,248 ``clk_core`` cycles and then three ``tck`` cycles, about 44.9 us
   at 117.5 MHz and 12.5 MHz.
5. Shift the data register again with bit 15 at 0. 0x1000 is a pass, done with
   fail bits set names the failing SRAMs, 0x2000 is still running and bit 14 a
   refusal.

March C- makes ten operations on each of 512 words at one a cycle, which is
5,120 cycles. Entry into and exit from BIST mode, the last compare and the start's
crossing take the rest. The bench's idle run allows 5,248 ``clk_core`` cycles from
the request to done and three ``tck`` cycles for done to cross, and it passes on
the final netlist of run T39 (*Interface of vpu*, Memory BIST and TAP, and
*Verification*, Runs).

A start is refused while a line is in service, an operation is pending or a
coefficient load is open. The refused bit (bit 14) is then set, done and the
fail map of an earlier run stay as they were, and the lines stay in service. A
completed run leaves every line out of service and every staging row not
loaded, so the host must load the coefficients and join the lines again. A
core reset during a pending request sets refused and the aborted status bit
(bit 15) and starts no run, and a TAP reset during a run lets the run finish.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only changes, about 1% of
their logic cells: 19 clusters in each partition and 10 in the unit's own area.
A cluster holds ten cells abutted in one row:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - cell
     - count
   * - ``sg13g2_nand2_1``
     - 2
   * - ``sg13g2_nor2_1``
     - 2
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_buf_2``
     - 1
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_sdfrbpq_1`` (scan flop)
     - 1
   * - ``sg13g2_slgcp_1`` (clock gate)
     - 1

The clusters stand on a regular grid over the rows (185 um in the partition,
602 um in the unit), outside the SRAM keep-outs, the blockages beside the SRAMs
and the channels between the partitions, and they are fixed through the clock
tree, the ECO and the fill. Every input is tied low and every output is open.
The flop and the clock gate have ties of their own, so they are on no clock net
and on no scan chain. Instances are named ``spare_<cluster>_<index>_<cell>``.
``make spare-lists`` writes the table of each level's spare cells, with each
cell's lower left corner, from its final database (``flow/spare_list.tcl``).
The tables below are from runs L34 and T39, where the spare cells stand where
they stood in release 1.1. A partition's coordinates count from its own origin,
and the unit's from the die's.

.. include:: spares_vpu_line.rst

.. include:: spares_vpu.rst

A change that uses a spare cell must first take its pins off the tie net. A
spare flop needs a clock from a nearby leaf, and a place in a chain if it is to
be scanned.

Not checked at the unit level
-----------------------------

* Density. The kit's density rules were not run at either level, no metal fill
  is drawn in either, and ``[decks] density`` is not set. The chip's fill must
  cover the unit's outline too, although the LEF obstructs it, and the unit's
  extraction contains no fill.
* The kit's extra DRC rules on the unit. Sign-off of run T39 ran the kit's main
  deck only (590 rules, ``[decks] extra_rules = false``), and sign-off leaves the
  extra rules out of a release of over 10,000 cells (``signoff help decks``), so
  a release will not run them either. A run with them on T16 had finished four
  of its six extra parts with no marker, and two were still running (*Runs*,
  section *Sign-off of T16 and L19*). It was not repeated on any later run, T39
  included. The partition's sign-off of run L34 ran both decks (862 rules).
* Antennas at the partitions' inputs. The sign-off of run T39 notes that these
  were not checked for want of gate areas (``ANTENNAGATEAREA``) in the
  partition's LEF. Neither LEF carries antenna figures, so the chip's antenna
  check sees no gate behind the unit's inputs.
* Flat timing at the typical corner. The flat check of runs L34 and T39 passes
  setup (+0.082 ns) and hold (+0.022 ns) in every mode at the slow and fast
  corners, with parasitics on every driver that has a load, and it does not run
  at the typical corner.
* Test patterns. The chains were only flushed and shifted. No capture mode
  (``test_mode`` at 1 with ``scan_en`` at 0) is constrained, and no patterns were
  generated.
* Power and IR drop at the slow and fast corners. The figures above are at the
  typical corner only.

Hand-off views
--------------

``make views`` writes the views of the partition (run L34) and of the unit (run
T39) to ``build/views``, one folder for each level, and lists every file in
``build/views/MANIFEST.txt`` with its run, the commit that made it, its size and
its SHA-256. The target reads the final databases (``6_final.odb`` and
``6_final.gds``) and the sign-off run of each level, named by
``VIEWS_SIGNOFF_LINE`` and ``VIEWS_SIGNOFF_TOP``, and it starts no flow step. It
fails when an input or a view is missing or empty, and a failed run leaves no
manifest. The sessions run one at a time on four threads, and the whole set of
27 views took seven minutes on L32 and T36, beside other runs. On L34 and T39
the set was written in two parts and was not timed. The first part stopped at
the unit's slow timing view, on the arc from ``trst_n`` described below, and
the second went on after that fix. The manifest therefore names commit 6743c51
for the layouts, abstracts, netlists and east pin table, the partition's
parasitics and constraints and the unit's slow parasitics, and commit 69d322c
for the six timing views and the unit's other parasitics and constraints. The
two commits differ in ``flow/check_arcs.tcl`` alone.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - files
     - contents
   * - layout
     - ``NAME.gds``
     - The flow's final GDS. The unit's places the cell ``vpu_line`` four times,
       with the same geometry as the partition's own GDS. Both levels contain the
       layout of the kit's RM_IHPSG13_1P_512x64_c2_bm_bist, identical to the
       kit's GDS.
   * - abstract
     - ``NAME.lef``
     - Every signal pin, the supply pins ``VDD`` (USE POWER) and ``VSS`` (USE
       GROUND) and obstructions on every layer in use. The supply pins are on
       TopMetal2 for the unit (its six taps per rail) and on TopMetal1 for the
       partition.
   * - timing
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - Timing models written one corner per session, with that corner's sign-off
       parasitics and propagated clocks. The clock pins carry their insertion
       as min and max clock tree paths.
   * - netlist
     - ``NAME.v``, ``NAME.pg.v``
     - The final gate netlist, without and with supply pins. Fill and decap
       cells are left out.
   * - parasitics
     - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - The sign-off extraction at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V
       and -40 C.
   * - constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_mbist.sdc``
     - The level's constraints as read in each sign-off mode, written back with
       every value resolved.
   * - east pin order
     - ``vpu_east_pins.txt``
     - Each east pin with its layer and the centre of its shape, from south to
       north.

A SPEF is copied only if its sign-off run read the same ``6_final.odb``, which
is checked by its SHA-256. The constraints are taken exactly as that run read
them. When the working tree has moved on, they are taken from the last commit,
and when neither matches, the target fails.

The timing views are written in the flow's timing mode, so they keep the scan
arcs. The constraints put an ``sg13g2_buf_2`` driver on every input, and that
driver is left out of the timing views because it would count into every arc
and into the clock insertion. The unit's timing views and constraints are
written on the partition's timing views. The constraints give every port budget
against the clock pin of one register (``-reference_pin``), the one nearest to
the mean clock arrival at all three corners. Loads are in pF.

OpenROAD's timing-view writer times the block with the constraints' derates set
aside, so its setup and hold arcs from the inputs would hold no on-chip
variation, and a chip that derates only its own cells and wires would read them
5% of the inner data path and of the clock insertion short. Each setup and hold
arc in the views is therefore timed again with the 5% derates, in the writer's
own way, and set to the larger figure (``flow/check_arcs.tcl``). In the
partition's slow view of run L34, 864 arcs rose, the most by 0.322 ns (on
``scan_en``), and the setup arc from ``rst_n`` is 2.234 ns. The delay arcs
(clock to output, input to output, clock insertion) are left as written, and the
chip's derates apply to them.

In the unit's views of run T39, 876 arcs rose, the most by 0.350 ns at the slow
corner and 0.213 ns at typical (on ``scan_en``) and 0.152 ns at fast (on
``rst_n``). Each input is timed again from one clock at a time, and only that
clock's own checks count. The path from ``trst_n`` into the core's synchronizer
has a ``set_max_delay`` bound in place of a setup check, and the bound counts as
that check, as the writer counts it. A first writing of these views launched
each input from ``clk_core`` and ``tck`` at once, and a path from a ``tck`` edge
into ``clk_core`` then counted from that edge, so every setup arc against
``clk_core`` read about 8,160 ns. The partition has one clock, and its views
came out the same both ways.

The clock insertion at ``clk_core`` in the views of runs L34 and T39 is as
follows (rising edge, min and max clock tree path), beside the mean register
arrival after the clock pin that each level's sign-off measures:

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - corner
     - ``vpu_line`` (L34), insertion
     - ``vpu_line`` (L34), register mean
     - ``vpu`` (T39), insertion
     - ``vpu`` (T39), register mean
     - SRAM's Liberty
   * - slow, 1.08 V, 125 C
     - 1.36 to 2.04 ns
     - 1.978 ns
     - 2.36 to 3.67 ns
     - 3.301 ns
     - 1.08 V, 125 C
   * - typical, 1.20 V, 25 C
     - 0.85 to 1.27 ns
     - 1.229 ns
     - 1.45 to 2.33 ns
     - 2.050 ns
     - 1.20 V, 25 C
   * - fast, 1.32 V, -40 C
     - 0.57 to 0.84 ns
     - 0.807 ns
     - 0.95 to 1.57 ns
     - 1.343 ns
     - 1.32 V, -55 C

The kit provides the SRAM's fast Liberty only at -55 C, so the fast views use it
with the cells at -40 C. The flow's own copies of the partition's views, which
the unit of run T39 was built and signed off on, give the same insertion at
every corner. The partition's register mean at the slow corner is also what the
flow writes for the unit's clock balance (1.9778 ns).

The unit's clock tree paths include the partitions' own trees. OpenROAD's
timing-view writer gives each clock tree path the network delay to the latest or
earliest sink without the insertion inside a macro, which for a sink inside a
partition is the delay to the partition's clock pin. The views carry instead the
latency that the timer reports with the macros' internal latency
(``scripts/views/liberty.tcl``). In T39 the writer's max rising path equals the
timer's at every corner, so the latest sinks are the unit's own, its latest port
registers (see `Boundary timing`_). In T33 the latest sinks were the partitions'
registers behind ``u_line2``'s pin, and the writer's max at the slow corner was
2.41 ns. The chip balances its tree as given under `Boundary timing`_.

Note the following points when using these views in the chip:

* The clock tree builder escapes the slashes in the names it makes, and the
  database keeps them so. The netlists and the SPEF give those names with a
  plain slash, as the sign-off export does, so they match each other. The
  flow's ``6_final.v`` has the plain slash as well in T39 and L34, but it leaves
  out the antenna diodes, which the views' netlists hold (1,703 in the unit and
  256 in the partition).
* The unit's GDS received the SRAM and some via cells from both the kit's GDS
  and the partition's GDS, so these cells repeat their shapes. In the GDS of run
  T39 there are 6,018 repeated shapes and placements in the SRAM cell and 10,429
  in cells that the unit's and the partition's files both hold. Sign-off's DRC
  and LVS passed on this file, so the view keeps it unchanged. The chip should
  not merge the kit's SRAM GDS into the unit's a second time.
