// C/I measurement engine, bit-exact model of the ci_engine RTL
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "sch_engine.h"

namespace akebia {

struct CiJob {
    int context = 0;           // 6 bits
    int channel = 0;           // 8 bits
    uint64_t start = 0;        // 48-bit sample index of the burst's first tail bit
    int frequency = 0;         // Hz, 16-bit signed
    int epoch = 0;             // 8 bits
    int tsc = 0;               // the cell's BCC
};

// Result record fields; record() packs them as the RTL sends them
struct CiResult {
    int status = 0;            // 0 measured, 2 stale, 3 timeout, 4 no burst
    int context = 0;
    int channel = 0;
    int epoch = 0;
    int tsc = 0;
    uint64_t start = 0;
    int ci = 0;                // 1/256 dB, -32768 below the floor
    int power = 0;             // 1/256 dB below full scale
    int lag = 0;               // l* - 8, half bits
    int snr = 0;               // S / W uncorrected, 1/256 dB

    static constexpr int kLength = 6;
    std::array<uint32_t, kLength> record() const;
    static CiResult unpack(const std::array<uint32_t, kLength>& words);
};

// Intermediate values kept for tests and for debugging against the RTL
struct CiTrace {
    int gain_min = 0;
    int window = 0;            // l*
    std::array<int64_t, 5> tap_i{};
    std::array<int64_t, 5> tap_q{};
    int64_t signal = 0;        // S
    int64_t residual = 0;      // W
    int64_t training_power = 0;
    std::array<int64_t, 59> sample_i{};     // grid samples 122 to 180
    std::array<int64_t, 59> sample_q{};
    std::array<int64_t, 25> correlation_i{};   // h(l)
    std::array<int64_t, 25> correlation_q{};
    int64_t burst_signal = 0;  // S and W over bits 4 to 144, zero unless found
    int64_t burst_residual = 0;
    int64_t drift_i = 0;       // A, B and |A|^2 / B of the drift term
    int64_t drift_q = 0;
    int64_t drift_energy = 0;
    int64_t drift_explained = 0;
    std::array<uint8_t, 148> bits{};     // training and decided bits, zero unless found
    std::array<int64_t, 148> burst_sample_i{};   // r_n of bits 4 to 144
    std::array<int64_t, 148> burst_sample_q{};
};

class CiEngine {
public:
    static constexpr int kKind = 3;
    static constexpr int kReportType = 4;
    static constexpr int kReportLength = 8;

    static constexpr int kLags = 17;
    static constexpr int kNominalLag = 8;
    static constexpr int kTrainingFirst = 66;
    static constexpr int kTrainingBits = 16;
    static constexpr int kTaps = 5;

    // Residual over the bits whose taps see only training bits
    static constexpr int kResidualFirst = 65;
    static constexpr int kResidualBits = 22;
    static constexpr int kFreedom = kResidualBits - kTaps;

    // Only these grid samples are interpolated
    static constexpr int kGridFirst = 122;
    static constexpr int kGridLast = 180;

    // Residual over the whole burst, the first samples on the grid for every lag
    static constexpr int kBurstBits = 148;
    static constexpr int kObservedFirst = 4;
    static constexpr int kBurstLast = 144;
    // C/I = (21 S - 5 W') / (16 W') over the 141 bits, and the knee of the decision correction
    static constexpr int kBurstSignalWeight = 21;
    static constexpr int kBurstTapWeight = 5;
    static constexpr int kBurstResidualWeight = 16;
    static constexpr int kDecisionKnee = 2048;
    static constexpr int kDriftCentre = 147;

    static constexpr int kFloor = -32768;
    static constexpr int kCeiling = 32767;
    static constexpr int kPowerBase = 9728;
    // Budget of a job without the burst pass, and what a found burst adds
    static constexpr int kJobCycles = 2646;
    static constexpr int kBurstCycles = 12982;

    static SchFetch fetch_request(const CiJob& job);

    // Arithmetic of the record fields, exposed for the hand-worked tests
    static int64_t logarithm(uint64_t value);              // L, 1/256 octave, L(0) = 0
    static bool detected(int64_t signal, int64_t residual);      // 2 S > 3 W, training bits
    static int uncorrected(int64_t signal, int64_t residual);    // SNR, training bits
    // Burst S and W less the drift share: W', 21 S > 5 W' and the C/I of status 0
    static int64_t burst_corrected(int64_t signal, int64_t residual);
    static bool burst_found(int64_t signal, int64_t residual);
    static int burst_ratio(int64_t signal, int64_t residual);
    // |A|^2 / B of the drift term, the part of W that a linear drift of the rebuilt signal explains
    static int64_t drift_share(int64_t drift_i, int64_t drift_q, int64_t drift_energy);

    static int power_level(int64_t power, int gain_min);

    // One job on its fetched ring words (36 bits each, in order)
    CiResult run(const CiJob& job, const std::vector<uint64_t>& words, CiTrace* trace = nullptr);

    // Result of a job whose fetch failed (status 2 or 3)
    static CiResult failed(const CiJob& job, int status);

    // rst_eng: the job in progress is dropped, counters and last record kept
    void reset();

    std::array<uint32_t, 5> counters{};
    std::array<uint32_t, CiResult::kLength> last{};
    void account(const CiResult& result);
    uint32_t read_register(int address) const;
    void write_register(int address, uint32_t data);

    // Type-4 report words 5 onward from a result and the scheduler's context fields
    static std::vector<uint32_t> report_fields(const CiResult& result, int bsic, uint32_t frame_number);
};

}  // namespace akebia
