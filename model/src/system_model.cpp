// The model's units chained from the ADC samples to the report records
#include "system_model.h"

#include <stdexcept>
#include <string>

namespace akebia {

SystemModel::SystemModel(const Scenario& scenario, const SystemOptions& options)
    : options_(options),
      generator_(new Generator(scenario)),
      dsp_(new DspUnit()),
      engines_(std::size_t(options.engines)),
      busy_(std::size_t(options.engines))
{
    if (options_.engines < 1 || options_.engines > Scheduler::kSyncEngines)
        throw std::invalid_argument("engine count must be 1 to 4");
    outputs_.keep_powers = false;
    dsp_->detector().settings() = options_.tone;
    scheduler_.write_register(0x000, options_.power_records ? 3u : 1u);
}

SystemModel::~SystemModel() = default;

const Truth& SystemModel::truth() const { return generator_->truth(); }

void SystemModel::run(uint64_t samples)
{
    const uint64_t block = 1 << 16;
    buffer_.resize(std::size_t(2 * block));
    while (samples) {
        const uint64_t count = samples < block ? samples : block;
        generator_->generate(buffer_.data(), std::size_t(count));
        run(buffer_.data(), count);
        samples -= count;
    }
}

void SystemModel::run(const int16_t* iq, uint64_t samples)
{
    ChannelizerFrame done;
    for (uint64_t n = 0; n < samples; ++n) {
        channelizer_.push(iq[2 * n], iq[2 * n + 1], index_, 0);
        ++index_;
        while (channelizer_.ready() && channelizer_.pop(done))
            frame(done);
    }
    counters_.samples = index_;
}

// Records leave as soon as they are written, so the scheduler's queue never fills
void SystemModel::drain(uint64_t now)
{
    for (const auto& record : scheduler_.reports) {
        scheduler_.report_popped(int(record.size()));
        reports_.push_back({now, record});
    }
    scheduler_.reports.clear();
}

void SystemModel::results_until(uint64_t now)
{
    for (;;) {
        int engine = -1;
        for (int e = 0; e < options_.engines; ++e)
            if (busy_[e].busy && busy_[e].job.finished <= now &&
                (engine < 0 || busy_[e].job.finished < busy_[engine].job.finished))
                engine = e;
        if (engine < 0)
            return;

        Busy& busy = busy_[engine];
        busy.busy = false;
        const auto record = busy.job.result.record();
        scheduler_.result(engine, std::vector<uint32_t>(record.begin(), record.end()));
        ++counters_.results[busy.job.result.status < 5 ? busy.job.result.status : 4];
        if (options_.keep_jobs)
            jobs_.push_back(busy.job);
        drain(busy.job.finished);
        dispatch(busy.job.finished);
    }
}

// Earliest deadline first to the lowest idle engine, as the scheduler's pass does
void SystemModel::dispatch(uint64_t now)
{
    for (;;) {
        int engine = -1;
        for (int e = 0; e < options_.engines && engine < 0; ++e)
            if (!busy_[e].busy)
                engine = e;
        if (engine < 0)
            return;
        const std::vector<SchedulerJob> ready = scheduler_.ready_jobs();
        if (ready.empty())
            return;

        const SchedulerJob& job = ready.front();
        std::string why;
        if (!scheduler_.dispatch(engine, job, &why))
            throw std::logic_error("scheduler refused its own job: " + why);

        SystemJob& record = busy_[engine].job;
        record = SystemJob();
        record.dispatched = now;
        record.engine = engine;
        record.job = job;

        SchJob sch;
        sch.kind = job.kind;
        sch.context = job.context;
        sch.channel = job.channel;
        sch.start = job.start;
        sch.frequency = int(int16_t(uint16_t(job.frequency)));
        sch.epoch = job.epoch;
        record.fetch = SchEngine::fetch_request(sch);

        // The whole fetch is read at acceptance, well inside the guard before overwrite
        const RingFetch words = ring_.fetch(job.channel, record.fetch.time, record.fetch.count);
        record.stale = words.any_stale;
        // run() keeps the engine's registers itself, a stale fetch is entered by hand
        if (words.any_stale) {
            record.result = SchEngine::failed(sch, 2);
            engines_[engine].account(record.result);
            ++counters_.stale_fetches;
        } else {
            record.result = engines_[engine].run(sch, words.words);
        }

        uint32_t cycles = job.kind == 0 ? options_.acquisition_cycles : options_.tracking_cycles;
        if (words.any_stale)
            cycles = options_.stale_cycles;
        record.finished = now + engine_samples(cycles);
        busy_[engine].busy = true;
        ++counters_.jobs[job.kind == 0 ? 0 : 1];
    }
}

// Every output of a frame is taken as available when the frame's newest ADC sample arrives
void SystemModel::frame(const ChannelizerFrame& done)
{
    const uint64_t now = done.frame * 128 + 127;
    ++counters_.frames;
    results_until(now);

    outputs_.clear();
    dsp_->push_frame(done.frame, int(done.epoch), done.i.data(), done.q.data(), outputs_);

    for (const RingWord& word : outputs_.words)
        ring_.write(word);
    counters_.ring_words += outputs_.words.size();

    for (const ToneEvent& event : outputs_.events) {
        scheduler_.tone(event);
        ++counters_.tone_events;
        if (options_.keep_tones)
            tones_.push_back({now, event});
        drain(now);
        dispatch(now);
    }

    for (const PowerRecord& word : outputs_.records) {
        scheduler_.power(word);
        ++counters_.power_words;
        drain(now);
    }

    if (!outputs_.words.empty() && ring_.started()) {
        scheduler_.positions(ring_.committed(), ring_.valid_from(), ring_.epoch());
        drain(now);
        dispatch(now);
    }
}

}  // namespace akebia
