#include "verilated.h"

#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

// A word holds 64 nets of one tile. A value counts once simulated time has moved on, so that the
// steps of one instant make no transition and glitches are left out.
struct Word {
    uint64_t settled = 0, latest = 0, time = 0;
    uint64_t toggles[64] = {};
    double high[64] = {}, since[64] = {};
};

struct Tile {
    std::string scope;
    std::vector<Word> words;
};

static std::vector<Tile> tiles;

static std::string plusarg(const std::string& name) {
    const std::string found = Verilated::commandArgsPlusMatch((name + "=").c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

static double from_ns() {
    static const double value = atof(plusarg("power_from_ns").c_str());
    return value;
}

static double to_ns() {
    static const double value = plusarg("power_to_ns").empty() ? INFINITY : atof(plusarg("power_to_ns").c_str());
    return value;
}

static double nanoseconds(uint64_t time) {
    static const double per_ns = std::pow(10.0, -9 - Verilated::threadContextp()->timeprecision());
    return time / per_ns;
}

static double clipped(double time) { return std::min(std::max(time, from_ns()), to_ns()); }

// the last instant's value becomes the settled one
static void settle(Word& word) {
    const double time = nanoseconds(word.time), within = clipped(time);
    for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
        const int bit = __builtin_ctzll(changed);
        if (time > from_ns() && time <= to_ns()) word.toggles[bit]++;
        if (word.settled >> bit & 1) word.high[bit] += within - word.since[bit];
        word.since[bit] = within;
    }
    word.settled = word.latest;
}

extern "C" int power_register(const char* scope, int words) {
    tiles.push_back(Tile{scope, std::vector<Word>(words)});
    return int(tiles.size()) - 1;
}

extern "C" void power_sample(int tile, int index, unsigned long long value) {
    Word& word = tiles.at(tile).words.at(index);
    if (value == word.latest) return;
    const uint64_t now = Verilated::threadContextp()->time();
    if (now != word.time) settle(word);
    word.latest = value;
    word.time = now;
}

// one file a tile: scope, end and window, then toggles and high time of every bit
extern "C" void power_finish(int tile) {
    Tile& found = tiles.at(tile);
    const std::string leaf = found.scope.substr(found.scope.rfind('.') + 1);
    const std::string path = plusarg("power_counts") + "/" + leaf + ".counts";
    FILE* file = fopen(path.c_str(), "w");
    if (!file) {
        fprintf(stderr, "power_count: cannot write %s\n", path.c_str());
        exit(1);
    }
    const uint64_t now = Verilated::threadContextp()->time();
    const double end = clipped(nanoseconds(now));
    fprintf(file, "%s %.4f %.4f %.4f %zu\n", found.scope.c_str(), nanoseconds(now), from_ns(), to_ns(),
            found.words.size());
    for (Word& word : found.words) {
        settle(word);
        for (int bit = 0; bit < 64; bit++) {
            const double high = word.high[bit] + (word.settled >> bit & 1 ? end - word.since[bit] : 0.0);
            fprintf(file, "%" PRIu64 " %.4f\n", word.toggles[bit], high);
        }
    }
    fclose(file);
}
