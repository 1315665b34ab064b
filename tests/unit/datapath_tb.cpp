// Drives pcu_lane_datapath from a vector file and prints its outputs every cycle
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "Vpcu_lane_datapath.h"
#include "verilated.h"

namespace {

// Hex text into 32-bit words, least significant word first
template <std::size_t Words>
void parse_wide(const std::string& text, VlWide<Words>& target) {
    for (std::size_t i = 0; i < Words; i++) target[i] = 0;
    std::size_t word = 0;
    std::size_t end = text.size();
    while (end > 0 && word < Words) {
        std::size_t begin = end >= 8 ? end - 8 : 0;
        target[word++] = static_cast<uint32_t>(std::stoul(text.substr(begin, end - begin), nullptr, 16));
        end = begin;
    }
}

uint64_t parse_narrow(const std::string& text) {
    return std::stoull(text, nullptr, 16);
}

template <std::size_t Words>
std::string format_wide(const VlWide<Words>& source) {
    std::string text;
    char chunk[9];
    for (std::size_t i = Words; i > 0; i--) {
        std::snprintf(chunk, sizeof chunk, "%08x", source[i - 1]);
        text += chunk;
    }
    return text;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2) {
        std::cerr << "usage: " << argv[0] << " VECTORS\n";
        return 2;
    }
    std::ifstream vectors(argv[1]);
    if (!vectors) {
        std::cerr << "cannot read " << argv[1] << "\n";
        return 2;
    }

    VerilatedContext context;
    Vpcu_lane_datapath top(&context);

    top.clk = 0;
    top.eval();

    std::string line;
    uint64_t cycle = 0;
    while (std::getline(vectors, line)) {
        if (line.empty() || line[0] == '#') continue;

        std::istringstream fields(line);
        std::vector<std::string> value;
        std::string item;
        while (fields >> item) value.push_back(item);
        if (value.size() != 12) {
            std::cerr << "malformed vector line: " << line << "\n";
            return 2;
        }

        // Inputs change while the clock is low, so the gate latches see them
        top.rst_n = parse_narrow(value[0]);
        top.scan_en = parse_narrow(value[1]);
        top.in_valid = parse_narrow(value[2]);
        top.in_well = parse_narrow(value[3]);
        top.in_counts = parse_narrow(value[4]);
        parse_wide(value[5], top.in_state);
        top.in_param = parse_narrow(value[6]);
        top.frame = parse_narrow(value[7]);
        parse_wide(value[8], top.prof);
        parse_wide(value[9], top.trans);
        parse_wide(value[10], top.thresh);
        top.adapt = parse_narrow(value[11]);
        top.eval();

        top.clk = 1;
        top.eval();

        std::printf("%llu %x %x %s %016llx %x %s\n",
                    static_cast<unsigned long long>(cycle),
                    top.out_valid, top.out_well,
                    format_wide(top.out_state).c_str(),
                    static_cast<unsigned long long>(top.out_param),
                    top.out_rec_valid,
                    format_wide(top.out_rec_data).c_str());

        top.clk = 0;
        top.eval();
        cycle++;
    }

    top.final();
    return 0;
}
