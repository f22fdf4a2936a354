module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam int WORDS = 512;
  localparam int BITS = 32;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] a_data;
  logic [BITS-1:0] b_data;

  // bist pin multiplexer
  wire             a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]       a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [BITS-1:0]  a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [BITS-1:0]  a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire             b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire             b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire             b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire             b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]       b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [BITS-1:0]  b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [BITS-1:0]  b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // injected read faults, one per port
  bit fault_on [2] = '{1'b0, 1'b0};
  int fault_word [2];
  int fault_bit [2];
  bit fault_value [2];

  string path = $sformatf("%m");

  function automatic bit path_holds(string part);
    string text;
    text = {path, "."};
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int number_of(string text);
    int number;
    if (text.len() == 0) return -1;
    number = 0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] < "0" || text[index] > "9") return -1;
      number = number * 10 + int'(text[index] - "0");
    end
    return number;
  endfunction

  function automatic void take_fault(string instance_name, string port_name, string word, string bit_number,
                                     string value);
    int port;
    port = port_name == "a" ? 0 : port_name == "b" ? 1 : -1;
    if (port < 0 || !(number_of(word) inside {[0:WORDS-1]}) || !(number_of(bit_number) inside {[0:BITS-1]})
        || !(number_of(value) inside {[0:1]}))
      $fatal(1, "memory fault %s:%s:%s:%s:%s does not fit %s", instance_name, port_name, word, bit_number, value, path);
    fault_on[port] = 1'b1;
    fault_word[port] = number_of(word);
    fault_bit[port] = number_of(bit_number);
    fault_value[port] = number_of(value) == 1;
    $display("memory fault in %s: port %s word %0d bit %0d reads %0d", path, port_name, fault_word[port],
             fault_bit[port], fault_value[port]);
  endfunction

  // faults come from +memory_fault=INSTANCE:PORT:WORD:BIT:VALUE,... where INSTANCE is part of the path (u_parent)
  initial begin
    string list;
    string field [5];
    int    count;
    if ($value$plusargs("memory_fault=%s", list)) begin
      count = 0;
      foreach (field[index]) field[index] = "";
      for (int index = 0; index <= list.len(); index++) begin
        if (index == list.len() || list[index] == ",") begin
          if (count != 4) $fatal(1, "memory fault entry of %0d fields in '%s'", count + 1, list);
          if (path_holds({field[0], "."})) take_fault(field[0], field[1], field[2], field[3], field[4]);
          count = 0;
          foreach (field[position]) field[position] = "";
        end else if (list[index] == ":") begin
          count++;
          if (count > 4) $fatal(1, "memory fault entry of over 5 fields in '%s'", list);
        end else begin
          field[count] = {field[count], list.substr(index, index)};
        end
      end
    end
  end

  function automatic logic [BITS-1:0] read_port(int port, logic [8:0] address, logic [BITS-1:0] word);
    if (fault_on[port] && clu_memory_watch::memory_faults_on && int'(address) == fault_word[port])
      word[fault_bit[port]] = fault_value[port];
    return word;
  endfunction

  // port a, write-through when read and write are both enabled
  always @(posedge a_clk) begin
    if (a_men === 1'b1 && a_wen === 1'b1) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren === 1'b1) a_data <= read_port(0, a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
    end else if (a_men === 1'b1 && a_ren === 1'b1) begin
      a_data <= read_port(0, a_addr, memory[a_addr]);
    end
  end

  // port b
  always @(posedge b_clk) begin
    if (b_men === 1'b1 && b_wen === 1'b1) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren === 1'b1) b_data <= read_port(1, b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
    end else if (b_men === 1'b1 && b_ren === 1'b1) begin
      b_data <= read_port(1, b_addr, memory[b_addr]);
    end
  end

  // accesses go to the bench while it watches a BIST start, the march's first write ({w0} at word 0) marked
  always @(posedge a_clk) begin
    if (clu_memory_watch::memory_watch && a_men === 1'b1)
      clu_memory_watch::memory_access(path, a_wen === 1'b1 && a_addr == '0 && a_din == '0);
  end

  always @(posedge b_clk) begin
    if (clu_memory_watch::memory_watch && b_men === 1'b1)
      clu_memory_watch::memory_access(path, b_wen === 1'b1 && b_addr == '0 && b_din == '0);
  end

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

endmodule
