// Report checker: the model chain on the ADC's own samples, the ring and the scenario's truth
#pragma once

#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "bcch_engine.h"
#include "channelizer.h"
#include "ci_engine.h"
#include "dsp_tone.h"
#include "packets.h"
#include "scenario.h"
#include "sch_engine.h"
#include "scheduler.h"
#include "tb_board.h"
#include "tb_sim.h"

namespace tb {

struct CheckerOptions {
    double static_timing_tolerance = 40;     // ADC samples
    double faded_timing_tolerance = 240;
    double cell_report_margin = 3.0 * kMs;   // a burst this long before the end must be reported
    double power_report_margin = 2.0 * kMs;
    double settle = 1.0 * kMs;               // after an epoch starts, before a cell is required
    double required_cn_db = 9.0;
    int pps_latency_limit = 8;               // |latched index - pulse sample| in samples
    bool require_straddle = false;          // a record must be reported after a later pulse
    bool require_invalid = false;           // a record must be reported with an invalid time
    bool check_ring = true;
    double alignment_window = 200.0 * kUs;   // ADC to first ring write, at most
    // The scheduler's BLOCK_ENGINES, as the image instantiates it, and the BCCH engines on ports
    // 4 upward that answer block jobs. With no BCCH engines the ports are never ready, as in an
    // image that leaves them unconnected, and block jobs stay pending.
    int block_engines = 4;
    int bcch_engines = 4;
    double block_report_margin = 17.0 * kMs; // burst 0 of a block to its record: 3 frames and 3 ms
    double resume_limit = 100.0 * kMs;       // clock return to the first ring write
    // Interference: the scheduler in image 1, and C/I engine models on the block ports
    int image = 0;
    double profile_report_margin = 7.0 * kMs; // window start to its type-5 record
};

class Checker {
public:
    Checker(Sim& sim, SampleStore& store, Adc& adc, const akebia::Scenario& scenario,
            const akebia::Truth& truth, const std::vector<double>& pulses, const CheckerOptions& options);

    void sram_write(Time now, uint32_t address, uint64_t data);
    void report(Time now, const akebia::packets::ReportPacket& packet);
    void advance(Time now);
    void finish(Time now);

    // The capture restarts from a new epoch after this time (clock loss or capture reset)
    void disruption(Time now);
    // Records of bursts from this time on must all be reported
    void arm(Time now) { armed_ = now; }
    // A register reset of one domain alone: eng clears the scheduler, mem leaves a gap in the ring
    void domain_reset(Time now, const std::string& domain);
    // A reset of clk_dsp alone: the model stops at the image's last sample before it, then both
    // units restart at the image's first sample after it
    // A reset of clk_sys alone clears the packetizer's latches, so a record sent after it is timed
    // only from a pulse that came after it. Records and cells until the reports are armed again
    // are not required.
    void sys_reset(Time release);
    bool dsp_pending() const { return dsp_pending_; }
    void dsp_cut(uint64_t last_index);
    void dsp_restart(uint64_t first_index);
    // A register write that asks the scheduler for a status record
    void expect_status_request() { status_requests_.push_back(sim_.now); }
    // At least this many type-3 records must arrive, and this many of them with a position
    // erased by a clk_mem reset
    void require_blocks(int records, int erased)
    {
        required_blocks_ = records;
        required_erased_ = erased;
    }

    // Type-5 records of the profiler model, whose epoch is the image's own
    void expect_profile(std::vector<uint32_t> record);
    // Model ring word of a channel and time word in the epoch that the image numbers so
    bool ring_word(int channel, uint64_t time, int rtl_epoch, uint64_t& data);
    int checker_epoch(int rtl_epoch) { return epoch_of_rtl(rtl_epoch); }
    uint64_t model_time_word() const { return latest_time_word_; }
    const std::vector<akebia::PhaseUpdate>& model_phases() const { return scheduler_.phases; }
    // At least this many records of a type must be checked by the end
    void require_records(int type, int count) { required_records_[type] = count; }
    uint64_t records_checked(int type) const { return records_checked_[type & 7]; }

    // Every frame of the model's channelizer, for whitebox probes
    std::function<void(const akebia::ChannelizerFrame&)> on_model_frame;

    uint64_t ring_checked() const { return ring_checked_; }
    int epochs() const { return int(epochs_.size()); }
    std::string summary() const;
    std::string identified_text() const;
    std::string tones_text() const;
    std::string model_counters() const;

private:
    struct Epoch {
        Time disruption = 0;          // when the previous epoch ended
        bool aligned = false;
        uint64_t n0 = 0;              // generator sample of index 0
        uint64_t fed = 0;             // indices pushed into the model chain
        int rtl_epoch = -1;
        std::vector<std::pair<uint32_t, uint64_t>> early_writes;
        Time first_write = 0;
    };

    struct Slot {
        uint64_t time = ~uint64_t(0);
        uint64_t data = 0;
        int epoch = -1;
    };

    // One burst of a model block, kept until its record so that the block can be decoded again
    struct BlockBurst {
        akebia::BcchJob job;
        std::vector<uint64_t> words;
        bool stale = false;
        double start = 0;   // air time of the burst's first sample
    };

    struct Expected {
        std::vector<uint32_t> words;
        bool matched = false;
        Time made = 0;
        std::vector<BlockBurst> bursts;   // type 3
    };

    using Key = std::tuple<int, int, uint64_t, int>;   // type, epoch, index, channel

    bool align(Epoch& epoch);
    uint64_t first_index(const Epoch& epoch, uint32_t time_word,
                         const std::vector<std::pair<int, uint64_t>>& words);
    void feed(Epoch& epoch, uint64_t until);
    void time_word_done(uint64_t time_word);
    void drain_jobs();
    bool drain_block_jobs();
    bool drain_ci_jobs();
    void block_results(int port, const std::vector<akebia::BcchResult>& results);
    std::vector<uint64_t> ring_words(int channel, uint64_t first, int count, bool& stale) const;
    void expect(const std::vector<uint32_t>& record);
    void check_record(Time now, const akebia::packets::ReportRecord& record);
    bool block_erased(const std::vector<uint32_t>& got, const Expected& expected, std::vector<uint32_t>& want) const;
    void check_time(Time now, const akebia::packets::ReportRecord& record, int epoch_index);
    void check_truth(Time now, const std::vector<uint32_t>& words, int epoch_index);
    Key key_of(const std::vector<uint32_t>& words, int epoch_index) const;
    int epoch_of_rtl(int rtl_epoch);

    Sim& sim_;
    SampleStore& store_;
    Adc& adc_;
    const akebia::Scenario& scenario_;
    const akebia::Truth& truth_;
    std::vector<double> pulses_;
    CheckerOptions options_;

    std::vector<Epoch> epochs_;
    std::unique_ptr<akebia::Channelizer> channelizer_;
    std::unique_ptr<akebia::DspUnit> dsp_;
    akebia::DspOutputs outputs_;
    akebia::Scheduler scheduler_;
    akebia::SchEngine engine_;
    std::vector<akebia::BcchEngine> bcch_;   // by port, 4 onwards, with their block slots
    std::vector<akebia::CiEngine> ci_;       // Interference, by port from 4
    uint64_t latest_time_word_ = 0;
    std::map<int, int> required_records_;
    std::map<std::pair<int, int>, std::vector<BlockBurst>> open_blocks_;             // port, slot
    std::map<std::tuple<int, int, int>, std::vector<BlockBurst>> sent_blocks_;      // epoch, channel, context
    uint64_t bcch_ticks_ = 0;
    std::vector<Slot> ring_;
    size_t reports_seen_ = 0;

    std::map<Key, Expected> expected_;
    std::multimap<Key, std::pair<Time, akebia::packets::ReportRecord>> unmatched_;
    std::vector<Key> new_keys_;   // model records since the last look at unmatched_
    std::vector<std::pair<uint32_t, uint64_t>> deferred_writes_;

    Time armed_ = kNever;
    std::vector<std::pair<double, double>> exempt_made_;    // model emission times
    std::vector<std::pair<double, double>> exempt_burst_;   // burst times of cell records
    std::vector<std::pair<double, double>> exempt_cells_;   // FCCH to SCH spans a cell need not be found in
    std::vector<std::pair<double, double>> exempt_sch_;     // SCH burst ends a cell need not be found in
    std::vector<std::pair<double, double>> mem_gaps_;       // burst starts a clk_mem reset may erase
    std::map<int, int> epoch_map_;
    bool pps_learned_ = false;
    int64_t pps_latency_ = 0;
    std::map<int, int64_t> pps_count_base_;   // by epoch, the count of its first pulse

    std::vector<Time> sys_resets_;
    bool dsp_pending_ = false;
    uint64_t feed_limit_ = ~uint64_t(0);
    Time dsp_reset_ = 0;

    std::vector<Time> status_requests_;
    int status_requests_seen_ = 0;
    uint64_t ring_checked_ = 0;
    uint64_t ring_errors_ = 0;
    uint64_t records_checked_[8] = {};
    uint64_t blocks_erased_ = 0;
    int required_blocks_ = 0;
    int required_erased_ = 0;
    uint64_t cells_identified_ = 0;
    uint64_t straddling_ = 0;
    uint64_t invalid_times_ = 0;
    std::map<int, int> tones_;
    std::set<std::pair<int, int>> identified_;    // epoch, truth cell index
    std::set<std::pair<int, int>> model_identified_;
};

}  // namespace tb
