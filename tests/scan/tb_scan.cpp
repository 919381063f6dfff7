// ============================================================================
// tb_scan.cpp  Shifts patterns through every scan chain
// ============================================================================

#include "Vshift.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <string>
#include <vector>

struct Chain {
  int bit;
  int length;
  int parity;
  std::vector<uint8_t> pattern;
  std::vector<uint8_t> seen;
};

static uint64_t next_random(uint64_t &state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}

// Errors at one latency and output sense, counted from the first full cycle
static int mismatches(const Chain &chain, int latency, int parity, int cycles) {
  int errors = 0;
  for (int cycle = latency - 1; cycle < cycles; cycle++) {
    int expected = chain.pattern[cycle - latency + 1] ^ parity;
    if (chain.seen[cycle] != expected) errors++;
  }
  return errors;
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  const char *chain_file = nullptr;
  int extra = 256;
  uint64_t seed = 1;
  for (int index = 1; index < argc; index++) {
    if (!strcmp(argv[index], "--chains") && index + 1 < argc) chain_file = argv[++index];
    else if (!strcmp(argv[index], "--extra") && index + 1 < argc) extra = atoi(argv[++index]);
    else if (!strcmp(argv[index], "--seed") && index + 1 < argc) seed = strtoull(argv[++index], nullptr, 0);
  }
  if (!chain_file) {
    fprintf(stderr, "tb_scan: --chains FILE is required\n");
    printf("0 passed, 1 failed\n");
    return 1;
  }

  // chain list
  std::vector<Chain> chains;
  std::ifstream input(chain_file);
  Chain chain;
  while (input >> chain.bit >> chain.length >> chain.parity) chains.push_back(chain);
  if (chains.empty()) {
    fprintf(stderr, "tb_scan: no chains in %s\n", chain_file);
    printf("0 passed, 1 failed\n");
    return 1;
  }
  int longest = 0;
  for (auto &item : chains) longest = item.length > longest ? item.length : longest;
  int cycles = longest + extra;

  // patterns, one stream a chain
  for (auto &item : chains) {
    uint64_t state = seed * 0x9E3779B97F4A7C15ull + (uint64_t)(item.bit + 1) * 0xD1B54A32D192ED03ull;
    for (int cycle = 0; cycle < cycles; cycle++) item.pattern.push_back(next_random(state) >> 63);
    item.seen.resize(cycles);
  }

  // shift
  Vshift top;
  top.clock = 0;
  top.scan_in = 0;
  top.eval();
  for (int cycle = 0; cycle < cycles; cycle++) {
    uint64_t word = 0;
    for (auto &item : chains) word |= (uint64_t)item.pattern[cycle] << item.bit;
    top.scan_in = word;
    top.clock = 0;
    top.eval();
    top.clock = 1;
    top.eval();
    for (auto &item : chains) item.seen[cycle] = (top.scan_out >> item.bit) & 1;
  }
  top.final();

  // compare
  int passed = 0;
  int failed = 0;
  for (auto &item : chains) {
    int errors = item.length > 0 ? mismatches(item, item.length, item.parity, cycles) : cycles;
    int found = -1;
    int found_parity = 0;
    for (int latency = 1; latency <= cycles - extra / 2 && found < 0; latency++) {
      for (int parity = 0; parity < 2; parity++) {
        if (mismatches(item, latency, parity, cycles) == 0) {
          found = latency;
          found_parity = parity;
          break;
        }
      }
    }
    bool ok = item.length > 0 && errors == 0;
    printf("%s chain %d: %d flops, parity %d, %d of %d shifted bits wrong",
           ok ? "PASS" : "FAIL", item.bit, item.length, item.parity,
           errors, cycles - item.length + 1);
    if (found > 0)
      printf(", seen as %d flops with parity %d\n", found, found_parity);
    else
      printf(", no latency matches\n");
    if (ok) passed++;
    else failed++;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
