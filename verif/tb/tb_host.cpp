#include "tb_host.h"

namespace tb {

namespace pk = akebia::packets;

namespace {

void put16(Bytes& out, uint32_t value)
{
    out.push_back(uint8_t(value >> 8));
    out.push_back(uint8_t(value));
}

void put32(Bytes& out, uint32_t value)
{
    put16(out, value >> 16);
    put16(out, value & 0xffff);
}

uint32_t get16(const uint8_t* p) { return uint32_t(p[0]) << 8 | p[1]; }
uint32_t get32(const uint8_t* p) { return get16(p) << 16 | get16(p + 2); }

}  // namespace

Bytes register_request(int version, uint16_t session, uint32_t boot, uint32_t sequence,
                       const std::vector<RegisterOperation>& operations)
{
    Bytes out;
    out.push_back(uint8_t(version));
    out.push_back(uint8_t(operations.size()));
    put16(out, session);
    put32(out, boot);
    put32(out, sequence);
    for (const RegisterOperation& op : operations) {
        out.push_back(op.write ? 1 : 0);
        out.push_back(0);
        put16(out, op.address);
        put32(out, op.data);
    }
    return out;
}

bool parse_register_response(const Bytes& payload, RegisterResponse& out)
{
    if (payload.size() < 24 || (payload.size() - 24) % 8)
        return false;
    out.raw = payload;
    out.version = payload[0];
    out.status = payload[1];
    out.session = uint16_t(get16(&payload[2]));
    out.request_boot = get32(&payload[4]);
    out.sequence = get32(&payload[8]);
    out.boot = get32(&payload[12]);
    out.next_sequence = get32(&payload[16]);
    const size_t count = payload[20];
    if (payload[21] || payload[22] || payload[23] || payload.size() != 24 + 8 * count)
        return false;
    out.results.clear();
    for (size_t k = 0; k < count; ++k) {
        const uint8_t* p = &payload[24 + 8 * k];
        out.results.push_back({p[0], p[1], uint16_t(get16(p + 2)), get32(p + 4)});
    }
    return true;
}

Host::Host(Sim& sim, Phy& phy) : sim_(sim), phy_(phy) {}

void Host::send_frame(const Bytes& frame, bool bad_fcs, int error_at)
{
    WireFrame wire;
    wire.bytes = pk::gmii_stream(frame);
    if (bad_fcs)
        wire.bytes.back() ^= 0x5a;
    wire.error_at = error_at;
    wire.gap = gap;
    phy_.send(wire);
}

void Host::send_udp(const Bytes& payload, uint16_t from_port, bool bad_fcs, int error_at)
{
    send_frame(pk::udp_frame(scanner_mac, mac, ip, scanner_ip, from_port ? from_port : port, scanner_port, payload),
               bad_fcs, error_at);
}

void Host::arp(std::function<void(bool)> done)
{
    arp_done_ = std::move(done);
    send_frame(pk::arp_request(mac, ip, scanner_ip));
    sim_.at(sim_.now + to_time(timeout), [this] {
        if (arp_done_) {
            auto done = std::move(arp_done_);
            arp_done_ = nullptr;
            done(false);
        }
    });
}

void Host::open(Done done, const std::vector<RegisterOperation>& reads)
{
    nonce_state_ = nonce_state_ * 1664525u + 1013904223u;
    nonce_ = nonce_state_ | 1;
    pending_ = register_request(1, 0, 0, nonce_, reads);
    pending_done_ = std::move(done);
    waiting_ = true;
    waiting_open_ = true;
    tries_ = 0;
    transmit();
}

void Host::request(const std::vector<RegisterOperation>& operations, Done done)
{
    ++sequence_;
    pending_ = register_request(1, session_, boot_, sequence_, operations);
    pending_done_ = std::move(done);
    waiting_ = true;
    waiting_open_ = false;
    tries_ = 0;
    transmit();
}

// A request is sent again byte for byte when its response is late
void Host::transmit()
{
    ++tries_;
    send_udp(pending_);
    const uint64_t attempt = ++attempt_;
    sim_.at(sim_.now + to_time(timeout), [this, attempt] { expire(attempt); });
}

void Host::expire(uint64_t attempt)
{
    if (!waiting_ || attempt != attempt_)
        return;
    if (tries_ >= 6) {
        sim_.log.fail(sim_.now, "host", "no register response after " + std::to_string(tries_) + " tries");
        waiting_ = false;
        RegisterResponse none;
        auto done = std::move(pending_done_);
        if (done)
            done(none);
        return;
    }
    transmit();
}

void Host::receive(Time now, const Bytes& frame)
{
    pk::EthernetFrame ethernet;
    if (!pk::parse_ethernet(frame, ethernet)) {
        sim_.log.fail(now, "host", "malformed Ethernet frame");
        return;
    }
    if (ethernet.source != scanner_mac)
        sim_.log.fail(now, "host", "frame from another MAC");

    if (ethernet.type == pk::kEtherTypeArp) {
        pk::ArpPacket arp;
        if (!pk::parse_arp(ethernet, arp) || arp.operation != 2 || arp.sender_ip != scanner_ip ||
            arp.sender_mac != scanner_mac || arp.target_ip != ip || arp.target_mac != mac ||
            ethernet.destination != mac) {
            sim_.log.fail(now, "host", "bad ARP reply");
            return;
        }
        ++arp_replies;
        if (arp_done_) {
            auto done = std::move(arp_done_);
            arp_done_ = nullptr;
            done(true);
        }
        return;
    }

    pk::UdpDatagram udp;
    if (!pk::parse_udp(ethernet, udp)) {
        sim_.log.fail(now, "host", "malformed IPv4 or UDP frame");
        return;
    }
    if (ethernet.destination != mac || udp.destination_ip != ip || udp.source_ip != scanner_ip ||
        udp.source_port != scanner_port) {
        sim_.log.fail(now, "host", "UDP frame with wrong addresses or ports");
        return;
    }

    if (udp.destination_port == report_port) {
        pk::ReportPacket packet;
        if (!pk::parse_report(udp.payload, packet)) {
            sim_.log.fail(now, "host", "malformed report packet of " + std::to_string(udp.payload.size()) + " bytes");
            return;
        }
        if (packet.version != 1 || packet.image != image)
            sim_.log.fail(now, "host", "report packet version or image wrong");
        if (have_report_count_ && packet.packet_count != next_report_count_)
            sim_.log.note(now, "host", "report packet count " + std::to_string(packet.packet_count) +
                                           " after " + std::to_string(next_report_count_ - 1));
        have_report_count_ = true;
        next_report_count_ = packet.packet_count + 1;
        ++report_packets;
        if (on_report)
            on_report(now, packet);
        return;
    }

    if (udp.destination_port == capture_port && on_capture) {
        pk::CapturePacket packet;
        if (!pk::parse_capture(udp.payload, packet)) {
            sim_.log.fail(now, "host", "malformed capture packet of " + std::to_string(udp.payload.size()) + " bytes");
            return;
        }
        ++capture_packets;
        on_capture(now, packet, udp.payload.size());
        return;
    }

    if (udp.destination_port != port && !on_any_response) {
        sim_.log.fail(now, "host", "UDP to port " + std::to_string(udp.destination_port));
        return;
    }
    RegisterResponse response;
    if (!parse_register_response(udp.payload, response) || response.version != 1) {
        sim_.log.fail(now, "host", "malformed register response");
        return;
    }
    ++responses;
    if (on_any_response)
        on_any_response(now, response);
    if (udp.destination_port != port)
        return;

    // A response is ours only if it answers the request we wait for
    if (!waiting_) {
        ++late_responses;
        return;
    }
    const bool match = waiting_open_
                           ? (response.status == 1 && response.sequence == nonce_ && response.request_boot == 0)
                           : (response.session == session_ && response.sequence == sequence_ &&
                              response.request_boot == boot_);
    if (!match && !(waiting_open_ && response.sequence == nonce_ && response.request_boot == 0)) {
        ++late_responses;
        return;
    }
    if (waiting_open_ && response.status == 1) {
        session_ = response.session;
        boot_ = response.boot;
        sequence_ = 0;
    }
    waiting_ = false;
    auto done = std::move(pending_done_);
    if (done)
        done(response);
}

}  // namespace tb
