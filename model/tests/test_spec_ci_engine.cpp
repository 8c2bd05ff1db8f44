// C/I engine model against the C/I measurement engine section of the specification
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <vector>

#include "ci_engine.h"
#include "ci_stimulus.h"
#include "gsm_bursts.h"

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

// Words of a constant channel sample (I = 8, Q = 0) at one gain code
std::vector<uint64_t> constant_words(int count, int gain)
{
    const uint64_t word = (uint64_t(gain) << 32) | (uint64_t(8) << 24) | (uint64_t(8) << 8);
    return std::vector<uint64_t>(std::size_t(count), word);
}

// L: 256 e plus the table entry of the four bits below the leading one
void logarithm()
{
    check(CiEngine::logarithm(16500) == 3595, "L(16500)", double(CiEngine::logarithm(16500)), 3595);
    check(CiEngine::logarithm(2200) == 2849, "L(2200)", double(CiEngine::logarithm(2200)), 2849);
    check(CiEngine::logarithm(3) == 413, "L(3), mantissa below four bits", double(CiEngine::logarithm(3)), 413);
    check(CiEngine::logarithm(1) == 11 && CiEngine::logarithm(0) == 0, "L(1) is 11 and L(0) is 0");
    check(CiEngine::logarithm(uint64_t(1) << 44) == 256 * 44 + 11, "L(2^44)",
          double(CiEngine::logarithm(uint64_t(1) << 44)), 256 * 44 + 11);
}

// Burst: W' = max(W - (S >> 8) - (S >> 9), W >> 2), CI = ((L(21 S - 5 W') - L(16 W')) * 771) >> 8,
// less (2048 - CI) >> 4 below 2048. Training: SNR = ((L(S) - L(W)) * 771) >> 8
void ratios()
{
    check(CiEngine::burst_corrected(1000000, 100000) == 94141, "W' of S 10^6, W 10^5",
          double(CiEngine::burst_corrected(1000000, 100000)), 94141);
    check(CiEngine::burst_ratio(1000000, 100000) == 2924, "C/I of S 10^6, W 10^5",
          CiEngine::burst_ratio(1000000, 100000), 2924);
    check(CiEngine::burst_ratio(300000, 20000) == 3412, "C/I of S 300000, W 20000",
          CiEngine::burst_ratio(300000, 20000), 3412);
    check(CiEngine::burst_corrected(int64_t(1) << 30, int64_t(1) << 21) == 524288, "W' clamped at W / 4",
          double(CiEngine::burst_corrected(int64_t(1) << 30, int64_t(1) << 21)), 524288);
    check(CiEngine::burst_ratio(int64_t(1) << 30, int64_t(1) << 21) == 8724, "C/I of S 2^30, W 2^21",
          CiEngine::burst_ratio(int64_t(1) << 30, int64_t(1) << 21), 8724);
    check(CiEngine::burst_ratio(1000, 1000) == -128, "0 dB loses a sixteenth of 8 dB at the knee",
          CiEngine::burst_ratio(1000, 1000), -128);
    check(!CiEngine::burst_found(1000, 5000) && CiEngine::burst_found(1000, 4000),
          "a burst needs 21 S > 5 W'");
    check(CiEngine::burst_ratio(1000, 4000) == -5043, "C/I of S 1000, W 4000", CiEngine::burst_ratio(1000, 4000),
          -5043);
    check(CiEngine::burst_ratio(343597383681, 1445122277380) == -32768, "knee saturates at -32768",
          CiEngine::burst_ratio(343597383681, 1445122277380), -32768);
    check(CiEngine::uncorrected(1000, 100) == 2547, "SNR of S 1000, W 100", CiEngine::uncorrected(1000, 100), 2547);
    check(CiEngine::drift_share(3, -4, 5) == 5, "drift share of A (3, -4), B 5", double(CiEngine::drift_share(3, -4, 5)), 5);
    check(CiEngine::drift_share(int64_t(1) << 20, 0, int64_t(1) << 30) == 1024, "drift share after four shifts",
          double(CiEngine::drift_share(int64_t(1) << 20, 0, int64_t(1) << 30)), 1024);
    check(CiEngine::drift_share(-(int64_t(1) << 17) - 3, (int64_t(1) << 17) + 5, int64_t(1) << 20) == 32769,
          "drift share of magnitudes truncated by one shift",
          double(CiEngine::drift_share(-(int64_t(1) << 17) - 3, (int64_t(1) << 17) + 5, int64_t(1) << 20)), 32769);
    check(CiEngine::drift_share(7, 7, 0) == 0, "drift share of B 0 is 0");
    check(CiEngine::detected(301, 200) && !CiEngine::detected(300, 200) && !CiEngine::detected(0, 0),
          "found only when 2 S > 3 W");
    check(CiEngine::burst_ratio(5, 0) == 32767 && CiEngine::uncorrected(5, 0) == 32767, "W of 0 gives 32767");
    check(CiEngine::burst_ratio(int64_t(1) << 20, 3) == 32767 && CiEngine::uncorrected(int64_t(1) << 20, 3) == 14209,
          "W' of 0 gives 32767, the SNR stays", CiEngine::uncorrected(int64_t(1) << 20, 3), 14209);
    check(CiEngine::power_level(0, 6) == 32382, "power of P 0 at gain 6", CiEngine::power_level(0, 6), 32382);
    check(CiEngine::power_level(int64_t(1) << 20, 10) == 23096, "power of P 2^20 at gain 10",
          CiEngine::power_level(int64_t(1) << 20, 10), 23096);
    check(CiEngine::power_level(int64_t(1) << 40, 0) == 0, "power clamps at 0",
          CiEngine::power_level(int64_t(1) << 40, 0), 0);
}

// fq_time and fq_count of a tracking job, worked by hand for jb_start 10,000,000
void fetch()
{
    CiJob job;
    job.start = 10000000;
    const SchFetch fetch = CiEngine::fetch_request(job);
    check(fetch.time == 39063, "fq_time", double(fetch.time), 39063);
    check(fetch.count == 116, "fq_count", fetch.count, 116);
}

// Result record and type-4 report fields
void records()
{
    CiResult result;
    result.status = 0;
    result.context = 45;
    result.channel = 200;
    result.epoch = 171;
    result.tsc = 5;
    result.start = 0x123456789abcull;
    result.ci = -300;
    result.power = 9000;
    result.lag = -3;
    result.snr = 2000;
    const auto word = result.record();
    const uint32_t want[6] = {0x03002d06, 0xabc80005, 0x00001234, 0x56789abc, 0xfed42328, 0xfd0007d0};
    for (int w = 0; w < 6; ++w)
        check(word[std::size_t(w)] == want[w], "record word", double(word[std::size_t(w)]), double(want[w]));

    const CiResult back = CiResult::unpack(word);
    check(back.ci == -300 && back.lag == -3 && back.snr == 2000 && back.power == 9000 && back.tsc == 5 &&
              back.start == result.start && back.epoch == 171 && back.channel == 200 && back.context == 45,
          "unpack gives the fields back");

    result.status = 3;
    const auto timeout = result.record();
    check(timeout[0] == 0x03032d06 && timeout[4] == 0 && timeout[5] == 0, "status 3 clears words 4 and 5",
          double(timeout[4] | timeout[5]), 0);

    result.status = 0;
    const auto report = CiEngine::report_fields(result, 0x2d, 1234567);
    check(report.size() == 3 && report[0] == 0x2dc82dfd && report[1] == 0x0012d687 && report[2] == 0xfed42328,
          "type-4 report words 5 to 7", double(report[0]), double(0x2dc82dfd));
}

// A constant channel sample: phase j inc from grid sample 0, common gain scale, and the
// Burst sums from the decided bits, taps and samples of the trace, and the C/I from them
void burst_sums(const CiTrace& trace, const CiResult& result, int tsc)
{
    const auto& train = gsm::training_sequence(tsc);
    bool training = true;
    for (int i = 0; i < 26; ++i)
        training = training && trace.bits[std::size_t(61 + i)] == train[std::size_t(i)];
    check(training, "training bits 61 to 86 among the decided bits");
    int64_t s = 0, w = 0, a_i = 0, a_q = 0, b = 0;
    for (int n = 4; n <= 144; ++n) {
        int64_t y_i = 0, y_q = 0;
        for (int k = 0; k < 5; ++k) {
            int x = 1 - 2 * trace.bits[std::size_t(n - k)];
            y_i += x * trace.tap_i[std::size_t(k)];
            y_q += x * trace.tap_q[std::size_t(k)];
        }
        const int64_t e_i = trace.burst_sample_i[std::size_t(n)] - y_i, e_q = trace.burst_sample_q[std::size_t(n)] - y_q;
        const int64_t t = 2 * n - 147;
        const int64_t u_i = int64_t(std::floor(double(t * y_i) / 256.0)), u_q = int64_t(std::floor(double(t * y_q) / 256.0));
        s += y_i * y_i + y_q * y_q;
        w += e_i * e_i + e_q * e_q;
        a_i += u_i * e_i + u_q * e_q;
        a_q += u_i * e_q - u_q * e_i;
        b += u_i * u_i + u_q * u_q;
    }
    check(trace.burst_signal == s && trace.burst_residual == w, "burst S and W over bits 4 to 144",
          double(trace.burst_residual), double(w));
    check(trace.drift_i == a_i && trace.drift_q == a_q && trace.drift_energy == b, "drift sums A and B",
          double(trace.drift_energy), double(b));
    const int64_t d = CiEngine::drift_share(a_i, a_q, b);
    check(d <= w && result.ci == CiEngine::burst_ratio(s, w - d), "C/I from S and W - |A|^2 / B", result.ci,
          CiEngine::burst_ratio(s, w - d));
}

// back end recomputed from the grid samples
void front_end()
{
    CiJob job;
    job.start = 10000000;
    job.context = 7;
    job.channel = 33;
    job.tsc = 2;
    const SchFetch fetch = CiEngine::fetch_request(job);
    CiEngine engine;
    CiTrace trace;

    // Frequency 0: sample j is 512 exp(-i j pi/4)
    auto words = constant_words(fetch.count, 6);
    CiResult result = engine.run(job, words, &trace);
    check(trace.sample_i[0] == 0 && trace.sample_q[0] == -512, "r(122) at 0 Hz", double(trace.sample_q[0]), -512);
    check(trace.sample_i[1] == -362 && trace.sample_q[1] == -362, "r(123) at 0 Hz", double(trace.sample_i[1]),
          -362);
    check(trace.gain_min == 6, "gain code 6", trace.gain_min, 6);

    // 1000 Hz
    job.frequency = 1000;
    engine.run(job, words, &trace);
    check(trace.sample_i[0] == -506 && trace.sample_q[0] == -75, "r(122) at 1000 Hz", double(trace.sample_i[0]),
          -506);
    check(trace.sample_i[1] == -407 && trace.sample_q[1] == 310, "r(123) at 1000 Hz", double(trace.sample_i[1]),
          -407);
    check(trace.sample_i[58] == 258 && trace.sample_q[58] == 442, "r(180) at 1000 Hz", double(trace.sample_i[58]),
          258);

    // One word at gain 4 anywhere in the fetch scales every sample by 1/4
    job.frequency = 0;
    words[std::size_t(fetch.count - 1)] = (words.back() & 0xffffffffull) | (uint64_t(4) << 32);
    result = engine.run(job, words, &trace);
    check(trace.gain_min == 4 && trace.sample_q[0] == -128 && trace.sample_i[1] == -91,
          "gain 4 word sets the scale", double(trace.sample_q[0]), -128);

    // Correlation, window, S, W and P from the grid samples of random words
    uint64_t seed = 12345;
    for (auto& word : words) {
        seed = seed * 6364136223846793005ull + 1442695040888963407ull;
        word = (uint64_t(4 + (seed >> 62)) << 32) | ((seed >> 20) & 0xffffffffull);
    }
    job.frequency = 700;
    result = engine.run(job, words, &trace);
    const auto& train = gsm::training_sequence(job.tsc);
    auto r_i = [&](int j) { return trace.sample_i[std::size_t(j - 122)]; };
    auto r_q = [&](int j) { return trace.sample_q[std::size_t(j - 122)]; };
    int64_t h_i[25], h_q[25];
    bool correlation = true;
    for (int l = 0; l < 25; ++l) {
        int64_t c_i = 0, c_q = 0;
        for (int i = 0; i < 16; ++i) {
            int t = 1 - 2 * train[std::size_t(5 + i)];
            c_i += t * r_i(124 + l + 2 * i);
            c_q += t * r_q(124 + l + 2 * i);
        }
        h_i[l] = int64_t(std::floor((c_i + 8) / 16.0));
        h_q[l] = int64_t(std::floor((c_q + 8) / 16.0));
        correlation = correlation && h_i[l] == trace.correlation_i[std::size_t(l)] &&
                      h_q[l] == trace.correlation_q[std::size_t(l)];
    }
    check(correlation, "h(l) = (c(l) + 8) >> 4");
    int window = 0;
    int64_t best = -1;
    for (int l = 0; l <= 16; ++l) {
        int64_t e = 0;
        for (int k = 0; k < 5; ++k)
            e += h_i[l + 2 * k] * h_i[l + 2 * k] + h_q[l + 2 * k] * h_q[l + 2 * k];
        if (e > best) {
            best = e;
            window = l;
        }
    }
    check(trace.window == window && result.lag == window - 8, "window of largest energy", trace.window, window);
    int64_t s = 0, w = 0, p = 0;
    for (int n = 65; n <= 86; ++n) {
        int64_t y_i = 0, y_q = 0;
        for (int k = 0; k < 5; ++k) {
            int x = 1 - 2 * train[std::size_t(n - k - 61)];
            y_i += x * h_i[window + 2 * k];
            y_q += x * h_q[window + 2 * k];
        }
        int64_t e_i = r_i(2 * n - 8 + window) - y_i, e_q = r_q(2 * n - 8 + window) - y_q;
        s += y_i * y_i + y_q * y_q;
        w += e_i * e_i + e_q * e_q;
    }
    for (int i = 0; i < 16; ++i)
        p += r_i(128 + window + 2 * i) * r_i(128 + window + 2 * i) + r_q(128 + window + 2 * i) * r_q(128 + window + 2 * i);
    check(trace.signal == s && trace.residual == w && trace.training_power == p, "S, W and P",
          double(trace.residual), double(w));
    const int status = 2 * s > 3 * w ? 0 : 4;
    check(result.status == status, "found when 2 S > 3 W", result.status, status);
    check(result.snr == CiEngine::uncorrected(s, w) && result.power == CiEngine::power_level(p, 4),
          "SNR and power fields", result.snr, CiEngine::uncorrected(s, w));
    check(status == 0 || result.ci == -32768, "C/I of -32768 without a burst", result.ci, -32768);
    if (status == 0)
        burst_sums(trace, result, job.tsc);
    check(trace.gain_min == 4, "random words, gain 4", trace.gain_min, 4);
}

// All-zero words: no burst, floor C/I, W of 0, window 0 on the tie
void silence()
{
    CiJob job;
    job.start = 10000000;
    job.context = 9;
    job.channel = 1;
    job.epoch = 2;
    job.tsc = 7;
    CiEngine engine;
    const SchFetch fetch = CiEngine::fetch_request(job);
    std::vector<uint64_t> words(std::size_t(fetch.count), uint64_t(6) << 32);
    const CiResult result = engine.run(job, words);
    const auto word = result.record();
    check(word[0] == 0x03040906, "silence word 0", double(word[0]), double(0x03040906));
    check(word[1] == 0x02010007, "silence word 1", double(word[1]), double(0x02010007));
    check(word[4] == 0x80007e7e, "silence word 4", double(word[4]), double(0x80007e7e));
    check(word[5] == 0xf8007fff, "silence word 5", double(word[5]), double(0xf8007fff));
}

// Counters, last record and the clear
void registers()
{
    CiEngine engine;
    CiJob job;
    job.context = 3;
    engine.account(CiEngine::failed(job, 2));
    engine.account(CiEngine::failed(job, 2));
    engine.account(CiEngine::failed(job, 3));
    check(engine.read_register(2) == 2 && engine.read_register(3) == 1 && engine.read_register(0) == 0,
          "counters by status", engine.read_register(2), 2);
    check(engine.read_register(8) == 0x03030306, "register 8 is word 0 of the last record", engine.read_register(8),
          double(0x03030306));
    check(engine.read_register(5) == 0 && engine.read_register(7) == 0 && engine.read_register(14) == 0 &&
              engine.read_register(16) == 0,
          "other addresses read 0");
    engine.write_register(16, 2);
    check(engine.read_register(2) == 2, "bit 0 clear leaves the counters");
    engine.write_register(16, 1);
    check(engine.read_register(2) == 0 && engine.read_register(3) == 0, "clear");
    check(engine.read_register(8) == 0x03030306, "clear keeps the last record");
}

// Bursts from the scenario generator: a clean one, one at 10 dB, and noise alone
void bursts()
{
    CiEngine engine;
    CiTrace trace;
    int tsc = 0;
    auto measure = [&](CiScene scene, CiBurst& burst) {
        burst = CiStimulus::burst(scene);
        CiJob job;
        job.channel = scene.channel;
        job.start = burst.start;
        job.frequency = int(scene.frequency);
        job.tsc = scene.bsic & 7;
        const SchFetch fetch = CiEngine::fetch_request(job);
        std::vector<uint64_t> words;
        for (int w = 0; w < fetch.count; ++w)
            words.push_back(burst.ring.at(fetch.time + uint64_t(w)));
        tsc = job.tsc;
        return engine.run(job, words, &trace);
    };

    CiScene scene;
    scene.channel = 60;
    scene.bsic = 21;
    scene.interferer_db = -60.0;
    scene.frequency = 150.0;
    CiBurst burst;
    CiResult clean = measure(scene, burst);
    check(clean.status == 0 && clean.ci > 20 * 256 && std::abs(clean.lag) <= 3, "clean burst above 20 dB",
          clean.ci / 256.0, 20);
    check(trace.burst_signal > 100 * trace.burst_residual, "clean burst decided with S / W above 20 dB",
          double(trace.burst_signal) / double(trace.burst_residual), 100);
    burst_sums(trace, clean, tsc);

    double sum = 0.0;
    int found = 0;
    for (int n = 0; n < 16; ++n) {
        scene.interferer_db = -10.0;
        scene.seed = 100 + uint64_t(n);
        scene.fraction = 0.37 * n;
        const CiResult result = measure(scene, burst);
        if (result.status == 0) {
            sum += result.ci / 256.0 - burst.truth_db;
            ++found;
            burst_sums(trace, result, tsc);
        }
    }
    check(found == 16 && std::fabs(sum / 16) < 1.5, "16 bursts at 10 dB in noise, mean error", sum / 16, 0.0);

    int none = 0;
    for (int n = 0; n < 8; ++n) {
        scene.interferer_db = 40.0;
        scene.seed = 200 + uint64_t(n);
        none += measure(scene, burst).status == 4;
    }
    check(none >= 7, "noise alone gives no burst", none, 8);
}

}  // namespace

int main()
{
    logarithm();
    ratios();
    fetch();
    records();
    front_end();
    silence();
    registers();
    bursts();
    std::printf("test_spec_ci_engine: %d failure(s)\n", failures);
    return failures ? 1 : 0;
}
