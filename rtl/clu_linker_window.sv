module clu_linker_window (
  input  logic              clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic              scan_en,
  input  logic              port_hold,
  input  logic              frame_restart,
  input  logic [11:0]       position_column,
  input  logic [5:0]        position_ring,
  input  logic [18:0]       written_count,
  input  logic              end_written,
  input  logic [11:0]       end_column,
  input  logic              arrive_allowed,
  output logic              window_arrive,
  output logic [242:0]      window_label,
  output logic [26:0]       arriving_core,
  output logic [242:0]      arriving_label,
  input  logic              label_write,
  input  logic [3:0]        label_column_offset,
  input  logic [1:0]        label_row,
  input  logic [8:0]        label_value,
  output logic              label_write_ready,
  input  logic              count_write,
  input  logic [1:0]        count_bank,
  input  logic [1:0]        count_column,
  input  logic [5:0]        count_ring,
  input  logic              count_core,
  output logic              count_write_done,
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
  input  logic [2:0][15:0]  flag_b_dout
);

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

  // window rows (ring r-1, r, r+1) and the ring loaded ahead, each entry {core, label} by column offset
  logic [269:0] rows;
  logic [89:0]  ahead;
  logic        ahead_valid;
  logic [11:0] top_column;
  logic [6:0]  top_ring;
  logic        top_last;
  logic        shift;
  logic        behind;
  logic        arrive_target;
  logic [8:0]  row_label;
  logic [9:0]  arriving_data;
  logic [8:0]  label_hit [0:2];
  logic [8:0]  row_enable [0:2];
  logic [8:0]  row_clock [0:2];
  logic [8:0]  ahead_enable;
  logic [8:0]  ahead_clock;

  // ring loader: steps 0 to 65 of a column are rings -1 to 64, the two outer ones empty
  logic [11:0] load_column;
  logic [6:0]  load_step;
  logic [5:0]  load_ring;
  logic [3:0]  load_column_mod12;
  logic        load_second;
  logic [8:0]  load_offsets;
  logic [11:0] load_columns;
  logic [3:0]  load_start_mod12;
  logic        load_start;
  logic        load_busy;

  // plan of the next ring, in two register stages
  logic        plan_empty;
  logic [3:0]  plan_start_mod12;
  logic [12:0] plan_high;
  logic [8:0]  plan_offsets;
  logic [18:0] plan_needed;
  logic        plan_go;
  logic        plan_valid_q;
  logic        plan_go_q;
  logic [8:0]  plan_offsets_q;
  logic [3:0]  plan_start_mod12_q;
  logic [23:0] plan_doubled;
  logic        order_valid_q;
  logic        order_go_q;
  logic [8:0]  order_offsets_q;
  logic [11:0] order_columns_q;
  logic [3:0]  order_start_mod12_q;

  // read data two cycles after each phase
  logic        port_valid;
  logic        port_phase;
  logic        capture;
  logic        capture_phase;
  logic [4:0]  capture_sum [0:8];
  logic [3:0]  capture_index [0:8];
  logic [5:0]  capture_select [0:8];
  logic [5:0][9:0] capture_source;
  logic [9:0]  capture_data [0:8];

  // flag memory ports and the label write queue
  logic [2:0]  read_a;
  logic [2:0]  read_b;
  logic [2:0]  count_on_a;
  logic [2:0]  count_on_b;
  logic [2:0]  queue_on_a;
  logic [2:0]  queue_on_b;
  logic        queue_done;
  logic        queue_valid;
  logic [1:0]  queue_bank;
  logic [7:0]  queue_address;
  logic [8:0]  queue_label;
  logic [3:0]  position_mod12;
  logic [4:0]  label_mod12;
  logic [1:0]  label_bank;
  logic [1:0]  label_column_low;
  logic [5:0]  label_ring;
  logic [7:0]  count_address;
  logic [2:0][7:0] a_address;
  logic [2:0][7:0] b_address;
  logic [2:0]  a_count_q;
  logic [2:0]  b_count_q;
  logic [2:0]  a_queue_q;
  logic [2:0]  b_queue_q;
  logic        core_q;
  logic [8:0]  label_q;

  // window view now and as it stands after a shift
  always_comb begin
    for (int offset = 0; offset < 9; offset++) begin
      for (int row = 0; row < 3; row++) begin
        row_label = rows[10 * (9 * row + offset) +: 9];
        window_label[9 * (3 * offset + row) +: 9] = row_label;
        if (row == 2) begin
          arriving_data = ahead[10 * offset +: 10];
        end else begin
          arriving_data = rows[10 * (9 * (row + 1) + offset) +: 10];
        end
        arriving_core[3 * offset + row] = arriving_data[9];
        arriving_label[9 * (3 * offset + row) +: 9] = arriving_data[8:0];
      end
    end
  end

  // the slot (L, r) needs ring r + 1 of column L on top, and the next ring shifts in while it is not beyond that.
  // The top ring counts from -1 to 64. At 64 the slot being linked is the column's last or the next column's
  // first, so a column compare tells which. The shift that completes the slot's window waits for the slot's mask
  // word, because the slot is decoded from the window as it arrives.
  always_comb begin
    top_last = (top_ring == 7'd64);
    if (top_last) begin
      behind = (top_column != position_column);
      arrive_target = 1'b0;
    end else begin
      behind = (top_column == position_column) && ($signed(top_ring) <= $signed({1'b0, position_ring}));
      arrive_target = (top_ring == {1'b0, position_ring});
    end
    shift = ahead_valid && behind && (!arrive_target || arrive_allowed);
    window_arrive = shift && arrive_target;
  end

  // plan: column offsets of the ring to load that lie in the frame, then the same by column mod 12
  always_comb begin
    load_ring = 6'(load_step - 7'd1);
    plan_empty = (load_step == 7'd0) || (load_step == 7'd65);
    plan_start_mod12 = (load_column_mod12 >= 4'd4) ? load_column_mod12 - 4'd4 : load_column_mod12 + 4'd8;
    plan_high = {1'b0, end_column} + 13'd4 - {1'b0, load_column};
    for (int offset = 0; offset < 9; offset++) begin
      plan_offsets[offset] = ({1'b0, load_column} + 13'(offset) >= 13'd4)
                             && (!end_written || ($signed(plan_high) >= $signed(13'(offset))))
                             && !plan_empty;
    end
  end

  // a ring is read once counting has written it and the slot below it in column + 4
  always_comb begin
    plan_needed = {{1'b0, load_column} + 13'd4, load_ring};
    plan_go = (plan_empty || end_written || (written_count > plan_needed))
              && !(end_written && (load_column > end_column));
  end

  assign plan_doubled = {3'd0, plan_offsets_q, 3'd0, plan_offsets_q};

  // the plan is used two cycles later and is void once the step moves on. A stale written count or end mark only
  // delays a load, because both grow monotonically within a frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid_q <= 1'b0;
      plan_go_q <= 1'b0;
      plan_offsets_q <= 9'd0;
      plan_start_mod12_q <= 4'd0;
      order_valid_q <= 1'b0;
      order_go_q <= 1'b0;
      order_offsets_q <= 9'd0;
      order_columns_q <= 12'd0;
      order_start_mod12_q <= 4'd0;
    end else begin
      plan_valid_q <= !load_second && !frame_restart;
      plan_go_q <= plan_go;
      plan_offsets_q <= plan_offsets;
      plan_start_mod12_q <= plan_start_mod12;
      order_valid_q <= plan_valid_q && !load_second && !frame_restart;
      order_go_q <= plan_go_q;
      order_offsets_q <= plan_offsets_q;
      order_columns_q <= plan_doubled[5'd12 - {1'b0, plan_start_mod12_q} +: 12];
      order_start_mod12_q <= plan_start_mod12_q;
    end
  end

  // one ring in flight at a time, started once the ring before it has shifted in, so that the loader's decision
  // and the flag ports behind it come from registers alone
  assign load_busy = load_second || port_valid || capture;
  assign load_start = order_valid_q && order_go_q && !load_busy && !ahead_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_column <= 12'd0;
      load_step <= 7'd0;
      load_column_mod12 <= 4'd0;
      load_second <= 1'b0;
      load_offsets <= 9'd0;
      load_columns <= 12'd0;
      load_start_mod12 <= 4'd0;
    end else if (frame_restart) begin
      load_column <= 12'd0;
      load_step <= 7'd0;
      load_column_mod12 <= 4'd0;
      load_second <= 1'b0;
    end else if (load_start) begin
      load_second <= 1'b1;
      load_offsets <= order_offsets_q;
      load_columns <= order_columns_q;
      load_start_mod12 <= order_start_mod12_q;
    end else if (load_second) begin
      load_second <= 1'b0;
      if (load_step == 7'd65) begin
        load_step <= 7'd0;
        load_column <= load_column + 12'd1;
        load_column_mod12 <= (load_column_mod12 == 4'd11) ? 4'd0 : load_column_mod12 + 4'd1;
      end else begin
        load_step <= load_step + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_phase <= 1'b0;
      capture <= 1'b0;
      capture_phase <= 1'b0;
    end else if (frame_restart) begin
      port_valid <= 1'b0;
      capture <= 1'b0;
    end else begin
      port_valid <= load_start || load_second;
      port_phase <= load_second;
      capture <= port_valid;
      capture_phase <= port_phase;
    end
  end

  // label writes: window copy now, flag memory through the queue. The bank of the written column comes from
  // position_column mod 12 held a cycle, which is never stale at a label write, since a slot is decoded at least
  // a cycle after its position is set.
  always_comb begin
    label_mod12 = {1'b0, position_mod12} + {1'b0, label_column_offset} - 5'd4;
    label_bank = (label_mod12 >= 5'd12) ? 2'd0 : label_mod12[3:2];
    label_column_low = position_column[1:0] + label_column_offset[1:0];
    label_ring = position_ring - 6'd1 + {4'd0, label_row};
    count_address = {count_column, count_ring};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_mod12 <= 4'd0;
      queue_valid <= 1'b0;
      queue_bank <= 2'd0;
      queue_address <= 8'd0;
      queue_label <= 9'd0;
    end else begin
      position_mod12 <= {column_bank(position_column), position_column[1:0]};
      if (label_write) begin
        queue_valid <= 1'b1;
        queue_bank <= label_bank;
        queue_address <= {label_column_low, label_ring};
        queue_label <= label_value;
      end else if (queue_done) begin
        queue_valid <= 1'b0;
      end
    end
  end

  // flag memory ports: the loader reads first, count writes and label writes take the ports it leaves
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      read_a[bank] = (load_start && order_columns_q[4 * bank]) || (load_second && load_columns[4 * bank + 2]);
      read_b[bank] = (load_start && order_columns_q[4 * bank + 1]) || (load_second && load_columns[4 * bank + 3]);
      count_on_a[bank] = count_write && (count_bank == 2'(bank)) && !read_a[bank];
      count_on_b[bank] = count_write && (count_bank == 2'(bank)) && read_a[bank] && !read_b[bank];
      queue_on_a[bank] = queue_valid && (queue_bank == 2'(bank)) && !read_a[bank] && !count_on_a[bank];
      queue_on_b[bank] = queue_valid && (queue_bank == 2'(bank)) && !queue_on_a[bank] && !read_b[bank]
                         && !count_on_b[bank];
      if (read_a[bank]) begin
        a_address[bank] = {load_second, 1'b0, load_ring};
      end else if (count_on_a[bank]) begin
        a_address[bank] = count_address;
      end else begin
        a_address[bank] = queue_address;
      end
      if (read_b[bank]) begin
        b_address[bank] = {load_second, 1'b1, load_ring};
      end else if (count_on_b[bank]) begin
        b_address[bank] = count_address;
      end else begin
        b_address[bank] = queue_address;
      end
    end
    count_write_done = |(count_on_a | count_on_b);
    queue_done = |(queue_on_a | queue_on_b);
    label_write_ready = !queue_valid;
  end

  // every flag memory input comes from a register, so each access lands a cycle after its decision. Loads, count
  // writes and label writes take the same delay and keep their order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_a_men <= 3'd0;
      flag_a_wen <= 3'd0;
      flag_a_ren <= 3'd0;
      flag_b_men <= 3'd0;
      flag_b_wen <= 3'd0;
      flag_b_ren <= 3'd0;
      flag_a_addr <= '0;
      flag_b_addr <= '0;
      a_count_q <= 3'd0;
      b_count_q <= 3'd0;
      a_queue_q <= 3'd0;
      b_queue_q <= 3'd0;
      core_q <= 1'b0;
      label_q <= 9'd0;
    end else begin
      flag_a_men <= read_a | count_on_a | queue_on_a;
      flag_a_wen <= count_on_a | queue_on_a;
      flag_a_ren <= read_a;
      flag_b_men <= read_b | count_on_b | queue_on_b;
      flag_b_wen <= count_on_b | queue_on_b;
      flag_b_ren <= read_b;
      flag_a_addr <= a_address;
      flag_b_addr <= b_address;
      a_count_q <= count_on_a;
      b_count_q <= count_on_b;
      a_queue_q <= queue_on_a;
      b_queue_q <= queue_on_b;
      core_q <= count_core;
      label_q <= queue_label;
    end
  end

  // a count write clears the label, a label write keeps the core flag
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      flag_a_din[bank] = {6'd0, a_count_q[bank] & core_q, label_q & {9{a_queue_q[bank]}}};
      flag_b_din[bank] = {6'd0, b_count_q[bank] & core_q, label_q & {9{b_queue_q[bank]}}};
      flag_a_bm[bank] = {6'd0, a_count_q[bank], 9'h1FF};
      flag_b_bm[bank] = {6'd0, b_count_q[bank], 9'h1FF};
    end
  end

  // data of each column offset: column mod 12 names the memory, its parity with the window's first column names
  // the port, and bit 1 the phase. The selects come from registers, so the read data passes one and-or level.
  assign capture_source = {flag_b_dout[2][9:0], flag_a_dout[2][9:0], flag_b_dout[1][9:0], flag_a_dout[1][9:0],
                           flag_b_dout[0][9:0], flag_a_dout[0][9:0]};

  always_comb begin
    for (int offset = 0; offset < 9; offset++) begin
      capture_sum[offset] = {1'b0, load_start_mod12} + 5'(offset);
      capture_index[offset] = (capture_sum[offset] >= 5'd12) ? 4'(capture_sum[offset] - 5'd12) : capture_sum[offset][3:0];
      for (int source = 0; source < 6; source++) begin
        capture_select[offset][source] = load_offsets[offset]
                                         && ({capture_index[offset][3:2], capture_index[offset][0]} == 3'(source));
      end
      capture_data[offset] = 10'd0;
      for (int source = 0; source < 6; source++) begin
        capture_data[offset] = capture_data[offset] | (capture_source[source] & {10{capture_select[offset][source]}});
      end
      ahead_enable[offset] = capture && (capture_index[offset][1] == capture_phase);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      top_column <= 12'hFFF;
      top_ring <= 7'd64;
    end else if (frame_restart) begin
      ahead_valid <= 1'b0;
      top_column <= 12'hFFF;
      top_ring <= 7'd64;
    end else begin
      if (capture && capture_phase) begin
        ahead_valid <= 1'b1;
      end else if (shift) begin
        ahead_valid <= 1'b0;
      end
      if (shift && top_last) begin
        top_column <= position_column;
        top_ring <= 7'h7F;
      end else if (shift) begin
        top_ring <= top_ring + 7'd1;
      end
    end
  end

  // loaded ring, one clock gate a column offset
  for (genvar offset = 0; offset < 9; offset++) begin : g_ahead
    clu_clock_gate u_ahead_gate (
      .clk         (clk),
      .enable      (ahead_enable[offset]),
      .test_enable (scan_en),
      .gated_clk   (ahead_clock[offset])
    );

    logic [9:0] entry;

    always_ff @(posedge ahead_clock[offset] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 10'd0;
      end else begin
        entry <= capture_data[offset];
      end
    end

    assign ahead[10 * offset +: 10] = entry;
  end

  // window rows, one clock gate an entry; labels land only in the slot itself and in later slots, so only
  // column offsets 4 to 8 take label writes
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int offset = 0; offset < 9; offset++) begin
        label_hit[row][offset] = label_write && (offset >= 4) && (label_row == 2'(row))
                                 && (label_column_offset == 4'(offset));
        row_enable[row][offset] = shift || label_hit[row][offset];
      end
    end
  end

  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar offset = 0; offset < 9; offset++) begin : g_entry
      clu_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable[row][offset]),
        .test_enable (scan_en),
        .gated_clk   (row_clock[row][offset])
      );

      logic [9:0] entry;
      logic [9:0] below;
      logic [9:0] update;

      if (row == 2) begin : g_top
        assign below = ahead[10 * offset +: 10];
      end else begin : g_lower
        assign below = rows[10 * (9 * (row + 1) + offset) +: 10];
      end

      if (offset >= 4) begin : g_writable
        assign update = shift ? below : {entry[9], label_value};
      end else begin : g_shift_only
        assign update = below;
      end

      always_ff @(posedge row_clock[row][offset] or negedge rst_n) begin
        if (!rst_n) begin
          entry <= 10'd0;
        end else begin
          entry <= update;
        end
      end

      assign rows[10 * (9 * row + offset) +: 10] = entry;
    end
  end

  // the linker never writes a label in the cycle of a shift, the label's bank is never stale, and the two ports
  // of a flag memory never meet
  always @(posedge clk) begin
    if (rst_n && !port_hold) begin
      assert (!(label_write && shift));
      assert (!(label_write && !label_write_ready));
      assert (!label_write || (position_mod12 == {column_bank(position_column), position_column[1:0]}));
      assert (!top_last || (top_column == 12'hFFF) || (position_column == top_column)
              || (position_column == top_column + 12'd1));
      for (int bank = 0; bank < 3; bank++) begin
        assert (!(flag_a_men[bank] && flag_b_men[bank] && (flag_a_addr[bank] == flag_b_addr[bank])));
      end
    end
  end

endmodule
