// Reset four-state check
`timescale 1ns/1ps

`define CHECK(signal) check(`"signal`", $bits(signal), signal);

// A clock gate's enable, and its gated clock sampled while the clock is high
// With +no_gate_force the same list holds every gate's force input low, as before the gates were opened in reset.
`define GATE(gate) \
  if (closing) force gate.u_cell.SE = 1'b0; \
  `CHECK(gate.enable) \
  `CHECK(gate.gated_clk)

`define SRAM(macro) \
  `CHECK(macro.enable) \
  `CHECK(macro.write_enable)

// Behind the gates, tap_c7, last_sum, sum_c8 and captured hold data, but they load zeros while reset holds the
// gates open, so they show whether the gates were open
`define BANK(bank) \
  `CHECK(bank.write_c7) \
  `CHECK(bank.tap_c7) \
  `CHECK(bank.last_sum) \
  `CHECK(bank.bypass_c7) \
  `CHECK(bank.memory_c7) \
  `CHECK(bank.drain_bypass_c7) \
  `CHECK(bank.drain_memory_c7) \
  `CHECK(bank.last_valid) \
  `CHECK(bank.word_valid) \
  `GATE(bank.u_update_gate) \
  `CHECK(bank.u_low.read_enable) \
  `CHECK(bank.u_low.write_enable) \
  `CHECK(bank.u_high.read_enable) \
  `CHECK(bank.u_high.write_enable)

`define SLICE(slice) \
  `CHECK(slice.result_valid) \
  `CHECK(slice.scan_out) \
  `CHECK(slice.pair_valid_c1) \
  `CHECK(slice.weight_valid_c1) \
  `CHECK(slice.reg_valid_c1) \
  `CHECK(slice.drain_valid_c1) \
  `CHECK(slice.memory_enable_c2) \
  `CHECK(slice.memory_write_c2) \
  `CHECK(slice.force_on) \
  `GATE(slice.u_weight_gate) \
  `GATE(slice.u_pipeline_gate) \
  `SRAM(slice.u_weights) \
  `CHECK(slice.u_steering.valid) \
  `CHECK(slice.u_steering.bank_valid) \
  `CHECK(slice.u_steering.bank_read) \
  `CHECK(slice.u_drain.valid) \
  `CHECK(slice.u_drain.last) \
  `CHECK(slice.u_drain.bank_read) \
  `CHECK(slice.u_drain.bank_clear) \
  `CHECK(slice.u_drain.sum_c8) \
  `CHECK(slice.bank_write) \
  `BANK(slice.u_bank0) \
  `BANK(slice.u_bank1) \
  `BANK(slice.u_bank2) \
  `BANK(slice.u_bank3)

module tce_reset_xcheck;

  localparam real CORE_HIGH = 0.471;
  localparam real CORE_LOW = 0.472;
  localparam real FAB_HALF = 0.625;

  // An odd start offset keeps the two clocks' edges apart
  localparam real FAB_OFFSET = 0.377;

  // Sample a quarter period after the rising edge, while every gated clock is high or closed
  localparam real CORE_SAMPLE = 0.236;
  localparam real FAB_SAMPLE = 0.312;

  localparam int PROGRESS_STEP = 16;
  localparam int SIGNAL_LIMIT = 1024;

  // Settings
  int    reset_cycles = 8;
  int    check_cycles = 64;
  string skip_reset = "";
  bit    no_gate_force = 1'b0;
  bit    sink_ready = 1'b1;
  string scope_file = "";
  bit    listing = 1'b0;
  bit    counting = 1'b0;
  bit    closing = 1'b0;

  // Results
  string clock_name;
  int    cycle;
  int    core_signals;
  int    fab_signals;
  int    samples;
  int    unknown_samples;
  int    signals;
  int    signal_index;
  string signal_name [SIGNAL_LIMIT];
  int    unknown_count [SIGNAL_LIMIT];
  int    unknown_signals;
  int    core_cycle = 0;
  int    fab_cycle = 0;
  bit    core_checking = 1'b0;
  bit    fab_checking = 1'b0;
  bit    core_done = 1'b0;
  bit    fab_done = 1'b0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  // Clocks
  always begin
    #CORE_LOW core_clk = 1'b1;
    #CORE_HIGH core_clk = 1'b0;
  end

  initial begin
    #FAB_OFFSET;
    forever begin
      #FAB_HALF fab_clk = ~fab_clk;
    end
  end

`ifdef XCHECK_TOP
  localparam string LEVEL = "tce_top";

  // Idle inputs
  // Data and last may be unknown while tvalid is low, and the scan chains are not read with scan_en low.
  logic [127:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         sb_done;
  logic         sb_irq;
  logic         sb_irq_ack = 1'b0;
  logic [39:0]  scan_in = 'x;
  logic [39:0]  scan_out;

  tce_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .sb_done       (sb_done),
    .sb_irq        (sb_irq),
    .sb_irq_ack    (sb_irq_ack),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign m_axis_tready = sink_ready;

  task automatic check_core_domain();
    // Ports
    `CHECK(sb_done)
    `CHECK(sb_irq)
    `CHECK(scan_out)

    // Link sequencer
    `CHECK(dut.u_link_core.u_control.rst_n)
    `CHECK(dut.u_link_core.u_control.state)
    `CHECK(dut.u_link_core.u_control.up)
    `CHECK(dut.u_link_core.u_control.running)
    `CHECK(dut.u_link_core.u_control.open)
    `CHECK(dut.u_link_core.u_control.peer_up)
    `CHECK(dut.u_link_core.u_control.peer_down_seen)
    `CHECK(dut.u_link_core.u_control.own_reset_seen)
    `CHECK(dut.u_link_core.u_control.fifo_rst_n)
    `CHECK(dut.u_link_core.run_rst_n)
    `CHECK(dut.u_link_core.slice_rst_n)
    `CHECK(dut.u_link_core.in_valid)
    `CHECK(dut.u_link_core.in_pop)
    `CHECK(dut.u_link_core.out_ready)
    `CHECK(dut.u_link_core.out_push)

    // FIFO sides on core_clk
    `CHECK(dut.u_input_fifo.read_binary)
    `CHECK(dut.u_input_fifo.read_gray)
    `CHECK(dut.u_input_fifo.read_empty)
    `CHECK(dut.u_input_fifo.write_gray_synced)
    `CHECK(dut.u_output_fifo.write_binary)
    `CHECK(dut.u_output_fifo.write_gray)
    `CHECK(dut.u_output_fifo.write_full)
    `CHECK(dut.u_output_fifo.read_gray_synced)
    `GATE(dut.u_output_fifo.g_entry[0].u_clock_gate)
    `GATE(dut.u_output_fifo.g_entry[1].u_clock_gate)
    `GATE(dut.u_output_fifo.g_entry[2].u_clock_gate)
    `GATE(dut.u_output_fifo.g_entry[3].u_clock_gate)
    `GATE(dut.u_output_fifo.g_entry[4].u_clock_gate)
    `GATE(dut.u_output_fifo.g_entry[5].u_clock_gate)
    `GATE(dut.u_output_fifo.g_entry[6].u_clock_gate)
    `GATE(dut.u_output_fifo.g_entry[7].u_clock_gate)

    // Sideband
    `CHECK(dut.u_sideband.layer_end_synced)
    `CHECK(dut.u_sideband.layer_end_seen)
    `CHECK(dut.u_sideband.done_event)
    `CHECK(dut.u_sideband.error_event)
    `CHECK(dut.u_sideband.done_pending)
    `CHECK(dut.u_sideband.error_pending)
    `CHECK(dut.u_sideband.irq_q)

    // Engine handshakes
    `CHECK(dut.u_core.in_ready)
    `CHECK(dut.u_core.out_valid)
    `CHECK(dut.u_core.packet_error)
    `CHECK(dut.u_core.layer_apply)
    `CHECK(dut.u_core.pixel_valid)
    `CHECK(dut.u_core.row_commit)
    `CHECK(dut.u_core.weight_valid)
    `CHECK(dut.u_core.reg_valid)
    `CHECK(dut.u_core.row_retire)
    `CHECK(dut.u_core.fetch_ready)
    `CHECK(dut.u_core.fetch_start)
    `CHECK(dut.u_core.fetch_release)
    `CHECK(dut.u_core.read_valid)
    `CHECK(dut.u_core.item_valid)
    `CHECK(dut.u_core.item_take)
    `CHECK(dut.u_core.cmd_pair_valid)
    `CHECK(dut.u_core.cmd_weight_valid)
    `CHECK(dut.u_core.cmd_reg_valid)
    `CHECK(dut.u_core.cmd_drain_valid)
    `CHECK(dut.u_core.desc_write)
    `CHECK(dut.u_core.slot_free)
    `CHECK(dut.u_core.buffer_sent)
    `CHECK(dut.u_core.slice_pair_valid)
    `CHECK(dut.u_core.slice_weight_valid)
    `CHECK(dut.u_core.slice_reg_valid)
    `CHECK(dut.u_core.slice_drain_valid)
    `CHECK(dut.u_core.slice_result_valid)

    // Decoder, tile buffer, compaction and scheduler state
    `CHECK(dut.u_core.u_decoder.state)
    `CHECK(dut.u_core.u_decoder.layer_valid)
    `CHECK(dut.u_core.u_decoder.head_valid)
    `CHECK(dut.u_core.u_decoder.spare_valid)
    `CHECK(dut.u_core.u_tile_buffer.row_full)
    `CHECK(dut.u_core.u_tile_buffer.row_started)
    `CHECK(dut.u_core.u_tile_buffer.commit_pending)
    `SRAM(dut.u_core.u_tile_buffer.u_bank0)
    `SRAM(dut.u_core.u_tile_buffer.u_bank1)
    `SRAM(dut.u_core.u_tile_buffer.u_bank2)
    `SRAM(dut.u_core.u_tile_buffer.u_bank3)
    `CHECK(dut.u_core.u_compaction.pixel_valid)
    `CHECK(dut.u_core.u_compaction.load_pending)
    `CHECK(dut.u_core.u_compaction.search_active)
    `CHECK(dut.u_core.u_compaction.queue_count)
    `GATE(dut.u_core.u_compaction.u_pixel_gate)
    `CHECK(dut.u_core.u_scheduler.drain_state)
    `CHECK(dut.u_core.u_scheduler.row_active)
    `CHECK(dut.u_core.u_scheduler.slot_busy)
    `CHECK(dut.u_core.u_scheduler.buffer_busy)
    `CHECK(dut.u_core.u_scheduler.flush_pending)

    // Output interleaver
    `CHECK(dut.u_core.u_interleaver.force_on)
    `CHECK(dut.u_core.u_interleaver.send_buffer)
    `CHECK(dut.u_core.u_interleaver.send_active)
    `CHECK(dut.u_core.u_interleaver.response_buffer)
    `CHECK(dut.u_core.u_interleaver.response_valid)
    `CHECK(dut.u_core.u_interleaver.buffer_full)
    `CHECK(dut.u_core.u_interleaver.credit)
    `CHECK(dut.u_core.u_interleaver.pipe_valid)
    `CHECK(dut.u_core.u_interleaver.write0_valid)
    `CHECK(dut.u_core.u_interleaver.write1_valid)
    `CHECK(dut.u_core.u_interleaver.entry0_valid)
    `CHECK(dut.u_core.u_interleaver.entry1_valid)
    `CHECK(dut.u_core.u_interleaver.buffer_enable)
    `CHECK(dut.u_core.u_interleaver.buffer_write)
    `CHECK(dut.u_core.u_interleaver.captured)
    `SRAM(dut.u_core.u_interleaver.u_buffer0)
    `SRAM(dut.u_core.u_interleaver.u_buffer1)
    `GATE(dut.u_core.u_interleaver.u_tag_gate)
    `GATE(dut.u_core.u_interleaver.u_capture_gate)
    `GATE(dut.u_core.u_interleaver.u_low_word_gate)
    `GATE(dut.u_core.u_interleaver.u_entry0_gate)
    `GATE(dut.u_core.u_interleaver.u_entry1_gate)

    // Slices
    `SLICE(dut.u_slice0)
    `SLICE(dut.u_slice1)
    `SLICE(dut.u_slice2)
    `SLICE(dut.u_slice3)
  endtask

  task automatic check_fab_domain();
    // Ports
    `CHECK(s_axis_tready)
    `CHECK(m_axis_tvalid)
    `CHECK(m_axis_tlast)

    // Link sequencer
    `CHECK(dut.u_link_fab.u_control.rst_n)
    `CHECK(dut.u_link_fab.u_control.state)
    `CHECK(dut.u_link_fab.u_control.up)
    `CHECK(dut.u_link_fab.u_control.running)
    `CHECK(dut.u_link_fab.u_control.open)
    `CHECK(dut.u_link_fab.u_control.peer_up)
    `CHECK(dut.u_link_fab.u_control.peer_down_seen)
    `CHECK(dut.u_link_fab.u_control.own_reset_seen)
    `CHECK(dut.u_link_fab.u_control.fifo_rst_n)
    `CHECK(dut.u_link_fab.in_packet)
    `CHECK(dut.u_link_fab.discarding)
    `CHECK(dut.u_link_fab.offered)
    `CHECK(dut.u_link_fab.in_push)
    `CHECK(dut.u_link_fab.out_pop)
    `CHECK(dut.u_link_fab.layer_end_toggle)

    // FIFO sides on fab_clk
    `CHECK(dut.u_input_fifo.write_binary)
    `CHECK(dut.u_input_fifo.write_gray)
    `CHECK(dut.u_input_fifo.write_full)
    `CHECK(dut.u_input_fifo.read_gray_synced)
    `CHECK(dut.u_output_fifo.read_binary)
    `CHECK(dut.u_output_fifo.read_gray)
    `CHECK(dut.u_output_fifo.read_empty)
    `CHECK(dut.u_output_fifo.write_gray_synced)
    `GATE(dut.u_input_fifo.g_entry[0].u_clock_gate)
    `GATE(dut.u_input_fifo.g_entry[1].u_clock_gate)
    `GATE(dut.u_input_fifo.g_entry[2].u_clock_gate)
    `GATE(dut.u_input_fifo.g_entry[3].u_clock_gate)
    `GATE(dut.u_input_fifo.g_entry[4].u_clock_gate)
    `GATE(dut.u_input_fifo.g_entry[5].u_clock_gate)
    `GATE(dut.u_input_fifo.g_entry[6].u_clock_gate)
    `GATE(dut.u_input_fifo.g_entry[7].u_clock_gate)
  endtask

`else
  localparam string LEVEL = "tce_slice";

  // Idle inputs
  // Every field beside a valid is unknown while its valid is low, and the scan chain is not read with scan_en low.
  logic [31:0] result_data;
  logic        result_valid;
  logic [7:0]  scan_out;

  tce_slice dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pair_valid       (1'b0),
    .pair_act         (16'bx),
    .pair_row         (2'bx),
    .pair_col         (7'bx),
    .pair_group       (2'bx),
    .pair_tap_mask    (4'bx),
    .pair_weight_addr (6'bx),
    .pair_read        (1'bx),
    .weight_valid     (1'b0),
    .weight_high      (1'bx),
    .weight_addr      (6'bx),
    .weight_data      (128'bx),
    .reg_valid        (1'b0),
    .reg_addr         (4'bx),
    .reg_data         (32'bx),
    .drain_valid      (1'b0),
    .drain_row        (2'bx),
    .drain_col        (7'bx),
    .drain_last       (1'bx),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'bx),
    .scan_out         (scan_out)
  );

  task automatic check_core_domain();
    `SLICE(dut)
  endtask

  task automatic check_fab_domain();
  endtask
`endif

  // Check one signal for unknown bits
  // Signals are numbered in the order of the domain lists, so each keeps its own count.
  task automatic check(input string name, input int width, input logic [127:0] value);
    int unknown_bits;
    int first_bit;
    int index;

    if (closing) begin
      return;
    end
    index = signal_index;
    signal_index++;
    if (counting) begin
      if (index >= SIGNAL_LIMIT) begin
        $fatal(1, "more than %0d signals in the lists", SIGNAL_LIMIT);
      end
      signal_name[index] = name;
      unknown_count[index] = 0;
      signals++;
      if (clock_name == "core_clk") begin
        core_signals++;
      end else begin
        fab_signals++;
      end
      if (listing) begin
        $display("signal %s %s", clock_name, name);
      end
      return;
    end

    samples++;
    unknown_bits = 0;
    first_bit = -1;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_bits++;
        if (first_bit < 0) begin
          first_bit = bit_index;
        end
      end
    end
    if (unknown_bits == 0) begin
      return;
    end

    unknown_samples++;
    if (unknown_count[index] == 0) begin
      unknown_signals++;
      $display("X  %s at %s cycle %0d after release, %0d of %0d bits unknown (bit %0d is %b), %.3f ns",
               name, clock_name, cycle, unknown_bits, width, first_bit, value[first_bit], $realtime);
    end
    unknown_count[index]++;
  endtask

  task automatic count_signals();
    counting = 1'b1;
    signal_index = 0;
    clock_name = "core_clk";
    check_core_domain();
    clock_name = "fab_clk";
    check_fab_domain();
    counting = 1'b0;
  endtask

  // Sample each domain after its rising edges
  always @(posedge core_clk) begin
    if (core_checking && !core_done) begin
      #CORE_SAMPLE;
      cycle_sample("core_clk");
    end
  end

  always @(posedge fab_clk) begin
    if (fab_checking && !fab_done) begin
      #FAB_SAMPLE;
      cycle_sample("fab_clk");
    end
  end

  task automatic cycle_sample(input string name);
    int domain_cycle;
    int domain_signals;

    if (name == "core_clk") begin
      core_cycle++;
      domain_cycle = core_cycle;
      domain_signals = core_signals;
    end else begin
      fab_cycle++;
      domain_cycle = fab_cycle;
      domain_signals = fab_signals;
    end
    if (domain_signals == 0) begin
      return;
    end

    clock_name = name;
    cycle = domain_cycle;
    if (name == "core_clk") begin
      signal_index = 0;
      check_core_domain();
    end else begin
      signal_index = core_signals;
      check_fab_domain();
    end

    if (domain_cycle == 1 || domain_cycle % PROGRESS_STEP == 0) begin
      $display("%s cycle %0d of %0d: %0d signals, %0d unknown so far", name, domain_cycle, check_cycles,
               domain_signals, unknown_signals);
    end
    if (domain_cycle == check_cycles) begin
      if (name == "core_clk") begin
        core_done = 1'b1;
      end else begin
        fab_done = 1'b1;
      end
    end
  endtask

  // Watch the ports open after the restart
`ifdef XCHECK_TOP
  bit ready_seen = 1'b0;

  always @(posedge fab_clk) begin
    if (fab_checking && !ready_seen && s_axis_tready === 1'b1) begin
      ready_seen = 1'b1;
      $display("s_axis_tready rises at fab_clk cycle %0d after release", fab_cycle + 1);
    end
  end
`endif

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("sink_ready=%d", sink_ready));
    void'($value$plusargs("scopes=%s", scope_file));
    no_gate_force = $test$plusargs("no_gate_force");
    listing = $test$plusargs("list");

    // List the checked signals and the design's scopes, then stop
    if (listing) begin
      count_signals();
      if (scope_file != "") begin
        $dumpfile(scope_file);
        $dumpvars(0, dut);
      end
      #0;
      $finish;
    end

    count_signals();
    $display("%s: %0d signals on core_clk, %0d on fab_clk, checked for %0d cycles of each clock after release",
             LEVEL, core_signals, fab_signals, check_cycles);
    if (skip_reset != "" && skip_reset != "core" && skip_reset != "fab") begin
      $fatal(1, "unknown domain in +skip_reset=%s", skip_reset);
    end

    // Break the design on request
    if (skip_reset == "core") begin
      core_rst_n = 1'b1;
      $display("bad input: core_rst_n is never asserted");
    end
    if (skip_reset == "fab") begin
      fab_rst_n = 1'b1;
      $display("bad input: fab_rst_n is never asserted");
    end
    if (no_gate_force) begin
      closing = 1'b1;
      check_core_domain();
      check_fab_domain();
      closing = 1'b0;
      $display("bad input: clock gates are not forced open in reset");
    end

    // Run the clocks with the resets unknown
    repeat (2) @(negedge core_clk);

    // Assert both resets
    // The slice's reset is held as long as the top's.
    if (skip_reset != "core") begin
      core_rst_n = 1'b0;
    end
    if (skip_reset != "fab") begin
      fab_rst_n = 1'b0;
    end
    $display("resets asserted at %.3f ns, held for %0d fab_clk cycles", $realtime, reset_cycles);

    // Release each on a falling edge of its own clock, at least the hold time later
    // Each domain is checked from its own release on.
    #(reset_cycles * 2 * FAB_HALF);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
        $display("core_rst_n released at %.3f ns", $realtime);
      end
      begin
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        fab_checking = 1'b1;
        $display("fab_rst_n released at %.3f ns", $realtime);
      end
    join

    wait (core_done && (fab_done || fab_signals == 0));
    $display("%0d samples, %0d unknown", samples, unknown_samples);
    for (int index = 0; index < signals; index++) begin
      if (unknown_count[index] != 0) begin
        $display("unknown  %s in %0d cycles", signal_name[index], unknown_count[index]);
      end
    end
    if (unknown_signals == 0) begin
      $display("PASS reset X-check %s: every checked signal is 0 or 1 for %0d cycles after release", LEVEL,
               check_cycles);
      $finish;
    end else begin
      $display("FAIL reset X-check %s: %0d signals unknown after reset", LEVEL, unknown_signals);
      $fatal(1, "unknown control state after reset");
    end
  end

endmodule
