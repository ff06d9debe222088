Specification of vpu
====================

The vectoring precoder unit (``vpu``) precodes the downstream tones of four
G.fast lines on IHP SG13G2 at 117.5 MHz, and protects the remaining lines when
one of them drops out of showtime without notice. This document is the design
specification. The ports, packets, registers and the exact arithmetic are in the
interface document; here we give the structure, the timing contracts between
the units, and the derivation of the main sizes and margins.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - value
   * - top level
     - ``vpu``: packet decoder, event sequencer, west and east ports, tone
       broadcast and collect, four drop detectors, four staging SRAMs, MBIST
       controller, TAP
   * - partition
     - ``vpu_line``, hardened once, placed four times (``u_line0`` to
       ``u_line3``); two coefficient SRAMs, precoder datapath, correction
       engine, bank control, BIST collars
   * - SRAM
     - RM_IHPSG13_1P_512x64_c2_bm_bist, twelve in all, each behind ``vpu_sram``
   * - ``clk_core``
     - 8.510 ns in ``func`` and ``mbist``, 40 ns in ``shift``; setup uncertainty
       0.25 ns, hold 0.05 ns
   * - ``tck``
     - 80 ns, asynchronous to ``clk_core``
   * - resets
     - ``rst_n`` and ``trst_n``, active low, each synchronized in its own
       domain; every flip-flop resets synchronously

``LANES`` (1 or 2) sets the number of correction multipliers in a partition.
It is a parameter of ``vpu_line`` with no override at the top, so the value in
``vpu_line`` is the one that is hardened.

Tone pipeline
-------------

A tone beat passes nine register stages from the west port to the east port.
The stages advance together. While the stall signal is 1, no stage loads.

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - stage
     - register
     - module
     - place
   * - 1
     - west input
     - ``vpu_west``
     - west end of the north band
   * - 2
     - tone broadcast
     - ``vpu_west``
     - north band, centre
   * - 3
     - partition input
     - ``vpu_line``
     - partition, south edge
   * - 4, 5
     - complex multiply, two stages
     - ``vpu_line``
     - partition
   * - 6
     - exponent shift and sum of three products
     - ``vpu_line``
     - partition
   * - 7
     - round, saturate, partition output
     - ``vpu_line``
     - partition, south edge
   * - 8
     - output collect, out-of-service lines forced to 0
     - ``vpu``
     - north band
   * - 9
     - east output, behind the east skid
     - ``vpu_east``
     - east end

With no stall the latency from a west transfer to ``east_valid`` is nine rising
edges, two under the limit of eleven. The west skid and the east skid are
bypassed when they are empty.

The coefficient word of the next group is prefetched, so the SRAM read (6.5 ns
clock to output at the slow corner) never sits on the tone path. Every SRAM
output goes straight into a register at its pins.

Flow control
~~~~~~~~~~~~

``east_ready`` drives two things. It enables the east output registers and the
east skid's read side directly, within the 2.7 ns left after its 5.5 ns input
delay, so that a beat on the east port leaves exactly once. Its registered copy
makes the stall signal, a register in ``vpu_east`` that drives the clock-gate
enables of every pipeline stage in the top and in all four partitions on the
same edge. The east skid holds the beats that are in flight while the stall
takes effect. ``east_data``, ``east_valid`` and ``east_first`` come straight
from flip-flops.

On the west side, ``west_ready`` is a register. The west skid holds what it let
in before it fell: at most two beats.

After ``east_ready`` has been low, later tones wait behind the beats that the
two skids hold, so they take up to 13 cycles from west to east until the west
input has had idle cycles. The nine edges and the limit of eleven above apply to
tones with no such backlog.

The stall loop and the skid depths are derived in `Derivations`_.

Partition interface
-------------------

Every port of ``vpu_line`` is on its south edge. Every input is registered once
inside the partition unless the table says otherwise, and every output comes
from a register.

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - meaning
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronized core reset from the top, active low
   * - ``scan_en``, ``test_mode``
     - in
     - test controls
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan chains; ``scan_out`` is 0 in the RTL and is connected by scan
       insertion
   * - ``line_id[1:0]``
     - in
     - the partition's line number, tied at the top
   * - ``tone_in_valid``
     - in
     - a tone for this partition is in the broadcast register (stage 2); the top
       drives it only while the partition's line is in service, from a register
       of its own beside the partition's pins
   * - ``tone_in_first``, ``tone_in_data[95:0]``
     - in
     - broadcast register (stage 2); the tones of the lines in service, while
       the lane of a line out of service holds an old tone
   * - ``tone_stall``
     - in
     - stall, not registered: at 1 in a cycle, no pipeline stage loads at the
       end of that cycle
   * - ``tone_out_valid``, ``tone_out_data[27:0]``
     - out
     - partition output register (stage 7), ``{re[13:0], im[13:0]}``
   * - ``bank_sel``
     - in
     - active bank, 0 for A and 1 for B; level from the sequencer
   * - ``cfg_service[3:0]``
     - in
     - lines in service; level from the sequencer, changes with ``bank_sel``
   * - ``cfg_mode_17a``
     - in
     - 17a mode
   * - ``ctl_refetch``
     - in
     - one-cycle pulse: discard the prefetched word, read group 0 again
   * - ``ctl_op[2:0]``
     - in
     - role in the running operation, a level (table below)
   * - ``ctl_line[1:0]``
     - in
     - the leaving line k of a correction pass
   * - ``ctl_word_valid``, ``ctl_word_addr[8:0]``
     - in
     - word command of a correction pass
   * - ``row_in_valid``, ``row_in_addr[8:0]``, ``row_in_data[63:0]``
     - in
     - row bus into the partition
   * - ``row_out_valid``, ``row_out_addr[8:0]``, ``row_out_data[63:0]``
     - out
     - row bus out of the partition (a source's words)
   * - ``bist_mode``
     - in
     - level: the collars own the SRAMs
   * - ``bist_valid``, ``bist_write``, ``bist_one``, ``bist_addr[8:0]``
     - in
     - BIST command: write or read-and-compare, data all ones or all zeros
   * - ``bist_clear``
     - in
     - one-cycle pulse: clear the fail bits
   * - ``bist_ready``
     - out
     - every collar has switched its SRAM to the state that ``bist_mode`` asks
       for
   * - ``bist_fail[1:0]``
     - out
     - sticky fail bit of bank A (bit 0) and bank B (bit 1)

Roles (``ctl_op``):

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - role
     - what the partition does
   * - 0
     - idle
     - nothing
   * - 1
     - copy target
     - writes each ``row_in`` word into its shadow bank at ``row_in_addr``
   * - 2
     - first-pass source
     - for each word command, reads its active word and sends it on ``row_out``;
       writes 0 to the same shadow word
   * - 3
     - first-pass target
     - for each word command, reads its active word, takes the row word from
       ``row_in``, writes the corrected word to its shadow bank
   * - 4
     - second-pass source
     - for each word command, reads its shadow word and sends it on ``row_out``,
       then writes 0 to that shadow word
   * - 5
     - second-pass target
     - for each word command, reads its shadow word, takes the row word from
       ``row_in``, writes the corrected word back to the same shadow word

Timing contract
~~~~~~~~~~~~~~~

Cycle t below is a cycle at the partition's ports.

* Tones. A tone on ``tone_in_*`` in cycle t with ``tone_stall`` at 0 is loaded
  into the input register. The partition has exactly five stages (input, two
  multiply, sum, output), so the tone is on ``tone_out_*`` after five loading
  edges. ``tone_out_valid`` is 0 for a bubble.
* Prefetch. The word of group g+1 is read while group g is in use. The read is
  made at the edge that ends the cycle after the one in which the first tone of
  a group is loaded into the input register. The sequencer issues no word
  command in the cycle that would read at that same edge, so a prefetch read
  never meets a correction read.
* Group 0. After a reset, after a change of the registered ``bank_sel``, and on
  ``ctl_refetch``, the partition reads group 0 from its active bank. The top
  holds the first tone of the next symbol until 6 cycles after the change or
  the pulse at the partition's port. After group 511 the prefetch wraps to
  group 0, so back-to-back symbols need no hold. Every first tone takes group 0
  from a copy that each read of group 0 loads, so a symbol that is cut short
  needs no hold either.
* Word commands. A word command in cycle t reads the bank word at the edge
  that ends cycle t+1. A source's word is on ``row_out`` in cycle t+3. The top
  registers the row bus once, so targets see it on ``row_in`` in cycle t+4.
* Rate. In a first pass the sequencer gives at most one word command per cycle
  with two lanes and one per two cycles with one lane. In a second pass the
  commands are at least two cycles apart. In either pass no command is given in
  a prefetch cycle or while a group-0 read is due. The partition writes each
  shadow word in a cycle in which no command reads the shadow.
* Copy. ``row_in`` may carry a word every cycle. Each word is written within
  4 cycles.
* ``ctl_op`` and ``ctl_line`` change only when no word command or row word has
  been given for 16 cycles.
* Swap. ``bank_sel`` and ``cfg_service`` change in the same cycle, only between
  symbols, when no tone is in stages 2 to 4. Operand isolation (a product of an
  out-of-service line is 0) is applied at the multiply's input, with the
  service bits that are loaded with the tone into the input stage.

Clock gating in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's root clock gate opens for work, never for service alone. Its
enable is 1 while any of these holds:

* a tone arrives (``tone_in_valid``), or a tone is in any of the five stages;
* a word command or a row word has been registered, or a read, a write or a
  correction is still in flight;
* a group-0 read is due (after a reset, a change of ``bank_sel`` or
  ``ctl_refetch``);
* ``bist_mode`` or ``bist_ready`` is 1;
* reset, from its second cycle to the first cycle after it.

``test_mode`` opens every gate through the cell's test input. The gate closes
once the tone pipeline, the prefetch and the correction have drained, so in
idle, with every line in service and no tones, all four partitions are stopped.

The enable comes only from the partition's own registers and from
``tone_in_valid``. The input registers (``bank_sel``, ``cfg_service``,
``cfg_mode_17a``, ``ctl_*``, the row word's valid, the BIST command and the
reset's first-cycle flag) stand on the ungated branch, so a level change, a
command or a row word is taken in the cycle it arrives whether the gate is open
or not, and a registered command opens the gate for the cycle in which it is
used. The row word's address and data are taken by a gate of their own on the
ungated branch, enabled by ``row_in_valid``. The top drives ``tone_in_valid`` and
``row_in_valid`` from registers beside the partition's pins, which stand next to
its clock pin, so neither gate enable crosses the die.

Inside, the stage registers are gated by the valid that enters the stage, the
correction lanes and their SRAM interface registers by the correction role,
and the collars by ``bist_mode``. The operand register of each other line is
gated by that line's service bit as well, and the service bits are loaded with
the tone, so a product and its operand always agree.

Every SRAM is enabled only in a cycle with a read or a write. ``vpu_sram``
ties ``A_DLY`` to 1 and the bit masks to ones, and asserts that ``A_MEN`` is
never 1 without ``A_REN`` or ``A_WEN``.

BIST collar
~~~~~~~~~~~

Each SRAM has a collar (``vpu_collar``) on its BIST port. When ``bist_mode``
changes, the collar holds ``A_MEN`` and ``A_BIST_MEN`` at 0 for the cycle
before and the cycle after its change of ``A_BIST_EN``, as the SRAM datasheet
requires, and then raises ``bist_ready`` (or lowers it). A BIST command at the
port in cycle t reaches the SRAM's BIST pins at the edge that ends cycle t+1.
A read compares the whole word with the expected data when it returns and sets
the sticky fail bit on any mismatch.

Top-level units
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - module
     - job
   * - ``vpu``
     - top level: instances, broadcast and collect registers, row bus
       register, ties
   * - ``vpu_west``
     - west skid, ``west_ready``, tone stages 1 and 2, symbol tracking and the
       hold before a first tone; configuration beats to ``vpu_pkt``
   * - ``vpu_pkt``
     - packet decoder, registers, staging loads
   * - ``vpu_seq``
     - event sequencer: drops, staged operations, correction passes, swaps,
       status
   * - ``vpu_stage``
     - the four staging SRAMs with their collars, load writes and copy reads
   * - ``vpu_east``
     - east skid, east output registers, stall
   * - ``vpu_rx``, ``vpu_drop``
     - receive tap registers and the four drop detectors
   * - ``vpu_tap``
     - TAP state machine, instruction and data registers (``tck`` domain)
   * - ``vpu_tap_link``
     - core side of the two handshakes with the TAP
   * - ``vpu_mbist``
     - March C- over all twelve SRAMs through the BIST command bus
   * - ``vpu_sync``
     - two-flop synchronizer
   * - ``vpu_rst_sync``
     - reset synchronizer, bypassed in test mode
   * - ``vpu_icg``
     - clock gate, sg13g2_slgcp_1
   * - ``vpu_sram``
     - SRAM wrapper

Stall and east
~~~~~~~~~~~~~~

``vpu_east`` takes the collect register's outputs. The collect register, like
every pipeline stage, loads only at an edge that ends a cycle in which the stall
was 0, so ``vpu_east`` must accept a valid beat at each such edge. The stall
is a register output.

Receive tap and detectors
~~~~~~~~~~~~~~~~~~~~~~~~~

``vpu_rx`` registers ``rx_*`` once at the south edge and feeds four
``vpu_drop`` instances. Each detector takes its line's registered tone, the
mode, the threshold and run length, and a monitor enable from the sequencer
(line in service and not dropping), and gives a one-cycle drop pulse.

TAP, link and MBIST
~~~~~~~~~~~~~~~~~~~

Two four-phase level handshakes cross from ``tck`` to ``clk_core``: the BIST
start and the status snapshot. Each request and acknowledge passes a
``vpu_sync``. The rules are these:

* The TAP raises a request at its Update-DR, at the rising edge of ``tck``
  that ends that state, when its synchronized acknowledge is 0, and otherwise
  once the acknowledge has fallen. It keeps the request until it has seen the
  acknowledge at two edges in a row, then lowers it. A core reset that acts
  before the TAP's second rising edge after the request can cut the BIST
  acknowledge to two core cycles, which the TAP sees at one edge at most,
  so the request stays up until the core answers it again after the reset.
* The core acts on a request only on a rising edge that it has seen since its
  own reset ended. A request that is already high at the third rising edge of
  ``clk_core`` after ``rst_n`` rises is acknowledged without being acted on, and
  the aborted bits are set. The link holds a served flag with the snapshot, so
  that the TAP takes no snapshot and leaves fresh at 0 for an aborted status
  request. The status acknowledge, the snapshot and the served flag have no
  reset: the TAP takes the snapshot some ``tck`` cycles after the acknowledge
  rises, and a core reset in between would otherwise clear the snapshot of a
  request that the TAP then counts as answered. The BIST acknowledge is reset,
  so a start that a reset cut short is answered again after it, as aborted.
* The core synchronizes ``trst_n`` as well and neither acts on nor aborts a
  request while it is low, since the TAP's requests come from its start state
  until its own reset has acted.
* A TAP leaving reset drops its requests and waits for the acknowledge to fall
  before it raises a new one.

So neither reset alone replays a request, and neither leaves the other side
waiting.

The status snapshot is a core register loaded on the request and held until the
next one; the TAP copies it once its synchronized acknowledge is 1 (a qualified
crossing). The MBIST results (running, done, refused, fail) change only at the
start and the end of a run; they cross through ``vpu_sync`` for running and
done, and fail and refused are taken when the synchronized done or the
acknowledge is 1.

The core side (``vpu_tap_link``) gives ``vpu_seq`` a start pulse only when
``vpu_seq`` says BIST is allowed (no line in service, no operation pending).
Otherwise it sets refused. ``vpu_mbist`` ignores a start pulse while it runs,
and runs March C- on all twelve SRAMs at once, one operation per cycle:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

It raises ``bist_mode``, waits for every ``bist_ready``, clears the fail bits,
runs the elements, waits for the last read to compare, lowers ``bist_mode``,
waits for every ``bist_ready`` to fall and reports done with the fail map.

Event sequencer
---------------

The sequencer owns the shadow banks and the staging memories. It runs one of
these at a time:

* a copy: staging row i to partition i's shadow, for each row of a staged
  operation's mask, all rows at once, one word a cycle;
* a first correction pass for leaving line k, from the active banks; the
  targets are the lines in service other than k, and the source is k;
* a second pass for a line k2 that dropped during or after a first pass, in
  place on the shadows; the targets are the lines in service other than k and
  k2, and the source is k2.

Then it waits for a swap window and swaps. A swap changes ``bank_sel`` of
every partition that took part (all sources and targets, or a copy's rows),
and ``cfg_service``, in one cycle. A swap window is open when no symbol is
open at the west and no tone is in stages 2 to 4; the sequencer then asks
``vpu_west`` to hold the next first tone for 6 cycles. The window opens at
the earliest in the second cycle of the request, once ``west_ready`` has
fallen. A first tone taken at the port in the request's first cycle opens a
symbol, and the swap waits for its end, which the drop-to-swap bound allows
for. Opening the window in that cycle would hold the tone in the skid and
break the latency limit.

Drops: a drop of a line that is not in service, or already dropping, is
ignored. Otherwise, in order:

1. A staged operation that has not swapped is cancelled.
2. If at most one line would stay in service, no pass is needed: the line
   leaves the service mask at the next swap window, with no bank change, together
   with anything already waiting for that window.
3. If nothing runs, a first pass starts.
4. If a first pass runs, the drop waits for it and then runs as the second pass
   (or needs none, by rule 2).
5. If a first pass has ended and waits for its window, the drop is merged as a
   second pass when at least 1,100 tones of the open symbol are still to come;
   otherwise the first swap goes ahead and the drop starts a new first pass
   after it.

There can be at most two passes before a swap, because a third drop out of four
lines leaves one line in service.

A staged request that is accepted waits while a correction runs, and starts
its copy after the correction's swap.

Ordering rules
~~~~~~~~~~~~~~

The protocol models (see the models document) needed these rules, and the RTL
follows them:

* A drop after which at most one line stays in service takes that line out of
  service at the next swap that the sequencer makes: the swap of the correction
  under way if there is one, otherwise the next swap window.
* Whether a queued drop needs a pass is decided again when its pass would start.
* A staged copy starts only when no drop is pending: no pass running or waiting
  for its swap, no drop queued and no line waiting to leave.
* A dropping line may be named in a join's mask, and is joined again after its
  own swap.
* A staged operation swaps or is cancelled within three symbol starts of its
  request.
* ``tone_stall`` stops tones, and with them the prefetch reads of later groups.
  A prefetch read that is already due is made at its edge, stall or not. The
  stall stops neither the word commands, nor the correction pipeline, nor the
  load of the next-coefficient register from the read register.
* The refetch read is made at the edge that ends the cycle after the
  ``ctl_refetch`` pulse, and it discards a prefetch read still in flight, so the
  next-coefficient register is written once, with the group-0 word.
* In a second pass the word commands are at least two cycles apart and, as in
  a first pass, never in a prefetch cycle or while a group-0 read is due. A
  shadow write (the source's 0 or a target's corrected word) waits in a
  one-word buffer for a cycle without a read, and assertions in the partition
  hold that the buffer is empty before the next word arrives and never waits
  two cycles.

With gaps between tones, a one-lane first pass or a second pass can take about
2.3 cycles a word (about 1,200 cycles), because the prefetch cycles move. The
drop bound is stated for back-to-back symbols, where a pass takes 1,040.

Power intent
------------

We meet the idle and two-line targets by gating, not by voltage:

* A partition's root clock gate opens for work only, as listed above.
* Stage clock gates are enabled by the valid that enters the stage.
* The correction lanes, the row bus register, the SRAM interface registers,
  the packet decoder and the MBIST controller are gated while they have no
  operation or access.
* The tone of a line out of service is not loaded into the broadcast register,
  nor into the operand registers of the partitions in service, and its products
  take a zero operand. The west input register and the west skid take all four
  lanes, because a configuration beat uses every lane.
* SRAMs are enabled only on an access.
* The east output data registers are gated while no beat waits in the east
  skid or the collect register. The gate's enable comes from registers only,
  and ``east_ready`` stays the data enable behind the gate, because it arrives
  too late for the gate's latch. ``east_valid`` and ``east_first`` stay on the
  ungated branch, so they fall after the last beat. ``east_data`` holds its last
  beat while ``east_valid`` is 0, a value that the interface leaves open.
* The clock tree's delay chains run on the ungated trunk and switch on every
  edge, so each group has one chain at the head of its branch, built of small
  buffers (``sg13g2_buf_2``) that each drive only the next stage.

In idle (quiet symbols on every line, detectors running) only the receive tap
registers, the detectors, the clock trunk and the ungated control flip-flops
toggle.

Power budget
~~~~~~~~~~~~

The budget below is by item at the typical corner. Release 1.0's figures are
from ``make power-branches`` on L31 and T33 as rebuilt (*Runs*, *Release 1.0
rebuilt on a new machine*). Release 1.1's were planned from the trials of
each change, at about 96 mW of full load, and then measured on T36. Release
1.0's full load is 102.4 mW.

.. list-table:: Idle
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - item
     - release 1.0 (mW)
     - release 1.1 planned (mW)
     - T36 on L32 (mW)
     - what changes it
   * - unit's trunk: clock buffers and leaves
     - 3.44
     - 2.5
     - 3.21
     - the balanced trunk, leaves sized by load
   * - unit's trunk: delay stages and dummy loads
     - 1.83
     - 0.45
     - 0.52
     - one chain for the unit's registers, no dummy loads
   * - unit's trunk: register clock pins
     - 3.02
     - 2.74
     - 2.48
     - ``east_data`` behind its gate
   * - unit's trunk, in all
     - 8.35
     - 5.7
     - 6.27
     - the target is 4.15; gating about 270 more registers (the decoder's
       settings and load counters, the sequencer's registers that no wake
       reads) was tried and not kept
   * - partitions' ungated branches, four
     - 3.64
     - 2.5
     - 2.06
     - the release 1.1 tree (the row group's chain below its gate and the
       input group held only into the port-skew window were tried and not
       kept)
   * - the unit's other cells (gated groups, hold cells, repeaters, logic)
     - 2.46
     - 2.1
     - 2.27
     - fewer hold cells at the tree
   * - all cells
     - 14.46
     - 10.3
     - 10.59
     - 10.7% of 96 mW planned, 11.3% of 93.4 mW measured

.. list-table:: Two lines in service
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - item
     - release 1.0 (mW)
     - release 1.1 planned (mW)
     - T36 on L32 (mW)
     - what changes it
   * - two partitions in service: MAC
     - 15.6
     - 12.6
     - 14.59
     - operand registers of lines out of service held
   * - two partitions in service: clock tree and the rest
     - 15.2
     - 12.6
     - 12.26
     - the shallower tree, no dummy loads
   * - two partitions out of service
     - 2.8
     - 2.3
     - 1.69
     - their ungated branches as in idle
   * - the unit's own cells
     - 27.0
     - 23.3
     - 21.55
     - the trunk as in idle, the broadcast lanes of lines out of service held
   * - all cells
     - 60.6
     - 50.8
     - 50.09
     - 52.9% of 96 mW planned, 53.6% of 93.4 mW measured

The measured figures are ``make power-branches`` on run T36 with the partition
of run L32 (*Runs*, *T36*), at the typical corner with the locked bench's
activity. Full load is 93.4 mW there.

Clock tree
----------

Both levels build their trees with the flow's tree builder and then correct
them with our own scripts, to the same rules:

* Every clock net has at most eight loads, the kit's fanout limit, which
  sign-off holds on clock nets as on any other.
* Leaf buffers are sized by their load (``sg13g2_buf_2`` to ``sg13g2_buf_16``)
  for 120 ps of slew at the slow corner on placement estimates, so that the
  routed leaf stays under the 150 ps limit.
* No dummy loads. They switch with the clock and drive nothing.
* Delay that holds one group of registers back to another is put in once, as a
  chain of ``sg13g2_buf_2`` at the head of that group's branch, never on every
  leaf.

Partition
~~~~~~~~~

The root gate and the row gate stand beside the clock pin, and the root gate
drives the gated tree through an ``sg13g2_buf_8`` in the row above it. The tree
aims at 1.5 to 2.0 ns of insertion at the slow corner. The levels come from the
fanout limit:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - stage
     - delay at slow (ns)
   * - root gate beside the pin
     - 0.20 to 0.24
   * - its ``sg13g2_buf_8``
     - 0.16
   * - first tree buffer, about 450 um north
     - 0.24
   * - three levels of eight over the 63 stage gates and the root gate's own
       registers
     - 0.45
   * - buffer ahead of the stage gates
     - 0.15
   * - stage gate
     - 0.22
   * - the gate's buffer
     - 0.18
   * - leaf, at most eight registers within about 50 um
     - 0.16
   * - sum
     - 1.76

A leaf of eight registers is about 22 fF of pins. An ``sg13g2_buf_2`` holds
150 ps at the slow corner up to about 43 fF, which leaves about 135 um of wire,
so a cluster of about 50 um across; wider leaves take an ``sg13g2_buf_4``. A
group of up to 64 registers needs its gate, one buffer and up to eight leaves.
The ungated registers (the pin's own and the row gate's) are brought to the mean
arrival of the gated registers by one chain each, and the SRAM clock pins join
leaves that drive clock gates, not leaves behind such a chain.

Top
~~~

The trunk is a balanced tree from the clock port at the middle of the south
edge to the four partitions' clock pins, on Metal4 and Metal5, with buffers
sized by level and by the wire that each drives, so every partition pin sits at
the same depth and behind the same wire:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 15

   * - level
     - buffer
     - wire it drives
     - layer
   * - root, at the clock port
     - by load
     - the trunk's and the unit's branches
     - 
   * - rise to the north band's centre
     - ``sg13g2_buf_16``
     - 932 um north
     - Metal4
   * - west and east halves
     - ``sg13g2_buf_16``
     - about 1,065 um each
     - Metal5
   * - pairs of partitions
     - ``sg13g2_buf_8``
     - 532 um each, then 90 to 200 um to the pin
     - Metal5, Metal4
   * - beside each partition pin
     - by load
     - 10 to 40 um
     - 

On the placed trial of the trunk (*Runs*, *Release 1.1 trials*) the partition
pins came 0.84 ns after the port with placement estimates and 1.01 to 1.09 ns
after it on the global routes, against 2.78 to 2.96 ns in release 1.0.

The top's own registers, gates and staging SRAMs hang on one branch from the
root. One delay chain at the head of that branch, next to the root, holds them
back so that their mean arrival meets the partitions' registers, whose arrival
is the partition pins' mean plus the partition's own latency from its timing
views (``flow/balance_registers.tcl``). Below the chain the tree follows the
rules above.

The ungated part of both trees switches on every edge, so it carries only the
loads that must be clocked in idle:

* each partition's clock pin, behind which stand its input registers and its
  root and row gates;
* the receive tap and the detectors;
* the sequencer's state, the reset synchronizer and the core side of the TAP
  link;
* the port registers on the west edge, and ``east_valid`` and ``east_first``
  on the east edge;
* every flop on which a gate's wake depends, and the clock gates' own clock
  pins.

Floorplan
---------

The unit is a 2:1 rectangle. The four partitions stand in one row along the
north edge, line 0 at the west, unrotated, with 30 um channels between them. The
top's logic is the band along the south:

* Tones enter at the west end of the north band and run east along it under the
  partitions' south edges, to the broadcast register at the centre. Outputs
  return into the same band and run to the east end.
* Each staging SRAM stands under its partition, mirrored about the x axis (MX)
  so that its pins face north into the north band.
* The receive tap, the detectors, the TAP and the MBIST controller sit in the
  south band near the south pins. Only detector events, BIST commands and scan
  cross between the staging SRAMs.
* A partition's two SRAMs stand at its north end, one above the other, both
  facing south. The upper one's pins face a band of standard cells between the
  two that holds its interface registers, and side channels of at least 40 um
  beside the SRAMs carry the signals between that band and the main logic. The
  lower one's pins face the main logic directly. With the lower one mirrored to
  face the band as well, both interfaces crossed through the side channels, and
  global routing overflowed over the lower SRAM, which leaves no vertical layer
  free below Metal5 (run L11). Every pin of the partition is on its south edge.

The partition is 1,034.4 x 1,077.3 um with 120 um side channels beside its
SRAMs (run L16), and the die is 4,247.04 x 2,123.52 um with a north band of
250 um (run T11). Both are larger than the plan's first estimate (880 x 990 um
and 3,650 x 1,825 um): a 120 um north band and 48 um side channels overflowed at
global placement (runs T1 and T2), and 88 um side channels overflowed at global
routing (runs L12 to L15). The partition's core is sized from its synthesized
area so that utilization is 53% after placement with scan flops.

Size
~~~~

The requirements estimate 18,000 placed instances a partition and 13,000 for the
top's own logic, about 85,000 in all. The routed unit of release 1.0 held
147,880 (runs L31 and T33, ``runs/cells.txt``) and that of release 1.1 holds
134,226 (runs L32 and T36, ``runs/cells_T36.txt``). The breakdown shows where
they come from:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - partition 1.0
     - partition 1.1
     - top's own 1.0
     - top's own 1.1
   * - logic
     - 18,343
     - 18,699
     - 10,392
     - 10,100
   * - flip-flops, spare flops included
     - 2,512
     - 2,531
     - 2,600
     - 2,610
   * - tie cells, mostly on flops' unused reset pins
     - 2,770
     - 447
     - 3,235
     - 573
   * - buffers and inverters from synthesis
     - 2,203
     - 2,192
     - 1,840
     - 1,603
   * - repair buffers and long-wire repeaters
     - 2,360
     - 2,415
     - 5,533
     - 5,567
   * - clock buffers, inverters and gates
     - 1,052
     - 900
     - 1,331
     - 969
   * - hold cells
     - 448
     - 198
     - 1,221
     - 440
   * - antenna diodes
     - 276
     - 207
     - 1,872
     - 2,008
   * - placed instances
     - 29,964
     - 27,589
     - 28,024
     - 23,870

The logic and flops alone come to about 21,000 a partition and 13,000 for the
top, close to the estimates. The kit's flops all carry a reset pin, so every
flop without a reset needs a tie cell; release 1.1 shares each tie among up to
eight pins within 50 um, which took about 11,900 cells out of the unit. The
shorter trees and the balanced trunk took about 1,000 clock cells and 1,800 hold
cells out. The top's long band nets still take a repeater about every 500 um.
We therefore plan the unit at about 135,000 placed instances, spare cells (1% of
the logic) included, against release 1.0's 148,000.

Partitions route on Metal1 to Metal5, with their grid on Metal5 and TopMetal1.
The partition's grid has Metal1 rails, a Metal5 strap of 1.0 um on every rail,
and TopMetal1 stripes of 2.2 um every 75.6 um for each net, which are its
supply pins. Each strap meets its rail through a single-cut stack every
15.36 um, and the stripes through the stacks at each crossing of a rail with a
stripe of its net. Metal5 stripes of 2.0 um every 15.12 um cross the SRAMs'
Metal4 supply pins.
The top routes up to TopMetal1 and feeds each rail from six TopMetal2 taps,
three on the north edge and three on the south edge.

Derivations
-----------

Drop to swap
~~~~~~~~~~~~

A first pass takes 512 words at the command rate. With two lanes the sequencer
gives commands in every cycle but the prefetch cycles, one in four at full tone
rate in 106a, so a pass takes about 512 x 4 / 3 = 683 cycles plus about 16 to
drain; with one lane it takes 1,024 plus 16. A second pass reads and writes the
shadow, so it takes 1,024 plus 16 in either case. In a one-lane first pass and
in a second pass, a prefetch cycle can hold one command back by a cycle. At full tone rate the
prefetch cycles are four cycles apart, and the later commands then fall between
them, so this costs about one cycle a symbol. A swap then waits for the end of
the open symbol: at most one symbol, 2,448 cycles in 106a, plus the nine-stage
latency to the east port.

The worst case is a second drop at the end of a first pass:
1,040 + 1,040 + 2,448 + 9 = 4,537 cycles with one lane, under the limit of
4,896. A drop after a finished pass that cannot be merged (fewer than 1,100
tones left, so fewer than about 1,400 cycles to the window) waits at most
1,400 cycles for the swap, then runs a first pass and waits for the next
window: 1,400 + 2,448 + 9 = 3,857 cycles.

East skid depth
~~~~~~~~~~~~~~~

The stall loop holds two registers. A low ``east_ready`` in cycle t holds the
east output register at the edge that ends t, and the same edge moves the skid's
read pointer, so the occupancy in cycle t+1 already shows it. The stall register
loads from that occupancy at the edge that ends t+1, and the pipeline stops at
the edge that ends t+2. The collect register therefore still delivers beats at
the edges that end t and t+1, so the skid holds two beats, and the east side
holds at most three (the output register and two skid entries). The stall rises
when the beats held plus the beat arriving at the next edge exceed two. With
``east_ready`` at 1 the output register takes each beat at the edge it arrives,
the count stays at one and the stall never rises, so one beat leaves per cycle.
A skid of one entry would halve the rate.

The west skid has two entries for the same reason: ``west_ready`` is a register,
so a beat can be taken at the edge that the fall of ready follows, and one more
waits while stage 1 holds.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input comes from a register in the top's north band, and every
output goes to one, so a crossing has 8.26 ns (the period less 0.25 ns of setup
uncertainty) between a top register and a partition register. The top's share is
the clock-to-output delay (about 0.45 ns), the repeated wire at about 0.75 ns per
mm at the slow corner, and the fan-out to four partitions.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - ports
     - longest route
     - top's share
     - partition's share
   * - ``tone_in_*``, ``row_in_*``, ``ctl_*``, ``cfg_*``, ``bank_sel``, BIST command
     - 1,900 um
     - 4.0 ns
     - 4.26 ns
   * - ``tone_in_valid``, ``row_in_valid`` (gate enables, from registers beside
       the pins)
     - 50 um
     - 2.5 ns
     - 5.76 ns
   * - ``tone_out_*``, ``row_out_*``, ``bist_ready``, ``bist_fail``
     - 1,900 um
     - 4.0 ns
     - 4.26 ns
   * - ``tone_stall`` (from the east end)
     - 3,600 um
     - 3.5 ns
     - 4.76 ns
   * - ``rst_n`` (from the south band)
     - 3,100 um
     - 3.0 ns
     - 5.26 ns
   * - scan ports, ``scan_en``, ``test_mode`` in ``func`` and ``mbist``
     - 2,000 um
     - 4.255 ns
     - 4.005 ns
   * - every port in ``shift``
     - as above
     - 20.0 ns
     - 19.75 ns

The partition's SDC gives each port the top's share as its outside delay. The
two inputs that enable gates on the ungated branch have a larger share inside:
such a gate's clock pin is near the root of the partition's clock tree, ahead of
the registers' mean arrival from which the budgets count, so the enable logic
has only the partition's share less that insertion. Their registers in the top
stand beside the pins, so 2.5 ns outside leaves wide margin. The reset's 3.0 ns
covers its 3,100 um from the south band. In the first full pass every level
input also fed the root gate, and ``ctl_op`` missed its 2.5 ns by 0.505 ns on
the way to the far partition (run T16).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` reaches the core's registers at the third rising edge after it falls.
A partition's input registers are on the ungated branch and take the reset at
that edge, and its root gate opens from the next cycle, so one more edge resets
every flip-flop behind it, the collars need one edge to block their
SRAMs and a second to drop ``A_BIST_EN``, and the link's synchronizers need two to
clear. Sixteen cycles cover all of this with margin. ``trst_n`` reaches the TAP's
registers at the third rising edge of ``tck``, and one more edge resets them, so
the minimum is four ``tck`` cycles.

RTL freeze
----------

The RTL is frozen at commit f812b0d, the last change that the first full pass
through routing and sign-off called for (runs L10 to L17 and T7 to T13). From
here on an RTL change needs a reason from a report, a review or a failing test,
and its commit message names it. Coverage runs in CI at both levels.

Two weaknesses stood at the freeze and are now removed. The partitions'
``tone_out_first`` was not used by the top, which takes the first flag from its
own pipeline; the port and the partition's first-flag registers are gone. The
partition's root clock gate sits at the root of a tree of about 2.5 ns, which
the top's tree must match; its buffers are now chosen by level, which halves the
tree's power but leaves its latency.

The partition bench found two places where the RTL and this specification
differed. Both are settled in the specification, since neither is reached from
the unit's ports:

* The top drives ``tone_in_valid`` only for a partition whose line is in
  service, and such a tone with ``tone_stall`` low is always loaded. What a
  partition does with a tone for a line out of service is left open. The unit
  forces the lanes of out-of-service lines to 0 at the collect register.
* ``bist_clear`` acts only while ``bist_mode`` or ``bist_ready`` is 1, when the
  collars are clocked. ``vpu_mbist`` clears only once every collar is ready.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - change and reason
   * - ``vpu_west``
     - The swap window waits for the request's second cycle. The staged run's
       sweep of requests near a drop made a swap request meet a first tone at
       the west port, and that tone took 14 cycles against the limit of 11.
   * - ``vpu_line``
     - The root clock gate opens for work, not for service, and its enable
       comes only from the partition's own registers and ``tone_in_valid``. The
       input registers move to the ungated branch, and the row register gate
       with them. ``tone_out_first`` is removed. Reasons: idle power was 25.0% of
       full load against 15%, with every root gate open in idle (power script,
       runs L19 and T16), and ``ctl_op`` missed setup by 0.505 ns into the far
       partition's root gate (run T16).
   * - ``vpu_west``, ``vpu``
     - Each partition takes ``tone_in_valid`` from a copy of the broadcast valid
       of its own, 1 only for a line in service, and ``row_in_valid`` from a
       row-bus valid registered for each target. The floorplan puts these
       registers beside the partition's pins. Reason: the T16 setup report
       above, whose path ran through ``row_in_valid``.
