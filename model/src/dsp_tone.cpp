// Tone detector results and the power unit's framing
#include "dsp_tone.h"

namespace akebia {

uint16_t ToneDetector::level(int64_t sum_power, int code)
{
    if (sum_power == 0)
        return ChannelPower::kSilent;
    return ChannelPower::decibels(int64_t(27 + 2 * code) * 1024 - ChannelPower::log2q(uint64_t(sum_power)));
}

DspUnit::DspUnit()
{
    for (int position = 0; position < 256; ++position)
        order_[std::size_t(position)] = uint8_t(channel_at(position));
    reset();
}

void DspUnit::reset()
{
    restart();
    restarts_ = 0;
    requantizer_.set_override_enable(false);
    detector_.settings() = ToneSettings{};
}

void DspUnit::restart()
{
    power_.clear();
    requantizer_.clear();
    detector_.clear();
    framed_ = false;
    live_ = false;
    hold_ = 0;
    count_ = 0;
}

uint64_t DspUnit::tone_index(uint64_t frame)
{
    uint64_t end = frame - kEventDelay;
    return (end * 128 + 127 - uint64_t((kGroupDelayHalf + 1) >> 1)) & ((uint64_t(1) << 48) - 1);
}

void DspUnit::start_frame(uint64_t frame, int epoch)
{
    if (framed_ && (epoch != epoch_ || frame != ((last_frame_ + 1) & ((uint64_t(1) << 41) - 1)) || count_ != 256)) {
        restart();
        ++restarts_;
    }
    framed_ = true;
    last_frame_ = frame;
    epoch_ = epoch;
    if (hold_ < 8191)
        ++hold_;
    count_ = 0;
    shift_ = ChannelPower::shift_for(hold_);
    if (!live_ && hold_ > kHoldFrames && !(frame & 1))
        live_ = true;
}

[[gnu::always_inline]] inline void DspUnit::process(int channel, int32_t i, int32_t q, uint64_t frame, int epoch,
                                                    bool first, bool last, DspOutputs& out)
{
    bool even = !(frame & 1);
    uint64_t power = ChannelPower::instant(i, q);

    // Gain from the average before this sample
    uint64_t before = power_.average(channel);
    int code = requantizer_.select(channel, before, even, detector_.holding(channel));
    uint64_t average = power_.update(channel, power, shift_);

    int i8 = Requantizer::quantize(i, code);
    int q8 = Requantizer::quantize(q, code);
    ToneDetector::Result tone = detector_.step(channel, i8, q8, code);

    if (even)
        requantizer_.store(channel, i8, q8);

    if (!live_)
        return;

    if (out.keep_powers) {
        FullPower& full = out.powers.emplace_back();
        full.channel = channel;
        full.power = power;
        full.frame = frame;
        full.epoch = epoch;
    }

    if (!even && out.keep_words) {
        RingWord& word = out.words.emplace_back();
        word.channel = channel;
        word.time = frame >> 1;
        word.data = requantizer_.word(channel, i8, q8);
        word.epoch = epoch;
        word.first = first;
        word.last = last;
    }

    if ((frame & 15) == 0 && int((frame >> 4) & 255) == channel)
        out.records.push_back({channel, ChannelPower::record_level(average), frame, epoch});

    if (tone.event)
        out.events.push_back({channel, tone_index(frame), tone.frequency, tone.level, epoch});
}

void DspUnit::push(const ChannelSample& sample, DspOutputs& out)
{
    if (sample.first)
        start_frame(sample.frame, sample.epoch);
    if (!framed_)
        return;
    if (count_ < 511)
        ++count_;
    if (hold_ < 2)
        return;
    process(sample.channel, sample.i, sample.q, sample.frame, sample.epoch, sample.first, sample.last, out);
}

int DspUnit::channel_at(int position)
{
    int channel = 0;
    for (int b = 0; b < 8; ++b)
        channel |= ((position >> b) & 1) << (7 - b);
    return channel;
}

void DspUnit::push_frame(uint64_t frame, int epoch, const int32_t* i, const int32_t* q, DspOutputs& out)
{
    start_frame(frame, epoch);
    count_ = 256;
    if (hold_ < 2)
        return;
    for (int position = 0; position < 256; ++position) {
        int channel = order_[position];
        process(channel, i[channel], q[channel], frame, epoch, position == 0, position == 255, out);
    }
}

}  // namespace akebia
