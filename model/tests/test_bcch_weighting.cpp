// Soft-bit weighting of the BCCH engine model by each burst's training residual
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>

#include "bcch_engine.h"
#include "bcch_stimulus.h"
#include "gsm_coding.h"
#include "gsm_timing.h"
#include "system_info.h"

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

constexpr double kFrameSamples = 51.2e6 * 0.06 / 13.0;
constexpr double kBitSamples = 2457.6 / 13.0;

struct Block {
    std::array<BcchJob, 4> job;
    std::array<std::vector<uint64_t>, 4> words;
    gsm::Message message{};
};

// One block of a cell at snr_db, TU50 when faded, with start errors up to 2 bits and
// frequency errors up to 100 Hz as the unit testbench draws them
Block make_block(int n, double snr_db, bool faded, std::mt19937_64& random)
{
    std::uniform_real_distribution<double> uniform(-1.0, 1.0);
    BcchFading fading(50.0, random());
    gsm::CellIdentity identity;
    identity.ci = uint16_t(3000 + n);
    identity.lac = uint16_t(100 + n % 7);
    identity.arfcn = 1 + n % 124;
    identity.neighbour_arfcns = {identity.arfcn, 1 + (identity.arfcn + 17) % 124};
    Block block;
    block.message = gsm::system_information(identity)[n % 4];
    const int tsc = n % 8;
    const double base = double((uint64_t(1) << 24) + random() % (uint64_t(1) << 38));
    const uint32_t frame = uint32_t(random() % 2000) * 51;
    const double frequency = 250.0 * uniform(random);

    for (int b = 0; b < 4; ++b) {
        const uint32_t fn = frame + 2 + uint32_t(b);
        const double start = base + double(fn) * kFrameSamples;
        BcchScene scene;
        scene.burst = BcchStimulus::block_burst(block.message, tsc, b);
        scene.start = uint64_t(start);
        scene.frequency = frequency;
        scene.snr_db = snr_db;
        if (faded)
            scene.paths = fading.paths(double(fn) * gsm::kFramePeriodSeconds);
        scene.seed = random();

        BcchJob& job = block.job[b];
        job.context = n % 64;
        job.channel = n % 256;
        job.start = uint64_t(start + 2.0 * kBitSamples * uniform(random));
        job.frequency = int(std::lround(frequency + 100.0 * uniform(random)));
        job.slot = 0;
        job.burst = b;
        job.epoch = 1;
        job.tsc = tsc;
        const SchFetch request = BcchEngine::fetch_request(job);
        auto ring = BcchStimulus::ring(scene, request.time, request.count);
        for (int w = 0; w < request.count; ++w)
            block.words[b].push_back(ring[request.time + uint64_t(w)]);
    }
    return block;
}

// Shift against the residual, worked out by hand
void shift_rule()
{
    const struct {
        int64_t residual;
        int shift;
    } cases[] = {
        {0, 0}, {1, 0}, {127, 0}, {128, 1}, {255, 1}, {256, 2}, {16383, 7}, {16384, 8},
        {(int64_t(1) << 21) - 1, 14}, {int64_t(1) << 21, 15}, {int64_t(1) << 30, 15},
    };
    for (const auto& c : cases)
        check(BcchEngine::soft_shift(c.residual) == c.shift, "soft shift", double(BcchEngine::soft_shift(c.residual)),
              c.shift);
}

// Weaker bursts of a faded block give smaller soft values: over faded blocks, the mean
// magnitude of a burst must follow its SNR
void weighting(std::mt19937_64& random)
{
    double low_sum = 0.0, high_sum = 0.0;
    int low_count = 0, high_count = 0;
    for (int n = 0; n < 60; ++n) {
        Block block = make_block(n, 10.0, true, random);
        BcchEngine engine;
        for (int b = 0; b < 3; ++b) {
            engine.run(block.job[b], block.words[b]);
            const auto& soft = engine.soft_bits(0)[b];
            double magnitude = 0.0;
            for (int8_t v : soft)
                magnitude += std::abs(int(v));
            magnitude /= double(soft.size());
            if (magnitude == 0.0)
                continue;
            // SNR of this burst alone, from a block of one equalized burst
            BcchEngine alone;
            BcchJob job = block.job[b];
            job.burst = 3;
            auto results = alone.run(job, block.words[b]);
            if (results.size() != 1 || results[0].equalized != 1)
                continue;
            if (results[0].snr < 5 * 256) {
                low_sum += magnitude;
                ++low_count;
            } else if (results[0].snr > 12 * 256) {
                high_sum += magnitude;
                ++high_count;
            }
        }
    }
    check(low_count >= 10 && high_count >= 10, "bursts on both sides of the SNR split", low_count, high_count);
    const double low = low_count ? low_sum / low_count : 0.0, high = high_count ? high_sum / high_count : 0.0;
    std::printf("mean soft magnitude: %.1f over %d bursts below 5 dB, %.1f over %d above 12 dB\n", low, low_count,
                high, high_count);
    check(low < 0.5 * high, "faded bursts weigh less", low, 0.5 * high);
}

// Block failures of TU50 blocks at 9 to 10 dB. Without the weighting the model fails about
// 10% of them, with it about 2.6% (4,000 blocks each).
void block_failures(std::mt19937_64& random)
{
    const int blocks = 400;
    int failed = 0, wrong = 0;
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    for (int n = 0; n < blocks; ++n) {
        Block block = make_block(n, 9.0 + uniform(random), true, random);
        BcchEngine engine;
        std::vector<BcchResult> results;
        for (int b = 0; b < 4; ++b)
            results = engine.run(block.job[b], block.words[b]);
        if (results.size() != 1) {
            check(false, "one result per block", double(results.size()), 1);
            return;
        }
        if (results[0].status != 0)
            ++failed;
        else if (results[0].octets != block.message)
            ++wrong;
    }
    std::printf("TU50 at 9 to 10 dB: %d of %d blocks failed the fire code, %d wrong\n", failed, blocks, wrong);
    check(failed <= blocks / 20, "TU50 block failures at 9 to 10 dB at most 5%", failed, blocks / 20);
    check(wrong == 0, "no wrong message past the fire code", wrong, 0);
}

// A static block at 9 to 10 dB still decodes
void static_blocks(std::mt19937_64& random)
{
    int failed = 0;
    for (int n = 0; n < 100; ++n) {
        Block block = make_block(n, 9.0, false, random);
        BcchEngine engine;
        std::vector<BcchResult> results;
        for (int b = 0; b < 4; ++b)
            results = engine.run(block.job[b], block.words[b]);
        if (results.size() != 1 || results[0].status != 0 || results[0].octets != block.message)
            ++failed;
    }
    check(failed == 0, "static blocks at 9 dB", failed, 0);
}

}  // namespace

int main()
{
    std::mt19937_64 random(20240);
    shift_rule();
    weighting(random);
    block_failures(random);
    static_blocks(random);
    std::printf("test_bcch_weighting: %d failure(s)\n", failures);
    return failures ? 1 : 0;
}
