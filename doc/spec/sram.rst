SRAM ring controller
====================

The ring lives in one 1M x 36 pipelined synchronous burst SRAM (single-cycle deselect, not ZBT) clocked at 122.88 MHz from ``clk_mem``. Ring word ``(k, T)`` sits at address ``{T[11:0], k[7:0]}``. The controller writes every ring word it is given, serves the eight engine fetch ports and the snapshot port in the gaps, and decides for every word it reads whether that word is still the one the reader asked for.

The SRAM is driven with four controls: ``sram_ce_n``, ``sram_adsc_n``, ``sram_we_n`` (global write, all four bytes) and ``sram_oe_n``. With the clock, 20 address bits and 36 data bits that is 61 signals. Every access is a single ADSC cycle, so ADSP, ADV, the byte writes and the mode pin are strapped on the board (ADSP and ADV high, byte writes low, linear burst).

Bus cycles
----------

The SRAM clock is ``clk_mem`` inverted, forwarded through an ODDRX1F. Address, controls and write data leave the I/O registers on a rising edge of ``clk_mem`` and the SRAM samples them half a cycle later, which gives them 4.07 ns of setup and hold at the SRAM. A write takes its data on the same edge as its address. A read returns its word after the following SRAM edge, and the controller captures it in the data pins' input registers three ``clk_mem`` edges after the address left, through an input delay whose tap count is a register (see the I/O budget). ``sram_oe_n`` is low for the two cycles in which read data can be on the bus.

Numbering controller cycles by the edge at which a command leaves the I/O registers, a read in cycle ``r`` has the SRAM driving the bus until ``sram_oe_n`` rises in cycle ``r + 3`` and for up to tOEHZ (3.5 ns, assumed) after that. A write in cycle ``w`` drives the bus from cycle ``w``. The first write after a read must therefore wait until ``w >= r + 4``, so a read-to-write turnaround costs three idle cycles. A read may follow a write at once, because the FPGA releases the bus one cycle before the SRAM can start driving it.

Schedule
--------

Writes need 51.2 Mwords/s, which is 5 of every 12 cycles at 122.88 MHz. The plan allows 70% efficiency, so 86.0 Mwords/s in all and 34.8 Mwords/s for reads. The smallest repeating pattern that carries the writes is 12 cycles:

.. code-block:: text

   cycle   1  2  3  4  5  6  7  8  9 10 11 12
           W  W  W  W  W  R  R  R  R  -  -  -

Five writes, four reads and the three-cycle turnaround use 9 of 12 cycles (75%), which gives 92.2 Mwords/s in all and 41.0 Mwords/s of reads, above the 34.8 Mwords/s the plan needs. The controller does not run a fixed pattern. It alternates write batches of up to 16 words with read batches of up to 8 words, and keeps a batch going while the other side has nothing waiting. With reads always waiting, a period is 16 writes, 3 idle cycles and 8 reads, so writes can take 16/27 of the bus (72.8 Mwords/s, 1.42 times the ring rate) and never fall behind. In steady state the write batch settles where it carries exactly 5/12 of all cycles, about 8 words per 19-cycle period, which leaves 8/19 of the bus (52 Mwords/s) for reads at 84% efficiency. ``make -C verif/unit/shell sram`` measured 59.8 Mwords/s of reads with every fetch port busy and the ring written at 51.2 Mwords/s.

Reads are taken in this order:

1. The active engine fetch, while the return FIFO has room for it.
2. The active snapshot read, one word per token. The bucket fills at 625/3072 of a token per cycle (25.0 Mwords/s) and holds 64 tokens.

A new engine fetch is loaded when the active one ends. A scan over the eight ports, one port per cycle, picks the request whose time is furthest below the committed position (16-bit difference), which is the one that will be overwritten first.

FIFO depths
-----------

The requantizer writes a time word of 256 ring words in one burst at up to one word per ``clk_dsp`` cycle, 2.5 us of every 5 us. During the burst 256 words arrive in 307 ``clk_mem`` cycles while the controller can drain 16/27 of them, 182 words, so at most 74 words wait when the burst ends and they drain in the quiet half. The longest stretch without writes is one read batch with its turnaround, 11 cycles, in which at most 10 words arrive. The write FIFO has 512 words (two DP16KD at 71 bits), far more than the 74 needed, so ``rw_ready`` falls only while ``clk_mem`` is in reset or its FIFO is reset. Its RAM is read with the DP16KD output register in use, which takes the 5 ns clock-to-output of the array off the controller's paths. The read side keeps up to two reads in flight and a queue of four registered words, so the controller sees a registered head word and its accept reaches only the queue pointer.

The return FIFO towards ``clk_eng`` has 16 entries of 46 bits in distributed RAM. A read is issued only while the write side saw fewer than 7 entries one cycle earlier, and at most 7 words are then in flight between the issue stage and the FIFO, so it never overflows. The engine side drains it at up to 76.8 Mwords/s, faster than reads can fill it. All eight ports share it, so a port that holds ``fr_ready`` low stalls the fetches of every port.

Each fetch port has one request held in a request/acknowledge crossing. The controller acknowledges a request when it starts serving it, so the engine can queue its next request during the current fetch.

Readable range
--------------

The controller keeps three positions in time words: ``committed`` (one past the newest complete time word), ``valid_from`` (the oldest time word written without a gap) and ``span``, the length of the range capped at 4095. A word of time ``t`` is readable when ``1 <= committed - t <= span``. The cap leaves out ``committed - 4096``, whose slot is the one being rewritten by the time word in progress.

A time word counts as complete when its 256 words arrived in one unit (``rw_first`` to ``rw_last``), none of them marked as following a gap, with the same ``T[11:0]``, and with all four pieces of the upper time bits and epoch (see below). A complete time word that equals ``committed`` in the same epoch advances ``committed`` by one. Any other complete time word restarts the range at itself. Anything that breaks a unit drops the range at once, before that word is written, because it may overwrite a readable slot:

* a word whose time is not ``committed`` at the start of a unit, or that changes time inside a unit,
* a word marked as following a gap (the first word after a ``clk_dsp`` reset or after ``rw_ready`` refused a word),
* a unit that ends incomplete.

A reset of ``clk_mem`` clears the range, and an epoch change restarts it because the next complete unit carries another epoch. The range therefore only covers words written without a gap since the last reset of any domain on the write path. Every word read outside it goes out with ``fr_stale`` or ``sr_stale`` set and undefined data.

The write address comes from the word's own ``rw_time``. The write FIFO carries ``T[11:0]`` with every word, and ``{epoch, T[39:12]}`` in four 9-bit pieces on the first four words of each unit, so one entry fits 71 bits.

Pipeline
--------

The bus decision (write, read or idle) is made in one cycle from registered inputs only: the head of the write FIFO, the phase and batch counters, the turnaround count, the active fetch and snapshot, the return FIFO's room and a registered token flag. Engine requests are registered before the port scan and before a fetch starts, and a request is cleared there in the cycle its fetch starts, because its crossing drops it two cycles later.

Range tracking runs behind the bus. A written word is taken into the tracking stage in the cycle after its issue, its verdict (inside its unit, complete, the unit's full time and epoch) is registered one cycle later, and the range is updated from that verdict, two cycles after the write. A read issued in cycle ``r`` has its time registered, is judged against the range of cycle ``r + 2`` and has its distance below ``committed`` compared in cycle ``r + 3``, well before its data return in cycle ``r + 5``. No write shares a cycle with a read, so the range of cycle ``r + 2`` holds every write issued before the read and none issued after it, which is the bus order that the checks need.

Positions
---------

``pos_mem_*`` are registered one cycle after the controller's range, together with ``pos_mem_update``. ``pos_eng_*`` are sent through a handshake whenever the range changes and at least every 1024 cycles (8.3 us), and once right after reset. When the range is empty, ``pos_valid_from`` equals ``pos_committed``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Domain reset
     - Effect on the ring
   * - ``clk_mem``
     - The write FIFO, the return FIFO and all pending requests are emptied and the range is cleared. It restarts at the next complete time word. Fetches cut off by the reset never get their last word, and their engines time out. Words in the SRAM are never served before the range covers them again. The read data delay returns to 58 taps.
   * - ``clk_eng``
     - Pending requests are acknowledged and dropped, the active fetch is abandoned and the return FIFO is emptied, so a fetch is never resumed after the reset.
   * - ``clk_dsp``
     - The write FIFO is emptied and the first word afterwards carries the gap mark, which drops the range.
   * - ``clk_adc``
     - The epoch changes and the sample index restarts, so the next complete time word restarts the range.

Registers (unit 3)
------------------

Addresses are word indices within the unit. Every register is read-only except the read data delay.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word
     - Access
     - Contents
   * - 0, 1
     - R
     - ``committed`` bits 31:0 and 39:32
   * - 2, 3
     - R
     - ``valid_from`` bits 31:0 and 39:32 (equal to ``committed`` when the range is empty)
   * - 4
     - R
     - bit 8 range valid, bits 7:0 epoch of the range
   * - 5
     - R
     - ring words written
   * - 6
     - R
     - words read
   * - 7
     - R
     - words read as stale
   * - 8
     - R
     - range drops (bits 15:0)
   * - 9
     - RW
     - bits 6:0 read data delay in taps, 58 after a ``clk_mem`` reset. Read: bit 7 set while the delay lines move.
