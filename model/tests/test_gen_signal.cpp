#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <vector>

#include "generator.h"
#include "gmsk.h"
#include "gsm_bursts.h"
#include "gsm_coding.h"
#include "gsm_timing.h"
#include "scenario.h"

using namespace akebia;
using Complex = std::complex<double>;

static int failures = 0;

#define CHECK(condition)                                                          \
    do {                                                                          \
        if (!(condition)) {                                                       \
            std::printf("%s:%d: check failed: %s\n", __FILE__, __LINE__, #condition); \
            ++failures;                                                           \
        }                                                                         \
    } while (0)

static const double kPi = 3.14159265358979323846;

static std::vector<Complex> run_exact(const Scenario& scenario, size_t count, Truth* truth = nullptr)
{
    Generator generator(scenario);
    std::vector<double> iq(2 * count);
    generator.generate_exact(iq.data(), count);
    std::vector<Complex> out(count);
    for (size_t i = 0; i < count; ++i)
        out[i] = Complex(iq[2 * i], iq[2 * i + 1]);
    if (truth)
        *truth = generator.truth();
    return out;
}

static std::vector<Complex> run_adc(const Scenario& scenario, size_t count, Truth* truth = nullptr)
{
    Generator generator(scenario);
    std::vector<int16_t> iq(2 * count);
    generator.generate(iq.data(), count);
    std::vector<Complex> out(count);
    for (size_t i = 0; i < count; ++i)
        out[i] = Complex(iq[2 * i], iq[2 * i + 1]);
    if (truth)
        *truth = generator.truth();
    return out;
}

static double power_dbfs(const std::vector<Complex>& x, size_t from = 0)
{
    double sum = 0.0;
    for (size_t i = from; i < x.size(); ++i)
        sum += std::norm(x[i]);
    return 10.0 * std::log10(sum / (x.size() - from) / (kAdcFullScale * kAdcFullScale));
}

// Shift down by the channel centre plus offset, exactly as a receiver would
static void mix_down(std::vector<Complex>& x, double hz)
{
    for (size_t n = 0; n < x.size(); ++n) {
        double cycles = std::fmod(hz * static_cast<double>(n) / kAdcRateHz, 1.0);
        x[n] *= std::polar(1.0, -2.0 * kPi * cycles);
    }
}

// Next frame at or after k whose TS0 holds the given burst kind
static int64_t find_frame(const CellTruth& cell, int64_t k, gsm::Ts0Burst kind)
{
    while (gsm::ts0_slot(cell.frame_number(k)).kind != kind)
        ++k;
    return k;
}

static Scenario single_cell(int channel, double freq_hz, double power, double timing, double drift = 0.0)
{
    Scenario scenario;
    scenario.seed = 3;
    CellConfig cell;
    cell.channel = channel;
    cell.bsic = 45;
    cell.fn = 51 * 100 + 30;
    cell.timing = timing;
    cell.freq_hz = freq_hz;
    cell.power_dbfs = power;
    cell.drift_ppm = drift;
    scenario.cells.push_back(cell);
    return scenario;
}

static void test_power()
{
    Scenario scenario = single_cell(17, 0.0, -12.0, 1000.25);
    auto x = run_adc(scenario, 400000);
    double measured = power_dbfs(x);
    std::printf("  single cell -12 dBFS: %.4f dBFS\n", measured);
    CHECK(std::fabs(measured + 12.0) < 0.2);

    // White noise at -40 dBFS per 200 kHz is -40 + 10 log10(256) over the band
    Scenario noisy;
    noisy.seed = 9;
    noisy.has_noise = true;
    noisy.noise_dbfs = -40.0;
    auto n = run_adc(noisy, 400000);
    double noise = power_dbfs(n);
    std::printf("  noise: %.4f dBFS, expected %.4f\n", noise, -40.0 + 10.0 * std::log10(256.0));
    CHECK(std::fabs(noise - (-40.0 + 10.0 * std::log10(256.0))) < 0.2);

    // Two cells and a CW tone add in power
    Scenario mixed = single_cell(3, 0.0, -15.0, 10.0);
    CellConfig second = mixed.cells[0];
    second.channel = 250;
    second.power_dbfs = -18.0;
    second.timing = 77777.7;
    mixed.cells.push_back(second);
    InterfererConfig tone;
    tone.kind = InterfererKind::Cw;
    tone.channel = 100;
    tone.freq_hz = 12345.0;
    tone.power_dbfs = -20.0;
    mixed.interferers.push_back(tone);
    auto m = run_exact(mixed, 400000);
    double expected = 10.0 * std::log10(std::pow(10.0, -1.5) + std::pow(10.0, -1.8) + std::pow(10.0, -2.0));
    double total = power_dbfs(m);
    std::printf("  two cells and a tone: %.4f dBFS, expected %.4f\n", total, expected);
    CHECK(std::fabs(total - expected) < 0.2);
}

// FCCH tone at +67.708 kHz plus the carrier offset, from the phase slope inside the burst
static void test_fcch_frequency()
{
    Scenario scenario = single_cell(201, 321.0, -6.0, 5000.5);
    Truth truth;
    auto x = run_exact(scenario, 6 * 236308, &truth);
    const CellTruth& cell = truth.cells[0];
    mix_down(x, cell.centre_hz);
    int64_t k = find_frame(cell, 0, gsm::Ts0Burst::Fcch);
    double start = cell.frame_start(k);
    CHECK(start > 0 && start + 150 * kSamplesPerBit < x.size());
    size_t from = static_cast<size_t>(start + 10 * kSamplesPerBit);
    size_t to = static_cast<size_t>(start + 138 * kSamplesPerBit);
    double turned = 0.0;
    for (size_t n = from; n < to; ++n)
        turned += std::arg(x[n + 1] * std::conj(x[n]));
    double hz = turned / (2 * kPi) * kAdcRateHz / (to - from);
    std::printf("  FCCH tone %.4f Hz, expected %.4f\n", hz, 1625000.0 / 24.0 + 321.0);
    CHECK(std::fabs(hz - (1625000.0 / 24.0 + 321.0)) < 0.5);
}

// Channel centre found by a zoomed DFT over an FCCH burst, on each side of the band
static void test_channel_centre()
{
    for (int channel : {0, 37, 127, 128, 200, 255}) {
        Scenario scenario = single_cell(channel, 0.0, -6.0, 1234.0);
        Truth truth;
        auto x = run_adc(scenario, 6 * 236308, &truth);
        const CellTruth& cell = truth.cells[0];
        int64_t k = find_frame(cell, 0, gsm::Ts0Burst::Fcch);
        size_t from = static_cast<size_t>(cell.frame_start(k) + 8 * kSamplesPerBit);
        size_t to = static_cast<size_t>(cell.frame_start(k) + 140 * kSamplesPerBit);

        auto magnitude = [&](double hz) {
            Complex sum = 0.0, rotor = 1.0;
            Complex step = std::polar(1.0, -2.0 * kPi * hz / kAdcRateHz);
            rotor = std::polar(1.0, -2.0 * kPi * std::fmod(hz * from / kAdcRateHz, 1.0));
            for (size_t n = from; n < to; ++n) {
                sum += x[n] * rotor;
                rotor *= step;
            }
            return std::abs(sum);
        };

        // Coarse search over +-100 kHz around the nominal tone, then golden section
        double nominal = channel_offset_hz(channel) + 1625000.0 / 24.0;
        double best = nominal, best_value = 0.0;
        for (double hz = nominal - 100e3; hz <= nominal + 100e3; hz += 200.0) {
            double value = magnitude(hz);
            if (value > best_value)
                best_value = value, best = hz;
        }
        double low = best - 300.0, high = best + 300.0;
        const double ratio = 0.6180339887498949;
        for (int i = 0; i < 40; ++i) {
            double a = high - ratio * (high - low), b = low + ratio * (high - low);
            if (magnitude(a) > magnitude(b))
                high = b;
            else
                low = a;
        }
        double centre = 0.5 * (low + high) - 1625000.0 / 24.0;
        std::printf("  channel %3d centre %.2f Hz, expected %.1f\n", channel, centre, channel_offset_hz(channel));
        CHECK(std::fabs(centre - channel_offset_hz(channel)) < 5.0);
    }
    CHECK(channel_offset_hz(0) == 0.0);
    CHECK(channel_offset_hz(255) == -200e3);
    CHECK(channel_offset_hz(128) == -25.6e6);
    CHECK(channel_offset_hz(127) == 25.4e6);
}

// Phase of a whole frame from the closed form, all eight bursts and the guards included,
// against the generated samples; the difference must be one constant
static double reference_phase(const std::vector<std::vector<int8_t>>& alphas, const std::vector<double>& starts,
                              double t)
{
    double sum = t;
    for (size_t b = 0; b < alphas.size(); ++b) {
        double local = t - starts[b];
        if (local < -4.0)
            continue;
        for (size_t i = 0; i < alphas[b].size(); ++i) {
            if (alphas[b][i] < 0)
                sum -= 2.0 * gsm::gmsk_phase_response(local - static_cast<double>(i));
        }
    }
    return 0.5 * kPi * sum;
}

static void test_phase_against_closed_form()
{
    for (double drift : {0.0, 3.5}) {
        Scenario scenario = single_cell(60, -250.0, -3.0, 1500.375, drift);
        Truth truth;
        auto x = run_exact(scenario, 3 * 236308, &truth);
        const CellTruth& cell = truth.cells[0];
        mix_down(x, cell.centre_hz + cell.freq_hz);

        // Frame 1 after the reference, a BCCH or CCCH frame, with dummy bursts on TS1..TS7
        int64_t k = 1;
        uint32_t fn = cell.frame_number(k);
        std::vector<std::vector<int8_t>> alphas;
        std::vector<double> starts;
        for (int tn = -1; tn <= 8; ++tn) {
            uint32_t frame = gsm::frame_number_add(fn, tn < 0 ? -1 : (tn == 8 ? 1 : 0));
            int slot = tn < 0 ? 7 : (tn == 8 ? 0 : tn);
            gsm::Burst burst = gsm::dummy_burst();
            if (slot == 0) {
                gsm::Ts0Slot what = gsm::ts0_slot(frame);
                if (what.kind == gsm::Ts0Burst::Fcch) {
                    burst = gsm::fcch_burst();
                } else if (what.kind == gsm::Ts0Burst::Sch) {
                    auto coded = gsm::sch_encode(gsm::sch_info(cell.bsic, frame));
                    burst = gsm::sch_burst(coded.data());
                } else if (what.kind == gsm::Ts0Burst::Bcch) {
                    auto payloads = gsm::xcch_encode_bursts(cell.si[gsm::bcch_si_type(frame) - 1]);
                    burst = gsm::normal_burst(payloads[what.burst].data(), cell.bsic & 7);
                } else if (what.kind == gsm::Ts0Burst::Ccch) {
                    auto payloads = gsm::xcch_encode_bursts(cell.ccch);
                    burst = gsm::normal_burst(payloads[what.burst].data(), cell.bsic & 7);
                }
            }
            std::vector<int8_t> alpha(148);
            gsm::differential_encode(burst.data(), 148, alpha.data());
            alphas.push_back(alpha);
            starts.push_back(tn * gsm::kSlotBits);
        }

        double bit = cell.frame_period / gsm::kFrameBits;
        double origin = cell.frame_start(k);
        Complex offset = 0.0;
        std::vector<double> errors;
        size_t first = static_cast<size_t>(origin), last = static_cast<size_t>(origin + cell.frame_period);
        std::vector<double> difference;
        for (size_t n = first; n < last; n += 7) {
            double t = (static_cast<double>(n) - origin) / bit;
            double d = std::arg(x[n] * std::polar(1.0, -reference_phase(alphas, starts, t)));
            difference.push_back(d);
            offset += std::polar(1.0, d);
        }
        double mean = std::arg(offset);
        double worst = 0.0;
        for (size_t i = 0; i < difference.size(); ++i) {
            double e = std::fabs(std::remainder(difference[i] - mean, 2 * kPi));
            worst = std::max(worst, e);
        }
        std::printf("  drift %.1f ppm: worst phase error over a frame %.2e rad\n", drift, worst);
        CHECK(worst < 2e-3);

        // Constant envelope and bounded phase slope across every slot edge
        double amplitude = kAdcFullScale * std::pow(10.0, -3.0 / 20.0);
        double limit = 0.5 * kPi / bit;
        double steepest = 0.0, envelope = 0.0;
        for (size_t n = first; n < last; ++n) {
            steepest = std::max(steepest, std::fabs(std::arg(x[n + 1] * std::conj(x[n]))));
            envelope = std::max(envelope, std::fabs(std::abs(x[n]) / amplitude - 1.0));
        }
        std::printf("  steepest step %.6f of limit %.6f rad, envelope error %.2e\n", steepest, limit, envelope);
        CHECK(steepest <= limit * 1.001);
        CHECK(envelope < 1e-3);
    }
}

// SCH extended training sequence correlated at 51.2 Msps against the truth timing
static void test_sch_timing()
{
    for (double drift : {0.0, -2.0}) {
        for (double timing : {1000.0, 12345.67, 200000.5}) {
            Scenario scenario = single_cell(90, 430.0, -10.0, timing, drift);
            Truth truth;
            auto x = run_adc(scenario, 60 * 236308 / 4, &truth);
            const CellTruth& cell = truth.cells[0];
            mix_down(x, cell.centre_hz + cell.freq_hz);

            int64_t k = find_frame(cell, 8, gsm::Ts0Burst::Sch);
            uint32_t fn = cell.frame_number(k);
            double expected = cell.ts0_start(fn);
            CHECK(std::fabs(expected - cell.frame_start(k)) < 1e-6);
            double bit = cell.frame_period / gsm::kFrameBits;

            auto coded = gsm::sch_encode(gsm::sch_info(cell.bsic, fn));
            gsm::Burst burst = gsm::sch_burst(coded.data());
            size_t length = static_cast<size_t>(150 * bit);
            auto reference = gsm::gmsk_modulate(burst.data(), 148, bit, 0.0, length);
            size_t ets_from = static_cast<size_t>(42 * bit), ets_to = static_cast<size_t>(106 * bit);

            // The peak is about a bit wide, so fit a parabola over +-40 samples around it
            int64_t centre = static_cast<int64_t>(std::floor(expected));
            const int span = 100;
            std::vector<double> score;
            for (int64_t lag = centre - span; lag <= centre + span; ++lag) {
                Complex sum = 0.0;
                for (size_t i = ets_from; i < ets_to; ++i)
                    sum += x[lag + i] * std::conj(reference[i]);
                score.push_back(std::abs(sum));
            }
            int peak = static_cast<int>(std::max_element(score.begin(), score.end()) - score.begin());
            CHECK(peak >= 40 && peak <= 2 * span - 40);
            double s0 = 0, s1 = 0, s2 = 0, s3 = 0, s4 = 0, y0 = 0, y1 = 0, y2 = 0;
            for (int d = -40; d <= 40; ++d) {
                double y = score[peak + d];
                s0 += 1, s1 += d, s2 += d * d, s3 += double(d) * d * d, s4 += double(d) * d * d * d;
                y0 += y, y1 += d * y, y2 += d * d * y;
            }
            // Normal equations of y = a + b d + c d^2; odd moments vanish on a symmetric window
            double b_coef = y1 / s2;
            double c_coef = (y2 * s0 - y0 * s2) / (s4 * s0 - s2 * s2);
            (void)s1, (void)s3;
            double estimate = static_cast<double>(centre - span + peak) - b_coef / (2.0 * c_coef);
            std::printf("  drift %.1f timing %.2f: SCH of FN %u at %.3f, truth %.3f, error %.3f samples\n", drift,
                        timing, fn, estimate, expected, estimate - expected);
            CHECK(std::fabs(estimate - expected) < 0.02);
        }
    }
}

static void test_determinism()
{
    Scenario scenario = single_cell(5, 100.0, -10.0, 100.5);
    scenario.has_noise = true;
    scenario.noise_dbfs = -45.0;
    CellConfig faded = scenario.cells[0];
    faded.channel = 9;
    faded.fading = Fading::TypicalUrban;
    faded.speed_kmh = 50.0;
    scenario.cells.push_back(faded);
    InterfererConfig gmsk;
    gmsk.kind = InterfererKind::Gmsk;
    gmsk.channel = 6;
    scenario.interferers.push_back(gmsk);

    const size_t count = 50000;
    Generator whole(scenario), pieces(scenario);
    std::vector<int16_t> a(2 * count), b(2 * count);
    whole.generate(a.data(), count);
    size_t done = 0, step = 1;
    while (done < count) {
        size_t take = std::min(step, count - done);
        pieces.generate(b.data() + 2 * done, take);
        done += take;
        step = step * 3 + 1;
    }
    CHECK(a == b);

    scenario.seed = 4;
    Generator other(scenario);
    std::vector<int16_t> c(2 * count);
    other.generate(c.data(), count);
    CHECK(a != c);
}

static void test_faded_power()
{
    Scenario scenario = single_cell(44, 0.0, -20.0, 0.0);
    scenario.cells[0].fading = Fading::TypicalUrban;
    scenario.cells[0].speed_kmh = 50.0;
    double sum = 0.0;
    int runs = 0;
    for (uint64_t seed = 1; seed <= 8; ++seed) {
        scenario.seed = seed;
        auto x = run_exact(scenario, 1 << 20);
        sum += std::pow(10.0, power_dbfs(x) / 10.0);
        ++runs;
    }
    double mean = 10.0 * std::log10(sum / runs);
    std::printf("  TU50 mean power over 8 seeds: %.2f dBFS\n", mean);
    CHECK(std::fabs(mean + 20.0) < 1.5);
}

int main()
{
    test_power();
    test_fcch_frequency();
    test_channel_centre();
    test_phase_against_closed_form();
    test_sch_timing();
    test_determinism();
    test_faded_power();
    std::printf("test_gen_signal: %s (%d failures)\n", failures ? "FAIL" : "pass", failures);
    return failures ? 1 : 0;
}
