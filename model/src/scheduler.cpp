#include "scheduler.h"

#include <algorithm>
#include <cstdio>

namespace akebia {

bool SchedulerJob::operator==(const SchedulerJob& other) const
{
    return kind == other.kind && context == other.context && channel == other.channel &&
           start == other.start && frequency == other.frequency && slot == other.slot &&
           burst == other.burst && epoch == other.epoch;
}

std::string SchedulerJob::text() const
{
    char line[160];
    std::snprintf(line, sizeof line, "kind %d context %d channel %d start %llu frequency %d epoch %d",
                  kind, context, channel, (unsigned long long)start, frequency, epoch);
    return line;
}

bool PhaseUpdate::operator==(const PhaseUpdate& other) const
{
    return channel == other.channel && start == other.start && epoch == other.epoch &&
           withdraw == other.withdraw;
}

void Scheduler::reset()
{
    contexts_ = {};
    engines_ = {};
    counters_ = {};
    epoch_ = 0;
    epoch_known_ = false;
    committed_ = 0;
    open_enable_ = true;
    power_enable_ = true;
    sweep_divider_ = 1;
    sweep_count_ = 0;
    snap_select_ = 0;
    snap_ = {};
    snap_done_ = false;
    written_ = 0;
    popped_ = 0;
}

uint32_t Scheduler::fn_add(uint32_t fn, uint32_t step)
{
    uint32_t sum = fn + step;
    if (sum >= kHyperframe)
        sum -= kHyperframe;
    return sum & 0x3fffff;
}

// Fetch window of the context's next burst, from its start rounded down to a sample
void Scheduler::job_window(Context& c)
{
    const int kind = c.synced ? 1 : 0;
    const uint64_t start = c.base & ~uint64_t(15);
    c.last = (((start + uint64_t(int64_t(kFetchLast[kind]) * 16)) & kMask52) >> 12) & kTimeMask;
    c.due = (((start + uint64_t(int64_t(kFetchFirst[kind]) * 16 + kGuard)) & kMask52) >> 12) & kTimeMask;
}

bool Scheduler::emit(const sched::Record& record)
{
    if (written_ - popped_ + record.size() > uint64_t(kQueueDepth)) {
        count(kDropped);
        return false;
    }
    written_ += record.size();
    reports.push_back(record);
    return true;
}

void Scheduler::emit_phase(const Context& c, uint64_t start, bool withdraw)
{
    PhaseUpdate update;
    update.channel = c.channel;
    update.start = withdraw ? 0 : start;
    update.epoch = epoch_;
    update.withdraw = withdraw;
    phases.push_back(update);
}

void Scheduler::release(int index)
{
    Context& c = contexts_[index];
    c.used = false;
    for (auto& engine : engines_)
        if (engine.busy && engine.context == index)
            engine.orphan = true;
    count(kReleased);
    if (c.synced)
        emit_phase(c, 0, true);
}

// A failed or missed attempt; a tracked cell tries again one multiframe later
void Scheduler::fail(int index)
{
    Context& c = contexts_[index];
    const int limit = c.synced ? kSyncFailLimit : kAcqFailLimit;
    if (c.fails + 1 >= limit) {
        release(index);
        return;
    }
    c.fails++;
    if (c.synced) {
        c.base = (c.base + kFrames51) & kMask52;
        c.fn = fn_add(c.fn, 51);
        c.pending = true;
        job_window(c);
    }
}

void Scheduler::pass()
{
    const int now = now_stamp();
    for (int index = 0; index < kContexts; ++index) {
        Context& c = contexts_[index];
        if (!c.used)
            continue;
        const int age = (now - c.stamp) & 0xffff;
        if (age > (c.synced ? kSyncTimeout : kAcqTimeout)) {
            release(index);
        } else if (c.pending && overdue(c)) {
            c.pending = false;
            count(kMissed);
            fail(index);
        }
    }
}

void Scheduler::epoch_change(int epoch)
{
    sched::StatusRecord status;
    status.reason = sched::StatusRecord::kEpochChange;
    status.previous_epoch = epoch_;
    epoch_ = epoch;
    for (auto& c : contexts_)
        c.used = false;
    for (auto& engine : engines_)
        engine.orphan = engine.busy;
    status.epoch = epoch_;
    status.index = 0;
    for (int i = 0; i < kCounters; ++i)
        status.counters[i] = counters_[i];
    emit(status.pack());
}

void Scheduler::set_epoch(int epoch)
{
    if (!epoch_known_) {
        epoch_ = epoch;
        epoch_known_ = true;
    } else if (epoch != epoch_) {
        epoch_change(epoch);
    }
}

// An empty range carries no position, only the SRAM controller's epoch, which is taken while
// none is known. The controller publishes one with epoch 0 and position 0 after its own reset.
void Scheduler::positions(uint64_t committed, uint64_t valid_from, int epoch)
{
    if (((valid_from ^ committed) & kMask40) != 0) {
        positions(committed, epoch);
    } else if (!epoch_known_) {
        epoch_ = epoch & 0xff;
        epoch_known_ = true;
    }
}

void Scheduler::positions(uint64_t committed, int epoch)
{
    committed_ = committed & kMask40;
    set_epoch(epoch & 0xff);
    pass();
}

// Timing of a and b alike modulo one frame, within the window
bool Scheduler::aligned(uint64_t a, uint64_t b, uint64_t window)
{
    uint64_t distance = (a - b) & kMask52;
    if (distance >> 51)
        distance = (~distance + 1) & kMask52;
    if (distance >> 32)
        return false;
    uint64_t modulus = kFrame1024 & 0xffffffffull;
    for (int i = 0; i <= 10; ++i) {
        if (distance >= modulus)
            distance -= modulus;
        modulus >>= 1;
    }
    return distance < window || distance > kFrame - window;
}

// A synchronized context already holding the cell that an acquisition has just decoded
bool Scheduler::duplicate(const Context& c, uint64_t timing, int bsic) const
{
    for (const Context& other : contexts_)
        if (other.used && other.synced && other.channel == c.channel && other.bsic == bsic &&
            aligned(timing, other.base, kMatchWindow))
            return true;
    return false;
}

void Scheduler::tone(const ToneEvent& event)
{
    const int epoch = event.epoch & 0xff;
    if (epoch_known_ && epoch != epoch_)
        committed_ = 0;
    set_epoch(epoch);
    if (!open_enable_)
        return;
    count(kEvents);

    const uint64_t sch = (((event.index & 0xffffffffffffull) << 4) + kToneToSch) & kMask52;
    const int now = now_stamp();
    int free = -1;
    int evict = -1;
    int evict_age = 0;
    for (int index = 0; index < kContexts; ++index) {
        Context& c = contexts_[index];
        if (!c.used && free < 0)
            free = index;
        const int age = (now - c.stamp) & 0xffff;
        if (c.used && !c.synced && age > kEvictAge && (evict < 0 || age > evict_age)) {
            evict = index;
            evict_age = age;
        }
        if (!c.used || c.channel != (event.channel & 0xff))
            continue;

        if (!aligned(sch, c.base, kWindow))
            continue;

        c.stamp = now_stamp();
        if (!c.synced && !c.inflight) {
            c.base = sch;
            c.frequency = event.frequency & 0xffff;
            c.power = event.level & 0xffff;
            c.pending = true;
            c.retried = false;
            job_window(c);
        }
        pass();
        return;
    }

    if (free < 0 && evict >= 0) {
        release(evict);
        free = evict;
    }
    if (free < 0) {
        count(kNoRoom);
        pass();
        return;
    }
    const int index = free;
    Context& c = contexts_[index];
    c = Context{};
    c.used = true;
    c.channel = event.channel & 0xff;
    c.base = sch;
    c.frequency = event.frequency & 0xffff;
    c.power = event.level & 0xffff;
    c.stamp = now_stamp();
    c.pending = true;
    job_window(c);
    count(kOpened);
    pass();
}

void Scheduler::power(const PowerRecord& word)
{
    if (power_enable_ && sweep_divider_ != 0 && sweep_count_ == 0) {
        sched::PowerRecord record;
        record.epoch = word.epoch & 0xff;
        record.frame = word.frame & ((uint64_t(1) << 41) - 1);
        record.channel = word.channel & 0xff;
        record.power = word.power & 0xffff;
        emit(record.pack());
    }
    if ((word.channel & 0xff) == 255)
        sweep_count_ = (((sweep_count_ + 1) & 0xff) >= sweep_divider_) ? 0 : sweep_count_ + 1;
}

void Scheduler::result(int engine, const std::vector<uint32_t>& words)
{
    for (size_t k = 0; k < words.size() && k < 7; ++k) {
        const uint32_t w = words[k];
        switch (k) {
        case 0: res_status_ = (w >> 16) & 0xff; break;
        case 1: res_bsic_ = w & 0x3f; break;
        case 2: res_fn_ = w & 0x3fffff; break;
        case 3: res_timing_ = (res_timing_ & 0xffffffffull) | (uint64_t(w & 0xfffff) << 32); break;
        case 4: res_timing_ = (res_timing_ & ~uint64_t(0xffffffffull)) | w; break;
        case 5: res_freq_ = w >> 16; res_power_ = w & 0xffff; break;
        case 6: res_snr_ = w >> 16; break;
        }
    }

    Engine& e = engines_[engine];
    e.busy = false;
    if (e.orphan) {
        count(kOrphan);
        pass();
        return;
    }
    const int index = e.context;
    Context& c = contexts_[index];
    c.inflight = false;
    if (res_status_ == 0) {
        count(kSuccess);
        if (!c.synced && duplicate(c, res_timing_, res_bsic_)) {
            release(index);
            pass();
            return;
        }
        sched::CellRecord cell;
        cell.acquisition = !c.synced;
        cell.epoch = epoch_;
        cell.timing = res_timing_;
        cell.context = index;
        cell.channel = c.channel;
        cell.bsic = res_bsic_;
        cell.frame_number = res_fn_;
        cell.frequency = res_freq_;
        cell.power = res_power_;
        cell.snr = res_snr_;
        emit(cell.pack());

        c.synced = true;
        c.bsic = res_bsic_;
        c.frequency = (c.frequency + res_freq_) & 0xffff;
        c.power = res_power_;
        c.fails = 0;
        c.stamp = now_stamp();
        c.pending = true;
        c.fn = fn_add(res_fn_, 204);
        c.base = (res_timing_ + kFrames204) & kMask52;
        emit_phase(c, res_timing_, false);
        job_window(c);
    } else {
        // A failed decode of a tone far from 0 Hz is tried once more at 0 Hz, because a stronger
        // neighbour on the channel above can pull the tone's frequency by some kilohertz.
        const bool fetch = res_status_ == 2 || res_status_ == 3;
        const int frequency = int(int16_t(uint16_t(c.frequency)));
        count(fetch ? kFetch : kFailure);
        if (!c.synced && !c.retried && !fetch && (frequency >= kRetryFrequency || frequency < -kRetryFrequency)) {
            c.retried = true;
            c.frequency = 0;
            c.pending = true;
        } else {
            fail(index);
        }
    }
    pass();
}

std::vector<SchedulerJob> Scheduler::ready_jobs() const
{
    std::vector<std::pair<uint64_t, SchedulerJob>> list;
    for (int index = 0; index < kContexts; ++index) {
        const Context& c = contexts_[index];
        if (!c.used || !c.pending || !ready(c) || overdue(c))
            continue;
        SchedulerJob job;
        job.kind = c.synced ? 1 : 0;
        job.context = index;
        job.channel = c.channel;
        job.start = c.base >> 4;
        job.frequency = c.frequency;
        job.epoch = epoch_;
        list.push_back({c.due, job});
    }
    std::stable_sort(list.begin(), list.end(),
                     [](const auto& a, const auto& b) { return before(a.first, b.first); });
    std::vector<SchedulerJob> jobs;
    for (const auto& item : list)
        jobs.push_back(item.second);
    return jobs;
}

bool Scheduler::dispatch(int engine, const SchedulerJob& job, std::string* why)
{
    auto fail_with = [&](const std::string& text) {
        if (why)
            *why = text + " (" + job.text() + ")";
        return false;
    };
    if (engine < 0 || engine >= kSyncEngines)
        return fail_with("job on a port without a sync-burst engine");
    if (engines_[engine].busy)
        return fail_with("job to a busy engine");
    if (job.context < 0 || job.context >= kContexts)
        return fail_with("context out of range");
    Context& c = contexts_[job.context];
    if (!c.used || !c.pending)
        return fail_with("no job pending on that context");
    if (!ready(c))
        return fail_with("job sent before its last word was committed");
    if (overdue(c))
        return fail_with("job sent after its deadline");
    for (const Context& other : contexts_)
        if (other.used && other.pending && ready(other) && !overdue(other) && before(other.due, c.due))
            return fail_with("a ready job with an earlier deadline was passed over");

    SchedulerJob expected;
    expected.kind = c.synced ? 1 : 0;
    expected.context = job.context;
    expected.channel = c.channel;
    expected.start = c.base >> 4;
    expected.frequency = c.frequency;
    expected.epoch = epoch_;
    if (!(expected == job))
        return fail_with("fields differ from the model's " + expected.text());

    c.pending = false;
    c.inflight = true;
    engines_[engine].busy = true;
    engines_[engine].orphan = false;
    engines_[engine].context = job.context;
    count(c.synced ? kJobsTrack : kJobsAcq);
    return true;
}

void Scheduler::write_register(int address, uint32_t data)
{
    switch (address) {
    case 0x000:
        open_enable_ = data & 1;
        power_enable_ = (data >> 1) & 1;
        break;
    case 0x001:
        sweep_divider_ = data & 0xff;
        sweep_count_ = 0;
        break;
    case 0x002: {
        sched::StatusRecord status;
        status.reason = sched::StatusRecord::kRequest;
        status.previous_epoch = epoch_;
        status.epoch = epoch_;
        status.index = committed_ << 8;
        for (int i = 0; i < kCounters; ++i)
            status.counters[i] = counters_[i];
        emit(status.pack());
        break;
    }
    case 0x003:
        snap_select_ = data & 0x3f;
        snap_ = contexts_[snap_select_];
        snap_done_ = true;
        break;
    default:
        break;
    }
}

uint32_t Scheduler::read_register(int address) const
{
    const Context& s = snap_;
    switch (address) {
    case 0x000: return (power_enable_ ? 2u : 0u) | (open_enable_ ? 1u : 0u);
    case 0x001: return uint32_t(sweep_divider_);
    case 0x002: return (epoch_known_ ? 0x100u : 0u) | uint32_t(epoch_);
    case 0x003: return (snap_done_ ? 0x80000000u : 0u) | uint32_t(snap_select_);
    case 0x004:
        return (uint32_t(s.used) << 31) | (uint32_t(s.synced) << 30) | (uint32_t(s.pending) << 29) |
               (uint32_t(s.inflight) << 28) | (uint32_t(s.fails & 15) << 24) |
               (uint32_t(s.channel) << 16) | (uint32_t(s.bsic) << 8) | (uint32_t(s.retried) << 7);
    case 0x005: return s.fn;
    case 0x006: return uint32_t(s.base >> 32);
    case 0x007: return uint32_t(s.base);
    case 0x008: return (uint32_t(s.frequency) << 16) | uint32_t(s.power);
    case 0x009: return uint32_t(s.stamp);
    case 0x00a: return uint32_t(s.last);
    case 0x00b: return uint32_t(s.due);
    case 0x00d: return uint32_t(committed_);
    default:
        if (address >= 0x010 && address < 0x010 + kCounters)
            return counters_[address - 0x010];
        return 0;
    }
}

}  // namespace akebia
