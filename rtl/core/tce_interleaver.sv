// Output interleaver
module tce_interleaver #(
  parameter int CAPTURE_STAGE = 11
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  input  logic [7:0]        layer_phase_map,

  input  logic              tag_valid,
  input  logic              tag_buffer,
  input  logic [6:0]        tag_col,
  input  logic              tag_last,
  input  logic              tag_discard,
  input  logic [1:0]        tag_slot,

  input  logic              desc_write,
  input  logic              desc_buffer,
  input  logic [6:0]        desc_low,
  input  logic [6:0]        desc_high,
  input  logic              desc_second,
  input  logic              desc_drop,
  input  logic              desc_layer_end,

  input  logic [3:0]        result_valid,
  input  logic [3:0][31:0]  result_data,

  output logic              slot_free,
  output logic [1:0]        slot_free_id,
  output logic              buffer_sent,
  output logic              buffer_sent_id,
  output logic              busy,
  output logic              idle,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data,
  output logic              out_last,
  output logic              out_layer_end
);

  // Drain tag: {slot, discard, last, buffer, column}
  localparam int TAG_WIDTH = 12;

  logic                                   force_on;
  logic                                   tag_clk;
  logic                                   capture_clk;
  logic                                   low_word_clk;
  logic                                   entry0_clk;
  logic                                   entry1_clk;

  logic [CAPTURE_STAGE-1:0]               pipe_valid;
  logic [CAPTURE_STAGE-1:0][TAG_WIDTH-1:0] pipe_tag;
  logic [TAG_WIDTH-1:0]                   arrived;
  logic                                   arrived_valid;
  logic                                   arrived_keep;
  logic [3:0][31:0]                       captured;
  logic [3:0][31:0]                       phase_result;
  logic                                   write0_valid;
  logic                                   write1_valid;
  logic [10:0]                            write0_tag;
  logic [8:0]                             write1_tag;

  logic [1:0]                             buffer_full;
  logic [1:0][6:0]                        stored_low;
  logic [1:0][6:0]                        stored_high;
  logic [1:0]                             stored_second;
  logic [1:0]                             stored_drop;
  logic [1:0]                             stored_layer_end;

  logic                                   send_active;
  logic                                   send_buffer;
  logic                                   send_row;
  logic [6:0]                             send_col;
  logic                                   send_high;
  logic [1:0]                             credit;
  logic                                   word_last;
  logic                                   beat_start;
  logic                                   read_fire;
  logic                                   beat_end;
  logic                                   row_end;
  logic                                   buffer_end;

  logic                                   response_valid;
  logic                                   response_buffer;
  logic                                   response_low;
  logic                                   response_end;
  logic                                   response_drop;
  logic                                   response_last;
  logic                                   response_layer_end;
  logic [63:0]                            response_read;
  logic [63:0]                            response_word;
  logic [63:0]                            low_word;

  logic                                   push;
  logic [129:0]                           push_beat;
  logic                                   pop;
  logic                                   entry0_valid;
  logic                                   entry1_valid;
  logic [129:0]                           entry0;
  logic [129:0]                           entry1;
  logic                                   entry0_load;
  logic                                   entry1_load;

  logic [1:0]                             buffer_enable;
  logic [1:0]                             buffer_write;
  logic [1:0][7:0]                        buffer_addr;
  logic [7:0]                             write_addr;
  logic [63:0]                            buffer_write_data;
  logic [1:0][63:0]                       buffer_read_data;

  assign force_on = scan_mode || !rst_n;

  // Delay the drain tags to the slices' result cycle
  tce_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (tag_valid || pipe_valid != '0 || write0_valid),
    .force_on  (force_on),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid   <= '0;
      write0_valid <= 1'b0;
      write1_valid <= 1'b0;
      slot_free    <= 1'b0;
    end else begin
      pipe_valid   <= {pipe_valid[CAPTURE_STAGE-2:0], tag_valid};
      write0_valid <= arrived_keep;
      write1_valid <= write0_valid;
      slot_free    <= arrived_valid && arrived[8];
    end
  end

  always_ff @(posedge tag_clk) begin
    pipe_tag   <= {pipe_tag[CAPTURE_STAGE-2:0], {tag_slot, tag_discard, tag_last, tag_buffer, tag_col}};
    write0_tag <= {arrived[11:10], arrived[8:0]};
    write1_tag <= write0_tag[8:0];
  end

  assign arrived       = pipe_tag[CAPTURE_STAGE-1];
  assign arrived_valid = pipe_valid[CAPTURE_STAGE-1];
  assign arrived_keep  = arrived_valid && !arrived[9];
  assign slot_free_id  = write0_tag[10:9];
  assign busy          = pipe_valid != '0 || write0_valid || write1_valid;

  // Capture the slice results
  tce_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (arrived_keep),
    .force_on  (force_on),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= result_data;
  end

  // Arm the checks at the first reset
  // Simulation can start from random values, so the checks wait until a reset has been
  // seen. The register loads nothing but the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && arrived_valid) begin
      assert (result_valid == 4'b1111) else $error("slice result missing at the capture cycle");
    end
  end

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      phase_result[phase] = 32'd0;
      for (int slice = 0; slice < 4; slice++) begin
        phase_result[phase] = phase_result[phase]
                            | (captured[slice] & {32{layer_phase_map[2*slice +: 2] == 2'(phase)}});
      end
    end
  end

  // Write row 2a from phases (0, q) and row 2a + 1 from phases (1, q), a word each
  assign buffer_write_data = write0_valid ? {phase_result[1], phase_result[0]}
                                          : {phase_result[3], phase_result[2]};

  assign write_addr = write0_valid ? {1'b0, write0_tag[6:0]} : {1'b1, write1_tag[6:0]};

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_write[buffer]  = (write0_valid && write0_tag[7] == 1'(buffer))
                           || (write1_valid && write1_tag[7] == 1'(buffer));
      buffer_enable[buffer] = buffer_write[buffer] || (read_fire && send_buffer == 1'(buffer));
      buffer_addr[buffer]   = buffer_write[buffer] ? write_addr : {send_row, send_col};
    end
  end

  tce_sram_output u_buffer0 (
    .clk          (clk),
    .enable       (buffer_enable[0]),
    .write_enable (buffer_write[0]),
    .addr         (buffer_addr[0]),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data[0])
  );

  tce_sram_output u_buffer1 (
    .clk          (clk),
    .enable       (buffer_enable[1]),
    .write_enable (buffer_write[1]),
    .addr         (buffer_addr[1]),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data[1])
  );

  // Describe each buffer's rows
  always_ff @(posedge clk) begin
    if (desc_write) begin
      stored_low[desc_buffer]       <= desc_low;
      stored_high[desc_buffer]      <= desc_high;
      stored_second[desc_buffer]    <= desc_second;
      stored_drop[desc_buffer]      <= desc_drop;
      stored_layer_end[desc_buffer] <= desc_layer_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
    end else begin
      buffer_full <= (buffer_full | ({2{write1_valid && write1_tag[8]}} & (2'd1 << write1_tag[7])))
                   & ~({2{buffer_end}} & (2'd1 << send_buffer));
    end
  end

  // Send output rows 2a and 2a + 1, two words a beat
  assign word_last  = send_col == stored_high[send_buffer];
  assign beat_start = send_active && !send_high && credit != 2'd0;
  assign read_fire  = beat_start || (send_active && send_high);
  assign beat_end   = read_fire && (send_high || word_last);
  assign row_end    = read_fire && word_last;
  assign buffer_end = row_end && (send_row || !stored_second[send_buffer]);

  assign buffer_sent    = buffer_end;
  assign buffer_sent_id = send_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_buffer <= 1'b0;
      credit      <= 2'd2;
    end else begin
      credit <= credit - {1'b0, beat_start} + {1'b0, pop};
      if (!send_active && buffer_full[send_buffer]) begin
        send_active <= 1'b1;
      end else if (buffer_end) begin
        send_active <= 1'b0;
        send_buffer <= !send_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!send_active) begin
      send_row  <= 1'b0;
      send_col  <= stored_low[send_buffer];
      send_high <= 1'b0;
    end else if (row_end) begin
      send_row  <= 1'b1;
      send_col  <= stored_low[send_buffer];
      send_high <= 1'b0;
    end else if (read_fire) begin
      send_col  <= send_col + 7'd1;
      send_high <= !send_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    response_buffer    <= send_buffer;
    response_low       <= !send_high;
    response_end       <= beat_end;
    response_drop      <= stored_drop[send_buffer] && word_last;
    response_last      <= row_end;
    response_layer_end <= buffer_end && stored_layer_end[send_buffer];
  end

  // Send the pixel past the last output column as zero
  assign response_read = buffer_read_data[response_buffer];
  assign response_word = {response_read[63:32] & {32{!response_drop}},
                          response_read[31:0]};

  tce_clock_gate u_low_word_gate (
    .clk       (clk),
    .enable    (response_valid && response_low),
    .force_on  (force_on),
    .gated_clk (low_word_clk)
  );

  always_ff @(posedge low_word_clk) begin
    low_word <= response_word;
  end

  assign push      = response_valid && response_end;
  assign push_beat = {response_layer_end, response_last,
                      response_low ? {64'd0, response_word} : {response_word, low_word}};

  // Queue two beats for the output FIFO
  assign pop         = entry0_valid && out_ready;
  assign entry0_load = (pop && (entry1_valid || push)) || (push && !entry0_valid);
  assign entry1_load = push && (pop ? entry1_valid : entry0_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
    end else begin
      entry0_valid <= entry0_load || (entry0_valid && !pop);
      entry1_valid <= entry1_load || (entry1_valid && !pop);
    end
  end

  tce_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (entry0_load),
    .force_on  (force_on),
    .gated_clk (entry0_clk)
  );

  tce_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (entry1_load),
    .force_on  (force_on),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= (pop && entry1_valid) ? entry1 : push_beat;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= push_beat;
  end

  assign out_valid     = entry0_valid;
  assign out_data      = entry0[127:0];
  assign out_last      = entry0[128];
  assign out_layer_end = entry0[129];

  assign idle = buffer_full == 2'b00 && !send_active && !response_valid && !entry0_valid;

endmodule
