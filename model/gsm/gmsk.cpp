#include "gmsk.h"

#include <cmath>

namespace akebia::gsm {

namespace {

constexpr double kPi = 3.14159265358979323846;

// Integral of the standard normal CDF, z Phi(z) + phi(z)
double integrated_cdf(double z)
{
    double cdf = 0.5 * std::erfc(-z / std::sqrt(2.0));
    double pdf = std::exp(-0.5 * z * z) / std::sqrt(2.0 * kPi);
    return z * cdf + pdf;
}

}  // namespace

double gmsk_sigma()
{
    return std::sqrt(std::log(2.0)) / (2.0 * kPi * kGmskBt);
}

double gmsk_phase_response(double t, double width)
{
    double sigma = gmsk_sigma();
    if (t < -8.0 * sigma)
        return 0.0;
    if (t > width + 8.0 * sigma)
        return width;
    return sigma * (integrated_cdf(t / sigma) - integrated_cdf((t - width) / sigma));
}

void differential_encode(const uint8_t* bits, size_t count, int8_t* alpha, uint8_t previous)
{
    uint8_t last = previous & 1;
    for (size_t i = 0; i < count; ++i) {
        uint8_t bit = bits[i] & 1;
        alpha[i] = (bit ^ last) ? -1 : 1;
        last = bit;
    }
}

double gmsk_phase(const int8_t* alpha, size_t count, double t, double phase0)
{
    // Only bits sending -1 differ from the all-ones reference
    double sum = t;
    for (size_t i = 0; i < count; ++i) {
        if (alpha[i] < 0)
            sum -= 2.0 * gmsk_phase_response(t - static_cast<double>(i));
    }
    return phase0 + 0.5 * kPi * sum;
}

std::vector<std::complex<double>> gmsk_modulate(const uint8_t* bits, size_t count,
                                                double samples_per_bit, double first_bit_sample,
                                                size_t sample_count, double phase0)
{
    std::vector<int8_t> alpha(count);
    differential_encode(bits, count, alpha.data());
    std::vector<std::complex<double>> samples(sample_count);
    for (size_t k = 0; k < sample_count; ++k) {
        double t = (static_cast<double>(k) - first_bit_sample) / samples_per_bit;
        samples[k] = std::polar(1.0, gmsk_phase(alpha.data(), count, t, phase0));
    }
    return samples;
}

}  // namespace akebia::gsm
