// Channelizer unit testbench: RTL against akebia::Channelizer, frame by frame
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>

#include "Vchannelizer.h"
#include "channelizer.h"
#include "verilated.h"

using akebia::Channelizer;
using akebia::ChannelizerFrame;

namespace {

const double pi = 3.14159265358979323846;
const uint64_t index_mask = (uint64_t(1) << 48) - 1;

int bit_reverse(int n)
{
    int r = 0;
    for (int b = 0; b < 8; ++b)
        r |= ((n >> b) & 1) << (7 - b);
    return r;
}

int sign_extend(uint32_t value, int bits)
{
    const uint32_t mask = (1u << bits) - 1;
    value &= mask;
    return (value >> (bits - 1)) ? int(value) - int(mask) - 1 : int(value);
}

struct Latency {
    long low = 1L << 40;
    long high = -1;
    void add(long value)
    {
        low = std::min(low, value);
        high = std::max(high, value);
    }
};

class Bench {
public:
    Bench() : top(new Vchannelizer) {}

    void cycle(bool valid, int i, int q, uint64_t index, unsigned epoch, bool reset = false)
    {
        top->rst = reset;
        top->in_valid = valid;
        top->in_i = uint32_t(i) & 0xfff;
        top->in_q = uint32_t(q) & 0xfff;
        top->in_index = index & index_mask;
        top->in_epoch = epoch & 0xff;

        if (reset) {
            model.reset();
            expected.clear();
            collecting = false;
            frames_since_reset = 0;
            restarts_since_reset = 0;
            have_last = false;
        } else if (valid) {
            const uint64_t masked = index & index_mask;
            if (!have_last || masked != ((last_index + 1) & index_mask) || (epoch & 0xff) != last_epoch)
                ++restarts_since_reset;
            have_last = true;
            last_index = masked;
            last_epoch = epoch & 0xff;
            model.push(i, q, index, epoch);
            ChannelizerFrame frame;
            while (model.pop(frame)) {
                last_input[{frame.epoch, frame.frame}] = now;
                expected.push_back(frame);
            }
        }

        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        ++now;
        check_output(reset);
    }

    // one register read through the unit's register port
    uint32_t read_register(unsigned address)
    {
        top->rg_request = 1;
        top->rg_write = 0;
        top->rg_address = address;
        cycle(false, 0, 0, 0, 0);
        top->rg_request = 0;
        for (int wait = 0; wait < 32; ++wait) {
            if (top->rg_reply)
                return top->rg_read_data;
            cycle(false, 0, 0, 0, 0);
        }
        error("no register reply");
        return 0;
    }

    void idle(long cycles, bool reset = false)
    {
        for (long n = 0; n < cycles; ++n)
            cycle(false, 0, 0, 0, 0, reset);
    }

    void error(const std::string &what)
    {
        if (++errors <= 20)
            std::printf("cycle %llu: %s\n", (unsigned long long)now, what.c_str());
    }

    std::unique_ptr<Vchannelizer> top;
    Channelizer model;
    std::deque<ChannelizerFrame> expected;
    std::map<std::pair<unsigned, uint64_t>, uint64_t> last_input;
    uint64_t now = 0;
    long errors = 0;
    long matched = 0;
    long mismatched_samples = 0;
    Latency to_first, to_last;
    long widest_gap = 0;
    long frames_since_reset = 0;
    long restarts_since_reset = 0;

private:
    bool have_last = false;
    uint64_t last_index = 0;
    unsigned last_epoch = 0;

    void check_output(bool reset)
    {
        if (reset || !top->out_valid)
            return;

        const int channel = top->out_channel;
        const uint64_t frame = top->out_frame;
        const unsigned epoch = top->out_epoch;

        if (top->out_first) {
            if (collecting)
                error("frame cut short by a new first sample");
            collecting = true;
            position = 0;
            got.frame = frame;
            got.epoch = epoch;
            first_cycle = now;
            auto found = last_input.find({epoch, frame});
            if (found != last_input.end())
                to_first.add(long(now - found->second));
        } else if (!collecting) {
            error("sample outside a frame");
            return;
        } else {
            widest_gap = std::max(widest_gap, long(now - previous_cycle - 1));
        }
        previous_cycle = now;

        if (frame != got.frame || epoch != got.epoch)
            error("frame number or epoch changes inside a frame");
        if (channel != bit_reverse(position))
            error("channel " + std::to_string(channel) + " at position " + std::to_string(position));
        if (top->out_last != (position == 255))
            error("out_last at position " + std::to_string(position));

        got.i[channel] = sign_extend(top->out_i, 18);
        got.q[channel] = sign_extend(top->out_q, 18);
        if (++position < 256)
            return;

        collecting = false;
        ++frames_since_reset;
        auto found = last_input.find({epoch, frame});
        if (found != last_input.end()) {
            to_last.add(long(now - found->second));
            last_input.erase(found);
        }
        if (expected.empty()) {
            error("frame " + std::to_string(frame) + " not expected");
            return;
        }
        const ChannelizerFrame &want = expected.front();
        if (want.frame != got.frame || want.epoch != got.epoch) {
            error("got frame " + std::to_string(got.frame) + " epoch " + std::to_string(got.epoch) +
                  ", expected frame " + std::to_string(want.frame) + " epoch " + std::to_string(want.epoch));
        } else {
            int wrong = 0;
            for (int k = 0; k < 256; ++k) {
                if (want.i[k] != got.i[k] || want.q[k] != got.q[k]) {
                    if (++wrong <= 3)
                        error("frame " + std::to_string(frame) + " channel " + std::to_string(k) + ": got " +
                              std::to_string(got.i[k]) + "," + std::to_string(got.q[k]) + " expected " +
                              std::to_string(want.i[k]) + "," + std::to_string(want.q[k]));
                }
            }
            mismatched_samples += wrong;
            if (wrong == 0)
                ++matched;
        }
        expected.pop_front();
    }

    bool collecting = false;
    int position = 0;
    ChannelizerFrame got;
    uint64_t first_cycle = 0;
    uint64_t previous_cycle = 0;
};

// Sample values: two tones, noise, and now and then full-scale extremes.
class Source {
public:
    explicit Source(unsigned seed) : rng(seed) {}

    void sample(uint64_t n, int &i, int &q)
    {
        if (extremes) {
            std::uniform_int_distribution<int> pick(0, 3);
            const int values[4] = {-2048, 2047, -2048, -2047};
            i = values[pick(rng)];
            q = values[pick(rng)];
            return;
        }
        std::normal_distribution<double> noise(0.0, noise_level);
        const double a = 2 * pi * tone_1 * double(n) / 51.2e6;
        const double b = 2 * pi * tone_2 * double(n) / 51.2e6;
        double x = level_1 * std::cos(a) + level_2 * std::cos(b) + noise(rng);
        double y = level_1 * std::sin(a) + level_2 * std::sin(b) + noise(rng);
        i = int(std::lround(std::min(2047.0, std::max(-2048.0, x))));
        q = int(std::lround(std::min(2047.0, std::max(-2048.0, y))));
    }

    std::mt19937 rng;
    bool extremes = false;
    double tone_1 = 1.0e6 + 23e3, level_1 = 1200;
    double tone_2 = -7.4e6 - 61e3, level_2 = 500;
    double noise_level = 80;
};

enum class Spacing { regular, bursts, jitter, stalls };

// Feed count samples from index on, spaced as an input FIFO would deliver them.
void feed(Bench &bench, Source &source, uint64_t &index, unsigned epoch, long count, Spacing spacing)
{
    std::uniform_int_distribution<int> jitter(0, 6);
    const char *burst = "110110110000";
    long slot = 0;
    long owed = 0;
    for (long sent = 0; sent < count;) {
        bool valid = false;
        switch (spacing) {
        case Spacing::regular:
            valid = (slot & 1) == 0;
            break;
        case Spacing::bursts:
            valid = burst[slot % 12] == '1';
            break;
        case Spacing::jitter:
            valid = (slot & 1) == 0 ? jitter(source.rng) >= 2 || owed > 2 : owed > 0 && jitter(source.rng) >= 3;
            break;
        case Spacing::stalls:
            // the FIFO reader stops for 60 cycles every 1500, then empties it back to back
            valid = slot % 1500 >= 60 && (owed > 0 || (slot & 1) == 0);
            break;
        }
        if ((slot & 1) == 0)
            ++owed;
        ++slot;
        if (valid) {
            int i, q;
            source.sample(index, i, q);
            bench.cycle(true, i, q, index, epoch);
            index = (index + 1) & index_mask;
            ++sent;
            --owed;
        } else {
            bench.cycle(false, 0, 0, 0, 0);
        }
    }
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Bench bench;
    Source source(11);
    const long frame = 128;

    bench.idle(5, true);

    // steady state under each input spacing, one run throughout
    uint64_t index = 1000003;
    const struct {
        Spacing spacing;
        const char *name;
    } steady[] = {{Spacing::regular, "every second cycle"},
                  {Spacing::jitter, "jittered"},
                  {Spacing::bursts, "bursts of 2 in 3"},
                  {Spacing::stalls, "60-cycle stalls"}};
    for (const auto &section : steady) {
        bench.to_first = Latency();
        bench.to_last = Latency();
        bench.widest_gap = 0;
        feed(bench, source, index, 5, 40 * frame, section.spacing);
        std::printf("%-20s out_first %ld to %ld, out_last %ld to %ld cycles after the newest sample, "
                    "widest gap inside a frame %ld\n",
                    section.name, bench.to_first.low, bench.to_first.high, bench.to_last.low,
                    bench.to_last.high, bench.widest_gap);
    }
    bench.to_first = Latency();
    bench.to_last = Latency();

    // index gap, then an epoch change with consecutive indices
    index += 77;
    feed(bench, source, index, 5, 30 * frame, Spacing::bursts);
    feed(bench, source, index, 6, 30 * frame, Spacing::jitter);

    // a run too short for a frame between two restarts
    index += 1000;
    feed(bench, source, index, 6, 1500, Spacing::regular);
    index += 3;
    feed(bench, source, index, 6, 25 * frame, Spacing::regular);

    // reset in mid-traffic while a frame is leaving, then a new run
    feed(bench, source, index, 6, 100, Spacing::regular);
    bench.idle(3, true);
    if (bench.read_register(0x000) != 0)
        bench.error("FRAMES not cleared by rst");
    index = 555 * frame + 40;
    feed(bench, source, index, 7, 25 * frame, Spacing::jitter);

    // full-scale extremes, then across the wrap of the 48-bit index
    source.extremes = true;
    feed(bench, source, index, 7, 20 * frame, Spacing::regular);
    source.extremes = false;
    index = index_mask - 20 * frame + 6;
    feed(bench, source, index, 8, 40 * frame, Spacing::bursts);

    // flush the last frame out with a restart
    feed(bench, source, index, 9, 1, Spacing::regular);
    bench.idle(3000);

    if (!bench.expected.empty())
        bench.error(std::to_string(bench.expected.size()) + " frames never left the RTL");

    // counters since the last reset
    const uint32_t frames = bench.read_register(0x000);
    const uint32_t restarts = bench.read_register(0x001);
    const uint32_t dropped = bench.read_register(0x002);
    if (frames != uint32_t(bench.frames_since_reset) || restarts != uint32_t(bench.restarts_since_reset) || dropped)
        bench.error("registers read " + std::to_string(frames) + " frames, " + std::to_string(restarts) +
                    " restarts, " + std::to_string(dropped) + " dropped, expected " +
                    std::to_string(bench.frames_since_reset) + ", " + std::to_string(bench.restarts_since_reset) +
                    ", 0");
    if (bench.read_register(0x3ff) != 0)
        bench.error("unused register address reads nonzero");

    std::printf("%ld frames matched, %ld samples differ, %ld errors\n", bench.matched, bench.mismatched_samples,
                bench.errors);
    const bool pass = bench.errors == 0 && bench.matched > 0;
    std::printf("%s\n", pass ? "channelizer unit test passed" : "channelizer unit test FAILED");
    bench.top->final();
    return pass ? 0 : 1;
}
