#include "ci_engine.h"

#include <algorithm>

#include "gsm_bursts.h"

namespace akebia {

namespace {

// Half a bit period in 1/4096 ADC samples, as in the sync-burst engine
constexpr int64_t kHalfBitStep = 387167;
// Turns per Hz per half bit, 2^24 T / 2 = 15858 / 2^9
constexpr int64_t kFrequencyScale = 15858;
// 1/256 dB per 1/256 octave
constexpr int64_t kOctaveDb = 771;
constexpr int kCorrelationLags = CiEngine::kLags + 8;

struct Complex {
    int64_t i = 0;
    int64_t q = 0;
};

int64_t saturate(int64_t value, int bits)
{
    int64_t high = (int64_t(1) << (bits - 1)) - 1;
    return std::clamp(value, -high - 1, high);
}

int64_t sign_extend(uint64_t value, int bits)
{
    uint64_t top = uint64_t(1) << (bits - 1);
    value &= (top << 1) - 1;
    return int64_t(value ^ top) - int64_t(top);
}

int64_t energy(const Complex& x)
{
    return x.i * x.i + x.q * x.q;
}

SchJob tracking(const CiJob& job)
{
    SchJob sch;
    sch.kind = 1;
    sch.context = job.context;
    sch.channel = job.channel;
    sch.start = job.start;
    sch.frequency = job.frequency;
    sch.epoch = job.epoch;
    return sch;
}

}  // namespace

SchFetch CiEngine::fetch_request(const CiJob& job)
{
    return SchEngine::fetch_request(tracking(job));
}

int64_t CiEngine::logarithm(uint64_t value)
{
    if (value == 0)
        return 0;
    int e = 63 - __builtin_clzll(value);
    int mantissa = e >= 4 ? int((value >> (e - 4)) & 15) : int((value << (4 - e)) & 15);
    return 256 * int64_t(e) + SchEngine::log_table()[mantissa];
}

bool CiEngine::detected(int64_t signal, int64_t residual)
{
    return 2 * signal > 3 * residual;
}

// Five linear taps leave more of GMSK unexplained on random data than on the training bits
// they were fitted to, so a share of S comes off, but never more than three quarters of W
int64_t CiEngine::burst_corrected(int64_t signal, int64_t residual)
{
    int64_t floor = (signal >> 8) + (signal >> 9);
    return std::max(residual - floor, residual >> 2);
}

// The burst is rebuilt with the taps of the training's centre, so a frequency error or a
// fading channel leaves a residual that grows away from it. Its least-squares fit by t y,
// |A|^2 / B, comes off W. A is brought under 2^17 first, so the product fits the multiplier.
int64_t CiEngine::drift_share(int64_t drift_i, int64_t drift_q, int64_t drift_energy)
{
    uint64_t re = uint64_t(drift_i < 0 ? -drift_i : drift_i);
    uint64_t im = uint64_t(drift_q < 0 ? -drift_q : drift_q);
    int shift = 0;
    while ((re | im) >> 17) {
        re >>= 1;
        im >>= 1;
        ++shift;
    }
    if (drift_energy == 0)
        return 0;
    unsigned __int128 numerator = (unsigned __int128)(re * re + im * im) << (2 * shift);
    return int64_t(numerator / uint64_t(drift_energy));
}

bool CiEngine::burst_found(int64_t signal, int64_t residual)
{
    return kBurstSignalWeight * signal > kBurstTapWeight * burst_corrected(signal, residual);
}

int CiEngine::burst_ratio(int64_t signal, int64_t residual)
{
    residual = burst_corrected(signal, residual);
    if (residual == 0)
        return kCeiling;
    int64_t carrier = kBurstSignalWeight * signal - kBurstTapWeight * residual;
    int64_t interference = kBurstResidualWeight * residual;
    int64_t ci = saturate(((logarithm(uint64_t(carrier)) - logarithm(uint64_t(interference))) * kOctaveDb) >> 8, 16);
    // Wrong decisions lower W, and they grow below about 8 dB
    if (ci < kDecisionKnee)
        ci = std::max<int64_t>(ci - ((kDecisionKnee - ci) >> 4), kFloor);
    return int(ci);
}

int CiEngine::uncorrected(int64_t signal, int64_t residual)
{
    if (residual == 0)
        return kCeiling;
    return int(saturate(((logarithm(uint64_t(signal)) - logarithm(uint64_t(residual))) * kOctaveDb) >> 8, 16));
}

int CiEngine::power_level(int64_t power, int gain_min)
{
    int64_t below = kPowerBase - logarithm(uint64_t(power)) - 512 * (SchEngine::kGainZero - gain_min - 6);
    return int(std::clamp<int64_t>((below * kOctaveDb) >> 8, 0, 65535));
}

std::array<uint32_t, CiResult::kLength> CiResult::record() const
{
    std::array<uint32_t, kLength> word{};
    word[0] = (uint32_t(CiEngine::kKind) << 24) | (uint32_t(status & 0xff) << 16) | (uint32_t(context & 0xff) << 8) |
              uint32_t(kLength);
    word[1] = (uint32_t(epoch & 0xff) << 24) | (uint32_t(channel & 0xff) << 16) | uint32_t(tsc & 7);
    word[2] = uint32_t(start >> 32) & 0xffff;
    word[3] = uint32_t(start);
    if (status == 2 || status == 3)
        return word;
    word[4] = (uint32_t(ci & 0xffff) << 16) | uint32_t(power & 0xffff);
    word[5] = (uint32_t(lag & 0xff) << 24) | uint32_t(snr & 0xffff);
    return word;
}

CiResult CiResult::unpack(const std::array<uint32_t, kLength>& words)
{
    CiResult result;
    result.status = int((words[0] >> 16) & 0xff);
    result.context = int((words[0] >> 8) & 0xff);
    result.epoch = int(words[1] >> 24);
    result.channel = int((words[1] >> 16) & 0xff);
    result.tsc = int(words[1] & 7);
    result.start = (uint64_t(words[2] & 0xffff) << 32) | words[3];
    result.ci = int(sign_extend(words[4] >> 16, 16));
    result.power = int(words[4] & 0xffff);
    result.lag = int(sign_extend(words[5] >> 24, 8));
    result.snr = int(sign_extend(words[5] & 0xffff, 16));
    return result;
}

CiResult CiEngine::failed(const CiJob& job, int status)
{
    CiResult result;
    result.status = status;
    result.context = job.context;
    result.channel = job.channel;
    result.epoch = job.epoch;
    result.tsc = job.tsc & 7;
    result.start = job.start & ((uint64_t(1) << 48) - 1);
    return result;
}

CiResult CiEngine::run(const CiJob& job, const std::vector<uint64_t>& words, CiTrace* trace)
{
    CiResult result = failed(job, 0);
    const SchFetch fetch = fetch_request(job);
    const auto& coefficient = SchEngine::interpolator();
    const auto& sin_table = SchEngine::sine();
    const auto& train = gsm::training_sequence(job.tsc & 7);

    // Common scale from the smallest gain code of the whole fetch
    int gain_min = 15;
    for (int w = 0; w < fetch.count; ++w)
        gain_min = std::min(gain_min, int((words[w] >> 32) & 15));
    auto channel_sample = [&](int index) {
        uint64_t word = words[index >> 1];
        int shift = int((word >> 32) & 15) - gain_min;
        int high = (index & 1) ? 16 : 0;
        Complex x;
        x.i = sign_extend(word >> (8 + high), 8) * 16 >> shift;
        x.q = sign_extend(word >> high, 8) * 16 >> shift;
        return x;
    };

    // Grid samples 122 to 180 only, each with the phase it would have after j oscillator steps
    int64_t position0 = int64_t(job.start) * 4096 + SchEngine::grid_offset(1) - int64_t(fetch.time) * (int64_t(1) << 20);
    position0 = sign_extend(uint64_t(position0), 30);
    const int64_t frequency = saturate(job.frequency, 16);
    const int64_t increment = (-((frequency * kFrequencyScale) >> 9) - (int64_t(1) << 21)) & 0xffffff;
    auto grid_sample = [&](int j) {
        int64_t position = position0 + j * kHalfBitStep;
        int base = int(position >> 19);
        int phase_index = int((position >> 14) & 31);
        int64_t acc_i = 0, acc_q = 0;
        for (int k = 0; k < SchEngine::kTaps; ++k) {
            Complex x = channel_sample(base - 3 + k);
            acc_i += x.i * coefficient[phase_index * SchEngine::kTaps + k];
            acc_q += x.q * coefficient[phase_index * SchEngine::kTaps + k];
        }
        int64_t r_i = (acc_i + 2048) >> 12;
        int64_t r_q = (acc_q + 2048) >> 12;
        int angle = int(((int64_t(j) * increment) & 0xffffff) >> 15);
        int64_t s = sin_table[angle & 511];
        int64_t c = sin_table[(angle + 128) & 511];
        Complex y;
        y.i = (r_i * c - r_q * s + 8192) >> 14;
        y.q = (r_i * s + r_q * c + 8192) >> 14;
        return y;
    };
    std::array<Complex, kGridLast + 1> r{};
    for (int j = kGridFirst; j <= kGridLast; ++j)
        r[j] = grid_sample(j);

    // Correlation with the 16 middle training bits
    std::array<Complex, kCorrelationLags> h{};
    for (int l = 0; l < kCorrelationLags; ++l) {
        Complex c;
        for (int i = 0; i < kTrainingBits; ++i) {
            const Complex& x = r[124 + l + 2 * i];
            bool one = train[kTrainingFirst - gsm::kNormalTrainingStart + i];
            c.i += one ? -x.i : x.i;
            c.q += one ? -x.q : x.q;
        }
        h[l].i = (c.i + 8) >> 4;
        h[l].q = (c.q + 8) >> 4;
    }

    // Five-tap window of largest energy, the first on a tie
    int window = 0;
    int64_t best = -1;
    for (int l = 0; l < kLags; ++l) {
        int64_t e = 0;
        for (int k = 0; k < kTaps; ++k)
            e += energy(h[l + 2 * k]);
        if (e > best) {
            best = e;
            window = l;
        }
    }
    Complex g[kTaps];
    for (int k = 0; k < kTaps; ++k)
        g[k] = h[window + 2 * k];

    // Rebuilt training and residual over bits 65 to 86
    int64_t signal = 0, residual = 0;
    for (int n = kResidualFirst; n < kResidualFirst + kResidualBits; ++n) {
        Complex y;
        for (int k = 0; k < kTaps; ++k) {
            bool one = train[n - k - gsm::kNormalTrainingStart];
            y.i += one ? -g[k].i : g[k].i;
            y.q += one ? -g[k].q : g[k].q;
        }
        const Complex& x = r[2 * n - 8 + window];
        signal += energy(y);
        residual += energy(Complex{x.i - y.i, x.q - y.q});
    }

    // Power on the main tap of the 16 middle training bits
    int64_t power = 0;
    for (int i = 0; i < kTrainingBits; ++i)
        power += energy(r[128 + window + 2 * i]);

    result.power = power_level(power, gain_min);
    result.snr = uncorrected(signal, residual);
    result.lag = window - kNominalLag;
    int64_t burst_signal = 0, burst_residual = 0;
    std::array<uint8_t, kBurstBits> bit{};
    if (!detected(signal, residual)) {
        result.status = 4;
        result.ci = kFloor;
    } else {
        // Bit-spaced samples of the whole burst at the window's lag
        std::array<Complex, kBurstBits> observed{};
        for (int m = kObservedFirst; m < kBurstBits; ++m)
            observed[m] = grid_sample(2 * m - 8 + window);

        // Decisions from 9-bit taps and samples, as the BCCH engine equalizes
        const int scale = sch_shared::scale_of(best);
        sch_shared::Complex tap[kTaps], reversed[kTaps];
        for (int k = 0; k < kTaps; ++k) {
            tap[k].i = saturate(sch_shared::round_shift(g[k].i, scale), 9);
            tap[k].q = saturate(sch_shared::round_shift(g[k].q, scale), 9);
        }
        for (int k = 0; k < kTaps; ++k)
            reversed[k] = tap[kTaps - 1 - k];
        std::array<sch_shared::Complex, kBurstBits> scaled{};
        for (int m = kObservedFirst; m < kBurstBits; ++m) {
            scaled[m].i = saturate(sch_shared::round_shift(observed[m].i, scale), 9);
            scaled[m].q = saturate(sch_shared::round_shift(observed[m].q, scale), 9);
        }
        for (int i = 0; i < gsm::kNormalTrainingBits; ++i)
            bit[gsm::kNormalTrainingStart + i] = train[i];
        const int training_end = gsm::kNormalTrainingStart + gsm::kNormalTrainingBits - 1;

        // Backward half from the training, then the forward half
        sch_shared::Trellis trellis;
        trellis.start(bit[61] | (bit[62] << 1) | (bit[63] << 2) | (bit[64] << 3));
        for (int m = gsm::kNormalTrainingStart - 1; m >= 0; --m) {
            int branch[32];
            for (int b = 0; b < 32; ++b)
                branch[b] = sch_shared::branch_metric(scaled[m + 4], reversed, b);
            trellis.step(branch);
        }
        std::vector<int> traced = trellis.trace(trellis.tail_state());
        for (int t = 0; t < gsm::kNormalTrainingStart; ++t)
            bit[gsm::kNormalTrainingStart - 1 - t] = uint8_t(traced[t]);
        trellis.start(bit[86] | (bit[85] << 1) | (bit[84] << 2) | (bit[83] << 3));
        for (int m = training_end + 1; m < kBurstBits; ++m) {
            int branch[32];
            for (int b = 0; b < 32; ++b)
                branch[b] = sch_shared::branch_metric(scaled[m], tap, b);
            trellis.step(branch);
        }
        traced = trellis.trace(trellis.tail_state());
        for (int t = 0; t < kBurstBits - (training_end + 1); ++t)
            bit[training_end + 1 + t] = uint8_t(traced[t]);

        // Rebuilt burst and residual at full precision, with the products of a linear drift
        // t y of the rebuilt signal, t = 2 n - 147 from the training's centre
        Complex drift;
        int64_t drift_energy = 0;
        for (int n = kObservedFirst; n <= kBurstLast; ++n) {
            Complex y;
            for (int k = 0; k < kTaps; ++k) {
                bool one = bit[n - k];
                y.i += one ? -g[k].i : g[k].i;
                y.q += one ? -g[k].q : g[k].q;
            }
            const Complex& x = observed[n];
            const Complex e{x.i - y.i, x.q - y.q};
            const int64_t t = 2 * n - kDriftCentre;
            const Complex u{(t * y.i) >> 8, (t * y.q) >> 8};
            burst_signal += energy(y);
            burst_residual += energy(e);
            if (trace) {
                trace->burst_sample_i[n] = x.i;
                trace->burst_sample_q[n] = x.q;
            }
            drift.i += u.i * e.i + u.q * e.q;
            drift.q += u.i * e.q - u.q * e.i;
            drift_energy += energy(u);
        }
        const int64_t explained = drift_share(drift.i, drift.q, drift_energy);
        if (burst_found(burst_signal, burst_residual - explained)) {
            result.ci = burst_ratio(burst_signal, burst_residual - explained);
        } else {
            result.status = 4;
            result.ci = kFloor;
        }
        if (trace) {
            trace->drift_i = drift.i;
            trace->drift_q = drift.q;
            trace->drift_energy = drift_energy;
            trace->drift_explained = explained;
        }
    }

    if (trace) {
        trace->gain_min = gain_min;
        trace->window = window;
        for (int k = 0; k < kTaps; ++k) {
            trace->tap_i[k] = g[k].i;
            trace->tap_q[k] = g[k].q;
        }
        trace->signal = signal;
        trace->residual = residual;
        trace->burst_signal = burst_signal;
        trace->burst_residual = burst_residual;
        trace->bits = bit;
        trace->training_power = power;
        for (int j = kGridFirst; j <= kGridLast; ++j) {
            trace->sample_i[j - kGridFirst] = r[j].i;
            trace->sample_q[j - kGridFirst] = r[j].q;
        }
        for (int l = 0; l < kCorrelationLags; ++l) {
            trace->correlation_i[l] = h[l].i;
            trace->correlation_q[l] = h[l].q;
        }
    }
    account(result);
    return result;
}

void CiEngine::reset()
{
}

void CiEngine::account(const CiResult& result)
{
    if (result.status >= 0 && result.status < 5)
        ++counters[result.status];
    last = result.record();
}

uint32_t CiEngine::read_register(int address) const
{
    if (address >= 0 && address < 5)
        return counters[address];
    if (address >= 8 && address < 8 + CiResult::kLength)
        return last[address - 8];
    return 0;
}

void CiEngine::write_register(int address, uint32_t data)
{
    if (address == 16 && (data & 1))
        counters.fill(0);
}

std::vector<uint32_t> CiEngine::report_fields(const CiResult& result, int bsic, uint32_t frame_number)
{
    return {
        (uint32_t(result.context & 0x3f) << 24) | (uint32_t(result.channel & 0xff) << 16) |
            (uint32_t(bsic & 0x3f) << 8) | uint32_t(result.lag & 0xff),
        frame_number & 0x3fffff,
        (uint32_t(result.ci & 0xffff) << 16) | uint32_t(result.power & 0xffff),
    };
}

}  // namespace akebia
