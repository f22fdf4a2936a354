module clu_line_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              slot_valid,
  output logic              slot_ready,
  input  logic [63:0]       slot_word,
  input  logic              slot_column_end,
  input  logic              slot_frame_end,
  input  logic              slot_frame_copy,
  input  logic [2:0]        slot_frame_flags,
  output logic [9:0]        bank_men,
  output logic [9:0]        bank_wen,
  output logic [9:0]        bank_ren,
  output logic [9:0][5:0]   bank_addr,
  output logic [9:0][63:0]  bank_din,
  input  logic [9:0][63:0]  bank_dout,
  output logic              window_valid,
  input  logic              window_ready,
  output logic [26:0][63:0] window_slot,
  output logic [11:0]       window_column,
  output logic [5:0]        window_ring,
  output logic              window_frame_end,
  output logic              window_frame_copy,
  output logic [2:0]        window_frame_flags,
  input  logic              point_read,
  input  logic [5:0]        point_ring,
  output logic              point_read_ready,
  output logic [63:0]       point_data,
  input  logic              point_column_free
);

  localparam int BANKS = 10;
  localparam int COLUMNS = 9;

  function automatic logic [BANKS-1:0] rotate_up(input logic [BANKS-1:0] value, input int amount);
    logic [BANKS-1:0] result;
    for (int b = 0; b < BANKS; b++) begin
      result[(b + amount) % BANKS] = value[b];
    end
    return result;
  endfunction

  // bank state
  logic [BANKS-1:0] held_q;
  logic [BANKS-1:0] count_done_q;
  logic [BANKS-1:0] format_done_q;
  logic [BANKS-1:0] last_column_q;
  logic [BANKS-1:0] frame_copy_q;
  logic [2:0]       frame_flags_q [BANKS];
  logic [BANKS-1:0] count_release;
  logic [BANKS-1:0] format_release;
  logic [BANKS-1:0] fill_start;
  logic [BANKS-1:0] held_next;

  // fill: slots are registered, then written to the bank of the column being filled
  logic [BANKS-1:0] fill_bank_q;
  logic [5:0]       fill_ring_q;
  logic             slot_accept;
  logic [BANKS-1:0] fill_bank_next;
  logic [5:0]       fill_ring_next;
  logic             write_valid_q;
  logic [BANKS-1:0] write_bank_q;
  logic [5:0]       write_ring_q;
  logic [63:0]      write_word_q;
  logic             write_column_end_q;
  logic             write_frame_end_q;
  logic             write_copy_q;
  logic [2:0]       write_flags_q;
  logic             write_clk;

  assign slot_accept = slot_valid && slot_ready;
  assign fill_ring_next = slot_accept ? (slot_column_end ? 6'd0 : fill_ring_q + 6'd1) : fill_ring_q;
  assign fill_bank_next = slot_accept && slot_column_end ? rotate_up(fill_bank_q, 1) : fill_bank_q;
  assign fill_start = slot_accept && fill_ring_q == 6'd0 ? fill_bank_q : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank_q <= BANKS'(1);
      fill_ring_q <= 6'd0;
      slot_ready <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      fill_bank_q <= fill_bank_next;
      fill_ring_q <= fill_ring_next;
      slot_ready <= fill_ring_next != 6'd0 || (held_next & fill_bank_next) == '0;
      write_valid_q <= slot_accept;
    end
  end

  clu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (slot_accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank_q <= fill_bank_q;
    write_ring_q <= fill_ring_q;
    write_word_q <= slot_word;
    write_column_end_q <= slot_column_end;
    write_frame_end_q <= slot_frame_end;
    write_copy_q <= slot_frame_copy;
    write_flags_q <= slot_frame_flags;
  end

  // a bank is held from its first write until both counting and the formatter have let it go
  assign held_next = (held_q | fill_start) & ~((count_done_q | count_release) & (format_done_q | format_release));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
      count_done_q <= '0;
      format_done_q <= '0;
    end else begin
      held_q <= held_next;
      count_done_q <= (count_done_q | count_release) & ~fill_start & held_next;
      format_done_q <= (format_done_q | format_release) & ~fill_start & held_next;
    end
  end

  // column metadata, kept when the column's last slot is written
  logic column_complete;

  assign column_complete = write_valid_q && write_column_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column_q <= '0;
      frame_copy_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        frame_flags_q[b] <= 3'b000;
      end
    end else if (column_complete) begin
      for (int b = 0; b < BANKS; b++) begin
        if (write_bank_q[b]) begin
          last_column_q[b] <= write_frame_end_q;
          frame_copy_q[b] <= write_copy_q;
          frame_flags_q[b] <= write_flags_q;
        end
      end
    end
  end

  // counting order: the next column to count, and the complete columns from it on.
  // depth counts the frame's columns before it up to 4, which also holds past the 4,096th column
  logic [BANKS-1:0] next_bank_q;
  logic [11:0]      next_column_q;
  logic [2:0]       next_depth_q;
  logic [3:0]       pending_columns_q;
  logic             next_last;
  logic             next_countable;
  logic             column_load;

  assign next_last = (last_column_q & next_bank_q) != '0;

  always_comb begin
    logic             found;
    logic [BANKS-1:0] bank;
    found = 1'b0;
    bank = next_bank_q;
    for (int k = 0; k < 5; k++) begin
      if (4'(k) < pending_columns_q && (last_column_q & bank) != '0) begin
        found = 1'b1;
      end
      bank = rotate_up(bank, 1);
    end
    next_countable = pending_columns_q >= 4'd5 || found;
  end

  // fetch: one ring of the nine window columns a point, ring 64 being the empty row below the column
  logic [6:0]       fetch_ring_q;
  logic [BANKS-1:0] fetch_bank_q;
  logic [11:0]      fetch_column_q;
  logic [2:0]       fetch_depth_q;
  logic             fetch_last_q;
  logic             fetch_copy_q;
  logic [2:0]       fetch_flags_q;
  logic [COLUMNS-1:0] fetch_mask_q;
  logic [BANKS-1:0] read_mask_q;
  logic [3:0]       rotate_amount_q;
  logic [3:0]       next_amount;
  logic [COLUMNS-1:0] load_mask;
  logic [BANKS-1:0] load_read_mask;

  // row buffer state: the bank read registers hold one row until it is shifted into the window
  logic             row_pending_q;
  logic             row_ready_q;
  logic             row_empty_q;
  logic             row_presents_q;
  logic [11:0]      row_column_q;
  logic [5:0]       row_ring_q;
  logic             row_frame_end_q;
  logic             row_copy_q;
  logic [2:0]       row_flags_q;
  logic             row_free;
  logic             read_issue;
  logic             empty_issue;
  logic [BANKS-1:0] count_read;
  logic             window_shift;

  assign row_free = !row_ready_q && !row_pending_q;
  assign column_load = fetch_ring_q == 7'd65 && next_countable;
  assign read_issue = row_free && fetch_ring_q < 7'd64;
  assign empty_issue = row_free && fetch_ring_q == 7'd64;
  assign count_read = read_issue ? read_mask_q : '0;

  // window column j reads bank (amount + j) mod 10, column 4 being the centre
  always_comb begin
    next_amount = 4'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (next_bank_q[b]) begin
        next_amount = 4'((b + BANKS - 4) % BANKS);
      end
    end
  end

  always_comb begin
    logic [BANKS-1:0] bank;
    logic             beyond;
    load_mask = '0;
    load_read_mask = '0;
    beyond = 1'b0;
    for (int j = 0; j < COLUMNS; j++) begin
      bank = rotate_up(next_bank_q, j + BANKS - 4);
      if (j < 4) begin
        load_mask[j] = next_depth_q >= 3'(4 - j);
      end else begin
        load_mask[j] = !beyond;
        beyond = beyond || (last_column_q & bank) != '0;
      end
      if (load_mask[j]) begin
        load_read_mask = load_read_mask | bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank_q <= BANKS'(1);
      next_column_q <= 12'd0;
      next_depth_q <= 3'd0;
      pending_columns_q <= 4'd0;
      fetch_ring_q <= 7'd65;
      fetch_bank_q <= BANKS'(1);
      fetch_column_q <= 12'd0;
      fetch_depth_q <= 3'd0;
      fetch_last_q <= 1'b0;
      fetch_copy_q <= 1'b0;
      fetch_flags_q <= 3'b000;
      fetch_mask_q <= '0;
      read_mask_q <= '0;
      rotate_amount_q <= 4'd0;
    end else begin
      pending_columns_q <= pending_columns_q + 4'(column_complete) - 4'(column_load);
      if (column_load) begin
        next_bank_q <= rotate_up(next_bank_q, 1);
        next_column_q <= next_last ? 12'd0 : next_column_q + 12'd1;
        if (next_last) begin
          next_depth_q <= 3'd0;
        end else if (next_depth_q != 3'd4) begin
          next_depth_q <= next_depth_q + 3'd1;
        end
        fetch_ring_q <= 7'd0;
        fetch_bank_q <= next_bank_q;
        fetch_column_q <= next_column_q;
        fetch_depth_q <= next_depth_q;
        fetch_last_q <= next_last;
        fetch_copy_q <= (frame_copy_q & next_bank_q) != '0;
        for (int b = 0; b < BANKS; b++) begin
          if (next_bank_q[b]) begin
            fetch_flags_q <= frame_flags_q[b];
          end
        end
        fetch_mask_q <= load_mask;
        read_mask_q <= load_read_mask;
        rotate_amount_q <= next_amount;
      end else if (read_issue || empty_issue) begin
        fetch_ring_q <= fetch_ring_q + 7'd1;
      end
    end
  end

  // counting lets go of column c-4 after reading the column's last ring, and of the rest at frame end
  always_comb begin
    count_release = '0;
    if (empty_issue) begin
      for (int k = 0; k < 5; k++) begin
        if ((k == 4 || fetch_last_q) && fetch_depth_q >= 3'(k)) begin
          count_release = count_release | rotate_up(fetch_bank_q, BANKS - k);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending_q <= 1'b0;
      row_ready_q <= 1'b1;
      row_empty_q <= 1'b1;
      row_presents_q <= 1'b0;
    end else begin
      if (read_issue || empty_issue) begin
        row_empty_q <= empty_issue;
        row_presents_q <= fetch_ring_q != 7'd0;
      end
      row_pending_q <= read_issue;
      if (row_pending_q || empty_issue) begin
        row_ready_q <= 1'b1;
      end else if (window_shift) begin
        row_ready_q <= 1'b0;
      end
    end
  end

  // point of the row, read only with a presenting row
  always_ff @(posedge clk) begin
    if (read_issue || empty_issue) begin
      row_column_q <= fetch_column_q;
      row_ring_q <= 6'(fetch_ring_q - 7'd1);
      row_frame_end_q <= fetch_last_q && empty_issue;
      row_copy_q <= fetch_copy_q;
      row_flags_q <= fetch_flags_q;
    end
  end

  // bank read registers, next to the banks
  logic [63:0]      read_word [BANKS];
  logic [BANKS-1:0] read_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_read
    logic [63:0] word_q;

    clu_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (row_pending_q && read_mask_q[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[b])
    );

    always_ff @(posedge read_clk[b]) begin
      word_q <= bank_dout[b];
    end

    assign read_word[b] = word_q;
  end

  // rotation into column order, in four steps of 1, 2, 4 and 8 banks; columns outside the frame and
  // the empty row carry code 0. intensity is kept for the centre column only, because no lane reads a neighbor's
  logic [55:0] rotate_step [5][BANKS];
  logic [55:0] new_row [COLUMNS];
  logic [7:0]  new_intensity;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rotate_step[0][b] = {read_word[b][63:53], read_word[b][44:0]};
    end
    for (int step = 0; step < 4; step++) begin
      for (int b = 0; b < BANKS; b++) begin
        rotate_step[step + 1][b] = rotate_amount_q[step] ? rotate_step[step][(b + (1 << step)) % BANKS]
                                                         : rotate_step[step][b];
      end
    end
    for (int j = 0; j < COLUMNS; j++) begin
      new_row[j] = rotate_step[4][j];
      if (row_empty_q || !fetch_mask_q[j]) begin
        new_row[j][55:45] = 11'd0;
      end
    end
    new_intensity = '0;
    for (int b = 0; b < BANKS; b++) begin
      new_intensity = new_intensity | ({8{fetch_bank_q[b]}} & read_word[b][52:45]);
    end
  end

  // window registers: rows r-1, r and r+1 of the nine columns, one clock gate a column
  logic [55:0] window_q [3][COLUMNS];
  logic [7:0]  centre_intensity_q;
  logic [7:0]  below_intensity_q;
  logic        window_valid_q;
  logic        window_clk;

  assign window_shift = row_ready_q && (!window_valid_q || window_ready);

  for (genvar j = 0; j < COLUMNS; j++) begin : g_window
    logic [55:0] row_q [3];
    logic        column_clk;

    clu_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (window_shift),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      row_q[0] <= row_q[1];
      row_q[1] <= row_q[2];
      row_q[2] <= new_row[j];
    end

    for (genvar i = 0; i < 3; i++) begin : g_row
      assign window_q[i][j] = row_q[i];
    end
  end

  clu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    centre_intensity_q <= below_intensity_q;
    below_intensity_q <= new_intensity;
    window_column <= row_column_q;
    window_ring <= row_ring_q;
    window_frame_end <= row_frame_end_q;
    window_frame_copy <= row_copy_q;
    window_frame_flags <= row_flags_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
    end else if (window_shift) begin
      window_valid_q <= row_presents_q;
    end else if (window_ready) begin
      window_valid_q <= 1'b0;
    end
  end

  assign window_valid = window_valid_q;

  // slot order: dc outer, dr inner, the centre last
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      for (int i = 0; i < 3; i++) begin
        if (3 * j + i < 13) begin
          window_slot[3 * j + i] = {window_q[i][j][55:45], 8'd0, window_q[i][j][44:0]};
        end else if (3 * j + i > 13) begin
          window_slot[3 * j + i - 1] = {window_q[i][j][55:45], 8'd0, window_q[i][j][44:0]};
        end else begin
          window_slot[26] = {window_q[i][j][55:45], centre_intensity_q, window_q[i][j][44:0]};
        end
      end
    end
  end

  // formatter reads: the oldest column held, whenever counting leaves its bank alone
  localparam int PAIRS = BANKS / 2;

  logic [BANKS-1:0] format_bank_q;
  logic [BANKS-1:0] point_bank_q;
  logic             point_pending_q;
  logic [PAIRS-1:0] point_pair_q;
  logic             point_take;

  assign point_read_ready = (count_read & format_bank_q) == '0;
  assign point_take = point_read && point_read_ready;
  assign format_release = point_column_free ? format_bank_q : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_bank_q <= BANKS'(1);
      point_bank_q <= BANKS'(1);
      point_pending_q <= 1'b0;
    end else begin
      if (point_column_free) begin
        format_bank_q <= rotate_up(format_bank_q, 1);
      end
      if (point_take) begin
        point_bank_q <= format_bank_q;
      end
      point_pending_q <= point_take;
    end
  end

  // The formatter's word is registered in the channel of its bank pair, banks 2k and 2k + 1, because the bank read
  // leaves no time for the way to the formatter. A pair not read loads zero, so only an OR of the five words is left
  // after the channels, east of the array; an AND-OR select after the registers was chained from channel to channel
  // round the array's end (-2.7 ns at the slow corner, run signoff-3). A pair that held the last word loads too, to
  // clear it.
  logic [44:0]      point_word [PAIRS];
  logic [PAIRS-1:0] point_chosen;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_point
    logic [44:0] word_q;
    logic        word_clk;

    assign point_chosen[pair] = point_bank_q[2 * pair +: 2] != 2'b00;

    clu_clock_gate u_point_gate (
      .clk         (clk),
      .enable      (point_pending_q && (point_chosen[pair] || point_pair_q[pair])),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else if (point_bank_q[2 * pair + 1]) begin
        word_q <= bank_dout[2 * pair + 1][44:0];
      end else if (point_bank_q[2 * pair]) begin
        word_q <= bank_dout[2 * pair][44:0];
      end else begin
        word_q <= '0;
      end
    end

    assign point_word[pair] = word_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_pair_q <= '0;
    end else if (point_pending_q) begin
      point_pair_q <= point_chosen;
    end
  end

  // intensity and radius code stay behind, the formatter sends x, y and z only
  always_comb begin
    point_data = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      point_data[44:0] = point_data[44:0] | point_word[pair];
    end
  end

  // bank ports: a write never meets a read, because the bank being filled is outside every window
  // and older than no column the formatter reads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wen[b] = write_valid_q && write_bank_q[b];
      bank_ren[b] = count_read[b] || (point_take && format_bank_q[b]);
      bank_men[b] = bank_wen[b] || bank_ren[b];
      bank_din[b] = write_word_q;
      if (bank_wen[b]) begin
        bank_addr[b] = write_ring_q;
      end else if (count_read[b]) begin
        bank_addr[b] = fetch_ring_q[5:0];
      end else begin
        bank_addr[b] = point_ring;
      end
    end
  end

endmodule
