// BCCH equalizer and decoder, bit-exact model of rtl/engine/bcch_engine.v
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "sch_engine.h"

namespace akebia {

struct BcchJob {
    int context = 0;           // 6 bits
    int channel = 0;           // 8 bits
    uint64_t start = 0;        // 48-bit sample index of the burst's first tail bit
    int frequency = 0;         // Hz, 16-bit signed
    int slot = 0;              // block slot, 0 to 15
    int burst = 0;             // position in the block, 0 to 3
    int epoch = 0;             // 8 bits
    int tsc = 0;               // training sequence code, the cell's BCC
};

// Outcome of one burst position of a block
enum BcchOutcome {
    kBcchEqualized = 0,
    kBcchStale = 2,
    kBcchTimeout = 3,
    kBcchNotFound = 4,
    kBcchMissing = 5,
};

// Block result fields; record() packs them as the RTL sends them
struct BcchResult {
    int status = 0;            // 0 fire code holds, 1 failed
    int context = 0;
    int channel = 0;
    int epoch = 0;
    int slot = 0;
    std::array<int, 4> outcome{};
    int first_burst = 0;       // position of the job that opened the slot
    uint64_t first_start = 0;  // its jb_start
    int corrected = 0;         // coded bits that disagree with the re-encoded decode
    int equalized = 0;
    int power = 0;             // mean, 1/256 dB below full scale
    int snr = 0;               // mean, 1/256 dB
    std::array<uint8_t, 23> octets{};

    static constexpr int kLength = 12;
    std::array<uint32_t, kLength> record() const;
    static BcchResult unpack(const std::array<uint32_t, kLength>& words);
};

// Soft bits of one slot, e(0..115) of positions 0 to 3, -31 to +31, 0 erased
using BcchSoftBits = std::array<std::array<int8_t, 116>, 4>;

class BcchEngine {
public:
    static constexpr int kKind = 2;
    static constexpr int kReportType = 3;
    static constexpr int kReportLength = 15;
    static constexpr int kSlots = 16;
    static constexpr int kBursts = 4;
    static constexpr int kQueueDepth = kSlots * kBursts;

    // Front end of a sync-burst tracking job
    static constexpr int kLags = 17;
    static constexpr int kNominalLag = 8;
    static constexpr int kWindowSamples = 303;
    static constexpr int kTrainingFirst = 66;     // middle 16 bits of the 26
    static constexpr int kTrainingBits = 16;
    static constexpr int kPowerBase = 9728;

    // Soft bits and their store
    static constexpr int kPayloadBits = 116;
    static constexpr int kSoftLimit = 31;
    static constexpr int kSoftWeightBits = 6;     // shift is floor(log2 W) less this
    static constexpr int kSoftShiftMax = 15;
    static constexpr int kSoftShiftFixed = 8;     // the rounding of an unweighted engine
    static constexpr int kSoftPerWord = 6;
    static constexpr int kWordsPerBurst = 20;
    static constexpr int kWordsPerSlot = kBursts * kWordsPerBurst;
    static constexpr int kStoreWords = 1536;      // three DP16KD at 512 x 36

    static constexpr int kCodedBits = 456;
    static constexpr int kDecoderSteps = 228;
    static constexpr int kEqualizerSteps = 122;

    // Slot timeout
    static constexpr int kTickCycles = 65536;
    static constexpr int kTimeoutTicks = 59;

    // Budget figures, clk_eng cycles
    static constexpr int kBurstCycles = 13040;
    static constexpr int kDecodeCycles = 9844;

    // Register file
    static constexpr int kCounters = 9;
    static constexpr int kClearAddress = 32;

    static SchFetch fetch_request(const BcchJob& job);

    // Position of coded bit c(k) among the soft bits (TS 45.003 clauses 4.1.4 and 4.1.5)
    static void coded_position(int k, int& burst, int& index);
    static int store_address(int slot, int burst, int index) { return slot * kWordsPerSlot + burst * kWordsPerBurst + index / kSoftPerWord; }

    // Takes the next job from the queue with its fetched words, in the order the RTL takes them.
    // Returns the block's result when the job completes it, and nothing otherwise.
    std::vector<BcchResult> run(const BcchJob& job, const std::vector<uint64_t>& words);

    // Same, for a job whose fetch failed (status 2 stale, 3 timeout)
    std::vector<BcchResult> run_failed(const BcchJob& job, int status);

    // Advances the slot ages by whole ticks and closes the slots that reach the timeout,
    // lowest slot first, as the RTL does between jobs
    std::vector<BcchResult> tick(int ticks = 1);

    bool slot_open(int slot) const;
    const BcchSoftBits& soft_bits(int slot) const;

    // rst_eng: queue and slots emptied, counters and last record kept
    void reset();

    uint32_t read_register(int address) const;
    void write_register(int address, uint32_t data);

    // Type-3 report words 5 onward from a result and the scheduler's context fields
    static std::vector<uint32_t> report_fields(const BcchResult& result, int bsic, uint32_t frame_number);
    static int si_type(int tc);

    // Block decode of a slot's soft bits, with mask bit b set for an equalized position b.
    // Fills status, corrected and the octets.
    static void decode(const BcchSoftBits& soft, int mask, BcchResult& result);

    // Right shift of a burst's soft sums for its training residual W, so that a faded burst
    // weighs less in the decoder
    static int soft_shift(int64_t residual);

    // Offset of soft_shift for block statistics only, kSoftWeightBits in the RTL.
    // A negative offset gives the fixed shift of an unweighted engine.
    static int soft_weight_bits;

    // Study of soft combining, not in the RTL: with n entries, a failed block is kept and its
    // soft bits are added to those of the cell's block eight multiframes later if that fails too.
    // 0 turns it off.
    static int combine_entries;
    static constexpr int64_t kRepeatSamples = 96413538;   // 408 frames
    static constexpr int64_t kRepeatTolerance = 8192;
    static uint64_t combined_blocks;               // blocks that passed only when combined, all engines

    // Fire code of TS 45.003 clause 4.1.2 on u(0..223)
    static bool fire_holds(const uint8_t* u224);

    // Counters at register addresses 0 to 8 and the last record, as the RTL keeps them
    std::array<uint32_t, kCounters> counters{};
    std::array<uint32_t, BcchResult::kLength> last{};
    uint32_t open_slots() const;

private:
    struct Slot {
        bool open = false;
        int context = 0;
        int epoch = 0;
        int channel = 0;
        uint64_t start = 0;
        int first_burst = 0;
        int last_burst = 0;
        int age = 0;
        int mask = 0;
        std::array<int, kBursts> outcome{};
        std::array<int, kBursts> power{};
        std::array<int, kBursts> snr{};
    };

    void mark(Slot& slot, int burst, int outcome);
    std::vector<BcchResult> take(const BcchJob& job, int outcome, const std::vector<uint64_t>* words);
    BcchResult close(int slot);
    int equalize(const BcchJob& job, const std::vector<uint64_t>& words, std::array<int8_t, kPayloadBits>& soft,
                 int& power, int& snr) const;

    struct Kept {
        bool valid = false;
        int context = 0;
        int epoch = 0;
        int first_burst = 0;
        uint64_t start = 0;
        int mask = 0;
        uint64_t order = 0;
        BcchSoftBits soft{};
    };
    void combine(const Slot& slot, const BcchSoftBits& soft, BcchResult& result);
    std::vector<Kept> kept_;
    uint64_t kept_order_ = 0;

    std::array<Slot, kSlots> slots_{};
    std::array<BcchSoftBits, kSlots> soft_{};
    int epoch_ = -1;
};

}  // namespace akebia
