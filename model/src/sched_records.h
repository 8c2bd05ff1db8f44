// Report records of the scheduler (types 1, 2 and 6): packing and field access
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace akebia::sched {

using Record = std::vector<uint32_t>;

// Words 0 to 2 of every record; words 3 and 4 are left zero for the packetizer
Record record_header(int type, int length, int flags, int epoch, uint64_t index);

int record_type(const Record& record);
int record_epoch(const Record& record);
uint64_t record_index(const Record& record);

// Type 1, one successful SCH decode
struct CellRecord {
    bool acquisition = false;
    int epoch = 0;
    uint64_t timing = 0;       // 52 bits, 1/16 ADC sample, start of the first tail bit
    int context = 0;
    int channel = 0;
    int bsic = 0;
    uint32_t frame_number = 0;
    int frequency = 0;         // 16-bit pattern, Hz
    int power = 0;             // 16-bit pattern
    int snr = 0;               // 16-bit pattern

    Record pack() const;
    static CellRecord unpack(const Record& record);
};

// Type 2, power of one channel
struct PowerRecord {
    int epoch = 0;
    uint64_t frame = 0;
    int channel = 0;
    int power = 0;

    Record pack() const;
    static PowerRecord unpack(const Record& record);
};

// Type 6, status with a copy of the counters
struct StatusRecord {
    static constexpr int kEpochChange = 1;
    static constexpr int kRequest = 2;
    static constexpr int kCounters = 13;

    int epoch = 0;
    uint64_t index = 0;
    int reason = 0;
    int previous_epoch = 0;
    uint32_t counters[kCounters] = {};

    Record pack() const;
    static StatusRecord unpack(const Record& record);
};

std::string record_text(const Record& record);

}  // namespace akebia::sched
