// ===========================================================================
// tw_merge.sv
// Symbol compare, erasure flags and merged word
// ===========================================================================

module tw_merge (
  input  logic       clk,
  input  logic       rst_n,

  // deskewed symbols
  input  logic [7:0] symbol_a,
  input  logic [7:0] symbol_b,

  // frame control from the aligner
  input  logic       frame_begin,
  input  logic       frame_enable,
  input  logic       frame_end,
  input  logic       present_a,
  input  logic       present_b,
  input  logic       active_b,

  // to the decoders
  output logic       frame_start,
  output logic       sym_en,
  output logic [7:0] sym_a,
  output logic       ok_a,
  output logic [7:0] sym_b,
  output logic       ok_b,
  output logic [7:0] sym_m,
  output logic       era_m,
  output logic       unflagged,

  // to the selector, held from the end of the frame
  output logic [7:0] frame_unflagged
);

  logic [4:0] flag_count;
  logic [4:0] count_base;
  logic       differ;
  logic       flag;
  logic       lack;
  logic       accept;
  logic       erase;
  logic       sym_last;
  logic [7:0] unflagged_run;
  logic [7:0] unflagged_next;
  logic       take_b;
  logic [7:0] merged;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  assign differ = symbol_a != symbol_b;
  assign flag   = frame_enable & present_a & present_b & differ;
  assign lack   = frame_enable & ~present_a & ~present_b;

  // Only the first 16 disagreements of a frame are erasures. A symbol that
  // both copies lack is erased too, but it is no disagreement.
  assign count_base = frame_begin ? 5'd0 : flag_count;
  assign accept     = flag & ~count_base[4];
  assign erase      = accept | lack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_count <= 5'd0;
    end else if (frame_begin | accept) begin
      flag_count <= count_base + {4'd0, accept};
    end
  end

  // ---------------------------------------------------------------------------
  // Merged word
  // ---------------------------------------------------------------------------

  assign take_b = present_b & (~present_a | active_b);

  always_comb begin
    if (take_b) begin
      merged = symbol_b;
    end else if (present_a) begin
      merged = symbol_a;
    end else begin
      merged = 8'h00;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      sym_en      <= 1'b0;
      sym_last    <= 1'b0;
      ok_a        <= 1'b0;
      ok_b        <= 1'b0;
      era_m       <= 1'b0;
      unflagged   <= 1'b0;
    end else begin
      frame_start <= frame_begin;
      sym_en      <= frame_enable;
      sym_last    <= frame_end;
      ok_a        <= present_a;
      ok_b        <= present_b;
      era_m       <= erase;
      unflagged   <= flag & count_base[4];
    end
  end

  always_ff @(posedge clk) begin
    sym_a <= symbol_a;
    sym_b <= symbol_b;
    sym_m <= merged;
  end

  // ---------------------------------------------------------------------------
  // Unflagged count of the frame
  // ---------------------------------------------------------------------------

  // The count is held from the end of the frame until the next one ends, so
  // the selector can add it only when the frame is sent. At most 239 of the
  // 255 symbols are beyond the 16th disagreement, so 8 bits never wrap. A
  // frame cut short by the next one's start is never sent and keeps nothing.
  assign unflagged_next = (frame_start ? 8'd0 : unflagged_run) + {7'd0, unflagged};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unflagged_run   <= 8'd0;
      frame_unflagged <= 8'd0;
    end else begin
      if (sym_en) begin
        unflagged_run <= unflagged_next;
      end
      if (sym_last) begin
        frame_unflagged <= unflagged_next;
      end
    end
  end

endmodule
