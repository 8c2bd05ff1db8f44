// FCCH detection probability and false-event rate of the power unit model
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "channel_scene.h"
#include "dsp_tone.h"

using namespace akebia;
using namespace akebia::dsptest;

namespace {

struct Case {
    std::string name;
    double ratio_db = 9;        // C/(N+I) of the own cell, or of the adjacent cell over noise
    bool own = true;
    bool fcch = true;
    bool dummy_only = false;
    bool adjacent = false;
    double adjacent_db = 0;     // adjacent cell power over the own cell
    double doppler = 0;
    int tone_slots = 0;
};

struct Tally {
    long tones = 0, found = 0, events = 0, spurious = 0, duplicates = 0, cut_short = 0;
    double channel_seconds = 0;
    std::vector<double> timing, frequency, level;
};

double mean(const std::vector<double>& v)
{
    double s = 0;
    for (double x : v)
        s += x;
    return v.empty() ? 0 : s / double(v.size());
}

double deviation(const std::vector<double>& v)
{
    double m = mean(v), s = 0;
    for (double x : v)
        s += (x - m) * (x - m);
    return v.size() < 2 ? 0 : std::sqrt(s / double(v.size() - 1));
}

void run(const Case& c, double seconds, uint64_t seed, const ToneSettings& settings, Tally& tally,
         double& samples_per_second)
{
    const int channels = 256;
    const double noise_floor = 40.0;
    Random random(seed);
    std::vector<ChannelSource> sources;
    std::vector<double> offsets(channels), tone_db(channels);
    for (int k = 0; k < channels; ++k) {
        CellSettings own, adjacent;
        double carrier = 0;
        double frequency = (random.uniform() - 0.5) * 2000.0;
        if (c.own) {
            // own cell power spread over 40 dB so every gain code is used
            carrier = noise_floor * std::pow(10.0, (20 + 40 * random.uniform()) / 20);
            own.amplitude = carrier;
            own.frequency = frequency;
            own.start_bits = random.uniform() * 1250;
            own.fcch = c.fcch;
            own.dummy_only = c.dummy_only;
            own.doppler = c.doppler;
            own.tone_slots = c.tone_slots;
        }
        double interference = 0;
        if (c.adjacent) {
            double reference = c.own ? carrier : noise_floor * std::pow(10.0, c.ratio_db / 20);
            adjacent.amplitude = reference * std::pow(10.0, c.adjacent_db / 20);
            adjacent.frequency = (random.uniform() - 0.5) * 2000.0;
            adjacent.start_bits = random.uniform() * 1250;
            adjacent.doppler = c.doppler;
            interference = adjacent.amplitude * adjacent.amplitude;
        }
        double noise;
        if (c.own) {
            double total = carrier * carrier / std::pow(10.0, c.ratio_db / 10);
            noise = std::sqrt(std::max(total - interference, 0.0) / 2);
        } else {
            noise = noise_floor / std::sqrt(2.0);
        }
        sources.emplace_back(own, adjacent, noise, seed * 1000 + uint64_t(k));
        offsets[k] = frequency;
        tone_db[k] = c.own ? 10 * std::log10(carrier * carrier / std::pow(2.0, 34)) : 0;
    }

    DspUnit unit;
    unit.detector().settings() = settings;
    DspOutputs out;
    out.keep_powers = false;
    out.keep_words = false;
    const uint64_t frames = uint64_t(seconds * kSampleRate);
    const int delay = (DspUnit::kGroupDelayHalf + 1) >> 1;
    const int block_frames = 256;
    std::vector<ToneEvent> events;
    std::vector<int32_t> is(size_t(channels) * block_frames), qs(size_t(channels) * block_frames);
    double model_time = 0;

    for (uint64_t block = 0; block < frames; block += block_frames) {
        uint64_t count = std::min<uint64_t>(block_frames, frames - block);
        for (int k = 0; k < channels; ++k)
            for (uint64_t f = 0; f < count; ++f)
                sources[size_t(k)].next(is[f * channels + size_t(k)], qs[f * channels + size_t(k)]);
        auto start = std::chrono::steady_clock::now();
        ChannelSample s;
        for (uint64_t f = 0; f < count; ++f) {
            s.frame = block + f;
            for (int k = 0; k < channels; ++k) {
                s.channel = k;
                s.i = is[f * channels + size_t(k)];
                s.q = qs[f * channels + size_t(k)];
                s.first = k == 0;
                s.last = k == channels - 1;
                unit.push(s, out);
            }
        }
        model_time += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        out.records.clear();
        events.insert(events.end(), out.events.begin(), out.events.end());
        out.events.clear();
    }

    // Match each tone to the nearest unused event of its channel within 64 samples
    auto end_of = [delay](const ToneEvent& e) { return double((int64_t(e.index) + delay - 127) / 128); };
    std::vector<bool> used(events.size(), false);
    auto inside = [frames](double t) { return t > 1000 && t < double(frames) - 600; };
    for (int k = 0; k < channels; ++k) {
        for (const auto& tone : sources[size_t(k)].tones()) {
            if (!inside(tone.end))
                continue;
            ++tally.tones;
            size_t best = events.size();
            for (size_t n = 0; n < events.size(); ++n)
                if (events[n].channel == k && !used[n] && std::fabs(end_of(events[n]) - tone.end) <= 64 &&
                    (best == events.size() || std::fabs(end_of(events[n]) - tone.end) <
                                                  std::fabs(end_of(events[best]) - tone.end)))
                    best = n;
            if (best == events.size())
                continue;
            used[best] = true;
            ++tally.found;
            const ToneEvent& e = events[best];
            tally.timing.push_back(end_of(e) - tone.end);
            tally.frequency.push_back(e.frequency - offsets[size_t(k)]);
            tally.level.push_back(-double(e.level) / 256 - tone_db[size_t(k)]);
        }
    }
    // An event is false when no tone of its channel ended within 64 samples of it, and early when it
    // lies inside a tone
    for (size_t n = 0; n < events.size(); ++n) {
        double end = end_of(events[n]);
        if (!inside(end))
            continue;
        bool near = false, near_uncounted = false, inside_tone = false;
        for (const auto& tone : sources[size_t(events[n].channel)].tones()) {
            bool close = std::fabs(end - tone.end) <= 64;
            near = near || close;
            near_uncounted = near_uncounted || (close && !inside(tone.end));
            inside_tone = inside_tone || (end < tone.end && end > tone.end - 240);
        }
        if (near_uncounted)
            continue;
        ++tally.events;
        if (!near) {
            ++tally.spurious;
            if (inside_tone)
                ++tally.cut_short;
        } else if (!used[n]) {
            ++tally.duplicates;
        }
    }
    tally.channel_seconds += seconds * channels;
    samples_per_second = double(frames) * channels / model_time;
}

}  // namespace

int main(int argc, char** argv)
{
    double seconds = 1.0;
    uint64_t seeds = 1;
    std::string only;
    ToneSettings settings;
    for (int k = 1; k < argc; ++k) {
        if (!std::strcmp(argv[k], "--seconds") && k + 1 < argc)
            seconds = std::atof(argv[++k]);
        else if (!std::strcmp(argv[k], "--seeds") && k + 1 < argc)
            seeds = uint64_t(std::atoi(argv[++k]));
        else if (!std::strcmp(argv[k], "--case") && k + 1 < argc)
            only = argv[++k];
        else if (!std::strcmp(argv[k], "--magnitude") && k + 1 < argc)
            settings.magnitude = std::atoi(argv[++k]);
        else if (!std::strcmp(argv[k], "--phase") && k + 1 < argc)
            settings.phase = std::atoi(argv[++k]);
        else if (!std::strcmp(argv[k], "--min-run") && k + 1 < argc)
            settings.min_run = std::atoi(argv[++k]);
        else {
            std::fprintf(stderr,
                         "usage: %s [--seconds S] [--seeds N] [--case NAME] [--magnitude M] [--phase P] [--min-run R]\n",
                         argv[0]);
            return 2;
        }
    }

    std::vector<Case> cases = {
        {"tone_9db", 9, true, true, false, false, 0, 0},
        {"tone_6db", 6, true, true, false, false, 0, 0},
        {"tone_20db", 20, true, true, false, false, 0, 0},
        {"tone_9db_fading", 9, true, true, false, false, 0, 80},
        {"tone_9db_adjacent", 9, true, true, false, true, -12, 0},
        {"tone_adjacent_0db", 0, true, true, false, true, 0, 0},
        {"noise", 0, false, false, false, false, 0, 0},
        {"bursts_30db", 30, true, false, false, false, 0, 0},
        {"dummy_30db", 30, true, false, true, false, 0, 0},
        {"adjacent_40db", 40, false, false, false, true, 0, 0},
        {"long_tone_20db", 20, true, false, false, false, 0, 0, 2},
    };

    std::printf("magnitude %d/256, phase %d/256, min run %d, max run %d\n", settings.magnitude, settings.phase,
                settings.min_run, settings.max_run);
    std::printf("%-18s %7s %7s %8s %6s %6s %6s %10s %8s %8s %8s %8s %8s\n", "case", "tones", "found", "P_d", "false",
                "early", "double", "false/ch.h", "t_mean", "t_std", "f_mean", "f_std", "lvl_err");
    for (const Case& c : cases) {
        if (!only.empty() && only != c.name)
            continue;
        Tally tally;
        double rate = 0;
        for (uint64_t s = 1; s <= seeds; ++s)
            run(c, seconds, s, settings, tally, rate);
        double pd = tally.tones ? double(tally.found) / double(tally.tones) : 0;
        std::printf("%-18s %7ld %7ld %8.4f %6ld %6ld %6ld %10.3f %8.1f %8.1f %8.0f %8.0f %8.2f  (%.1f M samples/s)\n",
                    c.name.c_str(), tally.tones, tally.found, pd, tally.spurious, tally.cut_short, tally.duplicates,
                    double(tally.spurious) / tally.channel_seconds * 3600, mean(tally.timing),
                    deviation(tally.timing), mean(tally.frequency), deviation(tally.frequency),
                    mean(tally.level), rate / 1e6);
        std::fflush(stdout);
    }
    return 0;
}
