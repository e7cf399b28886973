// Phase scheduler
module tce_scheduler (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                layer_apply,
  input  logic [2:0]          layer_kernel,
  input  logic [1:0]          layer_taps,
  input  logic                layer_groups,
  input  logic                layer_odd,
  input  logic [7:0]          layer_phase_map,

  input  logic                item_valid,
  output logic                item_take,
  input  logic [15:0]         item_act,
  input  logic [4:0]          item_pair,
  input  logic [6:0]          item_col,
  input  logic                item_first,
  input  logic                item_end,
  input  logic                item_marker,
  input  logic [1:0]          item_row,
  input  logic                item_row_first,
  input  logic                item_stripe_last,
  input  logic                item_layer_last,
  input  logic                item_page,
  input  logic [6:0]          item_low,
  input  logic [6:0]          item_high,
  input  logic                item_drop,
  input  logic                item_empty,

  input  logic                weight_valid,
  input  logic [3:0]          weight_mask,
  input  logic [5:0]          weight_addr,
  input  logic                weight_high,
  input  logic [127:0]        weight_data,

  input  logic                reg_valid,
  input  logic [3:0]          reg_mask,
  input  logic [3:0]          reg_addr,
  input  logic [31:0]         reg_data,

  output logic                row_retire,
  output logic [1:0]          row_retire_pages,
  output logic                idle,

  output logic                cmd_pair_valid,
  output logic [15:0]         cmd_pair_act,
  output logic [1:0]          cmd_pair_row,
  output logic [6:0]          cmd_pair_col,
  output logic [1:0]          cmd_pair_group,
  output logic [3:0][3:0]     cmd_pair_tap_mask,
  output logic [5:0]          cmd_pair_weight_addr,
  output logic                cmd_pair_read,
  output logic [3:0]          cmd_weight_valid,
  output logic                cmd_weight_high,
  output logic [5:0]          cmd_weight_addr,
  output logic [127:0]        cmd_weight_data,
  output logic [3:0]          cmd_reg_valid,
  output logic [3:0]          cmd_reg_addr,
  output logic [31:0]         cmd_reg_data,
  output logic                cmd_drain_valid,
  output logic [1:0]          cmd_drain_row,
  output logic [6:0]          cmd_drain_col,
  output logic                cmd_drain_last,

  output logic                tag_buffer,
  output logic                tag_discard,
  output logic                desc_write,
  output logic                desc_buffer,
  output logic [6:0]          desc_low,
  output logic [6:0]          desc_high,
  output logic                desc_second,
  output logic                desc_drop,
  output logic                desc_layer_end,

  input  logic                slot_free,
  input  logic [1:0]          slot_free_id,
  input  logic                buffer_sent,
  input  logic                buffer_sent_id
);

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_WAIT,
    DRAIN_RUN
  } drain_state_t;

  // Completed phase row as {slot, low, high, second row, drop, layer end, empty}
  localparam int ENTRY_WIDTH = 2 + 7 + 7 + 4;

  logic [3:0][3:0][3:0] tap_table;
  logic [3:0]           span_first;
  logic [3:0]           span_next;
  logic [3:0]           span;
  logic [3:0]           open_mask;

  logic [1:0]           group;
  logic                 row_active;
  logic [3:0]           slot_busy;
  logic [1:0]           slot_base;
  logic [1:0]           row_slot;
  logic                 row_ok;
  logic                 write_cycle;
  logic                 item_go;
  logic                 issue;
  logic                 pair_read;
  logic                 row_done;
  logic                 row_final;

  logic [1:0]           tail_left;
  logic [1:0]           tail_slot;
  logic [6:0]           tail_low;
  logic [6:0]           tail_high;
  logic                 tail_drop;
  logic                 tail_empty;
  logic                 tail_layer_last;
  logic                 tail_final;

  logic [3:0][ENTRY_WIDTH-1:0] entry_queue;
  logic [1:0]           entry_head;
  logic [1:0]           entry_tail;
  logic [2:0]           entry_count;
  logic                 entry_push;
  logic [ENTRY_WIDTH-1:0] entry_new;
  logic                 entry_write;
  logic [ENTRY_WIDTH-1:0] entry_data;
  logic                 entry_pop;
  logic [1:0]           entry_slot;
  logic [6:0]           entry_low;
  logic [6:0]           entry_high;
  logic                 entry_second;
  logic                 entry_drop;
  logic                 entry_layer_end;
  logic                 entry_empty;

  // Keep the encoding of the RTL
  (* fsm_encoding = "none" *)
  drain_state_t         drain_state;
  logic [6:0]           drain_col;
  logic                 drain_gap;
  logic                 drain_slot_ok;
  logic                 drain_fire;
  logic                 drain_last;
  logic [3:0]           flush_pending;
  logic [1:0]           flush_slot;
  logic                 flush_fire;
  logic                 buffer_pointer;
  logic [1:0]           buffer_busy;

  // Find the tap classes of each slice's subkernel in each tap group
  for (genvar slice = 0; slice < 4; slice++) begin : g_tap_slice
    for (genvar tap_group = 0; tap_group < 4; tap_group++) begin : g_tap_group
      for (genvar tap_class = 0; tap_class < 4; tap_class++) begin : g_tap_class
        assign tap_table[slice][tap_group][tap_class] =
            ({1'b0, 3'(tap_class >> 1) + 3'(2 * (tap_group >> 1))} < ((4'(layer_kernel) - 4'(layer_phase_map[2*slice+1]) + 4'd1) >> 1))
         && ({1'b0, 3'(tap_class & 1) + 3'(2 * (tap_group & 1))} < ((4'(layer_kernel) - 4'(layer_phase_map[2*slice]) + 4'd1) >> 1));
      end
    end
  end

  // Find the row slots that a row opens, S at the top of a stripe and else its last one
  always_comb begin
    case (layer_taps)
      2'd1:    begin span_first = 4'b0001; span_next = 4'b0001; end
      2'd2:    begin span_first = 4'b0011; span_next = 4'b0010; end
      default: begin span_first = 4'b0111; span_next = 4'b0100; end
    endcase
  end

  // Number the row slots on from the last stripe, so that a new stripe need
  // not wait for the drain of the last one's final rows. The slices see only
  // the slot, in pair_row and drain_row, which they use modulo four.
  assign row_slot = item_row + slot_base;
  assign span     = item_row_first ? span_first : span_next;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      open_mask[slot] = span[2'(slot) - row_slot];
    end
  end

  // Decide the issue, giving weight and register writes the cycle
  assign write_cycle = weight_valid || reg_valid;
  assign row_ok      = row_active || ((slot_busy & open_mask) == 4'd0);
  assign item_go     = item_valid && !write_cycle && row_ok && (tail_left == 2'd0);
  assign issue       = item_go && !item_marker;
  assign item_take   = item_go && (item_marker || !layer_groups || group == 2'd3);
  assign pair_read   = layer_groups || item_first;
  assign row_done    = item_take && item_end;
  assign row_final   = item_stripe_last && layer_taps == 2'd1;

  assign row_retire       = row_done;
  assign row_retire_pages = layer_groups ? 2'b11 : {item_page, !item_page};

  assign cmd_pair_valid       = issue;
  assign cmd_pair_act         = item_act;
  assign cmd_pair_row         = row_slot;
  assign cmd_pair_col         = item_col;
  assign cmd_pair_group       = group;
  assign cmd_pair_weight_addr = layer_groups ? {item_pair[3:0], group} : {item_page, item_pair};
  assign cmd_pair_read        = pair_read;

  for (genvar slice = 0; slice < 4; slice++) begin : g_tap_mask
    assign cmd_pair_tap_mask[slice] = tap_table[slice][group];
  end

  assign cmd_weight_valid = {4{weight_valid}} & weight_mask;
  assign cmd_weight_high  = weight_high;
  assign cmd_weight_addr  = weight_addr;
  assign cmd_weight_data  = weight_data;
  assign cmd_reg_valid    = {4{reg_valid}} & reg_mask;
  assign cmd_reg_addr     = reg_addr;
  assign cmd_reg_data     = reg_data;

  // Track row progress and slot ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group      <= 2'd0;
      row_active <= 1'b0;
      slot_busy  <= 4'd0;
      slot_base  <= 2'd0;
    end else begin
      if (issue && layer_groups) begin
        group <= group + 2'd1;
      end
      if (item_go && !row_active) begin
        row_active <= !row_done;
      end else if (row_done) begin
        row_active <= 1'b0;
      end
      if (row_done && item_stripe_last) begin
        slot_base <= row_slot + layer_taps;
      end
      slot_busy <= (slot_busy | ({4{item_go && !row_active}} & open_mask))
                 & ~({4{slot_free}} & (4'd1 << slot_free_id));
    end
  end

  // Complete the S - 1 phase rows below the last row of a stripe
  assign tail_final = tail_left == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_left <= 2'd0;
    end else if (row_done && item_stripe_last) begin
      tail_left <= layer_taps - 2'd1;
    end else if (tail_left != 2'd0) begin
      tail_left <= tail_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      tail_slot       <= row_slot + 2'd1;
      tail_low        <= item_low;
      tail_high       <= item_high;
      tail_drop       <= item_drop;
      tail_empty      <= item_empty;
      tail_layer_last <= item_layer_last;
    end else if (tail_left != 2'd0) begin
      tail_slot <= tail_slot + 2'd1;
    end
  end

  // Queue completed phase rows in output order
  always_comb begin
    entry_push = row_done || (tail_left != 2'd0);
    if (row_done) begin
      entry_new = {row_slot, item_low, item_high, !(row_final && layer_odd), item_drop,
                   row_final && item_layer_last, item_empty};
    end else begin
      entry_new = {tail_slot, tail_low, tail_high, !(tail_final && layer_odd), tail_drop,
                   tail_final && tail_layer_last, tail_empty};
    end
  end

  // Write each entry a cycle after its marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      entry_head  <= 2'd0;
      entry_tail  <= 2'd0;
      entry_count <= 3'd0;
    end else begin
      entry_write <= entry_push;
      if (entry_write) begin
        entry_tail <= entry_tail + 2'd1;
      end
      if (entry_pop) begin
        entry_head <= entry_head + 2'd1;
      end
      entry_count <= entry_count + {2'd0, entry_write} - {2'd0, entry_pop};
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
    entry_data <= entry_new;
    if (entry_write) begin
      assert (!checks_armed || !rst_n || entry_count != 3'd4 || entry_pop) else $error("phase row queue overflow");
      entry_queue[entry_tail] <= entry_data;
    end
  end

  assign {entry_slot, entry_low, entry_high, entry_second, entry_drop, entry_layer_end, entry_empty} =
      entry_queue[entry_head];

  // Drain at most every other cycle, and never beside a bank read
  assign drain_slot_ok = !(issue && pair_read) && !drain_gap;
  assign drain_fire    = drain_state == DRAIN_RUN && drain_slot_ok;
  assign drain_last    = entry_empty || drain_col == entry_high;
  assign entry_pop     = drain_fire && drain_last;

  always_comb begin
    flush_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (flush_pending[slot]) begin
        flush_slot = 2'(slot);
      end
    end
  end

  assign flush_fire = drain_state == DRAIN_IDLE && entry_count == 3'd0 && flush_pending != 4'd0 && drain_slot_ok;

  assign cmd_drain_valid = drain_fire || flush_fire;
  assign cmd_drain_row   = flush_fire ? flush_slot : entry_slot;
  assign cmd_drain_col   = (flush_fire || entry_empty) ? 7'd0 : drain_col;
  assign cmd_drain_last  = flush_fire || drain_last;
  assign tag_buffer      = buffer_pointer;
  assign tag_discard     = flush_fire || entry_empty;

  assign desc_write     = drain_state == DRAIN_WAIT && !entry_empty && !buffer_busy[buffer_pointer];
  assign desc_buffer    = buffer_pointer;
  assign desc_low       = entry_low;
  assign desc_high      = entry_high;
  assign desc_second    = entry_second;
  assign desc_drop      = entry_drop;
  assign desc_layer_end = entry_layer_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state    <= DRAIN_IDLE;
      drain_gap      <= 1'b0;
      buffer_pointer <= 1'b0;
      buffer_busy    <= 2'b00;
      flush_pending  <= 4'd0;
    end else begin
      drain_gap <= cmd_drain_valid;
      case (drain_state)
        DRAIN_IDLE: begin
          if (entry_count != 3'd0) begin
            drain_state <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if (entry_empty || desc_write) begin
            drain_state <= DRAIN_RUN;
          end
        end
        default: begin
          if (entry_pop) begin
            drain_state <= DRAIN_IDLE;
            if (!entry_empty) begin
              buffer_pointer <= !buffer_pointer;
            end
          end
        end
      endcase
      buffer_busy <= (buffer_busy | ({2{desc_write}} & (2'd1 << buffer_pointer)))
                   & ~({2{buffer_sent}} & (2'd1 << buffer_sent_id));
      if (layer_apply) begin
        flush_pending <= slot_busy;
      end else if (flush_fire) begin
        flush_pending[flush_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_write) begin
      drain_col <= entry_low;
    end else if (drain_fire) begin
      drain_col <= drain_col + 7'd1;
    end
  end

  assign idle = !entry_write && entry_count == 3'd0 && tail_left == 2'd0 && drain_state == DRAIN_IDLE && flush_pending == 4'd0;

endmodule
