// Scheduler model against the cell scheduler section of the specification
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "scheduler.h"

using namespace akebia;

namespace {

int failures = 0;

void check(bool condition, const char* what, double got = 0.0, double want = 0.0)
{
    if (!condition) {
        ++failures;
        std::printf("FAIL %s (got %.6g, want %.6g)\n", what, got, want);
    }
}

// Constants of the cell timing table, in 1/16 sample (Cell scheduler, Cell timing)
constexpr uint64_t kFrame = 3780923;
constexpr uint64_t kFrames51 = 192827077;
constexpr uint64_t kFrames204 = 771308308;
constexpr uint64_t kToneToSch = 3333262;

// F and L by kind (Cell scheduler, Jobs)
constexpr int64_t kFirst[2] = {-1946, 323};
constexpr int64_t kLast[2] = {32034, 29765};

uint64_t first_word(int kind, uint64_t start) { return uint64_t(int64_t(start) + kFirst[kind]) / 256; }
uint64_t last_word(int kind, uint64_t start) { return uint64_t(int64_t(start) + kLast[kind]) / 256; }

ToneEvent tone(int channel, uint64_t index, int frequency = 0, int epoch = 0)
{
    ToneEvent event;
    event.channel = channel;
    event.index = index;
    event.frequency = frequency;
    event.level = 4000;
    event.epoch = epoch;
    return event;
}

// Result record (Synchronization-burst engine, Result record)
std::vector<uint32_t> result(int kind, int status, int context, int channel, int bsic, uint32_t fn, uint64_t timing,
                             int frequency, int power, int snr)
{
    return {uint32_t(kind) << 24 | uint32_t(status) << 16 | uint32_t(context) << 8 | 8u,
            uint32_t(channel) << 16 | uint32_t(bsic),
            fn,
            uint32_t(timing >> 32) & 0xfffff,
            uint32_t(timing),
            uint32_t(frequency & 0xffff) << 16 | uint32_t(power & 0xffff),
            uint32_t(snr & 0xffff) << 16,
            0};
}

void constants()
{
    // n bits are round(n 196608 / 65) sixteenths
    check(sched_bits_q4(1250) == kFrame, "frame constant", double(sched_bits_q4(1250)), double(kFrame));
    check(Scheduler::kFrame == kFrame && Scheduler::kFrames51 == kFrames51 && Scheduler::kFrames204 == kFrames204 &&
              Scheduler::kToneToSch == kToneToSch && Scheduler::kWindow == 48396 &&
              Scheduler::kMatchWindow == 12099,
          "cell timing constants");
}

// Predicted SCH start, readiness and the deadline (Tone events, Jobs)
void readiness()
{
    Scheduler s;
    s.positions(39000, 0, 0);
    s.tone(tone(7, 10000000, 123));
    const Scheduler::Context& c = s.context(0);
    check(c.used && c.base == 10000000ull * 16 + kToneToSch, "SCH predicted 1102 bits after the tone's end",
          double(c.base), double(10000000ull * 16 + kToneToSch));

    const uint64_t start = (10000000ull * 16 + kToneToSch) / 16;
    const uint64_t last = last_word(0, start), first = first_word(0, start);
    check(last == 40001 && first == 39868, "acquisition window of the fetch", double(last), 40001);

    s.positions(last, 0, 0);
    check(s.ready_jobs().empty(), "not ready while the last word is uncommitted");
    s.positions(last + 1, 0, 0);
    const auto jobs = s.ready_jobs();
    check(jobs.size() == 1, "ready once the last word is committed", double(jobs.size()), 1);
    if (!jobs.empty()) {
        const SchedulerJob& job = jobs[0];
        check(job.kind == 0 && job.context == 0 && job.channel == 7 && job.start == start && job.frequency == 123 &&
                  job.slot == 0 && job.burst == 0 && job.epoch == 0,
              "acquisition job fields", double(job.start), double(start));
    }

    s.positions(first + 3996, 0, 0);
    check(s.ready_jobs().size() == 1 && s.counter(Scheduler::kMissed) == 0, "still due at T_first + 3996");
    s.positions(first + 3997, 0, 0);
    check(s.ready_jobs().empty() && s.counter(Scheduler::kMissed) == 1, "dropped as a miss past T_first + 3996",
          s.counter(Scheduler::kMissed), 1);
    check(!s.context(0).used && s.counter(Scheduler::kReleased) == 1,
          "a miss is a failed attempt, which releases an unsynchronized context", s.counter(Scheduler::kReleased), 1);
}

// Earliest deadline first, the lower context on a tie (Jobs, Model)
void earliest_deadline()
{
    Scheduler s;
    s.positions(30000, 0, 0);
    s.tone(tone(9, 10005000));
    s.tone(tone(3, 10000000));
    s.tone(tone(5, 10000000));
    s.positions(41000, 0, 0);
    const auto jobs = s.ready_jobs();
    check(jobs.size() == 3, "three ready jobs", double(jobs.size()), 3);
    if (jobs.size() == 3)
        check(jobs[0].context == 1 && jobs[1].context == 2 && jobs[2].context == 0, "earliest deadline first",
              jobs[0].context, 1);
    std::string why;
    check(!s.dispatch(0, jobs.back(), &why), "a later deadline may not pass an earlier one");
    check(s.dispatch(2, jobs.front(), &why), "the earliest job goes to any idle engine");
    check(!s.dispatch(2, jobs[1], &why), "a busy engine takes no job");
}

// Type-1 record, synchronization and tracking 204 frames on (Engine results, Report records)
void success()
{
    Scheduler s;
    s.positions(39000, 0, 0);
    s.tone(tone(7, 10000000, 123));
    s.positions(41000, 0, 0);
    const auto jobs = s.ready_jobs();
    std::string why;
    check(!jobs.empty() && s.dispatch(1, jobs[0], &why), "dispatch of the acquisition job");

    const uint64_t timing = (10000000ull * 16 + kToneToSch) + 1000 + 5;
    s.result(1, result(0, 0, 0, 7, 21, 1001, timing, 40, 5000, 2560));
    check(s.reports.size() == 1, "one record per success", double(s.reports.size()), 1);
    if (!s.reports.empty()) {
        const auto& r = s.reports[0];
        const uint64_t index = timing >> 4;
        check(r.size() == 9, "type-1 record length", double(r.size()), 9);
        if (r.size() == 9) {
            check(r[0] == 0x01010902u, "type, version, length and the acquisition flag", r[0], 0x01010902u);
            check(r[1] == uint32_t(index >> 32) && r[2] == uint32_t(index), "index of the measured start", r[2],
                  double(uint32_t(index)));
            check(r[3] == 0 && r[4] == 0, "words 3 and 4 left to the packetizer");
            check(r[5] == (7u << 16 | 21u << 8 | uint32_t(timing & 15) << 4), "context, channel, BSIC and fraction", r[5],
                  double(7u << 16 | 21u << 8 | uint32_t(timing & 15) << 4));
            check(r[6] == 1001 && r[7] == (40u << 16 | 5000u) && r[8] == 2560u << 16, "frame, frequency, power, SNR");
        }
    }
    const Scheduler::Context& c = s.context(0);
    check(c.synced && c.bsic == 21 && c.fn == 1205 && c.base == timing + kFrames204 && c.frequency == 163,
          "synchronized context tracks 204 frames later", double(c.base), double(timing + kFrames204));
    check(!s.phases.empty() && s.phases.back().channel == 7 && s.phases.back().start == timing &&
              !s.phases.back().withdraw,
          "slot phase after a success");

    const uint64_t start = (timing + kFrames204) >> 4;
    s.positions(last_word(1, start), 0, 0);
    check(s.ready_jobs().empty(), "tracking job waits for its last word");
    s.positions(last_word(1, start) + 1, 0, 0);
    const auto next = s.ready_jobs();
    check(next.size() == 1 && next[0].kind == 1 && next[0].start == start && next[0].frequency == 163,
          "tracking job fields", next.empty() ? -1.0 : double(next[0].start), double(start));
}

// 1 failure unsynchronized, 8 synchronized, and the refresh timeouts (Release)
void release()
{
    Scheduler s;
    s.positions(39000, 0, 0);
    uint64_t te = 10000000;
    for (int attempt = 1; attempt <= 2; ++attempt) {
        s.tone(tone(7, te));
        const uint64_t start = (te * 16 + kToneToSch) / 16;
        s.positions(last_word(0, start) + 1, 0, 0);
        const auto jobs = s.ready_jobs();
        std::string why;
        if (jobs.empty() || !s.dispatch(0, jobs[0], &why)) {
            check(false, "acquisition attempt dispatched", attempt, 0);
            return;
        }
        s.result(0, result(0, 4, jobs[0].context, 7, 0, 0, 0, 0, 0, 0));
        check(!s.context(0).used && s.counter(Scheduler::kReleased) == uint32_t(attempt),
              "released after 1 failed acquisition", s.counter(Scheduler::kReleased), attempt);
        // Ten frames to the next FCCH, which opens a context again
        te += 2363077;
    }
    check(s.counter(Scheduler::kOpened) == 2, "each later tone opens a context", s.counter(Scheduler::kOpened), 2);

    // Synchronized: 8 failed attempts, 51 frames apart, with tones keeping it refreshed
    Scheduler t;
    t.positions(39000, 0, 0);
    t.tone(tone(7, 10000000));
    t.positions(41000, 0, 0);
    std::string why;
    t.dispatch(0, t.ready_jobs().at(0), &why);
    const uint64_t timing = 10000000ull * 16 + kToneToSch;
    t.result(0, result(0, 0, 0, 7, 21, 1001, timing, 0, 5000, 2560));
    uint64_t base = timing + kFrames204;
    for (int attempt = 1; attempt <= 8; ++attempt) {
        const uint64_t start = base >> 4;
        t.positions(last_word(1, start) + 1, 0, 0);
        t.tone(tone(7, (base - kToneToSch) / 16));
        const auto jobs = t.ready_jobs();
        if (jobs.empty() || jobs[0].start != start || !t.dispatch(0, jobs[0], &why)) {
            check(false, "tracking retry 51 frames after the last", attempt, 0);
            return;
        }
        t.result(0, result(1, 1, 0, 7, 21, 0, 0, 0, 0, 0));
        base += kFrames51;
        if (attempt < 8)
            check(t.context(0).used && t.context(0).synced, "synchronized context kept after a failure", attempt, 0);
    }
    check(!t.context(0).used && t.counter(Scheduler::kReleased) == 1, "released after 8 failed tracking attempts",
          t.counter(Scheduler::kReleased), 1);
    check(!t.phases.empty() && t.phases.back().withdraw && t.phases.back().start == 0, "slot phase withdrawn");

    // No refresh for more than 96 stamp units releases an unsynchronized context. The tone lies
    // late enough that its job is not yet overdue, because a miss would release it first.
    Scheduler u;
    u.positions(40 * 1024, 0, 0);
    u.tone(tone(7, 34800000));
    u.positions(136 * 1024, 0, 0);
    check(u.context(0).used, "kept at 96 stamp units");
    u.positions(137 * 1024, 0, 0);
    check(!u.context(0).used, "released past 96 stamp units");

    // And more than 288 units a synchronized one
    Scheduler v;
    v.positions(39 * 1024, 0, 0);
    v.tone(tone(7, 10000000));
    v.positions(40 * 1024, 0, 0);
    v.dispatch(0, v.ready_jobs().at(0), &why);
    v.result(0, result(0, 0, 0, 7, 21, 1001, timing, 0, 5000, 2560));
    v.positions(40 * 1024 + 288 * 1024, 0, 0);
    check(v.context(0).used, "synchronized context kept at 288 stamp units");
    v.positions(40 * 1024 + 289 * 1024, 0, 0);
    check(!v.context(0).used, "synchronized context released past 288 stamp units");
}

// Takeover of an unsynchronized context only after 20 stamp units (Tone events, Release)
void takeover()
{
    // Jobs not yet overdue at 121 x 1024 words, so no context goes by a miss
    Scheduler s;
    s.positions(100 * 1024, 0, 0);
    for (int k = 0; k < 64; ++k)
        s.tone(tone(k, 31000000 + uint64_t(k) * 1000));
    check(s.counter(Scheduler::kOpened) == 64, "64 contexts open", s.counter(Scheduler::kOpened), 64);
    s.positions(120 * 1024, 0, 0);
    s.tone(tone(100, 31500000));
    check(s.counter(Scheduler::kNoRoom) == 1, "no room at 20 stamp units", s.counter(Scheduler::kNoRoom), 1);
    s.positions(121 * 1024, 0, 0);
    s.tone(tone(100, 31600000));
    check(s.counter(Scheduler::kOpened) == 65 && s.context(0).used && s.context(0).channel == 100,
          "takeover of the oldest context past 20 stamp units", s.context(0).channel, 100);
}

// Within 16 bits (3024.75 samples) of the context's timing modulo one frame (Tone events)
void consistency()
{
    const int64_t offsets[] = {3024, -3024, 3025, -3025, 236308 + 3000, 2 * 236308 - 3050};
    const bool same[] = {true, true, false, false, true, false};
    for (int n = 0; n < 6; ++n) {
        Scheduler s;
        s.positions(30000, 0, 0);
        s.tone(tone(7, 10000000));
        s.tone(tone(7, uint64_t(10000000 + offsets[n])));
        char text[80];
        std::snprintf(text, sizeof text, "tone %lld samples from the context", (long long)offsets[n]);
        check((s.counter(Scheduler::kOpened) == 1) == same[n], text, s.counter(Scheduler::kOpened), same[n] ? 1 : 2);
    }

    // Another channel never matches
    Scheduler s;
    s.positions(30000, 0, 0);
    s.tone(tone(7, 10000000));
    s.tone(tone(8, 10000000));
    check(s.counter(Scheduler::kOpened) == 2, "same timing on another channel opens a context");
}

// Synchronizes context 0 on channel 7 with BSIC 21 from a tone at te; returns the measured start
uint64_t synchronize(Scheduler& s, uint64_t te)
{
    s.tone(tone(7, te));
    const uint64_t start = (te * 16 + kToneToSch) / 16;
    s.positions(last_word(0, start) + 1, 0, 0);
    std::string why;
    const auto jobs = s.ready_jobs();
    if (jobs.empty() || !s.dispatch(0, jobs[0], &why))
        check(false, "acquisition of the first context");
    const uint64_t timing = te * 16 + kToneToSch + 200;
    s.result(0, result(0, 0, 0, 7, 21, 1001, timing, 0, 5000, 2560));
    return timing;
}

// An acquisition that finds a synchronized cell again releases its context (Engine results)
void duplicates()
{
    // Tone 20 bits off the synchronized context, which opens a second context
    const uint64_t te = 10000000;
    const int64_t bit = 189;
    const int64_t offsets[] = {0, 4 * bit - 20, -4 * bit + 20, 4 * bit + 10, 0};
    const int bsics[] = {21, 21, 21, 21, 22};
    const bool released[] = {true, true, true, false, false};
    for (int n = 0; n < 5; ++n) {
        Scheduler s;
        s.positions(39000, 0, 0);
        const uint64_t timing = synchronize(s, te);
        const uint64_t later = te + 10 * 236308 + 20 * 189;
        s.tone(tone(7, later));
        check(s.context(1).used, "a tone 20 bits off opens a second context");
        const uint64_t start = (later * 16 + kToneToSch) / 16;
        s.positions(last_word(0, start) + 1, 0, 0);
        const auto jobs = s.ready_jobs();
        std::string why;
        if (jobs.empty() || jobs[0].context != 1 || !s.dispatch(1, jobs[0], &why)) {
            check(false, "acquisition of the second context");
            continue;
        }
        const std::size_t records = s.reports.size();
        const uint64_t decoded = timing + 11 * kFrame + uint64_t(offsets[n] * 16);
        s.result(1, result(0, 0, 1, 7, bsics[n], 1012, decoded, 0, 5000, 2560));
        char text[120];
        std::snprintf(text, sizeof text, "decode %lld samples off with BSIC %d %s", (long long)offsets[n], bsics[n],
                      released[n] ? "releases the new context" : "keeps it");
        check(s.context(1).used != released[n] && (s.reports.size() == records) == released[n], text,
              s.context(1).used, !released[n]);
        check(s.context(0).used && s.context(0).synced, "the synchronized context stays");
    }

    // A synchronized cell's tone within 16 bits only refreshes its context
    Scheduler s;
    s.positions(39000, 0, 0);
    synchronize(s, te);
    s.tone(tone(7, te + 10 * 236308 + 15 * 189));
    check(s.counter(Scheduler::kOpened) == 1, "tone 15 bits off refreshes the synchronized context",
          s.counter(Scheduler::kOpened), 1);
}

// One retry at 0 Hz after a failed acquisition far from it (Engine results)
void retry()
{
    const int frequencies[] = {2500, 1024, 1023, -1024, -1025, 2500};
    const int statuses[] = {1, 4, 4, 1, 1, 2};
    const bool retried[] = {true, true, false, false, true, false};
    for (int n = 0; n < 6; ++n) {
        Scheduler s;
        s.positions(39000, 0, 0);
        s.tone(tone(7, 10000000, frequencies[n]));
        s.positions(41000, 0, 0);
        std::string why;
        auto jobs = s.ready_jobs();
        if (jobs.empty() || !s.dispatch(0, jobs[0], &why)) {
            check(false, "first acquisition");
            continue;
        }
        const SchedulerJob first = jobs[0];
        s.result(0, result(0, statuses[n], 0, 7, 0, 0, 0, 0, 0, 0));
        jobs = s.ready_jobs();
        char text[120];
        std::snprintf(text, sizeof text, "status %d at %d Hz %s", statuses[n], frequencies[n],
                      retried[n] ? "is sent again at 0 Hz" : "releases the context");
        const bool again = jobs.size() == 1 && jobs[0].start == first.start && jobs[0].frequency == 0 &&
                           jobs[0].kind == 0 && s.context(0).used;
        check(again == retried[n] && s.context(0).used == retried[n], text, again, retried[n]);
        if (!again)
            continue;
        s.dispatch(2, jobs[0], &why);
        s.result(2, result(0, 4, 0, 7, 0, 0, 0, 0, 0, 0));
        check(!s.context(0).used && s.ready_jobs().empty(), "a failed retry releases the context");
    }

    // A success at 0 Hz keeps the residual as the cell's frequency
    Scheduler s;
    s.positions(39000, 0, 0);
    s.tone(tone(7, 10000000, 2500));
    s.positions(41000, 0, 0);
    std::string why;
    for (int attempt = 0; attempt < 2; ++attempt) {
        const auto jobs = s.ready_jobs();
        if (jobs.empty() || !s.dispatch(0, jobs[0], &why)) {
            check(false, "acquisition and its retry dispatched", attempt, 2);
            return;
        }
        if (attempt == 0)
            s.result(0, result(0, 1, 0, 7, 0, 0, 0, 0, 0, 0));
    }
    s.result(0, result(0, 0, 0, 7, 21, 1001, 10000000ull * 16 + kToneToSch, -150, 5000, 2560));
    check(s.context(0).synced && int(int16_t(uint16_t(s.context(0).frequency))) == -150,
          "frequency after a retry", int(int16_t(uint16_t(s.context(0).frequency))), -150);
}

// Epoch changes (Epoch, reset and enables)
void epoch()
{
    Scheduler s;
    s.positions(30000, 0, 5);
    check(s.reports.empty() && s.epoch() == 5, "first input sets the epoch without a record");
    s.tone(tone(7, 10000000, 0, 5));
    s.positions(31000, 0, 6);
    check(!s.context(0).used, "a change of epoch discards every context");
    check(s.reports.size() == 1, "one status record", double(s.reports.size()), 1);
    if (!s.reports.empty()) {
        const auto& r = s.reports[0];
        check(r.size() == 19 && r[0] == 0x06011300u && r[1] == 6u << 24 && r[2] == 0 && r[5] == 0x01050000u,
              "status record of an epoch change", r.size() > 5 ? r[5] : 0, 0x01050000u);
    }
    s.tone(tone(7, 20000000, 0, 7));
    check(s.epoch() == 7 && s.reports.size() == 2, "a tone brings the next epoch", s.epoch(), 7);
    check(s.committed() == 0, "committed position cleared by a tone of a new epoch", double(s.committed()), 0);
    check(s.context(0).used && s.ready_jobs().empty(), "the tone opens a context that waits for positions");

    // Jumps of 128 and 200 and a step back each clear the table, whatever their order
    const int steps[] = {128, 200, 255};
    int epoch = 7;
    for (int step : steps) {
        s.positions(40000, 0, epoch);
        s.tone(tone(7, 10000000, 0, epoch));
        const std::size_t records = s.reports.size();
        epoch = (epoch + step) & 0xff;
        s.positions(41000, 0, epoch);
        char text[80];
        std::snprintf(text, sizeof text, "an epoch step of %d clears the table", step);
        check(!s.context(0).used && s.epoch() == epoch && s.committed() == 41000 && s.reports.size() == records + 1,
              text, s.epoch(), epoch);
    }

    // An empty range (committed equal to valid-from) sets only an unknown epoch
    Scheduler e;
    e.positions(500, 500, 9);
    check(e.read_register(0x002) == 0x109 && e.committed() == 0 && e.reports.empty(),
          "an empty range sets an unknown epoch without a record or a position", e.read_register(0x002), 0x109);
    e.positions(30000, 29000, 9);
    e.tone(tone(7, 10000000, 0, 9));
    e.positions(0, 0, 9);
    check(e.committed() == 30000 && e.context(0).used, "an empty range of the same epoch is ignored",
          e.committed(), 30000);
    e.positions(0, 0, 0);
    check(e.epoch() == 9 && e.committed() == 30000 && e.context(0).used && e.reports.empty(),
          "an empty range of another epoch is ignored", e.committed(), 30000);
    e.positions(30010, 30000, 9);
    check(e.committed() == 30010 && e.context(0).used, "positions resume after an empty range");

    // After an empty range has set the epoch, the first positions of another one change it
    Scheduler f;
    f.positions(0, 0, 0);
    f.positions(17, 16, 1);
    check(f.epoch() == 1 && f.reports.size() == 1, "positions of a new epoch after an empty range",
          double(f.reports.size()), 1);
}

// Fetch failures, decode failures and orphans (Engine results)
void accounting()
{
    Scheduler s;
    s.positions(39000, 0, 0);
    s.tone(tone(7, 10000000));
    s.tone(tone(9, 10000000));
    s.positions(41000, 0, 0);
    std::string why;
    auto jobs = s.ready_jobs();
    s.dispatch(0, jobs.at(0), &why);
    s.dispatch(1, jobs.at(1), &why);
    s.result(0, result(0, 3, 0, 7, 0, 0, 0, 0, 0, 0));
    s.result(1, result(0, 1, 1, 9, 0, 0, 0, 0, 0, 0));
    check(s.counter(Scheduler::kFetch) == 1 && s.counter(Scheduler::kFailure) == 1,
          "status 3 is a fetch failure and status 1 a decode failure", s.counter(Scheduler::kFetch), 1);

    // A result for a context that went away with an epoch change is an orphan
    s.tone(tone(7, 10000000 + 2363077));
    s.positions(41000 + 9300, 0, 0);
    jobs = s.ready_jobs();
    if (jobs.empty() || !s.dispatch(2, jobs.at(0), &why)) {
        check(false, "dispatch before the epoch change");
        return;
    }
    s.positions(60000, 0, 1);
    const std::size_t records = s.reports.size();
    s.result(2, result(0, 0, jobs[0].context, 7, 21, 1001, 160000000, 0, 5000, 2560));
    check(s.counter(Scheduler::kOrphan) == 1 && s.reports.size() == records, "orphan result discarded",
          s.counter(Scheduler::kOrphan), 1);
}

// Type-2 and type-6 records, the sweep divider, the report queue and the enable bits (Report records, Registers)
void records()
{
    Scheduler s;
    s.positions(1000, 0, 4);
    PowerRecord word;
    word.channel = 200;
    word.power = 15360;
    word.frame = 123456;
    word.epoch = 4;
    s.power(word);
    check(s.reports.size() == 1, "one type-2 record per power word", double(s.reports.size()), 1);
    if (!s.reports.empty()) {
        const auto& r = s.reports[0];
        const uint64_t index = 128ull * 123456 + 127;
        check(r.size() == 6 && r[0] == 0x02010600u && r[1] == (4u << 24 | uint32_t(index >> 32)) &&
                  r[2] == uint32_t(index) && r[5] == (200u << 24 | 15360u),
              "type-2 record words", r.size() > 5 ? r[5] : 0, 200u << 24 | 15360u);
    }

    // Divider 2 passes every other sweep, a sweep ending with channel 255
    Scheduler d;
    d.positions(1000, 0, 0);
    d.write_register(0x001, 2);
    int passed = 0;
    for (int sweep = 0; sweep < 4; ++sweep)
        for (int k = 0; k < 256; ++k) {
            PowerRecord w;
            w.channel = k;
            w.frame = uint64_t(sweep * 4096 + k * 16);
            const std::size_t before = d.reports.size();
            d.power(w);
            passed += int(d.reports.size() - before);
            d.report_popped(int(6 * (d.reports.size() - before)));
        }
    check(passed == 512, "divider 2 passes two sweeps of four", passed, 512);

    // A record that does not fit in the 512-word queue is dropped whole
    Scheduler q;
    q.positions(1000, 0, 0);
    for (int n = 0; n < 86; ++n) {
        PowerRecord w;
        w.channel = n;
        q.power(w);
    }
    check(q.reports.size() == 85 && q.counter(Scheduler::kDropped) == 1, "85 records of 6 words fit, the 86th is dropped",
          q.counter(Scheduler::kDropped), 1);

    // A status request carries reason 2 and 256 pos_committed
    Scheduler r;
    r.positions(1000, 0, 3);
    r.write_register(0x002, 1);
    check(r.reports.size() == 1 && r.reports[0][5] == (2u << 24 | 3u << 16) && r.reports[0][2] == 256000u,
          "status record on request", r.reports.empty() ? 0 : r.reports[0][2], 256000);

    // Control bit 0 clear ignores tone events, bit 1 clear stops type-2 records
    Scheduler off;
    off.positions(30000, 0, 0);
    off.write_register(0x000, 0);
    off.tone(tone(7, 10000000));
    off.power(word);
    check(!off.context(0).used && off.counter(Scheduler::kEvents) == 0 && off.reports.empty(),
          "tone events and power records disabled");
}

}  // namespace

int main()
{
    constants();
    readiness();
    earliest_deadline();
    success();
    release();
    takeover();
    consistency();
    duplicates();
    retry();
    epoch();
    accounting();
    records();
    std::printf("test_spec_scheduler: %d failure(s)\n", failures);
    return failures ? 1 : 0;
}
