Interface of fac_slice
======================

The slice keeps the fail bitmap of one 64K-address test window. You talk to it
through two fail lanes, which carry fails, configuration writes and commands.
It answers on the live stream with one tag for every fail, sends run-length
records at the end of an insertion, and exchanges the history bitmap with the
fail-memory controller over the bulk ports. This document gives everything
that can be seen at the ports. It is written so that a testbench can be built
from it alone.

Clocks and transfers
--------------------

Every port except the test pins is synchronous to the rising edge of ``clk``
(8.333 ns). A valid/ready port transfers one word at each rising edge at which
both ``valid`` and ``ready`` are high. Every ``ready`` and ``valid`` output is
driven from a register. Once an output ``valid`` is high it stays high, with
its data unchanged, until the word transfers. An input ``valid`` may be raised
and dropped freely, and the slice never depends on ``ready`` before ``valid``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low, released through a synchronizer
   * - ``lane0_valid``, ``lane0_ready``, ``lane0_data``
     - in, out, in
     - 1, 1, 32
     - Fail lane 0 from the compare logic
   * - ``lane1_valid``, ``lane1_ready``, ``lane1_data``
     - in, out, in
     - 1, 1, 32
     - Fail lane 1 from the compare logic
   * - ``live_valid``, ``live_ready``, ``live_data``
     - out, in, out
     - 1, 1, 64
     - Live stream of tags and status words to the sequencer
   * - ``bulk_in_valid``, ``bulk_in_ready``, ``bulk_in_data``
     - in, out, in
     - 1, 1, 64
     - History bitmap from the fail-memory controller (LOAD)
   * - ``bulk_out_valid``, ``bulk_out_ready``, ``bulk_out_data``
     - out, in, out
     - 1, 1, 64
     - Merged history bitmap to the fail-memory controller (unload)
   * - ``rec_valid``, ``rec_ready``, ``rec_last``, ``rec_data``
     - out, in, out, out
     - 1, 1, 1, 128
     - Run-length records to the sequencer
   * - ``bist_mode``
     - in
     - 1
     - Selects memory BIST after reset
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - Memory BIST result
   * - ``scan_clk``
     - in
     - 1
     - Scan clock, 40 MHz, asynchronous to ``clk``
   * - ``test_mode``
     - in
     - 1
     - Selects the scan clocks and bypasses the reset synchronizer
   * - ``scan_enable``
     - in
     - 1
     - Shift (1) or capture (0) while ``test_mode`` is high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chain heads and tails

``bist_mode`` and ``test_mode`` may change only while ``rst_n`` is low. In
normal operation ``test_mode``, ``scan_enable`` and ``bist_mode`` are low and
``scan_clk`` may be held or toggling.

Lane words
----------

A lane word carries its type in bits 31 and 30.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Type
     - Name
     - Fields
   * - 0
     - FAIL
     - ``[28:16]`` tester information (13 bits), ``[15:0]`` window address.
       Bit 29 is ignored.
   * - 1
     - CONFIG
     - ``[27:24]`` register index, ``[15:0]`` value. Other bits are ignored.
   * - 2
     - COMMAND
     - ``[3:0]`` opcode, ``[4]`` records flag, ``[5]`` unload flag. Other
       bits are ignored. The flags are read by SWEEP only.
   * - 3
     - reserved
     - Dropped and counted in ``reserved_count``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Opcode
     - Command
     - Effect
   * - 1
     - CLEAR
     - Sets every P and C bit to 0, then starts an insertion.
   * - 2
     - LOAD
     - Takes 1,024 beats on the bulk input as the P bits, sets every C bit to
       0, then starts an insertion.
   * - 3
     - SWEEP
     - Classes every address, sends run records when the records flag is set,
       sends the merged history on the bulk output when the unload flag is
       set, writes back P = P or C and C = 0, then starts the next insertion.
   * - 4
     - STATUS
     - Sends one status word on the live stream.
   * - other
     - none
     - Ignored and counted in ``error_count``.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Index
     - Name
     - Reset
     - Bits
   * - 0
     - ``site_id``
     - 0
     - ``[7:0]`` site number, reported in the status word
   * - 1
     - ``live_ctrl``
     - 0
     - ``[0]`` suppress_repeat: a fail with repeat set gets no live entry.
       ``[1]`` suppress_recurring: a fail with recurring set gets no live
       entry. ``[2]`` suppress_new: a fail with neither recurring nor repeat
       set gets no live entry. Bitmap, counters and records are updated as
       usual.

A write of any value to any other index is ignored and counted in
``error_count``. In a write to ``site_id`` or ``live_ctrl``, bits above those
listed are ignored, and you must write them as 0. Bit ``[2]`` of
``live_ctrl`` is new in release 1.3. Release 1.2 ignores it, so a write of 4
or more suppresses new fails only from release 1.3 on. A register write applies to every fail
accepted after it, and to none accepted on the same edge or before it.

Bitmap
------

Address ``a[15:0]`` is held in bank ``a[6:4]``, word ``a[15:7]``, slot
``a[3:0]``. Slot ``s`` of a word holds C at bit ``2s+1`` and P at bit ``2s``.
P is set if the address failed in an earlier insertion, and C if it failed in
this one.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 20

   * - Class
     - P
     - C
     - Record code
   * - clean
     - 0
     - 0
     - none
   * - new
     - 0
     - 1
     - 1
   * - recurring
     - 1
     - 1
     - 2
   * - healed
     - 1
     - 0
     - 3

States
------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - State
     - Lanes
   * - 0
     - IDLE
     - Ready. Entered at reset. Fails are dropped and counted in
       ``drop_count``. SWEEP is an error and clears no counter.
   * - 1
     - INSERT
     - Ready. Fails are merged into the bitmap and tagged.
   * - 2
     - CLEAR
     - Not ready. The lanes rise again at the 512th edge after the transfer
       of CLEAR, a few edges later while older fails are still being
       written.
   * - 3
     - LOAD
     - Not ready. Ends after the 1,024th bulk input beat.
   * - 4
     - SWEEP
     - Not ready. Ends when every word is written back, the record with
       ``rec_last`` has transferred (records flag set), and the 1,024th
       unload beat has transferred (unload flag set).

In IDLE and INSERT a lane can fall not ready for a few cycles while its
two-word buffer is full, after a bank conflict for example, and both lanes
fall not ready while the live FIFO is nearly full.

CLEAR, LOAD and SWEEP close both lanes and end by themselves in INSERT. After
LOAD or SWEEP the lanes rise at the edge after the one at which the command
ends. A CLEAR or LOAD may be given in any state in which the lanes are ready.
STATUS and CONFIG are taken in every state in which the lanes are ready and
leave the state as it is.

Order of lane words
-------------------

Every accepted word has an age, the edge at which it transferred. Words are
acted on in the following order.

- A fail takes effect (bitmap write, tag, counters) in age order against every
  other fail that needs the same bank. For two fails of the same age, lane 0
  goes first. Fails on different banks may take effect in the same cycle.
- A CONFIG or COMMAND takes effect after every fail accepted on the same edge
  or before it, on either lane, has been written and tagged. Fails accepted on
  the same edge as a command, on the other lane, therefore belong to the
  insertion that the command ends.
- Two words other than fails accepted on the same edge (CONFIG, COMMAND or
  reserved) take effect lane 0 first. A word behind a CLEAR, LOAD or SWEEP,
  STATUS included, waits until that command has ended.
- A fail accepted after a CONFIG or COMMAND sees its effect.
- A reserved word, an unknown opcode and a write to an unknown register are
  counted when they take effect, in this same order, not when they transfer.
- No CONFIG or COMMAND takes effect while CLEAR, LOAD or SWEEP runs, so the
  state field of a status word reads IDLE or INSERT.

After a transfer of CLEAR, LOAD or SWEEP at edge ``e``, both ``lane0_ready``
and ``lane1_ready`` are low from edge ``e`` until the command has ended. The
other lane may transfer at edge ``e`` itself. Two such commands of one edge
keep the lanes closed until both have ended. A SWEEP in IDLE closes the lanes
too, until it has taken effect as an error.

Live stream
-----------

The live stream carries tag words and status words. A tag word holds the fails
that took effect in one cycle, with lane 0's fail in entry 0
(``live_data[31:0]``) and lane 1's in entry 1 (``live_data[63:32]``). An entry
with no fail is all zeros.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Entry bits
     - Field
     - Meaning
   * - ``[31]``
     - present
     - 1 for a fail
   * - ``[30]``
     - recurring
     - P of the address was set before this fail
   * - ``[29]``
     - repeat
     - C of the address was set before this fail, by an earlier fail of this
       insertion
   * - ``[28:16]``
     - info
     - Tester information of the fail, unchanged
   * - ``[15:0]``
     - address
     - Window address of the fail

A fail with neither flag is new. Entries are placed by lane, so after a
bank conflict entry 1 can hold the older of the two fails of a word. When two fails on one address take effect in
the same cycle, the older has repeat as the bitmap gives it and the younger
has repeat set. A fail whose entry is suppressed by ``live_ctrl`` leaves a zero
entry, and a tag word with no present entry is not sent. The bits of
``live_ctrl`` combine, so with all three set no fail gets an entry.
Suppression changes no other entry, and no latency.

In a retest insertion the sequencer stops the pattern only on a recurring
fail. Write 5 to ``live_ctrl`` there (``suppress_new`` and
``suppress_repeat``), so that only the first fail of each recurring address
is sent. With ``suppress_new`` alone, the younger of two fails on a new
address in one cycle, and a second fail on a new address, still have repeat
set and are sent.

Tag words leave in the order in which their fails took effect. Fails that are
dropped in IDLE get no tag.

.. list-table:: Status word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[63]``
     - 0
     -
   * - ``[62]``
     - status
     - 1, marks a status word
   * - ``[61:59]``
     - state
     - Control state when STATUS took effect
   * - ``[58]``
     - armed
     - A CLEAR or LOAD has ended since reset
   * - ``[57:50]``
     - site_id
     - Register ``site_id``
   * - ``[49:42]``
     - reserved_count
     - Reserved lane words since reset, saturating at 255
   * - ``[41:34]``
     - error_count
     - Unknown opcodes, unknown registers and SWEEP in IDLE since reset,
       saturating at 255
   * - ``[33:32]``
     - 0
     -
   * - ``[31]``
     - 0
     -
   * - ``[30:16]``
     - new_count
     - New fails of this insertion, saturating at 32,767
   * - ``[15:0]``
     - fail_count
     - Fails of this insertion, saturating at 65,535

``drop_count`` (fails dropped in IDLE, saturating at 65,535) takes the place
of ``fail_count`` while the state is IDLE, since no insertion counts then.
``new_count`` counts fails with neither recurring nor repeat set. The
insertion counters are cleared when CLEAR, LOAD or SWEEP ends. The counters in
a status word include exactly the words accepted before the edge at which
STATUS transferred, on both lanes, the fail of the other lane on that same
edge, and a lane 0 word other than a fail on that edge. A reserved word or
error on lane 1 on the STATUS edge of lane 0 is counted in the next status
word. This holds whether the tags leave before or after the status word.

A status word follows every tag of the fails accepted before STATUS. It waits
in a queue of four status words and enters the live stream, behind any words
that wait in the live FIFO, in a cycle in which no tag word enters it. A
steady stream of tag words therefore holds it back for as long as the stream
lasts. Status words leave in the order in which their STATUS words took
effect. A STATUS waits while four status words are queued.

Latency. The latency of a fail is counted from the edge at which it transfers
on its lane to the edge at which its tag word transfers. It is at most 7
cycles when the fail has no bank conflict with an older fail, the live FIFO is
empty and ``live_ready`` is high. A fail counts as having a bank conflict
when the order rules, with each bank and each lane taking one word a cycle and
a same-word pair taken together, keep it from taking effect as it would on an
idle slice. Other waits stay within the bound, except behind a STATUS that
waits while four status words are queued. While ``live_ready`` is low, tag and status words are held in a FIFO
of 512 words, and the lanes fall not ready once 496 words wait in the FIFO, so
that no tag is lost. The bench figure ``live_latency_cycles`` is this latency.

Throughput. Two fails a cycle, one on each lane, that never need the same bank
in the same cycle are taken without a lane falling not ready, as long as the
live stream is not stalled. Fails on one word of one bank in the same cycle
count as one operation and are taken at full rate too. Two fails on different
words of one bank take two cycles, the older first.

Bulk load
---------

``bulk_in_ready`` is high only in LOAD, and low from the edge at which the
1,024th beat transfers. Beat ``k`` (0 to 1,023, in order)
carries the history of addresses ``64k`` to ``64k+63``, bit ``i`` for address
``64k+i``. The bit sets P. C is set to 0 for every address.

Bulk unload
-----------

With the unload flag, SWEEP sends 1,024 beats on the bulk output, in the same
layout as the load: bit ``i`` of beat ``k`` is the merged history P or C of
address ``64k+i``. The sweep advances at most one 128-address step every two
cycles, so the sweep takes at least 1,024 cycles, and it waits for
``bulk_out_ready``.

Run records
-----------

With the records flag, SWEEP sends the runs of the window on the record port,
in address order. Without it, SWEEP sends no record at all. A run is a longest range of consecutive addresses of one
class other than clean. A run longer than 16,384 addresses is sent as pieces of
16,384 from its start, the last piece shorter.

.. list-table:: Record entry, 32 bits
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - ``[31:30]``
     - class
     - 1 new, 2 recurring, 3 healed, 0 for an unused entry
   * - ``[29:14]``
     - start
     - First address of the run
   * - ``[13:0]``
     - length
     - Number of addresses minus one

A record holds four entries, entry ``j`` at ``rec_data[32j+31:32j]``. Entries
are packed densely in address order across records. ``rec_last`` is high on
the final record of the sweep, which may have unused entries at its top. A
sweep with no run sends one record of zeros with ``rec_last``. The sweep waits
for ``rec_ready``, through a FIFO of 512 records. The sweep state, and with it
the closed lanes, lasts until the record with ``rec_last`` has transferred, so
the records of two sweeps are never queued together.

Sweep time. With the records flag alone, ``rec_ready`` high and at most two
runs ending in every 128-address step, the sweep takes at most 528 cycles from
the transfer of SWEEP to the transfer of the record with ``rec_last``. A step
with more runs takes one more cycle for every two further runs. These figures
are for the two run extractors that the slice is built with. The bench figure
``sweep_cycles`` is this time.

You can expect about 595 cycles for a window with 1% of its addresses failing
at random after a CLEAR, since about 72 cycles go to steps with three or more
runs. This is a figure from the reference model over 200 random windows, not
a limit.

Reset
-----

``rst_n`` low resets the whole slice at once: the state goes to IDLE (not
armed), the registers to their reset values, every counter to zero, and every
FIFO and pipeline is emptied. Fails, tags, records and beats in flight are
lost. The bitmap macros keep their contents, but the slice treats them as
unknown, so a CLEAR or LOAD is needed before an insertion. Memory BIST starts
again if ``bist_mode`` is high.

Hold ``rst_n`` low for at least one period of ``clk``. While ``rst_n`` is low every ``ready`` and ``valid`` output, ``bist_done`` and
``bist_fail`` are low. Let E1 be the first rising edge of ``clk`` at which
``rst_n`` is sampled high. The synchronizer releases the logic at E2.
``lane0_ready`` and ``lane1_ready`` rise at E3, so the first lane transfer can
happen at E4. No port transfers earlier. The live, record and bulk outputs
stay low until they have a word to send, and ``bulk_in_ready`` until a LOAD
takes effect.

Memory BIST
-----------

With ``bist_mode`` high during reset, the slice runs memory BIST after reset
instead of its function: every lane, live, record and bulk ``ready`` and
``valid`` stays low while ``bist_mode`` is high. The controller runs March C-
over every word of the 14 macros, through both ports, with solid and with
column-checkerboard data. ``bist_done`` rises at most 16,384 cycles after E2
and stays high until reset. ``bist_fail`` is high with ``bist_done`` if any
read returned a wrong value, and it is only meaningful once ``bist_done`` is
high. With ``bist_mode`` low both stay low.

Test pins
---------

With ``test_mode`` high, every register is clocked from ``scan_clk`` in one of
four shift groups, and ``rst_n`` reaches the registers directly, without the
synchronizer. With ``scan_enable`` high the sixteen chains shift from
``scan_in[i]`` to ``scan_out[i]``. The chain and group description is written
by the flow. ``scan_out`` is low in the RTL, since the chains are stitched
after placement. ``scan_enable`` changes only while ``scan_clk`` is low, in
one window for each direction, both at the pin. It falls (shift to capture)
in the period in which ``scan_clk`` is held low ahead of the capture (below),
from 24.0 ns after the last rising shift edge until 1.0 ns before the capture
edge. It rises (capture to shift) from 22.0 ns after the capture edge until
1.0 ns before the next rising edge, with ``scan_clk`` held low longer if the
tester needs a wider window. Each window opens after the last group 3 edge
has reached its registers at every corner: in shift that edge comes after the
falling edge, the stagger step D and the tree of group 3, at most 23.4 ns
after the rising edge at the slow corner, and in capture D is bypassed. Each window closes early enough for the change to reach every
group 0 register and both select latches before the next rising edge. A later
change can meet the closing edge of a select latch and cut a group clock
pulse, and an earlier one can reach group 3 before its own edge.

Between the last shift cycle and the capture cycle, ``scan_clk`` must stay
low for one whole period (25 ns), so the capture edge comes 50 ns after the
last rising shift edge. The last shift edge of groups 1 and 3 is delayed by
the stagger step, and the functional paths from group 3 into groups 0 and 1
need more than the 12.5 ns less D that a capture edge in the next period
would leave. The fall of ``scan_enable`` lies in this period. From capture
back to shift no pause is needed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Fails on both lanes on one address, same edge
     - One operation. Lane 0's entry has repeat as the bitmap gives it, lane
       1's has repeat set. Both have recurring from P.
   * - Fails on both lanes on one word, different slots, same edge
     - One operation, each entry tagged from its own slot, in one tag word.
   * - Fails on both lanes on different words of one bank, same edge
     - Lane 0's goes first. Lane 1's follows in the next cycle, in the next
       tag word.
   * - A held lane 1 fail meets a younger lane 0 fail on one word
     - The older lane 1 fail goes first, or both go in one operation with the
       younger one ordered second for repeat.
   * - Back-to-back fails on one word, any distance
     - Each fail sees every older fail's write, so repeat is exact. No stall.
   * - CLEAR, LOAD or SWEEP on one lane, fail on the other, same edge
     - The fail is written and tagged first, in the insertion that the command
       ends.
   * - Words other than fails on both lanes, same edge
     - Both take effect in one cycle, lane 0's first. After CLEAR, LOAD or
       SWEEP on lane 0, lane 1's word takes effect when the command ends.
   * - STATUS during a burst of fails
     - The status word leaves after the tags of older fails. It enters the
       live stream in a cycle with no tag word.
   * - STATUS while ``live_ready`` is low
     - The status word waits in the live FIFO with the tag words. Later
       words, CLEAR, LOAD and SWEEP among them, do not wait for it.
   * - SWEEP against a stalled record port
     - The sweep fills the record FIFO, then waits. The lanes stay closed
       until ``rec_last`` transfers.
   * - SWEEP with unload against a stalled bulk output
     - The sweep waits. The lanes stay closed until the last beat transfers.
   * - Reset in any state
     - As in Reset above. Nothing in flight is delivered.
   * - Fail in IDLE
     - Dropped, counted, no tag.
