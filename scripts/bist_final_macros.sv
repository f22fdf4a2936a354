`timescale 1ns / 1ps

// The macro names of the netlist, each around the PDK's own model of that macro, renamed with the prefix pdk_.

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire              A_CLK,
  input  wire              A_MEN,
  input  wire              A_WEN,
  input  wire              A_REN,
  input  wire [5:0]        A_ADDR,
  input  wire [63:0]       A_DIN,
  input  wire              A_DLY,
  output wire [63:0]       A_DOUT,
  input  wire [63:0]       A_BM,
  input  wire              A_BIST_CLK,
  input  wire              A_BIST_EN,
  input  wire              A_BIST_MEN,
  input  wire              A_BIST_WEN,
  input  wire              A_BIST_REN,
  input  wire [5:0]        A_BIST_ADDR,
  input  wire [63:0]       A_BIST_DIN,
  input  wire [63:0]       A_BIST_BM
);

  wire [63:0] a_model_out;

  pdk_RM_IHPSG13_1P_64x64_c2_bm_bist model (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(a_model_out),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  bist_final_port #(.PORT(0), .PORTS(1), .WORDS(64), .ADDRESS_BITS(6), .BITS(64)) port_a (
    .clk       (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable    (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write     (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read      (A_BIST_EN ? A_BIST_REN : A_REN),
    .address   (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .data_in   (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .model_out (a_model_out),
    .data_out  (A_DOUT)
  );

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  wire              A_CLK,
  input  wire              A_MEN,
  input  wire              A_WEN,
  input  wire              A_REN,
  input  wire [7:0]        A_ADDR,
  input  wire [15:0]       A_DIN,
  input  wire              A_DLY,
  output wire [15:0]       A_DOUT,
  input  wire [15:0]       A_BM,
  input  wire              A_BIST_CLK,
  input  wire              A_BIST_EN,
  input  wire              A_BIST_MEN,
  input  wire              A_BIST_WEN,
  input  wire              A_BIST_REN,
  input  wire [7:0]        A_BIST_ADDR,
  input  wire [15:0]       A_BIST_DIN,
  input  wire [15:0]       A_BIST_BM,
  input  wire              B_CLK,
  input  wire              B_MEN,
  input  wire              B_WEN,
  input  wire              B_REN,
  input  wire [7:0]        B_ADDR,
  input  wire [15:0]       B_DIN,
  input  wire              B_DLY,
  output wire [15:0]       B_DOUT,
  input  wire [15:0]       B_BM,
  input  wire              B_BIST_CLK,
  input  wire              B_BIST_EN,
  input  wire              B_BIST_MEN,
  input  wire              B_BIST_WEN,
  input  wire              B_BIST_REN,
  input  wire [7:0]        B_BIST_ADDR,
  input  wire [15:0]       B_BIST_DIN,
  input  wire [15:0]       B_BIST_BM
);

  wire [15:0] a_model_out;
  wire [15:0] b_model_out;

  pdk_RM_IHPSG13_2P_256x16_c2_bm_bist model (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(a_model_out),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DIN(B_DIN),
    .B_DLY(B_DLY),
    .B_DOUT(b_model_out),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  bist_final_port #(.PORT(0), .PORTS(2), .WORDS(256), .ADDRESS_BITS(8), .BITS(16)) port_a (
    .clk       (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable    (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write     (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read      (A_BIST_EN ? A_BIST_REN : A_REN),
    .address   (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .data_in   (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .model_out (a_model_out),
    .data_out  (A_DOUT)
  );

  bist_final_port #(.PORT(1), .PORTS(2), .WORDS(256), .ADDRESS_BITS(8), .BITS(16)) port_b (
    .clk       (B_BIST_EN ? B_BIST_CLK : B_CLK),
    .enable    (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .write     (B_BIST_EN ? B_BIST_WEN : B_WEN),
    .read      (B_BIST_EN ? B_BIST_REN : B_REN),
    .address   (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .data_in   (B_BIST_EN ? B_BIST_DIN : B_DIN),
    .model_out (b_model_out),
    .data_out  (B_DOUT)
  );

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire              A_CLK,
  input  wire              A_MEN,
  input  wire              A_WEN,
  input  wire              A_REN,
  input  wire [8:0]        A_ADDR,
  input  wire [31:0]       A_DIN,
  input  wire              A_DLY,
  output wire [31:0]       A_DOUT,
  input  wire [31:0]       A_BM,
  input  wire              A_BIST_CLK,
  input  wire              A_BIST_EN,
  input  wire              A_BIST_MEN,
  input  wire              A_BIST_WEN,
  input  wire              A_BIST_REN,
  input  wire [8:0]        A_BIST_ADDR,
  input  wire [31:0]       A_BIST_DIN,
  input  wire [31:0]       A_BIST_BM,
  input  wire              B_CLK,
  input  wire              B_MEN,
  input  wire              B_WEN,
  input  wire              B_REN,
  input  wire [8:0]        B_ADDR,
  input  wire [31:0]       B_DIN,
  input  wire              B_DLY,
  output wire [31:0]       B_DOUT,
  input  wire [31:0]       B_BM,
  input  wire              B_BIST_CLK,
  input  wire              B_BIST_EN,
  input  wire              B_BIST_MEN,
  input  wire              B_BIST_WEN,
  input  wire              B_BIST_REN,
  input  wire [8:0]        B_BIST_ADDR,
  input  wire [31:0]       B_BIST_DIN,
  input  wire [31:0]       B_BIST_BM
);

  wire [31:0] a_model_out;
  wire [31:0] b_model_out;

  pdk_RM_IHPSG13_2P_512x32_c2_bm_bist model (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(a_model_out),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DIN(B_DIN),
    .B_DLY(B_DLY),
    .B_DOUT(b_model_out),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  bist_final_port #(.PORT(0), .PORTS(2), .WORDS(512), .ADDRESS_BITS(9), .BITS(32)) port_a (
    .clk       (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable    (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write     (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read      (A_BIST_EN ? A_BIST_REN : A_REN),
    .address   (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .data_in   (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .model_out (a_model_out),
    .data_out  (A_DOUT)
  );

  bist_final_port #(.PORT(1), .PORTS(2), .WORDS(512), .ADDRESS_BITS(9), .BITS(32)) port_b (
    .clk       (B_BIST_EN ? B_BIST_CLK : B_CLK),
    .enable    (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .write     (B_BIST_EN ? B_BIST_WEN : B_WEN),
    .read      (B_BIST_EN ? B_BIST_REN : B_REN),
    .address   (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .data_in   (B_BIST_EN ? B_BIST_DIN : B_DIN),
    .model_out (b_model_out),
    .data_out  (B_DOUT)
  );

endmodule
