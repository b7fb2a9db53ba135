// =============================================================================
// window_trace.cpp    Testbench main that traces chosen time windows
// =============================================================================

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vacrux_das_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

struct Window {
  uint64_t    start;
  uint64_t    end;
  std::string file;
};

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vacrux_das_tb>(context.get(), "TOP");

  // Windows from +vcd_window=START_NS,END_NS,FILE, in time order
  const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
  std::vector<Window> windows;
  for (int i = 1; i < argc; i++) {
    const std::string arg = argv[i];
    const std::string key = "+vcd_window=";
    if (arg.compare(0, key.size(), key) != 0)
      continue;
    double start_ns;
    double end_ns;
    char   file[4096];
    if (std::sscanf(arg.c_str() + key.size(), "%lf,%lf,%4095s", &start_ns, &end_ns, file) != 3 || end_ns <= start_ns) {
      std::fprintf(stderr, "window_trace: cannot read %s\n", arg.c_str());
      return 2;
    }
    if (!windows.empty() && start_ns * units_per_ns < windows.back().end) {
      std::fprintf(stderr, "window_trace: %s overlaps or precedes the window before it\n", arg.c_str());
      return 2;
    }
    windows.push_back({uint64_t(std::llround(start_ns * units_per_ns)),
                       uint64_t(std::llround(end_ns * units_per_ns)), file});
  }

  auto trace = std::make_unique<VerilatedVcdC>();
  if (!windows.empty())
    top->trace(trace.get(), 99);

  // Event loop
  size_t   window    = 0;
  uint64_t last_dump = 0;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (window < windows.size() && now >= windows[window].start && now <= windows[window].end) {
      if (!trace->isOpen())
        trace->open(windows[window].file.c_str());
      trace->dump(now);
      last_dump = now;
    }
    if (!top->eventsPending())
      break;
    const uint64_t next = top->nextTimeSlot();

    // The closing time stamp makes the file span the whole window, since
    // activity is counted over the time between the first and last stamp
    if (trace->isOpen() && next > windows[window].end) {
      if (last_dump < windows[window].end)
        trace->dump(windows[window].end);
      trace->close();
      window++;
    }
    context->time(next);
  }

  // The bench may finish in the last slot of a window. A window cut short
  // by the end of the run counts as missing.
  if (trace->isOpen()) {
    if (last_dump == windows[window].end)
      window++;
    trace->close();
  }
  top->final();
  if (window < windows.size()) {
    std::fprintf(stderr, "window_trace: %zu of %zu windows completed\n", window, windows.size());
    return 3;
  }
  return 0;
}
