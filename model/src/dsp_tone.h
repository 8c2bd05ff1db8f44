// Time-shared FCCH tone detector and the DspUnit wrapper of the power unit
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "dsp_power.h"
#include "dsp_requantizer.h"

namespace akebia {

struct ToneEvent {
    int channel = 0;
    uint64_t index = 0;     // 48 bits
    int frequency = 0;      // Hz from +1625/24 kHz
    uint16_t level = 0;     // 1/256 dB below full scale
    int epoch = 0;
};

struct ToneSettings {
    int magnitude = 232;    // projected |R| / P threshold, /256
    int phase = 64;         // tan of the phase window half-width, /256
    int min_run = 144;      // below 128 acts as 128
    int max_run = 320;
};

class ToneDetector {
public:
    static constexpr int kChannels = 256;
    static constexpr int kSumLength = 128;
    static constexpr int kRunLimit = 511;
    static constexpr int kOffsetHz = 105;   // atan2(56, 31) - 2 pi 67.708 / 400 rad in Hz
    static constexpr int kReportSamples = 12;

    // atan(2^-k) in Hz of lag-1 phase at 400 ksps
    static constexpr int kAngleHz[13] = {0, 29517, 15596, 7917, 3974, 1989, 995, 497, 249, 124, 62, 31, 16};

    struct Result {
        bool event = false;
        int frequency = 0;
        uint16_t level = 0;
    };

    // One requantized sample of a channel, with the gain code it was taken with
    [[gnu::always_inline]] inline Result step(int channel, int i, int q, int code)
    {
        State& s = state_[channel];
        Result result;

        // Two-tap filter with its zero at the adjacent cell's tone, then lag-1 products. The state
        // keeps x[n-1] (31 + 56j) and y[n-1] (31 + 56j) / 64 ready for the next sample.
        int32_t filtered_i = 64 * i + s.rotated_i;
        int32_t filtered_q = 64 * q + s.rotated_q;
        int32_t lag_i = (filtered_i * s.delayed_i + filtered_q * s.delayed_q) >> 8;
        int32_t lag_q = (filtered_q * s.delayed_i - filtered_i * s.delayed_q) >> 8;
        int32_t power = (filtered_i * filtered_i + filtered_q * filtered_q) >> 8;
        s.rotated_i = 31 * i - 56 * q;
        s.rotated_q = 56 * i + 31 * q;
        s.delayed_i = (31 * filtered_i - 56 * filtered_q) >> 6;
        s.delayed_q = (56 * filtered_i + 31 * filtered_q) >> 6;

        s.correlation_i += (lag_i - s.correlation_i) >> 5;
        s.correlation_q += (lag_q - s.correlation_q) >> 5;
        s.power += (power - s.power) >> 5;

        int32_t projected = s.correlation_i >> 5;
        int32_t across = (s.correlation_q < 0 ? -s.correlation_q : s.correlation_q) >> 5;
        int32_t reference = s.power >> 5;
        bool pass = (projected > 0) & ((projected << 8) >= settings_.magnitude * reference) &
                    ((across << 8) <= settings_.phase * projected);

        if (s.reporting) {
            // one CORDIC step per sample of the channel after the tone's end
            int shift = s.run;
            int32_t x = s.sum_i, y = s.sum_q;
            if (y >= 0) {
                s.sum_i = x + (y >> shift);
                s.sum_q = y - (x >> shift);
                s.angle += kAngleHz[shift];
            } else {
                s.sum_i = x - (y >> shift);
                s.sum_q = y + (x >> shift);
                s.angle -= kAngleHz[shift];
            }
            if (shift == kReportSamples) {
                int frequency = s.angle + kOffsetHz;
                result.event = true;
                result.frequency = frequency > 32767 ? 32767 : frequency < -32768 ? -32768 : frequency;
                result.level = level(s.sum_power, code);
                s.reporting = false;
                s.run = 0;
                s.sum_i = s.sum_q = s.sum_power = s.angle = 0;
            } else {
                s.run = shift + 1;
            }
        } else if (pass) {
            if (s.run < kSumLength) {
                s.sum_i += lag_i;
                s.sum_q += lag_q;
                s.sum_power += power;
            }
            if (s.run < kRunLimit)
                ++s.run;
        } else if (s.run) {
            int min_run = settings_.min_run < kSumLength ? kSumLength : settings_.min_run;
            if (s.run >= min_run && s.run <= settings_.max_run) {
                s.reporting = true;
                s.run = 1;
                s.sum_i >>= 6;
                s.sum_q >>= 6;
            } else {
                s.run = 0;
                s.sum_i = s.sum_q = s.sum_power = 0;
            }
        }
        return result;
    }

    // A run in progress or a report being worked out holds the channel's gain
    bool holding(int channel) const
    {
        int run = state_[channel].run;
        return run != 0 && run != kRunLimit;
    }

    static uint16_t level(int64_t sum_power, int code);

    void clear() { state_.fill(State{}); }
    ToneSettings& settings() { return settings_; }
    const ToneSettings& settings() const { return settings_; }

private:
    struct State {
        int32_t rotated_i = 0, rotated_q = 0, delayed_i = 0, delayed_q = 0;
        int32_t correlation_i = 0, correlation_q = 0, power = 0;
        int32_t sum_i = 0, sum_q = 0, sum_power = 0;
        int32_t angle = 0;
        int run = 0;
        bool reporting = false;
    };
    std::array<State, kChannels> state_{};
    ToneSettings settings_;
};

struct DspOutputs {
    std::vector<RingWord> words;
    std::vector<ToneEvent> events;
    std::vector<PowerRecord> records;
    std::vector<FullPower> powers;
    bool keep_powers = true;
    bool keep_words = true;

    void clear()
    {
        words.clear();
        events.clear();
        records.clear();
        powers.clear();
    }
};

// Framing, restart and hold around the three classes, sample by sample as the RTL sees them
class DspUnit {
public:
    static constexpr int kHoldFrames = 16;
    static constexpr int kGroupDelayHalf = 2047;    // channelizer group delay in half ADC samples
    static constexpr int kEndLag = 27;              // channel samples from the FCCH's end to the drop
    static constexpr int kEventDelay = 1 + kEndLag + ToneDetector::kReportSamples;

    DspUnit();

    void reset();
    void push(const ChannelSample& sample, DspOutputs& out);

    // A whole frame indexed by channel, sent in the channelizer's bit-reversed order
    void push_frame(uint64_t frame, int epoch, const int32_t* i, const int32_t* q, DspOutputs& out);

    // Channel at a position of the channelizer's output order
    static int channel_at(int position);

    static uint64_t tone_index(uint64_t frame);

    ChannelPower& power() { return power_; }
    Requantizer& requantizer() { return requantizer_; }
    ToneDetector& detector() { return detector_; }
    bool live() const { return live_; }
    uint32_t restarts() const { return restarts_; }

private:
    void restart();
    void start_frame(uint64_t frame, int epoch);
    void process(int channel, int32_t i, int32_t q, uint64_t frame, int epoch, bool first, bool last,
                 DspOutputs& out);

    std::array<uint8_t, 256> order_{};
    ChannelPower power_;
    Requantizer requantizer_;
    ToneDetector detector_;

    bool framed_ = false;
    bool live_ = false;
    uint64_t last_frame_ = 0;
    int epoch_ = 0;
    int hold_ = 0;
    int count_ = 0;
    int shift_ = 0;
    uint32_t restarts_ = 0;
};

}  // namespace akebia
