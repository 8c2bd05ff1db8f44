// Scheduler unit testbench: the RTL in Verilator against akebia::Scheduler
#include <verilated.h>

#include "Vscheduler.h"
#include "Vscheduler___024root.h"

#include "scheduler.h"
#include "sched_records.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

using namespace akebia;

namespace {

constexpr double kBit = 12288.0 / 65.0;        // ADC samples
constexpr double kFrame = 1250.0 * kBit;
constexpr double kSecond = 51.2e6;
constexpr int kTick = 512;                     // 10 us between ring positions
constexpr uint32_t kHyperframe = 2715648;
constexpr int kStateIdle = 1;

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
    Scheduler model_;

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
        for (auto& [port, job] : taken_jobs_)
            start_engine(port, job);
        taken_jobs_.clear();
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
    bool taken_results_[4] = {};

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
            std::string why;
            if (job.kind == 0 && model_.context(job.context).retried)
                ++retries_;
            if (!model_.dispatch(port, job, &why))
                error("job mismatch: " + why);
            if (port < 4)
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
        for (int e = 0; e < 4; ++e)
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
            model_.result(e, words);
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
    }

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
            if (options_.power_every && ticks % options_.power_every == 0)
                power_sweep();
            drain();
            compare();
        }
        settle();
        compare();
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
    } else if (options.name == "reset") {
        // Resets of the scheduler's domain in mid-traffic, and an access in the first cycle after each
        for (int i = 0; i < 10; ++i)
            bench.add_cell(bench.make_cell(60 + 11 * i, 0.02 * s * i, 10 * s));
        bench.add_false_tones(options.false_rate);
        bench.hook = [](Bench& b) {
            int tick = int(std::llround(b.now_ / kTick));
            if (tick != int(0.7 * kSecond / kTick) && tick != int(1.4 * kSecond / kTick))
                return;
            // Reset with a status record waiting in the queue and half read
            b.compare();
            b.reg_access(true, 0x002, 1);
            b.dut_->rp_ready = 1;
            for (int i = 0; i < 8; ++i)
                b.cycle();
            b.dut_->rst_eng = 1;
            for (int i = 0; i < 3; ++i)
                b.cycle();
            b.dut_->rp_ready = 0;
            for (int i = 0; i < 20; ++i)
                b.cycle();
            for (int e = 0; e < 4; ++e)
                b.engines_[e] = EngineSlot{};
            b.dut_->jb_ready = 0xff;
            b.dut_->er_valid = 0;
            b.partial_.clear();
            b.model_.reset();
            b.model_.reports.clear();
            b.model_.phases.clear();
            b.compared_ = 0;
            b.phases_compared_ = 0;
            b.rtl_reports_.clear();
            b.rtl_report_time_.clear();
            b.rtl_phases_.clear();

            // First cycle out of reset: a register read and a tone event wait on the ports
            ToneEvent event;
            event.channel = 77;
            event.index = b.index_at(b.now_) - 20000;
            event.frequency = 100;
            event.level = 0x2000;
            event.epoch = b.epoch_;
            b.dut_->rst_eng = 0;
            b.dut_->rg_request = 1;
            b.dut_->rg_write = 0;
            b.dut_->rg_address = 0x000;
            b.dut_->te_valid = 1;
            b.dut_->te_channel = event.channel;
            b.dut_->te_index = event.index;
            b.dut_->te_frequency = event.frequency;
            b.dut_->te_level = event.level;
            b.dut_->te_epoch = event.epoch;
            b.cycle();
            b.dut_->rg_request = 0;
            bool replied = false;
            for (int i = 0; i < 32 && !replied; ++i) {
                b.dut_->clk_eng = 0;
                b.dut_->eval();
                if (b.dut_->rg_reply) {
                    replied = true;
                    if (b.dut_->rg_read_data != 3)
                        b.error("control register after reset");
                }
                b.observe();
                b.edge();
            }
            if (!replied)
                b.error("no reply to a read in the first cycle after reset");
            bool taken = false;
            for (int i = 0; i < 200 && !taken; ++i) {
                b.dut_->clk_eng = 0;
                b.dut_->eval();
                taken = b.dut_->te_ready;
                b.observe();
                b.edge();
            }
            b.dut_->te_valid = 0;
            if (!taken)
                b.error("tone event not taken after reset");
            else
                b.model_.tone(event);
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
    } else {
        std::printf("unknown case %s\n", options.name.c_str());
        return 1;
    }

    bench.dut_->jb_ready = 0xff;
    bench.run();
    bench.finish();

    if (options.name != "faults" && options.name != "epoch" && options.name != "reset")
        bench.check_identified();
    if (options.name == "duplicates") {
        if (bench.worst_contexts_ > 1)
            bench.error("a cell held " + std::to_string(bench.worst_contexts_) + " synchronized contexts");
        if (bench.model_.counter(Scheduler::kNoRoom) != 0)
            bench.error("tone events without room: " + std::to_string(bench.model_.counter(Scheduler::kNoRoom)));
    }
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
    }
    return run_case(options);
}
