Host program and flash update
=============================

``akebia_host`` is the laptop side of the scanner. It opens a register session with the endpoint as the register protocol section asks of a host, reads and writes registers, sets up snapshot windows and triggers, records report and capture packets to files, and updates the primary image in the configuration flash through the shell's flash registers. Report and capture payloads are decoded by the same packet model (``model/src/packets.cpp``) that the testbenches use. It is built with ``make -C host`` (C++17, POSIX sockets only) into ``build/host/akebia_host``.

Running it
----------

Every command opens a session first, so the endpoint's boot number and session number are printed with any failure.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Option
     - Use
   * - ``--scanner IP``
     - scanner address, 192.168.1.10 by default
   * - ``--port N``
     - register port, 50000 by default
   * - ``--local-port N``
     - our UDP port for register traffic, any free port by default
   * - ``--loopback``
     - talk to an in-process model of the endpoint, the shell's flash engine and a 16 MB SPI flash instead of a socket. The model's flash starts erased, so a loopback update can be run and verified without a board.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Command
     - What it does
   * - ``identify``
     - reads unit 0 words 0, 1 and 8 (identity, status, boot number)
   * - ``read ADDRESS [COUNT]``
     - reads ``COUNT`` registers from ``ADDRESS`` upward, eight per request, and prints address and value
   * - ``write ADDRESS VALUE``
     - one register write
   * - ``window FIRST LAST LENGTH START [absolute] [continuous]``
     - writes the snapshot reader's ``CHANNELS``, ``LENGTH``, ``START_LOW``, ``START_HIGH`` and ``MODE`` (unit 14, words 0x002 to 0x006) in one request. ``START`` is the signed offset from the committed position, or ``T0`` with ``absolute``.
   * - ``trigger``
     - writes ``COMMAND`` bit 0 and reads ``STATUS`` in the same request, then prints the trigger number, the decision and the state
   * - ``level CHANNEL THRESHOLD``
     - arms the profiler's level trigger (``LEVEL``, word 0x108)
   * - ``record FOLDER SECONDS [REPORT_PORT CAPTURE_PORT]``
     - sets the host IP and ports in unit 9 (words 0x006 and 0x007), reads the MAC status so that the scanner learns our MAC, then records for ``SECONDS``
   * - ``flash-id``
     - reads the flash's JEDEC identity through the shell
   * - ``flash-update FILE [ADDRESS]``
     - erases, programs, reads back and verifies the primary image. ``FILE`` is either the flash image of ``make -C flash image`` (its primary region is taken) or an uncompressed ``.bit`` file. ``ADDRESS`` defaults to 0x000000, and any address outside the primary region (0x000000 to 0x3FFFFF) is refused.
   * - ``flash-read ADDRESS SIZE FILE``
     - reads flash contents into a file

Files written by ``record``
---------------------------

Reports are written as decoded text and captures as raw payloads with an index, so a capture can be reread with ``parse_capture`` of the packet model.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``reports.txt``
     - one line per record: packet count, image, packet flags, record type, epoch, sample index, time-valid flag, PPS count, PPS offset, then the record's words from word 5 in hex
   * - ``captures.bin``
     - every capture payload as received (packet count, capture header, ring word pairs), back to back
   * - ``captures.idx``
     - one line per capture payload: its offset and size in ``captures.bin``, packet count, the capture header fields and the number of ring words

A payload that the packet model does not parse is counted as malformed and not written. Gaps in either packet count are counted and printed at the end.

Flash image
-----------

``make -C flash`` builds the flash image of a golden and a primary bitstream and checks it. By default it places and routes two LED blinkers on the scanner's pinout, and the whole target with its self-test takes about 75 s on one core. ``GOLDEN=`` and ``PRIMARY=`` name other bitstreams. ``ecpmulti`` places the primary at 0x000000 with its next address naming the golden image at 0x400000, and the golden image at 0x400000 with its next address naming 0x000000. Each image is preceded by 256 bytes of 0xFF and is written uncompressed, about 1.93 MB for the LFE5U-85F.

With ``--golden`` and ``--goldenaddr``, ``ecpmulti`` would place the golden image in the same way and write the jump page itself. The installed version (1.4) cannot be given a single ``--input`` with them, though. It aborts without an ``--address``, and with one it counts two addresses for two images and stops. The Makefile therefore gives the golden image as the second ``--input`` with ``--address 0x400000``, and ``flash/jump_page.py`` writes the page that ``--golden`` would add, in the same layout, to the last 256 bytes of the flash (0xFFFF00) with a JUMP to 0x400000. Like ``ecpmulti``, it refuses a jump to 0x000000.

``flash/check_flash.py`` reads the image as the configuration logic would and checks it against the flash map of the shell section and these boot rules:

* At power-up the device reads the flash from address 0, so the primary image must be there.
* A bitstream is loaded only if its preamble (0xFFFFBDB3) is found, its ID check names the device (0x41113043 for the LFE5U-85F), every CRC16 matches and it ends with DONE. The checker walks every command and frame (13,294 frames of 142 bytes) and recomputes each CRC16.
* When that load fails, the device reads the jump command in the last page of the flash and loads the image it names, which must be the golden image at 0x400000.
* The next-address pointer of each bitstream (``BOOTADDR`` of the EFB1_PICB1 tile, read back with ``ecpunpack``) names the image that PROGRAMN loads: 0x400000 for the primary, 0x000000 for the golden image.
* The bitstream in each region is the design built for it. The checker unpacks both bitstreams and the two source files with ``ecpunpack`` and compares their configurations apart from ``BOOTADDR``, which catches a golden and a primary image placed the wrong way round.
* The golden region past its bitstream and the free region up to the jump page hold no data.

The self-test (``make -C flash selftest``, part of the default target) makes seven bad copies of the image and fails unless each is caught for its own reason: the primary moved to 0x010000, the jump page naming 0x000000, one bit flipped in a primary frame, a golden image whose next address names itself, the golden image at 0x000000 and the primary at 0x400000 with a correct jump page, a byte written in the free region, and an image cut short before the jump page.

These rules are taken from the ECP5 and ECP5-5G sysCONFIG Usage Guide (its sections on master SPI configuration and on dual boot) and from the technical note LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature (its ECP5 dual boot section), together with the layout that ``ecpmulti`` writes. We could not confirm the section numbers or the exact headings of either document from a public copy, so the citation gives the subject of the sections only.

An update changes the image loaded at the next reconfiguration, and the old image runs until then. The shell has no reconfiguration command, so the board must start one. A power cycle loads the primary at 0x000000. A pulse on PROGRAMN follows the running image's next address, so from a running primary it loads the golden image, and a second pulse loads the primary. Neither has been tried on a board.

Flash update
------------

The update uses unit 0 words 20 to 25. Every request carries one flash write at most and begins with reads of word 25 (busy, refused, open) and word 23 (last 32 bits received), so the engine has finished the previous shift before the next write arrives and the host learns the result of the previous transfer. A 32-bit shift takes about 2 us, and one request and response take far longer on any link. The host stops with an error if word 25 shows the engine busy or a command refused.

An update runs in this order:

#. The flash identity is read (0x9F).
#. The 64 KB blocks covering the image are erased in ascending order (write enable, status check, 0xD8, status polled until the busy bit clears). The block at 0x000000 goes first, so the old primary loses its header at once.
#. The pages are programmed in descending order, and pages that are all 0xFF are skipped. Each page takes a write enable, the 0x02 command with its address, 64 word writes, the release and status polls.
#. The whole image is read back with 0x03 in 4 KB pieces and compared word by word.

Addresses outside the primary region (0x000000 to 0x3FFFFF) are refused before any request is sent. The shell itself refuses program and erase at 0x400000 and above, which covers the golden image, the free region and the jump page.

A cut update is left as it is. When no response arrives after six tries 20 ms apart, or when the endpoint answers with status 3 or 4 (it was reset, so the flash engine was reset with it and its last command may be incomplete), the host stops with an error and the update must be run again from the start. Because the first bytes of the bitstream (header, preamble, ID check and the frame command) are programmed last, a primary region cut before the program of its header page holds no bitstream header at 0x000100, so its load fails on the missing preamble and the device falls back to the golden image through the jump page. A cut inside that page's own program can leave part of the page written (see the top-level cases below), and the load then fails on the CRC16 of a frame that starts in that page.

A loopback update of the blinker's primary image (``akebia_host --loopback flash-update build/flash/flash.bin``, 1,927,977 bytes) takes 1,492,279 requests, about a third of them for the read-back. On a board the count is much the same, apart from the status polls, whose number depends on the flash's real program and erase times, so an update takes about 1.5 million round trips. It has not been run on hardware.

Tests
-----

``make -C host test`` builds the program and runs three tests, then runs them again with each planted fault and fails unless every fault is caught. It takes about 20 s with ``make -j2``. ``test_update`` drives the host's update code through the loopback model: the register endpoint with its replay cache, the shell's flash engine with the busy, refused and open rules of ``flash_access.v``, and the flash model ``verif/tb/tb_flash.cpp`` (16 MB, 4 KB sectors, 64 KB blocks, every opcode the shell sends, program and erase times of 0.7 ms, 45 ms and 150 ms). The flash starts with an old primary at 0x000000, a golden bitstream at 0x400000 and the jump page naming it. Every case also applies the boot rule of the flash image section to the flash it leaves: the image at 0x000000 if it passes the bitstream check, otherwise the image named by the jump page if that one passes. The test bitstreams have the LFE5U-85F's frame count and valid CRC16s.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Result (``make -C host test``)
   * - update aimed at 0x400000, an update from 0x3F0000 running into the golden region, and erases at 0x3F8000, 0x400000, 0x800000 and 0xFF0000
     - refused before any request
   * - complete update, every 997th response lost
     - verified word for word, the primary passes the bitstream check and is the image loaded at power-up, everything from 0x400000 up (golden region, free region and jump page) unchanged, 1,392,036 requests with 1,397 sent again, no write reached a busy engine
   * - link lost at 10% and 50% of the update (during erase and during programming)
     - stops after six tries. Everything from 0x400000 up unchanged byte for byte, the primary fails with no bitstream header at 0x000100, and power-up falls back through the jump page to the golden image
   * - endpoint reset at 30% and 60%, after a request ran and its response was lost
     - stops on status 3. Unchanged and falling back as above, and a second update then completes, verifies and is loaded at power-up
   * - ``test_recorder``: report and capture payloads built with the packet model, a cut report and a 30-byte capture
     - lines and index as expected, the two bad payloads counted as malformed
   * - ``test_flash_pins``: the flash model's pin interface driven in mode 0 as the shell's engine drives it
     - identity, write enable, program, busy status and read back as expected, and an erase whose chip select rises inside a byte does not run

.. list-table:: Planted faults, each of which must make its test fail
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Caught by
   * - ``flipped-bit``, a programmed byte changed before the read-back
     - verify (1 word differs)
   * - ``golden-write``, a golden byte changed after a cut update
     - golden region check, and power-up loads nothing
   * - ``bootable-primary``, the whole image placed after a cut update
     - primary check, and power-up loads the primary
   * - ``refuse-case``, the refusal case aimed at 0x000000
     - refusal check
   * - ``truncated``, the cut report passed whole to the recorder
     - malformed count
   * - ``late-sample``, MISO taken after the falling clock edge
     - every pin-level read

The fallback itself happens in the device's configuration logic, which neither the tests nor the testbenches contain, so it is not simulated. What the tests show is the state of the flash that the fallback depends on, read with the boot rule above.

Top-level testbench cases
-------------------------

The same update code also runs against the Decode image in the Verilator testbench, where every request goes through the image's MAC, the register endpoint and the shell's flash engine, and the flash is driven from the image's pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - In the testbench
   * - Flash pins
     - ``FlashPins`` (``verif/tb/tb_board.h``) holds the flash model of the host tests (``SpiFlash``) on ``flash_cs_n``, ``flash_mosi`` and ``flash_miso``. The flash clock has no port, because it leaves through ``USRMCLK``, so the harness reads the ``USRMCLKI`` net of ``u_shell.flash_clock_pin``, which ``tb_signals.vlt`` makes readable. After every evaluation of the image the three pins go to ``SpiFlash::pins``, which drives MISO back. The flash clock changes only on ``clk_sys`` edges, and MISO changes on its falling edge, four ``clk_sys`` cycles before the shell samples it. In a build without the net (the timing build, the netlist and the stand-in) the flash stays detached and ``flash_miso`` keeps the fixed level of the case file.
   * - Flash times
     - ``flash_page_us``, ``flash_sector_us`` and ``flash_block_us`` of the case file. The update cases use 7 us per page program and 50 us per 64 KB block erase.
   * - Link
     - ``tb::HostLink`` (``verif/tb/tb_update.h``) is a ``host::Link`` over the testbench's host. ``send`` puts a datagram into one UDP frame from port 40010, and ``receive`` runs the simulation loop one step at a time until a register response arrives or the timeout has passed in simulated time. ``tb_main.cpp`` keeps the body of its loop as that step function. The host's ``Session`` and ``FlashUpdater`` are compiled into the harness unchanged (``verif/tb/tb_update.cpp`` includes their sources) and run with the testbench host's 200 us timeout in place of 20 ms.
   * - Flash contents
     - An old primary at 0x000000, a golden bitstream at 0x400000 and the jump page naming it, generated as in ``test_update``. Before the update the boot rule must give the old primary.

The new image is the first four pages of another generated bitstream: the 0xFF pad, the header page and two pages of frames. An update therefore erases block 0, programs three pages and reads 1 KB back, in 511 requests and 1.98 ms of simulated time, where the whole image would take about 1.4 million requests. The host's session opens at 10.02 ms, once the PHY has left its 10 ms reset and answered an ARP request.

A cut case applies the boot rule of the flash image section to the flash it leaves. At power-up the device loads the image at 0x000000, and when that load fails (no preamble, a wrong ID code or a bad CRC16) it loads the image that the jump command in the last page names. The case passes when everything from 0x400000 up (golden region, free region and jump page) is equal byte for byte to its contents before the update, the primary region fails the bitstream check on its header page (0x000100 to 0x0001FF), there or on the CRC16 of a frame that starts in it, and the boot rule then gives the golden image at 0x400000. With the descending order the load fails on the header page for every cut before that page's program has ended. The small image cannot load even when it is complete, so a failure further up would say nothing about the order. A chip select left low by the cut is first raised after whole bytes, as the configuration logic does when it takes the pins at a reconfiguration, so a page program left open is counted in.

.. list-table:: Run with ``make -C verif/tb test-decode JOBS=3``, the 22 Decode cases three at a time, after about 1 minute of build
   :header-rows: 1
   :widths: 20 30 38 12

   * - Case
     - Cut
     - Result
     - Wall clock
   * - ``update_complete``
     - none
     - Verified by the host. Block 0 is equal word for word to the image and erased after it, and the rest of the flash is unchanged. 1 erase and 3 page programs.
     - 20.0 s
   * - ``update_link_erase``
     - Requests lost from datagram 20 on, while the host polls the status during the block erase
     - ``LinkLost`` after six tries, no bitstream header at 0x000100, golden image loaded
     - 18.8 s
   * - ``update_link_program``
     - Requests lost from datagram 140 on, inside the program of page 2 of 3
     - As above
     - 20.6 s
   * - ``update_reset``
     - Datagram 150 runs inside the program of page 2 and its response is lost. A second session (port 40011) writes the ``sys`` bit of unit 0 word 2.
     - ``SessionLost`` on status 3, with the low bits of the boot number one higher. No bitstream header at 0x000100, golden image loaded. A second update on a new session then completes and verifies.
     - 22.9 s
   * - ``update_reset_header``
     - As ``update_reset``, at datagram 215, inside the program of the header page
     - The load fails on the first frame's CRC16 at 0x0001CF, golden image loaded, and the second update verifies
     - 26.0 s

The shell's reset raises the chip select after whole bytes, so a page program that is open at an endpoint reset runs with the words received so far. In ``update_reset`` the flash has seen one page program when the reset is written and two after it. In the header page this writes the header and the preamble, which is why ``update_reset_header`` fails on a CRC16 rather than on the missing header. The fallback still holds there, because the missing end of the page differs from 0xFF in any real bitstream. A cut later in that page's program can leave the first frame whole, and the load then fails on the CRC16 of the second frame, which starts in the header page and ends in page 2. A run with the reset at datagram 245 (``tb_ci_update_reset.txt 'host=flash_update 4 endpoint_reset 245'``) shows this at 0x000260 and passes.

Every case also runs its check on copies of the flash with a fault planted, and fails unless each is caught: a word flipped at 0x000200 after a complete update, and after a cut a golden byte flipped, the jump page naming 0x000000 and the old primary put back. These runs on bad input each failed:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Run
     - Failure
   * - ``tb_ci_update_reset.txt 'host=flash_update 4 endpoint_reset 10'``, a reset before the erase
     - The primary region holds a bitstream that loads, and power-up loads it
   * - ``tb_ci_update_link_program.txt 'host=flash_update 4 link_lost 300'``, a cut during the read-back
     - The primary fails outside the header page, CRC16 mismatch at 0x000413
   * - ``update_link_program``, ``update_reset`` and ``update_reset_header`` on a copy of ``flash_update.cpp`` that programs the pages in ascending order
     - The primary fails outside the header page, CRC16 mismatch at 0x0002F1, 0x0002F1 and 0x000382
   * - ``tb_ci_update_complete.txt flash_block_us=20000``
     - The case ended with a response awaited

The five cases were also run once on the Interference image's build of the harness (``image=interference``) and passed with the same results. The fallback itself is not simulated here either, because the testbench does not contain the configuration logic.
