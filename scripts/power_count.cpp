#include <cstdint>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "verilated.h"

namespace {

struct Window {
  std::string name;
  double start;
  double end;
  std::vector<uint32_t> toggles;
  std::vector<double> high;
};

std::vector<Window> windows;
std::vector<uint64_t> value;
std::vector<uint8_t> seen;
std::vector<double> since;  // time each bit last rose
std::string prefix;
bool ready = false;
double last_time = 0.0;

std::string plusarg(const char* name) {
  std::string match = Verilated::commandArgsPlusMatch(name);
  if (match.empty()) return "";
  return match.substr(std::strlen(name) + 1);
}

void setup() {
  ready = true;
  prefix = plusarg("power_counts=");
  std::string file = plusarg("power_windows=");
  if (file.empty() || prefix.empty()) return;
  FILE* in = std::fopen(file.c_str(), "r");
  if (!in) {
    std::fprintf(stderr, "POWER COUNT FAIL: no windows file %s\n", file.c_str());
    return;
  }
  char name[256];
  double start, end;
  while (std::fscanf(in, "%255s %lf %lf", name, &start, &end) == 3) windows.push_back({name, start, end, {}, {}});
  std::fclose(in);
}

double overlap(const Window& w, double from, double to) {
  double a = from > w.start ? from : w.start;
  double b = to < w.end ? to : w.end;
  return b > a ? b - a : 0.0;
}

}  // namespace

extern "C" void power_count(int word, long long bits, double now) {
  if (!ready) setup();
  if (windows.empty()) return;
  size_t w = static_cast<size_t>(word);
  if (w >= seen.size()) {
    seen.resize(w + 1, 0);
    value.resize(w + 1, 0);
    since.resize((w + 1) * 64, 0.0);
    for (auto& window : windows) {
      window.toggles.resize((w + 1) * 64, 0);
      window.high.resize((w + 1) * 64, 0.0);
    }
  }
  uint64_t now_bits = static_cast<uint64_t>(bits);
  if (now > last_time) last_time = now;
  if (!seen[w]) {
    seen[w] = 1;
    value[w] = now_bits;
    for (int b = 0; b < 64; b++)
      if (now_bits >> b & 1) since[w * 64 + b] = now;
    return;
  }
  uint64_t changed = value[w] ^ now_bits;
  while (changed) {
    int b = __builtin_ctzll(changed);
    changed &= changed - 1;
    size_t index = w * 64 + b;
    bool rose = now_bits >> b & 1;
    for (auto& window : windows) {
      if (now > window.start && now <= window.end) window.toggles[index]++;
      if (!rose) window.high[index] += overlap(window, since[index], now);
    }
    if (rose) since[index] = now;
  }
  value[w] = now_bits;
}

extern "C" void power_finish() {
  for (auto& window : windows) {
    std::string name = prefix + "_" + window.name + ".txt";
    FILE* out = std::fopen(name.c_str(), "w");
    if (!out) continue;
    std::fprintf(out, "# window %s %.3f %.3f last_event %.3f\n", window.name.c_str(), window.start, window.end,
                 last_time);
    for (size_t index = 0; index < window.toggles.size(); index++) {
      double high = window.high[index];
      if (value[index / 64] >> (index % 64) & 1) high += overlap(window, since[index], window.end);
      std::fprintf(out, "%u %.3f\n", window.toggles[index], high);
    }
    std::fclose(out);
  }
}
