#include <cmath>
#include <complex>
#include <cstdio>
#include <vector>

#include "generator.h"
#include "gsm_bursts.h"
#include "gsm_coding.h"
#include "gsm_timing.h"
#include "scenario.h"

using namespace akebia;
using Complex = std::complex<double>;

static int failures = 0;

#define CHECK(condition)                                                          \
    do {                                                                          \
        if (!(condition)) {                                                       \
            std::printf("%s:%d: check failed: %s\n", __FILE__, __LINE__, #condition); \
            ++failures;                                                           \
        }                                                                         \
    } while (0)

static const double kPi = 3.14159265358979323846;

// A single clean cell demodulated with nothing but the truth: the phase change over
// each bit period gives alpha, and alpha gives the bits back through the
// differential code. This checks the burst content, its placement and the truth
// timing end to end, with no equalizer.
class Receiver {
public:
    Receiver(const Scenario& scenario, size_t count) : generator_(scenario), samples_(count)
    {
        std::vector<int16_t> iq(2 * count);
        generator_.generate(iq.data(), count);
        const CellTruth& cell = generator_.truth().cells[0];
        double hz = cell.centre_hz + cell.freq_hz;
        for (size_t n = 0; n < count; ++n) {
            double cycles = std::fmod(hz * static_cast<double>(n) / kAdcRateHz, 1.0);
            samples_[n] = Complex(iq[2 * n], iq[2 * n + 1]) * std::polar(1.0, -2.0 * kPi * cycles);
        }
    }

    const CellTruth& cell() const { return generator_.truth().cells[0]; }

    gsm::Burst burst(uint32_t fn, int tn) const
    {
        double start = cell().slot_start(fn, tn);
        double bit = cell().frame_period / gsm::kFrameBits;
        gsm::Burst bits{};
        uint8_t previous = 1;
        for (int i = 0; i < gsm::kBurstBits; ++i) {
            Complex a = at(start + i * bit), b = at(start + (i + 1) * bit);
            bool negative = std::arg(b * std::conj(a)) < 0.0;
            bits[i] = previous ^ (negative ? 1 : 0);
            previous = bits[i];
        }
        return bits;
    }

    bool covers(uint32_t fn) const
    {
        double start = cell().ts0_start(fn);
        return start > 0 && start + cell().frame_period < samples_.size();
    }

private:
    Complex at(double position) const { return samples_[static_cast<size_t>(std::llround(position))]; }

    Generator generator_;
    std::vector<Complex> samples_;
};

static void decode_cell(const Scenario& scenario, size_t count, int* sch_seen, int* blocks_seen)
{
    Receiver receiver(scenario, count);
    const CellTruth& cell = receiver.cell();
    *sch_seen = 0;
    *blocks_seen = 0;
    for (int64_t k = -2; k < 200; ++k) {
        uint32_t fn = cell.frame_number(k);
        if (!receiver.covers(fn))
            continue;
        gsm::Ts0Slot slot = gsm::ts0_slot(fn);

        if (slot.kind == gsm::Ts0Burst::Sch) {
            gsm::Burst bits = receiver.burst(fn, 0);
            for (int i = 0; i < 64; ++i)
                CHECK(bits[42 + i] == gsm::sch_training_sequence()[i]);
            float soft[78];
            for (int i = 0; i < 39; ++i) {
                soft[i] = bits[3 + i] ? -1.0f : 1.0f;
                soft[39 + i] = bits[106 + i] ? -1.0f : 1.0f;
            }
            gsm::SchDecodeResult result = gsm::sch_decode(soft);
            CHECK(result.ok && result.corrected == 0);
            CHECK(result.info.bsic == cell.bsic);
            CHECK(result.info.frame_number() == fn);
            ++*sch_seen;
        }

        if (slot.kind == gsm::Ts0Burst::Fcch) {
            gsm::Burst bits = receiver.burst(fn, 0);
            CHECK(bits == gsm::fcch_burst());
        }

        if (slot.kind == gsm::Ts0Burst::Idle || (k % 7 == 0))
            for (int tn = slot.kind == gsm::Ts0Burst::Idle ? 0 : 1; tn < 8; ++tn)
                CHECK(receiver.burst(fn, tn) == gsm::dummy_burst());

        // Whole BCCH and CCCH blocks, starting at their first burst
        bool block_start = (slot.kind == gsm::Ts0Burst::Bcch || slot.kind == gsm::Ts0Burst::Ccch) && slot.burst == 0;
        if (block_start && receiver.covers(gsm::frame_number_add(fn, 3))) {
            float soft[4][116];
            for (int b = 0; b < 4; ++b) {
                gsm::Burst bits = receiver.burst(gsm::frame_number_add(fn, b), 0);
                for (int i = 0; i < 26; ++i)
                    CHECK(bits[61 + i] == gsm::training_sequence(cell.bsic & 7)[i]);
                auto payload = gsm::normal_payload(bits);
                gsm::hard_to_soft(payload.data(), 116, soft[b]);
            }
            gsm::XcchDecodeResult result = gsm::xcch_decode(soft);
            CHECK(result.ok && result.corrected == 0);
            const gsm::Message& expected =
                slot.kind == gsm::Ts0Burst::Bcch ? cell.si[gsm::bcch_si_type(fn) - 1] : cell.ccch;
            CHECK(result.message == expected);
            ++*blocks_seen;
        }
    }
}

int main()
{
    struct Case {
        int channel;
        double freq_hz;
        double timing;
        double drift;
        uint32_t fn;
    };
    const Case cases[] = {
        {12, 0.0, 0.0, 0.0, 0},
        {77, 60.0, 5555.5, -1.0, 51 * 4 + 7},
        {140, -900.0, 123456.78, 0.0, 51 * 8 * 1000 - 3},
        {255, 2500.0, 99.5, 5.0, gsm::kHyperframe - 40},
    };
    for (const Case& c : cases) {
        Scenario scenario;
        scenario.seed = 21;
        CellConfig cell;
        cell.channel = c.channel;
        cell.bsic = 19 + c.channel % 40;
        cell.fn = c.fn;
        cell.timing = c.timing;
        cell.freq_hz = c.freq_hz;
        cell.drift_ppm = c.drift;
        cell.power_dbfs = -9.0;
        scenario.cells.push_back(cell);
        int sch = 0, blocks = 0;
        decode_cell(scenario, 80 * 236308, &sch, &blocks);
        std::printf("  channel %d fn %u: %d SCH and %d blocks decoded\n", c.channel, c.fn, sch, blocks);
        CHECK(sch >= 7 && blocks >= 14);
    }
    std::printf("test_gen_decode: %s (%d failures)\n", failures ? "FAIL" : "pass", failures);
    return failures ? 1 : 0;
}
