// ===========================================================================
// tw_align.sv
// Tag aligner control and deskew memory schedule
// ===========================================================================

module tw_align (
  input  logic        clk,
  input  logic        rst_n,

  // receive unit A
  input  logic        arrive_a,
  input  logic [15:0] tag_a,
  input  logic        load_a,
  input  logic        abort_a,
  input  logic [7:0]  abort_beat_a,
  input  logic        error_a,

  // receive unit B
  input  logic        arrive_b,
  input  logic [15:0] tag_b,
  input  logic        load_b,
  input  logic        abort_b,
  input  logic [7:0]  abort_beat_b,
  input  logic        error_b,

  // control
  input  logic        en_a,
  input  logic        en_b,
  input  logic [3:0]  loss_limit,
  input  logic        active,
  input  logic        bist_active,

  // deskew memories, shared by every lane
  output logic        mem_write_a,
  output logic        mem_read_a,
  output logic [7:0]  mem_addr_a,
  output logic        mem_write_b,
  output logic        mem_read_b,
  output logic [7:0]  mem_addr_b,
  output logic        word_load_a,
  output logic        word_load_b,
  output logic [1:0]  symbol_select,

  // merge control, shared by every lane
  output logic        frame_begin,
  output logic        frame_enable,
  output logic        frame_end,
  output logic        present_a,
  output logic        present_b,
  output logic        active_b,

  // frame record
  output logic        rec_valid,
  output logic [15:0] rec_tag,
  output logic        rec_complete_a,
  output logic        rec_complete_b,
  output logic        rec_active,

  // status
  output logic        lost_a,
  output logic        lost_b,
  output logic        aligned,
  output logic [15:0] skew,

  // events
  output logic        ev_framing_a,
  output logic        ev_framing_b,
  output logic        ev_late_a,
  output logic        ev_late_b,
  output logic        ev_align_loss,
  output logic        ev_held
);

  // ---------------------------------------------------------------------------
  // Limits, in cycles after a frame's first beat at the pins
  // ---------------------------------------------------------------------------

  // Ages are counted from the cycle after the commit, so the arrival stage
  // sees a partner two cycles younger than its age at the pins.
  localparam logic [10:0] WINDOW_AGE = 11'd999;
  localparam logic [10:0] TOLERANCE  = 11'd2;
  localparam logic [10:0] SLOT_LIMIT = 11'd1002;
  localparam logic [10:0] EXPIRY     = 11'd1003;
  localparam logic [10:0] AGE_MAX    = 11'd2047;
  localparam logic [11:0] SENT_LIMIT = 12'd4079;
  localparam int          RUN_DEPTH  = 4;
  localparam logic [5:0]  SPAN_MAX   = 6'd63;

  // ---------------------------------------------------------------------------
  // Branch-indexed inputs
  // ---------------------------------------------------------------------------

  logic [1:0]       arrive;
  logic [1:0][15:0] beat_tag;
  logic [1:0]       load;
  logic [1:0]       abort;
  logic [1:0][7:0]  abort_beat;
  logic [1:0]       error;
  logic [1:0]       enable;

  assign arrive     = {arrive_b, arrive_a};
  assign beat_tag   = {tag_b, tag_a};
  assign load       = {load_b, load_a};
  assign abort      = {abort_b, abort_a};
  assign abort_beat = {abort_beat_b, abort_beat_a};
  assign error      = {error_b, error_a};
  assign enable     = {en_b, en_a};

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // slots
  logic [1:0][3:0][15:0] slot_tag;
  logic [1:0][3:0][10:0] slot_age;
  logic [1:0][3:0]       slot_pending;
  logic [1:0][3:0]       slot_used;
  logic [1:0][1:0]       write_slot;
  logic [1:0]            accepted;
  logic [1:0]            rx_released;

  // arrival stage
  logic [1:0]            arrival;
  logic [1:0][15:0]      arrival_tag;
  logic [1:0]            arrival_match_old;
  logic [1:0]            arrival_match_expired;

  // head stage
  logic [1:0]            head_valid;
  logic [1:0][1:0]       head_slot;
  logic [1:0][15:0]      head_tag;
  logic [1:0][10:0]      head_age;
  logic [1:0][2:0]       head_wait;
  logic [1:0]            head_late;
  logic [1:0]            head_kept;
  logic [1:0]            head_fresh;

  // compare stage
  logic                  compare_pair;
  logic [1:0]            compare_candidate;
  logic                  compare_ready;
  logic [1:0]            compare_drop;
  logic [1:0]            compare_late;
  logic                  compare_new;
  logic                  compare_keep;
  logic [1:0][2:0]       compare_skip;

  // timeline
  logic [15:0]           release_tag;
  logic                  release_valid;
  logic                  started;
  logic [7:0]            since_release;
  logic [1:0]            blind;
  logic [1:0]            held_alone;
  logic                  held_pair;
  logic [1:0]            held_alone_next;
  logic                  held_pair_next;
  logic                  aligned_state;
  logic                  measure;
  logic [11:0]           skew_value;
  logic [1:0][10:0]      due_age;
  logic [1:0][10:0]      due_age_last;
  logic [1:0][1:0]       late_run;
  logic [1:0][3:0]       miss_count;
  logic [1:0]            lost;
  logic                  down_q;
  logic [1:0]            seen;

  // released frame
  logic                  release_pulse;
  logic [15:0]           release_frame_tag;
  logic [1:0]            release_in;
  logic [1:0][1:0]       release_slot;
  logic                  release_active;
  logic [1:0][7:0]       cut_release;

  // release record
  logic [15:0][15:0]     sent_tag;
  logic [15:0][1:0]      sent_owed;
  logic [15:0][1:0]      sent_kept;
  logic [15:0][11:0]     sent_age;
  logic [1:0]            release_cut;
  logic                  release_void;
  logic [1:0]            void_seen;

  // copies dropped by a cut in the last two cycles
  logic [1:0][1:0]       cut_valid;
  logic [1:0][1:0][1:0]  cut_slot;
  logic [1:0][1:0][7:0]  cut_beat;
  logic [1:0][1:0][15:0] cut_tag;
  logic [1:0][1:0][10:0] cut_age;

  // frames that left the record without a branch, as stretches of
  // consecutive tags in a ring from the oldest
  logic [1:0][1:0]                 run_head;
  logic [1:0][2:0]                 run_count;
  logic [1:0][RUN_DEPTH-1:0][15:0] run_first;
  logic [1:0][RUN_DEPTH-1:0][5:0]  run_span;
  logic [1:0][7:0]                 silent;
  logic [11:0]                     quiet;

  // memory schedule
  logic                  read_run;
  logic [5:0]            read_word;
  logic [1:0]            read_phase;
  logic [1:0]            write_request;
  logic [1:0][5:0]       write_word;
  logic [1:0][7:0]       write_addr;
  logic [1:0]            mem_write;
  logic [1:0]            mem_read;
  logic [1:0][7:0]       mem_addr;

  // merge control
  logic [7:0]            merge_count;
  logic                  merge_track;
  logic [1:0][7:0]       cut_merge;
  logic [15:0]           merge_tag;
  logic [1:0]            present;

  // frame record
  logic                  record_wait;
  logic [5:0]            record_count;
  logic [1:0]            record_complete;

  // events
  logic [1:0]            framing_event;
  logic [1:0]            late_event;
  logic [1:0]            late_carry;

  // ---------------------------------------------------------------------------
  // Arrival stage
  // ---------------------------------------------------------------------------

  logic [1:0]       window_late;
  logic [1:0]       arrival_accept;
  logic [1:0][3:0]  slot_old;
  logic [1:0][3:0]  slot_expired;
  logic [1:0][3:0]  match_now;
  logic [1:0]       match_late;

  // A partner past the slot limit is dropped, however late its drop comes,
  // so the arriving copy does not pair with it and is not late against it.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      match_late[x]     = arrival_match_old[x] & ~arrival_match_expired[x];
      window_late[x]    = arrival[x] & enable[x] & ~bist_active & match_late[x];
      arrival_accept[x] = arrival[x] & enable[x] & ~bist_active & ~match_late[x];
      for (int s = 0; s < 4; s++) begin
        slot_old[x][s]     = slot_age[x][s] >= WINDOW_AGE;
        slot_expired[x][s] = slot_age[x][s] >= WINDOW_AGE + TOLERANCE;
        match_now[x][s]    = slot_pending[x ^ 1][s] & (beat_tag[x] == slot_tag[x ^ 1][s]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= 2'b00;
    end else begin
      arrival <= arrive;
    end
  end

  // A partner already pending for more than the window makes the arrival late
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      arrival_tag[x]       <= beat_tag[x];
      arrival_match_old[x]     <= |(match_now[x] & slot_old[x ^ 1]);
      arrival_match_expired[x] <= |(match_now[x] & slot_expired[x ^ 1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Release decision
  // ---------------------------------------------------------------------------

  logic       space_ok;
  logic       decide;
  logic [1:0] drop_now;
  logic [1:0] abort_drop;
  logic [1:0] abort_cut;
  logic [1:0] cut_now;
  logic [1:0] cut_last;
  logic [1:0] cut_old;
  logic [1:0] cut_ref;
  logic [1:0][7:0] cut_ref_beat;
  logic       go;
  logic       removal;
  logic [15:0] chosen_tag;
  logic [11:0] measured_skew;
  logic [1:0][15:0] offered_tag;
  logic [1:0][10:0] offered_age;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      abort_drop[x] = abort[x] & accepted[x] & ~rx_released[x] & slot_pending[x][write_slot[x]];
      abort_cut[x]  = abort[x] & accepted[x] & rx_released[x];
    end

    // The compare stage still offers a cut copy for two cycles after its
    // drop, which matches the pins, where the copy was whole until the cut.
    // A release or drop of it then leaves its slot alone, since the slot can
    // already hold the next copy, and a release keeps the cut beat.
    for (int x = 0; x < 2; x++) begin
      cut_now[x]      = abort_drop[x] & (write_slot[x] == head_slot[x]);
      cut_last[x]     = cut_valid[x][0] & (cut_slot[x][0] == head_slot[x]);
      cut_old[x]      = cut_valid[x][1] & (cut_slot[x][1] == head_slot[x]);
      cut_ref[x]      = cut_now[x] | cut_last[x] | cut_old[x];
      cut_ref_beat[x] = cut_old[x] ? cut_beat[x][1] : (cut_last[x] ? cut_beat[x][0] : abort_beat[x]);
      offered_tag[x]  = cut_old[x] ? cut_tag[x][1] : (cut_last[x] ? cut_tag[x][0] : head_tag[x]);
      offered_age[x]  = cut_old[x] ? cut_age[x][1] : (cut_last[x] ? cut_age[x][0] : head_age[x]);
    end

    // A release whose copies were all cut sends nothing, so it does not
    // space the next one. The cut is seen on the arrival side, two cycles
    // ahead of the pin cycle that this stage decides, so the delayed flag
    // counts it from the cycle of the last cut.
    space_ok = (since_release >= 8'd254) | void_seen[1];
    // Copies that are all cut before their release takes effect would be
    // a release that sends nothing and stops the next one, so they are left
    // to vanish with their slots
    decide   = (blind == 2'd0) & ~bist_active;
    drop_now = compare_drop & {2{decide}};
    go       = decide & ~|compare_drop & compare_ready & space_ok & |(compare_candidate & ~cut_ref);
    removal  = go | |drop_now | bist_active;

    // A kept cut copy may already have given its slot to the next copy, so
    // its tag and age come from the cut record
    chosen_tag    = compare_candidate[0] ? offered_tag[0] : offered_tag[1];
    measured_skew = {1'b0, offered_age[0]} - {1'b0, offered_age[1]};
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  logic [1:0]      used_now;
  logic [1:0][1:0] new_slot;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      used_now[x] = slot_used[x][write_slot[x]] & ~abort_drop[x] & ~(drop_now[x] & ~cut_ref[x] & (head_slot[x] == write_slot[x]));
      new_slot[x] = used_now[x] ? write_slot[x] + 2'd1 : write_slot[x];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_age     <= '0;
      slot_pending <= '0;
      slot_used    <= '0;
      write_slot   <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        for (int s = 0; s < 4; s++) begin
          if (slot_pending[x][s] && (slot_age[x][s] != AGE_MAX)) begin
            slot_age[x][s] <= slot_age[x][s] + 11'd1;
          end
          if (go && compare_candidate[x] && !cut_ref[x] && (head_slot[x] == s[1:0])) begin
            slot_pending[x][s] <= 1'b0;
          end
          if (bist_active || (drop_now[x] && !cut_ref[x] && (head_slot[x] == s[1:0])) || (abort_drop[x] && (write_slot[x] == s[1:0]))) begin
            slot_pending[x][s] <= 1'b0;
            slot_used[x][s]    <= 1'b0;
          end
          if (arrival_accept[x] && (new_slot[x] == s[1:0])) begin
            slot_age[x][s]     <= 11'd0;
            slot_pending[x][s] <= 1'b1;
            slot_used[x][s]    <= 1'b1;
          end
        end
        if (arrival_accept[x]) begin
          write_slot[x] <= new_slot[x];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int s = 0; s < 4; s++) begin
        if (arrival_accept[x] && (new_slot[x] == s[1:0])) begin
          slot_tag[x][s] <= arrival_tag[x];
        end
      end
    end
  end

  // frame being received
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted    <= 2'b00;
      rx_released <= 2'b00;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (arrival[x]) begin
          accepted[x] <= arrival_accept[x];
        end else if (abort[x] || bist_active) begin
          accepted[x] <= 1'b0;
        end
        if (arrival[x] || abort[x] || bist_active) begin
          rx_released[x] <= 1'b0;
        end else if (go && compare_candidate[x] && !cut_ref[x] && (head_slot[x] == write_slot[x])) begin
          rx_released[x] <= 1'b1;
        end
      end
    end
  end

  // cuts still offered by the compare stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        cut_valid[x] <= {cut_valid[x][0], abort_drop[x]} & {2{~bist_active}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      cut_slot[x] <= {cut_slot[x][0], write_slot[x]};
      cut_beat[x] <= {cut_beat[x][0], abort_beat[x]};
      cut_tag[x]  <= {cut_tag[x][0], slot_tag[x][write_slot[x]]};
      cut_age[x]  <= {cut_age[x][0] + {10'd0, cut_age[x][0] != AGE_MAX}, slot_age[x][write_slot[x]]};
    end
  end

  // ---------------------------------------------------------------------------
  // Head stage: oldest pending slot of each branch
  // ---------------------------------------------------------------------------

  logic [1:0]      head_valid_next;
  logic [1:0][1:0] head_slot_next;
  logic [1:0]      head_new;
  logic [1:0]      passed_fresh;
  logic [1:0][2:0] wait_limit;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      head_valid_next[x] = 1'b0;
      head_slot_next[x]  = write_slot[x];
      for (int k = 4; k >= 1; k--) begin
        logic [1:0] s;
        s = write_slot[x] + k[1:0];
        if (slot_pending[x][s]) begin
          head_valid_next[x] = 1'b1;
          head_slot_next[x]  = s;
        end
      end
      head_new[x] = ~head_valid[x] | (head_slot_next[x] != head_slot[x]) | (slot_age[x][head_slot_next[x]] == 11'd0);
    end

    // A head that follows a removed one is seen two cycles after it became
    // the oldest at the pins, because of the stall, so the tolerance of a
    // passed copy is counted from that earlier cycle at either head.
    for (int x = 0; x < 2; x++) begin
      case ({head_late[x], head_late[x ^ 1]})
        2'b01:   wait_limit[x] = TOLERANCE[2:0] + 3'd2;
        2'b10:   wait_limit[x] = TOLERANCE[2:0] - 3'd2;
        default: wait_limit[x] = TOLERANCE[2:0];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 2'b00;
      head_slot  <= '0;
      head_age   <= '0;
      head_wait  <= '0;
      head_late  <= 2'b00;
      head_kept  <= 2'b00;
      head_fresh <= 2'b00;
    end else begin
      head_valid <= head_valid_next;
      head_slot  <= head_slot_next;
      head_fresh <= head_new;
      for (int x = 0; x < 2; x++) begin
        head_age[x] <= slot_age[x][head_slot_next[x]];
        if (head_new[x]) begin
          head_wait[x] <= 3'd0;
          head_late[x] <= head_valid[x] & (slot_age[x][head_slot_next[x]] != 11'd0);
          head_kept[x] <= 1'b0;
        end else begin
          if (head_wait[x] != 3'd7) begin
            head_wait[x] <= head_wait[x] + 3'd1;
          end
          if (passed_fresh[x]) begin
            head_kept[x] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      head_tag[x] <= slot_tag[x][head_slot_next[x]];
    end
  end

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  logic [15:0]      order_difference;
  logic [1:0][15:0] release_difference;
  logic             pair;
  logic             a_first;
  logic             deferred;
  logic [1:0]       candidate;
  logic [1:0]       due;
  logic [1:0]       late;
  logic [1:0]       expired;
  logic [1:0]       new_sequence;
  logic [1:0][15:0] ahead_difference;
  logic [1:0]       passed;
  logic [1:0]       passed_stale;
  logic [1:0]       partner;
  logic [1:0]       owed;
  logic [1:0]       gone;

  logic [1:0][15:0]                run_subject;
  logic [1:0][RUN_DEPTH-1:0][15:0] run_offset;
  logic [1:0][RUN_DEPTH-1:0][6:0]  run_reach;
  logic [1:0][RUN_DEPTH-1:0]       run_valid;
  logic [1:0][RUN_DEPTH-1:0]       slot_match;
  logic [1:0][RUN_DEPTH-1:0]       slot_before;
  logic [1:0][RUN_DEPTH-1:0]       slot_after;
  logic [1:0][RUN_DEPTH-1:0]       run_match;
  logic [1:0][RUN_DEPTH-1:0]       run_before;
  logic [1:0][RUN_DEPTH-1:0]       run_after;
  logic [1:0][2:0]                 run_skip;
  logic [1:0][2:0]                 run_passed;
  logic                            run_found;
  logic [1:0]                      run_beyond;

  // Stretches of frames gone without a branch. In the cycle after a release
  // that carried the branch, the released tag is matched in place of the
  // head's, to find the stretches that the branch has passed. The compare
  // stage's results of that cycle are never used, as the releases and drops
  // stall for two cycles after a release.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      run_subject[x] = (release_pulse & release_in[x]) ? release_frame_tag : head_tag[x];
      for (int j = 0; j < RUN_DEPTH; j++) begin
        run_valid[x][j]   = {1'b0, 2'(j) - run_head[x]} < run_count[x];
        run_offset[x][j]  = run_subject[x] - run_first[x][j];
        run_reach[x][j]   = {1'b0, run_span[x][j]} + 7'd8;
        slot_match[x][j]  = run_valid[x][j] & (run_offset[x][j][15:6] == 10'd0) & (run_offset[x][j][5:0] <= run_span[x][j]);
        slot_before[x][j] = run_valid[x][j] & run_offset[x][j][15];
        slot_after[x][j]  = run_valid[x][j] & (run_offset[x][j][15:7] == 9'd0)
                            & (run_offset[x][j][6:0] > {1'b0, run_span[x][j]}) & (run_offset[x][j][6:0] <= run_reach[x][j]);
      end

      // in order from the oldest stretch
      for (int j = 0; j < RUN_DEPTH; j++) begin
        run_match[x][j]  = slot_match[x][run_head[x] + 2'(j)];
        run_before[x][j] = slot_before[x][run_head[x] + 2'(j)];
        run_after[x][j]  = slot_after[x][run_head[x] + 2'(j)];
      end

      // stretches before the first one that holds the tag
      run_skip[x] = 3'd0;
      for (int j = RUN_DEPTH - 1; j >= 0; j--) begin
        if (run_match[x][j]) begin
          run_skip[x] = 3'(j);
        end
      end

      // A released copy that lies in a stretch, anywhere before one or in a
      // gap of up to 8 tags after one, keeps the stretches from there on,
      // since the other branch missed its frame. Any other released copy is
      // past them all.
      run_found     = 1'b0;
      run_passed[x] = 3'd0;
      for (int j = 0; j < RUN_DEPTH; j++) begin
        if (!run_found && (run_match[x][j] || run_before[x][j])) begin
          run_found     = 1'b1;
          run_passed[x] = 3'(j);
        end else if (!run_found && run_after[x][j]) begin
          run_found     = 1'b1;
          run_passed[x] = 3'(j + 1);
        end
      end
      if (!run_found) begin
        run_passed[x] = run_count[x];
      end
      run_beyond[x] = ~run_found;
    end
  end

  // A tag up to 8 behind the last release is late, and one up to 8 ahead
  // continues the sequence. Any other tag starts a new sequence, whose first
  // copy waits for its partner as at start-up, because the skew may have
  // changed. Within a sequence branches deliver in tag order, so a head whose
  // tag the other branch has already passed will never get its partner and is
  // ready.
  //
  // A copy that waits for its partner belongs to the later branch once the
  // other branch passes its tag, so its release time was its own start. It
  // leaves if it is passed within the tolerance of becoming its branch's
  // head and is dropped as late after that, because a late release would
  // hold every following frame of unbroken traffic. A copy kept waiting by
  // its own branch's earlier copies is passed as soon as it becomes head,
  // so it leaves and holds the phase. Once passed in time it stays fresh,
  // since a drop on the other branch can stall the compare for two cycles.
  // Such a release leaves the skew still being measured.
  always_comb begin
    order_difference = head_tag[0] - head_tag[1];
    pair             = head_valid[0] & head_valid[1] & (head_tag[0] == head_tag[1]);
    for (int x = 0; x < 2; x++) begin
      partner[x]            = enable[x ^ 1] & seen[x ^ 1];
      release_difference[x] = head_tag[x] - release_tag;
      // A copy is also late when a release of the last 4,080 cycles carried
      // its tag without its branch, because its frame has left. A release
      // whose copies were all cut was suppressed and makes no copy late.
      owed[x]               = 1'b0;
      for (int e = 0; e < 16; e++) begin
        owed[x] = owed[x] | (sent_owed[e][x] & ~((e == 0) & release_void) & (head_tag[x] == sent_tag[e]));
      end
      // Beyond the record, a copy whose tag lies in a stretch of frames that
      // left without its branch is late. A copy that pairs with a waiting
      // partner is a new frame with a repeated tag.
      gone[x]               = |run_match[x] & ~pair & ~((release_difference[x] == 16'd0) & release_void);
      late[x]               = head_valid[x] & ((release_valid & (((release_difference[x] == 16'd0) & ~release_void)
                                                                | (release_difference[x] >= 16'hfff8))) | owed[x] | gone[x]);
      expired[x]            = head_valid[x] & (head_age[x] >= EXPIRY);
      new_sequence[x]       = ~release_valid | ((release_difference[x] > 16'd8) & (release_difference[x] < 16'hfff8));
      due[x]                = (new_sequence[x] & partner[x]) ? (head_age[x] >= SLOT_LIMIT) : (head_age[x] >= due_age[x]);
      ahead_difference[x]   = head_tag[x ^ 1] - head_tag[x];
      passed[x]             = head_valid[x] & head_valid[x ^ 1] & (new_sequence[x] | measure) & partner[x]
                              & (ahead_difference[x] != 16'd0) & (ahead_difference[x] <= 16'd8);
      passed_fresh[x]       = passed[x] & ((head_wait[x] <= wait_limit[x]) | head_kept[x]);
      passed_stale[x]       = passed[x] & ~passed_fresh[x];
    end

    // The serially lower head goes first. A lower head that starts a new
    // sequence waits behind a head of the other branch that continues it,
    // because a copy behind the last release holds the branch that runs alone
    // past its slot limit otherwise. The head that continues then leaves at its
    // own release time.
    deferred     = head_valid[0] & head_valid[1]
                   & (order_difference[15] ? (new_sequence[0] & ~new_sequence[1])
                                           : (new_sequence[1] & ~new_sequence[0]));
    a_first      = head_valid[0] & (~head_valid[1] | (order_difference[15] ^ deferred));
    candidate[0] = pair | a_first;
    candidate[1] = pair | (head_valid[1] & ~a_first);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pair      <= 1'b0;
      compare_candidate <= 2'b00;
      compare_ready     <= 1'b0;
      compare_drop      <= 2'b00;
      compare_late      <= 2'b00;
      compare_new       <= 1'b0;
      compare_keep      <= 1'b0;
      compare_skip      <= '0;
    end else begin
      compare_pair      <= pair;
      compare_candidate <= candidate;
      compare_ready     <= pair | (head_valid[0] & head_valid[1] & ~deferred & ~(candidate[0] ? new_sequence[0] : new_sequence[1]))
                           | |(candidate & due) | |passed_fresh;
      compare_drop      <= late | expired | passed_stale;
      compare_late      <= late;
      compare_new       <= candidate[0] ? new_sequence[0] : new_sequence[1];
      compare_keep      <= |passed_fresh;
      compare_skip      <= run_skip;
    end
  end

  // ---------------------------------------------------------------------------
  // Timeline
  // ---------------------------------------------------------------------------

  logic       down;
  logic [1:0] late_in_run;
  logic       remeasure;
  logic [3:0] limit;

  // Held marks follow the head stage, one cycle ahead of the compare stage,
  // so a drop or a stop of releases neither hides nor delays them. Only a
  // frame kept past its own release time counts: a frame waiting alone that
  // gets its partner, or that goes early because the other branch offers a
  // higher tag, does not. A passed copy counts when spacing keeps it. A copy
  // alone is marked on its own branch, since the other branch's head can
  // leave first. A mark lasts while its copies stay the same and their
  // release time stays put. A release time moved later, as by a new
  // measurement, clears it, and the frame is judged again by the new time.
  logic [7:0] since_next;
  logic       void_next;
  logic       hold_next;

  always_comb begin
    since_next       = go ? 8'd0 : since_release + {7'd0, since_release != 8'hff};
    void_next        = ~go & ~bist_active & void_seen[0];
    hold_next        = (since_next < 8'd254) & ~void_next;
    held_pair_next   = ~bist_active & pair & ((held_pair & ~|head_fresh) | hold_next);
    for (int x = 0; x < 2; x++) begin
      held_alone_next[x] = ~bist_active & head_valid[x] & ~pair & (due[x] | passed_fresh[x])
                           & ((held_alone[x] & ~head_fresh[x] & (due_age[x] <= due_age_last[x]))
                              | (candidate[x] & hold_next));
    end
  end

  always_comb begin
    down        = ((~en_a | lost[0]) & (~en_b | lost[1])) | bist_active;
    late_in_run = (drop_now & compare_late) | window_late;
    remeasure   = |(late_in_run & {late_run[1] == 2'd1, late_run[0] == 2'd1});
    limit       = (loss_limit == 4'd0) ? 4'd1 : loss_limit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_tag   <= 16'd0;
      release_valid <= 1'b0;
      started       <= 1'b0;
      since_release <= 8'hff;
      blind         <= 2'd0;
      held_alone    <= 2'b00;
      held_pair     <= 1'b0;
      aligned_state <= 1'b0;
      measure       <= 1'b1;
      skew_value    <= 12'd0;
      late_run      <= '0;
      miss_count    <= '0;
      lost          <= 2'b00;
      down_q        <= 1'b0;
      seen          <= 2'b00;
    end else begin
      // spacing of releases
      if (go) begin
        since_release <= 8'd0;
      end else if (since_release != 8'hff) begin
        since_release <= since_release + 8'd1;
      end

      // Head and compare stages lag a removal by two cycles
      if (removal) begin
        blind <= 2'd2;
      end else if (blind != 2'd0) begin
        blind <= blind - 2'd1;
      end

      held_alone <= held_alone_next;
      held_pair  <= held_pair_next;

      // release
      if (go) begin
        release_tag   <= chosen_tag;
        release_valid <= 1'b1;
        started       <= 1'b1;
        measure       <= measure & compare_keep;
        if (compare_pair) begin
          skew_value    <= measured_skew;
          aligned_state <= 1'b1;
        end else if (compare_new) begin
          aligned_state <= 1'b0;
        end
      end

      // loss
      for (int x = 0; x < 2; x++) begin
        if (go) begin
          if (compare_candidate[x]) begin
            miss_count[x] <= 4'd0;
            lost[x]       <= 1'b0;
          end else begin
            if (miss_count[x] != 4'd15) begin
              miss_count[x] <= miss_count[x] + 4'd1;
            end
            if ((miss_count[x] + 4'd1) >= limit) begin
              lost[x] <= 1'b1;
            end
          end
        end
      end

      // two late frames in a row measure the skew again
      for (int x = 0; x < 2; x++) begin
        if (go && compare_candidate[x]) begin
          late_run[x] <= 2'd0;
        end else if (late_in_run[x]) begin
          late_run[x] <= late_run[x] + 2'd1;
        end
      end
      if (remeasure) begin
        late_run      <= '0;
        aligned_state <= 1'b0;
        measure       <= 1'b1;
      end

      // When the first branch comes back after both were down, a new sequence
      // and timeline begin. Frames still pending meanwhile leave on the old one.
      down_q <= down;
      if (!down && down_q) begin
        release_valid <= 1'b0;
        aligned_state <= 1'b0;
        measure       <= 1'b1;
        late_run      <= '0;
      end

      // A branch that has started no frame since the restart counts as absent,
      // as a disabled one does, so a copy of the other branch leaves at its own
      // start. The remeasure after two late copies keeps these bits, because
      // clearing them there lets the earlier branch's next copy leave before
      // the later branch's next start every time.
      seen <= seen | arrival;
      if (bist_active || (!down && down_q)) begin
        seen <= 2'b00;
      end
    end
  end

  // Alone release: the earlier branch waits skew + 2 for its partner, and
  // the window while the skew is being measured.
  logic        skew_positive;
  logic        skew_negative;
  logic [10:0] skew_magnitude;

  always_comb begin
    skew_negative  = skew_value[11];
    skew_positive  = ~skew_value[11] & (skew_value != 12'd0);
    skew_magnitude = skew_negative ? 11'd0 - skew_value[10:0] : skew_value[10:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_age      <= '0;
      due_age_last <= '0;
    end else begin
      due_age_last <= due_age;
      for (int x = 0; x < 2; x++) begin
        if (!partner[x]) begin
          due_age[x] <= 11'd0;
        end else if (aligned_state) begin
          if ((x == 0) ? skew_positive : skew_negative) begin
            due_age[x] <= skew_magnitude + 11'd2;
          end else begin
            due_age[x] <= 11'd0;
          end
        end else if (measure) begin
          due_age[x] <= SLOT_LIMIT;
        end else begin
          due_age[x] <= 11'd0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Release record
  // ---------------------------------------------------------------------------

  // Each release is entered the cycle after it with the branches it went
  // without. An entry is kept for 4,080 cycles, and the 16 entries cover
  // that time because releases are at least 255 cycles apart. The restart
  // after both branches were down keeps the record.
  logic [15:0][1:0]  aged_owed;
  logic [15:0][11:0] aged_age;
  logic [15:0][15:0] entry_offset;
  logic [15:0]       entry_ahead;

  always_comb begin
    release_void = (release_in != 2'b00) & ((release_in & ~release_cut) == 2'b00);
    for (int e = 0; e < 16; e++) begin
      aged_owed[e]    = (sent_age[e] == SENT_LIMIT) ? 2'b00 : sent_owed[e];
      aged_age[e]     = sent_age[e] + 12'd1;
      entry_offset[e] = sent_tag[e] - release_frame_tag;
      entry_ahead[e]  = (entry_offset[e] != 16'd0) & ~entry_offset[e][15];
    end
  end

  // A release enters the stretches of the branches that it went without
  // when it leaves the record, whose entry has lost the branches of a
  // release whose copies were all cut, and the branches that have since
  // released a copy past every stretch at or serially above its tag. A tag
  // that follows the last stretch extends it, and any other opens a new one.
  // A release that finds every stretch in use is not kept. The stretches
  // before the one that a dropped copy lies in are passed. Neither branch
  // starting a frame for 4,096 cycles, or 255 releases without a start beat
  // of the branch, clear them.
  logic [1:0][2:0]  run_pop;
  logic [1:0][1:0]  run_start;
  logic [1:0][2:0]  run_left;
  logic [1:0][1:0]  run_tail;
  logic [1:0][1:0]  run_free;
  logic [1:0][15:0] run_next;
  logic [1:0]       run_push;
  logic [1:0]       run_extend;
  logic [1:0]       run_open;
  logic [1:0]       run_clear;
  logic [1:0]       expire_owed;
  logic [15:0]      expire_tag;

  always_comb begin
    expire_owed = 2'b00;
    expire_tag  = 16'd0;
    for (int e = 0; e < 16; e++) begin
      if ((sent_age[e] == SENT_LIMIT) && (sent_owed[e] != 2'b00)) begin
        expire_owed = expire_owed | (sent_owed[e] & sent_kept[e] & ~{2{(e == 0) & release_void}});
        expire_tag  = expire_tag | sent_tag[e];
      end
    end
    for (int x = 0; x < 2; x++) begin
      run_clear[x]  = bist_active | (quiet == 12'hfff) | (silent[x] == 8'hff);
      run_pop[x]    = (release_pulse & release_in[x]) ? run_passed[x] : (drop_now[x] ? compare_skip[x] : 3'd0);
      run_start[x]  = run_head[x] + run_pop[x][1:0];
      run_left[x]   = run_count[x] - run_pop[x];
      run_tail[x]   = run_head[x] + run_count[x][1:0] - 2'd1;
      run_free[x]   = run_head[x] + run_count[x][1:0];
      run_next[x]   = run_first[x][run_tail[x]] + {10'd0, run_span[x][run_tail[x]]} + 16'd1;
      run_push[x]   = expire_owed[x];
      run_extend[x] = run_push[x] & (run_left[x] != 3'd0) & (expire_tag == run_next[x])
                      & (run_span[x][run_tail[x]] != SPAN_MAX);
      run_open[x]   = run_push[x] & ~run_extend[x] & (run_left[x] != 3'(RUN_DEPTH));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_head  <= '0;
      run_count <= '0;
      silent    <= '0;
      quiet     <= 12'd0;
    end else begin
      if (|arrival) begin
        quiet <= 12'd0;
      end else if (quiet != 12'hfff) begin
        quiet <= quiet + 12'd1;
      end
      for (int x = 0; x < 2; x++) begin
        if (arrival[x]) begin
          silent[x] <= 8'd0;
        end else if (go && (silent[x] != 8'hff)) begin
          silent[x] <= silent[x] + 8'd1;
        end
        if (run_clear[x]) begin
          run_count[x] <= 3'd0;
        end else begin
          run_head[x]  <= run_start[x];
          run_count[x] <= run_left[x] + {2'd0, run_open[x]};
        end
      end
    end
  end

  // a pop leaves the tail and the free entry where they were
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (run_extend[x]) begin
        run_span[x][run_tail[x]] <= run_span[x][run_tail[x]] + 6'd1;
      end else if (run_open[x]) begin
        run_first[x][run_free[x]] <= expire_tag;
        run_span[x][run_free[x]]  <= 6'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_owed   <= '0;
      sent_kept   <= '0;
      sent_age    <= '0;
      release_cut <= 2'b00;
      void_seen   <= 2'b00;
    end else begin
      if (go || bist_active) begin
        void_seen <= 2'b00;
      end else begin
        void_seen <= {void_seen[0], release_void};
      end

      // A copy cut in the cycles between its release time and the release
      // is released cut, so it starts the release's record of cut copies
      if (go) begin
        release_cut <= compare_candidate & cut_ref;
      end else begin
        release_cut <= release_cut | abort_cut;
      end

      if (bist_active) begin
        sent_owed <= '0;
        sent_kept <= '0;
      end else if (release_pulse) begin
        sent_owed[0] <= ~release_in;
        sent_kept[0] <= ~release_in;
        sent_age[0]  <= 12'd0;
        for (int e = 1; e < 16; e++) begin
          sent_owed[e] <= aged_owed[e - 1];
          sent_kept[e] <= sent_kept[e - 1] & ~(release_in & run_beyond & {2{~entry_ahead[e - 1]}});
          sent_age[e]  <= aged_age[e - 1];
        end
      end else begin
        for (int e = 0; e < 16; e++) begin
          if (sent_owed[e] != 2'b00) begin
            sent_owed[e] <= aged_owed[e];
            sent_age[e]  <= aged_age[e];
          end
        end
        if (release_void) begin
          sent_owed[0] <= 2'b00;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_pulse) begin
      sent_tag[0] <= release_frame_tag;
      for (int e = 1; e < 16; e++) begin
        sent_tag[e] <= sent_tag[e - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Released frame
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pulse  <= 1'b0;
      release_in     <= 2'b00;
      release_slot   <= '0;
      release_active <= 1'b0;
      cut_release    <= '0;
    end else begin
      release_pulse <= go;
      if (bist_active) begin
        release_in <= 2'b00;
      end else if (go) begin
        release_in     <= compare_candidate;
        release_slot   <= head_slot;
        release_active <= active;
      end
      for (int x = 0; x < 2; x++) begin
        if (bist_active) begin
          cut_release[x] <= 8'd0;
        end else if (go) begin
          cut_release[x] <= cut_ref[x] ? cut_ref_beat[x] : 8'd255;
        end else if (abort_cut[x]) begin
          cut_release[x] <= abort_beat[x];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      release_frame_tag <= chosen_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory schedule
  // ---------------------------------------------------------------------------

  // Word w of a released frame is read at release + 7 + 4w. A write that
  // meets a read waits one cycle, and reads are never closer than 3 cycles.
  // A release whose copies were all cut reads no more, since the next
  // release can follow it within a word and its reads would hold that
  // release's writes past its own first read.
  // A store that comes while the write register still waits is the partial
  // word of a copy cut at its first beat, which its abort drops in that
  // cycle, so it is not loaded and the waiting word is kept.
  logic [1:0]      read_next;
  logic [5:0]      read_word_next;
  logic [1:0]      store;
  logic [1:0]      write_held;
  logic [1:0]      to_write;
  logic [1:0]      request_next;
  logic [1:0]      write_next;
  logic [1:0][7:0] write_addr_next;

  always_comb begin
    read_word_next = release_pulse ? 6'd0 : read_word + 6'd1;
    for (int x = 0; x < 2; x++) begin
      read_next[x]       = ~bist_active & release_in[x] & ~release_void
                           & (release_pulse | (read_run & (read_phase == 2'd3) & (read_word != 6'd63)));
      store[x]           = load[x] & accepted[x] & ~bist_active;
      write_held[x]      = write_request[x] & ~mem_write[x];
      to_write[x]        = store[x] & ~write_held[x];
      request_next[x]    = ~bist_active & (to_write[x] | write_held[x]);
      write_next[x]      = request_next[x] & ~read_next[x];
      write_addr_next[x] = to_write[x] ? {write_slot[x], write_word[x]} : write_addr[x];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run      <= 1'b0;
      read_word     <= 6'd0;
      read_phase    <= 2'd0;
      write_request <= 2'b00;
      write_word    <= '0;
      write_addr    <= '0;
      mem_write     <= 2'b00;
      mem_read      <= 2'b00;
      mem_addr      <= '0;
    end else begin
      if (bist_active) begin
        read_run <= 1'b0;
      end else if (release_pulse) begin
        read_run   <= 1'b1;
        read_word  <= 6'd0;
        read_phase <= 2'd0;
      end else if (read_run) begin
        read_phase <= read_phase + 2'd1;
        if (read_phase == 2'd3) begin
          if (read_word == 6'd63) begin
            read_run <= 1'b0;
          end else begin
            read_word <= read_word_next;
          end
        end
      end

      write_request <= request_next;
      write_addr    <= write_addr_next;
      mem_write     <= write_next;
      mem_read      <= read_next;
      for (int x = 0; x < 2; x++) begin
        if (arrival_accept[x]) begin
          write_word[x] <= 6'd0;
        end else if (store[x]) begin
          write_word[x] <= write_word[x] + 6'd1;
        end
        if (write_next[x]) begin
          mem_addr[x] <= write_addr_next[x];
        end else if (read_next[x]) begin
          mem_addr[x] <= {release_slot[x], read_word_next};
        end
      end
    end
  end

  // A waiting word is never replaced, and a store that finds one waiting
  // belongs to a copy that its abort drops
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int x = 0; x < 2; x++) begin
        assert (!(to_write[x] & write_held[x]));
        assert (!(store[x] & write_held[x]) || abort_drop[x]);
      end
    end
  end

  assign mem_write_a = mem_write[0];
  assign mem_read_a  = mem_read[0];
  assign mem_addr_a  = mem_addr[0];
  assign mem_write_b = mem_write[1];
  assign mem_read_b  = mem_read[1];
  assign mem_addr_b  = mem_addr[1];

  assign word_load_a = to_write[0];
  assign word_load_b = to_write[1];

  // ---------------------------------------------------------------------------
  // Merge control
  // ---------------------------------------------------------------------------

  // Symbol j of a released frame reaches the merge at release + 9 + j.
  logic merge_begin_next;
  logic merge_last;

  assign merge_begin_next = read_run & (read_word == 6'd0) & (read_phase == 2'd1) & ~bist_active;
  assign merge_last       = frame_enable & (merge_count == 8'd254);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_begin  <= 1'b0;
      frame_enable <= 1'b0;
      merge_count  <= 8'd0;
      present      <= 2'b00;
      active_b     <= 1'b0;
      merge_track  <= 1'b0;
      cut_merge    <= '0;
    end else begin
      frame_begin <= merge_begin_next;
      if (merge_begin_next) begin
        frame_enable <= 1'b1;
        merge_count  <= 8'd0;
        present      <= release_in;
        active_b     <= release_active;
      end else if (frame_enable) begin
        frame_enable <= ~merge_last;
        merge_count  <= merge_count + 8'd1;
        for (int x = 0; x < 2; x++) begin
          present[x] <= present[x] & ~merge_last & ~bist_active & ((merge_count + 8'd1) != cut_merge[x]);
        end
      end

      // The cut of a frame keeps following its receive unit until the next
      // release, by which time every beat of the frame has arrived.
      merge_track <= merge_begin_next | (merge_track & ~go);
      if (merge_begin_next || merge_track) begin
        cut_merge <= cut_release;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_begin_next) begin
      merge_tag <= release_frame_tag;
    end
  end

  assign symbol_select = merge_count[1:0];
  assign frame_end     = merge_last;
  assign present_a     = present[0];
  assign present_b     = present[1];

  // ---------------------------------------------------------------------------
  // Frame record, 50 cycles after the last symbol
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_wait     <= 1'b0;
      record_count    <= 6'd0;
      record_complete <= 2'b00;
      rec_active      <= 1'b0;
      rec_valid       <= 1'b0;
    end else begin
      rec_valid <= record_wait & (record_count == 6'd0);
      if (merge_last) begin
        record_wait     <= 1'b1;
        record_count    <= 6'd48;
        record_complete <= present;
        rec_active      <= active_b;
      end else if (record_wait) begin
        if (record_count == 6'd0) begin
          record_wait <= 1'b0;
        end else begin
          record_count <= record_count - 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_last) begin
      rec_tag <= merge_tag;
    end
  end

  assign rec_complete_a = record_complete[0];
  assign rec_complete_b = record_complete[1];

  // ---------------------------------------------------------------------------
  // Status and events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned       <= 1'b0;
      framing_event <= 2'b00;
      late_event    <= 2'b00;
      late_carry    <= 2'b00;
      ev_align_loss <= 1'b0;
      ev_held       <= 1'b0;
    end else begin
      aligned       <= aligned_state & en_a & en_b & ~lost[0] & ~lost[1];
      framing_event <= error & enable & {2{~bist_active}};
      late_event    <= drop_now | window_late | late_carry;
      late_carry    <= drop_now & window_late;
      ev_align_loss <= (go & compare_new & started) | (remeasure & aligned_state);
      ev_held       <= go & (compare_pair ? held_pair : |(held_alone & compare_candidate));
    end
  end

  assign lost_a       = lost[0];
  assign lost_b       = lost[1];
  assign skew         = {{4{skew_value[11]}}, skew_value};
  assign ev_framing_a = framing_event[0];
  assign ev_framing_b = framing_event[1];
  assign ev_late_a    = late_event[0];
  assign ev_late_b    = late_event[1];

endmodule
