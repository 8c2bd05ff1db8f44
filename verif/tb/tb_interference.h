// Interference image checks: the slot-power profiler on the image's own inputs, and capture packets
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "packets.h"
#include "slot_profiler.h"
#include "snapshot_reader.h"
#include "tb_checker.h"
#include "tb_host.h"
#include "tb_sim.h"

class VerilatedContext;

namespace tb {

class Host;

struct InterferenceOptions {
    bool allow_stale = false;          // capture packets may carry stale words
    bool allow_abandon = false;        // a window may end before its last word
    double snapshot_rate = 0;          // Mwords/s that the capture stream must reach, 0 for any
    int snapshot_windows = 0;          // windows that must arrive whole
};

// A trigger as the host saw it admitted: the reader's T0 and C_now, and the relative offset
struct SnapshotTrigger {
    Time when = 0;
    uint64_t model_time = 0;           // latest time word of the model's ring as the write was answered
    uint64_t time = 0;
    uint64_t committed = 0;
    int64_t offset = 0;
    bool relative = true;
    int channel_first = -1;            // window registers it was admitted with, -1 when not known
    int channel_last = -1;
    int length = 0;
    int number = -1;                   // trigger number from STATUS
    bool aborted = false;
    bool time_known = true;            // false until STATUS and T0 are read, T0 then taken from the header
    uint64_t id = 0;
};

class InterferenceCheck {
public:
    InterferenceCheck(Sim& sim, Checker& checker, const InterferenceOptions& options)
        : sim_(sim), checker_(checker), options_(options) {}

    // The profiler's ports inside the image; false when the image was built without them
    bool bind(VerilatedContext& context);

    // After every evaluation: the profiler's inputs and record port at each clk_dsp edge
    void observe();

    void capture(Time now, const akebia::packets::CapturePacket& packet, size_t payload_bytes);
    void admitted(const SnapshotTrigger& trigger);
    void admitted_check(const SnapshotTrigger& trigger);
    void finish(Time now);
    std::string summary() const;

    // Host programs: "snapshot AT_MS FIRST LAST LENGTH OFFSET [continuous] [retrigger]" triggers a
    // relative window, and "snapshot counters AT_MS" reads the reader's and the MAC's counters.
    // The steps below run one at a time in the order of their times:
    //   snapshot registers AT_MS
    //   snapshot expect AT_MS FIRST LAST LENGTH OFFSET DECISION [absolute] [continuous]
    //   snapshot abort AT_MS [trigger]
    //   snapshot level AT_MS CHANNEL THRESHOLD FIRST LAST LENGTH OFFSET fire|hold|keep
    //   snapshot phase AT_MS CHANNEL MODE START
    //   snapshot profiler AT_MS
    //   snapshot reset AT_MS dsp|mem
    void program(Host& host, const std::vector<std::string>& words);

    uint64_t capture_packets() const { return packets_; }
    uint64_t capture_words() const { return words_; }

private:
    struct Nets {
        const uint8_t* clk_dsp = nullptr;
        const uint8_t* rst_dsp = nullptr;
        const uint8_t* rst_sys = nullptr;
        const uint8_t* rst_mem = nullptr;
        const uint8_t* pw_valid = nullptr;
        const uint8_t* pw_channel = nullptr;
        const uint64_t* pw_power = nullptr;
        const uint64_t* pw_frame = nullptr;
        const uint8_t* pw_epoch = nullptr;
        const uint8_t* ph_valid = nullptr;
        const uint8_t* ph_ready = nullptr;
        const uint8_t* ph_channel = nullptr;
        const uint64_t* ph_start = nullptr;
        const uint8_t* ph_epoch = nullptr;
        const uint8_t* ph_withdraw = nullptr;
        const uint8_t* sp_valid = nullptr;
        const uint8_t* sp_ready = nullptr;
        const uint8_t* sp_first = nullptr;
        const uint8_t* sp_last = nullptr;
        const uint32_t* sp_data = nullptr;
    };

    // Values before a clk_dsp edge, which the edge samples
    struct Sampled {
        bool reset = false;
        bool pw = false;
        akebia::FullPower power;
        bool ph = false;
        akebia::PhaseUpdate update;
        bool sp = false;
        bool sp_first = false;
        bool sp_last = false;
        uint32_t sp_data = 0;
    };

    // One capture window as the model reader packs it
    struct Window {
        akebia::packets::CaptureHeader header;
        std::vector<std::vector<uint64_t>> units;
        size_t next = 0;               // unit the next packet must be
        bool open = false;
        int packets = 0;
        bool may_cut = false;          // ended by an abort or a clk_mem reset
    };

    // STATUS, T0, C_now and the five decision counters of the reader
    struct ReaderState {
        uint32_t status = 0;
        uint64_t time = 0;
        uint32_t committed = 0;
        uint32_t counters[5] = {};
        int trigger() const { return int(status >> 16); }
        int decision() const { return int(status >> 8) & 7; }
        int state() const { return int(status & 3); }
    };

    using Step = std::function<void(std::function<void()>)>;
    using Values = std::vector<uint32_t>;

    void dsp_edge(const Sampled& in);
    void match_phase(const akebia::PhaseUpdate& update);
    bool ambiguous(const akebia::PhaseUpdate& update) const;
    void plan_window(const akebia::packets::CaptureHeader& header);
    void close_window(Time now, const char* why);
    void when_idle(Host& host, std::function<void()> action);
    void trigger(Host& host, int first, int last, int length, int64_t offset, bool continuous, bool retrigger);
    void counters(Host& host);
    void watch(Host& host, int first, int last, int length, int64_t offset, bool continuous);

    void step_at(double at_ms, const std::string& name, Step step);
    void pump();
    void read(const std::vector<uint16_t>& addresses, std::function<void(bool, const Values&)> done);
    void write(const std::vector<RegisterOperation>& writes, const std::string& what, std::function<void()> done);
    void reader_state(std::function<void(bool, const ReaderState&)> done);
    void expect_values(const std::string& what, const std::vector<uint16_t>& addresses, const Values& want,
                       std::function<void()> done);
    void registers_step(std::function<void()> done);
    void expect_step(int first, int last, int length, int64_t offset, int decision, bool absolute, bool continuous,
                     std::function<void()> done);
    void abort_step(bool with_trigger, std::function<void()> done);
    void level_step(int channel, int threshold, int first, int last, int length, int64_t offset,
                    const std::string& kind, std::function<void()> done);
    void level_fired(int channel, int threshold, int64_t offset, uint64_t armed_from, uint64_t armed_by,
                     const ReaderState& before, std::function<void()> done);
    void phase_step(int channel, int mode, uint64_t start, std::function<void()> done);
    void profiler_step(std::function<void()> done);
    void reset_step(const std::string& domain, std::function<void()> done);
    std::vector<uint16_t> pending_addresses() const;
    Values pending_values() const;

    Host* host_ = nullptr;
    std::multimap<double, std::pair<std::string, Step>> steps_;
    std::string step_running_;
    std::set<int> aborted_triggers_;
    uint64_t next_trigger_id_ = 1;
    std::map<uint64_t, uint64_t> header_times_;   // T0 of a trigger's first packet, by its id
    Time abort_reply_ = 0;
    int aborted_short_ = 0;            // aborted windows that arrived cut, of aborted_running_
    int aborted_running_ = 0;
    bool mem_reset_ = false;
    uint32_t expected_control_ = 3;
    uint32_t expected_level_ = 0;
    std::map<int, uint32_t> expected_pending_;   // channel, pending entry after a host write
    std::map<int, int> host_modes_;              // channel, pending mode, until a record shows it
    std::set<int> host_modes_seen_;

    Sim& sim_;
    Checker& checker_;
    InterferenceOptions options_;
    Nets nets_;
    bool bound_ = false;
    bool clock_ = false;
    Sampled sampled_;

    akebia::SlotProfiler profiler_;
    bool profiler_reset_ = false;
    uint64_t frame_ = 0;
    int position_ = 0;                 // channel of the last pw_* sample
    std::vector<uint32_t> record_;
    std::deque<std::vector<uint32_t>> model_records_;
    std::vector<bool> phase_matched_;
    std::deque<std::pair<Time, akebia::PhaseUpdate>> phases_waiting_;
    uint64_t samples_ = 0;
    uint64_t updates_ = 0;
    uint64_t ambiguous_updates_ = 0;
    uint64_t records_ = 0;

    bool sys_reset_ = false;
    bool have_count_ = false;
    uint64_t next_count_ = 0;
    std::deque<SnapshotTrigger> triggers_;
    SnapshotTrigger last_trigger_;
    bool have_trigger_ = false;
    int trigger_number_ = -1;
    Window window_;
    akebia::packets::CaptureHeader last_header_;
    uint64_t packets_ = 0;
    uint64_t words_ = 0;
    uint64_t stale_packets_ = 0;
    uint64_t stale_words_ = 0;
    uint64_t windows_whole_ = 0;
    uint64_t windows_short_ = 0;
    uint64_t largest_payload_ = 0;
    uint64_t retriggers_ = 0;
    bool counters_due_ = false;
    double counters_at_ = 0;
    bool counters_read_ = false;
    Time first_packet_ = 0;
    Time last_packet_ = 0;
};

}  // namespace tb
