// ===========================================================================
// tw_lane_bist.sv
// March C- engine for one lane's five macros
// ===========================================================================

module tw_lane_bist (
  input  logic         clk,
  input  logic         rst_n,

  // controller
  input  logic         start,
  output logic         done,
  output logic [4:0]   pass,

  // BIST port of every macro of the lane
  output logic         bist_en,
  output logic         bist_write,
  output logic         bist_read,
  output logic [7:0]   bist_addr,
  output logic [31:0]  bist_wdata,

  // read data, macro m in bits 32m+31:32m
  input  logic [159:0] bist_rdata
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] ENTER = 3'd1;
  localparam logic [2:0] MARCH = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] LEAVE = 3'd4;
  localparam logic [2:0] QUIET = 3'd5;

  // ---------------------------------------------------------------------------
  // March C- sequence
  // ---------------------------------------------------------------------------

  // Elements, in order:
  //   0 up   (w0)
  //   1 up   (r0, w1)
  //   2 up   (r1, w0)
  //   3 down (r0, w1)
  //   4 down (r1, w0)
  //   5 up   (r0)
  logic [2:0] state;
  logic [2:0]    element;
  logic [7:0]    address;
  logic          second_op;
  logic [1:0]    wait_count;

  logic          element_down;
  logic          element_write_only;
  logic          element_read_only;
  logic          read_value;
  logic          op_read;
  logic          op_value;
  logic          address_last;
  logic          element_last_op;

  assign element_down       = (element == 3'd3) | (element == 3'd4);
  assign element_write_only = (element == 3'd0);
  assign element_read_only  = (element == 3'd5);
  assign read_value         = (element == 3'd2) | (element == 3'd4);
  assign op_read            = ~element_write_only & ~second_op;
  assign op_value           = op_read ? read_value : ~read_value & ~element_write_only;
  assign address_last       = element_down ? (address == 8'h00) : (address == 8'hff);
  assign element_last_op    = element_write_only | element_read_only | second_op;

  // bist_en moves only with two quiet cycles on each side of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      element    <= 3'd0;
      address    <= 8'h00;
      second_op  <= 1'b0;
      wait_count <= 2'd0;
      done       <= 1'b0;
      bist_en    <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
    end else begin
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= ENTER;
            done       <= 1'b0;
            bist_en    <= 1'b1;
            wait_count <= 2'd0;
            element    <= 3'd0;
            address    <= 8'h00;
            second_op  <= 1'b0;
          end
        end
        ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          bist_write <= ~op_read;
          bist_read  <= op_read;
          second_op  <= ~element_last_op;
          if (element_last_op) begin
            if (address_last) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hff : 8'h00;
              if (element == 3'd5) begin
                state      <= FLUSH;
                wait_count <= 2'd0;
              end
            end else begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end
          end
        end
        FLUSH: begin
          // last read returns and is compared
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state      <= LEAVE;
            wait_count <= 2'd0;
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state   <= QUIET;
            bist_en <= 1'b0;
          end
        end
        QUIET: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Both backgrounds are solid words, so one bit drives the whole word
  logic data_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= 8'h00;
      data_bit  <= 1'b0;
    end else if (state == MARCH) begin
      bist_addr <= address;
      data_bit  <= op_value;
    end
  end

  assign bist_wdata = {32{data_bit}};

  // ---------------------------------------------------------------------------
  // Compare, two cycles after each read
  // ---------------------------------------------------------------------------

  logic       check_1;
  logic       check_2;
  logic       expect_1;
  logic       expect_2;
  logic [4:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1  <= 1'b0;
      check_2  <= 1'b0;
      mismatch <= 5'd0;
    end else begin
      check_1 <= bist_read;
      check_2 <= check_1;
      for (int m = 0; m < 5; m++) begin
        mismatch[m] <= check_2 & (bist_rdata[32*m +: 32] != {32{expect_2}});
      end
    end
  end

  // The pass bits keep the last result through rst_n and change only after a
  // start, because tck reads them behind a done that it synchronizes late.
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      pass <= 5'b11111;
    end else begin
      pass <= pass & ~mismatch;
    end
  end

  always_ff @(posedge clk) begin
    expect_1 <= data_bit;
    expect_2 <= expect_1;
  end

endmodule
