// Packet formats of the scanner's Ethernet link
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace akebia {
namespace packets {

using Bytes = std::vector<uint8_t>;
using MacAddress = std::array<uint8_t, 6>;

constexpr uint16_t kEtherTypeIpv4 = 0x0800;
constexpr uint16_t kEtherTypeArp = 0x0806;
constexpr std::size_t kMinimumFrame = 60;        // without FCS
constexpr std::size_t kMaximumUdpPayload = 1472;
constexpr std::size_t kReportHeaderBytes = 16;    // count and packet header
constexpr std::size_t kReportRecordWords = 364;
constexpr std::size_t kCaptureHeaderBytes = 24;   // count and capture header
constexpr std::size_t kCaptureWords = 320;
constexpr uint64_t kPpsWindow = 56320000;         // 1.1 s of ADC samples

// checksums
uint32_t crc32(const uint8_t* data, std::size_t size);
uint16_t internet_checksum(const uint8_t* data, std::size_t size, uint32_t sum = 0);

// frames a host sends
Bytes ethernet_frame(const MacAddress& destination, const MacAddress& source,
                     uint16_t type, const Bytes& payload);
Bytes arp_frame(uint16_t operation, const MacAddress& sender_mac, uint32_t sender_ip,
                const MacAddress& target_mac, uint32_t target_ip,
                const MacAddress& destination);
Bytes arp_request(const MacAddress& sender_mac, uint32_t sender_ip, uint32_t target_ip);
Bytes udp_frame(const MacAddress& destination, const MacAddress& source,
                uint32_t source_ip, uint32_t destination_ip,
                uint16_t source_port, uint16_t destination_port,
                const Bytes& payload, bool with_checksum = true);
Bytes gmii_stream(const Bytes& frame);

// parsing what the scanner sends
struct EthernetFrame {
    MacAddress destination{};
    MacAddress source{};
    uint16_t type = 0;
    Bytes payload;  // padding included
};

struct ArpPacket {
    uint16_t operation = 0;
    MacAddress sender_mac{};
    uint32_t sender_ip = 0;
    MacAddress target_mac{};
    uint32_t target_ip = 0;
};

struct UdpDatagram {
    uint32_t source_ip = 0;
    uint32_t destination_ip = 0;
    uint16_t source_port = 0;
    uint16_t destination_port = 0;
    bool udp_checksum_present = false;
    bool udp_checksum_good = false;
    Bytes payload;
};

// Each parser returns false on any malformed field or bad checksum.
bool parse_ethernet(const Bytes& frame, EthernetFrame& out);
bool parse_arp(const EthernetFrame& frame, ArpPacket& out);
bool parse_udp(const EthernetFrame& frame, UdpDatagram& out);

// report time rule
struct PpsLatch {
    bool valid = false;
    uint64_t index = 0;
    uint8_t epoch = 0;
    uint32_t count = 0;
};

struct ReportTime {
    bool valid = false;
    uint32_t count = 0;
    uint32_t offset = 0;
};

ReportTime report_time(const PpsLatch& newest, const PpsLatch& older,
                       uint8_t epoch, uint64_t index);

// report records and packets
struct ReportRecord {
    std::vector<uint32_t> words;

    uint8_t type() const { return words[0] >> 24; }
    uint8_t length() const { return (words[0] >> 8) & 0xff; }
    bool time_valid() const { return words[0] & 1; }
    uint8_t epoch() const { return words[1] >> 24; }
    uint64_t index() const { return (uint64_t(words[1] & 0xffff) << 32) | words[2]; }
    uint32_t pps_count() const { return words[3]; }
    uint32_t pps_offset() const { return words[4]; }
};

ReportRecord make_record(uint8_t type, uint8_t length, uint8_t epoch, uint64_t index,
                         uint32_t seed);
void apply_report_time(ReportRecord& record, const PpsLatch& newest, const PpsLatch& older);

struct ReportPacket {
    uint64_t packet_count = 0;
    uint8_t kind = 0;
    uint8_t version = 0;
    uint8_t image = 0;
    uint8_t flags = 0;
    uint16_t record_count = 0;
    uint16_t word_count = 0;
    std::vector<ReportRecord> records;
};

bool parse_report(const Bytes& payload, ReportPacket& out);

// capture packets
struct CaptureHeader {
    uint8_t channel_first = 0;
    uint8_t channel_last = 0;
    uint64_t window_time = 0;  // 40 bits
    uint16_t window_length = 0;
    uint8_t epoch = 0;
    uint16_t trigger = 0;
    uint8_t packet_channel = 0;
    uint16_t packet_offset = 0;
    uint8_t flags = 0;
};

std::array<uint8_t, 16> pack_capture_header(const CaptureHeader& header);
CaptureHeader unpack_capture_header(const uint8_t* bytes);
// The first four words of a capture unit carry the header in bits 31:0.
std::array<uint64_t, 4> capture_header_words(const CaptureHeader& header);

struct CapturePacket {
    uint64_t packet_count = 0;
    CaptureHeader header;
    std::vector<uint64_t> words;  // 36 bits each
};

bool parse_capture(const Bytes& payload, CapturePacket& out);

}  // namespace packets
}  // namespace akebia
