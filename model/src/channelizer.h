// Bit-exact model of the polyphase channelizer
#pragma once

#include <array>
#include <cstdint>
#include <deque>

namespace akebia {

struct ChannelizerFrame {
    uint64_t frame = 0;   // newest input sample is 128 * frame + 127
    unsigned epoch = 0;
    std::array<int, 256> i{};   // indexed by channel k
    std::array<int, 256> q{};
};

class Channelizer {
public:
    static constexpr int channels = 256;
    static constexpr int hop = 128;
    static constexpr int taps = 2048;
    static constexpr double group_delay = 1023.5;   // ADC samples before 128 m + 127

    Channelizer();

    // Same as the synchronous reset: history and unread frames are dropped.
    void reset();

    // One ADC sample. A frame is completed when its newest sample arrives.
    void push(int i, int q, uint64_t index, unsigned epoch);

    bool pop(ChannelizerFrame &frame);
    std::size_t ready() const { return frames_.size(); }

    // Prototype coefficient n of 2048, as stored in the RTL.
    static int coefficient(int n);

    // Fixed-point FFT stage by stage, exposed for the unit tests. Input in
    // natural order, output indexed by channel before the (-1)^(k m) sign.
    static void fft(const int *in_re, const int *in_im, int *out_re, int *out_im);

private:
    void emit(uint64_t frame, unsigned epoch);

    std::array<int16_t, taps> hist_i_{};
    std::array<int16_t, taps> hist_q_{};
    bool have_last_ = false;
    uint64_t last_index_ = 0;
    unsigned last_epoch_ = 0;
    bool aligned_ = false;
    int run_blocks_ = 0;
    std::deque<ChannelizerFrame> frames_;
};

}  // namespace akebia
