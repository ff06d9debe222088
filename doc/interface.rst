Interface of vpu
================

The unit precodes the downstream tones of four G.fast lines. Every tone of every
line enters on the west port, has the other three lines' tones added to it, each
multiplied by a complex coefficient, and leaves on the east port. The host
configures the unit in-band, by packets on the west port between symbols, and
reads its state through the TAP. This document gives everything that is seen at
the ports, fully enough to verify from. The specification gives the reasons and
the internal structure.

All ports of the core domain are sampled and driven on the rising edge of
``clk_core``. A transfer on a valid/ready port happens at a rising edge where
both are 1. Bit 0 is the least significant bit everywhere.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 117.5 MHz (8.510 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronized inside
   * - ``west_valid``
     - in
     - 1
     - a beat is offered on the west port
   * - ``west_ready``
     - out
     - 1
     - the unit takes the beat; driven by a register
   * - ``west_first``
     - in
     - 1
     - tone beat: tone 0 of a symbol; configuration beat: the packet's header
   * - ``west_cfg``
     - in
     - 1
     - 0 for a tone beat, 1 for a configuration beat
   * - ``west_data``
     - in
     - 96
     - tone beat: line l in bits [24l+23:24l], real part in the upper 12 bits
   * - ``east_valid``
     - out
     - 1
     - a precoded beat is offered; driven by a register
   * - ``east_ready``
     - in
     - 1
     - the IFFT takes the beat
   * - ``east_first``
     - out
     - 1
     - tone 0 of a symbol; driven by a register
   * - ``east_data``
     - out
     - 112
     - line l in bits [28l+27:28l], real part in the upper 14 bits; driven by a register
   * - ``rx_valid``
     - in
     - 1
     - a beat of the upstream receive tap
   * - ``rx_first``
     - in
     - 1
     - tone 0 of an upstream symbol
   * - ``rx_quiet``
     - in
     - 4
     - bit l: the upstream symbol that starts with this beat is quiet on line l
   * - ``rx_data``
     - in
     - 96
     - line l in bits [24l+23:24l], real part in the upper 12 bits
   * - ``tck``
     - in
     - 1
     - test clock, 12.5 MHz at most, asynchronous to ``clk_core``
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, synchronized inside
   * - ``tms``, ``tdi``
     - in
     - 1
     - TAP inputs, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - TAP output, driven on the falling edge of ``tck``; 0 outside Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open, reset bypass; 0 in functional use
   * - ``scan_in``
     - in
     - 10
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - scan chain outputs, 0 while ``test_mode`` is 0

Tones and coefficients
----------------------

A tone is a complex number with 12-bit two's-complement real and imaginary parts
(``{re, im}``). A precoded tone has 14-bit parts.

A symbol has 2,048 tones in 106a mode and 4,096 tones in 17a mode. Tones are
grouped by four (106a) or eight (17a), so a symbol has 512 groups in either mode,
and tone k belongs to group g = k / 4 or k / 8.

The partition of line i holds one 64-bit coefficient word per group:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:60]
     - exponent e, unsigned, 0 to 15
   * - [59:40]
     - coefficient of the highest-numbered other line
   * - [39:20]
     - coefficient of the middle other line
   * - [19:0]
     - coefficient of the lowest-numbered other line

Each 20-bit coefficient is ``{m_re[9:0], m_im[9:0]}`` in two's complement, and
its value is ``(m_re + j m_im) * 2^-(9+e)``. For line 2, for example, bits
[19:0] hold C_20, [39:20] hold C_21 and [59:40] hold C_23.

Precoding
~~~~~~~~~

For tone k of group g, line i's output is computed exactly as follows, with all
products and sums in exact integer arithmetic:

1. For each other line j in service, the product P_j = M_ij * X_j, where M_ij is
   the complex mantissa of C_ij and X_j is line j's tone (so
   P_re = m_re x_re - m_im x_im and P_im = m_re x_im + m_im x_re). A line that
   is out of service contributes P_j = 0.
2. S = P_a + P_b + P_c, over the three other lines.
3. R = floor((S + 2^(8+e)) / 2^(9+e)), separately for the real and imaginary
   parts (rounding half up).
4. Y_i = X_i + R, each part saturated to the 14-bit range [-8192, 8191].

The output of a line that is out of service is 0 (both parts) on every tone.
The service state of a line changes only between symbols, at a bank swap, and
applies to whole symbols, both in step 1 and here.

Correction after a leave
~~~~~~~~~~~~~~~~~~~~~~~~

When line k leaves while other lines stay in service, each remaining line i
rewrites every word of its coefficients from its own word (mantissas m_i*,
exponent e_i) and line k's word for the same group (m_k*, e_k). For each line j
other than i and k, in exact integer arithmetic on complex numbers:

    W_j = m_ij * 2^(9+e_k) - m_ik * m_kj

The new exponent e' is the largest e in 0 to 15 for which every part of every
W_j, scaled as V = round(W * 2^(e - 9 - e_i - e_k)), lies in [-512, 511], where
round(x) = floor(x + 1/2). A shift to the left is exact. If no e fits, e' = 0
and the parts are saturated to [-512, 511]. If both W_j are zero, e' = 15.
The new mantissas are those scaled values at e', and the coefficient toward
line k is 0.

This is the update C'_ij = C_ij - C_ik C_kj. The diagonal term of the exact
update (1 - C_ik C_ki) is left at 1; the residual crosstalk is about
|C_ik C_ki| of the coupling (about -31 dB for -10 dB couplings), and this is
accepted.

When a second line k2 leaves before the first correction has been swapped in, the
same update is applied again to the corrected words, with line k2's corrected
word as the row.

West port
---------

A beat is a tone beat (``west_cfg`` = 0) or a configuration beat
(``west_cfg`` = 1). ``west_ready`` comes from a register, so a beat can be
held for any number of cycles. Beats are never lost once transferred.

Tone beats
~~~~~~~~~~

A symbol is a tone beat with ``west_first`` = 1 (tone 0) followed by the rest
of the symbol's tones in order, one per tone beat. Gaps between beats are
allowed anywhere. Configuration packets may be sent only between symbols.

* A tone beat with ``west_first`` = 0 when no symbol is open is discarded, and
  the tone error flag is set.
* A tone beat with ``west_first`` = 1 while a symbol is open cuts the open symbol
  short and starts a new one; the tone error flag is set. The tones already
  taken of the cut symbol are precoded and leave on the east port.
* A configuration beat while a symbol is open cuts the symbol short, sets the
  tone error flag and is handled as a configuration beat.
* A downstream quiet symbol carries no beats.

Every tone beat taken in an open symbol leaves on the east port as one beat, in
order, with ``east_first`` on tone 0.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet starts with a header beat (``west_cfg`` = 1, ``west_first`` = 1).
The opcode is ``west_data[95:88]``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - packet
     - opcode
     - header fields and beats that follow
   * - register write
     - 0x01
     - address in [87:80], value in [31:0]; no more beats
   * - coefficient load
     - 0x02
     - row in [81:80], start address in [72:64], word count in [9:0]; then
       exactly that many data beats (``west_cfg`` = 1, ``west_first`` = 0),
       each with one word in [63:0], written to consecutive addresses of the
       row's staging memory

Each packet is handled with the effects of every earlier packet in place, for
example an acknowledge before a load, or an accepted request before a ``MODE``
write.

Packet errors set the packet error flag:

* an unknown opcode, a word count of 0 or above 512, or a start address plus
  count above 512: the packet is discarded (header only, since its length is
  not known, later beats count as stray beats). Such a load header is never
  refused, even while a refusal reason holds;
* a configuration beat with ``west_first`` = 0 that belongs to no open load
  (stray beat): discarded;
* a load that is cut short by a header beat or a tone beat before its last data
  beat: the words already taken stay written, and the cutting beat is handled
  normally.

A refused load (see below) is consumed beat by beat and discarded, and sets the
refused flag once.

A staging row is *loaded* while its loaded flag is set. A load header changes
no loaded flag. A load with start address 0 and count 512 sets its row's flag
when its last word is taken, and a load that is cut short clears it unless the
load was refused. A refused load changes no flag. Other loads are written but
leave the flag as it was. The loaded flags of all rows are cleared by a core
reset, by a line drop, by a memory BIST run, and for the rows that a completed
copy used.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - address
     - register
     - write
   * - 0x00
     - ``MODE``
     - bit 0: 1 selects 17a, 0 selects 106a. Refused unless no line is in
       service and no operation is pending. A running memory BIST does not
       refuse it. The next symbol uses the new mode.
   * - 0x01
     - ``REQUEST``
     - bits [1:0] operation (0 join, 1 SRA, 2 FRA, 3 leave), bits [7:4] row
       mask. Starts the operation, or refuses it.
   * - 0x02
     - ``DROP_THRESHOLD``
     - 32-bit energy threshold of the drop detectors (reset value 0)
   * - 0x03
     - ``DROP_RUN``
     - bits [3:0]: number of consecutive low-energy symbols that flag a drop;
       0 turns the detectors off (reset value 0)
   * - 0x04
     - ``STATUS_CLEAR``
     - write 1 to clear each sticky status bit in bits [15:10]
   * - 0x05
     - ``DROP_ACK``
     - bits [3:0]: write 1 to acknowledge the drop flag of that line

A write to any other address sets the packet error flag and changes nothing.

Operations
----------

Each line is in service or out of service. After a core reset every line is
out of service, in 106a mode. Each line's partition holds two coefficient banks:
the active bank, which precodes, and the shadow bank, which operations
rewrite. A bank swap makes the shadow active. Every operation rewrites all 512
words of every shadow that it targets before it swaps.

Staged operations
~~~~~~~~~~~~~~~~~

A join, SRA or FRA copies the staging rows named in its mask into the shadow
banks of those lines (row i to line i), then swaps those lines' banks at the
next symbol boundary. A join also puts the lines of its mask into service.

A request is refused, with the refused flag and a reason code, when:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - code
     - reason
   * - 1
     - a staged operation owns the staging memories (from its request until its
       copy has ended)
   * - 2
     - a drop flag is not yet acknowledged
   * - 3
     - memory BIST is running
   * - 4
     - a row of the mask is not loaded, or the mask is 0
   * - 5
     - join: a line in service is missing from the mask; SRA or FRA: a line of
       the mask is out of service
   * - 6
     - ``MODE`` write while a line is in service or an operation is pending

A coefficient load is refused for reasons 1, 2 and 3. For loads, reason 1 holds
only until the staged operation's copy has ended; for requests it holds until the
operation has swapped or been cancelled. When several reasons hold, the lowest
code is reported. A request in the cycle in which a drop is flagged is refused
with code 2, as if the drop had come first.

A drop flagged while a coefficient load is open turns the rest of that load into
a refused load (code 2): its remaining beats are discarded and the row stays not
loaded.

A staged request that is accepted while a drop correction is running waits,
and its copy starts when the correction has swapped. Only one staged operation
exists at a time, so joins, SRA and FRA never compete with each other.

A completed staged operation sets the done flag when it swaps. A drop cancels a
staged operation that has not yet swapped, whether waiting, copying or waiting
for its swap, and sets the cancelled flag. The staging contents are then
invalid (all loaded flags clear), and the host must load again after it has
acknowledged the drop.

Drops and leaves
~~~~~~~~~~~~~~~~

Line l drops when its detector flags it, or when the host writes a leave
request whose mask includes l. A leave of a line that is out of service or
already dropping does nothing. A drop sets the line's drop flag, which stays
until the host acknowledges it through ``DROP_ACK``.

When the drop leaves two or more lines in service, the remaining lines'
coefficients are corrected as above and swapped in at a symbol boundary, and
line l goes out of service at that swap. When it leaves one line or none, no
correction is needed, and line l goes out of service at the next symbol
boundary.

Drops close together are all served. Drops flagged in one cycle are taken in
ascending line order. A drop that comes while a correction runs is applied as a
second correction before the swap. A drop that comes after a correction has
finished but before its swap is merged into it when at least 1,100 tones of the
open symbol are still to come, and otherwise follows the swap.

The corrected coefficients are in use on the east port no later than two
symbols after the drop was flagged: 4,896 cycles in 106a and 58,750 in 17a,
with ``east_ready`` held at 1 and symbols sent back to back. A leave request
flags its drops two cycles after the transfer of its header, later by any beats
that wait in the west skid.

Symbol boundaries
~~~~~~~~~~~~~~~~~

A swap, and any change of service, happens between two symbols. The unit may
hold ``west_ready`` low for up to 12 cycles before the first tone of a symbol
for this, and never holds it inside a symbol for a swap. When no symbol is being
sent, a swap happens as soon as its operation is ready. The whole of a symbol
uses one set of coefficients and one service state.

Detectors
~~~~~~~~~

Each line has a drop detector on the upstream receive tap. An upstream symbol
starts with a beat whose ``rx_first`` is 1 and has 2,048 (106a) or 4,096 (17a)
beats with ``rx_valid`` = 1. Its energy for line l is
E = sum of (re^2 + im^2) over the symbol's tones of line l. When the symbol's
last beat arrives:

* if ``rx_quiet[l]`` was 1 on its first beat, the symbol is ignored: it neither
  counts nor resets the count;
* else if E / 16 (rounded down) is below ``DROP_THRESHOLD``, the line's count
  rises by one, and when the count reaches or passes ``DROP_RUN`` the line
  drops and the count returns to 0;
* else the count returns to 0.

A new ``rx_first`` before the last beat restarts the symbol. The drop is
flagged two to four cycles after the symbol's last beat at the port. A detector counts
only while its line is in service, not dropping, and ``DROP_RUN`` is not 0;
otherwise its count is 0.

Memory BIST
~~~~~~~~~~~

The TAP starts memory BIST over all twelve SRAMs: March C- with solid 0 and 1
data. A start is refused (refused bit of the MBIST register) unless no line is
in service, no operation is pending and no coefficient load is open. While BIST runs, loads and requests
are refused with code 3. BIST leaves every line out of service and every
staging row not loaded, so the host must load and join again.

Status register
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - meaning
   * - [3:0]
     - lines in service (as used on the east port)
   * - [7:4]
     - drop flags, until acknowledged
   * - [8]
     - a dropped line has not yet gone out of service, whether its correction
       is queued, running or waiting for its swap, or the drop needs no pass
       and waits for a swap window
   * - [9]
     - a staged operation is waiting, copying or waiting for its swap
   * - [10]
     - done: a staged operation has swapped (sticky)
   * - [11]
     - cancelled: a staged operation was cancelled by a drop (sticky)
   * - [12]
     - refused: a request, load or ``MODE`` write was refused (sticky)
   * - [13]
     - packet error (sticky)
   * - [14]
     - tone error (sticky)
   * - [15]
     - a TAP request was aborted by a core reset (sticky)
   * - [19:16]
     - loaded flags of staging rows 0 to 3
   * - [20]
     - 17a mode
   * - [23:21]
     - code of the last refusal
   * - [31:24]
     - 0

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, which captures 0101. It has no boundary-scan register. Test-Logic-Reset
is entered by ``trst_n`` or by five cycles of ``tms`` at 1, and selects IDCODE.
Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - code
     - instruction
     - bits
     - data register
   * - 0001
     - IDCODE
     - 32
     - captures 0x10B71001
   * - 1000
     - MBIST
     - 16
     - captures ``{0, refused, running, done, fail[11:0]}``. On Update-DR, bit 15
       of the shifted value at 1 requests a BIST start.
   * - 1001
     - STATUS
     - 33
     - captures ``{fresh, status[31:0]}``, where fresh is 1 when a status
       snapshot has been taken since the last request. Update-DR requests a new
       snapshot; it is ready 16 ``tck`` cycles later.
   * - 1111 and others
     - BYPASS
     - 1
     - captures 0

``fail`` has one bit per SRAM, valid once done is 1: bits [7:0] are line 0 bank
A, line 0 bank B, line 1 bank A and so on, bits [11:8] are staging rows 0 to 3.
Done, fail and refused stay until the next start request or a core reset.
Running is 1 from the accepted start until done. A start request during a run
is ignored. The run goes on, and refused stays 0.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_n``
     - 16 ``clk_core`` cycles low
     - every register of the core domain but the status snapshot and its
       handshake returns to its reset state: lines out of service, 106a,
       staging rows not loaded, status cleared, detectors and operations
       idle, BIST stopped. The SRAM contents are kept but never
       used again before a load and a join. The TAP is unaffected. A TAP request
       that is pending during or at the end of this reset is acknowledged
       without being carried out: it starts no run and takes no snapshot
       (fresh stays 0), and it sets the aborted status bit and the MBIST
       refused bit. A run that started before the reset acted is stopped.
   * - ``trst_n``
     - 4 ``tck`` cycles low
     - the TAP enters Test-Logic-Reset and drops any pending request. While
       ``trst_n`` is low the core ignores the TAP's requests. The core is
       otherwise unaffected: a BIST run carries on, and its result can be read
       after. A BIST start or status request is never repeated by a TAP reset.

Each reset is synchronized in its own domain, so it takes effect two rising
edges after it is asserted (registers take it at the third) and ends two rising edges after it is released.
From the third rising edge of ``clk_core`` after ``rst_n`` falls until at
least 2 cycles after the end of the reset, ``west_ready`` and ``east_valid``
are 0, so no transfer is taken while the core is in reset. ``west_ready``
rises within 24 cycles of the end of the reset. The TAP stays in
Test-Logic-Reset until the second rising edge of ``tck`` after ``trst_n`` rises,
and follows ``tms`` from the third, so ``tms`` should be held at 1 for two
``tck`` cycles after the reset. The two resets may be asserted in any order or together. ``clk_core``
must run throughout a core reset, and ``tck`` throughout a TAP reset.

A BIST start is pending from its Update-DR: the TAP makes each request at the
rising edge of ``tck`` that ends Update-DR, and the request is pending from that
edge. A BIST start stays pending until the TAP has taken the core's acknowledge,
at the fourth rising edge of ``tck`` after the request, unless a core reset
meets it. A core reset that acts after the second of these edges stops the run,
and aborts the start only when the reset's span ends before the fourth. A status
request stays pending until the core has answered it, two to three rising edges
of ``clk_core`` later. The core keeps that answer, with its snapshot, through a
reset, so a status request answered before the reset reads fresh 1 with the
status from before it. The core reset's span for these rules runs from the third
rising edge of ``clk_core`` after ``rst_n`` falls to the third after it rises.

At power-up the TAP's registers hold no defined value until its reset has
acted. When ``trst_n`` is low by the end of the core reset, no request reaches
the core, and after both resets the status register and the MBIST register
read 0, so the host can load and join at once. When the core reset ends
first, a request from the TAP's start state can be aborted, which sets status
bit 15 and the MBIST refused bit, or can start a BIST run.

Test
----

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1), ``clk_core`` runs at
25 MHz and shifts ten chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to
7 are the partitions' (two each), chains 8 and 9 the top's own. The TAP's
registers are not on a chain. With ``test_mode`` = 1 all clock gates are open
and the core reset comes straight from ``rst_n``.
