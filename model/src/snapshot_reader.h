// Snapshot reader, interface of the bit-exact model (declared, not implemented)
#pragma once

#include <cstdint>
#include <vector>

#include "packets.h"
#include "slot_profiler.h"

namespace akebia {

struct SnapshotWindow {
    int channel_first = 0;
    int channel_last = 0;
    uint64_t time = 0;         // T0, 40 bits
    int length = 0;            // time words per channel
    int epoch = 0;
    uint16_t trigger = 0;

    int channels() const { return channel_last - channel_first + 1; }
    uint64_t words() const { return uint64_t(channels()) * uint64_t(length); }
};

// One sq_* request
struct SnapshotRequest {
    int channel = 0;
    uint64_t time = 0;
    int count = 0;             // 1 to 255, within one channel and one packet
};

class SnapshotReader {
public:
    enum Decision { kNone = 0, kAdmitted = 1, kBusy = 2, kTooLong = 3, kInvalid = 4, kAbandoned = 5 };
    enum Source { kRegister, kLevel };

    static constexpr int kReadable = 4095;         // committed - T at most
    static constexpr int kGuard = 100;
    static constexpr int kWordsPerTimeWord = 125;  // 25 Mwords/s against 200,000 time words/s
    static constexpr uint64_t kFarLimit = uint64_t(1) << 20;
    static constexpr int kPacketWords = 320;
    static constexpr int kHeaderWords = 4;
    static constexpr int kContinuousChannels = 125;
    static constexpr int kFifoWords = 1024;

    // The admission rule, with C_start = max(C_now, T0 + length)
    static bool admissible(int channels, int length, uint64_t time, uint64_t start_position)
    {
        const int64_t room = int64_t(time) + kReadable - kGuard - int64_t(start_position);
        return int64_t(channels - 1) * length <= int64_t(kWordsPerTimeWord) * room;
    }

    // Longest window of this many channels that is read as soon as it completes
    static int longest(int channels)
    {
        return (kWordsPerTimeWord * (kReadable - kGuard)) / (channels - 1 + kWordsPerTimeWord);
    }

    // rst_mem: window, buffers and trigger number forgotten
    void reset();

    void write_register(int address, uint32_t data);
    uint32_t read_register(int address) const;

    // A trigger decided against the committed position and epoch of that cycle. When a register
    // and a level trigger meet in one cycle, the caller passes the register one first.
    Decision trigger(Source source, uint64_t committed, int epoch, const LevelTrigger* level = nullptr);

    // A pos_mem_* update; an empty range is ignored, a new epoch abandons the window
    void positions(uint64_t committed, uint64_t valid_from, int epoch);

    // Next request, if the packet buffers have room for it
    bool request(SnapshotRequest& out);

    // Words returned on sr_*, in order
    void words(const std::vector<uint64_t>& data, const std::vector<bool>& stale);

    // Next capture unit on cap_*: four header words, then an even number of ring words
    bool pop_unit(std::vector<uint64_t>& unit);

    // Header of a packet, as packets::pack_capture_header lays it out
    static packets::CaptureHeader header(const SnapshotWindow& window, uint64_t first_word, int count, bool stale);

    const SnapshotWindow& window() const;
    int state() const;         // 0 idle, 1 waiting, 2 reading
};

}  // namespace akebia
