`timescale 1ns / 1ps

// One port of a PDK macro model as the bench sees it: accesses reported while the bench watches a BIST start, and a
// read fault from +memory_fault laid over the port's output word. The package is imported, because Icarus cannot
// call a package function by its qualified name as a statement.
module bist_final_port
  import clu_memory_watch::*;
#(
  parameter int PORT = 0,
  parameter int PORTS = 2,
  parameter int WORDS = 256,
  parameter int ADDRESS_BITS = 8,
  parameter int BITS = 16
) (
  input  wire                    clk,
  input  wire                    enable,
  input  wire                    write,
  input  wire                    read,
  input  wire [ADDRESS_BITS-1:0] address,
  input  wire [BITS-1:0]         data_in,
  input  wire [BITS-1:0]         model_out,
  output wire [BITS-1:0]         data_out
);

  string memory;
  bit    fault_on = 1'b0;
  int    fault_word = 0;
  int    fault_bit = 0;
  bit    fault_value = 1'b0;
  reg    fault_hit = 1'b0;

  function automatic bit holds(string text, string part);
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
      number = number * 10 + (text[index] - "0");
    end
    return number;
  endfunction

  function automatic void take_fault(string name, string port_name, string word, string bit_number, string value);
    int port;
    port = port_name == "a" ? 0 : port_name == "b" ? 1 : -1;
    if (port < 0 || port >= PORTS || number_of(word) < 0 || number_of(word) >= WORDS || number_of(bit_number) < 0
        || number_of(bit_number) >= BITS || number_of(value) < 0 || number_of(value) > 1)
      $fatal(1, "memory fault %s:%s:%s:%s:%s does not fit %s", name, port_name, word, bit_number, value, memory);
    if (port != PORT) return;
    fault_on = 1'b1;
    fault_word = number_of(word);
    fault_bit = number_of(bit_number);
    fault_value = number_of(value) == 1;
    $display("memory fault in %s: port %s word %0d bit %0d reads %0d", memory, port_name, fault_word, fault_bit,
             fault_value);
  endfunction

  // the memory is the macro instance above this port, past the unnamed block that Icarus puts in %m
  initial begin
    string path;
    string list;
    string field [5];
    int    count;
    int    last;
    bit    drop_port;
    path = $sformatf("%m");
    do begin
      last = 0;
      for (int index = 0; index < path.len(); index++) if (path[index] == ".") last = index;
      drop_port = path[last + 1] != "$";
      path = path.substr(0, last - 1);
    end while (!drop_port);
    memory = path;

    if ($value$plusargs("memory_fault=%s", list)) begin
      count = 0;
      for (int position = 0; position < 5; position++) field[position] = "";
      for (int index = 0; index <= list.len(); index++) begin
        if (index == list.len() || list[index] == ",") begin
          if (count != 4) $fatal(1, "memory fault entry of %0d fields in '%s'", count + 1, list);
          if (holds({memory, "."}, {field[0], "."})) take_fault(field[0], field[1], field[2], field[3], field[4]);
          count = 0;
          for (int position = 0; position < 5; position++) field[position] = "";
        end else if (list[index] == ":") begin
          count++;
          if (count > 4) $fatal(1, "memory fault entry of over 5 fields in '%s'", list);
        end else begin
          field[count] = {field[count], list.substr(index, index)};
        end
      end
    end
  end

  // the faulty bit shows from the read of its word until the next read, as the word itself does
  always @(posedge clk) begin
    if (enable === 1'b1 && read === 1'b1)
      fault_hit <= fault_on && memory_faults_on && address == fault_word;
  end

  wire [BITS-1:0] fault_mask = {{(BITS - 1){1'b0}}, 1'b1} << fault_bit;

  assign data_out = fault_hit ? (model_out & ~fault_mask) | ({BITS{fault_value}} & fault_mask) : model_out;

  always @(posedge clk) begin
    if (memory_watch && enable === 1'b1)
      memory_access(memory, write === 1'b1 && address == '0 && data_in == '0, $realtime);
  end

endmodule
