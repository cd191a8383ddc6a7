//------------------------------------------------------------------------------
// case_files.h : reader of the system case folder
//------------------------------------------------------------------------------

#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

struct Stimulus {
    int64_t               time;
    std::string           kind;
    std::vector<uint8_t>  bytes;
    std::vector<uint16_t> words;
    int64_t               length;
    int                   line;
};

struct ExpectedFrame {
    int                   slot;
    int                   symbol;
    int                   handset;
    int64_t               cycle;
    int64_t               beats;
    uint64_t              header;
    std::vector<uint64_t> payload;
};

using RecordWords = std::array<uint32_t, 4>;

struct Case {
    std::string                       name;
    int                               first_slot = -1;
    int64_t                           end        = 0;
    std::vector<std::string>          latencies;
    std::vector<Stimulus>             stimulus;
    std::vector<ExpectedFrame>        frames;
    std::vector<RecordWords>          records;
    std::vector<std::vector<uint8_t>> replies;
    std::vector<std::vector<uint8_t>> status;
};

// Returns an empty string on success, otherwise the first fault found.
std::string read_case(const std::string& folder, Case& result);
