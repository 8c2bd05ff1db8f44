// Packet formats of the scanner's Ethernet link
#include "packets.h"

namespace akebia {
namespace packets {

namespace {

void put16(Bytes& out, uint16_t value) {
    out.push_back(value >> 8);
    out.push_back(value & 0xff);
}

void put32(Bytes& out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value & 0xffff);
}

void put_mac(Bytes& out, const MacAddress& mac) {
    out.insert(out.end(), mac.begin(), mac.end());
}

uint16_t get16(const uint8_t* p) { return uint16_t(p[0] << 8 | p[1]); }

uint32_t get32(const uint8_t* p) { return uint32_t(get16(p)) << 16 | get16(p + 2); }

uint64_t get_bytes(const uint8_t* p, int count) {
    uint64_t value = 0;
    for (int i = 0; i < count; ++i)
        value = value << 8 | p[i];
    return value;
}

MacAddress get_mac(const uint8_t* p) {
    MacAddress mac;
    for (int i = 0; i < 6; ++i)
        mac[i] = p[i];
    return mac;
}

uint16_t fold(uint32_t sum) {
    while (sum >> 16)
        sum = (sum & 0xffff) + (sum >> 16);
    return uint16_t(sum);
}

uint32_t pseudo_header_sum(uint32_t source_ip, uint32_t destination_ip, uint16_t udp_length) {
    return (source_ip >> 16) + (source_ip & 0xffff) + (destination_ip >> 16) +
           (destination_ip & 0xffff) + 17 + udp_length;
}

}  // namespace

uint32_t crc32(const uint8_t* data, std::size_t size) {
    uint32_t crc = 0xffffffff;
    for (std::size_t i = 0; i < size; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc >> 1) ^ ((crc & 1) ? 0xedb88320u : 0u);
    }
    return ~crc;
}

uint16_t internet_checksum(const uint8_t* data, std::size_t size, uint32_t sum) {
    for (std::size_t i = 0; i + 1 < size; i += 2)
        sum += get16(data + i);
    if (size & 1)
        sum += uint32_t(data[size - 1]) << 8;
    return uint16_t(~fold(sum));
}

// building

Bytes ethernet_frame(const MacAddress& destination, const MacAddress& source,
                     uint16_t type, const Bytes& payload) {
    Bytes frame;
    put_mac(frame, destination);
    put_mac(frame, source);
    put16(frame, type);
    frame.insert(frame.end(), payload.begin(), payload.end());
    if (frame.size() < kMinimumFrame)
        frame.resize(kMinimumFrame, 0);
    uint32_t fcs = crc32(frame.data(), frame.size());
    for (int i = 0; i < 4; ++i)
        frame.push_back((fcs >> (8 * i)) & 0xff);
    return frame;
}

Bytes arp_frame(uint16_t operation, const MacAddress& sender_mac, uint32_t sender_ip,
                const MacAddress& target_mac, uint32_t target_ip,
                const MacAddress& destination) {
    Bytes arp;
    put16(arp, 1);
    put16(arp, kEtherTypeIpv4);
    arp.push_back(6);
    arp.push_back(4);
    put16(arp, operation);
    put_mac(arp, sender_mac);
    put32(arp, sender_ip);
    put_mac(arp, target_mac);
    put32(arp, target_ip);
    return ethernet_frame(destination, sender_mac, kEtherTypeArp, arp);
}

Bytes arp_request(const MacAddress& sender_mac, uint32_t sender_ip, uint32_t target_ip) {
    const MacAddress broadcast = {0xff, 0xff, 0xff, 0xff, 0xff, 0xff};
    return arp_frame(1, sender_mac, sender_ip, MacAddress{}, target_ip, broadcast);
}

Bytes udp_frame(const MacAddress& destination, const MacAddress& source,
                uint32_t source_ip, uint32_t destination_ip,
                uint16_t source_port, uint16_t destination_port,
                const Bytes& payload, bool with_checksum) {
    const uint16_t udp_length = uint16_t(8 + payload.size());
    Bytes ip;
    put16(ip, 0x4500);
    put16(ip, uint16_t(20 + udp_length));
    put16(ip, 0);
    put16(ip, 0x4000);
    put16(ip, 0x4011);
    put16(ip, 0);
    put32(ip, source_ip);
    put32(ip, destination_ip);
    uint16_t header_checksum = internet_checksum(ip.data(), 20);
    ip[10] = header_checksum >> 8;
    ip[11] = header_checksum & 0xff;

    Bytes udp;
    put16(udp, source_port);
    put16(udp, destination_port);
    put16(udp, udp_length);
    put16(udp, 0);
    udp.insert(udp.end(), payload.begin(), payload.end());
    if (with_checksum) {
        uint16_t sum = internet_checksum(udp.data(), udp.size(),
                                         pseudo_header_sum(source_ip, destination_ip, udp_length));
        if (sum == 0)
            sum = 0xffff;
        udp[6] = sum >> 8;
        udp[7] = sum & 0xff;
    }
    ip.insert(ip.end(), udp.begin(), udp.end());
    return ethernet_frame(destination, source, kEtherTypeIpv4, ip);
}

Bytes gmii_stream(const Bytes& frame) {
    Bytes wire(7, 0x55);
    wire.push_back(0xd5);
    wire.insert(wire.end(), frame.begin(), frame.end());
    return wire;
}

// parsing

bool parse_ethernet(const Bytes& frame, EthernetFrame& out) {
    if (frame.size() < kMinimumFrame + 4)
        return false;
    const std::size_t body = frame.size() - 4;
    uint32_t fcs = crc32(frame.data(), body);
    for (int i = 0; i < 4; ++i)
        if (frame[body + i] != ((fcs >> (8 * i)) & 0xff))
            return false;
    out.destination = get_mac(&frame[0]);
    out.source = get_mac(&frame[6]);
    out.type = get16(&frame[12]);
    out.payload.assign(frame.begin() + 14, frame.begin() + body);
    return true;
}

bool parse_arp(const EthernetFrame& frame, ArpPacket& out) {
    const Bytes& p = frame.payload;
    if (frame.type != kEtherTypeArp || p.size() < 28)
        return false;
    if (get16(&p[0]) != 1 || get16(&p[2]) != kEtherTypeIpv4 || p[4] != 6 || p[5] != 4)
        return false;
    out.operation = get16(&p[6]);
    out.sender_mac = get_mac(&p[8]);
    out.sender_ip = get32(&p[14]);
    out.target_mac = get_mac(&p[18]);
    out.target_ip = get32(&p[24]);
    return true;
}

bool parse_udp(const EthernetFrame& frame, UdpDatagram& out) {
    const Bytes& p = frame.payload;
    if (frame.type != kEtherTypeIpv4 || p.size() < 28 || p[0] != 0x45)
        return false;
    const uint16_t total = get16(&p[2]);
    if (total < 28 || total > p.size() || (get16(&p[6]) & 0x3fff) != 0 || p[9] != 17)
        return false;
    if (internet_checksum(p.data(), 20) != 0)
        return false;
    out.source_ip = get32(&p[12]);
    out.destination_ip = get32(&p[16]);
    out.source_port = get16(&p[20]);
    out.destination_port = get16(&p[22]);
    const uint16_t udp_length = get16(&p[24]);
    if (udp_length < 8 || udp_length > total - 20)
        return false;
    out.udp_checksum_present = get16(&p[26]) != 0;
    out.udp_checksum_good = !out.udp_checksum_present ||
        internet_checksum(&p[20], udp_length,
                          pseudo_header_sum(out.source_ip, out.destination_ip, udp_length)) == 0;
    out.payload.assign(p.begin() + 28, p.begin() + 20 + udp_length);
    return out.udp_checksum_good;
}

// report time rule

ReportTime report_time(const PpsLatch& newest, const PpsLatch& older,
                       uint8_t epoch, uint64_t index) {
    for (const PpsLatch* latch : {&newest, &older}) {
        if (!latch->valid || latch->epoch != epoch || latch->index > index)
            continue;
        if (index - latch->index > kPpsWindow)
            return ReportTime{};
        return ReportTime{true, latch->count, uint32_t(index - latch->index)};
    }
    return ReportTime{};
}

ReportRecord make_record(uint8_t type, uint8_t length, uint8_t epoch, uint64_t index,
                         uint32_t seed) {
    ReportRecord record;
    record.words.resize(length);
    record.words[0] = uint32_t(type) << 24 | 1u << 16 | uint32_t(length) << 8 | (seed & 0xfe);
    record.words[1] = uint32_t(epoch) << 24 | uint32_t((index >> 32) & 0xffff);
    record.words[2] = uint32_t(index);
    uint32_t state = seed * 2654435761u + 1;
    for (std::size_t i = 5; i < record.words.size(); ++i) {
        state = state * 1664525u + 1013904223u;
        record.words[i] = state;
    }
    return record;
}

void apply_report_time(ReportRecord& record, const PpsLatch& newest, const PpsLatch& older) {
    ReportTime time = report_time(newest, older, record.epoch(), record.index());
    record.words[0] = (record.words[0] & ~1u) | (time.valid ? 1u : 0u);
    record.words[3] = time.count;
    record.words[4] = time.offset;
}

bool parse_report(const Bytes& payload, ReportPacket& out) {
    if (payload.size() < kReportHeaderBytes || payload.size() % 4 != 0)
        return false;
    out.packet_count = get_bytes(&payload[0], 8);
    out.kind = payload[8];
    out.version = payload[9];
    out.image = payload[10];
    out.flags = payload[11];
    out.record_count = get16(&payload[12]);
    out.word_count = get16(&payload[14]);
    if (out.kind != 1 || payload.size() != kReportHeaderBytes + 4u * out.word_count)
        return false;
    out.records.clear();
    std::size_t offset = kReportHeaderBytes;
    while (offset < payload.size()) {
        ReportRecord record;
        uint8_t length = payload[offset + 2];
        if (length < 5 || offset + 4u * length > payload.size())
            return false;
        for (int i = 0; i < length; ++i)
            record.words.push_back(get32(&payload[offset + 4 * i]));
        offset += 4u * length;
        out.records.push_back(record);
    }
    return out.records.size() == out.record_count;
}

// capture packets

std::array<uint8_t, 16> pack_capture_header(const CaptureHeader& h) {
    std::array<uint8_t, 16> b{};
    b[0] = h.channel_first;
    b[1] = h.channel_last;
    for (int i = 0; i < 5; ++i)
        b[2 + i] = (h.window_time >> (32 - 8 * i)) & 0xff;
    b[7] = h.window_length >> 8;
    b[8] = h.window_length & 0xff;
    b[9] = h.epoch;
    b[10] = h.trigger >> 8;
    b[11] = h.trigger & 0xff;
    b[12] = h.packet_channel;
    b[13] = h.packet_offset >> 8;
    b[14] = h.packet_offset & 0xff;
    b[15] = h.flags;
    return b;
}

CaptureHeader unpack_capture_header(const uint8_t* b) {
    CaptureHeader h;
    h.channel_first = b[0];
    h.channel_last = b[1];
    h.window_time = get_bytes(b + 2, 5);
    h.window_length = get16(b + 7);
    h.epoch = b[9];
    h.trigger = get16(b + 10);
    h.packet_channel = b[12];
    h.packet_offset = get16(b + 13);
    h.flags = b[15];
    return h;
}

std::array<uint64_t, 4> capture_header_words(const CaptureHeader& header) {
    std::array<uint8_t, 16> b = pack_capture_header(header);
    std::array<uint64_t, 4> words{};
    for (int i = 0; i < 4; ++i)
        words[i] = get32(&b[4 * i]);
    return words;
}

bool parse_capture(const Bytes& payload, CapturePacket& out) {
    if (payload.size() < kCaptureHeaderBytes + 9 || (payload.size() - kCaptureHeaderBytes) % 9)
        return false;
    out.packet_count = get_bytes(&payload[0], 8);
    out.header = unpack_capture_header(&payload[8]);
    out.words.clear();
    for (std::size_t offset = kCaptureHeaderBytes; offset < payload.size(); offset += 9) {
        uint64_t high = get_bytes(&payload[offset], 5);  // 40 bits: word 0 and 4 bits of word 1
        uint64_t low = get32(&payload[offset + 5]);
        out.words.push_back(high >> 4);
        out.words.push_back((high & 0xf) << 32 | low);
    }
    return out.words.size() <= kCaptureWords;
}

}  // namespace packets
}  // namespace akebia
