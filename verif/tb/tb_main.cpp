// Top-level testbench: the image's pins driven from a scenario and checked against the model
#include <array>
#include <chrono>
#include <map>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <memory>
#include <sstream>
#include <stdexcept>

#include "Vtop.h"
#ifdef TB_PROBE
#include "Vtop___024root.h"
#endif
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "generator.h"
#include "scenario.h"
#include "tb_board.h"
#include "tb_case.h"
#include "tb_checker.h"
#include "tb_clocks.h"
#include "tb_host.h"
#include "tb_interference.h"
#include "tb_phy.h"
#include "tb_signals.h"
#include "tb_sram.h"

// Image of the build: 0 Decode, 1 Interference
#ifndef TB_IMAGE
#define TB_IMAGE 0
#endif

namespace tb {

namespace {

Pins bind(Vtop& top)
{
    Pins pins;
    pins.adc_dco = &top.adc_dco;
    pins.adc_data = &top.adc_data;
    pins.osc_25mhz = &top.osc_25mhz;
    pins.gps_pps = &top.gps_pps;
    pins.rgmii_rxc = &top.rgmii_rxc;
    pins.rgmii_rx_ctl = &top.rgmii_rx_ctl;
    pins.rgmii_rxd = &top.rgmii_rxd;
    pins.sram_data_in = &top.sram_data;
    pins.phy_mdio_in = &top.phy_mdio;
    pins.adc_spi_miso = &top.adc_spi_miso;
    pins.flash_miso = &top.flash_miso;
    pins.sram_clk = &top.sram_clk;
    pins.sram_address = &top.sram_address;
    pins.sram_data_out = &top.sram_data__out;
    pins.sram_data_enable = &top.sram_data__en;
    pins.sram_ce_n = &top.sram_ce_n;
    pins.sram_we_n = &top.sram_we_n;
    pins.sram_oe_n = &top.sram_oe_n;
    pins.sram_adsc_n = &top.sram_adsc_n;
    pins.rgmii_txc = &top.rgmii_txc;
    pins.rgmii_tx_ctl = &top.rgmii_tx_ctl;
    pins.rgmii_txd = &top.rgmii_txd;
    pins.phy_mdc = &top.phy_mdc;
    pins.phy_mdio_out = &top.phy_mdio__out;
    pins.phy_mdio_enable = &top.phy_mdio__en;
    pins.phy_reset_n = &top.phy_reset_n;
    pins.led = &top.led;
    pins.flash_cs_n = &top.flash_cs_n;
    pins.flash_mosi = &top.flash_mosi;
    return pins;
}

// Stand-in checks: ADC samples stored by index in the SRAM, the read-back flag and the RGMII echo
class StandinCheck {
public:
    StandinCheck(Sim& sim, SampleStore& store, Adc& adc) : sim_(sim), store_(store), adc_(adc) {}

    void write(Time now, uint32_t address, uint64_t data)
    {
        const int i = int(int16_t(uint16_t(((data >> 12) & 0xfff) << 4)) >> 4);
        const int q = int(int16_t(uint16_t((data & 0xfff) << 4)) >> 4);
        if (((data >> 24) & 0xfff) != (address & 0xfff))
            sim_.log.fail(now, "standin", "index bits of word " + hex(address, 5));
        if (!aligned_) {
            const uint64_t latest = adc_.sample_at(double(now));
            for (uint64_t n = latest; n + 200 > latest && n >= address; --n)
                if (store_.i(n) == i && store_.q(n) == q) {
                    n0_ = n - address;
                    aligned_ = true;
                    sim_.log.note(now, "standin", "index 0 is ADC sample " + std::to_string(n0_));
                    break;
                }
            if (!aligned_ && ++misses_ == 16)
                sim_.log.fail(now, "standin", "no ADC sample matches the stored words");
            return;
        }
        ++checked_;
        if (store_.i(n0_ + address) != i || store_.q(n0_ + address) != q) {
            if (errors_++ < 10)
                sim_.log.fail(now, "standin", "word " + hex(address, 5) + " holds " + std::to_string(i) + "," +
                                                  std::to_string(q) + ", ADC sent " +
                                                  std::to_string(store_.i(n0_ + address)) + "," +
                                                  std::to_string(store_.q(n0_ + address)));
        }
    }

    void sent(const Bytes& frame) { echoes_.push_back(frame); }

    void echo(Time now, const Bytes& frame)
    {
        if (echoes_.empty() || echoes_.front() != frame)
            sim_.log.fail(now, "standin", "echoed frame differs from the frame sent");
        if (!echoes_.empty())
            echoes_.pop_front();
        ++echoed_;
    }

    void finish(Time now, uint8_t led, uint64_t reads)
    {
        if (led & 1)
            sim_.log.fail(now, "standin", "read-back mismatch flagged by the stand-in");
        if (checked_ < 1000 || reads < 100)
            sim_.log.fail(now, "standin", "too little SRAM traffic: " + std::to_string(checked_) + " words checked, " +
                                              std::to_string(reads) + " reads");
        if (!echoes_.empty())
            sim_.log.fail(now, "standin", std::to_string(echoes_.size()) + " frames never echoed");
        sim_.log.note(now, "standin", std::to_string(checked_) + " ADC words checked, " + std::to_string(reads) +
                                          " reads, " + std::to_string(echoed_) + " frames echoed");
    }

private:
    Sim& sim_;
    SampleStore& store_;
    Adc& adc_;
    bool aligned_ = false;
    uint64_t n0_ = 0;
    int misses_ = 0;
    uint64_t checked_ = 0;
    int errors_ = 0;
    std::deque<Bytes> echoes_;
    int echoed_ = 0;
};

}  // namespace

int run(const Case& test, VerilatedContext& context)
{
    Sim sim;
    sim.log.set_limit(test.failure_print_limit);
    auto top = std::make_unique<Vtop>(&context, "top");
    Pins pins = bind(*top);

    akebia::Generator generator(test.scenario);
    SampleStore store(generator);

    AdcTiming adc_timing;
    if (test.adc.mhz > 0)
        adc_timing.period = test.adc.period_ps();
    adc_timing.drift = test.adc.drift();
#ifndef TB_EDGE_CLOCKS
    if (test.adc.drifts() || test.adc.mhz > 0)
        throw std::runtime_error("the ADC clock's frequency and drift need the edge-clocked build");
#endif
    adc_timing.setup = test.adc_setup_ns * kNs;
    adc_timing.hold = test.adc_hold_ns * kNs;
    Adc adc(sim, pins, store, adc_timing);
    for (const auto& stop : test.adc_stops)
        adc.stop(stop.first * kMs, stop.second * kMs);

    PinClock oscillator(sim, pins.osc_25mhz, test.oscillator.period_ps(), test.oscillator.drift(), 7.1 * kNs);

    std::vector<double> pulses;
    for (double ms : test.pps_ms)
        pulses.push_back(ms * kMs);
    Gps gps(sim, pins.gps_pps, pulses, test.pps_width_us * kUs);

    SramTiming sram_timing;
    Sram sram(sim, pins, sram_timing);
    sram.allow_unwritten = test.allow_unwritten;
    FlashPins flash(sim, pins, test.flash);

    PhyTiming phy_timing;
    phy_timing.rx_period = test.rx.period_ps();
    phy_timing.rx_drift = test.rx.drift();
    phy_timing.rx_data_offset = test.rx_offset_ns * kNs;
    phy_timing.tx_sample_delay = test.tx_sample_ns * kNs;
    phy_timing.mdio_delay = test.mdio_delay_ns * kNs;
    phy_timing.link_up_delay = test.link_up_us * kUs;
#ifdef TB_EDGE_CLOCKS
    // PLL outputs follow the board clocks' phases, and the board adds the delay cells' delays
    EdgeCells cells(sim, context);
    cells.bind([&] { top->eval(); }, pins.adc_dco, adc.clock(), pins.osc_25mhz, oscillator.clock());
    adc.on_rise = [&](uint64_t n, double t) { cells.adc_pll()->input_rise(n, t); };
    oscillator.on_rise = [&](uint64_t n, double t) { cells.sys_pll()->input_rise(n, t); };
    phy_timing.rx_data_offset += cells.rx_delay();
    sram.input_delay = [&] { return cells.sram_delay(); };
#endif
    Phy phy(sim, pins, phy_timing);
    Host host(sim, phy);

    CheckerOptions options;
    options.require_straddle = test.require_straddle;
    options.require_invalid = test.require_invalid;
    options.block_engines = test.block_engines;
    options.bcch_engines = test.bcch_engines;
    options.image = test.image;
    if (!test.standin && test.image != TB_IMAGE)
        throw std::runtime_error(std::string("the case is for the ") + (test.image ? "Interference" : "Decode") +
                                 " image and this build is of the " + (TB_IMAGE ? "Interference" : "Decode") + " image");
    host.image = test.image;
    Checker checker(sim, store, adc, test.scenario, generator.truth(), pulses, options);
    for (const auto& required : test.required_records)
        checker.require_records(required.first, required.second);
    InterferenceOptions interference_options;
    interference_options.allow_stale = test.allow_stale;
    interference_options.allow_abandon = test.allow_abandon;
    interference_options.snapshot_rate = test.snapshot_rate;
    interference_options.snapshot_windows = test.snapshot_windows;
    InterferenceCheck interference(sim, checker, interference_options);
    const bool interference_on = test.image == 1 && !test.standin;
    if (interference_on && !interference.bind(context))
        throw std::runtime_error("the image has no readable profiler ports");
    StandinCheck standin(sim, store, adc);
    FILE* records = test.record_file.empty() ? nullptr : std::fopen(test.record_file.c_str(), "w");
    if (!test.record_file.empty() && !records)
        throw std::runtime_error("cannot write " + test.record_file);

    if (test.standin) {
        sram.on_write = [&](Time now, uint32_t address, uint64_t data) { standin.write(now, address, data); };
        phy.on_frame = [&](Time now, const Bytes& frame) { standin.echo(now, frame); };
    } else {
        sram.on_write = [&](Time now, uint32_t address, uint64_t data) { checker.sram_write(now, address, data); };
        phy.on_frame = [&](Time now, const Bytes& frame) { host.receive(now, frame); };
        host.on_report = [&](Time now, const akebia::packets::ReportPacket& packet) {
            if (records) {
                for (const auto& record : packet.records) {
                    for (uint32_t word : record.words)
                        std::fprintf(records, " %08x", word);
                    std::fprintf(records, "\n");
                }
            }
            checker.report(now, packet);
        };
        if (interference_on)
            host.on_capture = [&](Time now, const akebia::packets::CapturePacket& packet, size_t bytes) {
                interference.capture(now, packet, bytes);
            };
    }
    for (double ms : test.disruptions_ms)
        sim.at(to_time(ms * kMs), [&] { checker.disruption(sim.now); });

    *pins.adc_spi_miso = uint8_t(test.spi_miso);
    *pins.flash_miso = uint8_t(test.flash_miso);
    flash.bind(context);
    adc.start();
    oscillator.start();
    gps.start();
    phy.start();

    Programs programs(sim, host, phy, checker, test);
    Signals signals;
    signals.bind(context);
#ifdef TB_EDGE_CLOCKS
    programs.attach(&signals, &cells);
#else
    programs.attach(&signals, nullptr);
#endif
    programs.attach_flash(&flash);
    if (interference_on)
        programs.snapshot_program = [&](const std::vector<std::string>& words) { interference.program(host, words); };
    if (test.standin)
        programs.standin([&](const Bytes& frame) { standin.sent(frame); });
    else
        programs.start();

#ifdef TB_PROBE
    // Channelizer output against the model's frames, first frames only
    std::map<uint64_t, std::array<std::pair<int, int>, 256>> rtl_frames, model_frames;
    bool probe_clock = false;
    unsigned probe_resets = 0xff;
    bool probe_sample = false;
    checker.on_model_frame = [&](const akebia::ChannelizerFrame& frame) {
        if (model_frames.size() < 64) {
            auto& slot = model_frames[frame.frame];
            for (int k = 0; k < 256; ++k)
                slot[k] = {frame.i[k], frame.q[k]};
        }
    };
#endif
    const Time end = to_time(test.duration_ms * kMs);
    const auto wall_start = std::chrono::steady_clock::now();
    bool timed_out = false;
    uint64_t steps = 0;
    Time next_advance = 0;

    uint8_t last_led = 0xff, last_phy_reset = 0xff;
    bool dsp_in_reset = false;
    uint64_t dsp_last_index = 0;
    top->eval();
    // One pass of the loop, false at the end of the case
    auto step = [&]() -> bool {
        if (context.gotFinish() || timed_out)
            return false;
#ifdef TB_EDGE_CLOCKS
        const Time t = sim.next();
#else
        const Time model_next = top->eventsPending() ? top->nextTimeSlot() : kNever;
        const Time t = std::min(model_next, sim.next());
#endif
        if (t >= end || t == kNever)
            return false;
        sim.now = t;
        context.time(t);
        sim.run_due();
#ifdef TB_EDGE_CLOCKS
        // Pins that are not clocks are sampled at the next edge, so only edges are evaluated
        if (!sim.clocks_moved)
            return true;
        sim.clocks_moved = false;
#endif
        top->eval();
        sram.observe();
        flash.observe();
        phy.observe();
        if (interference_on)
            interference.observe();
        if (programs.watching())
            programs.observe();
        if (checker.dsp_pending() && signals.bound()) {
            const bool reset = *signals.rst_dsp;
            if (*signals.smp_valid && !reset && !dsp_in_reset)
                dsp_last_index = *signals.smp_index & ((uint64_t(1) << 48) - 1);
            if (reset && !dsp_in_reset) {
                dsp_in_reset = true;
                checker.dsp_cut(dsp_last_index);
            } else if (dsp_in_reset && !reset && *signals.smp_valid) {
                dsp_in_reset = false;
                checker.dsp_restart(*signals.smp_index & ((uint64_t(1) << 48) - 1));
            }
        }
        if (test.trace_pins && (*pins.led != last_led || *pins.phy_reset_n != last_phy_reset)) {
            last_led = *pins.led;
            last_phy_reset = *pins.phy_reset_n;
            sim.log.note(t, "pins", "led " + std::to_string(last_led) + " phy_reset_n " + std::to_string(last_phy_reset));
        }
#ifdef TB_PROBE
        {
            auto* root = top->rootp;
            const bool clock = root->decode_top__DOT__clk_dsp;
            if (clock && !probe_clock && root->decode_top__DOT__ch_valid && rtl_frames.size() < 64) {
                auto sign18 = [](uint32_t v) { return int(v << 14) >> 14; };
                rtl_frames[root->decode_top__DOT__ch_frame][root->decode_top__DOT__ch_channel] = {
                    sign18(root->decode_top__DOT__ch_i), sign18(root->decode_top__DOT__ch_q)};
            }
            probe_clock = clock;
            const unsigned resets = root->decode_top__DOT__rst_dsp | root->decode_top__DOT__rst_eng << 1 |
                                    root->decode_top__DOT__rst_mem << 2 | root->decode_top__DOT__rst_sys << 3 |
                                    root->decode_top__DOT__rst_rx << 4;
            if (resets != probe_resets) {
                probe_resets = resets;
                sim.log.note(t, "probe", "resets dsp eng mem sys rx " + hex(resets, 2) + ", epoch " +
                                             std::to_string(root->decode_top__DOT__epoch));
            }
            if (root->decode_top__DOT__smp_valid && !probe_sample) {
                probe_sample = true;
                sim.log.note(t, "probe", "first sample, index " + std::to_string(root->decode_top__DOT__smp_index));
            }
        }
#endif

        if (t >= next_advance && !test.standin) {
            checker.advance(t);
            next_advance = t + to_time(10 * kUs);
        }
        if ((++steps & 0xffff) == 0) {
            const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            if (wall > test.wall_limit_s) {
                timed_out = true;
                return false;
            }
            if (test.progress && (steps & 0xffffff) == 0)
                std::printf("     progress %.3f ms simulated, %.0f s\n", double(t) / kMs, wall);
        }
        return true;
    };
    programs.drive(step);
    while (step()) {
    }
    const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    sim.now = std::min(sim.now, end);

    if (timed_out)
        sim.log.fail(sim.now, "harness", "wall-clock limit of " + std::to_string(test.wall_limit_s) + " s reached at " +
                                             time_text(sim.now));
    if (test.standin) {
        standin.finish(sim.now, *pins.led, sram.reads());
    } else {
        programs.finish();
        if (interference_on)
            interference.finish(sim.now);
        checker.finish(sim.now);
        std::printf("     %s\n", checker.summary().c_str());
        if (interference_on)
            std::printf("     %s\n", interference.summary().c_str());
        std::printf("     model scheduler counters 0 to 12:%s\n", checker.model_counters().c_str());
        std::printf("     first SRAM write at %.3f ms\n", double(sram.first_write()) / kMs);
        if (sram.unwritten_reads())
            std::printf("     SRAM reads of never-written words %llu\n", (unsigned long long)sram.unwritten_reads());
    }
    std::printf("     simulated %.3f ms in %.1f s (%.2f ms per minute), %llu steps, SRAM %llu writes %llu reads, "
                "frames %llu in %llu out, %llu bytes out\n",
                double(sim.now) / kMs, wall, double(sim.now) / kMs / wall * 60.0, (unsigned long long)steps,
                (unsigned long long)sram.writes(), (unsigned long long)sram.reads(),
                (unsigned long long)phy.frames_sent_to_fpga, (unsigned long long)phy.frames_from_fpga,
                (unsigned long long)phy.bytes_from_fpga);
#ifdef TB_PROBE
    int shown = 0;
    std::printf("     probe: RTL frames %zu (first %llu), model frames %zu (first %llu)\n", rtl_frames.size(),
                rtl_frames.empty() ? 0ull : (unsigned long long)rtl_frames.begin()->first, model_frames.size(),
                model_frames.empty() ? 0ull : (unsigned long long)model_frames.begin()->first);
    for (const auto& frame : rtl_frames) {
        auto model = model_frames.find(frame.first);
        if (model == model_frames.end())
            continue;
        int wrong = 0;
        for (int k = 0; k < 256; ++k)
            if (frame.second[k] != model->second[k]) {
                if (wrong++ == 0 && shown++ < 12)
                    std::printf("     probe: frame %llu channel %d RTL %d,%d model %d,%d\n",
                                (unsigned long long)frame.first, k, frame.second[k].first, frame.second[k].second,
                                model->second[k].first, model->second[k].second);
            }
        if (wrong && shown <= 12)
            std::printf("     probe: frame %llu has %d channels wrong\n", (unsigned long long)frame.first, wrong);
    }
#endif
    top->final();
#if VM_COVERAGE
    // Written before the model is freed, because the counters live in it
    context.coveragep()->write();
#endif
    if (records)
        std::fclose(records);
    return sim.log.failures();
}

}  // namespace tb

int main(int argc, char** argv)
{
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s CASE [key=value ...]\n", argv[0]);
        return 2;
    }
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    VerilatedContext context;
    context.threads(TB_THREADS);
    // The delay-cell models read their tap size from a plusarg
    context.commandArgs(argc, argv);
    int failures = 0;
    std::string name = argv[1];
    try {
        tb::Case test = tb::Case::load(argv[1]);
        for (int a = 2; a < argc; ++a)
            test.set(argv[a]);
        name = test.name;
        failures = tb::run(test, context);
    } catch (const std::exception& error) {
        std::printf("FAIL %s: %s\n", name.c_str(), error.what());
        failures = 1;
    }
    std::printf("%s %s (%d failures)\n", failures ? "FAILED" : "PASSED", name.c_str(), failures);
    return failures ? 1 : 0;
}
