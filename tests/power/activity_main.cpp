// Bench run with a dump of one time window

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// Value of +NAME=VALUE, or empty
static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
  if (match.empty()) return "";
  return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vbench>(context.get(), "TOP");

  // Window in the model's time units, known only once the model has set the precision
  const std::string file = plusarg(context.get(), "activity_file");
  const std::string from_text = plusarg(context.get(), "activity_from_ns");
  const std::string to_text = plusarg(context.get(), "activity_to_ns");
  const bool wanted = !file.empty();
  double units_per_ns = 1.0;
  for (int precision = context->timeprecision(); precision < -9; precision++) units_per_ns *= 10.0;
  const double from_ns = from_text.empty() ? -1.0 : std::atof(from_text.c_str());
  const double to_ns = to_text.empty() ? -1.0 : std::atof(to_text.c_str());
  if (wanted && (from_ns < 0.0 || to_ns <= from_ns)) {
    std::fprintf(stderr, "activity: the window %s to %s ns is not valid\n", from_text.c_str(), to_text.c_str());
    return 2;
  }
  const uint64_t from = static_cast<uint64_t>(from_ns * units_per_ns + 0.5);
  const uint64_t to = static_cast<uint64_t>(to_ns * units_per_ns + 0.5);

  std::unique_ptr<VerilatedVcdC> dump;
  bool dumped = false;
  while (!context->gotFinish()) {
    top->eval();
    if (dump) dump->dump(context->time());
    if (!top->eventsPending()) break;
    const uint64_t next = top->nextTimeSlot();

    // Open the dump at the window start, so that it holds every value from there on
    if (wanted && !dump && !dumped && next >= from) {
      context->time(from);
      top->eval();
      dump = std::make_unique<VerilatedVcdC>();
      top->trace(dump.get(), 99);
      dump->open(file.c_str());
      if (!dump->isOpen()) {
        std::fprintf(stderr, "activity: cannot open %s\n", file.c_str());
        return 2;
      }
      dump->dump(from);
      std::printf("activity: dump opened at %.1f ns\n", from_ns);
    }

    // Close it at the window end
    if (dump && next >= to) {
      context->time(to);
      top->eval();
      dump->dump(to);
      dump->close();
      dump.reset();
      dumped = true;
      std::printf("activity: dump closed at %.1f ns\n", to_ns);
    }
    context->time(next);
  }
  top->final();
  if (dump) {
    dump->close();
    std::printf("activity: the run ended inside the window\n");
    return 3;
  }
  if (wanted && !dumped) {
    std::printf("activity: the run ended before the window\n");
    return 3;
  }
  return 0;
}
