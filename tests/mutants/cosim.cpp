#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vmrs_mutant_harness.h"
#include "verilated.h"

namespace {

struct Field {
  const char* name;
  int low;
  int width;
};

// the order in which the harness packs observed, from bit 0
const Field fields[] = {
    {"in_ready", 0, 1},      {"out_data", 1, 160},    {"out_tag", 161, 2},     {"out_valid", 163, 1},
    {"apb_prdata", 164, 32}, {"apb_pready", 196, 1}, {"apb_pslverr", 197, 1}, {"scan_out", 198, 7},
};
const int observed_bits = 205;
const int observed_words = (observed_bits + 31) / 32;

bool bit_of(const VlWide<observed_words>& value, int index) { return (value[index / 32] >> (index % 32)) & 1U; }

std::string field_text(const VlWide<observed_words>& value, const Field& field) {
  std::string text;
  for (int nibble = (field.width + 3) / 4 - 1; nibble >= 0; --nibble) {
    int digit = 0;
    for (int b = 3; b >= 0; --b) {
      const int index = nibble * 4 + b;
      digit = digit * 2 + (index < field.width && bit_of(value, field.low + index) ? 1 : 0);
    }
    text += "0123456789abcdef"[digit];
  }
  return text;
}

bool same(const VlWide<observed_words>& a, const VlWide<observed_words>& b) {
  for (int index = 0; index < observed_bits; ++index) {
    if (bit_of(a, index) != bit_of(b, index)) return false;
  }
  return true;
}

std::unique_ptr<VerilatedContext> make_context(const std::vector<std::string>& common, int mutant,
                                               const char* label, uint32_t seed) {
  static std::vector<std::vector<std::string>> kept;
  static std::vector<std::vector<const char*>> pointers;
  std::vector<std::string> args{"cosim"};
  args.insert(args.end(), common.begin(), common.end());
  args.push_back("+mutant=" + std::to_string(mutant));
  args.push_back(std::string("+label=") + label);
  kept.push_back(args);
  std::vector<const char*> raw;
  for (const std::string& arg : kept.back()) raw.push_back(arg.c_str());
  pointers.push_back(raw);
  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(static_cast<int>(seed));
  context->commandArgs(static_cast<int>(pointers.back().size()), pointers.back().data());
  return context;
}

}  // namespace

int main(int argc, char** argv) {
  std::vector<std::string> common;
  int mutant = 0;
  uint32_t seed = 1;
  for (int i = 1; i < argc; ++i) {
    const std::string arg = argv[i];
    if (arg.rfind("+mutant=", 0) == 0) {
      mutant = std::stoi(arg.substr(8));
      continue;
    }
    if (arg.rfind("+seed=", 0) == 0) seed = static_cast<uint32_t>(std::stoul(arg.substr(6)));
    common.push_back(arg);
  }

  // Plusargs, $finish and the random reset go to the thread's context, so it is switched before every call.
  auto original_context = make_context(common, 0, "original", seed);
  auto mutated_context = make_context(common, mutant, "mutant", seed);
  Verilated::threadContextp(original_context.get());
  auto original = std::make_unique<Vmrs_mutant_harness>(original_context.get(), "TOP");
  Verilated::threadContextp(mutated_context.get());
  auto mutated = std::make_unique<Vmrs_mutant_harness>(mutated_context.get(), "TOP");

  Verilated::threadContextp(original_context.get());
  original->eval();
  Verilated::threadContextp(mutated_context.get());
  mutated->eval();
  uint64_t steps = 0;
  bool differ = false;
  std::string reason;
  while (!original_context->gotFinish() && !mutated_context->gotFinish()) {
    if (original_context->time() == mutated_context->time()) {
      ++steps;
      if (!same(original->observed, mutated->observed)) {
        differ = true;
        for (const Field& field : fields) {
          const std::string was = field_text(original->observed, field);
          const std::string now = field_text(mutated->observed, field);
          if (was != now) reason += " " + std::string(field.name) + " " + was + " against " + now;
        }
        break;
      }
    }
    Verilated::threadContextp(original_context.get());
    const bool original_pending = original->eventsPending();
    const uint64_t original_next = original_pending ? original->nextTimeSlot() : 0;
    Verilated::threadContextp(mutated_context.get());
    const bool mutated_pending = mutated->eventsPending();
    const uint64_t mutated_next = mutated_pending ? mutated->nextTimeSlot() : 0;
    if (!original_pending || !mutated_pending) {
      differ = original_pending != mutated_pending;
      if (differ) reason = " one model ran out of events";
      break;
    }
    const uint64_t next = original_next < mutated_next ? original_next : mutated_next;
    if (original_next == next) {
      Verilated::threadContextp(original_context.get());
      original_context->time(next);
      original->eval();
    }
    if (mutated_next == next) {
      Verilated::threadContextp(mutated_context.get());
      mutated_context->time(next);
      mutated->eval();
    }
  }
  if (!differ && original_context->gotFinish() != mutated_context->gotFinish()) {
    differ = true;
    reason = " one model finished before the other";
  }

  if (!differ && (original->stalled || mutated->stalled)) {
    differ = true;
    reason = " the harness stalled";
  }

  // time precision is 1 ps
  const double at_ns = static_cast<double>(original_context->time()) / 1000.0;
  if (differ) {
    std::printf("DIFFERENT mutant %d seed %u at %.3f ns:%s\n", mutant, seed, at_ns, reason.c_str());
  } else {
    std::printf("EQUAL mutant %d seed %u over %.3f ns, %llu time steps compared\n", mutant, seed, at_ns,
                static_cast<unsigned long long>(steps));
  }
  Verilated::threadContextp(original_context.get());
  original->final();
  Verilated::threadContextp(mutated_context.get());
  mutated->final();
  return differ ? 1 : 0;
}
