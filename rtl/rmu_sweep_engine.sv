module rmu_sweep_engine
  import rmu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic                load,
  input  logic [7:0]          job_tag,
  input  logic [3:0]          job_module,
  input  logic [4:0]          job_count,
  input  logic [ROI_BITS-1:0] job_roi,
  output logic                idle,
  output logic                busy,
  output logic [7:0]          tag,
  output logic [3:0]          module_number,
  output logic                rectangle_valid,
  input  logic                rectangle_ready,
  output logic [ROI_BITS-1:0] rectangle,
  output logic                done,
  output logic [15:0]         cycles
);

  // job and roi file
  logic [4:0]  roi_count;
  logic [4:0]  loads_left;
  logic [15:0] filled;
  logic [15:0] added;
  logic [4:0]  removed;
  logic [9:0]  roi_row_start [MODULE_SLOTS];
  logic [9:0]  roi_row_end [MODULE_SLOTS];
  logic [7:0]  roi_column_start [MODULE_SLOTS];
  logic [7:0]  roi_column_end [MODULE_SLOTS];
  logic [3:0]  end_rank [MODULE_SLOTS];

  logic        rank_pending;
  logic [15:0] rank_slot;
  logic [9:0]  rank_row_end;
  logic        count_pending;
  logic [15:0] count_slot;
  logic [15:0] count_below;
  logic [15:0] count_step;

  logic        sweeping;
  logic        load_accept;
  logic [15:0] load_slot;

  assign sweeping = busy && !done && loads_left == 5'd0 && !rank_pending && !count_pending;
  assign load_accept = busy && load && loads_left != 5'd0;
  assign load_slot = ~filled & {filled[14:0], 1'b1};

  always_ff @(posedge clk) begin
    for (int i = 0; i < MODULE_SLOTS; i++) begin
      if (load_accept && load_slot[i]) begin
        roi_row_start[i] <= job_roi[35:26];
        roi_row_end[i] <= job_roi[25:16];
        roi_column_start[i] <= job_roi[15:8];
        roi_column_end[i] <= job_roi[7:0];
      end
    end
  end

  // removes go in order of row end, so each roi gets its rank among the ends loaded before it
  logic [15:0] rank_earlier;
  logic [15:0] rank_not_later;
  logic [15:0] rank_step;
  logic [3:0]  rank_new;

  always_comb begin
    rank_earlier = filled & ~rank_slot;
    for (int i = 0; i < MODULE_SLOTS; i++) begin
      rank_not_later[i] = rank_earlier[i] && roi_row_end[i] <= rank_row_end;
      rank_step[i] = rank_pending && rank_earlier[i] && !rank_not_later[i];
    end
  end

  // the compare and the count take a cycle each, and the steps of the later ends wait for the count
  // cycle too, so a step never meets the count of its own slot
  always_comb begin
    rank_new = 4'd0;
    for (int i = 0; i < MODULE_SLOTS; i++) begin
      rank_new = rank_new + {3'd0, count_below[i]};
    end
  end

  always_ff @(posedge clk) begin
    count_below <= rank_not_later;
    count_step <= rank_step;
    for (int i = 0; i < MODULE_SLOTS; i++) begin
      if (count_pending && count_slot[i]) begin
        end_rank[i] <= rank_new;
      end else if (count_step[i]) begin
        end_rank[i] <= end_rank[i] + 4'd1;
      end
    end
  end

  // next operation: the next add, or the remove of the lowest row end, whichever has the lower event row
  logic [15:0] add_select;
  logic [15:0] remove_select;
  logic [1:0]  prep_stale;
  logic [15:0] prep_add_select;
  logic [9:0]  prep_add_row;
  logic        prep_add_valid;
  logic [15:0] prep_remove_select;
  logic [9:0]  prep_remove_row;
  logic        prep_remove_valid;
  logic        next_exists;
  logic        next_remove;
  logic [15:0] next_select;
  logic [9:0]  next_row;
  logic [9:0]  next_row_last;
  logic        choose_add;

  assign add_select = ~added & {added[14:0], 1'b1};

  always_comb begin
    for (int i = 0; i < MODULE_SLOTS; i++) begin
      remove_select[i] = filled[i] && end_rank[i] == removed[3:0] && removed != roi_count;
    end
  end

  always_ff @(posedge clk) begin
    prep_add_select <= add_select;
    prep_add_valid <= (add_select & filled) != 16'd0;
    prep_remove_select <= remove_select;
    prep_remove_valid <= removed != roi_count;
    prep_add_row <= 10'd0;
    prep_remove_row <= 10'd0;
    for (int i = 0; i < MODULE_SLOTS; i++) begin
      if (add_select[i]) begin
        prep_add_row <= roi_row_start[i];
      end
      if (remove_select[i]) begin
        prep_remove_row <= roi_row_end[i];
      end
    end
  end

  assign choose_add = prep_add_valid && (!prep_remove_valid || {1'b0, prep_add_row} <= {1'b0, prep_remove_row} + 11'd1);

  always_ff @(posedge clk) begin
    next_exists <= prep_add_valid || prep_remove_valid;
    next_remove <= !choose_add;
    next_select <= choose_add ? prep_add_select : prep_remove_select;
    next_row <= choose_add ? prep_add_row : prep_remove_row + 10'd1;
    next_row_last <= choose_add ? prep_add_row - 10'd1 : prep_remove_row;
  end

  // dispatch
  logic        tree_free;
  logic        tree_active;
  logic        runs_free;
  logic        runs_active;
  logic        dispatch;
  logic [7:0]  op_column_start;
  logic [7:0]  op_column_end;
  logic        finish;

  // tree and runs interface
  logic        tree_cleared;
  logic        root_empty;
  logic        runs_empty;
  logic        search_start;
  logic        first_full;
  logic        first_any;
  logic [31:0] group_full;
  logic [31:0] group_any;
  logic        edge_start;
  logic        edge_end;
  logic [7:0]  mask_start;
  logic [7:0]  mask_end;
  logic        fifo_valid;
  logic        fifo_pair;
  logic        fifo_complete;
  logic [7:0]  fifo_mask;
  logic [7:0]  fifo_second;
  logic        fifo_pop;
  logic        search_end;

  assign dispatch = sweeping && prep_stale == 2'd0 && next_exists && tree_free && runs_free;

  always_comb begin
    op_column_start = 8'd0;
    op_column_end = 8'd0;
    for (int i = 0; i < MODULE_SLOTS; i++) begin
      op_column_start |= next_select[i] ? roi_column_start[i] : 8'd0;
      op_column_end |= next_select[i] ? roi_column_end[i] : 8'd0;
    end
  end

  assign finish = sweeping && (add_select & filled) == 16'd0 && removed == roi_count
               && !tree_active && !runs_active && (!rectangle_valid || rectangle_ready);

  // job control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      tag <= 8'd0;
      module_number <= 4'd0;
      cycles <= 16'd0;
      roi_count <= 5'd0;
      loads_left <= 5'd0;
      filled <= 16'd0;
      added <= 16'd0;
      removed <= 5'd0;
      rank_pending <= 1'b0;
      rank_slot <= 16'd0;
      rank_row_end <= 10'd0;
      count_pending <= 1'b0;
      count_slot <= 16'd0;
      prep_stale <= 2'b11;
    end else begin
      prep_stale <= {1'b0, prep_stale[1]};
      if (!busy && !idle && tree_cleared) begin
        idle <= 1'b1;
      end
      if (start && idle) begin
        idle <= 1'b0;
        busy <= 1'b1;
        tag <= job_tag;
        module_number <= job_module;
        cycles <= 16'd1;
        roi_count <= job_count;
        loads_left <= job_count;
        filled <= 16'd0;
        added <= 16'd0;
        removed <= 5'd0;
        prep_stale <= 2'b11;
      end
      if (busy && !done && !(rectangle_valid && !rectangle_ready) && cycles != 16'hffff) begin
        cycles <= cycles + 16'd1;
      end
      rank_pending <= load_accept;
      count_pending <= rank_pending;
      count_slot <= rank_slot;
      if (load_accept) begin
        filled <= {filled[14:0], 1'b1};
        loads_left <= loads_left - 5'd1;
        rank_slot <= load_slot;
        rank_row_end <= job_roi[25:16];
      end
      if (load_accept || rank_pending || count_pending || dispatch) begin
        prep_stale <= 2'b11;
      end
      if (dispatch) begin
        if (next_remove) begin
          removed <= removed + 5'd1;
        end else begin
          added <= {added[14:0], 1'b1};
        end
      end
      done <= finish;
      if (done) begin
        busy <= 1'b0;
        idle <= 1'b1;
      end
    end
  end

  // tree and runs
  rmu_sweep_tree u_sweep_tree (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cleared         (tree_cleared),
    .op_start        (dispatch),
    .op_remove       (next_remove),
    .op_column_start (op_column_start),
    .op_column_end   (op_column_end),
    .free            (tree_free),
    .active          (tree_active),
    .root_empty      (root_empty),
    .search_start    (search_start),
    .first_full      (first_full),
    .first_any       (first_any),
    .group_full      (group_full),
    .group_any       (group_any),
    .edge_start      (edge_start),
    .edge_end        (edge_end),
    .mask_start      (mask_start),
    .mask_end        (mask_end),
    .fifo_valid      (fifo_valid),
    .fifo_pair       (fifo_pair),
    .fifo_complete   (fifo_complete),
    .fifo_mask       (fifo_mask),
    .fifo_second     (fifo_second),
    .fifo_pop        (fifo_pop),
    .search_end      (search_end)
  );

  rmu_sweep_runs u_sweep_runs (
    .clk             (clk),
    .rst_n           (rst_n),
    .op_start        (dispatch),
    .op_remove       (next_remove),
    .op_column_start (op_column_start),
    .op_column_end   (op_column_end),
    .op_row          (next_row),
    .op_row_last     (next_row_last),
    .free            (runs_free),
    .active          (runs_active),
    .empty           (runs_empty),
    .search_start    (search_start),
    .first_full      (first_full),
    .first_any       (first_any),
    .group_full      (group_full),
    .group_any       (group_any),
    .edge_start      (edge_start),
    .edge_end        (edge_end),
    .mask_start      (mask_start),
    .mask_end        (mask_end),
    .fifo_valid      (fifo_valid),
    .fifo_pair       (fifo_pair),
    .fifo_complete   (fifo_complete),
    .fifo_mask       (fifo_mask),
    .fifo_second     (fifo_second),
    .fifo_pop        (fifo_pop),
    .search_end      (search_end),
    .rectangle_valid (rectangle_valid),
    .rectangle_ready (rectangle_ready),
    .rectangle       (rectangle)
  );

  // internal rules
  always_ff @(posedge clk) begin
    if (idle) begin
      assert (root_empty && runs_empty);
    end
    if (count_pending) begin
      assert ((count_step & count_slot) == 16'd0);
    end
    if (dispatch && next_remove) begin
      assert ((next_select & ~added) == 16'd0);
    end
    if (start) begin
      assert (idle);
    end
    if (load) begin
      assert (busy && loads_left != 5'd0);
    end
  end

endmodule
