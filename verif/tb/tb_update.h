// Flash update of the primary image through the image's own pins
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <stdexcept>
#include <string>
#include <vector>

#include "../../host/src/link.h"
#include "tb_host.h"
#include "tb_phy.h"
#include "tb_sim.h"

namespace tb {

struct Case;
class FlashPins;

// The case ended while a datagram was still awaited
struct CaseEnded : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// host::Link over the harness host. A datagram leaves as one UDP frame from our own port, and
// receive runs the simulation loop until a register response arrives or the timeout passes in
// simulated time. Only one link waits at a time, so each response goes to the link waiting.
class HostLink : public host::Link {
public:
    HostLink(Sim& sim, Host& harness, uint16_t port, std::function<bool()> step)
        : sim_(sim), harness_(harness), port_(port), step_(std::move(step)) {}

    void send(const host::Bytes& payload) override;
    bool receive(host::Bytes& payload, double timeout) override;

    // Datagrams are numbered from 1 in the order sent, copies included
    std::function<bool(uint64_t)> lose_request;
    std::function<bool(uint64_t)> lose_response;
    std::function<void(uint64_t)> after_response;

    uint64_t sent() const { return sent_; }
    uint64_t lost() const { return lost_; }

private:
    Sim& sim_;
    Host& harness_;
    uint16_t port_;
    std::function<bool()> step_;
    std::deque<Bytes> arrived_;
    uint64_t sent_ = 0;
    uint64_t lost_ = 0;
};

// The words of the case's flash_update program, or null
const std::vector<std::string>* flash_update_program(const Case& test);

void run_flash_update(Sim& sim, Host& harness, Phy& phy, FlashPins* flash, const std::vector<std::string>& words,
                      const std::function<bool()>& step);

}  // namespace tb
