// FFT unit testbench: chan_fft against Channelizer::fft on values that hit
// rounding ties and twiddle saturation
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "Vchan_fft.h"
#include "channelizer.h"
#include "verilated.h"

namespace {

int bit_reverse(int n)
{
    int r = 0;
    for (int b = 0; b < 8; ++b)
        r |= ((n >> b) & 1) << (7 - b);
    return r;
}

int sign_extend18(uint32_t value)
{
    value &= 0x3ffff;
    return (value & 0x20000) ? int(value) - 0x40000 : int(value);
}

struct Frame {
    int re[256], im[256];
};

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    std::unique_ptr<Vchan_fft> top(new Vchan_fft);
    std::mt19937 rng(5);

    // random full range, then a few levels whose sums land on ties, then
    // full-scale corners whose rotation by a twiddle factor saturates
    std::vector<Frame> frames;
    const int levels[] = {0, 131071, -131071, 65535, -65535, 65536, -65536, 32768, -32768, 98304, -98304};
    for (int f = 0; f < 120; ++f) {
        Frame frame;
        for (int n = 0; n < 256; ++n) {
            if (f < 40) {
                std::uniform_int_distribution<int> any(-131071, 131071);
                frame.re[n] = any(rng);
                frame.im[n] = any(rng);
            } else if (f < 80) {
                std::uniform_int_distribution<int> pick(0, 10);
                frame.re[n] = levels[pick(rng)];
                frame.im[n] = levels[pick(rng)];
            } else {
                std::uniform_int_distribution<int> pick(1, 2);
                frame.re[n] = levels[pick(rng)];
                frame.im[n] = levels[pick(rng)];
            }
        }
        frames.push_back(frame);
    }

    auto clock = [&]() {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
    };

    top->rst = 1;
    top->ce = 0;
    for (int n = 0; n < 4; ++n)
        clock();
    top->rst = 0;

    // every frame is followed by the next, the last by two more to push it out
    long errors = 0, compared = 0, frame_out = -1;
    Frame got{};
    int gap = 0;
    for (size_t f = 0; f < frames.size() + 2; ++f) {
        for (int n = 0; n < 256; ++n) {
            const bool real = f < frames.size();
            top->ce = (gap++ % 7 == 3) ? 0 : 0x7ff;
            top->in_re = uint32_t(real ? frames[f].re[n] : 0) & 0x3ffff;
            top->in_im = uint32_t(real ? frames[f].im[n] : 0) & 0x3ffff;
            const bool tick = top->ce != 0;
            clock();
            if (!tick) {
                --n;
                continue;
            }
            if (!top->out_live)
                continue;
            const int position = top->out_position;
            if (position == 0)
                ++frame_out;
            if (frame_out < 0 || frame_out >= long(frames.size()))
                continue;
            got.re[bit_reverse(position)] = sign_extend18(top->out_re);
            got.im[bit_reverse(position)] = sign_extend18(top->out_im);
            if (position != 255)
                continue;
            Frame want;
            akebia::Channelizer::fft(frames[frame_out].re, frames[frame_out].im, want.re, want.im);
            for (int k = 0; k < 256; ++k)
                if (want.re[k] != got.re[k] || want.im[k] != got.im[k]) {
                    if (++errors <= 10)
                        std::printf("frame %ld channel %d: got %d,%d expected %d,%d\n", frame_out, k, got.re[k],
                                    got.im[k], want.re[k], want.im[k]);
                }
            ++compared;
        }
    }

    const bool pass = errors == 0 && compared == long(frames.size());
    std::printf("fft: %ld frames compared, %ld samples differ\n%s\n", compared, errors,
                pass ? "fft unit test passed" : "fft unit test FAILED");
    return pass ? 0 : 1;
}
