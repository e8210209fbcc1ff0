// ===========================================================================
// tw_dec_merged.sv
// Errors-and-erasures decoder of the merged word
// ===========================================================================

module tw_dec_merged
  import tw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // merged symbols
  input  logic        frame_start,
  input  logic        sym_en,
  input  logic [7:0]  sym,
  input  logic        era,
  input  logic        unflagged,

  // result and corrected symbols
  output logic        result_valid,
  output logic        early_fail,
  output logic        out_start,
  output logic        out_en,
  output logic [7:0]  out_sym,
  output logic        out_last,
  output logic        fail,
  output logic [4:0]  count,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata
);

  // A word is written in the third cycle of its period and read back 298
  // cycles later, when the write pointer has moved on by 100 words.
  localparam logic [7:0] READ_OFFSET = 8'd156;
  localparam logic [8:0] LIVE_CYCLES = 9'd301;

  logic [16:1][7:0] locator;
  logic [4:0]       erasures;
  logic             overflow;
  logic             syndrome_done;
  logic [127:0]     syndromes;
  logic [16:0][7:0] lambda;
  logic [15:0][7:0] omega;
  logic [4:0]       length;
  logic [4:0]       erasures_held;
  logic             overflow_held;
  logic             chien_load;
  logic             result;

  logic [1:0]       phase;
  logic [8:0]       slot0;
  logic [8:0]       slot1;
  logic             word_used;
  logic [7:0]       write_pointer;
  logic [8:0]       live;
  logic             ram_write;
  logic             ram_read;
  logic [7:0]       ram_addr;
  logic [31:0]      ram_wdata;
  logic [31:0]      ram_rdata;
  logic [7:0]       unpacked;
  logic [7:0]       received;

  // ---------------------------------------------------------------------------
  // Front: erasure locator and syndromes
  // ---------------------------------------------------------------------------

  tw_mdec_erasure u_erasure (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .sym_en      (sym_en),
    .era         (era),
    .unflagged   (unflagged),
    .locator     (locator),
    .erasures    (erasures),
    .overflow    (overflow)
  );

  tw_syndrome u_syndrome (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .sym_en      (sym_en),
    .sym         (sym),
    .done        (syndrome_done),
    .syndromes   (syndromes)
  );

  // ---------------------------------------------------------------------------
  // Key equation and evaluator
  // ---------------------------------------------------------------------------

  tw_mdec_keyeq u_keyeq (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (syndrome_done),
    .syndromes     (syndromes),
    .locator       (locator),
    .erasures      (erasures),
    .overflow      (overflow),
    .lambda        (lambda),
    .omega         (omega),
    .length        (length),
    .erasures_held (erasures_held),
    .overflow_held (overflow_held),
    .chien_load    (chien_load),
    .result        (result)
  );

  // ---------------------------------------------------------------------------
  // Chien search and Forney values
  // ---------------------------------------------------------------------------

  tw_mdec_chien u_chien (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (chien_load),
    .result       (result),
    .lambda       (lambda),
    .omega        (omega),
    .length       (length),
    .erasures     (erasures_held),
    .overflow     (overflow_held),
    .received     (received),
    .result_valid (result_valid),
    .early_fail   (early_fail),
    .out_start    (out_start),
    .out_en       (out_en),
    .out_sym      (out_sym),
    .out_last     (out_last),
    .fail         (fail),
    .count        (count)
  );

  // ---------------------------------------------------------------------------
  // Delay line: packing
  // ---------------------------------------------------------------------------

  // The ring runs on a free phase, independent of frames, so gaps between
  // frames need no special case. Slot 2 goes to the macro straight from the
  // input in the third cycle, which leaves the first cycle free for the read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= '0;
      word_used     <= 1'b0;
      write_pointer <= '0;
    end else begin
      phase         <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      word_used     <= (phase == 2'd2) ? 1'b0 : word_used | sym_en;
      if (phase == 2'd2) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      slot0 <= {era, sym};
    end
    if (phase == 2'd1) begin
      slot1 <= {era, sym};
    end
  end

  // reads stop once the last symbol has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else if (sym_en) begin
      live <= LIVE_CYCLES;
    end else if (live != 9'd0) begin
      live <= live - 9'd1;
    end
  end

  assign ram_write = (phase == 2'd2) & (word_used | sym_en);
  assign ram_read  = (phase == 2'd0) & (live != 9'd0);
  assign ram_addr  = (phase == 2'd2) ? write_pointer : write_pointer + READ_OFFSET;
  assign ram_wdata = {5'b00000, era, sym, slot1, slot0};

  tw_sram u_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .write      (ram_write),
    .read       (ram_read),
    .addr       (ram_addr),
    .wdata      (ram_wdata),
    .rdata      (ram_rdata),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = ram_rdata;

  // ---------------------------------------------------------------------------
  // Delay line: unpacking
  // ---------------------------------------------------------------------------

  // The word read in phase 0 is on rdata for the next three edges, slot 0 first.
  always_comb begin
    case (phase)
      2'd2:    unpacked = ram_rdata[7:0];
      2'd0:    unpacked = ram_rdata[16:9];
      default: unpacked = ram_rdata[25:18];
    endcase
  end

  // The erasure flags ride along in the ring, but the output needs only the symbols.
  always_ff @(posedge clk) begin
    received <= unpacked;
  end

endmodule
