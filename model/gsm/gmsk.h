// GMSK modulation, BT = 0.3 and h = 0.5 (3GPP TS 45.004 clause 2)
//
// Time is in bit periods. Bit i of a burst owns the bit period [i, i + 1), which is
// where its rectangular frequency pulse lies. The Gaussian filter is centred on that
// pulse and adds no delay, so the phase change of bit i is centred at i + 0.5.
// Bit 0 sends +1 (phase advancing by pi/2 per bit).
#pragma once

#include <complex>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace akebia::gsm {

constexpr double kGmskBt = 0.3;

// Gaussian filter deviation in bit periods, sqrt(ln 2) / (2 pi BT)
double gmsk_sigma();

// Phase, in units of pi/2, accumulated up to time t by a +1 frequency pulse that
// starts at 0 and lasts width bit periods. Rises from 0 to width.
double gmsk_phase_response(double t, double width = 1.0);

// alpha(i) = 1 - 2 (d(i) xor d(i-1)) with d(-1) = previous (TS 45.004 clause 2.3).
// Before a burst the modulator state is as if ones had been sent (clause 2.2), so previous = 1.
void differential_encode(const uint8_t* bits, size_t count, int8_t* alpha, uint8_t previous = 1);

// Exact complex envelope exp(j phi) of one burst. Output sample k is taken at
// t = (k - first_bit_sample) / samples_per_bit. Outside the burst the modulator sends
// ones (alpha = +1), so phi(t) = phase0 + pi/2 t + pi/2 sum_i (alpha(i) - 1) q(t - i)
// where q is gmsk_phase_response with width 1; phase0 is the phase at t = 0 of a burst
// of all-ones input. Costs a few erfc per bit and sample, for references and tests.
std::vector<std::complex<double>> gmsk_modulate(const uint8_t* bits, size_t count,
                                                double samples_per_bit, double first_bit_sample,
                                                size_t sample_count, double phase0 = 0.0);

// Phase (radians) of the same waveform at one time t in bit periods
double gmsk_phase(const int8_t* alpha, size_t count, double t, double phase0 = 0.0);

}  // namespace akebia::gsm
