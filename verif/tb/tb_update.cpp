#include "tb_update.h"

#include <algorithm>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "verilated.h"
#include "verilated_syms.h"

#include "tb_board.h"
#include "tb_case.h"

// The harness is built from the tb_*.cpp files of this folder alone, so the host's own update
// code is compiled here rather than copied
#include "../../host/src/bitstream.cpp"
#include "../../host/src/flash_update.cpp"
#include "../../host/src/register_protocol.cpp"

namespace tb {

bool FlashPins::bind(VerilatedContext& context)
{
    for (const auto& entry : *context.scopeNameMap()) {
        const VerilatedScope* scope = entry.second;
        if (!scope->varsp())
            continue;
        if (VerilatedVar* var = scope->varFind("USRMCLKI")) {
            clock_ = static_cast<const uint8_t*>(var->datap());
            return true;
        }
    }
    return false;
}

void HostLink::send(const host::Bytes& payload)
{
    ++sent_;
    if (lose_request && lose_request(sent_)) {
        ++lost_;
        return;
    }
    harness_.send_udp(payload, port_);
}

bool HostLink::receive(host::Bytes& payload, double timeout)
{
    const Time deadline = sim_.now + to_time(timeout * 1e12);
    for (;;) {
        auto previous = harness_.on_any_response;
        harness_.on_any_response = [this](Time, const RegisterResponse& response) { arrived_.push_back(response.raw); };
        bool running = true;
        while (arrived_.empty() && sim_.now < deadline && running)
            running = step_();
        harness_.on_any_response = previous;
        if (arrived_.empty()) {
            if (!running)
                throw CaseEnded("the case ended at " + time_text(sim_.now) + " with a response awaited");
            return false;
        }

        payload = arrived_.front();
        arrived_.pop_front();
        const uint64_t number = sent_;
        const bool lose = lose_response && lose_response(number);
        if (after_response)
            after_response(number);
        if (!lose)
            return true;
        ++lost_;
    }
}

// The last flash_update line counts, so a setting on the command line replaces the case's own
const std::vector<std::string>* flash_update_program(const Case& test)
{
    const std::vector<std::string>* found = nullptr;
    for (const auto& words : test.programs)
        if (!words.empty() && words[0] == "flash_update")
            found = &words;
    return found;
}

namespace {

using Memory = std::vector<uint8_t>;

constexpr uint16_t kUpdatePort = 40010;
constexpr uint16_t kSecondPort = 40011;
constexpr uint16_t kShellReset = 0x0002;
constexpr uint32_t kSysReset = 1u << 4;
constexpr double kTimeout = 200e-6;

// A bitstream with the LFE5U-85F's frame count and real CRC16s, after the 256-byte pad of ecpmulti
Memory make_bitstream(uint32_t seed)
{
    Memory out(256, 0xff);
    const char* part = "Part: LFE5U-85F-7CABGA554";
    out.push_back(0xff);
    out.push_back(0x00);
    out.insert(out.end(), part, part + std::strlen(part) + 1);
    out.push_back(0xff);
    const uint8_t preamble[] = {0xff, 0xff, 0xbd, 0xb3, 0xff, 0xff, 0xff, 0xff};
    out.insert(out.end(), preamble, preamble + sizeof preamble);

    uint16_t crc = 0;
    auto put = [&](std::initializer_list<uint8_t> bytes) {
        for (uint8_t byte : bytes) {
            out.push_back(byte);
            crc = host::crc16(crc, &byte, 1);
        }
    };
    auto put_crc = [&]() {
        out.push_back(uint8_t(crc >> 8));
        out.push_back(uint8_t(crc));
        crc = 0;
    };
    put({0x3b, 0, 0, 0});
    crc = 0;
    put({0xe2, 0, 0, 0, 0x41, 0x11, 0x30, 0x43});
    put({0x22, 0, 0, 0, 0x40, 0x10, 0x00, 0x00});
    put({0x46, 0, 0, 0});
    put({0x82, 0x91, uint8_t(host::kFrames >> 8), uint8_t(host::kFrames & 0xff)});
    uint32_t state = seed;
    for (uint32_t frame = 0; frame < host::kFrames; ++frame) {
        for (uint32_t k = 0; k < host::kFrameBytes; ++k) {
            state = state * 1664525u + 1013904223u;
            put({(state >> 24) < 40 ? uint8_t(state >> 8) : uint8_t(0)});
        }
        put_crc();
        // The dummy byte after each frame counts in the next frame's CRC16
        put({0xff});
    }
    out.insert(out.end(), 12, 0xff);
    put({0xc2, 0x80, 0, 0, 0, 0, 0, 0});
    put_crc();
    put({0x5e, 0, 0, 0});
    out.insert(out.end(), 4, 0xff);
    return out;
}

// The page that flash/jump_page.py writes at 0xFFFF00
Memory jump_page(uint32_t target)
{
    Memory page(256, 0xff);
    const uint8_t body[] = {0xff, 0xff, 0xbd, 0xb3, 0xff, 0xff, 0xff, 0xff, 0x22, 0, 0, 0, 0, 0, 0, 0,
                            0x7e, 0, 0, 0, 0x03, uint8_t(target >> 16), uint8_t(target >> 8), uint8_t(target)};
    std::memcpy(&page[16], body, sizeof body);
    return page;
}

// Boot rule: the image at 0x000000 if it loads, otherwise the image that the jump command in
// the last page names, if that one loads
std::string boot(const Memory& memory)
{
    if (host::check_bitstream(memory.data(), host::kPrimaryEnd, host::kPrimaryStart).good)
        return "primary";
    const uint8_t* page = &memory[host::kJumpPage];
    const uint8_t preamble[] = {0xff, 0xff, 0xbd, 0xb3};
    if (std::memcmp(page + 16, preamble, sizeof preamble) != 0 || page[32] != 0x7e || page[36] != 0x03)
        return "nothing, no jump command";
    const uint32_t target = uint32_t(page[37]) << 16 | uint32_t(page[38]) << 8 | page[39];
    const host::BitstreamCheck jumped = host::check_bitstream(memory.data(), host::kJumpPage, target);
    if (!jumped.good)
        return "nothing, the jump to " + hex(target, 6) + " fails: " + jumped.reason;
    return target == host::kGoldenStart ? "golden" : "the image at " + hex(target, 6);
}

// Words of [from, to) that differ between two flash contents, and the first of them
uint64_t differing_words(const Memory& memory, const Memory& expected, uint32_t from, uint32_t to, uint32_t& first)
{
    uint64_t count = 0;
    for (uint32_t address = from; address < to; address += 4)
        if (std::memcmp(&memory[address], &expected[address], std::min<uint32_t>(4, to - address)) != 0 && count++ == 0)
            first = address;
    return count;
}

std::string differing_text(const Memory& memory, const Memory& expected, uint32_t from, uint32_t to, const char* what)
{
    uint32_t first = 0;
    const uint64_t count = differing_words(memory, expected, from, to, first);
    return count ? std::to_string(count) + " words of the " + what + " differ, the first at " + hex(first, 6) : "";
}

// Empty when the flash is exactly the old contents with block 0 replaced by the image
std::vector<std::string> complete_problems(const Memory& memory, const Memory& before, const Memory& image)
{
    Memory expected = before;
    std::fill(expected.begin(), expected.begin() + host::kFlashBlock, 0xff);
    std::copy(image.begin(), image.end(), expected.begin());
    std::vector<std::string> problems;
    for (const std::string& text :
         {differing_text(memory, expected, 0, uint32_t(image.size()), "new image"),
          differing_text(memory, expected, uint32_t(image.size()), host::kFlashBlock, "erased rest of block 0"),
          differing_text(memory, expected, host::kFlashBlock, host::kPrimaryEnd, "old primary past block 0"),
          differing_text(memory, expected, host::kPrimaryEnd, SpiFlash::kSize, "flash from 0x400000 up")})
        if (!text.empty())
            problems.push_back(text);
    return problems;
}

// Empty when a power-up falls back to the golden image for the reason the update order gives.
// Everything from 0x400000 up is unchanged, and the load from 0x000000 fails on the header page,
// which is programmed last: on the missing header, or, when the cut closed that page's program
// part way, on the CRC16 of a frame that starts in it.
std::vector<std::string> cut_problems(const Memory& memory, const Memory& before)
{
    std::vector<std::string> problems;
    const std::string above = differing_text(memory, before, host::kPrimaryEnd, SpiFlash::kSize, "flash from 0x400000 up");
    if (!above.empty())
        problems.push_back(above);
    const host::BitstreamCheck primary = host::check_bitstream(memory.data(), host::kPrimaryEnd, host::kPrimaryStart);
    const size_t offset = primary.reason.rfind("offset 0x");
    unsigned long failed_at =
        offset == std::string::npos ? 0 : std::strtoul(primary.reason.c_str() + offset + 7, nullptr, 16);
    if (primary.reason.rfind("CRC16 mismatch", 0) == 0 && failed_at >= host::kFrameBytes)
        failed_at -= host::kFrameBytes;
    if (primary.good)
        problems.push_back("the primary region holds a bitstream that loads");
    else if (failed_at < host::kFlashPage || failed_at >= 2 * host::kFlashPage)
        problems.push_back("the primary region fails outside the header page: " + primary.reason);
    const std::string loads = boot(memory);
    if (loads != "golden")
        problems.push_back("power-up loads " + loads);
    return problems;
}

std::string joined(const std::vector<std::string>& problems)
{
    std::string text;
    for (const std::string& problem : problems)
        text += (text.empty() ? "" : "; ") + problem;
    return text;
}

}  // namespace

void run_flash_update(Sim& sim, Host& harness, Phy& phy, FlashPins* pins, const std::vector<std::string>& words,
                      const std::function<bool()>& step)
{
    auto fail = [&](const std::string& what) { sim.log.fail(sim.now, "update", what); };
    auto note = [&](const std::string& what) { sim.log.note(sim.now, "update", what); };
    if (!pins || !pins->attached()) {
        fail("the flash model is not attached, because the image has no readable USRMCLKI net");
        return;
    }

    // Image size in pages, then an optional cut and the datagram that it starts at
    const int pages = words.size() > 1 ? std::atoi(words[1].c_str()) : 0;
    const std::string cut = words.size() > 2 ? words[2] : "";
    const uint64_t at = words.size() > 3 ? std::strtoull(words[3].c_str(), nullptr, 10) : 0;
    if (pages < 2 || pages > int(host::kFlashBlock / host::kFlashPage) ||
        !(cut.empty() || cut == "link_lost" || cut == "endpoint_reset") || (!cut.empty() && at == 0) ||
        words.size() > 4) {
        fail("usage: host flash_update PAGES [link_lost|endpoint_reset DATAGRAM], PAGES from 2 to 256");
        return;
    }

    // Old primary, golden image and jump page, laid out as make -C flash lays them out
    SpiFlash& flash = pins->flash;
    Memory& memory = flash.memory();
    const Memory golden = make_bitstream(1);
    const Memory old_primary = make_bitstream(2);
    Memory image = make_bitstream(3);
    image.resize(size_t(pages) * host::kFlashPage);
    std::copy(old_primary.begin(), old_primary.end(), memory.begin() + host::kPrimaryStart);
    std::copy(golden.begin(), golden.end(), memory.begin() + host::kGoldenStart);
    const Memory jump = jump_page(host::kGoldenStart);
    std::copy(jump.begin(), jump.end(), memory.begin() + host::kJumpPage);
    const Memory before = memory;
    if (boot(before) != "primary")
        fail("before the update, power-up loads " + boot(before) + ", not the old primary");

    // Link up and the scanner's MAC answering
    while (!phy.link_up())
        if (!step()) {
            fail("the PHY link never came up");
            return;
        }
    bool answered = false;
    for (int tries = 0; !answered && tries < 20; ++tries) {
        bool done = false;
        harness.arp([&](bool reply) {
            answered = reply;
            done = true;
        });
        while (!done)
            if (!step()) {
                fail("the case ended before an ARP reply");
                return;
            }
    }
    if (!answered) {
        fail("no ARP reply in 20 tries");
        return;
    }

    HostLink link(sim, harness, kUpdatePort, step);
    host::Session session(link);
    session.timeout = kTimeout;
    host::FlashUpdater updater(session);
    updater.progress = note;

    // Endpoint reset: the request runs, its response is lost and a second session resets clk_sys
    HostLink second_link(sim, harness, kSecondPort, step);
    host::Session second(second_link);
    second.timeout = kTimeout;
    bool reset_written = false;
    uint32_t boot_before = 0;
    if (cut == "link_lost") {
        link.lose_request = [at](uint64_t number) { return number >= at; };
    } else if (cut == "endpoint_reset") {
        link.lose_response = [at](uint64_t number) { return number == at; };
        link.after_response = [&, at](uint64_t number) {
            if (number != at)
                return;
            boot_before = session.boot();
            note("response to datagram " + std::to_string(number) + " lost, " + std::to_string(flash.counts.erases) +
                 " erases and " + std::to_string(flash.counts.page_programs) + " page programs so far");
            try {
                second.open();
                second.write(kShellReset, kSysReset);
                reset_written = true;
                note("session " + std::to_string(second.session()) + " wrote the clk_sys reset");
            } catch (const std::exception& error) {
                fail(std::string("second session: ") + error.what());
            }
        };
    }
    if (!cut.empty())
        note("update of " + std::to_string(pages) + " pages, " + cut + " at datagram " + std::to_string(at));

    const Time start = sim.now;
    std::string outcome = "finished";
    try {
        updater.update(image, host::kPrimaryStart);
    } catch (const host::LinkLost& error) {
        outcome = std::string("LinkLost: ") + error.what();
    } catch (const host::SessionLost& error) {
        outcome = std::string("SessionLost: ") + error.what();
    } catch (const CaseEnded& error) {
        fail(error.what());
        return;
    } catch (const std::exception& error) {
        outcome = std::string("other error: ") + error.what();
    }
    char text[200];
    std::snprintf(text, sizeof text, "%s after %llu requests, %llu datagrams (%llu lost), %.3f ms, "
                  "%llu erases, %llu page programs", outcome.c_str(), (unsigned long long)session.requests(),
                  (unsigned long long)link.sent(), (unsigned long long)link.lost(), double(sim.now - start) / kMs,
                  (unsigned long long)flash.counts.erases, (unsigned long long)flash.counts.page_programs);
    note(text);

    // Late copies go nowhere once no link waits
    harness.on_any_response = [&sim](Time now, const RegisterResponse& response) {
        sim.log.note(now, "update", "late response to sequence " + std::to_string(response.sequence));
    };

    if (cut.empty()) {
        if (outcome != "finished")
            fail("the update did not finish: " + outcome);
        const std::vector<std::string> problems = complete_problems(memory, before, image);
        if (!problems.empty())
            fail(joined(problems));
        else
            note("flash equal word for word to the image in block 0 and to the old contents elsewhere");

        Memory planted = memory;
        planted[0x200] ^= 0x10;
        if (complete_problems(planted, before, image).empty())
            fail("a word flipped at 0x000200 in a copy was not caught");
    } else {
        const std::string expected = cut == "link_lost" ? "LinkLost" : "SessionLost: the endpoint was reset";
        if (outcome.rfind(expected, 0) != 0)
            fail("expected " + expected + ", got " + outcome);
        if (cut == "endpoint_reset" && !reset_written)
            fail("the clk_sys reset was never written");

        // A reconfiguration takes the flash pins, so a command left open is closed at a byte
        // boundary, and a page program open at the cut would then run
        SpiFlash released = flash;
        if (released.selected()) {
            released.deselect(true);
            note("chip select left low at the cut, checked as released");
        }
        const Memory& left = released.memory();
        const std::vector<std::string> problems = cut_problems(left, before);
        if (!problems.empty())
            fail(joined(problems));
        else
            note("flash from 0x400000 up unchanged, primary fails with " +
                 host::check_bitstream(left.data(), host::kPrimaryEnd).reason + ", power-up loads " + boot(left));

        // The same check on copies with planted faults
        Memory golden_write = left;
        golden_write[host::kGoldenStart + 0x1234] ^= 0x01;
        Memory jump_home = left;
        jump_home[host::kJumpPage + 39] = 0x00;
        jump_home[host::kJumpPage + 38] = 0x00;
        jump_home[host::kJumpPage + 37] = 0x00;
        Memory bootable = left;
        std::copy(old_primary.begin(), old_primary.end(), bootable.begin());
        const std::pair<const char*, const Memory*> planted[] = {
            {"golden byte flipped", &golden_write}, {"jump page naming 0x000000", &jump_home},
            {"bootable primary", &bootable}};
        for (const auto& fault : planted)
            if (cut_problems(*fault.second, before).empty())
                fail(std::string("planted fault not caught: ") + fault.first);

        // A new session and a whole update after the reset
        if (cut == "endpoint_reset") {
            const uint64_t programs = flash.counts.page_programs;
            host::FlashUpdater again(session);
            again.progress = note;
            try {
                again.update(image, host::kPrimaryStart);
                note("second update verified, " + std::to_string(flash.counts.page_programs - programs) +
                     " page programs, boot number " + hex(session.boot(), 8));
                if (session.boot() >> 12 != boot_before >> 12 || (session.boot() & 0xfff) != (boot_before & 0xfff) + 1)
                    fail("boot number " + hex(session.boot(), 8) + " after the reset, was " + hex(boot_before, 8));
            } catch (const CaseEnded& error) {
                fail(error.what());
                return;
            } catch (const std::exception& error) {
                fail(std::string("second update: ") + error.what());
            }
            const std::vector<std::string> after = complete_problems(memory, before, image);
            if (!after.empty())
                fail("after the second update: " + joined(after));
        }
    }

    if (flash.counts.unknown || flash.counts.ignored_unlatched || flash.counts.ignored_busy)
        fail("the flash saw " + std::to_string(flash.counts.unknown) + " unknown commands, " +
             std::to_string(flash.counts.ignored_unlatched) + " programs or erases without write enable and " +
             std::to_string(flash.counts.ignored_busy) + " commands while busy");
    note("done, " + std::to_string(flash.counts.commands) + " flash commands, " + std::to_string(flash.counts.aborted) +
         " cut inside a byte");
}

}  // namespace tb
