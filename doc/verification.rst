Verification
============

The unit is verified by one self-checking top-level testbench (``tb/vpu_tb.sv``)
written from the interface specification alone, against a bit-exact reference
model (``model/vpu_model_pkg.sv``). The bench instantiates ``vpu`` with no
parameter override and sees only its ports. Every run builds once with
Verilator (``--binary --timing``) and is selected by ``+test=NAME`` and
``+seed=N``; ``+period_ns`` sets the ``clk_core`` period and ``tck`` runs at
80 ns, except in the sweeps of the ``resets`` run. A run passes when its last
line is ``BENCH PASS``.

Reference model
---------------

The model is a SystemVerilog package with the arithmetic of the interface
specification:

* the coefficient word format, precoding with rounding half up, saturation to
  14 bits and isolation of out-of-service lines;
* the correction after a leave, with the exact exponent search, rounding and
  saturation rule, and the coefficient toward the leaving line set to 0;
* the detector energy rule (E / 16 against the threshold).

Each run starts with the model's own test: known answers for ties, saturation,
isolation, the correction's exponent search, the all-zero case and the case in
which no exponent fits, then 400 random word pairs in every line order against
C_ij - C_ik C_kj in real arithmetic (within half a step), and against the exact
row update divided by its diagonal (within the residual that the interface
specification accepts).

How the bench checks
--------------------

The bench keeps the unit's state as the interface specification describes it:
the packet decoder, the registers and sticky flags, the staging rows and their
loaded flags, the detectors, and for every line the coefficient bank in use and
the service state. Each operation that is accepted appends the configuration it
will bring (service mask and one bank per line) to a list of configurations
waiting for their swap.

Every west tone taken is expected on the east port, in order. Every east beat
is compared with the model under each configuration that may be in use. A
symbol must use one configuration throughout, and the configurations are taken
in order at symbol boundaries. An entry may be passed over only where the
specification lets the sequencer merge it, and must be passed over where it
must merge:

* a first pass is merged away when the second drop comes while it may still run
  (within 512 cycles of its start) or with at least 1,100 tones of the open
  symbol still to come;
* it must be in use on its own when it has surely finished (1,300 cycles after
  its start) and fewer than 1,100 tones are still to come;
* between these, and for a service change with one line or none left, either
  is accepted.

An operation that cannot be merged must be in use in the first symbol whose
first tone is taken more than 32 cycles after the operation can be ready: 700
cycles after a staged request, 1,300 after a drop, and one more symbol when a
correction is already waiting.

Operations are brought into use by sending symbols, and the whole status word,
read through the TAP, is compared with the model at quiet points.

Other checks in every run:

* tone latency at most 11 cycles once ``east_ready`` has been high for 2,048
  cycles (so that neither skid holds a backlog), and a whole 106a symbol within
  2,048 cycles when ``east_ready`` and ``west_valid`` stay high;
* ``west_ready`` low for at most 12 cycles before a first tone with
  ``east_ready`` high;
* an east beat that is not taken stays offered and unchanged;
* drop to corrected banks within 4,896 cycles (106a) or 58,750 (17a) with
  ``east_ready`` high and symbols back to back;
* ``west_ready`` and ``east_valid`` at 0 from the third rising edge after
  ``rst_n`` falls until 2 cycles after the reset has ended inside, and
  ``west_ready`` high within 24 cycles after that; the TAP following ``tms``
  from the third rising edge of ``tck`` after ``trst_n`` rises;
* ``tdo`` at 0 outside Shift-IR and Shift-DR, the instruction register
  capturing 0101, and ``scan_out`` at 0 while ``test_mode`` is 0.

Coefficients are random 10-bit mantissas at exponents 2 to 7 (couplings of
about -10 to -40 dB), with fixed groups for the edge cases: exponent 0 with
large mantissas (output and correction saturation), exponent 15, all-zero
words, the most negative mantissa and ties. Tones are random full-scale values,
with full-scale and unit-size tones at fixed positions.

Runs
----

The last column names the rows of the design review that each run covers, F
for the first review and S for the second.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - what it covers
     - review rows
   * - ``workload``
     - Four rows loaded and joined, back-to-back 106a symbols with both
       ready signals high, a detector drop of line 2 corrected while tones
       flow. Prints ``FIGURE symbol_cycles``, ``FIGURE tone_latency_cycles``
       and ``FIGURE drop_to_swap_cycles``, and the time windows of full load and
       of the correction.
     - F12
   * - ``idle``
     - Four lines in service, five quiet upstream symbols with the detectors
       running (run length 2), no west beats; energy exactly at the threshold,
       one below it, a count reset by a normal symbol, detectors off. No drop.
       Prints the idle window. Then, from the drained idle state with every
       clock that idle stops stopped: a BIST request through the TAP, refused
       with lines in service; a TAP reset of four ``tck`` cycles; a core reset
       of exactly 16 cycles with a symbol offered across it; March C- through
       the TAP with no line in service, done within 5,248 cycles; a join of all
       four lines and a checked symbol.
     - F3, F11
   * - ``two_lines``
     - A leave of lines 2 and 3 in one request (first and second pass), then
       two lines in service. Prints the two-line window.
     - F11, S4
   * - ``mode17a``
     - ``MODE`` written with every partition out of service, line 3 joined
       alone, then lines 2 and 3, then all four in 17a; a detector drop in 17a.
     - S2
   * - ``staged``
     - Join, SRA, FRA, a partial load into a loaded row; refusal codes 1 to 6
       (code 3 in ``mbist``); a request and a load during a copy; a drop, then
       an SRA on one row; an SRA behind a correction cancelled by a drop; a
       copy under way cancelled by a drop; a leave cancelling an SRA while it
       waits, one in the cycle its copy is set up, one that waits for a running
       copy to drain, and a detector drop while a finished copy waits for the
       end of its symbol. An SRA is swept from one cycle before to six cycles
       after the last upstream beat of a detector drop, counted from the cycle
       its header is taken. It must be accepted and cancelled up to one cycle
       after that beat, refused with code 2 from four cycles after, and change
       outcome once in between (the unit refuses from two cycles after). A
       drop in this sweep that leaves no line in service lets the next symbol
       start at once, so the swap request for the service change can meet a
       first tone at the west port.
     - F1, F5, F6, F8, S3
   * - ``drops``
     - Two lines dropping together across a quiet symbol (run length 2), three
       lines in one symbol, a leave of line 1 whose header cuts a load of row 2
       after 200 words with four lines in service, and one drop 12 tones before
       a swap window; each prints its drop-to-swap count. After the cut load,
       rows 2 and 3 must read as not loaded, an SRA on row 2 is refused with
       code 4, and row 2 is loaded again and used by an SRA. Then, with lines
       0 and 2 in service, a leave of line 0 that cuts a 40-tone symbol, a
       second 40-tone symbol at once and a leave of line 2 that cuts it. Both
       lines must go out of service.
     - F2, F3, F6
   * - ``merges``
     - A leave at a symbol boundary, then a detector drop 900 tones into the
       symbol (merged, or a second pass if the first still runs) and one 348
       tones before its end (not merged); each prints its count.
     - F2
   * - ``stalls``
     - ``east_ready`` one on one off with a correction running, random with
       west gaps and an SRA swapping between gapped symbols, two on one off with
       an SRA between back-to-back symbols, a 500-cycle stall inside a symbol.
     - F5, F7, S1, S4
   * - ``packets``
     - Unknown opcode, word counts of 0 and 513, a load past the end, stray
       beats, an unknown register address, loads cut by a header and by a tone,
       symbols cut by a first tone and by a configuration beat, a stray tone, a
       selective status clear, and a packet error 11 core cycles after a status
       request, which the snapshot must not show.
     - 
   * - ``cuts``
     - Four lines in service and ``east_ready`` high throughout. Symbols of 3,
       3, 1, 2, 3, 4 and 5 tones and 40 more of one to five tones at random,
       each cut by the first tone of the next with no idle cycle, then a whole
       symbol. The same with 30 cut symbols after a leave of lines 1 and 3.
       Every tone must reach ``east_valid`` exactly nine cycles after its west
       transfer, and ``west_ready`` must stay 1.
     - 
   * - ``mbist``
     - IDCODE, BYPASS through 1111 and an unused code, memory BIST over all
       twelve SRAMs (done, fail map 0), loads and requests refused with code 3
       while it runs, rows unloaded after it (code 4), BIST refused during the
       first join and with lines in service; instruction and data scans
       through the pause states, and one that skips its shift.
     - F4, F6, S6
   * - ``resets``
     - Random inputs before and during both resets at minimum length, with a
       west beat and a TAP scan in the first cycle after; ``rst_n`` alone
       mid-traffic with a TAP scan across it; ``rst_n`` swept over a status
       handshake in steps of 8 cycles; ``rst_n`` swept cycle by cycle over a
       BIST start and over a status request at two ``tck`` periods, then a
       whole BIST run; ``trst_n`` alone mid-BIST (BIST completes, no replay)
       and during a status request; both together mid-traffic; ``rst_n``
       alone in the first March element of a BIST run (MBIST register 0 after
       it), then a load and a join of all four lines with traffic checked
       against the model; power-up from 12 random states. The sweeps and the
       power-up are described below.
     - F4, S2, S5

Row F9 is covered by the model's own test, and row F10 by sign-off timing.

Core resets against TAP requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``resets`` run places a core reset of 16 cycles at every core cycle from
one that ends 21 cycles before a request's Update-DR to one that takes effect
eight ``tck`` cycles after it, when the acknowledge has fallen. It does this for
a BIST start (0x8000 shifted, no line in service) and for a status request,
with ``tck`` at 80 ns and again at 205 ns, which gives 96 and 213 positions per
request. At 205 ns the slow period starts one ``tck`` cycle before Update-DR and
ends with the handshake.

The interface specification takes a BIST start as pending from its Update-DR
until the TAP takes the acknowledge, at the fourth rising edge of ``tck`` after
the request, and a status request until the core has answered it, two to three
``clk_core`` cycles after the request rises at the end of Update-DR. It takes
the reset's span as running from the third rising edge of ``clk_core`` after
``rst_n`` falls to the third after it rises, and a reset that acts after the
second ``tck`` edge after the request as aborting a BIST start only when its
span ends before the fourth. The bench reads the Update-DR as the whole ``tck``
cycle in which the TAP is in that state, takes the acknowledge as surely taken
six ``tck`` cycles after that state is entered, the core's answer as due two to
four core cycles after the state ends, and the reset as ending at the second
rising edge of ``clk_core`` after ``rst_n`` rises, one edge before its span
ends. Each position then falls in one span, measured from the rising edge that
enters Update-DR. For a status request the pending, take and after spans count
from the core's answer:

.. list-table::
   :header-rows: 1
   :widths: 14 42 22 22

   * - span
     - core reset
     - BIST start: MBIST[15:12]
     - status request: fresh
   * - before
     - ends before the TAP enters Update-DR
     - 0010 (running)
     - 1
   * - update
     - ends before one ``tck`` cycle and one core cycle have passed
     - 0010 or 0100
     - 1 or 0
   * - pending
     - ends later, and acts more than one core cycle before the third
       ``tck`` cycle has passed (status: before the answer can be due)
     - 0100 (refused)
     - 0
   * - take
     - acts before the sixth ``tck`` cycle has passed (status: before the
       answer is surely due)
     - 0000 or 0100
     - 1 or 0
   * - after
     - acts later
     - 0000 (the run stopped)
     - 1

The bench accepts either outcome in the update and take spans, so it does not
check at which position within them the outcome changes.

After every position the bench also checks that the request was aborted
exactly when status bit 15 and the MBIST refused bit are set, and that the
next request is served:

* For a BIST start, the scan that reads the MBIST register shifts in a further
  start when no run is going. A request with mask 0 must then be refused with
  code 3, and a status snapshot must show bit 15, the refusal and code 3. A
  core reset then stops the run.
* For a status request, a fresh snapshot must hold the status from before the
  request (take, after) or after the reset (before, update). The MBIST register
  must show refused as the abort and no run. The capture that reads fresh ends
  with the next request, and a later capture must give fresh 1 and bit 15 as
  the abort.
* At the position 0 cycles after Update-DR and at the last one of each BIST
  sweep, the further start runs to the end and must report done with fail map 0.

The run prints the aborted requests and the positions in each span. Between
positions, while only the TAP is read, ``clk_core`` runs at eight times its
period. The core is then idle and both handshakes are level based, so this
changes no outcome, and it keeps the run within the bench's time budget.
``clk_core`` returns to its own period at least two ``tck`` cycles before each
Update-DR and keeps it until the handshake has ended.

Power-up from random states
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the ``resets`` run the unit is driven 12 times into a random
state and powered up from it, each state drawn from ``+seed``:

* random west, receive and ``east_ready`` inputs, in half of the states with
  ``rst_n`` low in one cycle of 32, and random ``scan_en`` and ``test_mode`` in
  the first 30 cycles;
* beside them, one to five random TAP operations (a random walk on ``tms``, an
  MBIST scan with a random start bit, a status request, a TAP reset of one to
  four cycles, or idle), and last a BIST start or a status request left 0 to 8
  ``tck`` cycles into its handshake;
* then both resets at minimum length with ``tms`` at 1: together, ``rst_n``
  falling at a ``clk_core`` edge and ``trst_n`` just after the next rising
  ``tck`` edge, or in every third state the core alone while ``tck`` is
  stopped with ``trst_n`` low, and ``tck`` starting up to 80 core cycles
  after the core reset has ended.

After both resets the status must read 0 with fresh 1, the MBIST register 0,
and a row loaded at once and a join of it must be accepted. The last join is
brought into use by symbols. The run prints how many states failed.

Partition bench
~~~~~~~~~~~~~~~

The unit drives the partition's BIST ports only with March C-, so we also test
``vpu_line`` alone, in
``tb/vpu_line_tb.sv``. The bench is written from the partition interface, the
timing contract and the BIST collar section of the specification, and takes
every precoded tone and corrected word from the reference model. It
instantiates ``vpu_line`` with no parameter override, and ``+line=N`` sets
``line_id`` for a run. Sign-off runs it as an extra bench, so it counts for
coverage and mutants.

Once the first reset has acted, every cycle is checked: ``tone_out_valid``,
``row_out_valid``, ``bist_ready`` and both ``bist_fail`` bits always, and
``tone_out_data`` and the row word when they are valid. A
tone leaves after five loading edges, and a source's word is due in cycle t+3 of
its word command. The specification gives no latency for ``bist_ready``,
``bist_fail`` or ``bist_clear``, so we allow 8, 8 and 4 cycles, in which the
value must change once and then hold.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``tones`` (lines 2 and 3)
     - Both banks loaded through the row port, the first word in the first cycle
       after a reset and one bank while tones flow. Symbols with no stall,
       random stalls, one on one off, two on one off and bursts of up to 300
       cycles, with bubbles and cut symbols. Swaps with the first tone exactly 6
       cycles later, a service change alone followed by a tone in the next
       cycle, a refetch, 17a symbols, and a reset in the middle of a symbol.
   * - ``correction`` (line 1)
     - The partition in every role while tones flow: copy target, first-pass
       source and target, second-pass source and target (leaving lines 3 and
       0), commands skipping prefetch cycles under each stall pattern. The
       corrected words are read back through the second-pass source and then
       used by tones after a swap with two lines in service.
   * - ``bist`` (line 3)
     - Commands sent straight to the collars with different contents in the two
       banks: reads expecting a value the cell does not hold in one bank or in
       both, repeated reads, writes (no fail), clears, back-to-back elements and
       random commands. Commands while ``bist_mode`` is low, also in the cycles
       just after it falls, must change no cell and no fail bit. A reset in a
       session, a session from the first cycle after it, and the cells read
       back through the functional port.

Where the specification leaves the outcome open, the bench does not test:

* a tone while the partition's own line is out of service, which the top never
  gives;
* ``bist_clear`` while ``bist_mode`` and ``bist_ready`` are 0, which the
  specification says has no effect and the unit never gives;
* commands before ``bist_ready`` rises or in the last four cycles before
  ``bist_mode`` falls. The RTL drops a command given in the last cycle of
  ``bist_mode``;
* the fate of a write that reaches an SRAM in the first cycle of a reset. Cells
  written within 24 cycles of a reset are taken as unknown;
* ``tone_out_data`` and the row bus while not valid, and
  ``scan_out``.

With this bench the mutation test catches 27 of 30 mutants and 15 of 20 in
control logic. Of the survivors, five are clock-enable and busy terms. One adds
reads on bank A's BIST port whose data nothing uses, and one opens bank A's
BIST port in the first cycle of a reset, the case that the list above leaves
open. The last one forces bit 3 of the threshold of the correction's
normalization mask to 1, so that up to eight bits above the window drop out of
the mask, and no input reaches it. A part is wider than the shift
window only when the new exponent is held at 0. There, a part that passes the
ten-bit check has its two highest window bits equal, so it is wide only through
a bit at or above 20 + e_i + e_k, and no part W reaches 2^(20 + e_i + e_k) in
magnitude.

Interpretations
---------------

Where the interface specification leaves a choice, the bench takes the
following reading. A change of the specification on any of them changes the
bench.

* A drop is taken as flagged two cycles after the last beat of the upstream
  symbol that completes the run, the earliest that the interface specification
  allows, so ``drop_to_swap_cycles`` is an upper bound by up to two cycles. A
  leave is counted from the cycle its packet is taken.
* When a request meets several refusal reasons, the lowest code is reported.
  After a drop every loaded flag is clear, so a staged request before the
  acknowledge meets codes 2 and 4, and the bench expects 2.
* A leave request is never refused.
* Beats taken in the two cycles before the core's registers take a reset are
  lost with the rest of the pipeline, and east beats may still leave in those
  cycles.
* A packet sees the effect of the register write just before it, so a load
  whose header follows a ``DROP_ACK`` write in the next beat is accepted.
* A drop that leaves one line or none changes the service mask at the next swap
  window, alone if a correction is still running.
* In the correction, the exponent search covers both remaining coefficients of
  the word, also one toward a line out of service.
* The merge rule can only be met with two correction lanes, because a drop
  from the receive tap comes at least one upstream symbol after another, so a
  second drop that finds a finished pass with 1,100 tones still to come needs
  the first to come by request at the symbol boundary and to finish within
  about 700 cycles. With one lane ``merges`` exercises the second pass instead.

What is not checked
-------------------

* The bench does not see inside the unit, so the swap select's single edge for
  all four partitions, the collar's enable rule around ``A_BIST_EN`` and the
  clock gating are left to the assertions in the RTL and to power analysis.
* Scan shift is not simulated here.
* Which of two requests wins when a drop meets a staged operation that is just
  swapping is not tested: the bench keeps its drops away from such edges.
* Of the counterexamples of the protocol models (the models document, M1 to
  M6), M1 (a BIST start while a load is open, in ``mbist``) and M3 (a drop in
  the middle of a load, in ``staged``) are cases of the bench. M3 checks the
  specified outcome (refused with code 2, row not loaded, code 4 for a request
  on it), which the RTL also reaches without discarding the rest of the load,
  so the case does not see whether the rest of the load is written. M2 and M4
  to M6 are covered by the models alone.
* From a random start state (Verilator with ``--x-initial unique`` and
  ``+verilator+rand+reset+2``), three of six seeds tripped an assertion in the
  partition at the first rising edge of ``clk_core``. The reset synchronizer's
  two flops have no reset, so for its first edges it may read deasserted while
  every register is still random, and the assertions then judge a state that no
  reset has reached. The bench therefore turns the design's assertions off at
  time 0 and on at the third edge of its first core reset, and fails a run in
  which they were never turned on. With that, all runs pass from six random
  starts and from all ones. In the ``resets`` run the assertions are not judged
  in the 40 random-input cycles before its first reset.
* A core reset meets a running BIST run at one point only, in its first March
  element, before a load, a join and traffic. The sweeps over the BIST start
  stop runs at other points but send no traffic before the next whole run, and
  a reset in the run's entry, drain or exit is not followed by traffic. The
  MBIST register reads 0 after such a reset whether or not the SRAMs have left
  BIST mode, so only the east data shows it.
* Group 4 of every row has exponent 0 with full-scale mantissas, and tones 16
  to 19 are full scale, so every output part saturates high and low in every
  run.
* The status snapshot is checked to hold the status from when the request
  reaches the core; the check depends on the TAP raising its request at the
  rising ``tck`` edge that ends Update-DR.
* The mbist run plants one stuck cell (bit 5 of address 100, in every SRAM, by
  the project's SRAM model) and expects every SRAM to fail, so a March test that
  makes no access is caught. It cannot tell fail bits routed to the wrong
  position, and it plants no stuck-at-1 or address fault.
* In T32's and T33's sign-off the top's mutation test caught 26 of 30 mutants
  over all modules (bar 85%) and 16 of 20 in control logic (bar 70%). The
  partition's test, with the partition bench, catches 27 of 30 and 16 of 20. The partition
  bench is an extra bench, which does not count at a release. In ``signoff run
  --release`` of L31, without it, the partition caught 26 of 30 and 16 of 20,
  and both levels met both bars.
* On release 1.1's RTL the top's test caught 25 or 26 of 30, at a bar of 26.
  Sign-off sets the sequencer mutant ``roles_set_next`` after ``quiet_ok``
  stuck at 1 aside, as changing only the SRAMs' idle pins, when its analysis
  ends within a CPU limit of 17 s, and keeps it a survivor otherwise (two of
  seven runs on this machine set it aside then). On the repaired RTL that
  analysis takes 20.3 s of CPU with nothing else on the machine, so the test
  stands at 25 of 30 in every run, and CI runs it on its pending row.
* The close leaves of the ``drops`` run catch the control mutant that lets
  ``corr_ready`` ignore the drop queue. The second cut leaves a refetch
  pending, so the swap window opens in the cycle after the second leave's drop
  is queued. The sequencer must hold the first drop's swap there, and the
  mutant swaps it and loses the queued drop, so line 2 stays in service. The
  mutation test with this bench, beside a flow on the same machine, caught 25
  of 30 and 16 of 20 in control logic. One control mutant that the previous
  run had proved equivalent (a partition's ``command_read`` with its role
  term stuck at 1) was not decided within the prover's CPU limit of 20 s this
  time and counted as a survivor, so the control figure is 16 or 17 of 20.
* The five survivors of the draw change no port by reasoning on the RTL, and
  none was proved within the prover's CPU limit, so no check at the ports can
  catch them. Their port traces (every output at every ``clk_core`` edge, in
  all twelve runs) equal those of the unmutated unit:

  - ``u_mbist.address`` cleared in ``IDLE`` instead of ``CLEAR``. A run leaves
    ``IDLE`` only at an edge of the gated BIST clock with ``start`` high, where
    the mutant clears the address, and nothing writes it again before
    ``MARCH``.
  - ``u_seq.staged_join`` stuck at 1. An SRA or FRA then adds its mask to the
    service mask at its swap. A request is refused unless every line of its
    mask is in service and not dropping, and a drop of such a line before the
    swap cancels the operation, so the mask holds only lines in service.
  - ``roles_set_next`` after ``quiet_ok`` stuck at 1. It matters only in a job
    setup with fewer than 16 quiet cycles. A setup starts from idle, which
    follows a reset, a drain that has waited for 16 quiet cycles or a cancelled
    setup, and neither idle nor setup sends a word command or a row word.
    A coefficient load writes only the staging memories, so a leave that cuts
    a load does not shorten the wait either. With this fault in an RTL copy,
    all twelve runs pass, the cut load of ``drops`` among them, and on the
    unit every job setup of the twelve runs found 16 quiet cycles.
  - ``context_valid`` of stage 1 stuck at 1 in partition 2's correction
    engine. Stages 2 to 4 then load in every cycle, but each copies the stage
    before it, so the normalization still takes the right address and shift.
    The engine's busy term also holds the partition's root clock gate open,
    which changes only power. A watch on each partition's root enable in the
    ``idle`` run, bound to ``vpu_line``, failed on an RTL copy with this fault
    in all four partitions (open in all 11,835 watched cycles) and passed on
    the design. It was not kept, since sign-off's design check refuses a bench
    that reaches inside the design (``bench/inside``).
  - The read of partition 2's bank B stuck at 1 at its collar. The SRAM then
    reads in every cycle in which its functional port is open, but the data
    register behind it loads only in the cycle after a read of the bank
    control, which is the access that the unmutated unit makes.

  Of the control draw, the ``command_read`` mutant is equivalent, since the
  sequencer sends word commands only to a source or a target, and three other
  survivors remain. With ``~stall`` stuck at 0 in the west port's window
  condition, a swap window waits until the last tone has left stage 4 also when
  nothing stalls, one cycle later than before, so ``west_ready`` stays low one
  cycle longer before the next first tone. The interface specification gives no
  exact cycle for the window, only the limit of 12 cycles, which every run
  meets. Partition 2's ``reset_held`` stuck at 0 holds ``A_BIST_EN`` of bank B
  high through a core reset in a BIST run, and the bank stays closed until the
  fourth cycle after the reset. A reset selects bank A, and no operation can
  write bank B that soon. Partition 2's busy term without the last context stage
  keeps its root gate open all the same, since the lanes' busy terms cover that
  cycle.
* The model drops, from the configurations that may be in use, a service
  change that waits for its swap when a further drop leaves one line or none.
  If the unit swaps the first change with no symbol sent and the next symbol
  starts before the second swap, that symbol uses the first change alone, which
  the bench rejects. The runs avoid this case, and the close leaves send their
  second symbol before the first swap can happen.

Final netlists
--------------

Two checks of the project's own run on the final netlists of both levels, after
sign-off (``make scan-shift`` and ``make xsim``). On runs L31 and T32, and on L31
and T33 in the clean checkout's ``make signoff``, both passed:

* The scan shift simulation (Verilator, cells from Liberty) flushes all ten
  chains in shift mode, then shifts a pattern through them and compares 2,544
  bits at each ``scan_out``. Each chain's length, taken from where the pattern
  leaves it, must equal the count of flops that the stitching log gives. All ten
  passed, with 1,244 to 1,256 flops.
* The four-state simulation in Icarus starts with every register unknown, holds
  the data buses unknown with no traffic, and applies both resets at exactly
  their minimum lengths. ``west_ready``, ``east_valid``, ``east_first``, ``tdo``
  and every ``scan_out`` were known in every sample after the resets.

Coverage
--------

Sign-off's coverage check runs in CI at both levels. With the runs above the
top reaches 99.7% of its lines and 99.5% of its branches, and the partition
100% of both (CI run on commit a1cf8ab). Three branches of the top are not reached, and
no input reaches them: the default arm of the MBIST state machine, a third pass
after two, and a job setup before 16 quiet cycles, which idle always has.
