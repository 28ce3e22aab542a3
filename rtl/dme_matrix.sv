// ============================================================================
// dme_matrix.sv -- matrix banks, pass addressing, restart load, write buffers
// ============================================================================

module dme_matrix #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // restart load of 2^s I
  input  logic                   load_start,
  input  logic [3:0]             restart_exp,
  output logic                   load_done,

  // correlation pass
  input  logic                   corr_request,
  output logic                   corr_begin,
  output logic [LANES-1:0]       corr_valid,
  output logic                   corr_first,
  output logic                   corr_last,
  output logic [3:0]             corr_col,
  output logic [LANES-1:0][63:0] lane_data,

  // update pass issue
  input  logic                   pass_start,
  output logic [LANES-1:0]       entry_valid,
  output logic [3:0]             entry_row,
  output logic [3:0]             entry_col,

  // leak row r, its operands one cycle after each entry
  input  logic [3:0]             leak_row,
  output logic [15:0]            u_i_re,
  output logic [15:0]            u_i_im,
  output logic [15:0]            u_j_re,
  output logic [15:0]            u_j_im,
  output logic [23:0]            leak_diagonal,

  // update pass results
  input  logic                   result_valid,
  input  logic [31:0]            result_re,
  input  logic [31:0]            result_im,
  output logic                   pass_last_write,
  output logic [11:0]            hold_next
);

  generate
    if (LANES != 1 && LANES != 2) begin : g_lanes_check
      lanes_must_be_1_or_2 u_lanes_check ();
    end
  endgenerate

  // ==========================================================================
  // Update order
  // ==========================================================================

  // The 78 entries j >= i in issue order. Rows are interleaved in pairs so
  // that every cycle brings at most one write beyond what each bank can take,
  // which keeps each write buffer to one entry and ends the pass without a
  // drain. Row i never starts before position i, when its gain is ready.
  function automatic logic [7:0] update_entry(input logic [6:0] position);
    logic [7:0] entry;
    case (position)
      7'd0:    entry = {4'd0,  4'd0};
      7'd1:    entry = {4'd0,  4'd1};
      7'd2:    entry = {4'd0,  4'd2};
      7'd3:    entry = {4'd0,  4'd3};
      7'd4:    entry = {4'd1,  4'd1};
      7'd5:    entry = {4'd0,  4'd4};
      7'd6:    entry = {4'd0,  4'd5};
      7'd7:    entry = {4'd1,  4'd2};
      7'd8:    entry = {4'd1,  4'd3};
      7'd9:    entry = {4'd0,  4'd6};
      7'd10:   entry = {4'd0,  4'd7};
      7'd11:   entry = {4'd1,  4'd4};
      7'd12:   entry = {4'd1,  4'd5};
      7'd13:   entry = {4'd0,  4'd8};
      7'd14:   entry = {4'd0,  4'd9};
      7'd15:   entry = {4'd1,  4'd6};
      7'd16:   entry = {4'd1,  4'd7};
      7'd17:   entry = {4'd0,  4'd10};
      7'd18:   entry = {4'd0,  4'd11};
      7'd19:   entry = {4'd1,  4'd8};
      7'd20:   entry = {4'd1,  4'd9};
      7'd21:   entry = {4'd1,  4'd10};
      7'd22:   entry = {4'd2,  4'd2};
      7'd23:   entry = {4'd1,  4'd11};
      7'd24:   entry = {4'd2,  4'd3};
      7'd25:   entry = {4'd2,  4'd4};
      7'd26:   entry = {4'd2,  4'd5};
      7'd27:   entry = {4'd3,  4'd3};
      7'd28:   entry = {4'd2,  4'd6};
      7'd29:   entry = {4'd2,  4'd7};
      7'd30:   entry = {4'd3,  4'd4};
      7'd31:   entry = {4'd3,  4'd5};
      7'd32:   entry = {4'd2,  4'd8};
      7'd33:   entry = {4'd2,  4'd9};
      7'd34:   entry = {4'd3,  4'd6};
      7'd35:   entry = {4'd3,  4'd7};
      7'd36:   entry = {4'd2,  4'd10};
      7'd37:   entry = {4'd2,  4'd11};
      7'd38:   entry = {4'd3,  4'd8};
      7'd39:   entry = {4'd3,  4'd9};
      7'd40:   entry = {4'd3,  4'd10};
      7'd41:   entry = {4'd4,  4'd4};
      7'd42:   entry = {4'd3,  4'd11};
      7'd43:   entry = {4'd4,  4'd5};
      7'd44:   entry = {4'd4,  4'd6};
      7'd45:   entry = {4'd4,  4'd7};
      7'd46:   entry = {4'd5,  4'd5};
      7'd47:   entry = {4'd4,  4'd8};
      7'd48:   entry = {4'd4,  4'd9};
      7'd49:   entry = {4'd5,  4'd6};
      7'd50:   entry = {4'd5,  4'd7};
      7'd51:   entry = {4'd4,  4'd10};
      7'd52:   entry = {4'd4,  4'd11};
      7'd53:   entry = {4'd5,  4'd8};
      7'd54:   entry = {4'd5,  4'd9};
      7'd55:   entry = {4'd5,  4'd10};
      7'd56:   entry = {4'd6,  4'd6};
      7'd57:   entry = {4'd5,  4'd11};
      7'd58:   entry = {4'd6,  4'd7};
      7'd59:   entry = {4'd6,  4'd8};
      7'd60:   entry = {4'd6,  4'd9};
      7'd61:   entry = {4'd7,  4'd7};
      7'd62:   entry = {4'd6,  4'd10};
      7'd63:   entry = {4'd6,  4'd11};
      7'd64:   entry = {4'd7,  4'd8};
      7'd65:   entry = {4'd7,  4'd9};
      7'd66:   entry = {4'd7,  4'd10};
      7'd67:   entry = {4'd8,  4'd8};
      7'd68:   entry = {4'd7,  4'd11};
      7'd69:   entry = {4'd8,  4'd9};
      7'd70:   entry = {4'd8,  4'd10};
      7'd71:   entry = {4'd8,  4'd11};
      7'd72:   entry = {4'd9,  4'd9};
      7'd73:   entry = {4'd9,  4'd10};
      7'd74:   entry = {4'd9,  4'd11};
      7'd75:   entry = {4'd10, 4'd10};
      7'd76:   entry = {4'd10, 4'd11};
      7'd77:   entry = {4'd11, 4'd11};
      default: entry = {4'd11, 4'd11};
    endcase
    return entry;
  endfunction

  // word of entry (i, j) in bank i mod 2, from the row pair i div 2
  function automatic logic [6:0] word_of(input logic [2:0] pair, input logic [3:0] col);
    return 7'({pair, 3'd0}) + 7'({pair, 2'd0}) + 7'(col);
  endfunction

  // ==========================================================================
  // Restart load
  // ==========================================================================

  logic       load_active;
  logic [2:0] load_pair;
  logic [3:0] load_col;
  logic [4:0] diagonal_shift;
  logic       load_last;

  assign load_last = load_pair == 3'd5 && load_col == 4'd11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_pair   <= 3'd0;
      load_col    <= 4'd0;
      load_done   <= 1'b0;
    end else begin
      load_done <= load_active & load_last;
      if (load_start) begin
        load_active <= 1'b1;
        load_pair   <= 3'd0;
        load_col    <= 4'd0;
      end else if (load_active) begin
        if (load_last)
          load_active <= 1'b0;
        if (load_col == 4'd11) begin
          load_col  <= 4'd0;
          load_pair <= load_pair + 3'd1;
        end else begin
          load_col <= load_col + 4'd1;
        end
      end
    end
  end

  // The exponent is signed and limited to at most 6, so the diagonal is
  // 2^(24+s) with 24+s from 16 to 30.
  always_ff @(posedge clk) begin
    if (load_start) begin
      if (!restart_exp[3] && restart_exp[2:0] == 3'd7)
        diagonal_shift <= 5'd30;
      else
        diagonal_shift <= 5'd24 + {restart_exp[3], restart_exp};
    end
  end

  // ==========================================================================
  // Correlation reads
  // ==========================================================================

  // Two lanes read both banks at once, lane b taking the rows of bank b. One
  // lane reads the rows in order, each from its own bank.
  localparam int CORR_ROWS = 12 / LANES;

  logic       corr_active;
  logic [3:0] corr_row;
  logic [3:0] corr_next_col;
  logic       corr_issue;
  logic       corr_issue_last;
  logic       read_free;

  logic       update_reading;

  assign read_free       = !corr_active && !update_reading;
  assign corr_issue      = corr_active || (corr_request && read_free);
  assign corr_issue_last = corr_row == 4'(CORR_ROWS - 1) && corr_next_col == 4'd11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_active   <= 1'b0;
      corr_row      <= 4'd0;
      corr_next_col <= 4'd0;
    end else if (corr_issue) begin
      corr_active <= !corr_issue_last;
      if (corr_next_col == 4'd11) begin
        corr_next_col <= 4'd0;
        corr_row      <= corr_issue_last ? 4'd0 : corr_row + 4'd1;
      end else begin
        corr_next_col <= corr_next_col + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Update pass issue
  // ==========================================================================

  logic       issue_active;
  logic [6:0] issue_position;
  logic       issue_valid;
  logic [3:0] issue_row;
  logic [3:0] issue_col;
  logic       delay1_valid;
  logic [3:0] delay1_row;
  logic [3:0] delay1_col;
  logic       delay2_valid;
  logic [3:0] delay2_row;
  logic [3:0] delay2_col;

  assign update_reading = issue_active || issue_valid || delay1_valid || delay2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active   <= 1'b0;
      issue_position <= 7'd0;
      issue_valid    <= 1'b0;
      delay1_valid   <= 1'b0;
      delay2_valid   <= 1'b0;
    end else begin
      if (pass_start) begin
        issue_active   <= 1'b1;
        issue_position <= 7'd0;
      end else if (issue_active) begin
        issue_position <= issue_position + 7'd1;
        if (issue_position == 7'd77)
          issue_active <= 1'b0;
      end
      issue_valid  <= pass_start | (issue_active && issue_position != 7'd77);
      delay1_valid <= issue_valid;
      delay2_valid <= delay1_valid;
    end
  end

  // Position p is presented in the cycle after it is counted, so the operand
  // muxes work from registers.
  logic [6:0] issue_next;

  assign issue_next = pass_start ? 7'd0 : issue_position + 7'd1;

  always_ff @(posedge clk) begin
    {issue_row, issue_col}   <= update_entry(issue_next);
    {delay1_row, delay1_col} <= {issue_row, issue_col};
    {delay2_row, delay2_col} <= {delay1_row, delay1_col};
  end

  assign entry_row = issue_row;
  assign entry_col = issue_col;

  // Lane 0 takes every entry of the update pass, which issues one entry per
  // cycle whatever the lane count. Lane 1 then needs no update datapath.
  generate
    if (LANES == 2) begin : g_issue_two
      assign entry_valid = {1'b0, issue_valid};
    end else begin : g_issue_one
      assign entry_valid = issue_valid;
    end
  endgenerate

  // ==========================================================================
  // Bank read ports
  // ==========================================================================

  logic [1:0]      rd_en;
  logic [1:0][6:0] rd_addr;
  logic [1:0]      rd_corr;
  logic            rd_first;
  logic            rd_last;
  logic [3:0]      rd_col;
  logic [3:0]      rd_row;
  logic [3:0]      data_row;
  logic            data_bank;
  logic [1:0]      data_corr;
  logic [1:0]      corr_bank;
  logic [6:0]      corr_word;
  logic [6:0]      update_word;

  assign corr_word   = word_of(LANES == 2 ? corr_row[2:0] : corr_row[3:1], corr_next_col);
  assign corr_bank   = LANES == 2 ? 2'b11 : {corr_row[0], ~corr_row[0]};
  assign update_word = word_of(delay2_row[3:1], delay2_col);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en     <= 2'b00;
      rd_corr   <= 2'b00;
      rd_first  <= 1'b0;
      rd_last   <= 1'b0;
      data_corr <= 2'b00;
      corr_first <= 1'b0;
      corr_last  <= 1'b0;
      corr_begin <= 1'b0;
    end else begin
      corr_begin <= corr_issue && !corr_active;
      if (corr_issue) begin
        rd_en   <= corr_bank;
        rd_corr <= corr_bank;
      end else if (delay2_valid) begin
        rd_en   <= {delay2_row[0], ~delay2_row[0]};
        rd_corr <= 2'b00;
      end else begin
        rd_en   <= 2'b00;
        rd_corr <= 2'b00;
      end
      rd_first   <= corr_issue && corr_next_col == 4'd0;
      rd_last    <= corr_issue && corr_next_col == 4'd11;
      data_corr  <= rd_corr;
      corr_first <= rd_first;
      corr_last  <= rd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (corr_issue) begin
      rd_addr[0] <= corr_word;
      rd_addr[1] <= corr_word;
    end else begin
      rd_addr[0] <= update_word;
      rd_addr[1] <= update_word;
    end
    rd_col    <= corr_next_col;
    rd_row    <= corr_row;
    corr_col  <= rd_col;
    data_row  <= rd_row;
    data_bank <= LANES == 2 ? rd_en[1] & ~rd_corr[1] : rd_en[1];
  end

  logic [1:0][63:0] rd_data;

  generate
    if (LANES == 2) begin : g_data_two
      assign lane_data[0] = data_bank ? rd_data[1] : rd_data[0];
      assign lane_data[1] = rd_data[1];
      assign corr_valid   = data_corr;
    end else begin : g_data_one
      assign lane_data  = data_bank ? rd_data[1] : rd_data[0];
      assign corr_valid = |data_corr;
    end
  endgenerate

  // ==========================================================================
  // Leak row
  // ==========================================================================

  // Row r lies in bank r mod 2 at either lane count. Its words pass through
  // a register before they are rounded to u, so the rounding stays off the
  // bank's output path.
  logic        leak_hit;
  logic        leak_valid;
  logic [3:0]  leak_col;
  logic [63:0] leak_word;

  generate
    if (LANES == 2) begin : g_leak_two
      assign leak_hit = data_corr[leak_row[0]] && data_row == {1'b0, leak_row[3:1]};
    end else begin : g_leak_one
      assign leak_hit = |data_corr && data_row == leak_row;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n)
      leak_valid <= 1'b0;
    else
      leak_valid <= leak_hit;
  end

  always_ff @(posedge clk) begin
    leak_word <= rd_data[leak_row[0]];
    leak_col  <= corr_col;
  end

  // u = sat16(rnd(P24, 8)) with P24 = rnd(P32, 8). The two roundings add
  // 2^15 + 2^7 before one shift by 16, so the low 16 bits give the carry.
  function automatic logic [15:0] leak_operand(input logic [31:0] part);
    logic [16:0] rounded;
    rounded = 17'($signed(part[31:16])) + 17'(part[15:0] >= 16'h7F80);
    return rounded == 17'h08000 ? 16'h7FFF : rounded[15:0];
  endfunction

  logic [11:0][15:0] u_re;
  logic [11:0][15:0] u_im;

  always_ff @(posedge clk) begin
    if (leak_valid) begin
      u_re[leak_col] <= leak_operand(leak_word[63:32]);
      u_im[leak_col] <= leak_operand(leak_word[31:0]);
      if (leak_col == leak_row)
        leak_diagonal <= 24'($signed(leak_word[63:40]) + $signed({23'd0, leak_word[39]}));
    end
  end

  // The update pass has issued its last entry before the next correlation
  // pass reads, so u holds for every entry of the pass.
  assign u_i_re = u_re[delay1_row];
  assign u_i_im = u_im[delay1_row];
  assign u_j_re = u_re[delay1_col];
  assign u_j_im = u_im[delay1_col];

  // ==========================================================================
  // Result targets
  // ==========================================================================

  // Each result writes (i, j) to bank i mod 2 and, off the diagonal, its
  // conjugate to (j, i) in bank j mod 2. The target of the next result is
  // looked up one result ahead.
  logic [6:0] result_position;
  logic [3:0] target_row;
  logic [3:0] target_col;
  logic [6:0] result_lookup;

  assign result_lookup = pass_start ? 7'd0 : result_position + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_position <= 7'd0;
    else if (pass_start)
      result_position <= 7'd0;
    else if (result_valid)
      result_position <= result_position + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (pass_start || result_valid)
      {target_row, target_col} <= update_entry(result_lookup);
  end

  logic        target_diagonal;
  logic        direct_bank;
  logic        mirror_bank;
  logic [6:0]  direct_word;
  logic [6:0]  mirror_word;
  logic        any_result;

  assign target_diagonal = target_row == target_col;
  assign direct_bank     = target_row[0];
  assign mirror_bank     = target_col[0];
  assign direct_word     = word_of(target_row[3:1], target_col);
  assign mirror_word     = word_of(target_col[3:1], target_row);
  assign any_result      = result_valid;

  logic [63:0] direct_data;
  logic [63:0] mirror_data;

  assign direct_data = {result_re, target_diagonal ? 32'd0 : result_im};
  assign mirror_data = {result_re, 32'd0 - result_im};

  // ==========================================================================
  // Write buffers and bank write ports
  // ==========================================================================

  logic [1:0]       buffer_valid;
  logic [1:0][6:0]  buffer_word;
  logic [1:0][63:0] buffer_data;
  logic [1:0]       wr_en;
  logic [1:0]       wr_update;
  logic [1:0][6:0]  wr_addr;
  logic [1:0][63:0] wr_data;
  logic [1:0]       direct_here;
  logic [1:0]       mirror_here;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      direct_here[b] = any_result && direct_bank == 1'(b);
      mirror_here[b] = any_result && !target_diagonal && mirror_bank == 1'(b);
    end
  end

  logic [63:0] restart_data;

  assign restart_data = {(32'd1 << diagonal_shift), 32'd0};

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (load_active) begin
        wr_addr[b] <= word_of(load_pair, load_col);
        wr_data[b] <= (load_col == {load_pair, 1'(b)}) ? restart_data : 64'd0;
      end else if (buffer_valid[b]) begin
        wr_addr[b] <= buffer_word[b];
        wr_data[b] <= buffer_data[b];
      end else if (direct_here[b]) begin
        wr_addr[b] <= direct_word;
        wr_data[b] <= direct_data;
      end else begin
        wr_addr[b] <= mirror_word;
        wr_data[b] <= mirror_data;
      end

      if (buffer_valid[b] && direct_here[b]) begin
        buffer_word[b] <= direct_word;
        buffer_data[b] <= direct_data;
      end else if ((buffer_valid[b] || direct_here[b]) && mirror_here[b]) begin
        buffer_word[b] <= mirror_word;
        buffer_data[b] <= mirror_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en        <= 2'b00;
      wr_update    <= 2'b00;
      buffer_valid <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        wr_en[b]        <= load_active | buffer_valid[b] | direct_here[b] | mirror_here[b];
        wr_update[b]    <= !load_active && (buffer_valid[b] | direct_here[b] | mirror_here[b]);
        buffer_valid[b] <= (32'(buffer_valid[b]) + 32'(direct_here[b]) + 32'(mirror_here[b])) > 1;
      end
    end
  end

  // ==========================================================================
  // Pass completion and hold flags
  // ==========================================================================

  logic [7:0] write_count;
  logic [7:0] write_total;

  assign write_total     = write_count + 8'(wr_update[0]) + 8'(wr_update[1]);
  assign pass_last_write = |wr_update && write_total == 8'd144;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_count <= 8'd0;
    else if (pass_start)
      write_count <= 8'd0;
    else if (|wr_update)
      write_count <= write_total;
  end

  // one hold flag per term, from its new diagonal entry
  localparam logic signed [31:0] HOLD_LEVEL = 32'sh40000000;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_next <= 12'd0;
    else if (pass_start)
      hold_next <= 12'd0;
    else if (any_result && target_diagonal && $signed(result_re) > HOLD_LEVEL)
      hold_next[target_row] <= 1'b1;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  dme_sram_matrix u_bank0 (
    .clk     (clk),
    .rd_en   (rd_en[0]),
    .rd_addr (rd_addr[0]),
    .rd_data (rd_data[0]),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr[0]),
    .wr_data (wr_data[0])
  );

  dme_sram_matrix u_bank1 (
    .clk     (clk),
    .rd_en   (rd_en[1]),
    .rd_addr (rd_addr[1]),
    .rd_data (rd_data[1]),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr[1]),
    .wr_data (wr_data[1])
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Words with an update write still to come are marked from the read of
  // their entry until the write, and no correlation read may meet one.
  logic [6:0] mirror_check_word;

  assign mirror_check_word = word_of(delay2_col[3:1], delay2_row);

  generate
    for (genvar b = 0; b < 2; b++) begin : g_check
      logic [71:0] outstanding;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          outstanding <= 72'd0;
        end else begin
          if (wr_update[b])
            outstanding[wr_addr[b]] <= 1'b0;
          if (delay2_valid && delay2_row[0] == 1'(b))
            outstanding[update_word] <= 1'b1;
          if (delay2_valid && delay2_col[0] == 1'(b))
            outstanding[mirror_check_word] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(rd_en[b] && rd_corr[b] && outstanding[rd_addr[b]]))
            else $error("dme_matrix: correlation read of bank %0d word %0d before its update write", b, rd_addr[b]);
          assert (!(wr_update[b] && !outstanding[wr_addr[b]]))
            else $error("dme_matrix: update write of bank %0d word %0d that was not pending", b, wr_addr[b]);
          assert (!(buffer_valid[b] && direct_here[b] && mirror_here[b]))
            else $error("dme_matrix: write buffer of bank %0d overflows", b);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(corr_issue && delay2_valid)) else $error("dme_matrix: correlation read meets an update read");
      assert (!(pass_start && (issue_active || load_active))) else $error("dme_matrix: pass started while busy");
    end
  end

endmodule
