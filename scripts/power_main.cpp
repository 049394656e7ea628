// Gate-level activity run
#include <cstdio>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vcsw_power_top.h"

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const char* saif_arg = context->commandArgsPlusMatch("saif=");
  const std::string saif_path = saif_arg[0] ? std::string(saif_arg).substr(6) : "activity.saif";

  const auto top = std::make_unique<Vcsw_power_top>(context.get(), "");
  const auto trace = std::make_unique<VerilatedSaifC>();
  top->trace(trace.get(), 99);

  // Record the window alone; the bench runs on to its own end
  bool recording = false;
  bool recorded = false;
  while (!context->gotFinish()) {
    top->eval();
    if (!recording && !recorded && top->window_open) {
      trace->open(saif_path.c_str());
      recording = true;
    }
    if (recording) {
      trace->dump(context->time());
      if (!top->window_open) {
        trace->close();
        recording = false;
        recorded = true;
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  if (recording) {
    trace->close();
    std::printf("POWER window still open at the end of the run\n");
  }
  if (!recorded) std::printf("POWER no activity recorded\n");
  top->final();
  return 0;
}
