// Power unit testbench: RTL against the DspUnit model, every output field compared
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
            sources_[size_t(s.channel)].next(s.i, s.q);
            s.epoch = epoch;
            s.first = position == 0;
            s.last = position == 255;
            drive(&s);
        }
        for (int k = int(random_.next() % 24); k > 0; --k)
            idle();
        ++frames_;
    }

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

    void reset()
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

        // register access in the first cycle after the reset
        uint32_t value = read_register(0x010);
        check(value == 232, "magnitude threshold after reset");
        ++resets_;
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

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    uint64_t frames = 12000;
    for (int k = 1; k < argc; ++k) {
        if (!std::strcmp(argv[k], "--seed") && k + 1 < argc)
            seed = std::strtoull(argv[++k], nullptr, 0);
        else if (!std::strcmp(argv[k], "--frames") && k + 1 < argc)
            frames = std::strtoull(argv[++k], nullptr, 0);
    }

    Bench bench(seed);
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

    int errors = bench.finish();
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write("coverage.dat");
#endif
    std::printf("%s\n", errors ? "dsp_unit testbench FAILED" : "dsp_unit testbench passed");
    return errors ? 1 : 0;
}
