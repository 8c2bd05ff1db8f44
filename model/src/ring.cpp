// SRAM ring of ring words with the controller's committed and valid-from positions
#include "ring.h"

namespace akebia {

Ring::Ring() : slots_(std::size_t(kTimeWords) * kChannels) {}

void Ring::reset()
{
    started_ = false;
    open_ = false;
    committed_ = 0;
    valid_from_ = 0;
}

void Ring::restart(int epoch)
{
    started_ = true;
    epoch_ = epoch & 0xff;
    open_ = false;
    committed_ = 0;
    valid_from_ = 0;
}

void Ring::close_unit()
{
    open_ = false;
    ++units_;
    const uint64_t next = (unit_time_ + 1) & kTimeMask;
    if (intact_ && unit_words_ == kChannels) {
        if (units_ == 1 || unit_time_ != committed_)
            valid_from_ = unit_time_;
        committed_ = next;
        return;
    }

    // A cut or short unit leaves a gap, so nothing before the next unit is readable
    ++broken_;
    valid_from_ = next;
    committed_ = next;
}

void Ring::write(const RingWord& word)
{
    if (!started_ || (word.epoch & 0xff) != epoch_) {
        restart(word.epoch);
        units_ = 0;
    }
    const uint64_t time = word.time & kTimeMask;

    if (word.first || !open_) {
        if (open_)
            close_unit();
        open_ = true;
        intact_ = word.first;
        unit_time_ = time;
        unit_words_ = 0;
    }
    if (time != unit_time_)
        intact_ = false;

    Slot& slot = slots_[address(word.channel, time)];
    slot.time = time;
    slot.data = word.data & ((uint64_t(1) << 36) - 1);
    slot.epoch = epoch_;
    ++unit_words_;

    if (word.last)
        close_unit();
}

void Ring::drop(const RingWord& word)
{
    if (!started_ || (word.epoch & 0xff) != epoch_) {
        restart(word.epoch);
        units_ = 0;
    }
    if (word.first || !open_) {
        if (open_)
            close_unit();
        open_ = true;
        unit_time_ = word.time & kTimeMask;
        unit_words_ = 0;
    }
    intact_ = false;
    if (word.last)
        close_unit();
}

bool Ring::readable(int channel, uint64_t time) const
{
    if (!started_)
        return false;
    time &= kTimeMask;
    const uint64_t span = (committed_ - valid_from_) & kTimeMask;
    if (((time - valid_from_) & kTimeMask) >= span)
        return false;
    const Slot& slot = slots_[address(channel, time)];
    return slot.time == time && slot.epoch == epoch_;
}

RingFetch Ring::fetch(int channel, uint64_t time, int count) const
{
    RingFetch result;
    result.words.resize(std::size_t(count > 0 ? count : 0));
    result.stale.resize(result.words.size());
    for (int n = 0; n < count; ++n) {
        const uint64_t t = (time + uint64_t(n)) & kTimeMask;
        if (readable(channel, t)) {
            result.words[std::size_t(n)] = slots_[address(channel, t)].data;
        } else {
            result.stale[std::size_t(n)] = true;
            result.any_stale = true;
        }
    }
    return result;
}

}  // namespace akebia
