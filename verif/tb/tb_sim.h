// Event queue, clocks, pins and failure log shared by the harness parts
#pragma once

#include <cstdint>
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

class Sim {
public:
    Time now = 0;
    Log log;

    void at(Time when, std::function<void()> action)
    {
        queue_.push(Event{when < now ? now : when, sequence_++, std::move(action)});
    }
    Time next() const { return queue_.empty() ? kNever : queue_.top().when; }

    // Runs every harness event due at the current time
    bool run_due()
    {
        bool any = false;
        while (!queue_.empty() && queue_.top().when <= now) {
            Event event = queue_.top();
            queue_.pop();
            event.action();
            any = true;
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
};

// Free-running clock from its own period, with a frequency error and stop intervals
class Clock {
public:
    Clock() = default;
    Clock(double nominal_ps, double ppm, double first_edge_ps)
        : half_(nominal_ps / (1.0 + ppm * 1e-6) / 2.0), edge_(first_edge_ps) {}

    double half_period() const { return half_; }
    double period() const { return 2.0 * half_; }

    // Held low in [start, end); the first edge after a stop is a rising edge at or after end
    void add_stop(double start_ps, double end_ps) { stops_.push_back({start_ps, end_ps}); }
    bool stopped_at(double t) const
    {
        for (const auto& stop : stops_)
            if (t >= stop.first && t < stop.second)
                return true;
        return false;
    }

    // Pending edge: its time and whether it rises
    double edge() const { return edge_; }
    bool rising() const { return !level_; }

    // Applies the pending edge and moves to the next one
    void advance()
    {
        level_ = !level_;
        double next = edge_ + half_;
        if (!level_) {
            for (const auto& stop : stops_)
                if (next >= stop.first && next < stop.second)
                    next = stop.second;
        }
        edge_ = next;
    }

private:
    double half_ = 1.0;
    double edge_ = 0.0;
    bool level_ = false;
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
