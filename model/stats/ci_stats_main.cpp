// Accuracy of the C/I engine model on generator bursts against each burst's true C/I
#include <algorithm>
#include <atomic>
#include <cctype>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <thread>
#include <vector>

#include "ci_engine.h"
#include "ci_stimulus.h"

using namespace akebia;

namespace {

constexpr int kSteps = 8;
constexpr double kFirstStep = -5.0;
constexpr double kStepDb = 5.0;

struct Sample {
    double truth = 0.0;
    double training = 0.0;
    double nominal = 0.0;
    double carrier_dbfs = 0.0;
    int status = 0;
    double ci = 0.0;
    int64_t signal = 0;
    int64_t residual = 0;
    int64_t burst_signal = 0;
    int64_t burst_residual = 0;
    int64_t drift = 0;
    int window = 0;
    int tsc = 0;
    double fraction = 0.0;
};

struct Point {
    CiInterference interference;
    bool faded;
    bool alone;          // no wanted cell worth the name, 40 dB below the interference
    bool clean = false;  // neither noise nor interferer, carrier from -12 to -62 dBFS
};

// One burst per index, so a run does not depend on the thread count
Sample measure(const Point& point, uint64_t seed, int index)
{
    std::mt19937_64 random(seed * 1000003 + uint64_t(index));
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    CiScene scene;
    scene.interference = point.interference;
    scene.faded = point.faded;

    // Wanted C/I over the bins, wider when fading spreads the truth
    const double margin = point.faded ? 7.5 : 2.5;
    const double low = kFirstStep - margin, high = kFirstStep + (kSteps - 1) * kStepDb + margin;
    Sample sample;
    sample.nominal = point.alone ? -40.0 : low + (high - low) * uniform(random);
    // An adjacent carrier reaches the channel about 15 dB down
    const double leak = point.interference == CiInterference::Adjacent ? 15.0 : 0.0;
    scene.interferer_db = leak - sample.nominal;
    // Noise keeps within 10 dB of its ceiling, because the ADC's own noise floor would lower the truth
    const double range = point.interference == CiInterference::Noise ? 10.0 : 20.0;
    scene.carrier_dbfs = CiStimulus::carrier_ceiling(scene.interference, scene.interferer_db) - range * uniform(random);
    if (point.clean) {
        scene.interferer_db = -300.0;
        scene.carrier_dbfs = -12.0 - 50.0 * uniform(random);
    }
    scene.channel = int(random() % 123) + 2 + (random() % 2 ? 129 : 0);
    scene.side = random() % 2 ? 1 : -1;
    scene.bsic = int(random() % 64);
    scene.frequency = 600.0 * uniform(random) - 300.0;
    scene.fraction = uniform(random);
    scene.seed = random();
    const CiBurst burst = CiStimulus::burst(scene);

    // Job as the scheduler would send it, within a bit and 100 Hz of the truth
    CiJob job;
    job.channel = scene.channel;
    job.start = uint64_t(int64_t(burst.start) + int64_t(random() % 379) - 189);
    job.frequency = int(std::lround(scene.frequency + 200.0 * uniform(random) - 100.0));
    job.tsc = scene.bsic & 7;
    const SchFetch fetch = CiEngine::fetch_request(job);
    std::vector<uint64_t> words;
    for (int w = 0; w < fetch.count; ++w)
        words.push_back(burst.ring.at(fetch.time + uint64_t(w)));
    CiEngine engine;
    CiTrace trace;
    const CiResult result = engine.run(job, words, &trace);

    sample.truth = burst.truth_db;
    sample.training = burst.training_db;
    sample.carrier_dbfs = scene.carrier_dbfs;
    sample.status = result.status;
    sample.ci = result.ci / 256.0;
    sample.signal = trace.signal;
    sample.residual = trace.residual;
    sample.burst_signal = trace.burst_signal;
    sample.burst_residual = trace.burst_residual;
    sample.drift = trace.drift_explained;
    sample.window = trace.window;
    sample.tsc = job.tsc;
    sample.fraction = scene.fraction;
    return sample;
}

double percentile(const std::vector<double>& sorted, double p)
{
    if (sorted.empty())
        return 0.0;
    return sorted[std::size_t(std::floor(p * double(sorted.size() - 1) + 0.5))];
}

// Every burst of a point, measured on its own thread pool
std::vector<Sample> run_point(const Point& point, int index, int total, int threads, uint64_t seed)
{
    std::vector<Sample> samples(static_cast<std::size_t>(total));
    std::atomic<int> next{0};
    std::vector<std::thread> workers;
    for (int t = 0; t < threads; ++t)
        workers.emplace_back([&] {
            for (int i = next++; i < total; i = next++)
                samples[std::size_t(i)] = measure(point, seed, i + 100000 * index);
        });
    for (auto& worker : workers)
        worker.join();
    return samples;
}

void dump(std::FILE* file, const char* interference, const char* channel, const std::vector<Sample>& samples)
{
    if (!file)
        return;
    for (const Sample& s : samples)
        std::fprintf(file, "%s,%s,%.3f,%.4f,%.4f,%d,%.4f,%lld,%lld,%d,%d,%.3f,%lld,%lld,%lld\n", interference,
                     channel, s.carrier_dbfs, s.truth, s.training, s.status, s.ci, (long long)s.signal,
                     (long long)s.residual, s.window, s.tsc, s.fraction, (long long)s.burst_signal,
                     (long long)s.burst_residual, (long long)s.drift);
}

}  // namespace

int main(int argc, char** argv)
{
    // ci_stats floor ... measures clean bursts only, ci_stats alone ... the jobs without a cell only
    const std::string mode = argc > 1 && !std::isdigit((unsigned char)argv[1][0]) ? argv[1] : "";
    if (!mode.empty() && mode != "floor" && mode != "alone") {
        std::fprintf(stderr, "ci_stats: unknown mode %s\n", argv[1]);
        return 2;
    }
    const bool floor_only = mode == "floor";
    const int first = mode.empty() ? 1 : 2;
    const int per_step = argc > first ? std::atoi(argv[first]) : 300;
    const int threads = argc > first + 1 ? std::max(1, std::atoi(argv[first + 1])) : 4;
    const uint64_t seed = argc > first + 2 ? std::strtoull(argv[first + 2], nullptr, 0) : 1;
    std::FILE* csv = nullptr;
    if (argc > first + 3) {
        csv = std::fopen(argv[first + 3], "w");
        if (!csv) {
            std::fprintf(stderr, "ci_stats: cannot write %s\n", argv[first + 3]);
            return 2;
        }
        std::fprintf(csv, "interference,channel,carrier_dbfs,truth,training,status,ci,signal,residual,window,tsc,fraction,burst_signal,burst_residual,drift\n");
    }
    if (per_step <= 0) {
        std::fprintf(stderr, "usage: ci_stats [floor|alone] [bursts per step] [threads] [seed] [csv]\n");
        return 2;
    }
    const char* const names[] = {"noise", "co-channel", "adjacent"};

    // Clean bursts: the reading against the truth and the engine's own residual, S / W over the
    // training bits and S / (W - D) over the burst
    if (floor_only) {
        std::printf("clean bursts %d per channel, seed %llu, threads %d\n", per_step, (unsigned long long)seed,
                    threads);
        std::printf("%-7s %-12s %7s %7s %9s %9s %9s %9s %9s %9s %9s\n", "channel", "carrier dBFS", "bursts", "truth",
                    "reading", "S/W p5", "S/W p50", "S/W p95", "burst p5", "burst p50", "burst p95");
        for (int faded = 0; faded < 2; ++faded) {
            const Point point{CiInterference::Noise, faded != 0, false, true};
            const std::vector<Sample> samples = run_point(point, 10 + faded, per_step, threads, seed);
            dump(csv, "clean", faded ? "tu50" : "static", samples);
            // Five 10 dB bands of carrier level, then all of them
            for (int band = 0; band < 6; ++band) {
                const double top = band == 5 ? -12.0 : -12.0 - 10.0 * band;
                const double bottom = band == 5 ? -62.0 : top - 10.0;
                std::vector<double> ratio, whole;
                double truth = 0.0, reading = 0.0;
                for (const Sample& s : samples) {
                    if (s.carrier_dbfs > top || s.carrier_dbfs <= bottom || s.residual <= 0 ||
                        s.burst_residual - s.drift <= 0)
                        continue;
                    ratio.push_back(10.0 * std::log10(double(s.signal) / double(s.residual)));
                    whole.push_back(10.0 * std::log10(double(s.burst_signal) / double(s.burst_residual - s.drift)));
                    truth += s.truth;
                    reading += s.ci;
                }
                std::sort(ratio.begin(), ratio.end());
                std::sort(whole.begin(), whole.end());
                const double n = double(std::max<std::size_t>(ratio.size(), 1));
                std::printf("%-7s %5.0f to %3.0f %7zu %7.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f\n",
                            faded ? "tu50" : "static", top, bottom, ratio.size(), truth / n, reading / n,
                            percentile(ratio, 0.05), percentile(ratio, 0.5), percentile(ratio, 0.95),
                            percentile(whole, 0.05), percentile(whole, 0.5), percentile(whole, 0.95));
            }
        }
        if (csv)
            std::fclose(csv);
        return 0;
    }

    const Point points[] = {
        {CiInterference::Noise, false, false},     {CiInterference::Noise, true, false},
        {CiInterference::CoChannel, false, false}, {CiInterference::CoChannel, true, false},
        {CiInterference::Adjacent, false, false},  {CiInterference::Adjacent, true, false},
        {CiInterference::Noise, false, true},      {CiInterference::CoChannel, false, true},
    };

    std::printf("bursts per step %d, seed %llu, threads %d\n", per_step, (unsigned long long)seed, threads);
    std::printf("%-11s %-7s %6s %7s %6s %7s %7s %7s %7s %7s\n", "interferer", "channel", "step", "bursts", "found",
                "truth", "mean", "std", "p5", "p95");
    for (const Point& point : points) {
        if (mode == "alone" && !point.alone)
            continue;
        // Each faded step needs more draws, because the truth spreads over the neighbouring bins
        const int total = point.alone ? per_step : per_step * kSteps * (point.faded ? 2 : 1);
        const std::vector<Sample> samples = run_point(point, int(&point - points), total, threads, seed);
        const char* channel = point.faded ? "tu50" : "static";
        dump(csv, point.alone ? (point.interference == CiInterference::Noise ? "noise-alone" : "co-channel-alone")
                              : names[int(point.interference)],
             channel, samples);
        if (point.alone) {
            int none = 0;
            double worst = -1e9;
            for (const Sample& s : samples) {
                none += s.status == 4;
                if (s.status == 0)
                    worst = std::max(worst, s.ci);
            }
            std::printf("%-11s %-7s %6s %7d %5.1f%% %7.1f  no burst in %.1f%%, highest false reading %.2f dB\n",
                        names[int(point.interference)], channel, "alone", total, 100.0 * (total - none) / total,
                        samples[0].truth, 100.0 * none / total, worst);
            continue;
        }

        for (int step = 0; step < kSteps; ++step) {
            const double centre = kFirstStep + step * kStepDb;
            std::vector<double> error;
            double truth = 0.0;
            int bursts = 0;
            for (const Sample& s : samples) {
                if (std::fabs(s.truth - centre) > kStepDb / 2)
                    continue;
                ++bursts;
                truth += s.truth;
                if (s.status == 0)
                    error.push_back(s.ci - s.truth);
            }
            std::sort(error.begin(), error.end());
            double mean = 0.0, square = 0.0;
            for (double e : error)
                mean += e;
            mean = error.empty() ? 0.0 : mean / double(error.size());
            for (double e : error)
                square += (e - mean) * (e - mean);
            const double deviation = error.size() > 1 ? std::sqrt(square / double(error.size() - 1)) : 0.0;
            std::printf("%-11s %-7s %6.0f %7d %5.1f%% %7.2f %7.2f %7.2f %7.2f %7.2f\n", names[int(point.interference)],
                        channel, centre, bursts, bursts ? 100.0 * double(error.size()) / bursts : 0.0,
                        bursts ? truth / bursts : 0.0, mean, deviation, percentile(error, 0.05),
                        percentile(error, 0.95));
        }
        std::fflush(stdout);
    }
    if (csv)
        std::fclose(csv);
    return 0;
}
