// Throughput of the DspUnit model on stored GSM-like channel samples, per second of processor time
#include <ctime>
#include <cstdio>
#include <string>
#include <vector>

#include "channel_scene.h"
#include "dsp_tone.h"

using namespace akebia;
using namespace akebia::dsptest;

// With --detection-only the ring words and full powers are not collected, as in the statistics runs.
// With --frames whole frames go through push_frame instead of one push per sample.
int main(int argc, char** argv)
{
    bool detection_only = false, frames_at_once = false;
    for (int k = 1; k < argc; ++k) {
        detection_only = detection_only || std::string(argv[k]) == "--detection-only";
        frames_at_once = frames_at_once || std::string(argv[k]) == "--frames";
    }
    const int channels = 256;
    const int frames = 2048;
    Random random(7);
    std::vector<int32_t> samples(size_t(channels) * frames * 2);
    for (int k = 0; k < channels; ++k) {
        CellSettings own, adjacent;
        own.amplitude = 40 * std::pow(10.0, (20 + 50 * random.uniform()) / 20);
        own.frequency = (random.uniform() - 0.5) * 2000;
        own.fcch_period = 1;
        ChannelSource source(own, adjacent, own.amplitude / 8, uint64_t(k) + 1);
        for (int f = 0; f < frames; ++f)
            source.next(samples[size_t(f) * channels * 2 + size_t(k)], samples[size_t(f) * channels * 2 + channels + size_t(k)]);
    }

    // push and push_frame must give the same outputs
    {
        DspUnit by_sample, by_frame;
        DspOutputs a, b;
        ChannelSample s;
        for (int f = 0; f < frames; ++f) {
            const int32_t* row = &samples[size_t(f) * channels * 2];
            s.frame = uint64_t(f);
            for (int position = 0; position < channels; ++position) {
                s.channel = DspUnit::channel_at(position);
                s.i = row[s.channel];
                s.q = row[channels + s.channel];
                s.first = position == 0;
                s.last = position == channels - 1;
                by_sample.push(s, a);
            }
            by_frame.push_frame(uint64_t(f), 0, row, row + channels, b);
        }
        bool same = a.words.size() == b.words.size() && a.events.size() == b.events.size() &&
                    a.records.size() == b.records.size() && a.powers.size() == b.powers.size();
        for (size_t n = 0; same && n < a.words.size(); ++n)
            same = a.words[n].data == b.words[n].data && a.words[n].channel == b.words[n].channel &&
                   a.words[n].first == b.words[n].first && a.words[n].last == b.words[n].last;
        for (size_t n = 0; same && n < a.events.size(); ++n)
            same = a.events[n].index == b.events[n].index && a.events[n].frequency == b.events[n].frequency &&
                   a.events[n].level == b.events[n].level;
        for (size_t n = 0; same && n < a.records.size(); ++n)
            same = a.records[n].power == b.records[n].power;
        for (size_t n = 0; same && n < a.powers.size(); ++n)
            same = a.powers[n].power == b.powers[n].power;
        if (!same) {
            std::printf("FAIL push and push_frame differ\n");
            return 1;
        }
    }

    int order[256];
    for (int position = 0; position < channels; ++position)
        order[position] = DspUnit::channel_at(position);

    DspUnit unit;
    DspOutputs out;
    out.keep_powers = !detection_only;
    out.keep_words = !detection_only;
    ChannelSample s;
    const int passes = 40;
    size_t words = 0, events = 0;
    std::clock_t start = std::clock();
    for (int pass = 0; pass < passes; ++pass) {
        for (int f = 0; f < frames; ++f) {
            s.frame = uint64_t(pass) * frames + uint64_t(f);
            const int32_t* row = &samples[size_t(f) * channels * 2];
            if (frames_at_once) {
                unit.push_frame(s.frame, 0, row, row + channels, out);
            } else {
                for (int position = 0; position < channels; ++position) {
                    int k = order[position];
                    s.channel = k;
                    s.i = row[k];
                    s.q = row[channels + k];
                    s.first = position == 0;
                    s.last = position == channels - 1;
                    unit.push(s, out);
                }
            }
            words += out.words.size();
            events += out.events.size();
            out.clear();
        }
    }
    double seconds = double(std::clock() - start) / CLOCKS_PER_SEC;
    double rate = double(passes) * frames * channels / seconds;
    std::printf("%.1f M channel samples/s (%zu ring words, %zu events%s%s)\n", rate / 1e6, words, events,
                detection_only ? ", detection only" : ", full powers kept", frames_at_once ? ", whole frames" : "");
    return rate >= 20e6 ? 0 : 1;
}
