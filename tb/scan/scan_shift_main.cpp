// Scan shift harness
#include <cstdint>
#include <cstdio>
#include <iostream>
#include <memory>
#include <string>

#include "Vtce_top.h"
#include "verilated.h"

// Reads blocks of scan_in vectors from stdin, one hex word a line after a line with the count, and writes
// scan_out as sampled before each rising edge.
int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vtce_top>(context.get());

  // Hold shift mode with the functional inputs quiet
  top->core_clk = 0;
  top->fab_clk = 0;
  top->core_rst_n = 1;
  top->fab_rst_n = 1;
  top->scan_mode = 1;
  top->scan_en = 1;
  top->scan_in = 0;
  top->s_axis_tvalid = 0;
  top->s_axis_tlast = 0;
  top->m_axis_tready = 0;
  top->sb_irq_ack = 0;
  for (auto& word : top->s_axis_tdata.m_storage) {
    word = 0;
  }
  top->eval();

  std::string line;
  while (std::getline(std::cin, line)) {
    long count = std::stol(line);
    for (long cycle = 0; cycle < count; cycle++) {
      if (!std::getline(std::cin, line)) {
        std::fprintf(stderr, "scan_shift_main: input ended inside a block\n");
        return 2;
      }
      top->scan_in = std::stoull(line, nullptr, 16);
      top->eval();
      std::printf("%010llx\n", static_cast<unsigned long long>(top->scan_out));

      // Both clocks at 10 ns
      context->timeInc(5000);
      top->core_clk = 1;
      top->fab_clk = 1;
      top->eval();
      context->timeInc(5000);
      top->core_clk = 0;
      top->fab_clk = 0;
      top->eval();
    }
    std::fflush(stdout);
  }
  top->final();
  return 0;
}
