// The model's units chained from the ADC samples to the report records
#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <vector>

#include "channelizer.h"
#include "dsp_tone.h"
#include "generator.h"
#include "ring.h"
#include "scenario.h"
#include "sch_engine.h"
#include "scheduler.h"

namespace akebia {

struct SystemOptions {
    int engines = Scheduler::kSyncEngines;
    // Engine time from acceptance to the last result word, in clk_eng cycles
    uint32_t acquisition_cycles = 26800;
    uint32_t tracking_cycles = 18900;
    uint32_t stale_cycles = 300;   // a stale fetch ends the job after the fetch
    bool power_records = true;     // scheduler control bit 1 (type-2 records)
    bool keep_tones = true;        // keep every tone event in tones()
    bool keep_jobs = true;         // keep every job and its result in jobs()
    ToneSettings tone;             // detector thresholds, as the power unit's registers
};

// A record as it left the scheduler, with the ADC sample index at which it left
struct SystemReport {
    uint64_t emitted = 0;
    std::vector<uint32_t> words;
};

struct SystemTone {
    uint64_t seen = 0;             // ADC index at which the scheduler took it
    ToneEvent event;
};

struct SystemJob {
    uint64_t dispatched = 0;       // ADC index of acceptance by the engine
    uint64_t finished = 0;         // ADC index of the result's last word
    int engine = 0;
    SchedulerJob job;
    SchFetch fetch;
    bool stale = false;
    SchResult result;
};

struct SystemCounters {
    uint64_t samples = 0;
    uint64_t frames = 0;
    uint64_t ring_words = 0;
    uint64_t tone_events = 0;
    uint64_t power_words = 0;
    uint64_t jobs[2] = {0, 0};
    uint64_t results[5] = {0, 0, 0, 0, 0};   // by engine status
    uint64_t stale_fetches = 0;
};

class SystemModel {
public:
    explicit SystemModel(const Scenario& scenario, const SystemOptions& options = SystemOptions());
    ~SystemModel();
    SystemModel(const SystemModel&) = delete;
    SystemModel& operator=(const SystemModel&) = delete;

    // Generates the next samples of the scenario and runs them through the chain
    void run(uint64_t samples);

    // Same, on samples from elsewhere (interleaved I and Q, 12 bits), which continue the index
    void run(const int16_t* iq_interleaved, uint64_t samples);

    uint64_t position() const { return index_; }
    const std::vector<SystemReport>& reports() const { return reports_; }
    const std::vector<SystemTone>& tones() const { return tones_; }
    const std::vector<SystemJob>& jobs() const { return jobs_; }
    const SystemCounters& counters() const { return counters_; }

    const Truth& truth() const;
    const Scheduler& scheduler() const { return scheduler_; }
    const Ring& ring() const { return ring_; }
    const DspUnit& dsp() const { return *dsp_; }

    // clk_eng cycles in ADC samples, rounded up
    static uint64_t engine_samples(uint32_t cycles) { return (uint64_t(cycles) * 2 + 2) / 3; }

private:
    struct Busy {
        bool busy = false;
        SystemJob job;
    };

    void frame(const ChannelizerFrame& frame);
    void results_until(uint64_t now);
    void dispatch(uint64_t now);
    void drain(uint64_t now);

    SystemOptions options_;
    std::unique_ptr<Generator> generator_;
    Channelizer channelizer_;
    std::unique_ptr<DspUnit> dsp_;
    DspOutputs outputs_;
    Ring ring_;
    Scheduler scheduler_;
    std::vector<SchEngine> engines_;
    std::vector<Busy> busy_;

    uint64_t index_ = 0;
    std::vector<int16_t> buffer_;
    std::size_t drained_ = 0;
    std::vector<SystemReport> reports_;
    std::vector<SystemTone> tones_;
    std::vector<SystemJob> jobs_;
    SystemCounters counters_;
};

}  // namespace akebia
