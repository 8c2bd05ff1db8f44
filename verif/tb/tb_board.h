// ADC, oscillator and GPS receiver on the board pins
#pragma once

#include <functional>
#include <memory>
#include <vector>

#include "generator.h"
#include "tb_flash.h"
#include "tb_sim.h"

class VerilatedContext;

namespace tb {

struct AdcTiming {
#ifdef TB_EDGE_CLOCKS
    double period = 1e6 / 51.2;
#else
    // A whole number of picoseconds (51.2 MHz less 12.8 ppm), because the behavioural PLL
    // measures its input period in whole picoseconds and walks off a period it cannot represent.
    double period = 19532.0;
#endif
    Drift drift;
    double first_edge = 5.0 * kNs;
    double setup = 3.0 * kNs;      // data valid before each DCO edge
    double hold = 3.0 * kNs;       // data valid after each DCO edge
};

// Every sample the generator made, by sample number (one per nominal DCO period)
class SampleStore {
public:
    explicit SampleStore(akebia::Generator& generator) : generator_(generator) {}

    void ensure(uint64_t count)
    {
        while (samples() < count) {
            const size_t chunk = 65536;
            const size_t old = iq_.size();
            iq_.resize(old + 2 * chunk);
            generator_.generate(iq_.data() + old, chunk);
        }
    }
    int i(uint64_t n) { ensure(n + 1); return iq_[2 * n]; }
    int q(uint64_t n) { ensure(n + 1); return iq_[2 * n + 1]; }
    uint64_t samples() const { return iq_.size() / 2; }

private:
    akebia::Generator& generator_;
    std::vector<int16_t> iq_;
};

class Adc {
public:
    Adc(Sim& sim, Pins& pins, SampleStore& store, const AdcTiming& timing);

    void stop(double start, double end) { clock_.add_stop(start, end); stops_.push_back({start, end}); }
    void start();

    // Sample number of the DCO rising edge at or after t, and the time of sample n
    uint64_t sample_at(double t) const;
    double time_of(uint64_t n) const { return clock_.time_of_phase(double(n)); }
    // The same for fractions of a sample
    double samples_at(double t) const { return clock_.phase_at(t); }
    double time_at(double samples) const { return clock_.time_of_phase(samples); }
    const Clock& clock() const { return clock_; }

    // Every rising DCO edge, with its sample number
    std::function<void(uint64_t, double)> on_rise;
    bool running_at(double t) const;
    // End of the stop that holds or follows t, or t itself
    double resume_after(double t) const;

    uint64_t delivered() const { return delivered_; }
    const AdcTiming& timing() const { return timing_; }

private:
    void edge();
    uint16_t value(uint64_t n, bool in_phase);

    Sim& sim_;
    Pins& pins_;
    SampleStore& store_;
    AdcTiming timing_;
    Clock clock_;
    Timer edge_timer_;
    Timer data_timer_;
    PinQueue<uint16_t> data_;
    Noise noise_;
    std::vector<std::pair<double, double>> stops_;
    uint64_t delivered_ = 0;
};

// Free-running square wave on one pin
class PinClock {
public:
    PinClock(Sim& sim, uint8_t* pin, double period, const Drift& drift, double first_edge)
        : sim_(sim), pin_(pin), clock_(period, drift, first_edge) {}
    void start();
    const Clock& clock() const { return clock_; }

    // Every rising edge, with its cycle number
    std::function<void(uint64_t, double)> on_rise;

private:
    void edge();
    Sim& sim_;
    uint8_t* pin_;
    Clock clock_;
    Timer timer_;
};

// Configuration flash on the shell's flash pins. Its clock leaves the image through USRMCLK and
// has no port, so it is read from the USRMCLKI net. Without that net the flash stays detached and
// flash_miso keeps the case's fixed level.
class FlashPins {
public:
    FlashPins(Sim& sim, Pins& pins, const FlashTiming& timing) : flash(timing), sim_(sim), pins_(pins) {}

    // Defined with the update programs, which need the Verilated scopes
    bool bind(VerilatedContext& context);
    bool attached() const { return clock_ != nullptr; }

    void observe()
    {
        if (!clock_)
            return;
        flash.advance(double(sim_.now - last_) * 1e-12);
        last_ = sim_.now;
        *pins_.flash_miso = flash.pins(*pins_.flash_cs_n, *clock_, *pins_.flash_mosi);
    }

    SpiFlash flash;

private:
    Sim& sim_;
    Pins& pins_;
    const uint8_t* clock_ = nullptr;
    Time last_ = 0;
};

class Gps {
public:
    Gps(Sim& sim, uint8_t* pin, std::vector<double> pulses, double width)
        : sim_(sim), pin_(pin), pulses_(std::move(pulses)), width_(width) {}
    void start();
    const std::vector<double>& pulses() const { return pulses_; }

private:
    Sim& sim_;
    uint8_t* pin_;
    std::vector<double> pulses_;
    double width_;
};

}  // namespace tb
