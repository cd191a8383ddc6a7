//------------------------------------------------------------------------------
// case_files.cpp : reader of the system case folder
//------------------------------------------------------------------------------

#include "case_files.h"

#include <fstream>
#include <sstream>

#include "tb_common.h"

//==============================================================================
// Line helpers
//==============================================================================

struct Line {
    int                      number;
    std::vector<std::string> fields;
};

static bool read_lines(const std::string& path, std::vector<Line>& lines, std::string& fault) {
    std::ifstream file(path);
    if (!file) {
        fault = path + ": cannot be opened";
        return false;
    }
    std::string text;
    int number = 0;
    while (std::getline(file, text)) {
        number++;
        if (text.empty() || text[0] == '#') continue;
        Line line{number, {}};
        size_t start = 0;
        while (start <= text.size()) {
            size_t space = text.find(' ', start);
            if (space == std::string::npos) space = text.size();
            line.fields.push_back(text.substr(start, space - start));
            start = space + 1;
        }
        // An empty payload leaves one trailing space in frames.txt.
        if (line.fields.size() > 1 && line.fields.back().empty()) line.fields.pop_back();
        for (const auto& field : line.fields)
            if (field.empty()) {
                fault = path + " line " + std::to_string(number) + ": empty field";
                return false;
            }
        lines.push_back(line);
    }
    return true;
}

static bool parse_integer(const std::string& text, int64_t& value) {
    if (text.empty()) return false;
    size_t used = 0;
    try {
        value = std::stoll(text, &used, 10);
    } catch (...) {
        return false;
    }
    return used == text.size();
}

static std::string where(const std::string& path, const Line& line) {
    return path + " line " + std::to_string(line.number) + ": ";
}

//==============================================================================
// Files
//==============================================================================

static std::string read_parameters(const std::string& path, Case& result) {
    std::vector<Line> lines;
    std::string fault;
    if (!read_lines(path, lines, fault)) return fault;
    for (const auto& line : lines) {
        const auto& fields = line.fields;
        int64_t value = 0;
        if (fields[0] == "first_slot" && fields.size() == 2 && parse_integer(fields[1], value)
            && value >= 0 && value < 65536) {
            result.first_slot = int(value);
        } else if (fields[0] == "end" && fields.size() == 2 && parse_integer(fields[1], value)) {
            result.end = value;
        } else if (fields[0] == "latency" && fields.size() == 3 && parse_integer(fields[2], value)) {
            result.latencies.push_back(fields[1] + " " + fields[2]);
        } else if (fields[0] == "underrun") {
            return where(path, line) + "forced underruns are not supported by this testbench";
        } else {
            return where(path, line) + "unknown or malformed parameter";
        }
    }
    if (result.first_slot < 0) return path + ": no first_slot";
    return "";
}

static std::string read_stimulus(const std::string& path, Case& result) {
    std::vector<Line> lines;
    std::string fault;
    if (!read_lines(path, lines, fault)) return fault;
    int64_t previous = INT64_MIN;
    bool    ended    = false;
    for (const auto& line : lines) {
        if (line.fields.size() != 3) return where(path, line) + "expected three fields";
        Stimulus event{0, line.fields[1], {}, {}, 0, line.number};
        if (!parse_integer(line.fields[0], event.time)) return where(path, line) + "bad time";
        if (event.time < previous) return where(path, line) + "events out of time order";
        previous = event.time;
        const std::string& data = line.fields[2];
        if (event.kind == "eth") {
            if (!parse_hex_bytes(data, event.bytes)) return where(path, line) + "bad frame";
        } else if (event.kind == "ctl") {
            if (data.size() % 4) return where(path, line) + "message is not whole words";
            for (size_t index = 0; index < data.size(); index += 4) {
                uint64_t word = 0;
                if (!parse_hex_value(data.substr(index, 4), word)) return where(path, line) + "bad word";
                event.words.push_back(uint16_t(word));
            }
            if (event.words.size() < 5 || event.words[0] != 0x5A5A)
                return where(path, line) + "message does not begin with the start word";
        } else if (event.kind == "rx_stop" || event.kind == "ctl_stop") {
            uint64_t length = 0;
            if (!parse_hex_value(data, length) || length == 0) return where(path, line) + "bad stop length";
            event.length = int64_t(length);
        } else if (event.kind == "drop_next_eth" || event.kind == "ref_loss" || event.kind == "ref_back"
                   || event.kind == "ctl_reset" || event.kind == "end") {
            if (data != "-") return where(path, line) + "event carries data";
            if (event.kind == "end") {
                ended      = true;
                result.end = event.time;
            }
        } else {
            return where(path, line) + "unknown event kind " + event.kind;
        }
        result.stimulus.push_back(event);
    }
    if (!ended) return path + ": no end event";
    return "";
}

static std::string read_frames(const std::string& path, Case& result) {
    std::vector<Line> lines;
    std::string fault;
    if (!read_lines(path, lines, fault)) return fault;
    for (const auto& line : lines) {
        const auto& fields = line.fields;
        if (fields.size() != 6 && fields.size() != 7) return where(path, line) + "expected six or seven fields";
        int64_t slot, symbol, handset;
        ExpectedFrame frame{};
        if (!parse_integer(fields[0], slot) || !parse_integer(fields[1], symbol)
            || !parse_integer(fields[2], handset) || !parse_integer(fields[3], frame.cycle))
            return where(path, line) + "bad slot, symbol, handset or cycle";
        if (!parse_integer(fields[4], frame.beats) || frame.beats < 1) return where(path, line) + "bad frame length";
        frame.slot    = int(slot);
        frame.symbol  = int(symbol);
        frame.handset = int(handset);
        if (fields[5].size() != 12 || !parse_hex_value(fields[5], frame.header))
            return where(path, line) + "bad header beat";
        if (fields.size() == 7) {
            if (fields[6].size() % 12) return where(path, line) + "payload is not whole beats";
            for (size_t index = 0; index < fields[6].size(); index += 12) {
                uint64_t beat = 0;
                if (!parse_hex_value(fields[6].substr(index, 12), beat)) return where(path, line) + "bad payload";
                frame.payload.push_back(beat);
            }
        }
        result.frames.push_back(frame);
    }
    return "";
}

static std::string read_records(const std::string& path, Case& result) {
    std::vector<Line> lines;
    std::string fault;
    if (!read_lines(path, lines, fault)) return fault;
    for (const auto& line : lines) {
        if (line.fields.size() != 4) return where(path, line) + "expected four words";
        RecordWords record{};
        for (int index = 0; index < 4; index++) {
            uint64_t word = 0;
            if (line.fields[index].size() != 8 || !parse_hex_value(line.fields[index], word))
                return where(path, line) + "bad word";
            record[index] = uint32_t(word);
        }
        result.records.push_back(record);
    }
    return "";
}

static std::string read_ethernet(const std::string& path, std::vector<std::vector<uint8_t>>& frames) {
    std::vector<Line> lines;
    std::string fault;
    if (!read_lines(path, lines, fault)) return fault;
    for (const auto& line : lines) {
        std::vector<uint8_t> bytes;
        if (line.fields.size() != 1 || !parse_hex_bytes(line.fields[0], bytes) || bytes.size() < 18)
            return where(path, line) + "bad frame";
        frames.push_back(bytes);
    }
    return "";
}

std::string read_case(const std::string& folder, Case& result) {
    result.name = folder.substr(folder.find_last_of('/') + 1);
    std::string fault;
    if (!(fault = read_parameters(folder + "/case.txt", result)).empty()) return fault;
    if (!(fault = read_stimulus(folder + "/stimulus.txt", result)).empty()) return fault;
    if (!(fault = read_frames(folder + "/frames.txt", result)).empty()) return fault;
    if (!(fault = read_records(folder + "/records.txt", result)).empty()) return fault;
    if (!(fault = read_ethernet(folder + "/replies.txt", result.replies)).empty()) return fault;
    if (!(fault = read_ethernet(folder + "/status.txt", result.status)).empty()) return fault;
    return "";
}
