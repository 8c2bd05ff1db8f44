// Soft combining study of the BCCH engine model: a failed block and its repetition
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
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

struct Block {
    std::array<BcchJob, 4> job;
    std::array<std::vector<uint64_t>, 4> words;
};

// Block of one static cell at frame, context 9, on a quiet channel at snr_db
Block make_block(const gsm::Message& message, double base, uint32_t frame, double snr_db, uint64_t seed)
{
    Block block;
    for (int b = 0; b < 4; ++b) {
        const uint32_t fn = frame + 2 + uint32_t(b);
        const double start = base + double(fn) * kFrameSamples;
        BcchScene scene;
        scene.burst = BcchStimulus::block_burst(message, 3, b);
        scene.start = uint64_t(start);
        scene.snr_db = snr_db;
        scene.seed = seed * 4 + uint64_t(b);
        BcchJob& job = block.job[b];
        job.context = 9;
        job.channel = 40;
        job.start = uint64_t(start);
        job.slot = 2;
        job.burst = b;
        job.epoch = 1;
        job.tsc = 3;
        const SchFetch request = BcchEngine::fetch_request(job);
        auto ring = BcchStimulus::ring(scene, request.time, request.count);
        for (int w = 0; w < request.count; ++w)
            block.words[b].push_back(ring[request.time + uint64_t(w)]);
    }
    return block;
}

BcchResult run(BcchEngine& engine, const Block& block)
{
    std::vector<BcchResult> results;
    for (int b = 0; b < 4; ++b)
        results = engine.run(block.job[b], block.words[b]);
    return results.size() == 1 ? results[0] : BcchResult{};
}

}  // namespace

int main()
{
    gsm::CellIdentity cell;
    cell.ci = 777;
    cell.lac = 12;
    cell.arfcn = 40;
    cell.neighbour_arfcns = {40, 52};
    const gsm::Message message = gsm::system_information(cell)[0];
    const double base = double(uint64_t(1) << 30);

    // Pairs at 0 dB until one fails twice alone and passes combined
    int tried = 0, rescued = 0;
    for (uint64_t seed = 1; seed < 400 && rescued == 0; ++seed) {
        const uint32_t frame = uint32_t(seed) * 51 * 16;
        const Block first = make_block(message, base, frame, 0.0, seed);
        const Block second = make_block(message, base, frame + 408, 0.0, seed + 100000);

        BcchEngine::combine_entries = 0;
        BcchEngine alone;
        if (run(alone, first).status == 0 || run(alone, second).status == 0)
            continue;
        ++tried;

        BcchEngine::combine_entries = 6;
        const uint64_t before = BcchEngine::combined_blocks;
        BcchEngine engine;
        check(run(engine, first).status == 1, "first block fails with combining on", 0, 1);
        const BcchResult combined = run(engine, second);
        if (combined.status != 0)
            continue;
        ++rescued;
        check(combined.octets == message, "combined octets are the message");
        check(BcchEngine::combined_blocks == before + 1, "combined count", double(BcchEngine::combined_blocks - before), 1);

        // Repetition 10,000 samples late, half the distance, or another context: nothing is combined
        const uint64_t count = BcchEngine::combined_blocks;
        BcchEngine late;
        run(late, first);
        run(late, make_block(message, base + 10000.0, frame + 408, 0.0, seed + 100000));
        check(BcchEngine::combined_blocks == count, "no combining 10,000 samples off the repetition");
        BcchEngine early;
        run(early, first);
        run(early, make_block(message, base, frame + 204, 0.0, seed + 100000));
        check(BcchEngine::combined_blocks == count, "no combining at 204 frames");
        Block other = second;
        for (auto& job : other.job)
            job.context = 10;
        BcchEngine foreign;
        run(foreign, first);
        check(run(foreign, other).status == 1, "no combining across contexts", 0, 1);
        check(BcchEngine::combined_blocks == count, "no combined count across contexts");
    }
    BcchEngine::combine_entries = 0;
    std::printf("%d pairs failed twice alone, %d rescued by combining\n", tried, rescued);
    check(rescued == 1, "a pair rescued by combining", rescued, 1);
    std::printf("test_bcch_combining: %d failure(s)\n", failures);
    return failures ? 1 : 0;
}
