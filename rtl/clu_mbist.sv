module clu_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start_level,
  output logic             bist_sel,
  output logic             port_hold,
  output logic             done,
  output logic [14:0]      fail,

  output logic [9:0]       bank_men,
  output logic [9:0]       bank_wen,
  output logic [9:0]       bank_ren,
  output logic [5:0]       bank_addr,
  output logic [63:0]      bank_din,
  input  logic [9:0][63:0] bank_dout,

  output logic [2:0]       flag_a_men,
  output logic [2:0]       flag_a_wen,
  output logic [2:0]       flag_a_ren,
  output logic [7:0]       flag_a_addr,
  output logic [15:0]      flag_a_din,
  input  logic [2:0][15:0] flag_a_dout,
  output logic [2:0]       flag_b_men,
  output logic [2:0]       flag_b_wen,
  output logic [2:0]       flag_b_ren,
  output logic [7:0]       flag_b_addr,
  output logic [15:0]      flag_b_din,
  input  logic [2:0][15:0] flag_b_dout,

  output logic             mask_a_men,
  output logic             mask_a_wen,
  output logic             mask_a_ren,
  output logic [8:0]       mask_a_addr,
  output logic [31:0]      mask_a_din,
  input  logic [31:0]      mask_a_dout,
  output logic             mask_b_men,
  output logic             mask_b_wen,
  output logic             mask_b_ren,
  output logic [8:0]       mask_b_addr,
  output logic [31:0]      mask_b_din,
  input  logic [31:0]      mask_b_dout,

  output logic             parent_a_men,
  output logic             parent_a_wen,
  output logic             parent_a_ren,
  output logic [8:0]       parent_a_addr,
  output logic [31:0]      parent_a_din,
  input  logic [31:0]      parent_a_dout,
  output logic             parent_b_men,
  output logic             parent_b_wen,
  output logic             parent_b_ren,
  output logic [8:0]       parent_b_addr,
  output logic [31:0]      parent_b_din,
  input  logic [31:0]      parent_b_dout
);

  // march c- elements: {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1_UP = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0_UP = 3'd2;
  localparam logic [2:0] ELEMENT_R0_W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1_W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  logic        start_sync;
  logic [1:0]  ready_q;
  logic        armed_q;
  logic        start;
  logic        bist_sel_q;
  logic        port_hold_q;
  logic        running_q;
  logic        done_q;
  logic        pass_q;
  logic [2:0]  element_q;
  logic [8:0]  address_q;
  logic        second_op_q;

  logic        two_ops;
  logic        descending;
  logic        is_read;
  logic        is_write;
  logic        read_ones;
  logic        write_ones;
  logic        last_op;
  logic        last_address;
  logic        bank_active;
  logic        flag_active;
  logic [8:0]  next_address;
  logic [8:0]  first_address;

  logic        bank_enable_q;
  logic        bank_read_q;
  logic        bank_write_q;
  logic        flag_a_enable_q;
  logic        flag_a_read_q;
  logic        flag_a_write_q;
  logic        flag_b_enable_q;
  logic        flag_b_read_q;
  logic        flag_b_write_q;
  logic        wide_a_enable_q;
  logic        wide_a_read_q;
  logic        wide_a_write_q;
  logic        wide_b_enable_q;
  logic        wide_b_read_q;
  logic        wide_b_write_q;
  logic [8:0]  command_address_q;
  logic        command_data_q;
  logic        command_expect_q;

  logic        bank_check0_q;
  logic        flag_a_check0_q;
  logic        flag_b_check0_q;
  logic        wide_a_check0_q;
  logic        wide_b_check0_q;
  logic        expect0_q;
  logic        bank_check1_q;
  logic        flag_a_check1_q;
  logic        flag_b_check1_q;
  logic        wide_a_check1_q;
  logic        wide_b_check1_q;
  logic        expect1_q;
  logic        bank_check2_q;
  logic        flag_a_check2_q;
  logic        flag_b_check2_q;
  logic        wide_a_check2_q;
  logic        wide_b_check2_q;
  logic        expect2_q;
  logic        reads_in_flight;

  logic [9:0][63:0] bank_data_q;
  logic [2:0][15:0] flag_a_data_q;
  logic [2:0][15:0] flag_b_data_q;
  logic [31:0]      mask_a_data_q;
  logic [31:0]      mask_b_data_q;
  logic [31:0]      parent_a_data_q;
  logic [31:0]      parent_b_data_q;

  logic [14:0] mismatch;
  logic [14:0] fail_q;

  // start level from the tap
  clu_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_level),
    .q     (start_sync)
  );

  // the synchronizer resets to zero, so its output is trusted only from the second cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 2'b00;
    end else begin
      ready_q <= {ready_q[0], 1'b1};
    end
  end

  // a run needs the level seen low since reset, so a level left high across rst_n starts nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (start) begin
      armed_q <= 1'b0;
    end else if (ready_q[1] && !start_sync) begin
      armed_q <= 1'b1;
    end
  end

  assign start = armed_q && start_sync;

  // march decode
  assign two_ops = (element_q != ELEMENT_W0) && (element_q != ELEMENT_R0);
  assign descending = (element_q == ELEMENT_R0_W1_DOWN) || (element_q == ELEMENT_R1_W0_DOWN);
  assign is_read = two_ops ? !second_op_q : (element_q == ELEMENT_R0);
  assign is_write = two_ops ? second_op_q : (element_q == ELEMENT_W0);
  assign read_ones = (element_q == ELEMENT_R1_W0_UP) || (element_q == ELEMENT_R1_W0_DOWN);
  assign write_ones = (element_q == ELEMENT_R0_W1_UP) || (element_q == ELEMENT_R0_W1_DOWN);
  assign last_op = !two_ops || second_op_q;
  assign last_address = descending ? (address_q == 9'd0) : (address_q == 9'd511);
  assign next_address = descending ? address_q - 9'd1 : address_q + 9'd1;
  assign first_address = (element_q == ELEMENT_R1_W0_UP) || (element_q == ELEMENT_R0_W1_DOWN) ? 9'd511 : 9'd0;

  // the 64 and 256 word macros take part only while the address is inside them
  assign bank_active = (address_q[8:6] == 3'd0);
  assign flag_active = !address_q[8];

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      pass_q <= 1'b0;
      element_q <= ELEMENT_W0;
      address_q <= 9'd0;
      second_op_q <= 1'b0;
    end else if (!start_sync) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      pass_q <= 1'b0;
      element_q <= ELEMENT_W0;
      address_q <= 9'd0;
      second_op_q <= 1'b0;
    end else if (running_q) begin
      if (!last_op) begin
        second_op_q <= 1'b1;
      end else begin
        second_op_q <= 1'b0;
        if (!last_address) begin
          address_q <= next_address;
        end else if (element_q != ELEMENT_R0) begin
          element_q <= element_q + 3'd1;
          address_q <= first_address;
        end else if (!pass_q) begin
          pass_q <= 1'b1;
          element_q <= ELEMENT_W0;
          address_q <= 9'd0;
        end else begin
          running_q <= 1'b0;
        end
      end
    end
  end

  // macro ownership, and the port hold that only rst_n clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
      port_hold_q <= 1'b0;
    end else if (!start_sync) begin
      bist_sel_q <= 1'b0;
    end else if (start) begin
      bist_sel_q <= 1'b1;
      port_hold_q <= 1'b1;
    end
  end

  // commands, one access per cycle
  // pass 0 writes through port a and reads through port b, pass 1 the other way round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable_q <= 1'b0;
      bank_read_q <= 1'b0;
      bank_write_q <= 1'b0;
      flag_a_enable_q <= 1'b0;
      flag_a_read_q <= 1'b0;
      flag_a_write_q <= 1'b0;
      flag_b_enable_q <= 1'b0;
      flag_b_read_q <= 1'b0;
      flag_b_write_q <= 1'b0;
      wide_a_enable_q <= 1'b0;
      wide_a_read_q <= 1'b0;
      wide_a_write_q <= 1'b0;
      wide_b_enable_q <= 1'b0;
      wide_b_read_q <= 1'b0;
      wide_b_write_q <= 1'b0;
      command_address_q <= 9'd0;
      command_data_q <= 1'b0;
      command_expect_q <= 1'b0;
    end else begin
      bank_enable_q <= running_q && bank_active;
      bank_read_q <= running_q && bank_active && is_read;
      bank_write_q <= running_q && bank_active && is_write;
      flag_a_enable_q <= running_q && flag_active && (pass_q ? is_read : is_write);
      flag_a_read_q <= running_q && flag_active && pass_q && is_read;
      flag_a_write_q <= running_q && flag_active && !pass_q && is_write;
      flag_b_enable_q <= running_q && flag_active && (pass_q ? is_write : is_read);
      flag_b_read_q <= running_q && flag_active && !pass_q && is_read;
      flag_b_write_q <= running_q && flag_active && pass_q && is_write;
      wide_a_enable_q <= running_q && (pass_q ? is_read : is_write);
      wide_a_read_q <= running_q && pass_q && is_read;
      wide_a_write_q <= running_q && !pass_q && is_write;
      wide_b_enable_q <= running_q && (pass_q ? is_write : is_read);
      wide_b_read_q <= running_q && !pass_q && is_read;
      wide_b_write_q <= running_q && pass_q && is_write;
      command_address_q <= address_q;
      command_data_q <= write_ones;
      command_expect_q <= read_ones;
    end
  end

  assign bank_men = {10{bank_enable_q}};
  assign bank_wen = {10{bank_write_q}};
  assign bank_ren = {10{bank_read_q}};
  assign bank_addr = command_address_q[5:0];
  assign bank_din = {64{command_data_q}};

  assign flag_a_men = {3{flag_a_enable_q}};
  assign flag_a_wen = {3{flag_a_write_q}};
  assign flag_a_ren = {3{flag_a_read_q}};
  assign flag_a_addr = command_address_q[7:0];
  assign flag_a_din = {16{command_data_q}};
  assign flag_b_men = {3{flag_b_enable_q}};
  assign flag_b_wen = {3{flag_b_write_q}};
  assign flag_b_ren = {3{flag_b_read_q}};
  assign flag_b_addr = command_address_q[7:0];
  assign flag_b_din = {16{command_data_q}};

  assign mask_a_men = wide_a_enable_q;
  assign mask_a_wen = wide_a_write_q;
  assign mask_a_ren = wide_a_read_q;
  assign mask_a_addr = command_address_q;
  assign mask_a_din = {32{command_data_q}};
  assign mask_b_men = wide_b_enable_q;
  assign mask_b_wen = wide_b_write_q;
  assign mask_b_ren = wide_b_read_q;
  assign mask_b_addr = command_address_q;
  assign mask_b_din = {32{command_data_q}};

  assign parent_a_men = wide_a_enable_q;
  assign parent_a_wen = wide_a_write_q;
  assign parent_a_ren = wide_a_read_q;
  assign parent_a_addr = command_address_q;
  assign parent_a_din = {32{command_data_q}};
  assign parent_b_men = wide_b_enable_q;
  assign parent_b_wen = wide_b_write_q;
  assign parent_b_ren = wide_b_read_q;
  assign parent_b_addr = command_address_q;
  assign parent_b_din = {32{command_data_q}};

  // read checks follow the command copies beside the macros, the macro access and then the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_check0_q <= 1'b0;
      flag_a_check0_q <= 1'b0;
      flag_b_check0_q <= 1'b0;
      wide_a_check0_q <= 1'b0;
      wide_b_check0_q <= 1'b0;
      expect0_q <= 1'b0;
      bank_check1_q <= 1'b0;
      flag_a_check1_q <= 1'b0;
      flag_b_check1_q <= 1'b0;
      wide_a_check1_q <= 1'b0;
      wide_b_check1_q <= 1'b0;
      expect1_q <= 1'b0;
      bank_check2_q <= 1'b0;
      flag_a_check2_q <= 1'b0;
      flag_b_check2_q <= 1'b0;
      wide_a_check2_q <= 1'b0;
      wide_b_check2_q <= 1'b0;
      expect2_q <= 1'b0;
    end else begin
      bank_check0_q <= bank_read_q;
      flag_a_check0_q <= flag_a_read_q;
      flag_b_check0_q <= flag_b_read_q;
      wide_a_check0_q <= wide_a_read_q;
      wide_b_check0_q <= wide_b_read_q;
      expect0_q <= command_expect_q;
      bank_check1_q <= bank_check0_q;
      flag_a_check1_q <= flag_a_check0_q;
      flag_b_check1_q <= flag_b_check0_q;
      wide_a_check1_q <= wide_a_check0_q;
      wide_b_check1_q <= wide_b_check0_q;
      expect1_q <= expect0_q;
      bank_check2_q <= bank_check1_q;
      flag_a_check2_q <= flag_a_check1_q;
      flag_b_check2_q <= flag_b_check1_q;
      wide_a_check2_q <= wide_a_check1_q;
      wide_b_check2_q <= wide_b_check1_q;
      expect2_q <= expect1_q;
    end
  end

  // read registers sit straight on the macro outputs, because a macro read takes most of the period
  always_ff @(posedge clk) begin
    bank_data_q <= bank_dout;
    flag_a_data_q <= flag_a_dout;
    flag_b_data_q <= flag_b_dout;
    mask_a_data_q <= mask_a_dout;
    mask_b_data_q <= mask_b_dout;
    parent_a_data_q <= parent_a_dout;
    parent_b_data_q <= parent_b_dout;
  end

  // compare against the solid background
  always_comb begin
    for (int bank = 0; bank < 10; bank++) begin
      mismatch[bank] = bank_check2_q && (expect2_q ? !(&bank_data_q[bank]) : (|bank_data_q[bank]));
    end
    for (int flag = 0; flag < 3; flag++) begin
      mismatch[10 + flag] = (flag_a_check2_q && (expect2_q ? !(&flag_a_data_q[flag]) : (|flag_a_data_q[flag])))
                          || (flag_b_check2_q && (expect2_q ? !(&flag_b_data_q[flag]) : (|flag_b_data_q[flag])));
    end
    mismatch[13] = (wide_a_check2_q && (expect2_q ? !(&mask_a_data_q) : (|mask_a_data_q)))
                 || (wide_b_check2_q && (expect2_q ? !(&mask_b_data_q) : (|mask_b_data_q)));
    mismatch[14] = (wide_a_check2_q && (expect2_q ? !(&parent_a_data_q) : (|parent_a_data_q)))
                 || (wide_b_check2_q && (expect2_q ? !(&parent_b_data_q) : (|parent_b_data_q)));
  end

  // the flags keep their run's result through rst_n, which clears done at once while the test access port's copy
  // of done stays high two more tck edges, and only the next start clears them
  always_ff @(posedge clk) begin
    if (start) begin
      fail_q <= 15'd0;
    end else begin
      fail_q <= fail_q | mismatch;
    end
  end

  // done rises once the last read has been compared, and falls with the start level
  assign reads_in_flight = bank_read_q || flag_a_read_q || flag_b_read_q || wide_a_read_q || wide_b_read_q
                         || bank_check0_q || flag_a_check0_q || flag_b_check0_q || wide_a_check0_q || wide_b_check0_q
                         || bank_check1_q || flag_a_check1_q || flag_b_check1_q || wide_a_check1_q || wide_b_check1_q
                         || bank_check2_q || flag_a_check2_q || flag_b_check2_q || wide_a_check2_q || wide_b_check2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (!start_sync || start) begin
      done_q <= 1'b0;
    end else if (bist_sel_q && !running_q && !reads_in_flight) begin
      done_q <= 1'b1;
    end
  end

  assign bist_sel = bist_sel_q;
  // the ports register their hold, so it leads the macro select, which the command copies delay a cycle more
  assign port_hold = port_hold_q || start;
  assign done = done_q;
  assign fail = fail_q;

endmodule
