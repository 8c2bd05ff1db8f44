// Ring words holding one synthetic SCH burst, for engine tests and decoding statistics
#pragma once

#include <complex>
#include <cstdint>
#include <map>
#include <vector>

namespace akebia {

struct SchPath {
    double delay = 0.0;                 // bit periods
    std::complex<double> gain{1.0, 0.0};
};

struct SchScene {
    int bsic = 0;
    uint32_t frame_number = 0;
    uint64_t start = 0;                 // true ADC index of the first tail bit
    double frequency = 0.0;             // Hz
    double snr_db = 100.0;              // per channel sample, signal over noise
    std::vector<SchPath> paths{SchPath{}};
    int gain = 6;                       // ring gain code
    double level = 40.0;                // rms in ring steps at that gain
    int gain_step_word = -1;            // words from this one on use gain + 1, twice the bytes
    bool empty = false;                 // noise only
    uint64_t seed = 1;
};

class SchStimulus {
public:
    // Ring words of one channel, by time word, covering [first, first + count)
    static std::map<uint64_t, uint64_t> ring(const SchScene& scene, uint64_t first, int count);
};

}  // namespace akebia
