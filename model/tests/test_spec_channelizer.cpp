// Channelizer model against the channelizer section of the specification
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <vector>

#include "channelizer.h"
#include "prng.h"

using akebia::Channelizer;
using akebia::ChannelizerFrame;

namespace {

int failures = 0;

void check(bool condition, const char* what, double got = 0.0, double want = 0.0)
{
    if (!condition) {
        ++failures;
        std::printf("FAIL %s (got %.6g, want %.6g)\n", what, got, want);
    }
}

constexpr double kPi = 3.14159265358979323846;

// Prototype symmetry, sum and largest branch sum (Channelizer, Output and Fixed-point arithmetic)
void prototype()
{
    long long sum = 0;
    bool symmetric = true;
    for (int n = 0; n < 2048; ++n) {
        sum += Channelizer::coefficient(n);
        symmetric = symmetric && Channelizer::coefficient(n) == Channelizer::coefficient(2047 - n);
    }
    check(symmetric, "prototype symmetric");
    check(sum == 19239026, "sum of the prototype", double(sum), 19239026);

    long long widest = 0;
    for (int p = 0; p < 256; ++p) {
        long long branch = 0;
        for (int t = 0; t < 8; ++t)
            branch += std::llabs(Channelizer::coefficient(p + 256 * t));
        widest = std::max(widest, branch);
    }
    check(widest == 131062, "largest absolute branch sum", double(widest), 131062);
}

// Pushes samples x(n) for n in [first, last] and returns every frame emitted
template <typename Source>
std::vector<ChannelizerFrame> feed(Channelizer& bank, uint64_t first, uint64_t last, unsigned epoch, Source source)
{
    std::vector<ChannelizerFrame> frames;
    ChannelizerFrame frame;
    for (uint64_t n = first; n <= last; ++n) {
        int i = 0, q = 0;
        source(n, i, q);
        bank.push(i, q, n, epoch);
        while (bank.pop(frame))
            frames.push_back(frame);
    }
    return frames;
}

// A run from 1,000,003 emits frame 7828 first, when 1,002,111 arrives (Channelizer, Restart)
void restart_example()
{
    Channelizer bank;
    auto zero = [](uint64_t, int& i, int& q) { i = q = 0; };
    auto early = feed(bank, 1000003, 1002110, 0, zero);
    check(early.empty(), "no frame before index 1,002,111", double(early.size()), 0);
    auto frames = feed(bank, 1002111, 1002111, 0, zero);
    check(frames.size() == 1, "one frame at index 1,002,111", double(frames.size()), 1);
    if (!frames.empty())
        check(frames[0].frame == 7828, "first frame number", double(frames[0].frame), 7828);

    // An index gap restarts the history, so the next frame waits for 16 new blocks
    frames = feed(bank, 1002112 + 50, 1002112 + 50 + 2200, 0, zero);
    const uint64_t aligned = (1002162 + 127) / 128 * 128;
    check(frames.size() == 1 && frames[0].frame == aligned / 128 + 15, "first frame after an index gap",
          frames.empty() ? -1.0 : double(frames[0].frame), double(aligned / 128 + 15));

    // So does an epoch change without a gap
    const uint64_t next = 1002112 + 50 + 2201;
    frames = feed(bank, next, next + 128 * 17, 3, zero);
    const uint64_t start = (next + 127) / 128;
    check(!frames.empty() && frames[0].frame == start + 15 && frames[0].epoch == 3, "first frame after an epoch change",
          frames.empty() ? -1.0 : double(frames[0].frame), double(start + 15));
}

// A full-scale tone at a channel centre gives 75,116 with no phase step (Channelizer, Output and Prototype filter)
void tone_gain()
{
    const int channels[] = {0, 37, 127, 128, 200, 255};
    for (int k : channels) {
        Channelizer bank;
        auto tone = [k](uint64_t n, int& i, int& q) {
            const double phase = 2.0 * kPi * double((k * n) % 256) / 256.0;
            i = int(std::lround(2047.0 * std::cos(phase)));
            q = int(std::lround(2047.0 * std::sin(phase)));
        };
        auto frames = feed(bank, 0, 128 * 40 - 1, 0, tone);
        check(frames.size() == 25, "frames from 40 blocks", double(frames.size()), 25);
        double worst = 0.0, leak = 0.0;
        for (const auto& frame : frames) {
            worst = std::max(worst, std::hypot(frame.i[k] - 75116.0, double(frame.q[k])));
            for (int other : {k + 2, k - 2, k + 60})
                leak = std::max(leak, std::hypot(double(frame.i[(other + 256) % 256]), double(frame.q[(other + 256) % 256])));
        }
        char text[96];
        std::snprintf(text, sizeof text, "tone at channel %d reads 75,116 + 0j within 20", k);
        check(worst <= 20.0, text, worst, 20.0);
        // -75 dB from 75,116 is 13.4
        std::snprintf(text, sizeof text, "tone at channel %d seen 400 kHz away at most -75 dB", k);
        check(leak <= 13.4, text, leak, 13.4);
    }
}

// One impulse against X[k, m] = 2^-19 h[j] x exp(-2 pi i k n / 256), j = n - 128 m + 1920 (Channelizer, Output)
void impulse()
{
    const uint64_t base = 4096 * 3;
    const uint64_t at = base + 2048 + 700;
    Channelizer bank;
    auto pulse = [at](uint64_t n, int& i, int& q) {
        i = n == at ? 2047 : 0;
        q = n == at ? -1100 : 0;
    };
    auto frames = feed(bank, base, at + 2200, 0, pulse);
    double worst = 0.0;
    int seen = 0;
    for (const auto& frame : frames) {
        const int64_t j = int64_t(at) - (128 * int64_t(frame.frame) - 1920);
        if (j < 0 || j > 2047)
            continue;
        ++seen;
        const double h = Channelizer::coefficient(int(j)) / 524288.0;
        for (int k = 0; k < 256; ++k) {
            const std::complex<double> want = h * std::complex<double>(2047, -1100) *
                                              std::polar(1.0, -2.0 * kPi * double((uint64_t(k) * at) % 256) / 256.0);
            worst = std::max(worst, std::abs(std::complex<double>(frame.i[k], frame.q[k]) - want));
        }
    }
    check(seen == 16, "an impulse reaches 16 frames", seen, 16);
    check(worst <= 3.0, "impulse response against the output formula", worst, 3.0);
}

// FFT against the DFT scaled by 2^-8, and odd symmetry (Channelizer, Fixed-point arithmetic)
void fft()
{
    akebia::Random random(7, 1);
    double worst = 0.0;
    bool odd = true;
    for (int trial = 0; trial < 40; ++trial) {
        int re[256], im[256], out_re[256], out_im[256], neg_re[256], neg_im[256], minus_re[256], minus_im[256];
        for (int n = 0; n < 256; ++n) {
            re[n] = int(random.next() % 262143) - 131071;
            im[n] = int(random.next() % 262143) - 131071;
            if (trial < 20) {
                re[n] /= 4;
                im[n] /= 4;
            }
            neg_re[n] = -re[n];
            neg_im[n] = -im[n];
        }
        Channelizer::fft(re, im, out_re, out_im);
        Channelizer::fft(neg_re, neg_im, minus_re, minus_im);
        for (int k = 0; k < 256; ++k) {
            odd = odd && minus_re[k] == -out_re[k] && minus_im[k] == -out_im[k];
            if (trial >= 20)
                continue;
            std::complex<double> sum = 0.0;
            for (int n = 0; n < 256; ++n)
                sum += std::complex<double>(re[n], im[n]) * std::polar(1.0, -2.0 * kPi * double((k * n) % 256) / 256.0);
            worst = std::max(worst, std::abs(sum / 256.0 - std::complex<double>(out_re[k], out_im[k])));
        }
    }
    check(worst <= 4.0, "FFT against the DFT / 256", worst, 4.0);
    check(odd, "negated FFT input negates the output exactly");

    // Negated ADC input negates every channel sample
    Channelizer a, b;
    akebia::Random noise(3, 2);
    std::vector<int> samples(2 * 128 * 24);
    for (auto& s : samples)
        s = int(noise.next() % 4095) - 2047;
    auto plus = feed(a, 0, 128 * 24 - 1, 0, [&](uint64_t n, int& i, int& q) {
        i = samples[2 * n];
        q = samples[2 * n + 1];
    });
    auto minus = feed(b, 0, 128 * 24 - 1, 0, [&](uint64_t n, int& i, int& q) {
        i = -samples[2 * n];
        q = -samples[2 * n + 1];
    });
    bool same = plus.size() == minus.size() && !plus.empty();
    for (std::size_t f = 0; same && f < plus.size(); ++f)
        for (int k = 0; k < 256; ++k)
            same = same && plus[f].i[k] == -minus[f].i[k] && plus[f].q[k] == -minus[f].q[k];
    check(same, "negated ADC input negates every channel sample");
}

}  // namespace

int main()
{
    prototype();
    restart_example();
    tone_gain();
    impulse();
    fft();
    std::printf("test_spec_channelizer: %d failure(s)\n", failures);
    return failures ? 1 : 0;
}
