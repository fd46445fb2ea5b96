Mindoro-EQ interface
====================

This page gives what you see at the ports and registers of Mindoro-EQ,
fully enough to verify the block from it. The arithmetic and the timing
behind it are in the Mindoro-EQ specification. It describes the function
of release 1.4. Release 1.3 differs from releases 1.1 and 1.2 in
``CONTROL.keep_snapshots`` and the revision in ``ID``, and release 1.4
differs from release 1.3 only in the count of the tap history, which takes
every X first Y load (Mindoro-EQ specification, Tap update). Release 1.1
differs from release 1.0 only in the revision and the ``LOCK_LOSSES``
register. The RTL under ``rtl/`` holds release 1.4.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``adc_clk``
     - in
     - 1
     -
     - west
     - forwarded ADC clock, 1.0 GHz
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - west
     - ``adc_clk`` domain reset, active low
   * - ``adc_valid``
     - in
     - 1
     - ``adc_clk``
     - west
     - ``adc_data`` carries a word
   * - ``adc_data``
     - in
     - 384
     - ``adc_clk``
     - west
     - 16 T/2 samples of XI, XQ, YI, YQ at 6 bits
   * - ``symbol_valid``
     - out
     - 1
     - ``dsp_clk``
     - east
     - ``symbol_data`` carries a block
   * - ``symbol_data``
     - out
     - 192
     - ``dsp_clk``
     - east
     - slice ``j`` at ``24j+23 : 24j`` as XI, XQ, YI, YQ
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - configuration clock, 250 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - ``cfg_clk`` domain reset, active low
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data[31:0]``, ``cfg_in_last``
     - in, out, in, in
     -
     - ``cfg_clk``
     - north
     - request packets
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data[31:0]``, ``cfg_out_last``
     - out, in, out, out
     -
     - ``cfg_clk``
     - north
     - read responses
   * - ``dsp_clk``
     - in
     - 1
     -
     - south
     - main clock, 1.0 GHz, just east of the PLL keep-out
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - south
     - ``dsp_clk`` domain reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - selects ``scan_clk`` at every domain root
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - 12
     - ``scan_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - ``scan_clk``
     - south
     - chain outputs

Chains 0 to 7 run through the eight slices' chains of the same number in
column order (slices 0, 1, 2 ... 7) and end at the top's ``scan_out``.
Chains 8 and 9 hold the top's ``dsp_clk`` registers, chain 10 its
``adc_clk`` registers and chain 11 its ``cfg_clk`` registers. The RTL ties
``scan_out`` low. The chains are stitched after placement.

Slice ports
-----------

Every data port of ``eq_slice`` is registered at the slice boundary, so the
top's wires get nearly a full cycle. ``rst_n`` is registered too, and the
three valid outputs are low from the second ``clk`` edge that sees it low,
so no window leaves a slice in reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west, mid-height, M6
     - gated ``dsp_clk`` in ``func``, ``scan_clk`` in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, from the top's ``dsp_clk`` reset tree
   * - ``window_valid``, ``window_data``
     - in
     - 1, ``24*TAPS``
     - north
     - window of the block
   * - ``tap_data``
     - in
     - ``64*TAPS``
     - north
     - all taps, held by the top
   * - ``carrier_data``
     - in
     - 32
     - north
     - cos and sin per polarization
   * - ``gradient_valid``, ``gradient_data``
     - out
     - 1, ``16*TAPS``
     - north
     - sign gradients
   * - ``error_data``
     - out
     - 12
     - north
     - error size per polarization, valid with ``gradient_valid``
   * - ``fourth_valid``, ``fourth_data``
     - out
     - 1, 48
     - north
     - fourth power per polarization
   * - ``symbol_valid``, ``symbol_data``
     - out
     - 1, 24
     - south
     - soft symbol
   * - ``radius``
     - in
     - 20
     - north
     - ``RADIUS`` as used by the ``dsp_clk`` side, static between writes
   * - ``scan_en``
     - in
     - 1
     - south
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - chains

Configuration packets
---------------------

The configuration port moves 32-bit words with valid and ready. A word
moves in a ``cfg_clk`` cycle where both are high, and ``last`` marks the
final word of a packet. While valid is high and ready low, the data and
``last`` hold. The first word of a request is a header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``31:28``
     - command: 1 write, 2 read
   * - ``27:16``
     - zero
   * - ``15:0``
     - word address

A write is the header and one data word, with ``last`` on the data. A read
is the header alone, with ``last`` on it. The response to a read on
``cfg_out`` is the header echoed, then the data words, with ``last`` on the
final one: one word for a register and ``HIST_WORDS = ceil(16*TAPS/32)``
words [3] for a history entry, lowest bits first. Writes have no response.

Header bits 27:16 are not checked. A packet with another command, or
whose length does not match its command (a write header with ``last``, a
read header without it, or a write whose data word lacks ``last``), is
dropped up to its ``last`` word and sets ``STATUS.packet_error``. A write
to a read-only or unmapped address is ignored, and a read of ``COMMAND`` or
of an unmapped address returns zero. A history entry reads undefined until
it has been written since the last ``dsp_clk`` reset. Packets are taken in
order, one at a time: ``cfg_in_ready`` is low while a request is crossing to the ``dsp_clk`` side
or a response is waiting or being sent.

``cfg_in_ready`` is also low while ``cfg_rst_n`` is in reset, while the
``dsp_clk`` side is in reset or about to be, and until the replay or the
read-back after a reset has finished. Because every reset is synchronous,
``cfg_in_ready`` can stay high, and ``cfg_out_valid`` can stay high with the
word it holds, for up to 2 ``cfg_clk`` cycles after ``cfg_rst_n`` falls, and
``cfg_in_ready`` for up to 2 ``dsp_clk`` and 3 ``cfg_clk`` cycles after
``dsp_rst_n`` falls, which is always before the internal ``dsp_clk`` reset.
Before the first reset has reached them, as after power-up or a scan shift,
the ports carry arbitrary values, so discard any word that ``cfg_out`` moves
in that time. ``cfg_out_valid`` is low in reset. The replay after a ``dsp_clk``
reset takes about 750 ns at ``TAPS = 5`` and the read-back after a
``cfg_clk`` reset about 725 ns. A packet whose header was taken before a
``dsp_clk`` reset is kept, and its data word is taken after the replay.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4D51_0200 + TAPS``
     - ``[7:0]`` taps per arm, ``[15:8]`` revision (2 at releases 1.3 and
       1.4, 1 at releases 1.1 and 1.2, 0 at release 1.0), ``[31:16]`` block
       identity
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - ``0x4``
     - ``[0]`` freeze, ``[1]`` sleep, ``[2]`` x_first, ``[3]``
       keep_snapshots
   * - ``0x0002``
     - ``COMMAND``
     - WO
     - 
     - ``[0]`` load_taps, ``[1]`` clear_status, ``[2]`` release_history;
       each bit acts once when written as 1. ``clear_status`` and
       ``release_history`` act in the ``dsp_clk`` cycle after the write
       lands, and ``load_taps`` in the cycle after that
   * - ``0x0003``
     - ``STEP``
     - RW
     - 4
     - ``[7:0]`` adaptation step
   * - ``0x0004``
     - ``RADIUS``
     - RW
     - 6400
     - ``[19:0]`` CMA radius ``R2``
   * - ``0x0005``
     - ``LOCK_THRESHOLD``
     - RW
     - 320
     - ``[9:0]`` largest metric of a good block
   * - ``0x0006``
     - ``SNAPSHOT_INTERVAL``
     - RW
     - 0
     - ``[15:0]`` updates between snapshots, 0 for none
   * - ``0x0008``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` locked, ``[1]`` x_locked, ``[2]`` history_frozen,
       ``[3]`` fifo_overflow, ``[4]`` fifo_underflow, ``[5]`` asleep,
       ``[6]`` packet_error
   * - ``0x0009``
     - ``HISTORY_POINTER``
     - RO
     - 0
     - ``[7:0]`` next entry to write, ``[8]`` wrapped at least once
   * - ``0x000A``
     - ``LOCK_LOSSES``
     - RO
     - 0
     - ``[7:0]`` losses of lock since the last clear, held at 255
   * - ``0x0040 + i``
     - ``INIT_TAP[i]``
     - RW
     - centre spike
     - ``[7:0]`` initial tap component ``i = (a*TAPS + m)*2 + r``
   * - ``0x0080 + i``
     - ``TAP[i]``
     - RO
     -
     - ``[7:0]`` tap in use, the upper bits of its accumulator
   * - ``0x1000 + 256a + k``
     - ``HISTORY[a][k]``
     - RO
     -
     - entry ``k`` of arm ``a``, ``HIST_WORDS`` words

A read returns the ``dsp_clk``-side values of the cycle in which its
request lands. ``STATUS.history_frozen``, ``LOCK_LOSSES`` and
``HISTORY_POINTER`` change one cycle after the lock decision or update that
changes them. A loss of lock and a due snapshot meet other requests in that
later cycle, and Requests that meet dates them by it. Unused bits of every
register read as zero, and writes to them are ignored. ``clear_status``
clears ``fifo_overflow``, ``fifo_underflow``, ``packet_error`` and
``LOCK_LOSSES``. ``release_history`` clears ``history_frozen``. ``x_locked`` reads 1 once X first has loaded the Y arms,
and is cleared by a load or a reset. A ``cfg_clk`` reset clears
``packet_error``, and a ``dsp_clk`` reset alone keeps it.

``LOCK_LOSSES`` counts the losses of lock, the events that freeze the
history while ``keep_snapshots`` is clear, as the Mindoro-EQ specification
gives in Lock detector. The ``dsp_clk`` reset clears it too, and a
``cfg_clk`` reset alone keeps it. Release 1.0 has no ``LOCK_LOSSES``, and
address ``0x000A`` is unmapped there.

``keep_snapshots`` keeps the tap history running through a loss of lock.
While it is 1, a loss does not set ``history_frozen``, the snapshots go on
and ``LOCK_LOSSES`` still counts the loss. Writing 1 does not release a
history that is already frozen, which only ``release_history`` does. Like
the other ``CONTROL`` bits, it is replayed after a ``dsp_clk`` reset and
read back after a ``cfg_clk`` reset. Releases 1.0 to 1.2 ignore a write of
``CONTROL[3]`` and read it as zero.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - history read and snapshot write on the same macro in one cycle
     - the write goes first; the read is done in the next cycle and returns
       the entry as written
   * - write of ``STEP``, ``RADIUS``, ``LOCK_THRESHOLD``, ``CONTROL`` or
       ``SNAPSHOT_INTERVAL`` while the ``dsp_clk`` side uses it
     - the ``dsp_clk`` copy changes in the cycle the request lands, and
       every block from the next cycle on uses the new value; blocks in the
       slice pipeline keep the radius they were filtered with only as far
       as the slice registers it. A new ``STEP`` applies to the
       accumulator updates from the second cycle on
   * - write of ``INIT_TAP``
     - changes only the stored initial taps; the taps in use change at the
       next load
   * - loss of lock in the cycle in which ``clear_status`` acts
     - the clear goes first and the loss is counted, so ``LOCK_LOSSES``
       reads 1
   * - ``CONTROL`` write that sets ``keep_snapshots``, landing in the cycle
       of a loss of lock
     - the loss sees the value before the write and freezes the history.
       A loss in the next cycle, in which a ``COMMAND`` bit written at the
       same time would act, leaves it running.
   * - ``CONTROL`` write that clears ``keep_snapshots``, landing in the
       cycle of a loss of lock
     - the loss sees ``keep_snapshots`` still set and leaves the history
       running. A loss in the next cycle freezes it.
   * - ``keep_snapshots`` set while the history is frozen
     - the history stays frozen until ``release_history``
   * - loss of lock during the replay after a ``dsp_clk`` reset, with
       ``keep_snapshots`` set
     - the history keeps running. ``CONTROL`` is the first item of the
       replay, and the lock detector starts out of lock and needs at least
       64 good blocks before it can lose lock.
   * - ``load_taps`` and an adaptation update in the same cycle
     - the load wins, and the sums in flight are discarded
   * - ``load_taps`` while frozen
     - the taps load, and ``tap_data`` carries them while still frozen
   * - X first load and ``load_taps``
     - ``load_taps`` wins and restarts X first
   * - ``load_taps`` and a lock decision in the same cycle
     - the decision counts as the first block of the restarted search
   * - ``release_history`` and a due snapshot in the same cycle, history
       frozen
     - the snapshot is not written
   * - request in flight when ``dsp_rst_n`` falls
     - abandoned; a write is covered by the replay, a read is reissued
       after it and answered, and ``clear_status`` or ``release_history``
       is lost, which is harmless because the reset clears those bits
   * - request in flight when ``cfg_rst_n`` falls
     - lost, with no response; a write may or may not have reached the
       ``dsp_clk`` copy, and the read-back after the reset shows which
   * - request in flight when ``adc_rst_n`` falls
     - completed; the ``adc_clk`` side holds no configuration
