// Fire-code failures of the BCCH engine model on single blocks, against the soft-bit weighting
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "bcch_engine.h"
#include "bcch_stimulus.h"
#include "gsm_coding.h"
#include "gsm_timing.h"
#include "system_info.h"

using namespace akebia;

namespace {

constexpr double kFrameSamples = 51.2e6 * 0.06 / 13.0;
constexpr double kBitSamples = 2457.6 / 13.0;

struct Block {
    std::array<BcchJob, 4> job;
    std::array<std::vector<uint64_t>, 4> words;
    gsm::Message message{};
};

void usage()
{
    std::fprintf(stderr,
                 "usage: bcch_blocks --kind static|faded --snr LOW HIGH [--blocks N] [--seed S] [--speed KMH]\n"
                 "                   [--offsets 6,5,-1] [--repeat]\n"
                 "an offset below zero is the unweighted engine's fixed shift; --repeat draws each block\n"
                 "again eight multiframes later and combines the soft bits of two failed blocks\n");
    std::exit(2);
}

}  // namespace

int main(int argc, char** argv)
{
    std::string kind;
    double snr_low = 0.0, snr_high = -1.0, speed = 50.0;
    int blocks = 4000;
    uint64_t seed = 77;
    std::vector<int> offsets{BcchEngine::kSoftWeightBits, -1};
    bool repeat = false;
    for (int a = 1; a < argc; ++a) {
        std::string option = argv[a];
        auto value = [&]() -> std::string {
            if (a + 1 >= argc)
                usage();
            return argv[++a];
        };
        if (option == "--kind")
            kind = value();
        else if (option == "--snr") {
            snr_low = std::stod(value());
            snr_high = std::stod(value());
        } else if (option == "--blocks")
            blocks = std::stoi(value());
        else if (option == "--seed")
            seed = std::stoull(value());
        else if (option == "--speed")
            speed = std::stod(value());
        else if (option == "--repeat")
            repeat = true;
        else if (option == "--offsets") {
            offsets.clear();
            std::stringstream list(value());
            std::string item;
            while (std::getline(list, item, ','))
                offsets.push_back(std::stoi(item));
        } else
            usage();
    }
    if ((kind != "static" && kind != "faded") || snr_high < snr_low || blocks <= 0 || offsets.empty())
        usage();
    const bool faded = kind == "faded";

    // Blocks with their ring words, drawn once for every offset. A repeated block is the
    // same cell eight multiframes later, with its own noise and the fading of that time.
    std::mt19937_64 random(seed);
    std::uniform_real_distribution<double> uniform(-1.0, 1.0);
    std::vector<Block> all;
    for (int n = 0; n < blocks; ++n) {
        BcchFading fading(speed, random());
        gsm::CellIdentity identity;
        identity.ci = uint16_t(2000 + n);
        identity.lac = uint16_t(100 + n % 7);
        identity.arfcn = 1 + n % 124;
        identity.neighbour_arfcns = {identity.arfcn, 1 + (identity.arfcn + 17) % 124};
        Block block;
        block.message = gsm::system_information(identity)[n % 4];
        const int tsc = n % 8;
        const double base = double((uint64_t(1) << 24) + random() % (uint64_t(1) << 38));
        const uint32_t frame = uint32_t(random() % 2000) * 51;
        const double frequency = 250.0 * uniform(random);
        const double snr_db = snr_low + (snr_high - snr_low) * (0.5 + 0.5 * uniform(random));
        for (int copy = 0; copy < (repeat ? 2 : 1); ++copy) {
        if (copy == 1)
            block = Block{block.job, {}, block.message};
        for (int b = 0; b < 4; ++b) {
            const uint32_t fn = frame + uint32_t(copy * 8 * 51) + 2 + uint32_t(b);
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
            job.burst = b;
            job.epoch = 1;
            job.tsc = tsc;
            const SchFetch request = BcchEngine::fetch_request(job);
            auto ring = BcchStimulus::ring(scene, request.time, request.count);
            for (int w = 0; w < request.count; ++w)
                block.words[b].push_back(ring[request.time + uint64_t(w)]);
        }
        all.push_back(block);
        }
    }

    std::printf("# bcch_blocks --kind %s --snr %g %g --blocks %d --seed %llu --speed %g\n", kind.c_str(), snr_low,
                snr_high, blocks, (unsigned long long)seed, speed);
    for (int offset : offsets) {
        BcchEngine::soft_weight_bits = offset;
        int failed = 0, wrong = 0, both = 0, combined_failed = 0, combined_wrong = 0;
        BcchSoftBits previous{};
        int previous_mask = 0;
        bool previous_failed = false;
        for (size_t index = 0; index < all.size(); ++index) {
            const Block& block = all[index];
            BcchEngine engine;
            std::vector<BcchResult> results;
            for (int b = 0; b < 4; ++b)
                results = engine.run(block.job[b], block.words[b]);
            if (results.size() != 1) {
                std::fprintf(stderr, "block without exactly one result\n");
                return 1;
            }
            const BcchResult& result = results[0];
            if (result.status != 0)
                ++failed;
            else if (result.octets != block.message)
                ++wrong;
            if (!repeat)
                continue;

            int mask = 0;
            for (int b = 0; b < 4; ++b)
                mask |= result.outcome[b] == kBcchEqualized ? 1 << b : 0;
            if (index % 2 == 0) {
                previous = engine.soft_bits(0);
                previous_mask = mask;
                previous_failed = result.status != 0;
                continue;
            }
            if (!previous_failed || result.status == 0)
                continue;

            // Both copies failed: sum their soft bits, each position only where it was equalized
            ++both;
            BcchSoftBits sum{};
            const BcchSoftBits& current = engine.soft_bits(0);
            for (int b = 0; b < 4; ++b)
                for (int i = 0; i < BcchEngine::kPayloadBits; ++i) {
                    int value = ((previous_mask >> b) & 1 ? previous[b][i] : 0) + ((mask >> b) & 1 ? current[b][i] : 0);
                    sum[b][i] = int8_t(std::clamp(value, -BcchEngine::kSoftLimit, BcchEngine::kSoftLimit));
                }
            BcchResult combined;
            BcchEngine::decode(sum, previous_mask | mask, combined);
            if (combined.status != 0)
                ++combined_failed;
            else if (combined.octets != block.message)
                ++combined_wrong;
        }
        std::printf("offset %d: %d of %zu blocks failed (%.2f%%), %d wrong past the fire code\n", offset, failed,
                    all.size(), 100.0 * failed / double(all.size()), wrong);
        if (repeat)
            std::printf("offset %d: %d of %d pairs failed twice, of which %d failed combined, %d combined wrong\n",
                        offset, both, blocks, combined_failed, combined_wrong);
        std::fflush(stdout);
    }
    BcchEngine::soft_weight_bits = BcchEngine::kSoftWeightBits;
    return 0;
}
