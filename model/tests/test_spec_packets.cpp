// Packet model against the specification's report records and the packet section
#include <cstdint>
#include <cstdio>
#include <vector>

#include "packets.h"

using namespace akebia::packets;

namespace {

int failures = 0;

void check(bool condition, const char* what, double got = 0.0, double want = 0.0)
{
    if (!condition) {
        ++failures;
        std::printf("FAIL %s (got %.10g, want %.10g)\n", what, got, want);
    }
}

PpsLatch latch(uint64_t index, uint8_t epoch, uint32_t count)
{
    PpsLatch l;
    l.valid = true;
    l.index = index;
    l.epoch = epoch;
    l.count = count;
    return l;
}

void expect_time(const PpsLatch& newest, const PpsLatch& older, uint8_t epoch, uint64_t index, bool valid,
                 uint32_t count, uint32_t offset, const char* what)
{
    const ReportTime time = report_time(newest, older, epoch, index);
    check(time.valid == valid, what, time.valid, valid);
    if (valid)
        check(time.count == count && time.offset == offset, what, time.offset, offset);
}

// Latches at P (count 41) and P + 51,200,000 (count 42) (Ethernet packets, Report time rule, and Scanner specification, Report records)
void report_times()
{
    const uint64_t p = 7000000000ull;
    const PpsLatch older = latch(p, 0, 41), newest = latch(p + 51200000, 0, 42);

    expect_time(newest, older, 0, p + 51200000 - 256000, true, 41, 50944000, "burst before the pulse, built after it");
    expect_time(newest, older, 0, p + 51200100, true, 42, 100, "burst after the newest pulse");
    expect_time(newest, older, 1, p + 51200100, false, 0, 0, "no pulse in the record's epoch");
    expect_time(newest, older, 0, p + 30 * 51200000ull, false, 0, 0, "30 s after the last pulse");
    expect_time(newest, older, 0, p + 51200000, true, 42, 0, "record exactly at the pulse");
    expect_time(newest, older, 0, p - 1, false, 0, 0, "record before both pulses");
    expect_time(newest, older, 0, p + 51200000 + 56320000, true, 42, 56320000, "exactly 1.1 s after the pulse");
    expect_time(newest, older, 0, p + 51200000 + 56320001, false, 0, 0, "just over 1.1 s after the pulse");

    // A 60 s gap between the two pulses
    const PpsLatch late = latch(p + 60 * 51200000ull, 0, 42);
    expect_time(late, older, 0, p + 60 * 51200000ull + 100, true, 42, 100, "first record after a 60 s gap");
    expect_time(late, older, 0, p + 30 * 51200000ull, false, 0, 0, "record in the middle of a 60 s gap");
    expect_time(late, older, 0, p + 1000, true, 41, 1000, "record just after the pulse before a 60 s gap");

    // The newest latch in a new epoch, the record still in the old one
    const PpsLatch fresh = latch(1000, 1, 43);
    expect_time(fresh, newest, 0, p + 51200000 + 5000, true, 42, 5000, "older latch of the record's own epoch");
    expect_time(fresh, newest, 1, 999, false, 0, 0, "new epoch, before its first pulse");
    expect_time(fresh, newest, 1, 2000, true, 43, 1000, "new epoch, after its first pulse");

    // No latch yet
    expect_time(PpsLatch{}, PpsLatch{}, 0, 12345, false, 0, 0, "no pulse at all");

    // Words 3 and 4 and flag bit 0
    ReportRecord record = make_record(1, 9, 0, p + 51200100, 0x35);
    record.words[3] = 0xdeadbeef;
    record.words[4] = 0x12345678;
    apply_report_time(record, newest, older);
    check(record.time_valid() && record.pps_count() == 42 && record.pps_offset() == 100, "valid time in words 3 and 4",
          record.pps_offset(), 100);
    ReportRecord orphan = make_record(1, 9, 1, p, 0x35);
    orphan.words[0] |= 1;
    orphan.words[3] = 7;
    orphan.words[4] = 8;
    apply_report_time(orphan, newest, older);
    check(!orphan.time_valid() && orphan.pps_count() == 0 && orphan.pps_offset() == 0,
          "invalid time clears flag bit 0 and words 3 and 4");
}

Bytes capture_payload(int pairs)
{
    Bytes payload(8 + 16, 0);
    payload[7] = 5;
    payload[8] = 10;
    payload[9] = 11;
    for (int n = 0; n < pairs; ++n) {
        const uint8_t pair[9] = {0x12, 0x34, 0x56, 0x78, 0x9a, 0xbc, 0xde, 0xf0, uint8_t(n)};
        payload.insert(payload.end(), pair, pair + 9);
    }
    return payload;
}

// 2 to 320 ring words in pairs of 9 bytes after the count and header (Ethernet packets, Capture packets)
void capture()
{
    CapturePacket packet;
    check(parse_capture(capture_payload(1), packet) && packet.words.size() == 2, "one pair of ring words");
    check(packet.words.size() == 2 && packet.words[0] == 0x123456789ull && packet.words[1] == 0xabcdef000ull,
          "a pair is {w0, w1} most significant byte first", packet.words.empty() ? 0 : double(packet.words[0]),
          double(0x123456789ull));
    check(packet.packet_count == 5 && packet.header.channel_first == 10 && packet.header.channel_last == 11,
          "packet count and header");

    const Bytes full = capture_payload(160);
    check(full.size() == 1464, "a full capture packet has 1464 bytes", double(full.size()), 1464);
    check(parse_capture(full, packet) && packet.words.size() == 320, "320 ring words");
    check(!parse_capture(capture_payload(161), packet), "322 ring words are refused");
    check(!parse_capture(capture_payload(0), packet), "a packet without ring words is refused");
    Bytes ragged = capture_payload(3);
    ragged.resize(ragged.size() - 4);
    check(!parse_capture(ragged, packet), "a partial pair is refused");

    // Header fields at their bytes
    CaptureHeader header;
    header.channel_first = 0x11;
    header.channel_last = 0x22;
    header.window_time = 0x0102030405ull;
    header.window_length = 0x0607;
    header.epoch = 0x08;
    header.trigger = 0x090a;
    header.packet_channel = 0x0b;
    header.packet_offset = 0x0c0d;
    header.flags = 0xe0;
    const auto bytes = pack_capture_header(header);
    const uint8_t want[16] = {0x11, 0x22, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 0x0b, 0x0c, 0x0d, 0xe0};
    bool same = true;
    for (int b = 0; b < 16; ++b)
        same = same && bytes[std::size_t(b)] == want[b];
    check(same, "capture header layout");
    const auto words = capture_header_words(header);
    check(words[0] == 0x11220102u && words[1] == 0x03040506u && words[2] == 0x0708090au && words[3] == 0x0b0c0de0u,
          "header words carry the bytes in bits 31:0", double(words[0]), double(0x11220102u));
    const CaptureHeader back = unpack_capture_header(bytes.data());
    check(back.window_time == header.window_time && back.packet_offset == header.packet_offset &&
              back.trigger == header.trigger,
          "capture header round trip");

    // Size limits of both packet kinds against the 1472-byte UDP payload
    check(kReportHeaderBytes + 4 * kReportRecordWords == 1472 && kMaximumUdpPayload == 1472,
          "364 record words fill 1472 bytes");
    check(kCaptureHeaderBytes + kCaptureWords / 2 * 9 == 1464, "320 ring words fill 1464 bytes");
}

// Report packet header (Ethernet packets, Report packets)
void report_packet()
{
    const ReportRecord a = make_record(1, 9, 2, 123456789, 3), b = make_record(6, 19, 2, 0, 4);
    Bytes payload = {0, 0, 0, 0, 0, 0, 0x01, 0x02, 1, 1, 1, 0x03, 0, 2, 0, 28};
    for (const ReportRecord* record : {&a, &b})
        for (uint32_t word : record->words)
            for (int shift = 24; shift >= 0; shift -= 8)
                payload.push_back(uint8_t(word >> shift));
    ReportPacket packet;
    check(parse_report(payload, packet), "report packet parses");
    check(packet.packet_count == 0x0102 && packet.kind == 1 && packet.version == 1 && packet.image == 1 &&
              packet.flags == 3 && packet.record_count == 2 && packet.word_count == 28,
          "report packet header fields");
    check(packet.records.size() == 2 && packet.records[0].index() == 123456789 && packet.records[0].epoch() == 2 &&
              packet.records[1].type() == 6,
          "records in arrival order");
    payload[15] = 27;
    check(!parse_report(payload, packet), "word count that disagrees with the payload is refused");
}

}  // namespace

int main()
{
    report_times();
    capture();
    report_packet();
    std::printf("test_spec_packets: %d failure(s)\n", failures);
    return failures ? 1 : 0;
}
