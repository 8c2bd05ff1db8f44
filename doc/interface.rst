Scanner interfaces
==================

This document covers what a host, a board and a testbench see of either image: the pins, the packets and the registers, and the outcome wherever two requests can meet on one address or resource. Internal unit boundaries are in the specification.

Pins
----

Every pin, its ball, bank and I/O standard is in ``pnr/scanner.lpf``, which ``pnr/check_pins.py`` checks against the package database and the bank plan on every CI run. The pins and their functions are tabled in the shell's section of the specification (``doc/spec/shell.rst``), and the timing each external interface needs is in ``doc/spec/io_budget.rst``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Interface
     - Banks
     - VCCIO
     - Pins
   * - ADC
     - 7, 6 (left)
     - 2.5 V
     - 13 LVDS pairs, the DCO on ULC_GPLL0 (ball C2) and 12 DDR data pairs
   * - SRAM
     - 4 (bottom), 2 and 3 (right)
     - 2.5 V
     - 61 single-ended: clock, 4 controls and 9 address bits in bank 4, 11 address bits in bank 2, 36 data bits in bank 3
   * - RGMII, MDIO, PHY reset, PPS, ADC SPI, LEDs
     - 0 (top)
     - 3.3 V
     - 24, with RXC on PCLKT0_0 (ball A12)
   * - Oscillator, front-end SPI and control
     - 1 (top)
     - 3.3 V
     - 12, with the 25 MHz oscillator on URC_GPLL1 (ball A24)
   * - Configuration flash
     - 8
     - 3.3 V
     - 3, the clock through USRMCLK

The bottom edge of the CABGA554 has only 27 balls and 13 of them are the configuration bank, so the SRAM's 61 signals take bank 4 and continue up the right edge. The plan uses 126 of the 259 balls for 113 signals, because each of the 13 LVDS pairs takes two balls.

Packets
-------

All traffic is UDP over IPv4 on gigabit Ethernet. The formats of report packets, capture packets and ARP handling are in ``doc/spec/packets.rst``, and the register request and response format with its replay rule in ``doc/spec/register_protocol.rst``.

Registers
---------

Register addresses are 16 bits. Bits 15:12 select the unit as in the specification's register map, and the unit's own table is in its section: shell and SRAM controller (``shell.rst``, ``sram.rst``), channelizer (``channelizer.rst``), power unit (``dsp.rst``), scheduler (``scheduler.rst``), sync-burst engines (``sch_engine.rst``) and MAC (``packets.rst``). The BCCH engines (``bcch_engine.rst``), the C/I engines (``ci_engine.rst``) and the slot-power profiler and snapshot reader (``profiler.rst``) have their tables in their own sections. An access to a unit that the image does not contain, or whose clock domain is in reset or without a clock, ends with an error response and has no effect. An access already at its unit when the domain's reset is requested ends with an error response and may have taken effect (shell section, Register hub and bridges).

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - An engine fetch reads a ring word in the cycle its time word is being written
     - The word is not yet committed, because the committed position moves only after the last word of a time word is written. The fetch word is marked stale and the engine fails the job.
   * - An engine fetch reads a word whose slot is being overwritten by the word 4096 time words later
     - The controller marks stale every word at or below the write position less 4096, so the old word is never returned as valid.
   * - Two engine fetches with the same starting time word
     - Served in port order, lower port first. The order is otherwise free.
   * - An engine fetch and a snapshot read
     - Ring writes come first, then engine fetches, then snapshot reads behind their token bucket.
   * - A register write and a hardware update of the same register in one cycle (for example clearing a counter as it counts)
     - The register write wins and the hardware update of that cycle is lost.
   * - Two register request packets, from one host or from two
     - The endpoint executes one packet at a time in arrival order. A packet that arrives while the previous one is executing is handled as the register protocol section says.
   * - A register access to a domain as it leaves reset
     - The domain leaves reset only while its bridge is idle, so the access either fails at once (domain still in reset) or is carried out whole after the release.
   * - A late acknowledge from a domain after its access timed out
     - Dropped by its tag. It cannot complete a later access.
   * - An ARP reply, a register response, a report packet and a capture packet ready at once
     - Sent in that order of priority, one whole frame at a time.
   * - A report record and a full report FIFO
     - The record is dropped whole and counted, never cut.
   * - A tone event for a channel whose context has a job at an engine
     - The context only records the refresh. Its timing is replaced only by the engine's result.
   * - An engine result from before an epoch change
     - Discarded, because the scheduler dropped every context of the old epoch.
   * - A register trigger and a level trigger of the snapshot reader in one cycle
     - The register trigger is decided and the level trigger is refused as busy.
   * - A trigger while a snapshot window waits, is being read or is being decided, or in the cycle its last request is accepted
     - Refused as busy. The window goes on unchanged.
   * - A write to the snapshot window registers while a window runs
     - The window and its chain keep the values they started with. Only ``MODE`` is read again, at each window's end.
   * - A level trigger in the cycle of a write to the window registers
     - The trigger uses the old values.
   * - An abort and a trigger in one register write
     - The abort wins.
   * - A snapshot trigger and a ring position update in one cycle
     - Decided on the old position. A window admitted in the old epoch is abandoned at once.
   * - A write to the level trigger's register and a level trigger firing in one cycle
     - The write wins and the fire is dropped.
   * - A slot phase update within 64 cycles of its channel's window-start sample
     - It takes effect at this window or at the next, and never in the middle of a window.
