// akebia_gen: scenario file in, raw ADC samples and truth out
#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <string>
#include <vector>

#include "generator.h"
#include "scenario.h"

namespace {

void usage()
{
    std::cerr << "usage: akebia_gen SCENARIO [-o SAMPLES.iq] [-t TRUTH.txt] [-n SAMPLES]\n"
                 "  writes int16 little-endian I,Q pairs at 51.2 Msps; -o - writes to stdout,\n"
                 "  no -o only times the generator; -n overrides duration_ms\n";
}

}  // namespace

int main(int argc, char** argv)
{
    std::string scenario_path, samples_path, truth_path;
    long long sample_override = -1;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if ((arg == "-o" || arg == "-t" || arg == "-n") && i + 1 < argc) {
            std::string value = argv[++i];
            if (arg == "-o")
                samples_path = value;
            else if (arg == "-t")
                truth_path = value;
            else
                sample_override = std::stoll(value);
        } else if (arg == "-h" || arg == "--help") {
            usage();
            return 0;
        } else if (scenario_path.empty() && arg[0] != '-') {
            scenario_path = arg;
        } else {
            usage();
            return 2;
        }
    }
    if (scenario_path.empty()) {
        usage();
        return 2;
    }

    try {
        akebia::Scenario scenario = akebia::Scenario::load(scenario_path);
        uint64_t total = sample_override >= 0 ? static_cast<uint64_t>(sample_override) : scenario.sample_count();
        akebia::Generator generator(scenario);

        FILE* out = nullptr;
        if (samples_path == "-")
            out = stdout;
        else if (!samples_path.empty())
            out = std::fopen(samples_path.c_str(), "wb");
        if (!samples_path.empty() && !out) {
            std::cerr << "akebia_gen: cannot write " << samples_path << "\n";
            return 1;
        }

        // Samples are written as the host's int16; the tool is only built for little-endian hosts
        static_assert(sizeof(int16_t) == 2, "int16_t");
        const uint16_t probe = 1;
        if (*reinterpret_cast<const uint8_t*>(&probe) != 1) {
            std::cerr << "akebia_gen: big-endian host not supported\n";
            return 1;
        }

        std::vector<int16_t> buffer(2 * 65536);
        auto begin = std::chrono::steady_clock::now();
        for (uint64_t done = 0; done < total;) {
            size_t chunk = static_cast<size_t>(std::min<uint64_t>(65536, total - done));
            generator.generate(buffer.data(), chunk);
            if (out && std::fwrite(buffer.data(), sizeof(int16_t), 2 * chunk, out) != 2 * chunk) {
                std::cerr << "akebia_gen: write failed\n";
                return 1;
            }
            done += chunk;
        }
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
        if (out && out != stdout)
            std::fclose(out);

        if (!truth_path.empty()) {
            std::ofstream truth(truth_path);
            generator.truth().write(truth);
            if (!truth) {
                std::cerr << "akebia_gen: cannot write " << truth_path << "\n";
                return 1;
            }
        }

        std::fprintf(stderr, "akebia_gen: %llu samples, %zu cells, %llu clipped, %.2f s, %.3f Msps\n",
                     static_cast<unsigned long long>(total), scenario.cells.size(),
                     static_cast<unsigned long long>(generator.truth().clipped), seconds,
                     seconds > 0 ? total / seconds / 1e6 : 0.0);
    } catch (const std::exception& error) {
        std::cerr << "akebia_gen: " << error.what() << "\n";
        return 1;
    }
    return 0;
}
