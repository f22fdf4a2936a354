`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_OVERLAP = 64;
  localparam int SHOWN = 5;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_pt_tdata;
  wire         m_axis_pt_tlast;
  wire         m_axis_pt_tvalid;
  logic        m_axis_pt_tready = 1'b0;
  wire  [31:0] m_axis_rec_tdata;
  wire         m_axis_rec_tlast;
  wire         m_axis_rec_tvalid;
  logic        m_axis_rec_tready = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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
    .trst_n            (trst_n),
    .tdo               (tdo),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // shift clock, 25 MHz
  always #20 tck = ~tck;

  int                    traced [CHAINS];
  bit                    inverted [CHAINS];
  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];
  int                    cycles;
  int                    failures;

  // xorshift32, so the pattern is the same in every simulator
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function automatic logic expected_bit(input int chain, input int cycle, input int delay);
    return pattern[chain][cycle - delay] ^ inverted[chain];
  endfunction

  // the one delay at which scan_out repeats the pattern over every compared cycle, or -1
  function automatic int measured_length(input int chain);
    int found;
    bit same;
    found = -1;
    for (int delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
      same = 1'b1;
      for (int cycle = delay; cycle < cycles && same; cycle++) begin
        same = observed[chain][cycle] === expected_bit(chain, cycle, delay);
      end
      if (same) begin
        if (found >= 0) begin
          return -2;
        end
        found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    int longest;
    int measured;
    int mismatches;
    int unknown;
    int shown;
    int value;
    string length_text;
    logic seen;
    logic [31:0] state;

    // traced chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL no +length%0d", chain);
      end
      traced[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL no +inverted%0d", chain);
      end
      inverted[chain] = value != 0;
      if (traced[chain] < 1) begin
        $fatal(1, "SCAN FAIL chain %0d has a traced length of %0d", chain, traced[chain]);
      end
      if (traced[chain] > longest) begin
        longest = traced[chain];
      end
    end
    cycles = 2 * longest + MIN_OVERLAP;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end

    state = 32'h1357_9bdf;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[31];
      end
    end

    // reset with the synchronizer bypassed, then shift
    repeat (4) @(negedge tck);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (2) @(negedge tck);

    // scan_in changes and scan_out is read on the falling edge, so the bit read at cycle k left the chain
    // on the rising edge before it and was shifted in at cycle k minus the length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // judge each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      unknown = 0;
      shown = 0;
      for (int cycle = traced[chain]; cycle < cycles; cycle++) begin
        // icarus takes $isunknown of one bit of an array word as the whole word's
        seen = observed[chain][cycle];
        if (seen !== 1'b0 && seen !== 1'b1) begin
          unknown++;
        end
        if (observed[chain][cycle] !== expected_bit(chain, cycle, traced[chain])) begin
          mismatches++;
          if (shown < SHOWN) begin
            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed[chain][cycle],
                     expected_bit(chain, cycle, traced[chain]));
            shown++;
          end
        end
      end
      measured = measured_length(chain);
      if (mismatches == 0 && measured == traced[chain]) begin
        $display("SCAN chain %0d: length %0d, %0d bits compared, pass", chain, measured, cycles - traced[chain]);
      end else begin
        failures++;
        if (measured >= 0) begin
          length_text = $sformatf("%0d", measured);
        end else if (measured == -1) begin
          length_text = "none";
        end else begin
          length_text = "ambiguous";
        end
        $display("SCAN FAIL chain %0d: traced length %0d, measured %0s, %0d of %0d bits wrong, %0d unknown", chain,
                 traced[chain], length_text, mismatches, cycles - traced[chain], unknown);
      end
    end

    if (failures != 0) begin
      $fatal(1, "SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
