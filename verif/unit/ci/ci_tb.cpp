// C/I measurement engine against akebia::CiEngine, one result record per job
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "Vci_engine.h"
#include "verilated.h"

#include "ci_engine.h"
#include "ci_stimulus.h"

using namespace akebia;

namespace {

enum class Mode { Normal, Stale, Timeout, Unanswered, Reset };

const char* const kModeNames[] = {"normal", "stale", "timeout", "unanswered", "reset"};

struct Case {
    CiScene scene;
    CiJob job;
    Mode mode = Mode::Normal;
    int kind = 3;
    int slot = 0;
    int burst = 0;
    int start_error = 0;       // ADC samples between jb_start and the true start
    int stale_word = 0;
    int reset_after = 0;       // cycles after acceptance
    int reset_length = 2;
    double nominal = 0.0;      // C/I step of the scene
};

struct Word {
    int tag;
    uint64_t data;
    bool first, last, stale;
};

std::vector<Case> make_cases(int count, uint64_t seed)
{
    std::mt19937_64 random(seed);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    const double steps[] = {-5.0, 0.0, 5.0, 10.0, 15.0, 20.0, 25.0, 30.0};
    std::vector<Case> cases;
    for (int n = 0; n < count; ++n) {
        Case c;
        CiScene& s = c.scene;
        s.interference = CiInterference(n % 3);
        s.faded = (n / 3) % 2 == 1;
        c.nominal = steps[(n / 6) % 8];
        // An adjacent carrier leaks about 15 dB below its own power into the channel
        s.interferer_db = s.interference == CiInterference::Adjacent ? 15.0 - c.nominal : -c.nominal;
        const double level = uniform(random);
        s.channel = int(random() % 123) + 2 + (random() % 2 ? 129 : 0);
        s.side = random() % 2 ? 1 : -1;
        s.bsic = int(random() % 64);
        s.frequency = 600.0 * uniform(random) - 300.0;
        s.fraction = uniform(random);
        s.seed = random();
        if (random() % 15 == 0) {
            s.interference = CiInterference::Noise;
            s.interferer_db = 25.0;
            c.nominal = -25.0;
        }
        s.carrier_dbfs = CiStimulus::carrier_ceiling(s.interference, s.interferer_db) - 20.0 * level;

        c.job.context = int(random() % 64);
        c.job.channel = s.channel;
        c.job.frequency = int(std::lround(s.frequency + 200.0 * uniform(random) - 100.0));
        c.job.epoch = int(random() % 256);
        c.job.tsc = s.bsic & 7;
        c.kind = random() % 4 == 0 ? int(random() % 8) : CiEngine::kKind;
        c.slot = int(random() % 16);
        c.burst = int(random() % 4);
        c.start_error = int(random() % 379) - 189;
        c.stale_word = int(random() % 116);
        c.reset_after = 1 + int(random() % 15600);
        c.reset_length = 2 + int(random() % 3);
        const int r = int(random() % 20);
        if (r == 0)
            c.mode = Mode::Stale;
        else if (r == 1)
            c.mode = Mode::Timeout;
        else if (r == 2)
            c.mode = Mode::Unanswered;
        else if (r == 3)
            c.mode = Mode::Reset;
        cases.push_back(c);
    }

    // Fixed corners: a clean start, then one of every failure and a burst that is not there
    const Mode corners[] = {Mode::Normal, Mode::Reset, Mode::Stale, Mode::Timeout, Mode::Unanswered, Mode::Reset};
    for (int n = 0; n < 6 && n < count; ++n)
        cases[std::size_t(n)].mode = corners[n];
    cases[0].scene.interference = CiInterference::CoChannel;
    cases[0].scene.carrier_dbfs = -30.0;
    cases[0].scene.interferer_db = -30.0;
    cases[0].nominal = 30.0;
    cases[0].scene.faded = false;
    cases[0].start_error = 0;
    if (count > 6) {
        cases[6].mode = Mode::Normal;
        cases[6].scene.interference = CiInterference::Noise;
        cases[6].scene.interferer_db = 30.0;
        cases[6].nominal = -30.0;
        cases[6].scene.carrier_dbfs = CiStimulus::carrier_ceiling(CiInterference::Noise, 30.0);
    }
    if (count > 1)
        cases[1].reset_after = 40;      // in the fetch
    if (count > 5)
        cases[5].reset_after = 1000;    // in the training part
    return cases;
}

class Bench {
public:
    Bench() : context_(new VerilatedContext), top_(new Vci_engine(context_.get())) {}

    void tick()
    {
        top_->clk = 0;
        top_->eval();
        top_->clk = 1;
        top_->eval();
        ++cycle_;
    }

    Vci_engine& top() { return *top_; }
    uint64_t cycle() const { return cycle_; }

private:
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vci_engine> top_;
    uint64_t cycle_ = 0;
};

}  // namespace

int main(int argc, char** argv)
{
    const int count = argc > 1 ? std::atoi(argv[1]) : 240;
    const uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 7;
    const long traced = argc > 3 ? std::atol(argv[3]) : -1;
    std::vector<Case> cases = make_cases(count, seed);
    std::mt19937_64 random(seed ^ 0x5a5a);

    Bench bench;
    auto& top = bench.top();
    CiEngine model;

    int errors = 0, passed = 0, failed = 0, requests = 0, resets = 0, busy_reads = 0, busy_ones = 0;
    int statuses[5] = {0, 0, 0, 0, 0};
    int by_step[3][2] = {{0, 0}, {0, 0}, {0, 0}};
    int floor_taken = 0, floor_clamped = 0, detection_margin = 0, knee_taken = 0, drift_scaled = 0;
    uint64_t longest = 0, total_cycles = 0;
    int measured_jobs = 0;
    double lowest = 1e9, highest = -1e9;
    auto fail = [&](const char* what, size_t job, uint64_t got, uint64_t want) {
        if (errors < 40)
            std::printf("MISMATCH job %zu %s: rtl %llx model %llx\n", job, what, (unsigned long long)got,
                        (unsigned long long)want);
        ++errors;
    };

    // Reset with every input quiet
    top.rst = 1;
    top.jb_valid = 0;
    top.fq_ready = 0;
    top.fr_valid = 0;
    top.er_ready = 0;
    top.rg_request = 0;
    for (int i = 0; i < 5; ++i)
        bench.tick();
    top.rst = 0;

    std::deque<Word> pending;      // ring words still to be delivered, old and foreign tags included
    std::vector<Word> withheld;    // words of a timed-out fetch, sent during the next job
    int gap = 0;
    int previous_tag = -1;

    auto deliver = [&]() {
        top.fr_valid = 0;
        if (pending.empty())
            return;
        if (gap > 0) {
            --gap;
            return;
        }
        const Word& w = pending.front();
        top.fr_valid = 1;
        top.fr_tag = w.tag;
        top.fr_data = w.data;
        top.fr_first = w.first;
        top.fr_last = w.last;
        top.fr_stale = w.stale;
    };

    // One cycle with the ring answering
    auto cycle = [&]() {
        deliver();
        top.eval();
        const bool taken = top.fr_valid && top.fr_ready;
        bench.tick();
        if (taken && !pending.empty()) {
            pending.pop_front();
            gap = (random() % 5 == 0) ? int(random() % 4) : 0;
        }
        return taken;
    };

    auto register_access = [&](int address, bool write, uint32_t data) -> int64_t {
        top.rg_request = 1;
        top.rg_write = write;
        top.rg_address = address;
        top.rg_write_data = data;
        for (int i = 0; i < 40; ++i) {
            cycle();
            top.rg_request = 0;
            if (top.rg_reply)
                return top.rg_read_data;
        }
        return -1;
    };

    for (size_t n = 0; n < cases.size(); ++n) {
        Case& c = cases[n];
        const CiBurst burst = CiStimulus::burst(c.scene);
        c.job.start = uint64_t(int64_t(burst.start) + c.start_error);
        const SchFetch fetch = CiEngine::fetch_request(c.job);
        std::vector<uint64_t> words;
        for (int w = 0; w < fetch.count; ++w) {
            auto it = burst.ring.find(fetch.time + uint64_t(w));
            if (it == burst.ring.end()) {
                std::printf("job %zu: stimulus lacks ring word %d of the fetch\n", n, w);
                return 1;
            }
            words.push_back(it->second);
        }

        // Model first, so that register reads during the job can be checked against both records
        const auto counters_before = model.counters;
        const auto last_before = model.last;
        CiResult expected;
        if (c.mode == Mode::Stale) {
            expected = CiEngine::failed(c.job, 2);
            model.account(expected);
        } else if (c.mode == Mode::Timeout || c.mode == Mode::Unanswered) {
            expected = CiEngine::failed(c.job, 3);
            model.account(expected);
        } else {
            CiTrace trace;
            expected = model.run(c.job, words, &trace);
            // Which branch of the floor, the knee, the drift scaling and the detection rule the job took
            const int64_t s = trace.burst_signal, w = trace.burst_residual - trace.drift_explained;
            const int64_t floor = (s >> 8) + (s >> 9);
            if (expected.status == 0 && w - floor < (w >> 2))
                ++floor_clamped;
            else if (expected.status == 0 && floor > 0)
                ++floor_taken;
            if (expected.status == 0 && expected.ci < CiEngine::kDecisionKnee)
                ++knee_taken;
            if (expected.status == 0 && (std::llabs(trace.drift_i) >> 17 || std::llabs(trace.drift_q) >> 17))
                ++drift_scaled;
            if (expected.status == 4 && trace.signal > trace.residual)
                ++detection_margin;
        }
        const auto want = expected.record();

        top.jb_valid = 1;
        top.jb_kind = c.kind;
        top.jb_context = c.job.context;
        top.jb_channel = c.job.channel;
        top.jb_start = c.job.start;
        top.jb_frequency = uint16_t(c.job.frequency);
        top.jb_slot = c.slot;
        top.jb_burst = c.burst;
        top.jb_epoch = c.job.epoch;
        top.jb_tsc = c.job.tsc;
        const int errors_before = errors;
        uint64_t accepted_at = 0, raised_at = 0, result_at = 0;
        bool accepted = false, raised = false, reset_done = false, exact_read = false;
        int raised_tag = -1;
        int read_address = -1;
        std::vector<uint32_t> record;
        bool finished = false;
        const uint64_t deadline = bench.cycle() + 200000;
        const int read_addresses[] = {0, 1, 2, 3, 4, 5, 8, 9, 10, 11, 12, 13};

        while (!finished && bench.cycle() < deadline) {
            top.fq_ready = c.mode == Mode::Unanswered ? 0 : (random() % 4) != 0;
            top.er_ready = (random() % 3) != 0;
            top.rg_request = 0;
            if (read_address < 0 && random() % 2 == 0) {
                read_address = read_addresses[random() % 12];
                exact_read = false;
                top.rg_request = 1;
                top.rg_write = 0;
                top.rg_address = read_address;
                top.rg_write_data = 0;
            }
            deliver();
            top.eval();
            const bool job_fire = top.jb_valid && top.jb_ready;
            const bool request_fire = top.fq_valid && top.fq_ready;
            const bool word_fire = top.fr_valid && top.fr_ready;
            const bool result_fire = top.er_valid && top.er_ready;
            // Each job raises its request with the next tag, whether or not the request is taken
            if (top.fq_valid && !raised && accepted) {
                raised = true;
                raised_at = bench.cycle();
                raised_tag = top.fq_tag;
                if (previous_tag >= 0 && raised_tag != ((previous_tag + 1) & 15))
                    fail("fq_tag", n, uint64_t(raised_tag), uint64_t((previous_tag + 1) & 15));
                previous_tag = raised_tag;
            }
            if (top.er_valid && result_at == 0 && accepted)
                result_at = bench.cycle();
            const uint32_t result_word = top.er_data;
            const bool result_first = top.er_first, result_last = top.er_last;
            const int tag = top.fq_tag;
            const uint64_t time = top.fq_time;
            const int count_words = top.fq_count;
            const int channel = top.fq_channel;
            bench.tick();

            if (read_address >= 0 && top.rg_reply) {
                const uint32_t value = top.rg_read_data;
                bool good;
                uint32_t reference;
                if (read_address < 5) {
                    reference = counters_before[std::size_t(read_address)];
                    good = value == reference ||
                           (!exact_read && read_address == expected.status && value == reference + 1);
                } else if (read_address == 5) {
                    reference = 1;
                    good = value <= 1;
                    busy_ones += int(value);
                } else {
                    reference = want[std::size_t(read_address - 8)];
                    good = value == last_before[std::size_t(read_address - 8)] || value == reference;
                }
                if (!good) {
                    char name[64];
                    std::snprintf(name, sizeof name, "register %d read %s", read_address,
                                  exact_read ? "in the first cycle after reset" : "during the job");
                    fail(name, n, value, reference);
                }
                ++busy_reads;
                read_address = -1;
            }
            if (job_fire) {
                accepted = true;
                accepted_at = bench.cycle();
                top.jb_valid = 0;
            }
            if (word_fire && !pending.empty()) {
                pending.pop_front();
                gap = (random() % 5 == 0) ? int(random() % 4) : 0;
            }
            if (long(n) == traced && (job_fire || request_fire || result_fire))
                std::printf("  cycle %llu:%s%s%s tag %d word %08x\n", (unsigned long long)bench.cycle(),
                            job_fire ? " job" : "", request_fire ? " request" : "", result_fire ? " result" : "", tag,
                            result_word);
            if (request_fire) {
                ++requests;
                if (time != fetch.time)
                    fail("fq_time", n, time, fetch.time);
                if (count_words != fetch.count)
                    fail("fq_count", n, uint64_t(count_words), uint64_t(fetch.count));
                if (channel != c.job.channel)
                    fail("fq_channel", n, uint64_t(channel), uint64_t(c.job.channel));
                if (tag != raised_tag)
                    fail("fq_tag changed while fq_valid was high", n, uint64_t(tag), uint64_t(raised_tag));
                std::vector<Word> fresh;
                std::vector<Word>& target = c.mode == Mode::Timeout ? withheld : fresh;
                target.clear();
                for (int w = 0; w < fetch.count; ++w) {
                    if (random() % 40 == 0)
                        target.push_back(Word{(tag + 7) & 15, random() & 0xfffffffffULL, true, true, false});
                    const bool stale = c.mode == Mode::Stale && w == c.stale_word % fetch.count;
                    const uint64_t data = stale ? (random() & 0xfffffffffULL) : words[std::size_t(w)];
                    target.push_back(Word{tag, data, w == 0, w == fetch.count - 1, stale});
                }
                pending.insert(pending.end(), fresh.begin(), fresh.end());
            }
            if (result_fire) {
                if (record.empty() && !result_first)
                    fail("er_first", n, 0, 1);
                if (result_last != (record.size() + 1 == want.size()))
                    fail("er_last", n, result_last, !result_last);
                record.push_back(result_word);
                if (result_last)
                    finished = true;
            }

            // Reset in mid-burst, with the job offered again from the first cycle after it
            if (c.mode == Mode::Reset && !reset_done && accepted && result_at == 0 &&
                bench.cycle() - accepted_at >= uint64_t(c.reset_after)) {
                reset_done = true;
                ++resets;
                if (long(n) == traced)
                    std::printf("  cycle %llu: reset for %d cycles\n", (unsigned long long)bench.cycle(), c.reset_length);
                read_address = -1;
                top.rg_request = 0;
                top.jb_valid = 1;
                top.rst = 1;
                for (int i = 0; i < c.reset_length; ++i) {
                    top.fq_ready = (random() % 2) != 0;
                    top.er_ready = 1;
                    deliver();
                    top.eval();
                    if (top.jb_ready)
                        fail("jb_ready in reset", n, 1, 0);
                    if (top.fr_ready)
                        fail("fr_ready in reset", n, 1, 0);
                    if (i > 0 && (top.fq_valid || top.er_valid || top.rg_reply))
                        fail("fq_valid, er_valid or rg_reply after the first cycle of reset", n, 1, 0);
                    bench.tick();
                }
                top.rst = 0;

                // First cycle: a counter read and the job again, which waits for jb_ready
                read_address = int(random() % 5);
                exact_read = true;
                top.rg_request = 1;
                top.rg_write = 0;
                top.rg_address = read_address;
                top.fq_ready = 1;
                deliver();
                top.eval();
                if (top.jb_ready)
                    fail("jb_ready in the first cycle after reset", n, 1, 0);
                if (top.fq_valid || top.er_valid)
                    fail("fq_valid or er_valid in the first cycle after reset", n, 1, 0);
                const bool taken = top.fr_valid && top.fr_ready;
                bench.tick();
                if (taken && !pending.empty())
                    pending.pop_front();
                top.rg_request = 0;
                if (top.rg_reply) {
                    if (top.rg_read_data != counters_before[std::size_t(read_address)])
                        fail("counter read in the first cycle after reset", n, top.rg_read_data,
                             counters_before[std::size_t(read_address)]);
                    read_address = -1;
                }
                deliver();
                top.eval();
                if (!top.jb_ready)
                    fail("jb_ready low in the second cycle after reset", n, 0, 1);
                accepted = false;
                raised = false;
                result_at = 0;
                record.clear();
            }
        }
        if (!finished) {
            std::printf("job %zu (%s): no result within %d cycles\n", n, kModeNames[int(c.mode)], 200000);
            ++errors;
            break;
        }

        // Late words of a timed-out fetch arrive during the next job
        if (!withheld.empty()) {
            pending.insert(pending.end(), withheld.begin(), withheld.end());
            withheld.clear();
        }
        top.eval();
        if (top.fq_valid)
            fail("fq_valid still high after the result", n, 1, 0);

        if (c.mode == Mode::Timeout || c.mode == Mode::Unanswered) {
            const uint64_t wait = result_at - raised_at;
            if (wait < uint64_t(SchEngine::kFetchTimeoutCycles) || wait > uint64_t(SchEngine::kFetchTimeoutCycles) + 200)
                fail("cycles from the request to a timeout result", n, wait, SchEngine::kFetchTimeoutCycles);
        }

        // Register 6 against the handshake-to-result count of this job
        const uint64_t measured = result_at - accepted_at;
        const int64_t register6 = register_access(6, false, 0);
        if (register6 < 0 || uint64_t(register6) > measured || uint64_t(register6) + 8 < measured)
            fail("register 6", n, uint64_t(register6), measured);

        ++statuses[expected.status];
        if (expected.status == 0 && c.mode != Mode::Reset) {
            total_cycles += measured;
            ++measured_jobs;
            longest = std::max(longest, measured);
            lowest = std::min(lowest, expected.ci / 256.0);
            highest = std::max(highest, expected.ci / 256.0);
            ++by_step[int(c.scene.interference)][c.scene.faded ? 1 : 0];
        }
        if (record.size() != want.size()) {
            fail("record length", n, record.size(), want.size());
        } else {
            for (size_t w = 0; w < want.size(); ++w) {
                if (record[w] != want[w]) {
                    if (errors < 40)
                        for (size_t v = 0; v < want.size(); ++v)
                            std::printf("  word %zu rtl %08x model %08x%s\n", v, record[v], want[v],
                                        record[v] != want[v] ? "  <" : "");
                    char name[32];
                    std::snprintf(name, sizeof name, "record word %zu", w);
                    fail(name, n, record[w], want[w]);
                    break;
                }
            }
        }
        if (errors == errors_before)
            ++passed;
        else
            ++failed;
        if (count <= 20 || n % 20 == 0 || errors != errors_before)
            std::printf("job %3zu %-10s %-9s %-6s step %5.1f truth %6.2f status %d ci %7.2f lag %3d cycles %llu\n",
                        n, kModeNames[int(c.mode)],
                        c.scene.interference == CiInterference::Noise       ? "noise"
                        : c.scene.interference == CiInterference::CoChannel ? "co-chan"
                                                                            : "adjacent",
                        c.scene.faded ? "tu50" : "static", c.nominal, burst.truth_db, expected.status,
                        expected.ci / 256.0, expected.lag, (unsigned long long)measured);
    }

    // Registers at rest, then the clear
    int errors_before = errors;
    for (int address : {0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 20, 4095}) {
        const int64_t value = register_access(address, false, 0);
        if (value < 0 || uint32_t(value) != model.read_register(address))
            fail("register at rest", size_t(address), uint64_t(value), model.read_register(address));
    }
    if (register_access(16, true, 2) < 0)
        fail("reply to a write of 2 to register 16", 16, 0, 1);
    if (register_access(0, true, 1) < 0)
        fail("reply to a write to register 0", 0, 0, 1);
    for (int address = 0; address < 5; ++address) {
        const int64_t value = register_access(address, false, 0);
        if (value < 0 || uint32_t(value) != model.read_register(address))
            fail("counter after writes that do not clear", size_t(address), uint64_t(value),
                 model.read_register(address));
    }
    if (register_access(16, true, 1) < 0)
        fail("reply to the clear", 16, 0, 1);
    model.write_register(16, 1);
    for (int address : {0, 1, 2, 3, 4, 8, 13}) {
        const int64_t value = register_access(address, false, 0);
        if (value < 0 || uint32_t(value) != model.read_register(address))
            fail("register after the clear", size_t(address), uint64_t(value), model.read_register(address));
    }
    if (errors == errors_before)
        ++passed;
    else
        ++failed;

    // Every case of the testbench must have occurred
    if (count >= 7 && (statuses[0] == 0 || statuses[2] == 0 || statuses[3] == 0 || statuses[4] == 0 || resets == 0 ||
                       busy_ones == 0)) {
        std::printf("coverage: a status, a reset or a busy read did not occur\n");
        ++errors;
        ++failed;
    }

    if (count >= 120 &&
        (floor_taken == 0 || floor_clamped == 0 || detection_margin == 0 || knee_taken == 0 || drift_scaled == 0)) {
        std::printf("coverage: the floor, its clamp, the knee, a drift sum of 2^17 or more or a burst between W "
                    "and 1.5 W did not occur\n");
        ++errors;
        ++failed;
    }

    std::printf("statuses: %d measured, %d stale, %d timeout, %d no burst; %d resets\n", statuses[0], statuses[2],
                statuses[3], statuses[4], resets);
    std::printf("measured jobs by interference (static/tu50): noise %d/%d, co-channel %d/%d, adjacent %d/%d; "
                "model C/I %.1f to %.1f dB\n",
                by_step[0][0], by_step[0][1], by_step[1][0], by_step[1][1], by_step[2][0], by_step[2][1], lowest,
                highest);
    std::printf("floor taken off W - D in %d measured jobs and clamped at (W - D) / 4 in %d, knee in %d, drift "
                "sums scaled in %d, %d jobs with W < S <= 1.5 W\n",
                floor_taken, floor_clamped, knee_taken, drift_scaled, detection_margin);
    std::printf("cycles from job to result: mean %.0f, largest %llu\n",
                measured_jobs ? double(total_cycles) / measured_jobs : 0.0, (unsigned long long)longest);
    std::printf("register reads during jobs: %d, busy seen %d times\n", busy_reads, busy_ones);
    std::printf("fetch requests checked: %d, mismatches: %d\n", requests, errors);
    std::printf("%d passed, %d failed\n", passed, failed);
    return errors == 0 ? 0 : 1;
}
