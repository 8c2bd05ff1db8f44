// Ring model against the ring positions of the scanner specification
#include <cstdint>
#include <cstdio>

#include "ring.h"

using namespace akebia;

namespace {

int failures = 0;

void check(bool condition, const char* what, double got = 0.0, double want = 0.0)
{
    if (!condition) {
        ++failures;
        std::printf("FAIL %s (got %.10g, want %.10g)\n", what, got, want);
    }
}

uint64_t data(int channel, uint64_t time) { return ((time * 977 + uint64_t(channel) * 13) & 0xffffffff) | 0x500000000ull; }

// One time word as the power unit sends it (Unit boundaries, Ring words), optionally without one channel
void unit(Ring& ring, uint64_t time, int epoch = 0, int missing = -1, int refused = -1)
{
    for (int k = 0; k < 256; ++k) {
        RingWord word;
        word.channel = k;
        word.time = time;
        word.data = data(k, time);
        word.epoch = epoch;
        word.first = k == 0;
        word.last = k == 255;
        if (k == refused)
            ring.drop(word);
        else if (k != missing)
            ring.write(word);
    }
}

// valid_from <= T < committed, and overwrite by T + 4096 (Time base, Unit boundaries, Ring positions)
void positions()
{
    Ring ring;
    check(!ring.readable(0, 0), "nothing readable before the first write");
    for (uint64_t t = 1000; t < 1010; ++t)
        unit(ring, t);
    check(ring.valid_from() == 1000 && ring.committed() == 1010, "positions after ten whole time words",
          double(ring.committed()), 1010);
    check(ring.readable(5, 1000) && ring.readable(5, 1009), "valid_from <= T < committed is readable");
    check(!ring.readable(5, 999) && !ring.readable(5, 1010), "outside the positions is not readable");

    const RingFetch fetch = ring.fetch(7, 1005, 8);
    bool words = fetch.words.size() == 8;
    for (int n = 0; n < 5 && words; ++n)
        words = !fetch.stale[std::size_t(n)] && fetch.words[std::size_t(n)] == data(7, 1005 + uint64_t(n));
    check(words && fetch.any_stale && fetch.stale[5] && fetch.stale[7], "fetch in order with stale words past committed");

    // Overwrite: word T goes when T + 4096 is written
    for (uint64_t t = 1010; t < 1000 + 4096; ++t)
        unit(ring, t);
    check(ring.readable(9, 1000), "word T kept until T + 4096 is written");
    unit(ring, 1000 + 4096);
    check(!ring.readable(9, 1000) && ring.readable(9, 1001), "word T overwritten by T + 4096");
}

// Gaps, a new epoch and a reset (Unit boundaries, Ring words and Ring positions)
void gaps()
{
    Ring ring;
    for (uint64_t t = 200; t < 210; ++t)
        unit(ring, t);

    // A lost time word moves valid_from past it
    unit(ring, 211);
    check(ring.valid_from() == 211 && ring.committed() == 212, "gap of one time word", double(ring.valid_from()), 211);
    check(!ring.readable(0, 205), "words before a gap are no longer valid");

    // A refused word leaves a gap in its unit
    unit(ring, 212, 0, -1, 40);
    check(ring.valid_from() == 213 && ring.committed() == 213, "unit with a refused word", double(ring.valid_from()), 213);
    check(!ring.readable(41, 212), "no word of a broken unit is readable");
    unit(ring, 213);
    check(ring.valid_from() == 213 && ring.committed() == 214 && ring.readable(3, 213), "whole unit after a broken one");

    // A unit cut short by the next one
    unit(ring, 214, 0, 255);
    unit(ring, 215);
    check(ring.valid_from() == 215 && ring.committed() == 216, "unit without its last word",
          double(ring.valid_from()), 215);

    // A new epoch starts over
    unit(ring, 7, 1);
    check(ring.epoch() == 1 && ring.valid_from() == 7 && ring.committed() == 8, "new epoch", double(ring.committed()), 8);
    check(!ring.readable(0, 215), "old epoch not readable");

    // Reset of the memory domain
    ring.reset();
    check(!ring.readable(0, 7), "nothing readable after a reset");
    unit(ring, 9, 1);
    check(ring.valid_from() == 9 && ring.committed() == 10, "first unit after a reset", double(ring.valid_from()), 9);
}

}  // namespace

int main()
{
    positions();
    gaps();
    std::printf("test_spec_ring: %d failure(s)\n", failures);
    return failures ? 1 : 0;
}
