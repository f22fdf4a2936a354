module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WORDS = 64;
  localparam int BITS = 64;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] a_data;

  // bist pin multiplexer
  wire             a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [5:0]       a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [BITS-1:0]  a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [BITS-1:0]  a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // injected read fault
  bit fault_on = 1'b0;
  int fault_word;
  int fault_bit;
  bit fault_value;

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
    if (port_name != "a" || !(number_of(word) inside {[0:WORDS-1]}) || !(number_of(bit_number) inside {[0:BITS-1]})
        || !(number_of(value) inside {[0:1]}))
      $fatal(1, "memory fault %s:%s:%s:%s:%s does not fit %s", instance_name, port_name, word, bit_number, value, path);
    fault_on = 1'b1;
    fault_word = number_of(word);
    fault_bit = number_of(bit_number);
    fault_value = number_of(value) == 1;
    $display("memory fault in %s: port a word %0d bit %0d reads %0d", path, fault_word, fault_bit, fault_value);
  endfunction

  // faults come from +memory_fault=INSTANCE:PORT:WORD:BIT:VALUE,... where INSTANCE is part of the path (u_bank6)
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

  function automatic logic [BITS-1:0] read_port(logic [5:0] address, logic [BITS-1:0] word);
    if (fault_on && clu_memory_watch::memory_faults_on && int'(address) == fault_word) word[fault_bit] = fault_value;
    return word;
  endfunction

  // write-through when read and write are both enabled
  always @(posedge a_clk) begin
    if (a_men === 1'b1 && a_wen === 1'b1) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren === 1'b1) a_data <= read_port(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
    end else if (a_men === 1'b1 && a_ren === 1'b1) begin
      a_data <= read_port(a_addr, memory[a_addr]);
    end
  end

  // accesses go to the bench while it watches a BIST start, the march's first write ({w0} at word 0) marked
  always @(posedge a_clk) begin
    if (clu_memory_watch::memory_watch && a_men === 1'b1)
      clu_memory_watch::memory_access(path, a_wen === 1'b1 && a_addr == '0 && a_din == '0);
  end

  assign A_DOUT = a_data;

endmodule
