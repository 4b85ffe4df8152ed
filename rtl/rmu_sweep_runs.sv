module rmu_sweep_runs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_start,
  input  logic        op_remove,
  input  logic [7:0]  op_column_start,
  input  logic [7:0]  op_column_end,
  input  logic [9:0]  op_row,
  input  logic [9:0]  op_row_last,
  output logic        free,
  output logic        active,
  output logic        empty,
  input  logic        search_start,
  input  logic        first_full,
  input  logic        first_any,
  input  logic [31:0] group_full,
  input  logic [31:0] group_any,
  input  logic        edge_start,
  input  logic        edge_end,
  input  logic [7:0]  mask_start,
  input  logic [7:0]  mask_end,
  input  logic        fifo_valid,
  input  logic        fifo_pair,
  input  logic        fifo_complete,
  input  logic [7:0]  fifo_mask,
  input  logic [7:0]  fifo_second,
  output logic        fifo_pop,
  output logic        search_end,
  output logic        rectangle_valid,
  input  logic        rectangle_ready,
  output logic [35:0] rectangle
);

  typedef enum logic [2:0] {
    RUNS_IDLE,
    RUNS_MATCH,
    RUNS_CONTAIN,
    RUNS_MERGE,
    RUNS_HOLD,
    RUNS_WALK,
    RUNS_CLOSE
  } runs_phase_t;

  runs_phase_t phase;
  logic        remove;
  logic [7:0]  column_start;
  logic [7:0]  column_end;
  logic [9:0]  row;
  logic [9:0]  row_last;
  logic [8:0]  bound_start;
  logic [7:0]  bound_end;

  // open runs
  logic [15:0] run_valid;
  logic [15:0] run_fresh;
  logic [7:0]  run_column_start [16];
  logic [7:0]  run_column_end [16];
  logic [9:0]  run_row_start [16];

  logic [15:0] reach_start;
  logic [15:0] reach_end;
  logic [15:0] matched;
  logic [15:0] start_below;
  logic [15:0] end_above;
  logic [15:0] pending;
  logic [15:0] merge_pick;
  logic        merge_first;
  logic [7:0]  merge_start;
  logic [7:0]  merge_end;

  // run that contains a removed roi
  logic [15:0] held_select;
  logic [7:0]  held_start;
  logic [7:0]  held_end;
  logic [9:0]  held_row;
  logic        held_fresh;

  // walk over the columns of the removed roi
  logic [4:0]  walk_group;
  logic [2:0]  walk_offset;
  logic [31:0] walk_above;
  logic        current_full;
  logic        current_any;
  logic        current_edge;
  logic        current_start_group;
  logic        current_end_group;
  logic        in_piece;
  logic [7:0]  piece_start;
  logic        first_piece;
  logic        close_drop;

  // a piece that ended is written into the runs one cycle later
  logic        place;
  logic        place_first;
  logic [7:0]  place_start;
  logic [7:0]  place_end;

  logic        out_free;

  assign out_free = !rectangle_valid || rectangle_ready;
  assign active = phase != RUNS_IDLE;
  assign empty = run_valid == 16'd0;

  function automatic logic [15:0] lowest16(input logic [15:0] value);
    logic [15:0] seen;
    seen[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      seen[i] = seen[i - 1] || value[i - 1];
    end
    return value & ~seen;
  endfunction

  function automatic logic [31:0] any_below(input logic [31:0] value);
    logic [31:0] seen;
    seen[0] = 1'b0;
    for (int g = 1; g < 32; g++) begin
      seen[g] = seen[g - 1] || value[g - 1];
    end
    return seen;
  endfunction

  // comparators against the roi bounds
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      reach_start[i] = {1'b0, run_column_start[i]} <= bound_start;
      reach_end[i] = run_column_end[i] >= bound_end;
    end
  end

  // selected run fields
  logic [15:0] free_pick;
  logic [15:0] contained;
  logic [15:0] container;
  logic [15:0] pick;
  logic [7:0]  pick_start;
  logic [7:0]  pick_end;
  logic [9:0]  pick_row;
  logic        pick_fresh;
  logic        pick_below;
  logic        pick_above;

  assign free_pick = lowest16(~run_valid);
  assign contained = matched & start_below & end_above;
  assign container = run_valid & start_below & end_above;
  assign pick = phase == RUNS_HOLD ? container : merge_pick;

  always_comb begin
    pick_start = 8'd0;
    pick_end = 8'd0;
    pick_row = 10'd0;
    for (int i = 0; i < 16; i++) begin
      pick_start |= pick[i] ? run_column_start[i] : 8'd0;
      pick_end |= pick[i] ? run_column_end[i] : 8'd0;
      pick_row |= pick[i] ? run_row_start[i] : 10'd0;
    end
    pick_fresh = (pick & run_fresh) != 16'd0;
    pick_below = (pick & start_below) != 16'd0;
    pick_above = (pick & end_above) != 16'd0;
  end

  // the merged run grows over the matched runs, and only a run reaching past the roi moves its bounds
  logic [7:0] merged_start;
  logic [7:0] merged_end;

  assign merged_start = pending != 16'd0 && pick_below ? pick_start : merge_start;
  assign merged_end = pending != 16'd0 && pick_above ? pick_end : merge_end;

  // merge after an add
  logic merge_contained;
  logic merge_emit;
  logic merge_stall;
  logic merge_last;

  assign merge_contained = merge_first && contained != 16'd0;
  assign merge_emit = !merge_contained && pending != 16'd0 && !pick_fresh;
  assign merge_stall = merge_emit && !out_free;
  assign merge_last = merge_contained || (pending & ~merge_pick) == 16'd0;

  // walk step: the next change of coverage, in the current group or else in the next group that can hold one
  typedef struct packed {
    logic       found;
    logic [2:0] offset;
    logic [2:0] last;
  } change_t;

  function automatic change_t first_change(input logic [7:0] change);
    change_t result;
    result.found = change != 8'd0;
    result.offset = 3'd0;
    result.last = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (change[k]) begin
        result.offset = 3'(k);
      end
    end
    for (int k = 7; k >= 1; k--) begin
      if (change[k]) begin
        result.last = 3'(k - 1);
      end
    end
    return result;
  endfunction

  logic        current_fifo;
  logic [7:0]  current_mask;
  logic [7:0]  end_limit;
  logic [31:0] edge_vector;
  logic [31:0] end_vector;
  change_t     here;

  assign current_fifo = current_any && !current_full && !current_edge;

  // the bounds are loaded at op_start and the walk begins at least three cycles later, so these
  // decodes are registered every cycle
  always_ff @(posedge clk) begin
    end_limit <= 8'hff >> (3'd7 - column_end[2:0]);
    edge_vector <= ({31'd0, edge_start} << column_start[7:3]) | ({31'd0, edge_end} << column_end[7:3]);
    end_vector <= 32'd1 << column_end[7:3];
  end

  always_comb begin
    if (current_full) begin
      current_mask = 8'hff;
    end else if (!current_any) begin
      current_mask = 8'h00;
    end else if (current_edge) begin
      current_mask = current_start_group ? mask_start : mask_end;
    end else begin
      current_mask = fifo_mask;
    end
    here = first_change((current_mask ^ {8{in_piece}}) & (8'hff << walk_offset)
                        & (current_end_group ? end_limit : 8'hff));
  end

  // the next group that can hold a change is searched a cycle ahead, for the state after this step
  typedef struct packed {
    logic        found;
    logic [4:0]  group;
    logic [4:0]  previous;
    logic [31:0] above;
    logic        full;
    logic        any;
    logic        edge_group;
    logic        end_group;
  } jump_t;

  function automatic jump_t group_search(input logic piece, input logic [31:0] above, input logic [31:0] full,
                                         input logic [31:0] any, input logic [31:0] edges, input logic [31:0] ends);
    jump_t       result;
    logic [31:0] candidates;
    logic [31:0] chosen;
    candidates = (piece ? ~full : any) & above;
    result.above = any_below(candidates);
    chosen = candidates & ~result.above;
    result.found = candidates != 32'd0;
    result.group = 5'd0;
    result.previous = 5'd0;
    for (int g = 0; g < 32; g++) begin
      if (chosen[g]) begin
        result.group = 5'(g);
      end
    end
    for (int g = 1; g < 32; g++) begin
      if (chosen[g]) begin
        result.previous = 5'(g - 1);
      end
    end
    result.full = (chosen & full) != 32'd0;
    result.any = (chosen & any) != 32'd0;
    result.edge_group = (chosen & edges) != 32'd0;
    result.end_group = (chosen & ends) != 32'd0;
    return result;
  endfunction

  jump_t       jump;
  logic        jump_stale;
  jump_t       search_here;
  jump_t       search_jump;
  logic [7:0]  next_fifo_mask;
  change_t     edge_change;
  change_t     fifo_change;
  change_t     fifo_end_change;
  change_t     next_change;

  assign search_here = group_search(jump_stale ? in_piece : !in_piece, walk_above,
                                    group_full, group_any, edge_vector, end_vector);
  assign search_jump = group_search(!in_piece, jump.above,
                                    group_full, group_any, edge_vector, end_vector);

  always_comb begin
    next_fifo_mask = current_fifo ? fifo_second : fifo_mask;
    edge_change = first_change((mask_end ^ {8{in_piece}}) & end_limit);
    fifo_change = first_change(next_fifo_mask ^ {8{in_piece}});
    fifo_end_change = first_change((next_fifo_mask ^ {8{in_piece}}) & end_limit);
    if (jump.full || !jump.any) begin
      next_change = '{found: 1'b1, offset: 3'd0, last: 3'd0};
    end else if (jump.edge_group) begin
      next_change = edge_change;
    end else if (jump.end_group) begin
      next_change = fifo_end_change;
    end else begin
      next_change = fifo_change;
    end
  end

  logic       walk_wait;
  logic       step_here;
  logic       step_next;
  logic       change_found;
  logic [7:0] change_column;
  logic [7:0] piece_end;

  // to keep the step short, the walk waits for the next mask whenever one is still to come, whether
  // or not the next group needs it
  assign walk_wait = current_fifo ? !(fifo_pair || (fifo_valid && fifo_complete)) : !(fifo_valid || fifo_complete);
  assign step_here = here.found;
  assign step_next = !here.found && !jump_stale && jump.found && next_change.found;
  assign change_found = step_here || step_next;

  // the piece ends on the column before the change
  always_comb begin
    if (step_here) begin
      change_column = {walk_group, here.offset};
      piece_end = here.offset == 3'd0 ? {walk_group - 5'd1, 3'd7} : {walk_group, here.last};
    end else begin
      change_column = {jump.group, next_change.offset};
      piece_end = next_change.offset == 3'd0 ? {jump.previous, 3'd7} : {jump.group, next_change.last};
    end
  end

  // placing a piece: the first one replaces the held run, which is emitted unless it opened in this row
  logic        place_emit;
  logic        place_stall;
  logic [15:0] place_target;
  logic        drop_emit;
  logic        close_stall;
  logic        walk_stall;
  logic        final_piece;
  logic [7:0]  final_start;
  logic        final_keep;

  assign place_emit = place && place_first && !held_fresh;
  assign place_stall = place_emit && !out_free;
  assign place_target = place_first ? held_select : free_pick;
  assign drop_emit = phase == RUNS_CLOSE && close_drop && !held_fresh;
  assign close_stall = place_stall || (drop_emit && !out_free);
  assign walk_stall = walk_wait || place_stall;

  // the run holding the removed roi stays when the only piece left is the whole of it
  assign final_piece = in_piece || held_end > column_end;
  assign final_start = in_piece ? piece_start : column_end + 8'd1;
  assign final_keep = first_piece && final_piece && final_start == held_start;

  assign fifo_pop = phase == RUNS_WALK && !walk_stall && !here.found && !jump_stale && current_fifo;
  assign search_end = phase == RUNS_CLOSE;

  assign free = phase == RUNS_IDLE
             || (phase == RUNS_MERGE && !merge_stall && merge_last)
             || (phase == RUNS_CLOSE && !close_stall);

  // emitted rectangle
  logic        emit;
  logic [35:0] emit_rectangle;

  always_comb begin
    emit = 1'b0;
    emit_rectangle = {pick_row, row_last, pick_start, pick_end};
    if (phase == RUNS_MERGE && merge_emit && out_free) begin
      emit = 1'b1;
    end
    if ((place_emit || drop_emit) && out_free) begin
      emit = 1'b1;
      emit_rectangle = {held_row, row_last, held_start, held_end};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rectangle_valid <= 1'b0;
    end else if (emit) begin
      rectangle_valid <= 1'b1;
    end else if (rectangle_ready) begin
      rectangle_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      rectangle <= emit_rectangle;
    end
  end

  // phase control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= RUNS_IDLE;
      remove <= 1'b0;
      column_start <= 8'd0;
      column_end <= 8'd0;
      row <= 10'd0;
      row_last <= 10'd0;
      bound_start <= 9'd0;
      bound_end <= 8'd0;
      pending <= 16'd0;
      merge_pick <= 16'd0;
      merge_first <= 1'b0;
      merge_start <= 8'd0;
      merge_end <= 8'd0;
      walk_group <= 5'd0;
      walk_offset <= 3'd0;
      walk_above <= 32'd0;
      current_full <= 1'b0;
      current_any <= 1'b0;
      current_edge <= 1'b0;
      current_start_group <= 1'b0;
      current_end_group <= 1'b0;
      jump_stale <= 1'b0;
      in_piece <= 1'b0;
      piece_start <= 8'd0;
      first_piece <= 1'b0;
      close_drop <= 1'b0;
      place <= 1'b0;
      place_first <= 1'b0;
      place_start <= 8'd0;
      place_end <= 8'd0;
    end else begin
      case (phase)
        RUNS_MATCH: begin
          bound_start <= {1'b0, column_start};
          bound_end <= column_end;
          phase <= RUNS_CONTAIN;
        end
        RUNS_CONTAIN: begin
          pending <= matched;
          merge_pick <= lowest16(matched);
          merge_first <= 1'b1;
          merge_start <= column_start;
          merge_end <= column_end;
          phase <= remove ? RUNS_HOLD : RUNS_MERGE;
        end
        RUNS_MERGE: begin
          if (!merge_stall) begin
            merge_first <= 1'b0;
            merge_start <= merged_start;
            merge_end <= merged_end;
            pending <= pending & ~merge_pick;
            merge_pick <= lowest16(pending & ~merge_pick);
            if (merge_last) begin
              phase <= RUNS_IDLE;
            end
          end
        end
        RUNS_HOLD: begin
          if (search_start) begin
            walk_group <= column_start[7:3];
            walk_offset <= column_start[2:0];
            walk_above <= 32'hffff_fffe << column_start[7:3];
            current_full <= first_full;
            current_any <= first_any;
            current_edge <= edge_start;
            current_start_group <= 1'b1;
            current_end_group <= column_start[7:3] == column_end[7:3];
            jump_stale <= 1'b1;
            in_piece <= pick_start < column_start;
            piece_start <= pick_start;
            first_piece <= 1'b1;
            phase <= RUNS_WALK;
          end
        end
        RUNS_WALK: begin
          if (!place_stall) begin
            place <= 1'b0;
          end
          if (jump_stale) begin
            jump_stale <= !walk_stall && step_here;
          end
          if (!walk_stall) begin
            if (change_found) begin
              in_piece <= !in_piece;
              walk_offset <= change_column[2:0];
              if (in_piece) begin
                first_piece <= 1'b0;
                place <= 1'b1;
                place_first <= first_piece;
                place_start <= piece_start;
                place_end <= piece_end;
              end else begin
                piece_start <= change_column;
              end
              if (step_next) begin
                walk_group <= jump.group;
                walk_above <= jump.above;
                current_full <= jump.full;
                current_any <= jump.any;
                current_edge <= jump.edge_group;
                current_start_group <= 1'b0;
                current_end_group <= jump.end_group;
              end
            end else if (!jump_stale) begin
              place <= final_piece && !final_keep;
              place_first <= first_piece;
              place_start <= final_start;
              place_end <= held_end;
              close_drop <= first_piece && !final_piece;
              phase <= RUNS_CLOSE;
            end
          end
        end
        RUNS_CLOSE: begin
          if (!close_stall) begin
            place <= 1'b0;
            close_drop <= 1'b0;
            phase <= RUNS_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (op_start) begin
        phase <= op_remove ? RUNS_CONTAIN : RUNS_MATCH;
        remove <= op_remove;
        column_start <= op_column_start;
        column_end <= op_column_end;
        row <= op_row;
        row_last <= op_row_last;
        if (op_remove) begin
          bound_start <= {1'b0, op_column_start};
          bound_end <= op_column_end;
        end else begin
          bound_start <= {1'b0, op_column_end} + 9'd1;
          bound_end <= op_column_start == 8'd0 ? 8'd0 : op_column_start - 8'd1;
        end
      end
    end
  end

  // comparison results
  always_ff @(posedge clk) begin
    if (phase == RUNS_MATCH) begin
      matched <= run_valid & reach_start & reach_end;
    end
    if (phase == RUNS_CONTAIN) begin
      start_below <= reach_start;
      end_above <= reach_end;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == RUNS_HOLD) begin
      held_select <= container;
      held_start <= pick_start;
      held_end <= pick_end;
      held_row <= pick_row;
      held_fresh <= pick_fresh;
    end
  end

  // a stale search is taken from the current state, and stays stale if the walk steps in the same cycle
  always_ff @(posedge clk) begin
    if (jump_stale || (phase == RUNS_WALK && !walk_stall && step_here)) begin
      jump <= search_here;
    end else if (phase == RUNS_WALK && !walk_stall && step_next) begin
      jump <= search_jump;
    end
  end

  // run registers
  logic [15:0] write_select;
  logic [7:0]  write_start;
  logic [7:0]  write_end;
  logic [15:0] clear_select;
  logic        row_advance;

  always_comb begin
    write_select = 16'd0;
    write_start = place_start;
    write_end = place_end;
    clear_select = 16'd0;
    if (phase == RUNS_MERGE && !merge_stall && !merge_contained) begin
      if (merge_last) begin
        write_select = pending != 16'd0 ? merge_pick : free_pick;
        write_start = merged_start;
        write_end = merged_end;
      end else begin
        clear_select = merge_pick;
      end
    end
    if (place && !place_stall) begin
      write_select = place_target;
    end
    if (phase == RUNS_CLOSE && close_drop && !close_stall) begin
      clear_select = held_select;
    end
  end

  assign row_advance = op_start && op_row != row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 16'd0;
      run_fresh <= 16'd0;
    end else begin
      run_valid <= (run_valid & ~clear_select) | write_select;
      if (row_advance) begin
        run_fresh <= 16'd0;
      end else begin
        run_fresh <= run_fresh | write_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (write_select[i]) begin
        run_column_start[i] <= write_start;
        run_column_end[i] <= write_end;
        run_row_start[i] <= row;
      end
    end
  end

  // internal rules
  always_ff @(posedge clk) begin
    if (phase == RUNS_HOLD) begin
      assert (container != 16'd0 && (container & (container - 16'd1)) == 16'd0);
    end
    if ((phase == RUNS_MERGE && !merge_contained && pending == 16'd0) || (place && !place_first)) begin
      assert (free_pick != 16'd0);
    end
    if (op_start) begin
      assert (free);
    end
  end

endmodule
