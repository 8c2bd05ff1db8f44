#include "tb_checker.h"

#include <algorithm>
#include <cmath>

#include "sched_records.h"

namespace tb {

namespace pk = akebia::packets;

namespace {

constexpr uint64_t kMask48 = (uint64_t(1) << 48) - 1;

int signed8(uint64_t value) { return int(int8_t(uint8_t(value))); }

std::string words_text(const std::vector<uint32_t>& words)
{
    std::string text;
    for (uint32_t w : words)
        text += " " + hex(w, 8);
    return text;
}

double power_sum_db(const std::vector<double>& levels_db)
{
    double sum = 0;
    for (double level : levels_db)
        sum += std::pow(10.0, level / 10.0);
    return sum > 0 ? 10.0 * std::log10(sum) : -300.0;
}

}  // namespace

Checker::Checker(Sim& sim, SampleStore& store, Adc& adc, const akebia::Scenario& scenario,
                 const akebia::Truth& truth, const std::vector<double>& pulses, const CheckerOptions& options)
    : sim_(sim), store_(store), adc_(adc), scenario_(scenario), truth_(truth), pulses_(pulses),
      options_(options),
      scheduler_(options.image ? akebia::Image::Interference : akebia::Image::Decode, options.block_engines),
      ring_(4096 * 256)
{
    if (options.block_engines < 0 || options.block_engines > 4 || options.bcch_engines < 0 ||
        options.bcch_engines > options.block_engines)
        throw std::runtime_error("block engines 0 to 4, and BCCH engines no more than block engines");
    if (options.image)
        ci_.resize(size_t(options.bcch_engines));
    else
        bcch_.resize(size_t(options.bcch_engines));
    epochs_.push_back(Epoch{});
    channelizer_ = std::make_unique<akebia::Channelizer>();
    dsp_ = std::make_unique<akebia::DspUnit>();
    outputs_.keep_powers = false;
}

void Checker::domain_reset(Time now, const std::string& domain)
{
    advance(now);
    if (domain == "eng") {
        // The scheduler forgets every context, so a cell whose FCCH came before is lost until its next one
        scheduler_.reset();
        exempt_made_.push_back({double(now) - 2.0 * kMs, double(now) + 0.5 * kMs});
        exempt_cells_.push_back({0.0, double(now) + 0.5 * kMs});
    } else if (domain == "mem") {
        exempt_burst_.push_back({double(now) - 0.7 * kMs, double(now) + 0.1 * kMs});
        mem_gaps_.push_back({double(now) - 0.7 * kMs, double(now) + 0.1 * kMs});
        exempt_sch_.push_back({double(now) - 0.1 * kMs, double(now) + 0.7 * kMs});
    } else if (domain == "dsp") {
        // The model waits here for the image's own cut, which comes a few microseconds later
        dsp_pending_ = true;
        dsp_reset_ = now;
        feed_limit_ = epochs_.back().fed;
    }
}

void Checker::sys_reset(Time release)
{
    sys_resets_.push_back(release);
    exempt_made_.push_back({double(release) - 2.0 * kMs, double(release) + 1.0 * kMs});
    exempt_cells_.push_back({double(release) - 2.0 * kMs, double(release) + 1.0 * kMs});
}

void Checker::dsp_cut(uint64_t last_index)
{
    Epoch& epoch = epochs_.back();
    feed(epoch, last_index + 1);
    feed_limit_ = last_index + 1;
    sim_.log.note(sim_.now, "checker", "clk_dsp reset after sample " + std::to_string(last_index));
}

// Frames in flight at the reset and everything the power unit makes until its hold ends are
// lost in the image, so records made then and cells found then are not required.
void Checker::dsp_restart(uint64_t first_index)
{
    Epoch& epoch = epochs_.back();
    channelizer_->reset();
    dsp_->reset();
    epoch.fed = first_index;
    feed_limit_ = ~uint64_t(0);
    dsp_pending_ = false;
    exempt_made_.push_back({double(dsp_reset_) - 0.3 * kMs, double(sim_.now) + 0.2 * kMs});
    exempt_cells_.push_back({double(dsp_reset_) - 0.3 * kMs, double(sim_.now) + 0.2 * kMs});
    sim_.log.note(sim_.now, "checker", "channelizer and power unit restart at sample " + std::to_string(first_index));
}

void Checker::disruption(Time now)
{
    epochs_.push_back(Epoch{});
    epochs_.back().disruption = now;
    channelizer_ = std::make_unique<akebia::Channelizer>();
    dsp_ = std::make_unique<akebia::DspUnit>();
}

// The capture's index 0 is found from the first complete time word in the ring: with the
// right start every channel of frame 2T + 1 requantizes to the word's sample 1.
bool Checker::align(Epoch& epoch)
{
    std::map<uint32_t, std::vector<std::pair<int, uint64_t>>> by_time;
    for (const auto& write : epoch.early_writes)
        by_time[write.first >> 8].push_back({int(write.first & 255), write.second});
    uint32_t best = 0;
    size_t most = 0;
    for (const auto& entry : by_time)
        if (entry.second.size() > most) {
            most = entry.second.size();
            best = entry.first;
        }
    if (most < 64)
        return false;
    const auto& words = by_time[best];
    const uint64_t frame = 2 * uint64_t(best) + 1;
    const uint64_t last_index = 128 * frame + 127;

    const uint64_t latest = adc_.sample_at(double(epoch.first_write));
    if (latest < last_index)
        return false;
    const uint64_t upper = latest - last_index;
    const uint64_t window = uint64_t(options_.alignment_window / adc_.timing().period);
    uint64_t lower = upper > window ? upper - window : 0;
    if (epoch.disruption) {
        const uint64_t restart = adc_.sample_at(double(epoch.disruption));
        lower = std::max(lower, restart);
    }

    for (uint64_t n0 = upper + 1; n0-- > lower;) {
        akebia::Channelizer channelizer;
        const uint64_t first = last_index - 2047;
        for (uint64_t j = first; j <= last_index; ++j)
            channelizer.push(store_.i(n0 + j), store_.q(n0 + j), j, 0);
        akebia::ChannelizerFrame out;
        if (!channelizer.pop(out) || out.frame != frame)
            continue;
        bool match = true;
        for (const auto& word : words) {
            const int gain = int(word.second >> 32) & 15;
            if (akebia::Requantizer::quantize(out.i[word.first], gain) != signed8(word.second >> 24) ||
                akebia::Requantizer::quantize(out.q[word.first], gain) != signed8(word.second >> 16)) {
                match = false;
                break;
            }
        }
        if (match) {
            epoch.n0 = n0;
            epoch.aligned = true;
            epoch.fed = first_index(epoch, best, words);
            sim_.log.note(sim_.now, "checker",
                          "epoch " + std::to_string(epochs_.size() - 1) + " index 0 is ADC sample " +
                              std::to_string(n0) + " (" + time_text(to_time(adc_.time_of(n0))) + "), from " +
                              std::to_string(words.size()) + " words of time word " + std::to_string(best));
            return true;
        }
    }
    return false;
}

// The first index the channelizer saw: the run whose words of time word T all match
uint64_t Checker::first_index(const Epoch& epoch, uint32_t time_word,
                              const std::vector<std::pair<int, uint64_t>>& words)
{
    for (uint64_t start = 0; start <= 4096; start += 128) {
        akebia::Channelizer channelizer;
        akebia::DspUnit dsp;
        akebia::DspOutputs out;
        out.keep_powers = false;
        std::vector<uint64_t> ring(256, ~uint64_t(0));
        const uint64_t last = 128 * (2 * uint64_t(time_word) + 1) + 127;
        for (uint64_t j = start; j <= last; ++j) {
            channelizer.push(store_.i(epoch.n0 + j), store_.q(epoch.n0 + j), j, 0);
            akebia::ChannelizerFrame frame;
            while (channelizer.pop(frame)) {
                for (int k = 0; k < 256; ++k) {
                    akebia::ChannelSample sample;
                    sample.frame = frame.frame;
                    sample.channel = k;
                    sample.i = frame.i[k];
                    sample.q = frame.q[k];
                    sample.first = k == 0;
                    sample.last = k == 255;
                    dsp.push(sample, out);
                }
                for (const akebia::RingWord& word : out.words)
                    if (word.time == time_word)
                        ring[size_t(word.channel)] = word.data;
                out.clear();
            }
        }
        bool match = true;
        for (const auto& word : words)
            if (ring[size_t(word.first)] != word.second)
                match = false;
        if (match) {
            if (start)
                sim_.log.note(sim_.now, "checker", "the channelizer's first sample has index " + std::to_string(start) +
                                                       ", not 0");
            return start;
        }
    }
    sim_.log.fail(sim_.now, "checker", "no start of the channelizer reproduces the gain codes of time word " +
                                           std::to_string(time_word));
    return 0;
}

void Checker::sram_write(Time now, uint32_t address, uint64_t data)
{
    Epoch& epoch = epochs_.back();
    if (!epoch.aligned) {
        // Words still draining from the previous epoch match its ring
        if (epochs_.size() > 1 && epochs_[epochs_.size() - 2].aligned) {
            const Slot& slot = ring_[address];
            if (slot.epoch == int(epochs_.size()) - 2 && slot.data == data)
                return;
        }
        if (epoch.early_writes.empty())
            epoch.first_write = now;
        if (epoch.early_writes.size() < 4096)
            epoch.early_writes.push_back({address, data});
        if (epoch.early_writes.size() == 256 || epoch.early_writes.size() == 1024) {
            if (align(epoch)) {
                advance(now);
                for (const auto& write : epoch.early_writes)
                    deferred_writes_.push_back(write);
                epoch.early_writes.clear();
            } else if (epoch.early_writes.size() == 1024) {
                sim_.log.fail(now, "checker", "no ADC sample start reproduces the first ring words");
            }
        }
        return;
    }
    if (!options_.check_ring)
        return;
    advance(now);
    deferred_writes_.push_back({address, data});
    advance(now);
}

void Checker::feed(Epoch& epoch, uint64_t until)
{
    const int label = int(epochs_.size() - 1) & 0xff;
    while (epoch.fed < until) {
        const uint64_t j = epoch.fed++;
        channelizer_->push(store_.i(epoch.n0 + j), store_.q(epoch.n0 + j), j & kMask48, unsigned(label));
        akebia::ChannelizerFrame frame;
        while (channelizer_->pop(frame)) {
            if (on_model_frame)
                on_model_frame(frame);
            outputs_.clear();
            for (int k = 0; k < 256; ++k) {
                akebia::ChannelSample sample;
                sample.frame = frame.frame;
                sample.channel = k;
                sample.i = frame.i[k];
                sample.q = frame.q[k];
                sample.epoch = int(frame.epoch);
                sample.first = k == 0;
                sample.last = k == 255;
                dsp_->push(sample, outputs_);
            }
            for (const akebia::RingWord& word : outputs_.words)
                ring_[((word.time & 4095) << 8) | unsigned(word.channel)] = Slot{word.time, word.data, label};
            for (const akebia::ToneEvent& event : outputs_.events) {
                scheduler_.tone(event);
                ++tones_[event.channel];
            }
            for (const akebia::PowerRecord& record : outputs_.records)
                scheduler_.power(record);
            drain_jobs();
            if ((frame.frame & 1) && !outputs_.words.empty())
                time_word_done(frame.frame >> 1);
        }
    }
}

void Checker::time_word_done(uint64_t time_word)
{
    latest_time_word_ = time_word;
    scheduler_.positions(time_word + 1, int(epochs_.size() - 1));
    drain_jobs();
}

std::vector<uint64_t> Checker::ring_words(int channel, uint64_t first, int count, bool& stale) const
{
    std::vector<uint64_t> words;
    stale = false;
    for (int n = 0; n < count; ++n) {
        const uint64_t t = first + uint64_t(n);
        const Slot& slot = ring_[((t & 4095) << 8) | unsigned(channel)];
        if (slot.time != t || slot.epoch != int(epochs_.size()) - 1) {
            stale = true;
            break;
        }
        words.push_back(slot.data);
    }
    return words;
}

void Checker::block_results(int port, const std::vector<akebia::BcchResult>& results)
{
    for (const akebia::BcchResult& result : results) {
        auto open = open_blocks_.find({port, result.slot});
        if (open != open_blocks_.end()) {
            sent_blocks_[{result.epoch, result.channel, result.context}] = std::move(open->second);
            open_blocks_.erase(open);
        }
        const auto record = result.record();
        scheduler_.result(port, std::vector<uint32_t>(record.begin(), record.end()));
    }
}

// Kind-2 jobs, each to the port the scheduler binds its block to. The engine keeps the block's
// slot, so one model per port answers at once on the model's ring.
bool Checker::drain_block_jobs()
{
    bool any = false;
    for (int guard = 0; guard < 64; ++guard) {
        const std::vector<akebia::SchedulerJob> jobs = scheduler_.ready_block_jobs();
        if (jobs.empty())
            break;
        const akebia::SchedulerJob& job = jobs.front();
        const int port = scheduler_.block_port(job);
        if (port >= akebia::Scheduler::kBlockPort + int(bcch_.size()))
            break;
        std::string why;
        if (port < akebia::Scheduler::kBlockPort || !scheduler_.dispatch(port, job, &why)) {
            sim_.log.fail(sim_.now, "checker", "model scheduler refused its own block job: " + why);
            break;
        }
        akebia::BcchJob bcch;
        bcch.context = job.context;
        bcch.channel = job.channel;
        bcch.start = job.start;
        bcch.frequency = int(int16_t(uint16_t(job.frequency)));
        bcch.slot = job.slot;
        bcch.burst = job.burst;
        bcch.epoch = job.epoch;
        bcch.tsc = job.tsc;
        const akebia::SchFetch fetch = akebia::BcchEngine::fetch_request(bcch);
        bool stale = false;
        const std::vector<uint64_t> words = ring_words(job.channel, fetch.time, fetch.count, stale);
        akebia::BcchEngine& engine = bcch_[size_t(port - akebia::Scheduler::kBlockPort)];

        // Bursts of the block since its slot opened, as the engine's slot rules see them
        std::vector<BlockBurst>& history = open_blocks_[{port, bcch.slot}];
        if (!engine.slot_open(bcch.slot) ||
            (!history.empty() && (history.front().job.context != bcch.context ||
                                  history.front().job.epoch != bcch.epoch || history.back().job.burst >= bcch.burst)))
            history.clear();
        history.push_back({bcch, words, stale, adc_.time_of(epochs_.back().n0 + bcch.start)});

        block_results(port, stale ? engine.run_failed(bcch, akebia::kBcchStale) : engine.run(bcch, words));
        any = true;
    }
    return any;
}

// Kind-3 jobs to the first idle C/I engine. The models answer at once, so that is port 4
// whenever the image's engines are all idle.
bool Checker::drain_ci_jobs()
{
    bool any = false;
    for (int guard = 0; guard < 64; ++guard) {
        const std::vector<akebia::SchedulerJob> jobs = scheduler_.ready_block_jobs();
        if (jobs.empty())
            break;
        int port = -1;
        for (int e = 0; e < int(ci_.size()) && port < 0; ++e)
            if (!scheduler_.engine_busy(akebia::Scheduler::kBlockPort + e))
                port = akebia::Scheduler::kBlockPort + e;
        if (port < 0)
            break;
        const akebia::SchedulerJob& job = jobs.front();
        std::string why;
        if (!scheduler_.dispatch(port, job, &why)) {
            sim_.log.fail(sim_.now, "checker", "model scheduler refused its own C/I job: " + why);
            break;
        }
        akebia::CiJob ci;
        ci.context = job.context;
        ci.channel = job.channel;
        ci.start = job.start;
        ci.frequency = int(int16_t(uint16_t(job.frequency)));
        ci.epoch = job.epoch;
        ci.tsc = job.tsc;
        const akebia::SchFetch fetch = akebia::CiEngine::fetch_request(ci);
        bool stale = false;
        const std::vector<uint64_t> words = ring_words(job.channel, fetch.time, fetch.count, stale);
        akebia::CiEngine& engine = ci_[size_t(port - akebia::Scheduler::kBlockPort)];
        const akebia::CiResult result = stale ? akebia::CiEngine::failed(ci, 2) : engine.run(ci, words);
        engine.account(result);
        const auto record = result.record();
        scheduler_.result(port, std::vector<uint32_t>(record.begin(), record.end()));
        any = true;
    }
    return any;
}

// Engines of the model answer at once, on the model's own ring
void Checker::drain_jobs()
{
    for (int guard = 0; guard < 64; ++guard) {
        if (!bcch_.empty())
            drain_block_jobs();
        if (!ci_.empty())
            drain_ci_jobs();
        std::vector<akebia::SchedulerJob> jobs = scheduler_.ready_jobs();
        if (jobs.empty())
            break;
        std::string why;
        if (!scheduler_.dispatch(0, jobs.front(), &why)) {
            sim_.log.fail(sim_.now, "checker", "model scheduler refused its own job: " + why);
            break;
        }
        const akebia::SchedulerJob& job = jobs.front();
        akebia::SchJob sch;
        sch.kind = job.kind;
        sch.context = job.context;
        sch.channel = job.channel;
        sch.start = job.start;
        sch.frequency = int(int16_t(uint16_t(job.frequency)));
        sch.epoch = job.epoch;
        const akebia::SchFetch fetch = akebia::SchEngine::fetch_request(sch);
        bool stale = false;
        const std::vector<uint64_t> words = ring_words(job.channel, fetch.time, fetch.count, stale);
        akebia::SchResult result = stale ? akebia::SchEngine::failed(sch, 2) : engine_.run(sch, words);
        if (result.status != 0)
            sim_.log.note(sim_.now, "model", "SCH job on channel " + std::to_string(job.channel) + " kind " +
                                                 std::to_string(job.kind) + " ended with status " +
                                                 std::to_string(result.status));
        auto record = result.record();
        scheduler_.result(0, std::vector<uint32_t>(record.begin(), record.end()));
    }
    while (reports_seen_ < scheduler_.reports.size()) {
        const auto& record = scheduler_.reports[reports_seen_++];
        scheduler_.report_popped(int(record.size()));
        expect(record);
    }
}

Checker::Key Checker::key_of(const std::vector<uint32_t>& words, int epoch_index) const
{
    const int type = int(words[0] >> 24);
    const uint64_t index = (uint64_t(words[1] & 0xffff) << 32) | words[2];
    int channel = -1;
    if ((type == 1 || type == 3 || type == 4) && words.size() > 5)
        channel = int(words[5] >> 16) & 255;
    else if ((type == 2 || type == 5) && words.size() > 5)
        channel = int(words[5] >> 24);
    return Key{type, epoch_index, index, channel};
}

void Checker::expect(const std::vector<uint32_t>& record)
{
    const Key key = key_of(record, int(record[1] >> 24));
    Expected& entry = expected_[key];
    entry.words = record;
    entry.made = sim_.now;
    if (!unmatched_.empty())
        new_keys_.push_back(key);
    if (std::get<0>(key) == 3 && record.size() > 5) {
        auto sent = sent_blocks_.find({std::get<1>(key), std::get<3>(key), int(record[5] >> 24) & 63});
        if (sent != sent_blocks_.end()) {
            entry.bursts = std::move(sent->second);
            sent_blocks_.erase(sent);
        }
    }

    // First model identification of each cell on the air, for the run summaries
    if (std::get<0>(key) != 1)
        return;
    const akebia::sched::CellRecord cell = akebia::sched::CellRecord::unpack(record);
    const int epoch = std::get<1>(key);
    for (const akebia::CellTruth& truth : truth_.cells)
        if (truth.channel == cell.channel && truth.bsic == cell.bsic &&
            model_identified_.insert({epoch, truth.index}).second) {
            const double sample = double(epochs_[size_t(epoch)].n0) + double(cell.timing) / 16.0;
            char text[160];
            std::snprintf(text, sizeof text, "cell %d (channel %d, BSIC %d) identified in epoch %d, burst at %.3f ms",
                          truth.index, truth.channel, truth.bsic, epoch, adc_.time_at(sample) / kMs);
            sim_.log.note(sim_.now, "model identified", text);
        }
}

// An epoch number of the image belongs to the harness epoch in which it first appears
int Checker::epoch_of_rtl(int rtl_epoch)
{
    auto known = epoch_map_.find(rtl_epoch);
    if (known != epoch_map_.end())
        return known->second;
    const int current = int(epochs_.size()) - 1;
    for (const auto& entry : epoch_map_)
        if (entry.second == current) {
            sim_.log.fail(sim_.now, "report", "epochs " + std::to_string(entry.first) + " and " +
                                                  std::to_string(rtl_epoch) + " within one capture run");
            break;
        }
    epoch_map_[rtl_epoch] = current;
    return current;
}

void Checker::advance(Time now)
{
    // The BCCH engines close blocks on a tick of 65,536 clk_eng cycles
    const uint64_t ticks = uint64_t(double(now) / (65536.0 / 76.8e6 * 1e12));
    for (; bcch_ticks_ < ticks; ++bcch_ticks_)
        for (size_t e = 0; e < bcch_.size(); ++e)
            block_results(akebia::Scheduler::kBlockPort + int(e), bcch_[e].tick(1));

    Epoch& epoch = epochs_.back();
    if (epoch.aligned) {
        const uint64_t delivered = adc_.sample_at(double(now));
        if (delivered > epoch.n0)
            feed(epoch, std::min(delivered - epoch.n0, feed_limit_));
    }

    // Ring words the model has reached
    size_t kept = 0;
    for (const auto& write : deferred_writes_) {
        const Slot& slot = ring_[write.first];
        if (slot.epoch != int(epochs_.size()) - 1) {
            deferred_writes_[kept++] = write;
            continue;
        }
        ++ring_checked_;
        if (slot.data != write.second && ring_errors_++ < 10)
            sim_.log.fail(now, "ring", "word " + hex(write.first, 5) + " written " + hex(write.second, 9) +
                                           ", model " + hex(slot.data, 9) + " (time word " +
                                           std::to_string(slot.time) + ")");
        else if (slot.data != write.second)
            sim_.log.count();
    }
    deferred_writes_.resize(kept);

    // Reports that came before their model record
    if (!unmatched_.empty())
        for (const Key& key : new_keys_) {
            auto range = unmatched_.equal_range(key);
            std::vector<std::pair<Time, akebia::packets::ReportRecord>> waiting;
            for (auto it = range.first; it != range.second; ++it)
                waiting.push_back(std::move(it->second));
            unmatched_.erase(range.first, range.second);
            for (const auto& item : waiting)
                check_record(item.first, item.second);
        }
    new_keys_.clear();
}

void Checker::report(Time now, const pk::ReportPacket& packet)
{
    advance(now);
    for (const pk::ReportRecord& record : packet.records) {
        if (record.words.size() < 5) {
            sim_.log.fail(now, "report", "record shorter than its header");
            continue;
        }
        const int k = epoch_of_rtl(record.epoch());
        if (record.type() == 6 && record.words.size() > 5 && (record.words[5] >> 24) == 2) {
            // Status on request: its index and counters follow the moment of the write
            ++status_requests_seen_;
            ++records_checked_[6];
            if (record.length() != 19 || ((record.words[0] >> 16) & 0xff) != 1)
                sim_.log.fail(now, "report", "status record header" + words_text(record.words));
            check_time(now, record, k);
            continue;
        }
        const Key key = key_of(record.words, k);
        if (!expected_.count(key)) {
            unmatched_.insert({key, {now, record}});
            continue;
        }
        check_record(now, record);
    }
}

void Checker::check_record(Time now, const pk::ReportRecord& record)
{
    const int k = epoch_of_rtl(record.epoch());
    Expected& expected = expected_[key_of(record.words, k)];
    const int type = record.type();
    if (expected.matched) {
        sim_.log.fail(now, "report", "duplicate record" + words_text(record.words));
        return;
    }
    expected.matched = true;
    if (type >= 0 && type < 8)
        ++records_checked_[type];

    // Every field but the packetizer's time against the model, with the epoch relabelled
    const std::vector<uint32_t>& got = record.words;
    std::vector<uint32_t> want = expected.words;
    auto equal = [&](const std::vector<uint32_t>& model) {
        bool same = got.size() == model.size();
        const size_t compared = type == 6 ? 6 : got.size();
        for (size_t w = 0; same && w < compared; ++w) {
            if (w == 3 || w == 4)
                continue;
            uint32_t a = got[w], b = model[w];
            if (w == 0) {
                a &= ~1u;
                b &= ~1u;
            }
            if (w == 1)
                a = (a & 0x00ffffff) | uint32_t(k) << 24;
            if ((type == 1 || type == 3 || type == 4) && w == 5) {
                // Contexts are handed out in an order that follows engine timing, which the model's
                // instant engines do not reproduce, so the context number is left out
                a &= ~0x3f000000u;
                b &= ~0x3f000000u;
            }
            if (type == 6 && w == 5) {
                a &= 0xff000000;
                b &= 0xff000000;
                const int previous = int(got[5] >> 16) & 0xff;
                if (epoch_map_.count(previous) && epoch_map_[previous] != k - 1)
                    same = false;
            }
            if (a != b)
                same = false;
        }
        return same;
    };
    bool same = equal(want);
    if (!same && type == 3 && block_erased(got, expected, want)) {
        same = equal(want);
        if (same)
            ++blocks_erased_;
    }
    if (!same) {
        sim_.log.fail(now, "report", "type " + std::to_string(type) + " differs from the model\n       got " +
                                         words_text(got) + "\n      want " + words_text(want));
        return;
    }
    check_time(now, record, k);
    if (type == 1)
        check_truth(now, record.words, k);
    if (type == 3 && (record.words[0] & 2) && record.words.size() > 6) {
        char text[160];
        std::snprintf(text, sizeof text, "type %u on channel %u, BSIC %u, frame %u, burst 0 at %.3f ms",
                      record.words[5] & 7, (record.words[5] >> 16) & 255, (record.words[5] >> 8) & 63,
                      record.words[6] & 0x3fffff, adc_.time_of(epochs_[size_t(k)].n0 + record.index()) / kMs);
        sim_.log.note(now, "system information", text);
    }
}

// A clk_mem reset leaves a gap in the image's ring that the model's ring does not have, so a
// burst fetched across it can fail in the image alone. The block is decoded again with those
// positions failed as the record reports them, and the record must then equal that decode.
bool Checker::block_erased(const std::vector<uint32_t>& got, const Expected& expected, std::vector<uint32_t>& want) const
{
    if (expected.bursts.empty() || got.size() != expected.words.size() || got.size() < 15)
        return false;
    const int outcomes = int(got[7] >> 16) & 0xfff;
    akebia::BcchEngine engine;
    std::vector<akebia::BcchResult> results;
    int erased = 0;
    for (const BlockBurst& burst : expected.bursts) {
        const int outcome = (outcomes >> (3 * burst.job.burst)) & 7;
        bool gap = false;
        for (const auto& window : mem_gaps_)
            gap |= burst.start >= window.first && burst.start <= window.second;
        std::vector<akebia::BcchResult> out;
        if (gap && !burst.stale && (outcome == akebia::kBcchStale || outcome == akebia::kBcchTimeout)) {
            out = engine.run_failed(burst.job, outcome);
            ++erased;
        } else {
            out = burst.stale ? engine.run_failed(burst.job, akebia::kBcchStale) : engine.run(burst.job, burst.words);
        }
        results.insert(results.end(), out.begin(), out.end());
    }
    if (!erased || results.size() != 1)
        return false;

    // The scheduler's own mapping of engine words into the record
    const auto words = results.front().record();
    akebia::sched::BlockRecord record = akebia::sched::BlockRecord::unpack(expected.words);
    record.fire = results.front().status == 0;
    record.outcomes = int(words[1] & 0xfff);
    record.corrected = int(words[4] >> 16) & 0x1ff;
    record.power = int(words[5] >> 16);
    record.snr = int(words[5] & 0xffff);
    for (int m = 0; m < 23; ++m)
        record.octets[m] = uint8_t(words[size_t(6 + m / 4)] >> (24 - 8 * (m % 4)));
    want = record.pack();
    return true;
}

// Time words 3 and 4 from the pulses the harness made, by the report time rule
void Checker::check_time(Time now, const pk::ReportRecord& record, int epoch_index)
{
    const Epoch& epoch = epochs_[size_t(epoch_index)];
    const uint64_t index = record.index();
    const Time epoch_end = size_t(epoch_index) + 1 < epochs_.size() ? epochs_[size_t(epoch_index) + 1].disruption
                                                                    : kNever;
    const double epoch_start = adc_.time_of(epoch.n0);

    int ordinal = -1, chosen = -1;
    int64_t chosen_index = 0;
    bool near = false;
    for (double pulse : pulses_) {
        if (!adc_.running_at(pulse) || pulse < epoch_start || double(pulse) >= double(epoch_end))
            continue;
        ++ordinal;
        bool cleared = false;
        for (Time reset : sys_resets_)
            cleared |= pulse < double(reset) && reset <= now;
        if (cleared)
            continue;
        const int64_t latch = int64_t(adc_.sample_at(pulse)) - int64_t(epoch.n0) + (pps_learned_ ? pps_latency_ : 0);
        if (std::llabs(latch - int64_t(index)) <= options_.pps_latency_limit)
            near = true;
        if (latch <= int64_t(index)) {
            chosen = ordinal;
            chosen_index = latch;
        }
    }
    if (near && !pps_learned_)
        return;
    const bool valid = chosen >= 0 && uint64_t(int64_t(index) - chosen_index) <= pk::kPpsWindow;
    if (record.time_valid() != valid) {
        sim_.log.fail(now, "report", std::string("PPS time ") + (record.time_valid() ? "valid" : "invalid") +
                                         ", expected " + (valid ? "valid" : "invalid") + words_text(record.words));
        return;
    }
    if (!valid) {
        ++invalid_times_;
        if (record.pps_count() || record.pps_offset())
            sim_.log.fail(now, "report", "invalid time with nonzero words 3 and 4");
        return;
    }
    for (double pulse : pulses_)
        if (pulse > adc_.time_of(epoch.n0 + index) + adc_.timing().period && pulse < double(now) &&
            adc_.running_at(pulse)) {
            ++straddling_;
            break;
        }
    const int64_t latched = int64_t(index) - int64_t(record.pps_offset());
    if (!pps_learned_) {
        pps_learned_ = true;
        pps_latency_ = latched - chosen_index;
        sim_.log.note(now, "checker", "PPS latch is " + std::to_string(pps_latency_) +
                                          " samples from the pulse's first DCO edge");
        if (std::llabs(pps_latency_) > options_.pps_latency_limit)
            sim_.log.fail(now, "report", "PPS latch " + std::to_string(pps_latency_) + " samples from the pulse");
        chosen_index += pps_latency_;
    }
    // The specification does not say where the count starts, so each epoch's is learned
    if (!pps_count_base_.count(epoch_index)) {
        pps_count_base_[epoch_index] = int64_t(record.pps_count()) - chosen;
        sim_.log.note(now, "checker", "epoch " + std::to_string(epoch_index) + " counts its first pulse as " +
                                          std::to_string(pps_count_base_[epoch_index]));
    }
    if (std::llabs(latched - chosen_index) > 1 ||
        int64_t(record.pps_count()) != chosen + pps_count_base_[epoch_index])
        sim_.log.fail(now, "report", "PPS time: count " + std::to_string(record.pps_count()) + " offset " +
                                         std::to_string(record.pps_offset()) + ", expected count " +
                                         std::to_string(chosen + pps_count_base_[epoch_index]) + " from latch " +
                                         std::to_string(chosen_index));
}

void Checker::check_truth(Time now, const std::vector<uint32_t>& words, int epoch_index)
{
    const akebia::sched::CellRecord cell = akebia::sched::CellRecord::unpack(words);
    const double sample = double(epochs_[size_t(epoch_index)].n0) + double(cell.timing) / 16.0;
    for (const akebia::CellTruth& truth : truth_.cells) {
        if (truth.channel != cell.channel || truth.bsic != cell.bsic)
            continue;
        const int64_t k = int64_t(std::llround((sample - truth.ts0_sample) / truth.frame_period));
        const uint32_t fn = truth.frame_number(k);
        const double error = sample - truth.frame_start(k);
        const double tolerance = truth.faded ? options_.faded_timing_tolerance : options_.static_timing_tolerance;
        if (fn != cell.frame_number || fn % 51 % 10 != 1) {
            sim_.log.fail(now, "truth", "cell " + std::to_string(truth.index) + " frame number " +
                                            std::to_string(cell.frame_number) + ", on air " + std::to_string(fn));
            return;
        }
        if (std::fabs(error) > tolerance) {
            sim_.log.fail(now, "truth", "cell " + std::to_string(truth.index) + " timing off by " +
                                            std::to_string(error) + " samples");
            return;
        }
        if (identified_.insert({epoch_index, truth.index}).second) {
            char text[160];
            std::snprintf(text, sizeof text, "cell %d (channel %d, BSIC %d) identified in epoch %d, burst at %.3f ms",
                          truth.index, truth.channel, truth.bsic, epoch_index, adc_.time_at(sample) / kMs);
            sim_.log.note(now, "identified", text);
        }
        ++cells_identified_;
        return;
    }
    sim_.log.fail(now, "truth", "BSIC " + std::to_string(cell.bsic) + " is not on air in channel " +
                                    std::to_string(cell.channel));
}

void Checker::finish(Time now)
{
    advance(now);
    for (size_t e = 0; e < epochs_.size(); ++e)
        if (!epochs_[e].aligned)
            sim_.log.fail(now, "checker", "epoch " + std::to_string(e) + " never wrote a ring word that the model reproduces");

    for (size_t e = 1; e < epochs_.size(); ++e) {
        const double back = adc_.resume_after(double(epochs_[e].disruption));
        if (!epochs_[e].first_write)
            continue;
        const double resume = double(epochs_[e].first_write) - back;
        sim_.log.note(now, "checker", "epoch " + std::to_string(e) + " wrote its first ring word " +
                                          std::to_string(resume / kUs) + " us after the ADC clock returned");
        if (resume > options_.resume_limit)
            sim_.log.fail(now, "checker", "scanning resumed later than the specification's 100 ms");
    }

    for (const auto& item : unmatched_)
        sim_.log.fail(item.second.first, "report",
                      "record matches no model record" + words_text(item.second.second.words));

    if (records_checked_[3] < uint64_t(required_blocks_) || blocks_erased_ < uint64_t(required_erased_))
        sim_.log.fail(now, "report", std::to_string(records_checked_[3]) + " type-3 records checked, " +
                                         std::to_string(blocks_erased_) + " with a position erased by a reset, " +
                                         std::to_string(required_blocks_) + " and " + std::to_string(required_erased_) +
                                         " required");
    for (const auto& required : required_records_)
        if (records_checked_[required.first & 7] < uint64_t(required.second))
            sim_.log.fail(now, "report", std::to_string(records_checked_[required.first & 7]) + " type-" +
                                             std::to_string(required.first) + " records checked, " +
                                             std::to_string(required.second) + " required");
    if (options_.require_invalid && invalid_times_ == 0)
        sim_.log.fail(now, "report", "no record was reported with an invalid time");
    if (options_.require_straddle && straddling_ == 0)
        sim_.log.fail(now, "report", "no record was reported after a pulse later than its burst");

    int due = 0;
    for (Time request : status_requests_)
        if (double(request) + options_.power_report_margin <= double(now))
            ++due;
    if (status_requests_seen_ < due || status_requests_seen_ > int(status_requests_.size()))
        sim_.log.fail(now, "report", std::to_string(status_requests_seen_) + " status records on request, " +
                                         std::to_string(status_requests_.size()) + " writes ran");

    // A C/I record follows its cell's SCH, so it is not required when that cell's record was not
    std::set<std::tuple<int, int, int>> cells_missing;   // epoch, channel, BSIC
    for (const auto& entry : expected_)
        if (std::get<0>(entry.first) == 1 && !entry.second.matched && entry.second.words.size() > 5)
            cells_missing.insert({std::get<1>(entry.first), std::get<3>(entry.first),
                                  int(entry.second.words[5] >> 8) & 63});

    // Model records old enough to have been sent
    int missing = 0;
    for (const auto& entry : expected_) {
        if (entry.second.matched)
            continue;
        const int type = std::get<0>(entry.first);
        const int k = std::get<1>(entry.first);
        const Epoch& epoch = epochs_[size_t(k)];
        const Time end = size_t(k) + 1 < epochs_.size() ? epochs_[size_t(k) + 1].disruption : now;
        const double margin = type == 1 || type == 4 ? options_.cell_report_margin
                              : type == 3            ? options_.block_report_margin
                              : type == 5            ? options_.profile_report_margin
                                                     : options_.power_report_margin;
        const double burst = adc_.time_of(epoch.n0 + std::get<2>(entry.first));
        if (burst + margin > double(end) || double(armed_) > burst)
            continue;
        bool exempt = false;
        for (const auto& window : exempt_made_)
            exempt |= double(entry.second.made) >= window.first && double(entry.second.made) <= window.second;
        for (const auto& window : exempt_burst_)
            exempt |= type == 1 && burst >= window.first && burst <= window.second;
        if (type == 4 && entry.second.words.size() > 5)
            exempt |= cells_missing.count({k, std::get<3>(entry.first), int(entry.second.words[5] >> 8) & 63}) > 0;
        if (exempt)
            continue;
        if (missing++ < 10)
            sim_.log.fail(now, "report", "model record never reported" + words_text(entry.second.words));
        else
            sim_.log.count();
    }

    // Static cells clear of their channel's noise and interference, with a whole FCCH and SCH in the run
    for (size_t e = 0; e < epochs_.size(); ++e) {
        if (!epochs_[e].aligned)
            continue;
        const double start = adc_.time_of(epochs_[e].n0) + options_.settle;
        const Time end = e + 1 < epochs_.size() ? epochs_[e + 1].disruption : now;
        for (const akebia::CellTruth& cell : truth_.cells) {
            if (cell.faded)
                continue;
            std::vector<double> others;
            if (scenario_.has_noise)
                others.push_back(scenario_.noise_dbfs);
            for (const akebia::CellTruth& other : truth_.cells)
                if (other.index != cell.index && other.channel == cell.channel)
                    others.push_back(other.power_dbfs);
            for (const akebia::InterfererConfig& interferer : scenario_.interferers)
                if (interferer.channel == cell.channel)
                    others.push_back(interferer.power_dbfs);
            if (cell.power_dbfs - power_sum_db(others) < options_.required_cn_db)
                continue;
            bool chance = false;
            double first_fcch = 0, first_sch_end = 0;
            const int64_t first = cell.frame_at(adc_.samples_at(start)) + 1;
            for (int64_t k = first; !chance; ++k) {
                const double fcch = adc_.time_at(cell.frame_start(k));
                if (fcch > double(end))
                    break;
                const uint32_t fn = cell.frame_number(k);
                const double sch_end = adc_.time_at(cell.frame_start(k + 1) + 156.25 * cell.frame_period / 1250.0);
                if (fn % 51 % 10 == 0 && fn % 51 != 50 && fcch >= start && sch_end + options_.cell_report_margin <= double(end)) {
                    chance = true;
                    first_fcch = fcch;
                    first_sch_end = sch_end;
                }
            }
            for (const auto& window : exempt_cells_)
                if (first_fcch < window.second && first_sch_end > window.first)
                    chance = false;
            for (const auto& window : exempt_sch_)
                if (first_sch_end >= window.first && first_sch_end <= window.second)
                    chance = false;
            if (chance && !identified_.count({int(e), cell.index}))
                sim_.log.fail(now, "truth", "cell " + std::to_string(cell.index) + " (channel " +
                                                std::to_string(cell.channel) + ", BSIC " + std::to_string(cell.bsic) +
                                                ") was never identified in epoch " + std::to_string(e));
        }
    }
}

std::string Checker::identified_text() const
{
    std::string text;
    for (const auto& item : identified_)
        text += (text.empty() ? " (cells" : ",") + std::string(" ") + std::to_string(item.second);
    return text.empty() ? text : text + ")";
}

std::string Checker::tones_text() const
{
    std::string text;
    for (const auto& entry : tones_)
        text += " " + std::to_string(entry.first) + ":" + std::to_string(entry.second);
    return text.empty() ? ", no tone events" : ", tone events by channel" + text;
}

// Scheduler counters of the model chain, as the image's registers 0x010 to 0x01c number them
std::string Checker::model_counters() const
{
    std::string text;
    for (int k = 0; k < 13; ++k)
        text += " " + std::to_string(scheduler_.counter(k));
    return text;
}

std::string Checker::summary() const
{
    return "ring words checked " + std::to_string(ring_checked_) + " (" + std::to_string(ring_errors_) + " wrong)" + ", records checked: cell " +
           std::to_string(records_checked_[1]) + ", power " + std::to_string(records_checked_[2]) +
           ", system information " + std::to_string(records_checked_[3]) +
           (options_.image ? ", C/I " + std::to_string(records_checked_[4]) + ", slot power " +
                                 std::to_string(records_checked_[5])
                           : std::string()) +
           ", status " +
           std::to_string(records_checked_[6]) + ", model records " + std::to_string(expected_.size()) +
           ", cell identifications " + std::to_string(cells_identified_) + identified_text() +
           ", reported across a pulse " + std::to_string(straddling_) + ", invalid times " +
           std::to_string(invalid_times_) + tones_text() +
           (blocks_erased_ ? ", blocks with a position erased by a reset " + std::to_string(blocks_erased_) : "");
}

}  // namespace tb

namespace tb {

void Checker::expect_profile(std::vector<uint32_t> record)
{
    const int k = epoch_of_rtl(int(record[1] >> 24));
    record[1] = (record[1] & 0x00ffffff) | uint32_t(k) << 24;
    expect(record);
}

bool Checker::ring_word(int channel, uint64_t time, int rtl_epoch, uint64_t& data)
{
    const Slot& slot = ring_[((time & 4095) << 8) | unsigned(channel & 255)];
    if (slot.time != time || slot.epoch != (epoch_of_rtl(rtl_epoch) & 0xff))
        return false;
    data = slot.data;
    return true;
}

}  // namespace tb
