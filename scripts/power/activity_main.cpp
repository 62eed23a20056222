// Runs the testbench and writes the switching activity of one window as SAIF

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vbench.h"

static bool plusarg_u64(VerilatedContext* context, const char* head, uint64_t& value) {
  const char* match = context->commandArgsPlusMatch(head);
  if (match == nullptr || match[0] == '\0')
    return false;
  const char* text = match + 1 + std::strlen(head);
  value = std::strtoull(text, nullptr, 10);
  return true;
}

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const auto model = std::make_unique<Vbench>(context.get(), "TOP");

  // Window in ns, file and scope, all optional: without a file no trace is kept
  uint64_t from_ns = 0;
  uint64_t to_ns = UINT64_MAX;
  const char* file = context->commandArgsPlusMatch("activity_file=");
  const char* scope = context->commandArgsPlusMatch("activity_scope=");
  plusarg_u64(context.get(), "activity_from_ns=", from_ns);
  plusarg_u64(context.get(), "activity_to_ns=", to_ns);
  const bool tracing = file != nullptr && file[0] != '\0';

  // Times of the context are in the bench's precision, 1 ps
  const uint64_t ticks_per_ns = 1000;
  const uint64_t from = from_ns * ticks_per_ns;
  const uint64_t to = to_ns == UINT64_MAX ? UINT64_MAX : to_ns * ticks_per_ns;

  VerilatedVcdC saif;
  bool open = false;
  bool closed = false;
  uint64_t opened_at = 0;
  uint64_t closed_at = 0;
  if (tracing) {
    model->trace(&saif, 99);
    if (scope != nullptr && scope[0] != '\0')
      saif.dumpvars(0, scope + 1 + std::strlen("activity_scope="));
  }

  while (!context->gotFinish()) {
    model->eval();
    const uint64_t now = context->time();
    if (tracing && !open && now >= from) {
      saif.open(file + 1 + std::strlen("activity_file="));
      open = true;
      opened_at = now;
    }
    if (open && !closed) {
      saif.dump(now);
      if (now >= to) {
        saif.close();
        closed = true;
        closed_at = now;
      }
    }
    if (!model->eventsPending())
      break;
    context->time(model->nextTimeSlot());
  }
  model->final();

  if (open && !closed) {
    saif.dump(context->time());
    saif.close();
    closed_at = context->time();
  }
  if (tracing)
    std::printf("ACTIVITY window %" PRIu64 " ps to %" PRIu64 " ps%s\n", opened_at, closed_at,
                open ? "" : " (never opened)");
  return context->gotError() ? 1 : 0;
}
