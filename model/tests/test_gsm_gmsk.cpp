#include <cmath>
#include <complex>
#include <cstdio>
#include <vector>

#include "gmsk.h"
#include "gsm_bursts.h"
#include "gsm_timing.h"

using namespace akebia::gsm;

static int failures = 0;

#define CHECK(condition)                                                          \
    do {                                                                          \
        if (!(condition)) {                                                       \
            std::printf("%s:%d: check failed: %s\n", __FILE__, __LINE__, #condition); \
            ++failures;                                                           \
        }                                                                         \
    } while (0)

static const double kPi = 3.14159265358979323846;

static void test_phase_response()
{
    CHECK(std::fabs(gmsk_sigma() - std::sqrt(std::log(2.0)) / (2 * kPi * 0.3)) < 1e-15);
    CHECK(gmsk_phase_response(-10.0) == 0.0);
    CHECK(std::fabs(gmsk_phase_response(10.0) - 1.0) < 1e-12);
    CHECK(std::fabs(gmsk_phase_response(5.0, 0.25) - 0.25) < 1e-12);
    // Odd symmetry about the middle of the bit
    for (double x = 0.0; x < 3.0; x += 0.125)
        CHECK(std::fabs(gmsk_phase_response(0.5 + x) + gmsk_phase_response(0.5 - x) - 1.0) < 1e-12);
    // Most of the phase change lands inside its own bit period
    double inside = gmsk_phase_response(1.0) - gmsk_phase_response(0.0);
    CHECK(inside > 0.6 && inside < 0.8);
}

static void test_differential_encoding()
{
    int8_t alpha[148];
    differential_encode(fcch_burst().data(), 148, alpha);
    CHECK(alpha[0] == -1);
    for (int i = 1; i < 148; ++i)
        CHECK(alpha[i] == 1);

    const uint8_t bits[6] = {1, 1, 0, 0, 1, 0};
    const int8_t expected[6] = {1, 1, -1, 1, -1, -1};
    differential_encode(bits, 6, alpha);
    for (int i = 0; i < 6; ++i)
        CHECK(alpha[i] == expected[i]);
}

// FCCH is a tone at a quarter of the bit rate, 1625/24 kHz
static void test_fcch_tone()
{
    const double samples_per_bit = 8.0;
    auto wave = gmsk_modulate(fcch_burst().data(), 148, samples_per_bit, 0.0, 148 * 8);
    double first = std::arg(wave[20 * 8]);
    double turned = 0.0;
    for (int k = 20 * 8; k < 130 * 8; ++k)
        turned += std::arg(wave[k + 1] * std::conj(wave[k]));
    (void)first;
    double hz = turned / (2 * kPi) / (110.0 / kBitRateHz);
    CHECK(std::fabs(hz - 1625000.0 / 24.0) < 1e-3);
    CHECK(std::fabs(1625000.0 / 24.0 - 67708.333) < 1e-3);
}

// Constant envelope, bounded phase slope, and the ones-state phase outside the burst
static void test_burst_edges()
{
    const double spb = 16.0;
    auto wave = gmsk_modulate(dummy_burst().data(), 148, spb, 10.0 * spb, 170 * 16);
    double limit = 0.5 * kPi / spb * 1.0000001;
    for (size_t k = 0; k + 1 < wave.size(); ++k) {
        CHECK(std::fabs(std::abs(wave[k]) - 1.0) < 1e-12);
        CHECK(std::fabs(std::arg(wave[k + 1] * std::conj(wave[k]))) <= limit);
    }
    // Far from the burst the phase advances by exactly pi/2 per bit
    double before = std::arg(wave[3 * 16 + 1] * std::conj(wave[3 * 16]));
    CHECK(std::fabs(before - 0.5 * kPi / spb) < 1e-9);

    // Two bursts modulated as one stream equal the sum of their separate phase deviations
    std::vector<uint8_t> both(2 * 148 + 8, 1);
    std::vector<int8_t> alpha(both.size(), 1);
    int8_t a[148];
    differential_encode(dummy_burst().data(), 148, a);
    for (int i = 0; i < 148; ++i)
        alpha[i] = a[i];
    differential_encode(fcch_burst().data(), 148, a);
    for (int i = 0; i < 148; ++i)
        alpha[156 + i] = a[i];
    for (double t = 140.0; t < 165.0; t += 0.3) {
        double joint = gmsk_phase(alpha.data(), alpha.size(), t);
        double split = gmsk_phase(alpha.data(), 148, t) + gmsk_phase(alpha.data() + 156, 148, t - 156.0) -
                       0.5 * kPi * (t - 156.0);
        CHECK(std::fabs(joint - split) < 1e-9);
    }
}

int main()
{
    test_phase_response();
    test_differential_encoding();
    test_fcch_tone();
    test_burst_edges();
    std::printf("test_gsm_gmsk: %s (%d failures)\n", failures ? "FAIL" : "pass", failures);
    return failures ? 1 : 0;
}
