`timescale 1ns / 1ps

module noddy_clu_tb;

  import clu_memory_watch::*;

  localparam int MAX_BEATS = 1 << 19;
  localparam int MAX_RECORDS = 1 << 16;
  localparam int MAX_READS = 1 << 10;
  localparam int SHOWN = 6;
  localparam int STALL_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 100;
  localparam int KPOINT_LIMIT = 11000;
  localparam int LINKER_KPOINT_LIMIT = 8000;
  localparam int LONG_FRAME_COLUMNS = 257;
  localparam int BIST_POLLS = 1000;
  localparam int FRAME_SLOTS = 4096 * 64;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_STAT = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0110;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0c10_d001;
  localparam real TCK_PERIOD_NS = 40.0;
  localparam real TCK_ALIGN_NS = 2.0;

  // The ports close on edge E, where the controller takes the start. Its first command is registered on E + 1 and
  // copied beside the macros on E + 2, so the 10,240 operations of the march fall on E + 3 to E + 10,242. The last
  // read is registered on E + 10,243 and compared on E + 10,244, and done rises on E + 10,245.
  localparam int BIST_DONE_CYCLES = 10245;
  localparam int MEMORIES = 15;

  localparam logic [8:0] OVERFLOW_LABEL = 9'd511;
  localparam logic [63:0] PROBE_POINT = 64'h0020_0000_0000_0001;

  typedef enum int {
    GAP_NONE,
    GAP_RANDOM,
    GAP_SENSOR
  } gap_mode_t;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_pt_tdata;
  logic        m_axis_pt_tlast;
  logic        m_axis_pt_tvalid;
  logic        m_axis_pt_tready = 1'b0;
  logic [31:0] m_axis_rec_tdata;
  logic        m_axis_rec_tlast;
  logic        m_axis_rec_tvalid;
  logic        m_axis_rec_tready = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        trst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  noddy_clu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .m_axis_pt_tdata   (m_axis_pt_tdata),
    .m_axis_pt_tlast   (m_axis_pt_tlast),
    .m_axis_pt_tvalid  (m_axis_pt_tvalid),
    .m_axis_pt_tready  (m_axis_pt_tready),
    .m_axis_rec_tdata  (m_axis_rec_tdata),
    .m_axis_rec_tlast  (m_axis_rec_tlast),
    .m_axis_rec_tvalid (m_axis_rec_tvalid),
    .m_axis_rec_tready (m_axis_rec_tready),
    .tck               (tck),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .trst_n            (trst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // clocks
  real period_ns = 8.696;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tck is started off the clk grid on purpose, so the two never keep a fixed phase
  real    tck_phase_ns = 0.0;
  real    tck_hold_ns = 0.0;
  bit     tck_align = 1'b0;
  longint tck_align_edge = 0;
  bit     tck_align_late = 1'b0;
  longint edge_count = 0;

  initial begin
    void'($value$plusargs("tck_phase_ns=%f", tck_phase_ns));
    #13.1;
    forever begin
      #(TCK_PERIOD_NS / 2.0) tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0) tck = 1'b0;

      // low phase stretched on request, to a set phase of clk after a set clk edge, or by a set time
      if (tck_align) begin
        tck_align_late = tck_align_edge > 0 && edge_count >= tck_align_edge;
        while (edge_count < tck_align_edge) @(posedge clk);
        @(posedge clk);
        #(TCK_ALIGN_NS);
        tck_align = 1'b0;
      end
      if (tck_hold_ns > 0.0) begin
        #(tck_hold_ns);
        tck_hold_ns = 0.0;
      end
    end
  end

  real tck_rise_ns = 0.0;

  always @(posedge tck) tck_rise_ns = $realtime;

  // case files
  string       case_directory = "tests/cases";
  string       case_name = "";
  logic [67:0] in_file [MAX_BEATS + 1];
  logic [67:0] pt_file [MAX_BEATS + 1];
  logic [59:0] rec_file [MAX_RECORDS + 1];
  logic [31:0] rb_file [MAX_READS + 1];
  int          in_count = 0;
  int          pt_count = 0;
  int          rec_count = 0;
  int          rb_count = 0;

  // run state (edge_count is declared ahead of the tck generator, which reads it)
  longint watchdog_limit = 0;
  int     edges_since_reset = 1 << 20;
  int     error_count = 0;
  int     shown_errors = 0;
  int     reset_left = 0;
  bit     case_armed = 1'b0;
  bit     case_running = 1'b0;
  bit     case_done = 1'b0;
  bit     input_running = 1'b0;
  bit     discard_outputs = 1'b0;
  bit     ports_closed = 1'b0;
  bit     probe_valid = 1'b0;
  bit     ready_seen = 1'b0;

  // traffic policy
  gap_mode_t gap_mode = GAP_NONE;
  int        gap_percent = 0;
  int        gap_longest = 0;
  int        pt_ready_percent = 100;
  int        rec_ready_percent = 100;
  longint    pt_stall_start = 0;
  longint    pt_stall_length = 0;
  longint    rec_stall_start = 0;
  longint    rec_stall_length = 0;

  // case progress
  int          in_next = 0;
  int          pt_next = 0;
  int          rec_next = 0;
  int          rb_next = 0;
  int          gap_left = 0;
  int          read_packets = 0;
  int          drain_left = 0;
  int          idle_cycles = 0;
  int          frame_slot = 0;
  int          frames_ended = 0;
  int          case_errors = 0;
  int          case_error_base = 0;
  longint      case_start_edge = 0;
  longint      first_in_edge = -1;
  longint      last_pt_edge = -1;
  bit          in_transfer = 1'b0;
  bit          pt_holding = 1'b0;
  bit          rec_holding = 1'b0;
  logic [64:0] pt_held = '0;
  logic [32:0] rec_held = '0;
  bit          rec_inside = 1'b0;
  bit          rec_readback = 1'b0;
  logic [31:0] rec_first_word = '0;
  int          overflow_points = 0;
  int          status_reads = 0;
  int          status_overflow_reads = 0;
  int          overflow_end_records = 0;

  // tracker view
  int union_parent [MAX_BEATS];
  int union_size [MAX_BEATS];
  int rec_deadline [MAX_RECORDS + 1];
  int expected_root [MAX_BEATS];
  int label_node [512];
  bit label_merged [512];

  // test access port timing
  typedef enum int {
    POLL_NONE,
    POLL_LAST_LOW,
    POLL_FIRST_HIGH
  } bist_poll_t;

  longint     poll_edge = 0;
  longint     bist_start_edge = 0;
  longint     bist_take_edge = -1;
  longint     bist_done_edge = -1;
  bit         bist_watch = 1'b0;
  bit         bist_timed = 1'b0;
  bist_poll_t bist_poll = POLL_NONE;
  real        done_visible_ns = 0.0;
  logic [14:0] expected_fail = '0;

  longint last_open_edge = -1;

  function automatic void report(string message);
    error_count++;
    if (shown_errors < 40) begin
      $display("error: %s at edge %0d (case %s)", message, edge_count, case_name);
      shown_errors++;
    end
  endfunction

  function automatic void extend_watchdog(longint cycles);
    if (watchdog_limit < edge_count) watchdog_limit = edge_count;
    watchdog_limit += cycles;
  endfunction

  function automatic void fail_now(string message);
    $display("error: %s at edge %0d (case %s)", message, edge_count, case_name);
    $display("case %s stopped with %0d of %0d beats in, %0d of %0d points, %0d of %0d record words, %0d of %0d read-backs",
             case_name, in_next, in_count, pt_next, pt_count, rec_next, rec_count, rb_next, rb_count);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic longint edge_at(realtime at_ns);
    return longint'(at_ns / period_ns + 0.5);
  endfunction

  // union of point indices, the smallest index is the root
  function automatic int cluster_of(int node);
    while (union_parent[node] != node) begin
      union_parent[node] = union_parent[union_parent[node]];
      node = union_parent[node];
    end
    return node;
  endfunction

  function automatic void cluster_join(int first, int second);
    int first_root;
    int second_root;
    first_root = cluster_of(first);
    second_root = cluster_of(second);
    if (first_root == second_root) return;
    if (first_root < second_root) begin
      union_parent[second_root] = first_root;
      union_size[first_root] += union_size[second_root];
    end else begin
      union_parent[first_root] = second_root;
      union_size[second_root] += union_size[first_root];
    end
  endfunction

  function automatic void tracker_clear();
    for (int label = 0; label < 512; label++) begin
      label_node[label] = -1;
      label_merged[label] = 1'b0;
    end
  endfunction

  function automatic bit named_label(logic [8:0] label);
    return label != 9'd0 && label != OVERFLOW_LABEL;
  endfunction

  function automatic void tracker_point(int index, logic [8:0] label, string source);
    union_parent[index] = index;
    union_size[index] = 1;
    if (!named_label(label)) return;
    if (label_merged[label])
      report($sformatf("%s point %0d carries label %0d after its merge record", source, index, label));
    if (label_node[label] < 0) label_node[label] = index;
    else cluster_join(label_node[label], index);
  endfunction

  // every point that joins a root adds one to its count, so a close record counts the points seen in its cluster
  function automatic void check_count(logic [8:0] root, logic [17:0] count, string source);
    int seen;
    seen = label_node[root] < 0 ? 0 : union_size[cluster_of(label_node[root])];
    if (count == '1 ? seen < int'(count) : seen != int'(count))
      report($sformatf("%s close record of root %0d counts %0d points, the point stream gave it %0d", source, root,
                       count, seen));
  endfunction

  function automatic void tracker_record(logic [31:0] word, string source);
    logic [8:0] merged;
    logic [8:0] survivor;
    logic [8:0] retired;
    case (word[31:29])
      3'd1: begin
        merged = word[26:18];
        survivor = word[8:0];
        if (!named_label(merged) || !named_label(survivor) || merged <= survivor) begin
          report($sformatf("%s merge record %h names labels %0d and %0d", source, word, merged, survivor));
          return;
        end
        if (label_node[merged] >= 0) begin
          if (label_node[survivor] < 0) label_node[survivor] = label_node[merged];
          else cluster_join(label_node[survivor], label_node[merged]);
        end
        label_node[merged] = -1;
        label_merged[merged] = 1'b1;
      end
      3'd2, 3'd3: begin
        retired = (word[31:29] == 3'd2) ? word[8:0] : word[28:20];
        if (!named_label(retired)) begin
          report($sformatf("%s record %h retires label %0d", source, word, retired));
          return;
        end
        if (word[31:29] == 3'd3) check_count(retired, word[17:0], source);
        label_node[retired] = -1;
        label_merged[retired] = 1'b0;
      end
      3'd4: ;
      default: report($sformatf("%s record %h has kind %0d", source, word, word[31:29]));
    endcase
  endfunction

  // a sweep record must leave before the point of its own slot, where its label may be issued again; closing-sweep
  // and end records sit on a frame boundary and have no such limit
  function automatic void record_deadlines();
    bit          boundary [MAX_BEATS + 1];
    bit          open_record;
    logic [31:0] first_word;
    int          points_before;
    foreach (boundary[index]) boundary[index] = 1'b0;
    for (int point = 0; point < pt_count; point++) if (pt_file[point + 1][64]) boundary[point + 1] = 1'b1;
    open_record = 1'b0;
    first_word = '0;
    for (int record = 1; record <= rec_count; record++) begin
      if (!open_record) first_word = rec_file[record][31:0];
      open_record = !rec_file[record][32];
      points_before = int'(rec_file[record][59:36]);
      rec_deadline[record] = -1;
      if ((first_word[31:29] == 3'd2 || first_word[31:29] == 3'd3) && points_before <= pt_count && !boundary[points_before])
        rec_deadline[record] = points_before;
    end
  endfunction

  // expected clusters from the model's streams, each record placed after its points_before points
  function automatic void expected_clusters();
    int          record;
    bit          open_record;
    logic [31:0] first_word;
    record = 1;
    open_record = 1'b0;
    first_word = '0;
    tracker_clear();
    for (int point = 0; point <= pt_count; point++) begin
      while (record <= rec_count && int'(rec_file[record][59:36]) <= point) begin
        if (!open_record) first_word = rec_file[record][31:0];
        open_record = !rec_file[record][32];
        if (!open_record) tracker_record(first_word, "model");
        record++;
      end
      if (point < pt_count) tracker_point(point, pt_file[point + 1][56:48], "model");
    end
    if (record <= rec_count) report($sformatf("model record %0d needs more points than the case has", record));
    for (int point = 0; point < pt_count; point++) expected_root[point] = cluster_of(point);
    tracker_clear();
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void load_case(string name);
    string base;
    case_name = name;
    base = {case_directory, "/", name};
    if (!file_exists({base, ".in.hex"}) || !file_exists({base, ".pt.hex"}) || !file_exists({base, ".rec.hex"})
        || !file_exists({base, ".rb.hex"}))
      fail_now($sformatf("case files %s.{in,pt,rec,rb}.hex are missing", base));
    $readmemh({base, ".in.hex"}, in_file);
    $readmemh({base, ".pt.hex"}, pt_file);
    $readmemh({base, ".rec.hex"}, rec_file);
    $readmemh({base, ".rb.hex"}, rb_file);
    in_count = int'(in_file[0]);
    pt_count = int'(pt_file[0]);
    rec_count = int'(rec_file[0]);
    rb_count = int'(rb_file[0]);
    if (in_count <= 0 || in_count > MAX_BEATS || pt_count <= 0 || pt_count > MAX_BEATS || rec_count < 0
        || rec_count > MAX_RECORDS || rb_count < 0 || rb_count > MAX_READS)
      fail_now($sformatf("case %s has sizes %0d, %0d, %0d, %0d outside the bench's arrays", name, in_count,
                         pt_count, rec_count, rb_count));
    record_deadlines();
    expected_clusters();
    extend_watchdog(60 * longint'(in_count > pt_count ? in_count : pt_count) + 40000);
  endfunction

  // traffic policy
  function automatic void set_traffic(gap_mode_t gaps, int gap_chance, int pt_ready_chance, int rec_ready_chance);
    gap_mode = gaps;
    gap_percent = gap_chance;
    gap_longest = 12;
    pt_ready_percent = pt_ready_chance;
    rec_ready_percent = rec_ready_chance;
    pt_stall_length = 0;
    rec_stall_length = 0;
  endfunction

  function automatic int draw_gap();
    case (gap_mode)
      GAP_RANDOM: return ($urandom_range(99) < gap_percent) ? int'($urandom_range(gap_longest, 1)) : 0;
      // idle 0 to 167 cycles after one point in four, so one point per 21.9 cycles on average
      GAP_SENSOR: return ($urandom_range(3) == 0) ? int'($urandom_range(167)) : 0;
      default: return 0;
    endcase
  endfunction

  function automatic bit draw_ready(int percent, longint stall_start, longint stall_length);
    longint since;
    since = edge_count - case_start_edge;
    if (stall_length > 0 && since >= stall_start && since < stall_start + stall_length) return 1'b0;
    return $urandom_range(99) < percent;
  endfunction

  function automatic void start_case();
    in_next = 0;
    pt_next = 0;
    rec_next = 0;
    rb_next = 0;
    gap_left = 0;
    read_packets = 0;
    drain_left = DRAIN_CYCLES;
    idle_cycles = 0;
    frame_slot = 0;
    frames_ended = 0;
    case_error_base = error_count;
    case_start_edge = edge_count;
    first_in_edge = -1;
    last_pt_edge = -1;
    rec_inside = 1'b0;
    overflow_points = 0;
    status_reads = 0;
    status_overflow_reads = 0;
    overflow_end_records = 0;
    tracker_clear();
    case_done = 1'b0;
    case_running = 1'b1;
    input_running = 1'b1;
  endfunction

  // drive, a quarter period after the falling edge
  function automatic void drive_cycle();
    if (reset_left > 0) begin
      if (rst_n) begin
        case_running = 1'b0;
        input_running = 1'b0;
        discard_outputs = 1'b0;
        ports_closed = 1'b0;
        probe_valid = 1'b0;
        pt_holding = 1'b0;
        rec_holding = 1'b0;
        ready_seen = 1'b0;
      end
      rst_n = 1'b0;
      reset_left--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      if (case_armed) begin
        case_armed = 1'b0;
        start_case();
      end
    end

    if (discard_outputs) begin
      if (in_transfer) s_axis_tvalid = 1'b0;
    end else if (input_running) begin
      if (!s_axis_tvalid || in_transfer) begin
        s_axis_tvalid = 1'b0;
        if (gap_left > 0) gap_left--;
        else if (in_next < in_count) begin
          s_axis_tdata = in_file[in_next + 1][63:0];
          s_axis_tlast = in_file[in_next + 1][64];
          s_axis_tuser = in_file[in_next + 1][66:65];
          s_axis_tvalid = 1'b1;
        end
      end
    end else begin
      s_axis_tvalid = probe_valid;
      s_axis_tdata = PROBE_POINT;
      s_axis_tuser = 2'b01;
      s_axis_tlast = 1'b0;
    end

    if (case_running || discard_outputs) begin
      m_axis_pt_tready = draw_ready(pt_ready_percent, pt_stall_start, pt_stall_length);
      m_axis_rec_tready = draw_ready(rec_ready_percent, rec_stall_start, rec_stall_length);
    end else begin
      m_axis_pt_tready = 1'b1;
      m_axis_rec_tready = 1'b1;
    end
  endfunction

  function automatic void check_point(logic [63:0] word, logic last);
    logic [64:0] expected;
    logic [2:0]  point_class;
    logic [8:0]  label;
    if (pt_next >= pt_count) begin
      report($sformatf("extra point %0d: %h last %0d", pt_next, word, last));
      return;
    end
    if (rec_next < rec_count && rec_deadline[rec_next + 1] >= 0 && rec_deadline[rec_next + 1] <= pt_next)
      report($sformatf("point %0d left while sweep record word %0d, due before point %0d, waited", pt_next, rec_next,
                       rec_deadline[rec_next + 1]));
    expected = pt_file[pt_next + 1][64:0];
    if ({last, word} !== expected)
      report($sformatf("point %0d: got %h last %0d, expected %h last %0d", pt_next, word, last, expected[63:0],
                       expected[64]));

    // rules the model is not needed for
    point_class = word[47:45];
    label = word[56:48];
    if ((point_class == 3'd3 || point_class == 3'd4) != (label != 9'd0))
      report($sformatf("point %0d: class %0d with label %0d", pt_next, point_class, label));
    if (word[57] && (word[44:0] != '0 || point_class != 3'd0))
      report($sformatf("point %0d: filler slot %h has data or a class", pt_next, word));
    if (int'(word[63:58]) != frame_slot % 64)
      report($sformatf("point %0d: ring %0d where %0d was due", pt_next, word[63:58], frame_slot % 64));
    if (last && frame_slot % 64 != 63)
      report($sformatf("point %0d: frame ends at ring %0d", pt_next, frame_slot % 64));
    frame_slot = last ? 0 : frame_slot + 1;
    if (label == OVERFLOW_LABEL) overflow_points++;

    tracker_point(pt_next, label, "design");
    pt_next++;
    last_pt_edge = edge_count + 1;
  endfunction

  function automatic void check_record(logic [31:0] word, logic last, int points_before, int reads_before);
    logic [59:0] expected;
    if (!rec_inside) begin
      rec_first_word = word;
      rec_readback = word[31:29] == 3'd5;
    end
    rec_inside = !last;

    if (rec_readback) begin
      if (!last) report($sformatf("read-back record %h has a second word", word));
      if (rb_next >= rb_count) report($sformatf("extra read-back %0d: %h", rb_next, word));
      else if (word !== rb_file[rb_next + 1])
        report($sformatf("read-back %0d: got %h, expected %h", rb_next, word, rb_file[rb_next + 1]));
      if (rb_next >= reads_before)
        report($sformatf("read-back %0d left before its read packet was accepted", rb_next));
      if (word[28:24] == 5'd5) begin
        status_reads++;
        if (word[0]) status_overflow_reads++;
      end
      rb_next++;
      return;
    end

    if (rec_next >= rec_count) report($sformatf("extra record word %0d: %h last %0d", rec_next, word, last));
    else begin
      expected = rec_file[rec_next + 1];
      if ({last, word} !== expected[32:0])
        report($sformatf("record word %0d: got %h last %0d, expected %h last %0d", rec_next, word, last,
                         expected[31:0], expected[32]));
      if (points_before < int'(expected[59:36]))
        report($sformatf("record word %0d left after %0d points, not before %0d were accepted", rec_next,
                         points_before, expected[59:36]));
    end
    rec_next++;

    if (!last) return;
    if (rec_first_word[31:29] == 3'd4) begin
      if (int'(rec_first_word[23:12]) != frames_ended % 4096)
        report($sformatf("end record %h gives frame %0d, expected %0d", rec_first_word, rec_first_word[23:12],
                         frames_ended % 4096));
      if (rec_first_word[28]) overflow_end_records++;
      frames_ended++;
    end
    tracker_record(rec_first_word, "design");
  endfunction

  // sample, a quarter period before the rising edge; every transfer judged here takes place on that edge
  function automatic void sample_cycle();
    bit in_reset;
    bit pt_transfer;
    bit rec_transfer;
    int points_before;
    int reads_before;

    in_reset = !rst_n || edges_since_reset < 2;
    in_transfer = rst_n && s_axis_tvalid && s_axis_tready;
    pt_transfer = rst_n && m_axis_pt_tvalid && m_axis_pt_tready;
    rec_transfer = rst_n && m_axis_rec_tvalid && m_axis_rec_tready;

    // closed ports
    if (in_reset) begin
      if (s_axis_tready !== 1'b0 || m_axis_pt_tvalid !== 1'b0 || m_axis_rec_tvalid !== 1'b0)
        report($sformatf("port open while the clk domain is in reset (tready %b, pt valid %b, rec valid %b)",
                         s_axis_tready, m_axis_pt_tvalid, m_axis_rec_tvalid));
      pt_holding = 1'b0;
      rec_holding = 1'b0;
      in_transfer = 1'b0;
      return;
    end
    if (bist_watch && bist_take_edge < 0 && s_axis_tready === 1'b0) bist_take_edge = edge_count;
    if (bist_watch && (s_axis_tready !== 1'b0 || m_axis_pt_tvalid !== 1'b0 || m_axis_rec_tvalid !== 1'b0))
      last_open_edge = edge_count + 1;
    if (ports_closed && (s_axis_tready !== 1'b0 || m_axis_pt_tvalid !== 1'b0 || m_axis_rec_tvalid !== 1'b0))
      report($sformatf("port open while BIST holds the macros (tready %b, pt valid %b, rec valid %b)",
                       s_axis_tready, m_axis_pt_tvalid, m_axis_rec_tvalid));
    if (s_axis_tready === 1'b1) ready_seen = 1'b1;
    if (edges_since_reset == 6 && !ready_seen && !ports_closed)
      report("s_axis_tready still low four cycles after the reset was released");

    // held outputs, which a BIST start may withdraw as it closes the ports
    if (pt_holding && !ports_closed && !(bist_watch && m_axis_pt_tvalid === 1'b0)
        && (m_axis_pt_tvalid !== 1'b1 || {m_axis_pt_tlast, m_axis_pt_tdata} !== pt_held))
      report($sformatf("labeled point %h withdrawn or changed before its transfer", pt_held[63:0]));
    if (rec_holding && !ports_closed && !(bist_watch && m_axis_rec_tvalid === 1'b0)
        && (m_axis_rec_tvalid !== 1'b1 || {m_axis_rec_tlast, m_axis_rec_tdata} !== rec_held))
      report($sformatf("record word %h withdrawn or changed before its transfer", rec_held[31:0]));
    pt_holding = m_axis_pt_tvalid === 1'b1 && !pt_transfer;
    rec_holding = m_axis_rec_tvalid === 1'b1 && !rec_transfer;
    pt_held = {m_axis_pt_tlast, m_axis_pt_tdata};
    rec_held = {m_axis_rec_tlast, m_axis_rec_tdata};

    // input
    reads_before = read_packets;
    if (in_transfer) begin
      if (input_running) begin
        if (first_in_edge < 0) first_in_edge = edge_count + 1;
        if (s_axis_tdata[63] && s_axis_tdata[62]) read_packets++;
        in_next++;
        gap_left = draw_gap();
      end else if (probe_valid) report("point accepted while BIST holds the macros");
    end

    // outputs, points ahead of records so that a record is never credited with a point on its own edge
    points_before = pt_next;
    if (discard_outputs) return;
    if ((pt_transfer || rec_transfer) && !case_running) begin
      report($sformatf("output outside a case (point %b %h, record %b %h)", pt_transfer, m_axis_pt_tdata,
                       rec_transfer, m_axis_rec_tdata));
      return;
    end
    if (pt_transfer) check_point(m_axis_pt_tdata, m_axis_pt_tlast);
    if (rec_transfer) check_record(m_axis_rec_tdata, m_axis_rec_tlast, points_before, reads_before);
    if (!case_running) return;

    // progress
    if (in_transfer || pt_transfer || rec_transfer) idle_cycles = 0;
    else idle_cycles++;
    if (idle_cycles > STALL_LIMIT) fail_now($sformatf("no transfer on any port for %0d cycles", STALL_LIMIT));

    if (in_next == in_count && pt_next >= pt_count && rec_next >= rec_count && rb_next >= rb_count && !rec_inside) begin
      if (drain_left > 0) drain_left--;
      else begin
        case_running = 1'b0;
        input_running = 1'b0;
        case_done = 1'b1;
      end
    end
  endfunction

  always @(negedge clk) begin
    drive_cycle();
    #(period_ns / 4.0);
    sample_cycle();
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (watchdog_limit > 0 && edge_count > watchdog_limit)
      fail_now($sformatf("watchdog: %0d cycles", edge_count));
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) edges_since_reset <= 0;
    else if (edges_since_reset < 1000) edges_since_reset <= edges_since_reset + 1;
  end

  // case runs
  task automatic arm_case(int reset_cycles);
    @(posedge clk);
    case_done = 1'b0;
    case_armed = 1'b1;
    reset_left = reset_cycles;
  endtask

  function automatic void finish_case();
    int mismatches;
    mismatches = 0;
    for (int point = 0; point < pt_count; point++) begin
      if (cluster_of(point) != expected_root[point]) begin
        if (mismatches < SHOWN)
          $display("error: tracker puts point %0d with point %0d, the model with point %0d", point, cluster_of(point),
                   expected_root[point]);
        mismatches++;
      end
    end
    if (mismatches > 0) report($sformatf("%0d points in another cluster than the model's", mismatches));
    case_errors = error_count - case_error_base;
    $display("case %s: %0d beats, %0d points, %0d record words, %0d read-backs, %0d cycles, %0d errors", case_name,
             in_count, pt_count, rec_count, rb_count, edge_count - case_start_edge, case_errors);
  endfunction

  // loading and judging a case are long, so one process does both for every caller to keep the build small
  typedef enum int {
    SERVICE_IDLE,
    SERVICE_LOAD,
    SERVICE_FINISH
  } service_t;

  service_t service = SERVICE_IDLE;
  string    service_case = "";

  initial begin
    forever begin
      wait (service != SERVICE_IDLE);
      if (service == SERVICE_LOAD) load_case(service_case);
      else finish_case();
      service = SERVICE_IDLE;
    end
  end

  task automatic case_load(string name);
    @(posedge clk);
    service_case = name;
    service = SERVICE_LOAD;
    wait (service == SERVICE_IDLE);
  endtask

  task automatic case_finish();
    wait (case_done);
    @(posedge clk);
    service = SERVICE_FINISH;
    wait (service == SERVICE_IDLE);
  endtask

  task automatic run_case(string name);
    case_load(name);
    arm_case(4);
    case_finish();
  endtask

  // test access port, one scan at a time, driven on the falling edge of tck and sampled on the rising edge
  typedef enum int {
    TAP_RESET,
    TAP_RETURN,
    TAP_INSTRUCTION,
    TAP_DATA
  } tap_command_t;

  tap_command_t tap_command = TAP_RESET;
  bit           tap_busy = 1'b0;
  int           tap_width = 0;
  int           tap_pause = -1;
  real          tap_capture_ns = 0.0;
  logic [31:0]  tap_data_in = '0;
  logic [31:0]  tap_data_out = '0;
  event         tap_data_select;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    #2.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  initial begin
    logic unused;
    forever begin
      wait (tap_busy);
      tap_data_out = '0;
      if (tap_command == TAP_RESET || tap_command == TAP_RETURN) begin
        if (tap_command == TAP_RESET) begin
          trst_n = 1'b0;
          tms = 1'b1;
          repeat (3) @(negedge tck);
          trst_n = 1'b1;
        end
        repeat (5) tap_step(1'b1, 1'b0, unused);
      end else begin
        tap_step(1'b1, 1'b0, unused);
        if (tap_command == TAP_DATA) -> tap_data_select;
        if (tap_command == TAP_INSTRUCTION) tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);

        // a scan of no bits goes from capture straight to exit1
        tap_step(tap_width == 0, 1'b0, unused);
        tap_capture_ns = $realtime;
        for (int index = 0; index < tap_width; index++) begin
          tap_step(index == tap_width - 1 || index == tap_pause, tap_data_in[index], tap_data_out[index]);
          if (index == tap_pause) begin
            tap_step(1'b0, 1'b0, unused);
            tap_step(1'b0, 1'b0, unused);
            tap_step(1'b1, 1'b0, unused);
            if (index < tap_width - 1) tap_step(1'b0, 1'b0, unused);
          end
        end
        tap_step(1'b1, 1'b0, unused);
      end
      tap_step(1'b0, 1'b0, unused);
      tap_busy = 1'b0;
    end
  end

  task automatic tap_run(input tap_command_t command, input int width, input logic [31:0] data,
                         output logic [31:0] captured);
    tap_command = command;
    tap_width = width;
    tap_data_in = data;
    tap_busy = 1'b1;
    wait (!tap_busy);
    captured = tap_data_out;
  endtask

  task automatic tap_reset();
    logic [31:0] unused;
    tap_run(TAP_RESET, 0, '0, unused);
  endtask

  // five tms ones reach Test-Logic-Reset from any state, with trst_n left alone
  task automatic tap_return();
    logic [31:0] unused;
    tap_run(TAP_RETURN, 0, '0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] data;
    tap_run(TAP_INSTRUCTION, 4, {28'd0, code}, data);
    captured = data[3:0];
  endtask

  task automatic tap_dr(input int width, input logic [31:0] data, output logic [31:0] captured);
    tap_run(TAP_DATA, width, data, captured);
  endtask

  task automatic select_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== IR_CAPTURE) report($sformatf("instruction register captured %b, not %b", captured, IR_CAPTURE));
  endtask

  task automatic check_idcode();
    logic [31:0] idcode;
    tap_dr(32, '0, idcode);
    if (idcode !== IDCODE_VALUE) report($sformatf("IDCODE reads %h, not %h", idcode, IDCODE_VALUE));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [31:0] sent;
    logic [31:0] received;
    sent = 32'h0000_00b2;
    select_instruction(code);
    tap_dr(9, sent, received);
    if (received[8:0] !== {sent[7:0], 1'b0})
      report($sformatf("instruction %b: bypass returned %b for %b", code, received[8:0], sent[8:0]));
  endtask

  // scans through pause: after bit 1 of an instruction and bit 15 of IDCODE, resuming the shift, and after the last
  // bit of BYPASS and of its instruction, going on to update; then a capture with no shift in each register
  task automatic check_paused_scans();
    logic [31:0] captured;
    tap_pause = 1;
    tap_ir(IR_IDCODE, captured[3:0]);
    if (captured[3:0] !== IR_CAPTURE) report($sformatf("paused instruction scan captured %b", captured[3:0]));
    tap_pause = 15;
    check_idcode();
    tap_pause = 3;
    tap_ir(IR_BYPASS, captured[3:0]);
    if (captured[3:0] !== IR_CAPTURE)
      report($sformatf("instruction scan paused at its end captured %b", captured[3:0]));
    tap_pause = 8;
    tap_dr(9, 32'h0000_0165, captured);
    if (captured[8:0] !== 9'h0ca) report($sformatf("bypass scan paused at its end returned %b", captured[8:0]));
    tap_pause = -1;

    // capture and update with nothing shifted keep the captured value: IDCODE in place of BYPASS from the
    // instruction register, and the start level 0 from BIST_CTRL
    tap_run(TAP_INSTRUCTION, 0, '0, captured);
    check_idcode();
    select_instruction(IR_BIST_CTRL);
    tap_dr(0, '0, captured);
    repeat (50) @(posedge clk);
    if (s_axis_tready !== 1'b1) report("a BIST_CTRL capture and update with no shift closed the ports");
  endtask

  task automatic bist_status(output logic done, output logic [14:0] fail);
    logic [31:0] status;
    bit          due;
    string       shift;
    poll_edge = edge_count;
    tap_dr(16, '0, status);
    done = status[0];
    fail = status[15:1];
    if ($isunknown(status[15:0])) report($sformatf("BIST_STAT reads %b", status[15:0]));
    if (!done && fail != '0) report($sformatf("fail flags %b read while done is low", fail));
    due = tap_capture_ns > done_visible_ns - 1.0;
    if (due) shift = "late";
    else shift = "early";
    if (bist_timed && done !== due)
      report($sformatf("BIST done reads %b at the capture at %0.1f ns where it must read %b, so it rose %s: due on clk edge %0d (%0d after the ports closed on %0d), first seen by the capture at %0.1f ns",
                       done, tap_capture_ns, due, shift, bist_done_edge, BIST_DONE_CYCLES,
                       bist_take_edge, done_visible_ns));
  endtask

  task automatic set_bist_start(input logic level);
    logic [31:0] unused;
    select_instruction(IR_BIST_CTRL);
    tap_dr(1, {31'd0, level}, unused);
  endtask

  // A timed run has one poll placed so that its capture falls on the last tck edge where done must read 0, or on the
  // first where it must read 1. Every other poll of the run must agree with the same timeline.
  task automatic wait_bist_done(input logic level);
    logic        done;
    logic [14:0] fail;
    real         target_ns;
    select_instruction(IR_BIST_STAT);
    done = ~level;

    if (level && bist_timed) begin
      target_ns = bist_poll == POLL_LAST_LOW ? done_visible_ns - TCK_PERIOD_NS : done_visible_ns;
      while ($realtime + 3.0 * TCK_PERIOD_NS < target_ns - 1.0) @(posedge tck);
      bist_status(done, fail);
      if (tap_capture_ns < target_ns - 1.0 || tap_capture_ns > target_ns + 1.0)
        report($sformatf("the timed BIST_STAT capture came at %0.1f ns, not on the edge at %0.1f ns", tap_capture_ns,
                         target_ns));
    end
    for (int poll = 0; poll < BIST_POLLS && done !== level; poll++) bist_status(done, fail);
    if (level) bist_timed = 1'b0;
    if (done !== level) fail_now($sformatf("BIST done stayed %b", ~level));
    if (level && fail !== expected_fail)
      report($sformatf("BIST fail flags %b where %b was due, bank 0 in the lowest bit", fail, expected_fail));
  endtask

  // done is seen by polling, so the run length is known to within one poll and the two synchronizers
  task automatic check_bist_length();
    longint cycles;
    cycles = poll_edge - bist_start_edge;
    $display("BIST done seen %0d cycles after its start", cycles);
    if (cycles < BIST_DONE_CYCLES - 20 || cycles > BIST_DONE_CYCLES + 200)
      report($sformatf("BIST done seen %0d cycles after its start, a run takes %0d", cycles, BIST_DONE_CYCLES));
  endtask

  // The march's first operation writes word 0 of every memory on one edge, and no port may be open from the edge
  // before it. A start on an idle block, past the linker's initialisation of the parent table after rst_n, must
  // also find the memories untouched until then.
  function automatic void check_first_access(bit quiet);
    longint first_access;
    longint first_enable_edge;
    first_access = -1;
    foreach (memory_march_ns[memory])
      if (edge_at(memory_march_ns[memory]) > first_access) first_access = edge_at(memory_march_ns[memory]);
    if (memory_march_ns.num() != MEMORIES) begin
      report($sformatf("%0d of the %0d memories saw the march's first write within 16 cycles of the BIST start",
                       memory_march_ns.num(), MEMORIES));
      return;
    end
    first_enable_edge = edge_at(memory_first_enable_ns);
    $display("BIST first access on clk edge %0d, %0d edges after the start, stream ports last open on edge %0d",
             first_access, first_access - bist_start_edge, last_open_edge);
    if (last_open_edge >= first_access - 1)
      report($sformatf("a stream port was open on clk edge %0d, and the first BIST access came on edge %0d, so the ports were not closed from the edge before it",
                       last_open_edge, first_access));
    if (quiet && first_enable_edge != first_access)
      report($sformatf("a memory was enabled on clk edge %0d after a BIST start on an idle block, the march's first write came on edge %0d",
                       first_enable_edge, first_access));
  endfunction

  // The start level needs two synchronizer stages and an edge detector before BIST can take the macros, so the
  // closed-port check begins 16 cycles after Update-DR. A start that is not from idle finds the ports closed or
  // busy, so its take edge is not seen and the run cannot be timed.
  task automatic start_bist(input bist_poll_t poll, input bit from_idle = 1'b1, input longint align_edge = 0);
    logic [31:0] unused;
    real         done_ns;
    bit          quiet;
    if (from_idle && s_axis_tready !== 1'b1) report("s_axis_tready low before the BIST start");
    quiet = from_idle && edges_since_reset >= 1000 && !case_running;
    bist_take_edge = -1;
    last_open_edge = -1;
    memory_watch_clear();
    select_instruction(IR_BIST_CTRL);

    // The start scan begins at a set phase of clk, so every run sees the same synchronizer delay, and tck is then
    // held low for tck_phase_ns. Done is polled on tck edges counted from the start, so only this hold moves its
    // rise across the tck grid, and five runs at holds 8 ns apart put a one-cycle shift of done across an edge in
    // at least one of them.
    tck_align_edge = align_edge;
    tck_align = 1'b1;
    wait (!tck_align);
    tck_align_edge = 0;
    if (tck_align_late) report($sformatf("the BIST start scan was due after clk edge %0d and came late", align_edge));
    tap_dr(1, 32'h1, unused);
    bist_start_edge = edge_count;
    bist_watch = 1'b1;
    memory_watch = 1'b1;
    tck_hold_ns = tck_phase_ns;
    extend_watchdog(400000);
    repeat (16) @(posedge clk);
    ports_closed = 1'b1;
    probe_valid = 1'b1;
    bist_watch = 1'b0;
    memory_watch = 1'b0;
    check_first_access(quiet);
    if (poll == POLL_NONE) return;
    if (bist_take_edge < 0) begin
      report("BIST did not take the ports within 16 cycles of its start");
      return;
    end

    // done is sampled by the first tck edge after it and reaches a capture two tck edges later
    wait (tck_hold_ns == 0.0);
    @(posedge tck);
    bist_done_edge = bist_take_edge + BIST_DONE_CYCLES;
    done_ns = (real'(bist_done_edge) - 0.5) * period_ns;
    done_visible_ns = tck_rise_ns + TCK_PERIOD_NS * ($floor((done_ns - tck_rise_ns) / TCK_PERIOD_NS) + 3.0);
    bist_poll = poll;
    bist_timed = 1'b1;
  endtask

  // rst_n alone, with no case after it
  task automatic pulse_reset();
    @(posedge clk);
    reset_left = 4;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
  endtask

  // tests
  task automatic test_workload();
    longint kpoint;
    set_traffic(GAP_NONE, 0, 100, 100);
    run_case("dense");
    if (first_in_edge < 0 || last_pt_edge < 0) fail_now("no transfer to measure");
    kpoint = 1000 * (last_pt_edge - first_in_edge) / pt_count;
    $display("FIGURE cycles_per_kpoint %0d", kpoint);
    if (kpoint > KPOINT_LIMIT)
      report($sformatf("%0d cycles per 1,000 points, the specification's limit is %0d", kpoint, KPOINT_LIMIT));

    // Counting takes at most 7 cycles a slot, so a pace slower than 8 comes from the linker. The fill of the
    // pipeline counts against it as well, which makes this a little stricter than the budget itself.
    if (kpoint > LINKER_KPOINT_LIMIT)
      report($sformatf("%0d cycles per 1,000 points, above the linker's budget of 8 cycles a slot on a dense scene (%0d)",
                       kpoint, LINKER_KPOINT_LIMIT));
  endtask

  task automatic test_scenes(int seed);
    if (seed % 2 == 1) set_traffic(GAP_RANDOM, 30, 75, 60);
    else set_traffic(GAP_RANDOM, 60, 40, 30);
    run_case("scenes");
  endtask

  task automatic test_backpressure();
    set_traffic(GAP_NONE, 0, 100, 100);
    // records held across the end of frame 0, whose closing sweep retires 248 roots
    rec_stall_start = 200;
    rec_stall_length = 12000;
    pt_stall_start = 10000;
    pt_stall_length = 6000;
    run_case("scenes");

    // The comb's 21 merges in column 105 of dense arrive while records are held. Points are taken in one cycle
    // in ten, slower than counting gives them, so a merge record is also ready before its point has left.
    set_traffic(GAP_NONE, 0, 10, 100);
    rec_stall_start = 46000;
    rec_stall_length = 8000;
    run_case("dense");
  endtask

  task automatic test_config();
    set_traffic(GAP_NONE, 0, 100, 100);
    run_case("config");
    if (rb_count == 0) report("case config reads no register back");
    set_traffic(GAP_RANDOM, 50, 50, 40);
    rec_stall_start = 1000;
    rec_stall_length = 3000;
    run_case("config");
  endtask

  // stop judging the running case and hold its input beat until the next reset
  task automatic cut_case();
    @(posedge clk);
    rec_ready_percent = 0;
    discard_outputs = 1'b1;
    case_running = 1'b0;
    $display("case %s cut after %0d beats and %0d points", case_name, in_next, pt_next);
  endtask

  task automatic test_reset();
    tap_reset();
    check_idcode();

    // records back up behind a slow record stream while points flow
    set_traffic(GAP_NONE, 0, 90, 20);
    case_load("scenes");
    arm_case(4);
    wait (case_running);
    wait ((pt_next >= pt_count / 6 && m_axis_rec_tvalid === 1'b1) || case_done);
    if (case_done || pt_next >= pt_count) report("case scenes was not in mid-traffic at its cut");
    cut_case();

    // more cuts at random moments of a dense frame, each judged up to its cut
    for (int cut = 0; cut < 4; cut++) begin
      case_load("dense");
      arm_case(3);
      @(negedge rst_n);
      set_traffic(GAP_RANDOM, 20, 80, 50);
      wait (case_running);
      repeat (1500 + $urandom_range(2500)) @(posedge clk);
      if (case_done) report("case dense was not in mid-traffic at its cut");
      cut_case();
    end

    // the last reset falls inside an IDCODE scan
    case_load("reset");
    fork
      check_idcode();
      begin
        repeat (20) @(posedge clk);
        arm_case(3);
        @(negedge rst_n);
        set_traffic(GAP_RANDOM, 30, 70, 60);
      end
    join
    case_finish();
    check_idcode();
  endtask

  task automatic test_mbist();
    logic        done;
    logic [14:0] fail;
    logic [31:0] unused;
    longint      quiet_until;

    set_traffic(GAP_NONE, 0, 100, 100);
    tap_reset();
    check_idcode();
    check_bypass(IR_BYPASS);
    check_bypass(IR_UNUSED);
    check_paused_scans();
    run_case("reset");

    // the start level changes at Update-DR only, so a scan that passes a 1 through and leaves 0 starts nothing
    select_instruction(IR_BIST_CTRL);
    tap_dr(2, 32'h1, unused);
    repeat (50) @(posedge clk);
    if (s_axis_tready !== 1'b1) report("a BIST_CTRL scan that left 0 closed the ports");
    select_instruction(IR_BIST_STAT);
    bist_status(done, fail);
    if (done !== 1'b0) report("BIST done before any run");

    // first run to done, polled on the last edge where done reads 0
    start_bist(POLL_LAST_LOW);
    wait_bist_done(1'b1);
    check_bist_length();
    set_bist_start(1'b0);
    wait_bist_done(1'b0);

    // abort by trst_n alone
    set_bist_start(1'b1);
    repeat (BIST_DONE_CYCLES / 3) @(posedge clk);
    select_instruction(IR_BIST_STAT);
    bist_status(done, fail);
    if (done !== 1'b0) report("second BIST run done before its abort");
    tap_reset();
    check_idcode();
    set_bist_start(1'b0);
    wait_bist_done(1'b0);
    repeat (200) @(posedge clk);

    // rst_n, then a point in the first cycle
    run_case("reset");

    // abort by the start level falling
    start_bist(POLL_NONE);
    repeat (BIST_DONE_CYCLES / 3) @(posedge clk);
    select_instruction(IR_BIST_STAT);
    bist_status(done, fail);
    if (done !== 1'b0) report("BIST run done before the start level fell");
    set_bist_start(1'b0);
    wait_bist_done(1'b0);
    repeat (200) @(posedge clk);
    run_case("reset");

    // rst_n in the middle of a run, the start level still high
    start_bist(POLL_NONE);
    repeat (BIST_DONE_CYCLES / 3) @(posedge clk);
    run_case("reset");
    set_bist_start(1'b0);
    wait_bist_done(1'b0);

    // start in mid-traffic with gaps on the input and the point port's ready toggling, run to done, then the
    // sequence that follows any run
    set_traffic(GAP_RANDOM, 30, 50, 60);
    case_load("scenes");
    arm_case(4);
    wait (case_running);
    repeat (2000 + $urandom_range(1000)) @(posedge clk);
    if (case_done) report("case scenes was not in mid-traffic at the BIST start");
    start_bist(POLL_NONE, 1'b0);
    cut_case();
    wait_bist_done(1'b1);
    set_bist_start(1'b0);
    wait_bist_done(1'b0);
    set_traffic(GAP_NONE, 0, 100, 100);
    run_case("reset");

    // start level left high across rst_n, polled on the first edge where done reads 1
    start_bist(POLL_FIRST_HIGH);
    wait_bist_done(1'b1);
    check_bist_length();
    case_load("reset");
    arm_case(4);
    quiet_until = edge_count + BIST_DONE_CYCLES + 1000;
    while (!case_done || edge_count < quiet_until) begin
      bist_status(done, fail);
      if (done !== 1'b0) report("BIST ran again after rst_n with the start level still high");
    end
    case_finish();
    select_instruction(IR_IDCODE);
    check_idcode();

    // The parent words of labels 0 and 511 are never written, so they now hold the March background instead of
    // the ones that memories start from. A find that took the overflow label would no longer stop on 511.
    run_overflow();
  endtask

  // fail flag order of BIST_STAT: bank 0 to 9, flag memory 0 to 2, mask memory, parent table
  function automatic int flag_of(string memory);
    for (int bank = 0; bank < 10; bank++) if (memory == $sformatf("u_bank%0d", bank)) return bank;
    for (int flag = 0; flag < 3; flag++) if (memory == $sformatf("u_flag%0d", flag)) return 10 + flag;
    if (memory == "u_mask") return 13;
    if (memory == "u_parent") return 14;
    return -1;
  endfunction

  // the memory models read the same list and give each named macro a read fault
  function automatic void expect_memory_faults(string test);
    string list;
    string memory;
    bit    named;
    int    flag;

    if (!$value$plusargs("memory_fault=%s", list)) fail_now($sformatf("test %s needs +memory_fault", test));
    memory = "";
    named = 1'b1;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        flag = flag_of(memory);
        if (flag < 0) fail_now($sformatf("+memory_fault names '%s', which is no memory of the design", memory));
        expected_fail[flag] = 1'b1;
        memory = "";
        named = 1'b1;
      end else if (list[index] == ":") begin
        named = 1'b0;
      end else if (named) begin
        memory = {memory, list.substr(index, index)};
      end
    end
    $display("BIST fail flags due %b", expected_fail);
  endfunction

  task automatic test_mbist_fault();
    expect_memory_faults("mbist_fault");
    set_traffic(GAP_NONE, 0, 100, 100);
    tap_reset();
    check_idcode();
    start_bist(POLL_LAST_LOW);
    wait_bist_done(1'b1);
    check_bist_length();
    set_bist_start(1'b0);
    wait_bist_done(1'b0);

    // A run aborted by the start level falling, once every fault has been read, and a restart with the faults
    // switched off in the models. The restart must show no fail flag.
    start_bist(POLL_NONE, 1'b0);
    repeat (BIST_DONE_CYCLES * 4 / 5) @(posedge clk);
    set_bist_start(1'b0);
    wait_bist_done(1'b0);
    memory_faults_on = 1'b0;
    expected_fail = '0;
    start_bist(POLL_NONE, 1'b0);
    wait_bist_done(1'b1);
    check_bist_length();
    set_bist_start(1'b0);
    wait_bist_done(1'b0);

    // the same across rst_n in the middle of a run
    memory_faults_on = 1'b1;
    start_bist(POLL_NONE, 1'b0);
    repeat (BIST_DONE_CYCLES * 4 / 5) @(posedge clk);
    pulse_reset();
    set_bist_start(1'b0);
    wait_bist_done(1'b0);
    memory_faults_on = 1'b0;
    repeat (50) @(posedge clk);
    start_bist(POLL_FIRST_HIGH);
    wait_bist_done(1'b1);
    check_bist_length();
    set_bist_start(1'b0);
    wait_bist_done(1'b0);
  endtask

  // border points behind a core point that holds the overflow label
  task automatic run_overflow();
    int overflow_border;
    run_case("overflow");
    overflow_border = 0;
    for (int point = 1; point <= pt_count; point++)
      if (pt_file[point][47:45] == 3'd3 && pt_file[point][56:48] == OVERFLOW_LABEL) overflow_border++;
    if (overflow_points == 0 || overflow_border == 0)
      report("case overflow has no border point with the overflow label");
  endtask

  task automatic test_exhaustion();
    set_traffic(GAP_RANDOM, 20, 80, 70);
    run_case("exhaustion");
    if (overflow_points == 0) report("no point left with the overflow label");
    if (overflow_end_records == 0) report("no end record shows the label overflow");
    if (status_reads > 0 && status_overflow_reads == 0) report("no status read-back shows the label overflow");
    run_overflow();
  endtask

  task automatic test_malformed();
    bit filler;
    bit flagged;
    set_traffic(GAP_RANDOM, 20, 80, 80);
    run_case("malformed");
    filler = 1'b0;
    flagged = 1'b0;
    for (int point = 1; point <= pt_count; point++) filler |= pt_file[point][57];
    for (int record = 1; record <= rec_count; record++)
      if (rec_file[record][31:29] == 3'd4 && rec_file[record][27:25] != '0) flagged = 1'b1;
    if (!filler || !flagged) report("case malformed has no filler slot or no flagged end record");
  endtask

  task automatic test_sparse();
    set_traffic(GAP_SENSOR, 0, 100, 100);
    run_case("sparse");
    set_traffic(GAP_NONE, 0, 100, 100);
    run_case("sparse");
  endtask

  task automatic test_wall();
    bit closed_big;
    bit long_frame;
    set_traffic(GAP_RANDOM, 10, 90, 90);
    run_case("wall");
    closed_big = 1'b0;
    long_frame = 1'b0;
    for (int record = 1; record <= rec_count; record++) begin
      if (rec_file[record][31:29] == 3'd3 && !rec_file[record][32] && rec_file[record][17:0] > 18'd4096) closed_big = 1'b1;
      if (rec_file[record][31:29] == 3'd4 && rec_file[record][11:0] >= 12'(LONG_FRAME_COLUMNS - 1)) long_frame = 1'b1;
    end
    if (!closed_big) report("case wall closes no cluster of over 4,096 points");
    if (!long_frame) report($sformatf("case wall has no frame of %0d columns or more", LONG_FRAME_COLUMNS));
  endtask

  // a full turn of 4,096 columns, one cluster of every slot
  task automatic test_frame_4096();
    bit full_frame;
    bit saturated;
    set_traffic(GAP_NONE, 0, 100, 100);
    run_case("frame_4096");

    // tuser[0] on the first point, tlast on every ring 63, tuser[1] on the last point and the frame's last word
    full_frame = in_count >= FRAME_SLOTS && pt_count >= FRAME_SLOTS && pt_file[FRAME_SLOTS][64];
    for (int beat = 1; beat <= FRAME_SLOTS && full_frame; beat++) begin
      if (in_file[beat][63] || in_file[beat][64] != (beat % 64 == 0)
          || in_file[beat][65] != (beat == 1) || in_file[beat][66] != (beat == FRAME_SLOTS))
        full_frame = 1'b0;
      if (beat < FRAME_SLOTS && pt_file[beat][64]) full_frame = 1'b0;
    end
    saturated = 1'b0;
    for (int record = 1; record <= rec_count; record++)
      if (rec_file[record][31:29] == 3'd3 && !rec_file[record][32] && rec_file[record][17:0] == '1) saturated = 1'b1;
    if (!full_frame) report("case frame_4096 has no frame of exactly 4,096 columns");
    if (!saturated) report("case frame_4096 closes no cluster with a saturated count");
  endtask

  // BIST started while the linker is busy with a dense frame. Whether a find is in flight when the BIST takes the
  // macros depends on the start's cycle within the linker's work on a slot, so at each of several points of the
  // frame the start steps through seven consecutive cycles, a slot time at the slowest count. Every start but the
  // last of a point is stopped by clearing the start level, and the last runs to done, both followed by the
  // sequence after a run.
  task automatic test_bist_busy();
    int     points [6] = '{2000, 2250, 2500, 2750, 3000, 7500};
    longint target;
    longint started;
    set_traffic(GAP_NONE, 0, 100, 100);
    tap_reset();
    foreach (points[point]) begin
      for (int step = 0; step < 7; step++) begin
        case_load("dense");
        arm_case(4);
        wait (case_running);
        wait (first_in_edge >= 0);

        // the start scan is held to a set clk edge, after the instruction scan ahead of it
        target = first_in_edge + points[point] + step;
        while (edge_count < target - 60) @(posedge clk);
        if (case_done) report("case dense was not in mid-traffic at the BIST start");
        start_bist(POLL_NONE, 1'b0, target);
        started = bist_start_edge - first_in_edge;
        $display("BIST started %0d cycles after the first input transfer of case dense", started);
        if (started < 2000 || started > 8000)
          report($sformatf("BIST started %0d cycles into case dense, outside 2,000 to 8,000", started));
        cut_case();

        if (step == 6) wait_bist_done(1'b1);
        set_bist_start(1'b0);
        wait_bist_done(1'b0);
      end
      set_traffic(GAP_NONE, 0, 100, 100);
      run_case("reset");
    end
  endtask

  // A capture that shows done must show the run's fail flags, so after a failing run every BIST_STAT scan reads
  // either the run's whole status or nothing.
  function automatic void check_status_whole(logic [15:0] status, string when);
    if (status !== {expected_fail, 1'b1} && status !== 16'h0000)
      report($sformatf("BIST_STAT reads %h %s, where only %h or 0000 may be read", status, when,
                       {expected_fail, 1'b1}));
  endfunction

  task automatic poll_status_whole(input int scans, input string when);
    logic [31:0] captured;
    for (int scan = 0; scan < scans; scan++) begin
      tap_dr(16, '0, captured);
      check_status_whole(captured[15:0], when);
    end
  endtask

  task automatic poll_until_low(input string when);
    logic [31:0] captured;
    captured = 32'h1;
    for (int poll = 0; poll < BIST_POLLS && captured[0] !== 1'b0; poll++) begin
      tap_dr(16, '0, captured);
      check_status_whole(captured[15:0], when);
    end
    if (captured[0] !== 1'b0) fail_now($sformatf("BIST done stayed high %s", when));
  endtask

  // rst_n falls at once, off the clk grid, and drive_cycle releases it on the fifth falling edge after
  function automatic void assert_clk_reset();
    ports_closed = 1'b0;
    probe_valid = 1'b0;
    ready_seen = 1'b0;
    rst_n = 1'b0;
    reset_left = 4;
  endfunction

  // A BIST_STAT scan with one reset asserted offset_ns after the tck edge that enters Select-DR-Scan. Capture-DR
  // follows one tck period later and captures on the edge after it, so offsets below two periods fall inside.
  task automatic status_scan_with_reset(input bit tap_pin, input real offset_ns, output logic [15:0] status,
                                        output real before_capture_ns);
    logic [31:0] captured;
    real         reset_ns;
    reset_ns = 0.0;
    fork
      tap_dr(16, '0, captured);
      begin
        @(tap_data_select);
        #(offset_ns);
        reset_ns = $realtime;
        if (tap_pin) begin
          trst_n = 1'b0;
          repeat (2) @(negedge tck);
          trst_n = 1'b1;
        end else begin
          assert_clk_reset();
        end
      end
    join
    status = captured[15:0];
    before_capture_ns = tap_capture_ns - reset_ns;
    if (before_capture_ns <= 0.0)
      report($sformatf("reset at %0.1f ns fell after the capture edge at %0.1f ns", reset_ns, tap_capture_ns));
  endtask

  // a start from idle waits out the linker's initialisation of the parent table after rst_n
  task automatic bist_to_done();
    while (edges_since_reset < 1000) @(posedge clk);
    start_bist(POLL_NONE);
    wait_bist_done(1'b1);
  endtask

  task automatic test_bist_reset_status();
    logic [15:0] status;
    real         offset_ns;
    real         before_capture_ns;

    expect_memory_faults("bist_reset_status");
    if (expected_fail == '0) fail_now("test bist_reset_status needs a fault in +memory_fault");
    set_traffic(GAP_NONE, 0, 100, 100);
    tap_reset();
    check_idcode();

    // rst_n alone across the window, one run each, then the start level cleared
    for (int step = 0; step < 8; step++) begin
      offset_ns = 4.0 + 10.0 * step;
      bist_to_done();
      status_scan_with_reset(1'b0, offset_ns, status, before_capture_ns);
      $display("rst_n %0.1f ns after Select-DR-Scan, %0.1f ns before the capture edge: BIST_STAT %h", offset_ns,
               before_capture_ns, status);
      check_status_whole(status, $sformatf("with rst_n asserted %0.1f ns after Select-DR-Scan", offset_ns));
      poll_status_whole(4, "after rst_n");
      set_bist_start(1'b0);
      select_instruction(IR_BIST_STAT);
      poll_until_low("after rst_n and the start level's fall");
      pulse_reset();
    end

    // trst_n alone in the same window breaks that scan, so only the scans after it are judged
    for (int step = 0; step < 3; step++) begin
      offset_ns = 4.0 + 35.0 * step;
      bist_to_done();
      status_scan_with_reset(1'b1, offset_ns, status, before_capture_ns);
      $display("trst_n %0.1f ns after Select-DR-Scan, %0.1f ns before the capture edge", offset_ns,
               before_capture_ns);
      tap_return();
      select_instruction(IR_BIST_STAT);
      poll_until_low($sformatf("after trst_n asserted %0.1f ns after Select-DR-Scan", offset_ns));
      poll_status_whole(4, "after trst_n");
      pulse_reset();
    end

    // start level falling
    bist_to_done();
    set_bist_start(1'b0);
    select_instruction(IR_BIST_STAT);
    poll_until_low("after the start level fell");
    poll_status_whole(4, "after the start level fell");
    pulse_reset();

    // the block works again once the faults are gone
    memory_faults_on = 1'b0;
    run_case("reset");
  endtask

  initial begin
    string test;
    int    seed;

    test = "";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    void'($urandom(seed));
    extend_watchdog(20000);
    $display("test %s, seed %0d", test, seed);

    // both resets at the start
    reset_left = 4;
    trst_n = 1'b0;
    #100.0;
    trst_n = 1'b1;

    case (test)
      "workload": test_workload();
      "scenes": test_scenes(seed);
      "backpressure": test_backpressure();
      "config": test_config();
      "reset": test_reset();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "exhaustion": test_exhaustion();
      "malformed": test_malformed();
      "sparse": test_sparse();
      "wall": test_wall();
      "frame_4096": test_frame_4096();
      "bist_busy": test_bist_busy();
      "bist_reset_status": test_bist_reset_status();
      default: fail_now($sformatf("unknown test '%s'", test));
    endcase

    $display("FIGURE cycles %0d", edge_count);
    if (error_count > 0) $display("BENCH FAIL %0d errors", error_count);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
