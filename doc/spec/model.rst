Bit-exact model and its system chain
====================================

The model is a C++17 library with one class per unit, each bit-exact against its RTL at the unit's own ports. ``akebia::SystemModel`` chains them from the ADC samples to the report records, in the order in which the units see their data, and ``akebia_stats`` uses that chain to measure how many cells are identified and how fast.

Classes
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Class
     - Header
     - Unit and level
   * - ``Scenario``, ``Generator``, ``Truth``
     - ``gen/scenario.h``, ``gen/generator.h``
     - ADC samples of up to 40 cells, and what was sent (scenario generator section)
   * - ``Channelizer``
     - ``src/channelizer.h``
     - Polyphase channelizer, bit-exact per frame
   * - ``DspUnit`` with ``ChannelPower``, ``Requantizer``, ``ToneDetector``
     - ``src/dsp_tone.h``
     - Channel power, requantizer and tone detector, bit-exact per sample
   * - ``Ring``
     - ``src/ring.h``
     - The SRAM ring as the controller presents it, at transaction level
   * - ``Scheduler``
     - ``src/scheduler.h``
     - Cell scheduler, bit-exact per job and record
   * - ``SchEngine``
     - ``src/sch_engine.h``
     - Sync-burst engine, bit-exact per result record
   * - ``packets::report_time`` and the packet formats
     - ``src/packets.h``
     - Report time rule, report and capture packets
   * - ``SystemModel``
     - ``src/system_model.h``
     - The chain below, at transaction level between the units

The ring
--------

``Ring`` holds 4096 time words of 256 channels. A ring word is written at ``{T[11:0], k}`` and keeps its time word, so a later write of ``T + 4096`` overwrites it. The 256 words of one time word form a unit from ``first`` to ``last``, and only a whole unit moves the positions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Positions
   * - Whole unit ``T`` with ``T`` equal to ``committed``
     - ``committed`` becomes ``T + 1``
   * - Whole unit after a gap, or the first unit after a reset or a new epoch
     - ``valid_from`` becomes ``T``, ``committed`` becomes ``T + 1``
   * - Unit cut short or with a dropped word
     - both become ``T + 1``

A word ``(k, T)`` is readable only if ``valid_from <= T < committed`` (modulo 2^40), its slot still holds ``T`` and it was written in the current epoch. ``fetch`` returns the requested words in order with a stale flag on each word that is not readable.

System chain
------------

``SystemModel(scenario, options)`` builds a generator for the scenario, and ``run(samples)`` pushes the next samples through the chain. ``run(iq, samples)`` does the same with samples from elsewhere, which a testbench can use to drive the chain with the ADC samples it plays.

1. Every ADC sample goes to ``Channelizer::push`` with its index (epoch 0).
2. Each frame goes whole to ``DspUnit::push_frame``, which sends the samples in the channelizer's output order.
3. Ring words go to ``Ring::write``. Tone events go to ``Scheduler::tone`` and channel power words to ``Scheduler::power``, in that order.
4. After the ring words of an odd frame, ``Scheduler::positions`` gets the ring's ``committed`` position, once per time word.
5. After every scheduler input, the earliest-deadline ready job (``Scheduler::ready_jobs``) goes to the lowest-numbered idle engine, as the scheduler's pass does, and ``Scheduler::dispatch`` checks it. The engine's fetch is read from the ring at that moment, and ``SchEngine::run`` makes its record, or a stale fetch gives status 2.
6. The result reaches ``Scheduler::result`` when the engine's time has passed: 26,800 ``clk_eng`` cycles in acquisition, 18,900 in tracking and 300 for a stale fetch (17,867, 12,600 and 200 ADC samples). Results due before a frame are delivered before it, oldest first.
7. Records are taken from the scheduler as soon as they are written, each with the ADC index at which it left.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Accessor
     - Contents
   * - ``reports()``
     - Every record with the ADC index at which it left the scheduler
   * - ``tones()``, ``jobs()``
     - Every tone event, and every job with its fetch, result and times
   * - ``counters()``
     - Samples, frames, ring words, tone events, power words, jobs by kind, results by status, stale fetches
   * - ``scheduler()``, ``ring()``, ``dsp()``, ``truth()``
     - The units themselves and the scenario's truth

What is not cycle-accurate
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit is exact in what it computes, but the time at which its output reaches the next unit is simplified. Every output of a channelizer frame is taken as available when the frame's newest ADC sample arrives, so the channelizer latency of 308 to 563 ``clk_dsp`` cycles, the crossing FIFOs and the SRAM write path add nothing. The positions advance every 5 us instead of at least every 10 us. A fetch is read whole when the engine accepts the job, which the 100-word guard of the scheduler's deadline covers, and the engine's time is the fixed figure above rather than its own cycle count. The report queue never fills, so no record is dropped. The chain runs in one epoch with no resets, no PPS and no packetizer, and the BCCH and C/I engines are not in it. A testbench that compares the RTL with this chain can therefore match jobs and records by content, but not by cycle.

Identification statistics
-------------------------

``akebia_stats make --kind static|faded --seed N`` writes a scenario of 40 unsynchronized cells, ``akebia_stats run SCENARIO -o RESULT`` runs it through the chain and scores every type-1 record against the truth, and ``akebia_stats summary RESULT...`` adds the results up. ``akebia_stats notch`` runs the tone detector alone on GMSK data through a static two-ray channel, and ``akebia_stats leakage`` prints the GMSK shares used for C/(N+I). A cell counts when its carrier is at least 9 dB above noise and interference in its own 200 kHz channel, and it is identified by a type-1 record with its channel and BSIC whose burst start lies within 3 bits of the truth for the record's frame number, which is as far as a tracking job can still follow it. The settings, the figures and their causes are kept in the run record of the identification statistics.

Unit tests from the specification
---------------------------------

The tests ``model/tests/test_spec_*.cpp`` take every expected value from the text and tables of the unit sections, never from running the class under test, and ``make -C model test`` runs them with the other model tests.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Test
     - What it checks
   * - ``test_spec_channelizer``
     - Prototype sum and branch sums, the restart example, the first frame after an index gap and an epoch change, the full-scale tone gain of 75,116 on six channels, the -75 dB rejection 400 kHz away, an impulse against the output formula, the FFT against the DFT and odd symmetry
   * - ``test_spec_power``
     - The logarithm and decibel scale, record levels, the averaging shift, requantizer rounding and clamp on every code, the AGC rule, channel order, hold and restart, ring word layout, power record schedule, and tone events on GMSK carriers (one per FCCH, frequency, level, end, run limits, the adjacent tone, noise)
   * - ``test_spec_scheduler``
     - Timing constants, the predicted SCH start, readiness and the deadline at their boundaries, earliest-deadline dispatch, the type-1 record, tracking 204 frames on, each release rule, takeover, the 8-bit consistency window, epoch changes, result accounting and orphans, type-2 and status records, the sweep divider, the report queue and the enable bits
   * - ``test_spec_sch_engine``
     - Grid constants, the fetch request on 200,000 starts against its formula and against the scheduler's window, and clean SCH bursts made with the GSM library decoded into BSIC, frame number, start, frequency, power and record words
   * - ``test_spec_ring``
     - Positions over whole units, readability and overwrite at ``T + 4096``, gaps from a lost, refused or cut unit, a new epoch and a reset
   * - ``test_spec_packets``
     - The report time rule and its examples, a 60 s gap between pulses, a new epoch, words 3 and 4, capture packet limits and layout, and the report packet header
