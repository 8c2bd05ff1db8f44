// Synchronization-burst engine against akebia::SchEngine, one result record per job
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <vector>

#include "Vsch_engine.h"
#include "Vsch_engine___024root.h"
#include "verilated.h"

#include "sch_engine.h"
#include "sch_stimulus.h"

using namespace akebia;

namespace {

enum class Mode { Normal, Stale, Timeout, Reset };

struct Case {
    SchJob job;
    SchScene scene;
    Mode mode = Mode::Normal;
    int stale_word = 0;
};

struct Word {
    int tag;
    uint64_t data;
    bool first, last, stale;
    int gap;
};

const std::vector<SchPath> kProfiles[] = {
    {SchPath{0.0, {1.0, 0.0}}},
    {SchPath{0.0, {1.0, 0.0}}, SchPath{1.0, std::polar(0.7, 1.0)}},
    {SchPath{0.0, {1.0, 0.0}}, SchPath{1.0, std::polar(0.6, 2.0)}, SchPath{2.0, std::polar(0.4, -1.0)}},
    {SchPath{0.3, {1.0, 0.0}}, SchPath{2.6, std::polar(0.5, -2.0)}},
};

std::vector<Case> make_cases(int count, uint64_t seed)
{
    std::mt19937_64 random(seed);
    std::uniform_real_distribution<double> uniform(-1.0, 1.0);
    const double snrs[] = {-3.0, 3.0, 6.0, 9.0, 12.0, 20.0, 40.0};
    std::vector<Case> cases;
    for (int n = 0; n < count; ++n) {
        Case c;
        c.scene.bsic = int(random() % 64);
        c.scene.frame_number = uint32_t((random() % 53248) * 51 + 1 + 10 * (random() % 5));
        c.scene.start = (uint64_t(1) << 20) + random() % (uint64_t(1) << 46);
        c.scene.frequency = 2000.0 * uniform(random);
        c.scene.snr_db = snrs[random() % 7];
        c.scene.paths = kProfiles[random() % 4];
        c.scene.gain = 2 + int(random() % 8);
        c.scene.level = 15.0 + 45.0 * (0.5 + 0.5 * uniform(random));
        c.scene.gain_step_word = (random() % 6 == 0) ? int(random() % 120) : -1;
        c.scene.empty = (random() % 15 == 0);
        c.scene.seed = random();
        c.job.kind = (random() % 3 == 0) ? 1 : 0;
        double spread = c.job.kind == 0 ? 14.0 : 1.5;
        c.job.start = uint64_t(double(c.scene.start) + spread * 189.046 * uniform(random));
        c.job.frequency = int(std::lround(c.scene.frequency + 250.0 * uniform(random)));
        c.job.context = int(random() % 64);
        c.job.channel = int(random() % 256);
        c.job.epoch = int(random() % 256);
        int r = int(random() % 20);
        if (r == 0)
            c.mode = Mode::Stale;
        else if (r == 1)
            c.mode = Mode::Timeout;
        else if (r == 2)
            c.mode = Mode::Reset;
        c.stale_word = int(random() % 100);
        cases.push_back(c);
    }
    // Fixed corners: quiet start, large frequency, both kinds exactly on time
    cases[0].scene.snr_db = 40.0;
    cases[0].scene.paths = kProfiles[0];
    cases[0].scene.empty = false;
    cases[0].mode = Mode::Normal;
    cases[0].job.start = cases[0].scene.start;
    cases[1].job.kind = 1;
    cases[1].mode = Mode::Normal;
    cases[1].scene.empty = false;
    cases[1].scene.frequency = -9000.0;
    cases[1].job.frequency = -9100;
    return cases;
}

class Bench {
public:
    Bench() : context_(new VerilatedContext), top_(new Vsch_engine(context_.get())) {}

    void tick()
    {
        top_->clk = 0;
        top_->eval();
        top_->clk = 1;
        top_->eval();
        ++cycle_;
        check_trellis();
    }

    // A branch in the cycle that selects state 15 would read the metric bank before it swaps
    void check_trellis()
    {
        const auto* root = top_->rootp;
        if (root->sch_engine__DOT__acs__DOT__read_valid && root->sch_engine__DOT__acs__DOT__read_index == 31) {
            ++trellis_steps_;
            if (root->sch_engine__DOT__acs__DOT__branch_valid)
                ++trellis_overlaps_;
        }
    }

    uint64_t trellis_steps() const { return trellis_steps_; }
    uint64_t trellis_overlaps() const { return trellis_overlaps_; }

    Vsch_engine& top() { return *top_; }
    uint64_t cycle() const { return cycle_; }

private:
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vsch_engine> top_;
    uint64_t cycle_ = 0;
    uint64_t trellis_steps_ = 0;
    uint64_t trellis_overlaps_ = 0;
};

}  // namespace

int main(int argc, char** argv)
{
    int count = argc > 1 ? std::atoi(argv[1]) : 60;
    uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 7;
    std::vector<Case> cases = make_cases(count, seed);
    std::mt19937_64 random(seed ^ 0x5a5a);

    Bench bench;
    auto& top = bench.top();
    SchEngine model;

    int errors = 0, checked = 0, passed = 0, failed = 0;
    int statuses[5] = {0, 0, 0, 0, 0};
    uint64_t busiest = 0;
    int busy_reads = 0;
    uint64_t kind_cycles[2] = {0, 0};
    int kind_jobs[2] = {0, 0};
    auto fail = [&](const char* what, size_t job, uint64_t got, uint64_t want) {
        if (errors < 30)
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

    std::deque<Word> pending;      // fetch words still to be delivered, old tags included
    int gap = 0;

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

    auto register_read = [&](int address) -> int64_t {
        top.rg_request = 1;
        top.rg_write = 0;
        top.rg_address = address;
        top.rg_write_data = 0;
        for (int i = 0; i < 40; ++i) {
            deliver();
            bench.tick();
            if (top.fr_valid && top.fr_ready && !pending.empty())
                pending.pop_front();
            top.rg_request = 0;
            if (top.rg_reply)
                return top.rg_read_data;
        }
        return -1;
    };

    for (size_t n = 0; n < cases.size(); ++n) {
        const Case& c = cases[n];
        SchFetch fetch = SchEngine::fetch_request(c.job);
        auto ring = SchStimulus::ring(c.scene, fetch.time, fetch.count);

        // Model first, so that register reads during the job can be checked against both records
        const auto counters_before = model.counters;
        const auto last_before = model.last;
        SchResult expected;
        if (c.mode == Mode::Stale) {
            expected = SchEngine::failed(c.job, 2);
            model.account(expected);
        } else if (c.mode == Mode::Timeout) {
            expected = SchEngine::failed(c.job, 3);
            model.account(expected);
        } else {
            std::vector<uint64_t> words;
            for (int w = 0; w < fetch.count; ++w)
                words.push_back(ring[fetch.time + uint64_t(w)]);
            expected = model.run(c.job, words);
        }
        const auto want = expected.record();

        // Job handshake
        top.jb_valid = 1;
        top.jb_kind = c.job.kind;
        top.jb_context = c.job.context;
        top.jb_channel = c.job.channel;
        top.jb_start = c.job.start;
        top.jb_frequency = uint16_t(c.job.frequency);
        top.jb_slot = 0;
        top.jb_burst = 0;
        top.jb_epoch = c.job.epoch;
        uint64_t begin = bench.cycle();
        int errors_before = errors;
        bool accepted = false;
        int request_tag = -1;
        bool reset_done = false;
        std::vector<uint32_t> record;
        bool finished = false;
        uint64_t deadline = bench.cycle() + 400000;
        // Register reads all through the job. Each must return the value before or after this job.
        const int read_addresses[] = {0, 1, 2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15};
        int read_address = -1;

        while (!finished && bench.cycle() < deadline) {
            top.fq_ready = (random() % 4) != 0;
            top.er_ready = (random() % 3) != 0;
            top.rg_request = 0;
            if (read_address < 0 && random() % 2 == 0) {
                read_address = read_addresses[random() % 13];
                top.rg_request = 1;
                top.rg_write = 0;
                top.rg_address = read_address;
                top.rg_write_data = 0;
            }
            deliver();
            bool job_fire = top.jb_valid && top.jb_ready;
            bool request_fire = top.fq_valid && top.fq_ready;
            bool word_fire = top.fr_valid && top.fr_ready;
            bool result_fire = top.er_valid && top.er_ready;
            uint32_t result_word = top.er_data;
            bool result_last = top.er_last, result_first = top.er_first;
            int tag = top.fq_tag;
            uint64_t time = top.fq_time;
            int words = top.fq_count;
            int channel = top.fq_channel;
            bench.tick();

            if (read_address >= 0 && top.rg_reply) {
                uint32_t value = top.rg_read_data;
                bool good;
                if (read_address < 5)
                    good = value == counters_before[read_address] ||
                           (read_address == expected.status && value == counters_before[read_address] + 1);
                else
                    good = value == last_before[read_address - 8] || value == want[read_address - 8];
                if (!good) {
                    char name[48];
                    std::snprintf(name, sizeof name, "register %d read during the job", read_address);
                    fail(name, n, value, read_address < 5 ? counters_before[read_address] : want[read_address - 8]);
                }
                ++busy_reads;
                read_address = -1;
            }
            if (job_fire) {
                accepted = true;
                top.jb_valid = 0;
            }
            if (word_fire && !pending.empty()) {
                pending.pop_front();
                gap = (random() % 5 == 0) ? int(random() % 4) : 0;
            }
            if (request_fire) {
                request_tag = tag;
                ++checked;
                if (time != fetch.time)
                    fail("fq_time", n, time, fetch.time);
                if (words != fetch.count)
                    fail("fq_count", n, words, fetch.count);
                if (channel != c.job.channel)
                    fail("fq_channel", n, channel, c.job.channel);
                if (c.mode != Mode::Timeout) {
                    for (int w = 0; w < fetch.count; ++w) {
                        // A foreign tag now and then must be ignored
                        if (random() % 40 == 0)
                            pending.push_back(Word{(tag + 7) & 15, random() & 0xfffffffffULL, true, true, false, 0});
                        bool stale = c.mode == Mode::Stale && w == c.stale_word % fetch.count;
                        uint64_t data = stale ? (random() & 0xfffffffffULL) : ring[fetch.time + uint64_t(w)];
                        pending.push_back(Word{tag, data, w == 0, w == fetch.count - 1, stale, 0});
                    }
                }
            }
            if (result_fire) {
                if (record.empty() && !result_first)
                    fail("er_first", n, 0, 1);
                record.push_back(result_word);
                if (result_last) {
                    finished = true;
                }
            }

            // Reset in mid-fetch, then the job goes again
            if (c.mode == Mode::Reset && !reset_done && request_tag >= 0 && pending.size() < size_t(fetch.count) / 2) {
                top.rg_request = 0;
                read_address = -1;
                top.rst = 1;
                for (int i = 0; i < 4; ++i) {
                    deliver();
                    bench.tick();
                    if (top.fr_ready)
                        fail("fr_ready in reset", n, 1, 0);
                }
                top.rst = 0;
                reset_done = true;
                // First cycle after reset: a register read and the repeated job. Counters survive.
                int64_t value = register_read(0);
                if (value != int64_t(counters_before[0]))
                    fail("counter after reset", n, uint64_t(value), counters_before[0]);
                top.jb_valid = 1;
                accepted = false;
                request_tag = -1;
                record.clear();
            }
        }
        if (!finished) {
            std::printf("job %zu: no result within the deadline\n", n);
            ++errors;
            break;
        }
        uint64_t cycles = bench.cycle() - begin;
        (void)accepted;

        ++statuses[expected.status];
        if (expected.status <= 1 && c.mode == Mode::Normal) {
            int k = c.job.kind == 0 ? 0 : 1;
            kind_cycles[k] += cycles;
            ++kind_jobs[k];
            if (cycles > busiest)
                busiest = cycles;
        }
        if (record.size() != want.size()) {
            fail("record length", n, record.size(), want.size());
        } else {
            for (size_t w = 0; w < want.size(); ++w) {
                if (record[w] != want[w]) {
                    if (errors < 30) {
                        for (size_t v = 0; v < want.size(); ++v)
                            std::printf("  word %zu rtl %08x model %08x\n", v, record[v], want[v]);
                    }
                    char name[32];
                    std::snprintf(name, sizeof name, "record word %zu", w);
                    fail(name, n, record[w], want[w]);
                }
            }
        }
        if (errors == errors_before)
            ++passed;
        else
            ++failed;
        if (count <= 20 || n % 10 == 0)
            std::printf("job %3zu kind %d status %d bsic %2d fn %7u snr %6.1f cycles %llu\n", n, c.job.kind,
                        expected.status, expected.bsic, expected.frame_number, c.scene.snr_db,
                        (unsigned long long)cycles);
    }

    // Registers, then a clear and a second read of the counters
    int errors_before = errors;
    for (int address : {0, 1, 2, 3, 4, 8, 9, 10, 11, 12, 13, 14, 15, 20}) {
        int64_t value = register_read(address);
        if (value < 0 || uint32_t(value) != model.read_register(address))
            fail("register", size_t(address), uint64_t(value), model.read_register(address));
    }
    top.rg_request = 1;
    top.rg_write = 1;
    top.rg_address = 16;
    top.rg_write_data = 1;
    bool cleared = false;
    for (int i = 0; i < 40 && !cleared; ++i) {
        bench.tick();
        top.rg_request = 0;
        cleared = top.rg_reply;
    }
    model.write_register(16, 1);
    if (!cleared)
        fail("clear reply", 16, 0, 1);
    for (int address = 0; address < 5; ++address) {
        int64_t value = register_read(address);
        if (value != 0)
            fail("counter after clear", size_t(address), uint64_t(value), 0);
    }
    if (errors == errors_before)
        ++passed;
    else
        ++failed;
    int64_t last_cycles = register_read(6);

    std::printf("statuses: %d ok, %d parity, %d stale, %d timeout, %d no burst\n", statuses[0], statuses[1],
                statuses[2], statuses[3], statuses[4]);
    std::printf("cycles per decoded job, acquisition mean %.0f, tracking mean %.0f, largest %llu, "
                "last job register %lld\n",
                kind_jobs[0] ? double(kind_cycles[0]) / kind_jobs[0] : 0.0,
                kind_jobs[1] ? double(kind_cycles[1]) / kind_jobs[1] : 0.0, (unsigned long long)busiest,
                (long long)last_cycles);
    std::printf("register reads during jobs: %d\n", busy_reads);
    std::printf("trellis steps: %llu, with the next branch too close: %llu\n",
                (unsigned long long)bench.trellis_steps(), (unsigned long long)bench.trellis_overlaps());
    if (bench.trellis_overlaps() != 0) {
        ++errors;
        ++failed;
    }
    std::printf("fetch requests checked: %d, mismatches: %d\n", checked, errors);
    std::printf("%d passed, %d failed\n", passed, failed);
    return errors == 0 ? 0 : 1;
}
