module clu_linker_parent (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        port_hold,
  input  logic        read,
  input  logic [8:0]  read_address,
  input  logic        read_meets_write,
  input  logic [2:0]  read_tag,
  input  logic        read_follow,
  output logic        read_blocked,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic        compare_valid,
  output logic [2:0]  compare_tag,
  output logic [8:0]  compare_address,
  output logic [31:0] compare_word,
  output logic [31:0] find_word,
  output logic        parent_a_men,
  output logic        parent_a_wen,
  output logic        parent_a_ren,
  output logic [8:0]  parent_a_addr,
  output logic [31:0] parent_a_din,
  output logic [31:0] parent_a_bm,
  input  logic [31:0] parent_a_dout,
  output logic        parent_b_men,
  output logic        parent_b_wen,
  output logic        parent_b_ren,
  output logic [8:0]  parent_b_addr,
  output logic [31:0] parent_b_din,
  output logic [31:0] parent_b_bm
);

  // write register and the two writes issued before it, the older without its data
  logic        write_valid;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        history1_valid;
  logic [8:0]  history1_address;
  logic [31:0] history1_data;
  logic        history2_valid;
  logic [8:0]  history2_address;

  // read pipeline: request register, issue, capture, compare
  logic        request_valid;
  logic        request_enable;
  logic [2:0]  request_tag;
  logic [8:0]  request_address;
  logic        request_follow;
  logic        hop_q;
  logic        hop_continues;
  logic        issue_valid;
  logic [2:0]  issue_tag;
  logic [8:0]  issue_address;
  logic        issue_follow;
  logic        capture_valid;
  logic [2:0]  capture_tag;
  logic [8:0]  capture_address;
  logic        capture_follow;
  logic [31:0] capture_data;

  logic        history_hit;
  logic        older_first;
  logic        older_second;
  logic        older_hit;
  logic [31:0] older_data;

  // a find's next read is sent straight from the capture register in its compare cycle, before the compare has
  // told whether the word is a root, so a hop stays two cycles with registered port inputs. The slot is held
  // for it from the cycle of the find's read edge, and the read after a root is dropped at the issue stage.
  assign read_blocked = issue_valid && issue_follow;
  assign hop_continues = capture_valid && capture_follow && (capture_data[8:0] != capture_address);

  assign parent_a_men = request_enable | hop_q;
  assign parent_a_ren = request_enable | hop_q;
  assign parent_a_wen = 1'b0;
  assign parent_a_addr = hop_q ? capture_data[8:0] : request_address;
  assign parent_a_din = 32'd0;
  assign parent_a_bm = 32'd0;

  assign parent_b_men = write_valid;
  assign parent_b_wen = write_valid;
  assign parent_b_ren = 1'b0;
  assign parent_b_addr = write_address_q;
  assign parent_b_din = write_data_q;
  assign parent_b_bm = 32'hFFFF_FFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address_q <= 9'd0;
      write_data_q <= 32'd0;
      history1_valid <= 1'b0;
      history1_address <= 9'd0;
      history1_data <= 32'd0;
      history2_valid <= 1'b0;
      history2_address <= 9'd0;
    end else begin
      write_valid <= write;
      write_address_q <= write_address;
      write_data_q <= write_data;
      history1_valid <= write_valid;
      history1_address <= write_address_q;
      history1_data <= write_data_q;
      history2_valid <= history1_valid;
      history2_address <= history1_address;
    end
  end

  // a read is registered and reaches the macro a cycle after its request, as does the write decided with it. A
  // read that meets that write on one address is not sent, and its data comes from the write history.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_enable <= 1'b0;
      request_tag <= 3'd0;
      request_address <= 9'd0;
      request_follow <= 1'b0;
      hop_q <= 1'b0;
      issue_valid <= 1'b0;
      issue_tag <= 3'd0;
      issue_address <= 9'd0;
      issue_follow <= 1'b0;
      capture_valid <= 1'b0;
      capture_tag <= 3'd0;
      capture_address <= 9'd0;
      capture_follow <= 1'b0;
      capture_data <= 32'd0;
    end else begin
      request_valid <= read;
      request_enable <= read && !read_meets_write;
      request_tag <= read_tag;
      request_address <= read_address;
      request_follow <= read_follow;
      hop_q <= read_blocked;
      if (hop_q) begin
        issue_valid <= hop_continues;
        issue_tag <= capture_tag;
        issue_address <= capture_data[8:0];
        issue_follow <= 1'b1;
      end else begin
        issue_valid <= request_valid;
        issue_tag <= request_tag;
        issue_address <= request_address;
        issue_follow <= request_follow;
      end
      capture_valid <= issue_valid;
      capture_tag <= issue_tag;
      capture_address <= issue_address;
      capture_follow <= issue_follow;
      capture_data <= parent_a_dout;
    end
  end

  // newest write to the address wins: the one on this edge, then the two before. The two older ones are found a
  // cycle ahead, from the issue stage, when they are the write register and the first history entry.
  assign older_first = write_valid && (write_address_q == issue_address);
  assign older_second = history1_valid && (history1_address == issue_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_hit <= 1'b0;
      older_data <= 32'd0;
    end else begin
      older_hit <= older_first || older_second;
      older_data <= older_first ? write_data_q : history1_data;
    end
  end

  always_comb begin
    compare_valid = capture_valid;
    compare_tag = capture_tag;
    compare_address = capture_address;
    history_hit = 1'b1;
    if (write_valid && write_address_q == capture_address) begin
      compare_word = write_data_q;
    end else if (older_hit) begin
      compare_word = older_data;
    end else begin
      compare_word = capture_data;
      history_hit = 1'b0;
    end
  end

  // a find never meets a write, so its word is the read data as captured
  assign find_word = capture_data;

  // no table write is decided while a find runs, so a hop never meets a write and a find's word never comes from
  // the history, which is what lets the hop address bypass it. The older matches found ahead must equal a compare
  // at the capture stage.
  always @(posedge clk) begin
    if (rst_n && !port_hold) begin
      assert (!(parent_a_men && parent_b_men && (parent_a_addr == parent_b_addr)));
      assert (!(hop_q && request_valid));
      assert (!(capture_valid && capture_follow && history_hit));
      assert (older_hit == ((history1_valid && history1_address == capture_address)
                            || (history2_valid && history2_address == capture_address)));
    end
  end

endmodule
