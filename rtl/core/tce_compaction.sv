// Pair compaction
module tce_compaction #(
  parameter int INFO_WIDTH = 22
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  input  logic                  row_ready,
  input  logic                  row_buffer,
  input  logic [127:0]          row_nonzero,
  input  logic [7:0]            row_pixels,
  input  logic [INFO_WIDTH-1:0] row_info,
  output logic                  row_start,
  output logic                  row_release,
  output logic                  release_buffer,

  output logic                  read_valid,
  output logic                  read_buffer,
  output logic [6:0]            read_col,
  input  logic [511:0]          read_data,

  output logic                  item_valid,
  input  logic                  item_take,
  output logic [15:0]           item_act,
  output logic [4:0]            item_pair,
  output logic [6:0]            item_col,
  output logic                  item_first,
  output logic                  item_end,
  output logic                  item_marker,
  output logic [INFO_WIDTH-1:0] item_info
);

  localparam int ITEM_WIDTH = 16 + 5 + 7 + 3 + INFO_WIDTH;

  // Bit i is set when a bit below i is set
  function automatic logic [31:0] below(input logic [31:0] x);
    logic [31:0] prefix;
    prefix = x;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        prefix[i] = prefix[i] | (prefix[((i >> (level + 1)) << (level + 1)) + (1 << level) - 1] & 1'(i >> level));
      end
    end
    return {prefix[30:0], 1'b0};
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < 32; i++) begin
      index = index | (5'(i) & {5{onehot[i]}});
    end
    return index;
  endfunction

  // Flags for at least one, two, three and four set bits
  function automatic logic [3:0] count_flags(input logic [31:0] x);
    logic [3:0] node [63];
    for (int i = 0; i < 32; i++) begin
      node[31 + i] = {3'b000, x[i]};
    end
    for (int i = 30; i >= 0; i--) begin
      node[i][0] = node[2*i+1][0] | node[2*i+2][0];
      node[i][1] = node[2*i+1][1] | node[2*i+2][1] | (node[2*i+1][0] & node[2*i+2][0]);
      node[i][2] = node[2*i+1][2] | node[2*i+2][2] | (node[2*i+1][1] & node[2*i+2][0])
                 | (node[2*i+1][0] & node[2*i+2][1]);
      node[i][3] = node[2*i+1][3] | node[2*i+2][3] | (node[2*i+1][2] & node[2*i+2][0])
                 | (node[2*i+1][1] & node[2*i+2][1]) | (node[2*i+1][0] & node[2*i+2][2]);
    end
    return node[0];
  endfunction

  logic                  search_active;
  logic                  search_step;
  logic                  search_buffer;
  logic [7:0][15:0]      remaining;
  logic [7:0]            group_any;
  logic [7:0]            group_select;
  logic [15:0]           group_bits;
  logic [7:0]            chosen_group;
  logic [15:0]           chosen_bits;
  logic [15:0]           chosen_pixel;
  logic [7:0]            pixels_left;
  logic                  row_blank;
  logic                  found;
  logic [9:0]            found_entry;
  logic [1:0][INFO_WIDTH-1:0] buffer_info;

  logic [1:0][9:0]       column_queue;
  logic [1:0]            column_valid;
  logic                  column_push;
  logic [9:0]            column_new;
  logic                  column_pop;
  logic                  head_marker;
  logic                  head_last;
  logic                  head_buffer;
  logic [6:0]            head_col;
  logic                  issue_pixel;
  logic                  issue_marker;
  logic                  can_issue;

  logic                  load_pending;
  logic                  load_marker;
  logic                  load_last;
  logic [6:0]            load_col;
  logic [INFO_WIDTH-1:0] load_info;

  logic                  pixel_valid;
  logic                  pixel_marker;
  logic [31:0]           pixel_mask;
  logic                  pixel_one;
  logic                  pixel_two;
  logic                  pixel_first;
  logic                  pixel_last;
  logic [6:0]            pixel_col;
  logic [INFO_WIDTH-1:0] pixel_info;
  logic [511:0]          pixel_data;
  logic                  pixel_clk;
  logic [31:0]           fetched_nonzero;
  logic [3:0]            fetched_count;
  logic [3:0]            mask_count;
  logic [31:0]           mask_below;
  logic [31:0]           pair_onehot;
  logic [4:0]            pair_index;
  logic [15:0]           pair_act;
  logic                  emit;
  logic                  pixel_done;

  logic [3:0][ITEM_WIDTH-1:0] queue;
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [2:0]            queue_count;
  logic                  queue_space;

  // Start a row, or queue a marker for an empty one
  assign row_blank = row_pixels == 8'd0;
  assign row_start = !search_active && row_ready && (!row_blank || !column_valid[1] || column_pop);

  always_ff @(posedge clk) begin
    if (row_start) begin
      buffer_info[row_buffer] <= row_info;
    end
  end

  // Search the next nonzero pixel in two steps: the lowest group with one,
  // then the lowest pixel in it. Reads are at least two cycles apart, so a
  // column every other cycle keeps up.
  always_comb begin
    group_select = group_any & ~8'(below({24'd0, group_any}));
    group_bits   = 16'd0;
    for (int group = 0; group < 8; group++) begin
      group_bits = group_bits | (remaining[group] & {16{group_select[group]}});
    end
    chosen_pixel = chosen_bits & ~16'(below({16'd0, chosen_bits}));
  end

  assign found       = search_active && search_step && (!column_valid[1] || column_pop);
  assign found_entry = {1'b0, pixels_left == 8'd1, search_buffer,
                        3'(encode({24'd0, chosen_group})), 4'(encode({16'd0, chosen_pixel}))};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      search_step   <= 1'b0;
    end else if (row_start) begin
      search_active <= !row_blank;
      search_step   <= 1'b0;
    end else if (search_active && !search_step) begin
      search_step <= 1'b1;
    end else if (found) begin
      search_step <= 1'b0;
      if (pixels_left == 8'd1) begin
        search_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      search_buffer <= row_buffer;
      pixels_left   <= row_pixels;
      for (int group = 0; group < 8; group++) begin
        remaining[group] <= row_nonzero[16*group +: 16];
        group_any[group] <= |row_nonzero[16*group +: 16];
      end
    end else if (found) begin
      pixels_left <= pixels_left - 8'd1;
      for (int group = 0; group < 8; group++) begin
        if (chosen_group[group]) begin
          remaining[group] <= chosen_bits & ~chosen_pixel;
          group_any[group] <= (chosen_bits & ~chosen_pixel) != 16'd0;
        end
      end
    end
    if (search_active && !search_step) begin
      chosen_group <= group_select;
      chosen_bits  <= group_bits;
    end
  end

  // Queue the columns to read as {marker, last of row, buffer, column}
  assign column_push = found || (row_start && row_blank);
  assign column_new  = found ? found_entry : {1'b1, 1'b1, row_buffer, 7'd0};
  assign {head_marker, head_last, head_buffer, head_col} = column_queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 2'b00;
    end else if (column_pop) begin
      column_valid <= {column_push && column_valid[1], column_valid[1] || column_push};
    end else if (column_push) begin
      column_valid <= {column_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (column_pop) begin
      column_queue[0] <= column_valid[1] ? column_queue[1] : column_new;
      column_queue[1] <= column_new;
    end else if (column_push) begin
      if (column_valid[0]) begin
        column_queue[1] <= column_new;
      end else begin
        column_queue[0] <= column_new;
      end
    end
  end

  assign issue_pixel    = column_valid[0] && !head_marker && can_issue;
  assign issue_marker   = column_valid[0] && head_marker && can_issue;
  assign column_pop     = issue_pixel || issue_marker;
  assign read_valid     = issue_pixel;
  assign read_buffer    = head_buffer;
  assign read_col       = head_col;
  assign row_release    = column_pop && head_last;
  assign release_buffer = head_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= column_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (column_pop) begin
      load_marker <= head_marker;
      load_last   <= head_last;
      load_col    <= head_col;
      load_info   <= buffer_info[head_buffer];
    end
  end

  // Issue a read only when its pixel can be taken in the next cycle, so that
  // the macro output is never needed after the cycle it appears in. The pair
  // count of a new pixel is known a cycle after its load, so a pixel of one or
  // two pairs costs one cycle more.
  assign queue_space = queue_count != 3'd4;
  assign emit        = pixel_valid && queue_space;
  assign pixel_done  = emit && (pixel_marker || pixel_one);
  assign can_issue   = (!load_pending && (!pixel_valid || pixel_done))
                    || ((queue_count <= 3'd2) && ((!load_pending && emit && !pixel_done && pixel_two)
                                               || (load_pending && load_marker)));

  // Hold the pixel being emitted
  always_comb begin
    for (int pair = 0; pair < 32; pair++) begin
      fetched_nonzero[pair] = |read_data[16*pair +: 16];
    end
  end

  assign fetched_count = count_flags(fetched_nonzero);
  assign mask_count    = count_flags(pixel_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else if (load_pending) begin
      pixel_valid <= 1'b1;
    end else if (pixel_done) begin
      pixel_valid <= 1'b0;
    end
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
    if (load_pending) begin
      assert (!checks_armed || !rst_n || !pixel_valid || pixel_done) else $error("compaction loaded a pixel over a busy one");
      pixel_marker <= load_marker;
      pixel_mask   <= fetched_nonzero;
      pixel_one    <= fetched_count == 4'b0001;
      pixel_two    <= 1'b0;
      pixel_first  <= 1'b1;
      pixel_last   <= load_last;
      pixel_col    <= load_col;
      pixel_info   <= load_info;
    end else if (emit) begin
      pixel_mask  <= pixel_mask & mask_below;
      pixel_one   <= mask_count == 4'b0011;
      pixel_two   <= mask_count == 4'b0111;
      pixel_first <= 1'b0;
    end
  end

  tce_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (load_pending),
    .force_on  (scan_mode || !rst_n),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_data <= read_data;
  end

  // Pick the lowest pair still to send
  assign mask_below  = below(pixel_mask);
  assign pair_onehot = pixel_mask & ~mask_below;
  assign pair_index  = encode(pair_onehot);

  always_comb begin
    pair_act = 16'd0;
    for (int pair = 0; pair < 32; pair++) begin
      pair_act = pair_act | (pixel_data[16*pair +: 16] & {16{pair_onehot[pair]}});
    end
  end

  // Queue items for the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (emit) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (item_take) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, emit} - {2'd0, item_take};
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      queue[queue_tail] <= {pair_act, pair_index, pixel_col, pixel_first,
                            pixel_last && (pixel_marker || pixel_one), pixel_marker, pixel_info};
    end
  end

  assign item_valid = queue_count != 3'd0;
  assign {item_act, item_pair, item_col, item_first, item_end, item_marker, item_info} = queue[queue_head];

endmodule
