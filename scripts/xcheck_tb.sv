`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 8.696ns;
  localparam realtime TCK_PERIOD = 40ns;
  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 600;
  localparam int OUTPUTS = 9;

  // ports, inputs at their idle values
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
  logic        m_axis_pt_tready = 1'b1;
  wire  [31:0] m_axis_rec_tdata;
  wire         m_axis_rec_tlast;
  wire         m_axis_rec_tvalid;
  logic        m_axis_rec_tready = 1'b1;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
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

  // clk at 115 MHz, tck at 25 MHz with no fixed phase to it
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #13.1ns;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // every output port, one entry each
  string       names [OUTPUTS];
  int          widths [OUTPUTS];
  logic [63:0] values [OUTPUTS];
  int          first_cycle [OUTPUTS];
  int          bad_cycles [OUTPUTS];
  logic [63:0] first_value [OUTPUTS];

  always_comb begin
    values[0] = 64'(s_axis_tready);
    values[1] = m_axis_pt_tdata;
    values[2] = 64'(m_axis_pt_tlast);
    values[3] = 64'(m_axis_pt_tvalid);
    values[4] = 64'(m_axis_rec_tdata);
    values[5] = 64'(m_axis_rec_tlast);
    values[6] = 64'(m_axis_rec_tvalid);
    values[7] = 64'(tdo);
    values[8] = 64'(scan_out);
  end

  initial begin
    int failures;
    string bits;

    names[0] = "s_axis_tready";
    names[1] = "m_axis_pt_tdata";
    names[2] = "m_axis_pt_tlast";
    names[3] = "m_axis_pt_tvalid";
    names[4] = "m_axis_rec_tdata";
    names[5] = "m_axis_rec_tlast";
    names[6] = "m_axis_rec_tvalid";
    names[7] = "tdo";
    names[8] = "scan_out";
    widths = '{1, 64, 1, 1, 32, 1, 1, 1, 8};
    for (int index = 0; index < OUTPUTS; index++) begin
      first_cycle[index] = -1;
      bad_cycles[index] = 0;
    end

    // both resets asserted from the start and released together, after two tck edges have passed
    repeat (RESET_CYCLES) @(negedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;

    // cycle 0 is the first rising clk edge after the release; ports are read a quarter period before each edge
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(posedge clk);
      #(CLK_PERIOD * 3 / 4);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          if (first_cycle[index] < 0) begin
            first_cycle[index] = cycle;
            first_value[index] = values[index];
          end
          bad_cycles[index]++;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (bad_cycles[index] != 0) begin
        failures++;
        bits = "";
        for (int position = widths[index] - 1; position >= 0; position--) begin
          bits = {bits, $sformatf("%b", first_value[index][position])};
        end
        $display("XCHECK FAIL %s unknown in %0d of %0d cycles, first at cycle %0d as %0d'b%s", names[index],
                 bad_cycles[index], CHECKED_CYCLES, first_cycle[index], widths[index], bits);
      end
    end
    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL %0d ports unknown after reset", failures);
    end
    $display("XCHECK PASS %0d output ports known in each of %0d cycles after reset", OUTPUTS, CHECKED_CYCLES);
    $finish;
  end

endmodule
