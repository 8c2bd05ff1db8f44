// Power unit model against the specification's section on channel power, requantizer and tone detector
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <vector>

#include "dsp_power.h"
#include "dsp_requantizer.h"
#include "dsp_tone.h"
#include "gmsk.h"
#include "prng.h"

using namespace akebia;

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

// L(v) = 1024 E + f + C[f >> 5] with C[j] = round(1024 (log2(1 + (j + 0.5)/32) - (j + 0.5)/32)) (Channel power)
int spec_log(uint64_t v)
{
    int exponent = 63 - __builtin_clzll(v);
    uint64_t mantissa = exponent >= 10 ? v >> (exponent - 10) : v << (10 - exponent);
    int f = int(mantissa & 1023);
    const int j = f >> 5;
    const double x = (j + 0.5) / 32.0;
    const int correction = int(std::lround(1024.0 * (std::log2(1.0 + x) - x)));
    return 1024 * exponent + f + correction;
}

int64_t spec_decibels(int64_t t)
{
    return t > 0 ? (t >> 1) + (t >> 2) + (t >> 9) + (t >> 11) : 0;
}

void logarithm()
{
    bool same = true, close = true;
    uint64_t bad = 0;
    for (uint64_t v = 1; v < (1u << 16); ++v) {
        if (ChannelPower::log2q(v) != spec_log(v) && same) {
            same = false;
            bad = v;
        }
        // within 7/1024 octave of 1024 log2(v) where no mantissa bit is lost
        if (v < 2048 && std::fabs(spec_log(v) - 1024.0 * std::log2(double(v))) > 7.0)
            close = false;
    }
    Random random(11, 3);
    for (int n = 0; n < 200000 && same; ++n) {
        const uint64_t v = (random.next() >> (random.next() % 60)) | 1;
        if (ChannelPower::log2q(v) != spec_log(v)) {
            same = false;
            bad = v;
        }
    }
    check(same, "log2q follows L(v)", double(bad), 0);
    check(close, "L(v) within 7/1024 octave below 2^11");

    bool scale = true;
    for (int64_t t = -5; t < 70000; t += 7)
        scale = scale && ChannelPower::decibels(t) == spec_decibels(t);
    check(scale, "decibel scale (t>>1)+(t>>2)+(t>>9)+(t>>11), zero for t <= 0");
}

// Record level 46 x 1024 - L(Y), 65535 for silence, about 15,360 at -60 dBFS (Channel power)
void record_level()
{
    check(ChannelPower::record_level(0) == 65535, "silent channel reads 65535", ChannelPower::record_level(0), 65535);
    const uint64_t full = uint64_t(1) << 46;
    check(ChannelPower::record_level(full) == 0, "full scale reads 0", ChannelPower::record_level(full), 0);
    const uint64_t sixty = uint64_t(std::llround(std::ldexp(1e-6, 46)));
    const int level = ChannelPower::record_level(sixty);
    check(std::abs(level - 15360) <= 8, "-60 dBFS reads about 15,360", level, 15360);
    check(level == spec_decibels(46 * 1024 - spec_log(sixty)), "record level formula", level,
          double(spec_decibels(46 * 1024 - spec_log(sixty))));
}

// Y <- Y + ((P 2^12 - Y) >> s), s = floor(log2(h - 1)) from 0, and 12 from frame 4097 on (Channel power)
void average()
{
    const int hold[] = {1, 2, 3, 4, 5, 9, 17, 1025, 4096, 4097, 8000};
    const int shift[] = {0, 0, 1, 1, 2, 3, 4, 10, 11, 12, 12};
    for (int n = 0; n < 11; ++n) {
        char text[64];
        std::snprintf(text, sizeof text, "average shift at hold count %d", hold[n]);
        check(ChannelPower::shift_for(hold[n]) == shift[n], text, ChannelPower::shift_for(hold[n]), shift[n]);
    }

    ChannelPower power;
    uint64_t y = power.update(3, 1000, 0);
    check(y == 1000u << 12, "first sample at shift 0 sets the average", double(y), 1000 << 12);
    y = power.update(3, 0, 12);
    const int64_t expected = int64_t(1000 << 12) + ((int64_t(0) - (1000 << 12)) >> 12);
    check(int64_t(y) == expected, "arithmetic shift of a falling average", double(y), double(expected));
    check(ChannelPower::instant(-131071, 131071) == 2ull * 131071 * 131071, "|X|^2 at full precision");
}

// q = clamp((32 x + 2^(e-1)) >> e, -127, 127), e = 15 - c (Requantizer and AGC)
int spec_quantize(int32_t x, int code)
{
    const int e = 15 - code;
    int64_t v = int64_t(x) * 32;
    if (e > 0)
        v += int64_t(1) << (e - 1);
    v >>= e;
    return int(v > 127 ? 127 : v < -127 ? -127 : v);
}

void requantizer()
{
    bool same = true;
    int bad_x = 0, bad_code = 0;
    for (int code = 0; code < 16; ++code)
        for (int32_t x = -131072; x < 131072; x += (code < 8 ? 1 : 3))
            if (Requantizer::quantize(x, code) != spec_quantize(x, code) && same) {
                same = false;
                bad_x = x;
                bad_code = code;
            }
    check(same, "requantizer rounding and clamp", bad_x, bad_code);

    check(Requantizer::quantize(100, 10) == 100, "code 10 takes bits 7:0", Requantizer::quantize(100, 10), 100);
    check(Requantizer::quantize(5 << 10, 0) == 5, "code 0 takes bits 17:10", Requantizer::quantize(5 << 10, 0), 5);
    check(Requantizer::quantize(1536, 0) == 2, "half rounds up", Requantizer::quantize(1536, 0), 2);
    check(Requantizer::quantize(-1536, 0) == -1, "minus a half rounds up", Requantizer::quantize(-1536, 0), -1);
    check(Requantizer::quantize(-131072, 15) == -127, "-128 never appears", Requantizer::quantize(-131072, 15), -127);
    check(Requantizer::quantize(3, 15) == 96, "code 15 shifts left by 5", Requantizer::quantize(3, 15), 96);
}

// Ideal code floor((29 - E) / 2), kept while 55 - 4c <= H <= 60 - 4c with H = 2E + b (Requantizer and AGC)
int spec_code(uint64_t average, int code)
{
    const uint64_t integer = average >> 12;
    if (integer == 0)
        return 15;
    const int e = 63 - __builtin_clzll(integer);
    const int b = e > 0 ? int((integer >> (e - 1)) & 1) : 0;
    const int h = 2 * e + b;
    if (h >= 55 - 4 * code && h <= 60 - 4 * code)
        return code;
    return e > 29 ? 0 : (29 - e) / 2;
}

void agc()
{
    bool same = true;
    uint64_t bad = 0;
    for (int code = 0; code < 14; ++code)
        for (int e = 0; e < 36; ++e)
            for (int shape = 0; shape < 4; ++shape) {
                const uint64_t integer = (uint64_t(1) << e) | (shape & 1 ? uint64_t(1) << e >> 1 : 0) | uint64_t(shape >> 1);
                const uint64_t average = integer << 12 | 123;
                if (Requantizer::next_code(average, code) != spec_code(average, code) && same) {
                    same = false;
                    bad = average;
                }
            }
    check(same, "AGC rule with hysteresis", double(bad), 0);
    check(Requantizer::next_code(100, 3) == 15, "integer part zero selects code 15", Requantizer::next_code(100, 3), 15);

    // An average of |X|^2 = 2^20 (E = 20) gives code 4, a 16 LSB RMS
    const uint64_t steady = uint64_t(1) << 32;
    check(Requantizer::next_code(steady, 0) == 4, "ideal code for E = 20", Requantizer::next_code(steady, 0), 4);

    Requantizer requantizer;
    const int odd = requantizer.select(5, steady, false, false);
    check(odd == 0, "code changes only on even frames", odd, 0);
    const int frozen = requantizer.select(5, steady, true, true);
    check(frozen == 0, "code held while a tone run is under way", frozen, 0);
    const int even = requantizer.select(5, steady, true, false);
    check(even == 4, "code moves on an even frame", even, 4);
}

// Bit-reversed order, 0, 128, 64, 192, 32 first and 127, 255 last (Channelizer, Output)
void order()
{
    check(DspUnit::channel_at(0) == 0 && DspUnit::channel_at(1) == 128 && DspUnit::channel_at(2) == 64 &&
              DspUnit::channel_at(3) == 192 && DspUnit::channel_at(4) == 32,
          "first channels of a frame");
    check(DspUnit::channel_at(254) == 127 && DspUnit::channel_at(255) == 255, "last channels of a frame");
}

// Hold, ring word packing and power records (Restart and hold, Requantizer and AGC, Channel power)
struct Feed {
    DspUnit unit;
    DspOutputs out;
    uint64_t frame = 1000;
    int32_t i[256] = {}, q[256] = {};

    void push()
    {
        unit.push_frame(frame, 0, i, q, out);
        ++frame;
    }
};

void unit_outputs()
{
    Feed feed;
    feed.out.keep_powers = false;
    for (int k = 0; k < 256; ++k) {
        feed.i[k] = 1000 + k;
        feed.q[k] = -500 - k;
    }
    int first_output = -1;
    for (int n = 0; n < 40; ++n) {
        const std::size_t before = feed.out.words.size() + feed.out.records.size();
        feed.push();
        if (first_output < 0 && feed.out.words.size() + feed.out.records.size() > before)
            first_output = n + 1;
    }
    // Output begins with the first even frame whose hold count exceeds 16 (frame 1016 here, the 17th)
    check(first_output == 18, "first output with the odd frame after hold frame 17", first_output, 18);
    check(!feed.out.words.empty() && feed.out.words.front().time == 508, "first ring word pairs frames 1016 and 1017",
          feed.out.words.empty() ? -1.0 : double(feed.out.words.front().time), 508);

    // Ring word {gain, I1, Q1, I0, Q0}, sample 0 from the even frame
    Feed word;
    word.out.keep_powers = false;
    for (int n = 0; n < 600; ++n) {
        for (int k = 0; k < 256; ++k) {
            word.i[k] = (word.frame & 1) ? 2000 : 4000;
            word.q[k] = (word.frame & 1) ? -3000 : 1000;
        }
        word.push();
    }
    const RingWord& last = word.out.words.back();
    const int code = int(last.data >> 32) & 15;
    const int i1 = int(int8_t(last.data >> 24)), q1 = int(int8_t(last.data >> 16));
    const int i0 = int(int8_t(last.data >> 8)), q0 = int(int8_t(last.data));
    check(i1 == spec_quantize(2000, code) && q1 == spec_quantize(-3000, code) && i0 == spec_quantize(4000, code) &&
              q0 == spec_quantize(1000, code),
          "ring word fields", double(last.data), 0);
    check(last.first == false && last.last == true && last.channel == 255, "ring word marks follow the odd frame");

    // One record in every frame with m mod 16 = 0, for channel (m >> 4) mod 256
    bool rule = !word.out.records.empty();
    for (const auto& record : word.out.records)
        rule = rule && record.frame % 16 == 0 && record.channel == int((record.frame >> 4) & 255);
    check(rule, "power record schedule");
    check(word.out.records.size() >= 35 && word.out.records.size() <= 36, "one record per 16 frames",
          double(word.out.records.size()), 35);

    // A frame gap restarts the unit and holds every output again. The gap lands on odd frame 1605,
    // so the first even frame past a hold count of 16 is 1622 and its word leaves with 1623.
    const std::size_t words = word.out.words.size();
    word.frame += 5;
    int first_after = -1;
    for (int n = 0; n < 20; ++n) {
        const std::size_t before = word.out.words.size();
        word.push();
        if (first_after < 0 && word.out.words.size() > before)
            first_after = n + 1;
    }
    check(word.unit.restarts() == 1, "a frame gap restarts the unit", word.unit.restarts(), 1);
    check(first_after == 19 && word.out.words.size() > words, "outputs resume after the hold", first_after, 19);

    // And so does a new epoch
    word.unit.push_frame(word.frame, 1, word.i, word.q, word.out);
    check(word.unit.restarts() == 2 && !word.unit.live(), "a new epoch restarts the unit", word.unit.restarts(), 2);
}

// Tone detector on 8-bit samples of one channel (Tone detector, Thresholds)
struct Burst {
    int events = 0;
    int event_sample = -1;
    int frequency = 0;
    int level = 0;
    int end = 0;
};

// A GMSK carrier at 400 ksps with a run of zero bits (an FCCH of 148 bits is a tone) between random data
Burst tone_burst(int zero_bits, double offset_hz, double amplitude, int code, double noise, uint64_t seed)
{
    ToneDetector detector;
    Random random(seed, 5);
    Burst burst;
    const int before = 200, after = 200;
    std::vector<uint8_t> bits(std::size_t(before + zero_bits + after), 0);
    for (int n = 0; n < int(bits.size()); ++n)
        if (n < before || n >= before + zero_bits)
            bits[std::size_t(n)] = uint8_t(random.bit());
    const double per_bit = 400000.0 / (1625000.0 / 6.0);
    const int count = int(double(bits.size()) * per_bit);
    const std::vector<std::complex<double>> carrier =
        amplitude > 0.0 ? gsm::gmsk_modulate(bits.data(), bits.size(), per_bit, 0.0, std::size_t(count))
                        : std::vector<std::complex<double>>(std::size_t(count));
    burst.end = int(double(before + zero_bits) * per_bit);
    for (int n = 0; n < count; ++n) {
        const std::complex<double> x = amplitude * carrier[std::size_t(n)] *
                                           std::polar(1.0, 2.0 * kPi * offset_hz * n / 400000.0) +
                                       std::complex<double>(noise * random.gaussian(), noise * random.gaussian());
        auto round8 = [](double v) { return int(std::lround(v > 127 ? 127 : v < -127 ? -127 : v)); };
        const ToneDetector::Result result = detector.step(0, round8(x.real()), round8(x.imag()), code);
        if (result.event) {
            ++burst.events;
            burst.event_sample = n;
            burst.frequency = result.frequency;
            burst.level = result.level;
        }
    }
    return burst;
}

void tone_detector()
{
    const ToneSettings defaults;
    check(defaults.magnitude == 232 && defaults.phase == 64 && defaults.min_run == 144 && defaults.max_run == 320,
          "detector register defaults");

    // An FCCH (218 samples) at about 30 dB gives one event, 1 + 12 + 12 samples after its end
    const Burst clean = tone_burst(148, 500.0, 40.0, 10, 1.0, 1);
    check(clean.events == 1, "one event per tone", clean.events, 1);
    check(std::abs(clean.frequency - 500) <= 60, "tone frequency from +67.708 kHz", clean.frequency, 500);
    // A tone of 40 LSB at code 10 is 20 log10(2^17 / 40) = 70.31 dB below full scale
    const double level = 256.0 * 20.0 * std::log10(131072.0 / 40.0);
    check(std::fabs(clean.level - level) <= 20.0, "tone level", clean.level, level);
    const int end = clean.end;
    check(std::abs(clean.event_sample - (end + 25)) <= 16, "event after the tone's end",
          clean.event_sample, end + 25);

    // Same tone at code 6 reads 24.08 dB lower
    const Burst coded = tone_burst(148, 500.0, 40.0, 6, 1.0, 1);
    check(std::fabs(coded.level - (level - 256.0 * 24.082)) <= 20.0, "tone level at code 6", coded.level,
          level - 256.0 * 24.082);

    const Burst negative = tone_burst(148, -2000.0, 40.0, 10, 1.0, 2);
    check(negative.events == 1 && std::abs(negative.frequency + 2000) <= 60, "negative frequency offset",
          negative.frequency, -2000);

    // Tones of 133 or 384 samples, outside the run limits of 144 and 320, give no event
    check(tone_burst(90, 0.0, 40.0, 10, 3.0, 3).events == 0, "short run gives no event");
    check(tone_burst(260, 0.0, 40.0, 10, 3.0, 4).events == 0, "unmodulated carrier gives no event");

    // The adjacent cell's tone lands at -132.3 kHz, on the filter's zero
    const Burst alias = tone_burst(148, -200000.0, 40.0, 10, 3.0, 6);
    check(alias.events == 0, "tone 200 kHz below gives no event", alias.events, 0);

    // Noise alone at the AGC's level gives nothing over many runs
    int noise_events = 0;
    for (uint64_t seed = 10; seed < 30; ++seed)
        noise_events += tone_burst(3000, 0.0, 0.0, 10, 16.0, seed).events;
    check(noise_events == 0, "no event from noise", noise_events, 0);

    // te_index = 128 (m - 40) + 127 - 1024
    check(DspUnit::tone_index(100000) == 128ull * (100000 - 40) + 127 - 1024, "te_index of the report frame",
          double(DspUnit::tone_index(100000)), double(128ull * (100000 - 40) + 127 - 1024));
    check(DspUnit::tone_index(10) == ((uint64_t(1) << 48) + 128ull * 10 - 128 * 40 + 127 - 1024),
          "te_index wraps modulo 2^48", double(DspUnit::tone_index(10)), 0);
}

}  // namespace

int main()
{
    logarithm();
    record_level();
    average();
    requantizer();
    agc();
    order();
    unit_outputs();
    tone_detector();
    std::printf("test_spec_power: %d failure(s)\n", failures);
    return failures ? 1 : 0;
}
