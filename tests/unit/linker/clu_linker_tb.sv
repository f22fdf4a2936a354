`timescale 1ns / 1ps

module clu_linker_tb;

  localparam int MAX_SLOTS = 32768;
  localparam int MAX_RECORDS = 8192;

  localparam int MODE_FAST = 0;
  localparam int MODE_STALLS = 1;
  localparam int MODE_SLOW_RECORDS = 2;

  real period_ns = 8.696;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(period_ns / 2.0) clk = !clk;

  // unit under test and its memories
  logic              count_valid;
  logic              count_ready;
  logic [11:0]       count_column;
  logic [5:0]        count_ring;
  logic              count_frame_end;
  logic [2:0]        count_frame_flags;
  logic              count_returned;
  logic              count_filler;
  logic              count_core;
  logic              count_noise;
  logic [25:0]       count_link;
  logic [2:0]        flag_a_men;
  logic [2:0]        flag_a_wen;
  logic [2:0]        flag_a_ren;
  logic [2:0][7:0]   flag_a_addr;
  logic [2:0][15:0]  flag_a_din;
  logic [2:0][15:0]  flag_a_bm;
  logic [2:0][15:0]  flag_a_dout;
  logic [2:0]        flag_b_men;
  logic [2:0]        flag_b_wen;
  logic [2:0]        flag_b_ren;
  logic [2:0][7:0]   flag_b_addr;
  logic [2:0][15:0]  flag_b_din;
  logic [2:0][15:0]  flag_b_bm;
  logic [2:0][15:0]  flag_b_dout;
  logic              mask_a_men;
  logic              mask_a_wen;
  logic              mask_a_ren;
  logic [8:0]        mask_a_addr;
  logic [31:0]       mask_a_din;
  logic [31:0]       mask_a_bm;
  logic [31:0]       mask_a_dout;
  logic              mask_b_men;
  logic              mask_b_wen;
  logic              mask_b_ren;
  logic [8:0]        mask_b_addr;
  logic [31:0]       mask_b_din;
  logic [31:0]       mask_b_bm;
  logic [31:0]       mask_b_dout;
  logic              parent_a_men;
  logic              parent_a_wen;
  logic              parent_a_ren;
  logic [8:0]        parent_a_addr;
  logic [31:0]       parent_a_din;
  logic [31:0]       parent_a_bm;
  logic [31:0]       parent_a_dout;
  logic              parent_b_men;
  logic              parent_b_wen;
  logic              parent_b_ren;
  logic [8:0]        parent_b_addr;
  logic [31:0]       parent_b_din;
  logic [31:0]       parent_b_bm;
  logic [31:0]       parent_b_dout;
  logic              labeled_valid;
  logic              labeled_ready;
  logic [2:0]        labeled_class;
  logic [8:0]        labeled_label;
  logic              labeled_filler;
  logic [5:0]        labeled_ring;
  logic              labeled_frame_end;
  logic              record_valid;
  logic              record_ready;
  logic [31:0]       record_word;
  logic              record_last;
  logic              record_retire;
  logic              retire_accepted;
  logic              overflow_event;

  clu_linker dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .port_hold         (1'b0),
    .count_valid       (count_valid),
    .count_ready       (count_ready),
    .count_column      (count_column),
    .count_ring        (count_ring),
    .count_frame_end   (count_frame_end),
    .count_frame_flags (count_frame_flags),
    .count_returned    (count_returned),
    .count_filler      (count_filler),
    .count_core        (count_core),
    .count_noise       (count_noise),
    .count_link        (count_link),
    .flag_a_men        (flag_a_men),
    .flag_a_wen        (flag_a_wen),
    .flag_a_ren        (flag_a_ren),
    .flag_a_addr       (flag_a_addr),
    .flag_a_din        (flag_a_din),
    .flag_a_bm         (flag_a_bm),
    .flag_a_dout       (flag_a_dout),
    .flag_b_men        (flag_b_men),
    .flag_b_wen        (flag_b_wen),
    .flag_b_ren        (flag_b_ren),
    .flag_b_addr       (flag_b_addr),
    .flag_b_din        (flag_b_din),
    .flag_b_bm         (flag_b_bm),
    .flag_b_dout       (flag_b_dout),
    .mask_a_men        (mask_a_men),
    .mask_a_wen        (mask_a_wen),
    .mask_a_ren        (mask_a_ren),
    .mask_a_addr       (mask_a_addr),
    .mask_a_din        (mask_a_din),
    .mask_a_bm         (mask_a_bm),
    .mask_a_dout       (mask_a_dout),
    .mask_b_men        (mask_b_men),
    .mask_b_wen        (mask_b_wen),
    .mask_b_ren        (mask_b_ren),
    .mask_b_addr       (mask_b_addr),
    .mask_b_din        (mask_b_din),
    .mask_b_bm         (mask_b_bm),
    .mask_b_dout       (mask_b_dout),
    .parent_a_men      (parent_a_men),
    .parent_a_wen      (parent_a_wen),
    .parent_a_ren      (parent_a_ren),
    .parent_a_addr     (parent_a_addr),
    .parent_a_din      (parent_a_din),
    .parent_a_bm       (parent_a_bm),
    .parent_a_dout     (parent_a_dout),
    .parent_b_men      (parent_b_men),
    .parent_b_wen      (parent_b_wen),
    .parent_b_ren      (parent_b_ren),
    .parent_b_addr     (parent_b_addr),
    .parent_b_din      (parent_b_din),
    .parent_b_bm       (parent_b_bm),
    .parent_b_dout     (parent_b_dout),
    .labeled_valid     (labeled_valid),
    .labeled_ready     (labeled_ready),
    .labeled_class     (labeled_class),
    .labeled_label     (labeled_label),
    .labeled_filler    (labeled_filler),
    .labeled_ring      (labeled_ring),
    .labeled_frame_end (labeled_frame_end),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_word       (record_word),
    .record_last       (record_last),
    .record_retire     (record_retire),
    .retire_accepted   (retire_accepted),
    .overflow_event    (overflow_event)
  );

  for (genvar bank = 0; bank < 3; bank++) begin : g_flag
    clu_sram_dp256x16 u_flag (
      .clk         (clk),
      .bist_sel    (1'b0),
      .a_men       (flag_a_men[bank]),
      .a_wen       (flag_a_wen[bank]),
      .a_ren       (flag_a_ren[bank]),
      .a_addr      (flag_a_addr[bank]),
      .a_din       (flag_a_din[bank]),
      .a_bm        (flag_a_bm[bank]),
      .a_dout      (flag_a_dout[bank]),
      .b_men       (flag_b_men[bank]),
      .b_wen       (flag_b_wen[bank]),
      .b_ren       (flag_b_ren[bank]),
      .b_addr      (flag_b_addr[bank]),
      .b_din       (flag_b_din[bank]),
      .b_bm        (flag_b_bm[bank]),
      .b_dout      (flag_b_dout[bank]),
      .bist_a_men  (1'b0),
      .bist_a_wen  (1'b0),
      .bist_a_ren  (1'b0),
      .bist_a_addr (8'd0),
      .bist_a_din  (16'd0),
      .bist_b_men  (1'b0),
      .bist_b_wen  (1'b0),
      .bist_b_ren  (1'b0),
      .bist_b_addr (8'd0),
      .bist_b_din  (16'd0)
    );
  end

  clu_sram_dp512x32 u_mask (
    .clk         (clk),
    .bist_sel    (1'b0),
    .a_men       (mask_a_men),
    .a_wen       (mask_a_wen),
    .a_ren       (mask_a_ren),
    .a_addr      (mask_a_addr),
    .a_din       (mask_a_din),
    .a_bm        (mask_a_bm),
    .a_dout      (mask_a_dout),
    .b_men       (mask_b_men),
    .b_wen       (mask_b_wen),
    .b_ren       (mask_b_ren),
    .b_addr      (mask_b_addr),
    .b_din       (mask_b_din),
    .b_bm        (mask_b_bm),
    .b_dout      (mask_b_dout),
    .bist_a_men  (1'b0),
    .bist_a_wen  (1'b0),
    .bist_a_ren  (1'b0),
    .bist_a_addr (9'd0),
    .bist_a_din  (32'd0),
    .bist_b_men  (1'b0),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (1'b0),
    .bist_b_addr (9'd0),
    .bist_b_din  (32'd0)
  );

  clu_sram_dp512x32 u_parent (
    .clk         (clk),
    .bist_sel    (1'b0),
    .a_men       (parent_a_men),
    .a_wen       (parent_a_wen),
    .a_ren       (parent_a_ren),
    .a_addr      (parent_a_addr),
    .a_din       (parent_a_din),
    .a_bm        (parent_a_bm),
    .a_dout      (parent_a_dout),
    .b_men       (parent_b_men),
    .b_wen       (parent_b_wen),
    .b_ren       (parent_b_ren),
    .b_addr      (parent_b_addr),
    .b_din       (parent_b_din),
    .b_bm        (parent_b_bm),
    .b_dout      (parent_b_dout),
    .bist_a_men  (1'b0),
    .bist_a_wen  (1'b0),
    .bist_a_ren  (1'b0),
    .bist_a_addr (9'd0),
    .bist_a_din  (32'd0),
    .bist_b_men  (1'b0),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (1'b0),
    .bist_b_addr (9'd0),
    .bist_b_din  (32'd0)
  );

  // case data
  logic [51:0] counted [0:MAX_SLOTS];
  logic [19:0] labeled_expected [0:MAX_SLOTS];
  logic [57:0] records_expected [0:MAX_RECORDS];
  logic [19:0] overflow_expected [0:1];

  int  retire_points [0:MAX_RECORDS];
  int  retire_total;
  int  retire_count;
  int  retire_ordinal [0:MAX_RECORDS];
  bit  frame_first [0:MAX_SLOTS];
  int  retire_due_index;
  int  pulses_given;
  int  count_total;
  int  labeled_total;
  int  records_total;
  int  count_index;
  int  labeled_index;
  int  record_index;
  int  overflow_seen;
  int  errors;
  int  mode;
  bit  running;
  longint cycle;
  longint first_count_cycle;
  longint last_labeled_cycle;
  longint close_cycles;
  longint retire_due [$];

  // counted slots, with gaps in the stall modes
  always @(posedge clk) begin
    if (!running) begin
      count_valid <= 1'b0;
    end else begin
      int next;
      next = count_index;
      if (count_valid && count_ready) begin
        if (count_index == 0) begin
          first_count_cycle = cycle;
        end
        next = count_index + 1;
        count_index <= next;
      end
      if (count_valid && !count_ready) begin
        count_valid <= 1'b1;
      end else if (next < count_total && (mode == MODE_FAST || $urandom_range(0, 99) >= 25)) begin
        count_valid <= 1'b1;
        {count_frame_end, count_frame_flags, count_returned, count_filler, count_core, count_noise, count_link,
         count_column, count_ring} <= counted[next + 1];
      end else begin
        count_valid <= 1'b0;
      end
    end
  end

  // labeled slots against the model
  always @(posedge clk) begin
    if (!running) begin
      labeled_ready <= 1'b0;
    end else begin
      if (labeled_valid && labeled_ready) begin
        if (labeled_index >= labeled_total) begin
          $display("labeled slot %0d beyond the %0d expected", labeled_index, labeled_total);
          errors++;
        end else if ({labeled_frame_end, labeled_ring, labeled_filler, labeled_label, labeled_class}
                     !== labeled_expected[labeled_index + 1]) begin
          if (errors < 10) begin
            $display("slot %0d: class %0d label %0d filler %0d ring %0d end %0d, expected %05x", labeled_index,
                     labeled_class, labeled_label, labeled_filler, labeled_ring, labeled_frame_end,
                     labeled_expected[labeled_index + 1]);
          end
          errors++;
        end
        // every close or release record due before this point has been accepted at the record port
        while (retire_due_index < retire_total && retire_points[retire_due_index] <= labeled_index) begin
          retire_due_index++;
        end
        if (retire_due_index > 0 && retire_ordinal[retire_due_index - 1] > pulses_given) begin
          if (errors < 10) begin
            $display("slot %0d left before %0d close or release records ahead of it were accepted", labeled_index,
                     retire_ordinal[retire_due_index - 1] - pulses_given);
          end
          errors++;
        end
        labeled_index <= labeled_index + 1;
        last_labeled_cycle = cycle;
      end
      labeled_ready <= (mode == MODE_FAST) || ($urandom_range(0, 99) < 60);
    end
  end

  // records against the model, each after exactly the labeled slots it follows
  always @(posedge clk) begin
    if (!running) begin
      record_ready <= 1'b0;
      retire_accepted <= 1'b0;
    end else begin
      if (record_valid && record_ready) begin
        if (record_index >= records_total) begin
          $display("record word %0d %08x beyond the %0d expected", record_index, record_word, records_total);
          errors++;
        end else begin
          logic [57:0] expected;
          expected = records_expected[record_index + 1];
          if ({record_retire, record_last, record_word} !== expected[33:0]) begin
            if (errors < 10) begin
              $display("record word %0d: %08x last %0d retire %0d, expected %08x last %0d retire %0d", record_index,
                       record_word, record_last, record_retire, expected[31:0], expected[32], expected[33]);
            end
            errors++;
          end
          if (labeled_index != int'(expected[57:34])) begin
            if (errors < 10) begin
              $display("record word %0d after %0d labeled slots, expected after %0d", record_index, labeled_index,
                       expected[57:34]);
            end
            errors++;
          end
        end
        if (record_word[31:29] == 3'd4) begin
          close_cycles = cycle - last_labeled_cycle;
        end
        if (record_last && record_retire) begin
          retire_due.push_back(cycle + ((mode == MODE_FAST) ? 2 : $urandom_range(1, (mode == MODE_STALLS) ? 60 : 400)));
        end
        record_index <= record_index + 1;
      end
      if (retire_due.size() > 0 && retire_due[0] <= cycle) begin
        void'(retire_due.pop_front());
        retire_accepted <= 1'b1;
        pulses_given++;
      end else begin
        retire_accepted <= 1'b0;
      end
      case (mode)
        MODE_FAST: record_ready <= 1'b1;
        MODE_STALLS: record_ready <= ($urandom_range(0, 99) < 40);
        default: record_ready <= ($urandom_range(0, 999) < 30) ? !record_ready : record_ready;
      endcase
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (running && overflow_event) begin
      overflow_seen <= overflow_seen + 1;
    end
  end

  // one scenario: reset, the whole stream, then a quiet stretch in which nothing more may leave; a scenario with a
  // cut is abandoned that many cycles after its reset, and the next scenario's reset lands in its traffic
  task automatic run_case(input string name, input int case_mode, input int cut, input string directory,
                          output bit passed, output real cycles_per_slot);
    longint limit;
    longint quiet;
    $readmemh({directory, "/", name, ".cnt.hex"}, counted);
    $readmemh({directory, "/", name, ".lab.hex"}, labeled_expected);
    $readmemh({directory, "/", name, ".rec.hex"}, records_expected);
    $readmemh({directory, "/", name, ".ovf.hex"}, overflow_expected);
    count_total = int'(counted[0]);
    labeled_total = int'(labeled_expected[0]);
    records_total = int'(records_expected[0]);
    mode = case_mode;
    count_index = 0;
    labeled_index = 0;
    record_index = 0;
    overflow_seen = 0;
    errors = 0;
    retire_due.delete();
    retire_total = 0;
    retire_due_index = 0;
    pulses_given = 0;
    // a close or release record due before the first point of a frame belongs to the closing sweep before it, which
    // the next frame's points need not wait for
    frame_first[0] = 1'b1;
    for (int index = 1; index <= labeled_total; index++) begin
      frame_first[index] = labeled_expected[index][19];
    end
    retire_count = 0;
    for (int index = 1; index <= records_total; index++) begin
      if (records_expected[index][33] && records_expected[index][32]) begin
        retire_count++;
        if (!frame_first[int'(records_expected[index][57:34])]) begin
          retire_points[retire_total] = int'(records_expected[index][57:34]);
          retire_ordinal[retire_total] = retire_count;
          retire_total++;
        end
      end
    end
    first_count_cycle = 0;
    last_labeled_cycle = 0;

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    if (count_ready || labeled_valid || record_valid) begin
      $display("%s: a port is open during reset", name);
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    running = 1'b1;

    limit = cycle + ((cut > 0) ? longint'(cut) : 200000 + 400 * longint'(count_total));
    while ((labeled_index < labeled_total || record_index < records_total || count_index < count_total)
           && cycle < limit && errors < 20) begin
      @(posedge clk);
    end
    if (cut > 0) begin
      running = 1'b0;
      @(posedge clk);
      passed = (errors == 0);
      cycles_per_slot = 0.0;
      return;
    end
    if (cycle >= limit) begin
      $display("%s: time-out with %0d of %0d slots in, %0d of %0d labeled out, %0d of %0d record words out", name,
               count_index, count_total, labeled_index, labeled_total, record_index, records_total);
      errors++;
    end
    quiet = cycle + 2000;
    while (cycle < quiet) begin
      @(posedge clk);
      if (labeled_valid || record_valid) begin
        $display("%s: output after the last expected word (labeled %0d, record %0d %08x)", name, labeled_valid,
                 record_valid, record_word);
        errors++;
        break;
      end
    end
    if (overflow_seen != int'(overflow_expected[1])) begin
      $display("%s: %0d overflow events, expected %0d", name, overflow_seen, overflow_expected[1]);
      errors++;
    end
    running = 1'b0;
    @(posedge clk);

    cycles_per_slot = real'(last_labeled_cycle - first_count_cycle) / real'(count_total);
    passed = (errors == 0);
  endtask

  initial begin
    string directory;
    string only;
    string names [$];
    int modes [$];
    int cuts [$];
    int passed_count;
    int failed_count;
    real figure;
    longint close_figure;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "build/linker/cases";
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end

    names = '{"dense", "dense", "merge_pairs", "merge_pairs", "scenes", "scenes", "exhaustion", "exhaustion", "wall",
              "sparse", "malformed", "sparse_links", "tiny_frames", "tiny_frames", "scenes", "exhaustion", "dense",
              "exhaustion"};
    modes = '{MODE_FAST, MODE_STALLS, MODE_FAST, MODE_STALLS, MODE_STALLS, MODE_SLOW_RECORDS, MODE_FAST,
              MODE_SLOW_RECORDS, MODE_FAST, MODE_FAST, MODE_STALLS, MODE_STALLS, MODE_FAST, MODE_STALLS,
              MODE_STALLS, MODE_FAST, MODE_STALLS, MODE_FAST};
    cuts = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 23000, 0, 300, 0};
    passed_count = 0;
    failed_count = 0;
    running = 1'b0;
    cycle = 0;

    if ($value$plusargs("only=%s", only)) begin
      for (int index = names.size() - 1; index >= 0; index--) begin
        if (names[index] != only) begin
          names.delete(index);
          modes.delete(index);
          cuts.delete(index);
        end
      end
    end

    for (int index = 0; index < names.size(); index++) begin
      bit passed;
      real cycles_per_slot;
      run_case(names[index], modes[index], cuts[index], directory, passed, cycles_per_slot);
      if (cuts[index] > 0) begin
        $display("%-12s mode %0d: %s, reset %0d cycles in with %0d slots in and %0d labeled out", names[index],
                 modes[index], passed ? "pass" : "FAIL", cuts[index], count_index, labeled_index);
      end else begin
        $display("%-12s mode %0d: %s, %0d slots, %0d record words, %.2f cycles a slot", names[index], modes[index],
                 passed ? "pass" : "FAIL", count_total, records_total, cycles_per_slot);
      end
      if (passed) begin
        passed_count++;
      end else begin
        failed_count++;
      end
      if (index == 0) begin
        figure = cycles_per_slot;
        close_figure = close_cycles;
      end
    end

    $display("FIGURE linker_cycles_per_slot_dense %.2f", figure);
    $display("FIGURE linker_closing_cycles_dense %0d", close_figure);
    $display("%0d passed, %0d failed", passed_count, failed_count);
    $finish;
  end

endmodule
