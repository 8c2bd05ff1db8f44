#include "channel.h"

#include <cmath>

namespace akebia {

namespace {
constexpr double kPi = 3.14159265358979323846;
}

const std::vector<PathTap>& typical_urban_taps()
{
    static const std::vector<PathTap> taps = {
        {0.0, -3.0}, {0.2, 0.0}, {0.5, -2.0}, {1.6, -6.0}, {2.3, -8.0}, {5.0, -10.0},
    };
    return taps;
}

FadingTap::FadingTap(double doppler_hz, double amplitude, Random& random, int sinusoids)
    : scale_(amplitude / std::sqrt(static_cast<double>(sinusoids)))
{
    double rotation = 2.0 * kPi * random.uniform() - kPi;
    for (int n = 0; n < sinusoids; ++n) {
        double angle = (2.0 * kPi * (n + 1) - kPi + rotation) / (4.0 * sinusoids);
        // Both quadrants of the arrival angle so the spectrum is symmetric
        double sign = (n % 2) ? -1.0 : 1.0;
        frequency_.push_back(sign * 2.0 * kPi * doppler_hz * std::cos(angle));
        phase_.push_back(2.0 * kPi * random.uniform());
    }
}

std::complex<double> FadingTap::gain(double seconds) const
{
    std::complex<double> sum = 0.0;
    for (size_t n = 0; n < frequency_.size(); ++n)
        sum += std::polar(1.0, frequency_[n] * seconds + phase_[n]);
    return sum * scale_;
}

}  // namespace akebia
