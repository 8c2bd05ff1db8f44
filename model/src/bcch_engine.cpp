#include "bcch_engine.h"

#include <algorithm>

#include "gsm_bursts.h"
#include "gsm_coding.h"

namespace akebia {

using namespace sch_shared;

namespace {

constexpr int64_t kOctaveDb = 771;
constexpr int kTrainingStart = gsm::kNormalTrainingStart;
constexpr int kTrainingEnd = kTrainingStart + gsm::kNormalTrainingBits - 1;
constexpr int kCorrelationLags = BcchEngine::kLags + 8;

// (D^23 + 1)(D^17 + D^3 + 1)
constexpr uint64_t kFirePolynomial = (uint64_t(1) << 40) | (uint64_t(1) << 26) | (uint64_t(1) << 23) |
                                     (uint64_t(1) << 17) | (uint64_t(1) << 3) | 1;
constexpr uint64_t kFireOnes = (uint64_t(1) << 40) - 1;

// Means over n equalized bursts, M_n / 4096 = 1 / n
constexpr int64_t kMeanScale[5] = {0, 4096, 2048, 1365, 1024};

int counter_of(int outcome)
{
    return outcome == kBcchEqualized ? 2 : 1 + outcome;
}

}  // namespace

std::array<uint32_t, BcchResult::kLength> BcchResult::record() const
{
    std::array<uint32_t, kLength> word{};
    word[0] = (uint32_t(BcchEngine::kKind) << 24) | (uint32_t(status & 0xff) << 16) |
              (uint32_t(context & 0xff) << 8) | kLength;
    word[1] = (uint32_t(epoch & 0xff) << 24) | (uint32_t(channel & 0xff) << 16) | (uint32_t(slot & 15) << 12);
    for (int b = 0; b < 4; ++b)
        word[1] |= uint32_t(outcome[b] & 7) << (3 * b);
    word[2] = (uint32_t(first_burst & 3) << 16) | uint32_t((first_start >> 32) & 0xffff);
    word[3] = uint32_t(first_start);
    word[4] = (uint32_t(corrected & 0x1ff) << 16) | uint32_t(equalized & 7);
    word[5] = (uint32_t(power & 0xffff) << 16) | uint32_t(snr & 0xffff);
    for (int m = 0; m < 23; ++m)
        word[6 + m / 4] |= uint32_t(octets[m]) << (24 - 8 * (m % 4));
    return word;
}

BcchResult BcchResult::unpack(const std::array<uint32_t, kLength>& word)
{
    BcchResult result;
    result.status = int((word[0] >> 16) & 0xff);
    result.context = int((word[0] >> 8) & 0xff);
    result.epoch = int(word[1] >> 24);
    result.channel = int((word[1] >> 16) & 0xff);
    result.slot = int((word[1] >> 12) & 15);
    for (int b = 0; b < 4; ++b)
        result.outcome[b] = int((word[1] >> (3 * b)) & 7);
    result.first_burst = int((word[2] >> 16) & 3);
    result.first_start = (uint64_t(word[2] & 0xffff) << 32) | word[3];
    result.corrected = int((word[4] >> 16) & 0x1ff);
    result.equalized = int(word[4] & 7);
    result.power = int(word[5] >> 16);
    result.snr = int(int16_t(word[5] & 0xffff));
    for (int m = 0; m < 23; ++m)
        result.octets[m] = uint8_t(word[6 + m / 4] >> (24 - 8 * (m % 4)));
    return result;
}

SchFetch BcchEngine::fetch_request(const BcchJob& job)
{
    SchJob tracking;
    tracking.kind = 1;
    tracking.start = job.start;
    return SchEngine::fetch_request(tracking);
}

void BcchEngine::coded_position(int k, int& burst, int& index)
{
    burst = k % 4;
    int j = 2 * ((49 * k) % 57) + ((k % 8) / 4);
    index = j < 57 ? j : j + 2;
}

int BcchEngine::equalize(const BcchJob& job, const std::vector<uint64_t>& words,
                         std::array<int8_t, kPayloadBits>& soft, int& power, int& snr) const
{
    const SchFetch fetch = fetch_request(job);
    const auto& train = gsm::training_sequence(job.tsc & 7);

    // Half-bit grid of a tracking job, one pass at the job's frequency
    int gain_min = gain_minimum(words, fetch.count);
    int64_t position0 = int64_t(job.start) * 4096 + SchEngine::grid_offset(1) - int64_t(fetch.time) * (int64_t(1) << 20);
    position0 = sign_extend(uint64_t(position0), 30);
    std::vector<Complex> sample(512);
    grid(words, gain_min, position0, kWindowSamples, int(saturate(job.frequency, 16)), sample);

    // Middle 16 training bits against every lag
    for (int l = 0; l < kCorrelationLags; ++l) {
        Complex c;
        for (int i = 0; i < kTrainingBits; ++i) {
            const Complex& r = sample[2 * kTrainingFirst - 8 + l + 2 * i];
            bool one = train[kTrainingFirst - kTrainingStart + i];
            c.i += one ? -r.i : r.i;
            c.q += one ? -r.q : r.q;
        }
        sample[384 + l].i = (c.i + 8) >> 4;
        sample[384 + l].q = (c.q + 8) >> 4;
    }

    // Window, scale, 9-bit taps and observations
    int lag = 0;
    int64_t before = 0, after = 0;
    int64_t energy = scan(sample, kLags, 5, lag, before, after);
    int scale = scale_of(energy);
    Complex tap[5];
    for (int k = 0; k < 5; ++k) {
        tap[k].i = saturate(round_shift(sample[384 + lag + 2 * k].i, scale), 9);
        tap[k].q = saturate(round_shift(sample[384 + lag + 2 * k].q, scale), 9);
    }
    Complex observed[148];
    for (int m = 4; m < 148; ++m) {
        const Complex& r = sample[2 * m - 8 + lag];
        observed[m].i = saturate(round_shift(r.i, scale), 9);
        observed[m].q = saturate(round_shift(r.q, scale), 9);
    }

    uint8_t bit[148] = {};
    for (int i = 0; i < gsm::kNormalTrainingBits; ++i)
        bit[kTrainingStart + i] = train[i];

    // Signal and residual where all five taps see training bits
    int64_t signal = 0, noise = 0;
    for (int n = kTrainingStart + 4; n <= kTrainingEnd; ++n) {
        int bits = 0;
        for (int j = 0; j < 5; ++j)
            bits |= bit[n - j] << j;
        Complex y = replica(tap, bits, 0);
        const Complex& r = observed[n];
        signal += y.i * y.i + y.q * y.q;
        noise += (r.i - y.i) * (r.i - y.i) + (r.q - y.q) * (r.q - y.q);
    }
    if (noise == 0)
        snr = 32767;
    else
        snr = int(saturate(((log8(uint64_t(signal)) - log8(uint64_t(noise))) * kOctaveDb) >> 8, 16));

    // Main tap of the middle training bits
    int64_t training_power = 0;
    for (int i = 0; i < kTrainingBits; ++i) {
        const Complex& r = sample[2 * kTrainingFirst - 4 + lag + 2 * i];
        training_power += r.i * r.i + r.q * r.q;
    }
    int64_t below = kPowerBase - log8(uint64_t(training_power)) - 512 * (SchEngine::kGainZero - gain_min - 6);
    power = int(std::clamp<int64_t>((below * kOctaveDb) >> 8, 0, 65535));

    if (!(2 * signal > noise))
        return kBcchNotFound;

    // Backward half from the training, then the forward half
    Trellis trellis;
    Complex reversed[5];
    for (int k = 0; k < 5; ++k)
        reversed[k] = tap[4 - k];
    trellis.start(bit[61] | (bit[62] << 1) | (bit[63] << 2) | (bit[64] << 3));
    for (int m = kTrainingStart - 1; m >= 0; --m) {
        int branch[32];
        for (int b = 0; b < 32; ++b)
            branch[b] = branch_metric(observed[m + 4], reversed, b);
        trellis.step(branch);
    }
    std::vector<int> traced = trellis.trace(trellis.tail_state());
    for (int t = 0; t < kTrainingStart; ++t)
        bit[kTrainingStart - 1 - t] = uint8_t(traced[t]);

    trellis.start(bit[86] | (bit[85] << 1) | (bit[84] << 2) | (bit[83] << 3));
    for (int m = kTrainingEnd + 1; m < 148; ++m) {
        int branch[32];
        for (int b = 0; b < 32; ++b)
            branch[b] = branch_metric(observed[m], tap, b);
        trellis.step(branch);
    }
    traced = trellis.trace(trellis.tail_state());
    for (int t = 0; t < 148 - (kTrainingEnd + 1); ++t)
        bit[kTrainingEnd + 1 + t] = uint8_t(traced[t]);

    // Soft bits of the payload, other symbols cancelled and weighted by the burst's residual
    const int shift = soft_shift(noise);
    for (int i = 0; i < kPayloadBits; ++i) {
        int n = i < 58 ? i + 3 : i + 29;
        int64_t acc = 0;
        for (int k = 0; k < 5; ++k) {
            int m = n + k;
            if (m < 4 || m > 147)
                continue;
            int bits = 0;
            for (int j = 0; j < 5; ++j)
                bits |= bit[m - j] << j;
            Complex y = replica(tap, bits, 1 << k);
            int64_t q_i = observed[m].i - y.i, q_q = observed[m].q - y.q;
            acc += tap[k].i * q_i + tap[k].q * q_q;
        }
        soft[i] = int8_t(std::clamp<int64_t>(round_shift(acc, shift), -kSoftLimit, kSoftLimit));
    }
    return kBcchEqualized;
}

int BcchEngine::soft_weight_bits = BcchEngine::kSoftWeightBits;
int BcchEngine::combine_entries = 0;
uint64_t BcchEngine::combined_blocks = 0;

int BcchEngine::soft_shift(int64_t residual)
{
    if (soft_weight_bits < 0)
        return kSoftShiftFixed;
    int bits = residual > 0 ? int(log8(uint64_t(residual)) >> 8) : -1;
    return std::clamp(bits - soft_weight_bits, 0, kSoftShiftMax);
}

bool BcchEngine::fire_holds(const uint8_t* u)
{
    uint64_t remainder = 0;
    for (int t = 0; t < 224; ++t) {
        remainder = (remainder << 1) | (u[t] & 1);
        if (remainder >> 40)
            remainder ^= kFirePolynomial;
    }
    return remainder == kFireOnes;
}

void BcchEngine::decode(const BcchSoftBits& soft, int mask, BcchResult& result)
{
    // Deinterleave, erased positions read as zero
    int coded[kCodedBits];
    for (int k = 0; k < kCodedBits; ++k) {
        int burst, index;
        coded_position(k, burst, index);
        coded[k] = ((mask >> burst) & 1) ? soft[burst][index] : 0;
    }

    // Convolutional decoder, from and to state 0
    Trellis trellis;
    trellis.start(0);
    for (int t = 0; t < kDecoderSteps; ++t) {
        int branch[32];
        for (int b = 0; b < 32; ++b) {
            int u = b & 1, u1 = (b >> 1) & 1, u3 = (b >> 3) & 1, u4 = (b >> 4) & 1;
            int c0 = u ^ u3 ^ u4, c1 = u ^ u1 ^ u3 ^ u4;
            branch[b] = (c0 ? 31 + coded[2 * t] : 31 - coded[2 * t]) +
                        (c1 ? 31 + coded[2 * t + 1] : 31 - coded[2 * t + 1]);
        }
        trellis.step(branch);
    }
    std::vector<int> traced = trellis.trace(0);
    uint8_t u[kDecoderSteps];
    for (int t = 0; t < kDecoderSteps; ++t)
        u[t] = uint8_t(traced[t]);

    // Coded bits that disagree with the decoded path
    uint8_t encoded[kCodedBits];
    gsm::conv_encode(u, kDecoderSteps, encoded);
    int corrected = 0;
    for (int k = 0; k < kCodedBits; ++k)
        if (coded[k] != 0 && (coded[k] < 0) != (encoded[k] == 1))
            ++corrected;

    result.status = fire_holds(u) ? 0 : 1;
    result.corrected = corrected;
    for (int m = 0; m < 23; ++m) {
        int octet = 0;
        for (int n = 0; n < 8; ++n)
            octet |= u[8 * m + n] << n;
        result.octets[m] = uint8_t(octet);
    }
}

void BcchEngine::mark(Slot& slot, int burst, int outcome)
{
    slot.outcome[burst] = outcome;
    ++counters[counter_of(outcome)];
}

std::vector<BcchResult> BcchEngine::run(const BcchJob& job, const std::vector<uint64_t>& words)
{
    return take(job, kBcchEqualized, &words);
}

std::vector<BcchResult> BcchEngine::run_failed(const BcchJob& job, int status)
{
    return take(job, status, nullptr);
}

std::vector<BcchResult> BcchEngine::take(const BcchJob& job, int outcome, const std::vector<uint64_t>* words)
{
    const int epoch = job.epoch & 0xff;
    const int index = job.slot & 15;
    const int burst = job.burst & 3;

    // New epoch drops every open slot
    if (epoch_ >= 0 && epoch != epoch_) {
        for (auto& slot : slots_) {
            if (slot.open) {
                slot.open = false;
                ++counters[7];
            }
        }
    }
    epoch_ = epoch;

    // Foreign or repeated position supersedes the block
    Slot& slot = slots_[index];
    if (slot.open && (slot.context != (job.context & 63) || slot.last_burst >= burst)) {
        slot.open = false;
        ++counters[7];
    }

    // Open, or fill the gap since the last position
    int from;
    if (!slot.open) {
        slot = Slot{};
        slot.open = true;
        slot.context = job.context & 63;
        slot.epoch = epoch;
        slot.channel = job.channel & 0xff;
        slot.start = job.start & ((uint64_t(1) << 48) - 1);
        slot.first_burst = burst;
        for (auto& position : soft_[index])
            position.fill(0);
        from = 0;
    } else {
        from = slot.last_burst + 1;
    }
    for (int b = from; b < burst; ++b)
        mark(slot, b, kBcchMissing);
    slot.last_burst = burst;

    // Fetch outcome, then the equalizer
    if (words) {
        std::array<int8_t, kPayloadBits> soft{};
        int power = 0, snr = 0;
        outcome = equalize(job, *words, soft, power, snr);
        if (outcome == kBcchEqualized) {
            std::copy(soft.begin(), soft.end(), soft_[index][burst].begin());
            slot.mask |= 1 << burst;
            slot.power[burst] = power;
            slot.snr[burst] = snr;
        }
    }
    mark(slot, burst, outcome);

    std::vector<BcchResult> results;
    if (burst == 3)
        results.push_back(close(index));
    return results;
}

BcchResult BcchEngine::close(int index)
{
    Slot& slot = slots_[index];
    BcchResult result;
    result.context = slot.context;
    result.channel = slot.channel;
    result.epoch = slot.epoch;
    result.slot = index;
    result.outcome = slot.outcome;
    result.first_burst = slot.first_burst;
    result.first_start = slot.start;

    // Means over the equalized bursts
    int64_t power = 0, snr = 0;
    for (int b = 0; b < kBursts; ++b) {
        if ((slot.mask >> b) & 1) {
            ++result.equalized;
            power += slot.power[b];
            snr += slot.snr[b];
        }
    }
    result.power = int((power * kMeanScale[result.equalized]) >> 12);
    result.snr = int((snr * kMeanScale[result.equalized]) >> 12);

    decode(soft_[index], slot.mask, result);
    if (combine_entries > 0)
        combine(slot, soft_[index], result);
    slot.open = false;
    ++counters[result.status == 0 ? 0 : 1];
    last = result.record();
    return result;
}

void BcchEngine::combine(const Slot& slot, const BcchSoftBits& soft, BcchResult& result)
{
    if (result.status == 0 || slot.mask == 0)
        return;
    if (int(kept_.size()) != combine_entries)
        kept_.assign(size_t(combine_entries), Kept{});

    // The cell's block eight multiframes back, opened at the same position
    Kept* match = nullptr;
    for (Kept& kept : kept_) {
        const int64_t distance = int64_t(slot.start) - int64_t(kept.start) - kRepeatSamples;
        if (kept.valid && kept.context == slot.context && kept.epoch == slot.epoch &&
            kept.first_burst == slot.first_burst && distance >= -kRepeatTolerance && distance <= kRepeatTolerance)
            match = &kept;
    }
    if (match) {
        BcchSoftBits sum{};
        for (int b = 0; b < kBursts; ++b)
            for (int i = 0; i < kPayloadBits; ++i) {
                int value = ((match->mask >> b) & 1 ? match->soft[b][i] : 0) + ((slot.mask >> b) & 1 ? soft[b][i] : 0);
                sum[b][i] = int8_t(std::clamp(value, -kSoftLimit, kSoftLimit));
            }
        BcchResult combined = result;
        decode(sum, match->mask | slot.mask, combined);
        if (combined.status == 0) {
            result.status = 0;
            result.corrected = combined.corrected;
            result.octets = combined.octets;
            match->valid = false;
            ++combined_blocks;
            return;
        }
    }

    // Keep this block in place of the match, a free entry or the oldest
    Kept* place = match;
    for (Kept& kept : kept_)
        if (!place && !kept.valid)
            place = &kept;
    if (!place) {
        place = &kept_[0];
        for (Kept& kept : kept_)
            if (kept.order < place->order)
                place = &kept;
    }
    place->valid = true;
    place->context = slot.context;
    place->epoch = slot.epoch;
    place->first_burst = slot.first_burst;
    place->start = slot.start;
    place->mask = slot.mask;
    place->order = ++kept_order_;
    place->soft = soft;
}

std::vector<BcchResult> BcchEngine::tick(int ticks)
{
    std::vector<BcchResult> results;
    for (int t = 0; t < ticks; ++t) {
        for (auto& slot : slots_)
            if (slot.open)
                slot.age = std::min(slot.age + 1, kTimeoutTicks);
        for (int index = 0; index < kSlots; ++index) {
            Slot& slot = slots_[index];
            if (!slot.open || slot.age < kTimeoutTicks)
                continue;
            for (int b = slot.last_burst + 1; b < kBursts; ++b)
                mark(slot, b, kBcchMissing);
            ++counters[8];
            results.push_back(close(index));
        }
    }
    return results;
}

bool BcchEngine::slot_open(int slot) const
{
    return slots_[slot & 15].open;
}

const BcchSoftBits& BcchEngine::soft_bits(int slot) const
{
    return soft_[slot & 15];
}

uint32_t BcchEngine::open_slots() const
{
    uint32_t mask = 0;
    for (int s = 0; s < kSlots; ++s)
        if (slots_[s].open)
            mask |= 1u << s;
    return mask;
}

void BcchEngine::reset()
{
    for (auto& slot : slots_)
        slot.open = false;
    for (auto& kept : kept_)
        kept.valid = false;
    epoch_ = -1;
}

uint32_t BcchEngine::read_register(int address) const
{
    if (address >= 0 && address < kCounters)
        return counters[address];
    if (address == 9)
        return open_slots() << 16;
    if (address >= 16 && address < 16 + BcchResult::kLength)
        return last[address - 16];
    return 0;
}

void BcchEngine::write_register(int address, uint32_t data)
{
    if (address == kClearAddress && (data & 1))
        counters.fill(0);
}

std::vector<uint32_t> BcchEngine::report_fields(const BcchResult& result, int bsic, uint32_t frame_number)
{
    const auto word = result.record();
    int tc = int((frame_number / 51) % 8);
    std::vector<uint32_t> fields;
    fields.push_back((uint32_t(result.context & 63) << 24) | (uint32_t(result.channel & 0xff) << 16) |
                     (uint32_t(bsic & 63) << 8) | (uint32_t(tc) << 4) | uint32_t(si_type(tc)));
    fields.push_back(frame_number & 0x3fffff);
    fields.push_back(((word[1] & 0xfff) << 16) | uint32_t(result.corrected & 0x1ff));
    fields.push_back(word[5]);
    for (int w = 6; w < BcchResult::kLength; ++w)
        fields.push_back(word[w]);
    return fields;
}

int BcchEngine::si_type(int tc)
{
    static const int kType[8] = {1, 2, 3, 4, 0, 0, 3, 4};
    return kType[tc & 7];
}

}  // namespace akebia
