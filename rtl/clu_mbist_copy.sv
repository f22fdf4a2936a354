module clu_mbist_copy #(
  parameter int PORTS = 1,
  parameter int ADDRESS_WIDTH = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     select,
  input  logic [PORTS-1:0]         enable,
  input  logic [PORTS-1:0]         write,
  input  logic [PORTS-1:0]         read,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic                     data,
  output logic                     select_q,
  output logic [PORTS-1:0]         enable_q,
  output logic [PORTS-1:0]         write_q,
  output logic [PORTS-1:0]         read_q,
  output logic [ADDRESS_WIDTH-1:0] address_q,
  output logic                     data_q
);

  // one copy of the controller's macro select and command beside each bank pair and each other macro, so that a
  // command net crossing the array feeds a few registers and the wide nets stay beside their macro; the synthesis
  // script keeps the copies apart, since they share every input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      enable_q <= '0;
      write_q <= '0;
      read_q <= '0;
      address_q <= '0;
      data_q <= 1'b0;
    end else begin
      select_q <= select;
      enable_q <= enable;
      write_q <= write;
      read_q <= read;
      address_q <= address;
      data_q <= data;
    end
  end

endmodule
