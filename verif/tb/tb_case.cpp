#include "tb_case.h"

#include <algorithm>
#include <fstream>
#include <memory>
#include <sstream>
#include <stdexcept>

#include "packets.h"
#include "tb_clocks.h"
#include "tb_update.h"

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
constexpr uint16_t kShellResetLength = 0x0003;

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

Drift ClockSetting::drift() const
{
    if (points.empty())
        return Drift(ppm);
    if (ppm != 0)
        throw std::runtime_error("a clock takes a constant offset or points in time, not both");
    Drift result;
    for (const auto& point : points)
        result.add_point(point.first * kMs, point.second);
    return result;
}

void Case::set(const std::string& assignment)
{
    // Plusargs are for the image's cell models
    if (!assignment.empty() && assignment[0] == '+')
        return;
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
    else if (key == "adc_mhz")
        adc.mhz = number(1);
    else if (key == "osc_mhz")
        oscillator.mhz = number(1);
    else if (key == "rx_mhz")
        rx.mhz = number(1);
    else if (key == "adc_ppm")
        adc.ppm = number(1);
    else if (key == "osc_ppm")
        oscillator.ppm = number(1);
    else if (key == "rx_ppm")
        rx.ppm = number(1);
    else if (key == "adc_ppm_at")
        adc.points.push_back({number(1), number(2)});
    else if (key == "osc_ppm_at")
        oscillator.points.push_back({number(1), number(2)});
    else if (key == "rx_ppm_at")
        rx.points.push_back({number(1), number(2)});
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
    else if (key == "flash_page_us")
        flash.page_program = number(1) * 1e-6;
    else if (key == "flash_sector_us")
        flash.sector_erase = number(1) * 1e-6;
    else if (key == "flash_block_us")
        flash.block_erase_64k = number(1) * 1e-6;
    else if (key == "bad_fcs")
        bad_fcs = number(1) != 0;
    else if (key == "block_engines")
        block_engines = int(number(1));
    else if (key == "bcch_engines")
        bcch_engines = int(number(1));
    else if (key == "image" && words.size() > 1) {
        if (words[1] != "decode" && words[1] != "interference")
            throw std::runtime_error("case line " + std::to_string(line) + ": image decode or interference");
        image = words[1] == "interference" ? 1 : 0;
    } else if (key == "require")
        required_records.push_back({int(number(1)), int(number(2))});
    else if (key == "allow_stale")
        allow_stale = number(1) != 0;
    else if (key == "allow_abandon")
        allow_abandon = number(1) != 0;
    else if (key == "snapshot_rate")
        snapshot_rate = number(1);
    else if (key == "snapshot_windows")
        snapshot_windows = int(number(1));
    else if (key == "require_invalid")
        require_invalid = number(1) != 0;
    else if (key == "allow_unwritten")
        allow_unwritten = number(1) != 0;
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
        unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "setup"));
        next();
    });
    run(steps);
}

void Programs::start()
{
    // A flash update opens its own sessions from drive()
    if (flash_update_program(test_))
        return;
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
    else if (name == "scheduler_counters")
        scheduler_counters(number(1));
    else if (name == "sys_reset")
        sys_reset(number(1));
    else if (name == "rx_reset")
        rx_reset(number(1), words.size() > 2 && words[2] == "under_way");
    else if (name == "capture_reset")
        capture_reset(number(1));
    else if (name == "first_read")
        first_read(words.size() > 1 ? words[1] : "", number(2));
    else if (name == "blocks")
        blocks(number(1), int(number(2)), int(number(3)));
    else if (name == "snapshot" && snapshot_program)
        snapshot_program(words);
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

// Scheduler counters 0x010 to 0x01c, deadline misses among them, printed for the run summary.
// A request carries at most eight operations, so they take two.
void Programs::scheduler_counters(double at_ms)
{
    unfinished_.push_back("scheduler_counters");
    sim_.at(to_time(at_ms * kMs), [this] {
        if (host_.busy()) {
            sim_.log.fail(sim_.now, "host", "register request still open when the scheduler counters were due");
            return;
        }
        auto text = std::make_shared<std::string>();
        auto collect = [text](const RegisterResponse& response) {
            for (const RegisterResult& result : response.results)
                *text += " " + std::to_string(result.data);
        };
        std::vector<RegisterOperation> first, second;
        for (int k = 0; k < 13; ++k)
            (k < 8 ? first : second).push_back({false, uint16_t(0x4010 + k), 0});
        access(first, collect, [this, second, collect, text] {
            access(second, collect, [this, text] {
                sim_.log.note(sim_.now, "host", "scheduler counters 0 to 12:" + *text);
                unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "scheduler_counters"));
            });
        });
    });
}

// Open slots and queued jobs of the four BCCH engines (register 9 of units 10 to 13), which must
// all be zero once every block has been sent. The checker is told how many type-3 records must
// arrive and how many of them with a position erased by a clk_mem reset.
void Programs::blocks(double at_ms, int records, int erased)
{
    checker_.require_blocks(records, erased);
    unfinished_.push_back("blocks");
    sim_.at(to_time(at_ms * kMs), [this] {
        if (host_.busy()) {
            sim_.log.fail(sim_.now, "host", "register request still open when the block slots were due");
            return;
        }
        std::vector<RegisterOperation> reads;
        for (int engine = 0; engine < 4; ++engine)
            reads.push_back({false, uint16_t(((10 + engine) << 12) | 9), 0});
        access(reads,
               [this](const RegisterResponse& response) {
                   std::string text;
                   for (size_t engine = 0; engine < response.results.size(); ++engine) {
                       const RegisterResult& result = response.results[engine];
                       text += " " + hex(result.data, 8);
                       if (result.status != 0 || (result.data >> 16) != 0 || ((result.data >> 8) & 127) != 0)
                           sim_.log.fail(sim_.now, "host", "BCCH engine " + std::to_string(engine) + " register 9 " +
                                                               hex(result.data, 8) + " with status " +
                                                               std::to_string(result.status) +
                                                               ", expected no open slot and an empty queue");
                   }
                   if (response.results.size() != 4)
                       sim_.log.fail(sim_.now, "host", "block slot read returned " +
                                                           std::to_string(response.results.size()) + " results");
                   sim_.log.note(sim_.now, "host", "BCCH engine slots and queues:" + text);
               },
               [this] { unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "blocks")); });
    });
}

// A reset of one bridged domain alone, then a read that reaches the hub in the first clk_sys cycle
// in which the domain counts as out of reset. The host cannot see that cycle, so the harness
// predicts it from the clock edges: the request falls length + 1 cycles after it rose, the
// domain's reset_sync releases on its third clock edge after that and the hub's two-stage
// synchronizer passes it on the second clk_sys edge after. The read's frame is started its
// measured latency ahead, and the nets show whether it landed there.
void Programs::first_read(const std::string& domain, double at_ms)
{
    struct Target {
        const char* name;
        int bit;
        uint16_t address;
        int output;
    };
    const Target targets[] = {{"dsp", 1, 0x2001, 0}, {"eng", 2, 0x4000, 2}, {"mem", 3, 0x3000, 3}};
    const Target* target = nullptr;
    for (const Target& candidate : targets)
        if (domain == candidate.name)
            target = &candidate;
    if (!target) {
        sim_.log.fail(sim_.now, "host", "no first-cycle read for domain " + domain);
        return;
    }
    if (!signals_ || !signals_->bound() || !cells_) {
        sim_.log.fail(sim_.now, "host", "a first-cycle read needs the edge-clocked image with its nets");
        return;
    }
    unfinished_.push_back("first_read");

    struct State {
        Time frame_start = 0;
        Time decode = 0;
        Time latency = 0;
        Time request_rise = 0;
        Time open_predicted = 0;
        Time open_seen = 0;
        bool in_reset = false;
        bool request = false;
        uint8_t hub_state = 0;
    };
    auto state = std::make_shared<State>();
    const int bit = target->bit;
    const uint16_t address = target->address;
    const int output = target->output;
    const uint32_t length = 4000;

    watch_ = [this, state, bit, output, length] {
        const uint8_t hub = *signals_->hub_state;
        if (hub == Signals::kHubDecode && state->hub_state != Signals::kHubDecode && state->frame_start &&
            !state->decode)
            state->decode = sim_.now;
        state->hub_state = hub;
        const bool in_reset = (*signals_->domain_in_reset >> bit) & 1;
        if (state->in_reset && !in_reset)
            state->open_seen = sim_.now;
        state->in_reset = in_reset;
        const bool request = (*signals_->reset_request >> bit) & 1;
        if (request && !state->request) {
            state->request_rise = sim_.now;
            Pll& sys = *cells_->sys_pll();
            Pll& adc = *cells_->adc_pll();
            const Time release = sys.rise_after(0, sim_.now, int(length) + 1);
            const Time far = adc.rise_after(output, release, 3);
            state->open_predicted = sys.rise_after(0, far, 2);
        }
        state->request = request;
    };
    phy_.on_frame_start = [state](Time t) {
        if (!state->frame_start)
            state->frame_start = t;
    };

    auto read = [this, state, address](const char* what, std::function<void(const RegisterResponse&)> check,
                                       std::function<void()> done) {
        state->frame_start = 0;
        state->decode = 0;
        access({{false, address, 0}},
               [this, what, check](const RegisterResponse& response) {
                   if (response.results.size() != 1)
                       sim_.log.fail(sim_.now, "host", std::string(what) + ": no result");
                   else
                       check(response);
               },
               done);
    };

    // Latency from a frame's start on the wire to its access at the hub, with the domain running
    sim_.at(to_time((at_ms - 0.3) * kMs), [this, state, read, domain] {
        if (host_.busy()) {
            sim_.log.fail(sim_.now, "host", "register request still open when the first-cycle read was due");
            return;
        }
        read("calibration read", [](const RegisterResponse&) {}, [this, state, domain] {
            if (!state->decode || state->decode <= state->frame_start) {
                sim_.log.fail(sim_.now, "host", "calibration read of " + domain + " never reached the hub");
                return;
            }
            state->latency = state->decode - state->frame_start;
            sim_.log.note(sim_.now, "host", "request frame to hub access " + std::to_string(state->latency / 8000.0) +
                                                " clk_sys cycles");
        });
    });

    // The reset with its length, then the read placed on the predicted first open cycle
    sim_.at(to_time(at_ms * kMs), [this, state, read, domain, bit, length] {
        if (host_.busy() || !state->latency) {
            sim_.log.fail(sim_.now, "host", "first-cycle read of " + domain + " not ready at the reset");
            return;
        }
        checker_.domain_reset(sim_.now, domain);
        access({{true, kShellResetLength, length}, {true, kShellReset, 1u << bit}}, nullptr,
               [this, state, read, domain] {
                   if (!state->open_predicted || state->open_predicted < sim_.now + state->latency) {
                       sim_.log.fail(sim_.now, "host", "reset of " + domain + " not seen in time to place the read");
                       return;
                   }
                   phy_.hold_until(state->open_predicted - state->latency);
                   read("first-cycle read",
                        [this, state, domain](const RegisterResponse& response) {
                            const auto& result = response.results[0];
                            const double cycles = (double(state->decode) - double(state->open_predicted)) / 8000.0;
                            if (state->open_seen != state->open_predicted)
                                sim_.log.fail(sim_.now, "host", domain + " came out of reset at the hub " +
                                                                    std::to_string((double(state->open_seen) -
                                                                                    double(state->open_predicted)) /
                                                                                   8000.0) +
                                                                    " cycles from the predicted edge");
                            else if (state->decode != state->open_predicted)
                                sim_.log.fail(sim_.now, "host", "read reached the hub " + std::to_string(cycles) +
                                                                    " cycles from the first open cycle of " + domain);
                            else if (result.status != 0)
                                sim_.log.fail(sim_.now, "host", "read in the first cycle after the " + domain +
                                                                    " reset failed with operation status " +
                                                                    std::to_string(result.status));
                            else
                                sim_.log.note(sim_.now, "host", "read of " + domain +
                                                                    " in the first cycle after its reset at " +
                                                                    time_text(state->decode) + " returned " +
                                                                    hex(result.data, 8));
                        },
                        [this] {
                            watch_ = nullptr;
                            phy_.on_frame_start = nullptr;
                            unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "first_read"));
                        });
               });
    });
}

// A reset of the capture domain alone by register. The epoch must advance by one, the capture
// must write its first word on the fourth clk_adc edge after rst_adc falls (three synchronizer
// cycles, then the word with index 0), and the shell must show the request gone.
void Programs::capture_reset(double at_ms)
{
    if (!signals_ || !signals_->bound() || !cells_) {
        sim_.log.fail(sim_.now, "host", "a capture reset needs the edge-clocked image with its nets");
        return;
    }
    unfinished_.push_back("capture_reset");
    struct State {
        uint32_t epoch_before = 0;
        bool in_reset = false;
        bool seen_reset = false;
        Time release = 0;
        Time first_word = 0;
    };
    auto state = std::make_shared<State>();
    constexpr uint16_t kShellStatus = 0x0001;

    sim_.at(to_time(at_ms * kMs), [this, state] {
        if (host_.busy()) {
            sim_.log.fail(sim_.now, "host", "register request still open when the capture reset was due");
            return;
        }
        access({{false, kShellStatus, 0}},
               [state](const RegisterResponse& response) { state->epoch_before = (response.results[0].data >> 8) & 255; },
               [this, state] {
                   watch_ = [this, state] {
                       const bool reset = *signals_->rst_adc;
                       if (reset && !state->in_reset)
                           state->seen_reset = true;
                       if (!reset && state->in_reset && !state->release)
                           state->release = sim_.now;
                       state->in_reset = reset;
                       if (state->release && !state->first_word && *signals_->capture_valid)
                           state->first_word = sim_.now;
                   };
                   checker_.disruption(sim_.now);
                   access({{true, kShellReset, 1u}}, nullptr, [] {});
               });
    });

    sim_.at(to_time((at_ms + 0.5) * kMs), [this, state] {
        watch_ = nullptr;
        if (!state->seen_reset || !state->release || !state->first_word) {
            sim_.log.fail(sim_.now, "host", "capture reset, release or first capture word not seen");
            unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "capture_reset"));
            return;
        }
        const Time expected = cells_->adc_pll()->rise_after(1, state->release, 4);
        if (state->first_word != expected)
            sim_.log.fail(sim_.now, "host", "first capture word " +
                                                std::to_string((double(state->first_word) - double(expected)) / 19531.25) +
                                                " ADC periods from the fourth clk_adc edge after the release");
        if (host_.busy()) {
            sim_.log.fail(sim_.now, "host", "register request still open after the capture reset");
            return;
        }
        access({{false, kShellStatus, 0}},
               [this, state](const RegisterResponse& response) {
                   const uint32_t status = response.results[0].data;
                   const uint32_t epoch = (status >> 8) & 255;
                   if (epoch != ((state->epoch_before + 1) & 255))
                       sim_.log.fail(sim_.now, "host", "epoch " + std::to_string(epoch) + " after the capture reset, was " +
                                                           std::to_string(state->epoch_before));
                   if (((status >> 16) & 1) || !(status & 1))
                       sim_.log.fail(sim_.now, "host", "shell status " + hex(status, 8) +
                                                           " after the capture reset, expected the clock good and no request");
                   sim_.log.note(sim_.now, "host", "capture reset: epoch " + std::to_string(state->epoch_before) + " to " +
                                                       std::to_string(epoch) + ", first word " +
                                                       time_text(state->first_word) + ", shell status " + hex(status, 8));
               },
               [this] { unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "capture_reset")); });
    });
}

// A reset of the PHY receive domain alone by register, with a request frame placed on the wire
// from the RXC edges the harness knows. The request falls length + 1 clk_sys cycles after it
// rose and rst_rx on the third RXC edge after that. A frame whose RX_DV reaches the receiver in
// the first cycle after the release must be answered. One already under way then is ignored.
void Programs::rx_reset(double at_ms, bool under_way)
{
    if (!signals_ || !signals_->bound() || !cells_) {
        sim_.log.fail(sim_.now, "host", "an rx reset needs the edge-clocked image with its nets");
        return;
    }
    const std::string name = under_way ? "rx_reset under_way" : "rx_reset";
    unfinished_.push_back(name);
    struct State {
        bool request = false;
        bool reset = false;
        bool dv = false;
        Time release_predicted = 0;
        Time release = 0;
        Time dv_rise = 0;
        bool answered = false;
    };
    auto state = std::make_shared<State>();
    const uint32_t length = 2000;
    constexpr int kRxBit = 5;

    sim_.at(to_time(at_ms * kMs), [this, state, under_way, length, name] {
        if (host_.busy()) {
            sim_.log.fail(sim_.now, "host", "register request still open when the rx reset was due");
            return;
        }
        watch_ = [this, state, length] {
            const bool request = (*signals_->reset_request >> kRxBit) & 1;
            if (request && !state->request && !state->release_predicted) {
                const Time release = cells_->sys_pll()->rise_after(0, sim_.now, int(length) + 1);
                const Clock& rxc = phy_.rx_clock();
                uint64_t edge = uint64_t(std::ceil(rxc.phase_at(double(release))));
                while (to_time(rxc.time_of_phase(double(edge))) <= release)
                    ++edge;
                state->release_predicted = to_time(rxc.time_of_phase(double(edge + 2)));
            }
            state->request = request;
            const bool reset = *signals_->rst_rx;
            if (state->reset && !reset && !state->release)
                state->release = sim_.now;
            state->reset = reset;
            const bool dv = *signals_->gm_rx_dv;
            if (dv && !state->dv && !state->dv_rise && state->release_predicted)
                state->dv_rise = sim_.now;
            state->dv = dv;
        };
        access({{true, kShellResetLength, length}, {true, kShellReset, 1u << kRxBit}}, nullptr,
               [this, state, under_way, name] {
            if (!state->release_predicted || state->release_predicted < sim_.now + to_time(2 * kUs)) {
                sim_.log.fail(sim_.now, "host", "rx reset not seen in time to place the frame");
                return;
            }
            // RX_CTL sampled on RXC edge k reaches gm_rx_dv on edge k + 2, and the frame's first
            // nibble leaves on the falling edge before k
            const Clock& rxc = phy_.rx_clock();
            const double release_phase = std::round(rxc.phase_at(double(state->release_predicted)));
            const double lead = under_way ? 12.0 : 0.0;
            state->dv_rise = 0;
            phy_.hold_until(to_time(rxc.time_of_phase(release_phase - 2.5 - lead)));
            const uint32_t sequence = host_.sequence() + 1;
            host_.on_any_response = [this, state, sequence](Time, const RegisterResponse& response) {
                if (response.sequence == sequence && response.session == host_.session()) {
                    state->answered = true;
                    if (response.status != 0 || response.results.empty() || response.results[0].status != 0)
                        sim_.log.fail(sim_.now, "host", "request after the rx reset answered with status " +
                                                            std::to_string(response.status));
                }
            };
            host_.send_udp(register_request(1, host_.session(), host_.boot(), sequence, {{false, kMacStatus, 0}}));
            sim_.at(sim_.now + to_time(100 * kUs), [this, state, under_way, sequence, name] {
                watch_ = nullptr;
                host_.on_any_response = nullptr;
                const double offset = (double(state->dv_rise) - double(state->release)) / 8000.0;
                if (state->release != state->release_predicted)
                    sim_.log.fail(sim_.now, "host", "rst_rx fell " +
                                                        std::to_string((double(state->release) -
                                                                        double(state->release_predicted)) / 8000.0) +
                                                        " cycles from the predicted edge");
                else if (!under_way && state->dv_rise != state->release)
                    sim_.log.fail(sim_.now, "host", "RX_DV rose " + std::to_string(offset) +
                                                        " cycles from the last cycle of the rx reset");
                else if (under_way && !(state->dv_rise && state->dv_rise < state->release))
                    sim_.log.fail(sim_.now, "host", "the frame was not under way when the rx reset ended");
                else if (under_way && state->answered)
                    sim_.log.fail(sim_.now, "host", "a frame under way when the rx reset ended was answered");
                else if (!under_way && !state->answered)
                    sim_.log.fail(sim_.now, "host", "a frame starting in the first cycle after the rx reset was not answered");
                else
                    sim_.log.note(sim_.now, "host", std::string("frame ") +
                                                        (under_way ? "under way at the rx release ignored"
                                                                   : "starting in the first cycle after the rx release answered") +
                                                        ", release at " + time_text(state->release));
                // An ignored request leaves its sequence number unused, which a later one may skip
                host_.skip_sequence(1);
                unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), name));
            });
        });
    });
}

// A reset of clk_sys alone by register. The write is answered before the reset starts. While
// rst_sys is high the packetizer's record port and the response port must hold ready low, and
// the record port must be ready in the first cycle after. The endpoint comes back with a new boot
// number, so the host opens a session again and re-arms the reports.
void Programs::sys_reset(double at_ms)
{
    if (!signals_ || !signals_->bound()) {
        sim_.log.fail(sim_.now, "host", "a clk_sys reset needs the image with its nets");
        return;
    }
    unfinished_.push_back("sys_reset");
    struct State {
        bool reset = false;
        Time start = 0;
        Time release = 0;
        bool ready_in_reset = false;
        uint32_t boot = 0;
    };
    auto state = std::make_shared<State>();
    constexpr int kSysBit = 4;

    sim_.at(to_time(at_ms * kMs), [this, state] {
        if (host_.busy()) {
            sim_.log.fail(sim_.now, "host", "register request still open when the clk_sys reset was due");
            return;
        }
        state->boot = host_.boot();
        watch_ = [this, state] {
            const bool reset = *signals_->rst_sys;
            if (reset && !state->reset) {
                state->start = sim_.now;
                phy_.allow_cut_frames(sim_.now, sim_.now + to_time(20 * kUs));
            }
            if (reset && (*signals_->report_ready || *signals_->rs_ready))
                state->ready_in_reset = true;
            if (!reset && state->reset) {
                state->release = sim_.now;
                checker_.sys_reset(sim_.now);
            }
            if (state->release && sim_.now == state->release && !*signals_->report_ready)
                sim_.log.fail(sim_.now, "host", "record port not ready in the first cycle after the clk_sys reset");
            state->reset = reset;
        };
        access({{true, kShellReset, 1u << kSysBit}}, nullptr, [] {});
    });

    sim_.at(to_time((at_ms + 0.3) * kMs), [this, state] {
        watch_ = nullptr;
        if (!state->start || !state->release) {
            sim_.log.fail(sim_.now, "host", "clk_sys reset or its release not seen");
            return;
        }
        if (state->ready_in_reset)
            sim_.log.fail(sim_.now, "host", "a ready of the record or response port was high during the clk_sys reset");
        sim_.log.note(sim_.now, "host", "clk_sys reset from " + time_text(state->start) + " to " +
                                            time_text(state->release) + ", " + std::to_string(phy_.cut_frames) +
                                            " frames cut");
        setup([this, state] {
            if ((host_.boot() & 0xfff) != ((state->boot & 0xfff) + 1) || (host_.boot() >> 12) != (state->boot >> 12))
                sim_.log.fail(sim_.now, "host", "boot number " + hex(host_.boot(), 8) + " after the clk_sys reset, was " +
                                                    hex(state->boot, 8));
            unfinished_.erase(std::find(unfinished_.begin(), unfinished_.end(), "sys_reset"));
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

void Programs::drive(const std::function<bool()>& step)
{
    if (const auto* words = flash_update_program(test_))
        run_flash_update(sim_, host_, phy_, flash_, *words, step);
}

void Programs::finish()
{
    for (const std::string& name : unfinished_)
        sim_.log.fail(sim_.now, "host", "program " + name + " did not finish");
    if (host_.busy())
        sim_.log.fail(sim_.now, "host", "a register request is still unanswered");
}

}  // namespace tb
