// Channelizer model checks: FFT against a double DFT, channel response, speed
#include <ctime>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

#include "channelizer.h"

using akebia::Channelizer;
using akebia::ChannelizerFrame;

namespace {

const double pi = 3.14159265358979323846;
int failures = 0;

void expect(bool ok, const char *what)
{
    std::printf("%s %s\n", ok ? "pass" : "FAIL", what);
    if (!ok)
        ++failures;
}

// Fixed-point FFT against DFT / 256 on random full-scale data.
void check_fft()
{
    std::mt19937 rng(7);
    std::uniform_int_distribution<int> value(-131071, 131071);
    double worst = 0;
    for (int trial = 0; trial < 50; ++trial) {
        int re[256], im[256], out_re[256], out_im[256];
        for (int n = 0; n < 256; ++n) {
            re[n] = value(rng) / 2;
            im[n] = value(rng) / 2;
        }
        Channelizer::fft(re, im, out_re, out_im);
        for (int k = 0; k < 256; ++k) {
            std::complex<double> sum = 0;
            for (int n = 0; n < 256; ++n)
                sum += std::complex<double>(re[n], im[n]) * std::polar(1.0, -2 * pi * k * n / 256);
            sum /= 256.0;
            worst = std::max(worst, std::abs(sum - std::complex<double>(out_re[k], out_im[k])));
        }
    }
    std::printf("fft error against DFT/256: %.2f LSB worst\n", worst);
    expect(worst < 4.0, "fft matches DFT/256 within 4 LSB");
}

// Complex tone at offset hz from the centre of channel 5, 40 frames.
std::vector<double> tone_response(double hz, double amplitude, int channel_count)
{
    Channelizer chan;
    const double step = 2 * pi * (5 * 200e3 + hz) / 51.2e6;
    std::vector<double> peak(channel_count, 0.0);
    ChannelizerFrame frame;
    for (uint64_t n = 0; n < 128 * 40; ++n) {
        const int i = int(std::lround(amplitude * std::cos(step * n)));
        const int q = int(std::lround(amplitude * std::sin(step * n)));
        chan.push(i, q, n, 1);
        while (chan.pop(frame))
            for (int k = 0; k < channel_count; ++k)
                peak[k] = std::max(peak[k], std::hypot(frame.i[k], frame.q[k]));
    }
    return peak;
}

// A tone at a channel centre, phase zero at index 0, must come out real and
// positive in every frame, odd and even, for the phase reference to hold.
void check_phase()
{
    for (int channel : {5, 6, 251}) {
        Channelizer chan;
        const double step = 2 * pi * channel / 256.0;
        ChannelizerFrame frame;
        double worst = 0;
        int frames = 0;
        for (uint64_t n = 1000 * 128; n < 1040 * 128; ++n) {
            chan.push(int(std::lround(2047 * std::cos(step * n))), int(std::lround(2047 * std::sin(step * n))), n, 2);
            while (chan.pop(frame)) {
                worst = std::max(worst, std::abs(std::arg(std::complex<double>(frame.i[channel], frame.q[channel]))));
                ++frames;
            }
        }
        std::printf("channel %d centre tone: largest phase %.4f rad over %d frames\n", channel, worst, frames);
        expect(frames > 0 && worst < 0.001, "channel output phase referred to the absolute index");
    }
}

void check_response()
{
    const double amplitude = 2047;
    const double centre = tone_response(0, amplitude, 8)[5];
    double gain = 0;
    for (int n = 0; n < 2048; ++n)
        gain += Channelizer::coefficient(n);
    gain /= 1 << 19;
    std::printf("full-scale tone at a channel centre: %.1f, expected %.1f\n", centre, amplitude * gain);
    expect(std::fabs(centre - amplitude * gain) < 3, "centre gain matches coefficient sum / 2^19");

    double low = 1e9, high = 0;
    for (double hz = -90e3; hz <= 90e3; hz += 10e3) {
        const double level = tone_response(hz, amplitude, 8)[5];
        low = std::min(low, level);
        high = std::max(high, level);
    }
    const double flatness = 20 * std::log10(high / low);
    std::printf("passband flatness over +-90 kHz through the model: %.3f dB\n", flatness);
    expect(flatness < 0.5, "passband flat to 0.5 dB");

    // A tone 300 kHz or more from channel 5 lands in channel 5 at 400 ksps
    // only through the prototype's stopband.
    double worst = -200;
    for (double hz : {300e3, 310e3, 350e3, 400e3, 500e3, 700e3, 1e6, 3e6, -300e3, -400e3, -1e6}) {
        const double level = tone_response(hz, amplitude, 8)[5];
        worst = std::max(worst, 20 * std::log10(std::max(level, 0.5) / centre));
    }
    std::printf("worst level in channel 5 from tones beyond 300 kHz: %.1f dB\n", worst);
    expect(worst < -60, "aliases at least 60 dB down");
}

void check_speed()
{
    Channelizer chan;
    std::mt19937 rng(3);
    std::uniform_int_distribution<int> value(-2048, 2047);
    std::vector<int> samples(1 << 16);
    for (int &x : samples)
        x = value(rng);

    // processor time of this process, so that other jobs on the machine do not count
    ChannelizerFrame frame;
    const uint64_t count = 20000000;
    long frames = 0;
    const std::clock_t start = std::clock();
    for (uint64_t n = 0; n < count; ++n) {
        chan.push(samples[n & 0xffff], samples[(n + 77) & 0xffff], n, 0);
        while (chan.pop(frame))
            ++frames;
    }
    const double seconds = double(std::clock() - start) / CLOCKS_PER_SEC;
    std::printf("model speed: %.1f Msps (%ld frames)\n", count / seconds / 1e6, frames);
    expect(count / seconds > 5e6, "model runs at least 5 Msps");
}

}  // namespace

int main()
{
    check_fft();
    check_phase();
    check_response();
    check_speed();
    std::printf("%s\n", failures ? "channelizer model checks FAILED" : "channelizer model checks passed");
    return failures ? 1 : 0;
}
