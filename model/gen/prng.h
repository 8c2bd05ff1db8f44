// Deterministic random numbers: xoshiro256** seeded through splitmix64
#pragma once

#include <cmath>
#include <cstdint>

namespace akebia {

inline uint64_t splitmix64(uint64_t& state)
{
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

class Random {
public:
    // Each (seed, stream) pair gives an independent sequence
    explicit Random(uint64_t seed = 1, uint64_t stream = 0)
    {
        uint64_t state = seed ^ (0xD1B54A32D192ED03ull * (stream + 1));
        for (auto& word : state_)
            word = splitmix64(state);
    }

    uint64_t next()
    {
        uint64_t result = rotl(state_[1] * 5, 7) * 9;
        uint64_t t = state_[1] << 17;
        state_[2] ^= state_[0];
        state_[3] ^= state_[1];
        state_[1] ^= state_[2];
        state_[0] ^= state_[3];
        state_[2] ^= t;
        state_[3] = rotl(state_[3], 45);
        return result;
    }

    // [0, 1) with 53 bits
    double uniform() { return static_cast<double>(next() >> 11) * 0x1.0p-53; }

    int bit() { return static_cast<int>(next() >> 63); }

    // Unit-variance normal, ziggurat method of Marsaglia and Tsang with 128 layers
    double gaussian()
    {
        const Ziggurat& table = ziggurat();
        for (;;) {
            int32_t hz = static_cast<int32_t>(next() >> 32);
            int layer = hz & 127;
            double x = hz * table.w[layer];
            if (static_cast<uint32_t>(hz < 0 ? -static_cast<int64_t>(hz) : hz) < table.k[layer])
                return x;
            if (layer == 0) {
                // Tail beyond r
                double tail, y;
                do {
                    tail = -std::log(1.0 - uniform()) / Ziggurat::kR;
                    y = -std::log(1.0 - uniform());
                } while (y + y < tail * tail);
                return hz > 0 ? Ziggurat::kR + tail : -Ziggurat::kR - tail;
            }
            if (table.f[layer] + uniform() * (table.f[layer - 1] - table.f[layer]) < std::exp(-0.5 * x * x))
                return x;
        }
    }

    void gaussian_pair(double& a, double& b)
    {
        a = gaussian();
        b = gaussian();
    }

private:
    struct Ziggurat {
        static constexpr double kR = 3.442619855899;
        static constexpr double kArea = 9.91256303526217e-3;
        uint32_t k[128];
        double w[128];
        double f[128];

        Ziggurat()
        {
            const double scale = 2147483648.0;
            double d = kR, t = kR;
            double q = kArea / std::exp(-0.5 * d * d);
            k[0] = static_cast<uint32_t>((d / q) * scale);
            k[1] = 0;
            w[0] = q / scale;
            w[127] = d / scale;
            f[0] = 1.0;
            f[127] = std::exp(-0.5 * d * d);
            for (int i = 126; i >= 1; --i) {
                d = std::sqrt(-2.0 * std::log(kArea / d + std::exp(-0.5 * d * d)));
                k[i + 1] = static_cast<uint32_t>((d / t) * scale);
                t = d;
                f[i] = std::exp(-0.5 * d * d);
                w[i] = d / scale;
            }
        }
    };

    static const Ziggurat& ziggurat()
    {
        static const Ziggurat table;
        return table;
    }

    static uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

    uint64_t state_[4];
};

}  // namespace akebia
