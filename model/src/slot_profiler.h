// Slot-power profiler, interface of the bit-exact model (declared, not implemented)
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "dsp_power.h"
#include "scheduler.h"

namespace akebia {

// A level-trigger firing as it reaches the snapshot reader
struct LevelTrigger {
    uint64_t time = 0;         // time word of the bin's last sample, 40 bits
    int epoch = 0;
};

class SlotProfiler {
public:
    static constexpr int kChannels = 256;

    // Periods in 1/26 ADC sample, where a TDMA frame is 26 x 3,072,000 / 13
    static constexpr uint32_t kFrame = 6144000;
    static constexpr uint32_t kSlot = kFrame / 8;
    static constexpr uint32_t kQuarter = kFrame / 32;
    static constexpr uint32_t kSample = 26 * 128;
    static constexpr int32_t kFrameOffset = -23309;    // 26 (127 - 1023.5)
    static constexpr uint32_t kCycleFrames = 24000;    // q(m) repeats after this many frames

    static constexpr int kSlotBins = 8;
    static constexpr int kQuarterBins = 32;
    static constexpr int kSlotMinimum = 230;
    static constexpr int kQuarterMinimum = 57;

    static constexpr uint8_t kCodeLimit = 254;
    static constexpr uint8_t kNoValue = 255;

    static constexpr int kRecordType = 5;
    static constexpr int kChannelsPerRecord = 8;
    static constexpr int kRecordHead = 7;
    static constexpr int kRecordWords = kRecordHead + kChannelsPerRecord * kQuarterBins / 4;
    static constexpr int kRecordsPerWindow = kChannels / kChannelsPerRecord;

    static constexpr int kAgeLimit = 768;              // windows without an update
    static constexpr int kUpdateCycles = 50;

    enum Mode { kFree = 0, kScheduler = 1, kHostSlots = 2, kHostFree = 3 };

    // Frame phase q(m) and the reference of a TS0 start in 1/16 ADC sample
    static uint32_t frame_phase(uint64_t frame);
    static uint32_t reference(uint64_t start_q4);

    // Code of a closed bin, or kNoValue when it is incomplete
    static uint8_t code(uint64_t sum, int count, bool slot_bin);

    // rst_dsp: accumulators and masks cleared, pending phases kept
    void reset();

    // One pw_* sample, in stream order
    void push(const FullPower& sample);

    // One ph_* update as the profiler takes it; false if it was discarded
    bool phase(const PhaseUpdate& update);

    // Host write through PHASE_CHANNEL, PHASE_HIGH and PHASE_LOW (mode 0, 1 or 2 as written)
    void host_phase(int channel, int mode, uint64_t start_q4);

    // Records in the order the emitter offers them, given the room left in the record FIFO
    void fifo_room(int words);
    bool pop_record(std::vector<uint32_t>& record);

    bool pop_trigger(LevelTrigger& trigger);

    int mode(int channel, bool pending = false) const;
    uint32_t active_reference(int channel) const;

    uint32_t read_register(int address) const;
    void write_register(int address, uint32_t data);
};

}  // namespace akebia
