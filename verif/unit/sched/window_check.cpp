// The scheduler's job window against the sync-burst engine's fetch request
#include "sch_engine.h"
#include "scheduler.h"

#include <cstdio>
#include <random>

int main()
{
    std::mt19937_64 random(7);
    int errors = 0;
    for (int kind = 0; kind < 2; ++kind) {
        for (int n = 0; n < 200000; ++n) {
            akebia::SchJob job;
            job.kind = kind;
            job.start = 40000 + (random() % (uint64_t(1) << 44));
            const akebia::SchFetch fetch = akebia::SchEngine::fetch_request(job);
            const uint64_t first = akebia::Scheduler::first_word(kind, job.start);
            const uint64_t last = akebia::Scheduler::last_word(kind, job.start);
            if (fetch.time != first || fetch.time + fetch.count - 1 != last) {
                if (errors++ < 5)
                    std::printf("kind %d start %llu: engine words %llu to %llu, scheduler %llu to %llu\n", kind,
                                (unsigned long long)job.start, (unsigned long long)fetch.time,
                                (unsigned long long)(fetch.time + fetch.count - 1), (unsigned long long)first,
                                (unsigned long long)last);
            }
        }
    }
    std::printf("job window against the engine's fetch: %d mismatches\n", errors);
    return errors ? 1 : 0;
}
