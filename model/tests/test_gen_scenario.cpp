#include <cmath>
#include <cstdio>
#include <sstream>
#include <stdexcept>
#include <string>

#include "generator.h"
#include "gsm_timing.h"
#include "scenario.h"

using namespace akebia;

static int failures = 0;

#define CHECK(condition)                                                          \
    do {                                                                          \
        if (!(condition)) {                                                       \
            std::printf("%s:%d: check failed: %s\n", __FILE__, __LINE__, #condition); \
            ++failures;                                                           \
        }                                                                         \
    } while (0)

static bool rejects(const std::string& text, const std::string& fragment)
{
    try {
        Scenario::parse(text);
    } catch (const std::runtime_error& error) {
        std::string message = error.what();
        if (message.find(fragment) == std::string::npos)
            std::printf("  unexpected message: %s\n", message.c_str());
        return message.find(fragment) != std::string::npos;
    }
    return false;
}

static void test_parse()
{
    const char* text =
        "# two cells\n"
        "seed 0x2a\n"
        "duration_ms 12.5\n"
        "noise_dbfs -95   # per 200 kHz\n"
        "carrier_mhz 1842.6\n"
        "cell channel=10 bsic=63 fn=2715647 timing=-17.25 freq_hz=-120.5 power_dbfs=-33 fading=tu50 drift_ppm=0.05\n"
        "\n"
        "cell channel=255 ncc=3 bcc=6 fn=0 ccch=dummy arfcn=124 mcc=262 mnc=7 lac=513 ci=4097\n"
        "interferer type=cw channel=4 freq_hz=50000 power_dbfs=-60\n"
        "interferer type=gmsk channel=11 power_dbfs=-50\n";
    Scenario scenario = Scenario::parse(text);
    CHECK(scenario.seed == 42);
    CHECK(scenario.duration_ms == 12.5);
    CHECK(scenario.sample_count() == 640000);
    CHECK(scenario.has_noise && scenario.noise_dbfs == -95.0);
    CHECK(scenario.carrier_mhz == 1842.6);
    CHECK(scenario.cells.size() == 2);
    const CellConfig& a = scenario.cells[0];
    CHECK(a.channel == 10 && a.bsic == 63 && a.fn == gsm::kHyperframe - 1 && a.timing == -17.25);
    CHECK(a.freq_hz == -120.5 && a.power_dbfs == -33.0 && a.fading == Fading::TypicalUrban && a.speed_kmh == 50.0);
    CHECK(a.drift_ppm == 0.05 && a.ccch_paging);
    const CellConfig& b = scenario.cells[1];
    CHECK(b.bsic == 30 && !b.ccch_paging && b.arfcn == 124 && b.mcc == 262 && b.mnc == 7 && b.lac == 513 && b.ci == 4097);
    CHECK(b.fading == Fading::Static);
    CHECK(scenario.interferers.size() == 2);
    CHECK(scenario.interferers[0].kind == InterfererKind::Cw && scenario.interferers[0].freq_hz == 50000.0);
    CHECK(scenario.interferers[1].kind == InterfererKind::Gmsk && scenario.interferers[1].channel == 11);

    CHECK(rejects("seed 1\ncell channel=256 bsic=1\n", "line 2"));
    CHECK(rejects("cell channel=3 bsic=64\n", "bsic out of range"));
    CHECK(rejects("cell channel=3\n", "needs channel and bsic"));
    CHECK(rejects("cell channel=3 bsic=1 fn=2715648\n", "fn out of range"));
    CHECK(rejects("cell channel=3 bsic=1 fading=rayleigh\n", "fading"));
    CHECK(rejects("cell channel=3 bsic=1 power_dbfs=loud\n", "bad number"));
    CHECK(rejects("cell channel=3 bsic=1 colour=red\n", "unknown cell key"));
    CHECK(rejects("cell channel=3 bsic=1 ncc=1 bcc=2\n", "not both"));
    CHECK(rejects("duration_ms\n", "one value"));
    CHECK(rejects("\n\nvolume 11\n", "line 3: unknown item"));
    CHECK(rejects("interferer type=am channel=3\n", "cw or gmsk"));
}

static void test_truth()
{
    Scenario scenario = Scenario::parse(
        "cell channel=10 bsic=12 fn=100 timing=500.5\n"
        "cell channel=20 bsic=13 fn=2715640 timing=1000 drift_ppm=-10\n");
    Generator generator(scenario);
    int16_t iq[2 * 100];
    generator.generate(iq, 100);
    const Truth& truth = generator.truth();
    CHECK(truth.samples == 100 && truth.clipped == 0);
    CHECK(truth.cells.size() == 2);
    const CellTruth& a = truth.cells[0];
    CHECK(a.ts0_sample == 500.5 && a.fn == 100);
    CHECK(std::abs(a.frame_period - 236307.69230769) < 1e-6);
    CHECK(a.ts0_start(101) == 500.5 + a.frame_period);
    CHECK(a.ts0_start(99) == 500.5 - a.frame_period);
    CHECK(std::abs(a.slot_start(100, 4) - (500.5 + 625.0 * kSamplesPerBit)) < 1e-6);
    CHECK(a.frame_at(500.4) == -1 && a.frame_at(500.5) == 0);

    const CellTruth& b = truth.cells[1];
    CHECK(std::abs(b.frame_period - 236307.69230769 / (1.0 - 10e-6)) < 1e-6);
    CHECK(b.frame_number(8) == 0);
    CHECK(std::abs(b.ts0_start(0) - (1000.0 + 8 * b.frame_period)) < 1e-6);

    std::ostringstream text;
    truth.write(text);
    CHECK(text.str().find("cell 1 channel=20 centre_hz=4000000.0 bsic=13 ncc=1 bcc=5") != std::string::npos);
    CHECK(text.str().find("si 0 3 49 06 1b 03 e8") != std::string::npos);
}

static void test_clipping()
{
    Scenario scenario = Scenario::parse("cell channel=1 bsic=1 power_dbfs=3\n");
    Generator generator(scenario), exact(scenario);
    int16_t iq[2 * 10000];
    generator.generate(iq, 10000);
    static double values[2 * 10000];
    exact.generate_exact(values, 10000);
    uint64_t beyond = 0;
    for (int i = 0; i < 10000; ++i) {
        double re = std::floor(values[2 * i] + 0.5), im = std::floor(values[2 * i + 1] + 0.5);
        beyond += re > 2047.0 || re < -2048.0 || im > 2047.0 || im < -2048.0;
    }
    CHECK(beyond > 0);
    CHECK(generator.truth().clipped == beyond);
    int high = 0;
    for (int16_t value : iq) {
        CHECK(value >= -2048 && value <= 2047);
        high += value == 2047 || value == -2048;
    }
    CHECK(high > 0);
}

int main()
{
    test_parse();
    test_truth();
    test_clipping();
    std::printf("test_gen_scenario: %s (%d failures)\n", failures ? "FAIL" : "pass", failures);
    return failures ? 1 : 0;
}
