// Synthetic channelizer output: GSM-like bursts, FCCH tones, adjacent cells and noise per channel
#pragma once

#include <cmath>
#include <cstdint>
#include <vector>

#include "dsp_power.h"

namespace akebia::dsptest {

class Random {
public:
    explicit Random(uint64_t seed) : state_(seed * 0x9E3779B97F4A7C15ull + 0x1234567ull) {}

    uint64_t next()
    {
        uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }
    double uniform() { return double(next() >> 11) * (1.0 / 9007199254740992.0); }
    int bit() { return int(next() >> 63); }

    double gaussian()
    {
        if (spare_valid_) {
            spare_valid_ = false;
            return spare_;
        }
        double u, v, s;
        do {
            u = 2 * uniform() - 1;
            v = 2 * uniform() - 1;
            s = u * u + v * v;
        } while (s >= 1 || s == 0);
        double m = std::sqrt(-2 * std::log(s) / s);
        spare_ = v * m;
        spare_valid_ = true;
        return u * m;
    }

private:
    uint64_t state_;
    double spare_ = 0;
    bool spare_valid_ = false;
};

constexpr double kPi = 3.14159265358979323846;
constexpr double kBitRate = 1625000.0 / 6.0;
constexpr double kSampleRate = 400000.0;
constexpr double kSamplesPerBit = kSampleRate / kBitRate;

// GMSK phase response (BT 0.3), tabulated from -3 to +4 bit periods
class PhaseTable {
public:
    static constexpr int kSteps = 256;
    static constexpr int kLow = -3;
    static constexpr int kHigh = 4;

    PhaseTable() : table_((kHigh - kLow) * kSteps + 1)
    {
        double sigma = std::sqrt(std::log(2.0)) / (2 * kPi * 0.3);
        auto integral = [sigma](double x) {
            double u = x / sigma;
            return x * 0.5 * std::erfc(-u / std::sqrt(2.0)) + sigma * std::exp(-0.5 * u * u) / std::sqrt(2 * kPi);
        };
        for (size_t k = 0; k < table_.size(); ++k) {
            double t = kLow + double(k) / kSteps;
            table_[k] = integral(t) - integral(t - 1);
        }
    }

    double operator()(double t) const
    {
        if (t <= kLow)
            return 0;
        if (t >= kHigh)
            return 1;
        double position = (t - kLow) * kSteps;
        size_t k = size_t(position);
        double f = position - double(k);
        return table_[k] + f * (table_[k + 1] - table_[k]);
    }

private:
    std::vector<double> table_;
};

struct CellSettings {
    double amplitude = 0;       // 18-bit units, 0 for none
    double frequency = 0;       // Hz offset of the carrier within the channel
    double start_bits = 0;      // bit time of the first TDMA frame's start
    bool fcch = true;           // false sends normal bursts in the FCCH slots
    bool dummy_only = false;    // every burst a dummy burst
    double doppler = 0;         // Hz, flat Rayleigh fading when nonzero
    int fcch_period = 0;        // TDMA frames between tones, 0 for the 51-frame multiframe
    int tone_slots = 0;         // when nonzero, every frame starts with this many slots of tone
};

// One channel's stream of 400 ksps samples
class ChannelSource {
public:
    struct ToneTruth {
        double end = 0;         // channel samples
    };

    ChannelSource() = default;
    ChannelSource(const CellSettings& cell, const CellSettings& adjacent, double noise, uint64_t seed)
        : cell_(cell), adjacent_(adjacent), noise_(noise), random_(seed)
    {
        adjacent_.frequency -= 200000.0;
        setup(cell_state_, cell_);
        setup(adjacent_state_, adjacent_);
    }

    // Next sample, rounded and clamped to 18 bits
    void next(int32_t& i, int32_t& q)
    {
        double t = double(sample_);
        double re = 0, im = 0;
        add(cell_state_, cell_, t, re, im);
        add(adjacent_state_, adjacent_, t, re, im);
        re += noise_ * random_.gaussian();
        im += noise_ * random_.gaussian();
        ++sample_;
        i = clamp18(re);
        q = clamp18(im);
    }

    std::vector<ToneTruth>& tones() { return tones_; }

private:
    struct Fader {
        double phase[8][2];
        double rate[8];
        void setup(double doppler, Random& random)
        {
            for (int k = 0; k < 8; ++k) {
                rate[k] = 2 * kPi * doppler * std::cos(2 * kPi * random.uniform()) / kSampleRate;
                phase[k][0] = 2 * kPi * random.uniform();
                phase[k][1] = 2 * kPi * random.uniform();
            }
        }
        void gain(double t, double& re, double& im) const
        {
            re = im = 0;
            for (int k = 0; k < 8; ++k) {
                re += std::cos(rate[k] * t + phase[k][0]);
                im += std::sin(rate[k] * t + phase[k][1]);
            }
            re *= 0.35355339;
            im *= 0.35355339;
        }
    };

    struct CellState {
        std::vector<int8_t> alpha;      // symbols by bit number
        int64_t base = 0;               // bit number of alpha[0]
        int64_t generated = 0;          // bits produced so far
        int64_t frame = 0;
        double settled = 0;             // sum of alpha of bits fully past
        int64_t settled_upto = 0;       // first bit not in settled
        uint8_t previous_bit = 1;
        double carrier_phase = 0;
        Fader fader;
        bool active = false;
        bool own = false;
    };

    void setup(CellState& s, const CellSettings& c)
    {
        s.active = c.amplitude > 0;
        s.carrier_phase = 2 * kPi * random_.uniform();
        if (c.doppler > 0)
            s.fader.setup(c.doppler, random_);
        s.own = &c == &cell_;
        s.frame = int64_t(random_.uniform() * 51);
    }

    static int32_t clamp18(double v)
    {
        double r = std::floor(v + 0.5);
        if (r > 131071)
            r = 131071;
        if (r < -131072)
            r = -131072;
        return int32_t(r);
    }

    void burst(CellState& s, const CellSettings& c, int slot, int length)
    {
        static const uint8_t kTraining[26] = {0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0,
                                              0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1};
        static const uint8_t kDummyHex[18] = {0xFB, 0x76, 0x0A, 0x4E, 0x09, 0x10, 0x1F, 0x1C, 0x5C,
                                              0x5C, 0x57, 0x4A, 0x33, 0x39, 0xE9, 0xF1, 0x2F, 0xA8};
        uint8_t b[160];
        for (int k = 0; k < length; ++k)
            b[k] = uint8_t(random_.bit());
        int position = int(s.frame % 51);
        bool scheduled = c.fcch_period > 0 ? s.frame % c.fcch_period == 0 : position % 10 == 0 && position != 50;
        bool fcch = slot == 0 && scheduled && c.fcch && !c.dummy_only;
        bool long_tone = slot < c.tone_slots;
        bool dummy = c.dummy_only || (slot != 0 && random_.bit()) || (slot == 0 && position == 50);
        if (long_tone) {
            for (int k = 0; k < length; ++k)
                b[k] = 0;
        } else if (fcch) {
            for (int k = 0; k < 148; ++k)
                b[k] = 0;
            if (s.own) {
                double end_bits = c.start_bits + double(s.generated) + 148.0;
                tones_.push_back({end_bits * kSamplesPerBit});
            }
        } else if (dummy) {
            for (int k = 0; k < 142; ++k)
                b[3 + k] = (kDummyHex[k / 8] >> (7 - k % 8)) & 1;
        } else {
            for (int k = 0; k < 26; ++k)
                b[61 + k] = kTraining[k];
        }
        if (!fcch && !long_tone) {
            b[0] = b[1] = b[2] = 0;
            b[145] = b[146] = b[147] = 0;
        }
        for (int k = 0; k < length; ++k) {
            uint8_t d = b[k] ^ s.previous_bit;
            s.previous_bit = b[k];
            s.alpha.push_back(int8_t(1 - 2 * d));
        }
        s.generated += length;
    }

    void extend(CellState& s, const CellSettings& c, int64_t upto)
    {
        static const int kSlotBits[8] = {157, 156, 156, 156, 157, 156, 156, 156};
        while (s.generated < upto) {
            for (int slot = 0; slot < 8; ++slot)
                burst(s, c, slot, kSlotBits[slot]);
            ++s.frame;
        }
    }

    void add(CellState& s, const CellSettings& c, double t, double& re, double& im)
    {
        if (!s.active)
            return;
        double bit_time = t / kSamplesPerBit - c.start_bits;
        if (bit_time < 0)
            return;
        int64_t now = int64_t(bit_time);
        extend(s, c, now + 8);
        while (s.settled_upto < now - 4) {
            s.settled += s.alpha[size_t(s.settled_upto - s.base)];
            ++s.settled_upto;
        }
        double phase = s.settled;
        for (int64_t k = s.settled_upto; k <= now + 4; ++k)
            phase += s.alpha[size_t(k - s.base)] * table_(bit_time - double(k));
        phase *= kPi / 2;
        phase += s.carrier_phase + 2 * kPi * c.frequency * t / kSampleRate;
        double a = c.amplitude * std::cos(phase);
        double b = c.amplitude * std::sin(phase);
        if (c.doppler > 0) {
            double gr, gi;
            s.fader.gain(t, gr, gi);
            double r = a * gr - b * gi;
            b = a * gi + b * gr;
            a = r;
        }
        re += a;
        im += b;
        if (s.alpha.size() > 1u << 16) {
            int64_t drop = s.settled_upto - 64 - s.base;
            s.alpha.erase(s.alpha.begin(), s.alpha.begin() + drop);
            s.base += drop;
        }
    }

    CellSettings cell_, adjacent_;
    double noise_ = 0;
    Random random_{1};
    CellState cell_state_, adjacent_state_;
    std::vector<ToneTruth> tones_;
    int64_t sample_ = 0;
    static inline PhaseTable table_;
};

}  // namespace akebia::dsptest
