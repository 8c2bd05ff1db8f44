// ADC output of a scenario, synthesized cell by cell at 51.2 Msps
#pragma once

#include <cstddef>
#include <cstdint>
#include <memory>

#include "scenario.h"
#include "truth.h"

namespace akebia {

class Generator {
public:
    explicit Generator(const Scenario& scenario);
    ~Generator();
    Generator(const Generator&) = delete;
    Generator& operator=(const Generator&) = delete;

    // Next count samples as interleaved I, Q, 12-bit two's complement in int16_t.
    // The stream does not depend on how it is split into calls.
    void generate(int16_t* iq_interleaved, size_t count);

    // Next count samples before quantization, for tests (same stream position rules)
    void generate_exact(double* iq_interleaved, size_t count);

    const Truth& truth() const;
    uint64_t position() const;

private:
    struct Impl;
    std::unique_ptr<Impl> impl_;
};

}  // namespace akebia
