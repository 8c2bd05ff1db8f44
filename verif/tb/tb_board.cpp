#include "tb_board.h"

#include <cmath>

namespace tb {

Adc::Adc(Sim& sim, Pins& pins, SampleStore& store, const AdcTiming& timing)
    : sim_(sim), pins_(pins), store_(store), timing_(timing), clock_(timing.period, 0.0, timing.first_edge)
{
}

void Adc::start()
{
    *pins_.adc_dco = 0;
    drive(0, true);
    sim_.at(to_time(clock_.edge()), [this] { edge(); });
}

uint64_t Adc::sample_at(double t) const
{
    if (t <= timing_.first_edge)
        return 0;
    return uint64_t(std::ceil((t - timing_.first_edge) / timing_.period - 1e-9));
}

bool Adc::running_at(double t) const
{
    for (const auto& stop : stops_)
        if (t >= stop.first && t < stop.second)
            return false;
    return true;
}

double Adc::resume_after(double t) const
{
    for (const auto& stop : stops_)
        if (t < stop.second && t + 1.0 * kMs > stop.first)
            return stop.second;
    return t;
}

void Adc::drive(uint64_t n, bool in_phase)
{
    const int value = in_phase ? store_.i(n) : store_.q(n);
    *pins_.adc_data = uint16_t(value & 0xfff);
}

// I goes with the rising edge and Q with the falling edge after it. Between the
// valid windows the pins carry noise, so a capture outside the budget fails.
void Adc::edge()
{
    const double t = clock_.edge();
    const bool rising = clock_.rising();
    *pins_.adc_dco = rising;
    clock_.advance();

    const uint64_t n = sample_at(t);
    if (rising)
        ++delivered_;

    const double next = clock_.edge();
    const bool next_rising = clock_.rising();
    const uint64_t next_sample = next_rising ? sample_at(next) : n;

    const double invalid = t + timing_.hold;
    const double valid = next - timing_.setup;
    if (valid > invalid) {
        sim_.at(to_time(invalid), [this] { *pins_.adc_data = uint16_t(noise_.next() & 0xfff); });
        sim_.at(to_time(valid), [this, next_sample, next_rising] { drive(next_sample, next_rising); });
    } else {
        sim_.at(to_time(invalid), [this, next_sample, next_rising] { drive(next_sample, next_rising); });
    }
    sim_.at(to_time(next), [this] { edge(); });
}

void PinClock::start()
{
    *pin_ = 0;
    sim_.at(to_time(clock_.edge()), [this] { edge(); });
}

void PinClock::edge()
{
    *pin_ = clock_.rising();
    clock_.advance();
    sim_.at(to_time(clock_.edge()), [this] { edge(); });
}

void Gps::start()
{
    *pin_ = 0;
    for (double pulse : pulses_) {
        sim_.at(to_time(pulse), [this] { *pin_ = 1; });
        sim_.at(to_time(pulse + width_), [this] { *pin_ = 0; });
    }
}

}  // namespace tb
