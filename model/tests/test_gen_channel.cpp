#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>

#include "channel.h"
#include "prng.h"

using namespace akebia;

static int failures = 0;

#define CHECK(condition)                                                          \
    do {                                                                          \
        if (!(condition)) {                                                       \
            std::printf("%s:%d: check failed: %s\n", __FILE__, __LINE__, #condition); \
            ++failures;                                                           \
        }                                                                         \
    } while (0)

static const double kPi = 3.14159265358979323846;

// Typical case for urban area, 6-tap setting, as typed from the standard's table
static void test_profile()
{
    const PathTap expected[6] = {{0.0, -3.0}, {0.2, 0.0}, {0.5, -2.0}, {1.6, -6.0}, {2.3, -8.0}, {5.0, -10.0}};
    const auto& taps = typical_urban_taps();
    CHECK(taps.size() == 6);
    for (size_t i = 0; i < taps.size() && i < 6; ++i)
        CHECK(taps[i].delay_us == expected[i].delay_us && taps[i].power_db == expected[i].power_db);
}

// Mean power, the Doppler limit on the rate of change, and the J0 autocorrelation
// of the classical spectrum, averaged over many independent taps
static void test_fading_statistics()
{
    const double doppler = 41.7;
    const double dt = 1e-4;
    const int steps = 20000;
    const int lag = static_cast<int>(std::lround(2.404825557695773 / (2 * kPi * doppler) / dt));
    const int half = static_cast<int>(std::lround(1.0 / (2 * kPi * doppler) / dt));

    double power = 0.0, zero_lag = 0.0, j0_zero = 0.0, j0_one = 0.0, quadrature = 0.0;
    double steepest = 0.0;
    int count = 0;
    for (uint64_t seed = 1; seed <= 40; ++seed) {
        Random random(seed);
        FadingTap tap(doppler, 1.0, random);
        std::complex<double> previous = tap.gain(0.0);
        for (int k = 0; k < steps; ++k) {
            std::complex<double> g = tap.gain(k * dt);
            power += std::norm(g);
            if (k > 0)
                steepest = std::max(steepest, std::abs(g - previous) / dt);
            previous = g;
            if (k + lag < steps) {
                j0_zero += std::real(g * std::conj(tap.gain((k + lag) * dt)));
                std::complex<double> product = g * std::conj(tap.gain((k + half) * dt));
                j0_one += product.real();
                quadrature += product.imag();
                zero_lag += std::norm(g);
            }
            ++count;
        }
    }
    power /= count;
    double at_zero = j0_zero / zero_lag, at_one = j0_one / zero_lag;
    std::printf("  mean power %.3f, R at J0 zero %.3f, R at 2 pi fd t = 1: %.3f (J0 %.3f), steepest %.1f /s\n", power,
                at_zero, at_one, 0.7651976865579666, steepest);
    CHECK(std::fabs(power - 1.0) < 0.1);
    CHECK(std::fabs(at_zero) < 0.1);
    CHECK(std::fabs(at_one - 0.7651976865579666) < 0.1);
    // A symmetric Doppler spectrum has a real autocorrelation
    std::printf("  imaginary part of R at 2 pi fd t = 1: %.3f\n", quadrature / zero_lag);
    CHECK(std::fabs(quadrature / zero_lag) < 0.1);
    // Each of the 16 unit sinusoids turns at most 2 pi fd rad/s
    CHECK(steepest <= 2 * kPi * doppler * std::sqrt(16.0) * 1.001);
}

int main()
{
    test_profile();
    test_fading_statistics();
    std::printf("test_gen_channel: %s (%d failures)\n", failures ? "FAIL" : "pass", failures);
    return failures ? 1 : 0;
}
