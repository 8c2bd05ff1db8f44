#include "tb_case.h"

#include <algorithm>
#include <fstream>
#include <memory>
#include <sstream>
#include <stdexcept>

#include "packets.h"

namespace tb {

namespace pk = akebia::packets;

namespace {

std::vector<std::string> split(const std::string& line)
{
    std::istringstream in(line);
    std::vector<std::string> words;
    std::string word;
    while (in >> word)
        words.push_back(word);
    return words;
}

std::string read_file(const std::string& path)
{
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error("cannot read " + path);
    std::stringstream text;
    text << in.rdbuf();
    return text.str();
}

// Register addresses, unit in bits 15:12
constexpr uint16_t kMacStatus = 0x9000;
constexpr uint16_t kMacHostIp = 0x9006;
constexpr uint16_t kMacBadFrames = 0x9021;
constexpr uint16_t kSchedStatusRequest = 0x4002;
constexpr uint16_t kShellReset = 0x0002;

}  // namespace

Case Case::load(const std::string& path)
{
    Case test;
    const size_t slash = path.find_last_of('/');
    const std::string folder = slash == std::string::npos ? "." : path.substr(0, slash);
    test.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
    const size_t dot = test.name.rfind('.');
    if (dot != std::string::npos)
        test.name.resize(dot);

    std::istringstream in(read_file(path));
    std::string line, scenario;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        const size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.resize(hash);
        std::vector<std::string> words = split(line);
        if (words.empty())
            continue;
        if (words[0] == "scenario" && words.size() == 2)
            scenario += read_file(folder + "/" + words[1]) + "\n";
        else if (words[0] == "scn")
            scenario += line.substr(line.find("scn") + 3) + "\n";
        else
            test.apply(words, number);
    }
    test.scenario = akebia::Scenario::parse(scenario);
    return test;
}

void Case::set(const std::string& assignment)
{
    std::string text = assignment;
    for (char& c : text)
        if (c == '=')
            c = ' ';
    apply(split(text), 0);
}

void Case::apply(const std::vector<std::string>& words, int line)
{
    auto number = [&](size_t at) {
        if (at >= words.size())
            throw std::runtime_error("case line " + std::to_string(line) + ": " + words[0] + " needs a value");
        return std::stod(words[at]);
    };
    const std::string& key = words[0];
    if (key == "mode")
        standin = words.size() > 1 && words[1] == "standin";
    else if (key == "duration_ms")
        duration_ms = number(1);
    else if (key == "wall_s")
        wall_limit_s = number(1);
    else if (key == "osc_ppm")
        osc_ppm = number(1);
    else if (key == "rx_ppm")
        rx_ppm = number(1);
    else if (key == "adc_setup_ns")
        adc_setup_ns = number(1);
    else if (key == "adc_hold_ns")
        adc_hold_ns = number(1);
    else if (key == "link_up_us")
        link_up_us = number(1);
    else if (key == "pps_ms") {
        pps_ms.clear();
        for (size_t k = 1; k < words.size(); ++k)
            pps_ms.push_back(number(k));
    } else if (key == "pps_width_us")
        pps_width_us = number(1);
    else if (key == "adc_stop_ms") {
        adc_stops.push_back({number(1), number(2)});
        disruptions_ms.push_back(number(1));
    } else if (key == "host")
        programs.push_back(std::vector<std::string>(words.begin() + 1, words.end()));
    else if (key == "rx_offset_ns")
        rx_offset_ns = number(1);
    else if (key == "mdio_delay_ns")
        mdio_delay_ns = number(1);
    else if (key == "tx_sample_ns")
        tx_sample_ns = number(1);
    else if (key == "spi_miso")
        spi_miso = int(number(1));
    else if (key == "flash_miso")
        flash_miso = int(number(1));
    else if (key == "bad_fcs")
        bad_fcs = number(1) != 0;
    else if (key == "require_straddle")
        require_straddle = number(1) != 0;
    else if (key == "records" && words.size() > 1)
        record_file = words[1];
    else if (key == "print")
        failure_print_limit = int(number(1));
    else if (key == "trace_pins")
        trace_pins = number(1) != 0;
    else if (key == "progress")
        progress = number(1) != 0;
    else
        throw std::runtime_error("case line " + std::to_string(line) + ": unknown setting " + key);
}

void Programs::run(std::vector<Step> steps, size_t at)
{
    if (at >= steps.size())
        return;
    Step step = steps[at];
    step([this, steps, at] { run(steps, at + 1); });
}

void Programs::access(const std::vector<RegisterOperation>& operations,
                      std::function<void(const RegisterResponse&)> check, std::function<void()> next)
{
    host_.request(operations, [this, check, next](const RegisterResponse& response) {
        if (response.status != 0)
            sim_.log.fail(sim_.now, "host", "register request status " + std::to_string(response.status));
        else if (check)
            check(response);
        next();
    });
}

// Link, ARP, a session and the host address, so that reports flow
void Programs::setup(std::function<void()> next)
{
    unfinished_.push_back("setup");
    std::vector<Step> steps;
    steps.push_back([this](std::function<void()> done) {
        auto wait = std::make_shared<std::function<void()>>();
        *wait = [this, done, wait] {
            if (phy_.link_up())
                sim_.at(sim_.now + to_time(5 * kUs), done);
            else
                sim_.at(sim_.now + to_time(5 * kUs), *wait);
        };
        (*wait)();
    });
    steps.push_back([this](std::function<void()> done) {
        host_.arp([this, done](bool answered) {
            if (!answered)
                sim_.log.fail(sim_.now, "host", "no ARP reply");
            done();
        });
    });
    steps.push_back([this](std::function<void()> done) {
        host_.open([this, done](const RegisterResponse& response) {
            if (response.status != 1)
                sim_.log.fail(sim_.now, "host", "open answered with status " + std::to_string(response.status));
            else if (response.boot == 0 || response.session == 0)
                sim_.log.fail(sim_.now, "host", "open gave boot number or session 0");
            done();
        });
    });
    steps.push_back([this](std::function<void()> done) {
        access({{true, kMacHostIp, host_.ip}}, nullptr, done);
    });
    steps.push_back([this](std::function<void()> done) {
        access({{false, kMacStatus, 0}},
               [this](const RegisterResponse& response) {
                   if (response.results.empty() || !(response.results[0].data & 1))
                       sim_.log.fail(sim_.now, "host", "scanner did not learn the host MAC");
               },
               done);
    });
    steps.push_back([this, next](std::function<void()>) {
        checker_.arm(sim_.now);
        sim_.log.note(sim_.now, "host", "session " + std::to_string(host_.session()) + " open, reports armed");
        ready_ = true;
        unfinished_.erase(unfinished_.begin());
        next();
    });
    run(steps);
}

void Programs::start()
{
    setup([this] {
        for (const auto& words : test_.programs)
            program(words);
    });
}

void Programs::program(const std::vector<std::string>& words)
{
    if (words.empty())
        return;
    const std::string& name = words[0];
    auto number = [&](size_t at) { return at < words.size() ? std::stod(words[at]) : 0.0; };
    if (name == "stall")
        stall(number(1));
    else if (name == "errors")
        errors([] {});
    else if (name == "replay")
        replay([] {});
    else if (name == "counters")
        counters(number(1));
    else if (name == "reset")
        domain_reset(words.size() > 1 ? words[1] : "", number(2));
    else
        sim_.log.fail(sim_.now, "host", "unknown program " + name);
}

// Back-to-back reads of eight MAC counters each, until the given time
void Programs::stall(double until_ms)
{
    unfinished_.push_back("stall");
    auto loop = std::make_shared<std::function<void()>>();
    *loop = [this, until_ms, loop] {
        if (double(sim_.now) >= until_ms * kMs) {
            sim_.log.note(sim_.now, "host", std::to_string(stall_reads_) + " read requests while stalling");
            unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "stall"));
            return;
        }
        std::vector<RegisterOperation> reads;
        for (int k = 0; k < 8; ++k)
            reads.push_back({false, uint16_t(0x9020 + k), 0});
        ++stall_reads_;
        access(reads,
               [this](const RegisterResponse& response) {
                   for (const RegisterResult& result : response.results)
                       if (result.status != 0)
                           sim_.log.fail(sim_.now, "host", "read failed while stalling");
               },
               *loop);
    };
    (*loop)();
}

void Programs::raw(const Bytes& payload, uint16_t from_port, std::function<void(const RegisterResponse*)> check,
                   std::function<void()> next)
{
    const uint64_t id = ++raw_id_;
    raw_sequence_ = payload.size() >= 12 ? uint32_t(payload[8]) << 24 | uint32_t(payload[9]) << 16 |
                                               uint32_t(payload[10]) << 8 | payload[11]
                                         : 0;
    raw_check_ = check;
    host_.on_any_response = [this, id, next](Time, const RegisterResponse& response) {
        if (id != raw_id_ || !raw_check_ || response.sequence != raw_sequence_)
            return;
        auto check = std::move(raw_check_);
        raw_check_ = nullptr;
        check(&response);
        sim_.at(sim_.now + to_time(2 * kUs), next);
    };
    host_.send_udp(payload, from_port);
    sim_.at(sim_.now + to_time(150 * kUs), [this, id, next] {
        if (id != raw_id_ || !raw_check_)
            return;
        auto check = std::move(raw_check_);
        raw_check_ = nullptr;
        check(nullptr);
        next();
    });
}

void Programs::expect_status(const RegisterResponse* response, int status, const std::string& what)
{
    if (status < 0) {
        if (response)
            sim_.log.fail(sim_.now, "host", what + ": response with status " + std::to_string(response->status) +
                                                ", expected none");
        return;
    }
    if (!response)
        sim_.log.fail(sim_.now, "host", what + ": no response, expected status " + std::to_string(status));
    else if (response->status != status)
        sim_.log.fail(sim_.now, "host", what + ": status " + std::to_string(response->status) + ", expected " +
                                            std::to_string(status));
}

// Bad frames, malformed requests and the replay rule on the host's own session
void Programs::errors(std::function<void()> next)
{
    unfinished_.push_back("errors");
    auto bad_frames = std::make_shared<uint32_t>(0);
    auto stored = std::make_shared<Bytes>();
    auto request = std::make_shared<Bytes>();
    std::vector<Step> steps;
    const RegisterOperation status_request{true, kSchedStatusRequest, 1};

    steps.push_back([this, bad_frames](std::function<void()> done) {
        access({{false, kMacBadFrames, 0}},
               [bad_frames](const RegisterResponse& response) { *bad_frames = response.results[0].data; }, done);
    });
    steps.push_back([this](std::function<void()> done) {
        const Bytes payload = register_request(1, host_.session(), host_.boot(), host_.sequence() + 1,
                                               {{true, kSchedStatusRequest, 1}});
        checker_.expect_status_request();
        host_.send_udp(payload, 0, true);
        host_.send_udp(payload, 0, false, 30);
        raw(payload, 0, [this](const RegisterResponse* r) { expect_status(r, 0, "request after bad copies"); },
            done);
    });
    steps.push_back([this](std::function<void()> done) {
        access({{true, kSchedStatusRequest, 1}}, nullptr, done);
    });
    steps.push_back([this, bad_frames](std::function<void()> done) {
        access({{false, kMacBadFrames, 0}},
               [this, bad_frames](const RegisterResponse& response) {
                   if (response.results[0].data != *bad_frames + 2)
                       sim_.log.fail(sim_.now, "host", "bad-frame counter moved by " +
                                                           std::to_string(response.results[0].data - *bad_frames) +
                                                           ", expected 2 (bad FCS and RX_ER)");
               },
               done);
    });

    // Malformed packets: nothing runs and the session goes on
    const auto malformed = [this](Bytes payload, int status, const char* what) {
        return Step([this, payload, status, what](std::function<void()> done) {
            raw(payload, 0, [this, status, what](const RegisterResponse* r) { expect_status(r, status, what); }, done);
        });
    };
    steps.push_back([this, malformed](std::function<void()> done) {
        const uint32_t next_sequence = host_.sequence() + 1;
        Bytes version = register_request(2, host_.session(), host_.boot(), next_sequence, {{true, kSchedStatusRequest, 1}});
        Bytes length = register_request(1, host_.session(), host_.boot(), next_sequence, {{false, kMacStatus, 0}});
        length.resize(length.size() + 3);
        Bytes opcode = register_request(1, host_.session(), host_.boot(), next_sequence,
                                        {{true, kSchedStatusRequest, 1}, {false, kMacStatus, 0}});
        opcode[20] = 7;
        Bytes short_payload(11, 0);
        short_payload[0] = 1;
        std::vector<Step> inner = {malformed(version, 5, "wrong version"), malformed(length, 5, "wrong length"),
                                   malformed(opcode, 5, "opcode 7 after a write"),
                                   malformed(short_payload, -1, "11-byte payload")};
        inner.push_back([done](std::function<void()>) { done(); });
        run(inner);
    });
    steps.push_back([this](std::function<void()> done) {
        Bytes open_write = register_request(1, 0, 0, 0x1234567, {{true, kSchedStatusRequest, 1}});
        raw(open_write, 0, [this](const RegisterResponse* r) { expect_status(r, 5, "write in an open"); }, done);
    });

    // Replay rule: a duplicate gets the stored bytes and runs nothing
    steps.push_back([this, stored, request, status_request](std::function<void()> done) {
        checker_.expect_status_request();
        access({status_request},
               [this, stored, request](const RegisterResponse& response) {
                   *stored = response.raw;
                   *request = register_request(1, host_.session(), host_.boot(), host_.sequence(),
                                               {{true, kSchedStatusRequest, 1}});
               },
               done);
    });
    steps.push_back([this, stored, request](std::function<void()> done) {
        raw(*request, 0,
            [this, stored](const RegisterResponse* r) {
                if (!r || r->raw != *stored)
                    sim_.log.fail(sim_.now, "host", "duplicate request not answered with the stored bytes");
            },
            done);
    });
    steps.push_back([this](std::function<void()> done) {
        Bytes older = register_request(1, host_.session(), host_.boot(), host_.sequence() - 1,
                                       {{true, kSchedStatusRequest, 1}});
        raw(older, 0,
            [this](const RegisterResponse* r) {
                expect_status(r, 2, "older sequence number");
                if (r && r->next_sequence != host_.sequence() + 1)
                    sim_.log.fail(sim_.now, "host", "stale response names sequence " + std::to_string(r->next_sequence));
            },
            done);
    });
    steps.push_back([this](std::function<void()> done) {
        Bytes boot = register_request(1, host_.session(), host_.boot() + 1, host_.sequence() + 1,
                                      {{true, kSchedStatusRequest, 1}});
        raw(boot, 0,
            [this](const RegisterResponse* r) {
                expect_status(r, 3, "wrong boot number");
                if (r && r->boot != host_.boot())
                    sim_.log.fail(sim_.now, "host", "boot response names another boot number");
            },
            done);
    });
    steps.push_back([this](std::function<void()> done) {
        Bytes port = register_request(1, host_.session(), host_.boot(), host_.sequence() + 1,
                                      {{true, kSchedStatusRequest, 1}});
        raw(port, uint16_t(host_.port + 1), [this](const RegisterResponse* r) {
            expect_status(r, 4, "right session from another port");
        }, done);
    });
    steps.push_back([this, next](std::function<void()>) {
        unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "errors"));
        host_.on_any_response = nullptr;
        next();
    });
    run(steps);
}

// Directed tests of the register protocol's counterexamples
void Programs::replay(std::function<void()> next)
{
    unfinished_.push_back("replay");
    auto first = std::make_shared<Bytes>();
    auto sessions = std::make_shared<std::vector<uint16_t>>();
    std::vector<Step> steps;

    // 1: a late copy of a write on a session the host has left gets status 4
    steps.push_back([this, first](std::function<void()> done) {
        checker_.expect_status_request();
        access({{true, kSchedStatusRequest, 1}},
               [this, first](const RegisterResponse&) {
                   *first = register_request(1, host_.session(), host_.boot(), host_.sequence(),
                                             {{true, kSchedStatusRequest, 1}});
               },
               done);
    });
    steps.push_back([this](std::function<void()> done) {
        const uint16_t old = host_.session();
        host_.open([this, old, done](const RegisterResponse& response) {
            if (response.status != 1 || response.session == old)
                sim_.log.fail(sim_.now, "host", "second open did not give a new session");
            done();
        });
    });
    steps.push_back([this](std::function<void()> done) {
        checker_.expect_status_request();
        access({{true, kSchedStatusRequest, 1}}, nullptr, done);
    });
    steps.push_back([this, first](std::function<void()> done) {
        raw(*first, 0, [this](const RegisterResponse* r) { expect_status(r, 4, "copy of a write on a left session"); },
            done);
    });

    // 2 and 4: two opens in flight, each answer echoes its own nonce, and only the newer session runs
    steps.push_back([this, sessions](std::function<void()> done) {
        Bytes open1 = register_request(1, 0, 0, 0x11110001, {});
        Bytes open2 = register_request(1, 0, 0, 0x22220002, {});
        auto seen = std::make_shared<int>(0);
        host_.on_any_response = [this, sessions, seen, done](Time, const RegisterResponse& r) {
            if (r.sequence != 0x11110001 && r.sequence != 0x22220002)
                return;
            if (r.status != 1)
                sim_.log.fail(sim_.now, "host", "open answered with status " + std::to_string(r.status));
            sessions->push_back(r.session);
            if ((r.sequence == 0x11110001) != (sessions->size() == 1))
                sim_.log.fail(sim_.now, "host", "open answers out of order");
            if (++*seen == 2) {
                if ((*sessions)[0] == (*sessions)[1])
                    sim_.log.fail(sim_.now, "host", "two opens got one session");
                sim_.at(sim_.now + to_time(2 * kUs), done);
                // Clearing the hook destroys this closure, so it comes last
                host_.on_any_response = nullptr;
            }
        };
        host_.send_udp(open1);
        host_.send_udp(open2);
    });
    steps.push_back([this, sessions](std::function<void()> done) {
        Bytes write = register_request(1, sessions->empty() ? 0 : (*sessions)[0], host_.boot(), 1,
                                       {{true, kSchedStatusRequest, 1}});
        raw(write, 0, [this](const RegisterResponse* r) { expect_status(r, 4, "write on the first of two opens"); },
            done);
    });
    steps.push_back([this, sessions](std::function<void()> done) {
        checker_.expect_status_request();
        Bytes write = register_request(1, sessions->size() < 2 ? 0 : (*sessions)[1], host_.boot(), 1,
                                       {{true, kSchedStatusRequest, 1}});
        raw(write, 0, [this](const RegisterResponse* r) { expect_status(r, 0, "write on the second of two opens"); },
            done);
    });

    // 3: a session the endpoint never handed out
    steps.push_back([this, sessions](std::function<void()> done) {
        const uint16_t unknown = uint16_t((sessions->size() < 2 ? 0 : (*sessions)[1]) + 1);
        Bytes write = register_request(1, unknown, host_.boot(), 1, {{true, kSchedStatusRequest, 1}});
        raw(write, 0, [this](const RegisterResponse* r) { expect_status(r, 4, "write on a session never opened"); },
            done);
    });
    steps.push_back([this](std::function<void()> done) {
        host_.open([this, done](const RegisterResponse& response) {
            if (response.status != 1)
                sim_.log.fail(sim_.now, "host", "reopen failed");
            done();
        });
    });
    steps.push_back([this, next](std::function<void()>) {
        unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "replay"));
        host_.on_any_response = nullptr;
        next();
    });
    run(steps);
}

// Result counters of the sync-burst engines (status 0 to 4), printed for the record
void Programs::counters(double at_ms)
{
    sim_.at(to_time(at_ms * kMs), [this] {
        if (host_.busy()) {
            sim_.log.fail(sim_.now, "host", "register request still open when the counters were due");
            return;
        }
        auto text = std::make_shared<std::string>();
        auto read_engine = std::make_shared<std::function<void(int)>>();
        *read_engine = [this, text, read_engine](int engine) {
            if (engine == 4) {
                sim_.log.note(sim_.now, "host", "engine results by status 0 to 4:" + *text);
                return;
            }
            std::vector<RegisterOperation> reads;
            for (int k = 0; k < 5; ++k)
                reads.push_back({false, uint16_t(((5 + engine) << 12) | k), 0});
            access(reads,
                   [text, engine](const RegisterResponse& response) {
                       *text += " [" + std::to_string(engine) + "]";
                       for (const RegisterResult& result : response.results)
                           *text += " " + std::to_string(result.data);
                   },
                   [read_engine, engine] { (*read_engine)(engine + 1); });
        };
        (*read_engine)(0);
    });
}

// A domain reset by the shell's reset register, then reads of that domain across its release
void Programs::domain_reset(const std::string& domain, double at_ms)
{
    const std::vector<std::pair<std::string, std::pair<uint32_t, uint16_t>>> domains = {
        {"adc", {1u << 0, 0x0001}}, {"dsp", {1u << 1, 0x2001}}, {"eng", {1u << 2, 0x4000}},
        {"mem", {1u << 3, 0x3000}}};
    uint32_t mask = 0;
    uint16_t probe = 0;
    for (const auto& entry : domains)
        if (entry.first == domain) {
            mask = entry.second.first;
            probe = entry.second.second;
        }
    if (!mask) {
        sim_.log.fail(sim_.now, "host", "no reset program for domain " + domain);
        return;
    }
    unfinished_.push_back("reset");
    sim_.at(to_time(at_ms * kMs), [this, domain, mask, probe] {
        if (host_.busy()) {
            sim_.log.fail(sim_.now, "host", "register request still open when the reset was due");
            return;
        }
        // The reset and a read in one packet, then single reads back to back in the receive queue
        const uint32_t first = host_.sequence() + 1;
        host_.send_udp(register_request(1, host_.session(), host_.boot(), first,
                                        {{true, kShellReset, mask}, {false, probe, 0}}));
        checker_.domain_reset(sim_.now, domain);
        const int reads = 3;
        for (int k = 1; k <= reads; ++k)
            sim_.at(sim_.now + to_time(0.2 * kUs * k), [this, first, k, probe] {
                host_.send_udp(register_request(1, host_.session(), host_.boot(), first + uint32_t(k),
                                                {{false, probe, 0}}));
            });
        auto answered = std::make_shared<std::vector<int>>(reads + 1, -1);
        host_.on_any_response = [this, first, answered](Time, const RegisterResponse& r) {
            const uint32_t k = r.sequence - first;
            if (r.session != host_.session() || k >= answered->size())
                return;
            if (r.status != 0 || r.results.empty())
                sim_.log.fail(sim_.now, "host", "reset burst request " + std::to_string(k) + " status " +
                                                    std::to_string(r.status));
            else
                (*answered)[k] = r.results.back().status;
        };
        host_.skip_sequence(uint32_t(reads + 1));
        sim_.at(sim_.now + to_time(300 * kUs), [this, answered, domain] {
            host_.on_any_response = nullptr;
            std::string statuses;
            bool done_after = false;
            for (size_t k = 0; k < answered->size(); ++k) {
                statuses += " " + std::to_string((*answered)[k]);
                if ((*answered)[k] < 0)
                    sim_.log.fail(sim_.now, "host", "no response to reset burst request " + std::to_string(k));
                if ((*answered)[k] == 0)
                    done_after = true;
                else if (done_after && (*answered)[k] != 0)
                    sim_.log.fail(sim_.now, "host", "a read failed after an earlier one succeeded");
            }
            if (!done_after)
                sim_.log.fail(sim_.now, "host", "domain " + domain + " never answered after its reset");
            sim_.log.note(sim_.now, "host", "reads of " + domain + " across its reset, operation status:" + statuses);
            unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "reset"));
        });
    });
}

void Programs::standin(std::function<void(const Bytes&)> sent)
{
    // Frames of every size class, echoed back by the stand-in
    auto count = std::make_shared<int>(0);
    auto loop = std::make_shared<std::function<void()>>();
    *loop = [this, sent, count, loop] {
        if (*count == 24)
            return;
        if (phy_.link_up() && phy_.queued() < 2) {
            const int sizes[] = {0, 1, 17, 46, 100, 600, 1400, 1486};
            Bytes payload(size_t(sizes[*count % 8]));
            for (size_t k = 0; k < payload.size(); ++k)
                payload[k] = uint8_t(k * 7 + *count);
            Bytes frame = pk::ethernet_frame(host_.scanner_mac, host_.mac, 0x88b5, payload);
            const bool corrupt = test_.bad_fcs && *count == 5;
            host_.send_frame(frame, corrupt);
            if (corrupt)
                frame.back() ^= 0x5a;
            sent(frame);
            ++*count;
        }
        sim_.at(sim_.now + to_time(2 * kUs), *loop);
    };
    (*loop)();
}

void Programs::finish()
{
    for (const std::string& name : unfinished_)
        sim_.log.fail(sim_.now, "host", "program " + name + " did not finish");
    if (host_.busy())
        sim_.log.fail(sim_.now, "host", "a register request is still unanswered");
}

}  // namespace tb
