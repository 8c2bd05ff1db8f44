// Self-checking unit testbench of mac_packetizer
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "Vmac_packetizer.h"
#include "packets.h"
#include "verilated.h"

using namespace akebia::packets;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& what) {
    if (condition) {
        ++passed;
    } else {
        ++failed;
        std::printf("MISMATCH: %s\n", what.c_str());
    }
}

// register map
constexpr uint16_t kRegStatus = 0x000, kRegControl = 0x001, kRegOurMacHigh = 0x002,
                   kRegOurMacLow = 0x003, kRegOurIp = 0x004, kRegPort = 0x005, kRegHostIp = 0x006,
                   kRegHostPorts = 0x007, kRegHostMacHigh = 0x008, kRegHostMacLow = 0x009,
                   kCounters = 0x020;

enum Counter {
    kReceived, kBadFcs, kNoSlot, kLength, kOther, kIpDropped, kUdpDropped,
    kRequests, kArpReplies, kArpBusy, kResponses, kReports, kCaptures,
    kReportsDropped, kCapturesDropped, kResponsesDropped, kRecordsDropped, kUnitsDropped,
    kCounterCount
};

const MacAddress kOurMac = {0x02, 0x41, 0x4b, 0x00, 0x00, 0x01};
const uint32_t kOurIp = 0xc0a8010a;
const uint16_t kPort = 50000;
const MacAddress kHostMac = {0x00, 0x1b, 0x21, 0x3c, 0x4d, 0x5e};
const uint32_t kHostIp = 0xc0a80102;
const uint16_t kHostPort = 40000;
const MacAddress kOtherMac = {0x00, 0x1b, 0x21, 0x99, 0x88, 0x77};
const uint32_t kOtherIp = 0xc0a80163;
const MacAddress kThirdMac = {0x00, 0x1b, 0x21, 0x55, 0x66, 0x01};
const uint32_t kThirdIp = 0xc0a80120;

struct RxSymbol {
    bool dv;
    bool er;
    uint8_t data;
};

struct StreamWord {
    uint64_t data;
    bool first;
    bool last;
    uint32_t host_ip;
    uint16_t host_port;
};

struct Request {
    Bytes payload;
    uint32_t host_ip = 0;
    uint16_t host_port = 0;
    bool good = false;
};

struct TxFrame {
    Bytes frame;
    uint64_t start_cycle;
};

class Bench {
public:
    Vmac_packetizer* dut;
    uint64_t now = 0;
    uint64_t sys_half = 4000000;  // fs
    uint64_t rx_half = 4000000;
    uint64_t next_sys = 4000000;
    uint64_t next_rx = 4000000;
    uint64_t cycle = 0;
    uint32_t random_state = 12345;
    bool stalls = false;

    std::deque<RxSymbol> rx_queue;
    std::deque<StreamWord> rp_queue, cap_queue, rs_queue;
    std::vector<TxFrame> tx_frames;
    std::vector<Request> requests;
    int rq_partial = 0;
    int tx_bad_preamble = 0;
    int tx_min_gap = 1 << 30;
    int tx_error = 0;
    int ready_in_reset = 0;

    Bytes tx_current;
    bool tx_active = false;
    int tx_gap = 1 << 20;
    uint64_t tx_start = 0;
    Request rq_current;
    bool rq_open = false;

    explicit Bench(Vmac_packetizer* top) : dut(top) {
        dut->clk_sys = 0;
        dut->clk_rx = 0;
        dut->rst_sys = 1;
        dut->rst_rx = 1;
        dut->adc_clock_good = 1;
        dut->pps_good = 1;
        dut->eval();
    }

    uint32_t random() {
        random_state = random_state * 1103515245u + 12345u;
        return random_state >> 16;
    }

    void set_rx_drift(double ppm) { rx_half = uint64_t(4000000.0 * (1.0 + ppm * 1e-6)); }

    // one clk_sys cycle, with clk_rx edges in between
    void tick() {
        for (;;) {
            if (next_rx <= next_sys) {
                now = next_rx;
                next_rx += rx_half;
                dut->clk_rx = !dut->clk_rx;
                dut->eval();
                if (dut->clk_rx)
                    drive_rx();
                dut->eval();
            } else {
                now = next_sys;
                next_sys += sys_half;
                if (!dut->clk_sys) {
                    bool rp_take = dut->rp_valid && dut->rp_ready;
                    bool cap_take = dut->cap_valid && dut->cap_ready;
                    bool rs_take = dut->rs_valid && dut->rs_ready;
                    if (dut->rst_sys && (dut->rp_ready || dut->cap_ready || dut->rs_ready))
                        ++ready_in_reset;
                    dut->clk_sys = 1;
                    dut->eval();
                    ++cycle;
                    if (rp_take)
                        rp_queue.pop_front();
                    if (cap_take)
                        cap_queue.pop_front();
                    if (rs_take)
                        rs_queue.pop_front();
                    monitor();
                    drive_sys();
                    dut->eval();
                    return;
                }
                dut->clk_sys = 0;
                dut->eval();
            }
        }
    }

    void run(uint64_t cycles) {
        for (uint64_t i = 0; i < cycles; ++i)
            tick();
    }

    bool rx_idle() const { return rx_queue.empty(); }

    void run_until_quiet(uint64_t limit = 400000) {
        uint64_t quiet = 0;
        for (uint64_t i = 0; i < limit && quiet < 3000; ++i) {
            tick();
            bool busy = !rx_queue.empty() || !rp_queue.empty() || !cap_queue.empty() ||
                        !rs_queue.empty() || dut->gm_tx_en || dut->rq_valid;
            quiet = busy ? 0 : quiet + 1;
        }
    }

    void drive_rx() {
        if (rx_queue.empty()) {
            dut->gm_rx_dv = 0;
            dut->gm_rx_er = 0;
            dut->gm_rx_data = 0;
            return;
        }
        RxSymbol symbol = rx_queue.front();
        rx_queue.pop_front();
        dut->gm_rx_dv = symbol.dv;
        dut->gm_rx_er = symbol.er;
        dut->gm_rx_data = symbol.data;
    }

    bool offer() { return !stalls || (random() & 3) != 0; }

    void drive_sys() {
        dut->pps_strobe = 0;
        dut->rg_request = 0;
        dut->rp_valid = !rp_queue.empty() && offer();
        if (!rp_queue.empty()) {
            dut->rp_data = uint32_t(rp_queue.front().data);
            dut->rp_first = rp_queue.front().first;
            dut->rp_last = rp_queue.front().last;
        }
        dut->cap_valid = !cap_queue.empty() && offer();
        if (!cap_queue.empty()) {
            dut->cap_data = cap_queue.front().data;
            dut->cap_first = cap_queue.front().first;
            dut->cap_last = cap_queue.front().last;
        }
        dut->rs_valid = !rs_queue.empty() && offer();
        if (!rs_queue.empty()) {
            dut->rs_data = uint8_t(rs_queue.front().data);
            dut->rs_first = rs_queue.front().first;
            dut->rs_last = rs_queue.front().last;
            dut->rs_host_ip = rs_queue.front().host_ip;
            dut->rs_host_port = rs_queue.front().host_port;
        }
    }

    void monitor() {
        // transmit
        if (dut->gm_tx_er)
            ++tx_error;
        if (dut->gm_tx_en) {
            if (!tx_active) {
                tx_active = true;
                tx_current.clear();
                tx_start = cycle;
                if (tx_gap < tx_min_gap)
                    tx_min_gap = tx_gap;
            }
            tx_current.push_back(dut->gm_tx_data);
        } else {
            if (tx_active) {
                tx_active = false;
                tx_gap = 0;
                bool preamble = tx_current.size() > 8;
                for (int i = 0; preamble && i < 7; ++i)
                    preamble = tx_current[i] == 0x55;
                if (!preamble || tx_current[7] != 0xd5)
                    ++tx_bad_preamble;
                else
                    tx_frames.push_back({Bytes(tx_current.begin() + 8, tx_current.end()), tx_start});
            }
            ++tx_gap;
        }

        // register requests
        if (dut->rq_valid) {
            if (dut->rq_first) {
                if (rq_open)
                    ++rq_partial;
                rq_current = Request();
                rq_open = true;
                rq_current.host_ip = dut->rq_host_ip;
                rq_current.host_port = dut->rq_host_port;
            }
            if (!rq_open)
                ++rq_partial;
            rq_current.payload.push_back(dut->rq_data);
            if (dut->rq_last) {
                rq_current.good = dut->rq_good;
                requests.push_back(rq_current);
                rq_open = false;
            }
        }
    }

    // stimulus
    void send_frame(const Bytes& frame, int gap = 12) {
        for (uint8_t b : gmii_stream(frame))
            rx_queue.push_back({true, false, b});
        for (int i = 0; i < gap; ++i)
            rx_queue.push_back({false, false, 0});
    }

    void send_record(const ReportRecord& record) {
        for (std::size_t i = 0; i < record.words.size(); ++i)
            rp_queue.push_back({record.words[i], i == 0, i + 1 == record.words.size(), 0, 0});
    }

    void send_unit(const CaptureHeader& header, const std::vector<uint64_t>& words) {
        std::array<uint64_t, 4> head = capture_header_words(header);
        std::vector<uint64_t> all(head.begin(), head.end());
        all.insert(all.end(), words.begin(), words.end());
        for (std::size_t i = 0; i < all.size(); ++i)
            cap_queue.push_back({all[i], i == 0, i + 1 == all.size(), 0, 0});
    }

    void send_response(const Bytes& payload, uint32_t ip, uint16_t port) {
        for (std::size_t i = 0; i < payload.size(); ++i)
            rs_queue.push_back({payload[i], i == 0, i + 1 == payload.size(), ip, port});
    }

    void pps(uint64_t index, uint8_t epoch, uint32_t count) {
        dut->pps_strobe = 1;
        dut->pps_index = index;
        dut->pps_epoch = epoch;
        dut->pps_count = count;
        tick();
    }

    uint32_t access(bool write, uint16_t address, uint32_t data) {
        dut->rg_request = 1;
        dut->rg_write = write;
        dut->rg_address = address;
        dut->rg_write_data = data;
        int waited = 0;
        uint32_t value = 0;
        bool replied = false;
        for (; waited < 40 && !replied; ++waited) {
            tick();
            if (dut->rg_reply) {
                replied = true;
                value = dut->rg_read_data;
            }
        }
        check(replied && waited <= 32, "register reply within 32 cycles");
        tick();
        check(!dut->rg_reply, "exactly one register reply");
        return value;
    }

    uint32_t read(uint16_t address) { return access(false, address, 0); }
    void write(uint16_t address, uint32_t data) { access(true, address, data); }
    uint32_t counter(Counter which) { return read(kCounters + which); }

    // wait out the 1 ms report timer as well
    void settle() {
        run_until_quiet();
        run(127000);
        run_until_quiet();
    }

    void reset_sys(int cycles = 20) {
        dut->rst_sys = 1;
        run(cycles);
        dut->rst_sys = 0;
    }
};

Bytes pattern(std::size_t size, uint8_t seed) {
    Bytes bytes(size);
    for (std::size_t i = 0; i < size; ++i)
        bytes[i] = uint8_t(seed + i * 7);
    return bytes;
}

// frames from the transmitter
struct Udp {
    bool ok = false;
    EthernetFrame ethernet;
    UdpDatagram udp;
};

Udp decode_udp(const Bytes& frame) {
    Udp out;
    out.ok = parse_ethernet(frame, out.ethernet) && parse_udp(out.ethernet, out.udp);
    return out;
}

std::vector<Udp> udp_frames(Bench& bench, std::size_t from, uint16_t port) {
    std::vector<Udp> out;
    for (std::size_t i = from; i < bench.tx_frames.size(); ++i) {
        Udp udp = decode_udp(bench.tx_frames[i].frame);
        if (udp.ok && udp.udp.destination_port == port)
            out.push_back(udp);
    }
    return out;
}

// host-side view of the PPS latches
struct Latches {
    PpsLatch newest, older;
    void strobe(Bench& bench, uint64_t index, uint8_t epoch, uint32_t count) {
        older = newest;
        newest = PpsLatch{true, index, epoch, count};
        bench.pps(index, epoch, count);
    }
};

void test_model() {
    const char* text = "123456789";
    check(crc32(reinterpret_cast<const uint8_t*>(text), 9) == 0xcbf43926, "model CRC-32 check value");
    const uint8_t header[20] = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                                0x00, 0x00, 0xc0, 0xa8, 0x00, 0x01, 0xc0, 0xa8, 0x00, 0xc7};
    check(internet_checksum(header, 20) == 0xb861, "model IPv4 header checksum");

    Bytes frame = udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(33, 1));
    EthernetFrame ethernet;
    UdpDatagram udp;
    check(parse_ethernet(frame, ethernet) && parse_udp(ethernet, udp) && udp.payload == pattern(33, 1),
          "model UDP frame round trip");
    frame[30] ^= 1;
    check(!parse_ethernet(frame, ethernet), "model rejects a bad FCS");

    PpsLatch older{true, 1000, 3, 7}, newest{true, 1000 + 51200000, 3, 8};
    ReportTime t = report_time(newest, older, 3, 1000 + 51200000 - 5);
    check(t.valid && t.count == 7 && t.offset == 51199995, "model time rule uses the earlier pulse");
    t = report_time(newest, older, 4, 1000 + 51200000 + 5);
    check(!t.valid && t.count == 0 && t.offset == 0, "model time rule needs the record's epoch");
    t = report_time(newest, older, 3, 1000 + 51200000 + kPpsWindow);
    check(t.valid && t.offset == kPpsWindow, "model time rule accepts exactly 1.1 s");
    t = report_time(newest, older, 3, 1000 + 51200000 + kPpsWindow + 1);
    check(!t.valid, "model time rule refuses beyond 1.1 s");
}

void check_counter(Bench& bench, Counter which, uint32_t expected, const std::string& name) {
    uint32_t value = bench.counter(which);
    check(value == expected, name + " counter " + std::to_string(value) + " expected " +
                                 std::to_string(expected));
}

void test_registers(Bench& bench) {
    check(bench.read(kRegOurMacHigh) == 0x0241, "default MAC high");
    check(bench.read(kRegOurMacLow) == 0x4b000001, "default MAC low");
    check(bench.read(kRegOurIp) == kOurIp, "default IP");
    check(bench.read(kRegPort) == kPort, "default register port");
    check(bench.read(kRegHostPorts) == (50002u << 16 | 50001u), "default host ports");
    check(bench.read(kRegControl) == 3, "default control");
    check(bench.read(0x0ff) == 0 && bench.read(0x03f) == 0, "unused addresses read zero");
    bench.write(kRegOurIp, 0x0a000001);
    check(bench.read(kRegOurIp) == 0x0a000001, "IP write");
    bench.write(kRegOurIp, kOurIp);
    bench.write(kRegHostIp, kHostIp);
    bench.write(kRegHostPorts, uint32_t(kHostPort + 2) << 16 | kHostPort + 1);
    check(bench.read(kRegHostIp) == kHostIp, "host IP write");
    check((bench.read(kRegStatus) & 1) == 0, "host MAC unknown after host IP write");
    for (int i = 0; i < kCounterCount; ++i)
        check(bench.counter(Counter(i)) == 0, "counter " + std::to_string(i) + " clear after reset");
}

void test_arp(Bench& bench) {
    std::size_t before = bench.tx_frames.size();
    bench.send_frame(arp_request(kHostMac, kHostIp, kOurIp));
    bench.send_frame(arp_request(kOtherMac, kOtherIp, 0xc0a80177));
    bench.run_until_quiet();
    check(bench.tx_frames.size() == before + 1, "one ARP reply");
    if (bench.tx_frames.size() == before + 1) {
        EthernetFrame ethernet;
        ArpPacket arp;
        bool ok = parse_ethernet(bench.tx_frames[before].frame, ethernet) && parse_arp(ethernet, arp);
        check(ok && ethernet.destination == kHostMac && ethernet.source == kOurMac, "ARP reply addresses");
        check(ok && arp.operation == 2 && arp.sender_mac == kOurMac && arp.sender_ip == kOurIp &&
                  arp.target_mac == kHostMac && arp.target_ip == kHostIp, "ARP reply fields");
        check(bench.tx_frames[before].frame.size() == 64, "ARP reply padded to 64 bytes");
    }
    check((bench.read(kRegStatus) & 1) == 1, "host MAC learned from ARP");
    check(bench.read(kRegHostMacHigh) == 0x001b && bench.read(kRegHostMacLow) == 0x213c4d5e, "learned host MAC");
    check_counter(bench, kArpReplies, 1, "ARP replies");
    check_counter(bench, kOther, 1, "other frames");
    check_counter(bench, kReceived, 2, "received frames");
}

void test_requests(Bench& bench) {
    std::size_t before = bench.requests.size();
    Bytes payload = pattern(40, 9);
    bench.send_frame(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, payload));
    bench.send_frame(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(1, 3)));
    bench.send_frame(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort,
                               pattern(kMaximumUdpPayload, 5)));
    bench.send_frame(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(17, 4), false));
    bench.run_until_quiet();
    check(bench.requests.size() == before + 4, "four register requests delivered");
    if (bench.requests.size() == before + 4) {
        const Request& r = bench.requests[before];
        check(r.payload == payload && r.host_ip == kHostIp && r.host_port == kHostPort && r.good,
              "request payload and sender");
        check(bench.requests[before + 1].payload == pattern(1, 3) && bench.requests[before + 1].good,
              "one-byte request");
        check(bench.requests[before + 2].payload == pattern(kMaximumUdpPayload, 5) &&
                  bench.requests[before + 2].good, "full-size request");
        check(bench.requests[before + 3].payload == pattern(17, 4) && bench.requests[before + 3].good,
              "request without UDP checksum");
    }
    check(bench.rq_partial == 0, "no partial request");

    // frames that must be dropped
    Bytes bad_fcs = udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(20, 1));
    bad_fcs[20] ^= 0x40;
    Bytes bad_ip = udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(20, 1));
    bad_ip[14 + 8] = 0x3f;  // TTL changed under the checksum
    bad_ip = ethernet_frame(kOurMac, kHostMac, kEtherTypeIpv4, Bytes(bad_ip.begin() + 14, bad_ip.end() - 4));
    Bytes fragment = udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(20, 1));
    {
        Bytes ip(fragment.begin() + 14, fragment.end() - 4);
        ip[6] = 0x20;  // more fragments
        ip[10] = ip[11] = 0;
        uint16_t sum = internet_checksum(ip.data(), 20);
        ip[10] = sum >> 8;
        ip[11] = sum & 0xff;
        fragment = ethernet_frame(kOurMac, kHostMac, kEtherTypeIpv4, ip);
    }
    Bytes options = udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(20, 1));
    {
        Bytes ip(options.begin() + 14, options.end() - 4);
        ip[0] = 0x46;
        ip.insert(ip.begin() + 20, {1, 1, 1, 0});
        uint16_t total = uint16_t(ip.size());
        ip[2] = total >> 8;
        ip[3] = total & 0xff;
        ip[10] = ip[11] = 0;
        uint16_t sum = internet_checksum(ip.data(), 24);
        ip[10] = sum >> 8;
        ip[11] = sum & 0xff;
        options = ethernet_frame(kOurMac, kHostMac, kEtherTypeIpv4, ip);
    }
    Bytes wrong_port = udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort + 1, pattern(20, 1));
    Bytes wrong_ip = udp_frame(kOurMac, kHostMac, kHostIp, kOurIp + 1, kHostPort, kPort, pattern(20, 1));
    Bytes wrong_mac = udp_frame(kOtherMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(20, 1));
    Bytes bad_udp = udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(20, 1));
    bad_udp[14 + 28 + 3] ^= 0x10;
    bad_udp = ethernet_frame(kOurMac, kHostMac, kEtherTypeIpv4, Bytes(bad_udp.begin() + 14, bad_udp.end() - 4));
    Bytes runt = gmii_stream(Bytes(40, 0x11));
    Bytes oversize = ethernet_frame(kOurMac, kHostMac, 0x88b5, Bytes(2100, 0x22));
    Bytes largest = ethernet_frame(kOurMac, kHostMac, 0x88b5, Bytes(2048 - 18, 0x23));

    std::size_t requests_before = bench.requests.size();
    bench.send_frame(bad_fcs);
    bench.send_frame(bad_ip);
    bench.send_frame(fragment);
    bench.send_frame(options);
    bench.send_frame(wrong_port);
    bench.send_frame(wrong_ip);
    bench.send_frame(wrong_mac);
    bench.send_frame(bad_udp);
    for (uint8_t b : runt)
        bench.rx_queue.push_back({true, false, b});
    for (int i = 0; i < 12; ++i)
        bench.rx_queue.push_back({false, false, 0});
    bench.send_frame(oversize);
    bench.send_frame(largest);
    // receive error in mid-frame
    Bytes errored = gmii_stream(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(30, 2)));
    for (std::size_t i = 0; i < errored.size(); ++i)
        bench.rx_queue.push_back({true, i == 40, errored[i]});
    for (int i = 0; i < 12; ++i)
        bench.rx_queue.push_back({false, false, 0});
    bench.run_until_quiet();

    // The UDP checksum is not checked, because the FCS covers the datagram.
    check(bench.requests.size() == requests_before + 1, "only the request with a bad UDP checksum is delivered");
    Bytes flipped = pattern(20, 1);
    flipped[3] ^= 0x10;
    if (bench.requests.size() == requests_before + 1)
        check(bench.requests.back().good && bench.requests.back().payload == flipped,
              "request with a bad UDP checksum");
    check_counter(bench, kBadFcs, 2, "bad FCS");
    check_counter(bench, kIpDropped, 4, "IPv4 dropped");
    check_counter(bench, kUdpDropped, 1, "UDP dropped");
    check_counter(bench, kOther, 3, "other frames");
    check_counter(bench, kLength, 2, "length");
    check_counter(bench, kRequests, 5, "requests");
    check_counter(bench, kReceived, 2 + 4 + 8, "received frames");
}

void test_back_to_back(Bench& bench, double ppm) {
    bench.set_rx_drift(ppm);
    std::size_t before = bench.requests.size();
    uint32_t received = bench.counter(kReceived);
    const int frames = 40;
    for (int i = 0; i < frames; ++i) {
        std::size_t size = (i % 3 == 0) ? 18 : (i % 3 == 1 ? 200 : 1400);
        bench.send_frame(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort,
                                   pattern(size, uint8_t(i))));
    }
    bench.run_until_quiet();
    check(bench.requests.size() == before + frames,
          "back-to-back frames at line rate, drift " + std::to_string(int(ppm)) + " ppm");
    bool all = bench.requests.size() == before + frames;
    for (int i = 0; all && i < frames; ++i) {
        std::size_t size = (i % 3 == 0) ? 18 : (i % 3 == 1 ? 200 : 1400);
        all = bench.requests[before + i].payload == pattern(size, uint8_t(i));
    }
    check(all, "back-to-back payloads in order");
    check(bench.counter(kReceived) == received + frames, "back-to-back frames counted");
    check_counter(bench, kNoSlot, 0, "no slot");
    bench.set_rx_drift(0);
}

void test_responses(Bench& bench) {
    std::size_t before = bench.tx_frames.size();
    // the last requester is the host
    bench.send_response(pattern(12, 77), kHostIp, kHostPort);
    bench.send_response(pattern(600, 78), kHostIp, kHostPort + 5);
    bench.send_response(pattern(1473, 79), kHostIp, kHostPort);
    bench.send_response(pattern(8, 80), kOtherIp, kHostPort);
    bench.run_until_quiet();
    std::vector<Udp> frames;
    for (std::size_t i = before; i < bench.tx_frames.size(); ++i)
        frames.push_back(decode_udp(bench.tx_frames[i].frame));
    check(frames.size() == 2, "two register responses sent");
    if (frames.size() == 2) {
        check(frames[0].ok && frames[0].ethernet.destination == kHostMac &&
                  frames[0].udp.destination_ip == kHostIp && frames[0].udp.destination_port == kHostPort &&
                  frames[0].udp.source_port == kPort && frames[0].udp.source_ip == kOurIp &&
                  frames[0].udp.payload == pattern(12, 77), "short response frame");
        check(frames[1].ok && frames[1].udp.destination_port == kHostPort + 5 &&
                  frames[1].udp.payload == pattern(600, 78), "long response frame");
    }
    check_counter(bench, kResponses, 2, "responses");
    check_counter(bench, kResponsesDropped, 2, "responses dropped");
}

// The endpoint's side of a request: it answers after 300 cycles of
// execution, echoing the sender's IP and port.
struct Execution {
    uint64_t due;
    Request request;
};

void serve(Bench& bench, std::size_t& seen, std::vector<Execution>& running) {
    while (seen < bench.requests.size()) {
        running.push_back({bench.cycle + 300, bench.requests[seen]});
        ++seen;
    }
    for (std::size_t i = 0; i < running.size();) {
        if (bench.cycle >= running[i].due) {
            Bytes answer = running[i].request.payload;
            answer.insert(answer.begin(), 0xa5);
            bench.send_response(answer, running[i].request.host_ip, running[i].request.host_port);
            running.erase(running.begin() + long(i));
        } else {
            ++i;
        }
    }
}

bool answered(Bench& bench, std::size_t from, const MacAddress& mac, uint32_t ip, uint16_t port,
              const Bytes& request) {
    Bytes answer = request;
    answer.insert(answer.begin(), 0xa5);
    for (const Udp& udp : udp_frames(bench, from, port))
        if (udp.ethernet.destination == mac && udp.udp.destination_ip == ip && udp.udp.payload == answer)
            return true;
    return false;
}

bool arp_answered(Bench& bench, std::size_t from, const MacAddress& mac, uint32_t ip) {
    for (std::size_t i = from; i < bench.tx_frames.size(); ++i) {
        EthernetFrame ethernet;
        ArpPacket arp;
        if (parse_ethernet(bench.tx_frames[i].frame, ethernet) && parse_arp(ethernet, arp) &&
            ethernet.destination == mac && arp.target_mac == mac && arp.target_ip == ip)
            return true;
    }
    return false;
}

void test_requesters(Bench& bench) {
    // two hosts, their requests starting 100 cycles apart
    std::size_t before = bench.tx_frames.size();
    std::size_t seen = bench.requests.size();
    uint32_t dropped = bench.counter(kResponsesDropped);
    std::vector<Execution> running;
    Bytes payload_a = pattern(20, 31), payload_b = pattern(20, 32);
    Bytes request_a = udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, payload_a);
    Bytes request_b = udp_frame(kOurMac, kOtherMac, kOtherIp, kOurIp, kHostPort + 7, kPort, payload_b);
    bench.send_frame(request_a, 100 - int(gmii_stream(request_a).size()));
    bench.send_frame(request_b);
    for (int i = 0; i < 3000; ++i) {
        bench.tick();
        serve(bench, seen, running);
    }
    bench.run_until_quiet();
    check(answered(bench, before, kHostMac, kHostIp, kHostPort, payload_a),
          "first of two hosts 100 cycles apart answered at its own MAC");
    check(answered(bench, before, kOtherMac, kOtherIp, kHostPort + 7, payload_b),
          "second of two hosts 100 cycles apart answered at its own MAC");

    // an ARP request from a third host while a request executes
    before = bench.tx_frames.size();
    Bytes payload_c = pattern(30, 33);
    bench.send_frame(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, payload_c));
    bool sent_arp = false;
    for (int i = 0; i < 3000; ++i) {
        bench.tick();
        if (!sent_arp && !running.empty() && running.front().due == bench.cycle + 150) {
            bench.send_frame(arp_request(kThirdMac, kThirdIp, kOurIp));
            sent_arp = true;
        }
        serve(bench, seen, running);
    }
    bench.run_until_quiet();
    check(sent_arp, "ARP request sent during execution");
    check(answered(bench, before, kHostMac, kHostIp, kHostPort, payload_c),
          "request answered at its own MAC after an ARP request during execution");
    check(arp_answered(bench, before, kThirdMac, kThirdIp), "ARP request during execution answered");
    check_counter(bench, kResponsesDropped, dropped, "responses dropped with several requesters");

    // A host that moves to another MAC is answered at the newer one.
    before = bench.tx_frames.size();
    Bytes payload_d = pattern(24, 34);
    bench.send_frame(udp_frame(kOurMac, kThirdMac, kOtherIp, kOurIp, kHostPort + 7, kPort, payload_d));
    for (int i = 0; i < 3000; ++i) {
        bench.tick();
        serve(bench, seen, running);
    }
    bench.run_until_quiet();
    check(answered(bench, before, kThirdMac, kOtherIp, kHostPort + 7, payload_d),
          "response goes to the requester's newest MAC");

    // Sixteen newer requesters push the host out of the table.
    before = bench.tx_frames.size();
    for (int h = 0; h < 16; ++h) {
        MacAddress mac = {0x00, 0x1b, 0x21, 0x77, 0x00, uint8_t(h)};
        bench.send_frame(udp_frame(kOurMac, mac, 0xc0a80200u + uint32_t(h), kOurIp, kHostPort, kPort,
                                   pattern(20, uint8_t(h))));
    }
    for (int i = 0; i < 6000; ++i) {
        bench.tick();
        serve(bench, seen, running);
    }
    bench.run_until_quiet();
    bool all = true;
    for (int h = 0; h < 16; ++h) {
        MacAddress mac = {0x00, 0x1b, 0x21, 0x77, 0x00, uint8_t(h)};
        all = all && answered(bench, before, mac, 0xc0a80200u + uint32_t(h), kHostPort, pattern(20, uint8_t(h)));
    }
    check(all, "sixteen requesters each answered at their own MAC");
    bench.send_response(pattern(10, 35), kHostIp, kHostPort);
    bench.run_until_quiet();
    check_counter(bench, kResponsesDropped, dropped + 1, "response to a requester older than sixteen others");
}

std::vector<ReportRecord> collect_records(Bench& bench, std::size_t from, uint16_t port,
                                          std::vector<ReportPacket>* packets = nullptr) {
    std::vector<ReportRecord> records;
    for (const Udp& udp : udp_frames(bench, from, port)) {
        ReportPacket packet;
        check(parse_report(udp.udp.payload, packet), "report packet parses");
        check(udp.udp.payload.size() <= kMaximumUdpPayload, "report packet within 1472 bytes");
        records.insert(records.end(), packet.records.begin(), packet.records.end());
        if (packets)
            packets->push_back(packet);
    }
    return records;
}

void test_reports(Bench& bench) {
    const uint16_t port = kHostPort + 1;
    Latches latches;
    const uint64_t second = 51200000;

    // host MAC unknown, so the packet is dropped
    bench.write(kRegHostIp, kHostIp);
    std::size_t before = bench.tx_frames.size();
    bench.send_record(make_record(1, 8, 0, 100, 1));
    bench.settle();
    check(udp_frames(bench, before, port).empty(), "no report without the host MAC");
    check_counter(bench, kReportsDropped, 1, "reports dropped");

    // learn the MAC from a register request
    bench.send_frame(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(4, 1)));
    bench.run_until_quiet();
    check((bench.read(kRegStatus) & 1) == 1, "host MAC learned from a register request");

    // epoch 0 pulse, then a record whose epoch has no pulse yet
    uint64_t base = 5000000;
    latches.strobe(bench, base, 0, 41);
    std::vector<ReportRecord> sent;
    auto send = [&](ReportRecord record) {
        bench.send_record(record);
        apply_report_time(record, latches.newest, latches.older);
        sent.push_back(record);
    };
    before = bench.tx_frames.size();
    send(make_record(1, 9, 0, base + 1000, 2));
    send(make_record(2, 6, 1, base + 2000, 3));
    send(make_record(6, 5, 0, base - 10, 4));
    send(make_record(1, 12, 0, base + kPpsWindow, 5));
    send(make_record(1, 12, 0, base + kPpsWindow + 1, 6));
    bench.settle();

    // A burst just before the next pulse, reported after it, keeps the earlier pulse.
    ReportRecord straddle = make_record(1, 10, 0, base + second - 256000, 7);
    latches.strobe(bench, base + second, 0, 42);
    send(straddle);
    send(make_record(1, 10, 0, base + second + 100, 8));
    bench.settle();

    // a 60 s pulse gap
    send(make_record(3, 20, 0, base + 2 * second, 9));
    send(make_record(3, 20, 0, base + 30 * second, 10));
    latches.strobe(bench, base + 61 * second, 0, 43);
    send(make_record(3, 20, 0, base + 60 * second, 11));
    send(make_record(3, 20, 0, base + 61 * second + 25600000, 12));
    bench.settle();

    std::vector<ReportRecord> got = collect_records(bench, before, port);
    check(got.size() == sent.size(), "every report record arrives (" + std::to_string(got.size()) + " of " +
                                         std::to_string(sent.size()) + ")");
    for (std::size_t i = 0; i < got.size() && i < sent.size(); ++i)
        check(got[i].words == sent[i].words, "record " + std::to_string(i) + " matches the time rule");
    if (got.size() == sent.size()) {
        check(got[5].time_valid() && got[5].pps_count() == 41, "straddling burst uses the earlier pulse");
        check(!got[1].time_valid() && got[1].pps_count() == 0 && got[1].pps_offset() == 0,
              "record of an epoch without a pulse is invalid");
        check(got[7].time_valid() && !got[8].time_valid() && !got[9].time_valid() &&
                  got[10].time_valid() && got[10].pps_count() == 43, "60 s pulse gap");
    }

    // packing, flush on full, flush after 1 ms
    before = bench.tx_frames.size();
    sent.clear();
    bench.stalls = true;
    for (int i = 0; i < 120; ++i)
        send(make_record(2, uint8_t(5 + i % 9), 0, base + 61 * second + 1000 + i, 100 + i));
    bench.run(20000);
    std::size_t early = udp_frames(bench, before, port).size();
    bench.settle();
    bench.stalls = false;
    std::vector<ReportPacket> packets;
    got = collect_records(bench, before, port, &packets);
    check(got.size() == sent.size(), "records packed over several packets");
    bool same = got.size() == sent.size();
    for (std::size_t i = 0; same && i < got.size(); ++i)
        same = got[i].words == sent[i].words;
    check(same, "packed records match");
    check(early >= 2, "full packets leave before the 1 ms timer");
    bool filled = true;
    for (std::size_t i = 0; i + 1 < packets.size(); ++i) {
        std::size_t next = packets[i + 1].records.front().length();
        filled = filled && packets[i].word_count + next > kReportRecordWords;
    }
    check(filled, "a packet is closed only when the next record does not fit");
    bool counted = packets.size() > 1;
    for (std::size_t i = 1; i < packets.size(); ++i)
        counted = counted && packets[i].packet_count == packets[i - 1].packet_count + 1;
    check(counted, "report packet counts are consecutive");
    check(!packets.empty() && packets[0].kind == 1 && packets[0].version == 1 && packets[0].flags == 3,
          "report packet header");

    // 1 ms timer
    before = bench.tx_frames.size();
    uint64_t start = bench.cycle;
    bench.send_record(make_record(1, 6, 0, base + 62 * second, 300));
    bench.run(124000);
    check(udp_frames(bench, before, port).empty(), "no flush before 1 ms");
    bench.run(3000);
    std::vector<Udp> late = udp_frames(bench, before, port);
    check(late.size() == 1, "flush 1 ms after the first record");
    if (late.size() == 1)
        std::printf("timer flush: frame started %llu cycles after the record\n",
                    (unsigned long long)(bench.tx_frames.back().start_cycle - start));

    // malformed records are dropped whole
    uint32_t dropped = bench.counter(kRecordsDropped);
    ReportRecord cut = make_record(1, 10, 0, base + 62 * second, 400);
    for (int i = 0; i < 6; ++i)
        bench.rp_queue.push_back({cut.words[i], i == 0, false, 0, 0});
    ReportRecord whole = make_record(1, 7, 0, base + 62 * second + 5, 401);
    apply_report_time(whole, latches.newest, latches.older);
    before = bench.tx_frames.size();
    bench.send_record(make_record(1, 7, 0, base + 62 * second + 5, 401));
    ReportRecord short_record = make_record(1, 9, 0, base, 402);
    for (int i = 0; i < 7; ++i)
        bench.rp_queue.push_back({short_record.words[i], i == 0, i == 6, 0, 0});
    bench.settle();
    got = collect_records(bench, before, port);
    check(got.size() == 1 && got[0].words == whole.words, "cut and short records dropped");
    check(bench.counter(kRecordsDropped) == dropped + 2, "dropped records counted");
}

// Records of a new epoch must never be timed from a latch of the old one. The
// +128 and +200 changes are single jumps of the epoch level, and +256 is 256
// steps of one, as 256 capture resets with no pulse between them would give.
// Those steps are the only sign of that change, because the record's epoch
// equals the old latches' own again.
void test_report_epochs(Bench& bench) {
    const uint16_t port = kHostPort + 1;
    const uint64_t second = 51200000;
    const uint64_t pulse_delay = 7000000;
    Latches latches;
    uint8_t epoch = 0;
    uint32_t seed = 600;

    struct Expected {
        ReportRecord record;
        std::string label;
    };
    std::vector<Expected> expected;

    auto change_epoch = [&](int advance) {
        if (advance < 256) {
            epoch = uint8_t(epoch + advance);
            bench.dut->epoch = epoch;
            bench.run(64);
        } else {
            for (int i = 0; i < advance; ++i) {
                bench.dut->epoch = uint8_t(bench.dut->epoch + 1);
                bench.run(64);
            }
        }
        latches = Latches();
        check((bench.read(kRegStatus) >> 8 & 0xff) == epoch, "status register shows epoch " + std::to_string(epoch));
    };

    // Each record is taken whole before the next pulse or epoch step.
    auto send = [&](uint64_t index, bool valid, const std::string& label) {
        ReportRecord record = make_record(1, 10, epoch, index, seed++);
        bench.send_record(record);
        for (int i = 0; i < 4000 && !bench.rp_queue.empty(); ++i)
            bench.tick();
        bench.run(16);
        apply_report_time(record, latches.newest, latches.older);
        check(record.time_valid() == valid, "time rule gives the intended validity: " + label);
        expected.push_back({record, label});
    };

    // two pulses a second apart in every epoch, so both latches share it
    std::size_t before = bench.tx_frames.size();
    change_epoch(0x5a);
    uint64_t first = 3000000;
    uint64_t last = first + second;
    latches.strobe(bench, first, epoch, 1);
    latches.strobe(bench, last, epoch, 2);

    for (int advance : {1, 128, 200, 256}) {
        const std::string step = "epoch +" + std::to_string(advance) +
                                 (advance == 256 ? " (same 8-bit value)" : "") + ": ";
        send(first + 1000, true, step + "record timed from the older latch before the change");
        send(last + 1000, true, step + "record timed from the newer latch before the change");

        change_epoch(advance);
        const std::string invalid = step + "record after the change with no pulse in its epoch is invalid";
        send(first + 1000, false, invalid + " (older latch's index)");
        send(last + 1000, false, invalid + " (newer latch's index)");

        uint64_t pulse = last + pulse_delay;
        latches.strobe(bench, pulse, epoch, 1);
        send(pulse + 5000, true, step + "first pulse of the new epoch times records again");
        send(last + 1000, false, step + "record before that pulse stays invalid");

        latches.strobe(bench, pulse + second, epoch, 2);
        send(pulse + 6000, true, step + "second pulse of the new epoch keeps the first as the older latch");
        send(pulse + second + 5000, true, step + "second pulse of the new epoch times records");
        first = pulse;
        last = pulse + second;
    }
    bench.settle();

    std::vector<ReportRecord> got = collect_records(bench, before, port);
    check(got.size() == expected.size(), "every record of the epoch case arrives (" + std::to_string(got.size()) +
                                             " of " + std::to_string(expected.size()) + ")");
    for (std::size_t i = 0; i < got.size() && i < expected.size(); ++i) {
        const ReportRecord& want = expected[i].record;
        std::string detail = " (record " + std::to_string(i) + ", epoch " + std::to_string(want.epoch()) +
                             ", index " + std::to_string(want.index()) + ": flag " +
                             std::to_string(got[i].time_valid()) + " count " + std::to_string(got[i].pps_count()) +
                             " offset " + std::to_string(got[i].pps_offset()) + ", expected flag " +
                             std::to_string(want.time_valid()) + " count " + std::to_string(want.pps_count()) +
                             " offset " + std::to_string(want.pps_offset()) + ")";
        check(got[i].words == want.words, expected[i].label + detail);
    }
}

void test_captures(Bench& bench) {
    const uint16_t port = kHostPort + 2;
    std::size_t before = bench.tx_frames.size();
    CaptureHeader header;
    header.channel_first = 17;
    header.channel_last = 20;
    header.window_time = 0x12345678ab;
    header.window_length = 800;
    header.epoch = 2;
    header.trigger = 0x0102;
    header.packet_channel = 18;
    header.packet_offset = 480;
    header.flags = 0x80;
    std::vector<std::vector<uint64_t>> units;
    for (int u = 0; u < 3; ++u) {
        std::vector<uint64_t> words;
        std::size_t count = u == 0 ? kCaptureWords : (u == 1 ? 2 : 100);
        for (std::size_t i = 0; i < count; ++i)
            words.push_back((uint64_t(u * 977 + i) * 0x9e3779b97ull) & 0xfffffffffull);
        units.push_back(words);
    }
    bench.stalls = true;
    for (const auto& words : units)
        bench.send_unit(header, words);

    // a report and a capture unit pending together: the report goes first
    bench.run_until_quiet();
    bench.stalls = false;
    std::vector<Udp> frames = udp_frames(bench, before, port);
    check(frames.size() == units.size(), "capture packets sent");
    for (std::size_t u = 0; u < frames.size() && u < units.size(); ++u) {
        CapturePacket packet;
        bool ok = parse_capture(frames[u].udp.payload, packet);
        check(ok && packet.words == units[u], "capture unit " + std::to_string(u) + " words");
        check(ok && pack_capture_header(packet.header) == pack_capture_header(header),
              "capture header " + std::to_string(u));
        check(ok && packet.packet_count == u, "capture packet count " + std::to_string(u));
        if (u == 0)
            check(frames[u].udp.payload.size() == 1464 &&
                      bench.tx_frames[before].frame.size() == 1506 + 4, "full capture packet is 1464 bytes");
    }

    // units that are too long, odd, too short or cut
    std::vector<uint64_t> too_long(kCaptureWords + 2, 5), odd(11, 6), short_unit;
    bench.send_unit(header, too_long);
    bench.send_unit(header, odd);
    bench.send_unit(header, short_unit);
    std::array<uint64_t, 4> head = capture_header_words(header);
    for (int i = 0; i < 4; ++i)
        bench.cap_queue.push_back({head[i], i == 0, false, 0, 0});
    before = bench.tx_frames.size();
    bench.send_unit(header, units[1]);
    bench.run_until_quiet();
    frames = udp_frames(bench, before, port);
    check(frames.size() == 1, "only the good unit after bad ones is sent");
    check_counter(bench, kUnitsDropped, 4, "capture units dropped");

    // A report packet closed while a capture packet is on the wire and
    // another is waiting must go out next.
    before = bench.tx_frames.size();
    bench.send_unit(header, units[0]);
    bench.send_unit(header, units[0]);
    bench.send_unit(header, units[0]);
    for (int i = 0; i < 4000 && !bench.dut->gm_tx_en; ++i)
        bench.tick();
    for (int i = 0; i < 20; ++i)
        bench.send_record(make_record(2, 20, 0, 1000, 500 + i));
    bench.settle();
    std::vector<uint16_t> order;
    for (std::size_t i = before; i < bench.tx_frames.size(); ++i) {
        Udp udp = decode_udp(bench.tx_frames[i].frame);
        order.push_back(udp.ok ? udp.udp.destination_port : 0);
    }
    const uint16_t report_port = kHostPort + 1;
    check(order.size() == 5 && order[0] == port && order[1] == report_port && order[2] == port &&
              order[3] == port && order[4] == report_port,
          "a waiting report packet overtakes a waiting capture packet");
    check(bench.tx_min_gap >= 12, "inter-frame gap at least 12 bytes (" + std::to_string(bench.tx_min_gap) + ")");
}

void test_resets(Bench& bench) {
    // clk_rx reset in mid-frame
    std::size_t before = bench.requests.size();
    Bytes frame = udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(300, 10));
    bench.send_frame(frame);
    bench.run(150);
    bench.dut->rst_rx = 1;
    bench.run(10);
    bench.dut->rst_rx = 0;
    bench.run(400);
    bench.send_frame(frame);
    bench.run_until_quiet();
    check(bench.requests.size() == before + 1, "clk_rx reset drops only the frame in flight");

    // A frame still in progress when the clk_rx reset ends is ignored whole,
    // and one that starts in the first cycle after it is received.
    before = bench.requests.size();
    bench.rx_queue.clear();
    bench.dut->rst_rx = 1;
    bench.run(10);
    bench.send_frame(frame);
    bench.run(6);
    bench.dut->rst_rx = 0;
    bench.send_frame(frame);
    bench.run_until_quiet();
    check(bench.requests.size() == before + 1, "frame in progress at the end of the clk_rx reset ignored");
    before = bench.requests.size();
    bench.dut->rst_rx = 1;
    bench.run(10);
    bench.send_frame(frame);
    bench.dut->rst_rx = 0;
    bench.run_until_quiet();
    check(bench.requests.size() == before + 1, "frame starting in the first cycle after the clk_rx reset received");

    // clk_sys reset in mid-delivery and mid-transmit
    before = bench.requests.size();
    std::size_t frames_before = bench.tx_frames.size();
    bench.send_frame(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(1400, 11)));
    std::vector<uint64_t> words(kCaptureWords, 3);
    CaptureHeader header;
    bench.send_unit(header, words);
    for (int i = 0; i < 4000 && !(bench.rq_open && bench.dut->gm_tx_en); ++i)
        bench.tick();
    check(bench.rq_open && bench.dut->gm_tx_en, "reset point found in mid-traffic");
    bench.dut->rst_sys = 1;
    bench.rp_queue.clear();
    bench.cap_queue.clear();
    bench.rs_queue.clear();
    bench.rq_open = false;
    bench.run(20);
    check(!bench.dut->gm_tx_en && !bench.dut->rq_valid, "outputs quiet in clk_sys reset");
    bench.dut->rst_sys = 0;

    // accesses in the first cycle after the reset ends
    bench.write(kRegHostIp, kHostIp);
    bench.write(kRegHostPorts, uint32_t(kHostPort + 2) << 16 | kHostPort + 1);
    check(bench.counter(kReceived) == 0, "counters clear after clk_sys reset");
    bench.send_frame(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(50, 12)));
    bench.run_until_quiet();
    bench.send_response(pattern(20, 13), kHostIp, kHostPort);
    bench.send_unit(header, std::vector<uint64_t>(10, 9));
    bench.run_until_quiet();
    std::size_t good = 0;
    for (std::size_t i = frames_before; i < bench.tx_frames.size(); ++i) {
        EthernetFrame ethernet;
        if (parse_ethernet(bench.tx_frames[i].frame, ethernet))
            ++good;
    }
    check(bench.tx_frames.size() - frames_before == good + 1, "only the frame cut by the reset is bad");
    check(bench.requests.size() >= before + 1 && bench.requests.back().payload == pattern(50, 12),
          "requests delivered after clk_sys reset");
    check(udp_frames(bench, frames_before, kHostPort).size() == 1, "response after clk_sys reset");
    check(udp_frames(bench, frames_before, kHostPort + 2).size() == 1, "capture after clk_sys reset");

    // stream input in the first cycle after reset
    bench.dut->rst_sys = 1;
    bench.run(5);
    bench.send_response(pattern(9, 14), kHostIp, kHostPort);
    bench.drive_sys();
    bench.dut->rst_sys = 0;
    frames_before = bench.tx_frames.size();
    bench.write(kRegHostIp, kHostIp);
    bench.run_until_quiet();
    check(bench.ready_in_reset == 0, "no ready during clk_sys reset");
}

// transmit pins through a clk_sys reset
struct Edge {
    bool reset;
    bool enable;
    bool error;
    uint8_t data;
};

struct Burst {
    std::size_t start;
    Bytes bytes;
};

struct CutRun {
    std::vector<Edge> edges;
    std::vector<Burst> bursts;
    bool setup = false;
    bool rerequest = false;
    bool finished = false;
};

constexpr int kNoCut = -1;

const Bytes kCutPayload = pattern(100, 60);
const Bytes kNextPayload = pattern(37, 61);

Bytes response_wire(const Bytes& payload) {
    return gmii_stream(udp_frame(kHostMac, kOurMac, kOurIp, kHostIp, kPort, kHostPort, payload, false));
}

void step(Bench& bench, CutRun& run) {
    bench.tick();
    run.edges.push_back({bool(bench.dut->rst_sys), bool(bench.dut->gm_tx_en), bool(bench.dut->gm_tx_er),
                         uint8_t(bench.dut->gm_tx_data)});
}

bool deliver_request(Bench& bench, CutRun& run, uint8_t seed) {
    std::size_t before = bench.requests.size();
    bench.send_frame(udp_frame(kOurMac, kHostMac, kHostIp, kOurIp, kHostPort, kPort, pattern(8, seed)));
    for (int i = 0; i < 2000 && bench.requests.size() == before; ++i)
        step(bench, run);
    return bench.requests.size() == before + 1;
}

// Each run starts from a fresh model, so the response leaves on the same
// edge in every run and a cut can be placed on any wire byte, the first
// preamble byte included.
CutRun cut_run(int start, int offset, int length) {
    VerilatedContext context;
    Vmac_packetizer top{&context};
    Bench bench(&top);
    CutRun run;

    bench.run(20);
    bench.dut->rst_rx = 0;
    bench.run(5);
    bench.dut->rst_sys = 0;
    bench.run(40);

    // fill the requester table, then queue the response
    run.setup = deliver_request(bench, run, 1);
    bench.run_until_quiet();
    run.edges.clear();
    bench.send_response(kCutPayload, kHostIp, kHostPort);

    int cut = offset == kNoCut ? -1 : start + offset;
    for (int edge = 0; edge < 3000; ++edge) {
        if (edge == cut) {
            bench.dut->rst_sys = 1;
            bench.rs_queue.clear();
        }
        if (edge == cut + length)
            bench.dut->rst_sys = 0;
        step(bench, run);
    }

    // The reset emptied the requester table, so the host asks again.
    if (offset != kNoCut) {
        run.rerequest = deliver_request(bench, run, 2);
        bench.send_response(kNextPayload, kHostIp, kHostPort);
        for (int edge = 0; edge < 4000; ++edge)
            step(bench, run);
    }
    run.finished = bench.rs_queue.empty() && !bench.dut->gm_tx_en;
    top.final();

    for (std::size_t edge = 0; edge < run.edges.size(); ++edge) {
        if (!run.edges[edge].enable)
            continue;
        if (edge == 0 || !run.edges[edge - 1].enable)
            run.bursts.push_back({edge, Bytes()});
        run.bursts.back().bytes.push_back(run.edges[edge].data);
    }
    return run;
}

void test_transmit_cut(const char* name) {
    const std::string label = std::string(name) + ": ";
    Bytes cut_wire = response_wire(kCutPayload);
    Bytes next_wire = response_wire(kNextPayload);

    // uncut response gives the first preamble edge
    CutRun reference = cut_run(0, kNoCut, 0);
    check(reference.setup && reference.finished, label + "reference response sent");
    check(reference.bursts.size() == 1 && reference.bursts[0].bytes == cut_wire,
          label + "reference response matches the packet model");
    if (reference.bursts.size() != 1)
        return;
    int start = int(reference.bursts[0].start);

    struct Cut {
        const char* where;
        int offset;
        int length;
    };
    // The shell never resets clk_sys for less than 16 cycles, and 64 is its
    // default length, so the cuts use those two lengths.
    const int fcs = int(cut_wire.size()) - 4;
    const Cut cuts[] = {
        {"first preamble byte", 0, 16},
        {"second preamble byte", 1, 16},
        {"SFD", 7, 16},
        {"destination address", 8 + 3, 64},
        {"IPv4 header", 8 + 14 + 9, 16},
        {"UDP payload", 8 + 42 + 50, 16},
        {"first FCS byte", fcs, 16},
        {"last FCS byte", fcs + 3, 64},
    };

    int runs = 0;
    for (const Cut& cut : cuts) {
        const std::string at = " (cut at " + std::string(cut.where) + ", wire byte " +
                               std::to_string(cut.offset) + ", " + std::to_string(cut.length) +
                               "-cycle reset)";
        CutRun run = cut_run(start, cut.offset, cut.length);
        check(run.setup && run.rerequest && run.finished, label + "requests delivered and response sent" + at);

        // pins in every edge of the reset
        int first = start + cut.offset;
        int busy = -1;
        for (int edge = first; edge < first + cut.length && edge < int(run.edges.size()); ++edge)
            if (busy < 0 && (!run.edges[edge].reset || run.edges[edge].enable || run.edges[edge].error))
                busy = edge - first;
        check(busy < 0, label + "gm_tx_en and gm_tx_er low from the first reset edge" + at +
                            (busy < 0 ? "" : ", reset edge " + std::to_string(busy) + " not idle"));
        bool error = false;
        for (const Edge& edge : run.edges)
            error = error || edge.error;
        check(!error, label + "gm_tx_er never asserted" + at);

        // the cut frame ends at the reset and nothing of it follows
        std::size_t index = 0;
        if (cut.offset > 0) {
            bool fragment = !run.bursts.empty() && run.bursts[0].start == std::size_t(start) &&
                            run.bursts[0].bytes == Bytes(cut_wire.begin(), cut_wire.begin() + cut.offset);
            check(fragment, label + "cut frame holds exactly the bytes before the reset" + at +
                                (run.bursts.empty() ? "" : ", " + std::to_string(run.bursts[0].bytes.size()) +
                                                               " bytes sent"));
            EthernetFrame ethernet;
            if (fragment && cut.offset > 8)
                check(!parse_ethernet(Bytes(cut_wire.begin() + 8, cut_wire.begin() + cut.offset), ethernet),
                      label + "cut frame fails its FCS" + at);
            index = 1;
        }
        check(run.bursts.size() == index + 1, label + "one frame after the reset" + at + ", " +
                                                   std::to_string(run.bursts.size()) + " bursts in all");
        if (run.bursts.size() <= index)
            continue;

        // next frame whole, with preamble, SFD and a good FCS
        const Burst& next = run.bursts[index];
        Udp udp;
        if (next.bytes.size() > 8)
            udp = decode_udp(Bytes(next.bytes.begin() + 8, next.bytes.end()));
        check(next.bytes == next_wire && udp.ok && udp.udp.payload == kNextPayload,
              label + "next frame complete and correct" + at);
        check(next.start >= std::size_t(first + cut.length), label + "next frame starts after the release" + at);
        if (index == 1) {
            std::size_t gap = next.start - (run.bursts[0].start + run.bursts[0].bytes.size());
            check(gap >= 12, label + "12 idle byte times before the next preamble" + at);
        }
        ++runs;
    }
    std::printf("%s: %d cuts, first preamble edge %d after the response\n", name, runs, start);
}

}  // namespace

int main(int argc, char** argv) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    Verilated::commandArgs(argc, argv);
    Vmac_packetizer* top = new Vmac_packetizer;
    Bench bench(top);

    test_model();

    bench.run(20);
    bench.dut->rst_rx = 0;
    bench.run(5);
    bench.dut->rst_sys = 0;
    bench.run(40);

    test_registers(bench);
    test_arp(bench);
    test_requests(bench);
    test_back_to_back(bench, 100);
    test_back_to_back(bench, -100);
    test_responses(bench);
    test_requesters(bench);
    test_reports(bench);
    test_report_epochs(bench);
    test_captures(bench);
    test_resets(bench);
    test_transmit_cut("transmit cut by clk_sys reset");

    check(bench.tx_bad_preamble == 0, "every frame starts with preamble and SFD");
    check(bench.tx_error == 0, "gm_tx_er never asserted");
    check(bench.rq_partial == 0, "no partial register request");

    top->final();
    delete top;
    std::printf("mac unit: %d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
