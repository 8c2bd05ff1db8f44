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
    const uint64_t model = trigger.model_time;
    const int64_t lead = akebia::SnapshotReader::distance(model, trigger.committed);
    if (lead < -2 || lead > 16)
        sim_.log.fail(sim_.now, "snapshot", "C_now " + std::to_string(trigger.committed) + " at the trigger, model ring at " +
                                                std::to_string(model));
    if (trigger.relative && ((trigger.committed + uint64_t(trigger.offset)) & kTimeMask) != trigger.time)
        sim_.log.fail(sim_.now, "snapshot", "T0 " + std::to_string(trigger.time) + " is not C_now " +
                                                std::to_string(trigger.committed) + " plus " +
                                                std::to_string(trigger.offset));
    triggers_.push_back(trigger);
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
    if (window_.open && window_.next < window_.units.size() && !options_.allow_abandon)
        sim_.log.fail(now, "snapshot", std::string("window cut after ") + std::to_string(window_.packets) +
                                           " packets, " + why + ": " + header_text(window_.header));
    if (window_.open)
        ++windows_short_;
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
            if (triggers_.empty()) {
                sim_.log.fail(now, "snapshot", "window of no admitted trigger: " + header_text(h));
            } else {
                last_trigger_ = triggers_.front();
                triggers_.pop_front();
                if (h.window_time != last_trigger_.time)
                    sim_.log.fail(now, "snapshot", "window T0 differs from the T0 register, " +
                                                       std::to_string(last_trigger_.time) + ": " + header_text(h));
            }
            if (have_trigger_ && h.trigger != ((trigger_number_ + 1) & 0xffff) && h.trigger != 1)
                sim_.log.fail(now, "snapshot", "trigger number " + std::to_string(h.trigger) + " after " +
                                                   std::to_string(trigger_number_));
            have_trigger_ = true;
            trigger_number_ = h.trigger;
        }
        plan_window(h);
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
    if (early && !options_.allow_abandon)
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
        if (early || window_.next < window_.units.size())
            ++windows_short_;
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
    if (!triggers_.empty())
        sim_.log.fail(now, "snapshot", std::to_string(triggers_.size()) + " admitted triggers sent no packet");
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

}  // namespace tb
