#include "tb_interference.h"

#include <algorithm>
#include <stdexcept>

#include "tb_host.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace tb {

namespace pk = akebia::packets;

namespace {

constexpr uint64_t kTimeMask = (uint64_t(1) << 40) - 1;
constexpr size_t kCapturePayloadLimit = pk::kCaptureHeaderBytes + pk::kCaptureWords / 2 * 9;   // 1464

std::string header_text(const pk::CaptureHeader& h)
{
    char text[200];
    std::snprintf(text, sizeof text, "channels %d to %d, T0 %llu, length %d, epoch %d, trigger %d, channel %d, "
                                     "offset %d, flags %02x",
                  h.channel_first, h.channel_last, (unsigned long long)h.window_time, h.window_length, h.epoch,
                  h.trigger, h.packet_channel, h.packet_offset, h.flags);
    return text;
}

}  // namespace

bool InterferenceCheck::bind(VerilatedContext& context)
{
    const VerilatedScope* unit = nullptr;
    const VerilatedScope* top = nullptr;
    for (const auto& entry : *context.scopeNameMap()) {
        const VerilatedScope* scope = entry.second;
        if (!scope->varsp())
            continue;
        if (scope->varFind("sp_first") && scope->varFind("pw_frame") && scope->varFind("ph_withdraw"))
            unit = scope;
        else if (scope->varFind("rst_sys") && scope->varFind("gm_rx_dv"))
            top = scope;
    }
    if (!unit || !top)
        return false;
    auto find = [](const VerilatedScope* scope, const char* name) {
        VerilatedVar* var = scope->varFind(name);
        if (!var)
            throw std::runtime_error(std::string("no net ") + name + " in " + scope->name());
        return var->datap();
    };
    nets_.clk_dsp = static_cast<const uint8_t*>(find(unit, "clk_dsp"));
    nets_.rst_dsp = static_cast<const uint8_t*>(find(unit, "rst_dsp"));
    nets_.rst_sys = static_cast<const uint8_t*>(find(top, "rst_sys"));
    nets_.rst_mem = static_cast<const uint8_t*>(find(top, "rst_mem"));
    nets_.pw_valid = static_cast<const uint8_t*>(find(unit, "pw_valid"));
    nets_.pw_channel = static_cast<const uint8_t*>(find(unit, "pw_channel"));
    nets_.pw_power = static_cast<const uint64_t*>(find(unit, "pw_power"));
    nets_.pw_frame = static_cast<const uint64_t*>(find(unit, "pw_frame"));
    nets_.pw_epoch = static_cast<const uint8_t*>(find(unit, "pw_epoch"));
    nets_.ph_valid = static_cast<const uint8_t*>(find(unit, "ph_valid"));
    nets_.ph_ready = static_cast<const uint8_t*>(find(unit, "ph_ready"));
    nets_.ph_channel = static_cast<const uint8_t*>(find(unit, "ph_channel"));
    nets_.ph_start = static_cast<const uint64_t*>(find(unit, "ph_start"));
    nets_.ph_epoch = static_cast<const uint8_t*>(find(unit, "ph_epoch"));
    nets_.ph_withdraw = static_cast<const uint8_t*>(find(unit, "ph_withdraw"));
    nets_.sp_valid = static_cast<const uint8_t*>(find(unit, "sp_valid"));
    nets_.sp_ready = static_cast<const uint8_t*>(find(unit, "sp_ready"));
    nets_.sp_first = static_cast<const uint8_t*>(find(unit, "sp_first"));
    nets_.sp_last = static_cast<const uint8_t*>(find(unit, "sp_last"));
    nets_.sp_data = static_cast<const uint32_t*>(find(unit, "sp_data"));
    bound_ = true;
    return true;
}

void InterferenceCheck::observe()
{
    const bool clock = *nets_.clk_dsp;
    if (clock && !clock_)
        dsp_edge(sampled_);
    clock_ = clock;
    if (*nets_.rst_sys)
        sys_reset_ = true;

    // A clk_mem reset cuts the open window, loses waiting triggers and starts the numbers again
    if (*nets_.rst_mem && !mem_reset_) {
        window_.may_cut = true;
        triggers_.clear();
        have_trigger_ = false;
        aborted_triggers_.clear();
        sim_.log.note(sim_.now, "snapshot", "rst_mem asserted");
    }
    mem_reset_ = *nets_.rst_mem;
    if (clock)
        return;

    // Every net sampled here is a clk_dsp register, so it holds until the next rising edge
    Sampled& s = sampled_;
    s.reset = *nets_.rst_dsp;
    s.pw = *nets_.pw_valid;
    if (s.pw) {
        s.power.channel = *nets_.pw_channel;
        s.power.power = *nets_.pw_power & ((uint64_t(1) << 36) - 1);
        s.power.frame = *nets_.pw_frame & ((uint64_t(1) << 41) - 1);
        s.power.epoch = *nets_.pw_epoch;
    }
    s.ph = *nets_.ph_valid && *nets_.ph_ready;
    if (s.ph) {
        s.update.channel = *nets_.ph_channel;
        s.update.start = *nets_.ph_start & akebia::Scheduler::kMask52;
        s.update.epoch = *nets_.ph_epoch;
        s.update.withdraw = *nets_.ph_withdraw;
    }
    s.sp = *nets_.sp_valid && *nets_.sp_ready;
    s.sp_first = *nets_.sp_first;
    s.sp_last = *nets_.sp_last;
    s.sp_data = *nets_.sp_data;
}

// Whether the update reaches its channel's pending entry within 64 cycles of that channel's
// sample in a window's first frame, where the window it takes effect in is free
bool InterferenceCheck::ambiguous(const akebia::PhaseUpdate& update) const
{
    for (uint64_t m = frame_; m <= frame_ + 1; ++m) {
        if (akebia::SlotProfiler::frame_phase(m) >= akebia::SlotProfiler::kSample)
            continue;
        const int64_t distance = int64_t(m - frame_) * 256 + update.channel - position_;
        if (distance >= -1 && distance < 100)
            return true;
    }
    return false;
}

// The profiler model runs on the image's own pw_* and ph_* in the order the RTL takes them, as the
// unit testbench does. Its records must leave on sp_* word for word and arrive in the reports.
void InterferenceCheck::dsp_edge(const Sampled& in)
{
    if (in.reset) {
        if (!profiler_reset_) {
            profiler_.reset();
            record_.clear();
            model_records_.clear();
            profiler_reset_ = true;
        }
        return;
    }
    profiler_reset_ = false;
    profiler_.cycle();
    if (in.pw) {
        profiler_.push(in.power);
        frame_ = in.power.frame;
        position_ = in.power.channel;
        ++samples_;
    }
    if (in.ph) {
        if (ambiguous(in.update)) {
            ++ambiguous_updates_;
            sim_.log.note(sim_.now, "profiler", "update of channel " + std::to_string(in.update.channel) +
                                                    " within 100 samples of its window start");
        }
        profiler_.phase(in.update);
        ++updates_;
        match_phase(in.update);
    }
    if (in.sp) {
        if (in.sp_first != record_.empty())
            sim_.log.fail(sim_.now, "profiler", "sp_first not on the first word of a record");
        if (in.sp_first)
            record_.clear();
        record_.push_back(in.sp_data);
        profiler_.fifo_room(1);
        if (in.sp_last) {
            for (const auto& [channel, mode] : host_modes_) {
                if (record_.size() < 7 || int(record_[5] >> 24) != (channel & ~7))
                    continue;
                const uint32_t nibble = (record_[6] >> (4 * (channel & 7))) & 15;
                if ((nibble & 2) && bool(nibble & 1) == (mode == akebia::SlotProfiler::kHostSlots))
                    host_modes_seen_.insert(channel);
            }
            if (model_records_.empty()) {
                sim_.log.fail(sim_.now, "profiler", "record on sp_* that the model did not make");
            } else {
                const std::vector<uint32_t>& want = model_records_.front();
                size_t differ = 0;
                while (differ < want.size() && differ < record_.size() && want[differ] == record_[differ])
                    ++differ;
                if (differ < want.size() || record_.size() != want.size())
                    sim_.log.fail(sim_.now, "profiler",
                                  "record " + std::to_string(records_) + " (channels from " +
                                      std::to_string(want.size() > 5 ? want[5] >> 24 : 0) + ", window " +
                                      std::to_string(want.size() > 5 ? want[5] & 0xffff : 0) + ") differs at word " +
                                      std::to_string(differ) + ": " +
                                      (differ < record_.size() ? hex(record_[differ], 8) : std::string("none")) +
                                      ", model " + (differ < want.size() ? hex(want[differ], 8) : std::string("none")));
                model_records_.pop_front();
            }
            ++records_;
            record_.clear();
        }
    }
    std::vector<uint32_t> record;
    while (profiler_.pop_record(record)) {
        model_records_.push_back(record);
        checker_.expect_profile(record);
    }
    if ((samples_ & 0xfff) == 0 && !phases_waiting_.empty()) {
        auto waiting = std::move(phases_waiting_);
        phases_waiting_.clear();
        for (const auto& item : waiting)
            match_phase(item.second);
    }
}

// Each update the image's scheduler sends must be one the model's scheduler made
void InterferenceCheck::match_phase(const akebia::PhaseUpdate& update)
{
    const auto& model = checker_.model_phases();
    phase_matched_.resize(model.size(), false);
    akebia::PhaseUpdate relabelled = update;
    relabelled.epoch = checker_.checker_epoch(update.epoch) & 0xff;
    for (size_t k = 0; k < model.size(); ++k)
        if (!phase_matched_[k] && model[k] == relabelled) {
            phase_matched_[k] = true;
            return;
        }
    phases_waiting_.push_back({sim_.now, update});
}

void InterferenceCheck::when_idle(Host& host, std::function<void()> action)
{
    if (!host.busy()) {
        action();
        return;
    }
    sim_.at(sim_.now + to_time(5 * kUs), [this, &host, action] { when_idle(host, action); });
}

void InterferenceCheck::program(Host& host, const std::vector<std::string>& words)
{
    auto number = [&](size_t at) {
        if (at >= words.size())
            throw std::runtime_error("snapshot program needs " + std::to_string(at) + " values");
        return std::stod(words[at]);
    };
    host_ = &host;
    static const std::set<std::string> verbs = {"registers", "expect", "abort", "level", "phase", "profiler", "reset"};
    if (words.size() > 1 && verbs.count(words[1])) {
        const std::string verb = words[1];
        const double at = number(2);
        auto has = [&](const char* word) { return std::find(words.begin() + 3, words.end(), word) != words.end(); };
        Step step;
        if (verb == "registers") {
            step = [this](std::function<void()> done) { registers_step(done); };
        } else if (verb == "expect") {
            const int first = int(number(3)), last = int(number(4)), length = int(number(5));
            const int64_t offset = int64_t(number(6));
            const int decision = int(number(7));
            const bool absolute = has("absolute"), continuous = has("continuous");
            step = [=](std::function<void()> done) {
                expect_step(first, last, length, offset, decision, absolute, continuous, done);
            };
        } else if (verb == "abort") {
            const bool with_trigger = has("trigger");
            step = [=](std::function<void()> done) { abort_step(with_trigger, done); };
        } else if (verb == "level") {
            const int channel = int(number(3)), threshold = int(number(4));
            const int first = int(number(5)), last = int(number(6)), length = int(number(7));
            const int64_t offset = int64_t(number(8));
            if (words.size() < 10)
                throw std::runtime_error("snapshot level needs fire, hold or keep");
            const std::string kind = words[9];
            step = [=](std::function<void()> done) {
                level_step(channel, threshold, first, last, length, offset, kind, done);
            };
        } else if (verb == "phase") {
            const int channel = int(number(3)), mode = int(number(4));
            const uint64_t start = uint64_t(number(5));
            step = [=](std::function<void()> done) { phase_step(channel, mode, start, done); };
        } else if (verb == "profiler") {
            step = [this](std::function<void()> done) { profiler_step(done); };
        } else {
            if (words.size() < 4 || (words[3] != "dsp" && words[3] != "mem"))
                throw std::runtime_error("snapshot reset needs dsp or mem");
            const std::string domain = words[3];
            step = [=](std::function<void()> done) { reset_step(domain, done); };
        }
        std::string name;
        for (size_t k = 1; k < words.size(); ++k)
            name += (k > 1 ? " " : "") + words[k];
        step_at(at, name, step);
        return;
    }
    if (words.size() > 1 && words[1] == "counters") {
        counters_due_ = true;
        counters_at_ = number(2) * kMs;
        sim_.at(to_time(number(2) * kMs), [this, &host] { when_idle(host, [this, &host] { counters(host); }); });
        return;
    }
    const int first = int(number(2)), last = int(number(3)), length = int(number(4));
    const int64_t offset = int64_t(number(5));
    const bool continuous = std::find(words.begin(), words.end(), "continuous") != words.end();
    const bool retrigger = std::find(words.begin(), words.end(), "retrigger") != words.end();
    sim_.at(to_time(number(1) * kMs), [=, &host] {
        when_idle(host, [=, &host] { trigger(host, first, last, length, offset, continuous, retrigger); });
    });
}

// Window registers and the trigger in one request, then the decision, T0 and C_now
void InterferenceCheck::trigger(Host& host, int first, int last, int length, int64_t offset, bool continuous,
                                bool retrigger)
{
    const std::vector<RegisterOperation> writes = {
        {true, 0xe002, uint32_t(first | last << 8)}, {true, 0xe003, uint32_t(length)},
        {true, 0xe004, uint32_t(int32_t(offset))},  {true, 0xe005, 0},
        {true, 0xe006, continuous ? 1u : 0u},        {true, 0xe000, 1}};
    host.request(writes, [=, &host](const RegisterResponse& response) {
        bool good = response.status == 0 && response.results.size() == writes.size();
        for (const RegisterResult& result : response.results)
            good &= result.status == 0;
        if (!good) {
            sim_.log.fail(sim_.now, "snapshot", "window register writes failed");
            return;
        }
        const uint64_t model_time = checker_.model_time_word();
        const std::vector<RegisterOperation> reads = {
            {false, 0xe001, 0}, {false, 0xe008, 0}, {false, 0xe009, 0}, {false, 0xe00a, 0}};
        host.request(reads, [=, &host](const RegisterResponse& answer) {
            if (answer.status != 0 || answer.results.size() != 4) {
                sim_.log.fail(sim_.now, "snapshot", "reader status read failed");
                return;
            }
            const uint32_t status = answer.results[0].data;
            const int decision = int(status >> 8) & 7;
            if (decision != 1) {
                sim_.log.fail(sim_.now, "snapshot", "trigger decision " + std::to_string(decision) + ", status " +
                                                        hex(status, 8));
                return;
            }
            SnapshotTrigger admitted_trigger;
            admitted_trigger.when = sim_.now;
            admitted_trigger.model_time = model_time;
            admitted_trigger.time = (uint64_t(answer.results[2].data & 0xff) << 32) | answer.results[1].data;
            admitted_trigger.committed = (admitted_trigger.time - uint64_t(offset)) & kTimeMask;
            admitted_trigger.offset = offset;
            if (uint32_t(admitted_trigger.committed) != answer.results[3].data)
                sim_.log.fail(sim_.now, "snapshot", "C_now " + std::to_string(answer.results[3].data) +
                                                        " is not T0 less the offset");
            admitted(admitted_trigger);
            sim_.log.note(sim_.now, "snapshot", "trigger admitted, T0 " + std::to_string(admitted_trigger.time) +
                                                    ", channels " + std::to_string(first) + " to " +
                                                    std::to_string(last) + ", length " + std::to_string(length));
            if (retrigger)
                watch(host, first, last, length, offset, continuous);
        });
    });
}

// The chain's state every 2 ms, and a new trigger once it has ended
void InterferenceCheck::watch(Host& host, int first, int last, int length, int64_t offset, bool continuous)
{
    // Polls stop short of the counter reads, which need the host to themselves
    if (counters_due_ && double(sim_.now) + 3 * kMs > counters_at_)
        return;
    sim_.at(sim_.now + to_time(2 * kMs), [=, &host] {
        when_idle(host, [=, &host] {
            host.request({{false, 0xe001, 0}}, [=, &host](const RegisterResponse& answer) {
                if (answer.status != 0 || answer.results.empty()) {
                    sim_.log.fail(sim_.now, "snapshot", "reader status read failed");
                    return;
                }
                if ((answer.results[0].data & 3) == 0) {
                    ++retriggers_;
                    trigger(host, first, last, length, offset, continuous, true);
                } else {
                    watch(host, first, last, length, offset, continuous);
                }
            });
        });
    });
}

// Reader counters 0x010 to 0x017, and the MAC's capture packets sent and dropped and units dropped
void InterferenceCheck::counters(Host& host)
{
    std::vector<RegisterOperation> reads;
    for (int k = 0; k < 8; ++k)
        reads.push_back({false, uint16_t(0xe010 + k), 0});
    const uint64_t received = packets_;
    host.request(reads, [this, &host, received](const RegisterResponse& reader) {
        if (reader.status != 0 || reader.results.size() != 8) {
            sim_.log.fail(sim_.now, "snapshot", "reader counter read failed");
            return;
        }
        host.request({{false, 0x902c, 0}, {false, 0x902e, 0}, {false, 0x9031, 0}, {false, 0x4018, 0}},
                     [this, reader, received](const RegisterResponse& mac) {
                         if (mac.status != 0 || mac.results.size() != 4) {
                             sim_.log.fail(sim_.now, "snapshot", "MAC counter read failed");
                             return;
                         }
                         std::string text;
                         for (const RegisterResult& result : reader.results)
                             text += " " + std::to_string(result.data);
                         sim_.log.note(sim_.now, "snapshot",
                                       "reader counters 0x010 to 0x017:" + text + ", MAC capture packets sent " +
                                           std::to_string(mac.results[0].data) + ", dropped " +
                                           std::to_string(mac.results[1].data) + ", units dropped " +
                                           std::to_string(mac.results[2].data) + ", deadline misses " +
                                           std::to_string(mac.results[3].data));
                         if (mac.results[3].data)
                             sim_.log.fail(sim_.now, "snapshot", "the scheduler missed deadlines");
                         if (mac.results[1].data || mac.results[2].data)
                             sim_.log.fail(sim_.now, "snapshot", "the MAC dropped capture packets or units");
                         const uint64_t sent = reader.results[5].data;
                         // Up to three packets wait in the capture FIFO and two in the MAC's buffers
                         if (sent < received || sent > packets_ + 6)
                             sim_.log.fail(sim_.now, "snapshot", "reader sent " + std::to_string(sent) +
                                                                     " packets, host received " +
                                                                     std::to_string(packets_));
                         counters_read_ = true;
                     });
    });
}

void InterferenceCheck::admitted(const SnapshotTrigger& trigger)
{
    admitted_check(trigger);
    triggers_.push_back(trigger);
}

void InterferenceCheck::admitted_check(const SnapshotTrigger& trigger)
{
    const uint64_t model = trigger.model_time;
    const int64_t lead = akebia::SnapshotReader::distance(model, trigger.committed);
    if (lead < -2 || lead > 16)
        sim_.log.fail(sim_.now, "snapshot", "C_now " + std::to_string(trigger.committed) + " at the trigger, model ring at " +
                                                std::to_string(model));
    if (trigger.relative && ((trigger.committed + uint64_t(trigger.offset)) & kTimeMask) != trigger.time)
        sim_.log.fail(sim_.now, "snapshot", "T0 " + std::to_string(trigger.time) + " is not C_now " +
                                                std::to_string(trigger.committed) + " plus " +
                                                std::to_string(trigger.offset));
}

// Units of one window from the reader model, on the words of the model's ring
void InterferenceCheck::plan_window(const pk::CaptureHeader& header)
{
    window_ = Window{};
    window_.header = header;
    window_.open = true;

    akebia::SnapshotReader reader;
    reader.write_register(0x002, uint32_t(header.channel_first) | uint32_t(header.channel_last) << 8);
    reader.write_register(0x003, header.window_length);
    reader.write_register(0x004, uint32_t(header.window_time));
    reader.write_register(0x005, 0x80000000u | uint32_t(header.window_time >> 32));
    const uint64_t committed = (header.window_time + header.window_length) & kTimeMask;
    reader.positions(committed, (committed - 4095) & kTimeMask, header.epoch);
    if (reader.trigger(akebia::SnapshotReader::kRegister, committed, header.epoch) !=
        akebia::SnapshotReader::kAdmitted) {
        sim_.log.fail(sim_.now, "snapshot", "the reader model refuses the window " + header_text(header));
        return;
    }
    for (int guard = 0; guard < 1 << 20; ++guard) {
        bool progressed = false;
        akebia::SnapshotRequest request;
        while (reader.request(request)) {
            std::vector<uint64_t> data;
            std::vector<bool> stale;
            for (int n = 0; n < request.count; ++n) {
                uint64_t word = 0;
                const bool held = checker_.ring_word(request.channel, (request.time + uint64_t(n)) & kTimeMask,
                                                     header.epoch, word);
                data.push_back(held ? word : 0);
                stale.push_back(!held);
            }
            reader.words(data, stale);
            progressed = true;
        }
        std::vector<uint64_t> unit;
        while (reader.pop_unit(unit)) {
            window_.units.push_back(unit);
            progressed = true;
        }
        if (!progressed)
            break;
    }
}

void InterferenceCheck::close_window(Time now, const char* why)
{
    if (window_.open && window_.next < window_.units.size() && !options_.allow_abandon && !window_.may_cut)
        sim_.log.fail(now, "snapshot", std::string("window cut after ") + std::to_string(window_.packets) +
                                           " packets, " + why + ": " + header_text(window_.header));
    if (window_.open) {
        ++windows_short_;
        if (aborted_triggers_.count(trigger_number_) && window_.next < window_.units.size())
            ++aborted_short_;
    }
    window_.open = false;
}

void InterferenceCheck::capture(Time now, const pk::CapturePacket& packet, size_t payload_bytes)
{
    ++packets_;
    words_ += packet.words.size();
    if (!first_packet_)
        first_packet_ = now;
    last_packet_ = now;
    largest_payload_ = std::max<uint64_t>(largest_payload_, payload_bytes);
    if (payload_bytes > kCapturePayloadLimit)
        sim_.log.fail(now, "snapshot", "capture payload of " + std::to_string(payload_bytes) + " bytes");

    // Counts run on from one packet to the next, from zero again after a clk_sys reset
    if (have_count_ && packet.packet_count != next_count_ && !(sys_reset_ && packet.packet_count == 0))
        sim_.log.fail(now, "snapshot", "capture packet count " + std::to_string(packet.packet_count) + ", expected " +
                                           std::to_string(next_count_));
    if (sys_reset_ && window_.open)
        close_window(now, "clk_sys reset");
    have_count_ = true;
    next_count_ = packet.packet_count + 1;
    sys_reset_ = false;

    checker_.advance(now);
    const pk::CaptureHeader& h = packet.header;
    if (h.flags & 0x80) {
        if (window_.open)
            close_window(now, "a new window began");
        const bool chained = have_trigger_ && h.trigger == trigger_number_;
        if (chained) {
            if (h.window_time != ((window_.header.window_time + window_.header.window_length) & kTimeMask))
                sim_.log.fail(now, "snapshot", "chained window does not follow the last: " + header_text(h));
        } else {
            // A trigger aborted before its first packet may send none
            while (!triggers_.empty() && triggers_.front().aborted && triggers_.front().number != h.trigger) {
                trigger_number_ = triggers_.front().number;
                have_trigger_ = true;
                triggers_.pop_front();
            }
            if (triggers_.empty()) {
                sim_.log.fail(now, "snapshot", "window of no admitted trigger: " + header_text(h));
            } else {
                last_trigger_ = triggers_.front();
                triggers_.pop_front();
                if (!last_trigger_.time_known) {
                    last_trigger_.time = h.window_time;
                    header_times_[last_trigger_.id] = h.window_time;
                }
                if (h.window_time != last_trigger_.time)
                    sim_.log.fail(now, "snapshot", "window T0 differs from the T0 register, " +
                                                       std::to_string(last_trigger_.time) + ": " + header_text(h));
                if (last_trigger_.number >= 0 && h.trigger != last_trigger_.number)
                    sim_.log.fail(now, "snapshot", "trigger number differs from STATUS, " +
                                                       std::to_string(last_trigger_.number) + ": " + header_text(h));
            }
            if (have_trigger_ && h.trigger != ((trigger_number_ + 1) & 0xffff) && h.trigger != 1)
                sim_.log.fail(now, "snapshot", "trigger number " + std::to_string(h.trigger) + " after " +
                                                   std::to_string(trigger_number_));
            have_trigger_ = true;
            trigger_number_ = h.trigger;
        }
        // Registers written while a window runs must not reach it or its chain
        if (last_trigger_.channel_first >= 0 &&
            (h.channel_first != last_trigger_.channel_first || h.channel_last != last_trigger_.channel_last ||
             h.window_length != last_trigger_.length))
            sim_.log.fail(now, "snapshot", "window registers differ from those of its trigger (channels " +
                                               std::to_string(last_trigger_.channel_first) + " to " +
                                               std::to_string(last_trigger_.channel_last) + ", length " +
                                               std::to_string(last_trigger_.length) + "): " + header_text(h));
        plan_window(h);
        window_.may_cut = aborted_triggers_.count(h.trigger) > 0;
    } else if (!window_.open) {
        sim_.log.fail(now, "snapshot", "packet outside a window: " + header_text(h));
        return;
    }
    auto header_of = [](const std::vector<uint64_t>& unit) {
        uint8_t bytes[16];
        for (int n = 0; n < 4; ++n)
            for (int i = 0; i < 4; ++i)
                bytes[4 * n + i] = uint8_t(unit[size_t(n)] >> (24 - 8 * i));
        return pk::unpack_capture_header(bytes);
    };

    // A packet out of its place is compared with the model's packet of the same start, once named
    size_t at = window_.next;
    if (at < window_.units.size()) {
        const pk::CaptureHeader expected = header_of(window_.units[at]);
        if (expected.packet_channel != h.packet_channel || expected.packet_offset != h.packet_offset)
            for (size_t k = 0; k < window_.units.size(); ++k) {
                const pk::CaptureHeader other = header_of(window_.units[k]);
                if (other.packet_channel == h.packet_channel && other.packet_offset == h.packet_offset) {
                    std::string words = "match no packet of the window";
                    for (size_t j = 0; j < window_.units.size(); ++j)
                        if (std::equal(packet.words.begin(), packet.words.end(), window_.units[j].begin() + 4,
                                       window_.units[j].end())) {
                            words = "are those of packet " + std::to_string(j);
                            break;
                        }
                    // Otherwise where in the model's ring its first words lie, if anywhere
                    for (int channel = 0; channel < 256 && words[0] == 'm' && packet.words.size() > 1; ++channel)
                        for (uint64_t back = 0; back < 4096; ++back) {
                            const uint64_t time = (checker_.model_time_word() - back) & kTimeMask;
                            uint64_t first = 0, second = 0;
                            if (checker_.ring_word(channel, time, h.epoch, first) && first == packet.words[0] &&
                                checker_.ring_word(channel, (time + 1) & kTimeMask, h.epoch, second) &&
                                second == packet.words[1]) {
                                words += ", and start as the ring does at channel " + std::to_string(channel) +
                                         ", time word " + std::to_string(time);
                                break;
                            }
                        }
                    sim_.log.fail(now, "snapshot", "packet " + std::to_string(k) + " of the window came where packet " +
                                                       std::to_string(at) + " was due (count " +
                                                       std::to_string(packet.packet_count) + "): " + header_text(h) +
                                                       ", the one before it " + header_text(last_header_) +
                                                       ", and its ring words " + words);
                    at = k;
                    break;
                }
            }
    }
    last_header_ = h;
    if (aborted_triggers_.count(h.trigger) && abort_reply_ && now > abort_reply_ + to_time(300 * kUs))
        sim_.log.fail(now, "snapshot", "packet of an aborted window " +
                                           std::to_string((double(now) - double(abort_reply_)) / kUs) +
                                           " us after the abort: " + header_text(h));
    if (at >= window_.units.size()) {
        sim_.log.fail(now, "snapshot", "packet beyond the model's packets of the window: " + header_text(h));
        return;
    }
    const std::vector<uint64_t>& unit = window_.units[at];
    window_.next = at + 1;
    ++window_.packets;
    pk::CaptureHeader want = header_of(unit);
    want.trigger = uint16_t(trigger_number_);
    const bool stale = h.flags & 0x20;
    const bool early = (h.flags & 0x40) && !(want.flags & 0x40);
    uint8_t allowed = want.flags;
    if (stale)
        allowed |= 0x20;
    if (early)
        allowed = uint8_t((allowed & ~0x10) | 0x40 | (h.flags & 0x10));
    if (h.channel_first != want.channel_first || h.channel_last != want.channel_last ||
        h.window_time != want.window_time || h.window_length != want.window_length || h.epoch != want.epoch ||
        h.trigger != want.trigger || h.packet_channel != want.packet_channel ||
        h.packet_offset != want.packet_offset || h.flags != allowed)
        sim_.log.fail(now, "snapshot", "capture header differs from the model\n       got  " + header_text(h) +
                                           "\n       want " + header_text(want));
    if (stale) {
        ++stale_packets_;
        if (!options_.allow_stale)
            sim_.log.fail(now, "snapshot", "stale word in " + header_text(h));
    }
    if (early && !options_.allow_abandon && !window_.may_cut)
        sim_.log.fail(now, "snapshot", "window ended early: " + header_text(h));

    const size_t model_words = unit.size() - 4;
    if (early ? packet.words.size() > model_words : packet.words.size() != model_words)
        sim_.log.fail(now, "snapshot", std::to_string(packet.words.size()) + " ring words, model " +
                                           std::to_string(model_words) + ": " + header_text(h));
    int wrong = 0;
    const size_t real = packet.words.size() - ((h.flags & 0x10) ? 1 : 0);
    for (size_t n = 0; n < packet.words.size() && n < model_words; ++n) {
        const uint64_t want_word = n < real ? unit[4 + n] : 0;
        if (packet.words[n] == want_word)
            continue;
        if (stale) {
            ++stale_words_;
        } else if (wrong++ < 4) {
            sim_.log.fail(now, "snapshot", "ring word " + std::to_string(n) + " of " + header_text(h) + " is " +
                                               hex(packet.words[n], 9) + ", model ring " + hex(want_word, 9));
        } else {
            sim_.log.count();
        }
    }

    if (h.flags & 0x40) {
        if (early || window_.next < window_.units.size()) {
            ++windows_short_;
            if (aborted_triggers_.count(h.trigger))
                ++aborted_short_;
        }
        else
            ++windows_whole_;
        window_.open = false;
    }
}

void InterferenceCheck::finish(Time now)
{
    for (const auto& item : phases_waiting_)
        match_phase(item.second);
    size_t unknown = 0;
    for (const auto& item : phases_waiting_)
        if (unknown++ < 5)
            sim_.log.fail(item.first, "profiler", "phase update of channel " + std::to_string(item.second.channel) +
                                                      " start " + std::to_string(item.second.start) + " withdraw " +
                                                      std::to_string(item.second.withdraw) +
                                                      " that the model's scheduler never made");
    size_t silent = 0;
    for (const SnapshotTrigger& trigger : triggers_)
        silent += trigger.aborted ? 0 : 1;
    if (silent)
        sim_.log.fail(now, "snapshot", std::to_string(silent) + " admitted triggers sent no packet");
    if (window_.open && aborted_triggers_.count(trigger_number_) && window_.next < window_.units.size())
        ++aborted_short_;
    if (aborted_short_ < aborted_running_)
        sim_.log.fail(now, "snapshot", std::to_string(aborted_running_) + " windows aborted while read, " +
                                           std::to_string(aborted_short_) + " of them arrived cut");
    if (!step_running_.empty())
        sim_.log.fail(now, "snapshot", "step " + step_running_ + " did not finish");
    for (const auto& item : steps_)
        sim_.log.fail(now, "snapshot", "step " + item.second.first + " never ran");
    for (const auto& [channel, mode] : host_modes_)
        if (!host_modes_seen_.count(channel))
            sim_.log.fail(now, "snapshot", "no record showed the host's mode " + std::to_string(mode) +
                                               " on channel " + std::to_string(channel));
    if (counters_due_ && !counters_read_)
        sim_.log.fail(now, "snapshot", "the reader's counters were never read");
    if (options_.snapshot_windows && windows_whole_ < uint64_t(options_.snapshot_windows))
        sim_.log.fail(now, "snapshot", std::to_string(windows_whole_) + " whole windows, " +
                                           std::to_string(options_.snapshot_windows) + " required");
    if (options_.snapshot_rate > 0) {
        const double span = double(last_packet_ - first_packet_);
        const double rate = span > 0 && packets_ > 1 ? double(words_) / (span / kUs) : 0;
        if (rate < options_.snapshot_rate)
            sim_.log.fail(now, "snapshot", "capture stream of " + std::to_string(rate) + " Mwords/s, " +
                                               std::to_string(options_.snapshot_rate) + " required");
    }
}

std::string InterferenceCheck::summary() const
{
    const double span = double(last_packet_ - first_packet_);
    const double rate = span > 0 && packets_ > 1 ? double(words_) / (span / kUs) : 0;
    char text[400];
    std::snprintf(text, sizeof text,
                  "profiler samples %llu, phase updates %llu (%llu near a window start), records on sp_* %llu; "
                  "capture packets %llu, ring words %llu, %.3f Mwords/s from %.3f to %.3f ms, largest payload %llu "
                  "bytes, whole windows %llu, short windows %llu, stale packets %llu",
                  (unsigned long long)samples_, (unsigned long long)updates_, (unsigned long long)ambiguous_updates_,
                  (unsigned long long)records_, (unsigned long long)packets_, (unsigned long long)words_, rate,
                  double(first_packet_) / kMs, double(last_packet_) / kMs, (unsigned long long)largest_payload_,
                  (unsigned long long)windows_whole_, (unsigned long long)windows_short_,
                  (unsigned long long)stale_packets_);
    return text;
}

// Steps of the host programs, one at a time in the order of their times

void InterferenceCheck::step_at(double at_ms, const std::string& name, Step step)
{
    steps_.insert({at_ms, {name, step}});
    sim_.at(to_time(at_ms * kMs), [this] { pump(); });
}

void InterferenceCheck::pump()
{
    if (!step_running_.empty() || steps_.empty() || double(steps_.begin()->first) * kMs > double(sim_.now))
        return;
    if (host_->busy()) {
        sim_.at(sim_.now + to_time(5 * kUs), [this] { pump(); });
        return;
    }
    auto item = steps_.begin();
    step_running_ = item->second.first;
    Step step = item->second.second;
    steps_.erase(item);
    sim_.log.note(sim_.now, "snapshot", "step " + step_running_);
    step([this] {
        step_running_.clear();
        pump();
    });
}

void InterferenceCheck::read(const std::vector<uint16_t>& addresses, std::function<void(bool, const Values&)> done)
{
    // A request carries at most 8 operations, so longer lists go in several
    const size_t count = std::min<size_t>(addresses.size(), 8);
    std::vector<RegisterOperation> reads;
    for (size_t k = 0; k < count; ++k)
        reads.push_back({false, addresses[k], 0});
    host_->request(reads, [this, addresses, count, done](const RegisterResponse& response) {
        bool good = response.status == 0 && response.results.size() == count;
        Values values;
        for (const RegisterResult& result : response.results) {
            good &= result.status == 0;
            values.push_back(result.data);
        }
        if (!good || count == addresses.size()) {
            done(good, values);
            return;
        }
        const std::vector<uint16_t> rest(addresses.begin() + long(count), addresses.end());
        read(rest, [values, done](bool good_rest, const Values& more) {
            Values all = values;
            all.insert(all.end(), more.begin(), more.end());
            done(good_rest, all);
        });
    });
}

void InterferenceCheck::write(const std::vector<RegisterOperation>& writes, const std::string& what,
                              std::function<void()> done)
{
    host_->request(writes, [this, writes, what, done](const RegisterResponse& response) {
        bool good = response.status == 0 && response.results.size() == writes.size();
        for (const RegisterResult& result : response.results)
            good &= result.status == 0;
        if (!good)
            sim_.log.fail(sim_.now, "snapshot", what + ": write failed with status " + std::to_string(response.status));
        done();
    });
}

void InterferenceCheck::reader_state(std::function<void(bool, const ReaderState&)> done)
{
    read({0xe001, 0xe008, 0xe009, 0xe00a, 0xe010, 0xe011, 0xe012, 0xe013, 0xe014},
         [this, done](bool good, const Values& values) {
             ReaderState state;
             if (!good) {
                 sim_.log.fail(sim_.now, "snapshot", "reader status read failed");
                 done(false, state);
                 return;
             }
             state.status = values[0];
             state.time = (uint64_t(values[2] & 0xff) << 32) | values[1];
             state.committed = values[3];
             for (int k = 0; k < 5; ++k)
                 state.counters[k] = values[size_t(4 + k)];
             done(true, state);
         });
}

void InterferenceCheck::expect_values(const std::string& what, const std::vector<uint16_t>& addresses,
                                      const Values& want, std::function<void()> done)
{
    read(addresses, [this, what, addresses, want, done](bool good, const Values& got) {
        if (!good) {
            sim_.log.fail(sim_.now, "snapshot", what + ": read failed");
        } else {
            for (size_t k = 0; k < addresses.size(); ++k)
                if (got[k] != want[k])
                    sim_.log.fail(sim_.now, "snapshot", what + ": register " + hex(addresses[k], 4) + " reads " +
                                                            hex(got[k], 8) + ", expected " + hex(want[k], 8));
        }
        done();
    });
}

// Reset values of both parts of unit 14, then every writable register written and read back
void InterferenceCheck::registers_step(std::function<void()> done)
{
    const std::vector<uint16_t> reader = {0xe001, 0xe002, 0xe003, 0xe004, 0xe005, 0xe006, 0xe010, 0xe011,
                                          0xe012, 0xe013, 0xe014, 0xe015, 0xe016, 0xe017};
    const std::vector<uint16_t> profiler = {0xe100, 0xe102, 0xe103, 0xe108};
    std::vector<uint16_t> all = reader;
    all.insert(all.end(), profiler.begin(), profiler.end());
    Values reset = {0, 0, 64, 0xffffffc0u, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 3, 0, 0, 0};
    expect_values("reset values", all, reset, [this, all, done] {
        const Values values = {0x0705, 0x0123, 0x89abcdefu, 0x80000012u, 1, 0x1ab, 0x12345, 0x0000c80a};
        const std::vector<uint16_t> writable = {0xe002, 0xe003, 0xe004, 0xe005, 0xe006, 0xe102, 0xe103, 0xe108};
        std::vector<RegisterOperation> writes;
        for (size_t k = 0; k < writable.size(); ++k)
            writes.push_back({true, writable[k], values[k]});
        write(writes, "window and profiler registers", [this, writable, values, done] {
            expect_values("written values", writable, values, [this, done] {
                write({{true, 0xe006, 0}, {true, 0xe108, 0}}, "MODE and LEVEL cleared", done);
            });
        });
    });
}

// A register trigger whose decision the case gives, with the counters, T0 and C_now it must leave
void InterferenceCheck::expect_step(int first, int last, int length, int64_t offset, int decision, bool absolute,
                                    bool continuous, std::function<void()> done)
{
    reader_state([=](bool good, const ReaderState& before) {
        if (!good) {
            done();
            return;
        }
        if (decision == akebia::SnapshotReader::kBusy && before.state() == 0)
            sim_.log.fail(sim_.now, "snapshot", "a busy trigger is due but the reader is idle");
        const uint64_t absolute_time = (checker_.model_time_word() + uint64_t(offset)) & kTimeMask;
        const uint32_t start_low = absolute ? uint32_t(absolute_time) : uint32_t(int32_t(offset));
        const uint32_t start_high = absolute ? 0x80000000u | uint32_t(absolute_time >> 32) : 0;
        const std::vector<RegisterOperation> writes = {
            {true, 0xe002, uint32_t(first | last << 8)}, {true, 0xe003, uint32_t(length)},
            {true, 0xe004, start_low}, {true, 0xe005, start_high},
            {true, 0xe006, continuous ? 1u : 0u}, {true, 0xe000, 1}};
        // The first packet may come before the write's reply, so an admission is expected from here on
        const uint64_t id = next_trigger_id_++;
        if (decision == akebia::SnapshotReader::kAdmitted) {
            SnapshotTrigger expected;
            expected.when = sim_.now;
            expected.time = absolute_time;
            expected.time_known = absolute;
            expected.channel_first = first;
            expected.channel_last = last;
            expected.length = length;
            expected.number = (before.trigger() + 1) & 0xffff;
            expected.id = id;
            triggers_.push_back(expected);
        }
        write(writes, "window registers and trigger", [=] {
            const uint64_t model_time = checker_.model_time_word();
            reader_state([=](bool good_after, const ReaderState& after) {
                if (!good_after) {
                    done();
                    return;
                }
                const bool admit = decision == akebia::SnapshotReader::kAdmitted;
                std::string text = "decision " + std::to_string(after.decision()) + ", state " +
                                   std::to_string(after.state()) + ", trigger " + std::to_string(after.trigger()) +
                                   ", T0 " + std::to_string(after.time) + ", C_now " + std::to_string(after.committed);
                sim_.log.note(sim_.now, "snapshot", text);
                if (after.decision() != decision)
                    sim_.log.fail(sim_.now, "snapshot", "expected decision " + std::to_string(decision) + ": " + text);
                if (after.trigger() != ((before.trigger() + (admit ? 1 : 0)) & 0xffff))
                    sim_.log.fail(sim_.now, "snapshot", "trigger number " + std::to_string(after.trigger()) +
                                                            " after " + std::to_string(before.trigger()));
                const int64_t lead = akebia::SnapshotReader::distance(model_time & 0xffffffffu, after.committed);
                if (lead < -2 || lead > 16)
                    sim_.log.fail(sim_.now, "snapshot", "C_now " + std::to_string(after.committed) +
                                                            " at the decision, model ring at " +
                                                            std::to_string(model_time));
                for (int k = 0; k < 5; ++k) {
                    const uint32_t want = before.counters[k] + (k == decision - 1 ? 1 : 0);
                    if (after.counters[k] != want)
                        sim_.log.fail(sim_.now, "snapshot", "counter " + hex(0x010 + k, 3) + " is " +
                                                                std::to_string(after.counters[k]) + ", expected " +
                                                                std::to_string(want));
                }
                auto waiting = std::find_if(triggers_.begin(), triggers_.end(),
                                            [id](const SnapshotTrigger& trigger) { return trigger.id == id; });
                if (!admit && waiting != triggers_.end())
                    triggers_.erase(waiting);
                if (!admit) {
                    if (after.time != before.time)
                        sim_.log.fail(sim_.now, "snapshot", "a refused trigger moved T0 to " +
                                                                std::to_string(after.time));
                    done();
                    return;
                }
                const uint64_t t0 = absolute ? absolute_time
                                             : ((after.committed | (model_time & ~uint64_t(0xffffffffu))) +
                                                uint64_t(offset)) & kTimeMask;
                if (after.time != t0)
                    sim_.log.fail(sim_.now, "snapshot", "T0 " + std::to_string(after.time) + ", expected " +
                                                            std::to_string(t0));
                if (header_times_.count(id) && header_times_[id] != after.time)
                    sim_.log.fail(sim_.now, "snapshot", "window T0 " + std::to_string(header_times_[id]) +
                                                            " differs from the T0 register " +
                                                            std::to_string(after.time));
                if (waiting != triggers_.end()) {
                    waiting->time = after.time;
                    waiting->time_known = true;
                }
                SnapshotTrigger admitted_trigger;
                admitted_trigger.model_time = model_time;
                admitted_trigger.time = after.time;
                admitted_trigger.committed = (model_time & ~uint64_t(0xffffffffu)) | after.committed;
                admitted_trigger.offset = offset;
                admitted_trigger.relative = !absolute;
                admitted_check(admitted_trigger);
                done();
            });
        });
    });
}

// COMMAND bit 1, alone or with bit 0: the reader ends up idle and nothing is decided or counted
void InterferenceCheck::abort_step(bool with_trigger, std::function<void()> done)
{
    reader_state([=](bool good, const ReaderState& before) {
        if (!good) {
            done();
            return;
        }
        write({{true, 0xe000, with_trigger ? 3u : 2u}}, "abort", [=] {
            abort_reply_ = sim_.now;
            if (before.state() != 0) {
                aborted_triggers_.insert(before.trigger());
                if (before.state() == 2)
                    ++aborted_running_;
                for (SnapshotTrigger& trigger : triggers_)
                    if (trigger.number == before.trigger())
                        trigger.aborted = true;
                if (window_.open && trigger_number_ == before.trigger())
                    window_.may_cut = true;
            }
            reader_state([=](bool good_after, const ReaderState& after) {
                if (good_after) {
                    if (after.state() != 0 || after.trigger() != before.trigger() ||
                        after.decision() != before.decision())
                        sim_.log.fail(sim_.now, "snapshot", "STATUS " + hex(after.status, 8) + " after the abort, " +
                                                                hex(before.status, 8) + " before");
                    for (int k = 0; k < 5; ++k)
                        if (after.counters[k] != before.counters[k])
                            sim_.log.fail(sim_.now, "snapshot", "counter " + hex(0x010 + k, 3) +
                                                                    " moved across the abort");
                    sim_.log.note(sim_.now, "snapshot", "abort in state " + std::to_string(before.state()) +
                                                            ", STATUS " + hex(after.status, 8));
                }
                done();
            });
        });
    });
}

// A time word whose last frame ends a quarter slot of the free grid
static bool ends_quarter(uint64_t frame)
{
    constexpr uint64_t frame_period = 6144000, quarter = frame_period / 32;
    auto phase = [](uint64_t m) { return (3328 * (m % 24000) + frame_period * 24000 - 23309) % frame_period; };
    return phase(frame) / quarter != phase(frame + 1) / quarter;
}

// LEVEL armed on a channel of the free grid. With fire, the first complete quarter slot that
// closes after the arm must trigger the window; hold and keep expect no fire.
void InterferenceCheck::level_step(int channel, int threshold, int first, int last, int length, int64_t offset,
                                   const std::string& kind, std::function<void()> done)
{
    const uint32_t fields = uint32_t(threshold) << 8 | uint32_t(channel);
    const std::vector<RegisterOperation> window = {
        {true, 0xe002, uint32_t(first | last << 8)}, {true, 0xe003, uint32_t(length)},
        {true, 0xe004, uint32_t(int32_t(offset))}, {true, 0xe005, 0}, {true, 0xe006, 0}};
    write(window, "window registers", [=] {
        reader_state([=](bool good, const ReaderState& before) {
            if (!good) {
                done();
                return;
            }
            const uint64_t armed_from = checker_.model_time_word();
            write({{true, 0xe108, 0x80000000u | fields}}, "LEVEL", [=] {
                const uint64_t armed_by = checker_.model_time_word();
                if (kind == "fire") {
                    level_fired(channel, threshold, offset, armed_from, armed_by, before, done);
                } else if (kind == "keep") {
                    expected_level_ = 0x80000000u | fields;
                    expect_values("LEVEL armed", {0xe108}, {expected_level_}, done);
                } else {
                    sim_.at(sim_.now + to_time(1 * kMs), [=] {
                        reader_state([=](bool good_later, const ReaderState& later) {
                            if (good_later && later.trigger() != before.trigger())
                                sim_.log.fail(sim_.now, "snapshot", "level trigger fired above its threshold");
                            expect_values("LEVEL still armed", {0xe108}, {0x80000000u | fields}, [=] {
                                write({{true, 0xe108, fields}}, "LEVEL disarm", [=] {
                                    expected_level_ = fields;
                                    expect_values("LEVEL disarmed", {0xe108}, {fields}, done);
                                });
                            });
                        });
                    });
                }
            });
        });
    });
}

void InterferenceCheck::level_fired(int channel, int threshold, int64_t offset, uint64_t armed_from,
                                    uint64_t armed_by, const ReaderState& before, std::function<void()> done)
{
    auto poll = std::make_shared<std::function<void(int)>>();
    *poll = [=](int tries) {
        read({0xe001}, [=](bool good, const Values& status) {
            if (good && int(status[0] >> 16) == before.trigger()) {
                if (tries >= 150) {
                    sim_.log.fail(sim_.now, "snapshot", "level trigger on channel " + std::to_string(channel) +
                                                            " did not fire within 3 ms");
                    done();
                } else {
                    sim_.at(sim_.now + to_time(20 * kUs), [=] { (*poll)(tries + 1); });
                }
                return;
            }
            const uint64_t model_time = checker_.model_time_word();
            read({0xe108}, [=](bool good_level, const Values& level) {
                reader_state([=](bool good_after, const ReaderState& after) {
                    if (!good || !good_level || !good_after) {
                        sim_.log.fail(sim_.now, "snapshot", "reads after the level trigger failed");
                        done();
                        return;
                    }
                    const uint32_t fields = uint32_t(threshold) << 8 | uint32_t(channel);
                    if (level[0] != fields)
                        sim_.log.fail(sim_.now, "snapshot", "LEVEL reads " + hex(level[0], 8) +
                                                                " after the fire, expected " + hex(fields, 8));
                    if (after.decision() != akebia::SnapshotReader::kAdmitted ||
                        after.trigger() != ((before.trigger() + 1) & 0xffff)) {
                        sim_.log.fail(sim_.now, "snapshot", "level trigger left STATUS " + hex(after.status, 8));
                        done();
                        return;
                    }
                    const uint64_t reference = (after.time - uint64_t(offset)) & kTimeMask;
                    const int64_t lag = akebia::SnapshotReader::distance(
                        (model_time & ~uint64_t(0xffffffffu)) | after.committed, reference);
                    std::string text = "level trigger of channel " + std::to_string(channel) + ": time word " +
                                       std::to_string(reference) + ", C_now " + std::to_string(after.committed) +
                                       ", armed from " + std::to_string(armed_from) + " to " +
                                       std::to_string(armed_by);
                    sim_.log.note(sim_.now, "snapshot", text);
                    if (!ends_quarter(2 * reference) && !ends_quarter(2 * reference + 1))
                        sim_.log.fail(sim_.now, "snapshot", "no quarter slot ends in the " + text);
                    if (akebia::SnapshotReader::distance(reference, armed_from) < -4)
                        sim_.log.fail(sim_.now, "snapshot", "bin closed before the arm, " + text);
                    for (uint64_t word = armed_by + 4; akebia::SnapshotReader::distance(reference, word) > 0; ++word)
                        if (ends_quarter(2 * word) || ends_quarter(2 * word + 1)) {
                            sim_.log.fail(sim_.now, "snapshot", "quarter slot ending at time word " +
                                                                    std::to_string(word) + " was passed over, " + text);
                            break;
                        }
                    if (lag < -4 || lag > 8)
                        sim_.log.fail(sim_.now, "snapshot", "C_now " + std::to_string(lag) +
                                                                " time words from the trigger's, " + text);
                    for (int k = 0; k < 5; ++k)
                        if (after.counters[k] != before.counters[k] + (k == 0 ? 1 : 0))
                            sim_.log.fail(sim_.now, "snapshot", "counter " + hex(0x010 + k, 3) +
                                                                    " after the level trigger is " +
                                                                    std::to_string(after.counters[k]));
                    SnapshotTrigger admitted_trigger;
                    admitted_trigger.when = sim_.now;
                    admitted_trigger.model_time = model_time;
                    admitted_trigger.time = after.time;
                    admitted_trigger.committed = (model_time & ~uint64_t(0xffffffffu)) | after.committed;
                    admitted_trigger.relative = false;
                    admitted_trigger.number = after.trigger();
                    triggers_.push_back(admitted_trigger);
                    expected_level_ = fields;
                    done();
                });
            });
        });
    };
    (*poll)(0);
}

// A host phase through PHASE_CHANNEL, PHASE_HIGH and PHASE_LOW, given to the model as the reply
// comes. A window start in between would leave it free which window takes it, so that fails.
void InterferenceCheck::phase_step(int channel, int mode, uint64_t start, std::function<void()> done)
{
    const uint64_t frame_before = frame_;
    const std::vector<RegisterOperation> writes = {{true, 0xe102, uint32_t(mode << 8 | channel)},
                                                   {true, 0xe103, uint32_t(start >> 32) & 0xfffff},
                                                   {true, 0xe104, uint32_t(start)}};
    write(writes, "host phase", [=] {
        for (uint64_t m = frame_before; m <= frame_ + 1; ++m)
            if ((3328 * (m % 24000) + 6144000ull * 24000 - 23309) % 6144000 < 3328)
                sim_.log.fail(sim_.now, "snapshot", "host phase write met the window start at frame " +
                                                        std::to_string(m));
        profiler_.host_phase(channel, std::min(mode, 2), start);
        const int pending_mode = mode == 0 ? 0 : mode == 1 ? 2 : 3;
        const uint32_t reference = uint32_t(((13 * start + 4) / 8) % 6144000);
        const uint16_t entry = uint16_t(0xe200 + channel);
        read({0xe102, 0xe103, entry}, [=](bool good, const Values& values) {
            if (!good) {
                sim_.log.fail(sim_.now, "snapshot", "phase register read failed");
                done();
                return;
            }
            if (values[0] != uint32_t(mode << 8 | channel) || values[1] != (uint32_t(start >> 32) & 0xfffff))
                sim_.log.fail(sim_.now, "snapshot", "PHASE_CHANNEL " + hex(values[0], 8) + ", PHASE_HIGH " +
                                                        hex(values[1], 8));
            const uint32_t pending = values[2];
            sim_.log.note(sim_.now, "snapshot", "pending entry of channel " + std::to_string(channel) + " " +
                                                    hex(pending, 8));
            if (int(pending >> 30) != pending_mode || (pending >> 23 & 0x7f) ||
                (pending_mode == akebia::SlotProfiler::kHostSlots && (pending & 0x7fffff) != reference))
                sim_.log.fail(sim_.now, "snapshot", "pending entry of channel " + std::to_string(channel) + " " +
                                                        hex(pending, 8) + ", expected mode " +
                                                        std::to_string(pending_mode) + " with R " +
                                                        std::to_string(reference));
            expected_pending_[channel] = pending;
            if (pending_mode != akebia::SlotProfiler::kFree)
                host_modes_[channel] = pending_mode;
            done();
        });
    });
}

std::vector<uint16_t> InterferenceCheck::pending_addresses() const
{
    std::vector<uint16_t> addresses;
    for (const auto& item : expected_pending_)
        addresses.push_back(uint16_t(0xe200 + item.first));
    return addresses;
}

InterferenceCheck::Values InterferenceCheck::pending_values() const
{
    Values values;
    for (const auto& item : expected_pending_)
        values.push_back(item.second);
    return values;
}

// CONTROL, LEVEL and the pending entries the host wrote
void InterferenceCheck::profiler_step(std::function<void()> done)
{
    std::vector<uint16_t> addresses = {0xe100, 0xe108};
    Values want = {expected_control_, expected_level_};
    for (uint16_t address : pending_addresses())
        addresses.push_back(address);
    for (uint32_t value : pending_values())
        want.push_back(value);
    expect_values("profiler registers", addresses, want, done);
}

// A reset of clk_dsp or clk_mem alone, with a read of unit 14 inside it and the registers after it
void InterferenceCheck::reset_step(const std::string& domain, std::function<void()> done)
{
    const bool mem = domain == "mem";
    const uint8_t* net = mem ? nets_.rst_mem : nets_.rst_dsp;
    reader_state([=](bool good, const ReaderState& before) {
        if (!good) {
            done();
            return;
        }
        checker_.domain_reset(sim_.now, domain);
        write({{true, 0x0003, 4000}, {true, 0x0002, mem ? 8u : 2u}}, "reset of " + domain, [=] {
            if (!*net)
                sim_.log.fail(sim_.now, "snapshot", "rst_" + domain + " not asserted when the read was sent");
            const std::vector<uint16_t> inside = mem ? std::vector<uint16_t>{0xe001}
                                                     : std::vector<uint16_t>{0xe100, 0xe101, 0xe108, 0xe200};
            read(inside, [=](bool good_inside, const Values& values) {
                if (mem && good_inside)
                    sim_.log.fail(sim_.now, "snapshot", "reader read during rst_mem answered " + hex(values[0], 8));
                if (!mem) {
                    if (!*net)
                        sim_.log.fail(sim_.now, "snapshot", "rst_dsp ended before the read inside it was answered");
                    if (!good_inside)
                        sim_.log.fail(sim_.now, "snapshot", "profiler read during rst_dsp failed");
                    for (size_t k = 0; k < values.size(); ++k)
                        if (values[k])
                            sim_.log.fail(sim_.now, "snapshot", "profiler register " + hex(inside[k], 4) +
                                                                    " reads " + hex(values[k], 8) + " during rst_dsp");
                }
                sim_.at(sim_.now + to_time(150 * kUs), [=] {
                    if (*net)
                        sim_.log.fail(sim_.now, "snapshot", "rst_" + domain + " still asserted 150 us after the read");
                    if (mem) {
                        // The reader starts afresh while the profiler keeps its own state
                        std::vector<uint16_t> addresses = {0xe001, 0xe002, 0xe003, 0xe004, 0xe005, 0xe006};
                        Values want = {0, 0, 64, 0xffffffc0u, 0, 0};
                        for (int k = 0; k < 8; ++k) {
                            addresses.push_back(uint16_t(0xe010 + k));
                            want.push_back(0);
                        }
                        addresses.push_back(0xe100);
                        want.push_back(expected_control_);
                        addresses.push_back(0xe108);
                        want.push_back(expected_level_);
                        for (uint16_t address : pending_addresses())
                            addresses.push_back(address);
                        for (uint32_t value : pending_values())
                            want.push_back(value);
                        expect_values("after rst_mem", addresses, want, done);
                        return;
                    }
                    // The profiler's registers return to their reset values, its pending table stays
                    // and the reader goes on with its window
                    expected_control_ = 3;
                    expected_level_ = 0;
                    std::vector<uint16_t> addresses = {0xe100, 0xe102, 0xe103, 0xe108, 0xe112, 0xe113};
                    Values want = {3, 0, 0, 0, 0, 0};
                    for (uint16_t address : pending_addresses())
                        addresses.push_back(address);
                    for (uint32_t value : pending_values())
                        want.push_back(value);
                    expect_values("after rst_dsp", addresses, want, [=] {
                        reader_state([=](bool good_after, const ReaderState& after) {
                            if (good_after && (after.trigger() != before.trigger() ||
                                               after.decision() != before.decision() ||
                                               (before.state() != 0) != (after.state() != 0)))
                                sim_.log.fail(sim_.now, "snapshot", "reader STATUS " + hex(after.status, 8) +
                                                                        " after rst_dsp, " + hex(before.status, 8) +
                                                                        " before");
                            done();
                        });
                    });
                });
            });
        });
    });
}

}  // namespace tb
