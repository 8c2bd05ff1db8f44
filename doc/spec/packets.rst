Ethernet, report and capture packets
====================================

The MAC and packetizer (``mac_packetizer``, register unit 9) carries all of the scanner's traffic as UDP over IPv4 at 1000 Mb/s. It receives GMII bytes from the shell's RGMII cells on ``clk_rx``, checks each frame's FCS and stores it whole in one of four 2 KB slots. A gray-coded slot pointer hands complete frames to ``clk_sys``, where a parser reads them one byte per cycle, answers ARP requests for our IP and passes UDP datagrams for the register port to the shell's register endpoint. Everything the scanner sends is built in ``clk_sys``: ARP replies, register responses, report packets and capture packets each have their own buffer, and one transmit arbiter frames them with preamble, FCS and the inter-frame gap.

The C++ model in ``model/src/packets.h`` builds the frames a host sends, parses what the scanner sends and holds the report time rule, so the testbenches check every packet against it.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter
     - Default
     - Use
   * - ``IMAGE``
     - 0
     - image code in report packets, 0 Decode, 1 Interference
   * - ``DEFAULT_MAC``, ``DEFAULT_IP``, ``DEFAULT_PORT``
     - see below
     - reset values of our MAC, our IP and the register port
   * - ``DEFAULT_REPORT_PORT``, ``DEFAULT_CAPTURE_PORT``
     - 50001, 50002
     - reset values of the host's ports
   * - ``FLUSH_CYCLES``
     - 125,000
     - report packet timer in ``clk_sys`` cycles (1 ms)

The ports are those of the specification's unit boundaries, with ``cap_*`` carrying its header in-band as described under capture packets, so there is no separate header port.

Addresses and ports
-------------------

All addresses and ports are registers with the reset values below. The scanner sends every packet from the register port, so a host sees one source address and port for all of its traffic.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Reset value
     - Use
   * - Our MAC
     - 02:41:4B:00:00:01
     - destination of received frames, source of every frame sent (locally administered)
   * - Our IP
     - 192.168.1.10
     - ARP target, destination of register requests, source of every packet sent
   * - Register port
     - 50000
     - destination port of register requests, source port of every packet sent
   * - Host IP
     - 0.0.0.0 (unset)
     - destination of report and capture packets
   * - Host report port
     - 50001
     - destination port of report packets
   * - Host capture port
     - 50002
     - destination port of capture packets

Receiving
---------

A frame starts after at least one preamble byte (0x55) and the SFD (0xD5). The receiver writes every byte up to the end of ``gm_rx_dv``, FCS included, into its slot and commits the slot only if the frame is at least 64 bytes long, at most 2048 bytes long and its FCS residue is right. A frame with ``gm_rx_er`` asserted anywhere, a bad FCS, a length outside those limits, or no free slot when its SFD arrives, is dropped and counted. A frame longer than 2048 bytes stops being written at its 2049th byte, so a slot never overflows.

The parser judges a frame at byte 42, the first after the ARP, IPv4 and UDP headers.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Frame
     - Outcome
   * - ARP (0x0806), to our MAC or broadcast, Ethernet and IPv4 sizes, request for our IP
     - reply sent to the sender's MAC and IP, counted as an ARP reply
   * - Any other ARP frame, or an ARP request while an ARP reply is still waiting to be sent
     - dropped and counted (other, or ARP busy). A well-formed one from the host still teaches its MAC.
   * - IPv4 (0x0800) to our MAC, version 4, IHL 5, no fragment (MF clear, offset 0), protocol 17, header checksum right, to our IP, total length within the frame
     - passed on to the UDP check
   * - IPv4 with options (IHL above 5), a fragment, another protocol, a bad header checksum or another destination IP
     - dropped and counted (IPv4)
   * - UDP to the register port, with a length of at least 9 bytes that equals the IPv4 payload
     - payload delivered to the register endpoint, counted as a request
   * - UDP to any other port, or with a bad length
     - dropped and counted (UDP)
   * - Broadcast IPv4, other EtherTypes, frames to other MACs
     - dropped and counted (other)

Options are not parsed, so an IPv4 header with options is dropped as a whole. The UDP checksum is not checked, because the FCS already covers the datagram on its single hop and the register protocol has its own sequence numbers. Padding after the UDP length is ignored.

The payload leaves on ``rq_*`` one byte per cycle, straight out of its slot, with ``rq_first`` on the first byte and ``rq_last`` with ``rq_good`` on the last. A frame is delivered only after its FCS and headers were checked, so ``rq_good`` is always high with ``rq_last``. ``rq_host_ip`` and ``rq_host_port`` hold the sender's address from ``rq_first`` until the next request starts. The parser never waits for the transmitter. A slot is read in fewer cycles than its frame took to arrive, so back-to-back frames at line rate are never dropped.

ARP and the host's MAC
----------------------

We answer ARP requests for our IP and never send requests of our own. The host's MAC is learned from any ARP frame (request or reply) whose sender IP is the host IP, and from every register request whose source IP is the host IP. Writing the host IP forgets the MAC, and so does bit 8 of the control register.

Report and capture packets are sent only while the host's MAC is known and their enable bit is set. Otherwise each packet is dropped at the arbiter as it comes up, its buffer is freed and it is counted (reports dropped, captures dropped). Packets are not held, because a host that never answers would otherwise stall the scheduler and the snapshot reader. The packet count still advances, so the host sees the gap. The request that sets the host IP arrives before the IP is set, so in practice a host sets the host IP and then sends any further request (a read of the status register will do), and from then on reports flow.

Register responses
------------------

The register endpoint keeps the sender's IP and port with every request and returns them with its response on ``rs_host_ip`` and ``rs_host_port``. The Ethernet address does not travel with them, so the MAC keeps a table of requesters. Every request delivered on ``rq_*`` writes its source IP and Ethernet source address into the next of 16 entries, over the oldest. When the last byte of a response has been taken, the table is searched from the newest entry back, one entry per cycle, and the response goes to the MAC of the first entry with the response's IP. A host that changes its MAC is answered at the newer one. ARP replies do not use the table, because each takes its address from its own request.

For example, host A (192.168.1.2) sends a request, and host B (192.168.1.99) sends one 100 cycles later while A's executes. A's response comes back with ``rs_host_ip`` 192.168.1.2, the search passes B's entry, finds A's and sends the response to A's MAC. B's response then finds B's entry first. An ARP request from a third host in between changes neither.

A response is dropped and counted if its IP is in none of the 16 entries, which happens once 16 later requests from other hosts have been delivered since that host's last one, or if it is longer than 1472 bytes. ``rs_ready`` is low from the last byte of a response until its frame has been sent. For a dropped response that is at most 19 cycles, the time the search takes over a full table.

Transmitting
------------

Between frames the arbiter takes, in this order, an ARP reply, a register response, a report packet and a capture packet. A report packet therefore waits behind at most one capture packet (12.24 us). Every frame has 7 preamble bytes, the SFD, the frame padded with zeros to 60 bytes, the FCS and at least 12 idle byte times before the next preamble. ``gm_tx_er`` is never asserted.

The IPv4 header has version 4, IHL 5, TOS 0, identification 0, DF set, TTL 64 and protocol 17. The UDP checksum is sent as zero (no checksum), which IPv4 allows.

Report packets
--------------

Both packet kinds begin with an 8-byte packet count, as the packetizer of the narrowband beamformer and packetizer report (chapter 3) counts its packets, so a host finds a lost packet from the gap.

The scheduler's records arrive on ``rp_*`` as whole units from ``rp_first`` to ``rp_last`` (specification, report records). The packetizer fills words 3 and 4 and flag bit 0 of each record and collects records into a packet of at most 364 record words, which with the 16-byte head gives at most 1472 bytes of UDP payload. Two buffers alternate, so one fills while the other is sent.

.. list-table:: Report packet payload, most significant byte first
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Contents
   * - 0 to 7
     - packet count, 64 bits, counting closed report packets from zero after a ``clk_sys`` reset (the hardware counts 48 bits, so bytes 0 and 1 are zero)
   * - 8
     - packet kind, 1
   * - 9
     - format version, 1
   * - 10
     - image, 0 Decode, 1 Interference
   * - 11
     - flags: bit 0 ``adc_clock_good``, bit 1 ``pps_good``, both as the packet was closed
   * - 12 to 13
     - number of records
   * - 14 to 15
     - number of record words
   * - 16 onward
     - the records, whole and in arrival order

The header has no boot number because none reaches this unit. A host relates packets to a boot through the register endpoint's responses.

A packet is closed when the next record would take it past 364 words, or 1 ms (125,000 ``clk_sys`` cycles) after its first record went in, whichever comes first. It is closed only between records. A record is dropped and counted if it is cut (``rp_first`` arrives inside a record, or ``rp_last`` before its length), if it is longer than its length, if its length is below 5 or above 364, or if it has no ``rp_first``. ``rp_ready`` is low for six cycles around each record, while the room is checked, the time is worked out and word 0 is written back. It is also low while a packet is being closed, while the next buffer is still being sent and while ``clk_sys`` is in reset. A record of ``L`` words therefore takes ``L + 6`` cycles, which is 11 cycles for the shortest record.

Report time rule
----------------

The packetizer keeps the last two PPS latches (index, count and epoch) from ``pps_strobe``. When the current epoch changes it drops every latch of another epoch, because 256 changes with no pulse between them bring the 8-bit epoch back to a latch's value. For a record with epoch ``e`` and sample index ``n`` (words 1 and 2) it takes the newer latch if it has epoch ``e`` and an index at or before ``n``, and otherwise the older latch under the same test. The time is valid only if such a latch exists and ``n`` is no more than 56,320,000 samples (1.1 s) after its index. A valid time sets flag bit 0, word 3 to the latch's PPS count and word 4 to ``n`` minus the latch's index. Otherwise flag bit 0 is clear and words 3 and 4 are zero. ``report_time`` in the packet model is the reference.

Examples, with latches at indices ``P`` (count 41) and ``P + 51,200,000`` (count 42), both in epoch 0:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Record
     - Time
   * - epoch 0, ``P + 51,200,000 - 256,000``, built after the second pulse
     - valid, count 41, offset 50,944,000 (the earlier pulse)
   * - epoch 0, ``P + 51,200,100``
     - valid, count 42, offset 100
   * - epoch 1, any index
     - invalid, no pulse in epoch 1 yet
   * - epoch 0, ``P + 30 x 51,200,000`` with no pulse since the second
     - invalid, more than 1.1 s after the last pulse

Capture packets
---------------

The snapshot reader sends one unit per packet on ``cap_*``, from ``cap_first`` to ``cap_last``. The first four words of a unit carry the 16-byte capture header in bits 31:0 (bits 35:32 zero), most significant byte first, and the ring words follow. A unit has an even number of words, from 6 to 324, so it carries 2 to 320 ring words. The reader pads an odd window with one more ring word and names the real extent in the header. A unit outside these limits, or cut by a new ``cap_first``, is dropped and counted. ``cap_ready`` is low while both buffers are full and while ``clk_sys`` is in reset.

.. list-table:: Capture packet payload
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Contents
   * - 0 to 7
     - packet count, 64 bits, counting units started since a ``clk_sys`` reset (bytes 0 and 1 are zero)
   * - 8 to 23
     - capture header
   * - 24 onward
     - ring words in pairs, each pair in 9 bytes: ``{w0[35:0], w1[35:0]}`` most significant byte first

.. list-table:: Capture header, following the x64 packet header of the thesis (table 3.2 and section A.5.5), with channels for bins and time words for rows and columns
   :header-rows: 1
   :widths: 15 20 65

   * - Bytes
     - Field
     - Meaning
   * - 0
     - ``channel_first``
     - first channel of the window
   * - 1
     - ``channel_last``
     - last channel of the window
   * - 2 to 6
     - ``window_time``
     - time word ``T`` of the window's start, 40 bits
   * - 7 to 8
     - ``window_length``
     - time words per channel in the window
   * - 9
     - ``epoch``
     - loss epoch of the window
   * - 10 to 11
     - ``trigger``
     - snapshot number of the trigger that opened the window
   * - 12
     - ``packet_channel``
     - channel of this packet's first ring word
   * - 13 to 14
     - ``packet_offset``
     - time word of this packet's first ring word, counted from ``window_time``
   * - 15
     - ``flags``
     - bit 7 first packet of the window, bit 6 last packet, bit 5 a stale word is in this packet, bit 4 the last ring word is padding

Ring words run channel by channel from ``channel_first``, each channel from ``window_time`` onward, as the reader fetches them. A full packet holds 320 ring words in 1464 bytes of UDP payload, so the 2 KB frame slot of a receiving MAC like ours can never overflow.

Registers
---------

Unit 9 decodes one 32-bit register per address. Counters count from zero after a ``clk_sys`` reset and wrap.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Address
     - Access
     - Contents
   * - 0x000
     - R
     - status: bit 0 host MAC known, bit 1 ``adc_clock_good``, bit 2 ``pps_good``, bits 15:8 ``epoch``
   * - 0x001
     - RW
     - control: bit 0 report enable, bit 1 capture enable (both set at reset), bit 8 forget the host MAC (write 1, reads 0)
   * - 0x002
     - RW
     - our MAC, bits 47:32 in bits 15:0
   * - 0x003
     - RW
     - our MAC, bits 31:0
   * - 0x004
     - RW
     - our IP
   * - 0x005
     - RW
     - register port, bits 15:0
   * - 0x006
     - RW
     - host IP (a write forgets the host MAC)
   * - 0x007
     - RW
     - host report port in bits 15:0, host capture port in bits 31:16
   * - 0x008
     - R
     - host MAC, bits 47:32 in bits 15:0
   * - 0x009
     - R
     - host MAC, bits 31:0
   * - 0x020
     - R
     - frames stored in a slot
   * - 0x021
     - R
     - frames with a bad FCS or ``gm_rx_er``
   * - 0x022
     - R
     - frames dropped for lack of a free slot
   * - 0x023
     - R
     - frames dropped for length (below 64 or above 2048 bytes)
   * - 0x024
     - R
     - frames dropped as other (MAC, EtherType, ARP not for us)
   * - 0x025
     - R
     - IPv4 frames dropped
   * - 0x026
     - R
     - UDP datagrams dropped (port or length)
   * - 0x027
     - R
     - register requests delivered
   * - 0x028
     - R
     - ARP replies sent
   * - 0x029
     - R
     - ARP requests dropped because a reply was waiting
   * - 0x02A
     - R
     - register responses sent
   * - 0x02B
     - R
     - report packets sent
   * - 0x02C
     - R
     - capture packets sent
   * - 0x02D
     - R
     - report packets dropped (host MAC unknown or reports disabled)
   * - 0x02E
     - R
     - capture packets dropped (host MAC unknown or captures disabled)
   * - 0x02F
     - R
     - register responses dropped
   * - 0x030
     - R
     - report records dropped
   * - 0x031
     - R
     - capture units dropped

Each dropped frame is counted once; a runt or an over-long frame counts under 0x023 whatever its FCS. The counters live in a small RAM that a scan visits one address per cycle. Counters 0x020 to 0x02C are exact while their event recurs less often than every 18 cycles. Events of frames of legal length are at least 84 cycles apart, so only a flood of runts can be undercounted. Counters 0x02D to 0x031 collect up to 31 events between two visits, which covers an event in every cycle. A read is answered four cycles after the request, and may miss an event counted in the same or the previous cycle, because events are counted a cycle late from a register.

Link budget
-----------

The link carries 125 Mbyte/s, one byte per 8 ns. A full capture packet takes:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Byte times
   * - Preamble and SFD
     - 8
   * - Ethernet header, IPv4 header, UDP header
     - 14 + 20 + 8
   * - Packet count and capture header
     - 8 + 16
   * - 160 pairs of ring words at 9 bytes
     - 1440
   * - FCS and inter-frame gap
     - 4 + 12
   * - Total
     - 1530, or 12.24 us

So the link can carry at most 320 words per 12.24 us, or 26.1 Mwords/s of snapshot. At the 25 Mwords/s cap of the SRAM controller the reader fills 78,125 packets/s, which is 119.5 Mbyte/s or 95.6% of the link, and leaves 2.4 points (3.0 Mbyte/s) below the 98% that we allow.

A full report packet takes 1472 + 66 = 1538 byte times for 1456 bytes of records, so a report stream costs 5.6% more than its record bytes. The worst case is the Interference image with snapshots at their cap, and the table below is the budget for it.

The channel-power records are the one report stream whose rate is fixed by the design rather than by the cells in view. The power unit sends one channel-power word every 16 channelizer frames, 25,000 a second (Channel power, requantizer and tone detector, section Channel power). The scheduler turns every word of a passed sweep into a 6-word type-2 record and passes one sweep in ``N``, where ``N`` is its sweep divider (Cell scheduler, section Registers, register 0x001, reset value 1). At ``N`` = 1 that is 600 kbyte/s of records.

The slot-power records do not depend on the cells either. The profiler sends 32 type-5 records of 71 words in every window of one TDMA frame, which is 6,933 records/s (Slot-power profiler and snapshot reader, section Windows and records).

The cell records follow the cells in view. In block mode every SCH is tracked, five in each 51-frame multiframe of 235.4 ms, so a synchronized cell gives 21.2 type-1 records of 9 words a second. In Interference it also gives one type-4 record of 8 words per multiframe, 4.2 a second. For 40 cells that is 36.0 kbyte/s of records. Status records are written only on an epoch change or a host write of scheduler register 0x002, and the table leaves them out.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Traffic
     - Mbyte/s on the wire
     - Share of the link
   * - Snapshots at 25 Mwords/s, 78,125 packets/s of 1530 byte times
     - 119.53
     - 95.63%
   * - Slot power, 6,933 type-5 records/s of 71 words
     - 2.08
     - 1.66%
   * - Channel power, 25,000 / ``N`` type-2 records/s of 6 words
     - 0.63 / ``N``
     - 0.51% / ``N``
   * - Cell identity and C/I for 40 cells, 850 type-1 records/s of 9 words and 170 type-4 records/s of 8 words
     - 0.038
     - 0.03%
   * - Register traffic and ARP (assumed at most 200 packets/s of 100 bytes)
     - 0.02
     - 0.02%
   * - Total at ``N`` = 1
     - 122.30
     - 97.84%

At the reset value of the sweep divider the link is loaded to 97.84%, under the 98% that we allow, so every divider, 1 included, may be used with snapshots at their cap.

The table prices every report byte at 1538/1456, as if every report packet were full. The packetizer closes a packet when the next record would not fit or 1 ms after its first record, so at most 1,000 packets a second close on the timer and every other packet holds at least 294 of its 364 words. At ``N`` = 1 the report streams carry 651,000 words/s, which gives at most 3,215 packets/s and 0.26 Mbyte/s of framing and packet heads instead of the 0.15 Mbyte/s in the table. The total is then at most 97.94%. With all 64 contexts of the scheduler synchronized, the cell records take 0.061 Mbyte/s and the bound becomes 97.95%.

No logic holds the load under 98%. ARP replies, register responses and reports all come before capture packets at the arbiter, so when the link runs short it is the capture packets that wait, and ``cap_ready`` holds the snapshot reader below 25 Mwords/s. The reader's admission assumes the full rate, so a window read more slowly can return stale words and a continuous chain can end with an abandoned window.

The snapshot row assumes full capture packets. The reader admits continuous chains of short windows, whose packets start afresh at every window, and such a chain can exceed the link (R43). For example, 125 channels of one time word give 200,000 packets/s of 657 byte times, 131.4 Mbyte/s or 105% of the link.

Resets
------

``rst_rx`` alone stops the receiver at once and drops the frame it was writing, which was never committed. Committed frames stay in their slots and are still delivered, and ``clk_sys`` carries on. After the reset the receiver waits for one idle cycle of ``gm_rx_dv`` before it looks for a preamble, so a frame already under way when the reset ends is ignored whole and one that starts in the first cycle after it is received.

``rst_sys`` empties everything on ``clk_sys``: the parser, all buffers, the requester table, the registers (back to their reset values), the counters (cleared by a 32-cycle sweep after the reset) and the PPS latches, so records are untimed until the next pulse. It also reaches ``clk_rx`` through a two-flop synchronizer with asynchronous assertion, which clears the slot pointers and drops the frame being received, so both sides of the frame buffer come out of reset empty even if ``clk_rx`` is stopped. A frame being sent is cut short and its FCS is missing, so every receiver discards it, and a request being delivered stops without ``rq_last``, while the endpoint is in the same reset. While ``rst_sys`` is high, ``rp_ready``, ``cap_ready``, ``rs_ready`` and ``rq_valid`` are low, and ``gm_tx_en`` is low from the first ``clk_sys`` edge of the reset on, because the output registers take the reset synchronously. A port accepts a transfer in the first cycle after the reset ends.

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Signal
     - Direction
     - Method
   * - Slot write pointer, 3 bits gray
     - rx to sys
     - two flops
   * - Slot read pointer, 3 bits gray
     - sys to rx
     - two flops, cleared by the ``clk_sys`` reset
   * - Slot lengths, 4 x 12 bits
     - rx to sys
     - held stable from before the write pointer moves until the slot is read, so they need two ``clk_sys`` cycles of routed delay at most
   * - Frame buffer, 8192 x 8
     - rx to sys
     - dual-clock block RAM, a slot is read only after its pointer crossed
   * - Receive events (4)
     - rx to sys
     - toggle, two flops and an edge detector. Events are at least three cycles apart, because each needs a frame of its own.
   * - ``rst_sys``
     - sys to rx
     - two flops, asynchronous assertion
