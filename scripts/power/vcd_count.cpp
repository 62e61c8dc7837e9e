#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <unordered_map>
#include <vector>

struct Count {
    char first = 0;
    char value = 0;
    unsigned long long transitions = 0;
    unsigned long long rises = 0;
    unsigned long long high_since = 0;
    unsigned long long high_time = 0;
};

int main(int argc, char** argv) {
    if (argc != 2) {
        std::fprintf(stderr, "usage: vcd_count FILE.vcd\n");
        return 2;
    }
    FILE* file = std::fopen(argv[1], "r");
    if (!file) {
        std::fprintf(stderr, "vcd_count: cannot open %s\n", argv[1]);
        return 2;
    }

    // HEADER
    static char line[1 << 20];
    bool body = false;
    while (std::fgets(line, sizeof line, file)) {
        if (std::strncmp(line, "$enddefinitions", 15) == 0) {
            body = true;
            break;
        }
    }
    if (!body) {
        std::fprintf(stderr, "vcd_count: no $enddefinitions in %s\n", argv[1]);
        return 1;
    }

    // VALUE CHANGES
    // Only one-bit signals are counted. The first value of each is its start
    // state, not a transition, as the power tool reads it.
    // Codes are read as base-95 numbers with no zero digit, unique for codes
    // of up to nine characters, so that the lookup hashes an integer.
    std::unordered_map<unsigned long long, size_t> index;
    index.reserve(1 << 20);
    std::vector<Count> counts;
    std::vector<std::string> codes;
    unsigned long long now = 0;
    unsigned long long start = 0;
    bool started = false;
    while (std::fgets(line, sizeof line, file)) {
        size_t length = std::strlen(line);
        while (length > 0 && (line[length - 1] == '\n' || line[length - 1] == '\r')) line[--length] = 0;
        if (length == 0) continue;
        char kind = line[0];
        if (kind == '#') {
            now = std::strtoull(line + 1, nullptr, 10);
            if (!started) {
                start = now;
                started = true;
            }
            continue;
        }
        if (kind != '0' && kind != '1' && kind != 'x' && kind != 'X' && kind != 'z' && kind != 'Z') continue;
        if (length < 2 || length > 10) {
            std::fprintf(stderr, "vcd_count: cannot read '%s'\n", line);
            return 1;
        }
        unsigned long long key = 0;
        for (size_t i = length - 1; i >= 1; i--) key = key * 95 + (unsigned char)(line[i] - 32);
        auto found = index.find(key);
        if (found == index.end()) {
            found = index.emplace(key, counts.size()).first;
            counts.emplace_back();
            codes.emplace_back(line + 1, length - 1);
        }
        Count& count = counts[found->second];
        char value = kind == '1' ? '1' : (kind == '0' ? '0' : 'x');
        if (count.first == 0) {
            count.first = value;
        } else if (value != count.value) {
            count.transitions++;
        }
        if (value == '1' && count.value != '1') {
            count.rises++;
            count.high_since = now;
        }
        if (value != '1' && count.value == '1') count.high_time += now - count.high_since;
        count.value = value;
    }
    if (!started) {
        std::fprintf(stderr, "vcd_count: no time stamp in %s\n", argv[1]);
        return 1;
    }

    std::printf("duration\t%llu\n", now - start);
    for (size_t i = 0; i < counts.size(); i++) {
        Count& count = counts[i];
        if (count.value == '1') count.high_time += now - count.high_since;
        std::printf("%s\t%llu\t%llu\t%llu\n", codes[i].c_str(), count.transitions, count.rises, count.high_time);
    }
    return 0;
}
