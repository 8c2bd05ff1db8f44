// Test cases (harness settings and the scenario) and the host's programs
#pragma once

#include <functional>
#include <string>
#include <vector>

#include "scenario.h"
#include "tb_checker.h"
#include "tb_flash.h"
#include "tb_host.h"
#include "tb_phy.h"
#include "tb_signals.h"
#include "tb_sim.h"

namespace tb {

class EdgeCells;
class FlashPins;

// A board clock: frequency, and its offset as a constant or as points in time
struct ClockSetting {
    explicit ClockSetting(double megahertz) : mhz(megahertz) {}

    double mhz = 0;
    double ppm = 0;
    std::vector<std::pair<double, double>> points;   // ms, ppm

    double period_ps() const { return 1e6 / mhz; }
    Drift drift() const;
    bool drifts() const { return ppm != 0 || !points.empty(); }
};

struct Case {
    std::string name;
    akebia::Scenario scenario;
    bool standin = false;
    double duration_ms = 1.0;
    double wall_limit_s = 600;
    ClockSetting adc{0.0};
    ClockSetting oscillator{25.0};
    ClockSetting rx{125.0};
    double adc_setup_ns = 3.0;
    double adc_hold_ns = 3.0;
    double link_up_us = 20;
    std::vector<double> pps_ms;
    double pps_width_us = 100;
    std::vector<std::pair<double, double>> adc_stops;
    std::vector<double> disruptions_ms;
    std::vector<std::vector<std::string>> programs;
    double rx_offset_ns = 2.0;
    double tx_sample_ns = 0.0;
    double mdio_delay_ns = 10.0;
    int spi_miso = 0;
    int flash_miso = 1;
    FlashTiming flash;
    bool bad_fcs = false;
    bool require_straddle = false;
    bool allow_unwritten = false;
    bool require_invalid = false;
    int block_engines = 4;
    int bcch_engines = 4;
    // Image whose checker chain runs: 0 Decode, 1 Interference
    int image = 0;
    bool allow_stale = false;
    bool allow_abandon = false;
    double snapshot_rate = 0;
    int snapshot_windows = 0;
    std::vector<std::pair<int, int>> required_records;   // type, count
    std::string record_file;
    int failure_print_limit = 40;
    bool progress = false;
    bool trace_pins = false;

    static Case load(const std::string& path);
    void set(const std::string& assignment);

private:
    void apply(const std::vector<std::string>& words, int line);
};

class Programs {
public:
    Programs(Sim& sim, Host& host, Phy& phy, Checker& checker, const Case& test)
        : sim_(sim), host_(host), phy_(phy), checker_(checker), test_(test) {}

    void start();
    void standin(std::function<void(const Bytes&)> sent);
    void finish();

    // Internal nets and PLL edges for the programs that time an access to a clock cycle
    void attach(const Signals* signals, EdgeCells* cells) { signals_ = signals; cells_ = cells; }
    bool watching() const { return bool(watch_); }
    void observe() { watch_(); }

    // Snapshot programs of the Interference image
    std::function<void(const std::vector<std::string>&)> snapshot_program;

    // Programs that run the loop themselves, one step at a time, before the loop runs to the end
    void attach_flash(FlashPins* flash) { flash_ = flash; }
    void drive(const std::function<bool()>& step);

private:
    using Step = std::function<void(std::function<void()>)>;

    void run(std::vector<Step> steps, size_t at = 0);
    void setup(std::function<void()> next);
    void program(const std::vector<std::string>& words);
    void access(const std::vector<RegisterOperation>& operations, std::function<void(const RegisterResponse&)> check,
                std::function<void()> next);

    // One request sent as given; check gets the response whose sequence field matches, or null
    void raw(const Bytes& payload, uint16_t from_port, std::function<void(const RegisterResponse*)> check,
             std::function<void()> next);
    void expect_status(const RegisterResponse* response, int status, const std::string& what);

    void stall(double until_ms);
    void errors(std::function<void()> next);
    void replay(std::function<void()> next);
    void counters(double at_ms);
    void first_read(const std::string& domain, double at_ms);
    void capture_reset(double at_ms);
    void rx_reset(double at_ms, bool under_way);
    void sys_reset(double at_ms);
    void scheduler_counters(double at_ms);
    void blocks(double at_ms, int records, int erased);

    Sim& sim_;
    Host& host_;
    Phy& phy_;
    Checker& checker_;
    const Case& test_;
    bool ready_ = false;
    std::vector<std::string> unfinished_;
    int stall_reads_ = 0;
    uint64_t raw_id_ = 0;
    uint32_t raw_sequence_ = 0;
    std::function<void(const RegisterResponse*)> raw_check_;
    const Signals* signals_ = nullptr;
    EdgeCells* cells_ = nullptr;
    FlashPins* flash_ = nullptr;
    std::function<void()> watch_;
};

}  // namespace tb
