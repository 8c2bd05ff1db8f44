// SRAM ring of ring words with the controller's committed and valid-from positions
#pragma once

#include <cstdint>
#include <vector>

#include "dsp_requantizer.h"

namespace akebia {

struct RingFetch {
    std::vector<uint64_t> words;   // 36 bits each, undefined where stale
    std::vector<bool> stale;
    bool any_stale = false;
};

class Ring {
public:
    static constexpr int kTimeWords = 4096;
    static constexpr int kChannels = 256;
    static constexpr uint64_t kTimeMask = (uint64_t(1) << 40) - 1;

    Ring();

    // Reset of the memory domain: nothing is readable until a whole time word is written again
    void reset();

    // One ring word as the power unit sends it. The 256 words of a time word form one unit,
    // from first to last, and only a whole unit moves the committed position.
    void write(const RingWord& word);

    // A word refused by the shell leaves a gap, as a word lost to a reset does
    void drop(const RingWord& word);

    bool readable(int channel, uint64_t time) const;
    RingFetch fetch(int channel, uint64_t time, int count) const;

    uint64_t committed() const { return committed_; }
    uint64_t valid_from() const { return valid_from_; }
    int epoch() const { return epoch_; }
    bool started() const { return started_; }
    uint64_t units() const { return units_; }
    uint64_t broken_units() const { return broken_; }

private:
    struct Slot {
        uint64_t time = ~uint64_t(0);
        uint64_t data = 0;
        int epoch = -1;
    };

    static std::size_t address(int channel, uint64_t time)
    {
        return (std::size_t(time & (kTimeWords - 1)) << 8) | std::size_t(channel & 255);
    }
    void close_unit();
    void restart(int epoch);

    std::vector<Slot> slots_;
    bool started_ = false;
    int epoch_ = 0;
    uint64_t committed_ = 0;
    uint64_t valid_from_ = 0;

    bool open_ = false;
    bool intact_ = false;
    uint64_t unit_time_ = 0;
    int unit_words_ = 0;
    uint64_t units_ = 0;
    uint64_t broken_ = 0;
};

}  // namespace akebia
