module rmu_bucket_writer
  import rmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   config_valid,
  input  logic [N_LINKS-1:0]     config_link_enable,
  input  logic [15:0]            config_timeout,

  input  logic [N_LINKS-1:0]     in_valid,
  output logic [N_LINKS-1:0]     in_ready,
  input  logic [7:0]             in_tag [N_LINKS],
  input  logic [3:0]             in_module [N_LINKS],
  input  logic [N_LINKS-1:0]     in_end,
  input  logic [N_LINKS-1:0]     in_drop,
  input  logic [ROI_BITS-1:0]    in_roi [N_LINKS],
  output logic [N_LINKS-1:0]     flush,

  output logic                   write,
  output logic [7:0]             write_address,
  output logic [ROI_BITS-1:0]    write_data,

  output logic                   closed_valid,
  input  logic                   closed_ready,
  output logic [7:0]             closed_tag,
  output logic [5*N_MODULES-1:0] closed_counts,
  output logic [N_MODULES-1:0]   closed_full,

  output logic                   count_event,
  output logic                   count_roi,
  output logic [2:0]             count_clip_drops,
  output logic                   count_overflow_drop,
  output logic                   count_tag_ahead,
  output logic                   count_tag_behind,
  output logic [2:0]             count_discards,
  output logic                   count_timeout,
  output logic                   log_valid,
  output logic [31:0]            log_data
);

  localparam int LINK_BITS = $clog2(N_LINKS);

  // link state
  logic                 started;
  logic [N_LINKS-1:0]   enabled;
  logic [N_LINKS-1:0]   joining;
  logic [N_LINKS-1:0]   member;
  logic [N_LINKS-1:0]   joined;
  logic [N_LINKS-1:0]   joined_inside;

  // event state; event_tag is the open tag, or the last closed one while none is open
  logic                 event_open;
  logic [7:0]           event_tag;
  logic                 any_closed;
  logic [N_LINKS-1:0]   ended;
  logic [N_LINKS-1:0]   ahead_logged;
  logic [4:0]           counts [N_MODULES];
  logic [N_MODULES-1:0] full;
  logic [15:0]          timeout_value;
  logic [15:0]          timer;
  logic                 timeout_pending;
  logic [N_LINKS-1:0]   timeout_mask;

  // events each link was cut off from and still owes late words of, one bit a tag
  logic [255:0]         owed [N_LINKS];
  logic [N_LINKS-1:0]   owed_set;
  logic [N_LINKS-1:0]   owed_keep;
  logic [N_LINKS-1:0]   owed_clear;

  // heads
  logic [N_LINKS-1:0]   discard;
  logic [N_LINKS-1:0]   clip_pop;
  logic [N_LINKS-1:0]   candidate;
  logic [7:0]           difference [N_LINKS];
  logic [N_LINKS-1:0]   current;
  logic [N_LINKS-1:0]   behind;
  logic [N_LINKS-1:0]   late;
  logic [N_LINKS-1:0]   pop_if_examined;

  // round robin
  logic [LINK_BITS-1:0] pointer;
  logic [N_LINKS-1:0]   grant;
  logic [LINK_BITS-1:0] examined;
  logic                 examining;

  // examined word
  logic [7:0]           word_tag;
  logic [3:0]           word_module;
  logic                 word_end;
  logic                 word_current;
  logic                 word_behind;
  logic                 word_owed;
  logic [4:0]           word_count;
  logic                 file;
  logic                 overflow;
  logic                 log_full;
  logic                 end_part;
  logic                 ahead_seen;
  logic                 log_ahead;
  logic                 drop_behind;
  logic [N_LINKS-1:0]   ended_now;
  logic                 all_done;
  logic                 timeout_fire;
  logic                 close;
  logic [N_LINKS-1:0]   cut_now;

  // opening
  logic [N_LINKS-1:0]   open_ready;
  logic [7:0]           open_distance [N_LINKS];
  logic [N_LINKS-1:0]   open_valid;
  logic [N_LINKS-1:0]   opener;
  logic [7:0]           opening_tag;
  logic                 open;
  logic                 handshake;

  // membership comes from registers, so a cleared bit takes the link out a cycle after its flush
  assign member = enabled & ~joining;
  assign discard = started ? (in_valid & ~member) : '0;
  assign clip_pop = in_valid & member & in_drop;
  assign candidate = in_valid & member & ~in_drop & ~(event_open ? ended : '0);
  assign joined = joining & in_valid & in_end;
  assign flush = enabled & ~config_link_enable;

  // tags against the open or last closed event, and against the events that
  // the link owes. a late word is dropped whether an event is open or not,
  // but waits in the cycle after a timeout close, because the timeout entry
  // then takes the log. the owed flags take a cut-off in that cycle, so a
  // word with the closed tag of a link that was cut off is late in it
  always_comb begin
    for (int i = 0; i < N_LINKS; i++) begin
      difference[i] = in_tag[i] - event_tag;
      current[i] = difference[i] == 8'd0;
      behind[i] = difference[i][7];
      late[i] = owed[i][in_tag[i]] | (timeout_pending & timeout_mask[i] & current[i]);
      if (late[i]) begin
        pop_if_examined[i] = ~timeout_pending;
      end else begin
        pop_if_examined[i] = event_open & (current[i] | behind[i]);
      end
    end
  end

  // round robin over candidates
  always_comb begin
    logic [LINK_BITS-1:0] link;
    grant = '0;
    examined = pointer;
    for (int k = N_LINKS - 1; k >= 0; k--) begin
      link = pointer + LINK_BITS'(k);
      if (candidate[link]) begin
        grant = '0;
        grant[link] = 1'b1;
        examined = link;
      end
    end
  end

  assign examining = |grant;
  assign in_ready = discard | clip_pop | (grant & pop_if_examined);

  // examined word
  assign word_tag = in_tag[examined];
  assign word_module = in_module[examined];
  assign word_end = in_end[examined];
  assign word_current = current[examined];
  assign word_behind = behind[examined];
  assign word_owed = late[examined];
  assign word_count = counts[word_module];

  assign file = event_open & examining & ~word_owed & word_current & ~word_end;
  assign write = file & ~word_count[4];
  assign overflow = file & word_count[4];
  assign log_full = overflow & ~full[word_module];
  assign end_part = event_open & examining & ~word_owed & word_current & word_end;
  assign ahead_seen = event_open & examining & ~word_owed & ~word_current & ~word_behind;
  assign log_ahead = ahead_seen & ~ahead_logged[examined];
  assign drop_behind = examining & pop_if_examined[examined] & (word_owed | word_behind);

  assign write_address = {word_module, word_count[3:0]};
  assign write_data = in_roi[examined];

  // close, the examined word first and then the timeout
  assign ended_now = ended | ((end_part | ahead_seen) ? grant : '0);
  assign all_done = &(ended_now | ~member);
  assign timeout_fire = event_open & ~all_done & (timeout_value != 16'd0) & (timer == timeout_value);
  assign close = event_open & (all_done | timeout_fire);
  assign cut_now = timeout_fire ? (member & ~ended_now) : '0;
  assign handshake = closed_valid & closed_ready;

  // oldest waiting tag, from distances registered a cycle earlier on heads that stay
  assign open_valid = open_ready & member;

  always_comb begin
    for (int i = 0; i < N_LINKS; i++) begin
      opener[i] = open_valid[i];
      for (int j = 0; j < N_LINKS; j++) begin
        if (j < i && open_valid[j] && open_distance[j] <= open_distance[i]) begin
          opener[i] = 1'b0;
        end
        if (j > i && open_valid[j] && open_distance[j] < open_distance[i]) begin
          opener[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    opening_tag = '0;
    for (int i = 0; i < N_LINKS; i++) begin
      if (opener[i]) begin
        opening_tag = in_tag[i];
      end
    end
  end

  assign open = ~event_open & ~closed_valid & (|opener);

  // a link whose last discarded end word is not behind the open or opening
  // event counts as ended in it, since it takes part only from the next one
  always_comb begin
    for (int i = 0; i < N_LINKS; i++) begin
      joined_inside[i] = joined[i] & ~(event_open ? behind[i] : 8'(in_tag[i] - opening_tag) > 8'd127);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_ready <= '0;
    end else begin
      open_ready <= event_open ? '0 : (candidate & ~late);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_LINKS; i++) begin
      open_distance[i] <= any_closed ? difference[i] : 8'd0;
    end
  end

  // link enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      enabled <= '0;
      joining <= '0;
    end else if (!started) begin
      started <= config_valid;
      enabled <= config_valid ? config_link_enable : '0;
    end else begin
      for (int i = 0; i < N_LINKS; i++) begin
        if (!config_link_enable[i]) begin
          enabled[i] <= 1'b0;
          joining[i] <= 1'b0;
        end else if (!enabled[i] && !event_open) begin
          enabled[i] <= 1'b1;
          joining[i] <= 1'b1;
        end else if (joined[i]) begin
          joining[i] <= 1'b0;
        end
      end
    end
  end

  // event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      event_tag <= '0;
      any_closed <= 1'b0;
      closed_valid <= 1'b0;
      ended <= '0;
      ahead_logged <= '0;
      timeout_value <= '0;
      timer <= '0;
      timeout_pending <= 1'b0;
      timeout_mask <= '0;
      pointer <= '0;
    end else begin
      if (open) begin
        event_open <= 1'b1;
        event_tag <= opening_tag;
        ended <= joined_inside;
        timer <= '0;
      end else if (close) begin
        event_open <= 1'b0;
        any_closed <= 1'b1;
        closed_valid <= 1'b1;
      end else if (event_open) begin
        ended <= ended_now | joined_inside;
        if (timeout_value != 16'd0) begin
          timer <= timer + 16'd1;
        end
      end

      if (handshake) begin
        closed_valid <= 1'b0;
      end

      if (!event_open) begin
        timeout_value <= config_timeout;
      end

      timeout_pending <= timeout_fire;
      if (timeout_fire) begin
        timeout_mask <= cut_now;
      end

      ahead_logged <= (ahead_logged | (log_ahead ? grant : '0)) & ~(in_valid & in_ready);

      if (examining) begin
        pointer <= examined + 1'b1;
      end
    end
  end

  // owed events. a cut-off sets the bit of the closed tag, and a late
  // end-of-event word clears the bit of its own. any other word examined, or
  // leaving membership, clears every bit. late words wait while a cut-off is
  // taken, so at most a cleared state comes with it
  always_comb begin
    for (int i = 0; i < N_LINKS; i++) begin
      owed_set[i] = member[i] & timeout_pending & timeout_mask[i];
      owed_keep[i] = member[i] & ~(grant[i] & ~late[i]);
      owed_clear[i] = grant[i] & late[i] & pop_if_examined[i] & in_end[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N_LINKS; i++) begin
        owed[i] <= '0;
      end
    end else begin
      for (int i = 0; i < N_LINKS; i++) begin
        for (int tag = 0; tag < 256; tag++) begin
          owed[i][tag] <= (owed[i][tag] & owed_keep[i] & ~(owed_clear[i] & (in_tag[i] == 8'(tag))))
                          | (owed_set[i] & (event_tag == 8'(tag)));
        end
      end
    end
  end

  // module counts and full flags, held for the sorter until the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < N_MODULES; m++) begin
        counts[m] <= '0;
      end
      full <= '0;
    end else if (handshake) begin
      for (int m = 0; m < N_MODULES; m++) begin
        counts[m] <= '0;
      end
      full <= '0;
    end else begin
      if (write) begin
        counts[word_module] <= word_count + 5'd1;
      end
      if (overflow) begin
        full[word_module] <= 1'b1;
      end
    end
  end

  assign closed_tag = event_tag;
  assign closed_full = full;

  always_comb begin
    for (int m = 0; m < N_MODULES; m++) begin
      closed_counts[5*m +: 5] = counts[m];
    end
  end

  // counts and log
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event <= 1'b0;
      count_roi <= 1'b0;
      count_clip_drops <= '0;
      count_overflow_drop <= 1'b0;
      count_tag_ahead <= 1'b0;
      count_tag_behind <= 1'b0;
      count_discards <= '0;
      count_timeout <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      count_event <= close;
      count_roi <= write;
      count_clip_drops <= 3'($countones(clip_pop));
      count_overflow_drop <= overflow;
      count_tag_ahead <= log_ahead;
      count_tag_behind <= drop_behind;
      count_discards <= 3'($countones(discard));
      count_timeout <= timeout_fire;
      log_valid <= timeout_pending | log_full | log_ahead | drop_behind;
    end
  end

  always_ff @(posedge clk) begin
    if (timeout_pending) begin
      log_data <= {LOG_TIMEOUT, event_tag, 4'd0, timeout_mask, 4'd0, 8'd0};
    end else if (log_full) begin
      log_data <= {LOG_FULL, word_tag, word_module, 4'(examined), 4'd0, event_tag};
    end else if (log_ahead) begin
      log_data <= {LOG_AHEAD, word_tag, 4'd0, 4'(examined), 4'd0, event_tag};
    end else if (drop_behind) begin
      log_data <= {LOG_BEHIND, word_tag, 4'd0, 4'(examined), 4'd0, event_tag};
    end
  end

  // one log entry a cycle, and a held event is never reopened
  always_ff @(posedge clk) begin
    assert ($countones({timeout_pending, log_full, log_ahead, drop_behind}) <= 1);
    assert (!(open && closed_valid));
    assert (!(write && counts[word_module] > 5'd15));
  end

endmodule
