// SCH decoding rate of the engine model against SNR and channel
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>

#include "sch_engine.h"
#include "sch_stimulus.h"

using namespace akebia;

namespace {

struct Profile {
    const char* name;
    std::vector<SchPath> paths;
};

}  // namespace

int main(int argc, char** argv)
{
    int trials = argc > 1 ? std::atoi(argv[1]) : 200;
    int kind = argc > 2 ? std::atoi(argv[2]) : 0;
    double timing_spread = kind == 0 ? 8.0 : 1.0;     // bits, uniform +-
    double frequency_spread = 300.0;                  // Hz, uniform +-

    const Profile profiles[] = {
        {"static", {SchPath{0.0, {1.0, 0.0}}}},
        {"2-tap", {SchPath{0.0, {1.0, 0.0}}, SchPath{1.0, std::polar(0.7, 1.0)}}},
        {"3-tap", {SchPath{0.0, {1.0, 0.0}}, SchPath{1.0, std::polar(0.6, 2.0)}, SchPath{2.0, std::polar(0.4, -1.0)}}},
    };
    const double snrs[] = {3.0, 6.0, 9.0, 12.0, 20.0};

    std::printf("kind %d, %d bursts per point, timing error +-%.0f bits, frequency error +-%.0f Hz\n",
                kind, trials, timing_spread, frequency_spread);
    std::printf("%-8s %6s %8s %8s %12s %10s %10s %10s\n", "channel", "SNR", "decoded", "parity", "t rms",
                "f rms", "snr est", "power err");
    for (const auto& profile : profiles) {
        for (double snr : snrs) {
            std::mt19937_64 random(1000 + uint64_t(snr * 10));
            std::uniform_real_distribution<double> uniform(-1.0, 1.0);
            int decoded = 0, parity_fail = 0;
            double timing_error = 0.0, frequency_error = 0.0, snr_estimate = 0.0, power_error = 0.0;
            for (int n = 0; n < trials; ++n) {
                SchScene scene;
                scene.bsic = int(random() % 64);
                scene.frame_number = uint32_t((random() % 53248) * 51 + 1 + 10 * (random() % 5));
                scene.start = 10000000 + random() % 1000000;
                scene.frequency = frequency_spread * uniform(random);
                scene.snr_db = snr;
                scene.paths = profile.paths;
                scene.seed = random();
                SchJob job;
                job.kind = kind;
                job.start = uint64_t(double(scene.start) + timing_spread * 189.046 * uniform(random));
                job.frequency = 0;
                SchFetch fetch = SchEngine::fetch_request(job);
                auto ring = SchStimulus::ring(scene, fetch.time, fetch.count);
                std::vector<uint64_t> words;
                for (int w = 0; w < fetch.count; ++w)
                    words.push_back(ring[fetch.time + w]);
                SchEngine engine;
                SchResult result = engine.run(job, words);
                bool right = result.status == 0 && result.bsic == scene.bsic &&
                             result.frame_number == scene.frame_number;
                decoded += right;
                parity_fail += result.status == 1;
                if (result.status <= 1) {
                    double t = double(result.timing) / 16.0 - double(scene.start);
                    timing_error += t * t;
                    double f = result.frequency - scene.frequency;
                    frequency_error += f * f;
                    snr_estimate += result.snr / 256.0;
                    // Ring level and gain code give the sample power, signal plus noise
                    double rms = scene.level * std::ldexp(1.0, SchEngine::kGainZero - scene.gain);
                    double total = rms * rms * (1.0 + std::pow(10.0, -snr / 10.0));
                    double below = -10.0 * std::log10(total / std::ldexp(1.0, 34));
                    power_error += result.power / 256.0 - below;
                }
            }
            int measured = trials;
            std::printf("%-8s %6.1f %7.1f%% %7.1f%% %8.1f smp %8.0f Hz %8.1f dB %8.2f dB\n", profile.name, snr,
                        100.0 * decoded / trials, 100.0 * parity_fail / trials,
                        std::sqrt(timing_error / measured), std::sqrt(frequency_error / measured),
                        snr_estimate / measured, power_error / measured);
        }
    }

    // Noise alone must not decode
    int false_decodes = 0, no_burst = 0;
    std::mt19937_64 random(77);
    for (int n = 0; n < trials; ++n) {
        SchScene scene;
        scene.empty = true;
        scene.snr_db = 0.0;
        scene.start = 10000000 + random() % 1000000;
        scene.seed = random();
        SchJob job;
        job.kind = kind;
        job.start = scene.start;
        SchFetch fetch = SchEngine::fetch_request(job);
        auto ring = SchStimulus::ring(scene, fetch.time, fetch.count);
        std::vector<uint64_t> words;
        for (int w = 0; w < fetch.count; ++w)
            words.push_back(ring[fetch.time + w]);
        SchEngine engine;
        SchResult result = engine.run(job, words);
        false_decodes += result.status == 0;
        no_burst += result.status == 4;
    }
    std::printf("noise only: %d of %d passed the parity, %d reported no burst\n", false_decodes, trials, no_burst);
    return 0;
}
