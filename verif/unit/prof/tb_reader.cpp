// Unit testbench of snapshot_reader: Verilator against akebia::SnapshotReader, with the ring and the
// controller's snapshot port played by the bench
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vsnapshot_reader.h"
#include "packets.h"
#include "ring.h"
#include "snapshot_reader.h"
#include "verilated.h"

using namespace akebia;

namespace {

int failures = 0;

void check(bool condition, const std::string& what)
{
    if (!condition && ++failures <= 30)
        std::printf("MISMATCH: %s\n", what.c_str());
}

std::string hex(uint64_t value)
{
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", (unsigned long long)value);
    return text;
}

uint64_t content(int channel, uint64_t time, int epoch)
{
    return ((time * 2654435761u) ^ (uint64_t(channel) << 24) ^ (uint64_t(epoch) << 32)) & ((uint64_t(1) << 36) - 1);
}

class Bench {
public:
    static constexpr double kCyclesPerTimeWord = 614.4;
    static constexpr int kLatency = 5;

    Bench(uint64_t seed, uint64_t start) : top_(std::make_unique<Vsnapshot_reader>()), random_(seed), next_time_(start - 4096)
    {
        while (next_time_ < start)
            write_unit();
        base_time_ = next_time_;
        reset(8);
    }

    // One clk_mem cycle: register and level triggers, requests, words, units, then positions
    void step()
    {
        const bool in_reset = top_->rst;
        if (in_reset) {
            check(!top_->sq_valid && !top_->cap_valid && !top_->rg_reply, "sq_valid, cap_valid or rg_reply during rst");
        } else {
            // Replies come in the cycle after the request
            if (reply_due_) {
                check(top_->rg_reply, "no reply in the cycle after the request to " + hex(uint64_t(access_address_)));
                if (top_->rg_reply && !access_write_)
                    check(top_->rg_read_data == reply_data_, "register " + hex(uint64_t(access_address_)) + " reads " +
                                                                 hex(top_->rg_read_data) + ", model " + hex(reply_data_));
                reply_due_ = false;
                replied_ = true;
            } else {
                check(!top_->rg_reply, "rg_reply without a request");
            }
            if (top_->rg_request) {
                access_write_ = top_->rg_write;
                access_address_ = int(top_->rg_address);
                reply_data_ = access_write_ ? 0 : model.read_register(access_address_);
                reply_due_ = true;
            }

            const bool command = top_->rg_request && top_->rg_write && top_->rg_address == 0 && (top_->rg_write_data & 3);
            if (top_->lt_valid) {
                LevelTrigger level{top_->lt_time, int(top_->lt_epoch)};
                if (command && (top_->rg_write_data & 3) == 1)
                    model.triggers_together(model.committed(), model.epoch(), level);
                else
                    model.trigger(SnapshotReader::kLevel, model.committed(), model.epoch(), &level);
            }
            if (top_->rg_request && top_->rg_write && !(command && top_->lt_valid && (top_->rg_write_data & 3) == 1))
                model.write_register(int(top_->rg_address), top_->rg_write_data);

            const bool unit_ends = top_->cap_valid && top_->cap_ready && top_->cap_last;
            if (top_->sq_valid && top_->sq_ready) {
                const SnapshotWindow& window = model.window();
                const uint64_t word = uint64_t(int(top_->sq_channel) - window.channel_first) * uint64_t(window.length) +
                                      uint64_t(SnapshotReader::distance(top_->sq_time, window.time));
                if (unit_ends && word % SnapshotReader::kPacketWords != 0)
                    ++freed_with_request;
                SnapshotRequest want;
                const bool expected = model.request(want);
                check(expected, "request the model would not issue");
                check(!expected || (int(top_->sq_channel) == want.channel && top_->sq_time == want.time &&
                                    int(top_->sq_count) == want.count),
                      "request " + std::to_string(top_->sq_channel) + "/" + hex(top_->sq_time) + "/" +
                          std::to_string(top_->sq_count) + ", model " + std::to_string(want.channel) + "/" +
                          hex(want.time) + "/" + std::to_string(want.count));
                active_ = true;
                port_channel_ = int(top_->sq_channel);
                port_time_ = top_->sq_time;
                // A count of zero reads 256 words, as the controller's 8-bit counter does
                port_left_ = top_->sq_count ? int(top_->sq_count) : 256;
                port_first_ = true;
                ++requests;
            }
            if (top_->sr_valid) {
                model.words({top_->sr_data}, {bool(top_->sr_stale)});
                if (top_->sr_stale)
                    ++stale_words;
            }
            if (top_->cap_valid && top_->cap_ready) {
                check(bool(top_->cap_first) == unit_.empty(), "cap_first on the first word only");
                unit_.push_back(top_->cap_data);
                if (top_->cap_last) {
                    std::vector<uint64_t> want;
                    check(model.pop_unit(want), "unit the model does not have");
                    check(unit_ == want, "unit " + std::to_string(units) + " differs");
                    check(unit_.size() <= 324 && unit_.size() % 2 == 0, "unit of 6 to 324 even words");
                    if (unit_.size() > 4) {
                        const packets::Bytes payload = SnapshotReader::payload(units, unit_);
                        check(payload.size() <= packets::kMaximumUdpPayload, "payload above 1472 bytes");
                    }
                    ++units;
                    unit_.clear();
                }
            }
            if (top_->pos_mem_update)
                model.positions(top_->pos_mem_committed, top_->pos_mem_valid_from, top_->pos_mem_epoch);
        }

        top_->clk = 1;
        top_->eval();
        top_->clk = 0;
        ++cycle;
        inputs();
        top_->eval();
    }

    void run(uint64_t cycles)
    {
        for (uint64_t n = 0; n < cycles; ++n)
            step();
    }

    // Until the reader is idle and every unit has left
    void settle(uint64_t limit = 8000000)
    {
        uint64_t n = 0;
        while (n++ < limit && (model.state() != 0 || model.buffers_used() || active_ || !pipe_.empty()))
            step();
        run(100);
        check(model.state() == 0 && !model.buffers_used(), "reader never settled");
    }

    // A request right after a reset goes out in the first cycle after it
    void access(bool write, int address, uint32_t data, bool level = false, uint64_t level_time = 0, int level_epoch = 0)
    {
        while (top_->rst && reset_left_ > 0)
            step();
        request_ = {true, write, address, data};
        if (level) {
            level_ = true;
            level_time_ = level_time;
            level_epoch_ = level_epoch;
        }
        replied_ = false;
        step();
        step();
        step();
        check(replied_, "access to " + hex(uint64_t(address)) + " not answered");
    }

    void write(int address, uint32_t data) { access(true, address, data); }

    void wait_position()
    {
        for (int n = 0; n < 5000 && !model.has_position(); ++n)
            step();
        check(model.has_position(), "no ring position reached the reader");
    }

    uint32_t read(int address)
    {
        access(false, address, 0);
        return reply_data_;
    }

    void level(uint64_t time, int epoch)
    {
        level_ = true;
        level_time_ = time;
        level_epoch_ = epoch;
        step();
        run(20);
    }

    void window(int first, int last, int length, int64_t start, bool continuous = false)
    {
        write(0x002, uint32_t(last << 8 | first));
        write(0x003, uint32_t(length));
        write(0x004, uint32_t(start));
        write(0x005, 0);
        write(0x006, continuous ? 1 : 0);
    }

    void trigger() { write(0x000, 1); run(20); }

    void compare_registers()
    {
        for (int address : {0x001, 0x002, 0x003, 0x004, 0x005, 0x006, 0x008, 0x009, 0x00a, 0x010, 0x011, 0x012, 0x013,
                            0x014, 0x015, 0x016, 0x017, 0x020, 0x300})
            read(address);
    }

    void report() const
    {
        std::printf("  %llu cycles, %llu requests, %llu units, %llu stale words; admitted %u, busy %u, refused %u, "
                    "invalid %u, abandoned %u, chained %u\n",
                    (unsigned long long)cycle, (unsigned long long)requests, (unsigned long long)units,
                    (unsigned long long)stale_words, model.read_register(0x010), model.read_register(0x011),
                    model.read_register(0x012), model.read_register(0x013), model.read_register(0x014),
                    model.read_register(0x017));
    }

    void reset(int cycles)
    {
        reset_left_ = cycles;
        step();
    }

    void change_epoch()
    {
        epoch_ = (epoch_ + 1) & 0xff;
        base_time_ = 7;
        next_time_ = 7;
        base_cycle_ = cycle;
    }

    uint64_t committed() const { return ring_.committed(); }
    int epoch() const { return ring_.epoch(); }

    SnapshotReader model;
    uint64_t cycle = 0, requests = 0, units = 0, stale_words = 0;
    double sq_probability = 0.8;
    double cap_probability = 0.75;
    bool cap_blocked = false;
    bool align_units = false;
    uint64_t freed_with_request = 0;
    uint64_t engine_period = 1009;
    uint64_t engine_length = 60;

private:
    struct Word {
        uint64_t data;
        bool first, last, stale;
    };
    struct Access {
        bool pending = false;
        bool write = false;
        int address = 0;
        uint32_t data = 0;
    };

    void write_unit()
    {
        for (int k = 0; k < 256; ++k) {
            RingWord word;
            word.channel = k;
            word.time = next_time_;
            word.data = content(k, next_time_, epoch_);
            word.epoch = epoch_;
            word.first = k == 0;
            word.last = k == 255;
            ring_.write(word);
        }
        ++next_time_;
    }

    void inputs()
    {
        // Reset of clk_mem takes the controller's snapshot port with it
        if (reset_left_ > 0) {
            if (!top_->rst) {
                model.reset();
                unit_.clear();
                active_ = false;
                pipe_.clear();
                tokens_ = 0;
                credit_ = 0;
                empty_range_ = 3;
            }
            top_->rst = 1;
            --reset_left_;
        } else {
            top_->rst = 0;
        }

        top_->rg_request = 0;
        top_->lt_valid = 0;
        if (request_.pending && !top_->rst) {
            top_->rg_request = 1;
            top_->rg_write = request_.write;
            top_->rg_address = uint32_t(request_.address);
            top_->rg_write_data = request_.data;
            request_.pending = false;
        }
        if (level_ && !top_->rst) {
            top_->lt_valid = 1;
            top_->lt_time = level_time_;
            top_->lt_epoch = uint32_t(level_epoch_);
            level_ = false;
        }

        // Snapshot port: one word per token, behind engine fetches, returned after kLatency cycles
        top_->sr_valid = 0;
        if (!pipe_.empty() && pipe_.front().first == cycle) {
            const Word& word = pipe_.front().second;
            top_->sr_valid = 1;
            top_->sr_data = word.data;
            top_->sr_first = word.first;
            top_->sr_last = word.last;
            top_->sr_stale = word.stale;
            pipe_.pop_front();
        }
        credit_ += 625;
        const bool earned = credit_ >= 3072;
        if (earned)
            credit_ -= 3072;
        const bool engine = engine_period && cycle % engine_period < engine_length;
        const bool read = active_ && tokens_ > 0 && !engine && !top_->rst;
        if (read) {
            const RingFetch fetch = ring_.fetch(port_channel_, port_time_, 1);
            pipe_.push_back({cycle + kLatency, {fetch.stale[0] ? 0xdeadbeefull : fetch.words[0], port_first_,
                                                port_left_ == 1, bool(fetch.stale[0])}});
            port_first_ = false;
            port_time_ = (port_time_ + 1) & Ring::kTimeMask;
            if (--port_left_ == 0)
                active_ = false;
        }
        if (earned && !read && tokens_ < 64)
            ++tokens_;
        else if (read && !earned)
            --tokens_;
        top_->sq_ready = !active_ && !top_->rst && std::bernoulli_distribution(sq_probability)(random_);

        top_->cap_ready = !cap_blocked && std::bernoulli_distribution(cap_probability)(random_);

        // Hold the last word of a unit and the next request back until both can go in one cycle
        if (align_units && !top_->rst) {
            const bool request_ready = top_->sq_valid && !active_;
            const bool last_ready = top_->cap_valid && top_->cap_last;
            if (request_ready && last_ready) {
                top_->sq_ready = 1;
                top_->cap_ready = 1;
                hold_ = 0;
            } else if ((last_ready || (request_ready && top_->cap_valid)) && hold_ < kAlignHold) {
                if (last_ready)
                    top_->cap_ready = 0;
                else
                    top_->sq_ready = 0;
                ++hold_;
            } else if (!last_ready && !(request_ready && top_->cap_valid)) {
                hold_ = 0;
            }
        }

        // Ring writes and positions, with empty ranges of epoch 0 for a while after a reset
        top_->pos_mem_update = 0;
        const uint64_t due = base_time_ + uint64_t(double(cycle - base_cycle_) / kCyclesPerTimeWord);
        if (next_time_ <= due) {
            while (next_time_ <= due)
                write_unit();
            top_->pos_mem_update = 1;
            if (empty_range_ > 0) {
                --empty_range_;
                top_->pos_mem_committed = 0;
                top_->pos_mem_valid_from = 0;
                top_->pos_mem_epoch = 0;
            } else {
                top_->pos_mem_committed = ring_.committed();
                top_->pos_mem_valid_from = ring_.valid_from();
                top_->pos_mem_epoch = uint32_t(ring_.epoch());
            }
        }
    }

    std::unique_ptr<Vsnapshot_reader> top_;
    std::mt19937_64 random_;
    Ring ring_;
    uint64_t next_time_;
    uint64_t base_time_ = 0;
    uint64_t base_cycle_ = 0;
    int epoch_ = 3;
    int empty_range_ = 0;
    int reset_left_ = 0;

    Access request_;
    bool level_ = false;
    uint64_t level_time_ = 0;
    int level_epoch_ = 0;
    bool reply_due_ = false;
    bool replied_ = false;
    bool access_write_ = false;
    int access_address_ = 0;
    uint32_t reply_data_ = 0;

    bool active_ = false;
    int port_channel_ = 0;
    uint64_t port_time_ = 0;
    int port_left_ = 0;
    bool port_first_ = false;
    int tokens_ = 0;
    int credit_ = 0;
    static constexpr int kAlignHold = 2000;
    int hold_ = 0;
    std::deque<std::pair<uint64_t, Word>> pipe_;
    std::vector<uint64_t> unit_;
};

int decision(uint32_t status) { return int(status >> 8) & 7; }

// Admission table of the section, each admitted window read or aborted
void case_table(uint64_t seed)
{
    Bench bench(seed, 20000);
    bench.trigger();
    check(decision(bench.read(0x001)) == SnapshotReader::kInvalid, "trigger before any position is invalid");
    bench.run(2000);
    struct Row {
        int channels, length;
        int64_t offset;
    } rows[] = {{256, 100, -100}, {256, 4000, -4000}, {1, 10, -4000}, {125, 2000, 0}, {125, 2010, 0},
                {256, 1314, 0},   {256, 1315, 0},     {1, 10, 1 << 20}, {1, 0, -10},  {3, 7, -7}};
    for (const Row& row : rows) {
        bench.window(0, row.channels - 1, row.length, row.offset);
        bench.trigger();
        bench.read(0x001);
        if (bench.model.state() == 1)
            bench.run(4000);
        if (bench.model.state() != 0 && row.channels * row.length > 60000) {
            bench.run(20000);
            bench.write(0x000, 2);
        }
        bench.settle();
    }
    bench.window(9, 8, 10, -10);
    bench.trigger();
    bench.compare_registers();
    bench.report();
}

// Continuous capture: 125 channels keep up, 126 fall behind and end at the third window
void case_chain(uint64_t seed, int channels, int length, double windows)
{
    Bench bench(seed, 50000);
    bench.wait_position();
    bench.engine_period = 0;
    bench.window(10, 10 + channels - 1, length, 0, true);
    bench.trigger();
    bench.run(uint64_t(windows * length * Bench::kCyclesPerTimeWord));
    bench.write(0x006, 0);
    bench.settle();
    bench.compare_registers();
    bench.report();
}

// A trigger meeting a window change and a running snapshot
void case_contention(uint64_t seed)
{
    Bench bench(seed, 40000);
    bench.wait_position();
    bench.window(20, 21, 400, -400, true);

    // Register and level trigger in one cycle, then both kinds while the chain runs
    bench.access(true, 0x000, 1, true, bench.committed() - 10, bench.epoch());
    bench.run(300);
    bench.window(100, 103, 7, -7, true);
    bench.level(bench.committed() - 5, bench.epoch());
    bench.trigger();
    bench.run(uint64_t(700 * Bench::kCyclesPerTimeWord));

    // A level trigger in the cycle of a window register write, after the chain was stopped
    bench.write(0x006, 0);
    bench.settle();
    bench.access(true, 0x003, 9, true, bench.committed() - 20, bench.epoch());
    bench.settle();

    // Abort with a trigger in one write, then a level trigger of another epoch
    bench.window(1, 2, 50, -50);
    bench.trigger();
    bench.run(100);
    bench.write(0x000, 3);
    bench.settle();
    bench.level(bench.committed(), bench.epoch() + 1);
    bench.compare_registers();
    bench.report();
}

// Output held back: later words go stale; an odd window is padded; an epoch change ends a window
void case_stale(uint64_t seed)
{
    Bench bench(seed, 30000);
    bench.wait_position();
    bench.window(7, 7, 3001, -3001);
    bench.trigger();
    bench.run(3000);
    bench.cap_blocked = true;
    bench.run(uint64_t(2500 * Bench::kCyclesPerTimeWord));
    bench.cap_blocked = false;
    bench.settle();
    check(bench.stale_words > 0, "stale words seen");

    bench.window(0, 3, 1000, -1000);
    bench.trigger();
    bench.run(4000);
    bench.change_epoch();
    bench.settle();
    bench.run(2000);
    bench.compare_registers();
    bench.report();
}

// A unit's last word taken in the cycle a later request of the next packet is accepted
void case_freed(uint64_t seed)
{
    Bench bench(seed, 30000);
    bench.wait_position();
    bench.engine_period = 0;
    bench.align_units = true;
    bench.window(0, 11, 400, -400);
    bench.trigger();
    bench.settle();
    check(bench.freed_with_request >= 5, "a unit ended with a later request of a packet accepted only " +
                                             std::to_string(bench.freed_with_request) + " times");
    check(bench.units == 15, "15 units of a 12-channel window, " + std::to_string(bench.units) + " seen");
    bench.compare_registers();
    bench.report();
    std::printf("  %llu units ended in the cycle of a later request\n", (unsigned long long)bench.freed_with_request);
}

// rst_mem in mid-packet: ports quiet, a read and a trigger in the first cycle after, then a window read whole
void case_reset(uint64_t seed)
{
    Bench bench(seed, 30000);
    bench.wait_position();
    bench.window(0, 7, 300, -300);
    bench.trigger();
    bench.run(2500);
    bench.reset(30);
    bench.compare_registers();
    bench.trigger();
    check(decision(bench.read(0x001)) == SnapshotReader::kInvalid, "trigger before a position after rst_mem");
    bench.run(4000);
    bench.window(0, 7, 300, -300);
    bench.trigger();
    bench.settle();
    bench.compare_registers();
    bench.report();
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string name = "all";
    uint64_t seed = 1;
    for (int n = 1; n + 1 < argc; ++n) {
        if (!std::strcmp(argv[n], "--case"))
            name = argv[n + 1];
        else if (!std::strcmp(argv[n], "--seed"))
            seed = std::strtoull(argv[n + 1], nullptr, 0);
    }

    bool known = false;
    auto run = [&](const char* which, std::function<void()> body) {
        if (name == which || name == "all") {
            std::printf("case %s (seed %llu)\n", which, (unsigned long long)seed);
            body();
            known = true;
        }
    };
    run("table", [&] { case_table(seed); });
    run("chain125", [&] { case_chain(seed, 125, 2000, 4.2); });
    run("chain126", [&] { case_chain(seed, 126, 1990, 3.6); });
    run("contention", [&] { case_contention(seed); });
    run("stale", [&] { case_stale(seed); });
    run("reset", [&] { case_reset(seed); });
    run("freed", [&] { case_freed(seed); });
    if (!known) {
        std::printf("FAIL: unknown case %s\n", name.c_str());
        return 1;
    }
    std::printf("%s: %d mismatch(es)\n", failures ? "FAIL" : "PASS", failures);
    return failures ? 1 : 0;
}
