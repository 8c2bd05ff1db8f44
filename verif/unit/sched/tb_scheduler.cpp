// Scheduler unit testbench: the RTL in Verilator against akebia::Scheduler
#include <verilated.h>

#include "Vscheduler.h"
#include "Vscheduler___024root.h"

#include "bcch_engine.h"
#include "ci_engine.h"
#include "scheduler.h"
#include "sched_records.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

using namespace akebia;

// Image and block engines of the RTL build, which the model takes too
#ifndef BENCH_IMAGE
#define BENCH_IMAGE 0
#endif
#ifndef BENCH_BLOCK_ENGINES
#define BENCH_BLOCK_ENGINES 0
#endif

namespace {

constexpr double kBit = 12288.0 / 65.0;        // ADC samples
constexpr double kFrame = 1250.0 * kBit;
constexpr double kSecond = 51.2e6;
constexpr int kTick = 512;                     // 10 us between ring positions
constexpr uint32_t kHyperframe = 2715648;
constexpr int kStateIdle = 1;
constexpr double kCycle = 51.2 / 76.8;         // ADC samples per clk_eng cycle
constexpr bool kDecode = BENCH_IMAGE == 0;

struct Cell {
    int channel = 0;
    double t0 = 0;             // absolute sample of the first tail bit of frame 0
    uint32_t fn0 = 0;
    int bsic = 0;
    int frequency = 0;
    double appear = 0;
    double vanish = 1e18;
    double detect = 0.9;       // chance that the detector reports an FCCH
    double decode = 0.95;      // chance that an SCH decodes
    int pull = 0;              // Hz added to every tone's frequency
    double identified = -1;    // absolute time of the first report
};

struct Tone {
    double deliver = 0;
    double end = 0;            // absolute time of the tone's end
    ToneEvent event;
};

struct EngineSlot {
    bool busy = false;
    bool done = false;
    double finish = 0;
    std::vector<uint32_t> words;
};

struct Options {
    std::string name = "basic";
    uint32_t seed = 1;
    double length = 2.0;                  // seconds
    double engine_latency = 1.5e-3;       // seconds per job
    double false_rate = 0;                // false tones per second
    double fault_rate = 0;                // share of jobs that end in a fetch or decode fault
    int power_every = 0;                  // ticks between power sweeps, 0 for none
    bool allow_misses = false;
    double jitter = 0;                    // tone end spread, bits (0 for uniform +-2 bits)
    double search = 16;                   // bits around an acquisition's start in which the engine finds a burst
    double block_stretch = 1;             // BCCH burst and decode times against the budget's cycles
    double block_hold = 0;                // seconds that a BCCH engine holds each block result
    double block_fault_rate = 0;          // share of block bursts and blocks that fail
};

// One engine on ports 4 to 7: a BCCH engine with its job queue, or a C/I engine
struct BlockPort {
    std::deque<SchedulerJob> queue;
    bool working = false;
    double finish = 0;                    // end of the burst (or C/I job) in progress
    double free_at = 0;                   // end of the block decode that follows a last burst
    SchedulerJob job;
    BcchEngine bcch;
    double next_tick = 0;
    std::deque<std::pair<double, std::vector<uint32_t>>> results;
};

// Tone end error in bits at quantiles of the faded identification runs (seeds 1 and 2, 1,343 tones)
double tone_jitter(double u)
{
    static const double quantile[] = {0, 0.01, 0.025, 0.05, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 0.95, 0.975, 0.99, 1.0};
    static const double bits[] = {-29.4, -9.5, -9.1, -6.8, -6.0, -1.4, -0.8, -0.4, 0.0, 0.6, 2.1, 2.8, 6.8, 9.4, 15.1, 19.8, 26.5};
    int k = 0;
    while (k < 15 && u > quantile[k + 1])
        ++k;
    return bits[k] + (bits[k + 1] - bits[k]) * (u - quantile[k]) / (quantile[k + 1] - quantile[k]);
}

template <size_t N>
uint64_t field(const VlWide<N>& wide, int low, int width)
{
    uint64_t value = 0;
    for (int b = 0; b < width; ++b)
        value |= uint64_t((wide[(low + b) / 32] >> ((low + b) % 32)) & 1) << b;
    return value;
}

uint64_t field(uint64_t word, int low, int width)
{
    return (word >> low) & (width == 64 ? ~uint64_t(0) : ((uint64_t(1) << width) - 1));
}

class Bench {
public:
    explicit Bench(const Options& options) : options_(options), random_(options.seed)
    {
        dut_ = new Vscheduler;
        dut_->rst_eng = 1;
        dut_->rp_ready = 0;
        dut_->ph_ready = 1;
        for (int i = 0; i < 4; ++i)
            cycle();
        dut_->rst_eng = 0;
    }
    ~Bench() { delete dut_; }
    Bench(const Bench&) = delete;
    Bench& operator=(const Bench&) = delete;

    Options options_;
    std::mt19937_64 random_;
    Vscheduler* dut_;
    Scheduler model_{Image(BENCH_IMAGE), BENCH_BLOCK_ENGINES};

    uint64_t cycles_ = 0;
    double now_ = 0;           // absolute ADC time
    double origin_ = 0;        // absolute time of sample index 0 in this epoch
    int epoch_ = 3;
    int errors_ = 0;
    bool rp_hold_ = false;

    double ring_reset_until_ = 0;   // empty positions of epoch 0 until then, as after a memory reset
    std::vector<Cell> cells_;
    std::multimap<double, Tone> tones_;
    EngineSlot engines_[4];

    std::vector<sched::Record> rtl_reports_;
    std::vector<double> rtl_report_time_;
    sched::Record partial_;
    size_t compared_ = 0;
    std::vector<PhaseUpdate> rtl_phases_;
    size_t phases_compared_ = 0;
    uint64_t jobs_ = 0;
    uint64_t retries_ = 0;
    uint64_t duplicates_ = 0;  // acquisitions of a cell already synchronized, whose context went
    int worst_contexts_ = 0;   // synchronized contexts of one cell, most at any tick

    std::function<void(Bench&)> hook;

    void error(const std::string& text)
    {
        if (errors_ < 20)
            std::printf("ERROR %s: %s (time %.6f s, cycle %llu)\n", options_.name.c_str(), text.c_str(),
                        now_ / kSecond, (unsigned long long)cycles_);
        ++errors_;
    }

    uint64_t index_at(double time) const { return uint64_t(std::llround(time - origin_)); }
    uint64_t committed_at(double time) const
    {
        double index = time - origin_;
        return index < 1024 ? 0 : uint64_t(index + 1) / 256 - 2;
    }

    // One clock; handshakes are sampled just before the edge and acted on after it
    void cycle()
    {
        dut_->clk_eng = 0;
        dut_->eval();
        observe();
        edge();
    }

    void edge()
    {
        dut_->clk_eng = 1;
        dut_->eval();
        ++cycles_;
        for (auto& [port, job] : taken_jobs_) {
            if (port < 4)
                start_engine(port, job);
            else
                take_block_job(port - 4, job);
        }
        taken_jobs_.clear();
        for (int e = 4; e < 8; ++e) {
            if (!taken_results_[e])
                continue;
            taken_results_[e] = false;
            sending_.erase(sending_.begin());
            if (sending_.empty())
                dut_->er_valid &= ~(1u << e);
        }
        for (int e = 0; e < 4; ++e) {
            if (!taken_results_[e])
                continue;
            taken_results_[e] = false;
            EngineSlot& slot = engines_[e];
            slot.words.erase(slot.words.begin());
            result_words_taken_[e]++;
            if (slot.words.empty()) {
                dut_->er_valid &= ~(1u << e);
                slot.busy = false;
                slot.done = false;
                dut_->jb_ready |= 1u << e;
            }
        }
    }

    std::vector<std::pair<int, SchedulerJob>> taken_jobs_;
    bool taken_results_[8] = {};

    // Block engines and what the bench sees of the bindings
    BlockPort blocks_[4];
    struct Binding {
        uint64_t first_start = 0;
        int context = 0;
        double opened = 0;
    };
    std::map<std::pair<int, int>, Binding> bindings_;   // (port, slot) as the jobs open them
    uint64_t block_jobs_ = 0;
    uint64_t busy_landings_ = 0;          // bursts 1 to 3 that reach an engine already at work
    uint64_t block_results_ = 0;
    uint64_t unbound_results_ = 0;        // results that close no binding the bench has seen
    uint64_t injected_ = 0;               // results made up by the bench
    std::map<std::pair<int, int>, int> si_seen_;        // (channel, bsic) to SI types with the fire code
    std::map<std::pair<int, int>, double> si_complete_; // time when the fourth type came

    bool quiet() const
    {
        auto* root = dut_->rootp;
        return root->scheduler__DOT__state == kStateIdle && !root->scheduler__DOT__pass_due &&
               !root->scheduler__DOT__snapshot_request && !root->scheduler__DOT__status_request &&
               !root->scheduler__DOT__new_epoch_pending;
    }

    void settle()
    {
        for (int i = 0; i < 200000; ++i) {
            if (quiet() && !dut_->te_valid && !dut_->cp_valid && !dut_->er_valid)
                return;
            cycle();
        }
        auto* root = dut_->rootp;
        std::printf("state %d pass_due %d te %d cp %d er %x busy %x jb_ready %x jb_valid %x\n",
                    int(root->scheduler__DOT__state), int(root->scheduler__DOT__pass_due), dut_->te_valid,
                    dut_->cp_valid, dut_->er_valid, 0, dut_->jb_ready,
                    dut_->jb_valid);
        error("controller never settled");
        std::exit(1);
    }

    // Reports are read only between inputs, so a record's room check never races a read
    void drain()
    {
        if (rp_hold_)
            return;
        dut_->rp_ready = 1;
        for (int i = 0, empty = 0; i < 5000 && empty < 4; ++i) {
            empty = dut_->rp_valid ? 0 : empty + 1;
            cycle();
        }
        dut_->rp_ready = 0;
    }

    void observe()
    {
        if (dut_->rst_eng) {
            if (dut_->jb_valid || dut_->rp_valid || dut_->te_ready || dut_->cp_ready || dut_->er_ready ||
                dut_->ph_valid || dut_->rg_reply)
                error("port active during reset");
            return;
        }

        // Jobs
        for (int port = 0; port < 8; ++port) {
            if (!((dut_->jb_valid >> port) & 1) || !((dut_->jb_ready >> port) & 1))
                continue;
            SchedulerJob job;
            job.kind = int(field(dut_->jb_kind, 3 * port, 3));
            job.context = int(field(dut_->jb_context, 6 * port, 6));
            job.channel = int(field(dut_->jb_channel, 8 * port, 8));
            job.start = field(dut_->jb_start, 48 * port, 48);
            job.frequency = int(field(dut_->jb_frequency, 16 * port, 16));
            job.slot = int(field(dut_->jb_slot, 4 * port, 4));
            job.burst = int(field(dut_->jb_burst, 2 * port, 2));
            job.epoch = int(field(dut_->jb_epoch, 8 * port, 8));
            job.tsc = int(field(uint64_t(dut_->jb_tsc), 3 * port, 3));
            std::string why;
            if (job.kind == 0 && model_.context(job.context).retried)
                ++retries_;
            const bool opens = port >= 4 && kDecode && !model_.context(job.context).bound;
            if (!model_.dispatch(port, job, &why))
                error("job mismatch: " + why);
            if (port >= 4)
                note_block_job(port - 4, job, opens);
            taken_jobs_.push_back({port, job});
            ++jobs_;
        }

        // Records
        if (dut_->rp_valid && dut_->rp_ready) {
            if (dut_->rp_first)
                partial_.clear();
            else if (partial_.empty())
                error("record word without a first word");
            partial_.push_back(dut_->rp_data);
            if (dut_->rp_last) {
                rtl_reports_.push_back(partial_);
                rtl_report_time_.push_back(now_);
                partial_.clear();
            }
            model_.report_popped(1);
        }

        // Slot phase
        if (dut_->ph_valid && dut_->ph_ready) {
            PhaseUpdate phase;
            phase.channel = dut_->ph_channel;
            phase.start = dut_->ph_start;
            phase.epoch = dut_->ph_epoch;
            phase.withdraw = dut_->ph_withdraw;
            rtl_phases_.push_back(phase);
        }

        // Engine results
        for (int e = 0; e < 8; ++e)
            taken_results_[e] = ((dut_->er_valid >> e) & 1) && ((dut_->er_ready >> e) & 1);
    }

    int result_words_taken_[4] = {};

    // Fake sync-burst engine: decodes a burst only if a cell's SCH is within its search range
    void start_engine(int e, const SchedulerJob& job)
    {
        EngineSlot& slot = engines_[e];
        slot.busy = true;
        slot.done = false;
        slot.finish = now_ + options_.engine_latency * kSecond;
        dut_->jb_ready &= ~(1u << e);

        int status = 4;
        const Cell* found = nullptr;
        double burst = 0;
        uint32_t fn = 0;
        const double range = (job.kind == 0 ? options_.search : 4.0) * kBit;
        const double start = double(job.start) + origin_;
        for (const Cell& cell : cells_) {
            if (cell.channel != job.channel)
                continue;
            double k = std::round((start - cell.t0) / kFrame);
            double when = cell.t0 + k * kFrame;
            if (when < cell.appear || when > cell.vanish || std::fabs(when - start) > range)
                continue;
            uint32_t frame = uint32_t((uint64_t(cell.fn0) + uint64_t(k)) % kHyperframe);
            int t3 = frame % 51;
            if (t3 % 10 != 1 || t3 == 51)
                continue;
            // The engine's frequency estimate covers about 1 kHz around the job's frequency
            if (std::abs(cell.frequency - int(int16_t(job.frequency))) > 1000)
                continue;
            found = &cell;
            burst = when;
            fn = frame;
            break;
        }
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        if (found && uniform(random_) < found->decode)
            status = 0;
        if (uniform(random_) < options_.fault_rate)
            status = 1 + int(uniform(random_) * 3);

        std::vector<uint32_t> w(8, 0);
        w[0] = (uint32_t(job.kind) << 24) | (uint32_t(status) << 16) | (uint32_t(job.context) << 8) | 8;
        w[1] = (uint32_t(job.epoch) << 24) | (uint32_t(job.channel) << 16);
        if (status == 0) {
            uint64_t timing = uint64_t(std::llround((burst - origin_) * 16.0));
            w[1] |= uint32_t(found->bsic);
            w[2] = fn;
            w[3] = uint32_t(timing >> 32) & 0xfffff;
            w[4] = uint32_t(timing);
            int residual = found->frequency - int(int16_t(job.frequency));
            w[5] = (uint32_t(residual & 0xffff) << 16) | uint32_t(0x1200 + job.channel);
            w[6] = uint32_t(0x0a00 + found->bsic) << 16;
            w[7] = 0x123456;
        }
        slot.words = w;
    }

    // Cell whose burst starts within 4 bits of a job's start on its channel
    const Cell* cell_at(int channel, uint64_t start_index, uint32_t* frame = nullptr) const
    {
        const double start = double(start_index) + origin_;
        for (const Cell& cell : cells_) {
            if (cell.channel != channel)
                continue;
            double k = std::round((start - cell.t0) / kFrame);
            double when = cell.t0 + k * kFrame;
            if (when < cell.appear || when > cell.vanish || std::fabs(when - start) > 4 * kBit)
                continue;
            if (frame)
                *frame = uint32_t((uint64_t(cell.fn0) + uint64_t(k)) % kHyperframe);
            return &cell;
        }
        return nullptr;
    }

    void note_block_job(int e, const SchedulerJob& job, bool opens)
    {
        BlockPort& b = blocks_[e];
        ++block_jobs_;
        if (job.burst > 0 && (b.working || !b.queue.empty() || b.free_at > now_))
            ++busy_landings_;
        if (!opens)
            return;
        const auto key = std::make_pair(4 + e, job.slot);
        if (bindings_.count(key))
            error("slot " + std::to_string(job.slot) + " of port " + std::to_string(4 + e) + " bound while open");
        bindings_[key] = Binding{job.start, job.context, now_};
    }

    void note_block_result(int e, const std::vector<uint32_t>& words)
    {
        ++block_results_;
        if (!kDecode || words.size() < 4)
            return;
        const auto key = std::make_pair(4 + e, int((words[1] >> 12) & 15));
        const uint64_t first = (uint64_t(words[2] & 0xffff) << 32) | words[3];
        auto found = bindings_.find(key);
        if (found == bindings_.end() || found->second.first_start != first ||
            found->second.context != int((words[0] >> 8) & 0xff)) {
            ++unbound_results_;
            return;
        }
        bindings_.erase(found);
    }

    void take_block_job(int e, const SchedulerJob& job)
    {
        BlockPort& b = blocks_[e];
        b.queue.push_back(job);
        arrivals_[e].push_back(now_);
        if (!kDecode)
            measuring_[e] = true;
        block_ready(e);
    }

    std::deque<double> arrivals_[4];
    bool measuring_[4] = {};              // a C/I engine from its job to its result
    double held_until_[4] = {};           // ready held low, as by a full queue or a slice
    uint64_t held_waits_ = 0;             // ticks at which the earliest block job waited for a held port

    // Ready of a block port: a BCCH engine while its queue has room, a C/I engine while idle
    void block_ready(int e)
    {
        const bool ready = now_ >= held_until_[e] &&
                           (kDecode ? blocks_[e].queue.size() < size_t(BcchEngine::kQueueDepth) : !measuring_[e]);
        if (ready)
            dut_->jb_ready |= 1u << (4 + e);
        else
            dut_->jb_ready &= ~(1u << (4 + e));
    }

    // Stand-in decode: the slot rules and the record are the engine model's, and a block whose
    // four bursts were all equalized decodes unless a fault is drawn
    std::vector<uint32_t> finish_block(const BcchResult& decoded)
    {
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        BcchResult r = decoded;
        r.equalized = 0;
        for (int outcome : r.outcome)
            r.equalized += outcome == kBcchEqualized;
        if (r.equalized == 4 && uniform(random_) >= options_.block_fault_rate)
            r.status = 0;
        if (r.equalized) {
            r.power = 0x1800 + 16 * r.context + r.equalized;
            r.snr = 0x0a00 + r.channel;
            r.corrected = int(uniform(random_) * 80);
            for (int m = 0; m < 23; ++m)
                r.octets[m] = uint8_t(random_() & 0xff);
        }
        const auto record = r.record();
        return std::vector<uint32_t>(record.begin(), record.end());
    }

    void complete_block_job(int e)
    {
        BlockPort& b = blocks_[e];
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        const SchedulerJob& job = b.job;
        const Cell* cell = cell_at(job.channel, job.start);
        if (!kDecode) {
            CiJob ci;
            ci.context = job.context;
            ci.channel = job.channel;
            ci.start = job.start;
            ci.frequency = int(int16_t(uint16_t(job.frequency)));
            ci.epoch = job.epoch;
            ci.tsc = job.tsc;
            CiResult r = CiEngine::failed(ci, 4);
            const double draw = uniform(random_);
            if (draw < options_.block_fault_rate) {
                r = CiEngine::failed(ci, draw < options_.block_fault_rate / 2 ? 2 : 3);
            } else if (cell && uniform(random_) < 0.9) {
                r.status = 0;
                r.ci = 9 * 256 + int(uniform(random_) * 2000) - 1000;
                r.power = 0x2000 + job.channel;
                r.lag = int(uniform(random_) * 9) - 4;
                r.snr = r.ci + 300;
            } else {
                r.ci = CiEngine::kFloor;
                r.power = 0x3000;
                r.lag = -8;
                r.snr = -100;
            }
            const auto record = r.record();
            b.results.push_back({b.finish + options_.block_hold * kSecond,
                                 std::vector<uint32_t>(record.begin(), record.end())});
            b.free_at = b.finish;
            return;
        }

        BcchJob burst;
        burst.context = job.context;
        burst.channel = job.channel;
        burst.start = job.start;
        burst.frequency = int(int16_t(uint16_t(job.frequency)));
        burst.slot = job.slot;
        burst.burst = job.burst;
        burst.epoch = job.epoch;
        burst.tsc = job.tsc;
        int outcome = cell ? kBcchEqualized : kBcchNotFound;
        const double draw = uniform(random_);
        if (cell && draw < options_.block_fault_rate / 2)
            outcome = draw < options_.block_fault_rate / 4 ? kBcchStale : kBcchTimeout;
        b.free_at = b.finish;
        for (const BcchResult& result : b.bcch.run_failed(burst, outcome)) {
            b.free_at += 9844 * kCycle * options_.block_stretch;
            b.results.push_back({b.free_at + options_.block_hold * kSecond, finish_block(result)});
        }
    }

    // Engines on ports 4 up: jobs in order, the slot timeout between jobs, results when due
    void run_block_engines()
    {
        const double burst_time = (kDecode ? 13040 : 2638) * kCycle * options_.block_stretch;
        const double tick_time = BcchEngine::kTickCycles * kCycle;
        for (int e = 0; e < BENCH_BLOCK_ENGINES; ++e) {
            BlockPort& b = blocks_[e];
            for (;;) {
                if (b.working) {
                    if (b.finish > now_)
                        break;
                    b.working = false;
                    complete_block_job(e);
                    continue;
                }
                // Slot ages advance in ticks, and a timed-out slot closes only between jobs
                if (kDecode && b.free_at <= now_)
                    for (; b.next_tick <= now_; b.next_tick += tick_time)
                        for (const BcchResult& result : b.bcch.tick(1)) {
                            b.free_at = std::max(b.free_at, b.next_tick) + 9844 * kCycle * options_.block_stretch;
                            b.results.push_back({b.free_at + options_.block_hold * kSecond, finish_block(result)});
                        }
                if (b.queue.empty())
                    break;
                const double start = std::max(b.free_at, arrivals_[e].front());
                if (start > now_)
                    break;
                b.job = b.queue.front();
                b.queue.pop_front();
                arrivals_[e].pop_front();
                b.working = true;
                b.finish = start + burst_time;
            }
            while (!b.results.empty() && b.results.front().first <= now_) {
                std::vector<uint32_t> words = b.results.front().second;
                b.results.pop_front();
                send_block_result(e, words);
                if (!kDecode && !b.working && b.queue.empty())
                    measuring_[e] = false;
            }
            block_ready(e);
        }

        // The earliest ready block job waiting for a port that is held low
        if (held_until_[0] > now_ || held_until_[1] > now_ || held_until_[2] > now_ || held_until_[3] > now_) {
            const std::vector<SchedulerJob> ready = model_.ready_block_jobs();
            if (!ready.empty()) {
                const int port = kDecode ? model_.block_port(ready.front()) : -1;
                bool all_held = true;
                for (int e = 0; e < 4; ++e)
                    all_held = all_held && (held_until_[e] > now_ || measuring_[e]);
                if ((port >= 4 && held_until_[port - 4] > now_) || (!kDecode && all_held))
                    ++held_waits_;
            }
        }
    }

    std::vector<uint32_t> sending_;

    void send_block_result(int e, const std::vector<uint32_t>& words, bool made_up = false)
    {
        settle();
        const int port = 4 + e;
        sending_ = words;
        for (int guard = 0; !sending_.empty(); ++guard) {
            if (guard > 1000) {
                error("block result never taken");
                sending_.clear();
                break;
            }
            dut_->er_valid |= 1u << port;
            dut_->er_first = sending_.size() == words.size() ? (1u << port) : 0;
            dut_->er_last = sending_.size() == 1 ? (1u << port) : 0;
            for (int i = 0; i < 8; ++i)
                dut_->er_data[i] = 0;
            dut_->er_data[port] = sending_.front();
            cycle();
        }
        dut_->er_valid &= ~(1u << port);
        dut_->er_first = 0;
        dut_->er_last = 0;
        model_.result(port, words);
        if (made_up) {
            ++injected_;
        } else {
            note_block_result(e, words);
            last_block_ = words;
            last_block_port_ = e;
        }
        settle();
    }
    std::vector<uint32_t> last_block_;
    int last_block_port_ = 0;
    int open_at_steps_ = 0;
    int steps_ = 0;

    // Checks of the block stream that every block case shares, and those of each case
    void finish_blocks()
    {
        note_system_information();
        const std::string& name = options_.name;
        uint32_t superseded = 0, timeouts = 0;
        int engine_slots = 0, model_slots = 0;
        for (int e = 0; e < 4; ++e) {
            superseded += blocks_[e].bcch.counters[7];
            timeouts += blocks_[e].bcch.counters[8];
            engine_slots += __builtin_popcount(blocks_[e].bcch.open_slots());
            model_slots += model_.open_blocks(e);
        }
        int type3 = 0, failed3 = 0, type4 = 0, floor4 = 0;
        for (const sched::Record& record : rtl_reports_) {
            const int type = sched::record_type(record);
            type3 += type == 3;
            failed3 += type == 3 && !((record[0] >> 1) & 1);
            type4 += type == 4;
            floor4 += type == 4 && ((record[0] >> 1) & 1);
        }
        std::printf("%s blocks: %llu block jobs, %llu to a busy engine, %llu results (%llu unbound, %llu made up), "
                    "%d type-3 records (%d failed), %d type-4 records (%d below the floor), %llu waits on a held port, skipped %u, block orphans "
                    "and others %u, superseded %u, slot timeouts %u, slots open %d (engines %d), cells with SI 1 to 4 "
                    "%zu\n",
                    name.c_str(), (unsigned long long)block_jobs_, (unsigned long long)busy_landings_,
                    (unsigned long long)block_results_, (unsigned long long)unbound_results_,
                    (unsigned long long)injected_, type3, failed3, type4, floor4, (unsigned long long)held_waits_,
                    model_.counter(Scheduler::kSkipped), model_.counter(Scheduler::kOrphan), superseded, timeouts,
                    model_slots, engine_slots, si_complete_.size());

        if (name == "blocks") {
            if (busy_landings_ == 0)
                error("no burst of a block reached a busy engine");
            if (unbound_results_ != 0)
                error(std::to_string(unbound_results_) + " results closed no binding");
            if (superseded != 0)
                error(std::to_string(superseded) + " blocks superseded at the engines");
            if (!bindings_.empty() || model_slots != 0 || engine_slots != 0)
                error("slots still open at the end: " + std::to_string(bindings_.size()) + " bound, " +
                      std::to_string(model_slots) + " in the model, " + std::to_string(engine_slots) + " at the engines");
            if (model_.counter(Scheduler::kSkipped) != 0)
                error("blocks skipped");
            for (const Cell& cell : cells_) {
                auto done = si_complete_.find({cell.channel, cell.bsic});
                if (done == si_complete_.end() || done->second - cell.appear > 5.0 * kSecond)
                    error("cell on channel " + std::to_string(cell.channel) + " without SI 1 to 4 within 5 s");
            }
        }
        if ((name == "block_faults" || name == "ci") && held_waits_ == 0)
            error("no block job waited for a port held low");
        if (name == "block_faults") {
            if (failed3 == 0)
                error("no block failed its fire code");
            if (injected_ == 0 || model_.counter(Scheduler::kOrphan) < injected_)
                error("made-up results not all counted as orphans");
        }
        if (name == "block_skip" && model_.counter(Scheduler::kSkipped) == 0)
            error("no block was skipped");
        if ((name == "block_skip" || name == "block_epoch" || name == "ci") && model_.counter(Scheduler::kOrphan) == 0)
            error("no orphan result");
        if ((name == "block_epoch" || name == "block_reset") && open_at_steps_ == 0)
            error("no block open at an epoch change or reset");
        if (name == "ci") {
            if (type4 == 0 || floor4 == 0)
                error("no type-4 records, or none below the floor");
            if (model_.counter(Scheduler::kFetch) == 0)
                error("no C/I fetch failure");
        }
        if (kDecode && type3 == 0)
            error("no type-3 record");
    }

    void reset_block_engines()
    {
        for (int e = 0; e < 4; ++e) {
            BlockPort& b = blocks_[e];
            b.queue.clear();
            arrivals_[e].clear();
            b.results.clear();
            b.working = false;
            b.free_at = 0;
            b.bcch.reset();
            measuring_[e] = false;
            held_until_[e] = 0;
        }
        bindings_.clear();
    }

    // rst_eng in mid-traffic with a status record half read, then a register read and a tone
    // event waiting in the first cycle after it
    void reset_in_traffic()
    {
        compare();
        reg_access(true, 0x002, 1);
        dut_->rp_ready = 1;
        for (int i = 0; i < 8; ++i)
            cycle();
        dut_->rst_eng = 1;
        for (int i = 0; i < 3; ++i)
            cycle();
        dut_->rp_ready = 0;
        for (int i = 0; i < 20; ++i)
            cycle();
        for (int e = 0; e < 4; ++e)
            engines_[e] = EngineSlot{};
        reset_block_engines();
        dut_->jb_ready = 0xff;
        dut_->er_valid = 0;
        partial_.clear();
        model_.reset();
        model_.reports.clear();
        model_.phases.clear();
        compared_ = 0;
        phases_compared_ = 0;
        rtl_reports_.clear();
        rtl_report_time_.clear();
        rtl_phases_.clear();
        si_scanned_ = 0;

        // First cycle out of reset: a register read and a tone event wait on the ports
        ToneEvent event;
        event.channel = 77;
        event.index = index_at(now_) - 20000;
        event.frequency = 100;
        event.level = 0x2000;
        event.epoch = epoch_;
        dut_->rst_eng = 0;
        dut_->rg_request = 1;
        dut_->rg_write = 0;
        dut_->rg_address = 0x000;
        dut_->te_valid = 1;
        dut_->te_channel = event.channel;
        dut_->te_index = event.index;
        dut_->te_frequency = event.frequency;
        dut_->te_level = event.level;
        dut_->te_epoch = event.epoch;
        cycle();
        dut_->rg_request = 0;
        bool replied = false;
        for (int i = 0; i < 32 && !replied; ++i) {
            dut_->clk_eng = 0;
            dut_->eval();
            if (dut_->rg_reply) {
                replied = true;
                if (dut_->rg_read_data != 3)
                    error("control register after reset");
            }
            observe();
            edge();
        }
        if (!replied)
            error("no reply to a read in the first cycle after reset");
        bool taken = false;
        for (int i = 0; i < 200 && !taken; ++i) {
            dut_->clk_eng = 0;
            dut_->eval();
            taken = dut_->te_ready;
            observe();
            edge();
        }
        dut_->te_valid = 0;
        if (!taken)
            error("tone event not taken after reset");
        else
            model_.tone(event);
    }

    // Bindings open far longer than a block can take are leaks
    void check_bindings(double limit)
    {
        for (const auto& [key, binding] : bindings_)
            if (now_ - binding.opened > limit * kSecond) {
                error("slot " + std::to_string(key.second) + " of port " + std::to_string(key.first) +
                      " open for " + std::to_string((now_ - binding.opened) / kSecond) + " s");
                bindings_.clear();
                return;
            }
    }

    // SI types seen per cell, from the RTL's type-3 records
    void note_system_information()
    {
        for (size_t r = si_scanned_; r < rtl_reports_.size(); ++r) {
            const sched::Record& record = rtl_reports_[r];
            if (sched::record_type(record) != 3)
                continue;
            const sched::BlockRecord block = sched::BlockRecord::unpack(record);
            if (!block.fire || block.si_type == 0)
                continue;
            int& seen = si_seen_[{block.channel, block.bsic}];
            seen |= 1 << (block.si_type - 1);
            if (seen == 15 && !si_complete_.count({block.channel, block.bsic}))
                si_complete_[{block.channel, block.bsic}] = rtl_report_time_[r];
        }
        si_scanned_ = rtl_reports_.size();
    }
    size_t si_scanned_ = 0;

    void deliver_results()
    {
        for (int e = 0; e < 4; ++e) {
            EngineSlot& slot = engines_[e];
            if (!slot.busy || slot.done || slot.finish > now_)
                continue;
            settle();
            slot.done = true;
            std::vector<uint32_t> words = slot.words;
            result_words_taken_[e] = 0;
            for (int guard = 0; !slot.words.empty(); ++guard) {
                if (guard > 1000) {
                    error("result never taken");
                    break;
                }
                dut_->er_valid |= 1u << e;
                dut_->er_first = (result_words_taken_[e] == 0) ? (1u << e) : 0;
                dut_->er_last = (slot.words.size() == 1) ? (1u << e) : 0;
                for (int i = 0; i < 8; ++i)
                    dut_->er_data[i] = 0;
                dut_->er_data[e] = slot.words.front();
                cycle();
            }
            dut_->er_first = 0;
            dut_->er_last = 0;
            const int context = int((words[0] >> 8) & 63);
            const bool acquired = words[0] >> 24 == 0 && ((words[0] >> 16) & 0xff) == 0 &&
                                  model_.context(context).used && !model_.context(context).synced;
            const uint32_t orphans = model_.counter(Scheduler::kOrphan);
            const size_t records = model_.reports.size();
            model_.result(e, words);
            if ((wrap_jobs_ >> e) & 1) {
                wrap_jobs_ &= ~(1u << e);
                if (model_.counter(Scheduler::kOrphan) != orphans + 1 || model_.reports.size() != records)
                    error(wrap_check_ + "result of a job sent before the 256 steps was taken for context " +
                          std::to_string(context));
                compare();
            }
            if (acquired && !model_.context(context).used)
                ++duplicates_;
            settle();
        }
    }

    void positions()
    {
        const uint64_t committed = committed_at(now_);
        positions(committed, committed > 4096 ? committed - 4096 : 0, epoch_);
    }

    void positions(uint64_t committed, uint64_t valid_from, int epoch)
    {
        settle();
        dut_->pos_update = 1;
        dut_->pos_committed = committed;
        dut_->pos_valid_from = valid_from;
        dut_->pos_epoch = epoch;
        model_.positions(committed, valid_from, epoch);
        cycle();
        dut_->pos_update = 0;
        settle();
    }

    void tone(const ToneEvent& event)
    {
        settle();
        dut_->te_valid = 1;
        dut_->te_channel = event.channel;
        dut_->te_index = event.index;
        dut_->te_frequency = event.frequency & 0xffff;
        dut_->te_level = event.level & 0xffff;
        dut_->te_epoch = event.epoch;
        for (int i = 0; i < 10000; ++i) {
            dut_->clk_eng = 0;
            dut_->eval();
            bool take = dut_->te_ready;
            observe();
            edge();
            if (take) {
                dut_->te_valid = 0;
                model_.tone(event);
                last_tone_ = event;
                have_tone_ = true;
                settle();
                return;
            }
        }
        error("tone event never accepted");
    }

    void power_sweep()
    {
        const uint64_t index = index_at(now_);
        for (int channel = 0; channel < 256; ++channel) {
            PowerRecord word;
            word.channel = channel;
            word.power = uint16_t((channel * 97 + index / 1000) & 0xffff);
            word.frame = index / 128;
            word.epoch = epoch_;
            settle();
            dut_->cp_valid = 1;
            dut_->cp_channel = channel;
            dut_->cp_power = word.power;
            dut_->cp_frame = word.frame;
            dut_->cp_epoch = word.epoch;
            bool done = false;
            for (int i = 0; i < 2000 && !done; ++i) {
                dut_->clk_eng = 0;
                dut_->eval();
                done = dut_->cp_ready;
                observe();
                edge();
            }
            dut_->cp_valid = 0;
            if (!done)
                error("power word never accepted");
            model_.power(word);
            settle();
            drain();
        }
        settle();
    }

    uint32_t reg_access(bool write, int address, uint32_t data)
    {
        settle();
        dut_->rg_request = 1;
        dut_->rg_write = write;
        dut_->rg_address = address;
        dut_->rg_write_data = data;
        cycle();
        dut_->rg_request = 0;
        for (int i = 0; i < 32; ++i) {
            dut_->clk_eng = 0;
            dut_->eval();
            bool reply = dut_->rg_reply;
            uint32_t value = dut_->rg_read_data;
            observe();
            edge();
            if (reply) {
                if (write)
                    model_.write_register(address, data);
                settle();
                return value;
            }
        }
        error("register access without a reply");
        return 0;
    }

    void compare()
    {
        for (; compared_ < rtl_reports_.size() && compared_ < model_.reports.size(); ++compared_)
            if (rtl_reports_[compared_] != model_.reports[compared_])
                error("record " + std::to_string(compared_) + " differs\n  rtl   " +
                      sched::record_text(rtl_reports_[compared_]) + "\n  model " +
                      sched::record_text(model_.reports[compared_]));
        for (; phases_compared_ < rtl_phases_.size() && phases_compared_ < model_.phases.size();
             ++phases_compared_)
            if (!(rtl_phases_[phases_compared_] == model_.phases[phases_compared_]))
                error("slot phase update " + std::to_string(phases_compared_) + " differs");
        if (BENCH_BLOCK_ENGINES && kDecode) {
            const uint64_t rtl = dut_->rootp->scheduler__DOT__slot_open;
            uint64_t model = 0;
            for (int e = 0; e < 4; ++e)
                for (int slot = 0; slot < 16; ++slot)
                    if (model_.slot_open(e, slot))
                        model |= uint64_t(1) << (16 * e + slot);
            if (rtl != model && slot_errors_++ < 3) {
                char text[120];
                std::snprintf(text, sizeof text, "open slots %016llx, model %016llx", (unsigned long long)rtl,
                              (unsigned long long)model);
                error(text);
            }
        }
    }
    int slot_errors_ = 0;

    // Drive-test scenery
    Cell make_cell(int channel, double appear, double life)
    {
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        Cell cell;
        cell.channel = channel;

        // Keep co-channel cells at least 20 bits apart, beyond the engine's search range
        for (bool clash = true; clash;) {
            cell.t0 = -uniform(random_) * 51 * kFrame * 50;
            clash = false;
            for (const Cell& other : cells_) {
                double offset = std::fmod(std::fabs(cell.t0 - other.t0), kFrame);
                if (other.channel == channel && std::min(offset, kFrame - offset) < 20 * kBit)
                    clash = true;
            }
        }
        cell.fn0 = uint32_t(uniform(random_) * kHyperframe);
        cell.bsic = int(uniform(random_) * 64);
        cell.frequency = int((uniform(random_) - 0.5) * 4000);
        cell.appear = appear;
        cell.vanish = appear + life;
        return cell;
    }

    void add_cell(const Cell& cell)
    {
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        cells_.push_back(cell);
        const double end = options_.length * kSecond;
        double k0 = std::ceil((cell.appear - cell.t0) / kFrame);
        for (double k = k0;; k += 1) {
            double start = cell.t0 + k * kFrame;
            if (start > cell.vanish || start > end)
                break;
            uint32_t fn = uint32_t((uint64_t(cell.fn0) + uint64_t(k)) % kHyperframe);
            if ((fn % 51) % 10 != 0 || fn % 51 == 50)
                continue;
            if (uniform(random_) >= cell.detect)
                continue;
            Tone tone;
            double jitter = (uniform(random_) - 0.5) * 4.0 * kBit;
            if (options_.jitter > 0)
                jitter = tone_jitter(uniform(random_)) * kBit;
            double tone_end = start + 148 * kBit + jitter;
            tone.deliver = tone_end + 2000;
            tone.event.channel = cell.channel;
            tone.event.frequency = cell.frequency + cell.pull + int((uniform(random_) - 0.5) * 100);
            tone.event.level = 0x2000 + int(uniform(random_) * 0x800);
            tone.end = tone_end;
            tones_.insert({tone.deliver, tone});
        }
    }

    void add_false_tones(double rate)
    {
        std::uniform_real_distribution<double> uniform(0.0, 1.0);
        const double end = options_.length * kSecond;
        if (rate <= 0)
            return;
        for (double t = 0;;) {
            t += -std::log(1.0 - uniform(random_)) / rate * kSecond;
            if (t > end)
                break;
            Tone tone;
            tone.deliver = t + 2000;
            tone.event.channel = int(uniform(random_) * 256);
            tone.event.frequency = int((uniform(random_) - 0.5) * 8000);
            tone.event.level = 0x3000;
            tone.end = t;
            tones_.insert({tone.deliver, tone});
        }
    }

    void run()
    {
        const double end = options_.length * kSecond;
        int ticks = 0;
        while (now_ < end) {
            now_ += kTick;
            ++ticks;
            if (hook)
                hook(*this);
            if (now_ < ring_reset_until_)
                positions(0, 0, 0);
            else
                positions();
            while (!tones_.empty() && tones_.begin()->first <= now_) {
                Tone tone = tones_.begin()->second;
                tones_.erase(tones_.begin());
                if (tone.end < origin_ + 1000)
                    continue;
                tone.event.index = index_at(tone.end);
                tone.event.epoch = epoch_;
                this->tone(tone.event);
            }
            deliver_results();
            if (BENCH_BLOCK_ENGINES)
                run_block_engines();
            if (options_.power_every && ticks % options_.power_every == 0)
                power_sweep();
            drain();
            compare();
            if (BENCH_BLOCK_ENGINES && kDecode && ticks % 100 == 0) {
                check_bindings(options_.block_hold + 0.3);
                note_system_information();
            }
        }
        settle();
        compare();
    }

    // Contexts in use as the RTL shows them in the context window, and how many are synchronized
    int rtl_contexts(int* synced = nullptr)
    {
        int used = 0;
        if (synced)
            *synced = 0;
        for (int c = 0; c < Scheduler::kContexts; ++c) {
            reg_access(true, 0x003, c);
            const uint32_t word = reg_access(false, 0x004, 0);
            used += word >> 31;
            if (synced)
                *synced += (word >> 30) & 1;
        }
        return used;
    }

    int status_records(size_t from, int reason) const
    {
        int count = 0;
        for (size_t r = from; r < rtl_reports_.size(); ++r)
            count += sched::record_type(rtl_reports_[r]) == 6 &&
                     sched::StatusRecord::unpack(rtl_reports_[r]).reason == reason;
        return count;
    }

    // 256 capture resets in a row bring the epoch back to its old value. They start at the first tick
    // after 1 s with a synchronized context and a job at an engine, and no time passes between them.
    // When visible, every step reaches the scheduler as the first ring positions of its epoch.
    // Otherwise nothing arrives between the steps and the next inputs carry the old value.
    uint32_t wrap_jobs_ = 0;              // engines holding a job sent before the steps
    bool wrapped_ = false;
    std::string wrap_check_;
    ToneEvent last_tone_;
    bool have_tone_ = false;

    void wrap_epoch(bool visible)
    {
        if (wrapped_ || now_ < 1.0 * kSecond || !have_tone_)
            return;
        uint32_t busy = 0;
        for (int e = 0; e < 4; ++e)
            busy |= uint32_t(engines_[e].busy && !engines_[e].done) << e;
        int synced = 0;
        for (int c = 0; c < Scheduler::kContexts; ++c)
            synced += model_.context(c).used && model_.context(c).synced;
        if (busy == 0 || synced == 0)
            return;

        wrapped_ = true;
        wrap_check_ = visible ? "epoch wrap: " : "alias unseen: ";
        drain();
        compare();
        const int old_epoch = epoch_;
        const int used_before = rtl_contexts();
        const size_t records_before = rtl_reports_.size();
        const uint32_t dropped = model_.counter(Scheduler::kDropped);
        const uint32_t released = rtl_counter(Scheduler::kReleased);
        wrap_jobs_ = busy;
        origin_ = now_;
        std::printf("%s: %d contexts (%d synchronized) and engines %x busy before 256 steps from epoch %d\n",
                    options_.name.c_str(), used_before, synced, busy, old_epoch);

        for (int step = 1; step <= 256; ++step) {
            epoch_ = (epoch_ + 1) & 0xff;
            if (!visible)
                continue;
            positions(1, 0, epoch_);
            drain();
            if (step == 1) {
                const uint32_t known = reg_access(false, 0x002, 0);
                if (known != (0x100u | uint32_t(epoch_)))
                    error(wrap_check_ + "first step not taken, epoch register " + std::to_string(known));
                // The new positions make every old stamp look stale, so a context kept over the
                // change is released by the next pass, and only the release counter tells
                const int kept = rtl_contexts();
                const uint32_t timed_out = rtl_counter(Scheduler::kReleased) - released;
                if (kept != 0 || timed_out != 0)
                    error(wrap_check_ + std::to_string(kept) + " contexts kept and " + std::to_string(timed_out) +
                          " released over the first step");
                const uint32_t committed = reg_access(false, 0x00d, 0);
                if (committed != 1)
                    error(wrap_check_ + "committed position " + std::to_string(committed) + " after the first step");
                const uint32_t engines = reg_access(false, 0x00c, 0) >> 24;
                if (engines != (busy << 4 | busy))
                    error(wrap_check_ + "engine busy and orphan bits " + std::to_string(engines) +
                          " after the first step");
            }
        }
        drain();
        compare();

        // The epoch is back at its old value with nothing of the old epoch left
        const uint32_t known = reg_access(false, 0x002, 0);
        const int kept = rtl_contexts();
        const int changes = status_records(records_before, sched::StatusRecord::kEpochChange);
        std::printf("%s: after 256 steps epoch register %x, %d contexts in use, %d epoch-change records\n",
                    options_.name.c_str(), known, kept, changes);
        if (epoch_ != old_epoch || known != (0x100u | uint32_t(old_epoch)))
            error(wrap_check_ + "epoch register " + std::to_string(known) + " after 256 steps from " +
                  std::to_string(old_epoch));
        if (kept != 0 || changes != 256 || model_.counter(Scheduler::kDropped) != dropped)
            error(wrap_check_ + std::to_string(kept) + " contexts kept and " + std::to_string(changes) +
                  " epoch-change records for 256 steps" +
                  (visible ? "" : ", because no input shows the scheduler an epoch between the steps"));

        // A tone of the old epoch, with the aliased value, must open a context of its own
        const uint32_t opened = model_.counter(Scheduler::kOpened);
        ToneEvent stale = last_tone_;
        stale.epoch = epoch_;
        tone(stale);
        int fresh_synced = 0;
        const int fresh = rtl_contexts(&fresh_synced);
        if (model_.counter(Scheduler::kOpened) != opened + 1 || fresh != kept + 1 || fresh_synced != 0)
            error(wrap_check_ + "old tone on channel " + std::to_string(stale.channel) + " refreshed an old context (" +
                  std::to_string(fresh) + " in use, " + std::to_string(fresh_synced) + " synchronized)");
        compare();
    }

    // Updates sent for a release that leaves a synchronized context on the channel, and withdrawals.
    // Without dropped records every other update follows a type-1 record.
    void check_shared_release()
    {
        int updates = 0, withdrawals = 0, cells = 0;
        for (const PhaseUpdate& phase : model_.phases) {
            updates += !phase.withdraw;
            withdrawals += phase.withdraw;
        }
        for (const sched::Record& record : model_.reports)
            cells += sched::record_type(record) == 1;
        std::printf("%s phases: %d updates, %d after a decode, %d withdrawals\n", options_.name.c_str(), updates,
                    cells, withdrawals);
        if (model_.counter(Scheduler::kDropped) != 0)
            error("records dropped");
        if (updates - cells < 2)
            error("fewer than two releases kept their channel's grid");
        if (withdrawals < 2)
            error("fewer than two channels withdrawn");
    }

    // Blocks of each cell come every multiframe until every TC has been read with the fire code,
    // then in the next multiframe and one in three after that
    void check_rereads()
    {
        struct Progress {
            int mask = 0;
            bool started = false;
            uint32_t fn = 0;
            int after = 0;          // records since every TC was read
        };
        std::map<std::pair<int, int>, Progress> cells;
        int slow = 0;
        for (const sched::Record& record : rtl_reports_) {
            if (sched::record_type(record) != 3)
                continue;
            const sched::BlockRecord block = sched::BlockRecord::unpack(record);
            Progress& p = cells[{block.channel, block.bsic}];
            const uint32_t gap = (block.frame_number + kHyperframe - p.fn) % kHyperframe;
            if (p.started) {
                const uint32_t want = p.mask == 0xff && p.after > 0 ? 153 : 51;
                if (gap != want)
                    error("block on channel " + std::to_string(block.channel) + " TC " + std::to_string(block.tc) +
                          " " + std::to_string(gap) + " frames after the last, TC mask " + std::to_string(p.mask));
                slow += gap == 153;
            }
            if (p.mask == 0xff)
                ++p.after;
            if (block.fire)
                p.mask |= 1 << block.tc;
            p.started = true;
            p.fn = block.frame_number;
        }
        std::printf("%s rereads: %zu cells, %d reads one multiframe in three\n", options_.name.c_str(), cells.size(),
                    slow);
        if (slow == 0)
            error("no cell went to one read in three");

        // The TC mask in bits 31:24 of the context window
        int complete = 0;
        for (int c = 0; c < Scheduler::kContexts; ++c) {
            if (!model_.context(c).used)
                continue;
            reg_access(true, 0x003, c);
            for (int a = 0x004; a <= 0x00b; ++a)
                if (reg_access(false, a, 0) != model_.read_register(a))
                    error("context window word " + std::to_string(a) + " of context " + std::to_string(c));
            complete += reg_access(false, 0x005, 0) >> 24 == 0xff;
        }
        if (complete == 0)
            error("no context window shows every TC read");
    }

    // Final checks shared by every case
    void finish()
    {
        rp_hold_ = false;
        drain();
        compare();
        if (rtl_reports_.size() != model_.reports.size())
            error("record count " + std::to_string(rtl_reports_.size()) + " against the model's " +
                  std::to_string(model_.reports.size()));
        if (rtl_phases_.size() != model_.phases.size())
            error("slot phase count differs");
        for (int c = 0; c < Scheduler::kCounters; ++c) {
            uint32_t rtl = reg_access(false, 0x010 + c, 0);
            if (rtl != model_.counter(c))
                error("counter " + std::to_string(c) + " is " + std::to_string(rtl) + ", model " +
                      std::to_string(model_.counter(c)));
        }
        if (!options_.allow_misses && model_.counter(Scheduler::kMissed) != 0)
            error("deadline misses: " + std::to_string(model_.counter(Scheduler::kMissed)));
    }

    // Synchronized contexts that hold one cell, the most over all cells
    void count_contexts()
    {
        for (const Cell& cell : cells_) {
            int held = 0;
            for (int c = 0; c < Scheduler::kContexts; ++c) {
                const Scheduler::Context& context = model_.context(c);
                held += context.used && context.synced && context.channel == cell.channel && context.bsic == cell.bsic;
            }
            worst_contexts_ = std::max(worst_contexts_, held);
        }
    }

    uint32_t rtl_counter(int index) { return reg_access(false, 0x010 + index, 0); }

    // Every cell seen for at least 1.2 s must be reported within 1 s of appearing
    int check_identified(double window = 1.0)
    {
        for (size_t r = 0; r < rtl_reports_.size(); ++r) {
            if (sched::record_type(rtl_reports_[r]) != 1)
                continue;
            sched::CellRecord cell = sched::CellRecord::unpack(rtl_reports_[r]);
            for (Cell& truth : cells_) {
                if (truth.channel != cell.channel || truth.bsic != cell.bsic || truth.identified >= 0)
                    continue;
                double burst = double(cell.timing) / 16.0 + origin_;
                double k = std::round((burst - truth.t0) / kFrame);
                if (std::fabs(truth.t0 + k * kFrame - burst) < 0.1)
                    truth.identified = rtl_report_time_[r];
            }
        }
        int missing = 0;
        const double end = options_.length * kSecond;
        for (const Cell& truth : cells_) {
            double seen = std::min(truth.vanish, end) - truth.appear;
            if (seen < 1.2 * kSecond)
                continue;
            if (truth.identified < 0 || truth.identified - truth.appear > window * kSecond) {
                ++missing;
                char text[160];
                std::snprintf(text, sizeof text, "cell on channel %d (BSIC %d) appearing at %.3f s %s",
                              truth.channel, truth.bsic, truth.appear / kSecond,
                              truth.identified < 0 ? "never identified" : "identified late");
                error(text);
            }
        }
        return missing;
    }
};

int run_case(Options options)
{
    Bench bench(options);
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    const double s = kSecond;

    if (options.name == "basic") {
        // Six cells, two of them sharing channel 40
        for (int i = 0; i < 6; ++i)
            bench.add_cell(bench.make_cell(i < 2 ? 40 : 10 + 23 * i, 0.05 * s * i, 10 * s));
        bench.add_false_tones(options.false_rate);
    } else if (options.name == "forty") {
        // Forty cells on distinct channels with frames aligned to within a few bits, so that
        // every FCCH lands at once and forty SCH jobs wait for four engines
        Cell first = bench.make_cell(0, 0.02 * s, 10 * s);
        for (int i = 0; i < 40; ++i) {
            Cell cell = bench.make_cell(3 + 6 * i, 0.02 * s, 10 * s);
            cell.t0 = first.t0 + (uniform(bench.random_) - 0.5) * 6 * kBit;
            cell.fn0 = first.fn0;
            cell.detect = 1.0;
            cell.decode = 1.0;
            bench.add_cell(cell);
        }
        bench.add_false_tones(options.false_rate);
    } else if (options.name == "churn") {
        // Cells come and go so that far more than 64 cells appear, with false tones throughout
        for (double t = 0; t < options.length * s;) {
            double life = (1.5 + 1.5 * uniform(bench.random_)) * s;
            bench.add_cell(bench.make_cell(int(uniform(bench.random_) * 256), t, life));
            t += 0.07 * s;
        }
        bench.add_false_tones(options.false_rate);
    } else if (options.name == "faults") {
        // Fetch and decode faults, one cell that vanishes, reports blocked for a while, registers
        for (int i = 0; i < 12; ++i)
            bench.add_cell(bench.make_cell(30 + 7 * i, 0.01 * s * i, i == 3 ? 1.3 * s : 10 * s));
        bench.add_false_tones(options.false_rate);
        bench.hook = [](Bench& b) {
            int tick = int(std::llround(b.now_ / kTick));
            if (tick == int(0.3 * kSecond / kTick))
                b.reg_access(true, 0x001, 2);
            if (tick == int(0.5 * kSecond / kTick))
                b.rp_hold_ = true;
            if (tick == int(0.9 * kSecond / kTick))
                b.rp_hold_ = false;
            if (tick % int(0.25 * kSecond / kTick) == 7) {
                b.reg_access(true, 0x002, 1);
                for (int c = 0; c < 64; c += 9) {
                    b.reg_access(true, 0x003, c);
                    if (!b.model_.context(c).used)
                        continue;
                    for (int a = 0x004; a <= 0x00b; ++a) {
                        uint32_t rtl = b.reg_access(false, a, 0);
                        uint32_t model = b.model_.read_register(a);
                        if (rtl != model)
                            b.error("context window word " + std::to_string(a) + " of context " +
                                    std::to_string(c));
                    }
                }
            }
            if (tick == int(1.6 * kSecond / kTick))
                b.reg_access(true, 0x000, 0x2);
            if (tick == int(1.7 * kSecond / kTick))
                b.reg_access(true, 0x000, 0x3);
        };
    } else if (options.name == "epoch") {
        // Capture resets seen first in the ring positions and first in a tone event, and jumps of
        // 128 and 200, which an order comparison of epochs would take for older ones
        for (int i = 0; i < 8; ++i)
            bench.add_cell(bench.make_cell(100 + 3 * i, 0, 10 * s));
        bench.add_false_tones(options.false_rate);
        bench.hook = [](Bench& b) {
            int tick = int(std::llround(b.now_ / kTick));
            if (tick == int(0.8 * kSecond / kTick) || tick == int(2.2 * kSecond / kTick) ||
                tick == int(2.6 * kSecond / kTick)) {
                b.origin_ = b.now_;
                const int step = tick == int(0.8 * kSecond / kTick) ? 1 : tick == int(2.2 * kSecond / kTick) ? 128 : 200;
                b.epoch_ = (b.epoch_ + step) & 0xff;
                b.positions(b.committed_at(b.now_) + 1, 0, b.epoch_);
                const uint32_t known = b.reg_access(false, 0x002, 0);
                if (known != (0x100u | uint32_t(b.epoch_)))
                    b.error("epoch step of " + std::to_string(step) + " not taken, epoch register " +
                            std::to_string(known));
                for (int c = 0; c < Scheduler::kContexts; ++c) {
                    b.reg_access(true, 0x003, c);
                    if (b.reg_access(false, 0x004, 0) >> 31)
                        b.error("context " + std::to_string(c) + " kept over an epoch step of " + std::to_string(step));
                }
            }
            if (tick == int(1.9 * kSecond / kTick)) {
                // A tone of the new epoch arrives before the ring positions do
                b.origin_ = b.now_ - 400000;
                b.epoch_ = (b.epoch_ + 1) & 0xff;
                ToneEvent event;
                event.channel = 200;
                event.index = 300000;
                event.epoch = b.epoch_;
                b.tone(event);
            }
        };
    } else if (options.name == "epoch_wrap" || options.name == "epoch_alias") {
        // 256 single steps of the epoch, seen by the scheduler at every step or at none
        for (int i = 0; i < 8; ++i)
            bench.add_cell(bench.make_cell(100 + 3 * i, 0, 10 * s));
        bench.add_false_tones(options.false_rate);
        const bool visible = options.name == "epoch_wrap";
        bench.hook = [visible](Bench& b) { b.wrap_epoch(visible); };
    } else if (options.name == "reset") {
        // Resets of the scheduler's domain in mid-traffic, and an access in the first cycle after each
        for (int i = 0; i < 10; ++i)
            bench.add_cell(bench.make_cell(60 + 11 * i, 0.02 * s * i, 10 * s));
        bench.add_false_tones(options.false_rate);
        bench.hook = [](Bench& b) {
            int tick = int(std::llround(b.now_ / kTick));
            if (tick == int(0.7 * kSecond / kTick) || tick == int(1.4 * kSecond / kTick))
                b.reset_in_traffic();
        };
    } else if (options.name == "duplicates") {
        // Forty cells with the tone end spread of faded cells, and five more from 5 s on
        for (int i = 0; i < 45; ++i) {
            Cell cell = bench.make_cell(2 + 5 * i, i < 40 ? 0.01 * s * i : 5.0 * s + 0.05 * s * (i - 40), 20 * s);
            cell.frequency = int((uniform(bench.random_) - 0.5) * 600);
            bench.add_cell(cell);
        }
        bench.add_false_tones(options.false_rate);
        bench.hook = [](Bench& b) {
            if (int(std::llround(b.now_ / kTick)) % 50 == 0)
                b.count_contexts();
        };
    } else if (options.name == "pulled") {
        // Half of the cells have every tone read 2.5 kHz high, as under a stronger neighbour above
        for (int i = 0; i < 20; ++i) {
            Cell cell = bench.make_cell(20 + 9 * i, 0.02 * s * i, 10 * s);
            cell.frequency = int((uniform(bench.random_) - 0.5) * 600);
            cell.pull = (i % 2) ? 2500 : 0;
            bench.add_cell(cell);
        }
        bench.add_false_tones(options.false_rate);
    } else if (options.name == "ring_reset") {
        // Resets of the memory domain alone: the controller publishes empty ranges of epoch 0,
        // the epoch of this run, while jobs are pending. No context may go.
        bench.epoch_ = 0;
        for (int i = 0; i < 12; ++i) {
            Cell cell = bench.make_cell(30 + 13 * i, 0.01 * s * i, 10 * s);
            cell.decode = 1.0;
            bench.add_cell(cell);
        }
        bench.hook = [](Bench& b) {
            static uint32_t released = 0;
            static uint64_t committed = 0;
            int tick = int(std::llround(b.now_ / kTick));
            for (double at : {0.9, 1.5}) {
                if (tick == int(at * kSecond / kTick)) {
                    released = b.rtl_counter(9);
                    committed = b.reg_access(false, 0x00d, 0);
                    b.ring_reset_until_ = b.now_ + 0.001 * kSecond;
                }
                if (tick == int(at * kSecond / kTick) + 50 && b.reg_access(false, 0x00d, 0) != committed)
                    b.error("ring position moved by an empty range");
                if (tick == int((at + 0.03) * kSecond / kTick) && b.rtl_counter(9) != released)
                    b.error("contexts released across a reset of the memory domain");
            }
        };
    } else if (options.name == "shared") {
        // Two pairs of cells on shared channels. On channel 40 the cell of the lower context goes
        // first, on channel 90 the one of the higher context, and a fifth cell stays.
        const double appear[4] = {0.0, 0.1, 0.0, 0.1};
        const double life[4] = {0.2, 0.35, 0.35, 0.1};
        for (int i = 0; i < 4; ++i) {
            Cell cell = bench.make_cell(i < 2 ? 40 : 90, appear[i] * s, life[i] * s);
            cell.frequency = int((uniform(bench.random_) - 0.5) * 600);
            cell.detect = 1.0;
            cell.decode = 1.0;
            bench.add_cell(cell);
        }
        bench.add_cell(bench.make_cell(150, 0, 10 * s));
        bench.add_false_tones(options.false_rate);
    } else if (options.name == "block_rereads") {
        // Eight cells whose blocks fail now and then, read until every TC holds its fire code
        for (int i = 0; i < 8; ++i) {
            Cell cell = bench.make_cell(60 + 13 * i, 0.01 * s * i, 10 * s);
            cell.frequency = int((uniform(bench.random_) - 0.5) * 600);
            cell.decode = 1.0;
            bench.add_cell(cell);
        }
    } else if (options.name == "blocks") {
        // Forty cells aligned to within a few bits, so that forty blocks land together and every
        // BCCH engine is still at work when bursts 1 to 3 arrive. The cells go 0.8 s before the
        // end, and by then every slot must be free again.
        Cell first = bench.make_cell(0, 0.02 * s, 10 * s);
        for (int i = 0; i < 40; ++i) {
            Cell cell = bench.make_cell(3 + 6 * i, 0.02 * s, (options.length - 0.82) * s);
            cell.t0 = first.t0 + (uniform(bench.random_) - 0.5) * 6 * kBit;
            cell.fn0 = first.fn0;
            cell.frequency = int((uniform(bench.random_) - 0.5) * 600);
            cell.detect = 1.0;
            cell.decode = 1.0;
            bench.add_cell(cell);
        }
    } else if (options.name == "block_faults") {
        // Stale and timed-out bursts, blocks that fail their fire code, a cell that goes, and
        // made-up results that name an open slot with the wrong start or repeat one
        for (int i = 0; i < 12; ++i) {
            Cell cell = bench.make_cell(40 + 9 * i, 0.01 * s * i, i == 5 ? 1.2 * s : 10 * s);
            cell.frequency = int((uniform(bench.random_) - 0.5) * 600);
            bench.add_cell(cell);
        }
        bench.add_false_tones(options.false_rate);
        bench.hook = [](Bench& b) {
            int tick = int(std::llround(b.now_ / kTick));
            // One BCCH port at a time held low for 2 ms, as by a full queue
            if (tick % int(0.05 * kSecond / kTick) == 3)
                b.held_until_[(tick / int(0.05 * kSecond / kTick)) % 4] = b.now_ + 0.002 * kSecond;
            // Context window with the SI progress, and the block counters
            if (tick % int(0.25 * kSecond / kTick) == 7) {
                for (int c = 0; c < 64; c += 5) {
                    b.reg_access(true, 0x003, c);
                    if (!b.model_.context(c).used)
                        continue;
                    for (int a = 0x004; a <= 0x00b; ++a)
                        if (b.reg_access(false, a, 0) != b.model_.read_register(a))
                            b.error("context window word " + std::to_string(a) + " of context " + std::to_string(c));
                }
                for (int counter = 13; counter < 16; ++counter)
                    if (b.rtl_counter(counter) != b.model_.counter(counter))
                        b.error("counter " + std::to_string(counter) + " differs");
            }
            if (tick % int(0.2 * kSecond / kTick) != 11 || b.bindings_.empty())
                return;
            const auto& [key, binding] = *b.bindings_.begin();
            BcchResult made_up;
            made_up.context = binding.context;
            made_up.epoch = b.epoch_;
            made_up.slot = key.second;
            made_up.first_start = binding.first_start + 1;
            const auto words = made_up.record();
            b.send_block_result(key.first - 4, std::vector<uint32_t>(words.begin(), words.end()), true);
            if (!b.last_block_.empty())
                b.send_block_result(b.last_block_port_, b.last_block_, true);
        };
    } else if (options.name == "block_skip") {
        // Engines that hold every block result for 0.6 s, so that two and a half multiframes of
        // blocks are open at once and new blocks find every slot taken. Two cells go at 0.3 s and
        // their contexts are released with blocks open.
        for (int i = 0; i < 40; ++i) {
            Cell cell = bench.make_cell(2 + 6 * i, 0.005 * s * i, i < 2 ? 0.3 * s : 10 * s);
            cell.frequency = int((uniform(bench.random_) - 0.5) * 600);
            cell.decode = 1.0;
            bench.add_cell(cell);
        }
    } else if (options.name == "block_epoch" || options.name == "block_reset") {
        // An epoch change, or rst_eng, while blocks are open at the engines and a block result is on
        // its way
        for (int i = 0; i < 12; ++i) {
            Cell cell = bench.make_cell(50 + 7 * i, 0.01 * s * i, 10 * s);
            cell.frequency = int((uniform(bench.random_) - 0.5) * 600);
            bench.add_cell(cell);
        }
        bench.add_false_tones(options.false_rate);
        const bool epoch = options.name == "block_epoch";
        bench.hook = [epoch](Bench& b) {
            // From 1.2 s and 1.9 s on, at the first tick with a block result on its way
            const double at = b.steps_ == 0 ? 1.2 : 1.9;
            if (b.steps_ >= 2 || b.now_ < at * kSecond)
                return;
            bool out = false;
            for (int e = 0; e < 4; ++e)
                out = out || !b.blocks_[e].results.empty();
            if (!out && b.now_ < (at + 0.1) * kSecond)
                return;
            ++b.steps_;
            b.settle();
            int open = 0;
            for (int e = 0; e < 4; ++e)
                open += b.model_.open_blocks(e);
            if (open == 0)
                b.error("no block open at the step");
            b.open_at_steps_ += open;
            if (epoch) {
                b.origin_ = b.now_;
                b.epoch_ = (b.epoch_ + 1) & 0xff;
                b.positions(b.committed_at(b.now_) + 1, 0, b.epoch_);
                b.bindings_.clear();
                for (int e = 0; e < 4; ++e)
                    if (b.model_.open_blocks(e) != 0)
                        b.error("blocks still open after the epoch change");
            } else {
                b.reset_in_traffic();
            }
        };
    } else if (options.name == "ci") {
        // Interference: C/I bursts with fetch failures, bursts below the floor and a cell that goes,
        // every C/I port held low for 1 ms now and then, and an epoch change with a C/I job out
        for (int i = 0; i < 12; ++i) {
            Cell cell = bench.make_cell(20 + 11 * i, 0.01 * s * i, i == 4 ? 1.3 * s : 10 * s);
            cell.frequency = int((uniform(bench.random_) - 0.5) * 600);
            bench.add_cell(cell);
        }
        bench.add_false_tones(options.false_rate);
        bench.hook = [](Bench& b) {
            int tick = int(std::llround(b.now_ / kTick));
            if (tick % int(0.02 * kSecond / kTick) == 5)
                for (int e = 0; e < 4; ++e)
                    b.held_until_[e] = b.now_ + 0.001 * kSecond;
            if (b.open_at_steps_ == 0 && b.now_ > 0.6 * kSecond &&
                (b.measuring_[0] || b.measuring_[1] || b.measuring_[2] || b.measuring_[3])) {
                b.settle();
                b.open_at_steps_ = 1;
                b.origin_ = b.now_;
                b.epoch_ = (b.epoch_ + 1) & 0xff;
                b.positions(b.committed_at(b.now_) + 1, 0, b.epoch_);
            }
        };
    } else {
        std::printf("unknown case %s\n", options.name.c_str());
        return 1;
    }

    const bool block_case = options.name.rfind("block", 0) == 0 || options.name == "ci";
    const bool wants = block_case ? (options.name == "ci" ? !kDecode : kDecode) && BENCH_BLOCK_ENGINES == 4
                                  : BENCH_BLOCK_ENGINES == 0;
    if (!wants) {
        std::printf("case %s does not run on this build (image %d, %d block engines)\n", options.name.c_str(),
                    BENCH_IMAGE, BENCH_BLOCK_ENGINES);
        return 1;
    }

    bench.dut_->jb_ready = 0xff;
    bench.run();
    bench.finish();
    if (block_case)
        bench.finish_blocks();

    const bool wrap_case = options.name == "epoch_wrap" || options.name == "epoch_alias";
    if (options.name != "faults" && options.name != "epoch" && options.name != "reset" && options.name != "block_epoch" &&
        options.name != "block_reset" && !wrap_case)
        bench.check_identified();
    if (wrap_case && !bench.wrapped_)
        bench.error("no tick with a synchronized context and a job at an engine, so the epoch never stepped");
    if (wrap_case && bench.wrap_jobs_ != 0)
        bench.error(bench.wrap_check_ + "results of jobs sent before the steps never came");
    if (options.name == "duplicates") {
        if (bench.worst_contexts_ > 1)
            bench.error("a cell held " + std::to_string(bench.worst_contexts_) + " synchronized contexts");
        if (bench.model_.counter(Scheduler::kNoRoom) != 0)
            bench.error("tone events without room: " + std::to_string(bench.model_.counter(Scheduler::kNoRoom)));
    }
    if (options.name == "shared")
        bench.check_shared_release();
    if (options.name == "block_rereads")
        bench.check_rereads();
    if (options.name == "duplicates" && bench.duplicates_ == 0)
        bench.error("no acquisition found a synchronized cell again");
    if (options.name == "pulled" && bench.retries_ == 0)
        bench.error("no acquisition was retried at 0 Hz");

    std::printf("%s seed %u: %.2f s, %llu cycles, %llu jobs, %zu records, opened %u, released %u, "
                "no room %u, misses %u, retries %llu, duplicates released %llu, errors %d\n",
                options.name.c_str(), options.seed, options.length, (unsigned long long)bench.cycles_,
                (unsigned long long)bench.jobs_, bench.rtl_reports_.size(),
                bench.model_.counter(Scheduler::kOpened), bench.model_.counter(Scheduler::kReleased),
                bench.model_.counter(Scheduler::kNoRoom), bench.model_.counter(Scheduler::kMissed),
                (unsigned long long)bench.retries_, (unsigned long long)bench.duplicates_, bench.errors_);
    return bench.errors_ ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string key = argv[i];
        std::string value = argv[i + 1];
        if (key == "--case")
            options.name = value;
        else if (key == "--seed")
            options.seed = uint32_t(std::stoul(value));
        else if (key == "--length")
            options.length = std::stod(value);
        else if (key == "--latency")
            options.engine_latency = std::stod(value);
        else if (key == "--false-rate")
            options.false_rate = std::stod(value);
        else if (key == "--fault-rate")
            options.fault_rate = std::stod(value);
        else if (key == "--power-every")
            options.power_every = std::stoi(value);
        else if (key == "--jitter")
            options.jitter = std::stod(value);
        else if (key == "--search")
            options.search = std::stod(value);
        else if (key == "--block-stretch")
            options.block_stretch = std::stod(value);
        else if (key == "--block-hold")
            options.block_hold = std::stod(value);
        else if (key == "--block-fault-rate")
            options.block_fault_rate = std::stod(value);
        else {
            std::printf("unknown option %s\n", key.c_str());
            return 1;
        }
    }
    return run_case(options);
}
