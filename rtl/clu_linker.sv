module clu_linker (
  input  logic              clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              scan_en,
  input  logic              port_hold,
  input  logic              count_valid,
  output logic              count_ready,
  input  logic [11:0]       count_column,
  input  logic [5:0]        count_ring,
  input  logic              count_frame_end,
  input  logic [2:0]        count_frame_flags,
  input  logic              count_returned,
  input  logic              count_filler,
  input  logic              count_core,
  input  logic              count_noise,
  input  logic [25:0]       count_link,
  output logic [2:0]        flag_a_men,
  output logic [2:0]        flag_a_wen,
  output logic [2:0]        flag_a_ren,
  output logic [2:0][7:0]   flag_a_addr,
  output logic [2:0][15:0]  flag_a_din,
  output logic [2:0][15:0]  flag_a_bm,
  input  logic [2:0][15:0]  flag_a_dout,
  output logic [2:0]        flag_b_men,
  output logic [2:0]        flag_b_wen,
  output logic [2:0]        flag_b_ren,
  output logic [2:0][7:0]   flag_b_addr,
  output logic [2:0][15:0]  flag_b_din,
  output logic [2:0][15:0]  flag_b_bm,
  input  logic [2:0][15:0]  flag_b_dout,
  output logic              mask_a_men,
  output logic              mask_a_wen,
  output logic              mask_a_ren,
  output logic [8:0]        mask_a_addr,
  output logic [31:0]       mask_a_din,
  output logic [31:0]       mask_a_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       mask_a_dout,
  output logic              mask_b_men,
  output logic              mask_b_wen,
  output logic              mask_b_ren,
  output logic [8:0]        mask_b_addr,
  output logic [31:0]       mask_b_din,
  output logic [31:0]       mask_b_bm,
  input  logic [31:0]       mask_b_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              parent_a_men,
  output logic              parent_a_wen,
  output logic              parent_a_ren,
  output logic [8:0]        parent_a_addr,
  output logic [31:0]       parent_a_din,
  output logic [31:0]       parent_a_bm,
  input  logic [31:0]       parent_a_dout,
  output logic              parent_b_men,
  output logic              parent_b_wen,
  output logic              parent_b_ren,
  output logic [8:0]        parent_b_addr,
  output logic [31:0]       parent_b_din,
  output logic [31:0]       parent_b_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       parent_b_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              labeled_valid,
  input  logic              labeled_ready,
  output logic [2:0]        labeled_class,
  output logic [8:0]        labeled_label,
  output logic              labeled_filler,
  output logic [5:0]        labeled_ring,
  output logic              labeled_frame_end,
  output logic              record_valid,
  input  logic              record_ready,
  output logic [31:0]       record_word,
  output logic              record_last,
  output logic              record_retire,
  input  logic              retire_accepted,
  output logic              overflow_event
);

  localparam logic [2:0] TAG_SWEEP = 3'd0;
  localparam logic [2:0] TAG_FIND0 = 3'd1;
  localparam logic [2:0] TAG_FIND1 = 3'd2;
  localparam logic [2:0] TAG_MERGE = 3'd3;
  localparam logic [2:0] TAG_CLOSE = 3'd4;
  localparam logic [2:0] TAG_PREFETCH = 3'd5;

  localparam logic [8:0] LAST_LABEL = 9'd510;
  localparam logic [8:0] OVERFLOW_LABEL = 9'd511;
  localparam logic [17:0] COUNT_MAX = 18'h3FFFF;

  localparam logic [2:0] CLASS_NO_RETURN = 3'd0;
  localparam logic [2:0] CLASS_NOISE = 3'd1;
  localparam logic [2:0] CLASS_ISOLATED = 3'd2;
  localparam logic [2:0] CLASS_BORDER = 3'd3;
  localparam logic [2:0] CLASS_CORE = 3'd4;

  localparam logic [2:0] KIND_MERGE = 3'd1;
  localparam logic [2:0] KIND_RELEASE = 3'd2;
  localparam logic [2:0] KIND_CLOSE = 3'd3;
  localparam logic [2:0] KIND_END = 3'd4;

  typedef enum logic [3:0] {
    STATE_INIT,
    STATE_SLOT,
    STATE_FIND,
    STATE_DECIDE,
    STATE_MERGE_SCAN,
    STATE_MERGE_ISSUE,
    STATE_MERGE_WAIT,
    STATE_MERGE_WRITE,
    STATE_FINAL,
    STATE_CLOSE_WAIT,
    STATE_CLOSE,
    STATE_END
  } state_t;

  function automatic logic present(input logic [8:0] label);
    return (label != 9'd0) && (label != OVERFLOW_LABEL);
  endfunction

  // (column / 4) mod 3 picks the flag memory of a column
  function automatic logic [1:0] column_bank(input logic [11:0] column);
    logic [1:0] remainder;
    remainder = 2'd0;
    for (int bit_index = 11; bit_index >= 2; bit_index--) begin
      case ({remainder, column[bit_index]})
        3'b000: remainder = 2'd0;
        3'b001: remainder = 2'd1;
        3'b010: remainder = 2'd2;
        3'b011: remainder = 2'd0;
        3'b100: remainder = 2'd1;
        3'b101: remainder = 2'd2;
        default: remainder = 2'd0;
      endcase
    end
    return remainder;
  endfunction

  // counts are added with a parallel-prefix carry, because synthesis maps a plain sum as a ripple chain
  function automatic logic [17:0] saturating_sum(input logic [17:0] first, input logic [17:0] second);
    logic [17:0] carry_generate;
    logic [17:0] carry_propagate;
    logic [17:0] level_generate;
    logic [17:0] level_propagate;
    logic [17:0] sum;
    carry_generate = first & second;
    carry_propagate = first | second;
    for (int distance = 1; distance < 18; distance = 2 * distance) begin
      level_generate = carry_generate;
      level_propagate = carry_propagate;
      for (int index = distance; index < 18; index++) begin
        level_generate[index] = carry_generate[index] | (carry_propagate[index] & carry_generate[index - distance]);
        level_propagate[index] = carry_propagate[index] & carry_propagate[index - distance];
      end
      carry_generate = level_generate;
      carry_propagate = level_propagate;
    end
    sum = first ^ second ^ {carry_generate[16:0], 1'b0};
    return carry_generate[17] ? COUNT_MAX : sum;
  endfunction

  state_t state;

  // counted slots
  logic        held_valid;
  logic [11:0] held_column;
  logic [5:0]  held_ring;
  logic        held_core;
  logic        held_frame_end;
  logic [2:0]  held_flags;
  logic [1:0]  held_bank;
  logic [29:0] held_mask;
  logic        mask_write;
  logic        end_accepted;
  logic        end_written;
  logic [11:0] end_column;
  logic [2:0]  end_flags;
  logic [18:0] written_count;
  logic        count_write_done;
  logic        held_clock;
  logic        end_write;
  logic        end_clock;
  logic        accept;
  logic [18:0] position_limit;
  logic        count_room;
  logic        count_ready_next;

  // slot being linked
  logic [11:0] position_column;
  logic [5:0]  position_ring;
  logic        frame_last_slot;
  logic        slot_done;
  logic        frame_restart;
  logic [11:0] frame_number;
  logic        frame_overflow;

  // mask words of the slot being linked and the next one
  logic [11:0] mask_read_column;
  logic [5:0]  mask_read_ring;
  logic        mask_inflight;
  logic        mask_read;
  logic        mask_issue;
  logic [8:0]  mask_issue_address;
  logic [9:0]  mask_pending;
  logic        mask_pending_any;
  logic [1:0]  mask_valid;
  logic [1:0][29:0] mask_word;
  logic        mask_head;
  logic        mask_fill;
  logic        mask_current_valid;
  logic [29:0] mask_current;

  // window copy
  logic              window_arrive;
  logic [242:0]      window_label;
  logic [26:0]       arriving_core;
  logic [242:0]      arriving_label;
  logic              label_write;
  logic [3:0]        label_column_offset;
  logic [1:0]        label_row;
  logic [8:0]        label_value;
  logic              label_write_ready;

  // slot decode, from the window as it arrives, held for the slot
  logic [25:0] link;
  logic        slot_filler;
  logic [25:0] core_view;
  logic [25:0][8:0] label_view;
  logic [25:0] linked_core;
  logic [2:0]  decode_class;
  logic [25:0] first_linked;
  logic [8:0]  decode_border_label;
  logic        decode_border_present;
  logic [3:0]  decode_border_offset;
  logic [1:0]  decode_border_row;
  logic [14:0] decode_candidates;
  logic [13:0] labeled_present;
  logic        decode_clock;
  logic        decode_valid;
  logic [2:0]  slot_class;
  logic        slot_sparse;
  logic        border_later;
  logic [8:0]  border_label;
  logic        border_present;
  logic [3:0]  border_column_offset;
  logic [1:0]  border_row;

  // finds
  logic [14:0]      candidates;
  logic [14:0][8:0] candidate_label;
  logic [14:0]      candidate_first;
  logic [14:0]      candidate_same;
  logic [8:0]       extract_label;
  logic [1:0]       context_busy;
  logic [14:0]      remaining;
  logic [1:0]       busy;
  logic             extract_request;
  logic             extract_grant;
  logic             extract_context;
  logic             context_free;
  logic             find_compare;
  logic             find_root;
  logic             find_context;
  logic [125:0]     roots;
  logic [13:0]      roots_valid;
  logic [3:0]       roots_count;
  logic [13:0]      root_insert;
  logic [13:0]      root_clock;
  logic             root_found;
  logic             min_update;
  logic             min_clock;
  logic             min_valid;
  logic [8:0]       min_root;
  logic [17:0]      min_count;
  logic [13:0]      roots_same;
  logic [8:0]       roots_key;
  logic [3:0]       merge_scan;
  logic             merge_found;
  logic [8:0]       scan_label;
  logic             scan_better;
  logic             roots_distinct;
  logic [8:0]       merge_label;
  logic [17:0]      merge_count;
  logic [17:0]      accumulated;

  // parent table access
  logic        read;
  logic [8:0]  read_address;
  logic [8:0]  other_address;
  logic        read_meets_write;
  logic [3:0]  write_source;
  logic [3:0]  sweep_meets;
  logic [3:0]  prefetch_meets;
  logic [3:0]  close_meets;
  logic [2:0]  read_tag;
  logic        read_follow;
  logic        read_blocked;
  logic        write;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        compare_valid;
  logic [2:0]  compare_tag;
  logic [8:0]  compare_address;
  logic [31:0] compare_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] find_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sweep_grant;
  logic        merge_grant;
  logic        close_grant;
  logic        prefetch_grant;

  // sweep: the read for the next slot of a column goes out while the current slot is linked
  logic        job_valid;
  logic        job_next;
  logic        job_issued;
  logic        job_ready;
  logic        job_live;
  logic [3:0]  job_last;
  logic        job_root;
  logic [17:0] job_count;
  logic [8:0]  job_label;
  logic        job_clock;
  logic        sweep_applied;
  logic        sweep_waits;
  logic [9:0]  retire_outstanding;
  logic        sweep_apply;
  logic        create_current;
  logic        create_next;
  logic        advance;
  logic [8:0]  sweep_label;
  logic [8:0]  next_sweep_label;
  logic        sweep_compare;
  logic [8:0]  job_label_now;
  logic        compare_live;
  logic        compare_root;
  logic        sweep_retire;

  // closing sweep
  logic [9:0]  close_issue;
  logic [9:0]  close_expect;
  logic        close_compare;
  logic        close_retire;
  logic        close_replay;

  // free list through the parent table
  logic [8:0]  init_label;
  logic [8:0]  list_head;
  logic [8:0]  list_tail;
  logic [9:0]  list_count;
  logic [9:0]  free_count;
  logic        list_empty;
  logic        list_single;
  logic        free_any;
  logic [8:0]  head_next;
  logic        head_next_valid;
  logic        tail_deferred;
  logic        prefetch_inflight;
  logic        append;
  logic [8:0]  append_label;
  logic        pop;

  // decision of a core or border slot
  logic        needs_alloc;
  logic        direct_overflow;
  logic        alloc_pop;
  logic        alloc_overflow;
  logic        alloc_wait;
  logic [8:0]  label_out;
  logic        decide_merges;
  logic        decide_label_write;
  logic        decide_go;
  logic        start;
  logic        start_find;

  // records and labeled slots
  logic        record_free;
  logic        records_clear;
  logic        labeled_free;
  logic        labeled_load;
  logic [2:0]  labeled_class_next;
  logic        output_done;
  logic        sweep_record_pending;
  logic        sweep_record_close;
  logic [8:0]  sweep_record_label;
  logic [17:0] sweep_record_count;
  logic [11:0] sweep_record_column;
  logic        sweep_record_clock;
  logic        labeled_clock;
  logic        record_clock;
  logic        second_pending;
  logic [11:0] second_column;
  logic        record_load;
  logic [31:0] record_load_word;
  logic        record_load_last;
  logic        record_load_retire;
  logic        sweep_record_emit;
  logic        merge_emit;
  logic        close_emit;
  logic        end_emit;
  logic        overflow_now;

  // counted slot intake: the mask word is written from the held slot a cycle after acceptance and the flag word
  // when a flag port is free. A slot is taken only once the previous one's flag word is written. The ready is a
  // register, and so is its room check against the position, taken two slots short, so both can only hold a slot
  // back.
  assign accept = count_valid && count_ready;

  always_comb begin
    position_limit = {1'b0, position_column, position_ring} + 19'd448;
    count_ready_next = (state != STATE_INIT) && !accept && (!held_valid || count_write_done)
                       && (frame_restart || (!end_accepted && count_room));
  end

  assign mask_a_men = mask_write;
  assign mask_a_wen = mask_write;
  assign mask_a_ren = 1'b0;
  assign mask_a_addr = {held_column[2:0], held_ring};
  assign mask_a_din = {2'b00, held_mask};
  assign mask_a_bm = 32'hFFFF_FFFF;

  clu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_column <= 12'd0;
      held_ring <= 6'd0;
      held_core <= 1'b0;
      held_frame_end <= 1'b0;
      held_flags <= 3'd0;
      held_bank <= 2'd0;
      held_mask <= 30'd0;
    end else begin
      held_column <= count_column;
      held_ring <= count_ring;
      held_core <= count_core;
      held_frame_end <= count_frame_end;
      held_flags <= count_frame_flags;
      held_bank <= column_bank(count_column);
      held_mask <= {count_filler, count_returned, count_noise, count_core, count_link};
    end
  end

  assign end_write = count_write_done && held_frame_end;

  clu_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_write),
    .test_enable (scan_en),
    .gated_clk   (end_clock)
  );

  always_ff @(posedge end_clock or negedge rst_n) begin
    if (!rst_n) begin
      end_column <= 12'd0;
      end_flags <= 3'd0;
    end else begin
      end_column <= held_column;
      end_flags <= held_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      end_accepted <= 1'b0;
      end_written <= 1'b0;
      written_count <= 19'd0;
      count_ready <= 1'b0;
      count_room <= 1'b0;
      mask_write <= 1'b0;
    end else begin
      count_ready <= count_ready_next;
      count_room <= (written_count + 19'd2 < position_limit);
      mask_write <= accept;
      if (accept) begin
        held_valid <= 1'b1;
      end else if (count_write_done) begin
        held_valid <= 1'b0;
      end
      if (accept && count_frame_end) begin
        end_accepted <= 1'b1;
      end
      if (count_write_done) begin
        written_count <= written_count + 19'd1;
      end
      if (end_write) begin
        end_written <= 1'b1;
      end
      if (frame_restart) begin
        end_accepted <= 1'b0;
        end_written <= 1'b0;
        written_count <= 19'd0;
      end
    end
  end

  // mask words, read one slot ahead of the slot being linked, from a port register. Two words take the reads in
  // turn, so the read data goes straight into a register. The slots written and not yet read are counted, with a
  // flag for any, so that the read does not wait on a compare of the written count.
  assign mask_read = mask_pending_any
                     && ({2'b00, mask_valid[0]} + {2'b00, mask_valid[1]} + {2'b00, mask_issue}
                         + {2'b00, mask_inflight} < 3'd2)
                     && (state != STATE_INIT);
  assign mask_b_men = mask_issue;
  assign mask_b_ren = mask_issue;
  assign mask_b_wen = 1'b0;
  assign mask_b_addr = mask_issue_address;
  assign mask_b_din = 32'd0;
  assign mask_b_bm = 32'd0;

  assign mask_current = mask_word[mask_head];
  assign mask_current_valid = mask_valid[mask_head];

  for (genvar index = 0; index < 2; index++) begin : g_mask
    logic       load_clock;
    logic [29:0] word;

    clu_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_inflight && (mask_fill == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= 30'd0;
      end else begin
        word <= mask_b_dout[29:0];
      end
    end

    assign mask_word[index] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_read_column <= 12'd0;
      mask_read_ring <= 6'd0;
      mask_pending <= 10'd0;
      mask_pending_any <= 1'b0;
      mask_issue <= 1'b0;
      mask_issue_address <= 9'd0;
      mask_inflight <= 1'b0;
      mask_valid <= 2'b00;
      mask_head <= 1'b0;
      mask_fill <= 1'b0;
    end else if (frame_restart) begin
      mask_read_column <= 12'd0;
      mask_read_ring <= 6'd0;
      mask_pending <= 10'd0;
      mask_pending_any <= 1'b0;
      mask_issue <= 1'b0;
      mask_inflight <= 1'b0;
      mask_valid <= 2'b00;
      mask_head <= 1'b0;
      mask_fill <= 1'b0;
    end else begin
      if (slot_done) begin
        mask_valid[mask_head] <= 1'b0;
        mask_head <= !mask_head;
      end
      if (mask_inflight) begin
        mask_valid[mask_fill] <= 1'b1;
        mask_fill <= !mask_fill;
      end
      if (count_write_done && !mask_read) begin
        mask_pending <= mask_pending + 10'd1;
        mask_pending_any <= 1'b1;
      end else if (mask_read && !count_write_done) begin
        mask_pending <= mask_pending - 10'd1;
        mask_pending_any <= (mask_pending != 10'd1);
      end
      mask_issue <= mask_read;
      mask_issue_address <= {mask_read_column[2:0], mask_read_ring};
      mask_inflight <= mask_issue;
      if (mask_read) begin
        {mask_read_column, mask_read_ring} <= {mask_read_column, mask_read_ring} + 18'd1;
      end
    end
  end

  clu_linker_window u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .port_hold           (port_hold),
    .frame_restart       (frame_restart),
    .position_column     (position_column),
    .position_ring       (position_ring),
    .written_count       (written_count),
    .end_written         (end_written),
    .end_column          (end_column),
    .arrive_allowed      (mask_current_valid),
    .window_arrive       (window_arrive),
    .window_label        (window_label),
    .arriving_core       (arriving_core),
    .arriving_label      (arriving_label),
    .label_write         (label_write),
    .label_column_offset (label_column_offset),
    .label_row           (label_row),
    .label_value         (label_value),
    .label_write_ready   (label_write_ready),
    .count_write         (held_valid),
    .count_bank          (held_bank),
    .count_column        (held_column[1:0]),
    .count_ring          (held_ring),
    .count_core          (held_core),
    .count_write_done    (count_write_done),
    .flag_a_men          (flag_a_men),
    .flag_a_wen          (flag_a_wen),
    .flag_a_ren          (flag_a_ren),
    .flag_a_addr         (flag_a_addr),
    .flag_a_din          (flag_a_din),
    .flag_a_bm           (flag_a_bm),
    .flag_a_dout         (flag_a_dout),
    .flag_b_men          (flag_b_men),
    .flag_b_wen          (flag_b_wen),
    .flag_b_ren          (flag_b_ren),
    .flag_b_addr         (flag_b_addr),
    .flag_b_din          (flag_b_din),
    .flag_b_bm           (flag_b_bm),
    .flag_b_dout         (flag_b_dout)
  );

  // slot decode from the mask word and the window as it arrives. The slot's own labels land only after its start,
  // so the decode holds for the whole slot, and taking it in the arriving shift keeps it off the start cycle. The
  // first linked core neighbor is taken as a one-hot vector, so its label and place are and-or selections.
  always_comb begin
    link = mask_current[25:0];
    slot_filler = mask_current[29];
    for (int slot = 0; slot < 26; slot++) begin
      core_view[slot] = arriving_core[slot < 13 ? slot : slot + 1];
      label_view[slot] = arriving_label[9 * (slot < 13 ? slot : slot + 1) +: 9];
    end
    linked_core = link & core_view;

    if (!mask_current[28]) begin
      decode_class = CLASS_NO_RETURN;
    end else if (mask_current[26]) begin
      decode_class = CLASS_CORE;
    end else if (mask_current[27]) begin
      decode_class = CLASS_NOISE;
    end else if (|linked_core) begin
      decode_class = CLASS_BORDER;
    end else begin
      decode_class = CLASS_ISOLATED;
    end

    for (int slot = 0; slot < 26; slot++) begin
      first_linked[slot] = linked_core[slot];
      for (int earlier = 0; earlier < slot; earlier++) begin
        first_linked[slot] = first_linked[slot] && !linked_core[earlier];
      end
    end
    decode_border_label = 9'd0;
    decode_border_present = 1'b0;
    decode_border_offset = 4'd0;
    decode_border_row = 2'd0;
    for (int slot = 0; slot < 26; slot++) begin
      decode_border_label = decode_border_label | (label_view[slot] & {9{first_linked[slot]}});
      decode_border_present = decode_border_present | (first_linked[slot] && present(label_view[slot]));
      decode_border_offset = decode_border_offset | (4'((slot < 13 ? slot : slot + 1) / 3) & {4{first_linked[slot]}});
      decode_border_row = decode_border_row | (2'((slot < 13 ? slot : slot + 1) % 3) & {2{first_linked[slot]}});
    end

    for (int slot = 0; slot < 14; slot++) begin
      labeled_present[slot] = present(arriving_label[9 * slot +: 9]);
    end
    if (decode_class == CLASS_CORE) begin
      decode_candidates = {1'b0, labeled_present[13], linked_core[12:0] & labeled_present[12:0]};
    end else if (decode_class == CLASS_BORDER) begin
      decode_candidates = {decode_border_present, 14'd0};
    end else begin
      decode_candidates = 15'd0;
    end
  end

  clu_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (window_arrive),
    .test_enable (scan_en),
    .gated_clk   (decode_clock)
  );

  always_ff @(posedge decode_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_class <= CLASS_NO_RETURN;
      slot_sparse <= 1'b1;
      border_later <= 1'b0;
      border_label <= 9'd0;
      border_present <= 1'b0;
      border_column_offset <= 4'd4;
      border_row <= 2'd1;
    end else begin
      slot_class <= decode_class;
      slot_sparse <= (decode_class != CLASS_CORE) && (decode_class != CLASS_BORDER);
      border_later <= |first_linked[25:13];
      border_label <= decode_border_label;
      border_present <= decode_border_present;
      border_column_offset <= decode_border_offset;
      border_row <= decode_border_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (slot_done || frame_restart) begin
      decode_valid <= 1'b0;
    end else if (window_arrive) begin
      decode_valid <= 1'b1;
    end
  end

  assign frame_last_slot = end_written && (position_column == end_column) && (position_ring == 6'd63);

  // distinct labels are taken in slot order, and every candidate with the same label is dropped at once. The
  // first candidate is a one-hot vector, so its label is an and-or selection.
  always_comb begin
    for (int index = 0; index < 14; index++) begin
      candidate_label[index] = window_label[9 * index +: 9];
    end
    candidate_label[14] = border_label;
    for (int index = 0; index < 15; index++) begin
      candidate_first[index] = candidates[index];
      for (int earlier = 0; earlier < index; earlier++) begin
        candidate_first[index] = candidate_first[index] && !candidates[earlier];
      end
    end
    extract_label = 9'd0;
    for (int index = 0; index < 15; index++) begin
      extract_label = extract_label | (candidate_label[index] & {9{candidate_first[index]}});
    end
    for (int index = 0; index < 15; index++) begin
      candidate_same[index] = (candidate_label[index] == extract_label);
    end
  end

  // candidates and contexts after this cycle's extraction and root compare. A granted extraction leaves a context
  // busy, so the finds are over when no candidate is left and both contexts are free.
  always_comb begin
    remaining = candidates;
    busy = context_busy;
    if (find_compare && find_root) begin
      busy[find_context] = 1'b0;
    end
    if (extract_grant) begin
      remaining = candidates & ~candidate_same;
      busy[extract_context] = 1'b1;
    end
  end

  // slot start. The sweep record goes out ahead of its slot's point, and a slot whose sweep step retired a label
  // waits until the formatter reports that record accepted, so that record and point leave the ports in that order.
  assign records_clear = !sweep_record_pending && !second_pending && record_free;
  // the output register is taken only when empty, which keeps the formatter's ready off the decision and costs a
  // cycle only while the formatter stalls
  assign labeled_free = !labeled_valid;
  assign start = (state == STATE_SLOT) && decode_valid && sweep_applied && records_clear
                 && !(sweep_waits && (record_valid || (retire_outstanding != 10'd0)))
                 && (!slot_sparse || labeled_free);
  assign start_find = start && (candidates != 15'd0);

  // parent table reads: a new find, the sweep, a merge, the closing sweep and the prefetch, in the slots that hops
  // leave free
  always_comb begin
    find_compare = compare_valid && ((compare_tag == TAG_FIND0) || (compare_tag == TAG_FIND1));
    find_context = (compare_tag == TAG_FIND1);
    find_root = (find_word[8:0] == compare_address);

    context_free = !context_busy[0] || !context_busy[1];
    extract_context = context_busy[0];
    extract_request = (start || (state == STATE_FIND)) && (candidates != 15'd0) && context_free;
    extract_grant = extract_request && !read_blocked;

    sweep_grant = (create_current || create_next || (job_valid && !job_issued)) && present(job_label_now)
                  && !read_blocked && !extract_request;
    merge_grant = (state == STATE_MERGE_ISSUE) && !read_blocked && !sweep_grant;
    close_grant = (state == STATE_CLOSE) && (close_issue <= {1'b0, LAST_LABEL}) && !read_blocked;
    prefetch_grant = !head_next_valid && !list_empty && !list_single && !prefetch_inflight && (state != STATE_INIT)
                     && !read_blocked && !extract_request && !sweep_grant && !merge_grant && !close_grant;

    read = extract_grant || sweep_grant || merge_grant || close_grant || prefetch_grant;
    read_follow = extract_grant;
    if (sweep_grant) begin
      other_address = job_label_now;
      read_tag = TAG_SWEEP;
    end else if (merge_grant) begin
      other_address = merge_label;
      read_tag = TAG_MERGE;
    end else if (close_grant) begin
      other_address = close_issue[8:0];
      read_tag = TAG_CLOSE;
    end else begin
      other_address = list_head;
      read_tag = TAG_PREFETCH;
    end
    read_address = other_address;
    if (extract_grant) begin
      read_address = extract_label;
      read_tag = extract_context ? TAG_FIND1 : TAG_FIND0;
    end
  end

  // roots found so far: the smallest is kept with its count, the others are merged in ascending order, found by
  // a scan of one entry a cycle because merges are rare
  always_comb begin
    root_found = find_compare && find_root;
    for (int index = 0; index < 14; index++) begin
      root_insert[index] = root_found && (roots_count == 4'(index));
    end
    min_update = root_found && (!min_valid || (compare_address < min_root));

    scan_label = roots[9 * merge_scan +: 9];
    scan_better = roots_valid[merge_scan] && (!merge_found || (scan_label < merge_label));

    roots_key = (state == STATE_DECIDE) ? min_root : merge_label;
    for (int index = 0; index < 14; index++) begin
      roots_same[index] = (roots[9 * index +: 9] == roots_key);
    end
  end

  for (genvar index = 0; index < 14; index++) begin : g_root
    logic [8:0] entry;

    clu_clock_gate u_root_gate (
      .clk         (clk),
      .enable      (root_insert[index]),
      .test_enable (scan_en),
      .gated_clk   (root_clock[index])
    );

    always_ff @(posedge root_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 9'd0;
      end else begin
        entry <= compare_address;
      end
    end

    assign roots[9 * index +: 9] = entry;
  end

  clu_clock_gate u_min_gate (
    .clk         (clk),
    .enable      (min_update),
    .test_enable (scan_en),
    .gated_clk   (min_clock)
  );

  always_ff @(posedge min_clock or negedge rst_n) begin
    if (!rst_n) begin
      min_root <= 9'd0;
      min_count <= 18'd0;
    end else begin
      min_root <= compare_address;
      min_count <= find_word[31:14];
    end
  end

  // sweep step and closing sweep share the compare of a parent table word
  always_comb begin
    sweep_label = {position_column[2:0], position_ring};
    next_sweep_label = sweep_label + 9'd1;
    sweep_compare = compare_valid && (compare_tag == TAG_SWEEP);

    // the free bit of the last retired label is written with the link to the next one, so until then the list's
    // tail counts as not live whatever its word says
    compare_live = !compare_word[9] && !(tail_deferred && !list_empty && (compare_address == list_tail));
    compare_root = (compare_word[8:0] == compare_address);

    // a read ahead sees the word before the current slot's writes, which only touch labels idle for at most four
    // columns, so it decides the same within one column. Across a column the read waits for the slot. A job made
    // ahead in the cycle that the slot ends is for the slot that follows, so the advance turns it into that slot's
    // own job, which keeps the end of the slot out of the job's decision.
    advance = slot_done && !frame_last_slot;
    sweep_apply = (state == STATE_SLOT) && !sweep_applied && job_valid && !job_next && job_ready;
    create_current = (state == STATE_SLOT) && !sweep_applied && !job_valid;
    create_next = (state != STATE_INIT) && (state != STATE_CLOSE_WAIT) && (state != STATE_CLOSE) && (state != STATE_END)
                  && (sweep_applied || sweep_apply) && (!job_valid || sweep_apply) && (position_ring != 6'd63);
    job_label_now = (create_current || create_next) ? (create_current ? sweep_label : next_sweep_label) : job_label;
    sweep_retire = sweep_apply && present(job_label) && job_live && ((position_column[3:0] - job_last) >= 4'd5);

    close_compare = compare_valid && (compare_tag == TAG_CLOSE) && (compare_address == close_expect[8:0])
                    && (state == STATE_CLOSE);
    close_emit = close_compare && compare_live && record_free && !second_pending;
    close_retire = close_emit;
    close_replay = close_compare && compare_live && !close_emit;

    append = sweep_retire || close_retire;
    append_label = sweep_retire ? job_label : compare_address;
  end

  // allocation and the decision of a core or border slot
  always_comb begin
    needs_alloc = (slot_class == CLASS_CORE) ? !min_valid : (border_later && !border_present);
    direct_overflow = (slot_class == CLASS_BORDER) && !border_later && !border_present;
    alloc_pop = needs_alloc && free_any && (list_single || head_next_valid);
    alloc_overflow = needs_alloc && list_empty;
    alloc_wait = needs_alloc && !alloc_pop && !alloc_overflow;

    if (direct_overflow) begin
      label_out = OVERFLOW_LABEL;
    end else if (needs_alloc) begin
      label_out = alloc_pop ? list_head : OVERFLOW_LABEL;
    end else begin
      label_out = min_root;
    end

    decide_merges = (slot_class == CLASS_CORE) && min_valid && roots_distinct;
    decide_label_write = (slot_class == CLASS_CORE) || alloc_pop;
    decide_go = (state == STATE_DECIDE) && labeled_free && !alloc_wait
                && (decide_merges || !decide_label_write || label_write_ready);
    pop = decide_go && alloc_pop;
    overflow_now = decide_go && alloc_overflow;
  end

  // record emission, one word a cycle
  always_comb begin
    record_free = !record_valid || record_ready;
    sweep_record_emit = sweep_record_pending && !labeled_valid && record_free && !second_pending;
    merge_emit = (state == STATE_MERGE_WRITE) && output_done && !labeled_valid && record_free && !second_pending;
    end_emit = (state == STATE_END) && record_free && !second_pending;

    record_load = 1'b1;
    record_load_last = 1'b1;
    record_load_retire = 1'b1;
    if (second_pending && record_free) begin
      record_load_word = {KIND_CLOSE, 17'd0, second_column};
    end else if (sweep_record_emit) begin
      if (sweep_record_close) begin
        record_load_word = {KIND_CLOSE, sweep_record_label, 2'b00, sweep_record_count};
        record_load_last = 1'b0;
      end else begin
        record_load_word = {KIND_RELEASE, 20'd0, sweep_record_label};
      end
    end else if (merge_emit) begin
      record_load_word = {KIND_MERGE, 2'b00, merge_label, 9'd0, min_root};
      record_load_retire = 1'b0;
    end else if (close_emit) begin
      if (compare_root) begin
        record_load_word = {KIND_CLOSE, compare_address, 2'b00, compare_word[31:14]};
        record_load_last = 1'b0;
      end else begin
        record_load_word = {KIND_RELEASE, 20'd0, compare_address};
      end
    end else if (end_emit) begin
      record_load_word = {KIND_END, frame_overflow, end_flags[0], end_flags[1], end_flags[2], 1'b0, frame_number,
                          end_column};
      record_load_retire = 1'b0;
    end else begin
      record_load = 1'b0;
      record_load_word = 32'd0;
    end
  end

  // labeled slot of a sparse start or of a decision
  always_comb begin
    labeled_load = (start && slot_sparse) || decide_go;
    labeled_class_next = slot_class;
  end

  // parent table writes: initialisation, the free list link of a retired label, merges and the final count
  always_comb begin
    write = 1'b0;
    write_address = 9'd0;
    write_data = 32'd0;
    write_source = 4'd0;
    if (state == STATE_INIT) begin
      write = 1'b1;
      write_address = init_label;
      write_data = {18'd0, 4'd0, 1'b1, (init_label == LAST_LABEL) ? 9'd0 : init_label + 9'd1};
    end else if (append && !list_empty) begin
      write = 1'b1;
      write_address = list_tail;
      write_data = {18'd0, 4'd0, 1'b1, append_label};
      write_source[0] = 1'b1;
    end else if (decide_go && !decide_merges && present(label_out)) begin
      write = 1'b1;
      write_address = label_out;
      write_data = {needs_alloc ? 18'd1 : saturating_sum(min_count, 18'd1), position_column[3:0], 1'b0, label_out};
      write_source[1] = alloc_pop;
      write_source[2] = !alloc_pop;
    end else if (merge_emit) begin
      write = 1'b1;
      write_address = merge_label;
      write_data = {merge_count, position_column[3:0], 1'b0, min_root};
      write_source[3] = 1'b1;
    end else if ((state == STATE_FINAL) && label_write_ready) begin
      write = 1'b1;
      write_address = min_root;
      write_data = {saturating_sum(accumulated, 18'd1), position_column[3:0], 1'b0, min_root};
      write_source[2] = 1'b1;
    end
  end

  // a read granted with a write on the same address is held back from the macro. Only the sweep, the closing
  // sweep and the prefetch can meet a write (merge reads and finds run in states without writes, and nothing is
  // read during the initialisation), so each of their addresses is compared with each write source on its own,
  // which keeps the compares off the grant and write decisions.
  always_comb begin
    sweep_meets = {job_label_now == merge_label, job_label_now == min_root, job_label_now == list_head,
                   job_label_now == list_tail};
    prefetch_meets = {list_head == merge_label, list_head == min_root, 1'b0, list_head == list_tail};
    close_meets = {3'b000, close_issue[8:0] == list_tail};
    read_meets_write = (sweep_grant && |(write_source & sweep_meets))
                       || (close_grant && |(write_source & close_meets))
                       || (prefetch_grant && |(write_source & prefetch_meets));
  end

  // label writes into the window copy and the flag memory
  always_comb begin
    label_write = 1'b0;
    label_column_offset = 4'd4;
    label_row = 2'd1;
    label_value = label_out;
    if (decide_go && !decide_merges && decide_label_write) begin
      label_write = 1'b1;
      if (slot_class != CLASS_CORE) begin
        label_column_offset = border_column_offset;
        label_row = border_row;
      end
    end else if ((state == STATE_FINAL) && label_write_ready) begin
      label_write = 1'b1;
      label_value = min_root;
    end
  end

  assign slot_done = (start && slot_sparse) || (decide_go && !decide_merges) || ((state == STATE_FINAL) && label_write_ready);
  assign frame_restart = end_emit;

  clu_linker_parent u_parent (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_hold       (port_hold),
    .read            (read),
    .read_address    (read_address),
    .read_meets_write (read_meets_write),
    .read_tag        (read_tag),
    .read_follow     (read_follow),
    .read_blocked    (read_blocked),
    .write           (write),
    .write_address   (write_address),
    .write_data      (write_data),
    .compare_valid   (compare_valid),
    .compare_tag     (compare_tag),
    .compare_address (compare_address),
    .compare_word    (compare_word),
    .find_word       (find_word),
    .parent_a_men    (parent_a_men),
    .parent_a_wen    (parent_a_wen),
    .parent_a_ren    (parent_a_ren),
    .parent_a_addr   (parent_a_addr),
    .parent_a_din    (parent_a_din),
    .parent_a_bm     (parent_a_bm),
    .parent_a_dout   (parent_a_dout),
    .parent_b_men    (parent_b_men),
    .parent_b_wen    (parent_b_wen),
    .parent_b_ren    (parent_b_ren),
    .parent_b_addr   (parent_b_addr),
    .parent_b_din    (parent_b_din),
    .parent_b_bm     (parent_b_bm)
  );

  // engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      init_label <= 9'd1;
      position_column <= 12'd0;
      position_ring <= 6'd0;
      frame_number <= 12'd0;
      frame_overflow <= 1'b0;
      candidates <= 15'd0;
      context_busy <= 2'b00;
      roots_valid <= '0;
      roots_count <= 4'd0;
      roots_distinct <= 1'b0;
      min_valid <= 1'b0;
      merge_scan <= 4'd0;
      merge_found <= 1'b0;
      merge_label <= 9'd0;
      merge_count <= 18'd0;
      accumulated <= 18'd0;
      output_done <= 1'b0;
      close_issue <= 10'd1;
      close_expect <= 10'd1;
    end else begin
      case (state)
        STATE_INIT: begin
          init_label <= init_label + 9'd1;
          if (init_label == LAST_LABEL) begin
            state <= STATE_SLOT;
          end
        end

        STATE_SLOT: begin
          if (start) begin
            if (start_find) begin
              state <= STATE_FIND;
            end else if (!slot_sparse) begin
              state <= STATE_DECIDE;
            end
          end
        end

        STATE_DECIDE: begin
          if (decide_go) begin
            if (decide_merges) begin
              accumulated <= min_count;
              roots_valid <= roots_valid & ~roots_same;
              merge_scan <= 4'd0;
              merge_found <= 1'b0;
              state <= STATE_MERGE_SCAN;
            end
          end
        end

        STATE_MERGE_SCAN: begin
          if (scan_better) begin
            merge_label <= scan_label;
            merge_found <= 1'b1;
          end
          merge_scan <= merge_scan + 4'd1;
          if (merge_scan == roots_count - 4'd1) begin
            if (merge_found || scan_better) begin
              state <= STATE_MERGE_ISSUE;
            end else begin
              state <= STATE_FINAL;
            end
          end
        end

        STATE_MERGE_ISSUE: begin
          if (merge_grant) begin
            roots_valid <= roots_valid & ~roots_same;
            state <= STATE_MERGE_WAIT;
          end
        end

        STATE_MERGE_WAIT: begin
          if (compare_valid && (compare_tag == TAG_MERGE)) begin
            merge_count <= compare_word[31:14];
            state <= STATE_MERGE_WRITE;
          end
        end

        STATE_MERGE_WRITE: begin
          if (merge_emit) begin
            accumulated <= saturating_sum(accumulated, merge_count);
            merge_scan <= 4'd0;
            merge_found <= 1'b0;
            state <= STATE_MERGE_SCAN;
          end
        end

        STATE_CLOSE_WAIT: begin
          if (records_clear && !labeled_valid) begin
            close_issue <= 10'd1;
            close_expect <= 10'd1;
            state <= STATE_CLOSE;
          end
        end

        STATE_CLOSE: begin
          if (close_grant) begin
            close_issue <= close_issue + 10'd1;
          end
          if (close_replay) begin
            close_issue <= close_expect;
          end else if (close_compare) begin
            close_expect <= close_expect + 10'd1;
            if (close_expect == {1'b0, LAST_LABEL}) begin
              state <= STATE_END;
            end
          end
        end

        STATE_END: begin
          if (end_emit) begin
            frame_number <= frame_number + 12'd1;
            frame_overflow <= 1'b0;
            position_column <= 12'd0;
            position_ring <= 6'd0;
            state <= STATE_SLOT;
          end
        end

        default: begin
        end
      endcase

      // finds run in the start cycle and in the find state
      if (start_find || (state == STATE_FIND)) begin
        candidates <= remaining;
        context_busy <= busy;
        if (root_found) begin
          roots_valid[roots_count] <= 1'b1;
          roots_count <= roots_count + 4'd1;
          min_valid <= 1'b1;
          if (min_valid && (compare_address != min_root)) begin
            roots_distinct <= 1'b1;
          end
        end
        if ((candidates == 15'd0) && (busy == 2'b00)) begin
          state <= STATE_DECIDE;
        end
      end

      // the slot's candidates and an empty root set are loaded as its window arrives, which is after the slot
      // before it has ended
      if (window_arrive) begin
        candidates <= decode_candidates;
        roots_valid <= '0;
        roots_count <= 4'd0;
        roots_distinct <= 1'b0;
        min_valid <= 1'b0;
      end

      if (labeled_load) begin
        output_done <= 1'b1;
      end

      // slot advance, or the closing sweep after the frame's last slot
      if (slot_done) begin
        if (frame_last_slot) begin
          state <= STATE_CLOSE_WAIT;
        end else begin
          state <= STATE_SLOT;
          output_done <= 1'b0;
          if (position_ring == 6'd63) begin
            position_column <= position_column + 12'd1;
          end
          position_ring <= position_ring + 6'd1;
        end
      end

      if (overflow_now) begin
        frame_overflow <= 1'b1;
      end
    end
  end

  // sweep job: one read at a time, for the current slot or for the next one in the column
  clu_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (sweep_compare),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock or negedge rst_n) begin
    if (!rst_n) begin
      job_live <= 1'b0;
      job_last <= 4'd0;
      job_root <= 1'b0;
      job_count <= 18'd0;
    end else begin
      job_live <= compare_live;
      job_last <= compare_word[13:10];
      job_root <= compare_root;
      job_count <= compare_word[31:14];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_next <= 1'b0;
      job_issued <= 1'b0;
      job_ready <= 1'b0;
      job_label <= 9'd0;
      sweep_applied <= 1'b0;
    end else if (frame_restart) begin
      job_valid <= 1'b0;
      sweep_applied <= 1'b0;
    end else begin
      if (create_current || create_next) begin
        job_valid <= 1'b1;
        job_next <= create_next;
        job_label <= job_label_now;
        job_issued <= sweep_grant || !present(job_label_now);
        job_ready <= !present(job_label_now);
      end else begin
        if (sweep_grant) begin
          job_issued <= 1'b1;
        end
        if (sweep_apply) begin
          job_valid <= 1'b0;
        end
      end
      if (sweep_compare) begin
        job_ready <= 1'b1;
      end
      if (sweep_apply) begin
        sweep_applied <= 1'b1;
      end
      if (advance) begin
        sweep_applied <= 1'b0;
        job_next <= 1'b0;
      end
    end
  end

  // close and release records sent to the formatter and not yet accepted at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_outstanding <= 10'd0;
      sweep_waits <= 1'b0;
    end else begin
      retire_outstanding <= retire_outstanding + {9'd0, record_valid && record_ready && record_last && record_retire}
                            - {9'd0, retire_accepted};
      if (sweep_retire) begin
        sweep_waits <= 1'b1;
      end else if (advance) begin
        sweep_waits <= 1'b0;
      end
    end
  end

  // free list through the parent table. A retired label joins the tail at once, and free_count counts the entries
  // from the head whose records have been accepted, so allocation takes the labels in the specification's order
  // and waits while the head's record is still out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_head <= 9'd1;
      list_tail <= LAST_LABEL;
      list_count <= 10'd510;
      free_count <= 10'd510;
      list_empty <= 1'b0;
      list_single <= 1'b0;
      free_any <= 1'b1;
      head_next <= 9'd2;
      head_next_valid <= 1'b1;
      tail_deferred <= 1'b0;
      prefetch_inflight <= 1'b0;
    end else begin
      if (append) begin
        if (list_empty) begin
          list_head <= append_label;
        end else if (list_single) begin
          head_next <= append_label;
          head_next_valid <= 1'b1;
        end
        list_tail <= append_label;
        tail_deferred <= 1'b1;
      end
      if (pop) begin
        head_next_valid <= 1'b0;
        if (!list_empty && !list_single) begin
          list_head <= head_next;
        end else begin
          tail_deferred <= 1'b0;
        end
      end
      // the counts move by one at most, so their flags follow from compares on the registers
      if (append && !pop) begin
        list_count <= list_count + 10'd1;
        list_empty <= 1'b0;
        list_single <= list_empty;
      end else if (pop && !append) begin
        list_count <= list_count - 10'd1;
        list_empty <= list_single;
        list_single <= (list_count == 10'd2);
      end
      if (retire_accepted && !pop) begin
        free_count <= free_count + 10'd1;
        free_any <= 1'b1;
      end else if (pop && !retire_accepted) begin
        free_count <= free_count - 10'd1;
        free_any <= (free_count != 10'd1);
      end
      if (prefetch_grant) begin
        prefetch_inflight <= 1'b1;
      end
      if (compare_valid && (compare_tag == TAG_PREFETCH)) begin
        head_next <= compare_word[8:0];
        head_next_valid <= 1'b1;
        prefetch_inflight <= 1'b0;
      end
    end
  end

  // pending sweep record and the second word of a close record
  clu_clock_gate u_sweep_record_gate (
    .clk         (clk),
    .enable      (sweep_retire),
    .test_enable (scan_en),
    .gated_clk   (sweep_record_clock)
  );

  always_ff @(posedge sweep_record_clock or negedge rst_n) begin
    if (!rst_n) begin
      sweep_record_close <= 1'b0;
      sweep_record_label <= 9'd0;
      sweep_record_count <= 18'd0;
      sweep_record_column <= 12'd0;
    end else begin
      sweep_record_close <= job_root;
      sweep_record_label <= job_label;
      sweep_record_count <= job_count;
      sweep_record_column <= position_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_record_pending <= 1'b0;
      second_pending <= 1'b0;
      second_column <= 12'd0;
    end else begin
      if (sweep_retire) begin
        sweep_record_pending <= 1'b1;
      end else if (sweep_record_emit) begin
        sweep_record_pending <= 1'b0;
      end
      if (second_pending && record_free) begin
        second_pending <= 1'b0;
      end else if (sweep_record_emit && sweep_record_close) begin
        second_pending <= 1'b1;
        second_column <= sweep_record_column;
      end else if (close_emit && compare_root) begin
        second_pending <= 1'b1;
        second_column <= end_column;
      end
    end
  end

  // output registers
  clu_clock_gate u_labeled_gate (
    .clk         (clk),
    .enable      (labeled_load),
    .test_enable (scan_en),
    .gated_clk   (labeled_clock)
  );

  always_ff @(posedge labeled_clock or negedge rst_n) begin
    if (!rst_n) begin
      labeled_class <= 3'd0;
      labeled_label <= 9'd0;
      labeled_filler <= 1'b0;
      labeled_ring <= 6'd0;
      labeled_frame_end <= 1'b0;
    end else begin
      labeled_class <= labeled_class_next;
      labeled_label <= slot_sparse ? 9'd0 : label_out;
      labeled_filler <= slot_filler;
      labeled_ring <= position_ring;
      labeled_frame_end <= frame_last_slot;
    end
  end

  clu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_word <= 32'd0;
      record_last <= 1'b0;
      record_retire <= 1'b0;
    end else begin
      record_word <= record_load_word;
      record_last <= record_load_last;
      record_retire <= record_load_retire;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labeled_valid <= 1'b0;
      record_valid <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      if (labeled_load) begin
        labeled_valid <= 1'b1;
      end else if (labeled_ready) begin
        labeled_valid <= 1'b0;
      end
      if (record_load) begin
        record_valid <= 1'b1;
      end else if (record_ready) begin
        record_valid <= 1'b0;
      end
      overflow_event <= overflow_now;
    end
  end

  // interlock, table ports and bookkeeping checks
  // from a BIST start until rst_n the macros hold test patterns and the linker's state follows them, so the
  // checks stand down
  always @(posedge clk) begin
    if (rst_n && !port_hold) begin
      assert (!start || end_written || (written_count > {{1'b0, position_column} + 13'd4,
                                                        (position_ring == 6'd63) ? position_ring : position_ring + 6'd1}));
      assert (!(compare_valid && (compare_tag == TAG_MERGE)) || (state == STATE_MERGE_WAIT));
      assert (!find_compare || !find_word[9]);
      assert (!find_compare || (state == STATE_FIND));
      assert (!start || (context_busy == 2'b00));
      assert (!(extract_grant && write));
      assert (!read || extract_grant || (read_meets_write == (write && (write_address == read_address))));
      assert (!(merge_grant && write));
      assert (!(find_compare && find_root) || (roots_count < 4'd14));
      assert (!(mask_a_men && mask_b_men && (mask_a_addr == mask_b_addr)));
      assert (free_count <= list_count);
      assert ({8'd0, mask_pending} == written_count[17:0] - {mask_read_column, mask_read_ring});
      assert (mask_pending_any == (mask_pending != 10'd0));
      assert ((list_empty == (list_count == 10'd0)) && (list_single == (list_count == 10'd1)));
      assert (free_any == (free_count != 10'd0));
      assert (!(sweep_retire && sweep_record_pending));
      assert (!(sweep_compare && job_ready));
      assert (!(pop && append));
    end
  end

endmodule
