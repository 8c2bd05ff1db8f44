// Event queue, clocks, pins and failure log shared by the harness parts
#pragma once

#include <cstdint>
#include <deque>
#include <cmath>
#include <cstdio>
#include <functional>
#include <queue>
#include <string>
#include <vector>

namespace tb {

// Simulation time in picoseconds
using Time = uint64_t;
constexpr Time kNever = ~Time(0);
constexpr double kPs = 1.0;
constexpr double kNs = 1000.0;
constexpr double kUs = 1e6;
constexpr double kMs = 1e9;

inline Time to_time(double ps) { return ps <= 0 ? 0 : Time(ps + 0.5); }

class Log {
public:
    void fail(Time now, const std::string& where, const std::string& what);
    void note(Time now, const std::string& where, const std::string& what);
    // Counted without a line, for a check that already printed its first cases
    void count() { ++failures_; }
    int failures() const { return failures_; }
    void set_limit(int limit) { limit_ = limit; }

private:
    int failures_ = 0;
    int printed_ = 0;
    int limit_ = 40;
};

// A recurring event kept out of the queue: a clock, or the pins it paces. fire() sets when
// to its next time, or leaves it at kNever.
struct Timer {
    Time when = kNever;
    std::function<void()> fire;
};

// Changes of one pin group at increasing times
template <typename Value>
class PinQueue {
public:
    void bind(Timer& timer, std::function<void(Value)> apply)
    {
        timer_ = &timer;
        apply_ = std::move(apply);
        timer.fire = [this] {
            apply_(pending_.front().second);
            pending_.pop_front();
            timer_->when = pending_.empty() ? kNever : pending_.front().first;
        };
    }
    void push(Time when, Value value)
    {
        if (!pending_.empty() && when < pending_.back().first)
            when = pending_.back().first;
        pending_.push_back({when, value});
        if (pending_.size() == 1)
            timer_->when = when;
    }

private:
    Timer* timer_ = nullptr;
    std::function<void(Value)> apply_;
    std::deque<std::pair<Time, Value>> pending_;
};

class Sim {
public:
    Time now = 0;
    Log log;
    // Set by every clock edge, so the image is evaluated only when a clock moved
    bool clocks_moved = false;

    void at(Time when, std::function<void()> action)
    {
        queue_.push(Event{when < now ? now : when, sequence_++, std::move(action)});
    }
    void add(Timer& timer) { timers_.push_back(&timer); }

    Time next() const
    {
        Time t = queue_.empty() ? kNever : queue_.top().when;
        for (const Timer* timer : timers_)
            t = timer->when < t ? timer->when : t;
        return t;
    }

    // Runs every harness event due at the current time. Every event of one instant runs before
    // the image is evaluated, so their order does not matter.
    bool run_due()
    {
        bool any = false;
        for (bool again = true; again;) {
            again = false;
            for (Timer* timer : timers_)
                if (timer->when <= now) {
                    timer->when = kNever;
                    timer->fire();
                    again = true;
                }
            while (!queue_.empty() && queue_.top().when <= now) {
                Event event = std::move(const_cast<Event&>(queue_.top()));
                queue_.pop();
                event.action();
                again = true;
            }
            any |= again;
        }
        return any;
    }

private:
    struct Event {
        Time when;
        uint64_t sequence;
        std::function<void()> action;
        bool operator<(const Event& other) const
        {
            return when != other.when ? when > other.when : sequence > other.sequence;
        }
    };
    std::priority_queue<Event> queue_;
    uint64_t sequence_ = 0;
    std::vector<Timer*> timers_;
};

// Frequency offset in ppm over time: constant, or linear between points. Two points at one
// time make a step.
class Drift {
public:
    Drift() = default;
    explicit Drift(double ppm) : constant_(ppm) {}

    void add_point(double time_ps, double ppm);
    bool constant() const { return points_.empty(); }
    double ppm_at(double t) const;

    // Nominal time elapsed at t, which runs fast by the offset
    double nominal_at(double t) const;
    double time_at_nominal(double nominal) const;

private:
    struct Point {
        double time;
        double ppm;
        double nominal;   // nominal time at this point
    };
    double constant_ = 0.0;
    std::vector<Point> points_;
};

// Clock from a nominal period and a drift, as a phase in cycles since its first rising edge.
// Edges are exact in double precision and land on the nearest picosecond of the queue, so no
// error builds up however the period divides.
class Clock {
public:
    Clock() = default;
    Clock(double nominal_ps, const Drift& drift, double first_edge_ps)
        : nominal_(nominal_ps), drift_(drift), first_(first_edge_ps), edge_(first_edge_ps) {}

    double period() const { return nominal_; }
    double phase_at(double t) const { return (drift_.nominal_at(t) - drift_.nominal_at(first_)) / nominal_; }
    double time_of_phase(double cycles) const
    {
        return drift_.time_at_nominal(drift_.nominal_at(first_) + cycles * nominal_);
    }

    // Held low in [start, end). A rising edge in a stop is dropped, and the clock comes back
    // at its first rising edge at or after the end.
    void add_stop(double start_ps, double end_ps) { stops_.push_back({start_ps, end_ps}); }
    bool stopped_at(double t) const
    {
        for (const auto& stop : stops_)
            if (t >= stop.first && t < stop.second)
                return true;
        return false;
    }

    // Pending edge: its time, whether it rises and its half-cycle count
    double edge() const { return edge_; }
    bool rising() const { return (half_ & 1) == 0; }
    uint64_t half_cycle() const { return half_; }

    // Index of the next rising edge after rising edge n that is not dropped by a stop
    uint64_t next_rise(uint64_t n) const
    {
        uint64_t k = n + 1;
        for (;;) {
            const double t = time_of_phase(double(k));
            bool moved = false;
            for (const auto& stop : stops_)
                if (t >= stop.first && t < stop.second) {
                    k = uint64_t(std::ceil(phase_at(stop.second) - 1e-9));
                    moved = true;
                }
            if (!moved)
                return k;
        }
    }

    // Applies the pending edge and moves to the next one
    void advance()
    {
        if (rising()) {
            ++half_;
        } else {
            half_ = 2 * next_rise(half_ / 2);
        }
        edge_ = time_of_phase(0.5 * double(half_));
    }

private:
    double nominal_ = 1.0;
    Drift drift_;
    double first_ = 0.0;
    double edge_ = 0.0;
    uint64_t half_ = 0;
    std::vector<std::pair<double, double>> stops_;
};

// Pointers into the Verilated top, bound by port name in the main file
struct Pins {
    // inputs
    uint8_t* adc_dco = nullptr;
    uint16_t* adc_data = nullptr;
    uint8_t* osc_25mhz = nullptr;
    uint8_t* gps_pps = nullptr;
    uint8_t* rgmii_rxc = nullptr;
    uint8_t* rgmii_rx_ctl = nullptr;
    uint8_t* rgmii_rxd = nullptr;
    uint64_t* sram_data_in = nullptr;
    uint8_t* phy_mdio_in = nullptr;
    uint8_t* adc_spi_miso = nullptr;
    uint8_t* flash_miso = nullptr;

    // outputs
    const uint8_t* sram_clk = nullptr;
    const uint32_t* sram_address = nullptr;
    const uint64_t* sram_data_out = nullptr;
    const uint64_t* sram_data_enable = nullptr;
    const uint8_t* sram_ce_n = nullptr;
    const uint8_t* sram_we_n = nullptr;
    const uint8_t* sram_oe_n = nullptr;
    const uint8_t* sram_adsc_n = nullptr;
    const uint8_t* rgmii_txc = nullptr;
    const uint8_t* rgmii_tx_ctl = nullptr;
    const uint8_t* rgmii_txd = nullptr;
    const uint8_t* phy_mdc = nullptr;
    const uint8_t* phy_mdio_out = nullptr;
    const uint8_t* phy_mdio_enable = nullptr;
    const uint8_t* phy_reset_n = nullptr;
    const uint8_t* led = nullptr;
    const uint8_t* flash_cs_n = nullptr;
    const uint8_t* flash_mosi = nullptr;
};

// Small fast generator for bus garbage
struct Noise {
    uint64_t state = 0x9e3779b97f4a7c15ull;
    uint64_t next()
    {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    }
};

std::string hex(uint64_t value, int digits);
std::string time_text(Time t);

}  // namespace tb
