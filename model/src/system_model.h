// The model's units chained from the ADC samples to the report records
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <vector>

#include "bcch_engine.h"
#include "channelizer.h"
#include "ci_engine.h"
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

    // Engines on ports 4 to 7: BCCH engines in Decode, C/I engines in Interference, none with 0
    Image image = Image::Decode;
    int block_engines = 0;
    uint32_t burst_cycles = BcchEngine::kBurstCycles;
    uint32_t decode_cycles = BcchEngine::kDecodeCycles;
    uint32_t ci_cycles = CiEngine::kJobCycles + CiEngine::kBurstCycles;
    bool keep_blocks = true;       // keep every block job and result in block_jobs()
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

// A job on ports 4 to 7, from the scheduler to the end of its burst at the engine
struct SystemBlockJob {
    uint64_t dispatched = 0;       // ADC index at which the engine's queue took it
    uint64_t started = 0;          // ADC index of the fetch
    uint64_t finished = 0;         // ADC index of the end of the burst (and decode) at the engine
    int engine = 0;                // 0 to 3, port 4 to 7
    SchedulerJob job;
    SchFetch fetch;
    bool stale = false;
    bool late = false;             // fetched after the scheduler's deadline for the job
};

struct SystemCounters {
    uint64_t samples = 0;
    uint64_t frames = 0;
    uint64_t ring_words = 0;
    uint64_t tone_events = 0;
    uint64_t power_words = 0;
    uint64_t jobs[4] = {0, 0, 0, 0};          // by kind
    uint64_t results[5] = {0, 0, 0, 0, 0};   // by engine status
    uint64_t stale_fetches = 0;
    uint64_t block_results[5] = {0, 0, 0, 0, 0};   // BCCH or C/I results by status
    uint64_t block_stale = 0;                  // block and C/I fetches that came back stale
    uint64_t block_late = 0;                   // fetched after the deadline, queueing included
    uint64_t block_timeouts = 0;               // blocks closed by the slot timeout
    uint64_t queue_full = 0;                   // dispatches held back by a full BCCH queue
    uint64_t block_busy[4] = {0, 0, 0, 0};     // ADC samples each engine spent on bursts and decodes
    int queue_peak = 0;                        // deepest BCCH queue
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
    const std::vector<SystemBlockJob>& block_jobs() const { return block_jobs_; }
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

    // Work of a block engine: a queued job, or the decode of a slot closed by its timeout
    struct BlockWork {
        bool close = false;
        SystemBlockJob job;
        BcchResult result;
    };

    struct BlockPort {
        std::deque<BlockWork> queue;
        bool busy = false;
        uint64_t finished = 0;
        std::vector<std::vector<uint32_t>> results;   // delivered at finished
        int queued_jobs = 0;
        BcchEngine bcch;
        CiEngine ci;
    };

    void frame(const ChannelizerFrame& frame);
    void results_until(uint64_t now);
    void dispatch(uint64_t now);
    void dispatch_blocks(uint64_t now);
    void start_block(int engine, uint64_t now);
    void tick(uint64_t now);
    void drain(uint64_t now);
    uint64_t tick_time(uint64_t tick) const { return (tick * BcchEngine::kTickCycles * 2 + 2) / 3; }

    SystemOptions options_;
    std::unique_ptr<Generator> generator_;
    Channelizer channelizer_;
    std::unique_ptr<DspUnit> dsp_;
    DspOutputs outputs_;
    Ring ring_;
    Scheduler scheduler_;
    std::vector<SchEngine> engines_;
    std::vector<Busy> busy_;
    std::vector<BlockPort> ports_;
    uint64_t ticks_ = 1;

    uint64_t index_ = 0;
    std::vector<int16_t> buffer_;
    std::size_t drained_ = 0;
    std::vector<SystemReport> reports_;
    std::vector<SystemTone> tones_;
    std::vector<SystemJob> jobs_;
    std::vector<SystemBlockJob> block_jobs_;
    SystemCounters counters_;
};

}  // namespace akebia
