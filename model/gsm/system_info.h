// System information types 1 to 4 and the idle paging block (3GPP TS 44.018 clause 9.1)
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "gsm_coding.h"

namespace akebia::gsm {

struct CellIdentity {
    uint16_t mcc = 1;
    uint16_t mnc = 1;
    bool mnc_three_digits = false;
    uint16_t lac = 1;
    uint16_t ci = 0;
    int arfcn = 1;                    // own ARFCN, 1..124 for the bit map 0 format
    std::vector<int> neighbour_arfcns;
};

// SI1, SI2, SI3, SI4 at index 0..3, each a 23-octet block starting with the L2 pseudo length
std::array<Message, 4> system_information(const CellIdentity& cell);

// Paging request type 1 with no identity, as sent on an idle CCCH block
Message idle_paging_block();

}  // namespace akebia::gsm
