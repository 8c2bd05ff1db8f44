Register protocol
=================

The host reaches the registers of both images through the register endpoint (``rtl/shell/reg_endpoint.v``) in the 125 MHz domain of the shell. The MAC hands it the UDP payload of each register request packet, and the endpoint runs the packet's register operations on the register bus in order and sends one response packet back to the sender's address and port. Every packet belongs to a session that the endpoint handed out, carries a sequence number and names the endpoint's boot number. The endpoint keeps the last sequence number and the last response of each session, so a repeated request is answered from that cache and never runs twice.

Normal operation
----------------

A host starts by sending an open request, a request whose boot number field is zero. Its sequence field carries a nonce that the host draws at random for this open. The endpoint takes the next session number, ties it to the sender's IP address and UDP port, and answers with status 1 (open). The response carries the new session number, the echoed nonce and the endpoint's boot number. An open request may carry reads, which are executed and returned, so the host can read the unit identities in the same round trip. It must not carry writes.

The host then sends its requests on that session with the boot number it was given and sequence numbers 1, 2, 3 and so on, one request at a time. It sends the next request only after the response to the previous one has arrived. If no response arrives within the host's timeout (we suggest 20 ms), it sends the same packet again, byte for byte. The endpoint handles each request as follows:

* The sequence number is newer than the session's last one: the operations run and the response is stored as the session's last response.
* It equals the last one: the stored response is sent again and nothing reaches the register bus.
* It is older: status 2 (stale), naming the expected sequence number, and nothing runs.

Sequence numbers are compared modulo 2^32 by the sign of their 32-bit difference, so a session survives the wrap. A difference of exactly 2^31 counts as older. A fresh session's last sequence number is 0 and there is no stored response, so a request with sequence number 0 is stale.

The host accepts a response only if its session, its sequence number and its echoed request boot number all match the request the host is waiting for, and for an open, if the nonce matches. Every other response is a late copy of an earlier one and is dropped.

When the host gets status 0 for a request, every operation in it with operation status 0 took effect exactly once. When it gets status 3 (the endpoint was reset and has a new boot number) or status 4 (the session is no longer open), it cannot tell whether its last request ran. It opens a new session and reads back whatever that request was meant to change before it decides whether to repeat it.

Packet format
-------------

All fields are big-endian. A request is a 12-byte header followed by 0 to 8 operations of 8 bytes, so it is 12 to 76 bytes long. A response is a 24-byte header followed by one 8-byte result per operation, so it is 24 to 88 bytes long.

.. list-table:: Request header
   :header-rows: 1
   :widths: 12 10 78

   * - Byte
     - Size
     - Field
   * - 0
     - 1
     - Format version, 1
   * - 1
     - 1
     - Number of operations n, 0 to 8
   * - 2
     - 2
     - Session number (any value in an open)
   * - 4
     - 4
     - Boot number, or 0 for an open
   * - 8
     - 4
     - Sequence number, or the host's nonce in an open
   * - 12
     - 8n
     - Operations

.. list-table:: Operation (request) and result (response)
   :header-rows: 1
   :widths: 12 10 39 39

   * - Byte
     - Size
     - Request
     - Response
   * - 0
     - 1
     - Opcode, 0 read or 1 write
     - Opcode, echoed
   * - 1
     - 1
     - 0
     - Operation status
   * - 2
     - 2
     - Register address
     - Register address, echoed
   * - 4
     - 4
     - Write data (ignored for a read)
     - Read data, or the write data for a write, or 0 if the operation failed or did not run

.. list-table:: Response header
   :header-rows: 1
   :widths: 12 10 78

   * - Byte
     - Size
     - Field
   * - 0
     - 1
     - Format version, 1
   * - 1
     - 1
     - Status
   * - 2
     - 2
     - Session number, echoed, or the new session for an open
   * - 4
     - 4
     - Boot number of the request, echoed
   * - 8
     - 4
     - Sequence number of the request (the nonce for an open), echoed
   * - 12
     - 4
     - Endpoint's boot number
   * - 16
     - 4
     - Next sequence number the session will execute, or 0 when there is no session
   * - 20
     - 1
     - Number of results, n for status 0 and 1, else 0
   * - 21
     - 3
     - 0
   * - 24
     - 8n
     - Results

.. list-table:: Response status
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - ok
     - The request ran now or earlier. A repeat gets the stored response, identical byte for byte.
   * - 1
     - open
     - A new session was opened and its reads ran. Not stored.
   * - 2
     - stale
     - Older sequence number. Bytes 16 to 19 name the expected one. Nothing ran.
   * - 3
     - boot
     - The request names another boot number. Nothing ran.
   * - 4
     - closed
     - The session is not open for this address and port. Nothing ran.
   * - 5
     - format
     - Wrong version, more than 8 operations, a length other than 12 + 8n, an opcode other than 0 or 1, or a write in an open. Nothing ran.

Operation status is 0 for done, 1 for a bus error (timeout, or a domain in reset or without a clock) and 2 for not run. The first operation that fails ends the packet, and every later operation in it gets status 2 without reaching the bus, so a write that depends on an earlier one never runs alone.

A frame whose ``rq_good`` is low at ``rq_last``, or whose UDP payload is shorter than 12 or longer than 128 bytes, is dropped without a response.

Decisions
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Question
     - Decision and reason
   * - Who chooses the session number
     - The endpoint, at an open. The plan had the host choose it. The model showed that a host which restarts can pick the number of a session it used before, so that a write of its earlier run, still in flight, runs on the new session and its response is taken for a different request (counterexamples 1 to 3 below). Numbers are handed out from a 16-bit counter that restarts at 1 with each boot, skipping 0.
   * - How the host learns the boot number
     - From the open response, which is the only request accepted without the right boot number. Every response also carries it in bytes 12 to 15.
   * - What an open may do
     - Reads only. An open has no sequence number, so a duplicate open runs again and must have no effect. A duplicate open does take a new session number and moves the host's entry to it, so the host's current session is closed and its next request gets status 4. This is safe and costs a new open.
   * - Nonce
     - Drawn afresh for every open, not once per host program run. A nonce kept for a run let a late answer to the run's first open be taken after an endpoint reset (counterexample 4).
   * - Hosts remembered
     - Four entries, one per IP address and UDP port. A new open from an address that has an entry replaces it. Otherwise it takes a free entry, else the least recently used one. An entry is used when a request finds it or when it is opened. The evicted host gets status 4 on its next request and must read back as above, so more than four hosts working at once lose throughput but never safety.
   * - Which writes have side effects
     - Every write is treated as possibly having one, so no write runs twice for one request whatever its address. Reads must have no side effect in any unit. A unit that pops a FIFO or clears a flag does so on a write.
   * - Operations per packet
     - At most 8, so the stored response is at most 88 bytes and one 128-byte slot of the transmit RAM holds it.
   * - Packet that arrives while another executes
     - It waits in the receive queue, which has four slots including the packet being executed. A packet whose first byte arrives while all four are full is dropped whole, without a response, and the host's timeout sends it again. Packets are executed in arrival order.
   * - Bus replies after an endpoint reset
     - The endpoint starts no bus access for 1024 cycles (8.2 us) after its reset, so a reply owed to an access cut off by the reset arrives while nothing is waiting and is ignored. The bridges answer within their 2 us timeout. A packet may arrive in the first cycle after reset. It is queued and executed after that wait.

Boot number
-----------

The boot number must change at every endpoint reset and at every configuration of the FPGA, and it must never be 0. Registers start at zero after configuration, so a counter alone repeats its values after every power cycle. The reset controller therefore builds the boot number from two parts and holds it stable while the endpoint is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Source
   * - 31:12
     - Low 20 bits of a free-running 125 MHz cycle count, captured at the end of the first received frame with a good FCS after configuration. That frame's arrival follows the link partner's autonegotiation and its own traffic, so it varies by far more than the 8 ns count step from one power-up to the next, whereas a capture at link up falls on the PHY poll grid and repeated about half the time. The endpoint is held in reset until the capture, so a register request that is itself the first good frame is lost and the host's retry covers it.
   * - 11:0
     - Count of endpoint resets since configuration, kept by the reset controller outside the endpoint's reset. It starts at 1 and goes from 4095 back to 1.

After an endpoint reset alone, the boot number differs from every one of the previous 4094. After a power cycle or a reconfiguration the count is 1 again and the high part is new. We estimate that the capture has about 17 bits that the host cannot predict (a spread of 1 ms at 125 MHz), so the new boot number equals the old one with a chance of about 1 in 100,000 per power cycle, and only if the old configuration saw no endpoint reset, because the count must be 1 in both. Even then a write can run twice only if a copy of a request that ran before the power cycle is still in the network after it and the host has reopened the same session number from the same address. A power cycle takes seconds and a packet lives for well under a millisecond on the LAN, so we treat this residual risk as negligible and do not guard against it further.

Timing
------

The endpoint handles one packet from its first header read to the last response byte before it starts the next one, so the session table is read and written by one request at a time and a stored response is never overwritten while it is being sent. From the last request byte to the last response byte a packet takes 73 cycles without operations, and each operation adds about 29 cycles plus the bus time. A packet of 8 reads whose accesses take about 30 cycles each takes 546 cycles (4.4 us), and one whose 8 accesses all time out at 2 us takes about 18 us. The first two figures are printed by the latency case of the unit testbench, which fails above 80 and 570 cycles.

Register map
------------

The endpoint passes the whole 16-bit address to the bridges, and bits 15:12 select the unit. This is the specification's register map.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits 15:12
     - Unit
   * - 0
     - shell (reset controller, monitors, PPS, front-end control, flash)
   * - 1
     - channelizer
   * - 2
     - channel power, requantizer and tone detector
   * - 3
     - SRAM controller
   * - 4
     - scheduler
   * - 5 to 8
     - sync-burst engines 0 to 3
   * - 9
     - MAC and packetizer
   * - 10 to 13
     - BCCH engines (Decode) or C/I engines (Interference)
   * - 14
     - slot-power profiler and snapshot reader (Interference)
   * - 15
     - reserved

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - 125 MHz clock, synchronous active-high reset
   * - ``rq_valid``, ``rq_data``, ``rq_first``, ``rq_last``
     - in
     - 1, 8, 1, 1
     - request payload bytes in order, at most one per cycle, no backpressure
   * - ``rq_good``
     - in
     - 1
     - with ``rq_last``, the frame passed its FCS, IP and UDP checks
   * - ``rq_host_ip``, ``rq_host_port``
     - in
     - 32, 16
     - sender, valid with ``rq_first``
   * - ``rs_valid``, ``rs_ready``, ``rs_data``, ``rs_first``, ``rs_last``
     - out, in, out, out, out
     - 1, 1, 8, 1, 1
     - response payload bytes
   * - ``rs_host_ip``, ``rs_host_port``
     - out
     - 32, 16
     - destination, held for the whole response
   * - ``bus_request``
     - out
     - 1
     - one-cycle pulse that starts an access
   * - ``bus_write``, ``bus_address``, ``bus_write_data``
     - out
     - 1, 16, 32
     - held from the pulse until the reply
   * - ``bus_reply``, ``bus_error``, ``bus_read_data``
     - in
     - 1, 1, 32
     - one pulse ends the access, error and data valid with it
   * - ``boot_number``
     - in
     - 32
     - from the reset controller, stable while the endpoint is out of reset

Model checking
--------------

The replay rule was checked with rumur before the RTL was written, in ``verif/murphi/reg_replay.m``. ``make -C verif/murphi`` runs the two configurations below and the sequencer model described after them, and fails if any of them finds an error, does not finish or runs past 300 s. ``make -C verif/murphi planned`` runs the earlier rule sets and fails unless each still gives its counterexample. The rule set is chosen by the constant ``VARIANT``, and the Makefile sets constants by rewriting their lines in a copy under ``build/reg/murphi``.

The model has the hosts, the endpoint and two links. Each link is a multiset of two message slots (a scalarset, so slot order does not count), and while the links are lossy any message can be lost or copied into a free slot. A host goes through a fixed number of intended writes to a register with a side effect, each one a new request. It may restart, which abandons its current write, and the endpoint may reset, which clears its table and moves to the next boot number. Each request carries its intended write as a ghost field, and a ghost counter records how often each write ran. Fields that are not in use are undefined, so idle states compare equal. The endpoint handles one request atomically. This matches the RTL, which finishes one packet before it starts the next. A reset in the middle of a packet behaves like a loss of the response followed by the reset, because the table is cleared either way.

The model checks:

* No intended write runs twice (invariant).
* A host that accepts status 0 for a write finds that write run exactly once, and the response was made by that very request (assertions on receipt).
* Every response that reaches a waiting host either matches its current request or is a late copy of an older one. A stale answer to the current request, or a response newer than it, is an error. The only responses dropped unchecked are open answers while the host waits on a request and any response while it waits on an open, which can only be late copies.
* No deadlock: every state other than the finished one has a transition (rumur's ``stuck`` detection).
* Liveness, as rumur checks it: from every reachable state, a state in which every host has finished can be reached.
* Bounded retries: a rule can switch the links to loss-free once. After that a host sends again only when nothing of its own is in flight (a timeout longer than the round trip), and an assertion shows that it then sends each request at most once. Together with the liveness property this means a host never waits for ever once the links stop losing.

.. list-table:: Configurations (``make -C verif/murphi``, 2 threads)
   :header-rows: 1
   :widths: 18 42 20 20

   * - Run
     - Size
     - States
     - Time
   * - ``restart``
     - one host with two program runs, two boot numbers, one table entry, three writes, sessions 1 to 3, sequence numbers 1 and 2
     - 1,958,160
     - 52 s
   * - ``hosts``
     - two hosts sharing one table entry, one boot number, three writes each, sessions 1 to 3, sequence numbers 1 and 2
     - 2,301,870
     - 81 s

The model leaves out the following. Two hosts together with an endpoint reset ran past the time limit (over 20 million states with two writes each) and was cut, so resets and eviction are checked in separate runs. A host restarts at most once and the endpoint resets at most once. The table has one entry, which is the smallest size at which hosts collide, so the ordering of the four-entry replacement is left to the testbench. Reads are only checked as part of the open, because they have no side effect. Sequence-number wrap, the format checks and the bus error rule are not modelled. A boot number is never reused in the model. A random nonce is modelled by a value that never repeats for one host.

The RTL reads a session's entry in its lookup stages and writes it back in its commit stage several cycles later, so a second model, ``verif/murphi/reg_pipeline.m``, follows the sequencer cycle by cycle. It has the receive queue, the session table, the sequencer stages (idle, lookup, decide, bus, wait, commit, send, finish), a bridge that replies one to ``REPLY_DELAY`` cycles after a request and is not reset with the endpoint, and endpoint resets in any cycle. A request may arrive in any cycle, duplicates included, and is dropped when the queue is full. The design has no stall and no bypass between packets: the next packet is taken only when the previous one has been sent, which the model copies. The header, scan, load, store and build stages of the RTL only touch the packet's own registers and its own transmit RAM slot, so the model leaves them out. This makes the model's way from a reset to the first bus access shorter than the RTL's, so its quiet time and reply delay are scaled down with it (``QUIET`` 5 cycles against ``REPLY_DELAY`` 4). It checks that no intended write runs twice, that the reply the sequencer takes belongs to its own access, that the response sent for a request was made by that request and that its write ran exactly once, that the bus never gets a second request while one is open, and that the queue always drains (liveness).

.. list-table:: Sequencer model (``make -C verif/murphi pipeline``)
   :header-rows: 1
   :widths: 18 42 20 20

   * - Run
     - Size
     - States
     - Time
   * - ``pipeline``
     - queue of 4 slots as in the RTL, one session entry, sequence numbers 1 and 2, boot numbers 1 and 2, reply delay 1 to 4 cycles
     - 182,106
     - 8 s

With the quiet time set to zero the sequencer model fails in 10 steps: a reply owed to an access from before the reset completes the first access after it, whose write has not yet run (``make -C verif/murphi planned`` keeps this as ``pipeline_no_quiet``). This is the reason for the 1024-cycle quiet time, and it is counterexample 5 below. With three sequence numbers the same run took 206 s, too close to the limit, and with three boot numbers it ran past 120 s, so both were cut to the size above.

Counterexamples
---------------

Each earlier rule set failed on a short trace, and the sequencer model failed without its quiet time. Rumur runs with two threads, so a rerun may print another trace of the same length. The table gives each trace and the directed test that the unit testbench (``make -C verif/unit/reg_endpoint``) and the top-level testbench replay against the final rule.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - No.
     - Trace (rule set)
     - Directed test and expected behaviour
   * - 1
     - Planned rule: host-chosen sessions, a new session number starts afresh. With the receipt checks off (``replay_planned_twice``), the host sends write W1 on session 1, which runs, and restarts before the response arrives. The new run opens, learns that session 1 is taken and picks session 2 for W2, which runs. A retransmitted copy of W1 on session 1 then arrives. The host's entry names another session, so the endpoint starts afresh and runs W1 a second time (15 steps). With the checks on, the trace of counterexample 2 comes first.
     - Host A opens (session s), W1 on s with sequence 1 runs. A opens again and gets s' != s, then W2 on s' runs. A copy of W1 on s then gets status 4, and the side-effect register counts W1 once.
   * - 2
     - Planned rule, and also with a session floor (a host-chosen session must be above the highest one opened). The host sends its open twice and picks session 1 from the first answer, then sends W1. It restarts, and the new run takes the answer to the second copy of the earlier run's open, which still names floor 0, so it picks session 1 as well. W1 arrives, runs, and its response is taken for W2 (11 steps).
     - Host B opens twice with nonces N1 and N2. The two responses echo N1 and N2 and carry two different sessions. A write on the first session gets status 4, and a write on the second runs.
   * - 3
     - Open nonce added, drawn once per program run. The new run's nonce is fresh, but W1 of the earlier run has not arrived yet, so the floor is still 0 and the new run picks session 1 again. W1 arrives first, opens session 1 and runs, and the new run is answered with W1's response (10 steps).
     - Host B sends a write on a session number one above its own, which the endpoint never handed to B. It gets status 4 and nothing reaches the bus.
   * - 4
     - Endpoint hands out sessions, nonce once per run. The host sends its open twice and gets sessions 1 and 2, and uses 2. The endpoint resets, the host gets status 3 and opens again with the same nonce, and takes the late answer to its first open, which names the old boot number and session 1 (13 steps).
     - As for 2: every open response echoes its own nonce, so a host drawing a fresh nonce per open can reject the late one.
   * - 5
     - Sequencer without quiet time after reset. A write waits on the bus, the endpoint resets, a new write is taken at once and issues its access, and the late reply of the old access completes it.
     - The reset case of the further directed tests below. The late reply arrives during the quiet time and is ignored.

The final rule set (endpoint-chosen sessions, a nonce per open) passes both configurations, and the sequencer with its quiet time passes its model.

Further directed tests
----------------------

The unit testbench also covers the cases below, each with its expected behaviour, and the top-level testbench should replay them through the MAC.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Expected behaviour
   * - Duplicate of an executed write
     - Same bytes as the first response, no bus access.
   * - Older sequence number
     - Status 2 naming the expected sequence number, no bus access.
   * - Wrong boot number
     - Status 3 with the endpoint's boot number in bytes 12 to 15, no bus access.
   * - Right session from another UDP port
     - Status 4, no bus access.
   * - Write in an open, wrong version, wrong length, opcode 7 after a write
     - Status 5, no bus access, not even for the write before the bad opcode.
   * - ``rq_good`` low, an 11-byte payload and a 129-byte payload
     - No response, no bus access.
   * - A 128-byte payload whose header names one operation
     - Status 5.
   * - Bus error in the second of three operations
     - Operation statuses 0, 1, 2, and the third operation never reaches the bus.
   * - Sequence numbers 0x7fffffff, 0xfffffffe, 0xffffffff, 0 on one session
     - All run. Then 0x80000000 is stale, expecting 1.
   * - Fifth host opens while four entries are in use
     - The least recently used host's next request gets status 4, the others run.
   * - Five requests back to back while the first waits 300 cycles on the bus
     - The first four are answered in arrival order, a queued duplicate gets the stored response, and the fifth is dropped without response.
   * - Bus reply while no access is open
     - Ignored, the next request reads the right data.
   * - A packet without operations, and one of 8 reads taking about 30 cycles each on the bus
     - Answered within 80 and 570 cycles of the last request byte.
   * - Endpoint reset while a write waits on the bus, a request in the first cycle after reset
     - The write runs once (the bus completes it). The request is queued, executed after the quiet time and, naming the old boot number, gets status 3. An open then gets session 1 with the new boot number, and a write on it runs.
