// Multipath fading with a classical (Jakes) Doppler spectrum per tap
#pragma once

#include <complex>
#include <vector>

#include "prng.h"

namespace akebia {

struct PathTap {
    double delay_us;
    double power_db;
};

// Typical case for urban area, 6-tap setting (3GPP TS 45.005 annex C.3)
const std::vector<PathTap>& typical_urban_taps();

// Gain of one tap, a sum of sinusoids with random arrival angles and phases
// (the model of Zheng and Xiao), unit mean power before the tap's own scaling.
class FadingTap {
public:
    FadingTap(double doppler_hz, double amplitude, Random& random, int sinusoids = 16);

    // Gain at time seconds from the start
    std::complex<double> gain(double seconds) const;

private:
    std::vector<double> frequency_;  // rad/s
    std::vector<double> phase_;
    double scale_;
};

}  // namespace akebia
