#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "gsm_bursts.h"
#include "gsm_coding.h"
#include "gsm_timing.h"
#include "prng.h"
#include "system_info.h"

using namespace akebia;
using namespace akebia::gsm;

static int failures = 0;

#define CHECK(condition)                                                          \
    do {                                                                          \
        if (!(condition)) {                                                       \
            std::printf("%s:%d: check failed: %s\n", __FILE__, __LINE__, #condition); \
            ++failures;                                                           \
        }                                                                         \
    } while (0)

template <size_t N>
static uint64_t pack(const std::array<uint8_t, N>& bits, size_t first, size_t count)
{
    uint64_t value = 0;
    for (size_t i = first; i < first + count; ++i)
        value = (value << 1) | bits[i];
    return value;
}

// Training sequences as 26-bit words, and their defining property: the middle 16 bits
// correlate with the cyclic extension with zero sidelobes for shifts 1..5
static void test_training_sequences()
{
    const uint32_t expected[8] = {0x0970897, 0x0B778B7, 0x10EE90E, 0x11ED11E,
                                  0x06B906B, 0x13AC13A, 0x29F629F, 0x3BC4BBC};
    for (int tsc = 0; tsc < 8; ++tsc) {
        const auto& bits = training_sequence(tsc);
        CHECK(pack(bits, 0, 26) == expected[tsc]);
        for (int shift = -5; shift <= 5; ++shift) {
            int sum = 0;
            for (int i = 5; i < 21; ++i)
                sum += (1 - 2 * bits[i]) * (1 - 2 * bits[i + shift]);
            CHECK(sum == (shift == 0 ? 16 : 0));
        }
    }
    CHECK(pack(sch_training_sequence(), 0, 64) == 0xB962040F2D45761Bull);
}

static void test_fixed_bursts()
{
    const Burst& dummy = dummy_burst();
    const uint8_t hex[18] = {0xFB, 0x76, 0x0A, 0x4E, 0x09, 0x10, 0x1F, 0x1C, 0x5C,
                             0x5C, 0x57, 0x4A, 0x33, 0x39, 0xE9, 0xF1, 0x2F, 0xA8};
    int ones = 0;
    for (int i = 0; i < 142; ++i) {
        CHECK(dummy[3 + i] == ((hex[i / 8] >> (7 - i % 8)) & 1));
        ones += dummy[3 + i];
    }
    CHECK(ones == 71);
    for (int i = 0; i < 3; ++i)
        CHECK(dummy[i] == 0 && dummy[145 + i] == 0);
    for (uint8_t bit : fcch_burst())
        CHECK(bit == 0);

    uint8_t payload[116];
    for (int i = 0; i < 116; ++i)
        payload[i] = static_cast<uint8_t>((i * 7) % 3 == 0);
    Burst normal = normal_burst(payload, 5);
    for (int i = 0; i < 26; ++i)
        CHECK(normal[61 + i] == training_sequence(5)[i]);
    auto back = normal_payload(normal);
    for (int i = 0; i < 116; ++i)
        CHECK(back[i] == payload[i]);
}

// Remainders worked by hand from g(D); the parity is their complement
static void test_parity_known_answers()
{
    uint8_t info[25] = {};
    auto parity = sch_parity(info);
    for (int i = 0; i < 10; ++i)
        CHECK(parity[i] == 1);

    // D^10 mod g = D^8 + D^6 + D^5 + D^4 + D^2 + 1, so 0101110101 inverted
    info[24] = 1;
    parity = sch_parity(info);
    const uint8_t unit[10] = {1, 0, 1, 0, 0, 0, 1, 0, 1, 0};
    for (int i = 0; i < 10; ++i)
        CHECK(parity[i] == unit[i]);

    uint8_t data[184] = {};
    auto fire = fire_parity(data);
    for (int i = 0; i < 40; ++i)
        CHECK(fire[i] == 1);

    // D^40 mod g = D^26 + D^23 + D^17 + D^3 + 1
    data[183] = 1;
    fire = fire_parity(data);
    for (int i = 0; i < 40; ++i) {
        int power = 39 - i;
        bool term = power == 26 || power == 23 || power == 17 || power == 3 || power == 0;
        CHECK(fire[i] == (term ? 0 : 1));
    }
}

static void test_convolutional_code()
{
    uint8_t input[8] = {1, 0, 0, 0, 0, 0, 0, 0};
    uint8_t coded[16];
    conv_encode(input, 8, coded);
    const uint8_t impulse[16] = {1, 1, 0, 1, 0, 0, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 16; ++i)
        CHECK(coded[i] == impulse[i]);
}

static void test_sch_round_trip()
{
    Random random(11);
    for (int trial = 0; trial < 200; ++trial) {
        int bsic = static_cast<int>(random.next() % 64);
        uint32_t fn = static_cast<uint32_t>(random.next() % kHyperframe);
        fn = fn - fn % 51 + 1 + 10 * static_cast<uint32_t>(random.next() % 5);
        fn %= kHyperframe;
        SchInfo info = sch_info(bsic, fn);
        CHECK(info.frame_number() == fn);

        auto bits = sch_info_bits(info);
        SchInfo back = sch_info_from_bits(bits.data());
        CHECK(back.bsic == bsic && back.t1 == info.t1 && back.t2 == info.t2 && back.t3_prime == info.t3_prime);

        auto coded = sch_encode(info);
        float soft[78];
        hard_to_soft(coded.data(), 78, soft);
        int errors = trial % 4;
        for (int e = 0; e < errors; ++e)
            soft[(e * 23 + trial) % 78] *= -1.0f;
        SchDecodeResult result = sch_decode(soft);
        CHECK(result.ok);
        CHECK(result.info.bsic == bsic);
        CHECK(result.info.frame_number() == fn);
        CHECK(result.corrected == errors);
    }

    // A wrong parity bit in front of the encoder must fail the check
    SchInfo info = sch_info(33, 51 * 7 + 21);
    auto bits = sch_info_bits(info);
    auto parity = sch_parity(bits.data());
    uint8_t u[39] = {};
    for (int k = 0; k < 25; ++k)
        u[k] = bits[k];
    for (int k = 0; k < 10; ++k)
        u[25 + k] = parity[k];
    u[30] ^= 1;
    uint8_t coded[78];
    conv_encode(u, 39, coded);
    float soft[78];
    hard_to_soft(coded, 78, soft);
    CHECK(!sch_decode(soft).ok);
}

static void test_xcch_round_trip()
{
    // Interleaving is a permutation of the 456 bits onto 4 x 114 positions
    std::vector<int> seen(4 * 116, 0);
    std::array<uint8_t, 456> marker{};
    for (int k = 0; k < 456; ++k) {
        marker.fill(0);
        marker[k] = 1;
        BurstPayloads bursts = xcch_interleave(marker);
        int hits = 0;
        for (int b = 0; b < 4; ++b)
            for (int j = 0; j < 116; ++j)
                if (j != 57 && j != 58 && bursts[b][j]) {
                    ++hits;
                    ++seen[b * 116 + j];
                }
        CHECK(hits == 1);
    }
    for (int b = 0; b < 4; ++b)
        for (int j = 0; j < 116; ++j)
            CHECK(seen[b * 116 + j] == ((j == 57 || j == 58) ? 0 : 1));

    // First bits of the rule: c(0) to burst 0 position 0, c(1) to burst 1 position 98, c(4) to burst 0 position 2*(196 mod 57)+1
    marker.fill(0);
    marker[1] = 1;
    CHECK(xcch_interleave(marker)[1][2 * 49 + 2] == 1);
    marker.fill(0);
    marker[4] = 1;
    CHECK(xcch_interleave(marker)[0][2 * (196 % 57) + 1 + 0] == 1);

    // Where each coded bit lands, to place errors spread out in the coded sequence
    int where_burst[456], where_index[456];
    for (int k = 0; k < 456; ++k) {
        marker.fill(0);
        marker[k] = 1;
        BurstPayloads bursts = xcch_interleave(marker);
        for (int b = 0; b < 4; ++b)
            for (int j = 0; j < 116; ++j)
                if (j != 57 && j != 58 && bursts[b][j])
                    where_burst[k] = b, where_index[k] = j;
    }

    Random random(5);
    for (int trial = 0; trial < 100; ++trial) {
        Message message;
        for (auto& octet : message)
            octet = static_cast<uint8_t>(random.next());
        BurstPayloads bursts = xcch_encode_bursts(message);
        for (int b = 0; b < 4; ++b)
            CHECK(bursts[b][57] == 1 && bursts[b][58] == 1);

        float soft[4][116];
        for (int b = 0; b < 4; ++b)
            hard_to_soft(bursts[b].data(), 116, soft[b]);

        // Up to 10 errors at least 40 coded bits apart, or one burst erased and 2 errors
        bool erase = trial % 4 == 3;
        int errors = erase ? 2 : trial % 11;
        int start = static_cast<int>(random.next() % 456);
        for (int e = 0; e < errors; ++e) {
            int k = (start + 45 * e) % 456;
            if (erase && where_burst[k] == 3)
                k = (k + 1) % 456;
            soft[where_burst[k]][where_index[k]] *= -1.0f;
        }
        if (erase)
            for (int j = 0; j < 116; ++j)
                soft[3][j] = 0.0f;

        XcchDecodeResult result = xcch_decode(soft);
        CHECK(result.ok);
        CHECK(result.message == message);
        CHECK(result.corrected == errors);
    }

    Message message{};
    message[0] = 0x55;
    BurstPayloads bursts = xcch_encode_bursts(message);
    float soft[4][116];
    for (int b = 0; b < 4; ++b)
        hard_to_soft(bursts[b].data(), 116, soft[b]);
    for (int j = 0; j < 116; j += 2)
        soft[0][j] = -soft[0][j], soft[1][j] = -soft[1][j];
    CHECK(!xcch_decode(soft).ok);
}

static void test_frame_numbers()
{
    for (uint32_t fn : {0u, 1u, 50u, 51u, 1325u, 1326u, 123456u, kHyperframe - 1}) {
        FrameTime time = split_frame_number(fn);
        CHECK(time.t1 == fn / 1326 && time.t2 == fn % 26 && time.t3 == fn % 51);
        CHECK(join_frame_number(time.t1, time.t2, time.t3) == fn);
    }
    CHECK(frame_number_add(kHyperframe - 1, 1) == 0);
    CHECK(frame_number_add(0, -1) == kHyperframe - 1);
    CHECK(frame_number_diff(3, kHyperframe - 2) == 5);
    CHECK(frame_number_diff(kHyperframe - 2, 3) == -5);

    int counts[5] = {};
    for (uint32_t fn = 0; fn < 51; ++fn)
        ++counts[static_cast<int>(ts0_slot(fn).kind)];
    CHECK(counts[int(Ts0Burst::Fcch)] == 5 && counts[int(Ts0Burst::Sch)] == 5);
    CHECK(counts[int(Ts0Burst::Bcch)] == 4 && counts[int(Ts0Burst::Ccch)] == 36 && counts[int(Ts0Burst::Idle)] == 1);
    CHECK(ts0_slot(0).kind == Ts0Burst::Fcch && ts0_slot(41).kind == Ts0Burst::Sch);
    CHECK(ts0_slot(2).kind == Ts0Burst::Bcch && ts0_slot(5).burst == 3);
    CHECK(ts0_slot(6).kind == Ts0Burst::Ccch && ts0_slot(6).block == 0);
    CHECK(ts0_slot(49).kind == Ts0Burst::Ccch && ts0_slot(49).block == 8 && ts0_slot(49).burst == 3);
    CHECK(ts0_slot(50).kind == Ts0Burst::Idle);
    CHECK(bcch_tc(51 * 8 + 2) == 0 && bcch_si_type(51 * 8 + 2) == 1);
    CHECK(bcch_si_type(51 * 1 + 3) == 2 && bcch_si_type(51 * 6 + 4) == 3 && bcch_si_type(51 * 7 + 5) == 4);
}

static void test_system_information()
{
    CellIdentity cell;
    cell.mcc = 262;
    cell.mnc = 42;
    cell.lac = 0x1234;
    cell.ci = 0xBEEF;
    cell.arfcn = 17;
    cell.neighbour_arfcns = {3, 17, 124};
    auto si = system_information(cell);
    const uint8_t lengths[4] = {0x55, 0x59, 0x49, 0x31};
    const uint8_t types[4] = {0x19, 0x1A, 0x1B, 0x1C};
    for (int i = 0; i < 4; ++i) {
        CHECK(si[i][0] == lengths[i] && si[i][1] == 0x06 && si[i][2] == types[i]);
    }
    // ARFCN 17 in the bit map: octet 16 - 2 of the field, bit 0
    CHECK(si[0][3 + 13] == 0x01);
    CHECK(si[1][3 + 0] == 0x08 && si[1][3 + 15] == 0x04 && si[1][3 + 13] == 0x00);
    CHECK(si[2][3] == 0xBE && si[2][4] == 0xEF);
    CHECK(si[2][5] == 0x62 && si[2][6] == 0xF2 && si[2][7] == 0x24 && si[2][8] == 0x12 && si[2][9] == 0x34);
    CHECK(si[3][3] == 0x62 && si[3][7] == 0x34);
    Message paging = idle_paging_block();
    CHECK(paging[0] == 0x15 && paging[2] == 0x21 && paging[22] == 0x2B);
}

int main()
{
    test_training_sequences();
    test_fixed_bursts();
    test_parity_known_answers();
    test_convolutional_code();
    test_sch_round_trip();
    test_xcch_round_trip();
    test_frame_numbers();
    test_system_information();
    std::printf("test_gsm_coding: %s (%d failures)\n", failures ? "FAIL" : "pass", failures);
    return failures ? 1 : 0;
}
