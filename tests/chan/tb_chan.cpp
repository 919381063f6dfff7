// ============================================================================
// tb_chan.cpp  Partition testbench against the reference model
// ============================================================================

#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <memory>
#include <string>
#include <vector>

#include "Vsova_chan.h"
#include "verilated.h"

#ifndef ENGINES
#define ENGINES 4
#endif

// ============================================================================
// Constants
// ============================================================================

static const int      PASS          = (ENGINES >= 4) ? 128 : 64;
static const int      BLOCK_WORDS   = 512;
static const int      BLOCK_BEATS   = 256;
static const uint64_t CORE_HALF_PS  = 476;
static const uint64_t RX_PHASE_PS   = 730;

// ============================================================================
// Files
// ============================================================================

static bool read_hex(const std::string &path, std::vector<uint64_t> &values) {
  std::ifstream file(path);
  if (!file) {
    return false;
  }
  std::string line;
  while (std::getline(file, line)) {
    size_t start = line.find_first_not_of(" \t\r");
    if (start == std::string::npos || line.compare(start, 2, "//") == 0) {
      continue;
    }
    values.push_back(strtoull(line.c_str() + start, nullptr, 16));
  }
  return true;
}

struct Expected {
  uint32_t block;
  int      window;
  int      beat;
  bool     lost;
  uint64_t word;
};

// ============================================================================
// Checks
// ============================================================================

static int passed = 0;
static int failed = 0;

static void check(bool good, const char *name, const std::string &detail) {
  printf("%s  %-28s %s\n", good ? "PASS" : "FAIL", name, detail.c_str());
  if (good) {
    passed++;
  } else {
    failed++;
  }
}

static std::string format(const char *pattern, ...) {
  char text[512];
  va_list args;
  va_start(args, pattern);
  vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char **argv) {
  std::string case_dir;
  std::string det_name = (PASS == 128) ? "det_p0.hex" : "det64_p0.hex";
  std::string lost_path;
  int stall_percent = 0;
  int min_slots = 0;
  long cut_block = -1;
  long cut_words = 0;
  long stop_after = -1;
  long rx_reset_after = -1;
  int  rx_reset_length = 12;
  long run_stop_at = -1;
  long rx_halt_at = -1;
  long repeat_at = -1;
  long repeat_to = 0;
  uint64_t rx_half_ps = 2000;
  long stall_from = -1;
  long stall_to = -1;
  std::string observe_path;
  std::string order_path;
  bool expect_drops = false;
  double min_rate = 0.0;

  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--case") && i + 1 < argc) {
      case_dir = argv[++i];
    } else if (!strcmp(argv[i], "--det") && i + 1 < argc) {
      det_name = argv[++i];
    } else if (!strcmp(argv[i], "--lost") && i + 1 < argc) {
      lost_path = argv[++i];
    } else if (!strcmp(argv[i], "--stall") && i + 1 < argc) {
      stall_percent = atoi(argv[++i]);
    } else if (!strcmp(argv[i], "--min-slots") && i + 1 < argc) {
      min_slots = atoi(argv[++i]);
    } else if (!strcmp(argv[i], "--cut") && i + 1 < argc) {
      sscanf(argv[++i], "%ld:%ld", &cut_block, &cut_words);
    } else if (!strcmp(argv[i], "--stall-cycles") && i + 1 < argc) {
      sscanf(argv[++i], "%ld:%ld", &stall_from, &stall_to);
    } else if (!strcmp(argv[i], "--drops")) {
      expect_drops = true;
    } else if (!strcmp(argv[i], "--order") && i + 1 < argc) {
      order_path = argv[++i];
    } else if (!strcmp(argv[i], "--observe") && i + 1 < argc) {
      observe_path = argv[++i];
    } else if (!strcmp(argv[i], "--rx-reset-cycles") && i + 1 < argc) {
      rx_reset_length = atoi(argv[++i]);
    } else if (!strcmp(argv[i], "--rx-period") && i + 1 < argc) {
      rx_half_ps = strtoull(argv[++i], nullptr, 10) / 2;
    } else if (!strcmp(argv[i], "--rx-halt-at") && i + 1 < argc) {
      rx_halt_at = atol(argv[++i]);
    } else if (!strcmp(argv[i], "--run-stop-at") && i + 1 < argc) {
      run_stop_at = atol(argv[++i]);
    } else if (!strcmp(argv[i], "--repeat") && i + 1 < argc) {
      sscanf(argv[++i], "%ld:%ld", &repeat_at, &repeat_to);
    } else if (!strcmp(argv[i], "--rx-reset-after") && i + 1 < argc) {
      rx_reset_after = atol(argv[++i]);
    } else if (!strcmp(argv[i], "--stop-after") && i + 1 < argc) {
      stop_after = atol(argv[++i]);
    } else if (!strcmp(argv[i], "--min-rate") && i + 1 < argc) {
      min_rate = atof(argv[++i]);
    }
  }
  Verilated::commandArgs(argc, argv);

  // case files
  std::vector<uint64_t> meta;
  std::vector<uint64_t> samples;
  std::vector<uint64_t> det;
  std::vector<uint64_t> lost;
  bool files = read_hex(case_dir + "/meta.hex", meta) &&
               read_hex(case_dir + "/smp_p0.hex", samples) &&
               (!observe_path.empty() ||
                read_hex(det_name[0] == '/' ? det_name : case_dir + "/" + det_name, det)) &&
               meta.size() >= 5;
  std::vector<uint64_t> order;
  if (files && !order_path.empty()) {
    files = read_hex(order_path, order) && order.size() == det.size();
  }
  if (files && !lost_path.empty()) {
    files = read_hex(lost_path, lost) && lost.size() == det.size();
  }
  printf("ENGINES %d  pass %d  case %s\n", ENGINES, PASS, case_dir.c_str());
  if (!files) {
    check(false, "case files", "cannot read " + case_dir);
    printf("%d passed, %d failed\n", passed, failed);
    return 1;
  }

  const uint32_t blocks      = (uint32_t)meta[0];
  const uint32_t first_block = (uint32_t)meta[1];
  const size_t   run_words   = std::min(samples.size(), (size_t)blocks * BLOCK_WORDS);

  // sample times that the front end sends, in order
  std::vector<size_t> schedule;
  for (size_t n = 0; n < run_words; n++) {
    long block_index = (long)(n / BLOCK_WORDS);
    if (block_index == cut_block && (long)(n % BLOCK_WORDS) >= cut_words) {
      continue;
    }
    if (stop_after >= 0 && (long)n >= stop_after) {
      break;
    }
    schedule.push_back(n);
    // the tape is read again from an earlier block start, whose sync repeats
    // an earlier block number off its spacing
    if ((long)n + 1 == repeat_at) {
      for (size_t again = (size_t)repeat_to; again <= n; again++) {
        schedule.push_back(again);
      }
    }
  }
  const size_t words = schedule.size();

  // expected beats, filed by track in arrival order
  std::deque<Expected> expect[8];
  for (size_t i = 0; i < det.size(); i++) {
    Expected beat;
    // without an order file every block is present
    uint64_t place = order.empty() ? i / 8 : order[i];
    beat.block  = first_block + (uint32_t)(place / 32);
    beat.window = (int)((place / 8) % 4);
    beat.beat   = (int)(i % 8);
    beat.lost   = !lost.empty() && lost[i] != 0;
    beat.word   = det[i];
    expect[place % 8].push_back(beat);
  }
  const size_t expected_beats = det.size();

  // ==========================================================================
  // Model
  // ==========================================================================

  std::unique_ptr<VerilatedContext> context(new VerilatedContext);
  std::unique_ptr<Vsova_chan> dut(new Vsova_chan(context.get()));

  dut->core_clk         = 0;
  dut->rx_clk           = 0;
  dut->core_rst         = 1;
  dut->rx_rst_n         = 0;
  dut->smp_data         = 0;
  dut->smp_valid        = 0;
  dut->smp_sync         = 0;
  dut->smp_block        = 0;
  dut->ctl_run          = 0;
  dut->ctl_target       = (uint32_t)meta[2] & 0x3FFFFFFF;
  dut->ctl_metric_shift = (uint32_t)meta[3] & 3;
  dut->ctl_rel_shift    = (uint32_t)meta[4] & 3;
  dut->det_ready        = 1;
  dut->scan_en          = 0;
  dut->test_mode        = 0;
  dut->scan_in          = 0;
  dut->eval();

  uint64_t next_core = CORE_HALF_PS;
  uint64_t next_rx   = RX_PHASE_PS;
  uint64_t now       = 0;
  uint64_t core_cycle = 0;
  uint64_t rx_cycle   = 0;

  size_t   fed            = 0;
  size_t   taken_words    = 0;
  bool     rx_reset_seen  = false;
  uint64_t reset_cycle    = 0;
  uint64_t status_delay   = 0;
  int      reset_cycles   = 0;
  int      ready_cycles   = 0;
  bool     feeding_done   = false;
  uint64_t feed_start_ps  = 0;
  uint64_t feed_end_ps    = 0;
  uint64_t stop_cycle     = 0;

  size_t   beats          = 0;
  size_t   mismatches     = 0;
  size_t   extra          = 0;
  size_t   lost_beats     = 0;
  size_t   hold_errors    = 0;
  size_t   drops          = 0;
  std::vector<int>      block_beats(blocks, 0);
  std::vector<uint64_t> block_done_ps(blocks, 0);
  bool     stalled        = false;
  uint64_t stall_fields[4] = {0, 0, 0, 0};
  bool     finished_idle  = false;
  uint64_t idle_since     = 0;

  FILE *observe = observe_path.empty() ? nullptr : fopen(observe_path.c_str(), "w");
  uint64_t limit_ps = (uint64_t)(words + 4096) * 2 * rx_half_ps + 200000;
  bool     run_stop_due = false;
  srand(1);

  while (now < limit_ps) {
    bool core_edge = next_core <= next_rx;
    now = core_edge ? next_core : next_rx;

    if (core_edge) {
      next_core += CORE_HALF_PS;
      if (!dut->core_clk) {
        // sample the port before the rising edge
        if (dut->det_valid && stalled) {
          uint64_t fields[4] = {dut->det_track, dut->det_block,
                                (uint64_t)dut->det_window | ((uint64_t)dut->det_lost << 2) |
                                  ((uint64_t)dut->det_last << 3),
                                dut->det_rel ^ ((uint64_t)dut->det_bits << 48)};
          if (memcmp(fields, stall_fields, sizeof fields)) {
            hold_errors++;
          }
        } else if (stalled) {
          hold_errors++;
        }
        stalled = dut->det_valid && !dut->det_ready;
        if (stalled) {
          stall_fields[0] = dut->det_track;
          stall_fields[1] = dut->det_block;
          stall_fields[2] = (uint64_t)dut->det_window | ((uint64_t)dut->det_lost << 2) |
                            ((uint64_t)dut->det_last << 3);
          stall_fields[3] = dut->det_rel ^ ((uint64_t)dut->det_bits << 48);
        }

        if (dut->det_valid && dut->det_ready) {
          int      track = dut->det_track;
          uint64_t word  = (dut->det_rel << 16) | dut->det_bits;
          uint32_t block_index = dut->det_block - first_block;
          if (block_index < blocks && ++block_beats[block_index] == BLOCK_BEATS) {
            block_done_ps[block_index] = now;
          }
          if (observe) {
            fprintf(observe, "%u %u %u %u\n", dut->det_block - first_block, dut->det_window,
                    dut->det_track, dut->det_lost);
          }
          beats++;
          if (dut->det_lost) {
            lost_beats++;
          }
          if (expect[track].empty()) {
            if (extra++ < 5) {
              printf("  extra beat: track %d block %u window %d\n", track, dut->det_block, dut->det_window);
            }
          } else {
            Expected &want = expect[track].front();
            bool good = want.block == dut->det_block && want.window == dut->det_window &&
                        want.word == word && want.lost == (bool)dut->det_lost &&
                        (want.beat == 7) == (bool)dut->det_last;
            if (!good && mismatches++ < 10) {
              printf("  mismatch track %d: got block %u window %d lost %d last %d word %016" PRIx64
                     ", want block %u window %d beat %d lost %d word %016" PRIx64 "\n",
                     track, dut->det_block, dut->det_window, dut->det_lost, dut->det_last, word,
                     want.block, want.window, want.beat, want.lost, want.word);
            }
            expect[track].pop_front();
          }
        }
        if (dut->sts_drop) {
          drops++;
        }
        if (dut->sts_rx_rst && fed > 0) {
          if (!rx_reset_seen && reset_cycle != 0) {
            status_delay = core_cycle - reset_cycle;
          }
          rx_reset_seen = true;
        }

        dut->core_clk = 1;
        dut->eval();
        core_cycle++;

        // drive after the edge
        if (core_cycle == 20) {
          dut->rx_rst_n = 1;
        }
        if (core_cycle == 40) {
          dut->core_rst = 0;
        }
        if (core_cycle == 80) {
          dut->ctl_run = 1;
        }
        if ((feeding_done || run_stop_due) && stop_cycle == 0) {
          dut->ctl_run = 0;
          stop_cycle = core_cycle;
        }
        bool held = (long)core_cycle >= stall_from && (long)core_cycle < stall_to;
        dut->det_ready = !held && ((stall_percent == 0) || (rand() % 100 >= stall_percent));
        dut->eval();

        if (stop_cycle != 0 && dut->sts_idle) {
          if (idle_since == 0) {
            idle_since = core_cycle;
          }
          if (core_cycle - idle_since > 400) {
            finished_idle = true;
            break;
          }
        } else {
          idle_since = 0;
        }
      } else {
        dut->core_clk = 0;
        dut->eval();
      }
    } else {
      next_rx += rx_half_ps;
      if (!dut->rx_clk) {
        bool offered = dut->smp_valid;
        bool taken   = offered && dut->smp_ready;
        dut->rx_clk = 1;
        dut->eval();
        rx_cycle++;

        // the tape does not stop, so a refused word is lost
        if (offered) {
          if (fed == 0) {
            feed_start_ps = now;
          }
          fed++;
          if (taken) {
            taken_words++;
          }
          if (fed == words) {
            feeding_done = true;
            feed_end_ps  = now;
          }
          // the run stops while the front end goes on sending
          if (run_stop_at >= 0 && fed == (size_t)run_stop_at) {
            run_stop_due = true;
          }
          // the rx clock stops for good, and then the run
          if (rx_halt_at >= 0 && fed == (size_t)rx_halt_at) {
            next_rx      = UINT64_MAX;
            run_stop_due = true;
          }
        }

        // rx reset pulse, 12 cycles unless given
        if (rx_reset_after >= 0 && fed == (size_t)rx_reset_after && reset_cycles == 0) {
          reset_cycles = rx_reset_length;
          reset_cycle  = core_cycle;
          dut->rx_rst_n = 0;
        } else if (reset_cycles > 1) {
          reset_cycles--;
        } else if (reset_cycles == 1) {
          reset_cycles = -1;
          dut->rx_rst_n = 1;
        }

        // the front end starts once the crossing has been ready a while
        ready_cycles = (dut->smp_ready && dut->ctl_run) ? ready_cycles + 1 : 0;
        bool offer = !feeding_done && (fed > 0 || ready_cycles > 16);
        dut->smp_valid = offer;
        if (offer) {
          size_t n = schedule[fed];
          dut->smp_data  = samples[n];
          dut->smp_sync  = (n % BLOCK_WORDS) == 0;
          dut->smp_block = (n % BLOCK_WORDS) == 0 ? first_block + (uint32_t)(n / BLOCK_WORDS) : 0;
        } else {
          dut->smp_sync = 0;
        }
        dut->eval();
      } else {
        dut->rx_clk = 0;
        dut->eval();
      }
    }
  }
  dut->final();

  // a run that only records what was lost
  if (observe) {
    fclose(observe);
    printf("observed %zu beats, %zu lost, %zu dropped units\n", beats, lost_beats, drops);
    return 0;
  }

  // ==========================================================================
  // Results
  // ==========================================================================

  size_t missing = 0;
  for (int track = 0; track < 8; track++) {
    missing += expect[track].size();
  }

  double feed_ns = (feed_end_ps - feed_start_ps) / 1000.0;
  double input_rate = feed_ns > 0 ? (fed - 1) * 8.0 / feed_ns : 0.0;

  // rate between the completions of the third and the third-last block,
  // clear of the start and the closing
  double output_rate = 0.0;
  if (blocks >= 6 && block_done_ps[2] && block_done_ps[blocks - 3]) {
    double span_ns = (block_done_ps[blocks - 3] - block_done_ps[2]) / 1000.0;
    output_rate = span_ns > 0 ? (blocks - 5) * 8.0 * BLOCK_WORDS / span_ns : 0.0;
  }

  printf("blocks %u  words %zu  beats %zu of %zu  core cycles %" PRIu64 "\n",
         blocks, fed, beats, expected_beats, core_cycle);
  printf("input rate %.3f Gsample/s", input_rate);
  if (output_rate > 0.0) {
    printf("  sustained detection rate %.3f Gsample/s", output_rate);
  }
  printf("\n");

  if (rx_reset_after >= 0) {
    check(taken_words < fed, "words refused in rx reset", format("%zu of %zu taken", taken_words, fed));
  } else if (rx_halt_at >= 0) {
    check(taken_words == fed && fed == (size_t)rx_halt_at, "samples taken until the halt",
          format("%zu of %zu, halt at %ld", taken_words, fed, rx_halt_at));
  } else if (run_stop_at >= 0) {
    check(taken_words == fed && fed > (size_t)run_stop_at + 2, "samples taken after the stop",
          format("%zu of %zu, stop at %ld", taken_words, fed, run_stop_at));
  } else {
    check(taken_words == words, "samples taken", format("%zu of %zu", taken_words, words));
  }
  check(rx_reset_seen == (rx_reset_after >= 0), "sts_rx_rst", rx_reset_seen ? "seen" : "not seen");
  if (rx_reset_after >= 0) {
    // the request crosses in one rx and three core cycles, then two registers
    uint64_t rx_cycles = (2 * rx_half_ps + 2 * CORE_HALF_PS - 1) / (2 * CORE_HALF_PS);
    uint64_t bound = 2 * rx_cycles + 8;
    check(status_delay > 0 && status_delay <= bound, "sts_rx_rst follows the reset",
          format("after %" PRIu64 " core cycles, bound %" PRIu64, status_delay, bound));
  }
  check(mismatches == 0, "beats match model", format("%zu mismatches", mismatches));
  check(missing == 0, "every beat delivered", format("%zu missing", missing));
  check(extra == 0, "no extra beats", format("%zu extra", extra));
  if (expect_drops) {
    check(drops > 0 && lost_beats > 0, "units dropped and reported",
          format("%zu drops, %zu lost beats", drops, lost_beats));
  } else if (cut_block < 0 && stop_after < 0 && rx_reset_after < 0 && run_stop_at < 0 && rx_halt_at < 0 &&
             repeat_at < 0) {
    check(drops == 0, "no dropped units", format("%zu drops", drops));
  } else {
    printf("dropped units %zu\n", drops);
  }
  if (lost_path.empty()) {
    check(lost_beats == 0, "no lost beats", format("%zu lost", lost_beats));
  }
  check(hold_errors == 0, "fields hold under stall", format("%zu errors", hold_errors));
  check(finished_idle, "idle after run stop", finished_idle ? "" : "timed out");
  if (min_slots > 0) {
    size_t slots = fed / 64;
    check(slots >= (size_t)min_slots && lost_beats == 0, "slots without loss",
          format("%zu slots, %zu lost beats", slots, lost_beats));
  }
  if (min_rate > 0.0) {
    check(output_rate >= min_rate, "sustained rate",
          format("%.3f against %.3f Gsample/s", output_rate, min_rate));
  }

  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
