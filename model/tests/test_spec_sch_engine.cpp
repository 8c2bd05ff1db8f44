// Sync-burst engine model against the synchronization-burst engine section of the specification
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <vector>

#include "gmsk.h"
#include "gsm_bursts.h"
#include "gsm_coding.h"
#include "prng.h"
#include "sch_engine.h"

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
constexpr double kBit = 12288.0 / 65.0;

// Sample j at jb_start + 41 T + (j - 76 - N) T/2, a channel sample of frame m standing for
// 128 m + 127 - 1023.5 (Synchronization-burst engine, Fetch window)
void grid()
{
    const double acquisition = 4096.0 * (41.0 * kBit - (76 + 32) * kBit / 2 - 127.0 + 1023.5);
    const double tracking = 4096.0 * (41.0 * kBit - (76 + 8) * kBit / 2 - 127.0 + 1023.5);
    check(std::llround(acquisition) == -6394266, "G for acquisition from the grid", acquisition, -6394266);
    check(std::llround(tracking) == 2897731, "G for tracking from the grid", tracking, 2897731);
    check(std::llround(4096.0 * kBit / 2) == 387167 || std::fabs(4096.0 * kBit / 2 - 387167) <= 0.5,
          "half-bit step of 387167", 4096.0 * kBit / 2, 387167);
    check(SchEngine::grid_offset(0) == -6394266 && SchEngine::grid_offset(1) == 2897731, "grid offsets of the model",
          double(SchEngine::grid_offset(0)), -6394266);
    check(SchEngine::window_samples(0) == 351 && SchEngine::window_samples(1) == 303, "grid lengths J");
}

// fq_time = ((P >> 19) - 3) >> 1 and fq_count = ((Q_(J-1) >> 19) + 4) / 2 + 1 (Fetch window, and
// the scheduler's Jobs table)
void fetch_window()
{
    const int64_t offset[2] = {-6394266, 2897731};
    const int samples[2] = {351, 303};
    // The scheduler's F and L for the same window
    const int64_t first[2] = {-1946, 323};
    const int64_t last[2] = {32034, 29765};
    Random random(17, 2);
    bool same = true, counts = true, scheduler = true;
    int64_t odd_count = 0;
    int odd_kind = -1, odd_times = 0;
    for (int n = 0; n < 200000; ++n) {
        const int kind = n & 1;
        const uint64_t start = (random.next() >> 20) + 100000;
        const int64_t p = int64_t(start) * 4096 + offset[kind];
        const int64_t time = ((p >> 19) - 3) >> 1;
        const int64_t q = p - (int64_t(1) << 20) * time + int64_t(samples[kind] - 1) * 387167;
        const int64_t count = ((q >> 19) + 4) / 2 + 1;

        SchJob job;
        job.kind = kind;
        job.start = start;
        const SchFetch fetch = SchEngine::fetch_request(job);
        same = same && int64_t(fetch.time) == time && fetch.count == count;
        if (kind == 0 ? (count != 133 && count != 134) : (count != 116 && count != 117)) {
            counts = false;
            odd_count = count;
            odd_kind = kind;
            ++odd_times;
        }
        scheduler = scheduler && time == (int64_t(start) + first[kind]) / 256 &&
                    time + count - 1 == (int64_t(start) + last[kind]) / 256;
    }
    check(same, "fetch request by the formula");
    char text[120];
    std::snprintf(text, sizeof text, "133 or 134 words for acquisition, 116 or 117 for tracking (kind %d, %d of 200,000)",
                  odd_kind, odd_times);
    check(counts, text, double(odd_count), odd_kind == 0 ? 134 : 117);
    check(scheduler, "the scheduler's F and L describe the same window");
}

// Ring words of one channel carrying an SCH made by the GSM library, sampled at the channel-sample instants
struct Scene {
    int bsic = 0;
    uint32_t fn = 0;
    uint64_t start = 0;        // ADC index of the first tail bit
    double frequency = 0.0;
    int code = 6;
    double level = 40.0;       // ring steps
    double noise = 0.0;        // ring steps per component
    uint64_t seed = 1;
};

std::vector<uint64_t> ring_words(const Scene& scene, const SchFetch& fetch)
{
    Random random(scene.seed, 3);
    const int lead = 64;
    std::vector<uint8_t> bits(std::size_t(lead + gsm::kBurstBits + lead));
    for (auto& bit : bits)
        bit = uint8_t(random.bit());
    const gsm::Burst burst = gsm::sch_burst(gsm::sch_encode(gsm::sch_info(scene.bsic, scene.fn)).data());
    for (int n = 0; n < gsm::kBurstBits; ++n)
        bits[std::size_t(lead + n)] = burst[std::size_t(n)];
    std::vector<int8_t> alpha(bits.size());
    gsm::differential_encode(bits.data(), bits.size(), alpha.data());

    auto byte = [](double v) {
        long value = std::lround(v);
        return int(value > 127 ? 127 : value < -127 ? -127 : value);
    };
    std::vector<uint64_t> words;
    for (int w = 0; w < fetch.count; ++w) {
        uint64_t word = uint64_t(scene.code) << 32;
        for (int half = 0; half < 2; ++half) {
            const int64_t frame = int64_t(2 * (fetch.time + uint64_t(w))) + half;
            const double at = double(frame * 128 + 127) - 1023.5;
            const double t = (at - double(scene.start)) / kBit + lead;
            const double phase = gsm::gmsk_phase(alpha.data(), alpha.size(), t) +
                                 2.0 * kPi * scene.frequency * (at - double(scene.start)) / 51.2e6;
            const int i = byte(scene.level * std::cos(phase) + scene.noise * random.gaussian());
            const int q = byte(scene.level * std::sin(phase) + scene.noise * random.gaussian());
            word |= (uint64_t(uint8_t(i)) << (8 + 16 * half)) | uint64_t(uint8_t(q)) << (16 * half);
        }
        words.push_back(word);
    }
    return words;
}

uint32_t spec_frame_number(uint32_t t1, uint32_t t2, uint32_t t3)
{
    return (51 * ((t3 + 52 - t2) % 26) + t3 + 1326 * t1) % 2715648;
}

// BSIC, frame number, start, frequency and power (Decoder and fields, Timing and channel, Power, Result record)
void decode()
{
    struct Case {
        int kind;
        int bsic;
        uint32_t fn;
        double error_bits;     // job start against the true start
        double frequency;      // true carrier offset
        int job_frequency;
    };
    const Case cases[] = {
        {0, 45, 1286, 5.0, 250.0, 150},
        {0, 0, 2715638, -12.0, -280.0, 0},
        {0, 63, 52, 14.0, 0.0, -200},
        {1, 17, 400001 * 51 % 2715648 + 21, 2.0, 120.0, 100},
        {1, 33, 11, -3.0, -60.0, -100},
    };
    int index = 0;
    for (const Case& c : cases) {
        ++index;
        Scene scene;
        scene.bsic = c.bsic;
        scene.fn = c.fn;
        scene.start = 50000000 + uint64_t(index) * 777;
        scene.frequency = c.frequency;
        scene.seed = uint64_t(index);

        SchJob job;
        job.kind = c.kind;
        job.context = 9;
        job.channel = 77;
        job.epoch = 3;
        job.start = uint64_t(std::llround(double(scene.start) + c.error_bits * kBit));
        job.frequency = c.job_frequency;
        const SchFetch fetch = SchEngine::fetch_request(job);
        const std::vector<uint64_t> words = ring_words(scene, fetch);

        SchEngine engine;
        const SchResult result = engine.run(job, words);
        const auto record = result.record();

        char text[120];
        std::snprintf(text, sizeof text, "case %d decodes", index);
        check(result.status == 0, text, result.status, 0);
        std::snprintf(text, sizeof text, "case %d BSIC", index);
        check(result.bsic == c.bsic, text, result.bsic, c.bsic);

        // T1, T2 and T3 of the frame, and the frame number by the engine's formula
        const uint32_t t1 = c.fn / 1326, t2 = c.fn % 26, t3 = c.fn % 51;
        std::snprintf(text, sizeof text, "case %d frame number", index);
        check(result.frame_number == c.fn && spec_frame_number(t1, t2, t3) == c.fn, text, result.frame_number, c.fn);

        const double timing = double(result.timing) / 16.0 - double(scene.start);
        std::snprintf(text, sizeof text, "case %d start of the first tail bit within 24 samples", index);
        check(std::fabs(timing) <= 24.0, text, timing, 0);

        const double residual = double(int16_t(uint16_t(result.frequency)));
        std::snprintf(text, sizeof text, "case %d residual frequency", index);
        check(std::fabs(residual - (c.frequency - c.job_frequency)) <= 60.0, text, residual,
              c.frequency - c.job_frequency);

        // 40 steps at code 6 is 640 in the 18-bit scale, 46.2 dB below 2^34
        const double power = 256.0 * 10.0 * std::log10(std::ldexp(1.0, 34) / (640.0 * 640.0));
        std::snprintf(text, sizeof text, "case %d power", index);
        check(std::fabs(result.power - power) <= 64.0, text, result.power, power);

        // Record words
        const auto info = gsm::sch_info_bits(gsm::sch_info(c.bsic, c.fn));
        uint32_t u = 0;
        for (int b = 0; b < 25; ++b)
            u |= uint32_t(info[std::size_t(b)]) << b;
        std::snprintf(text, sizeof text, "case %d record words", index);
        check(record[0] == (uint32_t(c.kind) << 24 | 9u << 8 | 8u) && record[1] == (3u << 24 | 77u << 16 | uint32_t(c.bsic)) &&
                  record[2] == c.fn && record[3] == uint32_t(result.timing >> 32) &&
                  record[4] == uint32_t(result.timing) && record[7] == u,
              text, record[7], u);

        // Registers 0 to 4 count results by status, 8 to 15 hold the last record
        bool registers = engine.read_register(0) == 1 && engine.read_register(1) == 0 && engine.read_register(7) == 0;
        for (int w = 0; w < 8; ++w)
            registers = registers && engine.read_register(8 + w) == record[std::size_t(w)];
        std::snprintf(text, sizeof text, "case %d result counters and last record", index);
        check(registers, text);
    }
}

// Noise alone, and a stale fetch with only its first two words (Result record, Fetch failures and reset)
void failures_and_records()
{
    SchJob job;
    job.kind = 0;
    job.context = 5;
    job.channel = 200;
    job.epoch = 1;
    job.start = 80000000;
    const SchFetch fetch = SchEngine::fetch_request(job);
    Random random(5, 9);
    std::vector<uint64_t> words;
    for (int w = 0; w < fetch.count; ++w) {
        uint64_t word = uint64_t(6) << 32;
        for (int b = 0; b < 4; ++b)
            word |= uint64_t(uint8_t(int(std::lround(30.0 * random.gaussian())))) << (8 * b);
        words.push_back(word);
    }
    SchEngine engine;
    const SchResult noise = engine.run(job, words);
    check(noise.status == 4 || noise.status == 1, "noise gives no burst or a parity failure", noise.status, 4);

    const auto stale = SchEngine::failed(job, 2).record();
    check(stale[0] == (2u << 16 | 5u << 8 | 8u) && stale[1] == (1u << 24 | 200u << 16), "stale record header",
          stale[0], double(2u << 16 | 5u << 8 | 8u));
    bool zero = true;
    for (int w = 2; w < 8; ++w)
        zero = zero && stale[std::size_t(w)] == 0;
    check(zero, "stale record words after word 1 are zero");
}

}  // namespace

int main()
{
    grid();
    fetch_window();
    decode();
    failures_and_records();
    std::printf("test_spec_sch_engine: %d failure(s)\n", failures);
    return failures ? 1 : 0;
}
