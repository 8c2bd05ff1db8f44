// Identification statistics of the system model over scenarios of 40 cells
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "channelizer.h"
#include "gmsk.h"
#include "gsm_timing.h"
#include "bcch_engine.h"
#include "prng.h"
#include "scenario.h"
#include "sched_records.h"
#include "system_model.h"

using namespace akebia;

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kRequiredDb = 9.0;
constexpr double kTimingToleranceBits = 3.0;   // what a tracking job can still follow
constexpr double kToneUsableBits = 15.0;       // tone timing error that acquisition covers
constexpr double kIdentifyLimitMs = 1000.0;
constexpr double kSiLimitMs = 5000.0;

// 12-bit rounding of the ADC, 1/6 LSB^2 over 51.2 MHz, seen in 200 kHz
double quantization_floor()
{
    return (1.0 / 6.0) / (kAdcFullScale * kAdcFullScale) * (kChannelSpacingHz / kAdcRateHz);
}

// Share of a GMSK carrier's power inside a 200 kHz channel whose centre is offset by
// 0, 200 and 400 kHz, from a Welch estimate over random data at 4 samples per bit.
struct Leakage {
    double share[3] = {1.0, 0.0, 0.0};
    double prototype = 0.0;    // of a carrier 200 kHz away, through the channelizer's prototype
};

Leakage gmsk_leakage()
{
    const int per_bit = 4;
    const int bits = 16384;
    const double rate = 1625000.0 / 6.0 * per_bit;
    Random random(12345, 7);
    std::vector<int8_t> alpha(static_cast<std::size_t>(bits));
    std::vector<uint8_t> data(static_cast<std::size_t>(bits));
    for (auto& bit : data)
        bit = uint8_t(random.bit());
    gsm::differential_encode(data.data(), data.size(), alpha.data());

    // Phase by increments, each bit's pulse spread over the samples it reaches
    const int samples = bits * per_bit;
    const int reach = 6;
    std::vector<double> step(static_cast<std::size_t>(samples + 1), 0.0);
    for (int i = 0; i < bits; ++i) {
        for (int k = (i - reach) * per_bit; k < (i + 1 + reach) * per_bit; ++k) {
            if (k < 0 || k >= samples)
                continue;
            const double t0 = double(k) / per_bit - i, t1 = double(k + 1) / per_bit - i;
            step[std::size_t(k)] += alpha[std::size_t(i)] * (gsm::gmsk_phase_response(t1) - gsm::gmsk_phase_response(t0));
        }
    }
    double accumulated = 0.0;
    std::vector<std::complex<double>> signal(static_cast<std::size_t>(samples));
    for (int k = 0; k < samples; ++k) {
        signal[std::size_t(k)] = std::polar(1.0, accumulated);
        accumulated += 0.5 * kPi * step[std::size_t(k)];
    }

    const int size = 1024;
    std::vector<double> spectrum(static_cast<std::size_t>(size), 0.0);
    std::vector<double> window(static_cast<std::size_t>(size));
    for (int n = 0; n < size; ++n)
        window[std::size_t(n)] = 0.5 - 0.5 * std::cos(2.0 * kPi * n / size);
    std::vector<std::complex<double>> twiddle(static_cast<std::size_t>(size));
    for (int n = 0; n < size; ++n)
        twiddle[std::size_t(n)] = std::polar(1.0, -2.0 * kPi * n / size);
    for (int start = 8 * per_bit * 16; start + size <= samples - 8 * per_bit * 16; start += size / 2) {
        for (int bin = 0; bin < size; ++bin) {
            std::complex<double> sum = 0.0;
            for (int n = 0; n < size; ++n)
                sum += signal[std::size_t(start + n)] * window[std::size_t(n)] * twiddle[std::size_t((bin * n) % size)];
            spectrum[std::size_t(bin)] += std::norm(sum);
        }
    }

    double total = 0.0;
    for (double value : spectrum)
        total += value;
    Leakage leakage;
    for (int offset = 0; offset < 3; ++offset) {
        double inside = 0.0;
        for (int bin = 0; bin < size; ++bin) {
            double f = (bin < size / 2 ? bin : bin - size) * rate / size;
            if (std::fabs(f - offset * 200e3) < 100e3)
                inside += spectrum[std::size_t(bin)];
        }
        leakage.share[offset] = inside / total;
    }
    // Prototype power response at each bin, seen from a channel 200 kHz below the carrier
    double gain = 0.0;
    for (int n = 0; n < 2048; ++n)
        gain += Channelizer::coefficient(n);
    double through = 0.0;
    for (int bin = 0; bin < size; ++bin) {
        const double f = (bin < size / 2 ? bin : bin - size) * rate / size + 200e3;
        std::complex<double> response = 0.0;
        for (int n = 0; n < 2048; ++n)
            response += double(Channelizer::coefficient(n)) * std::polar(1.0, -2.0 * kPi * f * (n - 1023.5) / kAdcRateHz);
        through += spectrum[std::size_t(bin)] * std::norm(response) / (gain * gain);
    }
    leakage.prototype = through / total;
    return leakage;
}

const Leakage& leakage()
{
    static const Leakage table = gmsk_leakage();
    return table;
}

int channel_distance(int a, int b)
{
    int d = std::abs(a - b) % 256;
    return std::min(d, 256 - d);
}

// Carrier over noise and interference in the cell's own 200 kHz channel, in dB
double cnir_db(const Scenario& scenario, std::size_t index)
{
    const CellConfig& cell = scenario.cells[index];
    double noise = quantization_floor();
    if (scenario.has_noise)
        noise += std::pow(10.0, scenario.noise_dbfs / 10.0);
    double interference = 0.0;
    for (std::size_t j = 0; j < scenario.cells.size(); ++j) {
        if (j == index)
            continue;
        const int d = channel_distance(cell.channel, scenario.cells[j].channel);
        if (d <= 2)
            interference += std::pow(10.0, scenario.cells[j].power_dbfs / 10.0) * leakage().share[d];
    }
    for (const InterfererConfig& other : scenario.interferers) {
        const double offset = channel_offset_hz(other.channel) + other.freq_hz - channel_offset_hz(cell.channel);
        if (std::fabs(offset) < 100e3 || other.kind == InterfererKind::Gmsk) {
            const int d = channel_distance(cell.channel, other.channel);
            const double share = other.kind == InterfererKind::Cw ? 1.0 : d <= 2 ? leakage().share[d] : 0.0;
            interference += std::pow(10.0, other.power_dbfs / 10.0) * share;
        }
    }
    return cell.power_dbfs - 10.0 * std::log10(noise + interference);
}

// Scenario maker
struct MakeSettings {
    std::string kind = "static";
    uint64_t seed = 1;
    int cells = 40;
    int co_channel_pairs = 3;
    int adjacent_pairs = 7;
    double noise_dbfs = -85.0;
    double duration_ms = 1000.0;
    double near_share = 0.3;       // cells placed just above the limit
    double near_low = 9.0, near_high = 12.0;
    double far_high = 45.0;
    double co_channel_low = 10.0, co_channel_high = 16.0;
    double adjacent_difference = 7.0;
    double frequency_hz = 300.0;
    double adc_ppm = 0.0;
    std::vector<double> si_changes_ms;
};

std::string make_scenario(const MakeSettings& settings)
{
    Random random(settings.seed, 99);
    auto uniform = [&](double low, double high) { return low + (high - low) * random.uniform(); };

    // Channels: co-channel pairs, adjacent pairs, then isolated channels
    std::vector<int> used(256, 0);
    auto free_run = [&](int width) {
        for (;;) {
            int start = int(random.next() % 256);
            bool clear = true;
            for (int k = -1; k <= width; ++k)
                clear = clear && !used[std::size_t((start + k + 256) % 256)];
            if (!clear)
                continue;
            for (int k = 0; k < width; ++k)
                used[std::size_t((start + k) % 256)] = 1;
            return start;
        }
    };
    Scenario scenario;
    scenario.seed = settings.seed;
    scenario.has_noise = true;
    scenario.noise_dbfs = settings.noise_dbfs;
    scenario.duration_ms = settings.duration_ms;
    const double noise = std::pow(10.0, settings.noise_dbfs / 10.0) + quantization_floor();
    const double floor_db = 10.0 * std::log10(noise);
    const double share_db = 10.0 * std::log10(leakage().share[1]);

    auto add_cell = [&](int channel, double power, int avoid_bsic) {
        CellConfig cell;
        cell.channel = channel;
        do
            cell.bsic = int(random.next() % 64);
        while (cell.bsic == avoid_bsic);
        cell.fn = uint32_t(random.next() % 2715648);
        cell.timing = std::floor(uniform(0.0, kSamplesPerFrame) * 4.0) / 4.0;
        cell.freq_hz = std::round(uniform(-settings.frequency_hz, settings.frequency_hz));
        cell.fading = settings.kind == "faded" ? Fading::TypicalUrban : Fading::Static;
        cell.speed_kmh = settings.kind == "faded" ? 50.0 : 0.0;
        cell.power_dbfs = std::round(power * 100.0) / 100.0;
        scenario.cells.push_back(cell);
    };
    auto target = [&]() {
        return random.uniform() < settings.near_share ? uniform(settings.near_low, settings.near_high)
                                                      : uniform(settings.near_high, settings.far_high);
    };

    // A weaker co-channel cell is never required. Its stronger partner stays above the limit.
    for (int p = 0; p < settings.co_channel_pairs; ++p) {
        const int channel = free_run(1);
        const double strong = floor_db + uniform(20.0, settings.far_high);
        add_cell(channel, strong, -1);
        add_cell(channel, strong - uniform(settings.co_channel_low, settings.co_channel_high),
                 scenario.cells.back().bsic);
    }

    // In an adjacent pair the weaker cell meets its target against noise and the stronger
    // neighbour's leakage, which caps the difference near 17 dB less the target.
    for (int p = 0; p < settings.adjacent_pairs; ++p) {
        const int channel = free_run(2);
        const double difference = uniform(0.0, settings.adjacent_difference);
        const double wanted = std::min(target(), -share_db - difference - 0.5);
        const double room = std::pow(10.0, -wanted / 10.0) - std::pow(10.0, (share_db + difference) / 10.0);
        const double weak = floor_db - 10.0 * std::log10(room);
        const bool low_first = random.bit();
        add_cell(channel, low_first ? weak : weak + difference, -1);
        add_cell((channel + 1) % 256, low_first ? weak + difference : weak, -1);
    }

    while (int(scenario.cells.size()) < settings.cells)
        add_cell(free_run(1), floor_db + target(), -1);

    std::ostringstream out;
    char line[400];
    out << "# Identification and system information statistics, " << settings.kind
        << " cells, made by akebia_stats make --kind " << settings.kind << " --seed " << settings.seed;
    if (settings.duration_ms != 1000.0)
        out << " --ms " << settings.duration_ms;
    if (settings.adc_ppm != 0.0)
        out << " --adc-ppm " << settings.adc_ppm;
    for (double when : settings.si_changes_ms)
        out << " --si-change-ms " << when;
    out << "\n";
    std::snprintf(line, sizeof line,
                  "# %d co-channel pairs (weaker cell %.0f to %.0f dB down), %d adjacent pairs (up to %.0f dB apart),"
                  " noise %.1f dBFS, frequency within +-%.0f Hz\n",
                  settings.co_channel_pairs, settings.co_channel_low, settings.co_channel_high,
                  settings.adjacent_pairs, settings.adjacent_difference, settings.noise_dbfs, settings.frequency_hz);
    out << line;
    std::snprintf(line, sizeof line,
                  "# C/(N+I) in the own 200 kHz channel, adjacent GMSK share %.2f dB, second adjacent %.2f dB\n",
                  10.0 * std::log10(leakage().share[1]), 10.0 * std::log10(leakage().share[2]));
    out << line;
    std::snprintf(line, sizeof line, "seed %llu\nduration_ms %.0f\nnoise_dbfs %.1f\nsi_content varied\n",
                  (unsigned long long)settings.seed, settings.duration_ms, settings.noise_dbfs);
    out << line;
    if (settings.adc_ppm != 0.0) {
        std::snprintf(line, sizeof line, "adc_ppm %.3f\n", settings.adc_ppm);
        out << line;
    }
    for (double when : settings.si_changes_ms) {
        std::snprintf(line, sizeof line, "si_change_ms %.1f\n", when);
        out << line;
    }
    for (std::size_t c = 0; c < scenario.cells.size(); ++c) {
        const CellConfig& cell = scenario.cells[c];
        std::snprintf(line, sizeof line,
                      "cell channel=%d bsic=%d fn=%u timing=%.2f freq_hz=%.0f power_dbfs=%.2f fading=%s"
                      "   # C/(N+I) %.2f dB\n",
                      cell.channel, cell.bsic, cell.fn, cell.timing, cell.freq_hz, cell.power_dbfs,
                      cell.fading == Fading::Static ? "static" : "tu50", cnir_db(scenario, c));
        out << line;
    }
    return out.str();
}

// Run and score
struct CellScore {
    bool required = false;
    double cnir = 0.0;
    bool identified = false;
    double time_ms = -1.0;
    double timing_error = 0.0;     // ADC samples, first correct record
    int fcch = 0;
    int tones = 0;                 // events within the acquisition range of one of its FCCH
    int acquisitions = 0;
    int acquisition_status[5] = {0, 0, 0, 0, 0};
    double first_tone_ms = -1.0;
    double worst_tone_bits = 0.0;
    double tone_error_sum = 0.0;   // bits, of the tones counted
    int acquisition_records = 0;   // more than one means duplicate contexts
    double neighbour_db = -99.0;   // strongest cell on an adjacent channel, relative to this one
    int neighbour_side = 0;        // +1 above, -1 below
    bool co_channel = false;

    // System information: first correct block of each type, any version, and of the last version
    double si_first_ms[4] = {-1.0, -1.0, -1.0, -1.0};
    double si_last_version_ms[4] = {-1.0, -1.0, -1.0, -1.0};
    int si_blocks = 0;             // type-3 records with the fire code holding
    int si_wrong = 0;              // of those, content other than what was sent
};

// Types that a cell sends on its normal BCCH, bit t-1 for type t, from the TC schedule
int broadcast_types()
{
    int mask = 0;
    for (uint32_t tc = 0; tc < 8; ++tc)
        mask |= 1 << (gsm::bcch_si_type(51 * tc + 2) - 1);
    return mask;
}

struct RunSettings {
    double milliseconds = -1.0;
    int trace = -1;
    ToneSettings tone;
    Image image = Image::Decode;
    int block_engines = 4;
};

bool is_fcch(uint32_t fn) { return (fn % 51) % 10 == 0 && fn % 51 != 50; }
bool is_sch(uint32_t fn) { return (fn % 51) % 10 == 1; }

int run_scenario(const std::string& path, const RunSettings& settings, std::ostream& out)
{
    const double milliseconds = settings.milliseconds;
    const int trace = settings.trace;
    const Scenario scenario = Scenario::load(path);
    SystemOptions options;
    options.power_records = false;
    options.tone = settings.tone;
    options.image = settings.image;
    options.block_engines = settings.block_engines;
    options.keep_blocks = false;
    SystemModel model(scenario, options);
    const uint64_t samples = uint64_t(std::llround(milliseconds * 1e-3 * kAdcRateHz));

    // Context table occupancy, sampled every 0.25 ms
    const uint64_t step = 12800;
    uint64_t done = 0, full_steps = 0, steps = 0;
    double full_ms = -1.0;
    while (done < samples) {
        const uint64_t count = std::min(step, samples - done);
        model.run(count);
        done += count;
        int used = 0;
        for (int c = 0; c < Scheduler::kContexts; ++c)
            used += model.scheduler().context(c).used ? 1 : 0;
        ++steps;
        if (used == Scheduler::kContexts) {
            ++full_steps;
            if (full_ms < 0.0)
                full_ms = double(done) / kAdcRateHz * 1e3;
        }
    }

    const Truth& truth = model.truth();
    const double bit = kSamplesPerBit;
    std::vector<CellScore> score(truth.cells.size());
    for (std::size_t c = 0; c < truth.cells.size(); ++c) {
        const CellTruth& cell = truth.cells[c];
        score[c].cnir = cnir_db(scenario, c);
        score[c].required = score[c].cnir >= kRequiredDb;
        for (std::size_t j = 0; j < truth.cells.size(); ++j) {
            if (j == c)
                continue;
            const int d = channel_distance(cell.channel, truth.cells[j].channel);
            if (d == 0)
                score[c].co_channel = true;
            const double relative = scenario.cells[j].power_dbfs - scenario.cells[c].power_dbfs;
            if (d == 1 && relative > score[c].neighbour_db) {
                score[c].neighbour_db = relative;
                score[c].neighbour_side = (cell.channel + 1) % 256 == truth.cells[j].channel ? 1 : -1;
            }
        }
        for (int64_t k = cell.frame_at(0.0); cell.frame_start(k) < double(samples); ++k)
            if (cell.frame_start(k) >= 0.0 && is_fcch(cell.frame_number(k)))
                ++score[c].fcch;
    }

    // Tone events against the FCCH ends of the cells on their channel
    int false_tones = 0;
    for (const SystemTone& tone : model.tones()) {
        bool matched = false;
        for (std::size_t c = 0; c < truth.cells.size(); ++c) {
            const CellTruth& cell = truth.cells[c];
            if (cell.channel != tone.event.channel)
                continue;
            const double start = double(tone.event.index) - 148.0 * bit;
            const int64_t k = std::llround((start - cell.ts0_sample) / cell.frame_period);
            const double error = start - cell.frame_start(k);
            if (is_fcch(cell.frame_number(k)) && std::fabs(error) <= kToneUsableBits * bit) {
                matched = true;
                ++score[c].tones;
                score[c].tone_error_sum += error / bit;
                score[c].worst_tone_bits = std::max(score[c].worst_tone_bits, std::fabs(error) / bit);
                if (score[c].first_tone_ms < 0.0)
                    score[c].first_tone_ms = double(tone.seen) / kAdcRateHz * 1e3;
            }
        }
        if (!matched)
            ++false_tones;
    }

    // Acquisition jobs by the cell whose SCH they aim at
    for (const SystemJob& job : model.jobs()) {
        if (job.job.kind != 0)
            continue;
        int best = -1;
        double best_error = 0.0;
        for (std::size_t c = 0; c < truth.cells.size(); ++c) {
            const CellTruth& cell = truth.cells[c];
            if (cell.channel != job.job.channel)
                continue;
            const int64_t k = std::llround((double(job.job.start) - cell.ts0_sample) / cell.frame_period);
            const double error = double(job.job.start) - cell.frame_start(k);
            if (is_sch(cell.frame_number(k)) && std::fabs(error) <= 16.0 * bit &&
                (best < 0 || std::fabs(error) < best_error)) {
                best = int(c);
                best_error = std::fabs(error);
            }
        }
        if (best >= 0) {
            ++score[std::size_t(best)].acquisitions;
            ++score[std::size_t(best)].acquisition_status[std::min(job.result.status, 4)];
        }
    }

    // Cell records against the truth
    int false_records = 0;
    std::ostringstream false_lines;
    for (const SystemReport& report : model.reports()) {
        if (sched::record_type(report.words) != 1)
            continue;
        const sched::CellRecord record = sched::CellRecord::unpack(report.words);
        const double start = double(record.timing) / 16.0;
        int match = -1;
        double error = 0.0;
        for (std::size_t c = 0; c < truth.cells.size(); ++c) {
            const CellTruth& cell = truth.cells[c];
            if (cell.channel != record.channel || cell.bsic != record.bsic)
                continue;
            const double e = start - cell.ts0_start(record.frame_number);
            if (std::fabs(e) <= kTimingToleranceBits * bit) {
                match = int(c);
                error = e;
            }
        }
        const double when = double(report.emitted) / kAdcRateHz * 1e3;
        if (match < 0) {
            ++false_records;
            // Name the nearest cell by timing, on any channel, to tell capture from garbage
            int near = -1;
            double near_error = 0.0;
            for (std::size_t c = 0; c < truth.cells.size(); ++c) {
                const double e = start - truth.cells[c].ts0_start(record.frame_number);
                if (truth.cells[c].bsic == record.bsic && (near < 0 || std::fabs(e) < std::fabs(near_error))) {
                    near = int(c);
                    near_error = e;
                }
            }
            char line[300];
            std::snprintf(line, sizeof line,
                          "false channel=%d bsic=%d fn=%u start=%.2f emitted_ms=%.2f acquisition=%d "
                          "same_bsic_cell=%d same_bsic_channel=%d error_samples=%.1f\n",
                          record.channel, record.bsic, record.frame_number, start, when, record.acquisition ? 1 : 0,
                          near, near >= 0 ? truth.cells[std::size_t(near)].channel : -1, near_error);
            false_lines << line;
            continue;
        }
        CellScore& s = score[std::size_t(match)];
        if (record.acquisition)
            ++s.acquisition_records;
        if (!s.identified) {
            s.identified = true;
            s.time_ms = when;
            s.timing_error = error;
        }
    }

    // Block records against what each cell sent in that block
    int unmatched_fire = 0, block_records = 0, fire_records = 0;
    for (const SystemReport& report : model.reports()) {
        if (sched::record_type(report.words) != 3)
            continue;
        ++block_records;
        const sched::BlockRecord record = sched::BlockRecord::unpack(report.words);
        if (!record.fire)
            continue;
        ++fire_records;
        int match = -1;
        for (std::size_t c = 0; c < truth.cells.size(); ++c) {
            const CellTruth& cell = truth.cells[c];
            if (cell.channel == record.channel && cell.bsic == record.bsic &&
                std::fabs(double(record.index) - cell.ts0_start(record.frame_number)) <= kTimingToleranceBits * bit)
                match = int(c);
        }
        if (match < 0) {
            ++unmatched_fire;
            continue;
        }
        const CellTruth& cell = truth.cells[std::size_t(match)];
        CellScore& sc = score[std::size_t(match)];
        ++sc.si_blocks;
        const int64_t k = std::llround((cell.ts0_start(record.frame_number) - cell.ts0_sample) / cell.frame_period);
        const int type = gsm::bcch_si_type(record.frame_number);
        const gsm::Message& sent = cell.si_at(k)[std::size_t(type - 1)];
        if (!std::equal(sent.begin(), sent.end(), record.octets)) {
            ++sc.si_wrong;
            continue;
        }
        const double when = double(report.emitted) / kAdcRateHz * 1e3;
        if (sc.si_first_ms[type - 1] < 0.0)
            sc.si_first_ms[type - 1] = when;
        const bool last_version = cell.updates.empty() || k >= cell.updates.back().from_frame;
        if (last_version && sc.si_last_version_ms[type - 1] < 0.0)
            sc.si_last_version_ms[type - 1] = when;
    }
    const int wanted = broadcast_types();

    char line[900];
    if (trace >= 0) {
        for (const SystemTone& tone : model.tones())
            if (tone.event.channel == trace || trace == 256) {
                std::snprintf(line, sizeof line, "tone channel=%d seen_ms=%.3f index=%llu frequency=%d level=%u\n", tone.event.channel,
                              double(tone.seen) / kAdcRateHz * 1e3, (unsigned long long)tone.event.index,
                              tone.event.frequency, unsigned(tone.event.level));
                out << line;
            }
        for (const SystemJob& job : model.jobs())
            if (job.job.channel == trace) {
                std::snprintf(line, sizeof line,
                              "job dispatched_ms=%.3f kind=%d context=%d start=%llu frequency=%d status=%d bsic=%d "
                              "fn=%u timing=%.1f snr=%d\n",
                              double(job.dispatched) / kAdcRateHz * 1e3, job.job.kind, job.job.context,
                              (unsigned long long)job.job.start, int(int16_t(uint16_t(job.job.frequency))),
                              job.result.status, job.result.bsic, job.result.frame_number,
                              double(job.result.timing) / 16.0, int(int16_t(uint16_t(job.result.snr))));
                out << line;
            }
        for (const CellTruth& cell : truth.cells)
            if (cell.channel == trace)
                for (int64_t k = cell.frame_at(0.0); cell.frame_start(k) < double(samples); ++k)
                    if (cell.frame_start(k) >= 0.0 && (is_fcch(cell.frame_number(k)) || is_sch(cell.frame_number(k)))) {
                        std::snprintf(line, sizeof line, "truth cell=%d fn=%u %s start=%.1f tone_end=%.1f\n",
                                      cell.index, cell.frame_number(k), is_sch(cell.frame_number(k)) ? "sch" : "fcch",
                                      cell.frame_start(k), cell.frame_start(k) + 148.0 * bit);
                        out << line;
                    }
    }
    const bool faded = !scenario.cells.empty() && scenario.cells[0].fading != Fading::Static;
    std::snprintf(line, sizeof line, "scenario path=%s kind=%s seed=%llu ms=%.1f cells=%zu\n", path.c_str(),
                  faded ? "faded" : "static", (unsigned long long)scenario.seed, milliseconds, truth.cells.size());
    out << line;
    for (std::size_t c = 0; c < truth.cells.size(); ++c) {
        const CellTruth& cell = truth.cells[c];
        const CellScore& s = score[c];
        std::snprintf(line, sizeof line,
                      "cell index=%zu channel=%d bsic=%d power_dbfs=%.2f cnir_db=%.2f required=%d identified=%d "
                      "time_ms=%.2f timing_error=%.1f fcch=%d tones=%d first_tone_ms=%.2f worst_tone_bits=%.1f "
                      "acq=%d ok=%d parity=%d stale=%d timeout=%d noburst=%d tone_bias_bits=%.2f acq_records=%d "
                      "neighbour_db=%.2f neighbour_side=%d co_channel=%d\n",
                      c, cell.channel, cell.bsic, cell.power_dbfs, s.cnir, s.required ? 1 : 0, s.identified ? 1 : 0,
                      s.time_ms, s.timing_error, s.fcch, s.tones, s.first_tone_ms, s.worst_tone_bits,
                      s.acquisitions, s.acquisition_status[0], s.acquisition_status[1], s.acquisition_status[2],
                      s.acquisition_status[3], s.acquisition_status[4], s.tones ? s.tone_error_sum / s.tones : 0.0,
                      s.acquisition_records, s.neighbour_db, s.neighbour_side, s.co_channel ? 1 : 0);
        out << line;
    }
    out << false_lines.str();

    for (std::size_t c = 0; c < truth.cells.size(); ++c) {
        const CellTruth& cell = truth.cells[c];
        const CellScore& sc = score[c];
        double complete = 0.0, latest = 0.0, change_ms = -1.0;
        int seen = 0;
        for (int t = 0; t < 4; ++t) {
            if (!((wanted >> t) & 1))
                continue;
            if (sc.si_first_ms[t] >= 0.0)
                seen |= 1 << t;
            complete = (sc.si_first_ms[t] < 0.0 || complete < 0.0) ? -1.0 : std::max(complete, sc.si_first_ms[t]);
            latest = (sc.si_last_version_ms[t] < 0.0 || latest < 0.0) ? -1.0 : std::max(latest, sc.si_last_version_ms[t]);
        }
        if (!cell.updates.empty()) {
            change_ms = cell.frame_start(cell.updates.back().from_frame) / kAdcRateHz * 1e3;
            latest = latest < 0.0 ? -1.0 : latest - change_ms;
        } else {
            latest = -1.0;
        }
        std::snprintf(line, sizeof line,
                      "si index=%zu required=%d types=%x seen=%x complete=%d time_ms=%.2f blocks=%d wrong=%d "
                      "change_ms=%.2f change_seen=%d change_latency_ms=%.2f\n",
                      c, sc.required ? 1 : 0, wanted, seen, complete >= 0.0 ? 1 : 0, complete, sc.si_blocks,
                      sc.si_wrong, change_ms, latest >= 0.0 ? 1 : 0, latest);
        out << line;
    }

    int track_ok = 0, track_failed = 0;
    for (const SystemJob& job : model.jobs())
        if (job.job.kind == 1)
            ++(job.result.status == 0 ? track_ok : track_failed);

    const Scheduler& scheduler = model.scheduler();
    const SystemCounters& counters = model.counters();
    double load_sum = 0.0, load_max = 0.0;
    for (int e = 0; e < options.block_engines; ++e) {
        const double load = counters.samples ? double(counters.block_busy[e]) / double(counters.samples) : 0.0;
        load_sum += load;
        load_max = std::max(load_max, load);
    }
    int wrong = unmatched_fire;
    for (const CellScore& sc : score)
        wrong += sc.si_wrong;
    std::snprintf(line, sizeof line,
                  "blocks image=%s block_engines=%d jobs=%llu records=%d fire=%d wrong=%d unmatched_fire=%d "
                  "skipped=%u block_late=%llu block_stale=%llu timeouts=%llu queue_full=%llu queue_peak=%d "
                  "load_mean=%.4f load_max=%.4f adc_ppm=%.3f combine=%d combined=%llu\n",
                  options.image == Image::Decode ? "decode" : "interference", options.block_engines,
                  (unsigned long long)(counters.jobs[2] + counters.jobs[3]), block_records, fire_records, wrong,
                  unmatched_fire, scheduler.counter(Scheduler::kSkipped), (unsigned long long)counters.block_late,
                  (unsigned long long)counters.block_stale, (unsigned long long)counters.block_timeouts,
                  (unsigned long long)counters.queue_full, counters.queue_peak,
                  options.block_engines ? load_sum / options.block_engines : 0.0, load_max, scenario.adc_ppm,
                  BcchEngine::combine_entries, (unsigned long long)BcchEngine::combined_blocks);
    out << line;
    std::snprintf(line, sizeof line,
                  "counters samples=%llu tone_events=%llu false_tones=%d jobs_acq=%llu jobs_track=%llu success=%u "
                  "decode_fail=%u fetch_fail=%u missed=%u released=%u no_room=%u dropped=%u orphan=%u "
                  "stale=%llu false_records=%d table_full_ms=%.2f table_full_share=%.3f track_ok=%d track_failed=%d\n",
                  (unsigned long long)counters.samples, (unsigned long long)counters.tone_events, false_tones,
                  (unsigned long long)counters.jobs[0], (unsigned long long)counters.jobs[1],
                  scheduler.counter(Scheduler::kSuccess), scheduler.counter(Scheduler::kFailure),
                  scheduler.counter(Scheduler::kFetch), scheduler.counter(Scheduler::kMissed),
                  scheduler.counter(Scheduler::kReleased), scheduler.counter(Scheduler::kNoRoom),
                  scheduler.counter(Scheduler::kDropped), scheduler.counter(Scheduler::kOrphan),
                  (unsigned long long)counters.stale_fetches, false_records, full_ms,
                  steps ? double(full_steps) / double(steps) : 0.0, track_ok, track_failed);
    out << line;
    return 0;
}

// Random GMSK data, no FCCH, through a static two-ray channel into the tone detector
int notch_check()
{
    const double per_bit = 400000.0 / (1625000.0 / 6.0);
    const int bits = 20000;
    const int samples = int(bits * per_bit) - 20;
    std::printf("| Second ray delay (bits) | Second ray amplitude | Second ray phase | Tone events in %.1f ms |\n"
                "|---|---|---|---|\n",
                samples / 400.0);
    for (double delay : {0.25, 0.5, 1.0, 1.5})
        for (double ratio : {0.0, 0.5, 0.9})
            for (double rotation : {0.0, kPi}) {
                Random random(3, 1);
                std::vector<uint8_t> data(static_cast<std::size_t>(bits));
                for (auto& bit : data)
                    bit = uint8_t(random.bit());
                std::vector<int8_t> alpha(data.size());
                gsm::differential_encode(data.data(), data.size(), alpha.data());
                std::vector<int> negative(data.size() + 1, 0);
                for (int i = 0; i < bits; ++i)
                    negative[std::size_t(i + 1)] = negative[std::size_t(i)] + (alpha[std::size_t(i)] < 0);

                // Phase from the whole pulses behind t and the partial ones around it
                auto phase = [&](double t) {
                    const int first = std::max(0, int(t) - 8), last = std::min(bits, int(t) + 9);
                    double sum = t - 2.0 * negative[std::size_t(first)];
                    for (int i = first; i < last; ++i)
                        if (alpha[std::size_t(i)] < 0)
                            sum -= 2.0 * gsm::gmsk_phase_response(t - i);
                    return 0.5 * kPi * sum;
                };
                ToneDetector detector;
                int events = 0;
                for (int k = 200; k < samples; ++k) {
                    const double t = k / per_bit;
                    std::complex<double> x = std::polar(1.0, phase(t)) + ratio * std::polar(1.0, phase(t - delay) + rotation);
                    x *= 40.0 / std::sqrt(1.0 + ratio * ratio);
                    auto byte = [](double v) { return int(std::lround(std::max(-127.0, std::min(127.0, v)))); };
                    if (detector.step(0, byte(x.real() + random.gaussian()), byte(x.imag() + random.gaussian()), 10).event)
                        ++events;
                }
                std::printf("| %.2f | %.1f | %.2f | %d |\n", delay, ratio, rotation, events);
            }
    return 0;
}

// Summary over result files
std::map<std::string, std::string> fields(const std::string& text)
{
    std::map<std::string, std::string> map;
    std::istringstream in(text);
    std::string item;
    in >> item;
    while (in >> item) {
        const auto equals = item.find('=');
        if (equals != std::string::npos)
            map[item.substr(0, equals)] = item.substr(equals + 1);
    }
    return map;
}

struct Totals {
    int runs = 0;
    int required = 0;
    int identified = 0;
    int optional = 0;
    int optional_identified = 0;
    int false_records = 0;
    int false_early = 0;       // within the first second
    long missed = 0;
    long stale = 0;
    long false_tones = 0;
    long no_room = 0;
    long tones = 0;
    double tone_error = 0.0;
    int duplicated = 0;
    int reacquired = 0;
    double full_share = 0.0;
    int full_runs = 0;
    std::vector<double> times;
    std::vector<double> timing_errors;
    std::map<std::string, std::pair<int, int>> classes;   // required, identified
    std::map<std::string, int> causes;
    std::vector<std::string> misses;

    // System information
    int si_required = 0;
    int si_complete = 0;
    std::vector<double> si_times;
    std::vector<std::string> si_failures;
    long si_wrong = 0;
    long block_records = 0;
    long fire_records = 0;
    long block_misses = 0;   // fetched late by a BCCH or C/I engine
    long block_stale = 0;
    long skipped = 0;
    long timeouts = 0;
    double load_mean = 0.0;
    double load_max = 0.0;
    int block_runs = 0;
    int change_cells = 0;
    int change_seen = 0;
    std::vector<double> change_latency;
};

std::string cell_class(std::map<std::string, std::string>& map)
{
    if (map["co_channel"] == "1")
        return "co-channel, the stronger cell";
    const double neighbour = std::stod(map["neighbour_db"]);
    if (neighbour < -90.0)
        return "no neighbour within one channel";
    if (neighbour <= 0.0)
        return "adjacent neighbour weaker";
    return map["neighbour_side"] == "1" ? "adjacent neighbour stronger, channel above"
                                        : "adjacent neighbour stronger, channel below";
}

std::string miss_cause(std::map<std::string, std::string>& map)
{
    if (std::stoi(map["tones"]) == 0)
        return "no tone event within 15 bits of any of its FCCH";
    if (std::stoi(map["acq"]) == 0)
        return "tone events, but no acquisition job";
    if (std::stoi(map["ok"]) == 0)
        return "acquisition jobs, none decoded";
    return "a job succeeded, but its record names another BSIC, frame or start";
}

int summarize(const std::vector<std::string>& paths)
{
    std::map<std::string, Totals> totals;
    for (const std::string& path : paths) {
        std::ifstream in(path);
        if (!in)
            throw std::runtime_error("cannot read " + path);
        std::string text, kind, name;
        bool counted = false;
        while (std::getline(in, text)) {
            auto map = fields(text);
            if (text.rfind("scenario ", 0) == 0) {
                kind = map["kind"];
                name = map["path"];
                ++totals[kind].runs;
            } else if (text.rfind("false ", 0) == 0) {
                totals[kind].false_early += std::stod(map["emitted_ms"]) <= kIdentifyLimitMs ? 1 : 0;
            } else if (text.rfind("si ", 0) == 0) {
                Totals& t = totals[kind];
                if (map["required"] == "1") {
                    ++t.si_required;
                    if (map["complete"] == "1" && std::stod(map["time_ms"]) <= kSiLimitMs) {
                        ++t.si_complete;
                        t.si_times.push_back(std::stod(map["time_ms"]));
                    } else {
                        t.si_failures.push_back(name + " " + text);
                    }
                    if (std::stod(map["change_ms"]) >= 0.0) {
                        ++t.change_cells;
                        if (map["change_seen"] == "1") {
                            ++t.change_seen;
                            t.change_latency.push_back(std::stod(map["change_latency_ms"]));
                        }
                    }
                }
            } else if (text.rfind("blocks ", 0) == 0) {
                Totals& t = totals[kind];
                ++t.block_runs;
                t.si_wrong += std::stol(map["wrong"]);
                t.block_records += std::stol(map["records"]);
                t.fire_records += std::stol(map["fire"]);
                t.block_misses += std::stol(map["block_late"]);
                t.block_stale += std::stol(map["block_stale"]);
                t.skipped += std::stol(map["skipped"]);
                t.timeouts += std::stol(map["timeouts"]);
                t.load_mean += std::stod(map["load_mean"]);
                t.load_max = std::max(t.load_max, std::stod(map["load_max"]));
            } else if (text.rfind("cell ", 0) == 0) {
                Totals& t = totals[kind];
                // Identification counts within 1 s, whatever the run's length
                const bool identified = map["identified"] == "1" && std::stod(map["time_ms"]) <= kIdentifyLimitMs;
                const int tones = std::stoi(map["tones"]);
                t.tones += tones;
                t.tone_error += tones * std::stod(map["tone_bias_bits"]);
                t.duplicated += std::stoi(map["acq_records"]) > 1 ? 1 : 0;
                t.reacquired += std::stoi(map["ok"]) > 1 ? 1 : 0;
                if (map["required"] == "1") {
                    ++t.required;
                    auto& entry = t.classes[cell_class(map)];
                    ++entry.first;
                    if (identified) {
                        ++t.identified;
                        ++entry.second;
                        t.times.push_back(std::stod(map["time_ms"]));
                        t.timing_errors.push_back(std::fabs(std::stod(map["timing_error"])));
                    } else {
                        ++t.causes[miss_cause(map)];
                        t.misses.push_back(name + " " + text);
                    }
                } else {
                    ++t.optional;
                    t.optional_identified += identified ? 1 : 0;
                }
            } else if (text.rfind("counters ", 0) == 0) {
                Totals& t = totals[kind];
                t.false_records += std::stoi(map["false_records"]);
                t.missed += std::stol(map["missed"]);
                t.stale += std::stol(map["stale"]);
                t.false_tones += std::stol(map["false_tones"]);
                t.no_room += std::stol(map["no_room"]);
                t.full_share += std::stod(map["table_full_share"]);
                t.full_runs += std::stod(map["table_full_ms"]) >= 0.0 ? 1 : 0;
                counted = true;
            }
        }
        if (!counted)
            throw std::runtime_error(path + " has no counters line");
    }

    std::printf("| Kind | Runs | Required cells | Identified | Fraction | Median time (ms) | Worst time (ms) |"
                " Worst timing error (samples) | False identifications, first second / run | Deadline misses |"
                " Stale fetches |\n");
    std::printf("|---|---|---|---|---|---|---|---|---|---|---|\n");
    for (auto& [kind, t] : totals) {
        std::sort(t.times.begin(), t.times.end());
        const double median = t.times.empty() ? 0.0 : t.times[t.times.size() / 2];
        const double worst = t.times.empty() ? 0.0 : t.times.back();
        const double error = t.timing_errors.empty() ? 0.0
                                                     : *std::max_element(t.timing_errors.begin(), t.timing_errors.end());
        std::printf("| %s | %d | %d | %d | %.3f | %.1f | %.1f | %.1f | %d / %d | %ld | %ld |\n", kind.c_str(), t.runs,
                    t.required, t.identified, t.required ? double(t.identified) / t.required : 0.0, median, worst,
                    error, t.false_early, t.false_records, t.missed, t.stale);
    }

    std::printf("\n| Kind | Required cell | Cells | Identified | Fraction |\n|---|---|---|---|---|\n");
    for (auto& [kind, t] : totals)
        for (auto& [name, entry] : t.classes)
            std::printf("| %s | %s | %d | %d | %.3f |\n", kind.c_str(), name.c_str(), entry.first, entry.second,
                        entry.first ? double(entry.second) / entry.first : 0.0);

    std::printf("\n| Kind | Missed cells by first failing stage | Cells |\n|---|---|---|\n");
    for (auto& [kind, t] : totals)
        for (auto& [name, count] : t.causes)
            std::printf("| %s | %s | %d |\n", kind.c_str(), name.c_str(), count);

    std::printf("\n| Kind | False tone events per run | Events without room per run | Runs with all 64 contexts in use |"
                " Share of time with all in use | Mean tone end error (bits) | Cells acquired more than once |"
                " Cells decoded by more than one acquisition | Weaker co-channel cells identified |\n"
                "|---|---|---|---|---|---|---|---|---|\n");
    for (auto& [kind, t] : totals)
        std::printf("| %s | %.0f | %.0f | %d | %.3f | %+.2f | %d | %d | %d of %d |\n", kind.c_str(),
                    double(t.false_tones) / t.runs, double(t.no_room) / t.runs, t.full_runs, t.full_share / t.runs,
                    t.tones ? t.tone_error / t.tones : 0.0, t.duplicated, t.reacquired, t.optional_identified,
                    t.optional);

    bool blocks = false;
    for (auto& [kind, t] : totals)
        blocks = blocks || t.block_runs > 0;
    if (blocks) {
        std::printf("\n| Kind | Runs | Required cells | SI complete within 5 s | Median time (ms) | Worst time (ms) |"
                    " Failures | Wrong messages passed | Deadline misses | Stale fetches | Blocks skipped |"
                    " BCCH engine load, mean / worst |\n|---|---|---|---|---|---|---|---|---|---|---|---|\n");
        for (auto& [kind, t] : totals) {
            std::sort(t.si_times.begin(), t.si_times.end());
            const double median = t.si_times.empty() ? 0.0 : t.si_times[t.si_times.size() / 2];
            const double worst = t.si_times.empty() ? 0.0 : t.si_times.back();
            std::printf("| %s | %d | %d | %d | %.1f | %.1f | %d | %ld | %ld | %ld | %ld | %.4f / %.4f |\n", kind.c_str(),
                        t.block_runs, t.si_required, t.si_complete, median, worst, t.si_required - t.si_complete,
                        t.si_wrong, t.missed + t.block_misses, t.stale + t.block_stale, t.skipped,
                        t.block_runs ? t.load_mean / t.block_runs : 0.0, t.load_max);
        }
        std::printf("\n| Kind | Block records | Fire code holds | Blocks closed by the slot timeout |"
                    " Required cells with a change | New content seen | Median latency (ms) | Worst latency (ms) |\n"
                    "|---|---|---|---|---|---|---|---|\n");
        for (auto& [kind, t] : totals) {
            std::sort(t.change_latency.begin(), t.change_latency.end());
            std::printf("| %s | %ld | %ld | %ld | %d | %d | %.1f | %.1f |\n", kind.c_str(), t.block_records,
                        t.fire_records, t.timeouts, t.change_cells, t.change_seen,
                        t.change_latency.empty() ? 0.0 : t.change_latency[t.change_latency.size() / 2],
                        t.change_latency.empty() ? 0.0 : t.change_latency.back());
        }
        for (auto& [kind, t] : totals)
            for (const std::string& failure : t.si_failures)
                std::printf("si-failure %s\n", failure.c_str());
    }

    for (auto& [kind, t] : totals)
        for (const std::string& miss : t.misses)
            std::printf("missed %s\n", miss.c_str());
    return 0;
}

void usage()
{
    std::fprintf(stderr,
                 "usage: akebia_stats make --kind static|faded --seed N [--ms T] [--noise DBFS]\n"
                 "                         [--adc-ppm PPM] [--si-change-ms T]...\n"
                 "       akebia_stats run SCENARIO [--ms T] [-o RESULT] [--trace CHANNEL]\n"
                 "                        [--magnitude M] [--phase A] [--min-run R]\n"
                 "                        [--image decode|interference] [--block-engines N] [--combine N]\n"
                 "       akebia_stats summary RESULT...\n"
                 "       akebia_stats notch | leakage\n");
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        if (argc < 2) {
            usage();
            return 2;
        }
        const std::string command = argv[1];
        if (command == "make") {
            MakeSettings settings;
            for (int a = 2; a < argc; ++a) {
                const std::string arg = argv[a];
                if (a + 1 >= argc) {
                    usage();
                    return 2;
                }
                const std::string value = argv[++a];
                if (arg == "--kind")
                    settings.kind = value;
                else if (arg == "--seed")
                    settings.seed = std::stoull(value, nullptr, 0);
                else if (arg == "--ms")
                    settings.duration_ms = std::stod(value);
                else if (arg == "--noise")
                    settings.noise_dbfs = std::stod(value);
                else if (arg == "--adc-ppm")
                    settings.adc_ppm = std::stod(value);
                else if (arg == "--si-change-ms")
                    settings.si_changes_ms.push_back(std::stod(value));
                else {
                    usage();
                    return 2;
                }
            }
            if (settings.kind != "static" && settings.kind != "faded")
                throw std::runtime_error("kind must be static or faded");
            std::cout << make_scenario(settings);
            return 0;
        }
        if (command == "run") {
            if (argc < 3) {
                usage();
                return 2;
            }
            std::string path = argv[2], output;
            RunSettings settings;
            for (int a = 3; a + 1 < argc; a += 2) {
                const std::string arg = argv[a];
                const std::string value = argv[a + 1];
                if (arg == "--ms")
                    settings.milliseconds = std::stod(value);
                else if (arg == "-o")
                    output = value;
                else if (arg == "--trace")
                    settings.trace = std::stoi(value);
                else if (arg == "--magnitude")
                    settings.tone.magnitude = std::stoi(value);
                else if (arg == "--phase")
                    settings.tone.phase = std::stoi(value);
                else if (arg == "--min-run")
                    settings.tone.min_run = std::stoi(value);
                else if (arg == "--block-engines")
                    settings.block_engines = std::stoi(value);
                else if (arg == "--combine")
                    BcchEngine::combine_entries = std::stoi(value);
                else if (arg == "--image" && (value == "decode" || value == "interference"))
                    settings.image = value == "decode" ? Image::Decode : Image::Interference;
                else {
                    usage();
                    return 2;
                }
            }
            if ((argc - 3) % 2 != 0) {
                usage();
                return 2;
            }
            if (settings.milliseconds <= 0.0)
                settings.milliseconds = Scenario::load(path).duration_ms;
            if (output.empty())
                return run_scenario(path, settings, std::cout);
            std::ostringstream text;
            run_scenario(path, settings, text);
            std::ofstream file(output);
            file << text.str();
            return file ? 0 : 1;
        }
        if (command == "notch")
            return notch_check();
        if (command == "leakage") {
            std::printf("GMSK power inside a 200 kHz channel 0, 200 and 400 kHz away: %.2f, %.2f, %.2f dB\n"
                        "through the channelizer's prototype into a channel 200 kHz away: %.2f dB\n",
                        10.0 * std::log10(leakage().share[0]), 10.0 * std::log10(leakage().share[1]),
                        10.0 * std::log10(leakage().share[2]), 10.0 * std::log10(leakage().prototype));
            return 0;
        }
        if (command == "summary") {
            if (argc < 3) {
                usage();
                return 2;
            }
            return summarize(std::vector<std::string>(argv + 2, argv + argc));
        }
        usage();
        return 2;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "akebia_stats: %s\n", error.what());
        return 1;
    }
}
