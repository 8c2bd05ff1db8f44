#include "sch_stimulus.h"

#include <algorithm>
#include <cmath>
#include <random>

#include "gmsk.h"
#include "gsm_bursts.h"
#include "gsm_coding.h"
#include "sch_engine.h"

namespace akebia {

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kBitSamples = 2457.6 / 13.0;
constexpr int kLead = 48;
constexpr int kTrail = 48;

}  // namespace

std::map<uint64_t, uint64_t> SchStimulus::ring(const SchScene& scene, uint64_t first, int count)
{
    std::mt19937_64 random(scene.seed);

    // Burst with random neighbours, as on a busy BCCH carrier
    std::vector<uint8_t> bits(kLead + gsm::kBurstBits + kTrail);
    for (auto& b : bits)
        b = uint8_t(random() & 1);
    gsm::Burst burst = gsm::sch_burst(gsm::sch_encode(gsm::sch_info(scene.bsic, scene.frame_number)).data());
    std::copy(burst.begin(), burst.end(), bits.begin() + kLead);
    std::vector<int8_t> alpha(bits.size());
    gsm::differential_encode(bits.data(), bits.size(), alpha.data());

    double power = 0.0;
    for (const auto& p : scene.paths)
        power += std::norm(p.gain);
    double amplitude = scene.level * std::ldexp(1.0, SchEngine::kGainZero - scene.gain) / std::sqrt(power);
    double noise = scene.level * std::ldexp(1.0, SchEngine::kGainZero - scene.gain) *
                   std::pow(10.0, -scene.snr_db / 20.0) / std::sqrt(2.0);
    std::normal_distribution<double> gauss(0.0, 1.0);
    double phase0 = 2.0 * kPi * double(random() % 1000) / 1000.0;

    auto sample = [&](int64_t frame) {
        double t = double(frame * 128 + 127) - SchEngine::kChannelDelay16 / 16.0;
        std::complex<double> x;
        if (!scene.empty) {
            for (const auto& p : scene.paths) {
                double bit_time = (t - double(scene.start)) / kBitSamples - p.delay + kLead;
                double phi = gsm::gmsk_phase(alpha.data(), alpha.size(), bit_time, phase0);
                x += amplitude * p.gain * std::polar(1.0, phi);
            }
            double seconds = (t - double(scene.start)) / 51.2e6;
            x *= std::polar(1.0, 2.0 * kPi * scene.frequency * seconds);
        }
        x += std::complex<double>(noise * gauss(random), noise * gauss(random));
        return x;
    };

    std::map<uint64_t, uint64_t> words;
    for (int w = 0; w < count; ++w) {
        uint64_t time = first + uint64_t(w);
        int gain = scene.gain + (scene.gain_step_word >= 0 && w >= scene.gain_step_word ? 1 : 0);
        double step = std::ldexp(1.0, SchEngine::kGainZero - gain);
        uint64_t word = uint64_t(gain & 15) << 32;
        for (int half = 0; half < 2; ++half) {
            std::complex<double> x = sample(int64_t(2 * time) + half) / step;
            int i = int(std::clamp<long>(std::lround(x.real()), -128, 127));
            int q = int(std::clamp<long>(std::lround(x.imag()), -128, 127));
            word |= (uint64_t(uint8_t(i)) << (8 + 16 * half)) | (uint64_t(uint8_t(q)) << (16 * half));
        }
        words[time] = word;
    }
    return words;
}

}  // namespace akebia
