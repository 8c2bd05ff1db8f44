// The laptop: ARP, register sessions and report collection over the PHY
#pragma once

#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "packets.h"
#include "tb_phy.h"
#include "tb_sim.h"

namespace tb {

using Bytes = std::vector<uint8_t>;

struct RegisterOperation {
    bool write = false;
    uint16_t address = 0;
    uint32_t data = 0;
};

struct RegisterResult {
    int opcode = 0;
    int status = 0;
    uint16_t address = 0;
    uint32_t data = 0;
};

struct RegisterResponse {
    int version = 0;
    int status = -1;
    uint16_t session = 0;
    uint32_t request_boot = 0;
    uint32_t sequence = 0;
    uint32_t boot = 0;
    uint32_t next_sequence = 0;
    std::vector<RegisterResult> results;
    Bytes raw;
};

// Register request payload: version, count, session, boot, sequence, then operations
Bytes register_request(int version, uint16_t session, uint32_t boot, uint32_t sequence,
                       const std::vector<RegisterOperation>& operations);
bool parse_register_response(const Bytes& payload, RegisterResponse& out);

class Host {
public:
    using Done = std::function<void(const RegisterResponse&)>;

    Host(Sim& sim, Phy& phy);

    akebia::packets::MacAddress mac{0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
    uint32_t ip = 0xc0a80102;                    // 192.168.1.2
    uint16_t port = 40000;
    akebia::packets::MacAddress scanner_mac{0x02, 0x41, 0x4b, 0x00, 0x00, 0x01};
    uint32_t scanner_ip = 0xc0a8010a;            // 192.168.1.10
    uint16_t scanner_port = 50000;
    uint16_t report_port = 50001;
    uint16_t capture_port = 50002;
    int image = 0;                               // 0 Decode, 1 Interference, as report packets name it
    double timeout = 200.0 * kUs;
    int gap = 12;                                // idle bytes ahead of each frame we send

    // UDP frames to the scanner's register port, or any payload from any port
    void send_udp(const Bytes& payload, uint16_t from_port = 0, bool bad_fcs = false, int error_at = -1);
    void send_frame(const Bytes& frame, bool bad_fcs = false, int error_at = -1);
    void arp(std::function<void(bool)> done);

    // Session handling as the register protocol asks of a host
    void open(Done done, const std::vector<RegisterOperation>& reads = {});
    void request(const std::vector<RegisterOperation>& operations, Done done);
    uint16_t session() const { return session_; }
    uint32_t boot() const { return boot_; }
    uint32_t sequence() const { return sequence_; }
    void skip_sequence(uint32_t count) { sequence_ += count; }
    bool busy() const { return waiting_; }

    // Raw exchange: sends the payload once and hands every response from our port to the callback
    std::function<void(Time, const RegisterResponse&)> on_any_response;

    // Reports and unexpected traffic
    std::function<void(Time, const akebia::packets::ReportPacket&)> on_report;
    std::function<void(Time, const akebia::packets::CapturePacket&, size_t)> on_capture;   // and its payload bytes
    void receive(Time now, const Bytes& frame);

    uint64_t responses = 0;
    uint64_t late_responses = 0;
    uint64_t report_packets = 0;
    uint64_t capture_packets = 0;
    uint64_t arp_replies = 0;

private:
    void transmit();
    void expire(uint64_t attempt);

    Sim& sim_;
    Phy& phy_;
    uint16_t session_ = 0;
    uint32_t boot_ = 0;
    uint32_t sequence_ = 0;
    uint32_t nonce_ = 0;
    uint32_t nonce_state_ = 12345;

    bool waiting_ = false;
    bool waiting_open_ = false;
    Bytes pending_;
    Done pending_done_;
    uint64_t attempt_ = 0;
    int tries_ = 0;
    std::function<void(bool)> arp_done_;
    bool have_report_count_ = false;
    uint64_t next_report_count_ = 0;
};

}  // namespace tb
