Design review
=============

The plan was reviewed twice before design work, each time by reviewers who were
given only the requirements and the plan and worked concrete cases through it.
Every finding below changed the plan or the specification. The last column
names the bench run (``+test=NAME`` of the top-level bench) or the script that
shows the fix holds.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After a drop swaps every partition to its rebuilt bank, an SRA on one row
       moves a single global select back, and the other partitions lose the
       correction.
     - high
     - One swap select bit per partition; a copy swaps only the partitions it
       wrote; every operation rewrites all 512 words of each shadow it targets.
     - ``staged`` (drop, then SRA on one row, every beat checked)
   * - 2
     - Three drops in one symbol need three passes and exceed the two-symbol
       bound; later row sources sit in gated partitions.
     - high
     - No pass when one line or none remains; the second pass takes its row
       from the leaving partition's shadow; merge only when it fits before the
       window; partitions in an operation stay clocked.
     - ``drops`` (two and three drops in one symbol, drop before a window);
       sequencer model
   * - 3
     - Quiet upstream symbols look like a dead line, so idle lines are dropped.
     - high
     - ``rx_quiet`` marks a quiet symbol per line; it neither counts nor resets
       the run.
     - ``idle``
   * - 4
     - A core reset alone while the TAP's BIST request is high restarts March
       C- over live traffic; a TAP reset makes a false toggle.
     - high
     - Four-phase level handshakes acting on edges seen since the receiver's own
       reset; BIST only with no line in service; the collar guards A_BIST_EN.
     - ``resets``; assertion in ``vpu_sram``
   * - 5
     - The group-0 word of the next symbol is prefetched before the swap, so the
       first tones after a swap use the old bank.
     - high
     - The swap is defined on the coefficient read stream; a partition whose
       select changed reads group 0 again and the first tone is held meanwhile.
     - ``stalls`` (swaps with and without gaps), ``staged``
   * - 6
     - Gated partitions never finish MBIST, never receive a join's copy and stop
       a rebuild's row source.
     - high
     - The root gate is open in service, in any operation role, during BIST and
       in test mode.
     - ``mbist``, ``staged``, ``drops``
   * - 7
     - A stall holds the coefficient register while a correction read overwrites
       the shared read register.
     - medium
     - The read register feeds the next-coefficient register under its own
       enable, outside the stall.
     - ``stalls`` (correction under one-on, one-off ``east_ready``)
   * - 8
     - A join waits behind a rebuild while FRA rows are loaded into staging, and
       a load collides with a copy on the single-port staging SRAM.
     - medium
     - One staged operation owns the staging SRAMs from request to end of copy;
       loads and requests meanwhile are refused.
     - ``staged`` (refusal code 1)
   * - 9
     - The correction leaves the diagonal at 1 instead of 1 - C_ik C_ki.
     - low
     - Accepted; the residual (about -31 dB for -10 dB couplings) is stated in
       the interface specification.
     - reference model
   * - 10
     - East launch flops behind a root gate or late in the tree, or a skid
       multiplexer after them, eat the 2.76 ns left of the east budget.
     - medium
     - East outputs straight from flops on ungated branches near the mean
       arrival; clock pin at the middle of the south edge.
     - sign-off timing (port budgets, clocks)
   * - 11
     - With lines in showtime and quiet symbols, ungated correction, row bus,
       SRAM interface, collar, decoder and MBIST flops reach 19% of full load.
     - medium
     - Each of these is gated on activity; quiet symbols carry no west beats.
     - power of the ``idle`` and ``two_lines`` runs
   * - 12
     - The drop-to-swap figure was not conditioned on ``east_ready``, so a
       stall pattern fails a correct design.
     - low
     - The figure is defined with ``east_ready`` high.
     - ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - If ``east_ready`` reaches only its own register, the east output cannot
       both hold a refused beat and advance after an accepted one.
     - high
     - ``east_ready`` also enables the east output registers and the skid's
       read side; only its registered copy makes the stall.
     - ``stalls``
   * - 2
     - Partition clocks are stopped during reset, so partition flops never
       reset, and register writes miss a gated partition.
     - high
     - The partition's input registers stand on the ungated branch, so reset,
       levels and commands are taken whatever the root gate does, and the root
       gate is open from the second cycle of a reset to the first after it.
       Configuration reaches the partitions as levels.
     - ``resets`` (random start), ``mode17a``
   * - 3
     - An FRA accepted after a drop copies coefficients computed with the
       dropped line over the corrected ones.
     - high
     - A drop cancels every staged operation not yet swapped and clears the
       loaded flags; loads and requests are refused until the drop is
       acknowledged.
     - ``staged``
   * - 4
     - A dropped line's partition stops with tones in flight, and its frozen
       output goes to the IFFT on every tone.
     - medium
     - An out-of-service line outputs 0, forced at the collect register with the
       service mask carried with each tone; the root gate closes only after the
       pipeline drains.
     - ``two_lines``, ``stalls``
   * - 5
     - A core reset during a TAP request leaves both sides of the handshake
       waiting.
     - high
     - A request already high after the receiver's reset is acknowledged without
       action and reported as aborted; a requester leaving reset waits for the
       acknowledge to fall.
     - ``resets``
   * - 6
     - BIST started during the first join overwrites the coefficients being
       copied, and puts March data into service.
     - high
     - BIST is accepted only with no line in service and no operation pending;
       loads and requests are refused while it runs; it clears the loaded flags.
     - ``mbist``

Review of the clock-power amendment
-----------------------------------

The first full pass missed idle power and one root-gate enable, and the clock
plan was changed: a partition's root gate opens for work only, every gate enable
comes from a register beside the partition's pins, and idle groups are gated.
The amendment was reviewed against the requirements before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - In idle every gated top group is closed. A reset of minimum length never
       reaches the reset synchronizer's flops, and a BIST request from the TAP is
       never synchronized, if those flops are gated.
     - high
     - The reset synchronizer and the core side of the TAP link stay on the
       ungated tree, and a wake uses only synchronized signals.
     - ``idle`` (16-cycle core reset, TAP reset, BIST refused and then run from
       idle)
   * - 14
     - A stage gate enabled by the entering valid alone leaves the last beat's
       valid at 1, so the stage behind it takes the same tone on every edge.
     - medium
     - Valid, pulse and handshake flops stay on a clock that runs until they
       have returned to 0: the partition's stage valids are on the root gate's
       clock, which stays open while any of them is 1.
     - every east beat against the reference model in ``workload`` and ``idle``
   * - 15
     - The partition's root gate is put back to its first-pass rule (open while
       its line is in service). Every partition then runs through idle, but
       every run of both benches still passes, since a bench sees only ports.
     - medium
     - None in the benches, which may not look inside the unit. The power
       script's idle figure per clock branch on the routed databases is the
       check.
     - ``make power`` and ``make power-branches``
   * - 16
     - With two lines in service the two partitions' gates are open in almost
       every cycle, as before, so the work rule saves nothing there, and the
       smaller partition tree saves in two partitions against three and a half
       at full load. The two-line ratio can rise from 58.9% towards 60%.
     - medium
     - The top's tree, the largest item common to both loads, is built with
       buffers sized by level and a shallower partition tree beneath it.
     - ``make power``, two lines against full load
   * - 17
     - A partition whose line is out of service drops a tone when its gate is
       closed and loads it when a row word opened the gate a cycle before.
     - low
     - The top never drives ``tone_in_valid`` for a line out of service, and the
       timing contract now says so; the partition's behaviour for such a tone
       is left open.
     - ``two_lines``, ``drops`` (out-of-service lanes forced to 0 and checked)
   * - 18
     - Gate splitting copied the partition's root gate and row gate into up to
       fifteen copies over the core, so the ungated tree reached every corner
       and the enable crossed the partition.
     - low
     - A gate that the floorplan fixed beside its enable's pins is never copied.
     - partition clock tree log (copies counted), ``make power-branches``
   * - 19
     - The specification claimed a partition tree of less than 2.5 ns without a
       derivation.
     - low
     - The claim is replaced by the figure of the run.
     - run records of the partition
   * - 20
     - ``vpu_line_mac`` still registered the first flag through five stages
       into an output that nothing reads.
     - low
     - The flag and its registers are removed.
     - partition synthesis

Review of the release 1.1 clock and power plan
----------------------------------------------

Release 1.1 recovers power and area on release 1.0's function, outlines, pins
and modes: a shallower partition tree with no dummy loads, a balanced trunk to
the partitions' clock pins with one delay chain for the top's own registers,
operand registers and broadcast lanes of lines out of service held, shared tie
cells, spare cells and decap before routing. The plan was reviewed against the
requirements, the plan and the specification before the release's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - The trunk's idle budget (at most 4.15 mW) does not close on the loads
       that stay on it: about 780 register clock pins, about 145 delay stages
       that hold the partitions' input and row groups and the top's registers
       back, about 100 leaf buffers, the gates' clock pins and the trunk wire add
       up to 3.6 to 4.9 mW.
     - medium
     - The specification budgets the trunk by component. The row group's delay
       goes below its gate, the input groups are held only into the port-skew
       window, and the east output registers go behind a gate whose enable is
       registered (``east_ready`` stays a data enable).
     - ``make power-branches``, idle, trunk by class on the placed and the
       routed databases
   * - 22
     - The partition's placed utilization falls from 52.1% to 50.2% once its
       ties are shared, against the requirements' 53%, because its outline is
       held.
     - medium
     - None in release 1.1, which holds release 1.0's outlines and pins. The
       miss stands in ``signoff/pending``; shortening the partition's core by
       about 12 rows at its south end would restore 53% without moving the
       unit's outline or pins.
     - ``scripts/check_floorplan.tcl`` on the placed partition
   * - 23
     - The unit's mean register arrival moves about 2 ns earlier, so a chip
       whose tree was balanced on release 1.0's views clocks its port registers
       late and misses ``east_ready`` setup and output hold.
     - medium
     - The integration notes of release 1.1 give the new mean at each corner
       and ``east_ready``'s window from the release's sign-off, and state that
       the chip's tree must be balanced on the release 1.1 views. The mean at
       slow moved 1.616 ns earlier (4.828 ns on T33, 3.212 ns on T36).
     - sign-off's mean arrival at three corners, the views' clock tree paths,
       ``make flat-timing``
   * - 24
     - The trunk's insertion of well under 1 ns is not derived. At the 0.75 ns
       a millimetre of repeated wire that the specification uses for ports,
       about 2,600 um from the clock port to the outer partitions' pins takes
       about 2 ns.
     - low
     - The specification gives the trunk by level (buffer, wire, layer) and
       its insertion on the placed trial: 0.84 ns with placement estimates and
       1.01 to 1.09 ns on the global routes, at slow.
     - the unit's clock tree log, insertion at each partition pin
   * - 25
     - The timing contract still said that operand isolation uses the service
       state registered with ``bank_sel``, where the partition now loads its
       service bits with the tone.
     - low
     - The contract is restated.
     - partition bench (``drops``, ``two_lines``), ``make isolation``

