module noddy_clu #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_pt_tdata,
  output logic        m_axis_pt_tlast,
  output logic        m_axis_pt_tvalid,
  input  logic        m_axis_pt_tready,
  output logic [31:0] m_axis_rec_tdata,
  output logic        m_axis_rec_tlast,
  output logic        m_axis_rec_tvalid,
  input  logic        m_axis_rec_tready,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  input  logic        scan_en,
  input  logic        scan_mode,
  // chains are stitched after synthesis, which connects scan_in and drives scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // clock root and reset
  logic core_clk;
  logic core_rst_n;

  clu_clock_mux u_clock_mux (
    .clk       (clk),
    .tck       (tck),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  clu_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // test access port and memory bist
  logic        bist_start;
  logic        bist_sel;
  logic        port_hold;
  logic        bist_done;
  logic [14:0] bist_fail;

  clu_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  logic [9:0]       bist_bank_men;
  logic [9:0]       bist_bank_wen;
  logic [9:0]       bist_bank_ren;
  logic [5:0]       bist_bank_addr;
  logic [63:0]      bist_bank_din;
  logic [2:0]       bist_flag_a_men;
  logic [2:0]       bist_flag_a_wen;
  logic [2:0]       bist_flag_a_ren;
  logic [7:0]       bist_flag_a_addr;
  logic [15:0]      bist_flag_a_din;
  logic [2:0]       bist_flag_b_men;
  logic [2:0]       bist_flag_b_wen;
  logic [2:0]       bist_flag_b_ren;
  logic [7:0]       bist_flag_b_addr;
  logic [15:0]      bist_flag_b_din;
  logic             bist_mask_a_men;
  logic             bist_mask_a_wen;
  logic             bist_mask_a_ren;
  logic [8:0]       bist_mask_a_addr;
  logic [31:0]      bist_mask_a_din;
  logic             bist_mask_b_men;
  logic             bist_mask_b_wen;
  logic             bist_mask_b_ren;
  logic [8:0]       bist_mask_b_addr;
  logic [31:0]      bist_mask_b_din;
  logic             bist_parent_a_men;
  logic             bist_parent_a_wen;
  logic             bist_parent_a_ren;
  logic [8:0]       bist_parent_a_addr;
  logic [31:0]      bist_parent_a_din;
  logic             bist_parent_b_men;
  logic             bist_parent_b_wen;
  logic             bist_parent_b_ren;
  logic [8:0]       bist_parent_b_addr;
  logic [31:0]      bist_parent_b_din;

  // memory read data, shared by the function and the bist
  logic [9:0][63:0] bank_dout;
  logic [2:0][15:0] flag_a_dout;
  logic [2:0][15:0] flag_b_dout;
  logic [31:0]      mask_a_dout;
  logic [31:0]      mask_b_dout;
  logic [31:0]      parent_a_dout;
  logic [31:0]      parent_b_dout;

  clu_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start_level   (bist_start),
    .bist_sel      (bist_sel),
    .port_hold     (port_hold),
    .done          (bist_done),
    .fail          (bist_fail),
    .bank_men      (bist_bank_men),
    .bank_wen      (bist_bank_wen),
    .bank_ren      (bist_bank_ren),
    .bank_addr     (bist_bank_addr),
    .bank_din      (bist_bank_din),
    .bank_dout     (bank_dout),
    .flag_a_men    (bist_flag_a_men),
    .flag_a_wen    (bist_flag_a_wen),
    .flag_a_ren    (bist_flag_a_ren),
    .flag_a_addr   (bist_flag_a_addr),
    .flag_a_din    (bist_flag_a_din),
    .flag_a_dout   (flag_a_dout),
    .flag_b_men    (bist_flag_b_men),
    .flag_b_wen    (bist_flag_b_wen),
    .flag_b_ren    (bist_flag_b_ren),
    .flag_b_addr   (bist_flag_b_addr),
    .flag_b_din    (bist_flag_b_din),
    .flag_b_dout   (flag_b_dout),
    .mask_a_men    (bist_mask_a_men),
    .mask_a_wen    (bist_mask_a_wen),
    .mask_a_ren    (bist_mask_a_ren),
    .mask_a_addr   (bist_mask_a_addr),
    .mask_a_din    (bist_mask_a_din),
    .mask_a_dout   (mask_a_dout),
    .mask_b_men    (bist_mask_b_men),
    .mask_b_wen    (bist_mask_b_wen),
    .mask_b_ren    (bist_mask_b_ren),
    .mask_b_addr   (bist_mask_b_addr),
    .mask_b_din    (bist_mask_b_din),
    .mask_b_dout   (mask_b_dout),
    .parent_a_men  (bist_parent_a_men),
    .parent_a_wen  (bist_parent_a_wen),
    .parent_a_ren  (bist_parent_a_ren),
    .parent_a_addr (bist_parent_a_addr),
    .parent_a_din  (bist_parent_a_din),
    .parent_a_dout (parent_a_dout),
    .parent_b_men  (bist_parent_b_men),
    .parent_b_wen  (bist_parent_b_wen),
    .parent_b_ren  (bist_parent_b_ren),
    .parent_b_addr (bist_parent_b_addr),
    .parent_b_din  (bist_parent_b_din),
    .parent_b_dout (parent_b_dout)
  );

  // command copies, one a bank pair and one beside each other macro, a cycle behind the controller
  logic [4:0]       pair_select;
  logic [4:0]       pair_enable;
  logic [4:0]       pair_write;
  logic [4:0]       pair_read;
  logic [4:0][5:0]  pair_address;
  logic [4:0]       pair_data;
  logic [2:0]       flag_select;
  logic [2:0][1:0]  flag_enable;
  logic [2:0][1:0]  flag_write;
  logic [2:0][1:0]  flag_read;
  logic [2:0][7:0]  flag_address;
  logic [2:0]       flag_data;
  logic             mask_select;
  logic [1:0]       mask_enable;
  logic [1:0]       mask_write;
  logic [1:0]       mask_read;
  logic [8:0]       mask_address;
  logic             mask_data;
  logic             parent_select;
  logic [1:0]       parent_enable;
  logic [1:0]       parent_write;
  logic [1:0]       parent_read;
  logic [8:0]       parent_address;
  logic             parent_data;

  clu_mbist_copy #(
    .PORTS         (1),
    .ADDRESS_WIDTH (6)
  ) u_bist_pair0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .select    (bist_sel),
    .enable    (bist_bank_men[0]),
    .write     (bist_bank_wen[0]),
    .read      (bist_bank_ren[0]),
    .address   (bist_bank_addr),
    .data      (bist_bank_din[0]),
    .select_q  (pair_select[0]),
    .enable_q  (pair_enable[0]),
    .write_q   (pair_write[0]),
    .read_q    (pair_read[0]),
    .address_q (pair_address[0]),
    .data_q    (pair_data[0])
  );

  clu_mbist_copy #(
    .PORTS         (1),
    .ADDRESS_WIDTH (6)
  ) u_bist_pair1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .select    (bist_sel),
    .enable    (bist_bank_men[2]),
    .write     (bist_bank_wen[2]),
    .read      (bist_bank_ren[2]),
    .address   (bist_bank_addr),
    .data      (bist_bank_din[0]),
    .select_q  (pair_select[1]),
    .enable_q  (pair_enable[1]),
    .write_q   (pair_write[1]),
    .read_q    (pair_read[1]),
    .address_q (pair_address[1]),
    .data_q    (pair_data[1])
  );

  clu_mbist_copy #(
    .PORTS         (1),
    .ADDRESS_WIDTH (6)
  ) u_bist_pair2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .select    (bist_sel),
    .enable    (bist_bank_men[4]),
    .write     (bist_bank_wen[4]),
    .read      (bist_bank_ren[4]),
    .address   (bist_bank_addr),
    .data      (bist_bank_din[0]),
    .select_q  (pair_select[2]),
    .enable_q  (pair_enable[2]),
    .write_q   (pair_write[2]),
    .read_q    (pair_read[2]),
    .address_q (pair_address[2]),
    .data_q    (pair_data[2])
  );

  clu_mbist_copy #(
    .PORTS         (1),
    .ADDRESS_WIDTH (6)
  ) u_bist_pair3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .select    (bist_sel),
    .enable    (bist_bank_men[6]),
    .write     (bist_bank_wen[6]),
    .read      (bist_bank_ren[6]),
    .address   (bist_bank_addr),
    .data      (bist_bank_din[0]),
    .select_q  (pair_select[3]),
    .enable_q  (pair_enable[3]),
    .write_q   (pair_write[3]),
    .read_q    (pair_read[3]),
    .address_q (pair_address[3]),
    .data_q    (pair_data[3])
  );

  clu_mbist_copy #(
    .PORTS         (1),
    .ADDRESS_WIDTH (6)
  ) u_bist_pair4 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .select    (bist_sel),
    .enable    (bist_bank_men[8]),
    .write     (bist_bank_wen[8]),
    .read      (bist_bank_ren[8]),
    .address   (bist_bank_addr),
    .data      (bist_bank_din[0]),
    .select_q  (pair_select[4]),
    .enable_q  (pair_enable[4]),
    .write_q   (pair_write[4]),
    .read_q    (pair_read[4]),
    .address_q (pair_address[4]),
    .data_q    (pair_data[4])
  );

  clu_mbist_copy #(
    .PORTS         (2),
    .ADDRESS_WIDTH (8)
  ) u_bist_flag0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .select    (bist_sel),
    .enable    ({bist_flag_b_men[0], bist_flag_a_men[0]}),
    .write     ({bist_flag_b_wen[0], bist_flag_a_wen[0]}),
    .read      ({bist_flag_b_ren[0], bist_flag_a_ren[0]}),
    .address   (bist_flag_a_addr),
    .data      (bist_flag_a_din[0]),
    .select_q  (flag_select[0]),
    .enable_q  (flag_enable[0]),
    .write_q   (flag_write[0]),
    .read_q    (flag_read[0]),
    .address_q (flag_address[0]),
    .data_q    (flag_data[0])
  );

  clu_mbist_copy #(
    .PORTS         (2),
    .ADDRESS_WIDTH (8)
  ) u_bist_flag1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .select    (bist_sel),
    .enable    ({bist_flag_b_men[1], bist_flag_a_men[1]}),
    .write     ({bist_flag_b_wen[1], bist_flag_a_wen[1]}),
    .read      ({bist_flag_b_ren[1], bist_flag_a_ren[1]}),
    .address   (bist_flag_a_addr),
    .data      (bist_flag_a_din[0]),
    .select_q  (flag_select[1]),
    .enable_q  (flag_enable[1]),
    .write_q   (flag_write[1]),
    .read_q    (flag_read[1]),
    .address_q (flag_address[1]),
    .data_q    (flag_data[1])
  );

  clu_mbist_copy #(
    .PORTS         (2),
    .ADDRESS_WIDTH (8)
  ) u_bist_flag2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .select    (bist_sel),
    .enable    ({bist_flag_b_men[2], bist_flag_a_men[2]}),
    .write     ({bist_flag_b_wen[2], bist_flag_a_wen[2]}),
    .read      ({bist_flag_b_ren[2], bist_flag_a_ren[2]}),
    .address   (bist_flag_a_addr),
    .data      (bist_flag_a_din[0]),
    .select_q  (flag_select[2]),
    .enable_q  (flag_enable[2]),
    .write_q   (flag_write[2]),
    .read_q    (flag_read[2]),
    .address_q (flag_address[2]),
    .data_q    (flag_data[2])
  );

  clu_mbist_copy #(
    .PORTS         (2),
    .ADDRESS_WIDTH (9)
  ) u_bist_mask (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .select    (bist_sel),
    .enable    ({bist_mask_b_men, bist_mask_a_men}),
    .write     ({bist_mask_b_wen, bist_mask_a_wen}),
    .read      ({bist_mask_b_ren, bist_mask_a_ren}),
    .address   (bist_mask_a_addr),
    .data      (bist_mask_a_din[0]),
    .select_q  (mask_select),
    .enable_q  (mask_enable),
    .write_q   (mask_write),
    .read_q    (mask_read),
    .address_q (mask_address),
    .data_q    (mask_data)
  );

  clu_mbist_copy #(
    .PORTS         (2),
    .ADDRESS_WIDTH (9)
  ) u_bist_parent (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .select    (bist_sel),
    .enable    ({bist_parent_b_men, bist_parent_a_men}),
    .write     ({bist_parent_b_wen, bist_parent_a_wen}),
    .read      ({bist_parent_b_ren, bist_parent_a_ren}),
    .address   (bist_parent_a_addr),
    .data      (bist_parent_a_din[0]),
    .select_q  (parent_select),
    .enable_q  (parent_enable),
    .write_q   (parent_write),
    .read_q    (parent_read),
    .address_q (parent_address),
    .data_q    (parent_data)
  );

  // line buffer banks
  logic [9:0]       bank_men;
  logic [9:0]       bank_wen;
  logic [9:0]       bank_ren;
  logic [9:0][5:0]  bank_addr;
  logic [9:0][63:0] bank_din;

  clu_sram_sp64x64 u_bank0 (
    .clk       (core_clk),
    .bist_sel  (pair_select[0]),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr[0]),
    .din       (bank_din[0]),
    .dout      (bank_dout[0]),
    .bist_men  (pair_enable[0]),
    .bist_wen  (pair_write[0]),
    .bist_ren  (pair_read[0]),
    .bist_addr (pair_address[0]),
    .bist_din  ({64{pair_data[0]}})
  );

  clu_sram_sp64x64 u_bank1 (
    .clk       (core_clk),
    .bist_sel  (pair_select[0]),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr[1]),
    .din       (bank_din[1]),
    .dout      (bank_dout[1]),
    .bist_men  (pair_enable[0]),
    .bist_wen  (pair_write[0]),
    .bist_ren  (pair_read[0]),
    .bist_addr (pair_address[0]),
    .bist_din  ({64{pair_data[0]}})
  );

  clu_sram_sp64x64 u_bank2 (
    .clk       (core_clk),
    .bist_sel  (pair_select[1]),
    .men       (bank_men[2]),
    .wen       (bank_wen[2]),
    .ren       (bank_ren[2]),
    .addr      (bank_addr[2]),
    .din       (bank_din[2]),
    .dout      (bank_dout[2]),
    .bist_men  (pair_enable[1]),
    .bist_wen  (pair_write[1]),
    .bist_ren  (pair_read[1]),
    .bist_addr (pair_address[1]),
    .bist_din  ({64{pair_data[1]}})
  );

  clu_sram_sp64x64 u_bank3 (
    .clk       (core_clk),
    .bist_sel  (pair_select[1]),
    .men       (bank_men[3]),
    .wen       (bank_wen[3]),
    .ren       (bank_ren[3]),
    .addr      (bank_addr[3]),
    .din       (bank_din[3]),
    .dout      (bank_dout[3]),
    .bist_men  (pair_enable[1]),
    .bist_wen  (pair_write[1]),
    .bist_ren  (pair_read[1]),
    .bist_addr (pair_address[1]),
    .bist_din  ({64{pair_data[1]}})
  );

  clu_sram_sp64x64 u_bank4 (
    .clk       (core_clk),
    .bist_sel  (pair_select[2]),
    .men       (bank_men[4]),
    .wen       (bank_wen[4]),
    .ren       (bank_ren[4]),
    .addr      (bank_addr[4]),
    .din       (bank_din[4]),
    .dout      (bank_dout[4]),
    .bist_men  (pair_enable[2]),
    .bist_wen  (pair_write[2]),
    .bist_ren  (pair_read[2]),
    .bist_addr (pair_address[2]),
    .bist_din  ({64{pair_data[2]}})
  );

  clu_sram_sp64x64 u_bank5 (
    .clk       (core_clk),
    .bist_sel  (pair_select[2]),
    .men       (bank_men[5]),
    .wen       (bank_wen[5]),
    .ren       (bank_ren[5]),
    .addr      (bank_addr[5]),
    .din       (bank_din[5]),
    .dout      (bank_dout[5]),
    .bist_men  (pair_enable[2]),
    .bist_wen  (pair_write[2]),
    .bist_ren  (pair_read[2]),
    .bist_addr (pair_address[2]),
    .bist_din  ({64{pair_data[2]}})
  );

  clu_sram_sp64x64 u_bank6 (
    .clk       (core_clk),
    .bist_sel  (pair_select[3]),
    .men       (bank_men[6]),
    .wen       (bank_wen[6]),
    .ren       (bank_ren[6]),
    .addr      (bank_addr[6]),
    .din       (bank_din[6]),
    .dout      (bank_dout[6]),
    .bist_men  (pair_enable[3]),
    .bist_wen  (pair_write[3]),
    .bist_ren  (pair_read[3]),
    .bist_addr (pair_address[3]),
    .bist_din  ({64{pair_data[3]}})
  );

  clu_sram_sp64x64 u_bank7 (
    .clk       (core_clk),
    .bist_sel  (pair_select[3]),
    .men       (bank_men[7]),
    .wen       (bank_wen[7]),
    .ren       (bank_ren[7]),
    .addr      (bank_addr[7]),
    .din       (bank_din[7]),
    .dout      (bank_dout[7]),
    .bist_men  (pair_enable[3]),
    .bist_wen  (pair_write[3]),
    .bist_ren  (pair_read[3]),
    .bist_addr (pair_address[3]),
    .bist_din  ({64{pair_data[3]}})
  );

  clu_sram_sp64x64 u_bank8 (
    .clk       (core_clk),
    .bist_sel  (pair_select[4]),
    .men       (bank_men[8]),
    .wen       (bank_wen[8]),
    .ren       (bank_ren[8]),
    .addr      (bank_addr[8]),
    .din       (bank_din[8]),
    .dout      (bank_dout[8]),
    .bist_men  (pair_enable[4]),
    .bist_wen  (pair_write[4]),
    .bist_ren  (pair_read[4]),
    .bist_addr (pair_address[4]),
    .bist_din  ({64{pair_data[4]}})
  );

  clu_sram_sp64x64 u_bank9 (
    .clk       (core_clk),
    .bist_sel  (pair_select[4]),
    .men       (bank_men[9]),
    .wen       (bank_wen[9]),
    .ren       (bank_ren[9]),
    .addr      (bank_addr[9]),
    .din       (bank_din[9]),
    .dout      (bank_dout[9]),
    .bist_men  (pair_enable[4]),
    .bist_wen  (pair_write[4]),
    .bist_ren  (pair_read[4]),
    .bist_addr (pair_address[4]),
    .bist_din  ({64{pair_data[4]}})
  );

  // flag memories
  logic [2:0]       flag_a_men;
  logic [2:0]       flag_a_wen;
  logic [2:0]       flag_a_ren;
  logic [2:0][7:0]  flag_a_addr;
  logic [2:0][15:0] flag_a_din;
  logic [2:0][15:0] flag_a_bm;
  logic [2:0]       flag_b_men;
  logic [2:0]       flag_b_wen;
  logic [2:0]       flag_b_ren;
  logic [2:0][7:0]  flag_b_addr;
  logic [2:0][15:0] flag_b_din;
  logic [2:0][15:0] flag_b_bm;

  clu_sram_dp256x16 u_flag0 (
    .clk         (core_clk),
    .bist_sel    (flag_select[0]),
    .a_men       (flag_a_men[0]),
    .a_wen       (flag_a_wen[0]),
    .a_ren       (flag_a_ren[0]),
    .a_addr      (flag_a_addr[0]),
    .a_din       (flag_a_din[0]),
    .a_bm        (flag_a_bm[0]),
    .a_dout      (flag_a_dout[0]),
    .b_men       (flag_b_men[0]),
    .b_wen       (flag_b_wen[0]),
    .b_ren       (flag_b_ren[0]),
    .b_addr      (flag_b_addr[0]),
    .b_din       (flag_b_din[0]),
    .b_bm        (flag_b_bm[0]),
    .b_dout      (flag_b_dout[0]),
    .bist_a_men  (flag_enable[0][0]),
    .bist_a_wen  (flag_write[0][0]),
    .bist_a_ren  (flag_read[0][0]),
    .bist_a_addr (flag_address[0]),
    .bist_a_din  ({16{flag_data[0]}}),
    .bist_b_men  (flag_enable[0][1]),
    .bist_b_wen  (flag_write[0][1]),
    .bist_b_ren  (flag_read[0][1]),
    .bist_b_addr (flag_address[0]),
    .bist_b_din  ({16{flag_data[0]}})
  );

  clu_sram_dp256x16 u_flag1 (
    .clk         (core_clk),
    .bist_sel    (flag_select[1]),
    .a_men       (flag_a_men[1]),
    .a_wen       (flag_a_wen[1]),
    .a_ren       (flag_a_ren[1]),
    .a_addr      (flag_a_addr[1]),
    .a_din       (flag_a_din[1]),
    .a_bm        (flag_a_bm[1]),
    .a_dout      (flag_a_dout[1]),
    .b_men       (flag_b_men[1]),
    .b_wen       (flag_b_wen[1]),
    .b_ren       (flag_b_ren[1]),
    .b_addr      (flag_b_addr[1]),
    .b_din       (flag_b_din[1]),
    .b_bm        (flag_b_bm[1]),
    .b_dout      (flag_b_dout[1]),
    .bist_a_men  (flag_enable[1][0]),
    .bist_a_wen  (flag_write[1][0]),
    .bist_a_ren  (flag_read[1][0]),
    .bist_a_addr (flag_address[1]),
    .bist_a_din  ({16{flag_data[1]}}),
    .bist_b_men  (flag_enable[1][1]),
    .bist_b_wen  (flag_write[1][1]),
    .bist_b_ren  (flag_read[1][1]),
    .bist_b_addr (flag_address[1]),
    .bist_b_din  ({16{flag_data[1]}})
  );

  clu_sram_dp256x16 u_flag2 (
    .clk         (core_clk),
    .bist_sel    (flag_select[2]),
    .a_men       (flag_a_men[2]),
    .a_wen       (flag_a_wen[2]),
    .a_ren       (flag_a_ren[2]),
    .a_addr      (flag_a_addr[2]),
    .a_din       (flag_a_din[2]),
    .a_bm        (flag_a_bm[2]),
    .a_dout      (flag_a_dout[2]),
    .b_men       (flag_b_men[2]),
    .b_wen       (flag_b_wen[2]),
    .b_ren       (flag_b_ren[2]),
    .b_addr      (flag_b_addr[2]),
    .b_din       (flag_b_din[2]),
    .b_bm        (flag_b_bm[2]),
    .b_dout      (flag_b_dout[2]),
    .bist_a_men  (flag_enable[2][0]),
    .bist_a_wen  (flag_write[2][0]),
    .bist_a_ren  (flag_read[2][0]),
    .bist_a_addr (flag_address[2]),
    .bist_a_din  ({16{flag_data[2]}}),
    .bist_b_men  (flag_enable[2][1]),
    .bist_b_wen  (flag_write[2][1]),
    .bist_b_ren  (flag_read[2][1]),
    .bist_b_addr (flag_address[2]),
    .bist_b_din  ({16{flag_data[2]}})
  );

  // neighbor masks and parent table
  logic        mask_a_men;
  logic        mask_a_wen;
  logic        mask_a_ren;
  logic [8:0]  mask_a_addr;
  logic [31:0] mask_a_din;
  logic [31:0] mask_a_bm;
  logic        mask_b_men;
  logic        mask_b_wen;
  logic        mask_b_ren;
  logic [8:0]  mask_b_addr;
  logic [31:0] mask_b_din;
  logic [31:0] mask_b_bm;
  logic        parent_a_men;
  logic        parent_a_wen;
  logic        parent_a_ren;
  logic [8:0]  parent_a_addr;
  logic [31:0] parent_a_din;
  logic [31:0] parent_a_bm;
  logic        parent_b_men;
  logic        parent_b_wen;
  logic        parent_b_ren;
  logic [8:0]  parent_b_addr;
  logic [31:0] parent_b_din;
  logic [31:0] parent_b_bm;

  clu_sram_dp512x32 u_mask (
    .clk         (core_clk),
    .bist_sel    (mask_select),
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
    .bist_a_men  (mask_enable[0]),
    .bist_a_wen  (mask_write[0]),
    .bist_a_ren  (mask_read[0]),
    .bist_a_addr (mask_address),
    .bist_a_din  ({32{mask_data}}),
    .bist_b_men  (mask_enable[1]),
    .bist_b_wen  (mask_write[1]),
    .bist_b_ren  (mask_read[1]),
    .bist_b_addr (mask_address),
    .bist_b_din  ({32{mask_data}})
  );

  clu_sram_dp512x32 u_parent (
    .clk         (core_clk),
    .bist_sel    (parent_select),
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
    .bist_a_men  (parent_enable[0]),
    .bist_a_wen  (parent_write[0]),
    .bist_a_ren  (parent_read[0]),
    .bist_a_addr (parent_address),
    .bist_a_din  ({32{parent_data}}),
    .bist_b_men  (parent_enable[1]),
    .bist_b_wen  (parent_write[1]),
    .bist_b_ren  (parent_read[1]),
    .bist_b_addr (parent_address),
    .bist_b_din  ({32{parent_data}})
  );

  // parser
  logic        slot_valid;
  logic        slot_ready;
  logic [63:0] slot_word;
  logic        slot_column_end;
  logic        slot_frame_end;
  logic        slot_frame_copy;
  logic [2:0]  slot_frame_flags;
  logic [4:0]  copy_core_threshold [2];
  logic [4:0]  copy_noise_threshold [2];
  logic [7:0]  copy_intensity_threshold [2];
  logic        frame_counted;
  logic        readback_valid;
  logic        readback_ready;
  logic [31:0] readback_word;
  logic        overflow_event;

  clu_parser #(
    .LANES (LANES)
  ) u_parser (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .port_hold                (port_hold),
    .s_axis_tdata             (s_axis_tdata),
    .s_axis_tuser             (s_axis_tuser),
    .s_axis_tlast             (s_axis_tlast),
    .s_axis_tvalid            (s_axis_tvalid),
    .s_axis_tready            (s_axis_tready),
    .slot_valid               (slot_valid),
    .slot_ready               (slot_ready),
    .slot_word                (slot_word),
    .slot_column_end          (slot_column_end),
    .slot_frame_end           (slot_frame_end),
    .slot_frame_copy          (slot_frame_copy),
    .slot_frame_flags         (slot_frame_flags),
    .copy_core_threshold      (copy_core_threshold),
    .copy_noise_threshold     (copy_noise_threshold),
    .copy_intensity_threshold (copy_intensity_threshold),
    .frame_counted            (frame_counted),
    .readback_valid           (readback_valid),
    .readback_ready           (readback_ready),
    .readback_word            (readback_word),
    .overflow_event           (overflow_event)
  );

  // line buffer and window
  logic              window_valid;
  logic              window_ready;
  logic [26:0][63:0] window_slot;
  logic [11:0]       window_column;
  logic [5:0]        window_ring;
  logic              window_frame_end;
  logic              window_frame_copy;
  logic [2:0]        window_frame_flags;
  logic              point_read;
  logic [5:0]        point_ring;
  logic              point_read_ready;
  logic [63:0]       point_data;
  logic              point_column_free;

  clu_line_buffer u_line_buffer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .slot_valid         (slot_valid),
    .slot_ready         (slot_ready),
    .slot_word          (slot_word),
    .slot_column_end    (slot_column_end),
    .slot_frame_end     (slot_frame_end),
    .slot_frame_copy    (slot_frame_copy),
    .slot_frame_flags   (slot_frame_flags),
    .bank_men           (bank_men),
    .bank_wen           (bank_wen),
    .bank_ren           (bank_ren),
    .bank_addr          (bank_addr),
    .bank_din           (bank_din),
    .bank_dout          (bank_dout),
    .window_valid       (window_valid),
    .window_ready       (window_ready),
    .window_slot        (window_slot),
    .window_column      (window_column),
    .window_ring        (window_ring),
    .window_frame_end   (window_frame_end),
    .window_frame_copy  (window_frame_copy),
    .window_frame_flags (window_frame_flags),
    .point_read         (point_read),
    .point_ring         (point_ring),
    .point_read_ready   (point_read_ready),
    .point_data         (point_data),
    .point_column_free  (point_column_free)
  );

  // distance lanes
  logic        count_valid;
  logic        count_ready;
  logic [11:0] count_column;
  logic [5:0]  count_ring;
  logic        count_frame_end;
  logic [2:0]  count_frame_flags;
  logic        count_returned;
  logic        count_filler;
  logic        count_core;
  logic        count_noise;
  logic [25:0] count_link;

  clu_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .window_valid             (window_valid),
    .window_ready             (window_ready),
    .window_slot              (window_slot),
    .window_column            (window_column),
    .window_ring              (window_ring),
    .window_frame_end         (window_frame_end),
    .window_frame_copy        (window_frame_copy),
    .window_frame_flags       (window_frame_flags),
    .copy_core_threshold      (copy_core_threshold),
    .copy_noise_threshold     (copy_noise_threshold),
    .copy_intensity_threshold (copy_intensity_threshold),
    .frame_counted            (frame_counted),
    .count_valid              (count_valid),
    .count_ready              (count_ready),
    .count_column             (count_column),
    .count_ring               (count_ring),
    .count_frame_end          (count_frame_end),
    .count_frame_flags        (count_frame_flags),
    .count_returned           (count_returned),
    .count_filler             (count_filler),
    .count_core               (count_core),
    .count_noise              (count_noise),
    .count_link               (count_link)
  );

  // linker
  logic        labeled_valid;
  logic        labeled_ready;
  logic [2:0]  labeled_class;
  logic [8:0]  labeled_label;
  logic        labeled_filler;
  logic [5:0]  labeled_ring;
  logic        labeled_frame_end;
  logic        record_valid;
  logic        record_ready;
  logic [31:0] record_word;
  logic        record_last;
  logic        record_retire;
  logic        retire_accepted;

  clu_linker u_linker (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .port_hold         (port_hold),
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

  // output formatter
  clu_formatter u_formatter (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .port_hold         (port_hold),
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
    .readback_valid    (readback_valid),
    .readback_ready    (readback_ready),
    .readback_word     (readback_word),
    .point_read        (point_read),
    .point_read_ready  (point_read_ready),
    .point_ring        (point_ring),
    .point_data        (point_data),
    .point_column_free (point_column_free),
    .m_axis_pt_tdata   (m_axis_pt_tdata),
    .m_axis_pt_tlast   (m_axis_pt_tlast),
    .m_axis_pt_tvalid  (m_axis_pt_tvalid),
    .m_axis_pt_tready  (m_axis_pt_tready),
    .m_axis_rec_tdata  (m_axis_rec_tdata),
    .m_axis_rec_tlast  (m_axis_rec_tlast),
    .m_axis_rec_tvalid (m_axis_rec_tvalid),
    .m_axis_rec_tready (m_axis_rec_tready)
  );

endmodule
