// Power unit testbench: RTL against the DspUnit model, every output field compared
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vdsp_unit.h"
#include "channel_scene.h"
#include "dsp_tone.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using namespace akebia;
using namespace akebia::dsptest;

namespace {

// Outputs of samples driven less than this many cycles before a reset may be lost with it
constexpr uint64_t kPipelineDepth = 96;

template <typename T>
struct Expected {
    T item;
    uint64_t cycle;
};

class Bench {
public:
    explicit Bench(uint64_t seed) : random_(seed), top_(new Vdsp_unit)
    {
        build_scene(seed);
        top_->clk = 0;
        top_->rst = 1;
        top_->eval();
        for (int k = 0; k < 4; ++k)
            tick();
        top_->rst = 0;
    }

    ~Bench() { top_->final(); }

    // One frame of 256 samples in the channelizer's order, with jitter, optionally cut short or
    // with a reset inside it
    void frame(uint64_t number, int epoch, int samples = 256, int reset_at = -1)
    {
        for (int position = 0; position < samples; ++position) {
            if (position == reset_at)
                reset();
            while (random_.uniform() < 0.01)
                idle();
            ChannelSample s;
            s.frame = number;
            s.channel = DspUnit::channel_at(position);
            next_sample(s);
            s.epoch = epoch;
            s.first = position == 0;
            s.last = position == 255;
            drive(&s);
        }
        for (int k = int(random_.next() % 24); k > 0; --k)
            idle();
        ++frames_;
    }

    // A frame of exactly `samples` samples on consecutive cycles, then idle up to `length` cycles
    // from its first sample. Returns the cycle of its first sample.
    uint64_t burst(uint64_t number, int epoch, int samples, int length)
    {
        uint64_t start = cycle_;
        for (int position = 0; position < samples; ++position) {
            ChannelSample s;
            s.frame = number;
            s.channel = DspUnit::channel_at(position);
            next_sample(s);
            s.epoch = epoch;
            s.first = position == 0;
            s.last = position == 255;
            drive(&s);
        }
        while (cycle_ < start + uint64_t(length))
            idle();
        ++frames_;
        return start;
    }

    // Constant samples per channel in place of the scene, or back to the scene when empty
    void set_levels(const std::vector<std::array<int32_t, 2>>& levels) { levels_ = levels; }

    // Let the pipeline drain, then write a register and tell the model
    void write_register(int address, uint32_t value)
    {
        for (int k = 0; k < 80; ++k)
            idle();
        uint32_t reply;
        access(true, address, value, reply);
        if (address == 0x000)
            model_.requantizer().set_override_enable(value & 1);
        else if (address == 0x010)
            model_.detector().settings().magnitude = int(value & 255);
        else if (address == 0x011)
            model_.detector().settings().phase = int(value & 255);
        else if (address == 0x012)
            model_.detector().settings().min_run = int(value & 511);
        else if (address == 0x013)
            model_.detector().settings().max_run = int(value & 511);
        else if ((address & 0xf00) == 0x100)
            model_.requantizer().set_override(address & 255, int(value & 31));
    }

    void expect_register(int address, uint32_t value)
    {
        check(read_register(address) == value, "register read-back");
    }

    uint32_t read_register(int address)
    {
        uint32_t reply = 0;
        access(false, address, 0, reply);
        return reply;
    }

    void reset(bool access_after = true)
    {
        top_->ch_valid = 0;
        top_->rst = 1;
        for (int k = 0; k < 3; ++k)
            tick();
        prune(words_, "ring word");
        prune(events_, "tone event");
        prune(records_, "power record");
        prune(powers_, "full power");
        model_.reset();
        offered_words_ = dropped_words_ = offered_events_ = dropped_events_ = dropped_records_ = 0;
        top_->rst = 0;
        ++resets_;

        // register access in the first cycle after the reset
        if (access_after) {
            uint32_t value = read_register(0x010);
            check(value == 232, "magnitude threshold after reset");
        }
    }

    void drain()
    {
        for (int k = 0; k < 200; ++k)
            idle();
    }

    int finish()
    {
        drain();
        auto left = [this](size_t n, const char* what) {
            if (n) {
                std::printf("FAIL %zu %s(s) expected but never seen\n", n, what);
                ++errors_;
            }
        };
        left(words_.size(), "ring word");
        left(events_.size(), "tone event");
        left(records_.size(), "power record");
        left(powers_.size(), "full power");

        check(read_register(0x002) == dropped_words_, "ring drop counter");
        check(read_register(0x003) == dropped_events_, "event drop counter");
        check(read_register(0x004) == dropped_records_, "power drop counter");
        check(read_register(0x005) == offered_events_, "event counter");
        check(read_register(0x006) == model_.restarts(), "restart counter");

        std::printf("cycles %llu, frames %llu, resets %d: %llu ring words, %llu tone events, %llu power records, "
                    "%llu full powers compared, %llu words and %llu events dropped on ready, %d errors\n",
                    (unsigned long long)cycle_, (unsigned long long)frames_, resets_,
                    (unsigned long long)matched_words_, (unsigned long long)matched_events_,
                    (unsigned long long)matched_records_, (unsigned long long)matched_powers_,
                    (unsigned long long)total_dropped_words_, (unsigned long long)total_dropped_events_, errors_);
        std::printf("gain codes seen in ring words:");
        for (int c = 0; c < 16; ++c)
            std::printf(" %d:%llu", c, (unsigned long long)codes_[c]);
        std::printf("\nclamped samples %llu\n", (unsigned long long)clamped_);
        return errors_;
    }

    void set_backpressure(double words, double events, double records)
    {
        busy_words_ = words;
        busy_events_ = events;
        busy_records_ = records;
    }

    Vdsp_unit& top() { return *top_; }
    DspUnit& model() { return model_; }
    uint64_t cycle() const { return cycle_; }
    uint64_t matched_words() const { return matched_words_; }
    int errors() const { return errors_; }

    void fail(const std::string& what)
    {
        std::printf("FAIL %s\n", what.c_str());
        ++errors_;
    }

private:
    void build_scene(uint64_t seed)
    {
        Random r(seed * 77 + 5);
        sources_.resize(256);
        for (int k = 0; k < 256; ++k) {
            CellSettings own, adjacent;
            double noise = 20;
            double level = std::pow(10.0, (r.uniform() * 70 + 10) / 20);
            own.frequency = (r.uniform() - 0.5) * 6000;
            own.start_bits = 200 + r.uniform() * 1500;
            if (k < 48) {
                // dense tones, one per TDMA frame
                own.amplitude = level;
                own.fcch_period = 1;
                noise = level / std::pow(10.0, (6 + 24 * r.uniform()) / 20);
            } else if (k < 64) {
                adjacent.amplitude = level;
                adjacent.fcch_period = 1;
                adjacent.start_bits = 200 + r.uniform() * 1500;
            } else if (k < 80) {
                own.amplitude = 150000;
                own.fcch_period = 2;
                noise = 1000;
            } else if (k < 96) {
                noise = k < 88 ? 0 : std::pow(10.0, r.uniform() * 4);
            } else if (k < 104) {
                // tones of two and three slots, longer than any FCCH
                own.amplitude = level;
                own.tone_slots = k < 100 ? 2 : 3;
                noise = level / 30;
            } else {
                own.amplitude = r.uniform() < 0.7 ? level : 0;
                noise = level / std::pow(10.0, (3 + 30 * r.uniform()) / 20);
            }
            sources_[size_t(k)] = ChannelSource(own, adjacent, noise, seed * 1000 + uint64_t(k));
        }
    }

    void next_sample(ChannelSample& s)
    {
        if (levels_.empty()) {
            sources_[size_t(s.channel)].next(s.i, s.q);
        } else {
            s.i = levels_[size_t(s.channel)][0];
            s.q = levels_[size_t(s.channel)][1];
        }
    }

    void check(bool ok, const char* what)
    {
        if (!ok) {
            std::printf("FAIL %s at cycle %llu\n", what, (unsigned long long)cycle_);
            ++errors_;
        }
    }

    template <typename T>
    void prune(std::deque<Expected<T>>& queue, const char* what)
    {
        while (!queue.empty() && queue.front().cycle + kPipelineDepth < cycle_) {
            std::printf("FAIL %s from cycle %llu lost at reset\n", what, (unsigned long long)queue.front().cycle);
            ++errors_;
            queue.pop_front();
        }
        queue.clear();
    }

    void access(bool write, int address, uint32_t value, uint32_t& reply)
    {
        top_->rg_request = 1;
        top_->rg_write = write;
        top_->rg_address = uint16_t(address);
        top_->rg_write_data = value;
        tick();
        top_->rg_request = 0;
        for (int k = 0; k < 32; ++k) {
            if (top_->rg_reply) {
                reply = top_->rg_read_data;
                tick();
                check(!top_->rg_reply, "single reply");
                return;
            }
            tick();
        }
        check(false, "register reply within 32 cycles");
    }

    void drive(const ChannelSample* s)
    {
        if (s) {
            top_->ch_valid = 1;
            top_->ch_channel = uint8_t(s->channel);
            top_->ch_i = uint32_t(s->i) & 0x3ffff;
            top_->ch_q = uint32_t(s->q) & 0x3ffff;
            top_->ch_frame = s->frame;
            top_->ch_epoch = uint8_t(s->epoch);
            top_->ch_first = s->first;
            top_->ch_last = s->last;
            out_.clear();
            model_.push(*s, out_);
            for (auto& w : out_.words)
                words_.push_back({w, cycle_});
            for (auto& e : out_.events)
                events_.push_back({e, cycle_});
            for (auto& r : out_.records)
                records_.push_back({r, cycle_});
            for (auto& p : out_.powers)
                powers_.push_back({p, cycle_});
        } else {
            top_->ch_valid = 0;
        }
        tick();
    }

    void idle() { drive(nullptr); }

    void tick()
    {
        top_->rw_ready = random_.uniform() >= busy_words_;
        top_->te_ready = random_.uniform() >= busy_events_;
        top_->cp_ready = random_.uniform() >= busy_records_;
        top_->clk = 0;
        top_->eval();
        observe();
        top_->clk = 1;
        top_->eval();
        ++cycle_;
    }

    template <typename T>
    bool take(std::deque<Expected<T>>& queue, T& item, const char* what)
    {
        if (queue.empty()) {
            std::printf("FAIL unexpected %s at cycle %llu\n", what, (unsigned long long)cycle_);
            ++errors_;
            return false;
        }
        item = queue.front().item;
        queue.pop_front();
        return true;
    }

    void mismatch(const char* what, unsigned long long got, unsigned long long want)
    {
        if (errors_ < 40)
            std::printf("FAIL %s at cycle %llu: RTL %llx, model %llx\n", what, (unsigned long long)cycle_, got, want);
        ++errors_;
    }

    void compare(const char* what, uint64_t got, uint64_t want)
    {
        if (got != want)
            mismatch(what, got, want);
    }

    void observe()
    {
        if (top_->rw_valid) {
            ++offered_words_;
            if (!top_->rw_ready) {
                ++dropped_words_;
                ++total_dropped_words_;
            }
            RingWord w;
            if (take(words_, w, "ring word")) {
                compare("rw_data", top_->rw_data, w.data);
                compare("rw_channel", top_->rw_channel, uint64_t(w.channel));
                compare("rw_time", top_->rw_time, w.time & ((uint64_t(1) << 40) - 1));
                compare("rw_epoch", top_->rw_epoch, uint64_t(w.epoch));
                compare("rw_first", top_->rw_first, w.first);
                compare("rw_last", top_->rw_last, w.last);
                ++matched_words_;
                ++codes_[(w.data >> 32) & 15];
                for (int k = 0; k < 4; ++k)
                    clamped_ += ((w.data >> (8 * k)) & 255) == 0x81 || ((w.data >> (8 * k)) & 255) == 0x7f;
            }
        }
        if (top_->te_valid) {
            ++offered_events_;
            if (!top_->te_ready) {
                ++dropped_events_;
                ++total_dropped_events_;
            }
            ToneEvent e;
            if (take(events_, e, "tone event")) {
                compare("te_channel", top_->te_channel, uint64_t(e.channel));
                compare("te_index", top_->te_index, e.index);
                compare("te_frequency", top_->te_frequency, uint64_t(uint16_t(e.frequency)));
                compare("te_level", top_->te_level, e.level);
                compare("te_epoch", top_->te_epoch, uint64_t(e.epoch));
                ++matched_events_;
            }
        }
        if (top_->cp_valid) {
            if (!top_->cp_ready)
                ++dropped_records_;
            PowerRecord r;
            if (take(records_, r, "power record")) {
                compare("cp_channel", top_->cp_channel, uint64_t(r.channel));
                compare("cp_power", top_->cp_power, r.power);
                compare("cp_frame", top_->cp_frame, r.frame);
                compare("cp_epoch", top_->cp_epoch, uint64_t(r.epoch));
                ++matched_records_;
            }
        }
        if (top_->pw_valid) {
            FullPower p;
            if (take(powers_, p, "full power")) {
                compare("pw_channel", top_->pw_channel, uint64_t(p.channel));
                compare("pw_power", top_->pw_power, p.power);
                compare("pw_frame", top_->pw_frame, p.frame);
                compare("pw_epoch", top_->pw_epoch, uint64_t(p.epoch));
                ++matched_powers_;
            }
        }
    }

    Random random_;
    std::unique_ptr<Vdsp_unit> top_;
    DspUnit model_;
    DspOutputs out_;
    std::vector<ChannelSource> sources_;
    std::vector<std::array<int32_t, 2>> levels_;
    std::deque<Expected<RingWord>> words_;
    std::deque<Expected<ToneEvent>> events_;
    std::deque<Expected<PowerRecord>> records_;
    std::deque<Expected<FullPower>> powers_;
    uint64_t cycle_ = 0, frames_ = 0;
    uint64_t matched_words_ = 0, matched_events_ = 0, matched_records_ = 0, matched_powers_ = 0;
    uint64_t offered_words_ = 0, dropped_words_ = 0, offered_events_ = 0, dropped_events_ = 0;
    uint64_t dropped_records_ = 0, total_dropped_words_ = 0, total_dropped_events_ = 0;
    uint64_t codes_[16] = {};
    uint64_t clamped_ = 0;
    double busy_words_ = 0, busy_events_ = 0, busy_records_ = 0;
    int errors_ = 0;
    int resets_ = 0;
};

void traffic_case(Bench& bench, uint64_t frames)
{
    uint64_t part = frames / 6;
    uint64_t frame = 1000;
    int epoch = 3;

    // normal traffic, then backpressure on every stream
    for (uint64_t n = 0; n < part; ++n)
        bench.frame(frame++, epoch);
    bench.set_backpressure(0.02, 0.3, 0.3);

    // thresholds and gain overrides changed in a drained gap
    bench.write_register(0x100 + 5, 16 + 3);
    bench.write_register(0x100 + 70, 16 + 0);
    bench.write_register(0x100 + 90, 12);
    bench.write_register(0x000, 1);
    bench.write_register(0x010, 150);
    bench.write_register(0x011, 72);
    bench.write_register(0x012, 150);
    bench.write_register(0x013, 300);
    bench.expect_register(0x000, 1);
    bench.expect_register(0x001, uint32_t(epoch) << 8 | 1);
    bench.expect_register(0x010, 150);
    bench.expect_register(0x011, 72);
    bench.expect_register(0x012, 150);
    bench.expect_register(0x013, 300);
    bench.expect_register(0x100 + 70, 16);
    bench.expect_register(0x0ff, 0);
    for (uint64_t n = 0; n < part; ++n)
        bench.frame(frame++, epoch);

    // reset in mid-frame, with a register read in the first cycle after it
    bench.frame(frame++, epoch, 256, 97);
    for (uint64_t n = 0; n < part; ++n)
        bench.frame(frame++, epoch);

    // epoch change with a new frame count
    epoch = 4;
    frame = 20;
    for (uint64_t n = 0; n < part; ++n)
        bench.frame(frame++, epoch);

    // gap in the frame numbers, then a short frame
    frame += 3;
    for (uint64_t n = 0; n < part / 2; ++n)
        bench.frame(frame++, epoch);
    bench.frame(frame++, epoch, 200);
    for (uint64_t n = 0; n < part; ++n)
        bench.frame(frame++, epoch);
}

// Half-octave index H = 2E + b of the AGC, from a power's integer part
int half_octaves(uint64_t power)
{
    int exponent = 63 - __builtin_clzll(power);
    int below = exponent > 0 ? int((power >> (exponent - 1)) & 1) : 0;
    return 2 * exponent + below;
}

// A constant sample at a random phase whose power has half-octave index `target`
bool constant_at(int target, Random& random, std::array<int32_t, 2>& sample)
{
    double power = std::ldexp(1.25 + 0.5 * (target & 1), target / 2);
    double amplitude = std::sqrt(power);
    double phase = 2 * kPi * random.uniform();
    int32_t i0 = int32_t(std::lround(amplitude * std::cos(phase)));
    int32_t q0 = int32_t(std::lround(amplitude * std::sin(phase)));
    for (int di = -3; di <= 3; ++di)
        for (int dq = -3; dq <= 3; ++dq) {
            int64_t i = i0 + di, q = q0 + dq;
            if (i * i + q * q > 0 && half_octaves(uint64_t(i * i + q * q)) == target) {
                sample = {int32_t(i), int32_t(q)};
                return true;
            }
        }
    return false;
}

enum class Pair { input_input, input_reset, reset_input };

// The scene itself must put the model's AGC where the case expects it
void check_codes(Bench& bench, const std::vector<int>& code, int below, const std::string& when)
{
    int wrong = 0;
    for (int k = 0; k < 256; ++k)
        wrong += bench.model().requantizer().code(k) != code[size_t(k)] - below;
    if (wrong)
        bench.fail("scene: " + std::to_string(wrong) + " channels of the model off their code " + when);
}

// Two restarts a set number of cycles apart, between traffic that loads every channel's state and
// traffic whose every output is compared with the model. Each channel is loaded at a constant level
// with AGC code c and continues at a level inside code c's hysteresis band whose ideal code is c - 1.
// A channel that comes out of the restarts with its old state keeps code c in every later ring word,
// where the model, cleared at the same sample, settles at c - 1.
void restart_case(Bench& bench, uint64_t seed)
{
    Random random(seed * 31 + 7);
    std::vector<int> code(256);
    std::vector<std::array<int32_t, 2>> loaded(256), later(256);
    for (int k = 0; k < 256; ++k) {
        code[size_t(k)] = 2 + int(random.next() % 10);
        if (!constant_at(57 - 4 * code[size_t(k)], random, loaded[size_t(k)]) ||
            !constant_at(60 - 4 * code[size_t(k)], random, later[size_t(k)]))
            bench.fail("no constant sample for channel " + std::to_string(k));
    }

    struct Step {
        Pair pair;
        int gap;
    };
    std::vector<Step> steps;
    for (int gap : {1, 2, 3, 19, 20, 40, 254, 255, 256, 257, 275, 300})
        steps.push_back({Pair::input_input, gap});
    for (int gap : {1, 2, 3, 40, 255, 256, 257, 300})
        steps.push_back({Pair::input_reset, gap});
    for (int gap : {1, 2, 3, 40, 255, 256, 257, 300})
        steps.push_back({Pair::reset_input, gap});

    bench.set_backpressure(0.02, 0.3, 0.3);
    uint64_t frame = 5000;
    int epoch = 9;
    for (const Step& step : steps) {
        const char* name = step.pair == Pair::input_input   ? "input, input"
                           : step.pair == Pair::input_reset ? "input, rst"
                                                            : "rst, input";

        // load every channel's state, starting from a restart by epoch
        bench.set_levels(loaded);
        epoch = (epoch + 1) & 255;
        for (int n = 0; n < 22; ++n)
            bench.frame(frame++, epoch);
        check_codes(bench, code, 0, std::string("before ") + name);

        // the two restarts
        bench.set_levels(later);
        if (step.pair == Pair::reset_input)
            bench.reset(false);
        else
            frame += 5;
        uint64_t start = bench.burst(frame++, epoch, step.gap < 256 ? step.gap : 256, step.gap);
        uint64_t second = bench.cycle();
        if (step.pair == Pair::input_reset) {
            bench.reset();
        } else {
            // a short first frame restarts on its count alone, a full one needs a new epoch
            if (step.gap >= 256)
                epoch = (epoch + 1) & 255;
            bench.burst(frame++, epoch, 256, 256);
        }

        // traffic after the restarts, every output compared
        uint64_t words = bench.matched_words();
        int errors = bench.errors();
        for (int n = 0; n < 26; ++n)
            bench.frame(frame++, epoch);
        words = bench.matched_words() - words;
        check_codes(bench, code, 1, std::string("after ") + name);
        if (words < 256 * 4)
            bench.fail(std::string("too few ring words after ") + name);
        std::printf("restarts %-12s gap %3llu cycles: %llu ring words compared after, %d errors\n", name,
                    (unsigned long long)(second - start), (unsigned long long)words, bench.errors() - errors);
    }
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    uint64_t frames = 12000;
    std::string scenario = "traffic";
    for (int k = 1; k < argc; ++k) {
        if (!std::strcmp(argv[k], "--seed") && k + 1 < argc)
            seed = std::strtoull(argv[++k], nullptr, 0);
        else if (!std::strcmp(argv[k], "--frames") && k + 1 < argc)
            frames = std::strtoull(argv[++k], nullptr, 0);
        else if (!std::strcmp(argv[k], "--case") && k + 1 < argc)
            scenario = argv[++k];
    }

    Bench bench(seed);
    if (scenario == "traffic") {
        traffic_case(bench, frames);
    } else if (scenario == "restarts") {
        restart_case(bench, seed);
    } else {
        std::printf("FAIL unknown case %s\n", scenario.c_str());
        return 1;
    }

    int errors = bench.finish();
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write("coverage.dat");
#endif
    std::string name = scenario == "traffic" ? "dsp_unit testbench" : "dsp_unit testbench, case " + scenario + ",";
    std::printf("%s %s\n", name.c_str(), errors ? "FAILED" : "passed");
    return errors ? 1 : 0;
}
